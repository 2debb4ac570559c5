Own checks, final netlist equivalence and CI
============================================

Runs of 21 December 2026 on branch ``checks`` (commits ``f2bc0ae`` to
``53d33ce``). The final netlist is that of run ``release_0771ac2``,
copied with its synthesis folder into a
scratch build (``make ... BUILD=build/dev/dcu``), since the RTL, synthesis
script and layout stages are unchanged since ``0771ac2``. Synthesis in CI
wrote a netlist identical to that build's.

Benches that fail loudly
------------------------

``tests/scan/scan_tb.sv`` and ``tests/xcheck/xcheck_tb.sv`` end every failure
with ``$fatal``. The four-state bench compares the ID register with
``0x44435531`` (``doc/interface.rst``, Registers; read back as 48 bits with
zeros above) and stops on a mismatch or an unknown bit. ``make scan-sim``,
``make xcheck`` and ``make xcheck-netlist`` print the bench's lines and pass
only when the simulator exits 0 and the log holds the line ``SCAN PASS`` or
``XCHECK PASS``; anything else prints the log's last 20 lines and fails.
``make xcheck-netlist`` runs the four-state bench on ``XCHECK_NETLIST``
(default: the final netlist) with the kit's cell models and ``-nospecify``,
and ``make signoff`` runs it on the final netlist.

Passing runs::

  make xcheck (in make ci)                ID read as 000044435531, expected 000044435531
                                          4000 cycles checked from reset, 0 with an unknown output
                                          XCHECK PASS
  make xcheck-netlist, final netlist      the same three lines, 3.6 s
  make scan-sim, final netlist            chain 0..3: 2296 flops, 4608 bits checked, 0 wrong
                                          SCAN PASS, 19 s

Each on a bad input, made in ``build/dev/bad/`` (with ``CHECKS_DIR`` pointed
there): every one stopped with ``$fatal``, the simulator exited 1, the rule
printed the log's tail and ``FAIL: simulator exit status 1, line 'XCHECK
PASS' missing`` (or ``SCAN PASS``), and make failed.

* RTL with a wrong ID: ``make xcheck XCHECK_FILES=...``, a file list with a
  copy of ``rtl/dcu_pkg.sv`` whose ``ID_VALUE`` is ``32'h4443_5530``::

    FATAL: tests/xcheck/xcheck_tb.sv:123: XCHECK FAIL: ID read as 000044435530, expected 000044435531

* Final netlist with ``irq`` unknown (pad ``u_pad_irq`` driven by ``1'bx``),
  ``make xcheck-netlist XCHECK_NETLIST=...``::

    FATAL: tests/xcheck/xcheck_tb.sv:135: XCHECK FAIL: 4000 cycles with an unknown output

* Final netlist with ``spi_miso`` unknown (pad ``u_pad_spi_miso`` driven by
  ``1'bx``)::

    FATAL: tests/xcheck/xcheck_tb.sv:120: XCHECK FAIL: ID read with an unknown bit: xxxx...

* Final netlist with a broken chain: the scan enable (SCE) of flop
  ``u_core.u_corr.u_grid.u_grid_oe.rdata[7]`` on a tie-low net, so the chains
  still trace whole; ``make scan-sim SCAN_NETLIST=...``::

    chain 0: 2296 flops, 4608 bits checked, 4608 wrong
    FATAL: tests/scan/scan_tb.sv:110: SCAN FAIL: 4608 bits wrong

Equivalence of the final netlist
--------------------------------

``make equiv-final`` runs the equivalence script in ``tools/`` with the job
of the placed netlist on ``build/dcu/final/dcu.v``, in function
(``scan_en`` = 0, ``test_mode`` = 0, ``scan_out`` off both sides).
``make signoff`` runs it. The tool needed no change. On the final netlist of
``release_0771ac2`` it proved the two equal in 18 to 22 s, with registers
free and the inputs above held at constants (the verdict line is kept with
the tool notes in ``tools/README.rst``).

2,649 compare points, all compared. The two cells let off are the antenna
diodes ``ANTENNA_1`` and ``ANTENNA_2`` (``sg13g2_antennanp``). Clock tree and
repair buffers, 355 hold delay cells, 1,477 tie cells and the two lockup
latches (which feed only scan data inputs) are compared as logic.

On bad inputs, both on SRAM pins:

* one tie cell made ``sg13g2_tiehi`` instead of ``sg13g2_tielo``
  (``u_grid_oe.u_macro_10583``): ``NOT-EQUIVALENT (exit 1)`` at
  ``u_grid_oe.u_macro.A_BIST_DIN[2]``, suspect cell that tie cell; through
  ``make equiv-final`` on a scratch build holding it, make failed after 67 s;
* the hold delay cell ``hold17777`` made an inverter: ``NOT-EQUIVALENT
  (exit 1)`` after 85 s.

CI
--

The sign-off call of ``make ci`` now reads ``--only
lock,design,bench,coverage,mutants``, and ``make fill-test`` is gone from it.
``make ci`` at ``a4f52c4`` on a clean build folder (``rm -rf build/*``; load
average 0.02 before the start) passed in 10 min 10 s (610 s; the last
recorded CI took 496 to 510 s with the fill test). The machine also carried
this session's equivalence and simulation runs then, with a load average of
up to 13 on 15 cores.

===============================================  =====================================
part                                             wall time
===============================================  =====================================
model self-test, cases current                   2 s
sign-off call: bench, coverage, mutants          5 min 40 s; bench 80 s and coverage
                                                 82 s beside the mutants' 339 s
four-state check on the RTL                      1 s
synthesis, layout to placement, floorplan check  75 s (synthesis 22 s, placement 38 s)
scan shift simulation, equivalence (placed)      42 s
early sign-off run                               2 min 30 s
===============================================  =====================================

Coverage passed: lines 100% (992 of 992), branches 99.8% (443 of 444; the
one left is the ``else`` at ``rtl/spi_target.sv:77``), no place that switches
coverage off.
