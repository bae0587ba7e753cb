r20: release 1.3, make signoff of the four layouts
===================================================

``make signoff`` in a clean clone with an empty ``build/`` and an empty ``HOME``: release 1.0's flow on eight
threads and revision 1.2's on seven side by side, the 1.1 ECO on release 1.0's database, revision 1.3's flow on
seven threads once release 1.0's layout was done, the views of the four layouts, the four sign-off runs (two at a
time), then the worst-path report and the project's checks of each layout. make exited 0. This run names commit
7a803ec as release 1.3.

An earlier clone at commit f8a89c6 was given up after 56 minutes, when one of its ECO steps had been stopped by
mistake. The clone of this run was taken at commit 8552733. make was stopped twice in that clone and started again in the same build:
after 60 minutes, when the development build (r19) showed that revision 1.3's ECO stages left swapped pins
unrouted, and the clone moved to 179b598; and after another 55 minutes, when the clone moved to 7a803ec with the
setup margin and skew target of those stages. The two commits change only ``flow/r1_3/eco.tcl`` and
``flow/r1_3/rules.mk``. At each restart make reran the steps that had been stopped (release 1.0's and revision
1.2's first ECO repair, the first time; release 1.0's views, revision 1.2's ECO step and revision 1.3's synthesis
or placement, the second) and kept every finished result, whose inputs the new commits did not change. Revision
1.3's layout from the tree stage on, and every ECO stage of it, ran at 7a803ec. The three parts took 60, 55 and 156
minutes (``real 156m22.530s`` for the last). The DEF comparisons show that releases 1.0, 1.1 and 1.2 came out
byte for byte as in r10 and r15.

Sign-off::

    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock is not applicable in a clone. The run recorded revision 1.3's rows in the clone's ``runs/signoff.csv``, which
were copied into the repository (commit 4bd6359); the rows of the other three were unchanged.

DEF comparison::

    build/flow/results/ihp-sg13g2/dtp/base/7_eco.def: OK
    build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.def: OK
    build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def: OK

So revision 1.3's switch in revision 1.2's skew stage (``SKEW_KEEP_SRAM``) left release 1.2's final DEF unchanged. Revision 1.3's ``8_eco.def`` has sha256 24bb9a77...997495 (``runs/r20_def.sha256``).
Release 1.0's flow files are unchanged: ``git diff 1a34f46 7a803ec --stat`` over every file that 1a34f46 had in
``flow/`` and ``constraints/`` prints nothing.

Revision 1.3's flow
-------------------

The SRAM clock step at the tree stage hung tracks 2 and 6 directly on a branch net and the others behind an
``sg13g2_buf_16`` or ``sg13g2_buf_8`` at the pin, with leads of 0.025 to 0.058 ns after the tree's repairs. The
clock report at the tree stage (``4_cts``, estimated wires, slow)::

    ck_data  ck_data  sram (gated)     16    2.002    2.242
    ck_data  ck_data  insertion delay 2.387 (limit 2.7), skew 0.386 (limit 0.5) ok
    ck_servo ck_servo insertion delay 2.426 (limit 2.7), skew 0.360 (limit 0.8) ok
    pclk     pclk     insertion delay 2.384 (limit 2.7), skew 0.348 (limit 0.8) ok

Setup was -0.144 ns after the tree's repairs and global route had no overflow. On the ECO stage's extraction the
routed block read -0.026 ns (20 endpoints); the first functional repair added 11 cells and the shift hold repair 8,
after which setup was +0.038 ns. The skew stage found 0.455 ns and padded nothing, and the later repairs changed
nothing. No ECO step swapped a pin.

Revision 1.2 against revision 1.3
---------------------------------

Both from this run. Slacks, power, IR drop, wire length and vias are sign-off's; clocks are the project's clock
report and the interface slacks ``make interfaces``, both on the flow's extraction; densities are the floorplan
check's (cells over free rows, by region, on the final layout).

