// Ingress parser testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vingress_parser.h"
#include "verilated.h"

using Bytes = std::vector<uint8_t>;

namespace {

constexpr unsigned PORT = 5;

// counter kinds of the register map
enum Kind : unsigned {
  RX_GOOD = 8, RX_BYTES = 9, RX_FCS_ERROR = 10, RX_ERROR = 11, RX_RUNT = 12, RX_TOO_LONG = 13,
  RX_OVERFLOW = 14, RX_NOT_MULTICAST = 15, RX_HEADER_ERROR = 16, RX_TTL_EXPIRED = 17, RX_NO_BUFFER = 18,
  RX_ABORTED = 25, PUNT_FRAMES = 32, PUNT_POLICED = 33, PUNT_DROPS = 34
};

// punt classes and answers of the router package
enum PuntClass : unsigned { CLASS_IGMP = 0, CLASS_PIM = 1, CLASS_LINK_LOCAL = 2 };
enum PuntOutcome : unsigned { PUNT_TAKEN = 0, PUNT_REFUSED_POLICED = 1, PUNT_REFUSED_DROPPED = 2 };
constexpr unsigned PUNT_IGMP = 1, PUNT_PIM = 2, PUNT_LINK_LOCAL = 4;

// groups of the control frames
constexpr uint32_t all_routers = 0xE0000016, pim_routers = 0xE000000D, ospf = 0xE0000005, mdns = 0xE00000FB;
constexpr uint32_t channel = 0xEF010203;

unsigned punt_kind(unsigned outcome) {
  return outcome == PUNT_TAKEN ? PUNT_FRAMES : outcome == PUNT_REFUSED_POLICED ? PUNT_POLICED : PUNT_DROPS;
}

std::mt19937_64 rng;
int passed = 0;
int failed = 0;

unsigned pick(unsigned low, unsigned high) { return low + rng() % (high - low + 1); }
bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(rng) < probability; }

std::map<std::string, int> failures;

void check(bool condition, const std::string& what, const std::string& detail = "") {
  if (condition) {
    passed++;
  } else {
    failed++;
    failures[what]++;
    if (failed < 25) std::printf("FAIL: %s%s%s\n", what.c_str(), detail.empty() ? "" : ", ", detail.c_str());
  }
}

// ---------------------------------------------------------------- frames and the model

struct MacFlags {
  bool fcs_error = false, rx_error = false, overflow = false;
  unsigned truncate_words = 0;  // words kept by an overflow
};

struct Frame {
  std::string name;
  Bytes stored;       // destination address up to the FCS
  unsigned length;    // L on the wire with the FCS, 1,523 for a cut frame
  MacFlags flags;
  unsigned fault_words = 0;  // data words shown against the receive MAC's rule
  bool enabled = true;
  unsigned pvid = 1;
  unsigned punt_enable = 0;
  unsigned answer = PUNT_TAKEN;  // given by the bench's hand-off
  unsigned answer_delay = 0;     // cycles of the offer before its answer
  int last_hold = -1;            // buffer hold of the frame's last quarter, random when negative
  unsigned expect_class = ~0u;   // class that a directed case must give, or any
  // model results
  std::vector<std::pair<unsigned, unsigned>> events;  // kind, amount
  bool forward = false;
  bool takes_cells = false;
  bool refused = false;
  bool lost = false;
  bool control = false, control_refused = false;
  unsigned punt_class = 0, ihl = 0;
  uint64_t key = 0;
  unsigned vlan = 0, ttl = 0, ip_length = 0;
  bool tagged = false;
  // seen at the ports
  std::vector<uint64_t> accepted;  // edge at which each word reached the input register, status last
  unsigned cells_taken = 0, quarters_written = 0;
  bool requested = false, aborted = false;
  std::vector<unsigned> kinds_seen;
  uint64_t last_quarter_edge = 0, grant_edge = 0, offer_edge = 0;
  unsigned offers = 0;
  bool answered = false, punted = false;
};

// Data words that the receive MAC shows. It shows a frame once 15 full words are stored and
// otherwise withdraws the data, so the status word arrives alone.
unsigned data_words(const Frame& frame) {
  unsigned words = unsigned((frame.stored.size() + 3) / 4);
  if (frame.flags.overflow) words = std::min(words, frame.flags.truncate_words);
  if (frame.fault_words != 0) return std::min(words, frame.fault_words);
  unsigned full = std::min(words, unsigned(frame.stored.size() / 4));
  return full >= 15 ? words : 0;
}

unsigned rows_of(unsigned words) { return (words + 7) / 8; }

