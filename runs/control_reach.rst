Control registers far from a spare island
=========================================

The spare check after placement counts as control registers the flops of
``spare_control_units`` in ``flow/settings.tcl`` (register file, SPI target,
shot sequencer and both predictors), less the predictors' multipliers, and
measures each one from its origin to the nearest island's centre, x plus y.
An island's centre lies half the island's width and one and a half rows in
from the lower left of its cells. ``scripts/control_reach.tcl`` (``make
control-reach``, commit 6c5cef4) takes that selection and that distance
unchanged, groups the registers by unit and register bus, and adds each
register's setup slack at its D pin. The lanes, grid store, receive link and
transmit flops are not control registers by this definition, so they do not
appear below.

A metal-only fix at distance d costs 0.29 ns + 2 d x 0.75 ps (``doc/plan.rst``,
Spare cells, Reach and pitch). We call a register late when its slack is below
that cost from its nearest island, so that a fix in metal would fail timing.

Release 1.3
-----------

We ran the script on run ``release_22e4ea5`` (commit 22e4ea5), on its final
database (``build/dcu/final/dcu.odb``) with sign-off's slow-corner
parasitics (``build/signoff/dcu/parasitics/slow_1p08V_125C.spef``) and
``constraints/func.sdc``. On the same run's placement database it gives the
spare check's own figures (2,387 control registers, 716 beyond 200 um,
farthest 482 um), which confirms that both use the same definition. After the
clock tree and repair stages two more registers lie beyond 200 um
(``make control-reach CONTROL_RUN=RUN/build``, summary)::

  unit           registers   far median_um  max_um   worst far_worst  late far_late
  u_corr.u_shot     399   153     244     420   0.734    0.766     0        0
  u_pred_x          835   148     298     482   0.519    0.568    23       23
  u_pred_y          835   205     327     472   0.548    1.113     0        0
  u_reg_file        169   101     264     393   0.532    0.532     1        1
  u_spi_target      149   111     307     389   5.430    5.990     0        0
  all              2387   718     295     482   0.519    0.532    24       24

=============================  =========  ======  ======  ======  ===========  ========  ==============
unit                           control    beyond  median  max     worst slack  late at   late at
                               registers  200 um  (um)    (um)    beyond 200   135 MHz   150 MHz (est.)
                                                                  um (ns)
=============================  =========  ======  ======  ======  ===========  ========  ==============
shot buffer (u_corr.u_shot)    399        153     244     420     0.766        0         71
predictor x (u_pred_x)         835        148     298     482     0.568        23        70
predictor y (u_pred_y)         835        205     327     472     1.113        0         21
register file (u_reg_file)     169        101     264     393     0.532        1         7
SPI target (u_spi_target)      149        111     307     389     5.990        0         0
all                            2,387      718     295     482     0.532        24        169
=============================  =========  ======  ======  ======  ===========  ========  ==============

The median and maximum are those of the registers beyond 200 um. The last
column assumes the 150 MHz grade's 0.74 ns less slack on every register of the
same layout. It is an estimate (``CONTROL_SLACK_LOSS=0.74``).

Every late register lies beyond 200 um. They are 14 coefficient read
registers of predictor x (``u_pred_x.u_coef.rdata``, 384 to 479 um, the
worst 0.307 ns short at 479 um), 8 of its ``correction`` registers (232 to
275 um), one history read register and ``u_reg_file.read_data[17]`` (223 um,
0.532 ns against 0.624 ns). The plan counted ten such registers with release
1.1's islands and release_efd44d4's slack. The worst control slack is now
0.519 ns, below the 0.59 ns that a fix from 200 um costs, although no
register within 200 um is late. One register (``u_reg_file.core_ready``)
has no timed path.

The far registers gather where the lattice has no island. Of the 44 lattice
points, the spares stage placed 30 islands and dropped 14 that fall into
keep-outs (``spares.log``). Laying the check's lattice over the spares
listing shows dropped points at about (660, 663), (1260, 1263), (1060, 1463),
(660, 1863) and (660, 2263) um, all in channels between facing SRAM edges.
We grouped the far registers by the channels that the macro placements bound.

==========================================  ===========  =======  ==============
region (um)                                 beyond 200   late at  late at
                                            um           135 MHz  150 MHz (est.)
==========================================  ===========  =======  ==============
shot channel, between u_shot_b and          74           0        45
u_shot_a (x 860-1700, y 1130-1285)
channel between u_shot_a and u_pred_y's     252          9        38
hist (x 860-1260, y 1285-1625)
predictor x channel, coef to hist           115          14       52
(x 360-1240, y 2235-2380)
predictor y channel, hist to coef           26           1        11
(x 360-1240, y 1740-1885)
west edge by the grid SRAMs                 213          0        12
(x 360-650, y 520-1100)
elsewhere                                   38           0        11
==========================================  ===========  =======  ==============

The west edge holds ``u_pred_y.prediction_line`` (178 registers, up to
472 um from island 2). At 135 MHz they keep 1.775 ns of slack at the worst,
and at 150 MHz a fix to any of them would still leave at least 0.325 ns
(estimate). The register file and the SPI target sit in the channel above
``u_shot_a``, which is 283 um wide and therefore a keep-out.

The 150 MHz placement
---------------------

The 150 MHz grade's placement was read from ``build/dcu_150/place/dcu.odb``
(sha256 f4da128e9178...) of a ``make GRADE=150`` build at commit 0519e46 (release 1.3's RTL with the 150 MHz constraints, and the
same floorplan and lattice), without parasitics. Its spare check reports 767
control registers beyond 200 um and so does the script. Of release 1.3's 718
far registers, 414 are also far in this placement. Another 352 have become
far, and 304 no longer are.

==========================================  ================  =================
region                                      release_22e4ea5   150 MHz placement
                                            final             (0519e46)
