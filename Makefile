BLOCK := mrc
LANES := 4
FLOW_THREADS := 8

# SPEED GRADES
# Both grades build the same RTL with the same flow and constraints, each in
# a folder of its own. The constraints take the core clock's period and setup
# uncertainty from MRC_GRADE; the simulations take the period from here.
GRADES := mrc mrc_fast
GRADE := mrc
ifneq ($(words $(filter $(GRADE),$(GRADES))),1)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export MRC_GRADE := $(GRADE)
CLK_PERIOD_NS := $(if $(filter mrc_fast,$(GRADE)),0.833,0.941)
BUILD := build/$(GRADE)
SIGNOFF_CONFIG := signoff/$(GRADE).toml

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
.PHONY: all synth cts route eco final gds final-picture doc-picture ci ci-flow equiv equiv-final early slvt signoff \
  signoff-grade views clean FORCE

all: final

include tools/tools.mk

# SYNTHESIS
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/$(BLOCK).v
export FLOW_NETLIST := $(SYNTH_NETLIST)

$(SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ design.json $(RTL) $(SDC_FILES) tools/synth.tcl \
	  --text "LANES $(LANES)" --text "grade $(GRADE)" --text "$(SYNTHESIS_VERSION)"

$(SYNTH_NETLIST): $(SYNTH)/inputs.stamp
	rm -rf $(SYNTH)/stages $(SYNTH)/hints
	$(SYNTHESIZE) $(SYNTH) $(LANES) $(FLOW_THREADS) $(FLOW_SDC) $(RTL) > $(SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYNTH)/synth.log

synth: $(SYNTH_NETLIST)

# FLOORPLAN AND PLACEMENT
include flow/layout.mk
include scripts/checks.mk

# CLOCK TREE, ROUTING AND FINAL DATABASE
# Each stage reads the database of the one before and saves its own. The
# final stage also writes the DEF and the netlist that sign-off reads.
STAGE_SCRIPTS := flow/lib/flow.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/spare.tcl flow/lib/tree.tcl flow/mrc/setup.tcl flow/mrc/clock.tcl

define stage
$(BUILD)/$(1)/inputs.stamp: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/mrc/$(1).tcl $$(STAGE_SCRIPTS) $$(SDC_FILES) \
	  $$(wildcard $$(FLOW_HOOKS)/$(1).tcl) --text "$$(ROUTER_VERSION)" --text "threads $$(FLOW_THREADS)"

$(BUILD)/$(1)/$$(BLOCK).odb: $(BUILD)/$(1)/inputs.stamp
	FLOW_IN=$(2) FLOW_OUT=$(BUILD)/$(1) $$(ROUTER) flow/mrc/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1)/$$(BLOCK).odb
endef

# The final stage takes the database of the ECO, which repairs hold on the
# extracted wires of the routed database. ROUTED=route skips it.
ROUTED ?= eco

$(eval $(call stage,cts,$(PLACE_DB)))
$(eval $(call stage,route,$(BUILD)/cts/$(BLOCK).odb))
$(eval $(call stage,final,$(BUILD)/$(ROUTED)/$(BLOCK).odb))

# ECO
# A round of repair on the routed database for the last misses. Given
# ECO_PARASITICS, the parasitics folder of a sign-off run, it reads the wires
# as sign-off extracted them.
ECO := $(BUILD)/eco
ECO_SPEF := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)

$(ECO)/inputs.stamp: $(BUILD)/route/$(BLOCK).odb FORCE
	@$(STAMP) $@ $(BUILD)/route/$(BLOCK).odb $(ECO_SPEF) flow/mrc/eco.tcl flow/lib/vt.tcl $(STAGE_SCRIPTS) $(SDC_FILES) \
	  $(wildcard $(FLOW_HOOKS)/eco.tcl) --text "$(ROUTER_VERSION)" --text "threads $(FLOW_THREADS)"

$(ECO)/$(BLOCK).odb: $(ECO)/inputs.stamp
	FLOW_IN=$(BUILD)/route/$(BLOCK).odb FLOW_OUT=$(ECO) $(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS)) \
	  $(ROUTER) flow/mrc/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }

