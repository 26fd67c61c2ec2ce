# Release 1.1: per-lane "no slot" bits in ERROR, as a functional ECO of the
# signed-off top. The 1.0 sources stay as they are; the change is a patch that
# is applied to a copy under build/, and the layout is edited from the 1.0
# top's finished database. Included by the top-level Makefile after the
# engine's rules.

NO_SLOT := $(BUILD)/no_slot
NO_SLOT_SRC := $(NO_SLOT)/src
NO_SLOT_PATCH := eco/no_slot.patch
NO_SLOT_COPIED := rtl tb tests model designs

# Patched copy of the sources

NO_SLOT_SOURCES = $(shell find $(NO_SLOT_COPIED) -type f | sort)

$(NO_SLOT_SRC).inputs: FORCE
	@$(STAMP) $@ $(NO_SLOT_PATCH) $(NO_SLOT_SOURCES) -- "$(NO_SLOT_COPIED)"

$(NO_SLOT_SRC).done: $(NO_SLOT_SRC).inputs
	rm -rf $(NO_SLOT_SRC)
	mkdir -p $(NO_SLOT_SRC)
	cp -r $(NO_SLOT_COPIED) $(NO_SLOT_SRC)/
	patch -p1 -d $(NO_SLOT_SRC) --no-backup-if-mismatch < $(NO_SLOT_PATCH) > $(NO_SLOT)/patch.log
	touch $@

NO_SLOT_RTL = $(addprefix $(NO_SLOT_SRC)/,$(ENGINE_RTL_FILES))

# Synthesis of the patched top, with the settings of the 1.0 top

NO_SLOT_SYNTH_ENV = SYNTH_TOP=engine SYNTH_OUT=$(NO_SLOT) SYNTH_THREADS=$(ENGINE_THREADS) \
    SYNTH_LIBS="$(ENGINE_LIBS)" SYNTH_DONT_USE="$(ENGINE_DONT_USE)" \
    SYNTH_RTL="$(NO_SLOT_SRC)/$(ENGINE_BOX_RTL) $(NO_SLOT_RTL)" SYNTH_BLACKBOX="$(ENGINE_BLACK_BOXES)" \
    SYNTH_PARAMETERS= SYNTH_RESET="rst_n presetn" \
    SYNTH_CLOCK_GATE=$(ENGINE_CLOCK_GATE) SYNTH_SDC=$(ENGINE_SDC)

$(NO_SLOT)/synth.inputs: $(NO_SLOT_SRC).done $(PLATFORM) FORCE
	@$(STAMP) $@ $(NO_SLOT_RTL) $(ENGINE_SDC) $(SYNTH_FILES) eco/no_slot.mk \
	    -- "$(SYNTH_RUN) $(ENGINE_THREADS)" "$(ENGINE_BLACK_BOXES)" "$(ENGINE_DONT_USE)" \
	    "$(ENGINE_CLOCK_GATE)" "$(ENGINE_LIBS)"

$(NO_SLOT)/synth.v: $(NO_SLOT)/synth.inputs
	@echo "synthesis of the patched top, log in $(NO_SLOT)/synth.log"
	$(NO_SLOT_SYNTH_ENV) $(SYNTH_RUN) > $(NO_SLOT)/synth.log 2>&1
	scripts/check_withdrawn.sh $@

# The changed registers' cones, as edits of the 1.0 layout

$(NO_SLOT)/cones.tcl: $(NO_SLOT)/synth.v $(ENGINE)/synth.v $(ENGINE)/final.def eco/cones.py
	python3 eco/cones.py $(ENGINE)/synth.v $(NO_SLOT)/synth.v $(ENGINE)/final.v $@ $(ENGINE_LIBS) \
	    > $(NO_SLOT)/cones.log 2>&1 || { tail -n 20 $(NO_SLOT)/cones.log; exit 1; }
	tail -n 12 $(NO_SLOT)/cones.log

# The ECO on the 1.0 top's finished database: the cones, their scan, their
# placement beside the logic that they join, and an incremental route

NO_SLOT_PNR_ENV = $(ENGINE_PNR_ENV) RESULTS_DIR=$(NO_SLOT) NETLIST=$(NO_SLOT)/synth.v \
    ECO_START=$(ENGINE)/final.odb ECO_EDITS=$(NO_SLOT)/cones.tcl

$(NO_SLOT)/eco.inputs: $(NO_SLOT)/cones.tcl $(ENGINE)/final.def FORCE
	@$(STAMP) $@ $(NO_SLOT)/cones.tcl $(ENGINE)/final.def eco/no_slot.tcl eco/fixed_wires.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(NO_SLOT)/7_eco.odb: $(NO_SLOT)/eco.inputs
	@echo "ECO of the no-slot bits, log in $(NO_SLOT)/eco.log"
	@mkdir -p $(NO_SLOT)/reports
	$(NO_SLOT_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(NO_SLOT)/eco.record.json,eco/no_slot.tcl) > $(NO_SLOT)/eco.log 2>&1

# Finish and GDS as for the 1.0 top

