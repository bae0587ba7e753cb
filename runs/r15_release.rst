r15: release 1.2, make signoff of the three layouts from a clean checkout
=========================================================================

Commit 4f026d1, ``make signoff`` in a clean clone with an empty ``build/`` and an empty ``HOME``: release 1.0's flow
on eight threads and revision 1.2's on seven side by side, revision 1.2's clock skew stage and repairs, the 1.1 ECO on
release 1.0's database, the views of the three layouts, the sign-off runs (1.1's after 1.0's, 1.2's beside them),
then the worst-path report and the project's checks of each layout. It took 178 minutes (``real 177m57s``) and make
exited 0. This run names commit 4f026d1 as release 1.2.

Sign-off::

    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable in a clone, record because the run recorded its rows: ``runs/signoff.csv`` of the clone was
unchanged after the run, so every recorded figure of the three layouts equals the committed one (r10 for 1.0 and
1.1, r14 for 1.2).

DEF comparison::

    build/flow/results/ihp-sg13g2/dtp/base/7_eco.def: OK
    build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.def: OK

Revision 1.2's ``8_eco.def`` came out equal byte for byte to r14's and to the development build's (sha256
6ecaf3a7...c0d1c6). It is kept in ``runs/r15_def.sha256``, and since commit 21a1ea7 the sign-off of
``dtp_r1_2`` in ``make signoff`` compares it as it does those of 1.0 and 1.1 (seen to pass on this run's build and
to fail on a copy of the DEF with one line added). That comparison was not part of this run.

Every project check passed on the three layouts:

- the restart run from three seeds, ``resets`` and ``crossings`` on each final netlist, and ``apb`` on 1.1's and
  1.2's;
- scan shift through the eight chains of each (637, 638, 638, 637, 638, 638 on ck_data, 1,705 on ck_servo, 1,049
  on pclk), each traced and shifted in order;
- four-state and latency (trim loop 7 ck_data cycles, feedforward 19 ck_servo plus 5 ck_data);
- the clock report at both corners in both modes (slow ck_data 2.504 / 0.473 on 1.0, 2.504 / 0.472 on 1.1, 2.625 /
  0.459 on 1.2, insertion / skew in ns);
- the reset report at three corners, equal to r13's for 1.1 and r14's for 1.2 (6,570 of 6,600 reset pins timed
  without exception in func, 8 entry points, 22 tied, none failing);
- SRAM input hold (+0.154 / +0.030 ns on 1.0 and 1.1, +0.270 / +0.042 ns on 1.2, slow / fast);
- the floorplan checks: release 1.0's on 1.0 and 1.1 (utilization 0.525), revision 1.2's on 1.2 (utilization
  0.621 at floorplan, die 2,196,440 um2, 260 spares free, region densities below).

Revision 1.2's placed density by region on the final layout (``8_eco``), cells over free rows::

    strip             7980        51823    0.154   0.40
    channel0          7437        22224    0.335   0.55
    channel1          8223        22224    0.370   0.55
    channel2          9678        22224    0.435   0.55
    channel3          9869        22224    0.444   0.55
    track0           65333       121891    0.536   0.75
    track1           73022       124660    0.586   0.75
    track2           79643       124660    0.639   0.75
    track3           82622       124660    0.663   0.75
    track4           82720       124660    0.664   0.75
    track5           81419       124660    0.653   0.75
    track6           79375       124660    0.637   0.75
    track7           82274       121891    0.675   0.75
    north           352137       531501    0.663   0.75
    total          1021732      1663959    0.614

Release 1.0's flow files are unchanged: ``git diff 1a34f46 4f026d1 --stat`` over every file that 1a34f46 had in
``flow/`` and ``constraints/`` prints nothing.

Revision 1.1 against revision 1.2
---------------------------------

Revision 1.1 from r15 (equal to r10), revision 1.2 from r15 (equal to r14). Slacks, power, IR drop, wire length
and vias are sign-off's; clocks are the project's clock report on the flow's extraction; densities are the
floorplan check's (cells over free rows, by region, on the final layout).

======================================  ==========================  ==========================
Figure                                  Revision 1.1                Revision 1.2
======================================  ==========================  ==========================
Die (um; um2)                           1316.64 x 1969.38;          1210.56 x 1814.40;
                                        2,592,964                   2,196,440
Core (um)                               1301.28 x 1954.26           1195.20 x 1799.28
Utilization at floorplan; routed        52.5%; 58.2%                62.1%; 68.9%
Density: north band                     0.478                       0.663
Density: track bands                    0.387 to 0.603              0.536 to 0.675
Density: channels; strip                0.278 to 0.386; 0.078       0.335 to 0.444; 0.154
Density: whole core                     0.496                       0.614
Wire length (um); vias                  2,557,829; 422,150          2,495,301; 423,926
Global route overflow                   0                           0
Power on the workload (mW)              68.01                       68.93
Setup, func, slow / fast (ns)           +0.379 / +1.761             +0.539 / +1.750
Hold, func, slow / fast (ns)            +0.154 / +0.030             +0.240 / +0.042
Setup, shift, slow / fast (ns)          +19.726 / +25.658           +19.119 / +25.477
Hold, shift, slow / fast (ns)           +0.260 / +0.079             +0.240 / +0.081
ck_data insertion; skew, slow (ns)      2.504; 0.472                2.625; 0.459
ck_servo insertion; skew, slow (ns)     2.444; 0.390                2.530; 0.429
pclk insertion; skew, slow (ns)         2.422; 0.391                2.548; 0.373
ck_data insertion; skew, fast (ns)      1.128; 0.230                1.168; 0.224
Static IR drop                          0.133% (1.60 mV)            0.139% (1.67 mV)
DRC markers; LVS                        0; clean                    0; clean
======================================  ==========================  ==========================

