r23: strict antenna check of releases 1.0 and 1.2, and antenna diodes at the SRAMs (development)
=================================================================================================

Sign-off's antenna check reads the router's ``check_antennas``, which sees neither the metal nor the gates inside
an SRAM. The strict antenna check (``tests/antenna/strict_antenna.py``, ``doc/verification.rst``) runs the kit's
antenna deck with a diffusion counted only on the layers whose metal joins it to the gate, on the GDS with the
SRAMs' own layout. This run measured release 1.0's and revision 1.2's layouts with it, before and after a diode
stage at the SRAMs (``flow/antenna_diodes.tcl``).

Build: an empty build folder (a new machine), commits 892a316 and 8f8efff, release 1.0's flow on eight threads
and revision 1.2's on seven side by side. In those commits the diode stage stood inside the releases' ECO chains:
release 1.0's shift repair wrote ``7_2_shift.odb`` and the stage wrote ``7_eco.odb`` from it; revision 1.2's
wrote ``7_7_shift.odb`` and ``8_eco.odb``. The databases before the stage are the released layouts:
``7_2_shift.def`` has r10's sum of release 1.0's ``7_eco.def`` (``adcc2d45...``) and revision 1.2's
``7_7_shift.def`` has r15's sum of its ``8_eco.def`` (``6ecaf3a7...``). Commit 804a401 then moved the stage beside
the releases, on their final databases (``make antenna-1.0-diodes``, ``antenna-1.2-diodes``), since its first
result still failed the strict check. A second version of the stage (the next commit) moves the routing guides of
the nets into SRAM inputs to Metal3 and below; it ran by hand on the same input databases (``7_8_low`` and ``8_8_low``), not
through the make targets. The sign-off run of the first version's release 1.0 layout was stopped, and no staged
layout was signed off.

The diode stage
---------------

A diode (``sg13g2_antennanp``) goes beside each SRAM input and each cell input that an SRAM output drives,
unless an antenna cell or the tie cell of a constant input lies within 25 um of the pin. The diodes are legalized
alone (20 by 10 um, and twice and four times that for those that find no room), every other cell stays, and the
nets that gained a diode are routed again. From the stage logs (``7_3_diodes.log``, ``8_0_diodes.log``)::

    1.0: 1440 SRAM inputs and 128 loads of SRAM outputs; 1021 served already, 547 diodes added
    1.0: farthest diode 32.89 um from its pin, 7 farther than 25 um; 537 nets to route
    1.2: 1440 SRAM inputs and 128 loads of SRAM outputs; 1029 served already, 539 diodes added
    1.2: farthest diode 35.73 um from its pin, 14 farther than 25 um; 530 nets to route

In release 1.0 the 547 diodes sit at 304 inputs that logic drives, 115 constant inputs whose tie cell is more
than 25 um away and 128 loads of the SRAMs' read data (1.2: 302, 109 and 128). The first placement within 20 by
10 um found no room for two diodes in release 1.0 (``DPL-0036``); the retry within 40 by 20 um placed them. The
detailed router ended with 0 violations in both layouts (13.5 minutes for release 1.0), and ``check_antennas``
found none.

Timing on the flow's extraction (the ECO report steps), functional mode:

======================  =======================  ========================  =======================  ========================
Figure                  1.0 released (r10)       1.0 with the diodes       1.2 released (r15)       1.2 with the diodes
======================  =======================  ========================  =======================  ========================
Setup, slow / fast      +0.379 / +1.761 ns       +0.378 / +1.757 ns        +0.539 / +1.750 ns       +0.539 / +1.751 ns
Hold, slow / fast       +0.154 / +0.030 ns       +0.050 / +0.014 ns        +0.240 / +0.042 ns       +0.230 / +0.056 ns
Shift hold, fast        +0.079 ns                +0.078 ns                 +0.081 ns                +0.074 ns
Slew misses             0                        0                         0                        1 (slow)
======================  =======================  ========================  =======================  ========================

The released columns are the sign-off figures of r10 and r15. Release 1.0's functional hold at slow fell by
0.104 ns with the diodes; the path was not read, and the rerouted nets include the SRAMs' clock pins.

The strict antenna check
------------------------

Each run took about 25 minutes with three threads. ``tests/antenna/locate.tcl`` named the cell under each gate::

    release 1.0 (7_2_shift.gds, the released layout):
      (232.475, 1380.610) g_track[7].u_track/u_deskew/u_sram/u_macro: Ant.b_Metal3, ratio 269.0
      (998.045, 1635.720) place15756 sg13g2_buf_1: Ant.b_Metal3, ratio 200.5
    release 1.0 with the diodes (7_eco.gds of commit 8f8efff):
      (283.475, 825.832) g_track[4].u_track/u_deskew/u_sram/u_macro: Ant.b_Metal3, ratio 240.9
      (998.045, 1635.720) place15756 sg13g2_buf_1: Ant.b_Metal3, ratio 200.5

