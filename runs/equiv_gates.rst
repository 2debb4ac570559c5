Gated RTL against release 1.2
=============================

Release 1.3's RTL puts a clock gate (``dcu_clock_gate``, an
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable) in front of registers
that release 1.2 loads through an enable or on every cycle. Synthesis of the
final RTL (commit ``18371b0``) keeps 92 gates, 85 of them new:

=====================  =====  ==========================================  ===========================
registers              gates  enable                                      release 1.2
=====================  =====  ==========================================  ===========================
lane settings, staged  56     a write stage's write to the register's     enable flop, decode of the
                              address, or ``!rst_n``                      bus request
predictor (both)       14     a write to a staged register's address, or  enable flop
                              an arrival not dropped (``hold``), or
                              ``!rst_n``
rx_link words          3      the toggle's change, or ``!rst_n``          enable flop
reg_file ``irq_mask``  1      a write to IRQ_MASK, or ``!rst_n``          enable flop
grid store             2      a grid page access (write buffer), the      enable flop, answer loaded
                              answer cycle or its acknowledge             every cycle
                              (``bus_rdata``), or ``!rst_n``
shot buffer            4      a valid of the stage (receive, width and    loaded every cycle
                              write stages), the answer cycle or its
                              acknowledge, or ``!rst_n``
tx_compose ticks       1      slot 2, or ``!rst_n``                       enable flop
grid SRAM ``rdata``    4      ``read_done`` (a read in the cycle          loaded every cycle
                              before), or ``!rst_n``
=====================  =====  ==========================================  ===========================

The lane settings also gained a write stage, which loads the staged
registers one cycle after the bus request, and the shot buffer's stages now
hold their value in cycles without a valid.

Why the chip proof had no answer
--------------------------------

The chip proof of the intermediate RTL (73 gates, ``58de52d``) passed in
18 s. On the final RTL the same job ended ``INCONCLUSIVE (exit 2)`` after
13.5 minutes, and again after 949 s of search with the reset named
(``--reset rst_n=0``, new in the netlist job)::

    diagnosis: points that differ, with registers paired by name or behaviour (1968):
    _3360_[0]:data, _3360_[1]:data, _3360_[2]:data, _3360_[3]:data and 1964 more
    diagnosis: suspect: u_core.u_rx_link.x_word[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) net at its data
    diagnosis: no trace: no run was found that reaches a case in which the designs
    part; 136 registers of the golden stayed unknown

Register ``_3360_`` is release 1.2's ``x_word``. At the failing points
``x_sync`` equals ``x_prev``, so the proof copy's ``x_word`` loaded through
the gate's ``!rst_n`` term, which release 1.2 lacks. The term opens the gate
only while the flop's own clear holds it, so the difference never reaches a
register, but the search compares next-state functions and did not see
that. Every new gate has the term.

A second trial left that term out where every flop behind the gate has the
same clear (``scripts/gate_model.py --drop-reset-terms``). The pairing of
``x_word`` then held, and 96 points were left, all on the read answers
(``bus_rdata``) of the grid store and the shot buffer. Release 1.2 writes
zero there in every cycle without an answer, whereas the gated register
holds its last answer until the acknowledge cycle. The two are equal only
from reset, because a non-zero answer is always followed by an acknowledge.
The chip search did not find that relation in 763 s (exit 2).

Proof on the final RTL
----------------------

Each changed module is now proved on its own against release 1.2's module
(``scripts/unit_model.py``, run by the unit job). A harness gives both sides
the ports of the gated module, and release 1.2's module leaves ``scan_en``
unread. The harness releases the module's reset on a clock edge, as the core
reset synchronizer does, and ``rx_link`` gets both of its resets in that way,
one on ``clk`` and one on ``rx_clk``. Both designs start from ``rst_n=0``
and every other input is free, which covers any input that the rest of the
chip gives. The macros are boxes compared at their pins. Unit proofs of
every changed module therefore prove the chip, once the changed files that
remain are shown to add wiring alone. The target checks that
``dcu_core.sv`` and ``correction_path.sv`` differ from release 1.2 only by
``.scan_en(scan_en)`` connections, and it stops on any other changed file
that no proof covers.

The proof copy is that of the chip proof: each new gate as its enable, with
the reset term left out as above, the grid read gates and the shot buffer's
three stage gates at ``1'b1`` as release 1.2 has them, and the lane
settings' write stage taken out (``--bypass``), so that a write loads the
staged register in the cycle of its request. The read registers behind the
grid read gates are proved one wrapper at a time, as before, against a
stand-in macro whose DOUT changes only on a read access.

