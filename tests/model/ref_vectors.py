#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(ROOT, "tests", "cases")

MASK32 = 0xFFFFFFFF
ONE = 1 << 28
SERVICES = 512
CONTAINER = 120
DMAX = 40
M_CARRY = 4
SETPOINT_DEFAULT = 164


def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def num(token):
    text = token.lower()
    if text.startswith("0x") or text.startswith("-0x"):
        return int(text, 16)
    return int(text, 10)


# CODES

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else (crc << 1)
            crc &= 0xFF
    return crc


def word_bytes(word, count):
    return [(word >> (8 * k)) & 0xFF for k in range(count)]


def pattern(seed, position):
    h = ((seed ^ position) * 0x9E3779B1) & MASK32
    h ^= h >> 15
    return h >> 24


def bitrev7(index):
    return int(format(index & 127, "07b")[::-1], 2)


def base_count(fnom):
    return (fnom + (1 << 27)) >> 28


# SECDED

DATA_POSITIONS = [p for p in range(1, 81) if p & (p - 1)]
assert len(DATA_POSITIONS) == 73


def secded_check(data, tag):
    bits = data | (tag << 64)
    syndrome = 0
    for k in range(73):
        if (bits >> k) & 1:
            syndrome ^= DATA_POSITIONS[k]
    parity = (bin(bits).count("1") + bin(syndrome).count("1")) & 1
    return syndrome | (parity << 7)


# LOOP FILTER

def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def sat_error(value):
    return max(-32768, min(32767, value))


def clamp_freq(u, fnom):
    low = fnom - (fnom >> 9)
    high = fnom + (fnom >> 9)
    return min(max(u, low), high)


def loop_update(integral, freq, fnom, kp, ki, error):
    ik = ki * error
    at_high = freq >= fnom + (fnom >> 9)
    at_low = freq <= fnom - (fnom >> 9)
    if not ((at_high and ik > 0) or (at_low and ik < 0)):
        integral = sat32(integral + ik)
    u = fnom + ((integral + kp * error) >> 8)
    return clamp_freq(u, fnom), integral


def holdover_freq(fnom, integral):
    return clamp_freq(fnom + (integral >> 8), fnom)


# ARBITER

def arbitrate(want, can_defer, share_words, rotate):
    excess = sum(want) - 8 * share_words
    deferrable = sum(can_defer)
    if excess > deferrable:
        return list(can_defer), True
    defer = [False] * len(want)
    left = max(excess, 0)
    for step in range(len(want)):
        if left == 0:
            break
        index = (rotate + step) % len(want)
        if can_defer[index]:
            defer[index] = True
            left -= 1
    return defer, False


# ACCEPTANCE

IDLE, ACTIVE, HOLDOVER, ACQUIRING = 0, 1, 2, 3
STATE_NAMES = {"idle": IDLE, "active": ACTIVE, "holdover": HOLDOVER, "acquiring": ACQUIRING}


class Acceptance:
    def __init__(self, end, strict=False):
        self.end = end
        self.state = IDLE
        self.stale = [0, 0]        # run length, TS of the last container in it
        self.overflow = [0, 0]
        self.strict = strict


def extend(run, ts):
    run[0] = run[0] + 1 if run[0] and ts == (run[1] + CONTAINER) & MASK32 else 1
    run[1] = ts
    return run[0]


# The table does not say whether a stale drop touches the overflow run, or an
# overflow or duplicate drop the stale run. The strict variant clears the other
# run there, and every vector must come out the same under both variants.
def accept(a, state, ts, read_pos):
    a.state = state
    if state == IDLE:
        return "dropidle", 0
    d = s32(ts - a.end)
    f = s32(ts + CONTAINER - read_pos)
    if state in (ACQUIRING, HOLDOVER):
        return recenter(a, ts)
    if f <= 0:
        if extend(a.stale, ts) == 4:
            return recenter(a, ts)
        if a.strict:
            a.overflow = [0, 0]
        return "dropstale", 0
    if d < 0:
        a.stale = [0, 0]
        if a.strict:
            a.overflow = [0, 0]
        return "dropstale", 0
    if f > 256:
        if extend(a.overflow, ts) == 4:
            return recenter(a, ts)
        if a.strict:
            a.stale = [0, 0]
        return "dropoverflow", 0
    if f < CONTAINER or d > 64 * CONTAINER:
        return recenter(a, ts)
    a.end = (ts + CONTAINER) & MASK32
    a.stale, a.overflow = [0, 0], [0, 0]
    return "accept", d // CONTAINER


def recenter(a, ts):
    a.end = (ts + CONTAINER) & MASK32
    a.stale, a.overflow = [0, 0], [0, 0]
    a.state = ACTIVE
    return "recenter", 0


def release_delay(wait):
    steps = DMAX - min(wait, DMAX)
    return (steps * 128 + 3) // 6    # round(steps * 64 / 3), never a half


