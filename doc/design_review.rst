Data timing predictor: design review
====================================

The plan was reviewed against the requirements by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or run that covers it with its state.
Bench runs are named as in :doc:`verification`. Findings S1 to S4 come from a second review of the plan, R13 to R16
from the review of revision 1.2's smaller outline, R17 to R20 from that of revision 1.3's speed grade, and R21
from that of revision 1.4's servo channel change.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, state
   * - R1
     - With only "window not yet written" as a stall, an increment of 1.02 and an offset of 118 let the window
       reach the write pointer after about 5,700 cycles, so samples are interpolated before their prediction exists
       and every track ends at the same lag.
     - high
     - An output is released only when the window's newest sample lies at or behind ``W - OFF``.
     - bench ``increments``: 1.02 and 1.25 with eight offsets, lag and output rate checked. Passes on RTL and
       netlists (r03).
   * - R2
     - Two divisions in series on the feedforward path take 42 to 60 ck_servo cycles against 40.
     - high
     - No division on the feedforward path: the increment is ``RATE`` times the burst interval, offsets come by
       multiplication, and the dividers serve only ``pos_data``. The spec gives each stage its cycle count.
     - ``make latency-check``: 19 ck_servo and 5 ck_data cycles on RTL and on the final netlist of r03.
   * - R3
     - ``retune_req`` clears the receiver's select copy, so after about half the restarts no bank loads and the
       tracks run on reset increments.
     - high
     - After each ck_data reset the receiver loads the bank that the synchronized select names, once it has
       settled, whatever its value.
     - bench ``restart``: even and odd select counts at release. Passes (r03).
   * - R4
     - A release before the model uses the new data-rate constant loads a bank with the old increment, and the
       tracks overrun until the next frame.
     - medium
     - A commit makes the model republish from its last fit, and ``STATUS.PUBLISHED`` tells the controller when.
     - bench ``restart``: releases one ck_servo cycle after ``PUBLISHED``. Passes (r03).
   * - R5
     - A back-to-back APB write after a commit lands while a destination loads its shadow, which takes old, new or
       mixed bits. The load at reset release reads pclk registers with no synchronizer.
     - high
     - Staging registers, a committed copy frozen until every destination acknowledges, further commits held, and a
       load at reset release only on an answered request.
     - bench ``apb`` and ``resets``; signoff crossings. All pass (r03).
   * - R6
     - ``retune_req`` clears a ck_data status snapshot and its toggle in mid-transfer, so pclk reads zeros, two
       captures or none.
     - medium
     - Snapshot and toggle are reset by ``por_n`` only; pclk discards ck_data snapshots while that domain is in
       reset; error flags are sticky in pclk.
     - bench ``resets``: ``retune_req`` in 32 cycles around a status transfer. Passes (r03).
   * - R7
     - Counting the root gate as a sink makes the ck_data skew limit fail by construction.
     - medium
     - Insertion delay and skew are measured from the port to leaf clock pins; the raw-clock flip-flops sit on a
       branch delayed to match.
     - ``make clock-report`` at slow and fast: met at the clock tree and at global route (r04).
   * - R8
     - ``por_n`` under an asynchronous bound reaches nearly every reset pin in ``shift`` through the test bypass, so
       recovery has no latency and removal is unchecked there.
     - high
     - In ``shift`` ``por_n`` is a tester input on the test clock with input delays and no exception. The
       asynchronous bound stands in ``func`` only, where it reaches only synchronizer flip-flops.
     - signoff slack in both modes at three corners: recovery and removal met (r03). ``make reset-report``:
       6,450 of 6,452 reset pins timed in shift, the other two tied to their level (r04).
   * - R9
     - The SRAM has no conflict handling, and an unclamped offset beyond the usable depth makes every restart
       overrun.
     - medium
     - Usable lag range 16 to 480, offsets clamped to 16 to 448 with a status bit, overrun at 480, and an assertion
       that the ports never address one word in a cycle.
     - bench ``offsets``: each bound plus and minus four samples; assertion in every run. Passes (r03).
   * - R10
     - An offset change applied one phase step at a time takes twelve ck_data cycles against six.
     - medium
     - Superseded by S1: an offset change moves no read position. The increment reaches the phase five cycles
       after the bank toggle.
     - bench ``offsets``: the largest offset change; ``make latency-check``, 5 ck_data cycles. Passes (r03).
   * - R11
     - ABC's buffers would double the synthesized cell count.
     - low
     - Logic cells are counted without buffers and ties, ``TAPS`` is chosen from that count, and the outline is
       sized from the synthesis at the chosen ``TAPS``.
     - synthesis counts at TAPS 3 to 6 (r01); signoff size, 54,800 logic cells (r03). Passes.
   * - R12
     - SRAM input hold at real clock slews is about 1.0 ns at the slow corner, more than first stated.
     - low
     - Figures corrected in the plan and spec.
     - ``make sram-hold`` on the routed database of r03, placement parasitics: worst 0.144 ns at the slow and
       0.070 ns at the fast corner. Met.
   * - S1
     - A locked track whose offset changes from 130 to 133 moves back three samples and repeats three symbols, then
       skips them when the offset returns; each refetch adds lag that never drains at an increment of 1.0.
     - high
     - A new offset acts only through the release rule. The read position is set from the offset only at an
       overrun restart.
     - bench ``offsets``: steps of three samples on running tracks, no output repeated or skipped. Passes (r03).
   * - S2
     - A ck_data restart answered by a commit copies half-written staging registers into use.
     - high
     - A request is answered by resending the committed copy. Only a ``COMMIT`` write copies staging.
     - bench ``apb``: staging written without a commit across a restart. Passes (r03).
   * - S3
     - After ``por_n`` the receiver's first load takes the mailbox's reset contents as a prediction and ``det_valid``
       rises.
     - high
     - Each bank has a valid bit, cleared by ``por_n`` and set only by a fit. A track counts a bank as loaded only
       if it was valid.
     - bench ``resets``: ADC traffic before the first servo frame keeps ``det_valid`` low. Passes (r03).
   * - S4
     - ``retune_req`` just before a status snapshot loads lets it capture a mix of cleared and live bits, and an
       asynchronously closed root gate can pass a short pulse.
     - medium
     - The root gate closes through a two-flop synchronizer on the raw ck_data. The snapshot's toggle flips one
       cycle after the load, from a pending flip-flop that ``retune_req`` clears.
     - bench ``resets``: ``retune_req`` in 32 cycles around a status transfer. Passes (r03). The metastable
       case itself is not simulated.
   * - R13
     - At a first proposed die of 2,100,000 um2 the column of release 1.0 leaves a north band of 301 um, which the
       ck_servo and pclk logic (about 40% of the flip-flops) would fill to 74 to 95% of its rows.
     - high
     - The die limit is 2,200,000 um2. Each region's cell area is counted from the synthesized hierarchy, and the
       channels, gaps and north band are sized from it (:doc:`spec`, Revision 1.2 floorplan). The north band is
       445 um tall and expected at a density of 0.62, so the servo side keeps its place.
     - ``flow/r1_2/region_areas.tcl`` on the floorplan database; the placed density of each region in revision
       1.2's floorplan check, 0.59 in the north band and 0.51 to 0.62 in the track bands after placement (r11),
       0.66 and 0.54 to 0.68 on the final layout (r14, r15), against 0.62 and 0.66 to 0.68 expected. Met.
   * - R14
     - Counting the channels and the input strip as free rows understates the density of the rows east and north
       of the column.
     - medium
     - Revision 1.2 has its own placement density and configuration (``flow/r1_2/config.mk``), and every idea is
       judged at global placement and global route before detailed routing.
     - r11: densities 0.66 and 0.62 side by side, no overflow at global route in either, setup -0.134 ns at 0.66
       against -0.226 ns at 0.62 in the flow's estimate with 0.05 ns margin. Density 0.66 chosen.
   * - R15
     - An edit to a release 1.0 flow file rebuilds 1.0 and the 1.1 ECO, and a changed number can move every SRAM
       of release 1.0 without any check noticing, since 1.1's frozen check compares with the rebuilt database.
     - high
     - Release 1.0's flow files stay unchanged, and revision 1.2 has its own configuration, outline and column
       scripts. ``make signoff`` compares the final DEF of 1.0 and 1.1 with the sha256 sums of run r10, and
       since release 1.2 that of 1.2 with run r15's.
     - ``make def-check``, seen to fail on a DEF with one coordinate changed (``def_changed``); it passed for both
       DEF in r13 and r15. The diff of release 1.0's flow files against 1a34f46 is empty at r15's commit.
   * - R16
     - A core of 1759.68 um is 465.52 rows, and rounding up to whole rows put the die over the limit then proposed.
     - low
     - The core is a whole number of rows and sites, chosen so that the die stays within the limit after rounding.
     - The die script and revision 1.2's floorplan check: 2,490 sites by 476 rows, die 2,196,440 um2, ratio 1.499
       (r11); sign-off's goal ``die_area_um2``, passed in r13, r14 and r15.
   * - R17
     - The SRAM read was budgeted from the Liberty table's smallest clock slew and load. At a real slew and load,
       with the derates and the scan capture flop's setup, about 0.15 ns is left at 160 MHz, and in release 1.2's
       tree the SRAM clock pins of tracks 6 and 7 arrive last (2.625 ns) while some capture flops arrive at
       2.165 ns, which fails.
     - high
     - Each SRAM's ``A_CLK`` and ``B_CLK`` are taken off the tree builder's macro tree and hung on the branch of
       their 16 capture flops right after the balance and ahead of repair, on the net of that branch and behind the
       buffer (none, ``sg13g2_buf_16`` or ``sg13g2_buf_8``) whose lead over the earliest of them comes nearest
       0.04 ns (``flow/r1_3/sram_clock.tcl``).
     - r17: after the tree every track's ``B_CLK`` leads its capture flops by 0.011 to 0.171 ns, read slack
       0.318 to 0.507 ns at the slow corner (estimated wires). r18: revision 1.2's skew stage padded the SRAM clock
       pins, which the lead had made ck_data's earliest leaves, and ``B_CLK`` of four tracks then lagged by up to
       0.076 ns. r19: the step picks the net and buffer whose lead comes nearest 0.04 ns, and the skew stage leaves
       the SRAM pins alone. r20 (release 1.3): leads 0.007 to 0.057 ns at slow and 0.007 to 0.029 ns at fast, read
       slack 0.317 to 0.417 ns, ck_data skew 0.455 ns, ``make sram-read-1.3`` passes at both corners; the same in
       r21, one uninterrupted release run. Met.
   * - R18
     - The trim loop (7 of 8) and the feedforward data side (5 of 6) were counted at one release a cycle. At an
       increment of 1.5 some cycles have no release, so they reach 8 and 6, and an added stage would take them to
       9 and 7, which a check at 1.0 alone would not show.
     - medium
     - No stage is added. ``make latency-check`` measures both latencies at increments of 1.0, 1.5 and 0x1F000
       on RTL and netlists, with the feedforward bound end to end.
     - ``make latency-check``: 7, 8 and 8 cycles for the trim loop and 19 ck_servo plus 5 or 6 ck_data cycles
       on release 1.0's RTL and on the final netlists of releases 1.0, 1.1 and 1.2 (r15's layouts), and on the RTL
       at 6.25 ns and on revision 1.3's final netlist at 6250 ps (r18, r20, r21: 7, 8 and 8; feedforward 405.8 to
       417.1 ns end to end against 837.5 ns); it fails with an added trim loop stage (``latency_trim_stage``,
       9 > 8 at 1.5). Met.
   * - R19
     - ``[frozen]`` with ``outline``, ``pins`` and ``pin_order`` does not hold the supply straps on TopMetal1,
       so a 1.3 grid that moves a strap would pass and not drop in.
     - low
     - The frozen table of ``signoff/dtp_r1_3.toml`` also keeps the TopMetal1 layer against release 1.2's final
       database.
     - Sign-off's frozen check of ``dtp_r1_3`` passed on the routed development layout of r18 and in release runs
       r20 and r21 (outline, pins, pin order and TopMetal1 against release 1.2's final database of the same build). Met.
   * - R20
     - Eight copies of the load strobe inside ``u_mailbox`` with the same input, clock and reset would be merged
       back into one ``pred_load``.
     - low
     - A copy, if one is needed, stands inside each ``dtp_track``, and the synthesized netlist is checked for the
       count.
     - r17: the fan-out from ``u_mailbox/pred_load`` failed by 0.990 ns after the tree but closed in the tree's
       repair (no failing endpoint after it and at global route), so the RTL keeps one strobe and the netlist
       holds no copy.
   * - R21
     - A stripe 65,536 + d samples after the previous stripe of its burst, with d at most ``GAP_MAX``, passed the
       16-bit gap comparison of releases 1.0 to 1.3 as a gap of d, so a tape that stops inside a burst and
       restarts gives a frame of stripes from two passes, fitted without a framing error.
     - high
     - Revision 1.4 flags a decided sample whose time equals the last stripe's while a burst is open, and ORs
       the flag into the gap error (``eco/r1_4/rtl.patch``), with the same rule in the model. Releases 1.0 to 1.3
       keep the fault.
     - bench ``servo`` of revision 1.4's copy: gaps of 65,600 and 65,536 samples at ``GAP_MAX`` 200 give
       ``FRAMING`` and no fit, one of 65,535 at ``GAP_MAX`` 0xFFFF a fit. The first two fail on revision 1.3's RTL
       (``servo_lap_unmended``). r22 (revision 1.4, a functional ECO of
       release 1.3's layout): SIGNOFF PASS with 30 checks, equivalence with 1.4's synthesis proved, the servo run
       passes on the final netlist. Met for revision 1.4; releases 1.0 to 1.3 keep the fault.
