VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast typ

HANDOFF := $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc

.PHONY: views

# ABSTRACT
$(VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb flow/12_abstract.tcl
	@mkdir -p $(@D)
	$(call run,12_abstract,INPUT=$< LEF=$@ $(PINNED) flow/12_abstract.tcl)
	@grep -E "^(PASS|FAIL)" $(LOGS)/12_abstract.log

# TIMING MODELS
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef $(FUNC_SDC) flow/12_views.tcl flow/kit.tcl
	@mkdir -p $(@D)
	$(call run,12_views_$*,INPUT=$< SPEF=$(BUILD)/final.spef SDC=$(FUNC_SDC) CORNER=$* LIBERTY=$@ $(PINNED) flow/12_views.tcl)
	@grep -E "^(PASS|FAIL|typ:)" $(LOGS)/12_views_$*.log

# NETLIST, PARASITICS AND CONSTRAINTS
$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).%.sdc: constraints/$(DESIGN).%.sdc
	@mkdir -p $(@D)
	cp $< $@

# HAND-OFF VIEWS
views: $(HANDOFF)
	@ls -l $(wildcard $(HANDOFF))
