# The README's test command: model and unit tests, the plane port against
# the 943 ps part's, the function checks and the layout through placement of
# the 833 ps grade, then the same of release 1.2.2
CI_OUT ?= build/ci
UNIT_BENCHES = arith_tb array_tb ring_tb reset_control_tb memory_tb memory_gating_tb ring_snapshot_tb revision_tb vertex_ready_tb
RELEASE_CONFIG = signoff/triangle_setup_eco.toml
BASE_CONFIG = signoff/triangle_setup.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-units ci-port ci-function ci-layout ci-release gating-bench check-constraints

ci: ci-model ci-units ci-port ci-function ci-layout ci-release

ci-model: check-constraints
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/make_cases.py --check
	$(PYTHON) scripts/make_schedule.py --check

# the grade's constraints are the 943 ps part's with the core period changed, as their generator writes them
check-constraints:
	@$(PYTHON) scripts/period_sdc.py constraints/triangle_setup.sdc 833 | cmp -s - constraints/triangle_setup_1200.sdc \
	    || { echo "constraints/triangle_setup_1200.sdc is not what scripts/period_sdc.py writes"; exit 1; }
	@echo "constraints: triangle_setup_1200.sdc is current"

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

ci-port:
	$(MAKE) --no-print-directory port-lockstep port-faults port-proof

ci-function:
	signoff run $(SIGNOFF_CONFIG_1200) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-1200

ci-layout:
	$(MAKE) --no-print-directory place check-floorplan clone-trial
	$(MAKE) --no-print-directory equivalence-place
	$(MAKE) --no-print-directory revision-flip REVISION_FLIP_NETLIST=$(FLOW_RESULTS)/3_place.v
	signoff run $(SIGNOFF_CONFIG_1200) --early $(FLOW_RESULTS)/3_place.def --out $(CI_OUT)/early-1200

# Release 1.2.2: its function checks judge its RTL and bench, which the base
# with the released changes' patches must reproduce, and its base through
# placement is checked as before.
ci-release:
	$(BASE_MAKE) eco-source ECO=$(RELEASED_ECO)
	signoff run $(RELEASE_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function
	$(BASE_MAKE) place check-floorplan
	$(BASE_MAKE) equivalence-place
	$(BASE_MAKE) revision-flip REVISION_FLIP_NETLIST=$(BASE_RESULTS)/3_place.v
	signoff run $(BASE_CONFIG) --early $(BASE_RESULTS)/3_place.def --out $(CI_OUT)/early
