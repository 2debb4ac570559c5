Worst paths of release 1.0
==========================

The worst setup and hold path of each mode at the slow and fast corners, from
sign-off's timing reports of run ``release_efd44d4``
(``build/signoff/dcu/timing/MODE/CORNER/{setup,hold}.rpt``). Slacks are in ns.

=====  ======  =====  ======  ==============================================  ============
mode   corner  check  slack   class of path                                   structural
=====  ======  =====  ======  ==============================================  ============
func   slow    setup  0.476   SPI bus read of the lane settings                no
func   slow    hold   0.274   lane settings to a lane's coefficient register   no
func   fast    setup  2.858   transmit flop to its pin, against tx_clk         yes
func   fast    hold   0.079   scan link into a clock-gated lane register       yes
shift  slow    setup  1.468   spi_miso flop to its pin, one-period bound       yes
shift  slow    hold   0.274   same path as func, slow                          no
shift  fast    setup  4.959   same path as shift, slow                         yes
shift  fast    hold   0.079   same path as func, fast                          yes
=====  ======  =====  ======  ==============================================  ============

Function mode, slow corner, setup
---------------------------------

The bus address register of the register file selects one of the lane
settings words in one cycle, through a read mux of over 20 cells on this
path. The margin
follows from that tree's depth and the spread of the settings registers over
the core, and could be bought back by a pipeline stage in the read, which the
SPI timing leaves room for. It is not structural. ::

  Startpoint: u_core.u_reg_file.bus_addr[9]$_DFFE_PN0P_
  Endpoint: u_core.u_corr.u_settings.bus_rdata[17]$_DFF_PN0_
     7   36.0727    0.2422    0.4948    2.9703 ^ u_core.u_reg_file.bus_addr[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    3.5513    0.0673    0.1076    3.0779 v remap15598/Y (sg13g2_inv_1)
     ...
     1    2.8791    0.1080    0.1569    6.1855 v _060484_/Y (sg13g2_nand2_1)
                                        8.5797   data arrival time
                              -0.2222    9.3633   clock uncertainty
                               0.1035    9.4668   clock reconvergence pessimism
                              -0.4113    9.0555   library setup time
                                        0.4758   slack (MET)

Function mode, slow corner, hold
--------------------------------

A register of the lane settings feeds a lane's Horner coefficient register.
At the slow corner every hold path has over 0.27 ns. ::

  Startpoint: u_core.u_corr.u_settings.centre[5]$_DFF_PN0_
  Endpoint: u_core.u_corr.g_lane[1].u_lane.u_horner.coefficient[12]$_DFF_PN0_
                                        2.4749   data arrival time
                               0.0500    2.5532   clock uncertainty
                              -0.1035    2.4498   clock reconvergence pessimism
                              -0.2492    2.2006   library hold time
                                        0.2743   slack (MET)

Function mode, fast corner, setup
---------------------------------

A transmit flop drives its pad, and the path ends at the pin against tx_clk
with the 4.0 ns output budget. The output pad's delay into 10 pF makes up
most of it, so the margin is structural. ::

  Startpoint: u_core.u_tx_link.tx_data[2]$_DFF_NN0_
  Endpoint: tx_data[2] (output port clocked by tx_clk)
                                       11.1785   data arrival time
                              -0.4444   17.8771   clock uncertainty
                               0.1595   18.0366   clock reconvergence pessimism
                                        2.8581   slack (MET)

Function mode, fast corner, hold
--------------------------------

This is the 0.079 ns path of the release. A flop of the shot buffer unit
drives the scan input (SCD) of the next flop in its chain, with nothing but a
wire between them. The capture flop sits behind a lane's clock gate, so its
clock comes 0.144 ns after the launch flop's. The function mode times the
path although scan_en holds the scan input deselected, because the check is
on the flop's own pin. Hold repair stops at its 0.05 ns target, and the
path's margin comes from that target and the difference between the flow's
and sign-off's extraction. It is structural. ::

  Startpoint: u_core.u_corr.u_shot.receive_position[39]$_DFF_PN0_
  Endpoint: u_core.u_corr.g_lane[1].u_lane.result_y[14]$_DFFE_PN0P_
                    0.0234    0.0004    0.9101 ^ u_core.u_corr.u_shot.receive_position[39]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     2    9.5125    0.0321    0.1346    1.0446 v u_core.u_corr.u_shot.receive_position[39]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                    0.0321    0.0006    1.0452 v u_core.u_corr.g_lane[1].u_lane.result_y[14]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
     1   21.8573    0.0649    0.1150    0.6150 ^ u_core.u_corr.g_lane[1].u_lane.u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
                    0.0247    0.0008    1.0541 ^ u_core.u_corr.g_lane[1].u_lane.result_y[14]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                               0.0500    1.1041   clock uncertainty
                              -0.0428    1.0613   clock reconvergence pessimism
                              -0.0945    0.9668   library hold time
                                        0.0785   slack (MET)

Shift mode, setup
-----------------

In shift mode the SPI pins are idle, and a one-period bound (7.4074 ns,
``-ignore_clock_latency``) holds their paths. The miso flop reaches its pin
through one buffer and the output pad, whose 4.85 ns into 10 pF is most of
the path. The margin is structural. The fast corner has the same path
(4.959 ns). ::

  Startpoint: u_core.u_spi_target.miso_q$_DFF_PN0_
  Endpoint: spi_miso (output port clocked by clk_core)
     2   35.4049    0.2375    0.4927    0.4927 ^ u_core.u_spi_target.miso_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1   93.9943    0.5973    0.5963    1.0890 ^ rebuffer2927/X (sg13g2_buf_1)
     2 10000.0000    3.7487    4.8501    5.9392 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut16mA)
                              7.4074    7.4074   max_delay
                                        1.4682   slack (MET)

