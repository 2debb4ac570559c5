Clock gates and copies of release 1.3
=====================================

Release 1.3's RTL has 92 clock gates (``doc/plan.rst``, Clock gates). The
clock tree stage copies every gate whose registers span more than 450 um,
once for each region of its registers, and places each copy at the centre of
its registers before the tree is built. In run ``release_781ad7a`` (commit
``781ad7a``) seven gates were copied: the four lane gates, the lane settings'
working-copy gate and both predictor gates, into 36 gates and copies for
5,894 registers. The shot buffer's write gate spans more than 450 um but
formed one region, so it kept its single gate. The final layout holds 121
``sg13g2_slgcp_1`` outside the spare islands, 92 gates and 29 copies.

The clock script of ``make signoff`` lists every gate and copy with its
registers, the distance from the gate to their centre (x plus y), the late
arrival at its clock pin and the range of arrivals at its registers, early to
late, with the 5% derates. The table is that of the run's
``build/dcu/checks/clocks/slow.log`` and ``fast.log``, on sign-off's SPEF
files. Arrivals are in ns and distances in um. Instance names are under
``u_core``.

================================================================  =====  =====  ===========  ===========  ===========  ===========
gate or copy                                                      flops  um     pin slow     flops slow   pin fast     flops fast
================================================================  =====  =====  ===========  ===========  ===========  ===========
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell``                     293    6.8  1.681        2.206-2.573  0.744        0.960-1.111
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region1``             223    8.2  1.439        2.155-2.530  0.667        0.966-1.114
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region2``             134    2.9  1.637        2.195-2.532  0.740        0.963-1.102
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region3``              45    8.5  1.446        2.196-2.553  0.650        0.956-1.097
``u_corr.g_lane[0].u_lane.u_clock_gate.u_cell_region4``              44    6.8  1.635        2.140-2.481  0.738        0.935-1.083
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell``                     296    5.7  1.709        2.206-2.564  0.747        0.955-1.102
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region1``             264    3.4  1.510        2.109-2.462  0.688        0.924-1.073
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region2``             132    4.1  1.664        2.178-2.506  0.748        0.955-1.095
``u_corr.g_lane[1].u_lane.u_clock_gate.u_cell_region3``              47    4.1  1.661        2.150-2.475  0.746        0.941-1.075
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell``                     241    5.7  1.643        2.163-2.472  0.734        0.942-1.078
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region1``             153    4.5  1.521        2.222-2.525  0.673        0.956-1.095
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region2``             143    5.5  1.679        2.206-2.529  0.742        0.950-1.089
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region3``             134    2.1  1.666        2.201-2.523  0.750        0.964-1.099
``u_corr.g_lane[2].u_lane.u_clock_gate.u_cell_region4``              68    4.3  1.647        2.187-2.511  0.738        0.945-1.082
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell``                     217    3.1  1.648        2.166-2.466  0.738        0.947-1.078
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region1``             168    0.5  1.663        2.228-2.566  0.733        0.958-1.096
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region2``             133    4.8  1.638        2.216-2.535  0.730        0.954-1.091
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region3``             122   10.0  1.803        2.195-2.587  0.788        0.952-1.115
``u_corr.g_lane[3].u_lane.u_clock_gate.u_cell_region4``              81    2.9  1.638        2.197-2.529  0.730        0.947-1.088
``u_corr.u_compose.u_ticks_gate.u_cell``                             17  143.7  1.750        2.227-2.511  0.772        0.962-1.084
``u_corr.u_grid.u_answer_gate.u_cell``                               48  250.4  1.555        2.198-2.507  0.678        0.936-1.062
``u_corr.u_grid.u_buffer_gate.u_cell``                               59  853.1  1.211        2.235-2.566  0.560        0.963-1.120
``u_corr.u_grid.u_grid_ee.u_read_gate.u_cell``                       48  270.9  1.554        2.245-2.571  0.678        0.954-1.088
``u_corr.u_grid.u_grid_eo.u_read_gate.u_cell``                       48  289.4  1.680        2.244-2.533  0.743        0.978-1.101
``u_corr.u_grid.u_grid_oe.u_read_gate.u_cell``                       48  286.5  1.552        2.254-2.586  0.676        0.954-1.085
``u_corr.u_grid.u_grid_oo.u_read_gate.u_cell``                       48  287.7  1.678        2.303-2.605  0.741        0.995-1.124
``u_corr.u_settings.u_clock_gate.u_cell``                           281    4.3  1.575        2.198-2.520  0.718        0.971-1.110
``u_corr.u_settings.u_clock_gate.u_cell_region1``                   268    4.7  1.648        2.188-2.517  0.752        0.968-1.108
``u_corr.u_settings.u_clock_gate.u_cell_region2``                   232    3.8  1.672        2.143-2.555  0.755        0.949-1.124
``u_corr.u_settings.u_clock_gate.u_cell_region3``                   207    6.6  1.572        2.204-2.565  0.715        0.960-1.111
``u_corr.u_settings.u_clock_gate.u_cell_region4``                   186    3.7  1.666        2.201-2.534  0.749        0.964-1.104
``u_corr.u_settings.u_clock_gate.u_cell_region5``                   172    5.0  1.658        2.203-2.509  0.743        0.960-1.092
``u_corr.u_settings.u_clock_gate.u_cell_region6``                    86    2.1  1.747        2.262-2.572  0.796        1.002-1.136
``u_corr.u_settings.u_gate_centre.u_cell``                            8  609.7  1.641        2.210-2.488  0.746        0.967-1.085
``u_corr.u_settings.u_gate_cx[0].u_cell``                            18  325.7  1.600        2.278-2.643  0.732        0.997-1.142
``u_corr.u_settings.u_gate_cx[1].u_cell``                            18  302.6  1.600        2.253-2.594  0.733        0.991-1.130
``u_corr.u_settings.u_gate_cx[2].u_cell``                            18  271.5  1.603        2.231-2.607  0.734        0.982-1.132
``u_corr.u_settings.u_gate_cx[3].u_cell``                            18  237.7  1.617        2.264-2.602  0.742        0.998-1.138
``u_corr.u_settings.u_gate_cx[4].u_cell``                            18  129.1  1.642        2.234-2.520  0.747        0.972-1.096
``u_corr.u_settings.u_gate_cx[5].u_cell``                            18  163.2  1.617        2.273-2.607  0.742        0.999-1.137
``u_corr.u_settings.u_gate_cx[6].u_cell``                            18  116.0  1.617        2.237-2.601  0.742        0.988-1.137
``u_corr.u_settings.u_gate_cx[7].u_cell``                            18   91.6  1.643        2.145-2.531  0.747        0.942-1.093
``u_corr.u_settings.u_gate_cx[8].u_cell``                            18  154.9  1.617        2.259-2.624  0.742        0.994-1.142
``u_corr.u_settings.u_gate_cx[9].u_cell``                            18  263.0  1.603        2.225-2.578  0.734        0.981-1.123
``u_corr.u_settings.u_gate_cy[0].u_cell``                            18  346.9  1.600        2.298-2.614  0.733        1.006-1.136
``u_corr.u_settings.u_gate_cy[1].u_cell``                            18  329.7  1.603        2.278-2.660  0.734        1.001-1.153
``u_corr.u_settings.u_gate_cy[2].u_cell``                            18  325.1  1.603        2.282-2.619  0.734        1.001-1.137
``u_corr.u_settings.u_gate_cy[3].u_cell``                            18  272.7  1.603        2.252-2.630  0.734        0.990-1.142
``u_corr.u_settings.u_gate_cy[4].u_cell``                            18  124.0  1.643        2.146-2.438  0.747        0.943-1.070
``u_corr.u_settings.u_gate_cy[5].u_cell``                            18  151.2  1.643        2.260-2.577  0.748        0.983-1.120
``u_corr.u_settings.u_gate_cy[6].u_cell``                            18  116.2  1.603        2.234-2.555  0.734        0.984-1.116
``u_corr.u_settings.u_gate_cy[7].u_cell``                            18  120.3  1.617        2.254-2.584  0.742        0.993-1.131
``u_corr.u_settings.u_gate_cy[8].u_cell``                            18  275.3  1.603        2.280-2.659  0.734        0.999-1.155
``u_corr.u_settings.u_gate_cy[9].u_cell``                            18  309.1  1.600        2.275-2.565  0.732        0.995-1.124
``u_corr.u_settings.u_gate_dose.u_cell``                              8  350.0  1.905        2.291-2.563  0.854        1.007-1.125
``u_corr.u_settings.u_gate_group[0].u_cell``                         32  296.1  1.544        2.227-2.544  0.710        0.982-1.117
``u_corr.u_settings.u_gate_group[10].u_cell``                        32  426.2  1.545        2.222-2.544  0.711        0.979-1.115
``u_corr.u_settings.u_gate_group[11].u_cell``                        32  421.5  1.544        2.230-2.555  0.710        0.982-1.121
``u_corr.u_settings.u_gate_group[12].u_cell``                        32  431.1  1.475        2.226-2.572  0.664        0.956-1.098
``u_corr.u_settings.u_gate_group[13].u_cell``                        32  428.5  1.474        2.236-2.595  0.664        0.959-1.102
``u_corr.u_settings.u_gate_group[14].u_cell``                        32  422.8  1.544        2.209-2.537  0.711        0.971-1.114
``u_corr.u_settings.u_gate_group[15].u_cell``                        32  410.5  1.475        2.196-2.495  0.664        0.945-1.069
``u_corr.u_settings.u_gate_group[16].u_cell``                        32  396.6  1.544        2.213-2.612  0.711        0.978-1.135
``u_corr.u_settings.u_gate_group[17].u_cell``                        32  398.2  1.572        2.249-2.606  0.716        0.982-1.131
``u_corr.u_settings.u_gate_group[18].u_cell``                        32  403.1  1.572        2.222-2.573  0.716        0.974-1.118
``u_corr.u_settings.u_gate_group[19].u_cell``                        32  398.5  1.545        2.192-2.573  0.711        0.965-1.127
``u_corr.u_settings.u_gate_group[1].u_cell``                         32  311.9  1.545        2.236-2.580  0.710        0.984-1.128
``u_corr.u_settings.u_gate_group[20].u_cell``                        32  387.7  1.535        2.214-2.543  0.704        0.974-1.111
``u_corr.u_settings.u_gate_group[21].u_cell``                        32  396.3  1.536        2.187-2.510  0.705        0.965-1.102
``u_corr.u_settings.u_gate_group[22].u_cell``                        32  390.1  1.537        2.182-2.506  0.705        0.960-1.095
``u_corr.u_settings.u_gate_group[23].u_cell``                        32  392.2  1.548        2.232-2.591  0.712        0.981-1.129
``u_corr.u_settings.u_gate_group[24].u_cell``                        32  403.4  1.547        2.226-2.554  0.711        0.979-1.117
``u_corr.u_settings.u_gate_group[25].u_cell``                        32  396.9  1.544        2.213-2.544  0.710        0.977-1.120
``u_corr.u_settings.u_gate_group[26].u_cell``                        32  374.8  1.572        2.266-2.667  0.716        0.988-1.151
``u_corr.u_settings.u_gate_group[27].u_cell``                        32  343.6  1.599        2.252-2.580  0.732        0.991-1.129
``u_corr.u_settings.u_gate_group[28].u_cell``                        32  392.8  1.548        2.239-2.605  0.712        0.981-1.138
``u_corr.u_settings.u_gate_group[29].u_cell``                        32  397.1  1.548        2.203-2.563  0.712        0.972-1.124
``u_corr.u_settings.u_gate_group[2].u_cell``                         32  278.5  1.545        2.226-2.613  0.711        0.972-1.133
``u_corr.u_settings.u_gate_group[30].u_cell``                        32  343.0  1.599        2.200-2.612  0.732        0.972-1.143
``u_corr.u_settings.u_gate_group[31].u_cell``                        32  301.6  1.599        2.242-2.585  0.732        0.983-1.130
``u_corr.u_settings.u_gate_group[3].u_cell``                         32  327.3  1.545        2.206-2.514  0.710        0.973-1.105
``u_corr.u_settings.u_gate_group[4].u_cell``                         32  341.0  1.535        2.203-2.531  0.703        0.969-1.106
``u_corr.u_settings.u_gate_group[5].u_cell``                         32  338.6  1.544        2.234-2.577  0.710        0.981-1.129
``u_corr.u_settings.u_gate_group[6].u_cell``                         32  361.6  1.547        2.213-2.555  0.712        0.975-1.115
``u_corr.u_settings.u_gate_group[7].u_cell``                         32  361.7  1.548        2.210-2.584  0.712        0.973-1.123
``u_corr.u_settings.u_gate_group[8].u_cell``                         32  426.2  1.547        2.232-2.584  0.712        0.980-1.129
``u_corr.u_settings.u_gate_group[9].u_cell``                         32  426.4  1.544        2.217-2.522  0.710        0.981-1.108
``u_corr.u_settings.u_gate_shot_u.u_cell``                           16  476.2  1.708        2.205-2.486  0.770        0.972-1.094
``u_corr.u_settings.u_gate_shot_v.u_cell``                           16  479.7  1.641        2.241-2.515  0.746        0.978-1.095
``u_corr.u_shot.u_answer_gate.u_cell``                               48  348.5  1.503        2.232-2.562  0.686        0.987-1.115
``u_corr.u_shot.u_receive_gate.u_cell``                              69  138.3  1.600        2.228-2.552  0.710        0.964-1.098
``u_corr.u_shot.u_width_gate.u_cell``                                61  181.5  1.600        2.255-2.565  0.710        0.973-1.100
``u_corr.u_shot.u_write_gate.u_cell``                                69   22.3  1.638        2.208-2.495  0.730        0.952-1.076
``u_pred_x.u_clock_gate.u_cell``                                    189    3.5  1.594        2.196-2.569  0.692        0.932-1.083
``u_pred_x.u_clock_gate.u_cell_region1``                            181   10.1  1.590        2.239-2.615  0.688        0.944-1.098
``u_pred_x.u_clock_gate.u_cell_region2``                            173    4.0  1.653        2.146-2.457  0.767        0.964-1.099
``u_pred_x.u_clock_gate.u_cell_region3``                             83   33.3  1.649        2.165-2.484  0.764        0.969-1.102
``u_pred_x.u_clock_gate.u_cell_region4``                             71    5.2  1.652        2.121-2.561  0.766        0.949-1.123
``u_pred_x.u_clock_gate.u_cell_region5``                             65    4.0  1.624        2.190-2.491  0.747        0.977-1.107
``u_pred_x.u_hold_gate.u_cell``                                      32  399.0  1.782        2.230-2.503  0.794        0.981-1.100
``u_pred_x.u_staged_gate[0].u_cell``                                 16  107.6  1.686        2.201-2.470  0.727        0.933-1.046
``u_pred_x.u_staged_gate[1].u_cell``                                 32  337.1  1.568        2.258-2.563  0.679        0.950-1.075
``u_pred_x.u_staged_gate[2].u_cell``                                 32  307.5  1.568        2.245-2.581  0.679        0.950-1.087
``u_pred_x.u_staged_gate[3].u_cell``                                  6  243.2  1.722        2.187-2.465  0.744        0.930-1.046
``u_pred_x.u_staged_gate[4].u_cell``                                  4  157.1  1.928        2.230-2.494  0.856        0.979-1.093
``u_pred_x.u_staged_gate[5].u_cell``                                  4  125.7  1.923        2.191-2.452  0.852        0.963-1.076
``u_pred_y.u_clock_gate.u_cell``                                    285    8.3  1.591        2.195-2.550  0.689        0.941-1.087
``u_pred_y.u_clock_gate.u_cell_region1``                            207    4.1  1.704        2.186-2.502  0.744        0.942-1.075
``u_pred_y.u_clock_gate.u_cell_region2``                            167    3.5  1.233        2.214-2.568  0.543        0.928-1.094
``u_pred_y.u_clock_gate.u_cell_region3``                            103    3.9  1.594        2.227-2.655  0.692        0.944-1.116
``u_pred_y.u_hold_gate.u_cell``                                      32  126.2  1.723        2.259-2.534  0.741        0.961-1.076
``u_pred_y.u_staged_gate[0].u_cell``                                 16  455.0  1.687        2.214-2.492  0.727        0.940-1.055
``u_pred_y.u_staged_gate[1].u_cell``                                 32  277.8  1.568        2.234-2.549  0.679        0.947-1.073
``u_pred_y.u_staged_gate[2].u_cell``                                 32  260.3  1.568        2.263-2.573  0.679        0.953-1.078
``u_pred_y.u_staged_gate[3].u_cell``                                  6  364.5  1.722        2.199-2.491  0.744        0.936-1.057
``u_pred_y.u_staged_gate[4].u_cell``                                  4  237.7  1.928        2.216-2.479  0.856        0.975-1.089
``u_pred_y.u_staged_gate[5].u_cell``                                  4  153.1  1.925        2.203-2.464  0.854        0.969-1.081
``u_reg_file.u_mask_gate.u_cell``                                    16   27.8  1.932        2.209-2.475  0.859        0.974-1.089
``u_rx_link.u_x_gate.u_cell``                                        32  166.4  1.716        2.224-2.502  0.747        0.953-1.072
``u_rx_link.u_y_gate.u_cell``                                        32  146.9  1.572        2.242-2.540  0.691        0.959-1.082
``u_rx_link.u_yaw_gate.u_cell``                                      32   34.0  1.913        2.203-2.478  0.835        0.954-1.072
================================================================  =====  =====  ===========  ===========  ===========  ===========

