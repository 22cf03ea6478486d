// Group lookup model
#pragma once
#include <array>
#include <bitset>
#include <cstdint>
#include <optional>
#include <vector>

#include "model_types.h"

namespace router {

// GF(2)-linear hashes of the flow key
uint16_t hash_h2(uint64_t key);
uint16_t hash_h1(uint64_t key, unsigned select);
uint16_t bucket_of(uint64_t key, const Displacement& entry);
uint32_t sram_address(uint16_t bucket, unsigned word);

// SECDED(72,64)
enum class EccStatus { clean, corrected, uncorrectable };

struct EccResult {
  uint64_t data = 0;
  EccStatus status = EccStatus::clean;
  uint8_t syndrome = 0;
  int position = -1;  // corrected bit, 0..63 data, 64..71 check
};

uint8_t secded_check(uint64_t data);
Word72 secded_encode(uint64_t data);
EccResult secded_decode(const Word72& word);
uint8_t secded_column(unsigned data_bit);
Word72 flip_bit(Word72 word, unsigned position);

// SRAM entry
struct Entry {
  uint64_t key = 0;
  EntryControl control;
  std::array<uint8_t, kLegs> legs{};
};

std::array<uint64_t, kEntryWords> entry_words(const Entry& entry);

enum class LookupOutcome { hit, miss, uncorrectable, rpf_fail };

struct LookupResult {
  LookupOutcome outcome = LookupOutcome::miss;
  EntryControl control;
  std::vector<uint8_t> legs;
  unsigned corrected_words = 0;
};

// decode the six words of a bucket against the key and the arrival interface
LookupResult decode_entry(uint64_t key, const std::array<Word72, kEntryWords>& words,
                          uint8_t arrival_port, uint16_t arrival_vlan);

// host-side placement of one h2 group
using BucketSet = std::bitset<kBuckets>;

struct Placement {
  Displacement entry;
  std::vector<uint16_t> buckets;
};

// try first_select, then the other selects in increasing order, and for each step the
// displacement upwards from start, wrapping at 65,536
std::optional<Placement> place_group(const std::vector<uint64_t>& keys, const BucketSet& used,
                                     unsigned first_select = 0, uint16_t start = 0);

}  // namespace router
