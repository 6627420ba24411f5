# LEVELS
LEVELS := tca_head

tca_head_RTL := \
  rtl/tca_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sram_256x128.sv \
  rtl/sram_32x46.sv \
  rtl/head_ctrl.sv \
  rtl/head_banks.sv \
  rtl/head_lanes.sv \
  rtl/head_tree.sv \
  rtl/head_gram_out.sv \
  rtl/head_attn.sv \
  rtl/head_result.sv \
  rtl/tca_head.sv
tca_head_MACROS := fakeram_256x128 fakeregfile_32x46
tca_head_SDC := constraints/tca_head_func.sdc
tca_head_FLOORPLAN_HOOKS := flow/floorplan_head.tcl flow/pins_head.tcl flow/tapcell.tcl flow/pdn_head.tcl flow/scan_swap.tcl
tca_head_PLACE_HOOKS := flow/scan_stitch.tcl flow/spares.tcl flow/spares_plan.tcl

.PHONY: all synth-head floorplan-head place-head

all: place-head

synth-head: build/tca_head/stamps/synth.done

floorplan-head: build/tca_head/stamps/floorplan.done

place-head: build/tca_head/stamps/place.done doc/images/tca_head_place.png

# HEAD CLOCK TREE AND ROUTING
# Global routing is its own stage, so that congestion and timing can be
# judged there before detailed routing.
tca_head_CTS_HOOKS := flow/cts_head.tcl flow/cts_repair_head.tcl flow/report_clock_head.tcl
tca_head_ROUTE_HOOKS := flow/route_hold_head.tcl flow/route_hold.tcl flow/routed_wires.tcl flow/extract_routed.tcl
tca_head_FINAL_HOOKS := flow/final_head.tcl flow/report_clock_head.tcl flow/routed_wires.tcl flow/extract_routed.tcl

.PHONY: cts-head grt-head route-head gds-head

cts-head: build/tca_head/stamps/cts.done

grt-head: build/tca_head/stamps/grt.done

route-head: build/tca_head/stamps/final.done doc/images/tca_head_route.png doc/images/tca_head_spares.png

gds-head: build/tca_head/stamps/gds.done

# HEAD VIEWS
# The top reads the head through views of its routed database.
tca_head_VIEW_STAGE := 6_final
tca_head_VIEW_STAMP := final
tca_head_SUPPLY_LAYER := M5

.PHONY: views-head

views-head: build/tca_head/stamps/views.done

# TOP
# The heads are hardened partitions, read through their views.
LEVELS += tca_top

tca_top_RTL := \
  rtl/tca_pkg.sv \
  rtl/clock_gate.sv \
  rtl/sync_2ff.sv \
  rtl/reset_sync.sv \
  rtl/cdc.sv \
  rtl/ahb_regs.sv \
  rtl/sram_256x32.sv \
  rtl/sram_64x28.sv \
  rtl/gram_store.sv \
  rtl/softmax.sv \
  rtl/stream_in.sv \
  rtl/tile_ctrl.sv \
  rtl/stream_out.sv \
  rtl/tca_top.sv
tca_top_MACROS := fakeram7_256x32 fakeram7_64x28
tca_top_BLOCKS := tca_head
tca_top_SDC := constraints/tca_top_func.sdc
tca_top_FLOORPLAN_HOOKS := flow/floorplan_top.tcl flow/pins_top.tcl flow/tapcell.tcl flow/pdn_top.tcl flow/scan_swap.tcl
tca_top_PLACE_HOOKS := flow/scan_stitch_top.tcl flow/spares.tcl flow/spares_plan.tcl

.PHONY: synth-top floorplan-top place-top

synth-top: build/tca_top/stamps/synth.done

floorplan-top: build/tca_top/stamps/floorplan.done

place-top: build/tca_top/stamps/place.done doc/images/tca_top_place.png

# TOP GRID ANALYSIS
# Static IR of the top's grid at virus power, fed at the bumps, against the
# top's share of the drop. The loads are those that sign-off charged in
# make-signoff-3 under the virus: 52.04 mW for each head from its own run,
# 4.66 mW for each of the top's SRAMs, and 9.5 mW for the top's cells.
tca_top_IR_STAGES := floorplan place
tca_top_IR_POWER := tca_head 0.05204 fakeram7_256x32 0.00466 fakeram7_64x28 0.00466
tca_top_IR_CELL_POWER := 0.0095
tca_top_IR_ACTIVITY := 0.5
tca_top_IR_QUIET_INPUTS := scan_en core_rst_n hresetn
tca_top_IR_VOLTAGE := 0.7
tca_top_IR_LIMIT_PCT := 2.04
tca_top_IR_FEED_SPREAD := 3

.PHONY: ir-top

ir-top: doc/images/tca_top_ir_floorplan.png build/tca_top/stamps/ir_place.done

