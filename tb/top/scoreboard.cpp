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

void Scoreboard::offer(unsigned port, uint32_t sequence, const Bytes& frame, const router::RxFlags& flags,
                       bool planted) {
  PacketKey key = key_of(port, sequence);

  // the loop-back image returns every frame unchanged on its own port
  if (loopback_) {
    loopback_expected_[key] = planted;
    loopback_frames_[key] = frame;
    pending_[port][port].push_back(sequence);
    return;
  }

  // a disabled port discards the frame whole, and every port of these tests is enabled
  uint16_t pvid = uint16_t(model_.port_control(port) >> 4);
  router::ParseResult parse = router::parse_frame(frame, flags, pvid);
  if (parse.mac_good) {
    predicted_.add(router::CounterKind::rx_good, port);
    predicted_.add(router::CounterKind::rx_bytes, port, frame.size());
  }
  if (!parse.accepted) {
    predicted_.add(parse.reason, port);
    return;
  }

  // lookup against the SRAM image and displacement table that the host installed
  uint16_t bucket = router::bucket_of(parse.key, model_.displacement(router::hash_h2(parse.key)));
  std::array<router::Word72, router::kEntryWords> words;
  for (unsigned word = 0; word < router::kEntryWords; word++)
    words[word] = model_.read_sram(router::sram_address(bucket, word));
  router::LookupResult lookup = router::decode_entry(parse.key, words, uint8_t(port), parse.vlan);
  predicted_.add(router::CounterKind::sram_corrected, 0, lookup.corrected_words);
  switch (lookup.outcome) {
    case router::LookupOutcome::miss: predicted_.add(router::CounterKind::lookup_miss, port); return;
    case router::LookupOutcome::uncorrectable: predicted_.add(router::CounterKind::lookup_uncorrectable, port); return;
    case router::LookupOutcome::rpf_fail: predicted_.add(router::CounterKind::rpf_fail, port); return;
    case router::LookupOutcome::hit: break;
  }

  // legs against the active record set, each survivor one copy in slot order
  router::PacketFacts facts;
  facts.arrival_port = uint8_t(port);
  facts.arrival_vlan = parse.vlan;
  facts.ttl = parse.ttl;
  facts.ip_length = parse.ip_length;
  facts.scope_zone = lookup.control.scope_zone;
  const router::RecordTable& records = model_.records().lanes();
  std::vector<router::LegDecision> decisions = router::evaluate_legs(lookup.legs, records, facts);
  Bytes stored(frame.begin(), frame.end() - router::kFcsBytes);
  Packet packet;
  packet.ingress = port;
  packet.sequence = sequence;
  std::array<bool, kPorts> touched{};
  for (const router::LegDecision& decision : decisions) {
    offered_[decision.leg]++;
    if (decision.rule != router::PruneRule::none) {
      predicted_.add(router::prune_counter(decision.rule), decision.leg);
      continue;
    }
    ExpectedCopy copy;
    copy.port = decision.port & 7;
    copy.leg = decision.leg;
    copy.frame = router::rewrite_copy(stored, parse.tagged, records[decision.leg]);
    packet.copies.push_back(copy);
    touched[copy.port] = true;
  }
  for (unsigned egress = 0; egress < kPorts; egress++) {
    if (touched[egress])
      pending_[egress][port].push_back(sequence);
  }
  if (!packet.copies.empty())
    packets_[key] = packet;
}

void Scoreboard::received(unsigned port, uint32_t sequence, double end_time) {
  auto packet = packets_.find(key_of(port, sequence));
  if (packet != packets_.end())
    packet->second.end_time = end_time;
}

void Scoreboard::close_copy(ExpectedCopy& copy) {
  if (copy.closed)
    return;
  copy.closed = true;
  if (!copy.seen)
    unseen_[copy.leg]++;
}

// a copy of a later packet from the same ingress port closes every earlier one
void Scoreboard::close_before(unsigned egress, unsigned ingress, uint32_t sequence) {
  std::deque<uint32_t>& queue = pending_[egress][ingress];
  while (!queue.empty() && queue.front() != sequence) {
    auto packet = packets_.find(key_of(ingress, queue.front()));
    if (packet != packets_.end()) {
      for (ExpectedCopy& copy : packet->second.copies) {
        if (copy.port == egress)
          close_copy(copy);
      }
    }
    queue.pop_front();
  }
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
  tally_.check(frame.bytes.size() >= router::kFrameMin && frame.bytes.size() <= router::kFrameMax + 4,
               where + ": length " + std::to_string(frame.bytes.size()));
}

