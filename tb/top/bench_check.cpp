// Scoreboard check against the reference model
#include <algorithm>
#include <cstdio>
#include <dirent.h>
#include <string>
#include <vector>

#include "bench.h"

namespace {

using namespace bench;

// faults planted between the stand-in device and the scoreboard
enum class Fault { none, flip_byte, lose_frame, swap_frames, duplicate_frame, prune_count, drop_count, tx_count,
                   short_gap, late_copy };

const char* fault_name(Fault fault) {
  switch (fault) {
    case Fault::none: return "none";
    case Fault::flip_byte: return "a byte of a copy changed";
    case Fault::lose_frame: return "a copy lost on the wire";
    case Fault::swap_frames: return "two copies of one port swapped";
    case Fault::duplicate_frame: return "a copy sent twice";
    case Fault::prune_count: return "a prune counter one high";
    case Fault::drop_count: return "an enqueue drop counter one high";
    case Fault::tx_count: return "TX_FRAMES one high";
    case Fault::short_gap: return "a gap of 11 cycles";
    case Fault::late_copy: return "a copy 2.5 us late";
  }
  return "";
}

struct Wire {
  double start = 0;
  router::Transmission sent;
};

// Run one case with the reference model standing in for the design. Copies leave one per port for
// each received frame unless the case forbids drops, so oversubscribed queues fill and drop.
int run_case(const std::string& path, Fault fault) {
  if (tb_setup(path.c_str(), 0) != 0)
    return -1;
  tb_plan_tables();
  int kind, address, data, mask, limit;
  unsigned ops = 0;
  while (tb_host_op(&kind, &address, &data, &mask, &limit))
    ops++;
  const Case& test_case = loaded_case();
  if (test_case.loopback)
    return -2;
  router::Router device = installed_model();

  std::array<std::vector<Wire>, kPorts> wire;
  std::array<double, kPorts> port_free{};
  double now = 0;
  bool fast = test_case.expect_no_drops;
  auto send = [&](unsigned port) {
    std::optional<router::Transmission> sent = device.transmit(port);
    if (!sent)
      return false;
    double start = std::max(port_free[port], now + 1.0e6);
    port_free[port] = start + (double(sent->frame.size()) + 20) * 8000.0;
    wire[port].push_back(Wire{start, *sent});
    return true;
  };

  // frames round-robin over the ports, each received whole before the next
  std::array<bool, kPorts> done{};
  unsigned active = kPorts;
  while (active > 0) {
    active = 0;
    for (unsigned port = 0; port < kPorts; port++) {
      if (done[port])
        continue;
      int preamble, bad_preamble_at, rx_error_at, gap, number;
      uint8_t idle;
      int length = tb_next_frame(int(port), &preamble, &bad_preamble_at, &rx_error_at, &gap, &idle, &number);
      if (length == 0) {
        done[port] = true;
        continue;
      }
      active++;
      Bytes frame;
      for (int index = 0; index < length; index++)
        frame.push_back(uint8_t(tb_frame_byte(int(port), index)));
      router::RxFlags flags;
      flags.rx_error = (rx_error_at >= 0 && rx_error_at < length) || bad_preamble_at >= 0;
      now += (length + 20) * 1000.0;
      device.receive(port, frame, flags);
      tb_rx_end(int(port), number, now);
      for (unsigned egress = 0; egress < kPorts; egress++) {
        while (send(egress) && fast) {
        }
      }
    }
  }
  // a short run flushes the queues that the case leaves full, and the stand-in does the same
  if (test_case.flush_drain) {
    tb_plan_drain();
    while (tb_host_op(&kind, &address, &data, &mask, &limit))
      ops++;
    for (unsigned port = 0; port < kPorts; port++) {
      uint16_t value = device.port_control(port);
      device.write_port_control(port, uint16_t(value & ~2));
      device.write_port_control(port, value);
    }
  }
  for (unsigned egress = 0; egress < kPorts; egress++) {
    while (send(egress)) {
    }
  }

  // plant the fault on the busiest port
  unsigned busiest = 0;
  for (unsigned port = 1; port < kPorts; port++) {
    if (wire[port].size() > wire[busiest].size())
      busiest = port;
  }
  if (fault == Fault::late_copy && test_case.latency_port >= 0)
    busiest = unsigned(test_case.latency_port);
  std::vector<Wire>& victim = wire[busiest];
  if (victim.size() >= 4) {
    switch (fault) {
      case Fault::flip_byte: victim[2].sent.frame[20] ^= 0x04; break;
      case Fault::lose_frame: victim.erase(victim.begin() + 2); break;
      case Fault::duplicate_frame: victim.insert(victim.begin() + 2, victim[2]); break;
      case Fault::late_copy: for (Wire& copy : victim) copy.start += 2.5e6; break;
      case Fault::swap_frames:
        // two copies of different frames from one ingress port
        for (size_t later = 1; later < victim.size(); later++) {
          unsigned ingress_first, ingress_later;
          uint32_t number_first, number_later;
          find_marker(victim[0].sent.frame, ingress_first, number_first);
          find_marker(victim[later].sent.frame, ingress_later, number_later);
          if (ingress_first == ingress_later && number_first != number_later) {
            std::swap(victim[0].sent, victim[later].sent);
            break;
          }
        }
        break;
      default: break;
    }
  }

  for (unsigned port = 0; port < kPorts; port++) {
    for (size_t index = 0; index < wire[port].size(); index++) {
      const Wire& copy = wire[port][index];
      for (uint8_t value : copy.sent.frame)
        tb_tx_byte(int(port), value);
      bool short_gap = fault == Fault::short_gap && port == busiest && index == 1;
      tb_tx_end(int(port), copy.start, copy.start + double(copy.sent.frame.size()) * 8000.0, 7, 1,
                short_gap ? 11 : 12, 0, 0);
    }
  }

  // counters as the host would read them from the design
  bool prune_planted = false;
  while (tb_counter_next(&kind, &address)) {
    router::CounterKind counter = static_cast<router::CounterKind>(kind);
    uint32_t value = device.counters().register_value(counter, unsigned(address));
    if (fault == Fault::prune_count && counter == router::CounterKind::pruned_disabled && value > 0 &&
        !prune_planted) {
      value++;
      prune_planted = true;
    }
    if (fault == Fault::drop_count && counter == router::CounterKind::enqueue_drops)
      value += device.counters().total(router::CounterKind::copies_sent, unsigned(address)) > 0 ? 1 : 0;
    if (fault == Fault::tx_count && counter == router::CounterKind::tx_frames && address == int(busiest))
      value++;
    tb_counter_value(kind, address, int(value));
  }
  std::printf("bench_check: %s, %u host accesses planned\n", path.c_str(), ops);
  return tb_finish(1);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: bench_check CASE_DIRECTORY\n");
    return 2;
  }
  std::string directory = argv[1];
  std::vector<std::string> cases;
  if (DIR* listing = opendir(directory.c_str())) {
    while (dirent* item = readdir(listing)) {
      std::string name = item->d_name;
      if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
        cases.push_back(directory + "/" + name);
    }
    closedir(listing);
  }
  std::sort(cases.begin(), cases.end());
  unsigned passed = 0, failed = 0;
  auto result = [&](bool good, const std::string& what) {
    std::printf("bench_check: %s %s\n", good ? "ok  " : "FAIL", what.c_str());
    good ? passed++ : failed++;
  };

  // every case file parses, and every forwarding case closes on the reference model
  for (const std::string& path : cases) {
    int failures = run_case(path, Fault::none);
    if (failures == -2)
      result(true, path + " parses (loop-back case)");
    else
      result(failures == 0, path + " closes on the reference model with " + std::to_string(failures) + " failures");
  }

  // each planted fault must fail the scoreboard
  const std::vector<std::pair<std::string, std::vector<Fault>>> plants = {
      {"tb_smoke", {Fault::flip_byte, Fault::lose_frame, Fault::swap_frames, Fault::duplicate_frame,
                    Fault::tx_count, Fault::short_gap}},
      {"tb_fanout_32_all_pruned", {Fault::prune_count}},
      {"tb_fanout_32_one_port", {Fault::drop_count, Fault::lose_frame}},
      {"tb_latency_idle_port", {Fault::late_copy}},
  };
  for (const auto& plant : plants) {
    for (Fault fault : plant.second) {
      int failures = run_case(directory + "/" + plant.first + ".txt", fault);
      result(failures > 0, plant.first + " with " + fault_name(fault) + " fails with " + std::to_string(failures) +
                               " failures");
    }
  }
  if (cases.empty())
    result(false, "no case files in " + directory);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
