#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "checks.hpp"
#include "fgotn_model.hpp"
#include "framer.hpp"
#include "receiver.hpp"

namespace tb {

// Faults planted in the testbench's own expectations, one per check class
struct Plant {
  std::string kind;   // empty for a clean run
  bool fired = false;
  bool is(const char* name) const { return kind == name; }
};

// A command that the host committed, before its trace is seen
struct Request {
  int op = 0;                 // 0 add, 1 delete, 2 re-rate, 3 share
  int service = 0;            // group for a share
  uint32_t fnom = 0;          // words for a share
  int profile = 0;
  uint32_t seed = 0;
  int64_t commit_first = 0;   // egress frames around the commit write
  int64_t commit_last = 0;
  bool traced = false;
  bool withdrawn = false;
  int64_t n0 = -1;
  bool cancelled = false;     // the command processor sent its cancel
  bool restores = false;      // this is a cancel, which changes nothing at n0
  bool late = false;          // taken by a side after its n0, applied from `applied`
  int64_t applied = -1;
};

// Follows the RTL's arrival-side decisions, posts them to the model, steps
// the model frame by frame and compares every egress frame with it.
class Tracker {
 public:
  Tracker(Checks& checks, const fgotn::Config& config, LineFramer& framer, Plant& plant);

  // OBSERVATIONS
  void core_cycle(uint32_t frame, bool tick, bool rx_locked, long double now_ps);
  void loop_cycle(uint32_t frame, bool tick);
  void acc(int group, int index, uint32_t ts, int action, int32_t fill, uint32_t rel_m, bool wait_bad, uint32_t at);
  void post(int group, int kind, int index, uint32_t ts, uint32_t rel_frame, uint32_t at);
  void release(int group, int kind, int index, int32_t error, uint32_t frame, uint32_t at);
  void visit(int group, int kind, int index, int32_t error, uint32_t rel_frame, uint32_t loop_frame);
  void replace(int group, int index, uint32_t pos, uint32_t frame, uint32_t at);
  void command(int side, int op, int service, uint32_t fnom, int profile, uint32_t frame);
  void loop_takes(Request& seen, int64_t applied);
  void store(bool write, int write_addr, bool clear, bool injected, bool read, int read_addr);
  void egress(const EgressFrame& frame);
  void resets(int mask);                  // domain resets {ctrl, tx, loop, core, rx}, at every change

  // EXPECTATIONS
  // A command is expected from its commit on, and withdrawn if the port
  // does not admit it.
  size_t request(const Request& r) {
    requests_.push_back(r);
    return requests_.size() - 1;
  }
  void withdraw(size_t id);
  int64_t n0_of(size_t id) const { return requests_.at(id).traced ? requests_.at(id).n0 : -1; }
  // From a frame on, no service but the listed ones may re-center, drop a
  // container or enter holdover, and no segment may overrun
  void quiet(int64_t from, const std::set<int>& except) { quiet_from_ = from, quiet_except_ = except; }
  std::array<uint64_t, 512> window_checked{};   // bytes checked below a re-center TS, since the last core reset
  void outage(long double from_ps, long double to_ps) { outages_.push_back({from_ps, to_ps}); }
  void set_timeout(int profile, uint32_t frames) { timeouts_[profile] = frames; }
  void set_setpoint(int setpoint) { setpoint_ = setpoint; }
  void suspend(const std::string& why);   // stop comparing, for the resets the model cannot follow
  void arm() { armed_ = true; }           // traces before the first reset ends carry no meaning
  void expect_no_replace() { no_replace_ = true; }
  void measure_rates(int64_t from, const std::array<double, 512>& bytes_per_frame);
  void forget_rate(int s) { rate_expected_[s] = 0; }   // its source stopped
  void mark_actions();                    // first action of every service from now on
  std::array<int, 512> first_action{};    // -1 until seen after the mark
  std::deque<EgressFrame> recent;         // last received frames, also while suspended
  std::array<int, 512> descriptor_state{};   // state field of each service's last valid descriptor, -1 before one
  struct Header {
    uint16_t descriptor = 0;
    uint16_t share_channel = 0;
  };
  std::map<int64_t, Header> compared_headers;   // headers that check_header compared, the last 2048 frames
  uint64_t received_count = 0;            // frames received so far; recent ends with the newest
  // Frames received after the count was "since", oldest first
  std::vector<EgressFrame> received_since(uint64_t since) const {
    std::vector<EgressFrame> out;
    uint64_t first = received_count - recent.size();
    for (uint64_t k = std::max(since, first); k < received_count; ++k) out.push_back(recent[k - first]);
    return out;
  }
  void finish();

