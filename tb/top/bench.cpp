#include "bench.hpp"

#include <cmath>

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

Bench* bench = nullptr;

namespace {

constexpr long double kBitPs = (long double)kFrame / kFrameBits;   // 600 Mb/s at 0 ppm

uint64_t ps(long double t) { return uint64_t(std::llround(t)); }

}  // namespace

Bench::Bench(int argc, char** argv, Checks& checks_in)
    : checks(checks_in), context_(new VerilatedContext), started_(std::chrono::steady_clock::now()) {
  bench = this;
  context_->commandArgs(argc, argv);
  top_.reset(new Vtb_top(context_.get()));
  top_->ref_clk = 0;
  top_->rx_clk = 0;
  top_->rx_frame = 0;
  top_->rx_data = 0;
  top_->qspi_sck = 0;
  top_->qspi_cs_n = 1;
  top_->host_io_out = 0;
  top_->host_io_oe = 0;
  top_->host_reset_n = 0;
  top_->monitor_mode = 0;
  top_->loop_request = 0;
  rx_half_ = kBitPs;
  rx_edge_ = rx_half_;
  rx_data_ = rx_edge_ - rx_half_ / 2;
  context_->time(0);
  top_->eval();
}

Bench::~Bench() {
  top_->final();
  bench = nullptr;
}

double Bench::wall_seconds() const {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - started_).count();
}

// PINS
void Bench::set_reset(bool asserted) { top_->host_reset_n = asserted ? 0 : 1; }

// The line framer pauses with its clock, so both pending events move by the
// length of the stop and no bit is lost or repeated.
void Bench::stop_ingress(bool stopped) {
  if (stopped == rx_stopped_) return;
  rx_stopped_ = stopped;
  if (stopped) {
    rx_stop_ = (long double)now;
  } else {
    long double pause = (long double)now - rx_stop_;
    rx_edge_ += pause;
    rx_data_ += pause;
  }
}

double Bench::ppm_now() const {
  double frame = double(now) / double(kFrame);
  if (ppm_points.empty()) return rx_offset_ppm;
  if (frame <= ppm_points.front().frame) return ppm_points.front().ppm + rx_offset_ppm;
  for (size_t k = 1; k < ppm_points.size(); ++k) {
    const PpmPoint& a = ppm_points[k - 1];
    const PpmPoint& b = ppm_points[k];
    if (frame <= b.frame) return a.ppm + (b.ppm - a.ppm) * (frame - a.frame) / (b.frame - a.frame) + rx_offset_ppm;
  }
  return ppm_points.back().ppm + rx_offset_ppm;
}

// COUNTER SLACK AT A CORE RESET
namespace {

std::array<uint64_t, 7> traced_counts(const Tracker::Counts& n) {
  return {n.accepted, n.lost, n.stale, n.overflow, n.recenter, 0, n.holdover};
}

}  // namespace

void Bench::note_tick_counts() {
  if (!tracker) return;
  auto& slot = tick_counts_[tick_counts_taken_++ & 1];
  for (int s = 0; s < 512; ++s) slot[s] = traced_counts(tracker->counts[s]);
}

int Bench::domain_reset() const { return top_->domain_rst; }
int Bench::soft_resets() const { return top_->soft_rst; }
bool Bench::rx_locked() const { return top_->rx_locked; }
int Bench::pll_locks() const { return top_->pll_lock; }
bool Bench::irq_asserted() const { return top_->host_irq_n == 0; }

void Bench::set_monitor(int clock, int mode) {
  int shift = 2 * clock;
  top_->monitor_mode = uint8_t((top_->monitor_mode & ~(3 << shift)) | ((mode & 3) << shift));
}

void Bench::set_loop_request(bool on) { top_->loop_request = on ? 1 : 0; }

void Bench::apply_pins() {
  top_->qspi_sck = pins_.sck;
  top_->qspi_cs_n = pins_.cs_n;
  top_->host_io_out = pins_.io_out;
  top_->host_io_oe = pins_.io_oe;
}

