// Receive and transmit MAC testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmac_bench.h"
#include "verilated.h"

using Bytes = std::vector<uint8_t>;

namespace {

constexpr uint64_t RX_PERIOD = 8001;  // +125 ppm against the transmit clock
constexpr uint64_t CORE_PERIOD = 11111;
constexpr uint64_t TX_PERIOD = 8000;
constexpr uint32_t KIND_DATA = 1;
constexpr uint32_t KIND_STATUS = 2;
constexpr size_t SHOW_WORDS = 15;

std::mt19937_64 rng;
int passed = 0;
int failed = 0;

unsigned pick(unsigned low, unsigned high) { return low + rng() % (high - low + 1); }
bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(rng) < probability; }

void check(bool condition, const std::string& what) {
  if (condition) {
    passed++;
  } else {
    failed++;
    if (failed < 20) std::printf("FAIL: %s\n", what.c_str());
  }
}

// bitwise CRC-32 of IEEE 802.3, written out plainly as the model
uint32_t crc_register(const uint8_t* data, size_t length, uint32_t crc = 0xFFFFFFFFu) {
  for (size_t index = 0; index < length; index++) {
    crc ^= data[index];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
  }
  return crc;
}

Bytes with_fcs(const Bytes& frame) {
  Bytes wire = frame;
  uint32_t fcs = ~crc_register(frame.data(), frame.size());
  for (int index = 0; index < 4; index++) wire.push_back(uint8_t(fcs >> (8 * index)));
  return wire;
}

uint64_t status_word(unsigned length, bool fcs_error, bool rx_error, bool too_long, bool runt, bool overflow) {
  uint32_t status = (length & 0x7FF) | (fcs_error << 11) | (rx_error << 12) | (too_long << 13) | (runt << 14) |
                    (overflow << 15);
  return (uint64_t(KIND_STATUS) << 34) | status;
}

uint64_t data_word(const Bytes& bytes, size_t start, size_t count) {
  uint32_t data = 0;
  for (size_t index = 0; index < count; index++) data |= uint32_t(bytes[start + index]) << (8 * index);
  return (uint64_t(KIND_DATA) << 34) | (uint64_t(count - 1) << 32) | data;
}

// ---------------------------------------------------------------- receive side

struct PhyCycle {
  bool valid;
  bool error;
  uint8_t data;
};

struct RxExpect {
  std::vector<uint64_t> words;
  uint64_t start_time;
  std::string name;
  bool may_overflow = false;  // may also come as its status word alone, with overflow set or owed
};

std::deque<PhyCycle> phy_queue;
std::deque<RxExpect> rx_expected;
unsigned rx_overflow_expected = 0;
unsigned rx_alone_expected = 0;
unsigned rx_owed_expected = 0;

// status word of a frame whose own status word found the receive FIFO full
const uint64_t OWED_WORD = status_word(0, false, false, false, false, true);

// Queue one burst on the PHY and the words that the core must see for it. room is the number of data
// words that still find a place in the receive FIFO, and an owed frame comes as OWED_WORD alone. The
// return value is the number of words that the frame leaves in the FIFO.
size_t send_burst(const std::string& name, const Bytes& wire, unsigned preamble, int error_at, uint64_t now,
                  bool expect_words, int bad_preamble_at = -1, unsigned gap = 12, size_t room = SIZE_MAX,
                  bool owed = false) {
  RxExpect expect;
  expect.name = name;
  expect.start_time = now + phy_queue.size() * RX_PERIOD;
  auto expect_owed = [&]() {
    expect.words = {OWED_WORD};
    if (expect_words) {
      rx_expected.push_back(expect);
      rx_overflow_expected++;
      rx_alone_expected++;
      rx_owed_expected++;
    }
    return size_t(0);
  };
  for (unsigned index = 0; index < preamble; index++) {
    bool bad = int(index) == bad_preamble_at;
    phy_queue.push_back({true, false, uint8_t(bad ? 0x57 : 0x55)});
  }
  if (bad_preamble_at >= 0) {
    // the MAC ignores the rest of the burst and writes one error status
    for (uint8_t byte : wire) phy_queue.push_back({true, false, byte});
    for (unsigned index = 0; index < gap; index++) phy_queue.push_back({false, false, 0});
    if (owed) return expect_owed();
    expect.words.push_back(status_word(0, false, true, false, false, false));
    if (expect_words) rx_expected.push_back(expect);
    if (expect_words) rx_alone_expected++;
    return 1;
  }
  phy_queue.push_back({true, false, 0xD5});
  size_t length = wire.size();
  bool rx_error = false;
  for (size_t index = 0; index < length; index++) {
    bool error = int(index) == error_at;
    if (error && index < 1523) rx_error = true;
    phy_queue.push_back({true, error, wire[index]});
  }
  for (unsigned index = 0; index < gap; index++) phy_queue.push_back({false, false, 0});
  if (owed) return expect_owed();

  // gather the data words that the MAC writes
  std::vector<uint64_t> data;
  size_t stored = length >= 1523 ? 1516 : length >= 4 ? length - 4 : 0;
  for (size_t start = 0; start < stored; start += 4)
    data.push_back(data_word(wire, start, std::min<size_t>(4, stored - start)));

  // drop the words that find no room
  bool overflow = data.size() > room;
  if (overflow) data.resize(room);
  if (overflow && expect_words) rx_overflow_expected++;

  // A frame is shown from its fifteenth full data word, otherwise its status word is stored alone.
  size_t full_words = 0;
  for (uint64_t word : data) full_words += ((word >> 32) & 3) == 3;
  if (full_words >= SHOW_WORDS) expect.words = data;
  else if (expect_words) rx_alone_expected++;

  if (length >= 1523) {
    expect.words.push_back(status_word(1523, false, rx_error, true, false, overflow));
  } else {
    bool fcs_error = length < 4 ? crc_register(wire.data(), length) != 0xDEBB20E3u
                                : with_fcs(Bytes(wire.begin(), wire.end() - 4)) != wire;
    expect.words.push_back(status_word(unsigned(length), fcs_error, rx_error, false, length < 64, overflow));
  }
  if (expect_words) rx_expected.push_back(expect);
  return expect.words.size();
}

