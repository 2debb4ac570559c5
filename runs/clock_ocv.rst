Clock figures with OCV
======================

The clock script used to take the late arrival of every sink, so the earliest
sink carried the late derate too, and the skew left out the early and late
split on the paths that two sinks do not share. It now takes the worst pair
of sinks, the late arrival of one less the early arrival of the other, less
the pessimism of their shared path. The receive and transmit spreads take the
derates in the worst combination as well (doc/plan.rst, Clock insertion, says
how each figure is formed).

On the signed-off layout of ``release_0771ac2`` with sign-off's parasitics,
the new script fails the skew at the slow corner::

  late      2.704 ns  u_core.u_corr.u_settings.group_offsets[164]$_DFF_PN0_/CLK
  early     1.933 ns  u_core.u_pred_y.u_hist.u_macro/A_CLK
  parting at clkbuf_3_0_0__000594_/X, common-path credit 0.107 ns
  clk_core skew                        0.664 ns  target 0.600 ns  FAIL

Cause
-----

The early end is an SRAM clock pin. Sorting the sinks of that layout by kind
(slow corner, late and early arrivals in ns, tree levels from the pad):

==================================  =====  =============  =============  ======
sinks                               count  late           early          levels
==================================  =====  =============  =============  ======
flops, free clock                   2,984  2.472 - 2.658  2.210 - 2.378  12-14
flops behind a clock gate           5,888  2.489 - 2.704  2.225 - 2.420  11-13
SRAM clock pins, free clock         6      2.248 - 2.618  2.008 - 2.342  11-13
SRAM clock pins behind a gate       6      2.166 - 2.225  1.933 - 1.987  10-11
==================================  =====  =============  =============  ======

The tree builder reaches the SRAM pins with two or three fewer levels than
the flops. Over the flops alone the same measure gives 0.387 ns, so the trunk
and the distribution to the regions were not the cause. The SRAM read paths
had 0.92 to 1.51 ns of setup slack at the slow corner, enough to give up
0.3 ns.

Fixes
-----

The clock tree stage now puts ``sg13g2_buf_4`` cells in front of each SRAM
clock pin until it reaches the 5% point of the flops' arrivals (up to three a
pin; the four grid banks and one history memory needed none). From the clock tree stage's log
of ``dev_ocv3`` (placement parasitics, slow corner)::

  SRAM clock target 2.348 ns, flops 2.320 to 2.468 ns
  u_core.u_pred_x.u_hist.u_macro/A_CLK          2.057 -> 2.443 ns, 3 buffers
  u_core.u_pred_y.u_hist.u_macro/A_CLK          2.348 -> 2.348 ns, 0 buffers
  u_core.u_pred_x.u_coef.u_macro/A_CLK          2.186 -> 2.459 ns, 2 buffers
  u_core.u_corr.u_grid.u_grid_ee.u_macro/A_CLK  2.357 -> 2.357 ns, 0 buffers
  u_core.u_corr.u_shot.u_shot_a.u_macro/A_CLK   2.123 -> 2.383 ns, 2 buffers

With that alone
(run ``dev_ocv1``, from the working tree before commit ``9ca566c``), the skew
came to 0.377 ns, but the transmit spread, also judged with the derates now,
read 0.812 ns against 0.8 at the slow corner. Its parts:

* the pad's rise and fall delays differ by about 0.23 ns with the 10 pF load,
  on every lane alike;
* the 4.5 ns pad delay and the flop and clock cells below the shared root of
  the tx_clk_div tree differ by about 0.52 ns between the late and early
  derates, after the credit of 0.38 ns for the shared path;
* the lanes differed by about 0.07 ns: tx_data[3] had an inverter pair that
  repair had put on its pad net, and the lanes' clock inverters were a mix
  of ``inv_1`` and ``inv_2`` behind a mix of ``buf_4`` and ``buf_8`` leaves.

The transmit pad nets are now kept from repair (run ``dev_ocv2``: 0.808 ns),
and every transmit flop's clock inverter and leaf buffer is the same cell,
``sg13g2_inv_2`` and ``sg13g2_buf_8`` (run ``dev_ocv3``: 0.787 ns). tx_clk
then has the latest late edge, 0.016 ns after the latest data edge; a smaller
delay cell in front of its pad would move its early edge below the data's.

Figures, sign-off's parasitics, one corner a session:

=========================  =======  ===============  ========  ========  ========
figure, ns                 target   release_0771ac2  dev_ocv1  dev_ocv2  dev_ocv3
=========================  =======  ===============  ========  ========  ========
clk_core skew, slow        0.6      0.664            0.377     0.370     0.378
clk_core skew, fast        0.6      0.300            0.181     0.182     0.187
clk_core insertion, slow   3.5      2.704            2.548     2.522     2.550
rx_clk insertion, slow     3.5      1.688            1.798     1.796     1.799
receive spread, slow       0.6      0.278            0.309     0.307     0.309
receive spread, fast       0.6      0.119            0.130     0.130     0.130
transmit spread, slow      0.8      0.772            0.812     0.808     0.787
transmit spread, fast      0.8      0.548            0.564     0.562     0.557
=========================  =======  ===============  ========  ========  ========

The ``release_0771ac2`` transmit figure counts the credit of the one clock pin
that all eighteen launch paths share; the later runs take it pair by pair,
which came out the same there. Setup slack at the slow corner went from
+0.666 to +0.476 ns (``dev_ocv3``, bus read paths into the lane settings, as
before), and fast-corner hold from +0.071 to +0.078 ns.

Open
----

The transmit spread keeps 0.013 ns at the slow corner. Most of it is the
pads' own rise and fall difference and the derates on their delay, which no
change inside the core can remove. The ``dev_ocv`` runs were judged by
``--only parasitics,slack,clocks,electrical``, not by a full sign-off run.
