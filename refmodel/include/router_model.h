// Router reference model
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <unordered_map>
#include <vector>

#include "counters.h"
#include "forward.h"
#include "frame.h"
#include "lookup.h"
#include "model_types.h"
#include "punt.h"

namespace router {

// one copy offered at enqueue
struct CopyOutcome {
  uint8_t leg = 0;
  uint8_t port = 0;
  unsigned group = 0;
  unsigned slot = 0;
  bool admitted = false;
};

// bundle word as written into a queue
struct QueueWord {
  unsigned group = 0;
  unsigned port = 0;
  Bundle bundle;
};

struct PacketResult {
  uint32_t packet = 0;
  bool discarded = false;
  ParseResult parse;
  bool looked_up = false;
  uint16_t bucket = 0;
  LookupResult lookup;
  std::vector<LegDecision> legs;
  std::vector<GroupBundles> groups;
  std::vector<CopyOutcome> copies;
  std::vector<QueueWord> words;
  unsigned admitted = 0;
  bool punted = false;
  PuntOutcome punt = PuntOutcome::policed;
};

// one port's share of an inject
struct InjectSend {
  uint8_t port = 0;
  bool sent = false;
  Bytes frame;
};

// one host step of an install, in the order in which the host must send them
struct HostWrite {
  enum class Kind { commit, displacement, clear };
  Kind kind = Kind::commit;
  uint16_t bucket = 0;
  std::array<uint64_t, kEntryWords> words{};
  uint16_t index = 0;
  Displacement entry;
};

// RECORD_DATA and RECORD_OUTER after a record read
struct RecordReadback {
  InterfaceRecord record;
  OuterTag outer;
};

struct Transmission {
  uint32_t packet = 0;
  uint8_t port = 0;
  uint8_t leg = 0;
  uint8_t epoch = 0;
  Bytes frame;
  bool corrupted = false;
  bool chain_freed = false;
};

class Router {
 public:
  Router();

  // PORT_CONTROL, enable in bit 0, link_up in bit 1, pvid in 15:4, returns the copies flushed
  unsigned write_port_control(unsigned port, uint16_t value);
  uint16_t port_control(unsigned port) const { return port_control_.at(port); }

  // tables
  void write_displacement(unsigned index, const Displacement& entry) { displacement_.at(index) = entry; }
  const Displacement& displacement(unsigned index) const { return displacement_.at(index); }
  void write_sram(uint32_t address, const Word72& word);
  Word72 read_sram(uint32_t address) const;
  const RecordEpochs& records() const { return records_; }

  // record commit with the staged OUTER_TPID, returns false when ignored
  bool commit_record(unsigned index, const InterfaceRecord& record, const OuterTag& outer) {
    return records_.commit(index, record, outer, outer_tpid_);
  }
  bool commit_record(unsigned index, const InterfaceRecord& record) { return commit_record(index, record, OuterTag()); }

  // OUTER_TPID write, ignored while a commit is busy
  bool write_outer_tpid(uint16_t value);
  uint16_t outer_tpid() const { return outer_tpid_; }

  // record read from the active epoch, none while busy because the device ignores the command
  std::optional<RecordReadback> read_record(unsigned index) const;

  // host install and removal of one entry, moving its h2 group when needed
  bool install(const Entry& entry, std::vector<HostWrite>* writes = nullptr, uint16_t start = 0);
  bool remove(uint64_t key, std::vector<HostWrite>* writes = nullptr);
  std::optional<uint16_t> bucket_of_key(uint64_t key) const;

  // control-plane registers, PUNT_RATE and PUNT_BURST take effect at the next tick
  void write_punt_control(unsigned port, uint8_t value) { punt_control_.at(port) = uint8_t(value & 7); }
  uint8_t punt_control(unsigned port) const { return punt_control_.at(port); }
  void write_punt_rate(unsigned port, unsigned value) { handoff_.policer(port).write_rate(value); }
  void write_punt_burst(unsigned port, unsigned value) { handoff_.policer(port).write_burst(value); }
  const PuntHandoff& handoff() const { return handoff_; }

  // control-plane events
  void punt_tick() { handoff_.tick(); }
  std::optional<PuntDescriptor> punt_copied(bool uncorrectable = false);
  uint16_t read_punt_data();
  bool discard_punt();
  std::vector<InjectSend> inject(uint8_t ports, const Bytes& bytes);

  // control-plane state
  bool punt_ready() const { return !store_.empty(); }
  unsigned punt_level() const { return handoff_.store_level(); }
  unsigned punt_waiting() const { return unsigned(engine_.size()); }

  // events
  PacketResult receive(unsigned port, const Bytes& frame, const RxFlags& flags = RxFlags(), uint16_t head = 0);
  void set_sram_in_reset(bool held) { sram_in_reset_ = held; }
  std::optional<Transmission> transmit(unsigned port, bool corrupt = false);
  unsigned flush(unsigned port);

  // state
  unsigned queued(unsigned port) const { return unsigned(queues_.at(port).size()); }
  unsigned charge(unsigned port) const { return admission_.charge(port); }
  unsigned cells_in_use() const;
  const Counters& counters() const { return counters_; }
  Counters& counters() { return counters_; }

 private:
  struct Packet {
    std::shared_ptr<const Bytes> stored;
    unsigned cells = 0;
    unsigned references = 0;
  };

  struct PuntFrame {
    std::vector<uint16_t> halfwords;
    unsigned cells = 0;
    unsigned words = 0;
    PuntDescriptor descriptor;
    Bytes stored;
  };

  struct QueuedCopy {
    uint32_t packet = 0;
    uint8_t leg = 0;
    Bundle bundle;
  };

  void write_entry(uint16_t bucket, const Entry& entry, std::vector<HostWrite>* writes);
  void invalidate(uint16_t bucket, std::vector<HostWrite>* writes);
  bool release(unsigned port, const QueuedCopy& copy);

  bool enabled(unsigned port) const { return port_control_.at(port) & 1; }
  bool link_up(unsigned port) const { return port_control_.at(port) & 2; }
  uint16_t pvid(unsigned port) const { return uint16_t(port_control_.at(port) >> 4); }

  std::array<uint16_t, kPorts> port_control_{};
  std::array<Displacement, 1u << kH2Bits> displacement_{};
  std::unordered_map<uint32_t, Word72> sram_;
  std::map<uint16_t, std::vector<Entry>> groups_;
  BucketSet used_;
  RecordEpochs records_;
  Admission admission_;
  std::array<std::deque<QueuedCopy>, kPorts> queues_;
  std::map<uint32_t, Packet> packets_;
  uint32_t next_packet_ = 0;
  Counters counters_;
  bool sram_in_reset_ = false;
  uint16_t outer_tpid_ = kOuterTpidReset;
  std::array<uint8_t, kPorts> punt_control_{};
  PuntHandoff handoff_;
  std::deque<PuntFrame> engine_;
  std::deque<PuntFrame> store_;
  size_t store_read_ = 0;
};

}  // namespace router
