Wire estimate calibrated against sign-off's extraction
======================================================

The layout stages estimate wire resistance and capacitance from the platform's
values (``setRC.tcl`` of the ihp-sg13g2 platform), at placement from one value
per um for signal and one for clock wires, and at global route from one value
per routing layer and one resistance per via. Sign-off extracts the routed
layout with the kit's OpenRCX rules and fixed cut resistances, and scales all
capacitance by 1.12 at the slow corner and 0.88 at the fast one. At global
route the flow read release 1.3's long nets with too little capacitance, so
its slack there was optimistic by up to 1.4 ns against sign-off. We measured
the estimates against sign-off's extraction on release 1.3, net by net, fitted
new values to that extraction and timed the global route of two layouts with
them.

Runs
----

=====================  ======================================================================  ===========
run                    what                                                                    commit
=====================  ======================================================================  ===========
``rc_cal_r13``         ``make rc-calibration`` on release 1.3: estimates on its                ``4d5af0a``
                       ``grt/dcu.odb`` and its saved global routes with the platform's and
                       the new values, against ``final/dcu.def`` and sign-off's slow and
                       fast SPEF files
``rc_trial_m1``        as ``rc_cal_r13``, new values but Metal1 capacitance 1e-10 as the       trial
                       platform has it
``rc_trial_m5``        new values but Metal5 capacitance as the platform has it                trial
``rc_trial_corner``    new values given per corner (``-corner slow``, ``-corner fast``)        trial
``rc_trial_openroad``  the new values with and without ``-corner``, estimated in OpenROAD      trial
                       from ``grt/dcu.def``
``spd_r13``            release 1.3, ``func.sdc``: grt view replayed (``make speed-grt``),      ``13b6768``
                       then estimated again with ``flow/rc_estimate.tcl``
                       (``SPEED_RC``), and once more with the platform's values; cts view
                       with both; sign-off view; routed view (``make speed-routed``)
``spd150_r13``         release 1.3, ``func_150.sdc``: grt view in a new session on the saved   ``13b6768``
                       database with both sets of values, and sign-off view
``spd_b150``           the 150 MHz build ``dcu_150`` (commit ``0519e46``): grt view            ``13b6768``
                       replayed with both sets of values, cts view with both, routed view
=====================  ======================================================================  ===========

Release 1.3 is the clean-clone build of ``22e4ea5``. Its grt view replays
from a checkout of that commit, and the 150 MHz build's from one of
``0519e46``. Every replay wrote the stage's DEF again and gave the stage's
worst slack to 0.3 ps before it estimated again. Estimating again with the
platform's values moved the class figures by at most 0.016 ns, which bounds
the error of the replayed views below.

Measuring
---------

``scripts/rc_calibration.py`` reads the routed DEF for each net's wire length
by layer and its vias, and sums each net's capacitance (the ``*D_NET`` total,
coupling included, in the unit of the SPEF header, which holds sign-off's
corner scale) and its resistances from every SPEF. Sign-off's SPEF files have
no pin capacitance (``PIN_CAP NONE``), and neither have the estimates. The
estimates come from ``scripts/rc_estimates.tcl``, which loads the stage
database in the router with both corners, estimates at placement and on the
stage's saved global routes (a DEF is routed again as the stage routes), and
writes each estimate as SPEF. Per-layer values are a least-squares fit, with every value
0 or more, of sign-off's slow capacitance over 1.12 and of its resistance, to
the wire length by layer and the vias of 38,388 signal nets of default width
and 10 um or more. The fit gives
each via 20.1 ohm, against sign-off's 20, and it models each net's resistance
to 0.5 % (5 % to 95 % of nets) and its capacitance to 0.82 to 1.43 of
sign-off's, the spread of coupling to the neighbours.

========  ======  ==============  ==============  ==============  ============  ============
layer     wire    C platform      C sign-off      C sign-off      R platform    R sign-off
                  fF/um           slow, fF/um     fast, fF/um     ohm/um        ohm/um
