# PROJECT CHECKS
# What sign-off does not measure: the shift through every scan chain, the
# unknowns after reset, the crossbar paths bank by bank, the idle-power ratio
# and the clock tree. CHECKS_STAGE picks the database and netlist (place, cts
# or final); CHECKS_SPEF names extracted parasitics, with %s for the corner,
# in place of the estimate from the placement. The checks take the files of
# that stage as they are and never start the flow.
CHECKS := $(BUILD)/checks
CHECKS_THREADS := 4
CHECKS_STAGE := place
CHECKS_SPEF :=
CHECKS_NETLIST = $(BUILD)/$(CHECKS_STAGE)/$(BLOCK).v
CHECKS_DESIGN = $(BUILD)/$(CHECKS_STAGE)/$(BLOCK).odb
CHECKS_CLOCKS = $(if $(filter place,$(CHECKS_STAGE)),ideal,propagated)
CHECKS_SDC := constraints/mrc_func.sdc

# Every check reads the database in the router with these settings.
CHECKS_ENV = CHECK_DESIGN=$(CHECKS_DESIGN) CHECK_CLOCKS=$(CHECKS_CLOCKS) CHECK_SDC=$(CHECKS_SDC) \
  CHECK_SPEF='$(CHECKS_SPEF)'

.PHONY: checks scan-shift xcheck bank-timing bank-clock bank-trace idle-power clock-report repair-report path-classes \
  spare-reach

checks: scan-shift xcheck bank-timing bank-clock idle-power latency

# GATE-LEVEL MODELS
# The netlist for simulation and the models of its cells, from the SS
# Liberty of every flavor. Verilator runs the netlist with no delays.
SIM_NETLIST := $(CHECKS)/netlist
VERILATOR_GATES = --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps
GATE_FILES = $(SIM_NETLIST)/cells.v model/fakeram7_2048x39.sv $(SIM_NETLIST)/$(BLOCK).v

$(SIM_NETLIST)/inputs.stamp: FORCE
	@$(STAMP) $@ $(CHECKS_NETLIST) scripts/scan_shift.py --text "$(ASAP7_LIBS)"

$(SIM_NETLIST)/cells.v $(SIM_NETLIST)/$(BLOCK).v &: $(SIM_NETLIST)/inputs.stamp
	python3 scripts/scan_shift.py netlist $(CHECKS_NETLIST) $(SIM_NETLIST)/$(BLOCK).v
	python3 scripts/scan_shift.py models --netlist $(CHECKS_NETLIST) --output $(SIM_NETLIST)/cells.v \
	  --macro fakeram7_2048x39 $(ASAP7_LIBS)

# SCAN SHIFT
# Each chain is traced in the netlist for its length and polarity, then a
# pattern is shifted through all eight from a random start.
SCAN_SHIFT := $(CHECKS)/scan_shift

$(SCAN_SHIFT)/chains.args: $(SIM_NETLIST)/$(BLOCK).v scripts/scan_shift.py
	mkdir -p $(SCAN_SHIFT)
	python3 scripts/scan_shift.py chains --netlist $(CHECKS_NETLIST) --models $(SIM_NETLIST)/cells.v \
	  --output $(SCAN_SHIFT)/chains.txt --plusargs $@

$(SCAN_SHIFT)/obj/scan_shift: $(GATE_FILES) scripts/scan_shift.sv
	mkdir -p $(SCAN_SHIFT)
	verilator --binary $(VERILATOR_GATES) --top-module scan_shift_tb -Mdir $(SCAN_SHIFT)/obj -o scan_shift \
	  $(GATE_FILES) scripts/scan_shift.sv > $(SCAN_SHIFT)/build.log 2>&1 || { tail -20 $(SCAN_SHIFT)/build.log; exit 1; }

$(SCAN_SHIFT)/pass: $(SCAN_SHIFT)/obj/scan_shift $(SCAN_SHIFT)/chains.args
	rm -f $@
	$(SCAN_SHIFT)/obj/scan_shift +verilator+rand+reset+2 +verilator+seed+5 $$(cat $(SCAN_SHIFT)/chains.args) \
	  > $(SCAN_SHIFT)/shift.log 2>&1 || { tail -20 $(SCAN_SHIFT)/shift.log; exit 1; }
	grep "^chain\|^SCAN" $(SCAN_SHIFT)/shift.log
	touch $@

