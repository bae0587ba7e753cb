#!/usr/bin/env python3
"""Assemble the reset report of every mode and corner from the logs of flow/reset_report.tcl."""

import argparse
import pathlib
import sys

MODES = ("func", "shift")


def read_run(path, mode, corner):
    run = {"header": "", "pins": None, "cells": [], "entries": {}, "worst": [], "tied": [], "ports": {},
           "timed": None, "fails": [], "verdict": None, "errors": []}
    if not path.is_file():
        run["errors"].append(f"no log {path}")
        return run
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("reset report: ") and line.endswith(" parasitics"):
            run["header"] = line[len("reset report: "):]
        elif line in ("reset report: pass", "reset report: FAIL"):
            run["verdict"] = line.split()[-1]
        elif line.startswith("ERROR") or line.startswith("[ERROR"):
            run["errors"].append(line)
        if not line.startswith("reset: "):
            continue
        kind, *fields = line[len("reset: "):].split(" ")
        if kind == "run" and (fields[0], fields[1]) != (mode, corner):
            run["errors"].append(f"log is of {fields[0]} at {fields[1]}")
        elif kind == "pins":
            run["pins"] = (int(fields[0]), fields[2], fields[4])
        elif kind == "cell":
            run["cells"].append((fields[0], int(fields[1])))
        elif kind == "entry":
            run["entries"][fields[0]] = (fields[1], fields[2], float(fields[3]), " ".join(fields[4:]))
        elif kind == "worst":
            run["worst"].append((fields[0], fields[1], fields[2], int(fields[3]), float(fields[4]), fields[5]))
        elif kind == "tied":
            run["tied"].append((fields[0], fields[1]))
        elif kind == "port":
            run["ports"][fields[0]] = int(fields[1])
        elif kind == "timed":
            run["timed"] = (int(fields[0]), int(fields[1]), int(fields[3]), int(fields[5]))
        elif kind == "fail":
            run["fails"].append(" ".join(fields))
    if run["verdict"] is None:
        run["errors"].append("the run did not finish")
    if run["timed"] is None or run["pins"] is None:
        run["errors"].append("no reset pin count")
    return run


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    corners = args.corners.split()

    runs = {(mode, corner): read_run(args.logs / f"reset_report_{mode}_{corner}.log", mode, corner)
            for mode in MODES for corner in corners}
    first = runs[(MODES[0], corners[0])]
    out = []

    # design and pins
    source = first["header"].split(",")
    out.append("Reset timing of dtp")
    out.append("")
    out.append(f"Database {source[0] if source else '?'}, parasitics{source[-1].replace(' parasitics', '') if source else ''}, "
               f"corners {', '.join(corners)}, modes func and shift.")
    if first["pins"]:
        total, gates, srams = first["pins"]
        cells = ", ".join(f"{count} {name}" for name, count in first["cells"])
        out.append(f"Reset pins: {total} ({cells}). Clock gates with a reset pin: {gates}. "
                   f"SRAMs with a reset pin: {srams}.")
    out.append("")

    # timed without exception
    rows = []
    for (mode, corner), run in runs.items():
        if run["timed"]:
            timed, total, entries, tied = run["timed"]
            excepted = entries if mode == "func" else 0
            rows.append([mode, corner, f"{timed} of {total}", excepted, tied, len(run["fails"]),
                         run["verdict"] or "none"])
        else:
            rows.append([mode, corner, "-", "-", "-", "-", "none"])
    out.append("Reset pins timed for recovery and removal without exception")
    out.append("")
    out += table(["mode", "corner", "timed", "entry points", "tied off", "failing", "verdict"], rows)
    out.append("")

    # worst slack by domain
    worst = {}
    for (mode, corner), run in runs.items():
        for clock, domain, role, count, slack, pin in run["worst"]:
            worst.setdefault((mode, domain, clock), {})[(corner, role)] = (slack, pin, count)
    rows = []
    lowest = {}
    for (mode, domain, clock), values in worst.items():
        row = [mode, domain, clock]
        counts = {value[2] for value in values.values()}
        row.append("/".join(str(count) for count in sorted(counts)))
        for role in ("recovery", "removal"):
            for corner in corners:
                value = values.get((corner, role))
                row.append(f"{value[0]:.3f}" if value else "-")
                if value and (role not in lowest or value[0] < lowest[role][0]):
                    lowest[role] = (value[0], value[1], mode, corner)
        rows.append(row)
    out.append("Worst slack (ns) of the pins timed without exception, by clock domain")
    out.append("")
    out += table(["mode", "domain", "clock", "pins"] + [f"rec {c}" for c in corners] + [f"rem {c}" for c in corners],
                 rows)
    for role, (slack, pin, mode, corner) in sorted(lowest.items()):
        out.append(f"Worst {role}: {slack:.3f} ns at {pin} ({mode}, {corner}).")
    out.append("")

    # entry points
    pins = sorted({pin for run in runs.values() for pin in run["entries"]})
    rows = []
    reasons = set()
    for pin in pins:
        domain = inputs = "-"
        row = []
        for mode in MODES:
            for corner in corners:
                entry = runs[(mode, corner)]["entries"].get(pin)
                row.append(f"{entry[2]:.3f}" if entry else "-")
                if entry and mode == "func":
                    domain, inputs = entry[0], entry[1]
                    reasons.add(entry[3])
        rows.append([pin, domain, inputs] + row)
    out.append("Asynchronous entry points, the first stages of the reset synchronizers (slack in ns)")
    out.append("")
    out += table(["pin", "domain", "func input"] + [f"func {c}" for c in corners] + [f"shift {c}" for c in corners],
                 rows)
    out.append("")
    for reason in sorted(reasons):
        out.append(f"In func each carries an exception from its input, {reason}, because the assertion is")
        out.append("asynchronous to every clock. These pins are not counted as timed without exception.")
    shift_entries = [run for (mode, _), run in runs.items() if mode == "shift"]
    if all(run["entries"] for run in shift_entries):
        out.append("In shift por_n is a tester input, and the same pins are timed from it with no exception")
        out.append("(recovery slack above).")
    ports = {port: max(run["ports"].get(port, 0) for (mode, _), run in runs.items() if mode == "func")
             for port in ("por_n", "retune_req")}
    out.append(f"In func por_n reaches {ports['por_n']} entry points and retune_req {ports['retune_req']}.")
    tied = sorted({pin for run in runs.values() for pin in run["tied"]})
    spares = [pin for pin, _ in tied if pin.startswith("spare_")]
    named = [f"{pin} ({cell})" for pin, cell in tied if not pin.startswith("spare_")]
    if spares:
        named.append(f"{len(spares)} spare flip-flops (spare_*)")
    if named:
        out.append("Tied inactive, so without a reset: " + ", ".join(named) + ".")
    out.append("")

    # verdict
    failed = False
    for (mode, corner), run in runs.items():
        for error in run["errors"]:
            out.append(f"FAIL {mode} {corner}: {error}")
            failed = True
        for fail in run["fails"]:
            out.append(f"FAIL {mode} {corner}: {fail}")
        if run["verdict"] != "pass":
            failed = True
    out.append(f"Verdict: {'FAIL' if failed else 'pass'}, {len(runs)} runs.")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
