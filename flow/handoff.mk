# Hand-off views for chip integration, from the finished lane and engine.
# Included by the top-level Makefile after both levels.
#
# A speed grade (GRADE=_1100) takes its own lane, top and constraints and
# writes into a folder of its own.
#
# HANDOFF_LANE and HANDOFF_ENGINE name the finished builds that the views come
# from. Given as absolute paths, they match none of the build rules, so the
# views can be made from a kept run without rebuilding it.

HANDOFF := $(BUILD)/handoff$(GRADE)
HANDOFF_LANE := $(LANE)
HANDOFF_ENGINE := $(ENGINE)
HANDOFF_THREADS := 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := lane engine
HANDOFF_WORK := $(HANDOFF)/work

# private, so that a level rebuilt for the hand-off keeps its own thread count
$(HANDOFF)/%: private PNR_THREADS := $(HANDOFF_THREADS)

HANDOFF_LANE_DONE := $(HANDOFF_LANE)/final.def $(HANDOFF_LANE)/abstract/lane.lef
HANDOFF_ENGINE_DONE := $(HANDOFF_ENGINE)/final.def $(HANDOFF_LANE)/abstract/lane.lef

# Sessions of one level at one corner: database, parasitics, and for the
# engine the lane's Liberty view
handoff_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) \
    HANDOFF_CORNER=$(2) HANDOFF_LANE_LIB=$(HANDOFF_LANE)/abstract/lane_$(2).lib \
    $(if $(filter lane,$(1)), \
        HANDOFF_DB=$(HANDOFF_LANE)/final.odb HANDOFF_SPEF=$(HANDOFF_LANE)/abstract/lane_$(2).spef, \
        HANDOFF_DB=$(HANDOFF_ENGINE)/final.odb HANDOFF_SPEF=$(HANDOFF_ENGINE)/final_$(2).spef)
HANDOFF_SESSION_FILES := flow/handoff/read_level.tcl

# GDS

$(HANDOFF)/gds/lane.gds: $(HANDOFF_LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gds/engine.gds: $(HANDOFF_ENGINE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists with scan, as the finish stage wrote them

$(HANDOFF)/netlist/lane.v: $(HANDOFF_LANE)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE)/final.v $@

$(HANDOFF)/netlist/engine.v: $(HANDOFF_ENGINE)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_ENGINE)/final.v $@

# Parasitics of every corner. The kit has one set of extraction rules, so the
# three corners of a level are one extraction.

$(HANDOFF)/spef/lane_%.spef: $(HANDOFF_LANE_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE)/abstract/lane_$*.spef $@

$(HANDOFF)/spef/engine_%.spef: $(HANDOFF_ENGINE)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_ENGINE)/final_$*.spef $@

# Lane abstract and Liberty, from the lane's own views

$(HANDOFF)/lef/lane.lef: $(HANDOFF_LANE_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LANE)/abstract/lane.lef $@

$(HANDOFF)/lib/lane_%.lib: $(HANDOFF_LANE_DONE) scripts/handoff_liberty.py
	@mkdir -p $(@D)
	python3 scripts/handoff_liberty.py $(HANDOFF_LANE)/abstract/lane_$*.lib $@ $*

# Engine Liberty, one corner a session, from constraints without the
# driving cell, as for the lane; the slow session also writes the abstract's
# layers and supply straps

$(HANDOFF_WORK)/engine_views.sdc: $(ENGINE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_WORK)/views/engine_%.lib: $(HANDOFF_ENGINE_DONE) $(HANDOFF_WORK)/engine_views.sdc \
    flow/handoff/engine_views.tcl $(HANDOFF_SESSION_FILES)
	@mkdir -p $(@D)
	@echo "engine views at the $* corner, log in $(@D)/engine_$*.log"
	$(call handoff_env,engine,$*) HANDOFF_SDC=$(HANDOFF_WORK)/engine_views.sdc HANDOFF_VIEWS=$(@D) \
	    $(call PNR_SCRIPT,flow/handoff/engine_views.tcl) > $(@D)/engine_$*.log 2>&1

$(HANDOFF)/lib/engine_%.lib: $(HANDOFF_WORK)/views/engine_%.lib scripts/handoff_liberty.py
	@mkdir -p $(@D)
	python3 scripts/handoff_liberty.py $< $@ $*

$(HANDOFF)/lef/engine.lef: $(HANDOFF_WORK)/views/engine_slow.lib scripts/handoff_engine_lef.py scripts/obstruct_lef.py
	@mkdir -p $(@D)
	python3 scripts/handoff_engine_lef.py $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(<D)/engine.occupied.lef $(<D)/engine.power $@

