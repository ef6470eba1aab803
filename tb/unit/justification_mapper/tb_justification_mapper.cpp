#include <verilated.h>

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "Vjustification_mapper.h"

namespace {

constexpr int kServices = 128;
constexpr int kIdle = 0, kActive = 1, kHoldover = 2, kAcquiring = 3;
constexpr int kAdd = 0, kDelete = 1, kRerate = 2, kShare = 3;

// time in units of 0.25 ns
constexpr uint64_t kCoreHalf = 20;
constexpr uint64_t kLoopHalf = 25;
constexpr uint64_t kFrame = 8000;

uint8_t pattern(uint32_t seed, uint32_t pos) {
  uint32_t h = (seed ^ pos) * 0x9E3779B1u;
  h ^= h >> 15;
  return uint8_t(h >> 24);
}

uint32_t bitrev7(uint32_t i) {
  uint32_t r = 0;
  for (int k = 0; k < 7; k++) if (i & (1u << k)) r |= 1u << (6 - k);
  return r;
}

uint32_t base_of(uint32_t fnom) { return uint32_t((uint64_t(fnom) + (1ull << 27)) >> 28); }

int32_t sat16(int64_t v) { return v > 32767 ? 32767 : v < -32768 ? -32768 : int32_t(v); }

bool later_or_same(uint16_t a, uint16_t b) { return int16_t(uint16_t(a - b)) >= 0; }

// RESULTS
struct Check {
  long compared = 0;
  long failed = 0;
  int shown = 0;
};

int g_passed = 0;
int g_failed = 0;
bool g_verbose = false;

// STORE MODEL
struct Word {
  uint64_t data = 0;
  uint8_t epoch = 0;
  uint8_t lap = 0;
  bool bad = false;
};

struct Post {
  uint32_t ts;
  uint16_t frame;
  int kind;
};

struct Command {
  int op;
  int service;        // group for a share
  uint32_t fnom;
  uint16_t n0;
};

struct Entry {
  bool valid = false;
  int code = 1;
  int count = 0;
};

struct FrameCounts {
  bool known = false;
  uint16_t frame = 0;
  Entry e[kServices];
  bool overrun = false;
  int arrived = 0;        // counts sent for the frame, missing ones not included
};

struct Event {
  int kind;
  int index;
  int32_t error;
  uint16_t frame;
  bool operator<(const Event& o) const {
    return std::tie(frame, index, kind, error) < std::tie(o.frame, o.index, o.kind, o.error);
  }
  bool operator==(const Event& o) const {
    return frame == o.frame && index == o.index && kind == o.kind && error == o.error;
  }
};

struct Region {
  bool known = false;
  bool idle = false;
  uint64_t jc[4] = {0, 0, 0, 0};
  std::vector<uint64_t> seg;
  int share = 0;
  bool overrun = false;
  int bsum = 0;
};

class Bench {
 public:
  explicit Bench(const std::string& name, uint32_t seed = 1) : name_(name), rng_(seed) {
    ctx_ = std::make_unique<VerilatedContext>();
    dut_ = std::make_unique<Vjustification_mapper>(ctx_.get());
    for (int i = 0; i < kServices; i++) {
      for (int w = 0; w < 32; w++) {
        store_[i][w] = Word();
        store_[i][w].data = 0;
      }
    }
    reset_inputs();
  }

  // CONFIGURATION
  int setpoint = 164;
  int sparse_grant = 0;             // grant only every this many cycles
  bool jitter = true;
  bool auto_containers = true;
  int containers_per_frame = 9;
  int release_align = 0;            // re-centering releases fall on multiples of this frame count
  std::function<void(Bench&, uint16_t, int)> on_core;   // (frame, cycle) after the edge
  std::function<void(Bench&, uint16_t, int)> on_loop;
  std::function<void(Bench&, uint16_t, int)> on_cycle;  // every core cycle of a frame, before the harness drives
  bool grant_hold = false;          // no store grant is decided while set
  int64_t loop_shift = 0;           // loop ticks later than nominal, in units of 0.25 ns
  int visit_start = 4;              // loop cycle of the visit of index 0

  struct ServiceConfig {
    uint32_t fnom = 0;
    uint32_t seed = 0;
    bool feed = true;       // the timestamper emulation sends containers
    int delay = 2;          // release delay in frames
  };
  ServiceConfig cfg[kServices];

  std::map<std::string, Check> checks;

  // DRIVING
  void queue_command(const Command& c) { cmd_queue_.push_back(c); }

  // runs until core frame `last` has been swept and read
  void run_until(uint16_t last) {
    checks["read_window"];    // a simulated bench with no read compared fails
    while (!(core_frame_started_ && int16_t(uint16_t(m_cur_ - last)) > 1)) step();
  }

  void finish() {
    int passed = 0, failed = 0;
    for (auto& [name, c] : checks) {
      bool ok = c.compared > 0 && c.failed == 0;
      printf("  %-34s %s (%ld compared, %ld failed)\n", (name_ + "." + name).c_str(),
             ok ? "PASS" : "FAIL", c.compared, c.failed);
      if (ok) passed++; else failed++;
    }
    g_passed += passed;
    g_failed += failed;
  }

  void expect(const std::string& check, bool ok, const char* fmt, ...) __attribute__((format(printf, 4, 5))) {
    Check& c = checks[check];
    c.compared++;
    if (!ok) {
      c.failed++;
      if (c.shown < 6) {
        char buf[512];
        va_list ap;
        va_start(ap, fmt);
        vsnprintf(buf, sizeof buf, fmt, ap);
        va_end(ap);
        printf("    %s.%s: %s\n", name_.c_str(), check.c_str(), buf);
        c.shown++;
      }
    }
  }


  // state views for scenario hooks
  uint16_t core_m() const { return m_cur_; }
  int core_cycle() const { return cc_; }
  uint32_t read_pos(int i) const { return back_[i].r; }
  uint32_t write_pos(int i) const { return back_[i].w; }
  int state(int i) const { return back_[i].fresh ? (back_[i].st == kIdle ? kIdle : kAcquiring) : back_[i].st; }
  bool has_floor(int i) const { return back_[i].has_floor; }
  size_t pending(int i) const { return back_[i].pend.size(); }
  bool post_waits(int i) const {
    for (auto& p : post_queue_) if (p.i == i) return true;
    return false;
  }
  uint32_t floor_of(int i) const { return back_[i].floor; }
  long grants_held_over = 0;        // reads that waited in the request queue through a hold
  Vjustification_mapper* dut() { return dut_.get(); }
  const std::string& name() const { return name_; }

  // timestamper emulation
  struct TsState {
    int st = kIdle;
    uint8_t epoch = 0;
    uint32_t next_ts = 0;
    bool started = false;
  };
  TsState ts_[kServices];
  Word store_[kServices][32];
  std::set<std::pair<int, int>> bad_words_;   // (service, word) read as uncorrectable

  // The mapper learns the written end of a page from the store write strobe.
  // The model writes a container at once and strobes its last word, and a
  // post waits until the strobes queued before it have been driven.
  //
  // With a store lag the words of a container reach the store only that
  // many cycles after its strobe, and a read returns the store as it was in
  // the cycle of its grant. The store itself applies a write to every read
  // granted in a later cycle, which is a lag of 1.
  int store_lag = 0;
  void write_container(int i, uint32_t ts, uint8_t epoch) {
    strobe_queue_.push_back({i, ((ts + 112u) >> 3) & 1023u});
    std::vector<std::pair<int, Word>> words;
    for (int k = 0; k < 120; k += 8) {
      uint32_t p = ts + uint32_t(k);
      Word w;
      for (int b = 0; b < 8; b++) w.data |= uint64_t(pattern(cfg[i].seed, p + uint32_t(b))) << (8 * b);
      w.epoch = epoch & 15;
      w.lap = (p >> 8) & 31;
      w.bad = false;
      if (store_lag) words.push_back({int((p >> 3) & 31), w});
      else store_[i][(p >> 3) & 31] = w;
    }
    strobe_words_.push_back(words);
  }

  void post(int i, int kind, uint32_t ts, uint16_t frame) { post_queue_.push_back({i, kind, ts, frame}); }
  void note_epoch(int i, uint8_t value) { back_[i].epoch = value; }
  void post_now(int i, int kind, uint32_t ts, uint16_t frame) {
    auto* d = dut_.get();
    d->rel_valid = 1;
    d->rel_kind = uint8_t(kind);
    d->rel_index = uint8_t(i);
    d->rel_ts = ts;
    d->rel_frame = frame;
    back_post(i, kind, ts, frame);
  }
  // A post made during the sweep after the visit of its service is taken
  // by the reference after its sweep.
  void post_in_sweep(int i, int kind, uint32_t ts, uint16_t frame, bool seen) {
    auto* d = dut_.get();
    d->rel_valid = 1;
    d->rel_kind = uint8_t(kind);
    d->rel_index = uint8_t(i);
    d->rel_ts = ts;
    d->rel_frame = frame;
    if (seen) back_post(i, kind, ts, frame);
    else late_posts_.push_back({i, kind, ts, frame});
  }
  // A command captured during the sweep. The reference takes it before the
  // sweep when the visit of its service has not yet read the command, and
  // after the sweep otherwise.
  void capture_in_sweep(const Command& c, bool seen) {
    auto* d = dut_.get();
    d->cmd_c_valid = 1;
    d->cmd_c_op = uint8_t(c.op);
    d->cmd_c_service = uint16_t(c.service);
    d->cmd_c_fnom = c.fnom;
    d->cmd_c_frame = c.n0;
    if (seen) core_command(c);
    else late_commands_.push_back(c);
    loop_cmd_queue_.push_back(c);
  }
  long early_reads = 0;
  int watch_service = -1;
  uint32_t watch_from = 0, watch_to = 0;
  void epoch_write(int i, uint8_t value) { epoch_queue_.push_back({i, value}); }

  // resets
  void core_reset_at(uint16_t frame, int cycle, int length) { core_reset_plan_ = {frame, cycle, length}; }
  // The hold alone, as at the top level before the read reset follows the
  // frame in flight.
  void core_hold_at(uint16_t frame, int cycle, int length) {
    core_reset_plan_ = {frame, cycle, length};
    hold_only_plan_ = true;
  }
  size_t region_words(uint16_t n) const { return regions_[n & 1023].known ? regions_[n & 1023].seg.size() : 0; }
  void loop_reset_at(uint16_t frame, int cycle, int length) { loop_reset_plan_ = {frame, cycle, length}; }
  // The tick of the next frame at the given cycle, as after a tx reset. The
  // sweep is still busy, so the frame after it is not packed.
  void early_tick_at(uint16_t frame, int cycle) { early_plan_ = {frame, cycle}; }
  void check_early_tick();

  uint32_t last_reg_c[1024] = {};
  uint32_t last_reg_l[1024] = {};
  bool reg_c_seen[1024] = {};
  void read_core_register(uint32_t addr) { reg_c_queue_.push_back(addr); }
  void read_loop_register(uint32_t addr) { reg_l_queue_.push_back(addr); }

  uint16_t first_frame = 100;
  std::set<uint16_t> fallback_frames;    // frames whose counts may be base counts
  std::set<uint16_t> skip_region;        // frames whose region is not compared
  std::set<uint16_t> skip_desc;

 private:
  std::string name_;
  std::mt19937 rng_;
  std::unique_ptr<VerilatedContext> ctx_;
  std::unique_ptr<Vjustification_mapper> dut_;

  uint64_t now_ = 0;
  uint64_t next_core_ = kCoreHalf;
  uint64_t next_loop_ = kLoopHalf;
  bool core_clk_ = false;
  bool loop_clk_ = false;
  long core_cycles_ = 0;
  long loop_cycles_ = 0;

  // frame ticks
  uint16_t next_core_tick_ = 0;
  uint16_t next_loop_tick_ = 0;
  bool ticks_init_ = false;
  bool core_tick_now_ = false;
  bool loop_tick_now_ = false;
  uint16_t m_cur_ = 0;
  int cc_ = 0;
  bool core_frame_started_ = false;
  uint16_t l_cur_ = 0;
  int lc_ = 0;
  bool loop_frame_started_ = false;

  // resets
  std::tuple<uint16_t, int, int> core_reset_plan_{0, -1, 0};
  std::tuple<uint16_t, int, int> loop_reset_plan_{0, -1, 0};
  std::tuple<uint16_t, int> early_plan_{0, -1};
  bool early_done_ = false;
  uint16_t early_frame_ = 0;
  int early_sweep_cc_ = 0;      // cycle of the early frame that is cycle 145 of the frame before
  int early_words_ = 0;
  struct EarlyRead { int pass; int addr; uint64_t data; };
  std::vector<EarlyRead> early_reads_;
  bool core_rst_ = true;
  bool hold_only_plan_ = false;
  bool hold_only_ = false;
  bool released_hold_only_ = false;
  bool loop_rst_ = true;
  int core_rst_left_ = 0;
  int loop_rst_left_ = 0;

  // queues of harness actions
  std::deque<Command> cmd_queue_;
  struct PostReq { int i; int kind; uint32_t ts; uint16_t frame; };
  std::deque<PostReq> post_queue_;
  std::deque<std::pair<int, uint8_t>> epoch_queue_;
  std::deque<std::pair<int, uint32_t>> strobe_queue_;
  std::deque<std::vector<std::pair<int, Word>>> strobe_words_;
  struct Landing { long due; int i; std::vector<std::pair<int, Word>> words; };
  std::deque<Landing> landing_;
  std::deque<uint32_t> reg_c_queue_;
  std::deque<uint32_t> reg_l_queue_;
  std::deque<Command> loop_cmd_queue_;

  // read-back pipelines
  struct Pending { long due; int kind; uint32_t a; uint32_t b; };
  std::deque<Pending> core_reads_;
  struct Grant { long due; uint32_t addr; bool taken; Word word; };
  std::deque<Grant> grants_;
  bool grant_next_ = false;
  int held_over_left_ = 0;
  std::vector<PostReq> late_posts_;
  std::vector<Command> late_commands_;

  // ring windows of the last two sweeps, for the read window check
  struct WindowRead { int cycle; int i; int word; };
  std::vector<WindowRead> window_reads_;     // grants of this frame before its sweep reference
  bool window_ready_ = false;
  bool window_use_[kServices] = {};
  int window_old_[kServices] = {};
  int window_new_[kServices] = {};
  bool base_known_[kServices] = {};
  int base_word_[kServices] = {};
  bool bases_valid_ = false;
  uint16_t bases_frame_ = 0;
  long bases_cycle_ = 0;

