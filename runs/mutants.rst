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

Sign-off's function checks on the gated RTL of ``58de52d`` (run ``mutants``,
``signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants -j
8``, 10 minutes) passed::

  PASS  bench        17 of 17 items passed, 207 s
  PASS  coverage     3 of 3 items passed, 214 s
  PASS  mutants      2 of 2 items passed, 528 s

=======================  ===================  ===================
figure                   release_ea08940      mutants, ``58de52d``
=======================  ===================  ===================
lines covered            100%                 100% (1,031 of 1,031)
branches covered         99.8%                99.8% (448 of 449)
mutants caught, all      29 of 30             28 of 30 (bar 26)
mutants caught, control  18 of 20             18 of 20 (bar 14)
=======================  ===================  ===================

The gates changed the text of nine RTL files, so the draw moved. Two
survivors of release 1.2 are drawn again (the predictor Y cycle counter and
the history read enable during writes), and the working copy's gate clock is
not in this draw. Two new survivors sit in the SRAM read gates. One mutant of
control logic (``lane_lerp`` ``quantity`` never reset) was proved equivalent
and replaced. No survivor changes anything that the pins can show with the
kit's macro models, so no bench patch can catch one, and
``tests/bench_patches`` has none.

=======================================  ===============================================================
mutant (number in ``mutants.csv``)       why no pin-level check sees it
=======================================  ===============================================================
shot buffer A read gate, ``!rst_n``      the gate is open in every cycle out of reset, so the read
inverted (10, all)                       register loads as in release 1.2, and DOUT holds between reads
grid bank oe ``read_done`` never reset   ``read_done`` still follows the last cycle's read, so only its
(14, all)                                power-up value is free, and a stray 1 loads an unchanged DOUT
predictor Y cycle counter, bit 1         the counter is read only while a pass runs, and every pass
flipped while idle (99, control)         start sets it
history read enable during writes        only write-through data reaches DOUT, and the gated read
(101, control)                           register does not load after a write
=======================================  ===============================================================

The first two take only power. The equivalence proof of the read registers
(``runs/equiv_gates.rst``) covers the gate's function, and neither mutant
changes it with a macro whose DOUT changes only on a read.

Own mutants of the gates
~~~~~~~~~~~~~~~~~~~~~~~~

The seven patches of the overrun flags apply to the gated RTL unchanged,
without offset or fuzz, since ``reg_file.sv`` is as in release 1.2. Six
patches of the new gates' enables were tried first in a scratch folder
(``make new-mutants MUTANT_CASES=... MUTANT_TESTS="workload grid_edges
spi_access"``). Three are caught and joined ``tests/cases/mutants``:

=======================  ==================================  ====================================================
patch                    change                              first failure
=======================  ==================================  ====================================================
read_gate_early          shot buffer read gate opened in     workload: no correction from slots 13 to 15 fits,
                         the read cycle (``64x64``)          sent x 0xxxxx
coef_read_gate_early     predictor coefficient read gate     overrun: predictions x 0x00b9e y 0x3f2cc after the
                         opened in the read cycle            overrun, expected 0x00a50 0x3f30b
centre_gate_on_dose      staged CENTRE loaded by writes to   workload: no correction from slots 13 to 15 fits
                         DOSE
=======================  ==================================  ====================================================

Three survived all three runs and stay out of the folder:

* ``staged_gate_no_reset`` (the dose gate without ``!rst_n``): the register
  is cleared asynchronously, so the gate's state in reset changes nothing.
  The proof copy shows the same, since its enable term for reset sits behind
  the clear.
* ``read_gate_no_reset`` (the grid ``ee`` read gate without ``!rst_n``):
  ``rdata`` keeps its power-up value until the first read, and nothing uses
  it before then.
* ``group_gate_on_read`` (a group offset register also loaded by a read of
  its address): not analysed further. The spi_access run reads those
  addresses, but whether a later commit and shot could show the value that a
  read loads was not looked into.

The check now runs the overrun and workload runs (``MUTANT_TESTS`` in
``mk/checks.mk``), and the unchanged copy must pass both. ``make
new-mutants`` on the tree of ``58de52d`` with the ten patches caught all ten
in 54 s, and again in 59 s on a clean copy of ``0c74c46``::

  passes    unchanged  overrun
  passes    unchanged  workload
  caught    read_gate_early  workload: BENCH FAIL drain 0 word 0 sent x 0xxxxx y 0xxxxx ticks 0xxxxx, ...
  MUTANTS PASS: 10 of 10 caught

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
