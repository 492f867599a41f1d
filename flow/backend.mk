DETAILED := $(BUILD)/5_3_detail_place.odb

# Four threads pinned for every stage, eight for detailed routing.
FLOW_CPUS ?= 0-3
ROUTE_CPUS ?= 0-7
ROUTE_THREADS := 8
PINNED := taskset -c $(FLOW_CPUS) $(OPENROAD)
ROUTER := taskset -c $(ROUTE_CPUS) openroad -no_init -threads $(ROUTE_THREADS) -exit
KLAYOUT := taskset -c $(FLOW_CPUS) klayout -zz

STD_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_SIM_MODELS := $(STD_MODELS)/sg13g2_stdcell.v $(STD_MODELS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: spare-trial-layers scan_stitch cts spares spare-check spare-check-cases open-nets-cases spare-trial global_route detail_route repair hold fill final_timing gds route scan-sim scan-sim-cases clock-report clock-report-cases

# SCAN STITCHING
# The stamps below hash the database before each stage, so a new detailed
# placement reruns every later stage.
$(STAMPS)/scan_stitch: flow/6_scan_stitch.tcl flow/kit.tcl $(FUNC_SDC) $(DETAILED) FORCE
	$(call stamp)

$(BUILD)/6_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run,6_scan_stitch,INPUT=$(DETAILED) SDC=$(FUNC_SDC) REPORT=$(REPORTS)/scan_chains.txt ORDER=$(REPORTS)/scan_order.txt OUTPUT=$@ $(PINNED) flow/6_scan_stitch.tcl)
	@cat $(REPORTS)/scan_chains.txt

scan_stitch: $(BUILD)/6_scan_stitch.odb

# CLOCK TREE
$(STAMPS)/cts: flow/7_cts.tcl flow/clock_tolerance.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/6_scan_stitch.odb FORCE
	$(call stamp)

$(BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call run,7_cts,INPUT=$(BUILD)/6_scan_stitch.odb SDC=$(FUNC_SDC) OUTPUT=$@ $(PINNED) flow/7_cts.tcl)

cts: $(BUILD)/7_cts.odb

# SPARE CELLS
# Spares go into free sites once the clock cells are fixed, so that neither
# scan stitching nor the tree builder meets them.
$(STAMPS)/spares: flow/7_1_spares.tcl flow/kit.tcl $(BUILD)/7_cts.odb FORCE
	$(call stamp)

$(BUILD)/7_1_spares.odb: $(STAMPS)/spares
	$(call run,7_1_spares,INPUT=$(BUILD)/7_cts.odb REPORT=$(REPORTS)/spare_groups.txt OUTPUT=$@ $(PINNED) flow/7_1_spares.tcl)
	@grep -E "^(distance to|spare cells:)" $(LOGS)/7_1_spares.log

spares: $(BUILD)/7_1_spares.odb

# GLOBAL ROUTING
$(STAMPS)/global_route: flow/8_global_route.tcl flow/clock_tolerance.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/7_1_spares.odb FORCE
	$(call stamp)

$(BUILD)/8_global_route.odb: $(STAMPS)/global_route
	$(call run,8_global_route,INPUT=$(BUILD)/7_1_spares.odb SDC=$(FUNC_SDC) REPORTS=$(REPORTS) OUTPUT=$@ $(PINNED) flow/8_global_route.tcl)
	@grep -A8 "Final congestion report" $(LOGS)/8_global_route.log | tail -n 1

global_route: $(BUILD)/8_global_route.odb

# DETAILED ROUTING
$(STAMPS)/detail_route: flow/9_detail_route.tcl flow/kit.tcl $(BUILD)/8_global_route.odb FORCE
	$(call stamp)

$(BUILD)/9_detail_route.odb: $(STAMPS)/detail_route
	$(call run,9_detail_route,INPUT=$(BUILD)/8_global_route.odb REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) SPEF=$(BUILD)/9_detail_route.spef OUTPUT=$@ $(ROUTER) flow/9_detail_route.tcl)
	@grep -E "antenna repair rounds|Number of violations" $(LOGS)/9_detail_route.log | tail -n 2

detail_route: $(BUILD)/9_detail_route.odb

# REPAIR ON EXTRACTED PARASITICS
# Each session after routing reads its corner's scaled copy of the SPEF from
# $(SCALED).
SCALED := $(BUILD)/scaled

