// Case file runner
#include "case_runner.h"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <dirent.h>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>
#include <stdexcept>

#include "router_model.h"

using namespace router;

namespace cases {

namespace {

std::runtime_error error_at(const Line& line, const std::string& message) {
  return std::runtime_error("line " + std::to_string(line.number) + ": " + line.key + ": " + message);
}

std::vector<std::string> split(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> tokens;
  std::string token;
  while (stream >> token)
    tokens.push_back(token);
  return tokens;
}

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos)
    return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

bool is_hex_number(const std::string& token) {
  return token.size() > 2 && token[0] == '0' && (token[1] == 'x' || token[1] == 'X') &&
         std::all_of(token.begin() + 2, token.end(), [](char c) { return std::isxdigit(uint8_t(c)); });
}

bool is_decimal(const std::string& token) {
  return !token.empty() && std::all_of(token.begin(), token.end(), [](char c) { return std::isdigit(uint8_t(c)); });
}

bool is_number(const std::string& token) { return is_hex_number(token) || is_decimal(token); }

uint64_t number(const std::string& token) {
  if (!is_number(token) || token.size() > 18)
    throw std::invalid_argument("not a number: '" + token + "'");
  return std::stoull(token, nullptr, 0);
}

uint64_t bounded(const std::string& token, uint64_t limit) {
  uint64_t value = number(token);
  if (value > limit)
    throw std::invalid_argument("value " + token + " above " + std::to_string(limit));
  return value;
}

uint32_t address(const std::string& token) {
  if (token.find('.') == std::string::npos)
    return uint32_t(bounded(token, 0xFFFFFFFFu));
  unsigned parts[4];
  char tail;
  if (std::sscanf(token.c_str(), "%u.%u.%u.%u%c", &parts[0], &parts[1], &parts[2], &parts[3], &tail) != 4 ||
      parts[0] > 255 || parts[1] > 255 || parts[2] > 255 || parts[3] > 255)
    throw std::invalid_argument("not an address: '" + token + "'");
  return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3];
}

// hex bytes with any spacing, and {N} for N bytes counting up from 00
Bytes hex_bytes(const std::string& text) {
  std::string digits;
  for (size_t position = 0; position < text.size(); position++) {
    char c = text[position];
    if (std::isspace(uint8_t(c)))
      continue;
    if (c == '{') {
      size_t close = text.find('}', position);
      if (close == std::string::npos)
        throw std::invalid_argument("'{' without '}'");
      if (digits.size() % 2)
        throw std::invalid_argument("odd number of hex digits before '{'");
      uint64_t count = bounded(text.substr(position + 1, close - position - 1), 16384);
      char pair[3];
      for (uint64_t index = 0; index < count; index++) {
        std::snprintf(pair, sizeof pair, "%02x", unsigned(index & 0xFF));
        digits += pair;
      }
      position = close;
      continue;
    }
    if (!std::isxdigit(uint8_t(c)))
      throw std::invalid_argument(std::string("not a hex digit: '") + c + "'");
    digits += c;
  }
  if (digits.size() % 2)
    throw std::invalid_argument("odd number of hex digits");
  Bytes bytes;
  for (size_t index = 0; index < digits.size(); index += 2)
    bytes.push_back(uint8_t(std::stoul(digits.substr(index, 2), nullptr, 16)));
  return bytes;
}

std::string hex_text(const Bytes& bytes) {
  std::string text;
  char buffer[4];
  for (uint8_t byte : bytes) {
    std::snprintf(buffer, sizeof buffer, "%02x", byte);
    text += buffer;
  }
  return text;
}

std::string hex(uint64_t value, int digits) {
  char buffer[24];
  std::snprintf(buffer, sizeof buffer, "0x%0*llx", digits, (unsigned long long)value);
  return buffer;
}

std::string decimal(uint64_t value) { return std::to_string(value); }

std::string join(const std::vector<std::string>& tokens) {
  std::string text;
  for (const std::string& token : tokens)
    text += (text.empty() ? "" : " ") + token;
  return text.empty() ? "none" : text;
}

// name=value fields, every name must be known
std::map<std::string, std::string> fields(const std::vector<std::string>& tokens, const std::set<std::string>& known) {
  std::map<std::string, std::string> result;
  for (const std::string& token : tokens) {
    size_t equals = token.find('=');
    if (equals == std::string::npos)
      throw std::invalid_argument("expected name=value, got '" + token + "'");
    std::string name = token.substr(0, equals);
    if (!known.count(name))
      throw std::invalid_argument("unknown field '" + name + "'");
    if (result.count(name))
      throw std::invalid_argument("field '" + name + "' given twice");
    result[name] = token.substr(equals + 1);
  }
  return result;
}

uint64_t field_or(const std::map<std::string, std::string>& values, const std::string& name, uint64_t fallback,
                  uint64_t limit) {
  auto found = values.find(name);
  return found == values.end() ? fallback : bounded(found->second, limit);
}

const std::set<std::string> kRecordFields = {"raw", "enable", "port", "tag_out", "vlan",
                                              "ttl", "mtu", "boundary", "reserved"};
const std::set<std::string> kOuterFields = {"outer", "push", "outer_pcp", "outer_vid"};

InterfaceRecord record_fields(const std::map<std::string, std::string>& values, const InterfaceRecord& start) {
  bool raw = values.count("raw");
  for (const auto& value : values) {
    if (raw && value.first != "raw" && kRecordFields.count(value.first))
      throw std::invalid_argument("raw record takes no other record field");
  }
  if (raw)
    return InterfaceRecord::unpack(number(values.at("raw")));
  InterfaceRecord record = start;
  record.enable = field_or(values, "enable", record.enable, 1);
  record.port = uint8_t(field_or(values, "port", record.port, 7));
  record.tag_out = field_or(values, "tag_out", record.tag_out, 1);
  record.vlan = uint16_t(field_or(values, "vlan", record.vlan, 0xFFF));
  record.ttl_threshold = uint8_t(field_or(values, "ttl", record.ttl_threshold, 0xFF));
  record.mtu = uint16_t(field_or(values, "mtu", record.mtu, 0x3FFF));
  record.boundary = uint16_t(field_or(values, "boundary", record.boundary, 0xFFFF));
  record.reserved = uint16_t(field_or(values, "reserved", record.reserved, 0x1FF));
  return record;
}

