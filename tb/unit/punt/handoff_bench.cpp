// Punt hand-off testbench
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vpunt_handoff.h"
#include "Vpunt_handoff___024root.h"
#include "bench_util.h"
#include "punt.h"
#include "verilated.h"

namespace {

using router::PuntHandoff;
using router::PuntOutcome;

constexpr int kPorts = 8;
constexpr int kTick = 5625;
constexpr int kAnswerFirst = 3;
constexpr int kAnswerLimit = 24;
constexpr int kRequestBits = 43;
constexpr int kCellsMax = 24;
constexpr int kHistory = 4;

struct Request {
  int head = 0;
  int cells = 1;
  int length = 60;
  int vlan = 0;
  bool tagged = false;
  int punt_class = 0;

  uint64_t pack() const {
    return uint64_t(head) << 31 | uint64_t(cells) << 26 | uint64_t(length) << 15 | uint64_t(vlan) << 3 |
           uint64_t(tagged) << 2 | uint64_t(punt_class);
  }
};

struct Queued {
  Request request;
  int port = 0;
};

struct Pending {
  uint64_t due = 0;
  int amount = 0;
  bool forced = false;
};

// Drives the eight parsers and plays the punt engine and the store, keeping the reference
// model's hand-off in step with the cycle of each decision.
class Bench {
 public:
  Scoreboard score;

  explicit Bench(uint64_t seed) : random_(seed), dut_(new Vpunt_handoff) {}
  ~Bench() { dut_->final(); }

  uint64_t cycle() const { return cycle_; }
  int random(int low, int high) { return low + int(random_() % uint64_t(high - low + 1)); }
  const PuntHandoff& model() const { return model_; }

  // next tick at or after a cycle, counted from the first cycle out of reset
  static uint64_t tick_after(uint64_t cycle) { return (cycle / kTick + 1) * kTick; }

  void reset(int cycles = 3) {
    dut_->reset = 1;
    for (int port = 0; port < kPorts; port++) offering_[port] = false;
    drive();
    for (int index = 0; index < cycles; index++) {
      dut_->eval();
      score.check(dut_->answer_valid == 0 && dut_->frame_valid == 0, "answer or frame during reset");
      edge();
    }
    dut_->reset = 0;
    model_.reset();
    previous_start_ = model_;
    previous_events_ = Events();
    for (int port = 0; port < kPorts; port++) {
      rates_[port] = router::kPuntRateReset;
      bursts_[port] = router::kPuntBurstReset;
    }
    held_offers_.fill(0);
    answered_.fill(0);
    next_held_ = 0;
    expected_queue_.clear();
    returns_.clear();
    frees_.clear();
    visible_level_ = 0;
    last_answer_ = 0;
    round_robin_last_ = -1;
    cycle_ = 0;
  }

  // PUNT_RATE and PUNT_BURST, read by the policers at each tick
  void set_rate(int port, int rate) {
    rates_[port] = rate;
    model_.policer(port).write_rate(rate);
  }
  void set_burst(int port, int burst) {
    bursts_[port] = burst;
    model_.policer(port).write_burst(burst);
  }

  void offer(int port, const Request& request) {
    offering_[port] = true;
    offers_[port] = request;
    offered_at_[port] = cycle_;
  }
  bool offering(int port) const { return offering_[port]; }

  void hold_returns(bool hold) { hold_returns_ = hold; }
  void hold_frees(bool hold) { hold_frees_ = hold; }
  void set_engine_ready(int percent) { engine_ready_percent_ = percent; }
  void set_reoffer(bool reoffer) { reoffer_ = reoffer; }

  unsigned tokens(int port) const {
    return unsigned(get_bits(dut_->rootp->punt_handoff__DOT__tokens, 12 * port, 12));
  }
  unsigned level() const { return dut_->store_level; }
  int held_words() const {
    int words = 0;
    for (const Pending& pending : frees_) words += pending.amount;
    return words;
  }

