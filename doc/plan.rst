Sanjo-DCU plan
==============

Sanjo-DCU corrects the beam deflection of one quadrant of a multibeam mask
writer. It takes X, Y and yaw stage positions from the interferometer board at
5 MHz, predicts the stage error one shot (2 us, ten samples) ahead with an LMS
filter per axis, computes 32 corrected group words per shot in four correction
lanes, and sends each word to the deflection board with the latest predicted
error and yaw term added as it leaves. The chip is one flat level, ``dcu``, in
IHP SG13G2 with a pad ring, ten SRAM macros and about 33,000 cells. One GDS
serves two speed grades, with clk_core at 135 MHz or 150 MHz and the
receive link scaled with it, so a sample is 27 core cycles and a shot 270 at
both (2 us at 135 MHz, 1.8 us at 150 MHz).

This page is the specification. Pins, registers and memory spaces, and the
outcome wherever two requests meet, are in the interface specification
(``doc/interface.rst``). The bit-true reference model in ``model/`` follows
this page exactly.

Units
-----

=================  ====================  ==============================================
unit               clock                 job
=================  ====================  ==============================================
``rx_link``        rx_clk, clk_core      frame alignment, 96-bit sample, three position
                                         words, each handed to the core on its own
``predictor`` x2   clk_core, gated       ramp, tracking error, history, 16-tap delayed
                                         LMS, coefficient write-back, prediction
``lane`` x4        clk_core, gated       field position, polynomial, grid residual,
                                         dose factor
``grid_store``     clk_core              four grid banks, lane read slots, SPI access
``shot_buffer``    clk_core              shot sequencer, dose to ticks, two ping-pong
                                         buffers, valid bits
``tx_compose``     clk_core              prediction gain, yaw term, word sum, beats
``tx_link``        tx_clk_div (falling)  transmit flops beside the east pads
``spi_target``     spi_sck               mode 0 frames, request toggle, read load
``reg_file``       clk_core              request sync, register and status, access bus
``clock_reset``    all                   tx divider, test clock muxes, reset
                                         synchronizers, shot strobe synchronizer
=================  ====================  ==============================================

``N_LANES`` is a parameter of ``dcu_core`` with the value 4. Lane k takes groups
k, k+4, k+8 and so on.

Numbers and notation
--------------------

All arithmetic is two's complement. ``sat_n(x)`` clamps x to the signed n-bit
range, ``usat_n(x)`` to 0 .. 2^n - 1. ``x >>> s`` is an arithmetic shift right,
which rounds toward minus infinity. No other rounding is used anywhere.

Receive link
------------

A sample is 16 beats of six bits on ``rx_data``, sent on rising edges of
``rx_clk``, most significant bit first, X then Y then yaw (96 bits). ``rx_frame``
is high on beat 0 only. Bit 5 of beat b carries sample bit 95 - 6b.

* X (bits 95..64) is complete after beat 5, Y (63..32) after beat 10 and yaw
  (31..0) after beat 15.
* The link is aligned by the first beat with ``rx_frame`` high. While aligned, a
  beat with ``rx_frame`` high at a count other than 0, or low at count 0, is a
  frame error. The frame error flag is set and alignment restarts. A frame
  error drops the positions of the sample not yet completed. One completed
  before it has been handed over, and whether its pass starts before
  ``link_down`` is set is free. A beat with ``rx_frame`` high restarts the
  count at 0 at once.
* Each completed position is copied into its own word register and a toggle
  flop for that position flips. The core synchronizes each toggle with two
  flops, detects the edge and copies the word, which has been stable for at
  least two rx_clk periods. A completed position is handed over at the rx_clk
  edge after the one that captures its last beat, so one captured just before
  rx_clk stops arrives when it restarts.
* The word registers and the three toggles are reset by ``rst_n`` only. The rx
  soft reset (CONTROL.RX_RESET) reaches the rx domain through a reset
  synchronizer and clears the beat counter, the shift register and the
  alignment synchronously in rx_clk; while it is asserted the rx pins are
  ignored, no position completes and no toggle moves.

Link state in the core
~~~~~~~~~~~~~~~~~~~~~~

The core keeps a sticky ``link_down`` flag. It is set by

* CONTROL.RX_RESET being 1,
* a frame error (reported from the rx domain by a toggle of its own),
* a missing arrival (STATUS.RX_TIMEOUT is set as well). Each position's timer
  starts at that position's own arrival and expires once, 32 core cycles later
  if the position has not arrived again; its next arrival starts it again, and
  re-arm stops all three. The timers run while ``link_down`` is set too, so
  RX_TIMEOUT can rise while the link is already down, and once cleared it
  stays clear while the link stays dead.

A pass that has already started when ``link_down`` is set completes and
publishes. While ``link_down`` is set the predictors start no pass, so no history,
coefficient or ramp state changes and the published predictions and the yaw
angle hold their last values. Arrivals are ignored. Writing CONTROL.REARM with
``link_down`` set and CONTROL.RX_RESET clear clears ``link_down`` and starts the
predictors' restart (below); the first arrival after that starts the timers
again. A REARM write while ``link_down`` is clear does nothing. In a CONTROL
write that sets REARM, RX_RESET is taken from the same write. Re-arm copies no
settings, so the host writes START and SEG and commits them (PRED_COMMIT)
before it re-arms.

Predictor
---------

There is one predictor per axis (X and Y), identical apart from their register
and memory addresses.

State
~~~~~

=================  =======================================================
item               contents
=================  =======================================================
r                  32-bit reference ramp
t                  8-bit sample index, the history address of the pass,
                   0 after ``rst_n`` and kept by a restart
n                  9-bit count of passes since restart, saturating at 256
hold               holding register for one arrival during a pass
prediction line    yhat made by the last ten passes, 18 bits each
history memory     256 x 64, word t = {e(t) in bits 49:32, e(t-10) in 17:0},
                   each field as the pass used it (0 where the pass count
                   zeroed it)
coefficients       two-port 256 x 32, word {segment, tap}
=================  =======================================================

Settings
~~~~~~~~

Segment (4 bits), stride (1 to 16, stored as stride - 1), shift k (6 bits),
slope v (32 bits) and start r0 (32 bits) are written to staging registers. They
take effect together when CONTROL.PRED_COMMIT is written: the next pass that
starts copies all five into its working copy and sets r = r0 before it forms
e(t). That pass is a restart. The gain (16 bits) is used directly by
``tx_compose`` and needs no commit.

Restart
~~~~~~~

A restart happens at ``rst_n``, at re-arm and at a settings commit. It sets
n = 0 and a ten-pass quiet count. The first pass after it counts n = 1.

* While the quiet count is non-zero, write-back stores each coefficient
  unchanged, because every update operand z is older than the pass count
  allows. The count falls by one each pass.
* After ``rst_n`` or re-arm (not after a commit) nothing is published until
  the quiet count has expired, so the eleventh pass publishes first. After a
  commit publication goes on. A commit during such a hold restarts the quiet
  count, and the hold lasts until that count expires.
* History operands older than the pass count are replaced by 0: e(t-d) is used
  only if d < n, and e(t-10-d) only if 10 + d < n. The same rule covers the
  prediction line (yhat(t) is 0 until ten passes have run).

Pass
~~~~

A pass starts on the first cycle after an arrival in which the predictor is
idle and ``link_down`` is clear. For the arriving position p:

1. e(t) = sat18(p - r), with p - r taken in 33 bits. Then r = r + v for the
   next pass (modulo 2^32).
2. yhat(t) is the prediction made ten passes ago (0 if none).
3. eps = sat18(e(t) - yhat(t)). While the quiet count is non-zero every z
   operand is 0 (pass count n of 10 or less), so no coefficient changes.
