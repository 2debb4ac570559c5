ECO trial
=========

The ECO stage was tried once, metal only, on a throwaway change: bit 18 of
the ID register's constant goes from 0 to 1 (0x44435531 to 0x44475531). The
change is ``tests/cases/eco/id_bit18.patch``, against the RTL, the
testbench's expected ID and the four-state bench's expected ID. It is not part
of the RTL of release 1.1. The patch file now sets the same bit in release
1.2's ID (0x44435532 to 0x44475532), so that it applies to the current RTL;
the trial below ran with the 1.1 version of commit ``bde3938``.

The run, ``eco_id_bit18``, used a fresh clone of commit ``bde3938`` with the
layout of run ``dev_spares3`` as its base, which is the layout that release
1.1 rebuilds (``runs/spare_base.rst``), and::

  make eco ECO_CASE=tests/cases/eco/id_bit18.patch ECO_KIND=metal

Patch
-----

The new synthesis differs from the base's final netlist at one register
input. The register file's read data register loads the ID word when the
address is 0, and bit 18 now takes that decode too::

  changed    1 sink
    u_core.u_reg_file.read_data[18]$_DFFE_PN0P_/D                     544 patterns differ
  cone       120 cells in the new netlist behind the changed sinks
  patch      1 cell, 1 sg13g2_nand2_1
    u_core.u_reg_file.read_data[18]$_DFFE_PN0P_/D <- eco_net_0
  dead       1 cell: _080013_
  check      pass: 30241 sinks equal over 524288 fresh patterns

The new gate's inputs are two nets that the base already computes: the read
value of bit 18 before the change, and a term of the base's decode of the ID
address. The inverter that drove the register before is left
without loads.

Spares and routing
------------------

==========  ==============  ===================  ========
patch cell  master          spare                distance
==========  ==============  ===================  ========
eco_0       sg13g2_nand2_1  spare_19_nand2_1_0   182.3 um
==========  ==============  ===================  ========

The spare lies in island 19, whose corner is at (1460.2, 1856.0). Five nets were
rerouted, and no other net changed:

==================  ==============  ===========  ==========
net                 role            base, um     after, um
==================  ==============  ===========  ==========
_037992_            ID-read term    145.4        310.2
_038199_            old read value  4.6          170.4
eco_net_0           new gate to D   none         159.4
_038200_            old D net       3.7          0
spare_19_low_2      island tie      42.5         42.1
==================  ==============  ===========  ==========

The stage's own check found no cell added, removed, moved or resized, and
the router left no violation and no antenna fault. The routes touch Metal1 to
Metal5, so the density fill of those layers was made again and the base's
Activ and GatPoly fill was kept. The mapping script was seen to fail with a
reach of 100 um::

  eco_spares: no free spare sg13g2_nand2_1 within 100 um of eco_0 at (1350.1, 1932.8); the nearest free one is spare_19_nand2_1_0 at 182.3 um

Timing
------

From the stage's own extraction, the changed register's input lost 0.62 ns
of setup slack to the two new nets, against the 0.56 ns that the plan's
estimate gives for a spare 182 um away (``doc/plan.rst``, Spare cells). The
chip's worst paths lie elsewhere.

==========================================  ======  =====
flow's extraction, ns                       before  after
==========================================  ======  =====
read_data[18] D, setup (slow)               1.798   1.183
read_data[18] D, hold (fast)                0.272   0.427
worst setup, slow                           0.661   0.661
worst hold, fast                            0.067   0.067
==========================================  ======  =====

Sign-off
--------

``signoff run signoff/eco.toml -j 4`` judged the result, with the changed
RTL and benches of the patched copy and the base's final DEF as the frozen
check's start. Its ``runs/signoff.csv`` was the one of commit ``f92aee0``
(the figures of dev_spares3_full), copied into the clone, because the
clone's commit still held release 1.0's. It passed::

  PASS  frozen       7 of 7 items passed, 431 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22 synth_cells=50986
    die_area_um2=6.435e+06 core_area_um2=3.2708e+06 cell_area_um2=1.107e+06 wire_length_um=4.6283e+06
    power_mw=43.882 period_ns=7.4074 setup_slack_ns=0.46668 hold_slack_ns=0.08696 timed_endpoints=46685
    exceptions=25 excepted_endpoints=836 max_delays_ns=7.4074
  SIGNOFF PASS dcu: 31 passed; not applicable: rebuilt, levels, faults

