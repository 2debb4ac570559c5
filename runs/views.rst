Hand-off views
==============

``make views`` writes the views for chip integration into ``build/dcu/views``
from the final database, the final GDS and sign-off's extracted parasitics of
the same build. It expects ``make signoff`` to have run. The run below used the
layout of run ``release_0771ac2``.

====================  ===============================================  ==========  ====================================
file                  content                                          corner      read back
====================  ===============================================  ==========  ====================================
dcu.gds               final GDS with pad ring, seal ring and fill      all         KLayout, top cell and die outline
dcu.v                 netlist without supplies, cells without logic    all         timer, flat at each corner
                      (fill, bond pads, pad corners and fillers) out
dcu_pwr.v             netlist with supplies, every instance            all         timer, linked, instances and supplies
dcu.lef               abstract with pins and obstructions              all         timer, in the wrapper
dcu_func.sdc          function mode, written for the final netlist     all         timer, flat and in the wrapper
dcu_func_source.sdc   the project's function-mode SDC with reasons     all         no, a copy
dcu_shift.sdc         shift mode, written for the final netlist        all         timer, flat at slow with SPEF
dcu_shift_source.sdc  the project's shift-mode SDC with reasons        all         no, a copy
dcu_CORNER.lib        Liberty model of the function mode               one each    timer, in the wrapper
dcu_CORNER.spef       sign-off's extraction                            one each    timer, flat with dcu.v
====================  ===============================================  ==========  ====================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

How they are made
-----------------

Each view is written by the router in a session of its own. The Liberty
models come one corner a session, from the function-mode SDC with the
board's driving cell taken out, and with that corner's SPEF read. The written
SDCs are read from the project's SDC on the final database, with scan enable
held low in function as at sign-off. They lose the comments, so the source SDC
goes beside each one.

The hand-off carries sign-off's SPEF rather than the final stage's own. Sign-off
scales one extraction to each corner, and it leaves the pads' pin metal off
the port nets. The final stage's extraction puts about 1.5 pF of it on each
port net.

The inputs are hashed into ``build/dcu/views_check/inputs.sha256``, so
``make views`` never starts a layout stage. ``make -n views`` on a tree holding
only ``final/`` and sign-off's ``parasitics/`` listed the view sessions and
nothing else. A SPEF older than the final DEF stops the target.

The read-back check
-------------------

At each corner the timer reads the final netlist with its SPEF and
``dcu_func.sdc``, with propagated clocks, and writes one figure set per port.
A second session reads the abstract LEF and the Liberty model, makes a wrapper
module with one instance of ``dcu``, and reads the port constraints of the
same SDC. It fails if a port of the netlist is missing from the LEF or the
model, if an SDC command is not one it knows, if a line of the flat table is
not understood, or if a flat driver with loads has no parasitics.

Some figures can't be compared as they stand, and are changed on both sides:

* Bounds with ``-ignore_clock_latency`` (rst_n, shot_strobe, scan_in, irq)
  are read with the latency counted, because the model holds the clock tree
  inside its arcs. Such rows read ``setup+lat``.
* Outputs timed against the forwarded clock (tx_data, tx_frame) are compared
  by their clock-to-output delay from the launching clock edge, because the
  model has no generated clock.
* A path that the flat timing captures in tx_clk_div is captured on clk_core
  in the wrapper, with clk_core's uncertainty. The check expects the
  difference of the two uncertainties there (222.2 ps of setup).
* A port's bound can end on an inner pin that no clock captures, which a
  Liberty model, holding checks against clocks only, can't carry. On
  release 1.6's layout rst_n's bound ends at the test inputs of the four
  reset bypass muxes, which the function mode's case analysis turns off. The
  flat step writes such ends to ``unclocked_CORNER.tsv``, the port's figure
  comes from its clocked ends, and the comparison lists each end with its
  slack as not in the model. Before this rule the check stopped on rst_n at
  the slow corner of release 1.6's layout (run ``release_0814a1a``): the flat
  worst, 4.407 ns, ended unclocked at the receive reset synchronizer's bypass
  mux, and the model's 5.470 ns was the synchronizer's recovery check in
  rx_clk. Lines from the slow corner of that layout::

    rst_n          setup+lat     4.4071         -        -  not in the model: ends unclocked at u_core.u_clock_reset.u_rx_reset_sync.u_bypass.u_cell/A1
    rst_n          setup+lat     4.9288         -        -  not in the model: ends unclocked at u_core.u_clock_reset.u_memory_bypass.u_cell/A1

The model's arcs carry no derate, so the wrapper keeps the SDC's derates. The
tolerance is 25 ps a port, check and corner. Its derivation is next to the
value in ``flow/views_check.tcl``, and one term of it is a measured 19 ps
whose cause was not traced.

Results
-------

All three corners pass::

  VIEWS PASS slow_1p08V_125C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS typ_1p20V_25C: 62 port checks within 25.0 ps of flat timing
  VIEWS PASS fast_1p32V_m40C: 62 port checks within 25.0 ps of flat timing

On release 1.6's layout, in run ``release_488cfa2``, the same three lines
came out, each after rst_n's four unclocked ends, and the whole ``make
views`` took 41 s. The table and lines below are from the layout of run
``release_0771ac2``.

