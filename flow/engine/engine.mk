# Engine top: the spine synthesized with the eight lanes as black boxes, then
# laid out around the lane's abstract. Included by the top-level Makefile,
# after the platform, the cell libraries and the lane.

ENGINE := $(BUILD)/engine
ENGINE_THREADS := 4
ENGINE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ENGINE_SDC := constraints/engine_func.sdc

# The lane's RTL gives the black boxes their ports; its body is not read
ENGINE_BLACK_BOXES := lane
ENGINE_BOX_RTL := rtl/lane/lane.sv

# Same cell rules as the lane: LVT flops with a scan twin, LVT clock gates
ENGINE_LIBS := $(call cell_libs,SS)
ENGINE_DONT_USE := $(LANE_DONT_USE)
ENGINE_CLOCK_GATE := $(LANE_CLOCK_GATE)

# Lane abstract: LEF and one Liberty view a corner, and its placed netlist
# for the length of its scan chains
LANE_VIEWS := $(LANE)/abstract
ENGINE_LANE_LIBS := slow $(LANE_VIEWS)/lane_slow.lib typical $(LANE_VIEWS)/lane_typical.lib \
    fast $(LANE_VIEWS)/lane_fast.lib

ENGINE_SYNTH_ENV := SYNTH_TOP=engine SYNTH_OUT=$(ENGINE) SYNTH_THREADS=$(ENGINE_THREADS) \
    SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_DONT_USE="$(ENGINE_DONT_USE)" \
    SYNTH_RTL="$(ENGINE_BOX_RTL) $(ENGINE_RTL)" SYNTH_BLACKBOX="$(ENGINE_BLACK_BOXES)" \
    SYNTH_PARAMETERS= SYNTH_RESET="rst_n presetn" \
    SYNTH_CLOCK_GATE=$(ENGINE_CLOCK_GATE) SYNTH_SDC=$(ENGINE_SDC)

ENGINE_PNR_ENV = BLOCK=engine PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ENGINE) \
    NETLIST=$(ENGINE)/synth.v FLOW_SDC=$(ENGINE_SDC) \
    FLOW_THREADS=$(ENGINE_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
    LANE_VIEW_LEF=$(LANE_VIEWS)/lane.lef LANE_VIEW_LIBS="$(ENGINE_LANE_LIBS)" \
    LANE_NETLIST=$(LANE)/2_place.v
ENGINE_FLOW_FILES := flow/setup.tcl flow/engine/setup.tcl flow/engine/lane_views.tcl \
    flow/engine/engine.mk $(ENGINE_SDC) $(PNR_FILES)
ENGINE_FLOW = $(ENGINE_FLOW_FILES) -- "$(call PNR_RUN,,)"

$(ENGINE)/%: PNR_THREADS := $(ENGINE_THREADS)

# Synthesis

$(ENGINE)/synth.inputs: $(PLATFORM) FORCE
	@$(STAMP) $@ $(ENGINE_RTL) $(ENGINE_BOX_RTL) $(ENGINE_SDC) $(SYNTH_FILES) flow/engine/engine.mk \
	    -- "$(SYNTH_RUN) $(ENGINE_THREADS)" "$(ENGINE_BLACK_BOXES)" "$(ENGINE_DONT_USE)" \
	    "$(ENGINE_CLOCK_GATE)" "$(ENGINE_LIBS)"

$(ENGINE)/synth.v: $(ENGINE)/synth.inputs
	$(if $(ENGINE_RTL),,$(error no top RTL under rtl/top))
	@echo "synthesis of the engine top, log in $(ENGINE)/synth.log"
	$(ENGINE_SYNTH_ENV) $(SYNTH_RUN) > $(ENGINE)/synth.log 2>&1
	scripts/check_withdrawn.sh $@

# Floorplan, with the power grid and the scan flops

$(ENGINE)/floorplan.inputs: $(ENGINE)/synth.v $(LANE_VIEWS)/lane.lef FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane_slow.lib \
	    flow/engine/floorplan.tcl flow/engine/pdn.tcl flow/scan.tcl $(ENGINE_FLOW)

$(ENGINE)/1_floorplan.odb: $(ENGINE)/floorplan.inputs
	@echo "engine floorplan, log in $(ENGINE)/floorplan.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(ENGINE)/floorplan.record.json,flow/engine/floorplan.tcl) > $(ENGINE)/floorplan.log 2>&1

# Placement, with the scan chains through the lanes

$(ENGINE)/place.inputs: $(ENGINE)/1_floorplan.odb $(LANE)/2_place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/1_floorplan.odb $(LANE)/2_place.v flow/engine/place.tcl \
	    flow/engine/scan.tcl flow/scan.tcl $(ENGINE_FLOW)

$(ENGINE)/2_place.odb: $(ENGINE)/place.inputs
	@echo "engine placement, log in $(ENGINE)/place.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(ENGINE)/place.record.json,flow/engine/place.tcl) > $(ENGINE)/place.log 2>&1
	scripts/check_withdrawn.sh $(ENGINE)/2_place.v

# Bump feed points for the drop analysis, from the floorplan's M9 straps.
# This rewrites the end of signoff/engine.toml, which is then committed.

.PHONY: engine-bumps
engine-bumps: $(ENGINE)/1_floorplan.odb
	python3 scripts/engine_bumps.py $(ENGINE)/1_floorplan.def signoff/engine.toml

# Checks of the placed engine

$(ENGINE)/early.pass: $(ENGINE)/2_place.odb signoff/engine.toml signoff/engine.limits.toml \
    constraints/engine_func.sdc constraints/engine_shift.sdc
	@echo "engine early sign-off, log in $(ENGINE)/early.log"
	rm -f $@
	signoff run signoff/engine.toml --early $(ENGINE)/2_place.def > $(ENGINE)/early.log 2>&1
	touch $@

$(ENGINE)/check_placed.pass: $(ENGINE)/2_place.odb scripts/engine_check_placed.tcl $(ENGINE_FLOW_FILES)
	@echo "engine floorplan and scan targets, log in $(ENGINE)/check_placed.log"
	rm -f $@
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow PLACED_DEF=$(ENGINE)/2_place.def \
	    $(call PNR_SCRIPT,scripts/engine_check_placed.tcl) > $(ENGINE)/check_placed.log 2>&1
	touch $@

# Targets

.PHONY: engine-synth engine-floorplan engine-place engine-early engine-check ci-engine

engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/1_floorplan.odb
engine-place: $(ENGINE)/2_place.odb
engine-early: $(ENGINE)/early.pass
engine-check: $(ENGINE)/check_placed.pass

ci-engine: engine-place
	$(MAKE) engine-early
	$(MAKE) engine-check
