// Case file runner
#pragma once
#include <map>
#include <string>
#include <vector>

namespace cases {

struct Line {
  std::string key;
  std::string value;
  int number = 0;
};

struct Case {
  std::string file;
  std::string name;
  std::string op;
  int number = 0;
  std::vector<Line> inputs;
  std::vector<Line> expects;
};

struct Result {
  std::string value;
  bool bytes = false;
};

using Results = std::map<std::string, Result>;

std::vector<Case> read_case_file(const std::string& path);
std::vector<std::string> list_case_files(const std::string& directory);

// run the model on the inputs of a case, throws on malformed input
Results run_case(const Case& item);

// one message per expectation that does not hold
std::vector<std::string> check_case(const Case& item, const Results& results);

// the same expectation with a wrong value
Line mutate(const Line& expect, const Results& results);

}  // namespace cases
