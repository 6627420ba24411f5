include = ["signoff/tca_top.limits.toml", "signoff/tca_top.common.toml"]
name = "tca_top-eco1"
design = "designs/tca_top_eco.json"

# ECO 1 on the routed top of release 1.5: saturating error counters and ID
# version 2, from the patched copy of the RTL and testbench in build/eco/src.
[files]
synth = "build/eco/synth/results/1_synth.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

[frozen]
start = "build/tca_top/results/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "a functional ECO on the released routed top, whose ports, cells, clock tree and pins chip integration has taken"

# ECO GOALS
# The patch's synthesized cones add 268 cells and touch 544 nets (282 new
# ones, 214 that gain a load and 48 that leave a register's D input). The
# router may move a few neighbours as well, which the bound of 600 allows for.
[[goal]]
figure = "cells_added"
max = 268

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
