// Top-level testbench scoreboard and stimulus
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "router_model.h"

namespace bench {

using router::Bytes;

constexpr unsigned kPorts = router::kPorts;
constexpr unsigned kMarker = 0x7B;
constexpr unsigned kLineGap = 12;
constexpr unsigned kPreamble = 7;

// The lookup grants the eight ports round-robin, so a frame can find the other seven ports' lookups
// ahead of it while an earlier frame of its port found none. Each lookup ahead costs six response
// words at one per core cycle (Specification, section Latency), so one copy of a port can start up to
// 42 core cycles (466.7 ns, in ps here) later against the first copy than the wire time alone allows.
constexpr double kLookupLateness = (kPorts - 1) * 6 * (1.0e6 / 90.0);

using router::kOuterTpidReset;
using router::OuterTable;

// An untagged arrival of 1,522 bytes with both tags added leaves as 1,530 bytes (Specification,
// section Egress and rewrite).
constexpr unsigned kCopyMax = router::kFrameMax + 8;

// one frame on the receive pins
struct FrameSpec {
  int entry = 0;            // index into the case's entries, -1 for a group that is not installed
  unsigned length = 64;     // bytes from destination address through FCS
  int ip_length = -1;       // -1 fills the frame
  int vid = -1;             // -1 sends untagged
  unsigned pcp = 0;
  bool dei = false;
  unsigned ttl = 64;
  unsigned ihl = 5;
  bool bad_fcs = false;
  int truncate = -1;        // bytes delivered before RX_DV falls
  int rx_error_at = -1;     // byte index with RX_ER
  unsigned preamble = kPreamble;
  int bad_preamble_at = -1; // preamble byte sent as 0x54
  unsigned gap = kLineGap;   // idle bytes before the preamble
  std::string kind = "ipv4";
  unsigned idle_data = 0;   // data on RXD in the gap, RX_DV low
  int wire_flip = -1;       // byte changed on the wire only, so the scoreboard sees the original
  bool planted = false;     // the checks must flag this frame
  std::string control;      // igmp_v2, igmp_v3, pim or link_local, empty for a data frame
  bool ttl_given = false;
  bool ihl_given = false;
};

// generated traffic of one port
struct StreamSpec {
  std::vector<int> entries;
  unsigned length_min = 64;
  unsigned length_max = 64;
  unsigned gap = kLineGap;
  int ttl = 64;             // -1 draws from 2 to 70
  bool tags = false;
  bool options = false;
  bool errors = false;
  bool unknown = false;     // some frames of groups that are not installed
  int vid = -1;             // every frame tagged with this VID
  unsigned pcp = 0;
  std::vector<std::string> control;  // control kinds drawn in turn, empty for data frames
};

struct PortSetup {
  unsigned frames_short = 0;
  unsigned frames_full = 0;
  uint16_t pvid = 1;
  bool link_up = true;
  double ppm = 0;
  uint8_t punt_control = 0;
  unsigned punt_rate = router::kPuntRateReset;
  unsigned punt_burst = router::kPuntBurstReset;
};

// one timed step of the host during traffic, expanded into bus operations when it falls due
struct HostAction {
  double at_us = 0;
  std::string kind;
  std::vector<long> values;
  router::InterfaceRecord record;
  router::OuterTag outer;
  std::string edit_field;   // the one record field that a record_edit changes, empty for none
  long edit_value = 0;
  int entry = -1;
  int other = -1;
  int fall_step = -1;       // a watch whose value may fall only as fast as the walker returns cells
  int reach = -1;           // a watch that must read this value or less at least once
  int discard_every = 0;    // a punt_read that discards every Nth frame after its first halfwords
  int dropped_mask = 0;     // ports whose inject share must drop
  int maybe_mask = 0;       // ports whose inject share may drop
  bool no_wait = false;     // an inject that a later inject_check waits for
  bool again = false;       // an inject of the frame already in the buffer, to other ports
};

// one read of a watched register, with the times in picoseconds at which its access began and ended
struct WatchSample {
  unsigned value = 0;
  double start = 0;
  double end = 0;
};

struct Watch {
  int address = 0;
  unsigned mask = 0xFFFF;
  unsigned low = 0;
  unsigned high = 0xFFFF;
  int fall_step = -1;
  int reach = -1;
};

// the first read outside the bounds, the largest fall faster than the walker or a value never reached,
// empty when there is none
std::string watch_fault(const Watch& watch, const std::vector<WatchSample>& samples);

// a counter bound that a test adds to the comparison with the model
struct CounterExpect {
  router::CounterKind kind = router::CounterKind::rx_good;
  unsigned index = 0;
  uint64_t low = 0;
  uint64_t high = 0;
};

// a bound on a count of the cell lifetime probes
struct ProbeExpect {
  std::string name;
  unsigned index = 0;
  uint64_t low = 0;
  uint64_t high = 0;
};

struct Case {
  std::string name;
  std::string file;
  uint32_t seed = 1;
  bool loopback = false;
  std::array<PortSetup, kPorts> ports;
  std::vector<std::pair<unsigned, router::InterfaceRecord>> records;
  std::vector<router::OuterTag> record_outer;  // the outer part of each line of records
  uint16_t outer_tpid = kOuterTpidReset;       // written before the first record commit
  std::map<unsigned, unsigned> copy_lengths;   // ports whose every copy must have these bytes
  std::vector<std::string> entry_names;
  std::vector<router::Entry> entries;
  std::array<std::vector<FrameSpec>, kPorts> frames;
  std::array<std::vector<StreamSpec>, kPorts> streams;
  std::vector<HostAction> actions;
  bool flush_drain = false;  // short runs flush every queue instead of waiting for it to drain
  bool expect_no_drops = false;
  bool expect_no_copies = false;
  unsigned line_rate_ports = 0;
  int latency_port = -1;
  double latency_limit_ns = 0;
  std::vector<unsigned> sample_interfaces;
  std::set<int> uninstalled;        // entries that only actions write
  double host_mhz = 0;              // 0 keeps the plusarg or 50 MHz
  unsigned no_drop_ports = 0;       // interfaces of these ports must lose no copy
  std::vector<CounterExpect> counter_expects;
  bool probe = false;               // the lifetime probes' faults and drain scan are checked
  std::vector<ProbeExpect> probe_expects;
  bool measure_rates = false;       // the rates of Specification, section Rates, are measured
  bool expect_exact = false;        // every frame keeps exactly one possible outcome
  bool punt_used = false;           // some port sends control frames to the host
  int host_pins = 0;                // host reset at the pins alone: 1 with host_clk stopped, 2 running, 3 first access
};

// parse tests/cases/top/NAME.txt, throws std::runtime_error with the line on any error
Case load_case(const std::string& path, bool full);

// keys that share h1_0 and differ in h2
std::vector<uint64_t> colliding_keys(unsigned count, std::mt19937& random);

// keys that share h2, and with share_h1_0 h1_0 as well, built from the masks over GF(2)
std::vector<uint64_t> same_group_keys(unsigned count, bool share_h1_0, std::mt19937& random);

// IP destination of a control frame of that kind for a report of the group
uint32_t control_destination(const std::string& kind, uint32_t group);

// frame bytes with FCS, and the marker that names its port and sequence number
Bytes build_frame(const FrameSpec& spec, uint64_t key, unsigned port, uint32_t sequence);
bool find_marker(const Bytes& frame, unsigned& port, uint32_t& sequence);

// first byte of the IPv4 header of a frame or copy, after up to two tags of any TPID
size_t ip_offset(const Bytes& frame);

// pass and fail tally shared by every check of a run
class Tally {
 public:
  bool check(bool condition, const std::string& what);
  void note(const std::string& what);
  unsigned passed() const { return passed_; }
  unsigned failed() const { return failed_; }