``make equiv-gates`` on commit ``2d7f156`` took 26 s, with every job in
function mode (``scan_en`` at 0), ``race: hold`` and ``control_rule: off``::

  rx_link
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants:
  scan_en=0; the run starts from a reset, no tick of any clock counted: rst_n=0; the golden
  powers up in whatever state serves; race: hold (what a clear or preset does at the
  clock's edge is taken as settled); control_rule: off (glitches on clocks and resets are
  not looked for)

====================  ===========  =================================  ==========  =======
proof                 reference    compare points                     verdict     checker
====================  ===========  =================================  ==========  =======
rx_link               release 1.2  100: outputs                       EQUIVALENT  0.3 s
reg_file              release 1.2  122: outputs                       EQUIVALENT  0.4 s
predictor             release 1.2  686: 93 outputs, 590 macro pins,   EQUIVALENT  2.0 s
                                   3 register inputs
lane_settings         release 1.2  1,485: 1,482 outputs, 3 register   EQUIVALENT  1.8 s
                                   inputs
grid_store            release 1.2  1,113: 241 outputs, 872 macro      EQUIVALENT  1.1 s
                                   pins
shot_buffer           release 1.2  677: 121 outputs, 556 macro pins   EQUIVALENT  4.9 s
tx_compose            release 1.2  40: outputs                        EQUIVALENT  4.0 s
grid read register    release 1.2  49: 48 ``rdata`` bits, 1 box pin   EQUIVALENT  1.3 s
synthesized netlist   gated RTL    2,952: 24 outputs, 2,652 macro     EQUIVALENT  19.7 s
                                   and pad pins, 276 register inputs
====================  ===========  =================================  ==========  =======

The grid read register is that of ``dcu_sram_256x48``, and the synthesized
netlist row is ``make equiv-synth``.

``make equiv-synth`` on ``18371b0``'s RTL took 37 s with synthesis (46,560
cells, 92 of them ``sg13g2_slgcp_1``). Its job leaves the pads as boxes and
holds no input, so there the gates' test enable is compared too.

The check fails on a wrong enable
---------------------------------

Each bad enable was given as ``GATE_CHANGE``:

===================================================  =============  ==========================================
``GATE_CHANGE``                                      failing proof  end
===================================================  =============  ==========================================
``u_gate_dose=centre_load||!rst_n``                  lane_settings  ``NOT-EQUIVALENT (exit 1)``, make failed
                                                                    after 20 s (dose loaded by CENTRE writes)
``u_x_gate=(x_sync^x_prev)||rst_n``                  rx_link        ``NOT-EQUIVALENT (exit 1)``, make failed
                                                                    after 6 s (reset term inverted)
``shot_buffer.u_answer_gate=read_delay[1]||!rst_n``  shot_buffer    ``NOT-EQUIVALENT (exit 1)``, make failed
                                                                    after 21 s (answer held through the
                                                                    acknowledge)
===================================================  =============  ==========================================

From the first::

  Found difference for PO: dose[0] (index 0)
  diagnosis: suspect: u_unit.staged_centre[0]$_DFFE_PN0P_ (sg13g2_dfrbpq_1) net at its data
  Verdict: NOT-EQUIVALENT (exit 1)
  make: *** [Makefile:145: build/dcu/equiv_gates/chip.pass] Error 1

The same dose change had ended as an unanswered chip proof after 809 s on
the intermediate RTL. An inverted reset term is not left out by
``--drop-reset-terms``, which drops only ``!CLEAR`` of the flops' own clear.

What rests on the bench
-----------------------

* The lane settings' write stage. The proof takes it out, so the one-cycle
  delay of a staged load is covered by the locked bench alone, which passes
  all twelve runs (``make bench`` and sign-off run ``mutants``). The register
  file answers a read of a staged register from the bus in the request
  cycle, and no read or commit comes within one cycle of a write.
* The shot buffer's stages. With their gates open every cycle the proof
  holds them as release 1.2 has them. Gated, they hold the last valid's
  data, which reaches the SRAMs' data pins in cycles without a write, where
  release 1.2 shows other values. No output differs, but a pin-level proof
  with the macros as boxes cannot show that.
* The read registers against the kit's macros. Their proof rests on the
  stand-in macro, and the bench runs with the kit's behavioural models.
* Reads around reset. The wrapper harness keeps reads out of reset, and a
  read in the last cycle of reset is lost behind the read gate, as noted for
  the intermediate RTL.
* Test mode. With ``scan_en`` at 1 every gated register loads on every cycle,
  unlike release 1.2, as intended for scan. Only ``make equiv-synth``
  compares the test enable, against the gated RTL.
* A clock edge and the end of reset together, which ``race: hold`` takes as
  still in reset. The core reset leaves its synchronizer on a clock edge and
  timing sign-off checks its removal.

Not run: the chip proof of the final RTL with the unit proofs' proof copy
and a budget over 15 minutes, and the equivalence of a placed or final
netlist of the gated RTL.
