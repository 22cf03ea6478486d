// Reference model unit tests
#include <cstdio>
#include <cstring>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "case_runner.h"
#include "harness.h"
#include "router_model.h"

using namespace router;
using harness::expect_equal;
using harness::expect_true;
using harness::Failure;

namespace {

uint64_t hex_value(const std::string& token) { return std::stoull(token, nullptr, 16); }

// compare the model with functions and layouts printed from the RTL packages
void check_package_vectors(const std::string& path) {
  std::ifstream file(path);
  if (!file)
    throw Failure(path + ": cannot open");

  const std::map<std::string, unsigned> sizes = {
      {"PORTS", kPorts}, {"LANES", kLanes}, {"LEGS", kLegs}, {"GROUP_SLOTS", kGroupSlots},
      {"INTERFACES", kInterfaces}, {"ZONES", kZones}, {"CELLS", kCells}, {"CELL_BYTES", kCellBytes},
      {"FRAME_CELLS_MAX", kFrameCellsMax}, {"PORT_LIMIT_CELLS", kPortLimitCells},
      {"RESERVE_CELLS", kReserveCells}, {"FRAME_MIN", kFrameMin}, {"FRAME_MAX", kFrameMax},
      {"FCS_BYTES", kFcsBytes}, {"ENTRY_WORDS", kEntryWords}, {"BUCKET_BITS", kBucketBits},
      {"H2_BITS", kH2Bits}, {"H1_FUNCTIONS", kH1Functions}, {"PUNT_STORE_WORDS", kPuntStoreWords},
      {"PUNT_CHARGE_CELLS", kPuntChargeCells}, {"PUNT_TICK_CYCLES", kPuntTickCycles},
      {"PUNT_TOKEN_FRACTION_BITS", kPuntTokenFractionBits}, {"INJECT_BYTES_MAX", kInjectBytesMax}};
  const std::map<std::string, unsigned> values = {
      {"OUTER_TPID", kOuterTpidReset}, {"PUNT_RATE", kPuntRateReset}, {"PUNT_BURST", kPuntBurstReset}};
  std::map<std::string, unsigned> seen;
  std::string text;
  int number = 0;
  bool ended = false;
  while (std::getline(file, text)) {
    number++;
    std::istringstream line(text);
    std::string kind;
    line >> kind;
    std::string where = path + ":" + std::to_string(number);
    if (ended)
      throw Failure(where + ": text after end");

    if (kind == "size") {
      std::string name;
      unsigned value;
      line >> name >> value;
      if (!line || !sizes.count(name))
        throw Failure(where + ": unparsed size line");
      expect_equal(sizes.at(name), value, where + ": " + name);
    } else if (kind == "prune") {
      std::string name;
      unsigned value;
      line >> name >> value;
      if (!line || value > 5)
        throw Failure(where + ": unparsed prune line");
      expect_true(prune_name(PruneRule(value)) == name, where + ": prune rule " + name + " has another value");
    } else if (kind == "counter") {
      std::string name;
      unsigned value;
      CounterKind counter;
      line >> name >> value;
      if (!line || !counter_from_name(name, counter))
        throw Failure(where + ": unparsed counter line");
      expect_equal(unsigned(counter), value, where + ": counter " + name);
    } else if (kind == "hash") {
      std::string key, h2, h1[4];
      line >> key >> h2 >> h1[0] >> h1[1] >> h1[2] >> h1[3];
      if (!line)
        throw Failure(where + ": unparsed hash line");
      expect_equal(hash_h2(hex_value(key)), hex_value(h2), where + ": h2");
      for (unsigned select = 0; select < 4; select++)
        expect_equal(hash_h1(hex_value(key), select), hex_value(h1[select]), where + ": h1_" + std::to_string(select));
    } else if (kind == "secded") {
      std::string data, check;
      line >> data >> check;
      if (!line)
        throw Failure(where + ": unparsed secded line");
      expect_equal(secded_check(hex_value(data)), hex_value(check), where + ": check bits");
    } else if (kind == "record") {
      std::string raw;
      unsigned enable, port, tag_out, vlan, ttl, mtu, boundary, reserved;
      line >> raw >> enable >> port >> tag_out >> vlan >> ttl >> mtu >> boundary >> reserved;
      if (!line)
        throw Failure(where + ": unparsed record line");
      InterfaceRecord record = InterfaceRecord::unpack(hex_value(raw));
      expect_equal(unsigned(record.enable), enable, where + ": enable");
      expect_equal(unsigned(record.port), port, where + ": port");
      expect_equal(unsigned(record.tag_out), tag_out, where + ": tag_out");
      expect_equal(unsigned(record.vlan), vlan, where + ": vlan");
      expect_equal(unsigned(record.ttl_threshold), ttl, where + ": ttl_threshold");
      expect_equal(unsigned(record.mtu), mtu, where + ": mtu");
      expect_equal(unsigned(record.boundary), boundary, where + ": boundary");
      expect_equal(unsigned(record.reserved), reserved, where + ": reserved");
      expect_equal(record.pack(), hex_value(raw), where + ": record pack");
    } else if (kind == "outer") {
      std::string raw;
      unsigned pcp, push, vid;
      line >> raw >> pcp >> push >> vid;
      if (!line)
        throw Failure(where + ": unparsed outer line");
      OuterTag outer = OuterTag::unpack(uint16_t(hex_value(raw)));
      expect_equal(unsigned(outer.pcp), pcp, where + ": outer_pcp");
      expect_equal(unsigned(outer.push), push, where + ": push");
      expect_equal(unsigned(outer.vid), vid, where + ": outer_vid");
      expect_equal(unsigned(outer.pack()), unsigned(hex_value(raw)), where + ": outer pack");
    } else if (kind == "value") {
      std::string name, value;
      line >> name >> value;
      if (!line || !values.count(name))
        throw Failure(where + ": unparsed value line");
      expect_equal(values.at(name), unsigned(hex_value(value)), where + ": " + name + " reset");
    } else if (kind == "control") {
      std::string raw;
      unsigned valid, rpf_check, port, vlan, zone, count;
      line >> raw >> valid >> rpf_check >> port >> vlan >> zone >> count;
      if (!line)
        throw Failure(where + ": unparsed control line");
      EntryControl control = EntryControl::unpack(hex_value(raw));
      expect_equal(unsigned(control.valid), valid, where + ": valid");
      expect_equal(unsigned(control.rpf_check), rpf_check, where + ": rpf_check");
      expect_equal(unsigned(control.arrival_port), port, where + ": arrival_port");
      expect_equal(unsigned(control.arrival_vlan), vlan, where + ": arrival_vlan");
      expect_equal(unsigned(control.scope_zone), zone, where + ": scope_zone");
      expect_equal(unsigned(control.leg_count), count, where + ": leg_count");
      expect_equal(control.pack(), hex_value(raw), where + ": control pack");
    } else if (kind == "bundle") {
      std::string high, low;
      unsigned head, cells, length, epoch, tagged, copies, legs[8];
      line >> high >> low >> head >> cells >> length >> epoch >> tagged >> copies;
      for (unsigned& leg : legs)
        line >> leg;
      if (!line)
        throw Failure(where + ": unparsed bundle line");
      Bundle::Packed packed{hex_value(low), hex_value(high)};
      Bundle bundle = Bundle::unpack(packed);
      expect_equal(unsigned(bundle.head), head, where + ": head");
      expect_equal(unsigned(bundle.cells), cells, where + ": cells");
      expect_equal(unsigned(bundle.length), length, where + ": length");
      expect_equal(unsigned(bundle.epoch), epoch, where + ": epoch");
      expect_equal(unsigned(bundle.ingress_tagged), tagged, where + ": ingress_tagged");
      expect_equal(unsigned(bundle.copies), copies, where + ": copies");
      for (unsigned slot = 0; slot < 8; slot++)
        expect_equal(unsigned(bundle.legs[slot]), legs[slot], where + ": legs[" + std::to_string(slot) + "]");
      expect_equal(bundle.pack().low, packed.low, where + ": bundle pack low");
      expect_equal(bundle.pack().high, packed.high, where + ": bundle pack high");
    } else if (kind == "descriptor") {
      std::string raw;
      unsigned length, port, vlan, punt_class, tagged, uncorrectable;
      line >> raw >> length >> port >> vlan >> punt_class >> tagged >> uncorrectable;
      if (!line)
        throw Failure(where + ": unparsed descriptor line");
      PuntDescriptor descriptor = PuntDescriptor::unpack(uint32_t(hex_value(raw)));
      expect_equal(unsigned(descriptor.length), length, where + ": length");
      expect_equal(unsigned(descriptor.port), port, where + ": port");
      expect_equal(unsigned(descriptor.vlan), vlan, where + ": vlan");
      expect_equal(unsigned(descriptor.punt_class), punt_class, where + ": punt_class");
      expect_equal(unsigned(descriptor.tagged), tagged, where + ": tagged");
      expect_equal(unsigned(descriptor.uncorrectable), uncorrectable, where + ": uncorrectable");
      expect_equal(descriptor.pack(), uint32_t(hex_value(raw)), where + ": descriptor pack");
    } else if (kind == "end") {
      ended = true;
      continue;
    } else {
      throw Failure(where + ": unparsed line '" + text + "'");
    }
    seen[kind]++;
  }

  // every kind of line must be there in number
  expect_true(ended, path + ": no end line, the vector run did not finish");
  expect_equal(seen["size"], unsigned(sizes.size()), "size lines");
  expect_equal(seen["prune"], 6u, "prune lines");
  expect_equal(seen["counter"], kCounterKinds, "counter lines");
  expect_true(seen["hash"] >= 1000 && seen["secded"] >= 1000, "fewer than 1000 hash or secded lines");
  expect_true(seen["record"] >= 100 && seen["outer"] >= 100 && seen["control"] >= 100 && seen["bundle"] >= 100,
              "fewer than 100 record, outer, control or bundle lines");
  expect_equal(seen["value"], unsigned(values.size()), "value lines");
  expect_true(seen["descriptor"] >= 100, "fewer than 100 descriptor lines");
  std::printf("      %u hash, %u secded, %u record, %u outer, %u control, %u bundle, %u descriptor lines agree\n",
              seen["hash"], seen["secded"], seen["record"], seen["outer"], seen["control"], seen["bundle"],
              seen["descriptor"]);
}

// CRC-32 check value of the ASCII digits 1 to 9
void check_crc_catalogue() {
  const char* digits = "123456789";
  expect_equal(crc32(reinterpret_cast<const uint8_t*>(digits), std::strlen(digits)), 0xCBF43926u, "crc32(123456789)");
}

// every single error corrected, every double error detected
void check_secded_all_positions() {
  std::mt19937_64 random(7);
  std::vector<uint64_t> samples = {0, ~uint64_t(0), 0x0123456789ABCDEFull};
  for (int index = 0; index < 20; index++)
    samples.push_back(random());

  // columns are distinct, odd weight and not a check column
  for (unsigned bit = 0; bit < 64; bit++) {
    int weight = __builtin_popcount(secded_column(bit));
    expect_true(weight == 3 || weight == 5, "column " + std::to_string(bit) + " has weight " + std::to_string(weight));
    for (unsigned other = 0; other < bit; other++)
      expect_true(secded_column(bit) != secded_column(other), "columns " + std::to_string(bit) + " and " +
                                                                  std::to_string(other) + " are equal");
  }

  unsigned singles = 0, doubles = 0;
  for (uint64_t data : samples) {
    Word72 clean = secded_encode(data);
    expect_true(secded_decode(clean).status == EccStatus::clean, "clean word not clean");
    for (unsigned first = 0; first < 72; first++) {
      Word72 single = flip_bit(clean, first);
      EccResult corrected = secded_decode(single);
      expect_true(corrected.status == EccStatus::corrected && corrected.data == data &&
                      corrected.position == int(first),
                  "single error at " + std::to_string(first) + " not corrected");
      singles++;
      for (unsigned second = first + 1; second < 72; second++) {
        expect_true(secded_decode(flip_bit(single, second)).status == EccStatus::uncorrectable,
                    "double error at " + std::to_string(first) + "," + std::to_string(second) + " not detected");
        doubles++;
      }
    }
  }
  std::printf("      %u single and %u double errors\n", singles, doubles);
}

Bytes random_header(std::mt19937_64& random) {
  Bytes header(20);
  for (uint8_t& byte : header)
    byte = uint8_t(random());
  header[0] = 0x45;
  header[8] = uint8_t(2 + random() % 254);
  uint16_t checksum = ipv4_checksum(header.data(), header.size());
  header[10] = uint8_t(checksum >> 8);
  header[11] = uint8_t(checksum);
  return header;
}

// RFC 1624 equation 3 against a full recomputation
void check_incremental_checksum() {
  std::mt19937_64 random(11);
  for (int index = 0; index < 200000; index++) {
    Bytes header = random_header(random);
    uint16_t old_word = uint16_t((header[8] << 8) | header[9]);
    uint16_t old_checksum = uint16_t((header[10] << 8) | header[11]);
    header[8]--;
    uint16_t new_word = uint16_t((header[8] << 8) | header[9]);
    uint16_t updated = checksum_update(old_checksum, old_word, new_word);
    uint16_t full = ipv4_checksum(header.data(), header.size());
    if (updated != full) {
      char message[96];
      std::snprintf(message, sizeof message, "header %d: incremental 0x%04x, full 0x%04x", index, updated, full);
      throw Failure(message);
    }
  }
  std::printf("      200000 headers agree\n");
}

Bytes random_frame(std::mt19937_64& random, bool tagged, uint16_t vid, unsigned ip_length) {
  Bytes frame = {0x01, 0x00, 0x5E, 0, 0, 0};
  for (int index = 0; index < 6; index++)
    frame.push_back(uint8_t(random() & 0xFE));
  if (tagged) {
    uint16_t control = uint16_t((random() & 0xF000) | vid);
    frame.insert(frame.end(), {0x81, 0x00, uint8_t(control >> 8), uint8_t(control)});
  }
  frame.insert(frame.end(), {0x08, 0x00});
  Bytes header = random_header(random);
  header[2] = uint8_t(ip_length >> 8);
  header[3] = uint8_t(ip_length);
  header[16] = uint8_t(0xE0 | (random() & 0x0F));
  uint16_t checksum = ipv4_checksum(header.data(), header.size());
  header[10] = uint8_t(checksum >> 8);
  header[11] = uint8_t(checksum);
  frame[3] = header[17] & 0x7F;
  frame[4] = header[18];
  frame[5] = header[19];
  frame.insert(frame.end(), header.begin(), header.end());
  for (unsigned index = 20; index < ip_length; index++)
    frame.push_back(uint8_t(random()));
  while (frame.size() < kFrameMin - kFcsBytes)
    frame.push_back(0);
  return with_fcs(frame);
}

// every rewritten copy parses again with TTL one lower and the same key, once its outer tag is taken off
void check_rewrite_round_trip() {
  std::mt19937_64 random(13);
  const uint16_t tpids[] = {0x88A8, 0x9100, 0x8100};
  unsigned padded = 0, pushed = 0;
  for (int index = 0; index < 20000; index++) {
    bool tagged = random() & 1;
    uint16_t vid = uint16_t(random() % 4096);
    Bytes frame = random_frame(random, tagged, vid, unsigned(20 + random() % 1480));
    ParseResult in = parse_frame(frame, RxFlags(), 7);
    expect_true(in.accepted, "random frame " + std::to_string(index) + " dropped as " + counter_name(in.reason));

    InterfaceRecord record;
    record.enable = true;
    record.tag_out = random() & 1;
    record.vlan = uint16_t(1 + random() % 4094);
    OuterTag outer;
    outer.push = random() & 1;
    outer.pcp = uint8_t(random() % 8);
    outer.vid = uint16_t(random() % 4096);
    uint16_t tpid = tpids[random() % 3];
    Bytes stored(frame.begin(), frame.end() - kFcsBytes);
    Bytes out = rewrite_copy(stored, tagged, record, outer, tpid);
    std::string where = "copy " + std::to_string(index);

    // length by the rule, and the outer tag word with DEI 0
    unsigned expected = unsigned(stored.size()) + (record.tag_out ? 4 : 0) + (outer.push ? 4 : 0) - (tagged ? 4 : 0);
    if (expected < kFrameMin - kFcsBytes) {
      expected = kFrameMin - kFcsBytes;
      padded++;
    }
    expect_equal(unsigned(out.size()), expected + kFcsBytes, where + ": length");
    expect_equal(copy_length(unsigned(stored.size()), tagged, record.tag_out, outer.push), expected + kFcsBytes,
                 where + ": copy_length");
    expect_true(fcs_ok(out), where + ": FCS");
    Bytes inner(out.begin(), out.end() - kFcsBytes);
    if (outer.push) {
      pushed++;
      uint32_t word = (uint32_t(inner[12]) << 24) | (uint32_t(inner[13]) << 16) | (uint32_t(inner[14]) << 8) | inner[15];
      expect_equal(word, (uint32_t(tpid) << 16) | (uint32_t(outer.pcp) << 13) | outer.vid, where + ": outer tag");
      inner.erase(inner.begin() + 12, inner.begin() + 16);
      if (inner.size() < kFrameMin - kFcsBytes)
        inner.resize(kFrameMin - kFcsBytes, 0);
    }

    ParseResult again = parse_frame(with_fcs(inner), RxFlags(), 9);
    if (in.ttl == 2) {
      expect_true(again.reason == CounterKind::rx_ttl_expired, where + ": TTL 1 not expired on the second hop");
      continue;
    }
    expect_true(again.accepted, where + " dropped as " + counter_name(again.reason));
    expect_equal(again.key, in.key, where + ": key");
    expect_equal(again.ttl, uint8_t(in.ttl - 1), where + ": ttl");
    expect_equal(again.tagged, bool(record.tag_out), where + ": tagged");
    expect_equal(again.vlan, record.tag_out ? record.vlan : uint16_t(9), where + ": vlan");
  }
  std::printf("      20000 copies, %u pushed, %u padded\n", pushed, padded);
}

// every offered leg is sent, pruned or dropped, and every cell comes back
void check_router_accounting() {
  std::mt19937_64 random(17);
  Router model;
  for (unsigned port = 0; port < kPorts; port++)
    model.write_port_control(port, 0x0013);
  for (unsigned index = 0; index < kInterfaces; index++) {
    InterfaceRecord record;
    record.enable = random() % 8 != 0;
    record.port = uint8_t(random() % kPorts);
    record.tag_out = random() & 1;
    record.vlan = uint16_t(1 + random() % 8);
    record.ttl_threshold = uint8_t(random() % 40);
    record.mtu = uint16_t(200 + random() % 1400);
    record.boundary = uint16_t(random() % 4 == 0 ? random() : 0);
    OuterTag outer = OuterTag::unpack(uint16_t(random()));
    model.commit_record(index, record, outer);
  }
  std::vector<uint64_t> keys;
  for (unsigned index = 0; index < 300; index++) {
    Entry entry;
    entry.key = make_key(uint32_t(random()), 0xE0000000u | uint32_t(random() & 0x0FFFFFFF));
    entry.control.valid = true;
    entry.control.scope_zone = uint8_t(random() % 16);
    entry.control.leg_count = uint8_t(random() % 33);
    for (uint8_t& leg : entry.legs)
      leg = uint8_t(random());
    expect_true(model.install(entry), "install " + std::to_string(index) + " failed");
    keys.push_back(entry.key);
  }

  uint64_t offered = 0, flushed = 0, wire_bytes = 0, pushed = 0;
  unsigned frames = 0;
  for (int index = 0; index < 5000; index++) {
    unsigned port = unsigned(random() % kPorts);
    uint64_t key = keys[random() % keys.size()];
    Bytes frame = random_frame(random, false, 0, unsigned(20 + random() % 1480));
    frame.resize(frame.size() - kFcsBytes);
    for (int byte = 0; byte < 4; byte++) {
      frame[14 + 12 + byte] = uint8_t(key >> (56 - 8 * byte));
      frame[14 + 16 + byte] = uint8_t(key >> (24 - 8 * byte));
    }
    frame[3] = frame[31] & 0x7F;
    frame[4] = frame[32];
    frame[5] = frame[33];
    frame[24] = 0;
    frame[25] = 0;
    uint16_t checksum = ipv4_checksum(&frame[14], 20);
    frame[24] = uint8_t(checksum >> 8);
    frame[25] = uint8_t(checksum);
    PacketResult packet = model.receive(port, with_fcs(frame));
    expect_true(packet.parse.accepted && packet.lookup.outcome == LookupOutcome::hit,
                "frame " + std::to_string(index) + " not forwarded");
    offered += packet.legs.size();
    frames++;

    // drain slower than the copies arrive, and flush a port now and then
    unsigned queue = unsigned(random() % kPorts);
    unsigned count = unsigned(random() % 4);
    while (count--) {
      std::optional<Transmission> sent = model.transmit(queue);
      if (!sent)
        break;
      wire_bytes += sent->frame.size();
      pushed += model.records().egress_outer(sent->epoch, sent->leg).push;
    }
    if (index % 100 == 99 && !model.records().busy()) {
      model.write_outer_tpid(uint16_t(random()));
      unsigned interface = unsigned(random() % kInterfaces);
      std::optional<RecordReadback> read = model.read_record(interface);
      read->outer = OuterTag::unpack(uint16_t(random()));
      model.commit_record(interface, read->record, read->outer);
    }
    if (index % 500 == 499)
      flushed += model.flush(unsigned(random() % kPorts));
  }
  for (unsigned queue = 0; queue < kPorts; queue++) {
    while (std::optional<Transmission> sent = model.transmit(queue)) {
      wire_bytes += sent->frame.size();
      pushed += model.records().egress_outer(sent->epoch, sent->leg).push;
    }
  }

  uint64_t sent = 0, pruned = 0, dropped = 0, counted_flushes = 0, counted_bytes = 0;
  for (unsigned index = 0; index < kInterfaces; index++) {
    sent += model.counters().total(CounterKind::copies_sent, index);
    counted_bytes += model.counters().total(CounterKind::bytes_sent, index);
    counted_flushes += model.counters().total(CounterKind::copies_flushed, index);
    dropped += model.counters().total(CounterKind::enqueue_drops, index);
    for (unsigned kind = 3; kind <= 7; kind++)
      pruned += model.counters().total(CounterKind(kind), index);
  }
  expect_equal(counted_flushes, flushed, "flushed copies counted");
  expect_equal(sent + pruned + dropped + flushed, offered, "sent, pruned, dropped and flushed against offered legs");
  expect_equal(counted_bytes, wire_bytes, "bytes sent against the copies on the wire");
  expect_equal(model.cells_in_use(), 0u, "cells in use after the drain");
  for (unsigned port = 0; port < kPorts; port++)
    expect_equal(model.charge(port), 0u, "charge of port " + std::to_string(port) + " after the drain");
  std::printf("      %u frames, %llu legs: %llu sent (%llu pushed), %llu pruned, %llu dropped, %llu flushed\n", frames,
              (unsigned long long)offered, (unsigned long long)sent, (unsigned long long)pushed,
              (unsigned long long)pruned, (unsigned long long)dropped, (unsigned long long)flushed);
  expect_true(dropped > 0 && pruned > 0 && sent > pushed && pushed > 0 && flushed > 0,
              "traffic did not reach every outcome");
}

int usage() {
  std::fputs("usage: router_model_tests [--vectors FILE] CASE_DIRECTORY\n"
             "       router_model_tests --mutate CASE_DIRECTORY\n",
             stderr);
  return 2;
}

// every expectation must fail once with a wrong value
int run_mutations(const std::string& directory) {
  unsigned caught = 0, missed = 0;
  for (const std::string& path : cases::list_case_files(directory)) {
    for (const cases::Case& item : cases::read_case_file(path)) {
      cases::Results results = cases::run_case(item);
      for (size_t index = 0; index < item.expects.size(); index++) {
        cases::Case wrong = item;
        wrong.expects[index] = cases::mutate(item.expects[index], results);
        if (cases::check_case(wrong, results).empty()) {
          missed++;
          std::printf("FAIL  %s %s line %d: wrong value '%s' not caught\n", path.c_str(), item.name.c_str(),
                      wrong.expects[index].number, wrong.expects[index].value.c_str());
        } else {
          caught++;
        }
      }
      std::printf("mutated  %s (%zu values)\n", item.name.c_str(), item.expects.size());
    }
  }
  std::printf("%u passed, %u failed\n", caught, missed);
  return missed == 0 && caught > 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> args(argv + 1, argv + argc);
  std::string vectors, directory;
  bool mutate = false;
  for (size_t index = 0; index < args.size(); index++) {
    if (args[index] == "--vectors" && index + 1 < args.size())
      vectors = args[++index];
    else if (args[index] == "--mutate")
      mutate = true;
    else if (directory.empty() && args[index][0] != '-')
      directory = args[index];
    else
      return usage();
  }
  if (directory.empty())
    return usage();

  try {
    if (mutate)
      return run_mutations(directory);

    // built-in checks, the vector file is required
    std::vector<harness::Test> tests = {
        {"package_vectors", [&] {
           if (vectors.empty())
             throw Failure("no --vectors file given");
           check_package_vectors(vectors);
         }},
        {"crc_catalogue", check_crc_catalogue},
        {"secded_all_positions", check_secded_all_positions},
        {"incremental_checksum", check_incremental_checksum},
        {"rewrite_round_trip", check_rewrite_round_trip},
        {"router_accounting", check_router_accounting}};

    // one test per case of every case file
    for (const std::string& path : cases::list_case_files(directory)) {
      for (const cases::Case& item : cases::read_case_file(path)) {
        std::string file = path.substr(path.find_last_of('/') + 1);
        tests.push_back({file + ":" + item.name, [item] {
                           std::vector<std::string> failures = cases::check_case(item, cases::run_case(item));
                           if (!failures.empty()) {
                             std::string message;
                             for (const std::string& failure : failures)
                               message += "\n      " + failure;
                             throw Failure(std::to_string(failures.size()) + " mismatch(es)" + message);
                           }
                         }});
      }
    }

    unsigned passed = 0;
    unsigned failed = harness::run_all(tests, passed);
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
  } catch (const std::exception& error) {
    std::printf("FAIL  %s\n0 passed, 1 failed\n", error.what());
    return 1;
  }
}
