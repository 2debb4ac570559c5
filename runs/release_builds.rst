Clean rebuilds
==============

Each of these runs is a fresh clone of the named commit, built with
``make final`` and judged by the full ``signoff run`` with ``--out`` of its
own, and by the project's clock script on sign-off's extracted parasitics.

release_2cd9e0e
---------------

The fixes from the first full run held: electrical and slack passed in
every mode and corner, and the transmit transition spread fell from 0.805 to
0.313 ns at the slow corner. The clock script then failed on skew.

::

  clk_core skew                        0.952 ns  target 0.600 ns  FAIL
  transmit pin transition spread       0.313 ns  target 0.800 ns  PASS

The clean checkout had no layout hook, so the tree builder ran without its
skew bound and traded skew for slack. The bound (-max_skew 0.4 ns) now stands
in the tool layer and the tools' make include passes it to the clock tree
stage. The run was stopped after the IR drop check, with routing, DRC and LVS
not reached.

release_f879f23
---------------

With the skew bound and the signal ports on Metal5, sign-off's slack check
failed by 4 ps on one endpoint at the slow corner.

::

  fail setup/func/slow_1p08V_125C: -0.003725 ns, u_core.u_reg_file.bus_addr[1]$_DFFE_PN0P_/Q
       to u_core.u_corr.u_settings.bus_rdata[3]$_DFF_PN0_/D; 1 of 18957 endpoints miss

The flow's own report gave that path +0.516 ns. Its weak drivers sit on long
nets (a buf_1 into 124 fF, a nor2_1 into 83 fF), where sign-off's maximum RC,
12% above the flow's nominal extraction, costs most. The repairs after the
tree and at global route now keep a setup margin of 0.5 ns instead of
0.05 ns.

=====================  =========  ==========
figure                 f879f23    e695365
=====================  =========  ==========
flow, clk_core setup   +0.516     +0.902
sign-off setup         -0.004     +0.666
sign-off hold          met        +0.071
cell area, um2         1,082,900  1,088,700
=====================  =========  ==========

This run was stopped after the IR drop check in favour of the next one.

release_e695365
---------------

The clean rebuild of the commit with both fixes passed every sign-off check
but DRC, in both modes and at all three corners, and every target of the
project's own scripts at both corners.

::

  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          27 of 27 items passed
  PASS  ir           2 of 2 items passed      (VDD 0.38%, VSS 0.36%)
  clk_core skew                        0.538 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.280 ns  target 0.800 ns  PASS

DRC's front-end deck gave no marker and its back-end deck only the Pad.fR
markers of the kit's bond pad against its I/O cell, which sign-off notes and
does not count. The density rules fail as in the first full run, because
the Activ and GatPoly fill is missing (``signoff/pending``). An own tiled
fill was tried and stalled in its metal step, so it did not land. At
placement the slowest SRAM read path kept 0.63 ns at the slow corner with
ideal clocks.

release_0771ac2
---------------

The first run of ``make signoff`` as one target from a clean clone: synthesis,
every layout stage, the GDS with the own density fill, the full sign-off run
(``-j 8``) and the project's own checks, in 64 minutes. The layout equals
that of ``release_e695365`` (same figures to the last digit); what changed is
the fill and the recorded figures.

::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed      (lines 100%, branches 99.8%)
  PASS  mutants      2 of 2 items passed      (29 of 30, 17 of 20)
  PASS  slack        36 of 36 items passed    (setup +0.666 ns, hold +0.071 ns)
  PASS  power        5 of 5 items passed      (42.9 mW)
  PASS  ir           2 of 2 items passed      (0.38%)
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          27 of 27 items passed, 2531 s
  PASS  drc          3 of 3 items passed, 3116 s
  PASS  record       18 of 18 items passed
  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SCAN PASS
  XCHECK PASS
  PASS: every figure within target at the slow corner
  PASS: every figure within target at the fast corner

The kit's density deck inside sign-off gave the same global figures as the
fill's own report (Activ 38.13%, GatPoly 19.17%, Metal1 to Metal5 44.33,
37.27, 49.69, 53.82 and 51.12%). Its back-end deck again gave only the 793
Pad.fR markers inside the bond pads' black boxes, and its front-end and well
decks none.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the same
commit in 510 s, and on one of ``492ea5c`` (documents, pictures and picture
rules added since) in 496 s.

The release bars (``signoff run --release``, nothing may be open), run on
the same build with an output folder of its own, passed too (47 minutes)::

  SIGNOFF PASS dcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