4. For tap i = 0 .. 15 with delay d(i) = i * stride, the regressor pair is
   x(i) = e(t - d(i)) and z(i) = e(t - 10 - d(i)). Tap 0 takes e(t) from the
   register that formed it and e(t-10) from history word (t - 10) mod 256,
   read at cycle 0, because word t is written only at cycle 16. Taps 1 .. 15
   read history word (t - d(i)) mod 256, which holds both. Either operand is 0 if it is older than the pass count allows.
5. w(i) is coefficient word {segment, i} read before this pass's update. Its top
   18 bits are wq(i) = w(i)[31:14].
6. Prediction: acc = sum over i of wq(i) * x(i), exact in 41 bits;
   yhat(t+10) = sat18((acc + 2^16) >>> 17). This is the only rounded value.
7. Update: w(i) = sat32(w(i) + ((eps * z(i)) >>> k)), with the 36-bit product
   shifted by k (0 to 63) and written back to the same word.
8. History word t = {e(t), e(t-10)} is written, the prediction delay
   line shifts, t = t + 1 and n = min(n + 1, 256).
9. yhat(t+10) is published (unless held, see Restart) as PRED_X or PRED_Y.

The pass schedule, in cycles from its start:

==========  ========================================================
cycle       step
==========  ========================================================
0 .. 15     coefficient port A reads w(i), history reads word t - d(i)
            for taps 1 .. 15, one tap per cycle
2 .. 20     read data registered at the macro pins, two-stage
            multipliers for update and prediction, write-back on port B
            five cycles after each read
16          history write of word t
21          prediction rounded, saturated and published
==========  ========================================================

The pass takes 22 cycles. The specification's limit is 25: arrivals can come 26
core cycles apart after synchronization, and every sample leaves at least one
idle cycle for SPI access to the predictor memories. Port A and port B never
address one word in the same cycle. The predictor keeps the longest pass, from
start to publication inclusive, in MAX_PASS, and an RTL assertion fails any pass
over 25 cycles.

An arrival during a pass waits in the holding register and starts the next
pass as soon as the current one ends. An arrival while the holding register is
full is dropped and sets the predictor's own flag, STATUS.PRED_OVERRUN_X or
STATUS.PRED_OVERRUN_Y. The waiting sample keeps its place and runs next. The
register counts as empty in the cycle in which its
pass starts, so an arrival in that cycle is taken. A dropped sample never
enters the history, and the pass count, t and r advance only for the samples
that run. At the link's rate arrivals come at least 26 cycles apart, so the
register can only overrun when rx_clk runs above its rate.

Yaw
~~~

The yaw word needs no pass. On its arrival (``link_down`` clear) the core sets
theta = sat16(yaw), a signed 16-bit angle, which holds until the next arrival.

Correction lanes
----------------

A shot computes one group word for each of the 32 beam groups g. Settings come
from the working copy of the lane settings, which a strobe loads as Shot start
below and the interface (Where requests meet) describe.

Field position
~~~~~~~~~~~~~~

u = usat16(SHOT_U + GROUP_U(g)), v = usat16(SHOT_V + GROUP_V(g)). SHOT_U,
SHOT_V and the group offsets are unsigned, so u and v clamp only at 65535.

Polynomial
~~~~~~~~~~

For each axis a third-order polynomial with ten signed 18-bit coefficients
c_ij (coefficient of u^i v^j) is evaluated by Horner's rule. One step is

    S(h, w, c) = sat18(((h * w) >>> 16) + c)

with h signed 18 bits and w = u or v taken as an unsigned 16-bit value. Then

====  ==========================================================
A0    h = c03; h = S(h, v, c02); h = S(h, v, c01); h = S(h, v, c00)
A1    h = c12; h = S(h, v, c11); h = S(h, v, c10)
A2    h = c21; h = S(h, v, c20)
d     d = S(c30, u, A2); d = S(d, u, A1); d = S(d, u, A0)
====  ==========================================================

which gives dx from the CX coefficients and dy from the CY coefficients, nine
multiplies each.

Grid residual
~~~~~~~~~~~~~

The grid has 32 x 32 points, each a 48-bit word {ox, oy, f}: x offset and y
offset (signed 16 bits) and dose factor (unsigned 16 bits, 0x8000 = 1.0). Point
(col, row) is stored in bank (row mod 2, col mod 2) at address
(row >> 1) * 16 + (col >> 1). The banks are ``grid_ee`` (even row, even
column), ``grid_eo`` (even row, odd column), ``grid_oe`` and ``grid_oo``.

The field spans 31 intervals. With U = u * 31 = (u << 5) - u (21 bits), the
cell is col = U[20:16] (0 to 30) and the fraction fu = U[15:8]; likewise row and
fv from v. The four corners (col, row), (col+1, row), (col, row+1) and
(col+1, row+1) are always in four different banks and are read in one cycle.

    lerp(a, b, f) = a + (((b - a) * f) >>> 8)

with b - a taken in 17 bits. For each of ox, oy and f: top = lerp(q(col,row),
q(col+1,row), fu), bottom = lerp(q(col,row+1), q(col+1,row+1), fu), and the
result is lerp(top, bottom, fv). Nine multiplies of 17 x 9 bits per group.

Deflection and dose
~~~~~~~~~~~~~~~~~~~

* x = usat16(u + dx + ox), y = usat16(v + dy + oy).
* width = usat8((DOSE * f) >>> 15), with DOSE the nominal width in ticks
  (8 bits).
* start = max(0, CENTRE - (width >> 1)), stop = min(255, start + width).
* Lever arms: ax = (u - 32768) >>> 8 and ay = (v - 32768) >>> 8, signed 8 bits.

The shot buffer word for group g, at address g, is

    {ax[7:0], ay[7:0], x[15:0], y[15:0], start[7:0], stop[7:0]}

with the lever arms in bits 63:48 and the group word in bits 47:0. Words 32 to
63 are not used by the function.

Schedule
~~~~~~~~

The four lanes start one cycle apart, so their grid reads and shot buffer
writes never meet. Each lane starts a group every 18 cycles (the limit is 19)
and takes eight groups. A group spends 25 cycles from its start to its word
being written: 22 in the lane and 3 in the shot buffer stage (receive
register, width, ticks and write). The shot is timed from the strobe pin (see
Sizes and margins) and takes about 160 cycles against the requirement's
170.

Shot sequencing and transmit
----------------------------

Shot start
~~~~~~~~~~

``shot_strobe`` is asynchronous. Its rising edge, after a two-flop
synchronizer, is a strobe. A strobe while a lane is busy or the drain is
unfinished is dropped and sets STATUS.SHOT_OVERRUN. Otherwise it

1. copies the staged lane settings into the working copy if a commit is
   pending (CONTROL.LANE_COMMIT, then clears the pending bit),
2. swaps the buffers: the one filled by the last shot becomes the drain buffer,
   and the drain starts if its valid bit is set,
3. clears the valid bit of the other buffer and starts the lanes on it.

The first shot after reset is written to buffer A, and the buffers then
alternate. When the 32nd word of a shot is written the buffer's valid bit is set and
STATUS.SHOT_DONE is raised. Both valid bits are cleared by reset, so the first
strobe after reset drains nothing and the transmit lanes stay low.

Word composition
~~~~~~~~~~~~~~~~

``tx_compose`` drains the 32 words in order, one per six core cycles (192
cycles). It reads a word two cycles ahead of its first beat and adds the
correction, sampling each prediction register and theta once per word:

* cx = sat16((PRED_X * GAIN_X) >>> 12), cy = sat16((PRED_Y * GAIN_Y) >>> 12).
  cx is recomputed when a prediction is published and, after a GAIN write,
  once no pass runs, so every word whose first beat leaves 26 or more core
  cycles after edge 72 of the write carries the new gain.
* yaw_x = sat16((-(theta * ay)) >>> 7), yaw_y = sat16((theta * ax) >>> 7).
  The product is negated before the shift.
* x_out = usat16(x + cx + yaw_x), y_out = usat16(y + cy + yaw_y).

