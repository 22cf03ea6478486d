// Refcount manager unit testbench
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vrefcount_manager.h"
#include "Vrefcount_manager___024root.h"
#include "bench_util.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 8;
constexpr int kCells = 2816;
constexpr int kFrameCellsMax = 24;
constexpr int kGroupSlots = 8;
constexpr int kLegsMax = 32;
constexpr int kNoCell = -1;
constexpr int kLinkLatency = 2;
// one cycle to register the request, seven grants ahead of it and one to answer
constexpr int kAllocWaitLimit = 9;
constexpr int kReclaimChains = 16;
constexpr int kRequesters = 2 * kPorts + 1;

// cell states kept by the bench
enum class Owner { kFree, kFrame, kPacket, kReclaim };

struct Request {
  bool valid = false;
  int head = 0;
  int cells = 0;
  int amount = 0;
};

struct Parser {
  enum class State { kIdle, kReceiving, kAborting } state = State::kIdle;
  std::vector<int> chain;
  int target = 0;
  bool want = false;
  bool asking = false;
  int waited = 0;
};

struct Packet {
  std::vector<int> chain;
};

struct Word {
  int head;
  int copies;
  bool visible;
};

struct Reader {
  bool busy = false;
  int head = 0;
  int copies = 0;
  int index = 0;
  bool link_pending = false;
  bool link_asked = false;
  uint64_t link_due = 0;
};

struct Port {
  std::deque<Word> queue;
  Reader reader;
  Request release;
  bool link_up = true;
};

// traffic mix of one run
struct Mix {
  int start_percent = 30;
  int abort_percent = 10;
  int miss_percent = 10;
  int zero_percent = 5;
  int lookup_percent = 50;
  int flush_toggle_per_mille = 2;
  int stall_percent = 20;
  bool lookups_held = false;
};


// Cycle model of the reclaim side: refcounts, the two reclaim queues, the walker,
// the free count and the charge returns. It is driven only by the grants seen at the
// ports, so directed and random stimulus share it.
struct Chain {
  int head;
  int cells;
  int port;
  int charge;
};

struct Operation {
  uint64_t write_cycle;
  bool zero;
  bool released;
  Chain chain;
};

class Reference {
 public:
  static constexpr int kWriteLatency = 3;

  void reset() {
    counts.clear();
    operations.clear();
    unadmitted.clear();
    released.clear();
    walker_busy = false;
    walker_left = 0;
    free_count = kCells;
    pushed.fill(false);
    takeable = true;
    charge.fill(0);
    returned_total.fill(0);
    released_total.fill(0);
  }

