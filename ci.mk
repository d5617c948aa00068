# the README's test command: function checks, the flow through placement and the cloning trial,
# equivalence of the placed netlist, the revision flip proof on it, early
# sign-off and the floorplan check
CI_OUT ?= build/ci
UNIT_BENCHES = arith_tb array_tb ring_tb reset_control_tb memory_tb memory_gating_tb ring_snapshot_tb revision_tb
SIGNOFF_CONFIG = signoff/triangle_setup.toml
RELEASE_CONFIG = signoff/triangle_setup_eco.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-units ci-function ci-layout gating-bench

ci: ci-model ci-units ci-function ci-layout

ci-model:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) scripts/make_schedule.py --check

ci-units:
	@for bench in $(UNIT_BENCHES); do \
	    tests/unit/run.sh $$bench > /dev/null || exit 1; \
	    echo "$$bench: BENCH PASS"; \
	done
	@$(MAKE) --no-print-directory gating-bench

# the top level in bursts and idle gaps, with its memory and arithmetic clocks watched
GATING_OUT ?= build/gating

gating-bench:
	@OUT=$(GATING_OUT) tests/gating/run.sh > /dev/null
	@echo "gating_tb: BENCH PASS"

# the function checks judge release 1.2.1's RTL and bench, which the base with
# the released change's patches must reproduce
ci-function:
	$(MAKE) --no-print-directory eco-source ECO=$(RELEASED_ECO)
	signoff run $(RELEASE_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function

ci-layout:
	$(MAKE) --no-print-directory place check-floorplan clone-trial
	$(MAKE) --no-print-directory equivalence-place
	$(MAKE) --no-print-directory revision-flip REVISION_FLIP_NETLIST=$(FLOW_RESULTS)/3_place.v
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(CI_OUT)/early
