Unknown words in the four-state reset_edges run
===============================================

The bench's ``reset_edges`` run writes four grid points, resets the chip with
``shot_strobe`` held high so that exactly one shot starts after the release,
and checks the words of that shot when a second strobe drains them. In the
four-state simulator the first drained word leaves the east pins unknown,
while sign-off's two-state bench passes the same run. We traced the unknown
to word 0 of grid bank ``oo``, which the bench's own reset leaves unwritten.
It reaches the pins only because a four-state multiply gives an unknown
product for an unknown operand times 0. The chip can't send such a word, and
release 1.4 needs no RTL change for it.

Run
---

=========  ====================================================================
commit     ``cf097fa``, with the RTL and bench of release 1.3 (``22e4ea5``)
date       2026-12-21, 23:30 UTC
command    the ``simulate`` macro of ``tools/tools.mk``, as below
time       0.5 s
result     exit 1, ``BENCH FAIL`` at 31,843.3 ns
=========  ====================================================================

::

  $(call simulate,dcu_tb,-f tests/kit_models.f -f rtl/files.f tb/dcu_tb_math.sv tb/dcu_tb.sv +test=reset_edges)

  BENCH FAIL drain 0 word 0 sent x 0xxxxx y 0xxxxx ticks 0xxxxx, shot word 0x8080021000358080,
    no correction from slots -1 to -1 fits (reset_edges, 31843.3 ns)

``signoff run signoff/dcu.toml --only design,bench -j 4`` on the same commit
passed all 17 bench items in 79 s.

Trace
-----

We traced it in scratch builds under ``build/`` (not committed): a VCD dump
of the run, and a second top module that watches the east pins at each
``tx_clk`` edge, the data of every grid bank read, and every word that word
composition takes from a shot buffer. The clk_core edges fall every
7.407 ns. The chain, from the pins back:

==========  ===============================================  ====================================
time ns     signal                                           value
==========  ===============================================  ====================================
31,806.248  ``tx_data`` (pins, first beat of drain 0)        ``x``, ``tx_frame`` 1
31,798.840  ``u_compose.beat_data`` (slot 3, ``x_out``)      ``x``
31,791.432  ``u_compose.drain_data``, buffer A word 0        ``0x8080_xxxx_xxxx_xxxx``
20,894.264  ``u_shot.write_data`` for words 0 to 31          ``0x8080_xxxx_xxxx_xxxx``
20,872.040  ``g_lane[0].u_lane.result_y``                    ``x`` (``result_x`` at 20,864.632,
                                                             ``result_dose`` at 20,805.368)
20,768.328  ``u_lerp.stage2_product``                        ``x``, with ``stage1_fraction`` 0
20,760.920  ``u_lerp.stage1_difference``                     ``x`` (oo minus oe)
20,738.696  ``u_grid.u_grid_oo.rdata``, word 0               ``x``, while ee, eo and oe are known
20,367.000  ``rst_n``                                        falls, clearing the bus request
20,360.888  ``u_grid.access``, address 0x2021                1 (grid point 33, bank oo word 0)
20,352.000  ``spi_cs_n``                                     rises, end of the write frame
==========  ===============================================  ====================================

The lever bits (0x8080) are known, because they come from ``u`` and ``v``
alone. The watch module saw the unknown only in bank ``oo`` word 0::

  WATCH read of grid bank 3 word 0 unknown at 20738.696 ns: xxxxxxxxxxxx
  WATCH first unknown drained word at 31791.432 ns: 8080xxxxxxxxxxxx
  WATCH first unknown on tx pins at 31813.656 ns: frame 1 data xxxxxxxxxxxxxxxx
  WATCH totals: tx pin samples 2, lane grid reads 36, drain reads 2 unknown

Cause
-----

The run writes grid points 0, 1, 32 and 33 and then resets the chip at once
(``tb/dcu_tb.sv`` of ``cf097fa``, line 1952, which is line 2036 of the bench
that takes ``+rx_period_ns``)::

  assert_reset(200.0);

Writes are posted (doc/plan.rst, SPI target). The write of point 33 reached
the grid page at 20,360.888 ns. The grid's one-word buffer would have taken
it at the next edge (20,368.296 ns) and bank ``oo`` one edge later, but
``rst_n`` fell at 20,367.000 ns, 15 ns after ``spi_cs_n`` rose. Nothing else
writes that word in the run, so the kit's SRAM model keeps the unknown it
starts with. The bench's own grid shadow still holds point 33 as written.

