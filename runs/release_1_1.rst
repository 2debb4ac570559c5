Release 1.1
===========

Release 1.1 is commit ``f92aee0``. Its run, ``release_f92aee0``, is a fresh
clone of that commit in a folder outside the working checkout, with an empty
``HOME`` and a build folder of its own, built and judged by the three steps of
the README:

#. ``make signoff`` as one target: synthesis, every layout stage with the
   spare cells to the GDS with pad ring, seal ring and fill, the full sign-off
   run, then the project's own checks. It ended with exit 0 after 3,249 s.
#. ``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``.
#. ``make views``.

Its final DEF and synthesized netlist are byte for byte those of run
``dev_spares3`` (``runs/spare_base.rst``), whose full sign-off recorded the
figures of ``runs/signoff.csv``. The ECO trial (``runs/eco_trial.rst``) ran
on that same layout.

Sign-off
--------

The report's verdict and its notes, from ``make signoff``::

  PASS  bench        17 of 17 items passed, 237 s
  PASS  equiv        6 of 6 items passed, 250 s
          note: compared only with scan_en = 0
  PASS  slack        36 of 36 items passed, 347 s
  PASS  coverage     3 of 3 items passed, 459 s
  PASS  clocks       16 of 16 items passed, 789 s
  PASS  power        5 of 5 items passed, 900 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  gatesim      24 of 24 items passed, 866 s
  PASS  ir           2 of 2 items passed, 1154 s
  PASS  routing      6 of 6 items passed, 1389 s
  PASS  mutants      2 of 2 items passed, 1642 s
          note: survivor 7 (all): rtl/dcu_clock_gate.sv:9: u_core.u_corr.g_lane[0].u_lane.u_clock_gate.clk
                inverted at pin CLK of u_core.u_corr.u_settings.u_clock_gate.u_cell
          note: survivor 99 (control): rtl/predictor.sv:165: u_core.u_pred_y.cycle[1] inverted
          note: survivor 101 (control): rtl/dcu_sram_256x64.sv:17: u_core.u_pred_y.u_hist.write stuck at 0
  PASS  rtl          7 of 7 items passed, 1858 s
          note: not a full proof: 481 of 30182 compare points rest on 20000 random cycles
  PASS  lvs          27 of 27 items passed, 2166 s
  PASS  drc          3 of 3 items passed, 2617 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 793 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22 synth_cells=51053
    die_area_um2=6.435e+06 core_area_um2=3.2708e+06 cell_area_um2=1.107e+06 wire_length_um=4.6278e+06
    power_mw=43.882 period_ns=7.4074 setup_slack_ns=0.46668 hold_slack_ns=0.08696 timed_endpoints=46685
    exceptions=25 excepted_endpoints=836 max_delays_ns=7.4074
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks not shown (lock, design, size, structure, placement, antenna,
crossings, grid, parasitics, electrical, corners, constrained, exceptions,
sdc, macros) passed as well. The spares needed no entry in the sign-off
configuration.

Own checks
----------

Scan chains traced from the final netlist, and the scan shift simulation::

  chain 0: 2296 flops, \u_core.u_tx_link.tx_data[0]$_DFF_NN0_ to \u_core.u_corr.u_shot.write_data[50]$_DFF_PN0_
  chain 1: 2296 flops, \u_core.u_rx_link.data_q[0]$_DFF_PN0_ to \u_core.u_corr.u_settings.staged_cy[3][15]$_DFFE_PN0P_
  chain 2: 2296 flops, \u_core.u_spi_target.request_wdata[43]$_DFFE_PN0P_ to \u_core.u_corr.u_settings.group_offsets[8]$_DFF_PN0_
  chain 3: 2296 flops, \u_core.u_corr.u_settings.staged_group[0][5]$_DFFE_PN0P_ to \u_core.u_pred_x.update_held[18]$_DFF_PN0_
  scan flops: 9184, on chains: 9184, spare flops: 60
  chain 0: 2296 flops, 4608 bits checked, 0 wrong
  chain 1: 2296 flops, 4608 bits checked, 0 wrong
  chain 2: 2296 flops, 4608 bits checked, 0 wrong
  chain 3: 2296 flops, 4608 bits checked, 0 wrong
  SCAN PASS