Findings
--------

* The 29 copies and their seven originals stand within 11 um of their
  registers' centre, except ``u_pred_x.u_clock_gate.u_cell_region3`` at 33
  um. Their registers spread over 0.30 to 0.44 ns of arrivals at the slow
  corner and 0.13 to 0.18 ns at the fast corner, the widest behind
  ``u_pred_x.u_clock_gate.u_cell_region4`` (71 registers, 2.121 to 2.561
  ns).
* The 85 gates that were not copied drive 4 to 69 registers each, and 81 of
  them stand more than 100 um from their registers' centre (median 312 um).
  The grid bus buffer's gate is 853 um from its 59 registers, and the 32
  group gates of the lane settings 279 to 431 um from theirs. Their
  registers spread over 0.26 to 0.41 ns at the slow corner, no more than
  the copies'. Only the copies are placed at their registers' centre, and
  the far gates' longer subtrees end no wider in arrival.
* The worst skew pair at the slow corner, 0.453 ns, runs from a staged lane
  settings register (``u_corr.u_settings.staged_group[5][17]``, late 2.667
  ns, the latest sink of clk_core) to lane 1's multiplier register
  ``multiplier[8]`` behind the copy ``g_lane[1].u_lane.u_clock_gate.u_cell_region1``
  (early 2.109 ns, through an ``sg13g2_buf_2`` leaf). The two paths part at
  ``clkbuf_3_0_0__000594_/X`` with 0.105 ns of common-path credit. The late
  register sits behind the group gate that the netlist names
  ``u_gate_group[26]``. Synthesis numbers that instance array from the other
  end, so ``u_gate_group[31 - n]`` clocks ``staged_group[n]`` throughout.
  Sign-off's rtl check matched the final netlist to the RTL
  (``runs/release_1_3.rst``, Own checks), so only the names differ from
  ``doc/plan.rst``.
* At the fast corner the worst pair is 0.199 ns, from
  ``u_corr.u_settings.staged_cy[1][16]`` (late 1.155 ns) to
  ``u_corr.u_compose.beat_data[15]`` (early 0.912 ns, behind no gate), with
  0.045 ns of credit at the same buffer.
* Gates' clock pins see 1.21 to 1.93 ns at the slow corner, and the
  registers behind them 2.109 to 2.667 ns. In release 1.2 the late end was a
  register behind lane 1's single gate (2.651 ns, ``runs/review_1_1.rst``).
  Now the copies sit inside the spread, and the late end is a register of a
  small gate.

Not checked
-----------

The arrivals come from the clock script alone, not from sign-off's timing.
Why the tree builder gives the small far gates no larger spread than the
copies was not looked into. Placing the small gates at their registers'
centre, or copying the group gates, was not tried.
