Data timing predictor: specification
====================================

The data timing predictor (``dtp``) resamples the eight data tracks of a linear tape read channel at the symbol
timing that the servo bands predict. Two servo channels time the stripe bursts of the servo bands at the band edges,
and a model unit turns the burst intervals into one phase increment for every track and a buffer offset for each
track. Each track's 8-bit ADC samples wait in a deskew buffer until the prediction for their time has arrived. A
polyphase interpolator per track resamples the buffer at the predicted phase, and a slow decision-directed trim loop
per track corrects the phase. An APB3 register file holds the gains, track offsets and servo geometry, and a small
controller owns the ck_data root clock gate and the reset synchronizers.

The block is implemented flat in IHP SG13G2 as one level, ``dtp``. Ports and registers are specified in
:doc:`interface`, the rules for the chip in :doc:`integration`.

Units
-----

============================  ==========  ===================  ==================================================
Module                        Instances   Clock                Function
============================  ==========  ===================  ==================================================
``dtp_servo_channel``         2           ck_servo             matched filter, stripe detection, burst framing
``dtp_model``                 1           ck_servo             velocity and tilt fit, offsets, position and velocity
``dtp_ff_mailbox``            1           ck_servo, ck_data    two-bank transfer of the predictions
``dtp_track``                 8           ck_data (gated)      deskew buffer, phase accumulator, interpolator, trim
``dtp_deskew``                1 a track   ck_data (gated)      ADC register, write packer, SRAM, read sequencer
``dtp_interp``                1 a track   ck_data (gated)      ``TAPS``-tap, 32-phase polyphase interpolator
``dtp_trim``                  1 a track   ck_data (gated)      slicer, timing error detector, PI filter
``dtp_regs``                  1           pclk                 APB3 slave, staging and committed configuration,
                                                               status capture
``dtp_cfg_rx``                2           ck_servo, ck_data    receiving side of the configuration crossing
``dtp_status_tx``             2           ck_servo, ck_data    sending side of the status crossing
``dtp_ctrl``                  1           all                  root clock gate, reset synchronizers and reset tree
``dtp_sram_2p``               1 a track   ck_data (gated)      wrapper of RM_IHPSG13_2P_256x16_c2_bm_bist
``dtp_clock_gate``            many        any                  wrapper of sg13g2_slgcp_1
``dtp_sync``                  many        any                  two-flop synchronizer
``dtp_reset_sync``            many        any                  reset synchronizer and reset tree stage
============================  ==========  ===================  ==================================================

Number formats
--------------

All samples are signed two's complement. Shifts written ``>>>`` are arithmetic and round towards minus infinity.
``clamp(v, lo, hi)`` limits ``v`` to the closed range. A product is formed at full width before any shift.

======================  ============  =========================================================================
Quantity                Width         Meaning
======================  ============  =========================================================================
ADC sample ``x``        8, signed     one sample of one track
Increment ``INC``       18, unsigned  samples advanced per output, 16 fraction bits; always 0x10000 to 0x1FFFF
Read position ``R``     26            10 integer bits ``Ri`` (modulo 1024) and 16 fraction bits ``Rf``
Write count ``W``       10            number of samples written since the track's start, modulo 1024
Offset ``OFF``          9, unsigned   buffer offset in samples, 16 to 448
Lag                     10, signed    ``W - Ri - TAPS`` modulo 1024, read as a signed number
Correction ``corr``     16, signed    trim loop correction in units of 2^-16 sample
Servo sample ``s``      8, signed     one sample of one servo channel
Gains ``KP``, ``KI``    8, unsigned   trim loop gains
======================  ============  =========================================================================

Data path
---------

Deskew buffer
~~~~~~~~~~~~~

Each track registers its ADC byte and ``adc_valid`` in a plain flip-flop at the west edge in every cycle, with no
logic in front. A registered sample with its valid bit set is written at position ``W`` and ``W`` then increments.
The packer holds a sample at an even position and writes the word {odd sample in bits 15:8, even sample in 7:0} at
address ``W[8:1]`` on port A in the cycle after the odd sample is registered, so the buffer holds 512 samples.

Port B reads one word a cycle at most. Its address comes from a register, and each bit of ``B_DOUT`` is captured in
the following cycle by a flip-flop with no logic in front. The read sequencer fetches words in order into a window
queue of ``TAPS + 6`` samples that starts at ``Ri``. A fetch takes four cycles from the address register to the
queue, so the queue holds the window and the four cycles of samples in flight that one output a cycle consumes. A word is fetched only if both its samples were written in an earlier
cycle, so port B never reads the word that port A writes in the same cycle (``dtp_sram_2p`` asserts this).

Start and release
~~~~~~~~~~~~~~~~~

A track starts when its reset ends: ``W = 0``, ``R = 0``, the queue is empty and the trim loop is cleared. Samples are
written from the first valid sample on. The track is *active* once it has loaded a configuration since its reset
(``dtp_cfg_rx``), has loaded a valid prediction bank since its reset, and its enable bit in ``TRACK_ENABLE`` is set.
The reset value of ``TRACK_ENABLE`` depends on the revision (see Revisions). In revision 1.1 no track is active after
``por_n`` until software has written ``TRACK_ENABLE`` and committed it.

An output is *released* in a cycle exactly when the track is active, ``lag >= OFF`` and the queue holds the
``TAPS`` samples ``Ri`` to ``Ri + TAPS - 1``. The window's newest sample then lies at or behind ``W - OFF``, so every
sample has waited in the buffer for at least ``OFF`` sample periods. On a release:

* the window and the phase ``p = Rf[15:11]`` are loaded into the interpolator's input register;
* ``R`` becomes ``R + clamp(INC - corr, 0, 0x1FFFF)``, and the queue drops the samples below the new ``Ri``.

