Data timing predictor: ports and registers
==========================================

Everything that a user sees of ``dtp`` at its ports and registers is given here. Behaviour inside the block is in
:doc:`spec`.

Ports
-----

========================  =====  =====  ==========  ======  =================================================
Port                      Dir    Width  Clock       Edge    Meaning
========================  =====  =====  ==========  ======  =================================================
``ck_data``               in     1                  west    sample clock, 20 to 140 MHz while its domain is
                                                            out of reset
``ck_servo``              in     1                  west    servo clock, 50 MHz
``pclk``                  in     1                  north   APB clock, 40 MHz
``por_n``                 in     1      async       north   power-on reset, low active
``retune_req``            in     1      async       west    ck_data stop and reset, high active
``adc_data``              in     64     ck_data     west    track k's sample in bits 8k+7:8k
``adc_valid``             in     1      ck_data     west    all eight samples valid
``servo_data``            in     16     ck_servo    west    channel 0 in bits 7:0, channel 1 in 15:8
``servo_strobe``          in     1      ck_servo    west    both servo samples valid
``det_data``              out    64     ck_data     east    track k's output in bits 8k+7:8k
``det_valid``             out    8      ck_data     east    bit k: track k's output is new in this cycle
``paddr``                 in     12     pclk        north   APB3
``psel``, ``penable``,    in     1      pclk        north   APB3
``pwrite``
``pwdata``                in     32     pclk        north   APB3
``prdata``                out    32     pclk        north   APB3
``pready``, ``pslverr``   out    1      pclk        north   APB3
``pos_data``              out    32     ck_servo    north   velocity in 31:16, position in 15:0
``pos_valid``             out    1      ck_servo    north   ``pos_data`` is new in this cycle
``test_mode``             in     1                  south   1 in the shift mode and all test modes
``scan_en``               in     1                  south   scan shift enable
``scan_in``               in     8                  south   chain inputs
``scan_out``              out    8                  south   chain outputs; 0 in the RTL
========================  =====  =====  ==========  ======  =================================================

Every input is sampled on the rising edge of its clock. Every output comes from a flip-flop. ``det_data`` holds
its last value while ``det_valid`` is low, and ``pos_data`` holds between ``pos_valid`` pulses. While a domain is in
reset, its inputs are ignored, ``det_valid``, ``pos_valid`` and ``pready`` are low, and the data outputs are 0.

Data
~~~~

A track's samples are taken in each cycle in which ``adc_valid`` is high, and numbered from 0 after the track's
reset. Its outputs are numbered from 0 as well. With the trim loop open (gains 0 since the track's start) and
``INC`` constant, output ``m`` is the interpolation at the read position ``m x INC`` of the samples taken since the
reset::

    R[m]  = m * INC  (26 bits, 16 fraction bits)       i = R[m] >> 16      p = bits 15:11 of R[m]
    y[m]  = clamp((sum over j of c[p][j] * x[i + j] + 128) >>> 8, -128, 127)

The first output appears once ``W - TAPS >= OFF``, and at an increment of 1.0 one output follows in every cycle.
With the loop closed, the phase law of :doc:`spec` (Trim loop) applies.

Servo and positioner
~~~~~~~~~~~~~~~~~~~~

A servo sample of each channel is taken in each cycle in which ``servo_strobe`` is high. For each fit of the two
channels' frames, ``pos_valid`` is high for one cycle with ``pos_data`` = ``{VEL, POS}`` as in :doc:`spec`
(Model). A fit is made for every pair of frames, so the number of ``pos_valid`` pulses equals the number of
complete frames that both channels have received, and a stop of ck_data changes nothing on this side.

Registers
---------

The APB3 slave has 32-bit registers at byte addresses with ``paddr[1:0]`` = 0. Reads of a configuration register
return the staging value that software wrote. Unused bits read 0 and ignore writes.

======  ==================  ======  ============  =========================================================
Offset  Name                Access  Reset         Fields
======  ==================  ======  ============  =========================================================
0x000   ``ID``              RO      by revision   identification
0x004   ``COMMIT``          RW      0             write bit 0 = 1: commit; read bit 0: a commit is outstanding
0x008   ``STATUS``          RO      0             see below
0x00C   ``STATUS_CLEAR``    W1C     0             write 1 to clear the sticky ``STATUS`` bit at that position;
                                                  reads 0
0x010   ``FIT_COUNT``       RO      0             15:0 number of fits since ``por_n``, modulo 2^16
0x014   ``POSITION``        RO      0             last ``pos_data``
0x020   ``RATE``            RW      0x418937      23:0 data-rate constant (``INC`` = ``RATE`` x ``ACS`` / 2^17)
0x024   ``VEL_K``           RW      0             31:0 velocity constant (``VEL`` = ``VEL_K`` / ``ACS``)
0x028   ``OFFSET_BASE``     RW      0x040         8:0 base offset in samples
0x02C   ``SERVO_THRESH``    RW      0x0100        12:0 stripe threshold, signed
0x030   ``BURST_LEN``       RW      0x4455        3:0 burst A, 7:4 B, 11:8 C, 15:12 D, stripes each
0x034   ``GAP_MAX``         RW      0x0040        15:0 largest gap between stripes of one burst, in samples
0x038   ``TRACK_ENABLE``    RW      by revision   7:0 bit k enables track k
0x100   ``TRACK_OFFSET_k``  RW      0             9:0 offset of track k in samples, signed (k at 0x20 k)
0x104   ``TILT_COEF_k``     RW      0             11:0 tilt coefficient of track k, signed
0x108   ``TRIM_GAIN_k``     RW      0             7:0 ``KP``, 15:8 ``KI`` of track k
0x10C   ``TRACK_LAG_k``     RO      0             9:0 lag of track k, signed, sign-extended to bit 31
======  ==================  ======  ============  =========================================================

Per-track registers lie at 0x100 + 0x20 k + offset for k = 0 to 7. ``ID`` and the reset value of
``TRACK_ENABLE`` depend on the revision. ``ID`` reads the ASCII characters "DTP1" in release 1.0 and "DTP2" in
revision 1.1, so software can tell the two apart.

========  ==============  ============  ===========================================================================
Revision  ``ID``          Reset of      Software after ``por_n``
                          TRACK_ENABLE
========  ==============  ============  ===========================================================================
1.0       0x44545031      0xFF          needs no write of ``TRACK_ENABLE``, since every track is enabled from reset
1.1       0x44545032      0x00          must write ``TRACK_ENABLE`` and then 1 to ``COMMIT`` before any track
                                        becomes active and raises ``det_valid``
========  ==============  ============  ===========================================================================

In 1.1 the reset value applies to the staging register, the committed copy and ck_data's copy alike. A reset of
the ck_data domain alone (``retune_req``) leaves the committed copy as software committed it, and ck_data loads it
again when it leaves reset, as in 1.0. The two revisions have the same ports, registers, latencies and throughput.

ck_servo takes ``RATE``, ``VEL_K``, ``OFFSET_BASE``, ``SERVO_THRESH``, ``BURST_LEN``, ``GAP_MAX``,
``TRACK_OFFSET_k`` and ``TILT_COEF_k``. ck_data takes ``TRACK_ENABLE`` and ``TRIM_GAIN_k``. Each takes them only
from a commit.

=====  ===============  ==========================================================================================
Bit    Name             ``STATUS``
=====  ===============  ==========================================================================================
0      ``BUSY``         a commit is outstanding towards some destination
1      ``PUBLISHED``    a commit was written since ``por_n``, and ck_servo has applied the last one. The model
                        has then republished its bank from it, or had no fit to republish
2      ``FIT_VALID``    at least one fit since ``por_n``
3      ``DATA_RESET``   the ck_data domain is in reset (synchronized to pclk)
15:8   ``OVERRUN``      sticky: track k overran while active
23:16  ``OFF_CLAMP``    sticky: track k's offset was clamped
24     ``INC_CLAMP``    sticky: the increment was clamped
25     ``FRAMING``      sticky: a servo framing error, or a frame replaced before it was fitted
=====  ===============  ==========================================================================================

``FIT_COUNT``, ``POSITION``, ``TRACK_LAG_k`` and the sticky bits come from the status snapshots and lag their
sources by at most 7 cycles of the sending clock plus 8 pclk cycles.

Transfers
~~~~~~~~~

Every transfer has one wait-free access phase, except a write of 1 to ``COMMIT`` while ``BUSY`` is 1, which is held
with ``pready`` low until ``BUSY`` falls and then carried out. A write takes effect at the edge that ends its access
phase. ``prdata``, ``pready`` and ``pslverr`` come from registers loaded at the end of the setup phase, so a read
that directly follows a write returns the written value.

``pslverr`` is 1 for an address outside the map, for ``paddr[1:0]`` other than 0, and for a write to a read-only
register. Such a transfer changes nothing and reads 0.

Requests that meet
------------------

=========================================================  ===============================================================
Case                                                       Outcome
=========================================================  ===============================================================
APB write to a staging register while a commit is          the staging register takes the write at once; the committed copy
outstanding                                                and the destinations are unchanged until the next commit
``COMMIT`` write while a commit is outstanding             held with ``pready`` low until every destination has
                                                           acknowledged, then carried out
``COMMIT`` write while ck_data is in reset                 carried out at once; ck_data counts as having acknowledged and
                                                           receives the committed copy when it leaves reset
``STATUS_CLEAR`` and a new event on the same bit           the bit stays set
A ck_data snapshot in flight when ``retune_req`` rises     discarded unless pclk has already seen its toggle. The
                                                           ``OVERRUN`` events of a discarded snapshot are lost with the
                                                           track state that they describe
Both SRAM ports on one word in one cycle                   never happens: a word is read only in a later cycle than its
                                                           write
Bank select toggles while ck_data is stopped or in reset   the receiver loads the bank that the synchronized select names,
                                                           three cycles after the reset ends, if its valid bit is set
Bank select toggles in the three cycles after a reset      the settle load takes the value then named, and a later change
                                                           loads again
Fit and commit at the same time in ck_servo                the fit is published first, then the republish for the commit
Fit whose frames complete during a commit's republish      the fit waits for the republish and is published after it
First APB transfer after the pclk reset ends               completes normally; ``pready`` is low until the reset ends
First ADC sample after a track's reset ends                is sample 0 of the track
First servo strobe after the ck_servo reset ends           is sample 0 of both channels
``por_n`` and ``retune_req`` together                      ``por_n`` governs: every domain is reset
=========================================================  ===============================================================
