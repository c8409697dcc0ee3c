#!/usr/bin/env python3
# Calamine-PEX reference model

import json
import math
import os
import random
import sys
import time

import numpy as np

SYMBOL_SLOTS = 8640
INTERP_DELAY = 237
STAGE_DELAY = 95
STAGE_TAPS = 191
PREROLL = 1500

ANGLE_BITS = 20
ANGLE_MASK = (1 << ANGLE_BITS) - 1
ATAN_TABLE = [round(math.atan(2.0 ** -i) * 2 ** ANGLE_BITS / (2 * math.pi)) for i in range(16)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(16))
ROTATION_RADIUS = 16384 << 4

COEFF_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coefficients.json")
_coefficients = None


def coefficients():
    global _coefficients
    if _coefficients is None:
        with open(COEFF_PATH) as src:
            data = json.load(src)
        half_bands = []
        for hb in data["interp"]:
            g = [int(v) for v in hb["g"]]
            half_bands.append({
                "g": g,
                "pairs": len(g),
                "taps": np.array(g + g[::-1], dtype=np.int64),
                "c": hb.get("c"),
            })
        he = [int(v) for v in data["stage"]["he"]]
        hp = [int(v) for v in data["stage"]["hp"]]
        _coefficients = {
            "interp": half_bands,
            "he": he,
            "hp": hp,
            "he_full": np.array(he + he[-2::-1], dtype=np.int64),
            "hp_full": np.array(hp + hp[-2::-1], dtype=np.int64),
        }
    return _coefficients


# rounding and saturation, scalar

def rnd(v, s):
    half = 1 << (s - 1)
    return (v + half) >> s if v >= 0 else -((-v + half) >> s)


def sat_s16(v):
    """Return (value, clipped)."""
    if v > 32767:
        return 32767, True
    if v < -32768:
        return -32768, True
    return v, False


def sat_u16(v):
    """Return (value, clipped)."""
    if v > 65535:
        return 65535, True
    if v < 0:
        return 0, True
    return v, False


# rounding and saturation, numpy

def rnd_array(v, s):
    half = np.int64(1 << (s - 1))
    return np.where(v >= 0, (v + half) >> s, -((-v + half) >> s))


def sat_s16_array(v):
    return np.clip(v, -32768, 32767), (v < -32768) | (v > 32767)


def sat_u16_array(v):
    return np.clip(v, 0, 65535), (v < 0) | (v > 65535)


# CORDIC, scalar

def cordic_vector(i, q):
    """Vectoring CORDIC of a signed 16-bit pair: (magnitude, magnitude_clip, angle)."""
    x, y = i << 4, q << 4
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    else:
        z = 0
    for step, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z &= ANGLE_MASK
    magnitude, clip = sat_u16(rnd(x, 4))
    return magnitude, clip, z


def cordic_rotate(angle):
    """Rotation CORDIC of a 20-bit angle: (u_i, u_q, clip), magnitude K x 16384."""
    w = angle & ANGLE_MASK
    if w >= 1 << 19:
        w -= 1 << 20
    if w > 1 << 18:
        x, w = -ROTATION_RADIUS, w - (1 << 19)
    elif w < -(1 << 18):
        x, w = -ROTATION_RADIUS, w + (1 << 19)
    else:
        x = ROTATION_RADIUS
    y = 0
    for step, table in enumerate(ATAN_TABLE):
        if w >= 0:
            x, y, w = x - (y >> step), y + (x >> step), w - table
        else:
            x, y, w = x + (y >> step), y - (x >> step), w + table
    u_i, clip_i = sat_s16(rnd(x, 4))
    u_q, clip_q = sat_s16(rnd(y, 4))
    return u_i, u_q, clip_i or clip_q


# CORDIC, numpy

