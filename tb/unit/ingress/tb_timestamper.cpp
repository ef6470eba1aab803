#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <algorithm>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Varrival_timestamper.h"
#include "verilated.h"
#include "check.hpp"
#include "reference.hpp"

namespace {

constexpr uint32_t kGroup = 1;
constexpr int kHistory = 64;
constexpr int kTraceDelay = 7;

struct Beat {
  bool valid = false;
  bool first = false;
  uint64_t data = 0;
  uint32_t service = 0;
  uint32_t ts = 0;
  uint32_t wait = 0;
  bool wait_bad = false;
};

struct Arrival {
  uint32_t index;
  uint32_t ts;
  uint32_t wait;
  bool wait_bad;
  uint16_t frame;
  uint32_t cycle;
  size_t sequence;
};

struct Write {
  uint32_t addr;
  size_t sequence;   // container and beat of the data
  int beat;
  uint32_t tag;      // {epoch, lap}
};

struct Post {
  uint32_t index;
  uint32_t kind;
  uint32_t ts;
  uint16_t frame;
};

struct Counter {
  uint32_t index;
  uint32_t id;
  uint32_t amount;
};

struct Service {
  ref::Service s;
  int profile = 0;
  uint16_t last_frame = 0;
  bool cmd = false;
  int cmd_op = 0;
  int cmd_profile = 0;
  uint16_t cmd_frame = 0;
  bool timeout_due = false;
};

class Bench {
 public:
  Varrival_timestamper* top;
  std::mt19937_64 rng{31337};

  // TIME
  uint64_t cycle = 0;
  uint16_t frame = 0;
  uint32_t phase = 0;        // core cycle of the next driven cycle since the tick
  uint32_t period = 200;
  bool ticking = true;

  // INPUTS
  std::deque<Beat> beats;
  bool locked = true;
  bool rst = false;
  uint32_t R[128] = {};
  struct Cmd { uint32_t op, service, profile; uint16_t frame; };
  std::deque<Cmd> commands;

  // REFERENCE
  Service svc[128];
  uint32_t timeout[8] = {};
  uint32_t idle_drops = 0;
  uint32_t hold_drops = 0;
  std::deque<Arrival> arrivals;
  std::deque<Write> writes;
  std::deque<Counter> counters;
  std::deque<Post> immediate;
  int expected_epoch = -1;
  uint32_t expected_epoch_index = 0;
  uint16_t frame_hist[kHistory] = {};
  uint32_t cycle_hist[kHistory] = {};   // core cycle since the tick as the unit counts it
  bool hold_hist[kHistory] = {};        // lock lost or tick stopped, as the unit sees it
  uint32_t rpos_addr_hist[kHistory] = {};
  uint32_t rpos_data_hist[kHistory] = {};
  bool lock_pass = false;
  bool lock_held[128] = {};        // not idle when rx_locked fell

  // OBSERVATIONS
  std::vector<std::string> errors;
  std::vector<int> actions;        // per own header, in order
  std::vector<uint16_t> release_m; // trc_rel_m, in order
  std::vector<Post> posts;         // every rel post with its frame
  std::vector<uint16_t> post_frames;
  std::vector<Arrival> arrival_log;
  struct Release { uint32_t index, wait; uint16_t want, got; };
  std::vector<Release> release_log;
  int holdover_counts = 0;
  int holdover_posts = 0;
  int holdover_active_posts = 0;   // entries from the active state, which the counter takes

  explicit Bench(Varrival_timestamper* t) : top(t) {}

  void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    char text[400];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    errors.push_back(text);
  }

  // CYCLE
  void step() {
    bool tick = ticking && phase == 0 && !rst;
    if (tick) start_frame();

    Beat b;
    if (!beats.empty()) {
      b = beats.front();
      beats.pop_front();
    }
    top->core_rst = rst;
    top->core_tick = tick;
    top->core_frame = frame;
    top->rx_locked = locked;
    top->ct_valid = b.valid;
    top->ct_first = b.first;
    top->ct_data = b.data;
    top->ct_service = b.service;
    top->ct_ts = b.ts;
    top->ct_wait = b.wait;
    top->ct_wait_bad = b.wait_bad;
    uint32_t addr_prev = rpos_addr_hist[(cycle + kHistory - 2) % kHistory];
    top->rpos_data = R[addr_prev & 127];
    rpos_data_hist[cycle % kHistory] = top->rpos_data;
    frame_hist[cycle % kHistory] = frame;
    cycle_hist[cycle % kHistory] = tick ? 0u : unit_count;
    hold_hist[cycle % kHistory] = !locked_before || unit_count == 255;

    top->cmd_c_valid = 0;
    if (!commands.empty() && !rst) {
      Cmd c = commands.front();
      commands.pop_front();
      top->cmd_c_valid = 1;
      top->cmd_c_op = c.op;
      top->cmd_c_service = c.service;
      top->cmd_c_fnom = 0x12345678;
      top->cmd_c_profile = c.profile;
      top->cmd_c_frame = c.frame;
      if ((c.service >> 7) == kGroup && c.op != 3) {
        Service& s = svc[c.service & 127];
        s.cmd = true;
        s.cmd_op = int(c.op);
        s.cmd_profile = int(c.profile);
        s.cmd_frame = c.frame;
      }
    }

    if (b.valid && b.first && (b.service >> 7) == kGroup && !rst) {
      // Until the first tick after a core reset the cycle counts from the reset.
      uint32_t c = tick ? 0u : unit_count;
      Arrival a{b.service & 127, b.ts, b.wait, b.wait_bad, frame, c, payload.size()};
      payload.emplace_back();
      arrival_log.push_back(a);
      arrivals.push_back(a);
      own = true;
    } else if (b.valid && b.first) {
      own = false;
    } else if (b.valid && own && !rst && payload.back().size() < 15) {
      payload.back().push_back(b.data);
    }

    top->core_clk = 1;
    top->eval();
    rpos_addr_hist[cycle % kHistory] = top->rpos_addr;
    if (!rst) observe();
    else flush_in_flight();
    top->core_clk = 0;
    top->eval();

    cycle++;
    if (ticking && !rst) phase = (phase + 1) % period;
    unit_count = rst ? 0u : tick ? 1u : std::min(unit_count + 1, 255u);
    locked_before = locked && !rst;
  }

  void steps(int n) { for (int i = 0; i < n; i++) step(); }

  // Steps until the next driven cycle is the given cycle of a frame.
  void to_phase(uint32_t target) {
    for (int i = 0; i < 1000 && phase != target; i++) step();
  }

  void frames(int n) {
    for (int i = 0; i < n; i++) {
      step();
      to_phase(0);
    }
  }

  void container(uint32_t index, uint32_t ts, uint32_t wait, uint32_t group = kGroup, int gap = 0,
                 bool wait_bad = false) {
    Beat h;
    h.valid = true;
    h.first = true;
    h.service = (group << 7) | (index & 127);
    h.ts = ts;
    h.wait = wait;
    h.wait_bad = wait_bad;
    h.data = rng();
    beats.push_back(h);
    for (int k = 0; k < 15; k++) {
      for (int g = 0; g < gap; g++) beats.push_back(Beat());
      Beat p;
      p.valid = true;
      p.data = rng();
      beats.push_back(p);
    }
  }

  void drain() {
    for (int i = 0; i < 2000 && !beats.empty(); i++) step();
    steps(24);
  }