void Scoreboard::transmitted(unsigned port, const TxFrame& frame) {
  std::string where = "port " + std::to_string(port) + " frame at " + std::to_string(frame.start / 1000.0) + " ns";
  frames_out_[port]++;
  bytes_out_[port] += frame.bytes.size();
  if (frames_out_[port] == 1)
    first_start_[port] = frame.start;
  else
    max_gap_[port] = std::max(max_gap_[port], frame.gap);
  last_start_[port] = frame.start;

  unsigned ingress = 0;
  uint32_t sequence = 0;
  bool marked = find_marker(frame.bytes, ingress, sequence);

  // loop-back image: a planted fault must show, every other frame must return unchanged
  if (loopback_) {
    auto planted = marked ? loopback_expected_.find(key_of(ingress, sequence)) : loopback_expected_.end();
    if (!tally_.check(planted != loopback_expected_.end() && ingress == port,
                      where + ": returned frame not offered on this port, " + hex(frame.bytes)))
      return;
    close_before(port, ingress, sequence);
    std::deque<uint32_t>& queue = pending_[port][ingress];
    if (!queue.empty() && queue.front() == sequence)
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
    return;
  }

  check_wire(port, frame, true);
  if (!tally_.check(marked, where + ": no testbench marker, " + hex(frame.bytes)))
    return;
  auto found = packets_.find(key_of(ingress, sequence));
  std::deque<uint32_t>& queue = pending_[port][ingress];
  bool expected = found != packets_.end() && std::find(queue.begin(), queue.end(), sequence) != queue.end();
  if (!tally_.check(expected, where + ": copy of port " + std::to_string(ingress) + " frame " +
                                  std::to_string(sequence) + " was not predicted here or came out of order"))
    return;
  close_before(port, ingress, sequence);

  // the first open copy with these bytes, in slot order, earlier open copies of the port were dropped
  Packet& packet = found->second;
  size_t& cursor = packet.cursor[port];
  size_t match = packet.copies.size();
  const ExpectedCopy* nearest = nullptr;
  for (size_t index = cursor; index < packet.copies.size(); index++) {
    ExpectedCopy& copy = packet.copies[index];
    if (copy.port != port || copy.closed)
      continue;
    if (!nearest)
      nearest = &copy;
    if (copy.frame == frame.bytes) {
      match = index;
      break;
    }
  }
  if (match == packet.copies.size()) {
    std::string detail = nearest ? ", expected leg " + std::to_string(nearest->leg) + " differs at byte " +
                                       std::to_string(first_difference(nearest->frame, frame.bytes)) +
                                       "\n  got      " + hex(frame.bytes) + "\n  expected " + hex(nearest->frame)
                                 : ", no open copy left";
    tally_.check(false, where + ": copy of port " + std::to_string(ingress) + " frame " + std::to_string(sequence) +
                            " matches no predicted copy" + detail);
    return;
  }
  for (size_t index = cursor; index < match; index++) {
    if (packet.copies[index].port == port)
      close_copy(packet.copies[index]);
  }
  ExpectedCopy& copy = packet.copies[match];
  copy.seen = true;
  close_copy(copy);
  cursor = match + 1;
  sent_[copy.leg]++;
  sent_bytes_[copy.leg] += frame.bytes.size();
  tally_.check(true, where + ": matched");

  // latency from the last bit in to the first preamble bit out
  if (packet.end_time >= 0) {
    double latency = frame.start - packet.end_time;
    latency_max_[port] = std::max(latency_max_[port], latency);
    latency_samples_[port]++;
  }
}

void Scoreboard::drain() {
  for (auto& entry : packets_) {
    for (ExpectedCopy& copy : entry.second.copies)
      close_copy(copy);
  }
  for (unsigned egress = 0; egress < kPorts; egress++) {
    for (unsigned ingress = 0; ingress < kPorts; ingress++)
      pending_[egress][ingress].clear();
  }
  if (loopback_) {
    for (const auto& frame : loopback_expected_)
      tally_.check(false, "frame " + std::to_string(frame.first & 0xFFFFFFFF) + " of port " +
                              std::to_string(frame.first >> 32) + " never returned");
  }
}

void Scoreboard::compare_counter(unsigned kind, unsigned index, uint32_t value) { read_[{kind, index}] = value; }

