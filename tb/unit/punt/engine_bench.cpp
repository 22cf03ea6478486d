// Punt engine testbench with the cell buffer and refcount manager
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vpunt_system.h"
#include "Vpunt_system___024root.h"
#include "bench_util.h"
#include "punt.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 8;
constexpr int kCells = 2816;
constexpr int kCellBytes = 64;
constexpr int kSlotCycles = 16;
constexpr int kSliceBits = 36;
constexpr int kRequestBits = 43;

// Cycles from a slot to what the bench sees of it: the row response seven cycles after the
// read slot (count 0), the link response two after the link slot (count 0), and the request
// stage's select one after its slot (count 8).
constexpr int kReadResponsePhase = 7;
constexpr int kLinkResponsePhase = 2;
constexpr int kReleaseSelectPhase = 9;

enum class Step { kIdle, kAlloc, kWrite, kGranted, kOffer, kAbort };

struct Frame {
  int port = 0;
  router::Bytes bytes;
  std::vector<int> cells;
  router::PuntDescriptor descriptor;
  std::set<int> untrusted;  // bytes of a quarter with two flipped bits
  int flips = 0;
  int delay = 0;            // cycles between the last quarter's grant and the offer

  int cell_count() const { return int((bytes.size() + kCellBytes - 1) / kCellBytes); }
  uint64_t request() const {
    return uint64_t(cells.empty() ? 0 : cells[0]) << 31 | uint64_t(cell_count()) << 26 |
           uint64_t(bytes.size()) << 15 | uint64_t(descriptor.vlan) << 3 | uint64_t(descriptor.tagged) << 2 |
           uint64_t(descriptor.punt_class);
  }
};

struct Parser {
  Step step = Step::kIdle;
  Frame frame;
  int quarter = 0;  // next quarter to write, counted over the chain
  int waited = 0;
};

struct Gaps {
  std::array<uint64_t, kPorts> last{};
  std::array<int, 10> histogram{};
  int longest = 0;
  int previous_reader = -1;
  long responses = 0;
};

class Bench {
 public:
  Scoreboard score;

  explicit Bench(uint64_t seed) : random_(seed), dut_(new Vpunt_system) {
#define SLICE(bank, slice) \
  &dut_->rootp->punt_system__DOT__buffer__DOT__banks__BRA__##bank##__KET____DOT__slices__BRA__##slice##__KET____DOT__memory
#define BANK(bank) \
  { SLICE(bank, 0), SLICE(bank, 1), SLICE(bank, 2), SLICE(bank, 3), SLICE(bank, 4), SLICE(bank, 5), SLICE(bank, 6), SLICE(bank, 7) }
    memory_ = {{BANK(0), BANK(1), BANK(2), BANK(3), BANK(4), BANK(5), BANK(6), BANK(7), BANK(8), BANK(9), BANK(10)}};
#undef BANK
#undef SLICE
    // Clear the rows as the block RAMs power up. A row's quarters past a frame's end are read
    // with it, and random start values would raise the uncorrectable flag.
    for (auto& bank : memory_)
      for (auto* slice : bank)
        for (int row = 0; row < 512; row++) (*slice)[row] = 0;
  }
  ~Bench() { dut_->final(); }

  int random(int low, int high) { return low + int(random_() % uint64_t(high - low + 1)); }
  uint64_t cycle() const { return cycle_; }
  long bytes_checked() const { return bytes_checked_; }
  int frames_read() const { return frames_read_; }
  int taken() const { return taken_; }
  int refused() const { return refused_; }
  const Gaps& read_gaps() const { return read_gaps_; }
  const Gaps& link_gaps() const { return link_gaps_; }

  // core reset of every unit, then the refcount manager's sweep
  void reset() {
    dut_->reset = 1;
    for (Parser& parser : parsers_) parser = Parser();
    drive();
    for (int cycle = 0; cycle < 4; cycle++) {
      edge();
      score.check(dut_->host_ready == 0 && dut_->punt_ready == 0 && dut_->free_valid == 0,
                  "host ready, answer or free during reset");
    }
    dut_->reset = 0;
    expected_.clear();
    in_engine_.clear();
    read_position_ = 0;
    freed_words_ = -1;
    visible_level_ = 0;
    level_change_ = 0;
    host_wait_ = 8;
    store_base_ = 0;
    store_next_ = 1;
    returned_wait_ = -1;
    cycle_ = 0;
    for (int index = 0; index < 2 * kCells && !dut_->ready; index++) step();
    score.check(dut_->ready, "refcount manager not ready after its sweep");
    score.check(dut_->free_cells == kCells, "free_cells %d after the sweep", dut_->free_cells);
    score.check(dut_->store_level == 0 && !dut_->host_ready && dut_->engine_idle,
                "punt path not empty after reset (level %d)", dut_->store_level);
  }

