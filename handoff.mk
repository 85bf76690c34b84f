# hand-off views of each revision
HANDOFF_REVISIONS := base eco_a eco_b eco_ab
HANDOFF_DIR := build/views
HANDOFF_TIMER := sta -no_init -no_splash -threads 4 -exit
HANDOFF_EXTRACTOR := openroad -no_init -no_splash -threads 4 -exit
VIEW_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_FINAL_base := build/final
HANDOFF_ROUTE_SPEF_base := build/pnr/10_route.spef
HANDOFF_SIGNOFF_base := build/signoff/terrapin_cfr
$(foreach rev,$(filter-out base,$(HANDOFF_REVISIONS)),$(eval HANDOFF_FINAL_$(rev) := build/rev/$(rev)/final))
$(foreach rev,$(filter-out base,$(HANDOFF_REVISIONS)),$(eval HANDOFF_ROUTE_SPEF_$(rev) := build/rev/$(rev)/pnr/eco_route.spef))
$(foreach rev,$(filter-out base,$(HANDOFF_REVISIONS)),$(eval HANDOFF_SIGNOFF_$(rev) := build/signoff/terrapin_cfr_$(rev)))

# 2% of the clk_dfe period
HANDOFF_TOLERANCE_PS := 20.3
$(foreach rev,$(HANDOFF_REVISIONS),$(eval HANDOFF_TOLERANCE_PS_$(rev) := $(HANDOFF_TOLERANCE_PS)))

# The revisions of 1.0 take the base's constraints and settings; a speed grade names its own.
$(foreach rev,$(HANDOFF_REVISIONS),$(eval HANDOFF_SDC_STEM_$(rev) := constraints/terrapin_cfr_))
$(foreach rev,$(HANDOFF_REVISIONS),$(eval HANDOFF_GRADE_$(rev) :=))

# the fast speed grade, built into build/fast at 904.2 ps
HANDOFF_REVISIONS += fast
HANDOFF_FINAL_fast := build/fast/final
HANDOFF_ROUTE_SPEF_fast := build/fast/pnr/10_route.spef
HANDOFF_SIGNOFF_fast := build/signoff/terrapin_cfr_fast
HANDOFF_TOLERANCE_PS_fast := 18.1
HANDOFF_SDC_STEM_fast := constraints/terrapin_cfr_fast_
HANDOFF_GRADE_fast := SDC=constraints/terrapin_cfr_fast_func.sdc GRADE_SETTINGS=flow/fast_settings.tcl
HANDOFF_GRADE_FILES_fast := constraints/terrapin_cfr_fast_func.sdc constraints/terrapin_cfr_fast_margins.sdc \
  flow/fast_settings.tcl

# the dense derivative, built into build/dense with the base's constraints
HANDOFF_REVISIONS += dense
HANDOFF_FINAL_dense := build/dense/final
HANDOFF_ROUTE_SPEF_dense := build/dense/pnr/10_route.spef
HANDOFF_SIGNOFF_dense := build/signoff/terrapin_cfr_dense
HANDOFF_TOLERANCE_PS_dense := $(HANDOFF_TOLERANCE_PS)
HANDOFF_SDC_STEM_dense := constraints/terrapin_cfr_
HANDOFF_GRADE_dense := GRADE_SETTINGS=flow/dense_settings.tcl
HANDOFF_GRADE_FILES_dense := flow/dense_settings.tcl

# the derivative's metal-only revisions, in build/dense/eco_a, eco_b and eco_ab
DENSE_ECO_VIEWS := dense_eco_a dense_eco_b dense_eco_ab
HANDOFF_REVISIONS += $(DENSE_ECO_VIEWS)
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_FINAL_$(rev) := build/dense/$(subst dense_,,$(rev))/final))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_ROUTE_SPEF_$(rev) := build/dense/$(subst dense_,,$(rev))/pnr/eco_route.spef))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_SIGNOFF_$(rev) := build/signoff/terrapin_cfr_$(rev)))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_TOLERANCE_PS_$(rev) := $(HANDOFF_TOLERANCE_PS)))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_SDC_STEM_$(rev) := constraints/terrapin_cfr_))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_GRADE_$(rev) := GRADE_SETTINGS=flow/dense_settings.tcl))
$(foreach rev,$(DENSE_ECO_VIEWS),$(eval HANDOFF_GRADE_FILES_$(rev) := flow/dense_settings.tcl))

