Release 1.5
===========

Release 1.5 adds a 32-bit shot count, SHOT_COUNT at 0x05, and reads ID
0x44435533. It is made as a change on all layers of release 1.4's routed
layout, which ``make`` rebuilds byte for byte (sha256 ``5e2e76d3...``,
``eco/base_def.sha256``). Release 1.4's RTL, constraints and layout scripts
are as they were. The change is ``eco/shot_count.patch`` (RTL and bench),
made by ``flow/eco_all.tcl`` and judged under ``signoff/eco_150.toml`` and
``signoff/eco.toml``.

Release 1.5 is commit ``0b8dbbe``. Its run, ``release_0b8dbbe``, is a fresh
clone of that commit in a folder outside the working checkout, with an empty
``HOME`` and a build folder of its own, built and judged by the steps of the
README:

#. ``make signoff`` as one target: release 1.4's layout from synthesis to
   the GDS, its final DEF checked against ``eco/base_def.sha256``
   (``build/dcu/final/dcu.def: OK``), the change on all layers to the GDS,
   sign-off under ``signoff/eco_150.toml`` and ``signoff/eco.toml`` side by
   side with five threads each, then the own checks. It ended with exit 0
   after 3,151 s (53 minutes), ``SIGNOFF PASS dcu_150: 31 passed`` and
   ``SIGNOFF PASS dcu: 31 passed``, frozen, goals and record among them.
#. ``signoff run signoff/eco_150.toml --release -j 5 --out
   build/signoff/release_150``: ``SIGNOFF PASS dcu_150: 31 passed`` with the
   release bars, after 1,532 s (26 minutes) in its second run.
#. ``signoff run signoff/eco.toml --release -j 8 --out
   build/signoff/release``: ``SIGNOFF PASS dcu: 31 passed`` with the release
   bars, after 1,332 s (22 minutes).
#. ``make views``: every hand-off view of the changed chip written and
   read back, the GDS, LEF, Liberty, netlist, SPEF and the function and shift
   SDC of both grades, in 22 s.

The runner started the 150 MHz release run once the GDS existed, beside the
first step's two sign-off runs. At 17:12 the three runs held 44 of the
machine's 47 GB with 3 GB free, so the release run was stopped by hand, as
in release 1.4, and started again alone beside the 135 MHz release run once
the first step had ended. The second step's lines are from that second run.

