// Cell lifetime bookkeeping from the probes
#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <set>

#include "bench.h"

namespace bench {

namespace {

enum ProbeEvent { kReset = 1, kPop, kPush, kAdmit, kModify, kChainEnd, kWalk, kFault, kMiss, kTake, kRaise, kGrant,
                  kMark, kLinkDown, kScan, kCount, kReaderDown, kWord, kFlushed };

constexpr unsigned kPrintedFaults = 20;

// what the probes have shown so far, and the shadow of every cell and head
struct ProbeRun {
  bool attached = false;
  bool scan_due = false;
  bool scanned = false;
  std::vector<bool> free;
  std::vector<int> held;           // copies still held per head, -1 before its ADMIT
  std::deque<int> marked;          // copies written per packet, oldest first
  std::map<std::pair<std::string, unsigned>, uint64_t> counts;
  std::vector<std::string> faults;
  unsigned fault_count = 0;
  int walk_head = -1;
  long walk_end = -1;
  std::map<int, std::vector<std::pair<int, long>>> grants;  // head: port and cycle of recent grants
  std::map<std::pair<int, long>, int> raised;               // head and cycle: ports that raised
  std::map<std::pair<unsigned, unsigned>, unsigned> named;   // port and interface: words taken to send
};

ProbeRun probe;

// bench_check runs the cases on the reference model, which has no probes
bool stand_in = false;

const char* fault_name(int code) {
  switch (code) {
    case 1: return "read_collision";
    case 2: return "link_meet";
    case 3: return "port_a_meet";
    case 4: return "queue_overflow";
    case 5: return "walk_order";
    case 6: return "write_while_down";
    default: return "unknown_fault";
  }
}

void reset_shadow() {
  probe.free.assign(router::kCells, true);
  probe.held.assign(router::kCells, -1);
  probe.marked.clear();
  probe.walk_head = -1;
  probe.grants.clear();
  probe.raised.clear();
}

void count(const std::string& name, unsigned index = 0, uint64_t amount = 1) { probe.counts[{name, index}] += amount; }

void peak(const std::string& name, unsigned index, uint64_t value) {
  uint64_t& stored = probe.counts[{name, index}];
  stored = std::max(stored, value);
}

void fault(const std::string& name, const std::string& detail, double time) {
  count(name);
  probe.fault_count++;
  if (probe.faults.size() < kPrintedFaults) {
    char text[240];
    std::snprintf(text, sizeof text, "%s at %.3f us: %s", name.c_str(), time / 1.0e6, detail.c_str());
    probe.faults.push_back(text);
  }
}

}  // namespace

// names that a case can bound with expect probe, faults first
const std::vector<std::string>& probe_names() {
  static const std::vector<std::string> names = {
      "underflow", "count_mismatch", "release_unadmitted", "early_take", "pop_not_free", "push_twice",
      "read_collision", "link_meet", "port_a_meet", "queue_overflow", "walk_order", "write_while_down",
      "admit_total", "admit_twice", "table_nonzero", "cells_not_free",
      "admits", "admit_zero", "admit_zero_ended", "takes", "flush_takes", "releases", "write_bypass", "retired_bypass", "release_run3",
      "release_same_cycle", "head_reuse", "walker_alloc", "alloc_with_push", "credit_stall", "both_queues",
      "unadmitted_peak", "released_peak", "free_low", "link_down_pending", "link_down_after_write",
      "two_word_packets", "aborts", "misses", "walked", "down_in_copy", "split_admissions"};
  return names;
}

bool probe_fault_name(const std::string& name) {
  const std::vector<std::string>& names = probe_names();
  auto found = std::find(names.begin(), names.end(), name);
  return found != names.end() && found - names.begin() < 16;
}

void probe_begin() {
  probe = ProbeRun();
  reset_shadow();
}

void probe_stand_in() { stand_in = true; }

void probe_add(const std::string& name, unsigned index, uint64_t amount) { count(name, index, amount); }

void probe_plan_scan() { probe.scan_due = true; }

// every fault of the run, the drain scan and the bounds that the case sets
void probe_finish(Tally& tally, const Case& test_case) {
  if (!test_case.probe || stand_in)
    return;
  if (!tally.check(probe.attached, "the cell lifetime probes are not in this image"))
    return;
  for (const std::string& line : probe.faults)
    tally.note("probe: " + line);
  tally.check(probe.fault_count == 0, "cell lifetime probes flagged " + std::to_string(probe.fault_count) +
                                          " faults");

  // name every fault with its count, because only the first ones are printed
  std::string kinds;
  for (const auto& entry : probe.counts) {
    if (probe_fault_name(entry.first.first) && entry.second)
      kinds += " " + entry.first.first + "=" + std::to_string(entry.second);
  }
  if (!kinds.empty())
    tally.note("probe faults:" + kinds);
  tally.check(probe.scanned, "refcount table and free list were never scanned after the drain");
  std::string summary;
  for (const auto& entry : probe.counts) {
    if (!probe_fault_name(entry.first.first) && entry.second)
      summary += " " + entry.first.first + (entry.first.second ? "[" + std::to_string(entry.first.second) + "]" : "") +
                 "=" + std::to_string(entry.second);
  }
  tally.note("probe counts:" + summary);
  for (const ProbeExpect& expect : test_case.probe_expects) {
    auto found = probe.counts.find({expect.name, expect.index});
    uint64_t value = found == probe.counts.end() ? 0 : found->second;
    std::string label = "probe " + expect.name + "[" + std::to_string(expect.index) + "]";
    tally.check(value >= expect.low && value <= expect.high,
                label + " is " + std::to_string(value) + ", expected " + std::to_string(expect.low) +
                    (expect.high != expect.low ? " to " + std::to_string(expect.high) : ""));
  }
}

}  // namespace bench