The frozen check held ports, pins, pin order, outline, base layers and the
TopMetal1 and TopMetal2 wiring, each with no change:

==============  =====
figure          value
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   5
==============  =====

The bench, the gate-level runs and the RTL check ran with the new ID. Setup
and hold at sign-off equal the base's (+0.467 and +0.087 ns), and the routed
wire grew by 486 um. ``make eco-equiv`` proved the changed final netlist
equal to the changed RTL with scan_en and test_mode at 0.

All layers
----------

The same change went through ``ECO_KIND=all`` once, on the layout of
dev_spares1 with the stage of commit ``2424bdb``. The new sg13g2_nand2_1 took
a run of fill cells 3 um from the centre of its pins, the dead inverter was
removed, and fill went back into what was left (4 cells added, 2 removed, no
other cell moved). Four nets were rerouted, and the router left no violation.
Sign-off did not run on that result.

Release 1.3 layout
------------------

The trial was repeated, metal only, on the all-layer layout of release 1.3:
run ``eco_1_3`` (build ``dcu-wt-varF``), whose final DEF is byte for byte
that of run ``release_781ad7a`` (sha256 ``16879f851c69723b...``), with the
ECO scripts of ``781ad7a`` and the equivalence job of ``e4489db``::

  make eco ECO_CASE=tests/cases/eco/id_bit18.patch ECO_KIND=metal
  make eco-equiv ECO_CASE=tests/cases/eco/id_bit18.patch
  signoff run signoff/eco.toml --only frozen,routing -j 4 --out build/signoff/eco_trial

The base's final netlist holds 29 copies of clock gates, which the release
1.3 tree stage makes by region. The patch script first stopped at the first
register behind a copy, whose clock came from a source that the new
synthesis lacks. It now takes each copy as its original (``781ad7a``), and
the patch is again one gate::

  copies     build/dcu/final/dcu.v: 29 clock gate copies taken as their originals
  changed    1 sink
  cone       124 cells in the new netlist behind the changed sinks
  patch      1 cell, 1 sg13g2_a21o_1
  check      pass: 30658 sinks equal over 524288 fresh patterns

==========  ==============  ===================  ========
patch cell  master          spare                distance
==========  ==============  ===================  ========
eco_0       sg13g2_a21o_1   spare_15_a21o_1_0    224.4 um
==========  ==============  ===================  ========

The stage rewired the spare and rerouted four nets, with no antenna fault,
and found no cell added, removed, moved or resized. Metal1 to Metal5 were
filled again and the base's Activ and GatPoly fill kept. From the stage's
own extraction, the changed register's input went from 1.859 to 1.269 ns of
setup slack at the slow corner and from 0.268 to 0.449 ns of hold at the
fast one; the chip's worst setup (0.518 ns) and hold (0.086 ns) did not move.

``make eco-equiv`` proved the changed final netlist equal to the changed RTL
(EQUIVALENT, exit 0, 12.8 minutes with the synthesis of the change), once
the equivalence job took the 29 gate copies as their originals. Sign-off's
frozen and routing checks passed::

  PASS  frozen       7 of 7 items passed, 237 s
  PASS  routing      6 of 6 items passed, 975 s
  figures: wire_length_um=4.3592e+06
  SIGNOFF PARTIAL dcu (not signed off): 2 passed

==============  =====
figure          value
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   4
==============  =====

The other sign-off checks were not run on the changed layout.

Release 1.4 layout, both grades
-------------------------------

The same metal-only trial ran on release 1.4's layout (run ``eco_1_4``) and
was judged at both grades, under ``signoff/eco.toml`` and the grade's own
``signoff/eco_150.toml``, which name the same base and change. The patch is
one ``sg13g2_a21o_1`` on ``spare_11_a21o_1_0``, 131 um from its sink, with
four nets rerouted and no cell added, removed, moved or resized, and ``make
eco-equiv`` proved it (EQUIVALENT, 4.3 minutes). ``runs/release_1_4.rst``
(ECO trial on the release layout) gives both sign-off verdicts.
