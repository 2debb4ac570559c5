# CHANGE ON ALL LAYERS
# A new clock gate drives at most as many flops as the Liberty's fanout limit,
# and copies of it take the rest. Joins to wide base nets keep to that limit.
set clock_gate_master sg13g2_slgcp_1
set max_fanout 8
set clock_gate_fanout $max_fanout
set eco_repair_rounds 4
set eco_fill_prefix ECOFILL_
set isolation_buffer sg13g2_buf_2       ;# between a base net and the loads that the change adds
set eco_setup_margin 0.05            ;# the routed stage's margin, on the change's paths
