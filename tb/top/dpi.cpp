// DPI entry points of the top-level testbench
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <set>
#include <stdexcept>

#include "bench.h"
#ifdef VERILATOR
#include "verilated.h"
#endif

namespace {

using namespace bench;

// register map, as in Interface
constexpr int kId = 0x0000, kVersion = 0x0001, kStatus = 0x0002, kControl = 0x0003, kIrqStatus = 0x0004;
constexpr int kPhyReset = 0x0006, kFreeCells = 0x0007;
constexpr int kPortControl = 0x0008, kPortStatus = 0x0010, kPortCharge = 0x0018;
constexpr int kCounterSelect = 0x0080, kCounterLow = 0x0081, kCounterHigh = 0x0082;
constexpr int kDispIndex = 0x0040, kDispLow = 0x0041, kDispHigh = 0x0042;
constexpr int kEntryWord = 0x0050, kEntryBucket = 0x0068, kEntryCommand = 0x0069, kEntryStatus = 0x006A;
constexpr int kRecordIndex = 0x0070, kRecordData = 0x0071, kRecordCommand = 0x0075, kRecordStatus = 0x0076;
constexpr int kRecordOuter = 0x0077, kOuterTpid = 0x0078;
constexpr int kMdioCommand = 0x0020, kMdioData = 0x0022;
constexpr int kPuntControl = 0x0090, kPuntRate = 0x0098, kPuntBurst = 0x00A0, kPuntStatus = 0x00A8;
constexpr int kPuntData = 0x00A9, kPuntCommand = 0x00AA;
constexpr int kInjectLength = 0x00B0, kInjectData = 0x00B1, kInjectPorts = 0x00B2, kInjectCommand = 0x00B3;
constexpr int kInjectStatus = 0x00B4;

// PUNT_DATA reads before a discard, enough to name the frame by the IP identification of a tagged frame
constexpr unsigned kPuntPrefix = 14;

// First frame byte at which a receive reset or a stopped clock must find the frame stored. The
// fifteenth data word shows the frame, and the MAC writes it at most four receive cycles after byte
// 63 (Specification, section Latency, step 1). A reset can act at once, so the word must also have
// crossed (41.3 ns, step 2) and been read (two core cycles) by then, 11.9 byte times in all. A
// stopped clock needs only the four cycles, because the crossing goes on in the core domain.
constexpr long kResetAbortByte = 76, kStopAbortByte = 68;

// longest wait of a record commit at line rate (Specification, section Record update)
constexpr double kCommitWaitUs = 249.0;

// steps that tb_top.sv runs in order, bus accesses and timed waits on the models
enum OpKind { kNone = 0, kWrite = 1, kPoll = 2, kExpect = 3, kMark = 4, kDelay = 5, kWaitReceive = 6,
              kWaitTransmit = 7, kReceiveClock = 8, kSramChecking = 9, kReadValue = 10, kSramWrites = 11,
              kSramBucket = 12, kWatch = 13, kPauseClock = 14, kPllLock = 15, kHostReset = 16,
              kSramFlip = 17, kRowFlip = 18, kMdioModel = 19, kSramReads = 20, kPlaceSfd = 21,
              kPlacedFrame = 22, kPlacedOffset = 23, kClockEdges = 24, kPhyResetPins = 25, kLockLossIn = 26,
              kManagementWatch = 27, kManagementReport = 28, kMdcRise = 29, kBenchTime = 30, kWordTaken = 31,
              kTransmitWords = 32 };

// clocks whose edges tb_top.sv counts
enum ClockName { kCoreClock = 0, kSramClockPin = 1, kTxcPin = 2 };

// what mdio_phy_model reports
enum MdioReport { kMdioFrames = 0, kMdioViolations = 1, kMdioLast = 2, kMdioRegister = 3, kMdioHighMin = 4 };

using Words = std::array<router::Word72, router::kEntryWords>;

struct HostOp {
  int kind = kNone;
  int address = 0;
  int data = 0;
  int mask = 0xFFFF;
  int limit_us = 0;
  std::string what;
  std::function<void(double)> at_time;
  std::function<void(int)> with_value;
  std::function<void(const Words&)> with_words;
  std::function<void(const WatchSample&)> with_sample;
};

// one SRAM reset during an entry commit
struct CutAttempt {
  int writes_before = 0;
  int writes_at_reset = 0;
  int status = 0;
};

struct PortState {
  size_t explicit_sent = 0;
  unsigned generated = 0;
  unsigned stream = 0;
  uint32_t sequence = 0;
  Bytes frame;
};

struct Run {
  Case test_case;
  bool full = false;
  Tally tally;
  router::Router model;
  std::unique_ptr<Scoreboard> scoreboard;
  std::mt19937 random;
  std::array<PortState, kPorts> ports;
  std::array<TxFrame, kPorts> tx;
  std::deque<HostOp> ops;
  std::array<uint16_t, 24> staging{};
  size_t next_action = 0;
  std::vector<std::pair<int, int>> counters;
  size_t next_counter = 0;
  std::vector<uint16_t> buckets;
  size_t next_word = 0;
  bool flushed = false;
  HostOp current;
  Words words_seen;
  double now = 0;
  uint16_t control = 0;
  std::array<size_t, kPorts + 3> open_windows{};
  std::array<bool, kPorts + 3> window_open{};
  router::RecordTable records{};
  OuterTable outer{};
  uint16_t tpid_staged = kOuterTpidReset;  // OUTER_TPID as the host last wrote it
  uint16_t tpid_active = kOuterTpidReset;  // the outer TPID of the active record set
  std::map<uint16_t, size_t> bucket_current;
  std::vector<CutAttempt> cuts;
  std::array<unsigned, 8> cut_landed{};
  std::array<unsigned, 2> mdio_frames{};
  unsigned read_cuts = 0;
  std::array<unsigned, 8> read_cut_landed{};
  std::array<long, kPorts> overflow_read{};  // RX_OVERFLOW as read after the last SRAM hold
  unsigned inject_length = 0;                 // INJECT_LENGTH and INJECT_PORTS as last written
  unsigned inject_ports = 0;
  unsigned injects = 0;
  Bytes inject_buffer;                        // the frame last written into the inject buffer
  std::vector<std::pair<unsigned, size_t>> inject_shares;  // port and scoreboard entry of the last send
};

std::unique_ptr<Run> run;

HostOp& step(int kind, int address = 0, int data = 0, int mask = 0xFFFF, int limit_us = 0) {
  HostOp op;
  op.kind = kind;
  op.address = address;
  op.data = data;
  op.mask = mask;
  op.limit_us = limit_us;
  run->ops.push_back(op);
  return run->ops.back();
}
void write(int address, int data) { step(kWrite, address, data & 0xFFFF); }
void poll(int address, int mask, int value, int limit_us, const std::string& what = "") {
  step(kPoll, address, value, mask, limit_us).what = what;
}
void expect(int address, int mask, int value, const std::string& what = "") {
  step(kExpect, address, value, mask).what = what;
}
void mark(std::function<void(double)> action) { step(kMark).at_time = std::move(action); }
void delay_ns(int nanoseconds) { step(kDelay, 0, nanoseconds); }
void read_value(int address, std::function<void(int)> action) { step(kReadValue, address).with_value = std::move(action); }

// stage the six words, writing only the parts that differ from the staging registers
void stage_entry(uint16_t bucket, const std::array<uint64_t, router::kEntryWords>& words) {
  for (unsigned word = 0; word < router::kEntryWords; word++) {
    for (unsigned part = 0; part < 4; part++) {
      uint16_t value = uint16_t(words[word] >> (16 * part));
      if (run->staging[4 * word + part] == value)
        continue;
      run->staging[4 * word + part] = value;
      write(kEntryWord + int(4 * word + part), value);
    }
  }
  write(kEntryBucket, bucket);
}

void commit_entry(uint16_t bucket, const std::array<uint64_t, router::kEntryWords>& words) {
  stage_entry(bucket, words);
  write(kEntryCommand, 1);
  run->buckets.push_back(bucket);
  poll(kEntryStatus, 0x1, 0, 50, "ENTRY_STATUS.busy after a commit");
  expect(kEntryStatus, 0x2, 0, "ENTRY_STATUS.interrupted after a commit");
}

void stage_record(unsigned index, const router::InterfaceRecord& record, const router::OuterTag& outer) {
  uint64_t packed = record.pack();
  write(kRecordIndex, int(index));
  for (unsigned part = 0; part < 4; part++)
    write(kRecordData + int(part), int(uint16_t(packed >> (16 * part))));
  write(kRecordOuter, outer.pack());
}

// the model and the bench's own view of the tables after a commit has been written
void take_commit(unsigned index, const router::InterfaceRecord& record, const router::OuterTag& outer) {
  run->model.commit_record(index, record, outer);
  run->records[index] = record;
  run->outer[index] = outer;
  run->tpid_active = run->tpid_staged;
}

void commit_record(unsigned index, const router::InterfaceRecord& record, const router::OuterTag& outer) {
  stage_record(index, record, outer);
  write(kRecordCommand, 1);
  poll(kRecordStatus, 0x1, 0, 50, "RECORD_STATUS.busy after a commit");
  take_commit(index, record, outer);
}

// OUTER_TPID is only staged by a write, and the next record commit takes it
void write_outer_tpid(uint16_t value) {
  write(kOuterTpid, value);
  run->model.write_outer_tpid(value);
  run->tpid_staged = value;
}

uint16_t port_control_value(unsigned port) {
  const PortSetup& setup = run->test_case.ports[port];
  return uint16_t(1 | (setup.link_up ? 2 : 0) | ((setup.pvid & 0xFFF) << 4));
}

uint64_t unknown_key(std::mt19937& random) {
  return router::make_key(0x0AFF0000u | (random() & 0xFFFF), 0xEFFF0000u | (random() & 0xFFFF));
}

// one frame of a stream, drawn with the run's own generator
FrameSpec draw_frame(const StreamSpec& stream, std::mt19937& random) {
  FrameSpec frame;
  frame.entry = stream.entries[random() % stream.entries.size()];
  frame.length = stream.length_min + unsigned(random() % (stream.length_max - stream.length_min + 1));
  frame.gap = stream.gap;
  frame.ttl = stream.ttl >= 0 ? unsigned(stream.ttl) : 2 + unsigned(random() % 69);
  if (stream.unknown && random() % 10 == 0)
    frame.entry = -1;
  if (stream.vid >= 0) {
    frame.vid = stream.vid;
    frame.pcp = stream.pcp;
  }
  if (stream.tags) {
    unsigned draw = random() % 6;
    if (draw >= 2) {
      frame.vid = draw == 5 ? 0 : int(2 + random() % 4000);
      frame.pcp = unsigned(random() % 8);
      frame.length = std::max(frame.length, 68u);
    }
  }
  unsigned header = frame.vid >= 0 ? 18 : 14;

  // a control frame with its message and marker, TTL 1 and the Router Alert option on IGMP
  if (!stream.control.empty()) {
    frame.control = stream.control[random() % stream.control.size()];
    unsigned message = frame.control == "igmp_v2" ? 8 : frame.control == "igmp_v3" ? 16 : frame.control == "pim" ? 12 : 0;
    unsigned options = frame.control.rfind("igmp", 0) == 0 ? 4 : 0;
    frame.length = std::max(frame.length, header + 20 + options + message + 6 + 4);
    return frame;
  }
  unsigned ip_room = frame.length - 4 - header;
  if (stream.options && random() % 4 == 0)
    frame.ihl = std::min(15u, 5 + unsigned(random() % 11));
  while (4 * frame.ihl + 6 > ip_room)
    frame.ihl--;
  if (stream.errors && random() % 8 == 0) {
    switch (random() % 5) {
      case 0: frame.bad_fcs = true; break;
      case 1: frame.truncate = int(1 + random() % (frame.length - 1)); break;
      case 2: frame.rx_error_at = int(random() % frame.length); break;
      case 3: frame.length = 1523 + unsigned(random() % 8); frame.ihl = 5; break;
      default: frame.truncate = int(1 + random() % 63); break;
    }
  }
  return frame;
}

// windows of the scoreboard, one per receive port, then SRAM, transmit and core
size_t& window_slot(Disturbance kind, int port) {
  size_t slot = kind == Disturbance::rx_reset ? size_t(port) : kind == Disturbance::sram_reset ? kPorts
                : kind == Disturbance::tx_reset ? kPorts + 1 : kPorts + 2;
  return run->open_windows[slot];
}

void open_window(Disturbance kind, int port) {
  mark([kind, port](double now) { window_slot(kind, port) = run->scoreboard->open_window(kind, port, now); });
}

void close_window(Disturbance kind, int port) {
  mark([kind, port](double now) { run->scoreboard->close_window(window_slot(kind, port), now); });
}

// CONTROL writes, a window opening before the write that sets its hold and closing after the one that clears it
void write_control(uint16_t value) {
  uint16_t rising = value & ~run->control, falling = run->control & ~value;
  run->control = value;
  auto windows = [](uint16_t bits, bool open) {
    if (bits & 2)
      open ? open_window(Disturbance::sram_reset, -1) : close_window(Disturbance::sram_reset, -1);
    if (bits & 4)
      open ? open_window(Disturbance::tx_reset, -1) : close_window(Disturbance::tx_reset, -1);
    for (unsigned port = 0; port < kPorts; port++) {
      if (bits >> (8 + port) & 1)
        open ? open_window(Disturbance::rx_reset, int(port)) : close_window(Disturbance::rx_reset, int(port));
    }
  };
  if (rising & 2)
    step(kSramChecking, 0, 0);
  windows(rising, true);
  write(kControl, value);
  windows(falling, false);
}

// PUNT_RATE, PUNT_BURST and PUNT_CONTROL of a port as the model holds them, the classes last
void write_punt_settings(unsigned port, bool always = false) {
  uint8_t control = run->model.punt_control(port);
  unsigned rate = run->model.handoff().policer(port).rate();
  unsigned burst = run->model.handoff().policer(port).burst();
  if (!always && control == 0 && rate == router::kPuntRateReset && burst == router::kPuntBurstReset)
    return;
  write(kPuntRate + int(port), int(rate));
  write(kPuntBurst + int(port), int(burst));
  write(kPuntControl + int(port), control);
  mark([port, rate, burst](double now) { run->scoreboard->punt_config(port, rate, burst, now); });
}

void plan_punt_registers(bool after_core_reset);

// every table again after a core reset, records first so that no frame meets a disabled leg
void reinstall_tables() {
  write(kPhyReset, 0);

  // The reset set OUTER_TPID to 0x88A8, so write the active set's TPID before the commits and the
  // staged one after them.
  uint16_t staged = run->tpid_staged;
  run->tpid_staged = kOuterTpidReset;
  run->model.write_outer_tpid(kOuterTpidReset);
  if (run->tpid_active != kOuterTpidReset)
    write_outer_tpid(run->tpid_active);
  for (unsigned index = 0; index < router::kInterfaces; index++) {
    if (run->records[index].pack() != 0 || run->outer[index].pack() != 0)
      commit_record(index, run->records[index], run->outer[index]);
  }
  if (staged != run->tpid_staged)
    write_outer_tpid(staged);
  std::vector<uint16_t> groups;
  for (const router::Entry& entry : run->test_case.entries)
    groups.push_back(router::hash_h2(entry.key));
  std::sort(groups.begin(), groups.end());
  groups.erase(std::unique(groups.begin(), groups.end()), groups.end());
  for (uint16_t group : groups) {
    const router::Displacement& entry = run->model.displacement(group);
    if (entry.displacement == 0 && entry.select == 0)
      continue;
    write(kDispIndex, group);
    write(kDispLow, entry.displacement);
    write(kDispHigh, entry.select);
  }
  for (unsigned port = 0; port < kPorts; port++)
    write_punt_settings(port);
  for (unsigned port = 0; port < kPorts; port++)
    write(kPortControl + int(port), run->model.port_control(port));
}

// Read a counter's 32-bit snapshot, low half first, and hand its value to ACTION
void read_counter(router::CounterKind kind, unsigned index, std::function<void(long)> action) {
  auto low_part = std::make_shared<int>();
  write(kCounterSelect, int(unsigned(kind) | (index << 8)));
  read_value(kCounterLow, [low_part](int value) { *low_part = value & 0xFFFF; });
  read_value(kCounterHigh, [low_part, action](int value) {
    action(long((unsigned(value & 0xFFFF) << 16) | unsigned(*low_part)));
  });
}

void expect_counter(router::CounterKind kind, unsigned index, uint32_t value, const std::string& what) {
  write(kCounterSelect, int(unsigned(kind) | (index << 8)));
  expect(kCounterLow, 0xFFFF, int(value & 0xFFFF), what);
  expect(kCounterHigh, 0xFFFF, int(value >> 16), what);
}

// A core reset in mid-traffic, with accesses before, during and just after it. With pll 0 or 1 the
// reset comes from that PLL losing lock instead of CONTROL.core_reset.
// The hold of a lost PLL lock, with the PLL model's outputs stopped. The stopped clocks must show
// no edge and the others keep running, every PHY reset must be asserted, and host accesses must
// keep completing at once with the not-ready answer, every 2 us to the end of the hold.
void plan_stopped_hold(int pll, double hold_us) {
  auto edges = std::make_shared<std::array<int, 6>>();
  auto count = [edges](int clock, size_t slot) {
    step(kClockEdges, clock).with_value = [edges, slot](int value) { (*edges)[slot] = value; };
  };
  count(kCoreClock, 0);
  count(kSramClockPin, 1);
  count(kTxcPin, 2);
  step(kPhyResetPins).with_value = [pll](int pins) {
    run->tally.check(pins == 0, "PHY resets " + std::to_string(pins) + " while PLL " + std::to_string(pll) +
                                    " is unlocked, not all asserted");
  };
  int remaining = int(hold_us * 1000.0) - 200;
  while (remaining > 2500) {
    delay_ns(2000);
    remaining -= 2000;
    expect(kDispLow, 0xFFFF, 0xDEAD, "a core read in the middle of a lost PLL lock");
    run->ops.back().limit_us = -1;
    expect(kStatus, 0x1, 0, "STATUS.core_ready in the middle of a lost PLL lock");
  }
  delay_ns(std::max(0, remaining - 200));
  count(kCoreClock, 3);
  count(kSramClockPin, 4);
  count(kTxcPin, 5);
  mark([edges, pll](double) {
    const std::array<int, 6>& seen = *edges;
    std::string counts = "core " + std::to_string(seen[3] - seen[0]) + ", SRAM " + std::to_string(seen[4] - seen[1]) +
                         ", transmit " + std::to_string(seen[5] - seen[2]);
    run->tally.note("clock edges while PLL " + std::to_string(pll) + " is unlocked: " + counts);
    bool core_stopped = seen[0] >= 0 && seen[3] == seen[0];
    bool sram_stopped = seen[4] == seen[1], tx_stopped = seen[5] == seen[2];
    if (pll == 0)
      run->tally.check(core_stopped && sram_stopped && !tx_stopped,
                       "upper-left PLL unlocked: core and SRAM clocks must stop, transmit run, " + counts);
    else
      run->tally.check(!core_stopped && !sram_stopped && tx_stopped && seen[0] >= 0,
                       "upper-right PLL unlocked: transmit clock must stop, core and SRAM run, " + counts);
  });
}

// MDIO reads on both sides, started just before a lock loss so that MDC runs and the router drives
// MDIO when the core clock stops. The watch of the management pins is armed first.
void plan_management_reads(int pll) {
  step(kManagementWatch, pll);

  // Start side 1 one MDC period (40 core cycles) after side 0, counted from the start of each
  // command write, so that both MDCs are high together whatever the write latency.
  step(kBenchTime, 0);
  write(kMdioCommand, 0xC000 | 1 << 5 | 2);
  step(kBenchTime, 1, 444);
  write(kMdioCommand + 1, 0xC000 | 3 << 5 | 2);
}

// MDC low and MDIO released on both sides over the whole lost lock, read at the pins
void check_management_hold(int pll, double hold_us) {
  std::string lost = "while PLL " + std::to_string(pll) + " is unlocked";
  auto held_ns = std::make_shared<int>(-1);
  step(kManagementReport, 1).with_value = [held_ns](int value) { *held_ns = value; };
  step(kManagementReport, 2).with_value = [held_ns, hold_us, lost](int samples) {
    char text[160];
    std::snprintf(text, sizeof text, "management pins %s: watched %.2f us in %d samples", lost.c_str(),
                  *held_ns / 1000.0, samples);
    run->tally.note(text);
    run->tally.check(*held_ns >= int(hold_us * 1000.0) && samples >= *held_ns, std::string(text) + ", not the whole hold");
  };
  step(kManagementReport, 0).with_value = [lost](int flags) {
    for (unsigned side = 0; side < 2; side++) {
      unsigned seen = unsigned(flags) >> (8 * side) & 0x7F;
      std::string name = "side " + std::to_string(side);
      run->tally.note(name + " at the stop: MDC " + (seen & 0x10 ? "running and " : "idle and ") +
                      (seen & 0x20 ? "high" : "low") + ", MDIO " + (seen & 0x40 ? "driven" : "released"));
      run->tally.check((seen & 0x70) == 0x70, name + ": MDC must run and be high, and MDIO be driven, when the lock goes");
      run->tally.check((seen & 0x1) == 0, name + ": MDC high " + lost);
      run->tally.check((seen & 0x2) == 0, name + ": MDIO driven by the router " + lost);
      run->tally.check((seen & 0x4) == 0, name + ": MDIO pin low " + lost + " with no slave driving it");
    }
  };
}

void plan_core_reset(double hold_us, unsigned accesses, int pll = -1) {
  for (unsigned access = 0; access < accesses; access++)
    write(kDispLow, int(0x1000 + access));
  if (pll >= 0)
    plan_management_reads(pll);
  step(kSramChecking, 0, 0);
  open_window(Disturbance::core_reset, -1);
  mark([](double now) { run->scoreboard->wipe(now); });
  if (pll < 0) {
    write(kControl, run->control | 1);
  } else {
    // a COUNTER_LOW read that waits for the core when the lock goes must end with the not-ready answer
    write(kCounterSelect, int(unsigned(router::CounterKind::rx_good)));

    // Take the lock 100 ns after the next MDC rise of side 1. The PLL model stops at the reference
    // edge after that, at most 40 ns later, so both MDCs are still in their 222 ns high phase.
    step(kMdcRise, 1, 1, 0xFFFF, 5);
    step(kLockLossIn, pll, 100);
    expect(kCounterLow, 0xFFFF, 0xDEAD, "a COUNTER_LOW read waiting for the core when the PLL lost lock");
    delay_ns(200);
    expect(kStatus, pll == 0 ? 0x2 : 0x4, 0, pll == 0 ? "STATUS.core_pll_locked while the upper-left PLL is unlocked"
                                                       : "STATUS.tx_pll_locked while the upper-right PLL is unlocked");
    if (pll == 0)
      expect(kStatus, 0x8, 0, "STATUS.sram_ready while the upper-left PLL is unlocked");
  }
  expect(kStatus, 0x1, 0, "STATUS.core_ready while the core is held");
  expect(kDispLow, 0xFFFF, 0xDEAD, "a core read while the core is held");
  run->ops.back().limit_us = -1;
  write(kDispLow, 0x7777);
  run->ops.back().limit_us = -1;
  expect(kStatus, 0x10, 0x10, "STATUS.refused after refused accesses");
  if (pll >= 0)
    plan_stopped_hold(pll, hold_us);
  else
    delay_ns(int(hold_us * 1000.0));
  if (pll < 0)
    write(kControl, run->control);
  else
    step(kPllLock, pll, 1);
  poll(kStatus, 0x1, 0x1, 100, "STATUS.core_ready after a core reset");
  if (pll >= 0) {
    expect(kStatus, 0xE, 0xE, "STATUS.core_pll_locked, tx_pll_locked and sram_ready after the PLL locked again");
    check_management_hold(pll, hold_us);
  }

  // the first access after core_ready sees reset state, so nothing was replayed
  expect(kDispLow, 0xFFFF, 0, "DISP_LOW after a core reset, an access before it replayed");
  write(kDispLow, 0x5A5A);
  expect(kDispLow, 0xFFFF, 0x5A5A, "DISP_LOW written just after a core reset");
  expect(kStatus, 0x20, 0x20, "STATUS.core_reset_seen after a core reset");
  write(kStatus, 0x30);
  expect(kStatus, 0x30, 0, "STATUS.refused and core_reset_seen after clearing them");
  expect(kFreeCells, 0xFFFF, int(router::kCells), "FREE_CELLS after a core reset");
  expect_counter(router::CounterKind::rx_good, 0, 0, "RX_GOOD[0] after a core reset with the ports disabled");
  for (unsigned index = 0; index < router::kInterfaces; index++) {
    if (run->records[index].pack() == 0)
      continue;
    write(kRecordIndex, int(index));
    write(kRecordCommand, 2);
    poll(kRecordStatus, 0x1, 0, 50, "RECORD_STATUS.busy after a record read");
    expect(kRecordData + 3, 0xFFFF, 0, "record " + std::to_string(index) + " after a core reset");
    expect(kRecordOuter, 0xFFFF, 0, "RECORD_OUTER of record " + std::to_string(index) + " after a core reset");
    break;
  }
  expect(kOuterTpid, 0xFFFF, kOuterTpidReset, "OUTER_TPID after a core reset");
  if (run->test_case.punt_used)
    plan_punt_registers(true);
  reinstall_tables();
  close_window(Disturbance::core_reset, -1);
  delay_ns(2000);
  step(kSramChecking, 0, 1);
}

// an entry commit cut by an SRAM reset DELAY ns after its command write, then repeated
void plan_entry_cut(int target, int source, int delay) {
  const router::Entry& entry = run->test_case.entries.at(size_t(target));
  uint16_t bucket = *run->model.bucket_of_key(entry.key);
  std::array<uint64_t, router::kEntryWords> target_words = router::entry_words(entry);
  std::array<uint64_t, router::kEntryWords> source_words = router::entry_words(run->test_case.entries.at(size_t(source)));
  Words target_image, source_image, invalid_image;
  for (unsigned word = 0; word < router::kEntryWords; word++) {
    target_image[word] = router::secded_encode(target_words[word]);
    source_image[word] = router::secded_encode(source_words[word]);
    invalid_image[word] = router::secded_encode(word == 1 ? source_words[1] & ~(uint64_t(1) << 63)
                                                          : source_words[word]);
  }
  size_t attempt = run->cuts.size();
  run->cuts.push_back(CutAttempt{});

  // the bucket may hold the old entry, the new one or an invalid word 1 until the repeat has completed
  std::shared_ptr<std::array<size_t, 3>> versions = std::make_shared<std::array<size_t, 3>>();
  step(kSramChecking, 0, 0);
  stage_entry(bucket, source_words);

  // Write the command while the SRAM domain is held, so that its burst follows the release by a
  // fixed time. A reset written after the command comes at the earliest 45 ns after the last write
  // of a burst on an idle bus, so it can never cut one.
  write_control(uint16_t(run->control | 2));
  mark([bucket, versions, target_image, source_image, invalid_image](double now) {
    auto current = run->bucket_current.find(bucket);
    if (current == run->bucket_current.end())
      (*versions)[0] = run->scoreboard->bucket_written(bucket, target_image, -1e300);
    else
      (*versions)[0] = current->second;
    (*versions)[1] = run->scoreboard->bucket_written(bucket, invalid_image, now);
    (*versions)[2] = run->scoreboard->bucket_written(bucket, source_image, now);
    run->scoreboard->bucket_done((*versions)[2], 1e300);
  });
  write(kEntryCommand, 1);
  expect(kEntryStatus, 0x1, 0x1, "ENTRY_STATUS.busy for a command that waits for the SRAM domain");
  step(kSramWrites).with_value = [attempt](int writes) { run->cuts[attempt].writes_before = writes; };

  // release the domain and cut the burst that starts then
  write_control(uint16_t(run->control & ~2));
  delay_ns(delay);
  write_control(uint16_t(run->control | 2));
  step(kSramWrites).with_value = [attempt](int writes) { run->cuts[attempt].writes_at_reset = writes; };
  delay_ns(2000);
  write_control(uint16_t(run->control & ~2));
  poll(kStatus, 0x8, 0x8, 10, "STATUS.sram_ready after an SRAM reset");
  poll(kEntryStatus, 0x1, 0, 10, "ENTRY_STATUS.busy after an SRAM reset");
  read_value(kEntryStatus, [attempt](int status) {
    CutAttempt& cut = run->cuts[attempt];
    cut.status = status;
    int writes = cut.writes_at_reset - cut.writes_before;
    run->cut_landed[std::min(std::max(writes, 0), 7)]++;
    run->tally.note("entry commit cut after " + std::to_string(writes) + " of 7 writes, ENTRY_STATUS " +
                    std::to_string(status));
    if (writes > 0 && writes < 7)
      run->tally.check(status & 2, "ENTRY_STATUS.interrupted clear after a commit cut after " +
                                       std::to_string(writes) + " writes");
  });

  // no valid word 1 over words of two entries
  step(kSramBucket, bucket).with_words = [target_image, source_image](const Words& words) {
    bool invalid = !(words[1].data >> 63 & 1);
    run->tally.check(invalid || words == target_image || words == source_image,
                     "bucket holds a valid word 1 over words of two entries after a cut commit");
  };
  write(kEntryCommand, 1);
  poll(kEntryStatus, 0x1, 0, 10, "ENTRY_STATUS.busy after the repeated commit");
  expect(kEntryStatus, 0x2, 0, "ENTRY_STATUS.interrupted after the repeated commit");
  step(kSramBucket, bucket).with_words = [source_image](const Words& words) {
    run->tally.check(words == source_image, "bucket does not hold the new entry after the repeated commit");
  };
  mark([bucket, versions](double now) {
    run->scoreboard->bucket_done((*versions)[0], now);
    run->scoreboard->bucket_done((*versions)[1], now);
    run->bucket_current[bucket] = (*versions)[2];
  });

  // put the old entry back for the next attempt
  stage_entry(bucket, target_words);
  mark([bucket, target_image, versions](double now) {
    size_t restored = run->scoreboard->bucket_written(bucket, target_image, now);
    run->bucket_current[bucket] = restored;
    (*versions)[0] = restored;
  });
  write(kEntryCommand, 1);
  poll(kEntryStatus, 0x1, 0, 10, "ENTRY_STATUS.busy after restoring the old entry");
  mark([versions](double now) { run->scoreboard->bucket_done((*versions)[2], now); });
  delay_ns(2000);
  step(kSramChecking, 0, 1);
}

// link_up cleared for that long, the charge checked at zero, then set again
void plan_link_drop(unsigned port, int microseconds) {
  uint16_t control = run->model.port_control(port);
  write(kPortControl + int(port), control & ~2);
  auto window = std::make_shared<size_t>();
  mark([port, window](double now) { *window = run->scoreboard->open_window(Disturbance::link_down, int(port), now); });
  delay_ns(microseconds * 1000);
  expect(kPortCharge + int(port), 0x1FF, 0, "PORT_CHARGE of a port whose link is down");
  write(kPortControl + int(port), control);
  mark([window](double now) { run->scoreboard->close_window(*window, now); });
}

// entries of the case in the h2 group of one entry
std::vector<const router::Entry*> group_of(int entry) {
  uint16_t group = router::hash_h2(run->test_case.entries.at(size_t(entry)).key);
  std::vector<const router::Entry*> members;
  for (size_t index = 0; index < run->test_case.entries.size(); index++) {
    if (!run->test_case.uninstalled.count(int(index)) && router::hash_h2(run->test_case.entries[index].key) == group)
      members.push_back(&run->test_case.entries[index]);
  }
  return members;
}

// the displacement entry of a group as the design holds it, and each key's entry in its own bucket
void plan_group_check(int entry) {
  std::vector<const router::Entry*> members = group_of(entry);
  uint16_t group = router::hash_h2(members.front()->key);
  router::Displacement placed = run->model.displacement(group);
  std::string name = "group " + std::to_string(group);
  std::set<uint16_t> hashes_0, buckets;
  for (const router::Entry* member : members) {
    hashes_0.insert(router::hash_h1(member->key, 0));
    buckets.insert(router::bucket_of(member->key, placed));
  }
  char text[200];
  std::snprintf(text, sizeof text, "%s: %zu keys with %zu values of h1_0, select %u, displacement %04x", name.c_str(),
                members.size(), hashes_0.size(), unsigned(placed.select), unsigned(placed.displacement));
  run->tally.note(text);
  run->tally.check(buckets.size() == members.size(), name + ": select " + std::to_string(placed.select) +
                                                         " leaves two keys in one bucket");

  write(kDispIndex, group);
  expect(kDispLow, 0xFFFF, placed.displacement, name + ": DISP_LOW");
  expect(kDispHigh, 0x3, placed.select, name + ": DISP_HIGH.select");
  for (const router::Entry* member : members) {
    uint16_t bucket = router::bucket_of(member->key, placed);
    std::array<uint64_t, router::kEntryWords> words = router::entry_words(*member);
    uint64_t key = member->key;
    step(kSramBucket, bucket).with_words = [bucket, words, key, name](const Words& seen) {
      bool same = true;
      for (unsigned word = 0; word < router::kEntryWords; word++)
        same &= seen[word] == router::secded_encode(words[word]);
      run->tally.check(same && seen[0].data == key && (seen[1].data >> 63 & 1),
                       name + ": bucket " + std::to_string(bucket) + " does not hold its key's valid entry");
    };
  }
}

// Move an h2 group under traffic to another select and displacement by the host procedure of
// Specification, section Installing groups: new buckets first, then the displacement, then the old
// buckets cleared. The model takes the new state at once, because every lookup must hit the same
// entry before, during and after the move.
void plan_group_move(int entry) {
  std::vector<const router::Entry*> members = group_of(entry);
  uint16_t group = router::hash_h2(members.front()->key);
  router::Displacement before = run->model.displacement(group);

  // every bucket in use by an installed key
  router::BucketSet used;
  for (size_t index = 0; index < run->test_case.entries.size(); index++) {
    std::optional<uint16_t> bucket = run->model.bucket_of_key(run->test_case.entries[index].key);
    if (bucket && !run->test_case.uninstalled.count(int(index)))
      used[*bucket] = true;
  }
  std::vector<uint64_t> keys;
  std::vector<uint16_t> old_buckets;
  for (const router::Entry* member : members) {
    keys.push_back(member->key);
    old_buckets.push_back(router::bucket_of(member->key, before));
  }
  std::optional<router::Placement> placement =
      router::place_group(keys, used, (before.select + 1) & 3, uint16_t(run->random()));
  if (!run->tally.check(placement && placement->entry.select != before.select,
                        "group " + std::to_string(group) + " found no placement under another select"))
    return;
  router::Displacement after = placement->entry;
  char text[200];
  std::snprintf(text, sizeof text, "group %u of %zu keys moves from select %u displacement %04x to select %u "
                "displacement %04x", unsigned(group), keys.size(), unsigned(before.select),
                unsigned(before.displacement), unsigned(after.select), unsigned(after.displacement));
  run->tally.note(text);

  // new buckets, then the switch, then the old buckets cleared
  for (size_t index = 0; index < members.size(); index++) {
    std::array<uint64_t, router::kEntryWords> words = router::entry_words(*members[index]);
    commit_entry(placement->buckets[index], words);
    for (unsigned word = 0; word < router::kEntryWords; word++)
      run->model.write_sram(router::sram_address(placement->buckets[index], word), router::secded_encode(words[word]));
  }
  write(kDispIndex, group);
  write(kDispLow, after.displacement);
  mark([group](double now) {
    run->tally.note("group " + std::to_string(group) + " switched at " + std::to_string(now / 1.0e6) + " us");
  });
  write(kDispHigh, after.select);
  run->model.write_displacement(group, after);
  for (uint16_t bucket : old_buckets) {
    commit_entry(bucket, std::array<uint64_t, router::kEntryWords>{});
    for (unsigned word = 0; word < router::kEntryWords; word++)
      run->model.write_sram(router::sram_address(bucket, word), router::secded_encode(0));
  }

  // every port with a stream must still have frames to send, or the move was not made under traffic
  mark([group](double now) {
    const Case& test_case = run->test_case;
    for (unsigned port = 0; port < kPorts; port++) {
      unsigned frames = run->full ? test_case.ports[port].frames_full : test_case.ports[port].frames_short;
      if (test_case.streams[port].empty() || frames == 0)
        continue;
      run->tally.check(run->ports[port].generated < frames,
                       "port " + std::to_string(port) + " sent its last frame before the move of group " +
                           std::to_string(group) + " ended at " + std::to_string(now / 1.0e6) + " us");
    }
  });

  // the old buckets read invalid and the group reads as moved
  for (uint16_t bucket : old_buckets) {
    step(kSramBucket, bucket).with_words = [bucket, group](const Words& seen) {
      run->tally.check(!(seen[1].data >> 63 & 1) && seen[0].data == 0,
                       "group " + std::to_string(group) + ": old bucket " + std::to_string(bucket) +
                           " still holds an entry after the move");
    };
  }
  plan_group_check(entry);
}

// A host-domain reset in mid-traffic, after ACCESSES core writes and with HOLD written to CONTROL
// first. With a delay of 0 or more the reset starts that many ns into a COUNTER_LOW read, which
// waits for the core, and otherwise on an idle bus. The reset clears CONTROL, so every held domain
// is released and its window closes when the reset ends.
void plan_host_reset(uint16_t hold, int delay, unsigned accesses) {
  constexpr int kPulse = 400;
  if (!run->tally.check(accesses > 0, "host_reset needs at least one core write before it"))
    return;
  write(kStatus, 0x30);
  expect(kStatus, 0x30, 0, "STATUS.refused and core_reset_seen cleared before a host reset");
  for (unsigned access = 0; access < accesses; access++)
    write(kDispLow, int(0x3000 + access));

  // hold a receive domain from a gap between frames, as rx_reset does, so that no frame is cut
  for (unsigned port = 0; port < kPorts; port++) {
    if (hold >> (8 + port) & 1)
      step(kWaitReceive, int(port), -1, 0xFFFF, 2000);
  }
  write_control(hold);
  delay_ns(2000);

  // the pulse, on an idle bus or inside a core access
  if (delay >= 0) {
    write(kCounterSelect, int(unsigned(router::CounterKind::rx_good)));
    step(kHostReset, delay, kPulse);
    read_value(kCounterLow, [](int) {});
  } else {
    step(kHostReset, -1, kPulse);
  }
  delay_ns(kPulse + 200);
  uint16_t held = run->control;
  run->control = 0;
  if (held & 2)
    close_window(Disturbance::sram_reset, -1);
  if (held & 4)
    close_window(Disturbance::tx_reset, -1);
  for (unsigned port = 0; port < kPorts; port++) {
    if (held >> (8 + port) & 1)
      close_window(Disturbance::rx_reset, int(port));
  }

  // the first core access after core_ready neither replays nor returns a stale answer
  poll(kStatus, 0x1, 0x1, 10, "STATUS.core_ready after a host reset");
  expect(kDispLow, 0xFFFF, int(0x3000 + accesses - 1), "DISP_LOW as the first access after a host reset");
  write(kDispLow, 0x5A5A);
  expect(kDispLow, 0xFFFF, 0x5A5A, "DISP_LOW written just after a host reset");

  // CONTROL cleared and the held domain released
  expect(kControl, 0xFFFF, 0, "CONTROL after a host reset");
  expect(kStatus, 0x20, 0x20, "STATUS.core_reset_seen after a host reset");
  if (held & 2)
    poll(kStatus, 0x8, 0x8, 10, "STATUS.sram_ready after a host reset released the SRAM domain");
  for (unsigned port = 0; port < kPorts; port++) {
    if (held >> (8 + port) & 1)
      poll(kPortStatus + int(port), 0x4, 0, 10, "PORT_STATUS.rx_in_reset after a host reset released the port");
  }
  write(kStatus, 0x30);
  expect(kStatus, 0x30, 0, "STATUS.refused and core_reset_seen after clearing them");
  if (held & 2) {
    delay_ns(2000);
    step(kSramChecking, 0, 1);
  }
}

// Flip bits of one word of an entry in the SRAM model and in the reference model's image, so that
// every later lookup of the entry is predicted with the error. The case must keep the entry's frames
// away until the flip has been made.
void plan_sram_flip(int entry, unsigned word, const std::vector<long>& bits) {
  std::optional<uint16_t> bucket = run->model.bucket_of_key(run->test_case.entries.at(size_t(entry)).key);
  if (!run->tally.check(bucket && word < router::kEntryWords && !bits.empty(),
                        "sram_flip of entry " + run->test_case.entry_names.at(size_t(entry)) + " has no word to flip"))
    return;
  uint32_t address = router::sram_address(*bucket, word);
  router::Word72 stored = run->model.read_sram(address);
  for (long bit : bits) {
    stored = router::flip_bit(stored, unsigned(bit));
    step(kSramFlip, int(address), int(bit));
  }
  run->model.write_sram(address, stored);
  router::EccResult decoded = router::secded_decode(stored);
  run->tally.note("entry " + run->test_case.entry_names[size_t(entry)] + " word " + std::to_string(word) + ": " +
                  std::to_string(bits.size()) + " bits flipped, " +
                  (decoded.status == router::EccStatus::clean       ? "clean"
                   : decoded.status == router::EccStatus::corrected ? "correctable"
                                                                     : "uncorrectable"));
}

// Flip bits of the cell row that holds a frame's marker while its copies are held, then give the
// scoreboard the damage. The testbench must find exactly one row with the marker.
void plan_buffer_flip(unsigned port, uint32_t number, const std::vector<unsigned>& bits) {
  for (unsigned bit : bits) {
    step(kRowFlip, int(port), int(number), int(bit)).with_value = [port, number, bit](int found) {
      std::string name = "port " + std::to_string(port) + " frame " + std::to_string(number);
      if (run->tally.check(found >= 0, "no single cell row holds the marker of " + name))
        run->tally.note(name + ": bit " + std::to_string(bit) + " of bank " + std::to_string(found / 512) + " row " +
                        std::to_string(found % 512) + " flipped");
    };
  }
  mark([port, number, bits](double) { run->scoreboard->damage_row(port, number, bits); });
}

// one report of a side's management slave
void mdio_report(unsigned side, int what, int argument, std::function<void(int)> action) {
  step(kMdioModel, int(side), what, argument).with_value = std::move(action);
}

// MDIO frame, 20 + 64 x 40 core cycles at 90 MHz (Interface, section PHY management), in ps
constexpr double kMdioFrame = 2580 * 1.0e6 / 90.0;

// times in ps of one side's command write and of the busy reads around the end of its frame
struct MdioTiming {
  double write_begin = 0, write_end = 0;
  double set_end = 0, clear_begin = 0;
  int set_value = 0, clear_value = 0;
};

// read MDIO_COMMAND of a side and keep the value with the time at which the read ended, or for
// the read after the frame the time at which it began
void timed_busy_read(std::shared_ptr<std::array<MdioTiming, 2>> timing, unsigned side, bool after) {
  if (after)
    mark([timing, side](double now) { (*timing)[side].clear_begin = now; });
  read_value(kMdioCommand + int(side), [timing, side, after](int value) {
    (after ? (*timing)[side].clear_value : (*timing)[side].set_value) = value;
  });
  if (!after)
    mark([timing, side](double now) { (*timing)[side].set_end = now; });
}

// MDIO frames started on one side, or on both at once with SIDE 2. Each is checked at the slave,
// which decodes every bit, and through MDIO_COMMAND, MDIO_DATA and IRQ_STATUS.mdio_done.
void plan_mdio(unsigned sides, bool read, unsigned phy, unsigned reg, uint16_t value) {
  std::vector<unsigned> list;
  for (unsigned side = 0; side < 2; side++) {
    if (sides == 2 || sides == side)
      list.push_back(side);
  }
  if (!run->tally.check(!list.empty() && phy < 32 && reg < 32, "MDIO frame on side " + std::to_string(sides) +
                                                                     " to PHY " + std::to_string(phy)))
    return;
  int fields = (read ? 0x4000 : 0) | int(phy << 5) | int(reg);
  auto present = std::make_shared<std::array<int, 2>>();
  auto timing = std::make_shared<std::array<MdioTiming, 2>>();
  for (unsigned side : list) {
    mdio_report(side, kMdioRegister, int(phy << 5 | reg), [present, side](int stored) { (*present)[side] = stored; });
    write(kIrqStatus, 1 << (11 + side));
    if (!read)
      write(kMdioData + int(side), value);
  }

  // start, then check busy and that writes while busy are ignored
  step(kBenchTime, 0);
  for (unsigned side : list) {
    mark([timing, side](double now) { (*timing)[side].write_begin = now; });
    write(kMdioCommand + int(side), 0x8000 | fields);
    mark([timing, side](double now) { (*timing)[side].write_end = now; });
  }
  for (unsigned side : list) {
    std::string name = "MDIO side " + std::to_string(side);
    expect(kMdioCommand + int(side), 0x63FF, 0x2000 | fields, name + ": busy and fields after the start");
    write(kMdioData + int(side), ~value & 0xFFFF);
    write(kMdioCommand + int(side), 0x8000 | (fields ^ 0x43FF));
    expect(kMdioCommand + int(side), 0x63FF, 0x2000 | fields, name + ": fields after a command written while busy");
    if (!read)
      expect(kMdioData + int(side), 0xFFFF, value, name + ": MDIO_DATA after a write while busy");
  }

  // Read busy just before the earliest and just after the latest end of each frame. A frame starts
  // inside its command write, so a read that ends within a frame of the write's beginning must see
  // busy set, and one that begins a frame after the write ended must see it clear. The reads are
  // placed with the longest core access (the wait bound, then A, D1, D2, idle and the wait for an
  // edge), but their own times decide the check, so a misplaced read fails.
  double host_period = 1.0e6 / (run->test_case.host_mhz > 0 ? run->test_case.host_mhz : 50.0);
  double access = (std::ceil(8 * 11.1e3 / host_period) + 5 + 5) * host_period;
  step(kBenchTime, 1, int(std::floor((kMdioFrame - double(list.size()) * access) / 1000.0)));
  for (unsigned side : list)
    timed_busy_read(timing, side, false);
  for (size_t index = 0; index < list.size(); index++) {
    step(kBenchTime, 1, int(std::ceil((kMdioFrame + double(index + 1) * access) / 1000.0)));
    timed_busy_read(timing, list[index], true);
  }
  for (unsigned side : list) {
    std::string name = "MDIO side " + std::to_string(side);
    mark([timing, side, name](double) {
      const MdioTiming& seen = (*timing)[side];
      double set_at = (seen.set_end - seen.write_begin) / 1.0e6, clear_at = (seen.clear_begin - seen.write_end) / 1.0e6;
      char text[240];
      std::snprintf(text, sizeof text, "%s: busy %d in a read ending %.3f us after the command write began, "
                    "frame %.3f us", name.c_str(), (seen.set_value >> 13) & 1, set_at, kMdioFrame / 1.0e6);
      run->tally.note(text);
      run->tally.check(set_at <= kMdioFrame / 1.0e6 && (seen.set_value & 0x2000) != 0, text);
      std::snprintf(text, sizeof text, "%s: busy %d in a read beginning %.3f us after the command write ended, "
                    "frame %.3f us", name.c_str(), (seen.clear_value >> 13) & 1, clear_at, kMdioFrame / 1.0e6);
      run->tally.note(text);
      run->tally.check(clear_at >= kMdioFrame / 1.0e6 && (seen.clear_value & 0x2000) == 0, text);
    });
  }

  // end each frame and its interrupt
  for (unsigned side : list) {
    std::string name = "MDIO side " + std::to_string(side);
    poll(kMdioCommand + int(side), 0x2000, 0, 40, name + ": busy at the end of a frame");
    expect(kIrqStatus, 1 << (11 + side), 1 << (11 + side), name + ": IRQ_STATUS.mdio_done after a frame");
    write(kIrqStatus, 1 << (11 + side));
    expect(kIrqStatus, 1 << (11 + side), 0, name + ": IRQ_STATUS.mdio_done after clearing it");
  }

  // the frame as the slave took it, and the read data and no_response in the registers
  for (unsigned side : list) {
    std::string name = "MDIO side " + std::to_string(side) + (read ? " read" : " write") + " of PHY " +
                       std::to_string(phy) + " register " + std::to_string(reg);
    unsigned count = ++run->mdio_frames[side];
    mdio_report(side, kMdioFrames, 0, [count, name](int frames) {
      run->tally.check(frames == int(count), name + ": slave took " + std::to_string(frames) + " frames, " +
                                                  std::to_string(count) + " started");
    });
    mdio_report(side, kMdioLast, 0, [present, side, read, phy, reg, value, name](int last) {
      int stored = (*present)[side];
      unsigned data = !read ? value : stored < 0 ? 0xFFFFu : unsigned(stored);
      int expected = int((stored >= 0 ? 1u << 27 : 0u) | (read ? 1u << 26 : 0u) | phy << 21 | reg << 16 | data);
      char text[200];
      std::snprintf(text, sizeof text, "%s: slave took %07x as {answered, read, PHY, register, data}, expected %07x",
                    name.c_str(), unsigned(last), unsigned(expected));
      run->tally.check(last == expected, text);
    });
    if (!read)
      continue;
    read_value(kMdioCommand + int(side), [present, side, name](int command) {
      bool answered = (*present)[side] >= 0;
      run->tally.check((command >> 12 & 1) == (answered ? 0 : 1),
                       name + ": no_response reads " + std::to_string(command >> 12 & 1));
    });
    read_value(kMdioData + int(side), [present, side, name](int data) {
      int stored = (*present)[side];
      int expected = stored < 0 ? 0xFFFF : stored;
      char text[200];
      std::snprintf(text, sizeof text, "%s: MDIO_DATA reads %04x, expected %04x", name.c_str(), unsigned(data),
                    unsigned(expected));
      run->tally.note(text);
      run->tally.check(data == expected, text);
    });
  }
}

// the slaves' own checks of every frame, and MDC against 20 core cycles high and 20 low (2.25 MHz)
void plan_mdio_check() {
  constexpr double kHalfPeriod = 20 * 1.0e6 / 90.0;
  constexpr double kTolerance = 500;
  for (unsigned side = 0; side < 2; side++) {
    std::string name = "MDIO side " + std::to_string(side);
    unsigned count = run->mdio_frames[side];
    mdio_report(side, kMdioViolations, 0, [name](int violations) {
      run->tally.check(violations == 0, name + ": " + std::to_string(violations) + " frame rule violations at the slave");
    });
    mdio_report(side, kMdioFrames, 0, [name, count](int frames) {
      run->tally.check(count > 0 && frames == int(count), name + ": slave took " + std::to_string(frames) +
                                                              " frames, " + std::to_string(count) + " started");
    });
    auto figures = std::make_shared<std::array<int, 6>>();
    for (int what = 0; what < 6; what++) {
      mdio_report(side, kMdioHighMin + what, 0, [figures, what, name, kHalfPeriod](int figure) {
        (*figures)[size_t(what)] = figure;
        if (what < 5)
          return;
        const char* parts[3] = {"MDC high", "MDC low", "first bit before MDC rises"};
        for (unsigned part = 0; part < 3; part++) {
          double shortest = (*figures)[2 * part], longest = (*figures)[2 * part + 1];
          char text[200];
          std::snprintf(text, sizeof text, "%s: %s %.1f to %.1f ns, %.1f ns required", name.c_str(), parts[part],
                        shortest / 1000.0, longest / 1000.0, kHalfPeriod / 1000.0);
          run->tally.note(text);
          run->tally.check(shortest >= kHalfPeriod - kTolerance && longest <= kHalfPeriod + kTolerance, text);
        }
        char text[120];
        std::snprintf(text, sizeof text, "%s: MDC at %.3f to %.3f MHz", name.c_str(),
                      1.0e6 / double((*figures)[1] + (*figures)[3]), 1.0e6 / double((*figures)[0] + (*figures)[2]));
        run->tally.note(text);
      });
    }
  }
}

// what an entry read of a bucket must stage: corrected words, an uncorrectable word as read
struct ReadBack {
  std::array<uint64_t, router::kEntryWords> words{};
  bool corrected = false;
  bool uncorrectable = false;
  unsigned corrected_words = 0;
};

ReadBack read_back(uint16_t bucket) {
  ReadBack back;
  for (unsigned word = 0; word < router::kEntryWords; word++) {
    router::Word72 stored = run->model.read_sram(router::sram_address(bucket, word));
    router::EccResult decoded = router::secded_decode(stored);
    back.words[word] = decoded.status == router::EccStatus::uncorrectable ? stored.data : decoded.data;
    back.corrected |= decoded.status == router::EccStatus::corrected;
    back.uncorrectable |= decoded.status == router::EccStatus::uncorrectable;
    back.corrected_words += decoded.status == router::EccStatus::corrected;
  }
  return back;
}

// Fill the staging with the complement of what the read must bring, so that a word that the read
// leaves alone shows, then stage the bucket.
void stage_complement(uint16_t bucket, const ReadBack& back) {
  std::array<uint64_t, router::kEntryWords> words{};
  for (unsigned word = 0; word < router::kEntryWords; word++)
    words[word] = ~back.words[word];
  stage_entry(bucket, words);
}

// the flags, the six staged words and the bucket after a read, and the corrected words counted
void expect_read_back(uint16_t bucket, const ReadBack& back, const std::string& name) {
  expect(kEntryStatus, 0xF, (back.uncorrectable ? 4 : 0) | (back.corrected ? 8 : 0),
         name + ": ENTRY_STATUS after the read");
  for (unsigned word = 0; word < router::kEntryWords; word++) {
    for (unsigned part = 0; part < 4; part++) {
      uint16_t value = uint16_t(back.words[word] >> (16 * part));
      run->staging[4 * word + part] = value;
      expect(kEntryWord + int(4 * word + part), 0xFFFF, value,
             name + ": ENTRY_WORD[" + std::to_string(word) + "][" + std::to_string(part) + "]");
    }
  }
  expect(kEntryBucket, 0xFFFF, bucket, name + ": ENTRY_BUCKET after the read");
  run->scoreboard->add_count(router::CounterKind::sram_corrected, 0, back.corrected_words);
}

std::optional<uint16_t> installed_bucket(int entry, const std::string& name) {
  std::optional<uint16_t> bucket = run->model.bucket_of_key(run->test_case.entries.at(size_t(entry)).key);
  run->tally.check(bucket.has_value(), name + " is not installed");
  return bucket;
}

// An entry read of an installed entry, compared word by word with the model's SRAM image, with
// IRQ_STATUS.entry_done set and IRQ_STATUS.ecc set only for an uncorrectable word.
void plan_entry_read(int entry) {
  std::string name = "entry read of " + run->test_case.entry_names.at(size_t(entry));
  std::optional<uint16_t> bucket = installed_bucket(entry, name);
  if (!bucket)
    return;
  ReadBack back = read_back(*bucket);
  stage_complement(*bucket, back);
  write(kIrqStatus, 0x300);
  write(kEntryCommand, 2);
  poll(kEntryStatus, 0x1, 0, 1, name + ": busy 1 us after the command");
  expect(kIrqStatus, 0x300, 0x200 | (back.uncorrectable ? 0x100 : 0), name + ": IRQ_STATUS.entry_done and ecc");
  write(kIrqStatus, 0x300);
  expect_read_back(*bucket, back, name);
}

// An entry read written while the SRAM domain is held waits with busy set. A staging write and a
// commit written meanwhile must be ignored, and the read runs after the release.
void plan_entry_read_held(int entry) {
  std::string name = "held entry read of " + run->test_case.entry_names.at(size_t(entry));
  std::optional<uint16_t> bucket = installed_bucket(entry, name);
  if (!bucket)
    return;
  ReadBack back = read_back(*bucket);
  auto writes = std::make_shared<int>();
  step(kSramChecking, 0, 0);
  stage_complement(*bucket, back);
  write_control(uint16_t(run->control | 2));
  write(kEntryCommand, 2);
  delay_ns(1000);
  expect(kEntryStatus, 0x1, 0x1, name + ": busy while the SRAM domain is held");
  write(kEntryBucket, *bucket ^ 1);
  write(kEntryCommand, 1);
  step(kSramWrites).with_value = [writes](int count) { *writes = count; };
  write_control(uint16_t(run->control & ~2));
  poll(kStatus, 0x8, 0x8, 10, name + ": STATUS.sram_ready after the release");
  poll(kEntryStatus, 0x1, 0, 1, name + ": busy 1 us after the release");
  expect_read_back(*bucket, back, name);
  step(kSramWrites).with_value = [writes, name](int count) {
    run->tally.check(count == *writes, name + ": " + std::to_string(count - *writes) +
                                           " SRAM writes from a commit written while busy");
  };
  delay_ns(2000);
  step(kSramChecking, 0, 1);
}

// An entry read cut by an SRAM reset DELAY ns after the release that starts it. The read must start
// again from word 0 at the next release and stage all six words.
void plan_entry_read_cut(int entry, int delay) {
  std::string name = "entry read of " + run->test_case.entry_names.at(size_t(entry)) + " cut " +
                     std::to_string(delay) + " ns after the release";
  std::optional<uint16_t> bucket = installed_bucket(entry, name);
  if (!bucket)
    return;
  ReadBack back = read_back(*bucket);
  auto reads = std::make_shared<std::array<int, 3>>();
  run->read_cuts++;
  step(kSramChecking, 0, 0);
  stage_complement(*bucket, back);
  write_control(uint16_t(run->control | 2));
  write(kEntryCommand, 2);
  step(kSramReads).with_value = [reads](int count) { (*reads)[0] = count; };

  // Release and cut. The reads of the cut attempt are counted at the end of the hold, because a
  // read already launched still reaches the pins after the CONTROL write.
  write_control(uint16_t(run->control & ~2));
  delay_ns(delay);
  write_control(uint16_t(run->control | 2));
  delay_ns(2000);
  step(kSramReads).with_value = [reads](int count) { (*reads)[1] = count; };
  read_value(kEntryStatus, [reads, name](int status) {
    int words = (*reads)[1] - (*reads)[0];
    (*reads)[2] = status & 1;
    run->read_cut_landed[size_t(std::min(std::max(words, 0), 7))]++;
    run->tally.note(name + ": " + std::to_string(words) + " words read before the reset, busy " +
                    std::to_string(status & 1));
    run->tally.check(words >= 0 && words <= 6, name + ": " + std::to_string(words) + " reads of one entry read");
    if (words < 6)
      run->tally.check(status & 1, name + ": busy clear after " + std::to_string(words) + " words");
  });

  // a read still busy runs again whole from word 0, and one that had ended reads nothing more
  write_control(uint16_t(run->control & ~2));
  poll(kStatus, 0x8, 0x8, 10, name + ": STATUS.sram_ready after the release");
  poll(kEntryStatus, 0x1, 0, 1, name + ": busy 1 us after the release");
  step(kSramReads).with_value = [reads, name](int count) {
    int after = count - (*reads)[1];
    run->tally.check(after == ((*reads)[2] ? 6 : 0), name + ": " + std::to_string(after) +
                                                         " words read after the release, busy " +
                                                         std::to_string((*reads)[2]) + " before it");
  };
  expect_read_back(*bucket, back, name);
  delay_ns(2000);
  step(kSramChecking, 0, 1);
}

// CONTROL.rx_reset of a port set in the gap before a preamble and held while the SFD of that frame
// waits in the PHY model, then released with the SFD placed OFFSET receive cycles after the first
// cycle without rx_reset (-1: in the last cycle with it). With BARE the preamble is left out, so
// RX_DV rises with the SFD, and otherwise the preamble runs on across the release. A frame whose SFD
// reached the MAC at or after the release must be received, and one before it must be ignored
// uncounted. An SFD before the release can land a cycle late, when the request falls too close to a
// receive edge, so that placement is tried again on later frames, up to four times in all.
void plan_rx_place(unsigned port, int offset, bool bare, int hold_ns, int attempt = 1) {
  constexpr int kAttempts = 4;
  auto number = std::make_shared<int>(-1);
  step(kWaitReceive, int(port), -1, 0xFFFF, 2000);
  step(kPlaceSfd, int(port), offset, bare ? 1 : 0);
  write_control(uint16_t(run->control | (0x100 << port)));
  expect(kPortStatus + int(port), 0x4, 0x4, "PORT_STATUS.rx_in_reset while CONTROL.rx_reset is set");
  delay_ns(hold_ns);
  write_control(uint16_t(run->control & ~(0x100 << port)));
  step(kPlacedFrame, int(port), 0, 0xFFFF, 20).with_value = [number](int value) { *number = value; };
  step(kPlacedOffset, int(port)).with_value = [port, offset, bare, hold_ns, attempt, number](int measured) {
    std::string label = "port " + std::to_string(port) + " frame " + std::to_string(*number) + ": SFD " +
                        std::to_string(measured) + " receive cycles after the first cycle out of reset, " +
                        (bare ? "RX_DV low before it" : "preamble across the release") + ", placed at " +
                        std::to_string(offset);
    run->tally.note(label);
    bool late = offset < 0 && measured == offset + 1;
    if (!run->tally.check(*number >= 0 && (measured == offset || late), label))
      return;
    run->scoreboard->place_frame(port, uint32_t(*number), measured >= 0);
    if (late && attempt < kAttempts)
      plan_rx_place(port, offset, bare, hold_ns, attempt + 1);
    else if (late)
      run->tally.check(false, "port " + std::to_string(port) + ": no SFD landed at " + std::to_string(offset) +
                                  " in " + std::to_string(kAttempts) + " attempts");
  };
}

// steps on the receive side of the PHY models for the cut and hold cases
enum ReceiveStep { kMarkFrame = 40, kWaitMarkedEnd = 41, kFramesEnded = 42 };

// A CONTROL write and the reset synchronizer take at most 400 ns at a 10 MHz host clock, so a receive
// reset written this many bytes before the end of a frame still finds the frame under way.
constexpr long kCutMargin = 100;

// The cut ports of a case have gaps of 300 bytes (2.4 us). A release within 1 us of the end of the cut
// frame, and 100 ns of host write, then ends the receive window more than 1 us before the next frame
// begins, so the scoreboard gives that frame no way of being lost.
constexpr int kReleaseLateNs = 1000;

// Mark the frame on a port's pins where a receive reset is about to cut it, and give it to the
// scoreboard as aborted. It must be at least FIRST bytes in, so that the parser holds it, and MARGIN
// bytes short of its end, so that the reset lands before the frame ends.
void plan_cut_frame(unsigned port, long first, long margin, const std::string& route) {
  step(kMarkFrame, int(port)).with_value = [port, first, margin, route](int position) {
    std::string name = "port " + std::to_string(port);
    if (!run->tally.check(position >= 0 && position % 4096 > 8, name + ": " + route + " found no frame under way"))
      return;
    uint32_t number = uint32_t(position / 4096);
    long byte = long(position % 4096) - 9;
    long length = long(run->scoreboard->frame_length(port, number));
    std::string label = name + " frame " + std::to_string(number) + " cut by " + route + " at byte " +
                        std::to_string(byte) + " of " + std::to_string(length);
    run->tally.note(label);
    if (run->tally.check(byte >= first && byte + margin <= length,
                         label + ", outside bytes " + std::to_string(first) + " to " + std::to_string(length - margin)))
      run->scoreboard->abort_frame(port, number, true);
  };
}

// the ports of an rx_cut or rx_clock_cut, each pair PORT BYTE, the first byte at 0 or more
bool cut_ports(const std::vector<long>& pairs, std::vector<unsigned>& ports, const std::string& kind) {
  unsigned seen = 0;
  bool good = pairs.size() % 2 == 0 && !pairs.empty() && pairs[1] >= 0;
  for (size_t pair = 0; good && pair < pairs.size(); pair += 2) {
    good = pairs[pair] >= 0 && pairs[pair] < long(kPorts) && !(seen >> pairs[pair] & 1);
    seen |= 1u << (pairs[pair] & 7);
    ports.push_back(unsigned(pairs[pair] & 7));
  }
  return run->tally.check(good, kind + " takes pairs of port and byte, each port once, the first byte 0 or more");
}

// CONTROL.rx_reset set in mid-frame on several ports. Each pair PORT BYTE waits until its port shows
// frame byte BYTE, and a pair with BYTE -1 joins the CONTROL write of the pair before it wherever its
// frame stands. The holds overlap, and each port is released in the gap just after the frame that was
// cut, in the order of the pairs, so that its next frame is received whole.
void plan_rx_cut(const std::vector<long>& pairs) {
  std::vector<unsigned> ports;
  if (!cut_ports(pairs, ports, "rx_cut"))
    return;
  uint16_t bits = 0;
  for (size_t pair = 0; pair < ports.size(); pair++) {
    if (pairs[2 * pair + 1] >= 0)
      step(kWaitReceive, int(ports[pair]), int(8 + pairs[2 * pair + 1]), 0xFFFF, 2000);
    bits |= uint16_t(0x100 << ports[pair]);
    if (pair + 1 < ports.size() && pairs[2 * pair + 3] < 0)
      continue;

    // every port of this write where the write finds it, then the write
    for (unsigned port = 0; port < kPorts; port++) {
      if (bits >> (8 + port) & 1 && !(run->control >> (8 + port) & 1))
        plan_cut_frame(port, kResetAbortByte, kCutMargin, "CONTROL.rx_reset");
    }
    write_control(uint16_t(run->control | bits));
  }
  for (unsigned port : ports)
    expect(kPortStatus + int(port), 0x4, 0x4, "PORT_STATUS.rx_in_reset while CONTROL.rx_reset is set");

  // release each port when its cut frame has ended
  for (unsigned port : ports) {
    step(kWaitMarkedEnd, int(port), 0, 0xFFFF, 2000).with_value = [port](int late) {
      std::string label = "port " + std::to_string(port) + ": released " + std::to_string(late) +
                          " ns after its cut frame ended";
      run->tally.note(label);
      run->tally.check(late >= 0 && late <= kReleaseLateNs, label + ", not in the gap just after it");
    };
    write_control(uint16_t(run->control & ~(0x100 << port)));
  }
  for (unsigned port : ports)
    poll(kPortStatus + int(port), 0x4, 0, 10, "PORT_STATUS.rx_in_reset after CONTROL.rx_reset is cleared");
}

// The receive clocks of several ports stopped in mid-frame, each for the same time. Each pair PORT BYTE
// waits until its port shows frame byte BYTE, and a pair with BYTE -1 stops with the pair before it. Each
// lost clock resets its receive domain and takes the port down, and the clock returns in the background.
void plan_rx_clock_cut(int hold_ns, const std::vector<long>& pairs) {
  std::vector<unsigned> ports;
  if (!cut_ports(pairs, ports, "rx_clock_cut"))
    return;
  auto first_stop = std::make_shared<double>(-1);
  for (size_t pair = 0; pair < ports.size(); pair++) {
    unsigned port = ports[pair];
    if (pairs[2 * pair + 1] >= 0)
      step(kWaitReceive, int(port), int(8 + pairs[2 * pair + 1]), 0xFFFF, 2000);
    plan_cut_frame(port, kStopAbortByte, 1, "a lost receive clock");
    step(kPauseClock, int(port), hold_ns);
    mark([port, hold_ns, first_stop](double now) {
      double end = now + (hold_ns + 1000) * 1000.0;
      run->scoreboard->close_window(run->scoreboard->open_window(Disturbance::rx_reset, int(port), now), end);
      run->scoreboard->close_window(run->scoreboard->open_window(Disturbance::link_down, int(port), now), end);
      if (*first_stop < 0)
        *first_stop = now;
    });
  }

  // every clock counts as lost 1.3 us after the last stop, while the first is still stopped
  step(kBenchTime, 0);
  delay_ns(1300);
  for (unsigned port : ports) {
    expect(kPortStatus + int(port), 0x5, 0x4, "PORT_STATUS.rx_clock and rx_in_reset 1.3 us after RXC stopped");
    expect(kIrqStatus, 1 << port, 1 << port, "IRQ_STATUS.rx_clock_lost after RXC stopped");
  }
  mark([first_stop, hold_ns](double now) {
    double spread = now - *first_stop;
    run->tally.check(spread < hold_ns * 1000.0, "the lost clocks were read until " +
                                                    std::to_string(int(spread / 1000.0)) +
                                                    " ns after the first stop, when its clock had returned");
  });

  // every clock back and its domain released 1 us after the last one returned
  step(kBenchTime, 1, hold_ns + 1000);
  unsigned lost = 0;
  for (unsigned port : ports) {
    expect(kPortStatus + int(port), 0x5, 0x1, "PORT_STATUS.rx_clock and rx_in_reset 1 us after RXC returned");
    lost |= 1u << port;
  }
  write(kIrqStatus, int(lost));
  expect(kIrqStatus, int(lost), 0, "IRQ_STATUS.rx_clock_lost after clearing it");
}

// Frames that a receive FIFO stores while lookups wait: the parser holds one frame, and the FIFO 31 or
// 32 frames of 16 words, 31 with the RTL's room rule (two places kept) and 32 with one place kept for the
// status word. One frame may end just after the reset with its lookup already granted, and one may end
// just after the release with the FIFO still full.
constexpr int kHeldFewest = 32, kHeldMost = 33;

// The frames held in the eight ports leave at one lookup per 7.6 core cycles after the release, 8 x 33
// in 22.3 us, and each parser counts a drop when it reaches the status word, so RX_OVERFLOW is read
// this long after the release.
constexpr int kHeldDrainNs = 40000;

// CONTROL.sram_reset held for a set time under traffic, long enough for the receive FIFOs to fill.
// Lookups outstanding at the reset may miss and new ones wait, so a frame that ends within 1 us of the
// reset may miss, and one that ends from then to shortly after the release may meet a full FIFO and be
// dropped in RX_OVERFLOW. Once the held frames have drained, the rise of RX_OVERFLOW since the read
// after the previous hold must lie within what the frames that ended during this hold leave for it.
void plan_sram_hold(int hold_ns) {
  auto ended = std::make_shared<std::array<std::array<int, 2>, kPorts>>();
  auto windows = std::make_shared<std::array<size_t, 2>>();
  auto started = std::make_shared<double>();
  step(kSramChecking, 0, 0);
  mark([windows, started](double now) {
    *started = now;
    (*windows)[0] = run->scoreboard->open_window(Disturbance::sram_reset, -1, now);
    (*windows)[1] = run->scoreboard->open_window(Disturbance::rx_overflow, -1, now + 1.0e6);
  });
  run->control = uint16_t(run->control | 2);
  write(kControl, run->control);
  step(kBenchTime, 0);
  for (unsigned port = 0; port < kPorts; port++)
    step(kFramesEnded, int(port)).with_value = [ended, port](int count) { (*ended)[port][0] = count; };
  delay_ns(500);
  expect(kStatus, 0x8, 0, "STATUS.sram_ready while the SRAM domain is held");
  mark([windows, started](double) { run->scoreboard->close_window((*windows)[0], *started + 1.0e6); });

  // release, then the held lookups are made and the FIFOs drain
  step(kBenchTime, 1, hold_ns);
  for (unsigned port = 0; port < kPorts; port++)
    step(kFramesEnded, int(port)).with_value = [ended, port](int count) { (*ended)[port][1] = count; };
  run->control = uint16_t(run->control & ~2);
  write(kControl, run->control);
  mark([windows, started](double now) {
    run->scoreboard->close_window((*windows)[1], now);
    char text[120];
    std::snprintf(text, sizeof text, "SRAM domain held from %.3f to %.3f us", *started / 1.0e6, now / 1.0e6);
    run->tally.note(text);
  });
  poll(kStatus, 0x8, 0x8, 10, "STATUS.sram_ready after the SRAM hold");
  delay_ns(2000);
  step(kSramChecking, 0, 1);

  // rise of RX_OVERFLOW of every port against the frames that ended during the hold
  step(kBenchTime, 1, hold_ns + kHeldDrainNs);
  for (unsigned port = 0; port < kPorts; port++) {
    read_counter(router::CounterKind::rx_overflow, port, [ended, port](long total) {
      long count = total - run->overflow_read[port];
      run->overflow_read[port] = total;
      int frames = (*ended)[port][1] - (*ended)[port][0];
      long low = std::max(0, frames - kHeldMost - 1), high = std::max(0, frames - kHeldFewest + 1);
      char text[200];
      std::snprintf(text, sizeof text, "port %u: RX_OVERFLOW up %ld to %ld after a hold in which %d frames ended, %ld "
                                       "to %ld allowed", port, count, total, frames, low, high);
      run->tally.note(text);
      run->tally.check(count >= low && count <= high && high > 0, text);
    });
  }
}

// A record read, a change of at most one field and a commit, as a host changes one setting. The read
// must fill RECORD_DATA with the active record, its reserved bits 8:0 zero, and RECORD_OUTER with the
// interface's own outer part, and leave OUTER_TPID as it was. Only the data words that the change
// alters are written before the commit, so the commit takes the outer part that the read brought.
void plan_record_edit(unsigned index, const std::string& field, long value) {
  std::string name = "record " + std::to_string(index);
  router::InterfaceRecord record = run->records[index];
  record.reserved = 0;
  router::OuterTag outer = run->outer[index];
  uint64_t before = record.pack();
  write(kRecordIndex, int(index));
  write(kRecordCommand, 2);
  poll(kRecordStatus, 0x1, 0, 50, name + ": RECORD_STATUS.busy after a read");
  for (unsigned part = 0; part < 4; part++)
    expect(kRecordData + int(part), 0xFFFF, int(uint16_t(before >> (16 * part))),
           name + ": RECORD_DATA[" + std::to_string(part) + "] after a read");
  expect(kRecordOuter, 0xFFFF, outer.pack(), name + ": RECORD_OUTER after a read");
  expect(kOuterTpid, 0xFFFF, run->tpid_staged, name + ": OUTER_TPID after a record read");

  // change one field
  if (field == "port")
    record.port = uint8_t(value & 7);
  else if (field == "vlan")
    record.vlan = uint16_t(value & 0xFFF);
  else if (field == "tag")
    record.tag_out = value != 0;
  else if (field == "ttl")
    record.ttl_threshold = uint8_t(value);
  else if (field == "mtu")
    record.mtu = uint16_t(value & 0x3FFF);
  else if (field == "boundary")
    record.boundary = uint16_t(value);
  uint64_t after = record.pack();
  for (unsigned part = 0; part < 4; part++) {
    if (uint16_t(after >> (16 * part)) != uint16_t(before >> (16 * part)))
      write(kRecordData + int(part), int(uint16_t(after >> (16 * part))));
  }

  // commit with the outer part as read
  router::RecordTable table = run->records;
  table[index] = record;
  OuterTable outers = run->outer;
  uint16_t tpid = run->tpid_staged;
  auto version = std::make_shared<size_t>();
  mark([table, outers, tpid, version](double now) {
    *version = run->scoreboard->record_written(table, outers, tpid, now);
  });
  write(kRecordCommand, 1);
  poll(kRecordStatus, 0x1, 0, 300, name + ": RECORD_STATUS.busy after a commit of a changed record");
  mark([version](double now) { run->scoreboard->record_done(*version, now); });
  take_commit(index, record, outer);
  run->tally.note(name + (field.empty() ? " read and committed again" : " read and committed with " + field + " " +
                                                                            std::to_string(value)));
}

// A host that reads the punt store: PUNT_STATUS polled, each ready frame read whole or, every
// discard_every frames, its first halfwords read and the rest discarded. A drain reads until the
// level is 0.
struct PuntReader {
  double deadline = 0;
  int gap_ns = 500;
  int discard_every = 0;
  bool drain = false;
  unsigned frames = 0;
  double start = 0;
  std::vector<uint16_t> halfwords;
};

void punt_poll(std::shared_ptr<PuntReader> reader);

void punt_take(std::shared_ptr<PuntReader> reader) {
  reader->halfwords.clear();
  for (int half = 0; half < 2; half++)
    read_value(kPuntData, [reader](int value) { reader->halfwords.push_back(uint16_t(value)); });
  mark([reader](double) {
    uint32_t descriptor = uint32_t(reader->halfwords.at(0)) << 16 | reader->halfwords.at(1);
    unsigned reads = 2 + ((descriptor & 0x7FF) + 1) / 2;
    reader->frames++;
    bool discard = reader->discard_every > 0 && reader->frames % unsigned(reader->discard_every) == 0;
    unsigned planned = discard ? std::min(reads, kPuntPrefix) : reads;
    for (unsigned half = 2; half < planned; half++)
      read_value(kPuntData, [reader](int value) { reader->halfwords.push_back(uint16_t(value)); });
    if (discard)
      write(kPuntCommand, 1);
    mark([reader, discard, reads](double now) {
      run->scoreboard->punt_read(reader->halfwords, !discard || reader->halfwords.size() == reads, reader->start, now);
      punt_poll(reader);
    });
  });
}

void punt_poll(std::shared_ptr<PuntReader> reader) {
  mark([reader](double now) { reader->start = now; });
  read_value(kPuntStatus, [reader](int status) {
    // Take no new frame after the deadline, because the actions after this one wait for the reader
    // and a store that keeps filling would hold them back until the traffic has ended.
    if (status & 0x8000 && (reader->drain || run->now < reader->deadline)) {
      punt_take(reader);
      return;
    }
    if (reader->drain && (status & 0xFFF) == 0) {
      run->tally.note("punt store empty after " + std::to_string(reader->frames) + " frames read in the drain");
      return;
    }
    if (run->now >= reader->deadline) {
      if (reader->drain)
        run->tally.check(false, "punt store level " + std::to_string(status & 0xFFF) + " never fell to 0 in the drain");
      else
        run->tally.note("punt reader stops after " + std::to_string(reader->frames) + " frames");
      return;
    }
    delay_ns(reader->gap_ns);
    punt_poll(reader);
  });
}

void plan_punt_read(double duration_us, int gap_ns, int discard_every, bool drain) {
  auto reader = std::make_shared<PuntReader>();
  reader->gap_ns = gap_ns;
  reader->discard_every = discard_every;
  reader->drain = drain;
  mark([reader, duration_us](double now) { reader->deadline = now + duration_us * 1.0e6; });
  punt_poll(reader);
}

// The bytes of an inject frame: an IGMPv2 general query with the Router Alert option, the inject's
// number in its identification, and a pattern from byte 60 that never holds the marker byte.
Bytes inject_bytes(unsigned length, unsigned number) {
  Bytes bytes = {0x01, 0x00, 0x5E, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x08, 0x00,
                 0x46, 0xC0, 0x00, 0x20, uint8_t(number >> 8), uint8_t(number), 0x00, 0x00, 0x01, 0x02,
                 0x00, 0x00, 0xC0, 0x00, 0x02, 0x01, 0xE0, 0x00, 0x00, 0x01, 0x94, 0x04, 0x00, 0x00,
                 0x11, 0x64, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00};
  uint16_t header = router::ipv4_checksum(&bytes[14], 24);
  bytes[24] = uint8_t(header >> 8);
  bytes[25] = uint8_t(header);
  uint16_t message = router::ipv4_checksum(&bytes[38], 8);
  bytes[40] = uint8_t(message >> 8);
  bytes[41] = uint8_t(message);
  while (bytes.size() < 60)
    bytes.push_back(0);
  while (bytes.size() < length)
    bytes.push_back(uint8_t((bytes.size() * 3 + number) % 0x70));
  bytes.resize(length);
  return bytes;
}

// Write an inject frame and send it to the ports of the mask, each share given to the scoreboard.
void plan_inject_send(unsigned ports, unsigned length, unsigned dropped, unsigned maybe, bool again = false) {
  // the buffer keeps its frame, so a send again writes only the mask and the command
  if (!again || run->inject_buffer.empty()) {
    run->inject_buffer = inject_bytes(length, run->injects++);
    write(kInjectLength, int(length));
    for (size_t byte = 0; byte < run->inject_buffer.size(); byte += 2)
      write(kInjectData, int(run->inject_buffer[byte]) << 8 |
                             (byte + 1 < run->inject_buffer.size() ? run->inject_buffer[byte + 1] : 0));
  }
  Bytes bytes = run->inject_buffer;
  length = unsigned(bytes.size());
  write(kInjectPorts, int(ports));
  run->inject_length = length;
  run->inject_ports = ports;
  Bytes frame = router::inject_frame(bytes);
  mark([ports, frame, dropped, maybe](double now) {
    run->inject_shares.clear();
    for (unsigned port = 0; port < kPorts; port++) {
      if (ports >> port & 1)
        run->inject_shares.push_back({port, run->scoreboard->inject_sent(port, frame, now, (dropped | maybe) >> port & 1)});
    }
  });
  write(kInjectCommand, 1);
}

// Wait for the last send to end and check its dropped ports and aborted flag (-1 for either).
void plan_inject_check(unsigned dropped, unsigned maybe, int aborted, int limit_us) {
  poll(kInjectStatus, 0x1, 0, limit_us, "INJECT_STATUS.busy after a send");
  read_value(kInjectStatus, [dropped, maybe, aborted](int status) {
    unsigned seen = unsigned(status) >> 8 & 0xFF;
    char text[160];
    std::snprintf(text, sizeof text, "INJECT_STATUS %04x after a send, dropped ports %02x required, %02x allowed",
                  unsigned(status) & 0xFFFF, dropped, dropped | maybe);
    run->tally.note(text);
    run->tally.check((seen & dropped) == dropped && (seen & ~(dropped | maybe)) == 0, text);
    if (aborted >= 0)
      run->tally.check((status >> 1 & 1) == aborted, std::string(text) + ", aborted must read " + std::to_string(aborted));
    // judge each share by the masks of this check, which a send without a wait leaves to it
    for (const auto& share : run->inject_shares)
      run->scoreboard->inject_settled(share.second, seen >> share.first & 1, (dropped | maybe) >> share.first & 1,
                                      run->now);
  });
}

// every register of the control-plane path against what the host last wrote, or the reset values
void plan_punt_registers(bool after_core_reset) {
  for (unsigned port = 0; port < kPorts; port++) {
    std::string name = "[" + std::to_string(port) + "]";
    expect(kPuntControl + int(port), 0x7, after_core_reset ? 0 : run->model.punt_control(port), "PUNT_CONTROL" + name);
    expect(kPuntRate + int(port), 0xF,
           after_core_reset ? int(router::kPuntRateReset) : int(run->model.handoff().policer(port).rate()),
           "PUNT_RATE" + name);
    expect(kPuntBurst + int(port), 0xFF,
           after_core_reset ? int(router::kPuntBurstReset) : int(run->model.handoff().policer(port).burst()),
           "PUNT_BURST" + name);
  }
  if (after_core_reset) {
    expect(kPuntStatus, 0xFFFF, 0, "PUNT_STATUS after a core reset");
    expect(kPuntData, 0xFFFF, 0, "PUNT_DATA with no frame ready after a core reset");
    expect(kInjectStatus, 0xFFFF, 0, "INJECT_STATUS after a core reset");
    run->inject_length = 0;
    run->inject_ports = 0;
    run->inject_buffer.clear();
  } else {
    expect(kInjectStatus, 0x1, 0, "INJECT_STATUS.busy");
  }
  expect(kInjectLength, 0x7FF, int(run->inject_length), "INJECT_LENGTH");
  expect(kInjectPorts, 0xFF, int(run->inject_ports), "INJECT_PORTS");
}

// Two commits of one record behind a full queue, the second one timed. The first is written as soon as
// the port's reader takes its first word for interface LEG, because the transmit FIFO then holds only
// the copies queued ahead of that word. It makes the epoch of every queued copy inactive, so the second
// commit must wait until they have all been released.
void plan_record_wait(const HostAction& action, unsigned inject_length = 0) {
  unsigned port = unsigned(action.values.at(0));
  unsigned leg = unsigned(action.values.at(1));
  double limit_us = double(action.values.at(2));
  long least_cells = action.values.at(3);
  long least_words = action.values.at(4);
  unsigned index = unsigned(action.values.at(5));
  std::string name = "port " + std::to_string(port);
  router::RecordTable table = run->records;
  table[index] = action.record;
  OuterTable outer = run->outer;
  outer[index] = action.outer;
  uint16_t tpid = run->tpid_staged;

  // stage the record before the wait
  stage_record(index, action.record, action.outer);
  auto taken = std::make_shared<double>(0);
  step(kWordTaken, int(port), int(leg), 0xFFFF, 2000).at_time = [taken](double now) { *taken = now; };

  // read the charge, all of it in the epoch that the first commit makes inactive
  auto fill = std::make_shared<std::array<int, 3>>();
  read_value(kPortCharge + int(port), [fill](int value) { (*fill)[0] = value & 0x1FF; });

  // With inject, a query goes to the port before the first commit and is waited for, so that the
  // timed commit is written with no inject in progress.
  if (inject_length) {
    plan_inject_send(1u << port, inject_length, 0, 0);
    plan_inject_check(0, 0, 0, 50);
  }

  // commit once, with no copy of the inactive epoch left
  auto first = std::make_shared<size_t>();
  mark([table, outer, tpid, first](double now) { *first = run->scoreboard->record_written(table, outer, tpid, now); });
  write(kRecordCommand, 1);
  poll(kRecordStatus, 0x1, 0, 50, name + ": RECORD_STATUS.busy of a commit whose inactive epoch is empty");
  mark([first](double now) { run->scoreboard->record_done(*first, now); });
  take_commit(index, action.record, action.outer);

  // read the transmit FIFO and stage levels
  step(kTransmitWords, int(port), 0).with_value = [fill](int value) { (*fill)[1] = value; };
  step(kTransmitWords, int(port), 1).with_value = [fill](int value) { (*fill)[2] = value; };

  // commit again and time it from the command write to the end of the read that shows busy clear
  auto second = std::make_shared<size_t>();
  auto written = std::make_shared<double>(0);
  mark([table, outer, tpid, second, written](double now) {
    *second = run->scoreboard->record_written(table, outer, tpid, now);
    *written = now;
  });
  write(kRecordCommand, 1);
  expect(kRecordStatus, 0x5, 0x5, name + ": RECORD_STATUS.busy and draining for a commit behind a full queue");

  // A query sent during the drain must not be moved before the drain ends.
  if (inject_length)
    plan_inject_send(1u << port, inject_length, 0, 0);
  poll(kRecordStatus, 0x1, 0, int(limit_us) + 250, name + ": RECORD_STATUS.busy of a commit behind a full queue");
  if (inject_length) {
    mark([](double now) {
      for (const auto& share : run->inject_shares)
        run->scoreboard->inject_window(share.second, now - 2.0e6);
    });
    plan_inject_check(0, 0, 0, 50);
  }
  mark([=](double now) {
    run->scoreboard->record_done(*second, now);
    double wait_us = (now - *written) / 1.0e6;
    char text[240];
    std::snprintf(text, sizeof text, "%s: %d cells charged at the reader's first word of interface %u, second "
                  "commit %.2f us later behind %d transmit FIFO words (%d staged)", name.c_str(), (*fill)[0], leg,
                  (*written - *taken) / 1.0e6, (*fill)[1], (*fill)[2]);
    run->tally.note(text);
    run->tally.check((*fill)[0] >= least_cells, std::string(text) + ", at least " + std::to_string(least_cells) +
                                                    " cells expected");
    run->tally.check((*fill)[1] >= least_words, std::string(text) + ", at least " + std::to_string(least_words) +
                                                    " words expected");
    std::snprintf(text, sizeof text, "%s: busy cleared %.2f us after the commit, derived %.1f us, limit %.1f us",
                  name.c_str(), wait_us, kCommitWaitUs, limit_us);
    run->tally.note(text);
    run->tally.check(wait_us <= limit_us, text);
  });
  take_commit(index, action.record, action.outer);
}

void plan_action(const HostAction& action) {
  const std::vector<long>& values = action.values;
  auto value = [&values](size_t index, long fallback) { return index < values.size() ? values[index] : fallback; };
  if (action.kind == "port_control") {
    unsigned port = unsigned(values.at(0));
    uint16_t control = uint16_t(values.at(1));
    bool was_up = run->model.port_control(port) & 2;
    run->model.write_port_control(port, control);
    write(kPortControl + int(port), control);
    if (was_up && !(control & 2))
      mark([port](double now) {
        run->open_windows[port] = run->scoreboard->open_window(Disturbance::link_down, int(port), now);
        run->window_open[port] = true;
      });

    // a port that the case starts with its link down has no window to close
    if (!was_up && (control & 2))
      mark([port](double now) {
        if (run->window_open[port])
          run->scoreboard->close_window(run->open_windows[port], now);
        run->window_open[port] = false;
      });
  } else if (action.kind == "link_drop") {
    plan_link_drop(unsigned(values.at(0)), int(values.at(1)));
  } else if (action.kind == "link_cut") {
    // the drop written a set time after a frame of another port has ended, to sweep it over a dispatch
    unsigned ingress = unsigned(values.at(1));
    step(kWaitReceive, int(ingress), int(8 + values.at(2)), 0xFFFF, 2000);
    delay_ns(int(values.at(3)));
    plan_link_drop(unsigned(values.at(0)), int(values.at(4)));
  } else if (action.kind == "counter") {
    router::CounterKind kind = router::CounterKind(action.entry);
    unsigned index = unsigned(values.at(0));
    long low = values.at(1), high = value(2, low);
    read_counter(kind, index, [kind, index, low, high](long total) {
      std::string label = router::counter_name(kind) + "[" + std::to_string(index) + "] in traffic reads " +
                          std::to_string(total) + ", expected " + std::to_string(low) +
                          (high != low ? " to " + std::to_string(high) : "");
      run->tally.note(label);
      run->tally.check(total >= low && total <= high, label);
    });
  } else if (action.kind == "control") {
    write_control(uint16_t(values.at(0)));
  } else if (action.kind == "core_reset") {
    plan_core_reset(double(values.at(0)), unsigned(value(1, 0)));
  } else if (action.kind == "sram_reset") {
    write_control(run->control | 2);
    delay_ns(500);
    expect(kStatus, 0x8, 0, "STATUS.sram_ready while the SRAM domain is held");
    if (action.entry >= 0) {
      const router::Entry& entry = run->test_case.entries.at(size_t(action.entry));
      stage_entry(*run->model.bucket_of_key(entry.key), router::entry_words(entry));
      write(kEntryCommand, 1);
      expect(kEntryStatus, 0x1, 0x1, "ENTRY_STATUS.busy for a command that waits for the SRAM domain");
    }
    delay_ns(int(values.at(0) * 1000));
    write_control(run->control & ~2);
    poll(kStatus, 0x8, 0x8, 10, "STATUS.sram_ready after an SRAM reset");
    if (action.entry >= 0) {
      poll(kEntryStatus, 0x1, 0, 10, "ENTRY_STATUS.busy for the command after the SRAM reset");
      expect(kEntryStatus, 0x2, 0, "ENTRY_STATUS.interrupted for a command that waited");
    }
    delay_ns(2000);
    step(kSramChecking, 0, 1);
  } else if (action.kind == "tx_reset" || action.kind == "tx_cut") {
    // the reset reaches the MAC about 80 ns (ten bytes) after the CONTROL write starts
    if (action.kind == "tx_cut")
      step(kWaitTransmit, int(values.at(0)), int(std::max(1L, 8 + values.at(1) - 10)), 0xFFFF, 2000);
    write_control(run->control | 4);
    delay_ns(int(values.at(action.kind == "tx_cut" ? 2 : 0) * 1000));
    write_control(run->control & ~4);
  } else if (action.kind == "rx_reset" || action.kind == "rx_stop") {
    unsigned port = unsigned(values.at(0));
    long byte = values.at(1);
    long abort_from = action.kind == "rx_reset" ? kResetAbortByte : kStopAbortByte;
    step(kWaitReceive, int(port), byte < 0 ? -1 : int(8 + byte), 0xFFFF, 2000).with_value =
        [port, byte, abort_from](int number) {
          if (byte >= 0 && number >= 0)
            run->scoreboard->abort_frame(port, uint32_t(number), byte >= abort_from);
        };
    if (action.kind == "rx_reset") {
      write_control(uint16_t(run->control | (0x100 << port)));
      expect(kPortStatus + int(port), 0x4, 0x4, "PORT_STATUS.rx_in_reset while CONTROL.rx_reset is set");
      delay_ns(int(values.at(2) * 1000));
      step(kWaitReceive, int(port), -1, 0xFFFF, 2000);
      write_control(uint16_t(run->control & ~(0x100 << port)));
    } else {
      auto link = std::make_shared<size_t>();
      step(kReceiveClock, int(port), 0);
      open_window(Disturbance::rx_reset, int(port));
      mark([port, link](double now) { *link = run->scoreboard->open_window(Disturbance::link_down, int(port), now); });
      delay_ns(700);
      expect(kPortStatus + int(port), 0x1, 0x1, "PORT_STATUS.rx_clock before 0.9 us without a receive clock");
      delay_ns(400);
      expect(kPortStatus + int(port), 0x1, 0, "PORT_STATUS.rx_clock 1.3 us after the receive clock stopped");
      expect(kIrqStatus, 1 << port, 1 << port, "IRQ_STATUS.rx_clock_lost after the receive clock stopped");
      delay_ns(std::max(0, int(values.at(2)) - 1700));
      step(kReceiveClock, int(port), 1);
      delay_ns(1000);
      expect(kPortStatus + int(port), 0x1, 0x1, "PORT_STATUS.rx_clock 1 us after the receive clock returned");
      close_window(Disturbance::rx_reset, int(port));
      mark([link](double now) { run->scoreboard->close_window(*link, now); });
      write(kIrqStatus, 1 << port);
    }
  } else if (action.kind == "rx_pause") {
    // a stop shorter than the checks of rx_stop, run in the background and checked by later actions
    unsigned port = unsigned(values.at(0));
    long byte = values.at(1);
    int nanoseconds = int(values.at(2));
    step(kWaitReceive, int(port), byte < 0 ? -1 : int(8 + byte), 0xFFFF, 2000).with_value = [port, byte](int number) {
      if (byte >= 0 && number >= 0)
        run->scoreboard->abort_frame(port, uint32_t(number), byte >= kStopAbortByte);
    };
    step(kPauseClock, int(port), nanoseconds);
    mark([port, nanoseconds](double now) {
      double end = now + (nanoseconds + 1000) * 1000.0;
      run->scoreboard->close_window(run->scoreboard->open_window(Disturbance::rx_reset, int(port), now), end);
      run->scoreboard->close_window(run->scoreboard->open_window(Disturbance::link_down, int(port), now), end);
    });
  } else if (action.kind == "watch") {
    Watch watch;
    watch.address = int(values.at(0));
    watch.mask = unsigned(values.at(1));
    watch.low = unsigned(values.at(2));
    watch.high = unsigned(values.at(3));
    watch.fall_step = action.fall_step;
    watch.reach = action.reach;
    auto samples = std::make_shared<std::vector<WatchSample>>();
    step(kWatch, watch.address, int(values.at(4) * 1000), int(watch.mask)).with_sample =
        [samples](const WatchSample& sample) { samples->push_back(sample); };
    mark([watch, samples](double) {
      char text[160];
      unsigned lowest = 0xFFFF, highest = 0;
      for (const WatchSample& sample : *samples) {
        lowest = std::min(lowest, sample.value & watch.mask);
        highest = std::max(highest, sample.value & watch.mask);
      }
      std::snprintf(text, sizeof text, "register %04x watched: %zu reads from %u to %u", unsigned(watch.address),
                    samples->size(), samples->empty() ? 0 : lowest, highest);
      run->tally.note(text);
      std::string fault = watch_fault(watch, *samples);
      run->tally.check(fault.empty(), std::string(text) + ", " + fault);
    });
  } else if (action.kind == "record" || action.kind == "record_queued") {
    unsigned index = unsigned(values.at(0));
    router::InterfaceRecord record = action.record;
    router::RecordTable table = run->records;
    table[index] = record;
    OuterTable outer = run->outer;
    outer[index] = action.outer;
    uint16_t tpid = run->tpid_staged;
    auto version = std::make_shared<size_t>();
    stage_record(index, record, action.outer);
    mark([table, outer, tpid, version](double now) {
      *version = run->scoreboard->record_written(table, outer, tpid, now);
    });
    write(kRecordCommand, 1);
    if (action.kind == "record_queued") {
      expect(kRecordStatus, 0x5, 0x5, "RECORD_STATUS.busy and draining for a commit behind queued copies");
      uint64_t packed = record.pack();
      write(kRecordIndex, int(index ^ 1));
      write(kRecordData, int(uint16_t(~packed)));
      write(kRecordOuter, ~action.outer.pack() & 0xFFFF);
      write(kOuterTpid, tpid ^ 0x1111);
      write(kRecordCommand, 1);
      poll(kRecordStatus, 0x1, 0, 300, "RECORD_STATUS.busy of a commit behind queued copies");
      mark([version](double now) { run->scoreboard->record_done(*version, now); });
      expect(kRecordIndex, 0xFF, int(index), "RECORD_INDEX written while busy was set");
      write(kRecordCommand, 2);
      poll(kRecordStatus, 0x1, 0, 50, "RECORD_STATUS.busy after a record read");
      for (unsigned part = 0; part < 4; part++)
        expect(kRecordData + int(part), 0xFFFF, int(uint16_t(packed >> (16 * part))),
               "record " + std::to_string(index) + " after a commit while staging writes were ignored");
      expect(kRecordOuter, 0xFFFF, action.outer.pack(),
             "RECORD_OUTER of record " + std::to_string(index) + " after a commit while staging writes were ignored");
      expect(kOuterTpid, 0xFFFF, tpid, "OUTER_TPID written while busy was set");
    } else {
      poll(kRecordStatus, 0x1, 0, 300, "RECORD_STATUS.busy after a record commit in traffic");
      mark([version](double now) { run->scoreboard->record_done(*version, now); });
    }
    take_commit(index, record, action.outer);
  } else if (action.kind == "outer_tpid") {
    write_outer_tpid(uint16_t(values.at(0)));
    expect(kOuterTpid, 0xFFFF, run->tpid_staged, "OUTER_TPID after a write");
  } else if (action.kind == "seen") {
    // a copy of the interface with that outer TPID has left by now, 0 for one without an outer tag
    unsigned leg = unsigned(values.at(0));
    uint16_t tpid = uint16_t(values.at(1));
    mark([leg, tpid](double now) {
      char text[160];
      uint64_t count = run->scoreboard->seen_with(leg, tpid);
      std::snprintf(text, sizeof text, "interface %u: %llu copies with outer TPID %04x seen by %.1f us", leg,
                    static_cast<unsigned long long>(count), unsigned(tpid), now / 1.0e6);
      run->tally.note(text);
      run->tally.check(count > 0, text);
    });
  } else if (action.kind == "record_edit") {
    plan_record_edit(unsigned(values.at(0)), action.edit_field, action.edit_value);
  } else if (action.kind == "record_wait") {
    plan_record_wait(action);
  } else if (action.kind == "record_wait_inject") {
    plan_record_wait(action, unsigned(values.at(6)));
  } else if (action.kind == "punt_read") {
    plan_punt_read(double(values.at(0)), int(value(1, 500)), action.discard_every, false);
  } else if (action.kind == "inject") {
    plan_inject_send(unsigned(values.at(0)), unsigned(values.at(1)), unsigned(action.dropped_mask),
                     unsigned(action.maybe_mask), action.again);
    if (!action.no_wait)
      plan_inject_check(unsigned(action.dropped_mask), unsigned(action.maybe_mask), -1, 300);
  } else if (action.kind == "inject_check") {
    plan_inject_check(unsigned(values.at(0)), unsigned(values.at(1)), int(values.at(2)), 300);
  } else if (action.kind == "punt") {
    unsigned port = unsigned(values.at(0));
    run->model.write_punt_control(port, uint8_t(values.at(1)));
    run->model.write_punt_rate(port, unsigned(values.at(2)));
    run->model.write_punt_burst(port, unsigned(values.at(3)));
    write_punt_settings(port, true);
  } else if (action.kind == "punt_flip") {
    // the row with the marker of the frame in reception when the port shows that byte
    unsigned port = unsigned(values.at(0));
    std::vector<unsigned> bits(values.begin() + 2, values.end());
    step(kWaitReceive, int(port), int(8 + values.at(1)), 0xFFFF, 2000).with_value = [port, bits](int number) {
      if (run->tally.check(number >= 0, "port " + std::to_string(port) + ": no frame in reception for a row flip"))
        plan_buffer_flip(port, uint32_t(number), bits);
    };
  } else if (action.kind == "punt_registers") {
    plan_punt_registers(false);
  } else if (action.kind == "link_tx") {
    // the link dropped while the port's transmit burst shows a byte of its copy, so the reader is in mid-copy
    unsigned port = unsigned(values.at(0));
    step(kWaitTransmit, int(port), int(8 + values.at(1)), 0xFFFF, 2000);
    plan_link_drop(port, int(values.at(2)));
  } else if (action.kind == "entry_cut") {
    plan_entry_cut(action.entry, action.other, int(values.at(0)));
  } else if (action.kind == "group_check") {
    plan_group_check(action.entry);
  } else if (action.kind == "group_move") {
    plan_group_move(action.entry);
  } else if (action.kind == "buffer_flip") {
    plan_buffer_flip(unsigned(values.at(0)), uint32_t(values.at(1)),
                     std::vector<unsigned>(values.begin() + 2, values.end()));
  } else if (action.kind == "write") {
    write(int(values.at(0)), int(values.at(1)));
  } else if (action.kind == "sram_flip") {
    plan_sram_flip(action.entry, unsigned(values.at(0)), std::vector<long>(values.begin() + 1, values.end()));
  } else if (action.kind == "host_reset") {
    plan_host_reset(uint16_t(values.at(0)), int(values.at(1)), unsigned(values.at(2)));
  } else if (action.kind == "rx_cut") {
    plan_rx_cut(values);
  } else if (action.kind == "rx_clock_cut") {
    plan_rx_clock_cut(int(values.at(0)), std::vector<long>(values.begin() + 1, values.end()));
  } else if (action.kind == "sram_hold") {
    plan_sram_hold(int(values.at(0) * 1000));
  } else if (action.kind == "rx_place") {
    plan_rx_place(unsigned(values.at(0)), int(values.at(1)), values.at(2) != 0, int(values.at(3)));
  } else if (action.kind == "pll_unlock") {
    plan_core_reset(double(values.at(1)), 0, int(values.at(0)));
  } else if (action.kind == "mdio_read" || action.kind == "mdio_write") {
    plan_mdio(unsigned(values.at(0)), action.kind == "mdio_read", unsigned(values.at(1)), unsigned(values.at(2)),
              uint16_t(value(3, 0)));
  } else if (action.kind == "mdio_check") {
    plan_mdio_check();
  } else if (action.kind == "entry_read") {
    plan_entry_read(action.entry);
  } else if (action.kind == "entry_read_held") {
    plan_entry_read_held(action.entry);
  } else if (action.kind == "entry_read_cut") {
    plan_entry_read_cut(action.entry, int(values.at(0)));
  } else if (action.kind == "expect") {
    expect(int(values.at(0)), int(values.at(1)), int(values.at(2)),
           "register " + std::to_string(values.at(0)) + " in traffic");
  } else if (action.kind == "poll") {
    poll(int(values.at(0)), int(values.at(1)), int(values.at(2)), int(values.at(3)),
         "register " + std::to_string(values.at(0)) + " in traffic");
  } else {
    run->tally.check(false, "action " + action.kind + " has no plan");
  }
}

}  // namespace

