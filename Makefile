# Page compression engine: synthesis, layout and checks

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build

# Speed grade: empty for the 1.0 GHz grade, _1100 for the 1.1 GHz grade. A
# grade builds both levels from the same rules in folders, flow settings,
# constraints and sign-off configurations named with its suffix.
GRADE :=
GRADE_PERIOD_NS := $(if $(filter _1100,$(GRADE)),0.909,1.0)

# Each stage depends on a stamp that is rewritten only when the content of its
# inputs changes, so that a stage reruns on content and not on dates
STAMP := scripts/stamp.sh

.PHONY: FORCE
FORCE:

# Technology: a run-time copy of the kit without the withdrawn memory shape

PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM := $(PLATFORM_DIR).done
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM

$(PLATFORM_DIR).inputs: FORCE
	@$(STAMP) $@ scripts/platform.sh -- "$(FLOW_HOME)"

$(PLATFORM): $(PLATFORM_DIR).inputs
	scripts/platform.sh $(PLATFORM_DIR)
	touch $@

.PHONY: platform
platform: $(PLATFORM)

# Liberty of one corner (SS, TT or FF): LVT first, then RVT and SLVT
cell_libs = $(foreach flavour,LVT RVT SLVT, \
    $(KIT_LIB)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)

# Release sources: a copy of the 1.0 sources under build/ with the patches of
# later releases applied in order, release 1.1's first. Both tops are built
# from it and tested with its bench; the lane's RTL is the same in both.

RELEASE := $(BUILD)/release
RELEASE_SRC := $(RELEASE)/src
RELEASE_PATCHES := eco/no_slot.patch eco/spine.patch
RELEASE_COPIED := rtl tb tests model designs

RELEASE_SOURCES = $(shell find $(RELEASE_COPIED) -type f | sort)

$(RELEASE_SRC).inputs: FORCE
	@$(STAMP) $@ $(RELEASE_PATCHES) $(RELEASE_SOURCES) -- "$(RELEASE_COPIED)" "$(RELEASE_PATCHES)"

$(RELEASE_SRC).done: $(RELEASE_SRC).inputs
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(RELEASE_COPIED) $(RELEASE_SRC)/
	rm -f $(RELEASE)/patch.log
	for patch in $(RELEASE_PATCHES); do \
	    patch -p1 -d $(RELEASE_SRC) --no-backup-if-mismatch < $$patch >> $(RELEASE)/patch.log; \
	done
	touch $@

.PHONY: release-src
release-src: $(RELEASE_SRC).done

# Lane
#
# DICTIONARY_DEPTH=N on the command line builds a trial at that depth in a
# folder of its own; without it the RTL's default stands.

LANE := $(BUILD)/lane$(GRADE)$(if $(DICTIONARY_DEPTH),_depth$(DICTIONARY_DEPTH))
LANE_BLOCK := lane$(GRADE)
LANE_SDC := constraints/lane$(GRADE)_func.sdc
LANE_SHIFT_SDC := constraints/lane$(GRADE)_shift.sdc
LANE_CONFIG := signoff/lane$(GRADE).toml
LANE_GRADE_FILES := $(if $(GRADE),$(sort $(wildcard flow/$(LANE_BLOCK)/*.tcl)))
LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_PARAMETERS := $(if $(DICTIONARY_DEPTH),DICTIONARY_DEPTH $(DICTIONARY_DEPTH))
LANE_LIBS := $(call cell_libs,SS) $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_256x32.lib

# Flops keep to LVT and have a scan twin; scan flops come from the layout flow
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
LANE_CLOCK_GATE := ICGx1_ASAP7_75t_L

LANE_SYNTH_ENV := SYNTH_TOP=lane SYNTH_OUT=$(LANE) SYNTH_THREADS=$(SYNTH_THREADS) \
    SYNTH_LIBS="$(LANE_LIBS)" SYNTH_DONT_USE="$(LANE_DONT_USE)" \
    SYNTH_RTL="$(LANE_RTL)" SYNTH_PARAMETERS="$(LANE_PARAMETERS)" SYNTH_RESET=rst_n \
    SYNTH_CLOCK_GATE=$(LANE_CLOCK_GATE) SYNTH_SDC=$(LANE_SDC)

LANE_PNR_ENV = BLOCK=$(LANE_BLOCK) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LANE) \
    NETLIST=$(LANE)/synth.v FLOW_SDC=$(LANE_SDC) \
    FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(FLOW_HOOKS)
LANE_FLOW_FILES := flow/setup.tcl flow/lane/setup.tcl $(LANE_GRADE_FILES) $(LANE_SDC) $(PNR_FILES)
LANE_FLOW = $(LANE_FLOW_FILES) -- "$(call PNR_RUN,,)"

# Synthesis

$(LANE)/synth.inputs: $(PLATFORM) FORCE
	@$(STAMP) $@ $(LANE_RTL) $(LANE_SDC) $(SYNTH_FILES) \
	    -- "$(SYNTH_RUN) $(SYNTH_THREADS)" "$(LANE_PARAMETERS)" "$(LANE_DONT_USE)" "$(LANE_CLOCK_GATE)" "$(LANE_LIBS)"

$(LANE)/synth.v: $(LANE)/synth.inputs
	$(if $(LANE_RTL),,$(error no lane RTL under rtl/lane))
	@echo "synthesis of the lane, log in $(LANE)/synth.log"
	$(LANE_SYNTH_ENV) $(SYNTH_RUN) > $(LANE)/synth.log 2>&1
	scripts/check_withdrawn.sh $@

# Floorplan, with the power grid and the scan flops

$(LANE)/floorplan.inputs: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $(LANE)/synth.v flow/floorplan.tcl flow/lane/floorplan.tcl flow/pdn.tcl \
	    flow/scan.tcl $(LANE_FLOW)

$(LANE)/1_floorplan.odb: $(LANE)/floorplan.inputs
	@echo "lane floorplan, log in $(LANE)/floorplan.log"
	$(LANE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(LANE)/floorplan.record.json,flow/floorplan.tcl) > $(LANE)/floorplan.log 2>&1

# Placement, with the scan chains

$(LANE)/place.inputs: $(LANE)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(LANE)/1_floorplan.odb flow/place.tcl flow/scan.tcl $(LANE_FLOW)

$(LANE)/2_place.odb: $(LANE)/place.inputs
	@echo "lane placement, log in $(LANE)/place.log"
	$(LANE_PNR_ENV) FLOW_CORNERS=slow \
	    $(call PNR_RUN,$(LANE)/place.record.json,flow/place.tcl) > $(LANE)/place.log 2>&1
	scripts/check_withdrawn.sh $(LANE)/2_place.v

# Clock tree, routing and the finished layout

$(LANE)/cts.inputs: $(LANE)/2_place.odb FORCE
	@$(STAMP) $@ $(LANE)/2_place.odb flow/cts.tcl flow/lane/clock.tcl $(LANE_FLOW)

$(LANE)/3_cts.odb: $(LANE)/cts.inputs
	@echo "lane clock tree, log in $(LANE)/cts.log"
	$(LANE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(LANE)/cts.record.json,flow/cts.tcl) > $(LANE)/cts.log 2>&1

$(LANE)/route.inputs: $(LANE)/3_cts.odb FORCE
	@$(STAMP) $@ $(LANE)/3_cts.odb flow/route.tcl $(LANE_FLOW)

$(LANE)/4_route.odb: $(LANE)/route.inputs
	@echo "lane routing, log in $(LANE)/route.log"
	$(LANE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(LANE)/route.record.json,flow/route.tcl) > $(LANE)/route.log 2>&1

$(LANE)/finish.inputs: $(LANE)/4_route.odb FORCE
	@$(STAMP) $@ $(LANE)/4_route.odb flow/finish.tcl scripts/merge_gds.py $(LANE_FLOW)

$(LANE)/final.def: $(LANE)/finish.inputs
	@echo "lane finish, log in $(LANE)/finish.log"
	$(LANE_PNR_ENV) FLOW_CORNERS="slow fast" \
	    $(call PNR_RUN,$(LANE)/finish.record.json,flow/finish.tcl) > $(LANE)/finish.log 2>&1
	scripts/check_withdrawn.sh $(LANE)/final.v

$(LANE)/final.gds: $(LANE)/final.def
	python3 scripts/merge_gds.py $(PLATFORM_DIR) $< $@ > $(LANE)/gds.log 2>&1

# Timing reports of the placed, clock-tree and finished stages, one corner a
# session; each fails on the router's own timing checks at that corner

LANE_REPORT_STAGES := 2_place 3_cts final
LANE_REPORT_CORNERS := slow fast
LANE_REPORTS := $(foreach stage,$(LANE_REPORT_STAGES),$(foreach corner,$(LANE_REPORT_CORNERS), \
    $(LANE)/reports/$(stage)_$(corner).done))

define lane_report
@mkdir -p $(@D)
rm -f $@
$(LANE_PNR_ENV) FLOW_CORNERS=$* REPORT_STAGE=$(patsubst %_$*.done,%,$(@F)) \
    $(call PNR_RUN,$(basename $@).record.json,flow/report.tcl) > $(basename $@).log 2>&1
touch $@
endef

$(LANE)/reports/2_place_%.done: $(LANE)/2_place.odb flow/report.tcl
	$(lane_report)

$(LANE)/reports/3_cts_%.done: $(LANE)/3_cts.odb flow/report.tcl
	$(lane_report)

$(LANE)/reports/final_%.done: $(LANE)/final.def flow/report.tcl
	$(lane_report)

# ECO round on the finished layout: the lane's edits, then an incremental route

$(LANE)/eco.inputs: $(LANE)/final.def FORCE
	@$(STAMP) $@ $(LANE)/final.odb $(LANE)/final.spef flow/eco.tcl flow/lane/eco.tcl $(LANE_FLOW)

$(LANE)/5_eco.odb: $(LANE)/eco.inputs
	@echo "lane ECO, log in $(LANE)/eco.log"
	$(LANE_PNR_ENV) FLOW_CORNERS="slow fast" ECO_FROM=final \
	    $(call PNR_RUN,$(LANE)/eco.record.json,flow/eco.tcl) > $(LANE)/eco.log 2>&1
	scripts/check_withdrawn.sh $(LANE)/5_eco.v

# Views for the top, from the routed lane: parasitics, LEF and one Liberty
# view a corner, each corner in a session of its own, from constraints
# without the spine's driving cell. The LEF is obstructed on every signal
# layer but at the pins.

LANE_VIEWS := $(LANE)/abstract
LANE_VIEW_CORNERS := slow typical fast
LANE_OBSTRUCTED := M1 M2 M3 M4 M5 M6

$(LANE)/abstract.inputs: $(LANE)/final.def FORCE
	@$(STAMP) $@ $(LANE)/final.odb flow/abstract.tcl scripts/obstruct_lef.py $(LANE_FLOW) \
	    -- "$(LANE_VIEW_CORNERS)" "$(LANE_OBSTRUCTED)"

$(LANE)/abstract.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_VIEWS)/lane.lef: $(LANE)/abstract.inputs $(LANE)/abstract.sdc
	@echo "lane views, logs in $(LANE)/abstract_*.log"
	for corner in $(LANE_VIEW_CORNERS); do \
	    $(LANE_PNR_ENV) FLOW_CORNERS=$$corner FLOW_SDC=$(LANE)/abstract.sdc \
	        $(call PNR_SCRIPT,flow/abstract.tcl) > $(LANE)/abstract_$$corner.log 2>&1; \
	done
	python3 scripts/obstruct_lef.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(LANE_VIEWS)/lane.occupied.lef $@ $(LANE_OBSTRUCTED)

# Checks of the placed lane

LEC_LIBS := $(LANE_LIBS)

$(LANE)/lec.pass: $(LANE)/2_place.odb $(LEC_FILES)
	@echo "lane equivalence, log in $(LANE)/lec.log"
	rm -f $@
	LEC_TOP=lane LEC_RTL="$(LANE_RTL)" LEC_LIBS="$(LEC_LIBS)" LEC_PARAMETERS="$(LANE_PARAMETERS)" \
	    LEC_CLOCKS=clk LEC_SCAN_ENABLE=scan_en LEC_SCAN_OUT=scan_out \
	    LEC_WALL_S=$(LEC_WALL_S) LEC_THREADS=$(LEC_THREADS) \
	    $(LEC_RUN) $(LANE)/lec $(LANE)/2_place.v $(LANE)/synth_hints > $(LANE)/lec.log 2>&1
	touch $@

$(LANE)/early.pass: $(LANE)/2_place.odb $(LANE_CONFIG) signoff/lane$(GRADE).limits.toml \
    $(LANE_SDC) $(LANE_SHIFT_SDC)
	@echo "lane early sign-off, log in $(LANE)/early.log"
	rm -f $@
	signoff run $(LANE_CONFIG) --early $(LANE)/2_place.def --out $(LANE)/early > $(LANE)/early.log 2>&1
	touch $@

$(LANE)/check_placed.pass: $(LANE)/2_place.odb scripts/check_placed.tcl scripts/check_paths.tcl $(LANE_FLOW_FILES)
	@echo "lane floorplan and scan targets, log in $(LANE)/check_placed.log"
	rm -f $@
	$(LANE_PNR_ENV) FLOW_CORNERS=slow PLACED_DEF=$(LANE)/2_place.def \
	    $(call PNR_SCRIPT,scripts/check_placed.tcl) > $(LANE)/check_placed.log 2>&1
	touch $@

# Engine top, which reads the lane's views

include flow/engine/engine.mk

# Own checks of the finished lane, each printing its figure. A check fails its
# make target; lane-own-checks runs them all and fails on any whose key is not
# in the list of open items.

LANE_CLOCK_INSERTION_PS := 290
LANE_CLOCK_SKEW_PS := 40
LANE_UTILIZATION_PCT := 52
LANE_SLVT_PCT := 25

$(LANE)/checks/clock_%.pass: $(LANE)/final.def scripts/lane_clock.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(LANE_PNR_ENV) FLOW_CORNERS=$* CLOCK_INSERTION_LIMIT=$(LANE_CLOCK_INSERTION_PS) \
	    CLOCK_SKEW_LIMIT=$(LANE_CLOCK_SKEW_PS) $(call PNR_SCRIPT,scripts/lane_clock.tcl) \
	    > $(@D)/clock_$*.log 2>&1 || { grep -h "^clock\|FIGURE\|Error" $(@D)/clock_$*.log; exit 1; }
	grep -h "^clock\|FIGURE" $(@D)/clock_$*.log
	touch $@

$(LANE)/checks/utilization.pass: $(LANE)/final.def scripts/lane_utilization.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(LANE_PNR_ENV) FLOW_CORNERS=slow UTILIZATION_TARGET=$(LANE_UTILIZATION_PCT) \
	    $(call PNR_SCRIPT,scripts/lane_utilization.tcl) > $(@D)/utilization.log 2>&1 \
	    || { grep -h "^utilization\|FIGURE\|Error" $(@D)/utilization.log; exit 1; }
	grep -h "^utilization\|FIGURE" $(@D)/utilization.log
	touch $@

$(LANE)/checks/slvt.pass: $(LANE)/final.def scripts/slvt_share.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/slvt_share.py $(LANE)/final.v $(LANE_SLVT_PCT) lane_slvt
	touch $@

# The placed-design check again on the final DEF, after clock tree, hold
# repair, routing and fill
$(LANE)/checks/placed_final.pass: $(LANE)/final.def scripts/check_placed.tcl scripts/check_paths.tcl $(LANE_FLOW_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(LANE_PNR_ENV) FLOW_CORNERS=slow CHECK_STAGE=final PLACED_DEF=$(LANE)/final.def \
	    $(call PNR_SCRIPT,scripts/check_placed.tcl) > $(@D)/placed_final.log 2>&1 \
	    || { grep -h "^check_placed\|FAIL\|Error" $(@D)/placed_final.log; exit 1; }
	grep -h "^check_placed" $(@D)/placed_final.log
	touch $@

$(LANE)/checks/withdrawn.pass: $(LANE)/final.def scripts/check_withdrawn.sh
	@mkdir -p $(@D)
	rm -f $@
	scripts/check_withdrawn.sh $(LANE)/final.v
	touch $@

# Open items stand in whichever list the project keeps
PENDING := $(firstword $(wildcard signoff/pending tb/pending) signoff/pending)

LANE_CHECKS := lane_clock_slow_ps:clock_slow lane_clock_fast_ps:clock_fast \
    lane_utilization_pct:utilization lane_slvt_pct:slvt lane_withdrawn:withdrawn \
    lane_placed_final:placed_final

.PHONY: lane-own-checks
lane-own-checks:
	@open=""; failed=""; \
	for check in $(LANE_CHECKS); do \
	    key=$${check%%:*}; target=$(LANE)/checks/$${check#*:}.pass; \
	    if $(MAKE) --no-print-directory $$target; then continue; fi; \
	    if grep -qs "^$$key[[:space:]]" $(PENDING); then open="$$open $$key"; else failed="$$failed $$key"; fi; \
	done; \
	echo "lane own checks: failed:$${failed:- none}; open in $(PENDING):$${open:- none}"; \
	test -z "$$failed"

# Sign-off of the whole lane from a clean checkout: layout, views, picture,
# the sign-off command and the own checks. It takes seven jobs, since the
# top's layout is built beside it on eight threads.

$(LANE)/lane.png: $(LANE)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< PICTURE=$@ \
	    openroad -exit -no_splash scripts/layout_picture.tcl > $(LANE)/picture.log 2>&1

.PHONY: signoff-lane
signoff-lane: $(LANE)/final.gds $(LANE_VIEWS)/lane.lef $(LANE)/lane.png $(ENGINE_SOURCE_DONE)
	signoff run $(LANE_CONFIG) -j 7 $(SIGNOFF_RECORD) > $(LANE)/signoff.log 2>&1 || { tail -n 40 $(LANE)/signoff.log; exit 1; }
	tail -n 3 $(LANE)/signoff.log
	$(MAKE) lane-own-checks

# Both levels of the 1.0 GHz grade: the lane, and the top laid out from the
# release sources. The top's levels check reads the lane's whole run, so the
# top's sign-off waits for it, but the top's layout is built beside it.
.PHONY: signoff
signoff:
	$(MAKE) -j 2 signoff-lane engine-layout
	$(MAKE) signoff-engine

# The 1.1 GHz grade: both levels from the release sources in folders of their
# own, the lane's sign-off beside the top's layout, then the top's sign-off
# and own checks
.PHONY: signoff-1100 layout-1100
layout-1100:
	$(MAKE) GRADE=_1100 -j 2 lane-gds engine-layout

# The sign-off runs take SIGNOFF_RECORD=--record where a change has moved the
# main figures, to write them into runs/signoff.csv for the record check of
# later runs; the file is then committed.
SIGNOFF_RECORD :=

signoff-1100:
	$(MAKE) GRADE=_1100 -j 2 signoff-lane engine-layout
	$(MAKE) GRADE=_1100 signoff-engine

# Worst setup path of each path class of the top, on a stage's database
# (PATH_STAGE=2_place by default; 3_cts, 4_global_route, final), at the slow
# corner: make GRADE=_1100 engine-path-classes
PATH_STAGE ?= 2_place
.PHONY: engine-path-classes
engine-path-classes:
	$(ENGINE_PNR_ENV) FLOW_CORNERS=slow PATH_STAGE=$(PATH_STAGE) \
	    $(call PNR_SCRIPT,scripts/engine_path_classes.tcl) > $(ENGINE)/reports/path_classes_$(PATH_STAGE).txt 2>&1
	grep -E "^path class|slack" $(ENGINE)/reports/path_classes_$(PATH_STAGE).txt

# Targets

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-finish lane-gds \
    lane-eco lane-abstract lane-lec lane-early lane-check lane-reports ci-lane

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-place: $(LANE)/2_place.odb
lane-cts: $(LANE)/3_cts.odb
lane-route: $(LANE)/4_route.odb
lane-finish: $(LANE)/final.def
lane-gds: $(LANE)/final.gds
lane-eco: $(LANE)/5_eco.odb
lane-abstract: $(LANE_VIEWS)/lane.lef
lane-reports: $(LANE_REPORTS)
lane-lec: $(LANE)/lec.pass
lane-early: $(LANE)/early.pass
lane-check: $(LANE)/check_placed.pass

# One make run, so that every check reads the same placement
ci-lane: lane-place lane-lec lane-early lane-check

include ci.mk
include flow/handoff.mk