eco: $(ECO)/$(BLOCK).odb

FINAL := $(BUILD)/final
FINAL_DEF := $(FINAL)/$(BLOCK).def
FINAL_NETLIST := $(FINAL)/$(BLOCK).v
$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL)/$(BLOCK).odb ;

# GDS
# KLayout streams the final DEF with the platform's layer map and puts the
# cells' own layouts in. The banks have none in the kit and stay black boxes.
FINAL_GDS := $(FINAL)/$(BLOCK).gds
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LAYOUT_LEFS)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL)/gds.stamp: $(FINAL_DEF) FORCE
	@$(STAMP) $@ $(FINAL_DEF) flow/lib/gds.py $(GDS_LEFS) $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --text "$$(klayout -v)"

$(FINAL_GDS): $(FINAL)/gds.stamp
	klayout -zz -r flow/lib/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd layout_def=$(FINAL_DEF) -rd cells="$(CELL_GDS)" -rd top=$(BLOCK) -rd empty='fakeram7_.*' \
	  -rd out=$@ > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	tail -1 $(FINAL)/gds.log

gds: $(FINAL_GDS)
final: $(FINAL_GDS)

# The routed block, drawn as the placed one is.
FINAL_PICTURE := $(FINAL)/$(BLOCK).png

$(FINAL_PICTURE): $(FINAL_DEF) flow/lib/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -20 $(FINAL)/picture.log; exit 1; }

final-picture: $(FINAL_PICTURE)

# The README's picture: banks as outlines and the placed cells coloured by
# unit, without the wiring, so that the floorplan reads at a small size.
doc-picture: $(FINAL_DEF) $(FINAL_NETLIST) flow/lib/unit_picture.py
	PICTURE_DEF=$(FINAL_DEF) PICTURE_NETLIST=$(FINAL_NETLIST) PICTURE_PNG=$(abspath doc/layout.png) PICTURE_WIDTH=640 \
	  PICTURE_LEFS="$(LAYOUT_LEFS)" klayout -zz -r flow/lib/unit_picture.py > $(FINAL)/doc_picture.log 2>&1 \
	  || { tail -20 $(FINAL)/doc_picture.log; exit 1; }
	tail -1 $(FINAL)/doc_picture.log

# VIEWS
# What a top needs of the block: the abstract, a timing model of each corner,
# and the layout, netlist, parasitics and constraints of the final database.
# The models are timed in functional mode. The stage keeps a thread count of
# its own, so that a change of the flow's count does not rebuild the views.
VIEWS := $(BUILD)/views
VIEWS_THREADS := 4
VIEWS_SDC := constraints/mrc_func.sdc
MODE_SDC_FILES := $(VIEWS_SDC) constraints/mrc_shift.sdc constraints/mrc_base.sdc constraints/mrc_environment.sdc
FINAL_SPEF := $(FINAL)/$(BLOCK).spef
VIEWS_LIBS := $(VIEWS)/$(BLOCK)_SS.lib $(VIEWS)/$(BLOCK)_FF.lib

$(VIEWS)/inputs.stamp: $(FINAL)/$(BLOCK).odb FORCE
	@$(STAMP) $@ $(FINAL)/$(BLOCK).odb $(FINAL_SPEF) flow/mrc/views.tcl flow/lib/flow.tcl flow/mrc/setup.tcl \
	  $(MODE_SDC_FILES) $(wildcard $(FLOW_HOOKS)/views.tcl) --text "$(ROUTER_VERSION)" --text "threads $(VIEWS_THREADS)"

# Each corner runs alone, and the slow one also writes the abstract.
$(VIEWS_LIBS): private FLOW_THREADS = $(VIEWS_THREADS)
$(VIEWS)/$(BLOCK)_%.lib: $(VIEWS)/inputs.stamp
	FLOW_IN=$(FINAL)/$(BLOCK).odb FLOW_OUT=$(VIEWS) FLOW_SDC=$(VIEWS_SDC) \
	  VIEWS_CORNER=$(if $(filter SS,$*),slow,fast) VIEWS_SPEF=$(FINAL_SPEF) \
	  $(ROUTER) flow/mrc/views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

