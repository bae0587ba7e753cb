r22: revision 1.4, the servo channel's gap mend by a functional ECO of release 1.3
==================================================================================

The servo channel compared the 16-bit difference of two stripe times with ``GAP_MAX``, so a stripe 65,536 x k + d
samples after the previous stripe of its burst, with d at most ``GAP_MAX``, continued the burst. With
``GAP_MAX`` = 200 and ``BURST_LEN`` = 0x1112, stripes at s, s + 65,600, s + 65,900, s + 66,200 and s + 66,500
gave one fit and no ``FRAMING`` on revision 1.3's RTL. Releases 1.0 to 1.3 have the fault. The model made the same
comparison. Revision 1.4 flags a decided sample whose time equals the last stripe's while a burst is open
(``lap``, and ``lapped_q`` until the next stripe) and ORs it into the gap error; the model counts the gap in
unwrapped samples.

Build: this session's build folder was empty (a new machine). ``make r1_3-eco`` rebuilt release 1.3's layout
at commit 65d4588 in 196 minutes (seven threads); its ``8_eco.def`` has r20's sum (``make def-check
DEF_CHECK=8_eco.def DEF_SUMS=runs/r20_def.sha256``: OK), and its ECO reports repeat r20's figures. Then, at
commit 223de76 (flow files as at 1b2372b but for the floorplan check's recipe, below):

- ``make eco-r1_4``: the cone patch, the ECO on ``8_eco.odb``, the reports of both modes, the GDS (28 minutes,
  seven threads);
- ``make build/signoff/status/dtp_r1_4`` (the views, then ``signoff run signoff/dtp_r1_4.toml -j 6 --record``),
  then ``make worst-paths-1.4``;
- beside it, ``make own-checks-1.4``.

Its earlier development: a rehearsal of the ECO on release 1.3's ``6_final.odb`` (before 1.3's ECO stages) passed
sign-off's equivalence, frozen, structure, crossings and RTL checks, but left ten fanout misses (``burst_q``,
``stripe_q`` and one copied net at 9 to 12 sinks, a reset and a scan enable branch at 10) and one new register
that found no place within 50 by 20 um. Commit 11bfc25 took the new registers' clock, reset and scan enable from
branches with room, put new loads over the limit behind buffers and widened the displacement; a second
rehearsal had no electrical miss.

The patch
---------

``eco/cone_copy.py`` on the syntheses of revisions 1.3 and 1.4 (equal but for the two servo channel modules)::

    cone-copy: dtp_servo_channel$dtp.g_servo[0].u_servo: 12 targets, 111 cells and 2 registers added, 56 released nets read
    cone-copy: dtp_servo_channel$dtp.g_servo[1].u_servo: 12 targets, 111 cells and 2 registers added, 56 released nets read

The ten targets of each channel are the D pins of ``burst_q[1:0]``, ``taken_q[3:0]``, ``frame_valid`` and
``framing_error``, and the enables of ``g_time[0].u_time_gate`` and ``u_frame_gate``. The layout step
(``8_1_r1_4.log``)::

    eco: 581 cells drive nothing before the patch
    eco: g_servo\[0\].u_servo/decided_q$_DFF_PN0_ in chain 6 before g_servo\[0\].u_servo/history_q\[49\]$_DFF_PN0_
    eco: g_servo\[0\].u_servo/burst_q\[1\] had 12 sinks, 10 new and 0 released ones now behind 2 buffers
    eco: 238 cells added, 134 removed, 333 nets to route (95 had wires)

The 581 cells that drive nothing are the clock tree's dummy loads (``clkload*``), left out of the sweep. The 238
new cells are 222 copied gates, four scan flops and twelve ``sg13g2_buf_4``; the 134 removed are synthesized gates
of the two channels, 67 each. The new cells moved at most 102.4 um in legalization. The detailed router left 0
violations; one antenna violation after the first pass took one diode, and ``check_antennas`` then found none.

Figures
-------

ECO reports on the flow's extraction, both modes (``make eco-r1_4``), against release 1.3's final database of the
same build:

========================  ================  ================
Figure                    1.3 (8_eco)       1.4 (8_r1_4)
========================  ================  ================
func setup, slow / fast   +0.038 / +0.896   +0.036 / +0.896
func hold, slow / fast    +0.198 / +0.030   +0.198 / +0.030
shift setup, slow         +19.952           +19.952
shift hold, slow / fast   +0.238 / +0.078   +0.238 / +0.078
slew, cap, fanout misses  0, 0, 0           0, 0, 0
========================  ================  ================

