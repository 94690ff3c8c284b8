# ===========================================================================
# ber.py : paired error rates of the base and final revisions
# ===========================================================================

import argparse
import json
import math
import multiprocessing
import shlex
import time
from pathlib import Path

import numpy as np

from . import frame
from .channel import Channel
from .decoder import decode_frame, frame_metrics
from .decoder import subset_metrics as minimum_subsets
from .maxstar import CORRECTION, pair_sums
from .maxstar import subset_metrics as max_star_subsets
from .metrics import word_metrics

AMPLITUDE = 20
ITERATIONS = 5
METRIC_SHIFT = 4
INFO_BITS = frame.STEPS
RULES = {"base": minimum_subsets, "final": max_star_subsets}

# Frame seeds are seed * 10^9 + 100 Es/N0 * 10^5 + frame index, so a point
# keeps its frames when other points or more frames are added.
FRAMES_LIMIT = 100_000

CONFIDENCE = 0.95
RESAMPLES = 4000
RESAMPLE_SEED = 1

CSV_PATH = Path(__file__).resolve().parent.parent / "doc" / "ber_base_final.csv"


# ---------------------------------------------------------------------------
# Paired frames
# ---------------------------------------------------------------------------

def frame_seed(seed, es_n0_db, index):
    if not 0 <= index < FRAMES_LIMIT:
        raise ValueError(f"frame index {index} is outside 0 to {FRAMES_LIMIT - 1}")
    centi_db = round(100 * es_n0_db)
    if not 0 <= centi_db < 10_000:
        raise ValueError(f"Es/N0 {es_n0_db} dB is outside 0 to 99.99 dB")
    return seed * 10**9 + centi_db * FRAMES_LIMIT + index


def noisy_frame(seed, es_n0_db, index):
    """Sent bits and received beats of one frame."""
    channel = Channel(AMPLITUDE, es_n0_db, frame_seed(seed, es_n0_db, index))
    bits = channel.bits(frame.FRAME_BITS)
    return bits, channel.beats(frame.encode_frame(bits))


def bit_errors(decoded, bits):
    info = sum(d != b for d, b in zip(decoded[:INFO_BITS], bits[:INFO_BITS]))
    every = sum(d != b for d, b in zip(decoded, bits))
    return info, every


def measure_frame(task):
    """Errors of one noisy frame decoded by every rule.

    task is (seed, Es/N0, frame index, rule names). The frame is drawn once
    and the same beats go to every rule.
    """
    seed, es_n0_db, index, names = task
    bits, beats = noisy_frame(seed, es_n0_db, index)
    record = {"es_n0_db": es_n0_db, "index": index}
    decoded = {}
    for name in names:
        words = decode_frame(beats, ITERATIONS, METRIC_SHIFT, subset_rule=RULES[name])
        decoded[name] = frame.unpack_words(words)
        record[name] = bit_errors(decoded[name], bits)
    first, second = (decoded[name][:INFO_BITS] for name in names[:2])
    record["differ"] = sum(a != b for a, b in zip(first, second))
    return record


def run(points, frames, seed, processes, names=tuple(RULES), progress=None):
    tasks = [(seed, point, index, names) for point in points for index in range(frames)]
    records = []
    with multiprocessing.Pool(processes) as pool:
        for record in pool.imap_unordered(measure_frame, tasks, chunksize=4):
            records.append(record)
            if progress and len(records) % frames == 0:
                progress(len(records), len(tasks))
    records.sort(key=lambda r: (r["es_n0_db"], r["index"]))
    return records


def paired_counts(records, point, names=("base", "final")):
    """Per-frame information-bit errors of each rule at one point, paired by frame.

    Returns an array of shape (2, frames) with the rules in the order of
    names, and the frame indices. Every frame must carry both rules once.
    """
    selected = [r for r in records if r["es_n0_db"] == point]
    indices = [r["index"] for r in selected]
    if len(set(indices)) != len(indices):
        raise ValueError(f"frame indices repeat at {point} dB")
    for r in selected:
        missing = [name for name in names if name not in r]
        if missing:
            raise ValueError(f"frame {r['index']} at {point} dB lacks {', '.join(missing)}")
    order = np.argsort(indices)
    counts = np.array([[selected[i][name][0] for i in order] for name in names], dtype=np.int64)
    return counts, [indices[i] for i in order]


# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

