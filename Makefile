SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
# Every recipe runs after the one before it, with -j too: an ECO revision's rules read files that
# an earlier revision's build leaves, and each stage already uses its own pinned thread count.
.NOTPARALLEL:

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/terrapin_cfr_func.sdc
MARGINS ?= constraints/terrapin_cfr_margins.sdc
PNR_DIR ?= build/pnr
SCAN_DIR ?= build/scan
# a speed grade's own flow settings, read after the base's (empty for the base)
GRADE_SETTINGS ?=
export NETLIST SDC PNR_DIR GRADE_SETTINGS

include tools/tools.mk

FLOW_SHARED := flow/settings.tcl flow/common.tcl $(MARGINS) $(GRADE_SETTINGS)
LAYOUT_VIEWER := openroad -no_init -exit

.PHONY: floorplan place report pictures check-floorplan check-floorplan-refuses check-report-refuses ci-flow ci FORCE

$(PNR_DIR) $(PNR_DIR)/refused/floorplan $(PNR_DIR)/refused/report $(SCAN_DIR):
	mkdir -p $@

# Each stage keeps the sums of its inputs in NAME.sha256, which is rewritten only when they
# change, so a stage reruns on a change of content and never on a newer date alone.
define stamp
$(PNR_DIR)/$(1).sha256: $(2) FORCE | $(PNR_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define run_stage
@echo "stage $(1)"
@start=$$(date +%s.%N); \
if ! $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1; then \
  tail -n 40 $(PNR_DIR)/$(1).log; echo "stage $(1) failed, see $(PNR_DIR)/$(1).log"; exit 1; \
fi; \
awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(PNR_DIR)/$(1).seconds
endef

# stages, each reading the database of the one before
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_SHARED) $(NETLIST)))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call run_stage,floorplan)

$(eval $(call stamp,macros,flow/macros.tcl $(FLOW_SHARED) $(PNR_DIR)/1_floorplan.odb))
$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/macros.sha256
	$(call run_stage,macros)

# The scan stages rewrite the database of the stage they follow, which the next stage reads,
# so each runs in the same recipe as that stage and never on its own output.
# a grade takes its pins from the base's final layout, named here as well as in its settings
PIN_SOURCE ?=
$(eval $(call stamp,pins,flow/pins.tcl $(FLOW_SHARED) $(PNR_DIR)/2_macros.odb $(PIN_SOURCE)))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(FLOW_SHARED)))
$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/pins.sha256 $(PNR_DIR)/scan_swap.sha256
	$(call run_stage,pins)
	$(call run_stage,scan_swap)

$(eval $(call stamp,taps,flow/taps.tcl $(FLOW_SHARED) $(PNR_DIR)/3_pins.odb))
$(PNR_DIR)/4_taps.odb: $(PNR_DIR)/taps.sha256
	$(call run_stage,taps)

$(eval $(call stamp,power,flow/power.tcl $(FLOW_SHARED) $(PNR_DIR)/4_taps.odb))
$(PNR_DIR)/5_power.odb: $(PNR_DIR)/power.sha256
	$(call run_stage,power)

# a derivative with spare cells places them before the chains are stitched
SPARE_STAGE ?=
$(eval $(call stamp,global_place,flow/global_place.tcl $(FLOW_SHARED) $(PNR_DIR)/5_power.odb $(SDC)))
$(eval $(call stamp,spares,flow/spares.tcl $(FLOW_SHARED)))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_SHARED) $(SDC)))
$(PNR_DIR)/6_global_place.odb $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/global_place.sha256 $(PNR_DIR)/scan_stitch.sha256 \
    $(if $(SPARE_STAGE),$(PNR_DIR)/spares.sha256)
	$(call run_stage,global_place)
	$(if $(SPARE_STAGE),$(call run_stage,spares))
	$(call run_stage,scan_stitch)

$(eval $(call stamp,repair_design,flow/repair_design.tcl $(FLOW_SHARED) $(PNR_DIR)/6_global_place.odb $(SDC)))
$(PNR_DIR)/7_repair_design.odb: $(PNR_DIR)/repair_design.sha256
	$(call run_stage,repair_design)

$(eval $(call stamp,detail_place,flow/detail_place.tcl $(FLOW_SHARED) $(PNR_DIR)/7_repair_design.odb))
$(PNR_DIR)/8_detail_place.odb: $(PNR_DIR)/detail_place.sha256
	$(call run_stage,detail_place)

$(eval $(call stamp,report,flow/report.tcl $(FLOW_SHARED) $(PNR_DIR)/8_detail_place.odb $(SDC)))
$(PNR_DIR)/report.passed: $(PNR_DIR)/report.sha256
	$(call run_stage,report)
	@touch $@

# placed netlist and cell models for the scan shift test
$(eval $(call stamp,netlist,flow/netlist.tcl $(FLOW_SHARED) $(PNR_DIR)/8_detail_place.odb))
$(PNR_DIR)/8_detail_place.v: $(PNR_DIR)/netlist.sha256
	$(call run_stage,netlist)

SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY) | $(SCAN_DIR)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIBERTY); write_verilog -noattr $@'

# clock trees, routing and the final layout
FINAL_DIR ?= build/final
LAYOUT_SHARED := flow/corners.tcl $(FLOW_SHARED) $(PNR_HOOKS)
export FINAL_DIR

$(FINAL_DIR):
	mkdir -p $@

$(eval $(call stamp,cts,flow/cts.tcl $(LAYOUT_SHARED) $(PNR_DIR)/8_detail_place.odb $(SDC)))
$(PNR_DIR)/9_cts.odb: $(PNR_DIR)/cts.sha256
	$(call run_stage,cts)

$(eval $(call stamp,route,flow/route.tcl $(LAYOUT_SHARED) $(PNR_DIR)/9_cts.odb $(SDC)))
$(PNR_DIR)/10_route.odb: $(PNR_DIR)/route.sha256
	$(call run_stage,route)

$(eval $(call stamp,final,flow/final.tcl $(FLOW_SHARED) $(PNR_DIR)/10_route.odb))
$(FINAL_DIR)/terrapin_cfr.def $(FINAL_DIR)/terrapin_cfr.v &: $(PNR_DIR)/final.sha256 | $(FINAL_DIR)
	$(call run_stage,final)

# The macros have no layout in the kit, so their cells stay empty and the sign-off takes them
# as black boxes.
$(eval $(call stamp,gds,scripts/stream_gds.py $(FINAL_DIR)/terrapin_cfr.def))
$(FINAL_DIR)/terrapin_cfr.gds: $(PNR_DIR)/gds.sha256
	@echo "stage gds"
	@start=$$(date +%s.%N); \
	if ! python3 scripts/stream_gds.py --def $(FINAL_DIR)/terrapin_cfr.def --platform $(FLOW_HOME)/platforms/asap7 \
	    --top terrapin_cfr --empty 'fake(regfile|ram7)_.*' --out $@ > $(PNR_DIR)/gds.log 2>&1; then \
	  tail -n 20 $(PNR_DIR)/gds.log; echo "stage gds failed, see $(PNR_DIR)/gds.log"; exit 1; \
	fi; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(PNR_DIR)/gds.seconds

$(eval $(call stamp,routed_picture,scripts/layout_picture.tcl flow/settings.tcl $(FINAL_DIR)/terrapin_cfr.def))
$(PNR_DIR)/routed.png: $(PNR_DIR)/routed_picture.sha256
	LAYOUT_DEF=$(FINAL_DIR)/terrapin_cfr.def LAYOUT_PNG=$@ LAYOUT_VIEW=routing \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1
	@test -s $@

# routing demand by layer at the macros' pin edges and over the die, from a global route of the
# clock-tree database, with its map
.PHONY: route-demand
route-demand: $(PNR_DIR)/9_cts.odb
	@mkdir -p $(PNR_DIR)/demand
	LAYOUT_ODB=$(PNR_DIR)/9_cts.odb DEMAND_DIR=$(PNR_DIR)/demand $(PNR) scripts/route_demand.tcl \
	  > $(PNR_DIR)/demand/demand.log 2>&1 || { tail -n 20 $(PNR_DIR)/demand/demand.log; exit 1; }
	python3 scripts/congestion_picture.py $(PNR_DIR)/demand/route_demand_gcells.csv $(PNR_DIR)/9_cts.def \
	  $(PNR_DIR)/demand/congestion.png
	@cat $(PNR_DIR)/demand/route_demand.rpt