  // collected outputs
  std::map<uint16_t, std::vector<std::pair<int, std::pair<int, int>>>> got_counts_;
  std::map<uint16_t, std::vector<Event>> got_events_;
  std::map<uint16_t, std::set<std::pair<int, uint32_t>>> got_traces_;
  std::vector<std::pair<int, int>> got_cnt_;   // service, amount during the sweep
  std::map<uint16_t, bool> got_ovr_;
  std::map<uint16_t, std::set<std::tuple<int, int, uint32_t>>> got_releases_;

  // LOOP ENGINE EMULATION AND FRONT REFERENCE
  struct LoopSvc {
    bool active = false;
    uint32_t fnom = 0;
    uint32_t base = 0;
    bool pend = false;
    Command cmd{};
  };
  LoopSvc loop_[kServices];
  struct FrontSvc {
    bool known = false;
    bool active = false;
    uint64_t sum = 0;
    int offset = 0;     // c - B + 1
  };
  FrontSvc front_[kServices];
  struct Bank {
    bool ok = false;
    uint16_t frame = 0;
    int total = 0, all = 0, below = 0;
  };
  Bank bank_[2];
  bool front_last_ok_ = false;
  uint16_t front_last_ = 0;
  int front_seen_ = 0;
  int share_l_cur_ = 33, share_l_next_ = 33;
  uint16_t share_l_frame_ = 0;
  bool share_l_pend_ = false;
  FrameCounts expected_[1024];
  int visit_next_ = 128;        // next index to visit in the current loop frame
  struct Visit { int i; uint32_t freq; uint32_t base; bool active; bool add; uint16_t frame; };
  Visit visit_now_{};

  // BACK REFERENCE
  struct BackSvc {
    int st = kIdle;
    uint32_t base = 0;
    uint32_t r = 0, w = 0;
    bool fresh = true;
    std::deque<Post> pend;
    bool hold = false;
    bool cmd_pend = false;
    Command cmd{};
    uint8_t epoch = 0;
    bool has_floor = false;   // start of the newest re-centering container
    uint32_t floor = 0;
  };
  BackSvc back_[kServices];
  int share_c_cur_ = 33, share_c_next_ = 33;
  uint16_t share_c_frame_ = 0;
  bool share_c_pend_ = false;
  Region regions_[1024];
  uint16_t desc_[2][kServices] = {};
  bool desc_known_[2] = {false, false};
  uint16_t desc_frame_[2] = {0, 0};
  bool swept_[1024] = {};

  void reset_inputs() {
    auto* d = dut_.get();
    d->core_clk = 0; d->loop_clk = 0; d->core_rst = 1; d->core_hold = 1; d->loop_rst = 1;
    d->loop_tick = 0; d->loop_frame = 0; d->vis_valid = 0; d->vis_index = 0; d->vis_frame = 0;
    d->vis_freq = 0; d->vis_base = 0; d->vis_active = 0; d->vis_add = 0;
    d->cmd_l_valid = 0; d->cmd_l_op = 0; d->cmd_l_service = 0; d->cmd_l_fnom = 0; d->cmd_l_profile = 0; d->cmd_l_frame = 0;
    d->reg_l_req = 0; d->reg_l_we = 0; d->reg_l_addr = 0; d->reg_l_wdata = 0;
    d->core_tick = 0; d->core_frame = 0;
    d->cmd_c_valid = 0; d->cmd_c_op = 0; d->cmd_c_service = 0; d->cmd_c_fnom = 0; d->cmd_c_profile = 0; d->cmd_c_frame = 0;
    d->setpoint = uint8_t(setpoint);
    d->reg_c_req = 0; d->reg_c_we = 0; d->reg_c_addr = 0; d->reg_c_wdata = 0;
    d->rpos_addr = 0; d->rel_valid = 0; d->rel_kind = 0; d->rel_index = 0; d->rel_ts = 0; d->rel_frame = 0;
    d->stw_en = 0; d->stw_addr = 0; d->stw_lap = 0;
    d->ev_ready = 1; d->str_gnt = 0; d->str_valid = 0; d->str_bad = 0;
    d->str_data = 0;
    d->fr_addr = 0; d->fr_buf = 0; d->desc_index = 0;
    d->eval();
  }

  uint64_t frame_time(uint16_t n) const { return 4000 + uint64_t(uint16_t(n - first_frame)) * kFrame; }

  void step() {
    uint64_t t = std::min(next_core_, next_loop_);
    now_ = t;
    ctx_->time(t);
    if (!ticks_init_) {
      next_core_tick_ = first_frame;
      next_loop_tick_ = first_frame;
      ticks_init_ = true;
    }
    bool core_edge = (next_core_ == t);
    bool loop_edge = (next_loop_ == t);
    if (core_edge) { core_clk_ = !core_clk_; next_core_ += kCoreHalf; }
    if (loop_edge) { loop_clk_ = !loop_clk_; next_loop_ += kLoopHalf; }
    dut_->core_clk = core_clk_;
    dut_->loop_clk = loop_clk_;
    dut_->eval();
    if (core_edge && core_clk_) after_core_edge();
    if (loop_edge && loop_clk_) after_loop_edge();
    dut_->eval();
  }

  // CORE DOMAIN
  void after_core_edge() {
    auto* d = dut_.get();
    core_cycles_++;
    bool ticked = core_tick_now_;
    if (ticked) {
      m_cur_ = d->core_frame;
      cc_ = 0;
      core_frame_started_ = true;
      window_reads_.clear();
      window_ready_ = false;
    } else {
      cc_++;
    }

    // pulses end
    d->core_tick = 0;
    d->cmd_c_valid = 0;
    d->rel_valid = 0;
    d->stw_en = 0;
    d->reg_c_req = 0;
    d->str_gnt = 0;
    d->str_valid = 0;
    d->str_bad = 0;

    // reset plan
    if (std::get<1>(core_reset_plan_) >= 0 && core_frame_started_ && m_cur_ == std::get<0>(core_reset_plan_) &&
        cc_ == std::get<1>(core_reset_plan_) && !core_rst_) {
      core_rst_ = true;
      core_rst_left_ = std::get<2>(core_reset_plan_);
      hold_only_ = hold_only_plan_;
      apply_core_reset();
      std::get<1>(core_reset_plan_) = -1;
    }
    if (core_cycles_ == 12 && core_rst_) core_rst_ = false;   // power-on reset release
    bool first_after = false;
    if (core_rst_ && core_rst_left_ > 0) {
      core_rst_left_--;
      if (core_rst_left_ == 0) {
        core_rst_ = false;
        first_after = true;
        released_hold_only_ = hold_only_;
        hold_only_ = false;
      }
    }
    d->core_rst = core_rst_ && !hold_only_;
    d->core_hold = core_rst_;   // no store clear behind the mapper here

    collect_core_outputs(ticked);

    if (core_frame_started_) {
      if (early_done_ && m_cur_ == early_frame_ && cc_ == early_sweep_cc_) reference_sweep(uint16_t(m_cur_ - 1));
      if (cc_ == 145) {
        reference_sweep(m_cur_);
        note_windows(m_cur_);
        for (const PostReq& p : late_posts_) back_post(p.i, p.kind, p.ts, p.frame);
        late_posts_.clear();
        for (const Command& c : late_commands_) core_command(c);
        late_commands_.clear();
      }
      drive_core(first_after);
    }

    // frame tick for the next edge
    core_tick_now_ = false;
    uint64_t next_edge = now_ + 2 * kCoreHalf;
    if (std::get<1>(early_plan_) >= 0 && core_frame_started_ && !core_rst_ &&
        m_cur_ == std::get<0>(early_plan_) && cc_ == std::get<1>(early_plan_)) {
      early_frame_ = next_core_tick_;
      early_sweep_cc_ = 145 - cc_ - 1;
      early_words_ = 4 + share_c_cur_;
      early_done_ = true;
      std::get<1>(early_plan_) = -1;
      sweep_skip_.insert(early_frame_);
      skip_region.insert(early_frame_);
      skip_region.insert(uint16_t(early_frame_ + 1));
      skip_desc.insert(uint16_t(early_frame_ + 1));
      d->core_tick = 1;
      d->core_frame = next_core_tick_;
      core_tick_now_ = true;
      next_core_tick_++;
    } else if (next_edge >= frame_time(next_core_tick_) + 60) {
      d->core_tick = 1;
      d->core_frame = next_core_tick_;
      core_tick_now_ = true;
      if (core_rst_) sweep_skip_.insert(next_core_tick_);
      next_core_tick_++;
    }
  }

  void apply_core_reset() {
    if (cc_ < 145) sweep_skip_.insert(m_cur_);
    for (int i = 0; i < kServices; i++) {
      BackSvc& b = back_[i];
      b.fresh = true;
      b.pend.clear();
      b.hold = false;
      b.epoch = 0;
      ts_[i].epoch = 0;
      if (ts_[i].st != kIdle) ts_[i].st = kAcquiring;
    }
    post_queue_.clear();
    epoch_queue_.clear();
    core_reads_.clear();
    grants_.clear();
    window_reads_.clear();
    window_ready_ = false;
    bases_valid_ = false;
    desc_known_[0] = desc_known_[1] = false;
    for (uint16_t k = 0; k < 5; k++) fallback_frames.insert(uint16_t(m_cur_ + k));
    skip_region.insert(m_cur_);
    skip_desc.insert(m_cur_);
    skip_desc.insert(uint16_t(m_cur_ + 1));
    got_cnt_.clear();
    got_counts_.erase(uint16_t(m_cur_ + 1));
  }

  void collect_core_outputs(bool ticked) {
    auto* d = dut_.get();
    (void)ticked;
    if (d->core_rst) return;
    if (d->trc_cnt_valid) got_counts_[d->trc_cnt_frame].push_back({d->trc_cnt_index, {d->trc_cnt_code, d->trc_cnt_count}});
    if (d->trc_rep_valid) got_traces_[d->trc_rep_frame].insert({d->trc_rep_index, d->trc_rep_pos});
    if (d->trc_ovr_valid) got_ovr_[d->trc_ovr_frame] = d->trc_ovr_flag;
    if (d->trc_rel_valid) got_releases_[d->trc_rel_frame].insert({d->trc_rel_index, d->trc_rel_kind, d->trc_rel_ts});
    if (d->cnt_valid) {
      expect("counter_events", d->cnt_id == 5 && (d->cnt_service >> 7) == 0, "id %d service %d", d->cnt_id, d->cnt_service);
      got_cnt_.push_back({d->cnt_service & 127, d->cnt_amount});
    }
    if (d->ev_valid && d->ev_ready)
      got_events_[d->ev_frame].push_back({d->ev_kind, d->ev_index, int32_t(d->ev_error), d->ev_frame});

    // store read data
    while (!grants_.empty() && grants_.front().due == core_cycles_) {
      uint32_t a = grants_.front().addr;
      int i = (a >> 5) & 127;
      int w = a & 31;
      const Word& word = grants_.front().taken ? grants_.front().word : store_[i][w];
      d->str_valid = 1;
      d->str_data = word.data;
      d->str_bad = word.bad || bad_words_.count({i, w});
      grants_.pop_front();
    }

    // register and table read-backs
    for (auto it = core_reads_.begin(); it != core_reads_.end();) {
      if (it->due == core_cycles_) {
        Pending p = *it;
        it = core_reads_.erase(it);
        check_read(p);
      } else {
        ++it;
      }
    }
  }

  void check_read(const Pending& p) {
    auto* d = dut_.get();
    switch (p.kind) {
      case 0:   // rpos
        expect(p.b == 0xFFFFFFFFu ? "reset_first_cycle" : "positions", d->rpos_data == (p.b == 0xFFFFFFFFu ? 0 : p.b),
               "frame %u service %u R %08x expected %08x", m_cur_, p.a, d->rpos_data, p.b == 0xFFFFFFFFu ? 0 : p.b);
        break;
      case 1:   // descriptor
        expect(p.b >> 16 ? "reset_first_cycle" : "descriptors", d->desc_data == (p.b & 0xFFFF),
               "frame %u service %u desc %04x expected %04x", m_cur_, p.a, d->desc_data, p.b & 0xFFFF);
        break;
      case 2: { // region word; a = {frame, addr}, b unused
        uint16_t n = uint16_t(p.a >> 8);
        int addr = p.a & 255;
        const Region& r = regions_[n & 1023];
        uint64_t got = d->fr_data;
        uint64_t want;
        if (r.idle || p.b) want = addr < 4 ? 0x5555555555555555ull : 0;
        else if (addr < 4) want = r.jc[addr];
        else want = (addr - 4 < int(r.seg.size())) ? r.seg[addr - 4] : 0;
        expect(p.b ? "reset_first_cycle" : "region", got == want,
               "frame %u word %d got %016llx expected %016llx", n, addr, (unsigned long long)got,
               (unsigned long long)want);
        break;
      }
      case 4: { // base checksum of frame a
        const Region& r = regions_[p.a & 1023];
        int want = r.idle ? 0 : r.bsum;
        expect("base_checksum", d->bsum == want, "frame %u bsum %d expected %d", p.a, d->bsum, want);
        break;
      }
      case 5:   // region word of the early frame; a = {pass, addr}
        early_reads_.push_back({int(p.a >> 8), int(p.a & 255), d->fr_data});
        break;
      case 3:   // core register
        expect(p.b ? "reset_first_cycle" : "registers", d->reg_c_ack == 1, "core register %u not acknowledged", p.a);
        if (p.b) expect("reset_first_cycle", d->reg_c_rdata == 0x4A4D0000u, "core register id %08x", d->reg_c_rdata);
        last_reg_c[p.a & 1023] = d->reg_c_rdata;
        reg_c_seen[p.a & 1023] = true;
        break;
      default:
        break;
    }
  }