$(STAMPS)/repair: flow/9_1_repair.tcl flow/corner_timing.tcl flow/corner_spef.tcl flow/clock_tolerance.tcl flow/routed_eco.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/9_detail_route.odb FORCE
	$(call stamp)

$(BUILD)/9_1_repair.odb: $(STAMPS)/repair
	$(call run,9_1_repair,INPUT=$(BUILD)/9_detail_route.odb SDC=$(FUNC_SDC) SPEF=$(BUILD)/9_detail_route.spef WORK=$(SCALED) REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ OUTPUT_SPEF=$(BUILD)/9_1_repair.spef $(ROUTER) flow/9_1_repair.tcl)
	@grep -E "^worst slack|nets rerouted|antenna repair rounds|Number of violations" $(LOGS)/9_1_repair.log | tail -n 6

# STAGE BALANCE
# The weak drivers on the latest lane stages' paths, sized or buffered on the
# extraction of the repaired wires.
$(STAMPS)/balance: flow/9_1_balance.tcl flow/corner_timing.tcl flow/corner_spef.tcl flow/clock_tolerance.tcl flow/routed_eco.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/9_1_repair.odb FORCE
	$(call stamp)

$(BUILD)/9_1_balance.odb: $(STAMPS)/balance
	$(call run,9_1_balance,INPUT=$(BUILD)/9_1_repair.odb SDC=$(FUNC_SDC) SPEF=$(BUILD)/9_1_repair.spef WORK=$(SCALED) REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ OUTPUT_SPEF=$(BUILD)/9_1_balance.spef $(ROUTER) flow/9_1_balance.tcl)
	@grep -E "^stage balance [a-z]+ round|^stage balance: drivers|^worst slack|nets rerouted|antenna repair rounds" $(LOGS)/9_1_balance.log

repair: $(BUILD)/9_1_balance.odb

# HOLD AT THE FAST CORNER ALONE
$(STAMPS)/hold: flow/9_2_hold.tcl flow/corner_timing.tcl flow/corner_spef.tcl flow/clock_tolerance.tcl flow/routed_eco.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/9_1_balance.odb FORCE
	$(call stamp)

$(BUILD)/9_2_hold.odb: $(STAMPS)/hold
	$(call run,9_2_hold,INPUT=$(BUILD)/9_1_balance.odb SDC=$(FUNC_SDC) SPEF=$(BUILD)/9_1_balance.spef WORK=$(SCALED) STAGE=9_2 REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ OUTPUT_SPEF=$(BUILD)/9_2_hold.spef $(ROUTER) flow/9_2_hold.tcl)
	@grep -E "^endpoints under|nets rerouted|antenna repair rounds" $(LOGS)/9_2_hold.log

# The second hold round times the wires that the first one routed.
$(STAMPS)/hold_rerouted: flow/9_2_hold.tcl flow/corner_timing.tcl flow/corner_spef.tcl flow/clock_tolerance.tcl flow/routed_eco.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/9_2_hold.odb FORCE
	$(call stamp)

$(BUILD)/9_3_hold.odb: $(STAMPS)/hold_rerouted
	$(call run,9_3_hold,INPUT=$(BUILD)/9_2_hold.odb SDC=$(FUNC_SDC) SPEF=$(BUILD)/9_2_hold.spef WORK=$(SCALED) STAGE=9_3 REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ OUTPUT_SPEF=$(BUILD)/9_3_hold.spef $(ROUTER) flow/9_2_hold.tcl)
	@grep -E "^endpoints under|nets rerouted|antenna repair rounds" $(LOGS)/9_3_hold.log

# OPEN NETS
# Nets that the extraction of the last hold round reads as open are routed
# again, and the stage fails if its own extraction still has one.
$(STAMPS)/reconnect: flow/9_4_reconnect.tcl flow/open_nets.py flow/kit.tcl $(BUILD)/9_3_hold.odb FORCE
	$(call stamp)

