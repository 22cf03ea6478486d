// Common code of the buffer testbenches
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>
#include <type_traits>

#include "verilated.h"

// bit fields of wide Verilator signals
template <std::size_t N>
inline void set_bits(VlWide<N>& wide, int low, int width, uint64_t value) {
  for (int bit = 0; bit < width; bit++) {
    int index = low + bit;
    uint32_t mask = 1u << (index % 32);
    if ((value >> bit) & 1) wide[index / 32] |= mask;
    else wide[index / 32] &= ~mask;
  }
}

template <std::size_t N>
inline uint64_t get_bits(const VlWide<N>& wide, int low, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; bit++) {
    int index = low + bit;
    value |= uint64_t((wide[index / 32] >> (index % 32)) & 1) << bit;
  }
  return value;
}

template <typename Word, typename = std::enable_if_t<std::is_integral_v<Word>>>
inline uint64_t get_bits(Word word, int low, int width) {
  uint64_t mask = width >= 64 ? ~0ull : ((1ull << width) - 1);
  return (uint64_t(word) >> low) & mask;
}

template <typename Word, typename = std::enable_if_t<std::is_integral_v<Word>>>
inline void set_bits(Word& word, int low, int width, uint64_t value) {
  uint64_t mask = (width >= 64 ? ~0ull : ((1ull << width) - 1)) << low;
  word = Word((uint64_t(word) & ~mask) | ((value << low) & mask));
}

// case bookkeeping and the closing line
class Scoreboard {
 public:
  void begin(const std::string& name) {
    current_ = name;
    errors_ = 0;
    std::printf("[case] %s\n", name.c_str());
    std::fflush(stdout);
  }

  void error(const char* format, ...) {
    errors_++;
    total_errors_++;
    if (errors_ <= 10) {
      std::va_list arguments;
      va_start(arguments, format);
      std::printf("  error in %s: ", current_.c_str());
      std::vprintf(format, arguments);
      std::printf("\n");
      va_end(arguments);
    }
  }

  void check(bool condition, const char* format, ...) {
    if (condition) return;
    errors_++;
    total_errors_++;
    if (errors_ <= 10) {
      std::va_list arguments;
      va_start(arguments, format);
      std::printf("  error in %s: ", current_.c_str());
      std::vprintf(format, arguments);
      std::printf("\n");
      va_end(arguments);
    }
  }

  void end(const char* summary = "") {
    if (errors_ == 0) {
      passed_++;
      std::printf("  pass %s %s\n", current_.c_str(), summary);
    } else {
      failed_++;
      std::printf("  FAIL %s (%d errors) %s\n", current_.c_str(), errors_, summary);
    }
    std::fflush(stdout);
  }

  int finish() const {
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return (failed_ == 0 && passed_ > 0) ? 0 : 1;
  }

 private:
  std::string current_;
  int errors_ = 0;
  long total_errors_ = 0;
  int passed_ = 0;
  int failed_ = 0;
};
