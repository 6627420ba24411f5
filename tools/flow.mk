# SETUP
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT)/lib/NLDM
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
IMAGE_EXE := openroad
# The router's own extraction reads the routed top up to 17 ps apart from
# sign-off at FF (route_hold_top.tcl), so the routed and final steps of both
# levels extract with openroad.
EXTRACT_EXE := $(shell command -v openroad)
FLOW_THREADS := 8

# Slow standard cells. LVT leads, since the first file sets the units.
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Typical and fast standard cells, for the partition views.
corner_cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
typical_CELL_LIBS := $(call corner_cell_libs,TT)
fast_CELL_LIBS := $(call corner_cell_libs,FF)
slow_CELL_LIBS := $(SLOW_CELL_LIBS)

# Flops are LVT. DFFHQx4 has no scan twin, and the scan flops come in by the
# swap after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

abs = $(abspath $(1))

# A level reads each hardened block below it through the block's views.
macro_libs = $(foreach m,$($(1)_MACROS),$(KIT_LIBS)/$(m).lib)
block_views = $(foreach b,$($(1)_BLOCKS),build/$(b)/views/$(b)_$(2).lib)
block_lefs = $(foreach b,$($(1)_BLOCKS),build/$(b)/views/$(b).lef)
block_stamps = $(foreach b,$($(1)_BLOCKS),build/$(b)/stamps/views.done)

