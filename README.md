# angrboda-dtp

The data timing predictor of an eight-track linear tape read channel, in IHP SG13G2. Two servo channels time the
stripe bursts of the servo bands, a model unit turns them into a phase increment and per-track buffer offsets, and
each of the eight tracks holds its ADC samples in a two-port 256x16 SRAM deskew buffer until their prediction has
arrived, then resamples them with a 32-phase polyphase interpolator and a decision-directed trim loop. An APB3
register file holds the configuration, and a controller owns the ck_data root clock gate and the reset
synchronizers. Clocks are ck_data (140 MHz), ck_servo (50 MHz) and pclk (40 MHz), in a functional and a scan shift
mode. Release 1.3 is a 160 MHz speed grade of release 1.2 in the same outline, pins and supply straps. Revision 1.4
mends the servo channel's burst framing, which in releases 1.0 to 1.3 takes the gap between two stripes of a burst
modulo 65,536 samples, by a functional ECO of release 1.3's final layout. Releases 1.0, 1.1 and 1.2 carry
antenna diodes at the SRAMs since run r24: their layouts before that broke the antenna rule at SRAM inputs, which
sign-off's check does not see and the strict antenna check of the GDS (`make antenna-1.0`) does (a gate of track
7's SRAM at 269 against 200 on Metal3 in release 1.0, run r23). The antenna stage `flow/antenna_diodes.tcl` is now
the last step of the chains of release 1.0 and revision 1.2, and revision 1.1's ECO follows on release 1.0's
layout.

![routed block](doc/images/dtp_routed.png) ![routed block, revision 1.2](doc/images/dtp_r1_2_routed.png) ![routed block, release 1.3](doc/images/dtp_r1_3_routed.png)

Left, the routed block of run r08 (1316.6 by 1969.4 um): the SRAM column with its facing pairs on the west side and
the ADC pins level with each pair's channel, the tracks east of it with their detector pins on the east edge, the
servo side and register file in the north band with the APB pins, and the scan pins on the south edge. Revision 1.1
has the same picture; its changed wires alone are in `doc/images/dtp_r1_1_changes.png`. Middle, release 1.2 (run r14's
layout, which release runs r15, r20 and r21 rebuilt byte for byte) at the same scale (1210.6 by 1814.4 um): the same
arrangement with narrower channels and a shorter north band. Right, release 1.3 (run r20, rebuilt byte for byte in r21 and r22) in the same outline.
Revision 1.4 has release 1.3's picture; its 238 new cells alone, in green, lie in the north band by the servo
channels in `doc/images/dtp_r1_4_changes.png`. The pictures of releases 1.0 and 1.2 show their layouts before the
antenna stage, which adds only diodes and one buffer; the diodes of r24's release 1.0 in the channel of tracks 6
and 7, in green, are in `doc/images/dtp_diodes.png`.

## Targets and results

**Releases 1.0, 1.1 and 1.2 with the antenna stage: run r24 on commit dbcbc18, SIGNOFF PASS** for `dtp` (29
checks passed), `dtp_r1_1` (30, with its frozen check against release 1.0's new layout) and `dtp_r1_2` (29), each
followed by its worst-path report and the project's checks, which passed on all three layouts, the strict antenna
check among them (`runs/r24_antenna_release.rst`). `make signoff-1.0` stopped first on the worst-path report's own
guard, which read a single-precision slack too strictly; commit 6e9a9c9 mended it, and that report and revision
1.1's, with revision 1.1's project checks, then ran by their own targets on the same build. These are the layouts
that the three levels hand off: the earlier ones (r10's for 1.0 and 1.1, r15's for 1.2) with the antenna stage at
the end of the chain and, for 1.1, its ECO again on top. The tables after this one give each level's figures
before the stage. The RTL and floorplan are unchanged, and every cell that was there keeps its master and place;
the nets that gained a diode, the SRAMs' clock nets among them, were routed again.

| Target | Limit | 1.0 | 1.1 | 1.2 | Run |
|---|---|---|---|---|---|
| Strict antenna check (SRAMs' own metal and gates) | no gate over 200 | 0 gates | 0 gates | 0 gates | r24, `make antenna-1.0`, `-1.1`, `-1.2` |
| Cells added by the stage | | 548 diodes | 1.0's | 540 diodes, 1 buffer | r24 |
| Setup, func, slow / fast | slack >= 0 | +0.376 / +1.755 ns | +0.377 / +1.756 ns | +0.539 / +1.748 ns | r24 |
| Hold, func, slow / fast | slack >= 0 | +0.097 / +0.031 ns | +0.098 / +0.031 ns | +0.240 / +0.051 ns | r24 |
| Setup, shift, slow | slack >= 0 | +19.732 ns | +19.727 ns | +19.121 ns | r24 |
| Hold, shift, slow / fast | slack >= 0 | +0.259 / +0.078 ns | +0.260 / +0.078 ns | +0.240 / +0.076 ns | r24 |
| Slew, capacitance, fanout | Liberty limits | met (worst slew 0.526 ns at an SRAM address pin, limit 0.595) | met (as 1.0) | met (worst slew 0.582 ns at track 5's SRAM `A_ADDR[0]`, limit 0.595) | r24 |
| Static IR drop | 3% per rail | 0.133% | 0.133% | 0.139% | r24 |
| Power on the workload | | 68.0 mW | 68.0 mW | 68.9 mW | r24 |
| DRC, LVS, sign-off's antenna check | none | 0, clean, none | 0, clean, none | 0, clean, none | r24 |
| Mutants; coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 18 of 20; 99.7% lines, 99.2% branches | 29 of 30, 18 of 20; 99.7%, 99.2% | 29 of 30, 18 of 20; 99.7%, 99.2% | r24 |
| Project's checks | as before the stage | passed: bench runs on the final netlist, scan, four-state, latency 7 / 8 / 8 and 19 + 5..6, floorplan, clock (ck_data 2.505 / 0.477 ns), reset (6,570 of 6,600 timed, none failing), SRAM hold +0.097 / +0.031 ns, strict antenna | passed: the same list, apb on the netlist too; ck_data 2.505 / 0.476 ns, SRAM hold +0.098 / +0.031 ns | passed: the same list; ck_data 2.627 / 0.473 ns, SRAM hold +0.250 / +0.051 ns | r24 |

**Release 1.0: run r08 on commit c20ff83, SIGNOFF PASS** (the layout before the antenna stage) (`make signoff` from a clean checkout with an empty
build, 28 checks passed, and every one of the project's checks passed). Figures come from r08; each run record in
`runs/` gives its commit.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput | 8 samples per ck_data cycle | 8.000 | r08, bench `workload` |
| Logic cells (buffers and ties aside) | estimate 32,000, at most 96,000 | 54,407 at TAPS 3, with 260 spare cells | r08 |
| Setup, func, slow / fast | slack >= 0 | +0.378 / +1.761 ns | r08 |
| Hold, func, slow / fast | slack >= 0 | +0.154 / +0.030 ns | r08 |
| Setup, shift, slow | slack >= 0 | +19.728 ns | r08 |
| Hold, shift, slow / fast | slack >= 0 | +0.260 / +0.078 ns | r08 |
| Slew, capacitance, fanout | Liberty limits | met | r08 |
| A buffer at each switching port | every port | met | r08 |
| Insertion delay, each domain, slow | 2.7 ns | ck_data 2.504, ck_servo 2.443, pclk 2.419 ns | r08, `make clock-report` |
| Clock skew, slow | 0.5 ns ck_data, 0.8 ns others | 0.473, 0.389, 0.390 ns | r08, `make clock-report` |
| Recovery and removal, every reset pin | slack >= 0 | 6,570 of 6,600 pins timed without exception in func (8 entry points, 22 tied), none failing, three corners | r08, `make reset-report` |
| Trim loop latency | 8 ck_data cycles | 7 | r08, `make latency-check` on the final netlist |
| Feedforward latency | 40 ck_servo + 6 ck_data | 19 ck_servo + 5 ck_data | r08, `make latency-check` |
| Die area | at most 2,592,965 um2 | 2,592,965 um2 (1316.64 by 1969.38 um), 52.5% utilization | r08 |
| Static IR drop | 3% per rail | passed | r08, ir |
| Power on the workload | | 68.0 mW | r08, power |
| DRC and LVS | none | 0 DRC markers, LVS clean | r08 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | r08 |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | r08 |

**Revision 1.1: run r10 on commit 1a34f46, SIGNOFF PASS** (the layout before the antenna stage) for `dtp_r1_1` (29 checks passed) beside SIGNOFF PASS
for `dtp` (28), from one `make signoff` of both revisions from a clean checkout with an empty build, with every one
of the project's checks passing on both layouts. A metal-only ECO on the release 1.0 layout: `ID` reads 0x44545032 and
`TRACK_ENABLE` resets to 0, so software enables the tracks after `por_n` (`doc/interface.rst`). The RTL, model,
bench and harness changes are patches in `eco/r1_1/`, applied to a copy in `build/r1_1/src`; the layout change is
the stage `make eco-r1_1` on release 1.0's `7_eco.odb`, signed off by `signoff/dtp_r1_1.toml` with a `[frozen]`
table against that database. Figures from r10; the trial run r09 on r08's layout gave the same layout byte for byte.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0; 25 spare cells taken into use, 235 free | r10 |
| Base layers, placement, clock tree, pins, pin order, outline, TopMetal1, TopVia1 | unchanged | unchanged (frozen check); 215 nets rerouted on Metal1 to Metal5 | r10 |
| Equivalence with the patched RTL | proved | proved, and the RTL comparison passed | r10 |
| Setup, func, slow / fast | slack >= 0 | +0.379 / +1.761 ns | r10 |
| Hold, func, slow / fast | slack >= 0 | +0.154 / +0.030 ns | r10 |
| Setup, shift, slow | slack >= 0 | +19.726 ns | r10 |
| Hold, shift, slow / fast | slack >= 0 | +0.260 / +0.079 ns | r10 |
| Slew, capacitance, fanout | Liberty limits | met | r10 |
| Static IR drop | 3% per rail | passed (0.133%) | r10 |
| Power on the workload | | 68.0 mW | r10 |
| DRC and LVS | none | 0 DRC markers, LVS clean, no antenna in sign-off's check (the strict antenna check failed on this layout in r23; r24's layout passes it) | r10 |
| Bench, gate-level simulation, mutants, coverage | as 1.0 | passed on the patched copy | r10 |
| Insertion delay and skew, slow | 2.7 ns; 0.5 / 0.8 ns | ck_data 2.504 / 0.472, ck_servo 2.444 / 0.390, pclk 2.422 / 0.391 ns | r10, clock report |
| Project's checks | as 1.0 | passed: bench runs on the final netlist, scan, four-state, latency 7 / 19+5, clock, reset (6,570 of 6,600 timed, none failing), SRAM hold +0.154 / +0.030 ns, floorplan with spares | r10 |

**Release 1.2: run r15 on commit 4f026d1, SIGNOFF PASS** (again in r20 and r21; the layout before the antenna stage) for `dtp_r1_2` (`make signoff` of the three layouts
from a clean checkout with an empty build, 178 minutes: SIGNOFF PASS for `dtp` with 28 checks, `dtp_r1_1` with 29
and `dtp_r1_2` with 28, the DEF comparison of releases 1.0 and 1.1 passed, and every one of the project's checks
passed on all three layouts). Revision 1.1's function laid out again in a die of 2,196,440 um2 (85% of release
1.0's 2,592,965 um2 is the limit), with its own configuration `flow/r1_2/config.mk`, outline and column scripts and
a clock skew stage of its own; release 1.0's flow files are unchanged. r15's layout of 1.2 equals r14's byte for
byte (r14 added the skew stage to r13's build, `runs/r14_r1_2_skew.rst`), and sign-off recorded the same figures,
so the table's figures are r15's.

| Target | Limit | Result | Run |
|---|---|---|---|
| Die area | at most 2,200,000 um2, 1.5 times as tall as wide | 2,196,440 um2 (1210.56 by 1814.40 um), core 2,490 sites by 476 rows | r15, goal `die_area_um2` |
| Utilization at floorplan; after routing | | 62.1%; 68.9% | r15, floorplan check; sign-off |
| Placed density by region (routed) | | north 0.66, tracks 0.54 to 0.68, channels 0.34 to 0.44, strip 0.15 | r15, floorplan check |
| Equivalence with revision 1.1's synthesis | proved | proved | r15 |
| Setup, func, slow / fast | slack >= 0 | +0.539 / +1.750 ns | r15 |
| Hold, func, slow / fast | slack >= 0 | +0.240 / +0.042 ns | r15 |
| Setup, shift, slow | slack >= 0 | +19.118 ns | r15 |
| Hold, shift, slow / fast | slack >= 0 | +0.240 / +0.081 ns | r15 |
| Insertion delay, slow | 2.7 ns | ck_data 2.625, ck_servo 2.530, pclk 2.548 ns | r15, clock report |
| Clock skew, slow | 0.5 ns ck_data, 0.8 ns others | 0.459, 0.429, 0.373 ns | r15, clock report |
| Slew, capacitance, fanout | Liberty limits | met | r15 |
| Recovery and removal, every reset pin | slack >= 0 | 6,570 of 6,600 pins timed without exception in func (8 entry points, 22 tied), none failing, three corners | r15, `make reset-report` |
| Trim loop; feedforward latency | 8 ck_data; 40 ck_servo + 6 ck_data | 7; 19 ck_servo + 5 ck_data | r15, `make latency-check` |
| Throughput | 8 samples per ck_data cycle | 8.000 | r15, bench `workload` |
| SRAM input hold, slow / fast | slack >= 0 | +0.270 / +0.042 ns | r15, `make sram-hold` |
| Static IR drop | 3% per rail | 0.139% (1.67 mV) | r15, ir |
| Power on the workload | | 68.9 mW | r15, power |
| DRC and LVS | none | 0 DRC markers, LVS clean, no antenna in sign-off's check (the strict antenna check failed on this layout in r23; r24's layout passes it) | r15 |
| Bench, gate-level simulation, mutants, coverage | as 1.1 | passed (99.7% lines, 99.2% branches; mutants 29 of 30, 18 of 20) | r15 |
| Project's checks | as 1.1 | passed: bench runs on the final netlist, scan (eight chains, 6,580 flops), four-state, latency, clock, reset, SRAM hold, floorplan with region densities | r15 |

**Release 1.3: run r21 on commit 551bb07, SIGNOFF PASS** for `dtp_r1_3` (one uninterrupted `make signoff` of the
four layouts in a clean clone with an empty build and an empty HOME, 220 minutes: SIGNOFF PASS for `dtp` with 28
checks, `dtp_r1_1` with 29, `dtp_r1_2` with 28 and `dtp_r1_3` with 29, the DEF comparisons of releases 1.0, 1.1
and 1.2 passed, and every one of the project's checks passed on all four layouts; `runs/r21_release.rst`). Run r20
at commit 7a803ec, whose flow files 551bb07 keeps, had built the same layouts with two stops and restarts of make;
r21's revision 1.3 DEF has r20's sum, every figure that sign-off records came out the same, and r21's log repeats
the figures of the project's checks; the table gives r20's record (`runs/r20_release.rst`). The interface report
(`make interfaces`) is not part of `make signoff` and was run on r20's build only. Revision 1.1's function with ck_data at 6.25 ns in release 1.2's die, pins and TopMetal1
straps (`signoff/dtp_r1_3.toml`, locked limits `signoff/dtp_r1_3.limits.toml`, flow in `flow/r1_3/`). The
development runs are r17 (trial through global route), r18 (first routed layout) and r19 (SRAM clock step and ECO
stages).

| Target | Limit | Result | Run |
|---|---|---|---|
| Synthesis at 6.25 ns | | the same netlist as at 7.142 ns (57,130 cells, 54,437 logic cells); no RTL change, no register copies (R20) | r17, r20 |
| Outline, pins, pin order, TopMetal1 straps | release 1.2's | held (sign-off's frozen check against 1.2's final database) | r20 |
| Setup, func, slow / fast | slack >= 0 | +0.038 / +0.897 ns | r20 |
| Hold, func, slow / fast | slack >= 0 | +0.198 / +0.030 ns | r20 |
| Setup, shift, slow | slack >= 0 | +19.952 ns | r20 |
| Hold, shift, slow / fast | slack >= 0 | +0.238 / +0.078 ns | r20 |
| SRAM read, every track, slow | slack >= 0, `B_CLK` never after its capture flops | read slack +0.317 to +0.417 ns; `B_CLK` leads by 0.007 to 0.057 ns (0.007 to 0.029 ns at fast) | r20, `make sram-read-1.3` |
| ADC input; detector output; reset release, slow | slack >= 0 | +0.070; +1.602; +2.189 ns | r20, `make interfaces` |
| Insertion delay, slow | 2.7 ns | ck_data 2.432 (2.387 at the tree stage), ck_servo 2.384, pclk 2.331 ns | r20, clock report |
| Clock skew, slow | 0.5 ns ck_data, 0.8 ns others | 0.455 (0.386 at the tree stage), 0.386, 0.357 ns | r20, clock report |
| Slew, capacitance, fanout | Liberty limits | met | r20 |
| Recovery and removal, every reset pin | slack >= 0 | 6,570 of 6,600 timed in func, none failing, three corners | r20, `make reset-report` |
| Trim loop; feedforward at 1.0, 1.5, 1.9375 | 8 cycles; 40 ck_servo + 6 ck_data periods | 7, 8, 8; 19 ck_servo + 5 or 6 ck_data, 405.8 to 417.1 ns against 837.5 ns | r20, `make latency-check` at 6250 ps |
| Bench at 6.25 ns | every run passes | nine runs on the RTL (sign-off's bench); restart from three seeds, resets, crossings, apb on the final netlist | r20 |
| Throughput | 8 samples per ck_data cycle | 8.000 | r20, bench `workload` |
| Utilization at floorplan; routed | | 62.1%; 69.2% | r20 |
| Static IR drop | 3% per rail | 0.132% (1.59 mV) | r20, ir |
| Power on the workload | | 75.3 mW | r20, power |
| DRC, LVS, antenna | none | 0, clean, none in sign-off's check (the strict antenna check was not run, see Open) | r20 |
| Global route overflow | 0 | 0 | r20 |

**Revision 1.4: run r22 on commit 223de76, SIGNOFF PASS** for `dtp_r1_4` (30 checks passed), release 1.3 with the
servo channel's gap counted in samples. A functional ECO of release 1.3's final database, rebuilt in the same run
with r20's DEF sum (`runs/r22_r1_4_eco.rst`): the cones of the two servo channels that the mend changes are copied
from the patched synthesis (`eco/cone_copy.py`, `eco/r1_4/layout.tcl`), and the gates that they leave without a
load are removed. The patches are in `eco/r1_4/`, applied to a copy in `build/r1_4/src`; sign-off reads
`signoff/dtp_r1_4.toml` with release 1.3's locked limits and a frozen check against release 1.3's final database.
The project's checks ran by their own targets beside sign-off, and every one passed; the floorplan check by hand
with the recipe of commit 1b2372b.

| Target | Limit | Result | Run |
|---|---|---|---|
| Equivalence with the patched synthesis | proved | proved | r22 |
| Cells added, removed, resized, moved | | 238 (222 copied gates, 4 scan flops, 12 buffers), 134, 0, 0; 616 nets rerouted | r22 |
| Placement, clock tree, outline, pins, pin order, TopMetal1 | release 1.3's, but for the servo channels' changed gates and new registers | held (frozen check) | r22 |
| Setup, func, slow / fast | slack >= 0 | +0.036 / +0.897 ns | r22 |
| Hold, func, slow / fast | slack >= 0 | +0.198 / +0.030 ns | r22 |
| Setup, shift, slow | slack >= 0 | +19.952 ns | r22 |
| Hold, shift, slow / fast | slack >= 0 | +0.238 / +0.078 ns | r22 |
| SRAM read, every track, slow | slack >= 0, `B_CLK` never after its capture flops | read slack +0.317 to +0.417 ns; `B_CLK` leads by 0.007 to 0.057 ns | r22, `make sram-read-1.3` |
| Insertion delay and skew, slow | 2.7 ns; 0.5 / 0.8 ns | ck_data 2.432 / 0.455, ck_servo 2.384 / 0.385, pclk 2.331 / 0.357 ns | r22, clock report |
| Recovery and removal, every reset pin | slack >= 0 | 6,574 of 6,604 timed in func, none failing, three corners | r22, `make reset-report` |
| Trim loop; feedforward | 8 cycles; 40 ck_servo + 6 ck_data periods | 7, 8, 8; 19 ck_servo + 5 or 6 ck_data, 405.8 to 417.1 ns | r22, `make latency-check` at 6250 ps |
| Bench | every run passes | nine runs on the RTL (sign-off); restart from three seeds, resets, crossings, apb and servo on the final netlist | r22 |
| Static IR drop; power on the workload | 3% per rail | 0.132% (1.59 mV); 75.3 mW | r22 |
| DRC, LVS, antenna | none | 0, clean, none in sign-off's check (the strict antenna check was not run, see Open) | r22 |
| Mutants; coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 18 of 20; 99.7% lines, 99.3% branches | r22 |

## State

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`), the RTL of every unit, the reference model and the self-checking testbench, whose nine
runs pass on the RTL; the restart simulation (twenty stops at random phases, half restarted at 70 MHz, settable
seed) and the reset and crossing runs, which also pass on r08's final netlist (`make bench-netlist`); the trim
loop's working range, derived in the spec and covered by fixed-seed closed-loop streams; clock gates on the servo
channels; the constraints of both modes; the flow to GDS with the SRAM column, pins, grid, eight scan chains with
their port buffers, 260 spare cells and an ECO stage on the routed database (`make eco`), with wire estimates at
sign-off's corners; the scan shift, four-state, latency, clock, reset and SRAM hold checks, each seen to fail on a
bad input (`make negative-checks`, `doc/verification.rst`; the clock report's slew part, which finds no clock slew
limit in the project's SDC, on an SDC that sets one, case `clock_slew`; the four-state check's count of each track's `det_valid` after the
second `por_n`, case `xcheck_silent`); the hand-off views (`make views`); the integration
guide with release 1.0's figures from r08.

Closed for revision 1.1: the patches (`eco/r1_1/`), the comparison of the two synthesized
netlists (`make r1_1-cones`, `eco/cone_diff.py`: 24 registers change their reset value, `prdata` bits 0 and 1
change only for a read of `ID`), the ECO stage with spares and its records (`runs/r09_r1_1_eco.rst`, `runs/r10_release.rst`, with worst-path
excerpts of both layouts), the sign-off
configuration `signoff/dtp_r1_1.toml`, the views of each revision (`make views`, `build/views/1.0` and
`build/views/1.1`), the project's checks on each layout, and the documents of both revisions.

Closed for the antenna work: the strict antenna check of a GDS with the SRAMs' own metal and gates
(`tests/antenna/strict_antenna.py`: the kit's antenna deck, written at run time with a diffusion counted only on
the layers that join it), run by the own checks of releases 1.0, 1.1 and 1.2, with its three small cases in CI
(`make antenna-cases`: two fail, one passes) and `tests/antenna/locate.tcl`, which names the cell under each
failing gate; the antenna stage `flow/antenna_diodes.tcl` as the last step of release 1.0's and revision 1.2's
chains: its place step puts a diode beside each SRAM input, each load of an SRAM output and each input named in
`DIODE_PINS`, and moves the global routing guides of the nets into SRAM inputs to Metal3 and below; its slew step
buffers each pin that the rerouted nets leave over its slew or capacitance limit, with that pin's diodes on the
buffer's net. Run r24 (`runs/r24_antenna_release.rst`) rebuilt the three layouts with it and signed each off; the
strict check finds no gate over the limit in any of them, and `runs/r24_def.sha256` holds their DEF sums. The
picture of the diodes in the channel of tracks 6 and 7 of r24's release 1.0 is `doc/images/dtp_diodes.png`; run
r23 (`runs/r23_antenna.rst`) measured the layouts before the stage.

Open:

- release 1.3 and revision 1.4 have not been measured with the strict antenna check. Their chains have no
  antenna stage, so they may carry the same kind of fault at the SRAM inputs as the earlier layouts did;
- `DIODE_PINS` names the two buffer inputs that the strict check still failed after the stage in r23
  (`place15756/A` in release 1.0 at 200.5, `place15290/A` in revision 1.2 at 200.7) by their instance names in
  those layouts; the stage stops when a named pin is missing, so a change before it needs the strict check run
  again and the list renewed;
- r24 started from r23's databases before the stage (their DEF sums are r10's and r15's), not from an empty
  build, and was not one `make signoff` of the five layouts: releases 1.3 and 1.4 were not signed off again in it;
- the stage cost margin in two places, both still met: release 1.0's functional hold at slow fell from +0.154 to
  +0.097 ns (track 1's SRAM `A_DIN[11]`), and revision 1.2's worst slew is 0.582 ns at track 5's SRAM `A_ADDR[0]`,
  0.013 ns under its limit; the slew step buffers only pins over the limit;
- the correction clamp of `dtp_trim` with one bit changed in its compare (16379 for 16383) survives: it shows only
  when the correction sum is exactly 16380 to 16382, which no stream holds; a stimulus that sits on that value was
  tried and not found;
- two control mutants survive (the buffer write enable stuck at 1, and the request answer flag in `dtp_regs`); no
  input within the interface rules was found that shows either.

The worst-path excerpts of r08 read sign-off's reports, which keep five paths a group. The project's own report
per path group (`make worst-paths-1.0`) searched every endpoint of the ck_servo group on r10's layout and found the
excerpt's +9.004 ns path to be that clock's worst, so the earlier open item, which read a 5.540 ns figure of
sign-off's endpoint table as ck_servo's, was wrong. The release records from r13 on take their excerpts from that
report.

Closed for revision 1.2: its outline and floorplan, derived from each region's synthesized cell area
(`flow/r1_2/region_areas.tcl`, `doc/spec.rst`), its configuration and flow (`flow/r1_2/`), placement density chosen
at global route (r11), the clock skew stage, its sign-off configuration `signoff/dtp_r1_2.toml`, its floorplan check
with region densities, the DEF comparison of releases 1.0 and 1.1 in `make signoff` (seen to fail on a changed DEF),
the release run r15 (`runs/r15_release.rst`: the three layouts from a clean checkout, with the table of revision
1.1 against 1.2 and the worst-path excerpts of the three),
the worst-path report per clock on sign-off's extraction (`make worst-paths-1.0`, `-1.1`, `-1.2`), the views in
`build/views/1.2`, and the documents (`doc/spec.rst`, `doc/integration.rst`, `doc/design_review.rst` R13 to R16,
`doc/verification.rst`). The three untraced logic cells of the 1.1 record are explained in
`runs/r09_r1_1_eco.rst`: logic cells are counted in the synthesized netlist, and 1.1's synthesis has 28 more.

Open for release 1.2:

- its floorplan check and SRAM column script (`flow/r1_2/check_floorplan.tcl`, `flow/r1_2/macros.tcl`) are copies
  with changes of the release's, since release 1.0's flow files stay unchanged; they take their sizes from the
  configuration, and revision 1.3 uses them as they are;
- release 1.2's own DEF comparison (`runs/r15_def.sha256`, negative case `def_changed_r1_2`) passed in r16 and in
  the release run r20.

The project's checks on a revision's layout now name its work folder and SDC (`REPORT_WORK`, `REPORT_FUNC_SDC`)
rather than setting the flow folder, so no recipe is overridden and make prints no warning.

Closed for revision 1.3: its level and locked limits, its SDC (`constraints/dtp_r1_3_func.sdc`) and patched copy
with ck_data at 6.25 ns, its flow (`flow/r1_3/`): the SRAM clock step (`flow/r1_3/sram_clock.tcl`), the removal of
`repair_timing`'s rebuffer chains (`flow/r1_3/chains.tcl`), the ECO stages without pin swaps and with a setup
margin of 0.02 ns (`flow/r1_3/eco.tcl`), the skew stage that leaves the SRAM clock pins alone; the failing
endpoints by class at each stage (`make r1_3-endpoints-STAGE`, r17), the latency check at three increments (review
R18, seen to fail on an added trim loop stage), the four-state check at a given ck_data period, the SRAM read report
(`make sram-read-1.3`, seen to fail on release 1.2's layout), the interface slack report (`make interfaces`, seen
to fail on an SDC without the ADC input delays), the release run r20 with its record comparing 1.3 with 1.2
(`runs/r20_release.rst`), the views in `build/views/1.3`, the picture `doc/images/dtp_r1_3_routed.png` of r20's
layout, and the documents' 1.3 sections (`doc/spec.rst`, `doc/integration.rst`, `doc/design_review.rst` R17 to
R20, `doc/verification.rst`). No RTL change has been needed: the fan-out of `u_mailbox/pred_load` closed in the
tree's repair, so R20's copies are not made. The release run r21, one uninterrupted `make signoff` at commit
551bb07 (`runs/r21_release.rst`), and the comparison of revision 1.3's final DEF with r20's sum
(`runs/r20_def.sha256`) in `make signoff`, with its negative case `def_changed_r1_3`.

Open for revision 1.3:

- the margins are thin: setup +0.038 ns at slow, the ADC input +0.070 ns, and functional hold +0.030 ns at fast at
  track 1's SRAM data input; track 4's `B_CLK` leads by only 0.007 ns after routing (0.041 ns at the tree stage).
  The tree step's choice rests on placement estimates, and routing moved the leads by up to 0.034 ns;
- the ECO's hold repair would not mend a hold miss at the SRAM inputs: on the development layout (r19) its first
  pass read track 5's `A_DIN[13]` at 0.009 ns at fast, under its margin, and its last at 0.065 ns with no cell
  changed, since it reads the nets that it tried on its own placement estimate rather than the extraction
  (`runs/r21_release.rst`). A session with only the fast corner loaded reads the same hold as one with both.

Closed for revision 1.4: the servo channel's gap counted in samples (`eco/r1_4/rtl.patch`, the same rule in
`eco/r1_4/model.patch`), the bench's three cases of a gap around 65,536 samples (`eco/r1_4/tb.patch`), which fail on
revision 1.3's RTL (negative case `servo_lap_unmended`), the functional ECO of release 1.3's final database
(`eco/cone_copy.py`, `eco/r1_4/layout.tcl`), its sign-off configuration `signoff/dtp_r1_4.toml` with a frozen check
of placement and clock tree against release 1.3, the project's checks on its layout (`make own-checks-1.4`, the
bench's servo run on the final netlist among them), the DEF comparison with r22's sum (`runs/r22_def.sha256`,
negative case `def_changed_r1_4`), CI running its bench, and the documents (`doc/spec.rst` Servo channel,
Revisions and Revision 1.4 ECO, `doc/integration.rst`, `doc/design_review.rst` R21, `doc/verification.rst`).
Releases 1.0 to 1.3 keep the fault: their RTL is unchanged.

Open for revision 1.4:

- r22 is not one uninterrupted `make signoff`: it rebuilt release 1.3's layout with `make r1_3-eco` (its DEF
  has r20's sum), then ran the ECO, the sign-off run and the project's checks of revision 1.4 by their own targets
  (`runs/r22_r1_4_eco.rst`). Its floorplan check ran by hand with the recipe of the commit after it. The four
  earlier layouts were not signed off again in this run, and `make signoff` of all five layouts has not yet been
  run from a clean checkout;
- the margins of revision 1.3 carry over: setup +0.036 ns at slow, hold +0.030 ns at fast at track 1's SRAM
  `A_DIN[11]`, track 4's `B_CLK` lead 0.007 ns.

The RTL of release 1.0 is frozen at commit a53ee20 (`doc/spec.rst`, RTL freeze); revision 1.1 is that RTL with
the patches of `eco/r1_1/`. The block is signed off as release 1.0 (r08, again in r10, r13, r15, r20 and r21), as
revision 1.1 (r10, again in r13, r15, r20 and r21), as release 1.2 (r15, commit 4f026d1, again in r20 and r21) and as release
1.3 (r20, commit 7a803ec, and r21, one uninterrupted run at commit 551bb07, which names release 1.3). With the
antenna stage, releases 1.0, 1.1 and 1.2 are signed off again in r24 (commit dbcbc18), whose layouts replace the
earlier ones of those three levels; the RTL is unchanged. Between r21 and r24, commits added checks only: the DEF comparisons of release 1.2 and, after r21, of release 1.3 (passed by hand on
r21's build), the negative case `clock_slew`, and a four-state check that counts each track's `det_valid` after the second `por_n`
and simulates netlists with each flip-flop's `Q` 10 ps after its clock (without that delay, Icarus let release
1.0's final netlist diverge from the RTL; `doc/verification.rst`). Run r16 (`make signoff` at commit c46f2b9 on
r15's build, no flow stage rerun) gave SIGNOFF PASS for the three layouts again, with the three DEF comparisons
and every project check, the new four-state check among them, passing.

## Use

Tools needed, all installed on the build machine: `signoff` (the project's sign-off, `signoff help`),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with KLayout's
module. The kit is ihp-sg13g2 in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated sources, runs `signoff run signoff/dtp.toml --only lock,design,bench,coverage,mutants`,
applies the revision 1.1 patches and runs `signoff run signoff/dtp_r1_1.toml --only lock,design,bench`, runs the
lock and design checks of `dtp_r1_2` and `dtp_r1_3` and the lock, design and bench checks of `dtp_r1_4`, runs the
strict antenna check's three cases (`make antenna-cases`), then runs release 1.0's and revision 1.3's flows through
global placement side by side, each with the constraint, macro, supply, floorplan and scan checks and
`signoff run --early` on its placed database. Release 1.2's placement is held by its DEF comparison in
`make signoff`. It needs `patch`, which `.ci/run` installs if it is missing. It passed in a clean clone with an empty HOME
at commit 6e9a9c9 in 32.2 minutes, beside r24's sign-off and check runs; the later commits change documents, run
records and `runs/signoff.csv` only.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`; `make eco` for release 1.0's ECO stage
on the routed database; `make r1_1-src`, `r1_1-synth`, `r1_1-cones` and `eco-r1_1` for revision 1.1's patched
copy, its synthesis, the comparison of the two netlists and the metal-only ECO on release 1.0's layout; `make
r1_2-floorplan`, `r1_2-place`, `r1_2-cts`, `r1_2-grt`, `r1_2-route`, `r1_2-eco` for revision 1.2's flow in
`build/r1_2`; `make r1_3-place`, `r1_3-cts`, `r1_3-grt`, `r1_3-route`, `r1_3-eco` and `r1_3-endpoints-STAGE`
for revision 1.3's flow in `build/r1_3`; `make r1_4-src`, `r1_4-synth`, `r1_4-cones` and `eco-r1_4` for revision
1.4's patched copy, its synthesis, the comparison of the two netlists and the functional ECO on release 1.3's
layout in `build/r1_4`; `make interfaces` for the interface slacks of a layout; `make views` for the hand-off views of the revisions (GDS, LEF, Liberty for each corner,
netlist, SPEF, SDC of both modes); `make signoff` for the whole sign-off of the four layouts
(`signoff-1.0`, `signoff-1.1`, `signoff-1.2`, `signoff-1.3`, then `signoff-1.4`; revision 1.3's flow starts once release 1.0's layout
is done, and no more than two sign-off runs go at once), each followed by the worst-path report and the project's
checks on its layout (`own-checks`, `own-checks-1.1`, `own-checks-1.2`, `own-checks-1.3`, `own-checks-1.4`; the
first three end with the strict antenna check), with
the DEF comparison of releases 1.0, 1.1, 1.2 (r24), 1.3 (r20) and revision 1.4 (r22) (`make def-check`); `make scan-check`, `x-check`,
`latency-check`, `bench-netlist`, `reset-report`, `clock-report`, `sram-hold`; `make negative-checks`, which runs
each of those checks on a bad input; and `make timing-3_place` for the slow corner timing of a stage. Builds go to
`build/`.
