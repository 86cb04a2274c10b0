# CHECKS ON THE LAYOUT
# Each check reads the last stage that the flow has built and never rebuilds
# it, so that a check cannot start the flow. A missing file fails the check.
PHYSICAL_STAGE ?= $(lastword $(foreach stage,4_cts 5_route 6_eco,$(if $(wildcard $(BUILD_DIR)/$(stage).odb),$(stage))))
PHYSICAL_DB ?= $(BUILD_DIR)/$(PHYSICAL_STAGE).odb
# The routed stages' extraction, whose RC corners each check reads at its
# own corner
PHYSICAL_SPEF ?= $(firstword $(wildcard $(if $(filter 6_eco,$(PHYSICAL_STAGE)),$(BUILD_DIR)/final/$(TOP).spef) \
  $(BUILD_DIR)/$(PHYSICAL_STAGE).spef))
PHYSICAL_DEF ?= $(BUILD_DIR)/final/$(TOP).def
PHYSICAL_GDS ?= $(BUILD_DIR)/final/$(TOP).gds
SCAN_CHAIN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
PHYSICAL_DIR ?= build/checks/$(RUN)
CHECK_THREADS ?= 4
EQUIV_WALL ?= 3600
KIT_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# A fault script, sourced on the database before a check reads it
FAULT ?=

.PHONY: check-physical check-clock-tree check-scan-shift check-equivalence check-top-metal check-utilization \
  check-supply-pins check-metal-mask slack-table test-physical-checks test-slack-table

check-physical: check-clock-tree check-scan-shift check-equivalence check-top-metal check-utilization

check-clock-tree check-scan-shift check-equivalence $(PHYSICAL_DIR)/netlist.v: THREADS = $(CHECK_THREADS)

define need_file
	@test -f "$(1)" || { echo "FAIL $(2): no file $(1)"; exit 1; }
endef

# NETLIST OF THE LAYOUT
$(PHYSICAL_DIR)/netlist.v: FORCE
	$(call need_file,$(PHYSICAL_DB),netlist)
	@mkdir -p $(@D)
	@rm -f $@
	STAGE=script NETLIST_DB=$(PHYSICAL_DB) NETLIST_OUT=$@ $(PNR_CMD) -log $(PHYSICAL_DIR)/netlist.log \
	  scripts/write_netlist.tcl > /dev/null 2>&1 || { tail -20 $(PHYSICAL_DIR)/netlist.log; exit 1; }

