Bench at both speed grades
==========================

The bench drives clk_core from ``+period_ns`` and used to run rx_clk at a
fixed 12.5 ns, with its rx-side stimuli written in ns for 135 MHz. At the
150 MHz grade's clk_core (6.6667 ns) with rx_clk still at 12.5 ns, samples
come 30 cycles apart instead of 27. The 227.5 ns arrival gaps of
``link_errors`` then reach 34 cycles, over the 32-cycle timeout, and the
overrun case's 8.05 ns burst brings arrivals 19.3 cycles apart instead of
17.4, so its locked drops (samples 5 and 10) would move.

The bench now takes ``+rx_period_ns`` (default 12.5) and scales every time
it holds to the run's clocks, so a run at 6.6667 ns and 11.25 ns repeats
the 135 MHz run in core cycles and rx_clk beats. The change is commit
``f7cff05`` (``tb/dcu_tb.sv`` only). The lock check fails on
``tb/dcu_tb.sv`` until the lock takes the changed bench.

Scaling rules
-------------

* Times are written for 135 MHz. ``core_ns`` multiplies a core-side time
  by ``period_ns / 7.4074`` and ``rx_ns`` an rx-side time by
  ``rx_period_ns / 12.5``. Both factors are exactly 1.0 at 135 MHz, so
  every delay there is the same double as before.
* SPI keeps its 50 ns period at both grades. SPI times, and the 1 us that
  the host waits after ``rst_n`` rises, are not scaled.
* A count of rx_clk periods or slots that must hold SPI frames keeps at
  least its length in ns. ``spi_span`` scales it by ``12.5 / rx_period_ns``
  and rounds up, so 286 edges become 318 and 20 slots become 23 at
  150 MHz, and every count stays as it was at 135 MHz.

Both plusargs are read in the declarations of ``core_period`` and
``rx_period``, which run before any initial block. Reading
``+rx_period_ns`` in the rx clock's own initial block would race with the
workload run's ``rx_half`` setting at time 0.

Case frames at 150 MHz
----------------------

A write frame with its 31 ns lead, 10 ns tail and 100 ns gap takes 3.69 us.
Every case of the bench's runs that has SPI frames places them 19 slots apart,
which is 3.8 us at 135 MHz but 3.42 us at 150. No frame of 72 edges at
50 ns fits there, whatever the lead and gap. The frames cannot move either,
because each must land at beat 1 of its own slot for the case's expected
predictions and shot words to hold.

At 150 MHz the bench therefore lengthens the rx_clk cycle at beat 15 of
every slot between two frames, evenly, until the frames fit with four
rx_clk periods to spare (16.6 ns a slot). Arrivals then come about 29.5
cycles apart, under the 32-cycle timeout. ``spi_write_at`` picks its start
edge from the shaped cycles, so the last edge still lands 5.4 ns after the
edge of its beat, and its "missed its beat" check is unchanged. At 135 MHz
the 19 slots leave 59 ns, so nothing is shaped. This touches the case runs
and ``resets`` and ``link_errors``, which send the workload case's first
frames.

Note that the workload run's 320 ppm fast rx_clk (DR-9) is then slower on
average between frames at 150 MHz. Its overrun check is weaker there, and
``pass_rate`` still covers overruns at the grade.

Changes against the locked bench
--------------------------------

The locked bench is ``tb/dcu_tb.sv`` of ``cf097fa``, which equals release
1.3's.

==================================  ==========================================  ===========================================
place                               change                                      why every check holds
==================================  ==========================================  ===========================================
clocks                              ``+rx_period_ns`` read into ``rx_period``   the same periods at 135 MHz, read once
                                    and ``rx_half``, and ``+period_ns`` read
                                    in the declaration
grade scaling                       ``core_ns``, ``rx_ns`` and ``spi_span``     identity at 135 MHz
rx_clk start and launch             ``RX_PHASE_NS`` and ``RX_LAUNCH_NS``        same phase and launch in rx_clk terms
                                    through ``rx_ns``
``rx_span_ns``, ``spi_write_at``    start edge taken from the shaped cycles     the last edge lands in the same beat, and
                                    over ``spi_span(286)`` plain periods, and   the beat check is kept
                                    the 6 ns offset through ``rx_ns``
``spi_read_at``,                    ``spi_span(100)`` and ``spi_span(290)``,    the landing is unchanged, and the new
``spi_write_phase``                 and a failure if an earlier frame would     check fails a frame that would have
                                    delay the start                             landed late