scan-shift: $(SCAN_SHIFT)/pass

# UNKNOWNS AFTER RESET
# The RTL in the four-state simulator.
XCHECK := $(CHECKS)/xcheck

XCHECK_FILES = $(RTL) tb/cells/ICGx1_ASAP7_75t_L.sv model/fakeram7_2048x39.sv tests/xcheck/mrc_xcheck_tb.sv

$(XCHECK)/pass: $(XCHECK_FILES)
	mkdir -p $(XCHECK)
	rm -f $@
	$(SIMULATE_TOP) mrc_xcheck_tb $(XCHECK_FILES) > $(XCHECK)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK)/xcheck.log; exit 1; }
	grep "^SUMMARY\|^XCHECK" $(XCHECK)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK)/xcheck.log
	touch $@

xcheck: $(XCHECK)/pass

# CROSSBAR TIMING
# Worst setup slack at SS and hold slack at FF of the five register steps of
# each bank's read, in build/GRADE/checks/bank_timing.txt. Each corner is timed in
# a session of its own, and a last run joins and judges the two. At the final
# stage the parasitics are those of the last sign-off run where it left them,
# else the flow's extraction. In BANK_TIMING_SPEF, %s stands for the corner,
# SS or FF.
BANK_TIMING := $(CHECKS)/bank_timing
SIGNOFF_PARASITICS := build/signoff/$(GRADE)/parasitics
BANK_TIMING_SPEF = $(if $(filter final,$(CHECKS_STAGE)),$(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)/%s.spef,$(BUILD)/final/$(BLOCK).spef),$(CHECKS_SPEF))

$(BANK_TIMING)/pass: private FLOW_THREADS = $(CHECKS_THREADS)
$(BANK_TIMING)/pass: scripts/bank_timing.tcl FORCE
	mkdir -p $(BANK_TIMING)
	rm -f $@ $(CHECKS)/bank_timing.txt $(BANK_TIMING)/slow.txt $(BANK_TIMING)/fast.txt
	for corner in slow fast; do \
	  $(CHECKS_ENV) CHECK_SPEF='$(BANK_TIMING_SPEF)' CHECK_CORNER=$$corner CHECK_RESULTS=$(BANK_TIMING) \
	    $(ROUTER) scripts/bank_timing.tcl > $(BANK_TIMING)/$$corner.log 2>&1 \
	    || { tail -20 $(BANK_TIMING)/$$corner.log; exit 1; }; \
	  grep "^bank timing" $(BANK_TIMING)/$$corner.log; \
	done
	CHECK_RESULTS=$(BANK_TIMING) CHECK_REPORT=$(CHECKS)/bank_timing.txt \
	  $(ROUTER) scripts/bank_timing.tcl > $(BANK_TIMING)/table.log 2>&1; status=$$?; \
	  grep "^FAIL\|^bank timing\|^Error" $(BANK_TIMING)/table.log; exit $$status
	touch $@

bank-timing: $(BANK_TIMING)/pass

# BANK CLOCK PINS
# The slew at each bank's clock pin at TT against sign-off's 60 ps bar for
# ASAP7 clock pins, which sign-off applies to the registers' pins and not to
# the macros'. It needs the clock tree, so it reads the cts or final stage:
# at the final stage the parasitics of the last sign-off run where it left
# them, else the flow's extraction; at the cts stage the estimate from the
# placement. Each bank's driver and its distance are in
# build/GRADE/checks/bank_clock_STAGE.txt.
BANK_CLOCK := $(CHECKS)/bank_clock
BANK_CLOCK_LIMIT := 60
BANK_CLOCK_SPEF = $(if $(filter final,$(CHECKS_STAGE)),$(if $(wildcard $(SIGNOFF_PARASITICS)/TT.spef),$(SIGNOFF_PARASITICS)/%s.spef,$(BUILD)/final/$(BLOCK).spef),$(CHECKS_SPEF))

