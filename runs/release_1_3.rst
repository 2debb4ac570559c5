Release 1.3
===========

Release 1.3 is the first layout on all layers since release 1.1. Its RTL is release 1.2's with 92 clock gates on the register
banks that load rarely (``doc/plan.rst``, Clock gates), and its layout
flow changes in five ways: the spare islands are fixed before global
placement (``runs/spares_first.rst``), large clock gates are copied by
region, hold is repaired after routing on each corner extracted as sign-off
does (``runs/hold_on_signoff_rc.rst``), constant pins share tie cells, and
the clock tree's leaves may take ``sg13g2_buf_1`` and ``sg13g2_buf_2``
(Area, below). The pads, pins and outline are those of releases 1.1 and
1.2.

Release 1.3 is commit ``22e4ea5``. Its run, ``release_22e4ea5``, is a
fresh clone of that commit in a folder outside the working checkout, with an
empty ``HOME`` and a build folder of its own, built and judged by the three
steps of the README:

#. ``make signoff`` as one target: synthesis, every layout stage with the
   spare cells to the GDS with pad ring, seal ring and fill, the full
   sign-off run of ``signoff/dcu.toml``, then the project's own checks. It
   ended with exit 0 after 2,984 s (50 minutes) and ``SIGNOFF PASS``.
#. ``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``:
   it ended with ``SIGNOFF PASS`` after 1,952 s (33 minutes).
#. ``make views``: every hand-off view was built and read back, in 25 s.

The runner started the second step as soon as the first had written the
final GDS, at 22:13, while the first step's sign-off run went on, so that
both sign-off runs shared the machine for 20 minutes. The third step ran
after both had ended.

The final DEF of ``release_22e4ea5`` is byte for byte that of
``release_781ad7a`` (sha256 ``16879f851c69723b...``), the first attempt on
commit ``781ad7a``, which differs from ``22e4ea5`` in the equivalence job
and ``runs/signoff.csv`` alone. Both runs' sign-off figures are equal. The
lines under Own checks are the release run's, from its ``make signoff`` log,
and the first attempt's equivalence result is given there as the first
attempt's. The tables from Clock gates and copies on come from the first
attempt's outputs and apply to the release unchanged, since the final DEF
is the same.

The design review of the release 1.3 plan (``doc/design_review.rst``) asks
for four records of this run. DR-17, the worst setup paths, is in
``runs/worst_paths.rst`` (Worst setup paths of release 1.3). DR-18, every
clock gate and copy at both corners, is in ``runs/clock_gates_1_3.rst``, and
its summary is under Clock gates and copies below. DR-19 is under Hold on
sign-off's extraction and DR-20 under Scan chains, spares and the transmit
spread.

Sign-off
--------

