Area and clock tree of release 1.3
==================================

The first layout of release 1.3's gated RTL with the new flow (gate copies by
region, hold repaired on sign-off's extraction, spares before placement),
run ``dev_int1``, met the power goal by far and every timing target, but not
the cell area goal of 1,063,000 um2. Its sign-off part
(``--only placement,power,parasitics,slack,clocks,electrical,goals``) read::

  fail cell_area_um2: 1.0775e+06 (at most 1.063e+06)
  figures: cell_area_um2=1.0775e+06 power_mw=26.087 setup_slack_ns=0.51687 hold_slack_ns=0.087778

The cells of its final DEF by class, with the kit's LEF areas, showed where
the area lay: 9,238 flops (586,900 um2), logic (342,000), repair buffers
(58,500), clock buffers (3,175 cells, 52,700), 1,477 tie cells (10,700),
the 720 spares (10,100) and hold cells (11,800). Repair gives every
constant pin a tie cell of its own, and about 1,300 of them sat on the
SRAMs' test, mask and delay pins. The clock tree used sg13g2_buf_4 as its
smallest buffer, for leaf clusters of at most eight flops.

Each run below changed one thing on the run before it (``w``: the working
tree of that commit). Cell areas are sums over the final DEF; setup and hold
are those of the post-route stage's own per-corner extraction, which equals
sign-off's (``runs/hold_on_signoff_rc.rst``), except where a sign-off part
ran.

================  =============================================  ============  ======  ======  ==========
run               change                                         cell area     setup   hold    skew, slow
================  =============================================  ============  ======  ======  ==========
dev_int1          first layout of the gated RTL                  1,077,500     +0.517  +0.088  0.379
dev_int2          synthesis buffers taken out before placement,  1,077,500     n/a     n/a     n/a
                  ties shared within 20 um, hold margins 0.02
dev_intB          ties shared within 20 um (404 left), leaf      1,065,000     +0.511  +0.091  0.473
                  buffers down to sg13g2_buf_2
dev_ties60        ties shared within 60 um (219 left)            1,065,700     n/a     n/a     n/a
dev_cts_margin0   no setup margin at the tree stage              1,054,400     +0.245  +0.087  0.503
dev_leaf_buf1     ties within 60 um, leaf buffers down to        1,057,700     +0.519  +0.082  0.453
                  sg13g2_buf_1
dev_skew02        dev_leaf_buf1 with the tree's skew bound at    n/a           +0.031  +0.088  n/a
                  0.2 ns
================  =============================================  ============  ======  ======  ==========

Taking the synthesis buffers out before placement left the area where it was:
repair put 8,000 um2 of buffers back for the 7,800 um2 that the shared ties
saved, so it was dropped again. Shared ties and smaller leaf buffers took
12,500 um2 off together, and ties shared within 60 um with buf_1 leaves a
further 7,300. The tree stage
without its setup margin saved the most, but global routing could not win
the 0.5 ns margin back (0.245 ns after routing), which the plan's rule on
setup forbids. A tighter skew bound for the tree builder cost 0.49 ns of
setup and was dropped. Release 1.3 takes dev_leaf_buf1's settings (commit
``9db7433``), and its layout is byte for byte that of run
``release_781ad7a``.

The smaller leaf buffers cost clk_core skew at the slow corner: 0.379 ns in
dev_int1 and 0.453 to 0.473 ns with buf_1 or buf_2 leaves, against the
release's target of 0.40 ns (the specification allows 0.6 ns). The worst
pair of sinks in dev_intB parts at the tree's third level: the late one is
a grid SRAM wrapper's ``read_done`` flop (2.595 ns), the early one a
predictor coefficient read register behind the predictor's gate (2.020 ns).
The skew target is therefore missed in release 1.3, after the three tries
above on the tree (copies by region, leaf sizes, the builder's bound), and
no further one was made.

Skew figures are the clock script's on the post-route stage's extraction
(dev_cts_margin0, dev_leaf_buf1) or on sign-off's (dev_int1, dev_intB).

Hold cells
----------

The hold cells (``make hold-cells``) fell from 2,172 in release 1.2 to
1,098 in dev_int1 and 1,092 in the release's layout, against the target of
1,000. Run route2 of ``runs/hold_on_signoff_rc.rst`` had 882 on release
1.2's RTL. The margins at the tree and global route stages were lowered
from 0.04 and 0.06 ns to 0.02 and 0.03 ns once, in dev_int2, together with
the removal of the synthesis buffers. That layout held about 1,200 delay
and hold buffers by instance name (the script did not run on it, and the
same count gave 1,157 for dev_int1), so the margins went back. In the release's layout 517 of the 1,092 cells sit on
SRAM inputs, 264 on scan links and 258 on other flop inputs. Why the gated
RTL needs more on SRAM inputs than release 1.2's RTL did in route2 was not
analysed, and the target stays missed in release 1.3.
