Release 1.0
===========

Release 1.0 is commit ``efd44d4``. Its run, ``release_efd44d4``, is a fresh
clone of that commit in a folder outside the working checkout, with an empty
``HOME`` and a build folder of its own, built and judged by the three steps of
the README:

#. ``make signoff`` as one target: synthesis, every layout stage to the GDS
   with pad ring, seal ring and fill, the full sign-off run, then the
   project's own checks. It ended with exit 0 after 3,551 s.
#. ``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``.
#. ``make views``.

The recorded figures of ``runs/signoff.csv`` came from run ``dev_ocv3``,
whose layout inputs equal this commit's. This run reproduced them exactly
(the record check passed with 18 of 18 items).

Earlier runs and starts
-----------------------

* ``dev_ocv3_full``, the full sign-off run on the development build of
  ``dev_ocv3`` (``runs/clock_ocv.rst``), passed every check but the record,
  because ``runs/signoff.csv`` still held the figures of
  ``release_0771ac2``::

    fail power_mw: 43.899, recorded as 42.937 (within 0.859)
    fail setup_slack_ns: 0.47579, recorded as 0.66603 (within 0.148)
    fail wire_length_um: 4.6061e+06, recorded as 4.4055e+06 (within 8.81e+04)
    SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

  The new figures were recorded (commit ``efd44d4``), with power taken again
  with the bench of that commit (43.899 mW, unchanged).
* A first start of the release at ``3f35be1`` was stopped for that reason.
* A first start at ``efd44d4`` ended in ``SIGNOFF ERROR`` (its sign-off folder
  held files that it had not written), because a sign-off process of the
  stopped start had outlived it and written there. It was stopped and the
  clone built again from scratch.

Sign-off
--------

The report's verdict and its notes, from ``make signoff``::

  PASS  bench        17 of 17 items passed, 208 s
  PASS  equiv        6 of 6 items passed, 287 s
          note: compared only with scan_en = 0
  PASS  slack        36 of 36 items passed, 309 s
  PASS  coverage     3 of 3 items passed, 355 s
  PASS  clocks       16 of 16 items passed, 475 s
  PASS  power        5 of 5 items passed, 1020 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  gatesim      24 of 24 items passed, 1084 s
  PASS  ir           2 of 2 items passed, 1196 s
  PASS  mutants      2 of 2 items passed, 1859 s
          note: survivor 7 (all): rtl/dcu_clock_gate.sv:9: u_core.u_corr.g_lane[0].u_lane.u_clock_gate.clk
                inverted at pin CLK of u_core.u_corr.u_settings.u_clock_gate.u_cell
          note: survivor 99 (control): rtl/predictor.sv:165: u_core.u_pred_y.cycle[1] inverted
          note: survivor 101 (control): rtl/dcu_sram_256x64.sv:17: u_core.u_pred_y.u_hist.write stuck at 0
  PASS  rtl          7 of 7 items passed, 2001 s
          note: not a full proof: 485 of 30182 compare points rest on 20000 random cycles
  PASS  lvs          27 of 27 items passed, 2409 s
  PASS  drc          3 of 3 items passed, 2902 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 793 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22 synth_cells=51053
    die_area_um2=6.435e+06 core_area_um2=3.2708e+06 cell_area_um2=1.0863e+06 wire_length_um=4.6061e+06
    power_mw=43.899 period_ns=7.4074 setup_slack_ns=0.47579 hold_slack_ns=0.078492 timed_endpoints=46687
    exceptions=25 excepted_endpoints=840 max_delays_ns=7.4074
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checks not shown (lock, design, size, structure, placement, antenna,
crossings, grid, parasitics, electrical, corners, constrained, exceptions,
sdc, routing, macros) passed as well. Coverage was 100% of lines and 99.8% of
branches, and the mutant check caught 29 of 30 mutants over all modules and
18 of 20 in control logic.

Own checks
----------

