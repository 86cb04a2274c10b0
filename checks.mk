# CHECKS OUTSIDE THE FLOW
SIGNOFF_CONFIG = signoff/pxa.toml
SIGNOFF_DIR = build/signoff
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

KIT_SRAM_MODELS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: ci test-model cases-check signoff-function signoff-early reset-check check-slack

ci: test-model cases-check reset-check signoff-function cts check-slack check-floorplan signoff-early

# MODEL AND GENERATED CASES
test-model:
	python3 -m pytest -q tests/test_model.py

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# FOUR-STATE RESET
reset-check:
	$(SIM_FOUR_STATE) $(DESIGN_FILES) $(KIT_SRAM_MODELS) $(addprefix -v ,$(KIT_CELL_MODELS)) \
	  tests/reset/pxa_reset_tb.sv --top pxa_reset_tb > build/reset_check.log 2>&1 || { grep -v warning build/reset_check.log | tail -20; exit 1; }
	grep -q '^RESET PASS' build/reset_check.log

# SIGN-OFF
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

signoff-early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def --out $(SIGNOFF_DIR)/early

# FLOW GATES
check-slack: $(BUILD_DIR)/4_cts.odb
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/3_place.summary --stage place --pending signoff/pending
	python3 scripts/check_stage.py --summary $(BUILD_DIR)/reports/4_cts.summary --stage cts --pending signoff/pending
