# CHECKS OUTSIDE THE FLOW
SIGNOFF_CONFIG ?= signoff/pxa.toml
SIGNOFF_DIR = build/signoff
# Cores for the whole sign-off, and its own options (--record writes runs/signoff.csv)
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
DESIGN_JSON ?= design.json
DESIGN_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
# Sign-off variables of the revision, beyond its run
SIGNOFF_VARS ?=

KIT_SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: signoff test-check-slack signoff-function-lp signoff-function-pxa8 ci ci-final ci-eco1 ci-lp signoff-function-eco1 test-model cases-check signoff-function signoff-early reset-check check-slack picture

ci: test-model test-check-slack cases-check reset-check signoff-function signoff-function-eco1 signoff-function-lp signoff-function-pxa8 gds check-slack check-floorplan signoff-early check-physical ci-final ci-eco1 test-reset-check-eco1 ci-lp ci-pxa8

# MODEL AND GENERATED CASES
test-model:
	python3 -m pytest -q tests/test_model.py

CASES_BUILD ?= build/cases

cases-check:
	rm -rf $(CASES_BUILD) $(CASES_BUILD)_final $(CASES_BUILD)_eco1 $(CASES_BUILD)_pxa8 && mkdir -p $(CASES_BUILD) $(CASES_BUILD)_final $(CASES_BUILD)_eco1 $(CASES_BUILD)_pxa8
	python3 model/gen_cases.py --out $(CASES_BUILD)
	diff -r tests/cases $(CASES_BUILD)
	python3 model/gen_cases.py --revision 1 --out $(CASES_BUILD)_final
	diff -r tests/cases_final $(CASES_BUILD)_final
	python3 model/gen_cases.py --revision 2 --out $(CASES_BUILD)_eco1
	diff -r tests/cases_eco1 $(CASES_BUILD)_eco1
	python3 model/gen_cases.py --revision 2 --lanes 8 --out $(CASES_BUILD)_pxa8
	diff -r tests/cases_pxa8 $(CASES_BUILD)_pxa8

# FOUR-STATE RESET
# CONFIG after reset by revision, from the interface note's "Registers".
# CTRL reads 0 after reset in every revision.
RESET_CONFIG_base = 0010
RESET_CONFIG_final = 0110
RESET_CONFIG_eco1 = 0210
RESET_CONFIG_lp = 0210
RESET_CONFIG_pxa8 = 0208
RESET_CONFIG = $(RESET_CONFIG_$(RUN))
RESET_SOURCES = $(KIT_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) tests/reset/pxa_reset_tb.sv
RESET_DIR = build/reset/$(RUN)
RESET_NETLIST = $(BUILD_DIR)/final/$(TOP).v

.PHONY: reset-check-netlist test-reset-check test-reset-check-eco1

# The revision's sources are made first, and its file list is read when the
# check runs, since a clean checkout has neither.
reset-check: $(RTL_FILES) $(DESIGN_JSON)
	@test -n "$(RESET_CONFIG)" || { echo "FAIL reset check: no CONFIG reset value for revision $(RUN)"; exit 1; }
	@mkdir -p build
	$(SIM_FOUR_STATE) $$(python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))") $(RESET_SOURCES) \
	  --top pxa_reset_tb +config=$(RESET_CONFIG) > build/reset_check.log 2>&1 || { grep -v warning build/reset_check.log | tail -20; exit 1; }
	grep -q '^RESET PASS' build/reset_check.log

# The routed netlist of the run, which is read and never rebuilt here. The
# bench holds scan_en and scan_mode at 0.
reset-check-netlist:
	@test -n "$(RESET_CONFIG)" || { echo "FAIL reset check: no CONFIG reset value for revision $(RUN)"; exit 1; }
	$(call need_file,$(RESET_NETLIST),reset check)
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/reset_check_netlist.log
	@start=$$(date +%s%N); \
	$(call sim_netlist,$(RESET_NETLIST) $(RESET_SOURCES),pxa_reset_tb,+config=$(RESET_CONFIG)) \
	  > $(RESET_DIR)/reset_check_netlist.log 2>&1; status=$$?; \
	echo "reset check of $(RESET_NETLIST): exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -E '^(CTRL|CONFIG|STATUS|unknown|RESET) ' $(RESET_DIR)/reset_check_netlist.log; \
	test $$status -eq 0 || { grep -iv warning $(RESET_DIR)/reset_check_netlist.log | tail -20; exit 1; }
	@grep -q '^RESET PASS' $(RESET_DIR)/reset_check_netlist.log

