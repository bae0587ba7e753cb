r24: antenna diodes at the SRAMs in releases 1.0, 1.1 and 1.2, signed off
===========================================================================

The antenna stage at the SRAMs (``flow/antenna_diodes.tcl``) is the last step of release 1.0's and revision
1.2's ECO chains since commit dbcbc18, and revision 1.1's metal-only ECO follows on release 1.0's new database.
This run built the three layouts with it, signed each off, and ran the project's checks, the strict antenna check
among them, on each.

Build: commit dbcbc18 on r23's build folder (same machine, its stamps and databases kept). The chain stages up to
release 1.0's ``7_2_shift.odb`` and revision 1.2's ``7_7_shift.odb`` were not run again: their inputs' sums were
unchanged, and ``7_2_shift.def`` has r10's sum of the released ``7_eco.def`` (``adcc2d45...``) and
``7_7_shift.def`` r15's of the released ``8_eco.def`` (``6ecaf3a7...``), as in r23. From there the stage, the
reports, the GDS, revision 1.1's ECO, the views, sign-off and the project's checks ran through their make targets
(``make build/.../7_eco.gds``, ``build/r1_2/.../8_eco.gds``, then ``make -j2 signoff-1.0 signoff-1.1
SIGNOFF_JOBS=4`` and ``make signoff-1.2 SIGNOFF_JOBS=4``), release 1.0's flow on eight threads and revision 1.2's
on seven, side by side. The new DEF sums are in ``runs/r24_def.sha256``. Before the run, the slew step ran once by
hand on r23's second-version database of revision 1.2 (``8_8_low``) and placed the same buffer; its extraction
showed no slew miss.

The stage
---------

Place step (``7_2_diodes.log``, ``7_8_diodes.log``): an ``sg13g2_antennanp`` beside each SRAM input, each cell
input that an SRAM output drives and each input named in ``DIODE_PINS``, unless a diode or the tie cell of a
constant input lies within 25 um; the diodes are legalized alone, the nets that gained one are routed again, and
the global routing guides of those into SRAM inputs move from Metal4 to Metal2 and from Metal5 to Metal3::

    1.0: 1440 SRAM inputs, 128 loads of SRAM outputs and 1 named inputs; 1021 served already, 548 diodes added
    1.0: farthest diode 32.89 um from its pin, 7 farther than 25 um; 538 nets to route
    1.0: 776 guides of 409 nets into SRAM inputs moved to lower layers
    1.2: 1440 SRAM inputs, 128 loads of SRAM outputs and 1 named inputs; 1029 served already, 540 diodes added
    1.2: farthest diode 35.73 um from its pin, 14 farther than 25 um; 531 nets to route
    1.2: 945 guides of 402 nets into SRAM inputs moved to lower layers

The named inputs are the two buffers that the strict check failed in r23 after the stage's second version:
``place15756/A`` in release 1.0 (200.5 on Metal3) and ``place15290/A`` in revision 1.2 (200.7 on Metal4); each now
has a diode beside its pin (2.6 um in 1.0, 4.1 um in 1.2). The first legalization within 20 by 10 um found no
room for some diodes (``DPL-0036``) in both layouts, and the retry within 40 by 20 um placed them. The detailed
router ended with 0 violations (16.6 minutes in 1.0, 17.6 in 1.2, on a loaded machine), and ``check_antennas``
found none.

Slew step (``7_2_slew.log``, ``7_9_slew.log``), on the extraction of the place step's result: in release 1.0 no
pin was over its slew or capacitance limit, and the step wrote the database unchanged (``7_eco.def`` has the sum
of ``7_2_diodes.def``). In revision 1.2 track 3's SRAM ``A_ADDR[1]`` was at 0.87 ns against the macro's 0.60 ns,
as in r23: its driver is a hold delay cell (``sg13g2_dlygate4sd3_1``) 269 um away. The step put an ``sg13g2_buf_4``
14.4 um from the pin, with the pin and its diode (9.3 um from the pin) on the buffer's new net, and routed the two
nets again (0 violations, 18.8 minutes).

Timing on the flow's extraction (ECO report steps: 1.0's ``7_3_report_*``, 1.1's ``8_2_report_*``, 1.2's
``8_1_report_*``):

========================  =======================  =======================  =======================
Figure                    1.0 (``7_eco``)          1.1 (``8_r1_1``)         1.2 (``8_eco``)
========================  =======================  =======================  =======================
Setup, slow / fast        +0.376 / +1.756 ns       +0.377 / +1.756 ns       +0.539 / +1.748 ns
Hold, slow / fast         +0.097 / +0.031 ns       +0.098 / +0.031 ns       +0.240 / +0.051 ns
Shift setup, slow         +19.732 ns               +19.727 ns               +19.120 ns
Shift hold, slow / fast   +0.259 / +0.078 ns       +0.260 / +0.078 ns       +0.240 / +0.076 ns
Slew, cap., fanout        0                        0                        0
========================  =======================  =======================  =======================

Revision 1.1's ECO took 25 spare cells, as in r10, and routed 71 nets again (46 of them had wires).

Sign-off
--------

``make -j2 signoff-1.0 signoff-1.1 SIGNOFF_JOBS=4`` and ``make signoff-1.2 SIGNOFF_JOBS=4``, side by side;
revision 1.1's sign-off waits for release 1.0's. Each ``def-check`` passed against ``runs/r24_def.sha256``::

    SIGNOFF PASS dtp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures (``report.json`` of each level; ``--record`` rewrote the three levels' rows of
``runs/signoff.csv``):

