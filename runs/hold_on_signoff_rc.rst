Clock gate copies and hold on sign-off's extraction
===================================================

Release 1.2 has one clock gate per lane, per predictor and for the lane
settings, each driving 720 to 1,432 registers that span up to 1.2 mm each way.
Its hold margins (0.15 ns on flop inputs, 0.22 ns on SRAM inputs) covered the
difference between the global route estimate and sign-off's extraction, at a
cost of 2,175 hold cells. Both findings of the release 1.1 review were taken
up in the flow of this commit series. The layout was built on all layers from
the RTL of release 1.2 and judged with sign-off's parasitics, slack and clocks
groups.

Runs
----

======  ===========  =======================================  ========================
run     commit       build folder                             sign-off folder
======  ===========  =======================================  ========================
route1  ``eb6fd86``  ``build/run1``, a copy of ``build/dcu``  ``build/signoff/route``
route2  ``25ef1ef``  ``build/run2``, a copy of ``build/dcu``  ``build/signoff/route2``
route3  trial        ``build/dcu``, up to post_route          none
======  ===========  =======================================  ========================

Run route1 ran before ``97dbf20``, which only mends a printed figure of the
post_route stage (its round line took the worst slack of the first path group
alone). The figures before are those of run ``release_ea08940`` (release
1.2).

Clock gate copies
-----------------

The clock tree stage now copies every clock gate (``sg13g2_slgcp_1``, spare
gates left out) whose sinks span more than 450 um. The sinks are grouped by
k-means on their places, seeded on a 450 um grid, and groups under 32 sinks
join their nearest neighbour. The original gate keeps the largest group, and
each other group gets a copy with the same master and the same CLK, GATE and
SCE nets, driving that group's sinks on a net of its own. Every gate is
placed at the centre of its group, legalized and fixed before the tree is
built. Seven gates became 41: six for lanes 0 and 1, five for lane 2, four
for lane 3, six for the lane settings, six for the X predictor and eight for
the Y predictor.

The clock script now lists every gate and copy with its registers, the
distance from the gate to their centre (x plus y), and at its corner the
arrival at the gate's clock pin and the range of arrivals at its registers.
Run route2 on sign-off's SPEF files, arrivals in ns with the derates (late at
the clock pin, early to late at the registers), distance in um:

=========================================================  =====  =====  ===========  ===========  ===========  ===========
gate or copy                                               flops     um  pin slow     flops slow   pin fast     flops fast 
=========================================================  =====  =====  ===========  ===========  ===========  ===========
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell``              182    5.5  1.740        2.213-2.497  0.770        0.966-1.088
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region1``      170    6.6  1.736        2.200-2.475  0.808        1.000-1.123
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region2``      132    4.5  1.754        2.241-2.533  0.782        0.985-1.111
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region3``      120    5.2  1.556        2.263-2.586  0.716        1.002-1.135
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region4``       95    6.2  1.740        2.236-2.542  0.812        1.011-1.144
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region5``       40    7.4  1.798        2.227-2.522  0.813        0.989-1.116
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell``              184    4.6  1.734        2.241-2.536  0.807        1.010-1.141
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region1``      164    2.8  1.737        2.212-2.554  0.769        0.964-1.107
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region2``      153    3.2  1.447        2.189-2.511  0.644        0.958-1.086
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region3``       86    2.9  1.729        2.197-2.548  0.803        0.991-1.139
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region4``       76   10.3  1.565        2.269-2.567  0.719        0.997-1.141
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region5``       76    9.5  1.860        2.264-2.539  0.837        1.005-1.126
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell``              214    6.5  1.718        2.228-2.581  0.800        1.004-1.157
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region1``      207    7.7  1.720        2.165-2.442  0.764        0.952-1.072
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region2``      109    6.8  1.738        2.241-2.548  0.769        0.974-1.100
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region3``      107    3.3  1.730        2.226-2.517  0.804        1.002-1.131
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region4``      102    3.1  1.733        2.262-2.554  0.789        1.001-1.128
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell``              293    3.0  1.732        2.186-2.504  0.764        0.953-1.089
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region1``      154    3.9  1.622        2.291-2.673  0.745        1.000-1.159
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region2``      150    7.6  1.712        2.220-2.505  0.795        1.001-1.127
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region3``      124    0.6  1.713        2.226-2.511  0.796        1.001-1.128
``u_corr.u_settings.u_clock_gate.u_cell``                    353    8.1  1.524        2.249-2.567  0.686        0.978-1.113
``u_corr.u_settings.u_clock_gate.u_cell_region1``            247    4.7  1.669        2.235-2.549  0.745        0.983-1.114
``u_corr.u_settings.u_clock_gate.u_cell_region2``            246    7.4  1.541        2.207-2.590  0.694        0.966-1.120
``u_corr.u_settings.u_clock_gate.u_cell_region3``            207    6.0  1.680        2.203-2.568  0.741        0.956-1.104
``u_corr.u_settings.u_clock_gate.u_cell_region4``            192    3.0  1.720        2.179-2.457  0.765        0.957-1.077
``u_corr.u_settings.u_clock_gate.u_cell_region5``            187    3.3  1.708        2.259-2.577  0.753        0.971-1.110
``u_pred_x.u_clock_gate.u_cell``                             205    4.1  1.705        2.123-2.483  0.765        0.942-1.093
``u_pred_x.u_clock_gate.u_cell_region1``                     139    2.4  1.706        2.154-2.494  0.765        0.952-1.096
``u_pred_x.u_clock_gate.u_cell_region2``                     125    5.3  1.604        2.194-2.526  0.732        0.977-1.126
``u_pred_x.u_clock_gate.u_cell_region3``                     123    5.7  1.710        2.225-2.601  0.774        0.976-1.136
``u_pred_x.u_clock_gate.u_cell_region4``                      89    3.8  1.702        2.188-2.458  0.762        0.963-1.079
``u_pred_x.u_clock_gate.u_cell_region5``                      81    3.4  1.716        2.227-2.512  0.779        0.987-1.109
``u_pred_y.u_clock_gate.u_cell``                             184    6.0  1.705        2.158-2.467  0.764        0.953-1.086
``u_pred_y.u_clock_gate.u_cell_region1``                     101   74.2  1.608        2.162-2.500  0.736        0.971-1.115
``u_pred_y.u_clock_gate.u_cell_region2``                      96   68.5  1.589        2.175-2.531  0.718        0.967-1.114
``u_pred_y.u_clock_gate.u_cell_region3``                      95    3.0  1.714        2.241-2.546  0.777        0.989-1.119
``u_pred_y.u_clock_gate.u_cell_region4``                      88    4.6  1.699        2.173-2.443  0.760        0.954-1.071
``u_pred_y.u_clock_gate.u_cell_region5``                      78    5.4  1.854        2.261-2.591  0.829        1.000-1.139
``u_pred_y.u_clock_gate.u_cell_region6``                      76    6.6  1.728        2.199-2.549  0.788        0.982-1.129
``u_pred_y.u_clock_gate.u_cell_region7``                      44    4.4  1.713        2.182-2.502  0.776        0.968-1.103
=========================================================  =====  =====  ===========  ===========  ===========  ===========