  // start a frame on a parser
  void start(int port, int length, int delay = 0) {
    Parser& parser = parsers_[port];
    parser = Parser();
    parser.frame.port = port;
    for (int index = 0; index < length; index++) parser.frame.bytes.push_back(uint8_t(random(0, 255)));
    parser.frame.descriptor.length = uint16_t(length);
    parser.frame.descriptor.port = uint8_t(port);
    parser.frame.descriptor.vlan = uint16_t(random(0, 4095));
    parser.frame.descriptor.tagged = random(0, 1);
    parser.frame.descriptor.punt_class = router::PuntClass(random(0, 2));
    parser.frame.delay = delay;
    parser.step = Step::kAlloc;
  }

  // hold a parser's offer until released, with the chain stored
  void hold_offer(int port, bool hold) { held_[port] = hold; }
  bool granted(int port) const { return parsers_[port].step == Step::kGranted; }
  bool idle(int port) const { return parsers_[port].step == Step::kIdle; }
  bool all_idle() const {
    for (const Parser& parser : parsers_)
      if (parser.step != Step::kIdle) return false;
    return true;
  }
  const Frame& frame(int port) const { return parsers_[port].frame; }

  // flip bits of one stored quarter of a parser's chain, before it is offered
  void flip(int port, int row, int quarter, std::vector<int> bits) {
    Frame& frame = parsers_[port].frame;
    int cell = frame.cells[size_t(row / 2)];
    int bank_row = ((cell % 256) << 1) | (row % 2);
    for (int bit : bits) {
      int position = 72 * quarter + bit;
      (*memory_[size_t(cell / 256)][size_t(position / kSliceBits)])[bank_row] ^= uint64_t(1) << (position % kSliceBits);
    }
    if (bits.size() == 2) {
      frame.descriptor.uncorrectable = true;
      for (int byte = 0; byte < 8; byte++) frame.untrusted.insert(32 * row + 8 * quarter + byte);
    }
    frame.flips++;
  }

  void set_readers(bool reading) {
    readers_ = reading;
    read_gaps_ = Gaps();
    link_gaps_ = Gaps();
  }

  void set_host(bool reading) { host_ = reading; }

  void step() {
    drive();
    dut_->clock = 0;
    dut_->eval();
    sample();
    edge();
  }

  void run(int cycles) {
    for (int cycle = 0; cycle < cycles; cycle++) step();
  }

  // run until the parsers, engine and host are done and every cell is free again
  bool drain(int limit = 400000) {
    int cycle = 0;
    for (; cycle < limit; cycle++) {
      step();
      if (all_idle() && expected_.empty() && in_engine_.empty() && dut_->engine_idle && dut_->free_cells == kCells &&
          dut_->store_level == 0)
        break;
    }
    score.check(cycle < limit, "not drained: %zu frames unread, free_cells %d, level %d", expected_.size(),
                dut_->free_cells, dut_->store_level);
    score.check(dut_->free_cells == kCells, "free_cells %d after the drain", dut_->free_cells);
    return cycle < limit && dut_->free_cells == kCells;
  }

  bool engine_idle() const { return dut_->engine_idle; }

  // cycle count within the slot period, counted from the first cycle after reset
  int phase() const { return int(cycle_ % kSlotCycles); }