$(VIEWS)/$(BLOCK).lef: $(VIEWS)/$(BLOCK)_SS.lib ;

# Each model is read back into an empty top and compared with flat timing of
# the same ports, from the same constraint copies, one corner a session.
MODEL_CHECK := $(foreach corner,SS FF,$(VIEWS)/model_flat_$(corner).tsv $(VIEWS)/model_compare_$(corner).txt)

$(MODEL_CHECK): private FLOW_THREADS = $(VIEWS_THREADS)
$(VIEWS)/model_flat_%.tsv: $(VIEWS)/$(BLOCK)_%.lib flow/mrc/model_check.tcl
	FLOW_IN=$(FINAL)/$(BLOCK).odb FLOW_OUT=$(VIEWS) FLOW_SDC=$(VIEWS_SDC) \
	  VIEWS_CORNER=$(if $(filter SS,$*),slow,fast) VIEWS_SPEF=$(FINAL_SPEF) MODEL_CHECK_SIDE=flat \
	  $(ROUTER) flow/mrc/model_check.tcl > $(VIEWS)/model_flat_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/model_flat_$*.log; exit 1; }

$(VIEWS)/model_compare_%.txt: $(VIEWS)/model_flat_%.tsv $(VIEWS)/$(BLOCK).lef
	FLOW_IN=$(FINAL)/$(BLOCK).odb FLOW_OUT=$(VIEWS) FLOW_SDC=$(VIEWS_SDC) \
	  VIEWS_CORNER=$(if $(filter SS,$*),slow,fast) VIEWS_SPEF=$(FINAL_SPEF) MODEL_CHECK_SIDE=model \
	  $(ROUTER) flow/mrc/model_check.tcl > $(VIEWS)/model_compare_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/model_compare_$*.log; exit 1; }

# The drop and the power of the block as the sign-off run in SIGNOFF_OUT
# found them, with the windows of the idle-power check beside them. Both
# reports refuse a run of another layout.
SIGNOFF_OUT ?= build/signoff/$(GRADE)
IDLE_POWER_REPORT := $(CHECKS)/idle_power.txt

$(VIEWS)/signoff.stamp: FORCE
	@$(STAMP) $@ $(SIGNOFF_OUT)/report.json --text "$(SIGNOFF_OUT)"

$(VIEWS)/ir_drop.rpt: $(VIEWS)/signoff.stamp $(FINAL_DEF) scripts/ir_drop_report.py signoff/$(GRADE).limits.toml \
  signoff/mrc.feed.toml
	python3 scripts/ir_drop_report.py $(SIGNOFF_OUT) --limits signoff/$(GRADE).limits.toml \
	  --feed signoff/mrc.feed.toml --layout $(FINAL_DEF) > $@

$(VIEWS)/power.rpt: $(VIEWS)/signoff.stamp $(FINAL_DEF) $(IDLE_POWER_REPORT) scripts/power_report.py \
  signoff/$(GRADE).limits.toml
	python3 scripts/power_report.py $(SIGNOFF_OUT) --limits signoff/$(GRADE).limits.toml --idle $(IDLE_POWER_REPORT) \
	  --layout $(FINAL_DEF) > $@

