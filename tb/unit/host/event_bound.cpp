// Receive event queue bound
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int SOURCES = 9;
constexpr int LOOKUP = 8;
constexpr int CYCLES = 130;
constexpr int FRAME_LIMIT = 100;
constexpr int FRAME_CYCLES = 19;
constexpr int FLUSH_START = 50;
constexpr int READ_SPACING = 20;
constexpr int NO_READ = -1;
constexpr int HIGH_BANK = 1;

// Faults that can be planted in the model to show that --check catches them.
enum class Fault { none, regrant, early_barrier };

int queue_depth = 8;
Fault fault = Fault::none;

// events of one case: per cycle a mask of pushing sources and of their bank bits
struct Schedule {
  uint16_t fire[CYCLES];
  uint16_t high[CYCLES];
};

struct Outcome {
  int peak[SOURCES];
  int lost[SOURCES];
  int first_slot;
};

enum class Snapshot { idle, arm, settle, barrier, operate, capture };

// sources that push at all, and the last cycle with a push
struct Activity {
  int source[SOURCES];
  int count = 0;
  int last_push = -1;

  explicit Activity(const Schedule &schedule) {
    uint32_t pushing = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      if (schedule.fire[cycle]) {
        pushing |= schedule.fire[cycle];
        last_push = cycle;
      }
    for (int number = 0; number < SOURCES; number++)
      if (pushing >> number & 1) source[count++] = number;
  }
};

// registers of the receive queues, both receive bank arbiters and the snapshot sequence
struct State {
  int level[SOURCES] = {};
  uint32_t banks[SOURCES] = {};
  int grant[2] = {-1, -1};
  int older[SOURCES] = {};
  uint32_t popped = 0;
  Snapshot snapshot = Snapshot::idle;
  int request_cycle = -1;
  int slot_cycle = -1;
  int next_request = NO_READ;
  int spacing = 0;
  Outcome outcome{};

  State() { outcome.first_slot = -1; }
};