doc/images/tca_top_ir_floorplan.png: build/tca_top/stamps/ir_floorplan.done
	cp build/tca_top/reports/ir_floorplan/map.png $@

# TOP CLOCK TREE AND ROUTING
# The cells that feed a strip region join it before global placement. The
# clock hooks build the planned trunk, on which the heads and SRAMs hang,
# and the route hook repairs hold on the extracted wires.
tca_top_PLACE_HOOKS += flow/place_groups_top.tcl
tca_top_CTS_HOOKS := flow/cts_top.tcl flow/cts_repair_top.tcl flow/report_clock_top.tcl
tca_top_ROUTE_HOOKS := flow/route_hold_top.tcl flow/route_hold.tcl flow/routed_wires.tcl flow/extract_routed.tcl
tca_top_FINAL_HOOKS := flow/final_rc_top.tcl flow/final_top.tcl flow/report_clock_top.tcl flow/routed_wires.tcl flow/extract_routed.tcl

.PHONY: cts-top grt-top route-top gds-top

cts-top: build/tca_top/stamps/cts.done

grt-top: build/tca_top/stamps/grt.done

route-top: build/tca_top/stamps/final.done doc/images/tca_top_route.png doc/images/tca_top_spares.png

gds-top: build/tca_top/stamps/gds.done

# TOP VIEWS
# The hand-off abstract of the top, joined on its M9 bump pads.
tca_top_VIEW_STAGE := 6_final
tca_top_VIEW_STAMP := final
tca_top_SUPPLY_LAYER := M9

.PHONY: views-top

views-top: build/tca_top/stamps/views.done

include tools/flow.mk
include tools/eco.mk

# SPARE PICTURES
# The routed level with its spare cells (green, flip-flops magenta) and
# each group framed and named, over the registers (blue) and the macros.
tca_head_SPARE_SCALE := 10
tca_top_SPARE_SCALE := 4

.PHONY: spare-images

spare-images: doc/images/tca_head_spares.png doc/images/tca_top_spares.png

doc/images/%_spares.png: build/%/stamps/final.done flow/spare_map.py flow/ir_map.py
	@mkdir -p $(@D)
	python3 flow/spare_map.py --def build/$*/results/6_final.def --pixels-per-um $($*_SPARE_SCALE) \
	  $(foreach lef,$(KIT_LEFS) $(foreach m,$($*_MACROS),$(KIT)/lef/$(m).lef) $(call block_lefs,$*),--lef $(lef)) --output $@

# CHECKS
# The project's own checks of a placed level. Each log keeps every message,
# and only the verdict lines are shown.
check_lefs = $(KIT_LEFS) $(foreach m,$($(1)_MACROS),$(KIT)/lef/$(m).lef) $(foreach b,$($(1)_BLOCKS),build/$(b)/views/$(b).lef)
check_libs = $(SLOW_CELL_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIBS)/$(m).lib) $(foreach b,$($(1)_BLOCKS),build/$(b)/views/$(b)_slow.lib)
floorplan_check = LEVEL=$(1) DEF_FILE=$(2) LEF_FILES="$(call check_lefs,$(1))" openroad -exit -no_init checks/floorplan.tcl
show_check = $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|N/A) ' $(2); tail -n 1 $(2); exit $$status

.PHONY: check-floorplan check-floorplan-head check-floorplan-top check-floorplan-selftest check-flow-gate check-equivalence-head

check-floorplan: check-floorplan-head check-floorplan-top

check-floorplan-head: build/tca_head/stamps/place.done
	@mkdir -p build/checks
	@$(call show_check,$(call floorplan_check,tca_head,build/tca_head/results/3_place.def),build/checks/floorplan_tca_head.log)

# The top is judged on the DEF that its last placement left, which CI does not build.
check-floorplan-top:
	@mkdir -p build/checks
	@if [ -f build/tca_top/results/3_place.def ]; then \
	  $(call show_check,$(call floorplan_check,tca_top,build/tca_top/results/3_place.def),build/checks/floorplan_tca_top.log); \
	else \
	  echo "tca_top has no placed DEF yet, so its floorplan is not checked"; \
	fi

# The check must fail on a copy of the placed DEF with a macro flipped, a pin
# moved, a chain cut, spare group h05 removed, a spare resized and a spare
# input put on scan_en, and name each of those checks.
check-floorplan-selftest: build/tca_head/stamps/place.done
	@mkdir -p build/checks
	python3 checks/damage_def.py build/tca_head/results/3_place.def build/checks/tca_head_damaged.def \
	  --flip u_banks.u_bank_q.u_macro --move-pin 'feat_data[0]' --cut-chain 1000 \
	  --remove-group h05 --swap-spare spare_h01_inv_0 INVx2_ASAP7_75t_L --tap-spare spare_h03_nand2_0 A \
	  > build/checks/tca_head_damaged.expect
	@$(call floorplan_check,tca_head,build/checks/tca_head_damaged.def) > build/checks/tca_head_damaged.log 2>&1; \
	  status=$$?; \
	  grep '^FAIL ' build/checks/tca_head_damaged.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^floorplan check of tca_head: [0-9]* failed' build/checks/tca_head_damaged.log; then \
	    echo "self-test: the check did not end with failures on the damaged DEF (exit $$status)"; \
	    exit 1; \
	  fi; \
	  while read -r _ _ check; do \
	    grep -q "^FAIL $$check" build/checks/tca_head_damaged.log || { echo "self-test: no FAIL line for $$check"; exit 1; }; \
	  done < build/checks/tca_head_damaged.expect; \
	  echo "self-test: the floorplan check fails on the damaged DEF, as it must"

check-flow-gate: build/tca_head/stamps/place.done
	@failed=0; \
	for sdc in constraints/tca_head_*.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  mkdir -p build/checks/flow_gate/$$mode; \
	  REPORT_DIR=build/checks/flow_gate/$$mode SDC_FILE=$$sdc DEF_FILE=build/tca_head/results/3_place.def \
	    LEF_FILES="$(call check_lefs,tca_head)" LIB_FILES="$(call check_libs,tca_head)" \
	    openroad -exit -no_init checks/flow_gate.tcl > build/checks/flow_gate/$$mode.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) ' build/checks/flow_gate/$$mode.log; \
	  tail -n 1 build/checks/flow_gate/$$mode.log; \
	done; \
	exit $$failed

check-equivalence-head: build/tca_head/stamps/place.done
	EQUIV_LIBS="$(call check_libs,tca_head)" EQUIV_RTL="$(tca_head_RTL)" tools/equivalence_head.sh

# FLAT TIMING
# The top and its four heads are timed as one netlist, each level with its own
# parasitics, so that a path through a partition pin sees real wires on both
# sides. The routed files are read as they are and never rebuilt from here.
# The sessions of one level run side by side, one thread each.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
SS_FLAT_LIBS = $(slow_CELL_LIBS)
FF_FLAT_LIBS = $(fast_CELL_LIBS)

FLAT_BUILD ?= build
flat_session = mkdir -p $(5); \
  ( FLAT_BUILD=$(FLAT_BUILD) FLAT_TOP=$(1) FLAT_BLOCK="$(2)" FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_REPORT_DIR=$(5) \
    FLAT_SDC="$(or $(6),constraints/$(1)_$(3).sdc)" \
    FLAT_LIBS="$($(4)_FLAT_LIBS) $(call macro_libs,$(1)) $(if $(2),$(call macro_libs,$(2)))" \
    sta -no_splash -exit checks/flat_timing.tcl > $(5).log 2>&1; echo $$? > $(5).status ) &
