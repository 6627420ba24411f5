# ECO 3 ON THE RELEASED TOP
# The patched RTL is synthesized as the top was, its patch is derived against
# the routed top and mapped onto the kinds of the hclk spare cells
# (flow/eco_patch.py), and the layout script (flow/eco_top.tcl) wires it into
# a copy of the routed top with metal and vias alone. Each stage takes in the stamp of the
# one before and runs again only when a hash changes.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/counts_clear/*.patch))
ECO_SOURCE_DIRS := rtl tb tests models model

$(ECO)/stamps/src.hash: FORCE
	$(call write_hash,$(ECO_PATCHES) $(shell find $(ECO_SOURCE_DIRS) -type f | sort),true)

$(ECO)/stamps/src.done: $(ECO)/stamps/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	$(foreach p,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(p) &&) true
	touch $@

# Synthesis reads the patched RTL alone, so a change of the testbench patch
# does not start it again.
$(ECO)/stamps/synth.hash: FORCE $(ECO)/stamps/src.done build/tca_top/stamps/synth.hash
	$(call write_hash,$(addprefix $(ECO_SRC)/,$(tca_top_RTL)) build/tca_top/stamps/synth.hash,$(SYNTH_EXE) --version)

$(ECO)/stamps/synth.done: $(ECO)/stamps/synth.hash build/tca_head/stamps/views.done
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth/results $(ECO)/synth/reports $(ECO)/synth/logs
	SYNTH_TOP=tca_top \
	SYNTH_RTL="$(call abs,$(addprefix $(ECO_SRC)/,$(tca_top_RTL)))" \
	SYNTH_SDC=$(call abs,$(tca_top_SDC)) \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,$(call block_views,tca_top,slow))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" \
	SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_PORT_BUFFER=BUFx2_ASAP7_75t_L \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_STAGES=$(call abs,$(ECO)/synth/stages) \
	SYNTH_REPORTS=$(call abs,$(ECO)/synth/reports) \
	SYNTH_NETLIST=$(call abs,$(ECO)/synth/results/1_synth.v) \
	$(SYNTH_EXE) tools/synth.tcl > $(ECO)/synth/logs/1_0_synth.log 2>&1
	touch $@

.PHONY: eco-src eco-synth

eco-src: $(ECO)/stamps/src.done

eco-synth: $(ECO)/stamps/synth.done

# PATCH
ECO_PATCH_LEFS := $(foreach m,$(tca_top_MACROS),$(KIT)/lef/$(m).lef) build/tca_head/views/tca_head.lef

$(ECO)/stamps/patch.hash: FORCE $(ECO)/stamps/synth.hash build/tca_top/stamps/final.hash
	$(call write_hash,$(ECO)/stamps/synth.hash build/tca_top/stamps/final.hash flow/eco_patch.py flow/spares_plan.tcl,z3 --version)

$(ECO)/stamps/patch.done: $(ECO)/stamps/patch.hash $(ECO)/stamps/synth.done build/tca_top/stamps/final.done
	mkdir -p $(ECO)/logs
	python3 flow/eco_patch.py --new $(ECO)/synth/results/1_synth.v --routed build/tca_top/results/6_final.v \
	  $(addprefix --liberty ,$(SLOW_CELL_LIBS)) $(addprefix --lef ,$(ECO_PATCH_LEFS)) \
	  --scope u_ahb_regs. --prefix eco3_ --plan flow/spares_plan.tcl --level tca_top --domain hclk \
	  --output $(ECO)/patch.json --tcl $(ECO)/patch.tcl > $(ECO)/logs/patch.log 2>&1 \
	  || { tail -n 12 $(ECO)/logs/patch.log; exit 1; }
	grep '^patch:' $(ECO)/logs/patch.log
	touch $@

