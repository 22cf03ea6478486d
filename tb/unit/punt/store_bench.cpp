// Punt store testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vpunt_store.h"
#include "bench_util.h"
#include "punt.h"
#include "verilated.h"

namespace {

constexpr int kStoreWords = 2048;
constexpr int kHostGapMin = 5;

struct Frame {
  router::PuntDescriptor descriptor;
  router::Bytes bytes;
  int base = 0;
  std::vector<uint16_t> reads;
  int words() const { return int(router::punt_words(descriptor.length)); }
};

// Plays the punt engine on the write side and the host on the read side.
class Bench {
 public:
  Scoreboard score;

  explicit Bench(uint64_t seed) : random_(seed), dut_(new Vpunt_store) {}
  ~Bench() { dut_->final(); }

  int random(int low, int high) { return low + int(random_() % uint64_t(high - low + 1)); }
  uint64_t cycle() const { return cycle_; }
  int stored_frames() const { return int(frames_.size()); }
  int level() const { return level_; }
  int next_base() const { return base_; }
  long reads() const { return reads_; }

  void reset() {
    dut_->reset = 1;
    idle_inputs();
    for (int cycle = 0; cycle < 3; cycle++) {
      edge();
      score.check(dut_->ready == 0 && dut_->data == 0 && dut_->free_valid == 0, "ready, data or free during reset");
    }
    dut_->reset = 0;
    frames_.clear();
    base_ = 0;
    level_ = 0;
    position_ = 0;
  }

  Frame make_frame(int length) {
    Frame frame;
    frame.descriptor.length = uint16_t(length);
    frame.descriptor.port = uint8_t(random(0, 7));
    frame.descriptor.vlan = uint16_t(random(0, 4095));
    frame.descriptor.punt_class = router::PuntClass(random(0, 2));
    frame.descriptor.tagged = random(0, 1);
    frame.descriptor.uncorrectable = random(0, 7) == 0;
    for (int index = 0; index < length; index++) frame.bytes.push_back(uint8_t(random(0, 255)));
    frame.reads = router::punt_halfwords(frame.descriptor, frame.bytes);
    return frame;
  }

  bool fits(int length) const { return level_ + int(router::punt_words(length)) <= kStoreWords; }

  // write the data words in a random order with gaps, then the descriptor; ready must stay
  // low for this frame until the descriptor is in
  void write_frame(Frame frame, bool check_ready = true) {
    frame.base = base_;
    int words = frame.words();
    level_ += words;
    base_ = (base_ + words) % kStoreWords;
    bool was_ready = !frames_.empty();
    for (int word = 1; word < words; word++) {
      uint32_t value = 0;
      for (int byte = 0; byte < 4; byte++) {
        size_t index = size_t(4 * (word - 1) + byte);
        // fill past the frame's end with other bytes, as the engine copies the whole row
        uint32_t byte_value = index < frame.bytes.size() ? frame.bytes[index] : uint32_t(random(1, 255));
        value |= byte_value << (8 * byte);
      }
      write((frame.base + word) % kStoreWords, value, false);
      if (check_ready && !was_ready)
        score.check(dut_->ready == 0, "ready before the descriptor of the frame at %d", frame.base);
    }
    write(frame.base, frame.descriptor.pack(), true);
    frames_.push_back(frame);
    score.check(dut_->ready == 1, "not ready in the cycle after a descriptor write");
  }

  // one PUNT_DATA read, after the gap that a host access leaves
  void host_read() {
    run(random(kHostGapMin, 14));
    uint16_t value = dut_->data;
    bool ready = dut_->ready;
    dut_->data_pop = 1;
    edge();
    dut_->data_pop = 0;
    reads_++;
    if (!ready || frames_.empty()) {
      score.check(value == 0, "read with no frame ready returned %04x", value);
      expect_no_free(3);
      if (!frames_.empty()) give_up_head("read");
      return;
    }
    Frame& head = frames_.front();
    score.check(value == head.reads[size_t(position_)], "frame at %d, read %d: %04x, expected %04x", head.base,
                position_, value, head.reads[size_t(position_)]);
    position_++;
    if (position_ == int(head.reads.size())) expect_free(head);
    else expect_no_free(1);
  }

  // PUNT_COMMAND discard of the head frame
  void host_discard(int gap = -1) {
    run(gap < 0 ? random(kHostGapMin, 14) : gap);
    bool ready = dut_->ready;
    dut_->discard = 1;
    edge();
    dut_->discard = 0;
    if (!ready || frames_.empty()) {
      expect_no_free(8);
      if (!frames_.empty()) give_up_head("discard");
      return;
    }
    // a discard before the descriptor is loaded waits for it, at most four cycles
    expect_free(frames_.front(), 6);
  }

  // read the head frame to its end, with a discard after a given number of reads if asked
  void read_head(int discard_after = -1) {
    Frame& head = frames_.front();
    int total = int(head.reads.size());
    while (position_ < total && !frames_.empty() && &frames_.front() == &head) {
      if (position_ == discard_after) {
        host_discard();
        return;
      }
      host_read();
    }
  }

  void run(int cycles) {
    for (int cycle = 0; cycle < cycles; cycle++) {
      edge();
      score.check(dut_->free_valid == 0, "free_valid with no read or discard");
    }
  }

 private:
  void idle_inputs() {
    dut_->store_write = 0;
    dut_->store_frame_done = 0;
    dut_->data_pop = 0;
    dut_->discard = 0;
  }

