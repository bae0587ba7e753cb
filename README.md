# angrboda-dtp

The data timing predictor of an eight-track linear tape read channel, in IHP SG13G2. Two servo channels time the
stripe bursts of the servo bands, a model unit turns them into a phase increment and per-track buffer offsets, and
each of the eight tracks holds its ADC samples in a two-port 256x16 SRAM deskew buffer until their prediction has
arrived, then resamples them with a 32-phase polyphase interpolator and a decision-directed trim loop. An APB3
register file holds the configuration, and a controller owns the ck_data root clock gate and the reset
synchronizers. Clocks are ck_data (140 MHz), ck_servo (50 MHz) and pclk (40 MHz), in a functional and a scan shift
mode.

![routed block](doc/images/dtp_routed.png)

The routed block of run r04 (1316.6 by 1969.4 um): the SRAM column with its facing pairs on the west side and the
ADC pins level with each pair's channel, the tracks east of it with their detector pins on the east edge, the servo
side and register file in the north band with the APB pins, and the scan pins on the south edge.

## Targets and results

Figures come from the runs named; each run record in `runs/` gives its commit. Run r05 is the latest whole
sign-off, on commit 392e773.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 samples per ck_data cycle | 8.000 | r05, bench `workload` |
| Logic cells (buffers and ties aside) | estimate 32,000, at most 96,000 | 54,800 at TAPS 3 | r05, size |
| Setup, func, slow / typical / fast | slack >= 0 | -0.060 (missed, one endpoint) / +1.433 / +1.754 ns | r05 |
| Hold, func, slow / typical / fast | slack >= 0 | +0.144 / +0.068 / +0.005 ns | r05 |
| Setup, shift, slow | slack >= 0 | +19.061 ns | r05 |
| Hold, shift, slow / typical / fast | slack >= 0 | +0.166 / +0.078 / +0.018 ns | r05 |
| Slew, capacitance, fanout | Liberty limits | 5 SRAM address pins at up to 0.718 ns against 0.595 (missed); capacitance and fanout met | r05 |
| A buffer at each switching port | every port | 10 scan ports without one (missed) | r05 |
| Insertion delay, each domain, slow | 2.7 ns | ck_data 2.369, ck_servo 2.304, pclk 2.324 ns | r05, `make clock-report` |
| Clock skew, slow | 0.5 ns ck_data, 0.8 ns others | 0.428, 0.360, 0.336 ns | r05, `make clock-report` |
| Recovery and removal, every reset pin | slack >= 0 | 6,450 of 6,452 pins timed (two tied), worst removal 0.117 ns at fast | r05, `make reset-report` |
| Trim loop latency | 8 ck_data cycles | 7 | r05, `make latency-check` on the final netlist |
| Feedforward latency | 40 ck_servo + 6 ck_data | 19 ck_servo + 5 ck_data | r05, `make latency-check` |
| Static IR drop | 3% per rail | 0.14% (1.6 mV) | r05, ir |
| DRC and LVS | none | 0 markers, LVS clean | r05 |
| Utilization at the floorplan | 52% | 52.2% (57.5% after routing) | r02, r05 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | r05 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | r05 |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`), the RTL of every unit, the reference model and the self-checking testbench, whose eight
runs pass on the RTL and on both netlists; the constraints of both modes; the flow to GDS with the SRAM column,
pins, grid, eight scan chains and the capture flip-flops at the SRAM pins; the scan shift, four-state and latency
checks, the clock, reset and SRAM hold reports, which pass on the final layout of r05; the hand-off views
(`make views`).

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- one setup endpoint at -0.060 ns at the slow corner, five SRAM address pins over their slew limit, and ten scan
  ports without a port buffer (r05); no ECO stage on the routed database has been applied yet;
- two control mutants survive (the buffer write enable stuck at 1, and the request answer flag in `dtp_regs`); no
  input within the interface rules was found that shows either;
- the trim loop overshoots and slips a cycle after a start 0.3 sample or more early (seen on the model's test
  streams), and its integrator then winds up; the loop design is not changed yet;
- the servo channel's sample registers are enabled by a D-input hold and not clock gated.

The RTL is frozen at commit 8fe92e1 (`doc/spec.rst`, RTL freeze). The design is not signed off.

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
routed block and the project's checks on it; `make scan-check`, `x-check`, `latency-check`; and
`make timing-3_place` for the slow corner timing of a stage. Builds go to `build/`.