define handoff_rules
$(HANDOFF_DIR)/$(1)/logs $(HANDOFF_DIR)/$(1)/check:
	mkdir -p $$@

# The views follow the final layout of the revision, which its own content-stamped stages keep,
# and a change of the layout's content reruns them through this sum.
HANDOFF_INPUTS_$(1) := $(foreach file,odb def v gds,$(HANDOFF_FINAL_$(1))/terrapin_cfr.$(file)) $(HANDOFF_ROUTE_SPEF_$(1))
$(HANDOFF_DIR)/$(1)/inputs.sha256: FORCE $(HANDOFF_FINAL_$(1))/terrapin_cfr.gds | $(HANDOFF_DIR)/$(1)/logs
	@sha256sum $$(HANDOFF_INPUTS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/terrapin_cfr.odb $(HANDOFF_DIR)/$(1)/terrapin_cfr.v $(HANDOFF_DIR)/$(1)/terrapin_cfr.gds: \
    $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_DIR)/$(1)/inputs.sha256
	cp $(HANDOFF_FINAL_$(1))/$$* $$@

$(HANDOFF_DIR)/$(1)/terrapin_cfr_%.lib: flow/views.tcl flow/view_inputs.tcl flow/settings.tcl flow/common.tcl $(SDC) $(MARGINS) \
    $(HANDOFF_GRADE_FILES_$(1)) $(HANDOFF_DIR)/$(1)/inputs.sha256
	$(HANDOFF_GRADE_$(1)) VIEW_CORNER=$$* VIEW_DATABASE=$(HANDOFF_FINAL_$(1))/terrapin_cfr.odb VIEW_SPEF=$(HANDOFF_ROUTE_SPEF_$(1)) \
	  VIEWS_DIR=$(HANDOFF_DIR)/$(1) $(PNR) flow/views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/views_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/terrapin_cfr.lef: $(HANDOFF_DIR)/$(1)/terrapin_cfr_typical.lib

$(HANDOFF_DIR)/$(1)/terrapin_cfr_%.spef: flow/extract.tcl flow/settings.tcl $(HANDOFF_DIR)/$(1)/inputs.sha256
	VIEW_CORNER=$$* VIEW_DEF=$(HANDOFF_FINAL_$(1))/terrapin_cfr.def VIEW_SPEF_OUT=$$@ \
	  $(HANDOFF_EXTRACTOR) flow/extract.tcl > $(HANDOFF_DIR)/$(1)/logs/extract_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/extract_$$*.log; rm -f $$@; exit 1; }

# The written constraints must not call the sign-off's clock arrival procedures, which the top
# level lacks.
$(HANDOFF_DIR)/$(1)/terrapin_cfr_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_SDC_STEM_$(1))%.sdc \
    $(HANDOFF_DIR)/$(1)/inputs.sha256
	HANDOFF_DATABASE=$(HANDOFF_FINAL_$(1))/terrapin_cfr.odb HANDOFF_SPEF=$(HANDOFF_ROUTE_SPEF_$(1)) \
	  HANDOFF_MODE_SDC=$(HANDOFF_SDC_STEM_$(1))$$*.sdc HANDOFF_SDC=$$@ \
	  $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log; rm -f $$@; exit 1; }
	@if grep -n 'opt/signoff\|at_mean_arrival\|mean_clock_arrival\|^ *source ' $$@; then \
	  echo "$$@ still calls the sign-off's clock arrival procedures"; rm -f $$@; exit 1; \
	fi

