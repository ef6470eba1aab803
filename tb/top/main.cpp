#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.hpp"
#include "regs.hpp"
#include "selftest.hpp"

using namespace tb;

namespace {

// CASE FILE
struct ServicePlan {
  int service = 0;
  double mbps = 0;
  double ppm = 0;
  uint32_t seed = 0;
  uint32_t fnom = 0;
  int profile = 0;
};

struct Step {
  double frame = 0;
  std::vector<std::string> words;
  int line = 0;
};

struct Case {
  std::string name;
  std::string path;
  double frames = 3000;
  double wall_limit = 470;
  uint64_t seed = 1;
  int setpoint = reg::kSetpointDefault;
  std::array<int, 4> share{{reg::kShareDefault, reg::kShareDefault, reg::kShareDefault, reg::kShareDefault}};
  bool share_set = false;
  std::array<int, 9> skew{};
  bool board = true;
  bool traffic = true;                // the services' sources run
  std::vector<PpmPoint> ppm;
  std::vector<ServicePlan> services;
  std::vector<Step> steps;
  std::set<std::string> expect;       // case-level checks
  std::vector<std::string> rules;     // acceptance rules the case must exercise
  double quiet_from = -1;             // from this frame only the listed services may be disturbed
  std::set<int> quiet_except;
  std::map<int, int> window;          // service, bytes below a re-center TS that must be checked
  double rates_from = -1;             // egress frame from which carried rates are measured
};

uint32_t fnom_of(double mbps) { return uint32_t(std::llround(mbps * 1e6 / 8.0 * 2e-6 * double(1u << 28))); }
double bytes_of(double mbps) { return mbps * 1e6 / 8.0 * 2e-6; }

[[noreturn]] void bad_line(const Case& c, int line, const std::string& what) {
  throw std::runtime_error(c.path + " line " + std::to_string(line) + ": " + what);
}

double number(const Case& c, int line, const std::vector<std::string>& w, size_t k) {
  if (k >= w.size()) bad_line(c, line, "missing field " + std::to_string(k + 1));
  char* end = nullptr;
  double value = std::strtod(w[k].c_str(), &end);
  if (w[k].rfind("0x", 0) == 0) value = double(std::strtoull(w[k].c_str(), &end, 16));
  if (!end || *end) bad_line(c, line, "bad number '" + w[k] + "'");
  return value;
}

ServicePlan service_plan(const Case& c, int line, const std::vector<std::string>& w, size_t at) {
  ServicePlan p;
  p.service = int(number(c, line, w, at));
  p.mbps = number(c, line, w, at + 1);
  p.ppm = number(c, line, w, at + 2);
  p.seed = uint32_t(number(c, line, w, at + 3));
  if (p.service < 0 || p.service > 511) bad_line(c, line, "service out of range");
  p.fnom = fnom_of(p.mbps);
  p.profile = fgotn::default_profile(p.fnom);
  return p;
}

// Rates of n services that add up to total Mb/s, each within 1.5 to 50 Mb/s
std::vector<double> rate_mix(int n, double total, std::mt19937_64& random) {
  std::uniform_real_distribution<double> u(0.0, 1.0);
  std::vector<double> rates(n);
  for (double& r : rates) r = 1.5 * std::pow(50.0 / 1.5, u(random));
  for (int pass = 0; pass < 50; ++pass) {
    double sum = 0;
    for (double r : rates) sum += r;
    double scale = total / sum;
    for (double& r : rates) r = std::min(50.0, std::max(1.5, r * scale));
  }
  return rates;
}

Case read_case(const std::string& name, const std::string& folder) {
  Case c;
  c.name = name;
  c.path = folder + "/top_" + name + ".txt";
  std::ifstream in(c.path);
  if (!in) throw std::runtime_error("cannot read case file " + c.path);
  std::mt19937_64 random(1);
  std::string text;
  int line = 0;
  while (std::getline(in, text)) {
    ++line;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.resize(hash);
    std::istringstream words(text);
    std::vector<std::string> w;
    for (std::string word; words >> word;) w.push_back(word);
    if (w.empty()) continue;
    const std::string& kind = w[0];
    if (kind == "frames") {
      c.frames = number(c, line, w, 1);
    } else if (kind == "wall") {
      c.wall_limit = number(c, line, w, 1);
    } else if (kind == "seed") {
      c.seed = uint64_t(number(c, line, w, 1));
      random.seed(c.seed);
    } else if (kind == "setpoint") {
      c.setpoint = int(number(c, line, w, 1));
    } else if (kind == "share") {
      c.share[int(number(c, line, w, 1)) & 3] = int(number(c, line, w, 2));
      c.share_set = true;
    } else if (kind == "skew") {
      if (w.size() != 10) bad_line(c, line, "skew needs nine values");
      for (int p = 0; p < 9; ++p) c.skew[p] = int(number(c, line, w, p + 1));
    } else if (kind == "board") {
      c.board = w.size() > 1 && w[1] == "on";
    } else if (kind == "traffic") {
      if (w.size() != 2 || (w[1] != "on" && w[1] != "off")) bad_line(c, line, "traffic needs on or off");
      c.traffic = w[1] == "on";
    } else if (kind == "ingress") {
      c.ppm.push_back({number(c, line, w, 1), number(c, line, w, 2)});
    } else if (kind == "service") {
      c.services.push_back(service_plan(c, line, w, 1));
    } else if (kind == "mix") {
      // mix FIRST COUNT TOTAL_MBPS PPM_SPAN SEED
      int first = int(number(c, line, w, 1));
      int count = int(number(c, line, w, 2));
      std::vector<double> rates = rate_mix(count, number(c, line, w, 3), random);
      double span = number(c, line, w, 4);
      uint32_t seed = uint32_t(number(c, line, w, 5));
      std::uniform_real_distribution<double> offset(-span, span);
      for (int k = 0; k < count; ++k) {
        ServicePlan p;
        p.service = first + k;
        p.mbps = rates[k];
        p.ppm = offset(random);
        p.seed = seed + uint32_t(k) * 7919u;
        p.fnom = fnom_of(p.mbps);
        p.profile = fgotn::default_profile(p.fnom);
        c.services.push_back(p);
      }
    } else if (kind == "at") {
      Step s;
      s.frame = number(c, line, w, 1);
      s.words.assign(w.begin() + 2, w.end());
      s.line = line;
      if (s.words.empty()) bad_line(c, line, "empty step");
      c.steps.push_back(s);
    } else if (kind == "rates") {
      c.rates_from = number(c, line, w, 1);
    } else if (kind == "quiet") {
      c.quiet_from = number(c, line, w, 1);
      for (size_t k = 2; k < w.size(); ++k) c.quiet_except.insert(int(number(c, line, w, k)));
    } else if (kind == "window") {
      c.window[int(number(c, line, w, 1))] = int(number(c, line, w, 2));
    } else if (kind == "rules") {
      c.rules.insert(c.rules.end(), w.begin() + 1, w.end());
    } else if (kind == "expect") {
      // An unknown word would be a check silently left out
      static const std::set<std::string> known = {"backlog", "backlogged", "nocounters", "noreplace", "pintable"};
      for (size_t k = 1; k < w.size(); ++k) {
        if (!known.count(w[k])) bad_line(c, line, "unknown expect '" + w[k] + "'");
        c.expect.insert(w[k]);
      }
    } else {
      bad_line(c, line, "unknown record '" + kind + "'");
    }
  }
  std::stable_sort(c.steps.begin(), c.steps.end(), [](const Step& a, const Step& b) { return a.frame < b.frame; });
  return c;
}

// RUNNER
class Runner {
 public:
  Runner(Bench& bench, Case& c, Plant& plant) : b_(bench), c_(c), plant_(plant), checks_(bench.checks) {}
  void run();

 private:
  void power_up();
  void registers();
  void profiles();
  void cid_table(const std::vector<int>& services);
  void start_source(const ServicePlan& p);
  std::vector<Request> settle_admitted();
  void batch(const std::vector<Request>& commands);
  void step(const Step& s);
  void stall(double frames);
  void domain_reset(const std::string& domain, double hold, const std::vector<int>& watched = {});
  void read_states(int s, int& core, int& loop, uint32_t& freq, int32_t& integral);
  void core_then_tx(double hold);
  void tx_reset_at(double offset_ns, double hold_us);
  void short_tx_resets(int count, double first_ns, double step_ns);
  void rx_read_while_stopped();
  void counters(bool every);
  void inject(int first, int second);
  void split_batch(int first, int count, double mbps, double hold, double delay_ns);
  bool tables_agree(int service, bool host);
  void owed_cancel(int service, double mbps);
  void clock_monitor(const std::string& clock, const std::string& mode);
  void clock_off(double ppm);
  void cut_batch(bool in_flight, int cut, const std::vector<Request>& commands);
  void late_cancel(int service, double mbps, double past_n0);
  void core_resend(int first, int count, double mbps, double delay_ns);
  void core_phase(double hold, const std::vector<int>& cycles);
  void loop_cancel(const std::string& mode, double value, const std::vector<Request>& commands);
  void backlogs(bool burst);
  bool pin_reset(double hold_us, long double& outage_from);
  void start_plan(const ServicePlan& p, Request& r);
  int64_t frame_now() const { return b_.tracker->core_now(); }

