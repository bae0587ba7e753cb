Data timing predictor: verification
===================================

The top-level testbench ``dtp_tb`` (``tb/dtp_tb.sv``) instantiates ``dtp`` with its default parameters and compares
every output with a bit-exact reference model written from :doc:`spec` and :doc:`interface`. The model is
``model/dtp_model.py``. ``model/gen_cases.py`` uses it to write one vector file per run into ``tests/cases``, with the
stimulus, the configuration writes and the expected results. The testbench reads its file with ``$readmemh`` and
holds no model of its own.

Reference model
---------------

A track is modelled as the sequence of outputs that it releases. With the trim loop open and a constant increment,
output ``m`` is the interpolation at ``m x INC`` of the samples taken since the track's reset, whatever the cycle in
which it leaves, so the testbench compares each track's ``det_data`` bytes on ``det_valid`` in order and counts them
when the stream has drained. The count follows from the release rule with the final offset. With the loop closed the
model applies the phase law of the trim loop to a stream of one sample a cycle from the track's start, including the
cycles in which a release waits for the lag. Every closed-loop stream is fixed by its seed and kept whatever its
outcome. For a stream within the working range of :doc:`spec` the generator stops with an error if the loop leaves
the two lock points next to its start, has not settled within a quarter sample over its last 500 outputs, or
restarts its integral. A track that is meant to overrun is compared up to shortly before the overrun.

The servo side is modelled sample by sample: matched filter, stripe detection, burst framing, pairing of the two
channels' frames, the fit, position and velocity, and the republish of the last fit on each commit. It gives the
expected ``pos_data`` of every fit, the increment and offsets of every bank, and the sticky ``STATUS`` bits. The
interpolator coefficients are computed from the Lagrange rule and the generator stops if they differ from those of
``model/gen_coef.py``.

Testbench
---------

ck_data runs at ``+period_ns`` (7.142 ns unless given) and at twice that period for 70 MHz. ck_servo (20 ns) and pclk
(25 ns) start at random phases. Inputs change at the falling edge of their clock and outputs are sampled there too.
The APB3 master issues back-to-back transfers, so a setup phase directly follows the previous access phase.

The phases of the ck_data stops and restarts and the length of the junk phase before the first reset are drawn
from ``+seed`` (1 unless given), which every run prints first. The expected outputs do not depend on them. Every
restart and every reset starts the tracks from sample 0, and the bank and configuration that they load are the same
at every phase, so one vector file serves every seed. Junk data, the clock phases at time 0 and the strobe gaps
come from the simulator's ``$urandom`` and do not follow the seed.

Every run starts with ``por_n`` asserted after the clocks have run for about 100 ns. Each reset stage and clock gate
then holds a defined value, so the reset reaches every flip-flop as an edge, also from a random initial state.

The checks are made in every cycle:

* each ``det_valid`` beat against the expected byte of its track, no output beyond the expected count, and
  ``det_data`` unchanged while ``det_valid`` is low;
* each ``pos_valid`` against the expected ``pos_data``, and ``pos_data`` unchanged between pulses;
* ``det_valid``, ``det_data``, ``pos_valid``, ``pos_data``, ``pready`` and ``prdata`` at 0 while their domain is in
  reset;
* ``pready``, ``pslverr`` and ``prdata`` unchanged except at the end of a setup phase or of a held access phase.

``STATUS``, ``FIT_COUNT``, ``POSITION`` and ``TRACK_LAG_k`` are read and compared at the points that each run
defines. At an increment of 1.0 the lag must equal its expected value, otherwise it may be one sample lower or higher,
because the snapshot is taken in any cycle and not only at a release.

An access in the first cycle after a reset ends is timed from the release sequence of :doc:`spec`. The first ADC
sample is registered at the seventh ck_data edge after the reset input ends, the first servo strobe at the fourth
ck_servo edge and the first APB setup phase at the fourth pclk edge. Junk is offered to each port until then. A
watchdog ends a run after 2 ms of simulated time. A run passes when it prints ``BENCH PASS`` as its last line.

Runs
----

The times are wall-clock times of the RTL simulation on one thread at ``TAPS`` = 3, 2.7 s for all eight runs.

