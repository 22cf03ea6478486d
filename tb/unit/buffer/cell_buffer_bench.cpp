// Cell buffer unit testbench
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vcell_buffer.h"
#include "Vcell_buffer___024root.h"
#include "bench_util.h"
#include "hash_masks.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 8;
constexpr int kQuarters = 4;
constexpr int kCells = 2816;
constexpr int kRows = 2 * kCells;
constexpr int kBanks = 11;
// a read is answered seven cycles after its grant, which comes a cycle or more after its handshake
constexpr int kReadLatency = 7;
// a quarter is stored at the edge that ends the third cycle after its grant
constexpr int kWriteSettle = 4;
// a read granted two cycles after the last quarter's grant returns the new row
constexpr int kEarliestRead = 2;
constexpr int kFairnessBound = kPorts;
// Stop a run that is this margin past the length of its random traffic. The default run of seed 1
// takes 78,026 cycles more than its random traffic.
constexpr uint64_t kCycleMargin = 1'000'000;
constexpr uint32_t kAllQuarters = (1u << kQuarters) - 1;

using Row = std::array<uint64_t, kQuarters>;

uint8_t secded_check(uint64_t data) {
  uint8_t check = 0;
  for (int bit = 0; bit < 8; bit++)
    check |= uint8_t(__builtin_parityll(data & router::kSecdedMask[bit]) << bit);
  return check;
}

struct Job {
  int row = 0;
  int quarter = 0;
  uint64_t data = 0;
};

struct Offer {
  bool valid = false;
  Job job;
  int waited = 0;
};

struct Read {
  bool valid = false;
  int row = 0;
  int waited = 0;
};

// a read taken by the buffer and waiting in its port's request register for a grant
struct Held {
  bool valid = false;
  int row = 0;
  int waited = 0;
};

struct Expected {
  uint64_t cycle;
  int row;
  Row data;
  uint32_t corrected;
  uint32_t uncorrectable;
};

// what a write grant replaced, so that a reset can put it back
struct Taken {
  Job job;
  uint64_t old_data;
  bool old_written;
  bool old_corrected;
  bool old_uncorrectable;
};

// Round-robin model of one arbiter. The priority after a reset is not specified, so the first
// grant after a reset is only required to go to a requester.
class RoundRobin {
 public:
  void forget() { last_ = -1; }

  int expected(uint32_t requests) const {
    if (requests == 0 || last_ < 0) return -1;
    for (int step = 1; step <= kPorts; step++) {
      int port = (last_ + step) % kPorts;
      if (requests & (1u << port)) return port;
    }
    return -1;
  }

  void granted(int port) { last_ = port; }

