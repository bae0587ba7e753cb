# angrboda-dtp

The data timing predictor of an eight-track linear tape read channel, in IHP SG13G2. Two servo channels time the
stripe bursts of the servo bands, a model unit turns them into a phase increment and per-track buffer offsets, and
each of the eight tracks holds its ADC samples in a two-port 256x16 SRAM deskew buffer until their prediction has
arrived, then resamples them with a 32-phase polyphase interpolator and a decision-directed trim loop. An APB3
register file holds the configuration, and a controller owns the ck_data root clock gate and the reset
synchronizers. Clocks are ck_data (140 MHz), ck_servo (50 MHz) and pclk (40 MHz), in a functional and a scan shift
mode.

![placed block](doc/images/dtp_placed.png)

The picture shows the placed block of run r02: the SRAM column with its facing pairs on the west side, the tracks
east of it and the servo side and register file in the north band.

## Targets and results

Figures come from the runs named, on the commit given in each run record (`runs/`). A blank result has not been
measured yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 samples per ck_data cycle | 8.000 | bench `workload`, signoff bench |
| Logic cells (buffers and ties aside) | estimate 32,000, at most 96,000 | 54,834 at TAPS 3 | r01 |
| Setup, slow corner, func, ck_data 7.142 ns | slack >= 0 | +0.037 ns placed, ideal clocks | r02 |
| Setup, slow corner, func, ck_servo 20 ns | slack >= 0 | +9.435 ns placed | r02 |
| Setup, slow corner, func, pclk 25 ns | slack >= 0 | +2.275 ns placed | r02 |
| Setup, slow corner, shift, 40 ns | slack >= 0 | +19.325 ns placed | r02 |
| Hold, slow and fast corners | slack >= 0 | -0.446 ns placed, before the clock tree | r02 |
| Insertion delay, each domain | 2.7 ns | | |
| Clock skew | 0.5 ns ck_data, 0.8 ns others | | |
| Recovery and removal, every reset pin | slack >= 0 | | |
| Trim loop latency | 8 ck_data cycles | 7 by design | spec |
| Feedforward latency | 40 ck_servo + 6 ck_data | 19 ck_servo + 5 ck_data in a unit bench | spec |
| Static IR drop | 3% per rail | | |
| Utilization at the floorplan | 52% | 52.2% | r02 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | signoff coverage |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`), the RTL of every unit, the reference model and the self-checking testbench, whose eight
runs pass on the RTL; the constraints of both modes; the flow through placement, with the SRAM column, pins, grid
and eight scan chains; placed timing at the slow corner within the target in both modes.

Open:

- clock tree, routing, GDS and a whole sign-off run; the hand-off views;
- the project's own scripts for latency, clock skew and slew, scan shift, the four-state check after reset, and the
  recovery and removal report;
- two control mutants survive (the buffer write enable stuck at 1, and the request answer flag in `dtp_regs`); no
  input within the interface rules was found that shows either;
- the trim loop overshoots and slips a cycle after a start 0.3 sample or more early (seen on the model's test
  streams), and its integrator then winds up; the loop design is not changed yet;
- the servo channel's sample registers are enabled by a D-input hold and not clock gated.

The design is not signed off.

## Use

Tools needed, all installed on the build machine: `signoff` (the project's sign-off, `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog and Python 3. The kit is ihp-sg13g2 in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated sources, runs `signoff run signoff/dtp.toml --only lock,design,bench,coverage,mutants`,
runs the flow through global placement with the constraint, macro, supply, floorplan and scan checks, and runs
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, and `make timing-3_place` for the slow
corner timing of a stage. Builds go to `build/`.
