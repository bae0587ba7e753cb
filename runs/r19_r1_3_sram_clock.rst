r19: revision 1.3 SRAM clock step, routed in the development build
=====================================================================

The SRAM clock step of commit f8a89c6 (``flow/r1_3/sram_clock.tcl``) run on r18's tree stage, then the tree's
repairs, global and detailed routing (``make`` of ``6_final.gds`` in the development build, seven threads). The
step was applied to r18's ``4_1_cts.odb`` after its SRAM clock pins and trim buffers were taken off again, by a
script outside the repository; the flow runs the same procedure right after the balance. This is not a release
run.

Before the change, tracks 0 and 4 kept leads of 0.076 and 0.108 ns at the tree stage because the one buffer that
the step could add overshot the margin, and routing then took them to 0.126 and 0.135 ns, so that their SRAMs were
ck_data's earliest leaves (skew 0.528 ns), while track 2's 0.028 ns became a 7 ps lag (r18, after the record).

The step now tries every net of the capture flops' branch, from the leaf up to two levels above, with the two pins
on the net directly or behind an ``sg13g2_buf_16`` or ``sg13g2_buf_8`` placed at the pin. A trial estimates only
the nets that it changes (about 0.3 s against 5 s for a whole estimate), and the three configurations nearest the
target are measured again on a whole estimate. A buffered lead is judged 0.025 ns smaller, as r18's buffered leads
came that much later after routing, and the target is 0.04 ns. Weaker buffers and buffers placed half way or at the
net's driver were tried on the same tree: once legalized they moved the lead by up to 0.05 ns (track 0, an
``sg13g2_buf_2`` half way: 0.071 ns in the trial, -0.003 ns after legalization), so they were left out.
``insert_buffer`` stopped with EST-0104 after a trial's partial estimate, so the trial buffer is made by hand.

Leads of ``B_CLK`` over the earliest capture flop, slow corner, with the read slack at the routed stage:

=====  ==================  ===================  ==================  ==================
Track  Configuration       After tree repairs   Routed (6_final)    Read slack routed
=====  ==================  ===================  ==================  ==================
0      buf_16 on a leaf's  0.046 ns             0.044 ns            0.397 ns
       parent net
1      buf_8               0.039                0.040               0.369
2      direct              0.037                0.022               0.318
3      buf_16              0.043                0.046               0.411
4      buf_8               0.030                0.011               0.320
5      buf_8               0.041                0.059               0.414
6      direct              0.025                0.012               0.326
7      buf_8               0.058                0.038               0.372
=====  ==================  ===================  ==================  ==================

Routing moved the leads by 0.021 ns at most, and none lags. The SRAM pins are no longer ck_data's earliest leaves::

    ck_data  ck_data  sram (gated)     16    2.000    2.262
    ck_data  ck_data  bank-gated     3130    1.979    2.460
    ck_data  ck_data  insertion delay 2.460 (limit 2.7), skew 0.481 (limit 0.5) ok
    sram read: PASS

After the tree's repairs setup was -0.144 ns (r18: -0.144 ns). Global route had no overflow (Metal2 63.9%,
Metal3 46.8%), detailed routing ended with no violation and no antenna. On the ECO stage's extraction the routed
block read::

    eco: 6_final   func  slow  setup   -0.032 ns (11 ends)  hold    0.129 ns (0 ends)  slew 9  capacitance 0  fanout 0
    eco: 6_final   func  fast  setup    0.894 ns (0 ends)  hold    0.006 ns (0 ends)  slew 1  capacitance 0  fanout 0

against -0.037 ns (8 ends) and skew 0.528 ns before the change.

ECO chain
---------

The ECO, skew and repair stages of commit f8a89c6 then ran on this layout (``make`` of ``8_eco.gds``). The first
functional repair closed to -0.001 ns (one endpoint) on the extraction, revision 1.2's skew stage padded 40 drivers
to bring the skew from 0.480 to 0.46 ns, which took setup to -0.063 ns at 16 trim loop endpoints, and the two later
functional repairs each claimed +0.002 ns by swapping the inputs of the same two instances::

    eco: 7_5_skew  func  slow  setup   -0.063 ns (16 ends)  hold    0.148 ns (0 ends)
    [INFO RSZ-0043] Swapped pins on 2 instances.
    eco: repaired  func  slow  setup    0.002 ns (0 ends)  hold    0.164 ns (0 ends)
    eco: 0 cells added, 2 moved or resized, 5 nets to route (0 had wires)
    eco: 8_eco     func  slow  setup   -0.052 ns (16 ends)  hold    0.148 ns (0 ends)

The release's ECO step reroutes the nets whose pins were added, removed or moved. A pin swap changes none of those,
so the swapped nets kept their wires on the old pins, and the extraction read the miss again after each round.
Three changes followed, all in revision 1.3's files (commits 179b598 and 7a803ec):

- ``flow/r1_3/eco.tcl`` runs the release's ECO step with ``-skip_pin_swap`` on every repair;
- it repairs setup to 0.02 ns instead of 0, since a repair that closed on its estimate read -0.001 ns once
  rerouted and extracted;
- revision 1.3's skew stage pads only leaves more than 0.48 ns ahead of the latest (the routed skew was 0.480 ns,
  so the stage had nothing to mend against the 0.5 ns limit).

The chain run again from the same ``6_final`` with these changes::

    eco: repaired  func  slow  setup    0.037 ns (0 ends)  hold    0.208 ns (0 ends)
    eco: 13 cells added, 0 moved or resized, 25 nets to route (12 had wires)
    eco: 7_eco     func  slow  setup    0.048 ns (0 ends)  hold    0.148 ns (0 ends)
    clock skew: ck_data 3842 leaves, 1.977 to 2.458 ns, skew 0.480, floor 1.978 ns
    clock skew: 1 buffers, 1.978 to 2.458 ns, skew 0.480 before routing
    eco: 8_eco     func  slow  setup    0.048 ns (0 ends)  hold    0.148 ns (0 ends)
    eco: 8_eco     func  fast  setup    0.893 ns (0 ends)  hold    0.009 ns (0 ends)
    eco: 8_eco     shift slow  setup   19.799 ns (0 ends)  hold    0.222 ns (0 ends)
    eco: 8_eco     shift fast  setup   25.733 ns (0 ends)  hold    0.076 ns (0 ends)

The functional hold at the fast corner is the thinnest figure. Each functional repair's own timing read it as
0.065 ns without a change where the extraction read 0.009 ns, so the repair left it there. Sign-off and the
project's checks were not run on this build; the release run r20 builds the layout again from commit 7a803ec.
