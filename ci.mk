# Landing checks, run by .ci/run through `make ci`

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-engine-function ci-lane-function ci-engine-early ci-grade

# The parts share no files, so they run side by side: the engine's
# function checks take longest and get the most cores
ci:
	$(MAKE) -j 5 --no-print-directory ci-engine-function ci-lane-function ci-lane ci-engine-early \
	    ci-grade

ci-function: ci-engine-function ci-lane-function

# Bench, coverage and mutants of both levels. The lane is tested where it
# stands in the engine, so its run repeats the engine's bench on u_lane0.
ci-engine-function: $(RELEASE_SRC).done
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

# The top is not placed in CI: its constraints are judged on its synthesized
# netlist, with the lanes as boxes.
ci-engine-early: $(ENGINE)/synth.v
	mkdir -p $(CI)
	signoff run signoff/engine.toml --early $(ENGINE)/synth.v \
	    --out $(CI)/engine_early > $(CI)/engine_early.log 2>&1 || \
	    { tail -40 $(CI)/engine_early.log; exit 1; }
	tail -4 $(CI)/engine_early.log

# The 1.1 GHz grade's two configurations: the lock and the design, which
# reads the release sources
ci-grade: $(RELEASE_SRC).done
	mkdir -p $(CI)
	for config in lane_1100 engine_1100; do \
	    signoff run signoff/$$config.toml --only lock,design -j 1 --out $(CI)/$${config}_design \
	        > $(CI)/$${config}_design.log 2>&1 || { tail -40 $(CI)/$${config}_design.log; exit 1; }; \
	    tail -2 $(CI)/$${config}_design.log; \
	done
