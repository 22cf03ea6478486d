// Router reference model
#include "router_model.h"

#include <algorithm>
#include <stdexcept>

namespace router {

// ports start disabled with link down and default VLAN 1
Router::Router() { port_control_.fill(0x0010); }

unsigned Router::write_port_control(unsigned port, uint16_t value) {
  port_control_.at(port) = uint16_t(value & 0xFFF3);
  return link_up(port) ? 0 : flush(port);
}

bool Router::write_outer_tpid(uint16_t value) {
  if (records_.busy())
    return false;
  outer_tpid_ = value;
  return true;
}

std::optional<RecordReadback> Router::read_record(unsigned index) const {
  if (records_.busy())
    return std::nullopt;
  unsigned epoch = records_.active_epoch();
  RecordReadback read{records_.egress(epoch, index), records_.egress_outer(epoch, index)};
  read.record.reserved = 0;
  return read;
}

void Router::write_sram(uint32_t address, const Word72& word) { sram_[address] = word; }

// an unwritten word reads as zero with matching check bits, so as an invalid entry
Word72 Router::read_sram(uint32_t address) const {
  auto found = sram_.find(address);
  return found == sram_.end() ? Word72{} : found->second;
}

void Router::write_entry(uint16_t bucket, const Entry& entry, std::vector<HostWrite>* writes) {
  std::array<uint64_t, kEntryWords> words = entry_words(entry);
  for (unsigned word = 0; word < kEntryWords; word++)
    write_sram(sram_address(bucket, word), secded_encode(words[word]));
  used_[bucket] = true;
  if (writes)
    writes->push_back(HostWrite{HostWrite::Kind::commit, bucket, words, 0, Displacement{}});
}

// commit an all-zero entry, as the host does to free a bucket
void Router::invalidate(uint16_t bucket, std::vector<HostWrite>* writes) {
  for (unsigned word = 0; word < kEntryWords; word++)
    write_sram(sram_address(bucket, word), secded_encode(0));
  used_[bucket] = false;
  if (writes)
    writes->push_back(HostWrite{HostWrite::Kind::clear, bucket, {}, 0, Displacement{}});
}

std::optional<uint16_t> Router::bucket_of_key(uint64_t key) const {
  uint16_t h2 = hash_h2(key);
  auto group = groups_.find(h2);
  if (group == groups_.end())
    return std::nullopt;
  for (const Entry& entry : group->second) {
    if (entry.key == key)
      return bucket_of(key, displacement_[h2]);
  }
  return std::nullopt;
}

bool Router::install(const Entry& entry, std::vector<HostWrite>* writes, uint16_t start) {
  uint16_t h2 = hash_h2(entry.key);
  std::vector<Entry>& members = groups_[h2];

  // replace an installed key in place
  for (Entry& member : members) {
    if (member.key == entry.key) {
      member = entry;
      write_entry(bucket_of(entry.key, displacement_[h2]), entry, writes);
      return true;
    }
  }

  // keep the group where it is when the new key finds a free bucket
  uint16_t bucket = bucket_of(entry.key, displacement_[h2]);
  if (!used_[bucket]) {
    members.push_back(entry);
    write_entry(bucket, entry, writes);
    return true;
  }

  // otherwise move the whole group to buckets that are all free now
  std::vector<uint64_t> keys;
  for (const Entry& member : members)
    keys.push_back(member.key);
  keys.push_back(entry.key);
  std::optional<Placement> placement = place_group(keys, used_, displacement_[h2].select, start);
  if (!placement) {
    if (members.empty())
      groups_.erase(h2);
    return false;
  }

  // write the new buckets, switch the displacement, then clear the old buckets
  std::vector<uint16_t> old_buckets;
  for (const Entry& member : members)
    old_buckets.push_back(bucket_of(member.key, displacement_[h2]));
  members.push_back(entry);
  for (size_t index = 0; index < members.size(); index++)
    write_entry(placement->buckets[index], members[index], writes);
  displacement_[h2] = placement->entry;
  if (writes)
    writes->push_back(HostWrite{HostWrite::Kind::displacement, 0, {}, h2, placement->entry});
  for (uint16_t old_bucket : old_buckets)
    invalidate(old_bucket, writes);
  return true;
}

bool Router::remove(uint64_t key, std::vector<HostWrite>* writes) {
  uint16_t h2 = hash_h2(key);
  auto group = groups_.find(h2);
  if (group == groups_.end())
    return false;
  std::vector<Entry>& members = group->second;
  for (size_t index = 0; index < members.size(); index++) {
    if (members[index].key == key) {
      invalidate(bucket_of(key, displacement_[h2]), writes);
      members.erase(members.begin() + long(index));
      if (members.empty())
        groups_.erase(group);
      return true;
    }
  }
  return false;
}

PacketResult Router::receive(unsigned port, const Bytes& frame, const RxFlags& flags, uint16_t head) {
  PacketResult result;
  result.packet = next_packet_++;

  // a disabled port discards the frame whole and counts nothing
  if (!enabled(port)) {
    result.discarded = true;
    return result;
  }

  // receive MAC and parser, each frame counted once by the MAC and at most once by the parser
  result.parse = parse_frame(frame, flags, pvid(port), punt_control_[port]);
  if (result.parse.mac_good) {
    counters_.add(CounterKind::rx_good, port);
    counters_.add(CounterKind::rx_bytes, port, frame.size());
  }

  // a control frame goes to the hand-off in place of a lookup
  if (result.parse.control) {
    result.punted = true;
    result.punt = handoff_.request(port, result.parse.cells, result.parse.stored_length);
    counters_.add(punt_counter(result.punt), port);
    if (result.punt == PuntOutcome::taken) {
      PuntFrame punt;
      punt.cells = result.parse.cells;
      punt.words = punt_words(result.parse.stored_length);
      punt.descriptor = punt_descriptor(port, result.parse);
      punt.stored.assign(frame.begin(), frame.end() - kFcsBytes);
      engine_.push_back(punt);
    }
    return result;
  }
  if (!result.parse.accepted) {
    counters_.add(result.parse.reason, port);
    return result;
  }

  // lookup of the six entry words
  uint64_t key = result.parse.key;
  uint16_t h2 = hash_h2(key);
  result.looked_up = true;
  result.bucket = bucket_of(key, displacement_[h2]);

  // every lookup is a miss while the SRAM domain is in reset, and nothing is read
  if (sram_in_reset_) {
    result.lookup.outcome = LookupOutcome::miss;
  } else {
    std::array<Word72, kEntryWords> words;
    for (unsigned word = 0; word < kEntryWords; word++)
      words[word] = read_sram(sram_address(result.bucket, word));
    result.lookup = decode_entry(key, words, uint8_t(port), result.parse.vlan);
    counters_.add(CounterKind::sram_corrected, 0, result.lookup.corrected_words);
  }
  switch (result.lookup.outcome) {
    case LookupOutcome::miss: counters_.add(CounterKind::lookup_miss, port); return result;
    case LookupOutcome::uncorrectable: counters_.add(CounterKind::lookup_uncorrectable, port); return result;
    case LookupOutcome::rpf_fail: counters_.add(CounterKind::rpf_fail, port); return result;
    case LookupOutcome::hit: break;
  }

  // leg evaluation against the lane copies
  PacketFacts facts;
  facts.arrival_port = uint8_t(port);
  facts.arrival_vlan = result.parse.vlan;
  facts.ttl = result.parse.ttl;
  facts.ip_length = result.parse.ip_length;
  facts.scope_zone = result.lookup.control.scope_zone;
  result.legs = evaluate_legs(result.lookup.legs, records_.lanes(), facts);
  for (const LegDecision& decision : result.legs) {
    if (decision.rule != PruneRule::none)
      counters_.add(prune_counter(decision.rule), decision.leg);
  }

  // compaction into groups of bundles
  Bundle header;
  header.head = uint16_t(head & 0xFFF);
  header.cells = uint8_t(result.parse.cells);
  header.length = uint16_t(result.parse.stored_length);
  header.epoch = uint8_t(records_.active_epoch());
  header.ingress_tagged = result.parse.tagged;
  result.groups = compact(result.legs, header);

  // admission, one port bundle at a time in port order
  auto stored = std::make_shared<const Bytes>(frame.begin(), frame.end() - kFcsBytes);
  for (unsigned group = 0; group < result.groups.size(); group++) {
    for (unsigned queue = 0; queue < kPorts; queue++) {
      const Bundle& bundle = result.groups[group][queue];
      std::vector<bool> admitted = link_up(queue) ? admission_.admit(queue, bundle.cells, bundle.copies)
                                                  : std::vector<bool>(bundle.copies, false);
      std::vector<const LegDecision*> slots;
      for (const LegDecision& decision : result.legs) {
        if (decision.slot >= 0 && unsigned(decision.slot) / kGroupSlots == group && (decision.port & 7) == queue)
          slots.push_back(&decision);
      }
      for (unsigned copy = 0; copy < bundle.copies; copy++) {
        CopyOutcome outcome;
        outcome.leg = bundle.legs[copy];
        outcome.port = uint8_t(queue);
        outcome.group = group;
        outcome.slot = unsigned(slots.at(copy)->slot);
        outcome.admitted = admitted[copy];
        result.copies.push_back(outcome);
        if (!outcome.admitted) {
          counters_.add(CounterKind::enqueue_drops, outcome.leg);
          continue;
        }
        result.admitted++;
        records_.copy_admitted(header.epoch);
        queues_[queue].push_back(QueuedCopy{result.packet, outcome.leg, bundle});
      }

      // the queue word holds the admitted copies only
      Bundle word = bundle;
      word.copies = uint8_t(std::count(admitted.begin(), admitted.end(), true));
      for (unsigned slot = word.copies; slot < kGroupSlots; slot++)
        word.legs[slot] = 0;
      if (word.copies > 0)
        result.words.push_back(QueueWord{group, queue, word});
    }
  }

  // a packet with no admitted copy is released at once
  if (result.admitted > 0)
    packets_[result.packet] = Packet{stored, result.parse.cells, result.admitted};
  return result;
}

bool Router::release(unsigned port, const QueuedCopy& copy) {
  admission_.release(port, copy.bundle.cells);
  records_.copy_released(copy.bundle.epoch);
  auto packet = packets_.find(copy.packet);
  if (packet == packets_.end() || packet->second.references == 0)
    throw std::logic_error("Router: copy of a released packet");
  if (--packet->second.references > 0)
    return false;
  packets_.erase(packet);
  return true;
}

std::optional<Transmission> Router::transmit(unsigned port, bool corrupt) {
  if (queues_.at(port).empty())
    return std::nullopt;
  QueuedCopy copy = queues_[port].front();
  queues_[port].pop_front();

  // rewrite with the record of the copy's own epoch
  Transmission sent;
  sent.packet = copy.packet;
  sent.port = uint8_t(port);
  sent.leg = copy.leg;
  sent.epoch = copy.bundle.epoch;
  const Packet& packet = packets_.at(copy.packet);
  unsigned epoch = copy.bundle.epoch;
  sent.frame = rewrite_copy(*packet.stored, copy.bundle.ingress_tagged, records_.egress(epoch, copy.leg),
                            records_.egress_outer(epoch, copy.leg), records_.outer_tpid(epoch), corrupt);
  sent.corrupted = corrupt;
  if (corrupt)
    counters_.add(CounterKind::tx_corrupted, port);

  counters_.add(CounterKind::copies_sent, copy.leg);
  counters_.add(CounterKind::bytes_sent, copy.leg, sent.frame.size());
  counters_.add(CounterKind::tx_frames, port);
  counters_.add(CounterKind::tx_bytes, port, sent.frame.size());
  sent.chain_freed = release(port, copy);
  return sent;
}

unsigned Router::flush(unsigned port) {
  unsigned flushed = 0;
  while (!queues_.at(port).empty()) {
    counters_.add(CounterKind::copies_flushed, queues_[port].front().leg);
    release(port, queues_[port].front());
    queues_[port].pop_front();
    flushed++;
  }
  return flushed;
}

// the engine copied the oldest handed-off frame, wrote its descriptor and released its chain
std::optional<PuntDescriptor> Router::punt_copied(bool uncorrectable) {
  if (engine_.empty())
    return std::nullopt;
  PuntFrame punt = engine_.front();
  engine_.pop_front();
  punt.descriptor.uncorrectable = uncorrectable;
  punt.halfwords = punt_halfwords(punt.descriptor, punt.stored);
  handoff_.release_charge(punt.cells);
  store_.push_back(punt);
  return punt.descriptor;
}

uint16_t Router::read_punt_data() {
  if (store_.empty())
    return 0;
  uint16_t value = store_.front().halfwords.at(store_read_++);

  // the read of the last byte frees the frame
  if (store_read_ == store_.front().halfwords.size()) {
    handoff_.free_words(store_.front().words);
    store_.pop_front();
    store_read_ = 0;
  }
  return value;
}

bool Router::discard_punt() {
  if (store_.empty())
    return false;
  handoff_.free_words(store_.front().words);
  store_.pop_front();
  store_read_ = 0;
  return true;
}

// Ports are served in ascending order. A port with its link down drops its share, and the
// testbench adds the drops of a flush or a transmit reset, which the model does not see.
std::vector<InjectSend> Router::inject(uint8_t ports, const Bytes& bytes) {
  std::vector<InjectSend> sends;
  Bytes frame = inject_frame(bytes);
  for (unsigned port = 0; port < kPorts; port++) {
    if (!((ports >> port) & 1))
      continue;
    InjectSend send;
    send.port = uint8_t(port);
    send.sent = link_up(port);
    if (!send.sent) {
      counters_.add(CounterKind::inject_drops, port);
      sends.push_back(send);
      continue;
    }
    send.frame = frame;
    counters_.add(CounterKind::tx_frames, port);
    counters_.add(CounterKind::tx_bytes, port, frame.size());
    counters_.add(CounterKind::inject_frames, port);
    sends.push_back(send);
  }
  return sends;
}

unsigned Router::cells_in_use() const {
  unsigned cells = 0;
  for (const auto& packet : packets_)
    cells += packet.second.cells;
  for (const PuntFrame& punt : engine_)
    cells += punt.cells;
  return cells;
}

}  // namespace router
