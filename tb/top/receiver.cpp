#include "receiver.hpp"

#include <algorithm>
#include <cstdlib>
#include <cstdio>

#include "fgotn_model.hpp"

namespace tb {

namespace {

std::string format(const char* fmt, long long a = 0, long long b = 0, long long c = 0, long long d = 0) {
  char text[200];
  std::snprintf(text, sizeof text, fmt, a, b, c, d);
  return text;
}

constexpr int kFrameBits = 1200;
constexpr int kHits = 3;
constexpr int kMisses = 3;
constexpr int kWindow = 24;

}  // namespace

// LANE SEARCH
void Receiver::lose() {
  lanes_ = {};
  locked_ = false;
  kept_ = false;
  resuming_ = false;
  position_ = 0;
  next_n_ = -1;
}

void Receiver::bit(uint8_t data, uint8_t frame, bool soft_reset) {
  ++count_;
  soft_reset_ = soft_reset;
  for (int p = 0; p < 8; ++p) history_[p] = (history_[p] << 1) | ((data >> p) & 1);
  history_[8] = (history_[8] << 1) | (frame & 1);

  // The frame lane is high for word 0 only. Its window of 24 bits reads
  // 0x00FF00 eight bits after the end of word 0, and only there, so the
  // marker end is known eight bits late.
  Lane& f = lanes_[8];
  uint32_t window = uint32_t(history_[8]) & 0xFFFFFF;
  bool mark = window == 0x00FF00 || window == 0xFF00FF;
  bool inverted = window == 0xFF00FF;
  uint64_t end = count_ - 8;
  if (!f.aligned) {
    if (mark) {
      bool again = f.hits > 0 && end - f.last == kFrameBits && inverted == f.inverted;
      f.hits = again ? f.hits + 1 : 1;
      f.last = end;
      f.inverted = inverted;
      f.lane = 8;
      if (f.hits >= kHits) f.aligned = true, f.misses = 0;
    }
  } else if (end - f.last == kFrameBits) {
    if (mark && inverted == f.inverted) f.misses = 0;
    else if (++f.misses >= kMisses) f.aligned = false, f.hits = 0;
    f.last = end;
  }
  if (f.hits > 0 && count_ == f.last + kWindow) judge_lanes();

  bool all = true;
  for (const Lane& lane : lanes_) all = all && lane.aligned;

  if (!all) {
    if (locked_) {
      ++loss_count;
      if (next_n_ >= 0) resume_n_ = next_n_ - 1;
      next_n_ = -1;
      position_ = -1;
      frame_zeros_ = 0;
    }
    locked_ = false;
    if (kept_) resume_bit();
    return;
  }

  if (!locked_) {
    // Lock: every data lane carries a distinct marker and the frame lane
    // marks word 0 at the same bit as the data lanes.
    locked_ = true;
    ++lock_count;
    uint32_t seen = 0;
    for (int p = 0; p < 8; ++p) {
      lane_of_port[p] = lanes_[p].lane;
      invert_of_port[p] = lanes_[p].inverted;
      seen |= 1u << lanes_[p].lane;
    }
    if (seen != 0xFF) faults.push_back({"lanes", "egress markers do not name eight distinct lanes"});
    if (lanes_[8].inverted) faults.push_back({"lanes", "egress frame lane is inverted"});

    // Offsets from the frame lane
    int latest = 0;
    offset_[8] = 0;
    for (int p = 0; p < 8; ++p) {
      offset_[p] = lanes_[p].offset;
      latest = std::max(latest, offset_[p]);
      if (offset_[p] != 0)
        faults.push_back({"lanes", format("egress port %lld marker ends %lld bits from the frame lane", p,
                                          offset_[p])});
    }
    for (int p = 0; p < 9; ++p) marker_phase[p] = int((lanes_[8].last + uint64_t(int64_t(offset_[p]))) % kFrameBits);
    for (int p = 0; p < 9; ++p) delay_[p] = latest - offset_[p];
    start_phase_ = int((int64_t(lanes_[8].last) + latest - 7 + kFrameBits) % kFrameBits);
    // The frame in progress is incomplete, so assembly starts at the next marker.
    position_ = -1;
    kept_ = true;
    frame_inverted_ = lanes_[8].inverted;
  }
  assemble_bit();
}

// RESUME ON THE KEPT ALIGNMENT
// After a gap on the lanes (a tx reset sends zeros) the lane order, polarity
// and skew still hold and only the frame phase is new. The first rise of the
// deskewed frame lane after at least 16 low bits starts a frame, which is
// taken when all nine markers and the header CRC check. Anything else is
// dropped silently, because no lock is claimed until then.
void Receiver::resume_bit() {
  uint8_t frame_bit = uint8_t((history_[8] >> unsigned(std::min(delay_[8], 63))) & 1) ^ uint8_t(frame_inverted_);
  bool rise = frame_bit && frame_zeros_ >= 16;
  frame_zeros_ = frame_bit ? 0 : frame_zeros_ + 1;
  if (position_ < 0 && !rise) return;
  if (position_ < 0) {
    position_ = 0;
    start_phase_ = int(count_ % kFrameBits);
    resuming_ = true;
  }
  assemble_bit();
}

void Receiver::resume_lock() {
  locked_ = true;
  ++lock_count;
  ++resumed;
  // The frame lane's marker ended seven bits after the rise, before the deskew delay
  uint64_t frame_start = count_ - (kFrameBits - 1);
  Lane& f = lanes_[8];
  f.aligned = true;
  f.hits = kHits;
  f.misses = 0;
  f.inverted = frame_inverted_;
  f.lane = 8;
  f.last = frame_start + 7 - uint64_t(delay_[8]);
  for (int p = 0; p < 8; ++p) {
    Lane& lane = lanes_[p];
    lane.aligned = true;
    lane.hits = kHits;
    lane.misses = 0;
    lane.lane = lane_of_port[p];
    lane.inverted = invert_of_port[p];
    lane.offset = offset_[p];
    lane.candidates.clear();
    lane.last = f.last + uint64_t(int64_t(lane.offset));
  }
}

// FRAME ASSEMBLY
// Every lane is read with its own delay behind the latest lane, so a skew
// found at lock is taken out.
void Receiver::assemble_bit() {
  if (int(count_ % kFrameBits) == start_phase_) position_ = 0;
  if (position_ < 0) return;

  int pos = position_;
  uint8_t any = 0;
  for (int p = 0; p < 8; ++p) {
    if (delay_[p] > 63) continue;
    uint8_t bit = uint8_t((history_[p] >> unsigned(delay_[p])) & 1) ^ uint8_t(invert_of_port[p]);
    uint8_t& byte = lane_bytes_[lane_of_port[p]][pos >> 3];
    byte = uint8_t((byte << 1) | bit);
    any |= bit;
  }
  uint8_t frame_bit = uint8_t((history_[8] >> unsigned(std::min(delay_[8], 63))) & 1) ^ uint8_t(frame_inverted_);
  if (pos == 0) frame_marked_ = true;
  if ((pos < 8) != (frame_bit != 0)) frame_marked_ = false;

  // A soft tx reset may only start in a slot that has carried nothing yet,
  // so a frame is sent whole or not at all. A slot that carried bits before
  // the reset held a cut frame, which is a fault and no frame.
  if (pos == 0) slot_sent_ = slot_reset_ = slot_cut_ = false;
  if (soft_reset_) {
    slot_reset_ = true;
    if (slot_sent_) slot_cut_ = true;
  } else if (any || frame_bit) {
    slot_sent_ = true;
  }

  if (++position_ < kFrameBits) return;
  position_ = 0;

  EgressFrame out;
  for (int w = 0; w < 150; ++w)
    for (int k = 0; k < 8; ++k) out.bytes[8 * w + k] = lane_bytes_[k][w];
  // A frame without its markers is not a frame, so it is counted and dropped
  bool markers = frame_marked_;
  for (int k = 0; k < 8; ++k) markers = markers && out.bytes[k] == (0xF0 | k);
  const uint8_t* h = &out.bytes[8];
  if (slot_reset_) ++soft_slots;
  if (slot_cut_) {
    bool crc = fgotn::crc16(h, 6) == uint16_t(h[6] | (h[7] << 8));
    char text[200];
    std::snprintf(text, sizeof text, "egress frame slot after frame %lld cut by a soft tx reset (markers %s, header "
                  "number %d, header CRC %s)", (long long)(next_n_ - 1), markers ? "whole" : "not whole",
                  h[0] | (h[1] << 8), crc ? "good" : "bad");
    cuts.push_back(text);
    if (resuming_ && !locked_) position_ = -1, resuming_ = false;
    return;
  }
  if (resuming_ && !locked_) {
    position_ = -1;
    resuming_ = false;
    if (corrupt_resume && markers && !corrupted) corrupted = true, out.bytes[10] ^= 0x01;
    if (!markers || fgotn::crc16(h, 6) != uint16_t(h[6] | (h[7] << 8))) return;
    resume_lock();
  }
  if (!markers) {
    ++dropped;
    if (faults.size() < 64)
      faults.push_back({"lanes", format("egress frame after %lld lacks its lane markers, bytes 0x%02llx 0x%02llx",
                                        next_n_ - 1, out.bytes[0], out.bytes[7])});
    return;
  }
  out.number = uint16_t(h[0] | (h[1] << 8));
  out.descriptor = uint16_t(h[2] | (h[3] << 8));
  out.share_channel = uint16_t(h[4] | (h[5] << 8));
  out.crc_ok = fgotn::crc16(h, 6) == uint16_t(h[6] | (h[7] << 8));
  if (next_n_ < 0) {
    // Frames lost in a gap are not a numbering fault, so only the extension
    // carries over from before the loss
    out.n = resume_n_ < 0 ? out.number : resume_n_ + int16_t(uint16_t(out.number - uint16_t(resume_n_)));
  } else {
    out.n = next_n_ + int16_t(uint16_t(out.number - uint16_t(next_n_)));
    if (out.n != next_n_ && faults.size() < 64)
      faults.push_back({"header", format("egress frame number %lld where %lld was due", out.n, next_n_)});
  }
  next_n_ = out.n + 1;
  frames.push_back(out);
}

// DATA LANES
// Word 149 of the egress frame can carry payload, so the marker byte alone
// identifies a data lane. It is looked for near the end of word 0 on the
// frame lane, and a lane is aligned when one candidate holds for three
// frames in a row.
void Receiver::judge_lanes() {
  for (int p = 0; p < 8; ++p) {
    Lane& lane = lanes_[p];
    std::vector<Candidate> found;
    for (int d = -kWindow; d <= kWindow; ++d) {
      uint8_t h = uint8_t(history_[p] >> unsigned(kWindow - d));
      if ((h & 0xF8) == 0xF0) found.push_back({d, h & 7, false});
      if ((h & 0xF8) == 0x08) found.push_back({d, (~h) & 7, true});
    }
    auto has = [&](const Candidate& c) {
      for (const Candidate& x : found)
        if (x.offset == c.offset && x.lane == c.lane && x.inverted == c.inverted) return true;
      return false;
    };
    if (lane.aligned) {
      if (has({lane.offset, lane.lane, lane.inverted})) lane.misses = 0;
      else if (++lane.misses >= kMisses) lane.aligned = false, lane.hits = 0, lane.candidates.clear();
      lane.last = lanes_[8].last + uint64_t(int64_t(lane.offset));
      continue;
    }
    std::vector<Candidate> kept;
    if (lane.hits > 0)
      for (const Candidate& c : lane.candidates)
        if (has(c)) kept.push_back(c);
    if (kept.empty()) kept = found, lane.hits = 0;
    lane.candidates = kept;
    lane.hits = kept.empty() ? 0 : lane.hits + 1;
    // The low nibble of an idle word before the marker looks like a marker
    // of the other polarity four bits early, so the candidate nearest the
    // frame lane is taken.
    if (lane.hits >= kHits) {
      Candidate best = kept[0];
      for (const Candidate& c : kept)
        if (std::abs(c.offset) < std::abs(best.offset)) best = c;
      lane.aligned = true;
      lane.misses = 0;
      lane.offset = best.offset;
      lane.lane = best.lane;
      lane.inverted = best.inverted;
      lane.last = lanes_[8].last + uint64_t(int64_t(lane.offset));
    }
  }
}

// DECODER
void Decoder::reset_knowledge(bool power_up) {
  base.fill(power_up ? 0 : -1);
  base_next.fill(-1);
  share.fill(-1);
  share_next.fill(-1);
}

bool Decoder::ready() const {
  for (int b : base)
    if (b < 0) return false;
  for (int g : share)
    if (g < 0) return false;
  return true;
}

Decoded Decoder::decode(const EgressFrame& frame) {
  Decoded out;
  out.n = frame.n;

  // Multiframe boundary: announced changes take effect
  if ((frame.n & 511) == 0) {
    for (int s = 0; s < 512; ++s)
      if (base_next[s] >= 0) base[s] = base_next[s], base_next[s] = -1;
    for (int g = 0; g < 4; ++g)
      if (share_next[g] >= 0) share[g] = share_next[g], share_next[g] = -1;
  }

  if (!frame.crc_ok) out.faults.push_back({"header", format("frame %lld header CRC fails", frame.n)});

  // Descriptor of service n & 511
  int s = int(frame.n & 511);
  int b_cur = frame.descriptor & 31;
  int b_next = (frame.descriptor >> 5) & 31;
  bool pending = (frame.descriptor >> 12) & 1;
  out.not_valid = (frame.descriptor >> 15) & 1;
  if ((frame.descriptor >> 13) & 3)
    out.faults.push_back({"descriptors", format("frame %lld descriptor 0x%04llx has reserved bits set", frame.n,
                                                frame.descriptor)});
  if (base[s] < 0) base[s] = b_cur;
  if (b_cur != base[s] && !out.not_valid)
    out.faults.push_back({"descriptors", format("frame %lld descriptor of service %lld gives B_cur %lld, %lld is in force",
                                frame.n, s, b_cur, base[s])});
  if (pending) base_next[s] = b_next;

  // Share channel of group n & 3. A frame that is not valid may come from
  // the tx side on an underrun, which knows no share, so its channel is 0 and
  // carries nothing.
  int g = int(frame.n & 3);
  int words = frame.share_channel & 0xFF;
  int checksum = (frame.share_channel >> 8) & 0x7F;
  if (out.not_valid) {
    if (frame.share_channel != 0)
      out.faults.push_back({"shares", format("frame %lld is not valid and its share channel is 0x%04llx", frame.n,
                                             frame.share_channel)});
  } else if (frame.share_channel & 0x8000) {
    share_next[g] = words;
  } else {
    if (share[g] >= 0 && share[g] != words)
      out.faults.push_back({"shares", format("frame %lld share channel gives %lld words for group %lld, %lld in force",
                                  frame.n, words, g, share[g])});
    if (share[g] < 0) share[g] = words;
  }

  if (!ready()) {
    out.n = -1;
    return out;
  }

  // Group checksum of the base counts in force for this frame
  int sum = 0;
  for (int i = 0; i < 128; ++i) sum += base[g * 128 + i];
  if (!out.not_valid && (sum & 0x7F) != checksum)
    out.faults.push_back({"shares", format("frame %lld share channel checksum %lld, the base counts in force of group "
                                           "%lld add up to %lld", frame.n, checksum, g, sum & 0x7F)});

  // A frame that is not valid carries nothing, and every service skips it
  if (out.not_valid) {
    for (int k = 144; k < kEgressBytes; ++k)
      if (frame.bytes[k] != fgotn::kIdleByte) {
        out.faults.push_back({"idle", format("frame %lld is not valid but byte %lld is 0x%02llx", frame.n, k,
                                             frame.bytes[k])});
        break;
      }
    return out;
  }

  // JC block and segments
  int total = 0;
  for (int h = 0; h < 4; ++h) total += share[h];
  if (total > fgotn::kPayloadWords)
    out.faults.push_back({"shares", format("frame %lld shares add up to %lld words", frame.n, total)});

  int at = 144;
  for (int h = 0; h < 4; ++h) {
    out.share[h] = uint32_t(share[h]);
    int end = std::min(at + 8 * share[h], kEgressBytes);
    int ptr = at;
    for (int i = 0; i < 128; ++i) {
      int service = h * 128 + i;
      int code = (frame.bytes[16 + (service >> 2)] >> (2 * (service & 3))) & 3;
      int count = base[service] + code - 1;
      out.code[service] = uint8_t(code);
      if (count < 0) {
        out.faults.push_back({"streams", format("frame %lld service %lld has code 0 with B = 0", frame.n, service)});
        count = 0;
      }
      out.count[service] = uint8_t(count);
      int from = std::min(ptr, end);
      int to = std::min(ptr + count, end);
      out.bytes[service].assign(frame.bytes.begin() + from, frame.bytes.begin() + to);
      ptr += count;
    }
    out.overrun[h] = ptr > end;
    for (int k = ptr; k < end; ++k)
      if (frame.bytes[k] != fgotn::kIdleByte) {
        out.faults.push_back({"idle", format("frame %lld segment %lld byte %lld is 0x%02llx, not idle", frame.n, h, k,
                                    frame.bytes[k])});
        break;
      }
    at = end;
  }
  for (int k = at; k < kEgressBytes; ++k)
    if (frame.bytes[k] != fgotn::kIdleByte) {
      out.faults.push_back({"idle", format("frame %lld byte %lld after the last segment is 0x%02llx", frame.n, k,
                                  frame.bytes[k])});
      break;
    }
  return out;
}

}  // namespace tb
