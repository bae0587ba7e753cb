Data timing predictor: integration notes
========================================

These rules bind the chip around ``dtp``. Ports and registers are described in :doc:`interface`.

Clocks
------

ck_data must run whenever its domain is out of reset. A configuration commit waits for an acknowledge from ck_data,
so a stopped ck_data outside reset holds every later commit, and ``pready`` with it. ck_servo and pclk run whenever
``por_n`` is high. The three clocks are asynchronous to each other, and the block makes no assumption about their
phases.

Retune sequence
---------------

A change of tape speed retunes the read-channel PLL. The drive controller:

1. raises ``retune_req``. The ck_data domain enters reset at once, and its root gate closes two raw ck_data cycles
   later, before the PLL output may become irregular;
2. retunes the PLL;
3. writes ``RATE`` for the new sample rate and any other configuration, then writes 1 to ``COMMIT``;
4. waits until ``STATUS.PUBLISHED`` reads 1. The model has then republished the prediction bank from its last fit
   with the new ``RATE``;
5. lowers ``retune_req`` once the PLL has locked, and at least one ck_servo cycle after step 4.

The ck_data domain leaves reset about seven ck_data cycles after step 5, loads the committed configuration and the
published bank, and releases its first outputs once each track's lag has reached its offset. A track's ADC samples
are numbered from its reset, so the first sample with ``adc_valid`` high after the release is sample 0.

If the tape has not moved since ``por_n``, there is no fit to republish, and the tracks keep ``det_valid`` low until
the first fit arrives.

Resets
------

==============  ============  ===================================================================================
Input           Minimum       Condition
==============  ============  ===================================================================================
``por_n`` low   100 ns        ck_data, ck_servo and pclk running
``retune_req``  100 ns        pclk running
==============  ============  ===================================================================================

Both are asynchronous and may change at any time. They are synchronized inside the block, and the chip needs no
synchronizer of its own. Neither may glitch shorter than its minimum.

Test
----

==============  ==============================================================================================
Pin             Use
==============  ==============================================================================================
``test_mode``   0 in functional use. 1 in every test mode: resets follow ``por_n``, ``retune_req`` is ignored,
                and the ck_data root gate is open.
``scan_en``     0 in functional use. 1 shifts the chains, opens every clock gate and holds the SRAMs disabled.
``scan_in``     chain inputs: 0 to 5 on ck_data, 6 on ck_servo, 7 on pclk
``scan_out``    chain outputs, in the same order
==============  ==============================================================================================

In the shift mode the tester drives one 25 MHz clock on ``ck_data``, ``ck_servo`` and ``pclk``. The chains do not
include the SRAMs, whose BIST ports are tied inactive.

Power
-----

The block's supply pins are vertical TopMetal1 straps. The chip connects them from TopMetal2 and owns that layer.
The block's own share of the static IR drop limit of 3% is reported in the run records.
