#!/usr/bin/env python3
import argparse
import json
import os
import random
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import dtp_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

END_MARK = 0x4C415445
SERVO_PERIOD_PS = 20000
TRIM_LIMIT = 8
SERVO_PLAN = 32
DESIGN_COUNTS = {"trim loop": 7, "servo side": 19, "data side": 5}
SERVO_LIMIT = 40
DATA_LIMIT = 6
DELAYS = range(4, 13)
AC = 300
AC_STEP = 320


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


# stimulus

def base_writes(config):
    writes = [(address, config.read(address)) for address in g.MAIN_REGISTERS]
    for track in range(m.TRACKS):
        writes.append((m.track_register(track, m.TRACK_OFFSET), config.track_offset[track]))
        writes.append((m.track_register(track, m.TILT_COEF), config.tilt_coef[track]))
        writes.append((m.track_register(track, m.TRIM_GAIN), config.trim_gain[track]))
    return writes


def write_vectors(path, writes, servo_words, streams, adc_start):
    words = [len(writes), len(servo_words), len(streams[0]), adc_start]
    for address, data in writes:
        words += [address, data]
    words += servo_words
    for index in range(len(streams[0])):
        for half in range(2):
            word = 0
            for lane in range(4):
                word |= (streams[4 * half + lane][index] & 0xFF) << (8 * lane)
            words.append(word)
    words.append(END_MARK)
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def configured(offset_base, gains):
    config = m.Config()
    config.rate = m.rate_for(0x10000, 2 * AC)
    config.vel_k = 0x00200000
    config.offset_base = offset_base
    config.servo_thresh = 256
    config.burst_len = 0x4444
    config.gap_max = 10
    config.track_offset = [3 * track for track in range(m.TRACKS)]
    config.trim_gain = [kp | (ki << 8) for kp, ki in gains]
    return config


def fit_indices(config, words):
    """Index of the servo word whose filtering completes each fit, with the fit."""
    servo = m.Servo(config)
    found = []
    for index, word in enumerate(words):
        fit = servo.step(word)
        if fit is not None:
            found.append((index, fit))
    return found, servo


def closed_loop(taps, coefficients, stream, gains, offset, delay):
    saved = m.TRIM_DELAY
    m.TRIM_DELAY = delay
    try:
        track = m.Track(taps, coefficients, *gains)
        track.feed(stream)
        track.release(0x10000, offset)
    finally:
        m.TRIM_DELAY = saved
    return track


def first_difference(a, b):
    return next((index for index, (x, y) in enumerate(zip(a, b)) if x != y), None)


def trim_case(taps, coefficients, work):
    """Closed loops at an increment of 1.0: each track's stream is chosen so that the phase law holds and the
    laws with delays of 4 to 12 cycles all give different outputs, each first changed by a correction in the
    first output whose position includes one."""
    rnd = random.Random(7)
    gains = [(32, 16), (64, 64), (48, 32), (100, 90), (16, 8), (127, 127), (80, 40), (24, 100)]
    config = configured(24, gains)
    servo_words = g.frame_pair(8, [4, 4, 4, 4], 6, 100, AC, AC + 40, 0)
    fits, servo = fit_indices(config, servo_words)
    if len(fits) != 1:
        raise CannotRun("trim stimulus: the servo frames give no single fit")
    offsets = servo.banks[-1].offsets
    adc_start = fits[0][0] + 60
    servo_words += [0] * (adc_start + 1 - len(servo_words))

    count = 500
    streams = []
    expected = []
    for track in range(m.TRACKS):
        for _ in range(200):
            stream = g.symbol_stream(rnd, count, rnd.uniform(-0.4, 0.4), 72, 2)
            models = {delay: closed_loop(taps, coefficients, stream, gains[track], offsets[track], delay)
                      for delay in DELAYS}
            open_loop = closed_loop(taps, coefficients, stream, (0, 0), offsets[track], m.TRIM_DELAY)
            usable = True
            for delay, model in models.items():
                ahead = max((position >> 16) - index for index, position in enumerate(model.positions))
                lags = model.lags(offsets[track])
                by_value = first_difference(model.outputs, open_loop.outputs)
                by_position = first_difference(model.positions, open_loop.positions)
                if ahead > 0 or max(lags) > m.LAG_MAX - 16 or by_value is None or by_value != by_position:
                    usable = False
            outputs = [tuple(model.outputs) for model in models.values()]
            if usable and len(set(outputs)) == len(DELAYS):
                break
        else:
            raise CannotRun(f"trim stimulus: no stream for track {track}")
        streams.append(stream)
        expected.append((models, open_loop))
    path = work / "trim.hex"
    write_vectors(path, base_writes(config), servo_words, streams, adc_start)
    return path, expected


