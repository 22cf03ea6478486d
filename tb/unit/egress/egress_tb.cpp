// Egress unit testbench
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vegress_bench.h"
#include "router_model.h"

namespace {

using router::Bytes;

constexpr int kPorts = 8;
constexpr int kCells = 2816;
constexpr int kCellBytes = 64;
constexpr int kRowBytes = 32;
constexpr int kSweepCycles = 512;
constexpr int kQueueWords = 512;
constexpr int kTpid = 0x8100;

// Read latency of the cell buffer from its internal grant to the response. The buffer holds
// each reader's request in a register of its own and grants among those registers, so a port is
// ready while its register is empty (cell buffer design note).
constexpr int kRowLatency = 7;

// line rate of 64-byte copies: 84 bytes on the wire at 8 ns, in 90 MHz cycles
constexpr double kCopyCycles64 = 84 * 8.0 / (1000.0 / 90.0);

// bit access to Verilator ports of any width
uint64_t get_bits(uint64_t value, int lsb, int width) {
  return (value >> lsb) & (width == 64 ? ~0ull : ((1ull << width) - 1));
}

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& words, int lsb, int width) {
  uint64_t result = 0;
  for (int bit = 0; bit < width; bit++)
    if ((words[(lsb + bit) / 32] >> ((lsb + bit) % 32)) & 1) result |= 1ull << bit;
  return result;
}

template <typename T>
void put_bits(T& value, int lsb, int width, uint64_t field) {
  uint64_t mask = (width == 64 ? ~0ull : ((1ull << width) - 1)) << lsb;
  value = T((uint64_t(value) & ~mask) | ((field << lsb) & mask));
}

template <std::size_t N>
void put_bits(VlWide<N>& words, int lsb, int width, uint64_t field) {
  for (int bit = 0; bit < width; bit++) {
    int index = lsb + bit;
    uint32_t mask = 1u << (index % 32);
    if ((field >> bit) & 1) words[index / 32] |= mask;
    else words[index / 32] &= ~mask;
  }
}

template <typename T>
bool bit(const T& value, int index) {
  return get_bits(value, index, 1) != 0;
}

// bundle word fields (router_pkg::bundle_t)
constexpr int kBundleBits = 108;
constexpr int kLegsLsb = 0;
constexpr int kCopiesLsb = 64;
constexpr int kTaggedLsb = 68;
constexpr int kEpochLsb = 69;
constexpr int kLengthLsb = 70;
constexpr int kCellsLsb = 81;
constexpr int kHeadLsb = 86;

// transmit word fields (router_pkg::tx_word_t)
constexpr int kTxWordBits = 36;

// rewrite fields of an interface record and its outer part
struct Record {
  bool tag_out = false;
  int vlan = 0;
  bool push = false;
  int outer_pcp = 0;
  int outer_vid = 0;
};

constexpr int kOuterTpidReset = 0x88A8;

// outer part as RECORD_OUTER lays it out (router_pkg::outer_tag_t)
uint16_t outer_word(const Record& record) {
  return uint16_t((record.outer_pcp & 7) << 13 | (record.push ? 1 : 0) << 12 | (record.outer_vid & 0xFFF));
}

