# HAND-OFF VIEWS
# Abstract, timing models, netlist, parasitics and constraints of the routed
# block, from the last stage's database. As the physical checks do, the views
# read what the flow has built and never start the flow: `make gds views`
# builds both.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB ?= $(BUILD_DIR)/6_eco.odb
VIEWS_NETLIST ?= $(BUILD_DIR)/final/$(TOP).v
VIEWS_GDS ?= $(BUILD_DIR)/final/$(TOP).gds
VIEWS_SPEF ?= $(BUILD_DIR)/final/$(TOP).spef
VIEW_CORNERS = slow fast
VIEW_MODES = func shift

VIEW_FILES = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_SETTINGS = TOP $(KIT_SETTINGS) RC_SCALE_slow RC_SCALE_fast

.PHONY: views check-views test-view-checks pin-table

views: $(VIEWS_DIR)/manifest.txt

# SIGNATURE
# Every view is written again when the content of the routed database, the
# netlist, the GDS, the scripts or the settings changes.
$(VIEWS_WORK)/views.sig: flow/pxa/views.tcl $(FLOW_TCL) $(PNR_HOOKS) constraints/pxa_func.sdc constraints/pxa_shift.sdc \
  constraints/pxa_common.sdc scripts/scale_spef.py views.mk FORCE
	$(call need_file,$(VIEWS_DB),views)
	$(call need_file,$(VIEWS_NETLIST),views)
	$(call need_file,$(VIEWS_GDS),views)
	$(call need_file,$(VIEWS_SPEF),views)
	@mkdir -p $(@D)
	@{ sha256sum $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_SPEF) $(filter-out FORCE,$^); \
	  printf '%s\n' $(foreach name,$(VIEW_SETTINGS),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One layout session for each view: $(1) the view, $(2) its log, $(3) its settings
define view_session
	$(3) VIEW=$(1) $(PNR_CMD) -log $(VIEWS_WORK)/$(2).log flow/pxa/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# ABSTRACT
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/views.sig
	$(call view_session,abstract,abstract)

# NETLIST
# The scan-inserted netlist that the last stage wrote
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_WORK)/views.sig
	cp $(VIEWS_NETLIST) $@

# PARASITICS
# The last stage's extraction, the same that the flow and sign-off time
$(VIEWS_WORK)/$(TOP).nominal.spef: $(VIEWS_WORK)/views.sig
	cp $(VIEWS_SPEF) $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/$(TOP).nominal.spef
	python3 scripts/scale_spef.py --spef $< --factor $(RC_SCALE_$*) --out $@

# CONSTRAINTS
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc): $(VIEWS_DIR)/$(TOP)_%.sdc: \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	$(call view_session,constraints,constraints_$*,VIEW_MODE=$*)

# TIMING MODELS
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef
	$(call view_session,model,model_$*,VIEW_CORNER=$*)

# MANIFEST
# The views with their checksums, and the GDS that `make gds` wrote
$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES)
	@{ echo "views of $(VIEWS_DB)"; sha256sum $(VIEW_FILES) $(VIEWS_GDS); } > $@
	@cat $@

# READ-BACK
# Each view read once into the tool that takes it: the abstract into the
# layout tool beside the routed block, the netlist with each corner's
# parasitics under each mode's constraints, and each timing model as one cell
# of a wrapper, whose port arcs must match those of the netlist.
READ_BACK_DIR = $(VIEWS_DIR)/readback
ARC_TOLERANCE = 0.02
READ_BACKS = "netlist func slack $(VIEWS_DIR)/$(TOP)_func.sdc" "netlist shift worst $(VIEWS_DIR)/$(TOP)_shift.sdc" \
  "netlist arcs arcs tests/views/port_arcs.sdc" "model arcs arcs tests/views/port_arcs.sdc"

