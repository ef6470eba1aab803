// Bit-exact model of the converter's timing loop, store positions and egress counts.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <iosfwd>
#include <memory>
#include <string>
#include <vector>

namespace fgotn {

// SIZES
constexpr int kServices = 512;
constexpr int kGroups = 4;
constexpr int kGroupServices = 128;
constexpr int kContainerBytes = 120;
constexpr int kPageBytes = 256;
constexpr int kPayloadWords = 132;
constexpr int kFrameCore = 200;
constexpr int kWaitMax = 40;
constexpr int kWaitDefault = 8;
constexpr int kSetpointDefault = 164;
constexpr int kCarryMargin = 4;
constexpr int kStoreClearCycles = 16384;   // core cycles of the store clear after a core reset
constexpr int kProfiles = 8;
constexpr uint8_t kIdleByte = 0x00;
constexpr uint8_t kReplaceByte = 0xFF;

enum class State : uint8_t { Idle = 0, Active = 1, Holdover = 2, Acquiring = 3 };

// CODES AND CHECKS
uint16_t crc16(const uint8_t* bytes, size_t count);   // HEC and egress header
uint8_t crc8(const uint8_t* bytes, size_t count);     // ingress wait word
uint8_t pattern(uint32_t seed, uint32_t position);
uint32_t bitrev7(uint32_t index);
uint32_t base_count(uint32_t fnom);                   // B = round(F_nom)

// Codec of the former 81-bit layout, data in bits 63..0 and a 9-bit tag in
// bits 72..64. The store writes the tag as zero and leaves it out, which
// gives the check byte of its 72-bit word unchanged.
struct StoreWord {
  uint64_t data = 0;
  uint16_t tag = 0;   // bits 8..0, zero in the store
};
// Check byte: bits 6..0 are c6..c0 (stored bits 79..73), bit 7 is the overall parity (bit 80).
uint8_t secded_encode(const StoreWord& word);
enum class Secded : uint8_t { Clean, Corrected, Uncorrectable };
// Decodes a word whose bits may have been flipped; corrects one bad bit.
Secded secded_decode(StoreWord& word, uint8_t& check);

// LOOP FILTER
struct Profile {
  int32_t kp = 0;
  int32_t ki = 0;
  uint32_t timeout = 0;   // frames
};
struct LoopState {
  uint32_t freq = 0;      // F, Q4.28
  int32_t integral = 0;   // I, 2^-36 byte per frame
};
int32_t saturate_error(int64_t error);
uint32_t clamp_freq(int64_t u, uint32_t fnom);
void loop_update(LoopState& state, uint32_t fnom, const Profile& profile, int32_t error);
uint32_t holdover_freq(uint32_t fnom, int32_t integral);

// Default loop profiles and the profile of a nominal rate
std::array<Profile, kProfiles> default_profiles();
int default_profile(uint32_t fnom);

// MODULATOR AND ARBITER
struct ModState {
  uint64_t pending = 0;   // P, Q5.28
};
inline uint32_t wanted(const ModState& m) { return uint32_t(m.pending >> 28); }
// A wanted count of zero is never deferrable, because a count cannot go below zero
// (this matters only for services with B = 0, below 2 Mb/s).
inline bool deferrable(const ModState& m, uint32_t base) { return wanted(m) >= base && wanted(m) > 0; }
// Fixes the count (returns it) and leaves acc in m.pending.
uint32_t modulator_grant(ModState& m, bool defer);
void modulator_advance(ModState& m, uint32_t freq);
uint64_t initial_acc(uint32_t index);
// Picks the deferred services of one group for one frame. frame is the egress
// frame whose counts are fixed (L+2 for loop frame L); the scan starts at frame & 127.
struct ArbiterResult {
  std::array<bool, kGroupServices> defer{};
  bool overrun = false;
};
ArbiterResult arbitrate(const std::array<uint32_t, kGroupServices>& want,
                        const std::array<bool, kGroupServices>& can_defer,
                        uint32_t share_words, uint32_t frame);

// ADMISSION
uint64_t service_load(uint32_t fnom);
bool admissible(uint64_t load_sum, uint32_t share_words);   // a group without load always fits
bool fnom_valid(uint32_t fnom);                             // 2^26 to 12.5 x 2^28

// ACCEPTANCE AND RELEASE
enum class Action : uint8_t { Accept, Recenter, DropIdle, DropStale, DropOverflow };
struct Acceptance {
  State state = State::Idle;
  uint32_t accepted_end = 0;     // A_s
  uint32_t stale_run = 0;
  uint32_t stale_last = 0;       // TS of the last stale container in the run
  uint32_t overflow_run = 0;
  uint32_t overflow_last = 0;    // TS of the last overflow container in the run
};
// Applies the acceptance table; updates the state's A_s and stale run. A
// re-center from acquiring or holdover leaves the state active.
Action accept(Acceptance& a, uint32_t ts, uint32_t read_pos, uint32_t& lost);
uint32_t release_delay(uint32_t wait);                 // DLY[min(w, DMAX)]
// Frame of the first visit of index at or after cycle + DLY, the cycle counted
// from the tick of arrival_frame.
uint32_t release_frame(uint32_t arrival_frame, uint32_t cycle, uint32_t wait, uint32_t index);

// FILES
struct ServiceConfig {
  int service = 0;
  uint32_t fnom = 0;
  int profile = 0;
  uint32_t seed = 0;
};
struct Config {
  int setpoint = kSetpointDefault;
  std::array<uint32_t, kGroups> share{{33, 33, 33, 33}};
  std::array<Profile, kProfiles> profiles{};
  std::vector<ServiceConfig> services;
};
Config read_config(std::istream& in);

enum class EventKind : uint8_t {
  Sample, Recenter, Holdover, Add, Delete, Rerate, Share, Replace,
  Release,    // release without a sample, frame = m
  Reset,      // domain reset edge before the step for frame n
  Setpoint    // setpoint in force from frame n
};
enum class Domain : uint8_t { Rx, Core, Loop, Tx };
// Side that takes a command. A cancel that the two sides take at different
// frames is posted once per side.
enum class Side : uint8_t { Both, Core, Loop };
struct Event {
  uint32_t frame = 0;        // L for sample, recenter and holdover, n otherwise
  EventKind kind = EventKind::Sample;
  int service = 0;           // group for share
  uint32_t ts = 0;
  uint32_t release = 0;      // m
  int32_t fill = 0;
  uint32_t fnom = 0;         // share words for share
  int profile = 0;
  uint32_t seed = 0;
  uint32_t position = 0;     // replace
  uint32_t arrival = 0;      // a, core frame of arrival, for sample, recenter and release
  Domain domain = Domain::Core;
  bool edge = false;         // reset begins (true) or ends (false)
  int setpoint = 0;
  Side side = Side::Both;    // add, delete, re-rate and share
};
std::vector<Event> read_events(std::istream& in);
void write_event(std::ostream& out, const Event& event);

// Command admission against the tables in force and every pending command:
// the larger of the current and pending load of each service, the smaller of
// the current and pending share of the group, and for the share sum the
// larger of each group's current and pending share.
enum class Admit : uint8_t { Admitted, Invalid, Refused };
class Admission {
 public:
  Admission();                             // no service in use, every share 33 words
  Admit request(const Event& command);     // add, delete, rerate or share; admitted ones stay pending
  void advance(uint32_t frame);            // commands in force at or before frame enter the tables
  bool in_use(int service) const;
  uint32_t fnom(int service) const;
  uint32_t share(int group) const;
  size_t pending() const { return pending_.size(); }