  Bench& b_;
  Case& c_;
  Plant& plant_;
  Checks& checks_;
  std::map<int, ServicePlan> plans_;
  std::set<int> active_;                    // in force
  std::set<int> running_;                   // admitted adds minus admitted deletes
  std::set<int> stopped_;                   // sources stopped by a step
  std::map<int, uint32_t> fnom_in_use_;
  std::array<int, 4> share_{};
  std::mt19937_64 random_{7};
  std::vector<Request> pending_commands_;
  std::vector<Request> admitted_;           // admitted, maybe not yet in force
  uint64_t soft_latency_ = 0;                // start of a SOFT_RESET write to the rise of its bit
  std::map<int, double> rerates_;           // new source rate of a re-rate, until its result
  std::map<int, ServicePlan> sources_;      // source of an add, until its result
  int admission(const Request& r, const std::vector<Request>& pending) const;
};

void Runner::power_up() {
  b_.set_reset(true);
  b_.run_until(1000000);
  b_.set_reset(false);
  uint64_t bound = plant_.is("powerup") ? 1000000 : 200000000;
  if (plant_.is("powerup")) plant_.fired = true;
  bool up = b_.run_while([&] { return b_.pll_locks() != 3 || b_.domain_reset() != 0; }, bound);
  checks_.ok("resets", up, strf("domains still in reset %.0f us after the board reset: reset vector 0x%02X, PLL "
                                "locks %d", double(bound) * 1e-6, b_.domain_reset(), b_.pll_locks()));
  if (!up) b_.run_while([&] { return b_.pll_locks() != 3 || b_.domain_reset() != 0; }, 200000000);
  b_.run_frames(4);
  b_.tracker->arm();
}

void Runner::registers() {
  int status = 0;
  uint32_t id = b_.read(reg::kId, &status);
  uint32_t expected_id = plant_.is("register") ? reg::kIdValue ^ 1 : reg::kIdValue;
  if (plant_.is("register")) plant_.fired = true;
  checks_.ok("registers", status == kStatusOk && id == expected_id,
             strf("ID register reads 0x%08X status %d, 0x%08X expected", id, status, expected_id));
  uint32_t setpoint = b_.read(reg::kSetpoint, &status);
  checks_.ok("registers", status == kStatusOk && setpoint == uint32_t(reg::kSetpointDefault),
             strf("setpoint register resets to %u status %d, %d expected", setpoint, status, reg::kSetpointDefault));
  if (c_.setpoint != reg::kSetpointDefault) {
    b_.write(reg::kSetpoint, uint32_t(c_.setpoint));
    setpoint = b_.read(reg::kSetpoint, &status);
    checks_.ok("registers", setpoint == uint32_t(c_.setpoint),
               strf("setpoint reads back %u after writing %d", setpoint, c_.setpoint));
  }
  for (int g = 0; g < 4; ++g) {
    uint32_t words = b_.read(uint16_t(reg::kShare + g), &status);
    checks_.ok("registers", status == kStatusOk && (words & 0xFF) == uint32_t(reg::kShareDefault) && !(words >> 16),
               strf("share register of group %d resets to 0x%08X status %d, %d words in force and none pending "
                    "expected", g, words, status, reg::kShareDefault));
  }
}

void Runner::profiles() {
  std::array<fgotn::Profile, 8> table = fgotn::default_profiles();
  for (int g = 0; g < 4; ++g)
    for (int p = 0; p < 8; ++p) {
      b_.write(uint16_t(reg::loop_engine(g) + 2 * p), uint32_t(table[p].kp));
      b_.write(uint16_t(reg::loop_engine(g) + 2 * p + 1), uint32_t(table[p].ki));
      b_.write(uint16_t(reg::timestamper(g) + reg::kTimeout + p), table[p].timeout);
    }
  int status = 0;
  uint32_t kp = b_.read(uint16_t(reg::loop_engine(3) + 2 * 7), &status);
  checks_.ok("registers", status == kStatusOk && kp == uint32_t(table[7].kp),
             strf("Kp of profile 7 in group 3 reads back 0x%08X status %d", kp, status));
  uint32_t timeout = b_.read(uint16_t(reg::timestamper(2) + reg::kTimeout + 5), &status);
  checks_.ok("registers", status == kStatusOk && timeout == table[5].timeout,
             strf("timeout of profile 5 in group 2 reads back %u status %d", timeout, status));
}

void Runner::cid_table(const std::vector<int>& services) {
  // The data register steps the address, so a run of CIDs costs one access each.
  int32_t last = -2;
  for (int s : services) {
    uint32_t cid = b_.framer.cid(s);
    if (int32_t(cid) != last + 1) b_.write(reg::kCidAddress, cid);
    b_.write(reg::kCidData, (1u << 9) | uint32_t(s));
    last = int32_t(cid);
  }
}

void Runner::start_source(const ServicePlan& p) {
  std::uniform_real_distribution<double> phase(0.0, 1.0);
  double period_frames = 120.0 / bytes_of(p.mbps);
  long double first = (long double)b_.now + (long double)(phase(random_) * period_frames * kFrame);
  uint32_t ts0 = uint32_t(random_()) & ~7u;
  b_.framer.start(p.service, bytes_of(p.mbps), p.ppm, p.seed, ts0, first);
}

// Admission as the specification states it: after the change and every
// pending command, with the smaller share and the larger load of each service
int Runner::admission(const Request& r, const std::vector<Request>& pending) const {
  int g = r.op == 3 ? r.service & 3 : r.service >> 7;
  auto pending_for = [&](bool share, int who) -> const Request* {
    const Request* found = nullptr;
    for (const Request& p : pending)
      if ((p.op == 3) == share && (share ? (p.service & 3) == who : p.service == who)) found = &p;
    return found;
  };
  auto in_use = [&](int s) {
    bool used = active_.count(s) > 0;
    if (const Request* p = pending_for(false, s)) used = p->op != 1;
    return used;
  };

  // Refused as busy or invalid
  if (r.op == 3 ? pending_for(true, g) != nullptr : pending_for(false, r.service) != nullptr)
    return reg::kResultInvalid;
  if ((r.op == 0 || r.op == 2) && (r.fnom < (1u << 26) || r.fnom > 25u * (1u << 27))) return reg::kResultInvalid;
  if (r.op == 0 && in_use(r.service)) return reg::kResultInvalid;
  if ((r.op == 1 || r.op == 2) && !in_use(r.service)) return reg::kResultInvalid;
  if (r.op == 3 && (r.fnom > uint32_t(fgotn::kPayloadWords) || (r.service & ~3))) return reg::kResultInvalid;
  if (r.op == 1) return reg::kResultAdmit;

  // Refused by admission: the larger of the current and pending load of every
  // service, and the smaller of the current and pending share
  uint64_t load = 0;
  bool used = false;
  for (int i = 0; i < 128; ++i) {
    int s = g * 128 + i;
    uint64_t now = active_.count(s) ? fgotn::service_load(fnom_in_use_.at(s)) : 0;
    uint64_t later = now;
    if (const Request* p = pending_for(false, s)) later = p->op == 1 ? 0 : fgotn::service_load(p->fnom);
    if (r.op != 3 && s == r.service) later = fgotn::service_load(r.fnom);
    load += std::max(now, later);
    used = used || now > 0 || later > 0;
  }
  int share = share_[g];
  if (const Request* p = pending_for(true, g)) share = std::min(share, int(p->fnom));
  if (r.op == 3) {
    share = std::min(share, int(r.fnom));
    int total = 0;
    for (int h = 0; h < 4; ++h) {
      int words = h == g ? std::max(share_[h], int(r.fnom)) : share_[h];
      if (h != g)
        if (const Request* p = pending_for(true, h)) words = std::max(words, int(p->fnom));
      total += words;
    }
    if (total > fgotn::kPayloadWords) return reg::kResultRefuse;
  }
  if (used && load + (uint64_t(fgotn::kCarryMargin) << 28) > (uint64_t(8) * uint32_t(share)) << 28)
    return reg::kResultRefuse;
  return reg::kResultAdmit;
}

// Commands admitted earlier are in force from four frames after n0, and
// pending until then
std::vector<Request> Runner::settle_admitted() {
  std::vector<Request> pending;
  for (const Request& p : admitted_) {
    int64_t n0 = p.n0 >= 0 ? p.n0 : ((p.commit_last >> 9) + 2) << 9;
    if (frame_now() < n0 + 4) {
      pending.push_back(p);
      continue;
    }
    if (p.op == 0) active_.insert(p.service), fnom_in_use_[p.service] = p.fnom;
    if (p.op == 2) fnom_in_use_[p.service] = p.fnom;
    if (p.op == 1) active_.erase(p.service);
    if (p.op == 3) share_[p.service & 3] = int(p.fnom);
  }
  admitted_ = pending;
  return pending;
}

// One batch of commands through the command registers, then the results
void Runner::batch(const std::vector<Request>& commands) {
  if (commands.empty()) return;

  std::vector<Request> pending = settle_admitted();

  std::vector<int> expected;
  for (const Request& r : commands) {
    b_.write(reg::kCmdFnom, r.fnom);
    uint32_t push = (uint32_t(r.op) << 16) | (uint32_t(r.profile & 7) << 12) | uint32_t(r.service & 511);
    int status = b_.write(reg::kCmdPush, push);
    checks_.ok("commands", status == kStatusOk, strf("push of command op %d service %d ends with status %d", r.op,
                                                      r.service, status));
    int result = admission(r, pending);
    if (plant_.is("admission") && !plant_.fired) {
      plant_.fired = true;
      result = result == reg::kResultAdmit ? reg::kResultRefuse : reg::kResultAdmit;
    }
    if (result == reg::kResultAdmit) pending.push_back(r);
    expected.push_back(result);
  }

  // Commit once the port reports ready. Every command is expected from the
  // commit on, as its trace can come before the commit write has ended.
  bool ready = b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  checks_.ok("commands", ready, "command port not ready within 2000 frames");
  std::vector<size_t> ids;
  int64_t commit = frame_now();
  for (const Request& r : commands) {
    Request expected_trace = r;
    expected_trace.commit_first = commit;
    expected_trace.commit_last = commit + 8;
    ids.push_back(b_.tracker->request(expected_trace));
  }
  int status = b_.write(reg::kCmdControl, 1);
  checks_.ok("commands", status == kStatusOk, strf("commit of a batch of %zu ends with status %d", commands.size(),
                                                    status));

  // Results, eight per word
  bool all = b_.run_while([&] { return (b_.read(reg::kCmdStatus) >> 16) & 1; }, 600 * kFrame);
  checks_.ok("commands", all, "command batch still busy after 600 frames");
  std::array<uint32_t, 4> tally{};
  for (int code : expected) ++tally[std::min(code, 3)];
  uint32_t count = b_.read(reg::kCmdCount);
  uint32_t want = tally[1] | (tally[2] << 10) | (tally[3] << 20);
  if (plant_.is("cmdcount") && !plant_.fired) plant_.fired = true, want += 1;
  std::printf("note: batch of %zu commands: %u admitted, %u refused by admission, %u refused as invalid\n",
              commands.size(), count & 1023, (count >> 10) & 1023, (count >> 20) & 1023);
  checks_.ok("admission", count == want,
             strf("CMD_COUNT reads 0x%08X (%u admitted, %u refused by admission, %u refused as invalid), the "
                  "admission rule gives %u, %u and %u", count, count & 1023, (count >> 10) & 1023, (count >> 20) & 1023,
                  tally[1], tally[2], tally[3]));
  for (size_t k = 0; k < commands.size(); k += 8) {
    uint32_t word = b_.read(uint16_t(reg::kResult + k / 8));
    for (size_t j = k; j < std::min(commands.size(), k + 8); ++j) {
      int code = int((word >> (4 * (j - k))) & 15);
      const Request& r = commands[j];
      checks_.ok("admission", code == expected[j],
                 strf("command op %d service %d F_nom 0x%08X: result %d, the admission rule gives %d", r.op,
                      r.service, r.fnom, code, expected[j]));
      if (code != reg::kResultAdmit) {
        b_.tracker->withdraw(ids[j]);
        if (r.op == 2) rerates_.erase(r.service);
        if (r.op == 0) sources_.erase(r.service);
        continue;
      }
      if (r.op == 0 && sources_.count(r.service)) {
        plans_[r.service] = sources_[r.service];
        start_source(sources_[r.service]);
        sources_.erase(r.service);
      }
      if (r.op == 0) running_.insert(r.service);
      if (r.op == 1) running_.erase(r.service);
      if (r.op == 2 && rerates_.count(r.service)) {
        // The source keeps its byte position and moves to the new rate in frame n0
        int64_t n0 = b_.tracker->n0_of(ids[j]);
        if (n0 < 0) n0 = ((commit >> 9) + 2) << 9;
        ServicePlan& plan = plans_[r.service];
        plan.mbps = rerates_[r.service];
        int service = r.service;
        double bytes = bytes_of(plan.mbps), ppm = plan.ppm;
        b_.at(b_.now + uint64_t(std::max<int64_t>(0, n0 - frame_now())) * kFrame,
              [this, service, bytes, ppm] { b_.framer.set_rate(service, bytes, ppm); });
        // Its carried rate changes within the measured frames
        b_.tracker->forget_rate(service);
      }
      Request kept = r;
      kept.commit_first = commit;
      kept.commit_last = commit + 8;
      admitted_.push_back(kept);
    }
  }
}

// INGRESS STALL
void Runner::stall(double frames) {
  b_.stop_ingress(true);
  b_.run_frames(frames);
  b_.stop_ingress(false);
  bool lost = b_.run_while([&] { return b_.rx_locked(); }, 10 * kFrame);
  uint64_t bound = 60 * kFrame;
  if (plant_.is("relock")) plant_.fired = true, bound = kFrame / 10;
  bool relocked = b_.run_while([&] { return !b_.rx_locked(); }, bound);
  if (!relocked) b_.run_while([&] { return !b_.rx_locked(); }, 60 * kFrame);
  checks_.ok("relock", lost && relocked,
             strf("ingress frame lock %s after a %.0f-frame stall", lost ? "not regained within 60 frames" : "held",
                  frames));
}

// REGISTER ACCESS TO A STOPPED DOMAIN
// 640 ns after the ingress clock stops, the monitor's pause check holds the
// domain end of the rx bridge in reset, so a read 2 us after the stop ends
// at once with the reset status. Once the window count has flagged the
// clock, rx is in reset as well.
void Runner::rx_read_while_stopped() {
  long double from = (long double)b_.now;
  b_.stop_ingress(true);
  b_.run_frames(1);
  Access a = b_.access(false, reg::kRxStatus, 0);
  double cycles = (double(b_.bridge_done_ps[0]) - double(b_.bridge_start_ps[0])) / 20000.0;
  checks_.ok("timeouts", a.done && a.status == kStatusError,
             strf("rx read 2 us after the ingress clock stopped ends with status %d", a.status));
  // The domain end is already held, so the access ends at once.
  double limit = plant_.is("bound") ? 0 : 4;
  if (plant_.is("bound")) plant_.fired = true;
  checks_.ok("timeouts", b_.bridge_done_ps[0] > b_.bridge_start_ps[0] && cycles <= limit,
             strf("the rx bridge ended the access %.0f ctrl cycles after it started it, %.0f at most", cycles, limit));
  std::printf("note: rx bridge ended the access after %.0f ctrl cycles\n", cycles);

  // The next access to a running domain works
  int status = 0;
  int written = b_.write(reg::kFramerScratch, 0x5A5A1234);
  uint32_t value = b_.read(reg::kFramerScratch, &status);
  checks_.ok("timeouts", written == kStatusOk && status == kStatusOk && value == 0x5A5A1234,
             strf("core scratch after the rx timeout reads 0x%08X, statuses %d and %d", value, written, status));
  value = b_.read(reg::kSetpoint, &status);
  checks_.ok("timeouts", status == kStatusOk && value == uint32_t(c_.setpoint),
             strf("setpoint after the rx timeout reads %u status %d", value, status));

  // Flagged absent, rx is held in reset
  b_.run_frames(60);
  uint32_t clocks = b_.read(reg::kStatus, &status);
  a = b_.access(false, reg::kRxStatus, 0);
  checks_.ok("timeouts", ((clocks >> 2) & 1) == 0 && a.status == kStatusError,
             strf("with the ingress clock stopped for 60 frames the status register reads 0x%08X and an rx read "
                  "ends with status %d", clocks, a.status));

  b_.stop_ingress(false);
  bool relocked = b_.run_while([&] { return !b_.rx_locked(); }, 100 * kFrame);
  checks_.ok("relock", relocked, "ingress frame lock not regained after the rx timeout test");
  b_.tracker->outage(from - 2.0L * kFrame, (long double)b_.now + kFrame);
  value = b_.read(reg::kRxStatus, &status);
  checks_.ok("timeouts", status == kStatusOk, strf("rx read after the restart ends with status %d", status));
}

// DOMAIN RESETS
// The checks follow the reset table of the specification. The model has no
// core, loop or tx reset, so the comparison stops at the first of them.
void Runner::domain_reset(const std::string& domain, double hold, const std::vector<int>& watched) {
  static const std::map<std::string, int> kBits = {{"rx", 0}, {"core", 1}, {"loop", 2}, {"tx", 3}, {"ctrl", 4}};
  static const double kCyclePs[] = {6666.67, 10000.0, 12500.0, 6666.67};
  auto found = kBits.find(domain);
  if (found == kBits.end()) throw std::runtime_error("unknown domain " + domain);
  int bit = found->second;
  std::string name = "reset-" + domain;
  Tracker& t = *b_.tracker;
  // A planted fault turns the first expectation of this reset around
  bool flip = plant_.is(name.c_str()) && !plant_.fired;
  if (flip) plant_.fired = true;

  long double from = (long double)b_.now;
  uint64_t losses = b_.receiver.loss_count;
  std::vector<int> in_force;
  for (int s = 0; s < 512; ++s)
    if (t.model().state(s) != fgotn::State::Idle) in_force.push_back(s);
  int64_t core_before = t.core_now();
  int64_t loop_before = t.loop_now();
  int64_t last_number = t.recent.empty() ? -1 : int64_t(t.recent.back().number);
  size_t receiver_faults = b_.receiver.faults.size();
  std::array<uint64_t, 512> holdovers{};
  for (int s = 0; s < 512; ++s) holdovers[s] = t.counts[s].holdover;

  // Watched services of an rx reset have no source, so they keep the state
  // of the reset after it. The descriptor of the first one is sent in the
  // ninth frame after the write, which lies in the hold, because the write
  // itself takes about four frames.
  std::map<int, bool> held_expected;
  std::map<int, uint32_t> freq_before;
  if (!watched.empty()) {
    for (int s : watched) {
      held_expected[s] = t.model().state_core(s) != fgotn::State::Idle;
      int core = 0, loop = 0;
      int32_t integral = 0;
      read_states(s, core, loop, freq_before[s], integral);
    }
    b_.run_while([&] { return ((frame_now() + 9) & 511) != watched.front(); }, 600 * kFrame);
  }

  uint64_t start = b_.now;
  int64_t written_frame = frame_now();
  int status = b_.write(reg::kSoftReset, 1u << bit);
  checks_.ok(name, status == kStatusOk, strf("soft reset write for %s ends with status %d", domain.c_str(), status));
  if (domain == "ctrl") {
    // The ctrl reset clears its own request, so it is a pulse.
    b_.run_while([&] { return !((b_.domain_reset() >> bit) & 1); }, 2 * kFrame);
    b_.run_while([&] { return (b_.domain_reset() >> bit) & 1; }, 20 * kFrame);
    uint32_t scratch = b_.read(reg::kScratch, &status);
    uint32_t setpoint = b_.read(reg::kSetpoint);
    uint32_t request = b_.read(reg::kSoftReset);
    checks_.ok(name, flip != (status == kStatusOk && scratch == 0 && setpoint == uint32_t(c_.setpoint) &&
                              request == 0),
               strf("after the ctrl reset scratch reads 0x%08X, setpoint %u, soft reset 0x%X, status %d", scratch,
                    setpoint, request, status));
    b_.run_frames(10);
    return;
  }

  if (b_.soft_start_ps[bit] >= start) soft_latency_ = b_.soft_start_ps[bit] - start;
  bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> bit) & 1); }, 20 * kFrame);
  checks_.ok(name, asserted && (b_.domain_reset() & ~(1 << bit)) == 0,
             strf("soft reset of %s alone gives the reset vector 0x%02X", domain.c_str(), b_.domain_reset()));
  // The tx reset waits for the next frame start on the lanes, and the frame
  // counters may move until then
  if (domain == "tx") core_before = t.core_now(), loop_before = t.loop_now();
  // Behaviour while the domain is in reset
  b_.run_frames(3);
  uint64_t seen_from = t.received_count;
  uint64_t tx_bits = b_.tx_bits_in_reset, tx_ones = b_.tx_ones_in_reset;
  b_.run_frames(5);
  if (hold > 8) b_.run_frames(hold - 8);
  int frames = 0, wrong = 0;
  bool k_first = domain == "core" || domain == "loop";
  for (const EgressFrame& f : t.received_since(seen_from)) {
    ++frames;
    bool ok = true;
    if (domain == "core") {
      // Every frame is flagged not valid and carries nothing
      ok = (f.descriptor >> 15) & 1;
      for (int i = 144; i < kEgressBytes; ++i) ok = ok && f.bytes[i] == 0x00;
    }
    if (domain == "loop") {
      // Code 0 (B - 1 bytes) for every non-idle service, code 1 for the idle
      // ones and where B = 0
      for (int s = 0; s < 512; ++s) {
        int code = (f.bytes[16 + (s >> 2)] >> (2 * (s & 3))) & 3;
        ok = ok && code == (running_.count(s) && t.decoder.base[s] > 0 ? 0 : 1);
      }
    }
    if (flip && k_first) ok = !ok, k_first = false;
    if (!ok && ++wrong <= 2)
      checks_.fail(name, strf("egress frame %lld during the %s reset: descriptor 0x%04X, JC byte 0 0x%02X, first "
                              "payload byte 0x%02X", (long long)f.n, domain.c_str(), f.descriptor, f.bytes[16],
                              f.bytes[144]));
  }
  if (domain == "core" || domain == "loop")
    checks_.ok(name, frames >= 3, strf("%d egress frames received during the %s reset", frames, domain.c_str()));
  if (domain == "rx") {
    // Descriptors of the watched services sent in the reset
    std::map<int, int> described;
    std::vector<EgressFrame> in_reset = t.received_since(seen_from);
    if (!watched.empty() && !in_reset.empty())
      std::printf("note: egress frames %lld to %lld received in the rx reset, reset written in core frame %lld\n",
                  (long long)in_reset.front().n, (long long)in_reset.back().n, (long long)written_frame);
    for (const EgressFrame& f : in_reset) {
      int s = int(f.n & 511);
      if (!held_expected.count(s) || !f.crc_ok || ((f.descriptor >> 15) & 1)) continue;
      int state = (f.descriptor >> 10) & 3;
      ++described[s];
      int want = held_expected[s] ? 2 : 0;
      checks_.ok(name, state == want, strf("egress frame %lld in the rx reset: descriptor 0x%04X of service %d, "
                                           "state %d expected", (long long)f.n, f.descriptor, s, want));
    }
    for (int s : watched)
      checks_.ok(name, described[s] > 0, strf("no descriptor of service %d was received in the rx reset", s));
    checks_.ok(name, flip == b_.rx_locked(), "ingress frame lock held through an rx reset");
    checks_.ok(name, b_.receiver.loss_count == losses && b_.receiver.locked(), "egress stopped during an rx reset");
  }
  if (domain == "tx") {
    uint64_t bits = b_.tx_bits_in_reset - tx_bits, ones = b_.tx_ones_in_reset - tx_ones;
    checks_.ok(name, flip != (bits > 1000 && ones == 0),
               strf("tx reset: %llu of %llu sampled lane words not zero", (unsigned long long)ones,
                    (unsigned long long)bits));
    checks_.ok(name, t.core_now() <= core_before + 1 && t.loop_now() <= loop_before + 1,
               strf("frame counters moved during the tx reset: core %lld to %lld, loop %lld to %lld",
                    (long long)core_before, (long long)t.core_now(), (long long)loop_before, (long long)t.loop_now()));
  }

  // Release, and a register access into the domain as soon as the port allows
  b_.qspi.gap_ps = 100000;
  status = b_.write(reg::kSoftReset, 0);
  b_.run_while([&] { return (b_.domain_reset() >> bit) & 1; }, 20 * kFrame);
  t.mark_actions();
  // The framer keeps running through the store clear, so the core access goes to the delineation
  uint16_t address = domain == "rx" ? reg::kRxStatus : domain == "core" ? reg::kCidAddress
                   : domain == "loop" ? uint16_t(reg::loop_engine(0)) : reg::kTxScratch;
  Access a = b_.access(false, address, 0);
  b_.qspi.gap_ps = 200000;
  double cycles = (double(b_.request_ps[bit]) - double(b_.reset_end_ps[bit])) / kCyclePs[bit];
  if (domain == "core") {
    // The store scrub of 16384 core cycles follows the reset, and no core
    // port takes a transfer until it ends.
    checks_.ok(name, a.status == kStatusTimeout || a.status == kStatusError,
               strf("access to 0x%04X during the store scrub ends with status %d", address, a.status));
    uint64_t during = t.received_count;
    b_.run_until(b_.reset_end_ps[bit] + 16384 * 10000ull);
    for (const EgressFrame& f : t.received_since(during))
      if (!((f.descriptor >> 15) & 1) && ++wrong <= 2)
        checks_.fail(name, strf("egress frame %lld before the end of the store scrub is not flagged not valid",
                                (long long)f.n));
    b_.run_frames(4);
    a = b_.access(false, address, 0);
    cycles = (double(b_.request_ps[bit]) - double(b_.reset_end_ps[bit])) / kCyclePs[bit];
  }
  checks_.ok(name, a.status == kStatusOk && b_.request_ps[bit] > b_.reset_end_ps[bit],
             strf("access to 0x%04X after the %s reset ends with status %d", address, domain.c_str(), a.status));
  std::printf("note: the first good access after the %s reset reached the domain %.0f of its cycles after the "
              "release\n", domain.c_str(), cycles);

  // Every watched service that was not idle is in holdover in the
  // timestamper and the loop engine, with F = clamp(F_nom + (I >>> 8))
  for (int s : watched) {
    int core = 0, loop = 0;
    uint32_t freq = 0;
    int32_t integral = 0;
    read_states(s, core, loop, freq, integral);
    int want = held_expected[s] ? 2 : 0;
    uint32_t fnom = plans_.count(s) ? plans_[s].fnom : 0;
    uint32_t held = fgotn::holdover_freq(fnom, integral);
    std::printf("note: service %d after the rx reset: timestamper state %d, loop state %d, F 0x%08X (0x%08X before), "
                "I %d, clamp(F_nom + (I >>> 8)) 0x%08X; model frame %lld F 0x%08X I %d\n", s, core, loop, freq,
                freq_before[s], integral, held, (long long)t.model_frame(), t.model().freq(s), t.model().integral(s));
    checks_.ok(name, core == want && loop == want,
               strf("service %d after the rx reset: timestamper state %d, loop engine state %d, %d expected", s, core,
                    loop, want));
    if (want == 2)
      checks_.ok(name, freq == held,
                 strf("service %d in holdover: F 0x%08X, clamp(F_nom + (I >>> 8)) = 0x%08X with I %d", s, freq,
                      held, integral));
  }

  b_.run_frames(domain == "tx" ? 40 : 10);
  if (domain == "rx") t.outage(from - 2.0L * kFrame, (long double)b_.now);
  if (domain == "tx") {
    checks_.ok(name, b_.receiver.loss_count > losses && b_.receiver.locked(),
               "egress lanes did not drop and come back around the tx reset");
    // The lanes send zeros in a tx reset, so the receiver's faults of that time are expected
    std::printf("note: %zu receiver faults during the tx reset are expected and not counted\n",
                b_.receiver.faults.size() - receiver_faults);
    b_.receiver.faults.resize(receiver_faults);
    // The egress frame count resumes where it stopped
    int64_t after = t.recent.empty() ? -1 : int64_t(t.recent.back().number);
    int64_t gap = int64_t(uint16_t(after - last_number));
    checks_.ok(name, after >= 0 && gap >= 1 && gap <= 60,
               strf("egress frame %lld before the tx reset, %lld some 40 frames after it", (long long)last_number,
                    (long long)after));
    for (int s : running_)
      checks_.ok(name, t.counts[s].holdover > holdovers[s],
                 strf("service %d did not enter holdover during the tx reset", s));
  }
  if (domain == "core") {
    // Every active service re-centers on its first container
    b_.run_frames(400);
    for (int s : in_force) {
      int want = stopped_.count(s) ? -1 : int(fgotn::Action::Recenter);
      checks_.ok(name, t.first_action[s] == want,
                 strf("service %d: first decision after the core reset is %d, %s is due", s, t.first_action[s],
                      want < 0 ? "none" : "a re-center"));
    }
  }
}

