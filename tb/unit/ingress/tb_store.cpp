#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <vector>

#include "Vstore_pool.h"
#include "verilated.h"
#include "check.hpp"
#include "reference.hpp"

using ref::u128;

namespace {

constexpr u128 kDataMask = (u128(1) << 64) - 1;
constexpr int kLatency = 5;   // STORE_READ_LATENCY, grant to str_valid
constexpr int kDepth = 3;     // request places of a mapper

u128 get(uint64_t w) { return u128(w); }
void put(uint64_t& w, u128 v) { w = uint64_t(v); }

struct Expect {
  bool check_data;
  u128 data;
  bool bad;
  int mapper;
  uint32_t addr;
};

class Bench {
 public:
  Vstore_pool* top;
  std::mt19937_64 rng{2024};
  std::map<uint32_t, u128> memory;       // data as written
  std::map<uint32_t, int> damage;        // bits flipped at the last write of the address

  // readers: each refills its request queue from queue[m] by its count alone
  // and pops the head in the cycle that shows its grant
  std::deque<uint32_t> queue[4];
  std::deque<uint32_t> requests[4];
  int depth[4] = {kDepth, kDepth, kDepth, kDepth};
  uint32_t eligible_before = 0;   // readers the arbiter had to consider in the cycle before

  // writes for the coming cycles
  struct Write { uint32_t addr; u128 data; };
  std::deque<Write> writes;
  int write_percent = 0;
  std::vector<uint32_t> write_set;

  // results
  std::deque<std::pair<uint64_t, Expect>> pending;   // due cycle, expectation
  int grants = 0;
  int multi_grants = 0;
  int data_errors = 0;
  int flag_errors = 0;
  int stray_valid = 0;
  int per_mapper[4] = {};
  uint64_t cycle = 0;
  bool rst = false;

  explicit Bench(Vstore_pool* t) : top(t) {}

  // A read granted in cycle n reads the RAM at the end of n+1 and sees every
  // write presented up to cycle n-1, the last one through the bypass.
  struct Landed { uint64_t cycle; uint32_t addr; u128 data; int damage; };
  std::deque<Landed> in_flight;

