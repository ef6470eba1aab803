#include "tracker.hpp"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <stdexcept>

namespace tb {

using fgotn::Action;
using fgotn::Event;
using fgotn::EventKind;
using fgotn::State;

namespace {

constexpr int kHeldDrop = 5;   // the model's table has no row for it
constexpr uint32_t kFar = 511;  // distance of the floor below W_s, and the saturation of both distances

// Distance below W_s after W_s moves by step, saturated as in the mapper
uint32_t moved(uint32_t distance, int32_t step) {
  if (step < 0 || step > int32_t(kFar)) return kFar;
  return std::min<uint32_t>(distance + uint32_t(step), kFar);
}

const char* action_name(int action) {
  static const char* kNames[] = {"accept", "re-center", "idle drop", "stale drop", "overflow drop", "held drop"};
  return action >= 0 && action < 6 ? kNames[action] : "unknown";
}

fgotn::Config model_config(fgotn::Config config) {
  config.services.clear();
  return config;
}

}  // namespace

Tracker::Tracker(Checks& checks, const fgotn::Config& config, LineFramer& framer, Plant& plant)
    : checks_(checks), framer_(framer), plant_(plant), model_(model_config(config)), setpoint_(config.setpoint) {
  for (int p = 0; p < 8; ++p) timeouts_[p] = config.profiles[p].timeout;
  holdover_frame.fill(INT64_MIN / 2);
  descriptor_state.fill(-1);
  first_action.fill(-2);
  decoder.reset_knowledge(true);
  checks_.optional("replaces");
}

void Tracker::suspend(const std::string& why) {
  if (suspended_) return;
  suspended_ = true;
  std::printf("note: model comparison stops at egress frame %lld, %s\n", (long long)model_next_, why.c_str());
}

// CLOCK DOMAINS
void Tracker::core_cycle(uint32_t frame, bool tick, bool rx_locked, long double now_ps) {
  now_ps_ = now_ps;
  core_cycle_ = tick ? 0 : std::min(core_cycle_ + 1, 255);

  // Lock and cycle count registers of the timestamper. The cycle count has
  // no reset and keeps the age of the last tick through a core hold.
  bool core_reset = (resets_ >> 1) & 1;
  tick_count_ = tick ? 1 : std::min(tick_count_ + 1, 255);
  const CoreEdge& previous = core_edges_[(core_edge_count_ - 1) & 7];
  CoreEdge& edge = core_edges_[core_edge_count_ & 7];
  edge.at = ((frame & 0xFFFFu) << 16) | uint32_t(core_cycle_ & 0xFF);
  edge.locked = !core_reset && rx_locked;
  edge.tick_count = tick_count_;
  if (core_edge_count_ > 0 && edge.locked != previous.locked) lock_change_edge_ = core_edge_count_;
  if (core_edge_count_ > 0 && (edge.tick_count == 255) != (previous.tick_count == 255))
    hold_change_edge_ = core_edge_count_;
  ++core_edge_count_;

  // The core's frame copy means nothing in a core reset and until its first tick
  if ((resets_ >> 1) & 1) return;
  if (core_wait_tick_ && !tick) return;
  int64_t f = extend(frame, core_now_);
  if (core_wait_tick_) {
    core_wait_tick_ = false;
    post_reset(fgotn::Domain::Core, false, f + 1);
  }
  if (tx_wait_tick_ && tick) {
    tx_wait_tick_ = false;
    post_reset(fgotn::Domain::Tx, false, f);
  }
  bool changed = f != core_now_;
  core_now_ = f;

  // Containers around a loss of frame lock may be lost, from a little before
  // the loss is seen until the lock is back.
  if (armed_ && rx_locked_ && !rx_locked) {
    lock_lost_frame_ = core_now_;
    lock_lost_ps_ = now_ps;
    ++lock_losses_;
  }
  if (armed_ && !rx_locked_ && rx_locked && lock_lost_ps_ >= 0) {
    outages_.push_back({lock_lost_ps_ - 8.0L * kFramePs, now_ps + kFramePs});
    lock_lost_ps_ = -1;
    // The first frame after lock returns may have lost its wait word too
    wait_frame_open_ = true;
  }
  rx_locked_ = rx_locked;
  if (!changed || suspended_ || !armed_) return;

  // Holdover by timeout, and on a loss of frame lock for every active service
  for (int s = 0; s < 512; ++s) {
    Mirror& mi = mirror_[s];
    if (mi.a.state != State::Active) continue;
    int profile = mi.profile;
    int64_t start = timeout_start(s, core_now_, profile);
    int64_t timeout = timeouts_[profile];
    bool lock_due = lock_lost_frame_ > mi.last_accept && core_now_ - lock_lost_frame_ > 4 &&
                    holdover_frame[s] < lock_lost_frame_;
    bool time_due = core_now_ - start > timeout + 3;
    if ((lock_due || time_due) && !mi.holdover_due_reported) {
      mi.holdover_due_reported = true;
      checks_.fail("holdovers", strf("service %d active at core frame %lld without holdover, timeout counted "
                                     "from frame %lld, timeout %lld, lock lost in frame %lld",
                                     s, (long long)core_now_, (long long)start, (long long)timeout,
                                     (long long)lock_lost_frame_));
    }
  }
  try_step();
}

void Tracker::loop_cycle(uint32_t frame, bool tick) {
  loop_cycle_ = tick ? 0 : loop_cycle_ + 1;
  if ((resets_ >> 2) & 1) return;
  if (loop_wait_tick_ && !tick) return;
  int64_t f = extend(frame, loop_now_);
  bool first = loop_wait_tick_;
  if (loop_wait_tick_) {
    loop_wait_tick_ = false;
    post_reset(fgotn::Domain::Loop, false, f + 3);
  }
  if (f == loop_now_) return;
  loop_now_ = f;
  if (first) {
    for (Request& seen : loop_held_) loop_takes(seen, f + 3);
    loop_held_.clear();
  }
  if (armed_) try_step();
}

// RESETS
// The reset records follow the pipeline rules of the model: a loop reset
// reaches loop frame n_b-2 and the first loop frame after it is n_e-3, a core
// reset reaches core frame n_b-1 and the first core tick after it starts core
// frame n_e-1, and a tx reset stops before frame n_b and sends frame n_e
// first. An rx reset reaches the model through the holdover entries.
void Tracker::resets(int mask) {
  int rising = mask & ~resets_, falling = resets_ & ~mask;
  resets_ = mask;
  if ((rising | falling) & 2) hold_end_unseen_ = true;
  if (falling & 2) wait_frame_open_ = true;
  if (!armed_ || suspended_) return;
  if (rising & 2) {
    // Every non-idle service goes to acquiring with epoch 0, the register
    // counters clear, and containers are lost until the store clear has
    // ended. The per-service counters keep their values.
    post_reset(fgotn::Domain::Core, true, core_now_ + 1);
    core_reset_begins_.insert(core_now_ + 1);
    for (int s = 0; s < 512; ++s) {
      if (mirror_[s].a.state != State::Idle) mirror_[s].a.state = State::Acquiring;
      accepted_[s].clear();
      reset_dropped_[s].clear();
      counts[s].idle = 0;
    }
    port_hec = port_type = port_align = port_cid = port_wait = {};
    held_count = {};
    core_reset_ps_ = now_ps_;
    store_corrected = store_bad = store_unknown = 0;
    store_last_address = -1;
  }
  if (falling & 2)
    outages_.push_back({core_reset_ps_ - 2.0L * kFramePs, now_ps_ + 16384.0L * 10000.0L + 2.0L * kFramePs});
  if (rising & 4) {
    std::printf("note: loop reset at loop frame %lld cycle %d\n", (long long)loop_now_, loop_cycle_);
    post_reset(fgotn::Domain::Loop, true, loop_now_ + 2);
  }
  if (rising & 8) {
    bool received = receiver && receiver->locked() && std::llabs(last_received_ - core_now_) < 8;
    post_reset(fgotn::Domain::Tx, true, received ? last_received_ + 1 : core_now_);
  }
  if (falling & 2) core_wait_tick_ = true;
  if (falling & 4) loop_wait_tick_ = true;
  if (falling & 8) tx_wait_tick_ = true;
  if (falling & 8) tx_reset_end_ = core_now_;
}

void Tracker::post_reset(fgotn::Domain domain, bool begin, int64_t n) {
  static const char* kNames[] = {"rx", "core", "loop", "tx"};
  Event e;
  e.frame = uint32_t(n);
  e.kind = EventKind::Reset;
  e.domain = domain;
  e.edge = begin;
  std::printf("note: %s reset %s at frame %lld for the model\n", kNames[int(domain)], begin ? "begins" : "ends",
              (long long)n);
  try {
    model_.post(e);
    checks_.pass("model");
  } catch (const std::exception& what) {
    checks_.fail("model", strf("%s reset record of frame %lld: %s", kNames[int(domain)], (long long)n, what.what()));
  }
  // Loop frames n_b-2 to n_e-4 make no visit
  if (domain == fgotn::Domain::Loop && begin) loop_drops_.push_back({n - 2, INT64_MAX / 2});
  if (domain == fgotn::Domain::Loop && !begin && !loop_drops_.empty()) loop_drops_.back().second = n - 4;
}

void Tracker::try_step() {
  while (!suspended_ && model_next_ <= core_now_ - 2 && model_next_ <= loop_now_ - 3) step(model_next_++);
}

// ARRIVAL SIDE
void Tracker::fill_sent() {
  for (; sent_cursor_ < framer_.sent.size(); ++sent_cursor_) {
    const Sent& c = framer_.sent[sent_cursor_];
    if (c.service < 0) continue;
    if (c.fault == Fault::Hec) ++port_hec[c.slot & 1];
    if (c.fault == Fault::Type) ++port_type[c.slot & 1];
    if (c.fault == Fault::Align) ++port_align[c.slot & 1];
    if (c.fault == Fault::Cid) ++port_cid[c.slot & 1];
    sent_[c.service].push_back(c);
  }
}

bool Tracker::in_outage(long double ps) const {
  if (lock_lost_ps_ >= 0 && ps >= lock_lost_ps_ - 8.0L * kFramePs) return true;
  for (const auto& [from, to] : outages_)
    if (ps >= from && ps <= to) return true;
  return false;
}

void Tracker::acc(int group, int index, uint32_t ts, int action, int32_t fill, uint32_t rel_m, bool wait_bad,
                  uint32_t at) {
  int s = group * 128 + index;
  int64_t frame = frame_of(at);
  int cycle = cycle_of(at);
  if (armed_ && first_action[s] < 0) first_action[s] = action;
  if (s == debug_service_)
    std::printf("debug: core %lld.%d service %d acc TS 0x%08X action %s fill %d rel %u\n", (long long)frame, cycle, s, ts,
                action_name(action), fill, rel_m);
  if (suspended_ || !armed_) return;
  fill_sent();

  // The container against the line framer's log
  bool found = false;
  Sent match;
  std::deque<Sent>& queue = sent_[s];
  bool skip = plant_.is("arrival") && !plant_.fired && action == int(Action::Accept);
  if (skip) plant_.fired = true;
  while (!queue.empty() && !skip) {
    Sent c = queue.front();
    queue.pop_front();
    if (c.ts == ts) {
      if (c.fault != Fault::None) {
        checks_.fail("arrivals", strf("service %d container TS 0x%08X with a planted header fault reached the "
                                      "timestamper", s, ts));
        continue;
      }
      match = c;
      found = true;
      break;
    }
    if (c.fault != Fault::None || in_outage(c.slot_ps)) continue;
    checks_.fail("arrivals", strf("service %d container TS 0x%08X of ingress frame %lld slot %d never reached the "
                                  "timestamper", s, c.ts, (long long)c.frame, c.slot));
  }
  if (!found) {
    checks_.fail("arrivals", strf("service %d: traced container TS 0x%08X was not sent", s, ts));
    return;
  }
  checks_.pass("arrivals");

  // Wait word of the container's ingress frame. The frame in which the core
  // hold ends or frame lock returns lost its wait word when that came before
  // the end, which the testbench cannot place to the cycle, so the
  // timestamper's flag decides for that one frame, the same for all its
  // containers.
  if (wait_frame_open_) {
    wait_frame_open_ = false;
    wait_frame_ = match.frame;
    wait_frame_lost_ = -1;
  }
  if (plant_.is("waitflag") && !plant_.fired && match.frame != wait_frame_) {
    plant_.fired = true;
    wait_bad = !wait_bad;
  }
  bool wait_lost = match.wait_crc_bad;
  if (match.frame == wait_frame_ && !match.wait_crc_bad) {
    if (wait_frame_lost_ < 0) wait_frame_lost_ = wait_bad;
    wait_lost = wait_frame_lost_ != 0;
  }
  checks_.ok("arrivals", wait_bad == wait_lost,
             strf("service %d TS 0x%08X of ingress frame %lld: the timestamper has its wait word %s, the line "
                  "framer's wait word was %s", s, ts, (long long)match.frame, wait_bad ? "lost" : "good",
                  match.wait_crc_bad ? "corrupted" : match.frame == wait_frame_ ? "good, in the frame of a core hold "
                  "end" : "good"));
  uint32_t wait = wait_lost ? uint32_t(fgotn::kWaitDefault) : match.wait;

  // Commands in force at this acceptance, either side of n0 while ambiguous
  Mirror& mi = mirror_[s];
  std::vector<PendingCommand>& pending = mirror_commands_[s];
  auto apply = [&](fgotn::Acceptance& a, int& profile, const PendingCommand& c) {
    if (c.op == 0) {
      a = fgotn::Acceptance{};
      a.state = State::Acquiring;
      profile = c.profile;
    } else if (c.op == 1) {
      a.state = State::Idle;
    } else if (c.op == 2) {
      profile = c.profile;
    }
  };
  while (!pending.empty() && pending.front().n0 + 1 < frame) {
    apply(mi.a, mi.profile, pending.front());
    if (pending.front().op == 2) mi.rerate_start = pending.front().n0 - 1;
    pending.erase(pending.begin());
  }

  // Held condition at the decision
  // The decision register samples the lock and the cycle count as they
  // stood four core edges before the trace is seen. Verilator may call the
  // trace of an edge before or after the record of the same edge.
  uint64_t newest = core_edge_count_ - 1;
  uint64_t trace_edge = core_edges_[newest & 7].at == at ? newest : newest + 1;
  bool placed = core_edge_count_ >= 8 &&
                (trace_edge == newest || cycle_of(at) == 0 || cycle_of(at) == std::min(core_cycle_ + 1, 255));
  if (!placed) {
    checks_.fail("acceptance", strf("service %d TS 0x%08X: trace at core frame %lld cycle %d matches no core cycle "
                                    "of the testbench", s, ts, (long long)frame, cycle));
    return;
  }
  const CoreEdge& seen = core_edges_[(trace_edge - 4) & 7];
  bool held = !seen.locked || seen.tick_count == 255;

  // Once the cycle count stops at 255, the trace of edge newest + 1 carries
  // the same frame and cycle as edge newest, so either edge can be the one
  // traced. Where the two give a different held condition, both decisions
  // are legal and the one the RTL took is checked.
  if (trace_edge == newest && cycle_of(at) == 255) {
    const CoreEdge& later = core_edges_[(newest - 3) & 7];
    bool held_later = !later.locked || later.tick_count == 255;
    if (held_later != held) held = action == kHeldDrop;
  }

  // Containers decided with the tick stopped within 255 edges of the first
  // trace after a core hold, for the coverage of a case
  if (hold_end_unseen_) {
    hold_end_unseen_ = false;
    after_hold_until_ = trace_edge + 255;
  }
  bool after_hold = seen.locked && seen.tick_count == 255 && trace_edge - 4 < after_hold_until_;

  uint32_t read = ts + uint32_t(fgotn::kContainerBytes) - uint32_t(fill);
  auto decide = [&](fgotn::Acceptance& a, bool hold, uint32_t& lost_bytes) {
    return hold && a.state != State::Idle ? kHeldDrop : int(fgotn::accept(a, ts, read, lost_bytes));
  };
  uint32_t lost = 0;
  fgotn::Acceptance trial = mi.a;
  int expected = decide(trial, held, lost);
  if (expected != action && !pending.empty() && pending.front().n0 - 2 <= frame) {
    fgotn::Acceptance other = mi.a;
    int profile = mi.profile;
    apply(other, profile, pending.front());
    uint32_t other_lost = 0;
    int alternative = decide(other, held, other_lost);
    if (alternative == action) {
      expected = alternative;
      trial = other;
      lost = other_lost;
      mi.profile = profile;
      if (pending.front().op == 2) mi.rerate_start = pending.front().n0 - 1;
      pending.erase(pending.begin());
    }
  }
  if (plant_.is("action") && !plant_.fired && expected == int(Action::Accept)) {
    plant_.fired = true;
    expected = int(Action::DropStale);
  }
  bool was_active = mi.a.state == State::Active;

  // Rule of the table that decided, for the coverage of a case
  if (expected == action) {
    int32_t f = int32_t(ts + uint32_t(fgotn::kContainerBytes) - read);
    int32_t d = int32_t(ts - mi.a.accepted_end);
    const char* rule = "accept";
    bool active = mi.a.state == State::Active;
    if (action == kHeldDrop) rule = "held";
    else if (action == int(Action::DropIdle)) rule = "idle";
    else if (!active) rule = "acquire";
    else if (f <= 0) rule = action == int(Action::Recenter) ? "stale-recenter" : "stale";
    else if (d < 0) rule = "duplicate";
    else if (f > fgotn::kPageBytes) rule = action == int(Action::Recenter) ? "overflow-recenter" : "overflow";
    else if (f < fgotn::kContainerBytes) rule = "underfill";
    else if (d > 64 * fgotn::kContainerBytes) rule = "gap";
    else if (lost > 0) rule = "lost";
    ++rules[rule];
    if (lost == 64 && action == int(Action::Accept)) ++rules["lost-64"];
    uint64_t sampled = trace_edge - 4;
    uint64_t to_lock = sampled > lock_change_edge_ ? sampled - lock_change_edge_ : lock_change_edge_ - sampled;
    uint64_t to_hold = sampled > hold_change_edge_ ? sampled - hold_change_edge_ : hold_change_edge_ - sampled;
    if (lock_change_edge_ > 0 && to_lock <= 16) ++rules["near-lock"];
    if (hold_change_edge_ > 0 && to_hold <= 16) ++rules["near-tick"];
    if (after_hold) ++rules["after-hold"];
  }
  std::string why;
  if (action == kHeldDrop || expected == kHeldDrop)
    why = strf(" (rx_locked %s, last core tick %d%s cycles old%s)", seen.locked ? "high" : "low", seen.tick_count,
               seen.tick_count == 255 ? " or more" : "", after_hold ? ", after a core hold" : "");
  if (checks_.ok("acceptance", expected == action,
                 strf("service %d TS 0x%08X read R_s 0x%08X: RTL %s, the acceptance table gives %s%s", s, ts, read,
                      action_name(action), action_name(expected), why.c_str()))) {
    mi.a = trial;
  } else if (action == int(Action::Accept) || action == int(Action::Recenter)) {
    mi.a.state = State::Active;
    mi.a.accepted_end = ts + fgotn::kContainerBytes;
    mi.a.stale_run = 0;
  }
  if (action != int(Action::DropIdle)) read_checks_.push_back({s, frame, cycle, read});

  // A re-center out of acquiring or holdover is the normal start of a stream
  if ((action == int(Action::Recenter) && was_active) || action == int(Action::DropStale) ||
      action == int(Action::DropOverflow))
    disturbed(s, frame, action_name(action));

  Counts& count = counts[s];
  switch (Action(action)) {
    case Action::Accept: ++count.accepted; count.lost += lost; break;
    case Action::Recenter: ++count.recenter; break;
    case Action::DropIdle: ++count.idle; break;
    case Action::DropStale: ++count.stale; break;
    case Action::DropOverflow: ++count.overflow; break;
    case Action(kHeldDrop): ++held_drops_; ++held_count[group]; break;
  }
  if (action != int(Action::Accept) && action != int(Action::Recenter)) return;

  mi.last_accept = frame;
  mi.holdover_due_reported = false;
  if (action == int(Action::Recenter)) {
    recenters_[s].push_back(Recenter{frame, INT64_MAX, INT64_MAX});
    if (recenters_[s].size() > 8) recenters_[s].pop_front();
  }
  // Due at the first visit of index i at or after c + DLY, for an arrival a
  // few cycles before the trace. When the wait word of its frame was lost, a
  // normal container has DLY 0 and a re-centering one takes WAIT_DEFAULT.
  int64_t planned = extend(rel_m, frame + 2);
  uint32_t wait_used = wait + (plant_.is("wait") && !plant_.fired ? 12u : 0u);
  if (wait_used != wait) plant_.fired = true;
  bool at_once = wait_lost && action == int(Action::Accept);
  int64_t delay = at_once ? 0 : int64_t(fgotn::release_delay(wait_used));
  bool due_ok = false;
  for (int back = 0; back <= 24 && !due_ok; ++back) {
    int64_t arrival = frame;
    int64_t c = cycle - back;
    if (c < 0) c += fgotn::kFrameCore, --arrival;
    int64_t late = c + delay - index;
    int64_t due = arrival + (late > 0 ? (late + fgotn::kFrameCore - 1) / fgotn::kFrameCore : 0);
    due_ok = due == planned;
  }
  checks_.ok("releaseframes", due_ok,
             strf("service %d TS 0x%08X with wait %u%s traced in core frame %lld cycle %d: release planned for "
                  "frame %lld", s, ts, wait, wait_lost ? " (wait word lost)" : "", (long long)frame, cycle,
                  (long long)planned));
  accepted_[s].push_back({ts, action, frame, cycle, wait, !wait_lost, planned});
}

// Posts from the timestamper to the mapper: releases with their due frame,
// and holdover entries
void Tracker::post(int group, int kind, int index, uint32_t ts, uint32_t rel_frame, uint32_t at) {
  int s = group * 128 + index;
  if (armed_ && suspended_ && kind == 2 && holdover_counted(s, frame_of(at))) ++counts[s].holdover;
  if (suspended_ || !armed_) return;
  int64_t frame = frame_of(at);
  int cycle = cycle_of(at);
  if (s == debug_service_)
    std::printf("debug: core %lld.%d service %d post kind %d TS 0x%08X frame %u\n", (long long)frame, cycle, s, kind,
                ts, rel_frame);
  if (kind == 2) {
    post_holdover(s, frame);
    return;
  }

  // The timestamper posts each release at its due frame
  Accepted* a = nullptr;
  for (Accepted& x : accepted_[s])
    if (x.ts == ts && x.posted < 0) {
      a = &x;
      break;
    }
  if (!a) {
    checks_.fail("releases", strf("service %d release of TS 0x%08X posted with no accepted container", s, ts));
    return;
  }
  // Posted for its planned frame, or earlier and at once when a newer
  // container of the service was accepted meanwhile
  int64_t m_rel = extend(rel_frame, frame);
  bool newer = false;
  for (const Accepted& x : accepted_[s]) newer = newer || (x.frame > a->frame || (x.frame == a->frame && x.cycle > a->cycle));
  bool forced = newer && m_rel < a->rel_m && m_rel >= frame && m_rel <= frame + 1;
  checks_.ok("releaseframes", (m_rel == a->rel_m || forced) && frame <= m_rel,
             strf("service %d TS 0x%08X posted in core frame %lld cycle %d for frame %lld, planned for %lld", s, ts,
                  (long long)frame, cycle, (long long)m_rel, (long long)a->rel_m));
  a->posted = frame;
  a->posted_m = m_rel;
  if (a->action == int(Action::Recenter))
    for (Recenter& r : recenters_[s])
      if (r.accepted == a->frame && r.posted == INT64_MAX) r.posted = frame;

  // A normal container whose wait word was lost is released at once without
  // a sample, and only its W_s moves
  bool no_sample = !a->wait_known && a->action == int(Action::Accept);
  checks_.ok("releases", (kind == 3) == no_sample,
             strf("service %d TS 0x%08X: release kind %d for a %s container whose wait word %s", s, ts, kind,
                  action_name(a->action), a->wait_known ? "was good" : "was lost"));
  if (kind != 3) return;
  a->no_sample = true;
  Event e;
  e.frame = uint32_t(m_rel);
  e.kind = EventKind::Release;
  e.service = s;
  e.ts = ts;
  e.arrival = uint32_t(a->frame);
  try {
    model_.post(e);
    checks_.pass("model");
  } catch (const std::exception& what) {
    checks_.fail("model", strf("service %d release without a sample of core frame %lld: %s", s, (long long)m_rel,
                               what.what()));
  }
  Released r;
  r.service = s;
  r.kind = 3;
  r.ts = ts;
  r.m = m_rel;
  r.accepted_frame = a->frame;
  posted_[m_rel].push_back(r);
}

void Tracker::disturbed(int s, int64_t frame, const char* what) {
  if (frame < quiet_from_ || quiet_except_.count(s)) return;
  checks_.fail("quiet", strf("service %d: %s in core frame %lld, while its stream is to stay undisturbed", s, what,
                             (long long)frame));
}

// A re-rate in force restarts the timeout at n0 - 1 with its own profile.
int64_t Tracker::timeout_start(int s, int64_t frame, int& profile) const {
  int64_t start = std::max(mirror_[s].last_accept, mirror_[s].rerate_start);
  for (const PendingCommand& c : mirror_commands_[s]) {
    if (c.op != 2 || c.n0 - 1 > frame) continue;
    start = std::max(start, c.n0 - 1);
    profile = c.profile;
  }
  return start;
}

// The holdover counter takes entries from the active state only. A command
// that the walk has applied by this frame may not have reached the mirror
// yet, because the mirror takes commands at acceptances.
bool Tracker::holdover_counted(int s, int64_t frame) const {
  State state = mirror_[s].a.state;
  for (const PendingCommand& c : mirror_commands_[s])
    if (c.n0 - 1 <= frame) state = c.op == 0 ? State::Acquiring : c.op == 1 ? State::Idle : state;
  return state == State::Active;
}

void Tracker::post_holdover(int s, int64_t frame) {
  Mirror& mi = mirror_[s];
  disturbed(s, frame, "holdover");
  if (holdover_counted(s, frame)) ++counts[s].holdover;
  int profile = mi.profile;
  int64_t start = timeout_start(s, frame, profile);
  int64_t timeout = timeouts_[profile] + (plant_.is("timeout") && !plant_.fired ? 50 : 0);
  if (plant_.is("timeout") && timeout != timeouts_[profile]) plant_.fired = true;
  // A tx reset stops the frame tick and puts every service into holdover
  bool lock = !rx_locked_ || frame - lock_lost_frame_ <= 4 || ((resets_ >> 3) & 1) || frame - tx_reset_end_ <= 4;
  int64_t idle = frame - start;
  bool timed_out = idle >= timeout - 1 && idle <= timeout + 2;
  checks_.ok("holdovers", lock || timed_out,
             strf("service %d holdover in core frame %lld: timeout counted from frame %lld, timeout %lld frames, "
                  "frame lock %s", s, (long long)frame, (long long)start, (long long)timeout,
                  rx_locked_ ? "held" : "lost"));
  if (mi.a.state != State::Idle) mi.a.state = State::Holdover;
  holdover_frame[s] = frame;

}

// RELEASES AND LOOP VISITS
void Tracker::release(int group, int kind, int index, int32_t error, uint32_t frame, uint32_t at) {
  if (suspended_ || !armed_) return;
  int s = group * 128 + index;
  Released r;
  r.service = s;
  r.kind = kind;
  r.error = error;
  r.m = extend(frame, frame_of(at));
  r.seen_frame = frame_of(at);

  if (kind == 2) {
    unused_[s].push_back(r);
    return;
  }

  // The mapper releases what the timestamper posted for this frame
  std::deque<Accepted>& queue = accepted_[s];
  auto found = queue.end();
  for (auto it = queue.begin(); it != queue.end(); ++it)
    if (it->posted >= 0 && !it->no_sample && it->posted_m == r.m) {
      found = it;
      break;
    }

  // A newer post forces the pending release out at the service's next visit,
  // which falls in the frame of that post or the one after
  if (found == queue.end())
    for (auto it = queue.begin(); it != queue.end() && found == queue.end(); ++it) {
      if (it->posted < 0 || it->no_sample || it->posted_m <= r.m) continue;
      for (auto newer = std::next(it); newer != queue.end(); ++newer)
        if (newer->posted >= 0 && (newer->posted == r.m || newer->posted + 1 == r.m)) {
          found = it;
          found->posted_m = r.m;
          break;
        }
    }
  // An event that waited in the back's queue through a loop reset leaves it
  // only after the reset, when the model has already taken its release as
  // one whose event the reset dropped. The loop engine drops it for its age,
  // and a visit that used it would fail as an event the mapper never sent.
  if (found == queue.end()) {
    std::deque<Accepted>& held = reset_dropped_[s];
    auto stale = std::find_if(held.begin(), held.end(), [&](const Accepted& a) { return a.posted_m == r.m; });
    if (stale != held.end()) {
      bool recenter = stale->action == int(Action::Recenter);
      checks_.ok("releases", (kind == 1) == recenter,
                 strf("service %d TS 0x%08X: %s release of a container that was %s, sent after a loop reset", s,
                      stale->ts, kind == 1 ? "re-centering" : "normal", action_name(stale->action)));
      held.erase(held.begin(), std::next(stale));
      return;
    }
    checks_.fail("releases", strf("service %d released in core frame %lld with no container posted for it", s,
                                  (long long)r.m));
    return;
  }
  Accepted a = *found;
  queue.erase(found);
  r.ts = a.ts;
  r.accepted_frame = a.frame;
  bool recenter = a.action == int(Action::Recenter);
  if (plant_.is("kind") && !plant_.fired) plant_.fired = true, recenter = !recenter;
  checks_.ok("releases", (kind == 1) == recenter,
             strf("service %d TS 0x%08X: %s release of a container that was %s", s, a.ts,
                  kind == 1 ? "re-centering" : "normal", action_name(a.action)));
  if (kind == 1)
    for (Recenter& x : recenters_[s])
      if (x.accepted == a.frame && x.released == INT64_MAX) x.released = r.m;
  if (kind == 1)
    checks_.ok("fills", error == 0, strf("service %d TS 0x%08X re-centering release with e = %d", s, a.ts, error));
  unused_[s].push_back(r);
}

void Tracker::visit(int group, int kind, int index, int32_t error, uint32_t rel_frame, uint32_t loop_frame) {
  if (suspended_ || !armed_) return;
  int s = group * 128 + index;
  int64_t loop = extend(loop_frame, loop_now_);
  int64_t m = extend(rel_frame, loop);
  if (s == debug_service_)
    std::printf("debug: loop %lld service %d visit kind %d of core frame %lld, e = %d\n", (long long)loop, s, kind,
                (long long)m, error);
  std::deque<Released>& list = unused_[s];
  size_t at = 0;
  for (; at < list.size(); ++at)
    if (list[at].kind == kind && list[at].m == m && (kind != 0 || list[at].error == error)) break;
  if (at == list.size()) {
    checks_.fail("loopframes", strf("service %d loop visit in frame %lld used a kind %d event of core frame %lld "
                                    "that the mapper never sent", s, (long long)loop, kind, (long long)m));
    return;
  }
  for (size_t k = 0; k <= at; ++k) {
    Released r = list.front();
    list.pop_front();
    r.loop = loop;
    if (plant_.is("loopframe") && !plant_.fired && r.kind != 2) {
      plant_.fired = true;
      r.loop += 3;
    }
    int64_t lag = r.loop - r.m;
    checks_.ok("loopframes", lag >= 0 && lag <= 2,
               strf("service %d event of core frame %lld used in loop frame %lld", s, (long long)r.m,
                    (long long)r.loop));
    if (lag > 2) r.loop = r.m + 2;
    post_release(r);
  }
}

void Tracker::post_release(Released& r) {
  Event e;
  e.frame = uint32_t(r.loop);
  e.service = r.service;
  e.ts = r.ts;
  e.release = uint32_t(r.m);
  e.kind = r.kind == 0 ? EventKind::Sample : r.kind == 1 ? EventKind::Recenter : EventKind::Holdover;
  e.fill = r.error + setpoint_;
  e.arrival = uint32_t(r.accepted_frame);
  bool late_plant = plant_.is("late") && !plant_.fired && r.kind == 0;
  if (late_plant) {
    plant_.fired = true;
    e.release = uint32_t(model_next_ - 3);
    e.frame = e.release;
  }
  try {
    model_.post(e);
  } catch (const std::exception& what) {
    checks_.fail("model", strf("service %d event of core frame %lld, loop frame %lld: %s", r.service,
                               (long long)r.m, (long long)r.loop, what.what()));
    return;
  }
  checks_.pass("model");
  if (r.kind != 2) posted_[r.m].push_back(r);
}

void Tracker::replace(int group, int index, uint32_t pos, uint32_t frame, uint32_t at) {
  if (suspended_ || !armed_) return;
  int s = group * 128 + index;
  int64_t n = extend(frame, frame_of(at) + 1);
  Event e;
  e.frame = uint32_t(n);
  e.kind = EventKind::Replace;
  e.service = s;
  e.position = pos;
  try {
    model_.post(e);
  } catch (const std::exception& what) {
    checks_.fail("model", strf("service %d replaced word 0x%08X of frame %lld: %s", s, pos, (long long)n,
                               what.what()));
    return;
  }
  replaces_[n].push_back({s, pos});
  int address = (s << 5) | int((pos >> 3) & 31);
  for (Injected& i : injected)
    if (i.address == address && !i.reported && i.reads > 0) i.reported = true;
}

void Tracker::mark_actions() { first_action.fill(-1); }

void Tracker::measure_rates(int64_t from, const std::array<double, 512>& bytes_per_frame) {
  rates_from_ = from;
  rate_expected_ = bytes_per_frame;
}

// COMMANDS
void Tracker::command(int side, int op, int service, uint32_t fnom, int profile, uint32_t frame) {
  if (suspended_ || !armed_) return;
  int64_t n0 = extend(frame, core_now_ + 1024);
  if (service == debug_service_)
    std::printf("debug: core %lld side %d command op %d service %d for frame %lld\n", (long long)core_now_, side, op,
                service, (long long)n0);
  if (side == 1) {
    Request seen;
    seen.op = op;
    seen.service = service;
    seen.fnom = fnom;
    seen.profile = profile;
    seen.n0 = n0;

    // Taken between the end of a loop reset and the first loop tick, while
    // loop_now_ still holds the frame of the reset. The first visit after
    // the reset reads it, so its frame is known only at that tick.
    if (((resets_ >> 2) & 1) || loop_wait_tick_) {
      loop_held_.push_back(seen);
      return;
    }
    loop_takes(seen, late_frame(1, op == 3 ? (service & 3) : service));
    return;
  }

  // A command that the port reported as not admitted still goes to the
  // model when it reaches the core, so one wrong status does not spoil the
  // streams of the rest of the run. A request refused in an earlier batch
  // stays untraced, so it is matched only after a cancel has been ruled out.
  auto requested = [&](bool withdrawn) -> Request* {
    for (Request& q : requests_) {
      if (q.traced || q.op != op || q.withdrawn != withdrawn) continue;
      if (op == 3 ? (service & 3) == q.service : service == q.service) return &q;
    }
    return nullptr;
  };
  Request* r = requested(false);
  // A command sent again after a reset of one side arrives twice with the same
  // n0. The cancel of a re-rate or a share has the op of the command and the
  // F_nom or share in force.
  if (!r)
    for (Request& q : requests_)
      if (q.traced && q.op == op && q.n0 == n0 && (op == 3 ? (service & 3) == q.service : service == q.service) &&
          (op == 1 || fnom == q.fnom)) {
        checks_.pass("commands");
        std::printf("note: command op %d service %d for frame %lld arrived again\n", op, service, (long long)n0);
        return;
      }
  if (!r && cancel(op, service, fnom, profile, n0)) return;
  if (!r) r = requested(true);
  if (r && r->withdrawn)
    checks_.fail("commands", strf("command op %d service %d reached the core although the port did not admit it",
                                  op, service));
  if (!r) {
    checks_.fail("commands", strf("command op %d service %d from frame %lld was never requested", op, service,
                                  (long long)n0));
    return;
  }
  r->traced = true;
  r->n0 = n0;
  bool fields = op == 1 || (fnom == r->fnom && (op == 3 || profile == r->profile));
  checks_.ok("commands", fields,
             strf("command op %d service %d carries F_nom 0x%08X profile %d, 0x%08X profile %d was requested", op,
                  service, fnom, profile, r->fnom, r->profile));
  // A batch starts at a frame position between 4 and 447 and takes effect at
  // the first frame of the multiframe after next
  auto n0_for = [](int64_t commit) {
    int64_t position = commit & 511;
    int64_t start = position > 400 ? commit - position + 512 + 4 : commit;
    return ((start >> 9) + 2) << 9;
  };
  int64_t expected_first = n0_for(r->commit_first);
  int64_t expected_last = n0_for(r->commit_last);
  if (plant_.is("command") && !plant_.fired) {
    plant_.fired = true;
    expected_first += 512;
    expected_last += 512;
  }
  checks_.ok("commands", n0 == expected_first || n0 == expected_last,
             strf("command op %d service %d committed in frames %lld to %lld is in force from frame %lld", op,
                  service, (long long)r->commit_first, (long long)r->commit_last, (long long)n0));

  post_side(fgotn::Side::Core, op, op == 3 ? (service & 3) : service, fnom, profile, r->seed, n0);
  in_force_[n0].push_back(*r);
  if (op != 3) mirror_commands_[service].push_back({n0, op, profile});

  core_side_.push_back(*r);
  match_sides();
}

void Tracker::loop_takes(Request& seen, int64_t applied) {
  seen.applied = applied;
  seen.late = seen.n0 < applied;
  if (seen.late)
    std::printf("note: loop took op %d service %d for frame %lld in loop frame %lld cycle %d, late, in force "
                "from frame %lld\n", seen.op, seen.service, (long long)seen.n0, (long long)loop_now_, loop_cycle_,
                (long long)applied);
  post_side(fgotn::Side::Loop, seen.op, seen.op == 3 ? (seen.service & 3) : seen.service, seen.fnom, seen.profile, 0,
            seen.late ? applied : seen.n0);
  loop_side_.push_back(seen);
  match_sides();
}

// Frame whose step first holds a command that a side takes now: the visit of
// the service in the current frame while its scan slot is still ahead, else
// the visit in the next frame. The loop engine reads service i at loop cycle
// i + 1 after the tick for egress frame L + 3, the mapper's sweep about three
// core cycles later for frame n + 1.
int64_t Tracker::late_frame(int side, int service) const {
  int slot = service & 127;
  if (side == 1) return loop_now_ + 3 + (slot + 1 <= loop_cycle_ + 1 ? 1 : 0);
  return core_now_ + 1 + (slot + 3 <= core_cycle_ + 1 ? 1 : 0);
}

void Tracker::post_side(fgotn::Side side, int op, int service, uint32_t fnom, int profile, uint32_t seed,
                        int64_t frame) {
  Event e;
  e.frame = uint32_t(frame);
  e.service = service;
  e.fnom = fnom;
  e.profile = profile;
  e.seed = seed;
  e.side = side;
  e.kind = op == 0 ? EventKind::Add : op == 1 ? EventKind::Delete : op == 2 ? EventKind::Rerate : EventKind::Share;
  try {
    model_.post(e);
  } catch (const std::exception& what) {
    checks_.fail("model", strf("%s side of op %d service %d for frame %lld: %s",
                               side == fgotn::Side::Loop ? "loop" : "core", op, service, (long long)frame,
                               what.what()));
  }
}

// Cancel of a command left on one side past the resend deadline or cut by a
// ctrl reset, which the core side receives as a command that nobody
// requested. One that the core takes after its n0 is in force from the
// visit that takes it.
bool Tracker::cancel(int op, int service, uint32_t fnom, int profile, int64_t n0) {
  int target = op == 3 ? (service & 3) : service;
  Request* q = nullptr;
  for (Request& r : requests_)
    if (r.traced && (r.op == 3) == (op == 3) && r.service == target) q = &r;

  // A batch cut by a ctrl reset: the core never took the entry in flight
  bool cut = false;
  if (!q || q->cancelled) {
    for (Request& r : requests_)
      if (!r.traced && !r.withdrawn && (r.op == 3) == (op == 3) && r.service == target &&
          op == (r.op == 0 ? 1 : r.op == 3 ? 3 : 2)) {
        q = &r;
        cut = true;
        break;
      }
  }
  if (!q) return false;
  int cancel_op = q->op == 0 ? 1 : q->op == 3 ? 3 : 2;
  if (op != cancel_op) return false;
  int64_t applied = late_frame(0, target);
  bool late = n0 < applied;

  // A side that resets or does not acknowledge is sent the cancel again
  if (q->cancelled && !cut) {
    bool known = false;
    for (const auto& [frame, due] : in_force_)
      for (const Request& r : due)
        known = known || (r.restores && r.op == op && r.service == target && (r.n0 == n0 || r.late));
    if (!known) return false;
    checks_.pass("commands");
    std::printf("note: cancel op %d service %d for frame %lld arrived again\n", op, service, (long long)n0);
    if (late) post_side(fgotn::Side::Core, op, target, fnom, profile, 0, applied);
    return true;
  }
  if (cut) {
    q->traced = true;
    q->n0 = n0;
    std::printf("note: cancel op %d service %d for frame %lld of a command that the core never took, a batch "
                "cut by a ctrl reset\n", op, service, (long long)n0);
  }

  int64_t n0_of = q->n0 + (plant_.is("cancel") && !plant_.fired ? 512 : 0);
  if (n0_of != q->n0) plant_.fired = true;
  bool ahead = q->n0 > core_now_ + 1;
  int64_t multiframe = (core_now_ >> 9) << 9;
  bool frame_ok = n0 == n0_of || (!ahead && (n0 == multiframe || n0 == multiframe - 512 || n0 == multiframe + 512));
  // The arrival mirror applies commands at acceptances, so without traffic
  // its profile lags the commands in force
  int profile_in_force = mirror_[target].profile;
  if (op != 3)
    for (const PendingCommand& p : mirror_commands_[target])
      if (p.n0 <= core_now_ && p.op != 1) profile_in_force = p.profile;
  bool fields = true;
  if (op == 2) fields = fnom == model_.nominal(target) && profile == profile_in_force;
  if (op == 3) fields = fnom == model_.share(target);
  std::printf("note: command op %d service %d for frame %lld cancelled by op %d for frame %lld\n", q->op, q->service,
              (long long)q->n0, op, (long long)n0);
  if (late)
    std::printf("note: late cancel op %d service %d taken by the core in core frame %lld cycle %d, the command is "
                "in force on the core to frame %lld\n", op, service, (long long)core_now_, core_cycle_,
                (long long)(applied - 1));
  checks_.ok("commands", frame_ok && fields,
             strf("cancel op %d service %d F_nom 0x%08X profile %d for frame %lld of the command op %d for frame "
                  "%lld, which restores F_nom 0x%08X profile %d (share %u)", op, service, fnom, profile,
                  (long long)n0, q->op, (long long)q->n0, model_.nominal(target), profile_in_force,
                  model_.share(target & 3)));
  q->cancelled = true;

  Request c = *q;
  c.op = op;
  c.fnom = fnom;
  c.profile = profile;
  c.n0 = n0;
  c.restores = true;
  c.late = late;
  c.applied = late ? applied : n0;
  post_side(fgotn::Side::Core, op, target, fnom, profile, 0, c.applied);
  checks_.pass("model");

  // The cancel takes the place of the command where it has the same n0
  n0 = c.applied;
  std::vector<Request>& due = in_force_[n0];
  auto same = std::find_if(due.begin(), due.end(), [&](const Request& r) {
    return !r.restores && (r.op == 3) == (op == 3) && r.service == target;
  });
  if (same != due.end()) *same = c;
  else due.push_back(c);
  if (op != 3) {
    std::vector<PendingCommand>& pending = mirror_commands_[target];
    auto entry = std::find_if(pending.begin(), pending.end(), [&](const PendingCommand& p) { return p.n0 == n0; });
    if (entry != pending.end()) *entry = {n0, op, profile};
    else pending.push_back({n0, op, profile});
  }

  // The side that missed the command never shows it
  for (Request& r : core_side_)
    if (!r.restores && r.op == q->op && r.service == target && r.n0 == q->n0) r.cancelled = true;
  core_side_.push_back(c);
  match_sides();
  return true;
}

// The loop side gets the same message as the core side, in the same order
void Tracker::match_sides() {
  while (!core_side_.empty() && !loop_side_.empty()) {
    Request c = core_side_.front();
    Request l = loop_side_.front();
    core_side_.pop_front();
    int service = c.op == 3 ? int(l.service & 3) : l.service;
    bool late_cancel = c.restores && (l.late || c.late);
    // A cancelled command that the loop never took, where the cancel of a
    // re-rate or a share differs only in its F_nom or share
    if (c.cancelled && (l.op != c.op || service != c.service || (c.op >= 2 && l.fnom != c.fnom) ||
                        (l.n0 != c.n0 && !late_cancel)))
      continue;
    loop_side_.pop_front();

    // A command that only the loop took, before its cancel of a cut batch
    int loop_target = l.op == 3 ? int(l.service & 3) : l.service;
    if (c.restores && l.op != c.op && loop_target == c.service && (l.op == 3) == (c.op == 3) &&
        c.op == (l.op == 0 ? 1 : l.op == 3 ? 3 : 2)) {
      std::printf("note: the loop alone took op %d service %d for frame %lld, cancelled\n", l.op, l.service,
                  (long long)l.n0);
      core_side_.push_front(c);
      continue;
    }
    bool same_frame = l.n0 == c.n0 || (c.restores && (l.late || c.late));
    checks_.ok("commands", l.op == c.op && service == c.service && l.fnom == c.fnom && same_frame &&
                               (c.op == 1 || c.op == 3 || l.profile == c.profile),
               strf("loop side command op %d service %d frame %lld differs from the core side op %d service %d "
                    "frame %lld", l.op, l.service, (long long)l.n0, c.op, c.service, (long long)c.n0));
  }
}

void Tracker::withdraw(size_t id) {
  Request& r = requests_.at(id);
  r.withdrawn = true;
  if (r.traced)
    checks_.ok("commands", r.cancelled,
               strf("command op %d service %d reached the core although the port did not admit it, and was not "
                    "cancelled", r.op, r.service));
}

// STORE
// Called at a core edge with the RAM write (the w2 stage) and the RAM read
// (r0) of that edge. A read that meets a write of the same word gets the new
// word, so the write is taken first.
void Tracker::store(bool write, int write_addr, bool clear, bool injected_now, bool read, int read_addr) {
  if (write) {
    int& entry = store_injected_[write_addr];
    if (entry >= 0) injected[size_t(entry)].overwritten = true;
    entry = -1;
    uint8_t state = clear ? 2 : 0;
    if (injected_now && !clear) {
      if (!injection_armed_) {
        checks_.fail("secded", strf("store word 0x%04X took an error injection that was not armed", write_addr));
      } else {
        injection_armed_ = false;
        state = injection_flips_ == 1 ? 1 : injection_flips_ == 2 ? 2 : 0;
        Injected i;
        i.address = write_addr;
        i.flips = injection_flips_;
        i.frame = core_now_;
        entry = int(injected.size());
        injected.push_back(i);
        std::printf("note: store word 0x%04X (service %d, word %d) written with %d bit flips in core frame %lld\n",
                    write_addr, write_addr >> 5, write_addr & 31, injection_flips_, (long long)core_now_);
      }
    }
    store_word_[write_addr] = state;
  }
  if (read) {
    uint8_t state = store_word_[read_addr];
    if (state == 1) ++store_corrected;
    if (state == 2) ++store_bad;
    if (state == 3) ++store_unknown;
    if (state == 1 || state == 2) store_last_address = read_addr, store_last_bad = state == 2;
    int entry = store_injected_[read_addr];
    if (entry >= 0) {
      ++injected[size_t(entry)].reads;
      if (injected[size_t(entry)].flips == 2) store_bad_read_[read_addr] = core_now_;
    }
  }
}

// EGRESS
void Tracker::egress(const EgressFrame& received) {
  if (!armed_) return;
  EgressFrame frame = received;
  if (plant_.is("crc") && !plant_.fired && decoder.ready()) {
    plant_.fired = true;
    frame.bytes[12] ^= 0x01;
    frame.crc_ok = fgotn::crc16(&frame.bytes[8], 6) == uint16_t(frame.bytes[14] | (frame.bytes[15] << 8));
  }
  if (plant_.is("idle") && !plant_.fired && decoder.ready() && frame.bytes[kEgressBytes - 1] == 0x00) {
    plant_.fired = true;
    frame.bytes[kEgressBytes - 1] = 0x5A;
  }
  if (plant_.is("share") && !plant_.fired && decoder.ready() && !(frame.share_channel & 0x8000)) {
    plant_.fired = true;
    frame.share_channel = uint16_t(frame.share_channel + 1);
  }
  if (debug_service_ >= 0 && received_count_ < 12)
    std::printf("debug: received frame %lld number %u descriptor 0x%04X share 0x%04X crc %d core %lld\n",
                (long long)frame.n, frame.number, frame.descriptor, frame.share_channel, frame.crc_ok,
                (long long)core_now_);
  Decoded d = decoder.decode(frame);
  bool idle_ok = true;
  for (const auto& [name, text] : d.faults) {
    checks_.fail(name, text);
    idle_ok = idle_ok && name != "idle";
  }
  if (d.n >= 0 && idle_ok) checks_.pass("idle");
  if (frame.crc_ok && !((frame.descriptor >> 15) & 1))
    descriptor_state[frame.n & 511] = (frame.descriptor >> 10) & 3;
  recent.push_back(frame);
  ++received_count;
  received_count_ = received_count;
  if (recent.size() > 256) recent.pop_front();
  last_received_ = frame.n;
  if (suspended_ || d.n < 0) return;
  checks_.pass("header");
  // A long loop reset holds the model back by its length, because the releases
  // of those frames reach the loop side only after it
  decoded_[d.n] = {frame, d};
  if (decoded_.size() > 2048) decoded_.erase(decoded_.begin());
}

// Word validity at the visit that packs frame n, from the positions after the
// releases of core frame n-1. A word lies in the invalid range when it ends
// below H_s and not below L_s.
bool Tracker::in_range(int s, uint32_t pos) const {
  int64_t above = int32_t(write_pos_[s] - (pos & ~7u));
  return above - int64_t(high_[s]) >= 8 && above - int64_t(low_[s]) < 8;
}

// The former test took a word written with the same epoch modulo 16 and the
// same lap (position bits 12 to 8)
bool Tracker::former_tag_passes(int s, uint32_t pos) const {
  const PageWord& w = page_[s][(pos >> 3) & 31];
  return w.written && ((w.position ^ pos) & 0x1F00) == 0 && ((changes_[s] - w.changes) & 15) == 0;
}

// A re-centering release posted to the mapper and not yet made at the visit
// of core frame n-1. The post follows the acceptance within a few cycles, so
// the acceptance frame bounds it from below when the post is not yet seen.
bool Tracker::recenter_pending(int s, int64_t n, bool surely) const {
  for (const Recenter& r : recenters_[s]) {
    if (r.released < n) continue;
    if (r.released == INT64_MAX && r.accepted < n - 16) continue;
    if (surely ? r.posted <= n - 2 : r.accepted <= n - 1) return true;
  }
  return false;
}

// A word reported not valid at the packing of frame n must be one that the
// rule calls not valid, or one that its read may have missed.
bool Tracker::replace_plausible(int s, uint32_t pos, int64_t n) const {
  bool valid = int32_t(pos - write_pos_[s]) < 0 && !in_range(s, pos) && !discard_[s];
  return !valid || read_missed(s, pos, n);
}

bool Tracker::read_missed(int s, uint32_t pos, int64_t n) const {
  // With no missed fetch allowed, a word written in the packing frame counts too.
  bool fresh = page_[s][(pos >> 3) & 31].accepted_frame >= n - 2 && !no_replace_;
  // A word written with two injected bit flips and read for this frame
  bool injected_bad = store_bad_read_[(s << 5) | int((pos >> 3) & 31)] >= n - 8;
  return fresh || recenter_pending(s, n, false) || injected_bad;
}

// MODEL STEP
void Tracker::step(int64_t n) {
  // Releases of core frame n-1 that no loop visit has used
  for (int s = 0; s < 512; ++s) {
    std::deque<Released>& list = unused_[s];
    while (!list.empty() && list.front().kind != 2 && list.front().m <= n - 1) {
      Released r = list.front();
      list.pop_front();
      // A loop reset drops the events of the loop frames it covers
      bool dropped = false;
      for (const auto& [first, last] : loop_drops_) dropped = dropped || (r.m + 2 >= first && r.m <= last);
      if (!dropped)
        checks_.fail("loopframes", strf("service %d event of core frame %lld not used by loop frame %lld", s,
                                        (long long)r.m, (long long)r.m + 2));
      r.loop = r.m + 2;
      post_release(r);
    }
  }

  // A posted release of core frame n-1 that sent no event was cancelled by a
  // holdover, and reaches the model as a release without a sample, or made
  // while a loop reset dropped its event. A re-centering release still moves
  // R_s then, so it reaches the model as a re-center in a loop frame that
  // makes no visit.
  for (int s = 0; s < 512; ++s) {
    std::deque<Accepted>& queue = accepted_[s];
    for (auto it = queue.begin(); it != queue.end();) {
      if (it->posted < 0 || it->no_sample || it->posted_m > n - 1) {
        ++it;
        continue;
      }
      bool held = holdover_frame[s] >= it->frame && it->action == int(Action::Accept);
      int64_t dropped_in = -1;
      for (const auto& [first, last] : loop_drops_)
        if (it->posted_m + 2 >= first && it->posted_m <= last) dropped_in = std::min(it->posted_m + 2, last);
      checks_.ok("releases", held || dropped_in >= 0,
                 strf("service %d TS 0x%08X posted for core frame %lld sent no sample without a holdover", s, it->ts,
                      (long long)it->posted_m));
      bool recenter = it->action == int(Action::Recenter) && dropped_in >= 0;
      Event e;
      e.frame = uint32_t(recenter ? dropped_in : it->posted_m);
      e.kind = recenter ? EventKind::Recenter : EventKind::Release;
      e.release = uint32_t(it->posted_m);
      e.service = s;
      e.ts = it->ts;
      e.arrival = uint32_t(it->frame);
      try {
        model_.post(e);
        checks_.pass("model");
      } catch (const std::exception& what) {
        checks_.fail("model", strf("service %d cancelled release of core frame %lld: %s", s,
                                   (long long)it->posted_m, what.what()));
      }
      Released r;
      r.service = s;
      r.kind = recenter ? 1 : 3;
      r.ts = it->ts;
      r.m = it->posted_m;
      r.accepted_frame = it->frame;
      posted_[r.m].push_back(r);
      if (recenter)
        for (Recenter& x : recenters_[s])
          if (x.accepted == it->frame && x.released == INT64_MAX) x.released = r.m;
      if (dropped_in >= 0) reset_dropped_[s].push_back(*it);
      it = queue.erase(it);
    }
  }

  // A core reset clears the page mirror and drops the pending re-centers, and
  // every page starts from W_s = 0 with the floor at 0. The replaced words of
  // the frames before are checked by then.
  if (core_reset_begins_.count(n))
    for (int s = 0; s < 512; ++s) {
      recenters_[s].clear();
      origin_[s].recentered = false;
      window_checked[s] = 0;
      for (PageWord& w : page_[s]) w.written = false;
      write_pos_[s] = 0;
      low_[s] = kFar;
      high_[s] = 0;
      fresh_[s] = true;
    }

  // Page mirror: commands, then the releases of core frame n-1 in post order
  auto commands = in_force_.find(n);
  if (commands != in_force_.end())
    for (const Request& r : commands->second) {
      if (r.op == 0) {
        write_pos_[r.service] = 0;
        low_[r.service] = kFar;
        high_[r.service] = 0;
        fresh_[r.service] = true;
        origin_[r.service] = {true, r.seed, false, 0};
      }
      // An add or a delete drops a release left from before
      if (r.op == 0 || r.op == 1) {
        ++changes_[r.service];
        recenters_[r.service].clear();
      }
    }
  for (int s = 0; s < 512; ++s) discard_[s] = fresh_[s];
  auto released = posted_.find(n - 1);
  std::vector<Released> releases;
  if (released != posted_.end()) releases = released->second;
  for (const Released& r : releases) {
    // The model drops a release of a service that is idle at the visit
    State state = model_.state(r.service);
    if (commands != in_force_.end())
      for (const Request& c : commands->second)
        if (c.op != 3 && c.service == r.service) state = c.op == 0 ? State::Acquiring : c.op == 1 ? State::Idle : state;
    if (state == State::Idle) continue;
    int s = r.service;
    uint32_t end = r.ts + fgotn::kContainerBytes;
    int32_t step = int32_t(end - write_pos_[s]);
    if (r.kind == 1) {
      ++changes_[s];
      origin_[s].recentered = true, origin_[s].ts = r.ts;
      low_[s] = kFar;
      high_[s] = fgotn::kContainerBytes;
      discard_[s] = true;
    } else if (!fresh_[s] && step > fgotn::kContainerBytes) {
      low_[s] = moved(0, step);
      high_[s] = fgotn::kContainerBytes;
    } else {
      low_[s] = moved(low_[s], step);
      high_[s] = moved(high_[s], step);
    }
    for (int k = 0; k < fgotn::kContainerBytes / 8; ++k) {
      uint32_t p = (r.ts & ~7u) + 8u * uint32_t(k);
      page_[s][(p >> 3) & 31] = {true, p, changes_[s], r.accepted_frame};
    }
    write_pos_[s] = end;
  }

  // A planted report of a word that the model holds as written
  if (plant_.is("replace") && !plant_.fired && first_compared_ >= 0 && n > first_compared_ + 16)
    for (int s = 0; s < 512 && !plant_.fired; ++s) {
      uint32_t p = model_.read_pos(s);
      if (model_.state(s) == State::Active && !replace_plausible(s, p, n)) {
        plant_.fired = true;
        replaces_[n].push_back({s, p});
      }
    }

  // Replaced words must be not valid by the rule, or written in the packing frame
  auto reported = replaces_.find(n);
  if (reported != replaces_.end()) {
    for (const auto& [s, pos] : reported->second) {
      if (int32_t(pos - write_pos_[s]) < 0 && former_tag_passes(s, pos) && !read_missed(s, pos, n))
        ++alias_replaced_;
      checks_.ok("replaces", replace_plausible(s, pos, n),
                 strf("service %d word of position 0x%08X replaced in frame %lld, W_s 0x%08X, invalid range "
                      "%u to %u bytes below W_s, written by a container accepted in core frame %lld", s, pos,
                      (long long)n, write_pos_[s], high_[s], low_[s],
                      (long long)page_[s][(pos >> 3) & 31].accepted_frame));
    }
    replaces_.erase(reported);
  }

  try {
    model_.step();
  } catch (const std::exception& what) {
    checks_.fail("model", strf("step of frame %lld: %s", (long long)n, what.what()));
  }
  if (int64_t(model_.frame()) != (n & 0xFFFFFFFF))
    checks_.fail("model", strf("model produced frame %u for step %lld", model_.frame(), (long long)n));

  // The dry-page move carries the invalid range with W_s
  std::array<uint32_t, 512>& reads = read_history_[n & 63];
  bool visited = !model_.frame_not_valid();
  for (int s = 0; s < 512; ++s) {
    reads[s] = model_.read_pos(s);
    int32_t dry = int32_t(model_.write_pos(s) - write_pos_[s]);
    if (dry > 0) {
      low_[s] = moved(low_[s], dry);
      high_[s] = moved(high_[s], dry);
    }
    write_pos_[s] = model_.write_pos(s);
    if (visited) fresh_[s] = false;
    // Frames of a core reset and its store clear have no visit, and the model
    // drops their releases
    bool differs = low_[s] != model_.invalid_low(s) || high_[s] != model_.invalid_high(s);
    if (differs && (!visited || model_.state(s) == State::Idle)) {
      low_[s] = model_.invalid_low(s);
      high_[s] = model_.invalid_high(s);
    } else if (differs) {
      checks_.fail("model", strf("frame %lld page mirror of service %d has the invalid range %u to %u bytes below "
                                 "W_s, the model %u to %u", (long long)n, s, high_[s], low_[s],
                                 model_.invalid_high(s), model_.invalid_low(s)));
      low_[s] = model_.invalid_low(s);
      high_[s] = model_.invalid_high(s);
    }
    uint64_t replaced = model_.replaced_bytes(s);
    if (debug_service_ == s && replaced != replaced_last_[s])
      std::printf("debug: frame %lld service %d replaced %llu R 0x%08X W 0x%08X range %u to %u state %d\n",
                  (long long)n, s, (unsigned long long)(replaced - replaced_last_[s]), model_.read_pos(s),
                  model_.write_pos(s), high_[s], low_[s], int(model_.state(s)));
    if (replaced != replaced_last_[s]) replaced_changed_[s] = n;
    replaced_last_[s] = replaced;
  }

  // Release fills against R_s(m) of the model
  for (const fgotn::Release& m : model_.releases()) {
    const Released* rtl = nullptr;
    for (const Released& r : releases)
      if (r.service == m.service && r.ts == m.ts) rtl = &r;
    if (!rtl) {
      checks_.fail("fills", strf("model release of service %d TS 0x%08X has no RTL release", m.service, m.ts));
      continue;
    }
    if (rtl->kind == 3) continue;
    int32_t fill = rtl->kind == 1 ? setpoint_ : rtl->error + setpoint_;
    if (plant_.is("fill") && !plant_.fired && rtl->kind == 0) {
      plant_.fired = true;
      fill += 1;
    }
    checks_.ok("fills", fill == m.fill,
               strf("service %d TS 0x%08X released in core frame %lld: RTL fill %d, TS + 120 - R_s(m) = %d",
                    m.service, m.ts, (long long)n - 1, fill, m.fill));
  }
  posted_.erase(n - 1);

  // R_s read at acceptance: before or after the visit of its core frame
  while (!read_checks_.empty() && read_checks_.front().frame + 1 <= n) {
    ReadCheck c = read_checks_.front();
    read_checks_.pop_front();
    if (n - c.frame > 60 || c.frame < 1) continue;
    uint32_t before = read_history_[c.frame & 63][c.service];
    uint32_t after = read_history_[(c.frame + 1) & 63][c.service];
    uint32_t earlier = read_history_[(c.frame - 1) & 63][c.service];
    bool ok = c.read == before || c.read == after || (c.cycle < 24 && c.read == earlier);
    checks_.ok("acceptance", ok,
               strf("service %d read R_s 0x%08X in core frame %lld cycle %d, the model has 0x%08X before and "
                    "0x%08X after the visit", c.service, c.read, (long long)c.frame, c.cycle, before, after));
  }

  // A frame lost to a tx reset is not received, and a frame that is not
  // valid carries no records
  auto found = decoded_.find(n);
  if (!model_.frame_sent()) {
    checks_.ok("streams", found == decoded_.end(),
               strf("egress frame %lld was received although a tx reset stopped it", (long long)n));
  } else if (found != decoded_.end()) {
    const Decoded& d = found->second.second;
    checks_.ok("streams", d.not_valid == model_.frame_not_valid(),
               strf("egress frame %lld is %s, the model has it %s", (long long)n, d.not_valid ? "not valid" : "valid",
                    model_.frame_not_valid() ? "not valid" : "valid"));
    // A frame that is not valid carries no defined descriptor either
    if (!d.not_valid) {
      compare(n, d);
      check_header(n, found->second.first);
    }
  } else if (last_compared_ >= 0 && receiver && receiver->locked()) {
    checks_.fail("streams", strf("egress frame %lld was not received", (long long)n));
  }
  if (found != decoded_.end()) decoded_.erase(found);
  in_force_.erase(n);
}

void Tracker::compare(int64_t n, const Decoded& d) {
  std::array<const fgotn::SubSlot*, 512> by_service{};
  for (const fgotn::SubSlot& record : model_.subslots()) by_service[record.service] = &record;
  static const fgotn::SubSlot kIdle{};

  int bad = 0;
  for (int s = 0; s < 512; ++s) {
    const fgotn::SubSlot& m = by_service[s] ? *by_service[s] : kIdle;
    std::vector<uint8_t> expected = m.bytes;
    uint32_t count = std::max<uint32_t>(m.count, uint32_t(m.bytes.size()));
    if (plant_.is("byte") && !plant_.fired && !expected.empty() && n > first_compared_ + 64 && first_compared_ >= 0) {
      plant_.fired = true;
      expected[0] ^= 0x10;
    }
    const std::vector<uint8_t>* rtl = &d.bytes[s];
    std::vector<uint8_t> planted;
    if (plant_.is("alias") && !plant_.fired && by_service[s]) {
      planted = plant_alias(s, model_.read_pos(s) - m.count, d.bytes[s]);
      if (plant_.fired) rtl = &planted;
    }
    if (by_service[s]) {
      check_origin(n, s, model_.read_pos(s) - m.count, *rtl);
      check_pending(n, s, *rtl);
    }
    bool same = d.code[s] == m.code && d.count[s] == count && *rtl == expected;
    if (same) continue;
    ++bad;
    size_t at = 0;
    while (at < expected.size() && at < rtl->size() && expected[at] == (*rtl)[at]) ++at;
    checks_.fail("streams", strf("frame %lld service %d: RTL code %d count %d, model code %u count %u, first "
                                 "byte difference at %zu (RTL 0x%02X, model 0x%02X)",
                                 (long long)n, s, d.code[s], d.count[s], m.code, count, at,
                                 at < rtl->size() ? (*rtl)[at] : 0, at < expected.size() ? expected[at] : 0));
    if (bad > 4) break;
  }
  if (n >= quiet_from_)
    for (int g = 0; g < 4; ++g) {
      bool overrun = d.overrun[g];
      if (plant_.is("quiet") && !plant_.fired && n > quiet_from_ + 64) plant_.fired = true, overrun = true;
      checks_.ok("quiet", !overrun, strf("frame %lld group %d: segment overrun", (long long)n, g));
    }
  for (int g = 0; g < 4; ++g)
    checks_.ok("streams", d.overrun[g] == model_.overrun(g),
               strf("frame %lld group %d: segment overrun %d, model %d", (long long)n, g, d.overrun[g],
                    model_.overrun(g)));
  if (bad == 0) checks_.pass("streams", model_.subslots().size());
  if (rates_from_ >= 0 && n >= rates_from_) {
    for (const fgotn::SubSlot& record : model_.subslots()) rate_bytes_[record.service] += record.bytes.size();
    ++rate_frames_;
  }
  ++compared_;
  if (first_compared_ < 0) first_compared_ = n;
  last_compared_ = n;
}

// Bytes below the TS of the re-center in force, or sent before the first
// re-center after an add or a core reset, were written before that event and
// must go out as replacement. Every other byte is replacement or the
// pattern of the source in force at its position. Both rules look at the
// RTL's bytes alone, with positions from the model.
void Tracker::check_origin(int64_t n, int s, uint32_t start, const std::vector<uint8_t>& bytes) {
  Origin o = origin_[s];
  if (!o.known) return;
  if (plant_.is("oldwords") && !plant_.fired && o.recentered && n > first_compared_ + 64 && first_compared_ >= 0 &&
      !bytes.empty() && bytes[0] != fgotn::kReplaceByte) {
    plant_.fired = true;
    o.ts = start + 8;
  }
  if (plant_.is("sources") && !plant_.fired && o.recentered && n > first_compared_ + 64 && first_compared_ >= 0 &&
      !bytes.empty() && int32_t(start - o.ts) >= 0) {
    plant_.fired = true;
    o.seed ^= 1;
  }
  int old_bad = 0, source_bad = 0;
  size_t first_old = 0, first_source = 0;
  for (size_t k = 0; k < bytes.size(); ++k) {
    uint32_t p = start + uint32_t(k);
    bool before = !o.recentered || int32_t(p - o.ts) < 0;
    if (o.recentered && before && int32_t(o.ts - p) <= setpoint_ - fgotn::kContainerBytes)
      ++window_checked[s];
    if (before && bytes[k] != fgotn::kReplaceByte && !old_bad++) first_old = k;
    if (!before && bytes[k] != fgotn::kReplaceByte && bytes[k] != fgotn::pattern(o.seed, p) && !source_bad++)
      first_source = k;
  }
  if (o.recentered || !bytes.empty())
    checks_.ok("oldwords", old_bad == 0,
               strf("frame %lld service %d: %d bytes below %s sent as payload, the first at position 0x%08X "
                    "(0x%02X)", (long long)n, s, old_bad,
                    o.recentered ? strf("the re-center TS 0x%08X", o.ts).c_str() : "the first re-center",
                    start + uint32_t(first_old), bytes.empty() ? 0 : bytes[first_old]));
  if (o.recentered)
    checks_.ok("sources", source_bad == 0,
               strf("frame %lld service %d: %d payload bytes are not of the source in force (seed 0x%X), the first "
                    "at position 0x%08X (0x%02X, the source 0x%02X)", (long long)n, s, source_bad, o.seed,
                    start + uint32_t(first_source), bytes.empty() ? 0 : bytes[first_source],
                    fgotn::pattern(o.seed, start + uint32_t(first_source))));
}

// While a re-centering release is pending the container may overwrite words
// of the window, so no byte of the service goes out as payload.
void Tracker::check_pending(int64_t n, int s, const std::vector<uint8_t>& bytes) {
  if (!recenter_pending(s, n, true)) return;
  int sent = 0;
  for (uint8_t b : bytes) sent += b != fgotn::kReplaceByte;
  if (plant_.is("pending") && !plant_.fired && !bytes.empty()) plant_.fired = true, ++sent;
  checks_.ok("oldwords", sent == 0,
             strf("frame %lld service %d: %d bytes sent as payload while a re-centering release was pending", (long long)n,
                  s, sent));
}

// Planted fault: the first replaced word below W_s whose page slot holds an
// older word that the former epoch and lap test would take goes out as that
// word, as a mapper that still trusted the test would send it.
std::vector<uint8_t> Tracker::plant_alias(int s, uint32_t start, const std::vector<uint8_t>& bytes) {
  std::vector<uint8_t> out = bytes;
  if (!origin_[s].known) return out;
  for (size_t k = 0; k < out.size(); ++k) {
    uint32_t p = start + uint32_t(k);
    const PageWord& w = page_[s][(p >> 3) & 31];
    if (out[k] != fgotn::kReplaceByte || int32_t(p - write_pos_[s]) >= 0 || w.position == (p & ~7u) ||
        !former_tag_passes(s, p))
      continue;
    for (size_t j = k; j < out.size() && ((start + uint32_t(j)) & ~7u) == (p & ~7u); ++j)
      out[j] = fgotn::pattern(origin_[s].seed, w.position + ((start + uint32_t(j)) & 7));
    plant_.fired = true;
    break;
  }
  return out;
}

void Tracker::check_header(int64_t n, const EgressFrame& f) {
  // Descriptor of service n & 511 against the model and the commands
  int s = int(n & 511);
  int b_cur = f.descriptor & 31;
  int b_next = (f.descriptor >> 5) & 31;
  int state = (f.descriptor >> 10) & 3;
  bool pending = (f.descriptor >> 12) & 1;
  int expected_base = int(model_.base_core(s));
  if (plant_.is("descriptor") && !plant_.fired && n > first_compared_ + 8) {
    plant_.fired = true;
    expected_base += 1;
  }
  checks_.ok("descriptors", b_cur == expected_base,
             strf("frame %lld descriptor of service %d: B_cur %d, model B %d", (long long)n, s, b_cur, expected_base));
  checks_.ok("descriptors", (state == 0) == (model_.state_core(s) == State::Idle),
             strf("frame %lld descriptor of service %d: state %d, model state %d", (long long)n, s, state,
                  int(model_.state_core(s))));
  // A cancel, and a re-rate to the B in force, change nothing that the
  // descriptor carries and are not announced
  const Request* announced = nullptr;
  for (auto it = in_force_.upper_bound(n); it != in_force_.end() && it->first - 512 <= n; ++it)
    for (const Request& r : it->second)
      if (r.op != 3 && r.service == s) announced = &r;
  if (announced && announced->restores) announced = nullptr;
  if (announced && announced->op == 2 && fgotn::base_count(announced->fnom) == model_.base_core(s)) announced = nullptr;
  if (announced) {
    int next = announced->op == 1 ? 0 : int(fgotn::base_count(announced->fnom));
    checks_.ok("descriptors", pending && b_next == next,
               strf("frame %lld descriptor of service %d: pending %d B_next %d, change to B %d is due at frame %lld",
                    (long long)n, s, pending, b_next, next, (long long)announced->n0));
  } else {
    checks_.ok("descriptors", !pending && b_next == b_cur,
               strf("frame %lld descriptor of service %d: pending %d B_next %d with no change due", (long long)n, s,
                    pending, b_next));
  }

  // Share channel of group n & 3, with the checksum of the base counts
  int g = int(n & 3);
  int words = f.share_channel & 0xFF;
  int checksum = (f.share_channel >> 8) & 0x7F;
  checks_.ok("shares", checksum == model_.checksum(g),
             strf("frame %lld share channel checksum of group %d is %d, the model %d", (long long)n, g, checksum,
                  model_.checksum(g)));
  bool share_pending = f.share_channel >> 15;
  const Request* share = nullptr;
  for (auto it = in_force_.upper_bound(n); it != in_force_.end() && it->first - 512 <= n; ++it)
    for (const Request& r : it->second)
      if (r.op == 3 && r.service == g) share = &r;
  if (share && share->restores) share = nullptr;
  if (share && share->fnom == model_.share(g)) share = nullptr;
  if (share)
    checks_.ok("shares", share_pending && words == int(share->fnom),
               strf("frame %lld share channel of group %d: pending %d words %d, change to %u is due at frame %lld",
                    (long long)n, g, share_pending, words, share->fnom, (long long)share->n0));
  else
    checks_.ok("shares", !share_pending && words == int(model_.share(g)),
               strf("frame %lld share channel of group %d: pending %d words %d, model share %u", (long long)n, g,
                    share_pending, words, model_.share(g)));

  compared_headers[n] = {f.descriptor, f.share_channel};
  compared_headers.erase(compared_headers.begin(), compared_headers.lower_bound(n - 2048));
}

// END OF RUN
void Tracker::finish() {
  std::printf("note: %llu containers dropped while every service was held\n", (unsigned long long)held_drops_);
  std::printf("note: %llu replaced words would have failed the former replaced-word check (epoch and lap)\n",
              (unsigned long long)alias_replaced_);
  if (suspended_) return;
  fill_sent();
  long double settled = now_ps_ - 40.0e6L;
  for (int s = 0; s < 512; ++s) {
    for (const Sent& c : sent_[s]) {
      if (c.slot_ps > settled || c.fault != Fault::None || in_outage(c.slot_ps)) continue;
      checks_.fail("arrivals", strf("service %d container TS 0x%08X of ingress frame %lld never reached the "
                                    "timestamper", s, c.ts, (long long)c.frame));
      break;
    }
    for (const Accepted& a : accepted_[s])
      if (a.rel_m >= 0 && a.rel_m < core_now_ - 3) {
        checks_.fail("releases", strf("service %d TS 0x%08X accepted in core frame %lld was never released", s,
                                      a.ts, (long long)a.frame));
        break;
      }
    for (const Released& r : unused_[s])
      if (r.m < loop_now_ - 4) {
        checks_.fail("loopframes", strf("service %d event of core frame %lld was never used by a loop visit", s,
                                        (long long)r.m));
        break;
      }
  }
  // Carried rates against the sources, over the measured frames
  if (rates_from_ >= 0) {
    double want_total = 0, sent_total = 0;
    int services = 0;
    for (int s = 0; s < 512; ++s) {
      if (rate_expected_[s] <= 0) continue;
      ++services;
      double want = rate_expected_[s] * double(rate_frames_) * (plant_.is("rate") ? 1.05 : 1.0);
      if (plant_.is("rate")) plant_.fired = true;
      double sent = double(rate_bytes_[s]);
      want_total += want;
      sent_total += sent;
      if (rate_frames_ > 0)
        checks_.ok("rates", std::fabs(sent - want) <= std::max(0.02 * want, 40.0),
                   strf("service %d sent %.0f bytes in %lld frames, its source %.0f", s, sent,
                        (long long)rate_frames_, want));
    }
    checks_.ok("rates", rate_frames_ > 0 && std::fabs(sent_total - want_total) <= 0.005 * want_total,
               strf("%d services sent %.0f bytes in %lld frames (%.4f Gb/s), the sources %.0f (%.4f Gb/s)", services,
                    sent_total, (long long)rate_frames_, sent_total * 8 / (2e-6 * std::max<int64_t>(rate_frames_, 1)) * 1e-9,
                    want_total, want_total * 8 / (2e-6 * std::max<int64_t>(rate_frames_, 1)) * 1e-9));
    std::printf("rates: %d services, %.4f Gb/s carried over %lld frames\n", services,
                sent_total * 8 / (2e-6 * std::max<int64_t>(rate_frames_, 1)) * 1e-9, (long long)rate_frames_);
  }

  // Injected words: two flips are replaced where read, one flip never
  for (const Injected& i : injected) {
    if (i.reads == 0) {
      checks_.fail("secded", strf("store word 0x%04X with %d injected flips was never read", i.address, i.flips));
      continue;
    }
    bool want = i.flips == 2;
    if (plant_.is("secded") && !plant_.fired) plant_.fired = true, want = !want;
    checks_.ok("secded", i.reported == want,
               strf("store word 0x%04X (service %d) with %d injected flips, read %llu times: the mapper %s it not "
                    "valid", i.address, i.address >> 5, i.flips, (unsigned long long)i.reads,
                    i.reported ? "reported" : "did not report"));
  }

  for (const Request& r : requests_) {
    if (!r.traced && !r.withdrawn && r.commit_last < core_now_ - 8)
      checks_.fail("commands", strf("command op %d service %d committed in frame %lld never reached the core",
                                    r.op, r.service, (long long)r.commit_last));
    if (r.cancelled && !r.withdrawn)
      checks_.fail("commands", strf("command op %d service %d for frame %lld was cancelled although the port "
                                    "admitted it", r.op, r.service, (long long)r.n0));
  }
  if (!core_side_.empty() || !loop_side_.empty())
    checks_.fail("commands", strf("%zu core side and %zu loop side commands have no partner", core_side_.size(),
                                  loop_side_.size()));
}

}  // namespace tb