# Every read-back runs even after one has failed, so that a miss at the slow
# corner does not hide the fast corner, and the target fails at the end.
check-views:
	$(call need_file,$(VIEWS_DIR)/manifest.txt,read-back)
	@rm -rf $(READ_BACK_DIR) && mkdir -p $(READ_BACK_DIR)
	@failed=""; \
	ABSTRACT_LEF=$(VIEWS_DIR)/$(TOP).lef ABSTRACT_DB=$(VIEWS_DB) $(PNR_CMD) -log $(READ_BACK_DIR)/abstract.log \
	  scripts/check_abstract.tcl > /dev/null 2>&1 || failed="$$failed abstract"; \
	grep -E '^(abstract|PASS|FAIL)' $(READ_BACK_DIR)/abstract.log; \
	for corner in $(VIEW_CORNERS); do \
	  for read_back in $(READ_BACKS); do \
	    set -- $$read_back; name=$$1_$${corner}_$$2; \
	    if READ_BACK=$$1 READ_BACK_CORNER=$$corner READ_BACK_FIGURES=$$3 READ_BACK_SDC=$$4 \
	      READ_BACK_REPORT=$(READ_BACK_DIR)/$$name.txt $(PNR_CMD) -log $(READ_BACK_DIR)/$$name.log \
	      scripts/read_back_timing.tcl > /dev/null 2>&1; then \
	      cat $(READ_BACK_DIR)/$$name.txt; \
	    else \
	      grep -E '^FAIL|Error' $(READ_BACK_DIR)/$$name.log; tail -5 $(READ_BACK_DIR)/$$name.log; failed="$$failed $$name"; \
	    fi; \
	  done; \
	  python3 scripts/compare_arcs.py --netlist $(READ_BACK_DIR)/netlist_$${corner}_arcs.txt \
	    --model $(READ_BACK_DIR)/model_$${corner}_arcs.txt --tolerance $(ARC_TOLERANCE) || failed="$$failed arcs_$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL read-back:$$failed"; exit 1; fi; \
	echo "PASS read-back: abstract, netlist and models at $(VIEW_CORNERS)"

# BAD VIEWS
# Each read-back check must fail on a doctored copy of a view: a signal pin
# moved to Metal4, a TopMetal2 obstruction, a SPEF without one loaded net,
# and the fast model against the slow netlist.
test-view-checks: FAULT_DIR = $(VIEWS_DIR)/faults
test-view-checks:
	$(call need_file,$(READ_BACK_DIR)/model_fast_arcs.txt,bad views)
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	sed -e '0,/^      LAYER Metal2 ;$$/s//      LAYER Metal4 ;/' $(VIEWS_DIR)/$(TOP).lef > $(FAULT_DIR)/pin_layer.lef
	$(call expect_failure,ABSTRACT_LEF=$(FAULT_DIR)/pin_layer.lef ABSTRACT_DB=$(VIEWS_DB) $(PNR_CMD) scripts/check_abstract.tcl,abstract_pin_layer,^FAIL abstract: pin .* layer Metal4)
	sed -e 's/^  OBS$$/&\n    LAYER TopMetal2 ;\n     RECT  0 0 2876 2163.26 ;/' $(VIEWS_DIR)/$(TOP).lef > $(FAULT_DIR)/top_metal.lef
	$(call expect_failure,ABSTRACT_LEF=$(FAULT_DIR)/top_metal.lef ABSTRACT_DB=$(VIEWS_DB) $(PNR_CMD) scripts/check_abstract.tcl,abstract_top_metal,^FAIL abstract: .*TopMetal2)
	awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
	  $(VIEWS_DIR)/$(TOP)_slow.spef > $(FAULT_DIR)/$(TOP)_slow.spef
	ln -sf $(abspath $(VIEWS_DIR)/$(TOP).v) $(FAULT_DIR)/$(TOP).v
	$(call expect_failure,VIEWS_DIR=$(FAULT_DIR) READ_BACK=netlist READ_BACK_CORNER=slow READ_BACK_FIGURES=worst \
	  READ_BACK_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc READ_BACK_REPORT=$(FAULT_DIR)/spef.txt $(PNR_CMD) scripts/read_back_timing.tcl,spef_net_missing,^FAIL read-back: no parasitics)
	$(call expect_failure,python3 scripts/compare_arcs.py --netlist $(READ_BACK_DIR)/netlist_slow_arcs.txt \
	  --model $(READ_BACK_DIR)/model_fast_arcs.txt --tolerance $(ARC_TOLERANCE),arcs_corner,^FAIL arcs: .* differs)

# PIN TABLE
# doc/pin_table.inc, which the integration notes include, from the routed
# DEF. FLOW_RUN names the flow run in the tables.
FLOW_RUN ?= $(RUN)

pin-table:
	$(call need_file,$(BUILD_DIR)/final/$(TOP).def,pin table)
	python3 scripts/pin_table.py --def $(BUILD_DIR)/final/$(TOP).def --run $(FLOW_RUN) \
	  --command "make pin-table RUN=$(RUN) FLOW_RUN=$(FLOW_RUN)" --out doc/pin_table.inc
