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

Worst paths
-----------

``flow/path_excerpt.py`` reads sign-off's timing reports and prints, for each mode, the worst setup path of each
capture clock at the slow corner and the worst hold path at the fast corner, with the largest delays of the data
path. The excerpts below are its output on this run's reports, from
``python3 flow/path_excerpt.py /var/cache/dtp-r08/build/signoff/dtp/timing``::

    func setup slow_1p08V_125C, ck_data, group ck_data
      start     g_track[1].u_track/position_integer_q[1]$_DFF_PN0_
      end       g_track[1].u_track/lag[6]$_DFF_PN0_
      arrival 8.3899  required 8.7683  slack 0.3784
         0.4492  g_track[1].u_track/position_integer_q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         0.2436  g_track[1].u_track/_414_/X (sg13g2_xor2_1)
         0.2767  g_track[1].u_track/_468_/X (sg13g2_xor2_1)
         0.2170  g_track[1].u_track/rebuffer18709/X (sg13g2_buf_2)

    func setup slow_1p08V_125C, ck_servo, group ck_servo
      start     servo_strobe
      end       g_servo[1].u_servo/strobe_q$_DFF_PN0_
      arrival 12.1932  required 21.1968  slack 9.0036
         9.0000  input external delay
         0.0055  servo_strobe (in)
         0.6231  hold17792/X (sg13g2_dlygate4sd3_1)
         0.2104  input1309/X (sg13g2_buf_1)
      group asynchronous is full in the report and lists no path of this clock

    func setup slow_1p08V_125C, pclk, group pclk
      start     paddr[6]
      end       u_regs/prdata[3]$_DFF_PN0_
      arrival 23.1171  required 25.8117  slack 2.6946
        12.5000  input external delay
         1.0038  u_regs/_1407_/Y (sg13g2_nor2_2)
         1.3164  u_regs/place15647/X (sg13g2_buf_1)
         0.9273  u_regs/_2307_/Y (sg13g2_nor2b_1)
      group asynchronous is full in the report and lists no path of this clock

    func setup slow_1p08V_125C, no capture clock, group path delay
      start     por_n
      end       u_ctrl/g_data_stage[1].u_stage/_6_/A
      arrival 2.4342  required 7.1420  slack 4.7078
         0.7570  input1256/X (sg13g2_buf_1)
         0.6832  u_ctrl/place15769/X (sg13g2_buf_2)
         0.8898  u_ctrl/place15768/X (sg13g2_buf_1)
         0.0537  u_ctrl/g_data_stage[1].u_stage/_6_/A (sg13g2_nand2_2)

    func hold fast_1p32V_m40C, ck_data, group ck_data
      start     g_track[2].u_track/u_deskew/adc_data_q[0]$_DFF_PN0_
      end       g_track[2].u_track/u_deskew/u_sram/u_macro
      arrival 1.4005  required 1.3703  slack 0.0301
         0.1311  g_track[2].u_track/u_deskew/adc_data_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.2390  hold17588/X (sg13g2_dlygate4sd3_1)
         0.0708  place15562/X (sg13g2_buf_2)
         0.0037  g_track[2].u_track/u_deskew/u_sram/u_macro/A_DIN[8] (RM_IHPSG13_2P_256x16_c2_bm_bist)

    func hold fast_1p32V_m40C, ck_servo, group ck_servo
      start     u_model/rate_q[14]$_DFF_PN0_
      end       u_model/off_clamp[2]$_DFF_PN0_
      arrival 1.0725  required 0.9906  slack 0.0819
         0.1633  u_model/rate_q[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0017  u_model/off_clamp[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)

    func hold fast_1p32V_m40C, pclk, group pclk
      start     u_regs/cfg_servo_data[6]$_DFF_PN0_
      end       u_regs/u_sync/meta_q[0]$_DFF_PN0_
      arrival 1.0687  required 0.9844  slack 0.0843
         0.1328  u_regs/cfg_servo_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0002  u_regs/u_sync/meta_q[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      group asynchronous is full in the report and lists no path of this clock

    shift setup slow_1p08V_125C, ck_test, group ck_test
      start     paddr[6]
      end       u_regs/prdata[3]$_DFF_PN0_
      arrival 20.6334  required 40.3617  slack 19.7283
        10.0000  input external delay
         1.0038  u_regs/_1407_/Y (sg13g2_nor2_2)
         1.3164  u_regs/place15647/X (sg13g2_buf_1)
         0.9273  u_regs/_2307_/Y (sg13g2_nor2b_1)

    shift hold fast_1p32V_m40C, ck_test, group ck_test
      start     u_regs/cfg_data_data[73]$_DFF_PN0_
      end       u_cfg_data/shadow[73]$_DFF_PN0_
      arrival 1.0631  required 0.9847  slack 0.0784
         0.1585  u_regs/cfg_data_data[73]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0018  u_cfg_data/shadow[73]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The slacks are those of the table in Results. In the shift mode one clock, ck_test, drives all three ports, so each
check has one excerpt. The por_n paths of the ``path delay`` group have no capture clock, and their budget is the
``set_max_delay`` of one ck_data period.

The reports hold five paths per group. At slow in func the ``asynchronous`` group lists only ck_data recovery
paths, so the recovery paths of ck_servo and pclk are missing from ``setup.rpt``, and the script says so under
their excerpts. Sign-off's endpoint slacks (``sta.tsv``) give 5.540 ns for the worst ck_servo recovery
(``u_ctrl/u_servo_sync``), below the 9.004 ns of the ck_servo excerpt, and 5.557 ns for pclk, above its 2.695 ns.
The ck_servo setup excerpt is therefore not that clock's worst path. At fast every removal slack is above its
clock's hold excerpt.

The script exits with 1 and prints nothing on stdout when a report is missing or a path cannot be read. A copy of
``func/slow_1p08V_125C/setup.rpt`` cut after 60,000 characters fails with::

    path_excerpt: .../func/slow_1p08V_125C/setup.rpt: path of g_track[1].u_track/u_trim/step[0]$_DFF_PN0_ has no
    arrival, required time or slack

A report cut exactly between two paths is not seen, because the script then reads fewer paths of a complete form.