Scan chains traced from the final netlist, and the scan shift simulation::

  chain 0: 2296 flops, \u_core.u_tx_link.tx_data[0]$_DFF_NN0_ to \u_core.u_corr.u_shot.write_data[50]$_DFF_PN0_
  chain 1: 2296 flops, \u_core.u_rx_link.data_q[0]$_DFF_PN0_ to \u_core.u_corr.u_settings.staged_cy[3][15]$_DFFE_PN0P_
  chain 2: 2296 flops, \u_core.u_spi_target.request_wdata[43]$_DFFE_PN0P_ to \u_core.u_corr.u_settings.group_offsets[8]$_DFF_PN0_
  chain 3: 2296 flops, \u_core.u_corr.u_settings.staged_group[0][5]$_DFFE_PN0P_ to \u_core.u_pred_x.update_held[18]$_DFF_PN0_
  scan flops: 9184, on chains: 9184
  chain 0: 2296 flops, 4608 bits checked, 0 wrong
  chain 1: 2296 flops, 4608 bits checked, 0 wrong
  chain 2: 2296 flops, 4608 bits checked, 0 wrong
  chain 3: 2296 flops, 4608 bits checked, 0 wrong
  SCAN PASS

The four-state reset check passed on the RTL and on the final netlist
(``XCHECK PASS`` both times), the equivalence tool proved the final netlist
equal to the RTL with scan_en and test_mode at 0 (its verdict line stands in
``tools/README.rst``), and the pin list of the final DEF equalled
``doc/pins.rst``.

The clock script at the slow corner, on sign-off's parasitics::

  clk_core: 8872 flops and 12 SRAM clock pins, 2297 driver pins walked
    late      2.550 ns  u_core.u_corr.u_grid.u_grid_oo.u_macro/A_CLK
    early     2.068 ns  u_core.u_reg_file.bus_wdata[11]$_DFFE_PN0P_/CLK
    parting at clkbuf_3_0__f__000594_/X, common-path credit 0.103 ns
  clk_core skew                        0.378 ns  target 0.600 ns  PASS
  clk_core insertion delay             2.550 ns  target 3.500 ns  PASS
  rx_clk insertion delay               1.796 ns  target 3.500 ns  PASS
    data rise: spread 0.242 ns
    data fall: spread 0.306 ns
  receive data-minus-clock spread      0.306 ns  target 0.600 ns  PASS
    latest late tx_clk, earliest early tx_data[8], common clock pin clkbuf_0__000593_/X, credit 0.367 ns
  transmit pin transition spread       0.787 ns  target 0.800 ns  PASS
  PASS: every figure within target at the slow corner

At the fast corner::

  clk_core skew                        0.186 ns  target 0.600 ns  PASS
  clk_core insertion delay             1.099 ns  target 3.500 ns  PASS
  rx_clk insertion delay               0.769 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.129 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.557 ns  target 0.800 ns  PASS
  PASS: every figure within target at the fast corner

The fill's own report of the same GDS (``build/dcu/final/density_fill.rpt``)::

  layer     global before   after        rule   800 um windows: lowest before lowest after highest after        rule
  Activ            29.85%  38.11%  35% to 55%                          24.47%       33.67%        45.42%  25% to 65%
  GatPoly           9.17%  19.17%         15%                           4.29%       16.47%        27.28%           -
  Metal2           16.02%  37.21%  35% to 60%                           7.70%       31.43%        41.83%  25% to 75%

The release bars
----------------

``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``
on the same build, which allows no open item and no pending row, ran every
check again and passed in 2,771 s::

  PASS  drc          3 of 3 items passed, 2760 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of ``make signoff``.

Hand-off views
--------------

``make views`` then built every view into ``build/dcu/views`` from the same
build and read each back, in 46 s::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS dcu_pwr.v: 144633 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  shift mode, slow corner, worst setup slack 1.468 ns
  shift mode, slow corner, worst hold slack 0.274 ns
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 514 cells, outline 2250 x 2860 um as in the final DEF

The folder holds ``dcu.gds``, ``dcu.v``, ``dcu_pwr.v``, ``dcu.lef``, the
Liberty model and SPEF of each of the three corners, and the written and the
source SDC of each mode.

CI
--

``.ci/run`` on another fresh clone of ``efd44d4`` with an empty ``HOME``
passed in 563 s, while the release bars ran beside it. Its sign-off call
passed lock, design, bench (17 of 17), coverage and mutants, and its early
run on the placed design passed. The four-state check, the floorplan check,
the scan shift simulation and the equivalence of the placed netlist passed.
``.ci/run`` on a clean clone of ``ee6c7ff``, the commit that records this
release in the documents, passed in 628 s as well.

Not run or not checked
----------------------

Everything that sign-off leaves out is listed in the README (Limits of the
sign-off). The worst paths of each mode and corner are in
``runs/worst_paths.rst``.