uint32_t crc32(const Bytes& data) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint8_t byte : data) {
    crc ^= byte;
    for (int step = 0; step < 8; step++) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

// Build the copy on the wire from the rewrite table of the specification, with the header
// checksum summed in full rather than updated, so that the RTL's incremental update is checked
// against another method.
Bytes expected_copy(const Bytes& stored, bool tagged, const Record& record, int outer_tpid, bool corrupt) {
  Bytes out(stored.begin(), stored.begin() + 12);

  // place the outer tag, DEI 0
  if (record.push) {
    int control = (record.outer_pcp & 7) << 13 | (record.outer_vid & 0xFFF);
    out.insert(out.end(), {uint8_t(outer_tpid >> 8), uint8_t(outer_tpid), uint8_t(control >> 8), uint8_t(control)});
  }

  // insert or translate the inner tag, keeping an arriving PCP and DEI
  if (record.tag_out) {
    int control = (tagged ? (stored[14] & 0xF0) << 8 : 0) | (record.vlan & 0xFFF);
    out.insert(out.end(), {kTpid >> 8, kTpid & 0xFF, uint8_t(control >> 8), uint8_t(control)});
  }
  out.insert(out.end(), stored.begin() + (tagged ? 16 : 12), stored.end());

  // decrement the TTL and sum the header again
  size_t ip = 14 + (record.push ? 4 : 0) + (record.tag_out ? 4 : 0);
  size_t header = size_t(out[ip] & 0x0F) * 4;
  out[ip + 8] = uint8_t(out[ip + 8] - 1);
  out[ip + 10] = 0;
  out[ip + 11] = 0;
  uint32_t sum = 0;
  for (size_t index = 0; index < header; index += 2) sum += uint32_t(out[ip + index]) << 8 | out[ip + index + 1];
  while (sum > 0xFFFF) sum = (sum & 0xFFFF) + (sum >> 16);
  out[ip + 10] = uint8_t(~sum >> 8);
  out[ip + 11] = uint8_t(~sum);

  // pad, then append the FCS least significant byte first
  if (out.size() < 60) out.resize(60, 0);
  uint32_t fcs = crc32(out);
  for (int byte = 0; byte < 4; byte++) out.push_back(uint8_t((fcs >> (8 * byte)) ^ (corrupt ? 0xFF : 0)));
  return out;
}

// the same copy from the reference model
Bytes model_copy(const Bytes& stored, bool tagged, const Record& record, int outer_tpid, bool corrupt) {
  router::InterfaceRecord full;
  full.tag_out = record.tag_out;
  full.vlan = uint16_t(record.vlan);
  return router::rewrite_copy(stored, tagged, full, router::OuterTag::unpack(outer_word(record)), uint16_t(outer_tpid),
                              corrupt);
}

// copy length by the formula of the specification
int copy_bytes(int stored_length, bool tagged, const Record& record) {
  int body = stored_length + 4 * int(record.tag_out) + 4 * int(record.push) - 4 * int(tagged);
  return std::max(body, 60) + 4;
}

struct Packet {
  int id = 0;
  Bytes stored;
  bool tagged = false;
  int epoch = 0;
  std::vector<int> chain;
  int corrupt_row = -1;
  bool retired = false;
  bool freed = false;
  int admitted = 0;
  int released = 0;
};

struct Copy {
  int packet = 0;
  int leg = 0;
  uint64_t down_cycles_at_write = 0;
};

struct Started {
  Copy copy;
  Bytes expected;
  bool corrupt = false;

  // an inject frame, with the bytes that its words must carry before padding
  bool inject = false;
  Bytes raw;
  uint64_t first_cycle = 0;
  int words = 0;
};

// the host registers of the inject engine
enum class InjectRegister { length, data, ports, command };

// one accepted send and the answer of each port of its mask
enum class Share { idle, pending, moving, sent, dropped, cut };

struct InjectRun {
  bool active = false;
  uint8_t mask = 0;
  int length = 0;
  Bytes bytes;
  Bytes wire;
  std::array<Share, kPorts> share{};
  uint64_t last_answer = 0;
};

// a word in a transmit FIFO of the bench, with its valid bytes
struct WireWord {
  int bytes = 4;
  bool last = false;
};

struct RowRead {
  uint64_t due = 0;
  int port = 0;
  int cell = 0;
  int half = 0;
};

struct HeldRow {
  bool valid = false;
  int cell = 0;
  int half = 0;
};

struct LinkRead {
  uint64_t due = 0;
  int port = 0;
  int cell = 0;
};

struct Settings {
  int row_enable_percent = 100;
  int link_ready_percent = 100;
  int link_latency_max = 2;
  int release_ready_percent = 100;
  int tx_ready_percent = 100;

  // transmit FIFOs of 512 words that the wire empties at line rate, in place of a random ready
  bool fifo_model = false;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_ = std::make_unique<Vegress_bench>();
    for (int cell = 0; cell < kCells; cell++) free_cells_.push_back(cell);
    std::shuffle(free_cells_.begin(), free_cells_.end(), random_);
    cell_owner_.assign(kCells, -1);
    link_.assign(kCells, -1);
    memory_.assign(size_t(kCells) * kCellBytes, 0);
    link_up_.fill(true);
    down_cycles_.fill(0);
    link_history_.fill(0xFF);
  }

  // errors of the current test, the RTL's own assertions included
  int errors() const { return errors_ + rtl_errors(); }
  void clear_errors() {
    errors_ = 0;
    rtl_error_base_ = Verilated::threadContextp()->errorCount();
  }
  int rtl_errors() const { return Verilated::threadContextp()->errorCount() - rtl_error_base_; }

  void error(const char* format, ...) {
    if (errors_ < 20) {
      va_list arguments;
      va_start(arguments, format);
      std::printf("  error at cycle %llu: ", static_cast<unsigned long long>(cycle_));
      std::vprintf(format, arguments);
      std::printf("\n");
      va_end(arguments);
    }
    errors_++;
  }

  Settings settings;
  std::array<bool, kPorts> link_up_{};
  bool tx_held = false;
  std::function<void()> on_cycle;

  // per-port transmit reset, the record commit's drain and the wire
  std::array<bool, kPorts> tx_held_port{};
  bool draining = false;
  std::array<bool, kPorts> wire_stalled{};
  std::array<bool, kPorts> watch_wire{};
  std::array<uint64_t, kPorts> wire_idle{};

  // inject events per port
  std::array<uint64_t, kPorts> injects_sent{}, injects_complete{}, injects_dropped{}, injects_cut{};
  std::array<int, kPorts> copies_during_drain{};
  std::array<int, kPorts> most_copies_after_grant{};
  uint64_t words_written = 0;

  // count a check, and report it when it fails
  void check(bool condition, const char* format, ...) {
    checks_++;
    if (condition) return;
    char text[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    error("%s", text);
  }
  int take_checks() {
    int count = checks_;
    checks_ = 0;
    return count;
  }

  // per-port event totals
  std::array<uint64_t, kPorts> frames_sent{}, frames_complete{}, copies_flushed{}, copies_aborted{},
      copies_corrupted{}, corrupt_frames{};

  std::array<Record, 256> records_[2];
  std::array<int, 2> outer_tpid_{kOuterTpidReset, kOuterTpidReset};
  int dispatch_epoch = 0;

  uint64_t cycle() const { return cycle_; }

  void reset() {
    top_->reset = 1;
    top_->clock = 0;

    // no host write and no drain
    top_->inject_length_write = 0;
    top_->inject_data_write = 0;
    top_->inject_ports_write = 0;
    top_->inject_command_write = 0;
    top_->inject_write_data = 0;
    top_->draining = 0;
    for (int word = 0; word < 3; word++) top_->tx_level[word] = 0;
    top_->eval();
    for (int index = 0; index < 4; index++) tick();
    top_->reset = 0;
    for (int index = 0; index < kSweepCycles + 4; index++) tick();
  }

  // Write one record into one epoch through the record port. The outer TPID goes with every
  // write, and the epoch keeps the TPID of its latest write, as after a commit's replay and write.
  void write_record(int epoch, int index, const Record& record, int outer_tpid = -1) {
    if (outer_tpid < 0) outer_tpid = outer_tpid_[size_t(epoch)];
    router::InterfaceRecord full;
    full.enable = true;
    full.port = uint8_t(random_() % 8);
    full.tag_out = record.tag_out;
    full.vlan = uint16_t(record.vlan);
    full.ttl_threshold = uint8_t(random_());
    full.mtu = uint16_t(random_() % 16384);
    full.boundary = uint16_t(random_());
    top_->record_write_valid = 1;
    top_->record_write_epoch = uint8_t(epoch);
    top_->record_write_index = uint8_t(index);
    top_->record_write_data = full.pack();
    top_->record_write_outer = outer_word(record);
    top_->record_write_tpid = uint16_t(outer_tpid);
    while (true) {
      top_->eval();
      bool taken = top_->record_write_ready;
      tick();
      if (taken) break;
    }
    top_->record_write_valid = 0;
    records_[epoch][index] = record;
    outer_tpid_[size_t(epoch)] = outer_tpid;
  }

  Record random_record() {
    Record record;
    record.tag_out = random_() % 2;
    record.vlan = int(random_() % 4095) + 1;
    record.push = random_() % 2;
    record.outer_pcp = int(random_() % 8);
    record.outer_vid = int(random_() % 4096);
    return record;
  }

  int random_tpid() {
    static const int common[] = {0x88A8, 0x9100, 0x8100};
    return random_() % 4 != 0 ? common[random_() % 3] : int(random_() % 0x10000);
  }

  // a stored IPv4 multicast frame without FCS
  Bytes random_frame(bool tagged, int stored_length) {
    Bytes frame(size_t(stored_length), 0);
    for (auto& byte : frame) byte = uint8_t(random_());
    frame[0] = 0x01;
    frame[1] = 0x00;
    frame[2] = 0x5E;
    frame[3] &= 0x7F;
    int ip = 14;
    if (tagged) {
      frame[12] = kTpid >> 8;
      frame[13] = kTpid & 0xFF;
      ip = 18;
    }
    frame[ip - 2] = 0x08;
    frame[ip - 1] = 0x00;
    int ip_length = stored_length - ip - int(random_() % 4);
    frame[ip] = 0x45;
    frame[ip + 2] = uint8_t(ip_length >> 8);
    frame[ip + 3] = uint8_t(ip_length);
    frame[ip + 8] = uint8_t(2 + random_() % 254);
    frame[ip + 16] = uint8_t(0xE0 | (random_() % 16));
    frame[ip + 10] = 0;
    frame[ip + 11] = 0;
    uint16_t checksum = router::ipv4_checksum(&frame[size_t(ip)], 20);
    frame[ip + 10] = uint8_t(checksum >> 8);
    frame[ip + 11] = uint8_t(checksum);
    return frame;
  }

  // Store a frame in cells. Returns the packet number, or -1 when the free list is short.
  int store(const Bytes& stored, bool tagged, int corrupt_row = -1) {
    int cells = int((stored.size() + kCellBytes - 1) / kCellBytes);
    if (int(free_cells_.size()) < cells) return -1;
    Packet packet;
    packet.id = int(packets_.size());
    packet.stored = stored;
    packet.tagged = tagged;
    packet.epoch = dispatch_epoch;
    packet.corrupt_row = corrupt_row;
    for (int index = 0; index < cells; index++) {
      int cell = free_cells_.front();
      free_cells_.pop_front();
      cell_owner_[size_t(cell)] = packet.id;
      packet.chain.push_back(cell);
      for (int byte = 0; byte < kCellBytes; byte++) {
        size_t offset = size_t(index) * kCellBytes + size_t(byte);
        memory_[size_t(cell) * kCellBytes + size_t(byte)] = offset < stored.size() ? stored[offset] : uint8_t(random_());
      }
    }
    for (int index = 0; index + 1 < cells; index++) link_[size_t(packet.chain[size_t(index)])] = packet.chain[size_t(index) + 1];
    link_[size_t(packet.chain.back())] = -1;
    packets_.push_back(packet);
    return packet.id;
  }

  // Offer a packet in four group cycles: words[g][p] lists the legs of port p in group g.
  void dispatch(int id, const std::array<std::array<std::vector<int>, kPorts>, 4>& words, int retire_delay) {
    Packet& packet = packets_[size_t(id)];
    for (int group = 0; group < 4; group++) {
      for (int port = 0; port < kPorts; port++) {
        // the fanout drops copies for a port whose queue is flushing
        const auto& legs = words[size_t(group)][size_t(port)];
        if (legs.empty() || bit(top_->queue_flushing, port)) continue;
        VlWide<27>& bus = top_->queue_word;
        int base = port * kBundleBits;
        for (int index = 0; index < 8; index++)
          put_bits(bus, base + kLegsLsb + 8 * index, 8, index < int(legs.size()) ? uint64_t(legs[size_t(index)]) : 0);
        put_bits(bus, base + kCopiesLsb, 4, legs.size());
        put_bits(bus, base + kTaggedLsb, 1, packet.tagged);
        put_bits(bus, base + kEpochLsb, 1, uint64_t(packet.epoch));
        put_bits(bus, base + kLengthLsb, 11, packet.stored.size());
        put_bits(bus, base + kCellsLsb, 5, packet.chain.size());
        put_bits(bus, base + kHeadLsb, 12, uint64_t(packet.chain.front()));
        put_bits(bus, base + kHeadLsb + 12, 10, 0);
        top_->queue_write |= uint8_t(1u << port);
        for (int leg : legs) {
          expected_[size_t(port)].push_back(Copy{id, leg, down_cycles_[size_t(port)]});
          packet.admitted++;
          admitted_[size_t(port)][id]++;
          outstanding_epoch_[packet.epoch]++;
        }
        words_queued_[size_t(port)]++;
        word_copies_left_[size_t(port)].push_back(int(legs.size()));
      }
      top_->queue_mark = group == 3;
      tick();
      top_->queue_write = 0;
      top_->queue_mark = 0;
    }
    retire_queue_.push_back({cycle_ + uint64_t(retire_delay), id});
  }

  // random legs for one packet, keeping every queue below its 512 words
  std::array<std::array<std::vector<int>, kPorts>, 4> random_words(int max_copies) {
    std::array<std::array<std::vector<int>, kPorts>, 4> words;
    int total = 0;
    int groups = 1 + int(random_() % 4);
    for (int group = 0; group < groups; group++)
      for (int port = 0; port < kPorts; port++) {
        if (random_() % 3 != 0 || words_queued_[size_t(port)] > kQueueWords - 16) continue;
        int copies = 1 + int(random_() % 3);
        if (random_() % 8 == 0) copies = 1 + int(random_() % 8);
        copies = std::min(copies, max_copies - total);
        for (int index = 0; index < copies; index++) words[size_t(group)][size_t(port)].push_back(int(random_() % 256));
        total += copies;
      }
    return words;
  }

  int random_length() {
    int choice = int(random_() % 10);
    if (choice < 5) return 60 + int(random_() % 8);
    if (choice < 8) return 60 + int(random_() % 140);
    return 60 + int(random_() % (1518 - 60 + 1));
  }

  bool idle() const {
    for (int port = 0; port < kPorts; port++)
      if (!expected_[size_t(port)].empty() || !started_[size_t(port)].empty()) return false;
    return retire_queue_.empty() && row_reads_.empty() && link_reads_.empty() && !rows_held();
  }

  bool rows_held() const {
    for (const auto& held : row_held_)
      if (held.valid) return true;
    return false;
  }

  bool quiet() const {
    return row_reads_.empty() && link_reads_.empty() && !rows_held() && top_->release_valid == 0 &&
           top_->tx_valid == 0;
  }

  void run(uint64_t cycles) {
    for (uint64_t index = 0; index < cycles; index++) tick();
  }

  // run until every queued copy has left, and return false on a time-out
  bool drain(uint64_t limit) {
    uint64_t end = cycle_ + limit;
    while (cycle_ < end) {
      if (idle() && quiet()) {
        run(20);
        if (idle() && quiet()) return true;
      }
      tick();
    }
    return false;
  }

  // close the books after a drain
  void check_drained() {
    int live = 0;
    for (const auto& packet : packets_) {
      if (!packet.freed) live++;
      if (packet.released != packet.admitted)
        error("packet %d released %d of %d copies", packet.id, packet.released, packet.admitted);
    }
    if (live != 0) error("%d packets still hold cells after the drain", live);
    if (int(free_cells_.size()) != kCells) error("%zu of %d cells free after the drain", free_cells_.size(), kCells);
    for (int port = 0; port < kPorts; port++) {
      for (const auto& [id, count] : admitted_[size_t(port)]) {
        int released = released_[size_t(port)][id];
        if (released != count) error("port %d released %d of %d copies of packet %d", port, released, count, id);
      }
      if (!partial_[size_t(port)].empty()) error("port %d holds %zu bytes of an unfinished frame", port, partial_[size_t(port)].size());
    }
    if (outstanding_epoch_[0] != 0 || outstanding_epoch_[1] != 0)
      error("epochs hold %d and %d copies after the drain", outstanding_epoch_[0], outstanding_epoch_[1]);
    if (top_->port_flushing != 0 && std::all_of(link_up_.begin(), link_up_.end(), [](bool up) { return up; }))
      error("port_flushing %02x with every link up", top_->port_flushing);
  }

  int outstanding(int epoch) const { return outstanding_epoch_[epoch]; }
  size_t partial_bytes(int port) const { return partial_[size_t(port)].size(); }
  bool dispatch_idle() const { return retire_queue_.empty(); }
  int words_queued(int port) const { return words_queued_[size_t(port)]; }
  uint64_t frames_compared() const { return frames_compared_; }
  std::mt19937& random() { return random_; }
  Vegress_bench& top() { return *top_; }

  // bytes counted by the sent strobes
  uint64_t sent_bytes_total = 0;

  // cycle of the latest retirement and of each port's latest first word
  uint64_t last_retire_cycle = 0;
  std::array<uint64_t, kPorts> first_word_cycle{};

  // row intervals seen within a started copy, for the rate check
  int longest_row_interval = 0;
  std::array<uint64_t, kPorts> first_start{}, last_complete{};

  // queue length in words as the testbench counts them
  std::array<int, kPorts> words_queued_{};

  // Write one inject register for one cycle and check the registers against the bench's own
  // copy. A write while busy is ignored and noted in refused, and so is a send that the length,
  // the mask or the number of halfwords written since INJECT_LENGTH does not allow.
  void inject_write(InjectRegister target, uint16_t value) {
    bool busy = top_->inject_busy;
    bool accepted = false;
    top_->inject_length_write = target == InjectRegister::length;
    top_->inject_data_write = target == InjectRegister::data;
    top_->inject_ports_write = target == InjectRegister::ports;
    top_->inject_command_write = target == InjectRegister::command;
    top_->inject_write_data = value;

    if (busy) {
      inject_refused_ = true;
    } else if (target == InjectRegister::length) {
      inject_length_ = value & 0x7FF;
      inject_writes_.clear();
    } else if (target == InjectRegister::data) {
      if (inject_writes_.size() < 1024) inject_writes_.push_back(value);
    } else if (target == InjectRegister::ports) {
      inject_ports_ = uint8_t(value);
    } else if (value & 1) {
      accepted = inject_length_ >= 1 && inject_length_ <= 1526 && inject_ports_ != 0 &&
                 inject_writes_.size() == size_t((inject_length_ + 1) / 2);
      inject_refused_ = !accepted;
    }
    if (accepted) start_run();

    tick();
    top_->inject_length_write = 0;
    top_->inject_data_write = 0;
    top_->inject_ports_write = 0;
    top_->inject_command_write = 0;

    if (accepted) {
      check(top_->inject_busy, "a send of %d bytes to ports %02x was not taken", inject_length_, inject_ports_);
      check(!top_->inject_aborted && top_->inject_dropped == 0, "a send left aborted %d and dropped %02x",
            top_->inject_aborted, top_->inject_dropped);
    } else if (!busy) {
      check(!top_->inject_busy, "busy set by a write that is not a send the engine may take");
    }
    check(top_->inject_refused == inject_refused_, "refused %d, expected %d", top_->inject_refused, inject_refused_);
    check(top_->inject_length == inject_length_, "INJECT_LENGTH reads %d, expected %d", top_->inject_length, inject_length_);
    check(top_->inject_ports == inject_ports_, "INJECT_PORTS reads %02x, expected %02x", top_->inject_ports, inject_ports_);
  }

  // run until the send is answered on every port and its last word is in the FIFO
  bool wait_inject(uint64_t limit) {
    uint64_t end = cycle_ + limit;
    while (cycle_ < end) {
      bool moving = false;
      for (int port = 0; port < kPorts; port++)
        for (const auto& started : started_[size_t(port)]) moving = moving || started.inject;
      if (!top_->inject_busy && !run_.active && !moving) {
        run(10);
        return true;
      }
      tick();
    }
    return false;
  }

  const InjectRun& inject_run() const { return run_; }

  // words in a transmit FIFO of the bench, and words put in or taken out as the wire would
  int fifo_words(int port) const { return int(fifo_[size_t(port)].size()); }
  void fill_fifo(int port, int words) {
    for (int index = 0; index < words; index++) {
      fifo_[size_t(port)].push_back(WireWord{4, index + 1 == words});
      fifo_pushes_[size_t(port)]++;
    }
  }
  void empty_fifo(int port, int words) {
    for (int index = 0; index < words && !fifo_[size_t(port)].empty(); index++) {
      fifo_[size_t(port)].pop_front();
      fifo_pops_[size_t(port)]++;
    }
  }

  // Hold the unit and the engine in reset, as a core reset does, and lose what the FIFOs held.
  // The record store is swept, so the records must be written again afterwards.
  void core_reset(int cycles) {
    in_reset_ = true;
    top_->reset = 1;
    run_ = InjectRun();
    for (int index = 0; index < cycles; index++) tick();
    for (int port = 0; port < kPorts; port++) {
      for (const auto& started : started_[size_t(port)])
        if (!started.inject) error("port %d had a copy in progress at the core reset", port);
      started_[size_t(port)].clear();
      partial_[size_t(port)].clear();
      fifo_[size_t(port)].clear();
      fifo_pushes_[size_t(port)] = fifo_pops_[size_t(port)] = 0;
      pop_history_[size_t(port)].clear();
      level_register_[size_t(port)] = 0;
    }
    inject_length_ = 0;
    inject_ports_ = 0;
    inject_refused_ = false;
    inject_writes_.clear();
    granted_.fill(false);
    top_->reset = 0;
    in_reset_ = false;
    run(kSweepCycles + 4);
  }

 private:
  void start_run() {
    run_ = InjectRun();
    run_.active = true;
    run_.mask = inject_ports_;
    run_.length = inject_length_;
    run_.bytes = router::inject_bytes(inject_writes_, unsigned(inject_length_));
    run_.wire = router::inject_frame(run_.bytes);
    for (int port = 0; port < kPorts; port++)
      run_.share[size_t(port)] = (inject_ports_ >> port) & 1 ? Share::pending : Share::idle;

    // the bench pads and appends the FCS by itself as well
    Bytes padded = run_.bytes;
    if (padded.size() < 60) padded.resize(60, 0);
    uint32_t fcs = crc32(padded);
    for (int byte = 0; byte < 4; byte++) padded.push_back(uint8_t(fcs >> (8 * byte)));
    check(padded == run_.wire, "bench: the reference model's inject frame of %d bytes differs from the bench's",
          inject_length_);
  }

  bool answered(Share share) const { return share == Share::idle || share == Share::sent || share == Share::dropped || share == Share::cut; }

  // a port may take its share only when every lower port of the mask has answered and no port moves
  void check_turn(int port, const char* event) {
    check(run_.active && run_.share[size_t(port)] == Share::pending, "port %d shows %s outside its share of a send",
          port, event);
    for (int other = 0; other < kPorts; other++) {
      if (other < port)
        check(answered(run_.share[size_t(other)]), "port %d shows %s before port %d answered", port, event, other);
      check(run_.share[size_t(other)] != Share::moving, "port %d shows %s while port %d moves its frame", port, event,
            other);
    }
  }

  void answer(int port, Share share) {
    run_.share[size_t(port)] = share;
    run_.last_answer = cycle_;
    granted_[size_t(port)] = false;
  }

  // engine outputs seen once per cycle
  void observe_inject() {
    uint8_t grant = top_->inject_grant;
    bool busy = top_->inject_busy;
    if (in_reset_) {
      previous_grant_ = grant;
      previous_busy_ = busy;
      return;
    }
    if (grant != previous_grant_) check((grant & (grant - 1)) == 0, "ports %02x granted at once", grant);
    if (grant != 0 && previous_grant_ == 0) {
      int port = __builtin_ctz(grant);
      check(!draining_before_, "port %d granted while a record commit drains", port);
      check_turn(port, "a grant");
      granted_[size_t(port)] = true;
      drained_since_grant_[size_t(port)] = false;
      copies_after_grant_[size_t(port)] = 0;
    }
    if (previous_busy_ && !busy) {
      uint8_t dropped = 0;
      bool cut = false;
      for (int port = 0; port < kPorts; port++) {
        Share share = run_.share[size_t(port)];
        check(run_.active && answered(share), "busy cleared before port %d answered", port);
        if (share == Share::dropped) dropped |= uint8_t(1u << port);
        if (share == Share::cut) cut = true;
      }
      check(top_->inject_dropped == dropped, "dropped %02x after the send, expected %02x", top_->inject_dropped, dropped);
      check(top_->inject_aborted == cut, "aborted %d after the send, expected %d", top_->inject_aborted, cut);
      check(cycle_ - run_.last_answer <= 8, "busy cleared %llu cycles after the last answer",
            (unsigned long long)(cycle_ - run_.last_answer));
      run_.active = false;
    }
    if (busy && run_.active) {
      bool open = false;
      for (Share share : run_.share) open = open || !answered(share);
      if (!open && cycle_ - run_.last_answer == 9) check(false, "busy still set 9 cycles after every port answered");
    }
    previous_grant_ = grant;
    previous_busy_ = busy;
  }

  void handle_inject_sent(int port) {
    check(!bit(top_->sent_valid, port), "port %d strobes sent_valid with an inject", port);
    check_turn(port, "an inject start");
    check(started_[size_t(port)].empty(), "port %d starts an inject inside a copy", port);
    if (granted_[size_t(port)] && !drained_since_grant_[size_t(port)])
      check(copies_after_grant_[size_t(port)] <= 1, "port %d started %d copies between its grant and its inject", port,
            copies_after_grant_[size_t(port)]);
    most_copies_after_grant[size_t(port)] = std::max(most_copies_after_grant[size_t(port)], copies_after_grant_[size_t(port)]);
    int bytes = int(get_bits(top_->inject_sent_bytes, 11 * port, 11));
    int expected = std::max(run_.length, 60) + 4;
    check(expected == int(router::inject_wire_length(unsigned(run_.length))), "bench: inject length formula");
    check(bytes == expected, "port %d counts an inject of %d bytes as %d, expected %d", port, run_.length, bytes, expected);
    run_.share[size_t(port)] = Share::moving;
    injects_sent[size_t(port)]++;

    Started started;
    started.inject = true;
    started.raw = run_.bytes;
    started.expected = run_.wire;
    started.first_cycle = cycle_;
    started_[size_t(port)].push_back(started);
  }

  void handle_inject_dropped(int port) {
    check_turn(port, "a dropped share");
    injects_dropped[size_t(port)]++;
    answer(port, Share::dropped);
  }

  // per-word checks of an inject move: one word per cycle, room for the frame, no start in a drain
  void inject_word(int port, Started& started, bool last) {
    int words = int((started.raw.size() + 3) / 4);
    if (started.words == 0) {
      if (settings.fifo_model)
        check(fifo_words(port) + words <= 512, "port %d moves an inject of %d words into a FIFO holding %d", port, words,
              fifo_words(port));
      check(!(draining && cycle_ >= draining_rise_ + 4), "port %d starts an inject %llu cycles into a drain", port,
            (unsigned long long)(cycle_ - draining_rise_));
    }
    check(cycle_ == started.first_cycle + uint64_t(started.words), "port %d writes inject word %d at cycle %llu, not %llu",
          port, started.words, (unsigned long long)cycle_, (unsigned long long)(started.first_cycle + started.words));
    started.words++;
    check(last == (started.words == words), "port %d marks inject word %d of %d last %d", port, started.words, words, last);
  }

  void tick() {
    // inputs that depend on this cycle's registered outputs
    drive_ready();
    top_->clock = 0;
    top_->eval();
    observe();
    top_->clock = 1;
    top_->eval();
    top_->clock = 0;
    top_->eval();
    cycle_++;
    advance_fifos();
    for (int port = 0; port < kPorts; port++) {
      link_history_[size_t(port)] = uint8_t((link_history_[size_t(port)] << 1) | (link_up_[size_t(port)] ? 1 : 0));
      if (!link_up_[size_t(port)]) down_cycles_[size_t(port)]++;
    }
    if (on_cycle) on_cycle();
  }

  int percent() { return int(random_() % 100); }

  void drive_ready() {
    top_->clock = 0;
    top_->eval();

    // link state and transmit reset
    uint8_t link = 0;
    for (int port = 0; port < kPorts; port++)
      if (link_up_[size_t(port)]) link |= uint8_t(1u << port);
    top_->link_up = link;
    uint8_t fifo_held = 0;
    for (int port = 0; port < kPorts; port++)
      if (tx_held || tx_held_port[size_t(port)]) fifo_held |= uint8_t(1u << port);
    top_->tx_held = fifo_held;
    uint8_t tx_ready = 0;
    for (int port = 0; port < kPorts; port++) {
      bool ready = settings.fifo_model ? fifo_ready_[size_t(port)] : percent() < settings.tx_ready_percent;
      if (!((fifo_held >> port) & 1) && ready) tx_ready |= uint8_t(1u << port);
      put_bits(top_->tx_level, 10 * port, 10, settings.fifo_model ? uint64_t(level_register_[size_t(port)]) : 0);
    }
    top_->tx_ready = tx_ready;

    // the record commit's drain
    if (draining && !draining_applied_) draining_rise_ = cycle_;
    draining_before_ = draining_applied_;
    draining_applied_ = draining;
    top_->draining = draining;
    for (int port = 0; port < kPorts; port++)
      if (draining && granted_[size_t(port)]) drained_since_grant_[size_t(port)] = true;

    // the counter queues take flush strobes most of the time
    uint8_t flushed_ready = 0;
    for (int port = 0; port < kPorts; port++)
      if (percent() < 70) flushed_ready |= uint8_t(1u << port);
    top_->flushed_ready = flushed_ready;

    // a transmit reset empties every FIFO, so partial frames are lost
    for (int port = 0; port < kPorts; port++)
      if ((fifo_held >> port) & 1) partial_[size_t(port)].clear();

    // cell buffer grant among the held requests, round-robin from the last grant
    uint8_t held = 0;
    for (int port = 0; port < kPorts; port++)
      if (row_held_[size_t(port)].valid) held |= uint8_t(1u << port);
    top_->row_read_ready = uint8_t(~held);
    if (held != 0 && percent() < settings.row_enable_percent) {
      for (int step = 1; step <= kPorts; step++) {
        int port = (row_last_ + step) % kPorts;
        if ((held >> port) & 1) {
          HeldRow& request = row_held_[size_t(port)];
          row_reads_.push_back({cycle_ + kRowLatency, port, request.cell, request.half});
          request.valid = false;
          row_last_ = port;
          break;
        }
      }
    }

    // row response due in this cycle
    top_->row_response_valid = 0;
    top_->row_response_uncorrectable = 0;
    if (!row_reads_.empty() && row_reads_.front().due == cycle_) {
      RowRead read = row_reads_.front();
      row_reads_.pop_front();
      int owner = cell_owner_[size_t(read.cell)];
      if (owner < 0 || packets_[size_t(owner)].freed) error("row of cell %d answered after its packet was freed", read.cell);
      for (int word = 0; word < 8; word++) {
        uint32_t value = 0;
        for (int byte = 0; byte < 4; byte++)
          value |= uint32_t(memory_[size_t(read.cell) * kCellBytes + size_t(read.half) * kRowBytes + size_t(4 * word + byte)]) << (8 * byte);
        top_->row_response_data[size_t(word)] = value;
      }
      if (owner >= 0) {
        const Packet& packet = packets_[size_t(owner)];
        int position = int(std::find(packet.chain.begin(), packet.chain.end(), read.cell) - packet.chain.begin());
        if (2 * position + read.half == packet.corrupt_row) top_->row_response_uncorrectable = uint8_t(1u << (random_() % 4));
      }
      top_->row_response_valid = uint8_t(1u << read.port);
      if (copy_running_[size_t(read.port)])
        longest_row_interval = std::max(longest_row_interval, int(cycle_ - last_row_[size_t(read.port)]));
      last_row_[size_t(read.port)] = cycle_;
    }

    // link table
    top_->link_read_ready = 0;
    for (int port = 0; port < kPorts; port++)
      if (percent() < settings.link_ready_percent) top_->link_read_ready |= uint8_t(1u << port);
    top_->link_response_valid = 0;
    if (!link_reads_.empty() && link_reads_.front().due <= cycle_) {
      LinkRead read = link_reads_.front();
      link_reads_.pop_front();
      top_->link_response_valid = uint8_t(1u << read.port);
      top_->link_response_next = uint16_t(link_[size_t(read.cell)] < 0 ? 0 : link_[size_t(read.cell)]);
      if (link_[size_t(read.cell)] < 0) error("port %d read the link of the last cell %d", read.port, read.cell);
    }

    // RELEASE
    top_->release_ready = 0;
    for (int port = 0; port < kPorts; port++)
      if (percent() < settings.release_ready_percent) top_->release_ready |= uint8_t(1u << port);

    // ADMIT retirements in order, at most one per cycle
    top_->admit_retired = 0;
    if (!retire_queue_.empty() && retire_queue_.front().first <= cycle_) {
      int id = retire_queue_.front().second;
      retire_queue_.pop_front();
      top_->admit_retired = 1;
      retire_pending_ = id;
      last_retire_cycle = cycle_;
    }
  }

  bool retired(int id) const { return packets_[size_t(id)].retired; }

  void free_packet(Packet& packet) {
    packet.freed = true;
    for (int cell : packet.chain) {
      cell_owner_[size_t(cell)] = -1;
      link_[size_t(cell)] = -1;
      free_cells_.push_back(cell);
    }
  }

  void observe() {
    top_->eval();
    observe_inject();

    // the retirement pulse of this cycle makes the packet visible from the next edge
    if (retire_pending_ >= 0) {
      Packet& packet = packets_[size_t(retire_pending_)];
      packet.retired = true;
      if (packet.admitted == 0) free_packet(packet);
      retire_pending_ = -1;
    }

    for (int port = 0; port < kPorts; port++) {
      // row requests
      if (bit(top_->row_read_valid, port) && bit(top_->row_read_ready, port)) {
        int cell = int(get_bits(top_->row_read_cell, 12 * port, 12));
        int half = int(bit(top_->row_read_half, port));
        int owner = cell >= kCells ? -1 : cell_owner_[size_t(cell)];
        if (owner < 0) error("port %d reads free cell %d", port, cell);
        else if (!retired(owner)) error("port %d reads cell %d of packet %d before its ADMIT retired", port, cell, owner);
        row_held_[size_t(port)] = HeldRow{true, cell < kCells ? cell : 0, half};
      }

      // link requests
      if (bit(top_->link_read_valid, port) && bit(top_->link_read_ready, port)) {
        int cell = int(get_bits(top_->link_read_cell, 12 * port, 12));
        int owner = cell >= kCells ? -1 : cell_owner_[size_t(cell)];
        if (owner < 0) error("port %d reads the link of free cell %d", port, cell);
        uint64_t latency = 1 + random_() % uint64_t(settings.link_latency_max);
        uint64_t due = std::max(cycle_ + latency, link_reads_.empty() ? 0 : link_reads_.back().due + 1);
        link_reads_.push_back({due, port, cell < kCells ? cell : 0});
      }

      // RELEASE and its charge
      bool release = bit(top_->release_valid, port) && bit(top_->release_ready, port);
      if (bit(top_->charge_valid, port) != release) error("port %d charge_valid differs from the RELEASE handshake", port);
      if (release) handle_release(port);

      // counter events, in the order in which they arise
      if (bit(top_->inject_sent_valid, port)) handle_inject_sent(port);
      if (bit(top_->inject_dropped_valid, port)) handle_inject_dropped(port);
      if (bit(top_->sent_valid, port)) handle_sent(port);
      if (bit(top_->flushed_valid, port)) handle_flushed(port);
      if (bit(top_->aborted, port)) handle_aborted(port);
      if (bit(top_->corrupted, port)) copies_corrupted[size_t(port)]++;

      // transmit words
      if (bit(top_->tx_valid, port) && bit(top_->tx_ready, port)) handle_word(port);
    }
  }

  void handle_release(int port) {
    int head = int(get_bits(top_->release_head, 12 * port, 12));
    int cells = int(get_bits(top_->release_cells, 5 * port, 5));
    int copies = int(get_bits(top_->release_copies, 4 * port, 4));
    int epoch = int(bit(top_->release_epoch, port));
    int owner = head >= kCells ? -1 : cell_owner_[size_t(head)];
    if (owner < 0 || packets_[size_t(owner)].chain.front() != head) {
      error("port %d releases cell %d, which heads no packet", port, head);
      return;
    }
    Packet& packet = packets_[size_t(owner)];
    if (!packet.retired) error("port %d releases packet %d before its ADMIT retired", port, owner);
    if (cells != int(packet.chain.size())) error("port %d releases packet %d with %d cells, not %zu", port, owner, cells, packet.chain.size());
    if (epoch != packet.epoch) error("port %d releases packet %d in epoch %d, not %d", port, owner, epoch, packet.epoch);
    if (copies < 1) error("port %d releases no copy of packet %d", port, owner);
    int& released = released_[size_t(port)][owner];
    if (released + copies > admitted_[size_t(port)][owner])
      error("port %d releases %d copies of packet %d beyond the %d admitted", port, released + copies, owner,
            admitted_[size_t(port)][owner]);
    released += copies;
    packet.released += copies;
    outstanding_epoch_[packet.epoch] -= copies;
    if (packet.released != packet.admitted) return;

    // the last release frees the chain, so no read of it may still be in flight
    for (const auto& read : row_reads_)
      if (cell_owner_[size_t(read.cell)] == owner) error("packet %d freed with a row read of cell %d in flight", owner, read.cell);
    for (const auto& held : row_held_)
      if (held.valid && cell_owner_[size_t(held.cell)] == owner)
        error("packet %d freed with a row read of cell %d held for its grant", owner, held.cell);
    for (const auto& read : link_reads_)
      if (cell_owner_[size_t(read.cell)] == owner) error("packet %d freed with a link read of cell %d in flight", owner, read.cell);
    free_packet(packet);
  }

  Copy next_copy(int port, const char* event) {
    auto& queue = expected_[size_t(port)];
    if (queue.empty()) {
      error("port %d shows %s with no copy queued", port, event);
      return Copy{-1, -1, 0};
    }
    Copy copy = queue.front();
    queue.pop_front();

    // the reader took the word before its first copy, so this count runs late and stays safe
    auto& left = word_copies_left_[size_t(port)];
    if (!left.empty() && --left.front() == 0) {
      left.pop_front();
      words_queued_[size_t(port)]--;
    }
    return copy;
  }

  void handle_sent(int port) {
    Copy copy = next_copy(port, "a sent copy");
    if (copy.packet < 0) return;
    const Packet& packet = packets_[size_t(copy.packet)];
    int leg = int(get_bits(top_->sent_interface, 8 * port, 8));
    int bytes = int(get_bits(top_->sent_bytes, 11 * port, 11));
    if (leg != copy.leg) error("port %d sent interface %d, expected %d", port, leg, copy.leg);
    if (!packet.retired) error("port %d sends packet %d before its ADMIT retired", port, copy.packet);

    // the link was up in the cycle that the reader looked at it
    if (!((link_history_[size_t(port)] >> 1) & 1)) error("port %d starts a copy after its link went down", port);

    // and it has not gone down since the copy was queued, however briefly
    uint64_t down_seen = down_cycles_[size_t(port)] - ((link_history_[size_t(port)] & 1) ? 0 : 1);
    if (down_seen != copy.down_cycles_at_write)
      error("port %d starts a copy of packet %d that was queued before its link went down", port, copy.packet);

    Started started;
    started.copy = copy;
    const Record& record = records_[packet.epoch][size_t(copy.leg)];
    started.corrupt = packet.corrupt_row >= 0 && packet.corrupt_row < int((packet.stored.size() + kRowBytes - 1) / kRowBytes);
    started.expected = expected_copy(packet.stored, packet.tagged, record, outer_tpid_[size_t(packet.epoch)], started.corrupt);
    int length = copy_bytes(int(packet.stored.size()), packet.tagged, record);
    if (length != int(started.expected.size()) ||
        length != int(router::copy_length(unsigned(packet.stored.size()), packet.tagged, record.tag_out, record.push)))
      error("bench: copy of %zu bytes built, the length formula gives %d", started.expected.size(), length);
    if (bytes != length) error("port %d counts %d bytes, expected %d", port, bytes, length);
    sent_bytes_total += uint64_t(bytes);

    // the reference model must build the same copy
    if (model_copy(packet.stored, packet.tagged, record, outer_tpid_[size_t(packet.epoch)], started.corrupt) != started.expected)
      error("bench: copy of packet %d leg %d differs from the reference model's", copy.packet, copy.leg);
    started_[size_t(port)].push_back(started);
    frames_sent[size_t(port)]++;
    if (granted_[size_t(port)]) copies_after_grant_[size_t(port)]++;
    if (draining) copies_during_drain[size_t(port)]++;
    copy_running_[size_t(port)] = true;
    last_row_[size_t(port)] = cycle_;
    if (first_start[size_t(port)] == 0) first_start[size_t(port)] = cycle_;
  }

  void handle_flushed(int port) {
    Copy copy = next_copy(port, "a flushed copy");
    if (copy.packet < 0) return;
    int leg = int(get_bits(top_->flushed_interface, 8 * port, 8));
    if (leg != copy.leg) error("port %d flushed interface %d, expected %d", port, leg, copy.leg);
    if (!packets_[size_t(copy.packet)].retired) error("port %d flushes packet %d before its ADMIT retired", port, copy.packet);
    if (down_cycles_[size_t(port)] == copy.down_cycles_at_write) error("port %d flushes a copy while its link stayed up", port);
    copies_flushed[size_t(port)]++;
  }

  void handle_aborted(int port) {
    auto& started = started_[size_t(port)];
    if (started.empty()) {
      error("port %d aborts with no copy started", port);
      return;
    }
    if (started.front().inject) {
      injects_cut[size_t(port)]++;
      answer(port, Share::cut);
    }
    started.pop_front();
    partial_[size_t(port)].clear();
    copies_aborted[size_t(port)]++;
    copy_running_[size_t(port)] = false;
  }

  void handle_word(int port) {
    uint64_t word = get_bits(top_->tx_word, kTxWordBits * port, kTxWordBits);
    bool last = (word >> 35) & 1;
    bool corrupt = (word >> 34) & 1;
    int valid = last ? int((word >> 32) & 3) + 1 : 4;
    if (corrupt && !last) error("port %d sets corrupt on a word that is not last", port);
    auto& partial = partial_[size_t(port)];
    if (partial.empty() && first_word_cycle[size_t(port)] == 0) first_word_cycle[size_t(port)] = cycle_;
    for (int byte = 0; byte < valid; byte++) partial.push_back(uint8_t(word >> (8 * byte)));
    words_written++;
    if (settings.fifo_model) {
      push_pending_[size_t(port)] = true;
      push_word_[size_t(port)] = WireWord{valid, last};
    }
    if (!started_[size_t(port)].empty() && started_[size_t(port)].front().inject)
      inject_word(port, started_[size_t(port)].front(), last);
    if (!last) return;

    auto& started = started_[size_t(port)];
    if (started.empty()) {
      error("port %d ends a frame that was never started", port);
      partial.clear();
      return;
    }
    Started copy = started.front();
    started.pop_front();
    Bytes frame = partial;
    partial.clear();
    if (copy.inject) {
      check(frame == copy.raw, "port %d inject of %zu bytes written as %zu bytes%s", port, copy.raw.size(), frame.size(),
            frame.size() == copy.raw.size() ? " that differ" : "");
      check(!corrupt, "port %d inject written with corrupt set", port);
      injects_complete[size_t(port)]++;
      answer(port, Share::sent);
    }
    if (frame.size() < 60) frame.resize(60, 0);
    frame = router::with_fcs(frame);
    if (corrupt)
      for (size_t index = frame.size() - 4; index < frame.size(); index++) frame[index] = uint8_t(~frame[index]);
    if (corrupt != copy.corrupt) error("port %d corrupt flag %d, expected %d", port, corrupt, copy.corrupt);
    if (frame != copy.expected) {
      error("port %d %s of packet %d leg %d differs from the reference model (%zu bytes, expected %zu)", port,
            copy.inject ? "inject" : "copy", copy.copy.packet, copy.copy.leg, frame.size(), copy.expected.size());
      for (size_t index = 0; index < std::min(frame.size(), copy.expected.size()); index++)
        if (frame[index] != copy.expected[index]) {
          std::printf("    first difference at byte %zu: %02x, expected %02x\n", index, frame[index], copy.expected[index]);
          break;
        }
    }
    if (copy.inject) return;
    frames_compared_++;
    frames_complete[size_t(port)]++;
    if (corrupt) corrupt_frames[size_t(port)]++;
    copy_running_[size_t(port)] = false;
    last_complete[size_t(port)] = cycle_;
  }

  // Move each FIFO of the bench on by one cycle: the registered ready of a FIFO with room for
  // two words, the word written, the wire taking bytes at 125 MB/s with padding to 60 bytes,
  // FCS, preamble and gap per frame, and the level as the MAC shows it, three cycles late.
  void advance_fifos() {
    constexpr double kBytesPerCycle = 1000.0 / 90.0 / 8.0;
    for (int port = 0; port < kPorts; port++) {
      size_t index = size_t(port);
      auto& fifo = fifo_[index];
      bool pushed = push_pending_[index];
      push_pending_[index] = false;
      if (!settings.fifo_model) continue;
      if (tx_held || tx_held_port[index]) {
        fifo.clear();
        fifo_ready_[index] = false;
        fifo_pushes_[index] = fifo_pops_[index] = 0;
        pop_history_[index].clear();
        level_register_[index] = 0;
        wire_credit_[index] = wire_debt_[index] = 0;
        wire_frame_bytes_[index] = 0;
        continue;
      }
      fifo_ready_[index] = fifo.size() <= 510;
      if (pushed) {
        fifo.push_back(push_word_[index]);
        fifo_pushes_[index]++;
      }
      if (fifo.size() > 512) error("port %d FIFO holds %zu words", port, fifo.size());

      if (!wire_stalled[index]) {
        double& credit = wire_credit_[index];
        double& debt = wire_debt_[index];
        credit += kBytesPerCycle;
        while (true) {
          if (debt > 0) {
            double pay = std::min(credit, debt);
            debt -= pay;
            credit -= pay;
            if (debt > 0) break;
            continue;
          }
          if (fifo.empty() || credit < fifo.front().bytes) break;
          WireWord word = fifo.front();
          fifo.pop_front();
          fifo_pops_[index]++;
          credit -= word.bytes;
          wire_frame_bytes_[index] += word.bytes;
          if (word.last) {
            debt = std::max(60 - wire_frame_bytes_[index], 0) + 4 + 20;
            wire_frame_bytes_[index] = 0;
          }
        }
        if (fifo.empty() && debt == 0) credit = std::min(credit, kBytesPerCycle);
      }

      // a FIFO that runs dry with copies queued will starve the MAC's 16-word stage soon after
      if (watch_wire[index] && fifo.empty() && !expected_[index].empty()) wire_idle[index]++;
      pop_history_[index].push_back(fifo_pops_[index]);
      if (pop_history_[index].size() > 3) pop_history_[index].pop_front();
      level_register_[index] = int(fifo_pushes_[index] - pop_history_[index].front());
    }
  }

  std::mt19937 random_;
  std::unique_ptr<Vegress_bench> top_;
  int checks_ = 0;
  bool in_reset_ = false;

  // host registers as the bench expects them
  int inject_length_ = 0;
  uint8_t inject_ports_ = 0;
  bool inject_refused_ = false;
  std::vector<uint16_t> inject_writes_;
  InjectRun run_;
  uint8_t previous_grant_ = 0;
  bool previous_busy_ = false;
  bool draining_applied_ = false, draining_before_ = false;
  uint64_t draining_rise_ = 0;
  std::array<bool, kPorts> granted_{}, drained_since_grant_{};
  std::array<int, kPorts> copies_after_grant_{};

  // transmit FIFOs of the bench
  std::array<std::deque<WireWord>, kPorts> fifo_;
  std::array<bool, kPorts> fifo_ready_{}, push_pending_{};
  std::array<WireWord, kPorts> push_word_{};
  std::array<uint64_t, kPorts> fifo_pushes_{}, fifo_pops_{};
  std::array<std::deque<uint64_t>, kPorts> pop_history_;
  std::array<int, kPorts> level_register_{}, wire_frame_bytes_{};
  std::array<double, kPorts> wire_credit_{}, wire_debt_{};
  uint64_t cycle_ = 0;
  int errors_ = 0;
  int rtl_error_base_ = 0;
  uint64_t frames_compared_ = 0;

  std::vector<Packet> packets_;
  std::deque<int> free_cells_;
  std::vector<int> cell_owner_, link_;
  std::vector<uint8_t> memory_;
  std::array<std::deque<int>, kPorts> word_copies_left_;

  std::deque<std::pair<uint64_t, int>> retire_queue_;
  int retire_pending_ = -1;
  std::deque<RowRead> row_reads_;
  std::array<HeldRow, kPorts> row_held_{};
  std::deque<LinkRead> link_reads_;
  int row_last_ = kPorts - 1;
  std::array<uint64_t, kPorts> last_row_{};
  std::array<bool, kPorts> copy_running_{};

  std::array<std::deque<Copy>, kPorts> expected_;
  std::array<std::deque<Started>, kPorts> started_;
  std::array<Bytes, kPorts> partial_;
  std::array<std::map<int, int>, kPorts> admitted_, released_;
  int outstanding_epoch_[2] = {0, 0};
  std::array<uint64_t, kPorts> down_cycles_{};
  std::array<uint8_t, kPorts> link_history_{};
};

// test bookkeeping
int passed = 0;
int failed = 0;

void finish(Bench& bench, const char* name) {
  int checks = bench.take_checks();
  std::string counted = checks > 0 ? ", " + std::to_string(checks) + " checks" : "";
  if (bench.errors() == 0) {
    passed++;
    std::printf("%s: pass%s\n", name, counted.c_str());
  } else {
    failed++;
    std::printf("%s: FAIL, %d errors, %d of them RTL assertions%s\n", name, bench.errors(), bench.rtl_errors(),
                counted.c_str());
  }
  bench.clear_errors();
}

void load_records(Bench& bench, bool random_tags) {
  for (int epoch = 0; epoch < 2; epoch++)
    for (int index = 0; index < 256; index++) {
      Record record = bench.random_record();
      if (!random_tags) record.tag_out = false;
      bench.write_record(epoch, index, record);
    }
}

// one copy on one port
std::array<std::array<std::vector<int>, kPorts>, 4> single(int port, int leg) {
  std::array<std::array<std::vector<int>, kPorts>, 4> words;
  words[0][size_t(port)].push_back(leg);
  return words;
}

// hex bytes with any spacing, and {N} for N bytes counting up from 00
Bytes parse_hex(const std::string& text) {
  Bytes bytes;
  std::string digits;
  for (size_t position = 0; position < text.size(); position++) {
    char character = text[position];
    if (character == '{') {
      size_t close = text.find('}', position);
      if (close == std::string::npos || digits.size() % 2 != 0) return Bytes();
      int count = std::stoi(text.substr(position + 1, close - position - 1));
      char pair[3];
      for (int index = 0; index < count; index++) {
        std::snprintf(pair, sizeof pair, "%02x", unsigned(index & 0xFF));
        digits += pair;
      }
      position = close;
    } else if (std::isxdigit(static_cast<unsigned char>(character))) {
      digits.push_back(character);
    }
  }
  for (size_t index = 0; index + 1 < digits.size(); index += 2)
    bytes.push_back(uint8_t(std::stoul(digits.substr(index, 2), nullptr, 16)));
  if (digits.size() % 2 != 0) bytes.clear();
  return bytes;
}

// The rewrite cases of the reference model, worked by hand. Each gives the received frame with
// its FCS, the record and the copy on the wire.
struct RewriteCase {
  std::string name;
  bool tagged = false;
  Record record;
  int outer_tpid = kOuterTpidReset;
  Bytes frame, expected;
};

std::vector<RewriteCase> read_cases(const std::string& path, std::string& problem) {
  std::ifstream file(path);
  std::vector<RewriteCase> cases;
  if (!file) {
    problem = "cannot open " + path;
    return cases;
  }
  std::vector<std::string> lines;
  std::string line;
  while (std::getline(file, line)) {
    size_t comment = line.find('#');
    if (comment != std::string::npos) line.erase(comment);
    if (!line.empty() && std::isspace(static_cast<unsigned char>(line[0])) && !lines.empty()) lines.back() += " " + line;
    else if (line.find_first_not_of(" \t") != std::string::npos) lines.push_back(line);
  }
  RewriteCase current;
  bool open = false, rewrite = false;
  auto close = [&]() {
    if (open && rewrite) cases.push_back(current);
    open = false;
  };
  for (const auto& text : lines) {
    std::istringstream words(text);
    std::string key;
    words >> key;
    if (key == "case") {
      close();
      current = RewriteCase();
      words >> current.name;
      open = true;
      rewrite = false;
    } else if (key == "op") {
      std::string op;
      words >> op;
      rewrite = op == "rewrite";
    } else if (key == "tagged") {
      int value = 0;
      words >> value;
      current.tagged = value != 0;
    } else if (key == "record") {
      std::string field;
      while (words >> field) {
        size_t equals = field.find('=');
        if (equals == std::string::npos) continue;
        std::string name = field.substr(0, equals);
        int value = int(std::stol(field.substr(equals + 1), nullptr, 0));
        if (name == "tag_out") current.record.tag_out = value != 0;
        if (name == "vlan") current.record.vlan = value;
        if (name == "push") current.record.push = value != 0;
        if (name == "outer_pcp") current.record.outer_pcp = value;
        if (name == "outer_vid") current.record.outer_vid = value;
        if (name == "outer_tpid") current.outer_tpid = value;
      }
    } else if (key == "outer_tpid") {
      std::string value;
      words >> value;
      current.outer_tpid = int(std::stol(value, nullptr, 0));
    } else if (key == "frame") {
      std::string rest;
      std::getline(words, rest);
      current.frame = parse_hex(rest);
    } else if (key == "expect") {
      std::string name, rest;
      words >> name;
      std::getline(words, rest);
      if (name == "frame") current.expected = parse_hex(rest);
    }
  }
  close();
  for (const auto& item : cases)
    if (item.frame.size() < 64 || item.expected.size() < 64) problem = "case " + item.name + " has no frame";
  if (cases.empty() && problem.empty()) problem = "no rewrite case in " + path;
  return cases;
}

void test_cases(Bench& bench, const std::string& path) {
  std::string base = path.substr(path.find_last_of('/') + 1);
  std::string name = base.substr(0, base.find('.')) + "_cases";
  std::printf("%s: hand-worked copies from %s\n", name.c_str(), path.c_str());
  std::string problem;
  auto cases = read_cases(path, problem);
  if (!problem.empty()) {
    bench.error("%s", problem.c_str());
    finish(bench, name.c_str());
    return;
  }
  int port = 0;
  for (const auto& item : cases) {
    Record record = item.record;
    int leg = 17 + port;
    bench.write_record(bench.dispatch_epoch, leg, record, item.outer_tpid);
    Bytes stored(item.frame.begin(), item.frame.end() - 4);
    uint64_t before = bench.frames_complete[size_t(port)];
    int id = bench.store(stored, item.tagged);
    bench.dispatch(id, single(port, leg), 5);
    if (!bench.drain(20000)) bench.error("case %s did not drain", item.name.c_str());
    if (bench.frames_complete[size_t(port)] != before + 1) bench.error("case %s sent no frame", item.name.c_str());
    std::printf("  case %s on port %d: %zu bytes\n", item.name.c_str(), port, item.expected.size());
    port = (port + 1) % kPorts;
  }

  // compare the bench's own copy and the model's with the cases too
  for (const auto& item : cases) {
    Bytes stored(item.frame.begin(), item.frame.end() - 4);
    if (expected_copy(stored, item.tagged, item.record, item.outer_tpid, false) != item.expected)
      bench.error("case %s: the bench's copy differs from the worked copy", item.name.c_str());
    if (model_copy(stored, item.tagged, item.record, item.outer_tpid, false) != item.expected)
      bench.error("case %s: the reference model differs from the worked copy", item.name.c_str());
  }
  bench.check_drained();
  finish(bench, name.c_str());
}

void test_visibility(Bench& bench) {
  std::printf("visibility: words wait for their ADMIT to retire\n");
  std::array<std::array<std::vector<int>, kPorts>, 4> words;
  for (int port = 0; port < kPorts; port++) words[size_t(port % 4)][size_t(port)] = {port, port + 8};
  int id = bench.store(bench.random_frame(false, 100), false);
  uint64_t start = bench.cycle();
  bench.first_word_cycle.fill(0);
  bench.dispatch(id, words, 400);
  uint64_t sent_before = 0;
  for (auto count : bench.frames_sent) sent_before += count;
  bench.run(380);
  uint64_t sent_early = 0;
  for (auto count : bench.frames_sent) sent_early += count;
  if (sent_early != sent_before) bench.error("%llu copies left before the ADMIT retired", (unsigned long long)(sent_early - sent_before));
  if (!bench.drain(20000)) bench.error("visibility did not drain");
  uint64_t first = ~0ull, last = 0;
  for (int port = 0; port < kPorts; port++) {
    first = std::min(first, bench.first_word_cycle[size_t(port)] - bench.last_retire_cycle);
    last = std::max(last, bench.first_word_cycle[size_t(port)] - bench.last_retire_cycle);
  }
  std::printf("  retired %llu cycles after the first word, 16 copies sent afterwards\n",
              (unsigned long long)(bench.last_retire_cycle - start));
  std::printf("  first word written %llu to %llu cycles after the retirement, eight ports at once\n",
              (unsigned long long)first, (unsigned long long)last);
  bench.check_drained();
  finish(bench, "visibility");
}

// every reader busy with copies of 64-byte frames, everything else ready
void test_rate(Bench& bench, const char* name, bool tagged, bool tag_out, bool push) {
  std::printf("%s: eight readers, one copy per word, cell buffer shared\n", name);
  Settings saved = bench.settings;
  bench.settings = Settings();
  int per_port = 120;

  Record record;
  record.tag_out = tag_out;
  record.push = push;
  for (int index = 0; index < 256; index++) {
    record.vlan = 100 + index;
    record.outer_pcp = index % 8;
    record.outer_vid = 4095 - index;
    bench.write_record(bench.dispatch_epoch, index, record);
  }
  bench.first_start.fill(0);
  bench.last_complete.fill(0);
  bench.longest_row_interval = 0;
  std::array<uint64_t, kPorts> before = bench.frames_complete;

  // Queue every copy while the FIFOs are not ready, so that no reader waits for words, then
  // open the FIFOs and time the readers alone.
  bench.settings.tx_ready_percent = 0;
  for (int round = 0; round < per_port; round++)
    for (int port = 0; port < kPorts; port++) {
      int id = bench.store(bench.random_frame(tagged, 60), tagged);
      bench.dispatch(id, single(port, (round * kPorts + port) % 256), 0);
    }
  bench.run(100);
  bench.settings.tx_ready_percent = 100;
  uint64_t opened = bench.cycle();
  if (!bench.drain(200000)) bench.error("%s did not drain", name);

  double worst = 0;
  for (int port = 0; port < kPorts; port++) {
    uint64_t copies = bench.frames_complete[size_t(port)] - before[size_t(port)];
    if (copies != uint64_t(per_port)) bench.error("port %d sent %llu of %d copies", port, (unsigned long long)copies, per_port);
    double cycles = double(bench.last_complete[size_t(port)] - opened) / double(per_port);
    worst = std::max(worst, cycles);
  }
  // line rate of the copy's own length, with preamble and gap
  int bytes = copy_bytes(60, tagged, record);
  double limit = kCopyCycles64 * double(bytes + 20) / 84.0;
  std::printf("  %d-byte copies: slowest reader %.1f cycles per copy, line rate %.1f, longest row interval %d cycles\n",
              bytes, worst, limit, bench.longest_row_interval);
  if (worst > limit) bench.error("reader below line rate: %.1f cycles per copy", worst);
  if (bench.longest_row_interval > 16) bench.error("a reader waited %d cycles for a row", bench.longest_row_interval);
  bench.settings = saved;
  bench.check_drained();
  finish(bench, name);
}

void test_flush(Bench& bench) {
  std::printf("link_flush: a link goes down with copies queued and comes back\n");
  std::array<uint64_t, kPorts> flushed = bench.copies_flushed;
  bench.settings.tx_ready_percent = 10;
  int port = 3;
  for (int index = 0; index < 60; index++) {
    int id = bench.store(bench.random_frame(index % 2, 60 + int(bench.random()() % 200)), index % 2);
    std::array<std::array<std::vector<int>, kPorts>, 4> words;
    for (int copy = 0; copy < 1 + index % 5; copy++) words[0][size_t(port)].push_back(int(bench.random()() % 256));
    words[1][size_t(port ^ 1)].push_back(7);
    bench.dispatch(id, words, 3 + int(bench.random()() % 20));
  }
  bench.run(300);
  bench.link_up_[size_t(port)] = false;
  bench.run(2000);
  if ((bench.top().port_flushing >> port) & 1) bench.error("port %d still flushing with its queue empty", port);
  bench.link_up_[size_t(port)] = true;
  for (int index = 0; index < 10; index++) {
    int id = bench.store(bench.random_frame(false, 80), false);
    bench.dispatch(id, single(port, index), 4);
  }
  bench.settings.tx_ready_percent = 100;
  if (!bench.drain(50000)) bench.error("link_flush did not drain");
  uint64_t count = bench.copies_flushed[size_t(port)] - flushed[size_t(port)];
  std::printf("  port %d flushed %llu copies, the other ports none\n", port, (unsigned long long)count);
  if (count == 0) bench.error("port %d flushed nothing", port);
  for (int other = 0; other < kPorts; other++)
    if (other != port && bench.copies_flushed[size_t(other)] != flushed[size_t(other)]) bench.error("port %d flushed copies", other);
  bench.check_drained();
  finish(bench, "link_flush");
}

void test_link_pulse(Bench& bench) {
  std::printf("link_pulse: a link goes down for a few cycles while its reader is inside a word\n");
  std::array<uint64_t, kPorts> flushed = bench.copies_flushed;
  bench.settings.tx_ready_percent = 10;
  int port = 2;

  // queue words of several copies each, then pulse the link between copies and inside them
  for (int pulse = 0; pulse < 8; pulse++) {
    for (int index = 0; index < 6; index++) {
      int id = bench.store(bench.random_frame(false, 64), false);
      if (id < 0) {
        bench.error("link_pulse ran out of cells");
        break;
      }
      std::array<std::array<std::vector<int>, kPorts>, 4> words;
      for (int copy = 0; copy < 4 + index % 5; copy++) words[0][size_t(port)].push_back(int(bench.random()() % 256));
      bench.dispatch(id, words, 3);
    }
    bench.run(200 + bench.random()() % 400);
    bench.link_up_[size_t(port)] = false;
    bench.run(1 + bench.random()() % 4);
    bench.link_up_[size_t(port)] = true;
    bench.run(50);
  }
  bench.settings.tx_ready_percent = 100;
  if (!bench.drain(200000)) bench.error("link_pulse did not drain");
  uint64_t count = bench.copies_flushed[size_t(port)] - flushed[size_t(port)];
  std::printf("  port %d flushed %llu copies\n", port, (unsigned long long)count);
  if (count == 0) bench.error("port %d flushed nothing", port);
  bench.check_drained();
  bench.settings = Settings();
  finish(bench, "link_pulse");
}

void test_drop_at_start(Bench& bench) {
  std::printf("drop_at_start: one-cycle link drops swept across the start of a copy\n");
  std::array<uint64_t, kPorts> flushed = bench.copies_flushed, sent = bench.frames_sent;
  int port = 5;

  // Start every dispatch on a fixed record slot phase, so that each copy starts at the same
  // cycle after its dispatch and one drop of the sweep lands on the cycle of the start.
  for (int phase = 0; phase < 8; phase++)
    for (int offset = 0; offset < 48; offset++) {
      while (bench.cycle() % 8 != uint64_t(phase)) bench.run(1);
      int id = bench.store(bench.random_frame(false, 60), false);
      bench.dispatch(id, single(port, offset), 3);
      bench.run(uint64_t(offset));
      bench.link_up_[size_t(port)] = false;
      bench.run(1);
      bench.link_up_[size_t(port)] = true;
      if (!bench.drain(5000)) bench.error("drop_at_start did not drain at offset %d", offset);
    }

  // check that the sweep reached both sides of the start
  uint64_t flush_count = bench.copies_flushed[size_t(port)] - flushed[size_t(port)];
  uint64_t sent_count = bench.frames_sent[size_t(port)] - sent[size_t(port)];
  std::printf("  port %d: %llu copies flushed by a drop before their start, %llu sent whole\n", port,
              (unsigned long long)flush_count, (unsigned long long)sent_count);
  if (flush_count == 0 || sent_count == 0) bench.error("the sweep did not cross the start of a copy");
  if (flush_count + sent_count != 8 * 48) bench.error("%llu copies accounted for, 384 dispatched",
                                                     (unsigned long long)(flush_count + sent_count));
  bench.check_drained();
  finish(bench, "drop_at_start");
}

// give legs first to last - 1 the push, with tag_out alternating
void write_pushing(Bench& bench, int first, int last) {
  for (int leg = first; leg < last; leg++) {
    Record record = bench.random_record();
    record.push = true;
    record.tag_out = leg % 2;
    bench.write_record(bench.dispatch_epoch, leg, record);
  }
}

void test_transmit_reset(Bench& bench, bool push) {
  const char* name = push ? "transmit_reset_push" : "transmit_reset";
  std::printf("%s: FIFOs held in reset in the middle of long %scopies\n", name, push ? "pushed " : "");
  std::array<uint64_t, kPorts> aborted = bench.copies_aborted;
  if (push) write_pushing(bench, 0, 24);
  for (int index = 0; index < 24; index++) {
    int port = index % kPorts;
    int id = bench.store(bench.random_frame(false, 1000 + int(bench.random()() % 500)), false);
    bench.dispatch(id, single(port, index), 3);
  }
  bench.settings.tx_ready_percent = 40;
  for (int episode = 0; episode < 6; episode++) {
    bench.run(300 + bench.random()() % 300);
    bench.tx_held = true;
    bench.run(3 + bench.random()() % 40);
    bench.tx_held = false;
  }
  bench.settings.tx_ready_percent = 100;
  if (!bench.drain(100000)) bench.error("%s did not drain", name);
  uint64_t count = 0;
  for (int port = 0; port < kPorts; port++) count += bench.copies_aborted[size_t(port)] - aborted[size_t(port)];
  std::printf("  %llu copies cut, every other copy whole\n", (unsigned long long)count);
  if (count == 0) bench.error("no copy was cut");
  bench.check_drained();
  finish(bench, name);
}

void test_corrupt(Bench& bench, bool push) {
  const char* name = push ? "corrupt_rows_push" : "corrupt_rows";
  std::printf("%s: an uncorrectable row inverts the FCS of a%s copy\n", name, push ? " pushed" : "");
  std::array<uint64_t, kPorts> before = bench.corrupt_frames;
  std::array<uint64_t, kPorts> strobes = bench.copies_corrupted;
  if (push) write_pushing(bench, 0, 17);
  for (int index = 0; index < 16; index++) {
    int length = 60 + int(bench.random()() % 300);
    int rows = (length + kRowBytes - 1) / kRowBytes;
    int id = bench.store(bench.random_frame(index % 3 == 0, length), index % 3 == 0, index % 2 ? int(bench.random()() % uint32_t(rows)) : -1);
    std::array<std::array<std::vector<int>, kPorts>, 4> words;
    words[0][size_t(index % kPorts)] = {index, index + 1};
    bench.dispatch(id, words, 6);
  }
  if (!bench.drain(50000)) bench.error("%s did not drain", name);
  uint64_t frames = 0, counted = 0;
  for (int port = 0; port < kPorts; port++) {
    frames += bench.corrupt_frames[size_t(port)] - before[size_t(port)];
    counted += bench.copies_corrupted[size_t(port)] - strobes[size_t(port)];
  }
  std::printf("  %llu corrupted copies, %llu counted\n", (unsigned long long)frames, (unsigned long long)counted);
  if (frames != 16) bench.error("%llu corrupted copies, expected 16", (unsigned long long)frames);
  if (counted != frames) bench.error("corrupted strobes %llu for %llu copies", (unsigned long long)counted, (unsigned long long)frames);
  bench.check_drained();
  finish(bench, name);
}

// Copies of every combination of arrival tag, tag_out and push from one frame each, four
// outer TPIDs in turn, with outer and inner fields that set a bit at each edge of the field.
void test_push_cases(Bench& bench) {
  std::printf("push_cases: eight combinations of arrival tag, tag_out and push, 64 to 71 and 1,522 bytes\n");
  static const int kStored[] = {60, 61, 62, 63, 64, 65, 66, 67, 1518};
  static const int kPcp[] = {4, 1, 7, 0};
  static const int kVid[] = {0x800, 0x001, 0xFFF, 0x000};
  static const int kPriority[] = {0x10, 0xE0, 0xF0, 0x80};
  static const int kTpids[] = {0x88A8, 0x9100, 0x8001, 0x7FFE};
  constexpr int kCombinations = 8;
  constexpr int kLengths = int(sizeof(kStored) / sizeof(kStored[0]));

  // check the length formula against the figures that the specification states
  Record both;
  both.tag_out = true;
  both.push = true;
  if (copy_bytes(1518, false, both) != 1530) bench.error("bench: an untagged 1,522-byte arrival with both tags is not 1,530 bytes");
  if (copy_bytes(60, true, Record()) != 64) bench.error("bench: a stripped 64-byte arrival is not padded to 64 bytes");

  std::array<std::array<int, kLengths>, kCombinations> lengths{};
  uint64_t before = 0, sent_bytes = bench.sent_bytes_total, expected_bytes = 0;
  for (auto count : bench.frames_complete) before += count;
  for (int round = 0; round < 4; round++) {
    int outer_tpid = kTpids[round];
    for (int index = 0; index < kLengths; index++)
      for (int combination = 0; combination < kCombinations; combination++) {
        Record record;
        record.tag_out = (combination >> 1) & 1;
        record.push = combination & 1;
        record.vlan = kVid[size_t((index + round) % 4)];
        record.outer_pcp = kPcp[size_t((index + combination + round) % 4)];
        record.outer_vid = kVid[size_t((index + combination + round + 1) % 4)];
        bench.write_record(bench.dispatch_epoch, kCombinations * index + combination, record, outer_tpid);
      }

    // One word per frame holds the four copies of its arrival tag, so that the shifts of -4 to
    // +8 bytes follow each other within a word.
    for (int index = 0; index < kLengths; index++)
      for (int tagged = 0; tagged < 2; tagged++) {
        Bytes frame = bench.random_frame(tagged, kStored[index]);
        if (tagged) frame[14] = uint8_t((frame[14] & 0x0F) | kPriority[size_t((index + round) % 4)]);
        int id = bench.store(frame, tagged);
        std::array<std::array<std::vector<int>, kPorts>, 4> words;
        int port = (2 * index + tagged + round) % kPorts;
        for (int combination = 4 * tagged; combination < 4 * tagged + 4; combination++) {
          int leg = kCombinations * index + combination;
          words[0][size_t(port)].push_back(leg);
          int bytes = copy_bytes(kStored[index], tagged, bench.records_[bench.dispatch_epoch][size_t(leg)]);
          lengths[size_t(combination)][size_t(index)] = bytes;
          expected_bytes += uint64_t(bytes);
        }
        bench.dispatch(id, words, 4);
      }
    if (!bench.drain(100000)) bench.error("push_cases did not drain with outer TPID 0x%04x", outer_tpid);
  }

  uint64_t after = 0;
  for (auto count : bench.frames_complete) after += count;
  for (int combination = 0; combination < kCombinations; combination++)
    std::printf("  %-8s tag_out %d push %d: %d to %d bytes from arrivals of 64 to 71 bytes, %d bytes from 1522\n",
                (combination >> 2) ? "tagged" : "untagged", (combination >> 1) & 1, combination & 1,
                lengths[size_t(combination)][0], lengths[size_t(combination)][kLengths - 2],
                lengths[size_t(combination)][kLengths - 1]);
  std::printf("  %llu copies compared, %llu bytes counted by sent_bytes\n", (unsigned long long)(after - before),
              (unsigned long long)(bench.sent_bytes_total - sent_bytes));
  if (after - before != uint64_t(4 * kLengths * kCombinations))
    bench.error("%llu copies left, %d dispatched", (unsigned long long)(after - before), 4 * kLengths * kCombinations);
  if (bench.sent_bytes_total - sent_bytes != expected_bytes)
    bench.error("sent_bytes adds up to %llu, expected %llu", (unsigned long long)(bench.sent_bytes_total - sent_bytes),
                (unsigned long long)expected_bytes);
  bench.check_drained();
  finish(bench, "push_cases");
}

// Copies of two epochs with different outer TPIDs and outer parts wait together, and each
// leaves with its own epoch's. Each epoch is written as a commit writes it: the replay of the
// previous commit with that commit's TPID, then the new records with the new TPID.
void test_push_epochs(Bench& bench) {
  std::printf("push_epochs: pushed copies of both epochs queued together, each epoch with its own outer TPID\n");
  static const int kTpids[] = {0x9100, 0x88A8, 0x8100};
  constexpr int kFirstLeg = 200;
  Settings saved = bench.settings;
  bench.settings = Settings();
  int older = bench.dispatch_epoch;
  int previous_leg = kFirstLeg + kPorts - 1;

  // records of the first commit: every leg pushes
  for (int port = 0; port < kPorts; port++) {
    Record record;
    record.tag_out = port % 2;
    record.vlan = 10 + port;
    record.push = true;
    record.outer_pcp = port;
    record.outer_vid = 0x100 + port;
    bench.write_record(older, kFirstLeg + port, record, kTpids[0]);
  }

  auto queue = [&](int copies_per_port) {
    for (int round = 0; round < copies_per_port; round++)
      for (int port = 0; port < kPorts; port++) {
        bool tagged = (round + port) % 2;
        int id = bench.store(bench.random_frame(tagged, 60 + int(bench.random()() % 200)), tagged);
        bench.dispatch(id, single(port, kFirstLeg + port), 3);
      }
  };

  for (int step = 1; step < 3; step++) {
    int newer = 1 - bench.dispatch_epoch;
    bench.settings.tx_ready_percent = 0;
    queue(3);

    // replay the previous commit's record into the newer set, then write the new records, with
    // the push turned off on half the legs and the outer VID and PCP changed on the others
    bench.write_record(newer, previous_leg, bench.records_[bench.dispatch_epoch][size_t(previous_leg)], kTpids[step - 1]);
    for (int port = 0; port < kPorts; port++) {
      Record record = bench.records_[bench.dispatch_epoch][size_t(kFirstLeg + port)];
      record.push = (port + step) % 2 == 0;
      record.outer_pcp = 7 - record.outer_pcp;
      record.outer_vid = 0xFFF - record.outer_vid;
      bench.write_record(newer, kFirstLeg + port, record, kTpids[step]);
    }
    bench.dispatch_epoch = newer;
    queue(3);
    bench.run(200);
    std::printf("  step %d: %d copies of epoch %d (TPID 0x%04x) and %d of epoch %d (TPID 0x%04x) queued\n", step,
                bench.outstanding(1 - newer), 1 - newer, bench.outer_tpid_[size_t(1 - newer)], bench.outstanding(newer),
                newer, bench.outer_tpid_[size_t(newer)]);
    if (bench.outstanding(0) != 3 * kPorts || bench.outstanding(1) != 3 * kPorts)
      bench.error("step %d: the copies of both epochs were not queued together", step);
    if (bench.outer_tpid_[0] == bench.outer_tpid_[1]) bench.error("bench: both epochs have one outer TPID");
    bench.settings.tx_ready_percent = 100;
    if (!bench.drain(100000)) bench.error("push_epochs did not drain in step %d", step);
  }
  bench.settings = saved;
  bench.check_drained();
  finish(bench, "push_epochs");
}

// One reader alone, so that no other reader shares the cell buffer. A pushed copy may take one
// cycle more than the same copy without the push, for its one added word, and no more.
void test_push_bubble(Bench& bench) {
  std::printf("push_bubble: one reader, cycles per copy with and without the push\n");
  Settings saved = bench.settings;
  bench.settings = Settings();
  bench.settings.link_latency_max = 1;
  constexpr int kWords = 8;
  constexpr int kCopies = 4;
  int port = 4;

  for (int stored : {60, 1518})
    for (int tagged = 0; tagged < 2; tagged++)
      for (int tag_out = 0; tag_out < 2; tag_out++) {
        double cycles[2] = {0, 0};
        for (int push = 0; push < 2; push++) {
          Record record;
          record.tag_out = tag_out;
          record.push = push;
          record.vlan = 0xABC;
          record.outer_pcp = 5;
          record.outer_vid = 0x5A5;
          for (int leg = 0; leg < kCopies; leg++) bench.write_record(bench.dispatch_epoch, 64 + leg, record);

          bench.settings.tx_ready_percent = 0;
          uint64_t before = bench.frames_complete[size_t(port)];
          for (int word = 0; word < kWords; word++) {
            int id = bench.store(bench.random_frame(tagged, stored), tagged);
            std::array<std::array<std::vector<int>, kPorts>, 4> words;
            for (int leg = 0; leg < kCopies; leg++) words[0][size_t(port)].push_back(64 + leg);
            bench.dispatch(id, words, 0);
          }
          bench.run(100);
          bench.settings.tx_ready_percent = 100;
          uint64_t opened = bench.cycle();
          if (!bench.drain(400000)) bench.error("push_bubble did not drain");
          if (bench.frames_complete[size_t(port)] - before != uint64_t(kWords * kCopies))
            bench.error("push_bubble: %llu of %d copies sent",
                        (unsigned long long)(bench.frames_complete[size_t(port)] - before), kWords * kCopies);
          cycles[push] = double(bench.last_complete[size_t(port)] - opened) / double(kWords * kCopies);
        }
        std::printf("  %4d bytes %-8s tag_out %d: %.2f cycles per copy, %.2f with the push\n", stored + 4,
                    tagged ? "tagged" : "untagged", tag_out, cycles[0], cycles[1]);
        if (cycles[1] > cycles[0] + 1.0)
          bench.error("a pushed copy of %d bytes takes %.2f cycles more than without the push", stored + 4,
                      cycles[1] - cycles[0]);
      }
  bench.settings = saved;
  bench.check_drained();
  finish(bench, "push_bubble");
}

// A link that goes down in the middle of a pushed copy: that copy is finished with a valid FCS
// and the copies queued behind it are flushed. Pushed copies queued after the link is back leave.
void test_push_link_drop(Bench& bench) {
  std::printf("link_drop_push: a link goes down in the middle of long pushed copies\n");
  Settings saved = bench.settings;
  bench.settings = Settings();
  int port = 6;
  int flushed_total = 0, finished_total = 0;
  write_pushing(bench, 120, 128);

  for (int episode = 0; episode < 4; episode++) {
    uint64_t flushed = bench.copies_flushed[size_t(port)], complete = bench.frames_complete[size_t(port)];
    uint64_t started = bench.frames_sent[size_t(port)], aborted = bench.copies_aborted[size_t(port)];
    bench.settings.tx_ready_percent = 30;
    for (int index = 0; index < 4; index++) {
      bool tagged = (index + episode) % 2;
      int id = bench.store(bench.random_frame(tagged, 1200 + int(bench.random()() % 319)), tagged);
      std::array<std::array<std::vector<int>, kPorts>, 4> words;
      for (int copy = 0; copy < 3; copy++) words[0][size_t(port)].push_back(120 + (index + 3 * copy + episode) % 8);
      bench.dispatch(id, words, 3);
    }

    // wait until a copy is inside its payload, well past the outer tag, then drop the link
    uint64_t limit = bench.cycle() + 20000;
    size_t inside = 40 + 300 * size_t(episode);
    while (bench.partial_bytes(port) < inside && bench.cycle() < limit) bench.run(1);
    if (bench.partial_bytes(port) < inside) bench.error("link_drop_push: no copy reached byte %zu", inside);
    uint64_t sent = bench.frames_sent[size_t(port)];
    if (sent - started != bench.frames_complete[size_t(port)] - complete + 1)
      bench.error("link_drop_push: %llu copies started and %llu finished at the drop", (unsigned long long)(sent - started),
                  (unsigned long long)(bench.frames_complete[size_t(port)] - complete));
    bench.link_up_[size_t(port)] = false;
    bench.run(100);
    bench.link_up_[size_t(port)] = true;
    if (!bench.drain(200000)) bench.error("link_drop_push did not drain");
    int flush_count = int(bench.copies_flushed[size_t(port)] - flushed);
    int finished = int(bench.frames_complete[size_t(port)] - complete);
    if (bench.frames_sent[size_t(port)] != sent) bench.error("port %d started a copy after its link went down", port);
    if (bench.copies_aborted[size_t(port)] != aborted || uint64_t(finished) != sent - started)
      bench.error("the copy in progress at the drop was not finished");
    if (flush_count == 0) bench.error("port %d flushed nothing after the drop", port);
    if (finished + flush_count != 12) bench.error("%d copies sent and %d flushed of 12", finished, flush_count);
    flushed_total += flush_count;
    finished_total += finished;

    // pushed copies queued after the link came back
    for (int index = 0; index < 2; index++) {
      int id = bench.store(bench.random_frame(index, 64 + int(bench.random()() % 100)), index);
      bench.dispatch(id, single(port, 120 + index + episode), 3);
    }
    complete = bench.frames_complete[size_t(port)];
    if (!bench.drain(20000)) bench.error("link_drop_push did not drain after the link came back");
    if (bench.frames_complete[size_t(port)] - complete != 2) bench.error("the copies after the drop did not leave");
  }
  std::printf("  4 drops: %d copies finished across or before a drop, %d flushed\n", finished_total, flushed_total);
  bench.settings = saved;
  bench.check_drained();
  finish(bench, "link_drop_push");
}

// random bytes of an inject frame
Bytes random_bytes(Bench& bench, int length) {
  Bytes bytes(size_t(length), 0);
  for (auto& byte : bytes) byte = uint8_t(bench.random()());
  return bytes;
}

// write a frame and its mask
void load_inject(Bench& bench, const Bytes& frame, uint8_t mask) {
  bench.inject_write(InjectRegister::length, uint16_t(frame.size()));
  for (size_t index = 0; index < frame.size(); index += 2) {
    uint8_t low = index + 1 < frame.size() ? frame[index + 1] : 0;
    bench.inject_write(InjectRegister::data, uint16_t(frame[index] << 8 | low));
  }
  bench.inject_write(InjectRegister::ports, mask);
}

// write a frame, its mask and the send, and return whether the engine took it
bool send_inject(Bench& bench, const Bytes& frame, uint8_t mask) {
  load_inject(bench, frame, mask);
  bench.inject_write(InjectRegister::command, 1);
  return bench.top().inject_busy;
}

// start a test on the FIFOs of the bench, empty and with the wire running
void use_fifos(Bench& bench) {
  bench.settings = Settings();
  bench.settings.fifo_model = true;
  for (int port = 0; port < kPorts; port++) bench.empty_fifo(port, 512);
  bench.wire_stalled.fill(false);
  bench.run(8);
}

void end_fifos(Bench& bench) {
  bench.wire_stalled.fill(false);
  bench.watch_wire.fill(false);
  if (!bench.drain(400000)) bench.error("the queues did not drain");
  bench.run(4000);
  bench.settings = Settings();
}

uint64_t total(const std::array<uint64_t, kPorts>& counts) {
  uint64_t sum = 0;
  for (auto count : counts) sum += count;
  return sum;
}

// run until a condition holds, and report a time-out
bool run_until(Bench& bench, uint64_t limit, const std::function<bool()>& condition) {
  uint64_t end = bench.cycle() + limit;
  while (!condition() && bench.cycle() < end) bench.run(1);
  return condition();
}

void test_inject_lengths(Bench& bench) {
  std::printf("inject_lengths: frames of 1, 59, 60, 61 and 1,526 bytes to one port and to all eight\n");
  use_fifos(bench);
  int port = 0;
  for (int length : {1, 59, 60, 61, 1526}) {
    for (int mask : {1 << port, 0xFF}) {
      std::array<uint64_t, kPorts> before = bench.injects_complete, dropped = bench.injects_dropped;
      uint64_t start = bench.cycle();
      if (!send_inject(bench, random_bytes(bench, length), uint8_t(mask)))
        bench.error("a send of %d bytes to ports %02x was not taken", length, mask);
      if (!bench.wait_inject(40000)) bench.error("the send of %d bytes to ports %02x did not finish", length, mask);
      for (int other = 0; other < kPorts; other++) {
        uint64_t count = bench.injects_complete[size_t(other)] - before[size_t(other)];
        bench.check(count == uint64_t((mask >> other) & 1), "port %d sent %llu frames of a send to ports %02x", other,
                    (unsigned long long)count, mask);
      }
      bench.check(total(bench.injects_dropped) == total(dropped), "a port dropped its share with every link up");
      std::printf("  %4d bytes to ports %02x: %d frames compared, busy for %llu cycles\n", length, mask,
                  __builtin_popcount(unsigned(mask)), (unsigned long long)(bench.cycle() - start));
    }
    port = (port + 3) % kPorts;
  }
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_lengths");
}

// The wire is stopped, so that the level stays where the test puts it.
void test_inject_room(Bench& bench) {
  std::printf("inject_room: a move waits until the FIFO can take the whole frame\n");
  use_fifos(bench);
  int port = 6;
  bench.wire_stalled[size_t(port)] = true;
  for (int length : {60, 1526}) {
    int words = (length + 3) / 4;
    bench.fill_fifo(port, 513 - words);
    uint64_t started = bench.injects_sent[size_t(port)];
    send_inject(bench, random_bytes(bench, length), uint8_t(1u << port));
    bench.run(3000);
    bench.check(bench.injects_sent[size_t(port)] == started, "port %d started %d words with %d words in its FIFO", port,
                words, bench.fifo_words(port));
    bench.check(bench.top().inject_busy, "busy cleared while port %d waited for room", port);

    // take two words away, which leaves room for the frame and one word more
    bench.empty_fifo(port, 2);
    uint64_t opened = bench.cycle();
    run_until(bench, 200, [&]() { return bench.injects_sent[size_t(port)] != started; });
    bench.check(bench.injects_sent[size_t(port)] == started + 1, "port %d did not start within 200 cycles of room", port);
    std::printf("  %3d words: held 3,000 cycles at %d words in the FIFO, started %llu cycles after two left\n", words,
                513 - words, (unsigned long long)(bench.cycle() - opened));
    if (!bench.wait_inject(5000)) bench.error("the inject of %d bytes did not finish", length);
    bench.check(bench.fifo_words(port) == 511, "port %d FIFO holds %d words after the move", port, bench.fifo_words(port));
    bench.empty_fifo(port, 512);
  }
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_room");
}

// every port with a full queue of copies and a FIFO that the wire empties at line rate
void test_inject_copies(Bench& bench) {
  std::printf("inject_copies: injects between copies on eight ports with full queues\n");
  use_fifos(bench);
  uint64_t sent_before = total(bench.frames_sent), complete_before = total(bench.frames_complete);
  uint64_t injects_before = total(bench.injects_complete);
  bench.wire_idle.fill(0);
  bench.most_copies_after_grant.fill(0);
  int copies = 0;

  // queue copies of short frames with a long one now and then
  for (int round = 0; round < 100; round++)
    for (int port = 0; port < kPorts; port++) {
      int length = round % 25 == 7 ? 1518 : 60 + int(bench.random()() % 120);
      bool tagged = bench.random()() % 2;
      int id = bench.store(bench.random_frame(tagged, length), tagged);
      while (id < 0) {
        bench.run(50);
        id = bench.store(bench.random_frame(tagged, length), tagged);
      }
      std::array<std::array<std::vector<int>, kPorts>, 4> words;
      int legs = 1 + int(bench.random()() % 3);
      for (int leg = 0; leg < legs; leg++) words[0][size_t(port)].push_back(int(bench.random()() % 256));
      bench.dispatch(id, words, 3);
      copies += legs;
      if (round == 8) bench.watch_wire[size_t(port)] = true;
    }

  static const std::pair<int, int> kSends[] = {{60, 0xFF}, {1526, 0x08}, {61, 0x81}, {1526, 0xFF}, {1, 0x24}, {59, 0x5A}};
  int frames = 0;
  for (const auto& [length, mask] : kSends) {
    frames += __builtin_popcount(unsigned(mask));
    int queued = 0;
    for (int port = 0; port < kPorts; port++) queued = std::max(queued, bench.words_queued(port));
    send_inject(bench, random_bytes(bench, length), uint8_t(mask));
    if (!bench.wait_inject(100000)) bench.error("the send of %d bytes to ports %02x did not finish", length, mask);
    std::printf("  %4d bytes to ports %02x sent with up to %d words queued on a port\n", length, mask, queued);
  }
  end_fifos(bench);

  uint64_t idle = 0;
  int most = 0;
  for (int port = 0; port < kPorts; port++) {
    bench.check(bench.wire_idle[size_t(port)] == 0, "port %d FIFO empty for %llu cycles with copies queued", port,
                (unsigned long long)bench.wire_idle[size_t(port)]);
    idle += bench.wire_idle[size_t(port)];
    most = std::max(most, bench.most_copies_after_grant[size_t(port)]);
  }
  bench.check(total(bench.frames_sent) - sent_before == uint64_t(copies), "%llu copies started of %d",
              (unsigned long long)(total(bench.frames_sent) - sent_before), copies);
  bench.check(total(bench.frames_complete) - complete_before == uint64_t(copies), "%llu copies compared of %d",
              (unsigned long long)(total(bench.frames_complete) - complete_before), copies);
  bench.check(total(bench.injects_complete) - injects_before == uint64_t(frames), "%llu inject frames of %d",
              (unsigned long long)(total(bench.injects_complete) - injects_before), frames);
  std::printf("  %d copies and %llu inject frames compared, FIFOs empty %llu cycles, at most %d copy started after a grant\n",
              copies, (unsigned long long)(total(bench.injects_complete) - injects_before), (unsigned long long)idle, most);
  bench.check_drained();
  finish(bench, "inject_copies");
}

// Port 1 has its link down, port 3 had its link down and up during a word whose rest it then
// flushes, and port 5 is held in transmit reset. Ports 0 and 6 send.
void test_inject_drops(Bench& bench) {
  std::printf("inject_drops: a link down, a word being flushed and a transmit reset drop their share\n");
  use_fifos(bench);
  bench.fill_fifo(3, 400);
  int id = bench.store(bench.random_frame(false, 1400), false);
  std::array<std::array<std::vector<int>, kPorts>, 4> words;
  words[0][3] = {30, 31, 32, 33};
  uint64_t started = bench.frames_sent[3], complete = bench.frames_complete[3], flushed = bench.copies_flushed[3];
  bench.dispatch(id, words, 3);
  if (!run_until(bench, 5000, [&]() { return bench.frames_sent[3] != started && bench.partial_bytes(3) >= 200; }))
    bench.error("port 3 did not start its copy");
  bench.link_up_[3] = false;
  bench.run(3);
  bench.link_up_[3] = true;
  bench.link_up_[1] = false;
  bench.tx_held_port[5] = true;
  bench.run(10);

  std::array<uint64_t, kPorts> dropped = bench.injects_dropped, sent = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 60), 0x6B);
  if (!bench.wait_inject(20000)) bench.error("the send to ports 6b did not finish");
  for (int port : {0, 1, 3, 5, 6}) {
    bool drop = port == 1 || port == 3 || port == 5;
    bench.check(bench.injects_dropped[size_t(port)] - dropped[size_t(port)] == uint64_t(drop), "port %d dropped %llu shares",
                port, (unsigned long long)(bench.injects_dropped[size_t(port)] - dropped[size_t(port)]));
    bench.check(bench.injects_complete[size_t(port)] - sent[size_t(port)] == uint64_t(!drop), "port %d sent %llu frames",
                port, (unsigned long long)(bench.injects_complete[size_t(port)] - sent[size_t(port)]));
  }
  bench.check(bench.top().inject_dropped == 0x2A, "dropped reads %02x, expected 2a", bench.top().inject_dropped);

  bench.link_up_[1] = true;
  bench.tx_held_port[5] = false;
  if (!bench.drain(100000)) bench.error("port 3 did not drain");
  bench.check(bench.frames_complete[3] - complete == 1 && bench.copies_flushed[3] - flushed == 3,
              "port 3 sent %llu and flushed %llu copies of 4, expected 1 and 3",
              (unsigned long long)(bench.frames_complete[3] - complete),
              (unsigned long long)(bench.copies_flushed[3] - flushed));
  std::printf("  ports 1, 3 and 5 dropped their share, ports 0 and 6 sent, port 3 finished its copy and flushed 3\n");

  // the same ports send once they are up again
  sent = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 61), 0x2A);
  if (!bench.wait_inject(20000)) bench.error("the send to ports 2a did not finish");
  for (int port : {1, 3, 5})
    bench.check(bench.injects_complete[size_t(port)] - sent[size_t(port)] == 1, "port %d did not send once up", port);
  bench.check(bench.top().inject_dropped == 0, "dropped reads %02x after a send on ports that are up",
              bench.top().inject_dropped);
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_drops");
}