$(BUILD)/9_4_reconnect.odb: $(STAMPS)/reconnect
	$(call run,9_4_open_nets,$(ODB_PYTHON) flow/open_nets.py --odb $(BUILD)/9_3_hold.odb --spef $(BUILD)/9_3_hold.spef --output $(REPORTS)/9_4_open_nets.txt)
	$(call run,9_4_reconnect,INPUT=$(BUILD)/9_3_hold.odb OPEN_NETS=$(REPORTS)/9_4_open_nets.txt REPORTS=$(REPORTS) ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ OUTPUT_SPEF=$(BUILD)/9_4_reconnect.spef $(ROUTER) flow/9_4_reconnect.tcl)
	$(call run,9_4_open_nets_after,$(ODB_PYTHON) flow/open_nets.py --odb $@ --spef $(BUILD)/9_4_reconnect.spef --output $(REPORTS)/9_4_open_nets_after.txt)
	@grep -E "^open net|nets routed again" $(LOGS)/9_4_reconnect.log
	@test ! -s $(REPORTS)/9_4_open_nets_after.txt || { cat $(REPORTS)/9_4_open_nets_after.txt; echo "open nets after 9_4_reconnect"; rm -f $@; exit 1; }

hold: $(BUILD)/9_3_hold.odb

# FILL AND FINAL VIEWS
$(STAMPS)/fill: flow/10_fill.tcl flow/kit.tcl $(BUILD)/9_4_reconnect.odb FORCE
	$(call stamp)

$(BUILD)/final.odb: $(STAMPS)/fill
	$(call run,10_fill,INPUT=$(BUILD)/9_4_reconnect.odb OUTPUT=$@ DEF=$(BUILD)/final.def NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final.spef VIAS=$(REPORTS)/10_vias.txt $(PINNED) flow/10_fill.tcl)

fill: $(BUILD)/final.odb

# FINAL TIMING
# Each mode and corner is timed in a session of its own.
$(STAMPS)/final_timing: flow/10_timing.tcl flow/corner_timing.tcl flow/corner_spef.tcl flow/kit.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/final.odb FORCE
	$(call stamp)

$(REPORTS)/10_timing.txt: $(STAMPS)/final_timing
	@rm -f $@.new
	@for mode in func shift; do for corner in slow fast; do \
	  name=10_timing_$${mode}_$${corner}; \
	  INPUT=$(BUILD)/final.odb SDC=constraints/$(DESIGN).$$mode.sdc SPEF=$(BUILD)/final.spef CORNER=$$corner WORK=$(SCALED) \
	    REPORT=$(REPORTS)/$$name.txt $(PINNED) flow/10_timing.tcl > $(LOGS)/$$name.log 2>&1 \
	    || { tail -n 20 $(LOGS)/$$name.log; echo "$$name failed"; exit 1; }; \
	  ! grep -m 5 -E "$(SPEF_MISREAD)" $(LOGS)/$$name.log || { echo "$$name: the SPEF was not read whole"; exit 1; }; \
	  { printf "%-6s %-5s" $$mode $$corner; grep -E "^(worst slack|tns)" $(REPORTS)/$$name.txt | tr '\n' ' '; echo; } >> $@.new; \
	done; done
	@mv $@.new $@
	@cat $@

final_timing: $(REPORTS)/10_timing.txt

# GDS AND PICTURE
$(STAMPS)/gds: flow/11_gds.py $(BUILD)/final.odb FORCE
	$(call stamp)

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call run,11_gds,DEF=$(BUILD)/final.def GDS=$@ VIAS=$(REPORTS)/10_vias.txt PICTURE=$(REPORTS)/layout.png $(KLAYOUT) -r flow/11_gds.py)
	@grep -E "cuts in the GDS|pin shapes" $(LOGS)/11_gds.log

gds: $(BUILD)/final.gds

# SPARES KEPT
# Every stage after the insertion must keep each spare, its master and its
# ties, and the gates their dont_touch.
SPARE_STAGES := 7_1_spares 8_global_route 9_detail_route 9_1_repair 9_1_balance 9_2_hold 9_3_hold 9_4_reconnect final

$(REPORTS)/spare_check.txt: $(REPORTS)/spare_groups.txt $(BUILD)/final.odb flow/check_spares.tcl
	@rm -f $@.new
	@for stage in $(SPARE_STAGES); do \
	  INPUT=$(BUILD)/$$stage.odb SPARE_GROUPS=$(REPORTS)/spare_groups.txt $(PINNED) flow/check_spares.tcl > $(LOGS)/spare_check_$$stage.log 2>&1; \
	  status=$$?; grep -E "^(spares|spare cell area|ties added|PASS|FAIL)" $(LOGS)/spare_check_$$stage.log | sed "s/^/$$stage: /" >> $@.new; \
	  [ $$status -eq 0 ] || { tail -n 20 $(LOGS)/spare_check_$$stage.log; cat $@.new; exit 1; }; \
	done
	@mv $@.new $@
	@cat $@

