Runs
====

One row per run that decided something. Slack is setup slack of clk_core at
the slow corner unless the row says otherwise; hold is the worst hold slack.
Area is standard-cell area (macros and pads left out). Figures come from the
reports of the run named in the first column.

=======================  =========  =====================  ======  ========  ========  ========  ===  =============
run                      commit     stage reached          WNS ns  TNS ns    hold ns   overflow  DRC  cell area um2
=======================  =========  =====================  ======  ========  ========  ========  ===  =============
first_synthesis          96d4b09    synthesis              n/a     n/a       n/a       n/a       n/a  865,700
place_scan_ports         96d4b09    global route estimate  -4.30   -51.66    n/a       14 edges  n/a  1,067,200
place_static_scan_ports  41572fc    global route estimate  +0.80   -33.69 +  n/a       small     n/a  1,067,200
full_signoff_1           6ff1b27 x  GDS, sign-off          met     0         -1.914 s  3 edges   0    1,082,900
release_2cd9e0e          2cd9e0e    GDS, sign-off part     met     0         met       1 edge    0    1,092,900
release_f879f23          f879f23    GDS, sign-off part     -0.004  -0.004    met       1 edge    0    1,082,900
release_e695365          e695365    GDS, full sign-off     +0.666  0         +0.071    1 edge    0    1,088,700
release_0771ac2          0771ac2    make signoff, PASS     +0.666  0         +0.071    1 edge    0    1,088,700
dev_ocv3                 9ca566c w  GDS, sign-off part     +0.476  0         +0.078    2 edges   0    1,086,300
dev_ocv3_full            9ca566c w  full sign-off, FAIL    +0.476  0         +0.078    2 edges   0    1,086,300
release_efd44d4          efd44d4    make signoff, PASS     +0.476  0         +0.078    2 edges   0    1,086,300
dev_spares1              7b23bb0 w  GDS, flow timing       +0.618  0         +0.075    2 edges   0    1,095,900
dev_spares2              bda4861 w  GDS, sign-off part     +0.175  0         +0.080    2 edges   0    1,117,000
dev_spares3              bda4861    GDS, sign-off part     +0.467  0         +0.087    2 edges   0    1,107,000
dev_spares3_full         bda4861    full sign-off, FAIL    +0.467  0         +0.087    2 edges   0    1,107,000
eco_id_bit18             bde3938    ECO, full sign-off     +0.467  0         +0.087    n/a       0    1,107,000
release_f92aee0          f92aee0    make signoff, PASS     +0.467  0         +0.087    2 edges   0    1,107,000
dev_eco1                 d4375dc    ECO, sign-off part     +0.467  0         +0.087    n/a       0    1,107,000
release_ecb56a4          ecb56a4    make signoff, exit 2   +0.467  0         +0.087    n/a       0    1,107,000
release_ea08940          ea08940    make signoff, PASS     +0.467  0         +0.087    n/a       0    1,107,000
dcu-build9               ff97620    GDS, flow timing       +0.592  0         +0.119    n/a       n/a  1,116,500
dcu-wt-place             5d47dc2    GDS, flow timing       +0.617  0         +0.083    1 edge    0    1,113,300
route1                   eb6fd86    GDS, sign-off part     +0.477  0         +0.095    2 edges   0    1,100,900
route2                   25ef1ef    GDS, sign-off part     +0.489  0         +0.095    1 edge    0    1,097,500
mutants                  58de52d    sign-off function      n/a     n/a       n/a       n/a       n/a  n/a
equiv_gates              58de52d    RTL proof, PASS        n/a     n/a       n/a       n/a       n/a  n/a
mutants                  18371b0    sign-off function      n/a     n/a       n/a       n/a       n/a  n/a
equiv_gates_chip         18371b0    RTL proof, exit 2      n/a     n/a       n/a       n/a       n/a  n/a
equiv_gates              2d7f156    RTL proof, PASS        n/a     n/a       n/a       n/a       n/a  n/a
dev_int1                 4a44b7b    GDS, sign-off part     +0.517  0         +0.088    n/a       n/a  1,077,500
dev_int2                 280dfd6w   GDS, flow timing       n/a     n/a       n/a       n/a       n/a  1,077,500
dev_intB                 18190f5    GDS, sign-off part     +0.511  0         +0.091    n/a       n/a  1,065,000
dev_ties60               18190f5w   GDS, flow timing       n/a     n/a       n/a       n/a       n/a  1,065,700
dev_cts_margin0          18190f5w   GDS, flow timing       +0.245  0         +0.087    n/a       n/a  1,054,400
dev_leaf_buf1            9db7433    GDS, flow timing       +0.519  0         +0.082    n/a       n/a  1,057,700
dev_skew02               9db7433w   GDS, flow timing       +0.031  0         +0.088    n/a       n/a  n/a
eco_1_3                  781ad7a    ECO, sign-off part     n/a     n/a       n/a       n/a       0    1,057,700
release_781ad7a          781ad7a    make signoff, exit 2   +0.523  0         +0.082    1 edge    0    1,057,700
release_22e4ea5          22e4ea5    make signoff, PASS     +0.523  0         +0.082    1 edge    0    1,057,700
grade135                 f7cff05    sign-off function      n/a     n/a       n/a       n/a       n/a  n/a
grade150                 f7cff05    sign-off bench, 150    n/a     n/a       n/a       n/a       n/a  n/a
grade150_full            f7cff05    function group, 150    n/a     n/a       n/a       n/a       n/a  n/a
dcu_150                  0519e46    routed stage, stopped  -0.290  -1.205    +0.090    1 edge    0    1,066,300
wall150                  0519e46    sign-off part, 150     -0.290  -1.205    +0.090    n/a       n/a  n/a
dcu_150r                 9ecfd3f    GDS, sign-off part     +0.080  0         +0.090    1 edge    0    1,066,600
trial_202140e            202140e    full sign-off, FAIL    +0.080  0         +0.090    1 edge    0    1,066,600
rc_cal_r13               614aefd    wire estimate, grt     n/a     n/a       n/a       n/a       n/a  n/a
rb135                    672b3b1    sign-off bench, 135    n/a     n/a       n/a       n/a       n/a  n/a
rb150                    672b3b1    sign-off bench, 150    n/a     n/a       n/a       n/a       n/a  n/a
rbmut                    672b3b1    coverage, mutants      n/a     n/a       n/a       n/a       n/a  n/a
flow_150b                7f58b7c    GDS, flow timing       n/a     n/a       n/a       n/a       n/a  n/a
flow_150c                b50677c    GDS, flow timing       +0.179  0         +0.092    1 edge    0    1,066,500
l14a                     d693556    GDS, flow timing       n/a     n/a       n/a       1 edge    0    1,088,400
l14b                     d693556w   GDS, sign-off part     +0.175  0         +0.075    1 edge    0    1,073,400
pre_l14c                 d7ebcdb    full sign-off, PASS    +0.175  0         +0.075    1 edge    0    1,073,400
eco_1_4                  d7ebcdb    ECO, full sign-off     +0.175  0         +0.075    n/a       0    1,073,400
release_b6c49db          b6c49db    make signoff, PASS     +0.175  0         +0.075    1 edge    0    1,073,400
views_l14c               0a3c12e    views read back        +0.172  0         n/a       n/a       n/a  n/a
eco_tap                  10f0038    ECO clock tap, found   n/a     n/a       n/a       n/a       n/a  n/a
skew_l14c                7293789    tree stage, clocks     n/a     n/a       n/a       n/a       n/a  n/a
final135                 c331115    sign-off function      n/a     n/a       n/a       n/a       n/a  n/a
final150                 c331115    function group, 150    n/a     n/a       n/a       n/a       n/a  n/a
eco_count_1              34c0a8b    ECO all layers, flow   +0.172  0         +0.075    n/a       0    1,078,124
rec150                   e785970    ECO sign-off, PASS     +0.175  0         +0.075    n/a       0    1,078,289
rec135                   e785970    ECO sign-off, PASS     +0.893  0         +0.075    n/a       0    1,078,289
release_0b8dbbe          0b8dbbe    make signoff, PASS     +0.175  0         +0.075    n/a       0    1,078,289
reach_0304d56            0304d56    reset reach, FAIL      n/a     n/a       n/a       n/a       n/a  n/a
size_0b8dbbe             0b8dbbe    size check, PASS       n/a     n/a       n/a       n/a       n/a  n/a
l16b                     da0f73d w  sign-off, FAIL         n/a     n/a       n/a       n/a       n/a  n/a
l16c                     1f65275    GDS, sign-off, FAIL r  +0.254  0         +0.086    n/a       0    1,077,300
l16d                     958f20c w  GDS, flow timing       n/a     n/a       n/a       n/a       n/a  n/a
rec150                   dd8616b    GDS, sign-off, PASS    +0.246  0         +0.087    5 edges   0    1,076,725
rec135                   dd8616b    GDS, sign-off, PASS    +0.965  0         +0.087    5 edges   0    1,076,725
release_0814a1a          0814a1a    views, FAIL            +0.246  0         +0.087    5 edges   0    1,076,725
release_488cfa2          488cfa2    make signoff, PASS     +0.246  0         +0.087    5 edges   0    1,076,725
=======================  =========  =====================  ======  ========  ========  ========  ===  =============

