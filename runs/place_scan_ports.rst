Placement with scan ports in function mode
==========================================

The first placement of the full design reached global route with clk_core at
-4.30 ns. Every failing path started at a scan input port.

::

  Startpoint: scan_in[3] (input port clocked by clk_core)
  Endpoint: u_core.u_corr.u_settings.staged_group[6][23]$_DFFE_PN0P_
            -4.30   slack (VIOLATED)

Cause
-----

The function-mode SDC gave scan_in the shift mode's 10 ns tester budget
against the 7.4 ns clk_core, and the flow leaves scan_en free so that shift
paths get hold repair. Those paths cannot meet and steered repair.

Fix
---

In function mode scan_en is low, so scan_in only reaches scan inputs that no
flop takes. It is now a static pin, bounded by set_max_delay with no hold
check. Shift timing is judged in mode shift at 40 ns.

================  ===========  ===========
clock             before, ns   after, ns
================  ===========  ===========
clk_core          -4.30        +0.80
rx_clk            -4.28        +4.38
tx_clk_div        -5.19        +4.17
tx_clk            -2.03        -1.99
================  ===========  ===========

tx_clk still fails with ideal clocks because the data path counts the output
pad (4.5 ns) while the forwarded clock does not yet. It is judged again after
the clock tree, with the clock propagated through its own pad.
