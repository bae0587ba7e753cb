Data timing predictor: integration
==================================

``dtp`` is delivered as a flat hard block for IHP SG13G2 with its own supply straps, clock trees and reset
synchronizers. The chip places it, connects its signal pins on the die edge and its supply straps from TopMetal2,
drives three asynchronous clocks and two asynchronous resets, and balances its own clock trees against the block's
insertion delay. Ports and registers are described in :doc:`interface`, behaviour inside the block in :doc:`spec`.

Figures below are those of release 1.0 and come from its run r08 (``runs/r08_release.rst``), on the final layout of
that run (``7_eco``) and the flow's own extraction of it, unless a table names another source. Revision 1.1 is the
same block with its routing changed (see Revision 1.1). Since run r24 the layouts of releases 1.0, 1.1 and 1.2
carry antenna diodes at the SRAMs (SRAM pins below); r24's sign-off figures of those layouts are in the README
(``runs/r24_antenna_release.rst``). For release 1.0 its slacks and clock figures differ from r08's by at most 6
ps, except the functional hold at slow (+0.097 ns, against +0.154 ns in r08), and its power is 68.03 mW.

Outline
-------

================  ========================================================================================
Item              Value
================  ========================================================================================
Die               1316.64 by 1969.38 um (2.593 mm2), origin at the lower left corner
Core              1301.28 by 1954.26 um, 7.68 um in from each die edge
Orientation       R0 as delivered; the west edge faces the ADCs and holds the SRAM column
Routing inside    Metal1 to Metal5 and TopMetal1, each obstructed over the whole outline in the LEF
Free to the chip  TopMetal2 over the whole block
================  ========================================================================================

Pins
----

Every signal pin lies on the die edge, on the routing track of its layer. Pins on the north and south edges are
Metal2 (0.2 by 1.0 um, on the 0.48 um track grid), pins on the west and east edges are Metal3 (1.0 by 0.2 um, on
the 0.42 um grid). Within a group the pins are spread evenly in the order given, from south to north or from west
to east. Exact positions are in ``dtp.lef``.

======  =======  ==================================================  ===============================================
Edge    Layer    Pins, in order                                      Place along the edge
======  =======  ==================================================  ===============================================
west    Metal3   track 2k's ``adc_data`` byte, then track 2k+1's     level with the channel of SRAM pair k
                                                                     (k = 0 to 3)
west    Metal3   ``adc_valid``, ``ck_data``, ``retune_req``          between the two bytes of the pair nearest
                                                                     mid-height
west    Metal3   ``servo_data[7:0]``, ``servo_strobe``,              from 20 um above the SRAM column to 20 um
                 ``ck_servo``, ``servo_data[15:8]``                  below the core's top
east    Metal3   track k's ``det_data`` byte, ``det_valid[k]``       level with track k's SRAM (k = 0 to 7)
north   Metal2   ``pos_data``, ``pos_valid``, ``por_n``,             from 20 um inside the core's west edge to
                 ``paddr``, ``psel``, ``penable``, ``pwrite``,       20 um inside its east edge
                 ``pclk``, ``pwdata``, ``prdata``, ``pready``,
                 ``pslverr``
south   Metal2   ``test_mode``, ``scan_en``, then ``scan_in[k]``     from 20 um east of the SRAM column to 20 um
                 and ``scan_out[k]`` for k = 0 to 7                  inside the core's east edge
======  =======  ==================================================  ===============================================

Bus bits run from bit 0 upwards in the direction of the list.

Power
-----

The block runs from one supply, VDD at 1.2 V nominal (1.08 to 1.32 V over the corners), with VSS. Its supply pins are
vertical TopMetal1 straps, 2.2 um wide, running the full height of the die.

======  ============================================  =====
Net     Strap centres (x, um)                         Count
======  ============================================  =====
VSS     21.28 + 75.6 k, k = 0 to 17                   18
VDD     59.08 + 75.6 k, k = 0 to 16                   17
VDD     12.86, in five pieces along the west strip    1
======  ============================================  =====