void test_inject_cut(Bench& bench) {
  std::printf("inject_cut: a link lost after the move started, and a transmit reset in the middle of a move\n");
  use_fifos(bench);

  // the link goes down in the move, and the word queued behind the frame is flushed
  int port = 2;
  uint64_t started = bench.injects_sent[size_t(port)], complete = bench.injects_complete[size_t(port)];
  uint64_t dropped = bench.injects_dropped[size_t(port)], flushed = bench.copies_flushed[size_t(port)];
  send_inject(bench, random_bytes(bench, 1526), uint8_t(1u << port));
  if (!run_until(bench, 2000, [&]() { return bench.injects_sent[size_t(port)] != started; }))
    bench.error("port %d did not start", port);
  int id = bench.store(bench.random_frame(false, 200), false);
  std::array<std::array<std::vector<int>, kPorts>, 4> words;
  words[0][size_t(port)] = {40, 41};
  bench.dispatch(id, words, 3);
  bench.run(5);
  bench.link_up_[size_t(port)] = false;
  if (!bench.wait_inject(10000)) bench.error("the inject on port %d did not finish", port);
  bench.check(bench.injects_complete[size_t(port)] == complete + 1 && bench.injects_dropped[size_t(port)] == dropped,
              "port %d did not send its frame whole after its link went down", port);
  bench.run(200);
  bench.link_up_[size_t(port)] = true;
  if (!bench.drain(20000)) bench.error("port %d did not drain", port);
  bench.check(bench.copies_flushed[size_t(port)] - flushed == 2, "port %d flushed %llu copies of 2", port,
              (unsigned long long)(bench.copies_flushed[size_t(port)] - flushed));
  std::printf("  port %d sent its frame whole with the link down from word %d, and flushed the 2 copies behind it\n",
              port, 4);

  // port 4 is held in reset in its move, port 6 sends after it
  std::array<uint64_t, kPorts> cut = bench.injects_cut, aborted = bench.copies_aborted, sent = bench.injects_sent;
  std::array<uint64_t, kPorts> whole = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 1526), 0x50);
  if (!run_until(bench, 3000, [&]() { return bench.injects_sent[4] != sent[4] && bench.partial_bytes(4) >= 400; }))
    bench.error("port 4 did not reach byte 400");
  bench.tx_held_port[4] = true;
  bench.run(10);
  bench.tx_held_port[4] = false;
  if (!bench.wait_inject(10000)) bench.error("the send to ports 50 did not finish");
  bench.check(bench.injects_cut[4] == cut[4] + 1 && bench.copies_aborted[4] == aborted[4] + 1,
              "port 4 strobed aborted %llu times for one cut", (unsigned long long)(bench.copies_aborted[4] - aborted[4]));
  bench.check(bench.injects_sent[4] == sent[4] + 1 && bench.injects_complete[4] == whole[4],
              "port 4 did not count its cut frame as sent");
  bench.check(bench.injects_complete[6] == whole[6] + 1, "port 6 did not send after the cut on port 4");
  bench.check(bench.top().inject_aborted && bench.top().inject_dropped == 0, "aborted %d dropped %02x after the cut",
              bench.top().inject_aborted, bench.top().inject_dropped);

  // the next send clears aborted
  send_inject(bench, random_bytes(bench, 60), 0x10);
  if (!bench.wait_inject(10000)) bench.error("the send after the cut did not finish");
  bench.check(!bench.top().inject_aborted, "aborted still set after a send that was not cut");
  std::printf("  port 4 cut after byte 400 and counted as sent, port 6 sent, aborted cleared by the next send\n");
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_cut");
}