At ``INC`` = 1.0, with ADC samples in every cycle and ``corr`` = 0, the lag reaches ``OFF`` and stays there, and the
track releases one output a cycle. That gives eight outputs a ck_data cycle over the block. With a larger ``INC`` a
track releases ``1/INC`` outputs a cycle on average, and at every release ``OFF <= lag < OFF + 2``.

A new offset from the model changes only the release rule. ``R`` never jumps in a running track, so no symbol is
sent twice or skipped. A larger offset stops releases until the lag has grown to it, and a smaller one leaves the lag
as it is until the increment or the trim loop moves it. ``R`` is set from the offset only at an overrun restart.
Until a track has loaded its first bank its offset is 0, so an idle restart before then leaves a lag of 0.

The queue's ``TAPS + 6`` samples include the reads in flight, so ``R`` advances by at most 1.5 samples a cycle on
average. Above an increment of 1.5, a track that catches up from a lag above ``OFF`` releases in some cycles only,
until the lag has come down to ``OFF``.

Overrun
~~~~~~~

The usable lag range is 16 to 480 samples. Its lower margin covers the packer, the read latency and the queue, its
upper margin of 32 samples the queue's prefetch and the window. The model clamps every offset to 16..448, so an offset
plus the largest trim excursion stays inside the range. If the lag exceeds 480, the track restarts at once:
``R = W - OFF - TAPS`` with fraction 0, the queue is flushed and refetched at two samples a cycle, and the trim loop is
cleared. Outputs released before the restart still leave on ``det_data``, and the cleared trim loop does not take
them. The restart is reported as an overrun of the track in ``STATUS`` when the track was active, and happens
silently while it was not, so that an idle track's read position follows its writes.

Interpolator
~~~~~~~~~~~~

``TAPS`` (planned 4, allowed 3 to 6) is a parameter of ``dtp_interp`` and ``dtp_track``, fixed at the top. The output
for window ``x[0..TAPS-1]`` and phase ``p`` is::

    acc = sum over j of c[p][j] * x[j]
    y   = clamp((acc + 128) >>> 8, -128, 127)

The coefficients are the Lagrange weights of the nodes 0 to ``TAPS - 1`` at ``t = floor((TAPS - 1) / 2) + p / 32``,
scaled by 256 and rounded to the nearest integer (halves away from zero), signed 10 bits. ``rtl/dtp_coef_pkg.sv`` is
generated from them by ``model/gen_coef.py``. At phase 0 the weights are 256 at node ``floor((TAPS - 1) / 2)`` and 0
elsewhere, so ``y`` equals that sample.

============  ===========================================================================
Edge          Register loaded
============  ===========================================================================
E1            interpolator input register: window, the coefficient row of phase ``p``, valid (the release edge)
E2            products ``c[p][j] * x[j]``
E3            ``y``, which is the ``det_data`` byte of the track, with ``det_valid``
============  ===========================================================================

``det_data`` holds its value while ``det_valid`` is low. ``det_valid`` is high for exactly one cycle per output.

Trim loop
~~~~~~~~~

The trim loop is a Mueller and Mueller timing recovery loop on the track's own outputs. For output ``n``, with the
decision ``d = +1`` for ``y >= 0`` and ``-1`` otherwise::

    e      = d[n] * y[n-1] - d[n-1] * y[n]            (no update for the first output after a start)
    prop   = (e * KP) >>> 4
    acc    = acc + e * KI, or 0 if the sum leaves -2^22 to 2^22 - 1          (units of 2^-24 sample)
    corr   = clamp(prop + (acc >>> 8), -16384, 16383)

``KP`` and ``KI`` are the track's ``TRIM_GAIN`` fields. With both at 0 since the track's start the loop is open and
``corr`` stays 0. Gains set to 0 later hold ``corr`` at ``acc >>> 8`` until the next start or overrun restart. The
integral ``acc`` keeps the eight fraction bits of ``e * KI / 256``. Rounding each step towards minus infinity instead
would bias it by half a unit per output, which moves the lock point late by ``128 / (KI * Kd)`` sample (1.2 samples
at ``KI`` = 1) and ramps the integral of a slipping loop until it saturates.

============  ===========================================================================
Edge          Register loaded (output ``n`` released at E1)
============  ===========================================================================
E4            slicer: ``y[n]``, ``d[n]``, the previous output's ``y`` and ``d``, and the timing error ``e``
E5            ``e`` and ``e * KI``
E6            ``prop`` and ``acc``
E7            the step ``clamp(INC - corr, 0, 0x1FFFF)``
E8            ``R``, at the next release: the first phase update that includes output ``n``
============  ===========================================================================

The loop's latency from the interpolator's input register (E1) to the phase update is 7 ck_data cycles, within the
limit of 8. Every stage closes in one period, since the latency is fixed by loop stability. A release uses the
step that stands at its edge, which holds the ``corr`` of the latest output released at least 7 cycles earlier.
While a track releases in every cycle, output ``m`` is therefore interpolated at::

    R[m+1] = R[m] + clamp(INC - c[m-7], 0, 0x1FFFF)          (c[j] = corr after output j, 0 before output 0)

With a negative ``corr`` the read position can gain a whole sample on the writes. The lag then drops below ``OFF``
and the release waits a cycle, and the next one takes the correction of the latest output released 7 or more cycles
before it.

Working range
^^^^^^^^^^^^^

Near lock the mean timing error is ``Kd * tau``, where ``tau`` is the time in samples by which the output lies after
the symbol centre. On the model's signal (random symbols of amplitude ``A`` through a raised cosine pulse with a
roll-off of 0.5, interpolated with ``TAPS`` = 3) ``Kd`` is 98 to 110 per sample at ``A`` = 72, about ``1.46 A``,
depending on the phase ``p``. The 3-tap interpolator is one-sided at mid phases, so the lock point lies 0 to 0.13
sample after the symbol centre. The figures below are for ``A`` = 72 (``Kd`` = 105).