bank-clock: private FLOW_THREADS = $(CHECKS_THREADS)
bank-clock:
	@if [ "$(CHECKS_STAGE)" = place ]; then echo "bank clock: the placed design has no clock tree; give CHECKS_STAGE=cts or final"; exit 1; fi
	mkdir -p $(BANK_CLOCK)
	$(CHECKS_ENV) CHECK_SPEF='$(BANK_CLOCK_SPEF)' CHECK_REPORT=$(CHECKS)/bank_clock_$(CHECKS_STAGE).txt CHECK_LIMIT=$(BANK_CLOCK_LIMIT) \
	  $(ROUTER) scripts/bank_clock.tcl > $(BANK_CLOCK)/$(CHECKS_STAGE).log 2>&1; status=$$?; \
	  grep "^FAIL\|^bank clock\|^Error" $(BANK_CLOCK)/$(CHECKS_STAGE).log; exit $$status

# CROSSBAR TRACE
# Where each bank's request and read registers and its clock driver stand,
# and the worst read paths of the banks in BANK_TRACE_BANKS leg by leg, at SS
# on the final layout and the parasitics of the last sign-off run where it
# left them, in build/GRADE/checks/bank_trace.txt. A report; it judges
# nothing, but fails where a figure cannot be taken.
BANK_TRACE_BANKS := 0 1 8 16 17

bank-trace: private FLOW_THREADS = $(CHECKS_THREADS)
bank-trace:
	mkdir -p $(CHECKS)/bank_trace
	CHECK_DESIGN=$(BUILD)/final/$(BLOCK).odb CHECK_SDC=$(CHECKS_SDC) \
	  CHECK_SPEF=$(if $(wildcard $(SIGNOFF_PARASITICS)/SS.spef),$(SIGNOFF_PARASITICS)/SS.spef,$(BUILD)/final/$(BLOCK).spef) \
	  CHECK_REPORT=$(CHECKS)/bank_trace.txt TRACE_BANKS="$(BANK_TRACE_BANKS)" \
	  $(ROUTER) scripts/bank_trace.tcl > $(CHECKS)/bank_trace/trace.log 2>&1 \
	  || { tail -20 $(CHECKS)/bank_trace/trace.log; exit 1; }
	sed -n '1,24p' $(CHECKS)/bank_trace.txt

# SPARE REACH
# The reach of a metal-only fix at SS, from legs of the routed layout: the
# delay of single-load nets driven by an x1 spare master, or by any driver
# swapped to one for the run, against their routed length. The fit gives
# each master its own delay at no wire and solves the shared rise with
# length for a twentieth of the period. It needs wires and extracted
# parasitics, so it reads the final stage and its SPEF unless CHECKS_STAGE
# and CHECKS_SPEF say otherwise. The fit, the reach and the nets are in
# build/GRADE/checks/spare_reach.txt and spare_reach/nets.txt. It fails with
# fewer than SPARE_REACH_NETS nets of half the reach or more, fitted lengths
# short of 1.5 times the reach, a standard error of the reach over
# SPARE_REACH_ERROR percent, less than SPARE_REACH_R2 of the delay's
# variance explained, or a quarter of the fitted lengths off the curve.
SPARE_REACH := $(CHECKS)/spare_reach
SPARE_REACH_NETS := 100
SPARE_REACH_ERROR := 10
SPARE_REACH_R2 := 0.2

spare-reach: CHECKS_STAGE = final
spare-reach: private FLOW_THREADS = $(CHECKS_THREADS)
spare-reach:
	mkdir -p $(SPARE_REACH)
	$(CHECKS_ENV) CHECK_SPEF='$(or $(CHECKS_SPEF),$(BUILD)/$(CHECKS_STAGE)/$(BLOCK).spef)' \
	  CHECK_REPORT=$(CHECKS)/spare_reach.txt CHECK_RESULTS=$(SPARE_REACH) SPARE_REACH_NETS=$(SPARE_REACH_NETS) \
	  SPARE_REACH_ERROR=$(SPARE_REACH_ERROR) SPARE_REACH_R2=$(SPARE_REACH_R2) \
	  $(ROUTER) scripts/spare_reach.tcl > $(SPARE_REACH)/spare_reach.log 2>&1; status=$$?; \
	  grep "^FAIL\|^reach\|^measured\|^fit\|^  delay\|^  a,\|^spare reach\|^Error" $(SPARE_REACH)/spare_reach.log; exit $$status