def feedforward_case(taps, coefficients, period_ps, work):
    """Open loops, with frames that switch the increment between 1.0 and about 1.067 at every fit."""
    rnd = random.Random(11)
    config = configured(40, [(0, 0)] * m.TRACKS)
    servo_words = []
    for frame in range(14):
        ac = AC if frame % 2 == 0 else AC_STEP
        servo_words += g.frame_pair(8, [4, 4, 4, 4], 6, 100, ac, ac + 40, 3, tail=40 + 7 * frame)
    fits, servo = fit_indices(config, servo_words)
    if len(fits) != 14:
        raise CannotRun(f"feedforward stimulus: {len(fits)} fits for 14 frame pairs")

    # the fit follows the later channel's last stripe of burst D, which the channel reports at the next sample
    later = servo.channels[1].stripes
    for index, _ in fits:
        if index - 1 not in later:
            raise CannotRun(f"feedforward stimulus: fit at servo sample {index} follows no stripe of channel 1")
    adc_start = fits[0][0] + 60
    count = (len(servo_words) - adc_start) * SERVO_PERIOD_PS // period_ps + 100
    streams = g.random_streams(rnd, count)
    path = work / f"feedforward_{period_ps}.hex"
    write_vectors(path, base_writes(config), servo_words, streams, adc_start)
    return path, fits, streams


# simulation

def kit():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    return Path(pdk) / "ihp-sg13g2" / "libs.ref"


def build(netlist, work, threads):
    for tool in ("verilator",) + (("yosys",) if netlist else ()):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    library = kit()
    sram = [library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
            library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    if netlist:
        liberty = library / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        for path in [netlist, liberty]:
            if not path.is_file():
                raise CannotRun(f"{path} not found")
        cells = work / "cells.v"
        with open(work / "cells.log", "w") as log:
            result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                                     f"write_verilog -noattr {cells}"], stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CannotRun(f"yosys could not write cell models, see {work / 'cells.log'}")
        design = [cells, HERE.parent / "scan" / "sg13g2_slgcp_1.v", netlist]
    else:
        design = [library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
                  library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
        design += [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    sources = sram + design + [HERE / "latency_tb.sv"]
    for path in sources:
        if not path.is_file():
            raise CannotRun(f"{path} not found")
    directory = work / "obj_dir"
    if directory.exists():
        shutil.rmtree(directory)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               "latency_tb", "-j", str(threads), "--Mdir", str(directory), "-O1", "+define+FUNCTIONAL"]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"Verilator build failed, see {work / 'build.log'}")
    return directory / "Vlatency_tb"


class Run:
    def __init__(self, log):
        self.log = log
        self.outputs = [[] for _ in range(m.TRACKS)]
        self.servo_start = None
        self.data_start = None
        self.period = None
        self.edges = None
        lines = log.read_text().splitlines()
        if "LATENCY RUN DONE" not in lines:
            raise CannotRun(f"simulation ended early, see {log}")
        for line in lines:
            fields = line.split()
            if fields[:1] == ["out"]:
                self.outputs[int(fields[1])].append((int(fields[2]), int(fields[3])))
            elif fields[:1] == ["servo"]:
                self.servo_start = int(fields[1])
            elif fields[:1] == ["data"]:
                self.data_start, self.period = int(fields[1]), int(fields[2])
            elif fields[:1] == ["edges"]:
                self.edges, self.last_edge = int(fields[1]), int(fields[2])
            elif fields[:1] == ["unknown"]:
                raise Failed(f"{line}, see {log}")
        if self.servo_start is None or self.data_start is None or self.edges is None:
            raise CannotRun(f"no clock record in {log}")
        if self.last_edge != self.data_start + (self.edges - 1) * self.period:
            raise CannotRun(f"ck_data edge {self.edges} at {self.last_edge} ps, not on the period, see {log}")

    def values(self, track):
        return [value - 256 if value > 127 else value for _, value in self.outputs[track]]

    def edge(self, track, index):
        """Index of the ck_data edge that registered det_valid of this output."""
        return (self.outputs[track][index][0] - self.data_start) // self.period