  // REGISTERS
  uint32_t reg(bool write, uint32_t addr, uint32_t data) {
    top->reg_req = 1;
    top->reg_we = write;
    top->reg_addr = addr;
    top->reg_wdata = data;
    step();
    top->reg_req = 0;
    int waited = 0;
    while (!top->reg_ack && waited < 8) { step(); waited++; }
    if (!top->reg_ack || waited > 3) error("register access to %03x acknowledged late", addr);
    uint32_t value = top->reg_rdata;
    if (write && (addr & ~7u) == 0) timeout[addr & 7] = data & 0xFFFF;
    return value;
  }

  // Snapshot of one service: {status, A_s, stale TS, frames, pending TS}.
  std::vector<uint32_t> snapshot(uint32_t index) {
    reg(true, 0x010, index);
    steps(4);
    std::vector<uint32_t> v;
    for (uint32_t a = 0x011; a <= 0x015; a++) v.push_back(reg(false, a, 0));
    return v;
  }

  void lock(bool value) {
    if (locked && !value) {
      lock_pass = true;
      for (int i = 0; i < 128; i++) lock_held[i] = svc[i].s.state != ref::kIdle;
    }
    locked = value;
  }

 private:
  std::vector<std::vector<uint64_t>> payload;
  bool own = false;
  uint32_t unit_count = 0;      // the unit's cycle count, saturating at 255 without a tick
  bool locked_before = false;   // rx_locked of the cycle before
  bool hold_post = false;       // holdover post in the cycle being observed
  bool hold_post_active = false;
  uint32_t hold_post_index = 0;

  void flush_in_flight() {
    arrivals.clear();
    writes.clear();
    counters.clear();
    immediate.clear();
    expected_epoch = -1;
    for (auto& s : svc) {
      s.s.state = s.s.state == ref::kIdle ? ref::kIdle : ref::kAcquiring;
      s.s.epoch = 0;
      s.s.accepted_end = 0;
      s.s.stale_run = 0;
      s.s.stale_last = 0;
      s.s.over_run = 0;
      s.last_frame = 0;
      s.timeout_due = false;
    }
    lock_pass = false;
    for (bool& held : lock_held) held = false;
  }

  // Frame start: releases due in the frame that ended were all posted, due
  // commands were applied, and timed-out services went to holdover.
  void start_frame() {
    uint16_t ended = frame;
    for (int i = 0; i < 128; i++) {
      Service& s = svc[i];
      if (s.cmd && int16_t(ended + 1 - s.cmd_frame) >= 0) {
        if (s.cmd_op == 2) apply_command(i);
        else error("frame %u: command %d of service %d not applied", ended, s.cmd_op, i);
        s.cmd = false;
      }
      if (s.timeout_due && s.s.state == ref::kActive) {
        error("frame %u: service %d not put in holdover on timeout", ended, i);
      }
      s.timeout_due = false;
    }
    frame++;
    for (int i = 0; i < 128; i++) {
      Service& s = svc[i];
      uint32_t t = timeout[s.profile];
      s.timeout_due = s.s.state == ref::kActive && t != 0 && uint16_t(frame - s.last_frame) >= t;
    }
  }

  void apply_command(int i) {
    Service& s = svc[i];
    switch (s.cmd_op) {
      case 0:
        s.s.state = ref::kAcquiring;
        s.s.epoch = (s.s.epoch + 1) & 15;
        s.s.accepted_end = 0;
        s.s.stale_run = 0;
        s.s.over_run = 0;
        s.profile = s.cmd_profile;
        s.last_frame = frame;
        break;
      case 1:
        s.s.state = ref::kIdle;
        s.s.epoch = (s.s.epoch + 1) & 15;
        s.s.stale_run = 0;
        s.s.over_run = 0;
        break;
      default:
        s.profile = s.cmd_profile;
        s.last_frame = frame;
        s.timeout_due = false;
        break;
    }
  }

  void observe() {
    hold_post = false;

    // acceptance decision of the oldest header
    if (top->trc_acc_valid) {
      if (arrivals.empty()) {
        error("trace without a header of this group");
      } else {
        Arrival a = arrivals.front();
        arrivals.pop_front();
        decide(a);
      }
    }

    if (top->epoch_we) {
      uint32_t index = top->epoch_index, value = top->epoch_value;
      if (expected_epoch >= 0 && index == expected_epoch_index) {
        if (value != uint32_t(expected_epoch))
          error("re-center epoch of %u is %u, expected %d", index, value, expected_epoch);
        expected_epoch = -1;
      } else {
        Service& s = svc[index];
        if (!s.cmd || s.cmd_op == 2 || int16_t(frame + 1 - s.cmd_frame) < 0) {
          error("epoch write for service %u without a due command", index);
        } else {
          apply_command(int(index));
          s.cmd = false;
          if (value != s.s.epoch) error("command epoch of %u is %u, expected %u", index, value, s.s.epoch);
        }
      }
    }
    if (expected_epoch >= 0 && !top->epoch_we) {
      error("re-center of %u without an epoch write", expected_epoch_index);
      expected_epoch = -1;
    }

    if (top->rel_valid) {
      Post p{top->rel_index, top->rel_kind, top->rel_ts, uint16_t(top->rel_frame)};
      posts.push_back(p);
      post_frames.push_back(frame);
      match_post(p);
    }

    bool hold_counted = false;
    if (top->cnt_valid) {
      uint32_t service = top->cnt_service, id = top->cnt_id, amount = top->cnt_amount;
      if ((service >> 7) != kGroup) error("counter event for service %u of another group", service);
      if (id == 6) {
        holdover_counts++;
        hold_counted = true;
        if (!(hold_post && hold_post_index == (service & 127)))
          error("holdover counter event without its post");
        else if (!hold_post_active)
          error("holdover counter event for service %u, which entered holdover from acquiring", service & 127);
      } else if (counters.empty()) {
        error("unexpected counter event %u for %u", id, service);
      } else {
        Counter c = counters.front();
        counters.pop_front();
        if (c.index != (service & 127) || c.id != id || c.amount != amount)
          error("counter event %u/%u/%u, expected %u/%u/%u", service & 127, id, amount, c.index, c.id,
                c.amount);
      }
    }
    if (hold_post && hold_post_active && !hold_counted)
      error("holdover of active service %u without its counter event", hold_post_index);

    if (top->stw_en) {
      uint32_t addr = top->stw_addr;
      uint64_t data = top->stw_data;
      uint32_t tag = top->stw_lap;
      if (writes.empty()) {
        error("unexpected store write at %04x", addr);
      } else {
        Write w = writes.front();
        writes.pop_front();
        const auto& beats_of = payload[w.sequence];
        uint64_t want = w.beat < int(beats_of.size()) ? beats_of[w.beat] : ~data;
        if (w.addr != addr || want != data || (w.tag & 31) != tag)
          error("store write %04x lap %02x, expected %04x lap %02x%s", addr, tag, w.addr, w.tag & 31,
                want != data ? " (data differs)" : "");
      }
    } else if (top->stw_addr != 0 || top->stw_data != 0) {
      error("store write port not zero while idle");
    }
  }

