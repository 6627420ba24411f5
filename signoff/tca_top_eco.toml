include = ["signoff/tca_top.limits.toml", "signoff/tca_top.common.toml"]
name = "tca_top-eco3"
design = "designs/tca_top_eco.json"

# ECO 3 on the routed top of release 1.7: COUNTS_CLEAR at 0x02C and ID
# version 4, wired in metal on the hclk spare cells, from the patched copy
# of the RTL and testbench in build/eco/src.
[files]
synth = "build/eco/synth/results/1_synth.v"
def = "build/eco/results/6_final.def"
gds = "build/eco/results/6_final.gds"

# Every routing and cut layer of the top's stack is held, so that a net that
# the patch does not touch is unchanged everywhere. The excepted nets are
# exempt on all of them; the project's layer and mask comparisons hold them
# to the drop's layers, M1 to M5 and their cuts. The touched nets:
# - eco3_decode0_0 to eco3_decode0_2: the decode of a write to word 0x00B,
#   built of three spares from the registered write word
# - _09374_, _09265_, _09310_: the clears of TILES, DROPPED and ORDER_ERRORS,
#   now driven by a spare that adds the decode
# - _09592_, _09606_: the D inputs of HRDATA[9] and HRDATA[10], now driven
#   by spares that take ID version 4
# - eco3_old_0 to eco3_old_4: the old drivers of those five nets, which now
#   feed the spares, and eco3_n3_0 between the two spares of HRDATA[9]
# - _09307_, _09259_, _03370_, _03371_ (the write word bits 0, 1, 8 and 9),
#   _09264_ (a write of words 0x008 to 0x00B), _09256_ (a read access),
#   _09422_ (an address decode of the read mux) and _09677_ (the D input of
#   HRDATA[21], which only a read of ID sets): each gains a spare input and
#   is routed again whole within the drop's layers, where it ran in
#   release 1.7
# - spare_t38_tie_3_low, spare_t44_tie_0_low to spare_t44_tie_3_low: the tie
#   nets that the used spares' inputs left
[frozen]
start = "build/tca_top/results/6_final.def"
keep = ["base_layers", "ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["eco3_decode0_0", "eco3_decode0_1", "eco3_decode0_2", "_09374_", "_09265_", "_09310_", "_09592_", "_09606_",
          "eco3_old_0", "eco3_old_1", "eco3_old_2", "eco3_old_3", "eco3_old_4", "eco3_n3_0",
          "_09307_", "_09259_", "_03370_", "_03371_", "_09264_", "_09256_", "_09422_", "_09677_",
          "spare_t38_tie_3_low", "spare_t44_tie_0_low", "spare_t44_tie_1_low", "spare_t44_tie_2_low", "spare_t44_tie_3_low"]
reason = "a metal-only ECO on the released routed top: every cell and every base layer stays as chip integration took them, and only the nets that the patch rewires change, each for the reason given above"

# ECO GOALS
# The patch wires nine spares and touches 27 nets: four nets of its own,
# five rectified nets with their five old drivers' nets, eight nets that
# gain a spare input and five tie nets that lose one. The bound of 29 leaves
# two for neighbours that the router may move.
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
max = 29
