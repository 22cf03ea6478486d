// Reference model types
#pragma once
#include <array>
#include <cstdint>
#include <string>

namespace router {

// sizes, mirrored from router_pkg
constexpr unsigned kPorts = 8;
constexpr unsigned kLanes = 16;
constexpr unsigned kLegs = 32;
constexpr unsigned kGroupSlots = 8;
constexpr unsigned kInterfaces = 256;
constexpr unsigned kZones = 16;
constexpr unsigned kCells = 2816;
constexpr unsigned kCellBytes = 64;
constexpr unsigned kFrameCellsMax = 24;
constexpr unsigned kPortLimitCells = 320;
constexpr unsigned kReserveCells = 256;
constexpr unsigned kFrameMin = 64;
constexpr unsigned kFrameMax = 1522;
constexpr unsigned kFcsBytes = 4;
constexpr unsigned kEntryWords = 6;
constexpr unsigned kBucketBits = 16;
constexpr unsigned kBuckets = 1u << kBucketBits;
constexpr unsigned kH2Bits = 12;
constexpr unsigned kH1Functions = 4;
constexpr uint16_t kOuterTpidReset = 0x88A8;

// one SRAM word or cell quarter, check bits in 71:64
struct Word72 {
  uint64_t data = 0;
  uint8_t check = 0;
  bool operator==(const Word72& other) const { return data == other.data && check == other.check; }
};

// per-interface and per-port counter kinds, values of router_regs_pkg
enum class CounterKind : uint8_t {
  copies_sent = 0,
  bytes_sent = 1,
  enqueue_drops = 2,
  pruned_disabled = 3,
  pruned_arrival = 4,
  pruned_boundary = 5,
  pruned_ttl = 6,
  pruned_mtu = 7,
  rx_good = 8,
  rx_bytes = 9,
  rx_fcs_error = 10,
  rx_error = 11,
  rx_runt = 12,
  rx_too_long = 13,
  rx_overflow = 14,
  rx_not_multicast = 15,
  rx_header_error = 16,
  rx_ttl_expired = 17,
  rx_no_buffer = 18,
  lookup_miss = 19,
  lookup_uncorrectable = 20,
  rpf_fail = 21,
  tx_frames = 22,
  tx_bytes = 23,
  tx_aborted = 24,
  rx_aborted = 25,
  copies_flushed = 26,
  tx_corrupted = 27,
  lookup_discarded = 28,
  sram_corrected = 29,
  buffer_corrected = 30,
  buffer_uncorrectable = 31,
  punt_frames = 32,
  punt_policed = 33,
  punt_drops = 34,
  inject_frames = 35,
  inject_drops = 36,
};
constexpr unsigned kCounterKinds = 37;

// number of counters of a kind: per interface, per port or one
unsigned counter_indices(CounterKind kind);

std::string counter_name(CounterKind kind);
bool counter_from_name(const std::string& name, CounterKind& kind);

// prune rules in priority order, values of prune_rule_t
enum class PruneRule : uint8_t { none = 0, disabled = 1, arrival = 2, boundary = 3, ttl = 4, mtu = 5 };

std::string prune_name(PruneRule rule);
CounterKind prune_counter(PruneRule rule);

// interface_record_t
struct InterfaceRecord {
  bool enable = false;
  uint8_t port = 0;
  bool tag_out = false;
  uint16_t vlan = 0;
  uint8_t ttl_threshold = 0;
  uint16_t mtu = 0;
  uint16_t boundary = 0;
  uint16_t reserved = 0;

  uint64_t pack() const;
  static InterfaceRecord unpack(uint64_t value);
  bool operator==(const InterfaceRecord& other) const { return pack() == other.pack(); }
};

// outer_tag_t, laid out as RECORD_OUTER: outer_pcp 15:13, push 12, outer_vid 11:0
struct OuterTag {
  bool push = false;
  uint8_t pcp = 0;
  uint16_t vid = 0;

  uint16_t pack() const;
  static OuterTag unpack(uint16_t value);
  bool operator==(const OuterTag& other) const { return pack() == other.pack(); }
};

// entry_control_t, SRAM entry word 1
struct EntryControl {
  bool valid = false;
  bool rpf_check = false;
  uint8_t arrival_port = 0;
  uint16_t arrival_vlan = 0;
  uint8_t scope_zone = 0;
  uint8_t leg_count = 0;

  uint64_t pack() const;
  static EntryControl unpack(uint64_t value);
};

// displacement_t, one of 4,096 indexed by h2
struct Displacement {
  uint16_t displacement = 0;
  uint8_t select = 0;

  uint32_t pack() const { return (uint32_t(select & 3) << 16) | displacement; }
  static Displacement unpack(uint32_t value) {
    return Displacement{uint16_t(value & 0xFFFF), uint8_t((value >> 16) & 3)};
  }
};

// bundle_t, one egress queue word of 108 bits
struct Bundle {
  uint16_t head = 0;
  uint8_t cells = 0;
  uint16_t length = 0;
  uint8_t epoch = 0;
  bool ingress_tagged = false;
  uint8_t copies = 0;
  std::array<uint8_t, kGroupSlots> legs{};

  // bits 63:0 in low, bits 107:64 in high
  struct Packed {
    uint64_t low = 0;
    uint64_t high = 0;
  };
  Packed pack() const;
  static Bundle unpack(const Packed& value);
};

inline uint64_t make_key(uint32_t source, uint32_t group) { return (uint64_t(source) << 32) | group; }
inline uint32_t key_source(uint64_t key) { return uint32_t(key >> 32); }
inline uint32_t key_group(uint64_t key) { return uint32_t(key); }

}  // namespace router