 private:
  int last_ = -1;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed), dut_(new Vcell_buffer) {
    // each bank keeps its rows in eight 36-bit slices, one EBR each
#define SLICE(bank, slice) \
  &dut_->rootp->cell_buffer__DOT__banks__BRA__##bank##__KET____DOT__slices__BRA__##slice##__KET____DOT__memory
#define BANK(bank) \
  { SLICE(bank, 0), SLICE(bank, 1), SLICE(bank, 2), SLICE(bank, 3), SLICE(bank, 4), SLICE(bank, 5), SLICE(bank, 6), SLICE(bank, 7) }
    bank_memory_ = {{BANK(0), BANK(1), BANK(2), BANK(3), BANK(4), BANK(5), BANK(6), BANK(7), BANK(8), BANK(9), BANK(10)}};
#undef BANK
#undef SLICE
    // the punt engine's read port stays idle in this bench
    dut_->punt_read_valid = 0;
    dut_->punt_read_cell = 0;
    dut_->punt_read_half = 0;
    model_.resize(kRows);
    written_.assign(kRows, 0);
    corrected_.assign(kRows, 0);
    uncorrectable_.assign(kRows, 0);
    last_write_grant_.assign(kRows, 0);
    last_read_grant_.assign(kRows, 0);
    quarter_grant_.assign(kRows, {-kPorts, -kPorts, -kPorts, -kPorts});
    write_locks_.assign(kRows, 0);
    read_locks_.assign(kRows, 0);
  }

  ~Bench() { dut_->final(); }

  Scoreboard score;

  // drive reset and the read ports' reset copies together, as the core's copies follow its reset
  void hold_reset(bool on) {
    dut_->reset = on;
    dut_->read_reset = on ? (1u << kPorts) - 1 : 0;
  }

  // reset with every port offering, and check that nothing is taken
  void reset(int cycles) {
    hold_reset(true);
    for (int cycle = 0; cycle < cycles; cycle++) {
      for (int port = 0; port < kPorts; port++) drive_junk(port);
      dut_->write_valid = 0xFF;
      dut_->read_valid = 0xFF;
      dut_->eval();
      score.check(dut_->write_ready == 0 && dut_->read_ready == 0, "a port was ready during reset");
      score.check(dut_->response_valid == 0 || cycle == 0, "a response during reset");
      edge();
    }
    hold_reset(false);
    dut_->write_valid = 0;
    dut_->read_valid = 0;
    for (auto& offer : writers_) offer = Offer{};
    for (auto& offer : readers_) offer = Read{};
    for (auto& request : requests_) request = Held{};
    for (auto& slot : slots_) slot = Offer{};
    for (auto& queue : queued_) queue.clear();
    taken_writes_.clear();
    settling_writes_.clear();
    older_writes_.clear();
    for (auto& queue : expected_) queue.clear();
    std::fill(write_locks_.begin(), write_locks_.end(), 0);
    std::fill(read_locks_.begin(), read_locks_.end(), 0);
    forget_priorities();
  }

  // one clock cycle: start offers, drive them, check the outputs, take the edge
  void step() {
    // end a run whose ports never free again with a failed case instead of a hang
    if (cycle_ >= cycle_limit_) {
      score.error("the run passed %llu cycles", (unsigned long long)cycle_limit_);
      score.end("(stopped)");
      std::exit(score.finish());
    }
    start_offers();
    drive();
    dut_->eval();
    check_grants();
    check_response();
    edge();
    for (const Taken& taken : settling_writes_) write_locks_[taken.job.row]--;
    older_writes_ = settling_writes_;
    settling_writes_ = taken_writes_;
  }

  void idle(int cycles) {
    for (int cycle = 0; cycle < cycles; cycle++) step();
  }

  void drain() {
    int guard = 0;
    while (busy() && guard++ < 100000) step();
    score.check(!busy(), "traffic did not drain");
    idle(std::max(kReadLatency, kWriteSettle) + 2);
  }

  bool busy() const {
    for (int port = 0; port < kPorts; port++)
      if (writers_[port].valid || !queued_[port].empty() || slots_[port].valid || readers_[port].valid ||
          requests_[port].valid || !expected_[port].empty())
        return true;
    return false;
  }

  Row random_row() { return {random_(), random_(), random_(), random_()}; }

  // Queue the four quarters of a row in a random order, quarter q on ports[q]. A row has one
  // pending write at a time, and it is not written while it is being read.
  bool offer_row(int row, const Row& data, const std::array<int, kQuarters>& ports) {
    if (read_locks_[row] || write_locks_[row]) return false;
    std::array<int, kQuarters> order{0, 1, 2, 3};
    std::shuffle(order.begin(), order.end(), random_);
    for (int quarter : order) offer_quarter(ports[quarter], row, quarter, data[quarter]);
    return true;
  }

  bool offer_row(int port, int row, const Row& data) { return offer_row(row, data, {port, port, port, port}); }

  // Queue one quarter on a port. The caller keeps the read rule, which offer_row checks.
  void offer_quarter(int port, int row, int quarter, uint64_t data) {
    queued_[port].push_back(Job{row, quarter, data});
    write_locks_[row]++;
  }

  // A row may be read once all its quarters are written. The read may be taken in the cycle after
  // the last write grant, because its own grant comes a cycle later still.
  bool offer_read(int port, int row) {
    int settling = 0;
    for (const Taken& taken : settling_writes_) settling += taken.job.row == row;
    if (readers_[port].valid || written_[row] != kAllQuarters || write_locks_[row] != settling) return false;
    readers_[port] = Read{true, row, 0};
    read_locks_[row]++;
    return true;
  }

  // Read a row while a write of one of its quarters is queued. The caller places the write
  // grant no earlier than the read's grant, as the read rule allows.
  void offer_read_before_write(int port, int row) {
    readers_[port] = Read{true, row, 0};
    read_locks_[row]++;
  }

  // queue a quarter of a row that may still have writes in flight, but is not being read
  bool offer_rewrite(int port, int row, int quarter, uint64_t data) {
    if (read_locks_[row]) return false;
    offer_quarter(port, row, quarter, data);
    return true;
  }

  bool writer_free(int port) const { return queued_[port].empty() && !writers_[port].valid; }
  bool reader_free(int port) const { return !readers_[port].valid; }
  size_t queued(int port) const { return queued_[port].size(); }
  bool row_idle(int row) const { return !read_locks_[row] && !write_locks_[row]; }
  int pick_row() { return int(random_() % kRows); }

  int idle_row() {
    int row;
    do row = pick_row();
    while (!row_idle(row));
    return row;
  }
  uint64_t random() { return random_(); }
  long responses() const { return responses_; }
  long earliest_reads() const { return earliest_reads_; }
  uint64_t last_write_grant(int row) const { return last_write_grant_[row]; }
  uint64_t last_read_grant(int row) const { return last_read_grant_[row]; }
  long back_to_back() const { return back_to_back_; }
  long port_grants(int quarter, int port) const { return port_grants_[quarter][port]; }
  long four_grant_cycles() const { return four_grant_cycles_; }
  int write_grants() const { return write_grants_; }
  const std::array<int, kQuarters>& quarter_grants() const { return quarter_grants_; }
  uint64_t cycle() const { return cycle_; }
  void set_pause(int percent) { pause_percent_ = percent; }
  void set_cycle_limit(uint64_t cycles) { cycle_limit_ = cycles; }

  // storage word of a row, gathered from the slices of its bank, with quarter q and its check
  // byte in bits 72q to 72q + 71
  VlWide<9> stored(int row) {
    int cell = row / 2;
    int bank_row = ((cell % 256) << 1) | (row % 2);
    VlWide<9> word;
    for (int index = 0; index < 9; index++) word[index] = 0;
    for (int slice = 0; slice < kSlices; slice++) {
      uint64_t part = (*bank_memory_[cell / 256][slice])[bank_row];
      for (int bit = 0; bit < kSliceBits; bit++)
        if ((part >> bit) & 1) {
          int position = kSliceBits * slice + bit;
          word[position / 32] |= 1u << (position % 32);
        }
    }
    return word;
  }

  void flip(int row, int bit) {
    int cell = row / 2;
    int bank_row = ((cell % 256) << 1) | (row % 2);
    (*bank_memory_[cell / 256][bit / kSliceBits])[bank_row] ^= uint64_t(1) << (bit % kSliceBits);
  }

  // planted errors of a row, one bit per quarter, cleared when the quarter is written again
  void expect_flags(int row, uint32_t corrected, uint32_t uncorrectable) {
    corrected_[row] = corrected;
    uncorrectable_[row] = uncorrectable;
  }

  // data and check bits of every written quarter against the specified code
  int check_stored_code() {
    int checked = 0;
    for (int row = 0; row < kRows; row++) {
      if (!written_[row]) continue;
      const VlWide<9> word = stored(row);
      for (int quarter = 0; quarter < kQuarters; quarter++) {
        if (!(written_[row] & (1u << quarter))) continue;
        uint64_t data = get_bits(word, 72 * quarter, 64);
        uint64_t check = get_bits(word, 72 * quarter + 64, 8);
        score.check(data == model_[row][quarter], "row %d quarter %d stored data differs", row, quarter);
        score.check(check == secded_check(data), "row %d quarter %d check bits %02llx, expected %02x", row,
                    quarter, (unsigned long long)check, secded_check(data));
      }
      checked += written_[row] == kAllQuarters;
    }
    return checked;
  }

  // hold reset with traffic in flight, then offer in the first cycle after it
  void reset_in_flight(int cycles) {
    // undo the quarters granted in the two cycles before the reset, newest first
    for (auto taken = settling_writes_.rbegin(); taken != settling_writes_.rend(); ++taken) {
      undo(*taken);
      write_locks_[taken->job.row]--;
    }
    for (auto taken = older_writes_.rbegin(); taken != older_writes_.rend(); ++taken) undo(*taken);
    discarded_ += long(settling_writes_.size() + older_writes_.size());
    settling_writes_.clear();
    older_writes_.clear();

    // keep offering, and check that no offer is taken
    hold_reset(true);
    for (int cycle = 0; cycle < cycles; cycle++) {
      start_offers();
      drive();
      dut_->eval();
      score.check(dut_->write_ready == 0 && dut_->read_ready == 0, "a port was ready during reset");
      score.check(cycle == 0 || dut_->response_valid == 0, "a response during reset");
      edge();
    }
    hold_reset(false);
    for (auto& offer : writers_)
      if (offer.valid) offer.waited = 0;

    // quarters held for their grant are lost, their rows are free again
    for (auto& slot : slots_) {
      if (slot.valid) write_locks_[slot.job.row]--;
      slot = Offer{};
    }
    for (auto& offer : readers_)
      if (offer.valid) offer.waited = 0;
    forget_priorities();

    // reads in flight or waiting for their grant are lost, their rows are free again
    for (auto& queue : expected_) {
      for (auto& entry : queue) read_locks_[entry.row]--;
      queue.clear();
    }
    for (auto& request : requests_) {
      if (request.valid) read_locks_[request.row]--;
      request = Held{};
    }
  }

  long discarded() const { return discarded_; }

 private:
  void edge() {
    dut_->clock = 1;
    dut_->eval();
    dut_->clock = 0;
    dut_->eval();
    cycle_++;
  }

  void forget_priorities() {
    for (auto& arbiter : write_arbiters_) arbiter.forget();
    read_arbiter_.forget();
  }

  void undo(const Taken& taken) {
    const Job& job = taken.job;
    uint32_t bit = 1u << job.quarter;
    model_[job.row][job.quarter] = taken.old_data;
    written_[job.row] = (written_[job.row] & ~bit) | (taken.old_written ? bit : 0);
    corrected_[job.row] = (corrected_[job.row] & ~bit) | (taken.old_corrected ? bit : 0);
    uncorrectable_[job.row] = (uncorrectable_[job.row] & ~bit) | (taken.old_uncorrectable ? bit : 0);
  }

  // a free port takes its next queued quarter, unless it pauses this cycle
  void start_offers() {
    for (int port = 0; port < kPorts; port++) {
      if (writers_[port].valid || queued_[port].empty()) continue;
      if (pause_percent_ && int(random_() % 100) < pause_percent_) continue;
      writers_[port] = Offer{true, queued_[port].front(), 0};
      queued_[port].pop_front();
    }
  }

  // Drive junk on a port that offers nothing, from the cycle after its handshake on, so that a
  // mux fault or a payload taken late shows.
  void drive_junk(int port) {
    set_bits(dut_->write_cell, 12 * port, 12, random_() % kCells);
    set_bits(dut_->write_half, port, 1, random_());
    set_bits(dut_->write_quarter, 2 * port, 2, random_());
    set_bits(dut_->write_data, 64 * port, 64, random_());
  }

  void drive() {
    uint32_t write_valid = 0, read_valid = 0;
    for (int port = 0; port < kPorts; port++) {
      const Offer& write = writers_[port];
      if (write.valid) {
        write_valid |= 1u << port;
        set_bits(dut_->write_cell, 12 * port, 12, write.job.row / 2);
        set_bits(dut_->write_half, port, 1, write.job.row % 2);
        set_bits(dut_->write_quarter, 2 * port, 2, write.job.quarter);
        set_bits(dut_->write_data, 64 * port, 64, write.job.data);
      } else {
        drive_junk(port);
      }
      const Read& read = readers_[port];
      if (read.valid) {
        read_valid |= 1u << port;
        set_bits(dut_->read_cell, 12 * port, 12, read.row / 2);
        set_bits(dut_->read_half, port, 1, read.row % 2);
      } else {
        set_bits(dut_->read_cell, 12 * port, 12, random_() % kCells);
        set_bits(dut_->read_half, port, 1, random_());
      }
    }
    dut_->write_valid = write_valid;
    dut_->read_valid = read_valid;
  }

  // check one arbiter's grant against the requests and the round-robin order
  int check_arbiter(RoundRobin& arbiter, uint32_t requests, uint32_t grants, const char* what) {
    score.check((grants & ~requests) == 0, "%s granted port mask %02x without its request %02x", what, grants,
                requests);
    score.check(__builtin_popcount(grants) <= 1, "%s granted %02x, more than one port", what, grants);
    score.check(requests == 0 || grants != 0, "%s requested by %02x and none granted", what, requests);
    if (grants == 0) return -1;
    int port = __builtin_ctz(grants);
    int expected = arbiter.expected(requests);
    score.check(expected < 0 || port == expected, "%s granted port %d, round-robin order gives %d", what, port,
                expected);
    arbiter.granted(port);
    return port;
  }

  void check_grants() {
    uint32_t write_ready = dut_->write_ready & 0xFF, read_ready = dut_->read_ready & 0xFF;
    taken_writes_.clear();

    // a port is ready exactly while its holding or request register is empty
    uint32_t quarters_held = 0, reads_held = 0;
    for (int port = 0; port < kPorts; port++) {
      if (slots_[port].valid) quarters_held |= 1u << port;
      if (requests_[port].valid) reads_held |= 1u << port;
    }
    score.check(write_ready == (~quarters_held & 0xFF), "write_ready %02x with quarters held at %02x", write_ready,
                quarters_held);
    score.check(read_ready == (~reads_held & 0xFF), "read_ready %02x with requests held at %02x", read_ready,
                reads_held);

    // Reads first, so that a read granted in a quarter's grant cycle takes the old quarter. The
    // grants among the held requests are internal, so they are taken from the arbiters' outputs.
    uint32_t read_grant = dut_->rootp->cell_buffer__DOT__read_grant & 0xFF;
    check_arbiter(read_arbiter_, reads_held, read_grant, "read port");
    int read_row = -1;
    for (int port = 0; port < kPorts; port++) {
      Held& request = requests_[port];
      if (!request.valid) continue;
      if (read_grant & (1u << port)) {
        expected_[port].push_back(Expected{cycle_ + kReadLatency, request.row, model_[request.row],
                                           corrected_[request.row], uncorrectable_[request.row]});
        read_row = request.row;
        last_read_grant_[request.row] = cycle_;
        request.valid = false;
      } else {
        request.waited++;
        score.check(request.waited < kFairnessBound, "read of reader %d held %d cycles", port, request.waited);
      }
    }

    // then each quarter position's own arbiter among the held quarters
    uint32_t write_grant = dut_->rootp->cell_buffer__DOT__write_grant;
    write_grants_ = 0;
    for (int quarter = 0; quarter < kQuarters; quarter++) {
      uint32_t requests = 0;
      for (int port = 0; port < kPorts; port++)
        if (slots_[port].valid && slots_[port].job.quarter == quarter) requests |= 1u << port;
      char what[32];
      std::snprintf(what, sizeof what, "quarter %d write port", quarter);
      uint32_t grants = (write_grant >> (kPorts * quarter)) & 0xFF;
      quarter_grants_[quarter] = check_arbiter(write_arbiters_[quarter], requests, grants, what);
      write_grants_ += quarter_grants_[quarter] >= 0;
      for (int port = 0; port < kPorts; port++) {
        Offer& slot = slots_[port];
        if (!slot.valid || slot.job.quarter != quarter) continue;
        if (grants & (1u << port)) {
          const Job& job = slot.job;
          uint32_t bit = 1u << job.quarter;
          taken_writes_.push_back(Taken{job, model_[job.row][job.quarter], bool(written_[job.row] & bit),
                                        bool(corrected_[job.row] & bit), bool(uncorrectable_[job.row] & bit)});
          model_[job.row][job.quarter] = job.data;
          written_[job.row] |= bit;
          corrected_[job.row] &= ~bit;
          uncorrectable_[job.row] &= ~bit;
          last_write_grant_[job.row] = cycle_;
          if (quarter_grant_[job.row][job.quarter] + 1 == int64_t(cycle_)) back_to_back_++;
          quarter_grant_[job.row][job.quarter] = int64_t(cycle_);
          port_grants_[job.quarter][port]++;
          slot.valid = false;
        } else {
          slot.waited++;
          score.check(slot.waited < kFairnessBound, "quarter %d of writer %d held %d cycles", quarter, port,
                      slot.waited);
        }
      }
    }
    four_grant_cycles_ += write_grants_ == kQuarters;

    // handshakes into the empty holding and request registers
    for (int port = 0; port < kPorts; port++) {
      Offer& write = writers_[port];
      if (write.valid) {
        if (write_ready & (1u << port)) {
          slots_[port] = Offer{true, write.job, 0};
          write.valid = false;
        } else {
          write.waited++;
          score.check(write.waited <= kFairnessBound, "writer %d waited %d cycles for its port", port, write.waited);
        }
      }
      Read& read = readers_[port];
      if (read.valid) {
        if (read_ready & (1u << port)) {
          requests_[port] = Held{true, read.row, 0};
          read.valid = false;
        } else {
          read.waited++;
          score.check(read.waited <= kFairnessBound, "reader %d waited %d cycles for its port", port, read.waited);
        }
      }
    }

    // place the granted read against the last write grant of its row
    if (read_row >= 0) {
      if (cycle_ == last_write_grant_[read_row] + kEarliestRead) earliest_reads_++;
    }
  }

  void check_response() {
    uint32_t valid = dut_->response_valid;
    score.check(__builtin_popcount(valid) <= 1, "response valid for two readers");
    for (int port = 0; port < kPorts; port++) {
      auto& queue = expected_[port];
      bool due = !queue.empty() && queue.front().cycle == cycle_;
      bool seen = valid & (1u << port);
      if (seen && !due) {
        score.error("unexpected response to reader %d at cycle %llu", port, (unsigned long long)cycle_);
        continue;
      }
      if (!due) continue;
      Expected entry = queue.front();
      queue.pop_front();
      read_locks_[entry.row]--;
      if (!seen) {
        score.error("no response to reader %d for row %d at cycle %llu", port, entry.row,
                    (unsigned long long)cycle_);
        continue;
      }
      responses_++;
      score.check(dut_->response_reader == port, "response_reader %d, expected %d", dut_->response_reader, port);
      score.check(dut_->response_uncorrectable == entry.uncorrectable, "row %d uncorrectable flags %x, expected %x",
                  entry.row, dut_->response_uncorrectable, entry.uncorrectable);
      score.check(dut_->response_corrected == entry.corrected, "row %d corrected flags %x, expected %x", entry.row,
                  dut_->response_corrected, entry.corrected);
      for (int quarter = 0; quarter < kQuarters; quarter++) {
        if (entry.uncorrectable & (1u << quarter)) continue;
        uint64_t data = get_bits(dut_->response_data, 64 * quarter, 64);
        score.check(data == entry.data[quarter], "row %d quarter %d read %016llx, expected %016llx", entry.row,
                    quarter, (unsigned long long)data, (unsigned long long)entry.data[quarter]);
      }
    }
  }

  std::mt19937_64 random_;
  std::unique_ptr<Vcell_buffer> dut_;
  static constexpr int kSlices = 8;
  static constexpr int kSliceBits = 36;
  std::array<std::array<VlUnpacked<QData, 512>*, kSlices>, kBanks> bank_memory_{};
  std::vector<Row> model_;
  std::vector<uint32_t> written_, corrected_, uncorrectable_;
  std::vector<uint64_t> last_write_grant_, last_read_grant_;
  std::vector<std::array<int64_t, kQuarters>> quarter_grant_;
  std::array<std::array<long, kPorts>, kQuarters> port_grants_{};
  long back_to_back_ = 0;
  std::vector<int> write_locks_, read_locks_;
  std::vector<Taken> taken_writes_, settling_writes_, older_writes_;
  std::array<std::deque<Job>, kPorts> queued_{};
  std::array<Offer, kPorts> writers_{};
  std::array<Offer, kPorts> slots_{};
  std::array<Read, kPorts> readers_{};
  std::array<Held, kPorts> requests_{};
  std::array<std::deque<Expected>, kPorts> expected_{};
  std::array<RoundRobin, kQuarters> write_arbiters_{};
  RoundRobin read_arbiter_;
  std::array<int, kQuarters> quarter_grants_{};
  int write_grants_ = 0;
  int pause_percent_ = 0;
  uint64_t cycle_ = 0;
  uint64_t cycle_limit_ = kCycleMargin;
  long responses_ = 0;
  long earliest_reads_ = 0;
  long four_grant_cycles_ = 0;
  long discarded_ = 0;
};

