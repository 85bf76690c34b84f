# The Makefile is .NOTPARALLEL, which GNU make applies to every target of the make that reads it,
# with or without -j. Parts that may run side by side are therefore started by a second make that
# reads this file alone (make -f signoff.mk), and each part is a serial make of the Makefile.

ifeq ($(notdir $(firstword $(MAKEFILE_LIST))),signoff.mk)
# fan-out, read alone
SHELL := /bin/bash
.PHONY: fanout $(addprefix fanout-,$(FANOUT_PARTS))
fanout: $(addprefix fanout-,$(FANOUT_PARTS))

# The exit status is ignored so that one failing part does not stop the others. The part's verdict
# file carries the failure to the summary.
$(addprefix fanout-,$(FANOUT_PARTS)): fanout-%:
	@+$(MAKE) -f Makefile --no-print-directory $(FANOUT_TARGET)-$* || true

# order from FANOUT_EDGES, as NAME:BEFORE pairs
$(foreach edge,$(FANOUT_EDGES),$(eval fanout-$(word 1,$(subst :, ,$(edge))): fanout-$(word 2,$(subst :, ,$(edge)))))

else
# included by the Makefile

# configurations and their sign-off files
DENSE_ECO_REVISIONS ?= dense_eco_a dense_eco_b dense_eco_ab
SIGNOFF_CONFIGS := base $(ECO_REVISIONS) fast dense $(DENSE_ECO_REVISIONS)
SIGNOFF_TOML_base := $(SIGNOFF_CONFIG)
$(foreach config,$(filter-out base,$(SIGNOFF_CONFIGS)),$(eval SIGNOFF_TOML_$(config) := signoff/terrapin_cfr_$(config).toml))
# the command's default output folders, which the hand-off checks expect
$(foreach config,$(SIGNOFF_CONFIGS),$(eval SIGNOFF_OUT_$(config) := build/signoff/$(basename $(notdir $(SIGNOFF_TOML_$(config))))))
SIGNOFF_RECORDS := build/signoff/parts

# One sign-off of ASAP7 needs 36 GB at 90,000 cells (the machine notes), which scales to about 23 GB
# for our 57,000 cells. Two parts fit in the 47 GB of the machine and a third does not. The sign-off
# command's own memory gate counts only its own runs and will not prevent this. Revise the limit
# from the measured peaks in build/signoff/parts/NAME.time.
SIGNOFF_MAX_PARALLEL ?= 2

# steps of each part, all run even after a failure:
#   layout    the layout, or nothing when it was built before the fan-out
#   run       signoff run TOML --out build/signoff/NAME
#   grade:T   target T with the variables in SIGNOFF_VARS_NAME
#   T         target T
SIGNOFF_STEPS_base := layout views-base run own-checks scan-shift-final handoff-check-base model-check-base \
  model-check-refuses
$(foreach rev,$(ECO_REVISIONS),$(eval SIGNOFF_STEPS_$(rev) := layout views-$(rev) run own-checks-$(rev) \
  own-refuse-frozen-$(rev) scan-shift-$(rev) equivalence-$(rev) handoff-check-$(rev) model-check-$(rev) loop-slack-$(rev)))
SIGNOFF_STEPS_fast := layout views-fast run grade:own-checks grade:scan-shift-final grade:equivalence \
  grade:equivalence-final handoff-check-fast model-check-fast loop-slack-fast loop-reserve-refuses
SIGNOFF_STEPS_dense := layout views-dense run grade:own-checks grade:own-checks-refuse grade:scan-shift-final \
  grade:equivalence-final dense-outline-refuses-base handoff-check-dense model-check-dense loop-slack-dense
# derivative revisions
$(foreach rev,$(DENSE_ECO_REVISIONS),$(eval SIGNOFF_STEPS_$(rev) := layout views-$(subst _,-,$(rev)) run \
  own-checks-$(rev) own-refuse-$(rev) scan-shift-$(rev) equivalence-$(rev) handoff-check-$(rev) model-check-$(rev) \
  loop-slack-$(rev)))
SIGNOFF_STEPS_dense_eco_a += equivalence-spares-refuses-net-dense_eco_a equivalence-spares-refuses-flop-dense_eco_a \
  dense-eco-refuses-no-spare
SIGNOFF_VARS_fast = $(FAST)
SIGNOFF_VARS_dense = $(DENSE)

