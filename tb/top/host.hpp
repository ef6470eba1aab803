#pragma once

#include <cstdint>
#include <string>

namespace tb {

// Status codes of the host port
enum : int { kStatusOk = 0, kStatusTimeout = 1, kStatusError = 2, kStatusRefused = 3, kStatusNoMark = -1 };

struct Access {
  bool write = false;
  uint16_t address = 0;
  uint32_t wdata = 0;
  uint32_t rdata = 0;
  int status = kStatusNoMark;
  bool done = false;
  uint64_t start_ps = 0;
  uint64_t end_ps = 0;
  bool ends_early = false;   // CS_N rises after the last request nibble, so no status is read
};

struct HostPins {
  uint8_t sck = 0;
  uint8_t cs_n = 1;
  uint8_t io_out = 0;
  uint8_t io_oe = 0;
};

// QSPI host, one register access per transaction, at the 10 MHz limit. The
// host drives its nibbles on the falling SCK edge and takes the target's
// nibbles at the rising edge.
class QspiHost {
 public:
  static constexpr uint8_t kWrite = 0x02;
  static constexpr uint8_t kRead = 0x0B;
  static constexpr uint8_t kMark = 0xA;

  uint64_t half_ps = 50000;        // 10 MHz SCK
  uint64_t gap_ps = 200000;        // CS_N high between transactions
  uint64_t early_ps = 60000;       // last request rise to CS_N high, for a transaction that ends early
  int turnaround = 64;             // SCK cycles between request and status

  bool busy() const { return access_ != nullptr; }
  void start(Access* access, uint64_t now_ps);
  uint64_t next_ps() const { return busy() ? next_ps_ : UINT64_MAX; }
  // Advances the pins at next_ps(); io_in is the resolved bus before the edge.
  void event(uint64_t now_ps, uint8_t io_in, HostPins& pins);

 private:
  int request_nibbles() const { return access_->write ? 14 : 6; }
  int status_rise() const { return request_nibbles() + turnaround; }
  int last_rise() const { return status_rise() + (access_->write ? 1 : 9); }
  uint8_t request_nibble(int k) const;

  Access* access_ = nullptr;
  uint64_t next_ps_ = 0;
  int phase_ = 0;                  // 0 select, 1 fall, 2 rise, 3 last fall, 4 deselect, 5 gap end, 6 early deselect
  int rise_ = 0;
  uint32_t read_word_ = 0;
  bool mark_seen_ = false;
};

}  // namespace tb