========  ======  ==============  ==============  ==============  ============  ============
Metal1    2.6 %   1e-7            0.1326          0.1042          8.546         0.689
Metal2    22.9 %  0.1691          0.1636          0.1285          2.535         0.438
Metal3    32.5 %  0.1828          0.1747          0.1372          1.543         0.442
Metal4    24.4 %  0.1665          0.1590          0.1249          0.631         0.436
Metal5    17.6 %  0.0857          0.1595          0.1253          0.684         0.440
========  ======  ==============  ==============  ==============  ============  ============

The platform gives Via1 to Via4 2 ohm a cut, TopVia1 0.4 and TopVia2 0.22.
The new values are sign-off's fixed cut resistances, 20, 4 and 2.2 ohm.

No signal wire runs on TopMetal1 or TopMetal2 (the signal layers end at
Metal5), so their values are estimates: the LEF's, scaled as Metal5's
extraction is against its LEF values (resistance 0.85, capacitance 1.60).

By routed length, signal nets at the slow corner (``rc_cal_r13``). The global
route columns give the sum of estimated over the sum of sign-off's
capacitance or resistance in each bin, and the capacitance of the net at the
5 % point, before (platform's values) and after (new values):

=========  ======  ================  ========  ============  ============  ============  ============
length um  nets    wire share        sign-off  grt C         grt C 5 %     grt R         placement C
                   M1/M2/M3/M4/M5 %  fF/um     before/after  before/after  before/after  before/after
=========  ======  ================  ========  ============  ============  ============  ============
0-10       17,604  7/49/44/0/0       0.187     1.02/1.05     0.65/0.70     0.28/1.20     0.98/0.96
10-25      12,391  5/47/46/2/0       0.179     0.99/0.99     0.72/0.73     0.38/1.17     0.95/0.93
25-50      7,872   3/47/45/5/0       0.173     0.99/0.98     0.74/0.77     0.49/1.16     0.97/0.95
50-100     10,023  2/43/44/10/1      0.171     0.96/0.97     0.69/0.79     0.54/1.15     0.97/0.95
100-200    3,973   1/22/42/24/10     0.168     0.88/0.97     0.54/0.78     0.65/1.11     1.00/0.98
200-400    1,925   1/10/28/35/26     0.165     0.79/0.99     0.47/0.78     0.93/1.08     1.03/1.01
400-800    1,411   3/13/23/34/26     0.169     0.78/0.97     0.40/0.79     1.90/1.00     0.99/0.97
800-1600   784     3/10/20/33/34     0.164     0.80/0.99     0.48/0.84     1.94/0.96     0.99/0.97
1600+      9       0/12/8/27/53      0.149     0.87/1.05     0.71/0.94     1.68/0.91     1.13/1.11
=========  ======  ================  ========  ============  ============  ============  ============

Cause
-----

Two of the platform's values took the capacitance of long nets. Metal5 has
0.086 fF/um against sign-off's 0.160, and nets over 100 um run a quarter to a
third of their length on it. With Metal5 alone set back to the platform's
value, the new set gives nets of 400 to 1,600 um 0.83 of sign-off's
capacitance (``rc_trial_m5``). Metal1 has 1e-10, a fix-up of a negative
correlation result, and the global router puts stretches of long nets on
Metal1, so single nets get as little as 0.01 of their capacitance. With
Metal1 alone at 1e-10 the new set leaves 5 % of the nets of 400 to 800 um
under 0.41 of sign-off's (``rc_trial_m1``). The read-back net ``_001077_``
(398 um, 281 um of it on Metal5) has 0.042 pF at global route with the
platform's values, 0.075 pF with the new ones and 0.090 pF at sign-off. The
rest lies in its route and its neighbours, which no value per um holds.
Sign-off gives it 0.225 fF/um, a third over the average of its layers.

The platform's resistances are 1.4 to 12 times the extraction's, and its vias
a tenth of sign-off's 20 ohm, so the estimate gave long nets twice sign-off's
resistance and short ones a third. At placement both sets give about
sign-off's capacitance per bin: the placement value per um, 0.173 fF/um in
the platform and 0.170 in the new set, already matches, and the global route
error did not come from there.

Per corner
~~~~~~~~~~

Both the router and OpenROAD take ``-corner`` on ``set_layer_rc`` and
``set_wire_rc``. Given any value per corner, the router estimates the pin
wiring of short nets at global route as OpenROAD does, which gives nets
under 10 um 2.14 times sign-off's capacitance, against 1.06 without
``-corner`` (``rc_trial_corner``). OpenROAD gives 2.14 with or without it
(``rc_trial_openroad``). ``flow/rc_estimate.tcl`` therefore holds one set,
sign-off's slow corner, for every corner. The fast corner then reads 1.27
(1.12 over 0.88) of sign-off's fast wire capacitance:

===============  =========  =========  =========  =========  =========
global route     0-10 um    25-50 um   100-200    400-800    800-1600
C over sign-off
fast corner
===============  =========  =========  =========  =========  =========
platform         1.30       1.25       1.12       0.99       1.01
new values       1.34       1.25       1.23       1.24       1.26
===============  =========  =========  =========  =========  =========

Hold at the fast corner therefore reads a quarter more wire delay than
sign-off at the clock tree and global route stages, so hold looks better
than at sign-off where data wires dominate a path. The flow repairs hold again on
sign-off's extraction after routing, so only that repair's length changes.
The fast values (the fast column of the layer table, same resistance) can be set with ``-corner`` once the router estimates short nets
alike either way.

Effect on timing
----------------

Each endpoint's slack in a flow view is set against its slack in the view
below, over the endpoints within 1.5 ns of failing there. The figure is the
worst optimistic difference in ns, by the path classes of the record of the
150 MHz wall (Setup paths by class). Global route minus sign-off, slow corner:

==================  ==========  ==========  ==========  ==========  ==========  ==========
class               135 MHz     135 MHz     135 MHz     150 MHz     150 MHz     150 MHz
                    endpoints   before      after       endpoints   before      after
==================  ==========  ==========  ==========  ==========  ==========  ==========
SRAM read           456         +0.398      +0.414      456         +0.435      +0.451
predictor loop      315         +1.038      +0.544      428         +1.079      +0.699
lanes               620         +1.259      +0.707      879         +2.197      +1.483
register read-back  76          +1.398      +0.741      111         +1.540      +0.792
other               71          +1.156      +0.748      1,150       +1.322      +0.768
==================  ==========  ==========  ==========  ==========  ==========  ==========

The 135 MHz columns are release 1.3 under ``func.sdc`` with the grt stage
replayed, the 150 MHz columns the same layout under ``func_150.sdc`` in a new
session on its saved global route, which carries that session's own error of
up to about 0.2 ns.

The new values halve the difference outside the SRAM reads, but no class
comes under the 0.4 ns target. Most of what is left is not the estimate. The
post-route stage sizes cells down for power wherever setup keeps its 0.5 ns
margin on the extracted wires, so sign-off reads less than the routed layout
on every path that had slack to give. The routed view (the route stage's
layout before any repair, extracted and timed as sign-off does) separates the
estimate from that recovery:

==================  ==================  ==================  ==================  ==================
class               grt minus routed,   grt minus routed,   cts minus routed,   cts minus routed,
                    release 1.3         150 MHz build       release 1.3         150 MHz build
                    before/after        before/after        before/after        before/after
==================  ==================  ==================  ==================  ==================
SRAM read           +0.282/+0.157       +0.140/+0.051       +0.102/+0.126       +0.068/+0.061
predictor loop      +0.913/+0.333       +1.663/+0.352       +0.598/+0.581       +1.217/+1.314
lanes               +1.091/+0.272       +0.825/+0.139       +0.345/+0.395       +0.230/+0.248
register read-back  +1.329/+0.386       +0.690/+0.164       +0.637/+0.676       +0.480/+0.408
other               +1.256/+0.619       +0.828/+0.377       +0.810/+0.806       +0.535/+0.474
==================  ==================  ==================  ==================  ==================

Against the routed layout the global route estimate now keeps within 0.4 ns
in every class but other, on both layouts. The worst there is the Y history
SRAM's address ``u_pred_y.u_hist.u_macro/A_ADDR[3]`` (+0.619 ns). On average
the new values read slightly pessimistic (mean -0.038 ns on release 1.3,
-0.091 ns on the 150 MHz build). The likely cause is the resistance of nets
under 200 um, which the estimate gives 1.11 to 1.20 times sign-off's.
The worst clk_core slack at global route falls from +0.609 to +0.456 ns on
release 1.3 and from +0.160 to -0.463 ns on the 150 MHz build, whose routed
layout reads -0.288 ns. The grid SRAMs' address pins (``u_grid_*``
``A_ADDR[5]``, ``[7]``), which lead the lanes at 150 MHz, read +1.46 ns over
sign-off after calibration on release 1.3 but at most +0.15 ns over the
routed view, so their difference is the power recovery. The clock tree view barely moves, because
its placement values were right before.