 private:
  void drive() {
    uint32_t alloc_valid = 0, alloc_first = 0, write_valid = 0, write_half = 0, write_quarter = 0;
    uint32_t punt_valid = 0, abort_valid = 0;
    for (int port = 0; port < kPorts; port++) {
      Parser& parser = parsers_[port];
      Frame& frame = parser.frame;
      switch (parser.step) {
        case Step::kAlloc:
          alloc_valid |= 1u << port;
          if (frame.cells.empty()) alloc_first |= 1u << port;
          set_bits(dut_->alloc_previous, 12 * port, 12, frame.cells.empty() ? 0 : frame.cells.back());
          break;
        case Step::kWrite: {
          int row = parser.quarter / 4, quarter = parser.quarter % 4;
          uint64_t data = 0;
          // the last quarter carries other bytes past the frame's end, as the FCS would be
          for (int byte = 0; byte < 8; byte++) {
            size_t index = size_t(32 * row + 8 * quarter + byte);
            uint64_t value = index < frame.bytes.size() ? frame.bytes[index] : 0xA5 ^ index;
            data |= (value & 0xFF) << (8 * byte);
          }
          write_valid |= 1u << port;
          set_bits(dut_->write_cell, 12 * port, 12, frame.cells[size_t(row / 2)]);
          write_half |= uint32_t(row % 2) << port;
          write_quarter |= uint32_t(quarter) << (2 * port);
          set_bits(dut_->write_data, 64 * port, 64, data);
          break;
        }
        case Step::kOffer:
          punt_valid |= 1u << port;
          set_bits(dut_->punt_request, kRequestBits * port, kRequestBits, frame.request());
          break;
        case Step::kAbort:
          abort_valid |= 1u << port;
          set_bits(dut_->abort_head, 12 * port, 12, frame.cells[0]);
          set_bits(dut_->abort_cells, 5 * port, 5, uint64_t(frame.cell_count()));
          break;
        default:
          break;
      }
    }
    dut_->alloc_valid = alloc_valid;
    dut_->alloc_first = alloc_first;
    dut_->write_valid = write_valid;
    dut_->write_half = write_half;
    dut_->write_quarter = write_quarter;
    dut_->punt_valid = punt_valid;
    dut_->abort_valid = abort_valid;

    // every reader asks for a row and a link in every cycle it can
    dut_->read_valid = readers_ ? 0xFF : 0;
    dut_->link_valid = readers_ ? 0xFF : 0;
    for (int port = 0; port < kPorts; port++) {
      set_bits(dut_->read_cell, 12 * port, 12, uint64_t(random(0, kCells - 1)));
      set_bits(dut_->link_cell, 12 * port, 12, uint64_t(random(0, kCells - 1)));
    }
    dut_->read_half = uint8_t(random(0, 255));

    dut_->rate = 0xFFFFFFFFu;
    dut_->burst = ~0ull;

    dut_->data_pop = 0;
    dut_->discard = 0;
    if (host_ && host_wait_ == 0 && dut_->host_ready) dut_->data_pop = 1;
  }

  void sample() {
    if (dut_->reset) return;
    check_slots();
    check_store_writes();
    check_release();
    host();

    for (int port = 0; port < kPorts; port++) {
      Parser& parser = parsers_[port];
      Frame& frame = parser.frame;
      uint32_t bit = 1u << port;
      switch (parser.step) {
        case Step::kAlloc:
          if (dut_->alloc_ready & bit) {
            score.check(!dut_->alloc_empty, "port %d refused a cell", port);
            if (dut_->alloc_empty) {
              parser.step = Step::kIdle;
              break;
            }
            frame.cells.push_back(dut_->alloc_cell);
            if (int(frame.cells.size()) == frame.cell_count()) parser.step = Step::kWrite;
          }
          break;
        case Step::kWrite:
          if (dut_->write_ready & bit) {
            parser.quarter++;
            // skip quarters past the frame's last byte
            if (parser.quarter * 8 >= int(frame.bytes.size())) {
              parser.step = Step::kGranted;
              parser.waited = -1;
            }
          }
          break;
        case Step::kGranted:
          // the last quarter is granted once the holding register is empty again
          if (dut_->write_ready & bit) parser.waited++;
          if (parser.waited >= frame.delay && !held_[port]) parser.step = Step::kOffer;
          break;
        case Step::kOffer:
          if (dut_->punt_ready & bit) {
            if (dut_->punt_outcome == 0) {
              taken_++;
              level_change_ += int(router::punt_words(uint32_t(frame.bytes.size())));
              expected_.push_back(frame);
              in_engine_.push_back(frame);
              parser.step = Step::kIdle;
            } else {
              refused_++;
              parser.step = Step::kAbort;
            }
          }
          break;
        case Step::kAbort:
          if (dut_->abort_ready & bit) parser.step = Step::kIdle;
          break;
        default:
          break;
      }
    }

    // the store level shows the takes and frees of the cycle before
    if (dut_->free_valid) level_change_ -= dut_->free_words;
    score.check(dut_->store_level == visible_level_, "store level %d, expected %d", dut_->store_level, visible_level_);
    visible_level_ += level_change_;
    level_change_ = 0;
  }