std::array<int, kQuarters> random_ports(Bench& bench) {
  std::array<int, kQuarters> ports{};
  for (int& port : ports) port = int(bench.random() % kPorts);
  return ports;
}

// the eight ports in a random order
std::array<int, kPorts> shuffled_ports(Bench& bench) {
  std::array<int, kPorts> ports{0, 1, 2, 3, 4, 5, 6, 7};
  std::shuffle(ports.begin(), ports.end(), std::mt19937_64(bench.random()));
  return ports;
}

// write every row through all ports, then read every row back
void sweep(Bench& bench) {
  bench.score.begin("sweep of all 5,632 rows");

  // a port that never frees again ends the sweep with an error instead of a hang
  int cycles = 0;
  for (int row = 0; row < kRows && cycles < 8 * kRows; cycles++) {
    for (int port = 0; port < kPorts && row < kRows; port++)
      if (bench.queued(port) == 0 && bench.offer_row(port, row, bench.random_row())) row++;
    bench.step();
  }
  bench.score.check(cycles < 8 * kRows, "the writes of the sweep took %d cycles", cycles);
  bench.drain();
  int stored = bench.check_stored_code();
  bench.score.check(stored == kRows, "%d of %d rows written", stored, kRows);

  cycles = 0;
  for (int row = 0; row < kRows && cycles < 8 * kRows; cycles++) {
    for (int port = 0; port < kPorts && row < kRows; port++)
      if (bench.reader_free(port) && bench.offer_read(port, row)) row++;
    bench.step();
  }
  bench.score.check(cycles < 8 * kRows, "the reads of the sweep took %d cycles", cycles);
  bench.drain();
  char summary[80];
  std::snprintf(summary, sizeof summary, "(%d rows coded, %ld responses)", stored, bench.responses());
  bench.score.end(summary);
}