Synthesis area is its total less pads and macros. Placement and later
areas are the placer's design area less the macros' 763,274 um2. From
full_signoff_1 on, WNS, TNS and hold are sign-off's at the slow corner (hold:
worst over modes and corners), and DRC is the router's marker count. ``x``
RTL of that commit with the flow's working copy of the time. ``w`` the
working tree just before that commit, run in a development build folder
(``runs/clock_ocv.rst``). ``s`` hold in mode
shift. ``flow timing``: WNS and hold of the final stage's own extraction,
because sign-off did not run. ``+`` all of it
on tx_clk outputs with ideal clocks, before the forwarded clock's pad delay is
counted. From dev_eco1 on, the rows are metal changes of release 1.1's
layout (``runs/eco_1_2.rst``), with no global route of their own, and
release_ecb56a4 passed sign-off but stopped in two own steps
(``runs/release_1_2.rst``, The first attempt). Rows mutants, equiv_gates and
equiv_gates_chip judge release 1.3's gated RTL alone (``runs/mutants.rst``,
Clock gates, and ``runs/equiv_gates.rst``), at ``58de52d`` the intermediate
RTL of 73 gates and from ``18371b0`` on the final RTL of 92. The chip proof
of the final RTL had no answer, and ``2d7f156`` proves it module by module.
Row release_22e4ea5 is release 1.3, built on all layers from that RTL, and
release_781ad7a its first attempt with the same layout
(``runs/release_1_3.rst``).