.PHONY: views-$(1) handoff-check-$(1)
views-$(1): $(foreach file,odb v gds lef,$(HANDOFF_DIR)/$(1)/terrapin_cfr.$(file)) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/terrapin_cfr_$(corner).lib) \
    $(foreach corner,slow fast,$(HANDOFF_DIR)/$(1)/terrapin_cfr_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/terrapin_cfr_$(mode).sdc)
	python3 scripts/check_views.py $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/terrapin_cfr_$(corner).lib) \
	  | tee $(HANDOFF_DIR)/$(1)/check_views.txt
	@if diff -q <(grep -v '^\*DATE' $(HANDOFF_DIR)/$(1)/terrapin_cfr_slow.spef) \
	    <(grep -v '^\*DATE' $(HANDOFF_DIR)/$(1)/terrapin_cfr_fast.spef) > /dev/null; then \
	  echo "views $(1): the slow and fast SPEF are one extraction"; \
	else \
	  echo "views $(1): the slow and fast SPEF differ"; \
	fi
	@ls $(HANDOFF_DIR)/$(1)

$(HANDOFF_DIR)/$(1)/check/%_SS.tsv: scripts/check_handoff.tcl $(HANDOFF_DIR)/$(1)/terrapin_cfr.v \
    $(HANDOFF_DIR)/$(1)/terrapin_cfr_slow.spef $(HANDOFF_DIR)/$(1)/terrapin_cfr_%.sdc | $(HANDOFF_DIR)/$(1)/check
	CHECK_CORNER=SS HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/terrapin_cfr.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/terrapin_cfr_slow.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/terrapin_cfr_$$*.sdc CHECK_RESULT=$$@ \
	  $(HANDOFF_TIMER) scripts/check_handoff.tcl > $(HANDOFF_DIR)/$(1)/check/$$*_SS.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/$(1)/check/$$*_SS.log; rm -f $$@; exit 1; }

$(HANDOFF_DIR)/$(1)/check/%_FF.tsv: scripts/check_handoff.tcl $(HANDOFF_DIR)/$(1)/terrapin_cfr.v \
    $(HANDOFF_DIR)/$(1)/terrapin_cfr_fast.spef $(HANDOFF_DIR)/$(1)/terrapin_cfr_%.sdc | $(HANDOFF_DIR)/$(1)/check
	CHECK_CORNER=FF HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/terrapin_cfr.v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/terrapin_cfr_fast.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/terrapin_cfr_$$*.sdc CHECK_RESULT=$$@ \
	  $(HANDOFF_TIMER) scripts/check_handoff.tcl > $(HANDOFF_DIR)/$(1)/check/$$*_FF.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/$(1)/check/$$*_FF.log; rm -f $$@; exit 1; }

handoff-check-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(HANDOFF_DIR)/$(1)/check/$(mode)_$(corner).tsv))
	python3 scripts/compare_handoff.py --results $(HANDOFF_DIR)/$(1)/check --signoff $(HANDOFF_SIGNOFF_$(1)) \
	  --tolerance $(HANDOFF_TOLERANCE_PS_$(1)) --table $(HANDOFF_DIR)/$(1)/check/table.txt \
	  $(foreach mode,$(HANDOFF_MODES),$(mode)/SS $(mode)/FF)