// Write one row at a time, its quarters spread over random ports in a random order beside
// other writers' traffic, and read it as early as the read rule allows, so that the read is
// granted in the second cycle after its last quarter's grant.
void write_then_read(Bench& bench) {
  bench.score.begin("read at the earliest cycle after the last quarter's grant");
  constexpr int kTrials = 256;
  long before = bench.earliest_reads();
  int reads = 0;
  for (int trial = 0; trial < kTrials; trial++) {
    int row;
    do row = bench.pick_row();
    while (!bench.offer_row(row, bench.random_row(), random_ports(bench)));
    int reader = int(bench.random() % kPorts);
    bool offered = false;
    for (int cycle = 0; cycle < 64 && !offered; cycle++) {
      // keep other rows in flight so that the quarters of this row wait for their arbiters
      for (int port = 0; port < kPorts; port++)
        if (bench.queued(port) < 2 && bench.random() % 2 == 0) {
          int other = bench.pick_row();
          if (other != row && bench.row_idle(other)) bench.offer_quarter(port, other, int(bench.random() % 4), bench.random());
        }
      offered = bench.offer_read(reader, row);
      bench.step();
    }
    bench.score.check(offered, "row %d never became readable", row);
    reads += offered;
    bench.drain();
  }

  // check that every read was granted exactly in cycle h + 2 of the row's last write grant
  long earliest = bench.earliest_reads() - before;
  bench.score.check(earliest == kTrials, "%ld of %d reads granted at r = h + 2", earliest, kTrials);
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d reads, %ld at r = h + 2)", reads, earliest);
  bench.score.end(summary);
}