// Timestamper and loop engine snapshots of one service
void Runner::read_states(int s, int& core, int& loop, uint32_t& freq, int32_t& integral) {
  int g = s >> 7, i = s & 127;
  b_.write(uint16_t(reg::timestamper(g) + reg::kSnapshotIndex), uint32_t(i));
  uint32_t core_word = 0;
  b_.run_while([&] { core_word = b_.read(uint16_t(reg::timestamper(g) + reg::kSnapshotStatus)); return !(core_word >> 31); },
               20 * kFrame);
  b_.write(uint16_t(reg::loop_engine(g) + reg::kLoopSnapshot), uint32_t(i));
  freq = b_.read(uint16_t(reg::loop_engine(g) + reg::kLoopFreq));
  integral = int32_t(b_.read(uint16_t(reg::loop_engine(g) + reg::kLoopIntegral)));
  loop = int(b_.read(uint16_t(reg::loop_engine(g) + reg::kLoopState)) & 3);
  core = int(core_word & 3);
}

// CORE RESET ENDING IN A TX RESET
// The tx reset is written so that it asserts early in the last core frame of
// the store clear (frame ne+80 of the core reset). The core hold then ends
// while the frame tick is stopped, and the containers of the next 255 core
// cycles arrive with the last tick more than 255 cycles old. Both writes are
// timed by the latency of an earlier soft reset write. The core reset must
// assert between the tick of frame nb-1 and the mapper's first visit in it,
// as the reset frames of the specification assume.
void Runner::core_then_tx(double hold) {
  uint64_t latency = soft_latency_;
  if (!latency || b_.core_ticks.empty()) {
    checks_.fail("reset-core", "no earlier soft reset or core tick to time the core and tx resets by");
    return;
  }

  // Core reset 40 ns after a tick
  uint64_t target = b_.core_ticks.back().first + 2 * kFrame + 40000 - latency;
  b_.run_until(std::max(b_.now, target));
  uint64_t start = b_.now;
  int status = b_.write(reg::kSoftReset, 1u << 1);
  bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> 1) & 1); }, 20 * kFrame);
  double cycle = double(b_.reset_start_ps[1] - b_.core_ticks.back().first) / 10000.0;
  checks_.ok("reset-core", status == kStatusOk && asserted && cycle < 8,
             strf("core reset asserted at cycle %.0f of its frame, before cycle 8 expected", cycle));
  if (b_.soft_start_ps[1] >= start) soft_latency_ = latency = b_.soft_start_ps[1] - start;
  std::printf("note: core reset asserted at cycle %.0f of frame %d\n", cycle, b_.core_ticks.back().second);
  b_.run_frames(8);
  b_.write(reg::kSoftReset, 0);
  b_.run_while([&] { return (b_.domain_reset() >> 1) & 1; }, 20 * kFrame);

  // The clear starts at the first tick after the release, in frame ne-1,
  // and ends in frame ne+80. The tx reset holds off to the start of a frame
  // on the lanes, so it is written 200 ns before the tick of that frame and
  // asserts about 30 core cycles into it.
  auto first_tick = [&] {
    for (const auto& tick : b_.core_ticks)
      if (tick.first > b_.reset_end_ps[1]) return tick;
    return std::pair<uint64_t, int>(0, -1);
  };
  b_.run_while([&] { return first_tick().second < 0; }, 4 * kFrame);
  auto [tick_ps, first] = first_tick();
  target = tick_ps + 81 * kFrame - kFrame / 10 - latency;
  b_.run_until(std::max(b_.now, target));

  size_t receiver_faults = b_.receiver.faults.size();
  status = b_.write(reg::kSoftReset, 1u << 3);
  asserted = b_.run_while([&] { return !((b_.domain_reset() >> 3) & 1); }, 20 * kFrame);
  int landed = b_.core_ticks.back().second;
  cycle = double(b_.reset_start_ps[3] - b_.core_ticks.back().first) / 10000.0;
  checks_.ok("reset-tx", status == kStatusOk && asserted && first >= 0 && landed == ((first + 81) & 0xFFFF),
             strf("tx reset asserted in core frame %d, the last frame of the store clear is %d", landed,
                  (first + 81) & 0xFFFF));
  std::printf("note: store clear from core frame %d, tx reset asserted at cycle %.0f of frame %d\n", first, cycle,
              landed);

  b_.run_frames(hold);
  b_.write(reg::kSoftReset, 0);
  b_.run_while([&] { return (b_.domain_reset() >> 3) & 1; }, 20 * kFrame);
  uint64_t received = b_.tracker->received_count;
  b_.run_frames(40);
  std::printf("note: %zu receiver faults during the tx reset are expected and not counted\n",
              b_.receiver.faults.size() - receiver_faults);
  b_.receiver.faults.resize(receiver_faults);
  uint64_t frames = b_.tracker->received_count - received;
  checks_.ok("reset-tx", frames >= 30,
             strf("%llu egress frames received in the 40 frames after the tx reset", (unsigned long long)frames));
}

// SOFT TX RESET IN A FRAME
// SOFT_RESET bit 3 rises offset_ns after a core tick and is cleared hold_us
// later. The write is timed by the latency of an earlier soft reset write,
// and without one the offset is only reported. The frame of that tick is on
// the lanes at the write. It must be received whole or not at all, no frame
// may be cut, and the first frame after the release is the first tick's.
void Runner::tx_reset_at(double offset_ns, double hold_us) {
  const std::string name = "reset-tx";
  Tracker& t = *b_.tracker;
  if (b_.core_ticks.empty()) {
    checks_.fail(name, "no core tick to time the tx reset by");
    return;
  }
  bool timed = soft_latency_ > 0;
  uint64_t target = b_.core_ticks.back().first + 2 * kFrame + uint64_t(offset_ns * 1000.0) - soft_latency_;
  b_.run_until(std::max(b_.now, target));

  size_t receiver_faults = b_.receiver.faults.size();
  size_t cuts = b_.receiver.cuts.size();
  uint64_t slots = b_.receiver.soft_slots;
  uint64_t losses = b_.receiver.loss_count;
  uint64_t start = b_.now;
  int status = b_.write(reg::kSoftReset, 1u << 3);
  bool set = b_.soft_start_ps[3] >= start;
  if (set) soft_latency_ = b_.soft_start_ps[3] - start;
  uint64_t set_ps = b_.soft_start_ps[3];
  std::pair<uint64_t, int> tick{0, -1};
  for (const auto& k : b_.core_ticks)
    if (k.first <= set_ps) tick = k;
  double after_tick = (double(set_ps) - double(tick.first)) / 1000.0;
  bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> 3) & 1); }, 2 * kFrame);
  double delay = (double(b_.reset_start_ps[3]) - double(set_ps)) / 1000.0;
  int64_t last_before = t.recent.empty() ? -1 : t.recent.back().n;
  uint64_t received_at_reset = t.received_count;
  checks_.ok(name, status == kStatusOk && set && tick.second >= 0 && asserted && delay < 2200.0,
             strf("SOFT_RESET bit 3 set %.0f ns after the tick of frame %d, tx reset %s %.0f ns later, within 2200 "
                  "ns expected", after_tick, tick.second, asserted ? "asserted" : "not asserted", delay));
  if (timed)
    checks_.ok(name, std::fabs(after_tick - offset_ns) < 60.0,
               strf("SOFT_RESET bit 3 set %.0f ns after the core tick, %.0f ns wanted", after_tick, offset_ns));
  std::printf("note: SOFT_RESET bit 3 set %.0f ns after the tick of frame %d, tx reset %.0f ns later, last frame "
              "received %lld\n", after_tick, tick.second, delay, (long long)last_before);

  // The write of 0 returns after the first frames have come back, so the
  // frames are counted from the assertion.
  b_.run_until(std::max(b_.now, set_ps + uint64_t(hold_us * 1e6)));
  status = b_.write(reg::kSoftReset, 0);
  bool released = b_.run_while([&] { return (b_.domain_reset() >> 3) & 1; }, 20 * kFrame);
  b_.run_frames(10);
  std::printf("note: %zu receiver faults during the tx reset are expected and not counted\n",
              b_.receiver.faults.size() - receiver_faults);
  b_.receiver.faults.resize(receiver_faults);

  int resumed = -1;
  for (const auto& k : b_.core_ticks)
    if (k.first > b_.reset_end_ps[3] && resumed < 0) resumed = k.second;
  std::vector<EgressFrame> after = t.received_since(received_at_reset);
  int64_t first_after = after.empty() ? -1 : after.front().n;
  uint16_t in_flight = uint16_t(tick.second);
  bool whole = last_before >= 0 && uint16_t(last_before) == in_flight;
  bool missing = last_before >= 0 && uint16_t(last_before + 1) == in_flight;
  checks_.ok(name, b_.receiver.cuts.size() == cuts && b_.receiver.soft_slots > slots,
             strf("the soft tx reset cut %zu frame(s) and reached %llu frame slot(s)", b_.receiver.cuts.size() - cuts,
                  (unsigned long long)(b_.receiver.soft_slots - slots)));
  checks_.ok(name, whole || missing,
             strf("frame %d, on the lanes at the write, is neither the last frame received before the tx reset nor "
                  "the one after it (%lld)", in_flight, (long long)last_before));
  checks_.ok(name, status == kStatusOk && released && b_.receiver.loss_count > losses && resumed >= 0 &&
                       first_after >= 0 && uint16_t(first_after) == uint16_t(resumed),
             strf("first frame received after the tx reset %lld, first core tick after it %d", (long long)first_after,
                  resumed));
  std::printf("note: frame %d %s, frames %lld to %d not sent\n", in_flight,
              whole ? "was sent whole" : "was not sent", (long long)last_before + 1, resumed - 1);
}

// SHORT SOFT TX RESETS
// Each request sets SOFT_RESET bit 3 with a write that ends after its last
// data nibble and clears it with a second such write right after, so the
// bit is set for about 1.6 us, less than a frame. The first write starts a
// given time after a frame has ended at the pins, and the requests step
// that time through the frame. Every request must reset tx. The first frame
// to start on the lanes after the bit rose (nb) is the only one not sent,
// the frame lane marks frame ne at least two frames after frame nb - 1 and
// every other frame one frame after the one before, and the tracker
// compares the frames from ne on with the model.
void Runner::short_tx_resets(int count, double first_ns, double step_ns) {
  const std::string name = "txshort";
  const double slack_ns = 5.0;   // three bit periods at the pins
  Tracker& t = *b_.tracker;

  for (const ServicePlan& p : c_.services)
    checks_.ok(name, t.decoder.base[p.service] > 0,
               strf("service %d has B %d before the first request, it must be in force", p.service,
                    t.decoder.base[p.service]));

  int reset_count = 0, compared_count = 0;
  for (int k = 0; k < count && !b_.timed_out(); ++k) {
    double offset_ns = first_ns + k * step_ns;
    b_.run_frames(8);

    // Start offset_ns after the end of the next frame at the pins
    uint64_t received = t.received_count;
    bool ended = b_.run_while([&] { return t.received_count == received; }, 4 * kFrame);
    if (!ended || t.recent.empty()) {
      checks_.fail(name, strf("request %d: no egress frame received within two frames", k));
      continue;
    }
    EgressFrame last = t.recent.back();
    uint64_t from = t.received_count - 1;
    int64_t compared_before = t.compared_frames();
    size_t receiver_faults = b_.receiver.faults.size();
    b_.run_until(last.end_ps + uint64_t(offset_ns * 1000.0));
    uint64_t start = b_.now;
    b_.short_write(reg::kSoftReset, 1u << 3);
    b_.short_write(reg::kSoftReset, 0);
    uint64_t set_ps = b_.soft_start_ps[3], clear_ps = b_.soft_end_ps[3];
    bool pulse = set_ps >= start && clear_ps > set_ps;
    double set_ns = pulse ? double(clear_ps - set_ps) / 1000.0 : 0.0;
    checks_.ok(name, pulse && set_ns > 1000.0 && set_ns < 1900.0,
               strf("request %d: SOFT_RESET bit 3 %s for %.0f ns, 1000 to 1900 ns expected", k,
                    pulse ? "set" : "not set and cleared", set_ns));
    b_.run_frames(16);
    bool reset = b_.reset_start_ps[3] > start && b_.reset_end_ps[3] > b_.reset_start_ps[3];

    // Frame numbers received from the frame before the request on
    std::vector<EgressFrame> frames = t.received_since(from);
    std::vector<int64_t> missing;
    size_t gap_at = 0;
    bool ordered = true;
    for (size_t i = 1; i < frames.size(); ++i) {
      if (frames[i].n <= frames[i - 1].n) ordered = false;
      if (frames[i].n != frames[i - 1].n + 1 && !gap_at) gap_at = i;
      for (int64_t n = frames[i - 1].n + 1; n < frames[i].n && missing.size() < 8; ++n) missing.push_back(n);
    }
    std::string unsent = missing.empty() ? std::string("none")
                         : strf("%lld to %lld", (long long)missing.front(), (long long)missing.back());
    checks_.ok(name, ordered && frames.size() > 10 && missing.size() == 1,
               strf("request %d, %.0f ns after frame %lld ended: frames %lld to %lld received, %s not sent, "
                    "exactly one expected", k, offset_ns, (long long)last.n, (long long)frames.front().n,
                    (long long)frames.back().n, unsent.c_str()));

    // Frame starts at the pins from the frame before the request on
    std::vector<double> intervals;
    uint64_t previous = 0;
    for (uint64_t mark : b_.frame_marks) {
      if (mark + kFrame + kFrame / 2 < last.end_ps) continue;
      if (previous) intervals.push_back(double(mark - previous) / 1000.0);
      previous = mark;
    }
    int long_gaps = 0, short_gaps = 0;
    double long_ns = 0.0;
    for (double interval : intervals) {
      if (interval > 2000.0 + slack_ns) ++long_gaps, long_ns = std::max(long_ns, interval);
      if (interval < 2000.0 - slack_ns) ++short_gaps;
    }
    checks_.ok(name, intervals.size() > 10 && long_gaps == 1 && short_gaps == 0 && long_ns >= 4000.0 - slack_ns,
               strf("request %d: frame starts at the pins %s, one gap of at least 4000 ns and 2000 ns otherwise "
                    "expected", k, long_gaps == 1 ? strf("leave %.0f ns around the reset", long_ns).c_str()
                                                   : strf("show %d gaps above 2000 ns", long_gaps).c_str()));
    if (short_gaps)
      checks_.fail(name, strf("request %d: %d frame starts at the pins less than 2000 ns after the one before", k,
                              short_gaps));
    std::printf("note: request %d, %.0f ns after frame %lld ended: bit 3 set for %.0f ns, tx reset %s, frames not "
                "sent %s, frame starts at the pins %d gaps above 2000 ns (longest %.0f ns) and %d below\n", k,
                offset_ns, (long long)last.n, set_ns, reset ? "seen" : "not seen", unsent.c_str(), long_gaps, long_ns,
                short_gaps);
    if (reset) {
      ++reset_count;
      std::printf("note: %zu receiver faults during the tx reset are expected and not counted\n",
                  b_.receiver.faults.size() - receiver_faults);
      b_.receiver.faults.resize(receiver_faults);
    }
    if (!gap_at) continue;

    // Frame nb is the first to start on the lanes after the bit rose, where frame nb - 1 ends
    const EgressFrame& before = frames[gap_at - 1];
    const EgressFrame& after = frames[gap_at];
    double taken_ns = (double(before.end_ps) - double(set_ps)) / 1000.0;
    checks_.ok(name, taken_ns > 0.0 && taken_ns < 2300.0,
               strf("request %d: frame %lld, not sent, started on the lanes %.0f ns after the bit rose, the first "
                    "frame start after it expected", k, (long long)missing.front(), taken_ns));
    std::printf("note: request %d: frame %lld started on the lanes %.0f ns after the bit rose and %.0f ns after the tx "
                "reset asserted, frame %lld received next\n", k, (long long)missing.front(), taken_ns,
                (double(before.end_ps) - double(b_.reset_start_ps[3])) / 1000.0, (long long)after.n);

    // The tracker compared the frames after the gap
    bool compared = t.compare_on() && t.compared_frames() > compared_before && t.last_compared() >= after.n + 8;
    checks_.ok(name, compared,
               strf("request %d: egress frames from %lld on were not compared with the model (last compared %lld)",
                    k, (long long)after.n, (long long)t.last_compared()));
    if (compared) ++compared_count;
  }

  int status = 0;
  uint32_t value = b_.read(reg::kSoftReset, &status);
  checks_.ok(name, status == kStatusOk && value == 0,
             strf("SOFT_RESET reads 0x%X with status %d after the short requests, 0 expected", value, status));
  checks_.ok(name, compared_count > 0, "no egress frame after a short tx reset was compared with the model");
  std::printf("note: %d short requests, %d tx resets seen, %d compared with the model after the reset\n", count,
              reset_count, compared_count);
}

