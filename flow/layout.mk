# FLOORPLAN
# Outline, banks, channels, rows and taps, power grid and pins, then the swap
# to scan flops. A stage runs again only when the content of its inputs has
# changed, since build/ outlives a checkout.
FLOORPLAN := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN)/$(BLOCK).odb
FLOORPLAN_SCRIPTS := flow/lib/flow.tcl flow/lib/scan.tcl flow/mrc/setup.tcl flow/mrc/floorplan.tcl \
  flow/mrc/grid.tcl flow/mrc/pins.tcl flow/mrc/pin_positions.tcl $(wildcard $(FLOW_HOOKS)/floorplan.tcl)

$(FLOORPLAN)/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) \
	  --text "$(ROUTER_VERSION)" --text "threads $(FLOW_THREADS)"

$(FLOORPLAN_DB): $(FLOORPLAN)/inputs.stamp
	FLOW_OUT=$(FLOORPLAN) $(ROUTER) flow/mrc/floorplan.tcl > $(FLOORPLAN)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_DB)

# PLACEMENT
# Global placement, scan stitching by place, legalization and design repair.
# The DEF and the netlist are for the open tools, sign-off's early run and the
# equivalence check.
PLACE := $(BUILD)/place
PLACE_DB := $(PLACE)/$(BLOCK).odb
PLACE_DEF := $(PLACE)/$(BLOCK).def
PLACE_NETLIST := $(PLACE)/$(BLOCK).v
PLACE_LOGS := $(FLOORPLAN)/floorplan.log $(PLACE)/place.log
PLACE_SCRIPTS := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spare.tcl flow/mrc/setup.tcl flow/mrc/place.tcl \
  flow/mrc/pin_positions.tcl \
  $(wildcard $(FLOW_HOOKS)/place.tcl)

$(PLACE)/inputs.stamp: $(FLOORPLAN_DB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS) \
	  --text "$(ROUTER_VERSION)" --text "threads $(FLOW_THREADS)"

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PLACE)/inputs.stamp
	FLOW_IN=$(FLOORPLAN_DB) FLOW_OUT=$(PLACE) $(ROUTER) flow/mrc/place.tcl > $(PLACE)/place.log 2>&1 \
	  || { tail -20 $(PLACE)/place.log; exit 1; }
	grep -A3 "^worst slack max" $(PLACE)/timing.txt

place: $(PLACE_DB)

# PICTURE
# OpenROAD draws the placed block from its DEF.
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
PLACE_PICTURE := $(PLACE)/$(BLOCK).png

$(PLACE_PICTURE): $(PLACE_DEF) flow/lib/picture.tcl
	PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(PLACE)/picture.log 2>&1 \
	  || { tail -20 $(PLACE)/picture.log; exit 1; }

picture: $(PLACE_PICTURE)

# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets, and the flow's
# settings against the routing limits.
placement-check: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PLACE)/check_floorplan.log 2>&1; status=$$?; grep -E "^(FAIL|PASS|utilization|chain|crossbar)" $(PLACE)/check_floorplan.log; exit $$status

utilization: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) openroad -no_init -no_splash -exit scripts/utilization.tcl

.PHONY: floorplan place picture placement-check utilization