# STAMPS
# A stage runs again only when the hash of its inputs changes, never for a
# date. Each hash takes in the one before, so that is computed first.
define write_hash
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# LAYOUT
# The stock flow runs every step of a stage by its do- target, and the
# stamps decide which stages run.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(call abs,flow/$(1)/config.mk) \
  WORK_HOME=$(call abs,build/$(1)) \
  RESULTS_DIR=$(call abs,build/$(1)/results) \
  LOG_DIR=$(call abs,build/$(1)/logs) \
  REPORTS_DIR=$(call abs,build/$(1)/reports) \
  OBJECTS_DIR=$(call abs,build/$(1)/objects) \
  SDC_FILE=$(call abs,$($(1)_SDC)) \
  SYNTH_NETLIST_FILES=$(call abs,build/$(1)/results/1_synth.v) \
  OPENROAD_EXE=$(PNR_EXE) \
  EXTRACT_EXE=$(EXTRACT_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  -o $(call abs,build/$(1)/results/1_2_yosys.v) \
  -o $(call abs,build/$(1)/results/1_2_yosys.sdc)

define level_rules

build/$(1)/stamps/synth.hash: FORCE $$(call block_stamps,$(1))
	$$(call write_hash,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/flow.mk $$(SLOW_CELL_LIBS) $$(call macro_libs,$(1)) $$(call block_views,$(1),slow),$$(SYNTH_EXE) --version)

build/$(1)/stamps/synth.done: build/$(1)/stamps/synth.hash
	@mkdir -p build/$(1)/results build/$(1)/reports build/$(1)/logs build/$(1)/objects
	SYNTH_TOP=$(1) \
	SYNTH_RTL="$$(call abs,$$($(1)_RTL))" \
	SYNTH_SDC=$$(call abs,$$($(1)_SDC)) \
	SYNTH_LIBS="$$(SLOW_CELL_LIBS) $$(call macro_libs,$(1)) $$(call abs,$$(call block_views,$(1),slow))" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_THREADS=$$(FLOW_THREADS) \
	SYNTH_STAGES=$$(call abs,build/$(1)/objects/synth_stages) \
	SYNTH_REPORTS=$$(call abs,build/$(1)/reports) \
	SYNTH_NETLIST=$$(call abs,build/$(1)/results/1_synth.v) \
	$$(SYNTH_EXE) tools/synth.tcl > build/$(1)/logs/1_0_synth.log 2>&1
	cp build/$(1)/results/1_synth.v build/$(1)/results/1_2_yosys.v
	cp $$($(1)_SDC) build/$(1)/results/1_2_yosys.sdc
	touch $$@

build/$(1)/stamps/floorplan.hash: FORCE build/$(1)/stamps/synth.hash
	$$(call write_hash,build/$(1)/stamps/synth.hash $$(wildcard flow/$(1)/*) $$($(1)_FLOORPLAN_HOOKS) tools/flow.mk $$(call block_lefs,$(1)) $$(call block_views,$(1),fast),$$(PNR_EXE) -version)

build/$(1)/stamps/floorplan.done: build/$(1)/stamps/floorplan.hash build/$(1)/stamps/synth.done
	$$(call orfs,$(1)) do-1_synth do-floorplan
	touch $$@

build/$(1)/stamps/place.hash: FORCE build/$(1)/stamps/floorplan.hash
	$$(call write_hash,build/$(1)/stamps/floorplan.hash $$($(1)_PLACE_HOOKS) tools/report_place.tcl flow/report_func.tcl,$$(PNR_EXE) -version)

build/$(1)/stamps/place.done: build/$(1)/stamps/place.hash build/$(1)/stamps/floorplan.done
	$$(call orfs,$(1)) do-place
	cd build/$(1) && RESULTS_DIR=results REPORTS_DIR=reports PLATFORM_DIR=$$(KIT) \
	  REPORT_LIBS="$$(SLOW_CELL_LIBS) $$(call macro_libs,$(1)) $$(call abs,$$(call block_views,$(1),slow))" \
	  $$(PNR_EXE) -exit -threads $$(FLOW_THREADS) $$(call abs,tools/report_place.tcl) \
	  > logs/3_report.log 2>&1
	cd build/$(1) && RESULTS_DIR=results REPORTS_DIR=reports PLATFORM_DIR=$$(KIT) \
	  REPORT_SDC=$$(call abs,$$($(1)_SDC)) \
	  REPORT_LIBS="$$(SLOW_CELL_LIBS) $$(call macro_libs,$(1)) $$(call abs,$$(call block_views,$(1),slow))" \
	  $$(PNR_EXE) -exit -threads $$(FLOW_THREADS) $$(call abs,flow/report_func.tcl) \
	  > logs/3_report_func.log 2>&1
	touch $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CLOCK TREE TO GDS
# A level whose CTS hooks are named goes on from its placement. The tree
# builder trades skew for setup slack unless it is bounded, so the stock
# arguments get the level's skew limit (CTS_MAX_SKEW in its config.mk,
# which the flow expands). Each stage takes in the stamp of the one before.
cts_args = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew $$(CTS_MAX_SKEW) $($(1)_CTS_OPTIONS)'

# At the top the tree builder spent skew on setup slack and left registers of
# the stream ports 40 ps from the mean arrival. -no_timing builds a plain
# balanced tree there (29 ps at most from the mean in a trial), and repair
# after the tree mends setup. Leaves of at most 14 registers within 20 um keep
# the clock slew at the stream registers, in the crowded west strip, under
# sign-off's 60 ps at the typical corner (85 ps with the tool's own clusters),
# and the port registers within 5% of the period of the mean.
tca_top_CTS_OPTIONS := -no_timing -sink_clustering_size 14 -sink_clustering_max_diameter 20

# By default the router's hold repair also pads ends that meet the margin
# narrowly: at global route 19 ends under the margin took 2,777 buffers.
# -hold_missed_only pads the ends under the margin alone, at the tree, at
# global route and on the routed wires of both levels. At global route the top also turns
# off the crosstalk cures (global_route_top.tcl).
tca_top_CTS_VARS := HOLD_REPAIR_OPTIONS=-hold_missed_only
tca_top_GRT_VARS := HOLD_REPAIR_OPTIONS=-hold_missed_only PRE_GLOBAL_ROUTE_TCL=$(call abs,tools/global_route_top.tcl)
tca_top_GRT_HOOKS := tools/global_route_top.tcl
tca_top_ROUTE_VARS := HOLD_REPAIR_OPTIONS=-hold_missed_only
tca_head_ROUTE_VARS := HOLD_REPAIR_OPTIONS=-hold_missed_only

define route_rules

build/$(1)/stamps/cts.hash: FORCE build/$(1)/stamps/place.hash
	$$(call write_hash,build/$(1)/stamps/place.hash $$($(1)_CTS_HOOKS) tools/flow.mk,$$(PNR_EXE) -version)

build/$(1)/stamps/cts.done: build/$(1)/stamps/cts.hash build/$(1)/stamps/place.done
	$$(call orfs,$(1)) $$(call cts_args,$(1)) $$($(1)_CTS_VARS) do-cts
	touch $$@

build/$(1)/stamps/grt.hash: FORCE build/$(1)/stamps/cts.hash
	$$(call write_hash,build/$(1)/stamps/cts.hash $$($(1)_GRT_HOOKS),$$(PNR_EXE) -version)

build/$(1)/stamps/grt.done: build/$(1)/stamps/grt.hash build/$(1)/stamps/cts.done
	$$(call orfs,$(1)) $$($(1)_GRT_VARS) do-grt
	touch $$@

build/$(1)/stamps/route.hash: FORCE build/$(1)/stamps/grt.hash
	$$(call write_hash,build/$(1)/stamps/grt.hash $$($(1)_ROUTE_HOOKS),$$(PNR_EXE) -version)

build/$(1)/stamps/route.done: build/$(1)/stamps/route.hash build/$(1)/stamps/grt.done
	$$(call orfs,$(1)) $$($(1)_ROUTE_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

build/$(1)/stamps/final.hash: FORCE build/$(1)/stamps/route.hash
	$$(call write_hash,build/$(1)/stamps/route.hash $$($(1)_FINAL_HOOKS),$$(PNR_EXE) -version)

build/$(1)/stamps/final.done: build/$(1)/stamps/final.hash build/$(1)/stamps/route.done
	$$(call orfs,$(1)) do-finish
	touch $$@

# The merge takes in the GDS of each hardened block below the level.
build/$(1)/stamps/gds.hash: FORCE build/$(1)/stamps/final.hash
	$$(call write_hash,build/$(1)/stamps/final.hash $$(foreach b,$$($(1)_BLOCKS),build/$$(b)/results/6_final.gds),klayout -v)

build/$(1)/stamps/gds.done: build/$(1)/stamps/gds.hash build/$(1)/stamps/final.done
	$$(call orfs,$(1)) do-gds
	touch $$@

endef

$(foreach level,$(LEVELS),$(if $($(level)_CTS_HOOKS),$(eval $(call route_rules,$(level)))))

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, since with
# several corners loaded every view takes the slow clock to output. The
# views' SDC leaves out set_driving_cell, which would count the port driver
# into every arc.
VIEW_CORNERS := slow typical fast

define view_rules

build/$(1)/stamps/views.hash: FORCE build/$(1)/stamps/$$($(1)_VIEW_STAMP).done
	$$(call write_hash,build/$(1)/stamps/$$($(1)_VIEW_STAMP).hash build/$(1)/results/$$($(1)_VIEW_STAGE).odb flow/abstract.tcl $$($(1)_SDC) tools/flow.mk $$(foreach c,$$(VIEW_CORNERS),$$($$(c)_CELL_LIBS) $$(call block_views,$(1),$$(c))) $$(call macro_libs,$(1)),$$(PNR_EXE) -version)

build/$(1)/stamps/views.done: build/$(1)/stamps/views.hash
	@mkdir -p build/$(1)/views
	grep -v '^set_driving_cell' $$($(1)_SDC) > build/$(1)/views/$(1)_views.sdc
	$$(foreach c,$$(VIEW_CORNERS),\
	  VIEW_LIBS="$$($$(c)_CELL_LIBS) $$(call macro_libs,$(1)) $$(call abs,$$(call block_views,$(1),$$(c)))" \
	  VIEW_DB=$$(call abs,build/$(1)/results/$$($(1)_VIEW_STAGE).odb) \
	  VIEW_SDC=$$(call abs,build/$(1)/views/$(1)_views.sdc) \
	  VIEW_CELL=$(1) VIEW_LIB=$$(call abs,build/$(1)/views/$(1)_$$(c).lib) \
	  $$(if $$(filter slow,$$(c)),VIEW_LEF=$$(call abs,build/$(1)/views/$(1).lef) VIEW_SUPPLY_LAYER=$$($(1)_SUPPLY_LAYER)) \
	  PLATFORM_DIR=$$(KIT) \
	  $$(PNR_EXE) -exit -threads $$(FLOW_THREADS) $$(call abs,flow/abstract.tcl) \
	  > build/$(1)/logs/views_$$(c).log 2>&1 &&) true
	touch $$@

endef

$(foreach level,$(LEVELS),$(if $($(level)_VIEW_STAGE),$(eval $(call view_rules,$(level)))))

# PICTURES
# The layout tool writes no picture, so openroad draws one from the DEF.
doc/images/%_place.png: build/%/stamps/place.done flow/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(call abs,build/$*/results/3_place.def) \
	  LEF_FILES="$(KIT_LEFS) $(foreach m,$($*_MACROS),$(KIT)/lef/$(m).lef) $(call abs,$(call block_lefs,$*))" \
	  IMAGE_FILE=$(call abs,$@) \
	  $(IMAGE_EXE) -exit -no_init $(call abs,flow/save_image.tcl) > build/$*/logs/3_image.log 2>&1

doc/images/%_route.png: build/%/stamps/final.done flow/save_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(call abs,build/$*/results/6_final.def) \
	  LEF_FILES="$(KIT_LEFS) $(foreach m,$($*_MACROS),$(KIT)/lef/$(m).lef) $(call abs,$(call block_lefs,$*))" \
	  IMAGE_FILE=$(call abs,$@) \
	  $(IMAGE_EXE) -exit -no_init $(call abs,flow/save_image.tcl) > build/$*/logs/6_image.log 2>&1

# GRID ANALYSIS
# Static IR of a level's grid at a stage, fed at the bumps alone. Before the
# cells are placed, their power is given as a total. The map is drawn from
# the voltage files, since the layout tool draws no picture.
define ir_rules

build/$(1)/stamps/ir_$(2).hash: FORCE build/$(1)/stamps/$(2).done
	$$(call write_hash,build/$(1)/stamps/$(2).hash flow/ir_top.tcl flow/ir_map.py $$(typical_CELL_LIBS) $$(call macro_libs,$(1)) $$(call block_views,$(1),typical),echo '$$($(1)_IR_POWER) $$($(1)_IR_CELL_POWER) $$($(1)_IR_ACTIVITY) $$($(1)_IR_QUIET_INPUTS) $$($(1)_IR_VOLTAGE) $$($(1)_IR_FEED_SPREAD) $$($(1)_IR_LIMIT_PCT)'; $$(PNR_EXE) -version)

build/$(1)/stamps/ir_$(2).done: build/$(1)/stamps/ir_$(2).hash
	@mkdir -p build/$(1)/reports/ir_$(2)
	IR_LIBS="$$(typical_CELL_LIBS) $$(call macro_libs,$(1)) $$(call abs,$$(call block_views,$(1),typical))" \
	IR_DB=$$(call abs,build/$(1)/results/$(3).odb) PLATFORM_DIR=$$(KIT) \
	IR_MACRO_POWER="$$($(1)_IR_POWER)" \
	$$(if $$(filter floorplan,$(2)),IR_CELL_POWER=$$($(1)_IR_CELL_POWER),IR_ACTIVITY=$$($(1)_IR_ACTIVITY) IR_QUIET_INPUTS="$$($(1)_IR_QUIET_INPUTS)") \
	IR_VOLTAGE=$$($(1)_IR_VOLTAGE) IR_FEED_SPREAD=$$($(1)_IR_FEED_SPREAD) IR_FEED_SIZE=1.0 \
	IR_SOURCES=$$(call abs,build/$(1)/results/$(1)_sources.toml) \
	IR_REPORTS=$$(call abs,build/$(1)/reports/ir_$(2)) \
	$$(PNR_EXE) -exit -threads $$(FLOW_THREADS) $$(call abs,flow/ir_top.tcl) > build/$(1)/logs/ir_$(2).log 2>&1
	python3 flow/ir_map.py --vdd build/$(1)/reports/ir_$(2)/VDD.voltage.csv \
	  --vss build/$(1)/reports/ir_$(2)/VSS.voltage.csv --macros build/$(1)/reports/ir_$(2)/outlines.csv \
	  --supply $$($(1)_IR_VOLTAGE) --limit-pct $$($(1)_IR_LIMIT_PCT) --output build/$(1)/reports/ir_$(2)/map.png
	touch $$@

endef

$(foreach level,$(LEVELS),$(foreach stage,$($(level)_IR_STAGES),\
  $(eval $(call ir_rules,$(level),$(stage),$(if $(filter floorplan,$(stage)),2_floorplan,3_place)))))
