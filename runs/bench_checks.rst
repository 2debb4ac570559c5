Bench checks by observation
===========================

The bench used to take the predictor pass from MAX_PASS, which the design
sets from its own schedule, and checked the 35-cycle latency only in the
workload run. Both were replaced with measurements at the pins, runs were
added for the holding register overrun and for the first edges after each
reset, and each new check was tried on a scratch copy of the RTL that breaks it. All runs
below are sign-off's bench check unless a row says otherwise.

Predictor pass
--------------

Probes were first bound to the coefficient memory's ports and to the predictor,
so that each pass could be timed from its arrival to the PRED load and to the
last write-back. Sign-off's design check refuses a bench that reaches inside
the design::

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/dcu_tb_probes.sv:111 bind RM_IHPSG13_2P_256x32_c2_bm_bist,
          tb/dcu_tb_probes.sv:120 bind predictor

In that scratch build (the simulator on the RTL, not committed) every pass of
every run took 22 cycles from the cycle after its arrival to the PRED load and
21 to the last coefficient write-back, with no wait in the holding register.

The committed bench measures the pass at the pins instead. The ``pass_rate``
run sends 40 samples at each spacing from 27 core cycles down, reads STATUS
after each burst, and stops at the first PRED_OVERRUN. A sample that waits
starts in the cycle after the pass before it publishes, so the closest
spacing taken without a drop is the pass from its start to its publication.
It gives ``FIGURE predictor_cycles 22`` (drops at 21), and MAX_PASS reads the
same. The last write-back falls inside that span and is not seen on its own
at the pins.

The publish cycle was moved from 21 to 25 in a scratch copy of the RTL. The
RTL assertion fired in 11 of the 12 runs (grid_edges runs no pass)::

  %Error: predictor.sv:581: Assertion failed in dcu_tb.dut.u_core.u_pred_x.pass_limit: 'assert' failed.

With the assertion also taken out, the bench fails on its own measure::

  fail run/test=pass_rate: BENCH FAIL arrivals 25 cycles apart overrun the predictors
  fail run/test=overrun: BENCH FAIL predictions x 0x12329 y 0x3e6a1 theta 0x03bf after the
       overrun, expected 0x00a50 0x3f30b 0x03bf

The latency stayed at 22 there, because the correction that the words carry
is formed before the PRED load.

Latency
-------

Every checked word must carry the prediction of the newest sample whose last
bit was on the rx pins 35 or more cycles before the word's first beat, or a
newer one. The window of older slots (four before) is gone. A run that checks
words sent after samples and measures no latency fails. grid_edges sends no
samples, and spi_access now sends a synthetic yaw so that theta moves its
words. A word that mixes slots now counts as carrying the oldest of them,
theta included, which the old matching left out.

==============  =======  ==============  =======
run             cycles   run             cycles
==============  =======  ==============  =======
workload        22       resets          21
stride16        20       link_errors     21
segment_change  22       spi_access      9 (theta)
relink          22       limits          19
==============  =======  ==============  =======

The figure counts started cycles from the last bit to the first beat, so it
stays at 35 or below exactly when the rule holds. The pad models have no
delay, so the figure leaves out the pads.

Holding register overrun
------------------------

The ``overrun`` case runs rx_clk at 8.05 ns for its first twelve samples.
The generator drops a sample only where every phase of clk_core and every
synchronizer outcome drops the same one, and these are samples 5 and 10 on
both axes. The run reads PRED_OVERRUN set after the burst and clear after it
is written, then compares PRED_X, PRED_Y, THETA, the first 24 history words of
each axis and every coefficient word used with the model. All matched.

Reset edges
-----------

The ``reset_edges`` run checks three cases:

* A strobe held high across the release of rst_n starts exactly one shot, the
  first after reset, which drains nothing. The next strobe drains it with the
  words of the reset lane settings.
* Beat 0 is launched so that the first rx_clk capture after the rx reset
  synchronizer releases takes it. One sample and then silence set FRAME_ERROR
  and RX_TIMEOUT, which happens only if the link took that sample. A re-armed
  stream then matches history words 0, 1, 6 and 11 of both axes.
* CONTROL.RX_RESET is ended by a REARM write whose last edge moves by 2.5 ns a
  trial, every trial at the same phase of rx_clk against clk_core. Six trials
  took slot 1 and the next four took slot 2, so in the sixth the first edge
  out of reset captured beat 0 of slot 1. History words of both axes matched
  the stream in every trial.

* Last, one sample at 1.1 ns a beat flips the X and Y toggles and a frame
  error toggle inside one clk_core period. The frame error takes the link down
  in the cycle in which both passes would start, so neither history holds the
  sample, and RX_TIMEOUT shows that both positions arrived. The run's edge
  counter stops there, so nothing follows it.

The specification gives no delay from the SPI frame to the end of the soft
reset, so the bench finds that edge by the sweep. A design that ignored its
first edge out of reset would look like one with a longer release and would
pass.

Checks on broken copies
-----------------------

Each new check was run once on a scratch copy of the RTL that breaks it, with
sign-off's bench check. Only the listed runs failed.

==========================================  ==============  =====================================================
scratch change                              failing runs    first failure
==========================================  ==============  =====================================================
publish cycle 25, assertion kept            11 of 12        pass_limit assertion
publish cycle 25, assertion removed         pass_rate,      arrivals 25 cycles apart overrun the predictors
                                            overrun
corrections delayed 16 cycles in the core   7 of 12         drain 0 word 2 ... no correction from slots 14 to
                                                            16 fits (workload)
predictor of commit 30765be, which          overrun         predictions x 0x00bc0 y 0x3f2de after the overrun,
overwrites the waiting sample                               expected 0x00a50 0x3f30b
strobe synchronizer released high           reset_edges     STATUS 0x0001, expected 0x0011 (no shot)
rx capture live one edge after its reset    reset_edges     STATUS 0x0001, expected 0x0023 (sample 0 lost)
predictor X start without its link-down     reset_edges     predictor X ran a sample whose link went down before
term (the mutant that used to survive)                      its pass could start
==========================================  ==============  =====================================================

Sign-off runs
-------------

On commit ``fb81be6``, ``signoff run signoff/dcu.toml --only
lock,design,bench,coverage,mutants -j 4`` (run ``ci``) passed::

  PASS  bench        17 of 17 items passed, 241 s
  PASS  coverage     3 of 3 items passed, 249 s
  PASS  mutants      2 of 2 items passed, 550 s
  figures: bench_shot_cycles=160 bench_latency_cycles=22 bench_predictor_cycles=22

The twelve runs took 24 s together on the RTL (spi_access 4.3 s, resets
3.7 s, the new runs under 2 s each). The mutant figures are in
``mutants.rst``.

``make synth`` (51,081 cells) and ``--only gatesim`` on the same commit ran
all twelve runs on the synthesized netlist from three random starts and from
all ones. All 48 passed with the RTL's figures (predictor 22, latency 22 in
the workload, the same soft reset boundary). The final netlist was not built
in this work tree, so that half of the check ended in an error and is
unchecked::

  ERROR gatesim      12 of 13 items passed, 201 s
          error final/build: files.def: there is no file build/dcu/final/dcu.def