Largest difference of model against flat by kind of check, after the expected
uncertainty offset, in ps:

==================  ==========  ======  ======  ======
check               rows        slow    typ     fast
==================  ==========  ======  ======  ======
setup               10          7.5     0.7     0.6
hold                11          5.2     0.3     0.6
setup+lat           7           15.1    7.0     3.2
c2o_max             17          18.5    13.9    6.6
c2o_min             17          13.7    7.6     3.5
==================  ==========  ======  ======  ======

The other rows are the three clock inputs, the untimed pins (scan_en,
test_mode, scan_out, the hold side of the bounded inputs), and tx_clk. Lines
from the slow corner::

  rx_data[0]     setup          5.898     5.890     -7.5  ok
  spi_miso       hold           6.107     6.102     -5.2  ok
  scan_in[0]     setup+lat      6.673     6.880    207.1  ok, +222.2 ps of uncertainty, tx_clk_div taken as clk_core
  tx_clk         arrival        9.638    no arc        -  known: no arc in the model
  tx_data[10]    c2o_max        9.279     9.260    -18.5  ok

The full tables are in ``build/dcu/views_check/check_model_CORNER.log``. A
whole ``make views`` took 37 s on 4 threads.

Trials on bad inputs
--------------------

Each trial used links to the built views in a scratch folder, with one file
changed, and ran both steps of ``flow/views_check.tcl`` at the slow corner:

* 0.1 ns added to every value of the setup arc of rx_data[0] in the Liberty
  model. Exit 1::

    rx_data[0]     setup          5.898     5.790   -107.5  FAIL
    VIEWS FAIL slow_1p08V_125C: 1 of the port checks disagree or are missing

* The pin scan_out[2] taken out of the abstract LEF. Exit 1 with
  ``VIEWS FAIL: abstract LEF lacks the ports scan_out[2]``.
* A ``set_clock_latency -source`` line added to ``dcu_func.sdc``. Both steps
  exit 1 with ``VIEWS FAIL: unparsed SDC command``.
* On release 1.6's layout, the comparison step with ``unclocked_CORNER.tsv``
  removed exits 1 with ``VIEWS FAIL: ... unclocked_slow_1p08V_125C.tsv is
  missing``, and with a line of three fields in it with ``VIEWS FAIL:
  unparsed line in ...``.

``make views`` with the parasitics folder set to a missing one stopped with
``views: .../slow_1p08V_125C.spef is missing, run make signoff first``, and
after a touch of the final DEF with ``... is older than the final DEF``.

The other views
---------------

``make views`` also reads back the rest. The netlist with supplies must link
in the timer with as many instances as the final DEF's COMPONENTS and with
the four supply nets. The shift-mode SDC is timed flat on the plain netlist
with the slow SPEF, and every command must be taken and no path missed. The
GDS is read by KLayout, and must have one top cell, ``dcu``, on the final
DEF's die outline. On the layout of run ``dev_ocv3``::

  VIEWS PASS dcu_pwr.v: 144633 instances, as in the final DEF, with VDD, VSS, IOVDD and IOVSS
  shift mode, slow corner, worst setup slack 1.468 ns
  shift mode, slow corner, worst hold slack 0.274 ns
  VIEWS PASS dcu_shift.sdc: read on dcu.v with dcu_slow_1p08V_125C.spef
  VIEWS PASS dcu.gds: top cell dcu, 514 cells, outline 2250 x 2860 um as in the final DEF

The shift slacks equal sign-off's for that mode and corner. Each failed once
on a bad copy: one instance taken out of the netlist with supplies
(``dcu_pwr.v holds 144632 instances, the final DEF 144633``), an unknown
command added to the shift SDC (``invalid command name``), and the GDS's top
cell renamed (``has top cells ['chip'], not dcu``).

On the layout of ``dev_ocv3`` the port check first stopped at shot_strobe.
Repair had put an antenna diode on that port's net, and its input pin is an
endpoint of the port's bound, with no clock. The check now passes over
antenna diodes when it takes a port's worst path.

What integration must know
--------------------------

The Liberty model does not carry the forwarded clock. tx_clk has no arc, and
the model launches tx_data and tx_frame on the falling edge of clk_core,
where the chip launches them on the falling edge of tx_clk_div. That edge
comes with a rising edge of clk_core. The transmit window must therefore be
timed on the flat netlist with its SPEF and ``dcu_func.sdc``.

With the bounds of ``dcu_func.sdc`` as written, the model and the flat timing
disagree by the clock insertion delay. In a trial session at the slow corner
the wrapper read irq at -0.634 ns and rst_n at 4.052 ns, against 1.741 and
3.042 ns flat. These pins are asynchronous, and their bounds are the chip's
own.

Not checked
-----------

* The GDS is read back for its top cell and outline only. It is a copy of
  the one that sign-off checked. The netlist with supplies is read for its
  instances and supply nets, not timed.
* The abstract LEF is read for its pins only. Its obstructions and pin shapes
  are not checked against the GDS.
* The Liberty model is checked at the ports under the function mode's own
  load and driving cell. Other loads and slews, its pin capacitances and
  limits, and the clock pins' own arcs (insertion, pulse width, period) are
  not compared.
* The shift mode has no Liberty model.
