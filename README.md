# angrboda-dtp

The data timing predictor of an eight-track linear tape read channel, in IHP SG13G2. Two servo channels time the
stripe bursts of the servo bands, a model unit turns them into a phase increment and per-track buffer offsets, and
each of the eight tracks holds its ADC samples in a two-port 256x16 SRAM deskew buffer until their prediction has
arrived, then resamples them with a 32-phase polyphase interpolator and a decision-directed trim loop. An APB3
register file holds the configuration, and a controller owns the ck_data root clock gate and the reset
synchronizers. Clocks are ck_data (140 MHz), ck_servo (50 MHz) and pclk (40 MHz), in a functional and a scan shift
mode.

![routed block](doc/images/dtp_routed.png)

The routed block of run r03 (1316.6 by 1969.4 um): the SRAM column with its facing pairs on the west side and the
ADC pins level with each pair's channel, the tracks east of it with their detector pins on the east edge, the servo
side and register file in the north band with the APB pins, and the scan pins on the south edge.

## Targets and results

Figures come from the runs named; each run record in `runs/` gives its commit. Run r03 is the first whole
sign-off, on commit db9bc68.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 samples per ck_data cycle | 8.000 | r03, bench `workload` |
| Logic cells (buffers and ties aside) | estimate 32,000, at most 96,000 | 54,800 at TAPS 3 | r03, size |
| Setup, func, slow / typical / fast | slack >= 0 | +0.214 / +1.044 / +1.473 ns | r03 |
| Hold, func, slow / typical / fast | slack >= 0 | -0.015 / -0.007 / -0.037 ns (missed) | r03 |
| Setup, shift, slow | slack >= 0 | +19.280 ns | r03 |
| Hold, shift, slow / typical / fast | slack >= 0 | -0.841 / -0.577 / -0.414 ns (missed) | r03 |
| Slew, capacitance, fanout | Liberty limits | 9 SRAM outputs at up to 84 fF, 4 clock buffers with fanout 16, one net at 2.74 ns (missed) | r03 |
| Insertion delay, each domain | 2.7 ns | ck_data 2.87 ns (missed), ck_servo 1.68 ns, pclk 2.12 ns, at slow | r03, signoff clock arrival |
| Clock skew | 0.5 ns ck_data, 0.8 ns others | not measured by the project's script yet | |
| Recovery and removal, every reset pin | slack >= 0 | met in signoff's slack check; the project's report is not written yet | r03 |
| Trim loop latency | 8 ck_data cycles | 7 | r03, `make latency-check` on the final netlist |
| Feedforward latency | 40 ck_servo + 6 ck_data | 19 ck_servo + 5 ck_data | r03, `make latency-check` |
| Static IR drop | 3% per rail | 0.16% (1.9 mV) | r03, ir |
| DRC and LVS | none | 0 markers, LVS clean | r03 |
| Utilization at the floorplan | 52% | 52.2% (58.9% after routing) | r02, r03 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | r03 |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | r03 |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`), the RTL of every unit, the reference model and the self-checking testbench, whose eight
runs pass on the RTL and on both netlists; the constraints of both modes; the flow to GDS with the SRAM column,
pins, grid, eight scan chains and the capture flip-flops at the SRAM pins; the scan shift, four-state and latency
checks, which pass on the final netlist of r03.

Open, each listed in `signoff/pending` with its figure:

- hold in the shift mode, where one test clock drives three trees of different insertion delay, and a few hold
  misses in func after routing;
- the ck_data insertion delay, the fanout of four clock buffers and one enable net's slew;
- the record of a passing whole run in `runs/signoff.csv`;
- the project's clock report (insertion delay, skew and clock slew by leaf kind) and recovery and removal report;
- the hand-off views, built by `make views` but not yet run;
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
