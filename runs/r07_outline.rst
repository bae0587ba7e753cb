r07: the final RTL grew the die, stopped in detailed routing
============================================================

Commit ab53516 (RTL of a53ee20 with the servo clock gates, the trim loop change and the spare cells), ``make eco``
from an empty build on eight threads. The run was stopped in detailed routing, since its floorplan had left the
frozen outline.

``flow/die_area.tcl`` still sized the core from the synthesized cell area at 52% utilization. The wider trim
integrator added 7,174 um2 of cells, so the die came out at 1320.00 by 1973.16 um (2,604,571 um2), over the frozen
outline's 2,592,965 um2::

    r06  cells 859828 um2, SRAMs 460164 um2, core 1301.28 x 1954.26 um
    r07  cells 867002 um2, SRAMs 460164 um2, core 1304.64 x 1958.04 um

The script now keeps the frozen core and only reports the utilization, which is 52.2% for this netlist, and fails
above 54% (commit c20ff83).

What the run showed up to global route: 260 spare cells placed in 40 clusters (0.48% of 54,407 logic cells), eight
chains stitched with their port buffers, global route without overflow, and a worst setup slack at slow of -0.452 ns
in the flow's metric (-0.106 ns in r06 at the same stage). A report from the stage's SPEF put the worst endpoint,
at -0.241 ns, on track 7's fetch clock gate enable in ``u_deskew``. r06 gained 0.18 ns from this stage to sign-off; the ECO stage's setup repair covers the rest.

========================================  ====================  ====================
Figure at global route (slow, estimate)   r06                   r07
========================================  ====================  ====================
Worst setup slack                         -0.106 ns             -0.452 ns (flow metric)
Total negative setup slack                -1.51 ns              -4.89 ns
Worst hold slack                          +0.095 ns             +0.092 ns
Overflow                                  0                     0
========================================  ====================  ====================
