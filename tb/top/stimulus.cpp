// Case files and frame building
#include <algorithm>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>

#include "bench.h"
#include "hash_masks.h"

namespace bench {

namespace {

uint32_t parse_address(const std::string& text) {
  unsigned parts[4];
  char tail;
  if (std::sscanf(text.c_str(), "%u.%u.%u.%u%c", &parts[0], &parts[1], &parts[2], &parts[3], &tail) != 4)
    throw std::runtime_error("bad address " + text);
  uint32_t value = 0;
  for (unsigned part : parts) {
    if (part > 255)
      throw std::runtime_error("bad address " + text);
    value = (value << 8) | part;
  }
  return value;
}

long parse_number(const std::string& text) {
  size_t used = 0;
  long value = std::stol(text, &used, 0);
  if (used != text.size())
    throw std::runtime_error("bad number " + text);
  return value;
}

// a list of numbers and ranges such as 0-15 20 22
void parse_range(const std::string& text, std::vector<unsigned>& out) {
  size_t dash = text.find('-');
  if (dash == std::string::npos) {
    out.push_back(unsigned(parse_number(text)));
    return;
  }
  long first = parse_number(text.substr(0, dash));
  long last = parse_number(text.substr(dash + 1));
  if (last < first)
    throw std::runtime_error("bad range " + text);
  for (long value = first; value <= last; value++)
    out.push_back(unsigned(value));
}

// ports as all, or ranges separated by commas such as 0,5 or 0-3
std::vector<unsigned> port_list(const std::string& text) {
  std::vector<unsigned> ports;
  if (text == "all") {
    for (unsigned port = 0; port < kPorts; port++)
      ports.push_back(port);
  } else {
    std::istringstream parts(text);
    std::string part;
    while (std::getline(parts, part, ','))
      parse_range(part, ports);
  }
  for (unsigned port : ports) {
    if (port >= kPorts)
      throw std::runtime_error("bad port " + text);
  }
  return ports;
}

class Tokens {
 public:
  explicit Tokens(const std::string& line) {
    std::istringstream stream(line);
    std::string word;
    while (stream >> word)
      words_.push_back(word);
  }
  bool done() const { return next_ >= words_.size(); }
  std::string take() {
    if (done())
      throw std::runtime_error("line ends early");
    return words_[next_++];
  }
  long number() { return parse_number(take()); }
  const std::string& peek() const { return words_.at(next_); }