// COUNTERS
void Runner::counters(bool every) {
  int status = 0;
  for (int port = 0; port < 2; ++port) {
    uint16_t base = port == 0 ? reg::kPortErrors0 : reg::kPortErrors1;
    std::array<uint64_t, 4> expected = {b_.tracker->port_hec[port], b_.tracker->port_type[port],
                                        b_.tracker->port_align[port], b_.tracker->port_cid[port]};
    static const char* kNames[] = {"HEC", "type", "alignment", "unknown CID"};
    for (int k = 0; k < 4; ++k) {
      uint32_t value = b_.read(uint16_t(base + k), &status);
      uint64_t want = expected[k];
      checks_.ok("counters", status == kStatusOk && value == want,
                 strf("port %d %s errors read %u status %d, %llu expected", port, kNames[k], value, status,
                      (unsigned long long)want));
    }
  }
  // The framer's frame lane is straight and high for word 0 alone, so no
  // delivered frame may count a frame lane error.
  int rx_status_read = 0, rx_frames_read = 0;
  uint32_t rx_status = b_.read(reg::kRxStatus, &rx_status_read);
  uint32_t rx_frames = b_.read(reg::kRxFrames, &rx_frames_read);
  uint32_t frame_lane_errors = b_.read(reg::kRxFrameLaneErrors, &status);
  checks_.ok("counters", status == kStatusOk && rx_frames_read == kStatusOk && frame_lane_errors == 0,
             strf("lvds_rx frame lane errors read %u status %d after %u frames delivered, 0 expected",
                  frame_lane_errors, status, rx_frames));
  checks_.ok("counters", rx_status_read == kStatusOk && ((rx_status >> reg::kRxStatusFrameLane) & 1) &&
                             !((rx_status >> reg::kRxStatusFrameInvert) & 1) &&
                             ((rx_status >> reg::kRxStatusFrameWindow) & 1),
             strf("lvds_rx status 0x%08X status %d, the frame lane found, straight and in window expected",
                  rx_status, rx_status_read));

  uint32_t wait = b_.read(reg::kWaitCrc, &status);
  checks_.ok("counters", status == kStatusOk && wait == b_.framer.wait_crc_errors,
             strf("wait-word CRC errors read %u status %d, %llu expected", wait, status,
                  (unsigned long long)b_.framer.wait_crc_errors));

  // Containers of idle services, per group
  for (int g = 0; g < 4; ++g) {
    uint64_t before = 0;
    for (int i = 0; i < 128; ++i) before += b_.tracker->counts[g * 128 + i].idle;
    uint32_t value = b_.read(uint16_t(reg::timestamper(g) + reg::kIdleDrops), &status);
    uint64_t after = 0;
    for (int i = 0; i < 128; ++i) after += b_.tracker->counts[g * 128 + i].idle;
    checks_.ok("counters", status == kStatusOk && value >= before && value <= after,
               strf("group %d idle drops read %u status %d, the traces give %llu to %llu", g, value, status,
                    (unsigned long long)before, (unsigned long long)after));
  }

  // Per-service counters of the services that saw a fault, and a few others.
  // A counter moves while it is read, so the value must lie between the
  // traced counts before the select and after the data read.
  std::set<int> services;
  for (const Step& s : c_.steps)
    if (s.words.size() > 1 && (s.words[0] == "lose" || s.words[0] == "jump" || s.words[0] == "hec" ||
                               s.words[0] == "jumpevery"))
      services.insert(int(std::strtol(s.words[1].c_str(), nullptr, 0)));
  // Services with events that may have been queued at a core reset
  int with_slack = 0;
  for (int s : running_)
    for (int id = 0; id < 7 && with_slack < 4; ++id)
      if (b_.counter_slack[s][id] > 0 && services.insert(s).second) ++with_slack;
  for (int s : running_) {
    if (services.size() >= 6 + size_t(with_slack) && !every) break;
    services.insert(s);
  }
  std::array<uint64_t, 7> nonzero{};
  uint64_t slack_allowed = 0, slack_used = 0;
  static const char* kIds[] = {"accepted", "lost", "stale", "overflow", "re-center", "replaced bytes", "holdover"};
  auto traced = [&](int s, int id) -> uint64_t {
    const Tracker::Counts& n = b_.tracker->counts[s];
    uint64_t values[7] = {n.accepted, n.lost, n.stale, n.overflow, n.recenter, b_.tracker->replaced_bytes(s),
                          n.holdover};
    return values[id];
  };
  for (int s : services) {
    for (int id = 0; id < 7; ++id) {
      // Replaced bytes are known only up to the model's frame
      if (id == 5 && b_.tracker->replaced_changed(s) > b_.tracker->model_frame() - 16) continue;
      uint64_t before = traced(s, id);
      b_.write(reg::kCounterSelect, (uint32_t(id) << 16) | uint32_t(s));
      b_.run_while([&] { return b_.read(reg::kCounterStatus) & 1; }, 100 * kFrame);
      uint32_t value = b_.read(reg::kCounterData, &status);
      uint64_t after = traced(s, id);
      if (plant_.is("count") && !plant_.fired && id == 0) {
        plant_.fired = true;
        before += 1000;
        after += 1000;
      }
      // Events still queued in the counter unit at a core reset are not counted
      uint64_t slack = std::min(before, b_.counter_slack[s][id]);
      if (plant_.is("queued") && !plant_.fired && slack > 0) {
        plant_.fired = true;
        before += slack + 1;
        after += slack + 1;
      }
      slack_allowed += slack;
      checks_.ok("counters", status == kStatusOk && value >= uint32_t(before - slack) && value <= uint32_t(after),
                 strf("service %d %s counter reads %u status %d, the traces give %llu to %llu, of which %llu may "
                      "have been queued at a core reset", s, kIds[id], value, status,
                      (unsigned long long)(before - slack), (unsigned long long)after, (unsigned long long)slack));
      if (value < uint32_t(before)) slack_used += before - value;
      if (before > 0) ++nonzero[id];
    }
  }
  if (slack_allowed)
    std::printf("note: counter reads allowed %llu events queued at core resets, %llu were missing\n",
                (unsigned long long)slack_allowed, (unsigned long long)slack_used);
  // With every service read, each kind of event must have occurred somewhere
  if (every)
    for (int id = 0; id < 7; ++id)
      checks_.ok("counters", nonzero[id] > 0,
                 strf("no service had a %s count, so that counter was not exercised", kIds[id]));

  // Containers dropped while every service was held, per group
  for (int g = 0; g < 4; ++g) {
    uint64_t before = b_.tracker->held_count[g];
    uint32_t value = b_.read(uint16_t(reg::timestamper(g) + reg::kHeldDrops), &status);
    uint64_t after = b_.tracker->held_count[g];
    if (plant_.is("held") && !plant_.fired) plant_.fired = true, before += 1, after += 1;
    checks_.ok("counters", status == kStatusOk && value >= before && value <= after,
               strf("group %d held drops read %u status %d, the traces give %llu to %llu", g, value, status,
                    (unsigned long long)before, (unsigned long long)after));
  }

  // Store reads that corrected one bit, and uncorrectable ones
  Tracker& t = *b_.tracker;
  checks_.ok("secded", t.store_unknown == 0,
             strf("%llu store reads met words whose content the testbench does not know",
                  (unsigned long long)t.store_unknown));
  for (int k = 0; k < 2; ++k) {
    uint64_t before = k ? t.store_bad : t.store_corrected;
    uint32_t value = b_.read(k ? reg::kStoreUncorrectable : reg::kStoreCorrected, &status);
    uint64_t after = k ? t.store_bad : t.store_corrected;
    if (plant_.is("storecount") && !plant_.fired) plant_.fired = true, before += 1, after += 1;
    checks_.ok("secded", status == kStatusOk && value >= uint32_t(before) && value <= uint32_t(after),
               strf("store %s words read %u status %d, the testbench's reads give %llu to %llu",
                    k ? "uncorrectable" : "corrected", value, status, (unsigned long long)before,
                    (unsigned long long)after));
  }
  int last = t.store_last_address;
  bool last_bad = t.store_last_bad;
  uint32_t value = b_.read(reg::kStoreLastError, &status);
  if (last == t.store_last_address && last_bad == t.store_last_bad) {
    uint32_t want = last < 0 ? 0 : (1u << 31) | (uint32_t(last_bad) << 16) | uint32_t(last);
    checks_.ok("secded", status == kStatusOk && value == want,
               strf("store last error reads 0x%08X status %d, the testbench's reads give 0x%08X", value, status,
                    want));
  }
}

// A LOOP RESET ACROSS A BATCH
// The batch is committed and the loop domain put into reset while the batch
// runs, and kept there past position 500 of the multiframe, so the command
// in flight can no longer be sent again. Afterwards the host's results, the
// timestamper's and the loop engine's service tables and the descriptors on
// the egress bus must agree for every service of the batch.
void Runner::split_batch(int first, int count, double mbps, double hold, double delay_ns) {
  std::vector<int> list;
  for (int k = 0; k < count; ++k) list.push_back(first + k);
  cid_table(list);
  std::vector<Request> commands;
  for (int s : list) {
    ServicePlan p;
    p.service = s;
    p.mbps = mbps;
    p.seed = 0x5A000u + uint32_t(s);
    p.fnom = fnom_of(mbps);
    p.profile = fgotn::default_profile(p.fnom);
    plans_[s] = p;
    start_source(p);
    Request r;
    r.op = 0;
    r.service = s;
    r.fnom = p.fnom;
    r.profile = p.profile;
    r.seed = p.seed;
    commands.push_back(r);
  }

  // Commit early in a multiframe, so the batch starts at once
  b_.run_while([&] { return (frame_now() & 511) < 16 || (frame_now() & 511) > 300; }, 600 * kFrame);
  for (const Request& r : commands) {
    b_.write(reg::kCmdFnom, r.fnom);
    b_.write(reg::kCmdPush, (uint32_t(r.profile & 7) << 12) | uint32_t(r.service));
  }
  int64_t commit = frame_now();
  std::vector<size_t> ids;
  for (const Request& r : commands) {
    Request trace = r;
    trace.commit_first = commit;
    trace.commit_last = commit + 8;
    ids.push_back(b_.tracker->request(trace));
  }
  int status = b_.write(reg::kCmdControl, 1);
  checks_.ok("commands", status == kStatusOk, strf("commit of the split batch ends with status %d", status));
  uint64_t from = b_.now;
  b_.run_until(b_.now + uint64_t(delay_ns * 1000));
  b_.write(reg::kSoftReset, 1u << 2);
  b_.run_while([&] { return !((b_.domain_reset() >> 2) & 1); }, 20 * kFrame);
  std::printf("note: loop reset %.1f us after the commit of %d adds\n", double(b_.now - from) * 1e-6, count);
  b_.run_until(from + uint64_t(hold * kFrame));
  bool done = b_.run_while([&] { return (b_.read(reg::kCmdStatus) >> 16) & 1; }, 600 * kFrame);
  checks_.ok("tables", done, "split batch still busy after the loop reset");
  uint32_t status_word = b_.read(reg::kStatus);
  b_.write(reg::kSoftReset, 0);
  b_.run_while([&] { return (b_.domain_reset() >> 2) & 1; }, 20 * kFrame);

  // Results: admitted up to the reset, then refused because of it
  std::vector<int> codes;
  for (int k = 0; k < count; ++k)
    codes.push_back(int((b_.read(uint16_t(reg::kResult + k / 8)) >> (4 * (k % 8))) & 15));
  int admitted = 0, reset = 0;
  bool order = true;
  for (int code : codes) {
    order = order && (code == reg::kResultAdmit ? reset == 0 : code == reg::kResultReset);
    admitted += code == reg::kResultAdmit;
    reset += code == reg::kResultReset;
  }
  std::printf("note: split batch: %d admitted, %d refused for the reset, STATUS 0x%08X (bit 14 %s)\n", admitted,
              reset, status_word, (status_word >> 14) & 1 ? "set" : "clear");
  checks_.ok("tables", order && reset > 0,
             strf("split batch results: %d admitted, %d refused for the reset, %s", admitted, reset,
                  order ? "in order" : "out of order or with other codes"));
  for (size_t j = 0; j < commands.size(); ++j) {
    if (codes[j] != reg::kResultAdmit) {
      b_.tracker->withdraw(ids[j]);
      continue;
    }
    running_.insert(commands[j].service);
    Request kept = commands[j];
    kept.commit_first = commit;
    kept.commit_last = commit + 8;
    admitted_.push_back(kept);
  }

  // Every table after n0, and a whole multiframe of descriptors
  int64_t n0 = ((commit >> 9) + 2) << 9;
  b_.run_while([&] { return frame_now() < n0 + 512 + 16; }, 3000 * kFrame);
  int agree = 0;
  for (size_t j = 0; j < commands.size(); ++j) agree += tables_agree(commands[j].service, codes[j] == reg::kResultAdmit);
  std::printf("note: %d of %d services of the split batch agree in every table\n", agree, count);
}

// The timestamper's and the loop engine's snapshots and the last descriptor
// of one service against whether the host has it in use
bool Runner::tables_agree(int s, bool host) {
  int g = s >> 7, i = s & 127;
  b_.write(uint16_t(reg::timestamper(g) + reg::kSnapshotIndex), uint32_t(i));
  uint32_t core_word = 0;
  b_.run_while([&] { core_word = b_.read(uint16_t(reg::timestamper(g) + reg::kSnapshotStatus)); return !(core_word >> 31); },
               20 * kFrame);
  b_.write(uint16_t(reg::loop_engine(g) + reg::kLoopSnapshot), uint32_t(i));
  uint32_t loop_word = b_.read(uint16_t(reg::loop_engine(g) + reg::kLoopState));
  bool core = (core_word & 3) != 0, loop = (loop_word & 3) != 0;
  int descriptor = b_.tracker->descriptor_state[s];
  bool stream = descriptor > 0;
  if (plant_.is("tables") && !plant_.fired) plant_.fired = true, host = !host;
  bool same = core == host && loop == host && stream == host && descriptor >= 0;
  checks_.ok("tables", same,
             strf("service %d: the host has it %s, the timestamper state %u, the loop engine state %u, the "
                  "descriptor state %d", s, host ? "in use" : "idle", core_word & 3, loop_word & 3, descriptor));
  return same;
}

// A CANCEL OWED ACROSS A CTRL RESET
// One add is committed, and the loop domain is put into reset 20 ns after
// the loop cycle in which it took the add. The loop engine has then written
// the add into its table, and the acknowledge has not yet reached ctrl. The
// loop stays in reset past position 500 of the multiframe, so the processor
// cancels the add. Core takes its cancel at once, the loop is still owed its
// own when the host resets ctrl, and that reset releases the loop. A
// multiframe after n0 the host's result, both tables and the descriptors
// must agree that the service is idle.
void Runner::owed_cancel(int service, double mbps) {
  Request r;
  r.op = 0;
  r.service = service;
  r.fnom = fnom_of(mbps);
  r.profile = fgotn::default_profile(r.fnom);
  r.seed = 0x5B000u + uint32_t(service);

  // The plant leaves the loop running, so no cancel is owed
  bool planted = plant_.is("owed");
  if (planted) plant_.fired = true;

  // The loop reset follows the loop's trace of the add by 20 ns
  bool fired = false;
  uint64_t taken_ps = 0;
  b_.on_command = [&](int side, int op, int s) {
    if (side != 1 || op != 0 || s != service || fired || planted) return;
    fired = true;
    taken_ps = b_.now;
    b_.at(b_.now + 20000, [&] { b_.set_loop_request(true); });
  };

  b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  b_.run_while([&] { return (frame_now() & 511) < 16 || (frame_now() & 511) > 300; }, 600 * kFrame);
  b_.write(reg::kCmdFnom, r.fnom);
  int64_t commit = frame_now();
  Request trace = r;
  trace.commit_first = commit;
  trace.commit_last = commit + 8;
  size_t id = b_.tracker->request(trace);
  int status = b_.write(reg::kCmdPush, (1u << 31) | (uint32_t(r.profile & 7) << 12) | uint32_t(service));
  checks_.ok("commands", status == kStatusOk, strf("push and commit of the add of service %d ends with status %d",
                                                    service, status));
  bool taken = b_.run_while([&] { return !((b_.domain_reset() >> 2) & 1); }, 20 * kFrame);
  b_.on_command = nullptr;
  uint64_t loop_reset_ps = b_.reset_start_ps[2];
  b_.write(reg::kSoftReset, 1u << 2);
  b_.set_loop_request(false);
  checks_.ok("tables", fired && taken, strf("the loop %s the add of service %d and %s", fired ? "took" : "never took",
                                            service, taken ? "was reset" : "was not reset"));
  if (fired)
    std::printf("note: loop reset %.1f ns after the loop took the add of service %d, commit in frame %lld\n",
                (double(loop_reset_ps) - double(taken_ps)) * 1e-3, service, (long long)commit);

  // Past the resend deadline the batch ends with the cancel still owed to the loop
  bool done = b_.run_while([&] { return (b_.read(reg::kCmdStatus) >> 16) & 1; }, 600 * kFrame);
  uint32_t status_word = b_.read(reg::kStatus);
  uint32_t before = b_.read(reg::kResult) & 15;
  std::printf("note: batch ended in frame %lld, result %u, STATUS 0x%08X\n", (long long)frame_now(), before,
              status_word);
  checks_.ok("tables", done && before == uint32_t(reg::kResultReset) && ((status_word >> 14) & 1),
             strf("add of service %d with the loop in reset: batch %s, result %u, STATUS bit 14 %u; result 4 and "
                  "bit 14 expected", service, done ? "ended" : "still busy", before, (status_word >> 14) & 1));

  // The ctrl reset clears SOFT_RESET and so releases the loop
  status = b_.write(reg::kSoftReset, (1u << 4) | (1u << 2));
  bool pulsed = b_.run_while([&] { return !((b_.domain_reset() >> 4) & 1); }, 2 * kFrame);
  pulsed = pulsed && b_.run_while([&] { return (b_.domain_reset() >> 4) & 1; }, 20 * kFrame);
  bool released = b_.run_while([&] { return (b_.domain_reset() >> 2) & 1; }, 20 * kFrame);
  uint32_t after = b_.read(reg::kResult) & 15;
  status_word = b_.read(reg::kStatus);
  std::printf("note: ctrl reset in frame %lld, result %u and STATUS 0x%08X after it\n", (long long)frame_now(), after,
              status_word);
  checks_.ok("tables", status == kStatusOk && pulsed && released && after == before,
             strf("ctrl reset write status %d, ctrl reset %s, loop %s, result of the add %u after the reset and %u "
                  "before", status, pulsed ? "seen" : "not seen", released ? "released" : "still in reset", after,
                  before));

  // Every table after n0, and a whole multiframe of descriptors
  int64_t n0 = ((commit >> 9) + 2) << 9;
  b_.run_while([&] { return frame_now() < n0 + 512 + 16; }, 3000 * kFrame);
  bool host = after == uint32_t(reg::kResultAdmit);
  if (host) {
    running_.insert(service);
    admitted_.push_back(trace);
  } else {
    b_.tracker->withdraw(id);
  }
  tables_agree(service, host);
}