 private:
  std::array<uint32_t, kServices> fnom_{};   // 0 while not in use
  std::array<uint32_t, kGroups> share_{};
  std::vector<Event> pending_;
};

struct SubSlot {
  uint32_t frame = 0;
  int service = 0;
  uint32_t code = 1;
  std::vector<uint8_t> bytes;
  uint32_t count = 0;   // C_s, above bytes.size() only where an overrun cut the segment
};
// Writes max(count, bytes.size()) as the count.
void write_subslot(std::ostream& out, const SubSlot& record);

// CONVERTER
struct Release {
  int service = 0;
  uint32_t ts = 0;
  uint32_t frame = 0;        // core frame m
  int32_t fill = 0;          // S for a re-centering release
  bool recenter = false;
  bool sample = true;        // false for a release without a sample
};

// Frame-stepped model of all 512 services. The caller supplies the
// asynchronous decisions as events; the model produces every frame's counts
// and bytes.
//
// The step for egress frame n runs, per service, the second half of loop visit
// n-3 (commands in force from n, the filter with the events of L = n-3, the
// wanted count of frame n), the arbiter of frame n, the grant of loop visit
// n-2 and the mapper visit of core frame n-1 (releases with m = n-1, packing of
// frame n). Services of the configuration are active from frame 0 with epoch 0
// and R_s = W_s = 0.
class Converter {
 public:
  explicit Converter(const Config& config);
  ~Converter();
  Converter(Converter&&) noexcept;
  Converter& operator=(Converter&&) noexcept;
  Converter(const Converter&) = delete;
  Converter& operator=(const Converter&) = delete;

