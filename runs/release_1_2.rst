Release 1.2
===========

Release 1.2 is commit ``ea08940``: the RTL with the overrun flag split by
axis and ID 0x44435532, carried onto the layout of release 1.1 as a
metal-only change (``runs/eco_1_2.rst``). Its run, ``release_ea08940``, is a
fresh full clone of that commit in a folder outside the working checkout,
with an empty ``HOME`` and a build folder of its own, built and judged by the
three steps of the README:

#. ``make signoff`` as one target: the base rebuilt from commit ``f92aee0``
   with that commit's own files, the change in metal on its spare cells, the
   full sign-off run of ``signoff/eco.toml`` with the frozen check against
   the base, then the project's own checks on the changed layout. It ended
   with exit 0 after 4,710 s (78 minutes).
#. ``signoff run signoff/eco.toml --release -j 8 --out build/signoff/release``.
#. ``make views``.

The first attempt
-----------------

The same three steps on commit ``ecb56a4`` (run ``release_ecb56a4``) did not
make a release. Its sign-off passed (``SIGNOFF PASS dcu: 31 passed``, frozen
among them), and so did the scan, four-state, equivalence and clock checks,
but ``make signoff`` ended with exit 2: the pin list check compared the
generated list's first line, which names the DEF it was made from, and the
committed list named ``build/dcu/final/dcu.def`` rather than the metal-change
layout. ``make views``, tried on that build, stopped because the timing model
script still read the database of ``build/dcu`` while the other view scripts
read the released layout; with the mended script copied into that clone it
passed. Commits ``02e3912`` and ``ea08940`` mend both in the repository; the
pads, ports and pin centres of the list are unchanged. Its final DEF, sign-off
figures and clock figures equal those of ``release_ea08940`` below.

The base and the change
-----------------------

From ``make signoff``::

  base: final DEF equals release_f92aee0's (sha256 e573cdc76d95f5805a10d19b9d4323df27f04ac3862118a13155ee1d6b415e5e)
  patch      18 cells, 2 sg13g2_a21o_1, 2 sg13g2_a21oi_1, 2 sg13g2_a22oi_1, 3 sg13g2_inv_1, 2 sg13g2_nand2_1, 1 sg13g2_nand2b_1, 2 sg13g2_nor2_1, 2 sg13g2_nor2b_1, 2 sg13g2_o21ai_1
  eco cells: 0 added, 0 removed, 0 moved or resized
  eco_layers: 74 nets and 0 supply nets differ, components equal
  eco_layers: changed Metal1 Metal2 Metal3 Metal4 Metal5, fill kept on Activ GatPoly

The base was rebuilt from ``f92aee0`` and its final DEF is byte for byte
that of run ``release_f92aee0``. The change used the same 20 spares as the
development build ``dev_eco1`` (``runs/eco_1_2.rst``), and its final DEF
has the sha256 ``94a6abec...``, equal to that of ``dev_eco1``.

Sign-off
--------