  void drive_core(bool first_after) {
    auto* d = dut_.get();
    uint16_t m = m_cur_;

    // store write strobes, one per cycle
    while (!landing_.empty() && landing_.front().due <= core_cycles_) {
      for (auto& [slot, w] : landing_.front().words) store_[landing_.front().i][slot] = w;
      landing_.pop_front();
    }
    if (!core_rst_ && !strobe_queue_.empty()) {
      auto [i, word] = strobe_queue_.front();
      strobe_queue_.pop_front();
      if (!strobe_words_.front().empty()) landing_.push_back({core_cycles_ + store_lag, i, strobe_words_.front()});
      strobe_words_.pop_front();
      d->stw_en = 1;
      d->stw_addr = uint16_t((i << 5) | int(word & 31));
      d->stw_lap = uint8_t(word >> 5);
    }

    if (first_after) {
      // every port used in the first cycle out of reset
      uint32_t probe = 5;
      d->rpos_addr = probe;
      core_reads_.push_back({core_cycles_ + 1, 0, probe, 0xFFFFFFFFu});
      // The read side keeps its state through the hold alone.
      if (!released_hold_only_) {
        d->desc_index = uint8_t(probe);
        core_reads_.push_back({core_cycles_ + 1, 1, probe, 0x10000u});
        d->fr_addr = 2;
        d->fr_buf = uint8_t(m & 1);
        core_reads_.push_back({core_cycles_ + 2, 2, (uint32_t(uint16_t(m)) << 8) | 2u, 1});
      }
      d->reg_c_req = 1;
      d->reg_c_we = 0;
      d->reg_c_addr = 0;
      core_reads_.push_back({core_cycles_ + 1, 3, 0, 1});
      if (on_core) on_core(*this, m, -1);
      return;
    }

    // The early frame is read once from cycle 10 and again from cycle 200,
    // and compared with its reference after the cut sweep has been
    // modelled.
    if (early_done_ && m == early_frame_) {
      for (int pass = 0; pass < 2; pass++) {
        int addr = cc_ - (pass ? 200 : 10);
        if (addr >= 0 && addr < early_words_) {
          d->fr_addr = uint8_t(addr);
          d->fr_buf = uint8_t(m & 1);
          core_reads_.push_back({core_cycles_ + 2, 5, uint32_t((pass << 8) | addr), 0});
        }
      }
    }

    // framer reads frame m during core frame m
    const Region& r = regions_[m & 1023];
    if (r.known && !skip_region.count(m) && cc_ == 8) {
      d->fr_buf = uint8_t(m & 1);
      core_reads_.push_back({core_cycles_ + 3, 4, uint32_t(m), 0});
    }
    int words = 4 + (r.known ? (r.idle ? 8 : r.share) : 0);
    if (r.known && !skip_region.count(m) && cc_ >= 10 && cc_ < 10 + words) {
      int addr = cc_ - 10;
      d->fr_addr = uint8_t(addr);
      d->fr_buf = uint8_t(m & 1);
      core_reads_.push_back({core_cycles_ + 2, 2, (uint32_t(m) << 8) | uint32_t(addr), 0});
    }

    // descriptors of frame m
    int parity = m & 1;
    if (desc_known_[parity] && desc_frame_[parity] == m && !skip_desc.count(m) && cc_ >= 4 && cc_ < 4 + kServices) {
      int i = m & (kServices - 1);
      d->desc_index = uint8_t(i);
      core_reads_.push_back({core_cycles_ + 1, 1, uint32_t(i), desc_[parity][i]});
    }

    // positions after this frame's sweep
    if (swept_[m & 1023] && cc_ >= 150 && cc_ < 198) {
      int i = int((uint32_t(m) * 48 + uint32_t(cc_ - 150)) % kServices);
      d->rpos_addr = uint8_t(i);
      core_reads_.push_back({core_cycles_ + 1, 0, uint32_t(i), back_[i].fresh ? 0u : back_[i].r});
    }

    // register reads
    if (!reg_c_queue_.empty() && cc_ >= 150 && (cc_ & 7) == 0) {
      uint32_t a = reg_c_queue_.front();
      reg_c_queue_.pop_front();
      d->reg_c_req = 1;
      d->reg_c_we = 0;
      d->reg_c_addr = uint16_t(a);
      core_reads_.push_back({core_cycles_ + 1, 3, a, 0});
    }

    if (cc_ >= 150 && on_core) on_core(*this, m, cc_);
    if (on_cycle) on_cycle(*this, m, cc_);

    // commands, posts and epochs after the sweep
    if (auto_containers && cc_ == 150) feed_containers(m);
    if (cc_ >= 151 && cc_ < 199) {
      if (!cmd_queue_.empty()) {
        Command c = cmd_queue_.front();
        cmd_queue_.pop_front();
        d->cmd_c_valid = 1;
        d->cmd_c_op = uint8_t(c.op);
        d->cmd_c_service = uint16_t(c.service);
        d->cmd_c_fnom = c.fnom;
        d->cmd_c_frame = c.n0;
        core_command(c);
        loop_cmd_queue_.push_back(c);
      } else if (!epoch_queue_.empty()) {
        // the epoch of the reference model moves at the acceptance
        auto [i, v] = epoch_queue_.front();
        epoch_queue_.pop_front();
        back_[i].epoch = v;
      } else if (!post_queue_.empty() && strobe_queue_.empty()) {
        PostReq p = post_queue_.front();
        post_queue_.pop_front();
        d->rel_valid = 1;
        d->rel_kind = uint8_t(p.kind);
        d->rel_index = uint8_t(p.i);
        d->rel_ts = p.ts;
        d->rel_frame = p.frame;
        back_post(p.i, p.kind, p.ts, p.frame);
      }
    }

    // store read grants, registered as in the store: a grant decided in this
    // cycle is shown in the next one and pops the head then. The mapper
    // counts as requesting in the cycle of a grant only with a second entry.
    if (grant_next_ && !d->core_rst) {
      d->str_gnt = 1;
      if (!d->core_hold) expect("store_grant", d->str_req, "grant shown with an empty request queue");
    }
    bool asking = d->str_gnt ? d->str_more : d->str_req;
    grant_next_ = asking && !d->core_rst && !grant_hold && (!sparse_grant || core_cycles_ % sparse_grant == 0);
    if (grant_hold) held_over_left_ = 3;
    if (d->str_gnt && d->str_req) {
      grants_.push_back({core_cycles_ + 5, d->str_addr, store_lag != 0,
                         store_[(d->str_addr >> 5) & 127][d->str_addr & 31]});
      uint32_t a = d->str_addr;
      WindowRead read{cc_, int((a >> 5) & 127), int(a & 31)};
      // The request queue's three reads were issued before the hold ended,
      // so the window bound, which counts grants from the commit, does not
      // apply to them.
      if (held_over_left_ > 0) {
        held_over_left_--;
        grants_held_over++;
      } else if (window_ready_) {
        check_window_read(read);
      } else {
        window_reads_.push_back(read);
      }
      if (watch_service >= 0 && int((a >> 5) & 127) == watch_service) {
        const Word& word = store_[watch_service][a & 31];
        uint32_t p = watch_from;
        for (; int32_t(p - watch_to) < 0; p += 8) {
          if (((p >> 3) & 31) == (a & 31) && word.lap != ((p >> 8) & 31)) early_reads++;
        }
      }
    }
  }

  // timestamper emulation: keeps the fill near the setpoint
  void feed_containers(uint16_t m) {
    int sent = 0;
    for (int k = 0; k < kServices && sent < containers_per_frame; k++) {
      int i = int((uint32_t(m) * 37 + uint32_t(k)) % kServices);
      TsState& t = ts_[i];
      BackSvc& b = back_[i];
      if (!cfg[i].feed || t.st == kIdle || b.fresh || state(i) == kIdle) continue;
      uint32_t r = b.r;
      if (t.st == kAcquiring || t.st == kHoldover) {
        if (has_pending(i)) continue;
        uint32_t ts = (r + 512) & ~7u;
        t.epoch = uint8_t((t.epoch + 1) & 15);
        epoch_queue_.push_back({i, t.epoch});
        write_container(i, ts, t.epoch);
        uint16_t due = uint16_t(m + cfg[i].delay);
        if (release_align) due = uint16_t((due + release_align - 1) / release_align * release_align);
        post_queue_.push_back({i, 1, ts, due});
        t.next_ts = ts + 120;
        t.st = kActive;
        sent++;
      } else {
        int32_t ahead = int32_t(t.next_ts + 120 - r);
        if (ahead <= setpoint + 40) {
          write_container(i, t.next_ts, t.epoch);
          post_queue_.push_back({i, 0, t.next_ts, uint16_t(m + cfg[i].delay)});
          t.next_ts += 120;
          sent++;
        }
      }
    }
  }

  bool has_pending(int i) const {
    if (!back_[i].pend.empty()) return true;
    for (auto& p : post_queue_) if (p.i == i) return true;
    return false;
  }

  // BACK REFERENCE
  void core_command(const Command& c) {
    if (c.op == kShare) {
      if ((c.service & 3) == 0) {
        share_c_next_ = int(c.fnom & 255);
        share_c_frame_ = c.n0;
        share_c_pend_ = true;
      }
      return;
    }
    if ((c.service >> 7) != 0) return;
    BackSvc& b = back_[c.service & 127];
    b.cmd_pend = true;
    b.cmd = c;
  }

  void back_post(int i, int kind, uint32_t ts, uint16_t frame) {
    BackSvc& b = back_[i];
    if (kind == 2) {
      b.hold = true;
      for (auto& p : b.pend) if (p.kind == 0) p.kind = 3;
      return;
    }
    if (b.pend.size() >= 2) {
      Post& tail = b.pend.back();
      int k = tail.kind == 1 ? 1 : kind;
      tail = {ts, frame, k};
    } else {
      b.pend.push_back({ts, frame, kind});
    }
  }

  std::set<uint16_t> sweep_skip_;

  // READ WINDOW
  // Every read of a service lies in the four ring words from the base that
  // its latest commit wrote (doc/spec.rst, State that is kept twice and
  // Memories). An entry whose service is committed while it waits or issues
  // is dropped (doc/spec.rst, Fetch), so only reads issued up to the commit
  // may still use the old base, and those leave the request queue within
  // three grants.
  //
  // Index i is committed in V4 in cycle i + 9 of its frame, after three
  // look-ahead cycles and P0 to V3 (doc/spec.rst, Sweep). A read issued then
  // is at most third in the request queue and is granted by cycle
  // i + 10 + 3g when a grant is decided every g cycles. Frames with no sweep,
  // an early tick or a reset in between, and fresh services are not checked.
  void note_windows(uint16_t m) {
    bool chained = bases_valid_ && bases_frame_ == uint16_t(m - 1) && core_cycles_ - bases_cycle_ == 200;
    bool swept = swept_[m & 1023];
    for (int i = 0; i < kServices; i++) {
      bool known = swept && !back_[i].fresh;
      window_use_[i] = chained && base_known_[i] && known;
      window_old_[i] = base_word_[i];
      window_new_[i] = int((back_[i].r >> 3) & 31);
      base_known_[i] = known;
      base_word_[i] = window_new_[i];
    }
    bases_valid_ = swept;
    bases_frame_ = m;
    bases_cycle_ = core_cycles_;
    window_ready_ = chained;
    if (window_ready_)
      for (const WindowRead& read : window_reads_) check_window_read(read);
    window_reads_.clear();
  }

  void check_window_read(const WindowRead& read) {
    if (!window_use_[read.i]) return;
    int commit = read.i + 9;
    int last_old = commit + 1 + 3 * (sparse_grant ? sparse_grant : 1);
    bool in_old = ((read.word - window_old_[read.i]) & 31) < 4;
    bool in_new = ((read.word - window_new_[read.i]) & 31) < 4;
    bool ok = (in_old && read.cycle <= last_old) || (in_new && read.cycle > commit);
    expect("read_window", ok, "frame %u cycle %d service %d word %d, ring base %d before the commit in cycle %d, %d after",
           m_cur_, read.cycle, read.i, read.word, window_old_[read.i], commit, window_new_[read.i]);
  }