OuterTag outer_fields(const std::map<std::string, std::string>& values, const OuterTag& start) {
  if (values.count("outer")) {
    if (values.count("push") || values.count("outer_pcp") || values.count("outer_vid"))
      throw std::invalid_argument("raw outer part takes no other outer field");
    return OuterTag::unpack(uint16_t(bounded(values.at("outer"), 0xFFFF)));
  }
  OuterTag outer = start;
  outer.push = field_or(values, "push", outer.push, 1);
  outer.pcp = uint8_t(field_or(values, "outer_pcp", outer.pcp, 7));
  outer.vid = uint16_t(field_or(values, "outer_vid", outer.vid, 0xFFF));
  return outer;
}

std::set<std::string> record_and_outer_fields() {
  std::set<std::string> known = kRecordFields;
  known.insert(kOuterFields.begin(), kOuterFields.end());
  return known;
}

// a record with its outer part, for the egress and the host
RecordReadback full_record_from(const std::vector<std::string>& tokens) {
  auto values = fields(tokens, record_and_outer_fields());
  return RecordReadback{record_fields(values, InterfaceRecord()), outer_fields(values, OuterTag())};
}

// a lane record, which has no outer part
InterfaceRecord record_from(const std::vector<std::string>& tokens) {
  auto values = fields(tokens, kRecordFields);
  if (values.count("raw")) {
    if (values.size() != 1)
      throw std::invalid_argument("raw record takes no other field");
    return InterfaceRecord::unpack(number(values["raw"]));
  }
  InterfaceRecord record;
  record.enable = field_or(values, "enable", 0, 1);
  record.port = uint8_t(field_or(values, "port", 0, 7));
  record.tag_out = field_or(values, "tag_out", 0, 1);
  record.vlan = uint16_t(field_or(values, "vlan", 0, 0xFFF));
  record.ttl_threshold = uint8_t(field_or(values, "ttl", 0, 0xFF));
  record.mtu = uint16_t(field_or(values, "mtu", 0, 0x3FFF));
  record.boundary = uint16_t(field_or(values, "boundary", 0, 0xFFFF));
  record.reserved = uint16_t(field_or(values, "reserved", 0, 0x1FF));
  return record;
}

EntryControl control_from(const std::map<std::string, std::string>& values) {
  if (values.count("raw"))
    return EntryControl::unpack(number(values.at("raw")));
  EntryControl control;
  control.valid = field_or(values, "valid", 1, 1);
  control.rpf_check = field_or(values, "rpf_check", 0, 1);
  control.arrival_port = uint8_t(field_or(values, "port", 0, 7));
  control.arrival_vlan = uint16_t(field_or(values, "vlan", 0, 0xFFF));
  control.scope_zone = uint8_t(field_or(values, "zone", 0, 15));
  control.leg_count = uint8_t(field_or(values, "count", 0, 63));
  return control;
}

std::vector<uint8_t> leg_list(const std::vector<std::string>& tokens) {
  std::vector<uint8_t> legs;
  for (const std::string& token : tokens)
    legs.push_back(uint8_t(bounded(token, 255)));
  if (legs.size() > kLegs)
    throw std::invalid_argument("more than 32 legs");
  return legs;
}

std::vector<std::string> comma_list(const std::string& text) {
  std::string spaced = text;
  std::replace(spaced.begin(), spaced.end(), ',', ' ');
  return split(spaced);
}

std::string outcome_name(LookupOutcome outcome) {
  switch (outcome) {
    case LookupOutcome::hit: return "hit";
    case LookupOutcome::miss: return "miss";
    case LookupOutcome::uncorrectable: return "uncorrectable";
    case LookupOutcome::rpf_fail: return "rpf_fail";
  }
  return "unknown";
}

std::string status_name(EccStatus status) {
  switch (status) {
    case EccStatus::clean: return "clean";
    case EccStatus::corrected: return "corrected";
    case EccStatus::uncorrectable: return "uncorrectable";
  }
  return "unknown";
}

std::string bundle_word(const Bundle& bundle) {
  Bundle::Packed packed = bundle.pack();
  char buffer[40];
  std::snprintf(buffer, sizeof buffer, "0x%011llx%016llx", (unsigned long long)packed.high,
                (unsigned long long)packed.low);
  return buffer;
}

// input lines of one case, every line must be used
class Inputs {
 public:
  explicit Inputs(const Case& item) : lines_(item.inputs), used_(item.inputs.size(), false) {}

  std::vector<const Line*> all(const std::string& key) {
    std::vector<const Line*> found;
    for (size_t index = 0; index < lines_.size(); index++) {
      if (lines_[index].key == key) {
        used_[index] = true;
        found.push_back(&lines_[index]);
      }
    }
    return found;
  }

  const Line* optional(const std::string& key) {
    std::vector<const Line*> found = all(key);
    if (found.size() > 1)
      throw error_at(*found[1], "given more than once");
    return found.empty() ? nullptr : found.front();
  }

  const Line& required(const std::string& key) {
    const Line* line = optional(key);
    if (!line)
      throw std::runtime_error("missing input '" + key + "'");
    return *line;
  }

  uint64_t value(const std::string& key, uint64_t limit) { return bounded(required(key).value, limit); }

  uint64_t value_or(const std::string& key, uint64_t fallback, uint64_t limit) {
    const Line* line = optional(key);
    return line ? bounded(line->value, limit) : fallback;
  }

  const std::vector<Line>& lines() const { return lines_; }
  void use_all() { std::fill(used_.begin(), used_.end(), true); }

  void finish() const {
    for (size_t index = 0; index < lines_.size(); index++) {
      if (!used_[index])
        throw error_at(lines_[index], "input not used by this op");
    }
  }

 private:
  const std::vector<Line>& lines_;
  std::vector<bool> used_;
};

uint64_t key_input(Inputs& inputs) {
  const Line* key = inputs.optional("key");
  if (key)
    return number(key->value);
  return make_key(address(inputs.required("source").value), address(inputs.required("group").value));
}

