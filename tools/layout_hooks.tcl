# CLOCK TREE
# The router's tree builder trades skew for slack unless -max_skew bounds it. Without the bound the clk_core tree came
# out at 0.65 to 0.86 ns of skew at the slow corner, against 0.6 ns allowed.
set cts_options [list -max_skew $cts_max_skew]
