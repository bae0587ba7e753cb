#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def find_pin(text, instance, pin):
    """Span of the net inside .pin( ) of one instance."""
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        if plain(match.group(1)) != instance:
            continue
        end = text.index(";", match.end())
        connection = re.compile(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin)).search(text, match.end(), end)
        if connection is None:
            sys.exit(f"edit_netlist: {instance} has no pin {pin}")
        return connection.start(1), connection.end(1)
    sys.exit(f"edit_netlist: no instance {instance}")


def main():
    parser = argparse.ArgumentParser(description="reconnect pins of a gate-level netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--swap", nargs=3, action="append", default=[], metavar=("FIRST", "SECOND", "PIN"),
                        help="exchange the nets on PIN of two instances")
    parser.add_argument("--tie", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "VALUE"),
                        help="drive PIN of an instance from a constant, 0 or 1")
    args = parser.parse_args()

    text = args.netlist.read_text()
    edits = []
    for first, second, pin in args.swap:
        a = find_pin(text, first, pin)
        b = find_pin(text, second, pin)
        edits += [(a, text[b[0]:b[1]].strip() + " "), (b, text[a[0]:a[1]].strip() + " ")]
        print(f"edit_netlist: {first}/{pin} ({text[a[0]:a[1]].strip()}) and {second}/{pin} "
              f"({text[b[0]:b[1]].strip()}) exchanged")
    for instance, pin, value in args.tie:
        span = find_pin(text, instance, pin)
        edits.append((span, f"1'b{value}"))
        print(f"edit_netlist: {instance}/{pin} ({text[span[0]:span[1]].strip()}) tied to {value}")

    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    args.output.write_text(text)


if __name__ == "__main__":
    main()
