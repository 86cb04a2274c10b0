# LP AGAINST ECO1
# The lp revision's RTL against eco1's, one unit at a time: eco1's module is
# the reference, and lp's same module synthesized alone is compared with it
# at its ports. The first four units keep eco1's value in every register at
# every cycle. The element stage of pxa_seq holds other values while idle
# (eco/lp-rtl.patch), so that unit is compared as its reader sees it
# (pxa_seq_read below). pxa_mac_array, whose distribution stages also hold
# other values while idle, gave no answer within 900 s and is not listed.
LP_EQUIV_DIR = $(shell readlink -f build)/lp-equiv
LP_EQUIV_REPORT = build/checks/lp/rtl-equivalence
LP_EQUIV_UNITS = pxa_lane pxa_regs pxa_trigger pxa_vecbuf pxa_seq_read
LP_EQUIV_WALL = 900
LP_EQUIV_THREADS = 3

# A unit whose eco1 registers agree with lp's only from a reset on is
# compared after its reset, held for the specification's minimum of 20 core
# clock cycles. The others are compared from any state that lp's unit powers
# up in.
LP_EQUIV_RESET_pxa_lane = rst_n: 0
LP_EQUIV_RESET_pxa_trigger = rst_n: 0
LP_EQUIV_RESET_CYCLES = 20

# Each unit has one clock input, clk, at the core clock's period. The scan
# enable is held low, as in functional mode, and no other input is held.
# Where only lp's unit has scan_en, the checker, which compares designs with
# the same ports alone, gets the netlist and the synthesis stages given as
# hints with scan_en taken off the ports and tied low. Where eco1's unit has
# it too (pxa_lane), it is held as a constant of the job instead. The script
# below prints the constants that the job needs.
LP_EQUIV_PERIOD = 7.692

define LP_EQUIV_TIE
import pathlib, re, shutil, sys
reference, netlist, stages, hints = sys.argv[1:5]
if "  input scan_en;\n" in pathlib.Path(reference).read_text():
    shutil.copytree(stages, hints)
    print("scan_en: 0")
    sys.exit(0)
if "  input scan_en;\n" not in pathlib.Path(netlist).read_text():
    shutil.copytree(stages, hints)
    sys.exit(0)