  // the engine is served only in its own slot cycles, and nobody else is served beside it
  void check_slots() {
    if (dut_->punt_response_valid) {
      score.check(phase() == kReadResponsePhase, "engine row response at slot count %d", phase());
      score.check(dut_->response_valid == 0, "reader response %02x beside the engine's", dut_->response_valid);
    }
    if (dut_->punt_link_response_valid) {
      score.check(phase() == kLinkResponsePhase, "engine link response at slot count %d", phase());
      score.check(dut_->link_response_valid == 0, "reader link response %02x beside the engine's",
                  dut_->link_response_valid);
    }
    if (dut_->rootp->punt_system__DOT__refcounts__DOT__punt_release_selected) {
      score.check(phase() == kReleaseSelectPhase, "engine release selected at slot count %d", phase());
      score.check(dut_->rootp->punt_system__DOT__refcounts__DOT__selected == 0 &&
                      !dut_->rootp->punt_system__DOT__refcounts__DOT__selected_admit,
                  "another request selected beside the engine's release");
      releases_selected_++;
    }
    if (readers_) {
      track(read_gaps_, dut_->response_valid);
      track(link_gaps_, dut_->link_response_valid);
    }
  }

  // Every reader asks again as soon as it can, so each sees a response every eight cycles, or
  // nine when the engine's slot fell among them, and the readers follow the round-robin order.
  void track(Gaps& gaps, uint32_t valid) {
    score.check((valid & (valid - 1)) == 0, "responses %02x in one cycle", valid);
    if (valid == 0) return;
    int reader = __builtin_ctz(valid);
    if (gaps.previous_reader >= 0)
      score.check(reader == (gaps.previous_reader + 1) % kPorts, "reader %d answered after reader %d", reader,
                  gaps.previous_reader);
    gaps.previous_reader = reader;
    if (gaps.last[size_t(reader)] != 0 && gaps.responses > 2 * kPorts) {
      int gap = int(cycle_ - gaps.last[size_t(reader)]);
      gaps.longest = std::max(gaps.longest, gap);
      gaps.histogram[size_t(std::min(gap, 9))]++;
    }
    gaps.last[size_t(reader)] = cycle_;
    gaps.responses++;
  }

  // data words in order after the frame's base, then its descriptor at the base
  void check_store_writes() {
    if (!dut_->store_write) return;
    int address = dut_->store_address;
    if (dut_->store_frame_done) {
      score.check(address == store_base_, "descriptor at %d, frame base %d", address, store_base_);
      if (!in_engine_.empty()) {
        int words = int(router::punt_words(uint32_t(in_engine_.front().bytes.size())));
        score.check((store_next_ - store_base_ + 2048) % 2048 == words % 2048,
                    "descriptor after %d words of a %d-word frame", (store_next_ - store_base_ + 2048) % 2048, words);
      }
      store_base_ = store_next_;
      store_next_ = (store_next_ + 1) % 2048;
    } else {
      score.check(address == store_next_, "data word at %d, expected %d", address, store_next_);
      store_next_ = (store_next_ + 1) % 2048;
    }
  }

  // the release of each chain in hand-off order, and its charge returned
  void check_release() {
    if (returned_wait_ >= 0) {
      returned_wait_++;
      if (dut_->charge_return_valid) {
        score.check(dut_->charge_return_cells == returned_cells_, "charge of %d cells returned for a %d-cell chain",
                    dut_->charge_return_cells, returned_cells_);
        returned_wait_ = -1;
      } else {
        score.check(returned_wait_ < 3, "no charge returned after the release");
      }
    } else {
      score.check(!dut_->charge_return_valid, "charge returned with no release");
    }
    if (dut_->release_valid && dut_->release_ready) {
      if (in_engine_.empty()) {
        score.error("release with no frame in the engine");
      } else {
        returned_cells_ = in_engine_.front().cell_count();
        in_engine_.pop_front();
        returned_wait_ = 0;
      }
    }
  }