  std::map<int, int> counts;
  std::deque<Operation> operations;
  std::deque<Chain> unadmitted, released;
  bool walker_busy = false;
  int walker_left = 0;
  Chain walker_chain{};
  int free_count = kCells;
  std::array<bool, 2> pushed{};
  bool takeable = true;
  std::array<int, kPorts> charge{};
  std::array<long, kPorts> returned_total{}, released_total{};
  long walked_unadmitted = 0, walked_released = 0;
  long priority_cases = 0;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed), dut_(new Vrefcount_manager) {
    // the punt engine's link and release ports stay idle in this bench
    dut_->punt_link_valid = 0;
    dut_->punt_link_cell = 0;
    dut_->punt_release_valid = 0;
    dut_->punt_release_head = 0;
    dut_->punt_release_cells = 0;
  }
  ~Bench() { dut_->final(); }

  Scoreboard score;
  Mix mix;
  bool traffic = true;

  uint64_t cycle() const { return cycle_; }
  bool random_percent(int percent) { return int(random_() % 100) < percent; }

  // reset, then wait for the start-up sweep
  void reset() {
    dut_->reset = 1;
    clear_inputs();
    for (int cycle = 0; cycle < 4; cycle++) edge();
    dut_->reset = 0;
    clear_model();
    reference_.reset();
    int waited = 0;
    while (true) {
      dut_->eval();
      if (dut_->ready) break;
      score.check(dut_->alloc_ready == 0 && dut_->admit_ready == 0 && dut_->release_ready == 0 &&
                      dut_->abort_ready == 0 && dut_->miss_ready == 0 && dut_->link_ready == 0,
                  "a port was ready during the start-up sweep");
      edge();
      if (++waited > 2 * kCells) break;
    }
    score.check(dut_->ready, "ready did not rise after the sweep");
    score.check(dut_->free_cells == kCells, "free_cells %d after the sweep", dut_->free_cells);
    sweep_cycles_ = waited;
  }

  int sweep_cycles() const { return sweep_cycles_; }

  void step() {
    plan();
    drive();
    dut_->eval();
    sample();
    edge();
  }

  void run(int cycles) {
    for (int cycle = 0; cycle < cycles; cycle++) step();
  }

  // stop new frames and wait until every cell and every charge is back
  bool drain(int limit = 200000) {
    traffic = false;
    for (int cycle = 0; cycle < limit; cycle++) {
      step();
      if (quiet() && dut_->free_cells == kCells) {
        run(40);
        bool done = quiet() && dut_->free_cells == kCells;
        for (int port = 0; port < kPorts; port++)
          score.check(reference_.returned_total[port] == reference_.released_total[port],
                      "port %d got %ld cells of charge back for %ld released", port,
                      reference_.returned_total[port], reference_.released_total[port]);
        score.check(!reference_.walker_busy && reference_.unadmitted.empty() && reference_.released.empty(),
                    "model walker still busy after the drain");
        traffic = true;
        return done;
      }
    }
    traffic = true;
    score.error("drain did not finish, free_cells %d, %zu live packets", dut_->free_cells, packets_.size());
    return false;
  }

  // take every cell once through one parser, then abort them all as one-cell chains
  void count_free_list() {
    std::set<int> seen;
    for (int cycle = 0; cycle < 4 * kCells && int(seen.size()) < kCells; cycle++) {
      clear_inputs();
      dut_->alloc_valid = 1;
      dut_->eval();
      if ((dut_->alloc_ready & 1) && !dut_->alloc_empty) {
        int cell = dut_->alloc_cell;
        score.check(cell >= 0 && cell < kCells, "cell %d out of range", cell);
        score.check(seen.insert(cell).second, "cell %d handed out twice", cell);
      }
      edge();
    }
    score.check(int(seen.size()) == kCells, "only %zu distinct cells on the free list", seen.size());
    bool refused = false;
    for (int cycle = 0; cycle < kAllocWaitLimit && !refused; cycle++) {
      clear_inputs();
      dut_->alloc_valid = 1;
      dut_->eval();
      if (dut_->alloc_ready & 1) {
        score.check(dut_->alloc_empty, "cell %d handed out after every cell was taken", dut_->alloc_cell);
        refused = true;
      }
      edge();
    }
    score.check(refused, "free list not empty after taking every cell");
    score.check(dut_->free_cells == 0, "free_cells %d with every cell taken", dut_->free_cells);

    // return them all through the abort ports
    std::deque<int> pending(seen.begin(), seen.end());
    std::array<int, kPorts> offered;
    offered.fill(kNoCell);
    for (int cycle = 0; cycle < 20 * kCells && (!pending.empty() || busy_offers(offered)); cycle++) {
      clear_inputs();
      uint32_t valid = 0;
      for (int port = 0; port < kPorts; port++) {
        if (offered[port] == kNoCell && !pending.empty()) {
          offered[port] = pending.front();
          pending.pop_front();
        }
        if (offered[port] != kNoCell) {
          valid |= 1u << port;
          set_bits(dut_->abort_head, 12 * port, 12, offered[port]);
          set_bits(dut_->abort_cells, 5 * port, 5, 1);
        }
      }
      dut_->abort_valid = valid;
      dut_->eval();
      for (int port = 0; port < kPorts; port++)
        if (dut_->abort_ready & valid & (1u << port)) offered[port] = kNoCell;
      edge();
    }
    clear_inputs();
    for (int cycle = 0; cycle < 200 && dut_->free_cells != kCells; cycle++) {
      dut_->eval();
      edge();
    }
    score.check(dut_->free_cells == kCells, "free_cells %d after returning every cell", dut_->free_cells);
  }

  long admitted() const { return admitted_; }
  long released() const { return released_copies_; }
  long aborted() const { return aborted_; }
  long empty_seen() const { return empty_aborts_; }
  long link_reads() const { return link_reads_; }
  const Reference& reference() const { return reference_; }
  long credit_edges() const { return credit_edges_; }
  int longest_hold() const { return longest_hold_; }
  int longest_alloc() const { return longest_alloc_; }

  // held requests and no grant in this cycle, which only the credit or an ADMIT may cause
  bool grant_stalled() {
    dut_->eval();
    bool holding = false;
    for (const Request& request : held_)
      holding = holding || request.valid;
    return holding && dut_->rootp->refcount_manager__DOT__grants == 0 && !dut_->admit_ready;
  }

  // directed release of one packet by two ports, gap cycles apart
  void release_pair(int gap) {
    int head = admit_direct({0, 1}, 2 + int(random_() % 3));
    if (head == kNoCell) return;
    Packet& packet = packets_[head];
    int cells = int(packet.chain.size());
    for (int cycle = 0; cycle <= gap + 8; cycle++) {
      clear_inputs();
      uint32_t valid = 0;
      if (cycle == 0) valid |= 1;
      if (cycle == gap) valid |= 2;
      for (int port = 0; port < 2; port++)
        if (valid & (1u << port)) {
          set_bits(dut_->release_head, 12 * port, 12, head);
          set_bits(dut_->release_cells, 5 * port, 5, cells);
          set_bits(dut_->release_copies, 4 * port, 4, 1);
        }
      dut_->release_valid = valid;
      dut_->eval();
      score.check((dut_->release_ready & valid) == valid, "release of head %d not taken at once", head);
      edge();
    }
    outstanding_[head] -= 2;
    score.check(outstanding_[head] >= 0, "bench refcount of head %d below zero", head);
    if (outstanding_[head] == 0) free_packet(head);
  }

  // three ports release one packet in successive cycles
  void release_triple() {
    int head = admit_direct({0, 1, 2}, 1);
    if (head == kNoCell) return;
    for (int cycle = 0; cycle < 12; cycle++) {
      clear_inputs();
      if (cycle < 3) {
        dut_->release_valid = 1u << cycle;
        set_bits(dut_->release_head, 12 * cycle, 12, head);
        set_bits(dut_->release_cells, 5 * cycle, 5, 1);
        set_bits(dut_->release_copies, 4 * cycle, 4, 1);
      }
      dut_->eval();
      if (cycle < 3) score.check(dut_->release_ready & (1u << cycle), "release %d of head %d not taken at once", cycle, head);
      edge();
    }
    clear_inputs();
    outstanding_[head] = 0;
    free_packet(head);
  }

  // read a chain through the link port and compare it
  void check_links(const std::vector<int>& chain) {
    for (size_t index = 0; index + 1 < chain.size(); index++) {
      bool taken = false, granted = false;
      uint64_t due = 0;
      for (int cycle = 0; cycle < 40; cycle++) {
        clear_inputs();
        if (!taken) {
          dut_->link_valid = 1;
          set_bits(dut_->link_cell, 0, 12, chain[index]);
        }
        dut_->eval();
        if (granted && cycle_ == due) {
          score.check(dut_->link_response_valid == 1, "no link response");
          score.check(int(dut_->link_response_next) == chain[index + 1], "link of cell %d is %d, expected %d",
                      chain[index], dut_->link_response_next, chain[index + 1]);
          edge();
          break;
        }
        if (taken && !granted && (dut_->rootp->refcount_manager__DOT__link_grant & 1)) {
          granted = true;
          due = cycle_ + kLinkLatency;
        }
        if (!taken && (dut_->link_ready & 1)) taken = true;
        edge();
      }
      score.check(granted, "link read of cell %d never granted", chain[index]);
    }
    clear_inputs();
  }

  // abort one chain through parser port 0
  void abort_chain(const std::vector<int>& chain) {
    bool done = false;
    for (int cycle = 0; cycle < 200 && !done; cycle++) {
      clear_inputs();
      dut_->abort_valid = 1;
      set_bits(dut_->abort_head, 0, 12, chain.front());
      set_bits(dut_->abort_cells, 0, 5, chain.size());
      dut_->eval();
      done = dut_->abort_ready & 1;
      edge();
    }
    clear_inputs();
    score.check(done, "abort of head %d never granted", chain.front());
    for (int cell : chain) owner_[cell] = Owner::kReclaim;
  }

  // take a free cell through parser 1, asking again after each refusal
  int take_when_free(int previous) {
    for (int cycle = 0; cycle < 100; cycle++) {
      clear_inputs();
      dut_->alloc_valid = 2;
      set_bits(dut_->alloc_first, 1, 1, previous < 0);
      set_bits(dut_->alloc_previous, 12, 12, previous < 0 ? 0 : previous);
      dut_->eval();
      if ((dut_->alloc_ready & 2) && !dut_->alloc_empty) {
        int cell = dut_->alloc_cell;
        score.check(owner_[cell] == Owner::kReclaim || owner_[cell] == Owner::kFree,
                    "cell %d allocated while in use", cell);
        owner_[cell] = Owner::kPacket;
        edge();
        clear_inputs();
        return cell;
      }
      edge();
    }
    score.error("no cell came back");
    return kNoCell;
  }

  // a frame aborted on a nearly empty list, whose head is taken again while the walker returns its tail
  void reuse_head() {
    std::vector<std::vector<int>> hogs;
    while (dut_->free_cells > 4) {
      int cells = std::min(kFrameCellsMax, int(dut_->free_cells) - 4);
      hogs.push_back(take_chain(cells, Owner::kFrame));
    }
    std::vector<int> old_frame = take_chain(4, Owner::kFrame);
    dut_->eval();
    score.check(dut_->free_cells == 0, "free_cells %d before the abort", dut_->free_cells);
    abort_chain(old_frame);

    // the new frame takes the old head first, while the old tail is still being walked
    std::vector<int> frame;
    frame.push_back(take_when_free(-1));
    score.check(frame[0] == old_frame[0], "new head %d, expected the old head %d", frame[0], old_frame[0]);
    for (int cell = 1; cell < 3; cell++) frame.push_back(take_when_free(frame.back()));
    for (int cycle = 0; cycle < 10; cycle++) edge();
    check_links(frame);

    // give everything back
    int head = frame.front();
    packets_[head] = Packet{frame};
    free_packet(head);
    abort_chain(frame);
    for (const std::vector<int>& hog : hogs) abort_chain(hog);
    for (int cycle = 0; cycle < 3000 && dut_->free_cells != kCells; cycle++) edge();
    score.check(dut_->free_cells == kCells, "free_cells %d after the hogs were returned", dut_->free_cells);
  }

  // Return one cell to an empty list and find the cycle of its grant. Parsers 1 to 3 keep
  // asking, one cycle apart, so that a registered request meets every cycle: a parser asks
  // again in the third cycle after its answer.
  void grant_after_push() {
    std::vector<std::vector<int>> hogs;
    while (dut_->free_cells > 1) {
      int cells = std::min(kFrameCellsMax, int(dut_->free_cells) - 1);
      hogs.push_back(take_chain(cells, Owner::kFrame));
    }
    std::vector<int> single = take_chain(1, Owner::kFrame);
    dut_->eval();
    score.check(dut_->free_cells == 0, "free_cells %d before the abort", dut_->free_cells);

    // run the requests, and offer the abort once every parser has been refused
    auto* root = dut_->rootp;
    constexpr uint32_t kAskers = 0xE;
    constexpr int kUnknown = -1;
    uint32_t asking = 0;
    int abort_at = 8, push_cycle = kUnknown, grant_cycle = kUnknown, cell = kNoCell;
    bool abort_taken = false;
    std::printf("  cycle  push  fetch  arriving  registers  asking  grant  refused  answer  free_cells\n");
    for (int cycle = 0; cycle < 60 && (grant_cycle == kUnknown || cycle <= grant_cycle + 4); cycle++) {
      clear_inputs();
      if (cycle < 3) asking |= 2u << cycle;
      dut_->alloc_valid = grant_cycle == kUnknown ? asking : 0;
      dut_->alloc_first = 0xFF;
      if (cycle >= abort_at && !abort_taken) {
        dut_->abort_valid = 1;
        set_bits(dut_->abort_head, 0, 12, single.front());
        set_bits(dut_->abort_cells, 0, 5, 1);
      }
      dut_->eval();
      if (dut_->abort_valid && (dut_->abort_ready & 1)) abort_taken = true;

      if (root->refcount_manager__DOT__free_push && push_cycle == kUnknown) {
        push_cycle = cycle;
        score.check(int(root->refcount_manager__DOT__free_push_cell) == single.front(), "walker pushed cell %d, not %d",
                    root->refcount_manager__DOT__free_push_cell, single.front());
      }
      int registered = __builtin_popcount(root->refcount_manager__DOT__alloc_asking &
                                          ~root->refcount_manager__DOT__alloc_answer & 0xFF);
      if (root->refcount_manager__DOT__alloc_grant && grant_cycle == kUnknown) grant_cycle = cycle;
      if (push_cycle != kUnknown && cycle > push_cycle && cycle < push_cycle + 3)
        score.check(registered == 1 && root->refcount_manager__DOT__alloc_refused != 0,
                    "no request refused in cycle w + %d", cycle - push_cycle);
      uint32_t answered = dut_->alloc_ready & 0xFF;
      if (answered && !dut_->alloc_empty) {
        cell = dut_->alloc_cell;
        owner_[cell] = Owner::kFrame;
      }
      if (push_cycle != kUnknown && cycle <= push_cycle + 4)
        std::printf("  w + %d  %4d  %5d  %8d  %9d  %6d  %5s  %7s  %6s  %10d\n", cycle - push_cycle,
                    root->refcount_manager__DOT__free_push, root->refcount_manager__DOT__free_list__DOT__fetch,
                    root->refcount_manager__DOT__free_arriving, root->refcount_manager__DOT__ahead_count, registered,
                    root->refcount_manager__DOT__alloc_grant ? "yes" : "-",
                    root->refcount_manager__DOT__alloc_refused ? "yes" : "-",
                    !answered ? "-" : dut_->alloc_empty ? "empty" : "cell", dut_->free_cells);
      edge();
    }
    clear_inputs();
    score.check(push_cycle != kUnknown, "the walker never pushed the aborted cell");
    score.check(grant_cycle != kUnknown && grant_cycle == push_cycle + 3,
                "cell pushed in cycle w granted in cycle w + %d, expected w + 3", grant_cycle - push_cycle);
    score.check(cell == single.front(), "cell %d handed out, expected %d", cell, single.front());

    // give everything back
    if (cell != kNoCell) abort_chain({cell});
    for (const std::vector<int>& hog : hogs) abort_chain(hog);
    for (int cycle = 0; cycle < 3000 && dut_->free_cells != kCells; cycle++) edge();
    score.check(dut_->free_cells == kCells, "free_cells %d after the hogs were returned", dut_->free_cells);
  }

  // aborts of every length from 1 to 24 cells and lookup misses in a row
  void abort_lengths() {
    std::vector<std::vector<int>> chains;
    for (int cells = 1; cells <= kFrameCellsMax; cells++) chains.push_back(take_chain(cells, Owner::kFrame));
    std::vector<std::vector<int>> missed;
    for (int packet = 0; packet < 16; packet++) missed.push_back(take_chain(1 + packet % 6, Owner::kPacket));
    size_t next_abort = 0, next_miss = 0;
    std::array<int, kPorts> offered;
    offered.fill(-1);
    bool miss_offered = false;
    for (int cycle = 0; cycle < 3000; cycle++) {
      clear_inputs();
      uint32_t valid = 0;
      for (int port = 0; port < kPorts; port++) {
        if (offered[port] < 0 && next_abort < chains.size()) offered[port] = int(next_abort++);
        if (offered[port] >= 0) {
          valid |= 1u << port;
          set_bits(dut_->abort_head, 12 * port, 12, chains[offered[port]].front());
          set_bits(dut_->abort_cells, 5 * port, 5, chains[offered[port]].size());
        }
      }
      dut_->abort_valid = valid;
      miss_offered = next_miss < missed.size();
      if (miss_offered) {
        dut_->miss_valid = 1;
        dut_->miss_head = missed[next_miss].front();
        dut_->miss_cells = missed[next_miss].size();
      }
      dut_->eval();
      for (int port = 0; port < kPorts; port++)
        if (dut_->abort_ready & valid & (1u << port)) {
          for (int cell : chains[offered[port]]) owner_[cell] = Owner::kReclaim;
          offered[port] = -1;
        }
      if (miss_offered && dut_->miss_ready) {
        for (int cell : missed[next_miss]) owner_[cell] = Owner::kReclaim;
        next_miss++;
      }
      edge();
      if (next_abort == chains.size() && !busy_offers(offered) && next_miss == missed.size()) break;
    }
    clear_inputs();
    score.check(next_miss == missed.size() && next_abort == chains.size() && !busy_offers(offered),
                "aborts or misses left over");
    for (int cycle = 0; cycle < 1000 && dut_->free_cells != kCells; cycle++) edge();
    score.check(dut_->free_cells == kCells, "free_cells %d after the aborts", dut_->free_cells);
  }

  // every refcount entry is zero once all packets are gone
  void check_counts_zero() {
    int nonzero = 0;
    for (int cell = 0; cell < kCells; cell++)
      if (dut_->rootp->refcount_manager__DOT__count_memory[cell] != 0) nonzero++;
    score.check(nonzero == 0, "%d refcount entries are not zero", nonzero);
  }

  // two ports release one packet in the same cycle
  void release_same_cycle() {
    int head = admit_direct({0, 1}, 2);
    if (head == kNoCell) return;
    int cells = int(packets_[head].chain.size());
    clear_inputs();
    for (int port = 0; port < 2; port++) {
      set_bits(dut_->release_head, 12 * port, 12, head);
      set_bits(dut_->release_cells, 5 * port, 5, cells);
      set_bits(dut_->release_copies, 4 * port, 4, 1);
    }
    int granted = 0;
    for (int cycle = 0; cycle < 10; cycle++) {
      uint32_t valid = 0;
      for (int port = 0; port < 2; port++)
        if (!(granted & (1 << port))) valid |= 1u << port;
      dut_->release_valid = valid;
      dut_->eval();
      granted |= dut_->release_ready & valid;
      edge();
    }
    clear_inputs();
    score.check(granted == 3, "both releases were not granted");
    outstanding_[head] = 0;
    free_packet(head);
  }

  // admit with no copies at all
  void admit_zero() {
    int before = dut_->free_cells;
    int head = admit_direct({}, 1 + int(random_() % kFrameCellsMax));
    if (head == kNoCell) return;
    score.check(outstanding_[head] == 0, "zero admit left copies");
    free_packet(head);
    for (int cycle = 0; cycle < 60; cycle++) {
      dut_->eval();
      edge();
    }
    score.check(dut_->free_cells == before, "free_cells %d after a zero admit, expected %d", dut_->free_cells,
                before);
  }

  // one frame aborts while the other ports keep taking cells
  void abort_during_alloc(int rounds) {
    for (int round = 0; round < rounds; round++) {
      int victim = int(random_() % kPorts);
      std::vector<std::vector<int>> chains(kPorts);
      std::array<int, kPorts> target;
      std::array<bool, kPorts> asking{};
      for (int port = 0; port < kPorts; port++) target[port] = 1 + int(random_() % kFrameCellsMax);
      target[victim] = std::max(target[victim], 2) / 2 + 1;
      bool abort_done = false;
      for (int cycle = 0; cycle < 400 && (!abort_done || busy_asking(asking)); cycle++) {
        clear_inputs();
        uint32_t valid = 0;
        for (int port = 0; port < kPorts; port++) {
          if (asking[port] || (!abort_done && int(chains[port].size()) < target[port])) {
            valid |= 1u << port;
            set_bits(dut_->alloc_first, port, 1, chains[port].empty());
            set_bits(dut_->alloc_previous, 12 * port, 12, chains[port].empty() ? 0 : chains[port].back());
          }
        }
        bool abort_offered = !abort_done && int(chains[victim].size()) == target[victim] && !asking[victim];
        if (abort_offered) {
          dut_->abort_valid = 1u << victim;
          set_bits(dut_->abort_head, 12 * victim, 12, chains[victim].front());
          set_bits(dut_->abort_cells, 5 * victim, 5, chains[victim].size());
        }
        dut_->alloc_valid = valid;
        dut_->eval();
        for (int port = 0; port < kPorts; port++) {
          asking[port] = (valid & ~dut_->alloc_ready) & (1u << port);
          if ((valid & dut_->alloc_ready & (1u << port)) && !dut_->alloc_empty) {
            int cell = dut_->alloc_cell;
            score.check(owner_[cell] == Owner::kFree || owner_[cell] == Owner::kReclaim,
                        "cell %d allocated while in use", cell);
            owner_[cell] = Owner::kFrame;
            chains[port].push_back(cell);
          }
        }
        if (abort_offered && (dut_->abort_ready & (1u << victim))) abort_done = true;
        edge();
      }
      score.check(abort_done, "the abort was never granted");
      for (int cell : chains[victim]) owner_[cell] = Owner::kReclaim;

      // release the other frames too, after the allocations stop
      for (int port = 0; port < kPorts; port++) {
        if (port == victim || chains[port].empty()) continue;
        bool done = false;
        for (int cycle = 0; cycle < 100 && !done; cycle++) {
          clear_inputs();
          dut_->abort_valid = 1u << port;
          set_bits(dut_->abort_head, 12 * port, 12, chains[port].front());
          set_bits(dut_->abort_cells, 5 * port, 5, chains[port].size());
          dut_->eval();
          done = dut_->abort_ready & (1u << port);
          edge();
        }
        score.check(done, "abort of port %d never granted", port);
        for (int cell : chains[port]) owner_[cell] = Owner::kReclaim;
      }
      clear_inputs();
    }
    for (int cycle = 0; cycle < 300; cycle++) {
      dut_->eval();
      edge();
    }
    score.check(dut_->free_cells == kCells, "free_cells %d after the aborts", dut_->free_cells);
  }

  // fill the reclaim queue behind a long walk, then admit a packet with one copy
  void admit_without_credit() {
    std::vector<std::vector<int>> aborts;
    aborts.push_back(take_chain(kFrameCellsMax, Owner::kFrame));
    for (int frame = 0; frame < 2 * kReclaimChains; frame++) aborts.push_back(take_chain(1, Owner::kFrame));
    std::vector<int> packet = take_chain(2, Owner::kPacket);
    int head = packet.front();
    packets_[head] = Packet{packet};

    // offer the aborts on all eight parser ports, and the ADMIT once they are held back
    std::array<int, kPorts> offered;
    offered.fill(-1);
    size_t next = 0;
    bool blocked = false, admitted = false, admit_offered = false;
    for (int cycle = 0; cycle < 400 && (!admitted || next < aborts.size() || busy_offers(offered)); cycle++) {
      clear_inputs();
      uint32_t valid = 0;
      for (int port = 0; port < kPorts; port++) {
        if (offered[port] < 0 && next < aborts.size()) offered[port] = int(next++);
        if (offered[port] >= 0) {
          valid |= 1u << port;
          set_bits(dut_->abort_head, 12 * port, 12, aborts[offered[port]].front());
          set_bits(dut_->abort_cells, 5 * port, 5, aborts[offered[port]].size());
        }
      }
      dut_->abort_valid = valid;
      admit_offered = blocked && !admitted;
      if (admit_offered) {
        dut_->admit_valid = 1;
        dut_->admit_head = head;
        dut_->admit_cells = 2;
        dut_->admit_copies = 1;
      }
      dut_->eval();
      if (admit_offered) {
        score.check(dut_->admit_ready, "an ADMIT with copies waited for reclaim credit");
        admitted = true;
        outstanding_[head] = 1;
        admit_order_.push_back(head);
      } else if (grant_stalled()) {
        blocked = true;
      }
      for (int port = 0; port < kPorts; port++)
        if (dut_->abort_ready & valid & (1u << port)) {
          for (int cell : aborts[offered[port]]) owner_[cell] = Owner::kReclaim;
          offered[port] = -1;
        }
      if (dut_->admit_retired && !admit_order_.empty() && int(dut_->admit_retired_head) == head)
        admit_order_.pop_front();
      edge();
    }
    clear_inputs();
    score.check(blocked, "the aborts never ran out of reclaim credit");
    score.check(!busy_offers(offered) && next == aborts.size(), "aborts left over");

    // the retirement, then the release of the copy
    for (int cycle = 0; cycle < 40 && !admit_order_.empty(); cycle++) {
      dut_->eval();
      if (dut_->admit_retired && int(dut_->admit_retired_head) == head) admit_order_.pop_front();
      edge();
    }
    score.check(admit_order_.empty(), "the ADMIT did not retire");
    bool released = false;
    for (int cycle = 0; cycle < 400 && !released; cycle++) {
      clear_inputs();
      dut_->release_valid = 1;
      set_bits(dut_->release_head, 0, 12, head);
      set_bits(dut_->release_cells, 0, 5, 2);
      set_bits(dut_->release_copies, 0, 4, 1);
      dut_->eval();
      released = dut_->release_ready & 1;
      edge();
    }
    clear_inputs();
    score.check(released, "the release was never granted");
    free_packet(head);
    for (int cycle = 0; cycle < 200; cycle++) edge();
    score.check(dut_->free_cells == kCells, "free_cells %d after the walk", dut_->free_cells);
  }

  // reset with traffic in flight, then ask in the first cycle of ready
  void reset_mid_traffic() {
    run(3000 + int(random_() % 2000));
    reset();

    // every parser asks from the first ready cycle and keeps asking until it has a cell
    std::array<int, kPorts> cells;
    cells.fill(kNoCell);
    uint32_t asking = 0xFF;
    for (int cycle = 0; cycle < 2 + kAllocWaitLimit && asking; cycle++) {
      clear_inputs();
      dut_->alloc_valid = asking;
      dut_->eval();
      uint32_t answered = dut_->alloc_ready & asking;
      if (cycle < 2)
        score.check(dut_->ready && answered == 0, "ALLOC answered %d cycles after the first ready cycle", cycle);
      if (cycle == 2)
        score.check(!dut_->alloc_empty && __builtin_popcount(answered) == 1,
                    "no cell handed out two cycles after the first ready cycle");
      if (answered && !dut_->alloc_empty) cells[__builtin_ctz(answered)] = dut_->alloc_cell;
      asking &= ~answered;
      edge();
    }
    score.check(asking == 0, "requests %02x not answered after the reset", asking);

    // give the cells back through the parsers' abort ports
    clear_inputs();
    uint32_t aborting = 0;
    for (int port = 0; port < kPorts; port++)
      if (cells[port] != kNoCell) {
        aborting |= 1u << port;
        set_bits(dut_->abort_head, 12 * port, 12, cells[port]);
        set_bits(dut_->abort_cells, 5 * port, 5, 1);
      }
    dut_->abort_valid = aborting;
    dut_->eval();
    score.check((dut_->abort_ready & aborting) == aborting, "aborts not taken at once after the reset");
    edge();
    clear_inputs();
    for (int cycle = 0; cycle < 40; cycle++) edge();
    score.check(dut_->free_cells == kCells, "free_cells %d after the aborts", dut_->free_cells);
  }

  // a frame that asks while the free list is empty sees alloc_empty
  void exhaust() {
    mix.lookups_held = true;
    for (int cycle = 0; cycle < 60000 && empty_aborts_ == 0; cycle++) step();
    score.check(empty_aborts_ > 0, "alloc_empty never seen with lookups held");
    mix.lookups_held = false;
  }

 private:
  // follow the grants of this cycle and check the reclaim side against the model
  void observe() {
    dut_->eval();
    if (!dut_->ready || dut_->reset) {
      emptying_ = 0;
      return;
    }
    observed_++;

    // outputs that the model predicted at the last edge
    score.check(int(dut_->free_cells) == reference_.free_count, "free_cells %d, model %d at cycle %llu",
                dut_->free_cells, reference_.free_count, (unsigned long long)cycle_);
    for (int port = 0; port < kPorts; port++) {
      int returned = int(get_bits(dut_->charge_return, 9 * port, 9));
      score.check(returned == reference_.charge[port], "port %d charge return %d, model %d at cycle %llu", port,
                  returned, reference_.charge[port], (unsigned long long)cycle_);
      reference_.returned_total[port] += returned;
    }

    // Requests offered at the ports wait in one holding register per requester, so the
    // grants are taken from the arbiter and the payloads from the bench's copy of those registers.
    uint32_t grants = dut_->rootp->refcount_manager__DOT__grants;
    std::array<int, kRequesters> offered_head{}, offered_cells{};
    uint32_t offered = dut_->release_valid | uint32_t(dut_->abort_valid) << kPorts |
                       uint32_t(dut_->miss_valid) << (2 * kPorts);
    uint32_t open = dut_->release_ready | uint32_t(dut_->abort_ready) << kPorts |
                    uint32_t(dut_->miss_ready) << (2 * kPorts);
    for (int port = 0; port < kPorts; port++) {
      offered_head[port] = int(get_bits(dut_->release_head, 12 * port, 12));
      offered_cells[port] = int(get_bits(dut_->release_cells, 5 * port, 5));
      offered_head[kPorts + port] = int(get_bits(dut_->abort_head, 12 * port, 12));
      offered_cells[kPorts + port] = int(get_bits(dut_->abort_cells, 5 * port, 5));
    }
    offered_head[2 * kPorts] = dut_->miss_head;
    offered_cells[2 * kPorts] = dut_->miss_cells;

    // check each ready against its holding register, and each grant against a held request
    uint32_t holding = 0;
    for (int index = 0; index < kRequesters; index++)
      if (held_[index].valid) holding |= 1u << index;
    // a granted register is emptied at the end of the next cycle, so its ready rises a cycle later
    score.check(open == (~(holding | emptying_) & ((1u << kRequesters) - 1)),
                "ready %05x with requests %05x held and %05x emptying at cycle %llu", open, holding, emptying_,
                (unsigned long long)cycle_);
    emptying_ = grants;
    score.check((grants & ~holding) == 0, "grant %05x with requests %05x held", grants, holding);
    score.check(__builtin_popcount(grants) + dut_->admit_ready <= 1, "%d refcount requests granted in one cycle",
                __builtin_popcount(grants) + dut_->admit_ready);
    for (int index = 0; index < kRequesters; index++) {
      if (held_[index].valid) held_wait_[index]++;
      if (grants & (1u << index)) {
        longest_hold_ = std::max(longest_hold_, held_wait_[index]);
        held_wait_[index] = 0;
      }
    }

    // every grant but an ADMIT with copies needs room for it and for all requests in flight
    int in_flight = int(reference_.operations.size());
    int fullest = int(std::max(reference_.unadmitted.size(), reference_.released.size()));
    bool needs_credit = grants != 0 || (dut_->admit_ready && dut_->admit_copies == 0);
    if (needs_credit) {
      score.check(fullest + in_flight < kReclaimChains, "a request granted with %d chains queued and %d in flight",
                  fullest, in_flight);
      if (fullest + in_flight == kReclaimChains - 1) credit_edges_++;
    }

    // and a held request is held back only by an ADMIT or the credit
    stalled_ = holding != 0 && grants == 0 && !dut_->admit_ready;
    if (stalled_)
      score.check(fullest + in_flight >= kReclaimChains, "a request held back with %d chains queued and %d in flight",
                  fullest, in_flight);
    if (dut_->admit_valid && !dut_->admit_ready) {
      score.check(dut_->admit_copies == 0, "an ADMIT with copies was held back");
      score.check(fullest + in_flight >= kReclaimChains, "an ADMIT held back with %d chains queued and %d in flight",
                  fullest, in_flight);
    }

    // grants of this cycle
    auto start = [&](int head, int cells, bool released, int port, int charge, bool zero) {
      reference_.operations.push_back(
          Operation{cycle_ + Reference::kWriteLatency, zero, released, Chain{head, cells, port, charge}});
    };
    if (dut_->admit_ready) {
      int head = dut_->admit_head, copies = dut_->admit_copies;
      reference_.counts[head] = copies;
      start(head, dut_->admit_cells, false, 0, 0, copies == 0);
    }
    for (int index = 0; index < kRequesters; index++) {
      if (!(grants & (1u << index)) || !held_[index].valid) continue;
      Request request = held_[index];
      held_[index] = Request{};
      if (index < kPorts) {
        int& count = reference_.counts[request.head];
        score.check(count >= request.amount, "release of %d copies of head %d with %d left", request.amount,
                    request.head, count);
        count -= request.amount;
        reference_.released_total[index] += request.amount * request.cells;
        start(request.head, request.cells, true, index, request.amount * request.cells, count == 0);
        if (count == 0) reference_.counts.erase(request.head);
      } else {
        start(request.head, request.cells, false, 0, 0, true);
      }
    }

    // requests taken at this edge
    for (int index = 0; index < kRequesters; index++)
      if (offered & open & (1u << index)) {
        int amount = index < kPorts ? int(get_bits(dut_->release_copies, 4 * index, 4)) : 0;
        held_[index] = Request{true, offered_head[index], offered_cells[index], amount};
      }

    // walker step on the state of this cycle
    std::array<int, kPorts> charge{};
    bool push = reference_.walker_busy;
    bool take = !reference_.walker_busy;
    if (reference_.walker_busy) {
      if (--reference_.walker_left == 0) {
        reference_.walker_busy = false;
        take = true;
        if (reference_.walker_chain.charge) charge[reference_.walker_chain.port] += reference_.walker_chain.charge;
      }
    }
    if (take && (!reference_.unadmitted.empty() || !reference_.released.empty())) {
      if (!reference_.unadmitted.empty() && !reference_.released.empty()) reference_.priority_cases++;
      bool from_unadmitted = !reference_.unadmitted.empty();
      std::deque<Chain>& queue = from_unadmitted ? reference_.unadmitted : reference_.released;
      reference_.walker_chain = queue.front();
      queue.pop_front();
      (from_unadmitted ? reference_.walked_unadmitted : reference_.walked_released)++;
      reference_.walker_busy = true;
      reference_.walker_left = reference_.walker_chain.cells;
    }

    // WR stage of this cycle
    while (!reference_.operations.empty() && reference_.operations.front().write_cycle == cycle_) {
      Operation operation = reference_.operations.front();
      reference_.operations.pop_front();
      if (operation.zero)
        (operation.released ? reference_.released : reference_.unadmitted).push_back(operation.chain);
      else if (operation.released)
        charge[operation.chain.port] += operation.chain.charge;
    }

    // A cell pushed in cycle w can be granted from cycle w + 3 on. A grant needs such a cell, and
    // a refusal, answered in the next cycle, is allowed only while there is none.
    int pops = __builtin_popcount(dut_->rootp->refcount_manager__DOT__alloc_grant);
    int takeable = reference_.free_count - int(reference_.pushed[0]) - int(reference_.pushed[1]);
    score.check(!dut_->alloc_empty || !reference_.takeable,
                "ALLOC refused at cycle %llu although a cell was pushed three or more cycles before",
                (unsigned long long)cycle_);
    score.check(pops == 0 || takeable > 0,
                "ALLOC granted at cycle %llu with no cell pushed three or more cycles before",
                (unsigned long long)cycle_);
    reference_.takeable = takeable > 0;
    reference_.pushed = {push, reference_.pushed[0]};
    reference_.free_count += (push ? 1 : 0) - pops;
    reference_.charge = charge;
  }

  Reference reference_;
  std::array<Request, kRequesters> held_{};
  std::array<int, kRequesters> held_wait_{};
  uint32_t emptying_ = 0;
  int longest_hold_ = 0;
  int longest_alloc_ = 0;
  bool stalled_ = false;
  long observed_ = 0;
  long credit_edges_ = 0;

  bool busy_asking(const std::array<bool, kPorts>& asking) const {
    for (bool waiting : asking)
      if (waiting) return true;
    return false;
  }

  bool busy_offers(const std::array<int, kPorts>& offered) const {
    for (int cell : offered)
      if (cell != kNoCell) return true;
    return false;
  }

  bool quiet() const {
    if (!lookup_.empty() || admit_.valid || miss_.valid || !admit_order_.empty()) return false;
    for (const Request& request : held_)
      if (request.valid) return false;
    for (const Parser& parser : parsers_)
      if (parser.state != Parser::State::kIdle) return false;
    for (const Port& port : ports_)
      if (!port.queue.empty() || port.reader.busy || port.release.valid) return false;
    return true;
  }

  void clear_inputs() {
    dut_->alloc_valid = 0;
    dut_->alloc_first = 0xFF;
    dut_->admit_valid = 0;
    dut_->release_valid = 0;
    dut_->abort_valid = 0;
    dut_->miss_valid = 0;
    dut_->link_valid = 0;
  }

  void clear_model() {
    owner_.assign(kCells, Owner::kFree);
    for (Parser& parser : parsers_) parser = Parser{};
    for (Port& port : ports_) port = Port{};
    lookup_.clear();
    packets_.clear();
    outstanding_.clear();
    admit_order_.clear();
    admit_ = Request{};
    miss_ = Request{};
    held_.fill(Request{});
    held_wait_.fill(0);
    emptying_ = 0;
    stalled_ = false;
  }

  void edge() {
    observe();
    dut_->clock = 1;
    dut_->eval();
    dut_->clock = 0;
    dut_->eval();
    cycle_++;
  }

  // admit a fresh packet directly, with the given ports holding one copy each
  // take a chain through parser 0
  std::vector<int> take_chain(int cells, Owner owner) {
    std::vector<int> chain;
    for (int cycle = 0; cycle < 200 && int(chain.size()) < cells; cycle++) {
      clear_inputs();
      dut_->alloc_valid = 1;
      set_bits(dut_->alloc_first, 0, 1, chain.empty());
      set_bits(dut_->alloc_previous, 0, 12, chain.empty() ? 0 : chain.back());
      dut_->eval();
      if ((dut_->alloc_ready & 1) && !dut_->alloc_empty) {
        int cell = dut_->alloc_cell;
        score.check(owner_[cell] == Owner::kFree || owner_[cell] == Owner::kReclaim,
                    "cell %d allocated while in use", cell);
        owner_[cell] = owner;
        chain.push_back(cell);
      }
      edge();
    }
    clear_inputs();
    if (int(chain.size()) < cells) score.error("could not allocate %d cells", cells);
    return chain;
  }

  int admit_direct(const std::vector<int>& copy_ports, int cells) {
    std::vector<int> chain = take_chain(cells, Owner::kPacket);
    if (int(chain.size()) < cells) return kNoCell;
    int head = chain.front();
    packets_[head] = Packet{chain};
    bool retired = false, granted = false;
    for (int cycle = 0; cycle < 50 && !retired; cycle++) {
      clear_inputs();
      dut_->admit_valid = !granted;
      dut_->admit_head = head;
      dut_->admit_cells = cells;
      dut_->admit_copies = copy_ports.size();
      dut_->eval();
      if (dut_->admit_retired) {
        score.check(granted && dut_->admit_retired_head == head, "admit_retired for head %d, expected %d",
                    dut_->admit_retired_head, head);
        retired = true;
      }
      if (!granted && dut_->admit_ready) granted = true;
      edge();
    }
    clear_inputs();
    score.check(retired, "admit of head %d never retired", head);
    outstanding_[head] = int(copy_ports.size());
    admitted_++;
    return head;
  }

  void free_packet(int head) {
    for (int cell : packets_[head].chain) owner_[cell] = Owner::kReclaim;
    packets_.erase(head);
    outstanding_.erase(head);
  }

  // choose this cycle's requests
  void plan() {
    for (int index = 0; index < kPorts; index++) {
      Parser& parser = parsers_[index];
      parser.want = parser.asking;
      if (parser.asking) continue;
      if (parser.state == Parser::State::kIdle && traffic && random_percent(mix.start_percent)) {
        parser.target = 1 + int(random_() % kFrameCellsMax);
        parser.want = true;
      } else if (parser.state == Parser::State::kReceiving) {
        if (int(parser.chain.size()) < parser.target) {
          parser.want = !random_percent(mix.stall_percent);
        } else if (random_percent(mix.abort_percent)) {
          parser.state = Parser::State::kAborting;
        } else if (lookup_.size() < 64 || mix.lookups_held) {
          int head = parser.chain.front();
          for (int cell : parser.chain) owner_[cell] = Owner::kPacket;
          packets_[head] = Packet{parser.chain};
          lookup_.push_back(head);
          parser = Parser{};
        }
      }
    }

    // lookup results
    if (!lookup_.empty() && !mix.lookups_held && random_percent(mix.lookup_percent)) {
      int head = lookup_.front();
      if (random_percent(mix.miss_percent)) {
        if (!miss_.valid) {
          miss_ = Request{true, head, int(packets_[head].chain.size()), 0};
          lookup_.pop_front();
        }
      } else if (!admit_.valid) {
        dispatch(head);
        lookup_.pop_front();
      }
    }

    // egress
    for (int index = 0; index < kPorts; index++) {
      Port& port = ports_[index];
      if (random_() % 1000 < unsigned(mix.flush_toggle_per_mille) || (!traffic && !port.link_up))
        port.link_up = !port.link_up || !traffic;
      Reader& reader = port.reader;
      if (!reader.busy && !port.release.valid && !port.queue.empty() && port.queue.front().visible) {
        Word word = port.queue.front();
        port.queue.pop_front();
        if (port.link_up) {
          reader = Reader{true, word.head, word.copies, 0, false, false, 0};
        } else {
          port.release = Request{true, word.head, int(packets_[word.head].chain.size()), word.copies};
        }
      }
      if (reader.busy && !reader.link_pending && !port.release.valid && !random_percent(mix.stall_percent)) {
        const std::vector<int>& chain = packets_[reader.head].chain;
        if (reader.index + 1 < int(chain.size())) {
          reader.link_pending = true;
        } else {
          int amount = port.link_up ? 1 : reader.copies;
          port.release = Request{true, reader.head, int(chain.size()), amount};
          reader.copies -= amount;
          reader.index = 0;
          if (reader.copies == 0) reader = Reader{};
        }
      }
    }
  }

  // spread copies over the ports in words of up to eight
  void dispatch(int head) {
    int total = 0;
    if (!random_percent(mix.zero_percent)) {
      int legs = 1 + int(random_() % kLegsMax);
      std::array<int, kPorts> per_port{};
      for (int leg = 0; leg < legs; leg++) per_port[random_() % kPorts]++;
      for (int port = 0; port < kPorts; port++) {
        if (!ports_[port].link_up) continue;
        int left = per_port[port];
        while (left > 0) {
          int copies = std::min(left, kGroupSlots);
          ports_[port].queue.push_back(Word{head, copies, false});
          left -= copies;
          total += copies;
        }
      }
    }
    admit_ = Request{true, head, int(packets_[head].chain.size()), total};
    outstanding_[head] = total;
  }

  void drive() {
    clear_inputs();
    uint32_t alloc = 0, abort = 0, release = 0, link = 0, first = 0xFF;
    for (int index = 0; index < kPorts; index++) {
      Parser& parser = parsers_[index];
      if (parser.want) {
        alloc |= 1u << index;
        if (!parser.chain.empty()) first &= ~(1u << index);
        set_bits(dut_->alloc_previous, 12 * index, 12, parser.chain.empty() ? 0 : parser.chain.back());
      } else {
        set_bits(dut_->alloc_previous, 12 * index, 12, random_() % kCells);
      }
      if (parser.state == Parser::State::kAborting) {
        abort |= 1u << index;
        set_bits(dut_->abort_head, 12 * index, 12, parser.chain.front());
        set_bits(dut_->abort_cells, 5 * index, 5, parser.chain.size());
      } else {
        set_bits(dut_->abort_head, 12 * index, 12, random_() % kCells);
      }
      Port& port = ports_[index];
      if (port.release.valid) {
        release |= 1u << index;
        set_bits(dut_->release_head, 12 * index, 12, port.release.head);
        set_bits(dut_->release_cells, 5 * index, 5, port.release.cells);
        set_bits(dut_->release_copies, 4 * index, 4, port.release.amount);
      } else {
        set_bits(dut_->release_head, 12 * index, 12, random_() % kCells);
      }
      Reader& reader = port.reader;
      if (reader.busy && reader.link_pending && !reader.link_asked) {
        link |= 1u << index;
        set_bits(dut_->link_cell, 12 * index, 12, packets_[reader.head].chain[reader.index]);
      } else {
        set_bits(dut_->link_cell, 12 * index, 12, random_() % kCells);
      }
    }
    dut_->alloc_valid = alloc;
    dut_->alloc_first = first;
    dut_->abort_valid = abort;
    dut_->release_valid = release;
    dut_->link_valid = link;
    if (admit_.valid) {
      dut_->admit_valid = 1;
      dut_->admit_head = admit_.head;
      dut_->admit_cells = admit_.cells;
      dut_->admit_copies = admit_.amount;
    }
    if (miss_.valid) {
      dut_->miss_valid = 1;
      dut_->miss_head = miss_.head;
      dut_->miss_cells = miss_.cells;
    } else {
      dut_->miss_head = random_() % kCells;
    }
  }

  void sample() {
    // responses to last cycle's link reads
    for (int index = 0; index < kPorts; index++) {
      Reader& reader = ports_[index].reader;
      bool response = dut_->link_response_valid & (1u << index);
      if (reader.busy && reader.link_asked && reader.link_due == cycle_) {
        score.check(response, "no link response for port %d", index);
        const std::vector<int>& chain = packets_[reader.head].chain;
        int expected = chain[reader.index + 1];
        score.check(int(dut_->link_response_next) == expected, "port %d link of cell %d is %d, expected %d", index,
                    chain[reader.index], dut_->link_response_next, expected);
        link_reads_++;
        reader.index++;
        reader.link_asked = false;
        reader.link_pending = false;
      } else {
        score.check(!response, "unexpected link response for port %d", index);
      }
    }

    // ALLOC, answered from the third cycle of a request on, and all at once while the list is empty
    uint32_t alloc_ready = dut_->alloc_ready;
    uint32_t long_waiting = 0;
    for (int index = 0; index < kPorts; index++)
      if (parsers_[index].want && parsers_[index].waited >= 2) long_waiting |= 1u << index;
    score.check((alloc_ready & ~dut_->alloc_valid & 0xFF) == 0, "alloc_ready without alloc_valid");
    score.check((alloc_ready & ~long_waiting) == 0, "ALLOC answered %02x before its third cycle (waiting %02x)",
                alloc_ready, long_waiting);
    if (dut_->alloc_empty) {
      score.check(alloc_ready == long_waiting, "requests %02x not all refused while the list is empty, answered %02x",
                  long_waiting, alloc_ready);
    } else {
      score.check(__builtin_popcount(alloc_ready) <= 1, "two cells handed out in one cycle");
    }
    for (int index = 0; index < kPorts; index++) {
      Parser& parser = parsers_[index];
      if (!parser.want) continue;
      if (!(alloc_ready & (1u << index))) {
        parser.asking = true;
        parser.waited++;
        score.check(parser.waited <= kAllocWaitLimit, "parser %d waits %d cycles for ALLOC", index, parser.waited);
        longest_alloc_ = std::max(longest_alloc_, parser.waited);
        continue;
      }
      parser.asking = false;
      parser.waited = 0;
      if (!dut_->alloc_empty) {
        int cell = dut_->alloc_cell;
        score.check(cell < kCells, "cell %d out of range", cell);
        if (cell >= kCells) continue;
        score.check(owner_[cell] == Owner::kFree || owner_[cell] == Owner::kReclaim,
                    "cell %d allocated while in use", cell);
        owner_[cell] = Owner::kFrame;
        parser.chain.push_back(cell);
        parser.state = Parser::State::kReceiving;
      } else {
        empty_aborts_++;
        if (parser.state == Parser::State::kReceiving) parser.state = Parser::State::kAborting;
      }
    }

    // link reads, granted from one held request per reader
    uint32_t link_grants = dut_->rootp->refcount_manager__DOT__link_grant;
    uint32_t link_held = 0;
    for (int index = 0; index < kPorts; index++) {
      const Reader& reader = ports_[index].reader;
      if (reader.busy && reader.link_asked && reader.link_due == 0) link_held |= 1u << index;
    }
    score.check((dut_->link_ready & 0xFF) == (~link_held & 0xFF), "link_ready %02x with reads %02x held",
                dut_->link_ready, link_held);
    score.check((link_grants & ~link_held) == 0, "link grant %02x with reads %02x held", link_grants, link_held);
    for (int index = 0; index < kPorts; index++)
      if (link_grants & (1u << index)) ports_[index].reader.link_due = cycle_ + kLinkLatency;

    // refcount requests taken into their holding registers
    for (int index = 0; index < kPorts; index++) {
      Parser& parser = parsers_[index];
      if ((dut_->abort_valid & dut_->abort_ready) & (1u << index)) {
        for (int cell : parser.chain) owner_[cell] = Owner::kReclaim;
        aborted_++;
        parser = Parser{};
      }
      Port& port = ports_[index];
      if ((dut_->release_valid & dut_->release_ready) & (1u << index)) {
        int head = port.release.head;
        outstanding_[head] -= port.release.amount;
        released_copies_ += port.release.amount;
        score.check(outstanding_[head] >= 0, "bench refcount of head %d below zero", head);
        if (outstanding_[head] == 0) free_packet(head);
        port.release = Request{};
      }
      Reader& reader = port.reader;
      if (reader.busy && reader.link_pending && !reader.link_asked && (dut_->link_ready & (1u << index))) {
        reader.link_asked = true;
        reader.link_due = 0;
      }
    }
    if (dut_->miss_valid && dut_->miss_ready) {
      free_packet(miss_.head);
      miss_ = Request{};
    }
    if (admit_.valid && dut_->admit_ready) {
      admit_order_.push_back(admit_.head);
      if (admit_.amount == 0) free_packet(admit_.head);
      admit_ = Request{};
      admitted_++;
    }

    // retirements, in order, show the packet's words
    if (dut_->admit_retired) {
      int head = dut_->admit_retired_head;
      score.check(!admit_order_.empty() && admit_order_.front() == head, "admit_retired for head %d out of order",
                  head);
      if (!admit_order_.empty()) admit_order_.pop_front();
      for (Port& port : ports_)
        for (Word& word : port.queue)
          if (word.head == head) word.visible = true;
    }
  }

  std::mt19937_64 random_;
  std::unique_ptr<Vrefcount_manager> dut_;
  std::vector<Owner> owner_ = std::vector<Owner>(kCells, Owner::kFree);
  std::array<Parser, kPorts> parsers_{};
  std::array<Port, kPorts> ports_{};
  std::deque<int> lookup_;
  std::map<int, Packet> packets_;
  std::map<int, int> outstanding_;
  std::deque<int> admit_order_;
  Request admit_, miss_;
  uint64_t cycle_ = 0;
  int sweep_cycles_ = 0;
  long admitted_ = 0, released_copies_ = 0, aborted_ = 0, empty_aborts_ = 0, link_reads_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  int cycles = 300000;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = std::strtoull(argument.c_str() + 6, nullptr, 0);
    if (argument.rfind("+cycles=", 0) == 0) cycles = std::atoi(argument.c_str() + 8);
  }
  std::printf("refcount_manager bench, seed %llu\n", (unsigned long long)seed);
  Bench bench(seed);

  bench.score.begin("start-up sweep");
  bench.reset();
  char summary[160];
  std::snprintf(summary, sizeof summary, "(ready after %d cycles)", bench.sweep_cycles());
  bench.score.end(summary);

  bench.score.begin("every cell on the free list once after the sweep");
  bench.count_free_list();
  bench.score.end();

  bench.score.begin("two releases of one packet in adjacent cycles");
  for (int gap = 1; gap <= 4; gap++)
    for (int trial = 0; trial < 8; trial++) bench.release_pair(gap);
  bench.drain();
  bench.score.end("(gaps of 1 to 4 cycles)");

  bench.score.begin("three releases of one packet in successive cycles");
  for (int trial = 0; trial < 8; trial++) bench.release_triple();
  bench.drain();
  bench.score.end();

  bench.score.begin("two releases of one packet in the same cycle");
  for (int trial = 0; trial < 16; trial++) bench.release_same_cycle();
  bench.drain();
  bench.score.end();

  bench.score.begin("admit of zero copies");
  for (int trial = 0; trial < 16; trial++) bench.admit_zero();
  bench.drain();
  bench.score.end();

  bench.score.begin("ADMIT while the reclaim queue is full");
  for (int trial = 0; trial < 4; trial++) bench.admit_without_credit();
  bench.score.end();

  bench.score.begin("old head taken again while the walker returns its tail");
  bench.reuse_head();
  bench.drain();
  bench.score.end();

  bench.score.begin("cell pushed in cycle w granted in cycle w + 3");
  bench.grant_after_push();
  bench.drain();
  bench.score.end();

  bench.score.begin("aborts of every length and lookup misses in a row");
  for (int trial = 0; trial < 3; trial++) bench.abort_lengths();
  bench.drain();
  bench.score.end();

  bench.score.begin("abort during allocation by other ports");
  bench.abort_during_alloc(40);
  bench.score.end();

  bench.score.begin("random traffic");
  for (int done = 0; done < cycles; done += 50000) {
    bench.run(std::min(50000, cycles - done));
    std::printf("  %llu cycles, %ld admitted, %ld copies released, %ld aborted, %ld link reads\n",
                (unsigned long long)bench.cycle(), bench.admitted(), bench.released(), bench.aborted(),
                bench.link_reads());
    std::fflush(stdout);
  }
  bool drained = bench.drain();
  bench.score.check(drained, "random traffic did not drain");
  bench.check_counts_zero();
  bench.score.check(bench.reference().priority_cases > 0, "the walker never chose between both queues");
  std::snprintf(summary, sizeof summary,
                "(%ld unadmitted and %ld released chains walked, %ld choices, %d cycles held, ALLOC waits up to %d)",
                bench.reference().walked_unadmitted, bench.reference().walked_released,
                bench.reference().priority_cases, bench.longest_hold(), bench.longest_alloc());
  bench.score.end(summary);

  bench.score.begin("empty free list");
  bench.exhaust();
  bench.drain();
  std::snprintf(summary, sizeof summary, "(%ld requests met an empty list)", bench.empty_seen());
  bench.score.end(summary);

  bench.score.begin("reset in mid-traffic");
  for (int trial = 0; trial < 4; trial++) bench.reset_mid_traffic();
  bench.drain();
  bench.score.end();

  bench.score.begin("drain, every one of 2,816 cells back");
  bench.count_free_list();
  bench.check_counts_zero();
  bench.score.check(bench.credit_edges() > 0, "no request was granted at the edge of the credit");
  std::snprintf(summary, sizeof summary, "(%ld grants at the edge of the credit)", bench.credit_edges());
  bench.score.end(summary);

  return bench.score.finish();
}