``strobe_pulse``, ``assert_reset``  widths through ``core_ns``                  same widths in cycles
``power_up``                        50 and 150 ns through ``core_ns``           same reset length in cycles
``send_case_strobes``,              launch delay through ``rx_ns``              strobes at beat 8 as before
``strobe_at``
``start_case``                      stream lead ``spi_span(300)`` and           the first frame fits, and every frame
                                    ``pace_case_frames``                        lands in its slot
``run_case``, ``run_overrun``       2 us settle through ``core_ns``             same cycles before the reads
``run_resets``                      soft resets ``spi_span(20)`` slots ahead,   odd and even slots as before
                                    rounded up to even, and the 20 ns clock
                                    stop through ``core_ns``
``run_link_errors``                 strobe width, 600 ns stop and 27.5 ns       late gap 34.4 cycles and the others
                                    stretches scaled, and the message prints    30.7, as at 135 MHz
                                    the late gap
``run_spi_access``                  DR-8 and DR-12 spacings through             every frame lands as before, which the
                                    ``spi_span`` and the DR-8 1 ns offset       landing checks confirm
                                    through ``core_ns``
overrun                             burst half period and shaped cycles         arrivals 17.4 cycles apart and drops at
                                    through ``rx_ns``, ``BURST_LAND_NS`` and    samples 5 and 10
                                    ``WRITE_LAND_NS`` through ``core_ns``, and
                                    ``spi_span(22)`` before a timed clear
``run_pass_rate``                   rx_clk restored to ``rx_period / 2``        the spacing was already in core cycles
``run_reset_edges``                 strobe hold, 1 ns after the edge, window    same sweep across the release edge
                                    and 2.5 ns step scaled, trial spans
                                    through ``spi_span``, and 1.1 ns beats
                                    through ``core_ns``
workload                            320 ppm fast rx_clk through ``rx_ns``       same offset from nominal
==================================  ==========================================  ===========================================

The 1.1 ns beats of ``reset_edges`` are rx_clk cycles, but they must fit
one clk_core period, so they follow the core clock. Watchdog limits are
kept in ns. At 150 MHz the runs end within 6 us of their 135 MHz times,
except ``reset_edges``, whose trials are 5,840 rx_clk periods apart against
3,736 and which ends at 738 us against 569, under its 2 ms watchdog.

Results
-------

At 135 MHz every run's log of sign-off's bench in run ``grade135``
(``signoff run signoff/dcu.toml --only design,bench,coverage,mutants -j 8
--out build/signoff/grade135``, commit ``f7cff05``) equals the log of run
``release_22e4ea5`` line by line, simulation end times and the clock and
reset probes included, apart from file paths and CPU times. The locked bench
of ``cf097fa``, built with sign-off's simulator options on release 1.3's RTL
(``build/bench_grades/locked135``), gives the same lines.

At 150 MHz the twelve runs pass in run ``grade150`` (``signoff run
signoff/dcu_150.toml --only design,bench --out build/signoff/grade150``,
commit ``f7cff05``)::

  PASS  bench        17 of 17 items passed, 87 s
          clock/clk_core  period_ns is 6.6667; the runs applied 6.666 ns
          clock/rx_clk    period_ns is 11.25; the runs applied 10.6, 11.25 ns

==============  ================  ==============  ==============
run             locked bench,     changed bench,  changed bench,
                135 MHz           135 MHz         150 MHz
==============  ================  ==============  ==============
workload        shot 160,         shot 160,       shot 160,
                latency 22        latency 22      latency 22
stride16        160, 20           160, 20         160, 20
grid_edges      160               160             160
segment_change  160, 22           160, 22         160, 22
relink          160, 22           160, 22         160, 22
limits          160, 19           160, 19         160, 19
resets          160, 21           160, 21         160, **22**
link_errors     latency 21        21              **22**
spi_access      latency 9         9               **8**
overrun         drop irq 43,      43, 5           43, 5
                clear irq 5
pass_rate       predictor 22      22              22
reset_edges     6 trials took     6 of 10         **5 of 10**
                slot 1
==============  ================  ==============  ==============

The locked column is run ``release_22e4ea5``, the others are runs
``grade135`` and ``grade150``. Sign-off's figures are the same at both
grades (``bench_shot_cycles`` 160, ``bench_latency_cycles`` 22,
``bench_predictor_cycles`` 22, and a maximum latency of 22) except
``bench_min_latency_cycles``, 9 at 135 MHz and 8 at 150. The overrun run
passes at 150 MHz with the flags, history words, predictions and
coefficients of the model's drops at samples 5 and 10, so the drops did not
move.

