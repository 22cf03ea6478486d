// Prediction, frame matching and leg accounting
#include <algorithm>
#include <cstdio>
#include <sstream>

#include "bench.h"

namespace bench {

namespace {

constexpr unsigned kPrintedFailures = 40;

std::string hex(const Bytes& bytes, size_t limit = 96) {
  std::string text;
  char digits[4];
  for (size_t index = 0; index < bytes.size() && index < limit; index++) {
    std::snprintf(digits, sizeof digits, "%02x", bytes[index]);
    text += digits;
  }
  if (bytes.size() > limit)
    text += "...";
  return text;
}

size_t first_difference(const Bytes& left, const Bytes& right) {
  size_t index = 0;
  while (index < left.size() && index < right.size() && left[index] == right[index])
    index++;
  return index;
}

std::string counter_label(unsigned kind, unsigned index) {
  return router::counter_name(static_cast<router::CounterKind>(kind)) + "[" + std::to_string(index) + "]";
}

}  // namespace

bool Tally::check(bool condition, const std::string& what) {
  if (condition) {
    passed_++;
    return true;
  }
  failed_++;
  if (printed_++ < kPrintedFailures)
    std::printf("FAIL: %s\n", what.c_str());
  else if (printed_ == kPrintedFailures + 1)
    std::printf("FAIL: further failures are counted but not printed\n");
  std::fflush(stdout);
  return false;
}

void Tally::note(const std::string& what) {
  std::printf("tb_top: %s\n", what.c_str());
  std::fflush(stdout);
}

namespace {

// a frame is handled within this time of its end, lookup queue included (Specification, section Buffer reserve)
constexpr double kHandled = 2.0e6;
// The hand-off answers a control frame within 751 ns of its end (Specification, section Buffer reserve).
constexpr double kDecide = 1.0e6;
// one policer tick, 5,625 core cycles
constexpr double kTick = 62.5e6;
// Settings take effect at the next tick, and the mark that names them follows their three writes.
constexpr double kSettingLead = 5.0e6;
// a transmit FIFO of 512 words holds at most 2,048 bytes of copies, which leave in 21.5 us at line rate
constexpr double kFifoDrain = 22.0e6;
// complete copies that a transmit FIFO can lose in one reset, 2,048 bytes of 64-byte copies
constexpr unsigned kFifoCopies = 32;
// one core cycle, in which the walker returns at most one cell
constexpr double kCoreCycle = 1.0e6 / 90.0;
// A receive FIFO that an SRAM hold left full has room for a frame again within this time of the
// release: the parser's waiting lookup is granted behind at most seven others (7 x 7.6 core cycles)
// and the parser then reads the next frame's 16 words, 0.8 us in all, here with a wide margin.
constexpr double kFifoRecovery = 5.0e6;

// a copy's IPv4 header checksum against a full recomputation, independent of the model's incremental update
bool copy_checksum_ok(const Bytes& frame) {
  size_t ip = ip_offset(frame);
  if (frame.size() < ip + 20 || frame[ip] >> 4 != 4)
    return false;
  size_t header = 4u * (frame[ip] & 0xF);
  if (header < 20 || frame.size() < ip + header)
    return false;
  uint16_t stored = uint16_t(frame[ip + 10] << 8 | frame[ip + 11]);
  return router::ipv4_checksum(&frame[ip], header) == stored;
}

bool overlaps(double first_start, double first_end, double second_start, double second_end) {
  return first_start <= second_end && second_start <= first_end;
}

}  // namespace

std::string watch_fault(const Watch& watch, const std::vector<WatchSample>& samples) {
  char text[240];
  if (samples.empty())
    return "no read was made";
  for (const WatchSample& sample : samples) {
    unsigned value = sample.value & watch.mask;
    if (value < watch.low || value > watch.high) {
      std::snprintf(text, sizeof text, "reads %u at %.3f us, outside %u to %u", value, sample.start / 1.0e6,
                    watch.low, watch.high);
      return text;
    }
  }
  if (watch.reach >= 0 && std::none_of(samples.begin(), samples.end(), [&watch](const WatchSample& sample) {
        return int(sample.value & watch.mask) <= watch.reach;
      })) {
    std::snprintf(text, sizeof text, "never reads %d or less", watch.reach);
    return text;
  }
  if (watch.fall_step < 0)
    return "";

  // The walker returns at most one cell per core cycle, and a chain's charge comes back after its last
  // cell, so a fall may lead the walker by one chain. Each read is taken somewhere within its access.
  double worst = 0;
  size_t from = 0, to = 0;
  for (size_t first = 0; first < samples.size(); first++) {
    for (size_t later = first + 1; later < samples.size(); later++) {
      double fall = double(samples[first].value & watch.mask) - double(samples[later].value & watch.mask);
      double allowed = (samples[later].end - samples[first].start) / kCoreCycle + watch.fall_step;
      if (fall - allowed > worst) {
        worst = fall - allowed;
        from = first;
        to = later;
      }
    }
  }
  if (worst > 0) {
    std::snprintf(text, sizeof text, "falls from %u at %.3f us to %u at %.3f us, %.0f cells faster than the walker",
                  samples[from].value & watch.mask, samples[from].start / 1.0e6, samples[to].value & watch.mask,
                  samples[to].end / 1.0e6, worst);
    return text;
  }
  return "";
}

void Scoreboard::offer(unsigned port, uint32_t sequence, const Bytes& frame, const router::RxFlags& flags,
                       bool planted, double now) {
  PacketKey key = key_of(port, sequence);

  // the loop-back image returns every frame unchanged on its own port
  if (loopback_) {
    loopback_expected_[key] = planted;
    loopback_frames_[key] = frame;
    loopback_pending_[port].push_back(sequence);
    return;
  }

  Packet packet;
  packet.ingress = port;
  packet.sequence = sequence;
  packet.offered_at = now;
  packet.frame = frame;
  packet.planted = planted;
  packet.parse = router::parse_frame(frame, flags, uint16_t(model_.port_control(port) >> 4), model_.punt_control(port));
  packets_[key] = packet;
}

void Scoreboard::received(unsigned port, uint32_t sequence, double end_time) {
  auto packet = packets_.find(key_of(port, sequence));
  if (packet != packets_.end())
    packet->second.end_time = end_time;
}

void Scoreboard::word_taken(unsigned port, const std::vector<uint8_t>& interfaces, bool flushed) {
  if (port >= kPorts)
    return;
  words_taken_[port]++;
  last_word_sent_[port] = !flushed;
  if (!flushed) {
    for (uint8_t leg : interfaces)
      taken_[port].push_back(TakenCopy{words_taken_[port], leg});
  }
}

// A link that goes down in the middle of a word flushes the copies of it that the reader has not
// started, which are the last ones taken.
void Scoreboard::copy_flushed(unsigned port, uint8_t interface) {
  if (port >= kPorts || !last_word_sent_[port])
    return;
  std::deque<TakenCopy>& taken = taken_[port];
  for (auto copy = taken.rbegin(); copy != taken.rend() && copy->word == words_taken_[port]; ++copy) {
    if (copy->leg == interface) {
      taken.erase(std::next(copy).base());
      return;
    }
  }
}

size_t Scoreboard::record_written(const router::RecordTable& table, double now) {
  records_.push_back(RecordVersion{now, 1e300, table, records_.back().outer, records_.back().outer_tpid});
  return records_.size() - 1;
}

size_t Scoreboard::record_written(const router::RecordTable& table, const OuterTable& outer, uint16_t outer_tpid,
                                  double now) {
  records_.push_back(RecordVersion{now, 1e300, table, outer, outer_tpid});
  return records_.size() - 1;
}

size_t Scoreboard::bucket_written(uint16_t bucket, const std::array<router::Word72, router::kEntryWords>& words,
                                  double now) {
  BucketVersion version;
  version.bucket = bucket;
  version.written = now;
  version.words = words;
  buckets_.push_back(version);
  return buckets_.size() - 1;
}

size_t Scoreboard::open_window(Disturbance kind, int port, double now) {
  Window window;
  window.kind = kind;
  window.port = port;
  window.start = now;
  windows_.push_back(window);
  return windows_.size() - 1;
}

void Scoreboard::abort_frame(unsigned port, uint32_t sequence, bool exact) {
  auto packet = packets_.find(key_of(port, sequence));
  if (!tally_.check(packet != packets_.end(), "aborted frame " + std::to_string(sequence) + " of port " +
                                                  std::to_string(port) + " was never offered"))
    return;
  packet->second.aborted = exact ? 1 : 2;
  tally_.note("port " + std::to_string(port) + " frame " + std::to_string(sequence) +
              (exact ? " must be aborted" : " may be aborted or lost"));
}

// A frame whose SFD the testbench placed at a receive reset release. From the release on it is
// received normally, and before it the frame is ignored uncounted.
void Scoreboard::place_frame(unsigned port, uint32_t sequence, bool received) {
  auto packet = packets_.find(key_of(port, sequence));
  std::string name = "port " + std::to_string(port) + " frame " + std::to_string(sequence);
  if (!tally_.check(packet != packets_.end() && !packet->second.resolved,
                    "placed " + name + " was never offered or has already been resolved"))
    return;
  packet->second.placed = received ? 1 : 2;
  tally_.note(name + (received ? " must be received" : " must be ignored"));
}

size_t Scoreboard::frame_length(unsigned port, uint32_t sequence) const {
  auto packet = packets_.find(key_of(port, sequence));
  return packet == packets_.end() ? 0 : packet->second.frame.size();
}

// Bits flipped in the cell row that holds a frame's marker, numbered as in the row (data 0 to 255,
// check byte of quarter q at 256 + 8q). The marker of an untagged frame with a 20-byte header sits
// at byte 2 of the second row. Every copy reads the row once.
bool Scoreboard::damage_row(unsigned port, uint32_t sequence, const std::vector<unsigned>& bits) {
  std::string name = "port " + std::to_string(port) + " frame " + std::to_string(sequence);
  auto found = packets_.find(key_of(port, sequence));
  if (!tally_.check(found != packets_.end() && !found->second.resolved,
                    "row error planted in " + name + ", which was never offered or has already left"))
    return false;
  Packet& packet = found->second;
  Bytes stored = packet.frame;
  stored.resize(stored.size() - router::kFcsBytes);
  size_t ip = stored[12] == 0x81 && stored[13] == 0x00 ? 18 : 14;
  size_t row = ip + 4u * (stored[ip] & 0xF) - 2;
  if (!tally_.check(row % 32 == 0, "marker of " + name + " is not at byte 2 of a row"))
    return false;

  std::array<unsigned, 4> flips{};
  for (unsigned bit : bits)
    flips.at(bit < 256 ? bit / 64 : (bit - 256) / 8)++;
  packet.damaged = stored;
  for (unsigned bit : bits) {
    if (bit < 256 && flips[bit / 64] == 2 && row + bit / 8 < stored.size())
      packet.damaged[row + bit / 8] ^= uint8_t(1u << (bit % 8));
  }
  for (unsigned count : flips) {
    tally_.check(count <= 2, name + ": more than two flips in one quarter have no predicted outcome");
    packet.corrected_quarters += count == 1;
    packet.uncorrectable_quarters += count == 2;
  }
  return true;
}

// a core reset clears every counter, so only what is handled after it can be compared
void Scoreboard::wipe(double now) {
  wiped_at_ = now;
  for (auto& interfaces : taken_)
    interfaces.clear();
  sent_.fill(0);
  sent_bytes_.fill(0);
  frames_out_.fill(0);
  bytes_out_.fill(0);
  cut_out_.fill(0);
  corrupted_out_.fill(0);
  buffer_corrected_ = 0;
  buffer_uncorrectable_ = 0;
  inject_out_.fill(0);
  inject_cut_.fill(0);

  // the reset puts every policer back to its reset setting until the host writes it again
  for (auto& settings : punt_settings_)
    settings.push_back(PuntSetting{now, router::kPuntRateReset, router::kPuntBurstReset});
}

unsigned Scoreboard::tx_resets() const {
  unsigned count = 0;
  for (const Window& window : windows_)
    count += window.kind == Disturbance::tx_reset && window.start >= wiped_at_;
  return count;
}

// one prediction of a frame against one bucket image and one record set
Outcome Scoreboard::predict(const Packet& packet, const std::array<router::Word72, router::kEntryWords>& words,
                            const RecordVersion& version, const std::string& label) const {
  const router::RecordTable& records = version.table;
  Outcome outcome;
  outcome.label = label;
  const router::ParseResult& parse = packet.parse;
  unsigned port = packet.ingress;
  auto add = [&outcome](router::CounterKind kind, unsigned index, uint64_t amount) {
    if (amount)
      outcome.counts[{unsigned(kind), index}] += amount;
  };
  if (parse.mac_good) {
    add(router::CounterKind::rx_good, port, 1);
    add(router::CounterKind::rx_bytes, port, packet.frame.size());
  }
  if (!parse.accepted) {
    add(parse.reason, port, 1);
    return outcome;
  }
  router::LookupResult lookup = router::decode_entry(parse.key, words, uint8_t(port), parse.vlan);
  add(router::CounterKind::sram_corrected, 0, lookup.corrected_words);
  switch (lookup.outcome) {
    case router::LookupOutcome::miss: add(router::CounterKind::lookup_miss, port, 1); return outcome;
    case router::LookupOutcome::uncorrectable: add(router::CounterKind::lookup_uncorrectable, port, 1); return outcome;
    case router::LookupOutcome::rpf_fail: add(router::CounterKind::rpf_fail, port, 1); return outcome;
    case router::LookupOutcome::hit: break;
  }

  // legs against one record set, each survivor one copy in slot order
  router::PacketFacts facts;
  facts.arrival_port = uint8_t(port);
  facts.arrival_vlan = parse.vlan;
  facts.ttl = parse.ttl;
  facts.ip_length = parse.ip_length;
  facts.scope_zone = lookup.control.scope_zone;
  std::vector<router::LegDecision> decisions = router::evaluate_legs(lookup.legs, records, facts);
  Bytes stored(packet.frame.begin(), packet.frame.end() - router::kFcsBytes);
  if (packet.uncorrectable_quarters)
    stored = packet.damaged;
  for (const router::LegDecision& decision : decisions) {
    outcome.offered.push_back(decision.leg);
    if (decision.rule != router::PruneRule::none) {
      add(router::prune_counter(decision.rule), decision.leg, 1);
      continue;
    }
    ExpectedCopy copy;
    copy.port = decision.port & 7;
    copy.leg = decision.leg;
    copy.frame = router::rewrite_copy(stored, parse.tagged, records[decision.leg], version.outer[decision.leg],
                                      version.outer_tpid, packet.uncorrectable_quarters > 0);
    copy.outer_tpid = version.outer[decision.leg].push ? version.outer_tpid : 0;
    outcome.copies.push_back(copy);
  }
  return outcome;
}

// every way the design may have handled the frame, given the table changes and disturbances near its end
void Scoreboard::resolve(Packet& packet) {
  if (packet.resolved)
    return;
  packet.resolved = true;
  double end = packet.end_time >= 0 ? packet.end_time : packet.offered_at;
  double start = end - double(packet.frame.size() + 8) * 8000.0;
  unsigned port = packet.ingress;

  // a frame aborted by a receive reset counts there and nowhere else
  if (packet.aborted) {
    Outcome aborted;
    aborted.label = "aborted";
    aborted.counts[{unsigned(router::CounterKind::rx_aborted), port}] = 1;
    packet.outcomes.push_back(aborted);
    if (packet.aborted == 2)
      packet.outcomes.push_back(Outcome{"lost uncounted", {}, {}, {}, {}, true});
    return;
  }
  if (packet.placed == 2) {
    packet.outcomes.push_back(Outcome{"ignored, SFD before the release", {}, {}, {}, {}, true});
    return;
  }

  // a control frame is taken, policed or dropped at the hand-off, never looked up
  if (packet.parse.control) {
    for (router::PuntOutcome punt : {router::PuntOutcome::taken, router::PuntOutcome::policed,
                                     router::PuntOutcome::dropped}) {
      Outcome outcome;
      outcome.label = "punt " + router::punt_outcome_name(punt);
      outcome.counts[{unsigned(router::CounterKind::rx_good), port}] = 1;
      outcome.counts[{unsigned(router::CounterKind::rx_bytes), port}] = packet.frame.size();
      outcome.counts[{unsigned(router::punt_counter(punt)), port}] = 1;
      packet.outcomes.push_back(outcome);
    }
  }

  // record sets that may have been active while the frame was evaluated
  std::vector<size_t> record_sets;
  for (size_t version = 0; version < records_.size(); version++) {
    double until = version + 1 < records_.size() ? records_[version + 1].done : 1e300;
    if (overlaps(end, end + kHandled, records_[version].written, until))
      record_sets.push_back(version);
  }
  if (record_sets.empty())
    record_sets.push_back(records_.size() - 1);

  // bucket images that the lookup may have read
  std::vector<std::array<router::Word72, router::kEntryWords>> images;
  std::vector<std::string> image_labels;
  if (packet.parse.accepted) {
    uint16_t bucket = router::bucket_of(packet.parse.key,
                                        model_.displacement(router::hash_h2(packet.parse.key)));
    std::array<router::Word72, router::kEntryWords> installed;
    for (unsigned word = 0; word < router::kEntryWords; word++)
      installed[word] = model_.read_sram(router::sram_address(bucket, word));
    std::vector<size_t> changes;
    for (size_t version = 0; version < buckets_.size(); version++) {
      if (buckets_[version].bucket == bucket)
        changes.push_back(version);
    }
    double valid_from = -1e300;
    for (size_t change = 0; change <= changes.size(); change++) {
      double until = change < changes.size() ? buckets_[changes[change]].done : 1e300;
      if (overlaps(end, end + kHandled, valid_from, until)) {
        images.push_back(change == 0 ? installed : buckets_[changes[change - 1]].words);
        image_labels.push_back(change == 0 ? "installed entry" : "entry commit " + std::to_string(changes[change - 1]));
      }
      if (change < changes.size())
        valid_from = buckets_[changes[change]].written;
    }
    if (images.empty()) {
      images.push_back(changes.empty() ? installed : buckets_[changes.back()].words);
      image_labels.push_back("latest entry");
    }
  } else {
    images.resize(1);
    image_labels.push_back("");
  }

  for (size_t image = 0; image < images.size() && !packet.parse.control; image++) {
    for (size_t set : record_sets)
      packet.outcomes.push_back(predict(packet, images[image], records_[set],
                                        image_labels[image] + ", record set " + std::to_string(set)));
  }

  // disturbances near the frame add ways of losing it
  bool lost = false, missed = false, overflowed = false;
  for (const Window& window : windows_) {
    switch (window.kind) {
      case Disturbance::core_reset:
        // a frame that began before its port was enabled again may be ignored whole, however long
        lost |= overlaps(start, end + kHandled, window.start, window.end + kHandled);
        break;
      case Disturbance::sram_reset:
        missed |= overlaps(end, end + kHandled, window.start, window.end);
        break;
      case Disturbance::rx_reset:
        lost |= packet.placed == 0 && int(port) == window.port &&
                overlaps(start, end, window.start, window.end + 1.0e6);
        break;
      case Disturbance::rx_overflow:
        overflowed |= (window.port < 0 || int(port) == window.port) &&
                      overlaps(end, end, window.start, window.end + kFifoRecovery);
        break;
      default:
        break;
    }
  }
  if (missed && packet.parse.accepted) {
    Outcome miss;
    miss.label = "missed in an SRAM reset";
    if (packet.parse.mac_good) {
      miss.counts[{unsigned(router::CounterKind::rx_good), port}] = 1;
      miss.counts[{unsigned(router::CounterKind::rx_bytes), port}] = packet.frame.size();
    }
    miss.counts[{unsigned(router::CounterKind::lookup_miss), port}] = 1;
    packet.outcomes.push_back(miss);
  }
  if (lost)
    packet.outcomes.push_back(Outcome{"lost in a reset", {}, {}, {}, {}, true});

  // a frame that met a full receive FIFO counts there and nowhere else
  if (overflowed) {
    Outcome overflow;
    overflow.label = "dropped by a full receive FIFO";
    overflow.counts[{unsigned(router::CounterKind::rx_overflow), port}] = 1;
    packet.outcomes.push_back(overflow);
  }
}

// mark the first open copy for the port that begins with the bytes of a cut frame, in every outcome
bool Scoreboard::close_cut_copy(Packet& packet, unsigned port, const Bytes& prefix) {
  bool matched = false;
  for (Outcome& outcome : packet.outcomes) {
    for (ExpectedCopy& copy : outcome.copies) {
      if (!copy.seen && copy.port == port && copy.frame.size() > prefix.size() &&
          std::equal(prefix.begin(), prefix.end(), copy.frame.begin())) {
        copy.seen = true;
        matched = true;
        break;
      }
    }
  }
  return matched;
}

bool Scoreboard::cut_allowed(unsigned port, const TxFrame& frame, Disturbance& cause) {
  for (Window& window : windows_) {
    if (window.kind != Disturbance::tx_reset && window.kind != Disturbance::core_reset)
      continue;
    if (frame.end < window.start || frame.end > window.start + 1.0e6 || window.cuts_seen[port] > 0)
      continue;
    window.cuts_seen[port]++;
    cause = window.kind;
    return true;
  }
  return false;
}

void Scoreboard::check_wire(unsigned port, const TxFrame& frame, bool expect_good_fcs) {
  std::string where = "port " + std::to_string(port) + " frame at " + std::to_string(frame.start / 1000.0) + " ns";
  tally_.check(frame.preamble_ok, where + ": preamble of " + std::to_string(frame.preamble) +
                                      " bytes is not seven 0x55 and 0xD5");
  tally_.check(frame.gap >= kLineGap, where + ": gap of " + std::to_string(frame.gap) + " cycles before it");
  tally_.check(!frame.tx_error, where + ": TX_ER asserted");
  tally_.check(!frame.idle_data, where + ": TXD not zero while TX_EN low before it");
  if (expect_good_fcs)
    tally_.check(router::fcs_ok(frame.bytes), where + ": bad FCS, " + hex(frame.bytes));
  tally_.check(frame.bytes.size() >= router::kFrameMin && frame.bytes.size() <= kCopyMax,
               where + ": length " + std::to_string(frame.bytes.size()));
}

void Scoreboard::loopback_frame(unsigned port, const TxFrame& frame, bool marked, unsigned ingress,
                                uint32_t sequence) {
  std::string where = "port " + std::to_string(port) + " frame at " + std::to_string(frame.start / 1000.0) + " ns";
  auto planted = marked ? loopback_expected_.find(key_of(ingress, sequence)) : loopback_expected_.end();
  if (!tally_.check(planted != loopback_expected_.end() && ingress == port,
                    where + ": returned frame not offered on this port, " + hex(frame.bytes)))
    return;
  std::deque<uint32_t>& queue = loopback_pending_[port];
  while (!queue.empty() && queue.front() != sequence)
    queue.pop_front();
  if (!queue.empty())
    queue.pop_front();
  const Bytes& sent = loopback_frames_[key_of(ingress, sequence)];
  bool clean = frame.preamble_ok && frame.gap >= kLineGap && !frame.tx_error && !frame.idle_data &&
               router::fcs_ok(frame.bytes) && frame.bytes == sent;
  if (planted->second) {
    tally_.check(!clean, where + ": planted fault was not flagged by the monitor");
  } else {
    check_wire(port, frame, true);
    tally_.check(frame.bytes == sent, where + ": bytes differ from those sent");
  }
  loopback_expected_.erase(planted);
}

void Scoreboard::transmitted(unsigned port, const TxFrame& frame) {
  std::string where = "port " + std::to_string(port) + " frame at " + std::to_string(frame.start / 1000.0) + " ns";
  unsigned ingress = 0;
  uint32_t sequence = 0;
  bool marked = find_marker(frame.bytes, ingress, sequence);
  if (loopback_) {
    frames_out_[port]++;
    loopback_frame(port, frame, marked, ingress, sequence);
    return;
  }

  // a frame cut by a transmit or core reset ends without a valid FCS, once per port and reset
  // a copy of a frame with an uncorrectable cell row leaves whole with its FCS inverted
  bool corrupted = false;
  if (marked && frame.preamble_ok && frame.bytes.size() > router::kFcsBytes) {
    auto damaged = packets_.find(key_of(ingress, sequence));
    Bytes inverted = frame.bytes;
    for (size_t index = inverted.size() - router::kFcsBytes; index < inverted.size(); index++)
      inverted[index] = uint8_t(~inverted[index]);
    corrupted = damaged != packets_.end() && damaged->second.uncorrectable_quarters && router::fcs_ok(inverted);
  }

  bool whole = corrupted || (frame.preamble_ok && router::fcs_ok(frame.bytes));
  if (whole && !marked && inject_match(port, frame, true)) {
    check_wire(port, frame, true);
    last_start_[port] = frame.start;
    return;
  }
  if (!whole) {
    Disturbance cause = Disturbance::tx_reset;
    if (!tally_.check(cut_allowed(port, frame, cause), where + ": cut or bad frame outside a reset, " + hex(frame.bytes)))
      return;
    tally_.check(frame.gap >= kLineGap && !frame.tx_error && !frame.idle_data,
                 where + ": cut frame breaks the gap or idle rules");

    // A copy cut by a core reset had its first word counted before the reset cleared the counters,
    // even when its preamble left after the wipe mark, which precedes the reset by the host write.
    if (frame.start >= wiped_at_ && cause == Disturbance::tx_reset)
      cut_out_[port]++;
    if (!taken_[port].empty())
      taken_[port].pop_front();
    tally_.note(where + ": frame cut after " + std::to_string(frame.bytes.size()) + " bytes");

    // The bytes before the cut, less four for the inverted FCS that a core reset appends, are a predicted
    // copy's. Look for the marker in those bytes only, because an FCS byte read as part of it names
    // another frame.
    if (frame.bytes.size() <= 4)
      return;
    if (inject_match(port, frame, false))
      return;
    Bytes prefix(frame.bytes.begin(), frame.bytes.end() - 4);
    unsigned cut_ingress = 0;
    uint32_t cut_sequence = 0;
    if (!find_marker(prefix, cut_ingress, cut_sequence)) {
      unnamed_cuts_.push_back(CutCopy{port, frame.start, prefix, where});
      return;
    }
    std::string named = "port " + std::to_string(cut_ingress) + " frame " + std::to_string(cut_sequence);
    auto found = packets_.find(key_of(cut_ingress, cut_sequence));
    if (!tally_.check(found != packets_.end(), where + ": cut frame names " + named + ", which was never offered"))
      return;
    resolve(found->second);
    tally_.check(close_cut_copy(found->second, port, prefix),
                 where + ": cut frame is not the start of a predicted copy of " + named);
    return;
  }

  check_wire(port, frame, !corrupted);
  if (!corrupted)
    tally_.check(copy_checksum_ok(frame.bytes), where + ": IPv4 header checksum differs from a full recomputation, " +
                                                    hex(frame.bytes));
  if (frame.start >= wiped_at_) {
    corrupted_out_[port] += corrupted;
    frames_out_[port]++;
    bytes_out_[port] += frame.bytes.size();
  }
  if (shortest_copy_[port] == 0 || frame.bytes.size() < shortest_copy_[port])
    shortest_copy_[port] = frame.bytes.size();
  longest_copy_[port] = std::max(longest_copy_[port], frame.bytes.size());
  if (frames_out_[port] == 1)
    first_start_[port] = frame.start;
  else
    max_gap_[port] = std::max(max_gap_[port], frame.gap);
  last_start_[port] = frame.start;

  // no copy leaves a port whose link has been down for longer than its FIFO takes to empty
  for (const Window& window : windows_) {
    if (window.kind == Disturbance::link_down && int(port) == window.port)
      tally_.check(!(frame.start > window.start + kFifoDrain && frame.start < window.end),
                   where + ": copy left " + std::to_string((frame.start - window.start) / 1.0e6) +
                       " us after the link went down");
  }

  if (!tally_.check(marked, where + ": no testbench marker, " + hex(frame.bytes)))
    return;
  auto found = packets_.find(key_of(ingress, sequence));
  if (!tally_.check(found != packets_.end(), where + ": copy of port " + std::to_string(ingress) + " frame " +
                                                  std::to_string(sequence) + " that was never offered"))
    return;
  Packet& packet = found->second;
  resolve(packet);

  // copies of one ingress port leave each port in frame order
  int64_t& last = last_sequence_[port][ingress];
  tally_.check(int64_t(sequence) + 1 >= last, where + ": copy of port " + std::to_string(ingress) + " frame " +
                                                  std::to_string(sequence) + " after one of frame " +
                                                  std::to_string(last - 1));
  last = std::max(last, int64_t(sequence) + 1);

  // Identical copies of one frame can go to several interfaces of the port. The reader's words name
  // the interface of every copy in the order they leave, so take this copy's interface from them,
  // passing over copies that were taken but never left whole (flushed, cut or lost in a reset).
  std::set<uint8_t> candidates;
  for (const Outcome& outcome : packet.outcomes) {
    if (!outcome.possible)
      continue;
    for (size_t slot = outcome.cursor[port]; slot < outcome.copies.size(); slot++) {
      const ExpectedCopy& copy = outcome.copies[slot];
      if (copy.port == port && !copy.seen && copy.frame == frame.bytes)
        candidates.insert(copy.leg);
    }
  }
  int named = -1;
  std::deque<TakenCopy>& taken = taken_[port];
  auto next = std::find_if(taken.begin(), taken.end(),
                           [&candidates](const TakenCopy& copy) { return candidates.count(copy.leg); });
  if (next != taken.end()) {
    named = next->leg;
    taken.erase(taken.begin(), next + 1);
  }

  // within a frame, copies leave in slot order, and every outcome that cannot show this copy is ruled out
  bool any = false;
  const ExpectedCopy* nearest = nullptr;
  std::vector<size_t> matches(packet.outcomes.size(), SIZE_MAX);
  for (size_t index = 0; index < packet.outcomes.size(); index++) {
    Outcome& outcome = packet.outcomes[index];
    if (!outcome.possible)
      continue;
    for (size_t slot = outcome.cursor[port]; slot < outcome.copies.size(); slot++) {
      ExpectedCopy& copy = outcome.copies[slot];
      if (copy.port != port || copy.seen)
        continue;
      if (!nearest)
        nearest = &copy;
      if (copy.frame == frame.bytes && matches[index] == SIZE_MAX)
        matches[index] = slot;
      if (copy.frame == frame.bytes && (named < 0 || copy.leg == named)) {
        matches[index] = slot;
        any = true;
        break;
      }
    }
    any |= matches[index] != SIZE_MAX;
  }
  if (!any) {
    std::string detail = nearest ? ", expected leg " + std::to_string(nearest->leg) + " differs at byte " +
                                       std::to_string(first_difference(nearest->frame, frame.bytes)) +
                                       "\n  got      " + hex(frame.bytes) + "\n  expected " + hex(nearest->frame)
                                 : ", no open copy left";
    tally_.check(false, where + ": copy of port " + std::to_string(ingress) + " frame " + std::to_string(sequence) +
                            " matches no predicted copy" + detail);
    return;
  }
  uint8_t leg = 0;
  uint16_t outer_tpid = 0;
  for (size_t index = 0; index < packet.outcomes.size(); index++) {
    Outcome& outcome = packet.outcomes[index];
    if (matches[index] == SIZE_MAX) {
      outcome.possible = false;
      continue;
    }
    ExpectedCopy& copy = outcome.copies[matches[index]];
    copy.seen = true;
    outcome.cursor[port] = matches[index] + 1;
    leg = copy.leg;
    outer_tpid = copy.outer_tpid;
  }
  seen_tpid_[{leg, outer_tpid}]++;
  packet.seen++;
  if (frame.start >= wiped_at_) {
    sent_[leg]++;
    sent_bytes_[leg] += frame.bytes.size();
    buffer_corrected_ += packet.corrected_quarters;
    buffer_uncorrectable_ += packet.uncorrectable_quarters;
  }
  tally_.check(true, where + ": matched");

  // latency from the last bit in to the first preamble bit out
  if (packet.end_time >= 0) {
    double latency = frame.start - packet.end_time;
    latency_max_[port] = std::max(latency_max_[port], latency);
    latency_samples_[port]++;
  }
}

void Scoreboard::drain() {
  for (auto& entry : packets_)
    resolve(entry.second);

  // match cut frames that lost their marker against every frame received before them
  for (const CutCopy& cut : unnamed_cuts_) {
    bool matched = false;
    for (auto& entry : packets_) {
      Packet& packet = entry.second;
      double end = packet.end_time >= 0 ? packet.end_time : packet.offered_at;
      if (end < cut.start && close_cut_copy(packet, cut.port, cut.prefix)) {
        matched = true;
        break;
      }
    }
    tally_.check(matched, cut.where + ": cut frame without a whole marker is not the start of any predicted copy, " +
                              hex(cut.prefix));
  }
  if (loopback_) {
    for (const auto& frame : loopback_expected_)
      tally_.check(false, "frame " + std::to_string(frame.first & 0xFFFFFFFF) + " of port " +
                              std::to_string(frame.first >> 32) + " never returned");
  }
}

unsigned Scoreboard::control_ended() const {
  unsigned count = 0;
  for (const auto& entry : packets_)
    count += entry.second.parse.control && entry.second.end_time >= 0;
  return count;
}

void Scoreboard::punt_config(unsigned port, unsigned rate, unsigned burst, double now) {
  std::vector<PuntSetting>& settings = punt_settings_.at(port);
  if (settings.empty() || settings.back().rate != rate || settings.back().burst != burst)
    settings.push_back(PuntSetting{now, rate, burst});
}

// One frame that the host read from the punt store, whole or up to a discard. It is named by its
// descriptor's port and the IP identification, which holds the frame's number, and every halfword
// read must equal the model's.
void Scoreboard::punt_read(const std::vector<uint16_t>& halfwords, bool whole, double start, double end) {
  char where[96];
  std::snprintf(where, sizeof where, "punt store read at %.3f us", start / 1.0e6);
  if (!tally_.check(halfwords.size() >= 2, std::string(where) + ": no descriptor"))
    return;
  router::PuntDescriptor descriptor = router::PuntDescriptor::unpack(uint32_t(halfwords[0]) << 16 | halfwords[1]);
  Bytes bytes;
  for (size_t half = 2; half < halfwords.size(); half++) {
    bytes.push_back(uint8_t(halfwords[half] >> 8));
    bytes.push_back(uint8_t(halfwords[half]));
  }
  size_t ip = bytes.size() >= 14 && bytes[12] == 0x81 && bytes[13] == 0x00 ? 18 : 14;
  if (!tally_.check(bytes.size() >= ip + 6, std::string(where) + ": too few bytes read to name the frame"))
    return;
  unsigned port = descriptor.port;
  uint32_t sequence = uint32_t(bytes[ip + 4]) << 8 | bytes[ip + 5];
  std::string name = std::string(where) + ": port " + std::to_string(port) + " frame " + std::to_string(sequence);
  auto found = packets_.find(key_of(port, sequence));
  if (!tally_.check(found != packets_.end(), name + " was never offered"))
    return;
  Packet& packet = found->second;
  resolve(packet);
  if (!tally_.check(packet.parse.control, name + " is not a control frame of its port"))
    return;

  // descriptor and bytes against the model, the bytes as stored with any uncorrectable quarter
  router::PuntDescriptor expected = router::punt_descriptor(port, packet.parse, packet.uncorrectable_quarters > 0);
  Bytes stored(packet.frame.begin(), packet.frame.end() - router::kFcsBytes);
  if (packet.uncorrectable_quarters)
    stored = packet.damaged;
  std::vector<uint16_t> model = router::punt_halfwords(expected, stored);
  char text[160];
  std::snprintf(text, sizeof text, ": descriptor %08x, expected %08x", descriptor.pack(), expected.pack());
  tally_.check(descriptor.pack() == expected.pack(), name + text);
  size_t differs = 0;
  while (differs < halfwords.size() && differs < model.size() && halfwords[differs] == model[differs])
    differs++;
  bool match = differs == halfwords.size() && (!whole || halfwords.size() == model.size());
  std::snprintf(text, sizeof text, ": %zu of %zu halfwords read, first difference at halfword %zu (%04x, expected %04x)",
                halfwords.size(), model.size(), differs, differs < halfwords.size() ? halfwords[differs] : 0,
                differs < model.size() ? model[differs] : 0);
  tally_.check(match, name + text);

  // frames of one port leave the hand-off in arrival order, and each is read once
  tally_.check(int64_t(sequence) >= punt_last_[port],
               name + " read after frame " + std::to_string(punt_last_[port] - 1) + " of its port");
  punt_last_[port] = std::max<int64_t>(punt_last_[port], int64_t(sequence) + 1);
  punt_reads_[port]++;
  punt_host_[key_of(port, sequence)] = PuntHostRead{start, end};

  // the frame was taken, so every other outcome is ruled out
  bool taken = false;
  for (Outcome& outcome : packet.outcomes) {
    outcome.possible &= outcome.label == "punt taken";
    taken |= outcome.possible;
  }
  tally_.check(taken, name + " was read, but no outcome left for it takes it");
  if (end >= wiped_at_) {
    buffer_corrected_ += packet.corrected_quarters;
    buffer_uncorrectable_ += packet.uncorrectable_quarters;
  }
}

size_t Scoreboard::inject_sent(unsigned port, const Bytes& frame, double written, bool may_drop) {
  InjectExpect expect;
  expect.port = port;
  expect.frame = frame;
  expect.written = written;
  expect.earliest = written;
  expect.may_drop = may_drop;
  injects_.push_back(expect);
  return injects_.size() - 1;
}

void Scoreboard::inject_settled(size_t send, bool dropped, bool may_drop, double now) {
  InjectExpect& expect = injects_.at(send);
  std::string name = "inject " + std::to_string(send) + " on port " + std::to_string(expect.port);
  expect.settled = true;
  expect.may_drop = may_drop;
  expect.must_drop = dropped;
  tally_.check(!dropped || expect.may_drop, name + ": share dropped where it must be sent");
  tally_.check(!dropped || !expect.seen, name + ": share dropped but seen on the wire");
  (void)now;
}

// An inject frame is the next open send of the port, whole or cut by a transmit reset, never before
// its command or before the drain that holds it back.
bool Scoreboard::inject_match(unsigned port, const TxFrame& frame, bool whole) {
  for (InjectExpect& expect : injects_) {
    if (expect.port != port || expect.seen || (expect.settled && expect.must_drop))
      continue;
    Bytes prefix = frame.bytes;
    if (!whole) {
      if (prefix.size() <= 4)
        return false;
      prefix.resize(prefix.size() - 4);
    }
    bool equal = whole ? prefix == expect.frame
                       : prefix.size() < expect.frame.size() && std::equal(prefix.begin(), prefix.end(), expect.frame.begin());
    if (!equal)
      continue;
    std::string where = "port " + std::to_string(port) + " inject frame at " + std::to_string(frame.start / 1000.0) + " ns";
    tally_.check(frame.start >= expect.earliest, where + " left " + std::to_string((expect.earliest - frame.start) / 1.0e6) +
                                                     " us before it could be moved");
    expect.seen = true;
    expect.cut = !whole;
    if (frame.start >= wiped_at_ && expect.written >= wiped_at_) {
      if (whole) {
        inject_out_[port]++;
        frames_out_[port]++;
        bytes_out_[port] += frame.bytes.size();
      } else {
        inject_cut_[port]++;
      }
    }
    tally_.check(true, where + ": matched");
    return true;
  }
  return false;
}

// Replay each port's control frames through its policer for every tick phase, in 0.25 us steps, with
// the outcome that the host saw: a frame read was taken, and a frame never read was policed or
// dropped, unless a reset may have lost it. A phase survives while every frame's outcome is allowed
// by the token bounds of that phase. The frames that no surviving phase may police lose that outcome,
// and so do the frames that no store level or punt charge could have refused, so that the counters
// are held to what remains.
void Scoreboard::police(const Case& test_case) {
  struct Control {
    Packet* packet = nullptr;
    double end = 0;
    unsigned cells = 0;
    unsigned words = 0;
    int status = 0;  // 1 taken, 0 not taken, -1 not known
    double first = 0, freed = 0;
    bool drop_ok = false;
  };
  std::array<std::vector<Control>, kPorts> ports;
  std::vector<Control*> taken;
  for (auto& entry : packets_) {
    Packet& packet = entry.second;
    if (!packet.parse.control || packet.end_time < 0)
      continue;
    Control control;
    control.packet = &packet;
    control.end = packet.end_time;
    control.cells = packet.parse.cells;
    control.words = router::punt_words(packet.parse.stored_length);
    auto read = punt_host_.find(entry.first);
    bool lost = false, taken_possible = false;
    for (const Outcome& outcome : packet.outcomes) {
      lost |= outcome.possible && outcome.label == "lost in a reset";
      taken_possible |= outcome.possible && outcome.label == "punt taken";
    }
    if (!taken_possible && !lost)
      continue;
    if (read != punt_host_.end()) {
      control.status = 1;
      control.first = read->second.first;
      control.freed = read->second.freed;
    } else {
      control.status = lost ? -1 : 0;
    }
    ports[packet.ingress].push_back(control);
  }
  for (auto& list : ports) {
    std::sort(list.begin(), list.end(), [](const Control& left, const Control& right) {
      return left.packet->sequence < right.packet->sequence;
    });
    for (Control& control : list) {
      if (control.status != 0)
        taken.push_back(&control);
    }
  }

  // store level and punt charge that another frame may still have held at a frame's decision
  for (auto& list : ports) {
    for (Control& control : list) {
      unsigned level = 0, charge = 0;
      for (const Control* other : taken) {
        if (other == &control || other->end > control.end + kDecide)
          continue;
        bool held = other->status < 0;
        if (held || other->freed >= control.end)
          level += other->words;
        if (held || other->first >= control.end)
          charge += other->cells;
      }
      control.drop_ok = level + control.words > router::kPuntStoreWords ||
                        charge + control.cells > router::kPuntChargeCells;
    }
  }

  for (unsigned port = 0; port < kPorts; port++) {
    std::vector<Control>& list = ports[port];
    if (list.empty())
      continue;
    std::vector<PuntSetting> settings = punt_settings_[port];
    double epoch = wiped_at_ > -1e299 ? wiped_at_ : settings.empty() ? list.front().end - kTick : settings.front().time;
    auto setting_at = [&settings](double time, bool early) {
      PuntSetting chosen;
      for (const PuntSetting& setting : settings) {
        if (setting.time - (early ? kSettingLead : 0) <= time)
          chosen = setting;
      }
      return chosen;
    };

    // one tick on a bound pair, taking both settings where a write lies just before the tick
    auto tick = [&](double time, unsigned& low, unsigned& high) {
      PuntSetting early = setting_at(time, true), late = setting_at(time, false);
      unsigned low_early = router::punt_tick(low, early.rate, early.burst);
      unsigned low_late = router::punt_tick(low, late.rate, late.burst);
      unsigned high_early = router::punt_tick(high, early.rate, early.burst);
      unsigned high_late = router::punt_tick(high, late.rate, late.burst);
      low = std::min(low_early, low_late);
      high = std::max(high_early, high_late);
    };

    // the bounds that an outcome leaves, or false where it is not allowed
    auto decide = [](const Control& control, unsigned low, unsigned high, int status, unsigned& out_low,
                     unsigned& out_high, bool& policed) {
      unsigned need = control.cells << router::kPuntTokenFractionBits;
      bool any = false;
      out_low = UINT32_MAX;
      out_high = 0;
      auto join = [&](unsigned next_low, unsigned next_high) {
        out_low = std::min(out_low, next_low);
        out_high = std::max(out_high, next_high);
        any = true;
      };
      if (status != 0 && high >= need)
        join(std::max(low, need) - need, high - need);
      if (status != 1 && low < need) {
        join(low, std::min(high, need - 1));
        policed = true;
      }
      if (status != 1 && control.drop_ok)
        join(low, high);
      return any;
    };

    std::vector<bool> policed_any(list.size(), false);
    unsigned survivors = 0;
    size_t deepest = 0;
    for (double phase = 0; phase < kTick; phase += 0.25e6) {
      unsigned low = router::kPuntBurstReset << router::kPuntTokenFractionBits, high = low;
      if (wiped_at_ <= -1e299 && !settings.empty()) {
        PuntSetting first = settings.front();
        unsigned cap = router::punt_token_cap(first.burst);
        low = std::min(low, cap);
        high = std::max(high, std::min(high + first.rate, cap));
      }
      double next_tick = epoch + phase;
      std::vector<bool> policed(list.size(), false);
      bool alive = true;
      size_t index = 0;
      for (; index < list.size() && alive; index++) {
        const Control& control = list[index];
        if (control.end < epoch)
          continue;
        // The phases are 0.25 us apart, so a tick within 0.5 us before the end is also taken as ambiguous.
        while (next_tick < control.end - 0.5e6) {
          tick(next_tick, low, high);
          next_tick += kTick;
        }
        unsigned out_low, out_high;
        bool flag = false;
        if (next_tick <= control.end + kDecide) {
          // a tick inside the decision window may come before or after the decision
          unsigned before_low = low, before_high = high;
          tick(next_tick, before_low, before_high);
          unsigned a_low, a_high, b_low, b_high;
          bool a = decide(control, before_low, before_high, control.status, a_low, a_high, flag);
          bool b = decide(control, low, high, control.status, b_low, b_high, flag);
          if (b)
            tick(next_tick, b_low, b_high);
          next_tick += kTick;
          alive = a || b;
          out_low = std::min(a ? a_low : UINT32_MAX, b ? b_low : UINT32_MAX);
          out_high = std::max(a ? a_high : 0, b ? b_high : 0);
        } else {
          alive = decide(control, low, high, control.status, out_low, out_high, flag);
        }
        policed[index] = flag;
        low = out_low;
        high = out_high;
      }
      deepest = std::max(deepest, alive ? list.size() : index - 1);
      if (!alive)
        continue;
      survivors++;
      for (size_t item = 0; item < list.size(); item++)
        policed_any[item] = policed_any[item] || policed[item];
    }
    char text[240];
    if (survivors == 0) {
      const Control& control = list.at(std::min(deepest, list.size() - 1));
      std::snprintf(text, sizeof text, "port %u: control frame %u ending at %.3f us %s, which its policer allows at "
                    "no tick phase", port, control.packet->sequence, control.end / 1.0e6,
                    control.status == 1 ? "was taken" : "was refused");
      tally_.check(false, text);
    } else {
      std::snprintf(text, sizeof text, "port %u: %zu control frames fit its policer at %u of 250 tick phases", port,
                    list.size(), survivors);
      tally_.note(text);
    }

    // what the replay rules out, for the counters
    for (size_t item = 0; item < list.size(); item++) {
      const Control& control = list[item];
      if (control.status != 0)
        continue;
      for (Outcome& outcome : control.packet->outcomes) {
        if (outcome.label == "punt taken")
          outcome.possible = false;
        if (outcome.label == "punt policed" && survivors > 0 && !policed_any[item])
          outcome.possible = false;
        if (outcome.label == "punt dropped" && !control.drop_ok)
          outcome.possible = false;
      }
    }

    // the bucket bound over the whole run: no more cells than a full bucket and the rate since
    uint64_t cells = 0;
    double last = epoch;
    unsigned rate = router::kPuntRateReset, burst = router::kPuntBurstReset;
    for (const PuntSetting& setting : settings) {
      rate = std::max(rate, setting.rate);
      burst = std::max(burst, setting.burst);
    }
    for (const Control& control : list) {
      if (control.end < epoch)
        continue;
      if (control.status == 1)
        cells += control.cells;
      last = std::max(last, control.end + kDecide);
    }
    double allowed = double(burst) + double(rate) * ((last - epoch) / 1.0e9 + 1.0 / 16);
    std::snprintf(text, sizeof text, "port %u: %llu cells punted in %.1f us, at most %.1f by burst %u and rate %u", port,
                  static_cast<unsigned long long>(cells), (last - epoch) / 1.0e6, allowed, burst, rate);
    tally_.note(text);
    tally_.check(double(cells) <= allowed, text);
  }
  (void)test_case;
}

void Scoreboard::compare_counter(unsigned kind, unsigned index, uint32_t value) { read_[{kind, index}] = value; }

// Rule out every outcome with copies for a frame of which no copy left, where an outcome without copies
// remains. Only a run in which no copy can be dropped, flushed or lost in a reset may do this.
void Scoreboard::settle_copyless() {
  for (auto& entry : packets_) {
    Packet& packet = entry.second;
    bool seen = false, copyless = false;
    for (const Outcome& outcome : packet.outcomes) {
      if (!outcome.possible)
        continue;
      copyless |= outcome.copies.empty();
      for (const ExpectedCopy& copy : outcome.copies)
        seen |= copy.seen;
    }
    if (seen || !copyless)
      continue;
    for (Outcome& outcome : packet.outcomes) {
      if (!outcome.copies.empty())
        outcome.possible = false;
    }
  }
}

// the frames of each port that a full receive FIFO may have dropped, and those that no other outcome explains
void Scoreboard::note_overflows() {
  std::array<unsigned, kPorts> candidates{}, dropped{};
  std::array<double, kPorts> first{}, last{};
  for (const auto& entry : packets_) {
    const Packet& packet = entry.second;
    unsigned possible = 0;
    bool overflow = false;
    for (const Outcome& outcome : packet.outcomes) {
      bool full = outcome.label == "dropped by a full receive FIFO";
      candidates[packet.ingress] += full;
      overflow |= full && outcome.possible;
      possible += outcome.possible;
    }
    if (!overflow || possible != 1)
      continue;
    unsigned port = packet.ingress;
    if (dropped[port]++ == 0)
      first[port] = packet.end_time;
    last[port] = std::max(last[port], packet.end_time);
  }
  for (unsigned port = 0; port < kPorts; port++) {
    if (candidates[port] == 0)
      continue;
    char text[200];
    std::snprintf(text, sizeof text, "port %u: %u frames ended while a receive FIFO could be full, %u of them dropped "
                                     "there (ends %.3f to %.3f us)", port, candidates[port], dropped[port],
                  first[port] / 1.0e6, last[port] / 1.0e6);
    tally_.note(text);
  }
}

// every whole copy of the port with the length that the case gives, so its line rate is that length's
void Scoreboard::check_copy_lengths(const Case& test_case) {
  for (const auto& length : test_case.copy_lengths) {
    unsigned port = length.first;
    char text[160];
    std::snprintf(text, sizeof text, "port %u: %llu copies of %zu to %zu bytes, %u required", port,
                  static_cast<unsigned long long>(frames_out_[port]), shortest_copy_[port], longest_copy_[port],
                  length.second);
    tally_.note(text);
    tally_.check(frames_out_[port] > 0 && shortest_copy_[port] == length.second &&
                     longest_copy_[port] == length.second, text);
  }
}

void Scoreboard::final_checks(const Case& test_case, bool flushed) {
  using router::CounterKind;
  using Key = std::pair<unsigned, unsigned>;

  // With exact outcomes asked for and no copy that may be lost on the way out, a frame of which no copy
  // left took an outcome without copies.
  bool copies_kept = test_case.expect_no_drops && tx_resets() == 0 && !flushed &&
                     std::none_of(test_case.actions.begin(), test_case.actions.end(), [](const HostAction& action) {
                       return action.kind == "port_control" || action.kind == "rx_stop" ||
                              action.kind == "rx_pause" || action.kind == "rx_clock_cut" ||
                              action.kind.rfind("link_", 0) == 0;
                     });
  police(test_case);
  if (test_case.expect_exact && copies_kept)
    settle_copyless();
  note_overflows();

  // bounds of every count over the outcomes that the wire left possible
  std::map<Key, std::pair<uint64_t, uint64_t>> bounds;
  std::array<std::pair<uint64_t, uint64_t>, router::kInterfaces> offered{}, survivors{};
  std::array<uint64_t, router::kInterfaces> seen_copies{}, missing{};
  unsigned uncertain = 0;
  std::string open_frames;
  for (auto& entry : packets_) {
    Packet& packet = entry.second;
    double end = packet.end_time >= 0 ? packet.end_time : packet.offered_at;
    if (end < wiped_at_)
      continue;
    std::vector<const Outcome*> possible;
    for (const Outcome& outcome : packet.outcomes) {
      if (outcome.possible)
        possible.push_back(&outcome);
    }
    if (possible.empty())
      continue;
    uncertain += possible.size() > 1;
    if (possible.size() > 1 && uncertain <= 3) {
      open_frames += " port " + std::to_string(packet.ingress) + " frame " + std::to_string(packet.sequence) + " (";
      for (size_t index = 0; index < possible.size(); index++)
        open_frames += (index ? ", " : "") + possible[index]->label;
      open_frames += ")";
    }
    std::map<Key, bool> keys;
    for (const Outcome* outcome : possible) {
      for (const auto& count : outcome->counts)
        keys[count.first] = true;
    }
    for (const auto& key : keys) {
      uint64_t low = UINT64_MAX, high = 0;
      for (const Outcome* outcome : possible) {
        auto found = outcome->counts.find(key.first);
        uint64_t value = found == outcome->counts.end() ? 0 : found->second;
        low = std::min(low, value);
        high = std::max(high, value);
      }
      bounds[key.first].first += low;
      bounds[key.first].second += high;
    }
    std::map<unsigned, std::pair<uint64_t, uint64_t>> legs;
    std::vector<std::map<unsigned, std::pair<uint64_t, uint64_t>>> per_outcome;
    for (const Outcome* outcome : possible) {
      std::map<unsigned, std::pair<uint64_t, uint64_t>> counted;
      for (uint8_t leg : outcome->offered)
        counted[leg].first++;
      for (const ExpectedCopy& copy : outcome->copies)
        counted[copy.leg].second++;
      for (const auto& leg : counted)
        legs[leg.first] = {0, 0};
      per_outcome.push_back(counted);
    }

    // Copies that every outcome left possible sends and that were not seen. A frame that a reset
    // may have lost whole has an outcome without copies, so its copy is not missing.
    for (const auto& leg : legs) {
      uint64_t fewest = UINT64_MAX;
      for (const Outcome* outcome : possible) {
        uint64_t unseen = uint64_t(std::count_if(outcome->copies.begin(), outcome->copies.end(),
                                                 [&leg](const ExpectedCopy& copy) {
                                                   return copy.leg == leg.first && !copy.seen;
                                                 }));
        fewest = std::min(fewest, unseen);
      }
      missing[leg.first] += fewest;
    }
    for (const auto& leg : legs) {
      uint64_t low_offered = UINT64_MAX, high_offered = 0, low_surviving = UINT64_MAX, high_surviving = 0;
      for (const auto& counted : per_outcome) {
        auto found = counted.find(leg.first);
        std::pair<uint64_t, uint64_t> value = found == counted.end() ? std::pair<uint64_t, uint64_t>{0, 0}
                                                                      : found->second;
        low_offered = std::min(low_offered, value.first);
        high_offered = std::max(high_offered, value.first);
        low_surviving = std::min(low_surviving, value.second);
        high_surviving = std::max(high_surviving, value.second);
      }
      offered[leg.first].first += low_offered;
      offered[leg.first].second += high_offered;
      survivors[leg.first].first += low_surviving;
      survivors[leg.first].second += high_surviving;
    }
  }
  for (const auto& extra : extra_) {
    bounds[extra.first].first += extra.second;
    bounds[extra.first].second += extra.second;
  }
  for (unsigned leg = 0; leg < router::kInterfaces; leg++)
    seen_copies[leg] = sent_[leg];
  if (uncertain)
    tally_.note(std::to_string(uncertain) + " frames with more than one possible outcome");
  if (test_case.expect_exact)
    tally_.check(uncertain == 0, std::to_string(uncertain) + " frames keep more than one possible outcome where each "
                                 "must have one, among them" + open_frames);

  auto device = [this](CounterKind kind, unsigned index, bool& present) -> uint64_t {
    auto found = read_.find({unsigned(kind), index});
    present = found != read_.end();
    return present ? found->second : 0;
  };
  auto within = [&](CounterKind kind, unsigned index, uint64_t low, uint64_t high) {
    bool present = false;
    uint64_t value = device(kind, index, present);
    std::string label = counter_label(unsigned(kind), index);
    if (!tally_.check(present, label + " was not read"))
      return;
    std::string range = low == high ? std::to_string(uint32_t(low))
                                    : "between " + std::to_string(low) + " and " + std::to_string(high);
    tally_.check(value >= low && value <= high, label + " reads " + std::to_string(value) + ", expected " + range);
  };
  auto predicted = [&](CounterKind kind, unsigned index) {
    auto found = bounds.find({unsigned(kind), index});
    return found == bounds.end() ? std::pair<uint64_t, uint64_t>{0, 0} : found->second;
  };

  // per port, against the model and against the frames seen on the wire
  unsigned resets = tx_resets();
  bool flushes = flushed || std::any_of(test_case.actions.begin(), test_case.actions.end(), [](const HostAction& a) {
                   return a.kind == "port_control" || a.kind == "rx_stop" || a.kind == "rx_pause" ||
                          a.kind == "rx_clock_cut" || a.kind == "link_drop" || a.kind == "link_cut" || a.kind == "link_tx";
                 });
  for (unsigned port = 0; port < kPorts; port++) {
    for (unsigned kind = unsigned(CounterKind::rx_good); kind <= unsigned(CounterKind::rpf_fail); kind++) {
      auto range = predicted(CounterKind(kind), port);
      within(CounterKind(kind), port, range.first, range.second);
    }
    uint64_t lost = uint64_t(kFifoCopies) * resets;
    within(CounterKind::tx_frames, port, frames_out_[port] + cut_out_[port], frames_out_[port] + cut_out_[port] + lost);
    within(CounterKind::tx_bytes, port, bytes_out_[port], resets ? UINT32_MAX : bytes_out_[port]);
    within(CounterKind::tx_aborted, port, 0, resets);
    auto aborted = predicted(CounterKind::rx_aborted, port);
    within(CounterKind::rx_aborted, port, aborted.first, aborted.second);
    within(CounterKind::tx_corrupted, port, corrupted_out_[port], corrupted_out_[port]);
    for (CounterKind kind : {CounterKind::punt_frames, CounterKind::punt_policed, CounterKind::punt_drops}) {
      auto range = predicted(kind, port);
      within(kind, port, range.first, range.second);
    }
    if (test_case.punt_used) {
      bool present = false;
      tally_.note("port " + std::to_string(port) + ": " + std::to_string(device(CounterKind::punt_frames, port, present)) +
                  " control frames punted, " + std::to_string(device(CounterKind::punt_policed, port, present)) +
                  " policed and " + std::to_string(device(CounterKind::punt_drops, port, present)) + " dropped");
    }

    // inject shares, each sent whole, cut, lost with the transmit FIFO or dropped
    uint64_t dropped_low = 0, dropped_high = 0, unsettled = 0;
    for (const InjectExpect& expect : injects_) {
      if (expect.port != port || expect.written < wiped_at_)
        continue;
      std::string name = "port " + std::to_string(port) + " inject written at " + std::to_string(expect.written / 1.0e6) + " us";
      bool dropped = expect.settled ? expect.must_drop : false;
      dropped_low += dropped;
      dropped_high += dropped || (!expect.settled && expect.may_drop);
      unsettled += !expect.settled && !expect.seen;
      tally_.check(expect.seen || dropped || (!expect.settled && expect.may_drop) || resets > 0,
                   name + ": never seen on the wire and not dropped");
    }
    within(CounterKind::inject_frames, port, inject_out_[port] + inject_cut_[port],
           inject_out_[port] + inject_cut_[port] + lost + unsettled);
    within(CounterKind::inject_drops, port, dropped_low, dropped_high);
  }
  within(CounterKind::lookup_discarded, 0, 0, 0);
  auto corrected = predicted(CounterKind::sram_corrected, 0);
  within(CounterKind::sram_corrected, 0, corrected.first, corrected.second);
  within(CounterKind::buffer_corrected, 0, buffer_corrected_, buffer_corrected_);
  within(CounterKind::buffer_uncorrectable, 0, buffer_uncorrectable_, buffer_uncorrectable_);

  // per interface, every offered leg sent, pruned by one rule, dropped at enqueue or flushed
  std::vector<unsigned> interfaces = test_case.sample_interfaces;
  for (const router::Entry& entry : test_case.entries)
    interfaces.insert(interfaces.end(), entry.legs.begin(), entry.legs.begin() + entry.control.leg_count);
  std::sort(interfaces.begin(), interfaces.end());
  interfaces.erase(std::unique(interfaces.begin(), interfaces.end()), interfaces.end());
  uint64_t total_offered = 0, total_sent = 0, total_pruned = 0, total_dropped = 0, total_flushed = 0;
  for (unsigned leg : interfaces) {
    bool present = false, all_present = true;
    uint64_t pruned = 0;
    for (unsigned kind = unsigned(CounterKind::pruned_disabled); kind <= unsigned(CounterKind::pruned_mtu); kind++) {
      auto range = predicted(CounterKind(kind), leg);
      within(CounterKind(kind), leg, range.first, range.second);
      pruned += device(CounterKind(kind), leg, present);
      all_present &= present;
    }
    uint64_t seen = seen_copies[leg];
    within(CounterKind::copies_sent, leg, seen, seen + (resets ? uint64_t(kFifoCopies) * resets : 0));
    within(CounterKind::bytes_sent, leg, sent_bytes_[leg], resets ? UINT32_MAX : sent_bytes_[leg]);
    uint64_t sent = device(CounterKind::copies_sent, leg, present);
    all_present &= present;
    uint64_t dropped = device(CounterKind::enqueue_drops, leg, present);
    all_present &= present;
    uint64_t flushed_copies = device(CounterKind::copies_flushed, leg, present);
    all_present &= present;
    std::string label = "interface " + std::to_string(leg);
    if (!tally_.check(all_present, label + ": accounting counters not all read"))
      continue;
    uint64_t unseen = dropped + flushed_copies + (sent > seen ? sent - seen : 0);
    uint64_t low = survivors[leg].first > seen ? survivors[leg].first - seen : 0;
    uint64_t high = survivors[leg].second > seen ? survivors[leg].second - seen : 0;
    tally_.check(unseen >= low && unseen <= high,
                 label + ": " + std::to_string(dropped) + " dropped, " + std::to_string(flushed_copies) +
                     " flushed and " + std::to_string(sent - std::min(sent, seen)) + " lost in a reset against " +
                     std::to_string(low) + " to " + std::to_string(high) + " predicted copies never seen");
    uint64_t total = sent + pruned + dropped + flushed_copies;
    tally_.check(total >= offered[leg].first && total <= offered[leg].second,
                 label + ": sent " + std::to_string(sent) + " + pruned " + std::to_string(pruned) + " + dropped " +
                     std::to_string(dropped) + " + flushed " + std::to_string(flushed_copies) + " against " +
                     std::to_string(offered[leg].first) + " to " + std::to_string(offered[leg].second) + " offered");
    bool port_no_drops = false;
    for (const auto& record : test_case.records) {
      if (record.first == leg && (test_case.no_drop_ports >> record.second.port & 1))
        port_no_drops = true;
    }
    if (test_case.expect_no_drops || port_no_drops)
      tally_.check(dropped == 0 && missing[leg] <= sent - std::min(sent, seen),
                   label + ": copies dropped where none may be, " + std::to_string(dropped) + " dropped and " +
                       std::to_string(missing[leg]) + " predicted by every outcome never seen");
    if (!flushes)
      tally_.check(flushed_copies == 0, label + ": copies flushed without a link change");
    total_offered += offered[leg].second;
    total_sent += sent;
    total_pruned += pruned;
    total_dropped += dropped;
    total_flushed += flushed_copies;
  }
  // Every RX_GOOD frame is dropped under a parser or lookup counter, punted, policed or dropped at
  // the hand-off, or has its legs evaluated, which no counter shows, so those frames are predicted.
  std::array<uint64_t, kPorts> hits_low{}, hits_high{};
  for (const auto& entry : packets_) {
    const Packet& packet = entry.second;
    double end = packet.end_time >= 0 ? packet.end_time : packet.offered_at;
    if (end < wiped_at_)
      continue;
    unsigned possible = 0, hits = 0;
    for (const Outcome& outcome : packet.outcomes) {
      if (!outcome.possible)
        continue;
      possible++;
      bool good = outcome.counts.count({unsigned(CounterKind::rx_good), packet.ingress}) > 0;
      for (unsigned kind : {15u, 16u, 17u, 18u, 19u, 20u, 21u, 32u, 33u, 34u})
        good &= outcome.counts.count({kind, packet.ingress}) == 0;
      hits += good;
    }
    hits_low[packet.ingress] += possible > 0 && hits == possible;
    hits_high[packet.ingress] += hits > 0;
  }
  for (unsigned port = 0; port < kPorts; port++) {
    bool present = false, all_present = true;
    int64_t evaluated = int64_t(device(CounterKind::rx_good, port, present));
    all_present &= present;
    for (unsigned kind : {15u, 16u, 17u, 18u, 19u, 20u, 21u, 32u, 33u, 34u}) {
      evaluated -= int64_t(device(CounterKind(kind), port, present));
      all_present &= present;
    }
    char text[200];
    std::snprintf(text, sizeof text, "port %u: %lld RX_GOOD frames neither dropped nor punted, %llu to %llu looked up "
                  "with a hit", port, static_cast<long long>(evaluated), static_cast<unsigned long long>(hits_low[port]),
                  static_cast<unsigned long long>(hits_high[port]));
    tally_.check(all_present && evaluated >= int64_t(hits_low[port]) && evaluated <= int64_t(hits_high[port]), text);
  }

  // TX_FRAMES and TX_BYTES of a port are its copies and its inject frames, where each interface
  // kept its port through every record set
  std::array<bool, kPorts> summable;
  summable.fill(true);
  std::array<uint64_t, kPorts> copies{}, copy_bytes{};
  for (unsigned leg : interfaces) {
    unsigned port = records_.front().table[leg].port & 7;
    bool steady = true;
    for (const RecordVersion& version : records_)
      steady &= (version.table[leg].port & 7) == port;
    bool present = false;
    copies[port] += device(CounterKind::copies_sent, leg, present);
    copy_bytes[port] += device(CounterKind::bytes_sent, leg, present);
    if (!steady) {
      for (const RecordVersion& version : records_)
        summable[version.table[leg].port & 7] = false;
    }
  }
  for (unsigned port = 0; port < kPorts; port++) {
    if (!summable[port])
      continue;
    bool present = false;
    uint64_t frames = device(CounterKind::tx_frames, port, present);
    uint64_t bytes = device(CounterKind::tx_bytes, port, present);
    uint64_t injected = device(CounterKind::inject_frames, port, present);
    uint64_t inject_bytes = 0;
    for (const InjectExpect& expect : injects_) {
      if (expect.port == port && expect.written >= wiped_at_ && (expect.seen || !expect.must_drop))
        inject_bytes += expect.frame.size();
    }
    char text[200];
    std::snprintf(text, sizeof text, "port %u: TX_FRAMES %llu against %llu copies sent and %llu inject frames", port,
                  static_cast<unsigned long long>(frames), static_cast<unsigned long long>(copies[port]),
                  static_cast<unsigned long long>(injected));
    tally_.check(frames == copies[port] + injected, text);
    if (injected == inject_out_[port] + inject_cut_[port] && resets == 0) {
      std::snprintf(text, sizeof text, "port %u: TX_BYTES %llu against %llu copy bytes and %llu inject bytes", port,
                    static_cast<unsigned long long>(bytes), static_cast<unsigned long long>(copy_bytes[port]),
                    static_cast<unsigned long long>(inject_bytes));
      tally_.check(uint32_t(bytes) == uint32_t(copy_bytes[port] + inject_bytes), text);
    }
  }

  std::ostringstream summary;
  summary << "legs offered " << total_offered << ", sent " << total_sent << ", pruned " << total_pruned
          << ", dropped " << total_dropped << ", flushed " << total_flushed;
  tally_.note(summary.str());

  // Count the frames with a group on some port admitted after an earlier group of the frame had lost its
  // tail there, which only a charge return between the two groups allows. Slot n is in group n / 8.
  uint64_t split = 0;
  for (const auto& entry : packets_) {
    const Outcome* outcome = nullptr;
    unsigned possible = 0;
    for (const Outcome& candidate : entry.second.outcomes) {
      if (candidate.possible) {
        outcome = &candidate;
        possible++;
      }
    }
    if (possible != 1)
      continue;
    for (unsigned port = 0; port < kPorts; port++) {
      bool tail_lost = false, admitted_after = false;
      std::string slots;
      for (size_t group = 0; group * 8 < outcome->copies.size(); group++) {
        unsigned seen = 0, unseen = 0;
        for (size_t slot = group * 8; slot < std::min(outcome->copies.size(), group * 8 + 8); slot++) {
          if (outcome->copies[slot].port != port)
            continue;
          (outcome->copies[slot].seen ? seen : unseen)++;
          if (outcome->copies[slot].seen)
            slots += " " + std::to_string(slot);
        }
        admitted_after |= tail_lost && seen > 0;
        tail_lost |= seen > 0 && unseen > 0;
      }
      if (admitted_after && split < 5)
        tally_.note("port " + std::to_string(entry.second.ingress) + " frame " + std::to_string(entry.second.sequence) +
                    " left port " + std::to_string(port) + " from slots" + slots + " only");
      split += admitted_after;
    }
  }
  tally_.note(std::to_string(split) + " frames with a group admitted after an earlier group lost its tail");
  probe_add("split_admissions", 0, split);

  check_copy_lengths(test_case);

  // bounds that the test itself sets
  for (const CounterExpect& expect : test_case.counter_expects)
    within(expect.kind, expect.index, expect.low, expect.high);

  // test expectations
  if (test_case.expect_no_copies) {
    for (unsigned port = 0; port < kPorts; port++)
      tally_.check(frames_out_[port] == 0, "port " + std::to_string(port) + " sent a copy");
  }
  for (unsigned port = 0; port < kPorts; port++) {
    if (!(test_case.line_rate_ports >> port & 1))
      continue;
    bool enough = frames_out_[port] >= 3;
    double intervals = enough ? double(frames_out_[port] - 1) : 1;
    double spacing = enough ? (last_start_[port] - first_start_[port]) / intervals : 0;
    double wire = 0;
    if (enough)
      wire = double(bytes_out_[port]) / double(frames_out_[port]) + kPreamble + 1 + kLineGap;

    // the wire time within 0.1 %, and the lookup order's lateness once over the whole run
    double allowed = wire * 8000.0 * 1.001 + kLookupLateness / intervals;
    char text[240];
    std::snprintf(text, sizeof text, "port %u: %llu frames, mean start spacing %.1f ns against %.1f ns at line rate, "
                                     "%.1f ns allowed, largest gap %u cycles",
                  port, static_cast<unsigned long long>(frames_out_[port]), spacing / 1000.0, wire * 8.0,
                  allowed / 1000.0, max_gap_[port]);
    tally_.note(text);
    tally_.check(enough && spacing <= allowed, std::string(text) + ": below line rate");
  }
  if (test_case.latency_port >= 0) {
    unsigned port = unsigned(test_case.latency_port);
    char text[160];
    std::snprintf(text, sizeof text, "latency to port %u: largest %.1f ns over %u copies, limit %.0f ns", port,
                  latency_max_[port] / 1000.0, latency_samples_[port], test_case.latency_limit_ns);
    tally_.note(text);
    tally_.check(latency_samples_[port] > 0 && latency_max_[port] <= test_case.latency_limit_ns * 1000.0, text);
  }
}

}  // namespace bench