void test_inject_drain(Bench& bench) {
  std::printf("inject_drain: no grant during a record commit's drain, and a grant not yet moved put aside\n");
  use_fifos(bench);

  // a send during a drain waits for its end
  std::array<uint64_t, kPorts> sent = bench.injects_sent, whole = bench.injects_complete;
  bench.draining = true;
  bench.run(5);
  send_inject(bench, random_bytes(bench, 60), 0x81);
  bench.run(1500);
  bench.check(total(bench.injects_sent) == total(sent) && bench.top().inject_busy, "a send moved during a drain");
  bench.draining = false;
  if (!bench.wait_inject(10000)) bench.error("the send to ports 81 did not finish after the drain");
  bench.check(bench.injects_complete[0] == whole[0] + 1 && bench.injects_complete[7] == whole[7] + 1,
              "ports 0 and 7 did not send after the drain");
  std::printf("  a send during a drain waited 1,500 cycles and went after it\n");

  // the drain rises in port 1's move, so port 1 finishes and port 6 waits
  sent = bench.injects_sent;
  whole = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 1526), 0x42);
  if (!run_until(bench, 2000, [&]() { return bench.injects_sent[1] != sent[1]; })) bench.error("port 1 did not start");
  bench.run(20);
  bench.draining = true;
  bench.run(1500);
  bench.check(bench.injects_complete[1] == whole[1] + 1, "port 1 did not finish the move it started before the drain");
  bench.check(bench.injects_sent[6] == sent[6], "port 6 started during the drain");
  bench.draining = false;
  if (!bench.wait_inject(10000)) bench.error("the send to ports 42 did not finish");
  bench.check(bench.injects_complete[6] == whole[6] + 1, "port 6 did not send after the drain");
  std::printf("  a move started before the drain finished, the next port waited for its end\n");

  // Port 4 is granted but waits for room, once from idle with copies queued after the grant
  // and once behind a copy of a word. The drain must put the grant aside and let copies go.
  int port = 4;
  for (int behind = 0; behind < 2; behind++) {
    bench.wire_stalled[size_t(port)] = true;
    bench.empty_fifo(port, 512);
    bench.fill_fifo(port, 300);
    int during = bench.copies_during_drain[size_t(port)];
    uint64_t started = bench.injects_sent[size_t(port)], complete = bench.injects_complete[size_t(port)];
    uint64_t copies = bench.frames_sent[size_t(port)];
    std::array<std::array<std::vector<int>, kPorts>, 4> words;
    load_inject(bench, random_bytes(bench, 1526), uint8_t(1u << port));
    if (behind) {
      int id = bench.store(bench.random_frame(false, 60), false);
      words[0][size_t(port)] = {50, 51, 52, 53, 54, 55};
      bench.dispatch(id, words, 3);
      if (!run_until(bench, 2000, [&]() { return bench.frames_sent[size_t(port)] != copies; }))
        bench.error("port %d started no copy", port);
    }
    bench.inject_write(InjectRegister::command, 1);
    bench.run(300);
    bench.check(bench.injects_sent[size_t(port)] == started, "port %d moved without room", port);
    if (!behind) {
      for (int index = 0; index < 6; index++) {
        int id = bench.store(bench.random_frame(false, 60), false);
        bench.dispatch(id, single(port, 60 + index), 3);
      }
      bench.run(100);
      bench.check(bench.frames_sent[size_t(port)] == copies, "port %d started a copy ahead of the inject it was granted",
                  port);
    }
    uint64_t before_drain = bench.frames_sent[size_t(port)];
    bench.draining = true;
    bench.run(600);
    bench.check(bench.copies_during_drain[size_t(port)] > during,
                "port %d sent no copy in a drain while its grant waited for room", port);
    bench.wire_stalled[size_t(port)] = false;
    bench.run(3000);
    bench.check(bench.injects_sent[size_t(port)] == started, "port %d moved its frame during the drain", port);
    int in_drain = int(bench.frames_sent[size_t(port)] - before_drain);
    bench.draining = false;
    if (!bench.wait_inject(20000)) bench.error("the inject on port %d did not finish after the drain", port);
    bench.check(bench.injects_complete[size_t(port)] == complete + 1, "port %d did not send after the drain", port);
    if (!bench.drain(20000)) bench.error("port %d did not drain", port);
    std::printf("  port %d granted %s: %d copies sent in the drain, the frame after it\n", port,
                behind ? "behind a copy" : "while idle", in_drain);
  }
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_drain");
}