# IDLE POWER
# The workload runs on the RTL for its window figures and BENCH PASS. The
# netlist then runs the same workload in the four-state simulator twice, once
# dumping its activity over the idle window and once over the middle 2 us of
# the sustained pass, and standard-cell power is taken for each at SS.
IDLE_POWER := $(CHECKS)/idle_power
IDLE_POWER_LIMIT := 15
IDLE_POWER_RUN := +test=workload +seed=1 +period_ns=$(CLK_PERIOD_NS)
IDLE_POWER_SCOPE := idle_power_window/bench/dut
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv $(RTL) model/fakeram7_2048x39.sv model/mrc_model_pkg.sv tb/mrc_tb.sv
WINDOW_FILES = $(SIM_NETLIST)/cells.v model/fakeram7_2048x39.sv $(SIM_NETLIST)/$(BLOCK).v model/mrc_model_pkg.sv \
  tb/mrc_tb.sv scripts/idle_power_window.sv

$(IDLE_POWER)/bench/mrc_tb: $(BENCH_FILES)
	mkdir -p $(IDLE_POWER)
	verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module mrc_tb -Mdir $(IDLE_POWER)/bench -o mrc_tb $(BENCH_FILES) > $(IDLE_POWER)/bench.log 2>&1 \
	  || { tail -20 $(IDLE_POWER)/bench.log; exit 1; }

