# ===========================================================================
# dump.py : per-half debug dump of one frame
# ===========================================================================

import argparse
import sys
from pathlib import Path

from . import frame
from .casefiles import read_case
from .decoder import HARDWARE_ORDER, decode_frame, extrinsic_word, frame_metrics, state_bus
from .gen_cases import CASE_DIRECTORY


def hex_list(values, digits):
    return ",".join(f"{int(value):0{digits}x}" for value in values)


def inner_line(core, q, t):
    return (f"t={t:02x}"
            f" S={hex_list(core['subset'][q, t], 2)}"
            f" U={hex_list(core['best'][q, t], 1)}"
            f" A={hex_list(core['apriori'][q, t], 2)}"
            f" alpha={state_bus(core['alpha'][q, t]):020x}"
            f" beta={state_bus(core['beta_next'][q, t]):020x}"
            f" L0={hex_list(core['cost0'][q, t], 3)}"
            f" L1={hex_list(core['cost1'][q, t], 3)}"
            f" ext={extrinsic_word(core['extrinsic'][q, t]):08x}"
            f" dec={int(core['decision'][q, t]):x}")


def outer_line(core, q, t):
    return (f"t={t:02x}"
            f" A={hex_list(core['apriori'][q, t], 2)}"
            f" alpha={state_bus(core['alpha'][q, t]):020x}"
            f" beta={state_bus(core['beta_next'][q, t]):020x}"
            f" Lo={hex_list(core['pair_cost'][q, t], 3)}"
            f" Lb={hex_list(core['bit_cost'][q, t], 3)}"
            f" ext={extrinsic_word(core['extrinsic'][q, t]):08x}"
            f" dec={int(core['decision'][q, t]):x}")


INNER_COLUMNS = ("// t, S[0..7], U[0..7], A(0..3) used, alpha_t, beta_t+1, L_0(v), L_1(v), "
                 "extrinsic word, u2 u1 u0")
OUTER_COLUMNS = "// t, Ao(0..3), alpha_t, beta_t+1, Lo(x), Lb(b), extrinsic word, b"


class Dumper:
    """Trace callback of decode_frame that writes one folder per half."""

    def __init__(self, output):
        self.output = Path(output)
        self.half = 0

    def __call__(self, iteration, kind, core, extrinsic, store):
        folder = self.output / f"half{self.half:02d}_{kind}"
        folder.mkdir(parents=True, exist_ok=True)
        self.half += 1
        title = f"// iteration {iteration}, {kind} half"

        lines = [title, "// extrinsic memory after the half, by position i"]
        lines.extend(f"{extrinsic_word(values):08x}" for values in extrinsic)
        (folder / "extrinsic.hex").write_text("\n".join(lines) + "\n")

        lines = [title, "// boundary values after the half as 80-bit state buses, state s in bits 10s+9:10s"]
        for q in range(frame.SUB_BLOCKS):
            lines.append(f"F[{q}] {state_bus(store.alpha_end[q]):020x}")
            for w in range(frame.WINDOWS):
                lines.append(f"B[{q}][{w:2d}] {state_bus(store.boundary[q, w]):020x}")
        (folder / "boundary.txt").write_text("\n".join(lines) + "\n")

        line = inner_line if kind == "inner" else outer_line
        columns = INNER_COLUMNS if kind == "inner" else OUTER_COLUMNS
        for q in range(frame.SUB_BLOCKS):
            lines = [f"{title}, sub-block {q}, steps in engine output order", columns]
            lines.extend(line(core, q, t) for t in HARDWARE_ORDER)
            (folder / f"steps_q{q}.txt").write_text("\n".join(lines) + "\n")


def dump_frame(case_frame, output):
    """Write the dump of one frame read by casefiles.read_case; returns the decoded words."""
    output = Path(output)
    output.mkdir(parents=True, exist_ok=True)
    words = frame_metrics(case_frame["beats"], case_frame["shift"])
    lines = ["// metric words of symbol 0 and symbol 1 by inner step k"]
    lines.extend(f"{first:08x} {second:08x}" for first, second in words)
    (output / "metrics.hex").write_text("\n".join(lines) + "\n")

    decoded = decode_frame(case_frame["beats"], case_frame["iterations"], case_frame["shift"],
                           trace=Dumper(output))
    lines = ["// decoded words"]
    lines.extend(f"{word:08x}" for word in decoded)
    (output / "decoded.hex").write_text("\n".join(lines) + "\n")
    return decoded


def main(argv=None):
    parser = argparse.ArgumentParser(description="Dump every half-iteration of one frame of a case.")
    parser.add_argument("case", help="case name in the case directory")
    parser.add_argument("frame", type=int, help="frame number within the case, from 0")
    parser.add_argument("output", type=Path, help="output folder")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args(argv)

    frames = read_case(arguments.directory, arguments.case)
    if not 0 <= arguments.frame < len(frames):
        print(f"{arguments.case} has frames 0 to {len(frames) - 1}")
        return 1
    case_frame = frames[arguments.frame]
    decoded = dump_frame(case_frame, arguments.output)
    if decoded != case_frame["expected"]:
        print("decoded words differ from the case's expected file")
        return 1
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
