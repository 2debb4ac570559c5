Sanjo-DCU interface
===================

This page gives what is seen at the pins and through SPI, fully enough to
verify from. It describes release 1.5. Release 1.4 differs only in the ID and
at address 0x05 (Registers). The arithmetic behind the values is in the plan
(``doc/plan.rst``).

Pins
----

Every signal passes an IHP SG13G2 I/O pad. Inputs use ``sg13g2_IOPadIn`` and
all outputs ``sg13g2_IOPadOut16mA``. The board load is 10 pF on every output.

==================  ===  ======  =============  ===========================================
pin                 dir  side    clock          budget
==================  ===  ======  =============  ===========================================
clk_core            in   south   (grade)        25 MHz in scan shift
rst_n               in   south   asynchronous   active low
shot_strobe         in   south   asynchronous   rising edge starts a shot, high 30 ns or more
test_mode           in   south   static         0 in function
scan_en             in   south   static         0 in function, 1 while shifting
scan_in[3:0]        in   south   clk_core       shift: 10 ns input delay
scan_out[3:0]       out  south   clk_core       shift: 10 ns output delay, low outside test mode
rx_clk              in   west    (grade)        asynchronous to clk_core
rx_frame            in   west    rx_clk         3.0 to 6.5 ns after the launching edge
rx_data[5:0]        in   west    rx_clk         3.0 to 6.5 ns after the launching edge
tx_clk              out  east    (grade)        clk_core / 2, forwarded
tx_frame            out  east    tx_clk         valid 4.0 ns before to 3.0 ns after each rising edge
tx_data[15:0]       out  east    tx_clk         as tx_frame
spi_sck             in   north   20 MHz         stops between frames
spi_cs_n            in   north   spi_sck        22 ns input delay, high 100 ns or more
spi_mosi            in   north   spi_sck        22 ns input delay
spi_miso            out  north   spi_sck        25 ns output delay, launched on the rising edge
irq                 out  north   asynchronous   level
==================  ===  ======  =============  ===========================================

Speed grades
------------

One die is sold in two clk_core grades. The grade sets the clock periods
below, and with them the time in ns of every figure that the chip counts in
core cycles. A sample is 27 core cycles and a shot 270 at both grades.
rx_clk may run at most 10% above its grade's rate. Faster, passes can run
back to back, and an SPI access to a predictor memory can then wait without
end, with later frames lost.

=======================  ===============  ===============
clock, period in ns      135 MHz          150 MHz
=======================  ===============  ===============
clk_core                 7.4074           6.6667
rx_clk                   12.5 (80 MHz)    11.25 (88.9 MHz)
tx_clk                   14.8148          13.3333
spi_sck                  50               50
clk_core in scan shift   40               40
=======================  ===============  ===============

The board timing in ns is the same at both grades. What it leaves inside a
period is not:

=====================================  ==========  ==========
pin timing                             135 MHz     150 MHz
=====================================  ==========  ==========
rx_data, rx_frame: time from the       6.0 ns      4.75 ns
latest change (6.5 ns) to the next
rx_clk rising edge
tx_data, tx_frame: time from the       3.41 ns     2.67 ns
launching falling edge of tx_clk to
the start of the valid window (4.0 ns
before the rising edge)
tx_data, tx_frame: time from the end   4.41 ns     3.67 ns
of the valid window (3.0 ns after the
rising edge) to the next change
=====================================  ==========  ==========

SPI keeps its 22 ns input and 25 ns output budgets at both grades.

=======================================  ==============  ==============
bound, in core cycles                    135 MHz         150 MHz
=======================================  ==============  ==============
shot, strobe to SHOT_DONE, at most 170   1,259 ns        1,133 ns
of its 270 cycles
predictor pass, at most 25 cycles        185 ns          167 ns
latency, last receive bit to the last    259 ns          233 ns
word without its prediction, at most
35 cycles
read-back                                one core cycle  one core cycle
                                         later than      later than
                                         release 1.3     release 1.3
=======================================  ==============  ==============

Receive link
------------

The board launches ``rx_data`` and ``rx_frame`` on rising edges of ``rx_clk``.
The chip captures them on the next rising edge. A sample is 16 beats, bit 5 of
beat b being sample bit 95 - 6b, with X in bits 95..64, Y in 63..32 and yaw in
31..0. ``rx_frame`` is high on beat 0 only. Positions are 32-bit two's
complement values.

Transmit link
-------------