$(NO_SLOT)/finish.inputs: $(NO_SLOT)/7_eco.odb FORCE
	@$(STAMP) $@ $(NO_SLOT)/7_eco.odb flow/engine/finish.tcl $(ENGINE_LATE_FILES) $(ENGINE_FLOW)

$(NO_SLOT)/final.def: $(NO_SLOT)/finish.inputs
	@echo "finish of the no-slot ECO, log in $(NO_SLOT)/finish.log"
	$(NO_SLOT_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(NO_SLOT)/finish.record.json,flow/engine/finish.tcl) > $(NO_SLOT)/finish.log 2>&1
	scripts/check_withdrawn.sh $(NO_SLOT)/final.v

$(NO_SLOT)/final.gds: $(NO_SLOT)/final.def $(LANE)/final.gds scripts/engine_merge_gds.py
	python3 scripts/engine_merge_gds.py $(PLATFORM_DIR) $< $(LANE_VIEWS)/lane.lef $(LANE)/final.gds $@ \
	    > $(NO_SLOT)/gds.log 2>&1

$(NO_SLOT)/engine.png: $(NO_SLOT)/final.def scripts/engine_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEW_LEF=$(LANE_VIEWS)/lane.lef \
	    LAYOUT_DEF=$< PICTURE=$@ openroad -gui -no_splash scripts/engine_picture.tcl \
	    < /dev/null > $(NO_SLOT)/picture.log 2>&1

# Own checks of the top on the ECO's layout, by the scripts that check the
# 1.0 top; the four-state reset run takes the patched RTL

NO_SLOT_CHECKS_DIR := $(NO_SLOT)/checks
NO_SLOT_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(ENGINE_THREADS) \
    TOP_NETLIST=$(NO_SLOT)/final.v TOP_SPEF=$(NO_SLOT)/final_$(1).spef \
    LANE_NETLIST=$(LANE)/final.v LANE_SPEF=$(LANE_SPEF_$(1)) FLAT_CORNER=$(1)
NO_SLOT_FLAT_INPUTS := $(NO_SLOT)/final.def $(LANE)/final.def scripts/engine_flat_read.tcl constraints/engine_func.sdc
NO_SLOT_NETLISTS := $(NO_SLOT)/final.def $(LANE)/final.def scripts/engine_scan_shift.py

$(NO_SLOT_CHECKS_DIR)/flat_timing_%.pass: $(NO_SLOT_FLAT_INPUTS) scripts/engine_flat_timing.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call NO_SLOT_FLAT_ENV,$*) FLAT_REPORT=$(@D)/flat_timing_$* \
	    $(call PNR_SCRIPT,scripts/engine_flat_timing.tcl) > $(@D)/flat_timing_$*.log 2>&1 \
	    || { grep -h "^flat\|FIGURE\|Error" $(@D)/flat_timing_$*.log; exit 1; }
	grep -h "^flat\|FIGURE" $(@D)/flat_timing_$*.log
	touch $@

$(NO_SLOT_CHECKS_DIR)/flat_shift_%.pass: $(NO_SLOT_FLAT_INPUTS) scripts/engine_flat_timing.tcl constraints/engine_shift.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(call NO_SLOT_FLAT_ENV,$*) FLAT_MODE=shift FLAT_REPORT=$(@D)/flat_shift_$* \
	    $(call PNR_SCRIPT,scripts/engine_flat_timing.tcl) > $(@D)/flat_shift_$*.log 2>&1 \
	    || { grep -h "^flat\|FIGURE\|Error" $(@D)/flat_shift_$*.log; exit 1; }
	grep -h "^flat\|FIGURE" $(@D)/flat_shift_$*.log
	touch $@

$(NO_SLOT_CHECKS_DIR)/flat_clock.pass: $(NO_SLOT_FLAT_INPUTS) scripts/engine_flat_clock.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(call NO_SLOT_FLAT_ENV,slow) $(call PNR_SCRIPT,scripts/engine_flat_clock.tcl) > $(@D)/flat_clock.log 2>&1 \
	    || { grep -h "^clock\|FIGURE\|Error" $(@D)/flat_clock.log; exit 1; }
	grep -h "^clock\|FIGURE" $(@D)/flat_clock.log
	touch $@

$(NO_SLOT_CHECKS_DIR)/slvt.pass: $(NO_SLOT)/final.def scripts/engine_slvt_share.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_slvt_share.py $(NO_SLOT)/final.v 25
	touch $@

$(NO_SLOT_CHECKS_DIR)/bumps.pass: $(ENGINE)/1_floorplan.odb scripts/engine_bumps.py signoff/engine_no_slot.toml
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_bumps.py --check $(ENGINE)/1_floorplan.def signoff/engine_no_slot.toml
	touch $@

