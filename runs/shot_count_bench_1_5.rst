Shot count bench on release 1.5's read sampling
===============================================

Release 1.5's counter takes the write and the accept one core cycle late
(Plan, Release 1.5, Function). Seen from the pins, a SHOT_COUNT read then
samples the count in its access cycle, as STATUS is sampled, and a strobe
accepted in that cycle shows only in the next read. A write still keeps a
strobe accepted in its own access cycle (Interface, Where requests meet).

The meet sweep of the shot count patch expected the earlier rule, in which
the read also showed a strobe accepted in its access cycle, so one cycle of
strobe times had to be both kept by the write and shown by the read. On the
patched copy of ``d93e25e`` every run passed but that one (first run of
``try135``, since overwritten)::

  FAIL  bench        16 of 17 items passed, 54 s
          fail run/test=pass_rate,then=shot_count: BENCH FAIL no strobe time of the
          sweep was both kept by the write and shown by the read (a lost meet, or an
          early read) (shot_count, 498657.2 ns)

The sweep itself showed the new rule: write not kept and read shown up to
step 5, then kept and not shown from step 6 on.

Fix
---

We changed only the bench part of ``eco/shot_count.patch`` (commit
``c331115``). The RTL hunks, the ID and the reserved probe at 0x0006 are as
they were, and the patch regenerated from the unchanged trees is byte for
byte the committed one.

The sweep places twelve strobes half a core period apart, from 2.75 cycles
before to 2.75 cycles after the clk_core edge ahead of the request edge
(edge 72 of the write, edge 24 of the read, both 3.7 ns after a clk_core
edge at 135 MHz and scaled at 150 MHz). It now expects:

* every strobe time kept by the write or shown by the read, never both and
  never neither;
* "kept" to turn on exactly once and stay on, so "shown" turns off at the
  same step;
* that step to be the first strobe in the clk_core period of the request
  edge (step 6), which the shot buffer takes in the access cycle.

==========  ====================  ====================  ====  =====
steps       strobe at 135 MHz     strobe at 150 MHz     kept  shown
==========  ====================  ====================  ====  =====
0 to 5      -20.37 to -1.85 ns    -18.33 to -1.67 ns    0     1
6 to 11     +1.85 to +20.37 ns    +1.67 to +18.33 ns    1     0
==========  ====================  ====================  ====  =====

The two reads with a strobe at a fixed sck edge moved from edges 8 and 50
to edges 23 and 41, the last edge before and the first after the window in
which a read may sample (Interface, SPI). The first reads after ``rst_n``,
after the rx soft reset and after REARM need no change, because no strobe
falls near their access cycles.

The reference model's ``ShotCount`` answers a read with the count ahead of
its own cycle's events. Its self-test sweeps an accept from two cycles before
to two cycles after the access cycle of a write and of a read. On the model
of ``d93e25e`` it fails::

  FAIL meet sweep (kept, shown): got [(False, True), (False, True), (True, True),
  (True, False), (True, False)], expected [(False, True), (False, True),
  (True, False), (True, False), (True, False)]
  76 passed, 2 failed

Check on wrong RTL
------------------

Each variant is a throw-away copy of the patched source with one change to
``rtl/shot_count.sv`` and the shot count run alone, run as ``signoff run
signoff/eco.toml -D design=build/wrong/NAME/design.json --only design,bench
-j 4 --out build/signoff/wrong_NAME``. Every one failed:

============  ===========================================  ==========================================
variant       change                                       message
============  ===========================================  ==========================================
late_read     read term adds the delayed accept, so the    strobe at step 6 kept by the write and
              read shows its access cycle's strobe         shown by the read (a late read, or an
                                                           early meet)
lost_meet     a write drops the accept of its access       strobe at step 6 lost by the write and
              cycle
                                                           missed by the read (a lost meet, or an
                                                           early read)
slow_accept   the accept reaches the counter two cycles    the count meet is at step 4, not at the
              late, the write one                          first strobe in the clk_core period of
                                                           the request edge (6)
============  ===========================================  ==========================================

Results
-------

Runs ``final135`` and ``final150`` took design, bench, coverage and mutants
of the patched copy at ``c331115``. Runs ``base135`` and ``base150`` took
design and bench of release 1.4 for the figures. ``make eco-bench`` passed
at both grades (17 of 17 each).

==========================  =============  =============  =============
figure                      before, 135    final135       final150
==========================  =============  =============  =============
bench items passed          16 of 17       17 of 17       17 of 17
lines covered               not run        1,103 of       1,103 of
                                           1,103          1,103
branches covered            not run        469 of 470     469 of 470
mutants caught, all         not run        29 of 30       29 of 30
                                           (bar 85%)      (bar 85%)
mutants caught, control     not run        18 of 20       18 of 20
                                           (bar 70%)      (bar 70%)
survivors                   not run        14, 99, 101    14, 99, 101
==========================  =============  =============  =============

The branch left is the ``else`` at ``rtl/spi_target.sv:77``, and the
survivors are release 1.4's three.
Every FIGURE line of each release 1.4 run is the same in ``final135`` as in
``base135`` and in ``final150`` as in ``base150``: shot 160, latency 22,
predictor 22, minimum latency 9 at 135 MHz and 8 at 150 MHz.

Not checked
-----------

* The simulator resolves no synchronizer late, so the sweep's fixed meet
  step holds only at zero delay. A late capture would move one strobe time
  and fail the check.
* No strobe falls between the rise of ``rst_n`` and the end of clk_core's
  reset, so that part of "not counted in reset" is left to the RTL review.
* The lock check had no lock to compare with here. ``tb/`` is unchanged in
  this branch.
* Gate-level simulation and the layout checks of the change were not run.