 private:
  std::vector<std::string> words_;
  size_t next_ = 0;
};

int entry_index(const Case& test_case, const std::string& name) {
  for (size_t index = 0; index < test_case.entry_names.size(); index++) {
    if (test_case.entry_names[index] == name)
      return int(index);
  }
  throw std::runtime_error("unknown entry " + name);
}

// entry names, a trailing * takes every entry with that prefix
std::vector<int> entry_list(const Case& test_case, const std::string& name) {
  std::vector<int> list;
  if (!name.empty() && name.back() == '*') {
    std::string prefix = name.substr(0, name.size() - 1);
    for (size_t index = 0; index < test_case.entry_names.size(); index++) {
      if (test_case.entry_names[index].compare(0, prefix.size(), prefix) == 0)
        list.push_back(int(index));
    }
    if (list.empty())
      throw std::runtime_error("no entry matches " + name);
  } else {
    list.push_back(entry_index(test_case, name));
  }
  return list;
}

void parse_record(Tokens& tokens, router::InterfaceRecord& record, router::OuterTag& outer) {
  record.enable = true;
  while (!tokens.done()) {
    std::string field = tokens.take();
    if (field == "push" || field == "outer") {
      outer.push = field == "push";
      outer.vid = uint16_t(tokens.number() & 0xFFF);
      outer.pcp = uint8_t(tokens.number() & 7);
    } else if (field == "disabled")
      record.enable = false;
    else if (field == "port")
      record.port = uint8_t(tokens.number() & 7);
    else if (field == "vlan")
      record.vlan = uint16_t(tokens.number() & 0xFFF);
    else if (field == "tag")
      record.tag_out = tokens.number() != 0;
    else if (field == "ttl")
      record.ttl_threshold = uint8_t(tokens.number());
    else if (field == "mtu")
      record.mtu = uint16_t(tokens.number() & 0x3FFF);
    else if (field == "boundary")
      record.boundary = uint16_t(tokens.number());
    else if (field == "spread")
      record.reserved = uint16_t(tokens.number());  // ports to spread a range over, cleared by the caller
    else
      throw std::runtime_error("unknown record field " + field);
  }
}

const std::set<std::string>& control_kinds() {
  static const std::set<std::string> kinds = {"igmp_v2", "igmp_v3", "pim", "link_local"};
  return kinds;
}

void parse_frame_fields(Tokens& tokens, const Case& test_case, FrameSpec& frame, unsigned& repeat) {
  while (!tokens.done()) {
    std::string field = tokens.take();
    if (field == "entry") {
      std::string name = tokens.take();
      frame.entry = name == "none" ? -1 : entry_index(test_case, name);
    } else if (field == "length") {
      frame.length = unsigned(tokens.number());
    } else if (field == "iplen") {
      frame.ip_length = int(tokens.number());
    } else if (field == "tag") {
      frame.vid = int(tokens.number());
      frame.pcp = unsigned(tokens.number());
    } else if (field == "dei") {
      frame.dei = true;
    } else if (field == "ttl") {
      frame.ttl = unsigned(tokens.number());
      frame.ttl_given = true;
    } else if (field == "ihl") {
      frame.ihl = unsigned(tokens.number());
      frame.ihl_given = true;
    } else if (field == "control") {
      frame.control = tokens.take();
      if (!control_kinds().count(frame.control))
        throw std::runtime_error("unknown control kind " + frame.control);
    } else if (field == "bad_fcs") {
      frame.bad_fcs = true;
    } else if (field == "truncate") {
      frame.truncate = int(tokens.number());
    } else if (field == "rx_error") {
      frame.rx_error_at = int(tokens.number());
    } else if (field == "preamble") {
      frame.preamble = unsigned(tokens.number());
    } else if (field == "bad_preamble") {
      frame.bad_preamble_at = int(tokens.number());
    } else if (field == "gap") {
      frame.gap = unsigned(tokens.number());
    } else if (field == "kind") {
      static const std::set<std::string> kinds = {"ipv4", "unicast", "broadcast", "arp", "version6", "ihl4",
                                                  "bad_checksum", "long_iplen", "mac_bit", "mac_group", "ipv6",
                                                  "two_tags", "s_tag", "pause"};
      frame.kind = tokens.take();
      if (!kinds.count(frame.kind))
        throw std::runtime_error("unknown frame kind " + frame.kind);
    } else if (field == "idle_data") {
      frame.idle_data = unsigned(tokens.number() & 0xFF);
    } else if (field == "wire_flip") {
      frame.wire_flip = int(tokens.number());
    } else if (field == "planted") {
      frame.planted = true;
    } else if (field == "repeat") {
      repeat = unsigned(tokens.number());
    } else {
      throw std::runtime_error("unknown frame field " + field);
    }
  }
}

void parse_stream_fields(Tokens& tokens, const Case& test_case, StreamSpec& stream) {
  while (!tokens.done()) {
    std::string field = tokens.take();
    if (field == "entry") {
      for (int index : entry_list(test_case, tokens.take()))
        stream.entries.push_back(index);
    } else if (field == "length") {
      stream.length_min = unsigned(tokens.number());
      stream.length_max = stream.length_min;
      if (!tokens.done() && std::isdigit(static_cast<unsigned char>(tokens.peek()[0])))
        stream.length_max = unsigned(tokens.number());
    } else if (field == "gap") {
      stream.gap = unsigned(tokens.number());
    } else if (field == "ttl") {
      std::string value = tokens.take();
      stream.ttl = value == "random" ? -1 : int(parse_number(value));
    } else if (field == "tags") {
      stream.tags = true;
    } else if (field == "options") {
      stream.options = true;
    } else if (field == "errors") {
      stream.errors = true;
    } else if (field == "unknown") {
      stream.unknown = true;
    } else if (field == "vlan") {
      stream.vid = int(tokens.number() & 0xFFF);
      stream.pcp = unsigned(tokens.number() & 7);
    } else if (field == "control") {
      std::istringstream kinds(tokens.take());
      std::string kind;
      while (std::getline(kinds, kind, ',')) {
        if (!control_kinds().count(kind))
          throw std::runtime_error("unknown control kind " + kind);
        stream.control.push_back(kind);
      }
    } else {
      throw std::runtime_error("unknown stream field " + field);
    }
  }
  if (stream.entries.empty())
    throw std::runtime_error("stream without entries");
}

}  // namespace

Case load_case(const std::string& path, bool full) {
  std::ifstream file(path);
  if (!file)
    throw std::runtime_error("cannot open case file " + path);
  Case test_case;
  test_case.file = path;
  std::string line;
  unsigned number = 0;
  std::mt19937 random(1);
  while (std::getline(file, line)) {
    number++;
    size_t comment = line.find('#');
    if (comment != std::string::npos)
      line.resize(comment);
    Tokens tokens(line);
    if (tokens.done())
      continue;
    try {
      std::string keyword = tokens.take();
      // a line for the short or the full run only
      if (keyword == "short" || keyword == "full") {
        if ((keyword == "full") != full)
          continue;
        keyword = tokens.take();
      }
      if (keyword == "test") {
        test_case.name = tokens.take();
      } else if (keyword == "frames") {
        unsigned count_short = unsigned(tokens.number());
        unsigned count_full = unsigned(tokens.number());
        for (PortSetup& port : test_case.ports) {
          port.frames_short = count_short;
          port.frames_full = count_full;
        }
      } else if (keyword == "count") {
        std::vector<unsigned> ports = port_list(tokens.take());
        unsigned count_short = unsigned(tokens.number());
        unsigned count_full = unsigned(tokens.number());
        for (unsigned port : ports) {
          test_case.ports[port].frames_short = count_short;
          test_case.ports[port].frames_full = count_full;
        }
      } else if (keyword == "seed") {
        test_case.seed = uint32_t(tokens.number());
        random.seed(test_case.seed);
      } else if (keyword == "loopback") {
        test_case.loopback = true;
      } else if (keyword == "host_pins") {
        std::string clock = tokens.take();
        if (clock != "stopped" && clock != "running" && clock != "first_access")
          throw std::runtime_error("host_pins takes stopped, running or first_access");
        test_case.host_pins = clock == "stopped" ? 1 : clock == "running" ? 2 : 3;
      } else if (keyword == "ppm") {
        for (unsigned port = 0; port < kPorts; port++)
          test_case.ports[port].ppm = double(tokens.number());
      } else if (keyword == "port") {
        std::vector<unsigned> ports = port_list(tokens.take());
        while (!tokens.done()) {
          std::string field = tokens.take();
          long pvid = field == "pvid" ? tokens.number() : 0;
          if (field != "pvid" && field != "link_down")
            throw std::runtime_error("unknown port field " + field);
          for (unsigned port : ports) {
            if (field == "pvid")
              test_case.ports[port].pvid = uint16_t(pvid & 0xFFF);
            else
              test_case.ports[port].link_up = false;
          }
        }
      } else if (keyword == "punt") {
        // classes, rate and burst of the ports' policers, written with the tables
        std::vector<unsigned> ports = port_list(tokens.take());
        while (!tokens.done()) {
          std::string field = tokens.take();
          long value = tokens.number();
          for (unsigned port : ports) {
            PortSetup& setup = test_case.ports[port];
            if (field == "control")
              setup.punt_control = uint8_t(value & 7);
            else if (field == "rate")
              setup.punt_rate = unsigned(value & 0xF);
            else if (field == "burst")
              setup.punt_burst = unsigned(value & 0xFF);
            else
              throw std::runtime_error("unknown punt field " + field);
          }
        }
        test_case.punt_used = true;
      } else if (keyword == "record") {
        unsigned index = unsigned(tokens.number());
        router::InterfaceRecord record;
        router::OuterTag outer;
        parse_record(tokens, record, outer);
        test_case.records.push_back({index, record});
        test_case.record_outer.push_back(outer);
      } else if (keyword == "records") {
        // interfaces FIRST to FIRST+COUNT-1, VLAN and outer VID counting up from the given ones, and
        // with spread N the port counting up from the given one modulo N
        unsigned first = unsigned(tokens.number());
        unsigned count = unsigned(tokens.number());
        router::InterfaceRecord record;
        router::OuterTag outer;
        parse_record(tokens, record, outer);
        unsigned spread = record.reserved;
        record.reserved = 0;
        for (unsigned step = 0; step < count; step++) {
          router::InterfaceRecord copy = record;
          router::OuterTag outer_copy = outer;
          copy.vlan = uint16_t((record.vlan + step) & 0xFFF);
          if (outer.push)
            outer_copy.vid = uint16_t((outer.vid + step) & 0xFFF);
          if (spread)
            copy.port = uint8_t((record.port + step % spread) & 7);
          test_case.records.push_back({first + step, copy});
          test_case.record_outer.push_back(outer_copy);
        }
      } else if (keyword == "outer_tpid") {
        test_case.outer_tpid = uint16_t(tokens.number());
      } else if (keyword == "entry" || keyword == "collide" || keyword == "group" || keyword == "pair") {
        std::string name = tokens.take();
        unsigned count = keyword == "pair" ? 2 : 1;
        router::Entry entry;
        entry.control.valid = true;
        uint32_t source = 0, group = 0;
        unsigned stride = 0;
        std::vector<unsigned> legs;
        if (keyword == "collide" || keyword == "group")
          count = unsigned(tokens.number());
        while (!tokens.done()) {
          std::string field = tokens.take();
          if (field == "source")
            source = parse_address(tokens.take());
          else if (field == "group")
            group = parse_address(tokens.take());
          else if (field == "zone")
            entry.control.scope_zone = uint8_t(tokens.number() & 0xF);
          else if (field == "rpf") {
            entry.control.rpf_check = true;
            entry.control.arrival_port = uint8_t(tokens.number() & 7);
            entry.control.arrival_vlan = uint16_t(tokens.number() & 0xFFF);
          } else if (field == "stride") {
            stride = unsigned(tokens.number());
          } else if (field == "legs") {
            while (!tokens.done())
              parse_range(tokens.take(), legs);
          } else {
            throw std::runtime_error("unknown entry field " + field);
          }
        }
        if (legs.size() > router::kLegs)
          throw std::runtime_error("more than 32 legs");
        entry.control.leg_count = uint8_t(legs.size());
        for (size_t leg = 0; leg < legs.size(); leg++)
          entry.legs[leg] = uint8_t(legs[leg]);
        std::vector<uint64_t> keys;
        if (keyword == "collide")
          keys = colliding_keys(count, random);
        else if (keyword == "group" || keyword == "pair")
          keys = same_group_keys(count, keyword == "pair", random);
        else
          keys.push_back(router::make_key(source, group));
        for (size_t key = 0; key < keys.size(); key++) {
          entry.key = keys[key];
          for (size_t leg = 0; leg < legs.size(); leg++)
            entry.legs[leg] = uint8_t(legs[leg] + key * stride);
          test_case.entry_names.push_back(keyword == "entry" ? name : name + std::to_string(key));
          test_case.entries.push_back(entry);
        }
      } else if (keyword == "frame") {
        std::vector<unsigned> ports = port_list(tokens.take());
        FrameSpec frame;
        unsigned repeat = 1;
        parse_frame_fields(tokens, test_case, frame, repeat);
        for (unsigned port : ports) {
          for (unsigned copy = 0; copy < repeat; copy++)
            test_case.frames[port].push_back(frame);
        }
      } else if (keyword == "stream") {
        std::vector<unsigned> ports = port_list(tokens.take());
        StreamSpec stream;
        parse_stream_fields(tokens, test_case, stream);
        for (unsigned port : ports)
          test_case.streams[port].push_back(stream);
      } else if (keyword == "action") {
        HostAction action;
        action.at_us = double(tokens.number());
        action.kind = tokens.take();
        static const std::map<std::string, std::pair<unsigned, unsigned>> arguments = {
            {"port_control", {2, 2}}, {"link_drop", {2, 2}}, {"control", {1, 1}}, {"core_reset", {1, 2}},
            {"sram_reset", {1, 1}}, {"tx_reset", {1, 1}}, {"tx_cut", {3, 3}}, {"rx_reset", {3, 3}},
            {"rx_stop", {3, 3}}, {"rx_pause", {3, 3}}, {"record", {1, 1}}, {"record_queued", {1, 1}},
            {"entry_cut", {1, 1}}, {"expect", {3, 3}}, {"poll", {4, 4}}, {"watch", {5, 5}},
            {"link_cut", {5, 5}}, {"counter", {2, 3}},
            {"group_check", {0, 0}}, {"group_move", {0, 0}}, {"pll_unlock", {2, 2}}, {"host_reset", {3, 3}},
            {"sram_flip", {2, 3}}, {"buffer_flip", {3, 4}}, {"write", {2, 2}}, {"mdio_read", {3, 3}},
            {"mdio_write", {4, 4}}, {"mdio_check", {0, 0}}, {"entry_read", {0, 0}}, {"entry_read_held", {0, 0}},
            {"rx_cut", {2, 16}}, {"rx_clock_cut", {3, 17}}, {"sram_hold", {1, 1}},
            {"entry_read_cut", {1, 1}}, {"rx_place", {4, 4}}, {"outer_tpid", {1, 1}}, {"record_edit", {1, 1}},
            {"link_tx", {3, 3}}, {"seen", {2, 2}}, {"record_wait", {6, 6}}, {"punt_read", {1, 2}},
            {"inject", {2, 2}}, {"punt", {4, 4}}, {"punt_flip", {3, 4}}, {"punt_registers", {0, 0}},
            {"record_wait_inject", {7, 7}}, {"inject_check", {3, 3}}};
        auto known = arguments.find(action.kind);
        if (known == arguments.end())
          throw std::runtime_error("unknown action " + action.kind);
        if (action.kind == "entry_cut") {
          action.entry = entry_index(test_case, tokens.take());
          action.other = entry_index(test_case, tokens.take());
        }
        if (action.kind == "counter") {
          router::CounterKind kind;
          if (!router::counter_from_name(tokens.take(), kind))
            throw std::runtime_error("unknown counter");
          action.entry = int(kind);
        }
        if (action.kind == "group_check" || action.kind == "group_move" || action.kind == "sram_flip" ||
            action.kind.rfind("entry_read", 0) == 0)
          action.entry = entry_index(test_case, tokens.take());
        while (action.values.size() < known->second.second && !tokens.done() &&
               (std::isdigit(static_cast<unsigned char>(tokens.peek()[0])) || tokens.peek()[0] == '-'))
          action.values.push_back(tokens.number());
        if (action.values.size() < known->second.first)
          throw std::runtime_error("action " + action.kind + " needs " + std::to_string(known->second.first) +
                                   " numbers");
        if (action.kind == "record" || action.kind == "record_queued" || action.kind.rfind("record_wait", 0) == 0)
          parse_record(tokens, action.record, action.outer);
        while ((action.kind == "punt_read" || action.kind == "inject") && !tokens.done()) {
          std::string option = tokens.take();
          if (option == "discard" && action.kind == "punt_read")
            action.discard_every = int(tokens.number());
          else if (option == "dropped" && action.kind == "inject")
            action.dropped_mask = int(tokens.number() & 0xFF);
          else if (option == "maybe" && action.kind == "inject")
            action.maybe_mask = int(tokens.number() & 0xFF);
          else if (option == "nowait" && action.kind == "inject")
            action.no_wait = true;
          else if (option == "again" && action.kind == "inject")
            action.again = true;
          else
            throw std::runtime_error("unknown option " + option + " of " + action.kind);
        }
        if (action.kind == "punt")
          test_case.punt_used = true;

        // reject a second flip in the marker, because the row is found again by its marker for each bit
        if (action.kind == "buffer_flip" || action.kind == "punt_flip") {
          for (size_t bit = 2; bit + 1 < action.values.size(); bit++) {
            if (action.values[bit] >= 16 && action.values[bit] < 64)
              throw std::runtime_error(action.kind + " bit " + std::to_string(action.values[bit]) +
                                       " changes the marker before the next bit is flipped");
          }
        }

        // the one field that a read, change and commit alters, or none to commit the record as read
        if (action.kind == "record_edit" && !tokens.done()) {
          static const std::set<std::string> fields = {"port", "vlan", "tag", "ttl", "mtu", "boundary"};
          action.edit_field = tokens.take();
          if (!fields.count(action.edit_field))
            throw std::runtime_error("record_edit changes one of port, vlan, tag, ttl, mtu and boundary");
          action.edit_value = tokens.number();
        }
        while (action.kind == "watch" && !tokens.done()) {
          std::string option = tokens.take();
          if (option == "fall")
            action.fall_step = int(tokens.number());
          else if (option == "reach")
            action.reach = int(tokens.number());
          else
            throw std::runtime_error("watch takes fall STEP and reach VALUE");
        }
        if (action.kind == "sram_reset" && !tokens.done()) {
          if (tokens.take() != "commit")
            throw std::runtime_error("sram_reset takes commit ENTRY");
          action.entry = entry_index(test_case, tokens.take());
        }
        test_case.actions.push_back(action);
      } else if (keyword == "drain") {
        if (tokens.take() != "flush")
          throw std::runtime_error("only drain flush is known");
        test_case.flush_drain = true;
      } else if (keyword == "expect") {
        std::string what = tokens.take();
        if (what == "no_drops") {
          test_case.expect_no_drops = true;
        } else if (what == "no_copies") {
          test_case.expect_no_copies = true;
        } else if (what == "line_rate") {
          for (unsigned port : port_list(tokens.take()))
            test_case.line_rate_ports |= 1u << port;
        } else if (what == "no_drops_on") {
          for (unsigned port : port_list(tokens.take()))
            test_case.no_drop_ports |= 1u << port;
        } else if (what == "counter") {
          CounterExpect bound;
          if (!router::counter_from_name(tokens.take(), bound.kind))
            throw std::runtime_error("unknown counter");
          bound.index = unsigned(tokens.number());
          bound.low = uint64_t(tokens.number());
          bound.high = tokens.done() ? bound.low : uint64_t(tokens.number());
          test_case.counter_expects.push_back(bound);
        } else if (what == "rates") {
          test_case.measure_rates = true;
        } else if (what == "copy_length") {
          std::vector<unsigned> ports = port_list(tokens.take());
          unsigned bytes = unsigned(tokens.number());
          for (unsigned port : ports)
            test_case.copy_lengths[port] = bytes;
        } else if (what == "probe") {
          ProbeExpect bound;
          bound.name = tokens.take();
          const std::vector<std::string>& names = probe_names();
          if (std::find(names.begin(), names.end(), bound.name) == names.end())
            throw std::runtime_error("unknown probe count " + bound.name);
          bound.index = unsigned(tokens.number());
          bound.low = uint64_t(tokens.number());
          bound.high = tokens.done() ? bound.low : uint64_t(tokens.number());
          test_case.probe_expects.push_back(bound);
          test_case.probe = true;
        } else if (what == "exact") {
          test_case.expect_exact = true;
        } else if (what == "latency") {
          test_case.latency_port = int(tokens.number());
          test_case.latency_limit_ns = double(tokens.number());
        } else {
          throw std::runtime_error("unknown expectation " + what);
        }
      } else if (keyword == "probe") {
        test_case.probe = true;
      } else if (keyword == "host_mhz") {
        test_case.host_mhz = double(tokens.number());
        if (test_case.host_mhz < 10 || test_case.host_mhz > 50)
          throw std::runtime_error("host clock outside 10 to 50 MHz");
      } else if (keyword == "uninstalled") {
        while (!tokens.done())
          test_case.uninstalled.insert(entry_index(test_case, tokens.take()));
      } else if (keyword == "sample") {
        while (!tokens.done()) {
          std::vector<unsigned> list;
          parse_range(tokens.take(), list);
          test_case.sample_interfaces.insert(test_case.sample_interfaces.end(), list.begin(), list.end());
        }
      } else {
        throw std::runtime_error("unknown keyword " + keyword);
      }
      if (!tokens.done())
        throw std::runtime_error("unused words from " + tokens.peek());
    } catch (const std::exception& error) {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
    }
  }
  if (test_case.name.empty())
    throw std::runtime_error(path + ": no test line");
  return test_case;
}

// Draw multicast keys until one per h2 value shares the h1_0 of the first. One draw in 65,536
// matches, so the search takes a few million hashes.
std::vector<uint64_t> colliding_keys(unsigned count, std::mt19937& random) {
  std::vector<uint64_t> keys;
  std::set<uint16_t> groups;
  auto draw = [&random]() {
    uint32_t source = 0x0A000000u | (random() & 0x00FFFFFFu);
    uint32_t group = 0xE0000000u | (random() & 0x0FFFFFFFu);
    return router::make_key(source, group);
  };
  uint64_t first = draw();
  uint16_t target = router::hash_h1(first, 0);
  keys.push_back(first);
  groups.insert(router::hash_h2(first));
  while (keys.size() < count) {
    uint64_t key = draw();
    if (router::hash_h1(key, 0) != target || groups.count(router::hash_h2(key)))
      continue;
    keys.push_back(key);
    groups.insert(router::hash_h2(key));
  }
  return keys;
}

namespace {

// A basis of the keys x with parity(x & row) = 0 for every row, from the reduced row echelon form.
// Each free column gives one vector with its own bit set and the pivot bits that cancel it.
std::vector<uint64_t> null_space(std::vector<uint64_t> rows) {
  std::vector<int> pivots;
  size_t rank = 0;
  for (int column = 63; column >= 0 && rank < rows.size(); column--) {
    uint64_t bit = uint64_t(1) << column;
    size_t found = rank;
    while (found < rows.size() && !(rows[found] & bit))
      found++;
    if (found == rows.size())
      continue;
    std::swap(rows[rank], rows[found]);
    for (size_t row = 0; row < rows.size(); row++) {
      if (row != rank && (rows[row] & bit))
        rows[row] ^= rows[rank];
    }
    pivots.push_back(column);
    rank++;
  }

  std::vector<uint64_t> basis;
  for (int column = 0; column < 64; column++) {
    if (std::find(pivots.begin(), pivots.end(), column) != pivots.end())
      continue;
    uint64_t vector = uint64_t(1) << column;
    for (size_t row = 0; row < rank; row++) {
      if (rows[row] >> column & 1)
        vector |= uint64_t(1) << pivots[row];
    }
    basis.push_back(vector);
  }
  return basis;
}

}  // namespace

// Keys of one h2 group, and with share_h1_0 also of one h1_0 value, built over GF(2). Every key is
// the first key plus a random vector of the null space of those masks, with the source's first
// octet and the group's top four bits held, so each key stays a multicast group of a 10/8 source.
// A random search would need 2^28 draws for one pair that shares h2 and h1_0.
std::vector<uint64_t> same_group_keys(unsigned count, bool share_h1_0, std::mt19937& random) {
  std::vector<uint64_t> rows(router::kH2Mask, router::kH2Mask + router::kH2Bits);
  if (share_h1_0)
    rows.insert(rows.end(), router::kH1Mask[0], router::kH1Mask[0] + router::kBucketBits);
  for (unsigned bit = 56; bit < 64; bit++)
    rows.push_back(uint64_t(1) << bit);
  for (unsigned bit = 28; bit < 32; bit++)
    rows.push_back(uint64_t(1) << bit);
  std::vector<uint64_t> basis = null_space(rows);

  uint32_t source = 0x0A000000u | (random() & 0x00FFFFFFu);
  uint32_t group = 0xE0000000u | (random() & 0x0FFFFFFFu);
  std::vector<uint64_t> keys = {router::make_key(source, group)};
  while (keys.size() < count) {
    uint64_t difference = 0;
    for (uint64_t vector : basis) {
      if (random() & 1)
        difference ^= vector;
    }
    uint64_t key = keys.front() ^ difference;
    if (std::find(keys.begin(), keys.end(), key) == keys.end())
      keys.push_back(key);
  }

  // the construction is checked against the hashes themselves
  for (uint64_t key : keys) {
    if (router::hash_h2(key) != router::hash_h2(keys.front()))
      throw std::runtime_error("built keys differ in h2");
    if (share_h1_0 && router::hash_h1(key, 0) != router::hash_h1(keys.front(), 0))
      throw std::runtime_error("built keys differ in h1_0");
    if (router::key_source(key) >> 24 != 0x0A || router::key_group(key) >> 28 != 0xE)
      throw std::runtime_error("built key is not a multicast group of a 10/8 source");
  }
  return keys;
}

namespace {

void reseal_header(size_t ip, Bytes& frame) {
  size_t length = std::max<size_t>(20, 4u * (frame[ip] & 0xF));
  frame[ip + 10] = frame[ip + 11] = 0;
  uint16_t checksum = router::ipv4_checksum(&frame[ip], length);
  frame[ip + 10] = uint8_t(checksum >> 8);
  frame[ip + 11] = uint8_t(checksum);
}

// Change a built frame into one of the kinds that the parser must drop, before its FCS. The kinds
// of the addresses and of ARP are made while the frame is built.
void plant_header_fault(const std::string& kind, size_t ip, Bytes& frame) {
  if (kind == "version6") {
    frame[ip] = uint8_t(0x60 | (frame[ip] & 0xF));
    reseal_header(ip, frame);
  } else if (kind == "ihl4") {
    frame[ip] = uint8_t(0x44);
    reseal_header(ip, frame);
  } else if (kind == "bad_checksum") {
    frame[ip + 11] ^= 0x01;
  } else if (kind == "mac_bit") {
    frame[3] |= 0x80;
  } else if (kind == "mac_group") {
    frame[5] ^= 0x01;
  } else if (kind == "ipv6") {
    Bytes address = {0x33, 0x33, 0x00, 0x00, 0x00, 0x01};
    std::copy(address.begin(), address.end(), frame.begin());
    frame[ip - 2] = 0x86;
    frame[ip - 1] = 0xDD;
  } else if (kind == "long_iplen") {
    uint16_t total = uint16_t((frame[ip + 2] << 8 | frame[ip + 3]) + 1);
    frame[ip + 2] = uint8_t(total >> 8);
    frame[ip + 3] = uint8_t(total);
    reseal_header(ip, frame);
  } else if (kind == "two_tags") {
    bool tagged = frame[12] == 0x81 && frame[13] == 0x00;
    frame.insert(frame.begin() + 12, {0x81, 0x00, 0x00, 0x0A});
    if (!tagged)
      frame.insert(frame.begin() + 12, {0x81, 0x00, 0x00, 0x0A});
  } else if (kind == "s_tag") {
    frame.insert(frame.begin() + 12, {0x88, 0xA8, 0x00, 0x0A});
  } else if (kind == "pause") {
    Bytes pause = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x88, 0x08, 0x00, 0x01,
                   0xFF, 0xFF};
    std::copy(pause.begin(), pause.end(), frame.begin());
    std::fill(frame.begin() + long(pause.size()), frame.end(), 0);
  }
}

}  // namespace