Revision 1.1's densities are release 1.0's layout counted the same way. The smaller die gained setup slack and
fast hold, and its trees came out about 0.1 ns deeper at slow.

Worst paths
-----------

From ``make worst-paths-1.0``, ``-1.1`` and ``-1.2`` in r15: the worst path of each clock's group on sign-off's
extraction, setup at slow and hold at fast. Slack, startpoint, endpoint::

    1.0 func setup ck_data  +0.378 g_track[1].u_track/position_integer_q[1] -> g_track[1].u_track/lag[6]
    1.0 func setup ck_servo +9.004 servo_strobe -> g_servo[1].u_servo/strobe_q
    1.0 func setup pclk     +2.695 paddr[6] -> u_regs/prdata[3]
    1.0 func hold  ck_data  +0.030 g_track[2].u_track/u_deskew/adc_data_q[0] -> .../u_sram/u_macro/A_DIN[8]
    1.0 func hold  ck_servo +0.082 u_model/rate_q[14] -> u_model/off_clamp[2] (SCD)
    1.0 func hold  pclk     +0.084 u_regs/cfg_servo_data[6] -> u_regs/u_sync/meta_q[0] (SCD)
    1.0 shift setup ck_test +19.728 paddr[6] -> u_regs/prdata[3]
    1.0 shift hold ck_test  +0.078 u_regs/cfg_data_data[73] -> u_cfg_data/shadow[73]
    1.1 func setup ck_data  +0.379 g_track[1].u_track/position_integer_q[1] -> g_track[1].u_track/lag[6]
    1.1 func setup ck_servo +9.004 servo_strobe -> g_servo[1].u_servo/strobe_q
    1.1 func setup pclk     +2.692 paddr[6] -> u_regs/prdata[3]
    1.1 func hold  ck_data  +0.030 g_track[2].u_track/u_deskew/adc_data_q[0] -> .../u_sram/u_macro/A_DIN[8]
    1.1 func hold  ck_servo +0.082 u_model/rate_q[14] -> u_model/off_clamp[2] (SCD)
    1.1 func hold  pclk     +0.083 u_regs/cfg_servo_data[6] -> u_regs/u_sync/meta_q[0] (SCD)
    1.1 shift setup ck_test +19.726 paddr[6] -> u_regs/prdata[3]
    1.1 shift hold ck_test  +0.079 u_regs/cfg_data_data[73] -> u_cfg_data/shadow[73]
    1.2 func setup ck_data  +0.539 u_mailbox/pred_load -> g_track[3].u_track/u_trim/step[4]
    1.2 func setup ck_servo +8.980 servo_strobe -> g_servo[1].u_servo/strobe_q
    1.2 func setup pclk     +2.062 paddr[6] -> u_regs/g_track[3].u_gain_gate/u_cell/GATE
    1.2 func hold  ck_data  +0.042 g_track[1].u_track/u_deskew/write_count[7] -> .../u_sram/u_macro/A_ADDR[6]
    1.2 func hold  ck_servo +0.081 u_cfg_servo/shadow[59] -> u_model/scaled_q[16] (SCD)
    1.2 func hold  pclk     +0.092 u_regs/cfg_servo_data[242] -> u_regs/g_track[4].tilt_q[4] (SCD)
    1.2 shift setup ck_test +19.119 paddr[6] -> u_regs/g_track[3].u_gain_gate/u_cell/GATE
    1.2 shift hold ck_test  +0.081 g_track[5].u_track/u_deskew/even_q[5] -> .../read_data_q[4] (SCD)

Each mode's worst over all groups equals sign-off's figure to the picosecond. The shift mode has one clock,
ck_test, on all three ports.

Views of the three layouts are in the clone's ``build/views/1.0``, ``1.1`` and ``1.2`` (GDS, LEF, Liberty at
slow, typical and fast, each written in a session of its own, netlist, SPEF, SDC of both modes).

The 1.2 sign-off ran beside 1.0's and then 1.1's. At the one reading of memory taken during the run, with two
sign-off runs going, 26 of the machine's 47 GB were in use.

After this run
--------------

Later commits changed checks only. They were run by hand on this run's build, and then inside ``make signoff`` in
run r16 (commit c46f2b9, on this build): the DEF comparison of revision 1.2
(``make def-check DEF_CHECK=8_eco.def DEF_SUMS=runs/r15_def.sha256``: ``8_eco.def: OK``), and the four-state check
with each track's ``det_valid`` counted after the second ``por_n`` and flip-flop outputs 10 ps after the clock
(``doc/verification.rst``), which passed on the three final netlists::

    1.0  det_valid beats 21121, after the second por_n 571 on each track, pos_valid 3 (1 after)
    1.1  det_valid beats 21375, after the second por_n 594 on each track, pos_valid 3 (1 after)
    1.2  det_valid beats 21375, after the second por_n 594 on each track, pos_valid 3 (1 after)

In this run the earlier four-state check, without the ``Q`` delays, had passed on all three, with 16,621 beats on
1.0's netlist and 21,375 and 21,446 on the other two.
