ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_REPORTS := $(ECO)/reports
ECO_STAMPS := $(ECO)/stamps
ECO_FINAL_ODB := $(ECO)/final.odb
ECO_FINAL_GDS := $(ECO)/final.gds
ECO_GATES := eco/error_flags.txt
ROUTER_PYTHON := taskset -c $(ROUTE_CPUS) openroad -python -no_init -exit

# The base's sources stay as they are, and each patch applies to a copy.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCES := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# The patched RTL is listed when a recipe runs, after the copy exists.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco-src eco-synth eco-base eco eco_flags eco_fill eco_gds eco-timing eco-margins eco-spare-check eco-test eco-cases bad-flags clean-eco

# PATCHED SOURCES
# The copy is patched in a folder of its own and takes its place only when
# every patch applied without fuzz, so a missing patch, a hunk that does not
# match or a patch already in the base's sources fails the target.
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
# The base's script and settings on the patched RTL, for the equivalence
# check. The change itself is the gate list, not this netlist.
$(ECO_STAMPS)/synth: flow/synth.tcl flow/kit.tcl $(ECO_STAMPS)/src FORCE
	$(call stamp,$(N_LANES))

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth | $(ECO_SRC)/patched.txt
	$(call run,eco_synth,RTL="$(ECO_RTL)" REPORTS=$(ECO_REPORTS) OUTPUT=$@ $(YOSYS) flow/synth.tcl,$(ECO))

eco-synth: $(ECO)/1_synth.v

# RELEASE 1.3 BASE
# The change is made on release 1.3's masks, so the rebuilt base's final DEF
# must be the one that every build of release 1.3 wrote.
BASE_DEF := $(BUILD)/final.def
BASE_DEF_SHA256 := 7c49f37614c95500200ddd13fac80361ef058569fa705a3097f7eccb794d47ad

define base_check
(actual=$$(sha256sum $(1) | cut -d ' ' -f 1); \
if [ "$$actual" = "$(BASE_DEF_SHA256)" ]; then echo "PASS: $(1) is release 1.3's final DEF (sha256 $$actual)"; \
else echo "FAIL: $(1) has sha256 $$actual and is not release 1.3's final DEF ($(BASE_DEF_SHA256))"; exit 1; fi)
endef

$(ECO_REPORTS)/base_check.txt: FORCE
	@mkdir -p $(@D)
	@$(call base_check,$(BASE_DEF)) > $@.new; status=$$?; cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new $@; exit 1; fi; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-base: $(ECO_REPORTS)/base_check.txt

# METAL-ONLY CHANGE
# The gate list is made of spares found by query on the base's final
# database, the flags are connected one at a time, and only the nets whose
# pins changed are routed, with every other wire held.
$(REPORTS)/scan_order.txt: $(BUILD)/6_scan_stitch.odb ;

$(ECO_STAMPS)/flags: flow/eco_flags.py $(ECO_GATES) $(BUILD)/final.odb $(REPORTS)/scan_order.txt $(ECO_REPORTS)/base_check.txt FORCE
	$(call stamp)

$(ECO)/1_flags.odb: $(ECO_STAMPS)/flags
	$(call run,eco_flags,$(ROUTER_PYTHON) flow/eco_flags.py --odb $(BUILD)/final.odb --gates $(ECO_GATES) \
	  --order $(REPORTS)/scan_order.txt --chains $(REPORTS)/scan_chains.txt --reports $(ECO_REPORTS) \
	  --threads $(ROUTE_THREADS) --output $@,$(ECO))
	@grep -E "^(clock of|reset of|scan enable of|chain [0-9]|new cluster|base nets|nets with|routing time|antenna|nets rerouted)" $(ECO)/logs/eco_flags.log
	@cmp -s $(ECO_REPORTS)/eco_change_table.txt eco/change_table.txt || { diff $(ECO_REPORTS)/eco_change_table.txt eco/change_table.txt; \
	  echo "eco/change_table.txt is not the table that flow/eco_flags.py wrote"; rm -f $@; exit 1; }