The report's verdict and its notes, from ``make signoff``::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  structure    7 of 7 items passed, 58 s
          note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
          note: latches that are listed: 2
  PASS  crossings    9 of 9 items passed, 157 s
          note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a
                [[crossing]] names it
          note: listed with a reason, and not verified: other/u_core.u_reg_file.read_data, other/rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  placement    3 of 3 items passed, 179 s
  PASS  antenna      1 of 1 items passed, 201 s
          note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70,
                sg13g2_IOPadOut16mA
  PASS  bench        17 of 17 items passed, 208 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  grid         11 of 11 items passed, 244 s
  PASS  electrical   19 of 19 items passed, 248 s
          note: 24 listed pad pins face the board: their load is held to their delay tables' range,
                and their slew is not judged
  PASS  slack        36 of 36 items passed, 255 s
  PASS  corners      12 of 12 items passed, 255 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12
                and 0.88
  PASS  clocks       16 of 16 items passed, 327 s
  PASS  sdc          24 of 24 items passed, 327 s
  PASS  constrained  19 of 19 items passed, 327 s
          note: timed by set_max_delay alone, with no port budget: irq, rst_n, shot_strobe
  PASS  exceptions   3 of 3 items passed, 328 s
  PASS  coverage     3 of 3 items passed, 364 s
          note: 11 points in constant functions, or in code that constants switch off, are not counted
  PASS  gatesim      24 of 24 items passed, 677 s
  PASS  power        5 of 5 items passed, 704 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  macros       19 of 19 items passed, 787 s
  PASS  equiv        6 of 6 items passed, 870 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  ir           2 of 2 items passed, 1011 s
          note: the pads' own current is left out
          note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
          note: static, with ideal supplies: VDD over its 4 pin shapes on TopMetal2, at pads; VSS over
                its 4 pin shapes on TopMetal2, at pads
  PASS  routing      6 of 6 items passed, 1081 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  mutants      2 of 2 items passed, 1287 s
          note: survivor 14 (all): rtl/dcu_sram_256x48.sv:41: u_core.u_corr.u_grid.u_grid_oe.read_done
                is never reset
          note: survivor 99 (control): rtl/predictor.sv:222: u_core.u_pred_y.cycle[1] inverted in
                'cycle <= cycle + 5'd1;', in the logic of u_core.u_pred_y.cycle (Yosys's $mux, pin A, bit 1
                of 5)
          note: survivor 101 (control): rtl/dcu_sram_256x64.sv:17: u_core.u_pred_y.u_hist.write stuck
                at 0 in '~write', in the logic of u_core.u_pred_y.u_hist.dout
  PASS  rtl          7 of 7 items passed, 1571 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 486 of 30369 compare points rest on 20000 random cycles
                (u_core.u_corr.g_lane[0].u_lane.u_horner.multiplicand[17],
                u_core.u_corr.g_lane[0].u_lane.u_horner.product_high[10],
                u_core.u_corr.g_lane[0].u_lane.u_horner.product_high[11] and 483 more)
  PASS  lvs          27 of 27 items passed, 1668 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
                RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist,
                RM_IHPSG13_2P_256x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000,
                sg13g2_Filler10000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400,
                sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn,
                sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
  PASS  drc          3 of 3 items passed, 2160 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
                RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist,
                RM_IHPSG13_2P_256x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000,
                sg13g2_Filler10000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400,
                sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn,
                sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
                10,000 cells
          note: not counted: 793 markers inside black boxes, where a bond pad meets its I/O cell
                (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22 synth_cells=46532
    die_area_um2=6.435e+06 core_area_um2=3.2708e+06 cell_area_um2=1.0577e+06 wire_length_um=4.3585e+06
    power_mw=25.243 period_ns=7.4074 setup_slack_ns=0.52285 hold_slack_ns=0.081974 timed_endpoints=47184
    exceptions=25 excepted_endpoints=838 max_delays_ns=7.4074
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the goals of release 1.3 (power and cell area) and the
record check against ``runs/signoff.csv`` among them.

The release bars
----------------

``signoff run signoff/dcu.toml --release -j 8 --out build/signoff/release``
on the same build, with nothing open, ended::

  PASS  rtl          7 of 7 items passed, 1509 s
  PASS  lvs          27 of 27 items passed, 1657 s
  PASS  drc          3 of 3 items passed, 1944 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its other checks passed as in ``make signoff``.

First attempt
-------------

The first attempt, run ``release_781ad7a`` on commit ``781ad7a``, built the
same layout. Its sign-off passed every check that judges the design and
failed the record check alone, since ``runs/signoff.csv`` still held release
1.2's figures, which release 1.3 moves on purpose::

  FAIL  record       13 of 18 items passed, 0 s
          fail cell_area_um2: 1.0577e+06, recorded as 1.107e+06 (within 2.21e+04)
          fail excepted_endpoints: 838, recorded as 836 (within 0.02)
          fail power_mw: 25.243, recorded as 43.891 (within 0.878)
          fail synth_cells: 46532, recorded as 51026 (within 1.02e+03)
          fail wire_length_um: 4.3585e+06, recorded as 4.6354e+06 (within 9.27e+04)
  SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its own equivalence check of the final netlist ended without an answer
after about 15 minutes (exit 2): the checker found no relation between
registers behind the 29 clock gate copies, and ``make signoff`` ended with
exit 2. Commit ``e4489db`` makes the equivalence job take each copy out once
its inputs are shown to come from the original's nets (a copy whose enable
comes from another net stops the job), and ``22e4ea5`` copies the run's
figures into ``runs/signoff.csv``. Its release bars were stopped unfinished
and its views were not built in the run.


