#include "simulation.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <memory>
#include <numeric>
#include <set>
#include <sstream>
#include <stdexcept>

namespace fgotn::stats {

namespace {

// HELPERS
std::string format(const char* text, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* text, ...) {
  char line[1024];
  va_list args;
  va_start(args, text);
  std::vsnprintf(line, sizeof line, text, args);
  va_end(args);
  return line;
}

void add_check(CaseResult& result, const std::string& name, bool pass, const std::string& detail) {
  result.checks.push_back({result.name + ": " + name, pass, detail});
}

Config base_config() {
  Config config;
  config.profiles = default_profiles();
  return config;
}

double period_ns(double rate_bps, double offset_ppm) {
  return kContainerBytes / (rate_to_bytes(rate_bps) * (1.0 + offset_ppm * 1e-6)) * kFrameNs;
}

uint64_t load_of(double rate_bps) { return service_load(rate_to_fnom(rate_bps)); }

// Rate whose F_nom is exactly fnom.
double rate_of_fnom(uint32_t fnom) {
  double rate = double(fnom) / (double(1u << 28) * 2.5e-7);
  while (rate_to_fnom(rate) > fnom) rate = std::nextafter(rate, 0.0);
  while (rate_to_fnom(rate) < fnom) rate = std::nextafter(rate, 1e12);
  return rate;
}

// Largest F_nom whose load still fits in the given room.
uint32_t fill_fnom(uint64_t room) {
  uint64_t fnom = room * 4096 / 4097;
  while (service_load(uint32_t(fnom + 1)) <= room) ++fnom;
  while (service_load(uint32_t(fnom)) > room) --fnom;
  return uint32_t(fnom);
}

uint64_t group_limit(uint32_t share_words, int margin_bytes) {
  return ((uint64_t(8) * share_words) << 28) - (int64_t(margin_bytes) << 28);
}

uint32_t smallest_share(uint64_t load) {
  for (uint32_t words = 0; words <= kPayloadWords; ++words)
    if (admissible(load, words)) return words;
  throw std::runtime_error("group load does not fit the payload area");
}

// Rates drawn log-like between 1.5 and 50 Mb/s with an exponent that sets their sum.
std::vector<double> draw_rates(Random& random, int count, double total, double grid = 1e3) {
  std::vector<double> u(count);
  for (double& value : u) value = random.uniform();
  auto sum_for = [&](double gamma) {
    double sum = 0;
    for (double value : u) sum += 1.5e6 * std::pow(50.0 / 1.5, std::pow(value, gamma));
    return sum;
  };
  double low = 0.01, high = 50.0;
  for (int k = 0; k < 200; ++k) {
    double mid = 0.5 * (low + high);
    (sum_for(mid) > total ? low : high) = mid;
  }
  double gamma = 0.5 * (low + high);
  std::vector<double> rates(count);
  for (int k = 0; k < count; ++k) rates[k] = std::round(1.5e6 * std::pow(50.0 / 1.5, std::pow(u[k], gamma)) / grid) * grid;
  return rates;
}

struct Mix {
  std::vector<double> rate = std::vector<double>(kServices, 0.0);
  std::vector<double> offset = std::vector<double>(kServices, 0.0);
  std::vector<bool> fixed = std::vector<bool>(kServices, false);
  std::array<uint32_t, kGroups> share{};
};

uint64_t group_load(const Mix& mix, int g) {
  uint64_t load = 0;
  for (int i = 0; i < kGroupServices; ++i)
    if (mix.rate[g * kGroupServices + i] > 0) load += load_of(mix.rate[g * kGroupServices + i]);
  return load;
}

// Swaps rates into group g until its load is within one small service of the
// limit, then raises one service of the group to meet the limit exactly.
// Returns the rate added, so that the caller can keep the total.
double fill_group(Mix& mix, Random& random, int g, uint64_t limit, const std::vector<int>& donors) {
  for (int tries = 0; tries < 200000; ++tries) {
    uint64_t load = group_load(mix, g);
    if (load + load_of(4e6) > limit && load <= limit) break;
    int a = g * kGroupServices + int(random.next() % kGroupServices);
    int b = donors[random.next() % donors.size()];
    double gain = mix.rate[b] - mix.rate[a];
    if (load > limit ? gain < 0 : (gain > 0 && load + load_of(mix.rate[b]) - load_of(mix.rate[a]) <= limit)) {
      std::swap(mix.rate[a], mix.rate[b]);
      std::vector<bool>::swap(mix.fixed[a], mix.fixed[b]);
    }
  }
  int filler = -1;
  for (int i = 0; i < kGroupServices; ++i) {
    int s = g * kGroupServices + i;
    if (mix.fixed[s] || mix.rate[s] <= 0) continue;
    if (filler < 0 || mix.rate[s] < mix.rate[filler]) filler = s;
  }
  uint64_t others = group_load(mix, g) - load_of(mix.rate[filler]);
  double before = mix.rate[filler];
  mix.rate[filler] = rate_of_fnom(fill_fnom(limit - others));
  if (mix.rate[filler] > 50e6) throw std::runtime_error("group filler above 50 Mb/s");
  mix.fixed[filler] = true;
  return mix.rate[filler] - before;
}

// The full set: 512 services, 4.00 Gb/s, group 0 at its admission limit.
// Drawn rates are on a grid of 1 kb/s unless another grid is given.
Mix full_mix(Random& random, double grid = 1e3) {
  Mix mix;
  std::vector<double> rates;
  std::vector<bool> fixed;
  for (int k = 0; k < 24; ++k) rates.push_back(1.5e6), fixed.push_back(true);
  for (int k = 0; k < 16; ++k) rates.push_back(50e6), fixed.push_back(true);
  std::vector<double> drawn = draw_rates(random, kServices - 40, 4000e6 - 24 * 1.5e6 - 16 * 50e6, grid);
  for (double r : drawn) rates.push_back(r), fixed.push_back(false);
  double drawn_sum = std::accumulate(rates.begin(), rates.end(), 0.0);
  rates.back() += 4000e6 - drawn_sum;

  std::vector<int> order(kServices);
  std::iota(order.begin(), order.end(), 0);
  for (int k = kServices - 1; k > 0; --k) std::swap(order[k], order[random.next() % (k + 1)]);
  for (int k = 0; k < kServices; ++k) {
    mix.rate[order[k]] = rates[k];
    mix.fixed[order[k]] = fixed[k];
  }

  mix.share[0] = 33;
  std::vector<int> donors;
  for (int s = kGroupServices; s < kServices; ++s) donors.push_back(s);
  double added = fill_group(mix, random, 0, group_limit(mix.share[0], kCarryMargin), donors);
  for (int s = kGroupServices; s < 2 * kGroupServices; ++s) {
    if (mix.fixed[s] || mix.rate[s] - added < 2e6 || mix.rate[s] - added > 50e6) continue;
    mix.rate[s] -= added;
    break;
  }
  for (int g = 1; g < kGroups; ++g) mix.share[g] = smallest_share(group_load(mix, g));

  // offsets over the whole range, the extremes and zero on the 1.5 and 50 Mb/s services
  static const double kMarks[3] = {-100.0, 0.0, 100.0};
  int marked = 0;
  for (int s = 0; s < kServices; ++s) {
    bool extreme = mix.rate[s] == 1.5e6 || mix.rate[s] == 50e6;
    mix.offset[s] = extreme ? kMarks[marked++ % 3] : std::round((random.uniform() * 200.0 - 100.0) * 100) / 100;
  }
  for (int k = 0; k < 12; ++k) mix.offset[random.next() % kServices] = kMarks[k % 3];
  return mix;
}

std::vector<SourceSetup> sources_of(const Mix& mix, Random& random, double first_ns) {
  std::vector<SourceSetup> sources;
  for (int s = 0; s < kServices; ++s) {
    if (mix.rate[s] <= 0) continue;
    SourceSetup setup;
    setup.service = s;
    setup.rate_bps = mix.rate[s];
    setup.offset_ppm = mix.offset[s];
    setup.ts0 = uint32_t(random.next()) & ~7u;
    setup.first_ns = first_ns + random.uniform() * period_ns(setup.rate_bps, setup.offset_ppm);
    setup.seed = uint32_t(random.next());
    sources.push_back(setup);
  }
  return sources;
}

std::vector<int> used_services(const Simulation& sim) {
  std::vector<int> services;
  for (int s = 0; s < kServices; ++s)
    if (sim.stats[s].used) services.push_back(s);
  return services;
}

// FIGURES
struct Totals {
  int worst = 0, worst_service = -1, worst_any = 0;
  int64_t over16 = 0, over32 = 0, overflow = 0, steady_drops = 0, steady_recenters = 0;
  int64_t settle_max = -1, settle32_max = -1, not_settled = 0;
  uint64_t underflow = 0, replaced = 0;
  double freq_max = 0, integral_max = 0, freq_mean = 0, integral_mean = 0;
  double freq_rms = 0, integral_rms = 0;   // largest per-service rms
  int64_t wait_max = 0, wait_over = 0, waits = 0;
  double wait_mean = 0;
};

Totals totals_of(const Simulation& sim, const std::vector<int>& services) {
  Totals t;
  double freq_sum = 0, integral_sum = 0, wait_sum = 0;
  int64_t samples = 0;
  for (int s : services) {
    const ServiceStats& st = sim.stats[s];
    if (st.worst > t.worst) t.worst = st.worst, t.worst_service = s;
    t.worst_any = std::max(t.worst_any, st.worst_any);
    t.over16 += st.over16;
    t.over32 += st.over32;
    t.overflow += st.overflow_drops + st.overflow_physical;
    t.steady_drops += st.steady_drops;
    t.steady_recenters += st.steady_recenters;
    t.underflow += st.underflow;
    t.replaced += st.replaced_steady;
    if (st.first_release < 0) ++t.not_settled;
    t.settle_max = std::max(t.settle_max, st.settle(st.last_out16));
    t.settle32_max = std::max(t.settle32_max, st.settle(st.last_out32));
    t.freq_max = std::max(t.freq_max, st.freq_max);
    t.integral_max = std::max(t.integral_max, st.integral_max);
    if (st.freq_samples) {
      t.freq_rms = std::max(t.freq_rms, std::sqrt(st.freq_square / double(st.freq_samples)));
      t.integral_rms = std::max(t.integral_rms, std::sqrt(st.integral_square / double(st.freq_samples)));
    }
    freq_sum += st.freq_sum;
    integral_sum += st.integral_sum;
    samples += st.freq_samples;
    t.wait_max = std::max(t.wait_max, st.wait_max);
    t.wait_over += st.wait_over;
    t.waits += st.wait_count;
    wait_sum += double(st.wait_sum);
  }
  t.freq_mean = freq_sum / double(std::max<int64_t>(samples, 1));
  t.integral_mean = integral_sum / double(std::max<int64_t>(samples, 1));
  t.wait_mean = wait_sum / double(std::max<int64_t>(t.waits, 1));
  return t;
}

void wait_lines(const Simulation& sim, std::vector<std::string>& lines) {
  int64_t total = 0, sum = 0;
  for (int w = 0; w < kWaitHistogram; ++w) total += sim.wait_histogram[w], sum += int64_t(w) * sim.wait_histogram[w];
  auto above = [&](int limit) {
    int64_t count = 0;
    for (int w = limit + 1; w < kWaitHistogram; ++w) count += sim.wait_histogram[w];
    return count;
  };
  auto quantile = [&](double q) {
    int64_t target = int64_t(std::ceil(q * double(total))), seen = 0;
    for (int w = 0; w < kWaitHistogram; ++w)
      if ((seen += sim.wait_histogram[w]) >= target) return w;
    return kWaitHistogram - 1;
  };
  int top = 0;
  for (int w = 0; w < kWaitHistogram; ++w)
    if (sim.wait_histogram[w]) top = w;
  lines.push_back(format("waits: %lld containers, mean %.2f slots, median %d, p99 %d, p99.99 %d, max %d, "
                         "above 20: %lld, above 40: %lld, above 63: %lld",
                         (long long)total, double(sum) / double(std::max<int64_t>(total, 1)), quantile(0.5),
                         quantile(0.99), quantile(0.9999), top, (long long)above(20), (long long)above(40),
                         (long long)above(63)));
}

void common_lines(const Simulation& sim, const std::vector<int>& services, std::vector<std::string>& lines) {
  for (const std::string& line : class_table(sim, services)) lines.push_back(line);
  Totals t = totals_of(sim, services);
  lines.push_back(format("worst |fill - S| in steady state %d bytes (service %d), releases beyond 16: %lld, "
                         "beyond 32: %lld, worst after first lock %d",
                         t.worst, t.worst_service, (long long)t.over16, (long long)t.over32, t.worst_any));
  lines.push_back(format("overflow %lld, underflow %llu bytes, replaced in steady state %llu bytes, steady "
                         "drops %lld, steady re-centers %lld",
                         (long long)t.overflow, (unsigned long long)t.underflow, (unsigned long long)t.replaced,
                         (long long)t.steady_drops, (long long)t.steady_recenters));
  lines.push_back(format("F against source: mean %+.3f ppm, largest service rms %.1f ppm, largest %.1f ppm; "
                         "F_nom + I>>>8: mean %+.3f ppm, largest service rms %.2f ppm, largest %.2f ppm",
                         t.freq_mean, t.freq_rms, t.freq_max, t.integral_mean, t.integral_rms, t.integral_max));
  lines.push_back(format("settle (band 16): latest %lld; band 32: latest %lld", (long long)t.settle_max,
                         (long long)t.settle32_max));
  wait_lines(sim, lines);
}

void bar_checks(CaseResult& result, const Simulation& sim, const std::vector<int>& services,
                int64_t settle_bound) {
  Totals t = totals_of(sim, services);
  add_check(result, "overflow", t.overflow == 0, format("%lld", (long long)t.overflow));
  add_check(result, "underflow", t.underflow == 0, format("%llu bytes", (unsigned long long)t.underflow));
  add_check(result, "fill within 16 bytes in steady state", t.worst <= 16,
            format("worst %d bytes (service %d), %lld releases beyond", t.worst, t.worst_service,
                   (long long)t.over16));
  add_check(result, "every service settled by frame " + std::to_string(settle_bound),
            t.not_settled == 0 && t.settle_max <= settle_bound,
            format("latest settle %lld, %lld without a release", (long long)t.settle_max,
                   (long long)t.not_settled));
  add_check(result, "no drop or re-center in steady state", t.steady_drops == 0 && t.steady_recenters == 0,
            format("%lld drops, %lld re-centers", (long long)t.steady_drops, (long long)t.steady_recenters));
  int64_t overruns = 0, over_share = 0;
  for (int g = 0; g < kGroups; ++g) {
    overruns += int64_t(sim.converter().segment_overruns(g));
    over_share += sim.over_share[g];
  }
  add_check(result, "no segment overrun", overruns == 0 && over_share == 0,
            format("%lld overruns, %lld frames with counts above the share", (long long)overruns,
                   (long long)over_share));
  add_check(result, "event fills agree with the model", sim.fill_mismatches == 0,
            format("%lld mismatches", (long long)sim.fill_mismatches));
}

std::string share_text(const std::array<uint32_t, kGroups>& share) {
  return format("%u %u %u %u (sum %u words)", share[0], share[1], share[2], share[3],
                share[0] + share[1] + share[2] + share[3]);
}

}  // namespace

// CODES
CaseResult run_codes() {
  CaseResult result;
  result.name = "codes";
  const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  add_check(result, "CRC-16 of 123456789", crc16(text, 9) == 0x29B1, format("0x%04X", crc16(text, 9)));
  add_check(result, "CRC-8 of 123456789", crc8(text, 9) == 0xF4, format("0x%02X", crc8(text, 9)));

  Random random(73);
  int single_bad = 0, double_bad = 0;
  for (int w = 0; w < 64; ++w) {
    StoreWord word;
    word.data = random.next();
    word.tag = uint16_t(random.next() & 0x1FF);
    uint8_t check = secded_encode(word);
    for (int bit = 0; bit < 81; ++bit) {
      StoreWord bad = word;
      uint8_t bad_check = check;
      if (bit < 64) bad.data ^= uint64_t(1) << bit;
      else if (bit < 73) bad.tag = uint16_t(bad.tag ^ (1u << (bit - 64)));
      else bad_check = uint8_t(bad_check ^ (1u << (bit - 73)));
      Secded status = secded_decode(bad, bad_check);
      if (status != Secded::Corrected || bad.data != word.data || bad.tag != word.tag || bad_check != check)
        ++single_bad;
      for (int other = bit + 1; other < 81; other += 7) {
        StoreWord two = word;
        uint8_t two_check = check;
        for (int b : {bit, other}) {
          if (b < 64) two.data ^= uint64_t(1) << b;
          else if (b < 73) two.tag = uint16_t(two.tag ^ (1u << (b - 64)));
          else two_check = uint8_t(two_check ^ (1u << (b - 73)));
        }
        if (secded_decode(two, two_check) != Secded::Uncorrectable) ++double_bad;
      }
    }
  }
  add_check(result, "SECDED corrects every single bad bit", single_bad == 0, format("%d misses", single_bad));
  add_check(result, "SECDED flags double bad bits", double_bad == 0, format("%d misses", double_bad));

  add_check(result, "DLY[0], DLY[8], DLY[40]",
            release_delay(0) == 853 && release_delay(8) == 683 && release_delay(40) == 0,
            format("%u %u %u", release_delay(0), release_delay(8), release_delay(40)));

  // a positive phase error must speed the service up
  LoopState loop{rate_to_fnom(10e6), 0};
  uint32_t before = loop.freq;
  loop_update(loop, before, default_profiles()[4], 10);
  add_check(result, "positive error raises F", loop.freq > before && loop.integral > 0,
            format("F %u -> %u, I %d", before, loop.freq, loop.integral));
  return result;
}

// FULL
CaseResult run_full(double ingress_ppm, bool cut, const std::string& out) {
  CaseResult result;
  result.name = format("full %+g ppm", ingress_ppm);
  Random random(ingress_ppm > 0 ? 11 : 12);
  Mix mix = full_mix(random);

  Scenario scenario;
  scenario.name = result.name;
  scenario.config = base_config();
  scenario.config.share = mix.share;
  scenario.sources = sources_of(mix, random, 1000.0);
  scenario.ingress_ppm = ingress_ppm;
  scenario.ingress_phase_ns = random.uniform() * kFrameNs;
  scenario.frames = cut ? 150000 : 10000000;
  const int64_t steady_from = cut ? 50000 : 500000;
  scenario.steady = {{steady_from, scenario.frames}};

  double total = 0;
  for (const SourceSetup& s : scenario.sources) total += s.rate_bps;
  uint64_t load0 = group_load(mix, 0);
  int64_t room0 = int64_t(group_limit(mix.share[0], 0)) - int64_t(load0) - (int64_t(kCarryMargin) << 28);

  Simulation sim(scenario);
  sim.run();
  std::vector<int> services = used_services(sim);

  result.lines.push_back(format("%zu services, %.6f Gb/s nominal, shares %s, group 0 room above load + M_carry: %lld "
                                "LSB of 2^-28 byte",
                                services.size(), total * 1e-9, share_text(mix.share).c_str(), (long long)room0));
  result.lines.push_back(format("frames %lld, steady state from frame %lld", (long long)scenario.frames,
                                (long long)steady_from));
  common_lines(sim, services, result.lines);
  add_check(result, "group 0 at its admission limit", room0 >= 0 && room0 < (1 << 16),
            format("room %lld LSB", (long long)room0));
  bar_checks(result, sim, services, steady_from);
  write_csv(out + "/" + (ingress_ppm > 0 ? std::string("full-p100") : std::string("full-m100")) +
                (cut ? "-short" : "") + ".csv",
            sim);
  return result;
}

// ALIGNED
namespace {

// Page margin of a rate below its band (Page budget): the band's lower edge
// less the lowest safe fill 120 + C_max, and what a slot of wait beyond DMAX
// takes from the fill.
struct ClassMargin {
  double bytes = 0;           // per frame
  uint32_t base = 0;
  int count_max = 0;          // C_max, B + 2 after a deferral, 1 where B = 0
  int margin = 0;             // bytes
  double per_slot = 0;        // bytes of fill per slot of wait
  int absorbed = 0;           // slots beyond DMAX without a replaced byte
};

ClassMargin class_margin(double rate_bps, int setpoint) {
  ClassMargin m;
  m.bytes = rate_to_bytes(rate_bps);
  m.base = base_count(rate_to_fnom(rate_bps));
  m.count_max = m.base ? int(m.base) + 2 : 1;
  m.margin = setpoint - 16 - kContainerBytes - m.count_max;
  m.per_slot = m.bytes * 16.0 / 150.0;
  m.absorbed = int(std::floor(m.margin / m.per_slot));
  return m;
}

// Highest rate of each loop profile's band, and 1/w of the profiles in frames
const double kBandTop[kProfiles] = {2.33e6, 3.60e6, 5.59e6, 8.66e6, 13.42e6, 20.81e6, 32.26e6, 50.00e6};
const int64_t kInverseW[kProfiles] = {37832, 25752, 18394, 13975, 11651, 9907, 8501, 7324};

// Bytes that a container late by its wait beyond DMAX can lose, when its
// on-time release would have been inside the band: the R_s advance over the
// excess, at the top of the clamp, less the margin below the band.
uint64_t late_bound(double bytes_per_frame, uint32_t count_max, int setpoint, uint32_t wait) {
  if (wait <= uint32_t(kWaitMax)) return 0;
  double advance = std::ceil(bytes_per_frame * 1.002 * double(wait - kWaitMax) * 16.0 / 150.0);
  double lost = advance - double(setpoint - 16 - kContainerBytes - int(count_max));
  return uint64_t(std::min<double>(kContainerBytes, std::max(0.0, lost)));
}

// Figures of one rate class in one episode
struct ClassEpisode {
  int left = 0;               // services with a release beyond 16 bytes
  int64_t out16 = 0, overflow = 0, recenters = 0, late = 0;
  uint64_t underflow = 0, bound = 0;
  int worst = 0;
  int64_t last_out = -1;      // core frame of the last release beyond 16 bytes
};

// An episode runs from the first late wait, release beyond the band or
// replaced byte after a quiet gap to the last one before the next gap.
struct Episode {
  int64_t first = 0, last = 0, first_out = -1;
  uint32_t wait_max = 0;
  std::array<ClassEpisode, kProfiles> band{};
  std::vector<bool> left = std::vector<bool>(kServices, false);
};

struct EpisodeWatch {
  int64_t gap = 5000;
  std::vector<Episode> episodes;
  std::vector<uint64_t> unwritten_seen = std::vector<uint64_t>(kServices, 0);
  std::vector<int64_t> overflow_seen = std::vector<int64_t>(kServices, 0);
  std::vector<int64_t> recenter_seen = std::vector<int64_t>(kServices, 0);

