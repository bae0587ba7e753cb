r10: release run of both revisions, make signoff from a clean checkout
====================================================================

Commit 1a34f46, a fresh clone with an empty ``build/``, ``make signoff`` (started 00:19): the flow from synthesis
to release 1.0's ECO stage, then side by side release 1.0's views, ``signoff run signoff/dtp.toml -j 6 --record``
and its project checks, and revision 1.1's patched copy, synthesis, cone comparison, metal-only ECO stage, views,
``signoff run signoff/dtp_r1_1.toml -j 6 --record`` and its project checks.

A first start at commit 4e2c701 stopped its 1.1 part at once: the cone comparison named release 1.0's synthesized
netlist as a prerequisite, for which make has no rule in an empty build (the synthesis stage writes it). Its 1.0
part ran on and gave r08's ECO lines and ``7_eco.def`` byte for byte; it was stopped in its sign-off, and 1a34f46
makes the comparison wait for the synthesis stage.

Results
-------

Release 1.0 gave r08's figures again, and revision 1.1's ECO stage printed r09's lines and wrote the same
``8_r1_1.def`` byte for byte. Both sign-offs passed::

    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, and ``record`` because the run records its own
figures (17 rows for ``dtp_r1_1`` were added to ``runs/signoff.csv``; those of ``dtp`` were unchanged).

::

    ====================================  ===================  ===================
    Figure                                1.0 (r10)            1.1 (r10)
    ====================================  ===================  ===================
    Setup, func, slow / fast (ns)         0.378 / 1.760        0.379 / 1.761
    Hold, func, slow / fast (ns)          0.154 / 0.030        0.154 / 0.030
    Setup, shift, slow / fast (ns)        19.728 / 25.682      19.726 / 25.658
    Hold, shift, slow / fast (ns)         0.260 / 0.078        0.260 / 0.079
    Clock latency, slow; skew (ns)        2.249 / 0.250        2.249 / 0.248
    Router violations; DRC markers        0 / 0                0 / 0
    Crossings; timed endpoints            775 / 40,381         775 / 40,381
    IR drop (mV; %)                       1.597 / 0.133        1.598 / 0.133
    Power on the workload (mW)            68.002               68.010
    Wire length (um); vias                2,547,000 / 421,916  2,557,829 / 422,150
    Placed cells; logic cells (synthesis) 66,219 / 54,409      66,219 / 54,437
    Cells added, removed, resized, moved  - / - / - / -        0 / 0 / 0 / 0
    Nets rerouted                         -                    215
    check slack                           pass                 pass
    check electrical                      pass                 pass
    check drc                             pass                 pass
    check lvs                             pass                 pass
    check antenna                         pass                 pass
    check equiv                           pass                 pass
    check rtl                             pass                 pass
    check gatesim                         pass                 pass
    check frozen                          n/a                  pass
    check goals                           pass                 pass
    check ir                              pass                 pass
    check power                           pass                 pass
    Verdict                               PASS                 PASS
    ====================================  ===================  ===================

Project's checks
----------------

Both ``own-checks`` (1.0, with the release's bench and harnesses) and ``own-checks-1.1`` (with the patched copy's)
passed on their final layouts, and ``make signoff`` exited 0:

================================  ==============================================  ==============================================
Check                             Release 1.0                                     Revision 1.1
================================  ==============================================  ==============================================
Bench on the final netlist        restart seeds 1 to 3, resets, crossings pass    the same and apb pass, with the patched bench
Scan shift                        8 chains in order                               8 chains in order, as in 1.0
Four-state                        pass                                            pass
Latency                           trim 7, feedforward 19 ck_servo and 5 ck_data   trim 7, feedforward 19 ck_servo and 5 ck_data
Floorplan                         all targets met, 260 spares free                all targets met, 25 spares in use, 235 free
Clock report, slow                ck_data 2.504 / 0.473 ns                        ck_data 2.504 / 0.472 ns
Reset report                      6,570 of 6,600 pins timed in func, none fail    6,570 of 6,600 pins timed in func, none fail
SRAM input hold, slow / fast      +0.154 / +0.030 ns                              +0.154 / +0.030 ns
================================  ==============================================  ==============================================


Worst paths
-----------

Generated by ``python3 flow/path_excerpt.py build/signoff/dtp/timing`` and the same on ``dtp_r1_1``, from
sign-off's reports of this run. Sign-off's reports keep five paths a group, so where the asynchronous group is full
of another clock's paths, a clock's excerpt may not be its worst path; the script says so under the excerpt.

Release 1.0::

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

