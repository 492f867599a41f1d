# The hand-off set comes from the layout in HANDOFF_BUILD, the base's unless
# make signoff names the ECO's, and goes into that build folder.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_BUILD)/handoff_work
HANDOFF_LISTING := $(HANDOFF_BUILD)/reports/handoff.txt
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner)))
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(HANDOFF_VIEWS:%=%.lib) $(HANDOFF_VIEWS:%=%.sdc)

VOLTAGE_slow := 1.08
VOLTAGE_typ := 1.20
VOLTAGE_fast := 1.32

ODB_PYTHON := taskset -c $(FLOW_CPUS) openroad -python -no_init -exit
STA := taskset -c $(FLOW_CPUS) sta -no_init -no_splash -threads 4 -exit

# A view's stem is MODE_CORNER.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff views handoff-cases

# FINAL LAYOUT
# The layout is hashed into a stamp rather than named as a prerequisite, so
# that make handoff never starts a flow stage. make signoff builds it first.
LAYOUT_ODB := $(HANDOFF_BUILD)/final.odb
LAYOUT_GDS := $(HANDOFF_BUILD)/final.gds
LAYOUT_NETLIST := $(HANDOFF_BUILD)/final.v
LAYOUT_SPEF := $(HANDOFF_BUILD)/final.spef

# The text views name the final DEF and its sha256, since two builds of one
# commit write the same DEF but not the same database.
LAYOUT_DEF := $(HANDOFF_BUILD)/final.def

$(HANDOFF_BUILD)/stamps/handoff: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_ODB) $(LAYOUT_DEF) $(LAYOUT_GDS) $(LAYOUT_NETLIST) $(LAYOUT_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LAYOUT, NETLIST AND PARASITICS
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(LAYOUT_GDS) $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(LAYOUT_NETLIST) $@

$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_BUILD)/stamps/handoff
	@mkdir -p $(@D)
	cp $(LAYOUT_SPEF) $@

# ABSTRACT
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_BUILD)/stamps/handoff flow/12_abstract.tcl flow/13_handoff_lef.py flow/13_check_lef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run,12_abstract,INPUT=$(LAYOUT_ODB) LEF=$(HANDOFF_WORK)/$(DESIGN).abstract.lef $(PINNED) flow/12_abstract.tcl,$(HANDOFF_BUILD))
	$(call run,13_handoff_lef,$(ODB_PYTHON) flow/13_handoff_lef.py --odb $(LAYOUT_ODB) --layout $(LAYOUT_DEF) --abstract $(HANDOFF_WORK)/$(DESIGN).abstract.lef --output $@,$(HANDOFF_BUILD))
	$(call run,13_check_lef,$(ODB_PYTHON) flow/13_check_lef.py --odb $(LAYOUT_ODB) --lef $@,$(HANDOFF_BUILD))
	@grep -E "^(PASS|FAIL)" $(HANDOFF_BUILD)/logs/13_check_lef.log

# TIMING MODELS
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_BUILD)/stamps/handoff flow/12_views.tcl flow/corner_spef.tcl flow/13_handoff_liberty.py flow/13_check_liberty.tcl flow/kit.tcl \
  $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run,12_views_$*,INPUT=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) WORK=$(HANDOFF_WORK)/$*_lib SDC=constraints/$(DESIGN).$(call view_mode,$*).sdc \
	  MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) VOLTAGE=$(VOLTAGE_$(call view_corner,$*)) LAYOUT=$(LAYOUT_DEF) \
	  RAW=$(HANDOFF_WORK)/$*.raw.lib LIBERTY=$@ $(PINNED) flow/12_views.tcl,$(HANDOFF_BUILD))
	$(call run,13_check_liberty_$*,INPUT=$(LAYOUT_ODB) LIBERTY=$@ VOLTAGE=$(VOLTAGE_$(call view_corner,$*)) \
	  SDC=constraints/$(DESIGN).$(call view_mode,$*).sdc $(PINNED) flow/13_check_liberty.tcl,$(HANDOFF_BUILD))
	@grep -E "^(PASS|FAIL)" $(HANDOFF_BUILD)/logs/13_check_liberty_$*.log

# CONSTRAINTS
# Each mode and corner gets its own SDC with the port delays as numbers. It is
# read back by OpenSTA on the hand-off netlist and parasitics alone, and its
# port slacks must equal those of the committed SDC on the final layout, both
# on the extraction scaled for the corner.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_BUILD)/stamps/handoff flow/13_handoff_sdc.tcl flow/13_check_sdc.tcl flow/13_port_slacks.tcl flow/corner_spef.tcl flow/kit.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run,13_handoff_sdc_$*,INPUT=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) WORK=$(HANDOFF_WORK)/$*_sdc SDC=constraints/$(DESIGN).$(call view_mode,$*).sdc \
	  CORNER=$(call view_corner,$*) REFERENCE=$(HANDOFF_WORK)/$*.slacks.txt LAYOUT=$(LAYOUT_DEF) OUTPUT=$@ $(PINNED) flow/13_handoff_sdc.tcl,$(HANDOFF_BUILD))
	$(call run,13_check_sdc_$*,CORNER=$(call view_corner,$*) NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN).spef WORK=$(HANDOFF_WORK)/$*_check \
	  SDC=$@ REFERENCE=$(HANDOFF_WORK)/$*.slacks.txt $(STA) flow/13_check_sdc.tcl,$(HANDOFF_BUILD))
	@sed -n '/^group/,$$p' $(HANDOFF_BUILD)/logs/13_check_sdc_$*.log | tee $(HANDOFF_BUILD)/reports/handoff_sdc_$*.txt

