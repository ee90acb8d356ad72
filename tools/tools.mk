# VERSIONS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# COMMANDS
# SYNTHESIZE takes OUT_DIR LANES THREADS SDC and the RTL files.
SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit
SIMULATOR = poppy
# SIMULATE_TOP takes the top module, then the files, and runs in four states.
SIMULATE_TOP = poppy sim --top
# SIMULATE_NETLIST does the same for a netlist, with its cells at zero delay.
SIMULATE_NETLIST = poppy sim -nospecify --timescale 1ns/1ps --top
export FLOW_HOOKS := tools/hooks

.PHONY: tools-check eqcheck

tools-check:
	@test -n "$(SYNTHESIS_VERSION)" || { echo "tools-check: gatesyn does not run"; exit 1; }
	@test -n "$(ROUTER_VERSION)" || { echo "tools-check: laypnr does not run"; exit 1; }
	@test -n "$(SIMULATOR_VERSION)" || { echo "tools-check: poppy does not run"; exit 1; }
	@test -n "$(EQUIVALENCE_VERSION)" || { echo "tools-check: eqcheck does not run"; exit 1; }
	@echo "$(SYNTHESIS_VERSION)"; echo "$(ROUTER_VERSION)"; echo "$(SIMULATOR_VERSION)"; echo "$(EQUIVALENCE_VERSION)"

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder of the stage with its inputs in in/. The scan
# outputs leave both designs and scan_en is held low.
EQUIV_LIBS = $(ASAP7_LIBS) $(NLDM)/fakeram7_2048x39.lib
EQUIV_WALL := 900

define EQUIVALENCE_CHECK
rm -rf $(EQUIV)/in $(EQUIV)/report.json $(EQUIV)/eqcheck.log $(EQUIV)/pass
mkdir -p $(EQUIV)/in
@gatesyn ref --top mrc -G LANES=$(LANES) --unit-per-file $(addprefix --lib ,$(EQUIV_LIBS)) \
  --remove-port scan_out --findings $(EQUIV)/in/ref.findings -o $(EQUIV)/in/ref.v $(RTL) \
  > $(EQUIV)/ref.log 2>&1
python3 scripts/drop_outputs.py $(EQUIV_NETLIST) mrc scan_out > $(EQUIV)/in/net.v
cp -r $(SYNTH)/hints $(EQUIV)/in/hints
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'mrc'"; \
  echo "verilog_design2_top: 'mrc'"; \
  libs=$$(printf "'%s', " $(EQUIV_LIBS)); echo "liberty_files: [$${libs%, }]"; \
  echo "ignored_cells: ['TAPCELL_*', 'FILLER*', 'DECAP*']"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'hclk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(EQUIV)/job.yaml
cd "$$(realpath $(EQUIV))" && eqcheck --config job.yaml > run.log 2>&1 \
  || { tail -5 run.log; echo "equiv: not proved, see $(EQUIV)/run.log"; exit 1; }
tail -1 $(EQUIV)/run.log
python3 -c "$$EQUIVALENCE_SUMMARY" $(EQUIV)/report.json > $(EQUIV)/summary.txt \
  || { cat $(EQUIV)/summary.txt; echo "equiv: not proved, see $(EQUIV)/report.json"; exit 1; }
cat $(EQUIV)/summary.txt
touch $(EQUIV)/pass
endef

# The verdict alone is not taken: every compare point must be compared and
# proved, with no difference and no budget spent.
define EQUIVALENCE_SUMMARY
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
counted = report["counted"]
resources = report["resources"]
print(f"verdict {report['verdict']} (exit {report['exit_code']}, end {report['end']})")
print(f"compare points {comparison['compare_points_compared']} of {comparison['compare_points_comparable']},"
      f" among them {counted['outputs_compared']} outputs and {counted['box_pins_compared']} bank pins,"
      f" differences {comparison['differences_found']}")
print(f"state elements {counted['stores'][0]} in the RTL, {counted['stores'][1]} in the netlist")
print(f"run time {resources['wall_s']:.0f} s wall, {resources['cpu_s']:.0f} s CPU, {resources['peak_rss_mb']} MB")
for assumption in report["assumes"]:
    print(f"assumes {assumption}")
proved = (report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0 and report["end"] == "pass"
          and comparison["compare_points_compared"] == comparison["compare_points_comparable"] > 0
          and comparison["differences_found"] == 0 and not report["budget"])
sys.exit(0 if proved else 1)
endef
export EQUIVALENCE_SUMMARY

eqcheck: equiv