The shot position and the group offsets are 0 in this run, so ``u`` and
``v`` stay 0 in every lane, ``fraction_u`` and ``fraction_v`` are 0, and
every lerp that takes the ``oo`` point gives it weight 0. The unknown crosses
that weight at ``rtl/lane_lerp.sv``, line 136::

  stage2_product <= stage1_difference * $signed({1'b0, stage1_fraction});

In four states an unknown bit in either operand of ``*`` makes the whole
product unknown, also when the other operand is 0. From there it runs
through the lerp result, ``base_x``, ``base_y`` and ``result_dose`` into all
32 words of buffer A, which the second strobe drains.

Verdict
-------

Simulator pessimism, on a word that the bench's own reset leaves unwritten.
It is not a chip defect.

In silicon the unwritten word holds some binary value. Every multiplier
that computes a product of binary operands gives 0 for a fraction of 0, so
each lerp returns its start point exactly. The lerps then give the offsets
and dose factor of point 0 (0x0210, 0x0035, 0x7800), which the bench wrote
before the reset, and the shot word is the 0x8080021000358080 that the bench
expects. Every other bit of the word comes from registers that ``rst_n`` clears
(the working lane settings, the predictor corrections, ``theta``) or from
grid points 0, 1 and 32. The runs below confirm this:

======================================================  ============  ==========================
reset_edges run                                         result        unknown reads of oo word 0
======================================================  ============  ==========================
RTL, four states, as committed                          FAIL 31,843   yes
RTL, two states, sign-off's bench                       PASS          n/a
RTL, oo word 0 set to 0 at time 0                       PASS          no
RTL, oo word 0 set to 0xffffffffffff                    PASS          no
RTL, oo word 0 set to 0x5a5a3c3cc3c3                    PASS          no
RTL, SRAM model random at start, 5 seeds                PASS (5)      no
RTL, product forced to 0 for a fraction of 0            PASS          yes, 64 reads
bench copy, 1 core cycle before line 1952               FAIL 31,843   yes
bench copy, 2 or 4 core cycles before line 1952         PASS          no
synthesized netlist, four states, kit cell models       PASS          yes (word x at 20,700 ns)
release 1.2 RTL (``ea08940``), four states              FAIL 31,843   yes
release 1.2 RTL, oo word 0 set to 0 or all ones         PASS          no
======================================================  ============  ==========================

The word was set from a second top module with a hierarchical assignment to
``memory[0]`` of the SRAM model inside ``u_grid.u_grid_oo.u_macro``. The
netlist came from ``make synth`` on ``cf097fa`` (46,560 cells) and ran with
the netlist options of ``tools/tools.mk``. The same word is still unknown
there, but the multiplier's gates give a known 0 for a fraction of 0, and
the run passes. With the RTL product forced to 0 the run passes too, so the
multiply is the only path from the unwritten word to the pins.

No RTL fix is proposed. A bench that waits two core cycles or more after its
last grid write before ``assert_reset`` passes the four-state run. With two
cycles the reset falls in the same time step as the bank's write edge, so a
real host needs more margin than that. The bench is locked and was not
changed.

Other runs
----------

All twelve runs of the bench were run in the four-state simulator on
``cf097fa`` with the watch module: workload, stride16, grid_edges,
segment_change, relink, limits, resets, link_errors, spi_access, overrun,
pass_rate and reset_edges. Only reset_edges failed. The other eleven passed
with no unknown on the east pins, in any grid bank read or in any drained
word.

Not checked
-----------

* The placed and final netlists were not simulated, only the synthesized
  one.
* A grid point that the host never writes and that gets a nonzero weight
  sends words built from the SRAM's power-up content. Whether the interface
  requires the host to load the whole grid was not checked.
* ``make reset-start`` checks the outputs only. The first read after the
  release was not checked from drawn start states.

Two-state start of the whole chip
---------------------------------

Run on ``1e162c9`` with the simulator's two-state run of every ``dcu``
instance from a drawn start state (``simulate_drawn`` in the tool settings).
The bench fails all ten seeds of ``spi_access`` (run ``bench_drawn``), seven
of them at 200 ns::

  BENCH FAIL transmit lanes not low during rst_n (spi_access, 200.0 ns)
  BENCH FAIL spi_miso high during rst_n (spi_access, 200.0 ns)
  BENCH FAIL first frame after rst_n read 0x000000000000 from 0x0000, expected 0x000044435532 (spi_access, 5603.0 ns)

Every output leaves the chip from a flop with an asynchronous reset, and no
output pad has an enable. ``spi_miso`` comes from ``miso_q``, cleared while
``rst_n`` is low or ``spi_cs_n`` is high. ``tx_data`` and ``tx_frame`` come
from ``tx_link``, cleared by the core reset, which is asserted with ``rst_n``
without a clock. ``tx_clk`` is the divider flop, cleared the same way, and
``irq`` a register file flop. ``scan_out`` is ``test_mode`` AND ``scan_in``.
A real flop is held clear for as long as its reset is low, so the interface's
low outputs between frames and between drains hold from the first instant of
``rst_n``.

The RTL models that reset as an edge. The bench holds ``rst_n`` low from
time 0, so after the draw no reset pin falls. In four states the change from
unknown to 0 at time 0 counts as a falling edge and clears every flop. In
two states a flop keeps its drawn value until its clock runs. The clk_core
flops clear at their first edge, but ``miso_q`` has no clock during reset
(``spi_sck`` is stopped), and ``tx_link`` gets none when the divider drew 0.
A scratch module with one such flop showed the same: drawn 1, it stayed 1
with its reset low from time 0 and cleared at a later falling edge. Seed 6
kept ``request_toggle`` and ``not_ready`` as drawn in the same way, so a
phantom access ran after the release, and the first read returned zeros.

``make reset-start`` (``tests/reset_start/reset_start_tb.sv``) runs the chip
from drawn states with ``rst_n`` high and ``spi_cs_n`` low for the first
20 ns, then both pins' resets falling once. Every output must stay low while
``rst_n`` is low, and all but ``tx_clk`` for 1 us after it rises:

=====================================  =====  ======================================
run                                    seeds  result
=====================================  =====  ======================================
``bench_drawn``: ``spi_access``        10     10 FAIL (7 at 200 ns, 3 after release)
``reset_start_t0``: the same with      10     10 FAIL, outputs high from 1 ns
``RESET_FALL_NS=0``
``reset_start``: ``make reset-start``  20     20 pass, ``RESET START PASS: 20 seeds``
``reset_start`` on an RTL copy whose   20     12 FAIL, ``spi_miso`` high at 21 ns
``miso_q`` has no reset
=====================================  =====  ======================================

Verdict: an artefact of the start, not a chip defect. No RTL fix is
proposed. The bench's expectation agrees with the interface, and the chip
meets it.

Writes ahead of a reset
-----------------------

``make write-reset`` (``tests/write_reset/write_reset_tb.sv``) sends write
frames to each kind of target and counts clk_core edges from edge 72 of
``spi_sck`` to the edge that writes. The coefficient frames sweep 28 phases
against the X predictor's passes, the grid frames 24 phases within a shot.
The worst phase is then repeated with ``rst_n`` falling 1.5 cycles before and
just after its write edge, and the word is read back. Runs
``write_reset_135`` and ``write_reset_150`` on ``1e162c9``::

  WRITE RESET coefficient      28 trials, written  5 to 27 edges after edge 72, worst  197.6 ns, limit 28 edges  207.4 ns
  WRITE RESET coefficient      rst_n  188.9 ns after edge 72, write edge at  197.6 ns: lost (0x00005a00001b)
  WRITE RESET coefficient      rst_n  200.0 ns after edge 72, write edge at  197.6 ns: kept (0x00005aa5a5be)
  WRITE RESET grid             24 trials, written  5 to  9 edges after edge 72, worst   61.3 ns, limit 10 edges   74.1 ns

=======================  ===========  ===========  ==============
target                   edges, run   135 MHz, ns  150 MHz, ns
=======================  ===========  ===========  ==============
register file            4            27.9         23.1
predictor registers      4            27.9         23.1
lane settings            5            35.3         29.7
coefficient memory       5 to 27      197.6        177.7
grid, during a shot      5 to 9       61.3         59.7
=======================  ===========  ===========  ==============

The request toggle takes two edges through the synchronizer and one into
``bus_valid``, and the register file writes at the next. The coefficient
write waits in ``mem_pending`` for a cycle with no pass (22 edges), and the
grid write in its one-word buffer for up to four lane reads. A reset before
the write edge lost the word in both, and one after it kept it, at both
grades. The interface gives the host 300 ns, which includes one edge more for
a late synchronizer capture. The check was seen to fail on an RTL copy whose
grid commits ignore the lane reads (``no grid write waited behind the lane
reads``).
