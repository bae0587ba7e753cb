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
model applies the phase law of the trim loop, which holds while the track releases in every cycle. The generator
therefore checks for each closed-loop stream that the read position never runs a whole sample ahead, that the lag
stays below the overrun bound and that the loop has settled by the end of the stream. A loop that slips a whole
sample winds its integrator up and drifts further, so such a stream is replaced. A track that is meant to overrun
is compared up to shortly before the overrun.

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
     - Twenty stops of ck_data at random phases, restarted alternately at 70 and 140 MHz. For each, ``retune_req``
       rises, the clock stops, ``RATE`` for the new rate is committed, ``retune_req`` falls one ck_servo cycle after
       ``STATUS.PUBLISHED`` and the clock restarts. The stream from sample 0 then gives the model's outputs at
       increments 1.0 and 1.75. Releases with even and odd bank select counts, no servo frame lost, fewer than
       50,000 ck_data cycles in all.
     - 0.5
   * - ``+test=resets``
     - ``por_n`` for 100 ns from a random state, alone in mid-traffic, and together with ``retune_req``, each
       followed by an APB transfer, a servo strobe and an ADC sample in the first cycle after the reset, with no
       output before the first frame. A long ``retune_req`` with ``DATA_RESET`` read and a commit that does not wait
       for ck_data. ``retune_req`` of 100 ns at 30 points across a commit and at 32 ck_data cycles around the status
       transfer of track 7's overrun, each followed by a stream from sample 0. ``retune_req`` ignored in test mode.
       ``OVERRUN`` only for track 7, and its clear. The ``por_n`` alone lands while ck_servo applies a commit, and
       ``BUSY`` must fall after every ``por_n``.
     - 1.0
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
       step.
     - 0.3
   * - ``+test=trim``
     - Closed loops with eight gain pairs against the phase law, one loop driven into saturation until its track
       overruns, with ``OVERRUN`` for that track only. Then, after a retune, all eight loops with a small ``KP``
       driven to the upper clamp of the correction and on to the lower one, with corrections a few units inside
       each clamp, and the lag kept between the offset and the overrun bound.
     - 0.2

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

and each run is started from the repository root, for example ``obj_dir/Vdtp_tb +test=restart +period_ns=7.142``.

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
       ``pslverr`` fails as well.
   * - ``make latency-check`` (``LATENCY_NETLIST``, the RTL when empty)
     - The trim loop latency is at most 8 ck_data cycles. The feedforward latency is at most 40 ck_servo cycles
       up to the bank select toggle and at most 6 ck_data cycles from it to the phase of every track.
     - A latency above its limit, outputs that follow no phase law with a delay of 4 to 12 cycles, or
       measurements that no single split into servo and data cycles explains.

Until the flow writes a netlist with scan, ``make scan-check`` writes one from the placed database
(``SCAN_ODB``). It is simulated in Verilator with cell models that Yosys writes from the typical Liberty, a model of
``sg13g2_slgcp_1``, which Liberty does not describe, and the kit's SRAM model. The 25 MHz tester clock drives all
three clock ports with ``test_mode`` and ``scan_en`` at 1, and ``por_n`` is pulsed once while it runs. Icarus
reproduces flops behind a clock tree poorly, so the shift is not simulated there.

The four-state check runs in Icarus from the all-X start, with the kit's cell and SRAM models. The clocks run with
``por_n`` high for about 100 ns before it asserts for at least 100 ns, and every input is driven from time 0.

Both latencies are measured at the ports, so the same testbench runs on the RTL and on netlists. For the trim loop,
eight closed loops run at an increment of exactly 1.0, where every track releases in every cycle. Each track's
stream is chosen so that the phase laws with delays of 4 to 12 cycles give different outputs, and the track's
outputs must match exactly one of them. The first output ``f`` that differs from the open loop's is the first whose
read position includes a correction, that of output ``f - D - 1`` for a delay ``D``. Every output reaches
``det_valid`` two cycles after its release, so the cycles between the ``det_valid`` of output ``f - D - 1`` and
that of output ``f - 1`` are those from its release (E1) to the phase update (E8).

For the feedforward latency, each fit steps the increment between 1.0 and about 1.067 with open loops. For each
step and track, the script finds the last output released with the old increment by matching the outputs with the
open-loop law. Its release edge is the phase update. The reference is the ck_servo edge that registers the sample
of the later channel's last stripe of burst D. The bank select toggle is not seen at the ports, so the script tries
every servo count ``N`` and counts the ck_data edges from ``N`` ck_servo cycles after the reference to the update.
Over 14 fits at ck_data periods of 7.142 and 14.284 ns, whose edges never meet a ck_servo edge, only the true
``N`` gives each track a constant count. Steps at which the track did not release in the cycle before are left
out, since the update waits for a release.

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