Beats
~~~~~

A word leaves as three beats of 16 bits, one per tx_clk period: x_out, y_out,
then {start, stop}. ``tx_frame`` is high on the first beat of each word and on
the second beat of word 0. Outside a drain ``tx_data`` and ``tx_frame`` are low.
The transmit flops are clocked on the falling edge of tx_clk_div and stand next
to their pads, so data changes at the pins half a period after the forwarded
``tx_clk`` rises.

SPI target
----------

Mode 0, MSB first. A frame is an 8-bit command, a 16-bit word address, on reads
sixteen turnaround bits, and 48 data bits. Registers use the low bits. Rising
edges are counted from 1 in a frame.

* Write (command 0x02): 72 edges. The request is issued at edge 72.
* Read (command 0x03): 88 edges. The request is issued at edge 24, the read
  data is loaded at edge 40 and its bit 47 appears on ``spi_miso`` after edge
  40, so the host samples the 48 data bits at edges 41 to 88.
* Any other command is ignored.

MOSI is sampled and MISO launched on rising edges. The bit counter and shift
register are reset while ``spi_cs_n`` is high (not in test mode) or ``rst_n``
is low. The request toggle is reset by ``rst_n`` only. The command, address and
data holding registers have no reset, because the core can copy them at an edge
after ``rst_n`` has fallen (Resets). A frame cut short by ``spi_cs_n`` issues no
request. Writes are posted. A read completes in the core within 40 core cycles,
so the read data is stable at edge 40 (800 ns after the request) and no
acknowledge crosses back. The cycles are counted from the core edge at which
the request toggle enters its synchronizer to the edge that loads
``read_data``. The slowest read, of a predictor memory that waits for a cycle
with no pass, took 28 of them, and edge 40 came at least 106 core cycles
after the request at 135 MHz and 119 at 150 MHz (runs ``read135`` and
``read150``, Access bus).

Clocks, resets and modes
------------------------

============  ======================  ==================  ==================
clock         source                  135 MHz: period,    150 MHz: period,
                                      setup / hold        setup / hold
                                      uncertainty, ns     uncertainty, ns
============  ======================  ==================  ==================
clk_core      pad clk_core, south     7.4074,             6.6667,
                                      0.2222 / 0.05       0.2 / 0.05
rx_clk        pad rx_clk, west        12.5,               11.25,
                                      0.375 / 0.05        0.3375 / 0.05
tx_clk_div    clk_core / 2            14.8148,            13.3333,
                                      0.4444 / 0.05       0.4 / 0.05
tx_clk        forwarded, port tx_clk  14.8148,            13.3333,
                                      0.4444 / 0.05       0.4 / 0.05
spi_sck       pad spi_sck, north      50, 1.5 / 0.05      50, 1.5 / 0.05
clk_core      mode shift              40, 1.2 / 0.05      40, 1.2 / 0.05
============  ======================  ==================  ==================

The setup uncertainty is 3% of each period, and every crossing's maximum
delay is one clk_core period of the grade. At 150 MHz the receive data keeps
4.75 ns from its latest change to the capturing edge (6.0 ns at 135 MHz), and
the transmit data 2.67 ns from the launching edge to the start of the board's
window (3.41 ns at 135 MHz). SPI is the same at both grades.

Resets
~~~~~~

========================  ====================================================
reset                     effect
========================  ====================================================
``rst_n`` low             every domain, asynchronously, but the memory side of
                          clk_core, which takes it at the third clk_core edge;
                          released through a four-flop synchronizer in
                          clk_core, the memory side at the same edge, and a
                          two-flop one in rx_clk
CONTROL.RX_RESET          rx domain only, synchronous clear of beat counter,
                          shift register and alignment; word registers and
                          toggles keep their values; sets ``link_down``
``spi_cs_n`` high         SPI bit counter and shift register only
========================  ====================================================

The contents of the coefficient memories and the grid banks outlast a reset,
so no pin of these macros may move between clock edges when ``rst_n`` falls,
and no write that the reset cuts may land with part of its address or data.
The registers that reach their pins, or the enable of the predictors' pass
gate in front of them, within three register stages take a memory-side reset
(``memory_rst_n``). Two flops without a reset sample the second stage of the
clk_core synchronizer, and the second drives their clears, so the memory side
takes ``rst_n`` at a clk_core edge, two edges after that stage clears. The first
of the two can miss the edge at which other registers already see ``rst_n``
fall, so the memory side can keep running for three edges after the first
edge that any register sees it, and a macro write at the last of them uses
values captured two stages back. Those three stages are therefore all on the
memory side. The core synchronizer has four stages, so that both leave reset
at the same edge, and its first stage feeds its second alone. In test mode both
resets follow ``rst_n``.

The clears reach the memory side over a long tree, and no timing check follows
a clear through a register to a macro pin. A second output of the same
register, ``memory_run``, therefore holds the six macros' enables and the
enables of the predictors' pass gates low from the edge at which the memory
side takes ``rst_n``, over a net of its own whose paths are timed, so the
macros ignore their other pins while the clears settle.

* The memory side holds the predictors, the lane settings, the lanes, the grid
  store, the shot buffer and its strobe synchronizer, the word composition,
  the register file's access bus, link state and control bits, and the core
  side of the receive link.
* The register file's status, interrupt, read data, core-ready and shot count
  registers and the transmit link keep the asynchronous reset, because the
  pins they drive must go low at once.
* The SPI target's request holding registers have no reset (SPI target).
* The history memories and the shot buffers need not keep their contents, and
  nothing more is done for them. The history memories sit behind the
  predictors' registers and take the coefficient memories' reset with them.
  The shot buffers' write side and their drain reads, in the word
  composition, are on the memory side as well.
* With clk_core stopped the memory side holds its state until clk_core runs,
  so ``rst_n`` must stay low for four clk_core cycles with clk_core running.
* ``make reset-reach`` checks the netlist: no register with a clear that
  ``rst_n`` moves between edges, and no path from ``rst_n`` itself, reaches
  the six macros' pins or their clock gates' enables within those stages, and
  the enables are 0 while the reset chain's last register is. The count of
  clk_core edges stops at a register clocked from another port (the SPI
  request registers), whose value the core copies only after a synchronized
  toggle, at least 50 ns before the next spi_sck edge can change it.

A frame is refused (it writes nothing, a read returns zeros, and NOT_READY is
set) if clk_core was still in reset at edge 70 of a write or edge 22 of a
read, served if the core left reset more than one core cycle before that edge,
and either in between. A write cut before edge 72 or a read cut before edge 24
does nothing. The host waits 1 us after ``rst_n`` rises before its first
frame.

Clock gates
~~~~~~~~~~~

Register banks that load rarely take clk_core through a ``dcu_clock_gate``
(sg13g2_slgcp_1) in place of an enable on every flop. A gated flop loads on
each edge of its gated clock. Every gate but the predictors' pass gates also
opens while its unit's reset is low, because a simulation that starts in reset
would otherwise keep the power-up values of the flops behind it.

A bank gets a gate of its own when it loads in under about 10% of the
workload's cycles, has at least two flops (a gate is about 1.7 enable
multiplexers in area), and launches or captures no path with under 1 ns of
setup slack at the slow corner in release 1.2, unless that path first gets a
register stage. The load rates and slacks are in ``runs/power_1_2.rst``
(Register banks).

Instances are under ``u_core``. Flops are counted in the netlist that ``make
synth`` wrote from the RTL of commit ``c41209e``.

======================================  =====  ==============================  ===========
gate                                    count  enable                          flops each
======================================  =====  ==============================  ===========
``u_pred_{x,y}.u_clock_gate``           2      sample held, pass running,      759, with
                                               memory access or correction     both macros
                                               pending
``u_pred_{x,y}.g_staged_gate[n].``      12     write to register n of the      4, 4, 6, 32,
``u_gate``                                     predictor (SEG to GAIN), or     32, 16
                                               reset
