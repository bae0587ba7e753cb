#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "L_LO", "L_HI", "GCLK"}


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_report(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) not in chains:
            raise CannotRun(f"{path}:{number}: not a chain line: {line!r}")
        chains[int(fields[0])].append(plain(fields[1]))
    empty = [chain for chain, flops in chains.items() if not flops]
    if empty:
        raise CannotRun(f"{path}: no flops listed for chain {', '.join(map(str, empty))}")
    return chains


def read_netlist(path):
    """Drivers of every net by instance output pin, and the nets that an assign joins."""
    text = path.read_text()
    module = re.search(r"^\s*module\s+dtp\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if module is None:
        raise CannotRun(f"{path}: no module dtp")
    drivers = {}
    aliases = {}
    instances = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if head is None:
            continue
        cell, name, body = head.group(1), plain(head.group(2)), head.group(3)
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not instances:
        raise CannotRun(f"{path}: no cell instances")
    return instances, drivers, aliases


def trace(chain, instances, drivers, aliases):
    """Flops of one chain from scan_in to scan_out, and whether the path inverts."""
    net = f"scan_out[{chain}]"
    flops = []
    invert = False
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match:
            if int(match.group(1)) != chain:
                raise Failed(f"chain {chain} starts at scan_in[{match.group(1)}]")
            break
        if net in seen:
            raise Failed(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise Failed(f"chain {chain}: net {net} has no driver, {len(flops)} flops from scan_out")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_sdf", cell) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins.get("A", "")
        elif re.match(r"sg13g2_inv_", cell):
            invert = not invert
            net = pins.get("A", "")
        else:
            raise Failed(f"chain {chain}: {cell} {name} drives the chain, {len(flops)} flops from scan_out")
    flops.reverse()
    return flops, invert


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path, help="chain report of the flow: chain number and flop a line")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    problems = []
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CannotRun("PDK_ROOT is not set")
        kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
        liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        sram = [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
                kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
        for path in [args.netlist, args.report, liberty] + sram:
            if not path.is_file():
                raise CannotRun(f"{path} not found")

        # structure against the report
        expected = read_report(args.report)
        instances, drivers, aliases = read_netlist(args.netlist)
        inverted = {}
        for chain in range(CHAINS):
            try:
                flops, inverted[chain] = trace(chain, instances, drivers, aliases)
            except Failed as error:
                problems.append(str(error))
                inverted[chain] = False
                continue
            if flops != expected[chain]:
                index = next((i for i, (a, b) in enumerate(zip(flops, expected[chain])) if a != b),
                             min(len(flops), len(expected[chain])))
                problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(expected[chain])} in the "
                                f"report, first difference at position {index}")
            else:
                print(f"scan: chain {chain} traced, {len(flops)} flops as reported"
                      + (", inverting" if inverted[chain] else ""))

        # cell models from Liberty, the clock gate and the SRAM from their own models
        args.work.mkdir(parents=True, exist_ok=True)
        cells = args.work / "cells.v"
        if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
               args.work / "cells.log") != 0:
            raise CannotRun(f"yosys could not write cell models, see {args.work / 'cells.log'}")

        build = args.work / "obj_dir"
        if build.exists():
            shutil.rmtree(build)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
                   "scan_tb", "-j", str(args.threads), "--Mdir", str(build), "-O1", "+define+FUNCTIONAL",
                   str(cells), str(HERE / "sg13g2_slgcp_1.v")] + [str(path) for path in sram] + \
                  [str(args.netlist), str(HERE / "scan_tb.sv")]
        print(f"scan: building {args.netlist} with Verilator")
        if run(command, args.work / "build.log") != 0:
            raise CannotRun(f"Verilator build failed, see {args.work / 'build.log'}")

        plusargs = [f"+length{chain}={len(expected[chain])}" for chain in range(CHAINS)]
        plusargs += [f"+invert{chain}={int(inverted[chain])}" for chain in range(CHAINS)]
        simulation = args.work / "simulation.log"
        run([str(build / "Vscan_tb")] + plusargs, simulation)
        lines = simulation.read_text().splitlines()
        for line in lines:
            if line.startswith("chain "):
                print(f"scan: {line}")
        verdicts = [line for line in lines if line.startswith("SCAN ")]
        if not verdicts:
            raise CannotRun(f"simulation ended without a verdict, see {simulation}")
        if verdicts[-1] != "SCAN PASS":
            problems.append(verdicts[-1].replace("SCAN FAIL: ", "shift failed on ") + f", see {simulation}")
    except CannotRun as error:
        print(f"scan-check: cannot run: {error}")
        return 2

    if problems:
        for problem in problems:
            print(f"scan-check: FAIL: {problem}")
        return 1
    print(f"scan-check: PASS, {CHAINS} chains of {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