Margins
-------

We propose setup margins by class at the clock tree and global route stages,
with ``flow/rc_estimate.tcl`` in place:

==================  ==========  ============
class               clock tree  global route
==================  ==========  ============
SRAM read           0.15        0.18
predictor loop      1.34        0.38
lanes               0.42        0.30
register read-back  0.70        0.41
other               0.83        0.64
==================  ==========  ============

Each margin is the worst optimistic difference of its class between the
stage's view and the routed view over the endpoints within 1.5 ns of failing
there, on release 1.3 and on the 150 MHz build, with a 0.02 ns guard, rounded
up to 10 ps (runs ``spd_r13`` and ``spd_b150``). The routed view is the
reference rather than sign-off, because the post-route stage takes slack for
power only down to its own 0.5 ns margin on the extracted wires, so it never
brings an endpoint under that margin. SRAM reads get the smallest margins,
since their paths are the macro's access time and one or two inverters on
short wires. Classes whose worst paths carry long nets keep larger ones,
because detours of the detailed router are in no per-length value. At the
clock tree the predictor's margin comes from one path, the Y coefficient
SRAM's write data ``B_DIN[28]`` on the 150 MHz build. The clock tree margins
hardly change with the new values, since the placement values per um were
close to sign-off's before.

Checks seen to fail
-------------------

