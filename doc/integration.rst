Sanjo-DCU integration
=====================

Sanjo-DCU is one die with its own pad ring in IHP SG13G2 and 62 bond pads on
its four sides. Stage positions come in from the interferometer board on the
west side and corrected words go out to the deflection board on the east
side. A host sets the chip up over SPI on the north side, and clock, reset,
shot strobe and the test pins are on the south side. What each pin and
register does is specified in the Sanjo-DCU interface, and these notes refer
to its sections by name.

Coordinates are in um from the lower left corner of the die, as drawn in the
layout (seen from the top metal side). Release 1.3 is a new layout on all
layers, with the pads, pins and outline of releases 1.1 and 1.2. Every
measured figure names its run: ``release_22e4ea5`` is the signed-off build
of release 1.3, and ``release_781ad7a`` its first attempt, whose final
layout is byte for byte the same, so that its figures stand for the
release. ``release_ea08940`` is the signed-off build of release 1.2 and
``release_f92aee0`` that of release 1.1. Figures worked out by hand are
marked as estimates.

Die and pad ring
----------------

The die is 2,250 um wide and 2,860 um tall (6.44 mm2). The core inside the
ring is 1,528.8 x 2,139.5 um, with its lower left corner at (360.48, 362.88).
From every die edge inwards lie:

* 70 um kept for the kit's seal ring, which the GDS step draws along the die
  edge,
* the bond pads (``bondpad_70x70``, 70 x 70 um), from 70 to 140 um,
* the I/O cells, 80 um wide and 180 um deep, from 140 to 320 um, with a
  ``sg13g2_Corner`` cell of 180 x 180 um in each corner,
* 40 um for the core supply ring and the wiring from the pads to the core.

Each I/O cell sits directly inside its bond pad, on the same centre line. The
bond pad centres therefore all lie 105 um from their die edge. Gaps between
I/O cells are closed with the kit's I/O fillers (165 of them), so the pad
ring's own supply rails run unbroken round the die.

=====  ====  ======  ======  =====================
side   pads  signal  supply  bond pad pitch, um
=====  ====  ======  ======  =====================
west   12    8       4       100
east   24    18      6       92
north  9     5       4       100
south  17    13      4       94
all    62    44      18
=====  ====  ======  ======  =====================

The east side sets the die height. Its 24 pads are spread evenly over the
whole side, while the other sides keep their pads in compact groups: the
receive pads round the receive corridor, the SPI pads above the register
logic and clk_core at the middle of the south side.

Pin list
~~~~~~~~

The table below is generated from the final DEF of release 1.3 (run
``release_781ad7a``, whose pads, ports and pins equal those of releases 1.1
and 1.2) by ``scripts/pin_list.py`` (``make pin-list``), and ``make
pin-list-current`` fails if it differs from what the script writes now. The centre given is that
of the bond pad, where the wire lands, and it equals the centre of the port's
shape in the DEF. Pads are numbered along each side from its west end (north
and south sides) or its south end (west and east sides). Corner cells and I/O
fillers are not listed. The direction and side of every signal
pin are checked against the Sanjo-DCU interface (Pins), and the script fails
on a pad without a pin there or a pin without a pad.

.. include:: pins.rst

Every signal pad switches between IOVSS and IOVDD. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

Supplies and power
------------------

The chip has two supply pairs. Every I/O cell takes all four rails through
the ring, and only the supply pads connect them to the package.

=====  ====  ==========================  =================================
net    pads  voltage, over the corners   supplies
=====  ====  ==========================  =================================
VDD    4     1.2 V (1.08 to 1.32 V)      core cells, SRAMs, core side of
                                         every I/O cell
VSS    4     ground                      return of VDD
IOVDD  5     3.3 V (3.0 to 3.6 V)        pin side of every I/O cell
IOVSS  5     ground                      return of IOVDD
=====  ====  ==========================  =================================