// Step host_counters by one cycle. A host read of a counter in host_bank is requested in cycle
// next_request and, when spacing is not zero, again spacing cycles after each request, but never
// before the previous snapshot and its bus answer are done. Return false once nothing is left to
// push and every queue is empty.
bool step(State &state, const Schedule &schedule, const Activity &activity, int cycle, int pointer_start,
          int host_bank) {
  int pointer = (pointer_start + cycle) % SOURCES;

  // record the levels of this cycle
  int queued = 0;
  uint32_t holding = 0, high_head = 0;
  for (int number = 0; number < activity.count; number++) {
    int source = activity.source[number];
    state.outcome.peak[source] = std::max(state.outcome.peak[source], state.level[source]);
    queued += state.level[source];
    holding |= uint32_t(state.level[source] > 0) << source;
    high_head |= (state.banks[source] & 1) << source;
  }
  if (cycle > activity.last_push && queued == 0) return false;

  // choose the grants of the next cycle
  uint32_t granted = 0;
  for (int bank = 0; bank < 2; bank++)
    if (state.grant[bank] >= 0) granted |= 1u << state.grant[bank];
  if (fault == Fault::regrant) granted = 0;
  int chosen[2] = {-1, -1};
  for (int bank = 0; bank < 2; bank++) {
    uint32_t request = holding & (bank ? high_head : ~high_head) & ~granted;
    uint32_t above = request & ~((1u << pointer) - 1);
    uint32_t pick = above ? above : request;
    if (pick) chosen[bank] = __builtin_ctz(pick);
  }

  // take the registered grants, except in the host slot
  uint32_t pop = 0;
  for (int bank = 0; bank < 2; bank++) {
    bool host_here = state.snapshot == Snapshot::operate && host_bank == bank;
    if (state.grant[bank] >= 0 && !host_here) pop |= 1u << state.grant[bank];
  }

  // count down the events that the snapshot waits for, a cycle late
  bool older_clear = true;
  int older_next[SOURCES] = {};
  for (int number = 0; number < activity.count; number++) {
    int source = activity.source[number];
    int was_popped = state.popped >> source & 1;
    int older = state.older[source];
    if (older != 0) older_clear = false;
    older_next[source] = older;
    if (state.snapshot == Snapshot::settle) older_next[source] = older - was_popped;
    else if (older != 0 && was_popped) older_next[source] = older - 1;
  }

  // step the snapshot sequence
  Snapshot snapshot_next = state.snapshot;
  switch (state.snapshot) {
  case Snapshot::idle:
    if (state.next_request >= 0 && cycle >= state.next_request) {
      state.request_cycle = cycle;
      snapshot_next = Snapshot::arm;
    }
    break;
  case Snapshot::arm:
    for (int source = 0; source < SOURCES; source++) older_next[source] = state.level[source];
    snapshot_next = Snapshot::settle;
    break;
  case Snapshot::settle:
    snapshot_next = Snapshot::barrier;
    break;
  case Snapshot::barrier:
    if (older_clear || fault == Fault::early_barrier) snapshot_next = Snapshot::operate;
    break;
  case Snapshot::operate:
    state.slot_cycle = cycle;
    if (state.outcome.first_slot < 0) state.outcome.first_slot = cycle;
    state.next_request = state.spacing ? std::max(state.request_cycle + state.spacing, cycle + 8) : NO_READ;
    snapshot_next = Snapshot::capture;
    break;
  case Snapshot::capture:
    // the capture comes back from the counter bank four cycles after the slot
    if (cycle == state.slot_cycle + 4) snapshot_next = Snapshot::idle;
    break;
  }

  // update the queues, losing a push that meets a full queue
  for (int number = 0; number < activity.count; number++) {
    int source = activity.source[number];
    bool push = schedule.fire[cycle] >> source & 1;
    int next = state.level[source];
    if (pop >> source & 1) {
      state.banks[source] >>= 1;
      next--;
    }
    if (push && state.level[source] == queue_depth) {
      state.outcome.lost[source]++;
    } else if (push) {
      state.banks[source] |= uint32_t(schedule.high[cycle] >> source & 1) << next;
      next++;
    }
    state.level[source] = next;
  }

  for (int bank = 0; bank < 2; bank++) state.grant[bank] = chosen[bank];
  std::copy(older_next, older_next + SOURCES, state.older);
  state.popped = pop;
  state.snapshot = snapshot_next;
  return true;
}

Outcome finish(State state, const Schedule &schedule, const Activity &activity, int from, int pointer_start,
               int host_bank) {
  for (int cycle = from; cycle < CYCLES; cycle++)
    if (!step(state, schedule, activity, cycle, pointer_start, host_bank)) break;
  return state.outcome;
}

Outcome simulate(const Schedule &schedule, int pointer_start, int first_read, int spacing, int host_bank) {
  State state;
  state.next_request = first_read;
  state.spacing = spacing;
  return finish(state, schedule, Activity(schedule), 0, pointer_start, host_bank);
}

void add_event(Schedule &schedule, int cycle, int source, int bank) {
  if (cycle < 0 || cycle >= CYCLES) return;
  schedule.fire[cycle] |= uint16_t(1u << source);
  if (bank) schedule.high[cycle] |= uint16_t(1u << source);
}

// A dropped frame gives RX_GOOD, RX_BYTES and the drop reason in consecutive cycles.
void add_frame(Schedule &schedule, int port, int start) {
  for (int step = 0; step < 3; step++) add_event(schedule, start + step, port, port >> 2);
}

// frames of one parser every 19 cycles from its phase, as long as a frame may start
void add_frames(Schedule &schedule, int port, int phase, int limit) {
  for (int start = phase; start < limit; start += FRAME_CYCLES) add_frame(schedule, port, start);
}

// The SRAM-domain flush: nine misses 3 cycles apart, or two answered misses, a gap of 6 cycles
// and the eight outstanding contexts 3 cycles apart.
enum class Flush { nine, split };

