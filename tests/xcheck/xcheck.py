#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


class CannotRun(Exception):
    pass


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    return [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
            kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
            kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
            kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after por_n")
    parser.add_argument("--netlist", type=Path, help="a netlist of dtp; the RTL of design.json without it")
    parser.add_argument("--work", type=Path, default=Path("build/checks/xcheck"))
    parser.add_argument("--limit-us", type=int, default=40, help="length of each traffic phase, scaled")
    args = parser.parse_args()

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")
        if args.netlist:
            design = [args.netlist]
        else:
            design = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        sources = kit_models() + design + [HERE / "xcheck_tb.sv"]
        for path in sources:
            if not path.is_file():
                raise CannotRun(f"{path} not found")

        args.work.mkdir(parents=True, exist_ok=True)
        image = args.work / "xcheck.vvp"
        if image.exists():
            image.unlink()
        compile_log = args.work / "compile.log"
        with open(compile_log, "w") as log:
            result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image)]
                                    + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not image.exists():
            raise CannotRun(f"iverilog failed, see {compile_log}")

        simulation = args.work / "simulation.log"
        with open(simulation, "w") as log:
            subprocess.run(["vvp", "-n", str(image), f"+limit_us={args.limit_us}"], stdout=log,
                           stderr=subprocess.STDOUT)
        lines = simulation.read_text().splitlines()
        for line in lines:
            if " ns: " in line or line.startswith("det_valid beats"):
                print(f"x-check: {line}")
        verdicts = [line for line in lines if line.startswith("XCHECK ")]
        if not verdicts:
            raise CannotRun(f"simulation ended without a verdict, see {simulation}")
    except CannotRun as error:
        print(f"x-check: cannot run: {error}")
        return 2

    subject = args.netlist or "the RTL"
    if verdicts[-1] != "XCHECK PASS":
        print(f"x-check: FAIL on {subject}: {verdicts[-1].replace('XCHECK FAIL: ', '')}")
        return 1
    print(f"x-check: PASS on {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