Linearized, the loop has the proportional gain ``a = Kd KP / 2^20`` and the integral gain ``b = Kd KI / 2^24`` in
samples per output and sample of phase error. With the 7-cycle delay and ``e`` formed from two outputs, its
characteristic equation is::

    2 z^8 (z - 1)^2 + (a (z - 1) + b z) (z + 1) = 0

The dominant pair has ``wn = sqrt(b)`` and a damping ``zeta`` of about ``a / (2 sqrt(b)) = KP sqrt(Kd) / (512
sqrt(KI))``, which the roots confirm up to ``zeta`` = 1, where the pair becomes real. The other eight roots have a
magnitude of at most 0.73 in the damped range, so they decay to half within three outputs.

================================  ================================================================================
Property                          Range
================================  ================================================================================
Stable                            ``KI < 2 KP``. At ``KI = 2 KP`` the delay leaves the dominant pair undamped.
                                  The proportional path alone is stable up to ``KP`` = 1,870, seven times the
                                  largest field value.
Damped, 0.7 <= ``zeta`` <= 1.4    ``KP >= 64`` and ``(KP / 70)^2 <= KI <= (KP / 35)^2``: ``KI`` 1 to 3 at ``KP`` =
                                  64, 3 to 13 at 128, 13 to 53 at 255
Pull-in, start phase error        every start phase, up to half a sample either way, for every damped gain pair.
                                  The loop settles on one of the two lock points next to its start.
Pull-in, increment error          ``|INC error| <= a / 4 = Kd KP / 2^22`` per output with any start phase:
                                  0.0016 at ``KP`` = 64, 0.0032 at 128, 0.0064 at 255
================================  ================================================================================

The pull-in figures come from closed-loop runs of the reference model at the corners of the damped band, with
start phases of 0 and 0.45 sample either way for the increment errors. Loops at twice these increment errors slip.

Since ``a`` and ``b`` scale with ``Kd``, ``zeta`` scales with the square root of the signal amplitude and the
increment pull-in with the amplitude. A higher ``KI`` within the band shortens the time in which an increment error
is taken up, and a lower one adds less noise to the phase.

The feedforward sets ``R`` with fraction 0 at a start and at an overrun restart, and ``OFF`` is a whole number of
samples, so it leaves a start phase error of up to half a sample either way, which every damped gain pair pulls in.
Each AC interval is measured in whole servo samples, so ``INC`` may be off by ``2 / ACS`` of itself, plus 2^-16
from the rate product. A loop therefore takes up the increment error of the feedforward when ``KP >= 2^23 / (Kd
ACS)``, that is ``KP`` of at least 133 at ``ACS`` = 600 and 67 at ``ACS`` = 1,200.

Outside the range a loop can slip. Underdamped gains overshoot past the unstable point after an early start, and an
increment error beyond the pull-in range makes the phase slip repeatedly. The mean timing error over a slip is not 0
with the 3-tap interpolator, so the integral of a slipping loop drifts. It restarts from 0 whenever it would leave
its range of ``corr`` = -16384 to 16383 (a quarter sample per output), so the correction stays bounded and the loop
begins its acquisition again. A loop that holds ``corr`` positive lets the lag grow, and the overrun restart at a lag
of 481 clears it and is reported in ``OVERRUN``. One that holds ``corr`` negative releases less than once a cycle,
waiting for the lag, until its integral restarts.

Servo path
----------

Servo channel
~~~~~~~~~~~~~

Channel ``c`` takes ``servo_data[8c+7:8c]`` in the cycles in which ``servo_strobe`` is high. Both are registered at
the west edge with no logic in front. Samples are numbered ``n = 0, 1, ...`` from the channel's reset, and the sample
time ``T[n]`` is ``n`` modulo 2^16. The matched filter is::

    f[n] = s[n] + 2 s[n-1] + 3 s[n-2] + 4 s[n-3] + 4 s[n-4] + 3 s[n-5] + 2 s[n-6] + s[n-7]      (13 bits, signed)

with samples before ``n = 0`` taken as 0. When sample ``n`` has been filtered, a stripe is detected at ``n - 1`` if
``f[n-1] > SERVO_THRESH``, ``f[n-1] >= f[n-2]`` and ``f[n-1] > f[n]``. Its time is ``T[n-1]``.

Stripes form bursts A, B, C and D of ``BURST_LEN`` stripes each (a length of 0 counts as 1), and the four bursts form
a frame. A burst's time is that of its first stripe. If a stripe other than the first of its burst follows the
previous stripe by more than ``GAP_MAX`` samples, the channel reports a framing error and takes that stripe as the
first of a new burst A. The gap is counted in samples, so a gap of 65,536 samples or more is over every ``GAP_MAX``
although the times wrap. The channel sees such a gap as a sample, decided while the burst is open, whose time equals
the last stripe's. After the last stripe of burst D the channel delivers the frame::

    TA = time of A       AB = time of B - time of A       AC = time of C - time of A       (16 bits, modulo 2^16)

The channels use a committed ``SERVO_THRESH``, ``BURST_LEN`` and ``GAP_MAX`` from the cycle after the ck_servo
shadow loads, also inside a burst. A burst under way then ends with the stripe that brings its count to the new
length or beyond.

Model
~~~~~

The model keeps the latest frame of each channel. When both channels have delivered a frame since its last fit, it
fits them. A channel that delivers a second frame before its first has been fitted replaces its first, and the
framing error bit is set. This also happens while a pair waits for a republish. The fit is::

    ACS   = AC0 + AC1                                 (17 bits)
    ABS   = AB0 + AB1                                 (17 bits)
    skew  = TA1 - TA0                                 (16 bits, modulo 2^16, signed)
    INC   = clamp((RATE * ACS) >> 17, 0x10000, 0x1FFFF)
    OFF_k = clamp(OFFSET_BASE + TRACK_OFFSET_k + ((TILT_COEF_k * skew) >>> 8), 16, 448)
    POS   = (ABS * 65536) / ACS                       (0xFFFF if ACS = 0 or the quotient exceeds 0xFFFF)
    VEL   = VEL_K / ACS                               (likewise)