  Episode& at(int64_t frame) {
    if (episodes.empty() || frame - episodes.back().last > gap) {
      episodes.emplace_back();
      episodes.back().first = frame;
    }
    episodes.back().last = frame;
    return episodes.back();
  }
};

// Late waits of core frame n - 1, its releases and the packing of frame n
void watch_episodes(EpisodeWatch& watch, Simulation& sim, int64_t n) {
  const Converter& c = sim.converter();
  const int setpoint = c.setpoint();
  for (const auto& [s, wait] : sim.frame_late) {
    const ServiceStats& st = sim.stats[s];
    Episode& e = watch.at(n - 1);
    e.wait_max = std::max(e.wait_max, wait);
    ClassEpisode& band = e.band[st.profile];
    ++band.late;
    band.bound += late_bound(st.true_bytes, base_count(st.fnom) ? base_count(st.fnom) + 2 : 1, setpoint, wait);
  }
  for (const Release& r : c.releases()) {
    if (!r.sample || r.recenter || std::abs(r.fill - setpoint) <= 16) continue;
    Episode& e = watch.at(n - 1);
    ClassEpisode& band = e.band[sim.stats[r.service].profile];
    if (e.first_out < 0) e.first_out = n - 1;
    band.worst = std::max(band.worst, std::abs(r.fill - setpoint));
    ++band.out16;
    band.last_out = n - 1;
    if (!e.left[r.service]) ++band.left;
    e.left[r.service] = true;
  }
  for (int s = 0; s < kServices; ++s) {
    const ServiceStats& st = sim.stats[s];
    if (!st.used) continue;
    uint64_t unwritten = c.unwritten_bytes(s);
    int64_t overflow = st.overflow_drops + st.overflow_physical;
    bool moved = (sim.locked(s) && unwritten != watch.unwritten_seen[s]) || overflow != watch.overflow_seen[s] ||
                 st.recenters != watch.recenter_seen[s];
    if (moved) {
      Episode& e = watch.at(n - 1);
      ClassEpisode& band = e.band[st.profile];
      if (sim.locked(s)) band.underflow += unwritten - watch.unwritten_seen[s];
      band.overflow += overflow - watch.overflow_seen[s];
      band.recenters += st.recenters - watch.recenter_seen[s];
    }
    watch.unwritten_seen[s] = unwritten;
    watch.overflow_seen[s] = overflow;
    watch.recenter_seen[s] = st.recenters;
  }
}

}  // namespace

CaseResult run_aligned(bool cut, const std::string& out, double grid) {
  CaseResult result;
  result.name = grid > 1.0 ? "aligned on a 1 kb/s grid" : "aligned";
  Random random(21);
  Mix mix = full_mix(random, grid);

  Scenario scenario;
  scenario.name = result.name;
  scenario.config = base_config();
  scenario.config.share = mix.share;
  scenario.sources = sources_of(mix, random, 1000.0);
  for (SourceSetup& s : scenario.sources) s.first_ns = 5000.0;   // every first container complete at once
  scenario.ingress_ppm = 100.0;
  scenario.frames = cut ? 500000 : 1200000;
  const int64_t settle_bound = cut ? 300000 : 400000;
  scenario.steady = {{settle_bound, scenario.frames}};

  auto watch = std::make_shared<EpisodeWatch>();
  if (grid > 1.0) scenario.after_step = [watch](Simulation& sim, int64_t n) { watch_episodes(*watch, sim, n); };

  Simulation sim(scenario);
  sim.run();
  std::vector<int> services = used_services(sim);
  result.lines.push_back(format("%zu services aligned at 5 us, frames %lld, steady state from frame %lld",
                                services.size(), (long long)scenario.frames, (long long)settle_bound));
  common_lines(sim, services, result.lines);

  int64_t overflow_drops = 0, holdovers = 0, recenters = 0;
  int worst_any = 0, worst_service = -1;
  for (int s : services) {
    const ServiceStats& st = sim.stats[s];
    overflow_drops += st.overflow_drops;
    holdovers += st.holdovers;
    recenters += st.recenters;
    if (st.worst_any > worst_any) worst_any = st.worst_any, worst_service = s;
  }
  result.lines.push_back(format("largest excursion %d bytes (service %d, %.3f Mb/s), overflow drops %lld, "
                                "holdovers by timeout %lld, re-centers %lld",
                                worst_any, worst_service, sim.stats[worst_service].rate_bps * 1e-6,
                                (long long)overflow_drops, (long long)holdovers, (long long)recenters));

  int64_t late_waits = 0;
  for (int w = kWaitMax + 1; w < kWaitHistogram; ++w) late_waits += sim.wait_histogram[w];
  result.lines.push_back(format("containers that waited beyond DMAX: %lld", (long long)late_waits));
  Totals t = totals_of(sim, services);
  if (grid > 1.0) {
    // Rates on a common grid that once shared a phase meet again after 960 bits
    // over the grid step, and subsets of them at fractions of that time.
    result.lines.push_back(format("latest return frame %lld, worst after frame %lld: %d bytes, underflow %llu bytes",
                                  (long long)t.settle_max, (long long)settle_bound, t.worst,
                                  (unsigned long long)t.underflow));
    std::array<int, kProfiles> members{};
    double containers = 0;
    for (int s : services) ++members[sim.stats[s].profile], containers += sim.stats[s].true_bytes / kContainerBytes;
    // The queue never holds more containers than there are services, and it
    // drains at the spare slot rate.
    const double spare = 9.0 * (1.0 + scenario.ingress_ppm * 1e-6) - containers;
    const int64_t drain = int64_t(std::ceil(double(services.size() + 1) / spare));
    result.lines.push_back(format("drain of a full queue %lld frames (%.3f spare slots per frame)", (long long)drain,
                                  spare));
    int quiet = 0, return_misses = 0, bound_misses = 0, unexplained = 0;
    uint32_t quiet_wait = 0;
    std::string return_detail, bound_detail;
    uint64_t total_replaced = 0;
    for (const Episode& e : watch->episodes) {
      int64_t out16 = 0, late = 0;
      uint64_t underflow = 0;
      for (const ClassEpisode& band : e.band) out16 += band.out16, underflow += band.underflow, late += band.late;
      if (!out16 && !underflow) {
        ++quiet;
        quiet_wait = std::max(quiet_wait, e.wait_max);
        continue;
      }
      const bool startup = e.first < drain;
      if (!late) ++unexplained;
      result.lines.push_back(format("episode from frame %lld to %lld%s: largest wait %u slots, %lld waits beyond DMAX, "
                                    "first release beyond 16 bytes at %lld",
                                    (long long)e.first, (long long)e.last, startup ? " (start)" : "", e.wait_max,
                                    (long long)late, (long long)e.first_out));
      result.lines.push_back("  class Mb/s    svc   late  left   >16  worst  return  allowed  underflow    bound  "
                             "overflow  re-centers");   // bound: late releases plus 120 per overflow
      for (int p = 0; p < kProfiles; ++p) {
        const ClassEpisode& band = e.band[p];
        if (!members[p]) continue;
        // the start counts from frame 0, a later meeting from its first release beyond the band
        int64_t back = band.last_out < 0 ? 0 : band.last_out + 1 - (startup ? 0 : e.first_out);
        int64_t allowed = startup ? settle_bound : kInverseW[p] + drain;
        // A container dropped for overflow, or written over unsent bytes, loses at most its 120 bytes.
        uint64_t bound = band.bound + uint64_t(kContainerBytes) * uint64_t(band.overflow);
        bool late_return = back > allowed, over_bound = band.underflow > bound;
        return_misses += late_return;
        bound_misses += over_bound;
        if (late_return)
          return_detail += format(" [%lld %s: %lld of %lld]", (long long)e.first, band_name(p), (long long)back,
                                  (long long)allowed);
        if (over_bound)
          bound_detail += format(" [%lld %s: %llu of %llu bytes]", (long long)e.first, band_name(p),
                                 (unsigned long long)band.underflow, (unsigned long long)bound);
        total_replaced += band.underflow;
        result.lines.push_back(format("  %-12s %4d %6lld  %4d %5lld  %5d  %6lld  %7lld  %9llu  %7llu  %8lld  %10lld",
                                      band_name(p), members[p], (long long)band.late, band.left,
                                      (long long)band.out16, band.worst, (long long)back, (long long)allowed,
                                      (unsigned long long)band.underflow, (unsigned long long)bound,
                                      (long long)band.overflow, (long long)band.recenters));
      }
    }
    result.lines.push_back(format("%d further episodes with waits beyond DMAX only (largest %u slots), no release "
                                  "beyond 16 bytes and no replaced byte",
                                  quiet, quiet_wait));
    add_check(result, "every class back in its band after each meeting, 1/w + drain (start: by frame " +
                          std::to_string(settle_bound) + ")",
              return_misses == 0, format("%d misses%s", return_misses, return_detail.c_str()));
    add_check(result, "replaced bytes of each meeting and class within the bound", bound_misses == 0,
              format("%llu bytes in all, %d over the bound%s", (unsigned long long)total_replaced, bound_misses,
                     bound_detail.c_str()));
    add_check(result, "every excursion follows a wait beyond DMAX", unexplained == 0,
              format("%d episodes without one", unexplained));
    int active = 0;
    for (int s : services) active += sim.converter().state(s) == State::Active && sim.stats[s].holdovers == 0;
    add_check(result, "no holdover, every service active at the end", active == int(services.size()),
              format("%d of %zu", active, services.size()));
  } else {
    add_check(result, "every service back in its band", t.not_settled == 0 && t.settle_max <= settle_bound,
              format("latest return frame %lld", (long long)t.settle_max));
    add_check(result, "fill within 16 bytes after the return", t.worst <= 16, format("worst %d", t.worst));
    add_check(result, "underflow after the return", t.underflow == 0,
              format("%llu bytes", (unsigned long long)t.underflow));
    int64_t physical = 0;
    for (int s : services) physical += sim.stats[s].overflow_physical;
    add_check(result, "no accepted container beyond the page", physical == 0, format("%lld", (long long)physical));
  }
  write_csv(out + (grid > 1.0 ? "/aligned-grid" : "/aligned") + (cut ? "-short" : "") + ".csv", sim);
  return result;
}

CaseResult run_aligned(bool cut, const std::string& out) { return run_aligned(cut, out, 1.0); }

// LATE WAITS
// One container of a service in a while waits a set number of slots beyond
// DMAX, the setpoint at the band's lower edge of the default setpoint.
CaseResult run_late(bool cut, const std::string& out) {
  CaseResult result;
  result.name = "late waits";
  const int edge = kSetpointDefault - 16;
  const int steps = cut ? 2 : 6;
  const int64_t steady_from = 150000;
  const int64_t spacing = cut ? 10000 : 20000;   // frames between held containers of a service

  struct Row {
    double rate = 0;
    int profile = 0;
    ClassMargin margin;
    int step = 0;                      // slots between the holds of the row's services
  };
  std::vector<Row> rows;
  for (int p = -1; p < kProfiles; ++p) {
    Row row;
    row.rate = p < 0 ? 1.5e6 : kBandTop[p];
    while (default_profile(rate_to_fnom(row.rate)) != std::max(p, 0)) row.rate -= 1e3;
    row.profile = default_profile(rate_to_fnom(row.rate));
    row.margin = class_margin(row.rate, kSetpointDefault);
    row.step = std::max(1, int(std::ceil(2.0 / row.margin.per_slot)));
    rows.push_back(row);
  }

  Scenario scenario;
  scenario.name = result.name;
  scenario.config = base_config();
  scenario.config.setpoint = edge;
  scenario.ingress_ppm = -100.0;
  scenario.frames = steady_from + spacing * (cut ? 10 : 22);
  scenario.steady = {{steady_from, scenario.frames}};
  Random random(81);
  Mix mix;
  std::vector<int> row_of(kServices, -1), step_of(kServices, 0);
  std::vector<uint32_t> hold_slots(kServices, 0);
  int next = 0;
  for (size_t r = 0; r < rows.size(); ++r)
    for (int j = 0; j < steps; ++j) {
      int s = (next % kGroups) * kGroupServices + next / kGroups;
      ++next;
      mix.rate[s] = rows[r].rate;
      mix.offset[s] = std::round((random.uniform() * 200.0 - 100.0) * 100) / 100;
      row_of[s] = int(r);
      step_of[s] = j;
      hold_slots[s] = uint32_t(rows[r].margin.absorbed + j * rows[r].step);
    }
  for (int g = 0; g < kGroups; ++g) mix.share[g] = smallest_share(group_load(mix, g));
  scenario.config.share = mix.share;
  scenario.sources = sources_of(mix, random, 1000.0);

  // every held container by TS, and its fill at release
  struct Held {
    std::vector<std::set<uint32_t>> ts = std::vector<std::set<uint32_t>>(kServices);
    std::vector<int> lowest = std::vector<int>(kServices, 1 << 20);
    std::vector<int64_t> released = std::vector<int64_t>(kServices, 0);
    std::vector<int64_t> waited = std::vector<int64_t>(kServices, 0);   // arrivals that waited the hold
  };
  auto held = std::make_shared<Held>();
  std::vector<uint32_t> first_ts(kServices, 0), every(kServices, 1);
  for (const SourceSetup& setup : scenario.sources) {
    first_ts[setup.service] = setup.ts0;
    double per_frame = rate_to_bytes(setup.rate_bps) / kContainerBytes;
    every[setup.service] = uint32_t(std::ceil(double(spacing) * per_frame));
  }
  const uint32_t skip = uint32_t(steady_from);
  scenario.hold = [=](int s, uint32_t ts) {
    uint32_t index = (ts - first_ts[s]) / kContainerBytes;
    double per_frame = rate_to_bytes(mix.rate[s]) / kContainerBytes;
    if (double(index) < double(skip) * per_frame || index % every[s] != every[s] - 1) return 0.0;
    held->ts[s].insert(ts);
    return double(kWaitMax + hold_slots[s]);
  };
  scenario.after_step = [=](Simulation& sim, int64_t) {
    for (const auto& [s, wait] : sim.frame_late) held->waited[s] += wait >= uint32_t(kWaitMax) + hold_slots[s];
    for (const Release& r : sim.converter().releases()) {
      if (!r.sample || r.recenter || !held->ts[r.service].count(r.ts)) continue;
      ++held->released[r.service];
      held->lowest[r.service] = std::min(held->lowest[r.service], r.fill);
    }
  };

  Simulation sim(scenario);
  sim.run();
  std::vector<int> services = used_services(sim);
  result.lines.push_back(format("%zu services, setpoint %d, frames %lld, steady state from frame %lld, one container "
                                "of each service held every %lld frames",
                                services.size(), edge, (long long)scenario.frames, (long long)steady_from,
                                (long long)spacing));
  common_lines(sim, services, result.lines);
  result.lines.push_back("rate Mb/s  profile  C_max  margin  bytes/slot  absorbed  step  held  waits  first loss  "
                         "by wait: lowest fill, replaced bytes");
  int missing = 0, replaced_at_limit = 0;
  std::string limit_detail;
  for (size_t r = 0; r < rows.size(); ++r) {
    const Row& row = rows[r];
    uint32_t wait_low = 1u << 30, wait_high = 0, first_loss = 0;
    int64_t count = 0;
    std::string by_hold;
    std::vector<int> members;
    for (int s : services)
      if (row_of[s] == int(r)) members.push_back(s);
    std::sort(members.begin(), members.end(), [&](int x, int y) { return step_of[x] < step_of[y]; });
    for (int s : members) {
      const ServiceStats& st = sim.stats[s];
      count += held->released[s];
      if (st.underflow > 0 && !first_loss) first_loss = kWaitMax + hold_slots[s];
      by_hold += held->released[s] ? format("  %u: %d, %llu", kWaitMax + hold_slots[s], held->lowest[s],
                                            (unsigned long long)st.underflow)
                                   : format("  %u: -, %llu", kWaitMax + hold_slots[s],
                                            (unsigned long long)st.underflow);
      if (step_of[s] == 0) {
        missing += std::min(held->released[s], held->waited[s]) < (cut ? 5 : 15);
        replaced_at_limit += st.underflow > 0;
        if (st.underflow > 0)
          limit_detail += format(" [%.3f Mb/s: %llu bytes]", row.rate * 1e-6, (unsigned long long)st.underflow);
      }
      wait_low = std::min<uint32_t>(wait_low, uint32_t(st.wait_max));
      wait_high = std::max<uint32_t>(wait_high, uint32_t(st.wait_max));
    }
    result.lines.push_back(format("%9.3f  %7d  %5d  %6d  %10.4f  %8d  %4d  %4lld  %u to %u  %s %s", row.rate * 1e-6,
                                  row.profile, row.margin.count_max, row.margin.margin, row.margin.per_slot,
                                  row.margin.absorbed, row.step, (long long)count, wait_low, wait_high,
                                  first_loss ? std::to_string(first_loss).c_str() : "none", by_hold.c_str()));
  }
  add_check(result, "held containers waited their hold and were sampled", missing == 0,
            format("%d rows short of held releases", missing));
  add_check(result, "no replaced byte at DMAX plus the absorbed wait, setpoint at the band edge",
            replaced_at_limit == 0, format("%d rates with replaced bytes%s", replaced_at_limit, limit_detail.c_str()));
  Totals t = totals_of(sim, services);
  add_check(result, "overflow", t.overflow == 0, format("%lld", (long long)t.overflow));
  add_check(result, "event fills agree with the model", sim.fill_mismatches == 0,
            format("%lld mismatches", (long long)sim.fill_mismatches));
  write_csv(out + "/late-waits" + (cut ? "-short" : "") + ".csv", sim);
  return result;
}

// HOLDOVER
namespace {

struct HoldoverPart {
  Scenario scenario;
  int64_t outage_from = 0, outage_to = 0, settle_bound = 0;
  double hold_error_max = 0;
  int hold_error_service = -1;
  int locked_at_loss = 0, held_at_loss = 0;
  int held_clean = 0, held_kept = 0;        // F = clamp(F_nom + I>>>8), and unchanged to the end of the outage
  std::vector<uint32_t> held_freq;
  std::vector<int> first_after;   // first action after relock
  std::vector<int64_t> relock_frame;
};

void holdover_hooks(HoldoverPart& part, std::function<void(Simulation&, int64_t)> extra) {
  part.first_after.assign(kServices, -1);
  part.held_freq.assign(kServices, 0);
  part.relock_frame.assign(kServices, -1);
  HoldoverPart* p = &part;
  part.scenario.before_frame = [p, extra](Simulation& sim, int64_t k) {
    if (extra) extra(sim, k);
    if (k == p->outage_from) {
      for (int s = 0; s < kServices; ++s) p->locked_at_loss += sim.stats[s].used && sim.locked(s);
    }
    if (k == p->outage_from + 8) {
      for (int s = 0; s < kServices; ++s) {
        const ServiceStats& st = sim.stats[s];
        if (!st.used) continue;
        p->held_at_loss += sim.converter().state(s) == State::Holdover;
        p->held_freq[s] = sim.converter().freq(s);
        p->held_clean += sim.converter().state(s) == State::Holdover &&
                         sim.converter().freq(s) == holdover_freq(st.fnom, sim.converter().integral(s));
        double error = std::fabs((fnom_to_bytes(sim.converter().freq(s)) / st.true_bytes - 1.0) * 1e6);
        if (error > p->hold_error_max) p->hold_error_max = error, p->hold_error_service = s;
      }
    }
    if (k == p->outage_to) {
      for (int s = 0; s < kServices; ++s)
        p->held_kept += sim.stats[s].used && sim.converter().freq(s) == p->held_freq[s];
      sim.log_actions = true;
      for (int s = 0; s < kServices; ++s) {
        sim.restart_settle(s);
        sim.actions_after[s].clear();
      }
    }
    if (k > p->outage_to) {
      for (int s = 0; s < kServices; ++s)
        if (p->first_after[s] < 0 && !sim.actions_after[s].empty()) {
          p->first_after[s] = int(sim.actions_after[s].front());
          p->relock_frame[s] = k;
        }
    }
  };
}

void holdover_checks(CaseResult& result, const std::string& label, const HoldoverPart& part, Simulation& sim) {
  std::vector<int> services = used_services(sim);
  int not_recentered = 0;
  int64_t first_arrival = -1;
  for (int s : services) {
    if (part.first_after[s] != int(Action::Recenter)) ++not_recentered;
    first_arrival = std::max(first_arrival, part.relock_frame[s]);
  }
  Totals t = totals_of(sim, services);
  result.lines.push_back(format("%s: %zu services, outage frames %lld to %lld (%.2f s), F in holdover against the "
                                "source: largest %.2f ppm (service %d)",
                                label.c_str(), services.size(), (long long)part.outage_from,
                                (long long)part.outage_to, double(part.outage_to - part.outage_from) * 2e-6,
                                part.hold_error_max, part.hold_error_service));
  common_lines(sim, services, result.lines);
  add_check(result, label + " every locked service in holdover 8 frames after the lock loss",
            part.locked_at_loss > 0 && part.held_at_loss == part.locked_at_loss,
            format("%d of %d", part.held_at_loss, part.locked_at_loss));
  add_check(result, label + " held F is clamp(F_nom + I>>>8) and stays to the end of the outage",
            part.held_clean == part.locked_at_loss && part.held_kept == part.locked_at_loss,
            format("%d and %d of %d", part.held_clean, part.held_kept, part.locked_at_loss));
  add_check(result, label + " first container after holdover re-centers", not_recentered == 0,
            format("%d services without a re-center first, last first arrival frame %lld", not_recentered,
                   (long long)first_arrival));
  add_check(result, label + " every service relocks by frame " + std::to_string(part.settle_bound),
            t.not_settled == 0 && t.settle_max <= part.settle_bound,
            format("latest settle %lld (relock at %lld)", (long long)t.settle_max, (long long)part.outage_to));
  add_check(result, label + " fill within 16 bytes in steady state", t.worst <= 16,
            format("worst %d, %lld beyond", t.worst, (long long)t.over16));
  add_check(result, label + " overflow", t.overflow == 0, format("%lld", (long long)t.overflow));
  add_check(result, label + " underflow", t.underflow == 0, format("%llu bytes", (unsigned long long)t.underflow));
  int active = 0;
  for (int s : services) active += sim.converter().state(s) == State::Active;
  add_check(result, label + " every service active at the end", active == int(services.size()),
            format("%d of %zu", active, services.size()));
}

}  // namespace

CaseResult run_holdover(bool cut, const std::string& out) {
  CaseResult result;
  result.name = "holdover";

  // Part A: every service, timestamps crossing 2^31 and 2^32, long outage.
  {
    Random random(31);
    Mix mix = full_mix(random);
    HoldoverPart part;
    Scenario& scenario = part.scenario;
    scenario.config = base_config();
    scenario.config.share = mix.share;
    scenario.sources = sources_of(mix, random, 1000.0);
    scenario.ingress_ppm = 100.0;
    scenario.frames = cut ? 240000 : 1400000;
    part.outage_from = cut ? 80000 : 600000;
    part.outage_to = cut ? 180000 : 1100000;
    part.settle_bound = part.outage_to + (cut ? 30000 : 100000);
    scenario.outages = {{part.outage_from, part.outage_to}};
    scenario.steady = {{cut ? 40000 : 500000, part.outage_from}, {part.settle_bound, scenario.frames}};
    for (SourceSetup& s : scenario.sources) {
      double period = period_ns(s.rate_bps, s.offset_ppm);
      double wrap_ns = random.uniform() * double(scenario.frames) * kFrameNs;
      uint32_t containers = uint32_t(std::llround((wrap_ns - s.first_ns) / period));
      uint32_t base = (s.service & 1) ? 0u : 0x80000000u;
      s.ts0 = base - containers * uint32_t(kContainerBytes);
    }
    holdover_hooks(part, nullptr);
    Simulation sim(scenario);
    sim.run();
    holdover_checks(result, "A", part, sim);
    write_csv(out + "/holdover-a" + (cut ? "-short" : "") + ".csv", sim);
  }

  // Part B: a 50 Mb/s service whose held F is fast against its source.
  {
    const double fast_ppm = cut ? 10.0 : 1.0;
    HoldoverPart part;
    Scenario& scenario = part.scenario;
    scenario.config = base_config();
    scenario.ingress_ppm = -100.0;
    part.outage_from = cut ? 100000 : 400000;
    part.outage_to = part.outage_from + (cut ? 1510000 : 15100000);
    part.settle_bound = part.outage_to + 30000;
    scenario.frames = part.settle_bound + 100000;
    scenario.outages = {{part.outage_from, part.outage_to}};
    scenario.steady = {{cut ? 40000 : 300000, part.outage_from}, {part.settle_bound, scenario.frames}};
    scenario.sources = {{0, 50e6, 37.0, 0xFFF00000u, 1500.0, 0x50505050u},
                        {1, 1.5e6, -80.0, 0x7FF00000u, 2500.0, 0x15151515u}};
    double hold_bytes = 0, source_bytes = 0;
    holdover_hooks(part, [&, fast_ppm](Simulation& sim, int64_t k) {
      if (k == part.outage_from + 6) {
        hold_bytes = fnom_to_bytes(sim.converter().freq(0));
        source_bytes = hold_bytes / (1.0 + fast_ppm * 1e-6);
        sim.set_source_rate(0, source_bytes);
      }
    });
    Simulation sim(scenario);
    sim.run();
    double slip = (hold_bytes - source_bytes) * double(part.outage_to - part.outage_from - 6);
    result.lines.push_back(format("B: held F %.9f bytes per frame, source %.9f (F fast by %.3f ppm), slip over the "
                                  "outage %.1f bytes",
                                  hold_bytes, source_bytes, (hold_bytes / source_bytes - 1.0) * 1e6, slip));
    holdover_checks(result, "B", part, sim);
    write_csv(out + "/holdover-b" + (cut ? "-short" : "") + ".csv", sim);
  }
  return result;
}

// ADMISSION
namespace {

struct AdmissionRun {
  int64_t overruns = 0;
  int64_t over_share = 0;
  int64_t defer_frames = 0;
  int64_t room = 0;
  double load_bytes = 0;
  size_t services = 0;
  Totals totals;
};

AdmissionRun admission_run(int margin, int64_t frames, uint64_t seed, const std::string& csv) {
  Random random(seed);
  Mix mix;
  mix.share = {33, 0, 0, 0};

  // group 0 only: a quarter of the services just above a whole byte per frame, the rest drawn
  uint64_t limit = group_limit(mix.share[0], margin);
  mix.rate[0] = 50e6;
  mix.rate[1] = 1.5e6;
  for (int i = 96; i < kGroupServices; ++i)
    mix.rate[i] = (1.0 + double(i % 3) + 0.002 + 0.01 * random.uniform()) * 4e6;
  for (int i = 0; i < kGroupServices; ++i) {
    mix.fixed[i] = i < 2 || i >= 96;
    mix.offset[i] = 100.0;
  }
  double fixed_rate = 0;
  for (int i = 0; i < kGroupServices; ++i) fixed_rate += mix.rate[i];
  double target = double(limit) / double(1u << 28) / rate_to_bytes(1.0) / (1.0 + 1.0 / 4096.0);
  std::vector<double> drawn = draw_rates(random, 94, target - fixed_rate - 3e6);
  for (int i = 2; i < 96; ++i) mix.rate[i] = drawn[i - 2];
  fill_group(mix, random, 0, limit, {0});

  Scenario scenario;
  scenario.name = "admission";
  scenario.config = base_config();
  scenario.config.share = mix.share;
  scenario.sources = sources_of(mix, random, 1000.0);
  scenario.ingress_ppm = -100.0;
  scenario.frames = frames;
  scenario.steady = {{std::min<int64_t>(100000, frames / 4), frames}};

  AdmissionRun run;
  run.room = int64_t(group_limit(mix.share[0], 0)) - int64_t(group_load(mix, 0));
  run.load_bytes = double(group_load(mix, 0)) / double(1u << 28);
  int64_t* defer_frames = &run.defer_frames;
  scenario.after_step = [defer_frames](Simulation& sim, int64_t) {
    *defer_frames += sim.converter().group_payload_bytes(0) == 8 * sim.converter().share(0);
  };
  Simulation sim(scenario);
  sim.run();
  run.overruns = int64_t(sim.converter().segment_overruns(0));
  run.over_share = sim.over_share[0];
  run.services = used_services(sim).size();
  run.totals = totals_of(sim, used_services(sim));
  if (!csv.empty()) write_csv(csv, sim);
  return run;
}

}  // namespace

namespace {

// Rules of the command admission on a table of its own
void admission_rules(CaseResult& result) {
  auto command = [](EventKind kind, int service, uint32_t fnom, uint32_t frame) {
    Event e;
    e.kind = kind;
    e.service = service;
    e.fnom = fnom;
    e.frame = frame;
    return e;
  };
  auto group_load = [](const Admission& table, int g) {
    uint64_t load = 0;
    for (int i = 0; i < kGroupServices; ++i)
      if (table.in_use(g * kGroupServices + i)) load += service_load(table.fnom(g * kGroupServices + i));
    return load;
  };
  auto name = [](Admit a) { return a == Admit::Admitted ? "admitted" : a == Admit::Refused ? "refused" : "invalid"; };
  const uint32_t top = 25u << 27;

  // group 1 filled to its limit by pending adds
  Admission table;
  bool all = true;
  for (int s = 128; s < 148; ++s) all = all && table.request(command(EventKind::Add, s, top, 512)) == Admit::Admitted;
  uint64_t limit = group_limit(33, kCarryMargin);
  Admit last = table.request(command(EventKind::Add, 148, fill_fnom(limit - 20 * service_load(top)), 512));
  Admit beyond = table.request(command(EventKind::Add, 149, 1u << 26, 512));
  add_check(result, "admission: pending adds count, the last add to the limit fits and the next is refused",
            all && last == Admit::Admitted && beyond == Admit::Refused,
            format("20 adds at 12.5 bytes %s, filler %s, 0.25 bytes %s", all ? "admitted" : "not all admitted",
                   name(last), name(beyond)));

  // a re-rate down frees nothing while pending
  table.advance(512);
  Admit rerate = table.request(command(EventKind::Rerate, 128, top - (2u << 28), 1024));
  Admit early = table.request(command(EventKind::Add, 149, 1u << 28, 1024));
  table.advance(1024);
  Admit later = table.request(command(EventKind::Add, 149, 1u << 28, 1536));
  add_check(result, "admission: the larger of the current and pending load",
            rerate == Admit::Admitted && early == Admit::Refused && later == Admit::Admitted,
            format("re-rate down %s, add while pending %s, add once in force %s", name(rerate), name(early),
                   name(later)));

  // payload words of a pending share decrease are not free yet
  table.advance(1536);
  Admit lower = table.request(command(EventKind::Share, 2, 32, 2048));
  Admit raise_early = table.request(command(EventKind::Share, 1, 34, 2048));
  table.advance(2048);
  Admit raise = table.request(command(EventKind::Share, 1, 34, 2560));
  add_check(result, "admission: the share sum takes the larger of the current and pending shares",
            lower == Admit::Admitted && raise_early == Admit::Refused && raise == Admit::Admitted,
            format("group 2 to 32 words %s, group 1 to 34 while pending %s, once in force %s", name(lower),
                   name(raise_early), name(raise)));

  // a pending share increase counts only once in force, a decrease at once
  uint64_t room = ((uint64_t(8) * 34) << 28) - (uint64_t(kCarryMargin) << 28) - group_load(table, 1);
  uint32_t wide = fill_fnom(room);
  Admit wide_early = table.request(command(EventKind::Add, 150, wide, 2560));
  table.advance(2560);
  Admit wide_later = table.request(command(EventKind::Add, 150, wide, 3072));
  table.advance(3072);
  Admit narrow = table.request(command(EventKind::Share, 1, 33, 3584));
  add_check(result, "admission: the smaller of the current and pending share",
            wide_early == Admit::Refused && wide_later == Admit::Admitted && narrow == Admit::Refused,
            format("add for 34 words while the share is pending %s, once in force %s, share back to 33 %s",
                   name(wide_early), name(wide_later), name(narrow)));

  // invalid requests
  Admission fresh;
  std::vector<std::pair<std::string, Admit>> invalid = {
      {"F_nom 12.5 x 2^28 + 1", fresh.request(command(EventKind::Add, 1, top + 1, 512))},
      {"F_nom 2^26 - 1", fresh.request(command(EventKind::Add, 2, (1u << 26) - 1, 512))},
      {"re-rate of an idle service", fresh.request(command(EventKind::Rerate, 3, 1u << 28, 512))},
      {"share of 133 words", fresh.request(command(EventKind::Share, 0, 133, 512))}};
  Admit lowest = fresh.request(command(EventKind::Add, 4, 1u << 26, 512));
  fresh.advance(512);
  Admit rerate_top = fresh.request(command(EventKind::Rerate, 4, top, 1024));
  invalid.push_back({"second command for a service", fresh.request(command(EventKind::Delete, 4, 0, 1024))});
  fresh.advance(1024);
  invalid.push_back({"add of a service in use", fresh.request(command(EventKind::Add, 4, 1u << 28, 1536))});
  int wrong = (lowest != Admit::Admitted) + (rerate_top != Admit::Admitted);
  std::string detail = format("F_nom 2^26 %s, re-rate to 12.5 x 2^28 %s", name(lowest), name(rerate_top));
  for (const auto& [what, status] : invalid) {
    wrong += status != Admit::Invalid;
    detail += format(", %s %s", what.c_str(), name(status));
  }
  add_check(result, "admission: invalid requests", wrong == 0, detail);
}

}  // namespace

CaseResult run_admission(bool cut, const std::string& out, int margin_override, bool sweep) {
  CaseResult result;
  result.name = "admission";
  admission_rules(result);
  const int64_t frames = cut ? 300000 : 5000000;
  const int margin = margin_override;
  AdmissionRun run = admission_run(margin, frames, 41, out + "/admission" + (cut ? "-short" : "") + ".csv");
  result.lines.push_back(format("group 0: %zu services at +100 ppm, load %.4f bytes per frame against a share of "
                                "33 words (264 bytes), margin %d bytes, room left %.6f bytes",
                                run.services, run.load_bytes, margin, double(run.room) / double(1u << 28)));
  result.lines.push_back(format("frames %lld, frames with the segment exactly full %lld, segment overruns %lld",
                                (long long)frames, (long long)run.defer_frames, (long long)run.overruns));
  result.lines.push_back(format("worst |fill - S| %d, overflow %lld, underflow %llu", run.totals.worst,
                                (long long)run.totals.overflow, (unsigned long long)run.totals.underflow));
  add_check(result, format("no segment overrun with M_carry = %d bytes", margin),
            run.overruns == 0 && run.over_share == 0,
            format("%lld overruns and %lld frames with counts above the share in %lld frames",
                   (long long)run.overruns, (long long)run.over_share, (long long)frames));

  if (sweep) {
    int smallest = margin;
    for (int m = margin - 1; m >= -2; --m) {
      AdmissionRun other = admission_run(m, frames / 2, 41, "");
      result.lines.push_back(format("margin %d bytes: load %.4f bytes per frame, %lld frames, overruns %lld, frames "
                                    "above the share %lld, frames exactly full %lld",
                                    m, other.load_bytes, (long long)(frames / 2), (long long)other.overruns,
                                    (long long)other.over_share, (long long)other.defer_frames));
      if (other.overruns == 0 && other.over_share == 0 && smallest == m + 1) smallest = m;
    }
    result.lines.push_back(format("smallest margin without an overrun in this set: %d bytes", smallest));
  }
  return result;
}

CaseResult run_admission(bool cut, const std::string& out) { return run_admission(cut, out, kCarryMargin, !cut); }

// RECENTER
CaseResult run_recenter(bool cut, const std::string& out) {
  CaseResult result;
  result.name = "recenter";
  const int target = 130;
  const uint32_t old_seed = 0x0BAD0BADu, new_seed = 0x5EED5EEDu;
  const int64_t delete_at = 512 * (cut ? 40 : 100);
  const int64_t add_at = delete_at + 512 * 8;

  Scenario scenario;
  scenario.name = "recenter";
  scenario.config = base_config();
  scenario.config.share = {0, 40, 0, 0};
  scenario.ingress_ppm = 100.0;
  scenario.frames = add_at + (cut ? 40000 : 200000);
  scenario.steady = {{delete_at / 2, scenario.frames}};
  Random random(51);
  const double rates[6] = {25e6, 50e6, 1.5e6, 10e6, 34.368e6, 2.048e6};
  for (int k = 0; k < 6; ++k) {
    SourceSetup s;
    s.service = 128 + k;
    s.rate_bps = rates[k];
    s.offset_ppm = -100.0 + 40.0 * k;
    s.ts0 = uint32_t(random.next()) & ~7u;
    s.first_ns = 1000.0 + random.uniform() * period_ns(s.rate_bps, s.offset_ppm);
    s.seed = 128 + k == target ? old_seed : uint32_t(random.next());
    scenario.sources.push_back(s);
  }

  struct Watch {
    uint32_t old_end = 0;
    bool recentered = false;
    uint32_t recenter_ts = 0;
    int64_t replacement_checked = 0, replacement_bad = 0, former = 0, foreign = 0, while_deleted = 0;
    int64_t data_bytes = 0;
  };
  auto watch = std::make_shared<Watch>();
  scenario.before_frame = [=](Simulation& sim, int64_t k) {
    if (k == delete_at - 6) {
      Event e;
      e.frame = uint32_t(delete_at);
      e.kind = EventKind::Delete;
      e.service = target;
      sim.post(e);
    }
    if (k == delete_at - 1) {
      watch->old_end = sim.timestamper(target).accepted_end;
      sim.timestamper(target).state = State::Idle;
      sim.stop_source(target);
    }
    if (k == add_at - 6) {
      Event e;
      e.frame = uint32_t(add_at);
      e.kind = EventKind::Add;
      e.service = target;
      e.fnom = rate_to_fnom(10e6);
      e.profile = default_profile(e.fnom);
      e.seed = new_seed;
      sim.post(e);
    }
    if (k == add_at - 1) {
      Acceptance& a = sim.timestamper(target);
      a = Acceptance();
      a.state = State::Acquiring;
      SourceSetup s;
      s.service = target;
      s.rate_bps = 10e6;
      s.offset_ppm = 55.0;
      s.ts0 = watch->old_end - kContainerBytes;   // the same positions and laps as the former life
      s.first_ns = double(add_at) * kFrameNs + 700.0;
      s.seed = new_seed;
      sim.start_source(s);
      sim.restart_settle(target);
    }
  };
  scenario.after_step = [=](Simulation& sim, int64_t n) {
    Converter& c = sim.converter();
    for (const Release& r : c.releases())
      if (r.service == target && r.recenter && n > add_at && !watch->recentered) {
        watch->recentered = true;
        watch->recenter_ts = r.ts;
      }
    for (const SubSlot& record : c.subslots()) {
      if (record.service != target) continue;
      if (n >= delete_at && n < add_at) {
        watch->while_deleted += int64_t(record.bytes.size()) + 1;
        continue;
      }
      if (n < add_at) continue;
      uint32_t start = c.read_pos(target) - uint32_t(record.bytes.size());
      for (size_t k = 0; k < record.bytes.size(); ++k) {
        uint32_t p = start + uint32_t(k);
        uint8_t byte = record.bytes[k];
        uint8_t fresh = pattern(new_seed, p), former = pattern(old_seed, p);
        if (watch->recentered) {
          uint32_t read0 = watch->recenter_ts + kContainerBytes - uint32_t(sim.scenario.config.setpoint);
          if (int32_t(p - read0) >= 0 && int32_t(p - watch->recenter_ts) < 0) {
            ++watch->replacement_checked;
            watch->replacement_bad += byte != kReplaceByte;
          }
        }
        if (byte == former && former != fresh && former != kReplaceByte) ++watch->former;
        if (byte != kReplaceByte && byte != fresh) ++watch->foreign;
        if (byte != kReplaceByte) ++watch->data_bytes;
      }
    }
  };

  Simulation sim(scenario);
  sim.run();

  std::vector<int> others;
  for (int s : used_services(sim))
    if (s != target) others.push_back(s);
  Totals t = totals_of(sim, others);
  result.lines.push_back(format("service %d deleted at frame %lld and added at %lld with seed 0x%08X; former end "
                                "0x%08X, first container after the add at TS 0x%08X",
                                target, (long long)delete_at, (long long)add_at, new_seed, watch->old_end,
                                watch->recenter_ts));
  result.lines.push_back(format("positions R_s..TS-1 checked %lld, not replacement %lld; former-seed bytes %lld, "
                                "bytes neither replacement nor the new seed %lld, data bytes after the add %lld",
                                (long long)watch->replacement_checked, (long long)watch->replacement_bad,
                                (long long)watch->former, (long long)watch->foreign, (long long)watch->data_bytes));
  result.lines.push_back(format("other services of the group: worst |fill - S| %d, overflow %lld, underflow %llu",
                                t.worst, (long long)t.overflow, (unsigned long long)t.underflow));
  add_check(result, "re-centered after the add", watch->recentered, watch->recentered ? "yes" : "no re-center");
  add_check(result, "positions R_s to TS-1 are replacement bytes",
            watch->replacement_checked == int64_t(sim.scenario.config.setpoint) - kContainerBytes &&
                watch->replacement_bad == 0,
            format("%lld checked, %lld wrong", (long long)watch->replacement_checked, (long long)watch->replacement_bad));
  add_check(result, "no byte of the former seed", watch->former == 0 && watch->foreign == 0,
            format("%lld former, %lld foreign", (long long)watch->former, (long long)watch->foreign));
  add_check(result, "new data flows after the add", watch->data_bytes > 0,
            format("%lld bytes", (long long)watch->data_bytes));
  add_check(result, "nothing sent while deleted", watch->while_deleted == 0,
            format("%lld records", (long long)watch->while_deleted));
  add_check(result, "other services undisturbed", t.worst <= 16 && t.overflow == 0 && t.underflow == 0,
            format("worst %d", t.worst));
  const ServiceStats& st = sim.stats[target];
  add_check(result, "re-added service locks", st.first_release >= 0 && st.worst <= 16 &&
                                                  st.settle(st.last_out16) < scenario.frames - 10000,
            format("settle %lld, worst %d", (long long)st.settle(st.last_out16), st.worst));
  write_csv(out + "/recenter" + (cut ? "-short" : "") + ".csv", sim);
  return result;
}

// CHANGES
// Re-rates and share moves under full traffic, with single and double bit
// errors in store words of random services.
namespace {

struct Change {
  int64_t frame = 0;           // n0, the first frame of a multiframe
  EventKind kind = EventKind::Rerate;
  int target = 0;              // service, or group for a share
  double rate = 0;             // re-rate, b/s
  uint32_t words = 0;          // share
  double old_rate = 0;
  uint32_t old_words = 0;
  Admit admitted = Admit::Refused;
  bool before_right = false, after_right = false;
  int64_t settle_to = 0;       // end of the allowance of a re-rate
  int worst = 0;               // inside the allowance
  int64_t out16 = 0, last_out = -1, overflow = 0, recenters = 0;
  int64_t clamped = 0;         // frames with F at an edge of the clamp
  uint64_t underflow = 0;
};

struct InjectedWord {
  int service = 0;
  uint32_t position = 0;
  bool uncorrectable = false;
  int seen = 0, wrong = 0;
};

struct ChangeWatch {
  std::vector<Change> changes;
  std::vector<std::vector<std::pair<int64_t, int64_t>>> hit = std::vector<std::vector<std::pair<int64_t, int64_t>>>(kServices);
  std::vector<uint32_t> seed = std::vector<uint32_t>(kServices, 0);

