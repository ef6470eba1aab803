#include "fgotn_model.hpp"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <istream>
#include <ostream>
#include <sstream>
#include <stdexcept>

namespace fgotn {

namespace {

// PARSING
struct Record {
  int line = 0;
  std::vector<std::string> fields;
};

bool next_record(std::istream& in, Record& record) {
  std::string text;
  while (std::getline(in, text)) {
    ++record.line;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream words(text);
    record.fields.clear();
    std::string word;
    while (words >> word) record.fields.push_back(word);
    if (!record.fields.empty()) return true;
  }
  return false;
}

[[noreturn]] void fail(const char* file, const Record& record, const std::string& what) {
  throw std::runtime_error(std::string(file) + " line " + std::to_string(record.line) + ": " + what);
}

int64_t number(const char* file, const Record& record, size_t index, int64_t low, int64_t high) {
  if (index >= record.fields.size()) fail(file, record, "missing field " + std::to_string(index + 1));
  const std::string& text = record.fields[index];
  size_t at = 0;
  bool negative = false;
  if (at < text.size() && (text[at] == '-' || text[at] == '+')) negative = text[at++] == '-';
  int base = 10;
  if (text.size() > at + 1 && text[at] == '0' && (text[at + 1] == 'x' || text[at + 1] == 'X')) {
    base = 16;
    at += 2;
  }
  if (at >= text.size()) fail(file, record, "bad number '" + text + "'");
  uint64_t value = 0;
  for (; at < text.size(); ++at) {
    int digit;
    char c = text[at];
    if (c >= '0' && c <= '9')
      digit = c - '0';
    else if (base == 16 && c >= 'a' && c <= 'f')
      digit = c - 'a' + 10;
    else if (base == 16 && c >= 'A' && c <= 'F')
      digit = c - 'A' + 10;
    else
      fail(file, record, "bad number '" + text + "'");
    value = value * uint64_t(base) + uint64_t(digit);
    if (value > (uint64_t(1) << 40)) fail(file, record, "number out of range '" + text + "'");
  }
  int64_t result = negative ? -int64_t(value) : int64_t(value);
  if (result < low || result > high) fail(file, record, "value out of range '" + text + "'");
  return result;
}

void expect_fields(const char* file, const Record& record, size_t count) {
  if (record.fields.size() != count)
    fail(file, record, "expected " + std::to_string(count) + " fields, found " +
                           std::to_string(record.fields.size()));
}

constexpr int64_t kU32 = UINT32_MAX;

}  // namespace

// CONFIGURATION
Config read_config(std::istream& in) {
  const char* file = "config";
  Config config;
  Record r;
  while (next_record(in, r)) {
    const std::string& kind = r.fields[0];
    if (kind == "setpoint") {
      expect_fields(file, r, 2);
      config.setpoint = int(number(file, r, 1, 0, kPageBytes));
    } else if (kind == "share") {
      expect_fields(file, r, 3);
      int group = int(number(file, r, 1, 0, kGroups - 1));
      config.share[group] = uint32_t(number(file, r, 2, 0, kPayloadWords));
    } else if (kind == "profile") {
      expect_fields(file, r, 5);
      Profile& p = config.profiles[number(file, r, 1, 0, kProfiles - 1)];
      p.kp = int32_t(number(file, r, 2, INT32_MIN, INT32_MAX));
      p.ki = int32_t(number(file, r, 3, INT32_MIN, INT32_MAX));
      p.timeout = uint32_t(number(file, r, 4, 0, kU32));
    } else if (kind == "service") {
      expect_fields(file, r, 5);
      ServiceConfig s;
      s.service = int(number(file, r, 1, 0, kServices - 1));
      s.fnom = uint32_t(number(file, r, 2, 0, kU32));
      s.profile = int(number(file, r, 3, 0, kProfiles - 1));
      s.seed = uint32_t(number(file, r, 4, 0, kU32));
      for (const ServiceConfig& other : config.services)
        if (other.service == s.service) fail(file, r, "service given twice");
      config.services.push_back(s);
    } else {
      fail(file, r, "unknown record '" + kind + "'");
    }
  }
  return config;
}

// EVENTS
std::vector<Event> read_events(std::istream& in) {
  const char* file = "events";
  std::vector<Event> events;
  Record r;
  while (next_record(in, r)) {
    if (r.fields.size() < 3) fail(file, r, "short record");
    Event e;
    e.frame = uint32_t(number(file, r, 0, 0, kU32));
    const std::string kind = r.fields[1];

    // A command may end with the side that takes it
    bool command = kind == "add" || kind == "delete" || kind == "rerate" || kind == "share";
    if (command && (r.fields.back() == "core" || r.fields.back() == "loop")) {
      e.side = r.fields.back() == "core" ? Side::Core : Side::Loop;
      r.fields.pop_back();
    }

    if (kind == "reset") {
      expect_fields(file, r, 4);
      e.kind = EventKind::Reset;
      const std::string& domain = r.fields[2];
      if (domain == "rx")
        e.domain = Domain::Rx;
      else if (domain == "core")
        e.domain = Domain::Core;
      else if (domain == "loop")
        e.domain = Domain::Loop;
      else if (domain == "tx")
        e.domain = Domain::Tx;
      else
        fail(file, r, "unknown domain '" + domain + "'");
      e.edge = number(file, r, 3, 0, 1) == 1;
      events.push_back(e);
      continue;
    }
    if (kind == "setpoint") {
      expect_fields(file, r, 3);
      e.kind = EventKind::Setpoint;
      e.setpoint = int(number(file, r, 2, 0, kPageBytes));
      events.push_back(e);
      continue;
    }
    if (kind == "share") {
      expect_fields(file, r, 4);
      e.kind = EventKind::Share;
      e.service = int(number(file, r, 2, 0, kGroups - 1));
      e.fnom = uint32_t(number(file, r, 3, 0, kPayloadWords));
      events.push_back(e);
      continue;
    }
    e.service = int(number(file, r, 2, 0, kServices - 1));
    if (kind == "sample") {
      expect_fields(file, r, 7);
      e.kind = EventKind::Sample;
      e.ts = uint32_t(number(file, r, 3, 0, kU32));
      e.release = uint32_t(number(file, r, 4, 0, kU32));
      e.fill = int32_t(number(file, r, 5, INT32_MIN, INT32_MAX));
      e.arrival = uint32_t(number(file, r, 6, 0, kU32));
    } else if (kind == "recenter") {
      expect_fields(file, r, 6);
      e.kind = EventKind::Recenter;
      e.ts = uint32_t(number(file, r, 3, 0, kU32));
      e.release = uint32_t(number(file, r, 4, 0, kU32));
      e.arrival = uint32_t(number(file, r, 5, 0, kU32));
    } else if (kind == "release") {
      expect_fields(file, r, 5);
      e.kind = EventKind::Release;
      e.ts = uint32_t(number(file, r, 3, 0, kU32));
      e.arrival = uint32_t(number(file, r, 4, 0, kU32));
    } else if (kind == "holdover") {
      expect_fields(file, r, 3);
      e.kind = EventKind::Holdover;
    } else if (kind == "add") {
      expect_fields(file, r, 6);
      e.kind = EventKind::Add;
      e.fnom = uint32_t(number(file, r, 3, 0, kU32));
      e.profile = int(number(file, r, 4, 0, kProfiles - 1));
      e.seed = uint32_t(number(file, r, 5, 0, kU32));
    } else if (kind == "delete") {
      expect_fields(file, r, 3);
      e.kind = EventKind::Delete;
    } else if (kind == "rerate") {
      expect_fields(file, r, 5);
      e.kind = EventKind::Rerate;
      e.fnom = uint32_t(number(file, r, 3, 0, kU32));
      e.profile = int(number(file, r, 4, 0, kProfiles - 1));
    } else if (kind == "replace") {
      expect_fields(file, r, 4);
      e.kind = EventKind::Replace;
      e.position = uint32_t(number(file, r, 3, 0, kU32));
    } else {
      fail(file, r, "unknown record '" + kind + "'");
    }
    events.push_back(e);
  }
  return events;
}

void write_event(std::ostream& out, const Event& e) {
  char line[160] = "";
  const unsigned n = e.frame;
  const int s = e.service;
  switch (e.kind) {
    case EventKind::Sample:
      std::snprintf(line, sizeof line, "%u sample %d 0x%08X %u %d %u\n", n, s, unsigned(e.ts),
                    unsigned(e.release), int(e.fill), unsigned(e.arrival));
      break;
    case EventKind::Recenter:
      std::snprintf(line, sizeof line, "%u recenter %d 0x%08X %u %u\n", n, s, unsigned(e.ts),
                    unsigned(e.release), unsigned(e.arrival));
      break;
    case EventKind::Release:
      std::snprintf(line, sizeof line, "%u release %d 0x%08X %u\n", n, s, unsigned(e.ts), unsigned(e.arrival));
      break;
    case EventKind::Reset: {
      static const char* kDomains[4] = {"rx", "core", "loop", "tx"};
      unsigned domain = unsigned(e.domain);
      if (domain > 3) throw std::invalid_argument("reset record with an unknown domain");
      std::snprintf(line, sizeof line, "%u reset %s %d\n", n, kDomains[domain], e.edge ? 1 : 0);
      break;
    }
    case EventKind::Setpoint:
      std::snprintf(line, sizeof line, "%u setpoint %d\n", n, e.setpoint);
      break;
    case EventKind::Holdover:
      std::snprintf(line, sizeof line, "%u holdover %d\n", n, s);
      break;
    case EventKind::Add:
      std::snprintf(line, sizeof line, "%u add %d 0x%08X %d 0x%08X\n", n, s, unsigned(e.fnom),
                    e.profile, unsigned(e.seed));
      break;
    case EventKind::Delete:
      std::snprintf(line, sizeof line, "%u delete %d\n", n, s);
      break;
    case EventKind::Rerate:
      std::snprintf(line, sizeof line, "%u rerate %d 0x%08X %d\n", n, s, unsigned(e.fnom), e.profile);
      break;
    case EventKind::Share:
      std::snprintf(line, sizeof line, "%u share %d %u\n", n, s, unsigned(e.fnom));
      break;
    case EventKind::Replace:
      std::snprintf(line, sizeof line, "%u replace %d 0x%08X\n", n, s, unsigned(e.position));
      break;
  }
  bool command = e.kind == EventKind::Add || e.kind == EventKind::Delete || e.kind == EventKind::Rerate ||
                 e.kind == EventKind::Share;
  if (command && e.side != Side::Both) {
    std::string text(line);
    text.insert(text.size() - 1, e.side == Side::Core ? " core" : " loop");
    out << text;
    return;
  }
  out << line;
}

// SUB-SLOT STREAM
void write_subslot(std::ostream& out, const SubSlot& record) {
  static const char kHex[] = "0123456789abcdef";
  size_t count = std::max<size_t>(record.count, record.bytes.size());
  std::string line = std::to_string(record.frame) + ' ' + std::to_string(record.service) + ' ' +
                     std::to_string(record.code) + ' ' + std::to_string(count);
  if (!record.bytes.empty()) {
    line += ' ';
    for (uint8_t byte : record.bytes) {
      line += kHex[byte >> 4];
      line += kHex[byte & 15];
    }
  }
  line += '\n';
  out << line;
}

}  // namespace fgotn