.. list-table::
   :header-rows: 1
   :widths: 14 72 8

   * - Run
     - Checks
     - Time (s)
   * - ``+test=workload``
     - Eight tracks at an increment of exactly 1.0 with a sample in every cycle for 2,600 cycles, while three more
       fits move the position. Outputs, ``TRACK_LAG_k`` equal to the offset, ``pos_data``, ``FIT_COUNT``,
       ``POSITION`` and ``STATUS``. Prints ``FIGURE samples_per_cycle`` over the steady window, which must be 8.0,
       and ``FIGURE steady_from_ns`` and ``steady_to_ns`` for the power window.
     - 0.1
   * - ``+test=restart``
     - Twenty stops of ck_data, ten restarted at 70 and ten at 140 MHz in an order drawn from the seed, with
       frames on ck_servo throughout (see Restart).
     - 2.0
   * - ``+test=resets``
     - ``por_n`` for 100 ns from a random state, alone in mid-traffic, and together with ``retune_req``, each
       followed by an APB transfer, a servo strobe and an ADC sample in the first cycle after the reset, with no
       output before the first frame. A long ``retune_req`` with ``DATA_RESET`` read and a commit that does not wait
       for ck_data. ``retune_req`` of 100 ns at 30 points across a commit and at 32 ck_data cycles around the status
       transfer of track 7's overrun, each followed by a stream from sample 0. ``retune_req`` ignored in test mode.
       ``OVERRUN`` only for track 7, and its clear. The ``por_n`` alone lands while ck_servo applies a commit, and
       ``BUSY`` must fall after every ``por_n``.
     - 2.1
   * - ``+test=increments``
     - Increments 1.02 and 1.25 with eight different offsets, from frames of 7,469 samples from A to C, so that the
       burst sum (0x3A5A) sets bits 12 and 13. Outputs, output rate within 0.5 % of 8/``INC``, and
       ``TRACK_LAG_k`` within one sample of the offset.
     - 0.3
   * - ``+test=offsets``
     - Raw offsets 12, 16, 20, 444, 448, 452 and beyond both ends through the tilt term, with ``OFF_CLAMP`` for the
       clamped tracks. Offsets 16 and 448 swapped and steps of three samples on running tracks, with no output
       repeated or skipped and the lag kept as the release rule gives. A stream at an increment of ``0x1FFFF``.
     - 0.1
   * - ``+test=apb``
     - Reset values, every bit of every configuration register, reads directly after writes, read-only registers,
       holes and misaligned addresses. ``VEL_K`` and ``TRACK_ENABLE`` written, committed and written again at once,
       at swept phases and at 140 and 70 MHz, with the destinations holding the committed value. A half-written
       staging set across a restart, a held ``COMMIT``, ``PUBLISHED`` and ``BUSY``, and sticky bits cleared one at
       a time.
     - 0.3
   * - ``+test=servo``
     - Frames with noise, both pulse signs and strobe gaps, a gap one sample over ``GAP_MAX`` and one at it, a
       channel that delivers two frames before the other, a burst length of 0, pulses at the threshold, a
       saturated velocity, and offsets and the increment clamped at the top. ``pos_data`` and ``STATUS`` after each
       step. Revision 1.4's copy adds gaps around 65,536 samples (Revision 1.4).
     - 0.3
   * - ``+test=trim``
     - Four streams of 3,000 to 4,000 samples at an increment of 1.0, each with its own gains for every track.
       Gain pairs at the corners of the damped range (``KP`` 64 to 255) from start phases up to half a sample
       either way, and one loop driven by a slip pattern until its track overruns, with ``OVERRUN`` for that track
       only. Then, each from sample 0 after a retune, symbol periods off by the whole increment pull-in range
       (``Kd KP / 2^22``) in both directions, loops outside the range (underdamped or unstable gains, twice the
       increment pull-in), seven of which slip and one restarts its integral, and loops driven to both clamps of
       the correction.
     - 0.9
   * - ``+test=crossings``
     - Both resets together for 100 ns from a random state. ``retune_req`` of 100 ns at 30 points across a bank
       select toggle, each followed by a ``COMMIT`` write in the first pclk cycle and a stream from sample 0 that
       must use the new bank. ``por_n`` of 100 ns at 72 points across a commit, every third together with
       ``retune_req``, with an APB write offered and withdrawn during each.
     - 5.1

Restart
-------

A restart follows the retune sequence of :doc:`integration`. ``retune_req`` rises at a random time and ck_data stops
0 to 4 cycles and 0 to 7 ns later, after a whole cycle. While it is stopped, ``RATE`` for the new rate is committed,
``STATUS.PUBLISHED`` and ``DATA_RESET`` are read, and at least one frame pair is fitted. ck_data then restarts at the
new rate at a random phase, in most restarts 1 to 6 cycles before ``retune_req`` falls and otherwise up to 20 ns
after it. ``retune_req`` falls at least two ck_servo cycles after ``PUBLISHED`` is read. The first ADC sample comes
in the first cycle after the tracks leave reset, and the stream of 1,100 samples gives the model's outputs at
increments 1.75 (140 MHz) and 1.0 (70 MHz).

Each restart prints the phases of the last ck_data edge before the stop and of the first after it against ck_servo,
the frames sent and fitted since the previous stop, and the outputs checked and the errors of its stream. Frames are
counted at samples 100 to 582 of a frame pair, where no fit is in flight, and the fit count must equal the frame
count at every stop. The run also needs releases with even and odd bank select counts and fails at 50,000 ck_data
cycles or more.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Seed
     - ck_data cycles
     - Frames sent, fitted
     - Fitted while stopped
     - Restarts at 140, 70 MHz
     - Outputs checked
     - Result
   * - 1 to 5
     - 27,103 to 27,125
     - 32, 32
     - 20
     - 10, 10
     - 130,310
     - pass
   * - 6, random initial state
     - 27,138
     - 32, 32
     - 20
     - 10, 10
     - 130,310
     - pass
   * - 7, ``+period_ns=7.5``
     - 26,911
     - 32, 32
     - 20
     - 10, 10
     - 130,310
     - pass
   * - 1, final netlist of r05
     - 27,103
     - 32, 32
     - 20
     - 10, 10
     - 130,310
     - pass

Over seeds 1 to 5 the stop phases spread from 0.10 to 19.55 ns and the restart phases from 0.01 to 19.89 ns of the
ck_servo period. The RTL runs were made with ``obj_dir/Vdtp_tb +test=restart +seed=N``, the random initial state
with ``+verilator+rand+reset+2 +verilator+seed+6`` on a build with ``--x-initial unique``, and the netlist run with
``python3 tests/bench/bench_netlist.py build/checks/dtp_final_r05.v +test=restart+seed=1``.

Reset tests
-----------

