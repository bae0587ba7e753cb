r14: revision 1.2 with its clock skew stage, signed off
======================================================

Commit 82fabe1, ``make signoff-1.2`` in r13's clean clone, on r13's build: revision 1.2's clock skew stage
(``flow/r1_2/clock_skew.tcl``) on ``7_eco``, the release's ECO repairs of both modes on its result (``8_eco``),
the views, sign-off with ``--record``, the worst-path report and the project's checks. Release 1.0 and revision 1.1
were not rebuilt; r13 had signed them off and passed their DEF comparison. The same stages in the development build
gave the same ``8_eco.def`` byte for byte.

The stage measured ck_data's 3,842 leaves on ``7_eco``'s extraction, padded 99 groups of early leaves in a first
round and 4 in a second, and routed the 202 nets that the 103 buffers touched::

    clock skew: ck_data 3842 leaves, 2.028 to 2.625 ns, skew 0.597, floor 2.165 ns
    clock skew: 103 buffers, 2.165 to 2.625 ns, skew 0.459 before routing

The func repair found nothing to mend (hold +0.042 ns at fast against a margin of 0.03 ns), and the shift repair
added 17 hold buffers. The clock report on the routed and extracted result reads 0.459 ns of ck_data skew at slow,
as estimated before routing, and 0.224 ns at fast.

Sign-off gave SIGNOFF PASS for ``dtp_r1_2``, 28 checks passed (lock, frozen, rebuilt, levels, faults and record not
applicable; record because the run recorded its rows, which are in ``runs/signoff.csv``). Every project check
passed: the restart run from three seeds, ``resets``, ``crossings`` and ``apb`` on the final netlist; scan shift
through the eight chains (637, 638, 638, 637, 638, 638 on ck_data, 1,705 on ck_servo, 1,049 on pclk); four-state;
latency (trim loop 7 ck_data cycles, feedforward 19 ck_servo plus 5 ck_data); clock report at both corners in both
modes; reset report at three corners (6,570 of 6,600 reset pins timed without exception in func, 8 entry points,
22 tied, none failing); SRAM input hold (+0.270 ns at slow, +0.042 ns at fast, on track 1's write address);
revision 1.2's floorplan check. The run took 70 minutes.

Release 1.0's flow files are unchanged: ``git diff 1a34f46 --stat`` over ``flow/config.mk``, every file that
1a34f46 had in ``flow/`` and ``constraints/`` prints nothing.

Revision 1.1 against revision 1.2
---------------------------------

Revision 1.1 from r13 (equal to r10), revision 1.2 from r14. Slacks, power, IR drop, wire length and vias are
sign-off's; clocks are the project's clock report on the flow's extraction; densities are the floorplan check's
(cells over free rows, by region, on the final layout).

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

From ``make worst-paths-1.0``, ``-1.1`` (r13) and ``-1.2`` (r14): the worst path of each clock's group on sign-off's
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

Not run: one ``make signoff`` of the three layouts from a clean checkout at 82fabe1 or later, which would rebuild
release 1.0 and revision 1.1 beside revision 1.2 with its skew stage and run the sign-off runs at most two at a time.