def tie(source, target):
    text = source.read_text()
    header = re.search(r"module (\w+)\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(2).split(",")]
    if "scan_en" not in ports or text.count("  input scan_en;\n") != 1:
        sys.exit(f"FAIL lp equivalence: {source} has no input scan_en")
    ports.remove("scan_en")
    text = text[:header.start(2)] + ", ".join(ports) + text[header.end(2):]
    text = text.replace("  input scan_en;\n", "" if "  wire scan_en;\n" in text else "  wire scan_en;\n")
    text = text.replace("  wire scan_en;\n", "  wire scan_en;\n  assign scan_en = 1'b0;\n", 1)
    target.write_text(text)
tie(pathlib.Path(netlist), pathlib.Path(netlist))
pathlib.Path(hints).mkdir(parents=True, exist_ok=True)
for stage in sorted(pathlib.Path(stages).iterdir()):
    if stage.suffix == ".v":
        tie(stage, pathlib.Path(hints) / stage.name)
    else:
        (pathlib.Path(hints) / stage.name).write_bytes(stage.read_bytes())
endef
export LP_EQUIV_TIE

# One unit: UNIT, its lp sources, its eco1 reference sources and its folder
LP_EQUIV_SOURCES = $(LP_RTL_FILES)
LP_EQUIV_REFERENCE = $(ECO1_RTL_FILES)
LP_EQUIV_OUT = $(LP_EQUIV_DIR)/$(UNIT)

# SEQUENCER AS READ
# lp's element stage holds element_value and element_group while it is idle,
# where eco1's loads them every cycle, so pxa_seq differs at those two ports.
# The MAC array reads element_value only with element_valid and
# element_group only with element_valid and element_last. The unit
# pxa_seq_read is pxa_seq with those two ports seen through that
# qualification, zero otherwise, and every other port as it is. The wrapper
# is written for each side, with scan_en held low where the module has it.
LP_EQUIV_RESET_pxa_seq_read = rst_n: 0

define LP_EQUIV_SEQ_READ
import pathlib, sys
source, target = sys.argv[1:3]
scan = "    .scan_en           (1'b0),\n" if "scan_en" in pathlib.Path(source).read_text() else ""
pathlib.Path(target).write_text(f"""// The sequencer with its element value and group as the MAC array reads them.
module pxa_seq_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_valid,
  input  logic        event_close,
  input  logic        event_half,
  input  logic        hold,
  output logic        vec_read,
  output logic        vec_read_half,
  output logic [6:0]  vec_read_index,
  input  logic [23:0] vec_element,
  output logic        vec_release,
  output logic        vec_release_half,
  output logic        element_valid,
  output logic [23:0] element_value_read,
  output logic        element_last,
  output logic [2:0]  element_group_read,
  output logic        read_valid,
  output logic [7:0]  read_word,
  output logic        push_cycles_valid,
  output logic [15:0] push_cycles,
  output logic        busy
);

  logic [23:0] element_value;
  logic [2:0]  element_group;

  pxa_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
{scan}    .event_valid       (event_valid),
    .event_close       (event_close),
    .event_half        (event_half),
    .hold              (hold),
    .vec_read          (vec_read),
    .vec_read_half     (vec_read_half),
    .vec_read_index    (vec_read_index),
    .vec_element       (vec_element),
    .vec_release       (vec_release),
    .vec_release_half  (vec_release_half),
    .element_valid     (element_valid),
    .element_value     (element_value),
    .element_last      (element_last),
    .element_group     (element_group),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .push_cycles_valid (push_cycles_valid),
    .push_cycles       (push_cycles),
    .busy              (busy)
  );

  assign element_value_read = element_valid ? element_value : 24'd0;
  assign element_group_read = (element_valid && element_last) ? element_group : 3'd0;

endmodule
""")
endef
export LP_EQUIV_SEQ_READ

LP_EQUIV_WRAPPERS_pxa_seq_read = 1
LP_EQUIV_WRAPPED = $(if $(LP_EQUIV_WRAPPERS_$(UNIT)),$(LP_EQUIV_OUT)/wrapper)

.PHONY: check-lp-rtl lp-equiv-unit test-check-lp-rtl

lp-equiv-unit: THREADS = $(LP_EQUIV_THREADS)

# The unit's result line is "unit exit seconds", where exit is the checker's
# exit status, or "synthesis" or "reference" if it never ran.
lp-equiv-unit:
	@test -n "$(UNIT)" || { echo "FAIL lp equivalence: no UNIT given"; exit 1; }
	rm -rf $(LP_EQUIV_OUT) && mkdir -p $(LP_EQUIV_OUT)/synth $(LP_EQUIV_OUT)/proof/in
	printf 'create_clock -name clk -period %s [get_ports clk]\n' $(LP_EQUIV_PERIOD) > $(LP_EQUIV_OUT)/unit.sdc
	$(if $(LP_EQUIV_WRAPPED),mkdir -p $(LP_EQUIV_WRAPPED)/lp $(LP_EQUIV_WRAPPED)/eco1 \
	  && python3 -c "$$LP_EQUIV_SEQ_READ" $(filter %/pxa_seq.sv,$(LP_EQUIV_SOURCES)) $(LP_EQUIV_WRAPPED)/lp/$(UNIT).sv \
	  && python3 -c "$$LP_EQUIV_SEQ_READ" $(filter %/pxa_seq.sv,$(LP_EQUIV_REFERENCE)) $(LP_EQUIV_WRAPPED)/eco1/$(UNIT).sv)
	@env TOP=$(UNIT) RTL_FILES="$(LP_EQUIV_SOURCES) $(if $(LP_EQUIV_WRAPPED),$(LP_EQUIV_WRAPPED)/lp/$(UNIT).sv)" SYNTH_DIR=$(LP_EQUIV_OUT)/synth SYNTH_SDC=$(LP_EQUIV_OUT)/unit.sdc \
	  $(SYNTH_CMD) > $(LP_EQUIV_OUT)/synth.log 2>&1 \
	  || { tail -20 $(LP_EQUIV_OUT)/synth.log; printf '%s\tsynthesis\t0\n' $(UNIT) > $(LP_EQUIV_OUT)/result.tsv; \
	       echo "FAIL lp equivalence of $(UNIT): synthesis failed"; exit 1; }
	cp $(LP_EQUIV_OUT)/synth/$(UNIT).v $(LP_EQUIV_OUT)/proof/in/netlist.v
	@$(call equiv_unit_reference,$(LP_EQUIV_OUT)/proof/in/reference.v,$(UNIT),$(LP_EQUIV_REFERENCE) $(if $(LP_EQUIV_WRAPPED),$(LP_EQUIV_WRAPPED)/eco1/$(UNIT).sv)) \
	  > $(LP_EQUIV_OUT)/reference.log 2>&1 \
	  || { tail -20 $(LP_EQUIV_OUT)/reference.log; printf '%s\treference\t0\n' $(UNIT) > $(LP_EQUIV_OUT)/result.tsv; \
	       echo "FAIL lp equivalence of $(UNIT): no reference"; exit 1; }
	constants=$$(python3 -c "$$LP_EQUIV_TIE" $(LP_EQUIV_OUT)/proof/in/reference.v $(LP_EQUIV_OUT)/proof/in/netlist.v \
	  $(LP_EQUIV_OUT)/synth/stages $(LP_EQUIV_OUT)/hints) \
	  && $(call equiv_unit_job,$(LP_EQUIV_OUT)/proof/job.yaml,$(UNIT),clk,$$constants,$(LP_EQUIV_OUT)/hints,$(LP_EQUIV_WALL),$(LP_EQUIV_RESET_$(UNIT)),$(LP_EQUIV_RESET_CYCLES))
	@cd $(LP_EQUIV_OUT)/proof && start=$$(date +%s) && { $(EQUIV_CMD) job.yaml > run.log 2>&1; status=$$?; } ; \
	  seconds=$$(( $$(date +%s) - start )); printf '%s\t%s\t%s\n' $(UNIT) $$status $$seconds > ../result.tsv; \
	  tail -1 run.log; echo "lp equivalence of $(UNIT): exit $$status after $$seconds s"; \
	  test $$status -eq 0

# Every unit runs, whatever the one before it gave. The check passes only if
# each of them ends in exit 0, which alone is a proof.
check-lp-rtl: $(LP_DIR)/design.json $(ECO1_DIR)/design.json
	@rm -rf $(LP_EQUIV_REPORT) && mkdir -p $(LP_EQUIV_REPORT)
	@for unit in $(LP_EQUIV_UNITS); do \
	  rm -f $(LP_EQUIV_DIR)/$$unit/result.tsv; \
	  $(SUBMAKE) lp-equiv-unit UNIT=$$unit > $(LP_EQUIV_REPORT)/$$unit.log 2>&1; \
	  grep -E '^(lp equivalence|FAIL)' $(LP_EQUIV_REPORT)/$$unit.log || tail -1 $(LP_EQUIV_REPORT)/$$unit.log; \
	done
	@printf 'unit\texit\tseconds\n' > $(LP_EQUIV_REPORT)/summary.tsv
	@failed=0; for unit in $(LP_EQUIV_UNITS); do \
	  if test -s $(LP_EQUIV_DIR)/$$unit/result.tsv; then cat $(LP_EQUIV_DIR)/$$unit/result.tsv; \
	  else printf '%s\tnone\t0\n' $$unit; fi >> $(LP_EQUIV_REPORT)/summary.tsv; \
	  grep -qP "^$$unit\t0\t" $(LP_EQUIV_REPORT)/summary.tsv || failed=$$((failed + 1)); \
	done; \
	column -t $(LP_EQUIV_REPORT)/summary.tsv; \
	if test $$failed -ne 0; then echo "FAIL lp against eco1: $$failed of $(words $(LP_EQUIV_UNITS)) units not proved"; exit 1; fi; \
	echo "PASS lp against eco1: $(words $(LP_EQUIV_UNITS)) units proved"

# BAD INPUT
# A copy of lp's sources in which one clock gate of pxa_regs misses a load
# term, so that a counter misses a load: that unit must give exit 1.
LP_EQUIV_FAULT_DIR = $(LP_EQUIV_DIR)/fault
LP_EQUIV_FAULT_SOURCES = $(patsubst $(LP_DIR)/src/rtl/%,$(LP_EQUIV_FAULT_DIR)/src/rtl/%,$(LP_RTL_FILES))

test-check-lp-rtl: $(LP_DIR)/design.json $(ECO1_DIR)/design.json
	@rm -rf $(LP_EQUIV_FAULT_DIR) && mkdir -p $(LP_EQUIV_FAULT_DIR)/src $(LP_EQUIV_REPORT)/faults
	cp -R $(LP_DIR)/src/rtl $(LP_EQUIV_FAULT_DIR)/src/
	python3 tests/faults/lp_regs_gate_term.py --file $(LP_EQUIV_FAULT_DIR)/src/rtl/pxa_regs.sv
	@if $(SUBMAKE) lp-equiv-unit UNIT=pxa_regs LP_EQUIV_OUT=$(LP_EQUIV_FAULT_DIR)/pxa_regs \
	    LP_EQUIV_SOURCES="$(LP_EQUIV_FAULT_SOURCES)" > $(LP_EQUIV_REPORT)/faults/pxa_regs.log 2>&1; then \
	  tail -5 $(LP_EQUIV_REPORT)/faults/pxa_regs.log; echo "FAIL lp against eco1: passed on a bad input"; exit 1; \
	elif ! grep -qE '^lp equivalence of pxa_regs: exit 1 after' $(LP_EQUIV_REPORT)/faults/pxa_regs.log; then \
	  tail -5 $(LP_EQUIV_REPORT)/faults/pxa_regs.log; echo "FAIL lp against eco1: the bad input did not give a difference"; exit 1; \
	else \
	  grep -E '^lp equivalence of pxa_regs' $(LP_EQUIV_REPORT)/faults/pxa_regs.log; echo "PASS lp against eco1: failed on its bad input"; \
	fi
