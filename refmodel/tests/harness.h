// Unit test harness
#pragma once
#include <cstdio>
#include <functional>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace harness {

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

struct Test {
  std::string name;
  std::function<void()> body;
};

// run every test, print one line each and the totals, return the failure count
inline unsigned run_all(const std::vector<Test>& tests, unsigned& passed) {
  unsigned failed = 0;
  passed = 0;
  for (const Test& test : tests) {
    try {
      test.body();
      passed++;
      std::printf("pass  %s\n", test.name.c_str());
    } catch (const std::exception& error) {
      failed++;
      std::printf("FAIL  %s: %s\n", test.name.c_str(), error.what());
    }
    std::fflush(stdout);
  }
  return failed;
}

template <typename Left, typename Right>
void expect_equal(const Left& actual, const Right& expected, const std::string& what) {
  if (!(actual == expected)) {
    std::ostringstream message;
    message << what << ": got " << +actual << ", expected " << +expected;
    throw Failure(message.str());
  }
}

inline void expect_true(bool condition, const std::string& what) {
  if (!condition)
    throw Failure(what);
}

}  // namespace harness