// Data words that one more frame can store while the reader is stalled and the FIFO holds held words.
// A data word is stored only while fewer than 510 words are held.
size_t room_after(size_t held) { return held < 510 ? 510 - held : 0; }

// Words that a stalled FIFO holds when it is full, 512 in the block RAM and two in its output registers.
// A status word that arrives then is owed, and so is every frame after it until the reader resumes.
constexpr size_t STALLED_FULL = 514;

Bytes random_frame(unsigned length) {
  Bytes frame(length);
  for (auto& byte : frame) byte = uint8_t(rng());
  return frame;
}

// receive checker on the core side
std::vector<uint64_t> rx_collected;
unsigned rx_frames_checked = 0;
unsigned rx_overflow_frames = 0;
unsigned rx_alone_frames = 0;
unsigned rx_owed_frames = 0;
unsigned rx_may_owed = 0;      // frames that could be owed and were
unsigned rx_may_whole = 0;     // frames that could be owed and came whole

void rx_take_word(uint64_t word) {
  rx_collected.push_back(word);
  if ((word >> 34) != KIND_STATUS) return;
  if (rx_expected.empty()) {
    check(false, "receive: status word without an expected frame");
    rx_collected.clear();
    return;
  }
  RxExpect expect = rx_expected.front();
  rx_expected.pop_front();
  uint64_t status = rx_collected.back();
  uint64_t expect_status = expect.words.back();
  bool same = rx_collected == expect.words;

  // A frame that arrives while the FIFO is filling or owes words may be dropped there. It then comes
  // as its status word alone, with overflow set or owed, and the expected counts follow it.
  if (expect.may_overflow && !same && rx_collected.size() == 1 &&
      (status == OWED_WORD || status == (expect_status | (1ull << 15)))) {
    same = true;
    rx_overflow_expected++;
    if (expect.words.size() > 1) rx_alone_expected++;
    if (status == OWED_WORD) rx_owed_expected++;
    if (status == OWED_WORD) rx_may_owed++;
  } else if (expect.may_overflow && same) {
    rx_may_whole++;
  }
  if (!same && failed < 20)
    std::printf("receive: %s got %zu words, status %09llx, expected %zu words, status %09llx\n",
                expect.name.c_str(), rx_collected.size(), (unsigned long long)status, expect.words.size(),
                (unsigned long long)expect_status);
  check(same, "receive: frame " + expect.name);
  if ((status >> 15) & 1) rx_overflow_frames++;
  if (rx_collected.size() == 1) rx_alone_frames++;
  if (status == OWED_WORD) rx_owed_frames++;
  rx_frames_checked++;
  rx_collected.clear();
}

// Show rule, seen at the receive FIFO write port. A data word may be offered to the core only when
// the status word of its frame, or at least 15 full data words of it, have been written.
unsigned rx_frames_written = 0;   // status words written since the FIFO reset
unsigned rx_frames_read = 0;      // status words taken since the FIFO reset
unsigned rx_full_written = 0;     // full data words of the frame being written
bool rx_offer_seen = false;
unsigned rx_offers_checked = 0;
unsigned rx_early_offers = 0;

void rx_check_offer(uint64_t word) {
  if ((word >> 34) != KIND_DATA || rx_offer_seen) return;
  rx_offer_seen = true;
  rx_offers_checked++;
  bool shown = rx_frames_written > rx_frames_read || rx_full_written >= SHOW_WORDS;
  if (!shown) rx_early_offers++;
  if (!shown && rx_early_offers <= 5)
    std::printf("receive: data word offered with %u full words of its frame written\n", rx_full_written);
  check(shown, "receive: data word offered before its frame was shown");
}

void rx_count_take(uint64_t word) {
  rx_offer_seen = false;
  if ((word >> 34) != KIND_STATUS) return;
  check(rx_frames_written > rx_frames_read, "receive: status word taken after it was written");
  rx_frames_read++;
}

void rx_count_write(uint64_t word) {
  if ((word >> 34) == KIND_STATUS) {
    rx_frames_written++;
    rx_full_written = 0;
  } else if (((word >> 32) & 3) == 3) {
    rx_full_written++;
  }
}

