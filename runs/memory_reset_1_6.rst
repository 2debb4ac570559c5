Memory-side reset
=================

rst_n is asynchronous to clk_core, and up to release 1.5 every core register
took it through an asynchronous clear. When rst_n fell close to a clk_core
edge, the registers in front of the coefficient macros and the grid banks
cleared on separate paths of the reset tree, between two edges, while the
macros were still clocked. A write at that edge could take part of its
address or data from before the clear and part from after it, and land a
mixed word in a coefficient or grid point that the interface says outlasts
the reset. No simulation without delays can show it.

Cause and fix
-------------

The macros' enable, write, address and data pins, and the enable of each
predictor's pass gate in front of the coefficient and history macros, were
driven from registers that rst_n clears asynchronously: the predictors'
pass state and write-back, the grid store's buffer, the lanes' grid reads,
and behind them the register file's access bus and the SPI request
registers.

Release 1.6 gives these registers a memory-side reset (``doc/plan.rst``,
Resets):

* Two flops with no clear (``memory_stages``) sample the second stage of the
  clk_core synchronizer, so the memory side takes rst_n at a clk_core edge.
  The synchronizer has four stages, so both sides leave reset at one edge.
* Every register within three register stages of the six macros' pins is on
  the memory side: the predictors, the lane settings, the lanes, the grid
  store, the shot buffer, the word composition, the receive link's core side,
  and the register file's access bus, link state and control bits.
* ``memory_run``, a second bypass of the same flop, holds the macros' enables
  and the pass gates' enables low from that edge, so the macros ignore the
  clears while they travel down the reset tree.
* The SPI request holding registers have no reset.

A first layout (``l16b``) put ``memory_stages`` behind the synchronizer's
first stage. Sign-off's crossing check failed it, because that stage then fed
two flops:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail reset/rst_n: rst_n to u_core.u_clock_reset.u_core_reset_sync.stages[0]: stage 1 of 2
           (u_core.u_clock_reset.u_core_reset_sync.stages[0]) must feed one flip-flop of its own clock and
           nothing else, and feeds u_core.u_clock_reset.memory_stages[0], u_core.u_clock_reset.u_core_reset_sync.stages[1]

The memory stages now take the second stage, and the synchronizer gained a
fourth stage to keep the releases together (``1f65275``).

Check
-----

``make reset-reach`` (``scripts/reset_reach.py``) reads a netlist and the
kit's Liberty, holds scan_en and test_mode at 0 and follows the six macros'
pins back through logic, level by level. L0 holds the registers that reach a
pin or a pass gate's enable through logic alone, and L1 and L2 those behind
them. It fails on any register in L0 to L2 whose clear rst_n moves between
edges, on rst_n itself in any of those cones, and on a macro enable or gate
enable that is not 0 while the reset chain's last flop is. The number of
levels is the length of the reset chain plus one, since the chain's first
flop can miss the edge at which other registers already see the reset. A
register clocked from another port ends its cone; it is still judged for
its own clear.

============================  ===================================  ==========================
netlist                       result                               levels L0, L1, L2
============================  ===================================  ==========================
release 1.5's RTL             FAIL, 2,020 registers cleared by     298, 405, 1,317
(``0304d56``, synthesized)    rst_n in L0 to L2, k = 2 by default
``1f65275`` synthesized       PASS, k = 2 behind ``stages[1]``,    299, 404, 1,316
                              12 of 12 enables held
``1f65275`` final netlist     PASS, as above                       299, 404, 1,316
============================  ===================================  ==========================

Release 1.5's failures by unit, of 2,020: lane settings 1,057, predictors 490
(with their update multipliers), lanes 232, register file and link monitor
93, SPI target 65, grid store 61, receive link 12, shot buffer 6, word
composition 1, and the reset synchronizer itself 3.

``make reset-reach-fails`` runs the check on eleven small netlists in
``tests/cases/reset_reach``: a cleared register at each of L0 to L3 (the L3
one fails only when the chain of three is found), an rst_n term in a clock
gate's enable, a cleared register clocked by spi_sck at L1, free enables, an
unknown cell and a pattern that matches nothing fail, and the clean case and
the spi_sck case behind L1 pass. All eleven come out as expected.

Tests and what changed in them
------------------------------

* The bench, at both grades, passes with every figure as before.
* ``make write-reset``: a write whose edge comes up to three edges after
  rst_n falls now lands, whole, where release 1.5 dropped it. The check takes
  the new rule: rst_n 4.5 cycles before the write's edge loses the word, 1.5
  cycles before keeps or loses it whole (it kept it), and after the edge
  keeps it.
* ``make reset-start``: seed 19 tripped the register file's access check
  (``a_ack_when_open``), because the memory side runs from its drawn start
  for up to three edges before it takes rst_n. The checks in memory-side
  modules now wait for ``memory_rst_n`` to be 1. All 20 seeds pass.
* ``make xcheck`` and ``make new-mutants`` pass unchanged.

Not covered
-----------

* No timing-annotated simulation was run. The check is structural, and the
  time that the clears take down the reset tree is covered by ``memory_run``
  holding the enables, whose path sign-off times like any other.
* The synchronizer's metastability is taken as resolved within one clk_core
  period. No MTBF figure was computed.
* With clk_core stopped, the memory side keeps its state until clk_core
  runs. The interface asks for four running clk_core cycles with rst_n low.
* The history memories sit behind the predictors' registers and are covered
  with the coefficient memories. The shot buffers need not keep their
  contents, and were not checked.