// a read granted in a quarter's grant cycle, or up to three cycles before it, returns the old row
void read_before_write(Bench& bench) {
  bench.score.begin("read in or before the grant cycle of a quarter");
  constexpr int kTrials = 128;
  int placed = 0;
  for (int trial = 0; trial < kTrials; trial++) {
    int lead = trial % 4;
    int row;
    do row = bench.pick_row();
    while (!bench.offer_row(int(bench.random() % kPorts), row, bench.random_row()));
    bench.drain();

    // offer the read, then the quarter lead cycles later, so that each is granted a cycle after
    // its handshake
    int reader = int(bench.random() % kPorts), writer = int(bench.random() % kPorts);
    bench.offer_read_before_write(reader, row);
    bench.idle(lead);
    bench.offer_quarter(writer, row, int(bench.random() % kQuarters), bench.random());
    bench.idle(2);
    placed += bench.last_write_grant(row) == bench.last_read_grant(row) + lead;
    bench.drain();

    // the next read returns the new quarter
    bench.offer_read(reader, row);
    bench.drain();
  }
  bench.score.check(placed == kTrials, "%d of %d writes taken 0 to 3 cycles after the read", placed, kTrials);
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d reads at r = h - 3 to r = h)", placed);
  bench.score.end(summary);
}

