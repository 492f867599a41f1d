VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast typ

# FLOW OR COPIED FILES
VIEW_SOURCE := $(if $(wildcard $(STAMPS)/fill),$(BUILD),$(abspath $(BUILD)))

HANDOFF := $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc

.PHONY: views

# ABSTRACT
$(VIEWS)/$(DESIGN).lef: $(VIEW_SOURCE)/final.odb flow/12_abstract.tcl
	@mkdir -p $(@D)
	$(call run,12_abstract,INPUT=$< LEF=$@ $(PINNED) flow/12_abstract.tcl)
	@grep -E "^(PASS|FAIL)" $(LOGS)/12_abstract.log

# TIMING MODELS
$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_SOURCE)/final.odb $(VIEW_SOURCE)/final.spef $(FUNC_SDC) flow/12_views.tcl flow/kit.tcl
	@mkdir -p $(@D)
	$(call run,12_views_$*,INPUT=$< SPEF=$(VIEW_SOURCE)/final.spef SDC=$(FUNC_SDC) CORNER=$* LIBERTY=$@ $(PINNED) flow/12_views.tcl)
	@grep -E "^(PASS|FAIL|typ:)" $(LOGS)/12_views_$*.log

# NETLIST, PARASITICS AND CONSTRAINTS
$(VIEWS)/$(DESIGN).v: $(VIEW_SOURCE)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(VIEW_SOURCE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(@D)
	cp $< $@

# HAND-OFF VIEWS
views: $(HANDOFF)
	@ls -l $(wildcard $(HANDOFF))
