// Leg evaluation, compaction and admission model
#include "forward.h"

#include <stdexcept>

namespace router {

PruneRule prune_leg(const InterfaceRecord& record, const PacketFacts& facts) {
  if (!record.enable)
    return PruneRule::disabled;
  if (record.port == facts.arrival_port && record.vlan == facts.arrival_vlan)
    return PruneRule::arrival;
  if ((record.boundary >> (facts.scope_zone & 0xF)) & 1)
    return PruneRule::boundary;
  if (facts.ttl < record.ttl_threshold)
    return PruneRule::ttl;
  if (facts.ip_length > record.mtu)
    return PruneRule::mtu;
  return PruneRule::none;
}

std::vector<LegDecision> evaluate_legs(const std::vector<uint8_t>& legs, const RecordTable& records,
                                       const PacketFacts& facts) {
  if (legs.size() > kLegs)
    throw std::invalid_argument("evaluate_legs: more than 32 legs");

  // survivors take dense slots by prefix sum in leg order
  std::vector<LegDecision> decisions;
  int next_slot = 0;
  for (uint8_t leg : legs) {
    LegDecision decision;
    decision.leg = leg;
    decision.rule = prune_leg(records[leg], facts);
    decision.port = records[leg].port;
    if (decision.rule == PruneRule::none)
      decision.slot = next_slot++;
    decisions.push_back(decision);
  }
  return decisions;
}

std::vector<GroupBundles> compact(const std::vector<LegDecision>& decisions, const Bundle& header) {
  std::vector<GroupBundles> groups;
  for (const LegDecision& decision : decisions) {
    if (decision.slot < 0)
      continue;

    // open a group at every eighth slot
    unsigned group = unsigned(decision.slot) / kGroupSlots;
    while (groups.size() <= group) {
      GroupBundles bundles;
      for (Bundle& bundle : bundles) {
        bundle = header;
        bundle.copies = 0;
        bundle.legs.fill(0);
      }
      groups.push_back(bundles);
    }

    // append to the port bundle in slot order
    Bundle& bundle = groups[group][decision.port & 7];
    bundle.legs[bundle.copies++] = decision.leg;
  }
  return groups;
}

std::vector<bool> Admission::admit(unsigned port, unsigned cells, unsigned copies) {
  std::vector<bool> admitted;
  for (unsigned copy = 0; copy < copies; copy++) {
    bool fits = charge_[port] + cells <= kPortLimitCells;
    if (fits)
      charge_[port] += cells;
    admitted.push_back(fits);
  }
  return admitted;
}

void Admission::release(unsigned port, unsigned cells) {
  if (charge_[port] < cells)
    throw std::logic_error("Admission::release: charge would go below zero");
  charge_[port] -= cells;
}

bool RecordEpochs::commit(unsigned index, const InterfaceRecord& record, const OuterTag& outer, uint16_t outer_tpid) {
  if (pending_)
    return false;
  pending_ = true;
  pending_index_ = index;
  pending_record_ = record;
  pending_outer_ = outer;
  pending_tpid_ = outer_tpid;
  try_complete();
  return true;
}

void RecordEpochs::copy_admitted(unsigned epoch) { outstanding_[epoch & 1]++; }

void RecordEpochs::copy_released(unsigned epoch) {
  if (outstanding_[epoch & 1] == 0)
    throw std::logic_error("RecordEpochs::copy_released: no copy outstanding");
  outstanding_[epoch & 1]--;
  try_complete();
}

void RecordEpochs::try_complete() {
  unsigned inactive = active_ ^ 1;
  if (!pending_ || outstanding_[inactive] != 0)
    return;

  // replay the previous commit so that both sets differ only by the newest record
  if (has_previous_) {
    sets_[inactive][previous_index_] = previous_record_;
    outer_sets_[inactive][previous_index_] = previous_outer_;
  }
  sets_[inactive][pending_index_] = pending_record_;
  outer_sets_[inactive][pending_index_] = pending_outer_;
  outer_tpid_[inactive] = pending_tpid_;
  active_ = inactive;

  has_previous_ = true;
  previous_index_ = pending_index_;
  previous_record_ = pending_record_;
  previous_outer_ = pending_outer_;
  pending_ = false;
}

}  // namespace router
