BLOCK := mrc
BUILD := build/$(BLOCK)
LANES := 4
FLOW_THREADS := 8

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP := python3 scripts/stamp.py

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS
export FLOW_SDC := constraints/mrc_flow.sdc
SDC_FILES := $(FLOW_SDC) constraints/mrc_base.sdc constraints/mrc_environment.sdc

# Standard cells of every flavor at SS, as placement repair may use them all.
NLDM := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

.DELETE_ON_ERROR:
.PHONY: all synth cts route final ci ci-flow equiv early slvt signoff clean FORCE

all: final

include tools/tools.mk

# SYNTHESIS
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/$(BLOCK).v
export FLOW_NETLIST := $(SYNTH_NETLIST)

$(SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ design.json $(RTL) $(SDC_FILES) tools/synth.tcl \
	  --text "LANES $(LANES)" --text "$(SYNTHESIS_VERSION)"

$(SYNTH_NETLIST): $(SYNTH)/inputs.stamp
	rm -rf $(SYNTH)/stages $(SYNTH)/hints
	$(SYNTHESIZE) $(SYNTH) $(LANES) $(FLOW_THREADS) $(FLOW_SDC) $(RTL) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYNTH)/synth.log

synth: $(SYNTH_NETLIST)

# FLOORPLAN AND PLACEMENT
include flow/layout.mk

# CLOCK TREE, ROUTING AND FINAL DATABASE
# Each stage reads the database of the one before and saves its own. The
# final stage also writes the DEF and the netlist that sign-off reads.
define stage
$(BUILD)/$(1)/inputs.stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/mrc/$(1).tcl flow/lib/flow.tcl flow/mrc/setup.tcl $$(SDC_FILES) \
	  $$(wildcard $$(FLOW_HOOKS)/$(1).tcl) --text "$$(ROUTER_VERSION)" --text "threads $$(FLOW_THREADS)"

$(BUILD)/$(1)/$$(BLOCK).odb: $(BUILD)/$(1)/inputs.stamp
	FLOW_IN=$(2) FLOW_OUT=$(BUILD)/$(1) $$(ROUTER) flow/mrc/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1)/$$(BLOCK).odb
endef

$(eval $(call stage,cts,$(PLACE_DB)))
$(eval $(call stage,route,$(BUILD)/cts/$(BLOCK).odb))
$(eval $(call stage,final,$(BUILD)/route/$(BLOCK).odb))

FINAL_NETLIST := $(BUILD)/final/$(BLOCK).v

# CHECKS
# The flow through global placement, held to its constraints, macros and
# supplies. A check that stops early fails.
ci-flow: $(PLACE_DB)
	mkdir -p $(BUILD)/check
	-FLOW_CHECK_DB=$(PLACE_DB) FLOW_OUT=$(BUILD)/check $(ROUTER) scripts/flow_check.tcl \
	  > $(BUILD)/check/flow_check.log 2>&1
	python3 scripts/flow_check.py $(BUILD)/check/flow_check.log $(PLACE_LOGS)

# The netlist of the flow through placement, against the RTL.
EQUIV := $(BUILD)/equiv
EQUIV_NETLIST := $(PLACE_NETLIST)

$(EQUIV)/inputs.stamp: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ design.json $(RTL) $(EQUIV_NETLIST) $(SYNTH)/hints/hints.lec \
	  tools/tools.mk scripts/drop_outputs.py --text "LANES $(LANES)" \
	  --text "$(EQUIVALENCE_VERSION)" --text "threads $(FLOW_THREADS)"

$(EQUIV)/pass: $(EQUIV)/inputs.stamp
	$(EQUIVALENCE_CHECK)

equiv: $(EQUIV)/pass

early: $(PLACE_DEF)
	signoff run signoff/mrc.toml -j $(FLOW_THREADS) --early $(PLACE_DEF)

slvt: $(FINAL_NETLIST)
	python3 scripts/slvt_share.py $(FINAL_NETLIST)

signoff: final
	signoff run signoff/mrc.toml -j $(FLOW_THREADS)
	$(MAKE) slvt

# Every step runs, so that one report shows all that failed.
CI_FAILED := $(BUILD)/ci.failed

ci:
	@mkdir -p $(BUILD) && rm -f $(CI_FAILED)
	signoff run signoff/mrc.toml -j $(FLOW_THREADS) --only lock,design,bench,mutants \
	  --out build/signoff-ci || echo signoff >> $(CI_FAILED)
	$(MAKE) ci-flow || echo ci-flow >> $(CI_FAILED)
	$(MAKE) equiv || echo equiv >> $(CI_FAILED)
	$(MAKE) early || echo early >> $(CI_FAILED)
	$(MAKE) placement-check || echo placement-check >> $(CI_FAILED)
	@if [ -s $(CI_FAILED) ]; then echo "ci: failed:" $$(cat $(CI_FAILED)); exit 1; fi
	@echo "ci: pass"

clean:
	rm -rf $(BUILD)

FORCE:
