r08: release run, make signoff from a clean checkout
====================================================

Commit c20ff83, a fresh clone with an empty ``build/``, ``make signoff`` on eight threads (started 15:24): the flow
from synthesis to the ECO stage, the hand-off views, ``signoff run signoff/dtp.toml -j 8 --record`` and the
project's checks on the ECO stage's layout. The RTL is that of a53ee20 with the servo clock gates and the trim loop
change, the core is the frozen 1301.28 by 1954.26 um at 52.2% utilization, and 260 spare cells stand in 40
clusters (0.48% of 54,407 logic cells).

Flow
----

Global route had no overflow (22.9% usage) and a worst setup slack of -0.222 ns in the flow's estimate. Its repair
found 27 slew violations and buffered 22 nets. Detailed routing ended with no violation and no antenna.

The ECO stage read the routed block as sign-off does and repaired only what was left::

    eco: 6_final   func  slow  setup    0.380 ns (0 ends)  hold    0.155 ns (0 ends)  slew 2  capacitance 0  fanout 0
    eco: 6_final   func  fast  setup    1.761 ns (0 ends)  hold    0.031 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 2 buffers on 0 driving and 2 driven pins
    eco: 7_1_func  shift fast  setup   25.684 ns (0 ends)  hold    0.050 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 13 cells added, 0 moved or resized, 26 nets to route (0 had wires)

The two slew misses were SRAM address pins again (``A_ADDR[1]`` of track 3 at 0.68 ns and ``A_ADDR[0]`` of track 4
at 0.61 ns against 0.60), each driven by a hold delay cell over a long wire, which the 15% margin of the repairs did
not cover; the ECO stage put a buffer in front of each pin. In shift it raised the fast corner's hold from +0.050 to
+0.080 ns with 13 hold buffers.

Results
-------

Slacks are sign-off's, read on the ECO stage's layout with its extraction (the ECO stage's own lines gave the same
to the picosecond in r06).

=======================================  ==========================  ==========================
Figure                                   r06 (6f6c898)               r08 (c20ff83)
=======================================  ==========================  ==========================
Setup, func, slow / fast                 +0.075 / +1.758             +0.378 / +1.761
Hold, func, slow / fast                  +0.167 / +0.028             +0.154 / +0.030
Setup, shift, slow                       +19.373                     +19.728
Hold, shift, slow / fast                 +0.236 / +0.081             +0.260 / +0.078
Slew, capacitance, fanout misses         0                           0
Ports without a buffer                   0                           0
=======================================  ==========================  ==========================

Sign-off checks passed before DRC: design, size, structure, equiv, placement, crossings, bench, antenna, grid,
parasitics, electrical, corners, slack, coverage, lvs, clocks, exceptions, constrained, routing, sdc, macros, power,
gatesim, rtl, ir and mutants.

Project's checks on the final layout (``make own-checks``, run beside sign-off on the same layout):

================================  ==========================================================================
Check                             Result
================================  ==========================================================================
``make bench-netlist``            restart from seeds 1, 2 and 3, resets and crossings pass on the final netlist
``make scan-check``               all eight chains shift in order
``make x-check``                  no control output unknown after reset
``make latency-check``            trim loop 7 ck_data cycles; feedforward 19 ck_servo and 5 ck_data cycles
``make check-floorplan``          all targets met, 260 spares in every kind and band, utilization 52.5%
``make clock-report``             slow: ck_data 2.504 ns, skew 0.473; ck_servo 2.443, 0.389; pclk 2.419, 0.390;
                                  fast: 1.127 / 0.230, 1.080 / 0.192, 1.051 / 0.168; both modes within limits
``make reset-report``             6,570 of 6,600 reset pins timed without exception in func, 6,578 in shift, at
                                  slow, typical and fast; 8 entry points of por_n and retune_req; 22 tied (20
                                  of them the spare flip-flops); none failing (``r08_reset_report.txt``, written
                                  by ``flow/reset_summary.py``)
``make sram-hold``                worst SRAM input hold 0.154 ns at slow, 0.030 ns at fast
================================  ==========================================================================

Every one of the project's checks passed (``own-checks-rc=0``).

Sign-off then passed DRC (1,681 s) and the goals, and gave its verdict::

    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=68.002 ... setup_slack_ns=0.37839 hold_slack_ns=0.030124 timed_endpoints=40381

The figures are appended to ``runs/signoff.csv``. This is release 1.0.
