ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_REPORTS := $(ECO)/reports
ECO_STAMPS := $(ECO)/stamps
ECO_FINAL_ODB := $(ECO)/final.odb
ECO_FINAL_GDS := $(ECO)/final.gds

# The frozen sources stay as they are, and each patch applies to a copy.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCES := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# The patched RTL is listed when a recipe runs, after the copy exists.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-src eco-synth eco eco_patch eco_place eco_route eco_timing eco_fill eco_gds clean-eco

# PATCHED SOURCES
# The copy is patched in a folder of its own and takes its place only when
# every patch applied without fuzz, so a missing patch, a hunk that does not
# match or a patch already in the frozen sources fails the target.
$(ECO_STAMPS)/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp)

$(ECO_SRC)/patched.txt: $(ECO_STAMPS)/src
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@tar -c --exclude=__pycache__ rtl tb model tests | tar -x -C $(ECO_SRC).new
	@(for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC).new -i $(CURDIR)/$$patch || exit 1; \
	done) > $(ECO_SRC).new/patched.txt 2>&1 || { cat $(ECO_SRC).new/patched.txt; echo "the last patch above does not apply"; exit 1; }
	@mv $(ECO_SRC).new $(ECO_SRC)
	@cat $@

eco-src: $(ECO_SRC)/patched.txt

# SYNTHESIS
# The base's script and settings on the patched RTL.
$(ECO_STAMPS)/synth: flow/synth.tcl flow/kit.tcl $(ECO_STAMPS)/src FORCE
	$(call stamp,$(N_LANES))

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth | $(ECO_SRC)/patched.txt
	$(call run,eco_synth,RTL="$(ECO_RTL)" REPORTS=$(ECO_REPORTS) OUTPUT=$@ $(YOSYS) flow/synth.tcl,$(ECO))

eco-synth: $(ECO)/1_synth.v

# NETLIST CHANGE
# The new synthesized netlist gives the cones, registers and clock gates to
# copy, and the placement stage makes the change on the base's routed
# database, sweeps the cells left without a load, restitches the scan chains
# and legalizes the new cells with every base cell locked.
$(REPORTS)/scan_order.txt: $(BUILD)/6_scan_stitch.odb ;

$(ECO_STAMPS)/patch: flow/eco_netlist.py eco/changed_registers.txt $(BUILD)/1_synth.v $(ECO)/1_synth.v FORCE
	$(call stamp)

$(ECO)/patch.json: $(ECO_STAMPS)/patch
	$(call run,eco_patch,python3 flow/eco_netlist.py --base-synth $(BUILD)/1_synth.v --synth $(ECO)/1_synth.v \
	  --changed eco/changed_registers.txt --output $@ --report $(ECO_REPORTS)/eco_patch.txt,$(ECO))
	@cat $(ECO_REPORTS)/eco_patch.txt

eco_patch: $(ECO)/patch.json

$(ECO_STAMPS)/place: flow/eco_place.tcl flow/routed_eco.tcl flow/kit.tcl $(FUNC_SDC) $(BUILD)/final.odb $(ECO)/patch.json \
  $(REPORTS)/scan_order.txt FORCE
	$(call stamp)

$(ECO)/1_place.odb: $(ECO_STAMPS)/place
	$(call run,eco_place,BASE=$(BUILD)/final.odb PATCH=$(ECO)/patch.json ORDER=$(REPORTS)/scan_order.txt \
	  ECO_ORDER=$(ECO_REPORTS)/scan_order.txt ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	  CHANGED=$(ECO_REPORTS)/changed_nets.txt SDC=$(FUNC_SDC) REPORTS=$(ECO_REPORTS) OUTPUT=$@ $(PINNED) flow/eco_place.tcl,$(ECO))
	@grep -E "^(base cells removed|clock gate|chain|new cells)" $(ECO)/logs/eco_place.log

eco_place: $(ECO)/1_place.odb

# ROUTING
# Incremental global routing of the changed nets, detailed routing and
# antenna repair.
$(ECO_STAMPS)/route: flow/eco_route.tcl flow/kit.tcl $(ECO)/1_place.odb FORCE
	$(call stamp)

$(ECO)/2_route.odb: $(ECO_STAMPS)/route
	$(call run,eco_route,INPUT=$(ECO)/1_place.odb CHANGED=$(ECO_REPORTS)/changed_nets.txt REPORTS=$(ECO_REPORTS) \
	  ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ SPEF=$(ECO)/2_route.spef $(ROUTER) flow/eco_route.tcl,$(ECO))
	@grep -E "^nets rerouted|antenna repair rounds|Number of violations" $(ECO)/logs/eco_route.log | tail -n 3