  // PUNT_DATA reads of every frame, compared byte by byte
  void host() {
    if (dut_->free_valid) {
      score.check(freed_words_ == int(dut_->free_words), "store freed %d words, the frame read holds %d",
                  dut_->free_words, freed_words_);
      freed_words_ = -1;
    } else {
      score.check(freed_words_ < 0, "no free in the cycle after a frame's last read");
    }
    if (host_wait_ > 0) host_wait_--;
    if (!dut_->host_ready) host_wait_ = std::max(host_wait_, 5);
    if (!dut_->data_pop) return;
    host_wait_ = random(5, 14);
    if (expected_.empty()) {
      score.error("host reads %04x with no frame taken", dut_->host_data);
      return;
    }
    const Frame& frame = expected_.front();
    std::vector<uint16_t> reads = router::punt_halfwords(frame.descriptor, frame.bytes);
    uint16_t value = dut_->host_data, wanted = reads[size_t(read_position_)];
    if (read_position_ >= 2) {
      // leave out the bytes of a quarter that could not be corrected
      int byte = 2 * (read_position_ - 2);
      if (frame.untrusted.count(byte)) {
        value &= 0x00FF;
        wanted &= 0x00FF;
      }
      if (frame.untrusted.count(byte + 1)) {
        value &= 0xFF00;
        wanted &= 0xFF00;
      }
      bytes_checked_ += 2;
    }
    score.check(value == wanted, "port %d frame of %zu bytes, read %d: %04x, expected %04x", frame.port,
                frame.bytes.size(), read_position_, value, wanted);
    read_position_++;
    if (read_position_ == int(reads.size())) {
      freed_words_ = int(router::punt_words(uint32_t(frame.bytes.size())));
      expected_.pop_front();
      read_position_ = 0;
      frames_read_++;
    }
  }

  void edge() {
    dut_->clock = 0;
    dut_->eval();
    dut_->clock = 1;
    dut_->eval();
    cycle_ = dut_->reset ? 0 : cycle_ + 1;
  }

  std::mt19937_64 random_;
  std::unique_ptr<Vpunt_system> dut_;
  std::array<std::array<VlUnpacked<QData, 512>*, 8>, 11> memory_{};
  std::array<Parser, kPorts> parsers_{};
  std::array<bool, kPorts> held_{};
  std::deque<Frame> expected_;
  std::deque<Frame> in_engine_;
  bool readers_ = false;
  bool host_ = true;
  int host_wait_ = 8;
  int read_position_ = 0;
  int freed_words_ = -1;
  int visible_level_ = 0;
  int level_change_ = 0;
  int store_base_ = 0;
  int store_next_ = 1;
  int returned_wait_ = -1;
  int returned_cells_ = 0;
  int taken_ = 0;
  int refused_ = 0;
  int frames_read_ = 0;
  long bytes_checked_ = 0;
  long releases_selected_ = 0;
  Gaps read_gaps_;
  Gaps link_gaps_;
  uint64_t cycle_ = 0;

 public:
  long releases_selected() const { return releases_selected_; }
};

// frames of every cell count from 1 to 24, one at a time, with the edge lengths of each count
void every_size(Bench& bench) {
  bench.score.begin("frames of 60 to 1,518 bytes, 1 to 24 cells, every byte");
  bench.reset();
  std::vector<int> lengths = {60, 61, 62, 63, 64, 65, 95, 96, 97, 127, 128, 129, 1476, 1477, 1517, 1518};
  for (int cells = 3; cells <= 23; cells++) lengths.push_back(64 * cells - bench.random(0, 63));
  int port = 0;
  int before = bench.frames_read();
  // stop the case at the first frame that does not drain, so that a broken design fails fast
  for (int length : lengths) {
    bench.start(port, length);
    if (!bench.drain()) break;
    port = (port + 1) % kPorts;
    // reset after each round of the ports so that every bucket starts full again
    if (port == 0) bench.reset();
  }
  bench.score.check(bench.refused() == 0, "%d frames refused", bench.refused());
  int read = bench.frames_read() - before;
  bench.score.check(read == int(lengths.size()), "%d of %zu frames reached the host", read, lengths.size());
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d frames)", read);
  bench.score.end(summary);
}

// all eight parsers hand off short frames at the earliest cycle while the engine is idle
void earliest_hand_off(Bench& bench) {
  bench.score.begin("short frames from eight parsers at once, offered as soon as granted");
  bench.reset();
  for (int round = 0; round < 3; round++) {
    for (int port = 0; port < kPorts; port++) bench.start(port, 60 + bench.random(0, 8));
    if (!bench.drain()) break;
  }
  bench.score.check(bench.refused() == 0, "%d frames refused", bench.refused());
  bench.score.end();
}

