r04: balanced clock trees and shift-mode hold repair
====================================================

Commit 13abb45, ``make final`` from synthesis on eight threads (``flow/config.mk`` had changed), then ``signoff
run`` on a copy of its results (output ``build/signoff/full2``).

Changes against r03: the SRAM capture flip-flops stand at their B_DOUT pins (``flow/capture_flops.tcl``); clock
buffers stand up to 450 um apart on Metal4 and Metal5 (``CTS_BUF_DISTANCE``, ``flow/parasitics.tcl``);
``flow/clock_balance.tcl`` splits drivers above a fanout of 8 and pads early branches to one target for all three
clocks; ``flow/mode_repair.tcl`` repairs hold under the ``shift`` constraints after the tree and then repairs the
``func`` constraints without removing buffers; the ``test_mode`` net gets one repair of its own.

Clock trees
-----------

``make clock-report`` on ``6_final.odb`` with the flow's extracted ``6_final.spef``, leaf clock pins only:

=========  ===========================  ===========================  ===========
Clock      slow: insertion, skew (ns)   fast: insertion, skew (ns)   Skew limit
=========  ===========================  ===========================  ===========
ck_data    2.369, 0.428                 1.099, 0.213                 0.5
ck_servo   2.300, 0.380                 1.058, 0.202                 0.8
pclk       2.312, 0.335                 1.048, 0.166                 0.8
=========  ===========================  ===========================  ===========

At the clock tree stage the latest ck_data arrival fell from 3.34 to 2.35 ns at the slow corner, and the spread of
the three trees under the test clock from 1.72 to 0.42 ns. ``make reset-report``: 6,450 of 6,452 reset pins timed
for recovery in both modes (the other two are the gate enable synchronizer's, tied to their level), worst recovery
2.771 ns and removal 0.414 ns at the slow corner, removal 0.117 ns at the fast corner, 32 asynchronous entry points
for ``por_n`` and 2 for ``retune_req`` in ``func``. ``make sram-hold``: worst SRAM input hold 0.104 ns at the
slow and 0.026 ns at the fast corner.

Sign-off
--------

Hold now passed in both modes at every corner, and so did capacitance and fanout. The run showed four new faults:

::

    error run: yosys exited with 1: .../layout/final.v:68886: ERROR: Cannot add cell `\clkpad16807' because a
          signal with the same name was already created
    fail slow_1p08V_125C: 73 of 65038 loaded nets have no or partial parasitics (unrouted or open?):
          clksplit16785, clksplit16786, ...
    fail setup/func/slow_1p08V_125C: -0.060424 ns (at least 0), g_track[7].u_track/position_fraction_q[12] to
          g_track[7].u_track/u_interp/g_tap[0].coefficient_q[2]; 1 of 13357 endpoints miss
    fail slew/func/slow_1p08V_125C: 5 pins over; worst g_track[3].u_track/u_deskew/u_sram/u_macro/A_ADDR[0]
          0.718 ns (at most 0.5952)
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[0], ...

The balance script named each buffer and its output net alike (``insert_buffer -buffer_name clkpad -net_name
clkpad``), and Verilog allows no instance and net of one name, so every check that reads the final netlist (rtl,
structure, equiv, crossings, power, ir, gatesim) stopped, and the same names broke the SPEF of 73 clock nets. The
project's scan, four-state and latency checks could not build the netlist either. Commit 392e773 gives buffers and
nets different names, and run r05 follows from the clock tree stage.

The setup miss of 60 ps and the SRAM address slew are left to an ECO on the routed database. The unbuffered scan
ports were not diagnosed in this run.