  void reference_sweep(uint16_t m) {
    uint16_t n = uint16_t(m + 1);
    if (core_rst_ || sweep_skip_.count(m)) {
      // no sweep ran in this frame, so the framer sees an idle region
      Region& idle = regions_[n & 1023];
      idle = Region();
      idle.known = true;
      idle.idle = true;
      swept_[m & 1023] = false;
      got_counts_.erase(n);
      got_cnt_.clear();
      got_events_.erase(m);
      return;
    }
    swept_[m & 1023] = true;
    swept_[n & 1023] = false;

    if (share_c_pend_ && later_or_same(n, share_c_frame_)) {
      share_c_cur_ = share_c_next_;
      share_c_pend_ = false;
    }
    int share = share_c_cur_;

    Region& reg = regions_[n & 1023];
    reg = Region();
    reg.known = true;
    reg.share = share;
    std::vector<uint8_t> stream;
    std::vector<Event> events;
    std::set<std::pair<int, uint32_t>> traces;
    std::set<std::tuple<int, int, uint32_t>> releases;
    std::vector<std::pair<int, int>> cnts;
    int bsum = 0;

    auto got = got_counts_.find(n);
    std::map<int, std::pair<int, int>> dut_counts;
    if (got != got_counts_.end()) for (auto& e : got->second) dut_counts[e.first] = e.second;
    const FrameCounts& fc = expected_[n & 1023];
    bool front_overrun = fc.known && fc.frame == n && fc.overrun;
    bool frame_complete = fc.known && fc.frame == n && fc.arrived == kServices;
    int used_counts = 0, used_base = 0;

    for (int i = 0; i < kServices; i++) {
      BackSvc& b = back_[i];
      int st = b.fresh ? (b.st == kIdle ? kIdle : kAcquiring) : b.st;
      uint32_t r = b.fresh ? 0 : b.r;
      uint32_t w = b.fresh ? 0 : b.w;
      bool clear = false;
      if (b.cmd_pend && later_or_same(n, b.cmd.n0)) {
        if (b.cmd.op == kAdd) { st = kAcquiring; b.base = base_of(b.cmd.fnom); r = 0; w = 0; clear = true; b.has_floor = false; }
        if (b.cmd.op == kDelete) { st = kIdle; b.base = 0; clear = true; }
        if (b.cmd.op == kRerate) { b.base = base_of(b.cmd.fnom); }
        b.cmd_pend = false;
      }
      if (b.fresh) b.has_floor = false;
      b.fresh = false;
      bool live = st != kIdle && !clear;
      if (!live) { b.pend.clear(); b.hold = false; }

      bool due = false;
      if (live && !b.pend.empty()) {
        due = b.pend.size() >= 2 || b.pend.front().kind == 3 || later_or_same(m, b.pend.front().frame);
      }
      bool release_event = false;
      if (due) {
        Post p = b.pend.front();
        b.pend.pop_front();
        releases.insert({i, p.kind, p.ts});
        if (p.kind == 3) quiet_releases++;
        release_event = p.kind != 3;
        if (p.kind == 3) {
          w = p.ts + 120;
        } else if (p.kind == 1) {
          r = p.ts + 120 - uint32_t(setpoint);
          w = p.ts + 120;
          b.has_floor = true;
          b.floor = p.ts;
          st = kActive;
          events.push_back({1, i, 0, m});
        } else {
          int32_t fill = int32_t(p.ts + 120 - r);
          events.push_back({0, i, sat16(int64_t(fill) - setpoint), m});
          w = p.ts + 120;
        }
      }
      if (!release_event && live && b.hold) {
        b.hold = false;
        st = kHoldover;
        events.push_back({2, i, 0, m});
      }

      // count
      int code = 1, count = 0;
      if (st != kIdle) {
        bool have = frame_complete && fc.e[i].valid;
        int base_code = b.base ? 0 : 1;
        int base_count = b.base ? int(b.base) - 1 : 0;
        int want_code = have ? fc.e[i].code : base_code;
        int want_count = have ? fc.e[i].count : base_count;
        auto it = dut_counts.find(i);
        if (it != dut_counts.end() && fallback_frames.count(n) &&
            it->second.first == base_code && it->second.second == base_count) {
          want_code = base_code;
          want_count = base_count;
        }
        code = want_code;
        count = want_count;
      }
      if (st != kIdle && fc.known && fc.frame == n && fc.e[i].valid) {
        // a count equal to the base count tells neither way
        auto got = dut_counts.find(i);
        bool is_base = got != dut_counts.end() && got->second.first == (b.base ? 0 : 1) &&
                       got->second.second == (b.base ? int(b.base) - 1 : 0);
        bool is_entry = got != dut_counts.end() && got->second.first == fc.e[i].code &&
                        got->second.second == fc.e[i].count;
        if (is_base && !is_entry) used_base++;
        if (is_entry && !is_base) used_counts++;
      }
      auto it = dut_counts.find(i);
      expect("counts", it != dut_counts.end() && it->second.first == code && it->second.second == count,
             "frame %u service %d code/count %d/%d expected %d/%d", n, i,
             it == dut_counts.end() ? -1 : it->second.first, it == dut_counts.end() ? -1 : it->second.second,
             code, count);

      // bytes; none is valid while a re-centering release is still pending,
      // because its container may have overwritten the window
      bool recenter_pending = false;
      for (const Post& p : b.pend) recenter_pending = recenter_pending || p.kind == 1;
      int replaced = 0;
      std::set<int> traced_words;
      for (int t = 0; t < count; t++) {
        uint32_t p = r + uint32_t(t);
        uint8_t byte = 0xFF;
        bool rep = true;
        if (int32_t(p - w) < 0) {
          const Word& word = store_[i][(p >> 3) & 31];
          bool bad = word.bad || bad_words_.count({i, int((p >> 3) & 31)});
          bool below_floor = b.has_floor && int32_t(p - b.floor) < 0;
          if (word.epoch == b.epoch && word.lap == ((p >> 8) & 31) && !bad && !below_floor && !recenter_pending) {
            byte = uint8_t(word.data >> (8 * (p & 7)));
            rep = false;
          } else if (!traced_words.count(int(p >> 3))) {
            traced_words.insert(int(p >> 3));
            traces.insert({i, p});
          }
        }
        if (rep) replaced++;
        stream.push_back(byte);
      }
      if (replaced) cnts.push_back({i, replaced});

      r += uint32_t(count);
      if (int32_t(r - w) > 0) w = r;
      b.r = r;
      b.w = w;
      b.st = st;
      reg.jc[i >> 5] |= uint64_t(code) << (2 * (i & 31));
      bsum += int(b.base);

      // descriptor of frame n
      bool announce = false;
      uint32_t bnext = b.base;
      // A command that changes neither B nor the state is not announced. The
      // cancel of a pending add, delete or re-rate is always one of these.
      bool no_change = (b.cmd.op == kDelete && st == kIdle) ||
                       (b.cmd.op == kRerate && base_of(b.cmd.fnom) == b.base);
      if (b.cmd_pend && !no_change) {
        int16_t ahead = int16_t(uint16_t(b.cmd.n0 - n));
        if (ahead >= 1 && ahead <= 512) {
          announce = true;
          bnext = b.cmd.op == kDelete ? 0 : base_of(b.cmd.fnom);
        }
      }
      desc_[n & 1][i] = uint16_t((announce ? 1 << 12 : 0) | (st << 10) | (bnext << 5) | b.base);
    }
    expect("whole_frame_counts", used_counts == 0 || used_base == 0,
           "frame %u mixes %d counts with %d base counts", n, used_counts, used_base);
    desc_known_[n & 1] = true;
    desc_frame_[n & 1] = n;

    // segment
    bool overrun = int(stream.size()) > 8 * share;
    stream.resize(size_t(8 * share), 0);
    reg.seg.assign(size_t(share), 0);
    for (size_t k = 0; k < stream.size(); k++) reg.seg[k >> 3] |= uint64_t(stream[k]) << (8 * (k & 7));
    reg.overrun = overrun || front_overrun;
    reg.bsum = bsum & 127;

    // compare what the sweep produced
    std::sort(events.begin(), events.end());
    auto ge = got_events_[m];
    std::sort(ge.begin(), ge.end());
    expect("events", ge == events, "frame %u: %zu events, expected %zu%s", m, ge.size(), events.size(),
           describe_events(ge, events).c_str());
    got_events_.erase(m);

    expect("release_trace", got_releases_[m] == releases, "frame %u: %zu releases traced, expected %zu", m,
           got_releases_[m].size(), releases.size());
    got_releases_.erase(m);

    expect("counter_events", got_cnt_ == cnts, "frame %u: %zu replaced-byte events, expected %zu%s", n,
           got_cnt_.size(), cnts.size(), describe_cnts(got_cnt_, cnts).c_str());
    got_cnt_.clear();

    pending_traces_[n] = traces;
    check_traces(uint16_t(n - 1));
    got_counts_.erase(n);
  }


  std::map<uint16_t, std::set<std::pair<int, uint32_t>>> pending_traces_;

 public:
  void check_traces(uint16_t n) {
    auto it = pending_traces_.find(n);
    if (it == pending_traces_.end()) return;
    auto& got = got_traces_[n];
    expect("replacement_trace", got == it->second, "frame %u: %zu traced words, expected %zu", n, got.size(),
           it->second.size());
    if (g_verbose && got != it->second) {
      for (auto& g : got) {
        if (it->second.count(g)) continue;
        const BackSvc& bs = back_[g.first];
        const Word& wd = store_[g.first][(g.second >> 3) & 31];
        printf("      got %d %08x  (R %08x W %08x st %d epoch %d, word epoch %d lap %d)\n", g.first, g.second, bs.r,
               bs.w, bs.st, bs.epoch, wd.epoch, wd.lap);
      }
      for (auto& g : it->second) if (!got.count(g)) printf("      exp %d %08x\n", g.first, g.second);
    }
    total_traces += long(got.size());
    if (int16_t(uint16_t(n - trace_count_from)) >= 0)
      for (auto& g : got) traced_by_service[g.first]++;
    pending_traces_.erase(it);
    got_traces_.erase(n);
    auto ov = got_ovr_.find(n);
    const Region& r = regions_[n & 1023];
    expect("overrun_flag", ov != got_ovr_.end() && ov->second == r.overrun, "frame %u overrun %d expected %d", n,
           ov == got_ovr_.end() ? -1 : ov->second, r.overrun);
    if (r.overrun) overrun_frames++;
    if (ov != got_ovr_.end()) got_ovr_.erase(ov);
  }
  long total_traces = 0;
  long quiet_releases = 0;
  uint16_t trace_count_from = 0;
  long traced_by_service[kServices] = {};
  long overrun_frames = 0;
  long deferrals = 0;

 private:
  static std::string describe_events(const std::vector<Event>& got, const std::vector<Event>& want) {
    std::string s;
    char buf[96];
    for (size_t k = 0; k < std::max(got.size(), want.size()) && k < 3; k++) {
      if (k < got.size() && k < want.size() && got[k] == want[k]) continue;
      snprintf(buf, sizeof buf, " [got %d/%d/%d exp %d/%d/%d]", k < got.size() ? got[k].kind : -1,
               k < got.size() ? got[k].index : -1, k < got.size() ? got[k].error : 0,
               k < want.size() ? want[k].kind : -1, k < want.size() ? want[k].index : -1,
               k < want.size() ? want[k].error : 0);
      s += buf;
    }
    return s;
  }
  static std::string describe_cnts(const std::vector<std::pair<int, int>>& got,
                                   const std::vector<std::pair<int, int>>& want) {
    std::string s;
    char buf[64];
    for (size_t k = 0; k < std::max(got.size(), want.size()); k++) {
      bool same = k < got.size() && k < want.size() && got[k] == want[k];
      if (same) continue;
      snprintf(buf, sizeof buf, " [got %d:%d exp %d:%d]", k < got.size() ? got[k].first : -1,
               k < got.size() ? got[k].second : -1, k < want.size() ? want[k].first : -1,
               k < want.size() ? want[k].second : -1);
      s += buf;
      break;
    }
    return s;
  }

  // LOOP DOMAIN
  void after_loop_edge() {
    auto* d = dut_.get();
    loop_cycles_++;
    bool ticked = loop_tick_now_;
    if (ticked) {
      l_cur_ = d->loop_frame;
      lc_ = 0;
      loop_frame_started_ = true;
    } else {
      lc_++;
    }
    d->loop_tick = 0;
    d->vis_valid = 0;
    d->cmd_l_valid = 0;
    d->reg_l_req = 0;

    if (std::get<1>(loop_reset_plan_) >= 0 && loop_frame_started_ && l_cur_ == std::get<0>(loop_reset_plan_) &&
        lc_ == std::get<1>(loop_reset_plan_) && !loop_rst_) {
      loop_rst_ = true;
      loop_rst_left_ = std::get<2>(loop_reset_plan_);
      std::get<1>(loop_reset_plan_) = -1;
      apply_loop_reset();
    }
    if (loop_cycles_ == 10 && loop_rst_) loop_rst_ = false;
    bool first_after = false;
    if (loop_rst_ && loop_rst_left_ > 0) {
      loop_rst_left_--;
      if (loop_rst_left_ == 0) { loop_rst_ = false; first_after = true; }
    }
    d->loop_rst = loop_rst_;

    if (d->reg_l_ack && !loop_rst_) loop_ack_seen_ = true;
    if (loop_ack_check_ > 0) {
      loop_ack_check_--;
      if (loop_ack_seen_) {
        expect("reset_first_cycle", d->reg_l_rdata == 0x4A4D0000u, "loop register id %08x", d->reg_l_rdata);
        loop_ack_check_ = 0;
      } else if (loop_ack_check_ == 0) {
        expect("reset_first_cycle", false, "loop register not acknowledged");
      }
    }

    if (ticked) loop_frame_begin(l_cur_);

    if (loop_frame_started_ && !loop_rst_) {
      if (first_after) {
        d->reg_l_req = 1;
        d->reg_l_we = 0;
        d->reg_l_addr = 0;
        loop_ack_seen_ = false;
        loop_ack_check_ = 4;
      }
      drive_visit(first_after);
      if (!loop_cmd_queue_.empty()) {
        Command c = loop_cmd_queue_.front();
        loop_cmd_queue_.pop_front();
        d->cmd_l_valid = 1;
        d->cmd_l_op = uint8_t(c.op);
        d->cmd_l_service = uint16_t(c.service);
        d->cmd_l_fnom = c.fnom;
        d->cmd_l_frame = c.n0;
        loop_command(c);
      }
      if (on_loop) on_loop(*this, l_cur_, lc_);
    }

    loop_tick_now_ = false;
    uint64_t next_edge = now_ + 2 * kLoopHalf;
    if (int64_t(next_edge) >= int64_t(frame_time(next_loop_tick_)) + 75 + loop_shift) {
      d->loop_tick = 1;
      d->loop_frame = next_loop_tick_;
      loop_tick_now_ = true;
      next_loop_tick_++;
    }
  }
  bool loop_ack_seen_ = false;
  int loop_ack_check_ = 0;

  void apply_loop_reset() {
    for (int i = 0; i < kServices; i++) front_[i].known = false;
    bank_[0].ok = bank_[1].ok = false;
    front_last_ok_ = false;
    for (uint16_t k = 0; k < 5; k++) fallback_frames.insert(uint16_t(l_cur_ + k));
  }

  void loop_command(const Command& c) {
    if (c.op == kShare) {
      if ((c.service & 3) == 0) {
        share_l_next_ = int(c.fnom & 255);
        share_l_frame_ = c.n0;
        share_l_pend_ = true;
      }
      return;
    }
    if ((c.service >> 7) != 0) return;
    LoopSvc& s = loop_[c.service & 127];
    s.pend = true;
    s.cmd = c;
  }

  void loop_frame_begin(uint16_t l) {
    visit_next_ = 0;
    visit_frame_ = l;
  }
  uint16_t visit_frame_ = 0;

  void drive_visit(bool first_after) {
    auto* d = dut_.get();
    int start = visit_start;
    if (!first_after && (lc_ < start || visit_next_ >= kServices)) return;
    if (visit_next_ >= kServices) return;
    int i = visit_next_++;
    uint16_t l = visit_frame_;
    LoopSvc& s = loop_[i];
    bool add = false;
    if (s.pend && later_or_same(uint16_t(l + 3), s.cmd.n0)) {
      if (s.cmd.op == kAdd) { s.active = true; s.fnom = s.cmd.fnom; s.base = base_of(s.cmd.fnom); add = true; }
      if (s.cmd.op == kDelete) { s.active = false; s.base = 0; }
      if (s.cmd.op == kRerate) { s.fnom = s.cmd.fnom; s.base = base_of(s.cmd.fnom); }
      s.pend = false;
    }
    uint32_t freq = 0;
    if (s.active) {
      uint32_t span = s.fnom >> 9;
      if (jitter && span) {
        freq = s.fnom - span + uint32_t(rng_() % (2 * uint64_t(span) + 1));
      } else {
        freq = s.fnom;
      }
    }
    d->vis_valid = 1;
    d->vis_index = uint8_t(i);
    d->vis_frame = l;
    d->vis_freq = freq;
    d->vis_base = uint8_t(s.base);
    d->vis_active = s.active;
    d->vis_add = add;
    front_visit(i, l, freq, s.base, s.active, add);
  }