// STORE ERROR INJECTION
// The next word written takes the flips. The testbench follows that word to
// its reads, which must correct one flip and find two uncorrectable.
void Runner::inject(int first, int second) {
  uint32_t value = uint32_t(first & 127) | (1u << 16);
  if (second >= 0) value |= (uint32_t(second & 127) << 8) | (1u << 17);
  int flips = second < 0 ? 1 : second == first ? 0 : 2;
  b_.tracker->arm_injection(flips);
  int status = b_.write(reg::kStoreInject, value);
  checks_.ok("secded", status == kStatusOk, strf("write of the store error injection ends with status %d", status));
  bool taken = b_.run_while([&] { return !b_.tracker->injection_taken(); }, 50 * kFrame);
  checks_.ok("secded", taken, strf("store error injection 0x%05X not taken by a write within 50 frames", value));
  uint32_t left = b_.read(reg::kStoreInject, &status);
  checks_.ok("secded", status == kStatusOk && ((left >> 16) & 3) == 0,
             strf("store error injection register reads 0x%08X after the write took it", left));
}

// CLOCK MONITOR
// A stopped clock is flagged within one window of 1024 reference cycles and
// a count 2% off at the first whole window, so the checks wait for three.
// The rx clock stops at the pin. Every other stop, and each clock off
// frequency, is shown to the monitor alone, and "ref" moves the reference
// by 2%, against which all four clocks are then off.
void Runner::clock_monitor(const std::string& clock, const std::string& mode) {
  static const std::map<std::string, int> kClocks = {{"rx", 0}, {"core", 1}, {"loop", 2}, {"tx", 3}, {"ref", -1}};
  static const std::map<std::string, int> kModes = {{"stop", 1}, {"fast", 2}, {"slow", 3}};
  auto c = kClocks.find(clock);
  auto m = kModes.find(mode);
  if (c == kClocks.end() || m == kModes.end() || (c->second < 0 && m->second == 1))
    throw std::runtime_error("unknown clock " + clock + " or mode " + mode);
  int k = c->second;
  int mask = k < 0 ? 0x0F : 1 << k;
  const uint64_t kWindows = 3 * 1024 * 2 * kRefHalf;
  int status = 0;
  b_.write(reg::kIrqEnable, 0x0F);
  b_.write(reg::kIrqStatus, 0xFF);
  bool quiet = !b_.irq_asserted() && !(b_.read(reg::kIrqStatus) & 0x0F);
  checks_.ok("clocks", quiet, strf("clock IRQ bits set before the %s clock was disturbed", clock.c_str()));

  long double from = (long double)b_.now;
  bool pin = k == 0 && m->second == 1;
  if (pin) b_.stop_ingress(true);
  else if (k >= 0) b_.set_monitor(k, m->second);
  else b_.set_ref_ppm(m->second == 2 ? 20000 : -20000);
  b_.run_until(b_.now + kWindows);
  uint32_t status_word = b_.read(reg::kStatus, &status);
  uint32_t irq = b_.read(reg::kIrqStatus);
  bool irq_pin = b_.irq_asserted();
  if (plant_.is("clocks") && !plant_.fired) plant_.fired = true, irq_pin = !irq_pin;
  static const int kNominal[] = {6144, 4096, 3277, 6144};
  bool counts_ok = true;
  std::string counts;
  for (int j = 0; j < 4; ++j) {
    if (!((mask >> j) & 1)) continue;
    uint32_t count = b_.read(uint16_t(reg::kClock + j));
    uint32_t cycles = count & 0xFFFF;
    // A faster reference gives every clock fewer cycles in the window
    bool high = k < 0 ? m->second == 3 : m->second == 2;
    bool ok = m->second == 1 ? cycles == 0 : high ? cycles > uint32_t(kNominal[j] * 1.01) : cycles < uint32_t(kNominal[j] * 0.99);
    counts_ok = counts_ok && ok && !(count >> 31);
    counts += strf(" 0x%08X", count);
  }
  checks_.ok("clocks", ((status_word >> 4) & mask) == 0 && (irq & mask) == uint32_t(mask) && irq_pin && counts_ok,
             strf("%s clock %s: STATUS 0x%08X, IRQ_STATUS 0x%02X, IRQ_N %s, count registers%s", clock.c_str(),
                  mode == "stop" ? "stopped" : mode == "fast" ? "2% fast" : "2% slow", status_word, irq,
                  irq_pin ? "low" : "high", counts.c_str()));

  // Back to normal: good again, and the IRQ stays until the host clears it
  if (pin) b_.stop_ingress(false);
  else if (k >= 0) b_.set_monitor(k, 0);
  else b_.set_ref_ppm(0);
  b_.run_until(b_.now + kWindows);
  if (mask & 1) {
    bool relocked = b_.run_while([&] { return !b_.rx_locked(); }, 100 * kFrame);
    checks_.ok("relock", relocked, "ingress frame lock not regained after the rx clock test");
    b_.tracker->outage(from - 2.0L * kFrame, (long double)b_.now + kFrame);
  }
  status_word = b_.read(reg::kStatus);
  irq = b_.read(reg::kIrqStatus);
  irq_pin = b_.irq_asserted();
  checks_.ok("clocks", ((status_word >> 4) & mask) == uint32_t(mask) && (irq & mask) == uint32_t(mask) && irq_pin,
             strf("%s clock restored: STATUS 0x%08X, IRQ_STATUS 0x%02X, IRQ_N %s before the host clears it",
                  clock.c_str(), status_word, irq, irq_pin ? "low" : "high"));
  b_.write(reg::kIrqStatus, uint32_t(mask));
  irq = b_.read(reg::kIrqStatus);
  irq_pin = b_.irq_asserted();
  checks_.ok("clocks", !(irq & mask) && !irq_pin,
             strf("%s clock: IRQ_STATUS 0x%02X and IRQ_N %s after the host cleared its bits", clock.c_str(), irq,
                  irq_pin ? "low" : "high"));
  b_.write(reg::kIrqEnable, 0);
}

// CLOCK OFF FREQUENCY AT THE PIN
// The ingress clock itself runs off by ppm for three monitor windows, so the
// monitor counts a real rx_sclk and rx is held in reset while the count is
// out of range.
void Runner::clock_off(double ppm) {
  const uint64_t kWindows = 3 * 1024 * 2 * kRefHalf;
  int status = 0;
  b_.write(reg::kIrqEnable, 0x01);
  b_.write(reg::kIrqStatus, 0xFF);
  bool quiet = !b_.irq_asserted() && !(b_.read(reg::kIrqStatus) & 0x01);
  checks_.ok("clockoff", quiet, "rx clock IRQ bit set before the ingress clock was moved");
  uint32_t count = b_.read(reg::kClock, &status);
  checks_.ok("clockoff", status == kStatusOk && (count >> 31) && (count & 0xFFFF) >= reg::kClockRxLow &&
                             (count & 0xFFFF) <= reg::kClockRxHigh,
             strf("CLOCK_RX reads 0x%08X status %d before the ingress clock was moved", count, status));

  long double from = (long double)b_.now;
  b_.rx_offset_ppm = ppm;
  b_.run_until(b_.now + kWindows);
  uint32_t status_word = b_.read(reg::kStatus, &status);
  uint32_t irq = b_.read(reg::kIrqStatus);
  bool irq_pin = b_.irq_asserted();
  count = b_.read(reg::kClock);
  uint32_t cycles = count & 0xFFFF;
  double nominal = 6144.0 * (1.0 + (b_.ppm_now()) * 1e-6);
  if (plant_.is("clockoff") && !plant_.fired) plant_.fired = true, nominal *= 1.01;
  bool near = std::fabs(double(cycles) - nominal) <= 2.0;
  bool outside = cycles < reg::kClockRxLow || cycles > reg::kClockRxHigh;
  std::printf("note: ingress clock %+.0f ppm: CLOCK_RX 0x%08X (%u cycles, %.1f expected), STATUS 0x%08X, "
              "IRQ_STATUS 0x%02X\n", b_.ppm_now(), count, cycles, nominal, status_word, irq);
  checks_.ok("clockoff", near && outside && !(count >> 31),
             strf("ingress clock %+.0f ppm: CLOCK_RX 0x%08X, %u cycles against %.1f, bit 31 clear and a count "
                  "outside %u to %u expected", b_.ppm_now(), count, cycles, nominal, reg::kClockRxLow,
                  reg::kClockRxHigh));
  checks_.ok("clockoff", (irq & 1) && irq_pin && !((status_word >> reg::kStatusClockRx) & 1) &&
                             !((status_word >> 2) & 1),
             strf("ingress clock %+.0f ppm: STATUS 0x%08X, IRQ_STATUS 0x%02X, IRQ_N %s; rx clock flagged bad, "
                  "ingress clock absent and IRQ bit 0 expected", b_.ppm_now(), status_word, irq,
                  irq_pin ? "low" : "high"));

  // Back in range
  b_.rx_offset_ppm = 0;
  b_.run_until(b_.now + kWindows);
  bool relocked = b_.run_while([&] { return !b_.rx_locked(); }, 100 * kFrame);
  checks_.ok("relock", relocked, "ingress frame lock not regained after the ingress clock was back in range");
  b_.tracker->outage(from - 2.0L * kFrame, (long double)b_.now + kFrame);
  status_word = b_.read(reg::kStatus);
  count = b_.read(reg::kClock);
  irq = b_.read(reg::kIrqStatus);
  cycles = count & 0xFFFF;
  std::printf("note: ingress clock back in range: CLOCK_RX 0x%08X, STATUS 0x%08X, IRQ_STATUS 0x%02X\n", count,
              status_word, irq);
  checks_.ok("clockoff", (count >> 31) && cycles >= reg::kClockRxLow && cycles <= reg::kClockRxHigh &&
                             ((status_word >> reg::kStatusClockRx) & 1) && ((status_word >> 2) & 1) && (irq & 1),
             strf("ingress clock back in range: CLOCK_RX 0x%08X, STATUS 0x%08X, IRQ_STATUS 0x%02X; a count in "
                  "range, the clock good and present, and IRQ bit 0 kept until cleared expected", count,
                  status_word, irq));
  b_.write(reg::kIrqStatus, 0x01);
  irq = b_.read(reg::kIrqStatus);
  checks_.ok("clockoff", !(irq & 1) && !b_.irq_asserted(),
             strf("IRQ_STATUS 0x%02X after the host cleared bit 0", irq));
  b_.write(reg::kIrqEnable, 0);
}

// SERVICE PLAN OF AN ADD
void Runner::start_plan(const ServicePlan& p, Request& r) {
  plans_[p.service] = p;
  start_source(p);
  r.op = 0;
  r.service = p.service;
  r.fnom = p.fnom;
  r.profile = p.profile;
  r.seed = p.seed;
}

// A BOARD RESET ACROSS A BATCH
// The reset pin is pulsed once the commit write has ended, either 10 ns
// after the core took an entry (in flight, its acknowledges not yet back) or
// 10 ns after the result of an entry was seen, which is one ctrl cycle after
// it was written and some five cycles before the next entry is sent. The pin
// resets every domain and the units keep their tables.
void Runner::cut_batch(bool in_flight, int first_add, const std::vector<Request>& commands) {
  Tracker& t = *b_.tracker;
  const char* mode = in_flight ? "in flight" : "between entries";

  // Commands admitted earlier are in force by now, or still pending
  std::vector<Request> pending;
  for (const Request& p : admitted_) {
    int64_t n0 = p.n0 >= 0 ? p.n0 : ((p.commit_last >> 9) + 2) << 9;
    if (frame_now() < n0 + 4) {
      pending.push_back(p);
      continue;
    }
    if (p.op == 0) active_.insert(p.service), fnom_in_use_[p.service] = p.fnom;
    if (p.op == 2) fnom_in_use_[p.service] = p.fnom;
    if (p.op == 1) active_.erase(p.service);
  }
  admitted_ = pending;

  bool ready = b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  checks_.ok("cutbatch", ready, "command port not ready within 2000 frames");
  std::vector<int> expected;
  for (const Request& r : commands) {
    b_.write(reg::kCmdFnom, r.fnom);
    uint32_t push = (uint32_t(r.op) << 16) | (uint32_t(r.profile & 7) << 12) | uint32_t(r.service & 511);
    b_.write(reg::kCmdPush, push);
    int result = admission(r, pending);
    if (result == reg::kResultAdmit) pending.push_back(r);
    expected.push_back(result);
  }

  // Commit early in a multiframe, so the batch starts at once
  b_.run_while([&] { return (frame_now() & 511) < 16 || (frame_now() & 511) > 300; }, 600 * kFrame);
  int64_t commit = frame_now();
  std::vector<size_t> ids;
  for (const Request& r : commands) {
    Request trace = r;
    trace.commit_first = commit;
    trace.commit_last = commit + 8;
    ids.push_back(t.request(trace));
  }

  // The pulse follows the first entry or result after the commit write
  bool armed = false;
  uint64_t pulse_ps = 0;
  uint64_t records_base = 0;
  int cut = -1;
  auto pulse = [&](uint64_t delay) {
    b_.at(b_.now + delay, [&] {
      b_.set_reset(true);
      pulse_ps = b_.now;
    });
  };
  if (in_flight)
    b_.on_command = [&](int side, int op, int service) {
      if (!armed || side != 0 || cut >= 0) return;
      for (size_t j = 0; j < commands.size(); ++j)
        if (commands[j].op == op && commands[j].service == service) cut = int(j);
      if (cut >= 0) pulse(10000);
    };
  else
    b_.on_record = [&] {
      if (!armed || cut >= 0) return;
      cut = int(b_.records - records_base);
      pulse(10000);
    };
  records_base = b_.records;
  int status = b_.write(reg::kCmdControl, 1);
  checks_.ok("cutbatch", status == kStatusOk, strf("commit of the batch ends with status %d", status));
  int done_before = int(b_.records - records_base);
  uint64_t commit_end = b_.now;
  armed = true;
  bool hit = b_.run_while([&] { return pulse_ps == 0; }, 100 * kFrame);
  b_.on_command = nullptr;
  b_.on_record = nullptr;
  checks_.ok("cutbatch", hit && cut >= 0 && cut < int(commands.size()),
             strf("board reset %s not placed: %d of %zu entries, %d results written before the commit write ended",
                  mode, cut, commands.size(), done_before));
  if (!hit) return;
  std::printf("note: board reset %s at entry %d of %zu (service %d), %.2f us after the commit write ended, in "
              "frame %lld\n", mode, cut, commands.size(), commands[size_t(cut)].service,
              double(pulse_ps - commit_end) * 1e-6, (long long)frame_now());

  // Pin low for 1 us, then ctrl first
  size_t receiver_faults = b_.receiver.faults.size();
  long double from = (long double)pulse_ps;
  b_.run_until(pulse_ps + 1000000);
  b_.set_reset(false);
  bool ctrl_up = b_.run_while([&] { return (b_.domain_reset() >> 4) & 1; }, 200000000);
  uint32_t first = b_.read(reg::kStatus, &status);
  std::vector<int> codes;
  for (size_t k = 0; k < commands.size(); ++k)
    codes.push_back(int((b_.read(uint16_t(reg::kResult + k / 8)) >> (4 * (k % 8))) & 15));
  uint32_t command_status = b_.read(reg::kCmdStatus);
  bool up = b_.run_while([&] { return b_.pll_locks() != 3 || b_.domain_reset() != 0; }, 400000000);
  checks_.ok("cutbatch", ctrl_up && up && status == kStatusOk,
             strf("after the board reset ctrl %s, every domain %s, STATUS read status %d", ctrl_up ? "up" : "down",
                  up ? "up" : "not up", status));
  bool owed_first = (first >> reg::kStatusOwed) & 1;
  bool cut_bit = (first >> reg::kStatusCut) & 1;
  bool expect_cut = in_flight;
  if (plant_.is("cutbatch") && !plant_.fired && !in_flight) plant_.fired = true, expect_cut = true;
  std::printf("note: STATUS 0x%08X and CMD_STATUS 0x%08X as ctrl came up after the board reset\n", first,
              command_status);
  checks_.ok("cutbatch", cut_bit == expect_cut && owed_first == in_flight,
             strf("board reset %s: STATUS 0x%08X right after the reset, bit 16 %d and bit 15 %d expected", mode,
                  first, int(expect_cut), int(in_flight)));
  checks_.ok("cutbatch", !((command_status >> 16) & 1),
             strf("CMD_STATUS 0x%08X after the board reset, the batch still busy", command_status));

  // Results: admitted before the cut, 4 for the entry in flight, 0 after
  int wrong = 0;
  for (size_t j = 0; j < commands.size(); ++j) {
    int want = int(j) < cut ? expected[j] : int(j) == cut && in_flight ? reg::kResultReset : reg::kResultNone;
    if (codes[j] != want && ++wrong <= 4)
      checks_.fail("cutbatch", strf("board reset %s at entry %d: entry %zu (op %d service %d) reads result %d, %d "
                                    "expected", mode, cut, j, commands[j].op, commands[j].service, codes[j], want));
    else if (codes[j] == want)
      checks_.pass("cutbatch");
  }

  // The owed cancel is taken once core is past its store clear
  uint64_t polled_from = b_.now;
  bool owed_cleared = b_.run_while([&] { return (b_.read(reg::kStatus) >> reg::kStatusOwed) & 1; }, 600 * kFrame);
  std::printf("note: STATUS bit 15 %s %.0f frames after the first read\n", owed_cleared ? "clear" : "still set",
              double(b_.now - polled_from) / kFrame);
  checks_.ok("cutbatch", owed_cleared, strf("STATUS bit 15 still set 600 frames after the board reset %s", mode));
  bool relocked = b_.run_while([&] { return !b_.rx_locked(); }, 200 * kFrame);
  checks_.ok("relock", relocked, "ingress frame lock not regained after the board reset");
  t.outage(from - 2.0L * kFrame, (long double)b_.now + kFrame);
  b_.run_frames(40);
  std::printf("note: %zu receiver faults during the board reset are expected and not counted\n",
              b_.receiver.faults.size() - receiver_faults);
  b_.receiver.faults.resize(receiver_faults);
  if (c_.setpoint != reg::kSetpointDefault) b_.write(reg::kSetpoint, uint32_t(c_.setpoint));

  // Entries not admitted are withdrawn once their cancel has been taken
  for (size_t j = 0; j < commands.size(); ++j) {
    const Request& r = commands[j];
    if (codes[j] != reg::kResultAdmit) {
      t.withdraw(ids[j]);
      if (r.op == 2) rerates_.erase(r.service);
      continue;
    }
    if (r.op == 0) running_.insert(r.service);
    if (r.op == 2 && rerates_.count(r.service)) {
      int64_t n0 = t.n0_of(ids[j]);
      if (n0 < 0) n0 = ((commit >> 9) + 2) << 9;
      ServicePlan& plan = plans_[r.service];
      plan.mbps = rerates_[r.service];
      rerates_.erase(r.service);
      int service = r.service;
      double bytes = bytes_of(plan.mbps), ppm = plan.ppm;
      b_.at(b_.now + uint64_t(std::max<int64_t>(0, n0 - frame_now())) * kFrame,
            [this, service, bytes, ppm] { b_.framer.set_rate(service, bytes, ppm); });
      t.forget_rate(service);
    }
    Request kept = r;
    kept.commit_first = commit;
    kept.commit_last = commit + 8;
    admitted_.push_back(kept);
  }

  // Every table after n0, for the batch and for every other service
  int64_t n0 = ((commit >> 9) + 2) << 9;
  b_.run_while([&] { return frame_now() < n0 + 512 + 16; }, 3000 * kFrame);
  int agree = 0, total = 0;
  for (size_t j = size_t(first_add); j < commands.size(); ++j)
    agree += tables_agree(commands[j].service, codes[j] == reg::kResultAdmit), ++total;
  for (int s : running_) {
    bool in_batch = false;
    for (size_t j = size_t(first_add); j < commands.size(); ++j) in_batch = in_batch || commands[j].service == s;
    if (!in_batch) agree += tables_agree(s, true), ++total;
  }
  std::printf("note: %d of %d services agree in every table after the board reset %s\n", agree, total, mode);
}