def cordic_vector_array(i, q):
    x = np.asarray(i, dtype=np.int64) << 4
    y = np.asarray(q, dtype=np.int64) << 4
    flip = x < 0
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    z = np.where(flip, np.int64(1 << 19), np.int64(0))
    for step, angle in enumerate(ATAN_TABLE):
        up = y >= 0
        xs, ys = x >> step, y >> step
        x, y, z = (np.where(up, x + ys, x - ys), np.where(up, y - xs, y + xs),
                   np.where(up, z + angle, z - angle) & ANGLE_MASK)
    magnitude, clip = sat_u16_array(rnd_array(x, 4))
    return magnitude, clip, z


def cordic_rotate_array(angle):
    w = np.asarray(angle, dtype=np.int64) & ANGLE_MASK
    w = np.where(w >= 1 << 19, w - (1 << 20), w)
    high, low = w > 1 << 18, w < -(1 << 18)
    x = np.where(high | low, -ROTATION_RADIUS, ROTATION_RADIUS).astype(np.int64)
    w = np.where(high, w - (1 << 19), np.where(low, w + (1 << 19), w))
    y = np.zeros_like(x)
    for step, table in enumerate(ATAN_TABLE):
        up = w >= 0
        xs, ys = x >> step, y >> step
        x, y, w = (np.where(up, x - ys, x + ys), np.where(up, y + xs, y - xs),
                   np.where(up, w - table, w + table))
    u_i, clip_i = sat_s16_array(rnd_array(x, 4))
    u_q, clip_q = sat_s16_array(rnd_array(y, 4))
    return u_i, u_q, clip_i | clip_q


# interpolator

def _delayed(x, d):
    """x[m - d] for m in range(len(x)), zero before the stream."""
    if d == 0:
        return x.copy()
    if d >= len(x):
        return np.zeros(len(x), dtype=np.int64)
    return np.concatenate([np.zeros(d, dtype=np.int64), x[:-d]])