$(IDLE_POWER)/figures.log: $(IDLE_POWER)/bench/mrc_tb
	$(IDLE_POWER)/bench/mrc_tb $(IDLE_POWER_RUN) > $(IDLE_POWER)/workload.log 2>&1 \
	  || { tail -20 $(IDLE_POWER)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(IDLE_POWER)/workload.log && ! grep -q "BENCH FAIL" $(IDLE_POWER)/workload.log \
	  || { tail -5 $(IDLE_POWER)/workload.log; exit 1; }
	grep "^FIGURE" $(IDLE_POWER)/workload.log > $@

figure = $$(awk '$$2 == "$(1)_ns" { print $$3 }' $(IDLE_POWER)/figures.log)
pass_from = $$(awk '$$2 == "pass_start_ns" { s = $$3 } $$2 == "pass_end_ns" { e = $$3 } END { print (s + e) / 2 - 1000 }' $(IDLE_POWER)/figures.log)
pass_to = $$(awk '$$2 == "pass_start_ns" { s = $$3 } $$2 == "pass_end_ns" { e = $$3 } END { print (s + e) / 2 + 1000 }' $(IDLE_POWER)/figures.log)

$(IDLE_POWER)/idle.vcd $(IDLE_POWER)/pass.vcd &: $(WINDOW_FILES) $(IDLE_POWER)/figures.log
	$(SIMULATE_NETLIST) idle_power_window $(WINDOW_FILES) $(IDLE_POWER_RUN) \
	  +from_ns=$(call figure,idle_start) +to_ns=$(call figure,idle_end) +vcd_file=$(abspath $(IDLE_POWER))/idle.vcd \
	  > $(IDLE_POWER)/idle.log 2>&1 & idle=$$!; \
	$(SIMULATE_NETLIST) idle_power_window $(WINDOW_FILES) $(IDLE_POWER_RUN) \
	  +from_ns=$(pass_from) +to_ns=$(pass_to) +vcd_file=$(abspath $(IDLE_POWER))/pass.vcd \
	  > $(IDLE_POWER)/pass.log 2>&1 & pass=$$!; \
	status=0; wait $$idle || status=1; wait $$pass || status=1; \
	grep -h "^WINDOW\|Error\|BENCH FAIL" $(IDLE_POWER)/idle.log $(IDLE_POWER)/pass.log; \
	grep -q "^WINDOW" $(IDLE_POWER)/idle.log && grep -q "^WINDOW" $(IDLE_POWER)/pass.log || status=1; \
	! grep -q "BENCH FAIL\|Error" $(IDLE_POWER)/idle.log $(IDLE_POWER)/pass.log || status=1; \
	exit $$status

$(IDLE_POWER)/pass: private FLOW_THREADS = $(CHECKS_THREADS)
$(IDLE_POWER)/pass: $(IDLE_POWER)/idle.vcd $(IDLE_POWER)/pass.vcd scripts/idle_power.tcl FORCE
	rm -f $@
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/idle_power.txt FLOW_THREADS=$(CHECKS_THREADS) \
	  CHECK_VCD_IDLE=$(IDLE_POWER)/idle.vcd CHECK_VCD_PASS=$(IDLE_POWER)/pass.vcd CHECK_VCD_SCOPE=$(IDLE_POWER_SCOPE) \
	  CHECK_WINDOW_IDLE="$(call figure,idle_start) to $(call figure,idle_end)" \
	  CHECK_WINDOW_PASS="$(pass_from) to $(pass_to)" \
	  CHECK_IDLE_LIMIT=$(IDLE_POWER_LIMIT) $(ROUTER) scripts/idle_power.tcl > $(IDLE_POWER)/power.log 2>&1; \
	  status=$$?; grep "^idle power\|Error" $(IDLE_POWER)/power.log; exit $$status
	touch $@

idle-power: $(IDLE_POWER)/pass

# READ LATENCY
# The rotation test, the only run of the testbench in which every lane reads
# every bank, with a monitor beside it that times each read of the RTL from the
# lane's address register to its sample register. The table by bank and lane
# is in build/GRADE/checks/latency/table.txt. latency-fault holds the SRAM output of
# one bank back by a cycle and passes only if the monitor fails on that bank.
# The crossbar's own assertions fire in that run too, so the simulator's exit
# status is not used there.
LATENCY := $(CHECKS)/latency
LATENCY_RUN := +test=rotation +seed=2
LATENCY_FAULT_BANK := 7
LATENCY_FILES = $(BENCH_FILES) tests/latency/mrc_latency_tb.sv

.PHONY: latency latency-fault

$(LATENCY)/pass: $(LATENCY_FILES) FORCE
	mkdir -p $(LATENCY)
	rm -f $@
	$(SIMULATE_TOP) mrc_latency_tb $(LATENCY_FILES) $(LATENCY_RUN) > $(LATENCY)/latency.log 2>&1 \
	  || { tail -20 $(LATENCY)/latency.log; exit 1; }
	sed -n '/^READ LATENCY/,/^LATENCY /p' $(LATENCY)/latency.log > $(LATENCY)/table.txt
	grep "^BENCH\|^LATENCY" $(LATENCY)/latency.log
	grep -q "^BENCH PASS" $(LATENCY)/latency.log
	grep -q "^LATENCY PASS" $(LATENCY)/latency.log
	touch $@

latency: $(LATENCY)/pass

latency-fault:
	mkdir -p $(LATENCY)
	$(SIMULATE_TOP) mrc_latency_tb $(LATENCY_FILES) $(LATENCY_RUN) +latency_fault_bank=$(LATENCY_FAULT_BANK) \
	  > $(LATENCY)/fault.log 2>&1 || true
	grep "^latency fault\|^LATENCY" $(LATENCY)/fault.log
	grep -q "^LATENCY FAIL first bad read on bank $(LATENCY_FAULT_BANK) lane" $(LATENCY)/fault.log

# CLOCK TREE
# Insertion delay by clock and corner and the spread at the port registers,
# in build/GRADE/checks/clock_report.txt. A report for the stages after the tree;
# it judges nothing.
clock-report: private FLOW_THREADS = $(CHECKS_THREADS)
clock-report:
	mkdir -p $(CHECKS)/clock_report
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/clock_report.txt FLOW_THREADS=$(CHECKS_THREADS) \
	  $(ROUTER) scripts/clock_report.tcl > $(CHECKS)/clock_report/clock_report.log 2>&1 \
	  || { tail -20 $(CHECKS)/clock_report/clock_report.log; exit 1; }
	head -12 $(CHECKS)/clock_report.txt

# PATH CLASSES
# The worst setup path to each endpoint at SS, down to PATH_CLASSES_BELOW ps
# of slack, sorted by cause, in build/GRADE/checks/path_classes_STAGE.txt. A
# report for reading a trial; it judges nothing. Given PATH_CLASSES_SIGNOFF,
# the slack table (sta.tsv) of a sign-off run's func SS session, it sorts
# sign-off's own slack instead of timing the stage.
PATH_CLASSES_BELOW := 40
PATH_CLASSES_SIGNOFF :=

path-classes: private FLOW_THREADS = $(CHECKS_THREADS)
path-classes:
	mkdir -p $(CHECKS)/path_classes
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/path_classes_$(CHECKS_STAGE).txt PATH_CLASSES_BELOW=$(PATH_CLASSES_BELOW) \
	  PATH_CLASSES_SIGNOFF=$(PATH_CLASSES_SIGNOFF) \
	  FLOW_THREADS=$(CHECKS_THREADS) $(ROUTER) scripts/path_classes.tcl > $(CHECKS)/path_classes/$(CHECKS_STAGE).log 2>&1 \
	  || { tail -20 $(CHECKS)/path_classes/$(CHECKS_STAGE).log; exit 1; }
	head -24 $(CHECKS)/path_classes_$(CHECKS_STAGE).txt

# REPAIR REPORT
# The hold buffers of each stage by the class of their worst hold path, and
# the cells left in SLVT by unit and slack, in build/GRADE/checks/repair_report.
# It judges nothing, but fails where a hold buffer lies on no timed path.
REPAIR_REPORT := $(CHECKS)/repair_report
REPAIR_STAGES := tree:cts routing:route eco:final

repair-report: private FLOW_THREADS = $(CHECKS_THREADS)
repair-report:
	mkdir -p $(REPAIR_REPORT)
	@earlier=""; for pair in $(REPAIR_STAGES); do stage=$${pair%%:*}; folder=$${pair#*:}; \
	  spef=$$([ $$folder = final ] && echo $(FINAL_SPEF)); \
	  echo "repair-report: $$stage from $(BUILD)/$$folder"; \
	  HOLD_DB=$(BUILD)/$$folder/$(BLOCK).odb HOLD_SDC=$(FLOW_SDC) HOLD_SPEF=$$spef HOLD_STAGE=$$stage \
	    HOLD_EARLIER="$$earlier" HOLD_OUT=$(REPAIR_REPORT)/$$stage.txt FLOW_OUT=$(REPAIR_REPORT) \
	    FLOW_THREADS=$(CHECKS_THREADS) $(ROUTER) scripts/hold_report.tcl > $(REPAIR_REPORT)/$$stage.log 2>&1 \
	    || { tail -20 $(REPAIR_REPORT)/$$stage.log; exit 1; }; \
	  earlier="$$earlier $$stage=$(REPAIR_REPORT)/$$stage.txt"; done
	sed -n '/^stage/,$$p' $(REPAIR_REPORT)/eco.log

# UNIT BENCHES AND THE MODEL'S SELF-CHECK
# Each bench under tests/unit drives one unit against the reference model or
# the specification, and tests/model checks the model against steps worked by
# hand. Each prints "N passed, M failed" at its end; a bench passes only with
# its simulator's exit status 0 and the last such line with N above 0 and M 0.
# The benches are grade-independent and run in build/unit.
UNIT := build/unit
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*.sv)))
UNIT_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv model/fakeram7_2048x39.sv $(RTL) model/mrc_model_pkg.sv
UNIT_VERDICT = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES)) unit-model

