include = ["signoff/tca_top.limits.toml", "signoff/tca_top.common.toml"]
name = "tca_top-eco2"
design = "designs/tca_top_eco.json"

# ECO 2 on the routed top of release 1.7: CLEAR_COUNTS in CTRL and ID
# version 3, wired in metal on the hclk spare cells, from the patched copy
# of the RTL and testbench in build/eco/src.
[files]
synth = "build/eco/synth/results/1_synth.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# The drop changes M1 to M5 and the cuts between them, the layers on which
# the tie nets and the rewired nets ran in release 1.7 below the long input
# nets' upper wires. On those layers only the nets that the patch touches
# may differ, each for its own reason:
# - _09374_, _09265_, _09310_: the clears of TILES, ORDER_ERRORS and
#   DROPPED, now driven by a spare that adds CLEAR_COUNTS
# - _09583_: the D input of HRDATA[8], now driven by a spare that adds ID
#   version 3
# - eco2_old_0 to eco2_old_3: the old drivers of those four nets, which now
#   feed the spares
# - _09424_ (write of CTRL), net148 (HWDATA[2] behind its input buffer),
#   _09256_ (read access) and _09677_ (read of word 0): each gains a spare
#   input
# - spare_t38_tie_3_low, spare_t44_tie_3_low: the tie nets that the four
#   spares' inputs left
[frozen]
start = "build/tca_top/results/6_final.def"
keep = ["base_layers", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
except = ["_09374_", "_09265_", "_09310_", "_09583_", "eco2_old_0", "eco2_old_1", "eco2_old_2", "eco2_old_3",
          "_09424_", "net148", "_09256_", "_09677_", "spare_t38_tie_3_low", "spare_t44_tie_3_low"]
reason = "a metal-only ECO on the released routed top: every cell and every base layer stays as chip integration took them, and only the nets that the patch rewires change, each for the reason given above"

# ECO GOALS
# The patch rewires four spares and touches 14 nets: four rectified nets,
# the four nets of their old drivers, four nets that gain a spare input and
# two tie nets that lose one. The bound of 16 leaves two for neighbours
# that the router may move.
[[goal]]
figure = "cells_added"
max = 0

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
max = 16