======================================  ==========================  ==========================
Figure                                  Revision 1.2                Revision 1.3
======================================  ==========================  ==========================
ck_data period                          7.142 ns                    6.25 ns
Die (um; um2)                           1210.56 x 1814.40;          the same
                                        2,196,440
Utilization at floorplan; routed        62.1%; 68.9%                62.1%; 69.2%
Cell area (um2); placed cells           1,021,732; 66,081           1,027,927; 67,315
Density: north band                     0.663                       0.671
Density: track bands                    0.536 to 0.675              0.541 to 0.680
Density: channels; strip                0.335 to 0.444; 0.154       0.329 to 0.456; 0.142
Density: whole core                     0.614                       0.618
Wire length (um); vias                  2,495,301; 423,926          2,515,721; 428,171
Global route overflow                   0                           0
Power on the workload (mW)              68.93                       75.29
Setup, func, slow / fast (ns)           +0.539 / +1.750             +0.038 / +0.897
Hold, func, slow / fast (ns)            +0.240 / +0.042             +0.198 / +0.030
Setup, shift, slow / fast (ns)          +19.119 / +25.477           +19.952 / +25.779
Hold, shift, slow / fast (ns)           +0.240 / +0.081             +0.238 / +0.078
SRAM read setup, slow (ns), tracks 0-7  +0.935 to +0.980            +0.317 to +0.417
SRAM read: B_CLK lead, slow (ns)        -0.083 to -0.134 (lags)     +0.007 to +0.057
ADC input setup, slow / hold, fast      +0.863 / +0.160             +0.070 / +0.112
Detector output setup, slow / hold      +2.562 / +0.162             +1.602 / +0.170
Reset release setup, slow / hold, fast  +3.021 / +0.131             +2.189 / +0.108
ck_data insertion; skew, slow (ns)      2.625; 0.459                2.432; 0.455
ck_servo insertion; skew, slow (ns)     2.530; 0.429                2.384; 0.386
pclk insertion; skew, slow (ns)         2.548; 0.373                2.331; 0.357
ck_data insertion; skew, fast (ns)      1.168; 0.224                1.091; 0.221
Static IR drop                          0.139% (1.67 mV)            0.132% (1.59 mV)
DRC markers; LVS                        0; clean                    0; clean
======================================  ==========================  ==========================

Revision 1.2's ``B_CLK`` lags are those of its layout at 7.142 ns (``make sram-read-1.3`` by hand, see
``doc/verification.rst``); its read had 0.94 ns to spare there. The SRAM read of every track at 160 MHz, slow corner
(``make sram-read-1.3``)::

    sram read: track 0 B_CLK 2.238 ns, capture flops 2.282 to 2.326 ns, lead 0.044 ns, read slack 0.393 ns ok
    sram read: track 1 B_CLK 2.247 ns, capture flops 2.288 to 2.333 ns, lead 0.041 ns, read slack 0.375 ns ok
    sram read: track 2 B_CLK 2.219 ns, capture flops 2.246 to 2.384 ns, lead 0.027 ns, read slack 0.325 ns ok
    sram read: track 3 B_CLK 2.236 ns, capture flops 2.288 to 2.388 ns, lead 0.052 ns, read slack 0.417 ns ok
    sram read: track 4 B_CLK 2.264 ns, capture flops 2.272 to 2.318 ns, lead 0.007 ns, read slack 0.317 ns ok
    sram read: track 5 B_CLK 2.222 ns, capture flops 2.278 to 2.316 ns, lead 0.057 ns, read slack 0.395 ns ok
    sram read: track 6 B_CLK 2.238 ns, capture flops 2.252 to 2.401 ns, lead 0.014 ns, read slack 0.332 ns ok
    sram read: track 7 B_CLK 2.231 ns, capture flops 2.268 to 2.401 ns, lead 0.038 ns, read slack 0.372 ns ok

