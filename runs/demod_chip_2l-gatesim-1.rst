demod_chip_2l gate simulation with the timing integrator held to carrier lock
=============================================================================

Commit 697a293 holds the derivative's timing integrator until carrier lock
as well as timing lock (``timing_loop`` parameter ``CARRIER_RELEASE``, set by
``demod_core`` to ``FFE_LANES > 1``), because timing lock came while the
loop's phase error still averaged +800 to +2,300 and the integrator took
that for a rate offset (``doc/equalizer.rst``, Two-lane derivative). The
one-lane chip's synthesized netlist stayed release 1.0's (sha256
77406238d9169944...). The derivative was synthesized and laid out again at
eight threads (routed: 52.9% of the free core, setup +0.398 ns and hold
+0.054 ns by the layout's own timer, no router violation), and two groups of
sign-off were run on it:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/demod_chip_2l.toml --only gatesim``
     - PASS, 24 of 24 items (both netlists, three random starts and all
       ones), 175 s
   * - ``make function-demod_chip_2l`` (lock, design, bench, coverage,
       mutants)
     - PASS, 5.4441 Msym/s, pre-echo at 30.5 dB MER

Before the change the same group failed 3 of 24 items
(``runs/demod_chip_2l-signoff-1.rst``). The taps run from 14 random starts in
RTL with the datapath clear's edge now passes as well, where 10 of 14 failed.

Not run on this layout: the whole sign-off (DRC, LVS and the rest), the
project's own checks and the hand-off. The derivative is therefore not yet
signed off. The margin is thin: from one start the mean error still reached
3,113 while channel A was locked, sampled every 1,024 cycles.
