Surviving mutants
=================

Sign-off's mutant check passes (29 of 30 caught over all modules and 18 of
20 in control logic, run ``ci`` on commit ``fb81be6``). The draw is the same as
in run ``release_e695365``. Eight mutants survived the first draw. Directed
checks in the bench now catch five of them (one timeout per missing arrival,
one late position at a time, repeated reads of idle predictor memories, writes
to the read-only shot buffer space, and a frame error reported in the cycle of
the X and Y arrivals). The last of these catches predictor X's start without
its link-down term, which needs the link to go down in the very cycle in which
a held sample would start. The reset edges run lines up the X, Y and error
toggles inside one core cycle with rx_clk at 1.1 ns a beat, and then predictor
X runs the sample while predictor Y drops it. The other three change nothing
that the pins can show.

=======================================  ===============================================================
mutant                                   why no pin-level check sees it
=======================================  ===============================================================
lane settings clock gate, clock          the working copy loads half a cycle early with the same staged
inverted                                 values, and nothing reads it before the next rising edge
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle                       start sets it
history read enable during writes        only write-through data reaches DOUT, which no pass or SPI read
                                         uses
=======================================  ===============================================================

Clock gates (release 1.3)
-------------------------

Sign-off's function checks on the final gated RTL of ``18371b0`` (run
``mutants``, ``signoff run signoff/dcu.toml --only
lock,design,bench,coverage,mutants -j 8``, 7.5 minutes) passed::

  PASS  bench        17 of 17 items passed, 130 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 449 s

=======================  ===================  ====================  ======================
figure                   release_ea08940      mutants, ``58de52d``  mutants, ``18371b0``
=======================  ===================  ====================  ======================
lines covered            100%                 100% (1,031 of        100% (1,070 of 1,070)
                                              1,031)
branches covered         99.8%                99.8% (448 of 449)    99.8% (457 of 458)
mutants caught, all      29 of 30             28 of 30              29 of 30 (bar 26)
mutants caught, control  18 of 20             18 of 20              18 of 20 (bar 14)
=======================  ===================  ====================  ======================

The ``58de52d`` column is the intermediate RTL of 73 gates. The branch left
is still the ``else`` at ``rtl/spi_target.sv:77``. One mutant of control
logic (``lane_lerp`` ``quantity`` never reset) was proved equivalent and
replaced, as on ``58de52d``. The twelve runs took 42 s in sign-off's bench,
over the 40 s budget, with other jobs on the machine. Three mutants survive:

=======================================  ===============================================================
mutant (number in ``mutants.csv``)       why no pin-level check sees it
=======================================  ===============================================================
grid bank oe ``read_done`` never reset   the clock runs in reset, so ``read_done`` takes
(14, all)                                ``enable && !write``, which is 0 there, at the first edge, and
                                         the gate is open in reset by its own ``!rst_n`` term anyway.
                                         Only the value between power-up and that edge is free.
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle (99, control)         start sets it
history read enable during writes        only write-through data reaches DOUT, which no pass or SPI read
(101, control)                           uses (the history wrapper has no read gate in the final RTL)
=======================================  ===============================================================

Survivors 99 and 101 are those of release 1.2.

Bench patch
~~~~~~~~~~~

Survivor 14 changes only the gate's state before the first clock edge, so
only a look inside the design can see it. The bench is locked, and the
test is kept as a patch of a copy of it:

==================================================  ===========================================================
patch                                               test
==================================================  ===========================================================
``tests/bench_patches/read_done_no_reset.patch``    at every clk_core edge in core reset, ``read_done`` of all
                                                    four grid wrappers must be 0, read before the edge loads it
==================================================  ===========================================================