The copies stand within 11 um of the centre of their registers, except two
copies of the Y predictor's gate (74 and 69 um), which legalization pushed
aside in a full region. The registers behind one gate or copy now spread
over 0.27 to 0.38 ns of arrivals at the slow corner. Behind the single gates
of more than 700 registers they spread over 0.33 to 0.44 ns on a layout of a
later RTL built with the flow before this change. That layout is outside
this record and the comparison is not like for like.

Hold on sign-off's extraction
-----------------------------

The router's own extraction, run with the kit's rules on the layout of an
earlier sign-off run, read its worst fast hold 12 ps under sign-off's (0.0755
against 0.0875 ns). The new extraction sessions therefore run OpenROAD on the DEF,
one corner a session, with the kit's OpenRCX rules, sign-off's cut
resistances and the capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast. On that layout and on run route1, the SPEF files equal sign-off's
apart from the header's date. On run route2 the final view and sign-off read
the same hold at every endpoint (below).

The clock tree and global route stages repair hold to 0.04 ns (0.06 ns on
SRAM inputs) in run route2 and to 0.05 and 0.10 ns in run route1. Setup
repair at global route keeps its 0.5 ns margin and ``-skip_size_down``.
After detailed routing the new post_route stage extracts both corners,
recovers power (``repair_timing -recover_power 100 -setup_margin 0.5``) in
its first round, repairs hold to 0.02 ns (0.03 ns on SRAM inputs) on the
extracted parasitics, puts a delay cell on every endpoint that the repair
leaves, places the new cells and routes incrementally. It then extracts and
times again, for at most four rounds, and fails if hold is still missed. Both
runs were clean after one round::

  round 0: 0 hold misses, worst hold 0.0648 ns fast, 0.0648 ns shift, worst setup 0.1116 ns slow
  round 1: 0 hold misses, worst hold 0.0946 ns fast, 0.0946 ns shift, worst setup 0.4873 ns slow

(run route2). Power recovery resized 2,076 cells (1,952 down, 124 up) and
hold repair added 18 cells. The design area went from 1,869,936 um2 at
global route to 1,860,823 um2 after the routed repair. Note that recovery
with the setup margin also sized cells up. The worst setup slack of the
routed layout read 0.112 ns before the round and 0.487 ns after it. The final stage times on its own extraction of each
corner, which gives sign-off's worst hold and setup.

Transmit spread
~~~~~~~~~~~~~~~

Run route1 failed the transmit spread at the slow corner (0.932 ns).
Placement had put an inverter pair between each transmit flop and its pad.
Repair sized the pad's inverter to ``inv_4`` or ``inv_8`` lane by lane (0.811
ns on the routed layout, with tx_clk the latest edge), and power recovery
took every one down to ``inv_1``, which slowed each lane's rise into its pad
by about 0.13 ns. In run route2 each of those inverters is ``inv_8`` and
every cell from flop to pad is kept from repair, and tx_clk's delay cell is
``dlygate4sd2_1`` in place of ``dlygate4sd3_1``, so that its edge stays
inside the data window. The spread came to 0.762 ns.