==========================================  ================  =================
shot channel                                74                111
channel between u_shot_a and u_pred_y's     252               121
hist
predictor x channel                         115               112
predictor y channel                         26                172
west edge by the grid SRAMs                 213               213
elsewhere                                   38                37
==========================================  ================  =================

The clusters in the channels and at the west edge stay, because the
floorplan puts them there. The register file and the SPI target moved, and
their far registers fell from 212 to 18. The predictor y channel gained far
registers of both predictors (``u_pred_x.coef_held`` and
``u_pred_x.writeback``, for example). The set of far registers follows the
placer, while the places that lack an island follow the SRAMs.

The 150 MHz layout, measured
----------------------------

The same script ran on the routed 150 MHz layout of run ``dcu_150r``
(commit ``9ecfd3f``, ``build/dcu_150r/final/dcu.odb``) with sign-off's own
slow extraction of run ``r150_timing`` and ``constraints/func_150.sdc``
(``make control-reach GRADE=150 CONTROL_DB=... CONTROL_SPEF=...``)::

  unit           registers   far median_um  max_um   worst far_worst  late far_late
  u_corr.u_shot     399   194     257     420   0.520    0.520    78       77
  u_pred_x          835   316     340     481   0.158    0.158   104      100
  u_pred_y          835   239     329     445   0.080    0.285    59        5
  u_reg_file        169    18     360     408   0.878    3.089     0        0
  u_spi_target      149     0       -       -   5.120        -     0        0
  all              2387   767     317     481   0.080    0.158   241      182

So 241 control registers are late at 150 MHz on that layout, 182 of them
beyond 200 um, against the estimate's 386 on release 1.3's positions. They
are the read registers of the coefficient, history and shot buffer SRAMs and
the predictors' write-back and ``eps`` registers, the paths that the grade's
repair left with the least slack. The far ones sit in the same channels as in
release 1.3. This measurement does not change the recommendation.

Recommendation for release 1.4
------------------------------

We recommend keeping the 400 um lattice and adding nine islands at the
dropped channel points, each centred in the free band between the two 40 um
macro halos. A shifted lattice would move the points that land in the open
rows, but it cannot put an island into a channel while channels are
keep-outs, and the open-row clusters move from one placement to the next.
The nine centres were tried with ``CONTROL_ISLANDS``, which adds an island at
a given centre to the search. They were not placed or legalized.

=====================================  ===============================================
channel                                what-if centres (um)
=====================================  ===============================================
predictor x, coef to hist              (650, 2308), (950, 2308)
predictor y, hist to coef              (650, 1813), (950, 1813)
shot, u_shot_b to u_shot_a             (1050, 1208), (1300, 1208), (1550, 1208)
u_shot_a to u_pred_y's hist            (1060, 1463)
grid ee to oe, west end                (480, 645)
=====================================  ===============================================

===============================  =====  ===============  ======  =======  ==============  =================
islands                          count  beyond 200 um    max     late at  late at         beyond 200 um,
                                        (release final)  (um)    135 MHz  150 MHz (est.)  150 MHz placement
===============================  =====  ===============  ======  =======  ==============  =================
release 1.3 lattice              30     718              482     24       386             767
and 7 in the predictor and shot  37     532              472     9        303             387
channels
and the grid channel             38     347              346     9        303             190
and the channel above u_shot_a   39     107              308     1        295             89
===============================  =====  ===============  ======  =======  ==============  =================

All figures except the last column are from ``release_22e4ea5`` with the
what-if islands. The last column is from the 150 MHz placement, distances
only.

Each island holds 24 cells (``spares.txt``), 335.7 um2 by the kit's cell
sizes, or 88.8 um of row. Nine more islands add 216 cells and an estimated
3,021 um2, 0.29% of release 1.3's 1,057,659 um2 of cells. The spare share
becomes 936 of about 53,840 placed cells, or 1.74%, inside the check's 1 to
2%. An island in a 140 um channel stands in the 60 um band between the
halos, which also carries the channel's registers, so congestion in the
channels must be looked at in the first 1.4 layout.

The islands do not recover everything. Of the 386 registers that the
estimate makes late at 150 MHz, 208 have less than 0.29 ns of slack, less
than one spare gate costs, so no island can help them and a fix there needs
all layers. Of the remaining 178, the nine islands bring 91 back within
reach. The rest would need an island within 72 um at the median and 180 um
at most. The register stages that release 1.4 adds will change these paths,
so the counts must be taken again on 1.4's own sign-off parasitics.

Adopting the islands requires the spares stage to place the channel points
and the spare check's lattice test to accept them. Neither ``flow/spares.tcl``
nor ``flow/spare_check.tcl`` has been changed.

Checks and limits
-----------------

The script fails on input that it cannot use. Given release 1.3's floorplan
database, which holds no islands, it stops with ``FAIL: no spare islands in
.../floorplan/dcu.odb`` and make exits with 2. A slack loss written as
``0.74ns`` stops it with ``FAIL: SLACK_LOSS 0.74ns is not a number``.

* Sign-off's SPEF leaves 694 drivers unannotated. They are the ports and pad
  nets, the spares' open outputs and 120 predictor SRAM data outputs whose
  nets have no load, so no control register's input depends on them. The
  script does not check annotation itself.
* The 150 MHz figures are estimates. They subtract 0.74 ns from release
  1.3's slack and keep release 1.3's positions. No 150 MHz parasitics or
  sign-off run were used.
* The what-if islands are centres only. Rows, power straps and the placer's
  response to them were not checked, nor the fix cost model, which is the
  plan's estimate from the Liberty tables.
* The region split is drawn from the registers' coordinates in each run's
  ``registers.tsv`` with the boxes given above. It is not part of the script.