namespace {

void put_address(Bytes& bytes, size_t at, uint32_t address) {
  for (unsigned byte = 0; byte < 4; byte++)
    bytes[at + byte] = uint8_t(address >> (24 - 8 * byte));
}

void seal(Bytes& message, size_t at) {
  uint16_t checksum = router::ipv4_checksum(message.data(), message.size());
  message[at] = uint8_t(checksum >> 8);
  message[at + 1] = uint8_t(checksum);
}

// The message of a control frame, placed after the IP header and ahead of the marker: an IGMPv2
// membership report for the group, an IGMPv3 report with one record that joins it, a PIM hello with
// a holdtime option and two bytes of padding, or nothing for a link-local frame.
Bytes control_message(const std::string& kind, uint32_t group) {
  Bytes message;
  if (kind == "igmp_v2") {
    message = {0x16, 0x00, 0x00, 0x00, 0, 0, 0, 0};
    put_address(message, 4, group);
    seal(message, 2);
  } else if (kind == "igmp_v3") {
    message = {0x22, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x01, 0x04, 0x00, 0x00, 0x00, 0, 0, 0, 0};
    put_address(message, 12, group);
    seal(message, 2);
  } else if (kind == "pim") {
    message = {0x20, 0x00, 0x00, 0x00, 0x00, 0x01, 0x00, 0x02, 0x00, 0x69, 0x00, 0x00};
    seal(message, 2);
  }
  return message;
}

}  // namespace

