Runs
====

One row per run that decided something. Slacks are at slow_1p08V_125C in the ``func`` mode unless a record says
otherwise; ``shift`` slacks are in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_taps`
     - 8ce6026
     - synthesis at TAPS 3 to 6
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r02_place`
     - 8fe92e1
     - detailed placement
     - +0.037
     - 0
     - -0.446 (ideal clocks)
     - 0.193 (global placement)
     - 
     - 911,136 (without the SRAMs)
   * - :doc:`r03_route_signoff`
     - db9bc68
     - GDS, whole sign-off
     - +0.214
     - 0
     - -0.037 func, -0.841 shift
     - 0 (global route)
     - 0
     - 1,036,425
   * - :doc:`r04_balanced_tree`
     - 13abb45
     - GDS, whole sign-off (netlist checks stopped)
     - -0.060
     - -0.060
     - met in both modes
     - 0 (global route)
     - 
     - 
   * - :doc:`r05_signoff`
     - 392e773
     - GDS, whole sign-off
     - -0.060
     - -0.060
     - +0.005 func, +0.018 shift
     - 0 (global route)
     - 0
     - 1,000,821
   * - :doc:`r06_closure`
     - 6f6c898
     - GDS and ECO, sign-off without the RTL checks
     - +0.075
     - 0
     - +0.028 func, +0.081 shift
     - 0 (global route)
     - 0
     - 1,002,400
   * - :doc:`r07_outline`
     - ab53516
     - detailed routing, stopped (die over the frozen outline)
     - -0.452 (global route estimate)
     - -4.89
     - +0.092
     - 0 (global route)
     - 
     - 
   * - :doc:`r08_release`
     - c20ff83
     - release: make signoff from a clean checkout, SIGNOFF PASS
     - +0.378
     - 0
     - +0.030 func, +0.078 shift
     - 0 (global route)
     - 0
     - 1,020,500
   * - :doc:`r09_r1_1_eco`
     - 4e2c701
     - revision 1.1, metal-only ECO on r08's layout, whole sign-off (record check without rows)
     - +0.379
     - 0
     - +0.030 func, +0.079 shift
     - 
     - 0
     - 1,020,500
   * - :doc:`r10_release`
     - 1a34f46
     - release of both revisions: make signoff from a clean checkout, SIGNOFF PASS for dtp and dtp_r1_1
     - +0.378 (1.0), +0.379 (1.1)
     - 0
     - +0.030 func, +0.078 / +0.079 shift
     - 0 (global route)
     - 0
     - 1,020,500
   * - :doc:`r11_r1_2_place`
     - c627b6b
     - revision 1.2 through global route at placement densities 0.66 and 0.62
     - -0.134 / -0.226 (global route, 0.05 margin)
     - -4.9 / -5.5
     - +0.100
     - 0 (global route)
     - 
     - 
   * - :doc:`r12_r1_2_route`
     - c627b6b
     - revision 1.2 routed in the development build; sign-off stopped out of memory after 25 checks passed
     - +0.598
     - 0
     - +0.042 func, +0.076 shift
     - 0 (global route)
     - 0
     - 1,019,960
   * - :doc:`r13_release`
     - c627b6b
     - make signoff of the three layouts from a clean checkout: SIGNOFF PASS for all three; 1.2's ck_data skew
       0.597 ns in the clock report
     - +0.378 (1.0), +0.379 (1.1), +0.598 (1.2)
     - 0
     - +0.030 / +0.030 / +0.042 func
     - 0 (global route)
     - 0
     - 1,020,500 (1.0), 1,019,960 (1.2)
   * - :doc:`r14_r1_2_skew`
     - 82fabe1
     - revision 1.2's clock skew stage and repairs on r13's build, sign-off and project checks
     - +0.539
     - 0
     - +0.042 func, +0.081 shift
     - 0 (global route)
     - 0
     - 
   * - :doc:`r15_release`
     - 4f026d1
     - release 1.2: make signoff of the three layouts from a clean checkout, SIGNOFF PASS for all three, every
       project check passed; 1.2's layout equal to r14's
     - +0.378 (1.0), +0.379 (1.1), +0.539 (1.2)
     - 0
     - +0.030 / +0.030 / +0.042 func
     - 0 (global route)
     - 0
     - 1,020,500 (1.0), 1,021,732 (1.2)
   * - :doc:`r16_signoff_checks`
     - c46f2b9
     - make signoff on r15's build with the checks added after it (1.2 DEF comparison, four-state check per track):
       SIGNOFF PASS for all three, every project check passed
     - +0.378 (1.0), +0.379 (1.1), +0.539 (1.2)
     - 0
     - +0.030 / +0.030 / +0.042 func
     - 0 (global route)
     - 0
     - 
   * - :doc:`r17_r1_3_trial`
     - b1d257a to 683a14d
     - revision 1.3 at 6.25 ns through global route: failing endpoints by class at placement, after the tree and at
       global route; SRAM clock step; rebuffer chains removed after each repair
     - -0.509 (global route, no repair)
     - -114.5
     - +0.100 (tree stage)
     - 0 (global route)
     -
     -
   * - :doc:`r18_r1_3_route`
     - 683a14d
     - revision 1.3 development layout routed, ECO and skew stages, sign-off and project checks: 29 checks passed,
       slack (hold -0.001 ns at fast) and record failed; SRAM read report failed on four tracks after the skew pads
     - +0.017
     - 0
     - -0.001 func fast
     - 0 (global route)
     - 0
     - 1,028,300
   * - :doc:`r19_r1_3_sram_clock`
     - f8a89c6
     - revision 1.3's SRAM clock step on r18's tree, routed (development build): leads 0.011 to 0.059 ns, none
       lagging, ck_data skew 0.481 ns
     - -0.032
     - 
     - +0.006 func fast
     - 0
     - 0
     - 
   * - :doc:`r20_release`
     - 7a803ec
     - release 1.3: make signoff of the four layouts, SIGNOFF PASS for dtp, dtp_r1_1, dtp_r1_2 and dtp_r1_3, DEF
       comparisons of 1.0, 1.1 and 1.2 passed, every project check passed
     - +0.038
     - 0
     - +0.030 func fast
     - 0 (global route)
     - 0
     - 1,027,927
   * - :doc:`r21_release`
     - 551bb07
     - release 1.3: one uninterrupted make signoff of the four layouts, SIGNOFF PASS for dtp, dtp_r1_1, dtp_r1_2
       and dtp_r1_3, every project check passed; the four final DEFs equal r10's, r15's and r20's
     - +0.038
     - 0
     - +0.030 func fast
     - 0 (global route)
     - 0
     - 1,027,927
   * - :doc:`r22_r1_4_eco`
     - 223de76
     - revision 1.4: functional ECO of release 1.3 (rebuilt, r20's DEF), sign-off and project's checks
     - +0.036
     - 0
     - +0.030 func fast
     - 0 (ECO route)
     - 0
     - 1,029,115
   * - :doc:`r23_antenna`
     - 8f8efff
     - strict antenna check of releases 1.0 and 1.2, diode stage at the SRAMs (development, not signed off)
     - +0.378
     - 0
     - +0.014 func fast
     - 0 (ECO route)
     - 0
     - not read
   * - :doc:`r24_antenna_release`
     - dbcbc18
     - antenna stage in the chains of releases 1.0 and 1.2 (1.1 on 1.0): the three layouts rebuilt from r23's
       databases before the stage, SIGNOFF PASS for dtp, dtp_r1_1 and dtp_r1_2, strict antenna check 0 markers on
       each; release 1.0's figures here
     - +0.376
     - 0
     - +0.031 func fast
     - 0 (ECO route)
     - 0
     - 1,023,490
