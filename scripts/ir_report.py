#!/usr/bin/env python3
"""Static IR drop of the supply nets from sign-off runs, for hand-off."""

import argparse
import csv
import json
import os
import re
import sys


def worst_drop(path, net, supply):
    """Worst drop on a net at a cell or macro terminal. Fill cells draw no current and are left out."""
    worst = None
    terminals = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].startswith("FILLER_"):
                continue
            terminals += 1
            drop = supply - float(row["Voltage"]) if net != "VSS" else float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise SystemExit(f"{path}: no terminal voltages")
    return worst, terminals


def log_figure(path, label):
    with open(path) as stream:
        match = re.search(rf"^{label}\s*:\s*([-\d.e+]+) V", stream.read(), re.M)
    if not match:
        raise SystemExit(f"{path}: no '{label}' line")
    return float(match.group(1))


def run_figures(run, nets, nominal):
    report_path = os.path.join(run, "report.json")
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report["checks"]
    if "ir" not in checks or "power" not in checks:
        raise SystemExit(f"{run}: the run has no power or IR check")
    total = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), "")
    workload = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total)
    if not workload:
        raise SystemExit(f"{run}: no workload in the power check")
    stated = {item["name"].split("/")[1]: item for item in checks["ir"]["items"] if item["name"].startswith("drop/")}
    rows = []
    for net in nets:
        (drop, terminal), terminals = worst_drop(os.path.join(run, "ir", f"{net}.voltage.csv"), net, nominal)
        log = os.path.join(run, "ir", f"{net}.log")
        average = log_figure(log, "Average IR drop")
        if net not in stated:
            raise SystemExit(f"{run}: the IR check has no drop/{net}")
        stated_mv = float(re.search(r"([\d.]+) mV", stated[net]["text"]).group(1))
        if abs(stated_mv - drop * 1000) > 0.01:
            raise SystemExit(f"{run}: {net} drop {drop * 1000:.3f} mV from the voltages, {stated_mv} mV in the report")
        limit = re.search(r"at most ([\d.]+)", stated[net]["text"])
        rows.append({"net": net, "drop_mv": drop * 1000, "percent": 100 * drop / nominal,
                     "average_mv": average * 1000, "instance": terminal["Instance"],
                     "x": float(terminal["X location"]), "y": float(terminal["Y location"]),
                     "layer": terminal["Layer"], "terminals": terminals, "status": stated[net]["status"],
                     "limit_percent": float(limit.group(1)) if limit else None})
    return {"run": run, "verdict": report.get("verdict"), "workload": workload.group(1), "mode": workload.group(2),
            "corner": workload.group(3), "power_mw": report["figures"].get("power_mw"),
            "notes": checks["ir"].get("notes", []), "window": report["figures"].get("workload_ns"),
            "layout": report.get("inputs", {}), "rows": rows}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="whole sign-off run, with the BIST workload")
    parser.add_argument("--dense", required=True, help="run of power and IR alone at the dense-frame workload")
    parser.add_argument("--layout", required=True, help="layout that both runs must have judged")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="nominal core supply in volts")
    parser.add_argument("--document", required=True)
    args = parser.parse_args()

    runs = [run_figures(args.run, args.nets, args.supply)]
    missing = []
    if os.path.isfile(os.path.join(args.dense, "report.json")):
        dense = run_figures(args.dense, args.nets, args.supply)
        if dense["layout"].get(args.layout) != runs[0]["layout"].get(args.layout):
            raise SystemExit(f"{args.dense} judged another layout than {args.run}")
        runs.append(dense)
    else:
        missing.append(args.dense)

    rows = [[run["workload"], run["mode"], f"{run['power_mw']:.1f}", row["net"], f"{row['drop_mv']:.2f}",
             f"{row['percent']:.3f}", f"{row['average_mv']:.2f}", f"{row['limit_percent']:g}", row["instance"],
             f"({row['x']:.1f}, {row['y']:.1f})"]
            for run in runs for row in run["rows"]]
    run_rows = [[run["workload"], run["run"], run["verdict"], run["corner"],
                 f"{run['window'] / 1000:.1f}" if run["window"] else ""] for run in runs]
    notes = sorted({note for run in runs for note in run["notes"]})
    lines = [
        "Kirkconnel-RTDC static IR drop",
        "==============================",
        "",
        "Generated by ``scripts/ir_report.py`` from the voltages and reports of the sign-off runs below.",
        "",
        "The core grid is fed from its pads, and the drop is the static one under the average power of a",
        "workload at the typical corner. The worst drop is taken over the supply terminals of every cell",
        "and macro, without the fill cells, which draw no current. Both runs judged the same layout, the",
        f"final DEF with SHA-256 ``{runs[0]['layout'][args.layout][:16]}...``.",
        "",
        table(["Workload", "Mode", "Power (mW)", "Net", "Worst (mV)", "Worst (%)", "Average (mV)", "Limit (%)",
               "At", "Location (um)"], rows),
        "",
        "Runs",
        "----",
        "",
        table(["Workload", "Run folder", "Verdict", "Corner", "Averaged (us)"], run_rows),
        "",
        "The BIST workload comes from the whole sign-off run. The dense-frame workload comes from a run of",
        "power and IR alone, whose verdict is PARTIAL because it ran only those two checks.",
        "",
        "The sign-off's notes on the analysis:",
        "",
    ]
    lines += [f"- {note[0].upper()}{note[1:]}." for note in notes]
    if missing:
        lines += ["", f"No dense-frame run was found in {missing[0]}, so only the BIST workload is reported."]
    with open(args.document, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for run in runs:
        print("IR drop, " + run["workload"] + ": " + ", ".join(
            f"{row['net']} {row['drop_mv']:.2f} mV ({row['percent']:.3f} %)" for row in run["rows"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