Both final DEFs are byte for byte those of the working build: the base
``5e2e76d3...`` (release 1.4's) and the changed layout ``46d03338...``, on
which ``rec150`` and ``rec135`` wrote ``runs/signoff.csv``. Commit
``0b8dbbe`` differs from ``e785970``, where those runs' layout was built, in
the pin list check, the pictures and the records.

The 150 MHz report of ``make signoff`` (the 135 MHz one lists the same
checks)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  antenna      1 of 1 items passed, 76 s
  PASS  placement    3 of 3 items passed, 137 s
  PASS  grid         11 of 11 items passed, 243 s
  PASS  crossings    9 of 9 items passed, 290 s
  PASS  frozen       7 of 7 items passed, 319 s
  PASS  bench        17 of 17 items passed, 442 s
  PASS  coverage     3 of 3 items passed, 552 s
  PASS  power        5 of 5 items passed, 577 s
  PASS  electrical   19 of 19 items passed, 581 s
  PASS  parasitics   3 of 3 items passed, 582 s
  PASS  slack        36 of 36 items passed, 584 s
  PASS  corners      12 of 12 items passed, 584 s
  PASS  routing      6 of 6 items passed, 1036 s
  PASS  equiv        6 of 6 items passed, 1102 s
  PASS  constrained  19 of 19 items passed, 1122 s
  PASS  clocks       16 of 16 items passed, 1122 s
  PASS  sdc          24 of 24 items passed, 1122 s
  PASS  exceptions   3 of 3 items passed, 1122 s
  PASS  ir           2 of 2 items passed, 1151 s
  PASS  macros       19 of 19 items passed, 1210 s
  PASS  gatesim      24 of 24 items passed, 1244 s
  PASS  rtl          7 of 7 items passed, 1476 s
  PASS  mutants      2 of 2 items passed, 1482 s
  PASS  lvs          27 of 27 items passed, 1508 s
  PASS  drc          3 of 3 items passed, 1936 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu_150: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the same ``make signoff``, all passed::

  chain lengths 2331 to 2365, 1.46% apart
  chain 0: 2365 flops, 4746 bits checked, 0 wrong
  SCAN PASS
  XCHECK PASS                                  (changed RTL)
  XCHECK PASS                                  (changed final netlist)
  Verdict: EQUIVALENT (exit 0)                 (make eco-equiv)
  clk_core skew  0.525 ns  target 0.600 ns  PASS   (slow, both grades)
  clk_core skew  0.229 ns  target 0.600 ns  PASS   (fast, both grades)
  PASS: 10 base endpoints within 10 ps, the change's paths met   (both grades)

The pin list matched ``doc/pins.rst``, and control reach wrote its tables at
both grades.

Runs
----

=============  ==============================================================  ===========
run            what                                                            commit
=============  ==============================================================  ===========
``rec150``     sign-off under ``signoff/eco_150.toml`` with ``--record`` on    ``e785970``
               the changed layout of the working build
``rec135``     the same under ``signoff/eco.toml``                             ``e785970``
``targets``    ``make eco-targets`` at both grades, the clock script and       ``8f41889``
               control reach on the parasitics of ``rec150`` and ``rec135``,
               and the own checks of ``make signoff``
=============  ==============================================================  ===========

``rec150`` and ``rec135`` wrote ``runs/signoff.csv``. Their layout's final
DEF (sha256 ``46d03338...``) was built twice from the same inputs with the
same result, and commits after ``e785970`` changed the ECO stage's
prerequisites, pictures and records, not its result.

Sign-off
--------

``rec150`` and ``rec135``: ``SIGNOFF PASS dcu_150: 29 passed`` (the lock is
not applicable in the second working copy where it ran) and ``SIGNOFF PASS
dcu: 30 passed``, with frozen and goals among the passed checks. The frozen
check's figures are the same under both::

  PASS  frozen       7 of 7 items passed
  cells_added=293 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=645

The frozen table keeps ports, pins, pin order, the outline, every base
cell's place, and TopMetal1 and TopMetal2. Fill is not counted by the check:
480 base fill cells (``FILLER_*``) gave way to new cells and are listed in
``build/eco/shot_count-all/dcu/final/removed_fill.txt``, and 218 fill cells
(``ECOFILL_*``) went back round them. No base gate was removed, because every
changed register input takes one gate in front of its old net and no base
gate lost its loads.

==================================  ================  ================  ================
figure                              release 1.4       1.5, 150 MHz      1.5, 135 MHz
==================================  ================  ================  ================
setup slack, worst mode and corner  +0.175 / +0.893   +0.175 ns         +0.893 ns
hold slack, worst mode and corner   +0.075 ns         +0.075 ns         +0.075 ns
cell area (cap 1,080,000 um2)       1,073,381 um2     1,078,289 um2     1,078,289 um2
power at the workload (cap)         28.55 / 26.47 mW  28.59 mW (29.0)   26.51 mW (27.0)
static IR drop                      0.27 / 0.25%      0.29%             0.26%
cells, synthesized (reference)      47,199            47,332            47,332
==================================  ================  ================  ================

The cell area leaves 1,711 um2 under the cap. Equivalence proved all 9,381
registers' next states, 9,360 clocks and resets and 2,608 macro inputs of
the final netlist equal to the change's reference synthesis (scan_en at 0).
Against the RTL, 8,899 of 9,381 next states are proved and 482 of 30,729
compare points rest on 64 random runs of 20,000 cycles, the lanes'
multiplier bits as in release 1.4. ``make eco-equiv`` proved the final
netlist equal to the changed RTL (``EQUIVALENT``, exit 0).

The bench passed 17 of 17 items at both grades, with every FIGURE line as
release 1.4's. Coverage is 1,103 of 1,103 lines and 469 of 470 branches, and
mutants are 29 of 30 and 18 of 20, the survivors 14, 99 and 101 of release
1.4 (``runs/shot_count_bench_1_5.rst``).

Cells added
-----------

The estimate (``doc/plan.rst``, Cells added) starts from the module's own
synthesis at the cones' period, 206 cells and 3,370 um2 (``make
eco-estimate``):