# The check must fail on a copy of the netlist whose CTRL.slow flip-flop has
# lost its reset, at the CTRL read and nowhere else.
test-reset-check: FAULT_DIR = $(RESET_DIR)/faults

test-reset-check:
	$(call need_file,$(RESET_NETLIST),reset check fault)
	@mkdir -p $(FAULT_DIR)
	python3 tests/faults/reset_slow_cut.py --netlist $(RESET_NETLIST) --out $(FAULT_DIR)/slow_reset_cut.v
	$(call expect_failure,$(SUBMAKE) reset-check-netlist RESET_NETLIST=$(FAULT_DIR)/slow_reset_cut.v RESET_DIR=$(FAULT_DIR),reset_slow,^CTRL after reset: read)
	@grep -q '^RESET FAIL: 1 checks failed' $(FAULT_DIR)/reset_check_netlist.log \
	  || { echo "FAIL reset_slow: more than the CTRL read failed"; exit 1; }
	@rm -f $(FAULT_DIR)/slow_reset_cut.v

# CI checks the eco1 netlist that ci-eco1 lays out, and the fault on it. The
# whole sign-off reads its netlist once the layout is built. Neither order
# applies to a check made on its own, which never starts the flow.
test-reset-check-eco1: $(if $(filter ci,$(MAKECMDGOALS)),| ci-eco1)
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory reset-check-netlist RUN=eco1
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory test-reset-check RUN=eco1

reset-check-netlist: $(if $(filter signoff,$(MAKECMDGOALS)),| gds)

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

signoff-early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_DIR)/early$(if $(filter-out base,$(RUN)),-$(RUN))

# FLOW GATES
# The routed layout is timed as sign-off times it, and the ECO stage closes
# what the routing stage leaves, so the routing stage's slack is only shown.
check-slack: $(BUILD_DIR)/reports/6_eco.summary
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/3_place.summary --stage place --pending tb/pending --revision $(RUN)
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/4_cts.summary --stage cts --pending tb/pending --revision $(RUN)
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/5_route.summary --stage route --routed --slack-shown --pending tb/pending --revision $(RUN)
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/6_eco.summary --stage eco --routed --pending tb/pending --revision $(RUN)
	python3 scripts/check_scan_enable.py --report $(BUILD_DIR)/reports/6_eco.scan_enable --budget $(SCAN_ENABLE_BUDGET)

# scan_en is timed in shift mode with the scan ports' input budget (the
# shift constraints' SCAN PORTS), and its paths must be reported and met.
SCAN_ENABLE_BUDGET = 6.0