The increment is the burst interval times the data-rate constant, and the offsets are formed by multiplication, so
the feedforward path has no division. ``INC`` and the eight offsets are written to the idle bank of the mailbox,
which is then published (below). A clamp of ``INC`` or of an offset sets a sticky status bit. Two sequential dividers
form ``POS`` and ``VEL`` off the feedforward path. When both are done, ``pos_data`` becomes ``{VEL, POS}`` with
``pos_valid`` high for one cycle, and the fit count increments. ``pos_data`` holds between fits. ``pos_valid`` rises
24 ck_servo cycles after the reference edge (Feedforward latency), and up to 20 cycles later for a fit that waits
for a republish.

When a configuration commit reaches ck_servo, the model recomputes ``INC`` and the offsets from its last fit with the
new configuration and publishes them at once. This lets the drive controller change ``RATE`` while ck_data is stopped
and restart with a bank that already uses it. ``STATUS.PUBLISHED`` reads 1 once that bank is published. Before the
first fit there is nothing to republish, so the bank stays invalid and ``STATUS.PUBLISHED`` reads 1 once the commit
has been applied. A commit that arrives during a fit is applied after it. Position and velocity are not sent for a
republished bank.

The model makes one fit or republish at a time, 21 ck_servo cycles each, so the frames of each channel must follow
each other by at least 42 ck_servo cycles. A commit is then outstanding (``BUSY``) for at most 65 ck_servo and 4
pclk cycles.

Mailbox
~~~~~~~

The mailbox has two banks, each holding a valid bit, ``INC`` and eight offsets. ``por_n`` clears both valid bits. The
model writes the idle bank (the one that the select does not name), sets its valid bit and then toggles the select.
It never waits for ck_data, so a stopped ck_data loses no servo frame. A bank is only written while the select names
the other bank, and at least one fit (more than 20 ck_servo cycles) passes between two toggles.

On ck_data the select passes a ``dtp_sync``. The receiver loads a bank when the synchronized select changes, and once
after each ck_data reset, three cycles after the reset ends (the synchronizer has then settled), whatever the select's
value. It loads only a bank whose valid bit is set. A load copies ``INC`` and the offsets into the receiver's
registers and pulses a load strobe to all tracks, which take them into their own registers in the next cycle.

Feedforward latency
~~~~~~~~~~~~~~~~~~~

The reference point is the ck_servo edge that registers the sample at which the last stripe of burst D peaks, for the
channel whose frame completes a fit (the later one), with ``servo_strobe`` high in every cycle.

=================================================  ==========  ===============
Step                                               Cycles      Clock
=================================================  ==========  ===============
matched filter (two stages)                        2           ck_servo
next sample filtered and the peak decided          2           ck_servo
burst framing, frame delivered                     1           ck_servo
model: pairing and sums, product, clamp            3           ck_servo
model: eight offsets, one a cycle, two stages      9           ck_servo
mailbox: valid bit, select toggled                 2           ck_servo
**servo side**                                     **19**      ck_servo
synchronizer                                       2           ck_data
receiver registers                                 1           ck_data
track registers                                    1           ck_data
phase accumulator at the next release              1           ck_data
**data side**                                      **5**       ck_data
=================================================  ==========  ===============

A fit whose frames complete while the model republishes for a commit waits for it, up to 20 ck_servo cycles, so the
servo side takes 19 to 39 cycles. The bound is end to end: at most 40 ck_servo plus 6 ck_data periods from the
reference edge to the phase update. The data side counts one cycle more (6) where the fifth ck_data edge after the
toggle has no release, as at increments above 1.0. ``make latency-check`` measures both sides and the trim loop at
the ports on RTL and netlists, at increments of 1.0, 1.5 and 0x1F000. It fails on a trim loop count over 8 or an
end-to-end time over the bound at any of them, and on any count other than the design's for its stimulus, in which
no fit waits for a republish (19 and 5 or 6 here, 7 or 8 for the trim loop), so that a changed pipeline is seen.

Configuration crossing
----------------------

Software writes the staging registers in pclk. A write of 1 to ``COMMIT`` copies the whole staging set to the
committed copy and toggles a commit bit towards each destination (ck_servo and ck_data). The committed copy stays
frozen until every destination has acknowledged. A destination in reset counts as having acknowledged. A further
``COMMIT`` write is held with ``pready`` low until then, and is carried out when the last acknowledgement arrives.
Writes to the staging registers are never held.

Each destination has a ``dtp_cfg_rx``. When its synchronized commit bit changes, it loads its part of the committed
copy into its shadow register, and returns the commit bit's value as its acknowledge once it has applied the load.
ck_data applies the load at once. ck_servo applies it when the model has republished its bank, or at once when
there is no fit to republish.

When a destination's reset ends, its synchronizer first settles for three cycles. The destination then takes the
commit bit's value as seen without loading, acknowledges it, and raises a request level. pclk answers a rising request
once no commit is outstanding and no ``COMMIT`` write is on the bus, by toggling that destination's commit bit again
with the committed copy unchanged. A commit carried out meanwhile loads the shadow instead. Only the answer or a
commit loads the shadow, and the request falls with the load. ck_data therefore has its configuration at most 8
ck_data and 4 pclk cycles after its reset ends or, when a commit is outstanding then, that long after it has been
acknowledged. Half-written staging registers never reach a destination through a reset: only a ``COMMIT`` write
copies staging to the committed copy.

Status crossing
---------------

