# angrboda-dtp

The data timing predictor of an eight-track linear tape read channel, in IHP SG13G2. Two servo channels time the
stripe bursts of the servo bands, a model unit turns them into a phase increment and per-track buffer offsets, and
each of the eight tracks holds its ADC samples in a two-port 256x16 SRAM deskew buffer until their prediction has
arrived, then resamples them with a 32-phase polyphase interpolator and a decision-directed trim loop. An APB3
register file holds the configuration, and a controller owns the ck_data root clock gate and the reset
synchronizers. Clocks are ck_data (140 MHz), ck_servo (50 MHz) and pclk (40 MHz), in a functional and a scan shift
mode.

![routed block](doc/images/dtp_routed.png)

The routed block of run r06 (1316.6 by 1969.4 um): the SRAM column with its facing pairs on the west side and the
ADC pins level with each pair's channel, the tracks east of it with their detector pins on the east edge, the servo
side and register file in the north band with the APB pins, and the scan pins on the south edge.

## Targets and results

Figures come from the runs named; each run record in `runs/` gives its commit. Run r06 (commit 6f6c898) is the
latest routed layout with sign-off; its RTL is the one before the last two RTL changes (servo clock gates, trim
loop integral). Run r05 (392e773) is the latest whole
sign-off with the RTL-level checks.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 samples per ck_data cycle | 8.000 | bench `workload` on a53ee20 |
| Logic cells (buffers and ties aside) | estimate 32,000, at most 96,000 | 53,722 at TAPS 3 (trial synthesis of a53ee20); 54,800 in r06 | synthesis, r06 size |
| Setup, func, slow / typical / fast | slack >= 0 | +0.075 / +1.446 / +1.758 ns | r06 |
| Hold, func, slow / typical / fast | slack >= 0 | +0.167 / +0.139 / +0.028 ns | r06 |
| Setup, shift, slow | slack >= 0 | +19.373 ns | r06 |
| Hold, shift, slow / typical / fast | slack >= 0 | +0.236 / +0.158 / +0.081 ns | r06 |
| Slew, capacitance, fanout | Liberty limits | met | r06 |
| A buffer at each switching port | every port | met | r06 |
| Insertion delay, each domain, slow | 2.7 ns | ck_data 2.369, ck_servo 2.304, pclk 2.324 ns | r05, `make clock-report` |
| Clock skew, slow | 0.5 ns ck_data, 0.8 ns others | 0.428, 0.360, 0.336 ns | r05, `make clock-report` |
| Recovery and removal, every reset pin | slack >= 0 | 6,442 of 6,452 pins timed without exception in func, 8 entry points, 2 tied; worst removal 0.117 ns at fast | r05 layout, `make reset-report` |
| Trim loop latency | 8 ck_data cycles | 7 | `make latency-check` on a53ee20 |
| Feedforward latency | 40 ck_servo + 6 ck_data | 19 ck_servo + 5 ck_data | `make latency-check` on a53ee20 |
| Static IR drop | 3% per rail | 0.14% (1.7 mV) | r06, ir |
| DRC and LVS | none | 0 markers, LVS clean | r06 |
| Power on the workload | | 65.5 mW | r06 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants on a53ee20 |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | signoff coverage on a53ee20 |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`), the RTL of every unit, the reference model and the self-checking testbench, whose nine
runs pass on the RTL; the restart simulation (twenty stops at random phases, half restarted at 70 MHz, settable
seed) and the reset and crossing runs, which also pass on r05's netlist (`tests/bench/bench_netlist.py`); the trim
loop's working range, derived in the spec and covered by fixed-seed closed-loop streams; clock gates on the servo
channels; the constraints of both modes; the flow to GDS with the SRAM column, pins, grid, eight scan chains with
their port buffers, 260 spare cells and an ECO stage on the routed database (`make eco`), with wire estimates at
sign-off's corners; the scan shift, four-state, latency, clock, reset and SRAM hold checks, each seen to fail on a
bad input (`make negative-checks`, `doc/verification.rst`); the hand-off views (`make views`).

Open:

- the whole `make signoff` on the final RTL (a53ee20) with the spare cells inside the frozen outline has not been
  recorded; r06's layout is of the RTL before it, and its sign-off ran without the RTL-level checks; r07 on the final
  RTL grew the die past the frozen outline and was stopped (`runs/r07_outline.rst`), and the floorplan now keeps the
  frozen core;
- the correction clamp of `dtp_trim` with one bit changed in its compare (16379 for 16383) survives: it shows only
  when the correction sum is exactly 16380 to 16382, which no stream holds; a stimulus that sits on that value was
  tried and not found;
- two control mutants survive (the buffer write enable stuck at 1, and the request answer flag in `dtp_regs`); no
  input within the interface rules was found that shows either;
- the clock report's slew part has never failed, since neither SDC sets a clock slew limit.

The RTL is frozen at commit a53ee20 (`doc/spec.rst`, RTL freeze). The design is not signed off.

## Use

Tools needed, all installed on the build machine: `signoff` (the project's sign-off, `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog and Python 3. The kit is ihp-sg13g2 in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated sources, runs `signoff run signoff/dtp.toml --only lock,design,bench,coverage,mutants`,
runs the flow through global placement with the constraint, macro, supply, floorplan and scan checks, and runs
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`; `make views` for the hand-off views
(GDS, LEF, Liberty for each corner, netlist, SPEF, SDC of both modes); `make signoff` for the whole sign-off of the
routed block and the project's checks on it, after the ECO stage (`make eco`); `make scan-check`, `x-check`,
`latency-check`, `bench-netlist`, `reset-report`, `clock-report`, `sram-hold`; `make negative-checks`, which runs
each of those checks on a bad input; and
`make timing-3_place` for the slow corner timing of a stage. Builds go to `build/`.