``u_pred_{x,y}.u_hold_gate``            2      arrival taken, or reset         32
``u_corr.g_lane[k].u_lane.``            4      start or running, or reset      739 (lane 3
``u_clock_gate``                                                               721)
``u_corr.u_settings.u_clock_gate``      1      commit at an accepted strobe,   1,432
                                               or reset                        (working
                                                                               copy)
``u_corr.u_settings.u_gate_NAME``       4      staged write to SHOT_U,         16, 16, 8, 8
(shot_u, shot_v, dose, centre)                 SHOT_V, DOSE or CENTRE
                                               (0x20 - 0x23), or reset
``u_corr.u_settings.u_gate_cx[n]``      20     staged write to CXn (0x30 + n)  18
and ``u_gate_cy[n]``                           or CYn (0x40 + n), or reset
``u_corr.u_settings.``                  32     staged write to GROUPn          32
``u_gate_group[n]``                            (0x80 + n), or reset
``u_corr.u_grid.u_grid_NN.``            4      read of its macro in the        48
``u_read_gate``                                previous cycle, or reset
``u_corr.u_grid.u_buffer_gate``         1      bus access to the grid page,    59
                                               or reset
``u_corr.u_grid.u_answer_gate``         1      answer due or acknowledge, or   48
                                               reset
``u_corr.u_shot.u_receive_gate``        1      lane result valid, or reset     69
``u_corr.u_shot.u_width_gate``          1      receive_valid, or reset         61
``u_corr.u_shot.u_write_gate``          1      width_valid, or reset           69
``u_corr.u_shot.u_answer_gate``         1      answer due or acknowledge, or   48
                                               reset
``u_corr.u_compose.u_ticks_gate``       1      slot 2 of a word, or reset      17
``u_rx_link.u_{x,y,yaw}_gate``          3      arrival of the word in          32
                                               clk_core, or reset
``u_reg_file.u_mask_gate``              1      write to IRQ_MASK, or reset     16
======================================  =====  ==============================  ===========

The 92 gates hold 8,247 of the 9,238 flops. The staged lane settings are
gated register by register, 1,432 flops behind 56 gates. A write reaches them
through a write stage in ``lane_settings`` (write flag, address and data, 49
flops on the free clock), so a staged register takes its value one cycle after
the bus request and its gate decodes from local flops rather than from the
register file's bus. Reads decode the same copy (Access bus). SPI
frames are hundreds of clk_core cycles apart, so neither a read nor a commit
can tell the difference. The shot strobe is asynchronous to the frames, and
the last write that a pending commit copies at an accepted strobe now has to
reach the bus one cycle earlier. That boundary had no fixed cycle at the pins
before either, since the strobe and the SPI request both pass two-flop
synchronizers. In each predictor one gate
serves the six staged registers, and the address still selects the register
behind it.

The shot buffer's receive, width and write stages load only with their valid,
and between results they keep the last one where they used to load zeros.
The next stage and the buffers read them only with that valid, so every value
that is used stays the same. The answer registers of the grid store and the
shot buffer must be zero outside their acknowledge, since answers are ORed, so
their gates also open in the acknowledge cycle and clear the register.

A read gate passes one edge after each read of its grid bank, since the
macro's DOUT changes only on a read. A one-flop record of the read access
(enable and not write) opens it. The shot buffer and predictor SRAMs have no
read gate. The shot buffers' read registers have +0.646 and +0.662 ns of slack,
and the predictors' already sit behind the predictor's own gate, where a
second gate would save about 0.03 mW a bank.

These banks are not gated:

* the register file's bus registers, which launch release 1.2's worst setup
  path into the read-back of the lane settings (+0.526 ns), and the banks
  with under 1 ns of slack (the settings answer, the register file's read
  data, and the word composition's products, words, beats and theta)
* the link monitor and the receive shift register, which load in over 10% of
  their cycles
* the receive link's rx_clk holds and the SPI request, because their clock
  trees carry targets of this specification (rx_clk insertion and the receive
  lane spread, the SPI timing at the pins) and the gates would save only about
  0.34 and 0.05 mW (estimates in ``runs/power_1_2.rst``)

Test mode
~~~~~~~~~

``test_mode`` selects clk_core for the rx and SPI domains through clock muxes,
bypasses the tx divider, passes ``rst_n`` straight to the flops and blocks the
``spi_cs_n`` reset. ``scan_en`` drives the test enable of all 92 clock gates,
so that shift clocks every flop.
Four scan chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``. Outside test
mode ``scan_out`` is low.

Unit boundaries
---------------

``dcu`` holds the pad ring and ``dcu_core``. Inside ``dcu_core`` the units meet
as below. Pulses last one clk_core cycle.

Access bus
~~~~~~~~~~

``reg_file`` turns each SPI request into one access on a bus in clk_core:
``bus_valid`` (pulse), ``bus_write``, ``bus_addr[15:0]`` and
``bus_wdata[47:0]``, held stable until the access ends. The unit that owns the
address answers with ``bus_ack`` (pulse) and ``bus_rdata[47:0]``, which is
valid with the acknowledge and zero otherwise, so answers are ORed. A unit
acknowledges within 30 cycles. ``reg_file`` answers itself for its own
registers and for addresses that no unit owns (reads return 0).

==============  ==========================================================
unit            addresses owned
==============  ==========================================================
``reg_file``    0x00 - 0x04
predictor X     0x10 - 0x16, 0x1000 - 0x10FF, 0x1200 - 0x12FF
predictor Y     0x18 - 0x1E, 0x1100 - 0x11FF, 0x1300 - 0x13FF
correction      0x20 - 0x24, 0x30 - 0x39, 0x40 - 0x49, 0x80 - 0x9F,
path            0x2000 - 0x23FF, 0x3000 - 0x301F, 0x3040 - 0x305F
==============  ==========================================================

No register multiplexer decoded from ``bus_addr`` may reach ``read_data`` in
the same cycle. The path from the register file out to a unit and back did not
fit the 150 MHz grade, and we give it a register stage rather than a
multicycle exception. Each register read therefore answers one cycle later
than it would without the stage:

* ``reg_file`` registers its own answer (16 bits, a select for the upper half
  of ID and a pending flag, 18 flops) and loads ``read_data`` at the end of
  the cycle after ``bus_valid``.
* ``lane_settings`` decodes a read from the address copy of its write stage
  and acknowledges two cycles after ``bus_valid`` (one pending flag).
* Each predictor registers its register answer and acknowledges two cycles
  after ``bus_valid`` (33 flops, since bits 47:32 equal bit 32 for every
  register).

The grid store, the shot buffers and the predictor memories answer as
before. Core cycles from the edge at which a read's request toggle enters its
synchronizer to the edge that loads ``read_data``, over the twelve runs of the
bench in the four-state simulator, were the same at both grades (runs
``read135_ref`` and ``read150_ref`` on release 1.3, ``read135`` and
``read150`` with the stage). ``reset_edges`` ends there with its known
four-state failure, after two reads.

====================  =====  ===========  ==========
answer                reads  release 1.3  with stage
====================  =====  ===========  ==========
register file         131    3            4
lane settings         187    4            5
predictor registers   71     4            5
grid                  6      7            7
shot buffers          9      7            7
predictor memories    344    6 to 28      6 to 28
====================  =====  ===========  ==========

Signals between units
~~~~~~~~~~~~~~~~~~~~~

=============================  ==============  ===================================
signal                         from, to        meaning
=============================  ==============  ===================================
clk, core_rst_n                clock_reset     core clock, synchronized reset
memory_rst_n, memory_run       clock_reset     memory-side reset, taken at a clk_core edge,
                                               and the hold on the macros' enables
rx_clk_int, rx_rst_n           clock_reset     rx clock after the test mux, reset
spi_clk                        clock_reset     spi_sck after the test mux
tx_clk_div, tx_phase           clock_reset     divided clock and its state (the
                                               core loads a beat while it is 0)
strobe                         clock_reset     synchronized shot strobe edge
x/y/yaw_arrive, x/y/yaw_word   rx_link         arrivals and their 32-bit words
frame_error                    rx_link         frame error seen
rx_soft_reset                  reg_file        CONTROL.RX_RESET
link_down                      reg_file        link-down flag
rearm, pred_commit,            reg_file        CONTROL writes
lane_commit
max_pass_clear                 reg_file        MAX_PASS written
pred_value, correction         predictor       PRED register, sat16((PRED * GAIN)
                                               >>> 12)
max_pass, commit_pending,      predictor       status to reg_file, overrun into
overrun                                        STATUS bit 2 (X) or 6 (Y)
shot_done, shot_overrun,       correction      status to reg_file
lane_commit_pending            path
beat_data, beat_frame          correction      next transmit beat, clk_core
                               path
=============================  ==============  ===================================

``dcu_core`` gates the arrivals with ``link_down``, so neither the predictors nor
theta see a position while the link is down.

The correction path holds ``lane`` x N_LANES, ``grid_store``, ``shot_buffer`` and
``tx_compose``. ``tx_link`` holds the transmit flops and the forwarded clock.

Wrappers
~~~~~~~~

=========================  =======================================================
wrapper                    contents
=========================  =======================================================
``dcu_sram_256x64``        history memory, RM_IHPSG13_1P_256x64_c2_bm_bist
``dcu_sram_2p_256x32``     coefficients, RM_IHPSG13_2P_256x32_c2_bm_bist
``dcu_sram_256x48``        grid bank, RM_IHPSG13_1P_256x48_c2_bm_bist
``dcu_sram_64x64``         shot buffer, RM_IHPSG13_1P_64x64_c2_bm_bist
``dcu_clock_gate``         sg13g2_slgcp_1, test enable from scan_en
``dcu_clock_mux``          sg13g2_mux2_2 on a clock
``dcu_sync2``              two-flop synchronizer
``dcu_reset_sync``         reset synchronizer with test bypass
=========================  =======================================================

Every SRAM wrapper registers DOUT in the same clock, the grid banks behind a
read gate (Clock gates), so read data is available two cycles after the
address. DOUT
feeds that register and nothing else.

Floorplan
---------

The die is rectangular with the core about 1.4 times taller than wide, because
the east edge must hold 24 pads (18 transmit signals and six supply pads)
of 80 um. The macros sit in rows with their pins on one long edge facing the
logic that uses them, and no macro stands between the receive pads (west) and
the transmit pads (east).

* The predictor channels (history and coefficient memories of each axis) take
  the north-west, next to the receive pads.
* The shot buffers sit in the middle with their pins facing the transmit
  channel that runs east.
* The four grid banks and the lanes take the south.
* The SPI target and register file sit in the north-east under the SPI pads.
* Transmit flops stand beside the east pads and receive capture flops within
  100 um of the west pads. Their regions are made with the floorplan, so that
  the spare islands can keep clear of them.

Signals route on Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2
(horizontal) carry the core ring and straps, Metal1 carries the rails, and
Metal5 stripes cross each SRAM's Metal4 supply pins. The pads are the only
supply sources.

Spare cells
-----------

The base layers carry islands of spare cells, so that a later fix to the
control logic can be made in metal only. Every island holds the same recipe,
and every input in it is tied by the island's own tie cells (RESET_B high,
all other inputs low). Outputs are left open. The gates and ties are
dont_touch. The flops are left free, because the tree builder stops on a
dont_touch flop, and their clock pins are tied low, so they stay outside the
scan chains and the clock trees. Instance names start with ``spare_``.