# CLOCK TREE
# Insertion delay, skew and slew of core_clk, one corner a session
check-clock-tree:
	$(call need_file,$(PHYSICAL_DB),clock tree)
	@mkdir -p $(PHYSICAL_DIR)
	@rm -f $(PHYSICAL_DIR)/clock_slow.txt $(PHYSICAL_DIR)/clock_fast.txt
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(PHYSICAL_DB) CLOCK_SPEF="$(if $(PHYSICAL_SPEF),$(basename $(PHYSICAL_SPEF)).$$corner.spef)" \
	    CLOCK_REPORT=$(PHYSICAL_DIR)/clock_$$corner.txt \
	    STAGE=script $(PNR_CMD) -log $(PHYSICAL_DIR)/clock_$$corner.log scripts/check_clock_tree.tcl > /dev/null 2>&1 \
	    || { tail -20 $(PHYSICAL_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@echo "clock tree of $(PHYSICAL_DB)"
	python3 scripts/clock_tree_table.py $(PHYSICAL_DIR)/clock_slow.txt $(PHYSICAL_DIR)/clock_fast.txt --pending tb/pending

# SCAN SHIFT
# Shift mode through every chain of the layout's netlist
check-scan-shift: $(PHYSICAL_DIR)/netlist.v
	$(call need_file,$(SCAN_CHAIN_REPORT),scan shift)
	@rm -f $(PHYSICAL_DIR)/scan_shift.log
	$(call sim_netlist,$< $(KIT_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) tests/scan/pxa_scan_tb.sv,pxa_scan_tb,+chains=$(SCAN_CHAIN_REPORT)) \
	  > $(PHYSICAL_DIR)/scan_shift.log 2>&1 || { grep -iv warning $(PHYSICAL_DIR)/scan_shift.log | tail -24; exit 1; }
	@grep -E '^(chain|SCAN)' $(PHYSICAL_DIR)/scan_shift.log
	@grep -q '^SCAN PASS' $(PHYSICAL_DIR)/scan_shift.log

# EQUIVALENCE
# The layout's netlist against the RTL in the functional mode, the scan
# outputs taken off both
EQUIV_DIR ?= $(shell readlink -f build)/checks/$(RUN)/equivalence
EQUIV_HINTS = $(shell readlink -f $(SYNTH_DIR))/stages

check-equivalence: $(PHYSICAL_DIR)/netlist.v
	@test -d "$(EQUIV_HINTS)" || { echo "FAIL equivalence: no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	@grep -qE '  (.*/)?rtl/[^/ ]+\.sv$$' $(SYNTH_DIR)/synth.sig || { echo "FAIL equivalence: no RTL file in $(SYNTH_DIR)/synth.sig"; exit 1; }
	@grep -E '  (.*/)?rtl/[^/ ]+\.sv$$' $(SYNTH_DIR)/synth.sig | sha256sum --check --quiet - \
	  || { echo "FAIL equivalence: the RTL has changed since $(SYNTH_DIR) was synthesized"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/remove_ports.py --netlist $< --top $(TOP) --ports scan_out --out $(EQUIV_DIR)/in/netlist.v
	$(call equiv_reference,$(EQUIV_DIR)/in/reference.v) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(call equiv_job,$(EQUIV_DIR)/job.yaml,$(EQUIV_HINTS),$(EQUIV_WALL))
	@cd $(EQUIV_DIR) && start=$$(date +%s) && { $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; } ; \
	  tail -1 run.log; echo "equivalence of $(PHYSICAL_DB): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0

# TOPMETAL2
check-top-metal:
	$(PYTHON_EXE) scripts/check_top_metal.py --gds $(PHYSICAL_GDS) --layer-map $(KIT_LAYER_MAP)

# UTILIZATION
# A revision's known miss stands in the pending list under this key
UTILIZATION_PENDING_KEY ?= routed_utilization
check-utilization:
	python3 scripts/check_utilization.py --def $(PHYSICAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --settings flow/pxa/settings.mk --target $(UTILIZATION) --pending tb/pending --pending-key $(UTILIZATION_PENDING_KEY)

# METAL1 MASK
# A change in metal alone must leave Metal1's mask as the start's, compared
# as merged shapes of the two GDS files (about ten minutes).
METAL_MASK_START ?= build/flow/final/final/$(TOP).gds

check-metal-mask:
	$(call need_file,$(METAL_MASK_START),metal mask)
	$(call need_file,$(PHYSICAL_GDS),metal mask)
	$(PYTHON_EXE) scripts/check_metal_mask.py --start $(METAL_MASK_START) --result $(PHYSICAL_GDS)

# SUPPLY PINS
# Either revision fits the chip's one slot, so the final's VDD and VSS pins
# must be the base's, shape by shape.
SUPPLY_REFERENCE_DEF ?= build/flow/base/final/$(TOP).def

check-supply-pins:
	python3 scripts/check_supply_pins.py --reference $(SUPPLY_REFERENCE_DEF) --design $(PHYSICAL_DEF)

# FLOW AGAINST SIGN-OFF
# The last stage's worst endpoints against those of the whole sign-off of the
# same run, as a table for the run record
SLACK_FLOW ?= $(BUILD_DIR)/reports/6_eco.endpoints.tsv
SLACK_SIGNOFF ?= $(SIGNOFF_DIR)/whole-$(RUN)
SLACK_TOLERANCE ?= 0.05

slack-table:
	@mkdir -p $(PHYSICAL_DIR)
	python3 scripts/compare_slack.py --signoff $(SLACK_SIGNOFF) --flow $(SLACK_FLOW) --tolerance $(SLACK_TOLERANCE) \
	  --out $(PHYSICAL_DIR)/slack_table.rst

# BAD INPUTS
# Each check must fail on its deliberate fault, with the message that the
# fault should give. These runs write to a folder of their own and leave the
# checks' results alone.
FAULT_DIR = build/checks/$(RUN)/faults
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define expect_failure
	@if $(1) > $(FAULT_DIR)/$(2).log 2>&1; then \
	  tail -20 $(FAULT_DIR)/$(2).log; echo "FAIL $(2): passed on a bad input"; exit 1; \
	elif ! grep -qE '$(3)' $(FAULT_DIR)/$(2).log; then \
	  tail -20 $(FAULT_DIR)/$(2).log; echo "FAIL $(2): failed, but without '$(3)'"; exit 1; \
	else \
	  grep -E '$(3)' $(FAULT_DIR)/$(2).log | head -6; echo "PASS $(2): failed on its bad input"; \
	fi
endef

test-physical-checks:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,$(SUBMAKE) check-clock-tree PHYSICAL_DIR=$(FAULT_DIR)/clock \
	  FAULT=tests/faults/clock_macro_late.tcl,clock_tree,^FAIL .*(insertion|skew|slew))
	$(call expect_failure,$(SUBMAKE) check-scan-shift PHYSICAL_DIR=$(FAULT_DIR)/scan \
	  FAULT=tests/faults/scan_input_rewired.tcl,scan_shift,^chain .*FAIL|SCAN FAIL)
	$(call expect_failure,$(SUBMAKE) check-equivalence PHYSICAL_DIR=$(FAULT_DIR)/equivalence \
	  EQUIV_DIR=$(shell readlink -f build)/checks/$(RUN)/faults/equivalence/proof \
	  FAULT=tests/faults/equivalence_gate_swapped.tcl,equivalence,^equivalence of .*: exit 1 after)
	$(PYTHON_EXE) tests/faults/top_metal_gds.py --out $(FAULT_DIR)/top_metal2.gds
	$(call expect_failure,$(SUBMAKE) check-top-metal PHYSICAL_GDS=$(FAULT_DIR)/top_metal2.gds,top_metal,^FAIL 1 shapes on TopMetal2)
	$(PYTHON_EXE) tests/faults/top_metal_gds.py --lines --out $(FAULT_DIR)/top_metal2_lines.gds
	$(call expect_failure,$(SUBMAKE) check-top-metal PHYSICAL_GDS=$(FAULT_DIR)/top_metal2_lines.gds,top_metal_spacing,^FAIL TopMetal2 wide-line spacing)
	@printf 'not a stream\n' > $(FAULT_DIR)/unreadable.gds
	$(call expect_failure,$(SUBMAKE) check-top-metal PHYSICAL_GDS=$(FAULT_DIR)/unreadable.gds,top_metal_unreadable,^FAIL .* cannot be read)
	$(call expect_failure,$(SUBMAKE) check-utilization PHYSICAL_DEF=$(FAULT_DIR)/missing.def,utilization_missing,^FAIL .* does not exist)
	python3 tests/faults/spares_removed.py --def $(PHYSICAL_DEF) --out $(FAULT_DIR)/no_spares.def
	$(call expect_failure,$(SUBMAKE) check-utilization PHYSICAL_DEF=$(FAULT_DIR)/no_spares.def,utilization_spares,^FAIL no spare cells)
	@rm -f $(FAULT_DIR)/no_spares.def
	$(call expect_failure,python3 scripts/check_utilization.py --def $(BUILD_DIR)/3_place.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --settings tests/faults/utilization_target.mk,utilization,^FAIL utilization)
	python3 tests/faults/supply_pin_moved.py --def $(SUPPLY_REFERENCE_DEF) --out $(FAULT_DIR)/supply_pins.def
	$(call expect_failure,$(SUBMAKE) check-supply-pins \
	  PHYSICAL_DEF=$(FAULT_DIR)/supply_pins.def,supply_pins,^FAIL VSS TopMetal1 .* only in the design)
	$(call expect_failure,$(SUBMAKE) check-supply-pins \
	  PHYSICAL_DEF=$(FAULT_DIR)/missing.def,supply_pins_missing,^FAIL supply pins: design .*: no such file)
	@rm -f $(FAULT_DIR)/supply_pins.def

# The slack table's bad inputs are copies of the flow's endpoint table, so
# they need a run whose last stage wrote one, and its whole sign-off.
test-slack-table:
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/slack_changed.py --table $(SLACK_FLOW) --out $(FAULT_DIR)/slack_changed.tsv
	$(call expect_failure,$(SUBMAKE) slack-table SLACK_FLOW=$(FAULT_DIR)/slack_changed.tsv \
	  PHYSICAL_DIR=$(FAULT_DIR)/slack,slack_changed,^FAIL .* over the tolerance)
	python3 tests/faults/slack_changed.py --drop --table $(SLACK_FLOW) --out $(FAULT_DIR)/slack_dropped.tsv
	$(call expect_failure,$(SUBMAKE) slack-table SLACK_FLOW=$(FAULT_DIR)/slack_dropped.tsv \
	  PHYSICAL_DIR=$(FAULT_DIR)/slack,slack_dropped,^FAIL .* not in the flow.s table)
	$(call expect_failure,$(SUBMAKE) slack-table SLACK_FLOW=$(FAULT_DIR)/missing.tsv \
	  PHYSICAL_DIR=$(FAULT_DIR)/slack,slack_missing,^FAIL slack table: .* cannot be read)
