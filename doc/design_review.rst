Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it and worked concrete cases through it. A second
reading of the plan added cases R-1 to R-5. Every finding below held for the
plan as it then stood, and the plan (``doc/plan.rst``) now carries each fix.
The last column names the bench run (``+test=NAME``) or flow run that covers
it. Every bench run named here passes on the RTL, with the sign-off bench
check, from commit ``6ff1b27`` on. The scan shift simulation, the power and
IR drop checks and the timing runs are reported in ``runs/``.

Findings
--------

======  =============================================  ========  ==============================================  ========================
id      failing case                                   severity  fix                                             covered by
======  =============================================  ========  ==============================================  ========================
DR-1    Tap 0 read history word t before the pass      serious   tap 0 takes e(t) from its register and          workload, stride16
        wrote it, so every pass used e(t-256)                    e(t-10) from word t-10, written ten passes ago
DR-2    Five index bits gave cell 31, whose far        serious   u * 31 maps the field onto 31 intervals,        grid_edges
        corner wrapped to the opposite edge                      cell 0 to 30
DR-3    A segment change in mid-pass wrote one         serious   settings copied at pass start, write-back       segment_change
        segment's coefficients into another                      address carried with its data
DR-4    An rx soft reset cleared the crossing          serious   crossing toggles reset by rst_n only            resets
        toggles, so the core saw false arrivals
DR-5    After a link gap the ramp lagged and the       serious   sticky link-down, host reloads and re-arms,     relink, link_errors
        first updates used stale predictions                     ten quiet passes
DR-6    A reset synchronizer on spi_sck dropped the    serious   no synchronizer on spi_sck, 1 us wait after     resets
        first frame's first two bits                             rst_n
DR-7    The spi_cs_n reset undid the request toggle    serious   toggle and holding registers reset by rst_n     resets
        and replayed a request                                   only, writes posted, 100 ns high time
DR-8    An 8-bit read turnaround was shorter than      serious   16-bit turnaround, read data loaded at a fixed  spi_access
        the read's two crossings                                 edge, core bound of 40 cycles
DR-9    A 27-cycle pass could not be sustained with    serious   25-cycle limit, 22 planned, one idle cycle per  workload (rx_clk off
        rx_clk fast and SPI access                               sample for SPI                                  nominal), RTL assertion
DR-10   The shot budget left out the strobe            serious   counted from the strobe pin, at most 19 cycles  workload
        synchronizer                                             per group, 4 or 5 lanes                         (FIGURE shot_cycles)
DR-11   The first strobe after reset drained a         minor     a valid bit per buffer                          resets
        buffer never written
DR-12   Double-buffered settings were copied at        minor     LANE_COMMIT, copied whole at the next strobe    workload, spi_access
        every strobe during a multi-frame update
DR-13   The spi_cs_n reset was live in scan shift      minor     test_mode blocks it                             scan shift simulation
DR-14   The power estimate was low                     minor     restated at about 50 mW, judged at the          sign-off power and ir
                                                                 workload's activity
DR-15   The latency table followed the wrong word      minor     table follows the last word without the         workload
        and left out the pad                                     prediction                                      (FIGURE latency_cycles)
DR-16   The cell and area estimates were low           minor     one 18x18 multiplier a lane, outline from the   first synthesis, runs/
                                                                 first synthesis with scan
DR-17   The SPI input delay's reference edge was       minor     input delays count from the rising edge         sign-off timing, func
        unstated
DR-18   The SRAM read margin was overstated            minor     restated at about 1.2 ns, DOUT registered at    placed timing, runs/
                                                                 the pins
R-1     Segment, slope and start written one frame     serious   staged behind PRED_COMMIT, applied together at  segment_change
        at a time were each used for 18 samples                  one pass, which loads r from r0
        with the others stale
R-2     For ten passes after a segment change the      serious   no update for ten passes after every restart,   segment_change
        new set was trained on the old set's errors              since every update operand is then zeroed
R-3     After re-arm, history from before the loss     serious   operands older than the pass count are          relink, stride16
        (or unknown SRAM contents after reset) fed               replaced by 0
        the prediction and the update