 private:
  unsigned passed_ = 0;
  unsigned failed_ = 0;
  unsigned printed_ = 0;
};

// one copy that the model expects on an egress port
struct ExpectedCopy {
  unsigned port = 0;
  uint8_t leg = 0;
  Bytes frame;
  bool seen = false;
  uint16_t outer_tpid = 0;  // 0 for a copy without an outer tag
};

// one way in which the design may handle a frame, with the counts that it adds
struct Outcome {
  std::string label;
  std::map<std::pair<unsigned, unsigned>, uint64_t> counts;  // kind and index
  std::vector<uint8_t> offered;                              // legs evaluated
  std::vector<ExpectedCopy> copies;                          // survivors in slot order
  std::array<size_t, kPorts> cursor{};
  bool possible = true;
};

struct Packet {
  unsigned ingress = 0;
  uint32_t sequence = 0;
  double offered_at = 0;
  double end_time = -1;
  Bytes frame;
  router::ParseResult parse;
  bool planted = false;
  int aborted = 0;          // 1: aborted by a receive reset, 2: aborted or lost uncounted
  bool resolved = false;
  unsigned corrected_quarters = 0;      // cell row quarters with one bit flipped, corrected at every copy
  unsigned uncorrectable_quarters = 0;  // quarters with two, which send every copy with its FCS inverted
  Bytes damaged;                        // the stored bytes as the uncorrectable quarters leave them
  std::vector<Outcome> outcomes;
  unsigned seen = 0;
  int placed = 0;           // SFD placed at a receive reset release, 1: must be received, 2: must be ignored
};

struct TxFrame {
  double start = 0;
  double end = 0;
  unsigned preamble = 0;
  bool preamble_ok = false;
  unsigned gap = 0;
  bool tx_error = false;
  bool idle_data = false;
  Bytes bytes;
};

// a time span in which the design may lose, cut or miss frames, in picoseconds
enum class Disturbance { core_reset, sram_reset, tx_reset, rx_reset, link_down, rx_overflow };

// the bytes of a cut frame before its last four, kept when they hold no whole marker
struct CutCopy {
  unsigned port = 0;
  double start = 0;
  Bytes prefix;
  std::string where;
};

struct Window {
  Disturbance kind = Disturbance::core_reset;
  int port = -1;
  double start = 0;
  double end = 1e300;
  unsigned cuts_seen[kPorts] = {};
};

// a table change with the time of its command write and of its completion
struct RecordVersion {
  double written = 0;
  double done = 1e300;
  router::RecordTable table;
  OuterTable outer{};
  uint16_t outer_tpid = kOuterTpidReset;
};

struct BucketVersion {
  uint16_t bucket = 0;
  double written = 0;
  double done = 1e300;
  std::array<router::Word72, router::kEntryWords> words;
};

class Scoreboard {
 public:
  Scoreboard(router::Router& model, Tally& tally, bool loopback) : model_(model), tally_(tally), loopback_(loopback) {}