# LAYOUT
# The routed top of the release is read as the flow left it, with its final
# constraints, and the result is written beside it under build/eco/results.
ECO_LAYOUT_VARS = \
  CORNERS="slow fast" \
  SLOW_LIB_FILES="$(slow_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,build/tca_head/views/tca_head_slow.lib)" \
  FAST_LIB_FILES="$(fast_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,build/tca_head/views/tca_head_fast.lib)" \
  ECO_START_DB=$(call abs,build/tca_top/results/6_final.odb) \
  ECO_SDC=$(call abs,build/tca_top/results/6_final.sdc) \
  ECO_PATCH=$(call abs,$(ECO)/patch.tcl) \
  ECO_REPORTS=$(call abs,$(ECO)/reports) \
  ECO_RESULTS=$(call abs,$(ECO)/results) \
  ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4 ECO_REACH_UM=25.0 \
  TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef \
  SC_LEF="$(filter-out $(KIT)/lef/asap7_tech_1x_201209.lef,$(KIT_LEFS))" \
  ADDITIONAL_LEFS="$(foreach m,$(tca_top_MACROS),$(KIT)/lef/$(m).lef) $(call abs,build/tca_head/views/tca_head.lef)" \
  EXTRACT_EXE=$(EXTRACT_EXE) NUM_CORES=$(FLOW_THREADS) RCX_RULES=$(KIT)/rcx_patterns.rules \
  VIA_RESISTANCE="$(shell sed -n 's/^export VIA_RESISTANCE = //p' flow/tca_top/config.mk)"

$(ECO)/stamps/layout.hash: FORCE $(ECO)/stamps/patch.hash
	$(call write_hash,$(ECO)/stamps/patch.hash flow/eco_top.tcl flow/routed_wires.tcl flow/extract_routed.tcl tools/eco.mk,$(PNR_EXE) -version)

$(ECO)/stamps/layout.done: $(ECO)/stamps/layout.hash $(ECO)/stamps/patch.done
	rm -rf $(ECO)/results $(ECO)/reports
	mkdir -p $(ECO)/results $(ECO)/reports $(ECO)/logs
	$(ECO_LAYOUT_VARS) $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/eco_top.tcl > $(ECO)/logs/eco_layout.log 2>&1 \
	  || { tail -n 5 $(ECO)/logs/eco_layout.log; exit 1; }
	grep -E '^(patch|spare )' $(ECO)/logs/eco_layout.log
	touch $@

.PHONY: eco-patch eco-layout

eco-patch: $(ECO)/stamps/patch.done

eco-layout: $(ECO)/stamps/layout.done

# The merge reads the ECO's DEF with the top's own settings.
$(ECO)/stamps/gds.hash: FORCE $(ECO)/stamps/layout.hash
	$(call write_hash,$(ECO)/stamps/layout.hash build/tca_head/results/6_final.gds,klayout -v)

$(ECO)/stamps/gds.done: $(ECO)/stamps/gds.hash $(ECO)/stamps/layout.done build/tca_head/stamps/gds.done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(call abs,flow/tca_top/config.mk) \
	  WORK_HOME=$(call abs,$(ECO)) RESULTS_DIR=$(call abs,$(ECO)/results) LOG_DIR=$(call abs,$(ECO)/logs) \
	  REPORTS_DIR=$(call abs,$(ECO)/reports) OBJECTS_DIR=$(call abs,$(ECO)/objects) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) do-gds > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(ECO)/logs/gds.log; exit 1; }
	touch $@

# VIEWS
# One session a corner, as for the release's views.
$(ECO)/stamps/views.hash: FORCE $(ECO)/stamps/layout.hash
	$(call write_hash,$(ECO)/stamps/layout.hash flow/abstract.tcl build/tca_top/views/tca_top_views.sdc,$(PNR_EXE) -version)

$(ECO)/stamps/views.done: $(ECO)/stamps/views.hash $(ECO)/stamps/layout.done build/tca_top/stamps/views.done
	mkdir -p $(ECO)/views
	$(foreach c,$(VIEW_CORNERS),\
	  VIEW_LIBS="$($(c)_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,$(call block_views,tca_top,$(c)))" \
	  VIEW_DB=$(call abs,$(ECO)/results/6_final.odb) \
	  VIEW_SDC=$(call abs,build/tca_top/views/tca_top_views.sdc) \
	  VIEW_CELL=tca_top VIEW_LIB=$(call abs,$(ECO)/views/tca_top_$(c).lib) \
	  $(if $(filter slow,$(c)),VIEW_LEF=$(call abs,$(ECO)/views/tca_top.lef) VIEW_SUPPLY_LAYER=$(tca_top_SUPPLY_LAYER)) \
	  PLATFORM_DIR=$(KIT) \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) $(call abs,flow/abstract.tcl) \
	  > $(ECO)/logs/views_$(c).log 2>&1 &&) true
	touch $@

