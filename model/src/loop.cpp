#include "fgotn_model.hpp"

#include <algorithm>

namespace fgotn {

namespace {

int64_t shift_floor(int64_t value, int bits) {
  return value >= 0 ? value >> bits : -((-value + (int64_t(1) << bits) - 1) >> bits);
}

int32_t saturate32(int64_t value) {
  return int32_t(std::min<int64_t>(std::max<int64_t>(value, INT32_MIN), INT32_MAX));
}

}  // namespace

// LOOP FILTER
int32_t saturate_error(int64_t error) {
  return int32_t(std::min<int64_t>(std::max<int64_t>(error, -32768), 32767));
}

uint32_t clamp_freq(int64_t u, uint32_t fnom) {
  int64_t low = int64_t(fnom) - (fnom >> 9);
  int64_t high = int64_t(fnom) + (fnom >> 9);
  int64_t value = std::min(std::max(u, low), high);
  return uint32_t(std::min<int64_t>(value, UINT32_MAX));
}

void loop_update(LoopState& state, uint32_t fnom, const Profile& profile, int32_t error) {
  int64_t e = saturate_error(error);
  int64_t pk = int64_t(profile.kp) * e;
  int64_t ik = int64_t(profile.ki) * e;

  // conditional integration at the clamp
  int64_t margin = fnom >> 9;
  bool at_high = int64_t(state.freq) >= int64_t(fnom) + margin;
  bool at_low = int64_t(state.freq) <= int64_t(fnom) - margin;
  bool hold = (at_high && ik > 0) || (at_low && ik < 0);
  if (!hold) state.integral = saturate32(int64_t(state.integral) + ik);

  int64_t u = int64_t(fnom) + shift_floor(int64_t(state.integral) + pk, 8);
  state.freq = clamp_freq(u, fnom);
}

uint32_t holdover_freq(uint32_t fnom, int32_t integral) {
  return clamp_freq(int64_t(fnom) + shift_floor(integral, 8), fnom);
}

// DEFAULT PROFILES
std::array<Profile, kProfiles> default_profiles() {
  return {{
      {4053522, 15364, 1344},    // 1.50 to 2.33 Mb/s
      {5955052, 21392, 890},     // 2.33 to 3.60
      {8337170, 27049, 597},     // 3.60 to 5.59
      {10973465, 30230, 408},    // 5.59 to 8.66
      {13161994, 28057, 286},    // 8.66 to 13.42
      {15479647, 25035, 208},    // 13.42 to 20.81
      {18039487, 21934, 157},    // 20.81 to 32.26
      {20938654, 19064, 124},    // 32.26 to 50.00
  }};
}

int default_profile(uint32_t fnom) {
  // band edges 1.5 * (50/1.5)^(p/8) Mb/s as F_nom, Q4.28 bytes per frame
  static const uint32_t kEdges[kProfiles - 1] = {
      156038221, 241874917, 374930418, 581179810, 900887087, 1396465482, 2164661776};
  int profile = 0;
  while (profile < kProfiles - 1 && fnom >= kEdges[profile]) ++profile;
  return profile;
}

// MODULATOR
uint32_t modulator_grant(ModState& m, bool defer) {
  uint32_t count = wanted(m);
  if (defer && count > 0) --count;
  m.pending -= uint64_t(count) << 28;
  return count;
}

void modulator_advance(ModState& m, uint32_t freq) { m.pending += freq; }

uint64_t initial_acc(uint32_t index) { return uint64_t(bitrev7(index & 127)) << 21; }

// ARBITER
ArbiterResult arbitrate(const std::array<uint32_t, kGroupServices>& want,
                        const std::array<bool, kGroupServices>& can_defer,
                        uint32_t share_words, uint32_t frame) {
  ArbiterResult result;
  int64_t total = 0;
  int64_t deferrable_count = 0;
  for (int i = 0; i < kGroupServices; ++i) {
    total += want[i];
    deferrable_count += can_defer[i];
  }
  int64_t excess = total - 8 * int64_t(share_words);

  if (excess > deferrable_count) {
    result.defer = can_defer;
    result.overrun = true;
    return result;
  }

  int64_t left = std::max<int64_t>(excess, 0);
  int start = int(frame & 127);
  for (int step = 0; step < kGroupServices && left > 0; ++step) {
    int i = (start + step) & 127;
    if (can_defer[i]) {
      result.defer[i] = true;
      --left;
    }
  }
  return result;
}

// ADMISSION
uint64_t service_load(uint32_t fnom) { return uint64_t(fnom) + (fnom >> 12); }

bool admissible(uint64_t load_sum, uint32_t share_words) {
  if (load_sum == 0) return true;
  return load_sum + (uint64_t(kCarryMargin) << 28) <= (uint64_t(8) * share_words) << 28;
}

bool fnom_valid(uint32_t fnom) { return fnom >= (1u << 26) && fnom <= (25u << 27); }

// ACCEPTANCE
namespace {

Action recenter(Acceptance& a, uint32_t ts) {
  a.state = State::Active;
  a.accepted_end = ts + kContainerBytes;
  a.stale_run = 0;
  a.overflow_run = 0;
  return Action::Recenter;
}

bool run_ends(uint32_t run, uint32_t last, uint32_t ts) {
  return run == 3 && ts == last + kContainerBytes;
}

void extend_run(uint32_t& run, uint32_t& last, uint32_t ts) {
  if (run > 0 && ts == last + kContainerBytes)
    ++run;
  else
    run = 1;
  last = ts;
}

}  // namespace

Action accept(Acceptance& a, uint32_t ts, uint32_t read_pos, uint32_t& lost) {
  lost = 0;
  if (a.state == State::Idle) return Action::DropIdle;
  if (a.state == State::Acquiring || a.state == State::Holdover) return recenter(a, ts);

  int32_t d = int32_t(ts - a.accepted_end);
  int32_t f = int32_t(ts + kContainerBytes - read_pos);

  if (f <= 0) {
    if (run_ends(a.stale_run, a.stale_last, ts)) return recenter(a, ts);
    extend_run(a.stale_run, a.stale_last, ts);
    return Action::DropStale;
  }
  if (d < 0) {
    a.stale_run = 0;
    return Action::DropStale;
  }
  if (f > kPageBytes) {
    if (run_ends(a.overflow_run, a.overflow_last, ts)) return recenter(a, ts);
    extend_run(a.overflow_run, a.overflow_last, ts);
    return Action::DropOverflow;
  }
  if (f < kContainerBytes) return recenter(a, ts);
  if (d > 64 * kContainerBytes) return recenter(a, ts);

  if (d > 0) lost = uint32_t(d) / kContainerBytes;
  a.accepted_end = ts + kContainerBytes;
  a.stale_run = 0;
  a.overflow_run = 0;
  return Action::Accept;
}

// RELEASE
uint32_t release_delay(uint32_t wait) {
  uint32_t steps = kWaitMax - std::min<uint32_t>(wait, kWaitMax);
  return (steps * 64 + 1) / 3;   // round(steps * 64 / 3); the remainder is never a half
}

uint32_t release_frame(uint32_t arrival_frame, uint32_t cycle, uint32_t wait, uint32_t index) {
  int64_t late = int64_t(cycle) + release_delay(wait) - int64_t(index);
  int64_t frames = late > 0 ? (late + kFrameCore - 1) / kFrameCore : 0;
  return arrival_frame + uint32_t(frames);
}

}  // namespace fgotn
