#include "fgotn_model.hpp"

#include <algorithm>
#include <array>
#include <cctype>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

using namespace fgotn;

namespace {

// RUNNER
int passed = 0;
int failed = 0;

void check(bool ok, const std::string& what, const std::string& expected, const std::string& actual) {
  if (ok) {
    ++passed;
    return;
  }
  ++failed;
  std::printf("FAIL %s: expected %s, got %s\n", what.c_str(), expected.c_str(), actual.c_str());
}

std::string dec(int64_t value) { return std::to_string(value); }
std::string udec(uint64_t value) { return std::to_string(value); }

std::string hex(uint64_t value, int digits = 0) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%0*" PRIX64, digits, value);
  return text;
}

std::string hex_bytes(const std::vector<uint8_t>& bytes) {
  if (bytes.empty()) return "-";
  std::string text;
  char pair[4];
  for (uint8_t byte : bytes) {
    std::snprintf(pair, sizeof pair, "%02x", byte);
    text += pair;
  }
  return text;
}

void expect_eq(const std::string& what, int64_t expected, int64_t actual) {
  check(expected == actual, what, dec(expected), dec(actual));
}

void expect_hex(const std::string& what, uint64_t expected, uint64_t actual, int digits = 0) {
  check(expected == actual, what, hex(expected, digits), hex(actual, digits));
}

// PARSING
std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> fields;
  std::istringstream in(line);
  std::string field;
  while (in >> field) fields.push_back(field);
  return fields;
}

uint64_t to_u(const std::string& text) {
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
    return std::stoull(text.substr(2), nullptr, 16);
  return std::stoull(text, nullptr, 10);
}

int64_t to_s(const std::string& text) {
  if (!text.empty() && text[0] == '-') return -static_cast<int64_t>(to_u(text.substr(1)));
  return static_cast<int64_t>(to_u(text));
}

std::vector<uint8_t> from_hex(const std::string& text) {
  std::vector<uint8_t> bytes;
  if (text == "-") return bytes;
  for (size_t k = 0; k + 1 < text.size(); k += 2)
    bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(k, 2), nullptr, 16)));
  return bytes;
}

std::vector<uint8_t> word_bytes(uint64_t word, int count) {
  std::vector<uint8_t> bytes;
  for (int k = 0; k < count; ++k) bytes.push_back(static_cast<uint8_t>(word >> (8 * k)));
  return bytes;
}

const char* state_name(State state) {
  switch (state) {
    case State::Idle: return "idle";
    case State::Active: return "active";
    case State::Holdover: return "holdover";
    case State::Acquiring: return "acquiring";
  }
  return "invalid";
}

const char* action_name(Action action) {
  switch (action) {
    case Action::Accept: return "accept";
    case Action::Recenter: return "recenter";
    case Action::DropIdle: return "dropidle";
    case Action::DropStale: return "dropstale";
    case Action::DropOverflow: return "dropoverflow";
  }
  return "invalid";
}

State parse_state(const std::string& text) {
  if (text == "active") return State::Active;
  if (text == "holdover") return State::Holdover;
  if (text == "acquiring") return State::Acquiring;
  return State::Idle;
}

// CONSTANTS AND HAND VALUES
void test_constants() {
  expect_eq("kServices", 512, kServices);
  expect_eq("kGroups", 4, kGroups);
  expect_eq("kGroupServices", 128, kGroupServices);
  expect_eq("kContainerBytes", 120, kContainerBytes);
  expect_eq("kPageBytes", 256, kPageBytes);
  expect_eq("kPayloadWords", 132, kPayloadWords);
  expect_eq("kFrameCore", 200, kFrameCore);
  expect_eq("kWaitMax", 40, kWaitMax);
  expect_eq("kWaitDefault", 8, kWaitDefault);
  expect_eq("kSetpointDefault", 164, kSetpointDefault);
  expect_eq("kCarryMargin", 4, kCarryMargin);
  expect_hex("kIdleByte", 0x00, kIdleByte);
  expect_hex("kReplaceByte", 0xFF, kReplaceByte);
  expect_eq("State::Active code", 1, static_cast<int>(State::Active));
  expect_eq("State::Holdover code", 2, static_cast<int>(State::Holdover));
  expect_eq("State::Acquiring code", 3, static_cast<int>(State::Acquiring));
}