# CORNERS OF THE CONSTRAINTS
# The port slacks of each slow and fast SDC's session must equal those of the
# repair stages' session, whose extraction is scaled as sign-off's.
HANDOFF_CORNER_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_BUILD)/reports/handoff_corner_$(mode)_$(corner).txt))

define corner_check
INPUT=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) SDC=constraints/$(DESIGN).$(1).sdc CORNER=$(2) WORK=$(3) REFERENCE=$(4) $(PINNED) flow/13_check_corner.tcl
endef

$(HANDOFF_BUILD)/reports/handoff_corner_%.txt: $(HANDOFF)/$(DESIGN)_%.sdc flow/13_check_corner.tcl flow/corner_timing.tcl flow/corner_spef.tcl
	$(call run,13_check_corner_$*,$(call corner_check,$(call view_mode,$*),$(call view_corner,$*),$(HANDOFF_WORK)/$*_corner,$(HANDOFF_WORK)/$*.slacks.txt),$(HANDOFF_BUILD))
	@sed -n '/^group/,$$p' $(HANDOFF_BUILD)/logs/13_check_corner_$*.log | tee $@

# HAND-OFF SET
# Every view present and not empty, the copies equal to the layout's own
# files, and the listing with sizes and checksums in $(HANDOFF_LISTING).
handoff: $(HANDOFF_FILES:%=$(HANDOFF)/%) $(HANDOFF_CORNER_CHECKS)
	@python3 flow/13_handoff_list.py --folder $(HANDOFF) --manifest $(DESIGN).sha256 --listing $(HANDOFF_LISTING) \
	  --copy $(DESIGN).gds=$(LAYOUT_GDS) --copy $(DESIGN).v=$(LAYOUT_NETLIST) --copy $(DESIGN).spef=$(LAYOUT_SPEF) \
	  $(HANDOFF_FILES)

views: handoff

# BAD VIEWS
# Each read-back check must fail on a view that its case in tests/cases spoils,
# and say why. The constraints are checked against the slow corner's own slacks.
define sdc_check
CORNER=slow NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN).spef WORK=$(CASES)/handoff_sdc_scaled SDC=$(1) REFERENCE=$(HANDOFF_WORK)/func_slow.slacks.txt $(STA) flow/13_check_sdc.tcl
endef

handoff-cases: handoff
	@mkdir -p $(CASES)
	$(call fails,handoff_lef_antenna,python3 tests/cases/handoff_lef_antenna.py $(HANDOFF)/$(DESIGN).lef $(CASES)/handoff_lef_antenna.lef && $(ODB_PYTHON) flow/13_check_lef.py --odb $(LAYOUT_ODB) --lef $(CASES)/handoff_lef_antenna.lef,s_axis_delay_tvalid has no ANTENNAGATEAREA)
	$(call fails,handoff_liberty_supply,python3 tests/cases/handoff_liberty_supply.py $(HANDOFF)/$(DESIGN)_func_slow.lib $(CASES)/handoff_liberty_supply.lib && INPUT=$(LAYOUT_ODB) LIBERTY=$(CASES)/handoff_liberty_supply.lib VOLTAGE=$(VOLTAGE_slow) SDC=$(FUNC_SDC) $(PINNED) flow/13_check_liberty.tcl,m_axis_pixel_tlast has no related_ground_pin)
	$(call fails,handoff_sdc_budget,python3 tests/cases/handoff_sdc_budget.py $(HANDOFF)/$(DESIGN)_func_slow.sdc $(CASES)/handoff_sdc_budget.sdc && $(call sdc_check,$(CASES)/handoff_sdc_budget.sdc),s_axis_delay_. in setup: worst slack)
	$(call fails,handoff_sdc_unmatched,python3 tests/cases/handoff_sdc_unmatched.py $(HANDOFF)/$(DESIGN)_func_slow.sdc $(CASES)/handoff_sdc_unmatched.sdc && $(call sdc_check,$(CASES)/handoff_sdc_unmatched.sdc),port 's_axis_sample_tredy' not found)
	$(call fails,handoff_sdc_unconstrained,python3 tests/cases/handoff_sdc_unconstrained.py $(HANDOFF)/$(DESIGN)_func_slow.sdc $(CASES)/handoff_sdc_unconstrained.sdc && $(call sdc_check,$(CASES)/handoff_sdc_unconstrained.sdc),missing set_output_delay)
	$(call fails,handoff_corner_nominal,INPUT=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) SDC=$(FUNC_SDC) OUTPUT=$(CASES)/handoff_corner_nominal.txt FLOW=flow $(PINNED) tests/cases/handoff_corner_nominal.tcl && $(call corner_check,func,slow,$(CASES)/handoff_corner_scaled,$(CASES)/handoff_corner_nominal.txt),in the views' session)
	$(call fails,handoff_listing_truncated,python3 tests/cases/handoff_listing_truncated.py $(HANDOFF) $(CASES)/handoff_listing_truncated && python3 flow/13_handoff_list.py --folder $(CASES)/handoff_listing_truncated --manifest $(DESIGN).sha256 --listing $(CASES)/handoff_listing_truncated.txt --copy $(DESIGN).gds=$(LAYOUT_GDS) $(HANDOFF_FILES),$(DESIGN).gds differs from $(LAYOUT_GDS))
