#!/usr/bin/env python3
"""Checks that a sign-off run judged the layout that the views are made from, and writes the
digests that the views depend on."""

import argparse
import filecmp
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--layout", nargs="+", required=True, help="layout files the run must have judged")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        print(f"views: no sign-off run in {args.run} (no report.json); run make signoff first")
        return 1
    with open(report_path) as stream:
        report = json.load(stream)

    problems = []
    if report.get("not_run"):
        problems.append(f"the run in {args.run} left checks out ({', '.join(report['not_run'][:4])} ...), "
                        "so it is no whole sign-off")
    judged = report.get("inputs", {})
    lines = [f"{digest(report_path)}  {report_path}"]
    for path in args.layout:
        if path not in judged:
            problems.append(f"the sign-off run did not read {path}")
            continue
        now = digest(path)
        if now != judged[path]:
            problems.append(f"{path} changed since the sign-off run judged it")
        lines.append(f"{now}  {path}")

    # Parasitics for every corner, and one applied constraint set for each mode at every corner
    for corner in args.corners:
        spef = os.path.join(args.run, "parasitics", f"{corner}.spef")
        if not os.path.isfile(spef):
            problems.append(f"no parasitics {spef}")
    for mode in args.modes:
        applied = [os.path.join(args.run, "timing", mode, corner, "effective.sdc") for corner in args.corners]
        missing = [path for path in applied if not os.path.isfile(path)]
        if missing:
            problems.append(f"no applied constraints {missing[0]}")
        elif not all(filecmp.cmp(applied[0], path, shallow=False) for path in applied[1:]):
            problems.append(f"the {mode} constraints differ between corners")
        else:
            lines.append(f"{digest(applied[0])}  {applied[0]}")

    if problems:
        for problem in problems:
            print(f"views: {problem}")
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views: sign-off run {args.run} ({report.get('verdict')}) judged {', '.join(args.layout)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
