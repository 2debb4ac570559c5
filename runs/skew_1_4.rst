clk_core skew of release 1.4
============================

Release 1.4's layout (run ``l14c``) has 0.499 ns of clk_core skew at the slow
corner and 0.221 ns at the fast one, against 0.453 ns in release 1.3 and
0.438 ns in the 150 MHz trial (``trial_202140e``). The early end of the worst
pair is a read register of the shot buffers, ``u_shot_a.rdata[43]``, at
1.914 ns, and the late end a predictor register behind a clock gate at
2.514 ns. We traced the early end through the clock tree stage's log and
database and the routed layout, and built the clock tree stage alone again on
``l14c``'s placed database, once as the flow does and once each with one
change. No new layout was built.

The shot buffers' read registers run on the free clock, with no clock gate
between them and the pad. The tree builder hangs such registers in subtrees
of their own under the leaf buffers that carry the clock to the gates, and
gives those subtrees as many levels as its delay balance against the gated
branches asks for. With the calibrated wire estimate of release 1.4 it gave
them one level fewer than with the platform's values, which the trial's tree
stage used. The shortened branch of the shot channel's east half then came out
0.125 ns faster after routing than the tree stage had estimated, while the
other branches gained 0.03 to 0.06 ns, and that branch alone now sets the
early end.

Runs
----

=============================  ==========================================================  ===========
run folder                     what                                                        commit
=============================  ==========================================================  ===========
``build/l14c_copy``            copies of ``l14c``'s place, spares, cts and final stage     none
                               folders, the inputs of every run below
``build/skew_l14c/final``      ``make clock-branches`` on the final DEF with the final     ``7293789``
                               stage's slow and fast SPEF
``build/skew_l14c/cts``        ``make clock-branches`` on the cts database, placement      ``7293789``
                               estimate
``build/skew_l14c/read_back``  the same on the final DEF with ``BRANCH_GROUP`` set to the  ``7293789``
                               85 registers of the read-back stage
``build/skew_l14c/clocks_*``   ``make clocks`` on the final DEF and SPEF (logs copied)     ``7293789``
``build/skew_l14c/tree_*``     ``make tree-variant`` with ``TREE_VARIANT`` ``flow``,       ``7293789``
                               ``platform_rc`` and ``no_read_back``, then
                               ``make clocks-slow`` on each tree stage database
=============================  ==========================================================  ===========

For example::

  make clock-branches BRANCH_DB=build/l14c_copy/final/dcu.def \
    BRANCH_PARASITICS=build/l14c_copy/final/slow.spef BRANCH_DIR=build/skew_l14c/final
  make tree-variant TREE_FROM=build/l14c_copy TREE_VARIANT=platform_rc \
    TREE_DIR=build/skew_l14c/tree_platform_rc

Sign-off's parasitics of ``l14c`` were not on this machine. The final
stage's own SPEF gives the same pair and the same figures as the layout
record, 0.499 and 0.221 ns. ``tree_flow`` wrote a DEF equal byte for byte to
``l14c``'s cts stage, so the variants start from the flow's own tree stage.
On the tree stage databases the clock script fails the transmit spread (0.802
to 0.821 ns on the placement estimate), and only its clk_core figures are
used here.

The branch
----------

The read registers of both shot buffers lie along the macros' read ports,
most of them in the channel between the two macros. The east half of them
(50 of 128) and a few ``u_compose`` registers hang below
``clkbuf_leaf_17__000594_`` at (1719, 1179) um, a leaf of the gate
distribution that also drives the clock pins of four lane clock gates. The
flow puts each gate and copy at the centre of its region, for example::

  clock gate u_core.u_corr.g_lane\[2\].u_lane.u_clock_gate.u_cell: 199 of 739 registers, centre 1768.2 1266.6 um
  clock gate u_core.u_corr.g_lane\[3\].u_lane.u_clock_gate.u_cell: 223 of 721 registers, centre 1724.5 1044.0 um