  void step() {
    while (!in_flight.empty() && in_flight.front().cycle + 1 <= cycle) {
      memory[in_flight.front().addr] = in_flight.front().data;
      damage[in_flight.front().addr] = in_flight.front().damage;
      in_flight.pop_front();
    }

    // inputs of this cycle
    top->core_rst = rst;
    uint64_t addr_bus = 0;
    uint32_t req = 0;
    uint32_t more = 0;
    for (int m = 0; m < 4; m++) {
      if (!requests[m].empty()) {
        req |= 1u << m;
        addr_bus |= uint64_t(requests[m].front()) << (14 * m);
      }
      if (requests[m].size() >= 2) more |= 1u << m;
    }
    if (rst) req = more = 0;
    top->str_req = req;
    top->str_more = more;
    top->str_addr = addr_bus;

    top->stw_en = 0;
    if (!rst) {
      if (writes.empty() && write_percent && int(rng() % 100) < write_percent && !write_set.empty()) {
        uint32_t a = write_set[rng() % write_set.size()];
        writes.push_back({a, ((u128(rng()) << 64) | rng()) & kDataMask});
      }
      if (!writes.empty()) {
        Write w = writes.front();
        writes.pop_front();
        top->stw_en = 1;
        top->stw_addr = w.addr;
        put(top->stw_data, w.data);
        if (clear_left == 0) in_flight.push_back({cycle, w.addr, w.data, injected});
        injected = 0;
      }
    }

    // The grant answers the requests of the cycle before and pops the head
    // of this cycle. A reader granted in the cycle before competes only
    // with a second request.
    top->core_clk = 0;
    top->eval();
    uint32_t gnt = top->str_gnt;
    gnt_seen = gnt;
    ready_seen = top->store_ready;
    bool refill[4];
    for (int m = 0; m < 4; m++) refill[m] = !rst && int(requests[m].size()) < depth[m] && !queue[m].empty();
    if (!rst) {
      if (__builtin_popcount(gnt) > 1) multi_grants++;
      if (gnt == 0 && eligible_before) idle_with_request++;
      for (int m = 0; m < 4; m++) {
        if (!(gnt & (1u << m))) continue;
        grants++;
        per_mapper[m]++;
        if (!(eligible_before & (1u << m)) || requests[m].empty()) { multi_grants++; continue; }
        uint32_t a = requests[m].front();
        requests[m].pop_front();
        // A word not written since the last reset holds the clear pattern.
        bool written = memory.count(a) != 0;
        u128 data = written ? memory[a] : 0;
        int hits = written ? damage[a] : 2;
        Expect e{hits < 2, data, hits >= 2, m, a};
        pending.push_back({cycle + kLatency - 1, e});
      }
    } else if (gnt) {
      multi_grants++;
    }
    eligible_before = (rst || !ready_seen) ? 0 : ((gnt & more) | (~gnt & req));
    for (int m = 0; m < 4; m++) {
      if (!refill[m]) continue;
      requests[m].push_back(queue[m].front());
      queue[m].pop_front();
    }

    top->core_clk = 1;
    top->eval();
    if (!rst) hold_outputs();

    // outputs registered at this edge
    if (!rst) {
      if (top->str_valid) {
        if (pending.empty() || pending.front().first != cycle) {
          stray_valid++;
        } else {
          Expect e = pending.front().second;
          pending.pop_front();
          if (e.check_data && (get(top->str_data) & kDataMask) != e.data) {
            if (data_errors < 4)
              std::printf("  read of %04x by mapper %d returned a wrong word\n", e.addr, e.mapper);
            data_errors++;
          }
          if (bool(top->str_bad) != e.bad) flag_errors++;
        }
      } else if (!pending.empty() && pending.front().first == cycle) {
        pending.pop_front();
        stray_valid++;
      }
    }
    top->core_clk = 0;
    top->eval();
    cycle++;
    if (rst) {
      clear_left = 16384;
      memory.clear();
      damage.clear();
      in_flight.clear();
    } else if (clear_left > 0) {
      clear_left--;
    }
  }

  int clear_left = 0;   // cycles of the clear after reset still to run

  void drain() {
    for (int i = 0; i < 200000; i++) {
      bool busy = !writes.empty() || !pending.empty();
      for (int m = 0; m < 4; m++) busy = busy || !requests[m].empty() || !queue[m].empty();
      if (!busy) break;
      step();
    }
    for (int i = 0; i < 8; i++) step();
  }

  // register port, one access at a time between store cycles
  uint32_t reg(bool write, uint32_t addr, uint32_t data, int* late) {
    top->reg_req = 1;
    top->reg_we = write;
    top->reg_addr = addr;
    top->reg_wdata = data;
    uint32_t value = 0xDEADBEEF;
    int waited = 0;
    step();
    top->reg_req = 0;
    while (!top->reg_ack && waited < 8) { step(); waited++; }
    if (!top->reg_ack || waited > 3) (*late)++;
    value = top->reg_rdata;
    step();
    return value;
  }

  int injected = 0;
  int idle_with_request = 0;
  uint32_t gnt_seen = 0;
  bool ready_seen = false;

  // Every input but the clock and reset changes between two edges, and the
  // read outputs and store_ready must not follow.
  int input_changes = 0;
  int output_moves = 0;

