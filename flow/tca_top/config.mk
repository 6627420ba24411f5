export PLATFORM = asap7
export DESIGN_NAME = tca_top
export DESIGN_NICKNAME = tca_top

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HEAD_VIEWS := $(abspath $(TOP_FLOW)/../build/tca_head/views)

# LIBRARIES
# The heads come in as the abstract and timing views of the routed partition,
# one view a corner, timed with the head's own clock tree and extracted wires.
export ASAP7_USE_VT = LVT RVT SLVT
TOP_MACROS = fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(HEAD_VIEWS)/tca_head.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(HEAD_VIEWS)/tca_head_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
  $(HEAD_VIEWS)/tca_head_fast.lib

# The platform sets its own list after this file, so override keeps ours.
# Of the xp families, only the kit's delay cells (HB1xp67 to HB4xp67) are
# allowed, for hold repair on the long input and scan paths.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJI*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# FLOORPLAN
# Four heads of 125.442 x 101.52 um stand in a column with channels of 8.64 um,
# between west and east strips of 16.416 um, under a north strip of 49.68 um.
export DIE_AREA = 0 0 158.274 481.68
export CORE_AREA = 0 0 158.274 481.68
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan_top.tcl
export HEAD_NAMES = u_head0 u_head1 u_head2 u_head3
export WEST_STRIP = 16.416
export HEAD_CHANNEL = 8.64
export GRAM_CHANNEL = 17.28
export PORT_REGISTER_REACH = 20.0
export NORTH_REGISTERS = north_ busy
export NORTH_REGISTER_BAND = 10.8
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins_top.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# TAPS AND GRID
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn_top.tcl
export BUMP_PITCH = 48.0
export BUMP_PAD = 16.0
# The first M5 strap lands 0.132 um east of its offset, at 1.632 um, which
# puts every strap in line with those of the heads.
export M5_STRAP_OFFSET = 1.5
export M7_STRAP_PITCH = 4.32
export M8_STRAP_WIDTH = 2.0
export M8_STRAP_PITCH = 6.4
export M9_STRAP_WIDTH = 2.0

# PLACEMENT
# Chains 0 to 3 run on from the scan outputs of u_head3. Chain 4 is the
# top's own on hclk.
export SCAN_CHAINS = core_clk {0 1 2 3} hclk {4}
export SCAN_CHAIN_STARTS = 0 u_head3/scan_out[0] 1 u_head3/scan_out[1] 2 u_head3/scan_out[2] 3 u_head3/scan_out[3]
export SCAN_FIRST_STAGES = *.meta*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch_top.tcl
# Spare cells for metal-only fixes, created after global placement at the
# plan's sites (specification, section Spare cells), and legalized with the rest.
export SPARE_PLAN = $(TOP_FLOW)/spares_plan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/spares.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells that feed only a strip region join it before global placement.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_groups_top.tcl

# CLOCK TREE
# A planned trunk (cts_top.tcl) from the clock port down the column of head
# clock pins, of CLOCK_TRUNK_CELL, with a CLOCK_HEAD_CELL at each head pin
# and a CLOCK_BAND_CELL at each station for the registers beside that head.
# Taps of CLOCK_TAP_CELL take the registers of each strip and channel, and
# the tree builder builds below the taps and the clock gates alone, its skew
# bounded (CTS_MAX_SKEW, ps). Gates of more than CLOCK_GATE_LARGE registers
# take CLOCK_GATE_CELL. After the tree, the bands, taps, gates and heads are
# delayed by CLOCK_PAD_CELLS, at most CLOCK_PAD_LIMIT in a row, to the latest
# head's registers at CLOCK_BALANCE_CORNER, the head taken by the latency
# that its view gives (HEAD_CLOCK_VIEWS). The SRAM clock pins hang on a feed
# of their own, SRAM_CLOCK_LEAD ps ahead of the flops' mean at
# SRAM_CLOCK_CORNER.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 10
export PRE_CTS_TCL = $(TOP_FLOW)/cts_top.tcl
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_HEAD_CELL = BUFx12_ASAP7_75t_L
export CLOCK_BAND_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx8_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_LARGE = 32
export CLOCK_BALANCE_CORNER = slow
export CLOCK_PAD_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CLOCK_PAD_LIMIT = 32
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_CORNER = fast
export HEAD_CLOCK_VIEWS = slow $(HEAD_VIEWS)/tca_head_slow.lib fast $(HEAD_VIEWS)/tca_head_fast.lib

# TIMING REPAIR AFTER THE TREE
# The flow's own repair runs before the port delays can follow the tree, so
# it is skipped and the hook repairs after reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair_top.tcl
export TOP_SDC_FILE = $(abspath $(TOP_FLOW)/../constraints/tca_top_func.sdc)
# Repair aims 70 ps past zero setup slack. With no margin the slack is
# left to placement: the top laid out again from the same RTL kept 42 ps
# where release 1.6 had 66.
export SETUP_SLACK_MARGIN = 70
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals stay on M2 to M7 (MAX_ROUTING_LAYER above), M8 and M9 carry power alone.
export MIN_CLK_ROUTING_LAYER = M4

# SRAM CLOCK LEAD AND HOLD AFTER ROUTING
# On the extracted wires, the SRAM feed is trimmed to SRAM_CLOCK_LEAD with a
# guard of SRAM_TRIM_GUARD ps, measured again after each reroute for at most
# SRAM_TRIM_ROUNDS rounds, and the ends under ROUTED_HOLD_MARGIN get hold
# buffers.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_hold_top.tcl
export SRAM_TRIM_GUARD = 2
export SRAM_TRIM_ROUNDS = 3
export ROUTED_HOLD_MARGIN = 10
# Ohm a cut, from the platform's RC settings for the estimates.
export VIA_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# FINISH
# The heads' layout comes from the routed head. No SRAM of the top or the
# head has a layout in the kit, so the merge lets them stand as empty cells.
export ADDITIONAL_GDS = $(wildcard $(abspath $(TOP_FLOW)/../build/tca_head/results/6_final.gds))
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc_top.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_top.tcl