From grade135 on, the rows prepare the 150 MHz grade. The grade rows run the
bench that takes ``+rx_period_ns`` on release 1.3's RTL at 135 and 150 MHz
(``runs/bench_grades.rst``). Rows dcu_150 to trial_202140e build release 1.3's
RTL with the grade's constraints (``make GRADE=150``), and their WNS, TNS and
hold are at 150 MHz (``runs/speed_150.rst``). dcu_150's routed stage stopped
on setup, and wall150 is sign-off's timing of that stage's routed database.
dcu_150r adds the routed setup repair, and trial_202140e builds it again in a
clean clone and runs every sign-off check of both grades on it (at 135 MHz
its setup slack is +0.799 ns).

From rc_cal_r13 on, the rows build release 1.4, one layout for both grades
against the 150 MHz constraints, and WNS and hold are at 150 MHz
(``runs/rc_calibration.rst``, ``runs/layout_1_4.rst``,
``runs/release_1_4.rst``). rc_cal_r13 measures the flow's wire estimate on
release 1.3's layout. rb135 to rbmut run the bench, coverage and mutants on
the RTL with the read-back stage. flow_150b and flow_150c build release 1.3's
RTL with the spare islands in the channels, the earlier coefficient SRAM
clock and the class margins (their flow timing only; flow_150b failed the
transmit spread on its own extraction, 0.802 against 0.800 ns). l14a, l14b
and pre_l14c are the release RTL and flow: l14a with the clock tree's own
class margins, stopped after its GDS on cell area, l14b and l14c (``491f506``)
with the global route margins at both stages, whose final DEFs are equal.
pre_l14c is the full sign-off of both configurations on l14c that wrote
``runs/signoff.csv`` (at 135 MHz its setup slack is +0.893 ns). eco_1_4 is the
metal-only trial on l14c under ``signoff/eco.toml`` and
``signoff/eco_150.toml``. release_b6c49db is release 1.4 in a clean clone,
both configurations and their release bars, and views_l14c reads the SDC of
both grades back with the read-back check that takes every path group.
eco_tap picks the clk_core net that release 1.5's new clock gate hangs on, on
the base build's final stage (``runs/eco_tap_1_5.rst``).
skew_l14c traces l14c's clk_core skew through its clock tree and builds the
tree stage again on l14c's placed database, once as the flow does and once
each with the platform's wire values and without the read-back registers.
eco_count_1 is the first all-layer stage that closed on the change's own
nets (flow timing at 150 MHz, before the leaf buffers, the clock joins and the
naming fix of ``runs/release_1_5.rst``). rec150 and rec135 are release 1.5's
changed layout under ``signoff/eco_150.toml`` and ``signoff/eco.toml``, which
wrote ``runs/signoff.csv``. release_0b8dbbe is
release 1.5 in a clean clone, both ECO configurations and their release
bars.