  // give back every held charge and store word at once
  void release_all() {
    for (Pending& pending : returns_) pending.forced = true;
    for (Pending& pending : frees_) pending.forced = true;
  }

  void release_returns() {
    for (Pending& pending : returns_) pending.forced = true;
  }

  // free the store words of one held frame, oldest first
  void free_one(int words) {
    for (Pending& pending : frees_)
      if (pending.amount == words && !pending.forced) {
        pending.forced = true;
        return;
      }
    score.error("no held frame of %d words to free", words);
  }

  PuntOutcome last_outcome() const { return last_outcome_; }
  int answers() const { return answers_; }

  void step() {
    drive();
    dut_->eval();
    sample();
    edge();
  }

  void run(int cycles) {
    for (int index = 0; index < cycles; index++) step();
  }

  // run until a port's offer is answered
  PuntOutcome answer(int port) {
    for (int index = 0; index < 4 * kAnswerLimit && offering_[port]; index++) step();
    score.check(!offering_[port], "port %d not answered", port);
    return last_outcome_;
  }

  // run until nothing is in flight, with no tick in between
  void settle() {
    for (int index = 0; index < 400; index++) {
      step();
      bool offers = false;
      for (int port = 0; port < kPorts; port++) offers = offers || offering_[port];
      bool engine_busy = !expected_queue_.empty() || eligible_soon(returns_, hold_returns_) ||
                         eligible_soon(frees_, hold_frees_);
      if (!offers && !engine_busy && cycle_ > last_answer_ + 3) return;
    }
    score.error("hand-off did not settle");
  }

  // run up to a given cycle
  void run_to(uint64_t cycle) {
    while (cycle_ < cycle) step();
  }

  // the tokens of every port against the model, at a quiet cycle
  void compare_tokens(const char* where) {
    for (int port = 0; port < kPorts; port++)
      score.check(tokens(port) == model_.policer(port).tokens(), "%s %llu: port %d holds %u tokens, model %u", where,
                  (unsigned long long)cycle_, port, tokens(port), model_.policer(port).tokens());
    compared_++;
  }

  long compared() const { return compared_; }

 private:
  void drive() {
    uint32_t valid = 0;
    for (int port = 0; port < kPorts; port++) {
      if (offering_[port]) valid |= 1u << port;
      set_bits(dut_->request, kRequestBits * port, kRequestBits, offers_[port].pack());
    }
    dut_->request_valid = valid;
    uint32_t rate = 0;
    uint64_t burst = 0;
    for (int port = 0; port < kPorts; port++) {
      rate |= uint32_t(rates_[port] & 15) << (4 * port);
      burst |= uint64_t(bursts_[port] & 255) << (8 * port);
    }
    dut_->rate = rate;
    dut_->burst = burst;

    dut_->frame_ready = random(0, 99) < engine_ready_percent_;

    return_index_ = eligible(returns_, hold_returns_);
    dut_->charge_return_valid = return_index_ >= 0;
    dut_->charge_return_cells = return_index_ >= 0 ? returns_[return_index_].amount : 0;
    free_index_ = eligible(frees_, hold_frees_);
    dut_->free_valid = free_index_ >= 0;
    dut_->free_words = free_index_ >= 0 ? frees_[free_index_].amount : 0;
  }

  static bool eligible_soon(const std::deque<Pending>& pending, bool hold) {
    for (const Pending& entry : pending)
      if (entry.forced || !hold) return true;
    return false;
  }

  int eligible(const std::deque<Pending>& pending, bool hold) const {
    for (size_t index = 0; index < pending.size(); index++)
      if (pending[index].forced || (!hold && pending[index].due <= cycle_)) return int(index);
    return -1;
  }

