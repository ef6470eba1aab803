#include "host.hpp"

namespace tb {

uint8_t QspiHost::request_nibble(int k) const {
  uint8_t command = access_->write ? kWrite : kRead;
  if (k < 2) return uint8_t((command >> (4 * (1 - k))) & 15);
  if (k < 6) return uint8_t((access_->address >> (4 * (5 - k))) & 15);
  return uint8_t((access_->wdata >> (4 * (13 - k))) & 15);
}

void QspiHost::start(Access* access, uint64_t now_ps) {
  access_ = access;
  access->done = false;
  access->status = kStatusNoMark;
  access->rdata = 0;
  access->start_ps = now_ps;
  phase_ = 0;
  rise_ = 0;
  read_word_ = 0;
  next_ps_ = now_ps;
}

void QspiHost::event(uint64_t now_ps, uint8_t io_in, HostPins& pins) {
  switch (phase_) {
    case 0:
      // Select, first nibble on the bus half a period before the first rise
      pins.cs_n = 0;
      pins.sck = 0;
      pins.io_oe = 1;
      pins.io_out = request_nibble(0);
      phase_ = 2;
      next_ps_ = now_ps + half_ps;
      return;
    case 1:
      // Falling edge: next request nibble, or the bus left to the target
      pins.sck = 0;
      if (rise_ < request_nibbles()) {
        pins.io_oe = 1;
        pins.io_out = request_nibble(rise_);
      } else {
        pins.io_oe = 0;
      }
      phase_ = 2;
      next_ps_ = now_ps + half_ps;
      return;
    case 2: {
      // Rising edge: the target's nibble is taken first
      int offset = rise_ - status_rise();
      if (offset == 0) mark_seen_ = (io_in & 15) == kMark;
      if (offset == 1) access_->status = mark_seen_ ? int(io_in & 3) : kStatusNoMark;
      if (offset >= 2) read_word_ = (read_word_ << 4) | (io_in & 15);
      pins.sck = 1;
      phase_ = rise_ == last_rise() ? 3 : 1;
      if (access_->ends_early && rise_ == request_nibbles() - 1) phase_ = 6;
      next_ps_ = now_ps + (phase_ == 6 ? early_ps : half_ps);
      ++rise_;
      return;
    }
    case 3:
      // Last falling edge, then CS_N rises 50 ns later and stays high for the gap
      pins.sck = 0;
      phase_ = 4;
      next_ps_ = now_ps + half_ps;
      return;
    case 4:
      pins.cs_n = 1;
      pins.io_oe = 0;
      phase_ = 5;
      next_ps_ = now_ps + gap_ps;
      return;
    case 6:
      // A transaction cut after its request. SCK stays high until the gap
      // ends, as in mode 3, so CS_N rises no sooner after the last edge
      // than the protocol allows.
      pins.cs_n = 1;
      pins.io_oe = 0;
      phase_ = 5;
      next_ps_ = now_ps + gap_ps;
      return;
    default:
      pins.sck = 0;
      access_->rdata = access_->write ? 0 : read_word_;
      access_->end_ps = now_ps;
      access_->done = true;
      access_ = nullptr;
      return;
  }
}

}  // namespace tb
