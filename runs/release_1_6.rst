Release 1.6
===========

Release 1.6 is commit ``488cfa2``: release 1.5's function with the
memory-side reset (``runs/memory_reset_1_6.rst``), laid out once from
synthesis for both grades with release 1.4's floorplan, pad ring and flow, and
the longer tx_clk delay cell. The release run ``release_488cfa2`` is a fresh
clone of that commit with an empty ``HOME``: ``make signoff``, the release
bars of both grades with their own ``--out``, and ``make views``. The layout
of runs ``rec150`` and ``rec135`` was built at ``dd8616b``, and their figures
went into ``runs/signoff.csv`` at ``6433618``; the commits after it change
records, documents, comments, the reason of sign-off's rst_n crossing entry
and the views' read-back check, none of them an input of the layout.

Release run
-----------

#. ``make signoff`` as one target: the layout from synthesis to the GDS, sign-off
   under ``signoff/dcu_150.toml`` and ``signoff/dcu.toml`` side by side with
   five threads each, then the own checks. It ended with exit 0 after 3,128 s (52 minutes),
   ``SIGNOFF PASS dcu_150: 30 passed`` and ``SIGNOFF PASS dcu: 30 passed``,
   lock, goals and record among them, and every own check passed, the clock
   script printing the receive spread as open.
#. ``signoff run signoff/dcu_150.toml --release -j 5 --out
   build/signoff/release_150``: ``SIGNOFF PASS dcu_150: 30
   passed`` with the release bars, after 2,560 s (43 minutes).
#. ``signoff run signoff/dcu.toml --release -j 5 --out
   build/signoff/release_135``, beside the second step: ``SIGNOFF PASS
   dcu: 30 passed`` with the release bars, after 2,181 s (36 minutes).
#. ``make views``: every hand-off view written and read back in 41 s, the
   GDS, LEF, Liberty, netlists, SPEF and the function and shift SDC of both
   grades; the read-back check passed 62 port checks at each corner and
   listed rst_n's four unclocked ends.

An earlier release run, ``release_0814a1a``, of commit ``0814a1a`` built the
same final DEF and passed its first three steps: ``make signoff`` with exit 0
after 4,045 s and ``SIGNOFF PASS`` under both configurations, and the release
bars with ``SIGNOFF PASS dcu_150: 30 passed`` (2,855 s) and ``SIGNOFF PASS
dcu: 30 passed`` (2,518 s). Its clone's folder held no copy of sign-off's lock
where the command looks for it, so the lock check read N/A in the first step;
the bars were started again once it was there, and passed it. ``make views``
then failed at the slow corner's read-back check, which stopped on rst_n:
``VIEWS FAIL: no setup uncertainty for - or rx_clk``. rst_n's worst bound
ended at a reset bypass mux's test input, where no clock captures it, and the
model has no such end (``runs/views.rst``). ``488cfa2`` lists such ends apart,
and the same check then passed all three corners on that layout.

The release run's final DEF has sha256 ``a40212af...``, that of layout ``l16e``.

The 150 MHz report of the second step (the 135 MHz one lists the same
checks, in another order):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  bench        17 of 17 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  grid         11 of 11 items passed, 548 s
   PASS  electrical   19 of 19 items passed, 555 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  corners      12 of 12 items passed, 564 s
   PASS  crossings    9 of 9 items passed, 605 s
   PASS  placement    3 of 3 items passed, 708 s
   PASS  constrained  19 of 19 items passed, 741 s
   PASS  clocks       16 of 16 items passed, 741 s
   PASS  sdc          24 of 24 items passed, 741 s
   PASS  exceptions   3 of 3 items passed, 741 s
   PASS  coverage     3 of 3 items passed, 1276 s
   PASS  power        5 of 5 items passed, 1331 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  macros       19 of 19 items passed, 1427 s
   PASS  equiv        6 of 6 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  gatesim      24 of 24 items passed, 1631 s
   PASS  mutants      2 of 2 items passed, 2011 s
   PASS  rtl          7 of 7 items passed, 2012 s
   PASS  lvs          27 of 27 items passed, 2289 s
   PASS  drc          3 of 3 items passed, 2551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dcu_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off figures
----------------

The figures are those of runs ``rec150`` and ``rec135`` on layout ``l16e``,
which wrote ``runs/signoff.csv``. Its final DEF and the release run's are
equal byte for byte (``a40212af...``).