# layout targets
SIGNOFF_LAYOUT_base := layout
$(foreach rev,$(ECO_REVISIONS),$(eval SIGNOFF_LAYOUT_$(rev) := build/rev/$(rev)/final/terrapin_cfr.gds))
SIGNOFF_LAYOUT_fast := build/fast/final/terrapin_cfr.gds
SIGNOFF_LAYOUT_dense := build/dense/final/terrapin_cfr.gds
$(foreach rev,$(DENSE_ECO_REVISIONS),$(eval SIGNOFF_LAYOUT_$(rev) := $(subst _,-,$(rev))))

# part order, as NAME:BEFORE
# A derivative revision's proof reads build/rev/eco_X/eqcheck/synth, which equivalence-eco_X
# rewrites, so it waits for that part. Drop the edge once that proof is built before the fan-out.
SIGNOFF_EDGES := dense_eco_a:eco_a dense_eco_b:eco_b dense_eco_ab:eco_ab

# Inputs that several parts read are built once before the fan-out. This includes every layout
# that another configuration starts from, so no part waits for another's layout.
SIGNOFF_SHARED_LAYOUTS := layout build/rev/eco_a/final/terrapin_cfr.gds build/dense/final/terrapin_cfr.gds dense-eco-a
SIGNOFF_LAID_BEFORE := base eco_a dense dense_eco_a
SIGNOFF_SHARED := synth $(MACRO_VIEWS) rev-sources $(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/synth/terrapin_cfr.v) \
  $(SCAN_DIR)/cells.v build/fast/design.json $(SIGNOFF_SHARED_LAYOUTS)
# Every make of a part takes these as built (-o). Otherwise parts side by side would examine, and
# rewrite, the same content stamps.
SIGNOFF_TAKEN := $(SYNTH_NETLIST) $(MACRO_VIEWS) $(ECO_CHOICES) $(SCAN_DIR)/cells.v build/dense/scan/cells.v \
  $(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/src/design.json build/rev/$(rev)/synth/terrapin_cfr.v) \
  $(foreach dir,build/pnr build/dense/pnr,$(foreach file,1_floorplan.odb 5_power.odb 6_global_place.odb scan_chains.txt \
    8_detail_place.odb 8_detail_place.v 9_cts.odb 10_route.odb,$(dir)/$(file))) $(PNR_DIR)/routed.png \
  $(foreach dir,$(FINAL_DIR) build/dense/final build/rev/eco_a/final build/dense/eco_a/final,$(dir)/terrapin_cfr.def \
    $(dir)/terrapin_cfr.v $(dir)/terrapin_cfr.gds) build/fast/design.json
SIGNOFF_OLD := $(addprefix -o ,$(SIGNOFF_TAKEN))

# derivative final DEFs, checked against the recorded sums
FINAL_DEFS += $(foreach rev,eco_a eco_b eco_ab,build/dense/$(rev)/final/terrapin_cfr.def)

# Recursive recipe lines run even under make -n, so every write tests this flag.
SIGNOFF_DRY := $(findstring n,$(firstword -$(MAKEFLAGS)))
# parts at once: min(N, SIGNOFF_MAX_PARALLEL) for -jN, the limit for a bare -j, and 1 without -j
SIGNOFF_JOBS = $(strip $(if $(filter -j%,$(MAKEFLAGS)),$(if $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),\
  $(shell n=$(patsubst -j%,%,$(lastword $(filter -j%,$(MAKEFLAGS)))); echo $$(( n < $(SIGNOFF_MAX_PARALLEL) ? n : $(SIGNOFF_MAX_PARALLEL) ))),\
  $(SIGNOFF_MAX_PARALLEL)),1))

SIGNOFF_PARTS := $(addprefix signoff-config-,$(SIGNOFF_CONFIGS))
RELEASE_PARTS := $(addprefix release-config-,$(SIGNOFF_CONFIGS))
.PHONY: signoff release signoff-shared signoff-plan $(SIGNOFF_PARTS) $(RELEASE_PARTS) \
  $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-steps-,$(SIGNOFF_CONFIGS))

