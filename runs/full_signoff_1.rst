First full sign-off run
=======================

The first routed GDS (flow of commit ``2cd9e0e`` before its last edits to
the clock tree stage, RTL of ``6ff1b27``) went through every sign-off check
in both modes and at all three corners. Bench, gate simulation, coverage,
mutants, equivalence, the RTL comparison, crossings, structure, placement,
grid, antenna, parasitics, clocks, power, IR drop and LVS passed. Four items
failed.

::

  FAIL  electrical   slew/func/slow_1p08V_125C: worst g_pad_scan_out[1].u_pad/c2p 2.687 ns (at most 2.5)
  FAIL  slack        hold/shift/slow_1p08V_125C: -1.9141 ns, scan_in[1] to u_core.u_rx_link.data_q[0]$_DFF_PN0_/SCD
  FAIL  routing      top_layer: 44 nets above Metal5: clk_core on TopMetal2 at 1125.000 105.000 um ...
  density            Activ 29.83% (min 35), GatPoly 9.18% (min 15), Metal2 34.41% (min 35)

The project's clock script on the same layout, with the parasitics that
sign-off extracted, gave at the slow corner:

::

  clk_core skew                        0.571 ns  target 0.600 ns  PASS
  clk_core insertion delay             2.714 ns  target 3.500 ns  PASS
  rx_clk insertion delay               1.692 ns  target 3.500 ns  PASS
  receive data-minus-clock spread      0.013 ns  target 0.600 ns  PASS
  transmit pin transition spread       0.805 ns  target 0.800 ns  FAIL

Causes and fixes
----------------

* The scan_out gates are constant under the function-mode case analysis, so
  repair never buffered their long nets to the south pads. A buffer beside
  each gate now drives the net.
* In shift mode scan_in reaches the first flop of its chain about 2 ns
  before the clock tree delivers the edge, and the flow's function-mode SDC
  gives that path no hold check. Four delay cells after each scan_in pad now
  cover the tree's insertion delay.
* tx_clk reached its pad 0.53 to 0.80 ns before the data lanes, which leave
  their flops on the same edge (data 16.43 to 16.70 ns, clock 15.89 ns). A
  delay cell in front of the tx_clk pad now brings the clock edge into the
  data's spread.
* The 44 nets above Metal5 are the chip's signal ports, which the pad
  placement drew on TopMetal2 over the bond pads. No signal wire runs above
  Metal5. The bond pad's pin spans Metal2 to TopMetal2, so the ports are now
  drawn on Metal5 over the same pads.
* Density: the kit's fill script runs here without its Activ and GatPoly
  step, which does not finish on a die of this size. An own tiled fill is
  the fix.

The DRC check itself was still running when this record was written; the
kit's bond pad against its I/O cell gave the Pad.fR markers that sign-off
notes and does not count.