Sign-off (``signoff`` 1.6d)::

    SIGNOFF PASS dtp_r1_4: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  frozen       8 of 8 items passed, 278 s
            note: placement: frozen.except allows 134 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  drc          3 of 3 items passed, 2959 s

The run took about 55 minutes. ``--record`` added the ``dtp_r1_4`` rows to ``runs/signoff.csv``; the record check
has nothing to compare for a new level. Against release 1.3 (r20's rows, the same layout as this build's):

==========================  ===============  ===============
Figure                      1.3              1.4
==========================  ===============  ===============
Setup, func, slow / fast    +0.038 / +0.897  +0.036 / +0.897
Hold, func, slow / fast     +0.198 / +0.030  +0.198 / +0.030
Setup, shift, slow          +19.952          +19.952
Hold, shift, slow / fast    +0.238 / +0.078  +0.238 / +0.078
Logic cells (synthesis)     54,437           54,479
Cell area                   1,027,927 um2    1,029,115 um2
Wire length                 2,515,720 um     2,522,973 um
Power on the workload       75.29 mW         75.31 mW
Static IR drop              0.132%           0.132% (1.59 mV)
Utilization routed          69.2%            69.3%
DRC, LVS, antenna           0, clean, none   0, clean, none
Mutants; control mutants    29/30; 18/20     29/30; 18/20
Coverage, lines / branches  99.7 / 99.2%     99.7 / 99.3%
==========================  ===============  ===============

Sign-off's frozen figures: 238 cells added, 134 removed, 0 resized, 0 moved, 616 nets rerouted.

Worst path of each group on sign-off's extraction (``make worst-paths-1.4``, ``build/reports/r1_4/worst_paths.txt``)::

    worst: func slow setup ck_data 0.036 g_track[7].u_track/u_deskew/write_count[1]$_DFF_PN0_/Q g_track[7].u_track/u_deskew/queue_q[54]$_DFF_PN0_/D
    worst: func slow setup ck_servo 8.983 servo_strobe g_servo[0].u_servo/strobe_q$_DFF_PN0_/D
    worst: func fast hold ck_data 0.030 g_track[1].u_track/u_deskew/adc_data_q[3]$_DFF_PN0_/Q g_track[1].u_track/u_deskew/u_sram/u_macro/A_DIN[11]
    worst: func fast hold ck_servo 0.078 g_servo[0].u_servo/sample_q[7]$_DFF_PN0_/Q g_servo[0].u_servo/history_q[7]$_DFF_PN0_/D
    worst: shift fast hold ck_test 0.078 g_servo[0].u_servo/sample_q[7]$_DFF_PN0_/Q g_servo[0].u_servo/history_q[7]$_DFF_PN0_/D

No path through the new cells is a group's worst; ck_servo's worst setup is the servo input, as in 1.3. ck_data's
worst setup is 2 ps below 1.3's. The ECO rerouted 616 nets, and which of them came near that path was not traced.

Project's checks (``make own-checks-1.4``): the restart run from seeds 1 to 3, ``resets``, ``crossings``, ``apb``
and ``servo`` pass on the final netlist at 6.25 ns with the copy's bench; all eight chains shift in order (chain 6
with 1,709 flops); the four-state check passes with 6,584 flip-flops (644 ``det_valid`` beats a track after the
second ``por_n``); the latency check gives 7, 8 and 8 ck_data cycles for the trim loop and 19 ck_servo plus 5 or
6 ck_data cycles, 405.8 to 417.1 ns end to end against 837.5 ns, as in 1.3; the clock report passes (ck_data
2.432 / 0.455 ns, ck_servo 2.384 / 0.385 ns, pclk 2.331 / 0.357 ns at slow); the SRAM read report passes at both
corners (``B_CLK`` leads 0.007 to 0.057 ns at slow, read slack +0.317 to +0.417 ns); the reset report times 6,574
of 6,604 reset pins in func without exception (8 entry points, 22 tied), none failing, three corners; SRAM input
hold is +0.198 / +0.030 ns at track 1's ``A_DIN[11]``. The floorplan check stopped in the make run on a missing
``2_floorplan.odb``, since it looked for revision 1.3's floorplan in revision 1.4's work folder; run by hand with
the recipe of commit 1b2372b, which runs it in 1.3's folder, it met all targets (utilization 0.621, north band
density 0.673, 260 spares free).

Unchecked
---------

The four earlier layouts were not signed off again in this run, and no ``make signoff`` of the five layouts has run
from a clean checkout. Whether a second ECO run repeats ``8_r1_4.def`` byte for byte is for the next full run to
show (``make signoff`` compares it with ``runs/r22_def.sha256``). ``make interfaces`` was not run on 1.4's layout.