def interpolate_arrays(comp_i, comp_q, n_out):
    """Interpolator outputs j = 0 .. n_out-1 as numpy arrays (i, q, clip)."""
    if n_out <= 0:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, np.zeros(0, dtype=bool)
    n_in = ((n_out - 1) >> 5) + 1
    chans = []
    for comp in (comp_i, comp_q):
        x = np.zeros(n_in, dtype=np.int64)
        part = np.asarray(comp, dtype=np.int64)[:n_in]
        x[:len(part)] = part
        chans.append(x)
    clip = np.zeros(32 * n_in, dtype=bool)

    for level, hb in enumerate(coefficients()["interp"], start=1):
        pairs = hb["pairs"]
        stride = 1 << (6 - level)
        outs = []
        for x in chans:
            even, even_clip = sat_s16_array(rnd_array(np.convolve(x, hb["taps"])[:len(x)], 17))
            clip[::stride] |= even_clip
            if hb["c"] is None:
                odd = _delayed(x, pairs - 1)
            else:
                odd, odd_clip = sat_s16_array(rnd_array(hb["c"] * _delayed(x, 1), 17))
                clip[stride // 2::stride] |= odd_clip
            y = np.empty(2 * len(x), dtype=np.int64)
            y[0::2], y[1::2] = even, odd
            outs.append(y)
        chans = outs
    return chans[0][:n_out], chans[1][:n_out], clip[:n_out]


def interpolate(samples, n_out):
    """Interpolator outputs j = 0 .. n_out-1 as a list of (i, q, clip_flag)."""
    comp = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    i, q, clip = interpolate_arrays(comp[:, 0], comp[:, 1], n_out)
    return [(int(a), int(b), bool(c)) for a, b, c in zip(i, q, clip)]


def interpolate_reference(samples, n_out):
    """Interpolator from the index formulas one output at a time, for cross-checks."""
    half_bands = coefficients()["interp"]
    levels = [{}]
    for n, (i, q) in enumerate(samples):
        levels[0][n] = (i, q)
    levels += [{} for _ in half_bands]
    narrowed = {}

    def value(level, index):
        if index < 0:
            return (0, 0)
        memo = levels[level]
        if index in memo:
            return memo[index]
        if level == 0:
            return (0, 0)
        hb = half_bands[level - 1]
        pairs, m = hb["pairs"], index >> 1
        slot = index << (5 - level)
        if index % 2 == 0:
            result, hit = [], False
            for part in (0, 1):
                acc = sum(g * (value(level - 1, m - j)[part] + value(level - 1, m - 2 * pairs + 1 + j)[part])
                          for j, g in enumerate(hb["g"]))
                out, clipped = sat_s16(rnd(acc, 17))
                result.append(out)
                hit |= clipped
            narrowed[slot] = narrowed.get(slot, False) or hit
            memo[index] = tuple(result)
        elif hb["c"] is None:
            memo[index] = value(level - 1, m - pairs + 1)
        else:
            src = value(level - 1, m - 1)
            result = [sat_s16(rnd(hb["c"] * v, 17)) for v in src]
            narrowed[slot] = narrowed.get(slot, False) or result[0][1] or result[1][1]
            memo[index] = (result[0][0], result[1][0])
        return memo[index]

    out = []
    for j in range(n_out):
        i, q = value(5, j)
        out.append((i, q, narrowed.get(j, False)))
    return out


# stage filters

def filter_accumulate(h, line):
    """Symmetric accumulate of one slot, line[k] = x[n-k] for k = 0..190."""
    acc = h[95] * line[95]
    for k in range(95):
        acc += h[k] * (line[k] + line[190 - k])
    return acc


def stage_filter_array(h_full, x):
    """Accumulator for each sample of x, with an empty delay line before x[0]."""
    return np.convolve(np.asarray(x, dtype=np.int64), h_full)[:len(x)]


def stage_run(e_in, i_in, q_in, valid, floor, first):
    """One iteration stage over consecutive samples.

    floor holds FLOOR of the slot in which the stage works on each sample. The
    delay lines start empty, so the first 190 outputs are only settling.
    """
    coef = coefficients()
    magnitude, magnitude_clip, angle = cordic_vector_array(i_in, q_in)
    raw = magnitude if first else np.asarray(e_in, dtype=np.int64)
    env = np.maximum(raw, np.asarray(floor, dtype=np.int64))
    u_i, u_q, _ = cordic_rotate_array(angle)

    e_out, e_clip = sat_u16_array(rnd_array(stage_filter_array(coef["he_full"], env), 17))
    i_out, i_clip = sat_s16_array(rnd_array(stage_filter_array(coef["hp_full"], u_i), 17))
    q_out, q_clip = sat_s16_array(rnd_array(stage_filter_array(coef["hp_full"], u_q), 17))
    clip = e_clip | i_clip | q_clip
    if first:
        clip |= magnitude_clip
    valid = np.asarray(valid, dtype=bool)
    return {"e": e_out, "i": i_out, "q": q_out, "valid": valid, "clip": clip & valid,
            "floored": env, "u_i": u_i, "u_q": u_q}


def output_run(e, i, q, valid, floor, carrier):
    """Output unit: (env, phase, clip) for valid samples, invalid value elsewhere."""
    floor = np.asarray(floor, dtype=np.int64)
    carrier = np.asarray(carrier, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    _, _, angle = cordic_vector_array(i, q)
    phase = ((angle + 8) >> 4) & 0xFFFF
    level = np.maximum(np.asarray(e, dtype=np.int64), floor)
    env, clip = sat_u16_array(rnd_array(level * carrier, 15))
    idle, _ = sat_u16_array(rnd_array(floor * carrier, 15))
    return (np.where(valid, env, idle), np.where(valid, phase, 0), clip & valid)


# whole data path

def levels_by_slot(levels, first_slot, count):
    """FLOOR and CARRIER in force in slots first_slot .. first_slot+count-1."""
    if not levels or levels[0][0] > first_slot:
        raise ValueError("the first LEVELS entry must be in force from slot %d" % first_slot)
    floor = np.zeros(count, dtype=np.int64)
    carrier = np.zeros(count, dtype=np.int64)
    for slot, fl, ca in levels:
        start = max(slot - first_slot, 0)
        floor[start:] = fl
        carrier[start:] = ca
    return floor, carrier


def simulate(samples, levels, n_polar, n_stages=5, preroll=PREROLL):
    """Run the data path and return every unit's arrays, indexed by sample j."""
    if not 3 <= n_stages <= 5:
        raise ValueError("n_stages must be 3 to 5")
    comp = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    j_end = max(n_polar - SYMBOL_SLOTS, 1)
    js = np.arange(-preroll, j_end, dtype=np.int64)

    # slot tables from slot -1
    last_slot = SYMBOL_SLOTS + j_end + n_stages + 2
    floor, carrier = levels_by_slot(levels, -1, last_slot + 2)

    def at(slots):
        return floor[slots + 1], carrier[slots + 1]

    interp_i, interp_q, interp_clip = interpolate_arrays(comp[:, 0], comp[:, 1], j_end)
    pad = np.zeros(preroll, dtype=np.int64)
    i_cur = np.concatenate([pad, interp_i])
    q_cur = np.concatenate([pad, interp_q])
    e_cur = np.zeros(len(js), dtype=np.int64)
    valid = js >= 0

    stages = []
    for k in range(1, n_stages + 1):
        fl, _ = at(SYMBOL_SLOTS + js + k)
        result = stage_run(e_cur, i_cur, q_cur, valid, fl, first=(k == 1))
        stages.append(result)
        e_cur, i_cur, q_cur = result["e"], result["i"], result["q"]

    fl, ca = at(SYMBOL_SLOTS + js + n_stages + 1)
    env, phase, out_clip = output_run(e_cur, i_cur, q_cur, valid, fl, ca)

    # polar samples, invalid unless the output unit had a stream sample
    polar_slots = np.arange(n_polar, dtype=np.int64) - 1
    fl, ca = at(polar_slots)
    polar_env, _ = sat_u16_array(rnd_array(fl * ca, 15))
    polar_phase = np.zeros(n_polar, dtype=np.int64)
    polar_valid = np.zeros(n_polar, dtype=bool)
    m = js + SYMBOL_SLOTS + n_stages + 2
    keep = valid & (m < n_polar)
    polar_env[m[keep]] = env[keep]
    polar_phase[m[keep]] = phase[keep]
    polar_valid[m[keep]] = True

    # clip events by slot
    clip_slots = []
    data = js >= 0
    units = [(interp_clip, 0)] + [(stage["clip"][data], k) for k, stage in enumerate(stages, 1)]
    units.append((out_clip[data], n_stages + 1))
    for flags, offset in units:
        slots = SYMBOL_SLOTS + np.nonzero(flags)[0] + offset
        clip_slots.append([int(s) for s in slots if s < n_polar])
    while len(clip_slots) < 7:
        clip_slots.insert(len(clip_slots) - 1, [])

    return {
        "j": js,
        "interp": (interp_i, interp_q, interp_clip),
        "stages": stages,
        "output": (env, phase, out_clip),
        "env": polar_env,
        "phase": polar_phase,
        "valid": polar_valid,
        "clip_slots": clip_slots,
        "latency": latency(n_stages),
    }


def latency(n_stages=5):
    return SYMBOL_SLOTS + n_stages + 2 + INTERP_DELAY + STAGE_DELAY * n_stages


def run_stream(samples, levels, n_polar, n_stages=5):
    """Polar samples 0 .. n_polar-1 for a composite stream starting at sample 0."""
    sim = simulate(samples, levels, n_polar, n_stages)
    return {
        "env": [int(v) for v in sim["env"]],
        "phase": [int(v) for v in sim["phase"]],
        "valid": [int(v) for v in sim["valid"]],
        "clip_slots": sim["clip_slots"],
        "latency": sim["latency"],
    }


# self-check

class Checker:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%-4s %-44s %s" % ("ok" if ok else "FAIL", name, detail), flush=True)
        if not ok:
            self.failed += 1


def _angle_error(angle, reference):
    diff = (angle - reference) % (1 << ANGLE_BITS)
    return min(diff, (1 << ANGLE_BITS) - diff)


def selftest():
    rng = random.Random(20260)
    checker = Checker()
    check = checker.check
    started = time.time()
    units_per_radian = 2 ** ANGLE_BITS / (2 * math.pi)

    # compare the vectoring CORDIC with atan2 and hypot
    vectors = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(20000)]
    for _ in range(10000):
        radius, turn = 2 ** rng.uniform(3, 15), rng.uniform(-math.pi, math.pi)
        vectors.append((round(radius * math.cos(turn)), round(radius * math.sin(turn))))
    vectors += [(-32768, -32768), (-32768, 0), (0, -32768), (32767, 32767), (-1, 0), (0, 1)]
    worst_angle = worst_mag = 0.0
    for i, q in vectors:
        magnitude, clip, angle = cordic_vector(i, q)
        true_mag = CORDIC_GAIN * math.hypot(i, q)
        if not clip:
            worst_mag = max(worst_mag, abs(magnitude - true_mag))
        if i or q:
            # allow the residual angle plus 6 LSB of y against x
            limit = 10 + 6 * units_per_radian / (16 * math.hypot(i, q))
            ref = math.atan2(q, i) * units_per_radian
            worst_angle = max(worst_angle, _angle_error(angle, ref) / limit)
    check("vectoring angle vs atan2", worst_angle <= 1.0,
          "worst %.2f of the limit 10 + 6/(16|v|) rad (units of 2^-20 turn)" % worst_angle)
    check("vectoring magnitude vs K hypot", worst_mag <= 2.0,
          "worst %.3f LSB, limit 2" % worst_mag)
    check("vectoring of the zero vector", cordic_vector(0, 0) == (0, False, sum(ATAN_TABLE)),
          "angle %d, table sum %d" % (cordic_vector(0, 0)[2], sum(ATAN_TABLE)))
    over = cordic_vector(32767, 32767)
    check("vectoring magnitude saturates", over[0] == 65535 and over[1],
          "(32767, 32767) gives %d, clip %s" % (over[0], over[1]))

    # compare the rotation CORDIC with cos and sin
    angles = [rng.randrange(1 << ANGLE_BITS) for _ in range(20000)]
    angles += [0, 1 << 18, (1 << 18) + 1, 1 << 19, 3 << 18, (3 << 18) - 1, ANGLE_MASK]
    target = CORDIC_GAIN * 16384
    worst_radius = worst_rot = 0.0
    for z in angles:
        u_i, u_q, _ = cordic_rotate(z)
        worst_radius = max(worst_radius, abs(math.hypot(u_i, u_q) - target))
        worst_rot = max(worst_rot, _angle_error(math.atan2(u_q, u_i) * units_per_radian, z))
    check("rotation magnitude vs K x 16384", worst_radius <= 2.0,
          "worst %.3f LSB from %.1f, limit 2" % (worst_radius, target))
    check("rotation angle", worst_rot <= 16, "worst %.2f of 2^20, limit 16" % worst_rot)

    # compare the numpy CORDICs with the scalar ones
    i_arr = np.array([v[0] for v in vectors])
    q_arr = np.array([v[1] for v in vectors])
    mag, clip, ang = cordic_vector_array(i_arr, q_arr)
    same = all((int(mag[n]), bool(clip[n]), int(ang[n])) == cordic_vector(*vectors[n])
               for n in range(len(vectors)))
    check("vectoring, numpy equals scalar", same, "%d vectors" % len(vectors))
    r_i, r_q, r_clip = cordic_rotate_array(np.array(angles))
    same = all((int(r_i[n]), int(r_q[n]), bool(r_clip[n])) == cordic_rotate(angles[n])
               for n in range(len(angles)))
    check("rotation, numpy equals scalar", same, "%d angles" % len(angles))

    # compare the interpolator with its index formulas, overdriven to clip
    stream = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(40)]
    stream += [(32767, -32768)] * 6 + [(-32768, 32767)] * 6
    fast = interpolate(stream, 32 * len(stream) + 300)
    slow = interpolate_reference(stream, 32 * len(stream) + 300)
    clips = sum(1 for v in fast if v[2])
    check("interpolator, numpy equals index formulas", fast == slow,
          "%d outputs, %d clip slots" % (len(fast), clips))
    check("interpolator clips on a full-scale step", clips > 0, "%d clip slots" % clips)

    # hold a constant composite and check the DC gain of 1/K
    level = 30000
    out = interpolate([(level, -level)] * 64, 2048)
    settled = out[600:]
    expect = rnd(level * coefficients()["interp"][4]["c"], 17)
    ok = all(v[0] == expect and v[1] == -expect for v in settled) and abs(expect - level / CORDIC_GAIN) <= 1
    check("interpolator DC gain 1/K", ok, "%d in, %d out, %.2f ideal" % (level, settled[0][0], level / CORDIC_GAIN))

    # compare the stage filter with its symmetric form
    coef = coefficients()
    line = np.array([rng.randint(-32768, 32767) for _ in range(600)], dtype=np.int64)
    accs = stage_filter_array(coef["hp_full"], line)
    same = all(filter_accumulate(coef["hp"], [int(line[n - k]) for k in range(191)]) == accs[n]
               for n in range(190, 600))
    check("stage filter, convolution equals symmetric form", same, "410 slots")
    check("stage DC gains", int(coef["he_full"].sum()) == 1 << 17 and int(coef["hp_full"].sum()) == 119391,
          "he %d, hp %d" % (coef["he_full"].sum(), coef["hp_full"].sum()))

    # hold a constant envelope above FLOOR through every stage
    levels = [(-1, 0x0200, 0x8000)]
    n_polar = SYMBOL_SLOTS + 7 + 2000
    sim = simulate([(12000, 9000)] * 80, levels, n_polar)
    j = sim["j"]
    window = (j >= 1400) & (j < 2000 - 10)
    magnitude = sim["stages"][0]["floored"][window]
    envs = [stage["e"][window] for stage in sim["stages"]]
    flat = len(set(magnitude.tolist())) == 1 and all(np.array_equal(e, magnitude) for e in envs)
    check("envelope filter DC gain", flat, "stage 1 magnitude %d, stage 5 e_out %d..%d"
          % (magnitude[0], envs[-1].min(), envs[-1].max()))

    # send a full-scale complex tone and check envelope, phase and latency
    tone_hz, amplitude = 2000.0, 32767
    rate = 46.51e3
    n_comp = 360
    stream = [(int(round(amplitude * math.cos(2 * math.pi * tone_hz * n / rate))),
               int(round(amplitude * math.sin(2 * math.pi * tone_hz * n / rate)))) for n in range(n_comp)]
    carrier = 0x6000
    n_polar = SYMBOL_SLOTS + 32 * n_comp
    res = run_stream(stream, [(-1, 0x0200, carrier)], n_polar)
    lat = res["latency"]
    idx = range(lat + 600, n_polar - 600)
    want_env = amplitude * carrier / 32768.0
    env_err = max(abs(res["env"][m] - want_env) for m in idx)
    phase_err = 0.0
    for m in idx:
        ref = tone_hz * (m - lat) / (32 * rate) * 65536
        diff = (res["phase"][m] - ref) % 65536
        phase_err = max(phase_err, min(diff, 65536 - diff))
    env_limit = 5e-4 * want_env + 2
    check("full-scale tone envelope", env_err <= env_limit and all(res["valid"][m] for m in idx),
          "worst %.2f LSB from %.1f, limit %.1f" % (env_err, want_env, env_limit))
    check("full-scale tone phase and latency", phase_err <= 4,
          "worst %.2f of 2^16 at L = %d, limit 4" % (phase_err, lat))

    # expect interpolator clips only, because its passband gain peaks just above one
    counts = [len(s) for s in res["clip_slots"]]
    check("full-scale tone clips only in the interpolator", not any(counts[1:]),
          "clip slots by unit %s" % counts)

    # check the invalid value and the first valid polar sample
    first = res["valid"].index(1)
    idle = rnd(0x0200 * carrier, 15)
    ok = (first == SYMBOL_SLOTS + 7 and all(e == idle for e in res["env"][:first])
          and not any(res["phase"][:first]))
    check("invalid value and first valid sample", ok, "first valid %d, invalid env %d" % (first, res["env"][0]))

    # find the centre of an isolated composite sample at 32n + L, for 5 and 3 stages
    for n_stages in (5, 3):
        n = 5
        stream = [(0, 0)] * n + [(20000, 0)]
        lat = latency(n_stages)
        res = run_stream(stream, [(-1, 0, 0x8000)], 32 * n + lat + 400, n_stages)
        peak = max(range(len(res["env"])), key=lambda m: res["env"][m])
        check("impulse centre, %d stages" % n_stages, peak == 32 * n + lat,
              "peak at %d, expected %d" % (peak, 32 * n + lat))

    # change LEVELS mid-stream and overdrive the output
    n_polar = latency() + 600
    change = latency() + 300
    levels = [(-1, 0x0200, 0x8000), (change, 0x0200, 0xFFFF)]
    res = run_stream([(30000, 30000)] * 40, levels, n_polar)
    out_slots = res["clip_slots"][6]
    expect = list(range(change, n_polar))
    check("output clip slots follow CARRIER", out_slots == expect,
          "%d clip slots from %s, expected %d from %d"
          % (len(out_slots), out_slots[0] if out_slots else None, len(expect), change))
    check("polar env saturates", res["env"][n_polar - 1] == 65535, "last env %d" % res["env"][n_polar - 1])

    # raise FLOOR above the envelope and find the slot each unit takes it in
    change = SYMBOL_SLOTS - 640
    levels = [(-1, 0x0200, 0x8000), (change, 0x3000, 0x8000)]
    sim = simulate([(1000, 1000)] * 40, levels, SYMBOL_SLOTS + 700)
    j = sim["j"]
    hits = [int(j[np.nonzero(stage["floored"] == 0x3000)[0][0]]) for stage in sim["stages"]]
    expect = [change - SYMBOL_SLOTS - k for k in range(1, 6)]
    idle = sim["env"][:SYMBOL_SLOTS + 7]
    ok = hits == expect and idle[change] == 0x0200 and idle[change + 1] == 0x3000
    check("FLOOR taken per slot", ok, "first floored j by stage %s, expected %s, invalid env %d then %d"
          % (hits, expect, idle[change], idle[change + 1]))

    # start the stage delay lines twice as early and expect the same stream
    stream = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(60)]
    levels = [(-1, 0x0200, 0x8000), (9000, 0x0400, 0x7000)]
    short = simulate(stream, levels, SYMBOL_SLOTS + 1500)
    long = simulate(stream, levels, SYMBOL_SLOTS + 1500, preroll=2 * PREROLL)
    same = all(np.array_equal(short[key], long[key]) for key in ("env", "phase", "valid"))
    same &= short["clip_slots"] == long["clip_slots"]
    check("pre-roll long enough", same, "%d and %d slots before j = 0" % (PREROLL, 2 * PREROLL))

    # time a test segment
    began = time.time()
    run_stream(stream, levels, SYMBOL_SLOTS + 1500)
    seconds = time.time() - began
    check("segment run time", seconds < 5, "%.3f s for n_polar %d" % (seconds, SYMBOL_SLOTS + 1500))

    print("%d check(s) failed, %.1f s" % (checker.failed, time.time() - started), flush=True)
    return 1 if checker.failed else 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    print("usage: pex_model.py --selftest", file=sys.stderr)
    sys.exit(2)