Own checks
----------

Every line below is from the release run ``release_22e4ea5`` (its ``make
signoff`` log). Scan chains traced from the final netlist, and the scan
shift simulation::

  chain 0: 2309 flops, \u_core.u_tx_link.tx_data[0]$_DFF_NN0_ to \u_core.u_corr.g_lane[3].u_lane.u_horner.addend_stage[16]$_DFF_PN0_
  chain 1: 2310 flops, \u_core.u_rx_link.yaw_toggle$_DFFE_PN0P_ to \u_core.u_pred_x.eps[9]$_DFFE_PN0P_
  chain 2: 2309 flops, \u_core.u_spi_target.shift_q[34]$_DFF_PN0_ to \u_core.u_corr.u_settings.group_offsets[355]$_DFF_PN0_
  chain 3: 2310 flops, \u_core.u_corr.u_settings.group_offsets[387]$_DFF_PN0_ to \u_core.u_corr.u_settings.staged_cy[4][10]$_DFF_PN0_
  scan flops: 9238, on chains: 9238, spare flops: 60 unused, 0 in use
  chain 0: 2309 flops, 4637 bits checked, 0 wrong
  chain 1: 2310 flops, 4636 bits checked, 0 wrong
  chain 2: 2309 flops, 4637 bits checked, 0 wrong
  chain 3: 2310 flops, 4636 bits checked, 0 wrong
  SCAN PASS

The four-state reset check passed on the RTL and on the final netlist
(``XCHECK PASS`` both times, ID read as 0x44435532, 4,000 cycles from reset
with no unknown output). The pin list of the final DEF equalled
``doc/pins.rst``, so the pads, ports and pin centres are those of releases
1.1 and 1.2.

``make equiv-final`` passed in the release run: the final netlist, with
scan held off (``scan_en`` and ``test_mode`` at 0) and the 29 clock gate
copies taken as their originals after the structural check of their inputs,
was proved equivalent to the RTL (verdict EQUIVALENT, exit 0, at 22:32).

In the first attempt, ``release_781ad7a``, the same target ended without an
answer. After about 11 minutes the equivalence tool stopped with exit 2,
having found no relation between the registers of the RTL and of the final
netlist, because the job did not yet merge the clock gate copies (fixed in
``e4489db``). Sign-off's equiv and rtl checks passed in both runs: the final
netlist equals the synthesized one register by register, and matches the
RTL by proof at all but 486 of 30,369 compare points and over 20,000 random
cycles at those. The chip proof of the gated RTL against release 1.2 still
has no answer (``runs/equiv_gates.rst``).

The clock script at the slow corner, on sign-off's parasitics::

  clk_core skew                        0.453 ns  target 0.600 ns  PASS
  clk_core insertion delay             2.667 ns  target 3.500 ns  PASS
  rx_clk insertion delay               1.442 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.264 ns  target 0.600 ns  PASS
    latest late tx_data[13], earliest early tx_clk, common clock pin clkbuf_0__000593_/X, credit 0.377 ns
  transmit pin transition spread       0.768 ns  target 0.800 ns  PASS
  PASS: every figure within target at the slow corner

At the fast corner::

  clk_core skew                        0.199 ns  target 0.600 ns  PASS
  clk_core insertion delay             1.155 ns  target 3.500 ns  PASS
  rx_clk insertion delay               0.602 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.104 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.544 ns  target 0.800 ns  PASS
  PASS: every figure within target at the fast corner

