r06: closure of the setup, slew and port buffer misses at their causes
=======================================================================

Commit 6f6c898 (the flow changes below on the RTL of 8fe92e1), ``make eco`` from an empty build on eight threads,
then ``signoff run signoff/dtp.toml -j 6`` on the ECO stage's layout without the RTL-level checks (output
``signoff_r06``). The run decided the flow of the release run; its RTL is the one before the last two changes.

Setup at slow in func
---------------------

r05 missed by 0.060 ns at one endpoint, from track 7's read position fraction through the coefficient lookup to
``u_interp/g_tap[0].coefficient_q[2]``. The same path read +0.310 ns on the flow's own extraction and +0.691 ns at
global route, so no repair ever worked on it. Sign-off extracts with 20 ohm vias and 22 ohm contacts and times the
slow corner with 12% more wire capacitance (``C_UNIT 1.12``) and the fast one with 12% less, where the flow estimated
nominal wires with 2 ohm vias at both corners::

    2.322  position_fraction_q[12]/CLK (sg13g2_sdfrbpq_1)
    3.061  .../Q    fanout 7, 0.090 pF, slew 0.576
    8.256  u_interp/_3294_/Y (sg13g2_nor3_1)   0.054 pF, slew 1.073
    8.826  g_tap[0].coefficient_q[2]/D         slack -0.060

Track 7 alone missed because its interpolator was placed about 490 um west of its position register (median
x 543 against 1030 um), where the other tracks keep the two 250 to 400 um apart, so its lookup nets are the longest.
The fix is in ``flow/parasitics.tcl``: every session estimates wires at sign-off's corners, with the scaled
capacitance per corner and sign-off's via resistances. The ECO stage extracts as sign-off does, and its slack
equalled sign-off's to the picosecond.

SRAM address slew
-----------------

The five pins over 0.595 ns were driven by a hold delay cell (``sg13g2_dlygate4sd3_1``) placed at the address
register, 84 fF of wire from the SRAM pin. The pin had 1.096 ns of hold slack at slow, so the delay was not the
problem but its weak drive on the long wire was. The global route repair estimated 0.572 ns, the flow's extraction
0.650 and sign-off 0.718. With the corner estimates and ``SLEW_MARGIN = 15``, ``CAP_MARGIN = 10`` the global route
repair buffered those nets (20 slew violations found, 19 buffers) and the SRAM input hold stayed met.

Port buffers
------------

The stock flow buffers the ports in global placement, when the RTL still leaves ``scan_in`` unread and ties
``scan_out`` low, so none of the sixteen scan ports got a buffer (r03 showed some only through hold buffers).
``flow/scan_stitch.tcl`` now puts an ``sg13g2_buf_1`` on each scan port before it stitches the chains.

Results
-------

=======================================  ==========================  ==========================
Figure                                   r05 (392e773)               r06 (6f6c898)
=======================================  ==========================  ==========================
Setup, func, slow / typical / fast       -0.060 / +1.433 / +1.754    +0.075 / +1.446 / +1.758
Hold, func, slow / typical / fast        +0.144 / +0.068 / +0.005    +0.167 / +0.139 / +0.028
Setup, shift, slow                       +19.061                     +19.373
Hold, shift, slow / typical / fast       +0.166 / +0.078 / +0.018    +0.236 / +0.158 / +0.081
Slew misses                              5 (0.718 ns worst)          0
Ports without a buffer                   10                          0
DRC markers                              0                           0
Power on the workload                    67.6 mW                     65.5 mW
Static IR drop                           0.14%                       0.14%
=======================================  ==========================  ==========================

The ECO stage (``flow/eco.tcl``) found nothing to repair in func but one hold buffer, and nine hold buffers in shift
at fast; its lines::

    eco: 6_final   func  slow  setup    0.075 ns (0 ends)  hold    0.143 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 6_final   func  fast  setup    1.761 ns (0 ends)  hold    0.024 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 7_eco     func  fast  setup    1.758 ns (0 ends)  hold    0.028 ns (0 ends)  slew 0  capacitance 0  fanout 0

Sign-off gave 21 checks passed, DRC and LVS among them. Slack and electrical failed only on the three rows of the
pending list, under which nothing failed any more, and goals had no bench figure since the bench was not run; the
rows were removed. The worst setup path at slow is now in track 7's interpolator output stage (+0.075 ns), and
track 7's coefficient paths read +0.436 ns at worst. Not run here: the RTL-level checks, the project's own checks and the spare cells,
which came after this run's commit.