Three latency figures differ by one cycle. They are the largest age seen
over the words that a run happens to check, and they follow the phase
between rx_clk and clk_core. The bench's clock has a 1 ps step, so clk_core
runs at 7.408 ns and 6.666 ns, and the phase drifts the opposite way at the
two grades (rx_clk to clk_core 1.68737 against 1.68767). In ``resets`` and
``link_errors`` the paced slots move the phase as well. Runs of the
``f7cff05`` bench, as built in ``grade135``, with either clock moved by
under 100 ppm show the same spread (``build/bench_grades/diag``):

==============================  ============  ======  ===========  ==========
plusargs (core, rx)             clk_core ns   resets  link_errors  spi_access
==============================  ============  ======  ===========  ==========
7.4074, 12.5 (``grade135``)     7.408         21      21           9
7.4074, 12.499                  7.408         22      22           8
7.4074, 12.501                  7.408         20      20           8
6.6667, 11.25 (``grade150``)    6.666         22      22           8
6.6675, 11.25                   6.668         20      21           9
==============================  ============  ======  ===========  ==========

Every one of them stays under the 35-cycle limit. ``reset_edges`` sweeps
the REARM write across the release edge and only needs both outcomes,
which it has at both grades.

The runs took 28.1 s together at 135 MHz (32.2 s in ``release_22e4ea5``)
and 38.2 s and 37.0 s at 150 MHz (``grade150``, ``grade150_full``), under
the 40 s budget but close to it. The SPI-bound runs simulate the same time
with 11% more core cycles (``spi_access`` took 5.5 s against 6.1 s when run
alone), and ``reset_edges`` runs longer.

Coverage and mutants
--------------------

=======================  ===================  ====================  ====================
figure                   ``release_22e4ea5``  ``grade135``          ``grade150_full``
=======================  ===================  ====================  ====================
lines covered            1,070 of 1,070       1,070 of 1,070        1,070 of 1,070
branches covered         457 of 458           457 of 458            457 of 458
mutants caught, all      29 of 30             29 of 30              29 of 30
mutants caught, control  18 of 20             18 of 20              18 of 20
=======================  ===================  ====================  ====================

Run ``grade150_full`` is ``signoff run signoff/dcu_150.toml --only
design,bench,coverage,mutants -j 8 --out build/signoff/grade150_full`` on
``f7cff05``. In all three, mutant 103 of control logic was proved
equivalent and replaced, and the branch left is the ``else`` at
``rtl/spi_target.sv:77``. ``uncovered.txt`` is the same file in all three.
Both runs' ``mutants.csv`` match the release's mutant by mutant, in draw,
change and verdict, and the survivors are still 14, 99 and 101. The run
named as catching a mutant differs for mutants 4 and 27 in ``grade135``
(``stride16`` against ``grid_edges``) and for 31 mutants in
``grade150_full``, mostly ``stride16`` against ``relink``. Each of them was
run again in the run that the release names, with sign-off's mutant build of
the same folder, and each failed there, at 135 MHz for 4 and 27
(``build/bench_grades/mutant_4_grid_edges.log``,
``mutant_27_grid_edges.log``) and at 150 MHz for all 31
(``build/bench_grades/mutants150``). Mutant 4 at 135 MHz gives the
release's message and time::

  BENCH FAIL drain 0 word 1 sent x 0x0c2f y 0x0000 ticks 0x19e7, shot word 0x8880000000008080,
  no correction from slots -1 to 51 fits (grid_edges, 482686.8 ns)

Four-state simulator
--------------------

The project's own checks (``make new-mutants``, ``make bench-patches``, the
power run) take the bench into the four-state simulator. We ran all twelve
runs of ``f7cff05`` there on release 1.3's RTL at both grades
(``build/bench_grades/simulator135``, ``simulator150``). Eleven pass with
the figures of the tables above at each grade. ``reset_edges`` fails at
both with unknown tx words, as the locked bench does at 135 MHz with the
same message at the same time (31843.3 ns,
``build/bench_grades/simulator_locked135``), which is the open item that
the README already lists. ``make build/dcu/checks/mutants/unchanged/done``
(``overrun`` and ``workload`` on the unchanged RTL) passes, and
``tests/bench_patches/read_done_no_reset.patch`` still applies to the
changed bench, 53 lines further down.

Not run
-------

* Sign-off's lock check, which fails on ``tb/dcu_tb.sv`` until the lock
  takes the changed bench. Note that the lock must take it before CI's
  ``bench-mutants`` target, which includes the lock check, can pass.
* Gate-level simulation (gatesim) at either grade.
* The bench on a netlist, and the patched copies of ``make new-mutants``
  and ``make bench-patches``.