const router::Router& bench::installed_model() { return run->model; }
const bench::Case& bench::loaded_case() { return run->test_case; }
bench::Scoreboard& bench::running_scoreboard() { return *run->scoreboard; }

extern "C" {

// the steps of a host action due at this time of the traffic phase
int tb_action(double now_us) {
  const std::vector<HostAction>& actions = run->test_case.actions;
  if (run->next_action >= actions.size() || actions[run->next_action].at_us > now_us)
    return 0;
  const HostAction& action = actions[run->next_action++];
  run->tally.note("action at " + std::to_string(now_us) + " us: " + action.kind);
  plan_action(action);
  return 1;
}

// actions not yet due, which keep the traffic phase open after the last frame
int tb_actions_left() { return int(run->test_case.actions.size() - run->next_action); }

int tb_setup(const char* case_path, int full) {
  run = std::make_unique<Run>();
  run->full = full != 0;
  try {
    run->test_case = load_case(case_path, run->full);
  } catch (const std::exception& error) {
    std::printf("FAIL: %s\n", error.what());
    return 1;
  }
  run->random.seed(run->test_case.seed);
  probe_begin();
  run->scoreboard = std::make_unique<Scoreboard>(run->model, run->tally, run->test_case.loopback);
  run->tally.note("case " + run->test_case.name + " from " + run->test_case.file + (run->full ? ", full length" : ""));
  return 0;
}

double tb_port_ppm(int port) { return run->test_case.ports.at(size_t(port)).ppm; }
int tb_loopback() { return run->test_case.loopback ? 1 : 0; }
int tb_host_pins() { return run->test_case.host_pins; }

// A wait before the traffic, in ns, from +start_ns=N. It moves the start of every frame and action
// against the core, SRAM and host clocks, to show that a check does not rest on one clock phase.
int start_delay_ns() {
#ifdef VERILATOR
  const char* match = Verilated::commandArgsPlusMatch("start_ns=");
  if (match && std::strlen(match) > 10)
    return std::atoi(match + 10);
#endif
  return 0;
}

// identification, records, entries and ports, in the order the host must send them
void tb_plan_tables() {
  expect(kId, 0xFFFF, 0x4D52, "ID");
  expect(kVersion, 0xFFFF, 0x0102, "VERSION");
  expect(kFreeCells, 0xFFFF, int(router::kCells), "FREE_CELLS after start-up");
  write(kPhyReset, 0);
  if (run->test_case.outer_tpid != kOuterTpidReset)
    write_outer_tpid(run->test_case.outer_tpid);
  for (size_t line = 0; line < run->test_case.records.size(); line++)
    commit_record(run->test_case.records[line].first, run->test_case.records[line].second,
                  run->test_case.record_outer.at(line));
  run->scoreboard->set_records(run->records, run->outer, run->tpid_active);
  for (size_t index = 0; index < run->test_case.entries.size(); index++) {
    if (run->test_case.uninstalled.count(int(index)))
      continue;
    std::vector<router::HostWrite> writes;
    uint16_t start = uint16_t(run->random());
    const router::Entry& entry = run->test_case.entries[index];
    run->tally.check(run->model.install(entry, &writes, start),
                     "no bucket found for entry " + run->test_case.entry_names[index]);
    for (const router::HostWrite& host : writes) {
      if (host.kind == router::HostWrite::Kind::displacement) {
        write(kDispIndex, host.index);
        write(kDispLow, host.entry.displacement);
        write(kDispHigh, host.entry.select);
      } else {
        commit_entry(host.bucket, host.kind == router::HostWrite::Kind::clear
                                      ? std::array<uint64_t, router::kEntryWords>{} : host.words);
      }
    }
  }
  for (unsigned port = 0; port < kPorts; port++) {
    const PortSetup& setup = run->test_case.ports[port];
    run->model.write_punt_control(port, setup.punt_control);
    run->model.write_punt_rate(port, setup.punt_rate);
    run->model.write_punt_burst(port, setup.punt_burst);
    write_punt_settings(port);
  }
  for (unsigned port = 0; port < kPorts; port++) {
    write(kPortControl + int(port), port_control_value(port));
    run->model.write_port_control(port, port_control_value(port));
  }

  // hold the traffic back when asked
  if (int delay = start_delay_ns(); delay > 0) {
    run->tally.note("traffic held back " + std::to_string(delay) + " ns");
    delay_ns(delay);
  }
}

// every queue empty and every cell back on the free list, a short run flushing the queues first
void tb_plan_drain() {
  if (run->test_case.punt_used)
    plan_punt_read(5000, 500, 0, true);
  if (run->test_case.flush_drain && !run->full) {
    run->flushed = true;
    for (unsigned port = 0; port < kPorts; port++) {
      uint16_t value = run->model.port_control(port);
      write(kPortControl + int(port), value & ~2);
      write(kPortControl + int(port), value);
    }
  }
  for (unsigned port = 0; port < kPorts; port++)
    poll(kPortCharge + int(port), 0x1FF, 0, 3000);
}

void tb_plan_free_list() {
  expect(kFreeCells, 0xFFFF, int(router::kCells));
  if (run->test_case.punt_used)
    expect(kPuntStatus, 0xFFFF, 0, "PUNT_STATUS after the drain");
  probe_plan_scan();
}

int tb_host_op(int* kind, int* address, int* data, int* mask, int* limit_us) {
  if (run->ops.empty())
    return 0;
  run->current = run->ops.front();
  run->ops.pop_front();
  const HostOp& op = run->current;
  *kind = op.kind;
  *address = op.address;
  *data = op.data;
  *mask = op.mask;
  *limit_us = op.limit_us;
  return 1;
}

// a register read of an expect or poll step, checked once it is final
int tb_host_result(int value, int final_read) {
  const HostOp& op = run->current;
  bool match = (value & op.mask) == op.data;
  if (final_read) {
    char text[200];
    std::snprintf(text, sizeof text, "register %04x reads %04x, %s %04x under mask %04x", op.address, value & 0xFFFF,
                  op.kind == kPoll ? "never showed" : "expected", op.data, op.mask);
    run->tally.check(match, (op.what.empty() ? std::string() : op.what + ": ") + text);
  }
  return match ? 1 : 0;
}

void tb_op_time(double time) {
  run->now = std::max(run->now, time);
  if (run->current.at_time)
    run->current.at_time(time);
}

void tb_op_value(int value) {
  if (run->current.with_value)
    run->current.with_value(value);
}

void tb_op_word(int word, uint64_t data, uint8_t check) {
  run->words_seen.at(size_t(word)) = router::Word72{data, check};
  if (word == int(router::kEntryWords) - 1 && run->current.with_words)
    run->current.with_words(run->words_seen);
}

void tb_op_sample(int value, double start, double end) {
  if (run->current.with_sample)
    run->current.with_sample(WatchSample{unsigned(value), start, end});
}

double tb_host_mhz() { return run->test_case.host_mhz; }

int tb_measure_rates() { return run->test_case.measure_rates ? 1 : 0; }

// control frames among the frames that have ended, which are punted instead of looked up
int tb_control_ended() { return int(run->scoreboard->control_ended()); }

// next frame for a PHY model, 0 once the port has sent all of its frames
int tb_next_frame(int port, int* preamble, int* bad_preamble_at, int* rx_error_at, int* gap, uint8_t* idle_data,
                  int* number_out) {
  PortState& state = run->ports.at(size_t(port));
  const Case& test_case = run->test_case;
  FrameSpec spec;
  const PortSetup& setup = test_case.ports[size_t(port)];
  unsigned generate = run->full ? setup.frames_full : setup.frames_short;
  if (state.explicit_sent < test_case.frames[size_t(port)].size()) {
    spec = test_case.frames[size_t(port)][state.explicit_sent++];
  } else if (state.generated < generate && !test_case.streams[size_t(port)].empty()) {
    const std::vector<StreamSpec>& streams = test_case.streams[size_t(port)];
    spec = draw_frame(streams[state.stream++ % streams.size()], run->random);
    state.generated++;
  } else {
    return 0;
  }

  uint64_t key = spec.entry >= 0 ? test_case.entries[size_t(spec.entry)].key : unknown_key(run->random);
  uint32_t number = state.sequence++;
  state.frame = build_frame(spec, key, unsigned(port), number);
  Bytes offered = state.frame;
  if (spec.wire_flip >= 0 && size_t(spec.wire_flip) < state.frame.size())
    state.frame[size_t(spec.wire_flip)] ^= 0x10;
  router::RxFlags flags;
  flags.rx_error = (spec.rx_error_at >= 0 && size_t(spec.rx_error_at) < state.frame.size()) ||
                   spec.bad_preamble_at >= 0;
  run->scoreboard->offer(unsigned(port), number, offered, flags, spec.planted, run->now);
  *preamble = int(spec.preamble);
  *bad_preamble_at = spec.bad_preamble_at;
  *rx_error_at = spec.rx_error_at;
  *gap = int(spec.gap);
  *idle_data = uint8_t(spec.idle_data);
  *number_out = int(number);
  return int(state.frame.size());
}

// every word of every bucket that the host committed, as the model holds it now
int tb_sram_next(int* address, uint64_t* data, uint8_t* check) {
  if (run->next_word == 0) {
    std::sort(run->buckets.begin(), run->buckets.end());
    run->buckets.erase(std::unique(run->buckets.begin(), run->buckets.end()), run->buckets.end());
  }
  if (run->next_word >= run->buckets.size() * router::kEntryWords)
    return 0;
  uint32_t location = router::sram_address(run->buckets[run->next_word / router::kEntryWords],
                                           unsigned(run->next_word % router::kEntryWords));
  router::Word72 word = run->model.read_sram(location);
  *address = int(location);
  *data = word.data;
  *check = word.check;
  run->next_word++;
  return 1;
}

int tb_frame_byte(int port, int index) { return run->ports.at(size_t(port)).frame.at(size_t(index)); }

void tb_rx_end(int port, int number, double time) {
  run->now = std::max(run->now, time);
  run->scoreboard->received(unsigned(port), uint32_t(number), time);
}

void tb_tx_byte(int port, int value) { run->tx.at(size_t(port)).bytes.push_back(uint8_t(value)); }

void tb_tx_end(int port, double start, double end, int preamble, int preamble_ok, int gap, int tx_error,
               int idle_data) {
  TxFrame& frame = run->tx.at(size_t(port));
  frame.start = start;
  frame.end = end;
  frame.preamble = unsigned(preamble);
  frame.preamble_ok = preamble_ok != 0;
  frame.gap = unsigned(gap);
  frame.tx_error = tx_error != 0;
  frame.idle_data = idle_data != 0;
  run->scoreboard->transmitted(unsigned(port), frame);
  frame = TxFrame();
}

// every per-port and global counter, and the accounting kinds of each interface in use
int tb_counter_next(int* kind, int* index) {
  if (run->counters.empty()) {
    for (int port = 0; port < int(kPorts); port++) {
      for (int counter = 8; counter <= 27; counter++) {
        if (counter != 26)
          run->counters.push_back({counter, port});
      }
      for (int counter = 32; counter <= 36; counter++)
        run->counters.push_back({counter, port});
    }
    for (int counter = 28; counter <= 31; counter++)
      run->counters.push_back({counter, 0});
    std::vector<unsigned> interfaces = run->test_case.sample_interfaces;
    for (const router::Entry& entry : run->test_case.entries)
      interfaces.insert(interfaces.end(), entry.legs.begin(), entry.legs.begin() + entry.control.leg_count);
    std::sort(interfaces.begin(), interfaces.end());
    interfaces.erase(std::unique(interfaces.begin(), interfaces.end()), interfaces.end());
    for (unsigned leg : interfaces) {
      for (int counter = 0; counter <= 7; counter++)
        run->counters.push_back({counter, int(leg)});
      run->counters.push_back({26, int(leg)});
    }
  }
  if (run->next_counter >= run->counters.size())
    return 0;
  *kind = run->counters[run->next_counter].first;
  *index = run->counters[run->next_counter].second;
  run->next_counter++;
  return 1;
}

void tb_counter_value(int kind, int index, int value) {
  run->scoreboard->compare_counter(unsigned(kind), unsigned(index), uint32_t(value));
}

void tb_check(int condition, const char* what) { run->tally.check(condition != 0, what); }

void tb_note(const char* what) { run->tally.note(what); }

int tb_finish(int counters_read) {
  if (!run->cuts.empty()) {
    std::string landed;
    for (unsigned writes = 0; writes < run->cut_landed.size(); writes++)
      landed += " " + std::to_string(run->cut_landed[writes]);
    run->tally.note("entry commits cut after 0 to 7 writes:" + landed);
    unsigned inside = 0;
    for (unsigned writes = 1; writes < 7; writes++)
      inside += run->cut_landed[writes];
    run->tally.check(inside > 0, "no SRAM reset of the sweep landed inside a commit burst");
  }
  if (run->read_cuts > 0) {
    std::string landed;
    for (unsigned words = 0; words < run->read_cut_landed.size(); words++)
      landed += " " + std::to_string(run->read_cut_landed[words]);
    run->tally.note("entry reads cut after 0 to 7 words:" + landed);
    unsigned inside = 0;
    for (unsigned words = 1; words < 6; words++)
      inside += run->read_cut_landed[words];
    run->tally.check(inside > 0, "no SRAM reset of the sweep landed inside an entry read");
  }
  run->scoreboard->drain();
  if (counters_read) {
    run->scoreboard->final_checks(run->test_case, run->flushed);
    probe_finish(run->tally, run->test_case);
  }
  std::printf("%u passed, %u failed\n", run->tally.passed(), run->tally.failed());
  std::fflush(stdout);
  return int(run->tally.failed());
}

}  // extern "C"
