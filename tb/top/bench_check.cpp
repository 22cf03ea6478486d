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
                   short_gap, late_copy, cut_in_reset, cut_rest_resent, cut_outside_reset, cut_twice, cut_changed,
                   cut_misnamed, copy_after_link_down, abort_kept, abort_delivered, record_new_epoch,
                   record_old_epoch_rewritten, counters_kept_over_reset, core_cut_uncounted, core_cut_counted,
                   lookup_late, beyond_lookup_late, throttled, wrong_leg,
                   abort_uncounted, abort_counted_twice, overflow_kept, overflow_uncounted, overflow_forwarded,
                   outcome_left_open, tpid_new_epoch, tpid_old_epoch,
                   outer_dropped, outer_dei, punt_byte, punt_descriptor, punt_order, punt_report_lost,
                   punt_over_bucket, punt_count, inject_in_copy, inject_lost, inject_count, inject_drop_count };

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
    case Fault::cut_in_reset: return "a copy cut during a transmit reset (allowed)";
    case Fault::cut_rest_resent: return "the rest of a cut copy sent as a frame with a valid FCS";
    case Fault::cut_outside_reset: return "a cut copy without a transmit reset";
    case Fault::cut_twice: return "two cut copies on one port in one transmit reset";
    case Fault::cut_changed: return "a byte changed before the cut of a cut copy";
    case Fault::cut_misnamed: return "a cut copy whose marker names a frame never offered";
    case Fault::copy_after_link_down: return "copies sent 22 us after the link went down";
    case Fault::abort_kept: return "a frame aborted by a receive reset and counted (allowed)";
    case Fault::abort_delivered: return "a frame that must be aborted forwarded instead";
    case Fault::record_new_epoch: return "a record commit between frames (allowed)";
    case Fault::record_old_epoch_rewritten: return "a queued copy rewritten with the record committed after it";
    case Fault::counters_kept_over_reset: return "counters not cleared by a core reset";
    case Fault::core_cut_uncounted: return "a copy cut by a core reset, its counts cleared with the reset (allowed)";
    case Fault::core_cut_counted: return "a copy cut by a core reset and still counted after it";
    case Fault::lookup_late: return "every copy after the first as late as the lookup order allows (allowed)";
    case Fault::beyond_lookup_late: return "every copy after the first 10 ns later than the line-rate check allows";
    case Fault::throttled: return "a port one byte time slower per copy";
    case Fault::wrong_leg: return "a reader's word naming another interface with the same copy than the counters";
    case Fault::abort_uncounted: return "a frame cut by a receive reset dropped without RX_ABORTED";
    case Fault::abort_counted_twice: return "a frame cut by a receive reset counted twice in RX_ABORTED";
    case Fault::overflow_kept: return "a frame dropped by a full receive FIFO and counted (allowed)";
    case Fault::overflow_uncounted: return "a frame dropped by a full receive FIFO without RX_OVERFLOW";
    case Fault::overflow_forwarded: return "a frame counted in RX_OVERFLOW and still forwarded";
    case Fault::outcome_left_open: return "a frame that left no copy in an SRAM and a receive reset, counted nowhere";
    case Fault::tpid_new_epoch: return "OUTER_TPID 0x9100 taken by a commit between frames (allowed)";
    case Fault::tpid_old_epoch: return "a copy admitted before that commit sent with 0x9100";
    case Fault::outer_dropped: return "a pushed copy sent without its outer tag";
    case Fault::outer_dei: return "a pushed copy with DEI set in its outer tag";
    case Fault::punt_byte: return "a byte of a punted frame changed in PUNT_DATA";
    case Fault::punt_descriptor: return "a punt descriptor with the wrong class";
    case Fault::punt_order: return "two punted frames of one port read out of hand-off order";
    case Fault::punt_report_lost: return "a report within its port's profile never reaching the host";
    case Fault::punt_over_bucket: return "the flooding port policed at rate 15 and burst 255 instead of its own";
    case Fault::punt_count: return "PUNT_FRAMES one high";
    case Fault::inject_in_copy: return "an inject frame placed inside a copy";
    case Fault::inject_lost: return "an inject frame lost on the wire";
    case Fault::inject_count: return "INJECT_FRAMES one high";
    case Fault::inject_drop_count: return "INJECT_DROPS one low on a port whose share dropped";
  }
  return "";
}

struct Wire {
  double start = 0;
  router::Transmission sent;
  bool inject = false;
};