  // a frame handed to a PHY model, parsed at once and predicted when its end time is known
  void offer(unsigned port, uint32_t sequence, const Bytes& frame, const router::RxFlags& flags, bool planted,
             double now);
  void received(unsigned port, uint32_t sequence, double end_time);
  void transmitted(unsigned port, const TxFrame& frame);

  // the interfaces of a bundle word that the port's reader took, in the order its copies leave
  void word_taken(unsigned port, const std::vector<uint8_t>& interfaces, bool flushed);
  // a copy of the last word that the reader flushed instead of sending
  void copy_flushed(unsigned port, uint8_t interface);

  // the tables as installed, then changes and disturbances during traffic
  void set_records(const router::RecordTable& table) { records_.assign(1, RecordVersion{-1e300, -1e300, table}); }
  size_t record_written(const router::RecordTable& table, double now);

  // the outer parts and the outer TPID that a record commit takes into the set that it makes active
  void set_records(const router::RecordTable& table, const OuterTable& outer, uint16_t outer_tpid) {
    records_.assign(1, RecordVersion{-1e300, -1e300, table, outer, outer_tpid});
  }
  size_t record_written(const router::RecordTable& table, const OuterTable& outer, uint16_t outer_tpid, double now);
  void record_done(size_t version, double now) { records_.at(version).done = now; }
  size_t bucket_written(uint16_t bucket, const std::array<router::Word72, router::kEntryWords>& words, double now);
  void bucket_done(size_t version, double now) { buckets_.at(version).done = now; }
  size_t open_window(Disturbance kind, int port, double now);
  void close_window(size_t window, double now) { windows_.at(window).end = now; }
  void abort_frame(unsigned port, uint32_t sequence, bool exact);
  void place_frame(unsigned port, uint32_t sequence, bool received);
  size_t frame_length(unsigned port, uint32_t sequence) const;
  bool damage_row(unsigned port, uint32_t sequence, const std::vector<unsigned>& bits);
  void wipe(double now);

