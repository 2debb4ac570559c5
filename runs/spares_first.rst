Spares before global placement
==============================

Up to release 1.2 the spares stage put its 30 islands into the placed
design, and its legalization then moved the placed cells under them. The
release 1.1 review traced 80 ps of extra clk_core skew to such moves
(``runs/review_1_1.rst``, Skew). For release 1.3 the islands are fixed before
global placement, and the placer works round them.

Change
------

* The pad-side regions of the transmit and rx capture flops are made in the
  floorplan stage, and the scan swap puts each remade flop back into its
  region.
* The spares stage runs after the power grid. It keeps the pad regions of
  each core edge out as one block, with the gaps between pads and 30 um
  round it (``spare_pad_clearance``), so no island stands between two
  transmit flops. Islands are FIRM and written to
  ``build/dcu/spares/spares.txt`` as before.
* Placement reads the spares stage's database. The stitcher skips the spare
  flops, whose clocks are tied.
* A spare check after placement (``flow/spare_check.tcl``, ``make spares``)
  finds every spare in its listed place with the recipe, every input on its
  own island's ties and every output open, each island within a quarter
  pitch of its lattice point, and every control register within reach. The
  clock tree stage starts from the placement database.

The stage order is floorplan (with pad regions), scan swap, power grid,
spares, placement, spare check, clock tree. CI's ``make synth place spares``
builds the same stages as before.

Runs
----

Both runs built ``make final`` from the same synthesized netlist. Run
``dcu-build9`` is the flow of ``ff97620`` (spares after placement) and run
``dcu-wt-place`` the flow of this change. Stage figures come from each
stage's ``slack.rpt`` and ``clock_tree.rpt`` (the final stage's own
extraction), cell moves from the DEFs of the placement and spares stages.

The spare check of dcu-wt-place gave::

  spare cells: 720 in 30 islands, 720 listed
  lattice: farthest island start 103.4 um from its point, quarter pitch 100 um
  control registers: 2387, farthest from an island 480 um, reach 500 um, 379 beyond 200 um
  row points: 48240 every 10 um, farthest from an island 698 um at (360 361), 154 beyond 500 um
  spare share: 1.20 % of 59813 placed cells
  spare checks: pass

=====================================  ===============  ===============
figure                                 dcu-build9       dcu-wt-place
=====================================  ===============  ===============
cells moved after placement            887 (172 flops)  0
mean, largest move                     4.7, 17.2 um     none
islands, spare cells                   30, 720          30, 720
farthest control register              489 um           480 um
control registers beyond 200 um        368              379
clk_core setup, placement              +0.312           +0.311
clk_core setup, clock tree (slow)      +0.540           +0.582
clk_core hold, clock tree (fast)       +0.150           +0.150
clk_core setup, global route (slow)    +0.535           +0.542
clk_core setup, final (slow)           +0.592           +0.617
clk_core hold, final (slow)            +0.285           +0.156
clk_core hold, final (fast)            +0.119           +0.083
clk_core skew, final (slow / fast)     0.31 / 0.15      0.23 / 0.09
hold cells, clock tree / final         1,432 / 1,970    1,895 / 2,351
cell area, final (um2)                 1,116,451        1,113,290
scan chains                            2,296 x 3,       2,296 x 3,
                                       2,297            2,297
=====================================  ===============  ===============

Slack is in ns. Cell area is the final stage's design area less the macros'
763,274 um2. Five islands stand elsewhere than in dcu-build9 (1, 7, 13, 20
and 26, the ones by the east pads), 35 to 41 um from the nearest transmit
flop region. Islands 7, 13 and 20 sit at x 1760.2 um, so up to 13 um of each
lies inside the 110 um east strip, and islands 1 and 26 stand in the strip
below and above the transmit pads.

Both runs keep two lockup latches, and the final netlist of dcu-wt-place
has 60 unused spare flops, none on a chain. ``make check-floorplan``, ``make
scan-sim`` (4,611 bits a chain, none wrong) and ``make equiv`` passed on
dcu-wt-place's placed netlist, and the final stage's spare check passed.
``signoff run signoff/dcu.toml --only placement,structure`` on its final
layout passed (3 of 3 and 7 of 7 items).

The clock script on sign-off's extracted parasitics of dcu-wt-place
(``signoff run ... --only placement,structure,parasitics``, then ``make
clocks``) gave the figures below. No sign-off parasitics were made for
dcu-build9, so the column beside them is release_f92aee0's, a layout of
release 1.1's RTL with the spares placed after placement.

===============================  ===============  =============
figure, ns, slow / fast          release_f92aee0  dcu-wt-place
===============================  ===============  =============
clk_core skew                    0.458 / 0.214    0.346 / 0.173
clk_core insertion               2.651 / 1.168    2.509 / 1.114
rx_clk insertion                 1.675 / 0.700    1.788 / 0.752
receive data-minus-clock spread  0.349 / 0.139    0.277 / 0.118
transmit pin transition spread   0.788 / 0.550    0.791 / 0.549
===============================  ===============  =============

The transmit spread keeps 9 ps of its 0.8 ns at the slow corner, 3 ps less
than release 1.1's layout, and passes.

Findings
--------

The worst final hold at the fast corner fell from +0.119 to +0.083 ns, on
the same SRAM input of grid bank oo (``buffer_data[18]`` to
``A_DIN[18]``), and the flow put in 381 more hold cells, 463 more at the
clock tree stage. The skew fell by 80 ps at the slow corner on the flow's
own extraction, and the clock script on sign-off's parasitics reads 0.346 ns
against release 1.1's 0.458 ns. The hold figures are the flow's, not
sign-off's.

The row sample finds the corners of the core up to 698 um from an island,
in both runs, because the lattice points there fall into the keep-outs. The
reach rule holds for the control registers, which is what the check fails
on. The sample is reported, not enforced.

Not checked
-----------

Sign-off's slack, hold and clock checks did not run on dcu-wt-place, and
neither did ``make hold-compare``, ``make equiv-final`` or DRC. The lane 1
clock gate's place was not looked at.
