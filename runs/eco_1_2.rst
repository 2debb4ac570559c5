Release 1.2 change in metal
===========================

Release 1.2 splits the predictor overrun flag by axis (STATUS bit 2 becomes
PRED_OVERRUN_X, the new bit 6 is PRED_OVERRUN_Y, with IRQ_MASK bit 6) and
sets ID to 0x44435532. The RTL change is carried onto the layout of release
1.1 as a metal-only ECO on its spare cells. ``make eco`` (``mk/eco.mk``)
rebuilds the base from commit ``f92aee0`` (``mk/base.mk``), synthesizes the
RTL of the checkout, and patches the base's routed database.

The figures below come from the development build ``dev_eco1`` of commit
``d4375dc``, whose base was the layout of run ``release_f92aee0`` (final DEF
sha256 ``e573cdc7...``, the digest that ``mk/base.mk`` checks). The release
run rebuilds the same base and the same patch (``runs/release_1_2.rst``).

Patch
-----

The new synthesis differs from the base's final netlist at eight register
inputs, three of them on the new flag's register, which the base lacks::

  changed    8 sinks
    u_core.u_reg_file.irq$_DFF_PN0_/D                                4571 patterns differ
    u_core.u_reg_file.read_data[0]$_DFFE_PN0P_/D                      651 patterns differ
    u_core.u_reg_file.read_data[1]$_DFFE_PN0P_/D                      651 patterns differ
    u_core.u_reg_file.read_data[6]$_DFFE_PN0P_/D                       22 patterns differ
    u_core.u_reg_file.sticky[2]$_DFF_PN0_/D                         20060 patterns differ
    u_core.u_reg_file.sticky[6]$_DFF_PN0_/CLK                      125853 patterns differ
    u_core.u_reg_file.sticky[6]$_DFF_PN0_/D                        169306 patterns differ
    u_core.u_reg_file.sticky[6]$_DFF_PN0_/RESET_B                  124865 patterns differ

Four sinks take one gate on their old input, because the new input is the
old one ORed with, or masked by, a net that the base already has (the ID
address decode ``_038102_`` for the two ID bits, the Y overrun term
``_041071_`` for bit 2, and IRQ_MASK bit 6 with the new flag for irq)::

  one gate   irq/D = _042428_ | irq_mask[6] & sticky[6]
  one gate   read_data[0]/D = _037898_ & ! _038102_
  one gate   read_data[1]/D = _037931_ | _038102_
  one gate   sticky[2]/D = _041072_ & ! _041071_
  spare type 1 sg13g2_nand3_1 as sg13g2_nand2_1 + sg13g2_nand2b_1
  spare type 1 sg13g2_or2_1 as sg13g2_nor2_1 + sg13g2_inv_1
  patch      18 cells, 2 sg13g2_a21o_1, 2 sg13g2_a21oi_1, 2 sg13g2_a22oi_1, 3 sg13g2_inv_1,
             2 sg13g2_nand2_1, 1 sg13g2_nand2b_1, 2 sg13g2_nor2_1, 2 sg13g2_nor2b_1, 2 sg13g2_o21ai_1
  dead       5 cells: _079837_ _079844_ _079847_ _079850_ _079851_
  check      pass: 30244 sinks equal over 524288 fresh patterns

The read of STATUS bit 6 (``eco_4`` to ``eco_14``) and the new flag's next
state (``eco_15`` to ``eco_17``) are copied from the new netlist, and the
inverted flag (``eco_8``) serves both. Two gates of types that the islands lack
were rebuilt from spare types. Without the one-gate fixes the same change
took 37 cells, more a21oi gates than the islands within 500 um hold. The
mapped patch, with the clock, reset and scan hook-up below, passed the same
check again before the database was touched.

Spares used
-----------

Distance is from the spare to the centre of the pins that its nets join in
the base (Manhattan, um).

===============  ================  ======================  ========  ====================================
patch cell       type              spare                   distance  output drives
===============  ================  ======================  ========  ====================================
eco_0            sg13g2_a21o_1     spare_24_a21o_1_0       245.3     irq D
eco_1            sg13g2_nor2b_1    spare_22_nor2b_1_0      136.3     read_data[0] D
eco_2            sg13g2_a21o_1     spare_22_a21o_1_0       129.4     read_data[1] D
eco_3            sg13g2_nor2b_1    spare_19_nor2b_1_0      237.5     sticky[2] D
eco_4 - eco_14   eleven gates      islands 15, 18 and 22   10 - 204  read_data[6] D
eco_15 - eco_17  a21oi, nor2, inv  island 18               10 - 164  sticky[6] D
sticky[6]        sg13g2_sdfrbpq_1  spare_22_sdfrbpq_1_1    122.3     STATUS bit 6
eco_scan_0       sg13g2_buf_2      spare_22_buf_2_0        30.3      scan link to cycle[2] SCD
===============  ================  ======================  ========  ====================================

Twenty spares in five islands (12 in island 22, 4 in 18, 2 in 15, 1 each in
19 and 24). ``doc/eco.png`` draws them with the changed nets. The five dead
gates stay in place with their outputs open.

The new flop's hook-up, each net the nearest of its kind with room under
the fanout limit of 8:

==============  ==========================  ==============  ========
pin             net                         loads before    distance
==============  ==========================  ==============  ========
CLK             clknet_leaf_659__000594_    4 flops         28.8 um
RESET_B         net19762 (core reset)       3 flops         8.3 um
SCE             net16104 (scan_en)          7 flops         18.4 um
SCD             u_core.u_pred_y.cycle[1]    chain link      26.1 um
Q to chain      eco_scan_0 to cycle[2] SCD  new net
==============  ==========================  ==============  ========

The flop joins scan chain 3 between ``u_core.u_pred_y.cycle[1]`` and
``cycle[2]``, which hang on the same leaf net, so chain 3 now holds 2,297
flops and the others 2,296.

Routing
-------

The stage rerouted 65 nets (the patch nets, the base nets that gained or
lost a pin and the islands' tie nets) on Metal1 to Metal5, with no router
violation and no antenna fault. The DEF differs from the base in 74 nets,
the router having moved a few neighbours. The base's Activ and GatPoly fill
was kept, and the fill of Metal1 to Metal5 was made again::

  eco cells: 0 added, 0 removed, 0 moved or resized
  eco_layers: 74 nets and 0 supply nets differ, components equal
  eco_layers: changed Metal1 Metal2 Metal3 Metal4 Metal5, fill kept on Activ GatPoly

Timing
------

Slack at each changed register pin and at the new flop, from the stage's own
extraction (slow corner for setup, fast for hold), before and after the
change. The spare flop's clock is tied before the change, so it has no slack
then.

===============================  =================  =================
pin                              setup, ns          hold, ns
===============================  =================  =================
irq D                            4.136 to 3.512     0.352 to 0.372
read_data[0] D                   1.990 to 1.343     0.269 to 0.497
read_data[1] D                   2.018 to 1.364     0.307 to 0.477
read_data[6] D                   2.167 to 1.260     0.280 to 0.419
sticky[2] D                      2.567 to 1.079     0.241 to 0.416
pred_y.cycle[2] SCD (chain)      6.453 to 6.033     0.190 to 0.330
new flop D                       none to 1.830      none to 0.397
new flop SCD                     none to 6.441      none to 0.194
worst of the chip                0.661 to 0.661     0.067 to 0.067
===============================  =================  =================

On sign-off's parasitics (``scripts/pin_slack.tcl``, one corner a session,
the project's SDC without sign-off's derates) the same pins read as below,
before on run ``release_f92aee0`` and after on ``dev_eco1``. The extraction
gives the new nets more delay than the stage's own did:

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

sticky[2] lost most (1.6 ns): its gate sits in island 19, 237 um from the
register's inputs. The buffer on the new scan link keeps 0.330 ns of hold at
``cycle[2]``.

The clock script on sign-off's parasitics of ``dev_eco1`` finds the new flop
inside the spread of the clk_core sinks at both corners, so skew and
insertion are those of the base:

======  ======================  ======================  ======  =========
corner  new flop, late / early  all sinks, latest late  skew    insertion
                                / earliest early
======  ======================  ======================  ======  =========
slow    2.446 / 2.187 ns        2.651 / 2.090 ns        0.458   2.651
fast    1.038 / 0.930 ns        1.168 / 0.910 ns        0.214   1.168
======  ======================  ======================  ======  =========

Spares left
-----------

=================  =====  ====  ====
type               base   used  left
=================  =====  ====  ====
sg13g2_sdfrbpq_1   60     1     59
sg13g2_slgcp_1     30     0     30
sg13g2_a22oi_1     60     2     58
sg13g2_inv_1       60     3     57
sg13g2_nand2_1     60     2     58
sg13g2_o21ai_1     30     2     28
sg13g2_a21oi_1     30     2     28
sg13g2_nor2_1      30     2     28
sg13g2_buf_2       30     1     29
sg13g2_xnor2_1     30     0     30
sg13g2_nor2b_1     30     2     28
sg13g2_nand2b_1    30     1     29
sg13g2_a21o_1      30     2     28
=================  =====  ====  ====

The 210 tie cells all stay. 700 of the 720 spare cells are left.

Checks
------

* ``make eco-equiv`` proved the changed final netlist equal to the changed
  RTL with scan_en and test_mode at 0, in 1,183 s (the final netlist of
  release 1.1 took about 20 s; the search must pair the spare flop with the
  new register, which it found without a hint).
* The scan trace on the changed final netlist found 9,185 chained flops and
  the one spare in use on chain 3, and the scan shift simulation passed on
  all four chains (``SCAN PASS``, chain 3 with 2,297 flops and 4,610 bits
  checked).
* The trace was seen to fail on two edits of that netlist: the used spare's
  clock put back on its island's tie net (an unused spare on a chain), and
  ``cycle[2]`` SCD taken back to ``cycle[1]`` (a used spare on no chain).
* ``mk/base.mk`` stopped in a clone made with ``--depth 1``, and stopped when
  given a wrong digest.
* The gate networks were seen to fail on a recipe without sg13g2_nand2b_1 and
  on a wrong network for sg13g2_nand3_1, each with no spare and no network.
* ``signoff run signoff/eco.toml --only lock,logic,layout,decks,timing,record``
  of ``dev_eco1`` passed 23 checks, frozen (7 of 7), equiv, rtl, routing,
  DRC, LVS, slack and clocks among them. Power and IR failed there, because
  their workload is the bench of ``d4375dc``, which still expected the old ID.
  A second run with the new bench passed design, bench (17 of 17) and gatesim
  (24 of 24) on the changed netlist. The full sign-off is the release run's
  (``runs/release_1_2.rst``).