eco_route: $(ECO)/2_route.odb

# TIMING ROUND
# Setup at the slow corner and hold at the fast corner in one round, on the
# routing stage's extraction scaled as sign-off scales it, with the base's
# cells held, then the routing script again on the nets that the repair
# changed.
$(ECO_STAMPS)/timing: flow/eco_timing.tcl flow/routed_eco.tcl flow/clock_tolerance.tcl flow/kit.tcl $(FUNC_SDC) \
  $(ECO)/patch.json $(ECO)/2_route.odb $(ECO_REPORTS)/changed_nets.txt FORCE
	$(call stamp)

$(ECO)/3_repair.odb: $(ECO_STAMPS)/timing
	$(call run,eco_timing,INPUT=$(ECO)/2_route.odb SPEF=$(ECO)/2_route.spef SDC=$(FUNC_SDC) PATCH=$(ECO)/patch.json \
	  REPORTS=$(ECO_REPORTS) ECO_CHANGED=$(ECO_REPORTS)/changed_nets.txt CHANGED=$(ECO_REPORTS)/repaired_nets.txt \
	  OUTPUT=$@ $(PINNED) flow/eco_timing.tcl,$(ECO))
	@grep -E "^(worst slack|endpoints under|base cells resized|nets to reroute)" $(ECO)/logs/eco_timing.log

$(ECO_STAMPS)/reroute: flow/eco_route.tcl flow/kit.tcl $(ECO)/3_repair.odb FORCE
	$(call stamp)

$(ECO)/4_reroute.odb: $(ECO_STAMPS)/reroute
	$(call run,eco_reroute,INPUT=$(ECO)/3_repair.odb CHANGED=$(ECO_REPORTS)/repaired_nets.txt REPORTS=$(ECO_REPORTS) \
	  ROUTE_THREADS=$(ROUTE_THREADS) OUTPUT=$@ SPEF=$(ECO)/4_reroute.spef $(ROUTER) flow/eco_route.tcl,$(ECO))
	@grep -E "^nets rerouted|antenna repair rounds|Number of violations" $(ECO)/logs/eco_reroute.log | tail -n 3

eco_timing: $(ECO)/4_reroute.odb

# FILL AND FINAL VIEWS
$(ECO_STAMPS)/fill: flow/10_fill.tcl flow/kit.tcl $(ECO)/4_reroute.odb FORCE
	$(call stamp)

$(ECO_FINAL_ODB): $(ECO_STAMPS)/fill
	$(call run,eco_fill,INPUT=$(ECO)/4_reroute.odb OUTPUT=$@ DEF=$(ECO)/final.def NETLIST=$(ECO)/final.v SPEF=$(ECO)/final.spef \
	  VIAS=$(ECO_REPORTS)/10_vias.txt $(PINNED) flow/10_fill.tcl,$(ECO))

eco_fill: $(ECO_FINAL_ODB)

# GDS AND PICTURE
$(ECO_STAMPS)/gds: flow/11_gds.py $(ECO_FINAL_ODB) FORCE
	$(call stamp)

$(ECO_FINAL_GDS): $(ECO_STAMPS)/gds
	$(call run,eco_gds,DEF=$(ECO)/final.def GDS=$@ VIAS=$(ECO_REPORTS)/10_vias.txt PICTURE=$(ECO_REPORTS)/layout.png \
	  $(KLAYOUT) -r flow/11_gds.py,$(ECO))
	@grep -E "cuts in the GDS|pin shapes" $(ECO)/logs/eco_gds.log

eco_gds: $(ECO_FINAL_GDS)

eco: $(ECO_FINAL_GDS)

clean-eco:
	rm -rf $(ECO)

# TIMING CORRELATION
# The worst paths of the ECO's sign-off run, timed again by the flow on the
# final layout with sign-off's capacitance scaling.
.PHONY: eco-correlation eco-bad-rtl

# PLANTED FAULTS
# Ten copies of the patched RTL, each with one fault in the SATURATED logic,
# must each fail a bench run that tests the register (eco/bad_rtl.py).
eco-bad-rtl: $(ECO_SRC)/patched.txt
	taskset -c $(FLOW_CPUS) python3 eco/bad_rtl.py --work $(ECO)/bad_rtl --jobs 3

eco-correlation:
	@python3 flow/eco_correlation.py --report build/signoff/$(DESIGN)_eco/report.json --odb $(ECO_FINAL_ODB) \
	  --spef $(ECO)/final.spef --work $(ECO)/correlation --output $(ECO_REPORTS)/correlation.txt --openroad "$(PINNED)"