  void sample() {
    if (dut_->reset) return;

    uint32_t answer = dut_->answer_valid;
    score.check((answer & (answer - 1)) == 0, "answers %02x in one cycle", answer);
    score.check((answer & ~uint32_t(dut_->request_valid)) == 0, "answer %02x to a port not offering (%02x)", answer,
                dut_->request_valid);

    // hold the offers of the cycle before, less the one answered in it
    held_offers_[cycle_ % kHistory] = next_held_;
    next_held_ = uint32_t(dut_->request_valid) & ~answer;
    answered_[cycle_ % kHistory] = answer;

    if (answer != 0) check_answer(__builtin_ctz(answer));
    check_no_idle_grant();
    PuntHandoff start = model_;

    // pass the queue head to the engine, in order
    if (dut_->frame_valid && dut_->frame_ready) {
      if (expected_queue_.empty()) {
        score.error("frame from port %d with nothing queued", dut_->frame_port);
      } else {
        Queued expected = expected_queue_.front();
        expected_queue_.pop_front();
        score.check(dut_->frame == expected.request.pack() && dut_->frame_port == expected.port,
                    "queue head %011llx port %d, expected %011llx port %d", (unsigned long long)dut_->frame,
                    dut_->frame_port, (unsigned long long)expected.request.pack(), expected.port);
        compared_++;
        returns_.push_back({cycle_ + uint64_t(random(2, 40)), expected.request.cells});
      }
    }

    // apply the engine's release, the store's free and the tick at the end of their cycle
    Events events;
    if (dut_->charge_return_valid) {
      events.returned = dut_->charge_return_cells;
      returns_.erase(returns_.begin() + return_index_);
    }
    if (dut_->free_valid) {
      events.freed = dut_->free_words;
      level_change_ -= int(dut_->free_words);
      frees_.erase(frees_.begin() + free_index_);
    }
    if (cycle_ > 0 && cycle_ % kTick == 0) {
      events.tick = true;
      last_tick_ = cycle_;
    }
    apply(model_, events);

    // the store level shows every take and free of the cycle before
    score.check(int(dut_->store_level) == visible_level_, "store level %d, expected %d", dut_->store_level,
                visible_level_);
    visible_level_ += level_change_;
    level_change_ = 0;

    if (answer == 0 && cycle_ >= last_tick_ + 4 && cycle_ >= last_answer_ + 2 && cycle_ % 64 == 0)
      compare_tokens("quiet cycle");

    previous_start_ = start;
    previous_events_ = events;
  }

  struct Events {
    int returned = 0;
    int freed = 0;
    bool tick = false;
  };

  // the policers read PUNT_RATE and PUNT_BURST as they are at the tick
  void apply(PuntHandoff& model, const Events& events) const {
    for (int port = 0; port < kPorts; port++) {
      model.policer(port).write_rate(rates_[port]);
      model.policer(port).write_burst(bursts_[port]);
    }
    if (events.returned) model.release_charge(events.returned);
    if (events.freed) model.free_words(events.freed);
    if (events.tick) model.tick();
  }