def release_frame(frame, cycle, wait, index):
    late = cycle + release_delay(wait) - index
    return (frame + max(0, -(-late // 200))) & MASK32


def deferrable(pending, base):
    want = pending >> 28
    return want >= base and want > 0


def fnom_valid(fnom):
    return 1 << 26 <= fnom <= 25 * (1 << 27)


def admissible(load_sum, share_words):
    return load_sum == 0 or load_sum + M_CARRY * ONE <= 8 * share_words * ONE


# CASE FILES

def records(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                yield fields


class Config:
    def __init__(self, path):
        self.setpoint = SETPOINT_DEFAULT
        self.share = [33, 33, 33, 33]
        self.profiles = {}
        self.services = []
        for fields in records(path):
            if fields[0] == "setpoint":
                self.setpoint = num(fields[1])
            elif fields[0] == "share":
                self.share[num(fields[1])] = num(fields[2])
            elif fields[0] == "profile":
                self.profiles[num(fields[1])] = tuple(num(x) for x in fields[2:5])
            elif fields[0] == "service":
                self.services.append(tuple(num(x) for x in fields[1:5]))
            else:
                raise ValueError(f"{path}: {fields}")


def read_events(path):
    sizes = {"sample": 5, "recenter": 4, "release": 3, "holdover": 1, "add": 4, "delete": 1,
             "rerate": 3, "share": 2, "replace": 2, "setpoint": 1}
    events = []
    for fields in records(path):
        kind = fields[1]
        side = "both"
        if kind in ("add", "delete", "rerate", "share") and fields[-1] in ("core", "loop"):
            side = fields.pop()
        values = [num(x) for x in fields[2:]]
        if sizes.get(kind) != len(values):
            raise ValueError(f"{path}: {fields}")
        events.append((num(fields[0]), kind, values, side))
    return events


# CONVERTER

class Service:
    def __init__(self):
        self.state = IDLE
        self.fnom = 0
        self.base = 0
        self.profile = 0
        self.seed = 0
        self.freq = 0
        self.integral = 0
        self.acc = 0
        self.pending = 0
        self.epoch = 0          # increments since frame 0
        self.read = None
        self.write = None
        self.seed_history = []
        self.sample_overruns = 0
        self.replaced = 0


class Release:
    def __init__(self, kind, frame, values):
        self.kind = kind
        self.service, self.ts = values[0], values[1]
        self.fill = None
        self.loop = None
        self.cancelled = False
        if kind == "release":
            self.frame, self.arrival = frame, values[2]
        elif kind == "sample":
            self.loop, self.frame, self.fill, self.arrival = frame, values[2], values[3], values[4]
        else:
            self.loop, self.frame, self.arrival = frame, values[2], values[3]


def simulate(name, frames, config, events, out, checks):
    share = list(config.share)
    services = [Service() for _ in range(SERVICES)]
    profiles = config.profiles
    page = {}
    watched = set()

    for number, fnom, profile, seed in config.services:
        service = services[number]
        service.state = ACTIVE
        service.fnom, service.base = fnom, base_count(fnom)
        service.profile, service.seed = profile, seed
        service.freq = fnom
        service.acc = bitrev7(number & 127) << 21
        service.read = service.write = 0
        watched.add(number)

    commands = {}
    changes = {}
    releases = {}
    holdovers = {}
    loop_events = {}
    for frame, kind, values, side in events:
        if kind in ("add", "delete", "rerate", "share"):
            # one command per service or group and frame on each side
            listed = []
            for other in commands.get(frame, []):
                same = (other[0] == "share") == (kind == "share") and other[1][0] == values[0]
                if same and side == "both":
                    continue
                if same and other[2] == "both":
                    listed.append((other[0], other[1], "loop" if side == "core" else "core"))
                elif same and other[2] == side:
                    continue
                else:
                    listed.append(other)
            listed.append((kind, values, side))
            commands[frame] = listed
            if kind != "share":
                watched.add(values[0])
        elif kind == "setpoint":
            changes[frame] = values[0]
        elif kind == "holdover":
            holdovers.setdefault(values[0], []).append(frame)
            loop_events.setdefault(frame, []).append(("holdover", values[0], None))
        elif kind in ("sample", "recenter", "release"):
            release = Release(kind, frame, values)
            releases.setdefault(release.frame, []).append(release)
        else:
            raise ValueError(kind)

    setpoints = []
    level = config.setpoint
    for n in range(frames + 8):
        level = changes.get(n, level)
        setpoints.append(level)

    # The events are the RTL's decisions. A release that the mapper cancelled
    # for a holdover arrives as a release without a sample, so every sample
    # record runs the filter, whatever holdover came before it.
    unsure = {}
    for group in releases.values():
        for release in group:
            if release.loop is not None:
                loop_events.setdefault(release.loop, []).append((release.kind, release.service, release))

    near_event = {s: set() for s in watched}
    for frame, kind, values, _ in events:
        if kind in ("add", "delete", "rerate"):
            near_event[values[0]].update(range(frame - 4, frame + 2))
        elif kind == "holdover":
            near_event[values[0]].update(range(frame - 1, frame + 5))
        elif kind in ("sample", "recenter"):
            near_event[values[0]].update(range(frame - 1, frame + 5))
            near_event[values[0]].update(range(values[2] - 1, values[2] + 4))
        elif kind == "release":
            near_event[values[0]].update(range(frame - 1, frame + 6))
        elif kind == "setpoint":
            for s in watched:
                near_event[s].update(range(frame - 1, frame + 5))

    segment_overruns = [0] * 4
    overran = [False] * 4
    for n in range(frames):
        # loop visit n-3: commands first, then the filter
        # the loop side takes the state, the rates and the share, the core
        # side the positions, the epoch and the seed
        for kind, values, side in commands.get(n, []):
            loop_side, core_side = side != "core", side != "loop"
            if kind == "share":
                if loop_side:
                    share[values[0]] = values[1]
                continue
            service = services[values[0]]
            if kind == "add":
                if core_side:
                    if service.seed_history and service.seed_history[-1] != values[3]:
                        checks.append(f"cforbid {name} {n} {values[0]} 0x{service.seed_history[-1]:X}")
                    service.seed_history.append(values[3])
                    service.seed = values[3]
                    service.epoch += 1
                    service.read = service.write = 0
                if loop_side:
                    service.state = ACQUIRING
                    service.fnom, service.profile = values[1], values[2]
                    service.base = base_count(service.fnom)
                    service.integral, service.freq = 0, service.fnom
                    service.acc = bitrev7(values[0] & 127) << 21
            elif kind == "delete":
                if loop_side:
                    service.state = IDLE
                    service.base = 0
                if core_side:
                    service.epoch += 1
                    service.read = service.write = None
            elif kind == "rerate" and loop_side:
                service.fnom, service.profile = values[1], values[2]
                service.base = base_count(service.fnom)
                service.integral, service.freq = 0, service.fnom

        # one pending event per service, the newest wins
        pending = {}
        for kind, s, release in loop_events.get(n - 3, []):
            pending.setdefault(s, []).append((kind, release))
        for s, items in pending.items():
            service = services[s]
            if len(items) > 1:
                if any(kind == "holdover" for kind, _ in items):
                    raise ValueError(f"{name}: holdover and release of service {s} in loop frame {n - 3}")
                items.sort(key=lambda item: item[1].frame)
                service.sample_overruns += len(items) - 1
            kind, release = items[-1]
            if kind == "holdover":
                service.freq = holdover_freq(service.fnom, service.integral)
                service.state = HOLDOVER
                continue
            if service.state == IDLE:
                continue
            error = 0
            if kind == "sample":
                # the mapper forms e at the release, the loop uses it at L
                if setpoints[release.frame + 1] != setpoints[n]:
                    raise ValueError(f"{name}: setpoint changes between release and use at {n}")
                error = sat_error(release.fill - setpoints[n])
            kp, ki, _ = profiles[service.profile]
            service.freq, service.integral = loop_update(
                service.integral, service.freq, service.fnom, kp, ki, error)

        # wanted counts of frame n, then the arbiter of loop frame n-2
        counts = {}
        overrun = {}
        for group in range(4):
            members = [group * 128 + i for i in range(128)]
            want = [0] * 128
            can = [False] * 128
            for i, s in enumerate(members):
                service = services[s]
                if service.state != IDLE:
                    service.pending = service.acc + service.freq
                    want[i] = service.pending >> 28
                    can[i] = deferrable(service.pending, service.base)
            defer, overrun[group] = arbitrate(want, can, share[group], n & 127)
            for i, s in enumerate(members):
                service = services[s]
                if service.state != IDLE:
                    grant = want[i] - int(defer[i])
                    service.acc = service.pending - (grant << 28)
                    assert 0 <= service.acc < 2 * ONE
                    counts[s] = grant

        # container writes ahead of the mapper visit of core frame n-1
        level = setpoints[n]
        for release in releases.get(n - 1, []):
            s, ts = release.service, release.ts
            service = services[s]
            if service.read is None:
                raise ValueError(f"{name}: release of idle service {s}")
            epoch = service.epoch + (1 if release.kind == "recenter" else 0)
            for p in range(ts, ts + CONTAINER):
                position = p & MASK32
                page[(s, position & 255)] = (position, service.seed, epoch)
            if release.kind == "release" or release.cancelled:
                checks.append(f"cnosample {name} {n} {s} 0x{ts:08X} {n - 1}")
                continue
            fill = level if release.kind == "recenter" else release.fill
            checks.append(f"crelease {name} {n} {s} 0x{ts:08X} {n - 1} {fill} "
                          f"{int(release.kind == 'recenter')}")

        # mapper visit of core frame n-1: release, move, dry page
        for release in releases.get(n - 1, []):
            s, ts = release.service, release.ts
            service = services[s]
            if release.kind == "recenter":
                service.epoch += 1
                service.state = ACTIVE
                service.read = (ts + CONTAINER - level) & MASK32
            elif release.kind == "sample":
                fill = s32(ts + CONTAINER - service.read)
                if release.fill != fill:
                    raise SystemExit(f"{name}: sample at core frame {n - 1} needs fill {fill}")
            service.write = (ts + CONTAINER) & MASK32

        for s in sorted(watched):
            service = services[s]
            if service.state == IDLE:
                out.append(f"conv {name} {n} {s} 1 0 - - - {int(overrun[s >> 7])}")
                continue
            grant = counts[s]
            data = []
            doubt = n in unsure.get(s, ())
            if service.read is not None:
                for k in range(grant):
                    position = (service.read + k) & MASK32
                    stored = page.get((s, position & 255))
                    valid = (s32(position - service.write) < 0 and stored is not None
                             and stored[0] == position and stored[2] == service.epoch)
                    assert not doubt or s32(position - service.write) < 0
                    data.append(pattern(stored[1], position) if valid else 0xFF)
                    service.replaced += 0 if valid else 1
                service.read = (service.read + grant) & MASK32
                if s32(service.read - service.write) > 0:
                    service.write = service.read
            else:
                data = [0xFF] * grant
            code = grant - service.base + 1
            assert 0 <= code <= 3
            text = "".join(f"{b:02x}" for b in data) or "-"
            flag = int(overrun[s >> 7])
            if service.read is None:
                out.append(f"conv {name} {n} {s} {code} {grant} {text} - - {flag}")
            else:
                write = "-" if doubt else f"0x{service.write:08X}"
                out.append(f"conv {name} {n} {s} {code} {grant} {text} "
                           f"0x{service.read:08X} {write} {flag}")
        for group in range(4):
            segment_overruns[group] += int(overrun[group])
            overran[group] = overran[group] or overrun[group]
            out.append(f"conv_overrun {name} {n} {group} {int(overrun[group])} "
                       f"{segment_overruns[group]} {share[group]}")

        names = {v: k for k, v in STATE_NAMES.items()}
        for s in sorted(watched):
            service = services[s]
            if n % 10 and n not in near_event[s] and n < frames - 2:
                continue
            replaced = "-" if overran[s >> 7] else str(service.replaced)
            checks.append(f"cstate {name} {n} {s} {names[service.state]} "
                          f"{service.epoch} {service.freq} {service.integral} "
                          f"{replaced} {service.sample_overruns}")


def vectors_codes(out):
    for text in ["", "123456789", "\x00", "\xff", "OSU"]:
        data = [ord(c) for c in text]
        hexed = "".join(f"{b:02x}" for b in data) or "-"
        out.append(f"crc16 {hexed} 0x{crc16(data):04X}")
        out.append(f"crc8 {hexed} 0x{crc8(data):02X}")
    assert crc16(b"123456789") == 0x29B1 and crc8(b"123456789") == 0xF4

    # container headers from the field table
    for cid, kind, ts in [(0x123, 1, 0x89ABCDE8), (0x000, 0, 0x00000000),
                          (0xFFF, 1, 0xFFFFFFF8), (0x7A5, 2, 0x80000000)]:
        word = cid | (kind << 12) | (ts << 16)
        word |= crc16(word_bytes(word, 6)) << 48
        out.append(f"hec 0x{word:016X}")

    # wait words: six-bit waits, frame count in 55..54, CRC-8 in 63..56
    rng = random.Random(7)
    for frame in range(4):
        waits = [rng.randrange(64) for _ in range(9)]
        word = sum(w << (6 * j) for j, w in enumerate(waits)) | (frame << 54)
        word |= crc8(word_bytes(word, 7)) << 56
        out.append(f"waitword 0x{word:016X}")

    # egress frame header word
    for frame, descriptor, channel in [(0x1234, 0x1000 | (4 << 5) | 3 | (1 << 10), 0x8021),
                                       (0xFFFF, 0, 33), (0, 0x07FF, 0x0084)]:
        word = frame | (descriptor << 16) | (channel << 32)
        word |= crc16(word_bytes(word, 6)) << 48
        out.append(f"egress 0x{word:016X}")

    for seed, position in [(0, 0), (0, 1), (0xA5A5, 0x12345678), (0xFFFFFFFF, 0xFFFFFFFF),
                           (0x5EED, 0x80000000), (1, 1), (0x0BAD, 0x38)]:
        out.append(f"pattern 0x{seed:08X} 0x{position:08X} 0x{pattern(seed, position):02X}")
    for index in range(128):
        out.append(f"bitrev7 {index} {bitrev7(index)}")
        out.append(f"initacc {index} {bitrev7(index) << 21}")

    half = 1 << 27
    for fnom in [0, half - 1, half, ONE, ONE + half - 1, ONE + half, 2 * ONE + half - 1,
                 2 * ONE + half, 0x34CCCCCD, 1046898278, 0x84000000, 15 * ONE + half - 1,
                 15 * ONE + half, MASK32]:
        out.append(f"base 0x{fnom:08X} {base_count(fnom)}")


def vectors_secded(out):
    mask64 = (1 << 64) - 1
    rng = random.Random(73)
    words = [(0, 0), (mask64, 0x1FF), (0x0123456789ABCDEF, 0x0A5), (0x8000000000000001, 0x100)]
    words += [(rng.getrandbits(64), rng.getrandbits(9)) for _ in range(4)]
    for data, tag in words:
        out.append(f"secded 0x{data:016X} 0x{tag:03X} 0x{secded_check(data, tag):02X}")
    for k in range(73):
        data = (1 << k) if k < 64 else 0
        tag = (1 << (k - 64)) if k >= 64 else 0
        out.append(f"secded 0x{data:016X} 0x{tag:03X} 0x{secded_check(data, tag):02X}")


def vectors_loop(out):
    for value in [0, 1, -1, 32767, 32768, -32768, -32769, 100000, -100000,
                  (1 << 32) + 5, -(1 << 32) - 5, (1 << 63) - 1, -(1 << 63)]:
        out.append(f"sat {value} {sat_error(value)}")

    fnom = 1 << 30
    for u in [0, -1, -(1 << 40), fnom - (fnom >> 9) - 1, fnom - (fnom >> 9), fnom,
              fnom + (fnom >> 9), fnom + (fnom >> 9) + 1, 1 << 40]:
        out.append(f"clamp {u} {fnom} {clamp_freq(u, fnom)}")
    for fnom2 in [ONE, 0x34CCCCCD, 0xF0000000]:
        for u in [fnom2 - (fnom2 >> 9) - 1, fnom2 + (fnom2 >> 9) + 1, fnom2 + 12345]:
            out.append(f"clamp {u} {fnom2} {clamp_freq(u, fnom2)}")

    imax, imin = (1 << 31) - 1, -(1 << 31)
    cases = [
        # fnom, kp, ki, integral, error
        (fnom, 0, 1000, 0, 10),
        (fnom, 1, 0, 0, -1),                        # floor of -1/256
        (fnom, 1, 0, 0, -255),
        (fnom, 1, 0, 0, -256),
        (fnom, 1, 0, 0, -257),
        (fnom, 1, 0, 0, 255),
        (fnom, 1, 0, 0, 256),
        (fnom, 0, 0, -1, 0),
        (fnom, 3, 5, -1000, -77),
        (fnom, 0, imax, 0, 32767),                  # I saturates high
        (fnom, 0, imax, 0, -32768),                 # I saturates low
        (fnom, 0, imin, 0, -32768),
        (fnom, 0, imin, 0, 32767),
        (fnom, 0, 200, imax - 100, 1),              # sum saturates high
        (fnom, 0, 200, imin + 100, -1),             # sum saturates low
        (fnom, 65536, 0, imax, 32767),              # I + pk beyond int32
        (fnom, 65536, 0, imin, -32768),
        (1 << 31, 1 << 24, 0, 0, 256),              # pk = 2^32
        (ONE, imin, 0, 0, 32767),                   # pk near -2^46
        (ONE, imin, 0, 0, -32768),                  # pk = 2^46
        (ONE, imax, imax, imax, 32767),
        (0xF0000000, 4096, 256, 0, 2000),           # unclamped
        (0xF0000000, 4096, 256, 0, -2000),
        (0xF0000000, -4096, 0, 0, 2000),
        (0x34CCCCCD, 1 << 20, 1 << 12, 40960, -14),
    ]
    rng = random.Random(1234)
    for _ in range(40):
        cases.append((rng.randrange(ONE // 2, 15 * ONE), rng.randrange(-(1 << 24), 1 << 24),
                      rng.randrange(-(1 << 20), 1 << 20), rng.randrange(imin, imax + 1),
                      rng.randrange(-32768, 32768)))
    cases = [case[:4] + (case[0],) + case[4:] for case in cases]

    # F in force at the clamp: the integral moves only out of it
    high, low = fnom + (fnom >> 9), fnom - (fnom >> 9)
    cases += [
        # fnom, kp, ki, integral, F, error
        (fnom, 0, 1000, 5000, high, 10),            # held at the upper clamp
        (fnom, 0, 1000, 5000, high, -10),           # leaves it
        (fnom, 0, -1000, 5000, high, -10),          # held, negative gain
        (fnom, 0, 1000, 5000, high, 0),
        (fnom, 0, 1000, 5000, high - 1, 10),        # one LSB inside
        (fnom, 0, 1000, -5000, low, -10),           # held at the lower clamp
        (fnom, 0, 1000, -5000, low, 10),
        (fnom, 0, -1000, -5000, low, 10),
        (fnom, 0, 1000, -5000, low + 1, -10),
        (fnom, 1 << 20, 1000, 0, high, 32767),      # F stays at the clamp
        (fnom, -(1 << 20), 1000, 0, high, 32767),   # pk takes F to the other side
        (fnom, 0, 200, imax - 100, high, 1),
        (25 << 27, 4096, 256, 0, (25 << 27) + (25 << 18), 2000),   # largest F_nom
    ]
    rng = random.Random(4321)
    for _ in range(40):
        fnom2 = rng.randrange(ONE // 2, 15 * ONE)
        freq = rng.choice([fnom2 - (fnom2 >> 9), fnom2 + (fnom2 >> 9),
                           rng.randrange(fnom2 - (fnom2 >> 9), fnom2 + (fnom2 >> 9) + 1)])
        cases.append((fnom2, rng.randrange(-(1 << 24), 1 << 24), rng.randrange(-(1 << 20), 1 << 20),
                      rng.randrange(imin, imax + 1), freq, rng.randrange(-32768, 32768)))
    for fnom2, kp, ki, integral, freq, error in cases:
        freq2, integral2 = loop_update(integral, freq, fnom2, kp, ki, error)
        out.append(f"loop {fnom2} {kp} {ki} {integral} {freq} {error} {freq2} {integral2}")

    for fnom2, integral in [(fnom, 0), (fnom, -1), (fnom, 255), (fnom, 256), (fnom, -257),
                            (fnom, 1000), (fnom, imax), (fnom, imin), (1 << 31, -536870920),
                            (0xF0000000, imin), (0xF0000000, imax), (ONE, -300000)]:
        out.append(f"hold {fnom2} {integral} {holdover_freq(fnom2, integral)}")


def vectors_modulator(out):
    out.append("modstep 0x5C000000 0 5 0x0C000000 0x10000000 0x1C000000")
    out.append("modstep 0x5C000000 1 4 0x1C000000 0x10000000 0x2C000000")
    for pending, base in [(0, 0), (ONE - 1, 0), (ONE, 0), (2 * ONE - 1, 0), (0, 1), (ONE - 1, 1),
                          (ONE, 1), (3 * ONE - 1, 3), (3 * ONE, 3), (31 * ONE, 13), (12 * ONE, 13),
                          (0x1FFFFFFFF, 31)]:
        out.append(f"defer 0x{pending:X} {base} {int(deferrable(pending, base))}")
    rng = random.Random(99)
    sequence = 0
    # the last three rates have B = 0
    for fnom in [3 * ONE, 0x34CCCCCD, 1046898278, 0x84000000, 15 * ONE + (ONE >> 1) - 1, ONE >> 1,
                 1 << 26, 0x06000000, (ONE >> 1) - 1]:
        base = base_count(fnom)
        for freq in [fnom - (fnom >> 9), fnom, fnom + (fnom >> 9), fnom + 7777]:
            for index in [1, 77]:
                sequence += 1
                acc = bitrev7(index) << 21
                pending = acc + freq
                out.append(f"modseq {sequence} {base} {pending}")
                for _ in range(60):
                    want = pending >> 28
                    can = deferrable(pending, base)
                    defer = int(can and rng.random() < 0.5)
                    grant = want - defer
                    acc = pending - (grant << 28)
                    assert grant >= 0 and 0 <= acc < 2 * ONE
                    pending = acc + freq
                    out.append(f"mod {sequence} {defer} {grant} {acc} {freq} {pending} {int(can)}")


def vectors_arbiter(out):
    def flags(values):
        return "".join("1" if v else "0" for v in values)

    def emit(frame, share, want, can):
        defer, overrun = arbitrate(want, can, share, frame & 127)
        out.append("arb {} {} {} {} {} {}".format(
            frame, share, ",".join(map(str, want)), flags(can), flags(defer), int(overrun)))

    # no excess
    emit(0, 32, [2] * 128, [True] * 128)
    emit(5, 33, [2] * 128, [True] * 128)
    # excess 4, every service deferrable, rotating start over several frames
    for frame in range(0, 6):
        emit(frame, 32, [2] * 124 + [3] * 4, [True] * 128)
    # excess 5, odd indices deferrable only
    want = [3 if i in (10, 20, 30, 40, 50) else 2 for i in range(128)]
    can = [bool(i & 1) for i in range(128)]
    for frame in [0, 1, 2, 3, 120, 123, 124, 125, 126, 127 + 128 * 3]:
        emit(frame, 32, want, can)
    # wrap-around: start at 126 and 127
    emit(126, 32, [2] * 124 + [3] * 4, [True] * 128)
    emit(255, 32, [2] * 124 + [3] * 4, [True] * 128)
    # excess equal to and above the deferrable count
    sparse = [i in (3, 40, 90) for i in range(128)]
    emit(10, 32, [2] * 125 + [3] * 3, sparse)
    emit(10, 32, [2] * 124 + [3] * 4, sparse)
    emit(10, 0, [0] * 128, [False] * 128)
    emit(10, 1, [5] + [0] * 127, [True] + [False] * 127)


def vectors_admission(out):
    for fnom in [0, 4095, 4096, ONE, 0x21000000, 0xF0000000, MASK32]:
        out.append(f"load {fnom} {fnom + (fnom >> 12)}")

    # 128 services at 2.0625 bytes per frame against 33 words
    fnom = 0x21000000
    total = 128 * (fnom + (fnom >> 12))
    assert 128 * fnom == 264 * ONE
    out.append(f"admit {total} 33 0")
    # just fits, one LSB over, the carry margin alone
    limit = (8 * 33 - M_CARRY) * ONE
    out.append(f"admit {limit} 33 1")
    out.append(f"admit {limit + 1} 33 0")
    out.append(f"admit {8 * 33 * ONE} 33 0")
    out.append(f"admit {(8 * 33 - M_CARRY - 1) * ONE} 33 1")
    out.append(f"admit {(8 * 132 - M_CARRY) * ONE} 132 1")
    out.append(f"admit {(8 * 132 - M_CARRY) * ONE + 1} 132 0")
    fits = 127 * (0x20000000 + (0x20000000 >> 12))
    out.append(f"admit {fits} 33 {int(fits + M_CARRY * ONE <= 264 * ONE)}")
    assert fits + M_CARRY * ONE <= 264 * ONE

    # a group without load fits any share, even 0; one service needs the margin
    for load, share in [(0, 0), (0, 1), (0, 132), (1, 0), (1 << 26, 0), (4 * ONE, 0),
                        ((1 << 26) + (1 << 14), 1), (4 * ONE + 1, 1), (4 * ONE, 1)]:
        out.append(f"admit {load} {share} {int(admissible(load, share))}")

    top = 25 * (1 << 27)
    for fnom in [0, 1, (1 << 26) - 1, 1 << 26, (1 << 26) + 1, ONE, 0x34CCCCCD, 12 * ONE,
                 top - 1, top, top + 1, 13 * ONE, 14 * ONE, 14 * ONE + 1, 0xF0000000, MASK32]:
        out.append(f"fnomvalid 0x{fnom:08X} {int(fnom_valid(fnom))}")


def vectors_acceptance(out):
    sequences = []

    def seq(name, end, rows):
        sequences.append((name, end, rows))

    big = 20000
    low = 9000
    # rows: state, ts, read position, expected action
    seq("stale_four", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("active", 9360, big, "recenter"),
        ("active", 9480, big, "dropstale"), ("active", 9600, 9600 + 120 - 176, "accept")])
    seq("stale_broken", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "dropstale"),
        ("active", 9600, big, "dropstale"), ("active", 9720, big, "recenter")])
    seq("stale_repeat", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9120, big, "dropstale"), ("active", 9240, big, "dropstale"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "recenter")])
    seq("stale_cleared", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("active", 10000, 9944, "accept"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "dropstale"),
        ("active", 9600, big, "dropstale"), ("active", 9720, big, "recenter")])
    seq("stale_wrap", 0x100, [
        ("active", 0xFFFFFF10, 0x100000, "dropstale"), ("active", 0xFFFFFF88, 0x100000, "dropstale"),
        ("active", 0x00000000, 0x100000, "dropstale"), ("active", 0x00000078, 0x100000, "recenter")])
    seq("duplicate", 10000, [
        ("active", 9880, 9900, "dropstale"), ("active", 9880, 9700, "dropstale"),
        ("active", 9760, 9880, "dropstale"), ("active", 10000, 9944, "accept")])
    # a duplicate in the middle of a stale run ends it
    seq("duplicate_clears", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("active", 9880, 9900, "dropstale"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "dropstale"),
        ("active", 9600, big, "dropstale"), ("active", 9720, big, "recenter")])
    seq("overflow", 10000, [
        ("active", 10000, 10000 + 120 - 257, "dropoverflow"),
        ("active", 10000, 10000 + 120 - 256, "accept")])
    seq("overflow_four", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10240, low, "dropoverflow"), ("active", 10360, low, "recenter"),
        ("active", 10480, low, "dropoverflow"), ("active", 10480, 10480 + 120 - 164, "accept")])
    seq("overflow_broken", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "dropoverflow"),
        ("active", 10600, low, "dropoverflow"), ("active", 10720, low, "recenter")])
    seq("overflow_repeat", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10120, low, "dropoverflow"), ("active", 10240, low, "dropoverflow"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "recenter")])
    seq("overflow_wrap", 0xFFFFFF10, [
        ("active", 0xFFFFFF10, 0xFFFF0000, "dropoverflow"),
        ("active", 0xFFFFFF88, 0xFFFF0000, "dropoverflow"),
        ("active", 0x00000000, 0xFFFF0000, "dropoverflow"),
        ("active", 0x00000078, 0xFFFF0000, "recenter")])
    seq("overflow_cleared_by_accept", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10240, low, "dropoverflow"), ("active", 10000, 10000 + 120 - 164, "accept"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "dropoverflow"),
        ("active", 10600, low, "dropoverflow"), ("active", 10720, low, "recenter")])
    seq("overflow_cleared_by_recenter", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10240, low, "dropoverflow"), ("active", 10000, 10000 + 120 - 60, "recenter"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "dropoverflow"),
        ("active", 10600, low, "dropoverflow"), ("active", 10720, low, "recenter")])
    seq("overflow_cleared_by_acquiring", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10240, low, "dropoverflow"), ("acquiring", 10000, 10000 + 120 - 164, "recenter"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "dropoverflow")])
    seq("stale_cleared_by_recenter", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("active", 10000, 10000 + 120 - 60, "recenter"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "dropstale"),
        ("active", 9600, big, "dropstale"), ("active", 9720, big, "recenter")])
    seq("stale_cleared_by_holdover", 10000, [
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("holdover", 10000, 10000 + 120 - 164, "recenter"),
        ("active", 9360, big, "dropstale"), ("active", 9480, big, "dropstale")])
    seq("overflow_cleared_by_stale_recenter", 10000, [
        ("active", 10000, low, "dropoverflow"), ("active", 10120, low, "dropoverflow"),
        ("active", 10240, low, "dropoverflow"),
        ("active", 9000, big, "dropstale"), ("active", 9120, big, "dropstale"),
        ("active", 9240, big, "dropstale"), ("active", 9360, big, "recenter"),
        ("active", 10360, low, "dropoverflow"), ("active", 10480, low, "dropoverflow")])
    seq("short_fill", 10000, [
        ("active", 10000, 10000 + 120 - 119, "recenter"),
        ("active", 10120, 10120 + 120 - 1, "recenter"),
        ("active", 10240, 10240 + 120 - 120, "accept"),
        ("active", 10360, 10360 + 120 - 0, "dropstale")])
    seq("lost", 10000, [
        ("active", 10000, 9944, "accept"), ("active", 10360, 10304, "accept"),
        ("active", 10360 + 120 * 62, 10360 + 120 * 62 - 44, "accept")])
    # a gap of 64 containers is accepted, one more re-centers
    seq("gap", 10000, [
        ("active", 10000 + 7680, 10000 + 7680 + 120 - 164, "accept"),
        ("active", 17800 + 7800, 17800 + 7800 + 120 - 164, "recenter"),
        ("active", 25720 + 7688, 25720 + 7688 + 120 - 164, "recenter"),
        ("active", 33528 + 7680, 33528 + 7680 + 120 - 256, "accept"),
        ("active", 41328 + 0x7FFFFF00, 41328 + 0x7FFFFF00 + 120 - 200, "recenter")])
    seq("gap_wrap", 0xFFFFFFF0, [
        ("active", 0xFFFFFFF0 + 7680, 0xFFFFFFF0 + 7680 + 120 - 164, "accept"),
        ("active", 0xFFFFFFF0 + 7800 + 7800, 0xFFFFFFF0 + 15600 + 120 - 164, "recenter")])
    seq("acquiring", 10000, [
        ("acquiring", 9000, big, "recenter"), ("acquiring", 50000, 40000, "recenter"),
        ("acquiring", 9880, 9900, "recenter"), ("acquiring", 20000, 20000 - 56, "recenter")])
    seq("holdover", 10000, [
        ("holdover", 9000, big, "recenter"), ("holdover", 50000, 40000, "recenter"),
        ("holdover", 10000, 9944, "recenter"), ("holdover", 10120, 10120 - 50, "recenter")])
    seq("idle", 10000, [("idle", 10000, 9944, "dropidle"), ("idle", 9000, big, "dropidle")])
    seq("wrap32", 0xFFFFFFB8, [
        ("active", 0xFFFFFFB8, 0xFFFFFFB8 + 120 - 176, "accept"),
        ("active", 0x00000030, 0x00000030 + 120 - 176, "accept"),
        ("active", 0x00000120, 0x00000120 + 120 - 176, "accept"),
        ("active", 0xFFFFFFB8, 0x00000120, "dropstale")])
    seq("wrap31", 0x7FFFFFC0, [
        ("active", 0x7FFFFFC0 + 120, 0x7FFFFFC0 + 120 + 120 - 176, "accept"),
        ("active", 0x7FFFFFC0 + 240, 0x7FFFFFC0 + 240 + 120 - 200, "accept")])
    seq("half_range", 0x10, [
        ("active", 0x10 + 0x7FFFFFF8 + 120, 0x10 + 0x7FFFFFF8 + 120 + 120 - 176, "dropstale"),
        ("active", 0x10 + 0x7FFFFFF8, 0x10 + 0x7FFFFFF8 + 120 - 176, "recenter")])
    seq("far_read", 0x10, [
        ("active", 0x10, 0x10 + 120 - 0x80000000, "dropstale"),
        ("active", 0x10, 0x10 + 120 - 0x7FFFFFFF, "dropoverflow")])

    names = {v: k for k, v in STATE_NAMES.items()}
    for name, end, rows in sequences:
        a = Acceptance(end)
        strict = Acceptance(end, strict=True)
        out.append(f"accinit {name} 0x{end:08X}")
        for state, ts, read_pos, expected in rows:
            ts &= MASK32
            read_pos &= MASK32
            action, lost = accept(a, STATE_NAMES[state], ts, read_pos)
            assert accept(strict, STATE_NAMES[state], ts, read_pos)[0] == action, (name, ts)
            assert action == expected, (name, ts, action, expected)
            lost_text = str(lost) if action == "accept" else "-"
            out.append(f"acc {name} {state} 0x{ts:08X} 0x{read_pos:08X} {action} "
                       f"0x{a.end:08X} {lost_text} {names[a.state]}")