std::vector<int> flush_cycles(Flush form) {
  std::vector<int> cycles;
  if (form == Flush::nine) {
    for (int miss = 0; miss < 9; miss++) cycles.push_back(FLUSH_START + 3 * miss);
  } else {
    cycles = {FLUSH_START, FLUSH_START + 3};
    for (int miss = 0; miss < 8; miss++) cycles.push_back(FLUSH_START + 9 + 3 * miss);
  }
  return cycles;
}

void add_flush(Schedule &schedule, Flush form, int bank) {
  for (int cycle : flush_cycles(form)) add_event(schedule, cycle, LOOKUP, bank);
}

// A receive reset cuts each parser's frame, so its RX_ABORTED comes in cycle abort, after the
// frames that end at least 5 cycles earlier. The next frame of the port ends 43 cycles later.
void add_cut_frames(Schedule &schedule, int port, int phase, int abort) {
  for (int start = phase; start + 2 + 5 <= abort; start += FRAME_CYCLES) add_frame(schedule, port, start);
  add_event(schedule, abort, port, port >> 2);
  add_frame(schedule, port, abort + 43);
}

// ------------------------------------------------------------------------------------------------
// sweeps

struct Case {
  int phase[4];
  int pointer;
  int read;
  int abort;
};

struct Best {
  int peak = -1;
  long index = -1;
  Case where{};
  int slot = -1;
};

struct Scenario {
  std::string name;
  Flush form;
  bool cut;
  std::vector<int> reads;   // request cycles of the first read, NO_READ for none
  std::vector<int> aborts;  // cycles of RX_ABORTED, cut frames only
  int phase_step;
  int lookup_bound;         // deepest lookup and parser queues of the whole sweep
  int parser_bound;
  std::vector<Case> known;  // base cases swept besides the phase grid
};

struct Tally {
  Best best[SOURCES];
  long cases = 0;
  long lost = 0;
  long full = 0;  // cases in which a queue reached its depth
  Best window;  // deepest lookup queue with the first host slot in cycles 53 to 62
  long window_cases = 0;
};

constexpr int WINDOW_FIRST = 53;
constexpr int WINDOW_LAST = 62;

long phase_count(const Scenario &scenario) {
  long count = (FRAME_CYCLES + scenario.phase_step - 1) / scenario.phase_step;
  return count * count * count * count;
}

// a base case is a choice of parser phases, pointer phase and abort cycle, without the read
long grid_count(const Scenario &scenario) {
  return phase_count(scenario) * SOURCES * long(std::max<size_t>(1, scenario.aborts.size()));
}

long base_count(const Scenario &scenario) { return grid_count(scenario) + long(scenario.known.size()); }

Case base_of(const Scenario &scenario, long index) {
  long grid = grid_count(scenario);
  if (index >= grid) return scenario.known[size_t(index - grid)];
  Case result{};
  long per_phase = (FRAME_CYCLES + scenario.phase_step - 1) / scenario.phase_step;
  for (int parser = 3; parser >= 0; parser--) {
    result.phase[parser] = int(index % per_phase) * scenario.phase_step;
    index /= per_phase;
  }
  result.pointer = int(index % SOURCES);
  index /= SOURCES;
  result.abort = scenario.aborts.empty() ? -1 : scenario.aborts[index];
  result.read = NO_READ;
  return result;
}

Schedule schedule_of(const Scenario &scenario, const Case &which) {
  Schedule schedule{};
  for (int parser = 0; parser < 4; parser++) {
    if (scenario.cut) add_cut_frames(schedule, 4 + parser, which.phase[parser], which.abort);
    else add_frames(schedule, 4 + parser, which.phase[parser], FRAME_LIMIT);
  }
  add_flush(schedule, scenario.form, HIGH_BANK);
  return schedule;
}

void keep(Best &best, int peak, long index, const Case &which, int slot) {
  if (peak > best.peak || (peak == best.peak && index < best.index)) {
    best.peak = peak;
    best.index = index;
    best.where = which;
    best.slot = slot;
  }
}

