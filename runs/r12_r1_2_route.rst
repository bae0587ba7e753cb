r12: revision 1.2 routed in the development build; sign-off stopped out of memory
================================================================================

Commit c627b6b, the configuration chosen in r11 (placement density 0.66), continued from r11's global route in the
development build on seven threads: detailed routing, fill, the ECO stage and sign-off without ``--record``, side
by side with the release run r13 of the same commit. Every database up to ``6_final`` came out byte for byte as in
r13, so r12's figures are r13's for revision 1.2.

Detailed routing ended with no violation after six iterations, and again after the antenna repair's second pass.
The ECO stage buffered two nets with a slew miss and four hold endpoints in shift, and its reports on the routed
layout read::

    eco: 6_final   func  slow  setup    0.597 ns (0 ends)  hold    0.240 ns (0 ends)  slew 2  capacitance 0  fanout 0
    eco: 6_final   func  fast  setup    1.696 ns (0 ends)  hold    0.056 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 7_eco     func  slow  setup    0.598 ns (0 ends)  hold    0.240 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 7_eco     func  fast  setup    1.698 ns (0 ends)  hold    0.042 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 7_eco     shift slow  setup   19.128 ns (0 ends)  hold    0.240 ns (0 ends)  slew 0  capacitance 0  fanout 0
    eco: 7_eco     shift fast  setup   25.481 ns (0 ends)  hold    0.076 ns (0 ends)  slew 0  capacitance 0  fanout 0

Sign-off passed 25 checks and had three not applicable (lock, frozen, rebuilt) when the kernel stopped it for
memory, with mutants, goals and record still running: lvs, drc, antenna, routing, slack, electrical, clocks,
crossings, equiv, gatesim, bench, coverage, ir, power and the rest. At that time r13 ran three sign-off runs, each
of whose main process held about 8.5 GB, and the machine's 47 GB were used up. ``make signoff`` now lets revision
1.1's sign-off run start only after release 1.0's, so no more than two run at once.

The worst-path report on sign-off's extraction (``make worst-paths-1.2``) ran before the stop was noticed and gives
the same worst slacks as the ECO stage: ck_data +0.598 ns setup at slow and +0.042 ns hold at fast (track 1's write
address into its SRAM), ck_servo +8.980 / +0.080 ns, pclk +2.062 / +0.092 ns, and in shift +19.128 / +0.076 ns.