.PHONY: eco-gds eco-views

eco-gds: $(ECO)/stamps/gds.done

eco-views: $(ECO)/stamps/views.done

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, in functional mode.
.PHONY: check-equivalence-eco check-equivalence-eco-selftest

check-equivalence-eco: $(ECO)/stamps/layout.done
	EQUIV_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,tca_top) build/tca_head/views/tca_head_slow.lib" \
	  EQUIV_RTL="$(addprefix $(ECO_SRC)/,$(tca_top_RTL))" tools/equivalence_eco.sh

# The check must fail on release 1.7's routed top, which lacks the patch.
check-equivalence-eco-selftest: build/tca_top/stamps/final.done $(ECO)/stamps/synth.done
	@EQUIV_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,tca_top) build/tca_head/views/tca_head_slow.lib" \
	  EQUIV_RTL="$(addprefix $(ECO_SRC)/,$(tca_top_RTL))" EQUIV_RESULTS=build/tca_top/results \
	  EQUIV_WORK=build/eco/equivalence_selftest tools/equivalence_eco.sh > build/eco/logs/equivalence_selftest.log 2>&1; \
	  status=$$?; tail -n 2 build/eco/logs/equivalence_selftest.log; \
	  if [ $$status -ne 1 ]; then echo "self-test: the check gave exit $$status on the unpatched top, not a difference"; exit 1; fi; \
	  echo "self-test: the check finds the unpatched top different from the patched RTL, as it must"

# PICTURES
# openroad draws the ECO's top, and flow/eco_map.py the spares that it uses
# with the wires of the nets that it touched (M2 red, M3 blue, M4 yellow,
# M5 magenta).
doc/images/tca_top_eco_route.png: $(ECO)/stamps/layout.done flow/save_image_eco.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(call abs,$(ECO)/results/6_final.def) \
	  LEF_FILES="$(KIT_LEFS) $(foreach m,$(tca_top_MACROS),$(KIT)/lef/$(m).lef) $(call abs,$(call block_lefs,tca_top))" \
	  IMAGE_FILE=$(call abs,$@) $(IMAGE_EXE) -exit -no_init $(call abs,flow/save_image_eco.tcl) > $(ECO)/logs/image.log 2>&1

doc/images/tca_top_eco3_patch.png: $(ECO)/stamps/layout.done flow/eco_map.py flow/spare_map.py flow/ir_map.py
	@mkdir -p doc/images
	python3 flow/eco_map.py --def $(ECO)/results/6_final.def \
	  $(foreach lef,$(KIT_LEFS) $(foreach m,$(tca_top_MACROS),$(KIT)/lef/$(m).lef) $(call block_lefs,tca_top),--lef $(lef)) \
	  --spares $(ECO)/reports/eco_spares.txt --nets $(ECO)/reports/eco_nets.txt --output $@

.PHONY: eco-images

eco-images: doc/images/tca_top_eco_route.png doc/images/tca_top_eco3_patch.png

# DETOUR
# The wires and drive that each spare on a rectified net adds, at the slow
# corner, beside the reach model at the AO22x1's drive (4.50 kOhm, 0.409 fF)
# and the platform's signal wire. The spare's share of the drive term is its
# delay less its delay with the same pin loads and no output wire, so the
# ECO is timed once more on a SPEF without those wires.
ECO_DETOUR_MODEL := 4.50 0.0323 0.1733 0.409
ECO_DETOUR_VARS = SLOW_LIB_FILES="$(SLOW_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,build/tca_head/views/tca_head_slow.lib)" \
  DETOUR_SDC=$(call abs,build/tca_top/results/6_final.sdc)
ECO_DETOUR_FILES = --patch $(ECO)/patch.json --spares $(ECO)/reports/eco_spares.txt

.PHONY: eco-detour

