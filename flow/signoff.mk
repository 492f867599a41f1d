OWN := $(CHECK_BUILD)/own
FINAL_ODB := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
FINAL_NETLIST := $(BUILD)/final.v

# The final netlist joins the four-state run once the layout has written it.
FOUR_STATE_NETLISTS ?= $(BUILD)/1_synth.v $(wildcard $(FINAL_NETLIST))
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_BENCH ?= tests/own_four_state_tb.sv
LATENCY_DB ?= $(DETAILED)
POWER_DB ?= $(DETAILED)
POWER_SPEF ?= $(wildcard $(POWER_DB:.odb=.spef))
POWER_DESIGN ?= design.json
FLOORPLAN_DB ?= $(CHECKED)

.PHONY: four-state lane-latency idle-power floorplan-check own-cases pending-cases signoff

# Each check keeps its log in $(CHECK_LOGS) and its result in $(CHECK_REPORTS).
# The checks name no flow stage as a prerequisite, so that a check never starts
# a rebuild of the layout that it reads. make signoff builds the final layouts
# first.
define own_check
	@mkdir -p $(CHECK_LOGS) $(CHECK_REPORTS)
	@$(2) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO ORD" $(CHECK_LOGS)/$(1).log | tee $(CHECK_REPORTS)/$(1).txt; \
	exit $$status
endef

# FOUR-STATE SIMULATION
four-state:
	$(call own_check,four_state,python3 flow/own_four_state.py --work $(OWN)/four_state --design $(FOUR_STATE_DESIGN) --bench $(FOUR_STATE_BENCH) --netlist $(FOUR_STATE_NETLISTS))

# LANE LATENCY
lane-latency:
	$(call own_check,lane_latency,INPUT=$(LATENCY_DB) $(OPENROAD) flow/own_lane_latency.tcl)

