// Reference model formats
#include "model_types.h"

namespace router {

namespace {

const char* const kCounterNames[kCounterKinds] = {
    "copies_sent",     "bytes_sent",       "enqueue_drops", "pruned_disabled",
    "pruned_arrival",  "pruned_boundary",  "pruned_ttl",    "pruned_mtu",
    "rx_good",         "rx_bytes",         "rx_fcs_error",  "rx_error",
    "rx_runt",         "rx_too_long",      "rx_overflow",   "rx_not_multicast",
    "rx_header_error", "rx_ttl_expired",   "rx_no_buffer",  "lookup_miss",
    "lookup_uncorrectable", "rpf_fail",    "tx_frames",     "tx_bytes",
    "tx_aborted",      "rx_aborted",       "copies_flushed", "tx_corrupted",
    "lookup_discarded", "sram_corrected",  "buffer_corrected", "buffer_uncorrectable",
    "punt_frames",     "punt_policed",     "punt_drops",    "inject_frames",
    "inject_drops"};

uint64_t field(uint64_t value, unsigned low, unsigned width) {
  return (value >> low) & ((uint64_t(1) << width) - 1);
}

uint64_t place(uint64_t value, unsigned low, unsigned width) {
  return (value & ((uint64_t(1) << width) - 1)) << low;
}

}  // namespace

std::string counter_name(CounterKind kind) {
  unsigned index = static_cast<unsigned>(kind);
  return index < kCounterKinds ? kCounterNames[index] : "unknown";
}

unsigned counter_indices(CounterKind kind) {
  unsigned index = static_cast<unsigned>(kind);
  if (index < 8 || kind == CounterKind::copies_flushed)
    return kInterfaces;
  if (index >= static_cast<unsigned>(CounterKind::punt_frames))
    return kPorts;
  if (index >= static_cast<unsigned>(CounterKind::lookup_discarded))
    return 1;
  return kPorts;
}

bool counter_from_name(const std::string& name, CounterKind& kind) {
  for (unsigned index = 0; index < kCounterKinds; index++) {
    if (name == kCounterNames[index]) {
      kind = static_cast<CounterKind>(index);
      return true;
    }
  }
  return false;
}

std::string prune_name(PruneRule rule) {
  switch (rule) {
    case PruneRule::none: return "none";
    case PruneRule::disabled: return "disabled";
    case PruneRule::arrival: return "arrival";
    case PruneRule::boundary: return "boundary";
    case PruneRule::ttl: return "ttl";
    case PruneRule::mtu: return "mtu";
  }
  return "unknown";
}

CounterKind prune_counter(PruneRule rule) {
  switch (rule) {
    case PruneRule::disabled: return CounterKind::pruned_disabled;
    case PruneRule::arrival: return CounterKind::pruned_arrival;
    case PruneRule::boundary: return CounterKind::pruned_boundary;
    case PruneRule::ttl: return CounterKind::pruned_ttl;
    default: return CounterKind::pruned_mtu;
  }
}

// interface_record_t: enable 63, port 62:60, tag_out 59, vlan 58:47,
// ttl_threshold 46:39, mtu 38:25, boundary 24:9, reserved 8:0
uint64_t InterfaceRecord::pack() const {
  return place(enable, 63, 1) | place(port, 60, 3) | place(tag_out, 59, 1) | place(vlan, 47, 12) |
         place(ttl_threshold, 39, 8) | place(mtu, 25, 14) | place(boundary, 9, 16) | place(reserved, 0, 9);
}

InterfaceRecord InterfaceRecord::unpack(uint64_t value) {
  InterfaceRecord record;
  record.enable = field(value, 63, 1);
  record.port = uint8_t(field(value, 60, 3));
  record.tag_out = field(value, 59, 1);
  record.vlan = uint16_t(field(value, 47, 12));
  record.ttl_threshold = uint8_t(field(value, 39, 8));
  record.mtu = uint16_t(field(value, 25, 14));
  record.boundary = uint16_t(field(value, 9, 16));
  record.reserved = uint16_t(field(value, 0, 9));
  return record;
}

uint16_t OuterTag::pack() const { return uint16_t(place(pcp, 13, 3) | place(push, 12, 1) | place(vid, 0, 12)); }

OuterTag OuterTag::unpack(uint16_t value) {
  OuterTag outer;
  outer.pcp = uint8_t(field(value, 13, 3));
  outer.push = field(value, 12, 1);
  outer.vid = uint16_t(field(value, 0, 12));
  return outer;
}

// entry_control_t: valid 63, rpf_check 62, arrival_port 59:57, arrival_vlan 56:45,
// scope_zone 44:41, leg_count 5:0
uint64_t EntryControl::pack() const {
  return place(valid, 63, 1) | place(rpf_check, 62, 1) | place(arrival_port, 57, 3) |
         place(arrival_vlan, 45, 12) | place(scope_zone, 41, 4) | place(leg_count, 0, 6);
}

EntryControl EntryControl::unpack(uint64_t value) {
  EntryControl control;
  control.valid = field(value, 63, 1);
  control.rpf_check = field(value, 62, 1);
  control.arrival_port = uint8_t(field(value, 57, 3));
  control.arrival_vlan = uint16_t(field(value, 45, 12));
  control.scope_zone = uint8_t(field(value, 41, 4));
  control.leg_count = uint8_t(field(value, 0, 6));
  return control;
}

// bundle_t: legs 63:0 (slot k in 8k+7:8k), copies 67:64, ingress_tagged 68,
// epoch 69, length 80:70, cells 85:81, head 97:86, reserved 107:98
Bundle::Packed Bundle::pack() const {
  Packed value;
  for (unsigned slot = 0; slot < kGroupSlots; slot++)
    value.low |= place(legs[slot], 8 * slot, 8);
  value.high = place(copies, 0, 4) | place(ingress_tagged, 4, 1) | place(epoch, 5, 1) |
               place(length, 6, 11) | place(cells, 17, 5) | place(head, 22, 12);
  return value;
}

Bundle Bundle::unpack(const Packed& value) {
  Bundle bundle;
  for (unsigned slot = 0; slot < kGroupSlots; slot++)
    bundle.legs[slot] = uint8_t(field(value.low, 8 * slot, 8));
  bundle.copies = uint8_t(field(value.high, 0, 4));
  bundle.ingress_tagged = field(value.high, 4, 1);
  bundle.epoch = uint8_t(field(value.high, 5, 1));
  bundle.length = uint16_t(field(value.high, 6, 11));
  bundle.cells = uint8_t(field(value.high, 17, 5));
  bundle.head = uint16_t(field(value.high, 22, 12));
  return bundle;
}

}  // namespace router
