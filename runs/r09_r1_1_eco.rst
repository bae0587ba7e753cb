r09: revision 1.1, metal-only ECO on release 1.0's layout
========================================================

Commit 4e2c701's ECO stage (``make eco-r1_1``) on the routed database of run r08 (``7_eco.odb`` of commit
c20ff83, the release 1.0 layout), then ``signoff run signoff/dtp_r1_1.toml -j 6`` and ``make own-checks-1.1`` on
the result, in the working build. The stage and its checks are the same in the release run r10, which rebuilds
both revisions from a clean checkout.

Cones
-----

``eco/cone_diff.py`` simulated every register's next value and every module output of release 1.0's synthesized
netlist and of the patched RTL's, on 12,288 random vectors in three densities::

    cone-diff: dtp_cfg_rx$dtp.u_cfg_data: register shadow[0] reset DFF_PN1 -> DFF_PN0     (and bits 1 to 7)
    cone-diff: dtp_regs$dtp.u_regs: register cfg_data_data[0] reset DFF_PN1 -> DFF_PN0     (and bits 1 to 7)
    cone-diff: dtp_regs$dtp.u_regs: register track_enable_q[0] reset DFF_PN1 -> DFF_PN0    (and bits 1 to 7)
    cone-diff: dtp_regs$dtp.u_regs: register prdata[0] differs on 2818 of 12288 vectors, where net paddr[0]=0,
        ..., net paddr[11]=0, net pwrite=0; release gives 2818 ones there, patched 0
    cone-diff: dtp_regs$dtp.u_regs: register prdata[1] differs on 2818 of 12288 vectors, where ... pwrite=0;
        release gives 0 ones there, patched 2818
    cone-diff: 26 differences in 263 modules

Nothing else differs: no next-state function of the 24 registers, no module output and no other ``prdata`` bit.

How each change was made
------------------------

The kit has no flop with a set, so a register that resets to 1 is a reset-to-0 flop holding the inverted bit,
with inverters at its D and Q. Turning the reset value to 0 means holding the true bit.

- ``track_enable_q`` (staging, pclk): D moves from the inverter that it shares with ``RATE`` and ``BURST_LEN``
  bits to that inverter's input net (bits 2 to 6). For bits 0, 1 and 7 that net already drives 8 loads, the
  fanout limit, and every other copy of the pwdata bit lies 140 to 620 um away, so a spare inverter restores the
  bit from the shared inverter's output. The read multiplexer gate, built for the inverted bit, gets it from a
  spare inverter on Q (8 spares).
- ``cfg_data_data`` (committed copy, pclk): D is the staging flop's Q and Q reaches the ck_data copy through two
  inverters, so it holds the true bit without any change.
- ``shadow`` (ck_data copy): its output inverter now puts the inverted bit on the long wire to each track, and a
  spare inverter next to the track's enable gate restores it (8 spares).
- ``prdata[0]``: D = read value AND NOT(page AND word), with the page decode (``paddr[11:8]`` and ``paddr[1:0]``
  zero) and the word decode (``paddr[7:2]`` zero) taken from existing nets: spare NAND2, NAND2 and inverter.
- ``prdata[1]``: D = read value OR (page AND word AND NOT ``pwrite``): the same NAND2, two spare NOR2s and an
  inverter.

Each new load goes on a copy of its signal below the fanout limit and never on a port's own net.

Nets and spares
---------------

