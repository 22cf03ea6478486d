// DPI entry points of the top-level testbench
#include <algorithm>
#include <cstdio>
#include <deque>
#include <memory>
#include <stdexcept>

#include "bench.h"

namespace {

using namespace bench;

// register map, as in Interface
constexpr int kId = 0x0000, kVersion = 0x0001, kPhyReset = 0x0006, kFreeCells = 0x0007;
constexpr int kPortControl = 0x0008, kPortCharge = 0x0018;
constexpr int kDispIndex = 0x0040, kDispLow = 0x0041, kDispHigh = 0x0042;
constexpr int kEntryWord = 0x0050, kEntryBucket = 0x0068, kEntryCommand = 0x0069, kEntryStatus = 0x006A;
constexpr int kRecordIndex = 0x0070, kRecordData = 0x0071, kRecordCommand = 0x0075, kRecordStatus = 0x0076;

enum OpKind { kNone = 0, kWrite = 1, kPoll = 2, kExpect = 3 };

struct HostOp {
  int kind = kNone;
  int address = 0;
  int data = 0;
  int mask = 0xFFFF;
  int limit_us = 0;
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
};

std::unique_ptr<Run> run;

void write(int address, int data) { run->ops.push_back(HostOp{kWrite, address, data & 0xFFFF, 0xFFFF, 0}); }
void poll(int address, int mask, int value, int limit_us) {
  run->ops.push_back(HostOp{kPoll, address, value, mask, limit_us});
}
void expect(int address, int mask, int value) { run->ops.push_back(HostOp{kExpect, address, value, mask, 0}); }

// stage the six words, writing only the parts that differ from the staging registers
void commit_entry(uint16_t bucket, const std::array<uint64_t, router::kEntryWords>& words) {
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
  write(kEntryCommand, 1);
  run->buckets.push_back(bucket);
  poll(kEntryStatus, 0x1, 0, 50);
  expect(kEntryStatus, 0x2, 0);
}

void commit_record(unsigned index, const router::InterfaceRecord& record) {
  uint64_t packed = record.pack();
  write(kRecordIndex, int(index));
  for (unsigned part = 0; part < 4; part++)
    write(kRecordData + int(part), int(uint16_t(packed >> (16 * part))));
  write(kRecordCommand, 1);
  poll(kRecordStatus, 0x1, 0, 50);
  run->tally.check(run->model.commit_record(index, record), "model refused record commit " + std::to_string(index));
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
  if (stream.tags) {
    unsigned draw = random() % 6;
    if (draw >= 2) {
      frame.vid = draw == 5 ? 0 : int(2 + random() % 4000);
      frame.pcp = unsigned(random() % 8);
      frame.length = std::max(frame.length, 68u);
    }
  }
  unsigned header = frame.vid >= 0 ? 18 : 14;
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

}  // namespace

const router::Router& bench::installed_model() { return run->model; }
const bench::Case& bench::loaded_case() { return run->test_case; }

extern "C" {

int tb_setup(const char* case_path, int full) {
  run = std::make_unique<Run>();
  run->full = full != 0;
  try {
    run->test_case = load_case(case_path);
  } catch (const std::exception& error) {
    std::printf("FAIL: %s\n", error.what());
    return 1;
  }
  run->random.seed(run->test_case.seed);
  run->scoreboard = std::make_unique<Scoreboard>(run->model, run->tally, run->test_case.loopback);
  run->tally.note("case " + run->test_case.name + " from " + run->test_case.file + (run->full ? ", full length" : ""));
  return 0;
}

double tb_port_ppm(int port) { return run->test_case.ports.at(size_t(port)).ppm; }
int tb_loopback() { return run->test_case.loopback ? 1 : 0; }

// identification, records, entries and ports, in the order the host must send them
void tb_plan_tables() {
  expect(kId, 0xFFFF, 0x4D52);
  expect(kVersion, 0xFFFF, 0x0100);
  expect(kFreeCells, 0xFFFF, int(router::kCells));
  write(kPhyReset, 0);
  for (const auto& record : run->test_case.records)
    commit_record(record.first, record.second);
  for (size_t index = 0; index < run->test_case.entries.size(); index++) {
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
    write(kPortControl + int(port), port_control_value(port));
    run->model.write_port_control(port, port_control_value(port));
  }
}

// every queue empty and every cell back on the free list, a short run flushing the queues first
void tb_plan_drain() {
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

void tb_plan_free_list() { expect(kFreeCells, 0xFFFF, int(router::kCells)); }

int tb_host_op(int* kind, int* address, int* data, int* mask, int* limit_us) {
  if (run->ops.empty())
    return 0;
  HostOp op = run->ops.front();
  run->ops.pop_front();
  *kind = op.kind;
  *address = op.address;
  *data = op.data;
  *mask = op.mask;
  *limit_us = op.limit_us;
  return 1;
}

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
  run->scoreboard->offer(unsigned(port), number, offered, flags, spec.planted);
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

// a PORT_CONTROL write due at this time of the traffic phase
int tb_action(double now_us, int* port, int* value) {
  const std::vector<HostAction>& actions = run->test_case.actions;
  if (run->next_action >= actions.size() || actions[run->next_action].at_us > now_us)
    return 0;
  const HostAction& action = actions[run->next_action++];
  *port = int(action.port);
  *value = action.value;
  run->model.write_port_control(action.port, action.value);
  return 1;
}

// every per-port and global counter, and the accounting kinds of each interface in use
int tb_counter_next(int* kind, int* index) {
  if (run->counters.empty()) {
    for (int port = 0; port < int(kPorts); port++) {
      for (int counter = 8; counter <= 27; counter++) {
        if (counter != 26)
          run->counters.push_back({counter, port});
      }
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
  run->scoreboard->drain();
  if (counters_read)
    run->scoreboard->final_checks(run->test_case, run->flushed);
  std::printf("%u passed, %u failed\n", run->tally.passed(), run->tally.failed());
  std::fflush(stdout);
  return int(run->tally.failed());
}

}  // extern "C"
