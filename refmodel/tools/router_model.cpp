// Reference model command line
#include <cstdio>
#include <cstdlib>
#include <stdexcept>
#include <string>
#include <vector>

#include "router_model.h"

using namespace router;

namespace {

uint64_t number(const std::string& text) {
  size_t used = 0;
  uint64_t value = std::stoull(text, &used, 0);
  if (used != text.size())
    throw std::invalid_argument("not a number: " + text);
  return value;
}

// dotted quad or plain number
uint32_t address(const std::string& text) {
  if (text.find('.') == std::string::npos)
    return uint32_t(number(text));
  unsigned parts[4];
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &parts[0], &parts[1], &parts[2], &parts[3], &tail) != 4)
    throw std::invalid_argument("not an address: " + text);
  return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3];
}

Bytes hex_bytes(const std::string& text) {
  std::string digits;
  for (char c : text) {
    if (c != ' ' && c != ':')
      digits += c;
  }
  if (digits.size() % 2)
    throw std::invalid_argument("odd number of hex digits");
  Bytes bytes;
  for (size_t index = 0; index < digits.size(); index += 2)
    bytes.push_back(uint8_t(std::stoul(digits.substr(index, 2), nullptr, 16)));
  return bytes;
}

std::string hex(const Bytes& bytes) {
  std::string text;
  char buffer[4];
  for (uint8_t byte : bytes) {
    std::snprintf(buffer, sizeof buffer, "%02x", byte);
    text += buffer;
  }
  return text;
}

void usage() {
  std::fputs(
      "usage: router_model COMMAND ARGUMENTS\n"
      "  hash SOURCE GROUP [DISPLACEMENT SELECT]   h2, h1_0..h1_3, bucket and word addresses\n"
      "  secded DATA [CHECK]                       check bits, or decode a stored word\n"
      "  entry SOURCE GROUP CONTROL LEG...         the six SRAM words of an entry\n"
      "  parse PVID RX_ERROR FRAME                 ingress parse of a frame with FCS\n"
      "  rewrite TAGGED RECORD STORED [OUTER TPID] egress copy of a stored frame\n"
      "  crc BYTES                                 IEEE 802.3 CRC-32\n",
      stderr);
}

int run(const std::vector<std::string>& args) {
  const std::string& command = args[0];

  // hash
  if (command == "hash" && (args.size() == 3 || args.size() == 5)) {
    uint64_t key = make_key(address(args[1]), address(args[2]));
    std::printf("key 0x%016llx\nh2 0x%03x\n", (unsigned long long)key, hash_h2(key));
    for (unsigned select = 0; select < kH1Functions; select++)
      std::printf("h1_%u 0x%04x\n", select, hash_h1(key, select));
    if (args.size() == 5) {
      Displacement entry{uint16_t(number(args[3])), uint8_t(number(args[4]))};
      uint16_t bucket = bucket_of(key, entry);
      std::printf("bucket 0x%04x\n", bucket);
      for (unsigned word = 0; word < kEntryWords; word++)
        std::printf("address%u 0x%05x\n", word, sram_address(bucket, word));
    }
    return 0;
  }

  // SECDED
  if (command == "secded" && (args.size() == 2 || args.size() == 3)) {
    uint64_t data = number(args[1]);
    if (args.size() == 2) {
      std::printf("check 0x%02x\n", secded_check(data));
      return 0;
    }
    EccResult result = secded_decode(Word72{data, uint8_t(number(args[2]))});
    const char* status[] = {"clean", "corrected", "uncorrectable"};
    std::printf("syndrome 0x%02x\nstatus %s\nposition %d\ndata 0x%016llx\n", result.syndrome,
                status[int(result.status)], result.position, (unsigned long long)result.data);
    return 0;
  }

  // entry words
  if (command == "entry" && args.size() >= 4 && args.size() <= 4 + kLegs) {
    Entry entry;
    entry.key = make_key(address(args[1]), address(args[2]));
    entry.control = EntryControl::unpack(number(args[3]));
    for (size_t leg = 4; leg < args.size(); leg++)
      entry.legs[leg - 4] = uint8_t(number(args[leg]));
    std::array<uint64_t, kEntryWords> words = entry_words(entry);
    for (unsigned word = 0; word < kEntryWords; word++)
      std::printf("word%u 0x%02x%016llx\n", word, secded_check(words[word]), (unsigned long long)words[word]);
    return 0;
  }

  // parse
  if (command == "parse" && args.size() == 4) {
    RxFlags flags;
    flags.rx_error = number(args[2]) != 0;
    ParseResult result = parse_frame(hex_bytes(args[3]), flags, uint16_t(number(args[1])));
    std::printf("mac %s\nverdict %s\nreason %s\n", result.mac_good ? "good" : counter_name(result.reason).c_str(),
                result.accepted ? "accept" : "drop", counter_name(result.reason).c_str());
    std::printf("key 0x%016llx\nvlan %u\ntagged %u\nttl %u\nip_length %u\nstored_length %u\ncells %u\n",
                (unsigned long long)result.key, result.vlan, result.tagged, result.ttl, result.ip_length,
                result.stored_length, result.cells);
    return 0;
  }

  // rewrite
  if (command == "rewrite" && (args.size() == 4 || args.size() == 6)) {
    InterfaceRecord record = InterfaceRecord::unpack(number(args[2]));
    OuterTag outer = args.size() == 6 ? OuterTag::unpack(uint16_t(number(args[4]))) : OuterTag();
    uint16_t tpid = args.size() == 6 ? uint16_t(number(args[5])) : kOuterTpidReset;
    Bytes out = rewrite_copy(hex_bytes(args[3]), number(args[1]) != 0, record, outer, tpid);
    std::printf("frame %s\nlength %zu\n", hex(out).c_str(), out.size());
    return 0;
  }

  // CRC
  if (command == "crc" && args.size() == 2) {
    Bytes bytes = hex_bytes(args[1]);
    std::printf("crc 0x%08x\n", crc32(bytes.data(), bytes.size()));
    return 0;
  }

  usage();
  return 2;
}

}  // namespace

int main(int argc, char** argv) {
  std::vector<std::string> args(argv + 1, argv + argc);
  if (args.empty()) {
    usage();
    return 2;
  }
  try {
    return run(args);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "router_model: error: %s\n", error.what());
    return 1;
  }
}
