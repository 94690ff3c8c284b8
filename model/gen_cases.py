# ===========================================================================
# gen_cases.py : generator of the decoder test cases
# ===========================================================================

import argparse
from pathlib import Path

from . import frame
from .casefiles import LAST_FLAG, case_path, settings_byte, write_lines
from .channel import Channel
from .decoder import decode_frame

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Channel used by the noisy cases
AMPLITUDE = 20
MODERATE_ES_N0_DB = 11.0
LOW_ES_N0_DB = 6.0

# At the decoding threshold with METRIC_SHIFT 0 the extrinsic values reach
# 32 and more while many decisions are still wrong, so the outer decision
# depends on the upper bits of its a-priori values.
THRESHOLD_ES_N0_DB = 7.5

# Clean frames use an amplitude above full scale to saturate the samples.
SATURATING_AMPLITUDE = 40


# ---------------------------------------------------------------------------
# Case table
# ---------------------------------------------------------------------------

# name, seed, amplitude, Es/N0 in dB (None for no noise), (ITERATIONS, METRIC_SHIFT) per frame
CASES = [
    ("workload", 1100, AMPLITUDE, MODERATE_ES_N0_DB, [(5, 4)] * 6),
    ("noisy",    1200, AMPLITUDE, LOW_ES_N0_DB,      [(5, 4)] * 3),
    ("iter1",    1300, AMPLITUDE, MODERATE_ES_N0_DB, [(0, 4)] * 2),
    ("iter8",    1400, AMPLITUDE, MODERATE_ES_N0_DB, [(7, 3)] * 2),
    ("mixed",    1500, AMPLITUDE, MODERATE_ES_N0_DB, [(5, 4), (1, 3), (3, 5)]),
    ("clean",    1600, SATURATING_AMPLITUDE, None,   [(1, 5)] * 2),
    ("apriori",  1700, AMPLITUDE, THRESHOLD_ES_N0_DB, [(5, 0)] * 3),
]

# Cases whose frames carry the same symbols, one frame for each setting, so
# that the decoded words show which settings a frame was decoded with. The
# generator checks that the two settings of each ENABLE case give different
# words.
SAME_SYMBOL_CASES = [
    ("enable_write", 1800, AMPLITUDE, LOW_ES_N0_DB,      [(0, 5), (2, 4)]),
    ("enable_reset", 1900, AMPLITUDE, LOW_ES_N0_DB,      [(0, 1), (5, 4)]),
    ("frame_time",   2000, AMPLITUDE, MODERATE_ES_N0_DB, [(iterations, 4) for iterations in range(8)]),
]
DISTINCT_WORD_CASES = ("enable_write", "enable_reset")


def make_case(seed, amplitude, es_n0_db, settings, same_symbols=False):
    """Beats, settings bytes, expected words and sent words of one case."""
    symbols, configuration, expected, sent = [], [], [], []
    for f, (iterations, shift) in enumerate(settings):
        channel = Channel(amplitude, es_n0_db, seed if same_symbols else seed + f)
        bits = channel.bits(frame.FRAME_BITS)
        beats = channel.beats(frame.encode_frame(bits))
        symbols.extend(beats[:-1])
        symbols.append(beats[-1] | LAST_FLAG)
        configuration.append(settings_byte(iterations, shift))
        expected.extend(decode_frame(beats, iterations, shift))
        sent.extend(frame.pack_words(bits))
    return symbols, configuration, expected, sent


def write_case(directory, name, seed, amplitude, es_n0_db, settings, same_symbols=False):
    symbols, configuration, expected, sent = make_case(seed, amplitude, es_n0_db, settings, same_symbols)
    if name in DISTINCT_WORD_CASES:
        words = [tuple(expected[f * frame.FRAME_WORDS:(f + 1) * frame.FRAME_WORDS]) for f in range(len(settings))]
        if len(set(words)) != len(words):
            raise ValueError(f"case {name}: two settings give the same decoded words")
    noise = "no noise" if es_n0_db is None else f"Es/N0 {es_n0_db} dB"
    comment = f"case {name}: {len(settings)} frames, amplitude {amplitude}, {noise}, seed {seed}"
    if same_symbols:
        comment += ", the same symbols in every frame"
    write_lines(case_path(directory, name, "sym"), symbols, 7, comment + ", sym_last in bit 24")
    write_lines(case_path(directory, name, "dec"), expected, 8, comment + ", decoded words")
    write_lines(case_path(directory, name, "sent"), sent, 8, comment + ", sent words")
    write_lines(case_path(directory, name, "cfg"), configuration, 2, comment + ", ITERATIONS in 6:4, METRIC_SHIFT in 2:0")
    errors = sum(bin(a ^ b).count("1") for a, b in zip(expected, sent))
    print(f"{name:10s} {len(settings)} frames, {errors} decoded bit errors")


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--output", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, seed, amplitude, es_n0_db, settings in CASES:
        if not arguments.cases or name in arguments.cases:
            write_case(arguments.output, name, seed, amplitude, es_n0_db, settings)
    for name, seed, amplitude, es_n0_db, settings in SAME_SYMBOL_CASES:
        if not arguments.cases or name in arguments.cases:
            write_case(arguments.output, name, seed, amplitude, es_n0_db, settings, same_symbols=True)


if __name__ == "__main__":
    main()