// SECDED encode, error injection and decode
Results op_secded(Inputs& inputs) {
  uint64_t data = number(inputs.required("data").value);
  const Line* check = inputs.optional("check");
  Word72 word{data, check ? uint8_t(bounded(check->value, 0xFF)) : secded_check(data)};
  for (const Line* flip : inputs.all("flip")) {
    for (const std::string& token : split(flip->value))
      word = flip_bit(word, unsigned(bounded(token, 71)));
  }
  EccResult decoded = secded_decode(word);

  Results results;
  results["encoded_check"] = {hex(secded_check(data), 2)};
  results["syndrome"] = {hex(decoded.syndrome, 2)};
  results["status"] = {status_name(decoded.status)};
  results["position"] = {decoded.position < 0 ? "none" : decimal(unsigned(decoded.position))};
  results["data"] = {hex(decoded.data, 16)};
  return results;
}

// hashes, bucket and word addresses
Results op_hash(Inputs& inputs) {
  uint64_t key = key_input(inputs);
  Results results;
  results["key"] = {hex(key, 16)};
  results["h2"] = {hex(hash_h2(key), 3)};
  for (unsigned select = 0; select < kH1Functions; select++)
    results["h1_" + decimal(select)] = {hex(hash_h1(key, select), 4)};

  const Line* displacement = inputs.optional("displacement");
  if (displacement) {
    Displacement entry{uint16_t(bounded(displacement->value, 0xFFFF)), uint8_t(inputs.value("select", 3))};
    uint16_t bucket = bucket_of(key, entry);
    results["bucket"] = {hex(bucket, 4)};
    for (unsigned word = 0; word < kEntryWords; word++)
      results["address" + decimal(word)] = {hex(sram_address(bucket, word), 5)};
    results["table_entry"] = {hex(entry.pack(), 5)};
  }
  return results;
}

// host placement of one h2 group
Results op_place(Inputs& inputs) {
  std::vector<uint64_t> keys;
  for (const Line* line : inputs.all("key"))
    keys.push_back(number(line->value));
  if (keys.empty())
    throw std::runtime_error("missing input 'key'");
  BucketSet used;
  for (const Line* line : inputs.all("used")) {
    for (const std::string& token : split(line->value)) {
      size_t dash = token.find('-');
      uint64_t first = bounded(token.substr(0, dash), 0xFFFF);
      uint64_t last = dash == std::string::npos ? first : bounded(token.substr(dash + 1), 0xFFFF);
      for (uint64_t bucket = first; bucket <= last; bucket++)
        used[bucket] = true;
    }
  }

  Results results;
  for (size_t index = 0; index < keys.size(); index++) {
    results["h2." + decimal(index)] = {hex(hash_h2(keys[index]), 3)};
    for (unsigned select = 0; select < kH1Functions; select++)
      results["h1_" + decimal(select) + "." + decimal(index)] = {hex(hash_h1(keys[index], select), 4)};
  }
  unsigned first_select = unsigned(inputs.value_or("first_select", 0, 3));
  uint16_t start = uint16_t(inputs.value_or("start", 0, 0xFFFF));
  std::optional<Placement> placement = place_group(keys, used, first_select, start);
  results["placed"] = {placement ? "yes" : "no"};
  if (placement) {
    results["select"] = {decimal(placement->entry.select)};
    results["displacement"] = {hex(placement->entry.displacement, 4)};
    for (size_t index = 0; index < keys.size(); index++)
      results["bucket." + decimal(index)] = {hex(placement->buckets[index], 4)};
  }
  return results;
}

// entry packing and decode
Results op_entry(Inputs& inputs) {
  uint64_t key = key_input(inputs);
  Entry entry;
  entry.key = key;
  const Line* stored_key = inputs.optional("stored_key");
  if (stored_key)
    entry.key = number(stored_key->value);
  entry.control = control_from(fields(split(inputs.required("control").value),
                                      {"raw", "valid", "rpf_check", "port", "vlan", "zone", "count"}));
  const Line* legs = inputs.optional("legs");
  if (legs) {
    std::vector<uint8_t> list = leg_list(split(legs->value));
    std::copy(list.begin(), list.end(), entry.legs.begin());
  }

  std::array<uint64_t, kEntryWords> data = entry_words(entry);
  std::array<Word72, kEntryWords> words;
  for (unsigned word = 0; word < kEntryWords; word++)
    words[word] = secded_encode(data[word]);

  // inject errors as word and bit pairs
  for (const Line* flip : inputs.all("flip")) {
    std::vector<std::string> tokens = split(flip->value);
    if (tokens.size() != 2)
      throw error_at(*flip, "expected WORD BIT");
    unsigned word = unsigned(bounded(tokens[0], kEntryWords - 1));
    words[word] = flip_bit(words[word], unsigned(bounded(tokens[1], 71)));
  }

  uint8_t arrival_port = uint8_t(inputs.value("arrival_port", 7));
  uint16_t arrival_vlan = uint16_t(inputs.value("arrival_vlan", 0xFFF));
  LookupResult result = decode_entry(key, words, arrival_port, arrival_vlan);

  Results results;
  for (unsigned word = 0; word < kEntryWords; word++) {
    results["word" + decimal(word)] = {hex(data[word], 16)};
    results["check" + decimal(word)] = {hex(secded_check(data[word]), 2)};
  }
  results["outcome"] = {outcome_name(result.outcome)};
  std::vector<std::string> leg_tokens;
  for (uint8_t leg : result.legs)
    leg_tokens.push_back(decimal(leg));
  results["legs"] = {join(leg_tokens)};
  results["scope_zone"] = {decimal(result.control.scope_zone)};
  results["corrected_words"] = {decimal(result.corrected_words)};
  return results;
}