# fan_out: target prefix, record prefix, edges, and - to go on after a failed part
# The warning "-jN forced in submake" is expected. The fan-out keeps its own limit whatever -j the
# caller gave.
define fan_out
@echo "$(1): $(words $(SIGNOFF_CONFIGS)) configurations, $(SIGNOFF_JOBS) at once (limit $(SIGNOFF_MAX_PARALLEL))"
@mkdir -p $(SIGNOFF_RECORDS)
$(if $(SIGNOFF_DRY),,@rm -f $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_RECORDS)/$(2)$(config).verdict $(SIGNOFF_RECORDS)/$(2)$(config).time))
+@start=$$(date +%s); \
  $(MAKE) -f signoff.mk --no-print-directory -j$(SIGNOFF_JOBS) fanout FANOUT_TARGET=$(1)-config \
    FANOUT_PARTS="$(SIGNOFF_CONFIGS)" FANOUT_EDGES="$(3)"; \
  $(if $(SIGNOFF_DRY),true,echo "$$(( $$(date +%s) - start ))" > $(SIGNOFF_RECORDS)/$(1).seconds)
$(if $(SIGNOFF_DRY),,@$(4)python3 scripts/signoff_summary.py $(1) $(SIGNOFF_RECORDS) $(SIGNOFF_JOBS) $(foreach config,$(SIGNOFF_CONFIGS),$(2)$(config)))
endef

# full sign-off of every configuration
signoff: signoff-shared
	$(call fan_out,signoff,,$(SIGNOFF_EDGES))

signoff-shared: $(SIGNOFF_SHARED)
	$(MAKE) --no-print-directory $(DENSE) build/dense/scan/cells.v

# one part, timed and measured
$(SIGNOFF_PARTS): signoff-config-%:
	@echo "=== configuration $* started"
	@$(if $(SIGNOFF_DRY),,rm -f $(SIGNOFF_RECORDS)/$*.verdict; mkdir -p $(SIGNOFF_RECORDS); python3 scripts/measure.py $(SIGNOFF_RECORDS)/$*.time --) \
	  $(MAKE) --no-print-directory signoff-steps-$* $(if $(SIGNOFF_DRY),,> $(SIGNOFF_RECORDS)/$*.log 2>&1) || true
	@$(if $(SIGNOFF_DRY),,cat $(SIGNOFF_RECORDS)/$*.verdict 2>/dev/null || echo "$* fail: stopped before its verdict" \
	  | tee $(SIGNOFF_RECORDS)/$*.verdict)

$(addprefix signoff-steps-,$(SIGNOFF_CONFIGS)): signoff-steps-%:
	@failed=; \
	  for step in $(SIGNOFF_STEPS_$*); do \
	    echo "--- $*: $$step"; \
	    case $$step in \
	      layout) $(if $(filter $*,$(SIGNOFF_LAID_BEFORE)),echo "laid out before the fan-out"; true,\
	        $(MAKE) --no-print-directory $(SIGNOFF_OLD) $(SIGNOFF_LAYOUT_$*)) ;; \
	      run) $(MAKE) --no-print-directory signoff-run-$* ;; \
	      grade:*) eval '$(MAKE) --no-print-directory $(SIGNOFF_OLD) $(SIGNOFF_VARS_$*)' "$${step#grade:}" ;; \
	      *) $(MAKE) --no-print-directory $(SIGNOFF_OLD) $$step ;; \
	    esac || failed="$$failed $$step"; \
	  done; \
	  if [ -n "$$failed" ]; then verdict="$* fail:$$failed"; else verdict="$* pass"; fi; \
	  $(if $(SIGNOFF_DRY),echo "$$verdict",echo "$$verdict" > $(SIGNOFF_RECORDS)/$*.verdict); \
	  [ -z "$$failed" ]

# sign-off command
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run $(SIGNOFF_TOML_$*) --out $(SIGNOFF_OUT_$*)

