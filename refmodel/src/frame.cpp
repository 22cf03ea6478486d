// Frame parse and rewrite model
#include "frame.h"

#include <algorithm>
#include <stdexcept>

namespace router {

namespace {

constexpr uint16_t kTpid = 0x8100;
constexpr uint16_t kEtherTypeIpv4 = 0x0800;
constexpr unsigned kUntaggedHeader = 14;
constexpr unsigned kTaggedHeader = 18;
constexpr unsigned kPaddedLength = kFrameMin - kFcsBytes;
constexpr uint8_t kProtocolIgmp = 2;
constexpr uint8_t kProtocolPim = 103;

uint16_t read16(const Bytes& bytes, size_t offset) {
  return uint16_t((bytes[offset] << 8) | bytes[offset + 1]);
}

uint32_t read32(const Bytes& bytes, size_t offset) {
  return (uint32_t(read16(bytes, offset)) << 16) | read16(bytes, offset + 2);
}

void write16(Bytes& bytes, size_t offset, uint16_t value) {
  bytes[offset] = uint8_t(value >> 8);
  bytes[offset + 1] = uint8_t(value);
}

ParseResult drop(ParseResult result, CounterKind reason) {
  result.accepted = false;
  result.reason = reason;
  return result;
}

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t index = 0; index < length; index++) {
    crc ^= data[index];
    for (unsigned bit = 0; bit < 8; bit++)
      crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

Bytes with_fcs(const Bytes& frame) {
  Bytes result = frame;
  uint32_t fcs = crc32(frame.data(), frame.size());

  // send the FCS least significant byte first
  for (unsigned byte = 0; byte < kFcsBytes; byte++)
    result.push_back(uint8_t(fcs >> (8 * byte)));
  return result;
}

bool fcs_ok(const Bytes& frame) {
  if (frame.size() < kFcsBytes)
    return false;
  Bytes body(frame.begin(), frame.end() - kFcsBytes);
  return with_fcs(body) == frame;
}

uint16_t ones_add(uint16_t left, uint16_t right) {
  uint32_t sum = uint32_t(left) + right;
  return uint16_t((sum & 0xFFFF) + (sum >> 16));
}

bool ipv4_header_ok(const uint8_t* header, size_t length) {
  uint16_t sum = 0;
  for (size_t offset = 0; offset + 1 < length; offset += 2)
    sum = ones_add(sum, uint16_t((header[offset] << 8) | header[offset + 1]));
  return sum == 0xFFFF;
}

uint16_t ipv4_checksum(const uint8_t* header, size_t length) {
  uint16_t sum = 0;
  for (size_t offset = 0; offset + 1 < length; offset += 2) {
    if (offset == 10)
      continue;
    sum = ones_add(sum, uint16_t((header[offset] << 8) | header[offset + 1]));
  }
  return uint16_t(~sum);
}

// RFC 1624 equation 3: HC' = ~(~HC + ~m + m')
uint16_t checksum_update(uint16_t checksum, uint16_t old_word, uint16_t new_word) {
  uint16_t sum = ones_add(uint16_t(~checksum), uint16_t(~old_word));
  sum = ones_add(sum, new_word);
  return uint16_t(~sum);
}

std::string punt_class_name(PuntClass punt_class) {
  switch (punt_class) {
    case PuntClass::igmp: return "igmp";
    case PuntClass::pim: return "pim";
    case PuntClass::link_local: return "link_local";
  }
  return "unknown";
}

unsigned cells_for(unsigned stored_length) { return (stored_length + kCellBytes - 1) / kCellBytes; }

ParseResult parse_frame(const Bytes& frame, const RxFlags& flags, uint16_t pvid, uint8_t punt_enable) {
  ParseResult result;
  unsigned length = unsigned(frame.size());
  result.stored_length = length >= kFcsBytes ? length - kFcsBytes : 0;
  result.cells = cells_for(result.stored_length);

  // receive MAC checks, the first that fails decides
  if (flags.overflow)
    return drop(result, CounterKind::rx_overflow);
  if (length > kFrameMax)
    return drop(result, CounterKind::rx_too_long);
  if (flags.rx_error)
    return drop(result, CounterKind::rx_error);
  if (length < kFrameMin)
    return drop(result, CounterKind::rx_runt);
  if (!fcs_ok(frame))
    return drop(result, CounterKind::rx_fcs_error);
  result.mac_good = true;

  // optional 802.1Q tag
  unsigned ip = kUntaggedHeader;
  uint16_t ether_type = read16(frame, 12);
  result.vlan = pvid & 0xFFF;
  if (ether_type == kTpid) {
    result.tagged = true;
    uint16_t vid = read16(frame, 14) & 0xFFF;
    if (vid != 0)
      result.vlan = vid;
    ether_type = read16(frame, 16);
    ip = kTaggedHeader;
  }
  if (ether_type != kEtherTypeIpv4)
    return drop(result, CounterKind::rx_not_multicast);

  // IPv4 header
  unsigned version = frame[ip] >> 4;
  unsigned header_bytes = 4u * (frame[ip] & 0xF);
  result.ip_length = read16(frame, ip + 2);
  result.ttl = frame[ip + 8];
  result.protocol = frame[ip + 9];
  if (version != 4 || header_bytes < 20)
    return drop(result, CounterKind::rx_header_error);
  if (result.ip_length < header_bytes || ip + result.ip_length > result.stored_length)
    return drop(result, CounterKind::rx_header_error);
  if (!ipv4_header_ok(&frame[ip], header_bytes))
    return drop(result, CounterKind::rx_header_error);

  // multicast group and its MAC address
  uint32_t source = read32(frame, ip + 12);
  uint32_t group = read32(frame, ip + 16);
  result.key = make_key(source, group);
  bool group_address = (group >> 28) == 0xE;
  bool group_mac = read16(frame, 0) == 0x0100 && frame[2] == 0x5E &&
                   ((uint32_t(frame[3]) << 16) | read16(frame, 4)) == (group & 0x7FFFFF);
  if (!group_address || !group_mac)
    return drop(result, CounterKind::rx_not_multicast);

  // classify, first enabled class that matches wins
  bool igmp = (punt_enable & kPuntIgmp) && result.protocol == kProtocolIgmp;
  bool pim = (punt_enable & kPuntPim) && result.protocol == kProtocolPim;
  bool link_local = (punt_enable & kPuntLinkLocal) && (group >> 8) == 0xE00000;
  if (igmp || pim || link_local) {
    result.punt_class = igmp ? PuntClass::igmp : pim ? PuntClass::pim : PuntClass::link_local;

    // A control frame is refused when it met an empty free list, because it would be handed
    // off without a head cell. A forwarded frame keeps the release 1.1 order below.
    if (flags.no_buffer)
      return drop(result, CounterKind::rx_no_buffer);
    result.control = true;
    result.accepted = false;
    result.reason = CounterKind::rx_good;
    return result;
  }

  // TTL 0 and 1 cannot be forwarded
  if (result.ttl <= 1)
    return drop(result, CounterKind::rx_ttl_expired);
  if (flags.no_buffer)
    return drop(result, CounterKind::rx_no_buffer);

  result.accepted = true;
  result.reason = CounterKind::rx_good;
  return result;
}

Bytes rewrite_copy(const Bytes& stored, bool ingress_tagged, const InterfaceRecord& record, const OuterTag& outer,
                   uint16_t outer_tpid, bool corrupt) {
  unsigned payload = ingress_tagged ? 16 : 12;
  if (stored.size() < payload + 2 + 20)
    throw std::invalid_argument("rewrite_copy: stored frame shorter than its headers");
  Bytes out(stored.begin(), stored.begin() + 12);

  // push the outer tag with DEI 0
  if (outer.push) {
    uint16_t control = uint16_t(((outer.pcp & 7) << 13) | (outer.vid & 0xFFF));
    out.push_back(uint8_t(outer_tpid >> 8));
    out.push_back(uint8_t(outer_tpid));
    out.push_back(uint8_t(control >> 8));
    out.push_back(uint8_t(control));
  }

  // tag translate, insert or strip, keeping PCP and DEI of an arriving tag
  if (record.tag_out) {
    uint16_t priority = ingress_tagged ? uint16_t(read16(stored, 14) & 0xF000) : 0;
    uint16_t control = uint16_t(priority | (record.vlan & 0xFFF));
    out.push_back(uint8_t(kTpid >> 8));
    out.push_back(uint8_t(kTpid));
    out.push_back(uint8_t(control >> 8));
    out.push_back(uint8_t(control));
  }
  out.insert(out.end(), stored.begin() + payload, stored.end());

  // TTL and incremental checksum
  unsigned ip = kUntaggedHeader + (record.tag_out ? 4 : 0) + (outer.push ? 4 : 0);
  uint16_t old_word = read16(out, ip + 8);
  out[ip + 8] = uint8_t(out[ip + 8] - 1);
  uint16_t new_word = read16(out, ip + 8);
  write16(out, ip + 10, checksum_update(read16(out, ip + 10), old_word, new_word));

  // pad after a strip
  if (out.size() < kPaddedLength)
    out.resize(kPaddedLength, 0);
  out = with_fcs(out);

  // an uncorrectable cell row goes out at full length with the FCS inverted
  if (corrupt) {
    for (size_t index = out.size() - kFcsBytes; index < out.size(); index++)
      out[index] = uint8_t(~out[index]);
  }
  return out;
}

Bytes rewrite_copy(const Bytes& stored, bool ingress_tagged, const InterfaceRecord& record, bool corrupt) {
  return rewrite_copy(stored, ingress_tagged, record, OuterTag(), kOuterTpidReset, corrupt);
}

unsigned copy_length(unsigned stored_length, bool ingress_tagged, bool tag_out, bool push) {
  int length = int(stored_length) + 4 * int(tag_out) + 4 * int(push) - 4 * int(ingress_tagged);
  return unsigned(std::max(length, int(kPaddedLength))) + kFcsBytes;
}

}  // namespace router
