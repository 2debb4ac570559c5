Release 1.1 review findings
===========================

Release 1.1 (commit ``f92aee0``) added the spare cell islands and raised the
hold margins to 0.15 ns on flop inputs and 0.22 ns on SRAM inputs. Its review
left three findings open: the hold comparison stopped on the new layout,
clk_core skew at the slow corner grew by 80 ps, and the flow put in almost
three times as many hold cells. Each was looked into on the layouts of the two
releases, without changing either layout or the flow:

* the release_f92aee0 layout, with the sign-off outputs of that run;
* the release_efd44d4 layout (release 1.0), with the sign-off outputs of that
  run.

Both were read in place. Every run below wrote only to a scratch folder.

Hold comparison on the global route stage
-----------------------------------------

``make hold-compare`` stopped on the release_f92aee0 layout because its
global route view (view a) read the worst fast hold 3.9 ps below the stage's
own report:

::

  worst hold grt func       report  0.1500 ns, this view  0.1461 ns  FAIL
  FAIL: the grt view does not reproduce the stage's worst hold slack

Cause
~~~~~

The view loaded the same corners, both SDCs with ``SCAN_EN_FREE=1``,
propagated clocks and shift scenes as ``flow/grt.tcl``, and the stage runs no
repair after its reports. The SRAM hold uncertainty of the repair is taken off
again before the reports, so both time with the SDC's 0.05 ns. Adding to the
view what the stage does besides (routing layers and their adjustments, the
dont-use list, the derate reset of the clock tree table, an incremental global
route, detailed placement, the antenna steps) left it at 0.1461 ns.

The difference lies in the global route estimate itself. The stage ran
again on its own inputs in a scratch folder. It wrote a DEF and database byte
for byte equal to the layout's, and the same ``slack.rpt``. The script then wrote the
estimate of that session and of a new session on the saved database as SPEF
files:

* the routing guides of the two sessions are byte for byte equal, and the
  resistance of every net agrees within 0.002 ohm;
* the new session reads another capacitance on 31,128 of 65,139 nets, more
  on 20,364 and less on 10,764, by up to 16.5 fF on one net and 1.8 pF more
  in all;
* a new session on a database written right after the stage's first global
  route reads the same capacitance as the stage on all 63,889 nets. The two
  part only after the hold repair and its incremental routing.

So the estimate at the end of the stage's repair session cannot be made again
from the saved layout. On the worst endpoint of the new session the launch
clock came 2.1 ps earlier and the capture clock 2.1 ps later:

=================================================================  =======  ===========
``u_core.u_corr.u_settings.staged_group[25][29]$_DFFE_PN0P_/SCD``  stage    new session
=================================================================  =======  ===========
launch clock at the flop, ns                                       1.0200   1.0179
data arrival, ns                                                   1.2951   1.2927
capture clock at the flop, ns                                      1.2335   1.2356
hold slack, ns                                                     0.1506   0.1461
=================================================================  =======  ===========

Over all endpoints of the release_f92aee0 layout in function mode, the new
session read hold from 11.8 ps lower to 29.4 ps higher than the stage, and
setup from 83 ps lower to 35 ps higher. The tolerance therefore stays at
2 ps. A view that is that far off at single endpoints does not measure what
the repair saw, and a wider tolerance would hide it. The release_efd44d4
layout, with 764 hold cells, showed the same drift on a smaller scale. Its
view read 0.9 ps off the report, more than the report's three decimals
explain.

Fix
~~~

The global route view now runs the stage again, from the clock tree stage's
database, in its own folder under the hold folder, and times the design where
the stage wrote its reports. It first checks every file listed in the stage's
``inputs.sha256`` (the clock tree database, both SDCs, ``flow/settings.tcl``,
``flow/grt.tcl`` and ``flow/timing.tcl``) against its recorded hash, and
afterwards that the replay wrote the stage's DEF again. The final and sign-off
views are unchanged. The run takes about a minute more.

Results
~~~~~~~

``make hold-compare`` with ``HOLD_BUILD`` set to a folder of links to the
release_f92aee0 layout and its sign-off outputs passed in about 70 s::

  worst hold grt func       report  0.1500 ns, this view  0.1496 ns  PASS
  worst hold final func     report  0.0670 ns, this view  0.0670 ns  PASS
  worst hold sign-off func  report  0.0870 ns, this view  0.0872 ns  PASS
  worst hold sign-off shift report  0.0870 ns, this view  0.0872 ns  PASS

