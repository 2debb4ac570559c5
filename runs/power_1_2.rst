Power of release 1.2 by clock unit and register bank
====================================================

Release 1.3 is to add clock gates in the RTL, and each one needs a reason in
power. This record breaks down the power of release 1.2 (run
``release_ea08940``, commit ``ea08940``) from that run's sign-off outputs,
measures the load rate of every register bank with a load condition on the
bench's workload case, times each bank at the slow corner, and selects the
banks that the plan's rule allows to gate. Sign-off's power check was not run
again, so the run table has no new row.

Power by class
--------------

Sign-off's power check measures the final netlist with the typical corner's
parasitics, in mode func, on the gate-level activity of the bench's workload
case (780,985 ns), without glitches. Its classes are its own: clock is every
instance with an output pin that carries a clock (tree buffers, the seven
gates, the three clock muxes and the SRAM clock delay cells), sequential is
every register with its whole power, and pads and SRAMs are counted apart.
The power script's log (``power.log``) holds only ``PINS 230235`` and
``SCRIPT FINISHED``, and the figures stand in the run's report::

  total        43.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
  annotated    100 % (at least 95), of 230235 pins
  "power_mw": 43.890496066885525
  "internal_power_mw": 27.541746437782304
  "switching_power_mw": 16.333476969339678
  "leakage_power_mw": 0.015272688730357887
  "clock_power_mw": 11.389406300950089
  "sequential_power_mw": 19.216066339185822
  "combinational_power_mw": 0.9267808548648125
  "macro_power_mw": 1.04928604196175
  "pad_power_mw": 11.308956529920948

Clock and sequential power together make 70% of the chip's power. The four
clock pads (clk_core, rx_clk, spi_sck in and tx_clk out) draw 8.36 mW of the
pad class, 8.34 mW of it in the tx_clk output pad.

Clock power by unit
-------------------

The clock tree was walked in the final netlist: every clock cell's output
net leads to its sinks, and a sink that is itself a clock cell is walked on
to the flops and SRAM clock pins at the end. Each clock cell's total power
from ``instances.tsv`` is split evenly over the leaf sinks below it and
added to their units. A unit's clock power is that tree share plus the
internal power of its flops. A flop's internal power is taken as its clock
pin power. This holds closely because data toggles far less often than
the clock. The 1,432 flops of the settings' working copy, whose clock runs in
0.01% of cycles, draw 3.5 nW each against 5.6 uW for a staged flop on the
free clock. ``scripts/power_banks.py`` made both tables below.

=========================  =====  =====  =======  ================  ========
unit                       flops  SRAMs  tree mW  flop internal mW  clock mW
=========================  =====  =====  =======  ================  ========
u_corr.u_settings          2914   0      4.888    8.046             12.934
u_corr.u_shot              399    2      1.385    2.215             3.600
u_corr.u_grid              303    4      1.195    1.606             2.801
u_pred_x                   943    2      0.740    1.453             2.193
u_pred_y                   943    2      0.753    1.431             2.184
u_rx_link                  256    0      0.600    1.047             1.647
u_reg_file                 148    0      0.402    0.781             1.183
u_corr.u_compose           145    0      0.394    0.762             1.156
u_corr.g_lane[2]           739    0      0.183    0.335             0.517
u_corr.g_lane[1]           739    0      0.176    0.333             0.509
u_corr.g_lane[0]           739    0      0.167    0.331             0.498
u_corr.g_lane[3]           721    0      0.164    0.323             0.488
u_tx_link                  17     0      0.160    0.051             0.210
u_spi_target               149    0      0.075    0.120             0.195
u_reg_file.u_link_monitor  20     0      0.055    0.115             0.170
u_clock_reset              9      0      0.030    0.053             0.083
scan lockup latches        2      0      0.006    0.004             0.010
spare cells                60     0      0.003    0.006             0.009
total                      9246   10     11.377   19.010            30.387
=========================  =====  =====  =======  ================  ========

The tree column sums to 11.377 mW of the clock class's 11.389 mW. The rest
is in clock cells with no leaf sink. The spare cells include the new
STATUS flop of release 1.2 (``spare_22_sdfrbpq_1_1``). The staged lane
settings alone draw 10.8 mW, a quarter of the chip. The lanes, the
settings' working copy and the predictors' pass state already sit behind
gates.

Register banks
--------------