Each was run once on a bad input and exited with status 1 (make with 2):

* ``rc_calibration.py`` with a SPEF that does not exist (``FAIL: no SPEF``).
* The same with a SPEF that holds none of the routed DEF's nets (``holds 0 of
  the routed DEF's 1305 nets, under 95%``), made of sign-off's header and its
  last nets.
* The same with a SPEF cut off after 210,000 lines (``ends inside a net, with
  no *END``). Before ``34a300d`` that SPEF passed as a smaller extraction.
* The same with a line of two fields in a ``*CAP`` section (``cannot read '1
  *2937:18'``), and with a DEF that names the routing layer Metal9 (``no
  routing layer after NEW``).
* ``make speed-grt`` with ``SPEED_RC`` and the check on (``RC_ESTIMATE gives
  other wire values than the stage's: set CHECK=off``), and with a
  ``SPEED_RC`` that does not exist.

Not measured
------------

* No stage ran with the new values. The views re-estimate each stage's own
  netlist, so the repair that a stage would make with them is not in these
  figures, nor its area.
* Hold slack at the fast corner with the new values; only its wire was
  compared.
* The typical corner, and nets on TopMetal1 and TopMetal2.
* Sign-off's own timing of the 150 MHz build, whose flow views were set
  against its routed view only.
* The values were fitted on release 1.3 alone. The 150 MHz build, of the same
  RTL, is the only layout that checks them independently.