def normal_quantile(probability):
    """Inverse of the standard normal distribution, by bisection on erf."""
    low, high = -10.0, 10.0
    for _ in range(100):
        middle = (low + high) / 2
        if 0.5 * (1 + math.erf(middle / math.sqrt(2))) < probability:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def wilson_interval(errors, trials, confidence=CONFIDENCE):
    """Wilson score interval of a binomial proportion."""
    if trials <= 0 or not 0 <= errors <= trials:
        raise ValueError(f"{errors} errors in {trials} trials")
    z = normal_quantile(0.5 + confidence / 2)
    rate = errors / trials
    centre = (rate + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z / (1 + z * z / trials) * math.sqrt(rate * (1 - rate) / trials + z * z / (4 * trials * trials))
    return max(0.0, centre - half), min(1.0, centre + half)


def resample_indices(frames, resamples, generator):
    return generator.integers(0, frames, size=(resamples, frames))


def bootstrap_rates(counts, resamples=RESAMPLES, seed=RESAMPLE_SEED, bits=INFO_BITS):
    """Error rates of each rule over frames drawn with replacement.

    counts is (rules, frames) of one point, with bits trials in a frame
    (1 and frame error flags give frame error rates). The same frames are
    drawn for every rule, which keeps the pairing. Returns (rules, resamples).
    """
    generator = np.random.default_rng(seed)
    frames = counts.shape[1]
    draw = resample_indices(frames, resamples, generator)
    return counts[:, draw].sum(axis=2) / (frames * bits)


def percentile_interval(values, confidence=CONFIDENCE):
    tail = 100 * (1 - confidence) / 2
    return float(np.percentile(values, tail)), float(np.percentile(values, 100 - tail))


def crossing(points, rates, target):
    """Es/N0 at which a falling error-rate curve passes target.

    The crossing lies between the last point at or above target and the
    next one, by linear interpolation of log10 of the rate. Returns None
    when the curve does not pass target inside the points, or when the
    point below target has no errors.
    """
    points = np.asarray(points, dtype=float)
    rates = np.asarray(rates, dtype=float)
    if np.any(np.diff(points) <= 0):
        raise ValueError("points must rise")
    above = np.nonzero(rates >= target)[0]
    if above.size == 0 or above[-1] == len(points) - 1:
        return None
    i = above[-1]
    if rates[i + 1] <= 0:
        return None
    high, low = math.log10(rates[i]), math.log10(rates[i + 1])
    fraction = (high - math.log10(target)) / (high - low)
    return float(points[i] + fraction * (points[i + 1] - points[i]))


def gain(points, base_rates, final_rates, target):
    """Base crossing less final crossing in dB, or None."""
    base = crossing(points, base_rates, target)
    final = crossing(points, final_rates, target)
    if base is None or final is None:
        return None
    return base - final


def gain_interval(points, counts_by_point, target, resamples=RESAMPLES, seed=RESAMPLE_SEED, bits=INFO_BITS):
    """Gain at target with its paired bootstrap interval.

    counts_by_point holds one (2, frames) array a point, base first. Every
    point is resampled by frames, the same frames for both rules. Returns
    the gain, the interval and the number of resamples without a crossing,
    which are left out of the interval.
    """
    rates = np.array([c.sum(axis=1) / (c.shape[1] * bits) for c in counts_by_point])
    estimate = gain(points, rates[:, 0], rates[:, 1], target)
    if estimate is None:
        raise ValueError(f"a curve does not cross {target:g} between the points")
    drawn = np.stack([bootstrap_rates(c, resamples, seed + k, bits) for k, c in enumerate(counts_by_point)])
    gains = [gain(points, drawn[:, 0, r], drawn[:, 1, r], target) for r in range(resamples)]
    defined = [g for g in gains if g is not None]
    if not defined:
        raise ValueError("no resample crosses the target")
    low, high = percentile_interval(defined)
    return estimate, (low, high), resamples - len(defined)


# ---------------------------------------------------------------------------
# Correction table
# ---------------------------------------------------------------------------

def metric_scale(es_n0_db, amplitude=AMPLITUDE, shift=METRIC_SHIFT):
    """Natural-log units in one metric unit: 2^(s - 4) 2 (Es/N0) / A."""
    return 2.0 ** (shift - 4) * 2.0 * 10.0 ** (es_n0_db / 10.0) / amplitude


def ideal_correction(distance, es_n0_db, amplitude=AMPLITUDE, shift=METRIC_SHIFT):
    """ln(1 + exp(-lambda d)) / lambda in metric units."""
    scale = metric_scale(es_n0_db, amplitude, shift)
    return math.log1p(math.exp(-scale * distance)) / scale


def table_entry(distance):
    return CORRECTION[distance] if distance < len(CORRECTION) else 0


def table_check(points, distances=range(4)):
    """Rows of (Es/N0, lambda, and for each d the ideal, its rounding and the table)."""
    rows = []
    for point in points:
        entries = []
        for d in distances:
            ideal = ideal_correction(d, point)
            entries.append((d, ideal, math.floor(ideal + 0.5), table_entry(d)))
        rows.append((point, metric_scale(point), entries))
    return rows


def subset_error(seed, point, frames):
    """Mean absolute error of S[c] - min S against the exact log-sum, by rule.

    The exact log-sum is taken over the same quantized pair sums at the
    metric scale of the point, so the result measures the table and the
    clamp alone.
    """
    scale = metric_scale(point)
    totals = {name: 0.0 for name in RULES}
    steps = 0
    for index in range(frames):
        _, beats = noisy_frame(seed, point, index)
        words = frame_metrics(beats, METRIC_SHIFT)
        first = np.array([word_metrics(w[0]) for w in words])
        second = np.array([word_metrics(w[1]) for w in words])
        sums = pair_sums(first, second).astype(float)
        least = sums.min(axis=-1, keepdims=True)
        exact = least[..., 0] - np.log(np.exp(-scale * (sums - least)).sum(axis=-1)) / scale
        exact -= exact.min(axis=-1, keepdims=True)
        for name, rule in RULES.items():
            subset, _ = rule(first, second)
            relative = subset - subset.min(axis=-1, keepdims=True)
            totals[name] += np.abs(relative - exact).sum()
        steps += first.shape[0]
    return {name: total / (steps * 8) for name, total in totals.items()}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

COLUMNS = (
    "es_n0_db", "frames",
    "base_bit_errors", "base_ber", "base_ber_low", "base_ber_high",
    "final_bit_errors", "final_ber", "final_ber_low", "final_ber_high",
    "ber_ratio", "ber_ratio_low", "ber_ratio_high",
    "base_frame_errors", "base_fer", "base_fer_low", "base_fer_high",
    "final_frame_errors", "final_fer", "final_fer_low", "final_fer_high",
    "base_only_frames", "final_only_frames", "differing_frames",
    "base_all_bit_errors", "final_all_bit_errors",
)


def point_row(records, point):
    counts, _ = paired_counts(records, point)
    selected = [r for r in records if r["es_n0_db"] == point]
    frames = counts.shape[1]
    bits = frames * INFO_BITS
    wrong = counts > 0
    drawn = bootstrap_rates(counts)
    row = {"es_n0_db": point, "frames": frames}
    for k, name in enumerate(("base", "final")):
        row[f"{name}_bit_errors"] = int(counts[k].sum())
        row[f"{name}_ber"] = counts[k].sum() / bits
        row[f"{name}_ber_low"], row[f"{name}_ber_high"] = percentile_interval(drawn[k])
        row[f"{name}_frame_errors"] = int(wrong[k].sum())
        row[f"{name}_fer"] = wrong[k].sum() / frames
        row[f"{name}_fer_low"], row[f"{name}_fer_high"] = wilson_interval(int(wrong[k].sum()), frames)
        row[f"{name}_all_bit_errors"] = sum(r[name][1] for r in selected)
    if counts[0].sum() > 0 and np.all(drawn[0] > 0):
        row["ber_ratio"] = counts[1].sum() / counts[0].sum()
        row["ber_ratio_low"], row["ber_ratio_high"] = percentile_interval(drawn[1] / drawn[0])
    else:
        row["ber_ratio"] = row["ber_ratio_low"] = row["ber_ratio_high"] = None
    row["base_only_frames"] = int((wrong[0] & ~wrong[1]).sum())
    row["final_only_frames"] = int((wrong[1] & ~wrong[0]).sum())
    row["differing_frames"] = sum(1 for r in selected if r["differ"])
    return row


def formatted(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.4g}"
    return str(value)


def write_csv(path, command, rows, gains, seconds):
    lines = [
        f"# Generated by model/ber.py, regenerate with: {command}",
        f"# Amplitude {AMPLITUDE}, ITERATIONS {ITERATIONS}, METRIC_SHIFT {METRIC_SHIFT}, "
        f"{INFO_BITS} information bits a frame, {CONFIDENCE:.0%} intervals, "
        f"{RESAMPLES} paired resamples, decoding took {seconds / 60:.1f} minutes",
        ",".join(COLUMNS),
    ]
    lines.extend(",".join(formatted(row[column]) for column in COLUMNS) for row in rows)
    for rate, target, estimate, (low, high), undefined in gains:
        lines.append(f"# Gain at {rate} {target:.0e}: {estimate:.3f} dB, interval {low:.3f} to {high:.3f} dB, "
                     f"{undefined} of {RESAMPLES} resamples without a crossing")
    Path(path).write_text("\n".join(lines) + "\n")


def print_table_check(points):
    print("Es/N0 (dB)  lambda   " + "   ".join(f"C({d}) ideal round table" for d in range(4)))
    for point, scale, entries in table_check(points):
        cells = "   ".join(f"     {ideal:5.2f} {rounded:5d} {table:5d}" for _, ideal, rounded, table in entries)
        print(f"{point:10.2f}  {scale:6.3f}  {cells}")


def decoding_command(arguments):
    points = " ".join(f"{point:g}" for point in sorted(arguments.points))
    return (f"python3 -m model.ber --points {points} --frames {arguments.frames} "
            f"--seed {arguments.seed} --processes {arguments.processes}")


def main():
    parser = argparse.ArgumentParser(description="Paired information-bit error rates of the base and final revisions.")
    parser.add_argument("--points", type=float, nargs="+", default=[7.0, 7.1, 7.2, 7.25, 7.3, 7.35, 7.4],
                        help="Es/N0 values in dB")
    parser.add_argument("--frames", type=int, default=2800, help="frames at every point")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=3)
    parser.add_argument("--targets", type=float, nargs="+", default=[1e-3, 1e-4], help="BER values for the gain")
    parser.add_argument("--fer-targets", type=float, nargs="*", default=[1e-1], help="FER values for the gain")
    parser.add_argument("--output", type=Path, default=CSV_PATH)
    parser.add_argument("--records", type=Path, help="also write the per-frame errors to this JSON file")
    parser.add_argument("--from-records", type=Path, help="read per-frame errors instead of decoding")
    parser.add_argument("--table-check", action="store_true", help="print the correction table check and exit")
    arguments = parser.parse_args()
    points = sorted(arguments.points)

    if arguments.table_check:
        print_table_check(points)
        error = {point: subset_error(arguments.seed, point, 4) for point in points}
        for point, by_rule in error.items():
            print(f"{point:5.2f} dB mean |S error| against the exact log-sum: "
                  + ", ".join(f"{name} {value:.3f}" for name, value in by_rule.items()))
        return

    if arguments.from_records:
        saved = json.loads(arguments.from_records.read_text())
        seconds, records = saved["seconds"], saved["records"]
        decoded = parser.parse_args(shlex.split(saved["command"])[3:])
        command = decoding_command(decoded)
        points = sorted({r["es_n0_db"] for r in records})
    else:
        if len(points) < 2 or arguments.frames < 1 or arguments.processes < 1:
            parser.error("two or more points, and at least one frame and one process, are needed")
        command = decoding_command(arguments)
        start = time.monotonic()
        records = run(points, arguments.frames, arguments.seed, arguments.processes,
                      progress=lambda done, total: print(f"{done} of {total} frames", flush=True))
        seconds = time.monotonic() - start
        if arguments.records:
            arguments.records.write_text(json.dumps({"command": command, "seconds": seconds, "records": records}))

    rows = [point_row(records, point) for point in points]
    counts = [paired_counts(records, point)[0] for point in points]
    flags = [(c > 0).astype(np.int64) for c in counts]
    gains = [("BER", target) + gain_interval(points, counts, target) for target in arguments.targets]
    gains += [("FER", target) + gain_interval(points, flags, target, bits=1) for target in arguments.fer_targets]
    write_csv(arguments.output, command, rows, gains, seconds)

    for row in rows:
        print(f"{row['es_n0_db']:5.2f} dB  base {row['base_ber']:.3e} ({row['base_frame_errors']} frames)  "
              f"final {row['final_ber']:.3e} ({row['final_frame_errors']} frames)")
    for rate, target, estimate, (low, high), undefined in gains:
        print(f"gain at {rate} {target:.0e}: {estimate:.3f} dB, {CONFIDENCE:.0%} interval {low:.3f} to {high:.3f} dB"
              f" ({undefined} resamples without a crossing)")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