eco_flags: $(ECO)/1_flags.odb

# FILL AND FINAL VIEWS
# The fill is the base's, and the fill stage finds no free site to add to.
$(ECO_STAMPS)/fill: flow/10_fill.tcl flow/kit.tcl $(ECO)/1_flags.odb FORCE
	$(call stamp)

$(ECO_FINAL_ODB): $(ECO_STAMPS)/fill
	$(call run,eco_fill,INPUT=$(ECO)/1_flags.odb OUTPUT=$@ DEF=$(ECO)/final.def NETLIST=$(ECO)/final.v SPEF=$(ECO)/final.spef \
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

# TIMING THROUGH THE CHANGE
# Setup at the slow corner and hold at the fast corner of every path through
# a cell of the change or a net routed again, against the release's bounds,
# and the flags' clock slew at the typical corner, each corner in a session
# of its own. The base is timed the same way for the comparison below.
ECO_TIMING := $(ECO)/timing
ECO_SETUP_MIN := 0.946
ECO_HOLD_MIN := 0.05

define eco_corner
INPUT=$(1) SDC=$(FUNC_SDC) SPEF=$(2) CORNER=$(3) WORK=$(ECO_TIMING)/scaled_$(4) SETUP_MIN=$(ECO_SETUP_MIN) HOLD_MIN=$(ECO_HOLD_MIN) \
  OUTPUT=$(ECO_TIMING)/$(4)_$(3) $(5) $(PINNED) flow/eco_timing.tcl > $(ECO_TIMING)/$(4)_$(3).log 2>&1
endef

eco-timing:
	@mkdir -p $(ECO_TIMING)
	@status=0; for corner in slow fast typ; do \
	  $(call eco_corner,$(ECO_FINAL_ODB),$(ECO)/final.spef,$$corner,eco,CHANGE=$(ECO_REPORTS)/eco_change_table.txt REROUTED=$(ECO_REPORTS)/eco_rerouted.txt) || status=1; \
	  grep -E "^(worst|flag clock|FAIL)" $(ECO_TIMING)/eco_$$corner.log; \
	  grep -q "^PASS" $(ECO_TIMING)/eco_$$corner.log && echo "$$corner: PASS" || { tail -n 5 $(ECO_TIMING)/eco_$$corner.log; echo "$$corner: FAIL"; status=1; }; \
	done; exit $$status

# MARGINS AWAY FROM THE CHANGE
# Every endpoint whose worst path passes through no cell or rerouted net of
# the change keeps its slack within 10 ps of the base's.
eco-margins:
	@status=0; for corner in slow fast; do \
	  $(call eco_corner,$(FINAL_ODB),$(BUILD)/final.spef,$$corner,base,) || { tail -n 5 $(ECO_TIMING)/base_$$corner.log; status=1; }; \
	  python3 flow/eco_compare.py --base $(ECO_TIMING)/base_$$corner.endpoints --eco $(ECO_TIMING)/eco_$$corner.endpoints \
	    --through $(ECO_TIMING)/eco_$$corner.through --name "$$corner" || status=1; \
	done; exit $$status

# SPARES KEPT AND USED
# Every spare that the change table does not name keeps its ties, and every
# one that it names holds the connections that the table gives it.
$(ECO_REPORTS)/spare_check.txt: $(REPORTS)/spare_groups.txt $(ECO_FINAL_ODB) flow/check_spares.tcl
	@INPUT=$(ECO_FINAL_ODB) SPARE_GROUPS=$(REPORTS)/spare_groups.txt CHANGE=$(ECO_REPORTS)/eco_change_table.txt \
	  $(PINNED) flow/check_spares.tcl > $(ECO)/logs/spare_check.log 2>&1; status=$$?; \
	grep -E "^(spares|spare cell area|ties added|used|PASS|FAIL)" $(ECO)/logs/spare_check.log | tee $@.new; \
	[ $$status -eq 0 ] && mv $@.new $@

eco-spare-check: $(ECO_REPORTS)/spare_check.txt

eco: $(ECO_REPORTS)/base_check.txt $(ECO_FINAL_GDS) $(ECO)/1_synth.v $(ECO_REPORTS)/spare_check.txt

clean-eco:
	rm -rf $(ECO)

# PLANTED FAULTS IN THE FLAGS
# Five copies of the patched RTL, each with one fault in the flags, must each
# fail a bench run of the patched bench.
bad-flags: $(ECO_SRC)/patched.txt
	cd $(ECO_SRC) && taskset -c $(FLOW_CPUS) python3 $(CURDIR)/tests/bad_flags.py --sources . --work $(abspath $(ECO))/bad_flags --jobs 3

# CI
# The patched model's tests, and the ECO configuration's lock, design and
# bench on the patched copy.
eco-test: $(ECO_SRC)/patched.txt
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/ci_signoff_eco

# BAD INPUTS
# A base DEF with one cell moved, the spare check without the change table
# and with a wrong net in it, the bound on hold through the change, the stage
# with a reach that no spare meets, and the margin comparison of the base
# against itself, which passes.
ECO_CASES := $(ECO)/cases
MOVE_ONE_CELL := sed '/ + PLACED ( /{s// + PLACED ( 1/;:rest;n;b rest}'

eco-cases: $(ECO_FINAL_ODB)
	@mkdir -p $(ECO_CASES)
	$(call fails,eco_base_moved,$(MOVE_ONE_CELL) $(BASE_DEF) > $(ECO_CASES)/final.def && $(call base_check,$(ECO_CASES)/final.def),is not release 1.3's final DEF)
	$(call fails,eco_spare_untabled,INPUT=$(ECO_FINAL_ODB) SPARE_GROUPS=$(REPORTS)/spare_groups.txt $(PINNED) flow/check_spares.tcl,is not tied by a spare tie)
	$(call fails,eco_spare_wrong_net,sed 's/D=eco_write_error_next/D=eco_read_error_next/' $(ECO_REPORTS)/eco_change_table.txt > $(ECO_CASES)/change_table.txt && INPUT=$(ECO_FINAL_ODB) SPARE_GROUPS=$(REPORTS)/spare_groups.txt CHANGE=$(ECO_CASES)/change_table.txt $(PINNED) flow/check_spares.tcl,not eco_read_error_next as the change table gives)
	$(call fails,eco_timing_hold_bound,($(subst $(ECO_TIMING)/eco_fast,$(ECO_CASES)/hold_bound,$(subst HOLD_MIN=$(ECO_HOLD_MIN),HOLD_MIN=0.5,$(call eco_corner,$(ECO_FINAL_ODB),$(ECO)/final.spef,fast,eco,CHANGE=$(ECO_REPORTS)/eco_change_table.txt REROUTED=$(ECO_REPORTS)/eco_rerouted.txt))); status=$$?; cat $(ECO_CASES)/hold_bound.log; exit $$status),is under 0.5 ns)
	$(call fails,eco_flags_reach,$(ROUTER_PYTHON) flow/eco_flags.py --odb $(BUILD)/final.odb --gates $(ECO_GATES) --order $(REPORTS)/scan_order.txt --chains $(REPORTS)/scan_chains.txt --reports $(ECO_CASES)/reach --reach 10 --output $(ECO_CASES)/reach.odb,no free spare inv_1 within 10 um)
	$(call passes,eco_margins_same,python3 flow/eco_compare.py --base $(ECO_TIMING)/base_slow.endpoints --eco $(ECO_TIMING)/base_slow.endpoints --through $(ECO_TIMING)/eco_slow.through --name base,largest difference away from the change 0.0 ps)