// ingress parse
Results op_parse(Inputs& inputs) {
  Bytes frame = hex_bytes(inputs.required("frame").value);
  uint16_t pvid = uint16_t(inputs.value("pvid", 0xFFF));
  RxFlags flags;
  flags.rx_error = inputs.value_or("rx_error", 0, 1);
  flags.overflow = inputs.value_or("overflow", 0, 1);
  flags.no_buffer = inputs.value_or("no_buffer", 0, 1);
  uint8_t punt_enable = uint8_t(inputs.value_or("punt_control", 0, 7));
  ParseResult parse = parse_frame(frame, flags, pvid, punt_enable);

  Results results;
  results["mac"] = {parse.mac_good ? "good" : counter_name(parse.reason)};
  results["verdict"] = {parse.accepted ? "accept" : "drop"};
  results["reason"] = {counter_name(parse.reason)};
  results["key"] = {hex(parse.key, 16)};
  results["vlan"] = {decimal(parse.vlan)};
  results["tagged"] = {decimal(parse.tagged)};
  results["ttl"] = {decimal(parse.ttl)};
  results["ip_length"] = {decimal(parse.ip_length)};
  results["stored_length"] = {decimal(parse.stored_length)};
  results["cells"] = {decimal(parse.cells)};
  results["protocol"] = {decimal(parse.protocol)};
  results["control"] = {parse.control ? "yes" : "no"};
  results["class"] = {parse.control ? punt_class_name(parse.punt_class) : "none"};
  return results;
}

std::string halfword_list(const std::vector<uint16_t>& halfwords) {
  std::vector<std::string> tokens;
  for (uint16_t value : halfwords)
    tokens.push_back(hex(value, 4));
  return join(tokens);
}

// one policer decision
Results op_police(Inputs& inputs) {
  unsigned tokens = unsigned(inputs.value("tokens", 0xFFF));
  unsigned rate = unsigned(inputs.value_or("rate", kPuntRateReset, kPuntRateMax));
  unsigned burst = unsigned(inputs.value_or("burst", kPuntBurstReset, kPuntBurstMax));
  unsigned level = unsigned(inputs.value_or("level", 0, kPuntStoreWords));
  unsigned charge = unsigned(inputs.value_or("charge", 0, kPuntChargeCells));
  unsigned cells = unsigned(inputs.value("cells", kFrameCellsMax));
  unsigned length = unsigned(inputs.value("length", kFrameMax - kFcsBytes));
  bool tick = inputs.value_or("tick", 0, 1);
  PuntStep step = punt_decide(tokens, rate, burst, level, charge, cells, length, tick);

  Results results;
  results["outcome"] = {punt_outcome_name(step.outcome)};
  results["counter"] = {counter_name(punt_counter(step.outcome))};
  results["tokens"] = {decimal(step.tokens)};
  results["level"] = {decimal(step.store_level)};
  results["charge"] = {decimal(step.charge)};
  results["words"] = {decimal(punt_words(length))};
  return results;
}

// descriptor and host reads of one punted frame
Results op_punt(Inputs& inputs) {
  Bytes frame = hex_bytes(inputs.required("frame").value);
  uint16_t pvid = uint16_t(inputs.value("pvid", 0xFFF));
  unsigned port = unsigned(inputs.value("port", kPorts - 1));
  uint8_t punt_enable = uint8_t(inputs.value("punt_control", 7));
  bool uncorrectable = inputs.value_or("uncorrectable", 0, 1);
  ParseResult parse = parse_frame(frame, RxFlags(), pvid, punt_enable);
  if (!parse.control)
    throw std::runtime_error("frame is not a control frame but " + counter_name(parse.reason));
  PuntDescriptor descriptor = punt_descriptor(port, parse, uncorrectable);
  Bytes stored(frame.begin(), frame.end() - kFcsBytes);
  std::vector<uint16_t> halfwords = punt_halfwords(descriptor, stored);

  Results results;
  results["class"] = {punt_class_name(parse.punt_class)};
  results["descriptor"] = {hex(descriptor.pack(), 8)};
  results["reads"] = {decimal(halfwords.size())};
  results["words"] = {decimal(punt_words(parse.stored_length))};
  results["cells"] = {decimal(parse.cells)};
  results["halfwords"] = {halfword_list(halfwords)};
  results["last"] = {hex(halfwords.back(), 4)};
  return results;
}

// inject frame from INJECT_DATA writes
Results op_inject(Inputs& inputs) {
  unsigned length = unsigned(inputs.value("length", 0x7FF));
  std::vector<uint16_t> writes;
  const Line* data = inputs.optional("writes");
  if (data) {
    for (const std::string& token : split(data->value))
      writes.push_back(uint16_t(bounded(token, 0xFFFF)));
  } else {
    Bytes bytes = hex_bytes(inputs.required("bytes").value);
    for (size_t index = 0; index < bytes.size(); index += 2)
      writes.push_back(uint16_t((bytes[index] << 8) | (index + 1 < bytes.size() ? bytes[index + 1] : 0)));
  }
  Bytes frame = inject_frame(inject_bytes(writes, length));

  Results results;
  results["frame"] = {hex_text(frame), true};
  results["fcs"] = {hex_text(Bytes(frame.end() - kFcsBytes, frame.end())), true};
  results["length"] = {decimal(frame.size())};
  results["tx_bytes"] = {decimal(inject_wire_length(length))};
  return results;
}

void load_records(Inputs& inputs, RecordTable& records) {
  for (const Line* line : inputs.all("record")) {
    std::vector<std::string> tokens = split(line->value);
    if (tokens.empty())
      throw error_at(*line, "expected INDEX FIELD=VALUE...");
    unsigned index = unsigned(bounded(tokens[0], kInterfaces - 1));
    records[index] = record_from(std::vector<std::string>(tokens.begin() + 1, tokens.end()));
  }
}