  void hold_outputs() {
    bool valid = top->str_valid, bad = top->str_bad, ready = top->store_ready;
    u128 data = get(top->str_data);
    uint32_t gnt = top->str_gnt;
    auto req = top->str_req;
    auto more = top->str_more;
    auto addr = top->str_addr;
    auto en = top->stw_en;
    auto waddr = top->stw_addr;
    auto wdata = top->stw_data;
    auto rreq = top->reg_req, rwe = top->reg_we;
    auto raddr = top->reg_addr;
    auto rwdata = top->reg_wdata;
    top->str_req = rng() & 15;
    top->str_more = rng() & 15;
    top->str_addr = rng() & ((uint64_t(1) << 56) - 1);
    top->stw_en = rng() & 1;
    top->stw_addr = rng() & 0x3FFF;
    put(top->stw_data, (u128(rng()) << 64) | rng());
    top->reg_req = rng() & 1;
    top->reg_we = rng() & 1;
    top->reg_addr = rng() & 0x3FF;
    top->reg_wdata = uint32_t(rng());
    top->eval();
    input_changes++;
    if (bool(top->str_valid) != valid || bool(top->str_bad) != bad || bool(top->store_ready) != ready ||
        get(top->str_data) != data || uint32_t(top->str_gnt) != gnt)
      output_moves++;
    top->str_req = req;
    top->str_more = more;
    top->str_addr = addr;
    top->stw_en = en;
    top->stw_addr = waddr;
    top->stw_data = wdata;
    top->reg_req = rreq;
    top->reg_we = rwe;
    top->reg_addr = raddr;
    top->reg_wdata = rwdata;
    top->eval();
  }

  void clear_counts() {
    data_errors = flag_errors = stray_valid = multi_grants = idle_with_request = 0;
  }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  auto* top = new Vstore_pool;
  Bench b(top);
  int late = 0;

  const int kClear = 16384;
  b.rst = true;
  for (int i = 0; i < 4; i++) b.step();
  b.rst = false;

  {
    Case c("clear after reset: no grant, write or register access until it ends");
    b.clear_counts();
    b.queue[0].push_back(100);
    b.writes.push_back({200, 0x55});
    b.top->reg_req = 1;
    b.top->reg_we = 0;
    b.top->reg_addr = 0x000;
    int grants_seen = 0, acks_seen = 0;
    int first_grant = -1, ready_wrong = 0, first_ready = -1;
    c.expect(!b.ready_seen, "store_ready high in reset");
    for (int i = 0; i < kClear + 16; i++) {
      b.step();
      b.top->reg_req = 0;
      if (b.ready_seen != (i >= kClear)) ready_wrong++;
      if (b.ready_seen && first_ready < 0) first_ready = i;
      if (b.gnt_seen && first_grant < 0) first_grant = i;
      if (b.gnt_seen && i < kClear - 1) grants_seen++;
      if (b.top->reg_ack) acks_seen++;
    }
    c.expect(grants_seen == 0, "%d grants during the clear", grants_seen);
    c.expect(first_grant == kClear + 1, "waiting request granted at cycle %d", first_grant);
    c.expect(acks_seen == 0, "register access acknowledged during the clear");
    c.expect(ready_wrong == 0 && first_ready + 1 == first_grant,
             "store_ready wrong in %d cycles, first high at %d, first grant at %d", ready_wrong, first_ready,
             first_grant);
    b.drain();
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors, %d reads out of place", b.data_errors, b.flag_errors,
             b.stray_valid);
    b.queue[1].push_back(200);
    for (uint32_t a = 0; a < 16384; a += 1021) b.queue[2].push_back(a);
    b.drain();
    c.expect(b.flag_errors == 0 && b.stray_valid == 0, "cleared words not read as uncorrectable");
  }

  // FILL
  std::vector<uint32_t> all;
  for (uint32_t a = 0; a < 16384; a += 7) all.push_back(a);
  all.push_back(16383);
  for (uint32_t a : all) b.writes.push_back({a, ((u128(b.rng()) << 64) | b.rng()) & kDataMask});
  b.drain();

