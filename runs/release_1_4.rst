Release 1.4
===========

Release 1.4 closes the chip for the 150 MHz grade. Its RTL is release 1.3's
with one register stage on the read-back of the register file, the lane
settings and the predictors' register answers. Its layout flow estimates
wires with values fitted to sign-off's extraction and repairs setup to
margins by path class, the predictor coefficient macros take an earlier
clock, and nine spare islands stand in the SRAM channels. One final layout,
built against the 150 MHz constraints, is judged under both configurations.
The pads, pins and outline are those of release 1.3.

Release 1.4 is commit ``b6c49db``. Its run, ``release_b6c49db``, is a fresh
clone of that commit in a folder outside the working checkout, with an empty
``HOME`` and a build folder of its own, built and judged by the steps of the
README:

#. ``make signoff`` as one target: synthesis, every layout stage to the GDS
   with pad ring, seal ring and fill, sign-off under ``signoff/dcu_150.toml``
   and ``signoff/dcu.toml`` side by side with five threads each, then the
   project's own checks. It ended with exit 0 after 4,572 s (76 minutes) and
   ``SIGNOFF PASS`` under both configurations.
#. ``signoff run signoff/dcu.toml --release -j 3 --out
   build/signoff/release``: ``SIGNOFF PASS dcu: 30 passed`` with the
   release bars, after 4,138 s (69 minutes).
#. ``signoff run signoff/dcu_150.toml --release -j 5 --out
   build/signoff/release_150``: ``SIGNOFF PASS dcu_150: 30 passed`` with
   the release bars, after 2,971 s (50 minutes) in its second run.
#. ``make views``: every hand-off view written and read back, in 53 s.

The runner started both release runs as soon as the first step had written
the GDS, at 04:36, beside the first step's two sign-off runs. At 05:04 the
four runs held 44 of the machine's 47 GB, and the 150 MHz release run was
stopped by hand so that no run would be lost to the memory limit, as the
first ECO run at 150 MHz had been (ECO trial, below). It was started again,
alone with five threads, once step 1 had ended at 05:38. The third step's
lines below are from that second run.

The final DEF of ``release_b6c49db`` is byte for byte that of run ``l14c``
(sha256 ``5e2e76d303984075...``), on which run ``pre_l14c`` wrote
``runs/signoff.csv`` and ``runs/layout_1_4.rst`` measured the layout. Commit
``b6c49db`` differs from ``491f506``, where ``l14c`` was built, in records,
documents and the sign-off threads of ``make signoff`` alone.

Sign-off
--------

The 150 MHz run's report, from ``make signoff`` (the 135 MHz run lists the
same checks and notes)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  crossings    9 of 9 items passed, 200 s
          note: listed with a reason, and not verified: other/u_core.u_reg_file.read_data, other/rst_n
  PASS  antenna      1 of 1 items passed, 428 s
  PASS  parasitics   3 of 3 items passed, 470 s
  PASS  electrical   19 of 19 items passed, 472 s
  PASS  slack        36 of 36 items passed, 477 s
  PASS  corners      12 of 12 items passed, 477 s
  PASS  placement    3 of 3 items passed, 588 s
  PASS  grid         11 of 11 items passed, 711 s
  PASS  clocks       16 of 16 items passed, 941 s
  PASS  constrained  19 of 19 items passed, 942 s
  PASS  sdc          24 of 24 items passed, 942 s
  PASS  exceptions   3 of 3 items passed, 944 s
  PASS  coverage     3 of 3 items passed, 968 s
  PASS  bench        17 of 17 items passed, 1547 s
  PASS  power        5 of 5 items passed, 1547 s
  PASS  ir           2 of 2 items passed, 1917 s
  PASS  macros       19 of 19 items passed, 2172 s
  PASS  routing      6 of 6 items passed, 2262 s
  PASS  gatesim      24 of 24 items passed, 2268 s
  PASS  equiv        6 of 6 items passed, 2308 s
  PASS  drc          3 of 3 items passed, 2512 s
  PASS  mutants      2 of 2 items passed, 2691 s
          note: survivor 14 (all): rtl/dcu_sram_256x48.sv:41: u_core.u_corr.u_grid.u_grid_oe.read_done is never reset
          note: survivor 99 (control): rtl/predictor.sv:222: u_core.u_pred_y.cycle[1] inverted ...
          note: survivor 101 (control): rtl/dcu_sram_256x64.sv:17: u_core.u_pred_y.u_hist.write stuck at 0 ...
  PASS  rtl          7 of 7 items passed, 2759 s
          note: not a full proof: 474 of 30624 compare points rest on 20000 random cycles (...)
  PASS  lvs          27 of 27 items passed, 3156 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of both::

  dcu_150: synth_cells=47199 cell_area_um2=1.0734e+06 wire_length_um=4.3259e+06 power_mw=28.554
           period_ns=6.6667 setup_slack_ns=0.1745 hold_slack_ns=0.075175 timed_endpoints=47608
  dcu:     synth_cells=47199 cell_area_um2=1.0734e+06 wire_length_um=4.3259e+06 power_mw=26.473
           period_ns=7.4074 setup_slack_ns=0.89301 hold_slack_ns=0.075175 timed_endpoints=47608

