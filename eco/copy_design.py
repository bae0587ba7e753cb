#!/usr/bin/env python3
"""Write the design.json of a patched copy of the sources.

The copy holds the RTL, bench, model and tests of a revision under a folder of build/. Sign-off reads paths from
the project's root, so the RTL, bench and model are named under that folder. The test cases are the release's,
since the testbench reads them from the root, and the specification and flow settings keep their own paths.
"""
import argparse
import json
import os
import sys


def rebase(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the release")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    args = parser.parse_args()
    with open(args.design) as stream:
        design = json.load(stream)
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]]
               if not os.path.exists(os.path.join(args.copy, path))]
    if missing:
        sys.exit("copy_design: the copy lacks " + ", ".join(missing))
    design["files"] = [rebase(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [rebase(path, args.copy) for path in design["bench"]["files"]]
    design["model"] = rebase(design["model"], args.copy)
    with open(os.path.join(args.copy, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