==================================  ================  ================  ================
figure                              150 MHz           135 MHz           release 1.5
==================================  ================  ================  ================
verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup slack, worst mode and corner  +0.246 ns         +0.965 ns         +0.175 / +0.893
hold slack, worst mode and corner   +0.087 ns         +0.087 ns         +0.075
cell area (cap 1,080,000 um2)       1,076,725 um2     1,076,725 um2     1,078,289
power at the workload (cap)         28.03 mW (29.0)   26.00 mW (27.0)   28.59 / 26.51
synthesized cells (49,500 counted)  47,234 (45,636)   47,234 (45,636)   47,332 (45,661)
static IR drop, VDD                 0.25%             0.23%             0.29 / 0.26%
coverage, lines / branches          1,101 of 1,101 /  1,101 of 1,101 /  1,103 / 1,103
                                    471 of 472        471 of 472
mutants, all / control              29/30, 18/20      29/30, 18/20      29/30, 18/20
==================================  ================  ================  ================

The mutant survivors are release 1.3's 14, 99 and 101. The size check reads
the locked limits (cells = 33000), so it allows 49,500 cells counted without
buffers and ties. At ``0b8dbbe`` with the same limits it passes under
``signoff/dcu.toml``, ``signoff/dcu_150.toml`` (47,199 synthesized cells),
``signoff/eco.toml`` and ``signoff/eco_150.toml`` (47,332, of which 45,661
counted), runs ``size_0b8dbbe``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 7 s
           pass mapped: 0 cell types with no Liberty and no [[macro]] entry
           pass cells: 45661 cells (at most 49500), buffers and ties aside; 33000 planned

Clock script
------------

On each grade's sign-off parasitics of ``l16e``, one corner a session, with
the receive spread now over both data edges (both grades give the same
figures):

==============================  ==============  ==============  =============
figure                          slow            fast            release 1.5
==============================  ==============  ==============  =============
clk_core skew                   0.469 ns        0.220 ns        0.525 / 0.229
clk_core insertion              2.640 ns        1.157 ns        2.540 / 1.077
rx_clk insertion                1.266 ns        0.514 ns        1.440 / 0.594
receive spread, both edges      0.775 ns, OPEN  0.321 ns        not measured
receive spread, rise / fall     0.183 / 0.246   0.078 / 0.107   0.278 / 0.119
alone                                                           (the larger)
transmit spread                 0.770 ns        0.549 ns        0.794 / 0.554
==============================  ==============  ==============  =============

The receive spread over both edges misses 0.6 ns at the slow corner. In the
slow I/O Liberty sg13g2_IOPadIn rises in about 0.10 ns and falls in about
0.63 ns from pad to capture flop on every lane, so a beat that rises on one
lane and falls on another differs by that much before any lane-to-lane
difference. The row ``dcu*:clock_script:receive_spread`` in
``signoff/pending`` lists it, and the script prints it as open:

.. code-block:: text

     data rise alone: spread 0.183 ns
     data fall alone: spread 0.246 ns
   receive data-minus-clock spread      0.775 ns  target 0.600 ns  OPEN (signoff/pending: ...)
   transmit pin transition spread       0.770 ns  target 0.800 ns  PASS
   OPEN: 1 of 5 figures over target at the slow corner, each listed in signoff/pending

Without the row the same figure fails the script, as it did on ``l16c``
(0.777 ns). Layout ``l16d`` took each lane through the AND of the pad's output
and a delayed copy (sg13g2_dlygate4sd3_1 and sg13g2_and2_1), which delays the
rising edge alone. Static timing takes the early rise through the AND's
undelayed input, so the spread as measured grew to 0.966 ns, and the change
was taken out.

The first layout of the mend, ``l16c``, read a transmit spread of 0.805 ns
at the slow corner: tx_data[13]'s late rise at 16.078 ns less tx_clk's early
fall at 14.859 ns less the 0.414 ns credit of their shared clock path. tx_clk
fell 56 ps ahead of the earliest data fall. With sg13g2_dlygate4sd3_1 in
front of the tx_clk pad in place of sd2 (about 0.27 ns more at the slow
corner) tx_clk falls inside the data edges, and the spread is set by the
data lanes alone.

Own checks
----------

On ``l16e`` and in the release run:

* Reset reach on the synthesized and final netlists: PASS, k = 2 behind
  ``u_core_reset_sync.stages[1]``, 12 of 12 enables held, 299, 404 and
  1,316 registers at L0 to L2, none cleared by rst_n.
* Scan shift: four chains of 2,340 to 2,341 flops, 0.04% apart, no wrong
  bit.
* Four-state reset check on the RTL and the final netlist: 4,000 cycles, no
  unknown output.
* Final netlist against the RTL: EQUIVALENT.
* Pin list: unchanged below its header.
* Control registers: 48 of 2,506 beyond 200 um of an island (82 in release
  1.4), 79 late for a metal-only fix at 150 MHz (122), none at 135 MHz.

Not run
-------

* The ECO scripts, the metal-only trial and the ECO configurations were not
  run on this layout.
* ``make equiv-gates`` was not run; it proves release 1.3's gates against
  release 1.2 and ends at ``reg_file``.