``tx_clk`` runs continuously. Data changes at the pins on the falling edge of
``tx_clk`` and the deflection board samples it on the rising edge. A drain is 32
words of three beats, x_out, y_out and {start, stop}, with ``tx_frame`` high on
the first beat of each word and on the second beat of word 0. Between drains
``tx_data`` and ``tx_frame`` are low.

SPI
---

Mode 0, MSB first, ``spi_cs_n`` low for the frame.

=========  =======  =======  ===========  ===========  ====================
command    code     address  turnaround   data         edges
=========  =======  =======  ===========  ===========  ====================
write      0x02     16 bits  none         48 bits in   72
read       0x03     16 bits  16 bits      48 bits out  88
=========  =======  =======  ===========  ===========  ====================

On a read ``spi_miso`` is low up to edge 40, then carries data bits 47 down to 0,
each launched on a rising edge and sampled by the host on the next one.
``spi_miso`` is low except for the 48 data bits of a served read. Other command
codes are ignored. A frame that ends early (``spi_cs_n`` rising before its last
edge) writes nothing, and a write cut before edge 72 or a read cut before edge 24
does nothing. Registers take the low bits of the data and read back zeros above
their width, except PRED_X, PRED_Y and THETA, which are sign-extended to bit 47.
Reserved addresses read 0 and ignore writes.

Timing rules for the host:

* ``spi_cs_n`` high for at least 100 ns between frames.
* The first frame starts 1 us or more after ``rst_n`` rises.
* A read returns the value of the addressed word at some point between edge 24
  and edge 40 of its frame.
* ``rst_n`` falls no earlier than 300 ns after edge 72 of the last write frame,
  at either grade, if that write must be kept.
* ``rst_n`` stays low for at least four clk_core cycles with clk_core running.

Writes are posted, so a write lands in the core some cycles after edge 72.
``rst_n`` clears every register, so only a write to the coefficient memory or
the grid can outlast a reset. The registers in front of these memories take
``rst_n`` at a clk_core edge, so ``rst_n`` may fall at any point of a core
cycle and every word keeps its value, or the one being written takes its new
value whole. A write that lands before ``rst_n`` falls is kept. One that would
land at one of the first three clk_core edges after ``rst_n`` falls is kept or
dropped, whole, and a later one is dropped whole. The worst landing is the
coefficient write that waits for a whole predictor pass. The figures below
count clk_core edges from edge 72 to the edge that writes, including one edge
for a synchronizer capture that resolves late (runs ``write_reset_135`` and
``write_reset_150``):

==========================  ======  =========  =========  =======================
target                      edges   135 MHz    150 MHz    kept after ``rst_n``
==========================  ======  =========  =========  =======================
register file, predictor    5       37 ns      33 ns      no, cleared by it
registers
lane settings               6       44 ns      40 ns      no, cleared by it
coefficient memory, no      6       44 ns      40 ns      yes
pass running
coefficient memory, behind  28      207 ns     187 ns     yes
a pass
grid, no lane reads         6       44 ns      40 ns      yes
grid, during a shot,        10      74 ns      67 ns      yes
behind four lane reads
history memory, shot        none    none       none       read-only, writes are
buffers                                                   ignored
==========================  ======  =========  =========  =======================

The 300 ns rule leaves 93 ns at 135 MHz and 113 ns at 150 MHz over the worst
landing, which also covers a pass of its limit of 25 cycles.

Address map
-----------

=================  ============================  ======  ==================
address            space                         access  width
=================  ============================  ======  ==================
0x0000 - 0x00FF    registers                     below   up to 32 bits
0x1000 - 0x10FF    X coefficients, word {s, i}   R/W     32
0x1100 - 0x11FF    Y coefficients, word {s, i}   R/W     32
0x1200 - 0x12FF    X history, word t             R       36
0x1300 - 0x13FF    Y history, word t             R       36
0x2000 - 0x23FF    grid, point row * 32 + col    R/W     48 {ox, oy, f}
0x3000 - 0x301F    shot buffer A, word g         R       48
0x3040 - 0x305F    shot buffer B, word g         R       48
=================  ============================  ======  ==================

History words read back as {e(t), e(t-10)} in bits 35:18 and 17:0. Shot buffer
words read back as the 48-bit group word {x, y, start, stop}.

Registers
---------

=======  ===========  ======  =====  ===========  ===================================
address  name         access  width  reset        contents
=======  ===========  ======  =====  ===========  ===================================
0x00     ID           R       32     0x44435533   fixed, the revision
0x01     STATUS       R/W1C   16     0x0001       sticky flags, below
0x02     IRQ_MASK     R/W     16     0x0000       ``irq`` = OR of STATUS & IRQ_MASK
0x03     MAX_PASS     R/W     16     0x0000       longest pass, X in 7:0, Y in 15:8;
                                                  any write clears both. Every pass
                                                  counts, the quiet passes after a
                                                  restart too
