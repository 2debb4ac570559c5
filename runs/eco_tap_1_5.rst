Clock tap of release 1.5's shot counter
=======================================

Release 1.5 adds a 32-bit shot counter to release 1.4's routed layout on all
layers. Its 32 scan flops sit under a new ``sg13g2_slgcp_1`` (the RTL's
``dcu_clock_gate``) in fill sites beside the register file's read stage. The
clock tree is not built again, so the gate's clock pin joins one net of the
base's clk_core tree, the tap. We choose the tap from the base's own arrivals
before the change is placed. The new flops must land inside the base's spread
of clk_core sink arrivals at both corners, and clk_core skew must grow by at
most 10 ps.

Check
-----

``make eco-tap`` runs ``scripts/clock_tap.tcl`` on the base's final database
once for each corner, in a session of its own with that corner's Liberty and
the final stage's parasitics of that corner, under the 150 MHz constraints.
Each session writes a table (``tap_slow.txt``, ``tap_fast.txt``) with:

* the clock script's sinks (flops on clk_core alone and the SRAM clock pins),
  their latest late and earliest early arrival, and the skew with
  common-path credit as the clock script takes it;
* the leaf net that clocks the most ``u_core.u_reg_file.read_data`` flops and
  every net above it up to the root buffer, each with its driver, rise
  arrivals, slews, fanout, load, distance to the new gate and the sinks that
  part from the new gate at its driver.

``scripts/clock_tap.py`` takes the nets from the leaf upward and picks the
first that passes every test at both corners:

* the new flops' late arrival (tap late + gate late + margin) is no later than
  the latest late sink arrival;
* their early arrival (tap early + gate early) is no earlier than the earliest
  early sink arrival;
* the skew with the new flops is within 10 ps of the base's;
* only tree buffers lie between the pad and the net, so the new gate takes
  neither a gated nor an inverted clock.

The tap's late arrival is the latest at any load pin of its net and its early
arrival that of the driver pin, so the net's own wire counts against both
tests. The margin only delays the new flops, so the early test leaves it out.
The check writes ``tap.txt``, whose first line is ``tap NET``, or ends with
``FAIL: no tap qualifies`` and removes ``tap.txt``. With ``ECO_KIND=all``,
``make eco`` runs it before the change is placed.

For a given tap, the new flops part from a sink at the
driver where the sink's branch leaves the path from the pad: at the tap's own
driver for every sink below it, and higher up for the rest. The skew estimate
is the worst such pair, late of one less early of the other less the
late-minus-early difference at that driver. The sinks below the tap arrive
later by the gate's load on the tap net, and the base's worst pair can grow by
as much, so that shift is added to the base's skew.

Gate delay and margins
----------------------

The gate drives 32 ``sg13g2_sdfrbpq_1`` clock pins, 2.79 fF each at the slow
corner and 3.20 fF at the fast (89.4 and 102.4 fF), and a new leaf wire. We
estimate the wire from the rows that the flops go into. In the box of the read
stage's flops (``read_data`` and ``bus_wdata``, 485 by 529 um) fill takes
34.7% of the rows. A new flop of 63.5 um2 therefore claims about 63.5 / 0.347
= 183 um2 of row, a pitch of 13.5 um, and we allow one pitch of wire per flop:
433 um over a square of 77 um. A spanning tree over such points is shorter,
and the rest covers detours and the gate's own branch. At the flow's clock
wire estimate of 0.1388 fF/um (``flow/rc_estimate.tcl``, fitted to the slow
extraction in run rc_cal_r13) that is 60.1 fF at the slow corner, and 47.2 fF
at the fast with the extraction's scale of 0.88 / 1.12. The leaf load is about
150 fF at both corners.

The gate's CLK to GCLK rise table at the tap's slew and 150 fF gives 0.801 ns
at the slow corner and 0.327 ns at the fast, 0.841 and 0.343 ns with the 1.05
late derate. That is nearly three times the 0.29 ns of the plan's fix estimate
(``doc/plan.rst``, Reach and pitch), which is a two-input NAND into 39 fF.

The margin holds three terms, each with the late derate:

=====================================  ===================================  ========  ========
term                                   estimate                             slow, ps  fast, ps
=====================================  ===================================  ========  ========
tap driver into the added load         gate pin 4.6 fF and a branch from    7         3
                                       the net's nearest pin, 47 um
branch wire                            RC of that branch into the pin       1         1
leaf wire                              r x 77 um x 150 fF / 2               17        17
total                                                                       25        21
=====================================  ===================================  ========  ========

Wire resistance is the flow's 2.87 ohm/um for clocks.

Run
---

Run ``eco_tap`` (commit ``10f0038``) in the folder ``build/eco/tap``, on the base
build's ``build/dcu`` (final stage, ``dcu.odb`` sha256 ``7541e78d...``,
``slow.spef`` ``1bce011d...``, ``fast.spef`` ``55d0e6d6...``)::

  make -j2 ECO_BASE=<base build>/dcu ECO_DIR=build/eco/tap eco-tap

The two sessions ran side by side with two threads each. Each took 1.3 s from
start to its table, and the whole target 1.7 s. Their skews and latest late
arrivals match those of the clock script (``make clocks`` on the same base and
parasitics): 0.499 and 2.524 ns slow, 0.221 and 1.077 ns fast.

The tap is ``clknet_leaf_12__000594_``, driven by ``clkbuf_leaf_12__000594_``
(``sg13g2_buf_8``), four nets above the leaf ``clknet_leaf_145__000594_``.
The same net already feeds the X predictor's clock gate and two of its staged
gates, so the new gate joins the level at which the tree builder put the
base's own gates. Times are in ns:

=======================================  ===============  ===============
figure                                   slow             fast
=======================================  ===============  ===============
tap arrival, late / early                1.524 / 1.348    0.649 / 0.574
tap slew                                 0.088            0.036
gate delay, late / early                 0.841 / 0.760    0.343 / 0.310
margin                                   0.025            0.021
new flops, late / early                  2.390 / 2.108    1.013 / 0.884
sinks, latest late / earliest early      2.524 / 1.913    1.077 / 0.805
room, late / early                       0.134 / 0.195    0.064 / 0.079
clk_core skew, base / with the change    0.499 / 0.506    0.221 / 0.224
gate output slew                         0.944            0.393
=======================================  ===============  ===============

Every candidate, with the room of each test (negative fails):

=====  ===========================  ============  ============  ============  ============  ==============
level  net                          slow late     slow early    fast late     fast early    verdict
=====  ===========================  ============  ============  ============  ============  ==============
0      clknet_leaf_145__000594_     -0.666        +0.923        -0.245        +0.362        late, skew
1      clknet_10_29__f__000594_     -0.499        +0.763        -0.176        +0.295        late, skew
2      clknet_9_18_0__000594_       -0.299        +0.587        -0.099        +0.226        late, skew
3      clknet_8_5_0__000594_        -0.151        +0.435        -0.047        +0.165        late, skew
4      clknet_leaf_12__000594_      +0.134        +0.195        +0.064        +0.079        tap
5      clknet_leaf_1__000594_       +0.311        +0.014        +0.127        +0.002        qualifies
6      clknet_5_2__f__000594_       +0.524        -0.155        +0.219        -0.059        early, skew
7      clknet_4_0_0__000594_        +0.630        -0.283        +0.254        -0.120        early, skew
8      clknet_3_0_0__000594_        +0.807        -0.468        +0.323        -0.199        early, skew
9      clknet_2_0_0__000594_        +1.010        -0.654        +0.416        -0.283        early, skew
10     clknet_0__000594_            +1.071        -0.807        +0.416        -0.353        early, skew
=====  ===========================  ============  ============  ============  ============  ==============

The skew test rejected no net that the spread had passed. The fast corner
binds, with 64 ps of late room. The base's worst slow pair
(``u_pred_x.start_staged[15]`` against ``u_corr.u_shot.u_shot_a.rdata[43]``)
has its late sink below the tap, so the driver's 7 ps is the whole growth at
the slow corner.

The choice holds for a leaf wire from 255 um (rows wholly free) to 570 um
(20% free). At 736 um (12% free) the check picks ``clknet_leaf_1__000594_``,
and at 902 um (8% free) ``clknet_5_2__f__000594_``. These runs changed the
free share in copies of the two tables.

Seen to fail
------------

``make eco-tap-fails`` runs the check on ``tests/cases/eco_tap``, a
three-net tree whose sinks spread over 0.15 ns at the slow corner, and passes
only on the check's ``no tap qualifies``. It needs no layout, so CI can run it::

  slow      0  clknet_leaf_7__000594_   ... -0.762  2.749 +0.599  0.747  fails late, skew
  slow      1  clknet_2_1_0__000594_    ... -0.063  2.089 -0.061  0.123  fails late, early
  slow      2  clknet_0__000594_        ... +0.918  1.107 -1.043  1.127  fails early, skew
  FAIL: no tap qualifies
  ECO TAP FAILS PASS: tests/cases/eco_tap has no tap

The target fails in turn when pointed at tables that have a tap
(``TAP_CASES=build/eco/tap``, exit status 0 of the check) and at a folder
without tables (``cannot read``).

On the real base, 70 ps off both ends of the spread is 6 ps more than the
fast corner's late room, and the check fails (``make -j2 ECO_BASE=<base
build>/dcu ECO_DIR=build/eco/tap TAP_NARROW=0.07 eco-tap``)::

  sinks' spread narrowed by 0.070 ns at both ends
  slow      4  clknet_leaf_12__000594_   ... +0.064  2.108 +0.125  0.506  qualifies
  slow      5  clknet_leaf_1__000594_    ... +0.241  1.927 -0.056  0.503  fails early
  fast      4  clknet_leaf_12__000594_   ... -0.006  0.884 +0.009  0.224  fails late
  fast      5  clknet_leaf_1__000594_    ... +0.057  0.807 -0.068  0.229  fails early
  FAIL: no tap qualifies

The corner session stops with a FAIL line and exit status 1 on a missing file
(``SPEF=/nonexistent.spef`` gave ``FAIL: no file /nonexistent.spef``) and on
an unknown corner.

Open points
-----------

* The ECO stage does not read ``tap.txt`` yet. The check runs ahead of
  placement, but where the new gate's clock pin is joined is still the
  patch's choice.
* One ``sg13g2_slgcp_1`` into 32 flops gives a clock slew of 0.94 ns at the
  slow corner, where no clk_core flop of the base sees more than 0.09 ns, and
  a fanout of 32 against the constraints' limit of 8. Neither is judged here, and both change
  the new flops' own timing. Two or four leaf buffers under the gate would fix
  both but add a second delay, and the check would then have to be run again
  with that delay.
* The leaf wire is an estimate, not a placement. The skew estimate adds the
  load shift to the base's worst pair whether or not that pair's late sink is
  below the tap, which is the safe side.
* Sign-off was not run on a changed layout.