unit: $(addprefix unit-,$(UNIT_BENCHES)) unit-model
	@echo "unit: $(words $^) benches pass"

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT)
	@$(SIMULATE_TOP) $* --timescale 1ns/1ps $(UNIT_FILES) tests/unit/$*.sv > $(UNIT)/$*.log 2>&1 \
	  || { tail -5 $(UNIT)/$*.log; echo "unit $*: failed, see $(UNIT)/$*.log"; exit 1; }
	@$(call UNIT_VERDICT,$(UNIT)/$*.log) || { tail -5 $(UNIT)/$*.log; echo "unit $*: no pass line"; exit 1; }
	@echo "unit $*: $$(grep -E '^[0-9]+ passed' $(UNIT)/$*.log | tail -1)"

unit-model:
	@mkdir -p $(UNIT)
	@cd tests/model && $(SIMULATE_TOP) mrc_model_check --timescale 1ns/1ps -F files.f > $(abspath $(UNIT))/model.log 2>&1 \
	  || { tail -5 $(abspath $(UNIT))/model.log; echo "unit model: failed, see $(UNIT)/model.log"; exit 1; }
	@$(call UNIT_VERDICT,$(UNIT)/model.log) || { tail -5 $(UNIT)/model.log; echo "unit model: no pass line"; exit 1; }
	@echo "unit model: $$(grep -E '^[0-9]+ passed' $(UNIT)/model.log | tail -1)"