A bank is a register, or a group of registers, loaded by one condition. Its
load rate was counted in the bench's workload case (``+test=workload
+period_ns=7.4074``, seed as the simulator's default) on the RTL by a monitor
bound into ``dcu_core`` (``scripts/load_rates.sv``, ``make power-rates``).
The bench and the cases are unchanged, and the run ends with ``BENCH PASS``
after 105,395 clk_core cycles. A rate is the fraction of clk_core cycles in
which the condition is true. For the SRAM read registers it is the fraction
of cycles that follow a read, and for the receive link's rx_clk registers
and the SPI request, the fraction of their own clock's cycles. The
pipelines of the shot buffer and the word composition load every cycle
today, and the rate given is that of the valid or state that makes their
load useful.

A bank's clock power is its flops' internal power plus its share of the leaf
buffers that drive them. Slack is the worst setup slack at the slow corner of
any path that a bank's flops launch or capture: the final netlist of the run
with its slow SPEF and each mode's constraints, in OpenROAD's sta
(``scripts/register_slack.tcl``, ``make power-slack``). The sessions
report the sign-off worst slack, +0.467 ns in func and +1.512 ns in shift.
The saving of a gate is an estimate: the flops' internal power and the
switching share of their leaf buffers, times one less the load rate, less
the 2.03 uW that the settings' idle gate draws. A leaf buffer's own internal
power stays, because it still drives other sinks or the gate.

====  ==========================  =====  ==============  ========  =======  ========  ========  =========================
rank  bank                        flops  load %          clock mW  func ns  shift ns  saves mW  verdict
====  ==========================  =====  ==============  ========  =======  ========  ========  =========================
1     settings staged             1432   0.06            10.784    +0.584   +15.978   9.075     +0.584 ns slack, captured
2     pred_x staged               94     0.01            0.728     +1.255   +32.870   0.628     gate
3     pred_y staged               94     0.01            0.718     +1.113   +32.728   0.620     gate
4     shot receive stage          69     1.46            0.559     +1.020   +32.635   0.452     gate
5     shot write stage            69     1.46            0.539     +2.003   +20.779   0.442     gate
6     shot width stage            61     1.46            0.488     +1.020   +16.070   0.399     gate
7     reg file bus request        65     0.19            0.450     +0.526   +32.141   0.382     +0.526 ns slack, launched
8     SRAM read shot_b            64     0.70            0.448     +0.662   +32.276   0.375     +0.662 ns slack, launched
9     SRAM read shot_a            64     0.73            0.449     +0.646   +32.261   0.375     +0.646 ns slack, captured
10    compose products and words  67     8.76            0.469     +0.662   +32.276   0.366     +0.662 ns slack, captured
11    grid bus buffer             59     0.02            0.413     +1.785   +33.400   0.336     gate
12    grid answer                 48     0.00            0.372     +1.785   +33.400   0.320     gate
13    settings answer             48     0.06            0.373     +0.526   +32.141   0.319     +0.526 ns slack, captured
14    shot answer                 48     0.00            0.361     +2.491   +34.106   0.317     gate
15    reg file read data          48     0.04            0.351     +0.790   +32.405   0.301     +0.790 ns slack, captured
16    SRAM read grid_ee           48     1.46            0.364     +1.161   +32.775   0.299     gate
17    SRAM read grid_oe           48     1.46            0.384     +1.119   +32.734   0.295     gate
18    SRAM read grid_eo           48     1.46            0.345     +1.175   +32.790   0.286     gate
19    SRAM read grid_oo           48     1.46            0.371     +1.099   +32.713   0.281     gate
20    compose beats               34     4.39            0.251     +0.928   +15.703   0.204     +0.928 ns slack, captured
21    rx yaw_word                 32     0.38            0.225     +4.437   +36.052   0.195     gate
22    pred_x hold                 32     0.38            0.227     +1.395   +33.010   0.191     gate
23    rx x_word                   32     0.38            0.224     +4.880   +36.495   0.191     gate
24    rx y_word                   32     0.38            0.228     +4.591   +36.205   0.184     gate
25    pred_y hold                 32     0.38            0.217     +1.608   +33.223   0.184     gate
26    rx yaw_hold                 32     0.64 (rx_clk)   0.129     +6.320   +34.139   0.114     gate
27    rx x_hold                   32     0.64 (rx_clk)   0.129     +5.888   +18.776   0.113     gate
28    rx y_hold                   32     0.64 (rx_clk)   0.124     +6.389   +35.089   0.108     gate
29    reg file irq_mask           16     0.00            0.122     +2.314   +33.929   0.104     gate
30    link monitor                18     10.27           0.136     +4.244   +35.859   0.104     loads in 10% of cycles
31    rx shift                    30     10.24 (rx_clk)  0.128     +8.721   +35.396   0.102     loads in 10% of cycles
32    compose ticks               17     1.47            0.115     +4.585   +36.200   0.096     gate
33    compose theta               16     0.38            0.121     +0.763   +32.377   0.094     +0.763 ns slack, launched
34    SPI request                 64     1.33 (spi_sck)  0.060     +2.725   +4.382    0.051     gate
35    pred_x pass state           691    8.40            0.482     +0.627   +18.532             behind the pred_x gate
36    pred_y pass state           691    8.40            0.485     +0.679   +32.293             behind the pred_y gate
37    lane 2                      739    6.79            0.434     +0.558   +32.173             behind the lane 2 gate
38    lane 1                      739    6.79            0.425     +0.544   +32.158             behind the lane 1 gate
39    lane 0                      739    6.79            0.420     +0.801   +32.415             behind the lane 0 gate
40    lane 3                      721    6.79            0.408     +0.467   +15.931             behind the lane 3 gate
41    SRAM read pred_x hist       36     6.07            0.028     +0.794   +32.409             behind the pred_x gate
42    SRAM read pred_y hist       36     6.07            0.029     +0.793   +32.407             behind the pred_y gate
43    SRAM read pred_y coef       32     6.09            0.029     +0.718   +32.333             behind the pred_y gate
44    SRAM read pred_x coef       32     6.09            0.026     +0.775   +32.389             behind the pred_x gate
45    settings working copy       1432   0.01            0.005     +1.092   +19.170             behind the settings gate
====  ==========================  =====  ==============  ========  =======  ========  ========  =========================


