#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


class CannotRun(Exception):
    pass


def build(netlist, work, threads):
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    library = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    liberty = library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    cells = work / "cells.v"
    for path in [netlist, liberty]:
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    with open(work / "cells.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                                 f"write_verilog -noattr {cells}"], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"yosys could not write cell models, see {work / 'cells.log'}")

    # the clock gate is missing from the Liberty functions, the SRAM is the kit's model
    sources = [library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
               library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               cells, ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v", netlist, ROOT / "tb" / "dtp_tb.sv"]
    for path in sources:
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    directory = work / "obj_dir"
    if directory.exists():
        shutil.rmtree(directory)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "dtp_tb", "-j", str(threads), "--Mdir", str(directory), "-O1",
               "+define+FUNCTIONAL"]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"Verilator build failed, see {work / 'build.log'}")
    return directory / "Vdtp_tb"


# The testbench reads tests/cases from the repository root. Verilator stops at the first $error unless its
# limit is raised, and the run then ends without a verdict.
def simulate(binary, plusargs, log):
    with open(log, "w") as handle:
        subprocess.run([str(binary), "+verilator+error+limit+1000"] + plusargs, stdout=handle,
                       stderr=subprocess.STDOUT, cwd=ROOT)
    lines = [line for line in log.read_text().splitlines() if line.startswith("BENCH ")]
    if not lines:
        return None
    return lines[-1].startswith("BENCH PASS")


def main():
    parser = argparse.ArgumentParser(description="testbench runs on a netlist of dtp")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("runs", nargs="+", help="plusargs of one run, for example +test=restart+seed=3")
    parser.add_argument("--work", type=Path, default=Path("build/checks/bench"))
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    try:
        print(f"bench: building {args.netlist} with Verilator")
        binary = build(args.netlist.resolve(), work, args.threads)
    except CannotRun as error:
        print(f"bench-netlist: cannot run: {error}")
        return 2

    # a run is given as plusargs joined by +, so +test=restart+seed=3 is two plusargs
    jobs = {}
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for run in args.runs:
            plusargs = ["+" + part for part in run.split("+") if part]
            name = "_".join(part.replace("=", "") for part in run.split("+") if part)
            log = work / f"{name}.log"
            jobs[run] = (pool.submit(simulate, binary, plusargs, log), log)
    status = 0
    for run, (job, log) in jobs.items():
        verdict = job.result()
        if verdict is None:
            print(f"bench: {run}: no verdict, see {log}")
            status = max(status, 2)
        else:
            print(f"bench: {run}: {'PASS' if verdict else 'FAIL'}, see {log}")
            if not verdict:
                status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