// pruning and compaction of one leg list
Results op_forward(Inputs& inputs) {
  RecordTable records{};
  load_records(inputs, records);
  std::vector<uint8_t> legs;
  for (const Line* line : inputs.all("legs")) {
    std::vector<uint8_t> part = leg_list(split(line->value));
    legs.insert(legs.end(), part.begin(), part.end());
  }

  PacketFacts facts;
  facts.arrival_port = uint8_t(inputs.value("arrival_port", 7));
  facts.arrival_vlan = uint16_t(inputs.value("arrival_vlan", 0xFFF));
  facts.ttl = uint8_t(inputs.value("ttl", 255));
  facts.ip_length = uint16_t(inputs.value("ip_length", 0xFFFF));
  facts.scope_zone = uint8_t(inputs.value("zone", 15));

  Bundle header;
  header.head = uint16_t(inputs.value_or("head", 0, 0xFFF));
  header.cells = uint8_t(inputs.value_or("cells", 1, 31));
  header.length = uint16_t(inputs.value_or("length", 60, 0x7FF));
  header.epoch = uint8_t(inputs.value_or("epoch", 0, 1));
  header.ingress_tagged = inputs.value_or("tagged", 0, 1);

  std::vector<LegDecision> decisions = evaluate_legs(legs, records, facts);
  std::vector<GroupBundles> groups = compact(decisions, header);

  Results results;
  std::vector<std::string> rules, slots;
  unsigned survivors = 0;
  for (const LegDecision& decision : decisions) {
    rules.push_back(prune_name(decision.rule));
    slots.push_back(decision.slot < 0 ? "-" : decimal(unsigned(decision.slot)));
    survivors += decision.slot >= 0;
  }
  results["rules"] = {join(rules)};
  results["slots"] = {join(slots)};
  results["survivors"] = {decimal(survivors)};
  results["groups"] = {decimal(groups.size())};
  std::vector<std::string> present;
  for (size_t group = 0; group < groups.size(); group++) {
    for (unsigned port = 0; port < kPorts; port++) {
      const Bundle& bundle = groups[group][port];
      if (bundle.copies == 0)
        continue;
      std::string name = decimal(group) + "." + decimal(port);
      present.push_back(name);
      std::vector<std::string> bundle_legs;
      for (unsigned copy = 0; copy < bundle.copies; copy++)
        bundle_legs.push_back(decimal(bundle.legs[copy]));
      results["bundle." + name] = {join(bundle_legs)};
      results["copies." + name] = {decimal(bundle.copies)};
      results["word." + name] = {bundle_word(bundle)};
    }
  }
  results["bundles"] = {join(present)};
  return results;
}

// admission events in order
Results op_admit(Inputs& inputs) {
  Admission admission;
  Results results;
  unsigned step = 0;
  for (const Line& line : inputs.lines()) {
    step++;
    std::vector<std::string> tokens = split(line.value);
    if (line.key == "admit" && tokens.size() == 3) {
      unsigned port = unsigned(bounded(tokens[0], kPorts - 1));
      std::vector<bool> admitted = admission.admit(port, unsigned(bounded(tokens[1], kFrameCellsMax)),
                                                   unsigned(bounded(tokens[2], kGroupSlots)));
      std::vector<std::string> verdicts;
      for (bool copy : admitted)
        verdicts.push_back(copy ? "admit" : "drop");
      results["step." + decimal(step)] = {join(verdicts)};
      results["charge." + decimal(step)] = {decimal(admission.charge(port))};
    } else if (line.key == "release" && (tokens.size() == 2 || tokens.size() == 3)) {
      unsigned port = unsigned(bounded(tokens[0], kPorts - 1));
      unsigned count = tokens.size() == 3 ? unsigned(bounded(tokens[2], 1000)) : 1;
      for (unsigned copy = 0; copy < count; copy++)
        admission.release(port, unsigned(bounded(tokens[1], kFrameCellsMax)));
      results["charge." + decimal(step)] = {decimal(admission.charge(port))};
    } else {
      throw error_at(line, "expected 'admit PORT CELLS COPIES' or 'release PORT CELLS [COUNT]'");
    }
  }
  inputs.use_all();
  for (unsigned port = 0; port < kPorts; port++)
    results["final." + decimal(port)] = {decimal(admission.charge(port))};
  return results;
}

// egress rewrite of one copy
Results op_rewrite(Inputs& inputs) {
  Bytes stored;
  const Line* frame = inputs.optional("frame");
  if (frame) {
    Bytes received = hex_bytes(frame->value);
    if (received.size() < kFcsBytes + 34)
      throw error_at(*frame, "frame too short");
    stored.assign(received.begin(), received.end() - kFcsBytes);
  } else {
    stored = hex_bytes(inputs.required("stored").value);
  }
  bool tagged = inputs.value("tagged", 1);
  RecordReadback record = full_record_from(split(inputs.required("record").value));
  uint16_t tpid = uint16_t(inputs.value_or("outer_tpid", kOuterTpidReset, 0xFFFF));
  Bytes out = rewrite_copy(stored, tagged, record.record, record.outer, tpid);

  unsigned ip = 14 + (record.record.tag_out ? 4 : 0) + (record.outer.push ? 4 : 0);
  Results results;
  results["frame"] = {hex_text(out), true};
  results["length"] = {decimal(out.size())};
  results["copy_length"] = {decimal(copy_length(unsigned(stored.size()), tagged, record.record.tag_out,
                                                record.outer.push))};
  results["ttl"] = {decimal(out[ip + 8])};
  results["checksum"] = {hex((out[ip + 10] << 8) | out[ip + 11], 4)};
  results["checksum_full"] = {hex(ipv4_checksum(&out[ip], 4u * (out[ip] & 0xF)), 4)};
  results["header_ok"] = {ipv4_header_ok(&out[ip], 4u * (out[ip] & 0xF)) ? "yes" : "no"};
  results["fcs_ok"] = {fcs_ok(out) ? "yes" : "no"};
  return results;
}

// full and incremental IPv4 checksum
Results op_checksum(Inputs& inputs) {
  Results results;
  const Line* header = inputs.optional("header");
  if (header) {
    Bytes bytes = hex_bytes(header->value);
    if (bytes.size() < 20 || bytes.size() % 4)
      throw error_at(*header, "an IPv4 header is a multiple of four bytes, at least 20");
    results["checksum"] = {hex(ipv4_checksum(bytes.data(), bytes.size()), 4)};
    results["header_ok"] = {ipv4_header_ok(bytes.data(), bytes.size()) ? "yes" : "no"};
  }
  const Line* update = inputs.optional("update");
  if (update) {
    std::vector<std::string> tokens = split(update->value);
    if (tokens.size() != 3)
      throw error_at(*update, "expected CHECKSUM OLD_WORD NEW_WORD");
    results["updated"] = {hex(checksum_update(uint16_t(bounded(tokens[0], 0xFFFF)), uint16_t(bounded(tokens[1], 0xFFFF)),
                                              uint16_t(bounded(tokens[2], 0xFFFF))), 4)};
  }
  if (results.empty())
    throw std::runtime_error("missing input 'header' or 'update'");
  return results;
}