eco-detour: $(ECO)/stamps/layout.done
	python3 flow/eco_detour.py $(ECO_DETOUR_FILES) --eco-through $(ECO)/reports/detour_eco.through
	$(ECO_DETOUR_VARS) DETOUR_DB=$(call abs,$(ECO)/results/6_final.odb) DETOUR_SPEF=$(call abs,$(ECO)/results/6_final.spef) \
	  DETOUR_REPORT=$(call abs,$(ECO)/reports/detour_eco.txt) DETOUR_THROUGH="$$(cat $(ECO)/reports/detour_eco.through)" \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/eco_detour.tcl > $(ECO)/logs/detour_eco.log 2>&1
	python3 flow/eco_detour.py $(ECO_DETOUR_FILES) --eco $(ECO)/reports/detour_eco.txt \
	  --release-through $(ECO)/reports/detour_release.through
	$(ECO_DETOUR_VARS) DETOUR_DB=$(call abs,build/tca_top/results/6_final.odb) DETOUR_SPEF=$(call abs,build/tca_top/results/6_final.spef) \
	  DETOUR_REPORT=$(call abs,$(ECO)/reports/detour_release.txt) DETOUR_THROUGH="$$(cat $(ECO)/reports/detour_release.through)" \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/eco_detour.tcl > $(ECO)/logs/detour_release.log 2>&1
	python3 flow/eco_detour.py $(ECO_DETOUR_FILES) --eco $(ECO)/reports/detour_eco.txt \
	  --strip-spef $(ECO)/results/6_final.spef $(ECO)/reports/detour_no_wire.spef
	$(ECO_DETOUR_VARS) DETOUR_DB=$(call abs,$(ECO)/results/6_final.odb) DETOUR_SPEF=$(call abs,$(ECO)/reports/detour_no_wire.spef) \
	  DETOUR_REPORT=$(call abs,$(ECO)/reports/detour_no_wire.txt) DETOUR_THROUGH="$$(cat $(ECO)/reports/detour_eco.through)" \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/eco_detour.tcl > $(ECO)/logs/detour_no_wire.log 2>&1
	python3 flow/eco_detour.py $(ECO_DETOUR_FILES) --eco $(ECO)/reports/detour_eco.txt \
	  --release $(ECO)/reports/detour_release.txt --no-wire $(ECO)/reports/detour_no_wire.txt --model "$(ECO_DETOUR_MODEL)" \
	  --output $(ECO)/reports/detour.json | tee $(ECO)/reports/detour.txt

# SLACK BY CLOCK
# The release's top and the ECO's, timed alike in each mode at both corners.
ECO_SLACK_VARS = SLOW_LIB_FILES="$(slow_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,build/tca_head/views/tca_head_slow.lib)" \
  FAST_LIB_FILES="$(fast_CELL_LIBS) $(call macro_libs,tca_top) $(call abs,build/tca_head/views/tca_head_fast.lib)"

.PHONY: eco-slack

eco-slack: $(ECO)/stamps/layout.done build/tca_top/stamps/final.done
	$(foreach mode,func shift,$(foreach level,release eco,\
	  $(ECO_SLACK_VARS) SLACK_MODE=$(mode) SLACK_SDC=$(call abs,constraints/tca_top_$(mode).sdc) \
	  SLACK_DB=$(call abs,$(if $(filter eco,$(level)),$(ECO),build/tca_top)/results/6_final.odb) \
	  SLACK_SPEF=$(call abs,$(if $(filter eco,$(level)),$(ECO),build/tca_top)/results/6_final.spef) \
	  SLACK_REPORT=$(call abs,$(ECO)/reports/slack_$(level)_$(mode).txt) \
	  $(PNR_EXE) -exit -threads $(FLOW_THREADS) flow/eco_slack.tcl > $(ECO)/logs/slack_$(level)_$(mode).log 2>&1 &&)) true
	python3 flow/eco_slack.py --release $(ECO)/reports/slack_release_func.txt $(ECO)/reports/slack_release_shift.txt \
	  --eco $(ECO)/reports/slack_eco_func.txt $(ECO)/reports/slack_eco_shift.txt | tee $(ECO)/reports/slack.txt
