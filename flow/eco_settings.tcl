# CHANGE ON ALL LAYERS
# A new clock gate drives leaf buffers, each with at most as many flops as the
# Liberty's fanout limit, so the tap check (make eco-tap) takes the same cells.
# Joins to wide base nets keep to that limit too.
set clock_gate_master sg13g2_slgcp_1
set max_fanout 8
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_fanout $max_fanout
set eco_repair_rounds 4
set eco_fill_prefix ECOFILL_
set isolation_buffer sg13g2_buf_2       ;# between a base net and the loads that the change adds
set eco_setup_margin 0.05            ;# the routed stage's margin, on the change's paths
set clock_leaf_offset 30.0          ;# um from the gate to each leaf buffer and its flops, x and y
set scan_balance 1.5                ;# percent between the longest and the shortest scan chain