# Each mode's constraints as the timer applied them to the final layout,
# one file a corner, with every port budget's reference pin written out and
# nothing sourced. The pins are picked on the parasitics of the sign-off run
# in SIGNOFF_OUT. Each file is read back in a session without the arrival
# helper, from the delivered netlist and parasitics alone, and must read
# without a warning and give the slack of every port and path group that the
# mode's own constraints give. Its reference pins must also lie within a
# picosecond of those that the sign-off run in SIGNOFF_OUT picked.
RESOLVED_MODES := func shift
RESOLVED_SDC := $(foreach mode,$(RESOLVED_MODES),$(foreach corner,SS FF,$(VIEWS)/$(BLOCK)_$(mode)_$(corner).sdc))
RESOLVED_READ := $(RESOLVED_SDC:.sdc=.read)
RESOLVED_ENV = FLOW_IN=$(FINAL)/$(BLOCK).odb FLOW_OUT=$(VIEWS) FLOW_SDC=constraints/mrc_$(word 1,$(subst _, ,$*)).sdc \
  RESOLVED_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(if $(filter SS,$(word 2,$(subst _, ,$*))),slow,fast) \
  VIEWS_SPEF=$(FINAL_SPEF) RESOLVED_NETLIST=$(FINAL_NETLIST) \
  RESOLVED_SIGNOFF_SDC=$(SIGNOFF_OUT)/timing/$(word 1,$(subst _, ,$*))/$(word 2,$(subst _, ,$*))/effective.sdc \
  RESOLVED_PICK_SPEF=$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst _, ,$*)).spef

$(VIEWS)/resolved.stamp: $(FINAL)/$(BLOCK).odb FORCE
	@$(STAMP) $@ $(FINAL)/$(BLOCK).odb $(FINAL_SPEF) $(FINAL_NETLIST) flow/mrc/resolved_sdc.tcl flow/lib/flow.tcl \
	  flow/mrc/setup.tcl $(MODE_SDC_FILES) --text "$(ROUTER_VERSION)" --text "threads $(VIEWS_THREADS)"

$(RESOLVED_SDC) $(RESOLVED_READ): private FLOW_THREADS = $(VIEWS_THREADS)
.SECONDARY: $(RESOLVED_SDC)
$(VIEWS)/$(BLOCK)_%.sdc: $(VIEWS)/resolved.stamp $(VIEWS)/signoff.stamp
	rm -f $(VIEWS)/$(BLOCK)_$*.read
	$(RESOLVED_ENV) RESOLVED_SIDE=write $(ROUTER) flow/mrc/resolved_sdc.tcl > $(VIEWS)/resolved_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/resolved_$*.log; rm -f $@; exit 1; }
	grep "^resolved_sdc" $(VIEWS)/resolved_$*.log

$(VIEWS)/$(BLOCK)_%.read: $(VIEWS)/$(BLOCK)_%.sdc
	$(RESOLVED_ENV) RESOLVED_SIDE=read $(ROUTER) flow/mrc/resolved_sdc.tcl > $(VIEWS)/read_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/read_$*.log; exit 1; }
	@sed -n '/^resolved_sdc: reading/,/^resolved_sdc: read /p' $(VIEWS)/read_$*.log > $(VIEWS)/read_$*.warnings
	@if grep -q "WARNING\|Warning\|ERROR\|Error" $(VIEWS)/read_$*.warnings; then \
	  head -20 $(VIEWS)/read_$*.warnings; echo "resolved_sdc: $*: the file reads with warnings"; exit 1; fi
	@grep -q "^resolved_sdc: read " $(VIEWS)/read_$*.warnings || { echo "resolved_sdc: $*: not read"; exit 1; }
	grep "^resolved_sdc: .*figures\|^resolved_sdc: .*pass" $(VIEWS)/read_$*.log
	touch $@

views: $(VIEWS_LIBS) $(VIEWS)/$(BLOCK).lef $(FINAL_GDS) $(MODEL_CHECK) $(VIEWS)/ir_drop.rpt $(VIEWS)/power.rpt \
  $(RESOLVED_SDC) $(RESOLVED_READ)
	cp -p -u $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(VIEWS)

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

# The final netlist, with its trees, hold buffers, ECO and spares, against
# the RTL. Shift mode is left to the scan shift simulation.
EQUIV_FINAL := $(BUILD)/equiv_final

$(EQUIV_FINAL)/inputs.stamp $(EQUIV_FINAL)/pass: EQUIV = $(EQUIV_FINAL)
$(EQUIV_FINAL)/inputs.stamp $(EQUIV_FINAL)/pass: EQUIV_NETLIST = $(FINAL_NETLIST)