.PHONY: cts route final gds layout layout-report
cts: $(PNR_DIR)/9_cts.odb
route: $(PNR_DIR)/10_route.odb
final: $(FINAL_DIR)/terrapin_cfr.def
gds: $(FINAL_DIR)/terrapin_cfr.gds
layout: gds $(PNR_DIR)/routed.png

layout-report:
	@for stage in cts_tree cts global_route route; do \
	  echo "== $$stage"; cat $(PNR_DIR)/$${stage}_summary.txt; \
	done
	@for stage in cts route final gds; do \
	  printf '%-14s %6s s\n' $$stage "$$(cat $(PNR_DIR)/$$stage.seconds 2>/dev/null || echo -)"; \
	done

floorplan: $(PNR_DIR)/5_power.odb
place: $(PNR_DIR)/8_detail_place.odb
report: $(PNR_DIR)/report.passed
	@cat $(PNR_DIR)/summary.txt
	@for stage in floorplan macros pins scan_swap taps power global_place scan_stitch repair_design detail_place report; do \
	  printf '%-14s %6s s\n' $$stage "$$(cat $(PNR_DIR)/$$stage.seconds 2>/dev/null || echo -)"; \
	done

# pictures
$(eval $(call stamp,pictures,scripts/layout_picture.tcl flow/settings.tcl $(PNR_DIR)/5_power.odb $(PNR_DIR)/8_detail_place.odb))
$(PNR_DIR)/placed.png: $(PNR_DIR)/pictures.sha256
	LAYOUT_DEF=$(PNR_DIR)/5_power.def LAYOUT_PNG=$(PNR_DIR)/power_grid.png LAYOUT_VIEW=grid \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(PNR_DIR)/pictures.log 2>&1
	LAYOUT_DEF=$(PNR_DIR)/8_detail_place.def LAYOUT_PNG=$@ LAYOUT_VIEW=placement \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) scripts/layout_picture.tcl >> $(PNR_DIR)/pictures.log 2>&1
	@test -s $@

pictures: $(PNR_DIR)/placed.png

# floorplan check, and its refusal of layouts that break the plan
$(eval $(call stamp,check_floorplan,scripts/check_floorplan.tcl flow/settings.tcl $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/8_detail_place.odb))
$(PNR_DIR)/check_floorplan.passed: $(PNR_DIR)/check_floorplan.sha256
	FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/8_detail_place.def \
	  $(LAYOUT_VIEWER) scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || { grep -v '^\[INFO' $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -v '^\[INFO' $(PNR_DIR)/check_floorplan.log | tail -n 2
	@touch $@

check-floorplan: $(PNR_DIR)/check_floorplan.passed

check-floorplan-refuses: $(PNR_DIR)/8_detail_place.odb $(PNR_DIR)/scan_chains.txt | $(PNR_DIR)/refused/floorplan
	python3 tests/floorplan_bad_def.py $(PNR_DIR)/8_detail_place.def $(PNR_DIR)/refused/floorplan
	python3 tests/scan/chain_bad_def.py $(PNR_DIR)/8_detail_place.def $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/refused/floorplan
	@for case in macro_turned:'is turned R180' pin_moved:'is on the east edge' chain_short:'are not balanced' \
	    chain_cut:'stops after'; do \
	  name=$${case%%:*}; fault=$${case#*:}; log=$(PNR_DIR)/refused/floorplan/$$name.log; \
	  if FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def PLACED_DEF=$(PNR_DIR)/refused/floorplan/$$name.def \
	    $(LAYOUT_VIEWER) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "floorplan check passed the bad layout $$name"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$fault" $$log || { echo "floorplan check refused $$name for another reason"; tail $$log; exit 1; }; \
	  echo "floorplan check refuses $$name: $$(grep -m1 "^FAIL .*$$fault" $$log)"; \
	done

# the report stage, fed inputs that each break one of its rules
check-report-refuses: $(PNR_DIR)/8_detail_place.odb | $(PNR_DIR)/refused/report
	BAD_DIR=$(PNR_DIR)/refused/report $(PNR) tests/report_bad_inputs.tcl > $(PNR_DIR)/refused/report/inputs.log 2>&1
	@for case in unmatched_constraint:'constraint matches nothing' open_endpoint:'unconstrained endpoint' \
	    macro_turned:'orientation R180' supply_cut:'is unconnected'; do \
	  name=$${case%%:*}; fault=$${case#*:}; folder=$(PNR_DIR)/refused/report/$$name; constraints=$(SDC); \
	  if [ -f $$folder/constraints.sdc ]; then constraints=$$folder/constraints.sdc; fi; \
	  rm -f $$folder/summary.txt; \
	  if PNR_DIR=$$folder SDC=$$constraints $(PNR) flow/report.tcl > $$folder/report.log 2>&1; then \
	    echo "report passed the bad input $$name"; exit 1; \
	  fi; \
	  grep -q "^fail .*$$fault" $$folder/summary.txt || { echo "report refused $$name for another reason"; tail $$folder/report.log; exit 1; }; \
	  echo "report refuses $$name: $$(grep -m1 "^fail .*$$fault" $$folder/summary.txt)"; \
	done

ci-flow: report check-floorplan check-floorplan-refuses check-report-refuses pictures scan-shift scan-shift-refuses

# macro views without power of their own, and the sign-off's feed points and macro power
MACRO_VIEWS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28,build/macro_views/$(macro).lib)

$(MACRO_VIEWS): scripts/macro_power_views.py
	python3 scripts/macro_power_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM build/macro_views \
	  fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28

.PHONY: macro-views power-sources
macro-views: $(MACRO_VIEWS)

# signoff/power.toml is generated and committed, so that the configuration stands alone
power-sources: $(PNR_DIR)/5_power.odb
	python3 scripts/power_sources.py $(PNR_DIR)/5_power.def signoff/power.toml

# the fast grade's: its own grid, and the macros' power at its clock rate (1105.92 / 983.04)
.PHONY: power-sources-fast
power-sources-fast:
	$(MAKE) --no-print-directory $(FAST) floorplan
	python3 scripts/power_sources.py build/fast/pnr/5_power.def signoff/power_fast.toml 1.125

# the dense derivative's: its own grid under the smaller outline
.PHONY: power-sources-dense
power-sources-dense:
	$(MAKE) --no-print-directory $(DENSE) floorplan
	python3 scripts/power_sources.py build/dense/pnr/5_power.def signoff/power_dense.toml

# sign-off checks that need only the sources, and the constraints on the placed layout
SIGNOFF_CONFIG ?= signoff/terrapin_cfr.toml

.PHONY: signoff-function signoff-early equivalence-all
signoff-function: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the same checks of each revision's patched sources
.PHONY: signoff-function-revisions
signoff-function-eco_%: $(MACRO_VIEWS) build/rev/eco_%/src/design.json
	signoff run signoff/terrapin_cfr_eco_$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_eco_$*

signoff-function-revisions:
	@status=0; for rev in $(ECO_REVISIONS); do $(MAKE) --no-print-directory signoff-function-$$rev || status=1; done; \
	  exit $$status

EARLY_OUT ?= build/signoff/early
signoff-early: $(PNR_DIR)/8_detail_place.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/8_detail_place.def --out $(EARLY_OUT)

equivalence-all: equivalence equivalence-placed

# every step runs, and the last line counts them
ci:
	@bash scripts/ci_steps.sh signoff-function $(foreach rev,$(ECO_REVISIONS),signoff-function-$(rev)) synth ci-flow \
	  equivalence-all signoff-early \
	  ci-fast ci-dense views-refuses

# own checks of the targets that the sign-off command does not measure
# They read the routed layout, or the placed one until the routed one exists. The clock tree is
# measured on the latest layout that has one.
OWN_DIR ?= build/own
OPENROAD := openroad -no_init -threads 4 -exit
SAIF_SCOPE := workload_window/bench/dut
NETLIST_CELLS := $(SCAN_DIR)/cells.v tests/cells/clock_gates.sv
ifneq ($(wildcard $(FINAL_DIR)/terrapin_cfr.def),)
OWN_LAYOUT := $(FINAL_DIR)/terrapin_cfr
else
OWN_LAYOUT := $(PNR_DIR)/8_detail_place
endif
TREE_LAYOUT := $(firstword $(basename $(wildcard $(FINAL_DIR)/terrapin_cfr.def $(PNR_DIR)/10_route.def \
  $(PNR_DIR)/9_cts.def)) $(OWN_LAYOUT))
# the routed layout is read with the router's extraction, which the sign-off's figures agree with
ifneq ($(wildcard $(FINAL_DIR)/terrapin_cfr.def),)
OWN_SPEF := LAYOUT_SPEF=$(PNR_DIR)/10_route.spef
endif

OWN_CHECKS := own-outline own-clock-tree own-vt-mix own-idle-power own-reset-x
OWN_VERDICTS := outline clock_tree vt_mix idle_power reset_x_rtl reset_x_netlist
OWN_REFUSALS := own-refuse-outline own-refuse-clock-tree own-refuse-vt-mix own-refuse-idle-power own-refuse-reset-x

.PHONY: own-checks own-checks-refuse $(OWN_CHECKS) $(OWN_REFUSALS)

$(OWN_DIR) $(OWN_DIR)/power $(OWN_DIR)/refused $(OWN_DIR)/refused/power:
	mkdir -p $@

# A check runs into its log and keeps a verdict with the line that explains it: the first fault,
# else the line given by the fourth argument, else its last line.
define own_check
@rm -f $(OWN_DIR)/$(1).verdict; \
  if $(3) > $(OWN_DIR)/$(1).log 2>&1; then verdict=pass; else verdict=fail; fi; \
  reason=$$(grep -h -m1 '^FAIL' $(OWN_DIR)/$(1).log || grep -v '^\[\|^$$' $(OWN_DIR)/$(1).log | grep '$(4)' | tail -n 1); \
  echo "$(1) $$verdict on $(2): $$reason" | tee $(OWN_DIR)/$(1).verdict; \
  [ $$verdict = pass ]
endef

# The outline, pin sides and macro orientation are fixed at placement, where the floorplan check
# applies. Later stages put fill and repair cells into the pin keep-outs, which it counts as faults.
own-outline: | $(OWN_DIR)
	$(call own_check,outline,$(PNR_DIR)/8_detail_place.def,FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def \
	  PLACED_DEF=$(PNR_DIR)/8_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl,^floorplan utilization)

own-clock-tree: | $(OWN_DIR)
	-$(call own_check,clock_tree,$(TREE_LAYOUT).def,$(OWN_SPEF) LAYOUT_DEF=$(TREE_LAYOUT).def $(OPENROAD) scripts/clock_tree_report.tcl)
	@sed -n '/^clock /,/apart$$/p' $(OWN_DIR)/clock_tree.log
	@grep -q '^clock_tree pass' $(OWN_DIR)/clock_tree.verdict

own-vt-mix: | $(OWN_DIR)
	$(call own_check,vt_mix,$(OWN_LAYOUT).def,LAYOUT_DEF=$(OWN_LAYOUT).def $(OPENROAD) scripts/check_vt_mix.tcl)

# where the SLVT cells are, by the unit that each cell feeds (a report for the run records, not a
# check: it fails only on a missing layout or a cell of unknown threshold voltage)
.PHONY: vt-by-unit
vt-by-unit: | $(OWN_DIR)
	LAYOUT_DEF=$(OWN_LAYOUT).def $(OPENROAD) scripts/vt_by_unit.tcl > $(OWN_DIR)/vt_by_unit.log 2>&1 \
	  || { tail -n 5 $(OWN_DIR)/vt_by_unit.log; exit 1; }
	@sed -n '/^cells /,$$p' $(OWN_DIR)/vt_by_unit.log | tee $(OWN_DIR)/vt_by_unit.txt

own-idle-power: $(SCAN_DIR)/cells.v | $(OWN_DIR)/power
	$(call workload_activity,$(OWN_LAYOUT).v,$(OWN_DIR)/power)
	$(call own_check,idle_power,$(OWN_LAYOUT).v,$(OWN_SPEF) POWER_DIR=$(OWN_DIR)/power LAYOUT_DEF=$(OWN_LAYOUT).def \
	  SAIF_SCOPE=$(SAIF_SCOPE) $(OPENROAD) scripts/idle_power.tcl)

REV_RTL ?= rtl

own-reset-x: $(SCAN_DIR)/cells.v | $(OWN_DIR)
	$(call own_check,reset_x_rtl,$(REV_RTL),$(call reset_x_run,$(REV_RTL)/*.sv))
	$(call own_check,reset_x_netlist,$(OWN_LAYOUT).v,$(call reset_x_run,$(NETLIST_CELLS) $(OWN_LAYOUT).v))

# every check runs, and the summary holds one line for each
own-checks: | $(OWN_DIR)
	@rm -f $(OWN_DIR)/*.verdict
	@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || true; done
	@for name in $(OWN_VERDICTS); do \
	  cat $(OWN_DIR)/$$name.verdict 2>/dev/null || echo "$$name fail: stopped before its verdict"; \
	done > $(OWN_DIR)/summary.txt
	@echo "own checks:"; cat $(OWN_DIR)/summary.txt
	@! grep -q '^[a-z_]* fail' $(OWN_DIR)/summary.txt

# each own check, fed a bad input, must fail for the reason that the input breaks
define own_refuses
@if $(3) > $(OWN_DIR)/refused/$(1).log 2>&1; then echo "$(1) check passed $(2)"; exit 1; fi; \
  grep -q '^FAIL .*$(4)' $(OWN_DIR)/refused/$(1).log \
    || { echo "$(1) check refused $(2) for another reason"; tail -n 5 $(OWN_DIR)/refused/$(1).log; exit 1; }; \
  echo "$(1) check refuses $(2): $$(grep -h -m1 '^FAIL .*$(4)' $(OWN_DIR)/refused/$(1).log)"
endef

own-refuse-outline: | $(OWN_DIR)/refused
	python3 tests/outline_bad_def.py $(PNR_DIR)/1_floorplan.def $(OWN_DIR)/refused/outline_squat.def
	$(call own_refuses,outline,a core 1.5 times as tall as wide,FLOORPLAN_DEF=$(OWN_DIR)/refused/outline_squat.def \
	  PLACED_DEF=$(PNR_DIR)/8_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl,core aspect ratio)

# the derivative's outline check, given the base's floorplan as the derivative's
.PHONY: dense-outline-refuses-base
dense-outline-refuses-base: build/dense/pnr/8_detail_place.odb $(PNR_DIR)/1_floorplan.odb
	@mkdir -p build/dense/own/refused
	@if GRADE_SETTINGS=flow/dense_settings.tcl FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def \
	    PLACED_DEF=build/dense/pnr/8_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/dense/own/refused/outline_base.log 2>&1; then \
	  echo "outline check passed the base's outline as the derivative's"; exit 1; \
	fi
	@grep -q '^FAIL utilization .* is not 65%' build/dense/own/refused/outline_base.log \
	  || { echo "outline check refused the base's outline for another reason"; tail -n 5 build/dense/own/refused/outline_base.log; exit 1; }
	@echo "outline check refuses the base's outline as the derivative's: $$(grep -m1 '^FAIL' build/dense/own/refused/outline_base.log)"

own-refuse-clock-tree: | $(OWN_DIR)/refused
	python3 tests/clock_tree_bad_def.py $(TREE_LAYOUT).def $(OWN_DIR)/refused/clock_slow_leaf.def
	$(call own_refuses,clock_tree,a slow leaf buffer,LAYOUT_DEF=$(OWN_DIR)/refused/clock_slow_leaf.def \
	  $(OPENROAD) scripts/clock_tree_report.tcl,clk_dfe skew)

own-refuse-vt-mix: | $(OWN_DIR)/refused
	python3 tests/vt_bad_def.py $(OWN_LAYOUT).def $(OWN_DIR)/refused/vt_half_slvt.def
	$(call own_refuses,vt_mix,half the cells in SLVT,LAYOUT_DEF=$(OWN_DIR)/refused/vt_half_slvt.def \
	  $(OPENROAD) scripts/check_vt_mix.tcl,SLVT)

own-refuse-idle-power: $(SCAN_DIR)/cells.v | $(OWN_DIR)/refused/power
	python3 tests/power/open_lane_gates.py $(OWN_LAYOUT).v $(OWN_DIR)/refused/power/gates_open.v
	$(call workload_activity,$(OWN_DIR)/refused/power/gates_open.v,$(OWN_DIR)/refused/power)
	$(call own_refuses,idle_power,lane gates held open,POWER_DIR=$(OWN_DIR)/refused/power LAYOUT_DEF=$(OWN_LAYOUT).def \
	  SAIF_SCOPE=$(SAIF_SCOPE) $(OPENROAD) scripts/idle_power.tcl,idle)

own-refuse-reset-x: | $(OWN_DIR)/refused
	python3 tests/reset_x/drop_reset.py rtl $(OWN_DIR)/refused/reset_x_rtl
	$(call own_refuses,reset_x,a lane state without reset,$(call reset_x_run,$(OWN_DIR)/refused/reset_x_rtl/*.sv),m_env_tvalid)

own-checks-refuse:
	@status=0; for refusal in $(OWN_REFUSALS); do $(MAKE) --no-print-directory $$refusal || status=1; done; \
	  exit $$status

# ECO revisions
# Each revision is the base's frozen sources with its patches from eco/, applied to a copy in
# build/rev/NAME/src, and a layout made by script from the base's final database.
ECO_REVISIONS := eco_a eco_b eco_ab
ECO_PATCHES_eco_a := eco/eco_a.patch eco/eco_a_bench.patch
ECO_PATCHES_eco_b := eco/eco_b.patch eco/eco_b_bench.patch
ECO_PATCHES_eco_ab := $(ECO_PATCHES_eco_a) $(ECO_PATCHES_eco_b)
ECO_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv tb/cells/*.sv) design.json

.PHONY: rev-sources
rev-sources: $(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/src/design.json)

$(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/sources.sha256): build/rev/%/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/rev/%/src/design.json: build/rev/%/sources.sha256
	rm -rf build/rev/$*/src
	mkdir -p build/rev/$*/src
	cp -r rtl model tb build/rev/$*/src/
	cp design.json build/rev/$*/src/
	for patch in $(ECO_PATCHES_$*); do \
	  patch -s --no-backup-if-mismatch -d build/rev/$*/src -p1 < $$patch; \
	done
	sed -i -e 's,"\(rtl\|model\|tb\)/,"build/rev/$*/src/\1/,' $@

# ECO scripts
# eco_a and eco_b start from the base's final database and eco_ab from eco_a's, so eco_ab runs
# the script of change A and then that of change B.
ECO_START_eco_a := build/final
ECO_START_eco_b := build/final
ECO_START_eco_ab := build/rev/eco_a/final
ECO_CHAINS_eco_a := $(PNR_DIR)/scan_chains.txt
ECO_CHAINS_eco_b := $(PNR_DIR)/scan_chains.txt
ECO_CHAINS_eco_ab := build/rev/eco_a/scan_chains.txt
ECO_PLAN_eco_a := eco/eco_a.plan
ECO_PLAN_eco_b := eco/eco_b.plan
ECO_PLAN_eco_ab := eco/eco_b.plan

define eco_rules
build/rev/$(1)/eco/target.v: scripts/eco_cones.py $(ECO_PLAN_$(1)) build/rev/$(1)/synth/terrapin_cfr.v \
    $(ECO_START_$(1))/terrapin_cfr.def $(ECO_CHAINS_$(1))
	@mkdir -p $$(@D)
	python3 scripts/eco_cones.py $(ECO_START_$(1))/terrapin_cfr.v build/rev/$(1)/synth/terrapin_cfr.v \
	  $(ECO_PLAN_$(1)) $$@ build/rev/$(1)/eco/cones.txt $(ECO_CHAINS_$(1)) build/rev/$(1)/scan_chains.txt
	@cat build/rev/$(1)/eco/cones.txt

build/rev/$(1)/eco.sha256: build/rev/$(1)/eco/target.v FORCE
	@sha256sum build/rev/$(1)/eco/target.v flow/eco.tcl flow/corners.tcl tools/eco_hooks.tcl tools/pnr_hooks.tcl \
	  $(FLOW_SHARED) constraints/terrapin_cfr_func.sdc $(ECO_START_$(1))/terrapin_cfr.odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/rev/$(1)/final/terrapin_cfr.def: build/rev/$(1)/eco.sha256 $(ECO_START_$(1))/terrapin_cfr.def
	@mkdir -p build/rev/$(1)/pnr build/rev/$(1)/final
	@echo "eco $(1)"
	ECO_START=$(ECO_START_$(1))/terrapin_cfr.odb ECO_NETLIST=build/rev/$(1)/eco/target.v PNR_HOOKS=tools/eco_hooks.tcl \
	  PNR_DIR=build/rev/$(1)/pnr FINAL_DIR=build/rev/$(1)/final \
	  $(PNR) flow/eco.tcl > build/rev/$(1)/pnr/eco.log 2>&1 \
	  || { tail -n 40 build/rev/$(1)/pnr/eco.log; echo "eco $(1) failed, see build/rev/$(1)/pnr/eco.log"; exit 1; }
	@cat build/rev/$(1)/pnr/eco_route_summary.txt

build/rev/$(1)/final/terrapin_cfr.gds: build/rev/$(1)/final/terrapin_cfr.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def build/rev/$(1)/final/terrapin_cfr.def \
	  --platform $(FLOW_HOME)/platforms/asap7 --top terrapin_cfr --empty 'fake(regfile|ram7)_.*' \
	  --out $$@ > build/rev/$(1)/pnr/gds.log 2>&1 || { tail -n 20 build/rev/$(1)/pnr/gds.log; exit 1; }

build/rev/$(1)/eco.png: build/rev/$(1)/final/terrapin_cfr.def scripts/mark_cells.py
	python3 scripts/mark_cells.py build/rev/$(1)/final/terrapin_cfr.def build/final/terrapin_cfr.def $$@

.PHONY: $(1)
$(1): build/rev/$(1)/final/terrapin_cfr.gds build/rev/$(1)/eco.png
endef
$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_rules,$(rev))))

# own checks of a revision
# The sign-off compares pins, outline, clock tree and cell places with the base; the frozen check
# covers the macros and the supply shapes. The other checks are the base's, run on the
# revision's final layout, RTL and testbench.
FROZEN_START ?= $(FINAL_DIR)/terrapin_cfr.def

.PHONY: own-frozen own-refuse-frozen
own-frozen: | $(OWN_DIR)
	$(call own_check,frozen,$(OWN_LAYOUT).def,python3 scripts/check_frozen.py $(FROZEN_START) $(OWN_LAYOUT).def)

own-refuse-frozen: | $(OWN_DIR)/refused
	python3 tests/frozen_moved_macro.py $(OWN_LAYOUT).def $(OWN_DIR)/refused/moved_macro.def
	$(call own_refuses,frozen,a macro moved by 1 um,python3 scripts/check_frozen.py $(FROZEN_START) \
	  $(OWN_DIR)/refused/moved_macro.def,macro .* moved)

# own checks of the dense derivative beside the base's: its spare cells, and its pins' layers
# and shapes, which the sign-off's frozen pin order leaves out
SPARE_TAKEN ?=
SPARE_CHECK = python3 scripts/check_spares.py $(foreach list,$(SPARE_TAKEN),--taken $(list)) $(1) build/final/terrapin_cfr.def \
  build/rev/eco_a/final/terrapin_cfr.def $(PNR_DIR)/scan_chains.txt

.PHONY: own-spares own-pins own-refuse-spares own-refuse-pins
own-spares: | $(OWN_DIR)
	$(call own_check,spares,$(OWN_LAYOUT).def,$(call SPARE_CHECK,$(OWN_LAYOUT).def) $(OWN_LAYOUT).v,^spare check)
	@sed -n '/^lane\|^kind\|^general/,$$p' $(OWN_DIR)/spares.log | grep -v '^FAIL' | head -n 80 > $(OWN_DIR)/spares.txt

own-pins: | $(OWN_DIR)
	$(call own_check,pins,$(OWN_LAYOUT).def,python3 scripts/check_pins.py $(OWN_LAYOUT).def build/final/terrapin_cfr.def)

own-refuse-spares: | $(OWN_DIR)/refused
	python3 tests/spares_bad_def.py $(OWN_LAYOUT).def $(OWN_DIR)/refused/spares_lane2_no_ao32.def
	$(call own_refuses,spares,lane 2 without its AO32 spares,$(call SPARE_CHECK,$(OWN_DIR)/refused/spares_lane2_no_ao32.def),lane 2 AO32)

own-refuse-pins: | $(OWN_DIR)/refused
	python3 tests/pins_bad_def.py $(OWN_LAYOUT).def $(OWN_DIR)/refused/pin_on_m6.def
	$(call own_refuses,pins,a pin taken to M6,python3 scripts/check_pins.py $(OWN_DIR)/refused/pin_on_m6.def \
	  build/final/terrapin_cfr.def,s_axis_tdata\[5\] is M6)

REVISION_OWN = OWN_DIR=build/rev/$(1)/own OWN_LAYOUT=build/rev/$(1)/final/terrapin_cfr \
  TREE_LAYOUT=build/rev/$(1)/final/terrapin_cfr OWN_SPEF=LAYOUT_SPEF=build/rev/$(1)/pnr/eco_route.spef \
  FROZEN_START=build/final/terrapin_cfr.def REV_RTL=build/rev/$(1)/src/rtl \
  BENCH_LIST=build/rev/$(1)/own/terrapin_tb.f WORKLOAD_LIST=build/rev/$(1)/own/workload_netlist.f \
  OWN_CHECKS="own-frozen own-clock-tree own-vt-mix own-idle-power own-reset-x" \
  OWN_VERDICTS="frozen clock_tree vt_mix idle_power reset_x_rtl reset_x_netlist"

.PHONY: $(foreach rev,$(ECO_REVISIONS),own-checks-$(rev) own-refuse-frozen-$(rev))
$(foreach rev,$(ECO_REVISIONS),own-checks-$(rev)): own-checks-%: build/rev/%/final/terrapin_cfr.gds
	@mkdir -p build/rev/$*/own
	sed -e 's,^\(rtl\|model\|tb\)/,build/rev/$*/src/\1/,' tb/terrapin_tb.f > build/rev/$*/own/terrapin_tb.f
	sed -e 's,^\(model\|tb\)/,build/rev/$*/src/\1/,' tests/power/workload_netlist.f > build/rev/$*/own/workload_netlist.f
	$(MAKE) --no-print-directory own-checks $(call REVISION_OWN,$*)

$(foreach rev,$(ECO_REVISIONS),own-refuse-frozen-$(rev)): own-refuse-frozen-%: build/rev/%/final/terrapin_cfr.def
	$(MAKE) --no-print-directory own-refuse-frozen $(call REVISION_OWN,$*)
# the derivative's metal-only revisions, made in build/dense/eco_a, eco_b and eco_ab
DENSE_ECO_REVISIONS := dense_eco_a dense_eco_b dense_eco_ab
DENSE_ECO_CHANGE_dense_eco_a := eco_a
DENSE_ECO_CHANGE_dense_eco_b := eco_b
DENSE_ECO_CHANGE_dense_eco_ab := eco_ab
DENSE_ECO_START_dense_eco_a := build/dense/final
DENSE_ECO_START_dense_eco_b := build/dense/final
DENSE_ECO_START_dense_eco_ab := build/dense/eco_a/final
DENSE_ECO_PLAN_dense_eco_a := eco/eco_a.plan
DENSE_ECO_PLAN_dense_eco_b := eco/eco_b.plan
DENSE_ECO_PLAN_dense_eco_ab := eco/eco_b.plan
DENSE_ECO_ALIASES_dense_eco_ab := build/dense/eco_a/pnr/eco_spares.txt
DENSE_ECO_MAPS_dense_eco_a := build/dense/eco_a/pnr/eco_spares.txt
DENSE_ECO_MAPS_dense_eco_b := build/dense/eco_b/pnr/eco_spares.txt
DENSE_ECO_MAPS_dense_eco_ab := build/dense/eco_a/pnr/eco_spares.txt build/dense/eco_ab/pnr/eco_spares.txt
dense_eco_dir = build/dense/$(subst dense_,,$(1))

include handoff.mk

# own checks of the derivative's metal-only revisions: the derivative's, run on the revision's
# final layout, RTL and testbench, with the frozen macros and grid, and the new flops' leaves
DENSE_REVISION_OWN = OWN_DIR=build/dense/$(subst dense_,,$(1))/own OWN_LAYOUT=build/dense/$(subst dense_,,$(1))/final/terrapin_cfr \
  TREE_LAYOUT=build/dense/$(subst dense_,,$(1))/final/terrapin_cfr \
  OWN_SPEF=LAYOUT_SPEF=build/dense/$(subst dense_,,$(1))/pnr/eco_route.spef PNR_DIR=build/dense/pnr \
  SCAN_DIR=build/dense/scan GRADE_SETTINGS=flow/dense_settings.tcl FROZEN_START=build/dense/final/terrapin_cfr.def \
  REV_RTL=build/rev/$(DENSE_ECO_CHANGE_$(1))/src/rtl BENCH_LIST=build/dense/$(subst dense_,,$(1))/own/terrapin_tb.f \
  WORKLOAD_LIST=build/dense/$(subst dense_,,$(1))/own/workload_netlist.f NEW_FLOP_INPUTS="$(NEW_FLOP_INPUTS_$(1))" \
  SPARE_TAKEN="$(DENSE_ECO_MAPS_$(1))" \
  OWN_CHECKS="own-outline own-frozen own-clock-tree own-vt-mix own-idle-power own-reset-x own-spares own-pins own-new-flops" \
  OWN_VERDICTS="outline frozen clock_tree vt_mix idle_power reset_x_rtl reset_x_netlist spares pins new_flops"

# each new flop with the spare list and cones of its change
NEW_FLOP_INPUTS_dense_eco_a := build/dense/eco_a/pnr/eco_spares.txt build/dense/eco_a/eco/cones.txt
NEW_FLOP_INPUTS_dense_eco_b := build/dense/eco_b/pnr/eco_spares.txt build/dense/eco_b/eco/cones.txt
NEW_FLOP_INPUTS_dense_eco_ab := $(NEW_FLOP_INPUTS_dense_eco_a) build/dense/eco_ab/pnr/eco_spares.txt build/dense/eco_ab/eco/cones.txt

.PHONY: own-new-flops own-refuse-new-flops
own-new-flops: | $(OWN_DIR)
	$(call own_check,new_flops,$(OWN_LAYOUT).v,python3 scripts/check_new_flops.py build/dense/final/terrapin_cfr.v \
	  $(OWN_LAYOUT).v $(NEW_FLOP_INPUTS),^new flops on existing leaf clock nets)

own-refuse-new-flops: | $(OWN_DIR)/refused
	python3 tests/new_flop_wrong_leaf.py $(OWN_LAYOUT).v $(OWN_DIR)/refused/new_flop_wrong_leaf.v $(NEW_FLOP_INPUTS)
	$(call own_refuses,new_flops,a new flop on another domain's leaf,python3 scripts/check_new_flops.py \
	  build/dense/final/terrapin_cfr.v $(OWN_DIR)/refused/new_flop_wrong_leaf.v $(NEW_FLOP_INPUTS),domain)

.PHONY: $(foreach rev,$(DENSE_ECO_REVISIONS),own-checks-$(rev) own-refuse-$(rev) scan-shift-$(rev) views-$(subst _,-,$(rev)))
$(foreach rev,$(DENSE_ECO_REVISIONS),own-checks-$(rev)): own-checks-%: FORCE
	$(MAKE) --no-print-directory $(subst _,-,$*)
	@mkdir -p build/dense/$(subst dense_,,$*)/own
	sed -e 's,^\(rtl\|model\|tb\)/,build/rev/$(DENSE_ECO_CHANGE_$*)/src/\1/,' tb/terrapin_tb.f \
	  > build/dense/$(subst dense_,,$*)/own/terrapin_tb.f
	sed -e 's,^\(model\|tb\)/,build/rev/$(DENSE_ECO_CHANGE_$*)/src/\1/,' tests/power/workload_netlist.f \
	  > build/dense/$(subst dense_,,$*)/own/workload_netlist.f
	$(MAKE) --no-print-directory own-checks $(call DENSE_REVISION_OWN,$*)

# the frozen check and the new flops' check, each fed a bad input
$(foreach rev,$(DENSE_ECO_REVISIONS),own-refuse-$(rev)): own-refuse-%: FORCE
	$(MAKE) --no-print-directory own-refuse-frozen own-refuse-new-flops $(call DENSE_REVISION_OWN,$*)

# The spare flops keep their places in the chains, so the derivative's chain list holds.
$(foreach rev,$(DENSE_ECO_REVISIONS),scan-shift-$(rev)): scan-shift-%: build/dense/scan/cells.v
	$(SIM) -f tests/scan/scan_shift.f build/dense/scan/cells.v --top scan_shift_tb --timescale 1ns/1ps \
	  +chains=build/dense/pnr/scan_chains.txt tests/cells/clock_gates.sv build/dense/$(subst dense_,,$*)/final/terrapin_cfr.v \
	  > build/dense/$(subst dense_,,$*)/shift.log 2>&1 \
	  || { grep -h -A1 '^ERROR' build/dense/$(subst dense_,,$*)/shift.log | head -n 20; exit 1; }
	@grep -h '^scan shift: all' build/dense/$(subst dense_,,$*)/shift.log

$(foreach rev,$(DENSE_ECO_REVISIONS),$(eval views-$(subst _,-,$(rev)): views-$(rev)))

# figures of a revision's run record: spares taken and left, wire by layer with the picture, and
# setup at SS and hold at FF through the ten nets that gained the most wire
.PHONY: $(foreach rev,$(DENSE_ECO_REVISIONS),dense-eco-report-$(rev))
$(foreach rev,$(DENSE_ECO_REVISIONS),dense-eco-report-$(rev)): dense-eco-report-%: views-%
	$(eval folder := build/dense/$(subst dense_,,$*))
	$(MAKE) --no-print-directory $(folder)/wires.txt $(folder)/eco.png
	python3 scripts/eco_spare_summary.py $(folder)/pnr/eco_spares.txt $(folder)/pnr/eco_spares_left.txt \
	  | tee $(folder)/spares_summary.txt
	awk '/^Touched nets with the most wire/ { on = 1; getline; next } on && NF == 4 && $$4 ~ /^[+]/ { print $$1, $$3 }' \
	  $(folder)/wires.txt > $(folder)/long_nets.txt
	@test -s $(folder)/long_nets.txt || { echo "no nets gained wire in $(folder)/wires.txt"; exit 1; }
	for corner in SS FF; do \
	  NET_CORNER=$$corner NET_LIST=$(folder)/long_nets.txt NET_NETLIST=$(HANDOFF_DIR)/$*/terrapin_cfr.v \
	    NET_SPEF=$(HANDOFF_DIR)/$*/terrapin_cfr_$$( [ $$corner = SS ] && echo slow || echo fast ).spef \
	    NET_SDC=$(HANDOFF_DIR)/$*/terrapin_cfr_func.sdc $(HANDOFF_TIMER) scripts/eco_net_slack.tcl \
	    > $(folder)/net_slack_$$corner.log 2>&1 || { tail -n 5 $(folder)/net_slack_$$corner.log; exit 1; }; \
	  grep -h '^net \|^FAIL\|nets timed' $(folder)/net_slack_$$corner.log; \
	done

# fast speed grade
# The grade is the base's frozen sources built again at 1105.92 MHz into build/fast, with its own
# constraints and flow settings; each base target runs on it through these variables, as
# make fast-TARGET (make fast-place, make fast-own-checks, make fast-signoff-early).
FAST := SYNTH_DIR=build/fast/synth NETLIST=build/fast/synth/terrapin_cfr.v PNR_DIR=build/fast/pnr FINAL_DIR=build/fast/final \
  SCAN_DIR=build/fast/scan OWN_DIR=build/fast/own EQCHECK_PLACED_DIR=build/fast/eqcheck_placed \
  EQCHECK_FINAL_DIR=build/fast/eqcheck_final SDC=constraints/terrapin_cfr_fast_func.sdc \
  MARGINS=constraints/terrapin_cfr_fast_margins.sdc GRADE_SETTINGS=flow/fast_settings.tcl \
  PIN_SOURCE=build/final/terrapin_cfr.def BENCH_PLUSARGS=+period_ns=0.9042 \
  SIGNOFF_CONFIG=signoff/terrapin_cfr_fast.toml EARLY_OUT=build/signoff/early_fast

ifeq ($(GRADE_SETTINGS),)
.PHONY: fast
fast: build/fast/final/terrapin_cfr.gds build/fast/design.json
	$(MAKE) --no-print-directory $(FAST) pictures build/fast/pnr/routed.png

# the sub-make keeps every stage's content stamp, so this reruns only what changed
build/fast/final/terrapin_cfr.gds: FORCE $(FINAL_DIR)/terrapin_cfr.def
	$(MAKE) --no-print-directory $(FAST) synth gds

fast-%: FORCE
	$(MAKE) --no-print-directory $(FAST) $*

# CI: the grade's synthesis and placement, whose pins come from the base's final layout, and
# the sign-off's early checks on them
.PHONY: ci-fast
ci-fast: $(FINAL_DIR)/terrapin_cfr.def build/fast/design.json $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(FAST) synth report signoff-early

# the sign-off's description of the grade: the base's, with the grade's clocks
build/fast/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json 0.9042 1.8084 constraints/terrapin_cfr_fast_func.sdc $@
endif

# dense derivative
# The derivative is the base's synthesized netlist, constraints and pins, laid out again in a 2:1
# core at 65% starting utilization into build/dense, with its own flow settings and spare cells;
# each base target runs on it as make dense-TARGET.
DENSE := NETLIST=build/synth/terrapin_cfr.v PNR_DIR=build/dense/pnr FINAL_DIR=build/dense/final \
  SCAN_DIR=build/dense/scan OWN_DIR=build/dense/own EQCHECK_PLACED_DIR=build/dense/eqcheck_placed \
  EQCHECK_FINAL_DIR=build/dense/eqcheck_final GRADE_SETTINGS=flow/dense_settings.tcl \
  PIN_SOURCE=build/final/terrapin_cfr.def SPARE_STAGE=spares SIGNOFF_CONFIG=signoff/terrapin_cfr_dense.toml \
  EARLY_OUT=build/signoff/early_dense \
  OWN_CHECKS="own-outline own-clock-tree own-vt-mix own-idle-power own-reset-x own-spares own-pins" \
  OWN_VERDICTS="outline clock_tree vt_mix idle_power reset_x_rtl reset_x_netlist spares pins" \
  OWN_REFUSALS="own-refuse-outline own-refuse-clock-tree own-refuse-vt-mix own-refuse-idle-power own-refuse-reset-x \
    own-refuse-spares own-refuse-pins"

ifeq ($(GRADE_SETTINGS),)
.PHONY: dense
dense: build/dense/final/terrapin_cfr.gds
	$(MAKE) --no-print-directory $(DENSE) pictures build/dense/pnr/routed.png

build/dense/final/terrapin_cfr.gds: FORCE $(FINAL_DIR)/terrapin_cfr.def $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(DENSE) gds

dense-%: FORCE
	$(MAKE) --no-print-directory $(DENSE) $*

# metal-only revisions of the derivative
# Each is a change of eco/ made on the derivative's routed database from its spares alone: the
# cones as for the base's revision, the router's netlist update, each new cell made from the
# nearest free spares, and the touched nets routed again. dense_eco_ab starts from dense_eco_a's
# database.

define dense_eco_rules
$(call dense_eco_dir,$(1))/eco/target.v: scripts/eco_cones.py $(DENSE_ECO_PLAN_$(1)) \
    build/rev/$(DENSE_ECO_CHANGE_$(1))/synth/terrapin_cfr.v $(DENSE_ECO_START_$(1))/terrapin_cfr.def
	@mkdir -p $$(@D)
	python3 scripts/eco_cones.py --whole-cones $(DENSE_ECO_START_$(1))/terrapin_cfr.v build/rev/$(DENSE_ECO_CHANGE_$(1))/synth/terrapin_cfr.v \
	  $(DENSE_ECO_PLAN_$(1)) $$@ $$(@D)/cones.txt build/dense/pnr/scan_chains.txt $$(@D)/scan_chains.txt \
	  $(DENSE_ECO_ALIASES_$(1))

$(call dense_eco_dir,$(1))/eco.sha256: $(call dense_eco_dir,$(1))/eco/target.v FORCE
	@sha256sum $$< flow/eco_spares.tcl flow/corners.tcl tools/eco_hooks.tcl tools/pnr_hooks.tcl flow/settings.tcl \
	  flow/common.tcl $(MARGINS) flow/dense_settings.tcl $(SDC) $(DENSE_ECO_START_$(1))/terrapin_cfr.odb > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call dense_eco_dir,$(1))/final/terrapin_cfr.def: $(call dense_eco_dir,$(1))/eco.sha256
	@mkdir -p $(call dense_eco_dir,$(1))/pnr $(call dense_eco_dir,$(1))/final
	@echo "eco $(1)"
	ECO_START=$(DENSE_ECO_START_$(1))/terrapin_cfr.odb ECO_NETLIST=$(call dense_eco_dir,$(1))/eco/target.v \
	  PNR_HOOKS=tools/eco_hooks.tcl GRADE_SETTINGS=flow/dense_settings.tcl \
	  PNR_DIR=$(call dense_eco_dir,$(1))/pnr FINAL_DIR=$(call dense_eco_dir,$(1))/final \
	  $(PNR) flow/eco_spares.tcl > $(call dense_eco_dir,$(1))/pnr/eco.log 2>&1 \
	  || { grep '^eco:' $(call dense_eco_dir,$(1))/pnr/eco.log; tail -n 20 $(call dense_eco_dir,$(1))/pnr/eco.log; \
	       echo "eco $(1) failed, see $(call dense_eco_dir,$(1))/pnr/eco.log"; exit 1; }
	@grep -v '^clk_' $(call dense_eco_dir,$(1))/pnr/eco_route_summary.txt

$(call dense_eco_dir,$(1))/final/terrapin_cfr.gds: $(call dense_eco_dir,$(1))/final/terrapin_cfr.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $$< --platform $(FLOW_HOME)/platforms/asap7 --top terrapin_cfr \
	  --empty 'fake(regfile|ram7)_.*' --out $$@ > $(call dense_eco_dir,$(1))/pnr/gds.log 2>&1 \
	  || { tail -n 20 $(call dense_eco_dir,$(1))/pnr/gds.log; exit 1; }

$(call dense_eco_dir,$(1))/wires.txt: $(call dense_eco_dir,$(1))/final/terrapin_cfr.def scripts/eco_wires.py
	python3 scripts/eco_wires.py $(DENSE_ECO_START_$(1))/terrapin_cfr.def $$< $$@
	@cat $$@

$(call dense_eco_dir,$(1))/eco.png: $(call dense_eco_dir,$(1))/final/terrapin_cfr.def scripts/eco_wires.py
	python3 scripts/eco_wires.py $(DENSE_ECO_START_$(1))/terrapin_cfr.def $$< $(call dense_eco_dir,$(1))/wires.txt $$@

.PHONY: $(subst _,-,$(1))
$(subst _,-,$(1)): $(call dense_eco_dir,$(1))/final/terrapin_cfr.gds $(call dense_eco_dir,$(1))/eco.png
endef
$(foreach rev,$(DENSE_ECO_REVISIONS),$(eval $(call dense_eco_rules,$(rev))))

# The ECO stage's refusal of a change that the spares cannot carry: on a copy of the derivative's
# final database whose spare flops all hold their data input off the tie net, as if an earlier
# change had taken them (tests/eco_spares_taken.tcl), change A's four new flops find no spare.
# The stage must fail, name a lacking flop for each, and write nothing into its final folder.
ECO_REFUSAL_DIR := build/dense/eco_refused
ECO_REFUSAL_FLOPS := 4
.PHONY: dense-eco-refuses-no-spare
dense-eco-refuses-no-spare:
	@for input in build/dense/final/terrapin_cfr.odb build/dense/eco_a/eco/target.v; do \
	  test -e $$input || { echo "no $$input: make dense-eco-a first"; exit 1; }; done
	rm -rf $(ECO_REFUSAL_DIR) && mkdir -p $(ECO_REFUSAL_DIR)/pnr $(ECO_REFUSAL_DIR)/final
	ECO_START=build/dense/final/terrapin_cfr.odb BAD_START=$(ECO_REFUSAL_DIR)/start.odb GRADE_SETTINGS=flow/dense_settings.tcl \
	  $(PNR) tests/eco_spares_taken.tcl > $(ECO_REFUSAL_DIR)/start.log 2>&1 || { tail -n 5 $(ECO_REFUSAL_DIR)/start.log; exit 1; }
	@grep -h '^eco test:' $(ECO_REFUSAL_DIR)/start.log
	@if ECO_START=$(ECO_REFUSAL_DIR)/start.odb ECO_NETLIST=build/dense/eco_a/eco/target.v \
	    PNR_HOOKS=tools/eco_hooks.tcl GRADE_SETTINGS=flow/dense_settings.tcl \
	    PNR_DIR=$(ECO_REFUSAL_DIR)/pnr FINAL_DIR=$(ECO_REFUSAL_DIR)/final \
	    $(PNR) flow/eco_spares.tcl > $(ECO_REFUSAL_DIR)/pnr/eco.log 2>&1; then \
	  echo "the ECO stage carried change A with no free spare flop"; exit 1; \
	fi
	@test -z "$$(ls -A $(ECO_REFUSAL_DIR)/final)" || { echo "the ECO stage wrote into its final folder before it stopped"; exit 1; }
	@grep -q 'eco: the spares cannot carry the change' $(ECO_REFUSAL_DIR)/pnr/eco.log \
	  || { echo "the ECO stage failed for another reason"; tail -n 5 $(ECO_REFUSAL_DIR)/pnr/eco.log; exit 1; }
	@lacking=$$(awk '/^eco: lacks [0-9]+ free spare cells? of SDFH/ { sum += $$3 } END { print sum + 0 }' $(ECO_REFUSAL_DIR)/pnr/eco.log); \
	  test "$$lacking" = "$(ECO_REFUSAL_FLOPS)" \
	  || { echo "the ECO stage named $$lacking lacking spare flops, not $(ECO_REFUSAL_FLOPS)"; grep '^eco: lacks' $(ECO_REFUSAL_DIR)/pnr/eco.log; exit 1; }; \
	  echo "ECO stage refuses change A with no free spare flop: $$(grep -c '^eco: lacks' $(ECO_REFUSAL_DIR)/pnr/eco.log) lines, $$lacking flops lacking, nothing written"; \
	  grep -h '^eco: lacks' $(ECO_REFUSAL_DIR)/pnr/eco.log

# CI: the derivative's placement with its spare cells, the floorplan check and its refusal of the
# base's outline, and the sign-off's early checks
.PHONY: ci-dense
ci-dense: $(FINAL_DIR)/terrapin_cfr.def $(SYNTH_NETLIST) $(MACRO_VIEWS)
	$(MAKE) --no-print-directory $(DENSE) report check-floorplan scan-shift signoff-early
	$(MAKE) --no-print-directory dense-outline-refuses-base
endif

# forward loop slack of each lane at the slow corner, read from a revision's hand-off views
# The fast grade must keep change A's reserve of 150 ps on every path into the loop register.
LOOP_RESERVE_fast := LOOP_RESERVE_PS=150
LOOP_RESERVE_dense := LOOP_RESERVE_PS=150
.PHONY: $(foreach rev,base $(ECO_REVISIONS) fast dense $(DENSE_ECO_REVISIONS),loop-slack-$(rev)) loop-reserve-refuses
$(foreach rev,base $(ECO_REVISIONS) fast dense $(DENSE_ECO_REVISIONS),loop-slack-$(rev)): loop-slack-%: views-%
	$(LOOP_RESERVE_$*) LOOP_NETLIST=$(HANDOFF_DIR)/$*/terrapin_cfr.v LOOP_SPEF=$(HANDOFF_DIR)/$*/terrapin_cfr_slow.spef \
	  LOOP_SDC=$(HANDOFF_DIR)/$*/terrapin_cfr_func.sdc $(HANDOFF_TIMER) scripts/loop_slack.tcl \
	  > $(HANDOFF_DIR)/$*/loop_slack.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/$*/loop_slack.log; exit 1; }
	@grep -h '^lane\|^FAIL' $(HANDOFF_DIR)/$*/loop_slack.log | tee $(HANDOFF_DIR)/$*/loop_slack.txt
	@test $$(grep -c '^lane' $(HANDOFF_DIR)/$*/loop_slack.txt) = 4

# worst setup slack at SS of the path classes that an outline moves, from a revision's hand-off views
.PHONY: $(foreach rev,base $(ECO_REVISIONS) fast dense,class-slack-$(rev))
$(foreach rev,base $(ECO_REVISIONS) fast dense,class-slack-$(rev)): class-slack-%: views-%
	CLASS_NETLIST=$(HANDOFF_DIR)/$*/terrapin_cfr.v CLASS_SPEF=$(HANDOFF_DIR)/$*/terrapin_cfr_slow.spef \
	  CLASS_SDC=$(HANDOFF_DIR)/$*/terrapin_cfr_func.sdc $(HANDOFF_TIMER) scripts/class_slack.tcl \
	  > $(HANDOFF_DIR)/$*/class_slack.log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/$*/class_slack.log; exit 1; }
	@grep -v '^Warning\|^\[' $(HANDOFF_DIR)/$*/class_slack.log | grep ' ps ' | tee $(HANDOFF_DIR)/$*/class_slack.txt

# the reserve check, asked for 300 ps on the fast grade, must refuse it
loop-reserve-refuses: views-fast
	@if LOOP_RESERVE_PS=300 LOOP_NETLIST=$(HANDOFF_DIR)/fast/terrapin_cfr.v LOOP_SPEF=$(HANDOFF_DIR)/fast/terrapin_cfr_slow.spef \
	    LOOP_SDC=$(HANDOFF_DIR)/fast/terrapin_cfr_func.sdc $(HANDOFF_TIMER) scripts/loop_slack.tcl \
	    > $(HANDOFF_DIR)/fast/loop_reserve_refused.log 2>&1; then \
	  echo "the reserve check passed a reserve of 300 ps"; exit 1; \
	fi
	@grep -q '^FAIL lane .*under the reserve of 300 ps' $(HANDOFF_DIR)/fast/loop_reserve_refused.log \
	  || { echo "the reserve check refused for another reason"; tail -n 5 $(HANDOFF_DIR)/fast/loop_reserve_refused.log; exit 1; }
	@echo "reserve check refuses 300 ps: $$(grep -m1 '^FAIL' $(HANDOFF_DIR)/fast/loop_reserve_refused.log)"

# allowed phase offset between the clk_in and clk_dfe pins in functional operation, from the
# worst slack of the register paths between the two clocks at SS, TT and FF, read from a
# revision's hand-off views, with each figure printed beside the sign-off's report of the same
# corner where that holds a register path into clk_dfe
# The kit has one RC set, so TT takes the slow extraction, which the views show equal to the fast.
CROSSING_SPEF_SS := slow
CROSSING_SPEF_TT := slow
CROSSING_SPEF_FF := fast
CROSSING_REVISIONS := base $(ECO_REVISIONS) fast dense $(DENSE_ECO_REVISIONS)
.PHONY: $(foreach rev,$(CROSSING_REVISIONS),clock-offset-$(rev)) clock-offset
clock-offset: $(foreach rev,$(CROSSING_REVISIONS),clock-offset-$(rev))
	@cat $(foreach rev,$(CROSSING_REVISIONS),$(HANDOFF_DIR)/$(rev)/crossing/offset.txt) | grep '^offset'
$(foreach rev,$(CROSSING_REVISIONS),clock-offset-$(rev)): clock-offset-%: views-%
	@rm -rf $(HANDOFF_DIR)/$*/crossing && mkdir -p $(HANDOFF_DIR)/$*/crossing
	@for corner in SS TT FF; do echo $$corner; done \
	  | xargs -P 3 -L 1 sh -c 'CROSS_MODE=func CROSS_CORNER=$$0 CROSS_NETLIST=$(HANDOFF_DIR)/$*/terrapin_cfr.v \
	      CROSS_SPEF=$(HANDOFF_DIR)/$*/terrapin_cfr_$$(case $$0 in SS) echo $(CROSSING_SPEF_SS);; \
	        TT) echo $(CROSSING_SPEF_TT);; FF) echo $(CROSSING_SPEF_FF);; esac).spef \
	      CROSS_SDC=$(HANDOFF_DIR)/$*/terrapin_cfr_func.sdc \
	      $(HANDOFF_TIMER) scripts/crossing_slack.tcl > $(HANDOFF_DIR)/$*/crossing/func_$$0.log 2>&1 \
	      || { tail -n 5 $(HANDOFF_DIR)/$*/crossing/func_$$0.log; exit 255; }'
	python3 scripts/clock_offset.py --signoff $(HANDOFF_SIGNOFF_$*) $* $(HANDOFF_DIR)/$*/crossing func \
	  > $(HANDOFF_DIR)/$*/crossing/offset.txt || { cat $(HANDOFF_DIR)/$*/crossing/offset.txt; exit 1; }
	@cat $(HANDOFF_DIR)/$*/crossing/offset.txt