  // modulator and arbiter, one visit at a time
  void front_visit(int i, uint16_t l, uint32_t freq, uint32_t base, bool active, bool add) {
    FrontSvc& f = front_[i];
    uint16_t prev = uint16_t(l - 1);
    uint16_t target = uint16_t(l + 2);
    bool new_frame = !front_last_ok_ || front_last_ != l;
    int seen = new_frame ? 0 : front_seen_;
    Bank& db = bank_[prev & 1];
    bool known = db.ok && db.frame == prev;
    int share = (share_l_pend_ && later_or_same(target, share_l_frame_)) ? share_l_next_ : share_l_cur_;
    if (share_l_pend_ && later_or_same(target, share_l_frame_)) {
      share_l_cur_ = share_l_next_;
      share_l_pend_ = false;
    }
    int excess = db.total - 8 * share;
    int scan = target & 127;
    bool old_valid = f.known && f.active;
    bool old_defer = old_valid && f.offset != 0 && (f.sum >> 28) != 0;
    int rank = (i >= scan) ? seen - db.below : (db.all - db.below) + seen;
    bool defer = known && old_defer && rank < excess;
    bool overrun = known && excess > db.all;
    FrameCounts& fc = expected_[target & 1023];
    if (fc.frame != target || !fc.known) {
      fc = FrameCounts();
      fc.known = true;
      fc.frame = target;
    }
    fc.overrun = overrun;
    if (old_valid) {
      fc.e[i] = {true, f.offset - (defer ? 1 : 0), int(f.sum >> 28) - (defer ? 1 : 0)};
      if (defer) deferrals++;
      fc.arrived++;
    } else {
      fc.e[i] = {false, 1, 0};
      // an active service whose count could not be fixed leaves the frame incomplete
      if (f.known || !active) fc.arrived++;
    }
    front_seen_ = seen + (old_defer ? 1 : 0);
    front_last_ = l;
    front_last_ok_ = true;

    uint64_t acc = (add || !old_valid) ? (uint64_t(bitrev7(uint32_t(i))) << 21)
                                       : ((f.sum & ((1ull << 28) - 1)) + (defer ? (1ull << 28) : 0));
    uint64_t sum = acc + freq;
    int count = int(sum >> 28);
    int offset = count - int(base) + 1;
    bool act = active && offset >= 0 && offset <= 3;
    bool deferrable = act && offset != 0 && count > 0;
    Bank& fb = bank_[l & 1];
    if (!fb.ok || fb.frame != l) { fb = Bank(); fb.ok = true; fb.frame = l; }
    if (act) fb.total += count;
    if (deferrable) {
      fb.all++;
      if (i < ((l + 3) & 127)) fb.below++;
    }
    f.known = true;
    f.active = act;
    f.sum = sum;
    f.offset = offset & 3;
  }
};

// A word of the early frame may read as not ready (idle JC, zero payload)
// until the packer has written it, and after that only as its reference.
void Bench::check_early_tick() {
  const Region& r = regions_[early_frame_ & 1023];
  expect("early_tick_reference", early_done_ && r.known && !r.idle, "frame %u has no reference region",
         unsigned(early_frame_));
  int shown_valid = 0, shown_idle = 0, reads[2] = {0, 0};
  for (const EarlyRead& e : early_reads_) {
    uint64_t want = e.addr < 4 ? r.jc[e.addr] : (e.addr - 4 < int(r.seg.size()) ? r.seg[e.addr - 4] : 0);
    uint64_t idle = e.addr < 4 ? 0x5555555555555555ull : 0;
    reads[e.pass]++;
    if (e.pass == 0) {
      if (e.data == want && want != idle) shown_valid++;
      else if (e.data == idle) shown_idle++;
      expect("early_tick_region", e.data == want || e.data == idle,
             "frame %u word %d got %016llx expected %016llx or not ready", unsigned(early_frame_), e.addr,
             (unsigned long long)e.data, (unsigned long long)want);
    } else {
      expect("early_tick_late_region", e.data == want, "frame %u word %d got %016llx expected %016llx",
             unsigned(early_frame_), e.addr, (unsigned long long)e.data, (unsigned long long)want);
    }
  }
  expect("early_tick_reads", reads[0] == early_words_ && reads[1] == early_words_,
         "%d and %d reads of %d words", reads[0], reads[1], early_words_);
  printf("  early_tick: frame %u, first read %d words as written and %d as not ready of %d\n",
         unsigned(early_frame_), shown_valid, shown_idle, early_words_);
}

// SCENARIOS
void configure_services(Bench& b, int count, uint32_t first_base, uint32_t span, uint16_t n0, std::mt19937& rng) {
  for (int i = 0; i < count; i++) {
    uint32_t base = first_base + uint32_t(i) % span;
    uint32_t frac = uint32_t(rng() % (1u << 27)) ;           // below half a byte
    uint32_t fnom = (base << 28) + frac - (1u << 26);
    if (base == 0) fnom = frac;
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x1000u + uint32_t(i) * 77u;
    b.cfg[i].delay = 1 + int(rng() % 4);
    b.queue_command({kAdd, i, fnom, n0});
    b.ts_[i].st = kAcquiring;
  }
}

int run_basic() {
  Bench b("basic", 11);
  std::mt19937 rng(5);
  b.queue_command({kShare, 0, 132, uint16_t(b.first_frame + 6)});
  configure_services(b, 100, 1, 12, uint16_t(b.first_frame + 12), rng);
  b.run_until(uint16_t(b.first_frame + 70));
  for (uint32_t a = 0; a < 0x11; a++) b.read_core_register(a);
  b.run_until(uint16_t(b.first_frame + 73));
  b.expect("registers", b.last_reg_c[0x005] == 0, "prefetch misses %u", b.last_reg_c[0x005]);
  b.expect("registers", b.last_reg_c[0x000] == 0x4A4D0000u, "id %08x", b.last_reg_c[0x000]);
  uint32_t cycles = b.last_reg_c[0x004] >> 16;
  printf("  basic: sweep uses at most %u of 200 core cycles, %u store reads, %u re-reads\n", cycles,
         b.last_reg_c[0x00B], b.last_reg_c[0x00C]);
  b.expect("sweep_budget", cycles > 0 && cycles <= 200, "sweep takes %u cycles", cycles);
  b.finish();
  return 0;
}

int run_deferral() {
  Bench b("deferral", 21);
  std::mt19937 rng(9);
  // 64 services near 5.5 bytes per frame in a share that is just too small
  b.queue_command({kShare, 0, 44, uint16_t(b.first_frame + 6)});
  for (int k = 0; k < 64; k++) {
    int i = 2 * k;
    uint32_t fnom = (5u << 28) + (1u << 27) - 1u - (uint32_t(rng() % 64) << 16);
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x2000u + uint32_t(i);
    b.queue_command({kAdd, i, fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  b.run_until(uint16_t(b.first_frame + 60));
  printf("  deferral: %ld deferred counts, %ld overrun frames\n", b.deferrals, b.overrun_frames);
  b.expect("rotation_exercised", b.deferrals > 100, "only %ld deferrals", b.deferrals);
  b.finish();
  return 0;
}

int run_overrun() {
  Bench b("overrun", 31);
  std::mt19937 rng(13);
  b.queue_command({kShare, 0, 38, uint16_t(b.first_frame + 6)});
  for (int i = 0; i < 64; i++) {
    uint32_t fnom = (5u << 28) + (1u << 27) - 1u - (uint32_t(rng() % 64) << 16);
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x3000u + uint32_t(i);
    b.queue_command({kAdd, i, fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  b.run_until(uint16_t(b.first_frame + 50));
  printf("  overrun: %ld overrun frames\n", b.overrun_frames);
  b.expect("overrun_exercised", b.overrun_frames > 5, "only %ld overrun frames", b.overrun_frames);
  b.finish();
  return 0;
}

// release, re-center, dry page, holdover, replacement and the early-read retry
int run_lifecycle() {
  Bench b("lifecycle", 41);
  std::mt19937 rng(17);
  b.queue_command({kShare, 0, 120, uint16_t(b.first_frame + 6)});
  configure_services(b, 24, 2, 10, uint16_t(b.first_frame + 12), rng);
  const uint16_t f0 = b.first_frame;
  // service 3: dry page, holdover, re-center
  // service 5: a lost container leaves words of the previous lap
  // service 6: a re-center pending for four frames; service 7: one uncorrectable word
  // service 8: the release is posted thirty-five cycles before its words are written
  // service 10: a release without a sample (wait word lost), due at once
  // service 11: a holdover while a sample is pending turns it into a quiet release
  static int early_state;
  static uint16_t early_frame;
  static long holdover_seen;
  static bool recenter_planted, bad_planted, quiet_posted, cancel_posted;
  recenter_planted = bad_planted = quiet_posted = cancel_posted = false;
  early_state = 0;
  holdover_seen = 0;
  b.on_core = [f0](Bench& x, uint16_t m, int c) {
    if (c < 0) return;
    int rel = int16_t(uint16_t(m - f0));
    if (rel == 30 && c == 150) x.cfg[3].feed = false;
    if (rel == 45 && c == 151) {
      x.post(3, 2, 0, m);
      x.ts_[3].st = kHoldover;
    }
    if (rel == 47 && c == 150 && x.state(3) == kHoldover) holdover_seen++;
    if (rel == 52 && c == 150) x.cfg[3].feed = true;
    if (rel == 30 && c == 150) x.ts_[5].next_ts += 120;
    // a re-centering container accepted four frames before its release; it
    // overwrites the words of the window, whose reads stay good by the
    // written end, so only the pending re-center keeps them from being sent
    if (rel == 32 && c == 150 && !recenter_planted) {
      Bench::TsState& t = x.ts_[6];
      uint32_t ts = (x.read_pos(6) & ~7u) + 8u;
      t.epoch = uint8_t((t.epoch + 1) & 15);
      x.epoch_write(6, t.epoch);
      x.write_container(6, ts, t.epoch);
      x.post(6, 1, ts, uint16_t(m + 4));
      t.next_ts = ts + 120;
      recenter_planted = true;
    }
    if (rel >= 33 && c == 150 && !bad_planted) {
      uint32_t p = (x.read_pos(7) + 56) & ~7u;
      if (int32_t(x.write_pos(7) - (p + 8)) >= 0) {
        x.bad_words_.insert({7, int((p >> 3) & 31)});
        bad_planted = true;
      }
    }
    if (rel == 36 && c == 150) x.cfg[10].feed = false;
    if (rel == 38 && c == 150) {
      Bench::TsState& t = x.ts_[10];
      x.write_container(10, t.next_ts, t.epoch);
      x.post(10, 3, t.next_ts, uint16_t(m + 4));
      t.next_ts += 120;
      quiet_posted = true;
    }
    if (rel == 39 && c == 150) x.cfg[10].feed = true;
    if (rel == 42 && c == 150) x.cfg[11].feed = false;
    if (rel == 44 && c == 150) {
      Bench::TsState& t = x.ts_[11];
      x.write_container(11, t.next_ts, t.epoch);
      x.post(11, 0, t.next_ts, uint16_t(m + 4));
      x.post(11, 2, 0, m);
      t.next_ts += 120;
      t.st = kHoldover;
      cancel_posted = true;
    }
    if (rel == 50 && c == 150) x.cfg[11].feed = true;
    if (rel == 34 && c == 150) { x.cfg[8].feed = false; early_state = 1; }
    if (early_state == 1 && c == 150) {
      int32_t left = int32_t(x.write_pos(8) - x.read_pos(8));
      if (left > 0 && left < 20) {
        Bench::TsState& t = x.ts_[8];
        x.post(8, 0, t.next_ts, uint16_t(m + 3));
        x.watch_service = 8;
        x.watch_from = t.next_ts;
        x.watch_to = t.next_ts + 120;
        early_frame = m;
        early_state = 2;
      }
    }
    if (early_state == 2 && m == early_frame && c == 188) {
      Bench::TsState& t = x.ts_[8];
      x.write_container(8, t.next_ts, t.epoch);
      t.next_ts += 120;
      early_state = 3;
    }
    if (early_state == 3 && uint16_t(m - early_frame) == 6 && c == 150) {
      x.cfg[8].feed = true;
      x.watch_service = -1;
      early_state = 4;
    }
  };
  b.trace_count_from = uint16_t(f0 + 30);
  b.run_until(uint16_t(f0 + 90));
  for (uint32_t a = 0; a < 0x11; a++) b.read_core_register(a);
  b.run_until(uint16_t(f0 + 93));
  printf("  lifecycle: traced words from frame %u: lap %ld, re-center pending %ld, uncorrectable %ld, early-read service %ld\n",
         b.trace_count_from, b.traced_by_service[5], b.traced_by_service[6], b.traced_by_service[7],
         b.traced_by_service[8]);
  b.expect("lap_mismatch_replaced", b.traced_by_service[5] > 0, "no traced word for the lost container");
  b.expect("quiet_release", quiet_posted && cancel_posted && b.quiet_releases >= 2,
           "releases without a sample: %ld", b.quiet_releases);
  b.expect("recenter_pending_replaced", recenter_planted && b.traced_by_service[6] > 0,
           "no traced word while the re-center was pending");
  b.expect("uncorrectable_replaced", b.traced_by_service[7] > 0, "no traced word for the uncorrectable word");
  printf("  lifecycle: %ld traced words, %ld early reads, %u re-reads, %u misses\n", b.total_traces, b.early_reads,
         b.last_reg_c[0x00C], b.last_reg_c[0x005]);
  b.expect("replacement_exercised", b.total_traces > 0, "no traced replacement");
  b.expect("holdover_state", holdover_seen == 1, "service 3 not in holdover");
  b.expect("early_read_retry", early_state == 4 && b.early_reads > 0 && b.last_reg_c[0x00C] > 0,
           "early read not exercised (state %d, %ld early reads, %u re-reads)", early_state, b.early_reads,
           b.last_reg_c[0x00C]);
  b.finish();
  return 0;
}

// 120 services of the group cross a word boundary in the same frame, in a
// 33-word share, while the store grants this mapper only every fourth cycle
// (all four mappers requesting). A second case mixes in fast services.
int crossing_case(const char* name, int grant_every, int fast, uint32_t fast_fnom, int share) {
  Bench b(name, 51);
  b.sparse_grant = grant_every;
  b.jitter = false;
  b.queue_command({kShare, 0, uint32_t(share), uint16_t(b.first_frame + 6)});
  for (int i = 0; i < 128; i++) {
    bool slow = i < 120;
    if (!slow && i >= 120 + fast) continue;
    b.cfg[i].fnom = slow ? (2u << 28) : fast_fnom;
    b.cfg[i].seed = 0x5000u + uint32_t(i);
    b.cfg[i].delay = 1;
    b.queue_command({kAdd, i, b.cfg[i].fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  // the slow services are re-centered on frames 4 apart, so they all cross together
  static long crossings;
  crossings = 0;
  static uint32_t last_word[120];
  for (auto& w : last_word) w = 0;
  b.on_core = [](Bench& x, uint16_t, int c) {
    if (c != 150) return;
    int crossed = 0;
    for (int i = 0; i < 120; i++) {
      uint32_t word = x.read_pos(i) >> 3;
      if (word != last_word[i] && x.state(i) == kActive) crossed++;
      last_word[i] = word;
    }
    if (crossed >= 120) crossings++;
  };
  b.containers_per_frame = 9;
  b.release_align = 4;
  b.run_until(uint16_t(b.first_frame + 160));
  for (uint32_t a = 0; a < 0x11; a++) b.read_core_register(a);
  b.run_until(uint16_t(b.first_frame + 163));
  printf("  %s: %ld frames with 120 services crossing at once, %u misses, %u reads\n", name, crossings,
         b.last_reg_c[0x005], b.last_reg_c[0x00B]);
  b.expect("crossing_exercised", crossings >= 5, "only %ld simultaneous crossings", crossings);
  b.expect("no_missed_fetch", b.reg_c_seen[0x005] && b.last_reg_c[0x005] == 0, "misses %u", b.last_reg_c[0x005]);
  b.finish();
  return 0;
}

int run_crossing() { return crossing_case("crossing", 4, 8, 1u << 28, 33); }
int run_crossing_mixed() { return crossing_case("crossing_mixed", 2, 8, (12u << 28) + (1u << 27), 60); }

// descriptors across a command boundary, with add, delete and re-rate
int run_commands() {
  Bench b("commands", 61);
  std::mt19937 rng(23);
  b.first_frame = 1000;
  b.queue_command({kShare, 0, 100, uint16_t(1006)});
  configure_services(b, 20, 3, 6, uint16_t(1008), rng);
  b.on_core = [](Bench& x, uint16_t m, int c) {
    if (m == 1012 && c == 150) {
      x.queue_command({kRerate, 2, (9u << 28), 1024});
      x.queue_command({kDelete, 4, 0, 1024});
      x.queue_command({kAdd, 40, (4u << 28) + 12345, 1024});
      x.cfg[40].fnom = (4u << 28) + 12345;
      x.cfg[40].seed = 0x9999;
      x.ts_[40].st = kAcquiring;
      x.queue_command({kShare, 0, 90, 1024});
      // announced only from frame 1024 on
      x.queue_command({kRerate, 6, (7u << 28), 1536});
    }
  };
  b.run_until(uint16_t(1060));
  b.finish();
  return 0;
}

// each reset alone in the middle of a frame
int run_resets() {
  Bench b("resets", 71);
  std::mt19937 rng(29);
  b.queue_command({kShare, 0, 120, uint16_t(b.first_frame + 6)});
  configure_services(b, 60, 1, 14, uint16_t(b.first_frame + 12), rng);
  b.core_reset_at(uint16_t(b.first_frame + 40), 70, 9);
  b.loop_reset_at(uint16_t(b.first_frame + 70), 60, 7);
  static int first_cycle_posts;
  first_cycle_posts = 0;
  b.on_core = [](Bench& x, uint16_t m, int c) {
    if (c == -1) {
      // a re-centering post taken in the first cycle out of reset
      if (first_cycle_posts) return;
      Bench::TsState& t = x.ts_[9];
      uint32_t ts = 4096;
      t.epoch = uint8_t((t.epoch + 1) & 15);
      x.write_container(9, ts, t.epoch);
      x.note_epoch(9, t.epoch);
      t.next_ts = ts + 120;
      t.st = kActive;
      x.post_now(9, 1, ts, uint16_t(m + 2));
      first_cycle_posts++;
    }
  };
  b.run_until(uint16_t(b.first_frame + 110));
  b.expect("reset_recovery", first_cycle_posts == 1, "first-cycle post not made");
  b.finish();
  return 0;
}

// An add sent to the core again after a core reset and a re-rate sent twice
// are applied at n0 like a single copy. An add cancelled while it is pending
// is not announced from its cancel on. Deletes captured in the sweep of
// frame n0 - 1, each at another cycle around the visit that applies an add
// of its service, are applied a visit later, unless that visit has not yet
// read the command (P0 of index i in cycle i + 3).
int run_resend() {
  Bench b("resend", 151);
  std::mt19937 rng(37);
  b.first_frame = 1000;
  configure_services(b, 20, 3, 6, uint16_t(1008), rng);
  b.core_reset_at(uint16_t(1016), 70, 9);
  b.on_core = [](Bench& x, uint16_t m, int c) {
    if (c != 150) return;
    if (m == 1012) {
      x.cfg[40].fnom = (4u << 28) + 777;
      x.cfg[40].seed = 0x7777;
      x.ts_[40].st = kAcquiring;
    }
    if (m == 1012 || m == 1020) x.queue_command({kAdd, 40, (4u << 28) + 777, 1030});
    if (m == 1013 || m == 1014) x.queue_command({kRerate, 5, (7u << 28) + 99, 1030});
    if (m == 1012) x.queue_command({kAdd, 122, (5u << 28) + 55, 1030});
    if (m == 1015) x.queue_command({kDelete, 122, 0, 1030});   // descriptor sent in frame 1018
    if (m == 1031)
      for (int k = 0; k < 9; k++) x.queue_command({kAdd, 60 + k, (3u << 28) + uint32_t(k), 1040});
  };
  static int captured;
  captured = 0;
  b.on_cycle = [](Bench& x, uint16_t m, int c) {
    if (m != 1039) return;
    for (int k = 0; k < 9; k++) {
      int i = 60 + k;
      if (c == i + 1 + k) {
        x.capture_in_sweep({kDelete, i, 0, 1040}, k == 0);
        captured++;
      }
    }
  };
  b.run_until(uint16_t(1060));
  b.expect("resend_captures", captured == 9, "%d of 9 deletes captured in the sweep", captured);
  b.finish();
  return 0;
}

// Commands that change nothing in the header are not announced: the cancel
// of a pending delete or re-rate (a re-rate to the F_nom in force with the
// same n0), a re-rate to the B in force, and a share command for the share
// in force. A plain delete and a plain re-rate stay announced. Every
// service is checked in each frame that carries its descriptor, from the
// first one after its last command up to n0 and after it.
int run_cancel_quiet() {
  Bench b("cancel_quiet", 163);
  std::mt19937 rng(41);
  b.first_frame = 1000;
  configure_services(b, 30, 1, 12, uint16_t(1008), rng);

  // services under test
  // Base counts from configure_services: service i runs at B = 1 + i % 12.
  enum Kind { kCancelDelete, kCancelRerate, kSameB, kDeleteOnly, kRerateOnly };
  struct Case { int service; Kind kind; uint32_t other_fnom; };
  static const Case cases[] = {
    {12, kCancelDelete, 0},               // B = 1
    {13, kCancelRerate, 7u << 28},        // B = 2, re-rate to 7
    {14, kSameB, 0},                      // B = 3, F_nom moved inside B
    {15, kDeleteOnly, 0},                 // B = 4
    {16, kRerateOnly, 9u << 28},          // B = 5, re-rate to 9
    {17, kCancelRerate, 1u << 28},        // B = 6, re-rate to 1
    {24, kCancelDelete, 0},               // B = 1
  };
  constexpr uint16_t kN0 = 1536;
  constexpr uint16_t kCommand = 1030;
  constexpr uint16_t kCancel = 1031;
  constexpr int kCases = int(sizeof cases / sizeof cases[0]);

  static uint32_t b_force[kCases];
  static int seen_before[kCases], seen_after[kCases];
  for (int k = 0; k < kCases; k++) {
    b_force[k] = base_of(b.cfg[cases[k].service].fnom);
    seen_before[k] = seen_after[k] = 0;
  }

  // commands and share register reads
  // The share in force is the default of 33 words.
  static uint32_t share_reg[4];
  static bool share_read[4];
  for (int k = 0; k < 4; k++) share_read[k] = false;
  b.on_core = [](Bench& x, uint16_t m, int c) {
    if (c != 150) return;
    if (m == kCommand) {
      for (const Case& t : cases) {
        uint32_t fnom = x.cfg[t.service].fnom;
        if (t.kind == kCancelDelete || t.kind == kDeleteOnly) x.queue_command({kDelete, t.service, 0, kN0});
        if (t.kind == kCancelRerate || t.kind == kRerateOnly) x.queue_command({kRerate, t.service, t.other_fnom, kN0});
        if (t.kind == kSameB) x.queue_command({kRerate, t.service, fnom + 4096u, kN0});
      }
      x.queue_command({kShare, 0, 33, kN0});
    }
    if (m == kCancel)
      for (const Case& t : cases)
        if (t.kind == kCancelDelete || t.kind == kCancelRerate)
          x.queue_command({kRerate, t.service, x.cfg[t.service].fnom, kN0});
    if (m == 1040) x.queue_command({kShare, 0, 40, kN0});
    if (m == 1046) x.queue_command({kShare, 0, 33, kN0});

    // reads of 0x002 after the share in force, the change, its cancel and n0
    const uint16_t reads[4] = {1034, 1044, 1050, 1600};
    for (int k = 0; k < 4; k++) {
      if (m == reads[k]) x.read_core_register(0x002);
      if (m == uint16_t(reads[k] + 1) && x.reg_c_seen[0x002]) {
        share_reg[k] = x.last_reg_c[0x002];
        share_read[k] = true;
      }
    }
  };

  // descriptor checks
  b.on_cycle = [](Bench& x, uint16_t m, int c) {
    if (c != 20) return;
    int i = m & (kServices - 1);
    for (int k = 0; k < kCases; k++) {
      const Case& t = cases[k];
      if (t.service != i) continue;
      bool cancelled = t.kind == kCancelDelete || t.kind == kCancelRerate;
      uint16_t last = cancelled ? kCancel : kCommand;
      if (int16_t(uint16_t(m - last)) < 3) continue;
      uint32_t desc = x.dut()->desc_data;
      uint32_t pend = (desc >> 12) & 1, st = (desc >> 10) & 3, bnext = (desc >> 5) & 31, bcur = desc & 31;
      uint32_t bf = b_force[k];
      uint32_t bnew = t.kind == kRerateOnly ? base_of(t.other_fnom) : t.kind == kDeleteOnly ? 0 : bf;
      bool before = int16_t(uint16_t(kN0 - m)) >= 1;
      bool ok;
      const char* rule;
      if (before && (t.kind == kDeleteOnly || t.kind == kRerateOnly)) {
        ok = pend == 1 && st != kIdle && bcur == bf && bnext == bnew;
        rule = "announced";
      } else if (before) {
        ok = pend == 0 && st != kIdle && bcur == bf && bnext == bf;
        rule = "not announced";
      } else if (t.kind == kDeleteOnly) {
        ok = desc == 0;
        rule = "idle from n0";
      } else {
        ok = pend == 0 && st != kIdle && bcur == bnew && bnext == bnew;
        rule = "in force from n0";
      }
      (before ? seen_before : seen_after)[k]++;
      x.expect(before ? "quiet_before_n0" : "quiet_after_n0", ok,
               "frame %u service %d desc %04x (change pending %u, state %u, B_next %u, B_cur %u), %s with B %u",
               unsigned(m), i, desc, pend, st, bnext, bcur, rule, bnew);
    }
  };

  b.run_until(uint16_t(1700));

  // Every service is seen at frames i + 128k: four times before n0 and
  // twice after it.
  for (int k = 0; k < kCases; k++)
    b.expect("quiet_frames", seen_before[k] == 4 && seen_after[k] == 2,
             "service %d: %d descriptors before n0 and %d after, 4 and 2 expected", cases[k].service,
             seen_before[k], seen_after[k]);

  // 0x002 is {share_pend, share_next, share_cur} in bits 16, 15 to 8 and 7 to 0.
  const uint32_t want_reg[4] = {0x00002121u, 0x00012821u, 0x00002121u, 0x00002121u};
  const char* what[4] = {"share command for the share in force", "share change to 40 words",
                         "share change followed by its cancel", "after n0"};
  for (int k = 0; k < 4; k++)
    b.expect("quiet_share", share_read[k] && share_reg[k] == want_reg[k], "%s: 0x002 reads %05x, %05x expected",
             what[k], share_read[k] ? share_reg[k] : 0xFFFFFu, want_reg[k]);
  b.finish();
  return 0;
}

// Group 0 at its largest share, with services 68 to 127 running
void load_full_share(Bench& b) {
  b.queue_command({kShare, 0, 132, uint16_t(b.first_frame + 6)});
  for (int i = 68; i < 128; i++) {
    uint32_t fnom = (12u << 28) + (1u << 27) + (uint32_t(i) << 12);
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x8000u + uint32_t(i);
    b.cfg[i].delay = 1;
    b.queue_command({kAdd, i, fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
}

// A hold after the finish, with the packer queue still draining the
// frame that the framer reads next
int run_hold_drain() {
  Bench b("hold_drain", 81);
  load_full_share(b);
  uint16_t m = uint16_t(b.first_frame + 60);
  b.core_hold_at(m, 146, 9);
  b.run_until(uint16_t(m + 1));
  printf("  hold_drain: region of frame %u holds %zu words\n", unsigned(m + 1), b.region_words(uint16_t(m + 1)));
  b.expect("drain_load", b.region_words(uint16_t(m + 1)) >= 90, "frame %u region of %zu words", unsigned(m + 1),
           b.region_words(uint16_t(m + 1)));
  b.finish();
  return 0;
}

// A tx reset moves the tick of frame m + 1 to cycle 50 of frame m, while
// the sweep still packs that frame's buffer. With the load of hold_drain
// the framer's reads pass the drain after the finish.
int run_early_tick() {
  Bench b("early_tick", 91);
  load_full_share(b);
  uint16_t m = uint16_t(b.first_frame + 60);
  b.early_tick_at(m, 50);
  b.run_until(uint16_t(m + 5));
  b.check_early_tick();
  b.finish();
  return 0;
}

// The frame after an early tick was not packed, so its buffer still holds
// the frame of two ticks before. The framer must read it as not ready. The
// region is read again late in that frame, after the next sweep has started,
// because the testbench's own region and checksum reads are skipped there.
int run_early_tick_next() {
  Bench b("early_tick_next", 91);
  load_full_share(b);
  uint16_t m = uint16_t(b.first_frame + 60);
  uint16_t next = uint16_t(m + 2);
  b.early_tick_at(m, 50);
  static int reads, stale, descs, stale_descs;
  reads = 0;
  stale = 0;
  descs = 0;
  stale_descs = 0;
  b.on_core = [next](Bench& x, uint16_t frame, int c) {
    constexpr int kFirst = 150, kWords = 48;
    if (frame != next || c < kFirst) return;
    auto* d = x.dut();
    int sent = c - 2 - kFirst;
    if (sent >= 0 && sent < kWords) {
      uint64_t idle = sent < 4 ? 0x5555555555555555ull : 0;
      uint64_t got = d->fr_data;
      reads++;
      if (got != idle) stale++;
      x.expect("next_region", got == idle, "frame %u word %d got %016llx expected %016llx (not ready)",
               unsigned(frame), sent, (unsigned long long)got, (unsigned long long)idle);
    }
    if (sent >= 0 && sent < kWords) {
      descs++;
      if (d->bsum != 0 || d->desc_data != 0) stale_descs++;
      x.expect("next_descriptors", d->bsum == 0 && d->desc_data == 0,
               "frame %u cycle %d bsum %d descriptor %04x, both 0 expected (not ready)", unsigned(frame), c,
               int(d->bsum), unsigned(d->desc_data));
    }
    if (c - kFirst < kWords) {
      d->fr_addr = uint8_t(c - kFirst);
      d->fr_buf = uint8_t(frame & 1);
    }
  };
  b.run_until(uint16_t(m + 5));
  printf("  early_tick_next: frame %u, %d of %d words read as an older frame\n", unsigned(next), stale, reads);
  printf("  early_tick_next: frame %u, %d of %d checksum and descriptor reads from an older frame\n",
         unsigned(next), stale_descs, descs);
  b.expect("next_reads", reads == 48 && b.region_words(next) == 0, "%d reads, reference region of %zu words", reads,
           b.region_words(next));
  b.finish();
  return 0;
}

// The packer's worst backlog: the services below `first` idle, `first` at 7
// bytes, the next 69 at 15 and the one after them at 14, which fills the
// share of 132 words exactly with no deferral. The first 15-byte push
// completes two words, and 63 words wait after the last push, so the drain
// runs into the next frame and its start comes while the queue still holds
// words of the frame before. queue_peak feeds every service, so that every
// word of the region is read from the store. hold_after_finish feeds every
// third service and those from 120 on, so that its region mixes data and
// replacement bytes.
void load_queue_peak(Bench& b, int first = 57, uint32_t last_bytes = 14, bool feed_all = true) {
  b.jitter = false;
  b.queue_command({kShare, 0, 132, uint16_t(b.first_frame + 6)});
  for (int i = first; i <= first + 70 && i < 128; i++) {
    uint32_t bytes = i == first ? 7 : i == first + 70 ? last_bytes : 15;
    if (bytes == 0) continue;
    uint32_t fnom = bytes << 28;
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x9000u + uint32_t(i);
    b.cfg[i].delay = 1;
    b.cfg[i].feed = feed_all || i % 3 == 0 || i >= 120;
    b.queue_command({kAdd, i, fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
}

int run_queue_peak() {
  Bench b("queue_peak", 101);
  load_queue_peak(b);
  uint16_t last = uint16_t(b.first_frame + 40);
  b.run_until(uint16_t(last - 1));
  b.read_core_register(0x001);
  b.read_core_register(0x005);
  b.read_core_register(0x00D);
  b.run_until(uint16_t(last + 1));
  unsigned words = (b.last_reg_c[0x001] >> 4) & 255;
  printf("  queue_peak: the packer reports %u words for frame %u, %u prefetch misses, %u queue drops\n", words,
         unsigned(last), b.last_reg_c[0x005], b.last_reg_c[0x00D]);
  b.expect("peak_load", b.reg_c_seen[0x001] && words == 132, "frame %u packed %u words", unsigned(last), words);
  b.expect("peak_fetch", b.reg_c_seen[0x005] && b.reg_c_seen[0x00D] && b.last_reg_c[0x005] == 0 &&
           b.last_reg_c[0x00D] == 0, "%u prefetch misses, %u queue drops", b.last_reg_c[0x005], b.last_reg_c[0x00D]);
  b.finish();
  return 0;
}

// The largest load that admission lets into one group: 84 services at
// 50 Mb/s (12.5 bytes per frame, B = 13) in the share of 132 words, every
// one fed. The sweep's commits and the posts then queue about 130 fetch
// entries per frame for 131 words and about 35 re-reads, more than one
// entry in two cycles. No word may be missed and no entry dropped.
int run_fetch_limit() {
  Bench b("fetch_limit", 107);
  b.jitter = false;
  b.queue_command({kShare, 0, 132, uint16_t(b.first_frame + 6)});
  for (int i = 44; i < 128; i++) {
    b.cfg[i].fnom = 25u << 27;
    b.cfg[i].seed = 0xA000u + uint32_t(i);
    b.cfg[i].delay = 1;
    b.queue_command({kAdd, i, b.cfg[i].fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  uint16_t last = uint16_t(b.first_frame + 60);
  b.run_until(uint16_t(last - 1));
  b.read_core_register(0x001);
  b.read_core_register(0x005);
  b.read_core_register(0x00B);
  b.read_core_register(0x00C);
  b.read_core_register(0x00D);
  b.read_core_register(0x011);
  b.read_core_register(0x012);
  b.run_until(uint16_t(last + 1));
  unsigned words = (b.last_reg_c[0x001] >> 4) & 255;
  printf("  fetch_limit: %u words packed in frame %u, %u reads, %u re-reads, %u prefetch misses, %u queue drops\n",
         words, unsigned(last), b.last_reg_c[0x00B], b.last_reg_c[0x00C], b.last_reg_c[0x005], b.last_reg_c[0x00D]);
  b.expect("limit_load", b.reg_c_seen[0x001] && words >= 130, "frame %u packed %u words", unsigned(last), words);
  b.expect("limit_fetch", b.reg_c_seen[0x005] && b.reg_c_seen[0x00D] && b.last_reg_c[0x005] == 0 &&
           b.last_reg_c[0x00D] == 0, "%u prefetch misses, %u queue drops", b.last_reg_c[0x005], b.last_reg_c[0x00D]);
  // The engine takes one entry per cycle and the normal queue peaks near 41
  // entries at this load, so no entry waits through a frame of 200 cycles.
  b.expect("limit_backlog", b.reg_c_seen[0x011] && b.reg_c_seen[0x012] && b.last_reg_c[0x011] == 0 &&
           (b.last_reg_c[0x012] & 1) == 0, "0x011 %u, 0x012 %u, 0 expected", b.last_reg_c[0x011],
           b.last_reg_c[0x012]);
  b.finish();
  return 0;
}

// A hold alone in the cycle after the finish, under the load of
// queue_peak moved down by one service and service 126 idle, so that the finish queues an open word
// of two data bytes of service 125 while about 60 words still wait. The last
// 46 words of the region of frame m + 1 (region words 86 to 131) are read
// late in that frame and must equal those of the same run without the hold. The testbench's reference counts a hold
// before cycle 145 as a lost sweep, so its own region check of that frame is
// left out of the held run.
std::vector<uint64_t> read_late_region(bool hold, uint16_t& frame) {
  Bench b(hold ? "hold_after_finish" : "hold_after_finish_ref", 101);
  load_queue_peak(b, 56, 0, false);
  uint16_t m = uint16_t(b.first_frame + 30);
  frame = uint16_t(m + 1);
  static std::vector<uint64_t> words;
  static int captured;
  words.assign(46, 0);
  captured = 0;
  if (hold) {
    b.core_hold_at(m, 139, 9);
    b.skip_region.insert(frame);
  }
  uint16_t next = frame;
  b.on_core = [next](Bench& x, uint16_t f, int c) {
    constexpr int kFirst = 150, kFrom = 90;
    if (f != next || c < kFirst) return;
    auto* d = x.dut();
    int got = c - 2 - kFirst;
    if (got >= 0 && got < 46) {
      words[size_t(got)] = d->fr_data;
      captured++;
    }
    if (c - kFirst < 46) {
      d->fr_addr = uint8_t(kFrom + c - kFirst);
      d->fr_buf = uint8_t(f & 1);
    }
  };
  b.run_until(uint16_t(m + 3));
  b.expect("late_region_reads", captured == 46, "%d of 46 words read", captured);
  // Every frame of the run without the hold packs the same number of words,
  // which register 0x001 gives after a later sweep.
  if (!hold) {
    b.read_core_register(0x001);
    b.run_until(uint16_t(m + 4));
    b.expect("late_region_words", b.reg_c_seen[0x001] && ((b.last_reg_c[0x001] >> 4) & 255) == 131,
             "packed %u words", (b.last_reg_c[0x001] >> 4) & 255);
  }
  b.finish();
  return words;
}

int run_hold_after_finish() {
  uint16_t frame = 0;
  std::vector<uint64_t> want = read_late_region(false, frame);
  std::vector<uint64_t> got = read_late_region(true, frame);
  Bench report("hold_after_finish", 101);
  int differ = 0;
  for (size_t k = 0; k < want.size(); k++) {
    if (got[k] != want[k]) differ++;
    report.expect("late_region", got[k] == want[k], "frame %u region word %zu got %016llx expected %016llx",
                  unsigned(frame), 86 + k, (unsigned long long)got[k], (unsigned long long)want[k]);
  }
  printf("  hold_after_finish: frame %u, %d of %zu late region words differ from the run without the hold\n",
         unsigned(frame), differ, want.size());
  report.finish();
  return 0;
}

// Service 10 at 8 bytes per frame is re-centered by a container accepted in
// frame f0 and released in frame f0 + 3, which sets its floor five words
// above the ring base. The store then withholds every grant from the tick
// of frame f0 + 3 to cycle 2 of frame f0 + 6. The entry that the commit of
// frame f0 + 4 queues (four words to skip below the floor) waits through
// the commits of frames f0 + 5 and f0 + 6, which move the ring base up one
// word each, and must not be applied to the moved window: the word at the
// floor is valid and must be sent as data.
//
// Stage one and stage two are kept full by services 11 to 18 at 12 bytes
// per frame. A re-centering release of theirs stays pending through the
// hold, so none of their words is valid and their reads are not needed.
// Their windows still move, so their commits queue urgent entries, which
// take the places of stage one before any normal entry and wait there for
// the next commit of their service. Every entry queued in frame f0 + 4
// still waits at the second tick after it, so registers 0x011 and 0x012
// must show the backlog.
int run_fetch_backlog() {
  Bench b("fetch_backlog", 111);
  std::mt19937 rng(31);
  constexpr int kVictim = 10;
  constexpr int kFirstStopper = 11, kStoppers = 8;
  const uint16_t f0 = uint16_t(b.first_frame + 50);
  b.jitter = false;
  b.queue_command({kShare, 0, 60, uint16_t(b.first_frame + 6)});
  for (int i = 20; i < 60; i++) {
    uint32_t fnom = ((1u + uint32_t(i & 1)) << 28) + uint32_t(rng() % (1u << 27)) - (1u << 26);
    b.cfg[i].fnom = fnom;
    b.cfg[i].seed = 0x1000u + uint32_t(i) * 77u;
    b.cfg[i].delay = 1 + int(rng() % 4);
    b.queue_command({kAdd, i, fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  for (int i = kVictim; i < kFirstStopper + kStoppers; i++) {
    b.cfg[i].fnom = (i == kVictim ? 8u : 12u) << 28;
    b.cfg[i].seed = 0xB000u + uint32_t(i);
    b.cfg[i].delay = 1;
    b.queue_command({kAdd, i, b.cfg[i].fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }

  static uint32_t floor_word;
  static uint32_t before[2], after[2];
  static bool read_before, read_after, held;
  floor_word = 0;
  read_before = read_after = held = false;
  // a re-centering container over the current window, as in lifecycle
  auto recenter = [](Bench& x, int i, uint16_t due) {
    Bench::TsState& t = x.ts_[i];
    uint32_t ts = (x.read_pos(i) & ~7u) + 8u;
    t.epoch = uint8_t((t.epoch + 1) & 15);
    x.epoch_write(i, t.epoch);
    x.write_container(i, ts, t.epoch);
    x.post(i, 1, ts, due);
    t.next_ts = ts + 120;
    return ts;
  };
  b.on_core = [f0, recenter](Bench& x, uint16_t m, int c) {
    if (c != 150) return;
    if (m == uint16_t(f0 - 1)) {
      x.read_core_register(0x011);
      x.read_core_register(0x012);
    }
    if (m == f0) {
      before[0] = x.last_reg_c[0x011];
      before[1] = x.last_reg_c[0x012];
      read_before = x.reg_c_seen[0x011] && x.reg_c_seen[0x012];
      floor_word = recenter(x, kVictim, uint16_t(f0 + 3)) >> 3;
      for (int i = kFirstStopper; i < kFirstStopper + kStoppers; i++) {
        x.cfg[i].feed = false;
        recenter(x, i, uint16_t(f0 + 7));
      }
    }
    if (m == uint16_t(f0 + 9)) {
      for (int i = kFirstStopper; i < kFirstStopper + kStoppers; i++) x.cfg[i].feed = true;
      x.reg_c_seen[0x011] = x.reg_c_seen[0x012] = false;
      x.read_core_register(0x011);
      x.read_core_register(0x012);
    }
    if (m == uint16_t(f0 + 10)) {
      after[0] = x.last_reg_c[0x011];
      after[1] = x.last_reg_c[0x012];
      read_after = x.reg_c_seen[0x011] && x.reg_c_seen[0x012];
    }
  };
  b.on_cycle = [f0](Bench& x, uint16_t m, int c) {
    if (m == uint16_t(f0 + 3) && c == 0) {
      x.grant_hold = true;
      held = true;
    }
    if (m == uint16_t(f0 + 6) && c == 2) x.grant_hold = false;
  };
  b.run_until(uint16_t(f0 + 30));
  printf("  fetch_backlog: grants held from frame %u cycle 0 to frame %u cycle 2, service %d floor at word %u, "
         "%ld reads held over\n", unsigned(f0 + 3), unsigned(f0 + 6), kVictim, floor_word & 1023,
         b.grants_held_over);
  printf("  fetch_backlog: registers 0x011 %u and 0x012 %u before, %u and %u after the backlog\n", before[0],
         before[1], after[0], after[1]);
  b.expect("backlog_reached", held && b.grants_held_over > 0, "grants not held");
  b.expect("backlog_registers", read_before && before[0] == 0 && (before[1] & 1) == 0,
           "before the backlog 0x011 %u, 0x012 %u, 0 expected", before[0], before[1]);
  b.expect("backlog_registers", read_after && after[0] != 0 && (after[1] & 1) == 1,
           "after the backlog 0x011 %u, 0x012 %u, a count and bit 0 expected", after[0], after[1]);
  b.finish();
  return 0;
}

// The testbench drives a post in its cycle c, and the mapper takes it at
// the next edge. A post driven in cycle i + 1 of the sweep reaches the post
// records in the cycle in which stage V0 reads the pending release of index
// i, and a post driven in cycle i or later is seen by the next visit only.
// With one release pending the post must write the other slot, because V1
// uses the head. With none pending it writes the head, which V1 does not
// use. mapper_back checks under simulation that no post writes the slot V0
// reads while a release is pending there.
//
// Services 40 to 46 at 12 bytes per frame are left to run nearly dry, and
// then each is sent two containers in two frames in a row, each posted at
// its own offset from cycle i - 2 to i + 4: the first with no release
// pending, the second with the first still pending. The containers are
// written only when the window is short, so that the second does not
// overwrite words of the window in the page of 256 bytes.
int run_post_v0() {
  Bench b("post_v0", 121);
  std::mt19937 rng(37);
  constexpr int kFirst = 40, kTargets = 7;
  static const int offsets[kTargets] = {-2, -1, 0, 1, 2, 3, 4};
  b.queue_command({kShare, 0, 100, uint16_t(b.first_frame + 6)});
  configure_services(b, 40, 3, 4, uint16_t(b.first_frame + 12), rng);
  for (int i = kFirst; i < kFirst + kTargets; i++) {
    b.cfg[i].fnom = (12u << 28) + uint32_t(i) * 4099u;
    b.cfg[i].seed = 0xC000u + uint32_t(i);
    b.cfg[i].delay = 2;
    b.queue_command({kAdd, i, b.cfg[i].fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  static int met_pending[7], met_free[7], phase[kTargets], more_pending;
  static uint16_t first_post[kTargets];
  for (int k = 0; k < 7; k++) met_pending[k] = met_free[k] = 0;
  for (int k = 0; k < kTargets; k++) phase[k] = 0;
  more_pending = 0;
  const uint16_t f0 = uint16_t(b.first_frame + 40);
  b.on_core = [f0](Bench& x, uint16_t m, int c) {
    if (c != 150 || int16_t(uint16_t(m - f0)) < 0) return;
    for (int k = 0; k < kTargets; k++) {
      int t = kFirst + k;
      x.cfg[t].feed = false;
      int32_t left = int32_t(x.ts_[t].next_ts - x.read_pos(t));
      if (phase[k] == 0 && x.state(t) == kActive && !x.post_waits(t) && x.pending(t) == 0 && left >= 12 &&
          left < 28) {
        phase[k] = 1;
        first_post[k] = uint16_t(m + 1);
      }
    }
  };
  b.on_cycle = [f0](Bench& x, uint16_t m, int c) {
    if (int16_t(uint16_t(m - f0)) < 0) return;
    for (int k = 0; k < kTargets; k++) {
      int t = kFirst + k;
      int at = t + offsets[k];
      if (phase[k] == 0 || uint16_t(m - first_post[k]) > 1) continue;
      Bench::TsState& ts = x.ts_[t];
      if (c == at - 3) x.write_container(t, ts.next_ts, ts.epoch);
      if (c != at) continue;
      size_t pending = x.pending(t);
      if (pending > 1) more_pending++;
      else (pending ? met_pending : met_free)[offsets[k] + 2]++;
      x.post_in_sweep(t, 0, ts.next_ts, uint16_t(m + 3), c < t);
      ts.next_ts += 120;
      if (m != first_post[k]) phase[k] = 0;
    }
  };
  b.run_until(uint16_t(f0 + 120));
  printf("  post_v0: posts in cycles i - 2 to i + 4 with one release pending:");
  for (int k = 0; k < 7; k++) printf(" %d", met_pending[k]);
  printf(", with none:");
  for (int k = 0; k < 7; k++) printf(" %d", met_free[k]);
  printf("\n");
  int least = 1 << 30;
  for (int k = 0; k < 7; k++) least = std::min(least, std::min(met_pending[k], met_free[k]));
  b.expect("post_offsets", least > 0 && more_pending == 0,
           "an offset was not posted with and without a pending release, %d posts with two pending", more_pending);
  b.finish();
  return 0;
}

// The counts of frame n leave the front in loop frame n - 2, and the sweep
// of core frame n - 1 must find them complete. The loop engine visits
// index i about i + 15 loop cycles after its tick (scan, four engine
// stages, nine filter stages and the write-back), so the last count leaves
// the front about 148 loop cycles (185 core cycles) after the tick and the
// arrived flags complete a cycle after the count table. That leaves a
// margin of about 12 core cycles against the sweep's read three cycles
// after the core tick. Each run moves the loop tick later against the core
// tick by a fixed number of core cycles and compares every stream with the
// reference, which expects the counts of every frame. A frame whose counts
// come too late is sent with base counts and fails the counts check.
long skew_run(Bench& report, int offset) {
  Bench b(report.name(), 131);
  std::mt19937 rng(41);
  b.visit_start = 15;
  b.loop_shift = int64_t(offset) * int64_t(2 * kCoreHalf);
  b.queue_command({kShare, 0, 132, uint16_t(b.first_frame + 6)});
  configure_services(b, 100, 1, 12, uint16_t(b.first_frame + 12), rng);
  b.run_until(uint16_t(b.first_frame + 40));
  long compared = 0, failed = 0;
  for (auto& [name, c] : b.checks) {
    Check& total = report.checks[name];
    total.compared += c.compared;
    total.failed += c.failed;
    compared += c.compared;
    failed += c.failed;
    if (c.compared == 0) total.failed++;
  }
  printf("  tick_skew: loop tick %d core cycles later than in the other tests, %ld compared, %ld failed\n", offset,
         compared, failed);
  return failed;
}

// The other tests give the loop tick 0.375 core cycles after the core tick.
// Runs of the loop tick up to 11 core cycles later pass, and from 12 the
// frames are sent with base counts, which tick_skew_past shows.
int skew_case(const char* name, const std::vector<int>& offsets) {
  Bench report(name, 131);
  for (int offset : offsets) skew_run(report, offset);
  report.finish();
  return 0;
}

int run_tick_skew() { return skew_case("tick_skew", {-40, -20, 0, 2, 4, 6, 8, 10, 11}); }
int run_tick_skew_past() { return skew_case("tick_skew_past", {12}); }

// The urgent entry of a commit in V4 (cycle i + 9) reads the word that the
// next visit of the service needs in V1, in cycle i + 6 of the next frame.
// With no wait its read is granted in cycle i + 17, and the grant may come
// 183 cycles later, in cycle i of the next frame, since the word is written
// into its ring slot six cycles after the grant. The store grants nothing
// from cycle i + 8 of every frame until the given cycle of the next frame,
// which puts the first read after the commit at that grant cycle.
// Service 64 runs alone at 12.9375 bytes per frame, above the admission
// limit of 12.5, because the next visit then needs the word of that read
// in about one frame in eight. A frame counts as reaching the edge when the
// next visit packs a byte of the first word that the full ring lacked
// after the commit.
long grant_edge_run(Bench& report, int grant_at) {
  Bench b(report.name(), 141);
  constexpr int kService = 64;
  b.jitter = false;
  b.queue_command({kShare, 0, 40, uint16_t(b.first_frame + 6)});
  b.cfg[kService].fnom = (12u << 28) + (15u << 24);
  b.cfg[kService].seed = 0xD000u;
  b.cfg[kService].delay = 1;
  b.queue_command({kAdd, kService, b.cfg[kService].fnom, uint16_t(b.first_frame + 12)});
  b.ts_[kService].st = kAcquiring;
  const uint16_t f0 = uint16_t(b.first_frame + 30), last = uint16_t(f0 + 60);
  static uint32_t position[3];
  static long edge_frames;
  static bool known;
  edge_frames = 0;
  known = false;
  b.on_cycle = [f0, last, grant_at](Bench& x, uint16_t m, int c) {
    int rel = int16_t(uint16_t(m - f0));
    if (rel < 0 || int16_t(uint16_t(m - last)) > 0) return;
    if (c == kService + 8 && m != last) x.grant_hold = true;
    if (c == grant_at - 1 && rel > 0) x.grant_hold = false;
    if (c == 150) {
      position[0] = position[1];
      position[1] = position[2];
      position[2] = x.read_pos(kService);
      int shift = int((position[1] >> 3) - (position[0] >> 3));
      int last_word = int(((position[1] & 7) + (position[2] - position[1]) - 1) >> 3);
      if (known && shift >= 1 && last_word >= 4 - shift) edge_frames++;
      known = rel >= 2;
    }
  };
  b.run_until(uint16_t(last - 1));
  b.read_core_register(0x005);
  b.run_until(uint16_t(last + 2));
  long compared = 0, failed = 0;
  b.expect("edge_reached", edge_frames >= 5, "only %ld frames with a needed urgent word", edge_frames);
  b.expect("edge_misses", b.reg_c_seen[0x005] && b.last_reg_c[0x005] == 0, "%u words missed",
           b.last_reg_c[0x005]);
  for (auto& [name, c] : b.checks) {
    Check& total = report.checks[name];
    total.compared += c.compared;
    total.failed += c.failed;
    compared += c.compared;
    failed += c.failed;
    if (c.compared == 0) total.failed++;
  }
  printf("  %s: urgent reads granted in cycle %d of the next frame, %ld frames need the word, %u words missed, "
         "%ld compared, %ld failed\n", report.name().c_str(), grant_at, edge_frames, b.last_reg_c[0x005], compared,
         failed);
  return failed;
}

// A read is marked good when its word lies below the written end read at
// the take, and the grant comes at least five cycles after the store write
// that moved the end, where the store needs one. Services 40 to 55 at 12
// bytes per frame are left to run nearly dry, and each is then posted a
// release in the frame before its container is written, as the early read
// of lifecycle. The reads of the release's first words are then not good
// and are read again after the write. Each service's strobe comes at its own
// cycle from i + 5 to i + 20 of the frame after the post, around its
// commit in cycle i + 9, which queues the re-reads. The store applies each
// write the given number of cycles after its strobe.
long written_end_run(Bench& report, int lag) {
  Bench b(report.name(), 151);
  std::mt19937 rng(43);
  constexpr int kFirst = 40, kServices = 16;
  b.store_lag = lag;
  b.queue_command({kShare, 0, 100, uint16_t(b.first_frame + 6)});
  configure_services(b, 40, 1, 3, uint16_t(b.first_frame + 12), rng);
  for (int i = kFirst; i < kFirst + kServices; i++) {
    b.cfg[i].fnom = (12u << 28) + uint32_t(i) * 7919u;
    b.cfg[i].seed = 0xE000u + uint32_t(i);
    b.cfg[i].delay = 2;
    b.queue_command({kAdd, i, b.cfg[i].fnom, uint16_t(b.first_frame + 12)});
    b.ts_[i].st = kAcquiring;
  }
  const uint16_t f0 = uint16_t(b.first_frame + 40);
  static int state[kServices];
  static uint16_t posted[kServices];
  static int written;
  for (int k = 0; k < kServices; k++) state[k] = 0;
  written = 0;
  b.on_core = [f0](Bench& x, uint16_t m, int c) {
    if (c != 150 || int16_t(uint16_t(m - f0)) < 0) return;
    for (int k = 0; k < kServices; k++) {
      int i = kFirst + k;
      if (state[k] == 0) {
        x.cfg[i].feed = false;
        int32_t left = int32_t(x.write_pos(i) - x.read_pos(i));
        if (left > 0 && left < 20 && !x.post_waits(i) && x.pending(i) == 0) {
          x.post(i, 0, x.ts_[i].next_ts, uint16_t(m + 3));
          posted[k] = m;
          state[k] = 1;
        }
      } else if (state[k] == 2 && uint16_t(m - posted[k]) == 6) {
        x.cfg[i].feed = true;
        state[k] = 3;
      }
    }
  };
  b.on_cycle = [](Bench& x, uint16_t m, int c) {
    for (int k = 0; k < kServices; k++) {
      int i = kFirst + k;
      if (state[k] == 1 && m == uint16_t(posted[k] + 1) && c == i + 4 + k) {
        Bench::TsState& t = x.ts_[i];
        x.write_container(i, t.next_ts, t.epoch);
        t.next_ts += 120;
        state[k] = 2;
        written++;
      }
    }
  };
  b.run_until(uint16_t(f0 + 60));
  b.expect("written_end_reached", written == kServices, "%d of %d early containers written", written, kServices);
  long compared = 0, failed = 0;
  for (auto& [name, c] : b.checks) {
    Check& total = report.checks[name];
    total.compared += c.compared;
    total.failed += c.failed;
    compared += c.compared;
    failed += c.failed;
    if (c.compared == 0) total.failed++;
  }
  printf("  %s: store writes applied %d cycles after their strobe, %d early containers, %ld compared, %ld failed\n",
         report.name().c_str(), lag, written, compared, failed);
  return failed;
}

int run_grant_edges() {
  Bench report("grant_edges", 141);
  grant_edge_run(report, 64);
  written_end_run(report, 5);
  report.finish();
  return 0;
}

int run_grant_edges_past() {
  Bench report("grant_edges_past", 141);
  grant_edge_run(report, 65);
  written_end_run(report, 6);
  report.finish();
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  for (int k = 1; k < argc; k++) if (!strcmp(argv[k], "-v")) g_verbose = true;
  std::string only;
  for (int k = 1; k < argc; k++) if (argv[k][0] != '-' && argv[k][0] != '+') only = argv[k];
  // The tests of the second list show a check failing past its margin and
  // run only by name.
  struct { const char* name; int (*fn)(); bool listed; } tests[] = {
    {"basic", run_basic, true},       {"deferral", run_deferral, true}, {"overrun", run_overrun, true},
    {"lifecycle", run_lifecycle, true}, {"crossing", run_crossing, true},
    {"crossing_mixed", run_crossing_mixed, true}, {"commands", run_commands, true},
    {"resets", run_resets, true},     {"hold_drain", run_hold_drain, true}, {"early_tick", run_early_tick, true},
    {"early_tick_next", run_early_tick_next, true}, {"queue_peak", run_queue_peak, true},
    {"hold_after_finish", run_hold_after_finish, true}, {"fetch_limit", run_fetch_limit, true},
    {"fetch_backlog", run_fetch_backlog, true}, {"tick_skew", run_tick_skew, true},
    {"grant_edges", run_grant_edges, true}, {"post_v0", run_post_v0, true}, {"resend", run_resend, true},
    {"cancel_quiet", run_cancel_quiet, true},
    {"tick_skew_past", run_tick_skew_past, false}, {"grant_edges_past", run_grant_edges_past, false},
  };
  for (auto& t : tests) {
    if (only.empty() ? !t.listed : only != t.name) continue;
    printf("%s\n", t.name);
    t.fn();
  }
  printf("%d passed, %d failed\n", g_passed, g_failed);
  return g_failed == 0 && g_passed > 0 ? 0 : 1;
}