void rx_clear_counts() {
  rx_frames_written = 0;
  rx_frames_read = 0;
  rx_full_written = 0;
  rx_offer_seen = false;
}

// ---------------------------------------------------------------- transmit side

struct TxFrame {
  Bytes data;
  bool corrupt;
  int slow_after;  // words written before the writer slows down, -1 for never
};

struct TxExpect {
  Bytes wire;   // padded data and FCS
  Bytes padded;
  bool may_underrun;
  std::string name;
};

std::deque<TxFrame> tx_pending;
std::deque<TxExpect> tx_expected;
std::vector<TxExpect> tx_lost;  // frames that a reset may have cut
unsigned tx_frames_checked = 0;
unsigned tx_cut_frames = 0;
unsigned tx_cuts_by_kind[3] = {0, 0, 0};
unsigned tx_short_gaps = 0;
uint64_t tx_cut_window_end = 0;
int tx_cut_kind = 0;  // 1 transmit reset, 2 core reset

TxExpect expect_for(const TxFrame& frame, const std::string& name) {
  TxExpect expect;
  expect.name = name;
  expect.padded = frame.data;
  while (expect.padded.size() < 60) expect.padded.push_back(0);
  expect.wire = with_fcs(expect.padded);
  if (frame.corrupt)
    for (size_t index = expect.wire.size() - 4; index < expect.wire.size(); index++) expect.wire[index] ^= 0xFF;
  expect.may_underrun = frame.slow_after >= 0;
  return expect;
}

// A cut frame is a prefix of a frame, followed by its inverted FCS when the core reset it.
bool cut_frame_fits(const Bytes& body, const TxExpect& expect, int kind) {
  if (kind == 1) {
    if (body.size() > expect.wire.size()) return false;
    return std::equal(body.begin(), body.end(), expect.wire.begin());
  }
  if (body == expect.wire) return true;
  if (body.size() < 4) return false;
  Bytes prefix(body.begin(), body.end() - 4);
  if (prefix.size() > expect.padded.size() || !std::equal(prefix.begin(), prefix.end(), expect.padded.begin()))
    return false;
  Bytes inverted = with_fcs(prefix);
  for (size_t index = inverted.size() - 4; index < inverted.size(); index++) inverted[index] ^= 0xFF;
  return inverted == body;
}