# The gate fails on a slack below its revision's listed figure, on a row
# that lists none, and on a row of another revision. The scan enable's gate
# fails on a report with no path from scan_en (as the constraints that held
# it constant gave), a violated path, a wrong budget, a missing scene, a
# cut-off path, a line it does not know and a missing report.
test-check-slack: FAULT_DIR = build/faults/check-slack
test-check-slack:
	@mkdir -p $(FAULT_DIR)
	printf 'slow  setup wns   -1.532 tns     -10.00  hold wns    0.100 tns       0.00\nfast  setup wns    2.000 tns       0.00  hold wns    0.030 tns       0.00\n' > $(FAULT_DIR)/place.summary
	printf 'flow_place_setup_lp  -0.200 ns at slow\nflow_place_setup_final  the row of another revision\n' > $(FAULT_DIR)/pending
	$(call expect_failure,python3 scripts/check_stage.py --summary $(FAULT_DIR)/place.summary --stage place --pending $(FAULT_DIR)/pending --revision lp,check_slack_below,^FAIL place slow setup wns -1.532 ns.*below the -0.200 ns)
	$(call expect_failure,python3 scripts/check_stage.py --summary $(FAULT_DIR)/place.summary --stage place --pending $(FAULT_DIR)/pending --revision final,check_slack_no_figure,^FAIL place slow setup wns -1.532 ns: row flow_place_setup_final lists no slack)
	$(call expect_failure,python3 scripts/check_stage.py --summary $(FAULT_DIR)/place.summary --stage place --pending $(FAULT_DIR)/pending --revision base,check_slack_other_revision,^FAIL place slow setup wns -1.532 ns)
	sed 's/-1.532/-0.150/' $(FAULT_DIR)/place.summary > $(FAULT_DIR)/place_listed.summary
	python3 scripts/check_stage.py --summary $(FAULT_DIR)/place_listed.summary --stage place --pending $(FAULT_DIR)/pending --revision lp | grep '^OPEN place slow setup wns -0.150 ns'
	python3 scripts/check_scan_enable.py --report tests/flow/scan_enable.rpt --budget $(SCAN_ENABLE_BUDGET) | grep '^PASS scan enable: 2 paths'
	printf 'No paths found.\n\nNo paths found.\n' > $(FAULT_DIR)/untimed.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/untimed.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_untimed,^FAIL scan enable: .*no path from scan_en is timed)
	sed 's/8.400   slack (MET)/-0.100   slack (VIOLATED)/' tests/flow/scan_enable.rpt > $(FAULT_DIR)/violated.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/violated.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_violated,^FAIL scan enable: .*max slack -0.100 ns)
	sed 's/6.000    8.000 ^ input external delay/2.000    4.000 ^ input external delay/' tests/flow/scan_enable.rpt > $(FAULT_DIR)/budget.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/budget.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_budget,^FAIL scan enable: .*input delay 2.000 ns)
	awk '/^Startpoint/ { paths++ } paths < 2' tests/flow/scan_enable.rpt > $(FAULT_DIR)/max_only.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/max_only.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_no_min,^FAIL scan enable: .*no min path)
	sed '/Path Type: min/,$$d' tests/flow/scan_enable.rpt > $(FAULT_DIR)/truncated.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/truncated.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_truncated,^FAIL scan enable: .*lists no)
	{ cat tests/flow/scan_enable.rpt; echo 'Warning: scene shift_fast has no parasitics'; } > $(FAULT_DIR)/unparsed.rpt
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/unparsed.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_unparsed,^FAIL scan enable: .*line not understood)
	$(call expect_failure,python3 scripts/check_scan_enable.py --report $(FAULT_DIR)/missing.rpt --budget $(SCAN_ENABLE_BUDGET),scan_enable_missing,^FAIL scan enable: cannot read)

# FINAL REVISION
# CI routes the final revision too, for its supply pins against the base's.
# It is built by a make of its own, and the settings that this make takes
# from its run are kept out of that make's environment, where they would
# stand in for the final's.
RUN_SETTINGS = BUILD_DIR SYNTH_DIR RTL_FILES SIGNOFF_CONFIG MACRO_TABLE MIN_STREET OUTLINE_DEF DESIGN_JSON SIGNOFF_VARS LAYOUT_DEF PHYSICAL_STAGE PHYSICAL_DB \
  PHYSICAL_SPEF PHYSICAL_DEF PHYSICAL_GDS SCAN_CHAIN_REPORT PHYSICAL_DIR EQUIV_DIR VIEWS_DIR VIEWS_DB VIEWS_NETLIST VIEWS_GDS FLOW_RUN
WITHOUT_RUN_SETTINGS = env $(addprefix -u ,$(RUN_SETTINGS))

ci-final:
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory gds RUN=final
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-supply-pins RUN=final

# ECO1 REVISION
# CI runs the change's bench, and its change in metal on the final's routed
# layout, whose own check must also fail on a moved cell.
signoff-function-eco1: eco1-src
	signoff run $(SIGNOFF_CONFIG) -D variant=eco1 -D design=$(ECO1_DIR)/design.json --only lock,design,bench --out $(SIGNOFF_DIR)/function-eco1

# LP REVISION
# CI runs the lp revision's locked bench on its RTL, proves its RTL against
# eco1's where the registers are kept, lays it out, and compares its supply
# pins with the base's.
signoff-function-lp: lp-src
	signoff run $(SIGNOFF_CONFIG) -D variant=lp -D design=$(LP_DIR)/design.json --only lock,design,bench --out $(SIGNOFF_DIR)/function-lp