  void check_answer(int port) {
    const Request& request = offers_[port];

    // decide on the state at the start of the decision cycle, then replay that cycle's events
    PuntHandoff decided = previous_start_;
    PuntOutcome expected = decided.request(port, request.cells, request.length);
    apply(decided, previous_events_);

    PuntOutcome outcome = PuntOutcome(dut_->answer_outcome);
    score.check(outcome == expected, "port %d, %d cells, %d bytes: %s, expected %s (tokens %u, level %u, charge %u)",
                port, request.cells, request.length, router::punt_outcome_name(outcome).c_str(),
                router::punt_outcome_name(expected).c_str(), previous_start_.policer(port).tokens(),
                previous_start_.store_level(), previous_start_.charge());
    compared_++;

    if (expected == PuntOutcome::taken) {
      int words = int(router::punt_words(request.length));
      level_change_ += words;
      expected_queue_.push_back({request, port});
      frees_.push_back({cycle_ + uint64_t(random(10, 400)), words});
    }
    model_ = decided;

    // round-robin among the offers held at the grant, two cycles before the answer
    uint32_t at_grant = cycle_ >= 2 ? held_offers_[(cycle_ - 2) % kHistory] : 0;
    score.check((at_grant >> port) & 1, "answered port %d, not among the offers %02x held at its grant", port,
                at_grant);
    if (round_robin_last_ >= 0 && at_grant != 0) {
      int expected_port = -1;
      for (int step = 1; step <= kPorts && expected_port < 0; step++) {
        int candidate = (round_robin_last_ + step) % kPorts;
        if (at_grant & (1u << candidate)) expected_port = candidate;
      }
      score.check(port == expected_port, "answered port %d, round-robin after %d over %02x gives %d", port,
                  round_robin_last_, at_grant, expected_port);
    }
    round_robin_last_ = port;

    uint64_t wait = cycle_ - offered_at_[port];
    score.check(wait >= uint64_t(kAnswerFirst) && wait <= uint64_t(kAnswerLimit),
                "port %d answered %llu cycles after its offer, outside %d to %d", port, (unsigned long long)wait,
                kAnswerFirst, kAnswerLimit);
    worst_wait_ = std::max(worst_wait_, wait);

    last_outcome_ = outcome;
    last_answer_ = cycle_;
    answers_++;
    offering_[port] = false;
    if (reoffer_) next_offer_[port] = true;
  }

  // Check that the hand-off never sat free with an offer held. A grant shows only in its answer two
  // cycles later, so the check looks back at the cycle two before this one.
  void check_no_idle_grant() {
    if (cycle_ < 2) return;
    uint64_t grant = cycle_ - 2;
    bool granted = answered_[cycle_ % kHistory] != 0;
    bool free = answered_[(cycle_ - 1) % kHistory] == 0 && answered_[grant % kHistory] == 0;
    uint32_t held = held_offers_[grant % kHistory];
    score.check(granted || !free || held == 0, "offers %02x held in cycle %llu with the hand-off free, and no grant",
                held, (unsigned long long)grant);
  }

  void edge() {
    if (dut_->reset == 0) {
      // start offers for the parsers that re-offer at once
      for (int port = 0; port < kPorts; port++)
        if (next_offer_[port]) {
          next_offer_[port] = false;
          Request request;
          request.cells = random(1, kCellsMax);
          request.length = std::min(64 * request.cells - random(0, 60), 1518);
          request.length = std::max(request.length, 60);
          request.head = random(0, 2815);
          request.vlan = random(0, 4095);
          request.tagged = random(0, 1);
          request.punt_class = random(0, 2);
          offers_[port] = request;
          offering_[port] = true;
          offered_at_[port] = cycle_ + 1;
        }
    }
    dut_->clock = 0;
    dut_->eval();
    dut_->clock = 1;
    dut_->eval();
    cycle_++;
  }

  std::mt19937_64 random_;
  std::unique_ptr<Vpunt_handoff> dut_;
  PuntHandoff model_;
  PuntHandoff previous_start_;
  Events previous_events_;
  std::array<bool, kPorts> offering_{};
  std::array<bool, kPorts> next_offer_{};
  std::array<Request, kPorts> offers_{};
  std::array<uint64_t, kPorts> offered_at_{};
  std::array<int, kPorts> rates_{};
  std::array<int, kPorts> bursts_{};
  std::array<uint32_t, kHistory> held_offers_{};
  std::array<uint32_t, kHistory> answered_{};
  uint32_t next_held_ = 0;
  std::deque<Queued> expected_queue_;
  std::deque<Pending> returns_;
  std::deque<Pending> frees_;
  int return_index_ = -1;
  int free_index_ = -1;
  bool hold_returns_ = false;
  bool hold_frees_ = false;
  bool reoffer_ = false;
  int engine_ready_percent_ = 100;
  int visible_level_ = 0;
  int level_change_ = 0;
  uint64_t cycle_ = 0;
  uint64_t last_answer_ = 0;
  uint64_t last_tick_ = 0;
  uint64_t worst_wait_ = 0;
  int round_robin_last_ = -1;
  int answers_ = 0;
  long compared_ = 0;
  PuntOutcome last_outcome_ = PuntOutcome::policed;

