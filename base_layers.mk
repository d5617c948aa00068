# base-layer check of a metal-only ECO against the released GDS
BASE_LAYERS_PYTHON ?= $(or $(PYTHON_EXE),python3)
BASE_GDS ?= build/base/flow/results/asap7/triangle_setup/base/6_final.gds
ECO_GDS ?=
BASE_LAYERS_WORK ?= build/base-layers

# The GDS merge writes the DEF region outline (output_stage) on 31/0, which is
# outside the layer map. It is compared as a base layer. If the merge ever
# numbers it otherwise, the check fails on an unknown layer.
BASE_LAYERS_OPTIONS ?= --extra-layer 31/0=REGIONS

.PHONY: check-base-layers base-layers-selftest

check-base-layers:
	@test -n "$(ECO_GDS)" || { echo "base layers: FAIL no ECO_GDS given"; exit 1; }
	$(BASE_LAYERS_PYTHON) scripts/check_base_layers.py $(BASE_GDS) $(ECO_GDS) $(BASE_LAYERS_OPTIONS)

base-layers-selftest:
	$(BASE_LAYERS_PYTHON) tests/eco/base_layers_selftest.py $(BASE_GDS) --work $(BASE_LAYERS_WORK)/selftest $(BASE_LAYERS_OPTIONS)