R-4     A stopped rx_clk was never reported and a      serious   32-cycle arrival timeout per position sets      link_errors
        restart trained on a ramp far behind                     link-down and RX_TIMEOUT
R-5     An rx soft reset could clear a position word   minor     word registers reset by rst_n only, soft reset  resets
        while the core was taking it                             a synchronous clear in rx_clk
======  =============================================  ========  ==============================================  ========================

Release 1.3 review
------------------

The plan for release 1.3 (``doc/plan.rst``, clock gates, clock tree, hold
and spare cells) was reviewed in the same way against the requirements and
the design of release 1.2. Its findings reuse the numbers DR-17 to DR-21 in
their own table. The last column names the run or record that covers each.

======  =============================================  ========  ==============================================  ========================
id      failing case                                   severity  fix                                             covered by
======  =============================================  ========  ==============================================  ========================
DR-17   Gating and early sizing can lose 135 MHz at    serious   no gate on a bank with under 1 ns of slow       sign-off slack, func and
        the slow corner                                          setup slack in release 1.2 unless the path      shift, every corner;
                                                                 gets a register stage (the lane settings'       ``runs/worst_paths.rst``
                                                                 write stage); 0.5 ns setup margin and no
                                                                 sizing down at global route; sizing for power
                                                                 only after routing
DR-18   One gate cannot be near registers spread over  serious   gates copied by region before the tree, one     clock script at both
        1.2 mm                                                   copy per placement cluster, placed at its       corners with each gate
                                                                 registers' centre and fixed                     and copy,
                                                                                                                 ``runs/release_1_3.rst``
DR-19   The final stage's extraction is not            serious   each corner extracted as sign-off does, one     ``make hold-compare``,
        sign-off's at the fast corner                            corner a session; hold repaired on it after     hold cells by class,
                                                                 routing, routed again and checked until clean   ``runs/release_1_3.rst``
DR-20   Spares placed before global placement break    minor     pad regions in the floorplan stage, islands     scan trace and scan
        scan stitching and the pad regions                       kept out of them, spare flops skipped by the    shift simulation, spare
                                                                 stitcher, reach checked after placement         check, transmit spread,
                                                                                                                 ``runs/spares_first.rst``
DR-21   A locked bench cannot answer a new mutant      minor     a survivor that only a bench change can catch   sign-off mutants on the
        survivor                                                 gets its test as a patch to the bench; own      gated RTL, ``make
                                                                 mutants rebased onto the gated RTL              new-mutants``,
                                                                                                                 ``runs/mutants.rst``
======  =============================================  ========  ==============================================  ========================


Release 1.4 review
------------------

The plan for the 150 MHz grade, release 1.4, was reviewed against the
requirements, the limits of both grades and the design of release 1.3. Its findings continue the numbering.
The last column names the run or record that covers each.

======  =============================================  ========  ==============================================  ========================
id      failing case                                   severity  fix                                             covered by
======  =============================================  ========  ==============================================  ========================
DR-22   The locked overrun case fixes the predictor    serious   pass length and admission kept exactly; a       overrun run at both
        pass at 22 cycles, so a longer pass moves its            stage goes inside the pass only where the       grades (drops at samples
        drops                                                    schedule has room                               5 and 10), FIGURE
                                                                                                                 predictor_cycles 22,
                                                                                                                 ``runs/bench_grades.rst``,
                                                                                                                 ``runs/speed_150.rst``
                                                                                                                 (Predictor pass)
DR-23   The bench cannot run at the grade's clocks     serious   ``+rx_period_ns``, every rx-side time from      sign-off design and
                                                                 the running periods, SPI at 50 ns; equal to     bench of both grades,
                                                                 the locked bench at 135 MHz in runs, figures    coverage and mutants at
                                                                 and caught mutants                              both, ``runs/
                                                                                                                 bench_grades.rst``