  // STORE
  // The testbench's account of every store word: written clean, with the
  // injected bit flips, or with the clear pattern, and the SECDED outcome that
  // each read must then have.
  void arm_injection(int flips) { injection_flips_ = flips; injection_armed_ = true; }
  bool injection_taken() const { return !injection_armed_; }
  struct Injected {
    int address = 0;
    int flips = 0;
    int64_t frame = 0;        // core frame of the write
    uint64_t reads = 0;       // reads before it was written again
    bool reported = false;    // the mapper reported the word not valid
    bool overwritten = false;
  };
  std::vector<Injected> injected;
  uint64_t store_corrected = 0;   // reads that must correct one bit, since the last core reset
  uint64_t store_bad = 0;         // reads that must be uncorrectable
  uint64_t store_unknown = 0;     // reads of words whose content the testbench does not know
  int store_last_address = -1;    // newest read with an error, and its kind
  bool store_last_bad = false;

  // STATE
  bool compare_on() const { return !suspended_; }
  int64_t core_now() const { return core_now_; }
  int64_t loop_now() const { return loop_now_; }
  int64_t model_frame() const { return model_next_ - 1; }
  int64_t compared_frames() const { return compared_; }
  int64_t first_compared() const { return first_compared_; }
  int64_t last_compared() const { return last_compared_; }
  bool rx_locked() const { return rx_locked_; }
  int64_t lock_losses() const { return lock_losses_; }
  const fgotn::Converter& model() const { return model_; }
  Decoder decoder;
  int debug_service_ = -1;
  uint64_t received_count_ = 0;
  Receiver* receiver = nullptr;

  // Expected counters from the traced decisions, per service
  struct Counts {
    uint64_t accepted = 0, lost = 0, stale = 0, overflow = 0, recenter = 0, idle = 0, holdover = 0;
  };
  std::array<Counts, 512> counts{};
  std::array<uint64_t, 2> port_hec{}, port_type{}, port_align{}, port_cid{}, port_wait{};
  uint64_t replaced_bytes(int s) const { return model_.replaced_bytes(s); }
  int64_t replaced_changed(int s) const { return replaced_changed_[s]; }
  std::array<int64_t, 512> holdover_frame{};      // last holdover entry, core frame
  std::array<uint64_t, 4> held_count{};                // held drops per group, since the last core reset
  std::map<std::string, uint64_t> rules;           // acceptance decisions by the rule that made them

 private:
  struct Accepted {
    uint32_t ts = 0;
    int action = 0;
    int64_t frame = 0;        // core frame of the trace
    int cycle = 0;
    uint32_t wait = 0;
    bool wait_known = true;   // false when the wait word of its frame failed its CRC
    int64_t rel_m = -1;       // release frame posted to the mapper
    int64_t posted = -1;      // core frame of the post to the mapper
    int64_t posted_m = -1;    // release frame of that post
    bool no_sample = false;   // released without a sample
  };
  struct Released {
    int service = 0;
    int kind = 0;             // 0 sample, 1 re-center, 2 holdover, 3 release without a sample
    uint32_t ts = 0;
    int32_t error = 0;
    int64_t m = 0;
    int64_t accepted_frame = 0;
    int64_t loop = INT64_MIN;
    int64_t seen_frame = 0;
  };
  struct ReadCheck {
    int service;
    int64_t frame;
    int cycle;
    uint32_t read;
  };
  struct PageWord {
    bool written = false;
    uint32_t position = 0;
    uint64_t changes = 0;          // changes of the service at the write, see changes_
    int64_t accepted_frame = -1;
  };
  struct Recenter {
    int64_t accepted = 0;          // core frames of the trace, the post and the release
    int64_t posted = INT64_MAX;
    int64_t released = INT64_MAX;
  };
  struct Mirror {
    fgotn::Acceptance a;
    int profile = 0;
    int64_t last_accept = 0;
    int64_t rerate_start = INT64_MIN;   // n0 - 1 of the last re-rate applied here
    bool holdover_due_reported = false;
  };
  struct PendingCommand {
    int64_t n0;
    int op;
    int profile;
  };