``read_done_no_reset.mutant`` beside it is the survivor as a patch of the
RTL, with the clear taken out of ``dcu_sram_256x48`` (all four banks, where
sign-off's mutant takes bank oe alone). ``make bench-patches`` applies the
patch to a copy of ``tb/`` and runs the workload run in the four-state
simulator on a copy of the RTL and on a copy with the mutant. On
``51411b7``::

  read_done_no_reset  rtl  passes
  read_done_no_reset  mutant  fails     workload: BENCH FAIL a grid read gate's read_done not cleared by the core reset (workload, 3.7 ns)
  BENCH PATCHES PASS: 1 of 1

The mutant's ``read_done`` is ``x`` until the first edge, so the patch
catches it through the four-state simulator. In two states it powers up
at 0 and the patch would need a reset that falls in the cycle after a grid
read, which no run was checked for. The unpatched bench passes on the mutant
in the same simulator. The patched bench passed 11 of the 12 runs on the
RTL. The ``reset_edges`` run fails in the four-state simulator with the
unpatched bench too, on this RTL, on ``58de52d``'s and on release 1.2's
(``drain 0 word 0 sent x 0xxxxx``, at 31,843 ns), while it passes in
sign-off's two-state simulator. The cause is a grid word that the run's own
reset leaves unwritten and a four-state product with a fraction of 0
(``runs/reset_edges_xstate.rst``), not the chip.

The patch is not taken into the lock. It reaches inside ``dut``, which the
pin-level bench avoids so that every netlist can run it, and the gate-level
simulations could not elaborate it. ``make bench-patches`` stays as the
project's own check on the RTL, and survivor 14 stays a survivor of
sign-off's draw: all it changes is a grid read gate's ``read_done`` before
the first clock edge in reset, in four states. With the bench that takes
``+rx_period_ns`` (``f7cff05``) the patch still applies, and ``make
bench-patches`` gave the same three lines on ``202140e``.

Own mutants of the gates
~~~~~~~~~~~~~~~~~~~~~~~~

The own mutants were rebased onto the final RTL in ``18371b0``. The irq
patches were made again for the gated ``reg_file.sv``, ``read_gate_early``
moved to the grid wrapper, since the shot buffer's wrapper has no read gate
any more, and ``coef_read_gate_early`` went with the coefficient read gate.
``make new-mutants`` on ``18371b0`` caught all nine in 65 s::

  passes    unchanged  overrun
  passes    unchanged  workload
  caught    centre_gate_on_dose  workload: BENCH FAIL drain 0 word 0 sent x 0x33eb y 0x51d2 ticks 0x3396, ...
  caught    read_gate_early  workload: BENCH FAIL drain 0 word 3 sent x 0x407a y 0x5249 ticks 0x4fb2, ...
  MUTANTS PASS: 9 of 9 caught

The seven overrun patches failed the overrun run with the first failures
listed under Overrun flags by axis below, ``overrun_y_irq_term`` now with
``irq not 1 within 10 cycles of IRQ_MASK bit 6 with PRED_OVERRUN_Y set``.
The survivors of the first draw of own gate mutants on ``58de52d``
(``staged_gate_no_reset``, ``read_gate_no_reset`` and
``group_gate_on_read``) were not tried again on the final RTL.

On the same commit ``make bench``, ``make xcheck`` (4,000 cycles from reset,
no unknown output), ``make cases-current`` and ``make model-test`` (58
passed) passed. ``make cases-current`` leaves out ``mutants/`` now.

Overrun flags by axis (release 1.2)
-----------------------------------

Release 1.2 splits PRED_OVERRUN into PRED_OVERRUN_X (STATUS bit 2) and
PRED_OVERRUN_Y (bit 6). No mutant of sign-off's draw falls in the new flag
logic of ``reg_file``, so the project has its own against it. The bench's overrun
run now goes on in traffic after its case and drops samples by X alone, by Y
alone and by both axes in one sample, using rx_clk timing only. It writes 1 to
each flag while the other is set, lines a write of 1 to bit 6 up with a Y drop
in the same cycle (and one cycle either side), checks ``irq`` with and without
IRQ_MASK bit 6, and takes bit 6 through an ``spi_cs_n`` cut, CONTROL.RX_RESET,
``rst_n`` and ``rst_n`` with clk_core stopped.

``make new-mutants`` applies each patch of ``tests/cases/mutants`` to a copy of
the RTL under ``build/dcu/checks/mutants`` and runs the overrun run on it in
the four-state simulator. The unchanged copy must pass first. On commit
``cfabd42`` it caught all seven (24 s)::

  passes    unchanged  overrun
  caught    overrun_y_clear  overrun: BENCH FAIL a write of 1 to PRED_OVERRUN_Y in the cycle of a Y drop cleared the flag (overrun, 637979.9 ns)
  MUTANTS PASS: 7 of 7 caught

=======================  ===============================  ============================================
patch                    change in ``reg_file.sv``        first failure in the overrun run
=======================  ===============================  ============================================
overrun_y_set            bit 6 set by X's overrun         STATUS 0x00 after a Y drop, expected 0x40
overrun_y_clear          a write of 1 wins over the Y     write of 1 in the cycle of a Y drop cleared
                         drop in the same cycle           the flag
overrun_y_irq_term       bit 6 left out of ``irq``        irq not high with IRQ_MASK bit 6 and the
                                                          flag set
overrun_y_irq_unmasked   bit 6 drives ``irq`` whatever    irq rose with IRQ_MASK bit 6 clear
                         its mask bit
overrun_y_read           bit 6 reads 0                    STATUS 0x04 after the case's burst,
                                                          expected 0x44
overrun_x_event          bit 2 set by either axis         STATUS 0x44 after a Y drop, expected 0x40
overrun_y_rx_reset       CONTROL.RX_RESET clears bit 6    STATUS 0x21 in rx soft reset, expected 0x41
=======================  ===============================  ============================================

The write against the drop is timed from ``irq``. A Y drop raised ``irq`` 43
cycles after the clk_core edge before its burst began, and a write of 1 took
it low 5 cycles after the edge before its last sck edge. Only the write in the
drop's own cycle can tell whether the drop wins. The written RTL keeps the flag
there, drops ``irq`` for exactly one cycle when the write comes one cycle
early, and clears the flag when it comes one cycle late, so the timing is exact.

The check was seen to fail on four bad inputs, each given as MUTANT_CASES:

* a patch that changes only a comment survives (``SURVIVED comment_only``,
  exit 2),
* the ``overrun_y_set`` patch with one context line altered does not apply
  (``Hunk #1 FAILED at 178``, exit 2),
* a patch with a syntax error ends without the bench's verdict (exit 2),
* an empty folder has no patches (exit 2).

``MUTANT_TESTS=no_such_run`` fails as well, because the unchanged RTL then
fails too.

Sign-off's coverage and mutant checks (``make bench-mutants``, run ``ci`` on
commit ``44d7a1d``, whose bench and RTL are those of ``cfabd42``) passed with
the figures of release 1.1 and the same three survivors::

  PASS  bench        17 of 17 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  mutants      2 of 2 items passed, 411 s

=======================  ===================  ===================
figure                   release_f92aee0      ci, ``44d7a1d``
=======================  ===================  ===================
lines covered            100%                 100% (992 of 992)
branches covered         99.8%                99.8% (443 of 444)
mutants caught, all      29 of 30             29 of 30
mutants caught, control  18 of 20             18 of 20
=======================  ===================  ===================

Release 1.1's mutant counts follow from the three survivors its report lists.
The branch left is still the ``else`` at ``rtl/spi_target.sv:77``.

The overrun run grew from 571 to 743 us of simulated time (``make bench`` on
``999d962`` and on ``cfabd42``). The twelve runs took 25.7 s together in run
``ci`` and 22.5 s in ``make bench`` on ``cfabd42``, against the 40 s budget.
Other jobs shared the machine, and during this work the twelve runs took
between 19.8 and 29.3 s.

Not checked: the four-state simulator ran only the overrun run, and gate-level
simulation was not run. ``make cases-current`` now fails with ``Only in
tests/cases: mutants``, because the patches are not written by the generator.
Its ``diff`` needs ``-x mutants`` beside ``-x eco`` in the Makefile.