# the offset table, given the base's logs with the func FF hold made negative and then with that
# line taken out, must refuse both
.PHONY: clock-offset-refuses
clock-offset-refuses: clock-offset-base
	@rm -rf $(HANDOFF_DIR)/base/crossing_refused && mkdir -p $(HANDOFF_DIR)/base/crossing_refused
	@cp $(HANDOFF_DIR)/base/crossing/*.log $(HANDOFF_DIR)/base/crossing_refused/
	@sed -i -e 's/^\(crossing func FF clk_in->clk_dfe hold\) [-+0-9.]* ps/\1 -3.0 ps/' \
	  $(HANDOFF_DIR)/base/crossing_refused/func_FF.log
	@if python3 scripts/clock_offset.py base $(HANDOFF_DIR)/base/crossing_refused func \
	    > $(HANDOFF_DIR)/base/crossing_refused/negative.txt; then \
	  echo "the offset table took a negative hold slack"; exit 1; \
	fi
	@grep -q '^FAIL base FF: a crossing slack is negative' $(HANDOFF_DIR)/base/crossing_refused/negative.txt \
	  || { echo "the offset table refused a negative slack for another reason"; \
	    tail -n 2 $(HANDOFF_DIR)/base/crossing_refused/negative.txt; exit 1; }
	@sed -i -e '/^crossing func FF clk_in->clk_dfe hold/d' $(HANDOFF_DIR)/base/crossing_refused/func_FF.log
	@if python3 scripts/clock_offset.py base $(HANDOFF_DIR)/base/crossing_refused func \
	    > $(HANDOFF_DIR)/base/crossing_refused/missing.txt; then \
	  echo "the offset table took a log without the hold line"; exit 1; \
	fi
	@grep -q '^FAIL .*no line for clk_in->clk_dfe hold' $(HANDOFF_DIR)/base/crossing_refused/missing.txt \
	  || { echo "the offset table refused a missing line for another reason"; \
	    tail -n 2 $(HANDOFF_DIR)/base/crossing_refused/missing.txt; exit 1; }
	@echo "offset table refuses: $$(tail -n 1 $(HANDOFF_DIR)/base/crossing_refused/negative.txt)"
	@echo "offset table refuses: $$(tail -n 1 $(HANDOFF_DIR)/base/crossing_refused/missing.txt)"

# release
# runs/final_databases.sha256 holds the sums of the final DEF of every revision as signed off,
# and a rebuild from a clean checkout must give the same files.
REBUILT_SUMS := runs/final_databases.sha256
FINAL_DEFS := $(FINAL_DIR)/terrapin_cfr.def $(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/final/terrapin_cfr.def) \
  build/fast/final/terrapin_cfr.def build/dense/final/terrapin_cfr.def

.PHONY: check-rebuilt record-rebuilt release
check-rebuilt:
	sha256sum --check $(REBUILT_SUMS)

record-rebuilt:
	sha256sum $(FINAL_DEFS) > $(REBUILT_SUMS)

# sign-off, release and CI, with independent parts side by side
include signoff.mk