# SDC of each level, mode and corner: the project's own, timed on the
# finished layout, gives the clock arrivals that its port budgets count from,
# and the copy carries them as plain delays. The copy is then timed again.

define handoff_timing
@mkdir -p $(@D)
$(call handoff_env,$(1),$(3)) HANDOFF_SDC=constraints/$(1)$(GRADE)_$(2).sdc \
    HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).project HANDOFF_ARRIVALS=$@ \
    $(call PNR_SCRIPT,flow/handoff/timing.tcl) > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).project.log 2>&1
endef

handoff_stem = $(subst _, ,$(1))

$(HANDOFF_WORK)/sdc/lane_%.arrivals: $(HANDOFF_LANE_DONE) $(LANE_SDC) $(LANE_SHIFT_SDC) \
    flow/handoff/timing.tcl $(HANDOFF_SESSION_FILES)
	$(call handoff_timing,lane,$(word 1,$(call handoff_stem,$*)),$(word 2,$(call handoff_stem,$*)))

$(HANDOFF_WORK)/sdc/engine_%.arrivals: $(HANDOFF_ENGINE_DONE) $(ENGINE_SDC) \
    $(ENGINE_SHIFT_SDC) flow/handoff/timing.tcl $(HANDOFF_SESSION_FILES)
	$(call handoff_timing,engine,$(word 1,$(call handoff_stem,$*)),$(word 2,$(call handoff_stem,$*)))

$(HANDOFF)/sdc/%.sdc: $(HANDOFF_WORK)/sdc/%.arrivals scripts/handoff_sdc.py $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py constraints/$(word 1,$(call handoff_stem,$*))$(GRADE)_$(word 2,$(call handoff_stem,$*)).sdc \
	    $< $(word 3,$(call handoff_stem,$*)) $@

$(HANDOFF_WORK)/sdc/%.handoff: $(HANDOFF)/sdc/%.sdc flow/handoff/timing.tcl $(HANDOFF_SESSION_FILES)
	$(call handoff_env,$(word 1,$(call handoff_stem,$*)),$(word 3,$(call handoff_stem,$*))) \
	    HANDOFF_SDC=$< HANDOFF_SLACKS=$@ \
	    $(call PNR_SCRIPT,flow/handoff/timing.tcl) > $@.log 2>&1

# Views

HANDOFF_SETS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_FILES := $(HANDOFF)/gds/lane.gds $(HANDOFF)/gds/engine.gds \
    $(HANDOFF)/lef/lane.lef $(HANDOFF)/lef/engine.lef \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef)) \
    $(HANDOFF)/netlist/lane.v $(HANDOFF)/netlist/engine.v \
    $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/sdc/$(set).sdc)

# Kept for the checks and for tracing a figure back to its session
.SECONDARY: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/sdc/$(set).arrivals $(HANDOFF_WORK)/sdc/$(set).handoff) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/engine_$(corner).lib)

# Checks: the views name the same pins at both levels, and each hand-off SDC
# times its level as the project's own does

$(HANDOFF)/checks/views.pass: $(HANDOFF_FILES) scripts/check_views.py
	@mkdir -p $(@D)
	rm -f $@
	for level in $(HANDOFF_LEVELS); do \
	    python3 scripts/check_views.py $$level $(HANDOFF)/lef/$$level.lef $(HANDOFF)/gds/$$level.gds \
	        $(HANDOFF)/netlist/$$level.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$${level}_$(corner).lib) \
	        || exit 1; \
	done | tee $(@D)/views.log
	touch $@

$(HANDOFF)/checks/sdc.pass: $(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/sdc/$(set).handoff) \
    scripts/handoff_sdc_compare.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/handoff_sdc_compare.py $(HANDOFF_WORK)/sdc $(HANDOFF_SETS) | tee $(@D)/sdc.log
	touch $@

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-check

handoff-gds: $(filter $(HANDOFF)/gds/%,$(HANDOFF_FILES))
handoff-lef: $(filter $(HANDOFF)/lef/%,$(HANDOFF_FILES))
handoff-lib: $(filter $(HANDOFF)/lib/%,$(HANDOFF_FILES))
handoff-netlist: $(filter $(HANDOFF)/netlist/%,$(HANDOFF_FILES))
handoff-spef: $(filter $(HANDOFF)/spef/%,$(HANDOFF_FILES))
handoff-sdc: $(filter $(HANDOFF)/sdc/%,$(HANDOFF_FILES))
handoff-check: $(HANDOFF)/checks/views.pass $(HANDOFF)/checks/sdc.pass

handoff: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory handoff-check