Both goals of each configuration passed: cell area 1,073,381 against
1,080,000 um2, and power 28.55 against 29.0 mW at 150 MHz and 26.47 against
27.0 mW at 135 MHz. The 150 MHz power is read on the locked workload, which
at that grade runs one rx_clk cycle longer in each slot between two SPI
frames and so reads about 3% light. Scaled from the 135 MHz figure by the
clock ratio, the grade's power at its real sample and shot rates is about
29.41 mW, an estimate that leaves leakage in the scaling (0.015 mW), under
the 29.7 mW that the plan allows.

Own checks
----------

From the same ``make signoff``:

* Scan shift on the final netlist: ``SCAN PASS``, chains of 2,330, 2,331,
  2,331 and 2,331 flops, every bit right.
* Four-state reset check: ``XCHECK PASS`` on the RTL and on the final
  netlist (ID read as 0x44435532, 4,000 cycles from reset with no unknown
  output).
* ``make equiv-final``: EQUIVALENT (exit 0), the final netlist against the
  RTL with scan_en and test_mode at 0.
* Pin list: 62 pads (44 signal, 18 supply) as in ``doc/pins.rst``.
* Clock script, on each grade's sign-off parasitics under its own
  constraints; both grades give the same figures:

  ==================================  ========  ========  ======
  figure                              slow      fast      limit
  ==================================  ========  ========  ======
  clk_core skew                       0.499     0.221     0.6
  clk_core insertion                  2.524     1.077     3.5
  rx_clk insertion                    1.440     0.594     3.5
  receive data-minus-clock spread     0.278     0.119     0.6
  transmit pin transition spread      0.794     0.554     0.8
  ==================================  ========  ========  ======

* Control reach: 2,471 control registers, 82 beyond 200 um of an island,
  farthest 301 um, against the own target of 120. At 150 MHz 122 are too
  late for a metal-only fix, 9 of them beyond 200 um; at 135 MHz none is
  (``runs/layout_1_4.rst`` lists them by unit and channel).

Views
-----

``make views`` in the release clone wrote every hand-off view, the function
and shift SDC of both grades among them, and read each back::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS dcu_pwr.v: 142118 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  VIEWS PASS dcu_func.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu_func_150.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu_shift_150.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 516 cells, outline 2250 x 2860 um as in the final DEF

The SDC read-back in that commit timed the first path group alone, the
reset recovery group, so its lines gave setup slacks of +1.489 ns (func)
and +0.770 ns (func_150). Commit ``0a3c12e`` takes the worst over every
group. Run on the same layout and sign-off parasitics in the working build
(run ``views_l14c``), it gives +0.891, +1.373, +0.172 and +0.633 ns of
setup for func, shift, func_150 and shift_150, within 3 ps of sign-off, and
+0.261 ns of hold at the slow corner. With the 150 MHz function SDC's clock
cut to 6.3 ns it failed (``mode func_150 misses setup on the handed-off
views``).

ECO trial on the release layout
-------------------------------

The metal-only trial ``tests/cases/eco/id_bit18.patch`` (ID bit 18 from 0 to
1) ran on the layout of ``l14c`` (run ``eco_1_4``, ``make eco
ECO_CASE=tests/cases/eco/id_bit18.patch ECO_KIND=metal``, 9.6 minutes). The
patch is one ``sg13g2_a21o_1`` on ``spare_11_a21o_1_0``, 131 um from its
sink ``u_core.u_reg_file.read_data[18]``. The stage rewired the spare and
rerouted four nets, with no antenna fault, and found no cell added, removed,
moved or resized. ``make eco-equiv`` proved the changed final netlist equal
to the changed RTL (EQUIVALENT, exit 0, 4.3 minutes).