void test_hand_values() {
  const uint8_t digits[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  expect_hex("crc16 check value of 123456789", 0x29B1, crc16(digits, 9), 4);
  expect_hex("crc8 check value of 123456789", 0xF4, crc8(digits, 9), 2);
  expect_hex("crc16 of no bytes", 0xFFFF, crc16(digits, 0), 4);
  const uint8_t one = 0x01;
  expect_hex("crc8 of 0x01", 0x07, crc8(&one, 1), 2);

  // only the top byte of the product survives: 0x9E3779B1 >> 24
  expect_hex("pattern(0, 1)", 0x9E, pattern(0, 1), 2);
  expect_hex("pattern(0, 0)", 0x00, pattern(0, 0), 2);

  expect_eq("bitrev7(1)", 64, bitrev7(1));
  expect_eq("bitrev7(0x0F)", 0x78, bitrev7(0x0F));
  expect_eq("bitrev7(127)", 127, bitrev7(127));

  expect_eq("base_count(1.5 bytes)", 2, base_count(0x18000000));
  expect_eq("base_count(1.5 bytes - 1 LSB)", 1, base_count(0x17FFFFFF));

  // data bit 0 sits at codeword position 3, bit 63 at 71, bit 64 at 72, bit 72 at 80
  StoreWord word;
  expect_hex("secded check of zero word", 0x00, secded_encode(word), 2);
  word.data = 1;
  expect_hex("secded check of data bit 0", 0x83, secded_encode(word), 2);
  word.data = 2;
  expect_hex("secded check of data bit 1", 0x85, secded_encode(word), 2);
  word.data = uint64_t(1) << 63;
  expect_hex("secded check of data bit 63", 0xC7, secded_encode(word), 2);
  word.data = 0;
  word.tag = 1;
  expect_hex("secded check of stored bit 64 (lap bit 0)", 0xC8, secded_encode(word), 2);
  word.tag = 0x100;
  expect_hex("secded check of stored bit 72 (epoch bit 3)", 0xD0, secded_encode(word), 2);

  expect_eq("release_delay(0)", 853, release_delay(0));
  expect_eq("release_delay(8)", 683, release_delay(8));
  expect_eq("release_delay(40)", 0, release_delay(40));
  expect_eq("release_delay(41)", 0, release_delay(41));

  LoopState loop;
  loop_update(loop, 0x40000000, Profile{1, 0, 0}, -1);
  expect_hex("loop_update rounds -1/256 to -1", 0x3FFFFFFF, loop.freq);

  LoopState wound;
  wound.freq = 0x40000000;
  for (int k = 0; k < 4; ++k) loop_update(wound, 0x40000000, Profile{1 << 20, 1000, 0}, 1000);
  expect_hex("loop_update at the upper clamp", 0x40200000, wound.freq);
  expect_eq("loop_update holds I while F is at the clamp", 1000000, wound.integral);
  loop_update(wound, 0x40000000, Profile{1 << 20, 1000, 0}, -1000);
  expect_eq("loop_update moves I out of the clamp", 0, wound.integral);

  expect_eq("admission of 128 x 2.0625 bytes in 33 words", 0,
            admissible(128 * service_load(0x21000000), 33));
  expect_eq("admission of an empty group with a share of 0", 1, admissible(0, 0));
  expect_eq("admission of one 0.25-byte service with a share of 0", 0, admissible(service_load(1u << 26), 0));

  expect_eq("fnom_valid(2^26)", 1, fnom_valid(1u << 26));
  expect_eq("fnom_valid(2^26 - 1)", 0, fnom_valid((1u << 26) - 1));
  expect_eq("fnom_valid(12.5 x 2^28)", 1, fnom_valid(0xC8000000u));
  expect_eq("fnom_valid(12.5 x 2^28 + 1)", 0, fnom_valid(0xC8000001u));
  expect_eq("fnom_valid(14 x 2^28)", 0, fnom_valid(0xE0000000u));

  ModState empty;
  empty.pending = 0x0FFFFFFF;
  expect_eq("deferrable with B = 0 and a wanted count of 0", 0, deferrable(empty, 0));
  empty.pending = 0x10000000;
  expect_eq("deferrable with B = 0 and a wanted count of 1", 1, deferrable(empty, 0));

  // DLY[0] = 853: the visit of index 0 at cycle 1000 is five frames on
  expect_eq("release_frame(10, 147, 0, 0)", 15, release_frame(10, 147, 0, 0));
  expect_eq("release_frame(10, 148, 0, 0)", 16, release_frame(10, 148, 0, 0));
  expect_eq("release_frame(10, 199, 0, 127)", 15, release_frame(10, 199, 0, 127));
  expect_eq("release_frame(10, 0, 40, 127), visit still ahead", 10, release_frame(10, 0, 40, 127));
  expect_eq("release_frame(10, 128, 40, 127), visit passed", 11, release_frame(10, 128, 40, 127));
  expect_eq("release_frame(10, 199, 41, 0)", 11, release_frame(10, 199, 41, 0));
}

// SECDED
struct Flipped {
  StoreWord word;
  uint8_t check;
};

Flipped flip(const StoreWord& word, uint8_t check, int bit) {
  Flipped result{word, check};
  if (bit < 64)
    result.word.data ^= uint64_t(1) << bit;
  else if (bit < 73)
    result.word.tag = static_cast<uint16_t>(result.word.tag ^ (1u << (bit - 64)));
  else
    result.check = static_cast<uint8_t>(result.check ^ (1u << (bit - 73)));
  return result;
}

void test_secded_word(const StoreWord& word, uint8_t check_bits, bool all_pairs) {
  const std::string name = "secded word " + hex(word.data, 16) + "/" + hex(word.tag, 3);

  StoreWord clean = word;
  uint8_t clean_check = check_bits;
  Secded status = secded_decode(clean, clean_check);
  check(status == Secded::Clean && clean.data == word.data && clean.tag == word.tag &&
            clean_check == check_bits,
        name + " clean decode", "Clean, unchanged",
        dec(static_cast<int>(status)) + " " + hex(clean.data) + "/" + hex(clean.tag) + "/" +
            hex(clean_check));

  for (int bit = 0; bit < 81; ++bit) {
    Flipped bad = flip(word, check_bits, bit);
    status = secded_decode(bad.word, bad.check);
    bool ok = status == Secded::Corrected && bad.word.data == word.data &&
              bad.word.tag == word.tag && bad.check == check_bits;
    check(ok, name + " single flip of stored bit " + dec(bit),
          "Corrected to " + hex(word.data) + "/" + hex(word.tag) + "/" + hex(check_bits),
          dec(static_cast<int>(status)) + " " + hex(bad.word.data) + "/" + hex(bad.word.tag) +
              "/" + hex(bad.check));
  }

  if (!all_pairs) return;
  int missed = 0;
  int pairs = 0;
  std::string first;
  for (int a = 0; a < 81; ++a) {
    for (int b = a + 1; b < 81; ++b) {
      Flipped bad = flip(word, check_bits, a);
      bad = flip(bad.word, bad.check, b);
      ++pairs;
      if (secded_decode(bad.word, bad.check) != Secded::Uncorrectable) {
        if (!missed) first = " (first: bits " + dec(a) + " and " + dec(b) + ")";
        ++missed;
      }
    }
  }
  check(missed == 0, name + " double flips flagged Uncorrectable",
        dec(pairs) + " of " + dec(pairs), dec(pairs - missed) + " of " + dec(pairs) + first);
}

// MODULATOR SWEEP
uint32_t next_random(uint32_t& state) {
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
}

void test_modulator_sweep() {
  const uint32_t one = uint32_t(1) << 28;
  uint32_t random = 0x1234567;
  for (uint32_t base : {1u, 3u, 8u, 15u}) {
    for (int step = 0; step < 16; ++step) {
      uint32_t fnom = base * one - one / 2 + static_cast<uint32_t>(step) * (one / 16);
      if (step == 0) fnom += 1;
      expect_eq("base_count in sweep " + hex(fnom), base, base_count(fnom));
      const uint32_t low = fnom - (fnom >> 9);
      const uint32_t high = fnom + (fnom >> 9);
      for (int point = 0; point <= 8; ++point) {
        const uint32_t freq = low + static_cast<uint32_t>((uint64_t(high - low) * point) / 8);
        const uint32_t index = static_cast<uint32_t>(step * 8 + point) & 127;
        ModState mod;
        mod.pending = initial_acc(index) + freq;
        int64_t granted = 0;
        std::string problem;
        const int frames = 3000;
        for (int frame = 0; frame < frames && problem.empty(); ++frame) {
          bool defer = deferrable(mod, base) && (next_random(random) & 3) == 0;
          uint32_t count = modulator_grant(mod, defer);
          int64_t j = int64_t(count) - base;
          if (j < -1 || j > 2) problem = "j = " + dec(j) + " at frame " + dec(frame);
          if (mod.pending >= 2 * uint64_t(one))
            problem = "acc = " + hex(mod.pending) + " at frame " + dec(frame);
          granted += count;
          modulator_advance(mod, freq);
        }
        const std::string name = "modulator B=" + udec(base) + " F=" + hex(freq, 8);
        check(problem.empty(), name + " keeps j in -1..+2 and acc in [0, 2)", "no violation",
              problem);
        // granted = acc0 + N*F - acc_N with acc0 in [0, 1) and acc_N in [0, 2)
        int64_t difference = granted * int64_t(one) - int64_t(frames) * freq;
        check(difference > -2 * int64_t(one) && difference < 2 * int64_t(one),
              name + " sum of counts against sum of F over " + dec(frames) + " frames",
              "within 2 bytes", dec(difference) + " / 2^28 bytes");
      }
    }
  }
}

// Rates below 0.5 bytes per frame have B = 0, so only a nonzero count may be deferred.
void test_modulator_base_zero() {
  const uint32_t one = uint32_t(1) << 28;
  uint32_t random = 0x7654321;
  for (uint32_t fnom = one / 4; fnom < one / 2; fnom += one / 64) {
    expect_eq("base_count in B = 0 sweep " + hex(fnom), 0, base_count(fnom));
    for (uint32_t freq : {fnom - (fnom >> 9), fnom, fnom + (fnom >> 9)}) {
      for (uint32_t index : {0u, 1u, 77u, 127u}) {
        ModState mod;
        mod.pending = initial_acc(index) + freq;
        std::string problem;
        int64_t granted = 0;
        const int frames = 2000;
        for (int frame = 0; frame < frames && problem.empty(); ++frame) {
          const uint32_t want = wanted(mod);
          const bool can = deferrable(mod, 0);
          if (can != (want > 0)) problem = "deferrable " + dec(can) + " with c = " + udec(want);
          const bool defer = can && (next_random(random) & 1);
          const uint32_t count = modulator_grant(mod, defer);
          if (count > 2) problem = "count " + udec(count) + " at frame " + dec(frame);
          if (mod.pending >= 2 * uint64_t(one)) problem = "acc = " + hex(mod.pending) + " at frame " + dec(frame);
          granted += count;
          modulator_advance(mod, freq);
        }
        const std::string name = "modulator B=0 F=" + hex(freq, 8) + " index " + udec(index);
        check(problem.empty(), name + " counts 0 to 2, deferral only of c > 0", "no violation", problem);
        const int64_t difference = granted * int64_t(one) - int64_t(frames) * freq;
        check(difference > -2 * int64_t(one) && difference < 2 * int64_t(one),
              name + " sum of counts against sum of F", "within 2 bytes", dec(difference) + " / 2^28 bytes");
      }
    }
  }
}

// VECTOR FILE
struct ConvLine {
  uint32_t frame;
  int service;
  std::vector<std::string> fields;
};

struct Scenario {
  std::string name;
  uint32_t frames = 0;
  std::vector<std::vector<std::string>> releases;
  std::vector<std::vector<std::string>> silent;   // releases without a sample
  std::vector<std::vector<std::string>> streams;
  std::vector<std::vector<std::string>> overruns;
  std::vector<std::vector<std::string>> states;
  std::vector<std::vector<std::string>> forbids;
};

struct Vectors {
  Acceptance acceptance;
  std::map<std::string, ModState> chains;
  std::map<std::string, uint32_t> chain_base;
  std::vector<Scenario> scenarios;
};

void vector_line(Vectors& v, const std::vector<std::string>& f, int line_number) {
  const std::string& kind = f[0];
  const std::string at = " (vectors line " + dec(line_number) + ")";

  if (kind == "crc16" || kind == "crc8") {
    std::vector<uint8_t> bytes = from_hex(f[1]);
    uint32_t actual = kind == "crc16" ? crc16(bytes.data(), bytes.size())
                                      : crc8(bytes.data(), bytes.size());
    expect_hex(kind + " of " + f[1] + at, to_u(f[2]), actual);
  } else if (kind == "hec" || kind == "egress" || kind == "waitword") {
    uint64_t word = to_u(f[1]);
    if (kind == "waitword") {
      std::vector<uint8_t> bytes = word_bytes(word, 7);
      expect_hex("wait word CRC-8 of " + hex(word, 16) + at, word >> 56, crc8(bytes.data(), 7), 2);
    } else {
      std::vector<uint8_t> bytes = word_bytes(word, 6);
      expect_hex(kind + " CRC-16 of " + hex(word, 16) + at, word >> 48, crc16(bytes.data(), 6), 4);
    }
  } else if (kind == "pattern") {
    expect_hex("pattern(" + f[1] + ", " + f[2] + ")" + at, to_u(f[3]),
               pattern(static_cast<uint32_t>(to_u(f[1])), static_cast<uint32_t>(to_u(f[2]))), 2);
  } else if (kind == "bitrev7") {
    expect_eq("bitrev7(" + f[1] + ")" + at, to_s(f[2]), bitrev7(static_cast<uint32_t>(to_u(f[1]))));
  } else if (kind == "initacc") {
    expect_hex("initial_acc(" + f[1] + ")" + at, to_u(f[2]),
               initial_acc(static_cast<uint32_t>(to_u(f[1]))));
  } else if (kind == "base") {
    expect_eq("base_count(" + f[1] + ")" + at, to_s(f[2]),
              base_count(static_cast<uint32_t>(to_u(f[1]))));
  } else if (kind == "secded") {
    StoreWord word;
    word.data = to_u(f[1]);
    word.tag = static_cast<uint16_t>(to_u(f[2]));
    uint8_t expected = static_cast<uint8_t>(to_u(f[3]));
    uint8_t actual = secded_encode(word);
    expect_hex("secded_encode " + f[1] + "/" + f[2] + at, expected, actual, 2);
    static int words = 0;
    if (words < 8) test_secded_word(word, expected, words < 3);
    ++words;
  } else if (kind == "sat") {
    expect_eq("saturate_error(" + f[1] + ")" + at, to_s(f[2]), saturate_error(to_s(f[1])));
  } else if (kind == "clamp") {
    expect_eq("clamp_freq(" + f[1] + ", " + f[2] + ")" + at, to_s(f[3]),
              clamp_freq(to_s(f[1]), static_cast<uint32_t>(to_u(f[2]))));
  } else if (kind == "loop") {
    LoopState state;
    state.integral = static_cast<int32_t>(to_s(f[4]));
    state.freq = static_cast<uint32_t>(to_u(f[5]));
    Profile profile;
    profile.kp = static_cast<int32_t>(to_s(f[2]));
    profile.ki = static_cast<int32_t>(to_s(f[3]));
    loop_update(state, static_cast<uint32_t>(to_u(f[1])), profile, static_cast<int32_t>(to_s(f[6])));
    const std::string name = "loop_update fnom=" + f[1] + " kp=" + f[2] + " ki=" + f[3] +
                             " I=" + f[4] + " F=" + f[5] + " e=" + f[6] + at;
    check(state.freq == to_u(f[7]) && state.integral == to_s(f[8]), name,
          "F=" + f[7] + " I=" + f[8], "F=" + udec(state.freq) + " I=" + dec(state.integral));
  } else if (kind == "hold") {
    expect_eq("holdover_freq(" + f[1] + ", " + f[2] + ")" + at, to_s(f[3]),
              holdover_freq(static_cast<uint32_t>(to_u(f[1])), static_cast<int32_t>(to_s(f[2]))));
  } else if (kind == "modstep") {
    ModState mod;
    mod.pending = to_u(f[1]);
    uint32_t count = modulator_grant(mod, f[2] == "1");
    const std::string name = "modulator_grant P=" + f[1] + " defer=" + f[2] + at;
    check(count == to_u(f[3]) && mod.pending == to_u(f[4]), name, "g=" + f[3] + " acc=" + f[4],
          "g=" + udec(count) + " acc=" + hex(mod.pending));
    modulator_advance(mod, static_cast<uint32_t>(to_u(f[5])));
    expect_hex("modulator_advance acc=" + f[4] + " F=" + f[5] + at, to_u(f[6]), mod.pending);
  } else if (kind == "modseq") {
    v.chains[f[1]].pending = to_u(f[3]);
    v.chain_base[f[1]] = static_cast<uint32_t>(to_u(f[2]));
  } else if (kind == "mod") {
    ModState& mod = v.chains[f[1]];
    const uint32_t base = v.chain_base[f[1]];
    const bool defer = f[2] == "1";
    const std::string name = "modulator sequence " + f[1] + at;
    const uint64_t before = mod.pending;
    bool can = deferrable(mod, base);
    check(can == (f[7] == "1"), "deferrable in modulator sequence " + f[1] + " P=" + udec(before) + at, f[7],
          dec(can));
    uint32_t count = modulator_grant(mod, defer);
    uint64_t acc = mod.pending;
    modulator_advance(mod, static_cast<uint32_t>(to_u(f[5])));
    check((!defer || can) && count == to_u(f[3]) && acc == to_u(f[4]) && mod.pending == to_u(f[6]),
          name, "deferrable when deferred, g=" + f[3] + " acc=" + f[4] + " P=" + f[6],
          "P before=" + udec(before) + " deferrable=" + dec(can) + " g=" + udec(count) +
              " acc=" + udec(acc) + " P=" + udec(mod.pending));
    mod.pending = to_u(f[6]);
  } else if (kind == "defer") {
    ModState mod;
    mod.pending = to_u(f[1]);
    expect_eq("deferrable(P=" + f[1] + ", B=" + f[2] + ")" + at, to_s(f[3]),
              deferrable(mod, static_cast<uint32_t>(to_u(f[2]))));
  } else if (kind == "arb") {
    std::array<uint32_t, kGroupServices> want{};
    std::array<bool, kGroupServices> can{};
    std::istringstream list(f[3]);
    std::string item;
    for (int i = 0; i < kGroupServices && std::getline(list, item, ','); ++i)
      want[i] = static_cast<uint32_t>(to_u(item));
    for (int i = 0; i < kGroupServices; ++i) can[i] = f[4][i] == '1';
    ArbiterResult result = arbitrate(want, can, static_cast<uint32_t>(to_u(f[2])),
                                     static_cast<uint32_t>(to_u(f[1])));
    std::string actual;
    for (int i = 0; i < kGroupServices; ++i) actual += result.defer[i] ? '1' : '0';
    std::string expected_set, actual_set;
    for (int i = 0; i < kGroupServices; ++i) {
      if (f[5][i] == '1') expected_set += dec(i) + ",";
      if (actual[i] == '1') actual_set += dec(i) + ",";
    }
    check(actual == f[5] && result.overrun == (f[6] == "1"),
          "arbitrate frame=" + f[1] + " share=" + f[2] + at,
          "defer {" + expected_set + "} overrun " + f[6],
          "defer {" + actual_set + "} overrun " + dec(result.overrun));
  } else if (kind == "load") {
    expect_eq("service_load(" + f[1] + ")" + at, to_s(f[2]),
              static_cast<int64_t>(service_load(static_cast<uint32_t>(to_u(f[1])))));
  } else if (kind == "admit") {
    expect_eq("admissible(" + f[1] + ", " + f[2] + ")" + at, to_s(f[3]),
              admissible(to_u(f[1]), static_cast<uint32_t>(to_u(f[2]))));
  } else if (kind == "fnomvalid") {
    expect_eq("fnom_valid(" + f[1] + ")" + at, to_s(f[2]), fnom_valid(static_cast<uint32_t>(to_u(f[1]))));
  } else if (kind == "accinit") {
    v.acceptance = Acceptance();
    v.acceptance.accepted_end = static_cast<uint32_t>(to_u(f[2]));
  } else if (kind == "acc") {
    Acceptance& a = v.acceptance;
    a.state = parse_state(f[2]);
    uint32_t lost = 0xDEAD;
    Action action = accept(a, static_cast<uint32_t>(to_u(f[3])), static_cast<uint32_t>(to_u(f[4])), lost);
    std::string expected = f[5] + " A=" + f[6];
    std::string actual = std::string(action_name(action)) + " A=" + hex(a.accepted_end, 8);
    bool ok = f[5] == action_name(action) && a.accepted_end == to_u(f[6]);
    if (f[7] != "-") {
      expected += " lost=" + f[7];
      actual += " lost=" + udec(lost);
      ok = ok && lost == to_u(f[7]);
    }
    check(ok, "accept " + f[1] + " " + f[2] + " ts=" + f[3] + " R=" + f[4] + at, expected, actual);
    check(f[8] == state_name(a.state), "accept " + f[1] + " state after ts=" + f[3] + at, f[8],
          state_name(a.state));
    if (action == Action::Accept || action == Action::Recenter)
      check(a.stale_run == 0 && a.overflow_run == 0,
            "accept " + f[1] + " runs cleared by " + action_name(action) + " of ts=" + f[3] + at,
            "stale_run 0 overflow_run 0",
            "stale_run " + udec(a.stale_run) + " overflow_run " + udec(a.overflow_run));
  } else if (kind == "dly") {
    expect_eq("release_delay(" + f[1] + ")" + at, to_s(f[2]), release_delay(static_cast<uint32_t>(to_u(f[1]))));
  } else if (kind == "relframe") {
    expect_eq("release_frame(" + f[1] + ", " + f[2] + ", " + f[3] + ", " + f[4] + ")" + at, to_s(f[5]),
              release_frame(static_cast<uint32_t>(to_u(f[1])), static_cast<uint32_t>(to_u(f[2])),
                            static_cast<uint32_t>(to_u(f[3])), static_cast<uint32_t>(to_u(f[4]))));
  } else if (kind == "scenario") {
    Scenario scenario;
    scenario.name = f[1];
    scenario.frames = static_cast<uint32_t>(to_u(f[2]));
    v.scenarios.push_back(scenario);
  } else if (kind == "crelease" || kind == "cnosample" || kind == "conv" || kind == "conv_overrun" ||
             kind == "cstate" || kind == "cforbid") {
    if (v.scenarios.empty() || v.scenarios.back().name != f[1]) {
      check(false, "vector line " + dec(line_number), "a record inside its scenario", f[0] + " " + f[1]);
      return;
    }
    Scenario& scenario = v.scenarios.back();
    if (kind == "crelease") scenario.releases.push_back(f);
    if (kind == "cnosample") scenario.silent.push_back(f);
    if (kind == "conv") scenario.streams.push_back(f);
    if (kind == "conv_overrun") scenario.overruns.push_back(f);
    if (kind == "cstate") scenario.states.push_back(f);
    if (kind == "cforbid") scenario.forbids.push_back(f);
  } else {
    check(false, "vector line " + dec(line_number), "a known record", f[0]);
  }
}

// FILES
std::string read_text(const std::string& path) {
  std::ifstream in(path);
  std::stringstream text;
  text << in.rdbuf();
  return text.str();
}

const char* domain_name(Domain domain) {
  switch (domain) {
    case Domain::Rx: return "rx";
    case Domain::Core: return "core";
    case Domain::Loop: return "loop";
    case Domain::Tx: return "tx";
  }
  return "invalid";
}

std::string event_text(const Event& e) {
  std::ostringstream out;
  out << e.frame << " kind=" << static_cast<int>(e.kind) << " s=" << e.service << " ts=" << e.ts
      << " m=" << e.release << " fill=" << e.fill << " fnom=" << e.fnom << " profile=" << e.profile
      << " seed=" << e.seed << " p=" << e.position << " a=" << e.arrival << " domain="
      << domain_name(e.domain) << " edge=" << e.edge << " S=" << e.setpoint;
  return out.str();
}

// Compares the fields that the record of this kind carries.
bool same_event(const Event& a, const Event& b) {
  if (a.frame != b.frame || a.kind != b.kind) return false;
  if (a.kind != EventKind::Reset && a.kind != EventKind::Setpoint && a.service != b.service) return false;
  switch (a.kind) {
    case EventKind::Sample:
      return a.ts == b.ts && a.release == b.release && a.fill == b.fill && a.arrival == b.arrival;
    case EventKind::Recenter: return a.ts == b.ts && a.release == b.release && a.arrival == b.arrival;
    case EventKind::Holdover: return true;
    case EventKind::Add: return a.fnom == b.fnom && a.profile == b.profile && a.seed == b.seed;
    case EventKind::Delete: return true;
    case EventKind::Rerate: return a.fnom == b.fnom && a.profile == b.profile;
    case EventKind::Share: return a.fnom == b.fnom;
    case EventKind::Replace: return a.position == b.position;
    case EventKind::Release: return a.ts == b.ts && a.arrival == b.arrival;
    case EventKind::Reset: return a.domain == b.domain && a.edge == b.edge;
    case EventKind::Setpoint: return a.setpoint == b.setpoint;
  }
  return false;
}

Event make_event(uint32_t frame, EventKind kind, int service) {
  Event e;
  e.frame = frame;
  e.kind = kind;
  e.service = service;
  return e;
}

Event make_reset(uint32_t frame, Domain domain, bool edge) {
  Event e = make_event(frame, EventKind::Reset, 0);
  e.domain = domain;
  e.edge = edge;
  return e;
}

std::vector<Event> expected_file_events() {
  std::vector<Event> list;
  Event e = make_event(40, EventKind::Sample, 5);
  e.ts = 0x12345678;
  e.release = 37;
  e.fill = 170;
  e.arrival = 35;
  list.push_back(e);
  e = make_event(41, EventKind::Sample, 5);
  e.ts = 4096;
  e.release = 38;
  e.fill = -20;
  e.arrival = 38;
  list.push_back(e);
  e = make_event(42, EventKind::Recenter, 6);
  e.ts = 0xFFFFFFF8;
  e.release = 39;
  e.arrival = 34;
  list.push_back(e);
  list.push_back(make_event(43, EventKind::Holdover, 7));
  e = make_event(512, EventKind::Add, 9);
  e.fnom = 0x20000000;
  e.profile = 2;
  e.seed = 0xBEEF;
  list.push_back(e);
  list.push_back(make_event(1024, EventKind::Delete, 9));
  e = make_event(1536, EventKind::Rerate, 10);
  e.fnom = 0x30000000;
  e.profile = 1;
  list.push_back(e);
  e = make_event(1536, EventKind::Share, 2);
  e.fnom = 12;
  list.push_back(e);
  e = make_event(77, EventKind::Replace, 11);
  e.position = 0xFFFFFF00;
  list.push_back(e);
  e = make_event(88, EventKind::Release, 12);
  e.ts = 0xF00;
  e.arrival = 84;
  list.push_back(e);
  const Domain domains[] = {Domain::Rx, Domain::Core, Domain::Loop, Domain::Tx};
  for (int k = 0; k < 4; ++k) {
    list.push_back(make_reset(90 + k, domains[k], true));
    list.push_back(make_reset(94 + k, domains[k], false));
  }
  e = make_event(2048, EventKind::Setpoint, 0);
  e.setpoint = 150;
  list.push_back(e);
  return list;
}

void expect_events(const std::string& name, const std::vector<Event>& expected,
                   const std::vector<Event>& actual) {
  expect_eq(name + " record count", static_cast<int64_t>(expected.size()),
            static_cast<int64_t>(actual.size()));
  for (const Event& want : expected) {
    bool found = false;
    for (const Event& got : actual) found = found || same_event(want, got);
    std::string nearest = "none";
    for (const Event& got : actual)
      if (got.frame == want.frame && got.kind == want.kind) nearest = event_text(got);
    check(found, name + " record " + event_text(want), "present", nearest);
  }
}

bool number_token(const std::string& text) {
  if (text.empty()) return false;
  size_t first = text[0] == '-' ? 1 : 0;
  if (first >= text.size()) return false;
  if (text.size() > first + 2 && text[first] == '0' && (text[first + 1] == 'x' || text[first + 1] == 'X'))
    return text.find_first_not_of("0123456789abcdefABCDEF", first + 2) == std::string::npos;
  return text.find_first_not_of("0123456789", first) == std::string::npos;
}

// Tokens of a written event must name the record and give its fields in file order.
void check_event_tokens(const Event& e, const std::string& line) {
  std::vector<std::string> t = split(line);
  std::vector<std::string> want;
  auto u = [](uint64_t value) { return std::to_string(value); };
  switch (e.kind) {
    case EventKind::Sample:
      want = {u(e.frame), "sample", u(e.service), u(e.ts), u(e.release), std::to_string(e.fill), u(e.arrival)};
      break;
    case EventKind::Recenter:
      want = {u(e.frame), "recenter", u(e.service), u(e.ts), u(e.release), u(e.arrival)};
      break;
    case EventKind::Holdover: want = {u(e.frame), "holdover", u(e.service)}; break;
    case EventKind::Add:
      want = {u(e.frame), "add", u(e.service), u(e.fnom), u(e.profile), u(e.seed)};
      break;
    case EventKind::Delete: want = {u(e.frame), "delete", u(e.service)}; break;
    case EventKind::Rerate: want = {u(e.frame), "rerate", u(e.service), u(e.fnom), u(e.profile)}; break;
    case EventKind::Share: want = {u(e.frame), "share", u(e.service), u(e.fnom)}; break;
    case EventKind::Replace: want = {u(e.frame), "replace", u(e.service), u(e.position)}; break;
    case EventKind::Release: want = {u(e.frame), "release", u(e.service), u(e.ts), u(e.arrival)}; break;
    case EventKind::Reset: want = {u(e.frame), "reset", domain_name(e.domain), u(e.edge)}; break;
    case EventKind::Setpoint: want = {u(e.frame), "setpoint", std::to_string(e.setpoint)}; break;
  }
  bool ok = t.size() == want.size() && !line.empty() && line.back() == '\n';
  for (size_t k = 0; ok && k < want.size(); ++k) {
    if (!number_token(want[k]))
      ok = t[k] == want[k];
    else
      ok = number_token(t[k]) && to_s(t[k]) == to_s(want[k]);
  }
  std::string expected;
  for (const std::string& w : want) expected += w + " ";
  std::string shown = line;
  if (!shown.empty() && shown.back() == '\n') shown.pop_back();
  check(ok, "write_event tokens", expected + "(numbers in any base, one line)", "'" + shown + "'");
}

std::string subslot_hex(const std::vector<std::string>& t, size_t first) {
  std::string text;
  for (size_t k = first; k < t.size(); ++k) {
    std::string token = t[k];
    if (token.size() > 2 && token[0] == '0' && (token[1] == 'x' || token[1] == 'X')) token = token.substr(2);
    for (char& c : token) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
    text += token;
  }
  return text;
}

std::vector<Event> extreme_events() {
  std::vector<Event> list;
  Event e = make_event(0xFFFFFFFF, EventKind::Sample, 511);
  e.ts = 0xFFFFFFF8;
  e.release = 0x7FFFFFFF;
  e.fill = -32768;
  e.arrival = 0xFFFFFFFE;
  list.push_back(e);
  e = make_event(0xFFFFFFFE, EventKind::Recenter, 0);
  e.ts = 0x80000000;
  e.release = 0xFFFFFFFD;
  e.arrival = 0xFFFFFFF9;
  list.push_back(e);
  e = make_event(0xFFFFFFFF, EventKind::Release, 384);
  e.ts = 0xFFFFFFF8;
  e.arrival = 0xFFFFFFFA;
  list.push_back(e);
  list.push_back(make_reset(0xFFFFFFFF, Domain::Tx, true));
  list.push_back(make_reset(0, Domain::Rx, false));
  e = make_event(0xFFFFFFFF, EventKind::Setpoint, 0);
  e.setpoint = 255;
  list.push_back(e);
  return list;
}

void test_files(const std::string& root, const std::string& build) {
  const std::string cases = root + "/tests/cases/";

  // configuration
  std::ifstream config_file(cases + "model_files.cfg");
  check(config_file.good(), "open tests/cases/model_files.cfg", "readable", "missing");
  Config config = read_config(config_file);
  expect_eq("config setpoint", 180, config.setpoint);
  expect_eq("config share 0", 40, config.share[0]);
  expect_eq("config share 1 (hex)", 32, config.share[1]);
  expect_eq("config share 2", 30, config.share[2]);
  expect_eq("config share 3", 30, config.share[3]);
  expect_eq("config profile 0 kp", 4096, config.profiles[0].kp);
  expect_eq("config profile 0 ki", 16, config.profiles[0].ki);
  expect_eq("config profile 0 timeout", 2000, config.profiles[0].timeout);
  expect_eq("config profile 3 kp (hex)", 0x100000, config.profiles[3].kp);
  expect_eq("config profile 3 ki (negative)", -12, config.profiles[3].ki);
  expect_eq("config profile 3 timeout", 500, config.profiles[3].timeout);
  expect_eq("config service count", 2, static_cast<int64_t>(config.services.size()));
  if (config.services.size() == 2) {
    const ServiceConfig& a = config.services[0];
    const ServiceConfig& b = config.services[1];
    check(a.service == 5 && a.fnom == 0x34CCCCCD && a.profile == 0 && a.seed == 0xA5A5,
          "config service record 1", "5 0x34CCCCCD 0 0xA5A5",
          dec(a.service) + " " + hex(a.fnom) + " " + dec(a.profile) + " " + hex(a.seed));
    check(b.service == 300 && b.fnom == 805306368 && b.profile == 3 && b.seed == 12345,
          "config service record 2", "300 805306368 3 12345",
          dec(b.service) + " " + udec(b.fnom) + " " + dec(b.profile) + " " + udec(b.seed));
  }

  // events
  std::ifstream event_file(cases + "model_files.events");
  check(event_file.good(), "open tests/cases/model_files.events", "readable", "missing");
  std::vector<Event> events = read_events(event_file);
  const std::vector<Event> expected = expected_file_events();
  expect_events("read_events model_files.events", expected, events);

  // event round trip through a file
  const std::string event_path = build + "/written.events";
  {
    std::ofstream out(event_path);
    for (const Event& e : expected) {
      std::ostringstream line;
      write_event(line, e);
      check_event_tokens(e, line.str());
      out << line.str();
    }
    for (const Event& e : extreme_events()) {
      std::ostringstream line;
      write_event(line, e);
      check_event_tokens(e, line.str());
      out << line.str();
    }
  }
  std::vector<Event> round_list = expected;
  for (const Event& e : extreme_events()) round_list.push_back(e);
  std::ifstream back(event_path);
  expect_events("event round trip", round_list, read_events(back));

  // sub-slot records
  std::vector<SubSlot> records(4);
  records[0].frame = 1234;
  records[0].service = 389;
  records[0].code = 2;
  records[0].bytes = {0x00, 0xFF, 0x1A, 0x80};
  records[1].frame = 0xFFFFFFFF;
  records[1].service = 0;
  records[1].code = 1;
  records[2].frame = 7;
  records[2].service = 511;
  records[2].code = 0;
  for (int k = 0; k < 17; ++k) records[2].bytes.push_back(static_cast<uint8_t>(pattern(0x5EED, k)));
  records[3].frame = 9;
  records[3].service = 130;
  records[3].code = 3;
  records[3].count = 6;
  records[3].bytes = {0x11, 0x22};
  const std::string slot_path = build + "/written.subslots";
  {
    std::ofstream out(slot_path);
    for (const SubSlot& r : records) write_subslot(out, r);
  }
  std::istringstream slots(read_text(slot_path));
  std::string line;
  size_t index = 0;
  while (std::getline(slots, line)) {
    std::vector<std::string> t = split(line);
    if (t.empty()) continue;
    if (index >= records.size()) {
      check(false, "write_subslot line count", dec(static_cast<int64_t>(records.size())), "more: " + line);
      break;
    }
    const SubSlot& r = records[index++];
    const uint64_t count = std::max<uint64_t>(r.count, r.bytes.size());
    std::string expected_line = udec(r.frame) + " " + dec(r.service) + " " + udec(r.code) + " " +
                                udec(count) + " " + (r.bytes.empty() ? "" : hex_bytes(r.bytes));
    bool ok = t.size() >= 4 && to_u(t[0]) == r.frame && to_s(t[1]) == r.service &&
              to_u(t[2]) == r.code && to_u(t[3]) == count &&
              subslot_hex(t, 4) == (r.bytes.empty() ? "" : hex_bytes(r.bytes));
    check(ok, "write_subslot record " + dec(static_cast<int64_t>(index)), "'" + expected_line + "'",
          "'" + line + "'");
  }
  expect_eq("write_subslot line count", static_cast<int64_t>(records.size()), static_cast<int64_t>(index));
}

// CONVERTER
void run_scenario(const std::string& root, const Scenario& scenario) {
  const std::string cases = root + "/tests/cases/";
  const std::string& name = scenario.name;

  std::ifstream config_file(cases + name + ".cfg");
  std::ifstream event_file(cases + name + ".events");
  check(config_file.good() && event_file.good(), name + " case files", "readable", "missing");
  Config config = read_config(config_file);
  expect_eq(name + " default setpoint", kSetpointDefault, config.setpoint);
  std::vector<Event> events = read_events(event_file);
  check(!events.empty(), name + " events", "at least one", "none");

  Converter converter(config);
  for (const Event& e : events) converter.post(e);
  std::array<uint8_t, kServices> epoch0{};
  int nonzero = 0;
  for (int s = 0; s < kServices; ++s) {
    epoch0[s] = converter.epoch(s);
    nonzero += epoch0[s] != 0;
  }
  expect_eq(name + " services with a nonzero epoch at construction", 0, nonzero);
  for (int group = 0; group < kGroups; ++group)
    expect_eq(name + " share(" + dec(group) + ") at construction", config.share[group], converter.share(group));

  std::set<int> watched;
  std::map<uint32_t, std::vector<const std::vector<std::string>*>> releases, silent, streams, overruns, states;
  for (const auto& f : scenario.releases) releases[static_cast<uint32_t>(to_u(f[2]))].push_back(&f);
  for (const auto& f : scenario.silent) silent[static_cast<uint32_t>(to_u(f[2]))].push_back(&f);
  for (const auto& f : scenario.streams) {
    streams[static_cast<uint32_t>(to_u(f[2]))].push_back(&f);
    watched.insert(static_cast<int>(to_u(f[3])));
  }
  for (const auto& f : scenario.overruns) overruns[static_cast<uint32_t>(to_u(f[2]))].push_back(&f);
  for (const auto& f : scenario.states) states[static_cast<uint32_t>(to_u(f[2]))].push_back(&f);

  int frame_errors = 0;
  std::string frame_first;
  int stray = 0;
  std::string stray_first;
  int former_seed = 0;
  std::vector<const std::vector<std::string>*> forbidden;
  for (const auto& f : scenario.forbids) forbidden.push_back(&f);

  for (uint32_t n = 0; n < scenario.frames; ++n) {
    converter.step();
    if (converter.frame() != n) {
      if (!frame_errors) frame_first = "frame() = " + udec(converter.frame()) + " after step " + udec(n);
      ++frame_errors;
    }

    std::map<int, const SubSlot*> by_service;
    for (const SubSlot& record : converter.subslots()) {
      by_service[record.service] = &record;
      bool idle = record.code == 1 && record.bytes.empty();
      if (!watched.count(record.service) && !idle) {
        if (!stray) stray_first = "service " + dec(record.service) + " in frame " + udec(n);
        ++stray;
      }
    }

    // mapper releases of core frame n-1
    std::vector<const std::vector<std::string>*> due = releases[n];
    for (const auto* fp : due) {
      const auto& f = *fp;
      bool found = false;
      for (const Release& r : converter.releases())
        found = found || (r.service == static_cast<int>(to_u(f[3])) && r.ts == to_u(f[4]) &&
                          r.frame == to_u(f[5]) && r.fill == to_s(f[6]) && r.recenter == (f[7] == "1"));
      std::string got;
      for (const Release& r : converter.releases())
        got += "{" + dec(r.service) + " " + hex(r.ts, 8) + " m=" + udec(r.frame) + " fill=" + dec(r.fill) +
               " recenter=" + dec(r.recenter) + "}";
      check(found, name + " frame " + udec(n) + " release of service " + f[3],
            "{" + f[3] + " " + f[4] + " m=" + f[5] + " fill=" + f[6] + " recenter=" + f[7] + "}",
            got.empty() ? "none" : got);
    }
    // A release without a sample may or may not be listed, so it is left out of the count.
    size_t listed = 0;
    for (const Release& r : converter.releases()) {
      bool quiet = false;
      for (const auto* fp : silent[n])
        quiet = quiet || (r.service == static_cast<int>(to_u((*fp)[3])) && r.ts == to_u((*fp)[4]) && !r.recenter);
      listed += quiet ? 0 : 1;
    }
    check(listed == due.size(), name + " frame " + udec(n) + " release count",
          dec(static_cast<int64_t>(due.size())), dec(static_cast<int64_t>(listed)));

    std::array<int64_t, kGroups> group_bytes{};
    std::array<bool, kGroups> group_seen{};
    for (const auto* fp : streams[n]) {
      const auto& f = *fp;
      const int s = static_cast<int>(to_u(f[3]));
      const bool overrun = f[9] == "1";
      group_bytes[s >> 7] += static_cast<int64_t>(to_u(f[5]));
      group_seen[s >> 7] = true;
      const SubSlot* record = by_service.count(s) ? by_service[s] : nullptr;
      uint32_t code = record ? record->code : 1;
      std::vector<uint8_t> bytes = record ? record->bytes : std::vector<uint8_t>();

      std::string expected = "code " + f[4];
      std::string actual = "code " + udec(code);
      bool ok = code == to_u(f[4]);
      if (!overrun) {
        expected += " count " + f[5] + " bytes " + f[6];
        actual += " count " + dec(static_cast<int64_t>(bytes.size())) + " bytes " + hex_bytes(bytes);
        ok = ok && bytes.size() == to_u(f[5]) && hex_bytes(bytes) == f[6];
        if (f[7] != "-") {
          expected += " R " + f[7];
          actual += " R " + hex(converter.read_pos(s), 8);
          ok = ok && converter.read_pos(s) == to_u(f[7]);
        }
        if (f[8] != "-") {
          expected += " W " + f[8];
          actual += " W " + hex(converter.write_pos(s), 8);
          ok = ok && converter.write_pos(s) == to_u(f[8]);
        }
      } else {
        const uint64_t count = record ? std::max<uint64_t>(record->count, record->bytes.size()) : 0;
        expected += " C_s " + f[5] + " (segment overrun)";
        actual += " C_s " + udec(count);
        ok = ok && count == to_u(f[5]);
      }
      if (f[4] != "1" || f[5] != "0")
        ok = ok && record != nullptr;
      check(ok, name + " frame " + udec(n) + " service " + dec(s), expected, actual);

      // a byte of an earlier life of the service in place of a replacement or new byte
      for (const auto* rule : forbidden) {
        if (to_u((*rule)[3]) != static_cast<uint64_t>(s) || n < to_u((*rule)[2]) || f[7] == "-") continue;
        const std::vector<uint8_t> want = from_hex(f[6]);
        const uint32_t start = static_cast<uint32_t>(to_u(f[7]) - want.size());
        for (size_t k = 0; k < bytes.size() && k < want.size(); ++k) {
          const uint8_t old_byte = pattern(static_cast<uint32_t>(to_u((*rule)[4])),
                                           start + static_cast<uint32_t>(k));
          if (bytes[k] == old_byte && want[k] != old_byte) ++former_seed;
        }
      }
    }

    for (const auto* fp : overruns[n]) {
      const auto& f = *fp;
      const int group = static_cast<int>(to_u(f[3]));
      const std::string at = name + " frame " + udec(n) + " group " + f[3];
      check(converter.overrun(group) == (f[4] == "1") &&
                converter.segment_overruns(group) == to_u(f[5]) && converter.share(group) == to_u(f[6]),
            at + " overrun, segment_overruns and share", f[4] + " " + f[5] + " " + f[6],
            dec(converter.overrun(group)) + " " + udec(converter.segment_overruns(group)) + " " +
                udec(converter.share(group)));
    }
    for (int group = 0; group < kGroups; ++group) {
      if (!group_seen[group]) continue;
      expect_eq(name + " frame " + udec(n) + " group_payload_bytes(" + dec(group) + ")",
                group_bytes[group], converter.group_payload_bytes(group));
    }

    for (const auto* fp : states[n]) {
      const auto& f = *fp;
      const int s = static_cast<int>(to_u(f[3]));
      const uint8_t epoch_now = static_cast<uint8_t>((epoch0[s] + to_u(f[5])) & 15);
      std::string expected = f[4] + " epoch " + dec(epoch_now);
      std::string actual = std::string(state_name(converter.state(s))) + " epoch " + dec(converter.epoch(s));
      bool ok = f[4] == state_name(converter.state(s)) && converter.epoch(s) == epoch_now;
      if (f[4] != "idle") {
        expected += " F " + f[6] + " I " + f[7];
        actual += " F " + udec(converter.freq(s)) + " I " + dec(converter.integral(s));
        ok = ok && converter.freq(s) == to_u(f[6]) && converter.integral(s) == to_s(f[7]);
      }
      if (f[8] != "-") {
        expected += " replaced " + f[8];
        actual += " replaced " + udec(converter.replaced_bytes(s));
        ok = ok && converter.replaced_bytes(s) == to_u(f[8]);
      }
      expected += " sample overruns " + f[9];
      actual += " sample overruns " + udec(converter.sample_overruns(s));
      ok = ok && converter.sample_overruns(s) == to_u(f[9]);
      check(ok, name + " frame " + udec(n) + " service " + dec(s) + " state", expected, actual);
    }
  }

  expect_eq(name + " fill_mismatches", 0, static_cast<int64_t>(converter.fill_mismatches()));
  check(frame_errors == 0, name + " frame() numbering from 0", "frame() = n after the step for n",
        dec(frame_errors) + " mismatches, first " + frame_first);
  check(stray == 0, name + " services without commands send nothing", "code 1 and no bytes",
        dec(stray) + " records, first " + stray_first);
  if (!forbidden.empty())
    check(former_seed == 0, name + " no byte of the former seed after the re-add", "0 bytes",
          dec(former_seed) + " bytes");
}

// A container mirrored by the caller just before a re-centering release
// writes the positions between R_s and TS, but they lie below the floor that
// the re-center sets, so every byte of them is sent as replacement.
void test_converter_direct(const std::string& root) {
  std::ifstream config_file(root + "/tests/cases/model_add.cfg");
  Converter converter(read_config(config_file));
  Event add = make_event(512, EventKind::Add, 5);
  add.fnom = 0x34CCCCCD;
  add.seed = 0xA5A5;
  Event recenter = make_event(521, EventKind::Recenter, 5);
  recenter.ts = 0x1000;
  recenter.release = 520;
  recenter.arrival = 517;
  converter.post(add);
  converter.post(recenter);
  for (int n = 0; n <= 520; ++n) converter.step();

  // Frame 521 is packed by the re-centering visit, which discards the ring,
  // and frame 522 by the next visit, to which only the floor applies.
  converter.write_container(5, 0x1000 - 120);
  std::vector<uint8_t> sent;
  for (int n = 521; n <= 522; ++n) {
    converter.step();
    for (const SubSlot& r : converter.subslots())
      if (r.service == 5) sent.insert(sent.end(), r.bytes.begin(), r.bytes.end());
  }
  std::vector<uint8_t> want(sent.size(), 0xFF);
  check(!sent.empty() && sent == want, "write_container before a re-center: frames 521 and 522 from 0xFD4 replaced",
        hex_bytes(want), hex_bytes(sent));

  // late events
  bool threw = false;
  try {
    converter.post(make_event(100, EventKind::Delete, 5));
  } catch (const std::invalid_argument&) {
    threw = true;
  }
  check(threw, "post of a command for a frame already stepped", "std::invalid_argument", "accepted");
  Event sample = make_event(530, EventKind::Sample, 5);
  sample.ts = 0x1078;
  sample.release = 400;
  sample.fill = 176;
  sample.arrival = 398;
  threw = false;
  try {
    converter.post(sample);
  } catch (const std::invalid_argument&) {
    threw = true;
  }
  check(threw, "post of a sample released in a core frame already stepped", "std::invalid_argument",
        "accepted");
}

bool post_throws(Converter& converter, const Event& e) {
  try {
    converter.post(e);
  } catch (const std::invalid_argument&) {
    return true;
  }
  return false;
}

void test_converter_post(const std::string& root) {
  std::ifstream config_file(root + "/tests/cases/model_add.cfg");
  Converter converter(read_config(config_file));
  struct Case {
    EventKind kind;
    int service;
    uint32_t fnom;
    bool refused;
  };
  const Case cases[] = {
      {EventKind::Add, 5, 0xC8000001u, true},      {EventKind::Add, 6, (1u << 26) - 1, true},
      {EventKind::Add, 7, 0xE0000000u, true},      {EventKind::Rerate, 8, 0xC8000001u, true},
      {EventKind::Rerate, 9, 0, true},             {EventKind::Add, 10, 0xC8000000u, false},
      {EventKind::Add, 11, 1u << 26, false},       {EventKind::Rerate, 10, 0x34CCCCCDu, false},
  };
  for (const Case& c : cases) {
    Event e = make_event(c.kind == EventKind::Add ? 512 : 1024, c.kind, c.service);
    e.fnom = c.fnom;
    e.seed = 0x1234;
    const std::string what = std::string("post of ") + (c.kind == EventKind::Add ? "add" : "rerate") +
                             " with F_nom " + hex(c.fnom, 8);
    const bool threw = post_throws(converter, e);
    check(threw == c.refused, what, c.refused ? "std::invalid_argument" : "accepted",
          threw ? "std::invalid_argument" : "accepted");
  }
}

const SubSlot* find_subslot(const Converter& converter, int service) {
  for (const SubSlot& r : converter.subslots())
    if (r.service == service) return &r;
  return nullptr;
}

Config reset_config() {
  std::istringstream text(
      "profile 1 65536 256 1000\n"
      "service 70 0x34CCCCCD 1 0x7070\n"
      "service 200 0x54000000 1 0x2000\n");
  return read_config(text);
}

// Steps to just before frame 51, posting a re-center at core frame 20 and a
// sample at core frame 50 whose fill follows the model's own R_s(50).
void settle(Converter& converter) {
  Event recenter = make_event(22, EventKind::Recenter, 70);
  recenter.ts = 0x1000;
  recenter.release = 20;
  recenter.arrival = 20;
  converter.post(recenter);
  for (int n = 0; n <= 50; ++n) converter.step();
  Event sample = make_event(51, EventKind::Sample, 70);
  sample.ts = 0x1078;
  sample.release = 50;
  sample.arrival = 47;
  sample.fill = static_cast<int32_t>(0x10F0u - converter.read_pos(70));
  converter.post(sample);
}

void test_converter_resets() {
  const uint32_t fnom70 = 0x34CCCCCD;
  const uint32_t fnom200 = 0x54000000;

  // LOOP RESET
  {
    Converter converter(reset_config());
    settle(converter);
    converter.post(make_reset(60, Domain::Loop, true));
    converter.post(make_reset(72, Domain::Loop, false));
    while (converter.frame() < 59) converter.step();
    check(converter.integral(70) != 0 && converter.freq(70) != fnom70,
          "loop reset setup: service 70 has left F_nom before the reset", "I != 0, F != F_nom",
          "I " + dec(converter.integral(70)) + " F " + udec(converter.freq(70)));

    // frames well inside the reset get no counts from the loop
    int wrong = 0;
    std::string first;
    while (converter.frame() < 68) {
      converter.step();
      if (converter.frame() < 64) continue;
      for (int s : {70, 200}) {
        const SubSlot* r = find_subslot(converter, s);
        const uint32_t base = converter.base(s);
        if (!r || r->code != 0 || r->bytes.size() != base - 1) {
          if (!wrong)
            first = "service " + dec(s) + " frame " + udec(converter.frame()) + ": " +
                    (r ? "code " + udec(r->code) + " bytes " + dec(static_cast<int64_t>(r->bytes.size()))
                       : std::string("no record"));
          ++wrong;
        }
      }
    }
    check(wrong == 0, "loop reset: frames 64 to 68 send code 0 and B-1 bytes", "10 of 10 records",
          dec(10 - wrong) + " of 10, first miss " + first);

    while (converter.frame() < 80) converter.step();
    check(converter.freq(70) == fnom70 && converter.integral(70) == 0, "loop reset: service 70 F and I",
          "F " + udec(fnom70) + " I 0", "F " + udec(converter.freq(70)) + " I " + dec(converter.integral(70)));
    check(converter.freq(200) == fnom200 && converter.integral(200) == 0, "loop reset: service 200 F and I",
          "F " + udec(fnom200) + " I 0", "F " + udec(converter.freq(200)) + " I " + dec(converter.integral(200)));
    check(converter.base(70) == 3 && converter.base(200) == 5, "loop reset keeps B", "3 and 5",
          udec(converter.base(70)) + " and " + udec(converter.base(200)));
  }

  // CORE RESET
  {
    Converter converter(reset_config());
    settle(converter);
    converter.post(make_reset(60, Domain::Core, true));
    converter.post(make_reset(64, Domain::Core, false));
    Event recenter = make_event(201, EventKind::Recenter, 70);
    recenter.ts = 0x4000;
    recenter.release = 200;
    recenter.arrival = 200;
    converter.post(recenter);
    while (converter.frame() < 59) converter.step();
    check(converter.epoch(70) != 0 && converter.state(70) == State::Active,
          "core reset setup: service 70 re-centered before the reset", "active, epoch != 0",
          std::string(state_name(converter.state(70))) + " epoch " + dec(converter.epoch(70)));

    while (converter.frame() < 70) converter.step();
    for (int s : {70, 200})
      check(converter.state(s) == State::Acquiring && converter.epoch(s) == 0,
            "core reset: service " + dec(s) + " after the reset", "acquiring epoch 0",
            std::string(state_name(converter.state(s))) + " epoch " + dec(converter.epoch(s)));
    check(converter.state(300) == State::Idle, "core reset: idle service 300 stays idle", "idle",
          state_name(converter.state(300)));
    check(converter.base(70) == 3 && converter.base(200) == 5, "core reset keeps B", "3 and 5",
          udec(converter.base(70)) + " and " + udec(converter.base(200)));

    // the store was wiped, so nothing but replacement bytes until the re-center
    int bad = 0;
    int sent = 0;
    while (converter.frame() < 200) {
      converter.step();
      if (converter.frame() < 135) continue;
      if (const SubSlot* r = find_subslot(converter, 70)) {
        sent += static_cast<int>(r->bytes.size());
        for (uint8_t byte : r->bytes) bad += byte != kReplaceByte;
      }
    }
    check(sent > 0 && bad == 0, "core reset: bytes of service 70 in frames 135 to 200", "all 0xFF",
          dec(bad) + " of " + dec(sent) + " not 0xFF");

    converter.step();
    check(converter.state(70) == State::Active && converter.epoch(70) == 1 && converter.write_pos(70) == 0x4078,
          "core reset: first re-center after the reset", "active epoch 1 W 0x00004078",
          std::string(state_name(converter.state(70))) + " epoch " + dec(converter.epoch(70)) + " W " +
              hex(converter.write_pos(70), 8));
  }

  // RX RESET
  // Services in force at n_b enter holdover at loop frame n_b, the
  // acquiring one 300 included. Service 301 is added for n_b+2, after
  // rx_locked fell, and stays acquiring.
  {
    Converter converter(reset_config());
    settle(converter);
    for (int s : {300, 301}) {
      Event add = make_event(s == 300 ? 56 : 62, EventKind::Add, s);
      add.fnom = 0x34CCCCCD;
      add.profile = 1;
      add.seed = 0x3000u + uint32_t(s);
      converter.post(add);
    }
    converter.post(make_reset(60, Domain::Rx, true));
    converter.post(make_reset(66, Domain::Rx, false));
    while (converter.frame() < 62) converter.step();
    check(converter.state(70) == State::Active && converter.state(300) == State::Acquiring &&
              converter.freq(70) != holdover_freq(fnom70, converter.integral(70)),
          "rx reset setup: service 70 active off its held F, service 300 acquiring",
          "active, F != clamp(F_nom + (I >>> 8)), acquiring",
          std::string(state_name(converter.state(70))) + ", F " + udec(converter.freq(70)) + ", " +
              state_name(converter.state(300)));
    converter.step();
    for (int s : {70, 200, 300}) {
      const uint32_t held = holdover_freq(converter.nominal(s), converter.integral(s));
      check(converter.state(s) == State::Holdover && converter.freq(s) == held,
            "rx reset: service " + dec(s) + " at loop frame 60", "holdover F " + udec(held),
            std::string(state_name(converter.state(s))) + " F " + udec(converter.freq(s)));
    }
    check(converter.state(301) == State::Acquiring && converter.freq(301) == 0x34CCCCCDu,
          "rx reset: service 301 added for frame 62", "acquiring F " + udec(0x34CCCCCDu),
          std::string(state_name(converter.state(301))) + " F " + udec(converter.freq(301)));
  }

  // TX RESET
  // The reset records add no holdover; the timestamper's entries come as
  // holdover records, here at loop frame n_e+1.
  {
    Converter converter(reset_config());
    settle(converter);
    converter.post(make_reset(60, Domain::Tx, true));
    converter.post(make_reset(70, Domain::Tx, false));
    while (converter.frame() < 73) converter.step();
    check(converter.state(70) == State::Active && converter.state(200) == State::Active,
          "tx reset: no holdover from the reset records up to frame 73", "active and active",
          std::string(state_name(converter.state(70))) + " and " + state_name(converter.state(200)));
    converter.post(make_event(71, EventKind::Holdover, 70));
    converter.step();
    check(converter.state(70) == State::Holdover && converter.state(200) == State::Active,
          "tx reset: holdover record of service 70 at loop frame 71", "holdover and active",
          std::string(state_name(converter.state(70))) + " and " + state_name(converter.state(200)));
  }
}

void test_converter_cancel() {
  // A second command for a service and frame replaces the first
  Converter converter(reset_config());
  Event add = make_event(512, EventKind::Add, 300);
  add.fnom = 0x34CCCCCD;
  add.profile = 1;
  add.seed = 0x3030;
  converter.post(add);
  converter.post(make_event(512, EventKind::Delete, 300));
  for (int n = 0; n <= 513; ++n) converter.step();
  check(converter.state(300) == State::Idle && converter.epoch(300) == 1 && converter.base(300) == 0,
        "cancel: delete posted for the frame of an add", "idle epoch 1 B 0",
        std::string(state_name(converter.state(300))) + " epoch " + dec(converter.epoch(300)) + " B " +
            udec(converter.base(300)));
}

// A cancel that each side takes at its own frame, after the command's n0
Event side_event(uint32_t frame, EventKind kind, int service, Side side) {
  Event e = make_event(frame, kind, service);
  e.side = side;
  return e;
}

std::string late_state(const Converter& converter, int s) {
  return std::string(state_name(converter.state(s))) + " epoch " + dec(converter.epoch(s)) + " B " +
         udec(converter.base(s));
}

bool sends(const Converter& converter, int s) {
  for (const SubSlot& record : converter.subslots())
    if (record.service == s) return true;
  return false;
}

void test_converter_late_cancel() {
  // Add at 512, cancel taken by core at 520 and by the loop at 524
  {
    Converter converter(reset_config());
    Event add = make_event(512, EventKind::Add, 300);
    add.fnom = 0x34CCCCCD;
    add.profile = 1;
    add.seed = 0x3030;
    converter.post(add);
    converter.post(side_event(520, EventKind::Delete, 300, Side::Core));
    converter.post(side_event(524, EventKind::Delete, 300, Side::Loop));
    const uint32_t base = base_count(0x34CCCCCD);
    std::string want;
    for (uint32_t n = 0; n <= 530; ++n) {
      converter.step();
      if (n == 519 || n == 520 || n == 523 || n == 524) {
        bool ok;
        if (n == 519) want = "acquiring epoch 1 B " + udec(base);
        if (n == 520 || n == 523) want = "acquiring epoch 2 B " + udec(base);
        if (n == 524) want = "idle epoch 2 B 0";
        ok = late_state(converter, 300) == want && sends(converter, 300) == (n < 524);
        check(ok, "late cancel: add at 512, core cancel at 520, loop cancel at 524, frame " + udec(n),
              want + (n < 524 ? ", sent" : ", not sent"),
              late_state(converter, 300) + (sends(converter, 300) ? ", sent" : ", not sent"));
      }
    }
  }

  // Re-rate at 512, cancelled on the loop at 530: F_nom and F follow the loop side
  {
    Converter converter(reset_config());
    Event rerate = make_event(512, EventKind::Rerate, 70);
    rerate.fnom = 0x36000000;
    rerate.profile = 1;
    converter.post(rerate);
    Event back = rerate;
    back.fnom = 0x34CCCCCD;
    back.side = Side::Core;
    back.frame = 516;
    converter.post(back);
    back.side = Side::Loop;
    back.frame = 530;
    converter.post(back);
    for (uint32_t n = 0; n <= 530; ++n) {
      converter.step();
      if (n == 511 || n == 512 || n == 529 || n == 530) {
        uint32_t want = (n >= 512 && n < 530) ? 0x36000000u : 0x34CCCCCDu;
        check(converter.nominal(70) == want && converter.freq(70) == want,
              "late cancel: re-rate at 512 cancelled on the loop at 530, frame " + udec(n), hex(want, 8),
              hex(converter.nominal(70), 8) + " F " + hex(converter.freq(70), 8));
      }
    }
  }

  // Per-side replacement in one frame: a core cancel leaves the add on the
  // loop, and a loop cancel then removes it there too
  {
    Converter converter(reset_config());
    Event add = make_event(512, EventKind::Add, 301);
    add.fnom = 0x34CCCCCD;
    add.profile = 1;
    converter.post(add);
    converter.post(side_event(512, EventKind::Delete, 301, Side::Core));
    Converter both(reset_config());
    both.post(add);
    both.post(side_event(512, EventKind::Delete, 301, Side::Core));
    both.post(side_event(512, EventKind::Delete, 301, Side::Loop));
    for (uint32_t n = 0; n <= 512; ++n) {
      converter.step();
      both.step();
    }
    check(late_state(converter, 301) == "acquiring epoch 1 B " + udec(base_count(0x34CCCCCD)),
          "late cancel: core cancel in the frame of the add", "acquiring epoch 1", late_state(converter, 301));
    check(late_state(both, 301) == "idle epoch 1 B 0", "late cancel: core and loop cancels in the frame of the add",
          "idle epoch 1 B 0", late_state(both, 301));

    // A command for both sides replaces the side commands of its frame
    Converter again(reset_config());
    again.post(side_event(512, EventKind::Delete, 302, Side::Core));
    again.post(side_event(512, EventKind::Delete, 302, Side::Loop));
    Event add2 = add;
    add2.service = 302;
    again.post(add2);
    for (uint32_t n = 0; n <= 512; ++n) again.step();
    check(late_state(again, 302) == "acquiring epoch 1 B " + udec(base_count(0x34CCCCCD)),
          "late cancel: a command for both sides replaces both side commands", "acquiring epoch 1",
          late_state(again, 302));
  }

  // Share: the arbiter's share follows the loop side, the segment the core side
  {
    Converter converter(reset_config());
    Event share = make_event(512, EventKind::Share, 1);
    share.fnom = 40;
    converter.post(share);
    share.fnom = 33;
    share.side = Side::Core;
    share.frame = 516;
    converter.post(share);
    share.side = Side::Loop;
    share.frame = 520;
    converter.post(share);
    std::string got, want = "511 33 33 512 40 40 515 40 40 516 40 33 519 40 33 520 33 33 ";
    for (uint32_t n = 0; n <= 520; ++n) {
      converter.step();
      if (n == 511 || n == 512 || n == 515 || n == 516 || n == 519 || n == 520)
        got += udec(n) + " " + udec(converter.share(1)) + " " + udec(converter.share_core(1)) + " ";
    }
    check(got == want, "late cancel: share of group 1 on the loop and core sides", want, got);
  }

  // Loop reset over n0: the add stands on one side only, and the frames
  // without counts, the descriptor B and state and the checksum follow the
  // core side
  {
    const uint32_t fnom = 0x34CCCCCD;
    const uint32_t base = base_count(fnom);
    Converter loop_only(reset_config());
    Converter core_only(reset_config());
    Event add = make_event(512, EventKind::Add, 300);
    add.fnom = fnom;
    add.profile = 1;
    add.seed = 0x3030;
    for (Converter* c : {&loop_only, &core_only}) {
      c->post(add);
      c->post(make_reset(500, Domain::Loop, true));
      c->post(make_reset(540, Domain::Loop, false));
    }
    loop_only.post(side_event(512, EventKind::Delete, 300, Side::Core));
    loop_only.post(side_event(540, EventKind::Delete, 300, Side::Loop));
    core_only.post(side_event(512, EventKind::Delete, 300, Side::Loop));
    std::string got_loop, got_core;
    auto record = [](const Converter& c) {
      const SubSlot* r = find_subslot(c, 300);
      return std::string(r ? "code " + udec(r->code) + " bytes " + dec(int64_t(r->bytes.size())) : "no record") +
             " B " + udec(c.base_core(300)) + " " + state_name(c.state_core(300)) + " sum " +
             udec(c.checksum(2)) + "; ";
    };
    for (uint32_t n = 0; n <= 540; ++n) {
      loop_only.step();
      core_only.step();
      if (n == 511 || n == 512 || n == 539 || n == 540) {
        got_loop += udec(n) + " " + record(loop_only);
        got_core += udec(n) + " " + record(core_only);
      }
    }
    const std::string idle = "no record B 0 idle sum 0; ";
    std::string want_loop = "511 " + idle + "512 " + idle + "539 " + idle + "540 " + idle;
    std::string sent = "code 0 bytes " + udec(base - 1) + " B " + udec(base) + " acquiring sum " + udec(base) + "; ";
    std::string want_core = "511 " + idle + "512 " + sent + "539 " + sent;
    check(got_loop == want_loop, "late cancel: add on the loop side alone over a loop reset", want_loop, got_loop);
    check(got_core.substr(0, want_core.size()) == want_core,
          "late cancel: add on the core side alone over a loop reset", want_core + "...", got_core);
  }

  // Side token of the events file
  {
    std::istringstream text("516 rerate 30 0x34CCCCCD 1 core\n530 delete 31 loop\n540 share 2 20\n");
    std::vector<Event> events = read_events(text);
    bool ok = events.size() == 3 && events[0].side == Side::Core && events[1].side == Side::Loop &&
              events[2].side == Side::Both && events[0].fnom == 0x34CCCCCD && events[1].service == 31;
    std::ostringstream out;
    for (const Event& e : events) write_event(out, e);
    check(ok && out.str() == text.str(), "late cancel: side tokens read and written",
          "516 rerate 30 0x34CCCCCD 1 core / 530 delete 31 loop / 540 share 2 20", out.str());
    bool threw = false;
    try {
      std::istringstream bad("530 delete 31 both\n");
      read_events(bad);
    } catch (const std::exception&) {
      threw = true;
    }
    check(threw, "late cancel: an unknown side token is refused", "exception", threw ? "exception" : "none");
  }
}

}  // namespace