// A CORE RESET ACROSS A BATCH
// A batch of adds is committed, and SOFT_RESET bit 1 is written a set time
// after the commit write has ended and cleared 20 us later. When the core
// took the entry in flight and its acknowledge was lost to the reset, the
// processor sends that entry again once the core is up and admits the whole
// batch. The core then holds the resent command like the first, so every add
// is in force on both sides from n0, which the streams, both tables and the
// descriptors show.
void Runner::core_resend(int first, int count, double mbps, double delay_ns) {
  Tracker& t = *b_.tracker;
  std::vector<int> list;
  for (int k = 0; k < count; ++k) list.push_back(first + k);
  for (int service : list) b_.framer.set_cid(service, 0x100u + uint32_t(service));
  cid_table(list);

  std::vector<Request> pending;
  for (const Request& p : admitted_) {
    int64_t n0 = p.n0 >= 0 ? p.n0 : ((p.commit_last >> 9) + 2) << 9;
    if (frame_now() < n0 + 4) {
      pending.push_back(p);
      continue;
    }
    if (p.op == 0) active_.insert(p.service), fnom_in_use_[p.service] = p.fnom;
    if (p.op == 2) fnom_in_use_[p.service] = p.fnom;
    if (p.op == 1) active_.erase(p.service);
  }
  admitted_ = pending;

  bool ready = b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  checks_.ok("resend", ready, "command port not ready within 2000 frames");
  std::vector<Request> commands;
  std::vector<int> expected;
  for (int service : list) {
    ServicePlan p;
    p.service = service;
    p.mbps = mbps;
    p.seed = 0x5E000u + uint32_t(service);
    p.fnom = fnom_of(mbps);
    p.profile = fgotn::default_profile(p.fnom);
    Request r;
    start_plan(p, r);
    b_.write(reg::kCmdFnom, r.fnom);
    b_.write(reg::kCmdPush, (uint32_t(r.profile & 7) << 12) | uint32_t(service));
    int result = admission(r, pending);
    if (result == reg::kResultAdmit) pending.push_back(r);
    expected.push_back(result);
    commands.push_back(r);
  }

  // Core takes of each service of the batch, counted from the commit
  std::map<int, int> takes;
  b_.on_command = [&](int side, int op, int service) {
    if (side == 0 && op == 0 && service >= first && service < first + count) ++takes[service];
  };

  b_.run_while([&] { return (frame_now() & 511) < 16 || (frame_now() & 511) > 180; }, 600 * kFrame);
  int64_t commit = frame_now();
  std::vector<size_t> ids;
  for (const Request& r : commands) {
    Request trace = r;
    trace.commit_first = commit;
    trace.commit_last = commit + 8;
    ids.push_back(t.request(trace));
  }
  int status = b_.write(reg::kCmdControl, 1);
  uint64_t commit_end = b_.now;
  int64_t position = frame_now() & 511;
  checks_.ok("resend", status == kStatusOk && position >= 4 && position <= 200,
             strf("commit of %d adds ends with status %d at frame position %lld, 4 to 200 expected", count, status,
                  (long long)position));

  // Core reset, held 20 us from its write
  b_.run_until(commit_end + uint64_t(delay_ns * 1000));
  uint64_t written = b_.now;
  int taken_before = 0;
  for (const auto& [service, n] : takes) taken_before += n;
  status = b_.write(reg::kSoftReset, 1u << 1);
  bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> 1) & 1); }, 20 * kFrame);
  b_.run_until(written + 20000000);
  int cleared = b_.write(reg::kSoftReset, 0);
  bool released = b_.run_while([&] { return (b_.domain_reset() >> 1) & 1; }, 20 * kFrame);
  checks_.ok("resend", status == kStatusOk && cleared == kStatusOk && asserted && released,
             strf("core reset write status %d, clear status %d, reset %s and %s", status, cleared,
                  asserted ? "asserted" : "not asserted", released ? "released" : "not released"));
  std::printf("note: core reset written %.3f us after the commit write ended in frame %lld (position %lld), "
              "asserted %.3f us after the write, %d core takes before the write\n", double(written - commit_end) * 1e-6,
              (long long)commit, (long long)(commit & 511), double(b_.reset_start_ps[1] - written) * 1e-6,
              taken_before);

  bool done = b_.run_while([&] { return (b_.read(reg::kCmdStatus) >> 16) & 1; }, 600 * kFrame);
  b_.on_command = nullptr;
  uint32_t status_word = b_.read(reg::kStatus);
  uint32_t tally = b_.read(reg::kCmdCount);
  std::array<uint32_t, 4> sums{};
  for (int code : expected) ++sums[std::min(code, 3)];
  uint32_t want = sums[1] | (sums[2] << 10) | (sums[3] << 20);
  std::printf("note: batch ended in frame %lld, CMD_COUNT 0x%08X, STATUS 0x%08X\n", (long long)frame_now(), tally,
              status_word);
  checks_.ok("resend", done && tally == want && !((status_word >> reg::kStatusSplit) & 1),
             strf("batch %s, CMD_COUNT 0x%08X and STATUS 0x%08X after the core reset; CMD_COUNT 0x%08X and STATUS bit "
                  "14 clear expected", done ? "ended" : "still busy", tally, status_word, want));

  // The case is only meaningful when the core took an entry twice
  std::vector<int> twice;
  for (const auto& [service, n] : takes)
    if (n >= 2) twice.push_back(service);
  std::string resent;
  for (int service : twice) resent += strf(" %d", service);
  std::printf("note: services the core took twice:%s\n", twice.empty() ? " none" : resent.c_str());
  checks_.ok("resend", !twice.empty(),
             strf("core reset %.3f us after the commit: no entry reached the core twice, so no acknowledge was "
                  "lost", double(written - commit_end) * 1e-6));

  std::vector<int> codes;
  for (int k = 0; k < count; ++k)
    codes.push_back(int((b_.read(uint16_t(reg::kResult + k / 8)) >> (4 * (k % 8))) & 15));
  int wrong = 0;
  for (size_t j = 0; j < commands.size(); ++j) {
    const Request& r = commands[j];
    if (codes[j] != expected[j] && ++wrong <= 4)
      checks_.fail("resend", strf("add of service %d reads result %d, %d expected", r.service, codes[j],
                                  expected[j]));
    else if (codes[j] == expected[j])
      checks_.pass("resend");
    if (codes[j] != reg::kResultAdmit) {
      t.withdraw(ids[j]);
      continue;
    }
    running_.insert(r.service);
    Request kept = r;
    kept.commit_first = commit;
    kept.commit_last = commit + 8;
    admitted_.push_back(kept);
  }

  // Every table a multiframe after n0
  int64_t n0 = ((commit >> 9) + 2) << 9;
  b_.run_while([&] { return frame_now() < n0 + 512 + 16; }, 3000 * kFrame);
  int agree = 0;
  for (size_t j = 0; j < commands.size(); ++j)
    agree += tables_agree(commands[j].service, codes[j] == reg::kResultAdmit);
  std::printf("note: %d of %d services of the batch agree in every table after the core reset\n", agree, count);
}

// CORE RESETS RELEASED ACROSS THE FRAME
// SOFT_RESET bit 1 is set about 40 ns after a core tick, held for a few
// frames and cleared so that the core reset releases the given number of
// core cycles before a tick. Each write is timed by the latency of the one
// before it, and the cycles actually reached are measured and printed. The
// store clear starts at the release and takes 16384 cycles, so wherever the
// release falls, frames nb to ne+81 must be flagged not valid and ne+82 must
// be the first valid frame, with ne-1 the frame of the first tick after the
// release. The clear alone would end a frame early after a release in the
// first 16 cycles after a tick, so both ends of the frame are swept closely.
void Runner::core_phase(double hold, const std::vector<int>& cycles) {
  const std::string name = "corephase";
  constexpr uint64_t kCorePs = 10000;
  Tracker& t = *b_.tracker;

  auto tick_after = [&](uint64_t ps) {
    for (const auto& tick : b_.core_ticks)
      if (tick.first > ps) return tick;
    return std::pair<uint64_t, int>(0, -1);
  };
  auto next_grid = [&](uint64_t after) {
    uint64_t last = b_.core_ticks.back().first;
    return last + ((std::max(after, last) - last) / kFrame + 1) * kFrame;
  };

  uint64_t set_latency = 0, clear_latency = 0;
  int planned_late = 0, planned_early = 0, late = 0, early = 0, good = 0;
  for (int target : cycles) planned_late += target <= 16, planned_early += target >= 184;

  for (size_t k = 0; k < cycles.size() && !b_.timed_out(); ++k) {
    int target = cycles[k];
    b_.run_frames(4);
    if (b_.core_ticks.empty()) {
      checks_.fail(name, strf("reset %zu: no core tick to time the write by", k));
      return;
    }

    // Set 40 ns after a tick, so that the mapper has not yet visited frame nb-1
    uint64_t start = next_grid(b_.now + set_latency + kFrame / 2) + 40000 - set_latency;
    b_.run_until(start);
    int status = b_.write(reg::kSoftReset, 1u << 1);
    bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> 1) & 1); }, 20 * kFrame);
    if (b_.soft_start_ps[1] >= start) set_latency = b_.soft_start_ps[1] - start;
    std::pair<uint64_t, int> before{0, -1};
    for (const auto& tick : b_.core_ticks)
      if (tick.first <= b_.reset_start_ps[1]) before = tick;
    double set_cycle = (double(b_.reset_start_ps[1]) - double(before.first)) / double(kCorePs);
    int64_t nb = t.core_now() + 1;
    checks_.ok(name, status == kStatusOk && asserted && before.second >= 0,
               strf("reset %zu: SOFT_RESET bit 1 write status %d, core reset %s", k, status,
                    asserted ? "asserted" : "not asserted"));
    if (!asserted) return;

    // Clear so that the release falls target cycles before a tick
    b_.run_frames(hold);
    uint64_t estimate = clear_latency ? clear_latency : set_latency + 5 * kCorePs;
    uint64_t tick = next_grid(b_.now + estimate + uint64_t(target) * kCorePs);
    uint64_t clear_at = tick - uint64_t(target) * kCorePs - estimate;
    if (plant_.is("phase")) plant_.fired = true, clear_at += 60 * kCorePs;
    b_.run_until(clear_at);
    status = b_.write(reg::kSoftReset, 0);
    bool released = b_.run_while([&] { return (b_.domain_reset() >> 1) & 1; }, 20 * kFrame);
    uint64_t release = b_.reset_end_ps[1];
    if (released && release > clear_at) clear_latency = release - clear_at;
    b_.run_while([&] { return tick_after(release).second < 0; }, 4 * kFrame);
    std::pair<uint64_t, int> first = tick_after(release);
    if (!released || first.second < 0) {
      checks_.fail(name, strf("reset %zu: core reset %s, first tick after it %s", k,
                              released ? "released" : "not released", first.second < 0 ? "not seen" : "seen"));
      return;
    }
    int reached = int((first.first - release + kCorePs / 2) / kCorePs);
    int64_t ne = t.core_now() + int16_t(uint16_t(first.second - int(t.core_now()))) + 1;
    late += reached <= 16;
    early += reached >= 184;

    // Frames up to ne+84 received and compared, with the clear long over
    bool seen = b_.run_while([&] {
      return t.recent.empty() || t.recent.back().n < ne + 84 || t.last_compared() < ne + 82;
    }, 120 * kFrame);
    checks_.ok(name, seen && t.compare_on() && b_.now > release + 16384 * kCorePs,
               strf("reset %zu: frames to ne+84 = %lld %s, model comparison %s, last compared %lld", k,
                    (long long)(ne + 84), seen ? "received" : "not received", t.compare_on() ? "on" : "off",
                    (long long)t.last_compared()));

    int64_t first_valid = -1, valid_early = -1, missing = 0;
    std::set<int64_t> received;
    for (const EgressFrame& f : t.recent) {
      if (f.n < nb || f.n > ne + 84 || !f.crc_ok) continue;
      received.insert(f.n);
      bool not_valid = (f.descriptor >> 15) & 1;
      if (!not_valid && (first_valid < 0 || f.n < first_valid)) first_valid = f.n;
      if (!not_valid && f.n <= ne + 81 && valid_early < 0) valid_early = f.n;
    }
    for (int64_t n = nb; n <= ne + 82; ++n) missing += !received.count(n);
    bool ok = missing == 0 && valid_early < 0 && first_valid == ne + 82;
    good += ok;
    checks_.ok(name, ok,
               strf("reset %zu: released %d cycles before the tick of core frame %lld, frames %lld (nb) to %lld "
                    "(ne+81) %s, first valid frame %lld, ne+82 = %lld expected, %lld frames missing", k, reached,
                    (long long)(ne - 1), (long long)nb, (long long)(ne + 81),
                    valid_early >= 0 ? strf("not all flagged, %lld valid", (long long)valid_early).c_str()
                                     : "flagged not valid",
                    (long long)first_valid, (long long)(ne + 82), (long long)missing));
    std::printf("note: core reset %zu asserted at cycle %.0f of frame %d (nb %lld), released %d cycles before a "
                "tick (%d wanted, %d after the tick before), ne %lld, first valid frame %lld (ne%+lld)\n", k,
                set_cycle, before.second, (long long)nb, reached, target, 200 - reached, (long long)ne,
                (long long)first_valid, (long long)(first_valid - ne));
  }

  checks_.ok(name, late >= planned_late,
             strf("%d releases fell in the last 16 cycles before a tick, %d planned", late, planned_late));
  checks_.ok(name, early >= planned_early,
             strf("%d releases fell in the first 16 cycles after a tick, %d planned", early, planned_early));
  std::printf("note: %zu core resets, %d released in the last 16 cycles before a tick (%d planned), %d in the first "
              "16 after a tick (%d planned), %d with the frames of the rule\n", cycles.size(), late, planned_late,
              early, planned_early, good);
}

