// Cell buffer unit testbench
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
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
constexpr int kCells = 2816;
constexpr int kRows = 2 * kCells;
constexpr int kBanks = 11;
constexpr int kReadLatency = 7;
// a row is stored at the edge that ends the third cycle after its handshake
constexpr int kWriteSettle = 4;
constexpr int kFairnessBound = kPorts;

using Row = std::array<uint64_t, 4>;

uint8_t secded_check(uint64_t data) {
  uint8_t check = 0;
  for (int bit = 0; bit < 8; bit++)
    check |= uint8_t(__builtin_parityll(data & router::kSecdedMask[bit]) << bit);
  return check;
}

struct Offer {
  bool valid = false;
  int row = 0;
  Row data{};
  int waited = 0;
};

struct Expected {
  uint64_t cycle;
  int row;
  Row data;
  uint32_t corrected;
  uint32_t uncorrectable;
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
    model_.resize(kRows);
    written_.assign(kRows, false);
    write_cycle_.assign(kRows, 0);
    write_locks_.assign(kRows, 0);
    read_locks_.assign(kRows, 0);
  }

  ~Bench() { dut_->final(); }

  Scoreboard score;

  // reset with every port offering, and check that nothing is taken
  void reset(int cycles) {
    dut_->reset = 1;
    for (int cycle = 0; cycle < cycles; cycle++) {
      dut_->write_valid = 0xFF;
      dut_->read_valid = 0xFF;
      dut_->eval();
      score.check(dut_->write_ready == 0 && dut_->read_ready == 0, "a port was ready during reset");
      score.check(dut_->response_valid == 0 || cycle == 0, "a response during reset");
      edge();
    }
    dut_->reset = 0;
    dut_->write_valid = 0;
    dut_->read_valid = 0;
    for (auto& offer : writers_) offer = Offer{};
    for (auto& offer : readers_) offer = Offer{};
    for (auto& offer : held_) offer = Offer{};
    for (auto& offer : next_held_) offer = Offer{};
    taken_writes_.clear();
    settling_writes_.clear();
    older_writes_.clear();
    for (auto& queue : expected_) queue.clear();
    std::fill(write_locks_.begin(), write_locks_.end(), 0);
    std::fill(read_locks_.begin(), read_locks_.end(), 0);
  }

  // one clock cycle: drive offers, check the outputs, take the edge
  void step() {
    drive();
    dut_->eval();
    check_grants();
    check_response();
    edge();
    for (int row : settling_writes_) write_locks_[row]--;
    older_writes_ = settling_writes_;
    settling_writes_ = taken_writes_;
    held_ = next_held_;
    for (auto& offer : next_held_) offer = Offer{};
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
      if (writers_[port].valid || readers_[port].valid || !expected_[port].empty()) return true;
    return false;
  }

  Row random_row() { return {random_(), random_(), random_(), random_()}; }

  // a port keeps its row on write_data in the cycle after its handshake and offers nothing then
  bool offer_write(int port, int row, const Row& data) {
    if (!writer_free(port) || read_locks_[row] || write_locks_[row]) return false;
    writers_[port] = Offer{true, row, data, 0};
    write_locks_[row]++;
    return true;
  }

  // a row may be read from the second cycle after its write handshake
  bool offer_read(int port, int row) {
    if (readers_[port].valid || !written_[row] || write_locks_[row]) return false;
    readers_[port] = Offer{true, row, {}, 0};
    read_locks_[row]++;
    return true;
  }

  bool writer_free(int port) const { return !writers_[port].valid && !held_[port].valid; }
  bool reader_free(int port) const { return !readers_[port].valid; }
  int pick_row() { return int(random_() % kRows); }
  uint64_t random() { return random_(); }
  long responses() const { return responses_; }
  long earliest_reads() const { return earliest_reads_; }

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

  // planted errors of a row, one bit per quarter
  void expect_flags(int row, uint32_t corrected, uint32_t uncorrectable) {
    flags_[row] = {corrected, uncorrectable};
  }

  // check bits of every written row against the specified code
  int check_stored_code() {
    int checked = 0;
    for (int row = 0; row < kRows; row++) {
      if (!written_[row]) continue;
      const VlWide<9> word = stored(row);
      for (int quarter = 0; quarter < 4; quarter++) {
        uint64_t data = get_bits(word, 72 * quarter, 64);
        uint64_t check = get_bits(word, 72 * quarter + 64, 8);
        score.check(data == model_[row][quarter], "row %d quarter %d stored data differs", row, quarter);
        score.check(check == secded_check(data), "row %d quarter %d check bits %02llx, expected %02x", row,
                    quarter, (unsigned long long)check, secded_check(data));
      }
      checked++;
    }
    return checked;
  }

  // hold reset with traffic in flight, then offer in the first cycle after it
  void reset_in_flight(int cycles) {
    // the rows taken in the two cycles before the reset may be lost
    for (int row : older_writes_) written_[row] = false;
    older_writes_.clear();
    for (int row : settling_writes_) {
      written_[row] = false;
      write_locks_[row]--;
    }
    settling_writes_.clear();

    // keep offering, and check that no offer is taken
    dut_->reset = 1;
    for (int cycle = 0; cycle < cycles; cycle++) {
      drive();
      dut_->eval();
      score.check(dut_->write_ready == 0 && dut_->read_ready == 0, "a port was ready during reset");
      score.check(cycle == 0 || dut_->response_valid == 0, "a response during reset");
      edge();
      for (auto& offer : held_) offer = Offer{};
    }
    dut_->reset = 0;
    for (auto& offer : writers_)
      if (offer.valid) offer.waited = 0;
    for (auto& offer : readers_)
      if (offer.valid) offer.waited = 0;
    // reads in flight are lost, their rows are free again
    for (auto& queue : expected_) {
      for (auto& entry : queue) read_locks_[entry.row]--;
      queue.clear();
    }
  }

 private:
  void edge() {
    dut_->clock = 1;
    dut_->eval();
    dut_->clock = 0;
    dut_->eval();
    cycle_++;
  }

  void drive() {
    uint32_t write_valid = 0, read_valid = 0;
    for (int port = 0; port < kPorts; port++) {
      const Offer& write = writers_[port];
      if (write.valid) {
        write_valid |= 1u << port;
        set_bits(dut_->write_cell, 12 * port, 12, write.row / 2);
        set_bits(dut_->write_half, port, 1, write.row % 2);
        for (int quarter = 0; quarter < 4; quarter++)
          set_bits(dut_->write_data, 256 * port + 64 * quarter, 64, write.data[quarter]);
      } else {
        // Drive junk on idle ports so that a mux fault shows. In the cycle after a handshake
        // only the data of the row stay, because the buffer takes the cell and half at the
        // handshake and reads the data one cycle later.
        set_bits(dut_->write_cell, 12 * port, 12, random_() % kCells);
        set_bits(dut_->write_half, port, 1, random_());
        const Offer& held = held_[port];
        for (int quarter = 0; quarter < 4; quarter++)
          set_bits(dut_->write_data, 256 * port + 64 * quarter, 64, held.valid ? held.data[quarter] : random_());
      }
      const Offer& read = readers_[port];
      if (read.valid) {
        read_valid |= 1u << port;
        set_bits(dut_->read_cell, 12 * port, 12, read.row / 2);
        set_bits(dut_->read_half, port, 1, read.row % 2);
      } else {
        set_bits(dut_->read_cell, 12 * port, 12, random_() % kCells);
      }
    }
    dut_->write_valid = write_valid;
    dut_->read_valid = read_valid;
  }

  void check_grants() {
    uint32_t write_ready = dut_->write_ready, read_ready = dut_->read_ready;
    taken_writes_.clear();
    score.check((write_ready & ~dut_->write_valid & 0xFF) == 0, "write_ready without write_valid");
    score.check(__builtin_popcount(write_ready) <= 1, "two writes granted in one cycle");
    score.check(dut_->write_valid == 0 || write_ready != 0, "writes offered and none granted");
    score.check((read_ready & ~dut_->read_valid & 0xFF) == 0, "read_ready without read_valid");
    score.check(__builtin_popcount(read_ready) <= 1, "two reads granted in one cycle");
    score.check(dut_->read_valid == 0 || read_ready != 0, "reads offered and none granted");

    for (int port = 0; port < kPorts; port++) {
      Offer& write = writers_[port];
      if (write.valid) {
        if (write_ready & (1u << port)) {
          model_[write.row] = write.data;
          written_[write.row] = true;
          write_cycle_[write.row] = cycle_;
          flags_.erase(write.row);
          next_held_[port] = write;
          taken_writes_.push_back(write.row);
          write.valid = false;
        } else {
          write.waited++;
          score.check(write.waited < kFairnessBound, "writer %d waited %d cycles", port, write.waited);
        }
      }
      Offer& read = readers_[port];
      if (read.valid) {
        if (read_ready & (1u << port)) {
          Expected entry{cycle_ + kReadLatency, read.row, model_[read.row], 0, 0};
          auto flags = flags_.find(read.row);
          if (flags != flags_.end()) {
            entry.corrected = flags->second.first;
            entry.uncorrectable = flags->second.second;
          }
          expected_[port].push_back(entry);
          if (cycle_ == write_cycle_[read.row] + 2) earliest_reads_++;
          read.valid = false;
        } else {
          read.waited++;
          score.check(read.waited < kFairnessBound, "reader %d waited %d cycles", port, read.waited);
        }
      }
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
      for (int quarter = 0; quarter < 4; quarter++) {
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
  std::vector<bool> written_;
  std::vector<uint64_t> write_cycle_;
  std::vector<int> write_locks_, read_locks_;
  std::vector<int> taken_writes_;
  std::vector<int> settling_writes_;
  std::vector<int> older_writes_;
  std::array<Offer, kPorts> held_{};
  std::array<Offer, kPorts> next_held_{};
  std::map<int, std::pair<uint32_t, uint32_t>> flags_;
  std::array<Offer, kPorts> writers_{};
  std::array<Offer, kPorts> readers_{};
  std::array<std::deque<Expected>, kPorts> expected_{};
  uint64_t cycle_ = 0;
  long responses_ = 0;
  long earliest_reads_ = 0;
};

// write every row through all ports, then read every row back
void sweep(Bench& bench) {
  bench.score.begin("sweep of all 5,632 rows");
  for (int row = 0; row < kRows;) {
    for (int port = 0; port < kPorts && row < kRows; port++)
      if (bench.writer_free(port) && bench.offer_write(port, row, bench.random_row())) row++;
    bench.step();
  }
  bench.drain();
  int stored = bench.check_stored_code();
  for (int row = 0; row < kRows;) {
    for (int port = 0; port < kPorts && row < kRows; port++)
      if (bench.reader_free(port) && bench.offer_read(port, row)) row++;
    bench.step();
  }
  bench.drain();
  char summary[80];
  std::snprintf(summary, sizeof summary, "(%d rows coded, %ld responses)", stored, bench.responses());
  bench.score.end(summary);
}

// every port offers at once, and each row is read as early as the read rule allows
void write_then_read(Bench& bench) {
  bench.score.begin("read at the earliest cycle after the write handshake");
  constexpr int kTrials = 32;
  long before = bench.earliest_reads();
  for (int trial = 0; trial < kTrials; trial++) {
    std::array<int, kPorts> rows{};
    for (int port = 0; port < kPorts; port++) {
      do rows[port] = bench.pick_row();
      while (!bench.offer_write(port, rows[port], bench.random_row()));
    }
    std::array<bool, kPorts> done{};
    for (int cycle = 0; cycle < 4 * kPorts; cycle++) {
      for (int port = 0; port < kPorts; port++)
        if (!done[port] && bench.reader_free(port)) done[port] = bench.offer_read(port, rows[port]);
      bench.step();
    }
    bench.drain();
  }

  // check that every read was accepted exactly two cycles after its row's handshake
  long earliest = bench.earliest_reads() - before;
  bench.score.check(earliest == kTrials * kPorts, "%ld of %d reads accepted at r = h + 2", earliest,
                    kTrials * kPorts);
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%ld reads at r = h + 2)", earliest);
  bench.score.end(summary);
}

// single and double errors planted in the stored rows, a kind per quarter
void errors(Bench& bench) {
  bench.score.begin("SECDED correction and detection");
  int planted = 0;
  for (int trial = 0; trial < 600; trial++) {
    int row = bench.pick_row();
    int port = trial % kPorts;
    if (!bench.offer_write(port, row, bench.random_row())) continue;
    bench.drain();
    uint32_t corrected = 0, uncorrectable = 0;
    for (int quarter = 0; quarter < 4; quarter++) {
      int kind = int((trial + quarter) % 4);
      if (kind == 0) {
        bench.flip(row, 72 * quarter + int(bench.random() % 64));
        corrected |= 1u << quarter;
      } else if (kind == 1) {
        bench.flip(row, 72 * quarter + 64 + int(bench.random() % 8));
        corrected |= 1u << quarter;
      } else if (kind == 2) {
        int first = int(bench.random() % 72), second = int((first + 1 + bench.random() % 71) % 72);
        for (int bit : {first, second}) bench.flip(row, 72 * quarter + bit);
        uncorrectable |= 1u << quarter;
      }
      planted += kind < 3;
    }
    bench.expect_flags(row, corrected, uncorrectable);
    bench.offer_read(port, row);
    bench.drain();
  }
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d quarters with planted errors)", planted);
  bench.score.end(summary);
}

