r03: first routed layout and first whole sign-off
=================================================

Commit db9bc68, ``make final`` from synthesis on eight threads, then ``signoff run signoff/dtp.toml -j 8`` on its
``6_final.odb`` and ``6_final.gds`` (output ``build/signoff/full1``).

Flow
----

================  ==========  ===============================================================================
Stage             Wall time   Result
================  ==========  ===============================================================================
global place      2 min 41 s  overflow 0.193 at the end
repair, detailed  2 min 41 s  1,380 buffers for fanout, utilization 54%
clock tree        2 min 12 s  979 hold buffers (``RSZ-0032``), setup met after the post-tree repair
global route      4 min 26 s  no overflow on any layer (Metal2 55%, Metal3 40%, Metal4 18%, Metal5 5%)
detailed route    28 min      0 violations (``DRT-0199``) after antenna repair, 0 antenna violations
final             3 min       59% utilization, 65,873 placed cells
================  ==========  ===============================================================================

Sign-off
--------

The verdict was SIGNOFF FAIL with 27 checks passed: lock, design, bench, coverage, mutants (30 of 30 and 18 of 20),
gatesim, size (54,800 logic cells), equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
power (77.7 mW on the workload), ir (0.16%, 1.9 mV), drc (0 markers, 28 minutes), lvs, corners, parasitics,
clocks, sdc, constrained, exceptions and goals. Three failed:

::

    fail hold/func/fast_1p32V_m40C: -0.037356 ns (at least 0), u_regs/cfg_servo_data[18]$_DFF_PN0_/Q to
         u_regs/sticky_q[22]$_DFF_PN0_/SCD; 18 of 12766 endpoints miss, by 0.3499 ns in all
    fail hold/shift/slow_1p08V_125C: -0.84056 ns (at least 0), u_mailbox/g_bank[1].inc_q[15]$_DFF_PN0_/Q to
         u_mailbox/pred_inc[15]$_DFF_PN0_/D; 306 of 13041 endpoints miss, by 136.1 ns in all
    fail output_hold/shift/slow_1p08V_125C: -0.15314 ns (at least 0), u_model/pos_data[17]$_DFF_PN0_/Q to
         pos_data[17]; 15 of 147 endpoints miss, by 0.8945 ns in all
    fail capacitance/func/slow_1p08V_125C: 9 pins over; worst
         g_track[0].u_track/u_deskew/u_sram/u_macro/B_DOUT[4] 84.08 fF (at most 64)
    fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_g_track[1].u_track/u_deskew/queue_clk/X 16
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_mailbox/g_bank[1].g_track[0].u_off_gate/u_cell/GATE
         2.738 ns (at most 2.507)
    error run: runs/signoff.csv has no row for dtp

=================  ===========  ===========  ===========
Slack (ns)         slow         typical      fast
=================  ===========  ===========  ===========
setup, func        +0.214       +1.044       +1.473
hold, func         -0.015       -0.007       -0.037
setup, shift       +19.280      +23.299      +25.489
hold, shift        -0.841       -0.577       -0.414
=================  ===========  ===========  ===========

Clock arrival at the slow corner, as signoff reports it: ck_data 2.87 ns, ck_servo 1.68 ns, pclk 2.12 ns.

Diagnosis
---------

* Shift hold: in ``shift`` one test clock drives all three trees, and the functional D pins of flip-flops that take
  data from another domain keep their hold check, since the scan flip-flop's Liberty gives the D arcs no condition on
  the scan enable. The ck_data tree is 1.2 ns later than the ck_servo tree, and the flow repairs hold under the
  ``func`` constraints only. The fix is to balance the three trees and to repair hold under the ``shift``
  constraints as well.
* Func hold: the misses of up to 37 ps are scan-in hops left after routing, below the flow's 0.1 ns margin's reach
  once the wires were extracted. They call for a hold repair on the routed database.
* B_DOUT capacitance: the capture flip-flops stood 150 to 340 um from their pins (a script read every B_DOUT net),
  so each pin drove a long wire with antenna diodes. The flow now places each capture flip-flop at its pin after
  global placement (``flow/capture_flops.tcl``).
* Fanout and slew: the tree builder left four buffers with sixteen sinks, and the mailbox bank gate enable net has
  no repair of its own. Both are open.
* ck_data insertion delay is over 2.7 ns. The tree builder's buffer distance of 100 um made each branch nine to
  eleven buffers deep.

Own checks on the final netlist: ``make scan-check`` passed on all eight chains, ``make x-check`` passed, and
``make latency-check`` gave a trim loop of 7 ck_data cycles and a feedforward path of 19 ck_servo and 5 ck_data
cycles. The clock report and the recovery and removal report were not run, as their scripts did not exist yet.