Results op_crc(Inputs& inputs) {
  Bytes bytes = hex_bytes(inputs.required("bytes").value);
  Bytes framed = with_fcs(bytes);
  Results results;
  results["crc"] = {hex(crc32(bytes.data(), bytes.size()), 8)};
  results["fcs"] = {hex_text(Bytes(framed.end() - kFcsBytes, framed.end())), true};
  return results;
}

std::vector<std::string> host_steps(const std::vector<HostWrite>& writes) {
  std::vector<std::string> steps;
  for (const HostWrite& write : writes) {
    if (write.kind == HostWrite::Kind::commit)
      steps.push_back("commit:" + hex(write.bucket, 4));
    else if (write.kind == HostWrite::Kind::clear)
      steps.push_back("clear:" + hex(write.bucket, 4));
    else
      steps.push_back("displacement:" + hex(write.index, 3) + "=" + hex(write.entry.pack(), 5));
  }
  return steps;
}

// whole router driven by host and port events
Results op_router(Inputs& inputs) {
  Router model;
  Results results;
  unsigned step = 0;
  for (const Line& line : inputs.lines()) {
    step++;
    std::string name = decimal(step);
    std::vector<std::string> tokens = split(line.value);

    if (line.key == "port" && tokens.size() >= 1) {
      unsigned port = unsigned(bounded(tokens[0], kPorts - 1));
      auto values = fields(std::vector<std::string>(tokens.begin() + 1, tokens.end()), {"enable", "link_up", "pvid"});
      uint16_t control = model.port_control(port);
      uint16_t enable = uint16_t(field_or(values, "enable", control & 1, 1));
      uint16_t link = uint16_t(field_or(values, "link_up", (control >> 1) & 1, 1));
      uint16_t pvid = uint16_t(field_or(values, "pvid", control >> 4, 0xFFF));
      unsigned flushed = model.write_port_control(port, uint16_t(enable | (link << 1) | (pvid << 4)));
      results["flushed." + name] = {decimal(flushed)};
    } else if (line.key == "record" && tokens.size() >= 1) {
      unsigned index = unsigned(bounded(tokens[0], kInterfaces - 1));
      RecordReadback staged = full_record_from(std::vector<std::string>(tokens.begin() + 1, tokens.end()));
      bool taken = model.commit_record(index, staged.record, staged.outer);
      results["commit." + name] = {taken ? (model.records().busy() ? "waiting" : "done") : "ignored"};
    } else if (line.key == "outer_tpid" && tokens.size() == 1) {
      bool written = model.write_outer_tpid(uint16_t(bounded(tokens[0], 0xFFFF)));
      results["tpid." + name] = {written ? "written" : "ignored"};
    } else if ((line.key == "read" && tokens.size() == 1) || (line.key == "update" && tokens.size() >= 2)) {
      // a read fills RECORD_DATA and RECORD_OUTER, and an update commits them with some fields changed
      unsigned index = unsigned(bounded(tokens[0], kInterfaces - 1));
      std::optional<RecordReadback> read = model.read_record(index);
      results["read." + name] = {read ? hex(read->record.pack(), 16) : "ignored"};
      results["read_outer." + name] = {read ? hex(read->outer.pack(), 4) : "ignored"};
      if (line.key == "update") {
        if (!read)
          throw error_at(line, "update while a commit is busy");
        auto values = fields(std::vector<std::string>(tokens.begin() + 1, tokens.end()), record_and_outer_fields());
        bool taken = model.commit_record(index, record_fields(values, read->record), outer_fields(values, read->outer));
        results["commit." + name] = {taken ? (model.records().busy() ? "waiting" : "done") : "ignored"};
      }
    } else if (line.key == "install") {
      auto values = fields(tokens, {"source", "group", "valid", "rpf_check", "port", "vlan", "zone", "legs"});
      Entry entry;
      entry.key = make_key(address(values.at("source")), address(values.at("group")));
      std::vector<uint8_t> legs = leg_list(comma_list(values.count("legs") ? values.at("legs") : ""));
      values.erase("source");
      values.erase("group");
      values.erase("legs");
      entry.control = control_from(values);
      entry.control.leg_count = uint8_t(legs.size());
      std::copy(legs.begin(), legs.end(), entry.legs.begin());
      std::vector<HostWrite> writes;
      bool placed = model.install(entry, &writes);
      results["install." + name] = {placed ? "yes" : "no"};
      if (placed)
        results["bucket." + name] = {hex(*model.bucket_of_key(entry.key), 4)};
      results["host." + name] = {join(host_steps(writes))};
    } else if (line.key == "remove" && tokens.size() == 2) {
      std::vector<HostWrite> writes;
      bool removed = model.remove(make_key(address(tokens[0]), address(tokens[1])), &writes);
      results["remove." + name] = {removed ? "yes" : "no"};
      results["host." + name] = {join(host_steps(writes))};
    } else if (line.key == "flip" && tokens.size() == 4) {
      uint64_t key = make_key(address(tokens[0]), address(tokens[1]));
      std::optional<uint16_t> bucket = model.bucket_of_key(key);
      if (!bucket)
        throw error_at(line, "key not installed");
      uint32_t where = sram_address(*bucket, unsigned(bounded(tokens[2], kEntryWords - 1)));
      model.write_sram(where, flip_bit(model.read_sram(where), unsigned(bounded(tokens[3], 71))));
    } else if (line.key == "receive" && tokens.size() >= 3) {
      unsigned port = unsigned(bounded(tokens[0], kPorts - 1));
      RxFlags flags;
      for (const std::string& flag : comma_list(tokens[1])) {
        if (flag == "rx_error")
          flags.rx_error = true;
        else if (flag == "overflow")
          flags.overflow = true;
        else if (flag == "no_buffer")
          flags.no_buffer = true;
        else if (flag != "none")
          throw error_at(line, "unknown receive flag '" + flag + "'");
      }
      std::string frame;
      for (size_t index = 2; index < tokens.size(); index++)
        frame += tokens[index];
      PacketResult packet = model.receive(port, hex_bytes(frame), flags);
      std::string verdict = packet.discarded         ? "discarded"
                            : packet.punted         ? "punt_" + punt_outcome_name(packet.punt)
                            : packet.parse.accepted ? outcome_name(packet.lookup.outcome)
                                                    : counter_name(packet.parse.reason);
      results["rx." + name] = {verdict};
      results["admitted." + name] = {decimal(packet.admitted)};
      results["dropped." + name] = {decimal(packet.copies.size() - packet.admitted)};
      std::vector<std::string> words;
      for (const QueueWord& word : packet.words) {
        std::string where = decimal(word.group) + "." + decimal(word.port);
        words.push_back(where);
        results["word." + name + "." + where] = {bundle_word(word.bundle)};
      }
      results["words." + name] = {join(words)};
    } else if (line.key == "transmit" && (tokens.size() == 1 || (tokens.size() == 2 && tokens[1] == "corrupt"))) {
      std::optional<Transmission> sent = model.transmit(unsigned(bounded(tokens[0], kPorts - 1)), tokens.size() == 2);
      results["tx." + name] = {sent ? hex_text(sent->frame) : "none", bool(sent)};
      results["tx_leg." + name] = {sent ? decimal(sent->leg) : "none"};
      results["tx_epoch." + name] = {sent ? decimal(sent->epoch) : "none"};
      results["tx_length." + name] = {sent ? decimal(sent->frame.size()) : "none"};
    } else if ((line.key == "punt_control" || line.key == "punt_rate" || line.key == "punt_burst") &&
               tokens.size() == 2) {
      unsigned port = unsigned(bounded(tokens[0], kPorts - 1));
      if (line.key == "punt_control")
        model.write_punt_control(port, uint8_t(bounded(tokens[1], 7)));
      else if (line.key == "punt_rate")
        model.write_punt_rate(port, unsigned(bounded(tokens[1], kPuntRateMax)));
      else
        model.write_punt_burst(port, unsigned(bounded(tokens[1], kPuntBurstMax)));
    } else if (line.key == "tick" && tokens.size() <= 1) {
      uint64_t count = tokens.empty() ? 1 : bounded(tokens[0], 100000);
      while (count--)
        model.punt_tick();
    } else if (line.key == "punt_copy" && (tokens.empty() || (tokens.size() == 1 && tokens[0] == "uncorrectable"))) {
      std::optional<PuntDescriptor> copied = model.punt_copied(!tokens.empty());
      results["copied." + name] = {copied ? hex(copied->pack(), 8) : "none"};
    } else if (line.key == "punt_read" && tokens.size() == 1) {
      std::vector<uint16_t> reads;
      for (uint64_t count = bounded(tokens[0], 1024); count > 0; count--)
        reads.push_back(model.read_punt_data());
      results["read." + name] = {halfword_list(reads)};
    } else if (line.key == "punt_discard" && tokens.empty()) {
      results["discard." + name] = {model.discard_punt() ? "yes" : "ignored"};
    } else if (line.key == "inject" && tokens.size() >= 2) {
      unsigned ports = unsigned(bounded(tokens[0], 0xFF));
      std::string bytes;
      for (size_t index = 1; index < tokens.size(); index++)
        bytes += tokens[index];
      std::vector<std::string> sent;
      for (const InjectSend& send : model.inject(uint8_t(ports), hex_bytes(bytes))) {
        sent.push_back(decimal(send.port) + (send.sent ? "=sent" : "=dropped"));
        if (send.sent)
          results["inject." + name + "." + decimal(send.port)] = {hex_text(send.frame), true};
      }
      results["inject." + name] = {join(sent)};
    } else if (line.key == "sram_reset" && tokens.size() == 1) {
      model.set_sram_in_reset(bounded(tokens[0], 1));
    } else if (line.key == "flush" && tokens.size() == 1) {
      results["flush." + name] = {decimal(model.flush(unsigned(bounded(tokens[0], kPorts - 1))))};
    } else {
      throw error_at(line, "not a router event or wrong number of values");
    }
  }
  inputs.use_all();

  // final state and every nonzero counter
  for (unsigned kind = 0; kind < kCounterKinds; kind++) {
    CounterKind counter = static_cast<CounterKind>(kind);
    for (unsigned index = 0; index < counter_indices(counter); index++)
      results["counter." + counter_name(counter) + "." + decimal(index)] = {decimal(model.counters().total(counter, index))};
  }
  std::vector<std::string> counters;
  for (const Counters::Value& value : model.counters().nonzero())
    counters.push_back(counter_name(value.kind) + "." + decimal(value.index) + "=" + decimal(value.total));
  results["counters"] = {join(counters)};
  results["cells_in_use"] = {decimal(model.cells_in_use())};
  results["epoch"] = {decimal(model.records().active_epoch())};
  results["busy"] = {model.records().busy() ? "yes" : "no"};
  results["outer_tpid"] = {hex(model.outer_tpid(), 4)};
  for (unsigned epoch = 0; epoch < 2; epoch++)
    results["epoch_tpid." + decimal(epoch)] = {hex(model.records().outer_tpid(epoch), 4)};
  for (unsigned port = 0; port < kPorts; port++) {
    results["charge." + decimal(port)] = {decimal(model.charge(port))};
    results["queued." + decimal(port)] = {decimal(model.queued(port))};
    results["tokens." + decimal(port)] = {decimal(model.handoff().policer(port).tokens())};
  }
  results["punt_level"] = {decimal(model.punt_level())};
  results["punt_charge"] = {decimal(model.handoff().charge())};
  results["punt_ready"] = {model.punt_ready() ? "yes" : "no"};
  results["punt_waiting"] = {decimal(model.punt_waiting())};
  return results;
}