The voltages are those of the kit's corners that sign-off used:
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` for the core,
with the I/O library at 3.0, 3.3 and 3.6 V. The specification sets no order
in which the supplies come up.

==================================================  ====================  ===============
figure                                              value                 run
==================================================  ====================  ===============
power, workload test, typical corner                25.2 mW               release_781ad7a
of which in the I/O cells, board load included      11.3 mW               release_781ad7a
of which the tx_clk pad                             8.3 mW                release_781ad7a
static IR drop, VDD                                 0.27% (3.21 mV)       release_781ad7a
static IR drop, VSS                                 0.26% (3.10 mV)       release_781ad7a
==================================================  ====================  ===============

The power comes from sign-off's power check. Its activity is that of the
bench's workload test run without cell delays, so glitch power is not in it.
The I/O cells' switching power counts the 10 pF board load at 3.3 V. For
tx_clk it is 7.35 mW, which is CV²f at 67.5 MHz. That leaves about 13.9 mW on
VDD, or 12 mA (estimate, because the I/O cells' own power was not split
between VDD and IOVDD). Release 1.2 drew 43.9 mW on the same test (run
``release_ea08940``). Almost all of the difference is clock and register
power, which the clock gates of release 1.3 save.

The workload test fires 40 shots in 781 us, far fewer than the one shot
every 2 us of normal operation, so it understates the transmit pins. At one
shot every 2 us the transmit pins are busy for 192 of every 270 core cycles,
and with 10 pF at 3.3 V they would then draw about 22 mW on IOVDD with random
data and 44 mW if every pin changed at every beat (estimates from CV²f).
Budget IOVDD from these, not from the workload figure.

The IR drop is static. Sign-off held VDD and VSS ideal at the pin shapes of
their four pads each and left the pads' own current out. IOVDD and IOVSS
feed no logic cell or macro, so their drop was not analysed.

Clocks
------

Three clocks come from the board and two are made inside. One GDS serves
both speed grades, and the board sets the grade by its clocks.

============  =======  ===============  ===============  ==================================
clock         pin      135 MHz grade    150 MHz grade    source
============  =======  ===============  ===============  ==================================
clk_core      input    135 MHz          150 MHz          board, 25 MHz in scan shift
rx_clk        input    80 MHz           88.9 MHz         interferometer board, with
                                                         rx_data, asynchronous to clk_core
spi_sck       input    20 MHz           20 MHz           host, stopped between frames
tx_clk_div    none     67.5 MHz         75 MHz           clk_core / 2, made inside
tx_clk        output   67.5 MHz         75 MHz           tx_clk_div, forwarded to the board
============  =======  ===============  ===============  ==================================

Each grade has its own constraints, design description and sign-off
configuration, all made for the same layout:

=============================  ==========================  ==========================
file                           135 MHz grade               150 MHz grade
=============================  ==========================  ==========================
function and shift SDC         ``constraints/func.sdc``,   ``constraints/func_150.sdc``,
                               ``constraints/shift.sdc``   ``constraints/shift_150.sdc``
design description             ``design.json``             ``design_150.json``
sign-off configuration         ``signoff/dcu.toml``        ``signoff/dcu_150.toml``
=============================  ==========================  ==========================

The grades' periods are kept in ``constraints/grades.toml``, from which
``scripts/grades.py`` writes the SDC and design description of both. The
constraints keep 3% of each period as setup uncertainty (0.2222 ns on
clk_core and 0.375 ns on rx_clk at 135 MHz, 0.2 ns and 0.3375 ns at 150 MHz,
1.5 ns on spi_sck at both), and the board clocks' jitter has to fit inside
it. No phase relation between clk_core, rx_clk and spi_sck is needed, because
every crossing between them ends in a synchronizer or in a register that a
synchronized handshake enables.

The transmit clock is made in the clock and reset unit. A divider flop
toggles on every rising edge of clk_core and feeds the transmit clock mux,
whose output is tx_clk_div. tx_clk_div clocks the 17 transmit flops beside
the east pads on its falling edge and drives the tx_clk pad through one delay
cell. The divider is held in reset with the core, so tx_clk stays low while
the core is in reset and then runs without a break. In test mode the mux
passes clk_core, and tx_clk then carries the shift clock.

Timing at the pins
------------------

The budgets below are those of the function-mode constraints and are the
same as the Sanjo-DCU interface (Pins) gives. A delay counts at the chip's
pins from the named edge. Inputs are timed as driven by a strong buffer
(``sg13g2_buf_8``) and every output into 10 pF. Sign-off met every budget in
both modes and at all three corners in run ``release_781ad7a``. In function
mode the setup margin on irq was 1.121 ns at the slow corner (OpenROAD's sta
on sign-off's parasitics of that run). The hold margin on spi_miso, 2.20 ns
at the fast corner, was measured in run ``release_f92aee0`` (the router's
timer on sign-off's parasitics) and not again.

The budgets in ns are the same at both grades. At 150 MHz the receive data
keeps 4.75 ns from its latest change to the capturing edge (6.0 ns at
135 MHz), and the transmit data 2.67 ns from the launching falling edge to
the start of the board's window (3.41 ns at 135 MHz).

=====================  ==================  ================================================
pins                   reference           budget at the pins
=====================  ==================  ================================================
rx_data, rx_frame      rx_clk, rising      change 3.0 to 6.5 ns after the launching edge,
                                           captured at the next rising edge
tx_data, tx_frame      tx_clk, rising      valid from 4.0 ns before to 3.0 ns after
                                           each rising edge
spi_mosi, spi_cs_n     spi_sck, rising     change 0 to 22 ns after a rising edge,
                                           sampled at the next rising edge
spi_miso               spi_sck, rising     launched at a rising edge, valid 25 ns before
                                           the next one and held until it
irq                    clk_core            level, at most one clk_core period from its
                                           register to the pin
shot_strobe            none                rising edge starts a shot, high 30 ns or more
rst_n                  none                asynchronous, see the start-up sequence
test_mode, scan_en     none                static, 0 in function
=====================  ==================  ================================================

Receive link
~~~~~~~~~~~~

The interferometer board launches rx_data and rx_frame on rising edges of
rx_clk, and the chip captures them at the next rising edge. The 3.0 ns
minimum covers the rx_clk tree inside the chip for hold (1.266 ns at the slow
corner, project clock script on layout ``l16e``). The chip's own spread of
data-minus-clock arrival over the seven lanes, over both data edges, is
0.775 ns at the slow corner and 0.321 ns at the fast corner, because the
input pad falls about 0.53 ns later than it rises (0.25 ns at the fast
corner); each edge alone spreads 0.183 and 0.246 ns at the slow corner. Samples must follow
each other without gaps. Each position then arrives every 27 core cycles, and
one that comes more than 32 core cycles after its previous arrival sets
RX_TIMEOUT and LINK_DOWN. Each position's timer starts at that position's own
arrival and expires once, 32 core cycles later if the position has not arrived
again; its next arrival starts it again, and re-arm stops all three.

Transmit link
~~~~~~~~~~~~~

The data pins change together with the falling edge of tx_clk, because both
leave the chip from the same falling edge of tx_clk_div. The deflection board
samples them at the next rising edge of tx_clk, half a period (7.4 ns at
135 MHz, 6.7 ns at 150 MHz) later.
The spread between the data transitions and tx_clk's falling edge at the pins
is 0.770 ns at the slow corner and 0.549 ns at the fast corner, with the
5% early and late derates in the worst combination (project clock script,
layout ``l16e``). Outside a drain tx_data and tx_frame
are low.

SPI
~~~

The host drives mode 0, MSB first, with spi_cs_n low for the frame and high
for at least 100 ns between frames. The frame formats are in the Sanjo-DCU
interface (SPI). Note that the input budget counts from the rising edge. A
host that changes spi_mosi on the falling edge, as mode 0 hosts usually do,
presents it 25 ns or more after the rising edge at 20 MHz and 50% duty. That
is outside the 22 ns budget, and sign-off did not time that case. At 22 ns
spi_mosi had 23.92 ns of setup slack at the slow corner in run
``release_781ad7a``, so a change up to about 46 ns after the rising edge would
still be captured (an estimate from that slack, with the same input slew).

Asynchronous pins
~~~~~~~~~~~~~~~~~

shot_strobe passes a two-flop synchronizer in clk_core. From the rising edge
of shot_strobe to irq a shot took 160 core cycles in the bench of run
``release_781ad7a``, against the limit of 170, with SHOT_DONE enabled in
IRQ_MASK. irq is a level, the OR of the enabled STATUS flags, and falls when
the host clears them.

Reset and start-up
------------------

rst_n low resets every domain at once, except the memory side of clk_core,
the registers within three register stages of the coefficient and grid
memories (``doc/plan.rst``, Resets), which takes it at the third clk_core
edge, so that a reset at any phase of clk_core leaves those memories whole. rst_n must
therefore stay low for at least four clk_core cycles with clk_core running.
Its release reaches the clk_core domain through a reset synchronizer four
clock edges later, and the rx_clk domain two edges later.
The SPI frame logic has no synchronizer, because spi_sck stops between
frames, so the host waits before its first frame. The sequence is:

#. Bring up the supplies with rst_n, test_mode and scan_en low, and start
   clk_core.
#. Release rst_n. tx_clk starts, tx_data and tx_frame stay low, and STATUS
   reads 0x0001 (LINK_DOWN only).
#. Wait at least 1 us before the first SPI frame. A frame is refused (it
   writes nothing, a read returns zeros, and NOT_READY is set) if clk_core was
   still in reset at edge 70 of a write or edge 22 of a read, served if the
   core left reset more than one core cycle before that edge, and either in
   between. A write cut before edge 72 or a read cut before edge 24 does
   nothing.
#. Start the receive link at any time. It aligns on the first beat with
   rx_frame high.
#. Load and commit the settings, then re-arm (below). The first strobe after
   reset drains nothing.

First SPI frames
~~~~~~~~~~~~~~~~

A host brings the chip into operation with the frames below. Data are the 48
bits of the frame, and the register contents are in the Sanjo-DCU interface
(Registers, Address map).

=====  =======  ===============  ==================  ===============================================
order  command  address          data                purpose
=====  =======  ===============  ==================  ===============================================
1      read     0x0000           reads 0x44435533    ID, proves the SPI wiring and mode, and tells
                                                     release 1.5 from release 1.4 (0x44435532)
2      read     0x0001           reads 0x0001        STATUS after reset, NOT_READY must be 0
3      write    0x0010 - 0x0015  settings            predictor X: segment, stride, shift, slope,
                                                     start and gain
4      write    0x0018 - 0x001D  settings            predictor Y, the same
5      write    0x1000 - 0x11FF  coefficients        both predictors' coefficient memories
6      write    0x0020 - 0x0023  settings            shot offset, dose and centre
7      write    0x0030 - 0x0049  coefficients        field polynomials in x and y
8      write    0x0080 - 0x009F  offsets             group offsets
9      write    0x2000 - 0x23FF  grid points         grid residuals and dose factors
10     write    0x0004           0x000C              CONTROL: PRED_COMMIT and LANE_COMMIT
11     write    0x0002           host's choice       IRQ_MASK
12     write    0x0004           0x0002              CONTROL: REARM, with RX_RESET 0
13     read     0x0001           LINK_DOWN 0         STATUS, re-arm taken
=====  =======  ===============  ==================  ===============================================

Release 1.5 adds SHOT_COUNT at 0x0005, the count of accepted strobes, which
reads 0 after reset (Sanjo-DCU interface, Registers). A host that counts the
shots of one exposure writes 0 to it first. On release 1.4 address 0x0005 is
reserved.

Rows 3 to 9 are many frames each, one word a frame. Predictions are
published from the eleventh sample after the re-arm, because the predictors
first run ten quiet passes. After reset the correction adds no predicted
error until then, and after a later re-arm it keeps the last published
prediction.

Re-arm after a link loss
~~~~~~~~~~~~~~~~~~~~~~~~

LINK_DOWN is set by a frame error, by a missing arrival (RX_TIMEOUT) and
while CONTROL.RX_RESET is 1. The predictors then stop and hold their
published values. Re-arm copies no settings, so the host first writes the
new start positions (START_X, START_Y), and the segments if they change, then
PRED_COMMIT, and then REARM with RX_RESET 0. The flags it wants cleared are
written back as ones.

Test mode and scan
------------------

test_mode high selects clk_core for the receive and SPI domains, passes
clk_core straight to tx_clk, passes rst_n directly to the flops and blocks the
spi_cs_n reset. scan_en drives the test enable of every clock gate, so that
shift clocks every flop, and switches every scan flop to its scan input.
Outside test mode scan_out is low.

==============================  ==============================================
item                            value
==============================  ==============================================
chains                          4, scan_in[n] to scan_out[n]
clock gates                     92 sg13g2_slgcp_1 in the RTL (7 in release
                                1.2), 122 in the layout with the 30 copies
                                made by region, each with its test enable
                                on scan_en (``doc/plan.rst``, Clock gates)
flops per chain                 2,330 on chain 0 and 2,331 on chains 1 to
                                3 (9,323 in all), traced from the final
                                netlist of run ``release_b6c49db``
shift clock                     clk_core, 25 MHz (40 ns)
scan_in                         10 ns input delay after the rising edge
scan_out                        10 ns output delay before the next rising edge
held during shift               test_mode 1, scan_en 1, rst_n 1
==============================  ==============================================

One chain load takes 2,331 shift cycles, or 93.2 us at 25 MHz. Lockup latches
stand where a chain passes from one clock tree to another. Release 1.4 has 85
flops more than release 1.3, the read-back stage, and release 1.3 had 53
more than release 1.2: the write stage of the staged lane settings (49) and
a read record in each grid SRAM wrapper (4). The stitcher skips the 78 spare
flops, so none of them is on a chain. The scan shift simulation of the release run shifted
zeros, ones and a random pattern through all four chains of the final
netlist with no wrong bit. Only shift is constrained. Capture with test_mode
high and scan_en low has no timing mode of its own, and the project delivers
no test patterns.

Spare cells and ECOs
--------------------

The base layers carry 936 spare cells in 39 islands, 1.7% of the placed
cells, so that a functional fix can be made in metal only. Every island holds
the same recipe, drawn from the cell mix of the control logic
(``doc/plan.rst``, Spare cells).

=====================================================  =====
cell                                                   count
=====================================================  =====
sg13g2_sdfrbpq_1 (reset scan flop)                     2
sg13g2_slgcp_1 (clock gate)                            1
sg13g2_a22oi_1, sg13g2_inv_1, sg13g2_nand2_1           2 each
sg13g2_o21ai_1, sg13g2_a21oi_1, sg13g2_nor2_1,         1 each
sg13g2_buf_2, sg13g2_xnor2_1, sg13g2_nor2b_1,
sg13g2_nand2b_1, sg13g2_a21o_1
sg13g2_tielo, sg13g2_tiehi                             6, 1
=====================================================  =====

Each island's inputs are tied by its own tie cells (RESET_B high, all others
low) and its outputs are left open. The flops' clock pins are tied low, so
they are outside the scan chains and the clock trees. Instances are named
``spare_NN_CELL_K`` for island NN. The gates and ties are dont_touch.

Thirty islands sit on a 400 um checkerboard lattice over the rows, away from
the SRAM halos and the pad-side flop regions, and nine more stand in the
channels between SRAMs, which are the lattice's gaps (islands 30 to 38). They
are fixed before global placement and the placer works round them
(``doc/plan.rst``, Spare cells). The pad-side regions of each core edge are
kept out as one block with 30 um round it. They are drawn in black in
``doc/floorplan.png``. The table gives the lower left corner of each island
in um, from the spares stage's listing of release 1.4's layout (run
``l14c``). On that layout 82 control registers lie beyond 200 um of an
island, the farthest 301 um away (``runs/layout_1_4.rst``).

======  =======  =======    ======  =======  =======    ======  =======  =======
island  x        y          island  x        y          island  x        y
======  =======  =======    ======  =======  =======    ======  =======  =======
0       1060.3   657.7      13      1760.2   1459.1     26      1850.4   2286.9
1       1850.4   555.7      14      460.3    1568.7     27      370.1    2457.0
2       460.3    937.4      15      850.1    1568.7     28      1280.2   2457.0
3       850.1    937.4      16      1280.2   1655.6     29      1660.3   2457.0
4       1670.4   937.4      17      1660.3   1655.6     30      609.6    2302.0
5       660.5    1058.4     18      1160.2   1825.7     31      961.0    2302.0
6       1060.3   1016.8     19      1460.2   1856.0     32      609.6    1806.8
7       1760.2   1058.4     20      1760.2   1856.0     33      961.0    1806.8
8       460.3    1258.7     21      370.1    2056.3     34      1025.3   1202.0
9       810.2    1258.7     22      1260.5   2056.3     35      1260.5   1202.0
10      1670.4   1217.2     23      1660.3   2056.3     36      1496.2   1202.0
11      660.5    1459.1     24      1160.2   2286.9     37      1043.5   1478.0
12      1460.2   1459.1     25      1460.2   2256.7     38      463.7    638.8
======  =======  =======    ======  =======  =======    ======  =======  =======

Release 1.4 uses no spare, so all 936 are free: 78 scan flops, 39 clock
gates, 78 each of sg13g2_a22oi_1, sg13g2_inv_1 and sg13g2_nand2_1, 39 of
each other gate type, and the ties.

Release 1.2 was the first change made on spares. It wired the per-axis
overrun flags and the new ID onto 20 spares in five islands of release
1.1's layout, with no cell added, moved or removed (``runs/eco_1_2.rst``,
``doc/eco.png``). Later releases hold that change in their RTL, and their
layouts build it from ordinary cells.

``make eco ECO_CASE=CHANGE.patch`` makes a change on the layout that ``make
final`` builds. The change is written as a patch against the repository's
RTL and benches, and applied to a copy of them.

* The changed RTL is synthesized, and ``scripts/eco_patch.py`` compares that
  netlist with the base's final netlist. A register input whose new function
  is its old one ORed with, or masked by, one net of the base takes one gate.
  Other changed inputs take the fan-in cone of the new netlist, cut at the
  first nets that the base already computes. Gates of a type that no island
  holds are rebuilt from the island types. Gates left without loads are
  listed as dead.
* ``scripts/eco_spares.py`` maps each gate onto the nearest free spare of its
  type within 500 um of the pins it joins, and stops when there is none. A
  register that the base lacks takes a spare scan flop, with its clock from
  the nearest leaf net of the same tree, its reset from the nearest net of
  the same reset and a place on the nearest scan chain of that clock, behind
  a spare buffer. The mapped patch is checked again by simulation.
* The ECO stage rewires the spares on the routed base and reroutes only the
  nets that gained or lost a pin. No cell is added, moved or removed, and the
  dead gates stay in place with their outputs open. The base's density fill
  is kept on every layer whose routing is unchanged, and the changed layers
  are filled again.

The result lies in ``build/eco/NAME-KIND/dcu/final``. ``make eco-equiv
ECO_CASE=CHANGE.patch`` proves its netlist against the changed RTL, and
``signoff run signoff/eco.toml`` (135 MHz) and ``signoff run
signoff/eco_150.toml`` (150 MHz) judge it, each with an ``--out`` of its own. The frozen check holds the base
layers, ports, pins and the supply grid on the top metals against the base's
final DEF. Release 1.2's change on release 1.1's layout builds from commit
``ea08940``.

Release 1.5 is the first change made on all layers: the shot count on release
1.4's layout (``eco/shot_count.patch``, ``runs/release_1_5.rst``,
``doc/eco_1_5.png``). ``make signoff`` builds it, and by hand::

  make eco ECO_CASE=eco/shot_count.patch ECO_KIND=all

A change on all layers differs from a metal-only one in these steps:

* The cones come from a second synthesis of the changed RTL with clk_core at
  3.0 ns, built for speed. The synthesis at the grade's period stays the
  reference that sign-off and ``make eco-equiv`` compare with. Of the base
  nets of the same function, the cut takes the one of least logic depth.
* ``make eco-tap`` chooses the clock gate's tap from the base's clock arrival
  report at both corners before anything is placed, and the change stops
  when no tap keeps the new flops inside the base's sink spread with the skew
  grown by at most 10 ps. ``make eco-tap-fails`` shows the check refusing a
  tree with no such tap.
* ``flow/eco_all.tcl`` makes every new cell in a run of fill next to the pins
  it joins: the gate next to its tap's driver, four leaf buffers of eight
  flops each round the change's centre, an isolation buffer next to the
  driver of each base net that gains loads, and the rest in one cluster. New
  flops are scan flops and go into the nearest chain that keeps the chains
  within 1.5% of each other. Reset, scan enable and a plain clock join the
  nearest base net of the same function within the fanout limit.
* Setup and hold are repaired on the change's own nets, base cells and
  untouched base nets being held, on per-corner extraction, in rounds that
  reroute only the nets that changed. Fill goes back round the new cells
  (``ECOFILL_*``), and every base cell keeps its place.

``signoff/eco.toml`` and ``signoff/eco_150.toml`` judge release 1.5's change
by default. Their frozen table keeps ports, pins, pin order, the outline,
every base cell's place and the top metals; the frozen check does not count
fill, and the base fill that gave way is listed in the change's
``removed_fill.txt``. The metal-only trial ``tests/cases/eco/id_bit18.patch``
stays runnable::

  make eco ECO_CASE=tests/cases/eco/id_bit18.patch ECO_KIND=metal
  signoff run signoff/eco.toml -D kind=metal -D layout=build/eco/id_bit18-metal/dcu \
    -D design=build/eco/id_bit18-metal/source/design.json --out build/signoff/trial

A fix that needs more gates of a type than lie within reach of the islands
needs an all-layer ECO, as does a fix at 150 MHz on one of the 64 SRAM read
registers whose slack is under one spare gate's delay (``runs/layout_1_4.rst``,
Control registers). The trials of the flow are recorded in
``runs/eco_trial.rst``.

Hand-off views
--------------

``make views`` writes the hand-off views of the release layout, release 1.5's
changed chip, into ``build/eco/shot_count-all/dcu/views/`` after ``make
signoff``, and reads each one back
(``runs/views.rst``).

=====================  ==================  ================================================
file                   corner or mode      contents
=====================  ==================  ================================================
dcu.gds                none                full chip with pad ring, bond pads, seal ring
                                           and density fill
dcu.v                  none                final netlist without supply pins, cells
                                           without logic left out
dcu_pwr.v              none                the same with every instance and the VDD, VSS,
                                           IOVDD and IOVSS connections
dcu.lef                none                abstract with pins over the bond pads and
                                           obstructions
dcu_CORNER.lib         slow, typ, fast     the chip as one cell in function mode, for
                                           timing a board or a larger system
dcu_CORNER.spef        slow, typ, fast     sign-off's parasitics of the final layout
dcu_func.sdc,          func, shift         each mode's constraints written for the final
dcu_shift.sdc,         at 135 and          netlist, at both grades
dcu_func_150.sdc,      150 MHz
dcu_shift_150.sdc
dcu_func_source.sdc,   func, shift         the project's SDC of each mode, with the reason
dcu_shift_source.sdc,  at 135 and          for every exception in its comments, at both
and the same with      150 MHz             grades
``_150``
=====================  ==================  ================================================

The Liberty model does not carry the forwarded clock, so the transmit link
must be timed on the netlist with its SPEF and ``dcu_func.sdc`` (``dcu_func_150.sdc`` at 150 MHz). The bounds on
the asynchronous pins (rst_n, shot_strobe, irq and scan_in) are the chip's
own and can't be judged from the model either. The function-mode SDC
creates the two clocks generated inside, tx_clk_div on the transmit clock
mux's output (clk_core divided by 2) and tx_clk on the tx_clk port (tx_clk_div
forwarded). The shift-mode SDC creates only tx_clk, as clk_core passed
straight through.

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. In sign-off the slow and fast parasitics were the
nominal extraction with its capacitance scaled by 1.12 and 0.88, because the
kit's extraction rules are nominal only.

What sign-off left out
----------------------

Sign-off of run ``release_22e4ea5`` passed every check, and so did its
release bars (``runs/release_1_3.rst``, Sign-off). The Sanjo-DCU overview
(Limits of the sign-off) lists what sign-off leaves out. For integration
these matter most:

* The I/O cells, bond pads, pad fillers and SRAMs are black boxes to DRC and
  LVS. 793 markers where a bond pad meets its I/O cell lie inside them and
  were not counted. DRC ran without the kit's extra rules.
* IR drop is static, with ideal supplies at the pads. The pads' own current
  and the IOVDD and IOVSS nets were not analysed.
* Power leaves out glitch power, and its workload has far fewer shots than
  normal operation (see Supplies and power).
* Hold at the fast corner has 0.082 ns to spare, on a register of the lane
  settings. Hold is repaired after routing on the same extraction as
  sign-off's, and the flow's final timing and sign-off read the same hold at
  every endpoint (``runs/release_1_3.rst``, Hold on sign-off's extraction).
* The output pads were judged with 10 pF on every output. Their delay tables
  reach 15 pF, and their slew at the pin was not judged.
* An SPI host that changes spi_mosi on the falling edge was not timed
  against its own budget (see SPI).
* Scan capture timing and test patterns are not covered, and the
  equivalence checks leave the scan outputs out.