$(EQUIV_FINAL)/inputs.stamp: $(FINAL_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ design.json $(RTL) $(FINAL_NETLIST) $(SYNTH)/hints/hints.lec \
	  tools/tools.mk scripts/drop_outputs.py --text "LANES $(LANES)" \
	  --text "$(EQUIVALENCE_VERSION)" --text "threads $(FLOW_THREADS)"

$(EQUIV_FINAL)/pass: $(EQUIV_FINAL)/inputs.stamp
	$(EQUIVALENCE_CHECK)

equiv-final: $(EQUIV_FINAL)/pass

early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(PLACE_DEF) --out $(BUILD)/early

slvt: $(FINAL_NETLIST)
	python3 scripts/slvt_share.py $(FINAL_NETLIST)

# SIGN-OFF
# The whole sign-off of one grade, then the project's own checks on its final
# layout. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# make signoff builds the layouts of both grades side by side and then signs
# off one grade at a time, since a sign-off run takes most of the machine.
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_ARGS :=

signoff-grade: $(FINAL_GDS)
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) slvt || echo slvt >> $(SIGNOFF_FAILED)
	$(MAKE) utilization || echo utilization >> $(SIGNOFF_FAILED)
	$(MAKE) equiv-final || echo equiv-final >> $(SIGNOFF_FAILED)
	$(MAKE) checks CHECKS_STAGE=final CHECKS_SPEF=$(BUILD)/final/$(BLOCK).spef || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) repair-report || echo repair-report >> $(SIGNOFF_FAILED)
	$(MAKE) bank-trace || echo bank-trace >> $(SIGNOFF_FAILED)
	$(MAKE) views || echo views >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff $(GRADE): failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff $(GRADE): pass"

GRADE_LAYOUTS := $(addprefix layout-,$(GRADES))

.PHONY: $(GRADE_LAYOUTS)
$(GRADE_LAYOUTS): layout-%:
	$(MAKE) GRADE=$* gds

signoff:
	$(MAKE) -j $(words $(GRADES)) -O $(GRADE_LAYOUTS)
	@status=0; for grade in $(GRADES); do $(MAKE) signoff-grade GRADE=$$grade || status=1; done; \
	  if [ $$status = 0 ]; then echo "signoff: pass in $(GRADES)"; else echo "signoff: failed"; fi; exit $$status

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants once, the unit benches and the model's
# self-check, then each grade through placement, its equivalence, sign-off's
# early run, the floorplan check and the clock tree with the slew at its bank
# clock pins, both grades side by side. Every step runs, so that one report
# shows all that failed.
CI_FAILED := build/ci.failed
CI_GRADES := $(addprefix ci-,$(GRADES))

ci:
	@mkdir -p build && rm -f $(CI_FAILED)
	signoff run signoff/mrc.toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci || echo signoff >> $(CI_FAILED)
	$(MAKE) -j 4 -O unit || echo unit >> $(CI_FAILED)
	$(MAKE) -j $(words $(GRADES)) -O $(CI_GRADES)
	@if [ -s $(CI_FAILED) ]; then echo "ci: failed:" $$(cat $(CI_FAILED)); exit 1; fi
	@echo "ci: pass"

.PHONY: $(CI_GRADES)
$(CI_GRADES): ci-%:
	$(MAKE) GRADE=$* ci-flow || echo "ci-flow $*" >> $(CI_FAILED)
	$(MAKE) GRADE=$* equiv || echo "equiv $*" >> $(CI_FAILED)
	$(MAKE) GRADE=$* early || echo "early $*" >> $(CI_FAILED)
	$(MAKE) GRADE=$* placement-check || echo "placement-check $*" >> $(CI_FAILED)
	$(MAKE) GRADE=$* cts || echo "cts $*" >> $(CI_FAILED)
	$(MAKE) GRADE=$* bank-clock CHECKS_STAGE=cts || echo "bank-clock $*" >> $(CI_FAILED)

clean:
	rm -rf $(BUILD)

FORCE:
