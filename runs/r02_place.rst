r02: first placement of the full design
=======================================

Commit 8fe92e1, ``make place``, eight threads. The die was sized by ``flow/die_area.tcl`` from the synthesis at
TAPS 3 (r01): 1,328,108 um2 of cells, scan flip-flops and SRAMs at 52% of the core gives a core of 1301.3 by
1954.3 um inside a die of 1316.6 by 1969.4 um. The SRAM column, the pins and the grid were placed by the project's
scripts, scan flip-flops were swapped in at the floorplan and stitched into eight chains after global placement.

Global placement ended at an overflow of 0.193 (``GPL-0101``). Repair after placement inserted 1,380 buffers for
218 fanout violations, and utilization rose to 54% (``Design area 1371300 um^2 54% utilization``).

Timing was read with ``flow/report_timing.tcl`` on ``3_place.odb`` at slow_1p08V_125C with placement parasitics,
ideal clocks, the 5% derates and the specification's uncertainties.

=========  ======  ===================  ===========================================================
Mode       Clock   Worst setup (ns)     Worst path
=========  ======  ===================  ===========================================================
func       ck_data  +0.037              ``u_deskew/write_count[1]`` to ``u_trim/step[3]`` (release)
func       ck_servo +9.435
func       pclk     +2.275
shift      test     +19.325
=========  ======  ===================  ===========================================================

TNS is 0 in both modes. The worst hold slack, -0.446 ns, lies on the SRAMs' write data pins, as planned: the flow
repairs hold after the clock tree. ``make ci-place`` passed (no unconstrained endpoint, no unmatched constraint,
macros legal, supplies connected, floorplan and scan targets met, chains of 616 and 617 flip-flops on ck_data, 1,705
on ck_servo and 1,049 on pclk), and ``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, sdc, constrained
and exceptions in both modes.

The ck_servo chain is 2.8 times as long as a ck_data chain, since the plan gives ck_servo one chain. Placed timing
is within the 5% target of every period in both modes, so no RTL change followed.