The run's clock logs (``build/dcu/checks/clocks/slow.log`` and
``fast.log``) equal, line for line apart from the paths in their first line,
those that ``make clocks`` wrote in this checkout's build from the run's
final DEF and sign-off SPEF files, from which the gate table below was
taken.

Clock gates and copies
----------------------

The clock tree stage copied the four lane gates, the lane settings'
working-copy gate and both predictor gates into 36 gates and copies by
region, so the layout holds 121 clock gates, 92 of the RTL and 29 copies.
The clock script of ``make signoff`` lists each one with its registers, its
distance from their centre and the arrivals at both corners. The full table
and its findings are in ``runs/clock_gates_1_3.rst``. In short:

=============================================  ===============  ===============
figure                                         36 gates and     85 gates not
                                               copies           copied
=============================================  ===============  ===============
registers                                      5,894            2,359
distance to their registers' centre, um        0.5 to 33.3      22.3 to 853.1
arrivals at the registers, slow, spread ns     0.300 to 0.440   0.261 to 0.412
arrivals at the registers, fast, spread ns     0.130 to 0.175   0.112 to 0.171
=============================================  ===============  ===============

The worst skew pair at the slow corner, 0.453 ns, runs from a staged lane
settings register behind one of the 32 group gates (late 2.667 ns) to a
lane 1 register behind the copy ``u_cell_region1`` of lane 1's gate (early
2.109 ns), with 0.105 ns of common-path credit::

  clk_core: 8926 flops and 12 SRAM clock pins, 3201 driver pins walked
    late      2.667 ns  u_core.u_corr.u_settings.staged_group[5][17]$_DFF_PN0_/CLK
    early     2.109 ns  u_core.u_corr.g_lane[1].u_lane.u_horner.multiplier[8]$_DFF_PN0_/CLK
    parting at clkbuf_3_0_0__000594_/X, common-path credit 0.105 ns

The skew misses the release's own target of 0.40 ns (``runs/hold_on_signoff_rc.rst``)
by 53 ps. It is within the specification's limit of 0.6 ns, which is what
the clock script and sign-off judge. Area explains the trade.

Scan chains, spares and the transmit spread
-------------------------------------------

The scan chains traced from the final netlist (Own checks) hold 9,238
flops, 53 more than release 1.2's, in two chains of 2,309 and two of 2,310.
The trace counts the 60 spare flops as unused and none on a chain
(``spare flops: 60 unused, 0 in use``), and the final netlist agrees: every
spare flop's SCD pin is on its island's tie net and its Q pin is open. The
scan shift simulation shifted every chain with no wrong bit. The spare check
after placement (``build/dcu/spares/check.rpt``)::

  spare cells: 720 in 30 islands, 720 listed
  lattice: farthest island start 103.4 um from its point, quarter pitch 100 um
  control registers: 2387, farthest from an island 482 um, reach 500 um, 716 beyond 200 um
  row points: 48240 every 10 um, farthest from an island 698 um at (360 361), 154 beyond 500 um
  spare share: 1.34 % of 53622 placed cells
  spare checks: pass

Every spare stands where the spares stage put it, and every control
register lies within the 500 um reach. 716 control registers lie beyond
200 um of an island, against 284 in release 1.1 (``doc/plan.rst``, Spare
cells) and 379 in the development build ``dcu-wt-place``
(``runs/spares_first.rst``). Which units they belong to was not looked
into. The spare share is of the placed cells before the clock tree, repair
and hold stages, and 720 spares are 1.2 % of the 59,336 cells of the final
layout.

The transmit spread is the worst pair of the late edge of one lane and the
early edge of another at the pins, less the credit at the last clock pin
that their launch paths share. Its parts at both corners, in ns, from the
clock script's transmit lines:

==========================================  ==================  ==================
part                                        slow                fast
==========================================  ==================  ==================
data rise at the pins, early / late         15.483 to 15.510 /  10.795 to 10.812 /
                                            16.368 to 16.398    11.165 to 11.184
data fall at the pins, early / late         15.299 to 15.326 /  10.488 to 10.505 /
                                            16.163 to 16.192    10.826 to 10.845
tx_clk fall at the pin, early / late        15.253 / 16.134     10.487 / 10.838
worst pair                                  tx_data[13] late    tx_data[13] late
                                            rise, tx_clk early  rise, tx_clk early
                                            fall                fall
late less early                             1.145               0.697
credit at clkbuf_0__000593_/X               0.377               0.153
spread                                      0.768               0.544
==========================================  ==================  ==================

The 17 data lanes arrive within 27 ps of each other at the slow corner, and
the spread is mostly the 5% derates on the 15.3 ns path from the clk_core pad
through the divider and the output pads. In release 1.2 the late end was
tx_clk (16.556 ns) and the early end a data lane's fall (0.788 ns at the
slow corner). With the smaller delay cell on tx_clk its edge now leads the
data, and the spread fell by 20 ps at the slow corner and 6 ps at the fast.

Hold on sign-off's extraction
-----------------------------

The clock tree and global route stages repair hold to 0.04 ns on flop
inputs and 0.06 ns on SRAM inputs (``hold_margin``, ``sram_hold_margin``).
After detailed routing the post_route stage extracts each corner as
sign-off does and repairs hold to 0.02 and 0.03 ns (``route_hold_margin``,
``route_sram_hold_margin``). In this run its first round found no endpoint
under those margins, recovered power (1,672 cells sized down, 47 up), and
the hold repair still added 123 cells on endpoints that met hold narrowly.
After the incremental routing the second round timed the layout again and
found nothing to repair::

  round 0: 0 hold misses, worst hold 0.0387 ns fast, 0.0451 ns shift, worst setup 0.5357 ns slow
  round 1: 0 hold misses, worst hold 0.0819 ns fast, 0.0819 ns shift, worst setup 0.5188 ns slow

``make hold-compare HOLD_BUILD=...`` ran on a folder of links to the run's
layout stages and sign-off outputs, and wrote only into this checkout's
build. Its global route view ran that stage again from the run's clock tree
database, with every input hash as recorded, and wrote the stage's DEF
again. Every view reproduced its report within 2 ps, in 83 s::

  worst hold grt func       report  0.0760 ns, this view  0.0758 ns  PASS
  worst hold final func     report  0.0820 ns, this view  0.0819 ns  PASS
  worst hold sign-off func  report  0.0820 ns, this view  0.0819 ns  PASS
  worst hold sign-off shift report  0.0820 ns, this view  0.0819 ns  PASS

Endpoints under 0.3 ns at sign-off, in ns (a is the global route view, b the
final view, c sign-off):

==========  ===============  =========  =========  =========  ==========  =========  =======
run         class            endpoints  worst c-a  5 % c-a    median c-a  worst c-b  worst c
==========  ===============  =========  =========  =========  ==========  =========  =======
f92aee0     scan link        8,680      -0.1523    -0.0259    -0.0030     -0.0718    0.0963
f92aee0     SRAM input       262        -0.2712    -0.1809    -0.0269     -0.0575    0.0872
f92aee0     other            5,923      -0.1449    -0.0346    -0.0061     -0.0528    0.1023
781ad7a     scan link        8,668      -0.1279    -0.0195    -0.0032     0.0000     0.0910
781ad7a     SRAM input       279        -0.1649    -0.1097    -0.0084     0.0000     0.0958
781ad7a     other            4,854      -0.1885    -0.0210    -0.0046     0.0000     0.0819
==========  ===============  =========  =========  =========  ==========  =========  =======