Each SRAM gate is a pair of markers 1.8 um apart; each line above stands for its pair. The check names the cell,
not the pin: the SRAM's gates need not lie in the order of its pins. In the released layout the gate of track 7's
SRAM lies nearest ``B_ADDR[2]``'s pin in x, and a measurement of this layout outside the project named track 7's
``B_ADDR[7]`` at 270 on Metal3; at the Metal3 step its ratio adds 0.9 from Metal1, 84.3 from Metal2 and 183.8
from Metal3, with no diffusion joined below Metal4. With the diodes that gate passes, and a gate of track 4's SRAM
fails, 0.1 um in x from ``A_ADDR[2]``'s pin: 0.9 from Metal1, 82.4 from Metal2 and 157.6 from Metal3. In
``7_eco.def`` of that commit ``A_ADDR[2]``'s net leaves the pin on Metal2, runs 4.3 um east on Metal3 and climbs
to Metal4, and its diode, 10 um from the pin, is joined to that Metal4 segment from a Metal3 stub. The pin's
Metal3 fragment then holds only a few um of routed wire, so, if the gate is that pin's, almost all of the 157.6 is
the SRAM's own Metal3 behind the pin, which the macro's LEF does not state (it gives a partial metal area on
Metal2 alone, 82.4 of the ratio). Such an input is then safe only if Metal3 or a lower layer joins a diffusion to
the pin. The stage places the diode beside the pin but leaves the route to the router, which here joined it from
Metal4. This reading of one net has not been checked on the others.

The buffer ``place15756`` at 200.5 (196.6 of it from Metal3) is the same in both layouts and was not changed.

Revision 1.2::

    release 1.2 (7_7_shift.gds, the released layout):
      (256.445, 1274.102) g_track[7].u_track/u_deskew/u_sram/u_macro: Ant.b_Metal3, ratio 236.3
      (957.725, 1677.285) place15290 sg13g2_buf_1: Ant.b_Metal4, ratio 200.7
    release 1.2 with the diodes (8_eco.gds of commit 8f8efff):
      (957.725, 1677.285) place15290 sg13g2_buf_1: Ant.b_Metal4, ratio 200.7

The SRAM gate lies nearest ``B_ADDR[5]``'s pin of track 7 (net ``net18253``), which the measurement outside the
project also named, at 237; at the Metal3 step its ratio adds 0.9 from Metal1, 68.3 from Metal2 and 167.1 from
Metal3. With the diodes no SRAM gate fails in revision 1.2; the buffer at 200.7 is the same
in both layouts. The two buffers over 200 (``place15756`` in release 1.0, ``place15290`` in 1.2) fail the deck's
limit by under 0.4%, and the stage does not touch them, since an SRAM neither drives them nor is driven by them.

Second version: the SRAM inputs' guides on Metal3 and below
-----------------------------------------------------------

With ``DIODE_LOW_LAYERS="Metal4:Metal2 Metal5:Metal3"`` the stage moves each global routing guide of the rerouted
nets into SRAM inputs from Metal4 to Metal2 and from Metal5 to Metal3 (the same directions) before detailed
routing, so that a pin, its diode and its driver are joined by Metal3 at the latest. On release 1.0
(``7_8_low.log``)::

    diodes: 1440 SRAM inputs and 128 loads of SRAM outputs; 1021 served already, 547 diodes added
    diodes: 776 guides of 409 nets into SRAM inputs moved to lower layers

The detailed router ended with 0 violations after 10.4 minutes on eight threads and ``check_antennas`` found
none. ECO reports on its extraction: functional setup +0.376 / +1.756 ns and hold +0.097 / +0.031 ns (slow /
fast), shift setup +19.732 ns and hold +0.259 / +0.078 ns, no slew, capacitance or fanout miss. The strict check
(six threads, 16 minutes)::

    release 1.0, second version (7_8_low.gds):
      (998.045, 1635.720) place15756 sg13g2_buf_1: Ant.b_Metal3, ratio 200.5

No SRAM gate fails; the buffer of the released layout is left, as before. In ``7_8_low.def`` 381 of the 409
nets into SRAM inputs that gained a diode stay on Metal3 and below; the detailed router took the other 28 onto
Metal4 or Metal5 in places, and the strict check passes them too.

On revision 1.2 (``8_8_low.log``; the session ended with an error on a line after the outputs were written, since
the script's comments were edited while it ran)::

    diodes: 1440 SRAM inputs and 128 loads of SRAM outputs; 1029 served already, 539 diodes added
    diodes: 945 guides of 402 nets into SRAM inputs moved to lower layers

The detailed router ended with 0 violations. Functional ECO report: setup +0.539 / +1.749 ns, hold +0.239 /
+0.045 ns (slow / fast), and one slew miss at slow, track 3's SRAM ``A_ADDR[1]`` at 0.87 ns against the macro's
0.60 ns (0.71 ns with the first version). The shift report was not run.
The strict check (eight threads, 19 minutes)::

    revision 1.2, second version (8_8_low.gds):
      (957.725, 1677.285) place15290 sg13g2_buf_1: Ant.b_Metal4, ratio 200.7

No SRAM gate fails; the buffer of the released layout is left.
