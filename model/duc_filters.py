#!/usr/bin/env python3
"""Default FIR coefficients, NCO tables and spectral figures of the band partition.

Needs Python 3 with numpy (pip install numpy). Run from anywhere:

    python3 model/duc_filters.py            # print the figures, write rtl/duc_band_coef_pkg.sv
    python3 model/duc_filters.py --check    # exit 1 if a target is missed or the package is stale
"""

import argparse
import functools
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "duc_band_coef_pkg.sv"

NTAPS_RANGE = range(7, 16, 2)
NTAPS_PLANNED = 7
DC_SUM = round(0.512 * 32768)
CIC_ORDER = 4
CIC_RATE = 10
PASSBAND = 0.25
GRID = np.linspace(0.0, PASSBAND, 2001)
STOPBAND = np.linspace(0.35, 0.5, 301)
RIPPLE_GOAL_DB = 0.16
STOP_WEIGHTS = (0.0, 0.0001, 0.0003, 0.001)


def wrap32(values):
    return ((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def sat16(values):
    return np.clip(values, -32768, 32767), (values < -32768) | (values > 32767)


# Frequency responses (f in cycles per band-rate sample)

def full_taps(half):
    half = [int(v) for v in half]
    return np.array(half + half[-2::-1], dtype=np.int64)


def fir_gain(taps, freq):
    k = np.arange(len(taps)) - (len(taps) - 1) / 2
    return np.abs(np.cos(2 * np.pi * np.outer(freq, k)) @ taps) / 32768


@functools.lru_cache(maxsize=None)
def cosine_basis(ntaps, band):
    k = np.arange(ntaps) - (ntaps - 1) / 2
    return np.cos(2 * np.pi * np.outer(GRID if band == "pass" else STOPBAND, k)) / 32768


def cic_gain(freq):
    # Relative to the DC gain of 1,000, so 1 at f = 0
    freq = np.asarray(freq, dtype=float)
    num = np.sin(np.pi * freq)
    den = CIC_RATE * np.sin(np.pi * freq / CIC_RATE)
    ratio = np.where(np.abs(den) < 1e-15, 1.0, num / np.where(den == 0, 1.0, den))
    return np.abs(ratio) ** CIC_ORDER


CHAIN_SCALE = 1000 / 512


def chain_gain(taps, freq):
    return fir_gain(taps, freq) * cic_gain(freq) * CHAIN_SCALE


# A complex tone at f leaves the CIC with images at f + k, k = -5..4 (the
# output rate is ten band-rate samples). Their sum bounds the output magnitude.
CIC_MAIN = cic_gain(GRID)
CIC_IMAGES = sum(cic_gain(GRID + k) for k in range(-CIC_RATE // 2, CIC_RATE // 2))


def figures(taps):
    chain = chain_gain(taps, GRID)
    envelope = fir_gain(taps, GRID) * CIC_IMAGES * CHAIN_SCALE
    return {
        "dc": taps.sum() / 32768,
        "chain_dc": chain[0],
        "ripple_db": 20 * np.log10(chain.max() / chain.min()),
        "chain_peak": chain.max(),
        "envelope_peak": envelope.max(),
        "fir_peak": fir_gain(taps, GRID).max(),
        "fir_stop": fir_gain(taps, STOPBAND).max(),
    }


# FIR design
#
# Neither the chain nor the sum over its CIC images may rise above the DC gain
# in the passband, or a full-scale tone near 0.25 Fs_in clips at the CIC
# output. That bound alone costs about 0.135 dB of ripple at every tap count,
# so the search holds the ripple under RIPPLE_GOAL_DB and spends the freedom
# left on a low FIR gain from 0.35 to 0.5 Fs_in.

def cost(half):
    taps = full_taps(half)
    fir = np.abs(cosine_basis(len(taps), "pass") @ taps)
    chain = fir * CIC_MAIN * CHAIN_SCALE
    envelope = fir * CIC_IMAGES * CHAIN_SCALE
    ripple = 20 * np.log10(chain.max() / chain.min())
    over = max(0.0, 20 * np.log10(envelope.max() / chain[0]))
    over = max(over, 20 * np.log10(chain.max() / chain[0]))
    fir_over = max(0.0, fir.max() - 0.79)
    range_over = max(0, np.abs(taps).max() - 32767)
    stop = np.abs(cosine_basis(len(taps), "stop") @ taps).max()
    return (100 * max(0.0, ripple - RIPPLE_GOAL_DB) + 0.01 * ripple + 100 * over
            + 100 * fir_over + range_over + 0.1 * stop)


def design_real(ntaps, stop_weight):
    half_count = (ntaps + 1) // 2
    centre = half_count - 1
    target_chain = 0.9998 * CIC_MAIN / CIC_IMAGES
    target_chain[0] = 1.0
    target_fir = target_chain / (cic_gain(GRID) * CHAIN_SCALE)

    # h_centre = S - 2 * sum(others), so the DC sum is exact
    k = np.arange(half_count)
    freq = np.concatenate((GRID, STOPBAND))
    basis = 2 * np.cos(2 * np.pi * np.outer(freq, centre - k[:-1])) - 2
    rhs = np.concatenate((target_fir, np.zeros_like(STOPBAND))) * 32768 - DC_SUM
    weights = np.concatenate((np.ones_like(GRID), np.full_like(STOPBAND, stop_weight)))
    for _ in range(200):
        solution, *_ = np.linalg.lstsq(basis * weights[:, None], rhs * weights, rcond=None)
        error = np.abs(basis @ solution - rhs)
        weights[: len(GRID)] *= (error[: len(GRID)] / error[: len(GRID)].max() + 1e-9) ** 0.5
        weights[: len(GRID)] /= weights[: len(GRID)].max()
    half = np.append(solution, DC_SUM - 2 * solution.sum())
    return half


def design_integer(ntaps):
    results = [refine(design_real(ntaps, weight)) for weight in STOP_WEIGHTS]
    return min(results, key=cost)


def refine(real):
    half = [int(round(v)) for v in real[:-1]]
    half.append(DC_SUM - 2 * sum(half))
    best = cost(half)
    steps = [64, 16, 4, 1]
    for step in steps:
        improved = True
        while improved:
            improved = False
            candidates = []
            for j in range(len(half) - 1):
                for sign in (-1, 1):
                    trial = list(half)
                    trial[j] += sign * step
                    trial[-1] -= 2 * sign * step
                    candidates.append(trial)
                    for i in range(len(half) - 1):
                        if i != j:
                            pair = list(trial)
                            pair[i] -= sign * step
                            pair[-1] += 2 * sign * step
                            candidates.append(pair)
            for trial in candidates:
                value = cost(trial)
                if value < best - 1e-12:
                    best = value
                    half = trial
                    improved = True
    assert sum(full_taps(half)) == DC_SUM
    return half


# NCO

# The table peaks at 32766, not 32767: with the first-order correction the
# NCO magnitude then stays below 32767.5, and a full-scale input at any angle
# cannot push the mixer output to 32768.
NCO_AMPLITUDE = 32766
INDEX = np.arange(256)
SINE = np.round(NCO_AMPLITUDE * np.sin((INDEX + 0.5) * np.pi / 512)).astype(np.int64)
SLOPE = np.round(np.pi / 4 * SINE).astype(np.int64)


def nco(phase):
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFFFFFF
    quadrant = phase >> 30
    index = (phase >> 22) & 255
    offset = ((phase >> 10) & 4095) - 2048
    s = SINE[index] + ((offset * SLOPE[255 - index] + (1 << 18)) >> 19)
    c = SINE[255 - index] - ((offset * SLOPE[index] + (1 << 18)) >> 19)
    s = np.clip(s, -32767, 32767)
    c = np.clip(c, -32767, 32767)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    return sine, cosine


SFDR_LENGTH = 1 << 16
SFDR_GUARD = 24

SWEEP = [
    0x00000001, 0x000003FF, 0x00000400, 0x00012345, 0x00400000, 0x003FFFFF,
    0x00400001, 0x01000000, 0x019999A0, 0x0A3D70A4, 0x12345679, 0x1999999A,
    0x20000000, 0x20000001, 0x2AAAAAAB, 0x33333333, 0x3FFFFFFF, 0x40000000,
    0x40000001, 0x4C1BDA5F, 0x55555555, 0x5F5E1000, 0x6487ED51, 0x7FFFFC00,
    0x7FFFFFFF, 0x80000000, 0x9E3779B9, 0xA0000003, 0xC0000000, 0xE6666666,
    0xF0F0F0F1, 0xFFC00000, 0xFFFFF001, 0x0F5C28F6, 0x03243F6B, 0x2B851EB8,
]


def sfdr(fcw, phase=0):
    n = np.arange(SFDR_LENGTH, dtype=np.int64)
    sine, cosine = nco(n * fcw + phase)
    window = np.kaiser(SFDR_LENGTH, 20.0)
    spectrum = np.abs(np.fft.fft((cosine + 1j * sine) * window)) ** 2
    carrier = int(np.argmax(spectrum))
    rest = spectrum.copy()
    bins = (np.arange(SFDR_LENGTH) - carrier + SFDR_LENGTH // 2) % SFDR_LENGTH - SFDR_LENGTH // 2
    rest[np.abs(bins) <= SFDR_GUARD] = 0
    spur = int(np.argmax(rest))
    return 10 * np.log10(spectrum[carrier] / max(rest[spur], 1e-300)), spur / SFDR_LENGTH


# Bit-exact chain

def fir_exact(taps, x):
    acc = np.convolve(x, taps)[: len(x)]
    return sat16((acc + (1 << 14)) >> 15)


def cic_exact(y):
    comb = y.astype(np.int64)
    for _ in range(CIC_ORDER):
        comb = wrap32(comb - np.concatenate(([0], comb[:-1])))
    stuffed = np.zeros(len(y) * CIC_RATE, dtype=np.int64)
    stuffed[::CIC_RATE] = comb
    integ = stuffed
    for _ in range(CIC_ORDER):
        integ = wrap32(np.cumsum(integ))
    return sat16((integ + 256) >> 9)


def mixer_exact(i_in, q_in, sine, cosine):
    i_out = sat16((i_in * cosine - q_in * sine + (1 << 14)) >> 15)
    q_out = sat16((i_in * sine + q_in * cosine + (1 << 14)) >> 15)
    return i_out, q_out


CHAIN_TONES = [0.0, 0.2, -0.2, 0.25, -0.25]
CHAIN_FCWS = [0x00000000, 0x1999999A, 0x4C1BDA5F, 0x40000000, 0xC0000001]
CHAIN_SAMPLES = 600
CHAIN_RAMP = 64


def chain_exact(taps, tone, start_phase, fcw, ramp=CHAIN_RAMP):
    # Full-scale complex tone of magnitude 32767 with a raised-cosine onset,
    # so that only the steady state is judged
    n = np.arange(CHAIN_SAMPLES)
    envelope = np.ones(CHAIN_SAMPLES)
    if ramp:
        envelope[:ramp] = 0.5 - 0.5 * np.cos(np.pi * n[:ramp] / ramp)
    angle = 2 * np.pi * tone * n + start_phase
    x_i = np.trunc(32767 * envelope * np.cos(angle)).astype(np.int64)
    x_q = np.trunc(32767 * envelope * np.sin(angle)).astype(np.int64)
    y_i, fir_sat_i = fir_exact(taps, x_i)
    y_q, fir_sat_q = fir_exact(taps, x_q)
    w_i, cic_sat_i = cic_exact(y_i)
    w_q, cic_sat_q = cic_exact(y_q)
    phase = np.arange(len(w_i), dtype=np.int64) * fcw
    sine, cosine = nco(phase)
    (m_i, mix_sat_i), (m_q, mix_sat_q) = mixer_exact(w_i, w_q, sine, cosine)
    cic_sat = cic_sat_i | cic_sat_q
    # CIC_SAT counts cycles, each the output pair (2m, 2m+1)
    cic_sat_pairs = cic_sat.reshape(-1, 2).any(axis=1)
    return {
        "fir_sat": int(np.sum(fir_sat_i | fir_sat_q)),
        "cic_sat": int(np.sum(cic_sat)),
        "cic_sat_cycles": int(np.sum(cic_sat_pairs)),
        "mix_sat": int(np.sum(mix_sat_i | mix_sat_q)),
        "fir_peak": int(max(np.abs(y_i).max(), np.abs(y_q).max())),
        "cic_peak": int(max(np.abs(w_i).max(), np.abs(w_q).max())),
        "mix_peak": int(max(np.abs(m_i).max(), np.abs(m_q).max())),
    }


def dc_worst(taps, angles=8192):
    # Full-scale DC at every input angle, each against the NCO phases around
    # the one that turns it onto a rail. The settled FIR output is exact, so
    # only the roundings and the NCO magnitude decide the peak.
    theta = 2 * np.pi * np.arange(angles) / angles
    x_i = np.trunc(32767 * np.cos(theta)).astype(np.int64)
    x_q = np.trunc(32767 * np.sin(theta)).astype(np.int64)
    dc_sum = int(taps.sum())
    w_i = (((dc_sum * x_i + (1 << 14)) >> 15) * 1000 + 256) >> 9
    w_q = (((dc_sum * x_q + (1 << 14)) >> 15) * 1000 + 256) >> 9
    angle = np.arctan2(w_q, w_i)
    peak = 0
    for turn in (0.0, 0.25, 0.5, 0.75):
        target = ((turn - angle / (2 * np.pi)) * 2**32).astype(np.int64)
        phase = (target[:, None] + (np.arange(-256, 257)[None, :] << 10)) & 0xFFFFFFFF
        sine, cosine = nco(phase)
        i_out = (w_i[:, None] * cosine - w_q[:, None] * sine + (1 << 14)) >> 15
        q_out = (w_i[:, None] * sine + w_q[:, None] * cosine + (1 << 14)) >> 15
        peak = max(peak, i_out.max(), q_out.max(), -i_out.min() - 1, -q_out.min() - 1)
    return int(peak)


# Generated package

def package_text(designs):
    lines = [
        "// Generated by model/duc_filters.py. Do not edit by hand; run the script again.",
        "package duc_band_coef_pkg;",
        "",
        "  // Default coefficients, COEF0 (outer tap) to COEF(U-1) (centre tap)",
        "  function automatic logic signed [15:0] default_coef(input int ntaps, input int k);",
        "    default_coef = '0;",
        "    case (ntaps)",
    ]
    for ntaps, half in designs.items():
        lines.append(f"      {ntaps}: begin")
        lines.append("        case (k)")
        for k, value in enumerate(half):
            literal = f"-16'sd{-value}" if value < 0 else f"16'sd{value}"
            lines.append(f"          {k}: default_coef = {literal};")
        lines.append("          default: default_coef = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: default_coef = '0;",
        "    endcase",
        "  endfunction",
        "",
    ]
    for name, table in (("sine_table", SINE), ("slope_table", SLOPE)):
        lines.append(f"  function automatic logic [14:0] {name}(input logic [7:0] index);")
        lines.append("    case (index)")
        for i, value in enumerate(table):
            lines.append(f"      8'd{i}: {name} = 15'd{value};")
        lines.append(f"      default: {name} = 15'd0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="judge the targets and the package on disk, write nothing")
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--ntaps", type=int, default=NTAPS_PLANNED)
    parser.add_argument("--ripple-db", type=float, default=0.2)
    parser.add_argument("--fir-peak", type=float, default=0.8)
    parser.add_argument("--sfdr-dbc", type=float, default=90.0)
    args = parser.parse_args()

    designs = {ntaps: design_integer(ntaps) for ntaps in NTAPS_RANGE}
    text = package_text(designs)
    if not args.check:
        args.package.write_text(text)

    misses = []
    print("Figures produced by model/duc_filters.py")
    print()
    print("FIR defaults (Q1.15, COEF0 outer to COEF(U-1) centre) with the CIC, 0 to 0.25 Fs_in")
    print()
    print(f"{'taps':>4}  {'coefficients':<60} {'DC gain':>8} {'ripple dB':>9} "
          f"{'peak gain':>9} {'image sum':>9} {'FIR peak':>8} {'FIR stop':>8}")
    for ntaps, half in designs.items():
        result = figures(full_taps(half))
        flat = result["ripple_db"] <= args.ripple_db
        print(f"{ntaps:>4}  {' '.join(str(v) for v in half):<60} {result['dc']:>8.6f} "
              f"{result['ripple_db']:>9.4f} {result['chain_peak']:>9.6f} "
              f"{result['envelope_peak']:>9.6f} {result['fir_peak']:>8.4f} {result['fir_stop']:>8.4f}"
              f"{'' if flat else '  not flat to ' + str(args.ripple_db) + ' dB'}")
        if ntaps == args.ntaps:
            if not flat:
                misses.append(f"ripple {result['ripple_db']:.4f} dB at {ntaps} taps")
            if result["chain_peak"] > 1.0 or result["chain_peak"] > result["chain_dc"] + 1e-12:
                misses.append(f"chain gain {result['chain_peak']:.6f} above its DC gain")
            if result["fir_peak"] >= args.fir_peak:
                misses.append(f"FIR peak gain {result['fir_peak']:.4f}")
    if args.ntaps not in designs:
        misses.append(f"no design for {args.ntaps} taps")
    print()

    print(f"NCO spurious-free dynamic range, complex output, {len(SWEEP)} FCW values, "
          f"{SFDR_LENGTH} samples, Kaiser window (beta 20)")
    worst = None
    for fcw in SWEEP:
        value, where = sfdr(fcw, phase=0x01234567)
        if worst is None or value < worst[0]:
            worst = (value, fcw, where)
    print(f"  worst {worst[0]:.1f} dBc at FCW 0x{worst[1]:08X} "
          f"({worst[1] / 2**32:.6f} Fs_out), spur at {worst[2]:.6f} Fs_out")
    every_phase = np.arange(1 << 22, dtype=np.int64) << 10
    sine, cosine = nco(every_phase)
    magnitude = np.hypot(sine, cosine)
    print(f"  output magnitude {magnitude.min():.1f} to {magnitude.max():.1f} over all table "
          f"entries and offsets")
    if worst[0] < args.sfdr_dbc:
        misses.append(f"SFDR {worst[0]:.1f} dBc below {args.sfdr_dbc} dBc")
    print()

    taps = full_taps(designs.get(args.ntaps, designs[NTAPS_PLANNED]))
    print(f"Full-scale complex tones (magnitude 32767, {CHAIN_RAMP}-sample onset) through "
          f"the bit-exact chain at {args.ntaps} taps,")
    print(f"{len(CHAIN_FCWS)} FCW values and 8 start phases each")
    print()
    print(f"{'tone':>6}  {'FIR peak':>8} {'CIC peak':>8} {'mixer peak':>10} "
          f"{'FIR sat':>7} {'CIC sat':>7} {'mixer sat':>9}")
    for tone in CHAIN_TONES:
        peaks = {"fir_peak": 0, "cic_peak": 0, "mix_peak": 0,
                 "fir_sat": 0, "cic_sat": 0, "mix_sat": 0}
        for fcw in CHAIN_FCWS:
            for start in range(8):
                result = chain_exact(taps, tone, start * np.pi / 4 + 0.1, fcw)
                for key in peaks:
                    peaks[key] = max(peaks[key], result[key]) if key.endswith("peak") \
                        else peaks[key] + result[key]
        print(f"{tone:>6.2f}  {peaks['fir_peak']:>8} {peaks['cic_peak']:>8} "
              f"{peaks['mix_peak']:>10} {peaks['fir_sat']:>7} {peaks['cic_sat']:>7} "
              f"{peaks['mix_sat']:>9}")
        if peaks["fir_sat"] or peaks["cic_sat"] or peaks["mix_sat"]:
            misses.append(f"saturation with a full-scale tone at {tone} Fs_in")
    worst_dc = dc_worst(taps)
    print()
    print(f"Full-scale DC at 8192 input angles against the worst NCO phase: mixer peak "
          f"{worst_dc} ({'saturates' if worst_dc > 32767 else 'no saturation'})")
    if worst_dc > 32767:
        misses.append("saturation at the mixer with full-scale DC at its worst angle and phase")
    step = chain_exact(taps, 0.0, 0.0, 0, ramp=0)
    print()
    print(f"A full-scale DC step without onset peaks at {step['cic_peak']} at the CIC "
          f"output ({step['cic_sat']} saturated samples in {step['cic_sat_cycles']} cycles "
          f"of CIC_SAT).")
    print()

    if args.check:
        if not args.package.exists() or args.package.read_text() != text:
            misses.append(f"{args.package} is missing or not what this script generates")
        for miss in misses:
            print(f"MISS {miss}")
        print("CHECK FAIL" if misses else "CHECK PASS")
        return 1 if misses else 0
    print(f"wrote {args.package}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