# IDLE POWER
# The power reads the SPEF written beside the database where there is one, and
# the activity of the workload run of the bench that POWER_DESIGN names. The
# busy window also gives the tables of the clock network by group, the
# registers by unit and the hold delay cells by path.
idle-power:
	$(call own_check,idle_power,python3 flow/own_idle_power.py --db $(POWER_DB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --design $(POWER_DESIGN) --sdc $(FUNC_SDC) --work $(OWN)/idle_power --tables $(CHECK_REPORTS)/recovery_tables.txt)

# FLOORPLAN AND SCAN
# The floorplan check of CI, here on the database that FLOORPLAN_DB names.
floorplan-check:
	$(call own_check,floorplan,INPUT=$(FLOORPLAN_DB) $(OPENROAD) flow/check_floorplan.tcl)

# BAD INPUTS
own-cases:
	@mkdir -p $(CASES)
	$(call fails,own_four_state_tlast,patch -s -o - rtl/dmas_fir.sv tests/cases/own_four_state_tlast.patch > $(CASES)/own_four_state_tlast.sv && python3 flow/own_four_state.py --work $(CASES)/own_four_state_tlast --rtl $(filter-out rtl/dmas_fir.sv,$(RTL)) $(CASES)/own_four_state_tlast.sv,unknown control output samples after reset (m_axis_pixel_tlast))
	$(call fails,own_lane_latency_skip,INPUT=$(DETAILED) OUTPUT=$(CASES)/own_lane_latency_skip.odb $(OPENROAD) tests/cases/own_lane_latency_skip.tcl && INPUT=$(CASES)/own_lane_latency_skip.odb $(OPENROAD) flow/own_lane_latency.tcl,lane 3: a path of 8 edges)
	$(call fails,own_idle_power_ungated,INPUT=$(DETAILED) OUTPUT=$(CASES)/own_idle_power_ungated.odb $(OPENROAD) tests/cases/own_idle_power_ungated.tcl && python3 flow/own_idle_power.py --db $(CASES)/own_idle_power_ungated.odb --sdc $(FUNC_SDC) --work $(OWN)/cases/idle_power_ungated,is over the 15.0% limit)

# PENDING LIST
# The own-check table of release 1.4's run, whose eco-margins failed, must fail
# against a pending list without its row, and the table with that check
# passing must fail against the list that has one.
pending-cases:
	$(call fails,own_pending_unlisted,python3 flow/pending_rows.py --table tests/cases/own_pending_unlisted.txt --pending /dev/null,eco-margins failed and has no row in signoff/pending)
	$(call fails,own_pending_stale,sed 's/^eco-margins            FAIL/eco-margins            PASS/' tests/cases/own_pending_unlisted.txt > $(CASES)/own_pending_stale.txt && python3 flow/pending_rows.py --table $(CASES)/own_pending_stale.txt --pending signoff/pending,signoff/pending lists eco-margins)

# FRAME AT THE TILE LIMIT
# The bench's run test=frame reads a frame of 512 tiles and the model's pixel stream for it from
# files that tb/frame_streams.py writes, so it runs here on the RTL and not in the sign-off bench.
# FRAME_SOURCES may name a folder with its own rtl, tb, model and tests, such as a
# patched copy; the run then starts in that folder with every RTL file in it.
FRAME := $(CHECK_BUILD)/frame
FRAME_SOURCES ?= .

.PHONY: frame-bench frame-cases

frame-bench:
	$(call own_check,frame_bench,(cd $(FRAME_SOURCES) && python3 tb/frame_run.py --work $(abspath $(FRAME))/rtl $(if $(filter-out .,$(FRAME_SOURCES)),--rtl rtl/*.sv)))

frame-cases: CASES := $(FRAME)/cases
frame-cases:
	$(call fails,frame_tlast_511,patch -s -o - rtl/dmas_fir.sv tests/cases/frame_tlast_511.patch > $(CASES)/frame_tlast_511.sv && python3 tb/frame_run.py --work $(CASES)/frame_tlast_511 --rtl $(filter-out rtl/dmas_fir.sv,$(RTL)) $(CASES)/frame_tlast_511.sv,last beat of the frame has TUSER 65535 and TLAST 0)
	$(call fails,frame_finalize_ready,patch -s -o - rtl/dmas_finalize.sv tests/cases/frame_finalize_ready.patch > $(CASES)/frame_finalize_ready.sv && python3 tb/frame_run.py --work $(CASES)/frame_finalize_ready --rtl $(filter-out rtl/dmas_finalize.sv,$(RTL)) $(CASES)/frame_finalize_ready.sv,first frame after rst_n: tile 0 pixel latency 36 cycles)
	$(call fails,frame_gate_out,patch -s -o - rtl/daisy_dmas.sv tests/cases/frame_gate_out.patch > $(CASES)/frame_gate_out.sv && python3 tb/frame_run.py --work $(CASES)/frame_gate_out --rtl $(filter-out rtl/daisy_dmas.sv,$(RTL)) $(CASES)/frame_gate_out.sv,first frame after rst_n: tile 0 pixel latency 36 cycles)

# SIGN-OFF
# The command judges the layout in full, then every own check runs on it, the
# hand-off set is built from it, and the table of their results goes to
# $(REPORTS)/own_checks.txt.
# The recipe names a copy of MAKE, because make -n runs every line that names
# MAKE itself and would start the whole sign-off.
OWN_MAKE := $(MAKE)

# RECORD=1 also writes the run's figures to runs/signoff.csv, and RELEASE=1
# holds the run to the sign-off command's release bars (--release).
RECORD ?=
RELEASE ?=

# The mutant draw proves survivors equivalent under a CPU-time limit that
# patience does not lengthen. The proof of u_finalize.increment_5 stuck at 1
# was cut off in four whole runs on a loaded machine and once on 8 cores
# (25 of 30 caught, under the 85% bar), and passed alone and on 4 cores, so
# the command runs on 4, here and in make test.
SIGNOFF_JOBS ?= 4

# The base is built and judged first, with the spare check of every stage
# after the insertion. The ECO is then made on it and judged by its own
# configuration, and the own checks run on the ECO layout.
signoff: $(FINAL_ODB) $(FINAL_GDS) $(BUILD)/1_synth.v $(REPORTS)/spare_check.txt
	@python3 flow/own_signoff.py --make "$(OWN_MAKE)" --summary $(ECO_REPORTS)/own_checks.txt \
	  --configuration signoff/$(DESIGN).toml --configuration signoff/$(DESIGN)_eco.toml:eco \
	  --build $(ECO) --final-odb $(ECO_FINAL_ODB) --final-netlist $(ECO)/final.v --final-spef $(ECO)/final.spef \
	  --synth-netlist $(ECO)/1_synth.v --scan-chains $(ECO_REPORTS)/scan_chains.txt \
	  --design eco/design.json --sources $(ECO_SRC) --clone-record $(REPORTS)/clone_record.txt \
	  --signoff-run build/signoff/$(DESIGN)_eco --eco \
	  --jobs $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)

# PLANTED FAULTS
# Ten copies of the RTL, each with one fault in the SATURATED logic, must each
# fail a bench run that tests the register (tests/bad_rtl.py).
.PHONY: bad-rtl correlation correlation-cases
bad-rtl:
	taskset -c $(FLOW_CPUS) python3 tests/bad_rtl.py --work $(BUILD)/bad_rtl --jobs 3

# TIMING CORRELATION
# Sign-off's worst paths, read from the reports of the run in SIGNOFF_RUN and
# timed again in the repair stages' own session on the final layout.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
CORRELATION_DB ?= $(FINAL_ODB)
CORRELATION_SPEF ?= $(BUILD)/final.spef
CORRELATION = python3 flow/correlation.py --odb $(CORRELATION_DB) --spef $(CORRELATION_SPEF) \
  --sdc "constraints/$(DESIGN).{mode}.sdc" --openroad "$(PINNED)"

correlation:
	@$(CORRELATION) --signoff $(SIGNOFF_RUN) --work $(CHECK_BUILD)/correlation --output $(CHECK_REPORTS)/correlation.txt

correlation-cases:
	$(call fails,correlation_worst_slack,python3 tests/cases/correlation_worst_slack.py $(SIGNOFF_RUN) $(CASES)/correlation_worst_slack && $(CORRELATION) --signoff $(CASES)/correlation_worst_slack --work $(CASES)/correlation_worst_slack/work --output $(CASES)/correlation_worst_slack.txt,1 of 32 paths differ by more than 50 ps)
	$(call fails,correlation_empty_hold,python3 tests/cases/correlation_empty_hold.py $(SIGNOFF_RUN) $(CASES)/correlation_empty_hold && $(CORRELATION) --signoff $(CASES)/correlation_empty_hold --work $(CASES)/correlation_empty_hold/work --output $(CASES)/correlation_empty_hold.txt,hold.rpt: 0 paths)