void merge(Best &into, const Best &from) {
  if (from.index >= 0) keep(into, from.peak, from.index, from.where, from.slot);
}

void record(Tally &tally, const Outcome &outcome, long index, const Case &which) {
  tally.cases++;
  bool full = false;
  for (int source = 0; source < SOURCES; source++) {
    keep(tally.best[source], outcome.peak[source], index, which, outcome.first_slot);
    tally.lost += outcome.lost[source];
    full = full || outcome.peak[source] >= queue_depth;
  }
  tally.full += full;
  if (outcome.first_slot >= WINDOW_FIRST && outcome.first_slot <= WINDOW_LAST) {
    tally.window_cases++;
    keep(tally.window, outcome.peak[LOOKUP], index, which, outcome.first_slot);
  }
}

// Run each base case without a read and, in every cycle that starts a read, branch off a copy of
// its state that makes the reads, so the cycles before the first read are stepped once.
Tally sweep(const Scenario &scenario, int threads) {
  long total = base_count(scenario);
  long reads = long(scenario.reads.size());
  std::vector<Tally> tallies(threads);
  std::atomic<long> next{0};
  constexpr long CHUNK = 256;

  auto work = [&](int thread) {
    Tally &tally = tallies[thread];
    for (;;) {
      long first = next.fetch_add(CHUNK);
      if (first >= total) break;
      long last = std::min(total, first + CHUNK);
      for (long base = first; base < last; base++) {
        Case which = base_of(scenario, base);
        Schedule schedule = schedule_of(scenario, which);
        Activity activity(schedule);
        State state;
        long read = 0;
        if (scenario.reads.front() == NO_READ) {
          record(tally, finish(state, schedule, activity, 0, which.pointer, HIGH_BANK), base, which);
          continue;
        }
        for (int cycle = 0; cycle < CYCLES && read < reads; cycle++) {
          while (read < reads && scenario.reads[read] == cycle) {
            State branch = state;
            branch.next_request = cycle;
            branch.spacing = READ_SPACING;
            Case with_read = which;
            with_read.read = cycle;
            record(tally, finish(branch, schedule, activity, cycle, which.pointer, HIGH_BANK), base * reads + read,
                   with_read);
            read++;
          }
          step(state, schedule, activity, cycle, which.pointer, HIGH_BANK);
        }
      }
    }
  };

  std::vector<std::thread> pool;
  for (int thread = 0; thread < threads; thread++) pool.emplace_back(work, thread);
  for (auto &worker : pool) worker.join();

  Tally result;
  for (const Tally &tally : tallies) {
    result.cases += tally.cases;
    result.lost += tally.lost;
    result.full += tally.full;
    result.window_cases += tally.window_cases;
    for (int source = 0; source < SOURCES; source++) merge(result.best[source], tally.best[source]);
    merge(result.window, tally.window);
  }
  return result;
}

std::string describe(const Scenario &scenario, const Best &best) {
  char text[256];
  const Case &which = best.where;
  int length = std::snprintf(text, sizeof text, "phases %d %d %d %d, pointer %d", which.phase[0], which.phase[1],
                             which.phase[2], which.phase[3], which.pointer);
  if (scenario.cut) length += std::snprintf(text + length, sizeof text - length, ", RX_ABORTED in cycle %d", which.abort);
  if (which.read == NO_READ)
    std::snprintf(text + length, sizeof text - length, ", no read");
  else
    std::snprintf(text + length, sizeof text - length, ", first read in cycle %d, first slot in cycle %d", which.read,
                  best.slot);
  return text;
}

std::vector<int> range(int first, int last, int step = 1) {
  std::vector<int> values;
  for (int value = first; value < last; value += step) values.push_back(value);
  return values;
}