The chip owns TopMetal2 over the whole block. It must connect every full-height strap from a TopMetal2 grid through
TopVia2, and it may route its own signals and supplies over the block on TopMetal2. Nothing of the block lies on
TopMetal2, and no other layer over the block may be used by the chip. The static IR drop inside the block was 0.13%
(1.6 mV) on VSS and 0.13% (1.55 mV) on VDD in sign-off's analysis of r08 on its workload, against a limit of 3% per
rail. The chip's grid adds its own drop on top.

Clocks
------

The three clocks are asynchronous to each other, and the block makes no assumption about their phases.

========  =========  =====================================================================================
Clock     Period     Rule
========  =========  =====================================================================================
ck_data   7.142 ns   must run at 20 MHz or more whenever its domain is out of reset, and may stop only inside
                     the retune sequence
ck_servo  20 ns      must run whenever ``por_n`` is high
pclk      25 ns      must run whenever ``por_n`` is high, and during every ``retune_req`` pulse
========  =========  =====================================================================================

A configuration commit waits for an acknowledge from ck_data, so a stopped ck_data outside reset holds every later
commit, and ``pready`` with it. The floor of 20 MHz keeps the bank load that follows a ck_data reset off a bank
that the model is rewriting. The synchronized select can name the previous bank for up to three ck_data cycles
after a toggle, and the model starts to rewrite that bank 11 ck_servo cycles (220 ns) after the toggle.

Insertion delay
~~~~~~~~~~~~~~~

Each clock port drives a balanced tree inside the block. The chip balances its own clock tree against the arrival
at the block's leaves, which are the flip-flop clock pins and the SRAMs' ``A_CLK`` and ``B_CLK``. Arrivals are
measured from the clock port with the block's on-chip variation derates (0.95 early, 1.05 late) and propagated
clocks, by ``make clock-report`` on the final layout of r08 with its extraction at each corner
(``clock_report_func_slow.log`` and ``clock_report_func_fast.log``).

========  ======  ===========  ===========  ========  ============
Domain    Corner  Earliest ns  Latest ns    Skew ns   Leaf pins
========  ======  ===========  ===========  ========  ============
ck_data   slow    2.032        2.504        0.473     3,842
ck_data   fast    0.897        1.127        0.230     3,842
ck_servo  slow    2.054        2.443        0.389     1,705
ck_servo  fast    0.887        1.080        0.192     1,705
pclk      slow    2.029        2.419        0.390     1,049
pclk      fast    0.883        1.051        0.168     1,049
========  ======  ===========  ===========  ========  ============

The ck_data leaves are 3,826 flip-flop clock pins and the 16 clock pins of the SRAMs. The limits of the block are
2.7 ns insertion delay in each domain and a skew of 0.5 ns on ck_data and 0.8 ns on the others. The typical corner
is not measured by ``make clock-report``. In the shift mode the same trees carry the test clock with the same
arrivals (``clock_report_shift_slow.log`` and ``clock_report_shift_fast.log``). Over all three ports they spread
from 2.029 to 2.504 ns at slow and 0.883 to 1.127 ns at fast, so the tester clock needs no balancing between the
three ports beyond 0.48 ns. The Liberty views carry the same delays as the minimum and maximum clock tree path of
each clock pin.

Resets
------

``por_n`` (low active) resets all three domains, and ``retune_req`` (high active) resets the ck_data domain alone.
Both are asynchronous and may rise and fall at any time. They are synchronized inside the block, so the chip needs
no synchronizer of its own.

==============  ============  ===================================================================================
Input           Minimum       Condition
==============  ============  ===================================================================================
``por_n`` low   100 ns        ck_data, ck_servo and pclk running
``retune_req``  100 ns        pclk running, so that pclk sees the ck_data reset (two pclk cycles) before it ends
high
==============  ============  ===================================================================================

Neither input may glitch shorter than its minimum. Each reaches nothing but the first stages of the reset
synchronizers, eight flip-flop reset pins for ``por_n`` and two of them for ``retune_req``. The block's SDC bounds
the path from the port to those pins by one ck_data period (``set_max_delay 7.142``) and leaves their removal
untimed, because the assertion is asynchronous to every clock. The chip's wire up to the port is outside that
budget. After the input ends, each domain leaves reset on its own clock.

===========  ===========================================================
Domain       Out of reset after the input ends
===========  ===========================================================
pclk         3 pclk edges
ck_servo     3 ck_servo edges
ck_data      6 ck_data edges, the first 4 on the raw clock
===========  ===========================================================