# The timing models against the block's own timing: each port's worst setup and hold slack in a
# top around the model must be within the tolerance of the same figure timed flat on the hand-off
# netlist and SPEF, at SS and at FF (scripts/model_check.py).
$(HANDOFF_DIR)/$(1)/model_check/%/table.txt: scripts/model_check.py scripts/check_model.tcl \
    $(HANDOFF_DIR)/$(1)/terrapin_cfr.v $(HANDOFF_DIR)/$(1)/terrapin_cfr_slow.spef \
    $(HANDOFF_DIR)/$(1)/terrapin_cfr_fast.spef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/terrapin_cfr_$(corner).lib) \
    $(HANDOFF_SDC_STEM_$(1))func.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)
	python3 scripts/model_check.py prepare $(HANDOFF_DIR)/$(1)/terrapin_cfr.v \
	  $(HANDOFF_DIR)/$(1)/terrapin_cfr_$$(MODEL_VIEW_$$*).lib $(HANDOFF_SDC_STEM_$(1))func.sdc $$(@D)
	CHECK_CORNER=$$* MODEL_MODE=flat MODEL_CHECK_DIR=$$(@D) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/terrapin_cfr.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/terrapin_cfr_$$(MODEL_VIEW_$$*).spef CHECK_RESULT=$$(@D)/flat.tsv \
	  $(HANDOFF_TIMER) scripts/check_model.tcl > $$(@D)/flat.log 2>&1 || { tail -n 5 $$(@D)/flat.log; exit 1; }
	CHECK_CORNER=$$* MODEL_MODE=model MODEL_CHECK_DIR=$$(@D) MODEL_LIB=$(HANDOFF_DIR)/$(1)/terrapin_cfr_$$(MODEL_VIEW_$$*).lib \
	  CHECK_RESULT=$$(@D)/model.tsv $(HANDOFF_TIMER) scripts/check_model.tcl > $$(@D)/model.log 2>&1 \
	  || { tail -n 5 $$(@D)/model.log; exit 1; }
	python3 scripts/model_check.py compare $$(@D)/flat.tsv $$(@D)/model.tsv $(HANDOFF_TOLERANCE_PS_$(1)) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@

.PHONY: model-check-$(1)
model-check-$(1): $(foreach corner,SS FF,$(HANDOFF_DIR)/$(1)/model_check/$(corner)/table.txt)
	@for corner in SS FF; do echo "model check $(1) $$$$corner:"; cat $(HANDOFF_DIR)/$(1)/model_check/$$$$corner/table.txt; done
endef
MODEL_VIEW_SS := slow
MODEL_VIEW_FF := fast
$(foreach rev,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(rev))))

# The model check, given the typical model as the slow one, must refuse it.
.PHONY: model-check-refuses
model-check-refuses: views-base
	@rm -rf $(HANDOFF_REFUSED)/model && mkdir -p $(HANDOFF_REFUSED)/model
	python3 scripts/model_check.py prepare $(HANDOFF_DIR)/base/terrapin_cfr.v $(HANDOFF_DIR)/base/terrapin_cfr_typical.lib \
	  constraints/terrapin_cfr_func.sdc $(HANDOFF_REFUSED)/model
	CHECK_CORNER=SS MODEL_MODE=flat MODEL_CHECK_DIR=$(HANDOFF_REFUSED)/model HANDOFF_NETLIST=$(HANDOFF_DIR)/base/terrapin_cfr.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/base/terrapin_cfr_slow.spef CHECK_RESULT=$(HANDOFF_REFUSED)/model/flat.tsv \
	  $(HANDOFF_TIMER) scripts/check_model.tcl > $(HANDOFF_REFUSED)/model/flat.log 2>&1
	CHECK_CORNER=SS MODEL_MODE=model MODEL_CHECK_DIR=$(HANDOFF_REFUSED)/model MODEL_LIB=$(HANDOFF_DIR)/base/terrapin_cfr_typical.lib \
	  CHECK_RESULT=$(HANDOFF_REFUSED)/model/model.tsv $(HANDOFF_TIMER) scripts/check_model.tcl > $(HANDOFF_REFUSED)/model/model.log 2>&1
	@if python3 scripts/model_check.py compare $(HANDOFF_REFUSED)/model/flat.tsv $(HANDOFF_REFUSED)/model/model.tsv \
	    $(HANDOFF_TOLERANCE_PS) > $(HANDOFF_REFUSED)/model/table.txt; then \
	  echo "the model check passed the typical model at SS"; exit 1; fi
	@grep -q '^FAIL .* port figures beyond' $(HANDOFF_REFUSED)/model/table.txt \
	  || { echo "the model check refused the typical model for another reason"; cat $(HANDOFF_REFUSED)/model/table.txt; exit 1; }
	@echo "model check refuses the typical model at SS: $$(tail -n 1 $(HANDOFF_REFUSED)/model/table.txt)"