The report's verdict and its notes, from ``make signoff``::

  PASS  bench        17 of 17 items passed, 279 s
  PASS  equiv        6 of 6 items passed, 301 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  slack        36 of 36 items passed, 394 s
  PASS  coverage     3 of 3 items passed, 399 s
          note: 11 points in constant functions, or in code that constants switch off, are not counted
  PASS  clocks       16 of 16 items passed, 573 s
  PASS  frozen       7 of 7 items passed, 577 s
          note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
  PASS  gatesim      24 of 24 items passed, 983 s
  PASS  power        5 of 5 items passed, 1090 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 1334 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 1451 s
          note: the pads' own current is left out
          note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
          note: static, with ideal supplies: VDD over its 4 pin shapes on TopMetal2, at pads; VSS over its
                4 pin shapes on TopMetal2, at pads
  PASS  mutants      2 of 2 items passed, 1669 s
          note: survivor 7 (all): rtl/dcu_clock_gate.sv:9: u_core.u_corr.g_lane[0].u_lane.u_clock_gate.clk
                inverted at pin CLK of u_core.u_corr.u_settings.u_clock_gate.u_cell
          note: survivor 99 (control): rtl/predictor.sv:165: u_core.u_pred_y.cycle[1] inverted in 'cycle
                <= cycle + 5'd1;', in the logic of u_core.u_pred_y.cycle (Yosys's $mux, pin A, bit 1 of 5)
          note: survivor 101 (control): rtl/dcu_sram_256x64.sv:17: u_core.u_pred_y.u_hist.write stuck at 0
                in '~write', in the logic of u_core.u_pred_y.u_hist.dout
  PASS  rtl          7 of 7 items passed, 1848 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 488 of 30185 compare points rest on 20000 random cycles (multiplier bits
                of the lanes' Horner units)
  PASS  lvs          27 of 27 items passed, 2158 s
          note: black boxes, not checked inside: the four SRAM types, bondpad_70x70 and the kit's pad,
                corner and filler cells
  PASS  drc          3 of 3 items passed, 2688 s
          note: black boxes, not checked inside: the four SRAM types, bondpad_70x70 and the kit's pad,
                corner and filler cells
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000
                cells
          note: not counted: 793 markers inside black boxes, where a bond pad meets its I/O cell
                (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22 synth_cells=51026
    die_area_um2=6.435e+06 core_area_um2=3.2708e+06 cell_area_um2=1.107e+06 wire_length_um=4.6354e+06
    power_mw=43.89 period_ns=7.4074 s
  SIGNOFF PASS dcu: 31 passed; not applicable: rebuilt, levels, faults

The checks not shown (lock, design, size, structure, placement, antenna,
crossings, grid, parasitics, electrical, corners, constrained, exceptions,
sdc, macros) passed as well. The frozen check held ports, pins, pin order,
outline, the base layers and TopMetal1 and TopMetal2 against the base's
final DEF, and sign-off counted 0 cells added, removed, resized or moved and
74 nets rerouted (the 65 that the ECO stage rerouted and the neighbours that
the router moved).

Own checks
----------

Scan chains traced from the changed final netlist, and the scan shift
simulation::

  chain 0: 2296 flops, \u_core.u_tx_link.tx_data[0]$_DFF_NN0_ to \u_core.u_corr.u_shot.write_data[50]$_DFF_PN0_
  chain 1: 2296 flops, \u_core.u_rx_link.data_q[0]$_DFF_PN0_ to \u_core.u_corr.u_settings.staged_cy[3][15]$_DFFE_PN0P_
  chain 2: 2296 flops, \u_core.u_spi_target.request_wdata[43]$_DFFE_PN0P_ to \u_core.u_corr.u_settings.group_offsets[8]$_DFF_PN0_
  chain 3: 2297 flops, \u_core.u_corr.u_settings.staged_group[0][5]$_DFFE_PN0P_ to \u_core.u_pred_x.update_held[18]$_DFF_PN0_
  scan flops: 9185, on chains: 9185, spare flops: 59 unused, 1 in use, spare_22_sdfrbpq_1_1
  chain 0: 2296 flops, 4611 bits checked, 0 wrong
  chain 1: 2296 flops, 4611 bits checked, 0 wrong
  chain 2: 2296 flops, 4611 bits checked, 0 wrong
  chain 3: 2297 flops, 4610 bits checked, 0 wrong
  SCAN PASS

The four-state reset check passed on the RTL and on the changed final
netlist (``XCHECK PASS`` both times, ID read as 0x44435532). ``make
eco-equiv`` proved the changed final netlist equal to the changed RTL with
scan_en and test_mode at 0 (``EQUIVALENT``, exit 0, after about 960
s of search). The pin list of the changed final DEF equalled
``doc/pins.rst``.

The clock script at the slow corner, on sign-off's parasitics. clk_core has
8,873 flops against 8,872 in release 1.1, the new flag's spare flop among
them, and it arrives inside the sinks' spread::

  clk_core: 8873 flops and 12 SRAM clock pins, 2294 driver pins walked
    late      2.651 ns  u_core.u_corr.g_lane[1].u_lane.field_group[1]$_DFFE_PN0P_/CLK
    early     2.090 ns  u_core.u_rx_link.u_yaw_sync.stage1$_DFF_PN0_/CLK
    parting at clkbuf_3_0_0__000594_/X, common-path credit 0.104 ns
  clk_core skew                        0.458 ns  target 0.600 ns  PASS
  clk_core insertion delay             2.651 ns  target 3.500 ns  PASS
    spare    late  2.446 ns, early  2.187 ns  spare_22_sdfrbpq_1_1/CLK (sinks: latest late 2.651, earliest early 2.090)
  rx_clk insertion delay               1.675 ns  target 3.500 ns  PASS
    data rise: spread 0.285 ns
    data fall: spread 0.349 ns
  receive data-minus-clock spread      0.349 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.788 ns  target 0.800 ns  PASS
  PASS: every figure within target at the slow corner

At the fast corner::

  clk_core skew                        0.214 ns  target 0.600 ns  PASS
  clk_core insertion delay             1.168 ns  target 3.500 ns  PASS
    spare    late  1.038 ns, early  0.930 ns  spare_22_sdfrbpq_1_1/CLK (sinks: latest late 1.168, earliest early 0.910)
  rx_clk insertion delay               0.700 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.139 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.550 ns  target 0.800 ns  PASS
  PASS: every figure within target at the fast corner

Slack at the changed registers
------------------------------

``scripts/pin_slack.tcl`` on the changed final netlist with sign-off's
parasitics of this run, one corner a session, the project's SDC without
sign-off's derates. Before is run ``release_f92aee0`` (``runs/eco_1_2.rst``).
The after figures equal those of ``dev_eco1``:

===============================  =================  =================
pin                              setup, ns (slow)   hold, ns (fast)
===============================  =================  =================
irq D                            3.919 to 3.212     0.350 to 0.363
read_data[0] D                   1.712 to 0.984     0.265 to 0.483
read_data[1] D                   1.755 to 1.028     0.301 to 0.459
read_data[6] D                   1.891 to 0.791     0.275 to 0.404
sticky[2] D                      2.267 to 0.652     0.237 to 0.395
pred_y.cycle[2] SCD (chain)      6.451 to 5.988     0.188 to 0.319
new flop D                       none to 1.482      none to 0.384
new flop SCD                     none to 6.439      none to 0.190
===============================  =================  =================

Against release 1.1
-------------------

Both runs are full ``make signoff`` runs from clean clones. Skew, insertion
and spreads come from the clock script on sign-off's parasitics, the rest
from the sign-off report.

=================================  ==================  ==================
figure                             release_f92aee0     release_ea08940
=================================  ==================  ==================
synthesized cells                  51,053              51,026 (changed RTL)
placed cells                       65,174              65,174
cells added/removed/resized/moved  (base)              0 / 0 / 0 / 0
spare cells used / left            0 / 720             20 / 700
nets rerouted                      (base)              65 by the ECO stage,
                                                       74 differ in the DEF
hold delay cells (flow)            2,172               2,172
cell area, um2                     1,107,007           1,107,007
utilization                        57.2%               57.2%
wire length, um                    4,627,833           4,635,421
setup slack, ns                    +0.467              +0.467
hold slack, ns                     +0.087              +0.087
clk_core flops                     8,872               8,873
clk_core skew, slow / fast         0.458 / 0.214       0.458 / 0.214
clk_core insertion, slow / fast    2.651 / 1.168       2.651 / 1.168
rx_clk insertion, slow / fast      1.675 / 0.700       1.675 / 0.700
receive spread, slow / fast        0.349 / 0.139       0.349 / 0.139
transmit spread, slow / fast       0.788 / 0.550       0.788 / 0.550
static IR drop                     0.41%               0.41%
power, mW                          43.88               43.89
changed pins, worst setup, ns      1.712 (read_data    0.652 (sticky[2] D)
                                   [0] D)
changed pins, worst hold, ns       0.188 (cycle[2]     0.190 (new flop SCD)
                                   SCD)
scan chains, flops                 4 x 2,296           3 x 2,296, 1 x 2,297
=================================  ==================  ==================

Timing, clocks, IR drop and power are those of release 1.1 to within a few
picoseconds and microwatts: the change touches a few register file paths
with slack to spare, and the new flop arrives inside the clk_core sinks'
spread at both corners. Wire length grew by 7,588 um with the rerouted
nets. Synthesis of the changed RTL has 27 cells fewer than that of release
1.1. That netlist serves the patch, the bench and the RTL comparison; the
layout keeps release 1.1's cells.

The release bars
----------------

``signoff run signoff/eco.toml --release -j 8 --out build/signoff/release``
on the same build, which allows no open item and no pending row, ran every
check again and passed in 2,940 s::

  PASS  drc          3 of 3 items passed, 2927 s
          note: black boxes, not checked inside: the four SRAM types, bondpad_70x70 and the kit's pad,
                corner and filler cells
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 793 markers inside black boxes, where a bond pad meets its I/O cell
                (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of ``make signoff``. The same command on the build of
the first attempt (``ecb56a4``) had passed as well.

Hand-off views
--------------

``make views`` then built every view into ``build/eco/release/dcu/views``
from the changed layout and read each back, in 38 s::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS dcu_pwr.v: 145598 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  shift mode, slow corner, worst setup slack 1.512 ns
  shift mode, slow corner, worst hold slack 0.218 ns
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 514 cells, outline 2250 x 2860 um as in the final DEF

CI
--

``.ci/run`` on a fresh clone of ``d1b3c2d``, the commit that records this
release, with an empty ``HOME`` passed in 597 s. Its sign-off call passed
lock, design, bench (17 of 17), coverage and mutants, the own mutants of the
overrun flags were all caught (``MUTANTS PASS: 7 of 7 caught``), and its
early run on the placed design passed. The model's self-test, the
generated-case check, the four-state check, the spares stage, the floorplan
check, the scan shift simulation and the equivalence of the placed netlist
passed. CI builds the RTL on all layers through placement (``make final``'s
first stages), not the metal change.

Not run or not checked
----------------------

Everything that sign-off leaves out is listed in the README (Limits of the
sign-off). The worst paths were not taken again for release 1.2, and the
base's own sign-off was not run again in this run: its final DEF is that of
``release_f92aee0``, whose sign-off is recorded in ``runs/release_1_1.rst``.