# PXA8 LEVEL
# CI runs the derivative's bench, coverage and mutants on its RTL, its
# four-state reset check, its placement with the floorplan check and the
# early sign-off, and its layout to GDS with the flow's gates and the
# physical checks.
signoff-function-pxa8: pxa8-src
	signoff run signoff/pxa8.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function-pxa8

.PHONY: ci-pxa8
ci-pxa8: pxa8-src
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory reset-check RUN=pxa8
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-floorplan RUN=pxa8
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory signoff-early RUN=pxa8
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory gds RUN=pxa8
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-slack RUN=pxa8
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-physical RUN=pxa8

ci-lp:
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-lp-rtl test-check-lp-rtl RUN=lp
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory gds RUN=lp
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-supply-pins RUN=lp

ci-eco1:
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory gds RUN=eco1
	$(WITHOUT_RUN_SETTINGS) $(MAKE) --no-print-directory check-supply-pins RUN=eco1

# PICTURE
# doc/layout.png is generated by this target from the named DEF, the base
# revision's routed layout, which is not made here
LAYOUT_DEF ?= $(BUILD_DIR)/final/$(TOP).def

picture:
	@test -f $(LAYOUT_DEF) || { echo "FAIL picture: no DEF $(LAYOUT_DEF)"; exit 1; }
	python3 scripts/layout_picture.py --def $(LAYOUT_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --png doc/layout.png

# WHOLE SIGN-OFF
# Rebuilds the run of record to GDS, runs the project's own checks, then the
# whole sign-off command on that run. The base is the supply pins' reference,
# so only the final revision is held to it.
SIGNOFF_CHECKS = gds reset-check check-slack check-floorplan check-physical
ifeq ($(RUN),final)
SIGNOFF_CHECKS += check-supply-pins
endif
# The eco1 revision is laid out from its RTL in the base's outline and
# supply pins, as the final revision is, and hands over its own views.
ifeq ($(RUN),eco1)
SIGNOFF_CHECKS = gds reset-check reset-check-netlist check-slack check-floorplan check-physical check-supply-pins views check-views
check-views: | views
endif

# The lp revision is laid out again from its RTL in the base's outline and
# supply pins, hands over its own views, and its RTL is proved against
# eco1's where the clock gates keep the registers (eco/lp-equiv.mk).
ifeq ($(RUN),lp)
SIGNOFF_CHECKS = gds reset-check reset-check-netlist check-slack check-floorplan check-physical check-supply-pins views check-views \
  $(if $(wildcard eco/lp-equiv.mk),check-lp-rtl)
check-views: | views
endif

# The 8-lane derivative has its own outline and pins, and hands over its
# own views.
ifeq ($(RUN),pxa8)
SIGNOFF_CHECKS = gds reset-check reset-check-netlist check-slack check-floorplan check-physical views check-views
check-views: | views
endif

# The layout and its extraction come first, and the checks run in a make of
# their own, since each reads the last stage that stands when make reads its
# files.
signoff: $(filter gds,$(SIGNOFF_CHECKS))
	$(MAKE) --no-print-directory report
	$(MAKE) --no-print-directory $(filter-out gds,$(SIGNOFF_CHECKS))
	signoff run $(SIGNOFF_WHOLE_CONFIG) -D run=$(RUN) $(SIGNOFF_VARS) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/whole-$(RUN)

# KIT'S EXTRA DRC RULES
# Sign-off's drc with the kit's extra rules on, on the routed GDS of RUN, in
# a folder of its own (a run of about an hour or more, on one core each).
EXTRA_DRC_CONFIG = $(if $(filter signoff/pxa8.toml,$(SIGNOFF_CONFIG)),signoff/pxa8-extra.toml,signoff/pxa-extra.toml)
# The whole run leaves the extra rules to that drc run.
SIGNOFF_WHOLE_CONFIG = $(if $(filter signoff/pxa8.toml,$(SIGNOFF_CONFIG)),signoff/pxa8-main-rules.toml,signoff/pxa-main-rules.toml)
EXTRA_DRC_CORES ?= 2
.PHONY: extra-drc
extra-drc:
	signoff run $(EXTRA_DRC_CONFIG) -D run=$(RUN) $(SIGNOFF_VARS) --only drc -j $(EXTRA_DRC_CORES) --out $(SIGNOFF_DIR)/extra-$(RUN)

# WORKLOAD POWER TABLE
# Power of a signed-off layout by group, clock network split out, on the
# inputs of sign-off's power check in the sign-off folder POWER_TABLE_RUN:
# its layout, typical-corner parasitics, port loads and the workload's
# activity (scripts/power_table.tcl in the open layout tool, then
# scripts/power_table.py). The groups must add up to sign-off's power_mw
# within 1%. The workload holds 24 pushes (model/gen_cases.py, workload).
POWER_TABLE_RUN ?= $(SIGNOFF_DIR)/whole-$(RUN)
POWER_TABLE_DIR = $(POWER_TABLE_RUN)/power-table
POWER_TABLE_PUSHES = 24
POWER_TABLE_PERIOD_NS := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' constraints/pxa_func.sdc)
POWER_TABLE_LIBS = $(KIT_FLOW_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(call kit_view,lib/$(macro)_typ_1p20V_25C.lib,sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib))

.PHONY: power-table

power-table:
	@for file in $(POWER_TABLE_RUN)/report.json $(POWER_TABLE_RUN)/layout/final.odb $(POWER_TABLE_RUN)/parasitics/typ_1p20V_25C.spef \
	  $(POWER_TABLE_RUN)/power/ports.sdc $(POWER_TABLE_RUN)/activity/activity.tcl; do \
	  test -f $$file || { echo "FAIL power table: no $$file"; exit 1; }; done
	@mkdir -p $(POWER_TABLE_DIR)
	cd $(POWER_TABLE_DIR) && POWER_LIBS="$(POWER_TABLE_LIBS)" POWER_DB=$(abspath $(POWER_TABLE_RUN))/layout/final.odb \
	  POWER_SPEF=$(abspath $(POWER_TABLE_RUN))/parasitics/typ_1p20V_25C.spef POWER_SDC=$(abspath $(POWER_TABLE_RUN))/power/ports.sdc \
	  POWER_ACTIVITY=$(abspath $(POWER_TABLE_RUN))/activity/activity.tcl POWER_OUT=$(abspath $(POWER_TABLE_DIR)) \
	  $(EXTRACT_EXE) -no_init -no_splash -exit -threads 1 $(abspath scripts/power_table.tcl) > $(abspath $(POWER_TABLE_DIR))/power_table.log 2>&1 \
	  || { tail -5 $(abspath $(POWER_TABLE_DIR))/power_table.log; exit 1; }
	@grep -q '^SCRIPT FINISHED' $(POWER_TABLE_DIR)/power_table.log || { echo "FAIL power table: the layout tool did not finish"; exit 1; }
	python3 scripts/power_table.py --dir $(POWER_TABLE_DIR) --period-ns $(POWER_TABLE_PERIOD_NS) --pushes $(POWER_TABLE_PUSHES) \
	  --report $(POWER_TABLE_RUN)/report.json \
	  --liberty $(POWER_TABLE_LIBS) --spef $(POWER_TABLE_RUN)/parasitics/typ_1p20V_25C.spef > $(POWER_TABLE_DIR)/table.rst
	@head -40 $(POWER_TABLE_DIR)/table.rst

# The groups must fail to add up once a group's rows are taken out
.PHONY: test-power-table
test-power-table:
	@test -f $(POWER_TABLE_DIR)/instances.tsv || { echo "FAIL test-power-table: run make power-table first"; exit 1; }
	@mkdir -p $(FAULT_DIR)/power_table
	cp $(POWER_TABLE_DIR)/clock_nets.tsv $(POWER_TABLE_DIR)/pins.tsv $(FAULT_DIR)/power_table/
	grep -v '	memory	' $(POWER_TABLE_DIR)/instances.tsv > $(FAULT_DIR)/power_table/instances.tsv
	$(call expect_failure,python3 scripts/power_table.py --dir $(FAULT_DIR)/power_table --period-ns $(POWER_TABLE_PERIOD_NS) \
	  --pushes $(POWER_TABLE_PUSHES) --report $(POWER_TABLE_RUN)/report.json --liberty $(POWER_TABLE_LIBS) \
	  --spef $(POWER_TABLE_RUN)/parasitics/typ_1p20V_25C.spef,power_table,^FAIL power table: groups add up)