Mix
~~~

The recipe follows the cells of the control logic: the register file with
status and interrupt, the SPI target, the shot sequencer and the predictors
without their multipliers. ``scripts/spare_mix.py`` counts the cells of the
synthesized netlist in the fan-in of these units' registers: 11,670 cells, of
which 2,386 flops. Every type with 2% or more of them has a place, together
88% of the control logic, with the design's reset scan flop, its clock gate
and a non-inverting buffer added.

====================  =============  ======
cell                  control logic  island
====================  =============  ======
sg13g2_sdfrbpq_1      20.1%          2
sg13g2_slgcp_1        (clock gate)   1
sg13g2_a22oi_1        14.5%          2
sg13g2_inv_1          13.6%          2
sg13g2_nand2_1        8.3%           2
sg13g2_o21ai_1        7.3%           1
sg13g2_a21oi_1        5.6%           1
sg13g2_nor2_1         4.2%           1
sg13g2_buf_2          4.0%           1
sg13g2_xnor2_1        3.5%           1
sg13g2_nor2b_1        2.9%           1
sg13g2_nand2b_1       2.3%           1
sg13g2_a21o_1         2.2%           1
sg13g2_tielo          (ties)         6
sg13g2_tiehi          (ties)         1
====================  =============  ======

The 45 inputs of an island need six tie-low cells and one tie-high cell at the
kit's fanout limit of 8. An island is 24 cells and 88.8 um of row, laid in
three rows of at most 32 um.

Reach and pitch
~~~~~~~~~~~~~~~

