# rtl/ and tb/ describe the 833 ps grade (level triangle_setup_1200), which
# the flow's defaults build. The 943 ps part (level triangle_setup) keeps
# release 1.2's base layers and the metal changes of releases 1.2.1 and
# 1.2.2, so its sources are copies: release 1.2.2's, with the grade's change
# (grade/*.patch) taken back out of rtl/ and tb/, and the base's, with the
# released changes' patches taken back out of those as well, last change
# first. The base's bench is release 1.2's, which holds its REVISION value
# and a default period in its text, so it takes no bench defines. Files are
# replaced only where their content changed, so that a new checkout does not
# redo synthesis for dates alone.
RELEASED_ECOS = status-busy vertex-ready
RELEASED_ECO ?= $(lastword $(RELEASED_ECOS))
ECO_ON_vertex-ready = status-busy
RELEASE_PERIOD_NS = 0.943
RELEASE_REVISION = 16'h1202
RELEASE_SDC = constraints/triangle_setup.sdc
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
RELEASE_SOURCE ?= build/release/source
RELEASE_STAMP = $(RELEASE_SOURCE)/design.json
BASE_SOURCE ?= build/base/source
BASE_PATCHES = $(foreach eco,$(RELEASED_ECOS),$(sort $(wildcard eco/$(eco)/*.patch)))
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BASE_STAMP = $(BASE_SOURCE)/design.json
PYTHON ?= python3

.PHONY: release-source base-source

release-source: $(RELEASE_STAMP)

base-source: $(BASE_STAMP)

# patches_out FROM, TO, PATCHES, PART: a copy of FROM's rtl/ and tb/ in TO with the patches reversed, last first
define patches_out
	rm -rf $(2).new
	mkdir -p $(2).new $(2)
	cp -r $(1)/rtl $(1)/tb $(2).new/
	@for patch in $(shell printf '%s\n' $(3) | tac); do \
	    patch -R -p1 -d $(2).new --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "$(4): $$patch does not come back out of $(1)"; exit 1; }; \
	done
endef

$(RELEASE_STAMP): $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(GRADE_PATCHES) design.json scripts/part_design.py
	$(call patches_out,.,$(RELEASE_SOURCE),$(GRADE_PATCHES),release)
	$(PYTHON) scripts/part_design.py design.json --source $(RELEASE_SOURCE) --period-ns $(RELEASE_PERIOD_NS) --sdc $(RELEASE_SDC) \
	    --revision "$(RELEASE_REVISION)" --output $(RELEASE_SOURCE).new/design.json
	rsync -rc --delete $(RELEASE_SOURCE).new/ $(RELEASE_SOURCE)/
	rm -rf $(RELEASE_SOURCE).new
	@touch $@

$(BASE_STAMP): $(RELEASE_STAMP) $(BASE_PATCHES)
	$(call patches_out,$(RELEASE_SOURCE),$(BASE_SOURCE),$(BASE_PATCHES),base)
	$(PYTHON) scripts/part_design.py design.json --source $(BASE_SOURCE) --period-ns $(RELEASE_PERIOD_NS) --sdc $(RELEASE_SDC) \
	    --no-defines --output $(BASE_SOURCE).new/design.json
	rsync -rc --delete $(BASE_SOURCE).new/ $(BASE_SOURCE)/
	rm -rf $(BASE_SOURCE).new
	@touch $@

$(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(RTL_FILES)): $(BASE_STAMP) ;

# The 943 ps part's build: its sources, constraints and folders, and the
# flow's settings that the grade changed. These go on a recursive make's
# command line, so every make below it builds the 943 ps part.
BASE_VARS = SYNTH_DIR=build/base/synth SYNTH_RTL="$(patsubst rtl/%,$(BASE_SOURCE)/rtl/%,$(RTL_FILES))" \
    SYNTH_SDC=constraints/triangle_setup.sdc SYNTH_ESTIMATE_FIGURES= FLOW_WORK=build/base/flow \
    VIEWS_DIR=build/base/views SIGNOFF_OUT=build/signoff/triangle_setup \
    REVISION_FLIP_RTL=$(BASE_SOURCE)/rtl CLONE_RECORD_FILE=runs/clone_registers.csv \
    DFT_WORK=build/base/dft BASE_LAYERS_WORK=build/base/base-layers POWER_LIMITS=signoff/triangle_setup.limits.toml \
    REVISION_FLIP_WORK=build/base/revision-flip REVISION_FLIP_HINTS= CELL_AREA_MAX_UM2=7850 POWER_BUDGET_MW=57.0 $(BASE_FLOW_VARS)
# the 943 ps part keeps release 1.2's layout, built without these later stages
BASE_FLOW_VARS = RESTATE_OUTPUT_BUDGETS=0 ROUTE_ECO=0 PORT_REGISTER_DENSITY=0
BASE_MAKE = $(MAKE) --no-print-directory $(BASE_VARS)