// several writes of one quarter of a row in successive cycles, the last one granted stays
void quarter_order(Bench& bench) {
  bench.score.begin("successive writes of one quarter of a row");
  constexpr int kTrials = 300;
  long before = bench.back_to_back();
  for (int trial = 0; trial < kTrials; trial++) {
    int row = bench.idle_row();

    // two to four ports on one position, one of them twice, and the other positions beside them
    std::array<int, kPorts> ports = shuffled_ports(bench);
    int quarter = int(bench.random() % kQuarters);
    int writers = 2 + trial % 3;
    for (int index = 0; index < writers; index++) bench.offer_quarter(ports[index], row, quarter, bench.random());
    bench.offer_quarter(ports[0], row, quarter, bench.random());
    for (int other = 0; other < kQuarters; other++)
      if (other != quarter) bench.offer_quarter(ports[writers + other % 2], row, other, bench.random());
    bench.drain();

    bench.offer_read(int(bench.random() % kPorts), row);
    bench.drain();
  }
  long adjacent = bench.back_to_back() - before;
  bench.score.check(adjacent >= kTrials, "%ld writes of one quarter in adjacent cycles, expected at least %d",
                    adjacent, kTrials);
  bench.check_stored_code();
  char summary[80];
  std::snprintf(summary, sizeof summary, "(%ld writes in the cycle after one of the same quarter)", adjacent);
  bench.score.end(summary);
}