void report(const Scenario &scenario, const Tally &tally) {
  std::printf("event_bound: %s, %ld cases\n", scenario.name.c_str(), tally.cases);
  for (int source = 4; source < SOURCES; source++) {
    std::string name = source == LOOKUP ? "lookup" : "parser " + std::to_string(source);
    std::printf("  %-9s %d entries, %s\n", name.c_str(), tally.best[source].peak,
                describe(scenario, tally.best[source]).c_str());
  }
  if (scenario.reads.size() > 1) {
    if (tally.window_cases == 0)
      std::printf("  no first host slot falls in cycles %d to %d\n", WINDOW_FIRST, WINDOW_LAST);
    else
      std::printf("  lookup    %d entries with the first host slot in cycles %d to %d (%ld cases), %s\n",
                  tally.window.peak, WINDOW_FIRST, WINDOW_LAST, tally.window_cases,
                  describe(scenario, tally.window).c_str());
  }
  std::printf("  %ld events lost at a full queue of %d entries, %ld cases fill a queue\n", tally.lost, queue_depth,
              tally.full);
  std::fflush(stdout);
}

int run_sweep(bool quick, int threads) {
  // The quick sweep takes every third parser phase and every third cycle of RX_ABORTED, and the
  // case in which the whole sweep finds the deepest lookup queue of each flush, because the grid
  // misses that of the split flush with cut frames (phases 2, cycle 66).
  int step = quick ? 3 : 1;
  std::vector<int> none = {NO_READ};
  std::vector<int> reads_nine = range(FLUSH_START - 20, FLUSH_START + 10);
  std::vector<int> reads_split = range(FLUSH_START - 20, FLUSH_START + 20);
  std::vector<int> aborts = range(FLUSH_START, FLUSH_START + 30, quick ? 3 : 1);
  auto worst = [quick](Case which) { return quick ? std::vector<Case>{which} : std::vector<Case>{}; };
  std::vector<Scenario> scenarios = {
      {"nine misses, no read", Flush::nine, false, none, {}, step, 5, 3, worst({{4, 4, 15, 15}, 1, NO_READ, -1})},
      {"nine misses, reads every 20 cycles", Flush::nine, false, reads_nine, {}, step, 6, 3,
       worst({{12, 4, 4, 12}, 2, NO_READ, -1})},
      {"split flush, no read", Flush::split, false, none, {}, step, 5, 3, worst({{0, 0, 15, 15}, 0, NO_READ, -1})},
      {"split flush, reads every 20 cycles", Flush::split, false, reads_split, {}, step, 6, 3,
       worst({{0, 0, 15, 15}, 0, NO_READ, -1})},
      {"nine misses, cut frames, no read", Flush::nine, true, none, aborts, step, 6, 4,
       worst({{12, 12, 12, 12}, 3, NO_READ, 57})},
      {"nine misses, cut frames, reads every 20 cycles", Flush::nine, true, reads_nine, {58}, step, 6, 4,
       worst({{10, 12, 13, 12}, 0, NO_READ, 58})},
      {"split flush, cut frames, no read", Flush::split, true, none, aborts, step, 6, 4,
       worst({{2, 2, 2, 2}, 3, NO_READ, 66})},
      {"split flush, cut frames, reads every 20 cycles", Flush::split, true, reads_split, {58}, step, 5, 4,
       worst({{10, 12, 13, 12}, 0, NO_READ, 58})},
  };

  // A queue refuses a push at its depth even in a cycle in which it is popped, so a case that
  // fills a queue fails as well as one that loses an event.
  int deepest = 0, off_bound = 0;
  long lost = 0, full = 0;
  for (const Scenario &scenario : scenarios) {
    std::printf("event_bound: sweeping %s\n", scenario.name.c_str());
    std::fflush(stdout);
    Tally tally = sweep(scenario, threads);
    report(scenario, tally);
    int parsers = 0;
    for (int source = 0; source < LOOKUP; source++) parsers = std::max(parsers, tally.best[source].peak);
    if (tally.best[LOOKUP].peak != scenario.lookup_bound || parsers != scenario.parser_bound) {
      std::printf("event_bound: FAIL: %s, lookup queue %d and parser queues %d entries, derived %d and %d\n",
                  scenario.name.c_str(), tally.best[LOOKUP].peak, parsers, scenario.lookup_bound,
                  scenario.parser_bound);
      off_bound++;
    }
    deepest = std::max({deepest, parsers, tally.best[LOOKUP].peak});
    lost += tally.lost;
    full += tally.full;
  }
  bool good = lost == 0 && full == 0 && off_bound == 0;
  std::printf("event_bound: sweep %s, deepest receive queue %d of %d entries, %ld events lost, %ld cases fill a "
              "queue, %d sweeps off their derived depth\n",
              good ? "passed" : "FAILED", deepest, queue_depth, lost, full, off_bound);
  return good ? 0 : 1;
}