The four-state reset check passed on the RTL and on the final netlist
(``XCHECK PASS`` both times, ID read as 0x44435531), the equivalence tool
proved the final netlist equal to the RTL with scan_en and test_mode at 0,
and the pin list of the final DEF equalled ``doc/pins.rst``.

The clock script at the slow corner, on sign-off's parasitics::

  clk_core: 8872 flops and 12 SRAM clock pins, 2294 driver pins walked
    late      2.651 ns  u_core.u_corr.g_lane[1].u_lane.field_group[1]$_DFFE_PN0P_/CLK
    early     2.090 ns  u_core.u_rx_link.u_yaw_sync.stage1$_DFF_PN0_/CLK
    parting at clkbuf_3_0_0__000594_/X, common-path credit 0.104 ns
  clk_core skew                        0.458 ns  target 0.600 ns  PASS
  clk_core insertion delay             2.651 ns  target 3.500 ns  PASS
  rx_clk insertion delay               1.675 ns  target 3.500 ns  PASS
    data rise: spread 0.285 ns
    data fall: spread 0.349 ns
  receive data-minus-clock spread      0.349 ns  target 0.600 ns  PASS
    latest late tx_clk, earliest early tx_data[8], common clock pin clkbuf_0__000593_/X, credit 0.386 ns
  transmit pin transition spread       0.788 ns  target 0.800 ns  PASS
  PASS: every figure within target at the slow corner

At the fast corner::

  clk_core skew                        0.214 ns  target 0.600 ns  PASS
  clk_core insertion delay             1.168 ns  target 3.500 ns  PASS
  rx_clk insertion delay               0.700 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.139 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.550 ns  target 0.800 ns  PASS
  PASS: every figure within target at the fast corner

Against release 1.0
-------------------

Both runs are full ``make signoff`` runs from clean clones. Skew and
insertion come from the clock script on sign-off's parasitics, the rest from
the sign-off report.

===============================  ================  ================
figure                           release_efd44d4   release_f92aee0
===============================  ================  ================
synthesized cells                51,053            51,053
placed cells                     63,159            65,174
spare cells                      none              720 in 30 islands
hold delay cells (flow)          764               2,172
cell area, um2                   1,086,281         1,107,007
utilization                      56.5%             57.2%
wire length, um                  4,606,141         4,627,833
setup slack, ns                  +0.476            +0.467
hold slack, ns                   +0.078            +0.087
clk_core skew, slow / fast       0.378 / 0.186     0.458 / 0.214
clk_core insertion, slow / fast  2.550 / 1.099     2.651 / 1.168
rx_clk insertion, slow / fast    1.796 / 0.769     1.675 / 0.700
receive spread, slow / fast      0.306 / 0.129     0.349 / 0.139
transmit spread, slow / fast     0.787 / 0.557     0.788 / 0.550
static IR drop                   0.41%             0.41%
power, mW                        43.9              43.9
===============================  ================  ================

Setup lost 9 ps against release 1.0, and hold gained 9 ps, with the worst
hold path now on an SRAM input instead of a scan link (``runs/spare_base.rst``).
clk_core skew grew by 80 ps at the slow corner, because the latest sink (a
lane register) is 0.1 ns later than in release 1.0. The cause in the tree
was not looked into. It stays 0.14 ns inside its target.

The release bars
----------------

``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``
on the same build, which allows no open item and no pending row, ran every
check again and passed in 2,763 s::

  PASS  drc          3 of 3 items passed, 2753 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``make signoff``.

Hand-off views
--------------

``make views`` then built every view into ``build/dcu/views`` from the same
build and read each back, in 40 s::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS dcu_pwr.v: 145598 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  shift mode, slow corner, worst setup slack 1.512 ns
  shift mode, slow corner, worst hold slack 0.217 ns
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 514 cells, outline 2250 x 2860 um as in the final DEF

CI
--

``.ci/run`` on a fresh clone of ``55a1e5e``, the commit that records this
release, with an empty ``HOME`` passed in 516 s. Its sign-off call passed
lock, design, bench (17 of 17), coverage and mutants, and its early run on
the placed design passed. The four-state check, the spares stage, the
floorplan check, the scan shift simulation and the equivalence of the placed
netlist passed.

Not run or not checked
----------------------

Everything that sign-off leaves out is listed in the README (Limits of the
sign-off). The worst paths of release 1.0 are in ``runs/worst_paths.rst``.
They were not taken again for release 1.1.
