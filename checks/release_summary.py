#!/usr/bin/env python3
# ===========================================================================
# release_summary.py : verdict table of a release run
# ===========================================================================
"""Write the summary of a release run from the log and exit status of each
step and the report.json of each sign-off run. Exit 0 only when every step
passed or is open on the pending list and every sign-off verdict is PASS."""

import argparse
import json
import re
import sys
from pathlib import Path

WIDTH = 110
SHOWN = 4
VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")
CHECK_STATES = ("pass", "fail", "open", "n/a")


class Unread(Exception):
    pass


def shorten(text):
    text = " ".join(text.split())
    return text if len(text) <= WIDTH else text[:WIDTH - 3] + "..."


def read_step(folder, name):
    try:
        log = (folder / f"{name}.log").read_text(errors="replace")
    except OSError:
        raise Unread("no log")
    try:
        status = int((folder / f"{name}.status").read_text())
    except (OSError, ValueError):
        raise Unread("no exit status")
    lines = [line.rstrip() for line in log.splitlines() if line.strip()]
    if not lines:
        raise Unread("empty log")
    return status, lines


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# An own check that meets a miss listed in signoff/pending prints an OPEN
# line and exits 0
def judge_step(status, lines):
    if status != 0:
        failed = [line for line in lines if line.startswith("FAIL")]
        return "FAIL", f"exit {status}, " + shorten(failed[0] if failed else lines[-1])
    opened = [line for line in lines if line.startswith("OPEN ")]
    if opened:
        return "OPEN", f"{len(opened)} open, " + shorten(opened[0][5:])
    return "PASS", shorten(lines[-1])


# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except OSError:
        raise Unread(f"no report {path}")
    except ValueError:
        raise Unread(f"report {path} is not JSON")
    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict) or not checks:
        raise Unread(f"report {path} has no checks")
    if report.get("verdict") not in VERDICTS:
        raise Unread(f"report {path} has no verdict")
    rows = []
    for name, check in checks.items():
        items = check.get("items") if isinstance(check, dict) else None
        if not isinstance(items, list) or check.get("status") not in CHECK_STATES \
                or not all(isinstance(item, dict) for item in items):
            raise Unread(f"check {name} of {path} not understood")
        missed = [str(item.get("name")) for item in items if item.get("status") != "pass"]
        passed = len(items) - len(missed)
        row = f"  {check['status'].upper():5s} {name:12s} {passed} of {len(items)} items"
        if missed:
            row += ", not passed: " + ", ".join(missed[:SHOWN]) + (" ..." if len(missed) > SHOWN else "")
        rows.append(row)
    return report["verdict"], [check["status"] for check in checks.values()], rows


# The log's last line is the verdict, and the report must give the same
def judge_signoff(status, lines, path):
    words = lines[-1].split()
    if len(words) < 2 or words[0] != "SIGNOFF" or words[1] not in VERDICTS:
        raise Unread(f"no verdict line, the log ends with '{shorten(lines[-1])}'")
    verdict = words[1]
    reported, states, rows = read_report(path)
    if reported != verdict:
        raise Unread(f"the log says SIGNOFF {verdict} and the report {reported}")
    if verdict == "PASS" and ("fail" in states or "open" in states):
        raise Unread("verdict PASS over a check that failed or is open")
    rows = ["  " + lines[-1]] + rows
    if status == 0 and verdict in ("PASS", "OPEN"):
        return verdict, shorten(lines[-1]), rows
    return "FAIL", f"exit {status}, " + shorten(lines[-1]), rows


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def checkout(folder):
    try:
        status, lines = read_step(folder, "checkout")
    except Unread as error:
        return f"unknown ({error})", "unknown", False
    if status != 0 or not re.fullmatch(r"[0-9a-f]{40}", lines[0]):
        return f"unknown (exit {status}, {shorten(lines[0])})", "unknown", False
    changed = [line[3:] for line in lines[1:]]
    if not changed:
        return lines[0], "clean", True
    return lines[0], f"modified, {len(changed)} paths: " + shorten(", ".join(changed)), True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", type=Path, required=True, help="folder of STEP.log and STEP.status")
    parser.add_argument("--signoff", action="append", default=[], metavar="STEP=REPORT",
                        help="a step that runs sign-off, and its report.json")
    parser.add_argument("--output", type=Path, help="summary file, by default FOLDER/summary.txt")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.signoff)
    if not reports:
        parser.error("no sign-off run is named")
    unknown = set(reports) - set(args.steps)
    if unknown:
        parser.error(f"sign-off steps not in the step list: {' '.join(sorted(unknown))}")

    commit, tree, known = checkout(args.folder)
    table = [f"{'Step':30s} {'State':5s}  Reason"]
    details = []
    states = []
    for step in args.steps:
        rows = []
        try:
            status, lines = read_step(args.folder, step)
            if step in reports:
                state, reason, rows = judge_signoff(status, lines, reports[step])
            else:
                state, reason = judge_step(status, lines)
        except Unread as error:
            state, reason = "FAIL", str(error)
        if step in reports:
            details += ["", f"{step} {state}, report {reports[step]}"] + (rows or ["  " + reason])
        states.append((step, state))
        table.append(f"{step:30s} {state:5s}  {reason}")

    failed = [step for step, state in states if state == "FAIL"]
    opened = [step for step, state in states if state == "OPEN"]
    signoff_states = [state for step, state in states if step in reports]
    released = known and not failed and all(state == "PASS" for state in signoff_states)
    if released:
        verdict = f"RELEASE PASS: {len(states)} steps, {len(opened)} open on the pending list"
    else:
        verdict = f"RELEASE FAIL: {len(failed)} of {len(states)} steps failed, sign-off " + \
                  (" and ".join(signoff_states) or "not run") + ("" if known else ", commit unknown")

    text = [f"commit  {commit}", f"tree    {tree}", ""] + table + details + ["", verdict]
    summary = "\n".join(text) + "\n"
    output = args.output or args.folder / "summary.txt"
    output.write_text(summary)
    print(summary, end="")
    return 0 if released else 1


if __name__ == "__main__":
    sys.exit(main())