25 spares were taken, nearest first: ``spare_inv_30``, 31, 36, 37, 42 to 45, 59 to 63 and 70 to 77,
``spare_nand2_74`` and 75, ``spare_nor2_37`` and 38; 235 stay free (59 inverters, 78 NAND2, 38 NOR2, 40 buffers,
20 flops). 71 nets were routed again, 46 of which had wires: the rewired data nets, 25 new nets named
``eco_r1_1_*`` and the tie nets that lost a spare input. From the stage's log::

    eco: u_regs/track_enable_q\[2\]$_DFF_PN1_/D u_regs/_0144_ -> net1279
    eco: spare spare_inv_74 (sg13g2_inv_2) taken, 215.0 um from its cells
    eco: g_track\[3\].u_track/_767_/B data_cfg\[3\] -> eco_r1_1_enable_3
    eco: spare_nand2_75/A spare_hi_37 -> u_regs/net14221
    eco: u_regs/prdata\[1\]$_DFF_PN0_/D u_regs/_0065_ -> eco_r1_1_prdata1
    eco: 71 nets to route (46 had wires)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco: 8_r1_1    func  slow  setup    0.379 ns (0 ends)  hold    0.154 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 8_r1_1    func  fast  setup    1.761 ns (0 ends)  hold    0.030 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 8_r1_1    shift fast  setup   25.658 ns (0 ends)  hold    0.079 ns (0 ends)  slew 0  capacitance 0  fanout 0

Two earlier versions of the stage were stopped. Moving every staging D onto the shared inverter's input net put
9 loads on three pwdata nets and on the page decode net (four fanout misses in the stage's report). Taking the
nearest copy with room instead gave branches of up to 620 um, and two of them broke the antenna ratio (308 and 314
against 200, on Metal3); ``repair_antennas -jumper_only`` after detailed routing left both, and no diode may be
added.

Results
-------

Sign-off of both layouts, side by side (``eco/compare_signoff.py`` on the two ``report.json`` files; slew,
capacitance and fanout are the electrical check, with no miss in either)::

    ====================================  ===================  ===================
    Figure                                1.0 (r08)            1.1 (r09)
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
    Verdict                               PASS                 FAIL
    ====================================  ===================  ===================

The frozen check passed on all eight items against release 1.0's database (base layers with fill, placement,
clock tree, pins, pin order, outline, and TopMetal1 and TopVia1 unchanged): 0 cells added, removed, resized or
moved, 215 nets rerouted (the router also moved wires of neighbouring nets on Metal1 to Metal5). Equivalence with
the patched RTL's synthesis, the RTL comparison, gate-level simulation with the patched bench, DRC (0 markers),
LVS and every timing check passed. The verdict was FAIL for one item: this run had no ``--record``, and
``runs/signoff.csv`` had no row for ``dtp_r1_1`` yet, so the record check could not compare. The release run
records the rows. Logic cells are sign-off's count of the synthesized netlist (buffers, ties and SRAMs aside), not
of the layout, so the 28 more in 1.1 come from the synthesis of the patched RTL and none from the spares: the
shadow register of ``u_cfg_data`` lost its 16 D and Q inverters with its reset value of 0, and ``u_regs`` has 44
more gates (the new ``ID`` and the reset values of ``TRACK_ENABLE`` and its committed copy). Counted with the same
rule in Yosys, both netlists give 54,409 and 54,437. The two layouts hold the same 66,219 placed cells, and the
ECO's 25 spares in use had no output net in 1.0.

The routed picture of 1.1 does not differ visibly from release 1.0's at the README's size. The changed wires
alone, in red, are in ``doc/images/dtp_r1_1_changes.png``.

Project's checks on the 1.1 layout (``make own-checks-1.1``): the restart run from seeds 1, 2 and 3, ``resets``,
``crossings`` and ``apb`` pass on the final netlist with the patched bench; all eight scan chains shift in order
(637 to 1,705 flops, as in 1.0); the four-state check and the latency check pass (trim loop 7 ck_data cycles,
feedforward 19 ck_servo and 5 ck_data); the clock report passes; the reset report times 6,570 of 6,600 reset pins
without exception in func at three corners, none failing; SRAM input hold is +0.154 ns slow and +0.030 ns fast.
The floorplan check failed in this run only because it looked for a floorplan database next to the ECO's; run
with release 1.0's floorplan (as ``make own-checks-1.1`` now does) it met every target with 25 spares in use.
