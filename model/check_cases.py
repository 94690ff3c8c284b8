# ===========================================================================
# check_cases.py : decode test cases and compare expected words
# ===========================================================================

import argparse
import sys
from pathlib import Path

from .casefiles import CaseFormatError, case_names, read_case
from .decoder import decode_frame
from .gen_cases import CASE_DIRECTORY


def bit_errors(words, reference):
    return sum(bin(a ^ b).count("1") for a, b in zip(words, reference))


def check_case(directory, name):
    """List of mismatch messages of one case; empty when every word matches."""
    problems = []
    try:
        frames = read_case(directory, name)
    except (CaseFormatError, OSError) as error:
        return [str(error)]
    for f, case_frame in enumerate(frames):
        words = decode_frame(case_frame["beats"], case_frame["iterations"], case_frame["shift"])
        for w, (got, expected) in enumerate(zip(words, case_frame["expected"])):
            if got != expected:
                problems.append(f"{name}: frame {f} word {w}: model {got:08x}, file {expected:08x}")
        errors = bit_errors(words, case_frame["sent"])
        print(f"{name}: frame {f} ITERATIONS {case_frame['iterations']} METRIC_SHIFT {case_frame['shift']}, "
              f"{errors} bit errors against the sent bits")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check test cases against the model.")
    parser.add_argument("--directory", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("cases", nargs="*", help="case names (default: every case in the directory)")
    arguments = parser.parse_args(argv)
    names = arguments.cases or case_names(arguments.directory)
    if not names:
        print(f"FAIL: no cases in {arguments.directory}")
        return 1
    failed = 0
    for name in names:
        problems = check_case(arguments.directory, name)
        for problem in problems[:10]:
            print(problem)
        print(f"{'FAIL' if problems else 'PASS'}: {name}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