  // control-plane path: policer settings, host reads of the punt store and inject sends
  void punt_config(unsigned port, unsigned rate, unsigned burst, double now);
  void punt_read(const std::vector<uint16_t>& halfwords, bool whole, double start, double end);
  void punt_damage(unsigned port, uint32_t sequence, const std::vector<unsigned>& bits) { damage_row(port, sequence, bits); }
  size_t inject_sent(unsigned port, const Bytes& frame, double written, bool may_drop);
  void inject_settled(size_t send, bool dropped, bool may_drop, double now);
  void inject_window(size_t send, double earliest) { injects_.at(send).earliest = earliest; }
  unsigned punt_frames_read(unsigned port) const { return punt_reads_[port]; }
  unsigned control_ended() const;
  size_t injects() const { return injects_.size(); }
  const Bytes& inject_frame(size_t send) const { return injects_.at(send).frame; }
  double inject_earliest(size_t send) const { return injects_.at(send).earliest; }

  // counts of host commands that no frame predicts, such as the words that an entry read corrects
  void add_count(router::CounterKind kind, unsigned index, uint64_t amount) { extra_[{unsigned(kind), index}] += amount; }

  // close the run, then compare the counters that the host read
  void drain();
  void compare_counter(unsigned kind, unsigned index, uint32_t value);
  void final_checks(const Case& test_case, bool flushed);

  double latency_max(unsigned port) const { return latency_max_[port]; }
  unsigned latency_samples(unsigned port) const { return latency_samples_[port]; }
  unsigned frames_out(unsigned port) const { return unsigned(frames_out_[port]); }
  // whole copies of an interface seen so far with this outer TPID, 0 for none
  uint64_t seen_with(unsigned leg, uint16_t outer_tpid) const {
    auto found = seen_tpid_.find({leg, outer_tpid});
    return found == seen_tpid_.end() ? 0 : found->second;
  }
  unsigned tx_resets() const;

 private:
  using PacketKey = uint64_t;
  static PacketKey key_of(unsigned port, uint32_t sequence) { return (uint64_t(port) << 32) | sequence; }

  void resolve(Packet& packet);
  void police(const Case& test_case);
  bool inject_match(unsigned port, const TxFrame& frame, bool whole);
  Outcome predict(const Packet& packet, const std::array<router::Word72, router::kEntryWords>& words,
                  const RecordVersion& records, const std::string& label) const;
  void check_copy_lengths(const Case& test_case);
  bool cut_allowed(unsigned port, const TxFrame& frame, Disturbance& cause);
  bool close_cut_copy(Packet& packet, unsigned port, const Bytes& prefix);
  void settle_copyless();
  void note_overflows();
  void check_wire(unsigned port, const TxFrame& frame, bool expect_good_fcs);
  void loopback_frame(unsigned port, const TxFrame& frame, bool marked, unsigned ingress, uint32_t sequence);