.PHONY: views handoff-check-refuses
views: $(foreach rev,$(HANDOFF_REVISIONS),views-$(rev))
	@$(MAKE) --no-print-directory layout-report

# The check is fed a missing constraints file, a revision without sign-off figures and
# constraints with one port delay moved by 500 ps, and must refuse each for that reason.
HANDOFF_REFUSED := $(HANDOFF_DIR)/refused

define handoff_refuses
@if $(3) > $(HANDOFF_REFUSED)/$(1).log 2>&1; then echo "hand-off check passed $(2)"; exit 1; fi; \
  grep -q '^FAIL .*$(4)' $(HANDOFF_REFUSED)/$(1).log \
    || { echo "hand-off check refused $(2) for another reason"; tail -n 5 $(HANDOFF_REFUSED)/$(1).log; exit 1; }; \
  echo "hand-off check refuses $(2): $$(grep -h -m1 '^FAIL .*$(4)' $(HANDOFF_REFUSED)/$(1).log)"
endef

HANDOFF_BASE_SS = CHECK_CORNER=SS HANDOFF_NETLIST=$(HANDOFF_DIR)/base/terrapin_cfr.v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/base/terrapin_cfr_slow.spef

handoff-check-refuses: views-base
	@mkdir -p $(HANDOFF_REFUSED)/moved
	$(call handoff_refuses,absent,missing constraints,$(HANDOFF_BASE_SS) HANDOFF_SDC=$(HANDOFF_REFUSED)/absent.sdc \
	  CHECK_RESULT=$(HANDOFF_REFUSED)/absent.tsv $(HANDOFF_TIMER) scripts/check_handoff.tcl,missing input)
	$(call handoff_refuses,unsigned,a revision without sign-off,python3 scripts/compare_handoff.py \
	  --results $(HANDOFF_REFUSED)/moved --signoff $(HANDOFF_REFUSED)/unsigned --tolerance $(HANDOFF_TOLERANCE_PS) func/SS,sign-off)
	sed '/-max .*get_ports {m_iq_tdata\[0\]}/s/^set_output_delay 405\.000000 /set_output_delay 905.000000 /' \
	  $(HANDOFF_DIR)/base/terrapin_cfr_func.sdc > $(HANDOFF_REFUSED)/moved/func.sdc
	@test "$$(diff $(HANDOFF_DIR)/base/terrapin_cfr_func.sdc $(HANDOFF_REFUSED)/moved/func.sdc | grep -c '^>')" = 1 \
	  || { echo "the moved port delay was not written"; exit 1; }
	$(HANDOFF_BASE_SS) HANDOFF_SDC=$(HANDOFF_REFUSED)/moved/func.sdc CHECK_RESULT=$(HANDOFF_REFUSED)/moved/func_SS.tsv \
	  $(HANDOFF_TIMER) scripts/check_handoff.tcl > $(HANDOFF_REFUSED)/moved/func_SS.log 2>&1
	$(call handoff_refuses,moved,a port delay moved by 500 ps,python3 scripts/compare_handoff.py \
	  --results $(HANDOFF_REFUSED)/moved --signoff $(HANDOFF_SIGNOFF_base) --tolerance $(HANDOFF_TOLERANCE_PS) func/SS,func SS setup)