void tx_frame_done(const Bytes& wire, uint64_t start_time) {
  bool preamble_ok = wire.size() >= 8;
  for (size_t index = 0; preamble_ok && index < 7; index++) preamble_ok = wire[index] == 0x55;
  preamble_ok = preamble_ok && wire[7] == 0xD5;
  check(preamble_ok, "transmit: preamble and SFD");
  Bytes body(wire.begin() + std::min<size_t>(8, wire.size()), wire.end());

  if (start_time < tx_cut_window_end) {
    bool fits = false;
    for (const auto& lost : tx_lost) fits = fits || cut_frame_fits(body, lost, tx_cut_kind);
    check(fits, "transmit: frame cut by a reset is a prefix of a written frame");
    std::printf("mac_tb: transmit frame of %zu bytes cut by a reset\n", body.size());
    tx_cut_frames++;
    tx_cuts_by_kind[tx_cut_kind]++;
    return;
  }
  if (tx_expected.empty()) {
    check(false, "transmit: frame on the wire that was never written");
    return;
  }
  TxExpect expect = tx_expected.front();
  tx_expected.pop_front();
  if (expect.may_underrun && body != expect.wire) {
    check(cut_frame_fits(body, expect, 2) && body != expect.wire, "transmit: underrun frame ends with a bad FCS");
    std::printf("mac_tb: transmit frame cut by an underrun after %zu bytes\n", body.size());
    tx_cut_frames++;
    tx_cuts_by_kind[0]++;
  } else {
    if (body != expect.wire && failed < 20)
      std::printf("transmit: %s sent %zu bytes, expected %zu\n", expect.name.c_str(), body.size(), expect.wire.size());
    check(body == expect.wire, "transmit: frame " + expect.name);
  }
  tx_frames_checked++;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int index = 1; index < argc; index++)
    if (std::string(argv[index]).rfind("+seed=", 0) == 0) seed = std::stoull(std::string(argv[index]).substr(6));
  rng.seed(seed);
  std::printf("mac_tb: seed %llu\n", (unsigned long long)seed);

  auto context = std::make_unique<VerilatedContext>();
  auto dut = std::make_unique<Vmac_bench>(context.get());

  uint64_t now = 0;
  uint64_t rx_next = 0, core_next = 3000, tx_next = 5000;
  dut->rx_reset = 1;
  dut->core_reset = 1;
  dut->tx_reset = 1;
  dut->eval();

  // receive stimulus, phase by phase
  unsigned rx_cycle = 0;
  int rx_phase = 0;
  double rx_ready_probability = 0.7;
  bool rx_reader_stalled = false;
  uint64_t rx_resume_at = 0;
  uint64_t rx_reset_from_cycle = 0, rx_reset_until_cycle = 0;
  uint64_t core_reset_from = 0, core_reset_until = 0;

  // A release case waits for the first edge at which the MAC runs after a receive reset, and then
  // queues what the PHY sends from that edge on.
  int release_case = 0;
  uint64_t release_deadline = 0;

  // transmit stimulus
  unsigned tx_cycle = 0;
  unsigned core_cycle = 0;
  int tx_phase = 0;
  std::vector<uint64_t> writer_words;
  size_t writer_index = 0;
  unsigned writer_idle = 0;
  int writer_slow_after = -1;
  bool writer_abandoned = false;
  uint64_t writer_resume_at = 0;
  unsigned tx_frame_number = 0;
  Bytes tx_wire;
  bool tx_in_frame = false;
  uint64_t tx_frame_start = 0;
  unsigned tx_idle_cycles = 100;
  uint64_t tx_reset_from_cycle = 0, tx_reset_until_cycle = 0;

  auto queue_tx_frame = [&](const TxFrame& frame) { tx_pending.push_back(frame); };

  // build a frame with a good FCS, or a burst too short to hold one
  auto good_wire = [](unsigned length) {
    return length >= 4 ? with_fcs(random_frame(length - 4)) : random_frame(length);
  };

  // Stall the reader and send frames whose stored words are counted up from an empty FIFO.
  size_t stalled_held = 0;
  bool stalled_owing = false;
  uint64_t hold_deadline = 0;

  auto send_held = [&](const std::string& name, const Bytes& wire, int bad_preamble_at, unsigned gap) {
    if (stalled_held >= STALLED_FULL) stalled_owing = true;
    stalled_held += send_burst(name, wire, 7, -1, now, true, bad_preamble_at, gap, room_after(stalled_held),
                               stalled_owing);
  };

  auto start_stall = [&]() {
    rx_reader_stalled = true;
    stalled_held = 0;
    stalled_owing = false;
  };

  auto resume_after_queue = [&]() {
    rx_resume_at = now + (phy_queue.size() + 50) * RX_PERIOD;
    hold_deadline = rx_resume_at + 500'000'000;
  };

  auto send_stalled = [&](const std::string& name, const std::vector<unsigned>& lengths) {
    start_stall();
    for (size_t index = 0; index < lengths.size(); index++)
      send_held(name + " " + std::to_string(index) + " (" + std::to_string(lengths[index]) + " bytes)",
                good_wire(lengths[index]), -1, 12);
    resume_after_queue();
  };

  // One burst of a long hold, cycling through the kinds of frame that the MAC can end.
  auto hold_burst = [&](const std::string& name, unsigned index) {
    switch (index % 8) {
      case 0: send_held(name + " 64 bytes", good_wire(64), -1, 12); break;
      case 1: send_held(name + " 2 bytes", random_frame(2), -1, 1); break;
      case 2: send_held(name + " bad preamble", good_wire(70), 2, 1); break;
      case 3: send_held(name + " 0 bytes", Bytes(), -1, 1); break;
      case 4: send_held(name + " 61 bytes", good_wire(61), -1, 1); break;
      case 5: send_held(name + " 1522 bytes", good_wire(1522), -1, 12); break;
      case 6: send_held(name + " 1 byte", random_frame(1), -1, 1); break;
      default: send_held(name + " jabber", random_frame(1600), -1, 12); break;
    }
  };

  // queue the PHY cycles from the first edge after the release
  auto send_after_release = [&](int kind) {
    phy_queue.clear();
    release_deadline = now + 20'000 * RX_PERIOD;
    if (kind == 1) {
      send_burst("SFD in the first cycle after the release", good_wire(96), 0, -1, now, true);
    } else if (kind == 2) {
      send_burst("preamble across the release, SFD in the first cycle after it", good_wire(96), 0, -1, now, true);
    } else if (kind == 3) {
      send_burst("preamble across the release, SFD 5 cycles after it", good_wire(96), 5, -1, now, true);
    } else {
      // Continue the frame whose SFD came before the release with bytes that look like a preamble
      // and an SFD, which the MAC must ignore as well.
      for (uint8_t byte : Bytes{0x55, 0x55, 0x55, 0xD5}) phy_queue.push_back({true, false, byte});
      for (uint8_t byte : good_wire(96)) phy_queue.push_back({true, false, byte});
      for (int index = 0; index < 12; index++) phy_queue.push_back({false, false, 0});
      send_burst("after a frame whose SFD came before the release", good_wire(80), 7, -1, now, true);
    }
  };

  // Hold the receive reset for 20 cycles from the given cycle, with preamble bytes queued for the
  // whole reset when the burst must straddle the release.
  auto start_release_case = [&](int kind, const char* title) {
    std::printf("mac_tb: receive reset released %s\n", title);
    if (kind == 2 || kind == 3) {
      for (int index = 0; index < 60; index++) phy_queue.push_back({true, false, 0x55});
    } else if (kind == 4) {
      for (int index = 0; index < 7; index++) phy_queue.push_back({true, false, 0x55});
      phy_queue.push_back({true, false, 0xD5});
      for (uint8_t byte : random_frame(60)) phy_queue.push_back({true, false, byte});
    }
    rx_reset_from_cycle = rx_cycle + 2;
    rx_reset_until_cycle = rx_reset_from_cycle + 20;
    release_case = kind;
  };

  // random transmit traffic
  for (int index = 0; index < 160; index++) {
    unsigned length = chance(0.3) ? pick(1, 70) : pick(1, 1518);
    queue_tx_frame({random_frame(length), chance(0.1), -1});
  }

  const uint64_t end_time = 40'000'000'000ull;
  bool rx_done = false, tx_done = false;

  while (now < end_time && !(rx_done && tx_done)) {
    uint64_t next = std::min({rx_next, core_next, tx_next});
    now = next;
    context->time(now);

    if (rx_next == now) {
      rx_next += RX_PERIOD / 2 + (dut->rx_clock ? RX_PERIOD % 2 : 0);
      dut->rx_clock = !dut->rx_clock;
      dut->eval();
      if (dut->rx_clock) {
        rx_cycle++;
        dut->rx_reset = rx_cycle < 20 || (rx_cycle >= rx_reset_from_cycle && rx_cycle < rx_reset_until_cycle);

        // The MAC runs at the next edge if neither the reset nor the write-side hold is asserted now.
        bool mac_runs = !dut->rx_reset && !dut->rx_write_held;
        if (release_case != 0 && rx_cycle >= rx_reset_until_cycle && mac_runs) {
          send_after_release(release_case);
          release_case = 0;
        }

        // next PHY cycle
        PhyCycle cycle = {false, false, 0};
        if (!phy_queue.empty()) {
          cycle = phy_queue.front();
          phy_queue.pop_front();
        }
        dut->rx_rise = (cycle.valid << 4) | (cycle.data & 0xF);
        dut->rx_fall = ((cycle.valid ^ cycle.error) << 4) | (cycle.data >> 4);

        // receive phases
        if (phy_queue.empty() && rx_cycle > 40) {
          if (rx_phase == 0) {
            std::printf("mac_tb: receive directed frames\n");
            Bytes frame = random_frame(60);
            send_burst("64 bytes", with_fcs(frame), 7, -1, now, true);
            send_burst("no preamble", with_fcs(random_frame(100)), 0, -1, now, true);
            send_burst("long preamble", with_fcs(random_frame(100)), 15, -1, now, true);
            send_burst("1522 bytes", with_fcs(random_frame(1518)), 7, -1, now, true);
            send_burst("1523 bytes", with_fcs(random_frame(1519)), 7, -1, now, true);
            send_burst("jabber", random_frame(3000), 7, -1, now, true);
            send_burst("63 bytes", with_fcs(random_frame(59)), 7, -1, now, true);
            send_burst("2 bytes", random_frame(2), 7, -1, now, true, -1, 1);
            send_burst("3 bytes", random_frame(3), 7, -1, now, true, -1, 1);
            send_burst("0 bytes", Bytes(), 7, -1, now, true, -1, 1);
            send_burst("after runts", with_fcs(random_frame(65)), 1, -1, now, true);

            // send lengths around the fifteenth full word
            for (unsigned length : {60u, 61u, 62u, 63u, 64u, 65u, 66u, 67u, 68u})
              send_burst(std::to_string(length) + " bytes", good_wire(length), 7, -1, now, true);
            for (unsigned length : {1u, 4u, 5u, 8u})
              send_burst(std::to_string(length) + " bytes", random_frame(length), 7, -1, now, true, -1, 1);
            send_burst("runt with RX_ER", with_fcs(random_frame(40)), 7, 10, now, true);
            Bytes bad_runt = with_fcs(random_frame(57));
            bad_runt[20] ^= 0x80;
            send_burst("61 bytes, bad FCS", bad_runt, 7, -1, now, true);

            // alternate runts and full frames back to back, with no preamble and one idle cycle
            for (unsigned length : {63u, 64u, 61u, 65u, 4u, 64u, 60u, 100u, 0u, 64u, 62u, 63u, 3u, 64u})
              send_burst("back to back " + std::to_string(length), good_wire(length), 0, -1, now, true, -1, 1);
            Bytes bad = with_fcs(random_frame(61));
            bad[10] ^= 1;
            send_burst("bad FCS", bad, 7, -1, now, true);
            send_burst("error first byte", with_fcs(random_frame(80)), 7, 0, now, true);
            send_burst("error last byte", with_fcs(random_frame(80)), 7, 83, now, true);
            send_burst("bad preamble", with_fcs(random_frame(80)), 5, -1, now, true, 2);
            for (int index = 0; index < 30; index++)
              send_burst("runt storm", random_frame(2), 1, -1, now, true, -1, 1);
            for (int index = 0; index < 4; index++) {
              phy_queue.push_back({true, false, 0x55});
              phy_queue.push_back({false, false, 0});
            }
            phy_queue.push_back({false, true, 0x0E});  // false carrier, ignored
            send_burst("after preamble only", with_fcs(random_frame(70)), 7, -1, now, true);
            rx_phase = 1;
          } else if (rx_phase == 1) {
            std::printf("mac_tb: receive random frames with a slow reader\n");
            rx_ready_probability = 0.35;
            for (int index = 0; index < 150; index++) {
              unsigned length = chance(0.4) ? pick(0, 100) : pick(60, 1530);
              Bytes wire = chance(0.8) && length >= 4 ? with_fcs(random_frame(length - 4)) : random_frame(length);
              int error_at = chance(0.05) ? int(pick(0, std::max<unsigned>(length, 1) - 1)) : -1;
              unsigned preamble = pick(0, 8);
              send_burst("random " + std::to_string(index), wire, preamble, error_at, now, true,
                         preamble >= 2 && chance(0.03) ? 1 : -1, pick(1, 20));
            }
            rx_phase = 2;
          } else if (rx_phase == 2 && rx_expected.empty()) {
            std::printf("mac_tb: receive overflow with a stalled reader\n");
            rx_ready_probability = 0.7;
            send_stalled("overflow", {1400, 1400, 1400});
            rx_phase = 3;
          } else if (rx_phase == 3 && rx_expected.empty()) {
            // fill to 495 words, so the 100-byte frame stores 15 words and the 64-byte frame none
            std::printf("mac_tb: receive overflow after the fifteenth word\n");
            send_stalled("overflow after 15", {1504, 476, 100, 64});
            rx_phase = 4;
          } else if (rx_phase == 4 && rx_expected.empty()) {
            // fill to 496 words, so the frames after the fill find room for 14, 13, 12, 11 and 10 words
            std::printf("mac_tb: receive overflow before the fifteenth word\n");
            send_stalled("overflow before 15", {1504, 480, 100, 64, 30, 64, 61});
            rx_phase = 5;
          } else if (rx_phase == 5 && rx_expected.empty()) {
            // Fill to 511 words, so that three status words alone fill the FIFO and 320 frames are owed.
            std::printf("mac_tb: receive long hold, FIFO full for 320 frames\n");
            unsigned owed_before = rx_owed_expected;
            start_stall();
            send_held("long hold fill 0", good_wire(1504), -1, 12);
            send_held("long hold fill 1", good_wire(1504), -1, 12);
            for (unsigned index = 0; index < 323; index++) hold_burst("long hold " + std::to_string(index), index);
            resume_after_queue();
            std::printf("mac_tb: %u frames owed in the long hold\n", rx_owed_expected - owed_before);
            check(rx_owed_expected - owed_before == 320, "receive: the long hold owes 320 frames");
            rx_phase = 6;
          } else if (rx_phase == 6 && rx_expected.empty()) {
            // Owe 100 frames, then send runts and 64-byte frames from shortly before the reader resumes,
            // so that some arrive while owed words remain and must come after them.
            std::printf("mac_tb: receive frames while the owed words of a hold drain\n");
            start_stall();
            send_held("drain fill 0", good_wire(1504), -1, 12);
            send_held("drain fill 1", good_wire(1504), -1, 12);
            for (unsigned index = 0; index < 103; index++) hold_burst("drain hold " + std::to_string(index), index);
            resume_after_queue();
            for (unsigned index = 0; index < 60; index++) {
              send_burst("drain runt " + std::to_string(index), random_frame(2), 1, -1, now, true, -1, 1);
              rx_expected.back().may_overflow = true;
            }
            for (unsigned index = 0; index < 40; index++) {
              send_burst("drain 64 bytes " + std::to_string(index), good_wire(64), 7, -1, now, true);
              rx_expected.back().may_overflow = true;
            }
            rx_phase = 7;
          } else if ((rx_phase == 6 || rx_phase == 7) && !rx_expected.empty() && now > hold_deadline) {
            check(false, "receive: frame '" + rx_expected.front().name + "' not received after the hold");
            std::printf("receive: %zu frames not received after the hold\n", rx_expected.size());
            rx_expected.clear();
            rx_collected.clear();
          } else if (rx_phase == 7 && rx_expected.empty()) {
            std::printf("mac_tb: receive reset in mid-frame\n");
            send_burst("before reset", with_fcs(random_frame(200)), 7, -1, now, true);
            send_burst("cut by reset", with_fcs(random_frame(800)), 7, -1, now, false);
            rx_reset_from_cycle = rx_cycle + phy_queue.size() - 400;
            rx_reset_until_cycle = rx_reset_from_cycle + 20;
            for (int index = 0; index < 10; index++) phy_queue.push_back({false, false, 0});
            send_burst("after reset", with_fcs(random_frame(300)), 7, -1, now, true);
            rx_phase = 8;
          } else if (rx_phase == 8 && rx_expected.empty()) {
            std::printf("mac_tb: receive side reset from the core\n");
            send_burst("cut by core reset", with_fcs(random_frame(900)), 7, -1, now, false);
            core_reset_from = now + 240 * RX_PERIOD;
            core_reset_until = core_reset_from + 60 * CORE_PERIOD;
            for (int index = 0; index < 200; index++) phy_queue.push_back({false, false, 0});
            send_burst("after core reset", with_fcs(random_frame(120)), 7, -1, now, true);
            rx_phase = 9;
          } else if (rx_phase >= 10 && release_case == 0 && !rx_expected.empty() && now > release_deadline) {
            check(false, "receive: frame '" + rx_expected.front().name + "' not received");
            rx_expected.clear();
          } else if (rx_phase == 9 && rx_expected.empty()) {
            start_release_case(1, "with RX_DV low, SFD in the first cycle after it");
            rx_phase = 10;
          } else if (rx_phase == 10 && release_case == 0 && rx_expected.empty()) {
            start_release_case(2, "in a preamble, SFD in the first cycle after it");
            rx_phase = 11;
          } else if (rx_phase == 11 && release_case == 0 && rx_expected.empty()) {
            start_release_case(3, "in a preamble, SFD 5 cycles after it");
            rx_phase = 12;
          } else if (rx_phase == 12 && release_case == 0 && rx_expected.empty()) {
            start_release_case(4, "after the SFD of a frame");
            rx_phase = 13;
          } else if (rx_phase == 13 && release_case == 0 && rx_expected.empty()) {
            rx_done = true;
          }
        }
      }
    }

    if (core_next == now) {
      core_next += CORE_PERIOD / 2 + (dut->core_clock ? CORE_PERIOD % 2 : 0);
      bool rising = !dut->core_clock;
      bool offered = rising && dut->rx_word_valid;
      bool take = offered && dut->rx_word_ready;
      uint64_t taken = dut->rx_word;
      bool written = rising && dut->rx_store;
      uint64_t written_word = dut->rx_store_word;
      bool push = rising && dut->tx_word_valid && dut->tx_word_ready;
      bool held_before = dut->rx_held;
      dut->core_clock = !dut->core_clock;
      dut->eval();
      if (rising) {
        core_cycle++;
        bool core_reset = core_cycle < 10 || (now >= core_reset_from && now < core_reset_until);
        if (core_reset && !dut->core_reset && core_cycle >= 10) {
          std::printf("mac_tb: core reset\n");
          tx_cut_kind = 2;
          for (auto& expect : tx_expected) tx_lost.push_back(expect);
          tx_expected.clear();
          tx_cut_window_end = now + 1'000'000;
        }
        dut->core_reset = core_reset;

        // check the offer against the writes before this edge, then count this edge's write
        if (offered && !held_before) rx_check_offer(taken);
        if (take) rx_count_take(taken);
        if (take) rx_take_word(taken);
        if (written) rx_count_write(written_word);

        // a reset drops the partial frame and every frame that started before it
        if (dut->rx_held && !held_before && core_cycle > 20) {
          rx_collected.clear();
          while (!rx_expected.empty() && rx_expected.front().start_time < now) rx_expected.pop_front();
        }
        if (dut->rx_held) rx_collected.clear();
        if (dut->rx_held) rx_clear_counts();

        if (rx_reader_stalled && now >= rx_resume_at) rx_reader_stalled = false;
        dut->rx_word_ready = !rx_reader_stalled && chance(rx_ready_probability);

        // transmit writer
        if (push) {
          writer_index++;
          writer_idle = (writer_slow_after >= 0 && int(writer_index) >= writer_slow_after) ? 40 : pick(0, 1);
          if (writer_index == writer_words.size()) {
            writer_words.clear();
            writer_index = 0;
            writer_idle = pick(0, 30);
          }
        }
        if (dut->tx_held) {
          if (!writer_words.empty()) writer_abandoned = true;
          writer_words.clear();
          writer_index = 0;
          writer_resume_at = now + 2'000'000;
        }
        if (writer_words.empty() && !dut->tx_held && now >= writer_resume_at && !tx_pending.empty()) {
          TxFrame frame = tx_pending.front();
          tx_pending.pop_front();
          size_t words = (frame.data.size() + 3) / 4;
          size_t corrupt_word = frame.corrupt ? pick(0, unsigned(words - 1)) : words;
          for (size_t word = 0; word < words; word++) {
            size_t count = std::min<size_t>(4, frame.data.size() - 4 * word);
            uint64_t value = data_word(frame.data, 4 * word, count) & 0x3FFFFFFFFull;
            if (word + 1 == words) value |= 1ull << 35;
            if (word == corrupt_word) value |= 1ull << 34;
            writer_words.push_back(value);
          }
          writer_slow_after = frame.slow_after;
          tx_expected.push_back(expect_for(frame, "transmit " + std::to_string(tx_frame_number++)));
        }
        if (!writer_words.empty() && writer_idle > 0) writer_idle--;
        dut->tx_word_valid = !writer_words.empty() && writer_idle == 0 && !dut->tx_held;
        dut->tx_word = writer_words.empty() ? 0 : writer_words[writer_index];
        dut->eval();
      }
    }

    if (tx_next == now) {
      tx_next += TX_PERIOD / 2;
      bool rising = !dut->tx_clock;
      unsigned rise = dut->tx_rise, fall = dut->tx_fall;
      dut->tx_clock = !dut->tx_clock;
      dut->eval();
      if (rising) {
        tx_cycle++;
        bool tx_reset = tx_cycle < 30 || (tx_cycle >= tx_reset_from_cycle && tx_cycle < tx_reset_until_cycle);
        if (tx_reset && !dut->tx_reset && tx_cycle >= 30) {
          std::printf("mac_tb: transmit reset\n");
          tx_cut_kind = 1;
          for (auto& expect : tx_expected) tx_lost.push_back(expect);
          tx_expected.clear();
          tx_cut_window_end = now + 1'000'000;
        }
        dut->tx_reset = tx_reset;

        // decode the wire
        bool enable = (rise >> 4) & 1;
        check(((fall >> 4) & 1) == enable, "transmit: TX_ER never asserted");
        uint8_t byte = uint8_t((rise & 0xF) | ((fall & 0xF) << 4));
        if (enable) {
          if (!tx_in_frame) {
            if (tx_idle_cycles < 12) tx_short_gaps++;
            tx_in_frame = true;
            tx_frame_start = now;
            tx_wire.clear();
          }
          tx_wire.push_back(byte);
        } else {
          check(byte == 0, "transmit: TXD is zero between frames");
          if (tx_in_frame) {
            tx_in_frame = false;
            tx_idle_cycles = 0;
            tx_frame_done(tx_wire, tx_frame_start);
          }
          tx_idle_cycles++;
        }

        // transmit phases
        if (tx_pending.empty() && writer_words.empty() && tx_expected.empty() && !tx_in_frame &&
            tx_idle_cycles > 50) {
          if (tx_phase == 0) {
            std::printf("mac_tb: transmit underrun from a slow writer\n");
            queue_tx_frame({random_frame(400), false, 12});
            for (int index = 0; index < 5; index++) queue_tx_frame({random_frame(pick(1, 300)), false, -1});
            tx_phase = 1;
          } else if (tx_phase == 1) {
            std::printf("mac_tb: transmit reset in mid-frame\n");
            for (int index = 0; index < 6; index++) queue_tx_frame({random_frame(1000), false, -1});
            tx_reset_from_cycle = tx_cycle + 400;
            tx_reset_until_cycle = tx_reset_from_cycle + 300;
            tx_phase = 2;
          } else if (tx_phase == 2 && tx_cycle > tx_reset_until_cycle + 100 && rx_done) {
            // Wait for the receive phases, because a core reset also empties the receive FIFO.
            std::printf("mac_tb: transmit side reset from the core in mid-frame\n");
            for (int index = 0; index < 4; index++) queue_tx_frame({random_frame(1000), false, -1});
            core_reset_from = now + 500 * TX_PERIOD;
            core_reset_until = core_reset_from + 60 * CORE_PERIOD;
            tx_phase = 3;
          } else if (tx_phase == 3 && now > core_reset_until + 1'000'000) {
            std::printf("mac_tb: transmit frames after the resets\n");
            for (int index = 0; index < 20; index++) queue_tx_frame({random_frame(pick(1, 200)), chance(0.2), -1});
            tx_phase = 4;
          } else if (tx_phase == 4 && rx_phase >= 9) {
            tx_done = true;
          }
        }
      }
    }
  }

  std::printf("mac_tb: receive %u frames checked, %u as a status word alone, %u with overflow\n", rx_frames_checked,
              rx_alone_frames, rx_overflow_frames);
  std::printf("mac_tb: receive %u data words offered, %u before their frame was shown\n", rx_offers_checked,
              rx_early_offers);
  std::printf("mac_tb: transmit %u frames checked, %u cut, %u short gaps, writer abandoned %d\n", tx_frames_checked,
              tx_cut_frames, tx_short_gaps, int(writer_abandoned));
  check(rx_done && tx_done, "every phase finished before the time limit");
  check(rx_expected.empty(), "receive: every expected frame arrived");
  check(rx_overflow_frames == rx_overflow_expected && rx_overflow_expected >= 2,
        "receive: the stalled reader caused every planned overflow");
  check(rx_alone_frames == rx_alone_expected && rx_alone_expected > 0,
        "receive: every frame without 15 stored words came as a status word alone");
  check(rx_offers_checked > 0, "receive: the show rule was checked");
  std::printf("mac_tb: receive %u owed overflow words, %u expected; frames near a drain %u owed, %u whole\n",
              rx_owed_frames, rx_owed_expected, rx_may_owed, rx_may_whole);
  check(rx_owed_frames == rx_owed_expected && rx_owed_expected >= 420,
        "receive: every frame owed in a hold came as one overflow status word");
  check(rx_may_owed > 0 && rx_may_whole > 0, "receive: frames arrived both while words were owed and after");
  check(tx_short_gaps == 0, "transmit: every gap is at least 12 bytes");
  std::printf("mac_tb: transmit cuts by underrun %u, transmit reset %u, core reset %u\n", tx_cuts_by_kind[0],
              tx_cuts_by_kind[1], tx_cuts_by_kind[2]);
  check(tx_cuts_by_kind[0] >= 1 && tx_cuts_by_kind[1] >= 1 && tx_cuts_by_kind[2] >= 1,
        "transmit: underrun, transmit reset and core reset each cut a frame");
  check(rx_frames_checked > 200 && tx_frames_checked > 180, "enough frames checked");
  dut->final();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