While a domain is in reset, its inputs are ignored and its valid and ready outputs are low. ``por_n`` and
``retune_req`` together act as ``por_n``.

Software after reset
--------------------

In revision 1.1 every track stays inactive after ``por_n``, releases no output and keeps ``det_valid`` low until
software has written ``TRACK_ENABLE`` and then written 1 to ``COMMIT``. The usual start-up writes the whole
configuration, ``TRACK_ENABLE`` included, before its first commit, and then runs unchanged on 1.0, where every
track is enabled from reset. Software tells the two revisions apart by ``ID`` (:doc:`interface`, Registers). Each
track writes its ADC samples from the end of its reset whether it is enabled or not. A track that is enabled more
than 480 samples after its reset has restarted while idle (:doc:`spec`, Overrun), so its first output is not that
of sample 0.

A ``retune_req`` alone does not clear the committed copy. When the ck_data domain leaves reset it loads the
committed copy again, as in 1.0, so the tracks that software has enabled restart without a new write of
``TRACK_ENABLE``.

Stopping and restarting ck_data
-------------------------------

The PLL that drives ck_data is retuned on a change of tape speed, and ck_data may stop or run irregularly only while
``retune_req`` holds its domain in reset. The drive controller:

1. raises ``retune_req``. The ck_data domain enters reset at once. Its root gate closes two raw ck_data cycles
   later, so ck_data must keep running cleanly for at least two cycles after ``retune_req`` rises;
2. retunes the PLL. ck_data may stop or run at any frequency in this step;
3. writes ``RATE`` for the new sample rate and any other configuration, then writes 1 to ``COMMIT``;
4. waits until ``STATUS.PUBLISHED`` reads 1. The model has then republished the prediction bank from its last fit
   with the new ``RATE``;
5. lowers ``retune_req`` once the PLL has locked at 20 to 140 MHz, at least 100 ns after step 1 and at least one
   ck_servo cycle after step 4.

The ck_data domain leaves reset six ck_data edges after step 5, loads the committed configuration and the
published bank, and releases its first outputs once each track's lag has reached its offset. The root gate opens
synchronously, so the gated clock never carries a short pulse. A track's ADC samples are numbered from its reset,
so the first sample with ``adc_valid`` high after the release is sample 0. If the tape has not moved since
``por_n``, there is no fit to republish, and the tracks keep ``det_valid`` low until the first fit arrives.

Test
----

The block has full scan in eight chains of ``sg13g2_sdfrbpq_1`` flip-flops, each chain within one clock domain. The
SRAMs are not in the chains.

=====  ========  ========================  ================
Chain  Domain    Ports                     Flip-flops (r08)
=====  ========  ========================  ================
0      ck_data   scan_in[0], scan_out[0]   637
1      ck_data   scan_in[1], scan_out[1]   638
2      ck_data   scan_in[2], scan_out[2]   638
3      ck_data   scan_in[3], scan_out[3]   637
4      ck_data   scan_in[4], scan_out[4]   638
5      ck_data   scan_in[5], scan_out[5]   638
6      ck_servo  scan_in[6], scan_out[6]   1,705
7      pclk      scan_in[7], scan_out[7]   1,049
=====  ========  ========================  ================

The lengths are those of ``scan_chains.txt`` in the flow's reports of r08, 6,580 flip-flops in all. The 20 spare
flip-flops are not in the chains.

==============  ==============================================================================================
Pin             Use
==============  ==============================================================================================
``test_mode``   0 in functional use. 1 in every test mode: each reset follows ``por_n``, ``retune_req`` is
                ignored, and the ck_data root gate is open.
``scan_en``     0 in functional use. 1 shifts the chains, opens every bank clock gate and holds the SRAMs'
                memory enables low.
``scan_in``     chain inputs
``scan_out``    chain outputs; 0 in the RTL
==============  ==============================================================================================

In the shift mode the tester drives one clock of at most 25 MHz (40 ns in ``dtp_shift.sdc``) on ``ck_data``,
``ck_servo`` and ``pclk`` together, holds ``test_mode`` and ``scan_en`` at 1, and uses ``por_n`` as an ordinary
input whose recovery and removal are timed against the test clock. Every input and output of the block is timed in
that mode with a quarter period of port delay. In functional use ``test_mode`` and ``scan_en`` must be tied or
driven to 0, and ``scan_in`` may be tied.