The release_efd44d4 layout was built by older flow scripts, which today's
checkout does not hold, so the target fails on it (below). The three
views of the fixed script ran from a copy of ``flow/`` and ``constraints/`` at
``efd44d4``, whose files match that layout's recorded hashes, with the same
variables as the target. Views a, b and c gave 0.0814, 0.0753 and 0.0785 ns
against reports of 0.0810, 0.0750 and 0.0785 ns.

Endpoints under 0.3 ns at sign-off, function mode, in ns (shift mode gives the
same worst differences):

==========  ===============  =========  =========  =========  ==========  =========  =======
layout      class            endpoints  worst c-a  5 % c-a    median c-a  worst c-b  worst c
==========  ===============  =========  =========  =========  ==========  =========  =======
efd44d4     scan link        8,688      -0.1274    -0.0205    -0.0035     -0.0575    0.0785
efd44d4     SRAM input       343        -0.1983    -0.1194    -0.0154     -0.0774    0.0797
efd44d4     other            5,980      -0.1195    -0.0183    -0.0057     -0.0358    0.0921
f92aee0     scan link        8,680      -0.1523    -0.0259    -0.0030     -0.0718    0.0963
f92aee0     SRAM input       262        -0.2712    -0.1809    -0.0269     -0.0575    0.0872
f92aee0     other            5,923      -0.1449    -0.0346    -0.0061     -0.0528    0.1023
==========  ===============  =========  =========  =========  ==========  =========  =======

The worst SRAM input of the release_f92aee0 layout is grid bank oo's
``A_DIN[1]`` (0.5359 ns in view a, 0.2647 ns at sign-off), and its worst scan
link ``u_core.u_pred_y.writeback[18]$_DFF_PN0_/SCD`` (0.4242 to 0.2719 ns), as
in release 1.0.

On the release_efd44d4 layout the replayed view moves the worst differences
by under 1 ps against ``runs/hold_margin.rst``, so the margins derived there
stand. On the release_f92aee0 layout the worst differences grew, and with the
plan's guard of 0.02 ns the margins no longer cover them:

================  ====  ================  ================  =====  =============  =======
margin, ns        now   worst c-a 1.0     worst c-a 1.1     guard  needed on 1.1  covered
================  ====  ================  ================  =====  =============  =======
hold_margin       0.15  -0.128            -0.152            0.02   0.18           no
sram_hold_margin  0.22  -0.198            -0.271            0.02   0.30           no
================  ====  ================  ================  =====  =============  =======

