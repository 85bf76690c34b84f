GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PNR ?= $(LAYPNR) -no_init -no_splash -threads 4 -exit
export PNR_HOOKS := tools/pnr_hooks.tcl
SIM ?= $(POPPY) sim

WINDOW ?= 18
NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/terrapin_cfr.v
FINAL_DIR ?= build/final
FINAL_NETLIST = $(FINAL_DIR)/terrapin_cfr.v

.PHONY: synth equivalence FORCE

# the build parameter is kept in a file, so a new value alone reruns synthesis
$(SYNTH_DIR)/window: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo $(WINDOW) | cmp -s - $@ || echo $(WINDOW) > $@

$(SYNTH_NETLIST): tools/synth.tcl $(SDC) $(MARGINS) $(wildcard rtl/*.sv) $(SYNTH_DIR)/window
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC) SYNTH_MARGINS=$(MARGINS) WINDOW=$(WINDOW) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/cell_summary.txt

synth: $(SYNTH_NETLIST)

# eqcheck refuses linked paths and inputs in its working folder, so it runs in the real
# synthesis folder on copies one folder below
equivalence: $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/eqcheck/terrapin_cfr.v
	sed 's|@nldm@|$(NLDM)|' tools/eqcheck.yaml > $(SYNTH_DIR)/eqcheck/job.yaml
	cd $$(realpath $(SYNTH_DIR)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
	  || { grep -h 'Verdict' eqcheck/eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(SYNTH_DIR)/eqcheck/eqcheck.out

# trial synthesis of the forward loop, base and with the ECO A patch (run R02)
ECO_TRIAL_DIR := build/eco_trial
ECO_TRIAL_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,--lib $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

.PHONY: eco-a-trial
eco-a-trial:
	rm -rf $(ECO_TRIAL_DIR)/base $(ECO_TRIAL_DIR)/eco_a
	mkdir -p $(ECO_TRIAL_DIR)/base $(ECO_TRIAL_DIR)/eco_a
	cp rtl/fall_pass.sv $(ECO_TRIAL_DIR)/base/
	cp rtl/fall_pass.sv $(ECO_TRIAL_DIR)/eco_a/
	patch -s -d $(ECO_TRIAL_DIR)/eco_a -p2 < eco/eco_a.patch
	printf 'create_clock -name clk -period 1017.2 [get_ports clk]\nset_clock_uncertainty 30 [get_clocks clk]\n' > $(ECO_TRIAL_DIR)/clock.sdc
	for variant in base eco_a; do \
	  $(GATESYN) --top fall_pass $(ECO_TRIAL_LIBS) --threads 4 --same-polarity --sdc $(ECO_TRIAL_DIR)/clock.sdc \
	    -o $(ECO_TRIAL_DIR)/$$variant/fall_pass.v $(ECO_TRIAL_DIR)/$$variant/fall_pass.sv > $(ECO_TRIAL_DIR)/$$variant/synth.log 2>&1; \
	  printf '%-6s ' $$variant; grep -h 'FLOW-040' $(ECO_TRIAL_DIR)/$$variant/synth.log; \
	done

# scan shift through every chain of the placed netlist, and its refusal of a broken chain
SCAN_SHIFT = $(SIM) -f tests/scan/scan_shift.f $(SCAN_DIR)/cells.v --top scan_shift_tb --timescale 1ns/1ps \
  +chains=$(PNR_DIR)/scan_chains.txt

.PHONY: scan-shift scan-shift-refuses
scan-shift: $(PNR_DIR)/8_detail_place.v $(PNR_DIR)/scan_chains.txt $(SCAN_DIR)/cells.v
	$(SCAN_SHIFT) $(PNR_DIR)/8_detail_place.v > $(SCAN_DIR)/shift.log 2>&1 \
	  || { grep -h -A1 '^ERROR' $(SCAN_DIR)/shift.log | head -n 20; exit 1; }
	@grep -h '^scan shift: all' $(SCAN_DIR)/shift.log

# the same shift through the final netlist, whose clock gates the tree builder has resized
.PHONY: scan-shift-final
scan-shift-final: $(FINAL_NETLIST) $(PNR_DIR)/scan_chains.txt $(SCAN_DIR)/cells.v
	$(SCAN_SHIFT) tests/cells/clock_gates.sv $(FINAL_NETLIST) > $(SCAN_DIR)/shift_final.log 2>&1 \
	  || { grep -h -A1 '^ERROR' $(SCAN_DIR)/shift_final.log | head -n 20; exit 1; }
	@grep -h '^scan shift: all' $(SCAN_DIR)/shift_final.log

scan-shift-refuses: $(PNR_DIR)/8_detail_place.v $(PNR_DIR)/scan_chains.txt $(SCAN_DIR)/cells.v
	python3 tests/scan/break_chain.py $(PNR_DIR)/8_detail_place.v $(PNR_DIR)/scan_chains.txt 3 $(SCAN_DIR)/broken_chain.v
	@if $(SCAN_SHIFT) $(SCAN_DIR)/broken_chain.v > $(SCAN_DIR)/broken_chain.log 2>&1; then \
	  echo "shift test passed a broken chain"; exit 1; \
	fi
	@grep -q 'FAIL chain 3:' $(SCAN_DIR)/broken_chain.log \
	  || { echo "shift test refused the broken chain for another reason"; tail $(SCAN_DIR)/broken_chain.log; exit 1; }
	@echo "shift test refuses a broken chain: $$(grep -m1 -o 'FAIL chain 3:.*' $(SCAN_DIR)/broken_chain.log)"

# a layout's netlist against the RTL, in functional mode: scan_en held at 0 and the scan outputs,
# which the RTL ties low, taken off both sides
PLACED_NETLIST = $(PNR_DIR)/8_detail_place.v
EQCHECK_PLACED_DIR ?= build/eqcheck_placed
EQCHECK_FINAL_DIR ?= build/eqcheck_final
REFERENCE_LIBS = --lib $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28,--lib $(NLDM)/$(macro).lib)

# The third and fourth arguments name another RTL folder and its synthesis, for a revision.
define layout_equivalence
rm -rf $(2) && mkdir -p $(2)/eqcheck
$(GATESYN) ref --top terrapin_cfr --remove-port scan_out -o $(2)/eqcheck/reference.v $(REFERENCE_LIBS) \
  --findings $(2)/reference_findings.txt $$(ls $(or $(3),rtl)/*.sv | sort) > $(2)/reference.log 2>&1 \
  || { tail -n 20 $(2)/reference.log; exit 1; }
python3 scripts/drop_output_port.py scan_out $(1) $(2)/eqcheck/terrapin_cfr.v
cp -r $(or $(4),$(SYNTH_DIR))/eqcheck/hints $(2)/eqcheck/hints
sed 's|@nldm@|$(NLDM)|' tools/eqcheck.yaml > $(2)/eqcheck/job.yaml
cd $$(realpath $(2)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
  || { grep -h 'Verdict' eqcheck/eqcheck.out; tail -n 5 eqcheck/eqcheck.out; exit 1; }
grep -h 'Verdict' $(2)/eqcheck/eqcheck.out
endef

.PHONY: equivalence-placed equivalence-final
equivalence-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call layout_equivalence,$(PLACED_NETLIST),$(EQCHECK_PLACED_DIR))

equivalence-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(call layout_equivalence,$(FINAL_NETLIST),$(EQCHECK_FINAL_DIR))

# four-state reset run of the design given as sources or a netlist with its cells
reset_x_run = $(SIM) --threads 4 --build-threads 4 $(1) rtl/models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  tests/reset_x/reset_x_tb.sv --top reset_x_tb

# activity of the testbench workload on a netlist, in the full-load and all-muted windows
# A revision passes the lists of its patched copy in BENCH_LIST and WORKLOAD_LIST.
BENCH_LIST ?= tb/terrapin_tb.f
WORKLOAD_LIST ?= tests/power/workload_netlist.f
# a speed grade passes its clock period here
BENCH_PLUSARGS ?=
WINDOW_RUN = $(SIM) --threads 4 --build-threads 4 -f $(WORKLOAD_LIST) $(NETLIST_CELLS) \
  --top workload_window +test=workload $(BENCH_PLUSARGS) --activity-scope workload_window.bench.dut

# The window times come from the workload on the RTL, and the simulator takes a window's start in
# picoseconds. Each netlist run stops at the end of its window and must print the same start.
define workload_activity
$(SIM) --threads 4 --build-threads 4 -f $(BENCH_LIST) --top terrapin_tb +test=workload $(BENCH_PLUSARGS) > $(2)/rtl.log 2>&1 \
  || { tail -n 20 $(2)/rtl.log; exit 1; }
@for window in full idle; do \
  start=$$(awk -v name=$${window}_start_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(2)/rtl.log); \
  end=$$(awk -v name=$${window}_end_ns '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(2)/rtl.log); \
  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "the workload printed no $$window window"; exit 1; fi; \
  echo "$$window window from $$start to $$end ns on $(1)"; \
  rm -f $(2)/$$window.saif; \
  $(WINDOW_RUN) $(1) +window_end_ns=$$end --activity $(2)/$$window.saif \
    --activity-from $$(awk -v ns=$$start 'BEGIN { printf "%.0f", ns * 1000 }') > $(2)/$$window.log 2>&1 \
    || { grep -h -A1 '^ERROR' $(2)/$$window.log | head -n 20; tail -n 5 $(2)/$$window.log; exit 1; }; \
  if grep -q '^ERROR' $(2)/$$window.log; then grep -h -A1 '^ERROR' $(2)/$$window.log | head -n 20; exit 1; fi; \
  grep -qx "FIGURE $${window}_start_ns $$start" $(2)/$$window.log \
    || { echo "the $$window window of the netlist run does not start at $$start ns"; exit 1; }; \
  test -s $(2)/$$window.saif || { echo "no activity was written for the $$window window"; exit 1; }; \
done
endef

# revisions
# The base synthesis runs again to record how it built each operator, and must repeat its
# netlist exactly. Each revision's patched copy of rtl/ is then built the same way.
ECO_CHOICES := build/rev/base/choices.txt

$(ECO_CHOICES): tools/synth.tcl tools/synth_eco.tcl $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_DIR=rtl CHOICES_OUT=$@.new WINDOW=$(WINDOW) $(GATESYN) tools/synth_eco.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@cmp -s $(@D)/terrapin_cfr.v $(SYNTH_NETLIST) \
	  || { echo "the base synthesis did not repeat its netlist"; exit 1; }
	mv $@.new $@

build/rev/%/synth/terrapin_cfr.v: build/rev/%/src/design.json $(ECO_CHOICES) tools/synth.tcl tools/synth_eco.tcl \
    constraints/terrapin_cfr_func.sdc constraints/terrapin_cfr_margins.sdc
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) RTL_DIR=build/rev/$*/src/rtl CHOICES_IN=$(ECO_CHOICES) WINDOW=$(WINDOW) \
	  $(GATESYN) tools/synth_eco.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-063' $(@D)/synth.log

# A revision is proved in two steps: its synthesized netlist against its patched RTL, with the
# hints of that synthesis, and its final netlist against that synthesized netlist. The final
# netlist mixes the base's gates with the copied cones, and a direct proof against the RTL
# ended without an answer after 11 minutes.
define netlist_equivalence
rm -rf $(3) && mkdir -p $(3)/eqcheck
python3 scripts/drop_output_port.py scan_out $(1) $(3)/eqcheck/golden.v
python3 scripts/drop_output_port.py scan_out $(2) $(3)/eqcheck/terrapin_cfr.v
cp $(4) $(3)/eqcheck/golden.v.boxes
sed -e 's|@nldm@|$(NLDM)|' -e 's|eqcheck/reference.v|eqcheck/golden.v|g' -e '/^hints:/d' tools/eqcheck.yaml > $(3)/eqcheck/job.yaml
cd $$(realpath $(3)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
  || { grep -h 'Verdict' eqcheck/eqcheck.out; tail -n 5 eqcheck/eqcheck.out; exit 1; }
grep -h 'Verdict' $(3)/eqcheck/eqcheck.out
endef

# spare_netlist_equivalence: golden, candidate, spare map, output folder, boxes file
# The proof runs on the copy that scripts/proof_netlist.py writes, where each spare flop carries
# the name of the new flop it took, because the golden pairs registers by name.
# --take-out-unused takes the unused spare flops out of the copy and ties the scan inputs they fed
# to 0. Left in, they have no partner, and the checker then gave no answer on a spare wired to a
# wrong net (exit 2); taken out, it finds the difference at a port (exit 1). An empty value leaves
# them in for the checker.
SPARE_PROOF_OPTIONS ?= --take-out-unused
# These job-file comments state the reason for each constraint. They must never contain an
# apostrophe, because the recipe passes them to the shell in single quotes.
SPARE_PROOF_SCAN = constants: {scan_en: 0}   \# scan held off: every scan flop takes D, so SI and the chains go unseen
SPARE_PROOF_UNUSED = \# unused spare flops: proof_netlist.py found each with D on the tie net of its group, SE on the tree \
of scan_en (buffers and inverters, even count) and QN on SI pins alone, so scan off hides them; with --take-out-unused \
they are taken out of the copy and the SI pins they fed tied to 0 (proof_netlist.log)
SPARE_PROOF_USED = \# spare flops that took new flops: renamed to them from the spare map, so that they pair by name
SPARE_PROOF_GATES = \# clock gates: each named as the golden names the gate of the same registers, since the synthesis \
of a revision numbers its gates in another order than that of the derivative
define spare_netlist_equivalence
rm -rf $(4) && mkdir -p $(4)/eqcheck
sed -e 's|@nldm@|$(NLDM)|' -e 's|eqcheck/reference.v|eqcheck/golden.v|g' -e '/^hints:/d' \
  -e 's|^constants: {scan_en: 0}$$|$(SPARE_PROOF_SCAN)|' -e 's|^budget_wall_s: .*|budget_wall_s: 1800|' \
  tools/eqcheck.yaml > $(4)/eqcheck/job.yaml
grep -q '^constants: {scan_en: 0} .*scan held off' $(4)/eqcheck/job.yaml || { echo "tools/eqcheck.yaml no longer holds scan_en at 0 alone"; exit 1; }
printf '%s\n' '$(SPARE_PROOF_UNUSED)' '$(SPARE_PROOF_USED)' '$(SPARE_PROOF_GATES)' >> $(4)/eqcheck/job.yaml
python3 scripts/proof_netlist.py $(SPARE_PROOF_OPTIONS) --golden $(1) $(2) $(3) $(4)/eqcheck/job.yaml $(4)/proof_netlist.v > $(4)/proof_netlist.log 2>&1 \
  || { grep -h '^FAIL\|^proof netlist' $(4)/proof_netlist.log | head -n 20; exit 1; }
cat $(4)/proof_netlist.log
python3 scripts/drop_output_port.py scan_out $(1) $(4)/eqcheck/golden.v
python3 scripts/drop_output_port.py scan_out $(4)/proof_netlist.v $(4)/eqcheck/terrapin_cfr.v
cp $(5) $(4)/eqcheck/golden.v.boxes
cd $$(realpath $(4)) && $(EQCHECK) --config eqcheck/job.yaml > eqcheck/eqcheck.out 2>&1 \
  || { grep -h 'Verdict' eqcheck/eqcheck.out; tail -n 5 eqcheck/eqcheck.out; exit 1; }
grep -h 'Verdict' $(4)/eqcheck/eqcheck.out
endef

# two refusals of the proof on dense_eco_a
SPARE_REFUSAL := build/dense/eco_a
# The inputs are tested, not made prerequisites, to avoid a proof starting a synthesis or a layout.
SPARE_REFUSAL_INPUTS := build/rev/eco_a/synth/terrapin_cfr.v $(SPARE_REFUSAL)/final/terrapin_cfr.v $(SPARE_REFUSAL)/pnr/eco_spares.txt \
  build/rev/eco_a/eqcheck/synth/eqcheck/reference.v.boxes
spare_refusal_proof = $(call spare_netlist_equivalence,build/rev/eco_a/synth/terrapin_cfr.v,$(1),$(SPARE_REFUSAL)/pnr/eco_spares.txt,$(2),build/rev/eco_a/eqcheck/synth/eqcheck/reference.v.boxes)

.PHONY: equivalence-spares-refuses-net-dense_eco_a equivalence-spares-refuses-flop-dense_eco_a

# Each bad input is proved in a make of its own, because a failing line of the proof ends
# the recipe.
.PHONY: spare-proof-of-bad-input
spare-proof-of-bad-input:
	$(call spare_refusal_proof,$(SPARE_BAD_NETLIST),$(SPARE_BAD_DIR))

equivalence-spares-refuses-net-dense_eco_a:
	@for input in $(SPARE_REFUSAL_INPUTS); do test -e $$input || { echo "no $$input: make dense-eco-a first"; exit 1; }; done
	@mkdir -p $(SPARE_REFUSAL)/eqcheck_spares/bad
	python3 tests/eqcheck/spare_wrong_net.py $(SPARE_REFUSAL)/final/terrapin_cfr.v $(SPARE_REFUSAL)/pnr/eco_spares.txt \
	  $(SPARE_REFUSAL)/eqcheck_spares/bad/wrong_net.v | tee $(SPARE_REFUSAL)/eqcheck_spares/bad/wrong_net.txt
	@if $(MAKE) --no-print-directory spare-proof-of-bad-input SPARE_BAD_NETLIST=$(SPARE_REFUSAL)/eqcheck_spares/bad/wrong_net.v \
	    SPARE_BAD_DIR=$(SPARE_REFUSAL)/eqcheck_spares/wrong_net > $(SPARE_REFUSAL)/eqcheck_spares/bad/wrong_net.log 2>&1; then \
	  echo "spare proof passed a spare on a wrong net"; exit 1; \
	fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(SPARE_REFUSAL)/eqcheck_spares/wrong_net/eqcheck/eqcheck.out \
	  || { echo "spare proof refused the wrong net for another reason"; tail -n 5 $(SPARE_REFUSAL)/eqcheck_spares/bad/wrong_net.log; exit 1; }
	@echo "spare proof refuses a spare on a wrong net: $$(grep -m1 -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(SPARE_REFUSAL)/eqcheck_spares/wrong_net/eqcheck/eqcheck.out)," \
	  "$$(grep -m1 -o 'difference for PO: [^ ]*' $(SPARE_REFUSAL)/eqcheck_spares/wrong_net/eqcheck/eqcheck.out)"

equivalence-spares-refuses-flop-dense_eco_a:
	@for input in $(SPARE_REFUSAL_INPUTS); do test -e $$input || { echo "no $$input: make dense-eco-a first"; exit 1; }; done
	@mkdir -p $(SPARE_REFUSAL)/eqcheck_spares/bad
	python3 tests/eqcheck/spare_flop_seen.py $(SPARE_REFUSAL)/final/terrapin_cfr.v $(SPARE_REFUSAL)/pnr/eco_spares.txt \
	  $(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.v | tee $(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.txt
	@if $(MAKE) --no-print-directory spare-proof-of-bad-input SPARE_BAD_NETLIST=$(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.v \
	    SPARE_BAD_DIR=$(SPARE_REFUSAL)/eqcheck_spares/flop_seen > $(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.log 2>&1; then \
	  echo "spare proof passed an unused spare flop that a functional pin reads"; exit 1; \
	fi
	@flop=$$(cut -d: -f1 $(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.txt); \
	  test ! -e $(SPARE_REFUSAL)/eqcheck_spares/flop_seen/eqcheck/eqcheck.out \
	  && grep -q "^FAIL $$flop: unused spare flop's QN .* not a scan input" $(SPARE_REFUSAL)/eqcheck_spares/flop_seen/proof_netlist.log \
	  || { echo "spare proof refused the seen flop for another reason"; tail -n 5 $(SPARE_REFUSAL)/eqcheck_spares/bad/flop_seen.log; exit 1; }; \
	  echo "spare proof refuses an unused spare flop that a functional pin reads: $$(grep -m1 "^FAIL $$flop:" $(SPARE_REFUSAL)/eqcheck_spares/flop_seen/proof_netlist.log)"

.PHONY: equivalence-eco_a equivalence-eco_b equivalence-eco_ab
equivalence-eco_a equivalence-eco_b equivalence-eco_ab: equivalence-eco_%: build/rev/eco_%/final/terrapin_cfr.def
	$(call layout_equivalence,build/rev/eco_$*/synth/terrapin_cfr.v,build/rev/eco_$*/eqcheck/synth,build/rev/eco_$*/src/rtl,build/rev/eco_$*/synth)
	$(call netlist_equivalence,build/rev/eco_$*/synth/terrapin_cfr.v,build/rev/eco_$*/final/terrapin_cfr.v,build/rev/eco_$*/eqcheck/final,build/rev/eco_$*/eqcheck/synth/eqcheck/reference.v.boxes)

# The derivative's metal-only revisions take the same first step, and their second runs on the
# proof's copy of the final netlist, with the spares of every change that the revision holds.
.PHONY: equivalence-dense_eco_a equivalence-dense_eco_b equivalence-dense_eco_ab
equivalence-dense_eco_a equivalence-dense_eco_b equivalence-dense_eco_ab: equivalence-dense_eco_%: build/dense/eco_%/final/terrapin_cfr.def
	$(call layout_equivalence,build/rev/eco_$*/synth/terrapin_cfr.v,build/rev/eco_$*/eqcheck/synth,build/rev/eco_$*/src/rtl,build/rev/eco_$*/synth)
	cat $(DENSE_ECO_MAPS_dense_eco_$*) > build/dense/eco_$*/proof_map.txt
	$(call spare_netlist_equivalence,build/rev/eco_$*/synth/terrapin_cfr.v,build/dense/eco_$*/final/terrapin_cfr.v,build/dense/eco_$*/proof_map.txt,build/dense/eco_$*/eqcheck,build/rev/eco_$*/eqcheck/synth/eqcheck/reference.v.boxes)

.PHONY: scan-shift-eco_a scan-shift-eco_b scan-shift-eco_ab
scan-shift-eco_a scan-shift-eco_b scan-shift-eco_ab: scan-shift-eco_%: build/rev/eco_%/final/terrapin_cfr.def $(SCAN_DIR)/cells.v
	$(SIM) -f tests/scan/scan_shift.f $(SCAN_DIR)/cells.v --top scan_shift_tb --timescale 1ns/1ps \
	  +chains=build/rev/eco_$*/scan_chains.txt tests/cells/clock_gates.sv build/rev/eco_$*/final/terrapin_cfr.v \
	  > build/rev/eco_$*/shift.log 2>&1 || { grep -h -A1 '^ERROR' build/rev/eco_$*/shift.log | head -n 20; exit 1; }
	@grep -h '^scan shift: all' build/rev/eco_$*/shift.log
