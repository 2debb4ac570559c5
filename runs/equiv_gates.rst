Gated RTL against release 1.2
=============================

Release 1.3's RTL (commit ``7d64da3``, merged in ``58de52d``) puts a clock
gate (``dcu_clock_gate``, an ``sg13g2_slgcp_1`` with ``scan_en`` on its test
enable) in front of registers that release 1.2 loads through an enable or on
every cycle. Synthesis of the gated RTL keeps 73 gates, 66 of them new:

================================  =========  ====================================  ======================
registers                         gates      enable                                release 1.2
================================  =========  ====================================  ======================
staged shot_u, shot_v, dose,      4          write to the register's address, or   enable flop, same
centre                                       ``!rst_n``                            write decode
staged cx[0..9], cy[0..9]         20         as above                              as above
staged group[0..31]               32         as above                              as above
SRAM read registers (``rdata``)   10         ``read_done`` (a read in the cycle    loads every cycle
of the four wrappers                         before), or ``!rst_n``
================================  =========  ====================================  ======================

We proved the gated RTL equal to release 1.2's RTL with ``make equiv-gates``
and the gated RTL's synthesized netlist equal to the gated RTL with ``make
equiv-synth``. Both ran on the RTL of ``58de52d``.

Proof copy
----------

``scripts/gate_model.py`` copies ``rtl/`` into the build folder and compares
each file with release 1.2's (``git archive ea08940 rtl``). Every gate that
release 1.2 lacks becomes a wire ``<gate>_enable`` with the gate's enable OR
its test enable, and every ``always_ff`` on the gated clock moves to the
gate's input clock and loads only when that wire is true. An asynchronous
clear stays ahead of the enable. The script stops if a new gate drives no
flop, and it found all eleven gate declarations (seven in
``lane_settings.sv``, of which three are arrays, and one in each wrapper).

The macros are boxes to the equivalence tool, so their DOUT may change in any
cycle. Release 1.2's read register follows such a change and the gated one
does not, so a chip proof with the read gates as enables cannot pass, and we
split the proof in two:

* The chip proof uses a second proof copy, in which the read gates' enable is
  ``1'b1``. The read registers then load every cycle, as in release 1.2, and
  the lane setting gates are taken as their enables.
* Each wrapper's gated read register, with its gate as its enable, is proved
  against release 1.2's wrapper on its own (``scripts/read_register_model.py``).
  Both wrappers get the same stand-in macro, whose DOUT is a register that
  takes a free value (a box output common to both designs) on a read access
  (MEN and REN) and holds otherwise. A harness gives both sides the reset of
  the core, asserted at once and released on a clock edge, and keeps reads
  out of reset.

Together these show the gated RTL equal to release 1.2's RTL for any macro
whose DOUT changes only on a read access. The kit's behavioural models, which
the locked bench uses, behave that way, and the bench passes on the gated
RTL in all twelve runs (sign-off run ``mutants`` below). That the macros
themselves keep DOUT between reads is not proved.

Results
-------