From there the subtree root ``clkbuf_8_7_0`` runs 290 um back west, and
five of its six branches end three levels below it: a ``buf_1`` with one
load, a ``buf_2`` and the leaf. The sixth takes a fourth level and arrives
0.165 ns later (``build/skew_l14c/final``, slow)::

  gate branch                cell              x, y um  out ns  gates      gated ns       free ns      group ns
  clkbuf_leaf_17__000594_    sg13g2_buf_8   1719, 1179   1.515      4   2.287-2.450   2.144-2.323   2.144-2.323
  branch                     cell              x, y um  out ns  loads levels  group      group ns
  clkbuf_9_24_0__000594_     sg13g2_buf_1   1404, 1202   1.839      1      3      9   2.144-2.185
  clkbuf_9_25_0__000594_     sg13g2_buf_1   1482, 1198   1.848      1      4     18   2.309-2.323

98 of the 128 read registers have 11 buffers from the pad and 30 have 12, as
the tree stage left them. The other free-clock registers have 11 or 12
(413 and 223), the registers behind a gate have 10 to 12 buffers and the gate,
about 0.23 ns. The earliest read register's clock path, buffer names without
their ``__000594_`` suffix, with the tree stage's estimate and the routed
layout's extraction:

=====  ===================  ======  ==========  =====  =======  ===========  ========
level  buffer               cell    x, y um     loads  wire um  late ns,     late ns,
                                                                tree stage   routed
=====  ===================  ======  ==========  =====  =======  ===========  ========
1      ``clkbuf_0``         buf_16  1119, 359   1      696      0.440        0.426
2      ``clkbuf_2_0_0``     buf_16  1084, 1028  1      704      0.620        0.594
3      ``clkbuf_3_0_0``     buf_16  944, 1410   2      1,001    0.813        0.788
4      ``clkbuf_4_1_0``     buf_16  1338, 1554  3      912      1.016        0.992
5      ``clkbuf_5_3_0``     buf_16  1400, 1421  2      684      1.198        1.159
6      ``clkbuf_6_4__f``    buf_16  1871, 1346  2      404      1.369        1.311
7      ``clkbuf_leaf_17``   buf_8   1719, 1179  5      957      1.581        1.515
8      ``clkbuf_8_7_0``     buf_16  1431, 1179  6      902      1.803        1.712
9      ``clkbuf_9_24_0``    buf_1   1404, 1202  1      10       1.955        1.839
10     ``clkbuf_10_45__f``  buf_2   1396, 1206  3      67       2.117        1.998
11     ``clkbuf_leaf_171``  buf_8   1411, 1198  5      69       2.269        2.144
=====  ===================  ======  ==========  =====  =======  ===========  ========

The parting with the late end is at ``clkbuf_3_0_0``. The wire column is
the routed length of each buffer's output net (``scripts/clock_sink_path.tcl``).

Why one level fewer
-------------------

The tree builder's report in the stage log says that its level balancing
option changes nothing, because it always balances the branches behind gates
against the rest of the tree, and that it prices clock trunks by the values of
the layers they will be routed on. The levels of the free-clock subtrees are
filled with ``buf_1`` cells of one load, which add delay and no fanout, so
their count is the builder's delay balance and not a need of the clusters.

The tree stage already showed the branch early. The stage's own line in the
log puts the earliest flop at 2.269 ns, which is ``u_shot_a.rdata[43]``,
together with ``u_reg_file.bus_wdata[11]`` (``build/skew_l14c/cts``). The SRAM
rule had to give the shot buffer A macro, which borders the same channel,
three buffers::

  SRAM clock target 2.389 ns, flops 2.269 to 2.561 ns
  u_core.u_corr.u_shot.u_shot_a.u_macro/A_CLK   2.098 -> 2.490 ns, 3 buffers, 3 by the rule

Built again with the platform's wire values sourced just before the tree
(``tree_platform_rc``), the same placed database gives every shot read
register 12 buffers, every free-clock register one level more and every
register behind a gate one level fewer. The read registers' branches no
longer share a leaf with lane gates, and they are no longer the early end.
All figures here use the flow's calibrated estimate, except the log line,
which the stage wrote with its own:

=====================================  =====================  =====================  =====================
tree stage run                         ``tree_flow``          ``tree_platform_rc``   ``tree_no_read_back``
=====================================  =====================  =====================  =====================
shot read registers, 11/12/13 buffers  98 / 30 / 0            0 / 128 / 0            83 / 28 / 17
free-clock registers, buffers          11 to 12               12 to 13               11 to 13
registers behind a gate, buffers       10 to 12               9 to 11                10 to 12
shot read registers, late ns           2.269 to 2.479         2.397 to 2.542         2.270 to 2.485
flops in the log line, late ns         2.269 to 2.561         2.279 to 2.551         2.270 to 2.551
shot buffer A macro, rule's buffers    3                      2                      2
clk_core skew at the tree stage, ns    0.431                  0.431                  0.429
early end at the tree stage            ``bus_wdata[11]``,     Y coefficient macro,   Y coefficient macro,
                                       2.026 ns               2.032 ns               2.019 ns
=====================================  =====================  =====================  =====================

``flow/rc_estimate.tcl`` gives Metal2 to Metal5 0.17 to 0.69 times the
platform's resistance and Metal5 1.86 times its capacitance, so the builder
sees other delays on its trunks and settles on other levels.

From the tree stage to the routed layout
----------------------------------------

At the tree stage the skew was 0.431 ns, with or without the shorter branch.
After routing, the path from ``clkbuf_4_1_0`` down, with its long trunks of
404, 957 and 902 um, came out faster than the estimate, and the branch's
registers gained 0.125 ns. The other gate branches that carry read registers
gained 0.026 to 0.062 ns, and the latest register 0.037 ns. The earliest sink
of each gate branch (``build/skew_l14c/final``, slow)::

  gate branch                early ns  late ns  earliest sink
  clkbuf_leaf_17__000594_       1.914    2.144  u_core.u_corr.u_shot.u_shot_a.rdata[43]$_DFF_P_/CLK (group)
  clkbuf_leaf_15__000594_       1.978    2.216  u_core.u_corr.g_lane[1].u_lane.u_lerp.stage1_fraction[3]$_DFF_PN0_/CLK (behind a gate)
  clkbuf_leaf_1__000594_        1.989    2.228  u_core.u_pred_y.u_coef.u_macro/A_CLK (SRAM clock pin)

Without that branch the early end would be the lane 1 register, and the skew
about 2.514 - 1.978 - 0.102 = 0.434 ns, close to the trial's 0.438 ns. The same branch
is the early end at the fast corner (0.805 ns).

What 1.4 changed
----------------

* The calibrated wire estimate decides the level, as the table shows.
* The 85 read-back registers are free-clock registers too. They hang below
  ``clkbuf_leaf_12``, ``clkbuf_leaf_56`` and ``clkbuf_leaf_45`` in the west
  (branches at x 560 to 910 um), none below ``clkbuf_leaf_17``, with 11
  buffers for 52 and 12 for 33. One of them shares a branch with twelve shot
  read registers. Taken off the clock before the tree
  (``tree_no_read_back``), they changed the whole tree, but 83 read registers
  kept 11 buffers and one read register stayed within 1 ps of the early end.
* The SRAM rule runs after the tree and moves only the macro clock pins.
  Every macro pin that it buffered sits alone below its tree leaf, and every
  delay buffer has one load, so it moved no register.
* The spare islands' flops are not on the clock tree, and the clock script
  lists no spare among the sinks. Three islands stand in the shot channel
  itself (x 1025, 1260 and 1496 um).

Not checked
-----------

* The trial's own tree was not examined, since its databases are not on this
  machine. Its 12 buffers and its arrivals come from the layout record.
* ``tree_platform_rc`` is one run on release 1.4's placement, not the
  trial's. The builder's tree also depends on the stage's lines after it.
  Copies of ``flow/cts.tcl`` that stopped at its PORT TIMING WITH THE TREE
  section built another tree (762 against 802 ps by the builder's own count),
  though with the same 98/30 split of the read registers (scratch runs in
  ``build/l14c_cut``, not kept as a target). So the class-margin repair that
  follows the tree may play a part, and that was not tested.
* Why the trunks of ``clkbuf_leaf_17``'s branch routed faster than estimated
  was not traced, nor how a tree built on the platform's values would route.
* Whether the channel islands moved the read registers at placement needs a
  new placement, and was not tried.
* The variants stop at the tree stage. No remedy was tried.