From reach_0304d56 on, the rows build release 1.6, one new layout of the
shot count's RTL with the memory-side reset for both grades, with WNS and hold
at 150 MHz (``runs/memory_reset_1_6.rst``, ``runs/release_1_6.rst``).
reach_0304d56 runs ``make reset-reach`` on release 1.5's RTL, synthesized,
which fails with 2,020 registers. size_0b8dbbe runs sign-off's size check
with the locked limits on release 1.5's commit under its four configurations.
l16b is a layout of the first mend, with the
memory stages behind the synchronizer's first stage: its sign-off run read a
layout that the next run was still writing, so only its crossing failure
counts. l16c is the mend of
``1f65275`` (``r``: every sign-off check passed under both configurations but the
record, which still held release 1.5's figures), and the clock script failed
the transmit spread (0.805 ns) and the receive spread over both edges
(0.777 ns). l16d tried a rise-only delay in each receive lane and the longer
tx_clk delay cell, on the flow's extraction: receive spread 0.966 ns,
transmit 0.770 ns. rec150 and rec135 run both configurations on l16e, the
longer tx_clk delay cell alone, and wrote ``runs/signoff.csv``; l16e's
receive spread is 0.775 ns and its transmit spread 0.770 ns.
release_0814a1a built l16e's final DEF in a clean clone and passed sign-off
and the release bars under both configurations; its views' read-back check
stopped on rst_n's bound to a reset bypass mux's test input.
release_488cfa2 is release 1.6 in a clean clone, its final DEF equal to
l16e's.


Records
-------

* ``first_synthesis.rst``: cell count by unit against the plan's 33,000.
* ``place_scan_ports.rst``: scan ports in function mode steering repair.
* ``full_signoff_1.rst``: the first routed GDS through every check.
* ``release_builds.rst``: clean rebuilds, the skew bound and the setup
  margin.
* ``mutants.rst``: the mutants that survive and why, the own mutants of
  the overrun flags and of release 1.3's clock gates, and the bench patch
  that catches a gate's survivor.
* ``equiv_gates.rst``: release 1.3's gated RTL proved against release 1.2's,
  module by module with each gate as its enable, with the read registers
  proved one wrapper at a time.
* ``bench_checks.rst``: the pass, latency, overrun and reset edge checks of
  the bench and the broken copies they were tried on.
* ``density_fill.rst``: the own density fill, its trials and the kit's
  density deck on it.
* ``own_checks.rst``: the scan and four-state benches failing loudly on bad
  inputs, equivalence of the final netlist, and CI with coverage.
* ``views.rst``: the hand-off views, their read-back check and what the
  Liberty model can't carry.
* ``clock_ocv.rst``: the clock figures with the OCV derates, the early SRAM
  clock pins and the transmit lanes.
* ``release_1_0.rst``: release 1.0, its sign-off and own checks, the release
  bars, the hand-off views and CI.
* ``spares_first.rst``: the spare islands fixed before global placement,
  against the flow that placed them after it.
* ``worst_paths.rst``: the worst path of each mode, corner and check of
  release 1.0, and the ten worst setup endpoints of each mode at the slow
  corner of releases 1.2 and 1.3.
* ``release_1_1.rst``: release 1.1, its sign-off and own checks, the release
  bars, the hand-off views and a table against release 1.0.
* ``spare_base.rst``: the spare cell stage and the runs that led to the
  layout of release 1.1, with the setup lost to downsizing at global route.
* ``eco_trial.rst``: the metal-only ECO of a one-bit ID change on the spare
  base, its spare, rerouted nets, timing and sign-off with the frozen check.
* ``hold_margin.rst``: hold endpoint by endpoint in the flow's views and
  sign-off's on release 1.0, and the hold margins that cover the difference.
* ``review_1_1.rst``: the hold comparison's global route view, which now runs
  that stage again, the flow-to-sign-off hold differences of release 1.1
  against its margins, the later lane 1 clock path behind its larger skew,
  and the hold cells of both releases by class.
* ``eco_1_2.rst``: release 1.2's change in metal on release 1.1's layout: the
  patch, the spares it took, the new flag's flop on the clock tree and a scan
  chain, slack at the changed registers and the spares left.
* ``release_1_2.rst``: release 1.2, its sign-off with the frozen check, own
  checks, release bars, hand-off views and a table against release 1.1.
* ``power_1_2.rst``: release 1.2's power by class, clock power by unit and
  register bank, the banks' load rates and slack, and the banks selected for
  clock gates in release 1.3.
* ``hold_on_signoff_rc.rst``: clock gates copied by region, hold and power
  repaired after routing on sign-off's extraction, the transmit pad drivers,
  hold cells by class and a table of every gate and copy.
* ``release_1_3.rst``: release 1.3, its sign-off and own checks, the hold
  comparison and hold cells by class, the scan chains, spares and transmit
  spread, where the area went, the release bars, the hand-off views and a
  table against release 1.2.
* ``area_1_3.rst``: the area, clock tree and hold cell runs of release 1.3
  against its goals and targets.
* ``clock_gates_1_3.rst``: every clock gate and copy of release 1.3 with its
  registers, its distance from them and the arrivals at both corners.
* ``signoff.csv``: the figures of the sign-off report of run
  ``release_781ad7a`` (release 1.3's first attempt, whose record check failed
  against release 1.2's figures), copied from its ``report.json``, which
  sign-off's record check held run ``release_22e4ea5`` to, and holds the
  next full run to.
* ``reset_edges_xstate.rst``: the unknown words of the four-state
  reset_edges run traced to a grid word that the run's own reset leaves
  unwritten, and why the chip can't send them.
* ``control_reach.rst``: control registers beyond 200 um of a spare island
  by unit and channel on release 1.3's and the 150 MHz layout, and nine
  islands proposed for the SRAM channels.
* ``bench_grades.rst``: the bench at both grades' clocks, each change
  against the locked bench, its figures, coverage and mutants at both.
* ``eco_tap_1_5.rst``: the clk_core net for release 1.5's new clock gate,
  the gate's delay into 32 flops, the margins, every candidate net and the
  check failing on a tree without a tap.
* ``speed_150.rst``: release 1.3's RTL at 150 MHz, the wall by path class,
  the SRAM reads, the predictor, lane and read-back schedules, the flow's
  views against sign-off, and the changes and caps for release 1.4.
* ``rc_calibration.rst``: the flow's wire estimate against sign-off's
  extraction by layer and length bin, before and after the fitted values,
  the class differences they leave, and the class margins derived from them.
* ``layout_1_4.rst``: release 1.4's layout measured: the flow's views
  against sign-off by class, each routed round, cells by stage and change,
  hold cells, skew, the coefficient reads, the channels' congestion, the
  control registers at both grades, the transmit spread and power.
* ``release_1_4.rst``: the release run of both grades, the own checks, the
  views' read-back, the ECO trial under both ECO configurations, and the
  comparison with release 1.3 and the 150 MHz trial.
* ``skew_1_4.rst``: release 1.4's clk_core skew traced to the branch of the
  shot buffers' read registers, one level shorter under the calibrated wire
  estimate and faster after routing than the tree stage estimated.
* ``release_1_5.rst``: release 1.5, the shot count on all layers of release
  1.4's layout: the release run, the frozen check's figures, cells added
  against the estimate, the clock tap, skew and spreads, timing against the
  base at both grades, the chains, how the stage came to be, and what failed.
* ``shot_count_bench_1_5.rst``: the shot count bench on release 1.5's read
  sampling, the meet sweep's new check failing on three wrong RTLs, and the
  patched copy's bench, coverage and mutants at both grades.
* ``memory_reset_1_6.rst``: the reset hazard at the coefficient and grid
  macros, the memory-side reset, the reset reach check before and after and
  its cases, the crossing failure of the first mend, and the tests that
  changed with it.
* ``release_1_6.rst``: release 1.6 on a new layout: the release run, the
  own checks, the clock script at both grades with the receive spread over
  both edges, the transmit delay cell, the size check under the locked
  limits, and the comparison with releases 1.4 and 1.5.