// A CANCEL TAKEN AFTER n0
// As in the owed case, the loop is reset 20 ns after it took the add and
// held past position 500, so the processor reports result 4 and owes the
// loop the cancel. The loop stays in reset until past_n0 frames after n0, so
// it takes the cancel late, and the tracker follows the late-cancel rule.
void Runner::late_cancel(int service, double mbps, double past_n0) {
  Request r;
  ServicePlan p;
  p.service = service;
  p.mbps = mbps;
  p.seed = 0x5C000u + uint32_t(service);
  p.fnom = fnom_of(mbps);
  p.profile = fgotn::default_profile(p.fnom);
  b_.framer.set_cid(service, 0x100u + uint32_t(service));
  cid_table({service});
  start_plan(p, r);

  bool fired = false;
  b_.on_command = [&](int side, int op, int s) {
    if (side != 1 || op != 0 || s != service || fired) return;
    fired = true;
    b_.at(b_.now + 20000, [&] { b_.set_loop_request(true); });
  };
  b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  b_.run_while([&] { return (frame_now() & 511) < 16 || (frame_now() & 511) > 300; }, 600 * kFrame);
  b_.write(reg::kCmdFnom, r.fnom);
  int64_t commit = frame_now();
  Request trace = r;
  trace.commit_first = commit;
  trace.commit_last = commit + 8;
  size_t id = b_.tracker->request(trace);
  int status = b_.write(reg::kCmdPush, (1u << 31) | (uint32_t(r.profile & 7) << 12) | uint32_t(service));
  checks_.ok("commands", status == kStatusOk, strf("push and commit of the add of service %d ends with status %d",
                                                    service, status));
  bool taken = b_.run_while([&] { return !((b_.domain_reset() >> 2) & 1); }, 20 * kFrame);
  b_.on_command = nullptr;
  b_.write(reg::kSoftReset, 1u << 2);
  b_.set_loop_request(false);
  checks_.ok("latecancel", fired && taken, strf("the loop %s the add of service %d and %s",
                                                fired ? "took" : "never took", service,
                                                taken ? "was reset" : "was not reset"));

  // Past position 500 the entry is refused and the cancel is owed to the loop
  bool done = b_.run_while([&] { return (b_.read(reg::kCmdStatus) >> 16) & 1; }, 600 * kFrame);
  uint32_t status_word = b_.read(reg::kStatus);
  uint32_t result = b_.read(reg::kResult) & 15;
  uint32_t expect_result = reg::kResultReset;
  if (plant_.is("latecancel") && !plant_.fired) plant_.fired = true, expect_result = reg::kResultAdmit;
  std::printf("note: batch ended in frame %lld, result %u, STATUS 0x%08X\n", (long long)frame_now(), result,
              status_word);
  checks_.ok("latecancel", done && result == expect_result && ((status_word >> reg::kStatusSplit) & 1),
             strf("add of service %d with the loop in reset: batch %s, result %u, STATUS 0x%08X; result %u and bit "
                  "14 expected", service, done ? "ended" : "still busy", result, status_word, expect_result));
  checks_.ok("latecancel", (status_word >> reg::kStatusOwed) & 1,
             strf("add of service %d: STATUS 0x%08X after the batch with the cancel owed to the loop; bit 15 "
                  "expected", service, status_word));

  // Held past n0, then released
  int64_t n0 = ((commit >> 9) + 2) << 9;
  b_.run_while([&] { return frame_now() < n0 + int64_t(past_n0); }, 1200 * kFrame);
  status_word = b_.read(reg::kStatus);
  checks_.ok("latecancel", (status_word >> reg::kStatusOwed) & 1,
             strf("STATUS 0x%08X in frame %lld, %lld frames past n0 with the loop still in reset; bit 15 expected",
                  status_word, (long long)frame_now(), (long long)(frame_now() - n0)));
  b_.write(reg::kSoftReset, 0);
  b_.run_while([&] { return (b_.domain_reset() >> 2) & 1; }, 20 * kFrame);
  int64_t released = frame_now();
  bool cleared = b_.run_while([&] { return (b_.read(reg::kStatus) >> reg::kStatusOwed) & 1; }, 200 * kFrame);
  std::printf("note: loop released in frame %lld, %lld past n0 %lld; STATUS bit 15 %s in frame %lld\n",
              (long long)released, (long long)(released - n0), (long long)n0, cleared ? "clear" : "still set",
              (long long)frame_now());
  checks_.ok("latecancel", cleared, "STATUS bit 15 still set 200 frames after the loop was released");
  b_.tracker->withdraw(id);

  // A whole multiframe after the late cancel
  b_.run_while([&] { return frame_now() < released + 512 + 16; }, 3000 * kFrame);
  tables_agree(service, false);
}

// A BATCH ENTRY CANCELLED BY A LOOP RESET
// A batch is committed early in multiframe M, and the loop goes into reset
// while an entry is in flight: by a write of SOFT_RESET bit 2 a set time after
// the commit write ended (write), 20 ns after the loop took a given entry
// (loop), or as the core takes it (core). The loop stays in reset past the
// resend deadline at position 500 of M and is released at about position 509,
// so the entry in flight is cancelled on both sides and the later entries are
// refused. A cancel changes nothing at n0, so multiframe M+1 must not
// announce it.
void Runner::loop_cancel(const std::string& mode, double value, const std::vector<Request>& commands) {
  Tracker& t = *b_.tracker;

  std::vector<Request> pending = settle_admitted();

  bool ready = b_.run_while([&] { return !((b_.read(reg::kCmdStatus) >> 17) & 1); }, 2000 * kFrame);
  checks_.ok("cancelnote", ready, "command port not ready within 2000 frames");
  std::vector<int> expected;
  for (const Request& r : commands) {
    b_.write(reg::kCmdFnom, r.fnom);
    b_.write(reg::kCmdPush, (uint32_t(r.op) << 16) | (uint32_t(r.profile & 7) << 12) | uint32_t(r.service & 511));
    int result = admission(r, pending);
    if (result == reg::kResultAdmit) pending.push_back(r);
    expected.push_back(result);
  }

  // Takes of each entry by core and loop, and the loop reset
  int target = mode == "write" ? -1 : int(value);
  int trigger = mode == "loop" ? 1 : 0;
  std::vector<uint64_t> core_took(commands.size(), 0), loop_took(commands.size(), 0);
  bool forced = false;
  b_.on_command = [&](int side, int op, int service) {
    for (size_t j = 0; j < commands.size(); ++j) {
      const Request& r = commands[j];
      if (r.op != op || r.service != (op == 3 ? (service & 3) : service)) continue;
      uint64_t& took = side == 0 ? core_took[j] : loop_took[j];
      if (!took) took = b_.now;
      if (int(j) == target && side == trigger && !forced) {
        forced = true;
        b_.at(b_.now + (trigger == 1 ? 20000 : 0), [&] { b_.set_loop_request(true); });
      }
    }
  };

  b_.run_while([&] { return (frame_now() & 511) < 8 || (frame_now() & 511) > 90; }, 600 * kFrame);
  int64_t commit = frame_now();
  int64_t multiframe = commit & ~int64_t(511);
  std::vector<size_t> ids;
  for (const Request& r : commands) {
    Request trace = r;
    trace.commit_first = commit;
    trace.commit_last = commit + 8;
    ids.push_back(t.request(trace));
  }
  int status = b_.write(reg::kCmdControl, 1);
  uint64_t commit_end = b_.now;
  checks_.ok("cancelnote", status == kStatusOk, strf("commit of the batch ends with status %d", status));
  if (mode == "write") {
    b_.run_until(commit_end + uint64_t(value * 1000));
    b_.write(reg::kSoftReset, 1u << 2);
  }
  bool asserted = b_.run_while([&] { return !((b_.domain_reset() >> 2) & 1); }, 20 * kFrame);
  b_.on_command = nullptr;
  if (mode != "write") {
    b_.write(reg::kSoftReset, 1u << 2);
    b_.set_loop_request(false);
  }
  uint64_t reset_ps = b_.reset_start_ps[2];

  // Held past the resend deadline, read, then released
  b_.run_while([&] { return frame_now() < multiframe + 501; }, 600 * kFrame);
  uint32_t status_word = b_.read(reg::kStatus);
  b_.write(reg::kSoftReset, 0);
  bool released = b_.run_while([&] { return (b_.domain_reset() >> 2) & 1; }, 20 * kFrame);
  int64_t release_frame = frame_now();
  uint32_t command_status = b_.read(reg::kCmdStatus);
  bool owed_cleared = b_.run_while([&] { return (b_.read(reg::kStatus) >> reg::kStatusOwed) & 1; }, 200 * kFrame);
  checks_.ok("cancelnote", asserted && released && owed_cleared && !((command_status >> 16) & 1),
             strf("loop reset %s, %s; batch %s; STATUS bit 15 %s 200 frames after the release",
                  asserted ? "asserted" : "not asserted", released ? "released" : "not released",
                  (command_status >> 16) & 1 ? "still busy" : "done", owed_cleared ? "clear" : "still set"));

  // Results: as the admission rule gives before the entry in flight, 4 from it on
  std::vector<int> codes;
  for (size_t k = 0; k < commands.size(); ++k)
    codes.push_back(int((b_.read(uint16_t(reg::kResult + k / 8)) >> (4 * (k % 8))) & 15));
  int cancelled = -1;
  for (size_t j = 0; j < commands.size() && cancelled < 0; ++j)
    if (codes[j] == reg::kResultReset) cancelled = int(j);
  int wrong = 0;
  for (size_t j = 0; j < commands.size(); ++j) {
    int want = cancelled >= 0 && int(j) >= cancelled ? reg::kResultReset : expected[j];
    if (codes[j] != want && ++wrong <= 4)
      checks_.fail("cancelnote", strf("entry %zu (op %d service %d) reads result %d, %d expected", j, commands[j].op,
                                      commands[j].service, codes[j], want));
    else if (codes[j] == want)
      checks_.pass("cancelnote");
  }
  std::string results;
  for (int code : codes) results += strf("%d", code);
  std::printf("note: batch committed in frame %lld (position %lld), loop reset %.3f us after the commit write "
              "ended, released in frame %lld (position %lld); results %s, STATUS 0x%08X\n", (long long)commit,
              (long long)(commit & 511), (double(reset_ps) - double(commit_end)) * 1e-6, (long long)release_frame,
              (long long)(release_frame & 511), results.c_str(), status_word);
  bool in_flight = cancelled >= 0 && core_took[size_t(cancelled)] != 0;
  checks_.ok("cancelnote", in_flight && ((status_word >> reg::kStatusSplit) & 1) &&
                               ((status_word >> reg::kStatusOwed) & 1),
             strf("loop reset over the batch: entry %d %s, STATUS 0x%08X; an entry taken by the core with result 4 "
                  "and STATUS bits 14 and 15 expected", cancelled,
                  cancelled < 0 ? "none with result 4" : in_flight ? "taken by the core" : "never sent",
                  status_word));
  if (!in_flight) return;
  const Request& hit = commands[size_t(cancelled)];
  // The core and the loop can take an entry in the same instant, so the
  // core mode may leave the loop with the command or without it
  uint64_t loop_ps = loop_took[size_t(cancelled)];
  bool loop_holds = loop_ps != 0 && loop_ps < reset_ps;
  std::printf("note: entry %d (op %d service %d) in flight, the core took it %.3f us before the loop reset, the loop "
              "%s\n", cancelled, hit.op, hit.service, (double(reset_ps) - double(core_took[size_t(cancelled)])) * 1e-6,
              loop_ps == 0 ? "never" : strf("%.3f us before", (double(reset_ps) - double(loop_ps)) * 1e-6).c_str());
  if (target >= 0)
    checks_.ok("cancelnote", cancelled == target && (mode != "loop" || loop_holds),
               strf("the loop reset was placed at the %s take of entry %d, entry %d was cancelled with the loop %s it",
                    mode == "loop" ? "loop's" : "core's", target, cancelled, loop_holds ? "holding" : "without"));

  for (size_t j = 0; j < commands.size(); ++j) {
    if (codes[j] != reg::kResultAdmit) {
      t.withdraw(ids[j]);
      continue;
    }
    if (commands[j].op == 0) running_.insert(commands[j].service);
    if (commands[j].op == 1) running_.erase(commands[j].service);
    Request kept = commands[j];
    kept.commit_first = commit;
    kept.commit_last = commit + 8;
    admitted_.push_back(kept);
  }

  // Every header of M+1 compared, and the cancelled entry not announced in it
  int64_t first = multiframe + 512;
  b_.run_while([&] { return frame_now() < first + 512 + 16; }, 3000 * kFrame);
  std::map<int64_t, Tracker::Header> headers;
  for (auto it = t.compared_headers.lower_bound(first); it != t.compared_headers.end() && it->first < first + 512; ++it)
    headers.insert(*it);
  if (plant_.is("unseen") && !plant_.fired) {
    plant_.fired = true;
    for (int64_t n = first; n < first + 512; ++n)
      if (hit.op == 3 ? (n & 3) == hit.service : (n & 511) == hit.service) headers.erase(n);
  }
  checks_.ok("cancelnote", headers.size() == 512,
             strf("%zu of the 512 headers of frames %lld to %lld were compared", headers.size(), (long long)first,
                  (long long)(first + 511)));
  int shown = 0;
  for (int64_t n = first; n < first + 512; ++n) {
    if (hit.op == 3 ? (n & 3) != hit.service : (n & 511) != hit.service) continue;
    auto found = headers.find(n);
    if (found == headers.end()) {
      checks_.fail("cancelnote", strf("frame %lld of the cancelled op %d %s %d was not compared", (long long)n,
                                      hit.op, hit.op == 3 ? "group" : "service", hit.service));
      continue;
    }
    if (hit.op == 3) {
      uint16_t channel = found->second.share_channel;
      if (!shown++)
        std::printf("note: frame %lld share channel 0x%04X of group %d, share in force %d\n", (long long)n, channel,
                    hit.service, share_[hit.service]);
      checks_.ok("cancelnote", !(channel >> 15) && (channel & 0xFF) == share_[hit.service],
                 strf("frame %lld share channel 0x%04X of group %d after the cancel of a share of %u words: pending "
                      "%d words %d, share %d in force and none pending expected", (long long)n, channel, hit.service,
                      hit.fnom, channel >> 15, channel & 0xFF, share_[hit.service]));
    } else {
      uint16_t descriptor = found->second.descriptor;
      int base = active_.count(hit.service) ? int(fgotn::base_count(fnom_in_use_.at(hit.service))) : 0;
      int state = (descriptor >> 10) & 3;
      std::printf("note: frame %lld descriptor 0x%04X of service %d, B %d in force\n", (long long)n, descriptor,
                  hit.service, base);
      checks_.ok("cancelnote", !((descriptor >> 12) & 1) && (descriptor & 31) == base &&
                                   ((descriptor >> 5) & 31) == base && (state == 0) == !active_.count(hit.service),
                 strf("frame %lld descriptor 0x%04X of service %d after the cancel of op %d: pending %d B_cur %d "
                      "B_next %d state %d, B %d in force and none pending expected", (long long)n, descriptor,
                      hit.service, hit.op, (descriptor >> 12) & 1, descriptor & 31, (descriptor >> 5) & 31, state,
                      base));
    }
  }
  if (hit.op == 3) {
    uint32_t words = b_.read(uint16_t(reg::kShare + hit.service));
    checks_.ok("cancelnote", (words & 0xFF) == uint32_t(share_[hit.service]) && !((words >> 16) & 1),
               strf("SHARE %d reads 0x%08X after the cancel, %d words in force and none pending expected",
                    hit.service, words, share_[hit.service]));
  } else {
    tables_agree(hit.service, active_.count(hit.service) > 0);
  }
}

// FETCH BACKLOGS
// Under a steady admissible load no fetch queue entry waits more than a whole
// frame. When hundreds of services start in one frame (r2) some do, and the
// count and the sticky flag must show it.
void Runner::backlogs(bool burst) {
  int status = 0;
  for (int g = 0; g < 4; ++g) {
    uint32_t count = b_.read(uint16_t(reg::mapper_core(g) + reg::kFetchBacklogs), &status);
    int second = 0;
    uint32_t seen = b_.read(uint16_t(reg::mapper_core(g) + reg::kFetchBacklogSeen), &second);
    bool want = burst;
    if (plant_.is("backlog") && !plant_.fired) plant_.fired = true, want = !want;
    std::printf("note: group %d fetch backlogs %u, flag %u\n", g, count, seen & 1);
    checks_.ok("backlog", status == kStatusOk && second == kStatusOk && (count != 0) == want && (seen & 1) == want,
               strf("group %d fetch backlog count reads %u and flag %u (statuses %d and %d), %s expected", g, count,
                    seen & 1, status, second, want ? "both non-zero" : "0"));
  }
}