A metal-only fix puts one spare gate in front of a register and adds two new
nets, from the register's fan-in to the island and back. At the slow corner
the gate costs about 0.29 ns (sg13g2_nand2_1 with 0.17 ns input transition
into 39 fF), and a new net driven by an x1 gate about 0.75 ps per um (4.3 ns
per pF of drive times the platform's 0.173 fF per um of signal wire). A fix
at distance d then costs 0.29 ns + 2 d x 0.75 ps.

The control registers' setup slack at the slow corner in release_efd44d4, on
sign-off's parasitics (``scripts/control_slack.tcl``), was 0.65 ns at the
worst and above 1.10 ns for 90% of them. These figures are estimates from the
Liberty tables and the platform's wire values.

* Islands lie on a checkerboard lattice of 400 um pitch, so that every point
  of the rows outside the keep-outs is within 200 um (x plus y) of a lattice
  point. A fix from 200 um costs 0.59 ns, under the worst control slack.
* No island goes into a macro halo or a channel between facing SRAM edges
  less than 300 um apart. The pad-side flop regions of each core edge are
  kept out as one block, with the gaps between pads and 30 um round it,
  because the transmit spread has little to give. A lattice point that falls
  in a keep-out moves to the nearest free place within a quarter pitch, or
  is dropped.
* The channels are the lattice's gaps, so nine more islands of the same
  recipe stand in them: two in each predictor channel, three in the shot
  channel, one between ``u_shot_a`` and the Y history memory and one at the
  west end of the grid channel by the west edge's predictor registers. Each
  is centred across the free band between the two 40 um halos, at a fixed
  fraction of the macros' common edge, and keeps 10 um from either halo so
  that the pins' wires into the channel keep their room.
* The reach is 500 um, where a fix costs 1.04 ns, inside the slack of 90% of
  the control registers. The spare check after placement fails if any
  control register lies farther than that from an island.

The islands are fixed after the power grid and before global placement, so
the placer works round them and no placed cell is moved for them. The spare
check then confirms that every spare stands where it was put, with the
recipe, its inputs on its own island's ties and its outputs open, each island
within a quarter pitch of its lattice point or inside its channel's band
(with exactly the number of channel islands the settings give), and the
reach. The stitcher leaves the spare flops off the chains.

The lattice gives 30 islands, 720 cells in all, which is 1.2% of the 59,524
placed cells (1.4% of the synthesized cells). In run release_f92aee0 the farthest
control register lay 483 um from an island, and 284 of the 2,386 lay beyond
200 um, all of them in the channels. With the channel islands there are 39
islands and 936 cells, 1.71% of 54,799 placed cells in the 150 MHz placement
of run flow_150a, where 93 of the 2,387 control registers lie beyond 200 um
and the farthest 301 um from an island (767 and 481 um on the lattice alone,
run dcu_150). A fix to a register in a channel whose
slack is below the cost from its nearest island must take an all-layer ECO.
By the slack of release_efd44d4 and the islands of release 1.1 these are ten
predictor write-back and coefficient read registers.

Changes in metal
~~~~~~~~~~~~~~~~

A change of the RTL after tape-out goes onto the spares as follows
(``mk/eco.mk``).

* A register whose next state changes takes the fan-in cone of the new
  netlist, cut at the first nets that the base already computes. Where the
  new input is the old one ORed with a base net (or with that net ANDed with a
  new register), or the old one masked by a base net, one gate on the old
  input serves instead, and the old cone stays as it is.
* Gates keep to the spare types. A gate of another type is rebuilt from them
  (sg13g2_nand3_1 as sg13g2_nand2_1 and sg13g2_nand2b_1, for example), and
  each network is checked against the Liberty function of the gate it
  replaces.
* A new register takes a spare scan flop. Its clock comes from the nearest
  leaf net of the same clock tree that has fewer than 8 loads, its reset from
  the nearest net of the same reset, and it joins the scan chain ahead of the
  nearest chained flop on that clock. A spare sg13g2_buf_2 on its scan output
  adds hold margin to the new link, whose two flops hang on different leaf
  nets.
* The mapped patch is simulated again against the new netlist before the
  routed database is touched, and the result must pass the ECO equivalence
  check and sign-off with the frozen check against the base.

Sizes and margins
-----------------

Area
~~~~

=====================================  =======  =============  ==========
macro                                  count    um each        mm2
=====================================  =======  =============  ==========
RM_IHPSG13_1P_256x64 (history)         2        784.5 x 118.8  0.186
RM_IHPSG13_2P_256x32 (coefficients)    2        702.8 x 137.0  0.193
RM_IHPSG13_1P_256x48 (grid)            4        596.5 x 118.8  0.283
RM_IHPSG13_1P_64x64 (shot buffers)     2        784.5 x 64.4   0.101
total                                                           0.763
=====================================  =======  =============  ==========

The estimate is about 6,000 flops, which become scan flops of about 64 um2, and
27,000 other cells, together about 0.7 mm2. At 53% starting utilization the
core is then about (0.763 + 0.7) / 0.53 = 2.8 mm2, or 1,400 um by 1,980 um at
an aspect of 1.4. The outline is set from the first full synthesis with scan
flops, not from this estimate. That synthesis gave about 51,000 cells and
9,200 flops (``runs/first_synthesis.rst`` gives the causes), so the frozen
outline is a core of 1,528.8 um by 2,139.5 um (3.27 mm2, aspect 1.40) in a
die of 2,250 um by 2,860 um. The die height is the core height plus twice
360 um (70 um seal ring offset, 70 um bond pad, 180 um pad cell and 40 um for
the core ring and pad wiring), rounded up to an even micron. Both
outlines are now fixed settings of the floorplan, which prints the starting
utilization that the current netlist gives in them, and the floorplan check
holds the layout to them.

Repair gives every constant pin a tie cell of its own, about 1,300 of them on
the SRAMs' test, mask and delay pins. The place stage lets loads within 60 um
of each other share one tie cell again, up to the kit's fanout limit of 8,
which leaves about 220, and keeps those nets from later repairs.

Release 1.4 sets its cell area cap at 1,080,000 um2 for both grades: release
1.3's 1,057,659 um2, about 9,000 um2 of sizing for the 150 MHz grade, about
4,200 um2 for the predictors' answer stage at its larger form, 3,441 um2 for
the three layout changes and 0.5% for a new layout. It replaces release
1.3's own 1,063,000 um2, because the same cells now meet a 10% shorter
period. The release layout has 1,073,381 um2 (run ``pre_l14c``), and
``runs/layout_1_4.rst`` gives the cells of each change.

Pads per side
~~~~~~~~~~~~~

=====  =============  ============  =====  ==================================
side   signal pads    supply pads   total  length of pads, um
=====  =============  ============  =====  ==================================
west   8              4             12     960
east   18             6             24     1,920
north  5              4             9      720
south  13             4             17     1,360
=====  =============  ============  =====  ==================================

With 180 um pads and corners, the east side sets the die height near 2,600 um.

SRAM read margin
~~~~~~~~~~~~~~~~

Clock-to-DOUT is 5.23 to 5.33 ns at the slow corner. With 5% derate (5.6 ns),
0.2 ns setup uncertainty and about 0.15 ns flop setup, 7.41 ns leaves about
1.5 ns for the wire and clock skew, and the 150 MHz grade's 6.67 ns about
0.7 ns, so DOUT goes straight into a register at the macro pins. On release
1.4's layout the SRAM reads are the worst paths of both grades, at +0.175 ns
at 150 MHz and +0.893 ns at 135 MHz (the X coefficient macro, run
``pre_l14c``).

Clock insertion
~~~~~~~~~~~~~~~

clk_core enters at the south centre and must reach every flop and SRAM clock
pin within 3.5 ns of the pad with at most 0.6 ns of skew. The rx_clk tree must
stay near 2 ns, because the 3.0 ns minimum input delay covers it for hold at
the receive capture flops.

The tree builder reaches each SRAM clock pin with two or three fewer levels
than the flops, about 0.4 ns early at the slow corner. Buffers in front of the
SRAM clock pins bring them up to the early end of the flops' arrivals (the 5%
point), which keeps the SRAM read paths short. The two predictor coefficient
macros take one buffer fewer than that rule gives, because their reads are
the 150 MHz grade's thinnest setup paths and the access time leaves no logic
to repair. In run flow_150a the coefficient reads gained 0.10 to 0.20 ns of
setup at the clock tree stage and clk_core skew stayed at 0.47 ns slow and
0.23 ns fast, inside the 0.6 ns. On the routed layout of run flow_150c the
skew was 0.440 ns slow and 0.178 ns fast on the flow's own extraction. Hold
into the macros is repaired as for every SRAM. Every transmit flop gets the
same clock inverter and leaf buffer, and its net to the pad is left as one
wire, so that the lanes launch together. A delay cell (sg13g2_dlygate4sd3_1)
in front of the tx_clk pad puts tx_clk's falling edge inside the data lanes'
edges at the pins. Where placement put an inverter in
front of a transmit pad, every such inverter is the same cell, as is the
inverter in front of it, and both are kept from later repair.

A clock gate whose registers span more than 450 um is copied once for every
region of its registers, and each copy drives the registers of its region.
The regions come from k-means on the register places, seeded on a 450 um
grid, with regions under 32 registers merged into their neighbours. Each copy
is placed at the centre of its registers and fixed before the tree is built.
One gate cannot serve registers spread over 1.2 mm, because its subtree then
ends in long wires wherever the gate stands. The clock script lists every
gate and copy with its registers, its distance from their centre and the
arrivals at both corners.

The tree's buffers run from sg13g2_buf_1 to sg13g2_buf_16, so that a leaf
cluster of at most eight flops takes the smallest buffer that drives it. With
sg13g2_buf_4 as the smallest, the clock buffers took 52,700 um2 and the
cell area goal of release 1.3 was missed. The smaller leaves cost clk_core
skew at the slow corner, 0.45 ns against 0.38 ns (``runs/area_1_3.rst``),
inside the 0.6 ns allowed.

The clock figures are taken on sign-off's extracted parasitics with the
constraints' 5% early and late derates, one corner at a time:

* clk_core skew is the worst over every pair of sinks (flops and SRAM clock
  pins) of the late arrival of one less the early arrival of the other, less
  the late-minus-early difference at the pin where their paths part.
* Insertion delay is the latest late arrival at a sink, from the clock port,
  so the input pad is counted.
