#include "fgotn_model.hpp"

#include <algorithm>
#include <limits>
#include <map>
#include <stdexcept>

namespace fgotn {

namespace {

constexpr int64_t kOpen = std::numeric_limits<int64_t>::max() / 4;
constexpr int64_t kClearFrames = (kStoreClearCycles + kFrameCore - 1) / kFrameCore;
constexpr uint32_t kFar = 511;   // distance below W_s of the floor, and the saturation of both distances

struct Word {
  bool written = false;    // false after the store clear, which reads as uncorrectable
  uint32_t position = 0;   // of byte 0 of the word
  uint32_t seed = 0;
};

// Distance below W_s after W_s moves from `from` to `to`. A step down or of
// 512 or more saturates, as in the mapper.
uint32_t moved(uint32_t distance, uint32_t from, uint32_t to) {
  int32_t step = int32_t(to - from);
  if (step < 0 || step > int32_t(kFar)) return kFar;
  return std::min<uint32_t>(distance + uint32_t(step), kFar);
}

struct LoopItem {
  uint64_t order = 0;
  EventKind kind = EventKind::Sample;   // sample, recenter or holdover
  int32_t error = 0;
  int64_t release = 0;                  // core frame m of a sample or re-center
};

struct ResetSpan {
  int64_t begin = 0;
  int64_t end = kOpen;   // frame of the end record
};

struct Service {
  State state = State::Idle;
  uint32_t fnom = 0;
  uint32_t base = 0;
  int profile = 0;
  uint32_t seed = 0;
  LoopState loop;
  ModState mod;

  // core side of the configuration, kept by the mapper back
  bool core_on = false;     // not idle
  uint32_t core_base = 0;

  // frame being stepped
  bool sends = false;
  uint32_t base_now = 0;
  uint32_t count = 0;
  uint32_t code = 1;

  // mapper
  uint32_t read = 0;
  uint32_t write = 0;
  uint8_t epoch = 0;       // snapshot register only
  uint32_t low = kFar;     // W_s - L_s
  uint32_t high = 0;       // W_s - H_s
  uint32_t written_end = 0;   // word number after the newest word written, 10 bits
  bool fresh = true;       // first visit after an add or a core reset
  bool discard = false;    // this visit discards the prefetched words
  bool has_data = false;
  uint32_t data_start = 0;
  std::array<Word, kPageBytes / 8> page{};

  uint64_t replaced = 0;
  uint64_t unwritten = 0;
  uint64_t sample_overruns = 0;
};

}  // namespace

struct Converter::Impl {
  int setpoint = kSetpointDefault;
  std::array<Profile, kProfiles> profiles{};
  std::array<uint32_t, kGroups> share{};        // loop side, for the arbiter
  std::array<uint32_t, kGroups> share_core{};   // core side, for the packer
  std::array<Service, kServices> services{};

  int64_t current = -1;   // last stepped frame
  uint64_t order = 0;

  std::map<int64_t, std::vector<Event>> commands;             // by n0
  std::map<int64_t, std::vector<std::pair<uint64_t, Event>>> releases;   // by m
  std::map<int64_t, std::vector<std::pair<int, LoopItem>>> loop_items;   // by L
  std::map<int64_t, std::vector<Event>> replaces;             // by n
  std::map<int64_t, int> setpoints;                           // by n
  std::array<std::vector<ResetSpan>, 4> resets;               // by domain
  std::map<int64_t, int64_t> reset_holdovers;                 // by L, first core frame of newer releases
  std::map<int64_t, std::vector<bool>> reset_held;            // by L, services not idle when rx_locked fell

  std::vector<SubSlot> subslots;
  size_t subslot_count = 0;
  std::vector<Release> released;
  std::array<uint32_t, kGroups> payload{};
  std::array<bool, kGroups> overrun{};
  std::array<uint64_t, kGroups> overruns{};
  uint64_t fill_mismatches = 0;
  bool sent = true;
  bool not_valid = false;
  std::array<uint8_t, kGroups> checksums{};