$(NO_SLOT_CHECKS_DIR)/placed_final.pass: $(NO_SLOT)/final.def scripts/engine_check_placed.tcl scripts/check_paths.tcl \
    $(ENGINE_FLOW_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(NO_SLOT_PNR_ENV) FLOW_CORNERS=slow PLACED_DEF=$(NO_SLOT)/final.def \
	    $(call PNR_SCRIPT,scripts/engine_check_placed.tcl) > $(@D)/placed_final.log 2>&1 \
	    || { grep -h "^engine_check_placed\|^check_placed\|FAIL\|Error" $(@D)/placed_final.log; exit 1; }
	tail -n 2 $(@D)/placed_final.log
	touch $@

$(NO_SLOT_CHECKS_DIR)/withdrawn.pass: $(NO_SLOT)/final.def scripts/check_withdrawn.sh
	@mkdir -p $(@D)
	rm -f $@
	scripts/check_withdrawn.sh $(NO_SLOT)/final.v
	touch $@

$(NO_SLOT_CHECKS_DIR)/scan_shift.pass: $(NO_SLOT_NETLISTS) scripts/engine_scan_chains.py tests/engine_scan_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/engine_scan_shift.py $(ENGINE_SIMULATE) $(PLATFORM_DIR) $(NO_SLOT)/final.v $(LANE)/final.v \
	    $(@D)/scan_shift > $(@D)/scan_shift.log 2>&1 || { tail -n 15 $(@D)/scan_shift.log; exit 1; }
	grep -h "^scan shift\|FIGURE" $(@D)/scan_shift.log
	touch $@

# The workload's activity, from the patched bench on the ECO's netlists
$(NO_SLOT_CHECKS_DIR)/power/windows.env: $(NO_SLOT_NETLISTS) scripts/engine_power_activity.py \
    tests/engine_power_dump.sv $(NO_SLOT_SRC).done
	@mkdir -p $(@D)
	rm -f $@
	BENCH_ROOT=$(NO_SLOT_SRC) python3 scripts/engine_power_activity.py $(ENGINE_SIMULATE) $(PLATFORM_DIR) \
	    $(NO_SLOT)/final.v $(LANE)/final.v $(@D) > $(@D)/activity.log 2>&1 || { tail -n 5 $(@D)/activity.log; exit 1; }

$(NO_SLOT_CHECKS_DIR)/idle_power.pass: $(NO_SLOT_CHECKS_DIR)/power/windows.env scripts/engine_idle_power.tcl \
    $(NO_SLOT_FLAT_INPUTS)
	rm -f $@
	. $< && $(call NO_SLOT_FLAT_ENV,typical) POWER_VCD=$(<D)/window.vcd POWER_SCOPE=engine_tb/dut \
	    POWER_REPORT=$(<D)/power IDLE_LIMIT_PCT=15 \
	    $(call PNR_SCRIPT,scripts/engine_idle_power.tcl) > $(@D)/idle_power.log 2>&1 \
	    || { grep -h "^power\|FIGURE\|Error" $(@D)/idle_power.log; exit 1; }
	grep -h "^power\|FIGURE" $(@D)/idle_power.log
	touch $@

$(NO_SLOT_CHECKS_DIR)/reset_x.pass: scripts/check_reset_x.py tests/reset_x_tb.sv $(NO_SLOT_SRC).done
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/check_reset_x.py --simulator $(ENGINE_SIMULATE) --rtl-root $(NO_SLOT_SRC) \
	    --out $(@D)/reset_x
	touch $@

.PHONY: no-slot-src no-slot-synth no-slot-cones no-slot-eco no-slot-layout no-slot-own-checks signoff-no-slot eco

no-slot-src: $(NO_SLOT_SRC).done
no-slot-synth: $(NO_SLOT)/synth.v
no-slot-cones: $(NO_SLOT)/cones.tcl
no-slot-eco: $(NO_SLOT)/7_eco.odb
no-slot-layout: $(NO_SLOT)/final.gds $(NO_SLOT)/engine.png

# Every check runs; the target fails on any whose key is not in signoff/pending
no-slot-own-checks:
	@open=""; failed=""; \
	for check in $(ENGINE_CHECKS); do \
	    key=$${check%%:*}; target=$(NO_SLOT_CHECKS_DIR)/$${check#*:}.pass; \
	    if $(MAKE) --no-print-directory $$target; then continue; fi; \
	    if grep -q "^$$key[[:space:]]" signoff/pending; then open="$$open $$key"; else failed="$$failed $$key"; fi; \
	done; \
	echo "no-slot own checks: failed:$${failed:- none}; open in signoff/pending:$${open:- none}"; \
	test -z "$$failed"

# Sign-off of the ECO with its own configuration, after the lane's own

SIGNOFF_JOBS ?= 14

signoff-no-slot: no-slot-layout
	signoff run signoff/engine_no_slot.toml -j $(SIGNOFF_JOBS) > $(NO_SLOT)/signoff.log 2>&1 \
	    || { tail -n 40 $(NO_SLOT)/signoff.log; exit 1; }
	tail -n 3 $(NO_SLOT)/signoff.log
	$(MAKE) no-slot-own-checks

# The ECO from a clean checkout, the 1.0 databases included; make signoff
# adds both levels' sign-off
eco: no-slot-layout
