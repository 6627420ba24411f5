export PLATFORM = asap7
export DESIGN_NAME = tca_head
export DESIGN_NICKNAME = tca_head

HEAD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
HEAD_MACROS = fakeram_256x128 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(HEAD_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(HEAD_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so override keeps ours.
# Flops stay LVT. DFFHQx4 has no scan twin, and SDF* and ICG* come only from
# the scan swap and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# FLOORPLAN
# Core and die coincide, so the banks lie on the south edge and the pins on
# the die edge. The height is 376 rows, which puts the attention stores' top
# edge on an M4 track.
export DIE_AREA = 0 0 125.442 101.52
export CORE_AREA = 0 0 125.442 101.52
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(HEAD_FLOW)/scan_swap.tcl

# MACROS AND PINS
# Each channel leaves 14 um of rows between the 2 um halos, so taps reach them.
export MACRO_PLACEMENT_TCL = $(HEAD_FLOW)/floorplan_head.tcl
export BANK_NAMES = *u_bank_q* *u_bank_k* *u_bank_v*
export BANK_CHANNEL = 18.6
export STORE_CHANNEL = 18.6
export STORE_WEST_SHARE = 0.35
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_MACRO_PLACE_TCL = $(HEAD_FLOW)/pins_head.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# TAPS AND GRID
export TAPCELL_TCL = $(HEAD_FLOW)/tapcell.tcl
export PDN_TCL = $(HEAD_FLOW)/pdn_head.tcl

# PLACEMENT
# Scan chains by clock: the scan_in and scan_out bits that each clock's chains take.
export SCAN_CHAINS = core_clk {0 1 2 3}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HEAD_FLOW)/scan_stitch.tcl
# Spare cells for metal-only fixes, created after global placement at the
# plan's sites (specification, section Spare cells), and legalized with the rest.
export SPARE_PLAN = $(HEAD_FLOW)/spares_plan.tcl
export POST_GLOBAL_PLACE_TCL = $(HEAD_FLOW)/spares.tcl
export SCAN_GATE_WINDOW = 16
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# A buffer tree over the flops, with its skew bounded (CTS_MAX_SKEW, ps).
# The SRAM clock pins join it afterwards, SRAM_CLOCK_LEAD ps ahead of the
# flops' mean at SRAM_CLOCK_CORNER, to cover the SRAMs' input hold.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export PRE_CTS_TCL = $(HEAD_FLOW)/cts_head.tcl
export SRAM_CLOCK_LEAD = 50
export SRAM_CLOCK_CORNER = fast

# TIMING REPAIR AFTER THE TREE
# The flow's own repair runs before the port delays can follow the tree, so
# it is skipped and the hook repairs after reading the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HEAD_FLOW)/cts_repair_head.tcl
export HEAD_SDC_FILE = $(abspath $(HEAD_FLOW)/../constraints/tca_head_func.sdc)
# Repair aims 70 ps past zero setup slack. With no margin the slack is
# left to placement: the top laid out again from the same RTL kept 42 ps
# where release 1.6 had 66.
export SETUP_SLACK_MARGIN = 70
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Signals stay on M2 to M5 (MAX_ROUTING_LAYER above), the clock on M4 and M5.
export MIN_CLK_ROUTING_LAYER = M4

# HOLD AFTER ROUTING
# Ends under ROUTED_HOLD_MARGIN on the routed wires, extracted as sign-off
# extracts them, get hold buffers.
export POST_DETAIL_ROUTE_TCL = $(HEAD_FLOW)/route_hold_head.tcl
export ROUTED_HOLD_MARGIN = 14
# Ohm a cut, from the platform's RC settings for the estimates.
export VIA_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# FINISH
# Neither SRAM has a layout in the kit, so the merge lets both stand as
# empty cells.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(HEAD_FLOW)/final_head.tcl
