# Engine top: the spine synthesized with the eight lanes as black boxes, then
# laid out around the lane's abstract. Included by the top-level Makefile,
# after the platform, the cell libraries and the lane.

ENGINE := $(BUILD)/engine$(GRADE)
ENGINE_BLOCK := engine$(GRADE)
ENGINE_THREADS := 8
ENGINE_RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
ENGINE_SDC := constraints/engine$(GRADE)_func.sdc
ENGINE_SHIFT_SDC := constraints/engine$(GRADE)_shift.sdc
ENGINE_CONFIG := signoff/engine$(GRADE).toml
ENGINE_GRADE_FILES := $(if $(GRADE),$(sort $(wildcard flow/$(ENGINE_BLOCK)/*.tcl)))

# Both grades are built from the release sources and checked with their bench
ENGINE_SOURCE := $(RELEASE_SRC)
ENGINE_SOURCE_DONE := $(RELEASE_SRC).done
ENGINE_RTL := $(addprefix $(ENGINE_SOURCE)/,$(ENGINE_RTL_FILES))

# The lane's RTL gives the black boxes their ports; its body is not read
ENGINE_BLACK_BOXES := lane
ENGINE_BOX_RTL := $(ENGINE_SOURCE)/rtl/lane/lane.sv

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

# The engine's own router hooks stand apart from the shared ones, so that
# they take no part in the lane's stage stamps
ENGINE_HOOKS := tools/engine_hooks

ENGINE_PNR_ENV = BLOCK=$(ENGINE_BLOCK) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ENGINE) \
    NETLIST=$(ENGINE)/synth.v FLOW_SDC=$(ENGINE_SDC) \
    FLOW_THREADS=$(ENGINE_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) ENGINE_HOOKS=$(ENGINE_HOOKS) \
    LANE_VIEW_LEF=$(LANE_VIEWS)/lane.lef LANE_VIEW_LIBS="$(ENGINE_LANE_LIBS)" \
    LANE_NETLIST=$(LANE)/2_place.v
ENGINE_FLOW_FILES := flow/setup.tcl flow/engine/setup.tcl $(ENGINE_GRADE_FILES) flow/engine/lane_views.tcl \
    flow/engine/engine.mk $(ENGINE_SDC) $(PNR_FILES) $(wildcard $(ENGINE_HOOKS)/*.tcl)
ENGINE_FLOW = $(ENGINE_FLOW_FILES) -- "$(call PNR_RUN,,)"

$(ENGINE)/%: PNR_THREADS := $(ENGINE_THREADS)

# Synthesis

$(ENGINE)/synth.inputs: $(PLATFORM) $(ENGINE_SOURCE_DONE) FORCE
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

$(ENGINE)/place.inputs: $(ENGINE)/1_floorplan.odb $(LANE)/2_place.odb $(LANE_VIEWS)/lane.lef FORCE
	@$(STAMP) $@ $(ENGINE)/1_floorplan.odb $(LANE)/2_place.v $(LANE_VIEWS)/lane_slow.lib flow/engine/place.tcl \
	    flow/engine/scan.tcl flow/scan.tcl $(ENGINE_FLOW)

$(ENGINE)/2_place.odb: $(ENGINE)/place.inputs
	@echo "engine placement, log in $(ENGINE)/place.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(ENGINE)/place.record.json,flow/engine/place.tcl) > $(ENGINE)/place.log 2>&1
	scripts/check_withdrawn.sh $(ENGINE)/2_place.v

# Bump feed points for the drop analysis, from the floorplan's M9 straps.
# This rewrites the end of the top's sign-off configuration, which is then
# committed.

.PHONY: engine-bumps
ENGINE_BUMP_CONFIGS := $(ENGINE_CONFIG)

engine-bumps: $(ENGINE)/1_floorplan.odb
	python3 scripts/engine_bumps.py $(ENGINE)/1_floorplan.def $(ENGINE_BUMP_CONFIGS)

# Checks of the placed engine

$(ENGINE)/early.pass: $(ENGINE)/2_place.odb $(ENGINE_CONFIG) signoff/engine$(GRADE).limits.toml \
    $(ENGINE_SDC) $(ENGINE_SHIFT_SDC)
	@echo "engine early sign-off, log in $(ENGINE)/early.log"
	rm -f $@
	signoff run $(ENGINE_CONFIG) --early $(ENGINE)/2_place.def --out $(ENGINE)/early > $(ENGINE)/early.log 2>&1
	touch $@

$(ENGINE)/check_placed.pass: $(ENGINE)/2_place.odb scripts/engine_check_placed.tcl scripts/check_paths.tcl $(ENGINE_FLOW_FILES)
	@echo "engine floorplan and scan targets, log in $(ENGINE)/check_placed.log"
	rm -f $@
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow PLACED_DEF=$(ENGINE)/2_place.def \
	    $(call PNR_SCRIPT,scripts/engine_check_placed.tcl) > $(ENGINE)/check_placed.log 2>&1
	touch $@

# Clock tree, with repair at both corners

ENGINE_LATE_FILES := flow/engine/report.tcl flow/engine/rc.tcl $(LANE_VIEWS)/lane_slow.lib \
    $(LANE_VIEWS)/lane_fast.lib

$(ENGINE)/cts.inputs: $(ENGINE)/2_place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/2_place.odb flow/engine/cts.tcl flow/engine/clock.tcl $(ENGINE_LATE_FILES) \
	    $(ENGINE_FLOW)

$(ENGINE)/3_cts.odb: $(ENGINE)/cts.inputs
	@echo "engine clock tree, log in $(ENGINE)/cts.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(ENGINE)/cts.record.json,flow/engine/cts.tcl) > $(ENGINE)/cts.log 2>&1

# Global route and its repair, then detailed route and fill

$(ENGINE)/global_route.inputs: $(ENGINE)/3_cts.odb FORCE
	@$(STAMP) $@ $(ENGINE)/3_cts.odb flow/engine/global_route.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(ENGINE)/4_global_route.odb: $(ENGINE)/global_route.inputs
	@echo "engine global route, log in $(ENGINE)/global_route.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(ENGINE)/global_route.record.json,flow/engine/global_route.tcl) \
	    > $(ENGINE)/global_route.log 2>&1

$(ENGINE)/route.inputs: $(ENGINE)/4_global_route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/4_global_route.odb flow/engine/detail_route.tcl flow/engine/rc.tcl $(ENGINE_FLOW)

$(ENGINE)/5_route.odb: $(ENGINE)/route.inputs
	@echo "engine detailed route, log in $(ENGINE)/route.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(ENGINE)/route.record.json,flow/engine/detail_route.tcl) > $(ENGINE)/route.log 2>&1

# Repair on the routed layout's own parasitics, and a route of what changed

$(ENGINE)/repair.inputs: $(ENGINE)/5_route.odb FORCE
	@$(STAMP) $@ $(ENGINE)/5_route.odb flow/engine/repair.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(ENGINE)/6_repair.odb: $(ENGINE)/repair.inputs
	@echo "engine repair of the routed layout, log in $(ENGINE)/repair.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(ENGINE)/repair.record.json,flow/engine/repair.tcl) > $(ENGINE)/repair.log 2>&1

# ECO round on the routed database for the last slew, load, setup and hold
# misses

$(ENGINE)/eco.inputs: $(ENGINE)/6_repair.odb FORCE
	@$(STAMP) $@ $(ENGINE)/6_repair.odb flow/engine/eco.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(ENGINE)/7_eco.odb: $(ENGINE)/eco.inputs
	@echo "engine ECO round, log in $(ENGINE)/eco.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(ENGINE)/eco.record.json,flow/engine/eco.tcl) > $(ENGINE)/eco.log 2>&1

# Finished layout: netlist, DEF, parasitics, and the GDS with the routed lanes

$(ENGINE)/finish.inputs: $(ENGINE)/7_eco.odb FORCE
	@$(STAMP) $@ $(ENGINE)/7_eco.odb flow/engine/finish.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(ENGINE)/final.def: $(ENGINE)/finish.inputs
	@echo "engine finish, log in $(ENGINE)/finish.log"
	$(ENGINE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(ENGINE)/finish.record.json,flow/engine/finish.tcl) > $(ENGINE)/finish.log 2>&1
	scripts/check_withdrawn.sh $(ENGINE)/final.v

$(ENGINE)/final.gds: $(ENGINE)/final.def $(LANE)/final.gds scripts/engine_merge_gds.py
	python3 scripts/engine_merge_gds.py $(PLATFORM_DIR) $< $(LANE_VIEWS)/lane.lef $(LANE)/final.gds $@ \
	    > $(ENGINE)/gds.log 2>&1

# Picture of the finished top, drawn by the viewer, whose display settings
# work only in its window mode

$(ENGINE)/engine.png: $(ENGINE)/final.def scripts/engine_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEW_LEF=$(LANE_VIEWS)/lane.lef \
	    LAYOUT_DEF=$< PICTURE=$@ openroad -gui -no_splash scripts/engine_picture.tcl \
	    < /dev/null > $(ENGINE)/picture.log 2>&1

# Own checks of the finished engine, each printing its figure. A check fails
# its make target; engine-own-checks runs them all and fails on any whose key
# is not in signoff/pending.

ENGINE_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(ENGINE_THREADS) \
    TOP_NETLIST=$(ENGINE)/final.v TOP_SPEF=$(ENGINE)/final_$(1).spef \
    LANE_NETLIST=$(LANE)/final.v LANE_SPEF=$(LANE_SPEF_$(1)) FLAT_CORNER=$(1) FLAT_GRADE=$(GRADE)
LANE_SPEF_slow := $(LANE_VIEWS)/lane_slow.spef
LANE_SPEF_typical := $(LANE_VIEWS)/lane_typical.spef
LANE_SPEF_fast := $(LANE_VIEWS)/lane_fast.spef
ENGINE_FLAT_INPUTS := $(ENGINE)/final.def $(LANE)/final.def scripts/engine_flat_read.tcl $(ENGINE_SDC)

$(ENGINE)/checks/flat_timing_%.pass: $(ENGINE_FLAT_INPUTS) scripts/engine_flat_timing.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call ENGINE_FLAT_ENV,$*) FLAT_REPORT=$(@D)/flat_timing_$* \
	    $(call PNR_SCRIPT,scripts/engine_flat_timing.tcl) > $(@D)/flat_timing_$*.log 2>&1 \
	    || { grep -h "^flat\|FIGURE\|Error" $(@D)/flat_timing_$*.log; exit 1; }
	grep -h "^flat\|FIGURE" $(@D)/flat_timing_$*.log
	touch $@

$(ENGINE)/checks/flat_shift_%.pass: $(ENGINE_FLAT_INPUTS) scripts/engine_flat_timing.tcl $(ENGINE_SHIFT_SDC)
	@mkdir -p $(@D)
	rm -f $@
	$(call ENGINE_FLAT_ENV,$*) FLAT_MODE=shift FLAT_REPORT=$(@D)/flat_shift_$* \
	    $(call PNR_SCRIPT,scripts/engine_flat_timing.tcl) > $(@D)/flat_shift_$*.log 2>&1 \
	    || { grep -h "^flat\|FIGURE\|Error" $(@D)/flat_shift_$*.log; exit 1; }
	grep -h "^flat\|FIGURE" $(@D)/flat_shift_$*.log
	touch $@

$(ENGINE)/checks/flat_clock.pass: $(ENGINE_FLAT_INPUTS) scripts/engine_flat_clock.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call ENGINE_FLAT_ENV,slow) $(call PNR_SCRIPT,scripts/engine_flat_clock.tcl) > $(@D)/flat_clock.log 2>&1 \
	    || { grep -h "^clock\|FIGURE\|Error" $(@D)/flat_clock.log; exit 1; }
	grep -h "^clock\|FIGURE" $(@D)/flat_clock.log
	touch $@

$(ENGINE)/checks/slvt.pass: $(ENGINE)/final.def scripts/engine_slvt_share.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_slvt_share.py $(ENGINE)/final.v 25
	touch $@

$(ENGINE)/checks/bumps.pass: $(ENGINE)/1_floorplan.odb scripts/engine_bumps.py $(ENGINE_BUMP_CONFIGS)
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_bumps.py --check $(ENGINE)/1_floorplan.def $(ENGINE_BUMP_CONFIGS)
	touch $@

# The placed-design check again on the final DEF, after clock tree, hold
# repair, routing and fill
$(ENGINE)/checks/placed_final.pass: $(ENGINE)/final.def scripts/engine_check_placed.tcl scripts/check_paths.tcl $(ENGINE_FLOW_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow PLACED_DEF=$(ENGINE)/final.def \
	    $(call PNR_SCRIPT,scripts/engine_check_placed.tcl) > $(@D)/placed_final.log 2>&1 \
	    || { grep -h "^engine_check_placed\|^check_placed\|FAIL\|Error" $(@D)/placed_final.log; exit 1; }
	tail -n 2 $(@D)/placed_final.log
	touch $@

$(ENGINE)/checks/withdrawn.pass: $(ENGINE)/final.def scripts/check_withdrawn.sh
	@mkdir -p $(@D)
	rm -f $@
	scripts/check_withdrawn.sh $(ENGINE)/final.v
	touch $@

# Scan shift and the workload's activity run in the simulator, whose
# four-state runs end non-zero on $error
ENGINE_SIMULATE := tools/four_state_sim.sh
ENGINE_FINAL_NETLISTS := $(ENGINE)/final.def $(LANE)/final.def scripts/engine_scan_shift.py

$(ENGINE)/checks/scan_shift.pass: $(ENGINE_FINAL_NETLISTS) scripts/engine_scan_chains.py tests/engine_scan_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_scan_shift.py $(ENGINE_SIMULATE) $(PLATFORM_DIR) $(ENGINE)/final.v $(LANE)/final.v \
	    $(@D)/scan_shift > $(@D)/scan_shift.log 2>&1 || { tail -n 15 $(@D)/scan_shift.log; exit 1; }
	grep -h "^scan shift\|FIGURE" $(@D)/scan_shift.log
	touch $@

$(ENGINE)/checks/power/windows.env: $(ENGINE_FINAL_NETLISTS) scripts/engine_power_activity.py \
    tests/engine_power_dump.sv tb/engine_tb.sv tb/engine_scoreboard.sv $(ENGINE_SOURCE_DONE)
	@mkdir -p $(@D)
	rm -f $@
	BENCH_ROOT=$(ENGINE_SOURCE) BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) python3 scripts/engine_power_activity.py $(ENGINE_SIMULATE) $(PLATFORM_DIR) $(ENGINE)/final.v \
	    $(LANE)/final.v $(@D) > $(@D)/activity.log 2>&1 || { tail -n 5 $(@D)/activity.log; exit 1; }

$(ENGINE)/checks/idle_power.pass: $(ENGINE)/checks/power/windows.env scripts/engine_idle_power.tcl \
    $(ENGINE_FLAT_INPUTS)
	rm -f $@
	. $< && $(call ENGINE_FLAT_ENV,typical) POWER_VCD=$(<D)/window.vcd POWER_SCOPE=engine_tb/dut \
	    POWER_REPORT=$(<D)/power IDLE_LIMIT_PCT=15 \
	    $(call PNR_SCRIPT,scripts/engine_idle_power.tcl) > $(@D)/idle_power.log 2>&1 \
	    || { grep -h "^power\|FIGURE\|Error" $(@D)/idle_power.log; exit 1; }
	grep -h "^power\|FIGURE" $(@D)/idle_power.log
	touch $@

# Four-state run of the RTL from an all-unknown start through its resets

$(ENGINE)/checks/reset_x.pass: scripts/check_reset_x.py tests/reset_x_tb.sv \
    $(ENGINE_SOURCE_DONE) $(ENGINE_RTL)
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/check_reset_x.py --simulator $(ENGINE_SIMULATE) --rtl-root $(ENGINE_SOURCE) \
	    --out $(@D)/reset_x
	touch $@

ENGINE_CHECKS := engine_flat_timing_slow:flat_timing_slow engine_flat_timing_fast:flat_timing_fast \
    engine_flat_shift_slow:flat_shift_slow engine_flat_shift_fast:flat_shift_fast engine_reset_x:reset_x \
    engine_clock:flat_clock engine_idle_power_pct:idle_power engine_slvt_pct:slvt \
    engine_withdrawn:withdrawn engine_scan_shift:scan_shift engine_placed_final:placed_final \
    engine_bumps:bumps

.PHONY: engine-own-checks
engine-own-checks:
	@open=""; failed=""; \
	for check in $(ENGINE_CHECKS); do \
	    key=$${check%%:*}; target=$(ENGINE)/checks/$${check#*:}.pass; \
	    if $(MAKE) --no-print-directory $$target; then continue; fi; \
	    if grep -q "^$$key[[:space:]]" signoff/pending; then open="$$open $$key"; else failed="$$failed $$key"; fi; \
	done; \
	echo "engine own checks: failed:$${failed:- none}; open in signoff/pending:$${open:- none}"; \
	test -z "$$failed"

# Sign-off of the whole top, after the lane's own. Its drc check holds 600
# windows to the deck, about 70 minutes on twelve jobs, and sets the run's
# length, so the run takes fourteen. Only one whole sign-off may run at a
# time on this machine.

.PHONY: engine-layout signoff-engine
engine-layout: $(ENGINE)/final.gds $(ENGINE)/engine.png

signoff-engine: engine-layout
	signoff run $(ENGINE_CONFIG) -j 14 $(SIGNOFF_RECORD) > $(ENGINE)/signoff.log 2>&1 \
	    || { tail -n 40 $(ENGINE)/signoff.log; exit 1; }
	tail -n 3 $(ENGINE)/signoff.log
	$(MAKE) engine-own-checks

# Targets

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-global-route engine-route \
    engine-repair engine-eco engine-finish engine-gds engine-early engine-check ci-engine

engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/1_floorplan.odb
engine-place: $(ENGINE)/2_place.odb
engine-cts: $(ENGINE)/3_cts.odb
engine-global-route: $(ENGINE)/4_global_route.odb
engine-route: $(ENGINE)/5_route.odb
engine-repair: $(ENGINE)/6_repair.odb
engine-eco: $(ENGINE)/7_eco.odb
engine-finish: $(ENGINE)/final.def
engine-gds: $(ENGINE)/final.gds
engine-early: $(ENGINE)/early.pass
engine-check: $(ENGINE)/check_placed.pass

ci-engine: engine-place
	$(MAKE) engine-early
	$(MAKE) engine-check