The f92aee0 rows are release 1.1's layout, which release 1.2 keeps
(``runs/review_1_1.rst``). Function mode is shown, and shift mode gives the
same worst differences except on other inputs (-0.1102 ns).

The final view and sign-off now read the same hold at every endpoint (c-b
is 0.0000 ns at the worst and the 5th percentile in every class). Between
global route and sign-off the differences remain of the same size: up to
0.128 ns on scan links, 0.165 ns on SRAM inputs and 0.189 ns on other
inputs, on endpoints that global route put at 0.27 to 0.48 ns
(``u_core.u_pred_y.u_coef.rdata[5]$_DFF_P_/SCD``, the X predictor history
SRAM's ``A_DIN[1]`` and ``u_core.u_tx_link.tx_frame$_DFF_NN0_/D``).

==========================  =======  ==============================  ================
margin                      ns       measured against sign-off       covered
==========================  =======  ==============================  ================
hold_margin (tree, grt)     0.04     grt view: worst -0.128 (scan),  no, and not
                                     -0.189 (other)                  meant to be
sram_hold_margin            0.06     grt view: worst -0.165          no, and not
                                                                     meant to be
route_hold_margin           0.02     final view: 0.000 at every      yes
                                     endpoint
route_sram_hold_margin      0.03     final view: 0.000 at every      yes
                                     endpoint
==========================  =======  ==============================  ================

The early margins only keep the routed repair short. What covers the
difference is that the routed repair works on sign-off's own extraction.
Sign-off's worst hold, +0.082 ns, is on
``u_core.u_corr.u_settings.cy_coef[107]$_DFF_PN0_/D`` in both modes, 62 ps
over the routed margin. The release 1.1 review asked for 0.18 and 0.30 ns at
global route (``runs/review_1_1.rst``), which this flow does without.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

``make hold-cells HOLD_CELLS_DB=.../build/dcu/final/dcu.odb`` on the run's
final database, into this checkout's build:

=====================  =========  =========  =========  =========  =========  =========
class                  cells 1.1  ends 1.1   um2 1.1    cells 1.3  ends 1.3   um2 1.3
=====================  =========  =========  =========  =========  =========  =========
scan link              1,078      1,032      10,403.8   264        231        1,977.7
SRAM input             448        320        6,156.3    517        357        6,314.1
other                  458        412        4,087.8    258        175        2,315.2
scan link and other    171        338        1,493.3    22         42         159.7
scan link and SRAM     16         23         217.7      30         68         413.7
SRAM and other         0          0          0          1          4          7.3
all three              4          289        43.5       0          0          0
all                    2,175                 22,402.4   1,092                 11,187.6
=====================  =========  =========  =========  =========  =========  =========

Release 1.1 is run ``release_f92aee0``, whose cells release 1.2 keeps. The
hold cells halved, from 2.0 % to 1.1 % of the cell area. Scan links took
814 fewer and other flop inputs 200 fewer. The SRAM inputs took 69 more and
now hold 47 % of the cells, because the clock tree and global route stages
still pad them to 0.06 ns on estimated wires, as in run route2
(``runs/hold_on_signoff_rc.rst``). By stage the repair's logs
count 11 cells at placement, 358 at the clock tree stage, 600 at global
route and 123 in the routed repair. By master: ``buf_1`` 256, 221 and 204
on scan links, SRAM inputs and other inputs, and ``dlygate4sd3_1`` 2, 237
and 28.

Area
----

Release 1.3 has 1,057,659 um2 of standard cells against 1,107,007 um2 in
release 1.2, 49,348 um2 less, and meets its goal of 1,063,000 um2 with
5,341 um2 to spare. ``scripts/cell_classes.py`` counted each final DEF by
class of cell, with each cell's LEF footprint. Its totals equal sign-off's
cell area and placed cells in both runs:

=====================  ==========  ============  ==========  ============  =========
class                  cells 1.2   um2 1.2       cells 1.3   um2 1.3       change
=====================  ==========  ============  ==========  ============  =========
flops and latches      9,186       583,823       9,240       586,929       +3,106
clock gates            7           216           121         3,732         +3,516
logic                  39,868      370,136       35,112      332,375       -37,761
repair buffers         9,357       71,195        9,656       69,174        -2,021
clock tree buffers     2,347       37,877        3,134       41,963        +4,086
clock and scan delays  37          568           42          639           +71
tie cells              1,477       10,720        219         1,589         -9,130
hold cells             2,175       22,402        1,092       11,188        -11,215
spare cells            720         10,070        720         10,070        0
all                    65,174      1,107,007     59,336      1,057,659     -49,348
=====================  ==========  ============  ==========  ============  =========

Here 1.2 is the final DEF of run ``release_ea08940`` and 1.3 that of run
``release_781ad7a``. Repair buffers are the cells that timing and wire
repair named (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``), and
clock and scan delays the SRAM clock, tx_clk and scan input delay cells.
The differences come from four changes:

* The gates in the RTL. Synthesis of release 1.3's RTL reports 46,560 cells
  and 2,459,824 um2 with pads and macros, against 51,054 cells and
  2,493,412 um2 for release 1.2's, so 33,589 um2 less although it has 53
  flops and 85 gates more. A gated bank needs no enable multiplexer in front
  of each flop. In the layout, flops, gates and logic together take
  31,139 um2 less. The routed power recovery, which sized 1,672 cells down
  and 47 up, is inside the logic and repair classes and was not separated.
* Shared tie cells. Repair gives every constant pin its own tie cell, 1,477
  in release 1.2, mostly on the SRAMs' test and mask pins. Ties whose loads
  lie within 60 um now share one, up to the fanout limit of 8, which left
  219 (``tie cells shared: 1477 ties for single loads now 219`` in the
  placement log), 9,130 um2 less.
* Smaller clock leaves. Of 2,447 leaf buffers 502 are ``sg13g2_buf_1`` and
  891 ``sg13g2_buf_2``. As ``sg13g2_buf_4``, the only leaf of release 1.2
  but for 35 larger ones, they would take about 8,500 um2 more (estimate,
  one for one by footprint). The tree still grew by 787 buffers and
  4,086 um2, because 121 gates and copies each start a subtree of their own.
* Hold cells. The flow's 1,092 hold cells take 11,215 um2 less than
  release 1.1's 2,175 (Hold on sign-off's extraction).