SRAM pins
---------

The eight SRAMs are ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros inside the block, and none of their pins reaches a
port. The chip cannot run the macros' own BIST.

====================================================  ===============  ==========================================
Macro pins                                            Tied to          Reason
====================================================  ===============  ==========================================
``A_BIST_*``, ``B_BIST_*`` (clock, enables, address,  0                BIST multiplexer off, functional ports in
data, byte mask)                                                       use
``A_DLY``, ``B_DLY``                                  1                internal timing setting that the macro's
                                                                       data sheet requires
``A_BM``, ``B_BM``                                    all 1            every bit written
``A_REN``, ``B_WEN``, ``B_DIN``                       0                port A writes only, port B reads only
``A_DOUT``                                            open             unused
====================================================  ===============  ==========================================

The SRAM's own wire behind an input pin takes much of the antenna ratio: at the three address inputs measured in
the GDS (run r23) 68 to 84 on Metal2 and 158 to 184 on Metal3, against the kit's limit of 200, while its LEF gives
a partial metal area on Metal2 alone. A net into an SRAM input is safe only where a diffusion (a driver, tie cell
or diode) is joined to the pin by Metal3 or a lower layer. The layouts before the antenna stage broke that rule at
one input of track 7's SRAM in releases 1.0 and 1.2 (revision 1.1 is a metal-only ECO of release 1.0), which
sign-off's antenna check does not see and the strict antenna check of the GDS does (``make antenna-1.0``,
``antenna-1.1``, ``antenna-1.2``). The stage ``flow/antenna_diodes.tcl``, the last step of release 1.0's and
revision 1.2's chains, puts an ``sg13g2_antennanp`` within 25 um of each SRAM input and each load of an SRAM output
(unless a tie cell or diode already lies there) and routes the nets into SRAM inputs on Metal3 and below where the
router allows (run r24). An integrator who reroutes a net into an SRAM input keeps its diode on that net and joins
it on Metal3 or lower.

Spare cells
-----------

Spare gates and flip-flops for a metal-only fix are spread over the block. Their kinds, counts and places per band
are given in :doc:`spec` (Floorplan, Spare cells).

Revision 1.1
------------

Revision 1.1 keeps every cell, pin, supply strap and clock tree of release 1.0 and changes only wires on Metal1 to
Metal5 (``runs/r09_r1_1_eco.rst``), so the pin table, supply straps and scan chains above hold for it unchanged.
Its clock figures, from ``make clock-report`` on the layout of run r09 (which r10 rebuilt byte for byte), differ from r08's by at most 3 ps, since
the rerouted wires change the coupling of some clock nets:

========  ======  ===========  ===========  ========  ============
Domain    Corner  Earliest ns  Latest ns    Skew ns   Leaf pins
========  ======  ===========  ===========  ========  ============
ck_data   slow    2.033        2.504        0.472     3,842
ck_data   fast    0.898        1.128        0.230     3,842
ck_servo  slow    2.053        2.444        0.390     1,705
ck_servo  fast    0.887        1.080        0.193     1,705
pclk      slow    2.031        2.422        0.391     1,049
pclk      fast    0.883        1.052        0.169     1,049
========  ======  ===========  ===========  ========  ============

The scan check traced the same eight chains on the r09 netlist (637 to 1,705 flip-flops, 6,580 in all), and
sign-off gave 0.133% (1.6 mV) of static drop on the workload, as in 1.0. After ``por_n`` software must write
``TRACK_ENABLE`` and commit before any track runs (Software after reset).

Revision 1.2
------------

Revision 1.2 is the block of revision 1.1 laid out again in a smaller outline, for a new footprint. Its function,
ports, register map, clocks, resets, test modes, scan chains and SRAM ties are those of revision 1.1, so every rule
above holds for it except the outline, the pin and strap positions and the figures measured on its layout, which
are given here. Software after ``por_n`` is as for 1.1.

================  ========================================================================================
Item              Value
================  ========================================================================================
Die               1210.56 by 1814.40 um (2.196 mm2), origin at the lower left corner
Core              1195.20 by 1799.28 um (2,490 sites by 476 rows), 7.68 um in from the west and east die
                  edges and 7.56 um from the south and north edges