  void decide(const Arrival& a) {
    Service& s = svc[a.index];
    // The trace leaves seven cycles after the header. R_s was requested in
    // the header's second cycle and returned in its third, and the frame and
    // cycle of the post are taken in its fifth, three cycles before the post.
    uint64_t header_cycle = cycle - kTraceDelay;
    uint32_t read_pos = rpos_data_hist[(header_cycle + 3) % kHistory];
    if (rpos_addr_hist[(header_cycle + 1) % kHistory] != a.index) error("R_s read of the wrong service");
    uint16_t post_frame = frame_hist[(header_cycle + 5) % kHistory];
    uint32_t post_cycle = cycle_hist[(header_cycle + 5) % kHistory] + 3;
    bool hold = hold_hist[(header_cycle + 5) % kHistory];

    uint32_t lost = 0;
    ref::Action act = ref::accept(s.s, a.ts, read_pos, lost, hold);
    int32_t fill = int32_t(a.ts + 120 - read_pos);
    // A wait word lost to its CRC releases an accepted container at once
    // without a sample, and a re-center with WAIT_DEFAULT.
    bool no_sample = a.wait_bad && act == ref::kAccept;
    uint16_t m_rel = no_sample ? ref::release_frame_after(post_frame, post_cycle, 0, a.index)
                               : ref::release_frame(post_frame, post_cycle,
                                                    a.wait_bad ? ref::kWaitDefault : a.wait, a.index);
    actions.push_back(top->trc_acc_action);
    release_m.push_back(top->trc_rel_m);
    release_log.push_back({a.index, a.wait, m_rel, uint16_t(top->trc_rel_m)});

    if (top->trc_acc_index != a.index || top->trc_acc_ts != a.ts)
      error("trace of %u/%08x, expected %u/%08x", top->trc_acc_index, top->trc_acc_ts, a.index, a.ts);
    if (top->trc_acc_action != uint32_t(act))
      error("service %u ts %08x fill %d: action %u, expected %d", a.index, a.ts, fill,
            top->trc_acc_action, act);
    if (int32_t(top->trc_acc_fill) != fill) error("fill %d, expected %d", int32_t(top->trc_acc_fill), fill);
    bool posts = act == ref::kAccept || act == ref::kRecenter;
    if (posts && top->trc_rel_m != m_rel)
      error("release frame %u, expected %u (frame %u cycle %u wait %u index %u)", top->trc_rel_m, m_rel,
            post_frame, post_cycle, a.wait, a.index);

    switch (act) {
      case ref::kAccept:       counters.push_back({a.index, 0, 1}); break;
      case ref::kRecenter:     counters.push_back({a.index, 4, 1}); break;
      case ref::kDropStale:    counters.push_back({a.index, 2, 1}); break;
      case ref::kDropOverflow: counters.push_back({a.index, 3, 1}); break;
      case ref::kDropHold:     hold_drops++; break;
      default:                 idle_drops++; break;
    }
    if (act == ref::kAccept && lost) counters.push_back({a.index, 1, lost});
    if (act != ref::kAccept && act != ref::kRecenter) return;

    if (act == ref::kRecenter) {
      expected_epoch = int(s.s.epoch);
      expected_epoch_index = a.index;
    }
    s.last_frame = a.frame;
    s.timeout_due = false;
    for (int k = 0; k < 15; k++) {
      uint32_t pos = a.ts + 8 * uint32_t(k);
      writes.push_back({(kGroup << 12) | (a.index << 5) | ((pos >> 3) & 31), a.sequence, k,
                        (s.s.epoch << 5) | ((pos >> 8) & 31)});
    }
    uint32_t kind = act == ref::kRecenter ? 1 : no_sample ? 3 : 0;
    immediate.push_back({a.index, kind, a.ts, m_rel});
  }

  void match_post(const Post& p) {
    Service& s = svc[p.index];
    if (p.kind == 2) {
      holdover_posts++;
      uint32_t t = timeout[s.profile];
      bool timed_out = t != 0 && uint16_t(frame - s.last_frame) >= t;
      bool active = s.s.state == ref::kActive;
      bool acquiring = s.s.state == ref::kAcquiring;
      // An acquiring service enters holdover only for a loss of frame lock
      // that found it configured, never for a stopped tick.
      if (!(active && (lock_pass || !locked || timed_out || !ticking)) &&
          !(acquiring && lock_pass && lock_held[p.index]))
        error("holdover post for service %u (state %d) not expected", p.index, s.s.state);
      hold_post = true;
      hold_post_active = active;
      hold_post_index = p.index;
      holdover_active_posts += active;
      s.s.state = ref::kHoldover;
      s.timeout_due = false;
      return;
    }
    if (immediate.empty() || immediate.front().index != p.index) {
      error("post of service %u kind %u frame %u without an acceptance", p.index, p.kind, p.frame);
      return;
    }
    Post e = immediate.front();
    immediate.pop_front();
    if (e.kind != p.kind || e.ts != p.ts || e.frame != p.frame)
      error("post of %u kind %u ts %08x frame %u, expected kind %u ts %08x frame %u", p.index, p.kind,
            p.ts, p.frame, e.kind, e.ts, e.frame);
  }

 public:
  // Closes a test case with every scoreboard error since the last one.
  void settle(Case& c) {
    drain();
    c.expect(arrivals.empty(), "%zu headers without a decision", arrivals.size());
    c.expect(writes.empty(), "%zu store writes missing", writes.size());
    c.expect(counters.empty(), "%zu counter events missing", counters.size());
    c.expect(immediate.empty(), "%zu releases not posted at acceptance", immediate.size());
    for (auto& e : errors) c.expect(false, "%s", e.c_str());
    errors.clear();
    arrivals.clear();
    writes.clear();
    counters.clear();
    immediate.clear();
  }
};