const std::map<std::string, std::function<Results(Inputs&)>>& operations() {
  static const std::map<std::string, std::function<Results(Inputs&)>> table = {
      {"secded", op_secded}, {"hash", op_hash},       {"place", op_place},       {"entry", op_entry},
      {"parse", op_parse},   {"forward", op_forward}, {"admit", op_admit},       {"rewrite", op_rewrite},
      {"checksum", op_checksum}, {"crc", op_crc},     {"router", op_router},
      {"police", op_police}, {"punt", op_punt},       {"inject", op_inject}};
  return table;
}

// compare one token pair, numbers by value
bool same_token(const std::string& actual, const std::string& expected) {
  if (is_number(actual) && is_number(expected) && actual.size() <= 18 && expected.size() <= 18)
    return number(actual) == number(expected);
  return actual == expected;
}

std::string without_space(const std::string& text) {
  std::string result;
  for (char c : text) {
    if (!std::isspace(uint8_t(c)))
      result += char(std::tolower(uint8_t(c)));
  }
  return result;
}

}  // namespace

std::vector<Case> read_case_file(const std::string& path) {
  std::ifstream file(path);
  if (!file)
    throw std::runtime_error(path + ": cannot open");

  std::vector<Case> result;
  std::string text;
  int number = 0;
  Line* previous = nullptr;
  while (std::getline(file, text)) {
    number++;

    // drop comments, a hash that starts the line or follows white space
    for (size_t index = 0; index < text.size(); index++) {
      if (text[index] == '#' && (index == 0 || std::isspace(uint8_t(text[index - 1])))) {
        text.resize(index);
        break;
      }
    }
    if (trim(text).empty())
      continue;

    // an indented line continues the one above
    if (std::isspace(uint8_t(text[0]))) {
      if (!previous)
        throw std::runtime_error(path + ":" + std::to_string(number) + ": continuation without a line to continue");
      previous->value += " " + trim(text);
      continue;
    }

    std::vector<std::string> tokens = split(text);
    std::string rest = trim(text.substr(text.find(tokens[0]) + tokens[0].size()));
    if (tokens[0] == "case") {
      if (tokens.size() != 2)
        throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'case NAME'");
      result.push_back(Case{path, tokens[1], "", number, {}, {}});
      previous = nullptr;
      continue;
    }
    if (result.empty())
      throw std::runtime_error(path + ":" + std::to_string(number) + ": line before the first case");
    Case& current = result.back();
    if (tokens[0] == "op") {
      if (tokens.size() != 2 || !current.op.empty() || !operations().count(tokens[1]))
        throw std::runtime_error(path + ":" + std::to_string(number) + ": bad or repeated op line");
      current.op = tokens[1];
      previous = nullptr;
    } else if (tokens[0] == "expect") {
      if (tokens.size() < 3)
        throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'expect NAME VALUE'");
      std::string value = trim(rest.substr(rest.find(tokens[1]) + tokens[1].size()));
      current.expects.push_back(Line{tokens[1], value, number});
      previous = &current.expects.back();
    } else {
      current.inputs.push_back(Line{tokens[0], rest, number});
      previous = &current.inputs.back();
    }
  }

  // a case without an op or without an expectation checks nothing
  for (const Case& item : result) {
    if (item.op.empty() || item.expects.empty())
      throw std::runtime_error(path + ":" + std::to_string(item.number) + ": case " + item.name +
                               " has no op or no expect line");
  }
  if (result.empty())
    throw std::runtime_error(path + ": no cases");
  return result;
}