  // services in scope: steady state and outside the allowance of their own re-rate
  std::vector<int> worst = std::vector<int>(kServices, 0);
  std::vector<int64_t> out16 = std::vector<int64_t>(kServices, 0), overflow = std::vector<int64_t>(kServices, 0);
  std::vector<int64_t> drops = std::vector<int64_t>(kServices, 0), recenters = std::vector<int64_t>(kServices, 0);
  std::vector<uint64_t> underflow = std::vector<uint64_t>(kServices, 0);
  std::vector<uint64_t> unwritten_seen = std::vector<uint64_t>(kServices, 0);
  std::vector<int64_t> overflow_seen = std::vector<int64_t>(kServices, 0), drops_seen = std::vector<int64_t>(kServices, 0);
  std::vector<int64_t> recenter_seen = std::vector<int64_t>(kServices, 0);
  int64_t overruns = 0;

  // store errors
  std::vector<InjectedWord> active, done;
  std::vector<bool> busy = std::vector<bool>(kServices, false);
  int64_t single = 0, corrected = 0, twice = 0, uncorrectable = 0, decode_wrong = 0;
  uint64_t injected_bytes = 0;

  bool in_hit(int s, int64_t frame) const {
    for (const auto& [from, to] : hit[s])
      if (frame >= from && frame < to) return true;
    return false;
  }
};

void flip(StoreWord& word, uint8_t& check, int bit) {
  if (bit < 64)
    word.data ^= uint64_t(1) << bit;
  else if (bit < 73)
    word.tag = uint16_t(word.tag ^ (1u << (bit - 64)));
  else
    check = uint8_t(check ^ (1u << (bit - 73)));
}

// Puts one or two bad bits into a word of the service that is written and
// not yet sent, and decodes it as the store's read would.
void inject(ChangeWatch& watch, Simulation& sim, Random& random, int s, bool uncorrectable) {
  const Converter& c = sim.converter();
  uint32_t first = (c.read_pos(s) + 7u) & ~7u;
  int32_t room = int32_t(c.write_pos(s) - first);
  if (room < 8) return;
  InjectedWord word;
  word.service = s;
  word.position = first + 8u * uint32_t(random.next() % uint64_t(room / 8));
  word.uncorrectable = uncorrectable;

  StoreWord stored;
  for (int b = 0; b < 8; ++b) stored.data |= uint64_t(pattern(watch.seed[s], word.position + uint32_t(b))) << (8 * b);
  stored.tag = uint16_t((uint32_t(c.epoch(s)) << 5) | ((word.position >> 8) & 31));
  uint8_t check = secded_encode(stored);
  StoreWord bad = stored;
  uint8_t bad_check = check;
  int one = int(random.next() % 81), two = one;
  while (two == one) two = int(random.next() % 81);
  flip(bad, bad_check, one);
  if (uncorrectable) flip(bad, bad_check, two);
  Secded status = secded_decode(bad, bad_check);
  if (uncorrectable) {
    ++watch.twice;
    watch.uncorrectable += status == Secded::Uncorrectable;
    watch.decode_wrong += status != Secded::Uncorrectable;
  } else {
    ++watch.single;
    bool right = status == Secded::Corrected && bad.data == stored.data && bad.tag == stored.tag;
    watch.corrected += right;
    watch.decode_wrong += !right;
  }
  watch.busy[s] = true;
  watch.active.push_back(word);
}

// An uncorrectable word is reported for every frame that may pack a byte of it.
void post_replaces(ChangeWatch& watch, Simulation& sim, int64_t k) {
  for (const InjectedWord& word : watch.active) {
    if (!word.uncorrectable || int32_t(sim.converter().read_pos(word.service) - (word.position + 8)) >= 0) continue;
    Event e;
    e.frame = uint32_t(k + 1);
    e.kind = EventKind::Replace;
    e.service = word.service;
    e.position = word.position;
    sim.post(e);
  }
}

void watch_changes(ChangeWatch& watch, Simulation& sim, int64_t n) {
  const Converter& c = sim.converter();
  const int setpoint = c.setpoint();

  // commands in force from their frame
  for (Change& change : watch.changes) {
    bool share = change.kind == EventKind::Share;
    uint32_t want_before = share ? change.old_words : base_count(rate_to_fnom(change.old_rate));
    uint32_t want_after = share ? change.words : base_count(rate_to_fnom(change.rate));
    uint32_t now = share ? c.share(change.target) : c.base(change.target);
    if (n == change.frame - 1) change.before_right = now == want_before;
    if (n == change.frame) change.after_right = now == want_after;
  }

  for (Change& change : watch.changes) {
    if (change.kind != EventKind::Rerate || n < change.frame || n >= change.settle_to) continue;
    uint32_t fnom = rate_to_fnom(change.rate), freq = c.freq(change.target);
    change.clamped += freq == fnom - (fnom >> 9) || freq == fnom + (fnom >> 9);
  }

  // bytes of the words with bad bits
  std::vector<uint64_t> injected(kServices, 0);
  for (InjectedWord& word : watch.active) {
    for (const SubSlot& record : c.subslots()) {
      if (record.service != word.service) continue;
      uint32_t start = c.read_pos(word.service) - record.count;
      for (size_t b = 0; b < record.bytes.size(); ++b) {
        uint32_t p = start + uint32_t(b);
        if (uint32_t(p - word.position) >= 8u) continue;
        ++word.seen;
        uint8_t want = word.uncorrectable ? kReplaceByte : pattern(watch.seed[word.service], p);
        word.wrong += record.bytes[b] != want;
        if (word.uncorrectable) ++injected[word.service];
      }
    }
  }
  for (size_t w = 0; w < watch.active.size();) {
    InjectedWord& word = watch.active[w];
    if (int32_t(c.read_pos(word.service) - (word.position + 8)) < 0) {
      ++w;
      continue;
    }
    watch.busy[word.service] = false;
    watch.done.push_back(word);
    watch.active.erase(watch.active.begin() + long(w));
  }
  for (uint64_t bytes : injected) watch.injected_bytes += bytes;

  // fill and page of every service, inside and outside the allowances
  for (const Release& r : c.releases()) {
    if (!r.sample || r.recenter) continue;
    int excursion = std::abs(r.fill - setpoint);
    for (Change& change : watch.changes) {
      if (change.kind != EventKind::Rerate || change.target != r.service) continue;
      if (n - 1 < change.frame || n - 1 >= change.settle_to) continue;
      change.worst = std::max(change.worst, excursion);
      if (excursion > 16) ++change.out16, change.last_out = n - 1;
    }
    if (!sim.steady(n - 1) || watch.in_hit(r.service, n - 1)) continue;
    watch.worst[r.service] = std::max(watch.worst[r.service], excursion);
    watch.out16[r.service] += excursion > 16;
  }
  for (int s = 0; s < kServices; ++s) {
    const ServiceStats& st = sim.stats[s];
    if (!st.used) continue;
    uint64_t unwritten = c.unwritten_bytes(s);
    int64_t overflow = st.overflow_drops + st.overflow_physical;
    int64_t drops = st.overflow_drops + st.stale_drops;
    uint64_t lost = sim.locked(s) ? unwritten - watch.unwritten_seen[s] - std::min(injected[s], unwritten - watch.unwritten_seen[s]) : 0;
    if (sim.steady(n - 1) && !watch.in_hit(s, n - 1)) {
      watch.underflow[s] += lost;
      watch.overflow[s] += overflow - watch.overflow_seen[s];
      watch.drops[s] += drops - watch.drops_seen[s];
      watch.recenters[s] += st.recenters - watch.recenter_seen[s];
    }
    for (Change& change : watch.changes) {
      if (change.kind != EventKind::Rerate || change.target != s) continue;
      if (n - 1 < change.frame || n - 1 >= change.settle_to) continue;
      change.underflow += lost;
      change.overflow += overflow - watch.overflow_seen[s];
      change.recenters += st.recenters - watch.recenter_seen[s];
    }
    watch.unwritten_seen[s] = unwritten;
    watch.overflow_seen[s] = overflow;
    watch.drops_seen[s] = drops;
    watch.recenter_seen[s] = st.recenters;
  }
  if (sim.steady(n))
    for (int g = 0; g < kGroups; ++g)
      watch.overruns += c.overrun(g) || c.group_payload_bytes(g) > 8 * c.share(g);
}

}  // namespace

CaseResult run_changes(bool cut, const std::string& out) {
  CaseResult result;
  result.name = "changes";
  Random random(71);
  Mix mix = full_mix(random);

  Scenario scenario;
  scenario.name = result.name;
  scenario.config = base_config();
  scenario.config.share = mix.share;
  scenario.sources = sources_of(mix, random, 1000.0);
  scenario.ingress_ppm = -100.0;
  scenario.ingress_phase_ns = random.uniform() * kFrameNs;
  scenario.frames = cut ? 150000 : 3000000;
  const int64_t steady_from = cut ? 50000 : 500000;
  scenario.steady = {{steady_from, scenario.frames}};
  const double single_rate = 0.02, double_rate = 0.002;   // per frame

  auto watch = std::make_shared<ChangeWatch>();
  for (const SourceSetup& setup : scenario.sources) watch->seed[setup.service] = setup.seed;

  // ADMISSION TABLE
  // Shares in force from frame 0, decreases first so that the sum stays
  // within 132 words, then every service.
  Admission table;
  bool setup_admitted = true;
  for (int pass = 0; pass < 2; ++pass) {
    for (int g = 0; g < kGroups; ++g) {
      if (pass == 0 ? mix.share[g] >= 33 : mix.share[g] <= 33) continue;
      Event e;
      e.kind = EventKind::Share;
      e.service = g;
      e.fnom = mix.share[g];
      setup_admitted = setup_admitted && table.request(e) == Admit::Admitted;
    }
    table.advance(0);
  }
  for (const SourceSetup& setup : scenario.sources) {
    Event e;
    e.kind = EventKind::Add;
    e.service = setup.service;
    e.fnom = rate_to_fnom(setup.rate_bps);
    setup_admitted = setup_admitted && table.request(e) == Admit::Admitted;
  }
  table.advance(0);

  // SCHEDULE
  // Group a gives a word to group b, whose slow service is then raised into
  // the room, and services of the other groups are re-rated down and up.
  auto pick = [&](int g, double low, double high) {
    for (int i = 0; i < kGroupServices; ++i) {
      int s = g * kGroupServices + i;
      if (mix.rate[s] >= low && mix.rate[s] <= high && mix.rate[s] != 50e6) return s;
    }
    throw std::runtime_error("no service to re-rate");
  };
  const int group_a = 2, group_b = 3;
  const int64_t mf = 512;
  std::vector<Change>& plan = watch->changes;
  auto share = [&](int64_t frame, int g, int delta) {
    Change change;
    change.frame = frame;
    change.kind = EventKind::Share;
    change.target = g;
    change.old_words = mix.share[g];
    mix.share[g] = uint32_t(int(mix.share[g]) + delta);
    change.words = mix.share[g];
    plan.push_back(change);
  };
  auto rerate = [&](int64_t frame, int s, double rate) {
    Change change;
    change.frame = frame;
    change.target = s;
    change.old_rate = mix.rate[s];
    change.rate = rate;
    mix.rate[s] = rate;
    plan.push_back(change);
  };
  const int raised = pick(group_b, 1.5e6, 3e6);
  const double raised_rate = mix.rate[raised];
  int big_down = -1;
  for (int i = 0; i < kGroupServices && big_down < 0; ++i)
    if (mix.rate[kGroupServices + i] == 50e6) big_down = kGroupServices + i;
  const int64_t base = cut ? 108 * mf : 1172 * mf;
  const int64_t step = cut ? 10 * mf : 195 * mf;
  share(base, group_a, +2);
  share(base + step, group_a, -1);
  share(base + step, group_b, +1);
  rerate(base + 2 * step, raised, 25e6);
  rerate(base + 3 * step, pick(0, 20e6, 45e6), std::round(mix.rate[pick(0, 20e6, 45e6)] / 2e3) * 1e3);
  rerate(base + 4 * step, big_down, cut ? 34.368e6 : 1.5e6);
  rerate(base + 5 * step, pick(group_a, 8e6, 12e6), std::round(mix.rate[pick(group_a, 8e6, 12e6)] * 1.1 / 1e3) * 1e3);
  if (!cut) {
    rerate(base + 8 * step, raised, raised_rate);
    share(base + 9 * step, group_b, -1);
    share(base + 10 * step, group_a, +1);
  }

  // Every command is taken two multiframes ahead of its frame. A re-rate up
  // is lowered in 5% steps until the table admits it.
  for (Change& change : plan) {
    table.advance(uint32_t(change.frame - 2 * mf));
    Event e;
    e.kind = change.kind;
    e.frame = uint32_t(change.frame);
    e.service = change.target;
    if (change.kind == EventKind::Share) {
      e.fnom = change.words;
      change.admitted = table.request(e);
      continue;
    }
    for (;;) {
      e.fnom = rate_to_fnom(change.rate);
      e.profile = default_profile(e.fnom);
      change.admitted = table.request(e);
      if (change.admitted == Admit::Admitted || change.rate <= change.old_rate) break;
      change.rate = std::max(change.old_rate, std::round(change.rate * 0.95 / 1e3) * 1e3);
    }
    int profile = default_profile(rate_to_fnom(change.rate));
    change.settle_to = change.frame + 4 * kInverseW[profile];
    watch->hit[change.target].push_back({change.frame, change.settle_to});
  }

  std::vector<double> offset(kServices, 0.0);
  for (const SourceSetup& setup : scenario.sources) offset[setup.service] = setup.offset_ppm;
  auto errors = std::make_shared<Random>(72);
  scenario.before_frame = [=](Simulation& sim, int64_t k) {
    for (const Change& change : watch->changes) {
      if (change.admitted != Admit::Admitted) continue;
      if (k == change.frame - 2 * mf) {
        Event e;
        e.frame = uint32_t(change.frame);
        e.kind = change.kind;
        e.service = change.target;
        e.fnom = change.kind == EventKind::Share ? change.words : rate_to_fnom(change.rate);
        e.profile = change.kind == EventKind::Share ? 0 : default_profile(e.fnom);
        sim.post(e);
      }
      // The source moves to its new rate at the start of frame n0. The figures
      // of the service move one step earlier, with the F of frame n0, and the
      // timeout of the new profile counts from there, because a slow service
      // raised to a short timeout would otherwise enter holdover at once.
      if (change.kind != EventKind::Rerate) continue;
      int s = change.target;
      double bytes = rate_to_bytes(change.rate) * (1.0 + offset[s] * 1e-6);
      if (k == change.frame - 1) {
        sim.restart_timeout(s, k);
        ServiceStats& st = sim.stats[s];
        st.rate_bps = change.rate;
        st.fnom = rate_to_fnom(change.rate);
        st.profile = default_profile(st.fnom);
        st.true_bytes = bytes;
      }
      if (k == change.frame) sim.change_source_rate(s, bytes, double(k) * kFrameNs);
    }
    if (sim.steady(k + 1)) {
      for (int kind = 0; kind < 2; ++kind) {
        if (errors->uniform() >= (kind ? double_rate : single_rate)) continue;
        int s = int(errors->next() % kServices);
        if (!sim.stats[s].used || !sim.locked(s) || watch->busy[s] || watch->in_hit(s, k)) continue;
        inject(*watch, sim, *errors, s, kind == 1);
      }
    }
    post_replaces(*watch, sim, k);
  };
  scenario.after_step = [watch](Simulation& sim, int64_t n) { watch_changes(*watch, sim, n); };

  Simulation sim(scenario);
  sim.run();
  std::vector<int> services = used_services(sim);
  result.lines.push_back(format("%zu services, shares at the start %u %u %u %u, frames %lld, steady state from frame "
                                "%lld, ingress at %+g ppm",
                                services.size(), scenario.config.share[0], scenario.config.share[1],
                                scenario.config.share[2], scenario.config.share[3], (long long)scenario.frames,
                                (long long)steady_from, scenario.ingress_ppm));
  common_lines(sim, services, result.lines);

  int refused = 0, frame_wrong = 0;
  for (const Change& change : plan) {
    refused += change.admitted != Admit::Admitted;
    frame_wrong += !change.before_right || !change.after_right;
    if (change.kind == EventKind::Share) {
      result.lines.push_back(format("frame %lld: share of group %d from %u to %u words%s", (long long)change.frame,
                                    change.target, change.old_words, change.words,
                                    change.admitted == Admit::Admitted ? "" : " (refused)"));
      continue;
    }
    int64_t back = change.last_out < 0 ? 0 : change.last_out + 1 - change.frame;
    result.lines.push_back(format("frame %lld: re-rate of service %d (group %d) from %.3f to %.3f Mb/s%s; allowance "
                                  "to frame %lld: worst |fill - S| %d, %lld releases beyond 16, back in band after "
                                  "%lld frames, F at the clamp in %lld frames, underflow %llu bytes, overflow %lld, "
                                  "re-centers %lld",
                                  (long long)change.frame, change.target, change.target >> 7, change.old_rate * 1e-6,
                                  change.rate * 1e-6, change.admitted == Admit::Admitted ? "" : " (refused)",
                                  (long long)change.settle_to, change.worst, (long long)change.out16,
                                  (long long)back, (long long)change.clamped, (unsigned long long)change.underflow,
                                  (long long)change.overflow, (long long)change.recenters));
  }

  int worst = 0, worst_service = -1;
  int64_t out16 = 0, overflow = 0, drops = 0, recenters = 0;
  uint64_t underflow = 0;
  for (int s : services) {
    if (watch->worst[s] > worst) worst = watch->worst[s], worst_service = s;
    out16 += watch->out16[s];
    overflow += watch->overflow[s];
    drops += watch->drops[s];
    recenters += watch->recenters[s];
    underflow += watch->underflow[s];
  }
  int64_t seen_wrong = 0, incomplete = 0, double_done = 0;
  for (const InjectedWord& word : watch->done) {
    seen_wrong += word.wrong;
    incomplete += word.seen != 8;
    double_done += word.uncorrectable;
  }
  result.lines.push_back(format("store errors: %lld single-bit (%lld corrected), %lld double-bit (%lld uncorrectable), "
                                "%zu words sent, %lld of them not whole, %llu bytes replaced for them",
                                (long long)watch->single, (long long)watch->corrected, (long long)watch->twice,
                                (long long)watch->uncorrectable, watch->done.size(), (long long)incomplete,
                                (unsigned long long)watch->injected_bytes));

  add_check(result, "services added and every command admitted by the admission table",
            setup_admitted && refused == 0, format("%d refused", refused));
  add_check(result, "every command in force from its frame n0 and not before", frame_wrong == 0,
            format("%d of %zu wrong", frame_wrong, plan.size()));
  add_check(result, "fill within 16 bytes in steady state, outside the re-rate allowances", worst <= 16,
            format("worst %d bytes (service %d), %lld releases beyond", worst, worst_service, (long long)out16));
  add_check(result, "overflow", overflow == 0, format("%lld", (long long)overflow));
  add_check(result, "underflow besides the uncorrectable words", underflow == 0,
            format("%llu bytes", (unsigned long long)underflow));
  add_check(result, "no drop or re-center in steady state", drops == 0 && recenters == 0,
            format("%lld drops, %lld re-centers", (long long)drops, (long long)recenters));
  int64_t holdovers = 0;
  for (int s : services) holdovers += sim.stats[s].holdovers;
  add_check(result, "no holdover", holdovers == 0, format("%lld", (long long)holdovers));
  add_check(result, "no segment overrun", watch->overruns == 0, format("%lld frames", (long long)watch->overruns));
  add_check(result, "every word sent whole, single-bit errors unchanged and double-bit errors replaced",
            seen_wrong == 0 && incomplete == 0,
            format("%lld wrong bytes, %lld words not sent whole", (long long)seen_wrong, (long long)incomplete));
  add_check(result, "single-bit errors corrected", watch->single > 0 && watch->corrected == watch->single,
            format("%lld of %lld", (long long)watch->corrected, (long long)watch->single));
  add_check(result, "double-bit errors counted and exactly the word's bytes replaced",
            watch->twice > 0 && watch->uncorrectable == watch->twice && double_done > 0,
            format("%lld of %lld uncorrectable, %lld words sent, %llu bytes replaced", (long long)watch->uncorrectable,
                   (long long)watch->twice, (long long)double_done, (unsigned long long)watch->injected_bytes));
  add_check(result, "event fills agree with the model", sim.fill_mismatches == 0,
            format("%lld mismatches", (long long)sim.fill_mismatches));
  write_csv(out + "/changes" + (cut ? "-short" : "") + ".csv", sim);
  return result;
}

// FAULTS
// A lost container, a burst of wait-word CRC errors, a setpoint change, a
// loop reset and a core reset on six services of group 1.
// Settling of F_nom + I>>>8 after a loop reset, per profile: frames after
// the reset from which it stays within kSettlePpm of the source.
constexpr double kSettlePpm = 20.0;
constexpr int64_t kSettleFrames[8] = {170000, 120000, 85000, 65000, 55000, 45000, 40000, 35000};

CaseResult run_faults(bool cut, const std::string& out) {
  CaseResult result;
  result.name = "faults";
  const int target = 128;
  const int64_t setpoint_from = 20000;
  const int new_setpoint = 160;
  const int64_t lose_from = 30000;
  const Window bad_wait{40000, 40200};
  const int64_t fill_from = 70000;
  const int64_t loop_begin = 90000, loop_end = 90006;
  const int64_t core_begin = 120000, core_end = 120003;
  const int64_t first_valid = core_end + (kStoreClearCycles + kFrameCore - 1) / kFrameCore;
  const int64_t relock = first_valid + 30000;

  Scenario scenario;
  scenario.name = "faults";
  scenario.config = base_config();
  scenario.config.share = {0, 40, 0, 0};
  scenario.ingress_ppm = 100.0;
  scenario.frames = cut ? 200000 : 400000;
  scenario.steady = {{15000, loop_begin}, {relock, scenario.frames}};
  scenario.bad_wait_words = {bad_wait};
  scenario.resets = {{Domain::Loop, loop_begin, loop_end}, {Domain::Core, core_begin, core_end}};
  scenario.setpoints = {{setpoint_from, new_setpoint}};
  Random random(61);
  const double rates[6] = {50e6, 25e6, 10e6, 1.5e6, 34.368e6, 2.048e6};
  for (int k = 0; k < 6; ++k) {
    SourceSetup setup;
    setup.service = target + k;
    setup.rate_bps = rates[k];
    setup.offset_ppm = -100.0 + 40.0 * k;
    setup.ts0 = uint32_t(random.next()) & ~7u;
    setup.first_ns = 1000.0 + random.uniform() * period_ns(setup.rate_bps, setup.offset_ppm);
    setup.seed = uint32_t(random.next());
    scenario.sources.push_back(setup);
  }
  const uint32_t target_seed = scenario.sources[0].seed;

  struct Watch {
    int64_t frame = 0;
    bool lost = false;
    uint32_t lost_ts = 0;
    uint64_t lost_replaced = 0, replaced_last = 0;
    int64_t lost_outside = 0;
    std::array<std::array<int32_t, 8>, kServices> integral{};   // after the last eight steps
    std::array<std::vector<int64_t>, kServices> sampled;          // core frames of sampled releases
    std::map<int64_t, std::vector<std::pair<int, int64_t>>> integral_due;
    int64_t no_sample = 0, integral_checked = 0, integral_moved = 0;
    int setpoint_before = 0, setpoint_after = 0;
    std::array<double, kServices> fill_sum{};
    std::array<int64_t, kServices> fill_count{};
    int64_t zero_records = 0, zero_wrong = 0, loop_state_wrong = 0;
    bool counts_back = false;
    int worst_after_loop = 0;
    int64_t invalid_frames = 0, invalid_wrong = 0;
    bool valid_before = false;
    int64_t valid_records = -1;
    int acquiring = 0, epoch_zero = 0;
    std::array<int64_t, kServices> recenter_frame{};
    std::array<uint32_t, kServices> recenter_ts{};
    std::array<int64_t, kServices> gap{};
    int64_t recenter_fill_wrong = 0, before_recenter_bytes = 0, before_recenter_bad = 0, gap_bad = 0;
    std::array<int64_t, kServices> settle_last_out{};
    std::array<double, kServices> settle_error{};
  };
  auto watch = std::make_shared<Watch>();
  watch->recenter_frame.fill(-1);

  scenario.lose = [watch, target, lose_from](int s, uint32_t ts) {
    if (s != target || watch->lost || watch->frame < lose_from) return false;
    watch->lost = true;
    watch->lost_ts = ts;
    return true;
  };
  scenario.before_frame = [=](Simulation& sim, int64_t k) {
    watch->frame = k;
    if (k == core_begin - 1) {
      sim.log_actions = true;
      for (auto& list : sim.actions_after) list.clear();
    }
  };
  scenario.after_step = [=](Simulation& sim, int64_t n) {
    Converter& c = sim.converter();
    const int setpoint = c.setpoint();
    if (n == setpoint_from - 1) watch->setpoint_before = setpoint;
    if (n == setpoint_from) watch->setpoint_after = setpoint;

    // A release without a sample in core frame m must leave I alone in loop
    // frames m to m+2, which steps m+3 to m+5 take, unless a sampled release
    // of m-1 to m+1 moves it.
    for (const Release& r : c.releases())
      if (r.sample) watch->sampled[r.service].push_back(n - 1);
    auto due = watch->integral_due.find(n);
    if (due != watch->integral_due.end()) {
      for (const auto& [s, m] : due->second) {
        bool other = false;
        for (int64_t frame : watch->sampled[s]) other = other || (frame >= m - 1 && frame <= m + 1);
        if (other) continue;
        ++watch->integral_checked;
        watch->integral_moved += c.integral(s) != watch->integral[s][(m + 2) & 7];
      }
      watch->integral_due.erase(due);
    }
    for (const Release& r : c.releases()) {
      if (!r.sample) {
        ++watch->no_sample;
        watch->integral_due[n + 4].push_back({r.service, n - 1});
        continue;
      }
      if (r.recenter) continue;
      if (n >= fill_from && n < loop_begin) {
        watch->fill_sum[r.service] += r.fill - setpoint;
        ++watch->fill_count[r.service];
      }
      if (n >= loop_end && n < core_begin) watch->worst_after_loop = std::max(watch->worst_after_loop, std::abs(r.fill - setpoint));
    }

    // lost container
    if (n >= lose_from && n < loop_begin) {
      watch->lost_replaced += c.replaced_bytes(target) - watch->replaced_last;
      for (const SubSlot& record : c.subslots()) {
        if (record.service != target) continue;
        uint32_t start = c.read_pos(target) - record.count;
        for (size_t k = 0; k < record.bytes.size(); ++k) {
          uint32_t p = start + uint32_t(k);
          if (record.bytes[k] == pattern(target_seed, p)) continue;
          if (record.bytes[k] != kReplaceByte || uint32_t(p - watch->lost_ts) >= uint32_t(kContainerBytes))
            ++watch->lost_outside;
        }
      }
    }
    watch->replaced_last = c.replaced_bytes(target);

    // loop reset
    if (n >= loop_begin && n < loop_end) {
      for (const SubSlot& record : c.subslots()) {
        uint32_t base = c.base(record.service);
        ++watch->zero_records;
        bool right = base > 0 ? record.code == 0 && record.count == base - 1 : record.code == 1 && record.count == 0;
        watch->zero_wrong += !right;
      }
      for (int s : used_services(sim))
        watch->loop_state_wrong += c.integral(s) != 0 || c.freq(s) != sim.stats[s].fnom;
    }
    if (n >= loop_end && n < loop_end + 4)
      for (const SubSlot& record : c.subslots())
        if (c.base(record.service) > 0 && record.code != 0) watch->counts_back = true;

    // core reset
    if (n == core_begin - 1) watch->valid_before = !c.frame_not_valid() && c.subslots().size() == 6;
    if (n >= core_begin && n < first_valid) {
      ++watch->invalid_frames;
      watch->invalid_wrong += !c.frame_not_valid() || !c.subslots().empty();
    }
    if (n == first_valid) watch->valid_records = c.frame_not_valid() ? -1 : int64_t(c.subslots().size());
    if (n == core_begin)
      for (int s : used_services(sim)) {
        watch->acquiring += c.state(s) == State::Acquiring;
        watch->epoch_zero += c.epoch(s) == 0;
      }
    if (n >= first_valid) {
      for (const Release& r : c.releases()) {
        if (!r.recenter || watch->recenter_frame[r.service] >= 0) continue;
        watch->recenter_frame[r.service] = n;
        watch->recenter_ts[r.service] = r.ts;
        watch->recenter_fill_wrong += r.fill != new_setpoint;
      }
      for (const SubSlot& record : c.subslots()) {
        int s = record.service;
        uint32_t start = c.read_pos(s) - record.count;
        uint32_t read0 = watch->recenter_ts[s] + kContainerBytes - uint32_t(new_setpoint);
        for (size_t k = 0; k < record.bytes.size(); ++k) {
          uint32_t p = start + uint32_t(k);
          if (watch->recenter_frame[s] < 0) {
            ++watch->before_recenter_bytes;
            watch->before_recenter_bad += record.bytes[k] != kReplaceByte;
          } else if (int32_t(p - read0) >= 0 && int32_t(p - watch->recenter_ts[s]) < 0) {
            ++watch->gap[s];
            watch->gap_bad += record.bytes[k] != kReplaceByte;
          }
        }
      }
    }

    for (int s : used_services(sim)) watch->integral[s][n & 7] = c.integral(s);

    // settling after the loop reset
    if (n >= loop_end)
      for (int s : used_services(sim)) {
        const ServiceStats& st = sim.stats[s];
        int32_t integral = c.integral(s);
        int64_t held = int64_t(st.fnom) + (integral >= 0 ? integral >> 8 : -((-int64_t(integral) + 255) >> 8));
        double error = double(held) * 1e6 / (st.true_bytes * double(1u << 28)) - 1e6;
        watch->settle_error[s] = error;
        if (std::fabs(error) > kSettlePpm) watch->settle_last_out[s] = n;
      }
  };

  Simulation sim(scenario);
  sim.run();
  std::vector<int> services = used_services(sim);
  Totals t = totals_of(sim, services);
  const ServiceStats& lost = sim.stats[target];

  int64_t unknown = 0, no_sample = 0;
  for (int s : services) unknown += sim.stats[s].unknown_waits, no_sample += sim.stats[s].no_sample_releases;
  double worst_mean = 0;
  int mean_services = 0;
  for (int s : services) {
    if (sim.stats[s].rate_bps < 8e6 || !watch->fill_count[s]) continue;
    ++mean_services;
    worst_mean = std::max(worst_mean, std::fabs(watch->fill_sum[s] / double(watch->fill_count[s])));
  }
  int recentered = 0, gaps_right = 0;
  for (int s : services) {
    recentered += !sim.actions_after[s].empty() && sim.actions_after[s].front() == Action::Recenter;
    gaps_right += watch->gap[s] == new_setpoint - kContainerBytes;
  }
  const int count = int(services.size());

  // The re-center after the core reset drops the phase error that pulls the
  // integral in, so the count restarts there. A service is judged only when
  // the run lasts past its settling time.
  int settle_checked = 0, settle_late = 0;
  std::string settle_detail, settle_skipped;
  for (int s : services) {
    const ServiceStats& st = sim.stats[s];
    const int64_t bound = kSettleFrames[st.profile];
    const int64_t from = std::max(loop_end, watch->recenter_frame[s]);
    const int64_t took = std::max<int64_t>(0, watch->settle_last_out[s] + 1 - from);
    if (watch->recenter_frame[s] < 0 || scenario.frames - from < bound + 1000) {
      settle_skipped += format(" %d (profile %d)", s, st.profile);
      continue;
    }
    ++settle_checked;
    settle_late += took > bound;
    settle_detail += format(" %d: %lld of %lld frames from %lld, %+.1f ppm at the end;", s, (long long)took,
                            (long long)bound, (long long)from, watch->settle_error[s]);
  }

  result.lines.push_back(format("%d services of group 1, frames %lld, steady state %lld to %lld and from %lld",
                                count, (long long)scenario.frames, 15000LL, (long long)loop_begin, (long long)relock));
  common_lines(sim, services, result.lines);
  result.lines.push_back(format("lost container TS 0x%08X of service %d, replaced bytes after it %llu",
                                watch->lost_ts, target, (unsigned long long)watch->lost_replaced));
  result.lines.push_back(format("wait words lost in ingress frames %lld to %lld: %lld containers, %lld releases "
                                "without a sample, I checked at %lld visits",
                                (long long)bad_wait.from, (long long)bad_wait.to - 1, (long long)unknown,
                                (long long)no_sample, (long long)watch->integral_checked));
  result.lines.push_back(format("setpoint %d from frame %lld; largest mean fill - S over frames %lld to %lld "
                                "(%d services of 8 Mb/s and above) %.2f bytes",
                                new_setpoint, (long long)setpoint_from, (long long)fill_from, (long long)loop_begin,
                                mean_services, worst_mean));
  result.lines.push_back(format("loop reset %lld to %lld: worst |fill - S| until the core reset %d bytes",
                                (long long)loop_begin, (long long)loop_end, watch->worst_after_loop));
  result.lines.push_back(format("core reset %lld to %lld: first valid frame %lld", (long long)core_begin,
                                (long long)core_end, (long long)first_valid));

  add_check(result, "lost container counted, its 120 bytes replaced",
            watch->lost && lost.lost == 1 && lost.hec_drops == 1 && watch->lost_replaced == 120 &&
                watch->lost_outside == 0 && lost.recenters == 2,
            format("lost %lld, HEC drops %lld, replaced %llu, wrong bytes %lld, re-centers %lld", (long long)lost.lost,
                   (long long)lost.hec_drops, (unsigned long long)watch->lost_replaced, (long long)watch->lost_outside,
                   (long long)lost.recenters));
  add_check(result, "every container without its wait word released without a sample",
            unknown > 0 && no_sample == unknown && watch->no_sample == unknown,
            format("%lld containers, %lld posted and %lld seen without a sample", (long long)unknown,
                   (long long)no_sample, (long long)watch->no_sample));
  add_check(result, "a release without a sample leaves the loop alone",
            watch->integral_checked > 0 && watch->integral_moved == 0,
            format("I moved at %lld of %lld visits", (long long)watch->integral_moved,
                   (long long)watch->integral_checked));
  add_check(result, "setpoint change in force from its frame and followed by the loop",
            watch->setpoint_before == kSetpointDefault && watch->setpoint_after == new_setpoint && mean_services == 4 &&
                worst_mean <= 1.5,
            format("S %d then %d, largest mean fill - S %.2f bytes", watch->setpoint_before, watch->setpoint_after,
                   worst_mean));
  add_check(result, "loop reset: code 0 (C = B - 1) in frames n_b to n_e - 1, counts again at n_e",
            watch->zero_records == count * (loop_end - loop_begin) && watch->zero_wrong == 0 && watch->counts_back,
            format("%lld records, %lld wrong, counts back %s", (long long)watch->zero_records,
                   (long long)watch->zero_wrong, watch->counts_back ? "yes" : "no"));
  add_check(result, "loop reset: F = F_nom and I = 0 until the first visit after it", watch->loop_state_wrong == 0,
            format("%lld service frames off", (long long)watch->loop_state_wrong));
  add_check(result, "core reset: frames n_b to n_e + 81 not valid and without records",
            watch->valid_before && watch->invalid_frames == first_valid - core_begin && watch->invalid_wrong == 0 &&
                watch->valid_records == count,
            format("%lld frames, %lld wrong, %lld records in frame %lld", (long long)watch->invalid_frames,
                   (long long)watch->invalid_wrong, (long long)watch->valid_records, (long long)first_valid));
  add_check(result, "core reset: every service acquiring with epoch 0",
            watch->acquiring == count && watch->epoch_zero == count,
            format("%d acquiring, %d with epoch 0", watch->acquiring, watch->epoch_zero));
  add_check(result, "core reset: the first container after the clear re-centers", recentered == count,
            format("%d of %d", recentered, count));
  add_check(result, "core reset: only replacement bytes up to the re-center and in its gap",
            watch->before_recenter_bytes > 0 && watch->before_recenter_bad == 0 && gaps_right == count &&
                watch->gap_bad == 0 && watch->recenter_fill_wrong == 0,
            format("%lld bytes before the re-centers, %lld not replacement; %d gaps of S - 120 bytes, %lld bytes "
                   "wrong; %lld re-center fills off the setpoint",
                   (long long)watch->before_recenter_bytes, (long long)watch->before_recenter_bad, gaps_right,
                   (long long)watch->gap_bad, (long long)watch->recenter_fill_wrong));
  add_check(result, "overflow", t.overflow == 0, format("%lld", (long long)t.overflow));
  add_check(result, "loop reset: F_nom + I>>>8 within 20 ppm of the source by the settling time of its profile",
            settle_checked > 0 && settle_late == 0,
            format("%d services late of %d judged;%s run too short for%s", settle_late, settle_checked,
                   settle_detail.c_str(), settle_skipped.empty() ? " none" : settle_skipped.c_str()));
  add_check(result, "underflow only from the lost container", t.underflow == 120,
            format("%llu bytes", (unsigned long long)t.underflow));
  add_check(result, "fill within 16 bytes in steady state", t.worst <= 16 && t.not_settled == 0,
            format("worst %d bytes (service %d), %lld releases beyond", t.worst, t.worst_service, (long long)t.over16));
  add_check(result, "no drop or re-center in steady state", t.steady_drops == 0 && t.steady_recenters == 0,
            format("%lld drops, %lld re-centers", (long long)t.steady_drops, (long long)t.steady_recenters));
  add_check(result, "no segment overrun", sim.converter().segment_overruns(1) == 0 && sim.over_share[1] == 0,
            format("%llu overruns", (unsigned long long)sim.converter().segment_overruns(1)));
  add_check(result, "event fills agree with the model", sim.fill_mismatches == 0,
            format("%lld mismatches", (long long)sim.fill_mismatches));
  write_csv(out + "/faults" + (cut ? "-short" : "") + ".csv", sim);
  return result;
}

// MODEL RULES
// Acceptance, release frame, event records, rx and tx resets, setpoint and
// checksum on the library directly.
CaseResult run_model_checks() {
  CaseResult result;
  result.name = "model";

  // acceptance runs and gaps
  auto active = [](uint32_t end) {
    Acceptance a;
    a.state = State::Active;
    a.accepted_end = end;
    return a;
  };
  uint32_t lost = 0;
  Acceptance a = active(1200);
  std::string actions;
  for (uint32_t k = 0; k < 4; ++k) actions += std::to_string(int(accept(a, 1200 + 120 * k, 1000, lost)));
  bool cleared = a.overflow_run == 0 && a.stale_run == 0 && a.accepted_end == 1200 + 120 * 3 + 120;
  Acceptance broken = active(1200);
  std::string broken_actions;
  for (uint32_t ts : {1200u, 1320u, 1560u, 1680u, 1800u})
    broken_actions += std::to_string(int(accept(broken, ts, 1000, lost)));
  add_check(result, "the fourth overflow container of a run re-centers, a gap in TS starts a new run",
            actions == "4441" && cleared && broken_actions == "44444",
            format("actions %s then %s (0 accept, 1 re-center, 4 overflow)", actions.c_str(), broken_actions.c_str()));

  Acceptance gap = active(1000);
  Action at_limit = accept(gap, 1000 + 7680, 1000 + 7680 - 40, lost);
  uint32_t lost_at_limit = lost;
  Acceptance over = active(1000);
  Action beyond = accept(over, 1000 + 7800, 1000 + 7800 - 40, lost);
  add_check(result, "a gap of more than 64 containers re-centers",
            at_limit == Action::Accept && lost_at_limit == 64 && beyond == Action::Recenter,
            format("d = 7680: action %d, %u lost; d = 7800: action %d", int(at_limit), lost_at_limit, int(beyond)));

  Acceptance stale = active(2000);
  std::string stale_actions;
  for (uint32_t ts : {100u, 220u, 340u}) stale_actions += std::to_string(int(accept(stale, ts, 1000, lost)));
  stale_actions += std::to_string(int(accept(stale, 1880, 1000, lost)));   // duplicate
  stale_actions += std::to_string(int(accept(stale, 460, 1000, lost)));
  add_check(result, "a duplicate clears the stale run", stale_actions == "33333" && stale.stale_run == 1,
            format("actions %s (3 stale or duplicate), run %u", stale_actions.c_str(), stale.stale_run));

  // release frame
  struct Case {
    uint32_t cycle, wait, index, frames;
  };
  const Case cases[] = {{199, 0, 0, 6}, {5, 40, 5, 0}, {6, 40, 5, 1}, {0, 0, 127, 4}, {150, 40, 10, 1}, {0, 63, 0, 0}};
  int wrong = 0;
  std::string frames;
  for (const Case& c : cases) {
    uint32_t got = release_frame(1000, c.cycle, c.wait, c.index) - 1000;
    wrong += got != c.frames;
    frames += format(" %u", got);
  }
  add_check(result, "release frame m_arr + max(0, ceil((c + DLY - i) / 200))", wrong == 0,
            format("frames after arrival:%s", frames.c_str()));
  add_check(result, "F_nom limits 2^26 and 12.5 x 2^28",
            fnom_valid(1u << 26) && fnom_valid(25u << 27) && !fnom_valid((1u << 26) - 1) && !fnom_valid((25u << 27) + 1),
            format("%d %d %d %d", fnom_valid(1u << 26), fnom_valid(25u << 27), fnom_valid((1u << 26) - 1),
                   fnom_valid((25u << 27) + 1)));

  // event records, written and read back
  std::vector<Event> records(13);
  const EventKind kinds[13] = {EventKind::Sample,  EventKind::Recenter, EventKind::Release, EventKind::Holdover,
                               EventKind::Add,     EventKind::Delete,   EventKind::Rerate,  EventKind::Share,
                               EventKind::Replace, EventKind::Reset,    EventKind::Reset,   EventKind::Setpoint,
                               EventKind::Reset};
  for (int k = 0; k < 13; ++k) {
    Event& e = records[k];
    e.kind = kinds[k];
    e.frame = 4000000000u + uint32_t(k);
    e.service = kinds[k] == EventKind::Share ? 3 : 500 - k;
    if (kinds[k] == EventKind::Reset || kinds[k] == EventKind::Setpoint) e.service = 0;
    if (k < 3) e.ts = 0xFFFFFFF8u - 8u * uint32_t(k), e.arrival = 3999999990u + uint32_t(k);
    if (k < 2) e.release = 3999999995u;
    if (k == 0) e.fill = -37;
    if (kinds[k] == EventKind::Add || kinds[k] == EventKind::Rerate) e.fnom = 25u << 27, e.profile = 7;
    if (kinds[k] == EventKind::Add) e.seed = 0xDEADBEEF;
    if (kinds[k] == EventKind::Share) e.fnom = 132;
    if (kinds[k] == EventKind::Replace) e.position = 0xFFFFFF00u;
    if (kinds[k] == EventKind::Reset) e.domain = Domain(k == 9 ? 0 : k == 10 ? 2 : 3), e.edge = k != 10;
    if (kinds[k] == EventKind::Setpoint) e.setpoint = 256;
  }
  records[12].domain = Domain::Core;
  std::ostringstream text;
  for (const Event& e : records) write_event(text, e);
  std::istringstream input(text.str());
  std::vector<Event> back = read_events(input);
  int differ = back.size() != records.size();
  for (size_t k = 0; k < std::min(back.size(), records.size()); ++k) {
    const Event &x = records[k], &y = back[k];
    differ += x.frame != y.frame || x.kind != y.kind || x.service != y.service || x.ts != y.ts ||
              x.release != y.release || x.fill != y.fill || x.fnom != y.fnom || x.profile != y.profile ||
              x.seed != y.seed || x.position != y.position || x.arrival != y.arrival || x.domain != y.domain ||
              x.edge != y.edge || x.setpoint != y.setpoint;
  }
  add_check(result, "every event record written and read back", differ == 0,
            format("%zu records, %d differ", records.size(), differ));

  // resets, setpoint and checksum on a small converter
  Config config = base_config();
  config.services = {{0, rate_to_fnom(10e6), 4, 0x1234}, {200, rate_to_fnom(1.5e6), 0, 0x5678}};
  Converter c(config);
  auto post = [&](Event e) { c.post(e); };
  auto reset = [](uint32_t n, Domain d, bool edge) {
    Event e;
    e.frame = n;
    e.kind = EventKind::Reset;
    e.domain = d;
    e.edge = edge;
    return e;
  };
  auto recenter = [](int s, uint32_t m, uint32_t ts) {
    Event e;
    e.frame = m + 1;
    e.kind = EventKind::Recenter;
    e.service = s;
    e.ts = ts;
    e.release = m;
    e.arrival = m;
    return e;
  };
  post(reset(100, Domain::Tx, true));
  post(reset(103, Domain::Tx, false));
  for (int s : {0, 200}) {
    Event holdover;
    holdover.frame = 104;   // the timestamper's entries reach the loop at n_e + 1
    holdover.kind = EventKind::Holdover;
    holdover.service = s;
    post(holdover);
  }
  post(recenter(0, 150, 0x1000));
  post(recenter(200, 150, 0x2000));
  post(reset(200, Domain::Rx, true));
  post(reset(210, Domain::Rx, false));
  Event sample;
  sample.frame = 200;
  sample.kind = EventKind::Sample;
  sample.service = 0;
  sample.release = 198;
  sample.ts = 0;
  post(recenter(200, 199, 0x3000));
  Event setpoint;
  setpoint.frame = 300;
  setpoint.kind = EventKind::Setpoint;
  setpoint.setpoint = 150;
  post(setpoint);
  post(recenter(0, 298, 0x4000));
  post(recenter(200, 299, 0x5000));
  Event add;
  add.frame = 512;
  add.kind = EventKind::Add;
  add.fnom = rate_to_fnom(50e6);
  add.profile = 7;
  const int added = 10;   // the group sum passes 127
  for (add.service = 1; add.service <= added; ++add.service) post(add);

  int tx_wrong = 0, rx_wrong = 0, fill_wrong = 0, sum_wrong = 0;
  std::string tx_detail, rx_detail;
  for (uint32_t n = 0; n <= 520; ++n) {
    if (n == 199) {
      sample.ts = c.read_pos(0) + 44;   // R_s(198), fill 164
      sample.fill = 164;
      post(sample);
    }
    c.step();
    bool quiet = n >= 100 && n < 103;
    tx_wrong += c.frame() != n || c.frame_sent() == quiet || quiet != c.subslots().empty();
    if (n == 106 || n == 107)
      tx_detail += format(" %d/%d", int(c.state(0)), int(c.state(200)));
    if (n == 107) tx_wrong += c.state(0) != State::Holdover || c.state(200) != State::Holdover ||
                              c.freq(0) != holdover_freq(config.services[0].fnom, 0);
    if (n == 106) tx_wrong += c.state(0) == State::Holdover || c.state(200) == State::Holdover;
    if (n == 202 || n == 203) rx_detail += format(" %d/%d", int(c.state(0)), int(c.state(200)));
    if (n == 202) rx_wrong += c.state(0) != State::Active;
    if (n == 203) rx_wrong += c.state(0) != State::Holdover || c.state(200) != State::Active;
    for (const Release& r : c.releases()) {
      int want = r.frame >= 299 ? 150 : kSetpointDefault;
      fill_wrong += r.recenter && r.fill != want;
    }
    uint32_t sum = base_count(config.services[0].fnom) + (n >= 512 ? added * base_count(add.fnom) : 0);
    sum_wrong += c.checksum(0) != (sum & 127) || c.checksum(1) != (base_count(config.services[1].fnom) & 127) ||
                 c.checksum(2) != 0;
  }
  add_check(result, "tx reset: frames n_b to n_e - 1 not sent, holdover only from its records (loop frame n_e + 1)",
            tx_wrong == 0,
            format("%d wrong, states after steps 106 and 107 (1 active, 2 holdover):%s", tx_wrong, tx_detail.c_str()));
  add_check(result, "rx reset: holdover at loop frame n_b, newer than a sample of m = n_b - 2 only",
            rx_wrong == 0, format("%d wrong, states after steps 202 and 203:%s", rx_wrong, rx_detail.c_str()));
  add_check(result, "setpoint in force for the mapper visit of its frame", fill_wrong == 0,
            format("%d re-center fills wrong", fill_wrong));
  add_check(result, "share channel checksum of B_cur", sum_wrong == 0, format("%d frames wrong", sum_wrong));
  return result;
}

}  // namespace fgotn::stats