At the fast corner every lead is 0.007 to 0.029 ns. Track 4's lead came down from 0.041 ns at the tree stage to
0.007 ns after routing, the largest move of the eight. The ADC input is the thinnest interface at 160 MHz, with
0.070 ns of its 1.46 ns left. Power rose by 9% with the clock rate, and the smaller tree without the SRAM macro
tree took 0.19 ns off ck_data's insertion delay.

Worst paths
-----------

From ``make worst-paths-1.2`` and ``-1.3`` in this run: the worst path of each clock's group on sign-off's
extraction, setup at slow and hold at fast. Slack, startpoint, endpoint::

    1.2 func setup ck_data  +0.539 u_mailbox/pred_load -> g_track[3].u_track/u_trim/step[4]
    1.2 func setup ck_servo +8.980 servo_strobe -> g_servo[1].u_servo/strobe_q
    1.2 func setup pclk     +2.062 paddr[6] -> u_regs/g_track[3].u_gain_gate/u_cell/GATE
    1.2 func hold  ck_data  +0.042 g_track[1].u_track/u_deskew/write_count[7] -> .../u_sram/u_macro/A_ADDR[6]
    1.3 func setup ck_data  +0.038 g_track[7].u_track/u_deskew/write_count[1] -> g_track[7].u_track/u_deskew/queue_q[43]
    1.3 func setup ck_servo +8.976 servo_strobe -> g_servo[1].u_servo/strobe_q
    1.3 func setup pclk     +2.912 paddr[6] -> u_regs/prdata[7]
    1.3 func setup async    +2.189 u_ctrl/g_data_stage[3].u_stage/sync_q -> g_track[3].u_track/u_deskew/queue_q[64]/RESET_B
    1.3 func hold  ck_data  +0.030 g_track[1].u_track/u_deskew/adc_data_q[3] -> .../u_sram/u_macro/A_DIN[11]
    1.3 func hold  ck_servo +0.078 g_servo[0].u_servo/sample_q[7] -> g_servo[0].u_servo/history_q[7]
    1.3 func hold  pclk     +0.081 u_regs/vel_k_q[12] -> u_regs/cfg_servo_data[35] (SCD)
    1.3 shift setup ck_test +19.952 paddr[6] -> u_regs/prdata[7]
    1.3 shift hold ck_test  +0.078 g_servo[0].u_servo/sample_q[7] -> g_servo[0].u_servo/history_q[7]

Each mode's worst over all groups equals sign-off's figure to the picosecond.

Project checks
--------------

Every project check passed on the four layouts. On revision 1.3's final netlist and layout:

- the bench's restart run from three seeds, ``resets``, ``crossings`` and ``apb`` at ``+period_ns=6.25`` (the
  restart run's messages name 140 and 70 MHz; at this period they stand for 160 and 80 MHz);
- scan shift through the eight chains, and the four-state check at 6.25 ns (24,344 ``det_valid`` beats, 644 on
  each track after the second ``por_n``);
- the latency check at 6250 ps: trim loop 7, 8 and 8 cycles at increments 1.0, 1.5 and 1.9375 (bound 8),
  feedforward 19 ck_servo plus 5 to 6 ck_data, 405.8 to 417.1 ns end to end against a bound of 837.5 ns;
- the clock report at both corners in both modes (table above), the SRAM read report at both corners, and SRAM
  input hold (+0.198 ns slow, +0.030 ns fast, at track 1's ``A_DIN[11]``);
- the reset report at three corners: 6,570 of 6,600 reset pins timed without exception in func (8 entry points, 22
  tied), none failing, worst recovery +2.189 ns and removal +0.108 ns;
- revision 1.2's floorplan check (utilization 0.621 at floorplan, 260 spares free, the densities above).

Views of the four layouts are in the clone's ``build/views/1.0`` to ``1.3`` (GDS, LEF, Liberty at slow, typical
and fast, each written in a session of its own, netlist, SPEF, SDC of both modes).

The interface slacks of both revisions (``make interfaces`` with each revision's work folder, configuration and
SDC) and the tree stage's clock report were run by hand on this run's databases from commit 3df9977, with their
logs in a separate folder; they are not part of ``make signoff``.
