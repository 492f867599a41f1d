DESIGN := daisy_dmas
N_LANES ?= 6
RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

BUILD := build/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
CASES := $(BUILD)/cases

# The own checks write beside the base layout unless make signoff points them
# at the ECO's build folder.
CHECK_BUILD ?= $(BUILD)
CHECK_LOGS := $(CHECK_BUILD)/logs
CHECK_REPORTS := $(CHECK_BUILD)/reports

YOSYS := yosys -c
OPENROAD := openroad -no_init -threads 4 -exit

export DESIGN N_LANES

.DELETE_ON_ERROR:
.PHONY: placed-picture all synth scan floorplan pdn global_place clone detail_place timing stage-balance test ci-flow flow-cases clean-flow FORCE

all: timing

# STAGE STAMPS
# A stamp holds the hash of its stage's inputs and the stamp before it, and is
# rewritten only when that hash changes. Stages depend on stamps, not on dates,
# so a fresh checkout over a warm build folder rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage runs with its log in the logs folder of its build folder, $(BUILD)
# unless a third argument names another, and its time in that folder's
# times.txt. It fails when OpenSTA could not read the whole of a SPEF, since
# the nets that it dropped would be timed without their wires.
SPEF_MISREAD := WARNING STA-[0-9]+\] .*\.spef line
define run
	@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
	@start=$$(date +%s); log=$(or $(3),$(BUILD))/logs/$(1).log; \
	if $(2) > $$log 2>&1 && ! grep -q -E "$(SPEF_MISREAD)" $$log; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(or $(3),$(BUILD))/times.txt; \
	else \
	  tail -n 30 $$log; echo "$(1) failed, see $$log"; exit 1; \
	fi
endef

# SYNTHESIS
$(STAMPS)/synth: flow/synth.tcl flow/kit.tcl $(RTL) FORCE
	$(call stamp,$(N_LANES) $(RTL))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,RTL="$(RTL)" REPORTS=$(REPORTS) OUTPUT=$@ $(YOSYS) flow/synth.tcl)

synth: $(BUILD)/1_synth.v

# SCAN SWAP
$(STAMPS)/scan: flow/scan.tcl flow/kit.tcl $(STAMPS)/synth FORCE
	$(call stamp)

$(BUILD)/2_scan.odb: $(STAMPS)/scan | $(BUILD)/1_synth.v
	$(call run,2_scan,INPUT=$(BUILD)/1_synth.v REPORT=$(REPORTS)/scan_stat.txt OUTPUT=$@ $(OPENROAD) flow/scan.tcl)

scan: $(BUILD)/2_scan.odb

# FLOORPLAN
$(STAMPS)/floorplan: flow/floorplan.tcl flow/kit.tcl $(STAMPS)/scan FORCE
	$(call stamp)

$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/2_scan.odb
	$(call run,3_floorplan,INPUT=$(BUILD)/2_scan.odb OUTPUT=$@ $(OPENROAD) flow/floorplan.tcl)
	@grep -E "^core |^bank row" $(LOGS)/3_floorplan.log > $(REPORTS)/floorplan.txt

floorplan: $(BUILD)/3_floorplan.odb

