Runs
====

One row per run that decided something. Slack is setup slack of clk_core at
the slow corner unless the row says otherwise; hold is the worst hold slack.
Area is standard-cell area (macros and pads left out). Figures come from the
reports of the run named in the first column.

========================  ========  =====================  =======  ========  ======  ========  =====  ===========
run                       commit    stage reached          WNS ns   TNS ns    hold    overflow  DRC    cell area
                                                                                                         um2
========================  ========  =====================  =======  ========  ======  ========  =====  ===========
first_synthesis           96d4b09   synthesis              n/a      n/a       n/a     n/a       n/a    865,700
place_scan_ports          96d4b09   global route estimate  -4.30    -51.66    n/a     14 edges  n/a    1,067,200
place_static_scan_ports   41572fc   global route estimate  +0.80    -33.69 +  n/a     small     n/a    1,067,200
========================  ========  =====================  =======  ========  ======  ========  =====  ===========

Synthesis area is its total less pads and macros. Placement area is the
placer's design area less the macros' 763,274 um2. ``+`` all of it
on tx_clk outputs with ideal clocks, before the forwarded clock's pad delay is
counted.

Records
-------

* ``first_synthesis.rst``: cell count by unit against the plan's 33,000.
* ``place_scan_ports.rst``: scan ports in function mode steering repair.
