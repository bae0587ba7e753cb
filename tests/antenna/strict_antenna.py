#!/usr/bin/env python3
"""Strict antenna check of a layout's GDS, with the SRAMs' own metal and gates.

The kit's antenna deck counts every diffusion on a net as protection on every layer, even one that only a higher
metal joins to the gate. This check runs a copy of the kit's deck, written at run time into the work folder, in
which a diffusion (a driver or a diode) protects a gate only on the layers whose metal joins them: for each layer,
a net that holds a diffusion through the layers up to it adds nothing, and any other adds its metal area over its
gate area. The cumulative ratio is then held against the deck's limit without a diode (Ant.b, 200).

Exit status 0 only when the deck ran, its report was read, every antenna category of the deck is in it and none
holds a marker; 1 when markers were found; 2 when the check could not run or read its report.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# the deck's categories, each of which the report must hold
CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    f"Ant.{rule}_{layer}"
    for rule in "be"
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
] + [
    f"Ant.{rule}_{layer}"
    for rule in "df"
    for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
]

# (pattern, replacement, expected count) on the kit's deck; the same edits as
#   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/'
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


# the cumulative ratio that each metal's and via's category holds
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def strict_deck(kit_deck, output):
    with open(kit_deck) as stream:
        text = stream.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"antenna: {count} matches of {pattern!r} in {kit_deck}, expected {expected}")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"antenna: {count} script_dir lines in {kit_deck}, expected 1")
    with open(output, "w") as stream:
        stream.write(text)


def read_report(path):
    """Categories of the report and the markers of each, as (category, value) lists."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"antenna: can't read {path}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            categories.add(name.text.strip().strip("'"))
    markers = []
    items = root.find("items")
    if items is None:
        fail(f"antenna: {path} has no items section")
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            fail(f"antenna: an item of {path} has no category")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category.text.strip().strip("'"), values))
    return categories, markers


def centre(value):
    """Centre of a marker's polygon or box, in microns, from its text in the report."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(")")[0] + ")")]
    if len(numbers) < 4:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or not ys:
        return None
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--topcell", default="dtp")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--report", help="read this report and run nothing")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    report = args.report
    if report is None:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("antenna: PDK_ROOT is not set")
        kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        if not os.path.isfile(args.gds):
            fail(f"antenna: no layout {args.gds}")
        deck = os.path.join(args.work, "strict_antenna.drc")
        strict_deck(kit_deck, deck)
        report = os.path.join(args.work, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(args.work, "klayout.log")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
        print("antenna: " + " ".join(command), flush=True)
        with open(log, "w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"antenna: klayout took over {args.timeout} s, see {log}")
        if result.returncode != 0:
            fail(f"antenna: klayout exited {result.returncode}, see {log}")

    categories, markers = read_report(report)
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        fail(f"antenna: {report} lacks the categories {', '.join(missing)}")
    counts = {}
    for category, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    unknown = sorted(set(counts) - set(CATEGORIES))
    if unknown:
        fail(f"antenna: markers in categories that the check does not know: {', '.join(unknown)}")
    # a gate fails on every layer from the first on which its ratio is over the limit: one line for each gate
    gates = {}
    for category, values in markers:
        if not values:
            fail(f"antenna: a marker of {category} in {report} has no shape")
        gates.setdefault(values[0], []).append((category, values))
    for shape, found in gates.items():
        category, values = min(found, key=lambda pair: CATEGORIES.index(pair[0]))
        place = centre(shape)
        where = f" at ({place[0]:.3f}, {place[1]:.3f}) um" if place else ""
        layer = category.split("_", 1)[-1]
        key = RATIO_KEYS.get(layer)
        ratio = ""
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", value)
            if match and match.group(1) == key:
                ratio = f", ratio {float(match.group(2)):.1f}"
        print(f"antenna: gate{where}: {category}{ratio} (and {len(found) - 1} later layers)")
    for name in CATEGORIES:
        print(f"antenna: {name:16s} {counts.get(name, 0)} markers")
    print(f"antenna: {len(gates)} gates fail")
    total = sum(counts.values())
    print(f"antenna: {args.gds if args.report is None else report}: {total} markers")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
