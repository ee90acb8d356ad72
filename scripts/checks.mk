# PROJECT CHECKS
# What sign-off does not measure: the shift through every scan chain, the
# unknowns after reset, the crossbar paths bank by bank, the idle-power ratio
# and the clock tree. CHECKS_STAGE picks the database and netlist (place, cts
# or final); CHECKS_SPEF names extracted parasitics, with %s for the corner,
# in place of the estimate from the placement. The checks take the files of
# that stage as they are and never start the flow.
CHECKS := build/checks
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

.PHONY: checks scan-shift xcheck bank-timing idle-power clock-report

checks: scan-shift xcheck bank-timing idle-power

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
# Worst setup and hold slack of the four read stages of each bank, at both
# corners, in build/checks/bank_timing.txt.
BANK_TIMING := $(CHECKS)/bank_timing

$(BANK_TIMING)/pass: scripts/bank_timing.tcl FORCE
	mkdir -p $(BANK_TIMING)
	rm -f $@
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/bank_timing.txt FLOW_THREADS=$(CHECKS_THREADS) \
	  $(ROUTER) scripts/bank_timing.tcl > $(BANK_TIMING)/bank_timing.log 2>&1; status=$$?; \
	  grep "^FAIL\|^bank timing" $(BANK_TIMING)/bank_timing.log; exit $$status
	touch $@

bank-timing: $(BANK_TIMING)/pass

# IDLE POWER
# The workload runs on the RTL for its figures and BENCH PASS, with the
# design's ports recorded at every step. The netlist alone then replays the
# ports, checks that its outputs follow the RTL, and records its activity
# from time zero up to each edge of the idle window and of the sustained
# pass. A window is the difference of the records at its edges. Verilator
# stops with an internal error when it traces the netlist inside the bench,
# hence the replay. Both runs start from random states, which differ, so the
# outputs are compared from the idle window on, when both resets have acted.
IDLE_POWER := $(CHECKS)/idle_power
IDLE_POWER_START := +verilator+rand+reset+2 +verilator+seed+1
IDLE_POWER_RUN := $(IDLE_POWER_START) +test=workload +seed=1 +period_ns=0.941
IDLE_POWER_LIMIT := 15
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv $(RTL) model/fakeram7_2048x39.sv model/mrc_model_pkg.sv tb/mrc_tb.sv

$(IDLE_POWER)/bench/idle_power: $(BENCH_FILES) scripts/idle_power.cpp scripts/idle_power.vlt
	mkdir -p $(IDLE_POWER)
	verilator --cc --exe --build --vpi $(VERILATOR_GATES) --top-module mrc_tb -Mdir $(IDLE_POWER)/bench \
	  -o idle_power scripts/idle_power.vlt $(BENCH_FILES) scripts/idle_power.cpp \
	  > $(IDLE_POWER)/bench.log 2>&1 || { tail -20 $(IDLE_POWER)/bench.log; exit 1; }

$(IDLE_POWER)/replay/replay: $(GATE_FILES) scripts/idle_power.replay.cpp
	mkdir -p $(IDLE_POWER)
	verilator --cc --exe --build $(VERILATOR_GATES) --trace-saif --trace-underscore --top-module $(BLOCK) \
	  -Mdir $(IDLE_POWER)/replay -o replay $(GATE_FILES) scripts/idle_power.replay.cpp \
	  > $(IDLE_POWER)/replay.log 2>&1 || { tail -20 $(IDLE_POWER)/replay.log; exit 1; }

$(IDLE_POWER)/figures.log $(IDLE_POWER)/ports.txt &: $(IDLE_POWER)/bench/idle_power
	$(IDLE_POWER)/bench/idle_power $(IDLE_POWER_RUN) +ports_file=$(IDLE_POWER)/ports.txt \
	  > $(IDLE_POWER)/workload.log 2>&1 || { tail -20 $(IDLE_POWER)/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(IDLE_POWER)/workload.log || { grep "CHECK FAILED\|^BENCH" $(IDLE_POWER)/workload.log; exit 1; }
	grep "^FIGURE" $(IDLE_POWER)/workload.log > $(IDLE_POWER)/figures.log

figure = $$(awk '$$2 == "$(1)_ns" { print $$3 }' $(IDLE_POWER)/figures.log)

$(IDLE_POWER)/idle.saif $(IDLE_POWER)/pass.saif &: $(IDLE_POWER)/replay/replay $(IDLE_POWER)/ports.txt scripts/idle_power.py
	pids=; for edge in idle_start idle_end pass_start pass_end; do \
	  $(IDLE_POWER)/replay/replay $(IDLE_POWER_START) +ports_file=$(IDLE_POWER)/ports.txt \
	    +compare_from_ns=$(call figure,idle_start) +saif_file=$(IDLE_POWER)/$$edge.saif \
	    +saif_until_ns=$$(awk -v name=$${edge}_ns '$$2 == name { print $$3 }' $(IDLE_POWER)/figures.log) \
	    > $(IDLE_POWER)/$$edge.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  cat $(IDLE_POWER)/idle_start.log $(IDLE_POWER)/idle_end.log $(IDLE_POWER)/pass_start.log $(IDLE_POWER)/pass_end.log; \
	  exit $$status
	python3 scripts/idle_power.py $(IDLE_POWER)/idle_start.saif $(IDLE_POWER)/idle_end.saif $(IDLE_POWER)/idle.saif
	python3 scripts/idle_power.py $(IDLE_POWER)/pass_start.saif $(IDLE_POWER)/pass_end.saif $(IDLE_POWER)/pass.saif

$(IDLE_POWER)/pass: $(IDLE_POWER)/idle.saif $(IDLE_POWER)/pass.saif scripts/idle_power.tcl FORCE
	rm -f $@
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/idle_power.txt FLOW_THREADS=$(CHECKS_THREADS) \
	  CHECK_SAIF_IDLE=$(IDLE_POWER)/idle.saif CHECK_SAIF_PASS=$(IDLE_POWER)/pass.saif CHECK_SAIF_SCOPE=TOP/$(BLOCK) \
	  CHECK_WINDOW_IDLE="$(call figure,idle_start) to $(call figure,idle_end)" \
	  CHECK_WINDOW_PASS="$(call figure,pass_start) to $(call figure,pass_end)" \
	  CHECK_IDLE_LIMIT=$(IDLE_POWER_LIMIT) $(ROUTER) scripts/idle_power.tcl > $(IDLE_POWER)/power.log 2>&1; \
	  status=$$?; grep "^idle power\|Error" $(IDLE_POWER)/power.log; exit $$status
	touch $@

idle-power: $(IDLE_POWER)/pass

# CLOCK TREE
# Insertion delay by clock and corner and the spread at the port registers,
# in build/checks/clock_report.txt. A report for the stages after the tree;
# it judges nothing.
clock-report:
	mkdir -p $(CHECKS)/clock_report
	$(CHECKS_ENV) CHECK_REPORT=$(CHECKS)/clock_report.txt FLOW_THREADS=$(CHECKS_THREADS) \
	  $(ROUTER) scripts/clock_report.tcl > $(CHECKS)/clock_report/clock_report.log 2>&1 \
	  || { tail -20 $(CHECKS)/clock_report/clock_report.log; exit 1; }
	head -12 $(CHECKS)/clock_report.txt
