r16: make signoff at the final checks' commit, on r15's build
=============================================================

Commit c46f2b9, ``make signoff`` in r15's clone after a fast-forward from 4f026d1, on r15's build. The commits
between change checks, records and documents only: the DEF comparison of release 1.2 (``runs/r15_def.sha256``), the
negative case ``clock_slew``, and the four-state check that counts each track's ``det_valid`` after the second
``por_n`` and simulates netlists with each flip-flop's ``Q`` 10 ps after its clock. No flow stage ran again: the
stages' input sums were unchanged, so make rewrote only the views, then ran the three sign-off runs, the worst-path
reports and the project's checks. It took 75 minutes (``real 74m40s``) and make exited 0.

::

    build/flow/results/ihp-sg13g2/dtp/base/7_eco.def: OK
    build/r1_1/flow/results/ihp-sg13g2/dtp/base/8_r1_1.def: OK
    build/r1_2/flow/results/ihp-sg13g2/dtp/base/8_eco.def: OK
    SIGNOFF PASS dtp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS dtp_r1_2: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed on the three layouts, with the figures of r15; the worst-path reports are equal to r15's
file for file. The four-state check on the final netlists::

    1.0  x-check: det_valid beats 21121, after the second por_n 571 on each track, pos_valid pulses 3 (1 after)
    1.1  x-check: det_valid beats 21375, after the second por_n 594 on each track, pos_valid pulses 3 (1 after)
    1.2  x-check: det_valid beats 21375, after the second por_n 594 on each track, pos_valid pulses 3 (1 after)

``runs/signoff.csv`` of the clone was unchanged after the run. This run is not from a clean checkout; r15 is the
release run of the three layouts, and r16 shows the checks added after it passing in ``make signoff``.