  {
    Case c("write then read back across all eight banks");
    b.clear_counts();
    for (size_t i = 0; i < all.size(); i++) b.queue[i % 4].push_back(all[i]);
    b.drain();
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors, %d reads out of place", b.data_errors, b.flag_errors,
             b.stray_valid);
  }

  {
    Case c("four readers at full rate with writes to the same words");
    b.clear_counts();
    b.grants = 0;
    for (auto& m : b.per_mapper) m = 0;
    b.write_set.clear();
    for (int i = 0; i < 48; i++) b.write_set.push_back(uint32_t(b.rng() % 16384));
    b.write_percent = 60;
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 3000; i++) b.queue[m].push_back(b.write_set[b.rng() % b.write_set.size()]);
    uint64_t start = b.cycle;
    b.drain();
    b.write_percent = 0;
    uint64_t spent = b.cycle - start;
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors, %d reads out of place", b.data_errors, b.flag_errors,
             b.stray_valid);
    c.expect(b.multi_grants == 0, "%d cycles with more than one grant", b.multi_grants);
    c.expect(b.idle_with_request == 0, "%d cycles without a grant while a request waited",
             b.idle_with_request);
    c.expect(b.grants == 12000 && spent < 12000 + 64, "%d grants in %llu cycles", b.grants,
             (unsigned long long)spent);
    for (int m = 0; m < 4; m++) c.expect(b.per_mapper[m] == 3000, "mapper %d got %d", m, b.per_mapper[m]);
  }

  {
    Case c("reads and writes of one RAM address in all eight banks");
    b.clear_counts();
    b.write_set.clear();
    for (int i = 0; i < 6; i++) {
      uint32_t low = uint32_t(b.rng() % 2048);
      for (uint32_t bank = 0; bank < 8; bank++) b.write_set.push_back((bank << 11) | low);
    }
    b.write_percent = 60;
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 2000; i++) b.queue[m].push_back(b.write_set[b.rng() % b.write_set.size()]);
    b.drain();
    b.write_percent = 0;
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors, %d reads out of place", b.data_errors, b.flag_errors,
             b.stray_valid);
  }

  {
    Case c("rotating priority gives each of four readers one grant in four");
    b.clear_counts();
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 400; i++) b.queue[m].push_back(uint32_t(b.rng() % 16384));
    int last = -1, repeats = 0, window[4] = {};
    int bad_windows = 0;
    for (int n = 0; n < 1200; n++) {
      b.step();
      uint32_t g = b.gnt_seen;
      if (!g) continue;
      int m = __builtin_ctz(g);
      if (m == last) repeats++;
      last = m;
      window[m]++;
      if ((n % 4) == 3) {
        for (int k = 0; k < 4; k++) { if (window[k] != 1 && n > 8) bad_windows++; window[k] = 0; }
      }
    }
    b.drain();
    c.expect(repeats == 0 && bad_windows == 0, "%d repeated grants, %d unfair windows", repeats,
             bad_windows);
    c.expect(b.data_errors == 0 && b.stray_valid == 0, "%d data errors", b.data_errors);
  }

  {
    Case c("one reader alone is granted in every cycle");
    b.clear_counts();
    for (int i = 0; i < 100; i++) b.queue[2].push_back(uint32_t(i * 97 % 16384));
    uint64_t start = b.cycle;
    int before = b.per_mapper[2];
    long first = -1, last = -1;
    for (int n = 0; n < 104; n++) {
      b.step();
      if (!(b.gnt_seen & 4)) continue;
      if (first < 0) first = n;
      last = n;
    }
    b.drain();
    int got = b.per_mapper[2] - before;
    c.expect(got == 100 && b.cycle - start <= 100 + 24, "%d grants in %llu cycles", got,
             (unsigned long long)(b.cycle - start));
    c.expect(first == 2 && last == first + 99, "grants from cycle %ld to %ld", first, last);
    c.expect(b.multi_grants == 0 && b.idle_with_request == 0, "%d double grants, %d idle cycles",
             b.multi_grants, b.idle_with_request);
    c.expect(b.data_errors == 0 && b.stray_valid == 0, "%d data errors", b.data_errors);
  }

  {
    Case c("a reader with one request at a time is granted once per request");
    b.clear_counts();
    b.depth[1] = 1;
    int before[4];
    for (int m = 0; m < 4; m++) before[m] = b.per_mapper[m];
    for (int i = 0; i < 200; i++) b.queue[1].push_back(uint32_t(b.rng() % 16384));
    for (int i = 0; i < 100; i++) b.queue[3].push_back(uint32_t(b.rng() % 16384));
    b.drain();
    b.depth[1] = kDepth;
    c.expect(b.per_mapper[1] - before[1] == 200 && b.per_mapper[3] - before[3] == 100,
             "grants %d and %d", b.per_mapper[1] - before[1], b.per_mapper[3] - before[3]);
    c.expect(b.multi_grants == 0 && b.idle_with_request == 0, "%d double grants, %d idle cycles",
             b.multi_grants, b.idle_with_request);
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors, %d reads out of place", b.data_errors, b.flag_errors,
             b.stray_valid);
  }

  // SECDED INJECTION
  {
    Case c("single-bit injection at each of the 72 bits is corrected and counted");
    b.clear_counts();
    uint32_t before = b.reg(false, 0x000, 0, &late);
    uint32_t bad_before = b.reg(false, 0x001, 0, &late);
    for (int i = 0; i < 72; i++) {
      b.reg(true, 0x002, uint32_t(i) | (1u << 16), &late);
      uint32_t armed = b.reg(false, 0x002, 0, &late);
      c.expect(armed == (uint32_t(i) | (1u << 16)), "inject register reads %08x", armed);
      b.injected = 1;
      uint32_t a = 7 * uint32_t(b.rng() % 2340) + 1;   // outside the filled set
      b.writes.push_back({a, ((u128(b.rng()) << 64) | b.rng()) & kDataMask});
      b.drain();
      b.queue[i % 4].push_back(a);
      b.drain();
      uint32_t after = b.reg(false, 0x002, 0, &late);
      c.expect(after == uint32_t(i), "inject register still armed after the write: %08x", after);
      uint32_t last = b.reg(false, 0x003, 0, &late);
      c.expect(last == ((1u << 31) | a), "last error reads %08x for address %04x", last, a);
    }
    uint32_t corrected = b.reg(false, 0x000, 0, &late);
    uint32_t bad = b.reg(false, 0x001, 0, &late);
    c.expect(corrected - before == 72, "corrected count rose by %u", corrected - before);
    c.expect(bad == bad_before, "uncorrectable count rose by %u", bad - bad_before);
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "%d data errors, %d flag errors", b.data_errors, b.flag_errors);
  }

  {
    Case c("double-bit injection is detected and counted");
    b.clear_counts();
    uint32_t before = b.reg(false, 0x001, 0, &late);
    int count = 0;
    for (int i = 0; i < 72; i++) {
      int j = (i + 1 + int(b.rng() % 71)) % 72;
      b.reg(true, 0x002, uint32_t(i) | (uint32_t(j) << 8) | (3u << 16), &late);
      b.injected = 2;
      uint32_t a = 7 * uint32_t(b.rng() % 2340) + 1;
      b.writes.push_back({a, ((u128(b.rng()) << 64) | b.rng()) & kDataMask});
      b.drain();
      b.queue[i % 4].push_back(a);
      b.drain();
      count++;
      uint32_t last = b.reg(false, 0x003, 0, &late);
      c.expect(last == ((1u << 31) | (1u << 16) | a), "last error reads %08x", last);
    }
    uint32_t bad = b.reg(false, 0x001, 0, &late);
    c.expect(int(bad - before) == count, "uncorrectable count rose by %u, expected %d", bad - before, count);
    c.expect(b.flag_errors == 0 && b.stray_valid == 0, "%d flag errors", b.flag_errors);
  }

  {
    Case c("same bit twice cancels and the word reads clean");
    b.clear_counts();
    uint32_t before = b.reg(false, 0x000, 0, &late) + b.reg(false, 0x001, 0, &late);
    b.reg(true, 0x002, 5u | (5u << 8) | (3u << 16), &late);
    uint32_t a = 1234;
    b.writes.push_back({a, 0x1234567});
    b.drain();
    b.queue[0].push_back(a);
    b.drain();
    uint32_t after = b.reg(false, 0x000, 0, &late) + b.reg(false, 0x001, 0, &late);
    c.expect(after == before, "error counts moved by %u", after - before);
    c.expect(b.data_errors == 0 && b.flag_errors == 0, "%d data errors", b.data_errors);
  }

  // RESET
  {
    Case c("core reset with reads in flight, access in the first cycle after it");
    b.clear_counts();
    for (int m = 0; m < 4; m++)
      for (int i = 0; i < 20; i++) b.queue[m].push_back(all[b.rng() % all.size()]);
    for (int i = 0; i < 10; i++) b.step();
    b.rst = true;
    b.step();
    b.step();
    int active_in_reset = (b.top->str_valid || b.gnt_seen || b.top->store_ready) ? 1 : 0;
    b.pending.clear();
    b.in_flight.clear();
    for (int m = 0; m < 4; m++) { b.requests[m].clear(); b.queue[m].clear(); }
    b.rst = false;
    // first cycle after reset: a write, a request and a register read
    b.writes.push_back({4321, 0xABCDEF});
    b.queue[1].push_back(4321);
    b.top->reg_req = 1;
    b.top->reg_we = 0;
    b.top->reg_addr = 0x001;
    b.step();
    b.top->reg_req = 0;
    bool acked = b.top->reg_ack;
    int early = 0, ready_wrong = 0;
    for (int i = 1; i < kClear + 8; i++) {
      b.step();
      if (b.gnt_seen && i < kClear - 1) early++;
      if (b.ready_seen != (i >= kClear)) ready_wrong++;
    }
    c.expect(ready_wrong == 0, "store_ready wrong in %d cycles after the reset", ready_wrong);
    b.drain();
    c.expect(active_in_reset == 0, "read port active in reset");
    c.expect(!acked, "register read in the first cycle after reset acknowledged during the clear");
    c.expect(early == 0, "%d grants during the clear", early);
    c.expect(b.data_errors == 0 && b.flag_errors == 0 && b.stray_valid == 0,
             "held read after the clear: %d data errors, %d flag errors, %d reads out of place",
             b.data_errors, b.flag_errors, b.stray_valid);
    uint32_t bad_before = b.reg(false, 0x001, 0, &late);
    c.expect(bad_before == 1, "uncorrectable count after the first read is %u", bad_before);
    for (size_t k = 0; k < all.size(); k += 50) b.queue[k % 4].push_back(all[k]);
    b.drain();
    c.expect(b.flag_errors == 0, "contents after reset not cleared: %d flag errors", b.flag_errors);
    b.writes.push_back({4321, 0xABCDEF});
    b.drain();
    b.queue[0].push_back(4321);
    b.drain();
    c.expect(b.data_errors == 0 && b.flag_errors == 0, "write after the clear reads back wrong");
  }

  {
    Case c("register acknowledgements within four cycles");
    b.clear_counts();
    c.expect(late == 0, "%d late acknowledgements", late);
  }

  {
    Case c("str_gnt, str_valid, str_data, str_bad and store_ready leave from registers");
    c.expect(b.input_changes > 40000 && b.output_moves == 0,
             "outputs followed an input change between edges %d times in %d", b.output_moves,
             b.input_changes);
  }

  top->final();
  delete top;
  return finish("tb_store");
}
