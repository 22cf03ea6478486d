// Counter accumulator
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "model_types.h"

namespace router {

class Counters {
 public:
  struct Value {
    CounterKind kind;
    unsigned index;
    uint64_t total;
  };

  void add(CounterKind kind, unsigned index, uint64_t amount = 1);
  uint64_t total(CounterKind kind, unsigned index) const;
  uint32_t register_value(CounterKind kind, unsigned index) const;
  std::vector<Value> nonzero() const;
  void clear();

 private:
  std::array<std::array<uint64_t, kInterfaces>, kCounterKinds> totals_{};
};

}  // namespace router