* The receive spread is taken over both data edges together, because one
  beat can rise on one lane and fall on another. A lane's offset is its delay
  from the input pad to the capture flop's D pin less the rx_clk arrival at
  that flop, taken late (late data, early clock) and early (early data, late
  clock), for its rising and its falling edge. The spread is the largest late
  offset less the smallest early one, with no credit for the shared rx_clk
  path. The input delays are the board's and are left out. sg13g2_IOPadIn
  falls about 0.53 ns later than it rises at the slow corner (0.25 ns at the
  fast corner), alike on every lane, so the spread misses its 0.6 ns target at
  the slow corner: 0.775 ns, where each edge alone spreads 0.183 and 0.246 ns
  (layout ``l16e``). It is listed in signoff/pending. A rise-only delay in
  each lane (the AND of the pad's output and a delayed copy) was laid out and
  taken out again, because static timing takes the early rise through the
  undelayed input, and the spread read 0.966 ns.
* The transmit spread is taken at the output pads' pins, over the data lanes'
  rising and falling edges and tx_clk's falling edge, which launch together.
  It is the worst over every pair of the late edge of one less the early edge
  of the other, less the late-minus-early difference at the last clock pin
  that their launch paths share.

Setup margins
~~~~~~~~~~~~~

The clock tree and global route stages repair setup to a margin that
depends on the path class, because the flow's estimates stand off sign-off
by different amounts in each class (The 150 MHz wall, Setup paths by
class). Each clk_core endpoint takes the class of its worst path:

==========  =============================================================  ======
class       worst path                                                     margin
==========  =============================================================  ======
sram_read   launched by an SRAM macro                                      0.18
pad         starts or ends at a top port                                   0.5
read_back   ends in ``u_core.u_reg_file.read_data`` or                     0.41
            ``u_core.u_corr.u_settings.bus_rdata``
predictor   both ends in ``u_pred_x`` or ``u_pred_y``                      0.38
lanes       both ends in the lanes, lane settings, grid store or shot      0.30
            buffer
other       everything else                                                0.64
==========  =============================================================  ======

Each margin is the worst optimistic difference of its class between the
global route view and the routed view, over the endpoints within 1.5 ns of
failing, with a 0.02 ns guard, rounded up to 10 ps. It was measured with the
calibrated wire values (Wire estimate, below) on release 1.3's layout and on
the 150 MHz trial layout of the same RTL (``runs/rc_calibration.rst``, runs
``spd_r13`` and ``spd_b150``). The routed view is the reference rather than
sign-off, because power recovery after routing takes slack only down to its
own 0.5 ns, so the difference that it adds never brings an endpoint under
that margin. The SRAM reads keep the smallest margin, since their paths are
the macro's access time and one or two inverters on short wires. Classes
whose worst paths carry long nets keep larger ones, because the detours of
detailed routing are in no per-length value. The pad paths had no
endpoint within 1.5 ns of failing in either layout, so they keep release
1.3's 0.5 ns.

The clock tree stage takes the same margins. Its own differences against
the routed view are larger (1.34 ns for the predictor, from one coefficient
write path, and 0.70 to 0.83 ns for read-back and other), but global route
repairs again with its margins before any wire is drawn. With the clock
tree's own differences as its margins, the cells came to about 1,088,400
um2 (run ``l14a``), over the release's cap, against about 1,073,400 um2
with the global route margins at both stages (run ``l14b``). Routed round 0
met setup at 150 MHz at the slow corner in both runs.

A capture register takes the margin of its worst endpoint's class as a
setup uncertainty on its clock pin, the clock's own 0.2 ns plus the class
margin less the smallest one, and the repair then runs to the smallest
margin. A pin uncertainty replaces the clock's rather than adding to it
(``make margin-test``). Clock gates and divider flops keep the smallest
margin, because an uncertainty on their clock pin would pass to every
register behind them. The pin uncertainties are taken off after the repair.
Registers of the read-back stage inside the predictors count as predictor
endpoints. The power recovery after routing keeps its own 0.5 ns
(``power_recovery_margin``), separate from the class margins, because later
rounds reroute the nets that it sized and do not repair setup again.

Wire estimate
~~~~~~~~~~~~~

Placement and global route estimate wires with ``flow/rc_estimate.tcl``,
fitted to sign-off's slow-corner extraction of release 1.3's layout by layer
(``make rc-calibration``, run ``rc_cal_r13``). The platform's values gave
Metal5 about half its capacitance and Metal1 none, so long nets at global
route had 0.78 of sign-off's capacitance. With the fitted values they have
0.97 to 0.99. One set serves every corner: with any value given per corner,
the router's global route estimate gives nets under 10 um 2.14 times
sign-off's capacitance. The fast corner's wire therefore reads about 1.27
times sign-off's, which only makes the early hold repair pessimistic, since
hold is repaired again on sign-off's own extraction after routing.

Hold margin
~~~~~~~~~~~

Hold is repaired to small margins at the clock tree and global route stages
(0.04 ns on flop inputs, 0.06 ns on SRAM inputs). In release 1.1 sign-off
read hold up to 0.15 ns worse than global routing on flop inputs and 0.27 ns
worse on SRAM inputs (``runs/review_1_1.rst``), and margins that covered that
put in 2,175 hold cells. The margins now only keep the routed repair short.

After detailed routing, the post_route stage extracts each corner in its own
session as sign-off does: the kit's OpenRCX rules, the cut resistances of
sign-off (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm) and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast. Power is
recovered there with the setup margin kept, and hold is repaired to 0.02 ns
(0.03 ns on SRAM inputs) on those parasitics. The new cells are placed and
routed incrementally, and the layout is extracted and timed again, for at
most four rounds, until no endpoint misses hold. The final stage reports on
the same extraction. ``make hold-compare`` checks that the flow's final view
and sign-off agree.

Latency
~~~~~~~

Latency is counted in core cycles from the sample's last bit at the west pins
to the last word that can leave without that sample's prediction. Y is the
later predicted position and is complete 8.4 cycles before that bit.

===============================================================  ======  ======
step                                                             cycles  total
===============================================================  ======  ======
Y captured, word register, two-flop synchronizer, core register  7       -1.4
predictor pass to publication                                    22      20.6
gain and sum with the yaw term                                   2       22.6
word composed one cycle earlier, first beat two cycles later at  3.6     26.1
the next falling edge of tx_clk_div, output pad (about 4.2 ns)
===============================================================  ======  ======

About 27 cycles against the limit of 35, which is 259 ns at 135 MHz and
233 ns at 150 MHz. The path from the receive pins to the transmit pins gains
no pipeline stage beyond these.

The bench checks this limit on every word it receives, at the pads' outer pins.
Its pad models pass signals through without delay, in the RTL and in the
netlists alike, so its latency figure leaves out the input and output pads
(about 4.2 ns for the output pad in the table above).

Shot and pass
~~~~~~~~~~~~~

========================================  ======
shot step                                 cycles
========================================  ======
strobe synchronizer and edge detect       3
lane stagger                              3
seven group starts of 18 cycles           126
last group through lane and shot buffer   25
shot-done flag and irq register           2
total, against 170                        159
========================================  ======

The strobe's phase against clk_core adds up to one cycle at the pins.

The predictor pass takes 22 cycles against the specification's 25 (the
requirement's 27-cycle sample less one cycle of synchronizer jitter and one
idle cycle for SPI access).

=========================  =====================  =====================
bound                      135 MHz                150 MHz
=========================  =====================  =====================
shot, 170 of 270 cycles    1,259 of 2,000 ns      1,133 of 1,800 ns
predictor pass, 25 cycles  185 ns                 167 ns
latency, 35 cycles         259 ns                 233 ns
register read-back         one core cycle later   one core cycle later
                           than release 1.3       than release 1.3
=========================  =====================  =====================

Power
~~~~~