// ------------------------------------------------------------------------------------------------
// replay of the bench cases

int failures = 0;

void expect(bool good, const std::string &what) {
  std::printf("event_bound: %s: %s\n", good ? "pass" : "FAIL", what.c_str());
  if (!good) failures++;
}

int peak_parsers(const Outcome &outcome) {
  return *std::max_element(outcome.peak, outcome.peak + LOOKUP);
}

// unit-host receive_bound_test: phases 0, 0, 10 and 10, pointer 4, nine misses from cycle 50
void check_bound_case() {
  Schedule schedule{};
  int phases[4] = {0, 0, 10, 10};
  for (int parser = 0; parser < 4; parser++) add_frames(schedule, 4 + parser, phases[parser], FRAME_LIMIT);
  add_flush(schedule, Flush::nine, HIGH_BANK);

  Outcome quiet = simulate(schedule, 4, NO_READ, 0, HIGH_BANK);
  expect(quiet.peak[LOOKUP] == 5, "bound case without a read, lookup queue " + std::to_string(quiet.peak[LOOKUP]) + ", unit-host 5");

  int at_slot = -1, worst = 0, parsers = peak_parsers(quiet);
  for (int read = 0; read < CYCLES; read++) {
    Outcome outcome = simulate(schedule, 4, read, 0, HIGH_BANK);
    if (outcome.first_slot == 56) at_slot = std::max(at_slot, outcome.peak[LOOKUP]);
    worst = std::max(worst, outcome.peak[LOOKUP]);
    parsers = std::max(parsers, peak_parsers(outcome));
  }
  expect(at_slot == 6, "bound case with the host slot in cycle 56, lookup queue " + std::to_string(at_slot) + ", unit-host 6");
  expect(worst <= 6, "bound case with one read in any cycle, lookup queue " + std::to_string(worst) + ", unit-host at most 6");
  expect(parsers <= 4, "bound case, parser queues " + std::to_string(parsers) + ", unit-host at most 4");
}

// unit-host receive_abort_test: frames from cycle 12, RX_ABORTED in cycle 58, pointer 3
void check_abort_case() {
  Schedule schedule{};
  for (int parser = 0; parser < 4; parser++) add_cut_frames(schedule, 4 + parser, 12, 58);
  add_flush(schedule, Flush::nine, HIGH_BANK);

  Outcome quiet = simulate(schedule, 3, NO_READ, 0, HIGH_BANK);
  expect(quiet.peak[LOOKUP] == 6, "cut frames without a read, lookup queue " + std::to_string(quiet.peak[LOOKUP]) + ", unit-host 6");

  int worst = 0, parsers = peak_parsers(quiet);
  for (int read = 0; read < CYCLES; read++) {
    Outcome outcome = simulate(schedule, 3, read, 0, HIGH_BANK);
    worst = std::max(worst, outcome.peak[LOOKUP]);
    parsers = std::max(parsers, peak_parsers(outcome));
  }
  expect(worst <= 6, "cut frames with one read in any cycle, lookup queue " + std::to_string(worst) + ", unit-host at most 6");
  expect(parsers <= 4, "cut frames, parser queues " + std::to_string(parsers) + ", unit-host at most 4");
}