Results
-------

Sign-off's figures come from ``--only parasitics,slack,clocks``, the clock
figures from the clock script on sign-off's SPEF files, one corner a session.

================================  ==========  ================  ================  ===============
figure                            target      release_ea08940   route1            route2
================================  ==========  ================  ================  ===============
setup slack, sign-off             0 ns        +0.467            +0.477            +0.489
hold slack, sign-off              0 ns        +0.087            +0.095            +0.095
clk_core skew, slow / fast        0.40 ns     0.458 / 0.214     0.422 / 0.188     0.442 / 0.178
clk_core insertion, slow / fast   3.5 ns      2.651 / 1.168     2.585 / 1.119     2.673 / 1.159
rx_clk insertion, slow / fast     3.5 ns      1.675 / 0.700     1.686 / 0.689     1.677 / 0.686
receive spread, slow / fast       0.6 ns      0.349 / 0.139     0.358 / 0.141     0.358 / 0.142
transmit spread, slow / fast      0.788 ns    0.788 / 0.550     0.932 / 0.602     0.762 / 0.538
hold cells                        1,000       2,175             1,131             882
cell area, um2                    1,063,000   1,107,007         1,100,887         1,097,549
================================  ==========  ================  ================  ===============

Cell area is the final stage's design area less the macros' 763,274 um2.
The transmit limit is release 1.2's figure, which must not grow.

Hold cells by class (``make hold-cells``), final databases:

================  ===============  ===============  ===============
class             release_f92aee0  route1           route2
================  ===============  ===============  ===============
scan link         1,078            210              152
SRAM input        448              689              623
other             458              172              85
several classes   191              60               22
all               2,175            1,131            882
area, um2         22,402           12,763           9,705
================  ===============  ===============  ===============

Release 1.2 keeps release 1.1's cells, so its column is that of
release_f92aee0 (``runs/review_1_1.rst``). Of route2's 882 cells, 6 came
from placement, 383 from the clock tree stage, 475 from global route and 18
from the routed repair. The SRAM inputs keep most of them, because the tree
and global route stages still pad them to 0.06 ns on estimated wires.

Hold comparison
~~~~~~~~~~~~~~~

``make hold-compare`` on run route2, with its sign-off folder in place of
sign-off's, reproduced every stage's worst hold within 2 ps::

  worst hold grt func       report  0.0900 ns, this view  0.0902 ns  PASS
  worst hold final func     report  0.0950 ns, this view  0.0946 ns  PASS
  worst hold sign-off func  report  0.0947 ns, this view  0.0946 ns  PASS
  worst hold sign-off shift report  0.0947 ns, this view  0.0946 ns  PASS

The final view and sign-off now read the same hold at every endpoint (worst
and 5th percentile of c-b both 0.0000 ns over 30,384 endpoints). Between the
global route view and sign-off the worst differences were -0.086 ns on scan
links, -0.147 ns on SRAM inputs and -0.126 ns on other inputs, which the
routed repair now takes up. Sign-off's worst hold is on a scan link
(``u_core.u_corr.u_settings.group_offsets[529]$_DFF_PN0_/SCD``, 0.095 ns).

Not met or not checked
----------------------

* clk_core skew at the slow corner is 0.442 ns in run route2 (0.422 ns in
  route1), over the 0.40 ns target though under release 1.2's 0.458 ns. The
  worst pair parts near the root (0.107 ns of common-path credit), and each
  copy's subtree still spans 0.25 to 0.38 ns with the 5% derates. The tree
  builder's skew bound of 0.3 ns did not help against 0.4 ns in route1.
  Run route3, a trial from ``25ef1ef`` with 350 um regions (49 gates and
  copies) and the bound back at 0.4 ns, was taken to the post_route stage
  and measured on that stage's extraction: skew 0.424 / 0.198 ns, insertion
  2.650 / 1.177 ns, rx_clk insertion 1.726 / 0.725 ns, transmit spread
  0.773 / 0.543 ns, 1,301 hold cells and clk_core setup +0.502 ns. It
  missed the skew target as well, with more hold cells, and was not kept.
* Cell area is 1,097,549 um2, 9,458 um2 under release 1.2 but above the
  1,063,000 um2 target. The repair table of the power recovery gives -0.5%
  of area; the rest must come from other changes. A smaller setup margin
  for the recovery on sign-off's extraction was not tried.
* Sizing down is used only on the extracted routed layout, never at global
  route.
* The copies of the clock gates were not run through the equivalence tool
  (``make equiv-final``), nor the scan shift and four-state netlist checks.
* No DRC, LVS, antenna or full sign-off ran on these layouts. The routed
  repair reports no router violation and no antenna violation in either run.
* No layout was built with the later RTL's 66 gates. The code copies any
  gate whose sinks span more than 450 um, so the small per-group gates of
  that RTL would be left as they are.
