#!/usr/bin/env python3
"""Print the worst setup path of each clock at the slow corner and the worst hold path at the fast corner, for
each mode, from sign-off's timing reports."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "slow_", "max"), ("hold", "fast_", "min"))
LARGEST = 4
NUMBER = re.compile(r"-?\d+\.\d+$|-?\d+$")


class ReportError(Exception):
    pass


def corner_folder(mode_folder, prefix):
    found = sorted(path for path in mode_folder.glob(prefix + "*") if path.is_dir())
    if len(found) != 1:
        raise ReportError(f"{mode_folder}: expected one {prefix}* corner, found {len(found)}")
    return found[0]


def row(line):
    fields = line.split()
    numbers = []
    while fields and NUMBER.match(fields[0]):
        numbers.append(float(fields.pop(0)))
    if not numbers:
        return None
    if fields and fields[0] in ("^", "v"):
        fields.pop(0)
    return numbers, " ".join(fields)


def clock_of(description):
    match = re.search(r"clocked by (\S+)\)$", description) or re.search(r"clock (\S+)\)$", description)
    return match.group(1) if match else None


def parse_path(text, where):
    lines = text.splitlines()
    header = {}
    index = 0

    # header: the descriptions of start and end may wrap onto the next line
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        if re.match(r"(Startpoint|Endpoint): ", line):
            key, _, rest = line.partition(": ")
            name, _, description = rest.partition(" ")
            if not description and index + 1 < len(lines) and lines[index + 1].startswith(" "):
                index += 1
                description = lines[index].strip()
            header[key.lower()] = (name, description)
        elif line.startswith("Path Group: "):
            header["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            header["type"] = line[len("Path Type: "):].strip()
        index += 1
    missing = {"startpoint", "endpoint", "group", "type"} - set(header)
    if missing:
        raise ReportError(f"{where}: path without {', '.join(sorted(missing))}")

    # arrival section, then the summary
    body = [line for line in lines[index + 1:] if line.strip() and not line.startswith("---")]
    rows = []
    arrival_rows = None
    arrival = required = slack = None
    for line in body:
        parsed = row(line)
        if parsed is None:
            raise ReportError(f"{where}: cannot read the line {line.strip()!r}")
        numbers, description = parsed
        if description == "data arrival time":
            if arrival_rows is None:
                arrival_rows = rows
            arrival = abs(numbers[-1])
        elif description == "data required time":
            required = numbers[-1]
        elif description.startswith("slack ("):
            slack = numbers[-1]
        elif arrival_rows is None:
            if len(numbers) < 2:
                raise ReportError(f"{where}: no delay in the line {line.strip()!r}")
            rows.append((numbers[-2], numbers[-1], description))
    if arrival is None or required is None or slack is None:
        raise ReportError(f"{where}: path of {header['endpoint'][0]} has no arrival, required time or slack")
    expected = required - arrival if header["type"] == "max" else arrival - required
    if abs(expected - slack) > 0.0002:
        raise ReportError(f"{where}: path of {header['endpoint'][0]} has slack {slack}, expected {expected:.4f}")

    # the data path starts after the launch clock pin, or at the input delay of a port
    start = header["startpoint"][0]
    data_from = None
    for number, (_, _, description) in enumerate(arrival_rows):
        if description == "input external delay":
            data_from = number
            break
        if description.startswith(start + "/"):
            data_from = number + 1
            break
    if data_from is None or data_from >= len(arrival_rows):
        raise ReportError(f"{where}: no data path from {start}")

    clock = clock_of(header["endpoint"][1])
    if clock is None and header["endpoint"][1] != "(internal path endpoint)":
        raise ReportError(f"{where}: no capture clock for {header['endpoint'][0]}")

    return {
        "start": start,
        "end": header["endpoint"][0],
        "clock": clock,
        "group": header["group"],
        "type": header["type"],
        "arrival": arrival,
        "required": required,
        "slack": slack,
        "data": arrival_rows[data_from:],
    }


def read_report(path, path_type):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    text = path.read_text(errors="replace")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        raise ReportError(f"{path}: no path")
    paths = [parse_path(block, path) for block in blocks]
    for timing_path in paths:
        if timing_path["type"] != path_type:
            raise ReportError(f"{path}: path of {timing_path['end']} is of type {timing_path['type']}")
    return paths


def unseen_groups(paths, clock):
    if clock is None:
        return []
    groups = {}
    for timing_path in paths:
        groups.setdefault(timing_path["group"], []).append(timing_path["clock"])
    full = max(len(clocks) for clocks in groups.values())

    # only a group that is not a clock's own, such as asynchronous, can hold this clock's paths
    clocks = {timing_path["clock"] for timing_path in paths}
    return sorted(group for group, members in groups.items()
                  if group not in clocks and any(members) and len(members) == full and clock not in members)


def excerpt(mode, check, corner, clock, timing_path):
    largest = sorted(timing_path["data"], key=lambda line: -line[0])[:LARGEST]
    largest = [line for line in timing_path["data"] if line in largest]
    out = [f"{mode} {check} {corner.name}, {clock or 'no capture clock'}, group {timing_path['group']}",
           f"  start     {timing_path['start']}",
           f"  end       {timing_path['end']}",
           f"  arrival {timing_path['arrival']:.4f}  required {timing_path['required']:.4f}  "
           f"slack {timing_path['slack']:.4f}"]
    out += [f"  {delay:9.4f}  {description}" for delay, _, description in largest]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder, holding func/ and shift/")
    args = parser.parse_args()

    out = []
    try:
        for mode in MODES:
            for check, prefix, path_type in CHECKS:
                corner = corner_folder(args.timing / mode, prefix)
                paths = read_report(corner / f"{check}.rpt", path_type)
                worst = {}
                for timing_path in paths:
                    clock = timing_path["clock"]
                    if clock not in worst or timing_path["slack"] < worst[clock]["slack"]:
                        worst[clock] = timing_path
                for clock in sorted(worst, key=lambda name: (name is None, name or "")):
                    out += excerpt(mode, check, corner, clock, worst[clock])

                    # the report lists the same number of paths in each group, so a full group may hide
                    # worse paths of this clock
                    for group in unseen_groups(paths, clock):
                        out.append(f"  group {group} is full in the report and lists no path of this clock")
                    out.append("")
    except (ReportError, OSError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1

    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
