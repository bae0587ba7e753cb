r01: trial synthesis at each TAPS
=================================

The full RTL of commit 8ce6026 was synthesized with the flow's synthesis step (``make synth`` settings:
hierarchical, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) once for each interpolator length, with the top
parameter set through ``VERILOG_TOP_PARAMS``. Logic cells are counted in ``1_2_yosys.v`` as signoff counts them,
buffers, delay cells and ties aside. The eight SRAMs are not counted.

=====  ==========  ===========  ==========
TAPS   All cells   Logic cells  Flip-flops
=====  ==========  ===========  ==========
3      57,719      54,834       6,452
4      64,431      60,922       6,724
5      72,053      67,962       7,004
6      72,535      68,446       7,220
=====  ==========  ===========  ==========

Every length lies above the estimate of 32,000 logic cells, and 3 comes nearest, so ``TAPS`` is 3. The eight tracks
hold about 70% of the cells (4,000 at TAPS 3 each, from a synthesis of one track). The rest is the servo side (two
channels of about 1,500, the model with its dividers at about 4,900) and the register file with the configuration
shadows. The count at TAPS 3 is 1.71 times the estimate and 0.57 times the size limit of 96,000. The outline is
sized from this synthesis.

Nothing failed. Why the counts at TAPS 5 and 6 differ by only 500 cells was not looked into.