Each of ck_servo and ck_data sends a status snapshot to pclk through a ``dtp_status_tx``. When pclk has acknowledged
the previous snapshot, the sender loads a new one and sets a pending flip-flop. In the next cycle the pending
flip-flop toggles the snapshot's toggle bit and clears. The snapshot register and the toggle are reset by ``por_n``
only. The pending flip-flop is reset with the domain, so a ``retune_req`` that arrives after a snapshot loads stops
its toggle, and that snapshot is replaced after the restart. Events (overruns, clamps, framing errors) are collected
between snapshots and cleared when one loads.

pclk synchronizes each toggle. On a change it copies the snapshot, ORs its events into the sticky bits of ``STATUS``
and returns the toggle as its acknowledge. While pclk's synchronized copy of the ck_data reset is asserted, it
acknowledges ck_data's toggles but discards their snapshots.

=================  ==========================================================================================
Sender             Snapshot
=================  ==========================================================================================
ck_data            lag of each track (8 x 10 bits), overrun event of each track (8)
ck_servo           fit count (16), last ``pos_data`` (32), fit valid, ``INC`` clamp event, offset clamp event
                   of each track (8), framing error event
=================  ==========================================================================================

Clocks and resets
-----------------

======== ========== =========== ===================================================================================
Clock    Period     Source      Notes
======== ========== =========== ===================================================================================
ck_data  7.142 ns   PLL         stopped at the root gate during a retune, restarted at up to 140 MHz
ck_servo 20 ns      oscillator  asynchronous, runs through locate and retune
pclk     25 ns      controller  asynchronous to both
======== ========== =========== ===================================================================================

Clock gating
~~~~~~~~~~~~