flat_verdict = status=0; \
  grep -h '^parasitics of' $(1)/*.log | sort -u; \
  for run in $(2); do \
    grep -E '^(PASS|FAIL) ' $(1)/$$run.log || echo "FAIL $$run: no verdict, see $(1)/$$run.log"; \
    [ "$$(cat $(1)/$$run.status)" = 0 ] || status=1; \
  done
flat_runs = $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(m)_$(c)))
FLAT_DIR ?= build/checks/flat
flat_check = rm -rf $(FLAT_DIR)/$(1); \
  $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(call flat_session,$(1),$(2),$(m),$(c),$(FLAT_DIR)/$(1)/$(m)_$(c)))) \
  wait; \
  $(call flat_verdict,$(FLAT_DIR)/$(1),$(flat_runs)); \
  exit $$status

.PHONY: check-flat check-flat-head check-flat-selftest

check-flat:
	@$(call flat_check,tca_top,tca_head)

# The head alone, against its own port constraints.
check-flat-head:
	@$(call flat_check,tca_head,)

# The check must fail on a copy of the head's functional constraints with the
# clock period cut by 30%.
check-flat-selftest:
	@mkdir -p build/checks/flat/selftest
	@sed 's/-period 888.8 /-period 622.2 /' constraints/tca_head_func.sdc > build/checks/flat/selftest/tca_head_func.sdc
	@if cmp -s constraints/tca_head_func.sdc build/checks/flat/selftest/tca_head_func.sdc; then \
	  echo "self-test: no functional period to cut in constraints/tca_head_func.sdc"; exit 1; \
	fi
	@$(call flat_session,tca_head,,func,SS,build/checks/flat/selftest/func_SS,build/checks/flat/selftest/tca_head_func.sdc) \
	  wait; \
	  $(call flat_verdict,build/checks/flat/selftest,func_SS); \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL func SS: setup -' build/checks/flat/selftest/func_SS.log; then \
	    echo "self-test: the flat check did not fail on setup with the period cut"; exit 1; \
	  fi; \
	  echo "self-test: the flat check fails with the period cut, as it must"

# TYPICAL POWER BESIDE THE VIRUS
# The testbench runs on the routed netlists of both levels, with zero-delay
# cell models written from the Liberty functions, and every net counts its
# own toggles. Each level's power is then taken at the typical corner under the
# typical workload and under the power virus.
POWER_DIR ?= build/checks/power
POWER_BUILD ?= build
POWER_BENCH ?= tb/tca_tb.sv
POWER_TESTS := workload virus
POWER_NETLISTS ?= $(POWER_BUILD)/tca_top/results/6_final.v $(POWER_BUILD)/tca_head/results/6_final.v
POWER_MODELS := models/fakeram_256x128.sv models/fakeregfile_32x46.sv models/fakeram7_256x32.sv models/fakeram7_64x28.sv
POWER_HEAD_SCOPES := tca_tb.dut.u_head0 tca_tb.dut.u_head1 tca_tb.dut.u_head2 tca_tb.dut.u_head3

$(POWER_DIR)/cells.v: $(POWER_NETLISTS) checks/cell_models.py
	@mkdir -p $(@D)
	python3 checks/cell_models.py $(addprefix --netlist ,$(POWER_NETLISTS)) $(addprefix --liberty ,$(typical_CELL_LIBS)) $@

$(POWER_DIR)/%.v: $(POWER_BUILD)/%/results/6_final.v checks/toggle_probe.py
	@mkdir -p $(@D)
	cp $< $(POWER_DIR)/$*.simulated.v
	python3 checks/toggle_probe.py $(POWER_DIR)/$*.simulated.v $* $@ $(POWER_DIR)/$*.nets

$(POWER_DIR)/obj/bench: $(POWER_DIR)/cells.v $(POWER_DIR)/tca_head.v $(POWER_DIR)/tca_top.v $(POWER_MODELS) $(POWER_BENCH)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	  --cc --main --exe --build -j 4 -CFLAGS -O1 --prefix Vbench --top-module tca_tb -o bench --Mdir $(@D) $^ \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/%.log: $(POWER_DIR)/obj/bench
	$< +verilator+seed+1 +verilator+rand+reset+2 +test=$* > $@.part 2>&1
	mv $@.part $@

power_session = POWER_LEVEL=$(1) POWER_BUILD=$(POWER_BUILD) POWER_REPORT_DIR=$(POWER_DIR)/$(1) \
  POWER_NETS=$(POWER_DIR)/$(1).nets POWER_SIMULATED=$(POWER_DIR)/$(1).simulated.v \
  POWER_SDC=constraints/$(1)_func.sdc POWER_SCOPES="$(2)" POWER_LIBS="$(typical_CELL_LIBS) $(call macro_libs,$(1))" \
  POWER_LOGS="$(foreach t,$(POWER_TESTS),$(t) $(POWER_DIR)/$(t).log)" \
  sta -no_splash -exit checks/power_typical.tcl > $(POWER_DIR)/$(1).log 2>&1

.PHONY: check-power

check-power:
	@$(MAKE) --no-print-directory -j 2 $(foreach t,$(POWER_TESTS),$(POWER_DIR)/$(t).log)
	@( $(call power_session,tca_head,$(POWER_HEAD_SCOPES)) ) & \
	  ( $(call power_session,tca_top,tca_tb.dut) ) & \
	  wait; \
	  status=0; \
	  for level in tca_head tca_top; do \
	    grep -E '^(parasitics of|tca_|PASS|FAIL)' $(POWER_DIR)/$$level.log; \
	    grep -qE '^PASS ' $(POWER_DIR)/$$level.log || { status=1; grep -qE '^FAIL ' $(POWER_DIR)/$$level.log || echo "FAIL $$level: no verdict, see $(POWER_DIR)/$$level.log"; }; \
	  done; \
	  exit $$status

# CI
# Steps that read the placed head run only when its placement passed, since
# the build folder may still hold an older one.
CI_THREADS ?= 8
UNIT_BENCHES := unit-head unit-lanes unit-softmax unit-top unit-broken
CI_STEPS := ci-model ci-bench-head ci-bench-top ci-unit-regs ci-bench-eco ci-unit-eco $(UNIT_BENCHES) check-x check-latency place-head
CI_PLACED_STEPS := check-flow-gate check-equivalence-head ci-early-head ci-early-top check-floorplan-head check-floorplan-selftest

.PHONY: ci ci-model ci-bench-head ci-bench-top ci-unit-regs ci-bench-eco ci-unit-eco ci-early-head ci-early-top

ci-model:
	python3 -m pytest -q tests/

ci-bench-head:
	signoff run signoff/tca_head.toml -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out build/ci/tca_head-bench

ci-bench-top:
	signoff run signoff/tca_top.toml -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out build/ci/tca_top-bench

# The register file's unit bench
ci-unit-regs:
	tests/unit/regs/run.sh

# The ECO's testbench on the patched RTL, and the patched unit bench
ci-bench-eco: build/eco/stamps/src.done
	signoff run signoff/tca_top_eco.toml -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out build/ci/tca_top_eco-bench

ci-unit-eco: build/eco/stamps/src.done
	build/eco/src/tests/unit/regs/run.sh

# The unit benches of the head, its lanes, the softmax and the top, with
# their internal checks, on the delivered RTL (ECO 3 applied). Each internal
# check must also stop its bench on a copy that breaks its rule.
.PHONY: $(UNIT_BENCHES)

unit-head: build/eco/stamps/src.done
	build/eco/src/tests/unit/head/run.sh

unit-lanes: build/eco/stamps/src.done
	build/eco/src/tests/unit/head/lanes.sh

unit-softmax: build/eco/stamps/src.done
	build/eco/src/tests/unit/softmax/run.sh

unit-top: build/eco/stamps/src.done
	build/eco/src/tests/unit/top/run.sh

unit-broken: build/eco/stamps/src.done
	build/eco/src/tests/unit/broken/run.sh

ci-early-head: build/tca_head/stamps/place.done
	signoff run signoff/tca_head.toml -j $(CI_THREADS) --early build/tca_head/results/3_place.def --out build/ci/tca_head-early

ci-early-top: build/tca_top/stamps/synth.done
	signoff run signoff/tca_top.toml -j $(CI_THREADS) --early build/tca_top/results/1_synth.v --out build/ci/tca_top-early

ci:
	@passed=0; failed=0; missed=""; \
	step() { \
	  local start=$$SECONDS; \
	  echo "== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then \
	    passed=$$((passed + 1)); echo "-- $$1 passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$1"; echo "-- $$1 failed in $$((SECONDS - start)) s"; \
	  fi; \
	}; \
	for name in $(CI_STEPS); do step $$name; done; \
	for name in $(CI_PLACED_STEPS); do \
	  if [[ " $$missed " == *" place-head "* ]]; then \
	    failed=$$((failed + 1)); missed="$$missed $$name"; echo "-- $$name not run, since the placement failed"; \
	  else \
	    step $$name; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# OWN CHECKS OF THE ROUTED LEVELS
# These read the routed files as they are and never rebuild them, so a
# missing file fails the check.
require = for file in $(1); do [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; done
SLVT_LIMIT_PCT := 28
SCAN_MODELS := $(wildcard models/*.sv)
OWN_RTL = $(tca_top_RTL) $(tca_head_RTL)

.PHONY: check-scan check-scan-head check-scan-top check-x check-latency check-vt
.PHONY: check-floorplan-final check-floorplan-final-head check-floorplan-final-top

check-scan: check-scan-head check-scan-top

check-scan-head:
	@$(call require,build/tca_head/results/6_final.v)
	@python3 checks/scan_shift.py --level tca_head --netlist build/tca_head/results/6_final.v \
	  $(addprefix --lib ,$(SLOW_CELL_LIBS)) $(addprefix --model ,$(SCAN_MODELS)) --clock core_clk \
	  --out build/checks/scan/tca_head --simulate tools/simulate.sh

# The top's chains 0 to 3 run through the heads, which are simulated from
# their own routed netlist.
check-scan-top:
	@$(call require,build/tca_top/results/6_final.v build/tca_head/results/6_final.v)
	@python3 checks/scan_shift.py --level tca_top --netlist build/tca_top/results/6_final.v \
	  --block tca_head=build/tca_head/results/6_final.v \
	  $(addprefix --lib ,$(SLOW_CELL_LIBS)) $(addprefix --model ,$(SCAN_MODELS)) --clock core_clk --clock hclk \
	  --out build/checks/scan/tca_top --simulate tools/simulate.sh

check-x:
	@XCHECK_RTL="$(OWN_RTL)" tools/xcheck.sh

check-latency:
	@LATENCY_RTL="$(OWN_RTL)" checks/latency.sh

check-vt:
	@python3 checks/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  $(addprefix --lef ,$(call check_lefs,tca_top) $(foreach m,$(tca_head_MACROS),$(KIT)/lef/$(m).lef)) \
	  build/tca_head/results/6_final.def build/tca_top/results/6_final.def

check-floorplan-final: check-floorplan-final-head check-floorplan-final-top

check-floorplan-final-head:
	@mkdir -p build/checks
	@$(call require,build/tca_head/results/6_final.def)
	@$(call show_check,$(call floorplan_check,tca_head,build/tca_head/results/6_final.def),build/checks/floorplan_final_tca_head.log)

check-floorplan-final-top:
	@mkdir -p build/checks
	@$(call require,build/tca_top/results/6_final.def build/tca_head/views/tca_head.lef)
	@$(call show_check,$(call floorplan_check,tca_top,build/tca_top/results/6_final.def),build/checks/floorplan_final_tca_top.log)

# CHECKS OF THE ECO
# The shipping top is the ECO's, so the own checks of the routed top run on
# its layout as well, with the patched RTL and testbench. The flat and power
# checks read each level from a tree in which the top is the ECO's. The
# floorplan check takes the spares that the patch uses as used.
ECO_FLAT := build/eco/flat
ECO_OWN_RTL = $(addprefix build/eco/src/,$(OWN_RTL))
ECO_USED_SPARES = $$(awk 'NR > 1 {print $$1}' build/eco/reports/eco_spares.txt)

$(ECO_FLAT)/tree.done: build/eco/stamps/layout.done
	rm -rf $(ECO_FLAT)
	mkdir -p $(ECO_FLAT)/tca_top $(ECO_FLAT)/tca_head
	ln -s $(call abs,build/eco/results) $(ECO_FLAT)/tca_top/results
	ln -s $(call abs,build/tca_head/results) $(ECO_FLAT)/tca_head/results
	touch $@

.PHONY: check-scan-eco check-x-eco check-vt-eco check-floorplan-final-eco check-floorplan-eco-selftest
.PHONY: check-flat-eco check-power-eco check-layers-eco check-masks-eco check-layers-eco-selftest check-masks-eco-selftest

check-scan-eco:
	@$(call require,build/eco/results/6_final.v build/tca_head/results/6_final.v)
	@python3 checks/scan_shift.py --level tca_top --netlist build/eco/results/6_final.v \
	  --block tca_head=build/tca_head/results/6_final.v \
	  $(addprefix --lib ,$(SLOW_CELL_LIBS)) $(addprefix --model ,$(SCAN_MODELS)) --clock core_clk --clock hclk \
	  --out build/checks/scan/tca_top_eco --simulate tools/simulate.sh

check-x-eco: build/eco/stamps/src.done
	@XCHECK_RTL="$(ECO_OWN_RTL)" XCHECK_OUT=build/checks/xcheck_eco tools/xcheck.sh

check-vt-eco:
	@python3 checks/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) \
	  $(addprefix --lef ,$(call check_lefs,tca_top) $(foreach m,$(tca_head_MACROS),$(KIT)/lef/$(m).lef)) \
	  build/tca_head/results/6_final.def build/eco/results/6_final.def

check-floorplan-final-eco:
	@mkdir -p build/checks
	@$(call require,build/eco/results/6_final.def build/eco/reports/eco_spares.txt build/tca_head/views/tca_head.lef)
	@$(call show_check,SPARES_USED="$(ECO_USED_SPARES)" $(call floorplan_check,tca_top,build/eco/results/6_final.def),build/checks/floorplan_final_tca_top_eco.log)

# The check must fail on the ECO's DEF with one more spare wired, which the
# patch does not list.
check-floorplan-eco-selftest:
	@mkdir -p build/checks
	@$(call require,build/eco/results/6_final.def build/eco/reports/eco_spares.txt build/tca_head/views/tca_head.lef)
	python3 checks/damage_def.py build/eco/results/6_final.def build/checks/tca_top_eco_damaged.def \
	  --wire-spare spare_t44_nand2_0 A _09424_ > build/checks/tca_top_eco_damaged.expect
	@SPARES_USED="$(ECO_USED_SPARES)" $(call floorplan_check,tca_top,build/checks/tca_top_eco_damaged.def) \
	  > build/checks/tca_top_eco_damaged.log 2>&1; \
	  status=$$?; \
	  grep '^FAIL ' build/checks/tca_top_eco_damaged.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^floorplan check of tca_top: [0-9]* failed' build/checks/tca_top_eco_damaged.log; then \
	    echo "self-test: the check did not end with failures on the damaged DEF (exit $$status)"; \
	    exit 1; \
	  fi; \
	  while read -r _ _ check; do \
	    grep -q "^FAIL $$check" build/checks/tca_top_eco_damaged.log || { echo "self-test: no FAIL line for $$check"; exit 1; }; \
	  done < build/checks/tca_top_eco_damaged.expect; \
	  echo "self-test: the check fails on the spare that the patch does not list, as it must"

check-flat-eco: $(ECO_FLAT)/tree.done
	@$(MAKE) --no-print-directory check-flat FLAT_BUILD=$(ECO_FLAT) FLAT_DIR=build/checks/flat_eco

check-power-eco: $(ECO_FLAT)/tree.done build/eco/stamps/src.done
	@$(MAKE) --no-print-directory check-power POWER_DIR=build/checks/power_eco POWER_BUILD=$(ECO_FLAT) \
	  POWER_BENCH=build/eco/src/tb/tca_tb.sv

# Every net that the router changed is one that the patch touched, and
# every change lies on the layers of the metal-only drop.
check-layers-eco:
	@mkdir -p build/checks
	@$(call require,build/eco/results/6_final.def build/tca_top/results/6_final.def build/eco/reports/eco_nets.txt)
	@python3 flow/eco_compare.py --start build/tca_top/results/6_final.def --eco build/eco/results/6_final.def \
	  --touched build/eco/reports/eco_nets.txt --layers M1 V1 M2 V2 M3 V3 M4 V4 M5 \
	  --output build/checks/eco_layers.txt

# The comparison must fail on the ECO's DEF with an M6 wire added to one of
# the touched nets, which the frozen table exempts on every layer.
check-layers-eco-selftest:
	@mkdir -p build/checks
	@$(call require,build/eco/results/6_final.def build/tca_top/results/6_final.def build/eco/reports/eco_nets.txt)
	@python3 checks/damage_def.py build/eco/results/6_final.def build/checks/tca_top_eco_m6.def --net-wire _09264_ M6 > /dev/null
	@python3 flow/eco_compare.py --start build/tca_top/results/6_final.def --eco build/checks/tca_top_eco_m6.def \
	  --touched build/eco/reports/eco_nets.txt --layers M1 V1 M2 V2 M3 V3 M4 V4 M5 \
	  --output build/checks/eco_layers_damaged.txt > build/checks/eco_layers_damaged.log 2>&1; \
	  status=$$?; tail -n 1 build/checks/eco_layers_damaged.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL layers: .*outside the drop: M6' build/checks/eco_layers_damaged.log; then \
	    echo "self-test: the layer comparison did not fail on M6 (exit $$status)"; exit 1; \
	  fi; \
	  echo "self-test: the layer comparison fails on a touched net's M6 wire, as it must"

# The masks that the metal-only drop changes, from the two GDS files. The
# comparison needs the KLayout module of Python.
PYTHON_EXE ?= python3

check-masks-eco: build/eco/stamps/gds.done build/tca_top/stamps/gds.done
	@mkdir -p build/checks
	@$(PYTHON_EXE) flow/gds_layers.py --before build/tca_top/results/6_final.gds --after build/eco/results/6_final.gds \
	  --layer-map $(KIT)/KLayout/asap7.lyp --allowed M1 V1 M2 V2 M3 V3 M4 V4 M5 --output build/checks/eco_masks.txt

# The comparison must fail on the ECO's GDS with an M6 shape added.
check-masks-eco-selftest: build/eco/stamps/gds.done build/tca_top/stamps/gds.done
	@mkdir -p build/checks
	@$(PYTHON_EXE) checks/damage_gds.py build/eco/results/6_final.gds build/checks/tca_top_eco_m6.gds \
	  --layer-map $(KIT)/KLayout/asap7.lyp --layer M6 > /dev/null
	@$(PYTHON_EXE) flow/gds_layers.py --before build/tca_top/results/6_final.gds --after build/checks/tca_top_eco_m6.gds \
	  --layer-map $(KIT)/KLayout/asap7.lyp --allowed M1 V1 M2 V2 M3 V3 M4 V4 M5 --output build/checks/eco_masks_damaged.txt \
	  > build/checks/eco_masks_damaged.log 2>&1; \
	  status=$$?; tail -n 1 build/checks/eco_masks_damaged.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL masks: .*M6 drawing' build/checks/eco_masks_damaged.log; then \
	    echo "self-test: the mask comparison did not fail on M6 (exit $$status)"; exit 1; \
	  fi; \
	  echo "self-test: the mask comparison fails on an M6 shape, as it must"

# SIGNOFF
# Every level is rebuilt from the sources to GDS, signed off level by level,
# and then held to the project's own checks, and the hand-off views are
# gathered. Each step keeps its whole output in build/signoff/logs and shows
# one line.
SIGNOFF_BUILD := gds-head views-head gds-top views-top spare-images eco-gds eco-views eco-images
SIGNOFF_RUNS := signoff-head signoff-top signoff-eco
SIGNOFF_CHECKS := $(UNIT_BENCHES) check-scan check-x check-vt check-latency check-floorplan-final check-flat check-power eco-detour eco-slack \
  check-equivalence-eco check-layers-eco check-masks-eco check-scan-eco check-x-eco check-vt-eco check-floorplan-final-eco \
  check-flat-eco check-power-eco check-floorplan-eco-selftest check-layers-eco-selftest check-masks-eco-selftest
SIGNOFF_HANDOFF := handoff

# The release bars: nothing may stand open. A run that moves the main figures
# adds --record, and runs/signoff.csv is then committed from it.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-head signoff-top signoff-eco

signoff-head:
	signoff run signoff/tca_head.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/tca_head

signoff-top:
	signoff run signoff/tca_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/tca_top

signoff-eco:
	signoff run signoff/tca_top_eco.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/tca_top_eco

signoff:
	@mkdir -p build/signoff/logs
	@passed=0; failed=0; \
	for name in $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_HANDOFF); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$name > build/signoff/logs/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); printf 'PASS %-24s %5d s\n' $$name $$((SECONDS - start)); \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-24s %5d s  build/signoff/logs/%s.log\n' $$name $$((SECONDS - start)) $$name; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HAND-OFF
# GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode
# of every level, and the IR maps at virus power from the last whole
# sign-off of each level. The kit's extraction rules hold one process
# corner, so the SPEF of every corner is the same extraction.
HANDOFF := build/handoff

.PHONY: handoff ir-maps

ir-maps: doc/images/tca_head_ir.png doc/images/tca_top_ir.png doc/images/tca_top_eco_ir.png

build/signoff/tca_top_eco_outlines.csv: build/eco/stamps/layout.done build/tca_head/stamps/views.done
	python3 flow/macro_outlines.py --def build/eco/results/6_final.def \
	  $(foreach m,$(tca_top_MACROS),--lef $(KIT)/lef/$(m).lef) --lef build/tca_head/views/tca_head.lef --output $@

doc/images/tca_top_eco_ir.png: build/signoff/tca_top_eco/ir/VDD.voltage.csv build/signoff/tca_top_eco/ir/VSS.voltage.csv build/signoff/tca_top_eco_outlines.csv
	python3 flow/ir_map.py --vdd build/signoff/tca_top_eco/ir/VDD.voltage.csv --vss build/signoff/tca_top_eco/ir/VSS.voltage.csv \
	  --macros build/signoff/tca_top_eco_outlines.csv --supply 0.7 --limit-pct 2.04 --output $@

build/signoff/tca_head_outlines.csv: build/tca_head/stamps/final.done
	python3 flow/macro_outlines.py --def build/tca_head/results/6_final.def \
	  $(foreach m,$(tca_head_MACROS),--lef $(KIT)/lef/$(m).lef) --output $@

build/signoff/tca_top_outlines.csv: build/tca_top/stamps/final.done build/tca_head/stamps/views.done
	python3 flow/macro_outlines.py --def build/tca_top/results/6_final.def \
	  $(foreach m,$(tca_top_MACROS),--lef $(KIT)/lef/$(m).lef) --lef build/tca_head/views/tca_head.lef --output $@

doc/images/tca_head_ir.png: build/signoff/tca_head/ir/VDD.voltage.csv build/signoff/tca_head/ir/VSS.voltage.csv build/signoff/tca_head_outlines.csv
	python3 flow/ir_map.py --vdd build/signoff/tca_head/ir/VDD.voltage.csv --vss build/signoff/tca_head/ir/VSS.voltage.csv \
	  --macros build/signoff/tca_head_outlines.csv --supply 0.7 --limit-pct 0.36 --scale 5 --output $@

doc/images/tca_top_ir.png: build/signoff/tca_top/ir/VDD.voltage.csv build/signoff/tca_top/ir/VSS.voltage.csv build/signoff/tca_top_outlines.csv
	python3 flow/ir_map.py --vdd build/signoff/tca_top/ir/VDD.voltage.csv --vss build/signoff/tca_top/ir/VSS.voltage.csv \
	  --macros build/signoff/tca_top_outlines.csv --supply 0.7 --limit-pct 2.04 --output $@

# The shipping top is the ECO's once its configuration has passed under the
# release bars on the layout that is there now, and release 1.7's top
# until then (checks/shipping_top.py says which, and why).
HANDOFF_SHIPPING = python3 checks/shipping_top.py --report build/signoff/tca_top_eco/report.json \
  --eco build/eco --release build/tca_top --layout build/eco/results/6_final.def --layout build/eco/results/6_final.gds

handoff: gds-head views-head gds-top views-top eco-gds eco-views doc/images/tca_head_ir.png doc/images/tca_top_ir.png
	@top_from=$$($(HANDOFF_SHIPPING)) || exit 1; \
	  top_ir=doc/images/tca_top_ir.png; \
	  if [ "$$top_from" = build/eco ]; then \
	    $(MAKE) --no-print-directory doc/images/tca_top_eco_ir.png || exit 1; \
	    top_ir=doc/images/tca_top_eco_ir.png; \
	  fi; \
	  for level in $(LEVELS); do \
	    from=build/$$level; ir=doc/images/$${level}_ir.png; \
	    if [ $$level = tca_top ]; then from=$$top_from; ir=$$top_ir; fi; \
	    mkdir -p $(HANDOFF)/$$level || exit 1; \
	    cp $$from/results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	    cp $$from/results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	    for corner in $(VIEW_CORNERS); do \
	      cp $$from/results/6_final.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	      cp $$from/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	    done; \
	    cp $$from/views/$$level.lef $(HANDOFF)/$$level/ || exit 1; \
	    cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	    cp $$ir $(HANDOFF)/$$level/$${level}_ir_virus.png || exit 1; \
	    echo "$$from" > $(HANDOFF)/$$level/built_from.txt; \
	  done
	@ls -l $(HANDOFF)/*
