// Control-plane path model
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "frame.h"
#include "model_types.h"

namespace router {

// sizes and reset values, mirrored from router_pkg and router_regs_pkg
constexpr unsigned kPuntStoreWords = 2048;
constexpr unsigned kPuntChargeCells = 24;
constexpr unsigned kPuntTickCycles = 5625;
constexpr unsigned kPuntTokenFractionBits = 4;
constexpr unsigned kPuntRateReset = 8;
constexpr unsigned kPuntBurstReset = 48;
constexpr unsigned kPuntRateMax = 15;
constexpr unsigned kPuntBurstMax = 255;
constexpr unsigned kInjectBytesMax = 1526;
constexpr unsigned kInjectBufferBytes = 2048;

// answer of the hand-off, values of punt_outcome_t
enum class PuntOutcome : uint8_t { taken = 0, policed = 1, dropped = 2 };

std::string punt_outcome_name(PuntOutcome outcome);
CounterKind punt_counter(PuntOutcome outcome);

// store words of a frame: the descriptor and the stored bytes in 32-bit words
unsigned punt_words(unsigned stored_length);

// tokens of a full bucket, in sixteenths of a cell
inline unsigned punt_token_cap(unsigned burst) { return burst << kPuntTokenFractionBits; }

// one policer decision, with a tick in the same cycle when tick is set
struct PuntStep {
  PuntOutcome outcome = PuntOutcome::policed;
  unsigned tokens = 0;
  unsigned store_level = 0;
  unsigned charge = 0;
};

unsigned punt_tick(unsigned tokens, unsigned rate, unsigned burst);
PuntStep punt_decide(unsigned tokens, unsigned rate, unsigned burst, unsigned store_level, unsigned charge,
                     unsigned cells, unsigned stored_length, bool tick = false);

// token bucket of one port, PUNT_RATE and PUNT_BURST are read at each tick
class Policer {
 public:
  void write_rate(unsigned rate) { rate_ = rate & kPuntRateMax; }
  void write_burst(unsigned burst) { burst_ = burst & kPuntBurstMax; }
  unsigned rate() const { return rate_; }
  unsigned burst() const { return burst_; }
  unsigned tokens() const { return tokens_; }
  void tick() { tokens_ = punt_tick(tokens_, rate_, burst_); }
  void reset() { *this = Policer(); }

 private:
  friend class PuntHandoff;
  unsigned rate_ = kPuntRateReset;
  unsigned burst_ = kPuntBurstReset;
  unsigned tokens_ = punt_token_cap(kPuntBurstReset);
};

// the eight policers, the punt store level and the punt charge
class PuntHandoff {
 public:
  Policer& policer(unsigned port) { return policers_.at(port); }
  const Policer& policer(unsigned port) const { return policers_.at(port); }

  // one tick of the shared tick counter, every port at once
  void tick();

  // a request of a control frame, taken in the order of the hand-off's own arbiter
  PuntOutcome request(unsigned port, unsigned cells, unsigned stored_length);

  // the engine's release of a chain was taken, and the host freed a frame's words
  void release_charge(unsigned cells);
  void free_words(unsigned words);

  unsigned store_level() const { return store_level_; }
  unsigned charge() const { return charge_; }
  void reset() { *this = PuntHandoff(); }

 private:
  std::array<Policer, kPorts> policers_{};
  unsigned store_level_ = 0;
  unsigned charge_ = 0;
};

// punt_descriptor_t, the store word ahead of each frame
struct PuntDescriptor {
  uint16_t length = 0;
  uint8_t port = 0;
  uint16_t vlan = 0;
  PuntClass punt_class = PuntClass::igmp;
  bool tagged = false;
  bool uncorrectable = false;

  uint32_t pack() const;
  static PuntDescriptor unpack(uint32_t value);
};

PuntDescriptor punt_descriptor(unsigned port, const ParseResult& parse, bool uncorrectable = false);

// PUNT_DATA reads of one frame: the descriptor high and low, then the stored bytes in pairs
std::vector<uint16_t> punt_halfwords(const PuntDescriptor& descriptor, const Bytes& stored);

// inject buffer bytes from INJECT_DATA writes, earlier byte in 15:8
Bytes inject_bytes(const std::vector<uint16_t>& writes, unsigned length);

// the inject frame as sent, padded to 60 bytes with its FCS, and its TX_BYTES
Bytes inject_frame(const Bytes& bytes);
unsigned inject_wire_length(unsigned length);

}  // namespace router