Sign-off of the changed layout:

* ``signoff/eco.toml`` (135 MHz): ``SIGNOFF PASS dcu: 31 passed; not
  applicable: rebuilt, levels, faults``, with frozen (0 cells added,
  removed, resized or moved) and the record among the passed checks, setup
  +0.893 ns and hold +0.075 ns, as on the base.
* ``signoff/eco_150.toml`` (150 MHz): ``SIGNOFF PASS dcu_150: 31
  passed; not applicable: rebuilt, levels, faults``, with frozen and the
  record, setup +0.175 ns and hold +0.075 ns, as on the base. Its first run
  was killed by the kernel at 03:59 for want of memory, with four sign-off
  runs on the machine, after 10 checks had passed; the second run above ran
  beside two.

The stage's own timing line reads ``setup -0.263 ns (slow)`` before and
after the change. That is its quick view, one extraction without sign-off's
corner scaling and with scan_en free, and the path is ``scan_in[2]`` into
the SPI target's scan input, which sign-off times only in mode shift. The
changed register's own slack in that view went from 2.205 to 1.759 ns.

Against release 1.3 and the 150 MHz trial
-----------------------------------------

=====================================  ===============  ===============  ===============
figure                                 release_22e4ea5  trial_202140e    release_b6c49db
=====================================  ===============  ===============  ===============
RTL                                    release 1.3      release 1.3      read-back stage
setup slack, 150 MHz                   -0.196           +0.080           +0.175
setup slack, 135 MHz                   +0.523           +0.799           +0.893
hold slack                             +0.082           +0.090           +0.075
synthesized cells                      46,532           47,229           47,199
cell area, um2                         1,057,659        1,066,631        1,073,381
power at the workload, 135 MHz, mW     25.24            25.49            26.47
power at the workload, 150 MHz, mW     n/a              27.46            28.55
hold delay cells                       1,092            1,174            821
clk_core skew, slow                    0.453            0.438            0.499
transmit spread, slow                  0.768            0.778            0.794
spare islands                          30               30               39
control registers beyond 200 um        718              767              82
=====================================  ===============  ===============  ===============

Release 1.3's 150 MHz setup is sign-off's slack check of its layout under
``signoff/dcu_150.toml`` (``doc/design_review.rst``, DR-27). The power rose
with the 85 read-back flops on the free clock, their clock tree and the
larger cells of the grade's sizing; ``runs/layout_1_4.rst`` gives the cells
of each change.

Worst paths
-----------

The ten worst setup endpoints at the slow corner, one path to each, from
``scripts/worst_paths.tcl`` on the final netlist with each grade's sign-off
SPEF and function-mode SDC (run ``worst_l14c``). They are the same ten at
both grades, every one an SRAM read into its read register, and their slack
at 135 MHz is 0.718 ns more:

======  ======  ======================================================
150     135     SRAM read into its register
======  ======  ======================================================
0.175   0.893   ``u_pred_x.u_coef`` ``A_DOUT[3]``
0.181   0.899   ``u_shot_b`` ``A_DOUT[47]``
0.184   0.903   ``u_shot_a`` ``A_DOUT[48]``
0.191   0.909   ``u_shot_b`` ``A_DOUT[56]``
0.195   0.913   ``u_grid_oo`` ``A_DOUT[35]``
0.211   0.930   ``u_shot_b`` ``A_DOUT[59]``
0.212   0.930   ``u_shot_b`` ``A_DOUT[57]``
0.214   0.932   ``u_shot_b`` ``A_DOUT[58]``
0.218   0.937   ``u_pred_x.u_coef`` ``A_DOUT[2]``
0.221   0.939   ``u_shot_b`` ``A_DOUT[52]``
======  ======  ======================================================

Not checked
-----------

* The flow's views against sign-off by class meet the own 0.4 ns target
  only for the SRAM reads at 150 MHz (``runs/layout_1_4.rst``).
* The clk_core skew grew against release 1.3; the tree builder's choice of
  one level fewer to the shot buffers' read registers was not traced.
* The transmit spread keeps 6 ps at the slow corner.
* The all-layer kind of ECO was not run on this layout.