  void write(int address, uint32_t value, bool done) {
    dut_->store_write = 1;
    dut_->store_address = uint16_t(address);
    dut_->store_data = value;
    dut_->store_frame_done = done;
    edge();
    dut_->store_write = 0;
    dut_->store_frame_done = 0;
    score.check(dut_->free_valid == 0, "free_valid during a store write");
  }

  // drop a stored frame that the store no longer shows, so that the case still ends
  void give_up_head(const char* access) {
    score.error("%s with the frame at %d stored but ready low", access, frames_.front().base);
    level_ -= frames_.front().words();
    frames_.pop_front();
    position_ = 0;
  }

  void expect_free(const Frame& frame, int within = 2) {
    bool seen = false;
    for (int cycle = 0; cycle < within && !seen; cycle++) {
      if (dut_->free_valid) {
        seen = true;
        score.check(dut_->free_words == frame.words(), "freed %d words for a frame of %d", dut_->free_words,
                    frame.words());
      }
      edge();
    }
    score.check(seen, "frame at %d of %d bytes not freed", frame.base, frame.descriptor.length);
    level_ -= frame.words();
    frames_.pop_front();
    position_ = 0;
    score.check(dut_->free_valid == 0, "second free_valid");
  }

  void expect_no_free(int cycles) {
    for (int cycle = 0; cycle < cycles; cycle++) {
      score.check(dut_->free_valid == 0, "free_valid with nothing to free");
      edge();
    }
  }

  void edge() {
    dut_->clock = 0;
    dut_->eval();
    dut_->clock = 1;
    dut_->eval();
    cycle_++;
    score.check(dut_->ready || dut_->data == 0, "data %04x with no frame ready", dut_->data);
  }

  std::mt19937_64 random_;
  std::unique_ptr<Vpunt_store> dut_;
  std::deque<Frame> frames_;
  int base_ = 0;
  int level_ = 0;
  int position_ = 0;
  long reads_ = 0;
  uint64_t cycle_ = 0;
};

void halfword_order(Bench& bench) {
  bench.score.begin("descriptor then bytes, earlier byte high, odd last byte");
  bench.reset();
  for (int length : {60, 61, 62, 63, 64, 65, 127, 1517, 1518}) {
    bench.write_frame(bench.make_frame(length));
    bench.read_head();
    bench.run(10);
  }
  bench.score.end();
}

void empty_reads(Bench& bench) {
  bench.score.begin("reads and discards with no frame ready");
  bench.reset();
  for (int index = 0; index < 4; index++) bench.host_read();
  bench.host_discard();
  bench.write_frame(bench.make_frame(75));
  bench.read_head();
  for (int index = 0; index < 3; index++) bench.host_read();
  bench.host_discard();
  bench.write_frame(bench.make_frame(61));
  bench.read_head();
  bench.score.end();
}

void discards(Bench& bench) {
  bench.score.begin("discard at every point of a frame");
  bench.reset();
  for (int point = 0; point <= 34; point++) {
    bench.write_frame(bench.make_frame(65));
    bench.write_frame(bench.make_frame(60));
    bench.read_head(point);
    bench.read_head();
  }
  // a discard in the first cycles after ready, before the descriptor is loaded
  for (int delay = 0; delay < 6; delay++) {
    bench.write_frame(bench.make_frame(100));
    bench.host_discard(delay);
    bench.write_frame(bench.make_frame(63));
    bench.read_head();
  }
  bench.score.end();
}

void ring(Bench& bench, int frames) {
  bench.score.begin("ring wrap-around with reads beside writes");
  bench.reset();
  int wraps = 0, written = 0, previous = 0;
  while (written < frames) {
    int length = bench.random(0, 3) == 0 ? bench.random(1000, 1518) : bench.random(60, 200);
    if (bench.fits(length) && bench.stored_frames() < 12 && bench.random(0, 2) != 0) {
      bench.write_frame(bench.make_frame(length), false);
      written++;
      if (bench.next_base() < previous) wraps++;
      previous = bench.next_base();
    } else if (bench.stored_frames() > 0) {
      // stop a frame part way so that the next write lands in the middle of its reads
      if (bench.random(0, 19) == 0) bench.host_discard();
      else
        for (int read = bench.random(1, 40); read > 0 && bench.stored_frames() > 0; read--) bench.host_read();
    }
  }
  while (bench.stored_frames() > 0) bench.read_head();
  bench.score.check(wraps >= 3, "the ring wrapped only %d times", wraps);
  char summary[64];
  std::snprintf(summary, sizeof summary, "(%d frames, %d wraps)", written, wraps);
  bench.score.end(summary);
}

void reset_in_frame(Bench& bench) {
  bench.score.begin("core reset in a frame");
  bench.reset();
  bench.write_frame(bench.make_frame(300));
  bench.write_frame(bench.make_frame(90));
  bench.read_head(-1);
  for (int index = 0; index < 7; index++) bench.host_read();
  bench.run(10);
  bench.reset();
  bench.run(5);
  bench.host_read();
  bench.write_frame(bench.make_frame(77));
  bench.read_head();
  bench.score.end();
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int frames = 600;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    if (argument.rfind("+frames=", 0) == 0) frames = std::atoi(argument.c_str() + 8);
  }
  std::printf("punt_store bench, seed %llu\n", (unsigned long long)seed);

  Bench bench(seed);
  halfword_order(bench);
  empty_reads(bench);
  discards(bench);
  ring(bench, frames);
  reset_in_frame(bench);
  std::printf("%ld host reads checked\n", bench.reads());
  return bench.score.finish();
}