def simulate(binary, vectors, period_ps, log):
    with open(log, "w") as handle:
        subprocess.run([str(binary), f"+vectors={vectors}", f"+period_ps={period_ps}"], stdout=handle,
                       stderr=subprocess.STDOUT)
    return Run(log)


# analysis

def trim_latency(run, expected):
    """Releases in every cycle make output n leave one cycle after output n-1. The first output whose value
    differs from the open loop is the first whose position includes a correction, that of output j0; the
    latency runs from the release of j0 (E1) to the release that adds the correction to the position (E8),
    the release of the output before the first changed one."""
    worst = 0
    for track, (models, open_loop) in enumerate(expected):
        values = run.values(track)
        count = min([len(values)] + [len(model.outputs) for model in models.values()])
        if count < 100:
            raise Failed(f"trim: track {track} gave {len(values)} outputs")
        matching = [delay for delay, model in models.items() if model.outputs[:count] == values[:count]]
        if len(matching) != 1:
            law = models[m.TRIM_DELAY].outputs
            index = first_difference(law[:count], values[:count])
            raise Failed(f"trim: track {track} follows no phase law with a delay of {DELAYS[0]} to {DELAYS[-1]}, "
                         f"output {index} is {values[index]}, the law with delay {m.TRIM_DELAY} gives {law[index]}")
        delay = matching[0]
        changed = first_difference(values, open_loop.outputs)
        if changed is None:
            raise Failed(f"trim: track {track} gives the outputs of the open loop")
        source = changed - delay - 1
        if source < 0 or models[delay].corrections[source] == 0:
            raise Failed(f"trim: track {track}: output {changed} changes with no correction behind it")
        edges = [run.edge(track, index) for index in range(source, changed)]
        if edges != list(range(edges[0], edges[0] + len(edges))):
            raise Failed(f"trim: track {track} does not release in every cycle between outputs {source} and "
                         f"{changed - 1}")
        cycles = edges[-1] - edges[0]
        print(f"latency: track {track}: output {changed} first differs from the open loop, so the correction of "
              f"output {source} reached the phase {cycles} cycles after its release")
        worst = max(worst, cycles)
    return worst


def switches(values, increments, taps, coefficients, stream):
    """For each step of the increment, the output s whose release adds the new increment: output s + 1 is the
    first computed with it. None where the outputs end first."""
    def output(position):
        index = position >> 16
        return m.interpolate(stream[index:index + taps], (position >> 11) & 0x1F, coefficients)

    def inside(position):
        return (position >> 16) + taps <= len(stream)

    found = []
    start, position, increment = 0, 0, increments[0]
    for new in increments[1:]:
        index = start
        while index < len(values) and inside(position) and output(position) == values[index]:
            index += 1
            position += increment
        if index + 64 >= len(values) or not inside(position + 64 * new):
            found.append(None)
            continue

        # the old increment fails at output index, so the step lies just before it
        candidates = []
        for switch in range(max(start, index - 40), index):
            base = position - (index - switch) * increment
            if all(output(base + (step - switch) * new) == values[step] for step in range(switch + 1, switch + 65)):
                candidates.append((switch, base))
        if len(candidates) != 1:
            raise Failed(f"the increment step near output {index} fits {len(candidates)} switch points")
        switch, base = candidates[0]
        found.append(switch)
        start, position, increment = switch, base, new
    return found


def data_edges(run, after, until):
    """ck_data edges in (after, until]; no edge meets a servo edge exactly."""
    return (until - run.data_start) // run.period - (after - run.data_start) // run.period