uint32_t service_of(uint32_t index) { return (kGroup << 7) | index; }

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Varrival_timestamper;
  Bench b(top);

  b.rst = true;
  b.steps(4);
  b.rst = false;
  b.frames(2);

  // REGISTERS
  {
    Case c("timeout registers and idle-drop counter");
    for (uint32_t p = 0; p < 8; p++) b.reg(true, p, 1000 + 17 * p);
    for (uint32_t p = 0; p < 8; p++) {
      uint32_t v = b.reg(false, p, 0);
      c.expect(v == 1000 + 17 * p, "timeout %u reads %u", p, v);
    }
    for (uint32_t p = 0; p < 8; p++) b.reg(true, p, 0);
    c.expect(b.reg(false, 0x020, 0) == 0, "idle drops not zero after reset");
    b.settle(c);
  }

  // IDLE AND ADD
  {
    Case c("container for an idle service is dropped and counted");
    b.to_phase(150);
    b.container(5, 0x1000, 3);
    b.container(6, 0x2000, 3, 2);   // group 2, not this timestamper
    b.settle(c);
    uint32_t drops = b.reg(false, 0x020, 0);
    c.expect(drops == 1, "idle drops %u", drops);
    c.expect(b.actions.size() == 1 && b.actions[0] == ref::kDropIdle, "no idle-drop trace");
    b.settle(c);
  }

  {
    Case c("add applied in the frame before n0 with a new epoch");
    uint16_t n0 = uint16_t(b.frame + 3);
    for (uint32_t i = 0; i < 40; i++) b.commands.push_back({0, service_of(i), i % 8, n0});
    b.commands.push_back({0, (2u << 7) | 3, 0, n0});   // other group
    b.frames(2);
    auto snap = b.snapshot(7);
    c.expect((snap[0] & 3) == ref::kIdle && (snap[0] >> 17 & 1), "service 7 before n0-1: status %08x",
             snap[0]);
    b.frames(1);
    b.steps(180);
    snap = b.snapshot(7);
    c.expect((snap[0] & 3) == ref::kAcquiring && ((snap[0] >> 4) & 15) == 1 && (snap[0] >> 31),
             "service 7 after the add: status %08x", snap[0]);
    c.expect(((snap[0] >> 12) & 7) == 7, "profile %u", (snap[0] >> 12) & 7);
    b.settle(c);
  }

  // ACCEPTANCE TABLE
  // Each row gives the TS and R_s of one container and the action the table
  // demands, and the scoreboard checks the same against the reference.
  struct Row {
    const char* name;
    uint32_t index;
    uint32_t ts;
    uint32_t read_pos;
    int action;
    int lost;
  };
  auto run_rows = [&](const char* title, const std::vector<Row>& rows) {
    Case c(title);
    for (const Row& r : rows) {
      b.to_phase(160);
      b.R[r.index] = r.read_pos;
      size_t before = b.actions.size();
      b.container(r.index, r.ts, 40);
      b.drain();
      int got = b.actions.size() > before ? b.actions[before] : -1;
      c.expect(got == r.action, "%s: action %d, table says %d", r.name, got, r.action);
      auto snap = b.snapshot(r.index);
      const ref::Service& want = b.svc[r.index].s;
      if (r.lost >= 0) c.expect(snap[1] == r.ts + 120, "%s: A_s %08x", r.name, snap[1]);
      c.expect((snap[0] & 3) == uint32_t(want.state) && snap[1] == want.accepted_end,
               "%s: state %u A_s %08x, expected %d %08x", r.name, snap[0] & 3, snap[1], want.state,
               want.accepted_end);
      c.expect(((snap[0] >> 8) & 3) == uint32_t(want.stale_run) && ((snap[0] >> 10) & 3) == uint32_t(want.over_run),
               "%s: stale run %u overflow run %u, expected %d %d", r.name, (snap[0] >> 8) & 3,
               (snap[0] >> 10) & 3, want.stale_run, want.over_run);
    }
    b.settle(c);
  };

  const uint32_t T = 0x00100000;
  run_rows("rows: acquiring re-centers, accept window edges, overflow, shallow",
           {{"acquiring", 0, T, T + 120 - 164, ref::kRecenter, 0},
            {"accept f=164", 0, T + 120, T + 240 - 164, ref::kAccept, 0},
            {"accept f=120", 0, T + 240, T + 240, ref::kAccept, 0},
            {"accept f=256", 0, T + 360, T + 480 - 256, ref::kAccept, 0},
            {"overflow f=257", 0, T + 480, T + 600 - 257, ref::kDropOverflow, -1},
            {"overflow f=100000", 0, T + 480, T + 600 - 100000, ref::kDropOverflow, -1},
            {"accept after overflow", 0, T + 480, T + 600 - 200, ref::kAccept, 0},
            {"shallow f=119", 0, T + 600, T + 720 - 119, ref::kRecenter, 0},
            {"shallow f=1", 0, T + 720, T + 840 - 1, ref::kRecenter, 0}});

  run_rows("rows: stale, duplicate, lost counts and the gap limit",
           {{"acquiring", 1, T, 0, ref::kRecenter, 0},
            {"stale f=0", 1, T + 120, T + 240, ref::kDropStale, -1},
            {"stale f=-8", 1, T + 120, T + 248, ref::kDropStale, -1},
            {"duplicate d=-120", 1, T - 120, T - 150, ref::kDropStale, -1},
            {"duplicate d=-8", 1, T + 112, T + 80, ref::kDropStale, -1},
            {"accept d=0", 1, T + 120, T + 240 - 170, ref::kAccept, 0},
            {"lost 3", 1, T + 600, T + 720 - 170, ref::kAccept, 3},
            {"lost 64, d=7680", 1, T + 720 + 7680, T + 840 + 7680 - 170, ref::kAccept, 64},
            {"gap d=7688 re-centers", 1, T + 8520 + 7688, T + 8640 + 7688 - 170, ref::kRecenter, 0},
            {"gap d=7800 re-centers", 1, T + 16328 + 7800, T + 16448 + 7800 - 170, ref::kRecenter, 0},
            {"gap d=2^30 re-centers", 1, T + (1u << 30), T + (1u << 30) + 120 - 170, ref::kRecenter, 0}});

  run_rows("rows: stale run of four advancing by 120 re-centers, a duplicate clears it",
           {{"acquiring", 2, T, 0, ref::kRecenter, 0},
            {"stale 1", 2, T - 1200, T + 500, ref::kDropStale, -1},
            {"stale 2", 2, T - 1080, T + 500, ref::kDropStale, -1},
            {"stale 3", 2, T - 960, T + 500, ref::kDropStale, -1},
            {"stale 4 re-centers", 2, T - 840, T + 500, ref::kRecenter, 0},
            {"stale restart 1", 2, T - 2400, T + 500, ref::kDropStale, -1},
            {"stale restart 2", 2, T - 2280, T + 500, ref::kDropStale, -1},
            {"stale gap of 240", 2, T - 2040, T + 500, ref::kDropStale, -1},
            {"stale 2 of new run", 2, T - 1920, T + 500, ref::kDropStale, -1},
            {"stale 3 of new run", 2, T - 1800, T + 500, ref::kDropStale, -1},
            {"stale 4 of new run", 2, T - 1680, T + 500, ref::kRecenter, 0},
            {"stale 1 again", 2, T - 3000, T + 500, ref::kDropStale, -1},
            {"stale 2 again", 2, T - 2880, T + 500, ref::kDropStale, -1},
            {"stale 3 again", 2, T - 2760, T + 500, ref::kDropStale, -1},
            {"duplicate clears the run", 2, T - 1680, T - 1700, ref::kDropStale, -1},
            {"would be stale 4, starts a run", 2, T - 2640, T + 500, ref::kDropStale, -1},
            {"accept breaks the run", 2, T - 1560, T - 1440 - 160, ref::kAccept, 0},
            {"stale after accept", 2, T - 1440, T + 500, ref::kDropStale, -1}});

  run_rows("rows: overflow run of four advancing by 120 re-centers",
           {{"acquiring", 4, T, 0, ref::kRecenter, 0},
            {"overflow 1", 4, T + 120, T - 1000, ref::kDropOverflow, -1},
            {"overflow 2", 4, T + 240, T - 1000, ref::kDropOverflow, -1},
            {"stale in between", 4, T - 600, T + 500, ref::kDropStale, -1},
            {"overflow 3", 4, T + 360, T - 1000, ref::kDropOverflow, -1},
            {"overflow 4 re-centers", 4, T + 480, T - 1000, ref::kRecenter, 0},
            {"overflow 1 of new run", 4, T + 600, T - 1000, ref::kDropOverflow, -1},
            {"overflow gap of 240", 4, T + 840, T - 1000, ref::kDropOverflow, -1},
            {"overflow 2", 4, T + 960, T - 1000, ref::kDropOverflow, -1},
            {"accept clears the run", 4, T + 600, T + 720 - 170, ref::kAccept, 0},
            {"overflow 1 after accept", 4, T + 1080, T - 1000, ref::kDropOverflow, -1},
            {"overflow 2 after accept", 4, T + 1200, T - 1000, ref::kDropOverflow, -1},
            {"overflow 3 after accept", 4, T + 1320, T - 1000, ref::kDropOverflow, -1},
            {"overflow 4 after accept", 4, T + 1440, T - 1000, ref::kRecenter, 0}});

  const uint32_t U = 0x00200000;
  run_rows("rows: re-center and acceptance clear both runs, a duplicate clears only the stale run",
           {{"acquiring", 8, U, U + 120 - 164, ref::kRecenter, 0},
            {"stale 1", 8, U - 1200, U + 500, ref::kDropStale, -1},
            {"stale 2", 8, U - 1080, U + 500, ref::kDropStale, -1},
            {"overflow 1", 8, U + 120, U + 240 - 300, ref::kDropOverflow, -1},
            {"overflow 2", 8, U + 240, U + 360 - 300, ref::kDropOverflow, -1},
            {"shallow f=100 re-centers", 8, U + 120, U + 240 - 100, ref::kRecenter, 0},
            {"stale after re-center starts a run", 8, U - 960, U + 1000, ref::kDropStale, -1},
            {"overflow after re-center starts a run", 8, U + 360, U + 480 - 300, ref::kDropOverflow, -1},
            {"overflow 2 of the new run", 8, U + 480, U + 600 - 300, ref::kDropOverflow, -1},
            {"overflow 3 of the new run", 8, U + 600, U + 720 - 300, ref::kDropOverflow, -1},
            {"duplicate keeps the overflow run", 8, U + 120, U + 240 - 170, ref::kDropStale, -1},
            {"overflow 4 re-centers", 8, U + 720, U + 840 - 300, ref::kRecenter, 0},
            {"stale 1 again", 8, U - 3000, U + 2000, ref::kDropStale, -1},
            {"overflow 1 again", 8, U + 840, U + 960 - 300, ref::kDropOverflow, -1},
            {"accept clears both", 8, U + 840, U + 960 - 170, ref::kAccept, 0},
            {"stale after accept starts a run", 8, U - 2880, U + 2000, ref::kDropStale, -1},
            {"holdover re-center makes the service active", 9, U, U + 120 - 164, ref::kRecenter, 0}});

  run_rows("rows: timestamps across 2^31 and 2^32",
           {{"acquiring near 2^31", 3, 0x7FFFFF40, 0x7FFFFF40 + 120 - 164, ref::kRecenter, 0},
            {"accept across 2^31", 3, 0x7FFFFFB8, 0x7FFFFFB8 + 120 - 170, ref::kAccept, 0},
            {"accept past 2^31", 3, 0x80000030, 0x80000030 + 120 - 170, ref::kAccept, 0},
            {"stale past 2^31", 3, 0x7FFFFF40, 0x80000030 + 120, ref::kDropStale, -1},
            {"re-center near 2^32", 3, 0xFFFFFF10, 0xFFFFFF10 + 120 - 50, ref::kRecenter, 0},
            {"accept across 2^32", 3, 0xFFFFFF88, 0xFFFFFF56, ref::kAccept, 0},
            {"accept past 2^32", 3, 0x00000000, 0xFFFFFFFEu, ref::kAccept, 0},
            {"lost across 2^32", 3, 0x000000F0, 0x000000BEu, ref::kAccept, 1},
            {"duplicate across 2^32", 3, 0xFFFFFF88, 0xFFFFFF88 + 120 - 170, ref::kDropStale, -1},
            {"overflow across 2^32", 3, 0x00000168, 0xFFFFFFF0, ref::kDropOverflow, -1}});

  // RELEASE FRAMES
  // Every accepted container is posted at its decision. Its release frame
  // counts from the frame and cycle of the post, the wait and the index.
  {
    Case c("release frames for waits 0, 8, 40, 63, cycles near the frame edge and indices 10 to 120");
    const uint32_t waits[4] = {0, 8, 40, 63};
    const uint32_t cycles[10] = {0, 1, 116, 117, 146, 147, 150, 180, 194, 199};
    const uint32_t indices[4] = {10, 47, 90, 120};
    int checked = 0;
    for (uint32_t i : indices) {
      b.commands.push_back({0, service_of(i), 0, uint16_t(b.frame + 2)});
      b.frames(3);
    }
    for (uint32_t i : indices)
      for (uint32_t w : waits)
        for (uint32_t cy : cycles) {
          b.to_phase(cy);
          b.R[i] = b.svc[i].s.accepted_end + 120 - 164;
          size_t before = b.release_log.size();
          size_t posts_before = b.posts.size();
          b.container(i, b.svc[i].s.accepted_end, w);
          b.drain();
          bool logged = b.release_log.size() > before;
          const auto& r = b.release_log[logged ? before : 0];
          c.expect(logged && r.got == r.want, "index %u wait %u cycle %u: release frame %u, expected %u",
                   i, w, cy, logged ? r.got : 0, logged ? r.want : 0);
          bool posted = b.posts.size() > posts_before && b.posts[posts_before].index == i &&
                        b.posts[posts_before].frame == (logged ? r.want : 0xFFFF);
          c.expect(posted, "index %u wait %u cycle %u: not posted at the decision", i, w, cy);
          checked++;
        }
    c.expect(checked == 160, "%d cases", checked);
    b.frames(1);
    b.settle(c);
  }

  {
    Case c("an acceptance is posted at once while the one before is still to be released");
    uint32_t i = 60;
    b.commands.push_back({0, service_of(i), 0, uint16_t(b.frame + 2)});
    b.frames(3);
    b.to_phase(10);
    b.R[i] = 0x100 + 120 - 164;
    size_t before = b.posts.size();
    b.container(i, 0x100, 0);
    b.drain();
    b.to_phase(50);
    b.R[i] = 0x100 + 240 - 170;
    b.container(i, 0x100 + 120, 0);
    b.drain();
    int found = 0;
    for (size_t k = before; k < b.posts.size(); k++)
      if (b.posts[k].index == i) found++;
    c.expect(found == 2 && int16_t(b.posts[b.posts.size() - 2].frame - b.frame) > 0,
             "%d posts, the first not for a later frame", found);
    b.frames(7);
    b.settle(c);
  }

  // WAIT WORD LOST
  {
    Case c("a container of a frame with a bad wait word is released at once without a sample");
    const uint32_t cycles[8] = {0, 1, 100, 117, 150, 196, 197, 199};
    const uint32_t indices[4] = {10, 47, 90, 120};
    int checked = 0;
    for (uint32_t i : indices)
      for (uint32_t cy : cycles) {
        b.to_phase(cy);
        b.R[i] = b.svc[i].s.accepted_end + 120 - 164;
        size_t posts_before = b.posts.size();
        size_t logged = b.release_log.size();
        b.container(i, b.svc[i].s.accepted_end, (cy & 1) ? 63 : 0, kGroup, 0, true);
        b.drain();
        bool posted = b.posts.size() > posts_before && b.release_log.size() > logged;
        const Post& p = b.posts[posted ? posts_before : 0];
        uint16_t want = posted ? b.release_log[logged].want : 0;
        c.expect(posted && p.index == i && p.kind == 3 && p.frame == want,
                 "index %u cycle %u: post kind %u frame %u, expected kind 3 frame %u", i, cy,
                 posted ? p.kind : 9, posted ? p.frame : 0, want);
        checked++;
      }
    c.expect(checked == 32, "%d cases", checked);

    // A re-center takes WAIT_DEFAULT whatever the wait field says.
    uint32_t i = 121;
    b.commands.push_back({0, service_of(i), 0, uint16_t(b.frame + 2)});
    b.frames(3);
    b.to_phase(30);
    b.R[i] = 0x5000 + 120 - 164;
    size_t posts_before = b.posts.size();
    uint16_t arrival = b.frame;
    b.container(i, 0x5000, 63, kGroup, 0, true);
    b.drain();
    bool posted = b.posts.size() > posts_before;
    const Post& p = b.posts[posted ? posts_before : 0];
    uint16_t want = ref::release_frame(arrival, 30 + 5 + 3, ref::kWaitDefault, i);
    c.expect(posted && p.kind == 1 && p.frame == want, "re-center post kind %u frame %u, expected kind 1 frame %u",
             posted ? p.kind : 9, posted ? p.frame : 0, want);
    b.frames(6);
    b.settle(c);
  }

  // HOLDOVER ON LOCK LOSS
  {
    Case c("lock loss puts every active and acquiring service in holdover, one post per cycle");
    b.frames(6);
    int active = 0, acquiring = 0;
    for (auto& s : b.svc) active += s.s.state == ref::kActive, acquiring += s.s.state == ref::kAcquiring;
    int before = b.holdover_posts;
    b.to_phase(100);
    b.lock(false);
    b.steps(300);
    for (int i = 0; i < 128; i++)
      c.expect(b.svc[i].s.state != ref::kActive && b.svc[i].s.state != ref::kAcquiring,
               "service %d in state %d after lock loss", i, b.svc[i].s.state);
    b.lock(true);
    b.frames(2);
    b.lock_pass = false;
    int posted = b.holdover_posts - before;
    c.expect(active >= 8 && acquiring >= 8 && posted == active + acquiring,
             "%d holdover posts for %d active and %d acquiring services", posted, active, acquiring);
    c.expect(b.holdover_counts == b.holdover_active_posts, "%d holdover counter events for %d posts from active",
             b.holdover_counts, b.holdover_active_posts);
    // consecutive holdover posts
    int runs = 0;
    for (size_t k = 1; k < b.posts.size(); k++)
      if (b.posts[k].kind == 2 && b.posts[k - 1].kind == 2) runs++;
    c.expect(runs >= active + acquiring - 1 - 8, "holdover posts not back to back (%d)", runs);
    b.to_phase(160);
    b.R[0] = T + 20000 + 120 - 164;
    size_t before_actions = b.actions.size();
    b.container(0, T + 20000, 5);
    b.drain();
    c.expect(b.actions.size() > before_actions && b.actions[before_actions] == ref::kRecenter,
             "first container after holdover does not re-center");
    b.settle(c);
  }

  // HOLDOVER ON TIMEOUT
  {
    Case c("timeout of the profile puts a service in holdover in its frame");
    b.reg(true, 5, 4);   // profile 5 times out after four frames
    uint32_t i = 5;      // service 5 has profile 5 from its add
    b.to_phase(160);
    b.R[i] = 0x9000 + 120 - 164;
    b.container(i, 0x9000, 40);
    b.drain();
    uint16_t accepted = b.svc[i].last_frame;
    int before = b.holdover_posts;
    b.frames(3);
    c.expect(b.holdover_posts == before, "holdover before the timeout");
    b.frames(3);
    c.expect(b.holdover_posts == before + 1, "%d holdover posts", b.holdover_posts - before);
    bool found = false;
    for (size_t k = 0; k < b.posts.size(); k++)
      if (b.posts[k].kind == 2 && b.posts[k].index == i && b.post_frames[k] == uint16_t(accepted + 4))
        found = true;
    c.expect(found, "holdover of service %u not posted in frame %u", i, accepted + 4);
    b.reg(true, 5, 0);
    b.settle(c);
  }

  // CONTAINERS WHILE EVERY SERVICE IS HELD
  {
    Case c("containers while frame lock is lost are dropped, the first after it re-centers");
    uint32_t active = 10, acquiring = 122, idle = 123;
    b.commands.push_back({0, service_of(acquiring), 0, uint16_t(b.frame + 2)});
    b.frames(3);
    b.to_phase(20);
    b.R[active] = b.svc[active].s.accepted_end + 120 - 164;
    b.container(active, b.svc[active].s.accepted_end, 10);
    b.drain();
    c.expect(b.svc[active].s.state == ref::kActive, "service %u not active before the test", active);
    uint32_t drops_before = b.reg(false, 0x021, 0);
    size_t first = b.actions.size();
    size_t posts_before = b.posts.size();
    b.to_phase(40);
    b.lock(false);
    b.steps(2);
    b.container(active, b.svc[active].s.accepted_end, 10);   // before the pass reaches it
    b.container(acquiring, 0x7000, 10);
    b.container(idle, 0x8000, 10);
    b.drain();
    b.steps(150);
    b.container(active, b.svc[active].s.accepted_end, 10);   // in holdover
    b.drain();
    c.expect(b.actions.size() == first + 4, "%zu decisions", b.actions.size() - first);
    if (b.actions.size() == first + 4)
      c.expect(b.actions[first] == ref::kDropHold && b.actions[first + 1] == ref::kDropHold &&
                   b.actions[first + 2] == ref::kDropIdle && b.actions[first + 3] == ref::kDropHold,
               "actions %d %d %d %d, expected 5 5 2 5", b.actions[first], b.actions[first + 1],
               b.actions[first + 2], b.actions[first + 3]);
    int releases = 0;
    for (size_t k = posts_before; k < b.posts.size(); k++) releases += b.posts[k].kind != 2;
    c.expect(releases == 0, "%d releases posted while the lock was lost", releases);
    c.expect(b.svc[acquiring].s.state == ref::kHoldover, "acquiring service in state %d after the lock loss",
             b.svc[acquiring].s.state);
    uint32_t drops = b.reg(false, 0x021, 0);
    c.expect(drops - drops_before == 3 && drops == b.hold_drops, "hold drops %u, expected %u", drops,
             b.hold_drops);
    b.lock(true);
    b.frames(1);
    b.lock_pass = false;
    b.to_phase(60);
    b.R[active] = b.svc[active].s.accepted_end + 120 - 164;
    first = b.actions.size();
    b.container(active, b.svc[active].s.accepted_end, 10);
    b.R[acquiring] = 0x7000 + 120 - 164;
    b.container(acquiring, 0x7000, 10);
    b.drain();
    c.expect(b.actions.size() == first + 2 && b.actions[first] == ref::kRecenter &&
                 b.actions[first + 1] == ref::kRecenter,
             "first containers after the lock returned do not re-center");
    b.frames(6);
    b.settle(c);
  }

  // ACQUIRING SERVICES AT A LOSS OF FRAME LOCK
  // Two services are added and get no container. A stopped tick leaves
  // them acquiring. The pass that follows the fall of rx_locked takes them
  // to holdover with a post each and no holdover count, next to an active
  // service that is counted. An add applied while the lock is lost stays
  // acquiring.
  {
    Case c("lock loss puts acquiring services in holdover without a count, a later add stays acquiring");
    const uint32_t first = 70, second = 71, late = 72, counted = 0;
    auto posts_of = [&](uint32_t index, size_t from) {
      int found = 0;
      for (size_t k = from; k < b.posts.size(); k++) found += b.posts[k].kind == 2 && b.posts[k].index == index;
      return found;
    };
    b.commands.push_back({0, service_of(first), 0, uint16_t(b.frame + 2)});
    b.commands.push_back({0, service_of(second), 3, uint16_t(b.frame + 2)});
    b.frames(3);
    for (uint32_t i : {first, second}) {
      auto snap = b.snapshot(i);
      c.expect((snap[0] & 3) == ref::kAcquiring, "service %u after its add: state %u", i, snap[0] & 3);
    }

    // tick stopped
    int active = 0;
    for (auto& s : b.svc) active += s.s.state == ref::kActive;
    int posts_before = b.holdover_posts;
    size_t stopped_from = b.posts.size();
    b.ticking = false;
    b.steps(600);
    b.ticking = true;
    b.frames(2);
    c.expect(b.holdover_posts - posts_before == active, "tick stopped: %d holdover posts for %d active services",
             b.holdover_posts - posts_before, active);
    for (uint32_t i : {first, second}) {
      auto snap = b.snapshot(i);
      c.expect((snap[0] & 3) == ref::kAcquiring && posts_of(i, stopped_from) == 0,
               "tick stopped: service %u state %u with %d holdover posts", i, snap[0] & 3, posts_of(i, stopped_from));
    }

    // one active service beside them
    b.to_phase(160);
    uint32_t ts = b.svc[counted].s.accepted_end + 360;
    b.R[counted] = ts + 120 - 164;
    b.container(counted, ts, 40);
    b.drain();
    c.expect(b.svc[counted].s.state == ref::kActive, "service %u not active before the lock loss", counted);

    // loss of frame lock
    size_t lock_from = b.posts.size();
    int counts_before = b.holdover_counts;
    int active_posts_before = b.holdover_active_posts;
    b.to_phase(100);
    b.lock(false);
    b.steps(300);
    for (uint32_t i : {first, second, counted}) {
      auto snap = b.snapshot(i);
      c.expect((snap[0] & 3) == ref::kHoldover && posts_of(i, lock_from) == 1,
               "lock lost: service %u state %u with %d holdover posts", i, snap[0] & 3, posts_of(i, lock_from));
    }
    c.expect(b.holdover_counts - counts_before == 1 && b.holdover_active_posts - active_posts_before == 1,
             "lock lost: %d holdover counter events for %d posts from active, 1 expected",
             b.holdover_counts - counts_before, b.holdover_active_posts - active_posts_before);

    // an add while the lock is lost
    b.commands.push_back({0, service_of(late), 0, uint16_t(b.frame + 2)});
    b.frames(4);
    auto snap = b.snapshot(late);
    c.expect((snap[0] & 3) == ref::kAcquiring && posts_of(late, lock_from) == 0,
             "service %u added while the lock is lost: state %u with %d holdover posts", late, snap[0] & 3,
             posts_of(late, lock_from));
    c.expect(posts_of(first, lock_from) == 1, "service %u has %d holdover posts since the lock loss, 1 expected",
             first, posts_of(first, lock_from));
    b.lock(true);
    b.frames(2);
    b.lock_pass = false;

    // the first containers after it re-center
    b.to_phase(160);
    size_t first_action = b.actions.size();
    for (uint32_t i : {first, late}) {
      b.R[i] = 0xB000 + 0x400 * i + 120 - 164;
      b.container(i, 0xB000 + 0x400 * i, 40);
    }
    b.drain();
    c.expect(b.actions.size() == first_action + 2 && b.actions[first_action] == ref::kRecenter &&
                 b.actions[first_action + 1] == ref::kRecenter,
             "first containers after the lock returned do not re-center");
    b.frames(6);
    b.settle(c);
  }

  // RE-RATE AND DELETE
  {
    Case c("re-rate restarts the timeout with its new profile, delete makes the service idle");
    b.reg(true, 2, 3);
    uint32_t i = 6;   // profile 6, no timeout
    b.to_phase(160);
    b.R[i] = 0xA000 + 120 - 164;
    b.container(i, 0xA000, 40);
    b.drain();
    b.frames(5);
    b.commands.push_back({2, service_of(i), 2, uint16_t(b.frame + 2)});
    int before = b.holdover_posts;
    b.frames(3);
    c.expect(b.holdover_posts == before, "re-rated service timed out before its new timeout");
    b.frames(5);
    c.expect(b.holdover_posts == before + 1, "re-rated service not timed out");
    b.commands.push_back({1, service_of(i), 0, uint16_t(b.frame + 2)});
    b.frames(3);
    auto snap = b.snapshot(i);
    c.expect((snap[0] & 3) == ref::kIdle, "deleted service state %u", snap[0] & 3);
    b.to_phase(160);
    size_t before_actions = b.actions.size();
    b.container(i, 0xA000 + 240, 40);
    b.drain();
    c.expect(b.actions.size() > before_actions && b.actions[before_actions] == ref::kDropIdle,
             "container after delete not dropped as idle");
    b.reg(true, 2, 0);
    b.settle(c);
  }

  // SNAPSHOT
  {
    Case c("snapshot of A_s, state, epoch and stale run");
    for (uint32_t i : {0u, 1u, 2u, 3u, 4u, 20u}) {
      auto snap = b.snapshot(i);
      const Service& s = b.svc[i];
      c.expect(snap[0] >> 31, "snapshot of %u not ready", i);
      c.expect((snap[0] & 3) == uint32_t(s.s.state), "service %u state %u, expected %d", i, snap[0] & 3,
               s.s.state);
      c.expect(((snap[0] >> 4) & 15) == s.s.epoch, "service %u epoch %u, expected %u", i,
               (snap[0] >> 4) & 15, s.s.epoch);
      c.expect(((snap[0] >> 8) & 3) == uint32_t(s.s.stale_run), "service %u stale run %u", i,
               (snap[0] >> 8) & 3);
      c.expect(((snap[0] >> 10) & 3) == uint32_t(s.s.over_run), "service %u overflow run %u", i,
               (snap[0] >> 10) & 3);
      c.expect(snap[1] == s.s.accepted_end, "service %u A_s %08x, expected %08x", i, snap[1],
               s.s.accepted_end);
    }
    b.settle(c);
  }

  // RANDOM TRAFFIC
  // Headers land where the frame's pass is over, so the reference sees the
  // same pending state. Services run at 1.5 to 50 Mb/s with losses,
  // duplicates, late bursts and containers of other groups in between.
  {
    Case c("random traffic on 24 services for 400 frames");
    struct Source { uint32_t ts; double bytes_per_frame; double owed; double read_pos; };
    std::vector<Source> src(24);
    for (uint32_t i = 0; i < 24; i++) {
      src[i].ts = uint32_t(b.rng()) & ~7u;
      src[i].bytes_per_frame = 0.375 + (b.rng() % 1000) * 12.125 / 1000.0;
      src[i].owed = 0;
      src[i].read_pos = double(src[i].ts) - 180;
    }
    for (int f = 0; f < 400; f++) {
      b.to_phase(140);
      int sent = 0;
      bool other = false;
      for (uint32_t i = 0; i < 24; i++) {
        Source& s = src[i];
        s.owed += s.bytes_per_frame;
        s.read_pos += s.bytes_per_frame;
        b.R[i] = uint32_t(int64_t(s.read_pos));
        if (s.owed < 120 || sent == 2) continue;
        s.owed -= 120;
        uint32_t r = b.rng() % 100;
        uint32_t ts = s.ts;
        s.ts += 120;
        if (r < 5) continue;                     // lost on the line
        if (r < 9) ts -= 120;                    // duplicate of the one before
        else if (r < 11) ts += 120 * 40;         // far ahead
        b.container(i, ts, b.rng() % 64);
        if (!other && b.rng() % 3 == 0) {
          b.container(b.rng() % 128, uint32_t(b.rng()), 0, 3);
          other = true;
        }
        sent++;
      }
      b.drain();
      b.to_phase(0);
    }
    int kinds[5] = {};
    for (int a : b.actions) if (a >= 0 && a < 5) kinds[a]++;
    std::printf("  actions so far: accept %d, re-center %d, idle %d, stale %d, overflow %d\n", kinds[0],
                kinds[1], kinds[2], kinds[3], kinds[4]);
    b.settle(c);
  }

  // FULL-RATE CONTAINERS
  {
    Case c("back-to-back containers of the group while the walk runs");
    for (int f = 0; f < 30; f++) {
      b.to_phase(0);
      for (uint32_t k = 0; k < 9; k++) {
        uint32_t i = 20 + (uint32_t(f) * 9 + k) % 20;
        uint32_t ts = b.svc[i].s.accepted_end;
        b.R[i] = ts + 120 - 164;
        b.container(i, ts, b.rng() % 64);
      }
      b.drain();
    }
    b.frames(7);
    b.settle(c);
  }

  // RESET
  {
    Case c("core reset mid-container, header and access in the first cycle after it");
    b.commands.push_back({1, service_of(100), 0, uint16_t(b.frame + 6)});   // kept through the reset
    b.steps(4);
    b.to_phase(150);
    b.R[0] = b.svc[0].s.accepted_end + 50;
    b.container(0, b.svc[0].s.accepted_end, 10);
    b.container(1, b.svc[1].s.accepted_end, 10);
    b.steps(20);
    b.reg(true, 3, 60000);   // profile 3, far beyond the test
    b.commands.push_back({0, service_of(101), 1, uint16_t(b.frame + 6)});
    b.step();                // the add is on the port in this cycle
    b.rst = true;
    b.steps(3);
    b.rst = false;
    b.beats.clear();
    uint32_t i = 4;   // provisioned, re-centers with epoch 1
    b.R[i] = 0xC000 + 120 - 164;
    b.container(i, 0xC000, 40);
    b.top->reg_req = 1;
    b.top->reg_we = 0;
    b.top->reg_addr = 0x020;
    b.step();
    b.top->reg_req = 0;
    c.expect(b.top->reg_ack && b.top->reg_rdata == 0, "register read in the first cycle after reset");
    size_t before = b.actions.size();
    b.drain();
    c.expect(b.actions.size() == before + 1 && b.actions[before] == ref::kRecenter,
             "first header after reset not re-centered");
    auto snap = b.snapshot(i);
    c.expect(((snap[0] >> 4) & 15) == 1, "epoch after reset and re-center %u", (snap[0] >> 4) & 15);
    snap = b.snapshot(30);
    c.expect((snap[0] & 3) == ref::kAcquiring, "service 30 after reset, state %u", snap[0] & 3);
    snap = b.snapshot(110);
    c.expect((snap[0] & 3) == ref::kIdle, "service 110 after reset, state %u", snap[0] & 3);
    snap = b.snapshot(100);
    c.expect((snap[0] >> 17) & 1, "command of service 100 lost in the reset");
    snap = b.snapshot(101);
    c.expect((snap[0] >> 17) & 1, "add of service 101 taken in the cycle before the reset is lost");
    b.frames(6);
    snap = b.snapshot(100);
    c.expect((snap[0] & 3) == ref::kIdle && !((snap[0] >> 17) & 1),
             "command of service 100 not applied after the reset, status %08x", snap[0]);
    c.expect(b.reg(false, 1, 0) == 0 && b.reg(false, 3, 0) == 60000, "timeouts not kept through the reset");
    snap = b.snapshot(101);
    c.expect((snap[0] & 3) == ref::kAcquiring && ((snap[0] >> 4) & 15) == 1 && !((snap[0] >> 17) & 1),
             "add of service 101 not applied after the reset, status %08x", snap[0]);
    b.reg(true, 3, 0);
    b.frames(7);
    b.settle(c);
  }

  {
    Case c("frame tick stopped: every active service in holdover, then re-centered");
    b.to_phase(160);
    b.R[4] = b.svc[4].s.accepted_end + 50;
    b.container(4, b.svc[4].s.accepted_end, 0);
    b.drain();
    int active = 0;
    for (auto& s : b.svc) active += s.s.state == ref::kActive;
    int before = b.holdover_posts;
    b.ticking = false;
    b.steps(600);
    c.expect(active > 0 && b.holdover_posts - before == active, "%d holdover posts for %d active services",
             b.holdover_posts - before, active);
    size_t stopped = b.actions.size();
    size_t posts_stopped = b.posts.size();
    b.R[4] = b.svc[4].s.accepted_end + 50;
    b.container(4, b.svc[4].s.accepted_end, 0);
    b.drain();
    c.expect(b.actions.size() == stopped + 1 && b.actions[stopped] == ref::kDropHold &&
                 b.posts.size() == posts_stopped,
             "container while the tick is stopped not dropped");
    b.ticking = true;
    b.frames(2);
    b.to_phase(160);
    b.R[4] = b.svc[4].s.accepted_end + 50;
    size_t actions_before = b.actions.size();
    b.container(4, b.svc[4].s.accepted_end, 0);
    b.drain();
    c.expect(b.actions.size() > actions_before && b.actions[actions_before] == ref::kRecenter,
             "first container after the tick returned does not re-center");
    b.frames(2);
    b.settle(c);
  }

  // FRESH ENTRIES
  // The stale TS, the overflow TS, A_s and the high bits of the frame of the
  // last acceptance are written only when they change, so the first write
  // of an entry after a core reset must still clear them. Service 13 is
  // first written by its header, service 12 by the walk.
  {
    Case c("first write after a core reset clears the stale TS, overflow TS, A_s and last frame");
    const uint32_t V = 0x00345678 & ~7u;
    for (uint32_t i : {12u, 13u}) {
      b.to_phase(160);
      b.R[i] = V + 120 - 164;
      b.container(i, V, 40);
      b.drain();
      b.to_phase(160);
      b.R[i] = V + 500;
      b.container(i, V - 1200, 40);
      b.drain();
      b.to_phase(160);
      b.R[i] = V + 240 - 300;
      b.container(i, V + 120, 40);
      b.drain();
      auto snap = b.snapshot(i);
      c.expect(snap[1] == V + 120 && snap[2] == V - 1200 && snap[4] == V + 120 && snap[3] >= 128,
               "service %u before the reset: A_s %08x stale %08x overflow %08x last frame %u", i, snap[1],
               snap[2], snap[4], snap[3]);
    }
    b.to_phase(20);
    b.rst = true;
    b.steps(3);
    b.rst = false;
    b.beats.clear();
    // At the tick, ahead of the walk's visit of service 13. The bench counts
    // the cycle from the reset until the first tick, the unit does not.
    b.to_phase(0);
    const uint32_t W = 0x00456000;
    b.R[13] = W + 120 - 164;
    b.container(13, W, 40);
    b.drain();
    auto snap = b.snapshot(13);
    c.expect(snap[1] == W + 120 && snap[2] == 0 && snap[4] == 0,
             "service 13 after its re-center: A_s %08x stale %08x overflow %08x", snap[1], snap[2], snap[4]);
    b.frames(2);
    snap = b.snapshot(12);
    c.expect((snap[0] & 3) == ref::kAcquiring && snap[1] == 0 && snap[2] == 0 && snap[4] == 0 && snap[3] == 0,
             "service 12 after the walk: status %08x A_s %08x stale %08x overflow %08x last frame %u", snap[0],
             snap[1], snap[2], snap[4], snap[3]);
    b.settle(c);
  }

  top->final();
  delete top;
  return finish("tb_timestamper");
}
