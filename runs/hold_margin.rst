Hold margin against sign-off
============================

The layout flow repairs hold at the clock tree stage and again after global
routing, to 0.05 ns on flop inputs and 0.1 ns on SRAM inputs. Release 1.0
(run ``release_efd44d4``) signed off with a worst hold slack of +0.078 ns at
the fast corner, on a scan link into a clock-gated lane register, and
``release_e695365`` and ``release_0771ac2`` read +0.071 ns with the same
margins. This run measured how much worse sign-off reads hold than the flow, to
set margins that no path repaired to them can lose at sign-off.

What was run
------------

``make hold-compare`` with ``HOLD_BUILD`` set to the kept build of
``release_efd44d4``, ``HOLD_MARGIN=0.15`` and ``SRAM_HOLD_MARGIN=0.22``
(commit ``98abd93``). The router timed hold at the fast corner for every
endpoint, in function and shift modes, in three views:

====  ==================  ==============================  =====================================
view  design              parasitics                      constraints and libraries
====  ==================  ==============================  =====================================
a     global route stage  global route estimate           as the stage: both SDCs,
                                                          ``SCAN_EN_FREE=1``, slow and fast
b     final stage         the flow's own extraction       as view a
c     final netlist       sign-off's fast extraction      both SDCs as sign-off reads them
                                                          (scan_en low in function), fast only
====  ==================  ==============================  =====================================

All three use the SDC's derates and hold uncertainty and propagated clocks.
Each view gives its own stage's or sign-off's worst hold slack::

  worst hold grt func       report  0.0810 ns, this view  0.0819 ns  PASS
  worst hold final func     report  0.0750 ns, this view  0.0753 ns  PASS
  worst hold sign-off func  report  0.0785 ns, this view  0.0785 ns  PASS
  worst hold sign-off shift report  0.0785 ns, this view  0.0785 ns  PASS

The stage reports give three decimals, hence the 1 ps in view a.

Differences by class
--------------------

Endpoints under 0.3 ns at sign-off, function mode, in ns. Shift mode gives
the same figures to 0.1 ps, because the two modes share the clock tree and
the hold uncertainty. Scan links end on a flop's SCD (or a lockup latch's
D), SRAM inputs on a macro pin, and reset endpoints are removal checks.

==========  =========  =========  =======  ==========  =========  =======
class       endpoints  worst c-a  5 % c-a  median c-a  worst c-b  worst c
==========  =========  =========  =======  ==========  =========  =======
scan link   8,688      -0.128     -0.021   -0.004      -0.058     0.079
SRAM input  343        -0.198     -0.124   -0.017      -0.077     0.080
other       5,980      -0.120     -0.018   -0.006      -0.036     0.092
reset       0          n/a        n/a      n/a         n/a        0.327
==========  =========  =========  =======  ==========  =========  =======

Sign-off reads every class worse than the flow, SRAM inputs most. No reset
endpoint comes under 0.3 ns at sign-off. Most of the difference lies between
the global route estimate and the extraction of the routed wires (c-a
against c-b), and it grows with the wire on the path. The worst
differences sit on endpoints that view a puts between 0.26 and 0.49 ns, for
example::

  endpoint                                              class  a       b       c       c-a
  u_core.u_corr.u_grid.u_grid_oe.u_macro/A_DIN[28]      SRAM   0.4926  0.3516  0.2943  -0.1983
  u_core.u_corr.u_grid.u_grid_oo.u_macro/A_DIN[28]      SRAM   0.2636  0.1220  0.0797  -0.1839
  u_core.u_pred_y.writeback[18]$_DFF_PN0_/SCD           scan   0.4045  0.2952  0.2762  -0.1283
  u_core.u_corr.g_lane[1].u_lane.result_y[14]$_DFFE_PN0P_/SCD
                                                        scan   0.1238  0.0848  0.0785  -0.0453

Near the old margin (under 0.15 ns at view a) the worst difference was
-0.045 ns, on the release's worst path above. Release 1.0 passed because its
short-slack paths happened to have short wires, which a new placement need
not repeat. The output ports read up to 0.47 ns worse at sign-off than in
view b, from the pad pin metal that the flow's extraction puts on the port
net, but they keep over 2 ns of slack.

Margins
-------

Each margin is the worst c-a of its classes plus a guard of 0.02 ns, rounded
up to 10 ps. The guard covers a new placement's paths beyond the worst seen
on this one layout.

================  ====  =========  =====  ========
margin, ns        now   worst c-a  guard  new
================  ====  =========  =====  ========
hold_margin       0.05  -0.128     0.02   0.15
sram_hold_margin  0.10  -0.198     0.02   0.22
================  ====  =========  =====  ========

Cost
----

In view a, 1,049 scan link endpoints and 446 other endpoints lie between
0.05 and 0.15 ns, and 132 SRAM input endpoints between 0.10 and 0.22 ns.
These get delay cells at the new margins. None of them has under 1 ns of
setup slack at the slow corner (the least are 6.0 ns for scan links, 3.5 ns
for other endpoints and 1.6 ns for SRAM inputs). With one
``sg13g2_dlygate4sd3_1`` (16.3 um2) each, the 1,627 endpoints would add
about 26,600 um2, 2.4 % of the cell area. Repair can share a cell between the
ends of one net, so this is an upper bound where one cell an endpoint is enough.

Checks seen to fail
-------------------

Each on a bad input in a scratch folder, with exit status 1:

=========================================================  ======================================================
bad input                                                  message
=========================================================  ======================================================
``GRT_DB`` naming no file                                  ``FAIL: GRT_DB: no file ...``
global route slack report edited to 0.120 ns fast hold     ``worst hold grt func report 0.1200 ns, this view
                                                           0.0819 ns FAIL``
sign-off's slow SPEF (capacitance x 1.12) as the fast one  ``worst hold sign-off func report 0.0785 ns, this view
                                                           0.0817 ns FAIL``, the same for shift
empty sign-off hold report                                 ``FAIL: no slack line in .../hold.rpt``
sign-off view without the final view's endpoints           ``FAIL: no endpoint file .../final.tsv: run the grt and
                                                           final views first``
an endpoint line with ``n/a`` as slack                     ``FAIL: .../final.tsv: cannot read line ...``
``HOLD_VIEW=route``                                        ``FAIL: HOLD_VIEW is route, not grt, final or signoff``
=========================================================  ======================================================

With a 5 ps tolerance the slow SPEF passed (3.2 ps off), so the tolerance is
2 ps.

Not checked
-----------

* No layout was run with the new margins. The cell count, area, congestion
  and setup cost are estimates from view a of ``release_efd44d4``, and the
  next layout run's sign-off is the real test.
* Only one layout was measured. The builds of ``release_e695365`` and
  ``release_0771ac2`` are gone.
* The clock tree stage's repair, which uses the same margins on placement
  estimates, was not compared with sign-off.
* Hold at the slow and typical corners was not compared. At the slow corner
  every hold path has over 0.27 ns at sign-off.
* Views a and b read the platform's I/O library and sign-off the kit's, which
  differ in templates and attributes. Only port paths use them, and view c
  gives sign-off's worst slack.
