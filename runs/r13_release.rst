r13: make signoff of the three layouts from a clean checkout; revision 1.2 missed the ck_data skew
=================================================================================================

Commit c627b6b, ``make signoff`` in a clean clone with an empty ``build/``: release 1.0's flow on eight threads and
revision 1.2's on seven side by side, the 1.1 ECO on release 1.0's database, then the sign-off run and the project's
checks of each layout. It took 160 minutes. Three sign-off runs at once used up the machine's 47 GB towards the end
(r12's sign-off, run beside them, was stopped by the kernel), so 16 GB of swap were added to the machine during the
run, and ``make signoff`` was changed afterwards to run at most two at once.

Release 1.0 and revision 1.1 came out as in r10: their DEF comparison passed (``7_eco.def: OK``, ``8_r1_1.def:
OK``), so every figure of theirs equals r10's. Sign-off gave SIGNOFF PASS for ``dtp`` (28 checks), ``dtp_r1_1``
(29) and ``dtp_r1_2`` (28), and every project check passed on 1.0 and 1.1.

On revision 1.2 every project check passed but the clock report. The bench runs on the final netlist, scan shift
through the eight chains (637 to 1,705 flip-flops, as in 1.0), four-state, latency (7 and 19+5), reset timing
(6,570 of 6,600 reset pins timed without exception in func, 8 entry points, 22 tied), SRAM input hold and the floorplan check passed.
The clock report read::

    ck_data  ck_data  gated           690    2.028    2.529
    ck_data  ck_data  sram (gated)     16    2.276    2.625
    ck_data  ck_data  bank-gated     3130    2.180    2.593
    ck_data  ck_data  insertion delay 2.625 (limit 2.7), skew 0.597 (limit 0.5) FAIL

Skew is the latest late arrival less the earliest early one, with the 5% derates, so a tree of 2.5 ns spreads by
about 0.24 ns on the derates alone. The balance of the clock tree step aims every leaf at the latest leaf of the
three clocks, which the smaller die's ck_servo and pclk trees put at 2.52 ns against 2.45 ns in release 1.0, and it
pads in steps of one buffer (0.1 ns), which left the earliest ck_data leaves where they were in 1.0. After routing,
the SRAM clock pins of tracks 6 and 7 arrived 0.09 ns later than the estimate. Sign-off's own clock check, which
judges the registers on port paths, passed.

The fix is a stage of revision 1.2's own on the routed database (``flow/r1_2/clock_skew.tcl``): it measures the
ck_data leaves on the extraction, puts a buffer in front of every group of leaves that arrives earlier than 0.46 ns
before the latest, routes the new nets, and hands the result to the release's ECO repairs again. It is run r14.

Release 1.2's placed density by region after routing (the floorplan check on ``7_eco``) came out as the
specification's derivation expected, 0.613 over the core::

    strip             7862        51823    0.152   0.40
    channel0-3    7167-9869       22224  0.322-0.444 0.55
    track0-7     65288-82633 121891-124660 0.536-0.674 0.75
    north           351975       531501    0.662   0.75
    total          1019960      1663959    0.613
