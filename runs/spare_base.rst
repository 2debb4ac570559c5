Spare base
==========

Release 1.1 adds spare cell islands to the base layers and repairs hold to
the new margins of ``runs/hold_margin.rst``. Three development runs led to
the layout of the release, each from ``make final`` in a development build
with the RTL, outline and pad ring of release 1.0.

Spare stage
-----------

The spares stage runs after placement on every run. Its log gives::

  spare keep-outs: 45, of which 11 channels between SRAMs
  island: 24 cells, 7 ties, 45 inputs, 88.8 um of row
  islands: 30 placed, 14 lattice points in keep-outs or off the rows
  spare cells: 720 in 30 islands
  control registers: 2386, farthest from an island 483 um, reach 500 um, 284 beyond 200 um
  spare share: 1.21 % of 59524 placed cells
  spare checks: pass

The 284 control registers beyond 200 um all lie in the predictor and shot
buffer channels, where no island may go. The first draft placed islands only
on exact lattice points and got 11 of them, with control registers up to
1,277 um away. Letting a point move to the nearest free place within a
quarter pitch gave 30.

The stage's check was seen to fail with the reach set to 400 um::

  spare check: u_core.u_corr.u_shot.receive_group\[0\]$_DFF_PN0_ at (1294 1206) is 401 um from the nearest island
  spare check: u_core.u_pred_x.coef_held\[0\]\[21\]$_DFF_PN0_ at (701 2317) is 460 um from the nearest island

The final stage's check that every spare is still in place failed on a
listing with one master changed (``spare check: spare_00_tielo_0 is now
sg13g2_tielo at 1060320 657720``). The scan trace failed on the first spare
netlist, with ``60 scan flops are on no chain, for example
spare_00_sdfrbpq_1_0``, and now requires spare flops off the chains.

Runs
----

dev_spares1 kept the 1.0 hold margins (0.05 ns, 0.1 ns on SRAM inputs). It
routed clean, with the flow's final setup at +0.618 ns and fast hold at
+0.075 ns. The spare flops passed the tree builder untouched, and all 720
spares reached the final stage.

dev_spares2 raised the margins to 0.15 and 0.22 ns. Sign-off's slack check on
its layout read::

  PASS  slack        36 of 36 items passed
  figures: period_ns=7.4074 setup_slack_ns=0.1748 hold_slack_ns=0.079883

The worst setup path ran from shot buffer A's DOUT[11] through two inverters
to its read register, 500 um away. Both inverters had been sg13g2_inv_4 after
the clock tree stage and were sg13g2_inv_1 and sg13g2_inv_2 after global
routing. The global-route setup repair sizes every cell for slack and area
(406 cells went down in this run), and its estimate put this path at
+0.693 ns where the routed wires gave +0.311. The repair there now runs with
``-skip_size_down``.

dev_spares3 is that change alone. Its layout is the one that release 1.1
rebuilds.

==============  =========  =========  ============  ===========  ===========
run             hold       SRAM hold  flow setup    sign-off     sign-off
                margin     margin     (final)       setup        hold
==============  =========  =========  ============  ===========  ===========
release 1.0     0.05       0.10       +0.718        +0.476       +0.078
dev_spares1     0.05       0.10       +0.618        not run      not run
dev_spares2     0.15       0.22       +0.311        +0.175       +0.080
dev_spares3     0.15       0.22       +0.661        +0.467       +0.087
==============  =========  =========  ============  ===========  ===========

Setup in dev_spares3 is 9 ps below release 1.0. Hold repair put in 2,172
delay cells at the clock tree and global route stages, against 764 in
release 1.0, and the spares took 720 places. The worst
hold path at sign-off is now an SRAM input of grid bank oo
(``buffer_data[9]`` to ``A_DIN[9]``, +0.087 ns), which the global-route
stage had at 0.22 ns. The worst scan link, from shot buffer A's read
register to a lane settings register's SCD, keeps +0.096 ns, against
+0.078 ns on a scan link in release 1.0.

``make hold-compare`` stopped on this layout, because its global-route view
read the worst hold 3.9 ps below the stage's own report (0.1461 against
0.1500 ns), beyond its 2 ps tolerance. Its table was not made for
dev_spares3.

Full sign-off
-------------

dev_spares3_full ran the whole sign-off on dev_spares3. Every check passed
but the record::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 836, recorded as 840 (within 0.02)
  SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` still held release 1.0's figures. It now holds this
run's. The spares needed no entry in the sign-off configuration: the clock,
constrained, equivalence, RTL and gate-level checks passed with the spare
flops unclocked and their outputs open.

The project's own checks on the same layout passed: the scan shift
simulation (four chains of 2,296 flops, 60 spare flops off the chains), the
four-state check of the final netlist, equivalence of the final netlist with
the RTL and the pin list. The clock script on sign-off's parasitics gave:

=====================================  =============  =============
figure, ns                             slow           fast
=====================================  =============  =============
clk_core skew                          0.458          0.214
clk_core insertion                     2.651          1.168
rx_clk insertion                       1.675          0.700
receive data-minus-clock spread        0.349          0.139
transmit pin transition spread         0.788          0.550
=====================================  =============  =============