The leaves cost skew. A development build of commit ``280dfd6``, with
``sg13g2_buf_4`` and larger leaves only and ties shared within 20 um,
measured clk_core skew 0.379 ns at the slow corner with the clock script on
its sign-off parasitics, but 1,077,500 um2 of cells, 14,500 um2 over the
goal. Release 1.3, with ``buf_1`` and ``buf_2`` leaves and ties shared
within 60 um, meets the area goal, and its slow skew is 0.453 ns, over the
release's target of 0.40 ns. The specification's limit is 0.6 ns, which
the release meets at both corners. The figures of that development build
were taken from its logs during development. Its layout has since been
overwritten, so they were not measured again here.

Against release 1.2
-------------------

Both runs are full ``make signoff`` runs from clean clones. Release 1.2's
layout is release 1.1's with a change in metal. Skew, insertion and spreads
come from the clock script on sign-off's parasitics, hold cells from ``make
hold-cells``, the rest from the sign-off report.

=====================================  ====================  ====================
figure                                 release_ea08940       release_781ad7a
=====================================  ====================  ====================
synthesized cells                      51,026                46,532
placed cells                           65,174                59,336
clock gates, RTL / layout              7 / 7                 92 / 121 (29 copies)
hold cells (flow)                      2,175                 1,092
  scan link / SRAM input / other       1,078 / 448 / 458     264 / 517 / 258
  several classes                      191                   53