void test_inject_registers(Bench& bench) {
  std::printf("inject_registers: writes while busy, sends that are refused, and a send repeated from the buffer\n");
  use_fifos(bench);
  int port = 7;
  bench.wire_stalled[size_t(port)] = true;

  // each register written while the engine waits for room
  static const std::pair<InjectRegister, const char*> kTargets[] = {{InjectRegister::length, "INJECT_LENGTH"},
                                                                    {InjectRegister::data, "INJECT_DATA"},
                                                                    {InjectRegister::ports, "INJECT_PORTS"},
                                                                    {InjectRegister::command, "INJECT_COMMAND"}};
  for (const auto& [target, name] : kTargets) {
    bench.fill_fifo(port, 400);
    uint64_t complete = bench.injects_complete[size_t(port)];
    uint64_t others = total(bench.injects_complete) - complete;
    send_inject(bench, random_bytes(bench, 1526), uint8_t(1u << port));
    bench.run(50);
    bench.inject_write(target, target == InjectRegister::command ? 1 : 0x0123);
    bench.check(bench.top().inject_refused, "a write of %s while busy did not set refused", name);
    bench.empty_fifo(port, 512);
    if (!bench.wait_inject(5000)) bench.error("the send behind a write of %s did not finish", name);
    bench.check(bench.injects_complete[size_t(port)] == complete + 1 &&
                total(bench.injects_complete) - bench.injects_complete[size_t(port)] == others,
                "the send behind a write of %s did not go to port %d alone", name, port);
    bench.empty_fifo(port, 512);
  }
  std::printf("  writes of the four registers while busy were refused, each frame sent as written\n");

  // sends that the engine must refuse, each followed by one that it takes
  struct Refusal {
    const char* name;
    int length;
    int halfwords;
    int mask;
  };
  static const Refusal kRefusals[] = {{"length 0", 0, 0, 0x01},           {"length 1,527", 1527, 764, 0x01},
                                      {"mask 0", 60, 30, 0x00},           {"one halfword short", 60, 29, 0x01},
                                      {"one halfword over", 60, 31, 0x01}, {"odd length, one halfword short", 61, 30, 0x01},
                                      {"no halfword", 60, 0, 0x01}};
  for (const auto& refusal : kRefusals) {
    uint64_t sent = total(bench.injects_sent);
    bench.inject_write(InjectRegister::length, uint16_t(refusal.length));
    for (int index = 0; index < refusal.halfwords; index++)
      bench.inject_write(InjectRegister::data, uint16_t(bench.random()()));
    bench.inject_write(InjectRegister::ports, uint16_t(refusal.mask));
    bench.inject_write(InjectRegister::command, 1);
    bench.check(bench.top().inject_refused && !bench.top().inject_busy, "a send with %s was taken", refusal.name);
    bench.run(200);
    bench.check(total(bench.injects_sent) == sent, "a send with %s moved a frame", refusal.name);
    send_inject(bench, random_bytes(bench, 61), 0x01);
    bench.check(!bench.top().inject_refused, "a send taken after one with %s left refused set", refusal.name);
    if (!bench.wait_inject(5000)) bench.error("the send after one with %s did not finish", refusal.name);
  }
  std::printf("  %zu sends refused, refused cleared by each send taken after them\n", sizeof kRefusals / sizeof kRefusals[0]);

  // the buffer keeps the frame, so INJECT_COMMAND alone sends it again, also on other ports
  std::array<uint64_t, kPorts> whole = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 100), 0x01);
  if (!bench.wait_inject(5000)) bench.error("the first send of the repeated frame did not finish");
  bench.inject_write(InjectRegister::ports, 0x30);
  for (int repeat = 0; repeat < 2; repeat++) {
    bench.inject_write(InjectRegister::command, 1);
    bench.check(bench.top().inject_busy, "a repeated send was not taken");
    if (!bench.wait_inject(5000)) bench.error("a repeated send did not finish");
  }
  bench.check(bench.injects_complete[0] == whole[0] + 1 && bench.injects_complete[4] == whole[4] + 2 &&
              bench.injects_complete[5] == whole[5] + 2, "the repeated frame did not go to ports 0, then 4 and 5 twice");
  std::printf("  one frame written and sent three times, on port 0 and then twice on ports 4 and 5\n");
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_registers");
}

