#!/usr/bin/env python3
# ===========================================================================
# signoff_excerpt.py : short excerpt of a sign-off report
# ===========================================================================
"""Prints the verdict, the figures and every check with its failing items
from a sign-off report.json, each item cut to one line."""

import json
import os
import sys

WIDTH = 200


def main(path):
    report = json.load(open(path))
    build = os.path.realpath("build")
    print(f"# Excerpt of {path}, written by runs/signoff_excerpt.py")
    print(f"verdict: {report['verdict']}")
    for name, value in sorted(report.get("figures", {}).items()):
        print(f"figure {name} = {value}")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{check['status'].upper():5s} {name:12s} {passed} of {len(items)} items")
        for item in items:
            if item["status"] != "pass":
                text = " ".join(item.get("text", "").split()).replace(build, "build")
                print(f"      {item['status']} {item['name']}: {text[:WIDTH]}")


if __name__ == "__main__":
    main(sys.argv[1])
