// Group lookup model
#include "lookup.h"

#include <stdexcept>

#include "hash_masks.h"

namespace router {

namespace {

unsigned parity(uint64_t value) { return unsigned(__builtin_parityll(value)); }

}  // namespace

uint16_t hash_h2(uint64_t key) {
  uint16_t result = 0;
  for (unsigned bit = 0; bit < kH2Bits; bit++)
    result |= uint16_t(parity(key & kH2Mask[bit]) << bit);
  return result;
}

uint16_t hash_h1(uint64_t key, unsigned select) {
  uint16_t result = 0;
  for (unsigned bit = 0; bit < kBucketBits; bit++)
    result |= uint16_t(parity(key & kH1Mask[select & 3][bit]) << bit);
  return result;
}

uint16_t bucket_of(uint64_t key, const Displacement& entry) {
  return uint16_t(hash_h1(key, entry.select) ^ entry.displacement);
}

uint32_t sram_address(uint16_t bucket, unsigned word) { return (uint32_t(bucket) << 3) | (word & 7); }

uint8_t secded_check(uint64_t data) {
  uint8_t check = 0;
  for (unsigned bit = 0; bit < 8; bit++)
    check |= uint8_t(parity(data & kSecdedMask[bit]) << bit);
  return check;
}

uint8_t secded_column(unsigned data_bit) {
  uint8_t column = 0;
  for (unsigned bit = 0; bit < 8; bit++)
    column |= uint8_t(((kSecdedMask[bit] >> data_bit) & 1) << bit);
  return column;
}

Word72 secded_encode(uint64_t data) { return Word72{data, secded_check(data)}; }

Word72 flip_bit(Word72 word, unsigned position) {
  if (position < 64)
    word.data ^= uint64_t(1) << position;
  else
    word.check ^= uint8_t(1u << (position - 64));
  return word;
}

EccResult secded_decode(const Word72& word) {
  EccResult result;
  result.data = word.data;
  result.syndrome = uint8_t(word.check ^ secded_check(word.data));
  if (result.syndrome == 0)
    return result;

  // weight one points at a check bit, the data is clean
  if (__builtin_popcount(result.syndrome) == 1) {
    result.status = EccStatus::corrected;
    result.position = 64 + __builtin_ctz(result.syndrome);
    return result;
  }

  for (unsigned bit = 0; bit < 64; bit++) {
    if (secded_column(bit) == result.syndrome) {
      result.status = EccStatus::corrected;
      result.position = int(bit);
      result.data ^= uint64_t(1) << bit;
      return result;
    }
  }

  result.status = EccStatus::uncorrectable;
  return result;
}

std::array<uint64_t, kEntryWords> entry_words(const Entry& entry) {
  std::array<uint64_t, kEntryWords> words{};
  words[0] = entry.key;
  words[1] = entry.control.pack();
  for (unsigned leg = 0; leg < kLegs; leg++)
    words[2 + leg / 8] |= uint64_t(entry.legs[leg]) << (8 * (leg % 8));
  return words;
}

LookupResult decode_entry(uint64_t key, const std::array<Word72, kEntryWords>& words,
                          uint8_t arrival_port, uint16_t arrival_vlan) {
  LookupResult result;
  std::array<uint64_t, kEntryWords> data{};

  // correct every word first
  bool uncorrectable = false;
  for (unsigned word = 0; word < kEntryWords; word++) {
    EccResult decoded = secded_decode(words[word]);
    data[word] = decoded.data;
    if (decoded.status == EccStatus::corrected)
      result.corrected_words++;
    if (decoded.status == EccStatus::uncorrectable)
      uncorrectable = true;
  }
  result.control = EntryControl::unpack(data[1]);
  if (uncorrectable) {
    result.outcome = LookupOutcome::uncorrectable;
    return result;
  }

  // compare key and valid
  if (!result.control.valid || data[0] != key) {
    result.outcome = LookupOutcome::miss;
    return result;
  }

  // check the expected arrival interface
  if (result.control.rpf_check &&
      (result.control.arrival_port != arrival_port || result.control.arrival_vlan != arrival_vlan)) {
    result.outcome = LookupOutcome::rpf_fail;
    return result;
  }

  // a count above 32 offers all legs, because the lanes compare leg index with the count
  unsigned count = result.control.leg_count < kLegs ? result.control.leg_count : kLegs;
  for (unsigned leg = 0; leg < count; leg++)
    result.legs.push_back(uint8_t(data[2 + leg / 8] >> (8 * (leg % 8))));
  result.outcome = LookupOutcome::hit;
  return result;
}

std::optional<Placement> place_group(const std::vector<uint64_t>& keys, const BucketSet& used,
                                     unsigned first_select, uint16_t start) {
  for (uint64_t key : keys) {
    if (hash_h2(key) != hash_h2(keys.front()))
      throw std::invalid_argument("place_group: keys of more than one h2 group");
  }

  std::vector<unsigned> selects = {first_select & 3};
  for (unsigned select = 0; select < kH1Functions; select++) {
    if (select != (first_select & 3))
      selects.push_back(select);
  }

  for (unsigned select : selects) {
    std::vector<uint16_t> hashes;
    for (uint64_t key : keys)
      hashes.push_back(hash_h1(key, select));

    // equal hashes under one select can never be separated by a displacement
    BucketSet seen;
    bool distinct = true;
    for (uint16_t hash : hashes) {
      if (seen[hash])
        distinct = false;
      seen[hash] = true;
    }
    if (!distinct)
      continue;

    for (uint32_t step = 0; step < kBuckets; step++) {
      uint32_t displacement = (start + step) & (kBuckets - 1);
      bool fits = true;
      for (uint16_t hash : hashes) {
        if (used[hash ^ displacement]) {
          fits = false;
          break;
        }
      }
      if (!fits)
        continue;

      Placement placement;
      placement.entry = Displacement{uint16_t(displacement), uint8_t(select)};
      for (uint16_t hash : hashes)
        placement.buckets.push_back(uint16_t(hash ^ displacement));
      return placement;
    }
  }
  return std::nullopt;
}

}  // namespace router