=============================  ======================  ======================  ======================
Figure                         dtp (1.0)               dtp_r1_1                dtp_r1_2
=============================  ======================  ======================  ======================
Setup, func, slow / fast       +0.376 / +1.755 ns      +0.377 / +1.756 ns      +0.539 / +1.748 ns
Hold, func, slow / fast        +0.097 / +0.031 ns      +0.098 / +0.031 ns      +0.240 / +0.051 ns
Setup, shift, slow             +19.732 ns              +19.727 ns              +19.121 ns
Hold, shift, slow / fast       +0.259 / +0.078 ns      +0.260 / +0.078 ns      +0.240 / +0.076 ns
Worst slew against its limit   0.526 / 0.595 ns        0.526 / 0.595 ns        0.582 / 0.595 ns
Power on the workload          68.03 mW                68.04 mW                68.94 mW
Static IR drop                 0.133%                  0.133%                  0.139%
Cell area                      1,023,490 um2           1,023,490 um2           1,024,686 um2
Wire length                    2,549,787 um            2,560,511 um            2,499,564 um
DRC, LVS, antenna (sign-off)   0, clean, none          0, clean, none          0, clean, none
Mutants; coverage              29/30, 18/20; 99.7%,    as 1.0                  as 1.0
                               99.2%
=============================  ======================  ======================  ======================

Against the layouts before the stage (r10 and r15) the functional hold at slow fell from +0.154 to +0.097 ns in
release 1.0 and stayed at +0.240 ns in revision 1.2; the hold at fast is +0.031 ns (was +0.030) and +0.051 ns
(+0.042). The worst slew in revision 1.2 is at track 5's SRAM ``A_ADDR[0]``, 0.582 ns against 0.595 ns, 0.013 ns
under its limit; in release 1.0 at track 5's ``A_ADDR[2]``. Revision 1.1's frozen check against release 1.0's new
``7_eco.odb`` found no change to its base layers, placement, clock tree, pins, outline or TopMetal1.

Worst-path reports: ``make worst-paths-1.0`` stopped inside ``make signoff-1.0`` on its own guard (the design's
worst setup slack in shift at slow, 19.7316657 ns, against ck_test's worst path, whose slack property read
19.731667 ns: more than the guard's 1e-6 ns). The property is single precision; commit 6e9a9c9 set the guard to
1e-5 ns, and ``make worst-paths-1.0`` then passed by its own target on the same build. ``worst-paths-1.1`` and
``-1.2`` ran with the new guard and passed.

Project's checks
----------------

``own-checks``, ``own-checks-1.1`` and ``own-checks-1.2`` ran inside the sign-off targets, after the worst-path
reports:

- bench runs on the final netlist (restart from three seeds, resets, crossings; apb in 1.1 and 1.2): pass;
- scan (eight chains), four-state (``det_valid`` 571 beats on each track after the second ``por_n``): pass;
- latency: trim loop 7, 8 and 8 cycles at the three increments, feedforward 19 ck_servo and 5 to 6 ck_data;
- floorplan check: all targets met (utilization 0.525 in 1.0, 0.621 in 1.2);
- clock report, slow: ck_data 2.505 / 0.477 ns (insertion / skew) in 1.0, 2.627 / 0.473 ns in 1.2; ck_servo
  2.438 / 0.388 and 2.526 / 0.428; pclk 2.421 / 0.390 and 2.548 / 0.373;
- reset report: 6,570 of 6,600 reset pins timed in func (8 entry points, 22 tied), none failing, three corners;
- SRAM hold: +0.097 / +0.031 ns in 1.0, +0.250 / +0.051 ns in 1.2 (slow / fast);
- strict antenna check: 0 markers on each layout.

Revision 1.1's worst-path report and project checks did not run inside ``make -j2 signoff-1.0 signoff-1.1``:
once ``signoff-1.0`` had failed on the worst-path guard, make finished revision 1.1's sign-off run and started no
further recipe. They ran afterwards by their own targets, ``make worst-paths-1.1`` and ``make own-checks-1.1``, on
the same build, and passed: bench runs restart from three seeds, resets, crossings and apb; scan; four-state (594
``det_valid`` beats on each track after the second ``por_n``); latency 7, 8 and 8; the floorplan check against
release 1.0's floorplan; clock ck_data 2.505 / 0.476 ns; reset 6,570 of 6,600 timed in func, none failing; SRAM
hold +0.098 / +0.031 ns; strict antenna check 0 markers.


The strict antenna check
------------------------

Each layout's GDS was checked as soon as it was streamed (``make antenna-1.0`` and ``antenna-1.2`` with three
threads, 33 and 19 minutes beside the other runs; revision 1.1 by the script itself with four threads into a work
folder of its own, 19 minutes, since its make target had stopped on a prerequisite that the sign-off make was
rebuilding at the same moment), and the own checks ran it again after sign-off (below). Every rule's category
reported 0 markers::

    antenna: build/flow/results/ihp-sg13g2/dtp/base/7_eco.gds: 0 markers
    antenna: build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.gds: 0 markers
    antenna: build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.gds: 0 markers

So the SRAM gates of r23 (269.0 in release 1.0, 236.3 in revision 1.2) and the two buffers (200.5 and 200.7)
pass, and revision 1.1's ECO, which routed 71 nets again on top of the stage, left none.

DEF sums
--------

``runs/r24_def.sha256``::

    363f5267...  build/flow/results/ihp-sg13g2/dtp/base/7_eco.def
    eec51354...  build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.def
    baf9c111...  build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def

Whether a build from an empty folder repeats these sums has not been run: r24 started from r23's databases before
the stage, whose sums are r10's and r15's.

Not run
-------

- Release 1.3 and revision 1.4 were not measured with the strict check: release 1.3's flow (``make r1_3-eco``)
  was started in the same build to measure it and was in detailed routing when this record was written.
- ``make negative-checks`` was not run as a whole.