// TIME LOOP
// The testbench's own edges and the model's timed events are merged in one
// loop, so that every edge gets its own evaluation at its exact time.
void Bench::run_until(uint64_t end) {
  while (!timed_out_) {
    uint64_t t = end;
    t = std::min(t, ref_next_);
    if (!rx_stopped_) t = std::min(t, std::min(ps(rx_data_), ps(rx_edge_)));
    if (qspi.busy()) t = std::min(t, qspi.next_ps());
    if (top_->eventsPending()) t = std::min(t, top_->nextTimeSlot());
    if (t < now) t = now;
    now = t;
    context_->time(now);

    if (now == ref_next_) {
      top_->ref_clk ^= 1;
      ref_next_ += ref_half_;
    }
    if (!rx_stopped_ && now == ps(rx_data_)) {
      uint8_t data = 0, frame = 0;
      framer.next_bit((long double)now, rx_half_, data, frame);
      top_->rx_data = data;
      top_->rx_frame = frame;
      rx_data_ = rx_edge_ + rx_half_ / 2;
    }
    if (!rx_stopped_ && now == ps(rx_edge_)) {
      top_->rx_clk ^= 1;
      rx_level_ = top_->rx_clk;
      rx_half_ = kBitPs / (1.0L + (long double)ppm_now() * 1e-6L);
      rx_edge_ += rx_half_;
    }
    if (qspi.busy() && now == qspi.next_ps()) {
      qspi.event(now, top_->host_io_in, pins_);
      apply_pins();
    }
    top_->eval();
    if (top_->host_io_oe && top_->target_io_oe) ++contention;
    int resets = top_->domain_rst;
    if (resets != last_reset_) {
      for (int d = 0; d < 5; ++d) {
        if (!((last_reset_ >> d) & 1) && ((resets >> d) & 1)) reset_start_ps[d] = now;
        if (((last_reset_ >> d) & 1) && !((resets >> d) & 1)) reset_end_ps[d] = now;
      }
      // A tx reset from the reset pin or a loss of PLL A lock cuts the frame
      // on the lanes, which is then not a frame. One from SOFT_RESET bit 3
      // must cut none, so the receiver judges those frames itself. A request
      // cleared before the frame start that takes it still resets tx, up to
      // about a frame after the clear.
      if ((resets >> 3) & 1 & ~(last_reset_ >> 3)) {
        bool requested = ((top_->soft_rst >> 3) & 1) || now - soft_end_ps[3] < kFrame + kFrame / 10;
        tx_soft_reset = requested && top_->host_reset_n && (top_->pll_lock & 1);
        if (!tx_soft_reset) receiver.cut();
      }
      if (!((resets >> 3) & 1)) tx_soft_reset = false;
      // The older of the two tick snapshots is one to two frames old
      if ((resets >> 1) & 1 & ~(last_reset_ >> 1) && tracker && tick_counts_taken_ >= 2) {
        const auto& old = tick_counts_[tick_counts_taken_ & 1];
        for (int s = 0; s < 512; ++s) {
          std::array<uint64_t, 7> current = traced_counts(tracker->counts[s]);
          for (int id = 0; id < 7; ++id) counter_slack[s][id] += current[id] - old[s][id];
        }
      }
      last_reset_ = resets;
      if (tracker) tracker->resets(resets);
    }
    int soft = top_->soft_rst;
    for (int d = 0; d < 4; ++d) {
      if (!((last_soft_ >> d) & 1) && ((soft >> d) & 1)) soft_start_ps[d] = now;
      if (((last_soft_ >> d) & 1) && !((soft >> d) & 1)) soft_end_ps[d] = now;
    }
    last_soft_ = soft;
    int starts = top_->bridge_start, dones = top_->bridge_done;
    for (int d = 0; d < 4; ++d) {
      if (!((last_start_ >> d) & 1) && ((starts >> d) & 1)) bridge_start_ps[d] = now;
      if (!((last_done_ >> d) & 1) && ((dones >> d) & 1)) bridge_done_ps[d] = now;
    }
    last_start_ = starts;
    last_done_ = dones;
    int requests = top_->domain_req;
    if (requests != last_request_) {
      for (int d = 0; d < 4; ++d)
        if (!((last_request_ >> d) & 1) && ((requests >> d) & 1)) request_ps[d] = now;
      last_request_ = requests;
    }
    while (!timed_.empty() && timed_.begin()->first <= now) {
      std::function<void()> action = timed_.begin()->second;
      timed_.erase(timed_.begin());
      action();
    }
    if (now >= end) break;
    if ((now & 0xFFFFF) < 4096 && wall_seconds() > wall_limit) timed_out_ = true;
  }
}

void Bench::at(uint64_t when_ps, const std::function<void()>& action) { timed_.insert({when_ps, action}); }

bool Bench::run_while(const std::function<bool()>& busy, uint64_t limit_ps) {
  uint64_t limit = now + limit_ps;
  while (busy() && now < limit && !timed_out_) run_until(std::min(limit, now + 20000));
  return !busy();
}

// HOST PORT
Access Bench::access(bool write, uint16_t address, uint32_t data, uint64_t limit_ps) {
  Access a;
  a.write = write;
  a.address = address;
  a.wdata = data;
  run_while([&] { return qspi.busy(); }, limit_ps);
  qspi.start(&a, now);
  if (!run_while([&] { return !a.done; }, limit_ps)) a.status = kStatusNoMark;
  return a;
}