void Scoreboard::final_checks(const Case& test_case, bool flushed) {
  using router::CounterKind;
  auto device = [this](CounterKind kind, unsigned index, bool& present) -> uint64_t {
    auto found = read_.find({unsigned(kind), index});
    present = found != read_.end();
    return present ? found->second : 0;
  };
  auto equal = [&](CounterKind kind, unsigned index, uint64_t expected) {
    bool present = false;
    uint64_t value = device(kind, index, present);
    std::string label = counter_label(unsigned(kind), index);
    if (!tally_.check(present, label + " was not read"))
      return;
    tally_.check(value == uint32_t(expected), label + " reads " + std::to_string(value) + ", expected " +
                                                  std::to_string(uint32_t(expected)));
  };

  // per port, against the model and against the frames seen on the wire
  bool flushes = flushed || !test_case.actions.empty();
  for (unsigned port = 0; port < kPorts; port++) {
    for (unsigned kind = unsigned(CounterKind::rx_good); kind <= unsigned(CounterKind::rpf_fail); kind++)
      equal(CounterKind(kind), port, predicted_.total(CounterKind(kind), port));
    equal(CounterKind::tx_frames, port, frames_out_[port]);
    equal(CounterKind::tx_bytes, port, bytes_out_[port]);
    equal(CounterKind::tx_aborted, port, 0);
    equal(CounterKind::rx_aborted, port, 0);
    equal(CounterKind::tx_corrupted, port, 0);
  }
  equal(CounterKind::lookup_discarded, 0, 0);
  equal(CounterKind::sram_corrected, 0, predicted_.total(CounterKind::sram_corrected, 0));
  equal(CounterKind::buffer_corrected, 0, 0);
  equal(CounterKind::buffer_uncorrectable, 0, 0);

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
      equal(CounterKind(kind), leg, predicted_.total(CounterKind(kind), leg));
      pruned += device(CounterKind(kind), leg, present);
      all_present &= present;
    }
    equal(CounterKind::copies_sent, leg, sent_[leg]);
    equal(CounterKind::bytes_sent, leg, sent_bytes_[leg]);
    uint64_t sent = device(CounterKind::copies_sent, leg, present);
    all_present &= present;
    uint64_t dropped = device(CounterKind::enqueue_drops, leg, present);
    all_present &= present;
    uint64_t flushed = device(CounterKind::copies_flushed, leg, present);
    all_present &= present;
    std::string label = "interface " + std::to_string(leg);
    if (!tally_.check(all_present, label + ": accounting counters not all read"))
      continue;
    tally_.check(dropped + flushed == unseen_[leg], label + ": " + std::to_string(dropped) + " dropped and " +
                                                       std::to_string(flushed) + " flushed against " +
                                                       std::to_string(unseen_[leg]) + " predicted copies never seen");
    tally_.check(sent + pruned + dropped + flushed == offered_[leg],
                 label + ": sent " + std::to_string(sent) + " + pruned " + std::to_string(pruned) + " + dropped " +
                     std::to_string(dropped) + " + flushed " + std::to_string(flushed) + " != offered " +
                     std::to_string(offered_[leg]));
    if (test_case.expect_no_drops)
      tally_.check(dropped == 0 && unseen_[leg] == 0, label + ": copies dropped where none may be");
    if (!flushes)
      tally_.check(flushed == 0, label + ": copies flushed without a link change");
    total_offered += offered_[leg];
    total_sent += sent;
    total_pruned += pruned;
    total_dropped += dropped;
    total_flushed += flushed;
  }
  std::ostringstream summary;
  summary << "legs offered " << total_offered << ", sent " << total_sent << ", pruned " << total_pruned
          << ", dropped " << total_dropped << ", flushed " << total_flushed;
  tally_.note(summary.str());

  // test expectations
  if (test_case.expect_no_copies) {
    for (unsigned port = 0; port < kPorts; port++)
      tally_.check(frames_out_[port] == 0, "port " + std::to_string(port) + " sent a copy");
  }
  for (unsigned port = 0; port < kPorts; port++) {
    if (!(test_case.line_rate_ports >> port & 1))
      continue;
    bool enough = frames_out_[port] >= 3;
    double spacing = enough ? (last_start_[port] - first_start_[port]) / double(frames_out_[port] - 1) : 0;
    double wire = 0;
    if (enough)
      wire = double(bytes_out_[port]) / double(frames_out_[port]) + kPreamble + 1 + kLineGap;
    char text[200];
    std::snprintf(text, sizeof text, "port %u: %llu frames, mean start spacing %.1f ns against %.1f ns at line rate, "
                                     "largest gap %u cycles",
                  port, static_cast<unsigned long long>(frames_out_[port]), spacing / 1000.0, wire * 8.0,
                  max_gap_[port]);
    tally_.note(text);
    tally_.check(enough && spacing <= wire * 8000.0 * 1.001, std::string(text) + ": below line rate");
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
