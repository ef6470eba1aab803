#pragma once

#include <chrono>
#include <cmath>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "checks.hpp"
#include "framer.hpp"
#include "host.hpp"
#include "receiver.hpp"
#include "tracker.hpp"

class Vtb_top;
class VerilatedContext;

namespace tb {

constexpr uint64_t kFrame = 2000000;   // 2 us in ps
constexpr uint64_t kRefHalf = 20000;

// Piecewise linear ingress clock offset, in ppm against the reference
struct PpmPoint {
  double frame = 0;
  double ppm = 0;
};

class Bench {
 public:
  Bench(int argc, char** argv, Checks& checks);
  ~Bench();

  // SIMULATION
  void run_until(uint64_t end_ps);
  void run_frames(double frames) { run_until(now + uint64_t(frames * kFrame)); }
  bool run_while(const std::function<bool()>& busy, uint64_t limit_ps);
  void at(uint64_t when_ps, const std::function<void()>& action);   // runs once the time has come
  uint64_t now = 0;
  double wall_seconds() const;
  bool timed_out() const { return timed_out_; }
  double wall_limit = 1e9;

  // PINS
  void set_reset(bool asserted);
  void stop_ingress(bool stopped);
  bool ingress_stopped() const { return rx_stopped_; }
  std::vector<PpmPoint> ppm_points;
  double rx_offset_ppm = 0;                // added to the ingress offset, for a clock off frequency
  double ppm_now() const;

  // HOST PORT
  Access access(bool write, uint16_t address, uint32_t data, uint64_t limit_ps = 200000000);
  uint32_t read(uint16_t address, int* status = nullptr);
  int write(uint16_t address, uint32_t data);
  void short_write(uint16_t address, uint32_t data);   // CS_N rises after the last data nibble
  QspiHost qspi;
  uint64_t contention = 0;

  // OBSERVED
  int domain_reset() const;
  int soft_resets() const;                 // SOFT_RESET bits 0 to 3 at the host interface
  bool rx_locked() const;
  int pll_locks() const;
  bool irq_asserted() const;
  void set_monitor(int clock, int mode);   // the clock monitor's view: 0 as is, 1 stopped, 2 fast, 3 slow
  void set_loop_request(bool on);          // loop soft reset net, see tb_top.sv
  std::function<void(int side, int op, int service)> on_command;   // every command trace, before the tracker's
  void set_ref_ppm(double ppm) { ref_half_ = uint64_t(std::llround(double(kRefHalf) / (1.0 + ppm * 1e-6))); }

  LineFramer framer;
  Receiver receiver;
  std::unique_ptr<Tracker> tracker;
  Checks& checks;

  // Pin tables read from rtl/pin_map_pkg.sv at elaboration
  std::array<int, 8> tx_lane{};
  std::array<bool, 8> tx_invert{};
  std::array<int, 8> rx_lane{};
  std::array<bool, 8> rx_invert{};
  bool pins_seen = false;

  // Egress pins while tx is in reset, and the timing of register requests
  uint64_t tx_bits_in_reset = 0;
  uint64_t tx_ones_in_reset = 0;
  std::array<uint64_t, 5> reset_start_ps{};    // last assertion of each domain reset
  std::array<uint64_t, 5> reset_end_ps{};      // last release of each domain reset
  std::array<uint64_t, 4> soft_start_ps{};     // last rise of SOFT_RESET bits 0 to 3
  std::array<uint64_t, 4> soft_end_ps{};       // last fall of the same bits
  bool tx_soft_reset = false;                  // the tx reset in progress came from SOFT_RESET bit 3 alone
  std::deque<std::pair<uint64_t, int>> core_ticks;   // time and frame of the recent core frame ticks
  std::deque<uint64_t> frame_marks;            // recent ends of the frame lane's word 0 marker at the pins
  std::array<uint64_t, 4> request_ps{};        // last register request into rx, core, loop, tx
  std::array<uint64_t, 4> bridge_start_ps{};   // ctrl side of the last access of each bridge
  std::array<uint64_t, 4> bridge_done_ps{};
  uint64_t records = 0;                        // results written by the command processor
  std::function<void()> on_record;

  // Per-service counts that may still be queued in the counter unit at a core
  // reset: the traced events of the last one to two core frames before it.
  // Kept per counter id 0 to 4 and 6 (accepted, lost, stale, overflow,
  // re-center, holdover).
  std::array<std::array<uint64_t, 7>, 512> counter_slack{};
  void note_tick_counts();

  // DPI
  void egress(int data, int frame);

 private:
  void apply_pins();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  std::chrono::steady_clock::time_point started_;
  bool timed_out_ = false;

  std::multimap<uint64_t, std::function<void()>> timed_;
  uint64_t ref_next_ = kRefHalf;
  uint64_t ref_half_ = kRefHalf;
  bool rx_stopped_ = false;
  bool rx_level_ = false;
  long double rx_edge_ = 0;       // next edge
  long double rx_data_ = 0;       // next data change, half a bit before the edge
  long double rx_half_ = 0;
  long double rx_stop_ = 0;
  HostPins pins_;
  int last_reset_ = 0x1F;
  int last_soft_ = 0;
  uint32_t frame_lane_ = 0;
  int last_request_ = 0;
  int last_start_ = 0;
  int last_done_ = 0;
  std::array<std::array<std::array<uint64_t, 7>, 512>, 2> tick_counts_{};
  uint64_t tick_counts_taken_ = 0;
};

extern Bench* bench;

}  // namespace tb