spare-check: $(REPORTS)/spare_check.txt

# A spare lost or its dont_touch dropped must fail the check.
spare-check-cases: $(BUILD)/final.odb
	$(call fails,spare_removed,INPUT=$(BUILD)/final.odb OUTPUT=$(CASES)/spare_removed.odb $(PINNED) tests/cases/spare_removed.tcl && INPUT=$(CASES)/spare_removed.odb SPARE_GROUPS=$(REPORTS)/spare_groups.txt $(PINNED) flow/check_spares.tcl,FAIL: spare_regs_sdfrbpq_1_0 is missing)

# The open-net listing must name a spare tie net that a copy of the final
# extraction leaves out, and one whose resistors it drops.
open-nets-cases: $(BUILD)/final.odb
	$(call fails,open_nets_missing,python3 tests/cases/open_nets_cut.py $(BUILD)/final.spef $(CASES)/open_nets_missing.spef missing && $(ODB_PYTHON) flow/open_nets.py --odb $(BUILD)/final.odb --spef $(CASES)/open_nets_missing.spef --output $(CASES)/open_nets_missing.txt && test ! -s $(CASES)/open_nets_missing.txt,_tie_[0-9]*: not in the SPEF)
	$(call fails,open_nets_detached,python3 tests/cases/open_nets_cut.py $(BUILD)/final.spef $(CASES)/open_nets_detached.spef detached && $(ODB_PYTHON) flow/open_nets.py --odb $(BUILD)/final.odb --spef $(CASES)/open_nets_detached.spef --output $(CASES)/open_nets_detached.txt && test ! -s $(CASES)/open_nets_detached.txt,pins apart from the driver)

route: $(BUILD)/final.gds $(REPORTS)/10_timing.txt $(REPORTS)/spare_check.txt

# SPARE TRIAL
# A scratch change outside make signoff: one spare flop of the final layout is
# connected by metal alone, routed, filled and streamed in a build folder of
# its own, then judged by its own sign-off configuration with the base's cells
# held, and by the clock report.
TRIAL := build/trial
TRIAL_SPARE ?= spare_regs_sdfrbpq_1_0

spare-trial: $(BUILD)/final.gds
	$(call run,spare_trial,INPUT=$(BUILD)/final.odb SPARE=$(TRIAL_SPARE) ORDER=$(REPORTS)/scan_order.txt REPORTS=$(TRIAL)/reports ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$(TRIAL)/routed.odb $(ROUTER) flow/spare_trial.tcl,$(TRIAL))
	@grep -E "^(clock|reset|chain [0-9]+|scan enable|nets rerouted):" $(TRIAL)/logs/spare_trial.log
	$(call run,spare_trial_fill,INPUT=$(TRIAL)/routed.odb OUTPUT=$(TRIAL)/final.odb DEF=$(TRIAL)/final.def NETLIST=$(TRIAL)/final.v SPEF=$(TRIAL)/final.spef VIAS=$(TRIAL)/reports/10_vias.txt $(PINNED) flow/10_fill.tcl,$(TRIAL))
	$(call run,spare_trial_gds,DEF=$(TRIAL)/final.def GDS=$(TRIAL)/final.gds VIAS=$(TRIAL)/reports/10_vias.txt PICTURE=$(TRIAL)/reports/layout.png $(KLAYOUT) -r flow/11_gds.py,$(TRIAL))
	@status=0; signoff run signoff/spare_trial.toml --only frozen,antenna --out build/signoff_trial || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(TRIAL)/final.odb CLOCK_SPEF=$(TRIAL)/final.spef CHECK_BUILD=$(TRIAL) || status=1; \
	exit $$status

# A frozen layers list that names the routed layers must fail on the nets
# that the trial routed again.
spare-trial-layers:
	$(call fails,spare_trial_layers,signoff run signoff/spare_trial_layers.toml --only frozen --out build/signoff_trial_layers,new at)

# POWER GRID PICTURE
grid-picture: $(BUILD)/final.gds
	@mkdir -p $(REPORTS)
	@GDS=$(BUILD)/final.gds PICTURE=$(REPORTS)/power_grid.png $(KLAYOUT) -r flow/grid_picture.py