 public:
  uint64_t worst_wait() const { return worst_wait_; }
};

}  // namespace

namespace {

using router::PuntOutcome;

const char* name(PuntOutcome outcome) {
  switch (outcome) {
    case PuntOutcome::taken: return "taken";
    case PuntOutcome::policed: return "policed";
    default: return "dropped";
  }
}

// offer one frame, wait for its answer and for the engine and store to go quiet
PuntOutcome ask(Bench& bench, int port, int cells, int length) {
  Request request;
  request.cells = cells;
  request.length = length;
  request.head = bench.random(0, 2815);
  request.vlan = bench.random(0, 4095);
  request.punt_class = bench.random(0, 2);
  bench.offer(port, request);
  PuntOutcome outcome = bench.answer(port);
  bench.settle();
  return outcome;
}

void expect(Bench& bench, int port, int cells, int length, PuntOutcome expected) {
  PuntOutcome outcome = ask(bench, port, cells, length);
  bench.score.check(outcome == expected, "port %d, %d cells, %d bytes: %s, expected %s", port, cells, length,
                    name(outcome), name(expected));
}

void expect_tokens(Bench& bench, int port, unsigned tokens) {
  bench.score.check(bench.tokens(port) == tokens, "port %d holds %u tokens, expected %u", port, bench.tokens(port),
                    tokens);
  bench.compare_tokens("settled");
}

// run to a few cycles after the next tick
void next_tick(Bench& bench, int after = 8) { bench.run_to(Bench::tick_after(bench.cycle()) + after); }

void reset_bucket(Bench& bench) {
  bench.score.begin("reset bucket of 16 x 48 in every port");
  bench.reset();
  bench.hold_frees(true);
  for (int port = 0; port < 8; port++) {
    expect_tokens(bench, port, 768);
    expect(bench, port, 24, 60, PuntOutcome::taken);
    expect(bench, port, 24, 60, PuntOutcome::taken);
    expect_tokens(bench, port, 0);
    expect(bench, port, 1, 60, PuntOutcome::policed);
  }
  bench.score.check(bench.cycle() < 5625, "bucket case ran past the first tick");
  bench.hold_frees(false);
  bench.release_all();
  bench.settle();
  bench.score.end();
}

void policer_threshold(Bench& bench) {
  bench.score.begin("policer exactly at 16 c tokens");
  bench.reset();
  const int port = 5;
  bench.set_rate(port, 0);
  expect(bench, port, 24, 1518, PuntOutcome::taken);
  expect(bench, port, 24, 1518, PuntOutcome::taken);
  expect_tokens(bench, port, 0);

  // one cell: 15 tokens policed, 16 taken
  bench.set_rate(port, 15);
  next_tick(bench);
  expect_tokens(bench, port, 15);
  expect(bench, port, 1, 60, PuntOutcome::policed);
  expect_tokens(bench, port, 15);
  bench.set_rate(port, 1);
  next_tick(bench);
  expect(bench, port, 1, 60, PuntOutcome::taken);
  expect_tokens(bench, port, 0);

  // two cells: 31 policed, 32 taken
  bench.set_rate(port, 15);
  next_tick(bench);
  next_tick(bench);
  bench.set_rate(port, 1);
  next_tick(bench);
  expect_tokens(bench, port, 31);
  expect(bench, port, 2, 100, PuntOutcome::policed);
  next_tick(bench);
  expect(bench, port, 2, 100, PuntOutcome::taken);
  expect_tokens(bench, port, 0);
  bench.score.end();
}

void bucket_cap(Bench& bench) {
  bench.score.begin("bucket capped at 16 x PUNT_BURST");
  bench.reset();
  const int port = 2;
  bench.set_burst(port, 2);
  bench.set_rate(port, 15);
  next_tick(bench);
  expect_tokens(bench, port, 32);
  expect(bench, port, 3, 150, PuntOutcome::policed);
  expect(bench, port, 2, 100, PuntOutcome::taken);
  expect_tokens(bench, port, 0);
  next_tick(bench);
  next_tick(bench);
  expect_tokens(bench, port, 30);
  next_tick(bench);
  expect_tokens(bench, port, 32);
  next_tick(bench);
  expect_tokens(bench, port, 32);

  // a burst of 0 polices every frame
  bench.set_burst(port, 0);
  next_tick(bench);
  expect_tokens(bench, port, 0);
  expect(bench, port, 1, 60, PuntOutcome::policed);
  bench.score.end();
}

// Offer two cycles before the given decision cycle. The idle hand-off holds the offer in the next
// cycle, grants it there and decides one cycle later.
PuntOutcome decide_at(Bench& bench, int port, int cells, uint64_t decision) {
  bench.run_to(decision - 2);
  Request request;
  request.cells = cells;
  request.length = 64 * cells - 4;
  bench.offer(port, request);
  bench.run(3);
  bench.score.check(bench.offering(port), "offer of port %d answered before the third cycle after it", port);
  bench.step();
  bench.score.check(!bench.offering(port), "offer of port %d not answered three cycles after it", port);
  PuntOutcome outcome = bench.answer(port);
  bench.settle();
  return outcome;
}

void tick_and_take(Bench& bench) {
  bench.score.begin("tick and take in one cycle");
  bench.reset();
  const int port = 4;
  bench.set_burst(port, 2);
  bench.set_rate(port, 15);
  next_tick(bench);
  expect_tokens(bench, port, 32);

  // taken at the tick: min(32 - 16 + 15, 32)
  uint64_t tick = Bench::tick_after(bench.cycle());
  PuntOutcome outcome = decide_at(bench, port, 1, tick);
  bench.score.check(outcome == PuntOutcome::taken, "full bucket at the tick: %s", name(outcome));
  expect_tokens(bench, port, 31);

  // the decision at the tick sees the tokens before it: 15 is policed, then 30
  expect(bench, port, 1, 60, PuntOutcome::taken);
  expect_tokens(bench, port, 15);
  tick = Bench::tick_after(bench.cycle());
  outcome = decide_at(bench, port, 1, tick);
  bench.score.check(outcome == PuntOutcome::policed, "15 tokens at the tick: %s", name(outcome));
  expect_tokens(bench, port, 30);

  // one cycle after the tick the decision sees it: 14 + 2 is taken
  expect(bench, port, 1, 60, PuntOutcome::taken);
  expect_tokens(bench, port, 14);
  bench.set_rate(port, 2);
  tick = Bench::tick_after(bench.cycle());
  outcome = decide_at(bench, port, 1, tick + 1);
  bench.score.check(outcome == PuntOutcome::taken, "16 tokens just after the tick: %s", name(outcome));
  expect_tokens(bench, port, 0);

  // one cycle before the tick the take comes first: 16 taken, then 0 + 2
  bench.set_rate(port, 15);
  next_tick(bench);
  bench.set_rate(port, 1);
  next_tick(bench);
  expect_tokens(bench, port, 16);
  bench.set_rate(port, 2);
  tick = Bench::tick_after(bench.cycle());
  outcome = decide_at(bench, port, 1, tick - 1);
  bench.score.check(outcome == PuntOutcome::taken, "16 tokens just before the tick: %s", name(outcome));
  expect_tokens(bench, port, 2);
  bench.score.end();
}

void store_room(Bench& bench) {
  bench.score.begin("store room exactly at 2,048 words, policed before dropped");
  bench.reset();
  bench.hold_frees(true);

  // empty port 6's bucket, then fill the store from port 1 to exactly 2,048 words
  bench.set_rate(6, 0);
  expect(bench, 6, 24, 60, PuntOutcome::taken);
  expect(bench, 6, 24, 60, PuntOutcome::taken);
  for (int frame = 0; frame < 5; frame++) expect(bench, 1, 1, 1518, PuntOutcome::taken);
  bench.score.check(bench.level() == 1937, "level %u after 32 + 5 x 381 words", bench.level());
  expect(bench, 1, 1, 440, PuntOutcome::taken);
  bench.score.check(bench.level() == 2048, "level %u, expected exactly 2,048", bench.level());

  // a full store with an empty bucket is policed, and a drop leaves the tokens
  expect(bench, 6, 1, 60, PuntOutcome::policed);
  unsigned tokens = bench.tokens(1);
  expect(bench, 1, 1, 60, PuntOutcome::dropped);
  expect_tokens(bench, 1, tokens);

  // free 111 words: 112 do not fit, 111 do
  bench.free_one(111);
  bench.settle();
  bench.score.check(bench.level() == 1937, "level %u after freeing 111 words", bench.level());
  expect(bench, 1, 1, 441, PuntOutcome::dropped);
  expect(bench, 1, 1, 437, PuntOutcome::taken);
  bench.score.check(bench.level() == 2048, "level %u, expected 2,048 again", bench.level());
  bench.hold_frees(false);
  bench.release_all();
  bench.settle();
  bench.score.check(bench.level() == 0, "level %u after every frame was freed", bench.level());
  bench.score.end();
}

void punt_charge(Bench& bench) {
  bench.score.begin("punt charge exactly at 24 cells, returned on release");
  bench.reset();
  bench.hold_returns(true);
  expect(bench, 0, 23, 1400, PuntOutcome::taken);
  expect(bench, 0, 1, 60, PuntOutcome::taken);
  expect(bench, 7, 1, 60, PuntOutcome::dropped);
  expect_tokens(bench, 7, 768);
  bench.release_returns();
  bench.settle();
  expect(bench, 7, 1, 60, PuntOutcome::taken);
  expect(bench, 3, 23, 1400, PuntOutcome::taken);
  expect(bench, 3, 1, 60, PuntOutcome::dropped);
  bench.hold_returns(false);
  bench.release_all();
  bench.settle();
  expect(bench, 3, 24, 1518, PuntOutcome::taken);
  bench.score.end();
}

// the engine stops while 24 one-cell frames queue up, then takes them in hand-off order
void queue_order(Bench& bench) {
  bench.score.begin("24 frames queued with the engine stopped");
  bench.reset();
  bench.set_engine_ready(0);
  for (int round = 0; round < 3; round++) {
    for (int port = 0; port < 8; port++) {
      Request request;
      request.cells = 1;
      request.length = 60 + bench.random(0, 4);
      request.head = bench.random(0, 2815);
      request.vlan = bench.random(0, 4095);
      bench.offer(port, request);
    }
    for (int port = 0; port < 8; port++) bench.answer(port);
  }
  int taken_before = bench.answers();
  bench.score.check(bench.level() > 0 && bench.last_outcome() == PuntOutcome::taken, "queued frames not taken");
  bench.set_engine_ready(100);
  bench.settle();
  bench.score.check(bench.answers() == taken_before, "answers while the queue drained");
  bench.score.end();
}

void round_robin(Bench& bench) {
  bench.score.begin("eight parsers offering at once");
  bench.reset();
  for (int port = 0; port < 8; port++) {
    bench.set_rate(port, 15);
    bench.set_burst(port, 255);
  }
  bench.set_engine_ready(70);
  bench.set_reoffer(true);
  for (int port = 0; port < 8; port++) bench.offer(port, Request());
  int before = bench.answers();
  bench.run(40000);
  bench.set_reoffer(false);
  bench.settle();
  int answered = bench.answers() - before;
  bench.score.check(answered > 40000 / 4, "only %d answers in 40,000 cycles", answered);
  bench.set_engine_ready(100);
  char summary[80];
  std::snprintf(summary, sizeof summary, "(%d answers, longest wait %llu cycles)", answered,
                (unsigned long long)bench.worst_wait());
  bench.score.end(summary);
}

void random_traffic(Bench& bench, int cycles) {
  bench.score.begin("random offers, rates and bursts against the model");
  bench.reset();
  std::array<int, 3> outcomes{};
  uint64_t end = bench.cycle() + uint64_t(cycles);
  bool reset_done = false;
  while (bench.cycle() < end) {
    // change the registers well away from a tick
    if (bench.cycle() % 5625 == 2000 && bench.random(0, 1)) {
      int port = bench.random(0, 7);
      bench.set_rate(port, bench.random(0, 15));
      bench.set_burst(port, bench.random(0, 3) == 0 ? bench.random(0, 30) : bench.random(24, 255));
    }
    for (int port = 0; port < 8; port++)
      if (!bench.offering(port) && bench.random(0, 999) == 0) {
        Request request;
        request.cells = bench.random(0, 9) < 6 ? 1 : bench.random(1, 24);
        request.length = std::clamp(64 * request.cells - bench.random(0, 63), 60, 1518);
        request.head = bench.random(0, 2815);
        request.vlan = bench.random(0, 4095);
        request.tagged = bench.random(0, 1);
        request.punt_class = bench.random(0, 2);
        bench.offer(port, request);
      }
    int before = bench.answers();
    bench.set_engine_ready(bench.cycle() % 20000 < 15000 ? 90 : 5);
    bench.step();
    if (bench.answers() != before) outcomes[int(bench.last_outcome())]++;

    // a core reset in mid-traffic, then an offer in the first cycle after it
    if (!reset_done && bench.cycle() > end / 2 && bench.offering(3)) {
      reset_done = true;
      bench.reset();
      for (int port = 0; port < 8; port++) bench.score.check(bench.tokens(port) == 768, "port %d tokens %u after reset", port, bench.tokens(port));
      bench.score.check(bench.level() == 0, "level %u after reset", bench.level());
      Request request;
      request.cells = 2;
      request.length = 100;
      bench.offer(3, request);
      bench.run(3);
      bench.score.check(bench.offering(3), "answer within two cycles after the reset ended");
      bench.step();
      bench.score.check(!bench.offering(3), "no answer three cycles after the reset ended");
      end = bench.cycle() + uint64_t(cycles / 2);
    }
  }
  bench.set_engine_ready(100);
  bench.settle();
  bench.score.check(reset_done, "no reset was placed");
  bench.score.check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0,
                    "outcomes taken %d, policed %d, dropped %d: each must occur", outcomes[0], outcomes[1],
                    outcomes[2]);
  char summary[96];
  std::snprintf(summary, sizeof summary, "(taken %d, policed %d, dropped %d)", outcomes[0], outcomes[1], outcomes[2]);
  bench.score.end(summary);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int cycles = 400000;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    if (argument.rfind("+cycles=", 0) == 0) cycles = std::atoi(argument.c_str() + 8);
  }
  std::printf("punt_handoff bench, seed %llu\n", (unsigned long long)seed);

  Bench bench(seed);
  reset_bucket(bench);
  policer_threshold(bench);
  bucket_cap(bench);
  tick_and_take(bench);
  store_room(bench);
  punt_charge(bench);
  queue_order(bench);
  round_robin(bench);
  random_traffic(bench, cycles);
  std::printf("%ld comparisons with the model\n", bench.compared());
  return bench.score.finish();
}
