#!/usr/bin/env python3
# ===========================================================================
# mutate.py : renamed copy of a module with one mutation
# ===========================================================================
"""Copies one RTL module under a new name with one expression replaced.
The pattern is a regular expression that must match exactly once, so that
an edit of the RTL stops the proof instead of mutating something else."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="name of the copy")
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--replacement", required=True)
    arguments = parser.parse_args()

    text = open(arguments.source).read()

    declarations = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(declarations) != 1:
        sys.exit(f"mutate: {arguments.source} declares {len(declarations)} modules, expected 1")
    text = re.sub(r"^module\s+\w+", f"module {arguments.module}", text, count=1, flags=re.M)

    mutated, count = re.subn(arguments.pattern, arguments.replacement, text)
    if count != 1:
        sys.exit(f"mutate: pattern matched {count} times in {arguments.source}, expected 1")

    open(arguments.output, "w").write(mutated)
    print(f"mutate: {arguments.output} is {arguments.source} as {arguments.module}, "
          f"with {arguments.pattern!r} replaced by {arguments.replacement!r}")


if __name__ == "__main__":
    main()