def feedforward_latency(runs, taps, coefficients):
    """Each fit steps the increment. From the servo edge that registers the last stripe of burst D (E_ref) to
    the ck_data edge whose release first adds the new increment (E_upd) lie N ck_servo edges up to the bank
    select toggle and M ck_data edges after it. The toggle is not seen at the ports, but over fits at many
    phases of the two clocks and at two ck_data periods, one N alone gives each track a constant M."""
    observations = []
    for run, fits, streams in runs:
        increments = [fit.increment for _, fit in fits]
        for track in range(m.TRACKS):
            seen = 0
            for number, switch in enumerate(switches(run.values(track), increments, taps, coefficients,
                                                     streams[track]), 1):
                if switch is None or switch < 1:
                    continue
                edge = run.edge(track, switch)
                if run.edge(track, switch - 1) != edge - 1:
                    continue
                update = run.data_start + (edge - 2) * run.period
                reference = run.servo_start + (fits[number][0] - 1) * SERVO_PERIOD_PS
                observations.append((run, track, reference, update))
                seen += 1
            if seen < 3:
                raise Failed(f"feedforward: track {track} shows {seen} increment steps at {run.period} ps")

    totals = [update - reference for _, _, reference, update in observations]
    print(f"latency: feedforward total {min(totals) / 1000:.3f} to {max(totals) / 1000:.3f} ns over "
          f"{len(observations)} steps")
    solutions = []
    for servo in range(1, 100):
        data = {}
        for run, track, reference, update in observations:
            data.setdefault(track, set()).add(data_edges(run, reference + servo * SERVO_PERIOD_PS, update))
        if all(len(counts) == 1 and min(counts) >= 1 for counts in data.values()):
            solutions.append((servo, {track: min(counts) for track, counts in data.items()}))
    if len(solutions) != 1:
        raise Failed(f"feedforward: {len(solutions)} splits into servo and data cycles fit the measurements")
    return solutions[0]


def main():
    parser = argparse.ArgumentParser(description="trim loop and feedforward latency at the ports")
    parser.add_argument("--netlist", type=Path, help="a netlist of dtp; the RTL of design.json without it")
    parser.add_argument("--work", type=Path, default=Path("build/checks/latency"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--taps", type=int, help="TAPS of the design, read from rtl/dtp.sv without it")
    args = parser.parse_args()

    subject = args.netlist or "the RTL"
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        taps = args.taps or g.taps_of_rtl()
        coefficients = m.lagrange_coefficients(taps)
        trim_vectors, expected = trim_case(taps, coefficients, args.work)
        cases = [(period,) + feedforward_case(taps, coefficients, period, args.work) for period in (7142, 14284)]

        print(f"latency: building {subject} with Verilator")
        binary = build(args.netlist, args.work, args.threads)
        with ThreadPoolExecutor(max_workers=max(1, min(3, args.threads))) as pool:
            trim_job = pool.submit(simulate, binary, trim_vectors, 7142, args.work / "trim.log")
            jobs = [(pool.submit(simulate, binary, path, period, args.work / f"feedforward_{period}.log"), fits,
                     streams) for period, path, fits, streams in cases]
            trim_run = trim_job.result()
            runs = [(job.result(), fits, streams) for job, fits, streams in jobs]

        trim = trim_latency(trim_run, expected)
        servo, data = feedforward_latency(runs, taps, coefficients)
    except CannotRun as error:
        print(f"latency-check: cannot run: {error}")
        return 2
    except Failed as error:
        print(f"latency-check: FAIL on {subject}: {error}")
        return 1

    worst = max(data.values())
    print(f"latency: trim {trim} cycles (limit {TRIM_LIMIT})")
    print(f"latency: feedforward servo {servo} ck_servo (limit {SERVO_LIMIT}), data {worst} ck_data "
          f"(limit {DATA_LIMIT})")
    misses = []
    if trim > TRIM_LIMIT:
        misses.append(f"trim loop {trim} > {TRIM_LIMIT}")
    if servo > SERVO_LIMIT:
        misses.append(f"servo side {servo} > {SERVO_LIMIT}")
    if worst > DATA_LIMIT:
        misses.append(f"data side {worst} > {DATA_LIMIT}, tracks " +
                      " ".join(str(track) for track, count in sorted(data.items()) if count > DATA_LIMIT))

    # A count under its limit but off the spec's table is a pipeline that changed unnoticed.
    for name, count in (("trim loop", trim), ("servo side", servo), ("data side", worst)):
        if count != DESIGN_COUNTS[name]:
            misses.append(f"{name} {count} cycles, the spec gives {DESIGN_COUNTS[name]}")
    if misses:
        print(f"latency-check: FAIL on {subject}: {', '.join(misses)}")
        return 1
    if servo > SERVO_PLAN:
        print(f"latency: servo side above the plan of {SERVO_PLAN} ck_servo")
    print(f"latency-check: PASS on {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
