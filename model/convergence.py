#!/usr/bin/env python3
# =============================================================================
# convergence.py : closed-loop skew convergence on band-limited noise
# =============================================================================

import argparse
import sys

import numpy as np

import skeq_model as model

SAMPLE_PS = 15.625
FFT_LENGTH = 32768
SKEWS = (0.0, 0.05, -0.08, 0.03, 0.10, -0.04, 0.06, -0.10)
LARGE_SKEWS = (0.0, 0.30, -0.30, 0.10, 0.20, -0.15, 0.25, -0.25)
RMS = 32.0
DIFFERENTIATOR_TAPS = 32
HILBERT_TAPS = 15


# -----------------------------------------------------------------------------
# ADC stimulus
# -----------------------------------------------------------------------------

def skewed_noise(rng, rows, band, skews, rms=RMS, reference=False):
    """Rows of eight-bit samples of band-limited Gaussian noise.

    The noise is flat below band times the Nyquist frequency and zero
    above. Sample n comes from sub-ADC n mod 8, which samples at time
    n + skews[n mod 8] (in samples), by an exact fractional delay.
    """
    length = rows * model.ROW_SAMPLES
    fft_length = max(FFT_LENGTH, 1 << (length - 1).bit_length())
    frequency = np.arange(fft_length // 2 + 1) / fft_length
    passband = (frequency > 0) & (frequency < 0.5 * band)
    spectrum = np.zeros(frequency.size, dtype=complex)
    count = int(passband.sum())
    spectrum[passband] = rng.standard_normal(count) + 1j * rng.standard_normal(count)

    ideal = np.fft.irfft(spectrum, fft_length)[:length]
    scale = rms / np.sqrt(np.mean(ideal ** 2))
    samples = np.empty(length)
    for lane in range(model.LANES):
        shifted = spectrum * np.exp(2j * np.pi * frequency * skews[lane])
        samples[lane::8] = np.fft.irfft(shifted, fft_length)[:length][lane::8]
    quantized = np.clip(np.round(samples * scale), -128, 127).astype(np.int64)
    quantized = quantized.reshape(rows, model.ROW_SAMPLES)
    if not reference:
        return quantized
    slope = np.fft.irfft(spectrum * 2j * np.pi * frequency, fft_length)[:length]
    return quantized, ideal * scale, slope * scale


def measured_skew(rows, ideal, slope, first_row):
    """Effective sampling time of each lane after correction, less lane 0's.

    rows are output rows first_row onward of a block whose output row r is
    built from input rows r and r + 1, so it holds sample 64(r + 1) + k - 8
    of the stimulus. The skew is the least-squares fit of y/4 - x to the
    signal's slope.
    """
    count = rows.shape[0]
    start = 64 * (first_row + 1) - 8
    index = start + np.arange(count * model.ROW_SAMPLES)
    error = rows.reshape(-1) / 4.0 - ideal[index]
    derivative = slope[index]
    skew = np.empty(model.LANES)
    for lane in range(model.LANES):
        phase = (index % 8) == lane
        skew[lane] = (np.dot(error[phase], derivative[phase])
                      / np.dot(derivative[phase], derivative[phase]))
    return skew - skew[0]


# -----------------------------------------------------------------------------
# Detectors
# -----------------------------------------------------------------------------

def differentiator_taps(length=DIFFERENTIATOR_TAPS):
    k = np.arange(1, length + 1)
    window = np.blackman(2 * length + 3)[length + 2:-1]
    return (-1.0) ** (k + 1) / k * window


def hilbert_taps(length=HILBERT_TAPS):
    k = np.arange(-length, length + 1)
    taps = np.zeros(k.size)
    odd = (k % 2) != 0
    taps[odd] = 2.0 / (np.pi * k[odd])
    return taps * np.blackman(k.size + 2)[1:-1]


def central_slope(x):
    slope = np.zeros_like(x)
    slope[1:-1] = x[2:] - x[:-2]
    return slope


def long_slope(x):
    taps = differentiator_taps()
    slope = np.zeros_like(x)
    for k, tap in enumerate(taps, start=1):
        slope[k:-k] += tap * (x[2 * k:] - x[:-2 * k])
    return slope


def hilbert(x):
    return np.convolve(x, hilbert_taps(), mode="same")


def alternative_accumulators(z, name):
    """Accumulators of a detector that the specification does not use.

    Floating point, over the same phase-balanced range for every variant,
    with a margin of 64 samples so that no filter reaches past the block.
    """
    z = np.asarray(z, dtype=float).reshape(-1)
    if name == "long":
        e = z * long_slope(z)
    elif name == "central_hilbert":
        h = hilbert(z)
        e = z * central_slope(z) + h * central_slope(h)
    elif name == "long_hilbert":
        h = hilbert(z)
        e = z * long_slope(z) + h * long_slope(h)
    else:
        raise ValueError(f"unknown detector {name}")
    margin = 64
    return e[margin:-margin].reshape(-1, model.LANES).sum(axis=0)


def block_accumulators(input_rows, delays_old, delays_new, name, order=None):
    acc, rows = model.block_accumulators(input_rows, delays_old, delays_new,
                                         order)
    if name != "specified":
        acc = alternative_accumulators(model.capture(rows), name)
    return acc, rows


# -----------------------------------------------------------------------------
# Open-loop modal gain
# -----------------------------------------------------------------------------

def modal_gains(name, band, blocks, seed, amplitude=0.05, order=None):
    """Gain of mean(D) for each spatial skew mode m of the eight lanes.

    The skew matrix G[p, q] = d acc[p] / d t[q] is circulant for a
    stationary signal. Its eigenvalues are the modal gains, given per
    detector term and per unit rms squared, in units of 1 / sample.
    """
    rng = np.random.default_rng(seed)
    zero = np.zeros(model.LANES, dtype=np.int64)
    gain = np.zeros((model.LANES, model.LANES))
    for _ in range(blocks):
        state = rng.bit_generator.state
        base_rows = skewed_noise(rng, 257, band, np.zeros(model.LANES))
        base, _ = block_accumulators(base_rows, zero, zero, name, order)
        for lane in range(model.LANES):
            rng.bit_generator.state = state
            skews = np.zeros(model.LANES)
            skews[lane] = amplitude
            rows = skewed_noise(rng, 257, band, skews)
            acc, _ = block_accumulators(rows, zero, zero, name, order)
            gain[:, lane] += (acc - base) / amplitude
    terms = (model.BLOCK_SAMPLES - 16) / model.LANES
    gain /= blocks * terms * RMS ** 2

    column = np.array([np.mean([gain[(q + j) % 8, q] for q in range(8)])
                       for j in range(8)])
    return np.fft.fft(column)


# -----------------------------------------------------------------------------
# Closed loop
# -----------------------------------------------------------------------------

def closed_loop(name, band, step, blocks, seed, skews=SKEWS, order=None):
    rng = np.random.default_rng(seed)
    skews = np.asarray(skews, dtype=float)
    delays = np.zeros(model.LANES, dtype=np.int64)
    delays_old = delays.copy()
    formula = []
    measured = []
    for _ in range(blocks):
        input_rows, ideal, slope = skewed_noise(rng, 257, band, skews,
                                                reference=True)
        acc, rows = block_accumulators(input_rows, delays_old, delays, name,
                                       order)
        residual = skews + delays / 1024.0
        formula.append(residual - residual[0])
        old_rows = model.old_delay_rows(order)
        measured.append(measured_skew(rows[old_rows:], ideal, slope, old_rows))
        last_delays = delays
        delays_old = delays
        delays = model.update(delays, acc, step, adapt=True)
    return np.array(formula), np.array(measured), last_delays


def rms_over_lanes(residual):
    return np.sqrt(np.mean(residual[..., 1:] ** 2, axis=-1))


# -----------------------------------------------------------------------------
# Runs of the record
# -----------------------------------------------------------------------------

RUNS = {
    "a1": ("specified", 0.5, 4, 300),
    "a2": ("specified", 0.5, 1, 600),
    "a3": ("specified", 0.9, 4, 300),
    "a4": ("specified", 0.9, 1, 600),
    "b1": ("long", 0.5, 4, 300),
    "b2": ("long", 0.9, 4, 300),
    "c1": ("central_hilbert", 0.5, 4, 300),
    "c2": ("central_hilbert", 0.9, 4, 300),
    "c3": ("long_hilbert", 0.5, 4, 300),
    "d1": ("specified", 0.9, 4, 300),
    "d2": ("specified", 0.5, 4, 300),
    "d3": ("specified", 0.9, 4, 300),
    "d4": ("specified", 0.5, 4, 300),
}
RUN_SKEWS = {
    "d1": LARGE_SKEWS,
    "d2": LARGE_SKEWS,
    "d3": tuple(skew / 3 for skew in LARGE_SKEWS),
    "d4": tuple(skew * 2 / 3 for skew in LARGE_SKEWS),
}
REACH_DELAYS = (-512, -256, 256, 511)
SETTLED = 0.02

GAIN_DETECTORS = ("specified", "long", "central_hilbert", "long_hilbert")


def print_table(header, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def report_gains(blocks, seed, order):
    header = ["detector", "band"] + [f"m = {m}" for m in range(1, 5)]
    rows = []
    for name in GAIN_DETECTORS:
        for band in (0.5, 0.9):
            gains = modal_gains(name, band, blocks, seed, order=order)
            rows.append([name, f"{band:.1f}"]
                        + [f"{gains[m].real:+.3f}" for m in range(1, 5)])
    print(f"Modal gain, real part (1/sample, per term and rms^2), "
          f"Farrow order {order}")
    print()
    print_table(header, rows)


def report_sign(blocks, seed, order):
    """Measured skew with the delays set from the known skews, both signs."""
    skews = np.asarray(SKEWS)
    header = ["band", "delays", "rms", "rms ps", "max", "max ps"]
    rows = []
    for band in (0.5, 0.9):
        for label, sign in (("none", 0), ("-1024 t", -1), ("+1024 t", 1)):
            rng = np.random.default_rng(seed)
            delays = sign * np.round(1024 * skews).astype(np.int64)
            measured = np.zeros(model.LANES)
            for _ in range(blocks):
                input_rows, ideal, slope = skewed_noise(rng, 257, band, skews,
                                                        reference=True)
                _, out = model.block_accumulators(input_rows, delays, delays,
                                                  order)
                measured += measured_skew(out, ideal, slope, 0) / blocks
            value = rms_over_lanes(measured)
            peak = np.abs(measured[1:]).max()
            rows.append([f"{band:.1f}", label, f"{value:.4f}",
                         f"{value * SAMPLE_PS:.3f}", f"{peak:.4f}",
                         f"{peak * SAMPLE_PS:.3f}"])
    print(f"Measured skew of lanes 1-7 with fixed delays, Farrow order {order}")
    print()
    print_table(header, rows)


def report_reach(blocks, seed, order):
    """Measured delay of one lane with a fixed DELAY against lane 0 at 0."""
    header = ["band"] + [f"DELAY {delay:+d}" for delay in REACH_DELAYS]
    rows = []
    for band in (0.5, 0.9):
        rng = np.random.default_rng(seed)
        delays = np.zeros(model.LANES, dtype=np.int64)
        delays[1:1 + len(REACH_DELAYS)] = REACH_DELAYS
        measured = np.zeros(model.LANES)
        for _ in range(blocks):
            input_rows, ideal, slope = skewed_noise(rng, 257, band,
                                                    np.zeros(model.LANES),
                                                    reference=True)
            _, out = model.block_accumulators(input_rows, delays, delays, order)
            measured += measured_skew(out, ideal, slope, 0) / blocks
        rows.append([f"{band:.1f}"]
                    + [f"{value:+.4f}" for value in measured[1:1 + len(REACH_DELAYS)]])
    print(f"Measured delay (sample) of a lane against lane 0, Farrow order {order}")
    print()
    print_table(header, rows)


def report_run(key, blocks, seed, tail, trace, order):
    name, band, step, default_blocks = RUNS[key]
    skews = RUN_SKEWS.get(key, SKEWS)
    blocks = blocks or default_blocks
    formula, measured, delays = closed_loop(name, band, step, blocks, seed,
                                            skews=skews, order=order)

    print(f"Run {key}: detector {name}, band {band} of Nyquist, STEP {step}, "
          f"{blocks} blocks, seed {seed}, Farrow order {order}")
    print()
    header = ["lane", "skew", "delay", "before", "before ps", "after",
              "after ps", "measured", "measured ps"]
    after = formula[-tail:].mean(axis=0)
    after_measured = measured[-tail:].mean(axis=0)
    rows = []
    for lane in range(model.LANES):
        rows.append([lane, f"{skews[lane]:+.3f}", f"{delays[lane]:+d}",
                     f"{formula[0, lane]:+.4f}",
                     f"{formula[0, lane] * SAMPLE_PS:+.3f}",
                     f"{after[lane]:+.4f}", f"{after[lane] * SAMPLE_PS:+.3f}",
                     f"{after_measured[lane]:+.4f}",
                     f"{after_measured[lane] * SAMPLE_PS:+.3f}"])
    print_table(header, rows)

    first = rms_over_lanes(formula[0])
    first_measured = rms_over_lanes(measured[0])
    tail_rms = rms_over_lanes(formula[-tail:]).mean()
    tail_measured = rms_over_lanes(measured[-tail:]).mean()
    tail_max = np.abs(formula[-tail:, 1:]).max()
    tail_max_measured = np.abs(measured[-tail:, 1:]).max()
    settled = np.nonzero(rms_over_lanes(measured) <= SETTLED)[0]
    settle_block = str(settled[0]) if settled.size else "never"
    print(f"  rms skew of lanes 1-7, first block    {first:.4f} sample "
          f"({first * SAMPLE_PS:.3f} ps), measured {first_measured:.4f} "
          f"({first_measured * SAMPLE_PS:.3f} ps)")
    print(f"  rms skew, mean of last {tail} blocks   {tail_rms:.4f} sample "
          f"({tail_rms * SAMPLE_PS:.3f} ps), measured {tail_measured:.4f} "
          f"({tail_measured * SAMPLE_PS:.3f} ps)")
    print(f"  max |skew|, last {tail} blocks         {tail_max:.4f} sample, "
          f"measured {tail_max_measured:.4f}")
    print(f"  first block with measured rms <= {SETTLED} sample: {settle_block}")
    print()

    if trace:
        with open(f"{trace}/{key}.csv", "w") as handle:
            handle.write("block," + ",".join(f"formula{p}" for p in range(8))
                         + "," + ",".join(f"measured{p}" for p in range(8))
                         + "\n")
            for block in range(blocks):
                values = list(formula[block]) + list(measured[block])
                handle.write(f"{block}," + ",".join(f"{v:.6f}" for v in values)
                             + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Closed-loop skew convergence on band-limited noise.")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS),
                        help="runs to make, from " + " ".join(sorted(RUNS)))
    parser.add_argument("--blocks", type=int, default=0,
                        help="blocks per run, 0 for each run's own count")
    parser.add_argument("--tail", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gains", action="store_true",
                        help="also measure the open-loop modal gains")
    parser.add_argument("--gain-blocks", type=int, default=8)
    parser.add_argument("--sign", action="store_true",
                        help="also measure the skew with delays set from the skews")
    parser.add_argument("--reach", action="store_true",
                        help="also measure the delay that fixed DELAY values apply")
    parser.add_argument("--trace", help="folder for per-block residual CSV files")
    parser.add_argument("--order", type=int, choices=(2, 3),
                        default=model.FARROW_ORDER,
                        help="Farrow interpolator order")
    arguments = parser.parse_args()

    for key in arguments.runs:
        if key not in RUNS:
            sys.exit(f"unknown run {key}")
    if arguments.gains:
        report_gains(arguments.gain_blocks, arguments.seed, arguments.order)
    if arguments.sign:
        report_sign(arguments.gain_blocks, arguments.seed, arguments.order)
    if arguments.reach:
        report_reach(arguments.gain_blocks, arguments.seed, arguments.order)
    for key in arguments.runs:
        report_run(key, arguments.blocks, arguments.seed, arguments.tail,
                   arguments.trace, arguments.order)


if __name__ == "__main__":
    main()
