#!/usr/bin/env python3
"""Collects the worst path of every path group from the four worst_paths.tcl logs into one summary."""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": "setup", "fast": "hold"}
SLACK = r"-?\d+\.\d+"
WORST = re.compile(rf"worst: (\S+) (\S+) (setup|hold) (\S+) (?:none|({SLACK}) (\S+) (\S+))")
OVERALL = re.compile(rf"overall: (\S+) (\S+) (setup|hold) ({SLACK})")


def read_session(log, mode, corner):
    """The session's header, group lines and overall line, or the reasons it can't be used."""
    if not log.is_file():
        return None, [f"{log}: missing"]
    problems = []
    headers, groups, overall = [], [], []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("worst paths: "):
            headers.append(line)
        elif line.startswith("worst: "):
            match = WORST.fullmatch(line)
            if not match:
                problems.append(f"{log}: unparsed line '{line}'")
            elif match.group(1, 2, 3) != (mode, corner, CHECKS[corner]):
                problems.append(f"{log}: line of another session '{line}'")
            else:
                groups.append((line, match))
        elif line.startswith("overall: "):
            match = OVERALL.fullmatch(line)
            if not match or match.group(1, 2, 3) != (mode, corner, CHECKS[corner]):
                problems.append(f"{log}: unparsed line '{line}'")
            else:
                overall.append((line, float(match.group(4))))

    if not headers:
        problems.append(f"{log}: no header line")
    if len(overall) != 1:
        problems.append(f"{log}: {len(overall)} overall lines, the session did not finish")
    slacks = [float(match.group(5)) for _, match in groups if match.group(5) is not None]
    if not slacks:
        problems.append(f"{log}: no group has a path")
    elif len(overall) == 1 and abs(min(slacks) - overall[0][1]) > 0.0015:
        problems.append(f"{log}: worst group slack {min(slacks):.3f} is not the overall {overall[0][1]:.3f}")
    if problems:
        return None, problems
    return (headers[0], [line for line, _ in groups], overall[0][0]), []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True, help="folder of the sessions' logs")
    parser.add_argument("--stem", default="worst_paths", help="log name ahead of _<mode>_<corner>.log")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    sessions = []
    problems = []
    for mode, corner in SESSIONS:
        session, found = read_session(args.logs / f"{args.stem}_{mode}_{corner}.log", mode, corner)
        problems += found
        if session:
            sessions.append(session)

    # A stale summary must not outlive a failed run.
    args.output.unlink(missing_ok=True)
    if problems:
        for problem in problems:
            print(f"worst paths: {problem}", file=sys.stderr)
        return 1

    text = ["Worst path of every path group, setup at the slow corner and hold at the fast corner.", ""]
    text += [header for header, _, _ in sessions]
    text.append("")
    for _, groups, _ in sessions:
        text += groups
    text.append("")
    text += [overall for _, _, overall in sessions]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text) + "\n")
    print("\n".join(overall for _, _, overall in sessions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