// event_burst_tb: every port ends a bad frame every 18 cycles and eight misses come at a fixed
// spacing, each burst once at every pointer phase. The bench counts its shift from the edge at
// which it sees the pointer at zero, so the pointer is one ahead of the shift in cycle 0.
std::vector<std::string> burst_overflows(int depth) {
  struct Burst {
    int phase[8];
    int miss_port[8];
    int start;
    int spacing;
  };
  const Burst bursts[2] = {
      {{14, 12, 8, 10, 15, 9, 15, 9}, {3, 5, 5, 3, 5, 7, 3, 2}, 24, 3},
      {{13, 7, 16, 8, 16, 15, 12, 12}, {6, 1, 6, 5, 4, 5, 5, 2}, 17, 4},
  };
  int saved = queue_depth;
  std::vector<std::string> overflows;
  queue_depth = depth;
  for (int number = 0; number < 2; number++)
    for (int shift = 0; shift < SOURCES; shift++) {
      const Burst &burst = bursts[number];
      Schedule schedule{};
      for (int port = 0; port < 8; port++)
        for (int start = burst.phase[port]; start < 120; start += 18)
          for (int step = 0; step < 3; step++)
            if (start + step < 120) add_event(schedule, start + step, port, port >> 2);
      for (int miss = 0; miss < 8; miss++)
        add_event(schedule, burst.start + burst.spacing * miss, LOOKUP, burst.miss_port[miss] >> 2);
      Outcome outcome = simulate(schedule, (shift + 1) % SOURCES, NO_READ, 0, HIGH_BANK);
      int lost = 0;
      for (int source = 0; source < SOURCES; source++) lost += outcome.lost[source];
      if (lost > 0) overflows.push_back(std::to_string(number) + "/" + std::to_string(shift));
    }
  queue_depth = saved;
  return overflows;
}

std::string joined(const std::vector<std::string> &runs) {
  std::string text;
  for (const std::string &run : runs) text += (text.empty() ? "" : " ") + run;
  return text.empty() ? "none" : text;
}

int run_check() {
  check_bound_case();
  check_abort_case();

  // runs (burst/shift) that lost an event in event_burst_tb with four entries
  std::vector<std::string> former = burst_overflows(4);
  expect(joined(former) == "0/1 0/7 0/8 1/8",
         "event burst with four entries, runs " + joined(former) + " overflow, event_burst_tb 0/1 0/7 0/8 1/8");
  std::vector<std::string> current = burst_overflows(queue_depth);
  expect(current.empty(), "event burst with " + std::to_string(queue_depth) + " entries, runs " + joined(current) +
                              " overflow, event_burst_tb none");
  std::printf("event_bound: check %s, %d failed\n", failures ? "FAILED" : "passed", failures);
  return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
  bool check = false, quick = false;
  int threads = int(std::thread::hardware_concurrency());
  for (int argument = 1; argument < argc; argument++) {
    std::string option = argv[argument];
    if (option == "--check") check = true;
    else if (option == "--quick") quick = true;
    else if (option == "--depth" && argument + 1 < argc) queue_depth = std::atoi(argv[++argument]);
    else if (option == "--threads" && argument + 1 < argc) threads = std::atoi(argv[++argument]);
    else if (option == "--fault" && argument + 1 < argc) {
      std::string name = argv[++argument];
      if (name == "regrant") fault = Fault::regrant;
      else if (name == "early-barrier") fault = Fault::early_barrier;
      else {
        std::fprintf(stderr, "event_bound: unknown fault %s\n", name.c_str());
        return 2;
      }
    } else {
      std::fprintf(stderr, "usage: event_bound [--check] [--quick] [--depth N] [--threads N] [--fault regrant|early-barrier]\n");
      return 2;
    }
  }
  if (queue_depth < 1 || queue_depth > 16 || threads < 1) {
    std::fprintf(stderr, "event_bound: depth must be 1 to 16 and threads at least 1\n");
    return 2;
  }
  if (fault != Fault::none) std::printf("event_bound: planted fault in the model\n");
  if (check) return run_check();
  return run_sweep(quick, threads);
}