Sign-off still passes at +0.087 ns, because the largest differences sit on
endpoints that the global route stage put far above the margin (0.42 ns for
the worst scan link, 0.54 ns for the worst SRAM input). Of the endpoints that
view a put within 0.05 ns above their margin, sign-off read the worst scan
link 0.059 ns lower, the worst other input 0.059 ns lower and the worst SRAM
input 0.158 ns lower (grid bank oo's ``A_DIN[37]``, 0.2698 to 0.1115 ns). The
worst hold of the release, grid banks eo and oo at ``A_DIN[9]``, went from
0.30 ns in view a to 0.087 ns at sign-off.

With ``HOLD_MARGIN=0.18`` and ``SRAM_HOLD_MARGIN=0.30`` the same run counts
1,524 scan link and 1,005 other endpoints between 0.15 and 0.18 ns in view a,
and 239 SRAM input endpoints between 0.22 and 0.30 ns. None has under 1 ns of
setup slack at the slow corner. The margins were not changed, because that
changes the base layers.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each stopped ``make hold-compare`` on a scratch folder (the script exits 1,
make 2):

======================================================  =====================================================
bad input                                               message
======================================================  =====================================================
the release_efd44d4 layout with today's scripts         ``FAIL: flow/settings.tcl differs from the
                                                        flow/settings.tcl that the grt stage ran on (hash in
                                                        .../grt/inputs.sha256)``
the route stage's database as the global route one      ``FAIL: .../inputs.sha256 names no flow/grt.tcl:
                                                        .../dcu.odb is not the grt stage's database``
stage slack report edited to 0.120 ns fast hold         ``worst hold grt func report 0.1200 ns, this view
                                                        0.1496 ns FAIL``
stage DEF replaced by the route stage's DEF             ``FAIL: the replay did not write the stage's DEF
                                                        again: ...``
``FLOW_SDC=constraints/shift.sdc``                      ``FAIL: SDC and SHIFT_SDC must be the stage's
                                                        constraints/func.sdc and constraints/shift.sdc``
======================================================  =====================================================

The script before the fix still fails on the release_f92aee0 layout with the
3.9 ps shown above.

clk_core skew at the slow corner
--------------------------------

The clock script on sign-off's slow parasitics read clk_core skew as 0.378 ns
on the release_efd44d4 layout and 0.458 ns on the release_f92aee0 layout. The
late end moved from an SRAM clock pin at 2.550 ns to a lane 1 register at
2.651 ns, and the early end from 2.068 to 2.090 ns. That register,
``u_core.u_corr.g_lane[1].u_lane.field_group[1]$_DFFE_PN0P_``, had 2.507 ns
in release 1.0, so it is 0.144 ns later.

Cause
~~~~~

``scripts/clock_sink_path.tcl`` lists the clock path of that register on
both final layouts, with sign-off's slow SPEF:

=======================================  ========================  ========================
part of the path                         release_efd44d4 layout    release_f92aee0 layout
=======================================  ========================  ========================
pad to lane 1 clock gate, late ns        1.168                     1.208
buffers, routed wire on the path nets    5, 4,215 um               5, 4,224 um
last buffer before the gate              3 loads, 642 um           6 loads, 1,617 um
clock gate CLK to GCLK, ns               0.238                     0.277
gate's own tree to the register, ns      1.101                     1.166
buffers, routed wire on the path nets    6, 2,094 um               5, 3,805 um
leaf buffer                              buf_4, 3 loads, 19 um     buf_4, 3 loads, 52 um
leaf buffer step, ns                     0.212                     0.231
register place, um                       1327.2, 1220.9            1325.3, 1220.9
clock gate place, um                     878.4, 1179.4             1288.3, 1179.4
late arrival at the register, ns         2.507                     2.651
=======================================  ========================  ========================

The register and its leaf cluster barely moved, but the lane's clock gate
did. Placement put it at (1559.5, 1462.9) um in both releases, and the clock
tree stage moved it to (878.4, 1179.4) um in release 1.0 and 410 um further
east in release 1.1. Lane 1's 739 registers
span 621 to 1,860 um in x and 567 to 1,731 um in y, so its tree is large
wherever the gate stands. From the new place the tree reaches this register
with one level fewer but 1,720 um more wire. Its branch runs from the gate
360 um west to a ``buf_4`` (0.247 ns step) and 317 um back east, and then a
``buf_8`` drives 1,160 um of wire to the leaf. The slower edge into the gate adds
0.039 ns in the gate itself.

To find what moved the gate, the clock tree stage ran again in a scratch
folder, from a copy of ``flow/cts.tcl`` that only prints the gate's place and
the register's arrival (placement estimate, slow corner):

===============================================================  ================  ============
input of the clock tree stage                                    lane 1 gate, um   register, ns
===============================================================  ================  ============
the spare stage's database, as in release 1.1                    1288.3, 1179.4    2.5202
the placement database, as in release 1.0, with 1.1's settings   878.4, 1179.4     2.4625
the spare stage's database with its 720 spare cells deleted      1288.8, 1179.4    2.5585
===============================================================  ================  ============

The first run wrote the release's clock tree DEF again, byte for byte. The
second reproduced release 1.0's tree: the clock script gives it 0.517 ns skew
and 2.849 ns late arrival on placement estimates, as on release 1.0's clock
tree stage. The new hold margins and hold cells therefore play no part, and
neither do the spare cells themselves. What changed the tree is the
legalization in the spare stage: it moved 832 placed cells (187 of them flops)
by 4.0 um on average and 16.3 um at most to make room for the islands. The
tree builder's choice of the gate's place follows from such small moves. No
island sits on the path, although island 06 is 11 um from the last buffer
before the gate.

Fix for an all-layer release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Put the spare islands in before global placement, as fixed cells that the
  placer works round, with the spare stage's lattice and checks. The clock
  tree is then built on the placer's own result, and no cell is moved after
  it.
* Give each lane's registers a gate close to them: place the lane clock gate
  at the centre of its registers and fix it before the tree is built, or let
  the tree builder copy the lane clock gates by region (an option of the
  router's own, which goes in the tool hooks) and prove the copies
  equivalent. A lane spans 1.2 mm in each direction, so one gate is far from
  most of its registers wherever it stands.
* Judge the result with the clock script on sign-off's parasitics. The clock
  tree stage's estimate ranks the two releases the wrong way round (0.517 ns
  for release 1.0 and 0.480 ns for release 1.1), so it cannot stand in.

None of this was tried.

Hold cells by class
-------------------

``scripts/hold_cells.tcl`` follows the loads of every cell that the hold
repair named (``hold`` and a number, on ``sg13g2_dlygate4sd*`` and
``sg13g2_buf_*``) through logic and other buffers to the registers, latches,
macros and ports they reach, and classes each cell by those endpoints. Area
is the cell's LEF footprint. Final databases:

=====================  =========  =========  =========  =========  =========  =========
class                  cells 1.0  ends 1.0   um2 1.0    cells 1.1  ends 1.1   um2 1.1
=====================  =========  =========  =========  =========  =========  =========
scan link              161        148        1,215.6    1,078      1,032      10,403.8
SRAM input             506        370        6,112.7    448        320        6,156.3
other                  59         25         889.1      458        412        4,087.8
scan link and other    2          4          14.5       171        338        1,493.3
scan link and SRAM     4          5          63.5       16         23         217.7
all three              0          0          0          4          289        43.5
all                    732                   8,295.4    2,175                 22,402.4
=====================  =========  =========  =========  =========  =========  =========

Here 1.0 is the release_efd44d4 layout and 1.1 the release_f92aee0 layout,
and ends counts the distinct endpoints that the cells of a class reach.

Release 1.1's hold cells take 2.0 % of its 1,107,007 um2 of cell area,
against 0.8 % in release 1.0. Of the 1,443 cells more, 917 went to scan links
and 399 to other flop inputs, while the SRAM inputs took 58 fewer. Most of the
growth came at the clock tree stage, where release 1.0 put no hold cell on a
scan link:

============================  ===============  ===============
clock tree stage database     release 1.0      release 1.1
============================  ===============  ===============
scan link                     0                861
SRAM input                    238              305
other                         52               246
several classes               4                111
all                           294              1,523
============================  ===============  ===============

Masters in the final databases, by class:

====================  ============  ============================  ============================
master                area um2      release 1.0: scan/SRAM/other  release 1.1: scan/SRAM/other
====================  ============  ============================  ============================
sg13g2_buf_1          7.26          155 / 213 / 7                 706 / 103 / 357
sg13g2_buf_2          9.07          0 / 5 / 0                     36 / 13 / 11
sg13g2_buf_4          14.52         none                          24 / 2 / 4
sg13g2_dlygate4sd1_1  14.52         4 / 27 / 5                    191 / 29 / 24
sg13g2_dlygate4sd2_1  14.52         0 / 73 / 1                    79 / 41 / 12
sg13g2_dlygate4sd3_1  16.33         2 / 188 / 46                  42 / 260 / 50
====================  ============  ============================  ============================

Cells reaching several classes are left out of the master table. The
repair's logs count 764 inserted cells for release 1.0 and 2,172 for release
1.1 at the clock tree and global route stages, and placement adds three more
in both releases (on the predictors' SRAM inputs). The final release 1.0
database holds 732 of its 767 cells, without the 35 counted within the setup
repair of the global route stage. Release 1.1 keeps all 2,175.
``runs/hold_margin.rst`` foresaw about 1,627 endpoints and 26,600 um2 for the
new margins. The layout has 14,100 um2 more hold cells than release 1.0.

The script failed on a database without hold cells (``FAIL: no hold cells in
.../floorplan/dcu.odb``), on a missing database and without ``OUT``. The clock
path script failed on a missing SPEF, on an unknown pin and on an rx_clk
register (``FAIL: the clock path of u_core.u_rx_link.data_q[0]$_DFF_PN0_/CLK
ends at clkbuf_leaf_5__000597_, not at the clk_core pad``).

Not run or not checked
----------------------

* No sign-off ran, and neither layout nor the flow changed. The hold margins
  that the release_f92aee0 layout asks for (0.18 and 0.30 ns) were not run
  through a layout, and their cost is the count from view a above.
* ``make hold-compare`` was not run on the release_efd44d4 layout with that
  release's scripts: the three views ran from a copy of its scripts, with the
  same variables. The replay depends on the router's version too. A different
  version would fail the DEF check rather than pass.
* Why the estimate of the repair session differs from a new one is inside the
  router. The runs show where the two part, not why.
* Why a few microns of legalization move the lane 1 gate by 410 um is inside
  the tree builder, and neither proposed fix was tried. The fast corner and
  the other lanes' trees were not examined.
* The hold cell classes follow loads through logic, so a cell ahead of a gate
  can reach many endpoints (two reach 268). The classes with several
  endpoint kinds hold those cells.
