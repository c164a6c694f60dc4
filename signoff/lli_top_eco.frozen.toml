# Written by flow/eco_plan.py from the ECO stage's plan; make frozen-table copies it here.
# Release 2.1 takes spare cells on release 2.0's routed top: every cell stays as it is, the
# wiring on V4 and above is held, and only the 15 touched nets may be rerouted.
[frozen]
start = "build/lli_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.1 is a metal-only change (errors_drain_stalled) on the spare cells of release 2.0's routed top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15