The root gate of ck_data is a ``dtp_clock_gate`` whose test enable is ``test_mode``. Its enable comes from a
two-flop ``dtp_sync`` on the raw ck_data whose input is the released ck_data reset. The gate therefore opens two raw
cycles after that reset is released and closes two raw cycles after it asserts, always synchronously, so the gated
clock never carries a short pulse. The synchronizers of ck_data are the only flip-flops on the raw clock. Every
register bank with a shared load enable (configuration and status registers, mailbox banks, prediction registers, the
track's increment and offset) is clocked through a ``dtp_clock_gate`` whose test enable is ``scan_en``.

Resets
~~~~~~

``por_n`` resets all three domains at once, and ``retune_req`` resets the ck_data domain at once. Each domain leaves
reset through a ``dtp_reset_sync`` on its own clock, followed by a pipelined tree of ``dtp_reset_sync`` stages of one
flip-flop, each cleared by its parent at once and released one cycle after it. ``por_n`` and ``retune_req`` reach
nothing but the first synchronizers' flip-flops.

===========  ==================================================================================================
Domain       Release sequence after the reset input ends (edges of the domain's clock)
===========  ==================================================================================================
pclk         synchronizer (2), unit stage (1)
ck_servo     synchronizer (2), unit stage (1): servo channels, model, mailbox bank side, cfg_rx, status_tx
ck_data      raw synchronizer (2), gate enable synchronizer (2), first gated stage (1), one stage per track and
             for the mailbox receiver, cfg_rx and status_tx (1)
===========  ==================================================================================================

In ``test_mode`` every reset stage passes ``por_n`` straight through and ``retune_req`` is ignored.

===========================  ======================================================================================
Reset alone                  Effect
===========================  ======================================================================================
``retune_req``               ck_data domain: tracks restart, mailbox receiver and ck_data configuration shadow
                             cleared to their reset values, ck_data status events lost. ck_servo and pclk carry on:
                             frames are fitted and published, APB accesses complete, a commit counts ck_data as
                             acknowledged. The committed copy is kept, and the shadow loads it again after the
                             reset.
``por_n``                    every domain, both mailbox banks invalid, configuration at reset values, status cleared
===========================  ======================================================================================

The minimum length of ``por_n`` low is 100 ns with all three clocks running, which gives the gate enable
synchronizer two ck_data edges. The minimum length of ``retune_req`` high is 100 ns, which lets pclk see the ck_data
reset (two pclk cycles) before it ends. Both are asserted and cleared asynchronously, and everything they clear is
cleared at once, so no handshake needs a longer pulse.

Crossings
~~~~~~~~~

================  ======================  =================================================================
Crossing          From, to                Scheme
================  ======================  =================================================================
predictions       ck_servo to ck_data     mailbox: bank data held, select synchronized
configuration     pclk to ck_servo, data  committed copy held, commit toggle synchronized
acknowledge       ck_servo, data to pclk  toggle synchronized
request           ck_servo, data to pclk  level synchronized
status            ck_servo, data to pclk  snapshot held, toggle synchronized
status ack        pclk to ck_servo, data  toggle synchronized
domain reset      ck_data to pclk         level synchronized
resets            por_n, retune_req       reset synchronizers
================  ======================  =================================================================

Timing budgets
--------------

Ports
~~~~~

=============  ==========  ============  ======================================================================
Interface      Period      Port delay    Time left inside the block
=============  ==========  ============  ======================================================================
ADC in         7.142 ns    4.6 ns        2.33 ns less setup, for the input buffer, the wire and the flop
detector out   7.142 ns    3.2 ns        3.73 ns for clock to output and the wire from the east-edge register
servo in       20 ns       9.0 ns        10.4 ns
positioner     20 ns       8.0 ns        11.4 ns
APB in, out    25 ns       12.5 ns       11.75 ns; no combinational path from an APB input to an output
=============  ==========  ============  ======================================================================

Each budget counts from the mean clock arrival at the registers. The time left is the period less the port delay and
the setup uncertainty (3% of the period).

SRAM
~~~~

At the slow corner the read clock-to-output of the SRAM is 5.07 to 5.39 ns, about 5.4 ns with the late derate of 5%.
Of the ck_data period less its uncertainty (6.93 ns), 0.9 to 1.3 ns remain after the capture flop's setup, so each
``B_DOUT`` bit goes straight to a flip-flop placed next to its pin. The SRAM's address and data inputs need about
1.0 ns of hold at the slow corner and 0.36 to 0.43 ns at the fast one at real clock slews, which the flow repairs
with delay cells on about 290 pins. The SRAM clock pins may lead their flip-flops only within the ck_data skew limit.

Reset tree
~~~~~~~~~~

The hardest recovery path is the ck_data release from a track's reset stage to its flip-flops, about 500 flip-flops
a track, all within 7.1 ns. A stage per track keeps each net's load to one track's area, where a buffer tree of three
to four levels fits in the period.

Clock tree
~~~~~~~~~~

Insertion delay is at most 2.7 ns in each domain, and skew at most 0.5 ns on ck_data and 0.8 ns on the others, both
measured from the clock port to the leaf clock pins (flip-flops and the SRAMs' ``A_CLK`` and ``B_CLK``). The root gate
and the bank gates are nodes of the tree. The raw ck_data flip-flops sit on a branch delayed to match the gated
leaves.

Floorplan
---------

The die is a rectangle 1.5 times as tall as it is wide, sized so that cells and SRAMs fill 52% of the core at the
floorplan. The eight SRAMs stand in one column along the west side, 40 um in from the core's west edge, in facing
pairs: the lower SRAM of a pair is mirrored (MX) so that its pins face up, the upper one is unrotated (R0) with its
pins facing down, and the channel between them is about 80 um. Neighbouring pairs stand 10 um apart back to back. The
column is 4 x (2 x 136.97 + 80) + 3 x 10 = 1,446 um tall and starts at the south edge.

The 40 um strip west of the column holds the ADC and servo input registers beside their pins. The ADC pins of a
track lie level with its pair's channel, which holds the two tracks' SRAM-side registers and hold buffers. East of
each SRAM lies its track's band with the interpolator, trim loop and output registers, and the track's ``det_data``
pins stand on the east edge level with it. The north band above the column holds the servo channels (west), the
model and mailbox (middle) and ``dtp_regs`` with the APB and positioner pins (north edge). The scan ports are on the
south edge.

The power grid has Metal1 follow-pin rails, vertical TopMetal1 straps as the block's supply pins, and horizontal
Metal5 straps over each SRAM that cross its Metal4 supply pins and join TopMetal1. Signals route on Metal2 to Metal5,
and TopMetal2 is left to the chip.

Spare cells
~~~~~~~~~~~

The block carries 260 spare cells, 0.47% of its 54,798 logic cells (buffers and tie cells not counted), so that a
later functional fix can be made in the metal layers alone. They are created after global placement and scan
stitching, and the detailed placer legalizes them with the rest. The spares stand in 40 clusters, each one row of
cells around its own ``sg13g2_tiehi`` and ``sg13g2_tielo``, and every second cluster also holds a flip-flop. Each
cell is named ``spare_<kind>_<n>``, and its output is left open.

=======  ===================  =====  ==========================================
Kind     Cell                 Count  Inputs
=======  ===================  =====  ==========================================
inv      ``sg13g2_inv_2``     80     low
nand2    ``sg13g2_nand2_1``   80     high
nor2     ``sg13g2_nor2_1``    40     low
buf      ``sg13g2_buf_8``     40     low
dff      ``sg13g2_dfrbpq_1``  20     ``D`` and ``CLK`` low, ``RESET_B`` high
=======  ===================  =====  ==========================================

The clusters are spread over the bands in proportion to their area. A track's band lies east of its SRAM and reaches
halfway to the neighbouring SRAMs, a channel lies between the keep-outs of a pair, and the north band spans the core
above the column. The clusters of a band sit on a regular grid, 280 um apart in a track's band and 217 by 248 um in
the north band, each on the row nearest to its grid point.

==============  ===================  ========  =================
Band            Clusters             Spares    Flip-flops
==============  ===================  ========  =================
track 0 to 7    3 in each            19 or 20  1 or 2 in each
channel 0 to 3  1 in each            6 or 7    1 in channels 0, 2
north           12 (6 by 2)          78        6
==============  ===================  ========  =================

The gates and tie cells are dont_touch, so that the resizer leaves them alone. The flip-flops are not, because a
dont_touch flip-flop stops the clock tree builder. A spare flip-flop's clock is tied low and its reset held inactive,
so it is never a sink of a clock tree and adds no load, skew or hold repair to ck_data. A fix that uses one connects
its ``CLK`` to a leaf clock net of its domain and its ``RESET_B`` to that domain's reset, and the clock report is
then rerun on the patched block.

A metal-only fix works on the routed database and moves no cell. The dont_touch flag of each spare that is used must
be cleared first, because OpenDB refuses to disconnect a pin (ODB-0370) or delete an instance (ODB-0362) that has
it. The spare's inputs are then moved from its tie net to the logic and its output to the loads, after which the
touched nets are rerouted incrementally and the block is signed off again.

``check_floorplan`` counts the spares by kind and by band. It fails when a kind is missing, a band holds none, a
gate or tie cell lacks dont_touch, a flip-flop has it, or an input of a spare is not driven by a tie cell. The CI
constraint check accepts unclocked registers only at the tied clock pins of spare flip-flops.

Revision 1.2 floorplan
~~~~~~~~~~~~~~~~~~~~~~

Revision 1.2 is the same netlist as 1.1 in a die of at most 2,200,000 um2, 85% of release 1.0's. The arrangement
above is kept, and only the sizes change. The core is the largest one of whole 0.48 um sites and 3.78 um rows whose
die, with the margins of 16 sites and two rows, is 1.5 times as tall as wide to the nearest row and within the
limit. That is 2,490 sites by 476 rows (1195.20 by 1799.28 um) and a die of 1210.56 by 1814.40 um (2,196,440 um2,
height 1.499 times the width). The synthesized cells with scan flip-flops (867,163 um2) and the SRAMs (460,164 um2)
fill 61.7% of the core at the floorplan.

The region sizes are set from the cell area of each region, counted in the synthesized hierarchy on the floorplan
database by ``flow/r1_2/region_areas.tcl``. The input strip holds the 72 ADC input registers. A pair's channel
holds the SRAM-side cells of its two tracks, which are the 25 write and read registers of each SRAM, its select
gates and its tie cells. A track's band holds the rest of its ``dtp_track``, and the north band holds the servo
channels, model, mailbox, ``dtp_regs``, the configuration and status crossings and ``dtp_ctrl``. Release 1.0's
routed cells come to 1.166 times its synthesized count, from clock trees, repair and hold buffers, spares and
antenna cells, and the same factor gives each region's area after layout. The free area of a region is its rows
outside the SRAMs, their 2 um halos and the closed gaps.

==========  ==================  ================  ==============  =========  ===============
Region      Synthesized (um2)   After layout      Free (um2)      Density    Release 1.0
==========  ==================  ================  ==============  =========  ===============
strip       4,572               5,332             51,823          0.10       0.10
channel     5,291 each          6,170 each        22,224 each     0.28       0.19
track       70,629 to 70,805    82,363 to 82,569  121,891 to      0.66 to    0.53 to 0.55
                                                  124,660         0.68
north band  284,253             331,478           531,501         0.62       0.51
total       875,279             1,020,696         1,663,959       0.61       0.50
==========  ==================  ================  ==============  =========  ===============

The synthesized total is that of the floorplan database, which holds one tie cell for each tied pin (8,194 um2
more than the die script's count). The last column applies the same counts to release 1.0's regions.

The gap between the backs of two pairs holds no cells, so it is only as wide as the two halos need (4 um, 6.67 um
on the row grid). After the eight SRAMs (1,095.76 um) and the three gaps, 683.5 um of the core's height remain for
the four channels and the north band. A channel of 56 um (59.59 um on the row grid) holds its registers at a quarter
of its area and leaves the rest of its half-density cap for the hold buffers that the shorter ADC-to-SRAM paths will
need. The column is then 1,354.13 um tall, and the north band of 445.15 um holds the ck_servo and pclk logic at
0.62, release 1.0's placement density, so the servo side keeps its place. The track bands, 733 um wide east of the
column, come out at 0.66 to 0.68. A wider channel would bring the track bands and the north band to about 0.65
each. Placement density is 0.66, chosen against 0.62 at global route (``runs/r11_r1_2_place.rst``). On the final
layout of runs r14 and r15 (release 1.2, the same layout) the regions came to 0.66 in the north band, 0.54 to 0.68 in the track bands, 0.34 to 0.44 in the
channels and 0.15 in the strip, 0.614 over the core.

The clock trees are built and balanced by the release's scripts. In the smaller die the balance target, the
latest leaf of the three clocks, lies about 0.07 ns later than in release 1.0, and after routing ck_data's SRAM
clock pins in tracks 6 and 7 arrive last, so that the skew with the derates came to 0.597 ns (run r13). Revision
1.2 therefore has a stage of its own on the routed database (``flow/r1_2/clock_skew.tcl``). It times ck_data's
leaves on the extraction at the slow corner, puts an ``sg13g2_buf_4`` in front of every group of leaves on one
driver whose early arrival lies more than 0.46 ns before the latest late arrival, and repeats until none does. The
new nets are routed incrementally, and the release's ECO repairs of both modes then run again on the result.

Revision 1.2's floorplan check (``flow/r1_2/check_floorplan.tcl``) gives the outline in sites and rows, the ratio,
the die area, the utilization at floorplan (0.59 to 0.65) and the placed density of each region, which must stay
under 0.75 in a band, 0.55 in a channel and 0.40 in the strip. The 260 spare cells are placed by the release's
script over the new bands.

Revision 1.3 speed grade
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.3 has revision 1.1's RTL and function with ck_data at 160 MHz (6.25 ns, setup uncertainty 0.1875 ns).
It keeps revision 1.2's die, pins and supply straps, so it drops into 1.2's place in the chip. Synthesis at
6.25 ns gives 1.1's netlist, and the floorplan is 1.2's. At the slow corner with 5% OCV the budgets are:

======================================  ============  ======================================================
Path                                    At 140 MHz    At 160 MHz
======================================  ============  ======================================================
ADC input (4.6 ns port delay)           2.33 ns       1.46 ns for the input buffer, the wire and the setup
detector output (3.2 ns port delay)     3.73 ns       2.86 ns for clock to output and the wire
SRAM read, ``B_CLK`` to capture flop    about 1.5 ns  about 0.65 ns, 0.34 ns after the scan flop's setup
reset release, stage to flip-flops      6.93 ns       6.06 ns
trim loop                               7 of 8        7 of 8 cycles, 8 where the seventh cycle has no release
======================================  ============  ======================================================

The SRAM read leaves no room for ``B_CLK`` to arrive after its capture flops. The tree builder puts the SRAMs on a
macro tree with the clock gates, and there tracks 6 and 7's SRAM clocks arrived last in 1.2. In 1.3 the tree step
takes every SRAM's ``A_CLK`` and ``B_CLK`` off that tree and removes the buffers left without loads, balances the
register leaves as the release does, and then hangs both pins on the capture flops' branch
(``flow/r1_3/sram_clock.tcl``). The read path then shares all but its last stage or two with the capture clocks.

The lead of ``B_CLK`` over the earliest of the 16 capture flops must stay positive for the read, and it counts in
the ck_data skew: a lead of 0.1 ns or more made the SRAMs the earliest leaves of the routed tree, which revision
1.2's skew stage then padded behind their capture flops (run r18). Routing moved the leads by up to 0.05 ns from the
tree stage's estimate, and leads behind a buffer of their own came about 0.025 ns later. The step therefore tries,
for each SRAM, every net of the capture flops' branch from the leaf up to two levels above within the fanout limit,
with the pins on the net directly or behind an ``sg13g2_buf_16`` or ``sg13g2_buf_8`` at the pin, and keeps the
configuration whose lead, less 0.025 ns where buffered, comes nearest 0.04 ns. Weaker buffers, or a buffer away
from the pin, moved once legalized by as much as the window is wide. Revision 1.3's skew stage leaves the SRAM clock
pins alone and pads only leaves more than 0.48 ns ahead of the latest. With the SRAMs off the macro tree the balance
target is 2.34 ns, against 2.52 ns in 1.2. In release 1.3 (run r20) the routed ck_data tree reached 2.432 ns with
0.455 ns of skew, and ``B_CLK`` led its capture flops by 0.007 to 0.057 ns at the slow corner.

The two-flop synchronizers into ck_data keep their depth. Their first stage has one period less its clock to output
and the second stage's setup to settle, about 5.5 ns at the slow corner at 160 MHz (6.4 ns at 140 MHz). The
feedforward bound is 40 ck_servo plus 6 ck_data periods end to end, which is about 837 ns at 160 MHz against
about 410 ns measured.

Revision 1.4 ECO
~~~~~~~~~~~~~~~~

Revision 1.4 is laid out on release 1.3's final database, since its change touches only the framing logic of the
two servo channels. Both syntheses of the servo channel are compared register by register, and the fan-in cones of
the ten points that differ in each channel (``burst_q``, ``taken_q``, ``frame_valid``, ``framing_error`` and the
enables of the clock gates of burst A's time and of the frame) are copied from 1.4's netlist. A copied net that
gives the values of a released net takes that net instead, so 111 gates are new in each channel. The released gates
that are left without a load are removed, 67 in each channel. The new registers are scan flops like every other,
stitched into chain 6 after ``back_q[0]`` of their channel, and take their clock, reset and scan enable from a branch
of their channel's trees with room below the fanout limit. New loads that would take a released net over 8 sinks
go behind ``sg13g2_buf_4`` buffers of their own, six in each channel. Only the new cells are placed, within 150 by 60 um of the mean of
the cells on their data nets, since the north band has little room near the channels. The nets whose pins changed
are routed again, and every other cell keeps its master, place and orientation (sign-off's frozen check). The servo
channels run at 50 MHz, so the new logic has most of its 20 ns period to spare.

Test
----

Full scan in the ``shift`` mode uses eight chains of ``sg13g2_sdfrbpq_1`` flip-flops: chains 0 to 5 on ck_data, 6
on ck_servo and 7 on pclk, balanced within a domain. No chain crosses a clock domain or ends on a synchronizer's first
stage. In ``shift`` the tester's 25 MHz clock drives all three clock ports, ``test_mode`` and ``scan_en`` are 1, the
SRAMs' memory enables are held low, every reset follows ``por_n`` and every clock gate is open.

RTL freeze
----------

The RTL was frozen at commit 8fe92e1, with ``TAPS`` = 3, and two changes have followed, each for a reason given
in its commit: clock gates on the servo channels' registers (03f12c7), and the trim loop's integral with the
streams over its working range (a53ee20). The RTL is frozen at a53ee20. The frozen outline is a die of 1316.64 by 1969.38 um
(2.593 mm2) with a core of 1301.28 by 1954.26 um. A later change of the RTL needs a reason from a report, a review
or a failing test, given in its commit and in the run record that follows it.

Revisions
---------

Release 1.0 is the layout of run r08 (commit c20ff83), to which run r24 (commit dbcbc18) added antenna diodes at
the SRAMs as the last stage of its chain. Revision 1.1 is made from that layout by a metal-only change with spare
cells, and its RTL is that of 1.0 with two constants changed:

==========================  ====================  ====================
Constant                    1.0                   1.1
==========================  ====================  ====================
``ID``                      0x44545031 ("DTP1")   0x44545032 ("DTP2")
Reset of ``TRACK_ENABLE``   0xFF                  0x00
==========================  ====================  ====================

In 1.1 the new reset value applies to the staging register and the committed copy in pclk and to the ck_data
shadow. After ``por_n`` every track therefore stays inactive, releases nothing and keeps ``det_valid`` low until
software has written ``TRACK_ENABLE`` and committed it. A reset of the ck_data domain alone clears the shadow, which
then loads the committed copy again through the request after the reset (Configuration crossing), so a retune
restarts the enabled tracks as in 1.0. Ports, registers, latencies and throughput are those of 1.0.

Revision 1.2 has the RTL and function of 1.1 and is laid out again from 1.1's synthesis in a smaller outline
(Revision 1.2 floorplan). Its ports, registers, latencies and throughput are those of 1.1. It was released as
release 1.2 by run r15 at commit 4f026d1, and its layout got the same antenna stage in run r24.

Revision 1.3 has the RTL and function of 1.1 with ck_data at 160 MHz in 1.2's outline (Revision 1.3 speed grade).
Its ports, registers and latencies in cycles are those of 1.1, and its throughput is eight samples per 6.25 ns.

Revision 1.4 is revision 1.3 with the gap of the servo channel's burst framing counted in samples (Servo channel).
Releases 1.0 to 1.3 compare the 16-bit difference of the two stripe times with ``GAP_MAX``, so there a stripe
65,536 x k + d samples after the previous stripe of its burst, with d at most ``GAP_MAX``, continues the burst.
When the tape stops inside a burst and restarts, such a release builds a frame from stripes of two passes and fits
it without a framing error. In 1.4 each channel keeps two more registers: ``decided_q`` marks the cycle after each
sample's stripe decision, and ``lapped_q`` holds that a decided sample of the open burst had the last stripe's time
(``eco/r1_4/rtl.patch``). Ports, registers, latencies and throughput are those of 1.3. Its layout is release 1.3's
final database with the changed cones of the servo channels replaced (Revision 1.4 ECO).