  int64_t expand(uint32_t frame) const { return current + int32_t(frame - uint32_t(current)); }

  const Service& at(int s) const {
    if (s < 0 || s >= kServices) throw std::out_of_range("service out of range");
    return services[s];
  }

  // Frame n lies in a reset of domain d that ends tail frames after its end record
  bool down(Domain d, int64_t n, int64_t tail = 0) const {
    for (const ResetSpan& span : resets[int(d)])
      if (n >= span.begin && n < span.end + tail) return true;
    return false;
  }
  bool begins(Domain d, int64_t n) const {
    for (const ResetSpan& span : resets[int(d)])
      if (span.begin == n) return true;
    return false;
  }

  void post(const Event& e);
  void post_reset(const Event& e, int64_t frame);
  void step();
  void loop_visit(int64_t n, bool visit);
  void loop_events(int64_t frame);
  void reset_loop();
  void reset_core();
  void core_commands(int64_t n);
  void grant(int64_t n, bool counts);
  void mapper_visit(int64_t n);
  void release(Service& svc, int s, const Event& e, uint64_t at);
  void pack(Service& svc, int s, int64_t n, const std::vector<Event>* replace_list, uint32_t& segment_left);
  void write(Service& svc, uint32_t ts);
};

// EVENTS
void Converter::Impl::post(const Event& e) {
  int64_t frame = expand(e.frame);
  switch (e.kind) {
    case EventKind::Add:
    case EventKind::Delete:
    case EventKind::Rerate:
    case EventKind::Share: {
      if (frame <= current) throw std::invalid_argument("command posted after its frame was stepped");
      // A service or a group has one pending command, so a second one for
      // the same frame replaces the first on the sides it is posted for, as
      // a cancel does.
      std::vector<Event>& list = commands[frame];
      bool share = e.kind == EventKind::Share;
      for (auto it = list.begin(); it != list.end();) {
        bool same = (it->kind == EventKind::Share) == share && it->service == e.service;
        if (!same || (e.side != Side::Both && it->side != Side::Both && it->side != e.side)) {
          ++it;
        } else if (e.side != Side::Both && it->side == Side::Both) {
          it->side = e.side == Side::Core ? Side::Loop : Side::Core;
          ++it;
        } else {
          it = list.erase(it);
        }
      }
      list.push_back(e);
      break;
    }
    case EventKind::Sample:
    case EventKind::Recenter: {
      int64_t m = expand(e.release);
      if (m + 1 <= current) throw std::invalid_argument("release posted after its core frame was stepped");
      if (frame < m) throw std::invalid_argument("sample used before its release");
      releases[m].emplace_back(order++, e);
      break;
    }
    case EventKind::Release:
      if (frame + 1 <= current) throw std::invalid_argument("release posted after its core frame was stepped");
      releases[frame].emplace_back(order++, e);
      break;
    case EventKind::Holdover:
      if (frame + 3 <= current) throw std::invalid_argument("holdover posted after its loop frame was stepped");
      loop_items[frame].push_back({e.service, LoopItem{order++, EventKind::Holdover, 0, 0}});
      break;
    case EventKind::Replace:
      if (frame <= current) throw std::invalid_argument("replace posted after its frame was stepped");
      replaces[frame].push_back(e);
      break;
    case EventKind::Reset:
      post_reset(e, frame);
      break;
    case EventKind::Setpoint:
      if (frame <= current) throw std::invalid_argument("setpoint posted after its frame was stepped");
      if (e.setpoint < 0 || e.setpoint > kPageBytes) throw std::invalid_argument("setpoint out of range");
      setpoints[frame] = e.setpoint;
      break;
  }
}

// An rx reset puts every service that the core holds as not idle at frame
// n_b into holdover at loop frame n_b, and releases of core frame n_b-1 and
// later are newer than the holdover. A tx reset adds no holdover here. The
// timestamper's own entries for the stopped tick reach the model as holdover
// records.
void Converter::Impl::post_reset(const Event& e, int64_t frame) {
  if (unsigned(e.domain) > 3) throw std::invalid_argument("reset of an unknown domain");
  if (frame <= current) throw std::invalid_argument("reset posted after its frame was stepped");
  std::vector<ResetSpan>& spans = resets[int(e.domain)];
  bool open = !spans.empty() && spans.back().end == kOpen;
  if (e.edge) {
    if (open) throw std::invalid_argument("reset begins while the domain is in reset");
    if (!spans.empty() && frame < spans.back().end) throw std::invalid_argument("reset begins before the last one ended");
    spans.push_back({frame, kOpen});
    if (e.domain == Domain::Rx) reset_holdovers[frame] = frame - 1;
  } else {
    if (!open) throw std::invalid_argument("reset ends without a begin");
    if (frame <= spans.back().begin) throw std::invalid_argument("reset ends at or before its begin");
    spans.back().end = frame;
  }
}

// STEP
void Converter::Impl::step() {
  int64_t n = current + 1;
  released.clear();
  subslot_count = 0;

  auto setpoint_entry = setpoints.find(n);
  if (setpoint_entry != setpoints.end()) setpoint = setpoint_entry->second;

  // A loop reset from n_b to n_e skips the visits of loop frames n_b-2 to
  // n_e-4, and the visit of n_e-3 fixes no count.
  bool loop_down = down(Domain::Loop, n);
  loop_visit(n, !loop_down || begins(Domain::Loop, n));
  if (begins(Domain::Loop, n)) reset_loop();
  core_commands(n);
  grant(n, !loop_down);

  // The walk of core frame n_b-1 applies the adds of frame n_b and then
  // finds rx_locked low, so a later add stays acquiring.
  if (begins(Domain::Rx, n)) {
    std::vector<bool>& held = reset_held[n];
    held.assign(kServices, false);
    for (int s = 0; s < kServices; ++s) held[s] = services[s].core_on;
  }

  if (begins(Domain::Core, n)) reset_core();
  not_valid = down(Domain::Core, n, kClearFrames);
  sent = !down(Domain::Tx, n);
  mapper_visit(n);
  if (not_valid || !sent) subslot_count = 0;

  for (int g = 0; g < kGroups; ++g) {
    uint32_t sum = 0;
    for (int i = 0; i < kGroupServices; ++i) sum += services[g * kGroupServices + i].core_base;
    checksums[g] = uint8_t(sum & 127);
  }

  commands.erase(n);
  releases.erase(n - 1);
  loop_items.erase(n - 3);
  reset_holdovers.erase(n - 3);
  reset_held.erase(n - 3);
  replaces.erase(n);
  setpoints.erase(n);
  current = n;
  subslots.resize(subslot_count);
}

// Second half of loop visit n-3: commands, filter, wanted count of frame n.
// Commands take effect in a reset as well, because the tables are kept.
void Converter::Impl::loop_visit(int64_t n, bool visit) {
  auto command_entry = commands.find(n);
  if (command_entry != commands.end()) {
    for (const Event& c : command_entry->second) {
      if (c.side == Side::Core) continue;
      if (c.kind == EventKind::Share) {
        share[c.service] = c.fnom;
        continue;
      }
      Service& svc = services[c.service];
      if (c.kind == EventKind::Add) {
        svc.state = State::Acquiring;
        svc.fnom = c.fnom;
        svc.base = base_count(c.fnom);
        svc.profile = c.profile;
        svc.loop.integral = 0;
        svc.loop.freq = c.fnom;
        svc.mod.pending = initial_acc(uint32_t(c.service));
      } else if (c.kind == EventKind::Delete) {
        svc.state = State::Idle;
        svc.base = 0;
        svc.mod.pending = 0;
      } else if (c.kind == EventKind::Rerate) {
        svc.fnom = c.fnom;
        svc.base = base_count(c.fnom);
        svc.profile = c.profile;
        svc.loop.integral = 0;
        svc.loop.freq = c.fnom;
      }
    }
  }

  if (visit) loop_events(n - 3);

  for (Service& svc : services) {
    svc.sends = svc.state != State::Idle;
    svc.base_now = svc.base;
    if (svc.sends && visit) modulator_advance(svc.mod, svc.loop.freq);
  }
}

// One pending event per service: the newest of any kind is used. The holdover
// of an rx reset is newer than every release before its core frame.
void Converter::Impl::loop_events(int64_t frame) {
  std::vector<std::pair<int, LoopItem>>& list = loop_items[frame];
  std::stable_sort(list.begin(), list.end(), [](const auto& a, const auto& b) {
    return a.first != b.first ? a.first < b.first : a.second.order < b.second.order;
  });
  auto reset_entry = reset_holdovers.find(frame);
  auto held_entry = reset_held.find(frame);

  size_t k = 0;
  for (int s = 0; s < kServices; ++s) {
    size_t end = k;
    while (end < list.size() && list[end].first == s) ++end;
    size_t count = end - k;
    const LoopItem* item = count ? &list[end - 1].second : nullptr;
    k = end;

    Service& svc = services[s];
    if (svc.state == State::Idle) {
      if (count) svc.sample_overruns += count - 1;
      continue;
    }
    bool reset_hold = reset_entry != reset_holdovers.end() && held_entry != reset_held.end() &&
                      held_entry->second[s];
    if (reset_hold) ++count;
    if (!count) continue;
    svc.sample_overruns += count - 1;

    bool holdover = !item || item->kind == EventKind::Holdover ||
                    (reset_hold && item->release < reset_entry->second);
    if (holdover) {
      svc.state = State::Holdover;
      svc.loop.freq = holdover_freq(svc.fnom, svc.loop.integral);
    } else {
      // A re-center can reach the mapper before the loop takes a holdover
      // entry, so the loop's re-center also marks the service active.
      if (item->kind == EventKind::Recenter) svc.state = State::Active;
      loop_update(svc.loop, svc.fnom, profiles[svc.profile], item->error);
    }
  }
}

void Converter::Impl::reset_loop() {
  for (int s = 0; s < kServices; ++s) {
    Service& svc = services[s];
    svc.loop.freq = svc.fnom;
    svc.loop.integral = 0;
    svc.mod.pending = initial_acc(uint32_t(s));
  }
}

void Converter::Impl::reset_core() {
  for (Service& svc : services) {
    for (Word& w : svc.page) w.written = false;
    if (svc.state == State::Idle) continue;
    svc.state = State::Acquiring;
    svc.epoch = 0;
    svc.read = 0;
    svc.write = 0;
    svc.has_data = false;
  }
  for (Service& svc : services) {
    svc.low = kFar;
    svc.high = 0;
    svc.fresh = true;
  }
}

// Core side of the commands in force from frame n. The mapper back keeps its
// own B and idle flag, which the descriptor, the checksum and the frames
// without counts use, so a late cancel on the loop side does not reach them.
void Converter::Impl::core_commands(int64_t n) {
  auto command_entry = commands.find(n);
  if (command_entry == commands.end()) return;
  for (const Event& c : command_entry->second) {
    if (c.side == Side::Loop || c.kind == EventKind::Share) continue;
    Service& svc = services[c.service];
    if (c.kind == EventKind::Delete) {
      svc.core_on = false;
      svc.core_base = 0;
      continue;
    }
    if (c.kind == EventKind::Add) svc.core_on = true;
    svc.core_base = base_count(c.fnom);
  }
}

// Arbiter of frame n and grant of loop visit n-2. Without counts from the
// loop the back sends code 0 for every service that it holds as not idle, or
// code 1 and no byte when its B is 0.
void Converter::Impl::grant(int64_t n, bool counts) {
  for (int g = 0; g < kGroups; ++g) {
    if (!counts) {
      uint32_t total = 0;
      for (int i = 0; i < kGroupServices; ++i) {
        Service& svc = services[g * kGroupServices + i];
        svc.sends = svc.core_on;
        svc.count = svc.sends && svc.core_base > 0 ? svc.core_base - 1 : 0;
        svc.code = svc.sends ? svc.count + 1 - svc.core_base : 1;
        total += svc.count;
      }
      payload[g] = total;
      overrun[g] = false;
      continue;
    }

    std::array<uint32_t, kGroupServices> want{};
    std::array<bool, kGroupServices> can_defer{};
    bool any = false;
    for (int i = 0; i < kGroupServices; ++i) {
      const Service& svc = services[g * kGroupServices + i];
      if (!svc.sends) continue;
      any = true;
      want[i] = wanted(svc.mod);
      can_defer[i] = deferrable(svc.mod, svc.base_now);
    }
    ArbiterResult result;
    if (any) result = arbitrate(want, can_defer, share[g], uint32_t(n));
    overrun[g] = result.overrun;
    overruns[g] += result.overrun;

    uint32_t total = 0;
    for (int i = 0; i < kGroupServices; ++i) {
      Service& svc = services[g * kGroupServices + i];
      if (!svc.sends) {
        svc.count = 0;
        svc.code = 1;
        continue;
      }
      svc.count = modulator_grant(svc.mod, result.defer[i]);
      svc.code = uint32_t(int64_t(svc.count) - int64_t(svc.base_now) + 1);
      if (svc.code > 3) throw std::logic_error("justification code out of range");
      total += svc.count;
    }
    payload[g] = total;
  }
}

// Mapper visit of core frame n-1: commands, releases, packing of frame n.
void Converter::Impl::mapper_visit(int64_t n) {
  auto command_entry = commands.find(n);
  if (command_entry != commands.end()) {
    for (const Event& c : command_entry->second) {
      if (c.side == Side::Loop) continue;
      if (c.kind == EventKind::Share) {
        share_core[c.service] = c.fnom;
        continue;
      }
      Service& svc = services[c.service];
      if (c.kind == EventKind::Add) {
        svc.read = 0;
        svc.write = 0;
        svc.low = kFar;
        svc.high = 0;
        svc.fresh = true;
        svc.epoch = uint8_t((svc.epoch + 1) & 15);
        svc.seed = c.seed;
        svc.has_data = false;
      } else if (c.kind == EventKind::Delete) {
        svc.epoch = uint8_t((svc.epoch + 1) & 15);
        svc.has_data = false;
      }
    }
  }

  if (not_valid) return;

  for (Service& svc : services) svc.discard = svc.fresh;

  auto release_entry = releases.find(n - 1);
  if (release_entry != releases.end())
    for (const auto& [at, e] : release_entry->second) release(services[e.service], e.service, e, at);

  auto replace_entry = replaces.find(n);
  std::map<int, std::vector<Event>> replace_by_service;
  if (replace_entry != replaces.end())
    for (const Event& e : replace_entry->second) replace_by_service[e.service].push_back(e);

  for (int g = 0; g < kGroups; ++g) {
    uint32_t segment_left = 8 * share_core[g];
    for (int s = g * kGroupServices; s < (g + 1) * kGroupServices; ++s) {
      Service& svc = services[s];
      if (!svc.sends) continue;
      auto found = replace_by_service.find(s);
      pack(svc, s, n, found == replace_by_service.end() ? nullptr : &found->second, segment_left);
    }
  }
  for (Service& svc : services) svc.fresh = false;
}

void Converter::Impl::release(Service& svc, int s, const Event& e, uint64_t at) {
  if (svc.state == State::Idle) return;
  Release r;
  r.service = s;
  r.ts = e.ts;
  r.frame = e.kind == EventKind::Release ? e.frame : e.release;
  int32_t error = 0;
  uint32_t end = e.ts + kContainerBytes;
  svc.written_end = (end >> 3) & 1023;
  if (e.kind == EventKind::Recenter) {
    svc.epoch = uint8_t((svc.epoch + 1) & 15);
    write(svc, e.ts);
    svc.read = end - uint32_t(setpoint);
    svc.write = end;
    svc.low = kFar;
    svc.high = kContainerBytes;
    svc.discard = true;
    svc.has_data = true;
    svc.data_start = e.ts;
    svc.state = State::Active;
    r.fill = setpoint;
    r.recenter = true;
  } else {
    // TS above W_s: the lost containers' positions become the invalid range
    write(svc, e.ts);
    r.fill = int32_t(end - svc.read);
    if (e.kind == EventKind::Sample && r.fill != e.fill) ++fill_mismatches;
    int32_t step = int32_t(end - svc.write);
    if (!svc.fresh && step > kContainerBytes) {
      svc.low = moved(0, svc.write, end);
      svc.high = kContainerBytes;
    } else {
      svc.low = moved(svc.low, svc.write, end);
      svc.high = moved(svc.high, svc.write, end);
    }
    svc.write = end;
    error = saturate_error(int64_t(r.fill) - setpoint);
  }
  released.push_back(r);

  // a release without a sample moves only W_s
  if (e.kind == EventKind::Release) {
    released.back().sample = false;
    return;
  }
  loop_items[expand(e.frame)].push_back({s, LoopItem{at, e.kind, error, expand(r.frame)}});
}

void Converter::Impl::write(Service& svc, uint32_t ts) {
  for (int k = 0; k < kContainerBytes / 8; ++k) {
    uint32_t p = (ts & ~7u) + 8u * uint32_t(k);
    Word& w = svc.page[(p >> 3) & 31];
    w.written = true;
    w.position = p;
    w.seed = svc.seed;
  }
}

void Converter::Impl::pack(Service& svc, int s, int64_t n, const std::vector<Event>* replace_list,
                           uint32_t& segment_left) {
  if (subslot_count == subslots.size()) subslots.emplace_back();
  SubSlot& record = subslots[subslot_count++];
  record.frame = uint32_t(n);
  record.service = s;
  record.code = svc.code;
  record.count = svc.count;

  // On an overrun the bytes past the end of the segment are not sent.
  uint32_t sent = std::min(svc.count, segment_left);
  segment_left -= sent;
  record.bytes.resize(sent);

  // Bytes below W_s pass the W test, and validity is decided once per store
  // word from the positions. A word is in the invalid range when it ends
  // below H_s and not below L_s. A read counts only within the 32 words
  // below the written end, and the word holds whatever the page holds.
  int32_t ahead = int32_t(svc.write - svc.read);
  uint32_t released_bytes = ahead > 0 ? std::min<uint32_t>(sent, uint32_t(ahead)) : 0;
  for (uint32_t k = 0; k < sent;) {
    uint32_t p = svc.read + k;
    uint32_t span = std::min<uint32_t>(sent - k, 8 - (p & 7));
    bool valid = k < released_bytes && !svc.discard;
    if (valid) span = std::min(span, released_bytes - k);
    int64_t above = int32_t(svc.write - (p & ~7u));
    bool in_range = above - int64_t(svc.high) >= 8 && above - int64_t(svc.low) < 8;
    const Word& w = svc.page[(p >> 3) & 31];
    uint32_t below_end = (svc.written_end - (p >> 3)) & 1023;
    if (valid) valid = !in_range && below_end >= 1 && below_end <= 32 && w.written;
    if (valid && replace_list)
      for (const Event& e : *replace_list)
        if (((e.position ^ p) & ~7u) == 0) valid = false;
    if (valid) {
      for (uint32_t j = 0; j < span; ++j) record.bytes[k + j] = pattern(w.seed, w.position + ((p + j) & 7));
    } else {
      for (uint32_t j = 0; j < span; ++j) {
        record.bytes[k + j] = kReplaceByte;
        if (svc.has_data && int32_t(p + j - svc.data_start) >= 0) ++svc.unwritten;
      }
      svc.replaced += span;
    }
    k += span;
  }

  svc.read += svc.count;
  if (int32_t(svc.read - svc.write) > 0) {
    svc.low = moved(svc.low, svc.write, svc.read);
    svc.high = moved(svc.high, svc.write, svc.read);
    svc.write = svc.read;
  }
}

// PUBLIC INTERFACE
Converter::Converter(const Config& config) : impl_(new Impl) {
  impl_->setpoint = config.setpoint;
  impl_->profiles = config.profiles;
  impl_->share = config.share;
  impl_->share_core = config.share;
  for (const ServiceConfig& c : config.services) {
    if (c.service < 0 || c.service >= kServices || c.profile < 0 || c.profile >= kProfiles)
      throw std::invalid_argument("service or profile out of range");
    if (!fnom_valid(c.fnom)) throw std::invalid_argument("F_nom out of range");
    Service& svc = impl_->services[c.service];
    svc.state = State::Active;
    svc.fnom = c.fnom;
    svc.base = base_count(c.fnom);
    svc.core_on = true;
    svc.core_base = svc.base;
    svc.profile = c.profile;
    svc.seed = c.seed;
    svc.loop.freq = c.fnom;
    svc.mod.pending = initial_acc(uint32_t(c.service));
  }
}

Converter::~Converter() = default;
Converter::Converter(Converter&&) noexcept = default;
Converter& Converter::operator=(Converter&&) noexcept = default;

void Converter::post(const Event& event) {
  if ((event.kind == EventKind::Add || event.kind == EventKind::Rerate) && !fnom_valid(event.fnom))
    throw std::invalid_argument("F_nom out of range");
  if (event.kind == EventKind::Share ? (event.service < 0 || event.service >= kGroups)
                                     : (event.service < 0 || event.service >= kServices))
    throw std::invalid_argument("event service out of range");
  if ((event.kind == EventKind::Add || event.kind == EventKind::Rerate) &&
      (event.profile < 0 || event.profile >= kProfiles))
    throw std::invalid_argument("event profile out of range");
  impl_->post(event);
}

void Converter::step() { impl_->step(); }
uint32_t Converter::frame() const { return uint32_t(impl_->current); }
const std::vector<SubSlot>& Converter::subslots() const { return impl_->subslots; }
const std::vector<Release>& Converter::releases() const { return impl_->released; }
uint32_t Converter::group_payload_bytes(int group) const { return impl_->payload.at(group); }
bool Converter::overrun(int group) const { return impl_->overrun.at(group); }
bool Converter::frame_sent() const { return impl_->sent; }
bool Converter::frame_not_valid() const { return impl_->not_valid; }
uint8_t Converter::checksum(int group) const { return impl_->checksums.at(group); }
int Converter::setpoint() const { return impl_->setpoint; }

State Converter::state(int service) const { return impl_->at(service).state; }
uint32_t Converter::read_pos(int service) const { return impl_->at(service).read; }
uint32_t Converter::write_pos(int service) const { return impl_->at(service).write; }
uint32_t Converter::freq(int service) const { return impl_->at(service).loop.freq; }
int32_t Converter::integral(int service) const { return impl_->at(service).loop.integral; }
uint32_t Converter::base(int service) const { return impl_->at(service).base; }
uint32_t Converter::base_core(int service) const { return impl_->at(service).core_base; }

State Converter::state_core(int service) const {
  const Service& svc = impl_->at(service);
  if (!svc.core_on) return State::Idle;
  return svc.state == State::Idle ? State::Acquiring : svc.state;
}
uint32_t Converter::nominal(int service) const { return impl_->at(service).fnom; }
uint8_t Converter::epoch(int service) const { return impl_->at(service).epoch; }
uint32_t Converter::invalid_low(int service) const { return impl_->at(service).low; }
uint32_t Converter::invalid_high(int service) const { return impl_->at(service).high; }
uint32_t Converter::share(int group) const { return impl_->share.at(group); }
uint32_t Converter::share_core(int group) const { return impl_->share_core.at(group); }

uint64_t Converter::replaced_bytes(int service) const { return impl_->at(service).replaced; }
uint64_t Converter::unwritten_bytes(int service) const { return impl_->at(service).unwritten; }
uint64_t Converter::sample_overruns(int service) const { return impl_->at(service).sample_overruns; }
uint64_t Converter::segment_overruns(int group) const { return impl_->overruns.at(group); }
uint64_t Converter::fill_mismatches() const { return impl_->fill_mismatches; }

void Converter::write_container(int service, uint32_t ts) {
  impl_->at(service);
  impl_->write(impl_->services[service], ts);
}

}  // namespace fgotn
