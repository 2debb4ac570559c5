# Frozen table of a change on all layers (make eco ECO_KIND=all), the default.
[frozen]
start = "$base/final/dcu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a change on all layers adds its cells in free sites next to their pins, and every base cell keeps its place; the check does not count fill, so the base's fill cells that give way to new cells (FILLER_*, listed in the change's removed_fill.txt) and the fill put back round them (ECOFILL_*) stand in the record, and the change removes no base gate; the supply grid on the top metals is untouched"
