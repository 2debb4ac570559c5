# Frozen table of a metal-only change (make eco ECO_KIND=metal), taken with -D kind=metal.
[frozen]
start = "$base/final/dcu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change maps its gates onto spare cells of the base, so the cells, their places and the fill cells stay as they are, and the supply grid on the top metals is untouched"