# CLOCK REPORT
# Skew and insertion of each clock's registers and the bank read clocks, at
# the slow, typical and fast corners on the final layout.
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(BUILD)/final.spef

clock-report:
	@mkdir -p $(CHECK_LOGS) $(CHECK_REPORTS)
	@rm -f $(CHECK_REPORTS)/clock_report.txt
	@status=0; for corner in slow typ fast; do \
	  INPUT=$(CLOCK_DB) SDC=$(FUNC_SDC) SPEF=$(CLOCK_SPEF) WORK=$(CHECK_BUILD)/clock_report CORNER=$$corner $(PINNED) flow/clock_report.tcl \
	    > $(CHECK_LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
	  sed -n '/^CORNER/,$$p' $(CHECK_LOGS)/clock_report_$$corner.log >> $(CHECK_REPORTS)/clock_report.txt; \
	  grep -q "^PASS\|^FAIL" $(CHECK_LOGS)/clock_report_$$corner.log || { tail -n 20 $(CHECK_LOGS)/clock_report_$$corner.log; status=1; }; \
	  ! grep -m 5 -E "$(SPEF_MISREAD)" $(CHECK_LOGS)/clock_report_$$corner.log || { echo "FAIL $$corner: the SPEF was not read whole"; status=1; }; \
	done; cat $(CHECK_REPORTS)/clock_report.txt; exit $$status

# A false path between the clocks and a register clock delivered late must
# each fail the report.
clock-report-cases: $(BUILD)/final.odb
	$(call fails,clock_report_no_path,INPUT=$(BUILD)/final.odb SDC=tests/cases/clock_report_no_path.sdc SPEF=$(BUILD)/final.spef WORK=$(CASES)/clock_report_scaled CORNER=slow $(PINNED) flow/clock_report.tcl,FAIL slow: no max path from clk to s_axil_aclk)
	$(call fails,clock_report_late_register_clock,INPUT=$(BUILD)/final.odb SDC=tests/cases/clock_report_late_register_clock.sdc SPEF=$(BUILD)/final.spef WORK=$(CASES)/clock_report_scaled CORNER=fast $(PINNED) flow/clock_report.tcl,FAIL fast: hold from clk to s_axil_aclk is)

# SCAN SHIFT SIMULATION
# Icarus runs the final netlist on the kit's cell models with typical delays,
# shifting a random pattern through every chain at once. The chain lengths
# come from the stitching report of the layout under test.
SCAN_DB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_SIM := $(CHECK_BUILD)/scan_sim

define scan_shift
INPUT=$(1) NETLIST=$(2)/netlist.v SDF=$(2)/netlist.sdf $(PINNED) flow/scan_sim.tcl > $(2)/netlist.log 2>&1 && \
iverilog -g2012 -gspecify -ginterconnect -s scan_sim_tb -o $(2)/scan_sim.vvp flow/scan_sim_tb.v $(2)/netlist.v $(SCAN_SIM_MODELS) \
  > $(2)/compile.log 2>&1 && \
taskset -c $(firstword $(subst -, ,$(FLOW_CPUS))) vvp -n $(2)/scan_sim.vvp +sdf=$(2)/netlist.sdf \
  $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$3}' $(3)) > $(2)/scan_sim.log 2>&1; \
grep -a -E "^(chain|SCAN)" $(2)/scan_sim.log | head -n 30; \
grep -a -q "^SCAN PASS" $(2)/scan_sim.log
endef

scan-sim:
	@mkdir -p $(SCAN_SIM)
	@$(call scan_shift,$(SCAN_DB),$(SCAN_SIM),$(SCAN_CHAINS))

# A chain broken on purpose must fail the simulation.
scan-sim-cases: $(BUILD)/final.odb
	@mkdir -p $(CASES)/scan_broken_chain
	$(call fails,scan_broken_chain,INPUT=$(BUILD)/final.odb ORDER=$(REPORTS)/scan_order.txt OUTPUT=$(CASES)/scan_broken_chain.odb $(PINNED) tests/cases/scan_broken_chain.tcl && $(call scan_shift,$(CASES)/scan_broken_chain.odb,$(CASES)/scan_broken_chain,$(REPORTS)/scan_chains.txt),SCAN FAIL chain 3)