# release bars and DEF sums, after make signoff
# The parts read only what make signoff built, so none waits for another.
release:
	$(call fan_out,release,release_,,-)
	@status=0; \
	  grep -h '^release_[a-z_]* fail' $(SIGNOFF_RECORDS)/release_*.verdict > /dev/null && status=1; \
	  for def in $(FINAL_DEFS); do \
	    awk -v def=$$def '$$2 == def { found = 1 } END { exit !found }' $(REBUILT_SUMS) \
	      || { echo "$(REBUILT_SUMS) has no sum of $$def"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory check-rebuilt || status=1; \
	  exit $$status

$(RELEASE_PARTS): release-config-%:
	@echo "=== release bars of $* started"
	@$(if $(SIGNOFF_DRY),,rm -f $(SIGNOFF_RECORDS)/release_$*.verdict; mkdir -p $(SIGNOFF_RECORDS); \
	  python3 scripts/measure.py $(SIGNOFF_RECORDS)/release_$*.time --) \
	  $(MAKE) --no-print-directory release-run-$* $(if $(SIGNOFF_DRY),,> $(SIGNOFF_RECORDS)/release_$*.log 2>&1) \
	  && verdict=pass || verdict=fail; \
	  $(if $(SIGNOFF_DRY),true,echo "release_$* $$verdict" | tee $(SIGNOFF_RECORDS)/release_$*.verdict)

.PHONY: $(addprefix release-run-,$(SIGNOFF_CONFIGS))
$(addprefix release-run-,$(SIGNOFF_CONFIGS)): release-run-%:
	signoff run $(SIGNOFF_TOML_$*) --release --out build/signoff/release_$(basename $(notdir $(SIGNOFF_TOML_$*)))

# print the plan, run nothing
signoff-plan:
	@echo "shared, built first, one after another: $(SIGNOFF_SHARED)"
	@echo "  and: $(MAKE) $(DENSE) build/dense/scan/cells.v"
	@echo "parts at once: $(SIGNOFF_JOBS) (make -j N: min(N, $(SIGNOFF_MAX_PARALLEL)))"
	@$(foreach config,$(SIGNOFF_CONFIGS),echo "part $(config): after [$(patsubst $(config):%,%,$(filter $(config):%,$(SIGNOFF_EDGES)))]: $(SIGNOFF_STEPS_$(config))";)
	@echo "each make of a part takes as built: $(SIGNOFF_TAKEN)"

# CI plan, read by scripts/ci_steps.sh through make ci-plan
# CI_AFTER_STEP lists what must pass before STEP starts, and CI_OLD_STEP the files that STEP's make
# takes as built (-o). Two makes side by side must never examine the same content stamps
# (build/pnr/*.sha256 above all), because each would rewrite them.
# Five is enough because the steps are narrow (4 threads a tool, a few GB each) and the longest
# chain (synth, ci-flow, the routed base, ci-fast) is four deep.
CI_JOBS ?= 5
CI_REV_SOURCES := $(foreach rev,$(ECO_REVISIONS),build/rev/$(rev)/src/design.json)

# preparations, not counted as steps
.PHONY: ci-shared ci-base-final ci-plan
ci-shared: $(MACRO_VIEWS) rev-sources
ci-base-final: $(FINAL_DIR)/terrapin_cfr.def
CI_AFTER_ci-shared :=
CI_OLD_ci-shared :=
CI_AFTER_ci-base-final := ci-flow
CI_OLD_ci-base-final := $(SYNTH_NETLIST)

CI_AFTER_views-refuses :=
CI_OLD_views-refuses :=
CI_AFTER_synth :=
CI_OLD_synth :=
CI_AFTER_signoff-function := ci-shared
CI_OLD_signoff-function := $(MACRO_VIEWS)
$(foreach rev,$(ECO_REVISIONS),$(eval CI_AFTER_signoff-function-$(rev) := ci-shared))
$(foreach rev,$(ECO_REVISIONS),$(eval CI_OLD_signoff-function-$(rev) := $(MACRO_VIEWS) $(CI_REV_SOURCES)))
CI_AFTER_ci-flow := synth
CI_OLD_ci-flow := $(SYNTH_NETLIST)
CI_AFTER_equivalence-all := ci-flow
CI_OLD_equivalence-all := $(SYNTH_NETLIST) $(PNR_DIR)/8_detail_place.v
CI_AFTER_signoff-early := ci-flow ci-shared
CI_OLD_signoff-early := $(PNR_DIR)/8_detail_place.odb $(MACRO_VIEWS)
CI_AFTER_ci-fast := ci-base-final ci-shared
CI_OLD_ci-fast := $(FINAL_DIR)/terrapin_cfr.def $(MACRO_VIEWS)
# ci-dense reads build/synth/terrapin_cfr.v, which nothing rewrites after synth. It also examines
# the base's floorplan stamp, which no other step examines once the routed base is built.
CI_AFTER_ci-dense := ci-base-final ci-shared
CI_OLD_ci-dense := $(FINAL_DIR)/terrapin_cfr.def $(SYNTH_NETLIST) $(MACRO_VIEWS)
CI_PLAN := ci-shared ci-base-final views-refuses synth signoff-function $(foreach rev,$(ECO_REVISIONS),signoff-function-$(rev)) ci-flow \
  equivalence-all signoff-early ci-fast ci-dense

ci-plan:
	@echo 'CI_JOBS|$(CI_JOBS)|'
	@$(foreach step,$(CI_PLAN),echo '$(step)|$(CI_AFTER_$(step))|$(CI_OLD_$(step))';)
endif