def vectors_release(out):
    assert release_delay(0) == 853 and release_delay(8) == 683 and release_delay(38) == 43
    for wait in list(range(64)) + [100, MASK32]:
        out.append(f"dly {wait} {release_delay(wait)}")
    rows = [
        # wait 0, DLY 853
        (100, 0, 0, 0), (100, 0, 0, 127), (100, 147, 0, 0), (100, 148, 0, 0),
        (100, 199, 0, 0), (100, 199, 0, 127), (100, 198, 0, 52), (100, 199, 0, 52),
        (100, 74, 0, 127), (100, 75, 0, 127), (100, 0, 0, 53), (100, 0, 0, 52),
        # wait 8, DLY 683
        (100, 117, 8, 0), (100, 118, 8, 0), (100, 199, 8, 82), (100, 199, 8, 81),
        # wait 39, DLY 21
        (100, 178, 39, 0), (100, 179, 39, 0), (100, 179, 39, 127), (100, 106, 39, 127),
        (100, 107, 39, 127),
        # wait 40 and beyond, DLY 0, the visit may already be past or still ahead
        (100, 0, 40, 0), (100, 1, 40, 0), (100, 199, 40, 0), (100, 0, 40, 127),
        (100, 127, 40, 127), (100, 128, 40, 127), (100, 199, 40, 127), (100, 5, 41, 6),
        (100, 7, 63, 6), (100, 60, 100, 127), (100, 199, MASK32, 127), (100, 199, MASK32, 0),
        (0, 0, 40, 127), (65530, 199, 0, 0), (65530, 199, 0, 127),
    ]
    for frame, cycle, wait, index in rows:
        out.append(f"relframe {frame} {cycle} {wait} {index} "
                   f"{release_frame(frame, cycle, wait, index)}")
    assert release_frame(100, 199, 0, 0) == 106 and release_frame(100, 0, 40, 127) == 100