Both resets are 100 ns long in every test below, the minimum of :doc:`integration`, unless the test needs a long
one. Junk is offered to every port while its domain is in reset, so a port that accepts a transfer in reset shifts
the sample numbering or the filter history and fails the next comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Requirement
     - Test
     - Run
   * - ``por_n`` alone in mid-traffic
     - after a commit that ck_servo is applying, with servo frames and ADC samples; 72 times across a commit with a
       stream, servo strobes and an APB write
     - ``resets``, ``crossings``
   * - ``retune_req`` alone in mid-traffic
     - at 32 points of a stream with track 7 overrunning and frames running; at every restart
     - ``resets``, ``restart``
   * - APB and data access in the first cycle after ``por_n``
     - APB write in the first pclk setup phase, servo sample 0 and ADC sample 0 in their first cycles, after every
       ``por_n`` (73 in ``crossings``)
     - ``resets``, ``crossings``
   * - APB and data access in the first cycle after ``retune_req``
     - ADC sample 0 in the first cycle after every retune; a ``COMMIT`` write in the first pclk cycle
     - ``resets``, ``restart``, ``crossings``
   * - Minimum length, alone
     - ``por_n`` alone (48 of the sweep), ``retune_req`` alone (every retune but the long one)
     - ``resets``, ``crossings``
   * - Minimum length, together
     - 24 of the ``por_n`` sweep, one in mid-traffic, and the first reset from a random state
     - ``resets``, ``crossings``
   * - From a random start state
     - ``por_n`` alone (``resets``) and together with ``retune_req`` (``crossings``) after junk on every port
     - ``resets``, ``crossings``
   * - In each cycle of ``dtp_cfg_rx``
     - ``retune_req`` at 30 points 5 ns apart after a ``COMMIT``; ``por_n`` at 72 points 6.1 ns apart across a
       commit to both destinations
     - ``resets``, ``crossings``
   * - In each cycle of ``dtp_status_tx``
     - ``retune_req`` at 32 ck_data cycles around the snapshot that carries an overrun; the snapshots run without a
       break, so the ``por_n`` sweep meets every cycle of both senders
     - ``resets``, ``crossings``
   * - In each cycle of the mailbox
     - ``retune_req`` from 40 ns before a bank select toggle to 76 ns after, 4 ns apart; ``por_n`` across the
       republish that each commit of the sweep causes
     - ``crossings``
   * - No port accepts a transfer in reset
     - ADC samples and servo strobes offered in every reset; an APB write held during ``por_n``, with ``pready``
       low and ``OFFSET_BASE`` at its reset value after it; a ``COMMIT`` during a long retune that does not wait
       for ck_data
     - all three

The steps of each sweep are shorter than the ck_data period, so each cycle of a transfer is met at least once. The
``por_n`` sweep with ``retune_req`` is 18.3 ns apart, which meets each ck_servo and pclk cycle but not each ck_data
cycle.

Building and running
--------------------