DR-24   The SRAM read fix rested on a wrong premise    serious   a read register takes a later clock only where  wall by path class, SRAM
                                                                 its launched path gives up the slack first;     clock arrivals at both
                                                                 skew checked against 0.6 ns on sign-off's       corners, sign-off timing
                                                                 parasitics                                      of the 150 MHz layout,
                                                                                                                 ``runs/speed_150.rst``
DR-25   The area cap did not cover the stages that     minor     caps set from the stages that the wall          ``runs/speed_150.rst``
        the plan allowed                                         measurement shows to be needed                  (Changes for release
                                                                                                                 1.4)
======  =============================================  ========  ==============================================  ========================

Release 1.4 plan review
-----------------------

The changes that the 150 MHz wall measurement led to were reviewed against
the requirements, the limits of both grades, the flow, the Makefile, the
bench and the run records. Its findings continue the numbering. The last
column names the run or record that covers each.

======  =============================================  ========  ==============================================  ========================
id      failing case                                   severity  fix                                             covered by
======  =============================================  ========  ==============================================  ========================
DR-26   One lowered margin fails the routed stage,     serious   setup margins by class at the clock tree and    ``runs/rc_calibration.rst``
        and none serves the SRAM reads                           global route from the measured differences;     (runs ``rc_cal_r13``,
                                                                 power recovery keeps its own 0.5 ns; the wire   ``spd_r13``,
                                                                 estimate calibrated against sign-off            ``spd_b150``), class
                                                                                                                 differences and each
                                                                                                                 routed round on the
                                                                                                                 release layout,
                                                                                                                 ``runs/layout_1_4.rst``
DR-27   A clean make signoff never judged the 150 MHz  serious   one layout in ``build/dcu`` against the 150     release run, both
        layout                                                   MHz constraints; make signoff runs both         verdicts,
                                                                 configurations, each with its own clock script  ``runs/release_1_4.rst``
DR-28   The grade's power was read on a workload       minor     29.0 mW goal on the locked workload, said to    sign-off power at both
        about 3% slow                                            be light; the estimate at the grade's real      grades and the real-rate
                                                                 rates beside it, under 29.7 mW                  estimate,
                                                                                                                 ``runs/release_1_4.rst``
DR-29   The area cap left 628 um2 and left out a       minor     cap 1,080,000 um2, with the cells of each       sign-off cell area at
        named stage                                              change and of the earlier repair by class       both grades, cells by
                                                                                                                 stage and class,
                                                                                                                 ``runs/layout_1_4.rst``
DR-30   Nine islands shorten distance, not slack, so   minor     late control registers counted at 150 MHz on    ``make control-reach`` at
        metal-only fixes stay out of reach at 150 MHz            the release layout's own parasitics, those      both grades, the ECO
                                                                 needing an all-layer change listed; an ECO      trial under
                                                                 configuration for the grade on the same base    ``signoff/eco.toml`` and
                                                                                                                 ``signoff/eco_150.toml``,
                                                                                                                 ``runs/layout_1_4.rst``, ``runs/eco_trial.rst``
DR-31   A patch taken as the whole difference          serious   the counter, its gate, decode and read term in  ``make eco-estimate``,
        against the final netlist is not local:                  a module of their own; only the cones of new    the ECO stage's cell
        it undoes sizing, tree and hold repair,                  and changed registers, cut at base nets of the  list against it, the
        and new cells can't be told from renamed                 same function, joined by net name; the          frozen check's figures
        ones                                                     estimate from the module's own synthesis        and ``make eco-equiv``,
                                                                                                                 ``runs/release_1_5.rst``
DR-32   An unbalanced clock gate can push clk_core     serious   the tap chosen from the base's arrival report   ``make eco-tap`` before
        skew past its limit and takes its delay off              so that the new flops land inside the base's    placement, ``make
        the count's read path                                    sink spread at both corners, checked before     eco-tap-fails``, the clock
                                                                 placement; the count's paths timed at both      script at both corners
                                                                 grades                                          of both grades, ``make
                                                                                                                 eco-targets``,
                                                                                                                 ``runs/release_1_5.rst``
======  =============================================  ========  ==============================================  ========================