  void try_step();
  bool replace_plausible(int s, uint32_t pos, int64_t n) const;
  bool in_range(int s, uint32_t pos) const;
  bool read_missed(int s, uint32_t pos, int64_t n) const;
  bool former_tag_passes(int s, uint32_t pos) const;
  bool recenter_pending(int s, int64_t n, bool surely) const;
  void step(int64_t n);
  void compare(int64_t n, const Decoded& d);
  void check_header(int64_t n, const EgressFrame& f);
  void match_sides();
  void post_release(Released& r);
  void post_holdover(int s, int64_t frame);
  bool holdover_counted(int s, int64_t frame) const;
  int64_t timeout_start(int s, int64_t frame, int& profile) const;
  bool cancel(int op, int service, uint32_t fnom, int profile, int64_t n0);
  int64_t late_frame(int side, int service) const;
  void post_side(fgotn::Side side, int op, int service, uint32_t fnom, int profile, uint32_t seed, int64_t frame);
  int64_t frame_of(uint32_t at) const { return extend(at >> 16, core_now_); }
  static int cycle_of(uint32_t at) { return int(at & 0xFF); }
  void fill_sent();
  bool in_outage(long double ps) const;
  int64_t extend(uint32_t low, int64_t near) const { return near + int16_t(uint16_t(low - uint16_t(near))); }

  Checks& checks_;
  LineFramer& framer_;
  Plant& plant_;
  fgotn::Converter model_;
  int setpoint_;
  std::array<uint32_t, 8> timeouts_{};

  int64_t core_now_ = -1;
  int core_cycle_ = 0;
  int64_t loop_now_ = -1;
  int loop_cycle_ = 0;
  int64_t model_next_ = 0;
  bool suspended_ = false;
  bool armed_ = false;
  int resets_ = 0;
  bool core_wait_tick_ = false;           // a core reset ended, its end record waits for the next tick
  bool loop_wait_tick_ = false;
  bool tx_wait_tick_ = false;
  int64_t last_received_ = -1;            // newest egress frame received
  int64_t tx_reset_end_ = INT64_MIN / 2;
  std::vector<std::pair<int64_t, int64_t>> loop_drops_;   // loop frames without visits
  std::set<int64_t> core_reset_begins_;
  long double core_reset_ps_ = 0;
  void post_reset(fgotn::Domain domain, bool begin, int64_t n);
  bool no_replace_ = false;
  int64_t rates_from_ = -1;
  std::array<double, 512> rate_expected_{};
  std::array<uint64_t, 512> rate_bytes_{};
  int64_t rate_frames_ = 0;
  long double lock_lost_ps_ = -1;
  bool rx_locked_ = false;
  int64_t lock_lost_frame_ = INT64_MIN / 2;
  int64_t lock_losses_ = 0;
  long double now_ps_ = 0;

  // Timestamper lock and cycle count, per core edge
  struct CoreEdge {
    uint32_t at = 0;          // {frame, cycle} as the traces carry it
    bool locked = false;
    int tick_count = 0;
  };
  std::array<CoreEdge, 8> core_edges_{};
  uint64_t core_edge_count_ = 0;
  int tick_count_ = 255;                  // 1 after a tick, stops at 255, no reset
  bool hold_end_unseen_ = true;           // no trace since the last core reset
  uint64_t after_hold_until_ = 0;         // core edges up to this one are counted as after a core hold
  bool wait_frame_open_ = false;          // the next container's ingress frame may have lost its wait word
  int64_t wait_frame_ = -1;               // that ingress frame
  int wait_frame_lost_ = -1;              // its wait word as the timestamper had it, -1 before its first container
  uint64_t held_drops_ = 0;
  uint64_t lock_change_edge_ = 0;          // core edge of the last change of rx_locked
  uint64_t hold_change_edge_ = 0;          // core edge at which the cycle count last reached or left 255