# The timing model checks, on a small block: models written one corner a session without the
# driving cells pass; a model session that keeps the driving cells, one that leaves the clocks
# ideal, a model written with an ideal clock and a fast model that carries the slow corner's delays
# must each be refused for that reason.
VIEWS_TINY := $(HANDOFF_DIR)/tiny
.PHONY: views-refuses
views-refuses:
	@rm -rf $(VIEWS_TINY) && mkdir -p $(VIEWS_TINY)/good $(VIEWS_TINY)/driven $(VIEWS_TINY)/slow_as_fast
	@for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_TINY)/good $(PNR) tests/views/write_view.tcl \
	    > $(VIEWS_TINY)/good/$$corner.log 2>&1 || { tail -n 5 $(VIEWS_TINY)/good/$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py $(foreach corner,SS TT FF,$(VIEWS_TINY)/good/tiny_$(corner).lib)
	@if KEEP_DRIVING_CELLS=1 VIEW_CORNER=FF VIEWS_DIR=$(VIEWS_TINY)/driven $(PNR) tests/views/write_view.tcl \
	    > $(VIEWS_TINY)/driven/FF.log 2>&1; then echo "a model session kept its driving cells"; exit 1; fi
	@grep -q '^FAIL timing model: input driven: clk ' $(VIEWS_TINY)/driven/FF.log \
	  || { echo "the driven model was refused for another reason"; tail -n 5 $(VIEWS_TINY)/driven/FF.log; exit 1; }
	@echo "timing model refuses driving cells: $$(grep -m1 '^FAIL.* clk ' $(VIEWS_TINY)/driven/FF.log)"
	@mkdir -p $(VIEWS_TINY)/ideal
	@if IDEAL_CLOCKS=1 WRITE_REFUSED=$(VIEWS_TINY)/ideal/tiny_FF.lib VIEW_CORNER=FF VIEWS_DIR=$(VIEWS_TINY)/ideal \
	    $(PNR) tests/views/write_view.tcl \
	    > $(VIEWS_TINY)/ideal/FF.log 2>&1; then echo "a model session left its clocks ideal"; exit 1; fi
	@grep -q '^FAIL timing model: ideal clocks: clk' $(VIEWS_TINY)/ideal/FF.log \
	  || { echo "the ideal-clock model was refused for another reason"; tail -n 5 $(VIEWS_TINY)/ideal/FF.log; exit 1; }
	@echo "timing model refuses ideal clocks: $$(grep -m1 '^FAIL' $(VIEWS_TINY)/ideal/FF.log)"
	@if python3 scripts/check_views.py $(VIEWS_TINY)/good/tiny_SS.lib $(VIEWS_TINY)/good/tiny_TT.lib \
	    $(VIEWS_TINY)/ideal/tiny_FF.lib > $(VIEWS_TINY)/ideal/check.log 2>&1; then \
	  echo "the model check passed a model with an ideal clock"; exit 1; fi
	@grep -q '^FAIL .*a model with an ideal clock' $(VIEWS_TINY)/ideal/check.log \
	  || { echo "the model check refused the ideal-clock model for another reason"; cat $(VIEWS_TINY)/ideal/check.log; exit 1; }
	@echo "timing model check refuses an ideal clock: $$(grep -m1 '^FAIL' $(VIEWS_TINY)/ideal/check.log)"
	@cp $(VIEWS_TINY)/good/tiny_SS.lib $(VIEWS_TINY)/slow_as_fast/tiny_FF.lib
	@if python3 scripts/check_views.py $(VIEWS_TINY)/good/tiny_SS.lib $(VIEWS_TINY)/good/tiny_TT.lib \
	    $(VIEWS_TINY)/slow_as_fast/tiny_FF.lib > $(VIEWS_TINY)/slow_as_fast/check.log 2>&1; then \
	  echo "the model check passed a fast model with the slow delays"; exit 1; fi
	@grep -q '^FAIL .*not ordered' $(VIEWS_TINY)/slow_as_fast/check.log \
	  || { echo "the model check refused the slow model for another reason"; cat $(VIEWS_TINY)/slow_as_fast/check.log; exit 1; }
	@echo "timing model check refuses slow delays in the fast model: $$(grep -m1 '^FAIL' $(VIEWS_TINY)/slow_as_fast/check.log)"