Shift mode, hold
----------------

Shift mode's worst hold paths are the function mode's, at both corners,
because the two modes share the clock tree and the hold uncertainty.

Worst setup paths of release 1.3
================================

Release 1.3 gates 92 register banks in the RTL and copies the large gates by
region in the layout. Both can cost setup at the slow corner, so the ten
worst setup endpoints of each mode were taken at the slow corner from run
``release_781ad7a`` (commit ``781ad7a``) and set beside those of run
``release_ea08940`` (release 1.2). ``scripts/worst_paths.tcl`` timed each
run's final netlist with its sign-off SPEF of the slow corner and the mode's
SDC in OpenROAD's sta, one path to each endpoint over every path group. Its
worst slack equals the sign-off report's in both runs and modes (func 0.4667
and 0.5228 ns, shift 1.5119 and 1.0947 ns). Slacks are in ns. The column
beside each slack gives the same endpoint in the other release.

Function mode
-------------

Release 1.2:

====  ======  =========  ===========================================================================
rank  slack   in 1.3     path
====  ======  =========  ===========================================================================
1     0.4667  0.8230     lane 3, ``period[2]`` to ``u[9]`` (field position, behind the lane gate)
2     0.5258  1.4528     register file ``bus_addr[15]`` to the lane settings' ``bus_rdata[19]``
3     0.5435  0.7828     lane 1, ``period[3]`` to ``u[12]``
4     0.5582  0.7652     lane 2, ``period[2]`` to ``u[0]``
5     0.5757  0.7403     lane 2, ``period[2]`` to ``u[4]``
6     0.5839  0.7604     lane 2, ``period[2]`` to ``u[3]``
7     0.5845  5.1285     ``bus_addr[2]`` to ``staged_group[12][3]`` (bus write, staged settings)
8     0.5858  4.4742     ``bus_addr[2]`` to ``staged_group[12][1]``
9     0.5919  0.8213     lane 2, ``period[2]`` to ``u[2]``
10    0.5980  0.7923     lane 2, ``period[2]`` to ``u[14]``
====  ======  =========  ===========================================================================

