# Landing checks, run by .ci/run through `make ci`

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-engine-function ci-lane-function ci-engine-early ci-no-slot-function ci-grade

# The four parts share no files, so they run side by side: the engine's
# function checks take longest and get the most cores
ci:
	$(MAKE) -j 5 --no-print-directory ci-engine-function ci-lane-function ci-lane ci-engine-early \
	    ci-no-slot-function ci-grade

ci-function: ci-engine-function ci-lane-function

# Bench, coverage and mutants of both levels. The lane is tested where it
# stands in the engine, so its run repeats the engine's bench on u_lane0.
ci-engine-function:
	mkdir -p $(CI)
	signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 6 \
	    --out $(CI)/engine_function > $(CI)/engine_function.log 2>&1 || \
	    { tail -40 $(CI)/engine_function.log; exit 1; }
	tail -4 $(CI)/engine_function.log

ci-lane-function:
	mkdir -p $(CI)
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(CI)/lane_function > $(CI)/lane_function.log 2>&1 || \
	    { tail -40 $(CI)/lane_function.log; exit 1; }
	tail -4 $(CI)/lane_function.log

# Release 1.1's patched top: its design and bench, on a copy of the sources
# with the ECO's patch applied
ci-no-slot-function: $(NO_SLOT_SRC).done
	mkdir -p $(CI)
	signoff run signoff/engine_no_slot.toml --only design,bench -j 3 \
	    --out $(CI)/no_slot_function > $(CI)/no_slot_function.log 2>&1 || \
	    { tail -40 $(CI)/no_slot_function.log; exit 1; }
	tail -4 $(CI)/no_slot_function.log

# The top is not placed in CI: its constraints are judged on its synthesized
# netlist, with the lanes as boxes.
ci-engine-early: $(ENGINE)/synth.v
	mkdir -p $(CI)
	signoff run signoff/engine.toml --early $(ENGINE)/synth.v \
	    --out $(CI)/engine_early > $(CI)/engine_early.log 2>&1 || \
	    { tail -40 $(CI)/engine_early.log; exit 1; }
	tail -4 $(CI)/engine_early.log

# The 1.1 GHz grade's two configurations: the lock and the design, which
# reads release 1.1's sources from the patched copy
ci-grade: $(NO_SLOT_SRC).done
	mkdir -p $(CI)
	for config in lane_1100 engine_1100; do \
	    signoff run signoff/$$config.toml --only lock,design -j 1 --out $(CI)/$${config}_design \
	        > $(CI)/$${config}_design.log 2>&1 || { tail -40 $(CI)/$${config}_design.log; exit 1; }; \
	    tail -2 $(CI)/$${config}_design.log; \
	done