0x04     CONTROL      R/W     4      0x0          below
0x05     SHOT_COUNT   R/W     32     0            accepted strobes, below
0x10     SEG_X        R/W     4      0            staged segment
0x11     STRIDE_X     R/W     4      0            staged stride - 1
0x12     SHIFT_X      R/W     6      0            staged k
0x13     SLOPE_X      R/W     32     0            staged v
0x14     START_X      R/W     32     0            staged r0
0x15     GAIN_X       R/W     16     0            gain, signed, used directly
0x16     PRED_X       R       18     0            published prediction, sign-extended
                                                  to bit 47
0x18     SEG_Y ..     R/W                         as 0x10 .. 0x16 for Y
0x1E     PRED_Y                                   as 0x16, sign-extended to bit 47
0x20     SHOT_U       R/W     16     0            staged shot offset u
0x21     SHOT_V       R/W     16     0            staged shot offset v
0x22     DOSE         R/W     8      0            staged nominal width in ticks
0x23     CENTRE       R/W     8      0x80         staged centre tick
0x24     THETA        R       16     0            yaw angle in use, sign-extended to
                                                  bit 47
0x30     CX0 .. CX9   R/W     18     0            staged x coefficients c00, c10, c01,
 - 0x39                                           c20, c11, c02, c30, c21, c12, c03
0x40     CY0 .. CY9   R/W     18     0            staged y coefficients, same order
 - 0x49
0x80     GROUP0 ..    R/W     32     0            staged group offset {v[15:0], u[15:0]}
 - 0x9F  GROUP31
=======  ===========  ======  =====  ===========  ===================================

All staged registers read back the staged value, not the working copy.
``rst_n`` loads the working copy with the staged reset values (CENTRE 0x80, the
rest 0).

ID tells the revision apart. Releases 1.0 and 1.1 read 0x44435531 and have a
single PRED_OVERRUN flag in bit 2 for both axes. Releases 1.2 to 1.4 read
0x44435532 and flag each axis on its own, X in bit 2 and Y in bit 6. They have
no SHOT_COUNT, so 0x05 is a reserved address there and reads 0 and ignores
writes. Release 1.5 reads the ID given in the table.

SHOT_COUNT counts the strobes that the shot buffer accepts since ``rst_n``,
modulo 2^32. A strobe is accepted in the core cycle in which it starts a
shot, so a strobe dropped with SHOT_OVERRUN is never counted. A write loads
the count with data bits 31:0, and writing 0 clears it. ``rst_n`` clears it.
CONTROL.RX_RESET and REARM leave it as it is, because shots do not depend on
the receive link. Where it meets a write, a read or a reset is given in Where
requests meet.

STATUS bits, each set by its event and cleared by writing 1:

===  ==============  ================================================
bit  name            set by
===  ==============  ================================================
0    LINK_DOWN       the link-down flag (read-only copy, cleared by re-arm)
1    FRAME_ERROR     a frame error
2    PRED_OVERRUN_X  an arrival dropped by the X predictor
3    SHOT_OVERRUN    a strobe dropped
4    SHOT_DONE       the 32nd word of a shot written
5    RX_TIMEOUT      a missing arrival
6    PRED_OVERRUN_Y  an arrival dropped by the Y predictor
8    NOT_READY       a frame refused because clk_core was in reset
===  ==============  ================================================

Every flag of bits 1 to 6 is 0 after reset. An event in the same cycle as a
write of 1 to its bit wins, so the flag stays set. Bits 7 and 9 to 15 read 0.
LINK_DOWN is 1 after reset, because the predictors wait for a re-arm before
their first pass. Writing 1 to it does nothing. NOT_READY is cleared by
``rst_n`` or by writing 1 to it.

CONTROL bits:

===  ============  ===============================================================
bit  name          meaning
===  ============  ===============================================================
0    RX_RESET      1 holds the rx domain in soft reset and sets LINK_DOWN
1    REARM         write 1: clear LINK_DOWN and restart the predictors; reads 0
2    PRED_COMMIT   write 1: both predictors take their staged settings at the
                   start of their next pass; reads 1 until both have
3    LANE_COMMIT   write 1: the next accepted strobe copies the staged lane
                   settings; reads 1 until then
===  ============  ===============================================================

REARM has no effect while RX_RESET is 1.

Where requests meet
-------------------