Revision 1.1::

    func setup slow_1p08V_125C, ck_data, group ck_data
      start     g_track[1].u_track/position_integer_q[1]$_DFF_PN0_
      end       g_track[1].u_track/lag[6]$_DFF_PN0_
      arrival 8.3904  required 8.7690  slack 0.3786
         0.4492  g_track[1].u_track/position_integer_q[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         0.2436  g_track[1].u_track/_414_/X (sg13g2_xor2_1)
         0.2767  g_track[1].u_track/_468_/X (sg13g2_xor2_1)
         0.2170  g_track[1].u_track/rebuffer18709/X (sg13g2_buf_2)
    
    func setup slow_1p08V_125C, ck_servo, group ck_servo
      start     servo_strobe
      end       g_servo[1].u_servo/strobe_q$_DFF_PN0_
      arrival 12.1930  required 21.1968  slack 9.0038
         9.0000  input external delay
         0.0055  servo_strobe (in)
         0.6231  hold17792/X (sg13g2_dlygate4sd3_1)
         0.2104  input1309/X (sg13g2_buf_1)
      group asynchronous is full in the report and lists no path of this clock
    
    func setup slow_1p08V_125C, pclk, group pclk
      start     paddr[6]
      end       u_regs/prdata[3]$_DFF_PN0_
      arrival 23.1212  required 25.8132  slack 2.6919
        12.5000  input external delay
         1.0062  u_regs/_1407_/Y (sg13g2_nor2_2)
         1.3169  u_regs/place15647/X (sg13g2_buf_1)
         0.9273  u_regs/_2307_/Y (sg13g2_nor2b_1)
      group asynchronous is full in the report and lists no path of this clock
    
    func setup slow_1p08V_125C, no capture clock, group path delay
      start     por_n
      end       u_ctrl/g_data_stage[1].u_stage/_6_/A
      arrival 2.4345  required 7.1420  slack 4.7075
         0.7572  input1256/X (sg13g2_buf_1)
         0.6833  u_ctrl/place15769/X (sg13g2_buf_2)
         0.8898  u_ctrl/place15768/X (sg13g2_buf_1)
         0.0537  u_ctrl/g_data_stage[1].u_stage/_6_/A (sg13g2_nand2_2)
    
    func hold fast_1p32V_m40C, ck_data, group ck_data
      start     g_track[2].u_track/u_deskew/adc_data_q[0]$_DFF_PN0_
      end       g_track[2].u_track/u_deskew/u_sram/u_macro
      arrival 1.4007  required 1.3705  slack 0.0302
         0.1311  g_track[2].u_track/u_deskew/adc_data_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.2390  hold17588/X (sg13g2_dlygate4sd3_1)
         0.0708  place15562/X (sg13g2_buf_2)
         0.0037  g_track[2].u_track/u_deskew/u_sram/u_macro/A_DIN[8] (RM_IHPSG13_2P_256x16_c2_bm_bist)
    
    func hold fast_1p32V_m40C, ck_servo, group ck_servo
      start     u_model/rate_q[14]$_DFF_PN0_
      end       u_model/off_clamp[2]$_DFF_PN0_
      arrival 1.0724  required 0.9906  slack 0.0819
         0.1634  u_model/rate_q[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0017  u_model/off_clamp[2]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
    
    func hold fast_1p32V_m40C, pclk, group pclk
      start     u_regs/cfg_servo_data[6]$_DFF_PN0_
      end       u_regs/u_sync/meta_q[0]$_DFF_PN0_
      arrival 1.0683  required 0.9850  slack 0.0833
         0.1328  u_regs/cfg_servo_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0002  u_regs/u_sync/meta_q[0]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
      group asynchronous is full in the report and lists no path of this clock
    
    shift setup slow_1p08V_125C, ck_test, group ck_test
      start     paddr[6]
      end       u_regs/prdata[3]$_DFF_PN0_
      arrival 20.6372  required 40.3632  slack 19.7259
        10.0000  input external delay
         1.0062  u_regs/_1407_/Y (sg13g2_nor2_2)
         1.3169  u_regs/place15647/X (sg13g2_buf_1)
         0.9273  u_regs/_2307_/Y (sg13g2_nor2b_1)
    
    shift hold fast_1p32V_m40C, ck_test, group ck_test
      start     u_regs/cfg_data_data[73]$_DFF_PN0_
      end       u_cfg_data/shadow[73]$_DFF_PN0_
      arrival 1.0632  required 0.9847  slack 0.0785
         0.1585  u_regs/cfg_data_data[73]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         0.0018  u_cfg_data/shadow[73]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