uint32_t control_destination(const std::string& kind, uint32_t group) {
  if (kind == "igmp_v3")
    return 0xE0000016u;
  if (kind == "pim")
    return 0xE000000Du;
  if (kind == "link_local")
    return 0xE0000005u;
  return group;
}

Bytes build_frame(const FrameSpec& spec, uint64_t key, unsigned port, uint32_t sequence) {
  uint32_t source = router::key_source(key);
  uint32_t group = router::key_group(key);
  Bytes message;
  unsigned protocol = 17;
  FrameSpec adjusted = spec;
  if (!spec.control.empty()) {
    message = control_message(spec.control, group);
    protocol = spec.control == "pim" ? 103 : spec.control == "link_local" ? 89 : 2;
    group = control_destination(spec.control, group);
    if (!spec.ttl_given)
      adjusted.ttl = 1;
    if (!spec.ihl_given && spec.control.rfind("igmp", 0) == 0)
      adjusted.ihl = 6;
  }
  const FrameSpec& shape = adjusted;
  Bytes frame;

  // addresses
  if (spec.kind == "unicast") {
    frame = {0x02, 0x10, 0x20, 0x30, 0x40, 0x50};
  } else if (spec.kind == "broadcast") {
    frame.assign(6, 0xFF);
  } else {
    frame = {0x01, 0x00, 0x5E, uint8_t((group >> 16) & 0x7F), uint8_t(group >> 8), uint8_t(group)};
  }
  Bytes sender = {0x02, 0x00, 0x00, 0x00, uint8_t(sequence >> 8), uint8_t(port)};
  frame.insert(frame.end(), sender.begin(), sender.end());

  // optional tag, then EtherType
  if (spec.vid >= 0) {
    uint16_t control = uint16_t((spec.pcp << 13) | (spec.dei ? 0x1000 : 0) | (unsigned(spec.vid) & 0xFFF));
    frame.insert(frame.end(), {0x81, 0x00, uint8_t(control >> 8), uint8_t(control)});
  }
  if (spec.kind == "arp")
    frame.insert(frame.end(), {0x08, 0x06});
  else
    frame.insert(frame.end(), {0x08, 0x00});
  size_t ip = frame.size();

  // IPv4 header with NOP options, or the Router Alert option of a control frame
  unsigned header_bytes = 4 * shape.ihl;
  unsigned least = header_bytes + unsigned(message.size()) + 6;
  unsigned total = spec.ip_length >= 0 ? unsigned(spec.ip_length)
                                       : unsigned(std::max<long>(long(spec.length) - 4 - long(ip), least));
  Bytes header(header_bytes, 0x01);
  if (!spec.control.empty() && header_bytes == 24) {
    header[20] = 0x94;
    header[21] = 0x04;
    header[22] = header[23] = 0x00;
  }
  header[0] = uint8_t(0x40 | (shape.ihl & 0xF));
  header[1] = 0;
  header[2] = uint8_t(total >> 8);
  header[3] = uint8_t(total);
  header[4] = uint8_t(sequence >> 8);
  header[5] = uint8_t(sequence);
  header[6] = header[7] = 0;
  header[8] = uint8_t(shape.ttl);
  header[9] = uint8_t(protocol);
  header[10] = header[11] = 0;
  for (unsigned byte = 0; byte < 4; byte++) {
    header[12 + byte] = uint8_t(source >> (24 - 8 * byte));
    header[16 + byte] = uint8_t(group >> (24 - 8 * byte));
  }
  if (header_bytes > 20 && spec.control.empty())
    header[header_bytes - 1] = 0;
  uint16_t checksum = router::ipv4_checksum(header.data(), header.size());
  header[10] = uint8_t(checksum >> 8);
  header[11] = uint8_t(checksum);
  frame.insert(frame.end(), header.begin(), header.end());
  frame.insert(frame.end(), message.begin(), message.end());

  // marker, then a pattern that changes with the sequence number
  Bytes marker = {uint8_t(kMarker), uint8_t(port), uint8_t(sequence >> 24), uint8_t(sequence >> 16),
                  uint8_t(sequence >> 8), uint8_t(sequence)};
  frame.insert(frame.end(), marker.begin(), marker.end());
  while (frame.size() < ip + total)
    frame.push_back(uint8_t(sequence * 7 + frame.size()));
  if (frame.size() > ip + total)
    frame.resize(ip + total);

  // trailing bytes or Ethernet padding up to the frame length
  while (frame.size() + 4 < spec.length)
    frame.push_back(uint8_t(0xA0 + (frame.size() & 0xF)));

  plant_header_fault(spec.kind, ip, frame);
  frame = router::with_fcs(frame);
  if (spec.bad_fcs)
    frame.back() ^= 0x01;
  if (spec.truncate >= 0 && size_t(spec.truncate) < frame.size())
    frame.resize(size_t(spec.truncate));
  return frame;
}

