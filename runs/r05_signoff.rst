r05: whole sign-off with one setup miss and two electrical misses
=================================================================

Commit 392e773, ``make final`` from the clock tree stage on eight threads (only ``flow/clock_balance.tcl`` had
changed since r04: buffers and their nets now have different names), then ``signoff run signoff/dtp.toml -j 8
--record`` (output ``build/signoff/full3``) and the project's checks on the final layout.

Sign-off
--------

The verdict was SIGNOFF FAIL with 27 checks passed, DRC (0 markers, 30 minutes) and LVS among them. Every check
that reads the final netlist passed again: rtl, structure, equiv, crossings, gatesim, power and ir.
Hold passed in both modes at every corner, and capacitance and fanout passed. What failed:

::

    fail setup/func/slow_1p08V_125C: -0.060424 ns (at least 0), g_track[7].u_track/position_fraction_q[12]$_DFF_PN0_/Q
         to g_track[7].u_track/u_interp/g_tap[0].coefficient_q[2]$_DFF_PN0_/D; 1 of 13357 endpoints miss
    fail slew/func/slow_1p08V_125C: 5 pins over; worst g_track[3].u_track/u_deskew/u_sram/u_macro/A_ADDR[0]
         0.718 ns (at most 0.5952)
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[0], ...

=================  ===========  ===========  ===========
Slack (ns)         slow         typical      fast
=================  ===========  ===========  ===========
setup, func        -0.060       +1.433       +1.754
hold, func         +0.144       +0.068       +0.005
setup, shift       +19.061      +23.165      +25.430
hold, shift        +0.166       +0.078       +0.018
=================  ===========  ===========  ===========

Power on the workload is 67.6 mW, static IR drop 0.14% (1.6 mV), utilization 57.5%, 65,468 placed cells, and the
figures are recorded in ``runs/signoff.csv``.

The setup path runs from the read position's fraction through the coefficient lookup to the interpolator's input
register, a path that the release edge (E1) puts in one cycle. The SRAM address pins that miss their slew limit are
driven through the hold buffers that the routed design needs on the SRAM inputs. The ports without buffers were not
diagnosed; in r03 they had buffers.

Own checks on the final layout
------------------------------

================================  ==========================================================================
Check                             Result
================================  ==========================================================================
``make clock-report``             ck_data 2.369 ns, skew 0.428; ck_servo 2.304, 0.360; pclk 2.324, 0.336 at
                                  slow; all within 2.7 ns and their skew limits at slow and fast, both modes
``make reset-report``             6,450 of 6,452 reset pins timed for recovery in both modes; worst recovery
                                  2.771 ns, removal 0.414 ns at slow and 0.117 ns at fast
``make sram-hold``                worst SRAM input hold 0.104 ns at slow, 0.026 ns at fast
``make scan-check``               all eight chains shift in order
``make x-check``                  no control output unknown after reset
``make latency-check``            trim loop 7 ck_data cycles; feedforward 19 ck_servo and 5 ck_data cycles
``make views``                    GDS, LEF, Liberty at three corners, netlist, SPEF and both SDCs written
================================  ==========================================================================

The parasitics of the clock and reset reports are the flow's own extraction (``6_final.spef``, nominal); signoff
extracts its own at each corner.

Not done
--------

No ECO was run on the routed database, so the setup and slew misses above stand.