uint32_t Bench::read(uint16_t address, int* status) {
  Access a = access(false, address, 0);
  if (status) *status = a.status;
  return a.rdata;
}

int Bench::write(uint16_t address, uint32_t data) { return access(true, address, data).status; }

void Bench::short_write(uint16_t address, uint32_t data) {
  Access a;
  a.write = true;
  a.address = address;
  a.wdata = data;
  a.ends_early = true;
  run_while([&] { return qspi.busy(); }, 200000000);
  qspi.start(&a, now);
  run_while([&] { return !a.done; }, 200000000);
}

// EGRESS
void Bench::egress(int data, int frame) {
  if ((top_->domain_rst >> 3) & 1) {
    ++tx_bits_in_reset;
    if (data) ++tx_ones_in_reset;
  }
  // The frame lane is high for word 0 alone, so its window reads 0x00FF00
  // (0xFF00FF inverted) eight bits after the marker, wherever the receiver stands.
  frame_lane_ = ((frame_lane_ << 1) | uint32_t(frame & 1)) & 0xFFFFFF;
  if (frame_lane_ == 0x00FF00 || frame_lane_ == 0xFF00FF) {
    frame_marks.push_back(now);
    if (frame_marks.size() > 256) frame_marks.pop_front();
  }
  receiver.bit(uint8_t(data), uint8_t(frame), tx_soft_reset);
  while (!receiver.frames.empty()) {
    receiver.frames.front().end_ps = now;
    if (tracker) tracker->egress(receiver.frames.front());
    receiver.frames.pop_front();
  }
}

}  // namespace tb

// DPI
using tb::bench;

extern "C" void tb_pins(int tx_map, int tx_invert, int rx_map, int rx_invert) {
  if (!bench) return;
  for (int j = 0; j < 8; ++j) {
    bench->tx_lane[j] = (tx_map >> (3 * j)) & 7;
    bench->tx_invert[j] = (tx_invert >> j) & 1;
    bench->rx_lane[j] = (rx_map >> (3 * j)) & 7;
    bench->rx_invert[j] = (rx_invert >> j) & 1;
  }
  bench->pins_seen = true;
}

extern "C" void tb_record() {
  if (!bench) return;
  ++bench->records;
  if (bench->on_record) bench->on_record();
}

extern "C" void tb_egress(int data, int frame) {
  if (bench) bench->egress(data, frame);
}

extern "C" void tb_core_cycle(int frame, int tick, int locked) {
  if (bench && tick) {
    bench->core_ticks.push_back({bench->now, frame});
    if (bench->core_ticks.size() > 16) bench->core_ticks.pop_front();
    bench->note_tick_counts();
  }
  if (bench && bench->tracker) bench->tracker->core_cycle(uint32_t(frame), tick, locked, (long double)bench->now);
}

extern "C" void tb_loop_cycle(int frame, int tick) {
  if (bench && bench->tracker) bench->tracker->loop_cycle(uint32_t(frame), tick);
}

extern "C" void tb_acc(int group, int index, int ts, int action, int fill, int rel_m, int wait_bad, int at) {
  if (bench && bench->tracker)
    bench->tracker->acc(group, index, uint32_t(ts), action, fill, uint32_t(rel_m), wait_bad != 0, uint32_t(at));
}

extern "C" void tb_post(int group, int kind, int index, int ts, int frame, int at) {
  if (bench && bench->tracker) bench->tracker->post(group, kind, index, uint32_t(ts), uint32_t(frame), uint32_t(at));
}

extern "C" void tb_release(int group, int kind, int index, int error, int frame, int at) {
  if (bench && bench->tracker) bench->tracker->release(group, kind, index, error, uint32_t(frame), uint32_t(at));
}

extern "C" void tb_visit(int group, int kind, int index, int error, int rel_frame, int loop_frame) {
  if (bench && bench->tracker)
    bench->tracker->visit(group, kind, index, error, uint32_t(rel_frame), uint32_t(loop_frame));
}

extern "C" void tb_replace(int group, int index, int pos, int frame, int at) {
  if (bench && bench->tracker) bench->tracker->replace(group, index, uint32_t(pos), uint32_t(frame), uint32_t(at));
}

extern "C" void tb_store(int write, int write_addr, int clear, int injected, int read, int read_addr) {
  if (bench && bench->tracker) bench->tracker->store(write, write_addr, clear, injected, read, read_addr);
}

extern "C" void tb_command(int side, int op, int service, int fnom, int profile, int frame) {
  if (bench && bench->on_command) bench->on_command(side, op, service);
  if (bench && bench->tracker) bench->tracker->command(side, op, service, uint32_t(fnom), profile, uint32_t(frame));
}
