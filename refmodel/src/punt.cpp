// Control-plane path model
#include "punt.h"

#include <algorithm>
#include <stdexcept>

namespace router {

std::string punt_outcome_name(PuntOutcome outcome) {
  switch (outcome) {
    case PuntOutcome::taken: return "taken";
    case PuntOutcome::policed: return "policed";
    case PuntOutcome::dropped: return "dropped";
  }
  return "unknown";
}

CounterKind punt_counter(PuntOutcome outcome) {
  switch (outcome) {
    case PuntOutcome::taken: return CounterKind::punt_frames;
    case PuntOutcome::policed: return CounterKind::punt_policed;
    case PuntOutcome::dropped: return CounterKind::punt_drops;
  }
  throw std::invalid_argument("punt_counter: bad outcome");
}

unsigned punt_words(unsigned stored_length) { return 1 + (stored_length + 3) / 4; }

unsigned punt_tick(unsigned tokens, unsigned rate, unsigned burst) {
  return std::min(tokens + rate, punt_token_cap(burst));
}

// The decision sees the tokens before a tick of the same cycle. The take is applied first and
// the tick with its cap after it, so that a burst lowered below the take never underflows.
PuntStep punt_decide(unsigned tokens, unsigned rate, unsigned burst, unsigned store_level, unsigned charge,
                     unsigned cells, unsigned stored_length, bool tick) {
  PuntStep step;
  step.tokens = tokens;
  step.store_level = store_level;
  step.charge = charge;

  // decide in the order policed, dropped, taken
  unsigned needed = cells << kPuntTokenFractionBits;
  unsigned words = punt_words(stored_length);
  if (tokens < needed) {
    step.outcome = PuntOutcome::policed;
  } else if (store_level + words > kPuntStoreWords || charge + cells > kPuntChargeCells) {
    step.outcome = PuntOutcome::dropped;
  } else {
    step.outcome = PuntOutcome::taken;
    step.tokens -= needed;
    step.store_level += words;
    step.charge += cells;
  }

  if (tick)
    step.tokens = punt_tick(step.tokens, rate, burst);
  return step;
}

void PuntHandoff::tick() {
  for (Policer& policer : policers_)
    policer.tick();
}

PuntOutcome PuntHandoff::request(unsigned port, unsigned cells, unsigned stored_length) {
  Policer& policer = policers_.at(port);
  PuntStep step = punt_decide(policer.tokens_, policer.rate_, policer.burst_, store_level_, charge_, cells,
                              stored_length);
  policer.tokens_ = step.tokens;
  store_level_ = step.store_level;
  charge_ = step.charge;
  return step.outcome;
}

void PuntHandoff::release_charge(unsigned cells) {
  if (cells > charge_)
    throw std::logic_error("PuntHandoff: charge returned twice");
  charge_ -= cells;
}

void PuntHandoff::free_words(unsigned words) {
  if (words > store_level_)
    throw std::logic_error("PuntHandoff: store words freed twice");
  store_level_ -= words;
}

uint32_t PuntDescriptor::pack() const {
  return (uint32_t(uncorrectable) << 31) | (uint32_t(tagged) << 30) | (uint32_t(punt_class) & 3) << 28 |
         (uint32_t(vlan) & 0xFFF) << 16 | (uint32_t(port) & 7) << 12 | (uint32_t(length) & 0x7FF);
}

PuntDescriptor PuntDescriptor::unpack(uint32_t value) {
  PuntDescriptor descriptor;
  descriptor.length = uint16_t(value & 0x7FF);
  descriptor.port = uint8_t((value >> 12) & 7);
  descriptor.vlan = uint16_t((value >> 16) & 0xFFF);
  descriptor.punt_class = PuntClass((value >> 28) & 3);
  descriptor.tagged = (value >> 30) & 1;
  descriptor.uncorrectable = (value >> 31) & 1;
  return descriptor;
}

PuntDescriptor punt_descriptor(unsigned port, const ParseResult& parse, bool uncorrectable) {
  PuntDescriptor descriptor;
  descriptor.length = uint16_t(parse.stored_length);
  descriptor.port = uint8_t(port);
  descriptor.vlan = parse.vlan;
  descriptor.punt_class = parse.punt_class;
  descriptor.tagged = parse.tagged;
  descriptor.uncorrectable = uncorrectable;
  return descriptor;
}

std::vector<uint16_t> punt_halfwords(const PuntDescriptor& descriptor, const Bytes& stored) {
  uint32_t word = descriptor.pack();
  std::vector<uint16_t> halfwords = {uint16_t(word >> 16), uint16_t(word)};

  // pair the bytes, an odd last byte goes high with zero below
  for (size_t index = 0; index < stored.size(); index += 2) {
    uint8_t low = index + 1 < stored.size() ? stored[index + 1] : 0;
    halfwords.push_back(uint16_t((stored[index] << 8) | low));
  }
  return halfwords;
}

Bytes inject_bytes(const std::vector<uint16_t>& writes, unsigned length) {
  if (length == 0 || length > kInjectBytesMax)
    throw std::invalid_argument("inject_bytes: length outside 1 to 1526");
  if (writes.size() * 2 < length)
    throw std::invalid_argument("inject_bytes: fewer writes than the length needs");

  // writes past the end of the buffer are ignored
  Bytes buffer;
  for (uint16_t value : writes) {
    if (buffer.size() >= kInjectBufferBytes)
      break;
    buffer.push_back(uint8_t(value >> 8));
    buffer.push_back(uint8_t(value));
  }
  buffer.resize(length);
  return buffer;
}

Bytes inject_frame(const Bytes& bytes) {
  if (bytes.empty() || bytes.size() > kInjectBytesMax)
    throw std::invalid_argument("inject_frame: length outside 1 to 1526");
  Bytes padded = bytes;
  if (padded.size() < kFrameMin - kFcsBytes)
    padded.resize(kFrameMin - kFcsBytes, 0);
  return with_fcs(padded);
}

unsigned inject_wire_length(unsigned length) { return std::max(length, kFrameMin - kFcsBytes) + kFcsBytes; }

}  // namespace router