# POWER GRID
$(STAMPS)/pdn: flow/pdn.tcl flow/kit.tcl $(STAMPS)/floorplan FORCE
	$(call stamp)

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn | $(BUILD)/3_floorplan.odb
	$(call run,4_pdn,INPUT=$(BUILD)/3_floorplan.odb OUTPUT=$@ $(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/4_pdn.odb

# GLOBAL PLACEMENT
PINS_DEF := signoff/release_1_2_floorplan.def

$(STAMPS)/global_place: flow/global_place.tcl flow/kit.tcl $(PINS_DEF) $(STAMPS)/pdn FORCE
	$(call stamp)

$(BUILD)/5_1_global_place.odb: $(STAMPS)/global_place | $(BUILD)/4_pdn.odb
	$(call run,5_1_global_place,INPUT=$(BUILD)/4_pdn.odb PINS=$(PINS_DEF) BAND_REPORT=$(REPORTS)/register_file_band.txt OUTPUT=$@ $(OPENROAD) flow/global_place.tcl)

global_place: $(BUILD)/5_1_global_place.odb

# LANE BROADCAST CLONES
# The sequencer's E0 registers get one copy per lane between global and
# detailed placement, with the record of each copy's slack before and after.
$(STAMPS)/clone: flow/clone.tcl flow/kit.tcl $(FUNC_SDC) $(STAMPS)/global_place FORCE
	$(call stamp)

$(BUILD)/5_2_clone.odb: $(STAMPS)/clone | $(BUILD)/5_1_global_place.odb
	$(call run,5_2_clone,INPUT=$(BUILD)/5_1_global_place.odb SDC=$(FUNC_SDC) RECORD=$(REPORTS)/clone_record.txt OUTPUT=$@ $(OPENROAD) flow/clone.tcl)
	@grep -E "register copies|own lane alone" $(REPORTS)/clone_record.txt

clone: $(BUILD)/5_2_clone.odb

# DETAILED PLACEMENT
PLACED := $(BUILD)/5_2_clone.odb
PLACED_STAMP := $(STAMPS)/clone

$(STAMPS)/detail_place: flow/detail_place.tcl flow/kit.tcl $(FUNC_SDC) $(PLACED_STAMP) FORCE
	$(call stamp)

$(BUILD)/5_3_detail_place.odb: $(STAMPS)/detail_place | $(PLACED)
	$(call run,5_3_detail_place,INPUT=$(PLACED) SDC=$(FUNC_SDC) OUTPUT=$@ $(OPENROAD) flow/detail_place.tcl)

detail_place: $(BUILD)/5_3_detail_place.odb

# PLACED TIMING
$(STAMPS)/timing: flow/report_timing.tcl flow/kit.tcl $(FUNC_SDC) $(STAMPS)/detail_place FORCE
	$(call stamp)

$(REPORTS)/5_3_timing_func_slow.txt: $(STAMPS)/timing | $(BUILD)/5_3_detail_place.odb
	$(call run,5_3_timing,INPUT=$(BUILD)/5_3_detail_place.odb SDC=$(FUNC_SDC) REPORT=$@ $(OPENROAD) flow/report_timing.tcl)
	@head -n 3 $@

timing: $(REPORTS)/5_3_timing_func_slow.txt

# STAGE BALANCE
# The lane stages after the bank read register, held to the specification's
# 1.5 ns spread of worst arrivals, on the placed database or, with BALANCE_DB
# and BALANCE_SPEF, on the final layout.
DETAILED := $(BUILD)/5_3_detail_place.odb
BALANCE_DB ?= $(DETAILED)
BALANCE_SPEF ?=

stage-balance:
	@mkdir -p $(CHECK_LOGS) $(CHECK_REPORTS)
	@INPUT=$(BALANCE_DB) SPEF=$(BALANCE_SPEF) WORK=$(CHECK_BUILD)/stage_balance SDC=$(FUNC_SDC) $(OPENROAD) flow/report_stage_balance.tcl > $(CHECK_LOGS)/stage_balance.log 2>&1; \
	status=$$?; \
	grep -E "^(stage|E[0-9]-E[0-9]|Worst|spread|PASS|FAIL)" $(CHECK_LOGS)/stage_balance.log | tee $(CHECK_REPORTS)/stage_balance.txt; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(CHECK_LOGS)/stage_balance.log; then tail -n 20 $(CHECK_LOGS)/stage_balance.log; fi; \
	exit $$status

# CI CHECKS
# The flow through global placement is held to its constraints in both modes,
# to the macro rules, to a connected supply and to its floorplan targets.
CHECKED := $(BUILD)/5_1_global_place.odb

define check
	@mkdir -p $(LOGS)
	@$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; grep -E "^(PASS|FAIL|  |die|core|utilization|flops)" $(LOGS)/$(1).log; exit $$status
endef

ci-flow: $(CHECKED)
	$(call check,check_func_sdc,INPUT=$(CHECKED) SDC=$(FUNC_SDC) $(OPENROAD) flow/check_constraints.tcl)
	$(call check,check_shift_sdc,INPUT=$(CHECKED) SDC=$(SHIFT_SDC) $(OPENROAD) flow/check_constraints.tcl)
	$(call check,check_macros,INPUT=$(CHECKED) $(OPENROAD) flow/check_macros.tcl)
	$(call check,check_supply,INPUT=$(CHECKED) $(OPENROAD) flow/check_supply.tcl)
	$(call check,check_floorplan,INPUT=$(CHECKED) $(OPENROAD) flow/check_floorplan.tcl)

# BAD INPUTS
# Each check must fail on its case in tests/cases and say why.
define fails
	@mkdir -p $(CASES)
	@if { $(2); } > $(CASES)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(CASES)/$(1).log || { tail -n 20 $(CASES)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): fails as it should ($(3))"
endef

# A good input must pass and print its line.
define passes
	@mkdir -p $(CASES)
	@if ! { $(2); } > $(CASES)/$(1).log 2>&1; then tail -n 20 $(CASES)/$(1).log; echo "$(1): the check failed a good input"; exit 1; fi
	@grep -q "$(3)" $(CASES)/$(1).log || { tail -n 20 $(CASES)/$(1).log; echo "$(1): passed without '$(3)'"; exit 1; }
	@echo "$(1): passes as it should ($(3))"
endef

define edited
INPUT=$(CHECKED) OUTPUT=$(CASES)/$(1).odb $(OPENROAD) tests/cases/$(1).tcl && INPUT=$(CASES)/$(1).odb $(OPENROAD) flow/$(2).tcl
endef

flow-cases: $(CHECKED) $(DETAILED)
	$(call fails,flow_unconstrained_output,patch -s -o - $(FUNC_SDC) tests/cases/flow_unconstrained_output.patch > $(CASES)/flow_unconstrained_output.sdc && INPUT=$(CHECKED) SDC=$(CASES)/flow_unconstrained_output.sdc $(OPENROAD) flow/check_constraints.tcl,missing set_output_delay)
	$(call fails,flow_unmatched_port,INPUT=$(CHECKED) SDC=tests/cases/flow_unmatched_port.sdc $(OPENROAD) flow/check_constraints.tcl,s_axis_sample_tuser. not found)
	$(call fails,flow_rotated_bank,$(call edited,flow_rotated_bank,check_macros),has orientation R90)
	$(call fails,flow_floating_supply,$(call edited,flow_floating_supply,check_supply),VDDARRAY! is not on VDD)
	$(call fails,flow_plain_flop,$(call edited,flow_plain_flop,check_floorplan),flops are not scan flops)
	$(call fails,flow_latch,$(call edited,flow_latch,check_floorplan),latches in the design: 1)
	$(call passes,flow_hold_cells,$(call edited,flow_hold_cells,check_floorplan),latches 0)
	$(call fails,flow_outline,$(call edited,flow_outline,check_floorplan),the die is 0.00 0.00 2301.60 1852.20 um)
	$(call fails,flow_pin_side,$(call edited,flow_pin_side,check_floorplan),s_axis_sample_tvalid is not on the west edge)
	$(call fails,flow_clone_unmatched,INPUT=$(CHECKED) OUTPUT=$(CASES)/flow_clone_unmatched.odb $(OPENROAD) tests/cases/flow_clone_unmatched.tcl && INPUT=$(CASES)/flow_clone_unmatched.odb SDC=$(FUNC_SDC) RECORD=$(CASES)/flow_clone_unmatched.txt OUTPUT=$(CASES)/flow_clone_unmatched.clone.odb $(OPENROAD) flow/clone.tcl,word_strobe matches no register)
	$(call fails,flow_stage_limit,INPUT=$(DETAILED) SDC=$(FUNC_SDC) LIMIT=0.1 $(OPENROAD) flow/report_stage_balance.tcl,over the 0.10 ns limit)
	$(call fails,flow_stage_unmatched,INPUT=$(DETAILED) OUTPUT=$(CASES)/flow_stage_unmatched.odb $(OPENROAD) tests/cases/flow_stage_unmatched.tcl && INPUT=$(CASES)/flow_stage_unmatched.odb SDC=$(FUNC_SDC) $(OPENROAD) flow/report_stage_balance.tcl,E5-E6 matches no register)

# TESTS
# Every step runs, and the target fails at the end if any of them failed.
# The early sign-off reads the database with the lane clones in place.
test:
	@failed=""; \
	python3 -m pytest -q tests/test_model.py || failed="$$failed model"; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci_signoff || failed="$$failed bench"; \
	$(MAKE) --no-print-directory ci-flow || failed="$$failed ci-flow"; \
	$(MAKE) --no-print-directory flow-cases || failed="$$failed flow-cases"; \
	$(MAKE) --no-print-directory frame-bench || failed="$$failed frame-bench"; \
	$(MAKE) --no-print-directory eco-test || failed="$$failed eco-test"; \
	$(MAKE) --no-print-directory pending-cases || failed="$$failed pending-cases"; \
	mkdir -p $(LOGS); \
	signoff run signoff/$(DESIGN).toml --early $(PLACED) > $(LOGS)/signoff_early.log 2>&1; \
	tail -n 15 $(LOGS)/signoff_early.log; \
	tail -n 1 $(LOGS)/signoff_early.log | grep -q "^SIGNOFF PARTIAL" || failed="$$failed early"; \
	if [ -n "$$failed" ]; then echo "make test failed:$$failed"; exit 1; fi; \
	echo "make test passed"

# PLACED PICTURE
$(REPORTS)/placed.png: $(DETAILED) flow/placed_picture.py
	@echo "read_db $(DETAILED)\nwrite_def $(BUILD)/5_3_detail_place.def" | $(OPENROAD) > $(LOGS)/placed_def.log 2>&1
	DEF=$(BUILD)/5_3_detail_place.def PICTURE=$@ klayout -zz -r flow/placed_picture.py > $(LOGS)/placed_picture.log 2>&1

placed-picture: $(REPORTS)/placed.png

clean-flow:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/eco.mk
include flow/signoff.mk
include flow/views.mk

# REGISTER FILE BAND
# Global-routing usage of the band that global placement keeps at a lower
# density, read from the congestion map of the global-routing database.
BAND_DB ?= $(BUILD)/8_global_route.odb

.PHONY: band-congestion
band-congestion:
	@test -s $(REPORTS)/register_file_band.txt || { echo "FAIL: no $(REPORTS)/register_file_band.txt"; exit 1; }
	@$(ODB_PYTHON) flow/band_congestion.py --odb $(BAND_DB) \
	  --band $$(awk '{print $$4, $$5, $$6, $$7}' $(REPORTS)/register_file_band.txt) | tee $(REPORTS)/band_congestion.txt