Release 1.3:

====  ======  =========  ===========================================================================
rank  slack   in 1.2     path
====  ======  =========  ===========================================================================
1     0.5228  0.8027     lane 0 interpolation, ``stage1_fraction[3]`` to ``stage2_product[23]``
2     0.5240  1.0932     X predictor coefficient SRAM, ``A_DOUT[10]`` to ``rdata[10]``
3     0.5330  1.8940     ``bus_addr[2]`` to the register file's ``read_data[17]``
4     0.5348  0.8816     ``bus_addr[1]`` to the lane settings' ``bus_rdata[6]``
5     0.5354  0.8828     X predictor coefficient SRAM, ``A_DOUT[12]`` to ``rdata[12]``
6     0.5379  0.9291     ``bus_addr[2]`` to the lane settings' ``bus_rdata[9]``
7     0.5396  0.8434     Y predictor, coefficient ``rdata[16]`` to the multiplier's
                         ``partial_low[26]``
8     0.5406  1.0625     lane 2, ``col_odd`` to the interpolation's ``stage1_difference[16]``
9     0.5426  0.8930     shot buffer ``fill_b`` to the word composition's ``yaw_y_product[22]``
10    0.5463  0.9984     lane 2, ``col_odd`` to ``stage1_difference[15]``
====  ======  =========  ===========================================================================

Every path of release 1.3's ten lies between 0.52 and 0.55 ns, and the
worst is 56 ps better than release 1.2's. The flow repairs setup to a 0.5 ns
margin on its own extraction, which reads within a few picoseconds of
sign-off's since release 1.3, so the ten worst endpoints crowd just above
that margin wherever they are. None of them starts or ends at a gate's
enable pin or in a bank that this release put behind a new gate, because
the plan gated only banks with over 1 ns of slack in release 1.2. The lanes' field position paths gained 0.19 to 0.36 ns
and the staged lane settings' bus writes over 3.8 ns, since the write stage
now takes the bus request into local flops first (``doc/plan.rst``, Clock
gates). The register file's read-back into the lane settings kept the
worst of the bus paths at 0.535 ns, where release 1.2 had 0.526 ns.

Shift mode
----------

==================  ==============  ==============
path                release 1.2     release 1.3
==================  ==============  ==============
``miso_q`` to       1.5119          1.0947
spi_miso
``irq`` flop to     1.6984          1.1214
irq
the 17 transmit     2.4296 to       2.4479 to
flops to their      2.4372 (8       2.4539 (8
pins                shown)          shown)
==================  ==============  ==============

Shift mode's ten worst are the output paths under the one-period bound
(7.4074 ns), as in release 1.0. spi_miso and irq lost 0.42 and 0.58 ns,
and both stay over 1 ns. The register file and the SPI target sit farther
from the north pads in release 1.3's placement (``doc/floorplan.png``), so
the buffer that drives each pad now sees 0.229 and 0.231 pF where
release 1.2's miso buffer saw 0.093 pF, and the pad's delay into 10 pF grows
with the slower edge:

===============================  ===========================  ===========================
part of the spi_miso path, ns    release 1.2                  release 1.3
===============================  ===========================  ===========================
flop CLK to Q                    0.475                        0.569
buffer (``rebuffer``)            ``buf_1``, 0.093 pF, 0.577   ``buf_2``, 0.229 pF, 0.713
output pad into 10 pF            4.843                        5.031
arrival at the pin               5.896                        6.313
===============================  ===========================  ===========================

In release 1.2 irq drove its pad straight from the flop (0.106 pF), and in
release 1.3 through a ``buf_2`` into 0.231 pF. The paths are structural,
since most of each is the pad, and the pins' budgets are met with over 1 ns.