// all eight ports on one position whenever they may offer, each served once in eight grants
void saturated_quarters(Bench& bench) {
  bench.score.begin("eight ports on one quarter position");
  constexpr int kCycles = 1000;
  int spread = 0;
  for (int quarter = 0; quarter < kQuarters; quarter++) {
    std::array<long, kPorts> before{};
    for (int port = 0; port < kPorts; port++) before[port] = bench.port_grants(quarter, port);
    int busy_cycles = 0;
    for (int cycle = 0; cycle < kCycles; cycle++) {
      for (int port = 0; port < kPorts; port++)
        if (bench.writer_free(port)) {
          int row = bench.idle_row();
          bench.offer_quarter(port, row, quarter, bench.random());
        }
      bench.step();
      if (cycle > 0) busy_cycles += bench.quarter_grants()[quarter] >= 0;
    }
    bench.drain();

    // Check that the position took a quarter in every cycle after the first, in which the
    // quarters were only handed over, and shared the grants evenly.
    long fewest = kCycles, most = 0;
    for (int port = 0; port < kPorts; port++) {
      long grants = bench.port_grants(quarter, port) - before[port];
      fewest = std::min(fewest, grants);
      most = std::max(most, grants);
    }
    bench.score.check(busy_cycles == kCycles - 1, "quarter %d took a quarter in %d of %d cycles", quarter,
                      busy_cycles, kCycles - 1);
    bench.score.check(most - fewest <= 1, "quarter %d grants per port from %ld to %ld", quarter, fewest, most);
    spread = std::max(spread, int(most - fewest));
  }
  char summary[80];
  std::snprintf(summary, sizeof summary, "(%d cycles per position, grants per port differ by %d at most)",
                kCycles, spread);
  bench.score.end(summary);
}

// four ports offering the four positions are all granted in one cycle, eight in two cycles
void four_quarters(Bench& bench) {
  bench.score.begin("four quarters taken in one cycle");
  constexpr int kTrials = 200;
  int cycles = 0;
  for (int trial = 0; trial < kTrials; trial++) {
    std::array<int, kPorts> ports = shuffled_ports(bench);
    int rows = trial % 2 == 0 ? 1 : 2;
    for (int index = 0; index < rows; index++) {
      int row;
      do row = bench.pick_row();
      while (!bench.offer_row(row, bench.random_row(),
                              {ports[4 * index], ports[4 * index + 1], ports[4 * index + 2], ports[4 * index + 3]}));
    }
    // hand the quarters over, then take them from the holding registers
    bench.step();
    for (int cycle = 0; cycle < rows; cycle++) {
      bench.step();
      bench.score.check(bench.write_grants() == kQuarters, "trial %d cycle %d took %d quarters, expected 4", trial,
                        cycle, bench.write_grants());
      cycles++;
    }
    bench.drain();
  }
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d cycles of four quarters)", cycles);
  bench.score.end(summary);
}

// two or three ports on one position are served in turn from the last grant
void round_robin(Bench& bench) {
  bench.score.begin("ports on one quarter position served round-robin");
  constexpr int kTrials = 300;
  int turns = 0;
  for (int trial = 0; trial < kTrials; trial++) {
    int quarter = int(bench.random() % kQuarters);
    int count = 2 + trial % 2;
    std::array<int, kPorts> ports = shuffled_ports(bench);
    int first = ports[int(bench.random() % count)];

    // set the priority with one port alone, granted in the cycle after its handshake
    int row = bench.idle_row();
    bench.offer_quarter(first, row, quarter, bench.random());
    bench.idle(2);
    bench.score.check(bench.quarter_grants()[quarter] == first, "trial %d lone port %d not taken", trial, first);
    bench.drain();

    // then offer on all of them at once, and a different position on another port
    uint32_t members = 0;
    for (int index = 0; index < count; index++) {
      row = bench.idle_row();
      bench.offer_quarter(ports[index], row, quarter, bench.random());
      members |= 1u << ports[index];
    }
    int other_quarter = (quarter + 1 + int(bench.random() % 3)) % kQuarters;
    row = bench.idle_row();
    bench.offer_quarter(ports[count], row, other_quarter, bench.random());
    bench.step();

    int expected = first;
    for (int turn = 0; turn < count; turn++) {
      do expected = (expected + 1) % kPorts;
      while (!(members & (1u << expected)));
      bench.step();
      bench.score.check(bench.quarter_grants()[quarter] == expected, "trial %d turn %d took port %d, expected %d",
                        trial, turn, bench.quarter_grants()[quarter], expected);
      if (turn == 0)
        bench.score.check(bench.quarter_grants()[other_quarter] == ports[count],
                          "trial %d quarter %d of port %d not taken beside the others", trial, other_quarter,
                          ports[count]);
      turns++;
    }
    bench.drain();
  }
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d turns)", turns);
  bench.score.end(summary);
}

// single and double errors planted in the stored rows, a kind per quarter
void errors(Bench& bench) {
  bench.score.begin("SECDED correction and detection");
  int planted = 0;
  for (int trial = 0; trial < 600; trial++) {
    int row = bench.pick_row();
    int port = trial % kPorts;
    if (!bench.offer_row(row, bench.random_row(), random_ports(bench))) continue;
    bench.drain();
    uint32_t corrected = 0, uncorrectable = 0;
    std::vector<int> flipped;
    for (int quarter = 0; quarter < kQuarters; quarter++) {
      int kind = int((trial + quarter) % 4);
      if (kind == 0) {
        flipped.push_back(72 * quarter + int(bench.random() % 64));
        corrected |= 1u << quarter;
      } else if (kind == 1) {
        flipped.push_back(72 * quarter + 64 + int(bench.random() % 8));
        corrected |= 1u << quarter;
      } else if (kind == 2) {
        int first = int(bench.random() % 72), second = int((first + 1 + bench.random() % 71) % 72);
        for (int bit : {first, second}) flipped.push_back(72 * quarter + bit);
        uncorrectable |= 1u << quarter;
      }
      planted += kind < 3;
    }
    for (int bit : flipped) bench.flip(row, bit);
    bench.expect_flags(row, corrected, uncorrectable);
    bench.offer_read(port, row);
    bench.drain();

    // repair the row, so that the stored code is exact for the later cases
    for (int bit : flipped) bench.flip(row, bit);
    bench.expect_flags(row, 0, 0);
  }
  bench.check_stored_code();
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d quarters with planted errors)", planted);
  bench.score.end(summary);
}