The SRAMs' access energies at the planned rates give about 22 mW, and with
about 6,000 flops the core draws about 50 mW (42 mA at 1.2 V). Static drop
must stay within 3% on VDD and on VSS (36 mV at 1.2 V). These figures are
estimates from the Liberty views. Sign-off's power check at the workload
read 43.9 mW for release 1.2, 70% of it in the clock network and the flops
(``runs/power_1_2.rst``), and 25.2 mW for release 1.3 with its clock
gates. Release 1.4 caps it at 27.0 mW at 135 MHz and 29.0 mW at 150 MHz.
The 150 MHz figure comes from the locked workload, which at that grade
lengthens one rx_clk cycle in each slot between two SPI frames and so reads
about 3% light, and the figure at the grade's real rates, scaled from
135 MHz, must stay under 29.7 mW. Release 1.4 reads 26.47 mW and 28.55 mW,
and about 29.41 mW at the real rates (an estimate, run ``pre_l14c``).

Release 1.5: a shot count, made on all layers of release 1.4's layout
---------------------------------------------------------------------

Release 1.5 adds one register, SHOT_COUNT at 0x05, and reads ID 0x44435533.
Everything else is release 1.4's, and the change is made on release 1.4's
routed layout rather than on a new one.

Function
~~~~~~~~

SHOT_COUNT counts the strobes that the shot buffer accepts. Its rules, and
where it meets a write, a read or a reset, are in the interface specification
(Registers, Where requests meet).

* The counter is a module of its own, ``shot_count``, inside ``reg_file``
  (``u_core.u_reg_file.u_shot_count``). It counts on ``shot_accept``, which
  the shot buffer raises in the cycle in which it takes a strobe and which the
  correction path now brings out to the register file. No unit owns 0x05, so
  the register file decodes the write from the access bus and answers the
  read, and its addresses become 0x00 - 0x05.
* The counter takes the write and ``shot_accept`` one core cycle late, because
  the accept pulse arrives late from the shot buffer and this keeps the
  incrementer's carry off that path. The next count is the count, or the data
  of a write whose access cycle was the cycle before, plus the accept of the
  cycle before. A write that meets an accept therefore leaves the written
  value plus one, as a STATUS flag set in the cycle of its clearing write
  stays set. The flops are cleared by the core reset alone.
* The 32 count flops load only at an accepted strobe or a write, so they take
  a clock gate of their own, ``u_count_gate``. It opens in the cycle after
  the accept or a write to 0x05, or while ``rst_n`` is low, and ``scan_en``
  is its test enable as for every other gate. The RTL then has 93 gates.
* The count joins the read stage (Access bus) as the upper half of ID does. A
  registered select of address 0x05 masks it, and the result is ORed into
  ``read_data`` when the register file loads its answer, in the cycle after
  the access cycle. Since the counter is a cycle late, the count then holds
  the events of the cycles before the access cycle, so the read samples it
  as STATUS is sampled, and still no decode of ``bus_addr`` reaches
  ``read_data`` in the same cycle.
* RX_RESET and REARM do not reach the module, because shots do not depend
  on the receive link. The new flops are the 32 of the count, the select and
  the two registers that delay the write and the accept, 35 in all.

The reference model takes the revision as a setting, release 1.4 by
default, and models the count cycle by cycle.

Change on release 1.4's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter needs 35 flops, a clock gate and a 32-bit incrementer with a
load select. The incrementer alone takes about 31 XOR gates, and the islands
hold one XNOR each, 39 over the whole die, most of them beyond the 500 um
reach of the register file. The change therefore can't be made on the
spares, and we make it on all layers of release 1.4's routed layout:

* The change is a patch against the RTL and benches, kept in ``eco/``, and
  ``make`` applies it to a copy, which is synthesized at the grade's period.
  That netlist is the reference for equivalence. The cones come from a
  second synthesis with clk_core at 3.0 ns, built for speed, because they
  reach the base through longer wires and later base arrivals than
  synthesis expects: from the grade's own netlist the counter missed setup
  by 1.17 ns after repair.
* Only the cones of the new and changed registers are taken. Each cone is
  cut at the base net of the same function and least logic depth, and
  joined to the base by net name. Besides the new flops, the changed
  registers are ``read_data`` bits 31:0, each of which takes one AND-OR gate
  in front of its old input, and bit 0 of the register file's own answer.
* A base net that gains loads drives them through an isolation buffer of its
  own next to its driver, so that base paths see one pin more and not the
  change's wire.
* The clock gate taps a clk_core net of the base and drives four leaf
  buffers (``sg13g2_buf_8``) of eight flops each, which keeps each net within
  the Liberty's fanout limit of 8 and the flops' clock slew near the base's.
  The tap is chosen from the base's clock arrival report, so that its arrival
  plus the delay of the gate and a leaf buffer lies inside the base's clk_core
  sink spread at both corners with the skew grown by at most 10 ps. This is
  checked before placement (``make eco-tap``), and the change stops if no
  tap fits. The gate sits next to the tap's driver, so that the tap net
  grows by little more than the gate's pin.
* The new flops are scan flops, and they join the nearest chain that keeps
  every chain within 1.5% of the others. Release 1.4's chains hold 2,330 and
  2,331 flops (run ``release_b6c49db``), so the 35 fit only on the chain of
  2,330 (2,365 against 2,331 is 1.46%, and 2,366 against 2,330 would be
  1.55%).
* New cells take free sites next to the pins they join, with the fill giving
  way, and every base cell keeps its place. Setup and hold are repaired on
  the change's own nets on the per-corner extraction, as after routing of a
  new layout (Hold margin).
* Only new and changed nets are routed, on Metal1 to Metal5. The supply grid
  on TopMetal1 and TopMetal2 is left as it is. Fill is inserted again round
  the new cells.

Cells added
~~~~~~~~~~~

The estimate starts from the module's own synthesis at the cones' period
(``make eco-estimate``): 206 cells and 3,370 um2, of them 35 flops, the clock
gate and 170 gates. The layout adds to it:

=========================  =====  ========  ===============================================
part                       cells  area um2  basis
=========================  =====  ========  ===============================================
module's own synthesis     206    3,370     ``make eco-estimate``
scan flops for plain ones  0      +508      35 x 14.5 um2 (``sdfrbpq_1`` less ``dfrbpq_1``)
leaf buffers               4      +90       four ``sg13g2_buf_8``
isolation buffers          54     +490      one ``sg13g2_buf_2`` a joined base net
read term, AND-OR for AND  1      +40       33 ``sg13g2_a21o_1`` for 32 AND gates
repair and hold cells      ~10    ~100      the change's own paths
estimate                   ~275   ~4,600
=========================  =====  ========  ===============================================

The plan's bound was 4,000 to 5,000 um2 against the 6,619 um2 under the cell
area cap. The layout's count against the estimate is in runs/release_1_5.rst.

Release 1.6: the memory-side reset, on a new layout
---------------------------------------------------

Release 1.6 has release 1.5's function, register map and ID, and the
memory-side reset (Resets). Its RTL holds the shot count, so the layout is
built once from it for both grades, with release 1.4's floorplan, pad ring,
pin list and flow. Release 1.5's all-layer ECO and its scripts are not part
of this build, and they rebuild from commit ``0b8dbbe``.

* The memory side adds the two ``memory_stages`` flops, one synchronizer
  stage, the second bypass and an AND term on each macro enable and pass gate
  enable. Of the 9,362 synthesized flops, 360 keep a clear from ``rst_n``
  and the rest take ``memory_rst_n`` or have no reset (``make reset-reach``).
* The new layout moved tx_clk 60 ps earlier against the data lanes at their
  pins, so the delay cell in front of the tx_clk pad is sg13g2_dlygate4sd3_1
  (Clock insertion).
* The caps stay release 1.4's: 1,080,000 um2 of cells, 29.0 mW at 150 MHz and
  27.0 mW at 135 MHz.