// CASE STEPS
void Runner::step(const Step& s) {
  const std::vector<std::string>& w = s.words;
  auto arg = [&](size_t k) { return number(c_, s.line, w, k); };
  const std::string& kind = w[0];
  std::vector<Request> commands;

  if (kind == "add" || kind == "rerate") {
    ServicePlan p = service_plan(c_, s.line, w, 1);
    Request r;
    r.op = kind == "add" ? 0 : 2;
    r.service = p.service;
    r.fnom = p.fnom;
    r.profile = p.profile;
    r.seed = p.seed;
    if (kind == "add") {
      // The source starts once the add is admitted, so a refused add leaves
      // the source of a service in use alone
      cid_table({p.service});
      sources_[p.service] = p;
    } else {
      rerates_[p.service] = p.mbps;
    }
    commands.push_back(r);
  } else if (kind == "addmany") {
    // addmany FIRST COUNT MBPS PPM SEED
    int first = int(arg(1));
    int count = int(arg(2));
    std::vector<int> list;
    for (int k = 0; k < count; ++k) list.push_back(first + k);
    cid_table(list);
    for (int k = 0; k < count; ++k) {
      ServicePlan p;
      p.service = first + k;
      p.mbps = arg(3);
      p.ppm = arg(4);
      p.seed = uint32_t(arg(5)) + uint32_t(k);
      p.fnom = fnom_of(p.mbps);
      p.profile = fgotn::default_profile(p.fnom);
      plans_[p.service] = p;
      start_source(p);
      Request r;
      r.op = 0;
      r.service = p.service;
      r.fnom = p.fnom;
      r.profile = p.profile;
      r.seed = p.seed;
      commands.push_back(r);
    }
  } else if (kind == "delete") {
    Request r;
    r.op = 1;
    r.service = int(arg(1));
    commands.push_back(r);
  } else if (kind == "share") {
    Request r;
    r.op = 3;
    r.service = int(arg(1)) & 3;
    r.fnom = uint32_t(arg(2));
    commands.push_back(r);
  } else if (kind == "stopsource") {
    b_.framer.stop(int(arg(1)));
    stopped_.insert(int(arg(1)));
    b_.tracker->forget_rate(int(arg(1)));
  } else if (kind == "lose") {
    b_.framer.lose(int(arg(1)), w.size() > 2 ? int(arg(2)) : 1);
  } else if (kind == "hec") {
    b_.framer.fault(int(arg(1)), Fault::Hec);
  } else if (kind == "type") {
    b_.framer.fault(int(arg(1)), Fault::Type);
  } else if (kind == "align") {
    b_.framer.fault(int(arg(1)), Fault::Align);
  } else if (kind == "cid") {
    b_.framer.fault(int(arg(1)), Fault::Cid);
  } else if (kind == "waitcrc") {
    b_.framer.corrupt_wait_crc(int(arg(1)));
  } else if (kind == "jump") {
    b_.framer.jump(int(arg(1)), int32_t(arg(2)));
  } else if (kind == "stall") {
    stall(arg(1));
  } else if (kind == "jumpevery") {
    // jumpevery SERVICE DELTA EVERY COUNT
    b_.framer.jump_every(int(arg(1)), int32_t(arg(2)), int(arg(3)), int(arg(4)));
  } else if (kind == "timeout") {
    // timeout SERVICE FRAMES, for the profile of that service in every group
    int profile = plans_.count(int(arg(1))) ? plans_[int(arg(1))].profile : 0;
    uint32_t frames = uint32_t(arg(2));
    for (int g = 0; g < 4; ++g) b_.write(uint16_t(reg::timestamper(g) + reg::kTimeout + profile), frames);
    b_.tracker->set_timeout(profile, frames);
    std::printf("note: timeout of profile %d set to %u frames\n", profile, frames);
  } else if (kind == "reset") {
    // reset DOMAIN [HOLD_FRAMES [SERVICE...]], services watched in an rx reset only
    if (w.size() < 2) bad_line(c_, s.line, "reset needs a domain");
    std::vector<int> watched;
    for (size_t k = 3; k < w.size(); ++k) watched.push_back(int(arg(k)));
    if (!watched.empty() && w[1] != "rx") bad_line(c_, s.line, "only an rx reset watches services");
    domain_reset(w[1], w.size() > 2 ? arg(2) : 8, watched);
  } else if (kind == "coretx") {
    core_then_tx(w.size() > 1 ? arg(1) : 20);
  } else if (kind == "txreset") {
    // txreset NS_AFTER_TICK HOLD_US
    if (w.size() != 3) bad_line(c_, s.line, "txreset needs the time after a core tick and the hold");
    tx_reset_at(arg(1), arg(2));
  } else if (kind == "txshort") {
    // txshort COUNT FIRST_NS STEP_NS, after the end of a frame at the pins
    if (w.size() != 4) bad_line(c_, s.line, "txshort needs the count, the first offset and the step");
    short_tx_resets(int(arg(1)), arg(2), arg(3));
  } else if (kind == "rxread") {
    rx_read_while_stopped();
  } else if (kind == "counters") {
    counters(w.size() > 1 && w[1] == "all");
  } else if (kind == "split") {
    // split FIRST COUNT MBPS HOLD_FRAMES [DELAY_NS]
    split_batch(int(arg(1)), int(arg(2)), arg(3), arg(4), w.size() > 5 ? arg(5) : 0);
  } else if (kind == "owed") {
    // owed SERVICE MBPS
    owed_cancel(int(arg(1)), arg(2));
  } else if (kind == "cutbatch") {
    // cutbatch flight|between FIRST COUNT MBPS [SERVICE MBPS]..., the re-rates first, then the adds
    if (w.size() < 5 || (w[1] != "flight" && w[1] != "between") || w.size() % 2 == 0)
      bad_line(c_, s.line, "cutbatch needs a mode, the adds and pairs of re-rates");
    std::vector<Request> batch_commands;
    for (size_t k = 5; k + 1 < w.size(); k += 2) {
      int service = int(arg(k));
      double mbps = arg(k + 1);
      Request r;
      r.op = 2;
      r.service = service;
      r.fnom = fnom_of(mbps);
      r.profile = fgotn::default_profile(r.fnom);
      rerates_[service] = mbps;
      batch_commands.push_back(r);
    }
    int first_add = int(batch_commands.size());
    // CIDs of the form of the case's services, so no default CID can collide with them
    std::vector<int> list;
    for (int k = 0; k < int(arg(3)); ++k) list.push_back(int(arg(2)) + k);
    for (int service : list) b_.framer.set_cid(service, 0x100u + uint32_t(service));
    cid_table(list);
    for (int service : list) {
      ServicePlan p;
      p.service = service;
      p.mbps = arg(4);
      p.seed = 0x5D000u + uint32_t(service);
      p.fnom = fnom_of(p.mbps);
      p.profile = fgotn::default_profile(p.fnom);
      Request r;
      start_plan(p, r);
      batch_commands.push_back(r);
    }
    cut_batch(w[1] == "flight", first_add, batch_commands);
  } else if (kind == "resend") {
    // resend FIRST COUNT MBPS DELAY_NS
    core_resend(int(arg(1)), int(arg(2)), arg(3), arg(4));
  } else if (kind == "corephase") {
    // corephase HOLD_FRAMES CYCLES..., core cycles from each release to the next tick
    if (w.size() < 3) bad_line(c_, s.line, "corephase needs the hold and at least one release point");
    std::vector<int> cycles;
    for (size_t k = 2; k < w.size(); ++k) {
      cycles.push_back(int(arg(k)));
      if (cycles.back() < 1 || cycles.back() > 200) bad_line(c_, s.line, "a release point lies within 1 to 200 cycles");
    }
    core_phase(arg(1), cycles);
  } else if (kind == "latecancel") {
    // latecancel SERVICE MBPS FRAMES_PAST_N0
    late_cancel(int(arg(1)), arg(2), arg(3));
  } else if (kind == "loopcancel") {
    // loopcancel write NS|loop ENTRY|core ENTRY, then delete S, rerate S MBPS, add S MBPS or share G WORDS
    if (w.size() < 3 || (w[1] != "write" && w[1] != "loop" && w[1] != "core"))
      bad_line(c_, s.line, "loopcancel needs write, loop or core and its value");
    // An add starts no source
    std::vector<Request> batch_commands;
    for (size_t k = 3; k < w.size();) {
      Request r;
      const std::string& op = w[k];
      r.op = op == "add" ? 0 : op == "delete" ? 1 : op == "rerate" ? 2 : op == "share" ? 3 : -1;
      if (r.op < 0) bad_line(c_, s.line, "unknown command '" + op + "'");
      r.service = int(arg(k + 1));
      if (r.op == 0 || r.op == 2) {
        r.fnom = fnom_of(arg(k + 2));
        r.profile = fgotn::default_profile(r.fnom);
        r.seed = 0x5F000u + uint32_t(r.service);
      }
      if (r.op == 3) r.fnom = uint32_t(arg(k + 2));
      k += r.op == 1 ? 2 : 3;
      batch_commands.push_back(r);
    }
    if (w[1] != "write" && (arg(2) < 0 || arg(2) >= double(batch_commands.size())))
      bad_line(c_, s.line, "the entry of the loop reset is not in the batch");
    loop_cancel(w[1], arg(2), batch_commands);
  } else if (kind == "clockoff") {
    // clockoff PPM, the ingress clock at the pin
    clock_off(arg(1));
  } else if (kind == "inject") {
    inject(int(arg(1)), w.size() > 2 ? int(arg(2)) : -1);
  } else if (kind == "clock") {
    if (w.size() < 3) bad_line(c_, s.line, "clock needs a clock and a mode");
    clock_monitor(w[1], w[2]);
  } else {
    bad_line(c_, s.line, "unknown step '" + kind + "'");
  }

  // Steps of the same frame that are commands go in one batch
  if (!commands.empty()) pending_commands_.insert(pending_commands_.end(), commands.begin(), commands.end());
}

void Runner::run() {
  if (!b_.pins_seen) checks_.fail("lanes", "the pin tables of rtl/pin_map_pkg.sv were not read");

  // Board order and skew on the ingress side
  std::array<int, 8> lanes{};
  std::array<bool, 8> invert{};
  for (int j = 0; j < 8; ++j) {
    lanes[j] = c_.board ? b_.rx_lane[j] : j;
    invert[j] = c_.board ? b_.rx_invert[j] : false;
  }
  b_.framer.set_board(lanes, invert);
  b_.framer.set_skew(c_.skew);
  for (const ServicePlan& p : c_.services) b_.framer.set_cid(p.service, 0x100u + uint32_t(p.service));
  b_.ppm_points = c_.ppm;
  b_.wall_limit = c_.wall_limit;
  if (plant_.is("time")) plant_.fired = true, b_.wall_limit = 5;

  power_up();
  registers();
  profiles();
  if (c_.expect.count("noreplace")) b_.tracker->expect_no_replace();
  if (c_.quiet_from >= 0) b_.tracker->quiet(int64_t(c_.quiet_from), c_.quiet_except);

  // Sources of the first batch, then their adds
  std::vector<int> list;
  for (const ServicePlan& p : c_.services) list.push_back(p.service), plans_[p.service] = p;
  std::sort(list.begin(), list.end());
  cid_table(list);
  if (c_.traffic)
    for (const ServicePlan& p : c_.services) start_source(p);
  share_ = {reg::kShareDefault, reg::kShareDefault, reg::kShareDefault, reg::kShareDefault};
  std::vector<Request> first;
  if (c_.share_set) {
    // Shrinking shares first keeps every intermediate sum within the payload area
    std::array<int, 4> order = {0, 1, 2, 3};
    std::sort(order.begin(), order.end(), [&](int a, int b) { return c_.share[a] - share_[a] < c_.share[b] - share_[b]; });
    for (int g : order) {
      if (c_.share[g] == share_[g]) continue;
      Request r;
      r.op = 3;
      r.service = g;
      r.fnom = uint32_t(c_.share[g]);
      first.push_back(r);
    }
  }
  for (const ServicePlan& p : c_.services) {
    Request r;
    r.op = 0;
    r.service = p.service;
    r.fnom = p.fnom;
    r.profile = p.profile;
    r.seed = p.seed;
    first.push_back(r);
  }
  batch(first);
  std::printf("configuration done at frame %.0f, %.1f s\n", double(b_.now) / kFrame, b_.wall_seconds());
  if (c_.rates_from >= 0) {
    std::array<double, 512> rates{};
    for (const ServicePlan& p : c_.services)
      if (running_.count(p.service)) rates[p.service] = bytes_of(p.mbps) * (1.0 + p.ppm * 1e-6);
    b_.tracker->measure_rates(int64_t(c_.rates_from), rates);
  }

  // Timeline
  for (size_t k = 0; k < c_.steps.size() && !b_.timed_out(); ++k) {
    const Step& s = c_.steps[k];
    b_.run_until(std::max(b_.now, uint64_t(s.frame * kFrame)));
    step(s);
    bool last_of_frame = k + 1 == c_.steps.size() || c_.steps[k + 1].frame != s.frame;
    if (last_of_frame) {
      batch(pending_commands_);
      pending_commands_.clear();
    }
    std::printf("step '%s' at frame %.0f done at frame %.0f, %.1f s\n", s.words[0].c_str(), s.frame,
                double(b_.now) / kFrame, b_.wall_seconds());
  }
  uint64_t end = uint64_t(c_.frames * kFrame);
  while (b_.now < end && !b_.timed_out()) {
    b_.run_until(std::min(end, b_.now + 500 * kFrame));
    std::printf("frame %.0f, model frame %lld, %lld frames compared, %.1f s\n", double(b_.now) / kFrame,
                (long long)b_.tracker->model_frame(), (long long)b_.tracker->compared_frames(), b_.wall_seconds());
  }
  // Counters at the end of the run, unless the case leaves them out
  if (!b_.timed_out() && c_.expect.count("backlog")) backlogs(false);
  if (!b_.timed_out() && c_.expect.count("backlogged")) backlogs(true);
  if (!b_.timed_out() && !c_.expect.count("nocounters")) counters(false);
  b_.tracker->finish();

  // Bytes below a re-center TS that the old-word check saw
  for (const auto& [service, bytes] : c_.window) {
    uint64_t seen = b_.tracker->window_checked[service];
    if (plant_.is("window") && !plant_.fired) plant_.fired = true, seen = 0;
    checks_.ok("oldwords", seen >= uint64_t(bytes),
               strf("service %d: %llu bytes below a re-center TS checked since the last core reset, %d expected",
                    service, (unsigned long long)seen, bytes));
  }

  // Acceptance rules the case is written to exercise
  std::string seen;
  for (const auto& [rule, count] : b_.tracker->rules) seen += strf(" %s %llu", rule.c_str(), (unsigned long long)count);
  std::printf("rules:%s\n", seen.c_str());
  for (const std::string& rule : c_.rules) {
    auto found = b_.tracker->rules.find(rule);
    uint64_t count = found == b_.tracker->rules.end() ? 0 : found->second;
    if (plant_.is("rules") && !plant_.fired) plant_.fired = true, count = 0;
    checks_.ok("rules", count > 0, strf("no container was decided by the rule '%s'", rule.c_str()));
  }
}

}  // namespace

// CASE-LEVEL CHECKS
namespace {

void lane_checks(Bench& b, Checks& checks, Plant& plant) {
  std::array<int, 8> lanes = b.tx_lane;
  std::array<bool, 8> invert = b.tx_invert;
  if (plant.is("lanes")) {
    plant.fired = true;
    std::swap(lanes[0], lanes[1]);
  }
  if (!b.receiver.lock_count) {
    checks.fail("lanes", "the receiver never found the egress lanes");
    return;
  }
  for (int p = 0; p < 8; ++p)
    checks.ok("lanes", b.receiver.lane_of_port[p] == lanes[p] && b.receiver.invert_of_port[p] == invert[p],
              strf("tx_data[%d] carries logical lane %d%s, the pin table gives lane %d%s", p,
                   b.receiver.lane_of_port[p], b.receiver.invert_of_port[p] ? " inverted" : "", lanes[p],
                   invert[p] ? " inverted" : ""));
  for (const auto& [name, text] : b.receiver.faults) checks.fail(name, text);

  // Frame slots that a soft tx reset reached, each of which must have been
  // empty before it
  if (b.receiver.soft_slots > 0 || !b.receiver.cuts.empty()) {
    checks.pass("cuts", b.receiver.soft_slots - std::min<uint64_t>(b.receiver.soft_slots, b.receiver.cuts.size()));
    for (const std::string& text : b.receiver.cuts) checks.fail("cuts", text);
  }
}

// The pin table of doc/pins.rst against the package that the RTL uses
void pin_document_checks(Bench& b, Checks& checks, Plant& plant, const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    checks.fail("pintable", "cannot read " + path);
    return;
  }
  std::string text;
  std::vector<std::string> cells;
  bool in_table = false;
  while (std::getline(in, text)) {
    if (text.find("Board lanes") != std::string::npos) in_table = true;
    if (!in_table) continue;
    size_t dash = text.find("- ");
    if (dash == std::string::npos) continue;
    std::string cell = text.substr(dash + 2);
    if (text.find("* - ") != std::string::npos) cell = text.substr(text.find("* - ") + 4);
    cells.push_back(cell);
  }
  // Rows of five cells after the header row
  int rows = 0;
  for (size_t k = 5; k + 4 < cells.size(); k += 5) {
    const std::string& side = cells[k];
    int port = std::atoi(cells[k + 1].substr(cells[k + 1].find('[') + 1).c_str());
    int lane = std::atoi(cells[k + 3].c_str());
    if (plant.is("pintable") && !plant.fired) plant.fired = true, lane ^= 1;
    bool swapped = cells[k + 4].find("yes") != std::string::npos;
    if (port < 0 || port > 7) continue;
    ++rows;
    if (side == "ingress")
      checks.ok("pintable", b.rx_lane[port] == lane && b.rx_invert[port] == swapped,
                strf("doc/pins.rst gives rx_data[%d] lane %d%s, the package %d%s", port, lane, swapped ? " swapped" : "",
                     b.rx_lane[port], b.rx_invert[port] ? " swapped" : ""));
    else
      checks.ok("pintable", b.tx_lane[port] == lane && b.tx_invert[port] == swapped,
                strf("doc/pins.rst gives tx_data[%d] lane %d%s, the package %d%s", port, lane, swapped ? " swapped" : "",
                     b.tx_lane[port], b.tx_invert[port] ? " swapped" : ""));
  }
  checks.ok("pintable", rows == 16, strf("doc/pins.rst board lane table has %d rows, 16 expected", rows));
}

}  // namespace

int main(int argc, char** argv) {
  std::string name = "short";
  std::string folder = "tests/cases";
  std::string pins = "doc/pins.rst";
  Plant plant;
  for (int k = 1; k < argc; ++k) {
    std::string arg = argv[k];
    if (arg == "--case" && k + 1 < argc) name = argv[++k];
    else if (arg == "--cases" && k + 1 < argc) folder = argv[++k];
    else if (arg == "--pins" && k + 1 < argc) pins = argv[++k];
    else if (arg == "--plant" && k + 1 < argc) plant.kind = argv[++k];
  }

  Checks checks;
  int passed = 0, failed = 0;
  try {
    Case c = read_case(name, folder);
    Bench b(argc, argv, checks);
    fgotn::Config config;
    config.setpoint = c.setpoint;
    config.profiles = fgotn::default_profiles();
    for (int g = 0; g < 4; ++g) config.share[g] = uint32_t(reg::kShareDefault);
    b.tracker.reset(new Tracker(checks, config, b.framer, plant));
    b.tracker->receiver = &b.receiver;
    if (const char* debug = std::getenv("TB_DEBUG_SERVICE")) b.tracker->debug_service_ = std::atoi(debug);

    // The receiver and decoder on frames built from the model, before the RTL
    std::array<bool, 8> invert = b.tx_invert;
    if (plant.is("selftest")) plant.fired = true, invert[2] = !invert[2];
    checks.ok("receiver", selftest(b.tx_lane, invert, b.tx_invert) == 0, "receiver self-test on model frames fails");

    b.receiver.corrupt_resume = plant.is("resume");
    Runner runner(b, c, plant);
    runner.run();
    if (b.receiver.corrupted) plant.fired = true;

    lane_checks(b, checks, plant);
    if (c.expect.count("pintable")) pin_document_checks(b, checks, plant, pins);
    if (plant.is("contention")) plant.fired = true, b.contention += 1;
    checks.ok("host", b.contention == 0,
              strf("host and target drove qspi_io together in %llu evaluations", (unsigned long long)b.contention));
    checks.ok("time", !b.timed_out(), strf("case %s stopped at its wall-clock limit of %.0f s, frame %.0f",
                                           name.c_str(), b.wall_limit, double(b.now) / kFrame));
    if (!plant.kind.empty() && !plant.fired) checks.fail("plant", "planted fault " + plant.kind + " never fired");
    std::printf("case %s: %.0f frames in %.1f s, %lld egress frames compared from frame %lld\n", name.c_str(),
                double(b.now) / kFrame, b.wall_seconds(), (long long)b.tracker->compared_frames(),
                (long long)b.tracker->first_compared());
    checks.report(name, passed, failed);
  } catch (const std::exception& what) {
    std::printf("FAIL %s: %s\n", name.c_str(), what.what());
    ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