// every port offering in every cycle
void contention(Bench& bench) {
  bench.score.begin("all ports offering every cycle");
  for (int cycle = 0; cycle < 4000; cycle++) {
    for (int port = 0; port < kPorts; port++) {
      if (bench.writer_free(port))
        for (int attempt = 0; attempt < 4 && !bench.offer_write(port, bench.pick_row(), bench.random_row());)
          attempt++;
      if (bench.reader_free(port))
        for (int attempt = 0; attempt < 4 && !bench.offer_read(port, bench.pick_row());) attempt++;
    }
    bench.step();
  }
  bench.drain();
  bench.score.end();
}

// random offers with random gaps
void random_traffic(Bench& bench, int cycles) {
  bench.score.begin("random traffic");
  long before = bench.responses();
  for (int cycle = 0; cycle < cycles; cycle++) {
    for (int port = 0; port < kPorts; port++) {
      if (bench.writer_free(port) && bench.random() % 4 == 0)
        bench.offer_write(port, bench.pick_row(), bench.random_row());
      if (bench.reader_free(port) && bench.random() % 3 == 0) bench.offer_read(port, bench.pick_row());
    }
    bench.step();
    if (cycle % 20000 == 19999) std::printf("  %d cycles\n", cycle + 1);
  }
  bench.drain();
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%ld reads checked)", bench.responses() - before);
  bench.score.end(summary);
}

// reset with reads in flight, then access at once
void reset_mid_traffic(Bench& bench) {
  bench.score.begin("reset in mid-traffic");
  for (int trial = 0; trial < 20; trial++) {
    for (int cycle = 0; cycle < 50 + int(bench.random() % 50); cycle++) {
      for (int port = 0; port < kPorts; port++) {
        if (bench.writer_free(port) && bench.random() % 2 == 0)
          bench.offer_write(port, bench.pick_row(), bench.random_row());
        if (bench.reader_free(port) && bench.random() % 2 == 0) bench.offer_read(port, bench.pick_row());
      }
      bench.step();
    }
    bench.reset_in_flight(1 + int(bench.random() % 4));
    bench.step();
  }
  bench.drain();
  bench.score.end();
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
  bench.score.begin("ports held off during reset");
  bench.reset(8);
  bench.score.end();

  sweep(bench);
  write_then_read(bench);
  errors(bench);
  contention(bench);
  random_traffic(bench, cycles);
  reset_mid_traffic(bench);
  return bench.score.finish();
}