int main(int argc, char** argv) {
  const std::string root = argc > 1 ? argv[1] : ".";
  const std::string build = root + "/build/tests-model";

  test_constants();
  test_hand_values();
  test_modulator_sweep();
  test_modulator_base_zero();

  // vectors
  const std::string vector_path = root + "/tests/model/vectors.txt";
  std::ifstream vector_file(vector_path);
  check(vector_file.good(), "open " + vector_path, "readable", "missing");
  Vectors vectors;
  std::string line;
  int line_number = 0;
  int records = 0;
  int64_t declared = -1;
  while (std::getline(vector_file, line)) {
    ++line_number;
    std::vector<std::string> fields = split(line);
    if (fields.empty() || fields[0][0] == '#') continue;
    if (fields[0] == "end") {
      declared = to_s(fields[1]);
      continue;
    }
    ++records;
    vector_line(vectors, fields, line_number);
  }
  expect_eq("vector records read against the end line", declared, records);

  test_files(root, build);
  for (const Scenario& scenario : vectors.scenarios) run_scenario(root, scenario);
  test_converter_direct(root);
  test_converter_post(root);
  test_converter_resets();
  test_converter_cancel();
  test_converter_late_cancel();
  expect_eq("converter scenarios run", 9, static_cast<int64_t>(vectors.scenarios.size()));

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