The vectors are regenerated with ``python3 model/gen_cases.py``. The testbench is built from the repository root
with the kit's cell and SRAM models, for example::

    verilator --binary --timing -Wno-fatal --top-module dtp_tb -Irtl +define+FUNCTIONAL \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
      $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      rtl/*.sv tb/dtp_tb.sv

and each run is started from the repository root, for example ``obj_dir/Vdtp_tb +test=restart +seed=3``.
Verilator stops at the first ``$error`` unless ``+verilator+error+limit+1000`` is given, and the run then prints
no verdict. A random initial state needs ``--x-initial unique`` in the build and ``+verilator+rand+reset+2`` in the
run.
From a random initial state, with junk on every port before the first reset, ``resets``, ``crossings`` and
``restart`` pass on the RTL for seeds 1 to 3 (``+seed=N +verilator+rand+reset+2 +verilator+seed+N``).

``tests/bench/bench_netlist.py`` builds the same testbench on a netlist, with cell models that Yosys writes from the
typical Liberty, ``tests/scan/sg13g2_slgcp_1.v`` and the kit's SRAM model, and runs the given runs, for example::

    python3 tests/bench/bench_netlist.py build/checks/dtp_final.v +test=restart+seed=2 +test=crossings \
      --work build/checks/bench --threads 3

It exits with 1 when a run fails and with 2 when the build fails or a run ends without a verdict.

Project checks
--------------

Three checks cover what neither the testbench nor sign-off looks at. Each is a script with a testbench of its own
under ``tests/`` and a make target that takes the netlist to check as a variable. A script exits with 1 when the
design fails and with 2 when the check cannot run, for example for a missing netlist, tool, chain report line or
simulation verdict.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Check
     - What it proves
     - How it fails
   * - ``make scan-check`` (``SCAN_NETLIST``, ``SCAN_CHAINS``)
     - Every chain traced in the netlist from ``scan_out`` back to ``scan_in`` holds the flops of the flow's chain
       report in the reported order. In the shift mode each chain then delivers its own pseudo-random pattern at
       ``scan_out`` after exactly its reported length, with no bit lost, repeated or taken from another chain.
     - A broken, shortened or lengthened chain, chains crossed, or flops stitched in another order than the report
       gives.
   * - ``make x-check`` (``XCHECK_NETLIST``, the RTL when empty)
     - From the assertion of ``por_n`` on, ``det_valid``, ``pos_valid``, ``pready``, ``pslverr`` and, in the
       functional mode, ``scan_out`` are never X or Z for longer than 1 ps, through configuration, servo frames,
       ADC traffic, a ``retune_req`` and a second ``por_n`` in mid-traffic.
     - Each unknown output is printed with its time. A run that shows no ``det_valid``, ``pos_valid`` or
       ``pslverr`` fails as well, and so does one in which any track gives no ``det_valid``, or the servo side no
       ``pos_valid``, after the second ``por_n``.
   * - ``make latency-check`` (``LATENCY_NETLIST``, the RTL when empty, and ``LATENCY_PERIOD_PS``, 7142 when
       empty)
     - At increments of 1.0, 1.5 and 0x1F000, the trim loop latency is at most 8 ck_data cycles, and the
       feedforward latency from the reference ck_servo edge to the phase of every track is at most 40 ck_servo
       periods plus 6 ck_data periods. Every count equals the design's.
     - A latency above its bound or a count other than the design's at any increment, outputs that follow no
       phase law with a delay of 4 to 12 cycles, or measurements that no single split into servo and data cycles
       explains.

Until the flow writes a netlist with scan, ``make scan-check`` writes one from the placed database
(``SCAN_ODB``). It is simulated in Verilator with cell models that Yosys writes from the typical Liberty, a model of
``sg13g2_slgcp_1``, which Liberty does not describe, and the kit's SRAM model. The 25 MHz tester clock drives all
three clock ports with ``test_mode`` and ``scan_en`` at 1, and ``por_n`` is pulsed once while it runs. Icarus
reproduces flops behind a clock tree poorly, so the shift is not simulated there.

The four-state check runs in Icarus from the all-X start, with the kit's cell and SRAM models. The clocks run with
``por_n`` high for about 100 ns before it asserts for at least 100 ns, and every input is driven from time 0.

The kit's flip-flop models switch ``Q`` in the clock's own time step, so in a zero-delay netlist a flop deep in the
clock tree can take the value that a flop early in the tree has just launched. On release 1.0's final netlist of run
r15 that made the four-state run diverge from the RTL: the second ``pos_valid`` came 1.28 us later than on the RTL,
none came after the second ``por_n`` (nor in a run 16 us longer), and the run counted 16,621 ``det_valid`` beats
against the RTL's 21,121. The same netlist and testbench in Verilator, with cell models written by Yosys from the
Liberty, followed the RTL (fits at 11.25, 19.65 and 39.59 us). The check therefore simulates a copy of a netlist in
which each flip-flop's ``Q`` net is driven by a continuous assignment 10 ps after the flop
(``tests/xcheck/xcheck.py``; it stops if the ``Q`` pins it reads differ from those in the netlist). With it, release
1.0's final netlist gives the RTL's 21,121 beats and 571 per track after the second ``por_n``, and revision 1.1's
and 1.2's final netlists of r15 give 21,375 and 594 per track; the RTL runs unchanged.

Both latencies are measured at the ports, so the same testbench runs on the RTL and on netlists, at increments of
1.0, 1.5 and 0x1F000 (1.9375, just under the largest increment). The AC intervals are near 500 samples, since
``RATE`` reaches 0x1F000 only from a burst sum of 992. A release adds the step that stands at its edge, so an update
that finds no release in its cycle waits for the next one. Every cycle releases at 1.0. At 1.5 every third cycle
has no release, and at 0x1F000 every other one, except where the read position advances by one sample, once in 16
outputs.

For the trim loop, eight closed loops run at each increment, with gains inside the damped band and streams of
symbols one increment apart. Each stream starts with 4 to 39 quiet samples, which place ``j0``, the first output
with a correction. The stream is chosen so that the phase laws with delays of 4 to 12 cycles give different
outputs, and the track's outputs and release cycles must match exactly one of them. The first output ``f`` that
differs from the open loop's is the first whose read position includes a correction, so the count runs from the
release of ``j0`` (E1) to that of output ``f - 1`` (E8), over the cycles in which the track actually releases.
Every output reaches ``det_valid`` two cycles after its release, so both releases are seen at the ports. The
release 7 cycles after E1 is the first that can add the correction of ``j0``, so the design gives 7 where the track
releases in that cycle and 8 where it does not. Above 1.0 the streams of the even tracks place ``j0`` where it does
not, and those of the odd tracks where it does, so that an added stage in the loop shows 9 on the odd tracks.

For the feedforward latency, each fit steps the increment with open loops, between 1.0 and 1.066, 1.5 and 1.599,
and 0x1F000 and 1.821. Each pair runs 14 fits at ck_data periods of ``LATENCY_PERIOD_PS`` and twice it (7.142 and
14.284 ns by default), whose edges never meet a ck_servo edge. For each step and track, the script finds the last
output released with the old increment by matching the outputs with the open-loop law. Its release edge is the
update. The reference is the ck_servo edge that registers the sample of the later channel's last stripe of burst
D, and the end-to-end time runs from the reference to the update. The bank select toggle is not seen at the ports,
so the script tries every servo count ``N``. For each step, the update and the release before it bound the ck_data
edge after the toggle from which the new increment stands for a release. Over the steps of all runs, only the true
``N`` leaves a single edge for each track, and the split is also printed for each increment pair alone. The
fifth ck_data edge after the toggle is the first whose release can add the new increment, so the design's data
side count of a step is 5 where that edge releases and 6 where it does not.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Design's count, at an increment of
     - 1.0
     - 1.5
     - 0x1F000
   * - Trim loop, ck_data cycles
     - 7
     - 7 or 8
     - 7 or 8
   * - Feedforward servo side, ck_servo cycles
     - 19
     - 19
     - 19
   * - Feedforward data side, ck_data cycles
     - 5
     - 5 or 6
     - 5 or 6

The check fails on a trim loop count above 8 and on an end-to-end time above 40 ck_servo periods plus 6 ck_data
periods at any increment. It also fails on any count other than the design's for its track or step, and when the
worst count at an increment differs from the table's (7, 8 and 8 for the trim loop, 5, 6 and 6 on the data side),
so the runs must show the wait for a release.

Strict antenna check
--------------------

Sign-off's antenna check reads the router's own check on the routed wires, which sees neither the metal nor the
gates inside an SRAM, and the kit's antenna deck counts every diffusion on a net as protection on every layer, even
where only a higher metal joins it to the gate. ``tests/antenna/strict_antenna.py`` runs a copy of the kit's deck,
written at run time into the check's work folder, in which a diffusion (a driver, a tie cell or a diode) protects a
gate only on the layers whose metal joins them, and holds the cumulative ratio of metal area over gate area against
the deck's limit without a diode (200), with the SRAMs' own metal and gates in the GDS. It prints each failing gate
with the first layer on which it fails and its ratio there, and exits with 1 on any marker and with 2 when the deck
cannot run or its report lacks a section. ``make antenna-1.0``, ``antenna-1.1`` and ``antenna-1.2`` run it on the
final GDS of each layout as part of their own checks, with 4 threads. It failed on the layouts before the antenna
stage (run r23), and the stage (``flow/antenna_diodes.tcl``) is now the last step of release 1.0's and revision
1.2's chains (run r24). ``tests/antenna/locate.tcl`` names the cell
under each failing gate, and for an SRAM its input pins nearest the gate.

``make antenna-cases``, part of CI, writes three small layouts at run time (``tests/antenna/make_case.py``): one
gate of 0.065 um2 under a Metal1 plate of 20 um2, with no diffusion on its net (``plate``), with a diode that only
Metal2 joins to the plate (``high_diode``) and with a diode on the plate's own Metal1 (``low_diode``). The first two
must fail on Metal1 with a ratio of 307.7 and the third must pass; the kit's own deck passes ``high_diode``.

Checks seen to fail
-------------------

Each check that the project writes has been run on one bad input, made from the repository and the final layout
(``6_final.odb``, ``6_final.spef`` and ``3_place.odb`` or ``3_3_place_gp.odb``), and must fail on it.
``tests/negative/run.sh`` rebuilds every input under ``build/negative`` and runs the check through its own make
target, from a folder that links the repository so that the logs and work folders of the check stay there. A case
passes only when the target exits non-zero and the check prints its expected line, and a check that cannot run
counts as a miss. The script exits with 1 on any miss. It is run by hand as ``make negative-checks`` or
``tests/negative/run.sh [case ...]``, took 22 minutes with 3 threads (``NEGATIVE_THREADS``) and is not part
of CI. The netlist cases use the netlist written from ``6_final.odb``, and the layout cases pass the database by its
path with ``REPORT_SPEF`` set to ``6_final.spef``. The floorplan and CI cases copy the databases into their folder and
name them to make with ``-o``, so that no flow step runs and none can write to the layout.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Check
     - Bad input (case)
     - What the check printed
   * - ``make scan-check``
     - The SCD nets of the 4th and 11th flops of chain 0 exchanged (``scan_swap``)
     - ``scan-check: FAIL: chain 0: 630 flops in the netlist, 637 in the report, first difference at position 3``
   * - ``make x-check``
     - ``RESET_B`` of the ``pready`` flop of ``u_regs`` tied to 1 (``xcheck_reset``)
     - ``x-check: FAIL on .../dtp.v: 1 unknown control outputs from 106.001 ns`` (``pready=x``)
   * - ``make x-check``
     - ``RESET_B`` of track 7's ``out_valid`` flop tied to 0, so that the track never raises ``det_valid``
       (``xcheck_silent``)
     - ``x-check: FAIL on .../dtp.v: after the second por_n, no det_valid on track 7``
   * - ``make latency-check``
     - The RTL with one ck_data register stage between ``u_mailbox`` and the tracks (``latency_one_stage``)
     - ``latency-check: FAIL on .../dtp.sv: data side 6 cycles at 1.0 where the design gives 5 (112 of 112 steps)``,
       and 7 cycles where the design gives 5 at 1.5 and 0x1F000
   * - ``make latency-check``
     - The same with two stages (``latency_two_stages``)
     - ``latency-check: FAIL on .../dtp.sv: data side 7 cycles at 1.0 where the design gives 5 (112 of 112 steps)``,
       and 8 cycles at 1.5 and 0x1F000, with the end-to-end time inside its bound
   * - ``make latency-check``
     - The RTL with one ck_data register stage between each track's interpolator and its trim loop
       (``latency_trim_stage``)
     - ``latency-check: FAIL on .../dtp.sv: trim loop 9 > 8 at 1.5 (tracks 1 3 5 7)``, the same at 0x1F000, and
       8 cycles at 1.0 where the design gives 7
   * - ``make clock-report``
     - ``sg13g2_dlygate4sd3_1`` inserted ahead of the clock pin of ``read_data_q[9]`` in track 0 (``clock_skew``)
     - ``ck_data ck_data insertion delay 2.912 (limit 2.7), skew 0.913 (limit 0.5) FAIL`` at the slow corner
   * - ``make clock-report``
     - The functional SDC with a clock slew limit of 0.05 ns on ck_data
       (``set_max_transition 0.05 -clock_path``, ``clock_slew``)
     - ``ck_data: 7160 clock tree pins, worst slew 0.245, 3759 over the limit of 0.050`` at the slow corner, then
       ``clock report: FAIL, 1 limits missed``
   * - ``make reset-report``
     - The functional SDC without the ``set_max_delay`` of ``por_n`` and ``retune_req`` (``reset_max_delay``)
     - ``reset: fail u_ctrl/u_data_por_sync/meta_q$_DFF_PN0_/RESET_B: no set_max_delay from por_n or retune_req``
       for each of the 4 ck_data synchronizer flops, in the functional mode at every corner
   * - ``make reset-report``
     - The functional SDC without the input delay of ``por_n`` and ``retune_req`` (``reset_input_delay``)
     - ``reset: fail u_ctrl/u_data_por_sync/meta_q$_DFF_PN0_/RESET_B: no set_input_delay on por_n`` for every
       synchronizer flop, in the functional mode at every corner
   * - ``make sram-hold``
     - ``sg13g2_dlygate4sd3_1`` inserted ahead of ``A_CLK`` of the SRAM of track 1 (``sram_clock``)
     - ``sram hold: slow dtp_func.sdc, 288 inputs timed, worst -0.505 ns at ...u_macro/A_DIN[13]``, then
       ``sram hold: negative slack``
   * - ``make check-floorplan``
     - The SRAM of track 3 moved 20 um east in ``3_place.odb`` (``floorplan_sram``)
     - ``miss: SRAM of track 3 is 60.32 um from the west core edge, not 40``
   * - ``make ci-place``
     - ``test_mode`` misspelt ``test_mod`` in the functional SDC's ``set_case_analysis`` (``ci_sdc_object``)
     - ``build/flow/logs/ihp-sg13g2/dtp/base/ci_func.log:[WARNING STA-0366] port 'test_mod' not found.``
   * - ``make ci-place``
     - The functional SDC without the input delay of ``por_n`` and ``retune_req`` (``ci_input_delay``)
     - ``Warning: There are 2 input ports missing set_input_delay.`` (``por_n``, ``retune_req``), then
       ``ci: check_setup``
   * - ``make def-check``
     - Release 1.0's ``7_eco.def`` with one placement coordinate changed by one digit (``def_changed``)
     - ``build/flow/results/ihp-sg13g2/dtp/base/7_eco.def: FAILED``
   * - ``make def-check``
     - Revision 1.4's ``8_r1_4.def`` with one placement coordinate changed by one digit, against r22's sum
       (``def_changed_r1_4``)
     - ``build/r1_4/flow/results/ihp-sg13g2/dtp/base/8_r1_4.def: FAILED``
   * - ``make antenna-cases``
     - A gate under a Metal1 plate of 20 um2 with no diffusion on its net (``plate``), and with a diode that only
       Metal2 joins (``high_diode``), both written at run time; run in CI
     - ``antenna: gate at (0.500, 0.250) um: Ant.b_Metal1, ratio 307.7 (and 6 later layers)`` for each, exit 1;
       the case with a diode on the plate's Metal1 passes, and the kit's own deck, run by hand, passes ``high_diode``
   * - ``tests/antenna/strict_antenna.py``, as ``make antenna-1.0`` runs it
     - Release 1.0's layout before the antenna stage, not a made input: r23's build streamed it from
       ``7_2_shift.def``, whose sum is r10's of ``7_eco.def``
     - ``antenna: gate at (232.475, 1380.610) um: Ant.b_Metal3, ratio 269.0 (and 4 later layers)`` (track 7's SRAM)
       and ``antenna: gate at (998.045, 1635.720) um: Ant.b_Metal3, ratio 200.5``, 4 gates, exit 1 (r23)
   * - bench ``servo`` of revision 1.4
     - Revision 1.4's copy with ``eco/r1_4/rtl.patch`` reversed, simulated as RTL (``servo_lap_unmended``)
     - ``second stripe 65600 samples after the first, GAP_MAX 200: FRAMING 0 after the second stripe, expected
       1``, then ``BENCH FAIL``

Every case fails as expected. The cases ``def_changed_r1_4`` and ``servo_lap_unmended`` were run on their own
(``tests/negative/run.sh CASE``) on the build of run r22, and the other rows come from the last full run:
``make negative-checks`` at commit b0bc95f, all 15 cases then, on release 1.0's layout of the development build,
whose ``7_eco.def`` equals r10's (and so r08's layout), in 22 minutes with 3 threads. The one-stage case first passed, since the design has one cycle of
margin on the data side (5 of 6) and in the trim loop (7 of 8) and the latency check compared its counts only with
the limits. The check now also compares each count with the design's, and the table shows it after that change.

Neither SDC sets a clock slew limit, so on the project's constraints the clock slew part of the clock report
prints ``the SDC sets no clock slew limit`` for each domain and goes on; the Liberty limits on the tree's pins are
sign-off's. The ``clock_slew`` case gives the functional SDC a limit, and the report failed on it, so the slew part
judges a limit when an SDC sets one.

Revision 1.1
------------

Revision 1.1 is verified on a patched copy of the sources (``make r1_1-src`` puts it in ``build/r1_1/src``). The
patches in ``eco/r1_1`` change the RTL's two constants, the model's reset value of ``TRACK_ENABLE``, the testbench
and the latency and four-state harnesses, and ``signoff/dtp_r1_1.toml`` runs the bench, coverage and mutants on
the copy. Six runs needed no change, since configuration 0 of every case file writes ``TRACK_ENABLE`` = 0xFF and
commits before traffic. The start-up of the reset and crossing runs now writes ``TRACK_ENABLE`` and commits, and
both harnesses write it before their commits. The test cases are the release's, and the copy's generator still
writes them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Check
     - Run
     - On the 1.0 RTL
   * - ``ID`` reads 0x44545032 after ``por_n``
     - ``apb``
     - fails (0x44545031)
   * - ``TRACK_ENABLE`` reads 0 after ``por_n``
     - ``apb``, and after each ``por_n`` of ``resets`` and ``crossings``
     - fails (0xFF)
   * - no ``det_valid`` before the enable is committed, over 2,255 cycles of ADC samples with a valid bank
     - ``resets``
     - fails (9,584 outputs)
   * - a ``retune_req`` before the enable leaves the tracks idle, and a staging write alone starts none
     - ``resets``
     - fails
   * - enable 0x96 committed in mid-traffic: no output before the ``COMMIT`` write, then tracks 1, 2, 4 and 7 only
     - ``resets``
     - fails (tracks 0, 3, 5 and 6 run)
   * - a ``retune_req`` after the enable: only the enabled tracks resume
     - ``resets``
     - passes, as 1.1 keeps the restart behaviour; it fails on a copy of 1.1 whose ck_data configuration request
       is tied low

The patched bench passes on the patched RTL and on its synthesized netlist (restart, resets, apb and crossings),
and the release's bench still passes on the release's RTL. The unpatched four-state and latency harnesses fail on
the 1.1 netlist (no ``det_valid``, and no trim output), and the patched ones pass on both revisions. On the 1.1
layout ``make signoff`` runs the restart run from three seeds, ``resets``, ``crossings`` and ``apb`` on the final
netlist.

On the 1.1 layout the floorplan check also counts the spares still free and lists by name those in use. It fails
when their number differs from the ECO's (``CHECK_SPARES_IN_USE``), and was seen to fail with 24 given for the 25
in use.

The ECO stage compares every cell's master, place and orientation with release 1.0's before it routes, and stops
if any differs. With one spare buffer moved by one site in a copy of the stage, it stopped with ``eco: cell
spare_buf_0 differs from release 1.0``. It also stops on an antenna miss, since no diode may be added, which an
earlier version of the stage met (``runs/r09_r1_1_eco.rst``). Sign-off's frozen check judges the same independently.

The four-state check counted ``det_valid`` beats over the whole run, so a track left disabled after its second
``por_n`` passed it: release 1.0's final netlist with track 7's ``out_valid`` flop held in reset passed the earlier
check (14,564 beats in all, simulated without the ``Q`` delays) and fails the current one, which counts each track's beats after the second ``por_n``
(case ``xcheck_silent``).

Revision 1.2
------------

Revision 1.2 has revision 1.1's function, sources and synthesis, laid out again in a smaller outline, so the bench,
model and harnesses are 1.1's patched copies and no test changed. ``signoff/dtp_r1_2.toml`` runs the bench,
coverage, mutants and gate-level simulation on that copy and proves equivalence against 1.1's synthesis. On the 1.2
layout ``make signoff`` runs the same project checks as on 1.1: the restart run from three seeds, ``resets``,
``crossings`` and ``apb`` on the final netlist, the scan shift, four-state, latency, clock, reset and SRAM hold
checks, and revision 1.2's own floorplan check.

That floorplan check (``flow/r1_2/check_floorplan.tcl``) gives the outline in sites and rows, the height-to-width
ratio, the die area against its limit, the utilization at floorplan, the channel and gap against the configuration's
settings after rounding, and the placed density of each region (strip, channels, track bands, north band) against
its bound. It keeps the release's pin, layer, supply, scan chain and spare cell items. It was seen to fail with
``R12_CHANNEL_UM`` of 60 (``miss: channel above track 0 is 59.59 um, not 63.37`` and the same for the other three
channels) and with a band bound of 0.3 (``miss: north density 0.585 above 0.30`` and eight track bands), both on the
placed database of run r11. Release 1.0's check fails on the same database with the utilization, channel and gap
misses, which is why the revision has its own.

The clock report failed on revision 1.2's first routed layout (run r13: ck_data skew 0.597 ns against 0.5), which
led to the revision's clock skew stage, and passed on the layout after it (run r14: 0.459 ns) and in the release run r15, which rebuilt that layout from a
clean checkout.

``make signoff`` compares release 1.0's ``7_eco.def``, revision 1.1's ``8_r1_1.def`` and revision 1.2's
``8_eco.def`` with the sha256 sums of run r24 in ``runs/r24_def.sha256`` (``make def-check``), since each must be
rebuilt byte for byte; before the antenna stage they were r10's (``runs/r10_def.sha256``) and r15's
(``runs/r15_def.sha256``). The check is the ``def_changed`` case of the table above and ``def_changed_r1_2``
below; against the earlier sums it passed in r13, r15, r16, r20 and r21.

``make worst-paths-1.0`` (and ``-1.1``, ``-1.2``) reports the worst path of every path group, setup at slow and
hold at fast in both modes, from sign-off's extraction of the final layout, since sign-off's own reports keep five
paths a group. On r10's release 1.0 layout each mode's worst slack equalled sign-off's within 1 ps. The report
stops on a missing database, SDC or SPEF and on a SPEF that leaves a loaded net unannotated (seen with the last
200 nets cut from a copy of the slow SPEF), and its summary stops on a missing or unfinished log. It also stops
when the worst of its groups differs from the design's worst slack by more than 1e-5 ns, since a group would then
be left out; a path's slack property is single precision, and with 1e-6 ns the guard failed on r24's release 1.0
in shift at slow (19.731667 against 19.7316657 ns). By hand on that layout, a copy that leaves out the clock
groups failed (``worst setup slack 19.731665748697235 is in none of the groups asynchronous {path delay} {gated
clock}``).

Revision 1.3
------------

Revision 1.3 has revision 1.1's function at a ck_data period of 6.25 ns. Its patched copy (``build/r1_3/src``)
names ck_data at 6.25 ns in ``design.json``, so sign-off's bench passes ``+period_ns=6.25`` to every run. The
locked bench passed all nine runs so on the copy's RTL (``signoff run signoff/dtp_r1_3.toml --only
lock,design,bench``). The restart run then stops and restarts ck_data ten times at 160 MHz and ten times at
80 MHz; its messages still name 140 and 70 MHz, since they are written for the release's period and the bench is
locked.

On the 1.3 layout ``make signoff`` runs the bench's restart run from three seeds, ``resets``, ``crossings`` and
``apb`` on the final netlist with ``+period_ns=6.25``, the four-state check at a ck_data period of 6.25 ns
(``--period-ns``), the latency check at 6250 ps (``--period-ps``), the scan, clock, reset and SRAM hold checks with
the revision's SDC, revision 1.2's floorplan check, and a report of each SRAM's ``B_CLK`` against its capture flops
at both corners (``make sram-read-1.3``, ``flow/r1_3/sram_read.tcl``). That report fails when ``B_CLK`` arrives after
any of the 16 capture flops' clocks. It failed, by hand, on release 1.2's final layout with its flow extraction at
the slow corner, where the SRAMs hang on the macro tree: every track's ``B_CLK`` arrives 0.083 to 0.134 ns after
its earliest capture flop (``sram read: FAIL, 8 tracks with B_CLK after a capture flop``).

The release record compares revision 1.3 with 1.2 on the worst setup and hold slack of each track's SRAM read, the
ADC input, the detector output and the reset release at both corners (``make interfaces``,
``flow/r1_3/interfaces.tcl``). A class that finds no constrained path fails the report; it failed, by hand, on
revision 1.3's development layout with an SDC copy that drops the ADC input delays (``interfaces: FAIL adc input
has no path``).

Since revision 1.3, ``make negative-checks`` also compares a copy of release 1.2's ``8_eco.def`` with one
placement changed against the release's sum (``def_changed_r1_2``: ``8_eco.def: FAILED``), r15's sum until r24
and r24's since. With r24's sums ``def_changed`` and ``def_changed_r1_2`` were run by hand
(``tests/negative/run.sh def_changed def_changed_r1_2``) and both failed as expected.

``make signoff`` also compares revision 1.3's ``8_eco.def`` with the sum of the release run r20 in
``runs/r20_def.sha256``, after the four layouts are signed off. The run r21, one uninterrupted ``make signoff``,
built a layout with that sum. The comparison passed by hand on r21's build, and the case ``def_changed_r1_3`` of
``make negative-checks`` (a copy of r21's ``8_eco.def`` with one placement changed) failed as expected
(``8_eco.def: FAILED``).

Revision 1.4
------------

Revision 1.4's copy (``build/r1_4/src``) is revision 1.3's with the patches of ``eco/r1_4/``: the servo channel's
gap rule in the RTL and in the model, and three cases at the end of the bench's servo run. Each case pulses
``por_n``, holds ck_data stopped in reset, sets ``BURST_LEN`` to 0x1112 and plays five stripes on both channels: the
second stripe a gap after the first, the others 600 samples apart. ``STATUS``, ``FIT_COUNT`` and the ``pos_valid``
pulses are checked after the second stripe and after the last:

==========  =========  ============  =============================================================
Gap         GAP_MAX    FRAMING       Fit
==========  =========  ============  =============================================================
65,600      200        set           none
65,536      200        set           none
65,535      0xFFFF     clear         one, with ``pos_data`` from the two channels' AB and AC
==========  =========  ============  =============================================================

The three gaps take about 3.9 ms of simulated time, so the copy's watchdog stands at 6 ms. The servo run took 5.2 to
5.9 s on the RTL with them, against 1.0 s without. The negative case ``servo_lap_unmended`` of ``make
negative-checks`` builds the copy with the RTL patch taken out again and runs the servo run on that RTL: it fails
with ``FRAMING 0 after the second stripe, expected 1`` for the first two cases. The third case passes on both RTLs
and guards against a mend that would flag a legal gap of 65,535.

The layout of 1.4 is made by ``eco/cone_copy.py``, which lists the register inputs and clock gate enables whose
cones differ between the syntheses of 1.3 and 1.4, as ``eco/cone_diff.py`` finds them, and copies each cone from
1.4's netlist back to registers and module inputs, taking a released net wherever one gives the same values on all
of ``cone_diff``'s random vectors. Sign-off's equivalence check then proves the final netlist against 1.4's
synthesis, and its frozen check holds the placement and the clock tree of every cell but the removed gates and the
new registers. On the 1.4 layout ``make signoff`` runs the project's checks of 1.3 with the copy's bench and
harnesses, and the bench's servo run on the final netlist as well.

Not covered
-----------

The testbench does not check ``scan_out``, which is 0 in the RTL but carries the chains in the netlist. It does not
place a commit on the cycle of a fit, a ``STATUS_CLEAR`` on the cycle of a new event, or a bank select toggle inside
the three settle cycles after a reset, except where the random phases of the restarts happen to. No APB transfer is
in flight when ``por_n`` asserts.

Two branches are not reached:

* the position clamp of the model (``pos_over_q``), since the sum of the AB intervals reaches the sum of the AC
  intervals only when a frame spans more than 65,536 servo samples;
* the upper clamp of the step (``0x1FFFF``) in ``dtp_trim``, which needs a closed loop at an increment above 1.75.
  A track then releases less often than once a cycle, and the phase law no longer gives its outputs.

The coverage check leaves out the coefficient package, whose tables and functions are evaluated at elaboration,
and the lower clamp of the step, which no input reaches because the correction is at most 16,383 and the increment
at least 0x10000.

Two mutants of the control draw are not caught, and no input within the rules of :doc:`interface` can catch them.
A buffer write enable stuck at 1 only adds writes to the word that is being packed, which the fetch rule reads only
after its proper write. The word 512 samples back at the same address is never read, because the lag stays below
481. The ``data_answered_q`` term in ``dtp_regs`` keeps pclk from answering a ck_data request twice, but ck_data
lowers its request one cycle before it acknowledges, so pclk never sees the request after the acknowledge.

One mutant of the whole design survives: bit 2 of the upper correction clamp's compare in ``dtp_trim`` inverted, so
that ``correction_sum > 16379`` replaces ``> 16383`` while the subtracted 16383 stays. It differs only when the sum
is exactly 16380, 16381 or 16382, and then by at most three units of 2^-16 sample per output. The clamp streams
reach and pass the clamp, but their sum lands on those three values at most once a stream, which does not move an
output. A loop that holds its sum on the clamp needs an increment of at least 1.25 samples at a stable gain, above
what the trim run's fit allows, and its timing error noise spreads the sum over about 1,200 units. No stream that
catches it has been found.