void test_inject_core_reset(Bench& bench) {
  std::printf("inject_core_reset: a core reset in the middle of an inject to every port\n");
  use_fifos(bench);
  uint64_t started = bench.injects_sent[2];
  send_inject(bench, random_bytes(bench, 1526), 0xFF);
  if (!run_until(bench, 10000, [&]() { return bench.injects_sent[2] != started && bench.partial_bytes(2) >= 400; }))
    bench.error("port 2 did not reach byte 400");
  bench.core_reset(4);
  auto& top = bench.top();
  bench.check(!top.inject_busy && !top.inject_aborted && !top.inject_refused && top.inject_dropped == 0 &&
              top.inject_grant == 0, "INJECT_STATUS busy %d aborted %d refused %d dropped %02x grant %02x after the reset",
              top.inject_busy, top.inject_aborted, top.inject_refused, top.inject_dropped, top.inject_grant);
  bench.check(top.inject_length == 0 && top.inject_ports == 0, "INJECT_LENGTH %d and INJECT_PORTS %02x after the reset",
              top.inject_length, top.inject_ports);
  uint64_t words = bench.words_written, sent = total(bench.injects_sent), dropped = total(bench.injects_dropped);
  bench.run(5000);
  bench.check(bench.words_written == words && total(bench.injects_sent) == sent &&
              total(bench.injects_dropped) == dropped, "%llu words and %llu frames sent after the reset",
              (unsigned long long)(bench.words_written - words), (unsigned long long)(total(bench.injects_sent) - sent));
  std::printf("  reset in port 2's move: nothing sent in the 5,000 cycles after it\n");

  // the records are swept with the reset, and the engine takes a new frame
  load_records(bench, true);
  std::array<uint64_t, kPorts> whole = bench.injects_complete;
  send_inject(bench, random_bytes(bench, 60), 0xFF);
  if (!bench.wait_inject(10000)) bench.error("the send after the reset did not finish");
  bench.check(total(bench.injects_complete) == total(whole) + 8, "the send after the reset reached %llu ports of 8",
              (unsigned long long)(total(bench.injects_complete) - total(whole)));
  end_fifos(bench);
  bench.check_drained();
  finish(bench, "inject_core_reset");
}