SCENARIOS = [("model_add", 660), ("model_holdover", 660), ("model_readd", 1640),
             ("model_share", 720), ("model_release", 200), ("model_newer", 160),
             ("model_cancel", 240), ("model_setpoint", 240), ("model_latecancel", 560)]
WINDOWS = {
    "model_add": [(500, 660)],
    "model_holdover": [(0, 660)],
    "model_readd": [(505, 600), (1018, 1032), (1530, 1640)],
    "model_share": [(505, 720)],
    "model_release": [(0, 200)],
    "model_newer": [(0, 160)],
    "model_cancel": [(0, 240)],
    "model_setpoint": [(0, 240)],
    "model_latecancel": [(508, 560)],
}


def vectors_converter(out):
    for name, frames in SCENARIOS:
        config = Config(os.path.join(CASES, name + ".cfg"))
        events = read_events(os.path.join(CASES, name + ".events"))
        lines, checks = [], []
        simulate(name, frames, config, events, lines, checks)
        out.append(f"scenario {name} {frames}")
        for line in checks:
            if line.split()[0] in ("crelease", "cnosample", "cforbid"):
                out.append(line)
        for line in lines:
            frame = int(line.split()[2])
            if line.startswith("conv_overrun") and frame % 4:
                continue
            if any(low <= frame < high for low, high in WINDOWS[name]):
                out.append(line)
        out.extend(line for line in checks if line.startswith("cstate"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "vectors.txt"))
    args = parser.parse_args()

    body = []
    vectors_codes(body)
    vectors_secded(body)
    vectors_loop(body)
    vectors_modulator(body)
    vectors_arbiter(body)
    vectors_admission(body)
    vectors_acceptance(body)
    vectors_release(body)
    vectors_converter(body)

    with open(args.out, "w") as handle:
        handle.write("# generated by tests/model/ref_vectors.py, do not edit\n")
        for line in body:
            handle.write(line + "\n")
        handle.write(f"end {len(body)}\n")


if __name__ == "__main__":
    sys.exit(main())