  router::Router& model_;
  Tally& tally_;
  bool loopback_;
  std::map<PacketKey, Packet> packets_;
  std::vector<RecordVersion> records_;
  std::vector<BucketVersion> buckets_;
  std::vector<Window> windows_;
  std::vector<CutCopy> unnamed_cuts_;
  double wiped_at_ = -1e300;
  std::array<std::array<int64_t, kPorts>, kPorts> last_sequence_{};  // [egress][ingress]
  std::array<std::deque<uint32_t>, kPorts> loopback_pending_;
  struct TakenCopy {
    uint64_t word = 0;
    uint8_t leg = 0;
  };
  std::array<std::deque<TakenCopy>, kPorts> taken_;  // copies that each reader will send next
  std::array<uint64_t, kPorts> words_taken_{};
  std::array<bool, kPorts> last_word_sent_{};
  std::map<PacketKey, bool> loopback_expected_;
  std::map<PacketKey, Bytes> loopback_frames_;
  std::array<uint64_t, router::kInterfaces> sent_{};
  std::array<uint64_t, router::kInterfaces> sent_bytes_{};
  std::array<uint64_t, kPorts> frames_out_{};
  std::array<uint64_t, kPorts> bytes_out_{};
  std::array<uint64_t, kPorts> cut_out_{};
  std::array<uint64_t, kPorts> corrupted_out_{};
  std::map<std::pair<unsigned, unsigned>, uint64_t> seen_tpid_;
  std::array<size_t, kPorts> shortest_copy_{};
  std::array<size_t, kPorts> longest_copy_{};
  uint64_t buffer_corrected_ = 0;
  uint64_t buffer_uncorrectable_ = 0;
  std::array<double, kPorts> first_start_{};
  std::array<double, kPorts> last_start_{};
  std::array<unsigned, kPorts> max_gap_{};
  std::array<double, kPorts> latency_max_{};
  std::array<unsigned, kPorts> latency_samples_{};
  std::map<std::pair<unsigned, unsigned>, uint32_t> read_;

  // control-plane path
  struct PuntSetting {
    double time = 0;
    unsigned rate = router::kPuntRateReset;
    unsigned burst = router::kPuntBurstReset;
  };
  struct PuntHostRead {
    double first = 0;  // start of the descriptor read
    double freed = 0;  // end of the read of the last byte, or of the discard
  };
  struct InjectExpect {
    unsigned port = 0;
    Bytes frame;
    double written = 0;
    double earliest = 0;
    bool may_drop = false;
    bool must_drop = false;
    bool settled = false;
    bool seen = false;
    bool cut = false;
  };
  std::array<std::vector<PuntSetting>, kPorts> punt_settings_;
  std::map<PacketKey, PuntHostRead> punt_host_;
  std::array<int64_t, kPorts> punt_last_{};
  std::array<unsigned, kPorts> punt_reads_{};
  std::vector<InjectExpect> injects_;
  std::array<uint64_t, kPorts> inject_out_{};
  std::array<uint64_t, kPorts> inject_cut_{};
  std::map<std::pair<unsigned, unsigned>, uint64_t> extra_;
};

// cell lifetime probes of the router image
const std::vector<std::string>& probe_names();
void probe_begin();
void probe_stand_in();
void probe_add(const std::string& name, unsigned index, uint64_t amount);
void probe_plan_scan();
void probe_finish(Tally& tally, const Case& test_case);

// the model with the tables that the planned host accesses install
const router::Router& installed_model();
const Case& loaded_case();
Scoreboard& running_scoreboard();

}  // namespace bench

// DPI entry points, also called by the scoreboard check
extern "C" {
int tb_setup(const char* case_path, int full);
void tb_plan_tables();
void tb_plan_drain();
int tb_host_op(int* kind, int* address, int* data, int* mask, int* limit_us);
int tb_next_frame(int port, int* preamble, int* bad_preamble_at, int* rx_error_at, int* gap, uint8_t* idle_data,
                  int* number_out);
int tb_frame_byte(int port, int index);
void tb_rx_end(int port, int number, double time);
int tb_action(double now_us);
int tb_actions_left();
int tb_host_result(int value, int final_read);
void tb_op_time(double time);
void tb_op_value(int value);
void tb_op_word(int word, uint64_t data, uint8_t check);
void tb_op_sample(int value, double start, double end);
void tb_tx_byte(int port, int value);
void tb_tx_end(int port, double start, double end, int preamble, int preamble_ok, int gap, int tx_error,
               int idle_data);
int tb_counter_next(int* kind, int* index);
void tb_counter_value(int kind, int index, int value);
int tb_finish(int counters_read);
void tb_probe_event(int kind, int first, int second, int third, int cycle, double time);
int tb_probe_scan_due();
int tb_words_naming(int port, int leg);
}
