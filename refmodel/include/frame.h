// Frame parse and rewrite model
#pragma once
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

#include "model_types.h"

namespace router {

using Bytes = std::vector<uint8_t>;

// IEEE 802.3 CRC-32 and its four FCS bytes in wire order
uint32_t crc32(const uint8_t* data, size_t length);
Bytes with_fcs(const Bytes& frame);
bool fcs_ok(const Bytes& frame);

// one's complement sums
uint16_t ones_add(uint16_t left, uint16_t right);
bool ipv4_header_ok(const uint8_t* header, size_t length);
uint16_t ipv4_checksum(const uint8_t* header, size_t length);
uint16_t checksum_update(uint16_t checksum, uint16_t old_word, uint16_t new_word);

// receive events that the bytes of a frame do not show
struct RxFlags {
  bool rx_error = false;
  bool overflow = false;
  bool no_buffer = false;
};

// control frame classes, values of punt_class_t, in priority order
enum class PuntClass : uint8_t { igmp = 0, pim = 1, link_local = 2 };

// PUNT_CONTROL bits of a port
constexpr uint8_t kPuntIgmp = 1;
constexpr uint8_t kPuntPim = 2;
constexpr uint8_t kPuntLinkLocal = 4;

std::string punt_class_name(PuntClass punt_class);

// ingress parse of one received frame, destination address through FCS
struct ParseResult {
  bool mac_good = false;
  bool accepted = false;
  CounterKind reason = CounterKind::rx_good;
  uint64_t key = 0;
  uint16_t vlan = 0;
  bool tagged = false;
  uint8_t ttl = 0;
  uint16_t ip_length = 0;
  unsigned stored_length = 0;
  unsigned cells = 0;
  uint8_t protocol = 0;
  bool control = false;
  PuntClass punt_class = PuntClass::igmp;
};

unsigned cells_for(unsigned stored_length);

// A control frame has control set, accepted clear and reason rx_good, because the policer and
// not the parser gives its counter. With punt_enable 0 the result is that of release 1.1.
ParseResult parse_frame(const Bytes& frame, const RxFlags& flags, uint16_t pvid, uint8_t punt_enable = 0);

// egress rewrite of one copy, stored frame without FCS in, wire frame with FCS out
Bytes rewrite_copy(const Bytes& stored, bool ingress_tagged, const InterfaceRecord& record, const OuterTag& outer,
                   uint16_t outer_tpid, bool corrupt = false);

// the same without an outer tag
Bytes rewrite_copy(const Bytes& stored, bool ingress_tagged, const InterfaceRecord& record, bool corrupt = false);

// bytes on the wire, FCS included, of the copy of a stored frame
unsigned copy_length(unsigned stored_length, bool ingress_tagged, bool tag_out, bool push);

}  // namespace router