Each SPI access reaches the core as one access cycle, the core cycle in which
the register file puts it on its access bus. A write to STATUS or SHOT_COUNT
takes effect at the end of that cycle. A read of STATUS or SHOT_COUNT samples
the register in that cycle, so it returns the events of the cycles before it.
The request passes a two-flop synchronizer and one register before its access
cycle, and ``shot_strobe`` passes the same before its accept cycle. A strobe
whose rising edge falls in the same clk_core period as edge 72 of a write
frame (edge 24 of a read frame) is therefore accepted in that frame's access
cycle, unless one of the synchronizers resolves a cycle late.

=================================  =============================================================
resource and requests              outcome
=================================  =============================================================
coefficient memory: pass read      SPI accesses wait for a cycle in which no pass runs. There is
and write-back against SPI         at least one per sample while rx_clk runs at most 10% above
                                   its grade's rate. Faster, passes can run back to back, and
                                   the access can then wait without end, with later frames lost.
                                   A write lands between two passes, so each pass sees either
                                   the old or the new word in all its taps; which one depends on
                                   arrival phase and is free.
history memory: pass against       SPI reads wait for a cycle with no pass. The value is that of
SPI read                           the last completed pass.
grid banks: lane reads against     A write is held in a one-word buffer and committed in a cycle
SPI write                          in which no lane reads. A lane's four corner reads of one
                                   group see either all old or all new values of that point.
                                   A grid write during a shot may reach any later group of it.
shot buffers: lane writes, drain   Lanes and drain never address one buffer in the same
and SPI read                       cycle. SPI reads wait for a cycle in which neither uses the
                                   buffer and return the word as it is then.
prediction registers: publication  Each register changes in one cycle and is sampled once a word,
against word composition           so a word carries either the old or the new prediction whole.
double-buffered lane settings:     Staged writes never reach a shot in progress. The working
SPI against the strobe             copy changes only at the first accepted strobe after
                                   LANE_COMMIT, and then as a whole. Writes after the commit and
                                   before that strobe are copied too. A strobe accepted in the
                                   access cycle of the LANE_COMMIT write or in the next cycle
                                   does not take the commit, and the next accepted strobe does.
                                   A staged write is copied by a strobe accepted two or more
                                   cycles after its access cycle.
predictor settings: SPI against    The staged values take effect together at the start of the
a pass                             first pass after PRED_COMMIT. A write after the commit and
                                   before that pass is taken too.
a sample during a pass             Held in the holding register and passed next. A third
                                   arrival while one waits is dropped (PRED_OVERRUN_X or
                                   PRED_OVERRUN_Y, by axis).
a strobe during a busy shot        Dropped, SHOT_OVERRUN set. The shot in progress and its drain
                                   continue unchanged.
SPI frames during rst_n            Ignored: the frame logic is held in reset.
SPI frames during clk_core reset   A frame is refused (it writes nothing, a read returns zeros,
                                   and NOT_READY is set) if clk_core was still in reset at edge
                                   70 of a write or edge 22 of a read, served if the core left
                                   reset more than one core cycle before that edge, and either
                                   in between. A write cut before edge 72 or a read cut before
                                   edge 24 does nothing.
SPI frames during rx soft reset    Served normally.
rx beats during rx soft reset      Ignored. Beats captured from the third rx_clk edge after the
                                   access cycle of the write that sets RX_RESET are ignored, and
                                   from the third after the write that clears it they are taken
                                   again; a beat captured at the second may go either way.
a W1C write against a new event    The event wins: a flag set in the same cycle stays set.
                                   SHOT_OVERRUN is set one cycle after the cycle in which its
                                   strobe is dropped, and a read or W1C meets it as an event of
                                   that later cycle.
MAX_PASS: a write against a pass   A pass that ends in the write's access cycle or the next may
that ends                          or may not be counted.
SHOT_COUNT: a write against an     The strobe is kept. An accept in the write's access cycle
accepted strobe                    leaves the written value plus one. The write overwrites a
                                   strobe accepted before its access cycle, and one accepted after
                                   it counts on top.
SHOT_COUNT: a read against an      The read samples the count in its access cycle, as STATUS is
accepted strobe                    sampled. A strobe accepted before the access cycle is in the
                                   value read, and one accepted in the access cycle or later
                                   shows in the next read. A strobe accepted in the access cycle
                                   of a write and of a read is therefore kept by the write and
                                   missing from the read.
a strobe during clk_core reset     Not accepted, so it starts no shot and is not counted. A
                                   ``shot_strobe`` still high when clk_core leaves reset is
                                   taken as a rising edge then.
=================================  =============================================================