Of 9,246 flops, 385 are in no bank and were not classified further.

Selection
---------

The plan's rule gates a bank that loads in under about a tenth of the
workload's cycles, has at least two flops (an sg13g2_slgcp_1 is about 1.7
enable multiplexers in area), and launches or captures no path with under
1 ns of slow setup slack in release 1.2. Selected are the 23 banks marked
"gate", 1,087 flops:

* pred_x and pred_y staged settings (94 flops each)
* the shot buffer's receive, width and write stages and its answer register
* the grid store's bus buffer and answer register, and the read registers
  of the four grid SRAMs
* the receive link's x, y and yaw words (clk_core) and its three holding
  registers (rx_clk)
* the predictors' arrival holds, the register file's irq_mask, the word
  composition's tick register and the SPI target's request registers

Rejected:

* The staged lane settings (1,432 flops, 9.1 mW estimated) capture the
  register file's bus paths with +0.584 ns. This bank alone is worth more
  than all the selected ones together, so release 1.3 should first give
  its write path the 1 ns that the rule asks for.
* The register file's bus request registers launch the worst path into
  the lane settings' read-back, +0.526 ns from ``bus_addr[15]`` to
  ``bus_rdata[19]``, which the settings' answer register captures. The
  chip's worst path, +0.467 ns, runs inside lane 3 from ``period[2]`` to
  ``u[9]``, behind its gate.
* The register file's read data (+0.790 ns), the word composition's
  products and words (+0.662 ns), beats (+0.928 ns) and theta (+0.763 ns),
  and the read registers of both shot buffer SRAMs (+0.646 and +0.662 ns)
  fail on slack alone.
* The link monitor (10.3%) and the receive shift register (10.2% of
  rx_clk cycles) load too often.
* The lanes, the settings' working copy, the predictors' pass state and the
  read registers of the four predictor SRAMs are already behind their gates.

Estimate of the saving
----------------------

Gating the 23 selected banks saves about 6.2 mW of the 43.9 mW, 14%
(estimate, from the table's saving column). The basis is sign-off's
per-instance power of run ``release_ea08940``, scaled by the load rates of
the RTL run. It leaves out the enable multiplexers that the gates replace,
which would save a little more, and the extra tree cells and skew that 23
new gates bring. The staged lane settings would add about 9 mW if their
write path were retimed to 1 ns of slack.

Not run or not checked
----------------------

Sign-off's power check was not run on a gated design, so every saving here
is an estimate. The load rates come from the RTL in the simulator, not from
the gate-level run that sign-off's activity uses. The split of a flop's
internal power between its clock pin and its data was not measured pin by
pin. Slack is that of release 1.2 without gates. A gate's insertion delay
and the tree's rebalancing were not modelled. Hold was not looked at. The
rx_clk and spi_sck rates are per cycle of their own clocks, and the tree's
unit shares assume that each sink draws the same share of its buffers.