SRAM column       x 48.00 to 467.95 um, from the core's south edge to y 1361.69 um; channels 59.59 um,
                  gaps 6.67 um
================  ========================================================================================

The pins follow the rules of the pin table above, on the same layers and in the same order, with these places:

======  ==================================================  ================================================
Edge    Pins                                                Place along the edge (um, pin centres)
======  ==================================================  ================================================
west    ``adc_data`` bytes of tracks 0 and 1                y 146.58 to 202.44
west    ``adc_data`` bytes of tracks 2 and 3                y 486.78 to 542.64
west    ``adc_data`` bytes of tracks 4 and 5, with          y 826.56 to 882.84 (``ck_data`` at 854.70)
        ``adc_valid``, ``ck_data``, ``retune_req``
west    ``adc_data`` bytes of tracks 6 and 7                y 1167.18 to 1223.04
west    ``servo_data``, ``servo_strobe``, ``ck_servo``      y 1393.14 to 1775.76 (``ck_servo`` at 1595.58)
east    track k's ``det_data`` byte and ``det_valid[k]``    level with track k's SRAM, from y 15.12
                                                            (track 0) to 1354.08 (track 7)
north   positioner, reset and APB pins                      x 32.64 to 1177.92 (``pclk`` at 520.80)
south   ``test_mode``, ``scan_en``, ``scan_in``,            x 507.36 to 1163.52
        ``scan_out``
======  ==================================================  ================================================

The supply straps are the release's TopMetal1 straps on the narrower die: VSS at 21.28 + 75.6 k um for k = 0 to 15
(16 straps) and VDD at 59.08 + 75.6 k um for k = 0 to 15 (16 straps), with the VDD strap at 12.86 um in pieces
along the west strip. Exact positions are in revision 1.2's ``dtp.lef``.

Its clock figures come from ``make clock-report`` on the final layout of release run r15 (``8_eco``, equal byte for
byte to r14's) with the flow's extraction, measured as for release 1.0. The leaves and the limits are the same:

========  ======  ===========  ===========  ========  ============
Domain    Corner  Earliest ns  Latest ns    Skew ns   Leaf pins
========  ======  ===========  ===========  ========  ============
ck_data   slow    2.165        2.625        0.459     3,842
ck_data   fast    0.944        1.168        0.224     3,842
ck_servo  slow    2.102        2.530        0.429     1,705
ck_servo  fast    0.901        1.122        0.222     1,705
pclk      slow    2.174        2.548        0.373     1,049
pclk      fast    0.935        1.113        0.178     1,049
========  ======  ===========  ===========  ========  ============

In the shift mode the three trees spread from 2.102 to 2.625 ns at slow and 0.901 to 1.168 ns at fast, so the
tester clock needs no balancing between the ports beyond 0.53 ns. The scan chains are those of the table above,
with the same lengths. Sign-off gave 0.139% (1.67 mV) of static drop and 68.9 mW on the workload for r15's layout.
Setup and hold slacks inside the block are +0.539 ns and +0.042 ns in the functional mode (``runs/r15_release.rst``).

Revision 1.3
------------

Revision 1.3 is the 160 MHz speed grade of release 1.2: revision 1.1's function with ck_data at 6.25 ns, in
release 1.2's die with the same pins, pin order and TopMetal1 supply straps, so it takes 1.2's place in the chip
without a change to the chip's floorplan. Everything given above for revision 1.2 holds for it (outline, pin and
strap positions, scan chains, software after ``por_n``) except the ck_data rate and the figures measured on its
layout. ck_servo (50 MHz), pclk (40 MHz), the tester's clock in the shift mode (25 MHz) and the port budgets in
nanoseconds (ADC 4.6, detector 3.2, servo 9, positioner 8, APB 12.5) are unchanged, so at 160 MHz the ADC data
leave 1.46 ns of the period inside the block and the detector outputs 2.86 ns. The ``por_n`` and ``retune_req``
budgets are one ck_data period, now 6.25 ns.

Its clock figures come from ``make clock-report`` on the final layout of release run r20 (``8_eco``) with the
flow's extraction, measured as for release 1.0:

========  ======  ===========  ===========  ========  ============
Domain    Corner  Earliest ns  Latest ns    Skew ns   Leaf pins
========  ======  ===========  ===========  ========  ============
ck_data   slow    1.977        2.432        0.455     3,842
ck_data   fast    0.869        1.091        0.221     3,842
ck_servo  slow    1.999        2.384        0.386     1,705
ck_servo  fast    0.857        1.045        0.188     1,705
pclk      slow    1.975        2.331        0.357     1,049
pclk      fast    0.858        1.036        0.178     1,049
========  ======  ===========  ===========  ========  ============

Each SRAM's ``A_CLK`` and ``B_CLK`` hang on the branch of their capture flops, so ``B_CLK`` leads them by 0.007 to
0.057 ns at the slow corner. In the shift mode the three trees spread from 1.975 to 2.432 ns at slow and 0.857 to
1.091 ns at fast. Sign-off gave 0.132% (1.59 mV) of static drop and 75.3 mW on the workload. Setup and hold slacks
inside the block are +0.038 ns and +0.030 ns in the functional mode (``runs/r20_release.rst``). Its views are
written to ``build/views/1.3`` with the functional SDC ``dtp_r1_3_func.sdc``.

Revision 1.4
------------

Revision 1.4 is release 1.3 with the servo channel's burst framing mended (:doc:`spec`, Revisions), made by a
functional ECO of release 1.3's final layout. It drops into 1.3's place: die, pins, pin order, TopMetal1 straps,
clocks, port budgets, scan chains (chain 6 has four more flops, 1,709) and software are 1.3's, and so is every
figure above except those measured on its own layout. The clock report of its final layout (``8_r1_4``, run r22)
gives 1.3's figures but for ck_servo, whose 1,709 leaf pins reach 1.999 to 2.384 ns at slow (0.385 ns of skew) and
0.857 to 1.045 ns at fast. Sign-off gave 75.3 mW on the workload and 0.132% (1.59 mV) of static drop, with setup and hold
slacks of +0.036 ns and +0.030 ns in the functional mode (``runs/r22_r1_4_eco.rst``). Its views are
written to ``build/views/1.4`` with the functional SDC ``dtp_r1_3_func.sdc``.

Hand-off views
--------------

``make views`` writes the views below for each revision into ``build/views/1.0``, ``1.1``, ``1.2``, ``1.3`` and
``1.4``.
The views of release 1.0 were written from the final layout of r08, and those of the four revisions again in the
release runs r20 and r21 (the same layouts). Run r24 wrote the views of 1.0, 1.1 and 1.2 again from their layouts
with the antenna stage.

======================================  ==============================================================
File                                    Content
======================================  ==============================================================
``dtp.gds``                             layout
``dtp.lef``                             abstract: outline, pins, supply straps, obstructions
``dtp_slow_1p08V_125C.lib``             timing model, slow corner (SRAM view slow_1p08V_125C)
``dtp_typ_1p20V_25C.lib``               timing model, typical corner (SRAM view typ_1p20V_25C)
``dtp_fast_1p32V_m40C.lib``             timing model, fast corner (SRAM view fast_1p32V_m55C)
``dtp.v``                               gate-level netlist
``dtp.spef``                            parasitics by the platform's extraction rules, one nominal corner
``dtp_func.sdc``, ``dtp_shift.sdc``     the block's constraints of both modes
======================================  ==============================================================

Each Liberty model is written from the functional constraints without the block's stand-in port drivers, so the
chip's own input transitions and loads apply. It holds the setup and hold of every input against its clock, the
clock to output of every output, and the clock tree delays of the clock pins. It leaves out:

* the shift mode. The scan ports appear only with their functional timing (``scan_en`` at 0), so scan shift must
  be timed on the netlist and SPEF with ``dtp_shift.sdc``;
* ``test_mode`` and ``scan_en``, which are constants in the functional mode and carry no arc;
* recovery, removal and hold of ``por_n`` and ``retune_req``. Both appear as setup checks that stand for the
  ``set_max_delay`` budget of one ck_data period;
* the paths inside the block, the clock domain crossings and their exceptions;
* internal power.

A chip-level check of the resets, of the scan shift or of the crossings reads the netlist and SPEF with the
block's SDC instead of the Liberty models.
