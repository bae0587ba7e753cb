r11: revision 1.2 outline, placement density judged at global route
==================================================================

Commit c627b6b's configuration (``flow/r1_2/config.mk``) in the development build, revision 1.1's synthesis read
into ``build/r1_2``, through global route on seven threads, twice side by side: placement density 0.66 (A, the
configuration's value) and 0.62 (B, release 1.0's). Both share the floorplan.

The die script chose the largest core of whole sites and rows whose die is 1.5 times as tall as wide within
2,200,000 um2, and the column came out with the channel and gap of the floorplan derivation in :doc:`../doc/spec`::

    die area: core 2490 sites x 476 rows = 1195.20 x 1799.28 um, die 1210.56 x 1814.40 um = 2196440 um2
    die area: cells 867163 um2, SRAMs 460164 um2, utilization 0.617
    macros: column at x 48.00 um, channel 59.59 um, gap 6.67 um, top at 1361.69 um

A first floorplan put the channel at 55.81 um and the gap at 2.89 um: the environment's whole number made the
rounding of the column arithmetic an integer division. ``flow/r1_2/macros.tcl`` converts both settings to floating
point, and revision 1.2's floorplan check compares the spaces with the rounded settings.

Global placement reported a minimum feasible density of 0.61 for both (0.49 in release 1.0). A at 0.66 kept the
regions a little more even and left the shorter wires and the better slack at global route, so 0.66 is revision
1.2's density. Neither run overflowed, and both kept Metal2 under 66% of its reduced capacity.

=====================================  ======================  ======================
Figure (slow corner, func)             A: density 0.66         B: density 0.62
=====================================  ======================  ======================
Setup slack after placement (ideal)    +0.139 ns               +0.165 ns
Setup slack after the tree's repair    +0.057 ns               +0.064 ns
Setup at global route (flow, 0.05 ns   -0.134 ns / -4.9 ns     -0.226 ns / -5.5 ns
margin): worst / total
Hold after global route's repair       +0.100 ns               +0.100 ns
Global route overflow                  0                       0
Wire length at global route            3,556,195 um            3,585,139 um
Metal2 / Metal3 usage                  63.8% / 45.8%           65.3% / 47.1%
Placed density, north band             0.593                   0.604
Placed density, tracks 0 to 7          0.506 to 0.622          0.538 to 0.591
Placed density, channels; strip        0.231 to 0.323; 0.101   0.283 to 0.351; 0.116
=====================================  ======================  ======================

Release 1.0 read -0.115 ns worst and -4.9 ns total at the same stage and margin (r08, r10), and reached +0.378 ns at
sign-off after its ECO stage. Detailed routing was started on A only.