// everything at once, with back-pressure everywhere and record commits between epochs
void test_random(Bench& bench, int packets) {
  std::printf("random: %d packets with back-pressure, link drops, transmit resets and commits\n", packets);
  bench.settings.row_enable_percent = 70;
  bench.settings.link_ready_percent = 60;
  bench.settings.link_latency_max = 6;
  bench.settings.release_ready_percent = 50;
  bench.settings.tx_ready_percent = 45;
  uint64_t compared = bench.frames_compared();
  int commits = 0;
  std::array<uint64_t, kPorts> flushed = bench.copies_flushed, aborted = bench.copies_aborted;

  int sent = 0;
  while (sent < packets) {
    auto& random = bench.random();

    // link and transmit events
    if (random() % 500 == 0) {
      int port = int(random() % kPorts);
      bench.link_up_[size_t(port)] = !bench.link_up_[size_t(port)];
    }
    for (int port = 0; port < kPorts; port++)
      if (!bench.link_up_[size_t(port)] && random() % 30 == 0) bench.link_up_[size_t(port)] = true;
    if (random() % 400 == 0) {
      bench.tx_held = true;
      bench.run(3 + random() % 30);
      bench.tx_held = false;
    }

    // commit records into the inactive epoch once its copies are gone
    int inactive = 1 - bench.dispatch_epoch;
    if (random() % 10 == 0 && bench.outstanding(inactive) == 0) {
      int outer_tpid = bench.random_tpid();
      for (int index = 0; index < 1 + int(random() % 4); index++)
        bench.write_record(inactive, int(random() % 256), bench.random_record(), outer_tpid);
      bench.dispatch_epoch = inactive;
      commits++;
    }

    int length = bench.random_length();
    bool tagged = random() % 2;
    int id = bench.store(bench.random_frame(tagged, length), tagged, random() % 25 == 0 ? int(random() % 4) : -1);
    if (id < 0) {
      bench.run(20);
      continue;
    }
    bench.dispatch(id, bench.random_words(32), 3 + int(random() % 20));
    bench.run(1 + random() % 40);
    sent++;
    if (sent % 1000 == 0)
      std::printf("  %d packets dispatched, %llu copies compared\n", sent, (unsigned long long)(bench.frames_compared() - compared));
  }
  bench.link_up_.fill(true);
  bench.settings.tx_ready_percent = 100;
  if (!bench.drain(2000000)) bench.error("random did not drain");
  uint64_t flush_count = 0, abort_count = 0;
  for (int port = 0; port < kPorts; port++) {
    flush_count += bench.copies_flushed[size_t(port)] - flushed[size_t(port)];
    abort_count += bench.copies_aborted[size_t(port)] - aborted[size_t(port)];
  }
  std::printf("  %llu copies compared, %llu flushed, %llu cut, %d record commits\n",
              (unsigned long long)(bench.frames_compared() - compared), (unsigned long long)flush_count,
              (unsigned long long)abort_count, commits);
  if (flush_count == 0 || abort_count == 0 || commits == 0) bench.error("the random test hit no flush, cut or commit");
  bench.check_drained();
  bench.settings = Settings();
  finish(bench, "random");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);

  // count RTL assertion failures as errors of the running test instead of stopping
  Verilated::threadContextp()->errorLimit(1000000);
  uint32_t seed = 1;
  int packets = 6000;
  std::string cases = "tests/cases/refmodel/rewrite.txt,tests/cases/refmodel/rewrite_push.txt";
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+seed=", 0) == 0) seed = uint32_t(std::stoul(argument.substr(6)));
    if (argument.rfind("+packets=", 0) == 0) packets = std::stoi(argument.substr(9));
    if (argument.rfind("+cases=", 0) == 0) cases = argument.substr(7);
  }
  std::printf("egress unit testbench, seed %u\n", seed);

  Bench bench(seed);
  bench.reset();
  std::printf("reset: start-up sweep done\n");
  load_records(bench, true);
  std::printf("records: 512 written\n");
  finish(bench, "reset_and_records");

  for (size_t start = 0; start < cases.size();) {
    size_t comma = std::min(cases.find(',', start), cases.size());
    test_cases(bench, cases.substr(start, comma - start));
    start = comma + 1;
  }
  test_push_cases(bench);
  test_push_epochs(bench);
  test_visibility(bench);
  test_rate(bench, "rate_64", false, false, false);
  test_rate(bench, "rate_64_tag_insert", false, true, false);
  test_flush(bench);
  test_link_pulse(bench);
  test_drop_at_start(bench);
  test_transmit_reset(bench, false);
  test_corrupt(bench, false);
  test_rate(bench, "rate_64_push", false, false, true);
  test_rate(bench, "rate_64_push_insert", false, true, true);
  test_rate(bench, "rate_64_push_tagged", true, false, true);
  test_rate(bench, "rate_64_push_translate", true, true, true);
  test_push_bubble(bench);
  test_transmit_reset(bench, true);
  test_push_link_drop(bench);
  test_corrupt(bench, true);
  test_inject_lengths(bench);
  test_inject_room(bench);
  test_inject_copies(bench);
  test_inject_drops(bench);
  test_inject_cut(bench);
  test_inject_drain(bench);
  test_inject_registers(bench);
  test_inject_core_reset(bench);
  test_random(bench, packets);

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