Both jobs run in function mode (``scan_en`` and ``test_mode`` at 0, pads read
as wires so that the constants reach the logic) with ``race: hold``.
``tools/README.rst``, Equivalence, says why. The make target took 39 s,
synthesis of the proof copy included, on ``58de52d``'s RTL with the scripts
as committed, and 43 s again on a clean copy of ``0c74c46``. From the first
run::

  dcu_sram_256x64     Verdict: EQUIVALENT (exit 0)
  dcu_sram_2p_256x32  Verdict: EQUIVALENT (exit 0)
  dcu_sram_256x48     Verdict: EQUIVALENT (exit 0)
  dcu_sram_64x64      Verdict: EQUIVALENT (exit 0)
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants:
  scan_en=0, test_mode=0; the golden powers up in whatever state serves; race: hold
  (what a clear or preset does at the clock's edge is taken as settled); golden_x:
  dont_care (an x in the golden may be any value); control_rule: off (glitches on clocks
  and resets are not looked for); boxes, compared at their pins alone: 28

==========================  ================  ======================================  ============  ========
proof                       reference         compare points (of the reference)       verdict       checker
==========================  ================  ======================================  ============  ========
chip, read registers as     release 1.2 RTL   2,653: 24 outputs, 2,608 macro pins,    EQUIVALENT    18.3 s
in release 1.2                                21 register inputs
dcu_sram_256x64             release 1.2       65: 64 ``rdata`` bits, 1 box pin        EQUIVALENT    1.6 s
dcu_sram_2p_256x32          release 1.2       33: 32 ``rdata`` bits, 1 box pin        EQUIVALENT    0.9 s
dcu_sram_256x48             release 1.2       49: 48 ``rdata`` bits, 1 box pin        EQUIVALENT    1.1 s
dcu_sram_64x64              release 1.2       65: 64 ``rdata`` bits, 1 box pin        EQUIVALENT    1.5 s
gated netlist               gated RTL         2,895: 24 outputs, 2,652 macro and      EQUIVALENT    28.9 s
(equiv-synth)                                 pad pins, 219 register inputs
==========================  ================  ======================================  ============  ========

``make equiv-synth`` took 70 s with synthesis (47,346 cells, 73 of them
``sg13g2_slgcp_1``). Its job leaves the pads as boxes and holds no input,
so there the gates' test enable is compared too. Synthesis of the chip proof
copy gave 51,255 cells with the 7 gates of release 1.2.

Not proved
----------

* The read registers against the kit's macros. With the macros as boxes their
  equality rests on the stand-in macro above and on the locked bench, which
  runs with the kit's behavioural models. A chip proof with the read gates as
  enables was not run.
* Reads around reset. Without the harness's reset and read rules the wrapper
  proofs fail, and the checker's traces show two cases. A read in the last
  cycle of reset is lost, because ``read_done`` is still held clear at the
  edge that ends reset and the read register then waits for the next read.
  A reset pulse that falls between a read and the next edge clears
  ``read_done`` with no edge in reset. The core's reset cannot do the second.
  Whether any wrapper's enable can be high in reset was not checked. The
  shot buffer, grid store and predictor drive them from their own state and
  from bus requests.
* Test mode. With ``scan_en`` at 1 every gated register loads on every cycle,
  unlike release 1.2, as intended for scan.
* A clock edge and the end of reset together. ``race: hold`` takes the clear
  as still active at that edge, which the core reset synchronizer and timing
  sign-off's removal checks provide. Without it the first chip run failed at
  exactly that edge (frame 6, the staged ``shot_u`` register loading as reset
  ended, since the proof copy's enable holds ``!rst_n``).

Failing runs
------------

The target was seen to fail on a bad input given as ``GATE_CHANGE``:

* ``GATE_CHANGE='dcu_sram_64x64.u_read_gate=(enable&&!write)||!rst_n'``, the
  shot buffer wrappers' read gate opened in the read cycle itself. The
  first three wrappers passed, and the fourth failed in 0.4 s. Make stopped
  before the chip proof::

    dcu_sram_64x64
    Verdict: NOT-EQUIVALENT (exit 1)
    the designs differ at rdata[0] in frame 8; suspect cell _0373_ (sg13g2_nand3b_1)
    make: *** [Makefile:115: build/dcu/equiv_gates/chip.pass] Error 1

* ``GATE_CHANGE='u_gate_dose=centre_load||!rst_n'``, the staged dose register
  loaded by writes to CENTRE. The wrapper proofs passed, and the chip proof
  ended without an answer after 809 s (a first attempt was stopped by hand
  after 190 s). Make failed, as it must on exit 2, but the checker found no
  trace of the difference, which needs an SPI write, a commit and a shot to
  reach a pin::

    diagnosis: no trace: no run was found that reaches a case in which the designs
    part; 136 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    make: *** [Makefile:120: build/dcu/equiv_gates/chip.pass] Error 2

So a wrong lane setting gate makes the target fail, but only as an
unanswered proof, after about 14 minutes.

Before the job had its constants and ``race: hold``, the chip proof ended as
``NOT-EQUIVALENT (exit 1)`` after 104 s, and in a copy with the constants
alone again after 95 s, both at the reset edge described above.

RTL change found in the work tree
---------------------------------

During this work a further RTL revision appeared in the work tree's index,
staged but not committed (gates in ``rx_link``, ``reg_file``, ``predictor``,
``shot_buffer``, ``grid_store`` and ``tx_compose``, and the wrappers' read
gates taken out again). It is not part of this branch. Every run above used
the RTL of ``58de52d``. The proof copy script stops on that revision's
predictor, whose gates sit in a generate loop and drive registers through an
indexed clock (``rtl/predictor.sv: gate u_gate drives no flop``), so ``make
equiv-gates`` needs work before it can judge that revision.