extern "C" {

// words that a reader has taken to send with a copy for the interface, so a host step can wait for the next
int tb_words_naming(int port, int leg) {
  auto found = bench::probe.named.find({unsigned(port), unsigned(leg)});
  return found == bench::probe.named.end() ? 0 : int(found->second);
}

int tb_probe_scan_due() {
  if (!bench::probe.scan_due)
    return 0;
  bench::probe.scan_due = false;
  return 1;
}

void tb_probe_event(int kind, int first, int second, int third, int cycle, double time) {
  using namespace bench;
  probe.attached = true;
  auto cell_ok = [](int cell) { return cell >= 0 && cell < int(router::kCells); };
  char text[200];
  switch (kind) {
    case kReset:
      reset_shadow();
      break;

    // every cell leaves and joins the free list exactly once per lifetime
    case kPop:
      if (!cell_ok(first) || !probe.free[size_t(first)]) {
        fault("pop_not_free", "cell " + std::to_string(first) + " popped while not on the free list", time);
        break;
      }
      probe.free[size_t(first)] = false;
      probe.held[size_t(first)] = -1;
      if (first == probe.walk_head && cycle < probe.walk_end)
        count("head_reuse");
      break;
    case kPush:
      if (!cell_ok(first) || probe.free[size_t(first)]) {
        fault("push_twice", "cell " + std::to_string(first) + " pushed while already on the free list", time);
        break;
      }
      probe.free[size_t(first)] = true;
      break;

    // the count of each head against the copies that it still holds
    case kAdmit:
      if (!cell_ok(first))
        break;
      if (probe.held[size_t(first)] > 0)
        fault("admit_twice", "head " + std::to_string(first) + " admitted while " +
                                 std::to_string(probe.held[size_t(first)]) + " copies are held", time);
      probe.held[size_t(first)] = second;
      count("admits");
      if (second == 0)
        count("admit_zero");
      if (probe.marked.empty()) {
        fault("admit_total", "ADMIT of head " + std::to_string(first) + " with no packet marked", time);
      } else {
        if (probe.marked.front() != second) {
          std::snprintf(text, sizeof text, "ADMIT of head %d writes %d copies, the queues took %d", first, second,
                        probe.marked.front());
          fault("admit_total", text, time);
        }
        probe.marked.pop_front();
      }
      break;
    case kModify:
      if (!cell_ok(first))
        break;
      if (third < second) {
        std::snprintf(text, sizeof text, "RELEASE of %d from head %d with a count of %d", second, first, third);
        fault("underflow", text, time);
      }
      if (probe.held[size_t(first)] < 0) {
        fault("release_unadmitted", "RELEASE of head " + std::to_string(first) + " before its ADMIT retired", time);
      } else {
        if (probe.held[size_t(first)] != third) {
          std::snprintf(text, sizeof text, "RELEASE of head %d reads a count of %d while %d copies are held", first,
                        third, probe.held[size_t(first)]);
          fault("count_mismatch", text, time);
        }
        probe.held[size_t(first)] = std::max(0, probe.held[size_t(first)] - second);
      }
      break;
    case kChainEnd:
      if (first == 1 && cell_ok(second) && probe.held[size_t(second)] != 0)
        fault("count_mismatch", "head " + std::to_string(second) + " reclaimed with " +
                                    std::to_string(probe.held[size_t(second)]) + " copies held", time);
      if (first == 0)
        count("admit_zero_ended");
      if (first == 2)
        count("aborts", unsigned(third));
      break;
    case kWalk:
      probe.walk_head = first;
      probe.walk_end = cycle + (second & 31);
      count("walked", unsigned(second & 31));
      if (!(second & 32) && third > 0)
        count("both_queues");
      break;
    case kMiss:
      count("misses");
      break;

    // a reader takes only words whose ADMIT has retired
    case kTake:
      count(third & 16 ? "flush_takes" : "takes", unsigned(first));
      if (!cell_ok(second) || probe.held[size_t(second)] <= 0) {
        std::snprintf(text, sizeof text, "port %d takes a word of head %d %s", first, second,
                      cell_ok(second) && probe.held[size_t(second)] == 0 ? "whose copies are all released"
                                                                          : "before its ADMIT retired");
        fault("early_take", text, time);
      }
      break;
    case kRaise: {
      int& ports = probe.raised[{second, long(cycle)}];
      if (++ports == 2)
        count("release_same_cycle");
      if (probe.raised.size() > 64)
        probe.raised.erase(probe.raised.begin());
      break;
    }
    case kGrant: {
      count("releases", unsigned(third));
      std::vector<std::pair<int, long>>& recent = probe.grants[second];
      recent.push_back({first, long(cycle)});
      if (recent.size() > 3)
        recent.erase(recent.begin());
      if (recent.size() == 3 && recent[1].second == recent[0].second + 1 && recent[2].second == recent[1].second + 1)
        count("release_run3");
      break;
    }

    // dispatch side
    case kMark:
      probe.marked.push_back(first);
      if (second >= 2)
        count("two_word_packets");
      break;
    case kLinkDown:
      std::snprintf(text, sizeof text, "port %d link down, %d words waiting for their ADMIT, %d cycles after the "
                                       "first", first, second, third);
      if (second > 0) {
        std::printf("tb_top: probe: %s\n", text);
        count("link_down_pending");
        if (third >= 0 && third < 64)
          count("link_down_after_write", unsigned(third));
      }
      break;

    // the interfaces of a word that a reader took, and of a copy that it flushed, for the scoreboard
    // to credit each copy to its interface
    case kWord: {
      std::vector<uint8_t> interfaces;
      for (int copy = 0; copy < ((first >> 4) & 15) && copy < 8; copy++)
        interfaces.push_back(uint8_t(unsigned(copy < 4 ? second : third) >> (8 * (copy % 4))));
      running_scoreboard().word_taken(unsigned(first & 15), interfaces, (first >> 8) & 1);
      if (!((first >> 8) & 1)) {
        for (uint8_t leg : std::set<uint8_t>(interfaces.begin(), interfaces.end()))
          probe.named[{unsigned(first & 15), leg}]++;
      }
      break;
    }
    case kFlushed:
      running_scoreboard().copy_flushed(unsigned(first), uint8_t(second));
      break;
    case kReaderDown:
      if (second == 2 && (third & 1)) {
        count("down_in_copy", unsigned(third >> 1));
        std::printf("tb_top: probe: port %d link down while its reader sends copy %d of a word\n", first, third >> 1);
      }
      break;
    case kFault:
      switch (first) {
        case 1: std::snprintf(text, sizeof text, "a RELEASE of head %d used a count read that met a write of it",
                              second); break;
        case 2: std::snprintf(text, sizeof text, "the walker reads the link of cell %d as ALLOC writes it", second);
                break;
        case 3: std::snprintf(text, sizeof text, "a reader's link read meets the ALLOC write of cell %d", second);
                break;
        case 4: std::snprintf(text, sizeof text, "a chain pushed onto the %s queue at level %d",
                              second ? "released" : "unadmitted", third); break;
        case 5: std::snprintf(text, sizeof text, "the released chain of head %d taken while an unadmitted one waits",
                              second); break;
        case 6: std::snprintf(text, sizeof text, "port %d takes a word after the first cycle of its flush", second);
                break;
        default: std::snprintf(text, sizeof text, "fault %d (%d, %d)", first, second, third); break;
      }
      fault(fault_name(first), text, time);
      break;
    case kCount:
      switch (first) {
        case 1: count("walker_alloc", 0, uint64_t(second)); break;
        case 2: count("alloc_with_push", 0, uint64_t(second)); break;
        case 3: count("credit_stall", 0, uint64_t(second)); break;
        case 4: peak("unadmitted_peak", 0, uint64_t(second)); break;
        case 5: peak("released_peak", 0, uint64_t(second)); break;
        case 6: probe.counts[{"free_low", 0}] = uint64_t(second); break;
        case 7: count("write_bypass"); break;
        case 8: count("retired_bypass"); break;
        default: break;
      }
      break;

    // after the drain every count is zero and every cell is free exactly once
    case kScan: {
      probe.scanned = true;
      unsigned free_cells = unsigned(std::count(probe.free.begin(), probe.free.end(), true));
      std::snprintf(text, sizeof text, "drain scan: %d refcount entries nonzero (first head %d), %u cells free in "
                                       "the shadow, free level %d", first, second, free_cells, third);
      std::printf("tb_top: probe: %s\n", text);
      if (first != 0)
        fault("table_nonzero", text, time);
      if (free_cells != router::kCells || third != int(router::kCells))
        fault("cells_not_free", text, time);
      break;
    }
    default:
      break;
  }
}

}  // extern "C"
