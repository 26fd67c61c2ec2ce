# Landing checks, run by .ci/run through `make ci`

CI := $(BUILD)/ci

.PHONY: ci ci-function ci-engine-early

ci: ci-function ci-lane ci-engine-early

# Bench, coverage and mutants of both levels. The lane is tested where it
# stands in the engine, so its run repeats the engine's bench on u_lane0.
ci-function:
	mkdir -p $(CI)
	signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(CI)/engine_function > $(CI)/engine_function.log 2>&1 || \
	    { tail -40 $(CI)/engine_function.log; exit 1; }
	tail -4 $(CI)/engine_function.log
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