// every port offering in every cycle that the contract allows
void contention(Bench& bench) {
  bench.score.begin("all ports offering every cycle");
  long before = bench.four_grant_cycles();
  for (int cycle = 0; cycle < 4000; cycle++) {
    for (int port = 0; port < kPorts; port++) {
      if (bench.queued(port) == 0)
        for (int attempt = 0; attempt < 4 && !bench.offer_row(port, bench.pick_row(), bench.random_row());)
          attempt++;
      if (bench.reader_free(port))
        for (int attempt = 0; attempt < 4 && !bench.offer_read(port, bench.pick_row());) attempt++;
    }
    bench.step();
  }
  bench.drain();
  long four = bench.four_grant_cycles() - before;
  bench.score.check(four > 0, "no cycle took four quarters");
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%ld cycles of four quarters)", four);
  bench.score.end(summary);
}

// A third of the random offers go to the first 64 rows, so that reads and writes meet there and
// writes of one quarter overlap.
int pick_hot_row(Bench& bench) { return bench.random() % 3 == 0 ? int(bench.random() % 64) : bench.pick_row(); }

// random offers with random gaps, some rows spread over several ports, some single quarters
void random_traffic(Bench& bench, int cycles) {
  bench.score.begin("random traffic");
  long before = bench.responses();
  long adjacent_before = bench.back_to_back();
  bench.set_pause(25);
  for (int cycle = 0; cycle < cycles; cycle++) {
    for (int port = 0; port < kPorts; port++) {
      if (bench.queued(port) < 4 && bench.random() % 6 == 0) {
        int choice = int(bench.random() % 3);
        if (choice == 0) bench.offer_row(port, pick_hot_row(bench), bench.random_row());
        else if (choice == 1) bench.offer_row(pick_hot_row(bench), bench.random_row(), random_ports(bench));
        else bench.offer_rewrite(port, pick_hot_row(bench), int(bench.random() % kQuarters), bench.random());
      }
      if (bench.reader_free(port) && bench.random() % 3 == 0) bench.offer_read(port, pick_hot_row(bench));
    }
    bench.step();
    if (cycle % 20000 == 19999) std::printf("  %d cycles\n", cycle + 1);
  }
  bench.drain();
  bench.set_pause(0);
  int stored = bench.check_stored_code();
  char summary[112];
  std::snprintf(summary, sizeof summary, "(%ld reads checked, %d whole rows coded, %ld adjacent writes of one quarter)",
                bench.responses() - before, stored, bench.back_to_back() - adjacent_before);
  bench.score.end(summary);
}

// reset with writes and reads in flight, then access at once
void reset_mid_traffic(Bench& bench) {
  bench.score.begin("reset in mid-traffic");
  long before = bench.responses();
  for (int trial = 0; trial < 20; trial++) {
    for (int cycle = 0; cycle < 50 + int(bench.random() % 50); cycle++) {
      for (int port = 0; port < kPorts; port++) {
        if (bench.queued(port) < 4 && bench.random() % 3 == 0)
          bench.offer_row(bench.pick_row(), bench.random_row(), random_ports(bench));
        if (bench.reader_free(port) && bench.random() % 2 == 0) bench.offer_read(port, bench.pick_row());
      }
      bench.step();
    }
    bench.reset_in_flight(1 + int(bench.random() % 4));
    bench.step();
  }
  bench.drain();

  // the quarters discarded by each reset must have left the old ones in place
  int stored = bench.check_stored_code();
  for (int row = 0; row < kRows; row++) {
    bench.offer_read(row % kPorts, row);
    bench.step();
  }
  bench.drain();
  char summary[96];
  std::snprintf(summary, sizeof summary, "(%ld quarters discarded, %d whole rows coded, %ld reads checked)",
                bench.discarded(), stored, bench.responses() - before);
  bench.score.end(summary);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int cycles = 200000;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    if (argument.rfind("+cycles=", 0) == 0) cycles = std::atoi(argument.c_str() + 8);
  }
  std::printf("cell_buffer bench, seed %llu\n", (unsigned long long)seed);

  Bench bench(seed);
  bench.set_cycle_limit(uint64_t(cycles) + kCycleMargin);
  bench.score.begin("ports held off during reset");
  bench.reset(8);
  bench.score.end();

  sweep(bench);
  write_then_read(bench);
  read_before_write(bench);
  quarter_order(bench);
  saturated_quarters(bench);
  four_quarters(bench);
  round_robin(bench);
  errors(bench);
  contention(bench);
  random_traffic(bench, cycles);
  reset_mid_traffic(bench);
  return bench.score.finish();
}