uint16_t ones_sum(const uint8_t* data, size_t length) {
  uint32_t sum = 0;
  for (size_t index = 0; index + 1 < length; index += 2) sum += (data[index] << 8) | data[index + 1];
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

// Header checks of the specification, applied to the stored bytes.
void model(Frame& frame) {
  frame.events.clear();
  frame.forward = false;
  unsigned words = data_words(frame);
  frame.takes_cells = frame.enabled && words > 0;
  if (!frame.enabled) return;

  unsigned mac_kind = RX_GOOD;
  if (frame.flags.overflow) mac_kind = RX_OVERFLOW;
  else if (frame.length >= 1523) mac_kind = RX_TOO_LONG;
  else if (frame.flags.rx_error) mac_kind = RX_ERROR;
  else if (frame.length < 64 || words < 15) mac_kind = RX_RUNT;
  else if (frame.flags.fcs_error) mac_kind = RX_FCS_ERROR;
  frame.events.push_back({mac_kind, 1});
  if (mac_kind != RX_GOOD) return;
  frame.events.push_back({RX_BYTES, frame.length});

  const Bytes& b = frame.stored;
  unsigned header = 14;
  frame.tagged = b[12] == 0x81 && b[13] == 0x00;
  unsigned vid = ((b[14] & 0xF) << 8) | b[15];
  if (frame.tagged) header = 18;
  frame.vlan = frame.tagged && vid != 0 ? vid : frame.pvid;
  unsigned type = (b[header - 2] << 8) | b[header - 1];
  const uint8_t* ip = &b[header];
  unsigned version = ip[0] >> 4, ihl = ip[0] & 0xF;
  unsigned total = (ip[2] << 8) | ip[3];
  frame.ip_length = total;
  frame.ttl = ip[8];
  frame.ihl = ihl;
  unsigned protocol = ip[9];
  uint32_t source = (ip[12] << 24) | (ip[13] << 16) | (ip[14] << 8) | ip[15];
  uint32_t group = (ip[16] << 24) | (ip[17] << 16) | (ip[18] << 8) | ip[19];
  frame.key = (uint64_t(source) << 32) | group;
  bool mac_ok = b[0] == 0x01 && b[1] == 0x00 && b[2] == 0x5E && (b[3] & 0x80) == 0 && (b[3] & 0x7F) == ((group >> 16) & 0x7F) &&
                b[4] == ((group >> 8) & 0xFF) && b[5] == (group & 0xFF);

  unsigned parser_kind = 0;
  if (type != 0x0800) parser_kind = RX_NOT_MULTICAST;
  else if (version != 4 || ihl < 5) parser_kind = RX_HEADER_ERROR;
  else if (total < 4 * ihl || int(total) > int(frame.length) - 4 - int(header)) parser_kind = RX_HEADER_ERROR;
  else if (ones_sum(ip, 4 * ihl) != 0xFFFF) parser_kind = RX_HEADER_ERROR;
  else if ((group >> 28) != 0xE || !mac_ok) parser_kind = RX_NOT_MULTICAST;
  if (parser_kind == 0) {
    // take the first enabled class that matches
    unsigned hits = frame.punt_enable & ((protocol == 2 ? PUNT_IGMP : 0) | (protocol == 103 ? PUNT_PIM : 0) |
                                         ((group >> 8) == 0xE00000 ? PUNT_LINK_LOCAL : 0));
    if (hits != 0) {
      frame.control = true;
      frame.punt_class = hits & PUNT_IGMP ? CLASS_IGMP : hits & PUNT_PIM ? CLASS_PIM : CLASS_LINK_LOCAL;
      frame.events.push_back({punt_kind(frame.answer), 1});
      return;
    }
  }
  if (parser_kind == 0 && frame.ttl < 2) parser_kind = RX_TTL_EXPIRED;
  if (parser_kind != 0) frame.events.push_back({parser_kind, 1});
  else frame.forward = true;
}

// The free-list check comes before the class, so a refused control frame is never offered.
void no_buffer(Frame& frame) {
  frame.refused = true;
  if (frame.forward) {
    frame.forward = false;
    frame.events.push_back({RX_NO_BUFFER, 1});
  }
  if (frame.control) {
    frame.control = false;
    frame.control_refused = true;
    frame.events.back() = {RX_NO_BUFFER, 1};
  }
}

struct Recipe {
  bool tagged = false;
  unsigned vid = 100;
  unsigned type = 0x0800;
  unsigned version = 4;
  unsigned ihl = 5;
  int total_delta = 0;  // added to the correct total length
  bool bad_checksum = false;
  uint32_t group = 0xE1020304;
  bool mac_mismatch = false;
  unsigned ttl = 64;
  unsigned payload = 46;
  unsigned trailing = 0;
  int protocol = -1;  // random when negative
  bool router_alert = false;
};

Bytes build(const Recipe& recipe) {
  Bytes b;
  b.push_back(0x01);
  b.push_back(0x00);
  b.push_back(0x5E);
  b.push_back((recipe.group >> 16) & 0x7F);
  b.push_back((recipe.group >> 8) & 0xFF);
  b.push_back(recipe.group & 0xFF);
  if (recipe.mac_mismatch) b[5] ^= 0x01;
  for (int index = 0; index < 6; index++) b.push_back(uint8_t(rng()));
  if (recipe.tagged) {
    b.push_back(0x81);
    b.push_back(0x00);
    b.push_back(uint8_t((pick(0, 7) << 5) | ((recipe.vid >> 8) & 0xF)));
    b.push_back(recipe.vid & 0xFF);
  }
  b.push_back(recipe.type >> 8);
  b.push_back(recipe.type & 0xFF);
  size_t ip = b.size();
  unsigned header_bytes = 4 * std::max(recipe.ihl, 1u);
  unsigned total = header_bytes + recipe.payload;
  b.resize(ip + header_bytes);
  for (size_t index = ip; index < b.size(); index++) b[index] = uint8_t(rng());
  b[ip] = uint8_t((recipe.version << 4) | recipe.ihl);
  unsigned written_total = unsigned(int(total) + recipe.total_delta) & 0xFFFF;
  b[ip + 2] = written_total >> 8;
  b[ip + 3] = written_total & 0xFF;
  b[ip + 8] = uint8_t(recipe.ttl);
  if (recipe.protocol >= 0) b[ip + 9] = uint8_t(recipe.protocol);
  if (recipe.router_alert && recipe.ihl >= 6) {
    b[ip + 20] = 0x94;
    b[ip + 21] = 0x04;
    b[ip + 22] = 0;
    b[ip + 23] = 0;
  }
  b[ip + 10] = 0;
  b[ip + 11] = 0;
  uint32_t source = uint32_t(rng());
  for (int index = 0; index < 4; index++) {
    b[ip + 12 + index] = uint8_t(source >> (24 - 8 * index));
    b[ip + 16 + index] = uint8_t(recipe.group >> (24 - 8 * index));
  }
  if (recipe.ihl >= 5) {
    uint16_t checksum = uint16_t(~ones_sum(&b[ip], header_bytes));
    if (recipe.bad_checksum) checksum ^= 0x0100;
    b[ip + 10] = checksum >> 8;
    b[ip + 11] = checksum & 0xFF;
  }
  for (unsigned index = 0; index < recipe.payload + recipe.trailing; index++) b.push_back(uint8_t(rng()));
  while (b.size() < 60) b.push_back(0);
  return b;
}

Frame make_frame(const std::string& name, const Recipe& recipe, unsigned pvid) {
  Frame frame;
  frame.name = name;
  frame.stored = build(recipe);
  frame.length = unsigned(frame.stored.size() + 4);
  frame.pvid = pvid;
  return frame;
}

Frame random_frame(const std::string& name, unsigned pvid, bool control_mix = false) {
  Recipe recipe;
  recipe.tagged = chance(0.4);
  recipe.vid = chance(0.2) ? 0 : pick(1, 4094);
  recipe.ihl = chance(0.7) ? 5 : pick(5, 15);
  recipe.payload = chance(0.5) ? pick(0, 60) : pick(0, 1400);
  recipe.trailing = chance(0.2) ? pick(0, 8) : 0;
  recipe.group = 0xE0000000u | uint32_t(rng() & 0x0FFFFFFF);
  recipe.ttl = chance(0.1) ? pick(0, 2) : pick(2, 255);
  switch (pick(0, 14)) {
    case 0: recipe.type = chance(0.5) ? 0x86DD : 0x88A8; break;
    case 1: recipe.version = 6; break;
    case 2: recipe.ihl = pick(0, 4); break;
    case 3: recipe.total_delta = chance(0.5) ? 1 : -int(pick(1, 30)); break;
    case 4: recipe.bad_checksum = true; break;
    case 5: recipe.group = uint32_t(rng()) & 0xDFFFFFFF; break;
    case 6: recipe.mac_mismatch = true; break;
    default: break;
  }
  // draw control frames, several of them with TTL 1 and the Router Alert option
  if (control_mix) {
    const int protocols[] = {2, 2, 103, 17, 89, -1};
    recipe.protocol = protocols[pick(0, 5)];
    if (chance(0.4)) recipe.group = 0xE0000000u | pick(0, 255);
    if (chance(0.4)) recipe.ttl = pick(0, 1);
    if (chance(0.2) && recipe.ihl >= 5) {
      recipe.ihl = 6;
      recipe.router_alert = true;
    }
  }
  // keep the frame within 1,518 stored bytes
  unsigned header = recipe.tagged ? 18 : 14;
  unsigned limit = 1518 - header - 4 * std::max(recipe.ihl, 1u) - recipe.trailing;
  recipe.payload = std::min(recipe.payload, limit);
  Frame frame = make_frame(name, recipe, pvid);
  if (chance(0.04)) frame.flags.fcs_error = true;
  if (chance(0.03)) frame.flags.rx_error = true;
  return frame;
}

// FIFO words of one frame
std::vector<uint64_t> words_of(const Frame& frame) {
  std::vector<uint64_t> words;
  const Bytes& b = frame.stored;
  for (size_t start = 0; start < b.size(); start += 4) {
    size_t count = std::min<size_t>(4, b.size() - start);
    uint32_t data = 0;
    for (size_t index = 0; index < count; index++) data |= uint32_t(b[start + index]) << (8 * index);
    words.push_back((1ull << 34) | (uint64_t(count - 1) << 32) | data);
  }
  words.resize(data_words(frame));
  uint32_t status = std::min(frame.length, 1523u) | (frame.flags.fcs_error << 11) | (frame.flags.rx_error << 12) |
                    ((frame.length >= 1523) << 13) | ((frame.length < 64) << 14) | (frame.flags.overflow << 15);
  words.push_back((2ull << 34) | status);
  return words;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++)
    if (std::string(argv[index]).rfind("+seed=", 0) == 0) seed = std::stoull(std::string(argv[index]).substr(6));
  rng.seed(seed);
  std::printf("ingress_tb: seed %llu\n", (unsigned long long)seed);
  const bool trace = std::getenv("INGRESS_TRACE") != nullptr;

  auto context = std::make_unique<VerilatedContext>();
  auto dut = std::make_unique<Vingress_parser>(context.get());

  struct QueuedWord {
    size_t frame;
    uint64_t word;
  };
  std::vector<Frame> frames;
  std::deque<QueuedWord> word_queue;
  std::deque<size_t> free_cells;
  std::set<size_t> owned;

  // Each stored row keeps the frame that wrote each of its quarters.
  struct StoredRow {
    Bytes data = Bytes(32);
    long owner[4] = {-1, -1, -1, -1};
  };
  std::map<size_t, StoredRow> memory;  // row 2 * cell + half

  // The cell buffer takes a quarter's cell, half and quarter at the handshake and its data one cycle later.
  struct TakenQuarter {
    bool valid = false;
    size_t cell = 0;
    unsigned half = 0, quarter = 0;
    uint64_t data = 0;
    size_t frame = 0;
  };
  TakenQuarter taken_quarter;

  // track the quarters of the frame being handed over
  struct Writer {
    bool active = false;
    size_t frame = 0;
    std::vector<size_t> cells;
    unsigned next = 0;
    bool aborted = false;
  };
  Writer writer;

  for (size_t cell = 0; cell < 2816; cell += 7) free_cells.push_back(cell);
  size_t pool_size = free_cells.size();
  size_t hidden = 0;  // cells kept out of reach to empty the free list

  // chain of the frame in reception
  std::vector<size_t> chain;
  size_t chain_frame = 0;
  size_t alloc_cursor = 0;  // next frame that takes cells
  size_t event_frame = 0, event_index = 0;
  size_t request_cursor = 0;
  struct Release {
    uint64_t due;
    std::vector<size_t> chain;
    size_t frame;
  };
  std::deque<Release> releases;
  unsigned forwarded = 0, aborted = 0, refused = 0, refused_first = 0, max_chain = 0, quarters = 0;
  bool first_refusals_fed = false;
  std::map<unsigned, unsigned> kind_totals;

  double word_probability = 0.8, row_probability = 0.8, alloc_probability = 0.7, request_probability = 0.7,
         abort_probability = 0.7;
  unsigned pvid = 1;
  bool enable = true;
  unsigned punt_mask = 0;
  bool random_answers = false;
  uint64_t cycle = 0;
  int phase = 0;
  uint64_t lost_from = 0, lost_until = 0, held_from = 0, held_until = 0;
  uint64_t throughput_start = 0, throughput_frames = 0;
  double throughput_limit = 0;
  bool full_rate = false;
  int buffer_hold = 0;
  size_t full_rate_first = 0;

  // keep the offer and request of the previous cycle
  bool offer_waiting = false;
  size_t offer_cell = 0;
  unsigned offer_half = 0, offer_quarter = 0;
  uint64_t offer_data = 0;
  bool request_waiting = false;

  // a word taken from the FIFO that waits in the parser's spare register
  bool spare_waiting = false;
  size_t spare_frame = 0;

  auto feed = [&](Frame frame) {
    frame.enabled = enable;
    frame.pvid = pvid;
    frame.punt_enable = punt_mask;
    if (random_answers) {
      frame.answer = pick(0, 2);
      frame.answer_delay = pick(0, 29);
    }
    model(frame);
    size_t index = frames.size();
    if (trace) {
      std::printf("trace: frame %zu %s stored %zu words %u forward %d events", index, frame.name.c_str(),
                  frame.stored.size(), data_words(frame), int(frame.forward));
      for (auto& entry : frame.events) std::printf(" %u", entry.first);
      std::printf("\n");
    }
    frames.push_back(frame);
    for (uint64_t word : words_of(frame)) word_queue.push_back({index, word});
  };

  auto events_left = [&]() {
    size_t left = 0;
    for (size_t index = event_frame; index < frames.size(); index++) left += frames[index].events.size();
    return left - (event_frame < frames.size() ? event_index : 0);
  };

  // find the frame that takes the next first cell
  auto next_chain_frame = [&]() {
    size_t index = alloc_cursor;
    while (index < frames.size() && !frames[index].takes_cells) index++;
    return index;
  };

  // count every quarter of the rows of a frame
  auto quarter_limit = [&](size_t index) { return 4 * rows_of(data_words(frames[index])); };

  dut->reset = 1;
  dut->port_enable = 1;
  dut->pvid = pvid;
  // start with every control class off, as after a core reset
  dut->punt_enable = 0;
  dut->punt_ready = 0;
  dut->punt_outcome = 0;
  for (int index = 0; index < 4; index++) {
    dut->clock = 0;
    dut->eval();
    dut->clock = 1;
    dut->eval();
  }
  dut->reset = 0;
  dut->row_ready = 1;

  // the bench's punt hand-off
  bool punt_up = false;
  size_t punt_frame = 0;
  uint64_t punt_rise = 0, punt_held = 0;
  int last_quarter_hold = -1;
  unsigned punt_exact = 0, punt_late_grant = 0, punt_answers[3] = {0, 0, 0}, punt_classes[3] = {0, 0, 0};
  std::deque<std::function<void()>> control_steps;

  const uint64_t cycle_limit = 4'000'000;
  uint64_t event_input_paths = 0, offer_input_paths = 0, ready_input_paths = 0;
  while (cycle < cycle_limit) {
    cycle++;

    // sample the handshakes before the edge
    bool word_taken = dut->word_valid && dut->word_ready;
    bool alloc_valid = dut->alloc_valid;
    bool alloc_taken = dut->alloc_valid && dut->alloc_ready;
    bool alloc_first = dut->alloc_first;
    size_t alloc_previous = dut->alloc_previous;
    bool alloc_empty = dut->alloc_empty;
    size_t alloc_cell = dut->alloc_cell;
    bool row_valid = dut->row_valid;
    bool row_taken = dut->row_valid && dut->row_ready;
    bool quarter_granted = dut->row_ready;
    size_t row_cell = dut->row_cell;
    unsigned row_half = dut->row_half;
    unsigned row_quarter = dut->row_quarter;
    uint64_t row_data = dut->row_data;
    bool abort_taken = dut->abort_valid && dut->abort_ready;
    size_t abort_head = dut->abort_head;
    unsigned abort_cells = dut->abort_cells;
    bool request_taken = dut->request_valid && dut->request_ready;
    VlWide<5> request = dut->request_context;
    bool punt_taken = dut->punt_valid && dut->punt_ready;
    unsigned punt_outcome = dut->punt_outcome;
    bool event = dut->count_valid;
    unsigned event_kind = dut->count_kind, event_amount = dut->count_amount;

    dut->clock = 0;
    dut->eval();
    dut->clock = 1;
    dut->eval();

    // Record the edge at which each word reaches the input register. word_ready is the empty flag
    // of the spare register, so a word taken while it falls waits there until it rises again.
    bool word_entered = false;
    size_t word_frame = 0;
    if (word_taken) {
      word_frame = word_queue.front().frame;
      word_queue.pop_front();
      word_entered = dut->word_ready;
      if (!word_entered) {
        spare_waiting = true;
        spare_frame = word_frame;
      }
    } else if (spare_waiting && dut->word_ready) {
      spare_waiting = false;
      word_entered = true;
      word_frame = spare_frame;
    }
    if (word_entered) frames[word_frame].accepted.push_back(cycle);

    // check that a waiting quarter keeps its offer
    if (offer_waiting)
      check(row_valid && row_cell == offer_cell && row_half == offer_half && row_quarter == offer_quarter &&
                row_data == offer_data,
            "quarter offer held until its handshake");

    // check each new offer against the next quarter of the frame in word order
    if (row_valid && !offer_waiting) {
      unsigned position = writer.next;
      size_t index = position / 8;
      bool expected = writer.active && !writer.aborted && position < quarter_limit(writer.frame) &&
                      index < writer.cells.size() && row_cell == writer.cells[index] &&
                      row_half == (position / 4) % 2 && row_quarter == position % 4;
      if (!expected && failed < 25)
        std::printf("offer at cycle %llu: cell %zu half %u quarter %u, expected position %u of %u with %zu cells\n",
                    (unsigned long long)cycle, row_cell, row_half, row_quarter, position,
                    writer.active ? quarter_limit(writer.frame) : 0, writer.cells.size());
      check(expected, "quarter offered in word order and only for a cell already given");
    }
    offer_waiting = row_valid && !row_taken;
    offer_cell = row_cell;
    offer_half = row_half;
    offer_quarter = row_quarter;
    offer_data = row_data;

    // store the quarter taken in the last cycle with the data seen now
    if (taken_quarter.valid) {
      check(row_data == taken_quarter.data, "row_data kept through the cycle after its handshake");
      StoredRow& stored = memory[2 * taken_quarter.cell + taken_quarter.half];
      for (int index = 0; index < 8; index++)
        stored.data[8 * taken_quarter.quarter + index] = uint8_t(row_data >> (8 * index));
      stored.owner[taken_quarter.quarter] = long(taken_quarter.frame);
      taken_quarter.valid = false;
    }
    if (row_taken) {
      if (trace)
        std::printf("trace %llu: quarter cell %zu half %u quarter %u\n", (unsigned long long)cycle, row_cell,
                    row_half, row_quarter);
      bool known = writer.active && std::find(writer.cells.begin(), writer.cells.end(), row_cell) != writer.cells.end();
      check(known && owned.count(row_cell) == 1, "quarter written into an owned cell of its chain");
      taken_quarter = {true, row_cell, row_half, row_quarter, row_data, writer.frame};
      frames[writer.frame].quarters_written++;
      writer.next++;
      quarters++;
      last_quarter_hold = -1;
      if (writer.next == quarter_limit(writer.frame)) {
        frames[writer.frame].last_quarter_edge = cycle;
        last_quarter_hold = frames[writer.frame].last_hold;
      }
    }

    // The buffer has granted the last quarter once row_ready is high again after its handshake.
    if (writer.active) {
      Frame& frame = frames[writer.frame];
      if (frame.last_quarter_edge != 0 && frame.grant_edge == 0 && quarter_granted && cycle > frame.last_quarter_edge)
        frame.grant_edge = cycle;
    }

    // check when each cell is requested
    bool new_request = alloc_valid && !request_waiting;
    request_waiting = alloc_valid && !alloc_taken;
    if (new_request) {
      size_t index = alloc_first ? next_chain_frame() : chain_frame;
      size_t cell = alloc_first ? 0 : chain.size();
      bool in_order = index < frames.size() && frames[index].accepted.size() > 16 * cell &&
                      frames[index].accepted[16 * cell] + 2 <= cycle;
      check(in_order, "cell requested only once its first word has reached the parser");
    }

    // allocation
    if (alloc_taken) {
      if (trace)
        std::printf("trace %llu: alloc first %d empty %d cell %zu\n", (unsigned long long)cycle, alloc_first,
                    alloc_empty, alloc_cell);
      if (alloc_first) {
        check(chain.empty(), "a new chain starts only after the last one ended");
        if (writer.active && (frames[writer.frame].forward || frames[writer.frame].punted))
          check(writer.next == quarter_limit(writer.frame),
                "every quarter of the last row handed over before the next frame starts");
        chain_frame = next_chain_frame();
        alloc_cursor = chain_frame + 1;
        chain.clear();
        writer = Writer();
        writer.active = true;
        writer.frame = chain_frame;
      } else {
        check(!chain.empty() && alloc_previous == chain.back(), "allocation links after the last cell");
      }
      if (alloc_empty) {
        no_buffer(frames[chain_frame]);
        refused++;
        refused_first += alloc_first;
      } else {
        chain.push_back(alloc_cell);
        writer.cells.push_back(alloc_cell);
        owned.insert(alloc_cell);
        free_cells.pop_front();
        memory.erase(2 * alloc_cell);
        memory.erase(2 * alloc_cell + 1);
        frames[chain_frame].cells_taken++;
        max_chain = std::max<unsigned>(max_chain, unsigned(chain.size()));
        check(chain.size() <= 24, "at most 24 cells per frame");
      }
    }

    // A cell is due when word 16k is taken, but may wait for the quarter before it, which frees
    // the register for word 16k + 1. The first cell never waits. Either way the load of the next
    // word into the input register bounds the take, so check for the request then.
    if (word_entered) {
      Frame& frame = frames[word_frame];
      size_t word = frame.accepted.size() - 1;
      long cell = word == 1 ? 0 : (word >= 18 && (word - 2) % 16 == 0 ? long((word - 2) / 16) : -1);
      if (cell >= 0 && frame.takes_cells && !frame.lost && !frame.refused) {
        bool given = chain_frame == word_frame && frame.cells_taken > unsigned(cell);
        bool asked = dut->alloc_valid && (cell == 0 ? dut->alloc_first && frame.cells_taken == 0
                                                    : chain_frame == word_frame && frame.cells_taken == unsigned(cell));
        if (!(given || asked) && failed < 25)
          std::printf("cell %ld of %s not requested by word %zu at cycle %llu\n", cell, frame.name.c_str(), word,
                      (unsigned long long)cycle);
        check(given || asked, cell == 0 ? "first cell requested when word 0 is taken"
                                         : "cell requested once the quarter before it is handed over");
      }

      // Check that a 64-byte frame at full rate is read one word per cycle. Word 0 may wait in the
      // input register while the frame before it finishes, so the run starts at word 1.
      if (full_rate && word_frame >= full_rate_first && word == data_words(frame)) {
        bool streaming = true;
        for (size_t index = 2; index < frame.accepted.size(); index++)
          streaming = streaming && frame.accepted[index] == frame.accepted[index - 1] + 1;
        check(streaming, "words 1 to 15 and the status taken one per cycle", frame.name);
      }
    }

    // requests, checked against the model, content checked once the last row has landed
    if (request_taken) {
      if (trace) std::printf("trace %llu: request\n", (unsigned long long)cycle);
      while (request_cursor < frames.size() && !frames[request_cursor].forward) request_cursor++;
      if (request_cursor >= frames.size()) {
        check(false, "lookup request without a forwarded frame");
      } else {
        Frame& frame = frames[request_cursor++];
        check(chain_frame == request_cursor - 1, "request for the frame of the open chain");
        auto field = [&](unsigned low, unsigned width) {
          uint64_t value = 0;
          for (unsigned bit = 0; bit < width; bit++)
            value |= uint64_t((request[(low + bit) / 32] >> ((low + bit) % 32)) & 1) << bit;
          return value;
        };
        unsigned ip_length = unsigned(field(0, 16));
        unsigned ttl = unsigned(field(16, 8));
        unsigned tagged = unsigned(field(24, 1));
        unsigned vlan = unsigned(field(25, 12));
        unsigned port = unsigned(field(37, 3));
        unsigned length = unsigned(field(40, 11));
        unsigned cells = unsigned(field(51, 5));
        unsigned head = unsigned(field(56, 12));
        unsigned sequence = unsigned(field(68, 8));
        uint64_t key = field(76, 64);
        unsigned expect_cells = unsigned((frame.stored.size() + 63) / 64);
        bool same = key == frame.key && cells == expect_cells && chain.size() == expect_cells &&
                    head == (chain.empty() ? ~0u : chain.front()) && length == frame.stored.size() &&
                    port == PORT && vlan == frame.vlan && tagged == frame.tagged && ttl == frame.ttl &&
                    ip_length == frame.ip_length && sequence == 0;
        if (!same && failed < 25)
          std::printf("request %s: key %016llx/%016llx cells %u/%u head %u length %u/%zu port %u vlan %u/%u tag %u ttl %u/%u ip %u/%u\n",
                      frame.name.c_str(), (unsigned long long)key, (unsigned long long)frame.key, cells, expect_cells,
                      head, length, frame.stored.size(), port, vlan, frame.vlan, tagged, ttl, frame.ttl, ip_length,
                      frame.ip_length);
        check(same, "request context", frame.name);
        frame.requested = true;
        releases.push_back({cycle + 40, chain, request_cursor - 1});
        chain.clear();
        forwarded++;
      }
    }

    // punt answers, a taken chain going to the punt engine
    if (punt_taken) {
      Frame& frame = frames[punt_frame];
      if (trace) std::printf("trace %llu: punt answer %u\n", (unsigned long long)cycle, punt_outcome);
      check(chain_frame == punt_frame && !frame.answered, "punt answered for the frame of the open chain");
      frame.answered = true;
      punt_answers[punt_outcome]++;
      if (punt_outcome == PUNT_TAKEN) {
        frame.punted = true;
        releases.push_back({cycle + 40, chain, punt_frame});
        chain.clear();
      }
    }

    // punt offers, each checked at its first cycle against the frame and the cell buffer's grants
    bool punt_now = dut->punt_valid;
    uint64_t punt_fields = dut->punt_request;
    if (punt_now && !punt_up) {
      punt_frame = chain_frame;
      punt_rise = cycle;
      punt_held = punt_fields;
      Frame& frame = frames[punt_frame];
      if (trace) std::printf("trace %llu: punt offer\n", (unsigned long long)cycle);
      check(writer.active && writer.frame == punt_frame && frame.control && frame.offers == 0 && !frame.answered,
            "punt offered once, only for a control frame that holds its cells", frame.name);
      frame.offers++;
      frame.offer_edge = cycle;
      punt_classes[frame.punt_class % 3]++;

      unsigned head = unsigned(punt_fields >> 31) & 0xFFF, cells = unsigned(punt_fields >> 26) & 0x1F;
      unsigned length = unsigned(punt_fields >> 15) & 0x7FF, vlan = unsigned(punt_fields >> 3) & 0xFFF;
      unsigned tagged = unsigned(punt_fields >> 2) & 1, punt_class = unsigned(punt_fields) & 3;
      unsigned expect_cells = unsigned((frame.stored.size() + 63) / 64);
      bool same = !chain.empty() && head == chain.front() && cells == chain.size() && cells == expect_cells &&
                  length == frame.length - 4 && vlan == frame.vlan && tagged == frame.tagged &&
                  punt_class == frame.punt_class && (frame.expect_class == ~0u || punt_class == frame.expect_class);
      if (!same && failed < 25)
        std::printf("punt request %s: head %u/%zu cells %u/%u length %u/%u vlan %u/%u tag %u/%d class %u/%u\n",
                    frame.name.c_str(), head, chain.empty() ? 0 : chain.front(), cells, expect_cells, length,
                    frame.length - 4, vlan, frame.vlan, tagged, int(frame.tagged), punt_class, frame.punt_class);
      check(same, "punt request", frame.name);

      // The offer needs the decision, registered one edge after the status word reaches the input
      // register, and the grant of the last quarter, and rises one edge after both. A status word
      // within three cycles of a checksum input may stall, so the exact cycle is checked only for
      // frames that end well after their header.
      uint64_t status_edge = frame.accepted.back();
      uint64_t earliest = std::max(status_edge + 1, frame.grant_edge) + 1;
      bool granted = frame.grant_edge != 0 && writer.next == quarter_limit(punt_frame);
      if ((!granted || cycle < earliest) && failed < 25)
        std::printf("punt offer of %s at %llu: status %llu, last quarter %llu, granted %llu, earliest %llu\n",
                    frame.name.c_str(), (unsigned long long)cycle, (unsigned long long)status_edge,
                    (unsigned long long)frame.last_quarter_edge, (unsigned long long)frame.grant_edge,
                    (unsigned long long)earliest);
      check(granted, "punt offered only after every quarter of the chain was granted", frame.name);
      check(cycle >= earliest, "punt offered no earlier than the rules allow", frame.name);
      unsigned header_end = ((frame.tagged ? 18 : 14) + 4 * frame.ihl - 1) / 4;
      if (data_words(frame) >= header_end + 5) {
        if (cycle != earliest && failed < 25)
          std::printf("punt offer of %s at %llu, earliest %llu\n", frame.name.c_str(), (unsigned long long)cycle,
                      (unsigned long long)earliest);
        check(cycle == earliest, "punt offered at the earliest cycle", frame.name);
        punt_exact++;
        punt_late_grant += frame.grant_edge > status_edge + 1;
      }
      check(!dut->abort_valid && !dut->request_valid, "punt offered alone");
    } else if (punt_now) {
      check(punt_fields == punt_held, "punt request held until its answer");
    }
    punt_up = punt_now;

    // aborts release the open chain
    if (abort_taken) {
      if (trace)
        std::printf("trace %llu: abort head %zu cells %u\n", (unsigned long long)cycle, abort_head, abort_cells);
      check(!chain.empty() && abort_head == chain.front() && abort_cells == chain.size(),
            "abort names the head and length of the open chain");
      check(!frames[chain_frame].forward, "abort of a frame that is not forwarded");
      check(quarter_granted, "abort only after the cell buffer has granted the chain's last quarter");
      const Frame& frame = frames[chain_frame];
      if (frame.control)
        check(frame.answered && frame.answer != PUNT_TAKEN, "control frame aborted only after its refusal", frame.name);
      frames[chain_frame].aborted = true;
      for (size_t cell : chain) {
        owned.erase(cell);
        free_cells.push_back(cell);
      }
      chain.clear();
      writer.aborted = true;
      aborted++;
    }

    // compare the stored rows with the frame, every quarter written once for it
    while (!releases.empty() && releases.front().due <= cycle) {
      const Release& release = releases.front();
      const Frame& frame = frames[release.frame];
      bool same = true;
      for (size_t index = 0; index < frame.stored.size(); index++) {
        size_t cell = release.chain[index / 64];
        auto found = memory.find(2 * cell + (index / 32) % 2);
        if (found == memory.end() || found->second.data[index % 32] != frame.stored[index]) same = false;
      }
      check(same, "stored rows", frame.name);
      unsigned rows = rows_of(data_words(frame));
      bool complete = frame.quarters_written == 4 * rows;
      for (unsigned row = 0; row < rows; row++) {
        auto found = memory.find(2 * release.chain[row / 2] + row % 2);
        for (int quarter = 0; quarter < 4; quarter++)
          complete = complete && found != memory.end() && found->second.owner[quarter] == long(release.frame);
      }
      if (!complete && failed < 25)
        std::printf("quarters of %s: %u written for %u rows\n", frame.name.c_str(), frame.quarters_written, rows);
      check(complete, "every quarter of every row written once for its frame", frame.name);
      for (size_t cell : release.chain) {
        owned.erase(cell);
        memory.erase(2 * cell);
        memory.erase(2 * cell + 1);
        free_cells.push_back(cell);
      }
      releases.pop_front();
    }

    // counter events in frame order
    if (event && trace)
      std::printf("trace %llu: event kind %u amount %u\n", (unsigned long long)cycle, event_kind, event_amount);
    if (event) {
      kind_totals[event_kind] += event_kind == RX_BYTES ? 0 : 1;
      while (event_frame < frames.size() && event_index >= frames[event_frame].events.size()) {
        event_frame++;
        event_index = 0;
      }
      if (event_frame >= frames.size()) {
        check(false, "counter event without a frame");
      } else {
        frames[event_frame].kinds_seen.push_back(event_kind);
        auto expect = frames[event_frame].events[event_index++];
        bool same = expect.first == event_kind && expect.second == event_amount;
        if (!same && failed < 25)
          std::printf("event of %s: kind %u amount %u, expected kind %u amount %u\n", frames[event_frame].name.c_str(),
                      event_kind, event_amount, expect.first, expect.second);
        check(same, "counter event", frames[event_frame].name);
      }
    }

    // phases
    bool drained = word_queue.empty() && events_left() == 0 && chain.empty() && releases.empty() &&
                   !dut->alloc_valid && !dut->row_valid && !dut->request_valid && !dut->abort_valid && !dut->punt_valid &&
                   cycle > lost_until + 20;
    if (drained) {
      if (throughput_start != 0) {
        double per_frame = double(cycle - throughput_start) / double(throughput_frames);
        std::printf("ingress_tb: %.2f cycles per frame\n", per_frame);
        check(per_frame < throughput_limit, "frames at line rate");
        throughput_start = 0;
      }
      if (full_rate) {
        // report the steady spacing of the 64-byte frames from first word to first word
        uint64_t shortest = ~0ull, longest = 0;
        for (size_t index = full_rate_first + 2; index < frames.size(); index++) {
          uint64_t spacing = frames[index].accepted.front() - frames[index - 1].accepted.front();
          shortest = std::min(shortest, spacing);
          longest = std::max(longest, spacing);
        }
        std::printf("ingress_tb: 64-byte frames start every %llu to %llu cycles\n", (unsigned long long)shortest,
                    (unsigned long long)longest);
        full_rate = false;
      }
      if (phase == 0) {
        std::printf("ingress_tb: directed frames\n");
        Recipe good;
        feed(make_frame("untagged minimum", good, pvid));
        Recipe tagged = good;
        tagged.tagged = true;
        feed(make_frame("tagged", tagged, pvid));
        tagged.vid = 0;
        feed(make_frame("priority tagged", tagged, pvid));
        Recipe options = good;
        options.ihl = 15;
        options.payload = 200;
        feed(make_frame("IHL 15", options, pvid));
        // The last header halfword is in the last data word, so the status word can follow the
        // last checksum input at once. It does so when the odd word 19 waits for its quarter and
        // word 18 has left the checksum pipeline, which the random back-pressure gives now and then.
        Recipe header_only = good;
        header_only.tagged = true;
        header_only.ihl = 15;
        header_only.payload = 0;
        for (int copy = 0; copy < 40; copy++)
          feed(make_frame("tagged IHL 15 without payload", header_only, pvid));
        header_only.bad_checksum = true;
        feed(make_frame("tagged IHL 15 without payload, bad checksum", header_only, pvid));
        Recipe ihl4 = good;
        ihl4.ihl = 4;
        feed(make_frame("IHL 4", ihl4, pvid));
        Recipe version = good;
        version.version = 6;
        feed(make_frame("version 6", version, pvid));
        Recipe above = good;
        above.total_delta = 1;
        feed(make_frame("total length one above", above, pvid));
        Recipe exact = good;
        exact.payload = 100;
        feed(make_frame("total length exact", exact, pvid));
        Recipe below = good;
        below.ihl = 6;
        below.payload = 0;
        below.total_delta = -1;
        feed(make_frame("total length below the header", below, pvid));
        Recipe checksum = good;
        checksum.bad_checksum = true;
        feed(make_frame("bad checksum", checksum, pvid));
        Recipe unicast = good;
        unicast.group = 0x0A000001;
        feed(make_frame("unicast group", unicast, pvid));
        Recipe mac = good;
        mac.mac_mismatch = true;
        feed(make_frame("group MAC mismatch", mac, pvid));
        for (unsigned ttl : {0u, 1u, 2u}) {
          Recipe expired = good;
          expired.ttl = ttl;
          feed(make_frame("TTL " + std::to_string(ttl), expired, pvid));
        }
        Recipe ipv6 = good;
        ipv6.type = 0x86DD;
        feed(make_frame("IPv6", ipv6, pvid));
        Recipe double_tag = good;
        double_tag.tagged = true;
        double_tag.type = 0x8100;
        feed(make_frame("two tags", double_tag, pvid));
        Recipe largest = good;
        largest.tagged = true;
        largest.payload = 1500 - 20;
        feed(make_frame("1,522 bytes tagged", largest, pvid));
        Frame cut = make_frame("cut at 1,523", largest, pvid);
        cut.stored.resize(1516);
        cut.length = 1523;
        feed(cut);

        // frames of every length from 64 to 96 bytes end the last row at each word position
        for (unsigned trailing = 1; trailing <= 32; trailing++) {
          Recipe longer = good;
          longer.trailing = trailing;
          feed(make_frame(std::to_string(64 + trailing) + "-byte frame", longer, pvid));
        }

        // runts arrive as their status word alone
        Frame runt = make_frame("runt", good, pvid);
        runt.stored.resize(55);
        runt.length = 59;
        feed(runt);
        Frame longest_runt = make_frame("63-byte runt", good, pvid);
        longest_runt.stored.resize(59);
        longest_runt.length = 63;
        feed(longest_runt);
        Frame tiny = make_frame("2-byte runt", good, pvid);
        tiny.stored.clear();
        tiny.length = 2;
        feed(tiny);
        Frame overflow = make_frame("overflow", exact, pvid);
        overflow.flags.overflow = true;
        overflow.flags.truncate_words = 20;
        feed(overflow);
        Frame overflow_shown = make_frame("overflow at word 15", exact, pvid);
        overflow_shown.flags.overflow = true;
        overflow_shown.flags.truncate_words = 15;
        feed(overflow_shown);
        Frame overflow_withdrawn = make_frame("overflow at word 14", exact, pvid);
        overflow_withdrawn.flags.overflow = true;
        overflow_withdrawn.flags.truncate_words = 14;
        feed(overflow_withdrawn);
        Frame fcs = make_frame("bad FCS", good, pvid);
        fcs.flags.fcs_error = true;
        feed(fcs);
        Frame error = make_frame("receive error", exact, pvid);
        error.flags.rx_error = true;
        feed(error);

        // data words that the MAC should have withdrawn count as a runt
        for (unsigned words : {1u, 2u, 3u, 7u, 8u, 9u, 14u}) {
          Frame fault = make_frame(std::to_string(words) + " data words shown", good, pvid);
          fault.fault_words = words;
          feed(fault);
        }
        Frame flagged = make_frame("runt with 10 data words", good, pvid);
        flagged.stored.resize(40);
        flagged.length = 44;
        flagged.fault_words = 10;
        feed(flagged);
        Frame fcs_fault = make_frame("bad FCS with 5 data words", good, pvid);
        fcs_fault.flags.fcs_error = true;
        fcs_fault.fault_words = 5;
        feed(fcs_fault);
        phase = 1;
      } else if (phase == 1) {
        std::printf("ingress_tb: random frames with back-pressure\n");
        pvid = pick(1, 4094);
        dut->pvid = pvid;
        for (int index = 0; index < 400; index++) {
          Frame frame = random_frame("random " + std::to_string(index), pvid);
          if (chance(0.03)) {
            frame.flags.overflow = true;
            frame.flags.truncate_words = pick(0, unsigned(frame.stored.size() / 4));
          } else if (chance(0.03)) {
            frame.fault_words = pick(1, 14);
          }
          feed(frame);
        }
        phase = 2;
      } else if (phase == 2) {
        std::printf("ingress_tb: empty free list\n");
        hidden = free_cells.size() - 9;
        Recipe big;
        big.payload = 600;
        for (int index = 0; index < 12; index++) feed(make_frame("no buffer " + std::to_string(index), big, pvid));
        word_probability = 1.0;
        alloc_probability = 1.0;
        phase = 3;
      } else if (phase == 3 && !first_refusals_fed) {
        // hide every free cell, so that each frame is refused its first cell
        std::printf("ingress_tb: empty free list at the first cell\n");
        hidden = free_cells.size();
        for (int index = 0; index < 4; index++)
          feed(make_frame("no first cell " + std::to_string(index), Recipe(), pvid));
        first_refusals_fed = true;
      } else if (phase == 3) {
        hidden = 0;
        std::printf("ingress_tb: port disabled\n");
        word_probability = 0.8;
        enable = false;
        dut->port_enable = 0;
        for (int index = 0; index < 10; index++) feed(random_frame("disabled " + std::to_string(index), pvid));
        phase = 4;
      } else if (phase == 4) {
        enable = true;
        dut->port_enable = 1;
        std::printf("ingress_tb: lost port in mid-frame\n");
        Recipe big;
        big.payload = 1000;
        feed(make_frame("before loss", big, pvid));
        feed(make_frame("lost", big, pvid));
        frames.back().lost = true;
        frames.back().takes_cells = true;
        frames.back().forward = false;
        frames.back().events = {{RX_ABORTED, 1}};
        phase = 5;
      } else if (phase == 6) {
        std::printf("ingress_tb: FIFO reset in mid-frame\n");
        Recipe big;
        big.payload = 700;
        feed(make_frame("held", big, pvid));
        frames.back().lost = true;
        frames.back().takes_cells = true;
        frames.back().forward = false;
        frames.back().events = {{RX_ABORTED, 1}};
        phase = 7;
      } else if (phase == 8) {
        std::printf("ingress_tb: 64-byte frames at full rate\n");
        word_probability = 1.0;
        row_probability = alloc_probability = request_probability = abort_probability = 1.0;
        Recipe small;
        small.payload = 26;
        full_rate = true;
        full_rate_first = frames.size();
        for (int index = 0; index < 200; index++) feed(make_frame("minimum " + std::to_string(index), small, pvid));
        // 672 ns per 64-byte frame on the wire is 60.5 core cycles
        throughput_start = cycle;
        throughput_frames = 200;
        throughput_limit = 60.0;
        phase = 9;
      } else if (phase == 9) {
        std::printf("ingress_tb: runt storm\n");
        for (int index = 0; index < 100; index++) {
          Frame runt = make_frame("storm " + std::to_string(index), Recipe(), pvid);
          runt.stored.clear();
          runt.length = 2;
          feed(runt);
        }
        // a 2-byte runt every 32 ns is one per 2.88 core cycles
        throughput_start = cycle;
        throughput_frames = 100;
        throughput_limit = 2.88;
        phase = 10;
      } else if (phase == 10) {
        std::printf("ingress_tb: shortest events\n");
        for (int index = 0; index < 400; index++) {
          Frame frame = make_frame("short " + std::to_string(index), Recipe(), pvid);
          frame.stored.clear();
          frame.length = index % 5;
          if (index % 3 == 1) frame.flags.rx_error = true;
          if (index % 7 == 3) {
            frame.flags.overflow = true;
            frame.flags.truncate_words = 0;
          }
          feed(frame);
        }
        // An SFD or a bad byte with one idle cycle takes 16 ns, 1.44 core cycles.
        throughput_start = cycle;
        throughput_frames = 400;
        throughput_limit = 1.44;
        phase = 11;
      } else if (phase == 11 && control_steps.empty()) {
        std::printf("ingress_tb: control frames\n");
        word_probability = row_probability = 0.8;
        alloc_probability = request_probability = abort_probability = 0.7;

        // control frame recipes
        auto control = [&](int protocol, uint32_t group, unsigned ttl, bool tagged) {
          Recipe recipe;
          recipe.protocol = protocol;
          recipe.group = group;
          recipe.ttl = ttl;
          recipe.tagged = tagged;
          recipe.vid = pick(1, 4094);
          recipe.ihl = 6;
          recipe.router_alert = true;
          recipe.payload = 8;
          return recipe;
        };
        auto answered = [&](const std::string& name, const Recipe& recipe, unsigned answer, unsigned delay) {
          Frame frame = make_frame(name, recipe, pvid);
          frame.answer = answer;
          frame.answer_delay = delay;
          return frame;
        };

        // classes, TTL and header errors with every class on
        control_steps.push_back([&, control, answered] {
          std::printf("ingress_tb: control classes with every class enabled\n");
          punt_mask = PUNT_IGMP | PUNT_PIM | PUNT_LINK_LOCAL;
          dut->punt_enable = punt_mask;
          unsigned count = 0;
          for (unsigned ttl : {0u, 1u, 255u})
            for (bool tagged : {false, true}) {
              std::string suffix = ", TTL " + std::to_string(ttl) + (tagged ? ", tagged" : "");
              Frame igmp = answered("IGMP report" + suffix, control(2, channel, ttl, tagged), count % 3, count % 30);
              igmp.expect_class = CLASS_IGMP;
              feed(igmp);
              count++;
              Frame pim = answered("PIM hello" + suffix, control(103, pim_routers, ttl, tagged), count % 3, count % 30);
              pim.expect_class = CLASS_PIM;
              feed(pim);
              count++;
              Frame ospf_hello = answered("OSPF hello" + suffix, control(89, ospf, ttl, tagged), count % 3, count % 30);
              ospf_hello.expect_class = CLASS_LINK_LOCAL;
              feed(ospf_hello);
              count++;
            }
          Recipe report = control(2, all_routers, 1, false);
          Frame igmp_v3 = answered("IGMPv3 report to 224.0.0.22", report, PUNT_TAKEN, 0);
          igmp_v3.expect_class = CLASS_IGMP;
          feed(igmp_v3);
          report.ihl = 5;
          report.router_alert = false;
          feed(answered("IGMP report without options", report, PUNT_TAKEN, 2));
          Recipe udp = control(17, mdns, 255, true);
          udp.payload = 200;
          feed(answered("mDNS, four rows", udp, PUNT_REFUSED_DROPPED, 5));
          Recipe longest = control(17, mdns, 1, true);
          longest.payload = 1500 - 24;
          feed(answered("1,522-byte link-local, taken", longest, PUNT_TAKEN, 3));
          feed(answered("1,522-byte link-local, policed", longest, PUNT_REFUSED_POLICED, 7));

          // header errors and other frames keep their release 1.1 outcome
          for (int protocol : {2, 103, 17}) {
            Recipe bad = control(protocol, protocol == 17 ? ospf : channel, 1, protocol == 103);
            bad.bad_checksum = true;
            feed(answered("bad checksum, protocol " + std::to_string(protocol), bad, PUNT_TAKEN, 0));
          }
          Recipe mismatch = control(2, all_routers, 1, false);
          mismatch.mac_mismatch = true;
          feed(answered("IGMP with a group MAC mismatch", mismatch, PUNT_TAKEN, 0));
          Recipe unicast = control(2, 0x0A000001, 1, false);
          feed(answered("IGMP to a unicast address", unicast, PUNT_TAKEN, 0));
          Recipe short_header = control(103, pim_routers, 1, true);
          short_header.ihl = 4;
          feed(answered("PIM with IHL 4", short_header, PUNT_TAKEN, 0));
          Recipe above = control(2, all_routers, 1, false);
          above.total_delta = 1;
          feed(answered("IGMP with total length one above", above, PUNT_TAKEN, 0));
          Recipe version = control(2, all_routers, 1, false);
          version.version = 6;
          feed(answered("IGMP with version 6", version, PUNT_TAKEN, 0));
          Recipe data = control(17, channel, 64, false);
          data.payload = 300;
          feed(answered("UDP to a channel", data, PUNT_TAKEN, 0));
          data.ttl = 1;
          feed(answered("UDP to a channel, TTL 1", data, PUNT_TAKEN, 0));

          // MAC errors of control frames
          Recipe big = control(2, all_routers, 1, false);
          big.payload = 100;
          Frame fcs = answered("IGMP with a bad FCS", big, PUNT_TAKEN, 0);
          fcs.flags.fcs_error = true;
          feed(fcs);
          Frame error = answered("PIM with a receive error", control(103, pim_routers, 1, true), PUNT_TAKEN, 0);
          error.flags.rx_error = true;
          feed(error);
          Frame overflow = answered("IGMP overflow at word 20", big, PUNT_TAKEN, 0);
          overflow.flags.overflow = true;
          overflow.flags.truncate_words = 20;
          feed(overflow);
          Frame runt = answered("IGMP runt", control(2, all_routers, 1, false), PUNT_TAKEN, 0);
          runt.stored.resize(52);
          runt.length = 56;
          feed(runt);
          Frame shown = answered("IGMP with 9 data words shown", control(2, all_routers, 1, false), PUNT_TAKEN, 0);
          shown.fault_words = 9;
          feed(shown);
          Frame cut = answered("link-local cut at 1,523", longest, PUNT_TAKEN, 0);
          cut.stored.resize(1516);
          cut.length = 1523;
          feed(cut);
        });

        // each class alone and in pairs, a disabled class falling back to the TTL check or the lookup
        for (unsigned mask : {0u, 1u, 2u, 4u, 3u, 5u, 6u}) {
          control_steps.push_back([&, control, answered, mask] {
            std::printf("ingress_tb: control classes with PUNT_CONTROL %u\n", mask);
            punt_mask = mask;
            dut->punt_enable = punt_mask;
            unsigned count = 0;
            for (bool tagged : {false, true}) {
              for (unsigned ttl : {1u, 64u}) {
                const std::pair<int, uint32_t> cases[] = {{2, all_routers}, {2, channel},      {103, pim_routers},
                                                          {103, channel},   {17, mdns},        {89, ospf},
                                                          {17, channel}};
                for (auto& entry : cases) {
                  Frame frame = answered("protocol " + std::to_string(entry.first) + " to " +
                                             std::to_string(entry.second & 0xFF) + ", TTL " + std::to_string(ttl),
                                         control(entry.first, entry.second, ttl, tagged), count % 3, count % 7);
                  count++;
                  // first match among the enabled classes
                  if (mask == PUNT_LINK_LOCAL && entry.first == 2 && entry.second == all_routers)
                    frame.expect_class = CLASS_LINK_LOCAL;
                  feed(frame);
                }
              }
            }
          });
        }

        // answers after 1 to 30 cycles with a frame queued behind each offer
        control_steps.push_back([&, control, answered] {
          std::printf("ingress_tb: punt answers after 1 to 30 cycles, frames back to back\n");
          punt_mask = PUNT_IGMP | PUNT_PIM | PUNT_LINK_LOCAL;
          dut->punt_enable = punt_mask;
          word_probability = 1.0;
          for (unsigned delay = 0; delay < 30; delay++)
            for (unsigned answer : {PUNT_TAKEN, PUNT_REFUSED_POLICED, PUNT_REFUSED_DROPPED}) {
              int protocol = delay % 3 == 0 ? 2 : delay % 3 == 1 ? 103 : 17;
              Recipe recipe = control(protocol, delay % 2 ? all_routers : mdns, 1, answer == PUNT_TAKEN);
              feed(answered("answer " + std::to_string(answer) + " after " + std::to_string(delay + 1), recipe,
                            answer, delay));
              Recipe behind;
              behind.payload = 30 + delay;
              feed(make_frame("behind the answer", behind, pvid));
            }
        });

        // empty free list at the first cell and at the third, for each class
        for (unsigned free_left : {0u, 2u}) {
          control_steps.push_back([&, control, answered, free_left] {
            std::printf("ingress_tb: control frames against an empty free list, %u cells left\n", free_left);
            punt_mask = PUNT_IGMP | PUNT_PIM | PUNT_LINK_LOCAL;
            dut->punt_enable = punt_mask;
            word_probability = 0.8;
            hidden = free_cells.size() - free_left;
            for (bool tagged : {false, true})
              for (int protocol : {2, 103, 17}) {
                Recipe recipe = control(protocol, protocol == 17 ? mdns : channel, 1, tagged);
                if (free_left != 0) recipe.payload = 600;
                feed(answered("refused a cell, protocol " + std::to_string(protocol), recipe, PUNT_TAKEN, 0));
              }
          });
        }

        // the last quarter granted 1 to 17 cycles after its handshake
        control_steps.push_back([&, control, answered] {
          std::printf("ingress_tb: punt offer against the grant of the last quarter\n");
          hidden = 0;
          punt_mask = PUNT_IGMP | PUNT_PIM | PUNT_LINK_LOCAL;
          dut->punt_enable = punt_mask;
          word_probability = row_probability = alloc_probability = request_probability = abort_probability = 1.0;
          for (unsigned delay = 0; delay <= 16; delay++)
            for (unsigned trailing : {0u, 32u, 64u, 68u}) {
              int protocol = delay % 3 == 0 ? 2 : delay % 3 == 1 ? 103 : 89;
              Recipe recipe = control(protocol, delay % 3 == 2 ? ospf : all_routers, 1, trailing == 32);
              recipe.trailing = trailing;
              Frame frame = answered("last quarter granted after " + std::to_string(delay + 1), recipe,
                                     delay % 2 ? PUNT_TAKEN : PUNT_REFUSED_DROPPED, delay % 4);
              frame.last_hold = int(delay + 1);
              feed(frame);
            }
        });

        // random traffic with every class on and random answers
        control_steps.push_back([&] {
          std::printf("ingress_tb: random frames with control frames\n");
          punt_mask = PUNT_IGMP | PUNT_PIM | PUNT_LINK_LOCAL;
          dut->punt_enable = punt_mask;
          word_probability = row_probability = 0.8;
          alloc_probability = request_probability = abort_probability = 0.7;
          random_answers = true;
          for (int index = 0; index < 400; index++) {
            Frame frame = random_frame("random control " + std::to_string(index), pvid, true);
            if (chance(0.03)) frame.fault_words = pick(1, 14);
            feed(frame);
          }
        });
        control_steps.push_back([&] {
          random_answers = false;
          phase = 12;
        });
      } else if (phase == 11) {
        auto step = control_steps.front();
        control_steps.pop_front();
        step();
      } else if (phase == 12) {
        break;
      }
    }

    // loss and FIFO reset in the middle of a frame: drop the rest of its words
    if ((phase == 5 || phase == 7) && lost_from == 0) {
      size_t target = frames.size() - 1;
      bool started = !word_queue.empty() && word_queue.front().frame == target;
      size_t remaining = 0;
      for (auto& entry : word_queue) remaining += entry.frame == target;
      if (started && remaining < words_of(frames[target]).size() - 60) {
        if (phase == 5) {
          lost_from = cycle;
          lost_until = cycle + 40;
        } else {
          held_from = cycle;
          held_until = cycle + 6;
          lost_until = cycle + 10;
          lost_from = cycle;
        }
        word_queue.clear();
      }
    }
    if ((phase == 5 || phase == 7) && lost_from != 0 && cycle > lost_until + 20) {
      phase++;
      lost_from = 0;
    }
    dut->port_lost = phase == 5 && cycle >= lost_from && cycle < lost_until && lost_from != 0;
    dut->word_held = phase == 7 && cycle >= held_from && cycle < held_until && lost_from != 0;
    if (dut->port_lost || dut->word_held) word_queue.clear();

    // drive the next cycle
    dut->word_valid = !word_queue.empty() && !dut->word_held && chance(word_probability);
    if (!word_queue.empty()) dut->word = word_queue.front().word;
    // The cell buffer holds a taken quarter until its grant, one to eight cycles later, and is
    // ready again in the cycle after the grant.
    if (row_taken && last_quarter_hold >= 0) {
      buffer_hold = last_quarter_hold;
    } else if (row_taken) {
      buffer_hold = 1;
      while (buffer_hold < 8 && !chance(row_probability)) buffer_hold++;
    }
    dut->row_ready = buffer_hold == 0;
    if (buffer_hold > 0) buffer_hold--;
    dut->alloc_ready = chance(alloc_probability);
    dut->alloc_empty = free_cells.size() <= hidden;
    dut->alloc_cell = free_cells.size() <= hidden ? 0 : unsigned(free_cells.front());
    dut->request_ready = chance(request_probability);
    dut->abort_ready = chance(abort_probability);

    // answer each offer after the delay that its frame asks for, the outcome meaningless before
    bool answer_now = punt_now && cycle == punt_rise + frames[punt_frame].answer_delay;
    dut->punt_ready = answer_now;
    dut->punt_outcome = answer_now ? frames[punt_frame].answer : unsigned(cycle % 3);
    dut->eval();

    // Flip every input and check that the offers, the counter event and word_ready do not move
    // within the cycle.
    {
      unsigned offers = dut->row_valid | dut->request_valid << 1 | dut->abort_valid << 2 | dut->punt_valid << 3;
      uint64_t punt_request = dut->punt_request;
      bool ready = dut->word_ready;
      bool valid = dut->count_valid;
      unsigned kind = dut->count_kind, amount = dut->count_amount;
      auto flip = [&] {
        dut->port_enable ^= 1;
        dut->pvid ^= 0xFFF;
        dut->port_lost ^= 1;
        dut->word_valid ^= 1;
        dut->word ^= 0xFFFFFFFFFull;
        dut->word_held ^= 1;
        dut->row_ready ^= 1;
        dut->alloc_ready ^= 1;
        dut->alloc_cell ^= 0xFFF;
        dut->alloc_empty ^= 1;
        dut->request_ready ^= 1;
        dut->abort_ready ^= 1;
        dut->punt_enable ^= 7;
        dut->punt_ready ^= 1;
        dut->punt_outcome ^= 1;
      };
      flip();
      dut->eval();
      if (dut->count_valid != valid || (valid && (dut->count_kind != kind || dut->count_amount != amount)))
        event_input_paths++;
      if ((dut->row_valid | dut->request_valid << 1 | dut->abort_valid << 2 | dut->punt_valid << 3) != offers ||
          (dut->punt_valid && dut->punt_request != punt_request))
        offer_input_paths++;
      if (dut->word_ready != ready) ready_input_paths++;
      flip();
      dut->eval();
    }
  }

  // check that every frame was forwarded or, when it took cells, aborted
  unsigned unfinished = 0, faults = 0, fault_aborts = 0;
  for (const Frame& frame : frames) {
    if (frame.forward ? !frame.requested : frame.cells_taken > 0 && !frame.aborted && !frame.punted) unfinished++;
    if (frame.fault_words != 0 && frame.enabled) {
      faults++;
      fault_aborts += frame.aborted && frame.cells_taken > 0;
    }
  }

  std::printf("ingress_tb: %zu frames, %u forwarded, %u aborted, %u refused, longest chain %u cells, %u quarters\n",
              frames.size(), forwarded, aborted, refused, max_chain, quarters);
  std::printf("ingress_tb: %u frames with 1 to 14 data words, %u aborted\n", faults, fault_aborts);

  // account for every control frame and every good frame's outcome
  unsigned control_frames = 0, control_first = 0, control_later = 0, outcome_faults = 0;
  for (const Frame& frame : frames) {
    unsigned no_buffer_events = unsigned(std::count(frame.kinds_seen.begin(), frame.kinds_seen.end(), RX_NO_BUFFER));
    if (frame.control) {
      control_frames++;
      check(frame.offers == 1 && frame.answered, "control frame offered once and answered", frame.name);
      if (frame.answer == PUNT_TAKEN)
        check(frame.punted && !frame.aborted, "taken control frame handed over and never aborted", frame.name);
      else
        check(!frame.punted && frame.aborted, "refused control frame aborted", frame.name);
    } else {
      check(frame.offers == 0, "punt offered only for a control frame", frame.name);
    }
    if (frame.control_refused) {
      control_first += frame.cells_taken == 0;
      control_later += frame.cells_taken > 0;
      check(frame.offers == 0 && no_buffer_events == 1 && frame.aborted == (frame.cells_taken > 0),
            "control frame refused a cell counted once, aborted and never offered", frame.name);
    }
    if (frame.enabled && !frame.kinds_seen.empty() && frame.kinds_seen.front() == RX_GOOD) {
      bool single = frame.kinds_seen.size() == (frame.forward ? 2u : 3u);
      outcome_faults += !single;
      check(single, "one outcome event for every good frame that is not looked up", frame.name);
    }
    check(frame.kinds_seen.size() <= 3, "at most three events per frame", frame.name);
  }
  std::printf("ingress_tb: %u control frames, %u taken, %u policed, %u dropped, %u refused a cell (%u at the first)\n",
              control_frames, punt_answers[PUNT_TAKEN], punt_answers[PUNT_REFUSED_POLICED],
              punt_answers[PUNT_REFUSED_DROPPED], control_first + control_later, control_first);
  std::printf("ingress_tb: offers by class %u IGMP, %u PIM, %u link-local, %u timed exactly, %u behind the last grant\n",
              punt_classes[CLASS_IGMP], punt_classes[CLASS_PIM], punt_classes[CLASS_LINK_LOCAL], punt_exact,
              punt_late_grant);
  check(control_first >= 6 && control_later >= 6, "control frames refused their first and a later cell");
  check(punt_classes[CLASS_IGMP] > 0 && punt_classes[CLASS_PIM] > 0 && punt_classes[CLASS_LINK_LOCAL] > 0,
        "every class offered");
  check(punt_exact >= 68 && punt_late_grant >= 34, "punt offers timed against the last grant");
  check(phase == 12, "every phase finished within the cycle limit");
  if (event_input_paths != 0)
    std::printf("ingress_tb: counter event moved with an input in %llu cycles\n",
                (unsigned long long)event_input_paths);
  check(event_input_paths == 0, "counter events given from a register");
  if (offer_input_paths != 0)
    std::printf("ingress_tb: an offer moved with an input in %llu cycles\n", (unsigned long long)offer_input_paths);
  check(offer_input_paths == 0, "row, request, abort and punt offers given from registers");
  if (ready_input_paths != 0)
    std::printf("ingress_tb: word_ready moved with an input in %llu cycles\n", (unsigned long long)ready_input_paths);
  check(ready_input_paths == 0, "word_ready given from a register");
  check(unfinished == 0, "every frame requested or its cells aborted");
  check(faults >= 9 && fault_aborts == faults, "every frame with 1 to 14 data words aborted");
  check(free_cells.size() == pool_size && owned.empty(), "every cell back in the pool");
  check(refused > 0, "the empty free list was met");
  check(refused_first >= 4, "the empty free list met at the first cell of a frame");
  check(max_chain == 24, "a 1,522-byte frame takes 24 cells");
  check(forwarded > 100 && aborted > 100, "enough frames forwarded and aborted");
  for (unsigned kind : {RX_GOOD, RX_FCS_ERROR, RX_ERROR, RX_RUNT, RX_TOO_LONG, RX_OVERFLOW, RX_NOT_MULTICAST,
                        RX_HEADER_ERROR, RX_TTL_EXPIRED, RX_NO_BUFFER, RX_ABORTED, PUNT_FRAMES, PUNT_POLICED,
                        PUNT_DROPS})
    check(kind_totals[kind] > 0, "counter kind " + std::to_string(kind) + " seen");
  dut->final();

  // list the failed checks by kind
  for (auto& entry : failures) std::printf("ingress_tb: %d failed: %s\n", entry.second, entry.first.c_str());
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
