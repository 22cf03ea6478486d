// Counter accumulator
#include "counters.h"

#include <stdexcept>

namespace router {

namespace {

unsigned checked_index(CounterKind kind, unsigned index) {
  if (static_cast<unsigned>(kind) >= kCounterKinds || index >= counter_indices(kind))
    throw std::out_of_range("Counters: index out of range for " + counter_name(kind));
  return index;
}

}  // namespace

void Counters::add(CounterKind kind, unsigned index, uint64_t amount) {
  totals_[static_cast<unsigned>(kind)][checked_index(kind, index)] += amount;
}

uint64_t Counters::total(CounterKind kind, unsigned index) const {
  return totals_[static_cast<unsigned>(kind)][checked_index(kind, index)];
}

// the 32-bit register wraps
uint32_t Counters::register_value(CounterKind kind, unsigned index) const {
  return uint32_t(total(kind, index));
}

std::vector<Counters::Value> Counters::nonzero() const {
  std::vector<Value> values;
  for (unsigned kind = 0; kind < kCounterKinds; kind++) {
    for (unsigned index = 0; index < kInterfaces; index++) {
      if (totals_[kind][index] != 0)
        values.push_back(Value{static_cast<CounterKind>(kind), index, totals_[kind][index]});
    }
  }
  return values;
}

void Counters::clear() {
  for (auto& kind : totals_)
    kind.fill(0);
}

}  // namespace router
