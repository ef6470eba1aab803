#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <utility>
#include <vector>

namespace tb {

constexpr int kEgressBytes = 1200;

struct EgressFrame {
  int64_t n = 0;               // extended frame number
  uint16_t number = 0;         // as sent
  bool crc_ok = false;
  uint16_t descriptor = 0;
  uint16_t share_channel = 0;
  std::array<uint8_t, kEgressBytes> bytes{};
  uint64_t end_ps = 0;         // last bit at the pins, set by the bench
};

// Sub-slot records of one frame, rebuilt from the JC block and the segments
struct Decoded {
  int64_t n = 0;
  bool not_valid = false;                          // every service skips this frame
  std::array<uint8_t, 512> code{};
  std::array<uint8_t, 512> count{};
  std::array<std::vector<uint8_t>, 512> bytes{};   // cut at the end of the segment on overrun
  std::array<bool, 4> overrun{};
  std::array<uint32_t, 4> share{};
  std::vector<std::pair<std::string, std::string>> faults;   // check class and text
};

// Finds the lanes of the egress bus by their markers and assembles frames.
class Receiver {
 public:
  void bit(uint8_t data, uint8_t frame, bool soft_reset = false);   // soft_reset: the bit was sent in a soft tx reset
  void lose();                 // forget every lane, as after a loss of the bus
  void cut() { position_ = -1; }   // drop the frame in progress, as at a tx reset

  bool locked() const { return locked_; }
  std::array<int, 8> lane_of_port{};
  std::array<bool, 8> invert_of_port{};
  std::array<int, 9> marker_phase{};     // bit count mod 1200 of each marker end, frame lane last
  std::deque<EgressFrame> frames;
  std::vector<std::pair<std::string, std::string>> faults;   // check class and text
  uint64_t lock_count = 0;
  uint64_t loss_count = 0;
  uint64_t dropped = 0;                  // frames without their markers
  uint64_t resumed = 0;                  // locks regained on the kept alignment
  uint64_t soft_slots = 0;               // frame slots with bits sent in a soft tx reset
  std::vector<std::string> cuts;         // frames that a soft tx reset cut, dropped
  bool corrupt_resume = false;           // planted: the header of a resumed frame reads one bit wrong
  bool corrupted = false;
  uint64_t bits() const { return count_; }

 private:
  struct Candidate {
    int offset;
    int lane;
    bool inverted;
  };
  struct Lane {
    int hits = 0;
    int misses = 0;
    bool aligned = false;
    uint64_t last = 0;        // bit count of the last marker end
    int lane = -1;
    bool inverted = false;
    int offset = 0;           // bits from the frame lane's marker end
    std::vector<Candidate> candidates;
  };
  void judge_lanes();
  void assemble_bit();
  void resume_bit();
  void resume_lock();

  std::array<Lane, 9> lanes_{};
  uint64_t count_ = 0;
  bool locked_ = false;
  int64_t next_n_ = -1;
  int position_ = 0;                     // bit of the frame being assembled
  std::array<std::array<uint8_t, 150>, 8> lane_bytes_{};
  std::array<uint64_t, 9> history_{};    // bit history per port for deskew
  std::array<int, 9> offset_{};
  std::array<int, 9> delay_{};
  int start_phase_ = 0;
  bool frame_marked_ = false;
  bool soft_reset_ = false;              // the current bit was sent in a soft tx reset
  bool slot_sent_ = false;               // a bit other than zero before the soft reset in this slot
  bool slot_reset_ = false;
  bool slot_cut_ = false;

  // Alignment kept from the last lock, so that a frame after a gap is taken
  // at once when its markers and header check
  bool kept_ = false;
  bool frame_inverted_ = false;
  bool resuming_ = false;                // assembling a frame on the kept alignment
  int frame_zeros_ = 0;                  // delayed frame lane bits low in a row
  int64_t resume_n_ = -1;                // newest frame number before the loss
};

// Tracks base counts and shares from the descriptors and the share channel
// and rebuilds the sub-slot streams.
class Decoder {
 public:
  void reset_knowledge(bool power_up);   // power-up: every service idle with B = 0
  bool ready() const;
  Decoded decode(const EgressFrame& frame);

  std::array<int, 512> base{};           // -1 while unknown
  std::array<int, 4> share{};            // -1 while unknown
  std::array<int, 512> base_next{};      // announced, -1 when none
  std::array<int, 4> share_next{};
};

}  // namespace tb