cell area, um2                         1,107,007             1,057,659
utilization                            57.2%                 55.7%
wire length, um                        4,635,421             4,358,521
power, mW                              43.89                 25.24
  clock                                11.39                 5.19
  sequential                           19.22                 6.67
  combinational                        0.93                  1.03
  macro (SRAMs)                        1.05                  1.04
  pad                                  11.31                 11.31
setup, func, slow / typ / fast, ns     +0.467 / +2.846 /     +0.523 / +2.673 /
                                       +2.864                +2.743
hold, func, slow / typ / fast, ns      +0.217 / +0.124 /     +0.260 / +0.162 /
                                       +0.087                +0.082
setup, shift, slow / typ / fast, ns    +1.512 / +3.829 /     +1.095 / +3.590 /
                                       +4.974                +4.833
hold, shift, slow / typ / fast, ns     +0.217 / +0.124 /     +0.260 / +0.162 /
                                       +0.087                +0.082
clk_core skew, slow / fast             0.458 / 0.214         0.453 / 0.199
clk_core insertion, slow / fast        2.651 / 1.168         2.667 / 1.155
rx_clk insertion, slow / fast          1.675 / 0.700         1.442 / 0.602
receive spread, slow / fast            0.349 / 0.139         0.264 / 0.104
transmit spread, slow / fast           0.788 / 0.550         0.768 / 0.544
static IR drop, VDD / VSS              0.41% / 0.40%         0.27% / 0.26%
scan chains, flops                     3 x 2,296, 1 x 2,297  2 x 2,309, 2 x 2,310
spare cells used / left                20 / 700              0 / 720
control registers from an island       not checked           482 um at most
                                                             (reach 500 um)
=====================================  ====================  ====================

Release 1.2's hold cells are release 1.1's (``runs/review_1_1.rst``).

Power fell by 18.65 mW, almost all in the clock and sequential classes
(6.20 and 12.55 mW), where ``runs/power_1_2.rst`` estimated about 6.2 mW for
the 23 banks selected and about 9 mW more for the staged lane settings.
The pads' 11.31 mW, 8.34 mW of it in the tx_clk pad, are now 45% of the
chip's power. Every figure is on the bench's workload case at the typical
corner, without glitches, as before. The combinational class grew by
0.10 mW with the gates' enable logic. Setup in function mode gained 56 ps at
the slow corner and lost up to 0.17 ns at the typical and fast corners,
where nothing is close. Shift lost 0.42 ns at the slow corner on the spi_miso
pad path (``runs/worst_paths.rst``). Hold at the fast corner is 5 ps lower,
on a lane settings register rather than an SRAM input. Insertion and spreads
fell, except clk_core insertion at the slow corner (+16 ps), and the IR drop
fell with the power.

Hand-off views
--------------

``make views`` wrote the views of the release's final layout into
``build/dcu/views`` with sign-off's parasitics and read each one back::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS dcu_pwr.v: 141968 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 514 cells, outline 2250 x 2860 um as in the final DEF

None of the views is committed.

CI
--

``.ci/run`` from a clean clone with an empty ``HOME`` passed on ``554bc78``,
the commit that records the release, in 494 s.

Not run or not checked
----------------------

* The hold comparison, the hold cell classes, the worst paths and the clock
  table were made in a development build from the first attempt's databases
  and sign-off outputs, which are those of the release's layout.
* The intermediate layout of the Area section, with ``buf_4`` leaves, was
  not measured again, and its figures come from its own logs.
* The leaf buffer saving (about 8,500 um2) is an estimate by footprint. The
  share of the routed power recovery in the logic and repair classes was not
  separated.
* The skew target of 0.40 ns was not met (0.453 ns at the slow corner), nor
  the hold cell target of 1,000 (1,092), and no layout was tried that meets
  them and the area goal together (``runs/area_1_3.rst``).
* Why 716 control registers lie beyond 200 um of an island was not looked
  into, nor which units they belong to.
* Everything that sign-off leaves out is listed in the README (Limits of the
  sign-off).
