// Top-level testbench scoreboard and stimulus
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "router_model.h"

namespace bench {

using router::Bytes;

constexpr unsigned kPorts = router::kPorts;
constexpr unsigned kMarker = 0x7B;
constexpr unsigned kLineGap = 12;
constexpr unsigned kPreamble = 7;

// one frame on the receive pins
struct FrameSpec {
  int entry = 0;            // index into the case's entries, -1 for a group that is not installed
  unsigned length = 64;     // bytes from destination address through FCS
  int ip_length = -1;       // -1 fills the frame
  int vid = -1;             // -1 sends untagged
  unsigned pcp = 0;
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
};

struct PortSetup {
  unsigned frames_short = 0;
  unsigned frames_full = 0;
  uint16_t pvid = 1;
  bool link_up = true;
  double ppm = 0;
};

struct HostAction {
  double at_us = 0;
  unsigned port = 0;
  uint16_t value = 0;
};

struct Case {
  std::string name;
  std::string file;
  uint32_t seed = 1;
  bool loopback = false;
  std::array<PortSetup, kPorts> ports;
  std::vector<std::pair<unsigned, router::InterfaceRecord>> records;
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
};

// parse tests/cases/top/NAME.txt, throws std::runtime_error with the line on any error
Case load_case(const std::string& path);

// keys that share h1_0 and differ in h2
std::vector<uint64_t> colliding_keys(unsigned count, std::mt19937& random);

// frame bytes with FCS, and the marker that names its port and sequence number
Bytes build_frame(const FrameSpec& spec, uint64_t key, unsigned port, uint32_t sequence);
bool find_marker(const Bytes& frame, unsigned& port, uint32_t& sequence);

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
  bool closed = false;
};

struct Packet {
  unsigned ingress = 0;
  uint32_t sequence = 0;
  double end_time = -1;
  std::vector<ExpectedCopy> copies;
  std::array<size_t, kPorts> cursor{};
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

class Scoreboard {
 public:
  Scoreboard(router::Router& model, Tally& tally, bool loopback) : model_(model), tally_(tally), loopback_(loopback) {}

  // a frame handed to a PHY model, predicted at once because the tables do not change under traffic
  void offer(unsigned port, uint32_t sequence, const Bytes& frame, const router::RxFlags& flags, bool planted);
  void received(unsigned port, uint32_t sequence, double end_time);
  void transmitted(unsigned port, const TxFrame& frame);

  // close the run, then compare the counters that the host read
  void drain();
  void compare_counter(unsigned kind, unsigned index, uint32_t value);
  void final_checks(const Case& test_case, bool flushed);

  const router::Counters& predicted() const { return predicted_; }
  double latency_max(unsigned port) const { return latency_max_[port]; }
  unsigned latency_samples(unsigned port) const { return latency_samples_[port]; }
  unsigned frames_out(unsigned port) const { return frames_out_[port]; }

 private:
  using PacketKey = uint64_t;
  static PacketKey key_of(unsigned port, uint32_t sequence) { return (uint64_t(port) << 32) | sequence; }

  void close_before(unsigned egress, unsigned ingress, uint32_t sequence);
  void close_copy(ExpectedCopy& copy);
  void check_wire(unsigned port, const TxFrame& frame, bool expect_good_fcs);

  router::Router& model_;
  Tally& tally_;
  bool loopback_;
  router::Counters predicted_;
  std::map<PacketKey, Packet> packets_;
  std::array<std::array<std::deque<uint32_t>, kPorts>, kPorts> pending_;  // [egress][ingress] sequences
  std::map<PacketKey, bool> loopback_expected_;                          // planted flag per frame
  std::map<PacketKey, Bytes> loopback_frames_;
  std::array<uint64_t, router::kInterfaces> offered_{};
  std::array<uint64_t, router::kInterfaces> sent_{};
  std::array<uint64_t, router::kInterfaces> sent_bytes_{};
  std::array<uint64_t, router::kInterfaces> unseen_{};
  std::array<uint64_t, kPorts> frames_out_{};
  std::array<uint64_t, kPorts> bytes_out_{};
  std::array<double, kPorts> first_start_{};
  std::array<double, kPorts> last_start_{};
  std::array<unsigned, kPorts> max_gap_{};
  std::array<double, kPorts> latency_max_{};
  std::array<unsigned, kPorts> latency_samples_{};
  std::map<std::pair<unsigned, unsigned>, uint32_t> read_;
};

// the model with the tables that the planned host accesses install
const router::Router& installed_model();
const Case& loaded_case();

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
void tb_tx_byte(int port, int value);
void tb_tx_end(int port, double start, double end, int preamble, int preamble_ok, int gap, int tx_error,
               int idle_data);
int tb_counter_next(int* kind, int* index);
void tb_counter_value(int kind, int index, int value);
int tb_finish(int counters_read);
}
