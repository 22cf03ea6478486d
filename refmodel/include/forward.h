// Leg evaluation, compaction and admission model
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "model_types.h"

namespace router {

using RecordTable = std::array<InterfaceRecord, kInterfaces>;

// what the lanes know of a packet
struct PacketFacts {
  uint8_t arrival_port = 0;
  uint16_t arrival_vlan = 0;
  uint8_t ttl = 0;
  uint16_t ip_length = 0;
  uint8_t scope_zone = 0;
};

PruneRule prune_leg(const InterfaceRecord& record, const PacketFacts& facts);

struct LegDecision {
  uint8_t leg = 0;
  PruneRule rule = PruneRule::none;
  uint8_t port = 0;
  int slot = -1;
};

std::vector<LegDecision> evaluate_legs(const std::vector<uint8_t>& legs, const RecordTable& records,
                                       const PacketFacts& facts);

// one group of eight slots, one bundle per port, copies 0 where the port takes no word
using GroupBundles = std::array<Bundle, kPorts>;

std::vector<GroupBundles> compact(const std::vector<LegDecision>& decisions, const Bundle& header);

// per-port queue charge in cells
class Admission {
 public:
  std::vector<bool> admit(unsigned port, unsigned cells, unsigned copies);
  void release(unsigned port, unsigned cells);
  unsigned charge(unsigned port) const { return charge_[port]; }

 private:
  std::array<unsigned, kPorts> charge_{};
};

using OuterTable = std::array<OuterTag, kInterfaces>;

// lane and egress copies of the interface records with their two epochs
class RecordEpochs {
 public:
  RecordEpochs() { outer_tpid_.fill(kOuterTpidReset); }

  const RecordTable& lanes() const { return sets_[active_]; }
  const InterfaceRecord& egress(unsigned epoch, unsigned index) const { return sets_[epoch & 1][index]; }
  const OuterTag& egress_outer(unsigned epoch, unsigned index) const { return outer_sets_[epoch & 1][index]; }
  uint16_t outer_tpid(unsigned epoch) const { return outer_tpid_[epoch & 1]; }
  unsigned active_epoch() const { return active_; }
  unsigned outstanding(unsigned epoch) const { return outstanding_[epoch & 1]; }
  bool busy() const { return pending_; }

  // returns false when the commit is ignored because another one still waits
  bool commit(unsigned index, const InterfaceRecord& record, const OuterTag& outer, uint16_t outer_tpid);
  void copy_admitted(unsigned epoch);
  void copy_released(unsigned epoch);

 private:
  void try_complete();

  std::array<RecordTable, 2> sets_{};
  std::array<OuterTable, 2> outer_sets_{};
  std::array<uint16_t, 2> outer_tpid_{};
  std::array<unsigned, 2> outstanding_{};
  unsigned active_ = 0;
  bool pending_ = false;
  unsigned pending_index_ = 0;
  InterfaceRecord pending_record_;
  OuterTag pending_outer_;
  uint16_t pending_tpid_ = kOuterTpidReset;
  bool has_previous_ = false;
  unsigned previous_index_ = 0;
  InterfaceRecord previous_record_;
  OuterTag previous_outer_;
};

}  // namespace router