===================================  ========  ======  =========================================
kind                                 estimate  layout  cells in the layout
===================================  ========  ======  =========================================
scan flops                           35        35      34 ``sdfrbpq_1``, one ``sdfrbpq_2``
clock gate                           1         1       ``sg13g2_slgcp_1``
clock leaf buffers                   4         4       ``sg13g2_buf_8``
counter and decode gates             ~138      125     from the cones' synthesis
read term                            33        33      ``sg13g2_a21o_1``, one a ``read_data`` bit
isolation buffers                    54        54      ``sg13g2_buf_2``
repair and hold cells                ~10       41      10 for slew and load, 31 for setup, 0 hold
total cells                          ~275      293
area                                 ~4,600    4,908   um2, cells without fill
===================================  ========  ======  =========================================

The repair added more cells than the estimate allowed: setup on the change's
own paths needed 31 buffers and one sizing after the first extraction, which
left the counter at -0.792 ns. Hold needed none, because the new flops'
clock lies inside the base's arrivals. The total stays inside the plan's
4,000 to 5,000 um2.

Clock tap
---------

``make eco-tap`` read the base's arrivals on the final stage's per-corner
extraction before placement and chose ``clknet_leaf_12__000594_``, four nets
above the read stage's leaf, with the gate driving four ``sg13g2_buf_8`` of
eight flops each. Its prediction against the changed layout on sign-off's
parasitics (``rec150``):

====================================  ===========  ===============  ===============
figure, ns                            base spread  predicted        layout
====================================  ===========  ===============  ===============
new flops late, slow                  <= 2.524     2.207            2.403 to 2.417
new flops early, slow                 >= 1.913     1.956            2.148 to 2.161
new flops late, fast                  <= 1.077     0.922            0.994 to 1.009
new flops early, fast                 >= 0.805     0.815            0.890 to 0.903
tap driver's output, slow late        1.519        1.529            1.538
====================================  ===========  ===============  ===============

The flops land inside the base's spread at both corners. They arrive later
than predicted because the leaf wires are longer than the estimate's 108 um
a leaf: the free sites near the register file come in short runs, so the
flops of a leaf spread over 80 to 200 um.

Skew and spreads
----------------

From the clock script on each grade's sign-off parasitics (both grades give
the same figures):

==================================  =============  =============  ===========
figure                              release 1.4    release 1.5    limit
==================================  =============  =============  ===========
clk_core skew, slow / fast          0.499 / 0.221  0.525 / 0.229  0.6 ns
clk_core insertion, slow / fast     2.524 / 1.077  2.540 / 1.077  3.5 ns
rx_clk insertion, slow / fast       1.440 / 0.594  1.440 / 0.594  3.5 ns
receive spread, slow / fast         0.278 / 0.119  0.278 / 0.119  0.6 ns
transmit spread, slow / fast        0.794 / 0.554  0.794 / 0.554  0.8 ns
==================================  =============  =============  ===========

The skew grew by 26 ps at the slow corner and 8 ps at the fast one, against
the own target of 10 ps. The cause is the tap net's load. The gate's clock
pin (4.6 fF) and the net's rerouted wire (5 fF more) raised the net from
87 to 97 fF, which made its driver ``clkbuf_leaf_12__000594_`` 19 ps later
and its loads 26 ps later. The latest sink of the base,
``u_core.u_pred_x.start_staged[12]``, lies below the tap, so the late end
moved from 2.524 to 2.540 ns while the early end (``u_shot_a.rdata[43]``,
1.913 ns) stayed. The tap check modelled only the gate's pin and a short
stub and predicted 7 ps. Placing the gate next to the tap's driver cut the
growth from 37 to 26 ps. The skew stays inside the specification's 0.6 ns.
The transmit spread is unchanged.

Timing against the base
-----------------------

``make eco-targets`` times both layouts on their final stage's extraction at
the slow corner. The base's ten worst setup endpoints keep their slack
within 1 ps at both grades:

======================================================  ===========  ===========
endpoint                                                150 MHz      135 MHz
======================================================  ===========  ===========
``u_core.u_pred_x.u_coef.rdata[3]``                     +0.172, 0    +0.891, 0
``u_core.u_corr.u_shot.u_shot_b.rdata[47]``             +0.175, -1   +0.894, -1
``u_core.u_corr.u_shot.u_shot_a.rdata[48]``             +0.179, -1   +0.898, -1
``u_core.u_corr.u_shot.u_shot_b.rdata[56]``             +0.185, -1   +0.904, -1
``u_core.u_corr.u_grid.u_grid_oo.rdata[35]``            +0.191, 0    +0.910, 0
``u_core.u_corr.u_shot.u_shot_b.rdata[59]``             +0.205, -1   +0.924, 0
``u_core.u_corr.u_shot.u_shot_b.rdata[57]``             +0.206, -1   +0.925, 0
``u_core.u_corr.u_shot.u_shot_b.rdata[58]``             +0.207, -1   +0.926, 0
``u_core.u_pred_y.u_hist.rdata[33]``                    +0.212, 0    +0.930, 0
``u_core.u_corr.u_shot.u_shot_b.rdata[52]``             +0.216, -1   +0.934, -1
======================================================  ===========  ===========

Slack in ns, then the change in ps. The change's own paths, with the gate and
leaf buffer delay in their clock paths: into the counter's registers +0.176
ns at 150 MHz and +0.895 ns at 135 MHz, and from the count into the read
stage +1.045 and +1.763 ns. The counter's worst path runs from the write
delay register through the write select and the carry into a count flop.
The check was seen to fail on a base table with one slack raised by 50 ps.

Control registers beyond 200 um of an island stay 82. At 150 MHz 124
registers are too late for a metal-only fix on the changed layout's
parasitics, against 122 on release 1.4's, nine of them beyond 200 um; at
135 MHz none.

Scan chains
-----------

The 35 new flops went into chain 0, ahead of
``u_core.u_rx_link.x_arrive``, since only that chain stays within 1.5% of
the others with them: the chains hold 2,365, 2,331, 2,331 and 2,331 flops,
1.46% apart. ``make scan-sim`` on the changed final netlist shifted every
chain with 0 wrong bits, and the chain trace fails above 1.5% (seen at 1.0%).

How the stage came to be
------------------------

The first working stage (commit ``34c0a8b``) counted on the shot buffer's
accept pulse in its own cycle. The accept reaches the register file 3.8 ns
after the clock through the base's slow buffering, and the carry after it
left the counter at -1.5 ns after the edit, and repair rounds made it worse,
since each round placed the cells it had sized further out. The counter now
takes the write and the accept one cycle late, which moves only the read's
sampling cycle to STATUS's (``doc/interface.rst``), and repairs setup in the
first round only. Later findings, each fixed before ``rec150``:

* One gate driving 32 flops took 0.84 ns and broke the fanout limit; one
  gate on eight spread flops gave 0.19 ns of clock slew at the typical corner
  against 0.15 ns. The gate now drives four leaf buffers.
* A plain flop's clock joined a trunk net of the tree, 1.8 ns early, until
  the joins took only nets with a pin of the same kind.
* Nets that the repair changed before the incremental route opened were not
  routed again, and new instance names without escaped brackets did not fit
  sign-off's parasitics (109 nets). Both are fixed in the stage.
* The reference synthesis at 3.0 ns left 243 registers undecided in
  sign-off's equivalence; the reference is now the grade's own synthesis.

What failed or went unchecked
-----------------------------

* Skew grew by 26 ps at the slow corner, over the own target of 10 ps, for
  the cause above.
* The locked bench's ``spi_access`` run probed 0x0005 as a reserved address,
  so besides the ID the bench patch moves that probe to 0x0006. The new runs
  ride behind ``pass_rate`` and ``relink``, because sign-off allows 12 bench
  runs and release 1.4 has 12.
* The tap check's load model and leaf wire are estimates; the clock script
  on the layout is the measure.
* ``runs/signoff.csv`` now holds release 1.5's figures, so a sign-off run of
  release 1.4's layout under ``signoff/dcu.toml`` fails the record check on
  the excepted endpoints (832 against 834).
* The metal-only trial was not run again on this commit.