std::vector<std::string> list_case_files(const std::string& directory) {
  DIR* handle = opendir(directory.c_str());
  if (!handle)
    throw std::runtime_error(directory + ": cannot open directory");
  std::vector<std::string> files;
  while (dirent* entry = readdir(handle)) {
    std::string name = entry->d_name;
    if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
      files.push_back(directory + "/" + name);
  }
  closedir(handle);
  std::sort(files.begin(), files.end());
  if (files.empty())
    throw std::runtime_error(directory + ": no case files");
  return files;
}

Results run_case(const Case& item) {
  Inputs inputs(item);
  Results results = operations().at(item.op)(inputs);
  inputs.finish();
  return results;
}

std::vector<std::string> check_case(const Case& item, const Results& results) {
  std::vector<std::string> failures;
  for (const Line& expect : item.expects) {
    auto found = results.find(expect.key);
    std::string where = "line " + std::to_string(expect.number) + ": " + expect.key;
    if (found == results.end()) {
      failures.push_back(where + ": no such result");
      continue;
    }
    const Result& actual = found->second;
    bool match;
    if (actual.bytes) {
      if (expect.value.find('{') != std::string::npos)
        match = without_space(actual.value) == hex_text(hex_bytes(expect.value));
      else
        match = without_space(actual.value) == without_space(expect.value);
    } else {
      std::vector<std::string> left = split(actual.value), right = split(expect.value);
      match = left.size() == right.size();
      for (size_t index = 0; match && index < left.size(); index++)
        match = same_token(left[index], right[index]);
    }
    if (!match)
      failures.push_back(where + ": got '" + actual.value + "', expected '" + expect.value + "'");
  }
  return failures;
}

Line mutate(const Line& expect, const Results& results) {
  Line wrong = expect;
  auto found = results.find(expect.key);

  // flip the low bit of the last hex digit of a byte string
  if (found != results.end() && found->second.bytes) {
    size_t last = wrong.value.find_last_not_of(" \t");
    char digit = wrong.value[last];
    if (!std::isxdigit(uint8_t(digit))) {
      wrong.value += " 00";
      return wrong;
    }
    int nibble = std::isdigit(uint8_t(digit)) ? digit - '0' : std::tolower(uint8_t(digit)) - 'a' + 10;
    wrong.value[last] = "0123456789abcdef"[(nibble ^ 1) & 0xF];
    return wrong;
  }

  // otherwise change the last token, a number by one
  std::vector<std::string> tokens = split(wrong.value);
  std::string& token = tokens.back();
  size_t equals = token.rfind('=');
  std::string head = equals == std::string::npos ? "" : token.substr(0, equals + 1);
  std::string tail = equals == std::string::npos ? token : token.substr(equals + 1);
  if (is_hex_number(tail)) {
    char& digit = tail.back();
    int nibble = std::isdigit(uint8_t(digit)) ? digit - '0' : std::tolower(uint8_t(digit)) - 'a' + 10;
    digit = "0123456789abcdef"[(nibble ^ 1) & 0xF];
  } else if (is_decimal(tail)) {
    tail = std::to_string(std::stoull(tail) + 1);
  } else {
    tail += "_wrong";
  }
  token = head + tail;
  wrong.value = join(tokens);
  return wrong;
}

}  // namespace cases
