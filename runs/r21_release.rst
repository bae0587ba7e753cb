r21: release 1.3, one uninterrupted make signoff
=================================================

``make signoff`` in a clean clone of commit 551bb07 with an empty ``build/`` and an empty ``HOME``, started once
and not stopped: release 1.0's flow on eight threads and revision 1.2's on seven side by side, the 1.1 ECO on
release 1.0's database, revision 1.3's flow on seven threads once release 1.0's layout was done, the views of the
four layouts, the four sign-off runs (two at a time), then the worst-path report and the project's checks of each
layout. make exited 0 after ``real 220m25.066s``. This run names commit 551bb07 as release 1.3. Its flow files
are those of r20's commit 7a803ec; the commits between add the interface report and documents only.

The release run r20 built the same four layouts, but make was stopped twice in its clone and resumed after two
commits. This run repeats it without a stop.

Sign-off (``signoff`` 1.6d)::

    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock is not applicable in a clone. Each sign-off run wrote its figures to the clone's ``runs/signoff.csv`` with
``--record``; the file came out equal to the committed one, so every recorded figure of the four levels (slacks,
power, areas, wire length, endpoint and exception counts, the bench's) is the same as in the runs that recorded
them, r20 for revision 1.3.

DEF comparison::

    build/flow/results/ihp-sg13g2/dtp/base/7_eco.def: OK
    build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def: OK
    build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.def: OK

Revision 1.3's ``8_eco.def`` has sha256 24bb9a77...997495, the sum of r20's (``runs/r20_def.sha256``), so the
stops and restarts of r20 did not change its layout. ``make def-check DEF_CHECK=8_eco.def
DEF_SUMS=runs/r20_def.sha256`` passed by hand on this run's build, and a later commit puts that comparison into
``make signoff``; its negative case ``def_changed_r1_3`` (a copy of this run's DEF with one placement changed)
failed as expected (``8_eco.def: FAILED``).

Revision 1.3's figures
----------------------

Every figure of r20's record came out the same. From this run's log:

- ECO stages: setup +0.038 ns slow, hold +0.030 ns fast in func after the stages; no stage swapped a pin; the later
  functional and shift repairs changed nothing (``eco: 0 cells added, 0 moved or resized``);
- worst paths (``make worst-paths-1.3``): func setup ck_data +0.038 (``g_track[7]`` ``write_count[1]`` to
  ``queue_q[43]``), ck_servo +8.976, pclk +2.912, reset release +2.189; func hold ck_data +0.030 (track 1's
  ``A_DIN[11]``), ck_servo +0.078, pclk +0.081, reset +0.108; shift setup +19.952, hold +0.078;
- clock report at slow: ck_data 2.432 / 0.455 ns, ck_servo 2.384 / 0.386, pclk 2.331 / 0.357; at fast 1.091 /
  0.221, 1.045 / 0.188, 1.036 / 0.178;
- SRAM read at slow: leads 0.007 (track 4) to 0.057 ns, read slack +0.317 to +0.417 ns, the eight lines of r20;
- the bench's restart run from three seeds, ``resets``, ``crossings`` and ``apb`` on the final netlist at
  ``+period_ns=6.25``; scan shift through the eight chains; the four-state check (644 ``det_valid`` beats on each
  track after the second ``por_n``); the latency check (trim loop 7, 8, 8; feedforward 405.8 to 417.1 ns against
  837.5 ns); the reset report, SRAM hold and revision 1.2's floorplan check: all passed.

``make interfaces`` is not part of ``make signoff`` and was not run on this build; with the same DEF and the same
extraction its figures are r20's.

Checks by hand on the development build
---------------------------------------

The machine's notes on the flow were corrected after the session of r20: with several corners loaded in one
session, a generated clock's latency, and a partition's timing view, can mix the corners and hide hold misses. The
block has no generated clock and no partition. On r19's development layout (``8_eco``) the worst functional hold at
fast read the same in a session with both corners loaded as in one with only the fast corner: 0.0086 ns at track
5's ``A_DIN[13]`` and 0.0112 ns at track 1's ``A_DIN[11]`` in both, and the shift mode's worst hold 0.0761 ns in
both. Fast setup differed by 1.2 ps (0.8927 against 0.8939 ns). Slow-corner figures were equal.

The same layout explains the open item on the ECO hold repair: in ``7_6_func.log`` the repair's first pass reads
track 5's ``A_DIN[13]`` at 0.009 ns, under its margin, and its last at 0.065 ns, with no cell resized or added.
The repair reads the nets that it tried on its own estimate from the placement, not on the extraction, so it ends
above the margin without a change; the extraction after routing reads 0.009 ns again.