  // Arrival side
  size_t sent_cursor_ = 0;
  std::array<std::deque<Sent>, 512> sent_{};
  std::vector<std::pair<long double, long double>> outages_;
  std::array<Mirror, 512> mirror_{};
  std::array<std::deque<Accepted>, 512> accepted_{};
  std::array<std::deque<Accepted>, 512> reset_dropped_{};   // released while a loop reset dropped the event
  std::array<std::deque<Released>, 512> unused_{};   // released, not yet seen at a visit
  std::map<int64_t, std::vector<Released>> posted_;  // by m, in post order
  std::deque<ReadCheck> read_checks_;
  std::map<int64_t, std::vector<std::pair<int, uint32_t>>> replaces_;
  std::array<std::vector<PendingCommand>, 512> mirror_commands_{};

  // Mirror of the pages and of the word validity rule, for the replaced-word
  // check. The invalid range is kept as the mapper keeps it, as two distances
  // below W_s saturated at 511.
  std::array<std::array<PageWord, 32>, 512> page_{};
  std::array<uint32_t, 512> write_pos_{};
  std::array<uint32_t, 512> low_ = filled<uint32_t>(511);    // W_s - L_s
  std::array<uint32_t, 512> high_{};                          // W_s - H_s
  std::array<bool, 512> fresh_ = filled<bool>(true);          // first visit after an add or a core reset
  std::array<bool, 512> discard_{};                           // the visit of the packing discards the ring
  // Re-centers, adds and deletes of each service since the start, of which
  // the former epoch tag kept the count modulo 16
  std::array<uint64_t, 512> changes_{};
  uint64_t alias_replaced_ = 0;   // replaced words that the former check would refuse
  template <typename T> static std::array<T, 512> filled(T value) {
    std::array<T, 512> a;
    a.fill(value);
    return a;
  }
  std::array<std::array<uint32_t, 512>, 64> read_history_{};
  std::array<int64_t, 512> replaced_changed_{};
  std::array<std::deque<Recenter>, 512> recenters_{};
  std::array<uint64_t, 512> replaced_last_{};

  std::vector<uint8_t> store_word_ = std::vector<uint8_t>(16384, 3);   // 0 clean, 1 one flip, 2 uncorrectable, 3 unknown
  std::vector<int> store_injected_ = std::vector<int>(16384, -1);       // entry of injected, while not written again
  std::vector<int64_t> store_bad_read_ = std::vector<int64_t>(16384, INT64_MIN / 2);   // core frame of a read of an injected word
  int injection_flips_ = 0;
  bool injection_armed_ = false;

  // Payload origin: the source in force and the TS of the newest re-center in
  // force, per service, for the checks of old words and of the source
  struct Origin {
    bool known = false;       // seed known from an add
    uint32_t seed = 0;
    bool recentered = false;  // a re-center is in force
    uint32_t ts = 0;
  };
  std::array<Origin, 512> origin_{};
  int64_t quiet_from_ = INT64_MAX;
  std::set<int> quiet_except_;
  void disturbed(int s, int64_t frame, const char* what);
  void check_origin(int64_t n, int s, uint32_t start, const std::vector<uint8_t>& bytes);
  void check_pending(int64_t n, int s, const std::vector<uint8_t>& bytes);
  std::vector<uint8_t> plant_alias(int s, uint32_t start, const std::vector<uint8_t>& bytes);

  // Commands and egress
  std::vector<Request> requests_;
  std::deque<Request> core_side_;
  std::deque<Request> loop_side_;
  std::vector<Request> loop_held_;   // taken by the loop before its first tick after a reset
  std::map<int64_t, std::vector<Request>> in_force_;   // by n0
  std::map<int64_t, std::pair<EgressFrame, Decoded>> decoded_;
  int64_t compared_ = 0;
  int64_t first_compared_ = -1;
  int64_t last_compared_ = -1;
};

}  // namespace tb