void slots(Bench& bench) {
  bench.score.begin("slots with eight readers reading continuously");
  bench.reset();

  // store eight chains and hold their offers
  for (int port = 0; port < kPorts; port++) {
    bench.hold_offer(port, true);
    bench.start(port, bench.random(129, 192));
  }
  for (int cycle = 0; cycle < 2000; cycle++) {
    bench.step();
    bool stored = true;
    for (int port = 0; port < kPorts; port++) stored = stored && bench.granted(port);
    if (stored) break;
  }

  // readers alone: a response every eight cycles exactly
  bench.set_readers(true);
  bench.run(400);
  const Gaps& alone = bench.read_gaps();
  bench.score.check(alone.longest == 8 && alone.histogram[8] > 200, "readers alone: longest gap %d, %d gaps of 8",
                    alone.longest, alone.histogram[8]);
  bench.score.check(bench.link_gaps().longest == 8, "link readers alone: longest gap %d", bench.link_gaps().longest);

  // the engine copies beside them: at most one cycle more
  bench.set_readers(true);
  bench.set_host(true);
  for (int port = 0; port < kPorts; port++) bench.hold_offer(port, false);
  bench.run(20000);
  Gaps rows = bench.read_gaps(), links = bench.link_gaps();
  bench.score.check(rows.longest == 9 && rows.histogram[9] > 0, "readers with the engine: longest gap %d, %d of 9",
                    rows.longest, rows.histogram[9]);
  bench.score.check(links.longest == 9 && links.histogram[9] > 0,
                    "link readers with the engine: longest gap %d, %d of 9", links.longest, links.histogram[9]);
  bench.set_readers(false);
  bench.drain();
  bench.score.check(bench.refused() == 0, "%d frames refused", bench.refused());
  bench.score.check(bench.releases_selected() > 0, "no engine release was seen at the request stage");
  char summary[96];
  std::snprintf(summary, sizeof summary, "(row gaps 8: %d, 9: %d; link gaps 8: %d, 9: %d)", rows.histogram[8],
                rows.histogram[9], links.histogram[8], links.histogram[9]);
  bench.score.end(summary);
}

void uncorrectable(Bench& bench) {
  bench.score.begin("two flipped bits set the flag and the frame is still copied whole");
  bench.reset();
  struct Plant {
    int length, row, quarter;
    std::vector<int> bits;
  };
  std::vector<Plant> plants = {
      {300, 0, 0, {3, 40}},  {300, 5, 2, {0, 63}},  {1518, 47, 3, {10, 11}},
      {90, 1, 1, {7}},       {600, 12, 0, {66}},    {64, 1, 3, {1, 2}},
  };
  for (const Plant& plant : plants) {
    bench.start(0, plant.length, 12);
    bench.hold_offer(0, true);
    for (int cycle = 0; cycle < 1000 && !bench.granted(0); cycle++) bench.step();
    bench.run(12);
    bench.flip(0, plant.row, plant.quarter, plant.bits);
    bench.hold_offer(0, false);
    if (!bench.drain()) break;
  }
  bench.score.end();
}

void core_reset(Bench& bench) {
  bench.score.begin("core reset with a chain in the engine");
  bench.reset();
  bench.start(2, 1518);
  bench.start(5, 700);
  bench.set_host(false);
  for (int cycle = 0; cycle < 3000 && bench.engine_idle(); cycle++) bench.step();
  bench.run(200);
  bench.score.check(!bench.engine_idle(), "the engine was idle when the reset came");
  bench.reset();
  bench.set_host(true);
  bench.start(3, 1000);
  bench.drain();
  bench.score.end();
}

void random_traffic(Bench& bench, int frames) {
  bench.score.begin("random control frames on every port");
  bench.reset();
  int started = 0;
  int cycle = 0;
  int limit = 2000 * frames;
  for (; started < frames && cycle < limit; cycle++) {
    for (int port = 0; port < kPorts; port++)
      if (bench.idle(port) && bench.random(0, 199) == 0 && started < frames) {
        int length = bench.random(0, 2) == 0 ? bench.random(60, 1518) : bench.random(60, 200);
        bench.start(port, length, bench.random(0, 1) ? 0 : bench.random(1, 30));
        started++;
      }
    bench.step();
  }
  bench.score.check(started == frames, "only %d of %d frames started in %d cycles", started, frames, limit);
  bench.drain();
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d taken, %d refused)", bench.taken(), bench.refused());
  bench.score.end(summary);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int frames = 300;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    if (argument.rfind("+frames=", 0) == 0) frames = std::atoi(argument.c_str() + 8);
  }
  std::printf("punt engine bench, seed %llu\n", (unsigned long long)seed);

  Bench bench(seed);
  every_size(bench);
  earliest_hand_off(bench);
  slots(bench);
  uncorrectable(bench);
  core_reset(bench);
  random_traffic(bench, frames);
  std::printf("%ld frame bytes compared\n", bench.bytes_checked());
  return bench.score.finish();
}