// A copy can carry an outer tag with any of the TPIDs that the cases choose, 0x8100 among them,
// in front of an inner 0x8100 tag.
size_t ip_offset(const Bytes& frame) {
  size_t ip = 14;
  for (unsigned tags = 0; tags < 2 && frame.size() >= ip; tags++) {
    unsigned type = unsigned(frame[ip - 2]) << 8 | frame[ip - 1];
    if (type != 0x8100 && type != 0x88A8 && type != 0x9100)
      break;
    ip += 4;
  }
  return ip;
}

bool find_marker(const Bytes& frame, unsigned& port, uint32_t& sequence) {
  if (frame.size() < 14)
    return false;
  size_t ip = ip_offset(frame);
  if (frame.size() < ip + 1)
    return false;
  // A control frame's message comes between the header and the marker.
  size_t header_end = ip + 4 * (frame[ip] & 0xF);
  size_t marker = header_end;
  bool message = frame.size() > ip + 9 && (frame[ip + 9] == 2 || frame[ip + 9] == 103);
  for (size_t skip : {0, 8, 12, 16}) {
    if ((skip == 0 || message) && frame.size() > header_end + skip && frame[header_end + skip] == kMarker) {
      marker = header_end + skip;
      break;
    }
  }
  if (frame.size() < marker + 6 || frame[marker] != kMarker)
    return false;
  port = frame[marker + 1];
  sequence = (uint32_t(frame[marker + 2]) << 24) | (uint32_t(frame[marker + 3]) << 16) |
             (uint32_t(frame[marker + 4]) << 8) | frame[marker + 5];
  return port < kPorts;
}

}  // namespace bench