// The bytes of a frame as the punt store holds them after a row flip: bits in a quarter with two
// flips stay flipped, because the engine cannot correct them.
Bytes damaged_bytes(Bytes stored, const std::vector<unsigned>& bits) {
  size_t ip = stored[12] == 0x81 && stored[13] == 0x00 ? 18 : 14;
  size_t row = ip + 4u * (stored[ip] & 0xF) - 2;
  std::array<unsigned, 4> flips{};
  for (unsigned bit : bits)
    flips.at(bit < 256 ? bit / 64 : (bit - 256) / 8)++;
  for (unsigned bit : bits) {
    if (bit < 256 && flips[bit / 64] == 2 && row + bit / 8 < stored.size())
      stored[row + bit / 8] ^= uint8_t(1u << (bit % 8));
  }
  return stored;
}

bool uncorrectable(const std::vector<unsigned>& bits) {
  std::array<unsigned, 4> flips{};
  for (unsigned bit : bits)
    flips.at(bit < 256 ? bit / 64 : (bit - 256) / 8)++;
  return std::any_of(flips.begin(), flips.end(), [](unsigned count) { return count == 2; });
}

// Run one case with the reference model standing in for the design. Copies leave one per port for
// each received frame unless the case forbids drops, so oversubscribed queues fill and drop.
int run_case(const std::string& path, Fault fault) {
  if (tb_setup(path.c_str(), 0) != 0)
    return -1;
  tb_plan_tables();
  int kind, address, data, mask, limit;
  unsigned ops = 0;
  while (tb_host_op(&kind, &address, &data, &mask, &limit)) {
    if (kind == 4)
      tb_op_time(0);
    ops++;
  }
  const Case& test_case = loaded_case();
  if (test_case.loopback)
    return -2;
  if (test_case.host_pins != 0)
    return -3;

  // SRAM errors that the case plants before its frames, so that the stand-in reads the same words
  for (const HostAction& action : test_case.actions) {
    if (action.kind != "sram_flip")
      break;
    tb_action(action.at_us);
    while (tb_host_op(&kind, &address, &data, &mask, &limit))
      ops++;
  }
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
  unsigned received = 0;
  Scoreboard& board = running_scoreboard();
  router::InterfaceRecord moved;
  moved.enable = true;
  moved.port = 6;
  moved.tag_out = true;
  moved.vlan = 300;
  moved.ttl_threshold = 2;
  moved.mtu = 1500;
  unsigned epoch_before = 0;

  // The stand-in's host reads the punt store only while a punt_read action of the case runs, or all
  // the time where the case has none.
  std::vector<std::pair<double, double>> reading;
  std::vector<const HostAction*> flips, injects;
  for (const HostAction& action : test_case.actions) {
    if (action.kind == "punt_read")
      reading.push_back({action.at_us * 1.0e6, (action.at_us + action.values.at(0)) * 1.0e6});
    if (action.kind == "punt_flip")
      flips.push_back(&action);
    if (action.kind == "inject")
      injects.push_back(&action);
  }
  if (fault == Fault::punt_over_bucket) {
    device.write_punt_rate(0, 15);
    device.write_punt_burst(0, 255);
    for (unsigned tick = 0; tick < 40; tick++)
      device.punt_tick();
  }
  double next_tick = 62.5e6;
  unsigned punted = 0;
  std::array<std::vector<std::vector<uint16_t>>, kPorts> held;
  bool planted_punt = false;
  std::map<std::pair<unsigned, uint32_t>, std::vector<unsigned>> damage;
  std::vector<const HostAction*> flipped;
  std::array<double, kPorts> port_clock{};
  auto host_reads = [&](bool always) {
    bool active = always || reading.empty() ||
                  std::any_of(reading.begin(), reading.end(), [&now](const std::pair<double, double>& span) {
                    return now >= span.first && now <= span.second;
                  });
    while (active && device.punt_ready()) {
      std::vector<uint16_t> halfwords = {device.read_punt_data(), device.read_punt_data()};
      unsigned reads = 2 + (unsigned(halfwords[1] & 0x7FF) + 1) / 2;
      while (halfwords.size() < reads)
        halfwords.push_back(device.read_punt_data());
      unsigned port = halfwords[1] >> 12 & 7;
      Bytes bytes;
      for (size_t half = 2; half < halfwords.size(); half++) {
        bytes.push_back(uint8_t(halfwords[half] >> 8));
        bytes.push_back(uint8_t(halfwords[half]));
      }
      size_t ip = bytes[12] == 0x81 && bytes[13] == 0x00 ? 18 : 14;
      uint32_t number = uint32_t(bytes[ip + 4]) << 8 | bytes[ip + 5];
      auto flip = damage.find({port, number});
      if (flip != damage.end()) {
        bytes.resize(bytes.size() - (bytes.size() > (unsigned(halfwords[1] & 0x7FF))));
        Bytes damaged = damaged_bytes(bytes, flip->second);
        for (size_t half = 2; half < halfwords.size(); half++)
          halfwords[half] = uint16_t(damaged[2 * (half - 2)] << 8 | (2 * (half - 2) + 1 < damaged.size() ? damaged[2 * (half - 2) + 1] : 0));
      }
      punted++;
      if (!planted_punt && punted == 3) {
        if (fault == Fault::punt_byte) {
          halfwords[10] ^= 0x0100;
          planted_punt = true;
        }
        if (fault == Fault::punt_descriptor) {
          halfwords[0] ^= 0x1000;
          planted_punt = true;
        }
      }

      // a report of a port other than 0 dropped by the host, or two frames of one port swapped
      if (fault == Fault::punt_report_lost && !planted_punt && port != 0 && punted > 10) {
        planted_punt = true;
        continue;
      }
      if (fault == Fault::punt_order && !planted_punt) {
        held[port].push_back(halfwords);
        if (held[port].size() < 2)
          continue;
        std::swap(held[port][0], held[port][1]);
        for (const auto& frame : held[port])
          board.punt_read(frame, true, now, now + double(frame.size()) * 0.26e6);
        held[port].clear();
        planted_punt = true;
        continue;
      }
      board.punt_read(halfwords, true, now, now + double(halfwords.size()) * 0.26e6);
    }
  };

  // the inject sends of the case, planned and answered as the design would
  size_t next_inject = 0;
  std::vector<uint16_t> writes;
  unsigned length = 0;
  auto run_injects = [&](bool all) {
    while (next_inject < injects.size() && (all || now >= injects[next_inject]->at_us * 1.0e6)) {
      const HostAction& action = *injects[next_inject++];
      while (loaded_case().actions.size() > 0 && tb_actions_left() > 0) {
        const HostAction& due = loaded_case().actions.at(loaded_case().actions.size() - unsigned(tb_actions_left()));
        if (&due == &action)
          break;
        tb_action(due.at_us);
        while (tb_host_op(&kind, &address, &data, &mask, &limit)) {
        }
      }
      tb_action(action.at_us);
      unsigned ports = 0, dropped = 0;
      while (tb_host_op(&kind, &address, &data, &mask, &limit)) {
        if (kind == 1 && address == 0x00B0) {
          length = unsigned(data);
          writes.clear();
        }
        if (kind == 1 && address == 0x00B1)
          writes.push_back(uint16_t(data));
        if (kind == 1 && address == 0x00B2)
          ports = unsigned(data);
        if (kind == 1 && address == 0x00B3) {
          for (const router::InjectSend& share : device.inject(uint8_t(ports), router::inject_bytes(writes, length))) {
            if (!share.sent) {
              dropped |= 1u << share.port;
              continue;
            }
            Wire frame;
            frame.start = std::max(port_free[share.port], now + 1.0e6);
            port_free[share.port] = frame.start + (double(share.frame.size()) + 20) * 8000.0;
            frame.sent.frame = share.frame;
            frame.inject = true;
            wire[share.port].push_back(frame);
          }
        }
        if (kind == 2 || kind == 3)
          tb_host_result(data, 1);
        if (kind == 4)
          tb_op_time(now);
        if (kind == 10)
          tb_op_value(int(dropped << 8));
      }
    }
  };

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
      received++;

      // a receive reset aborts this frame, which the stand-in then counts, drops uncounted, counts twice
      // or wrongly forwards
      bool abort = fault == Fault::abort_kept || fault == Fault::abort_delivered || fault == Fault::abort_uncounted ||
                   fault == Fault::abort_counted_twice;
      if (abort && received == 10) {
        board.abort_frame(port, uint32_t(number), true);
        if (fault == Fault::abort_kept || fault == Fault::abort_counted_twice)
          device.counters().add(router::CounterKind::rx_aborted, port);
        if (fault == Fault::abort_counted_twice)
          device.counters().add(router::CounterKind::rx_aborted, port);
        if (fault != Fault::abort_delivered) {
          tb_rx_end(int(port), number, now);
          continue;
        }
      }

      // a full receive FIFO may drop this frame, which the stand-in then counts, drops uncounted, or
      // counts and forwards
      bool overflow = fault == Fault::overflow_kept || fault == Fault::overflow_uncounted ||
                      fault == Fault::overflow_forwarded;
      if (overflow && received == 10) {
        board.close_window(board.open_window(Disturbance::rx_overflow, -1, now - 1.0e6), now);
        if (fault != Fault::overflow_uncounted)
          device.counters().add(router::CounterKind::rx_overflow, port);
        if (fault != Fault::overflow_forwarded) {
          tb_rx_end(int(port), number, now);
          continue;
        }
      }

      // both an SRAM reset and a receive reset may have lost this frame, and the stand-in counts it nowhere
      if (fault == Fault::outcome_left_open && received == 10) {
        board.close_window(board.open_window(Disturbance::sram_reset, -1, now - 1.0e6), now);
        board.close_window(board.open_window(Disturbance::rx_reset, int(port), now - 1.0e6), now);
        tb_rx_end(int(port), number, now);
        continue;
      }

      // interface 40 moves to port 6 between two frames, a new record set for the scoreboard
      if ((fault == Fault::record_new_epoch || fault == Fault::record_old_epoch_rewritten) && received == 40) {
        router::RecordTable table = device.records().lanes();
        table[40] = moved;
        device.commit_record(40, moved);
        size_t version = board.record_written(table, now);
        board.record_done(version, now);
      }
      // OUTER_TPID 0x9100 staged and taken by a commit of interface 45 as it stands, a new record set
      if ((fault == Fault::tpid_new_epoch || fault == Fault::tpid_old_epoch) && received == 40) {
        const router::RecordEpochs& epochs = device.records();
        epoch_before = epochs.active_epoch();
        device.write_outer_tpid(0x9100);
        device.commit_record(45, epochs.egress(epoch_before, 45), epochs.egress_outer(epoch_before, 45));
        OuterTable outer;
        for (unsigned index = 0; index < router::kInterfaces; index++)
          outer[index] = epochs.egress_outer(epochs.active_epoch(), index);
        size_t version = board.record_written(epochs.lanes(), outer, 0x9100, now);
        board.record_done(version, now);
      }
      // policer ticks, a planted row flip, injects due, then the frame and the host's reads
      while (now >= next_tick) {
        device.punt_tick();
        next_tick += 62.5e6;
      }
      run_injects(false);
      std::vector<unsigned> bits;
      // the frame whose byte of the flip shows on the pins after the flip's time, as the wire times it
      double wire_start = port_clock[port] + double(gap) * 8000.0;
      port_clock[port] = wire_start + double(length + 8) * 8000.0;
      for (const HostAction* flip : flips) {
        double shows = wire_start + double(8 + flip->values.at(1)) * 8000.0;
        if (bits.empty() && unsigned(flip->values.at(0)) == port && shows >= flip->at_us * 1.0e6 &&
            std::find(flipped.begin(), flipped.end(), flip) == flipped.end()) {
          flipped.push_back(flip);
          bits.assign(flip->values.begin() + 2, flip->values.end());
          damage[{port, uint32_t(number)}] = bits;
          board.punt_damage(port, uint32_t(number), bits);
        }
      }
      router::PacketResult result = device.receive(port, frame, flags);
      tb_rx_end(int(port), number, now);
      if (result.punted && result.punt == router::PuntOutcome::taken) {
        device.punt_copied(!bits.empty() && uncorrectable(bits));
        std::array<unsigned, 4> flips{};
        for (unsigned bit : bits)
          flips.at(bit < 256 ? bit / 64 : (bit - 256) / 8)++;
        for (unsigned count : flips) {
          if (count == 1)
            device.counters().add(router::CounterKind::buffer_corrected, 0);
          if (count == 2)
            device.counters().add(router::CounterKind::buffer_uncorrectable, 0);
        }
      }
      host_reads(false);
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
  run_injects(true);
  host_reads(true);

  // plant the fault on the busiest port, or on port 3 for the record faults
  unsigned busiest = 0;
  for (unsigned port = 1; port < kPorts; port++) {
    if (wire[port].size() > wire[busiest].size())
      busiest = port;
  }
  if (fault == Fault::record_old_epoch_rewritten || fault == Fault::tpid_old_epoch)
    busiest = 3;
  if (fault == Fault::outer_dropped || fault == Fault::outer_dei)
    busiest = 6;
  if (fault == Fault::late_copy && test_case.latency_port >= 0)
    busiest = unsigned(test_case.latency_port);
  std::vector<Wire>& victim = wire[busiest];
  unsigned cut_leg = 0;
  size_t cut_bytes = 0;
  if (victim.size() >= 4) {
    switch (fault) {
      case Fault::flip_byte: victim[2].sent.frame[20] ^= 0x04; break;
      case Fault::lose_frame: victim.erase(victim.begin() + 2); break;
      case Fault::duplicate_frame: victim.insert(victim.begin() + 2, victim[2]); break;
      case Fault::late_copy: for (Wire& copy : victim) copy.start += 2.5e6; break;

      // the first copy early against the rest, by the lookup order's lateness and then by more than the
      // 0.1 % of wire time on top of it
      case Fault::lookup_late:
      case Fault::beyond_lookup_late: {
        double wire = 0;
        for (const Wire& copy : victim)
          wire += (double(copy.sent.frame.size()) + 20) * 8000.0;
        double late = kLookupLateness;
        if (fault == Fault::beyond_lookup_late)
          late += wire / double(victim.size()) * 0.001 * double(victim.size() - 1) + 10.0e3;
        for (size_t index = 1; index < victim.size(); index++)
          victim[index].start += late;
        break;
      }
      case Fault::throttled:
        for (size_t index = 1; index < victim.size(); index++)
          victim[index].start += double(index) * 8000.0;
        break;
      case Fault::cut_in_reset:
      case Fault::core_cut_uncounted:
      case Fault::core_cut_counted:
      case Fault::cut_rest_resent:
      case Fault::cut_outside_reset:
      case Fault::cut_twice:
      case Fault::cut_changed:
      case Fault::cut_misnamed: {
        // the copy cut after 40 bytes, its tail never a valid frame
        Wire& cut = victim[2];
        bool core = fault == Fault::core_cut_uncounted || fault == Fault::core_cut_counted;
        if (fault != Fault::cut_outside_reset)
          board.open_window(core ? Disturbance::core_reset : Disturbance::tx_reset, -1, cut.start + 100.0e3);
        cut_leg = cut.sent.leg;
        cut_bytes = cut.sent.frame.size();
        Bytes rest(cut.sent.frame.begin() + 40, cut.sent.frame.end() - 4);
        cut.sent.frame.resize(40);
        if (fault == Fault::cut_rest_resent) {
          Wire tail = cut;
          tail.start += 1.0e6;
          tail.sent.frame = router::with_fcs(rest);
          victim.insert(victim.begin() + 3, tail);
        }
        if (fault == Fault::cut_twice)
          victim[3].sent.frame.resize(50);
        if (fault == Fault::cut_changed)
          cut.sent.frame[20] ^= 0x04;

        // cut just after the marker and four more bytes, and set the top bit of its frame number
        if (fault == Fault::cut_misnamed) {
          Bytes& bytes = cut.sent.frame;
          bytes.insert(bytes.end(), rest.begin(), rest.end());
          size_t ip = ip_offset(bytes);
          size_t marker = ip + 4 * (bytes[ip] & 0xF);
          bytes.resize(marker + 10);
          bytes[marker + 2] ^= 0x80;
        }
        break;
      }
      case Fault::copy_after_link_down:
        board.open_window(Disturbance::link_down, int(busiest), victim[1].start - 23.0e6);
        break;
      case Fault::record_old_epoch_rewritten:
        // the last copy of interface 40 admitted before the commit, rewritten with the new record
        for (size_t index = victim.size(); index-- > 0;) {
          Wire& copy = victim[index];
          if (copy.sent.leg == 40 && copy.sent.epoch == 0) {
            Bytes frame = copy.sent.frame;
            frame.resize(frame.size() - 4);
            copy.sent.frame = router::rewrite_copy(frame, true, moved);
            break;
          }
        }
        break;
      // The first copy of the older epoch, long before the commit, so that only the old TPID is
      // possible for it.
      case Fault::tpid_old_epoch:
        for (Wire& copy : victim) {
          if (copy.sent.epoch == epoch_before) {
            Bytes frame(copy.sent.frame.begin(), copy.sent.frame.end() - 4);
            frame[12] = 0x91;
            frame[13] = 0x00;
            copy.sent.frame = router::with_fcs(frame);
            break;
          }
        }
        break;
      case Fault::outer_dropped:
      case Fault::outer_dei: {
        Bytes frame(victim[2].sent.frame.begin(), victim[2].sent.frame.end() - 4);
        if (fault == Fault::outer_dei)
          frame[14] |= 0x10;
        else
          frame.erase(frame.begin() + 12, frame.begin() + 16);
        frame.resize(std::max<size_t>(frame.size(), 60), 0);
        victim[2].sent.frame = router::with_fcs(frame);
        break;
      }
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

  // an inject frame lost, or placed inside the copy after it
  for (unsigned port = 0; port < kPorts && (fault == Fault::inject_lost || fault == Fault::inject_in_copy); port++) {
    auto inject = std::find_if(wire[port].begin(), wire[port].end(), [](const Wire& copy) { return copy.inject; });
    if (inject == wire[port].end())
      continue;
    if (fault == Fault::inject_in_copy && inject + 1 != wire[port].end()) {
      Bytes& next = (inject + 1)->sent.frame;
      next.insert(next.begin() + long(next.size() / 2), inject->sent.frame.begin(), inject->sent.frame.end());
    }
    wire[port].erase(inject);
    break;
  }

  for (unsigned port = 0; port < kPorts; port++) {
    for (size_t index = 0; index < wire[port].size(); index++) {
      const Wire& copy = wire[port][index];

      // the interface that the reader's word names for the copy, in a plant that of the next leg
      uint8_t named = uint8_t(copy.sent.leg);
      if (fault == Fault::wrong_leg && port == busiest && index == wire[port].size() / 2)
        named ^= 1;
      if (!copy.inject)
        board.word_taken(port, {named}, false);
      for (uint8_t value : copy.sent.frame)
        tb_tx_byte(int(port), value);
      bool short_gap = fault == Fault::short_gap && port == busiest && index == 1;
      tb_tx_end(int(port), copy.start, copy.start + double(copy.sent.frame.size()) * 8000.0, 7, 1,
                short_gap ? 11 : 12, 0, 0);
    }
  }

  // a core reset halfway through the wire that the stand-in's counters ignore
  if (fault == Fault::counters_kept_over_reset)
    board.wipe(now / 2);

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
    if (fault == Fault::punt_count && counter == router::CounterKind::punt_frames && address == 1)
      value++;
    if (fault == Fault::inject_count && counter == router::CounterKind::inject_frames && address == 2)
      value++;
    if (fault == Fault::inject_drop_count && counter == router::CounterKind::inject_drops && value > 0 && !planted_punt) {
      value--;
      planted_punt = true;
    }

    // the counts of a copy cut by a core reset go with the counters that the reset clears
    if (fault == Fault::core_cut_uncounted) {
      if (counter == router::CounterKind::tx_frames && address == int(busiest))
        value--;
      if (counter == router::CounterKind::tx_bytes && address == int(busiest))
        value -= uint32_t(cut_bytes);
      if (counter == router::CounterKind::copies_sent && address == int(cut_leg))
        value--;
      if (counter == router::CounterKind::bytes_sent && address == int(cut_leg))
        value -= uint32_t(cut_bytes);
    }
    tb_counter_value(kind, address, int(value));
  }
  std::printf("bench_check: %s, %u host accesses planned\n", path.c_str(), ops);
  return tb_finish(1);
}

// Load a case with an action of KIND and run the steps that install its tables, so that the
// caller answers its actions alone. False for a case that fails to load or has no such action.
bool plan_case_with(const std::string& path, const std::string& kind, std::vector<HostAction>& actions) {
  if (tb_setup(path.c_str(), 0) != 0)
    return false;
  actions = loaded_case().actions;
  if (std::none_of(actions.begin(), actions.end(), [&kind](const HostAction& action) { return action.kind == kind; }))
    return false;
  tb_plan_tables();
  int op, address, data, mask, limit;
  while (tb_host_op(&op, &address, &data, &mask, &limit)) {
  }
  return true;
}

// how a stand-in answers the register watches of a case
enum class Reading { steady, out_of_range, fast_fall, never_reached };

const char* reading_name(Reading reading) {
  switch (reading) {
    case Reading::steady: return "watched registers steady within their bounds (allowed)";
    case Reading::out_of_range: return "a watched register read one above its bounds";
    case Reading::fast_fall: return "a watched charge falling from its top to its bottom bound within 250 ns";
    case Reading::never_reached: return "a watched charge that stays at its top bound";
  }
  return "";
}

// Plan every host action of a case and answer its steps as the design would, every poll, expect and
// counter read with its own value and every watch as READING says. Returns the failures, or -1 without a watch.
int run_watches(const std::string& path, Reading reading) {
  std::vector<HostAction> actions;
  if (!plan_case_with(path, "watch", actions))
    return -1;
  int kind, address, data, mask, limit;
  unsigned watches = 0, falls = 0, reaches = 0;
  double now = 0;
  for (const HostAction& action : actions) {
    tb_action(action.at_us);
    while (tb_host_op(&kind, &address, &data, &mask, &limit)) {
      now += 1.0e6;
      switch (kind) {
        case 2:
        case 3: tb_host_result(data, 1); break;
        case 4:
        case 7: tb_op_time(now); break;
        case 6: tb_op_value(-1); tb_op_time(now); break;
        case 10:
          // a counter read in traffic answers its own lower bound, every other read 0
          if (action.kind == "counter" && (address == 0x0081 || address == 0x0082))
            tb_op_value(int(address == 0x0081 ? action.values.at(1) & 0xFFFF : action.values.at(1) >> 16));
          else
            tb_op_value(0);
          break;
        case 11: tb_op_value(0); break;
        case 13: {
          unsigned low = unsigned(action.values.at(2)), high = unsigned(action.values.at(3));
          watches++;
          falls += action.fall_step >= 0;
          reaches += action.reach >= 0;

          // a value that must be reached is approached by twenty cells per read
          for (unsigned index = 0; index < 20; index++) {
            unsigned value = high;
            if (action.reach >= 0 && reading != Reading::never_reached)
              value = unsigned(std::max(long(action.reach), long(high) - 20L * long(index)));
            if (reading == Reading::out_of_range && index == 10)
              value = high + 1;
            if (reading == Reading::fast_fall && action.fall_step >= 0 && index >= 10)
              value = low;
            tb_op_sample(int(value), now, now + 240.0e3);
            now += 250.0e3;
          }
          break;
        }
        default: break;
      }
    }
  }
  if (watches == 0 || (reading == Reading::fast_fall && falls == 0) ||
      (reading == Reading::never_reached && reaches == 0))
    return -1;
  return tb_finish(0);
}

// how a stand-in answers the timed commits of a case
enum class Commit { bound, late, short_charge, short_fifo, not_draining, inject_early };

const char* commit_name(Commit commit) {
  switch (commit) {
    case Commit::bound: return "busy clear after the derived 249.0 us, full queue and FIFO (allowed)";
    case Commit::late: return "busy clear 0.5 us after the limit";
    case Commit::short_charge: return "one cell less charged than the case asks at the commit";
    case Commit::short_fifo: return "one transmit FIFO word less than the case asks at the commit";
    case Commit::not_draining: return "RECORD_STATUS.draining clear behind a full queue";
    case Commit::inject_early: return "a query sent during the drain leaving 3 us before busy was seen clear";
  }
  return "";
}

// Plan every host action of a case with a record_wait and answer its steps as COMMIT says. Returns the
// failures, or -1 for a case without a record_wait.
int run_commit_waits(const std::string& path, Commit commit) {
  std::vector<HostAction> actions;
  if (!plan_case_with(path, "record_wait", actions) && !plan_case_with(path, "record_wait_inject", actions))
    return -1;
  bool with_inject = std::any_of(actions.begin(), actions.end(), [](const HostAction& action) {
    return action.kind == "record_wait_inject";
  });
  if (commit == Commit::inject_early && !with_inject)
    return -1;
  int kind, address, data, mask, limit;
  double now = 0, marked = 0;
  bool sending = false;  // between an inject's first write and its busy poll, which leaves the timing mark alone
  for (const HostAction& action : actions) {
    tb_action(action.at_us);
    bool timed = action.kind.rfind("record_wait", 0) == 0;
    double limit_us = timed ? double(action.values.at(2)) : 0;
    int cells = timed ? int(action.values.at(3)) : 0;
    int words = timed ? int(action.values.at(4)) : 0;
    while (tb_host_op(&kind, &address, &data, &mask, &limit)) {
      now += 0.3e6;
      switch (kind) {
        case 2:
          // The poll of the timed commit is the one with a limit beyond the first commit's 50 us. Its
          // answer ends one step before the mark that closes the wait, which began at the last mark.
          if (timed && limit > 50)
            now = marked + (commit == Commit::late ? limit_us + 0.5 : 249.0) * 1.0e6 - 0.3e6;
          sending &= address != 0x00B4;
          tb_host_result(data, 1);
          break;
        case 3:
          tb_host_result(commit == Commit::not_draining && address == 0x0076 && mask == 0x5 ? 0x1 : data, 1);
          break;
        case 4:
          if (!sending)
            marked = now;
          tb_op_time(now);
          break;
        case 1: sending |= address == 0x00B0; break;
        case 7:
        case 31: tb_op_time(now); break;
        case 6: tb_op_value(-1); tb_op_time(now); break;
        case 10:
          tb_op_value(address == 0x00B4 ? 0 : cells - (commit == Commit::short_charge ? 1 : 0));
          break;
        case 32: tb_op_value(data == 0 ? words - (commit == Commit::short_fifo ? 1 : 0) : 16); break;
        default: break;
      }
    }
  }

  // each query on the wire, the one sent during the drain after busy cleared, or before in the plant
  Scoreboard& board = running_scoreboard();
  for (size_t send = 0; send < board.injects(); send++) {
    double start = std::max(board.inject_earliest(send), 0.0) + 1.0e6;
    if (commit == Commit::inject_early && board.inject_earliest(send) > 0)
      start -= 4.0e6;
    for (uint8_t value : board.inject_frame(send))
      tb_tx_byte(3, value);
    tb_tx_end(3, start, start + double(board.inject_frame(send).size()) * 8000.0, 7, 1, 12, 0, 0);
  }
  return tb_finish(0);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: bench_check CASE_DIRECTORY\n");
    return 2;
  }
  std::string directory = argv[1];
  probe_stand_in();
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
    else if (failures == -3)
      result(true, path + " parses (host pin case)");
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
      {"tb_reset_tx", {Fault::cut_rest_resent, Fault::cut_outside_reset, Fault::cut_twice, Fault::cut_changed,
                       Fault::cut_misnamed}},
      {"tb_link_down_dispatch", {Fault::copy_after_link_down}},
      {"tb_rx_clock_loss", {Fault::abort_delivered}},
      {"tb_record_update_queued", {Fault::record_old_epoch_rewritten}},
      {"tb_reset_core", {Fault::counters_kept_over_reset}},
      {"tb_reset_tx", {Fault::core_cut_counted}},
      {"tb_copy_two_cells", {Fault::drop_count}},
      {"tb_burst_storm", {Fault::beyond_lookup_late, Fault::throttled}},
      {"tb_admission_split", {Fault::wrong_leg}},
      {"tb_reset_rx_cut", {Fault::abort_delivered, Fault::abort_uncounted, Fault::abort_counted_twice,
                           Fault::outcome_left_open}},
      {"tb_rx_clock_cut", {Fault::abort_delivered, Fault::abort_uncounted, Fault::abort_counted_twice}},
      {"tb_reset_sram_overflow", {Fault::overflow_uncounted, Fault::overflow_forwarded, Fault::outcome_left_open}},
      {"tb_push_tpid_queued", {Fault::tpid_old_epoch}},
      {"tb_push_rewrite", {Fault::outer_dropped, Fault::outer_dei}},
      {"tb_punt_reports", {Fault::punt_byte, Fault::punt_descriptor, Fault::punt_order, Fault::punt_count}},
      {"tb_punt_flood", {Fault::punt_report_lost, Fault::punt_over_bucket}},
      {"tb_punt_ecc", {Fault::punt_byte}},
      {"tb_inject_ports", {Fault::inject_in_copy, Fault::inject_lost, Fault::inject_count}},
      {"tb_inject_drops", {Fault::inject_drop_count}},
  };
  const std::vector<std::pair<std::string, Fault>> allowed = {
      {"tb_reset_tx", Fault::cut_in_reset},
      {"tb_reset_tx", Fault::core_cut_uncounted},
      {"tb_rx_clock_loss", Fault::abort_kept},
      {"tb_record_update_queued", Fault::record_new_epoch},
      {"tb_burst_storm", Fault::lookup_late},
      {"tb_reset_rx_cut", Fault::abort_kept},
      {"tb_rx_clock_cut", Fault::abort_kept},
      {"tb_reset_sram_overflow", Fault::overflow_kept},
      {"tb_push_tpid_queued", Fault::tpid_new_epoch},
  };
  for (const auto& plant : allowed) {
    int failures = run_case(directory + "/" + plant.first + ".txt", plant.second);
    result(failures == 0, plant.first + " with " + fault_name(plant.second) + " closes with " +
                              std::to_string(failures) + " failures");
  }
  for (const auto& plant : plants) {
    for (Fault fault : plant.second) {
      int failures = run_case(directory + "/" + plant.first + ".txt", fault);
      result(failures > 0, plant.first + " with " + fault_name(fault) + " fails with " + std::to_string(failures) +
                               " failures");
    }
  }

  // the register watches of every case that has them, answered steadily and with a planted fault
  for (const std::string& path : cases) {
    for (Reading reading : {Reading::steady, Reading::out_of_range, Reading::fast_fall, Reading::never_reached}) {
      int failures = run_watches(path, reading);
      if (failures < 0)
        continue;
      bool good = reading == Reading::steady ? failures == 0 : failures > 0;
      result(good, path + " with " + reading_name(reading) +
                       (reading == Reading::steady ? " closes with " : " fails with ") + std::to_string(failures) +
                       " failures");
    }
  }

  // the timed commits of every case that has them, answered within the bounds and with a planted fault
  unsigned timed_cases = 0;
  for (const std::string& path : cases) {
    for (Commit commit : {Commit::bound, Commit::late, Commit::short_charge, Commit::short_fifo,
                          Commit::not_draining, Commit::inject_early}) {
      int failures = run_commit_waits(path, commit);
      if (failures < 0)
        continue;
      timed_cases += commit == Commit::bound;
      bool good = commit == Commit::bound ? failures == 0 : failures > 0;
      result(good, path + " with " + commit_name(commit) +
                       (commit == Commit::bound ? " closes with " : " fails with ") + std::to_string(failures) +
                       " failures");
    }
  }
  if (timed_cases == 0)
    result(false, "no case in " + directory + " times a record commit");
  if (cases.empty())
    result(false, "no case files in " + directory);
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