  // Deadlines: a command, reset, setpoint or replace before the step of its
  // frame n, a release of any kind before the step of m+1, a holdover before
  // the step of L+3. A late event, a reset edge out of order, or an add or
  // re-rate with an invalid F_nom throws std::invalid_argument.
  //
  // A command posted for one side replaces, on that side only, the command
  // of the same service (or group) posted for the same frame. The loop side
  // of a command is its effect in part 1 and the arbiter's share, the core
  // side its effect in part 4 and the packer's share.
  void post(const Event& event);
  void step();                         // advances one frame
  uint32_t frame() const;              // egress frame that the last step produced

  // Results of the last step, for egress frame frame()
  const std::vector<SubSlot>& subslots() const;      // every service that is not idle, bytes as sent
  const std::vector<Release>& releases() const;      // mapper releases of core frame frame()-1
  uint32_t group_payload_bytes(int group) const;     // sum of C_s, above the share on overrun
  bool overrun(int group) const;
  bool frame_sent() const;                  // false for a frame lost to a tx reset
  bool frame_not_valid() const;             // descriptor bit 15, core reset and store clear
  uint8_t checksum(int group) const;        // share channel bits 14..8, B of the core side
  int setpoint() const;                     // S in force for frame()

  // Per-service state after the last step
  State state(int service) const;
  uint32_t read_pos(int service) const;     // R_s after packing frame()
  uint32_t write_pos(int service) const;    // W_s
  uint32_t freq(int service) const;         // F after loop visit frame()-3
  int32_t integral(int service) const;
  uint32_t base(int service) const;         // loop side, which the counts use
  uint32_t base_core(int service) const;    // core side, for the descriptor and frames without counts
  // Idle where the core side is idle, otherwise the state, taken as
  // acquiring while only the core side has the add
  State state_core(int service) const;
  uint32_t nominal(int service) const;      // F_nom in force
  uint8_t epoch(int service) const;         // count of re-centers, adds and deletes modulo 16
  uint32_t invalid_low(int service) const;  // W_s - L_s after the last step, 511 for the floor
  uint32_t invalid_high(int service) const; // W_s - H_s, saturated at 511
  uint32_t share(int group) const;          // loop side, which the arbiter uses
  uint32_t share_core(int group) const;     // core side, which cuts the segment

  // Counters since construction
  uint64_t replaced_bytes(int service) const;
  uint64_t unwritten_bytes(int service) const;  // replaced at or after the TS of the newest re-center
  uint64_t sample_overruns(int service) const;  // events replaced by a newer one before the loop's visit
  uint64_t segment_overruns(int group) const;
  uint64_t fill_mismatches() const;             // event fill against R_s(m)

  // Store contents are tracked by position: a container write records its
  // seed for positions ts..ts+119. Every release writes its container before
  // the mapper's visit, so a caller needs this only to mirror earlier
  // writes. Validity follows the positions alone, so a write cannot make a
  // word of the invalid range valid.
  void write_container(int service, uint32_t ts);

 private:
  struct Impl;
  std::unique_ptr<Impl> impl_;
};

}  // namespace fgotn
