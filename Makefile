include base.mk
include tools/tools.mk
include tools/flow.mk

OPENROAD ?= openroad

.PHONY: floorplan place cts grt route final views signoff check-floorplan clock-report bump-sites picture clean

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def

# placement ends with register cloning and repair, whose database the clock tree starts from
place: floorplan
	$(FLOW_MAKE) place place_repair_timing
	cp -p $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def $(FLOW_PLACE_REPORT)

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.def

# global routing is judged before detailed routing is started
grt: cts
	$(FLOW_MAKE) grt
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_1_grt.def

route: grt
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_route.def

# fill, the final report with extracted parasitics, and the GDS
final: route
	$(FLOW_MAKE) finish

# hand-off views for the integrator
VIEWS = $(addprefix $(VIEWS_DIR)/triangle_setup,.gds .lef _ss.lib _ff.lib .v .spef .sdc)

views: final
	$(MAKE) --no-print-directory $(VIEWS)
	$(MAKE) --no-print-directory check-views

$(VIEWS_DIR)/triangle_setup.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/triangle_setup.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/triangle_setup.spef: $(FLOW_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# The views as the integrator reads them. The memories have a typical view
# only, so the standard cell libraries alone give each model's corner.
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def

.PHONY: check-views

check-views: $(VIEWS_DEF)
	@status=0; \
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --def $(VIEWS_DEF) --notes doc/integration.rst \
	    --slow-libs $(filter-out $(MEMORY_LIBS),$(CORNER_LIBS_slow)) \
	    --fast-libs $(filter-out $(MEMORY_LIBS),$(CORNER_LIBS_fast)) || status=1; \
	log=$$(CHECK_NETLIST=$(VIEWS_DIR)/triangle_setup.v CHECK_SDC=$(VIEWS_DIR)/triangle_setup.sdc \
	    CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_LIBS="$(CORNER_LIBS_slow)" \
	    $(OPENROAD) -exit -no_init scripts/check_views_sdc.tcl 2>&1) || status=1; \
	echo "$$log" | grep "^FAIL\|^sdc:" || { echo "$$log" | tail -5; status=1; }; \
	echo "$$log" | grep -q "^sdc:" || status=1; \
	exit $$status

# Sign-off of the 833 ps grade (release 2.1) from a clean checkout:
# synthesis, the layout to GDS and views, sign-off of level
# triangle_setup_1200 with the release bars, and the project's own checks.
# Each step runs even if one before failed, and the target fails if any did.
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIG_1200 = signoff/triangle_setup_1200.toml
SIGNOFF_OUT ?= build/signoff/triangle_setup_1200
SIGNOFF_ARGS ?= --release

signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan clock-report clone-trial equivalence-clones spare-report || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck NETLIST="$(SYNTH_NETLIST) $(FLOW_RESULTS)/6_final.v" || status=1; \
	$(MAKE) --no-print-directory clone-record || status=1; \
	$(MAKE) --no-print-directory revision-flip REVISION_FLIP_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory -k cell-report power-budget || status=1; \
	$(MAKE) --no-print-directory -k port-lockstep port-faults port-proof || status=1; \
	exit $$status

# The figures that sign-off compares with, rewritten only after a change
# that moves them. The file is then committed.
.PHONY: record signoff-1.2.2 record-1.2.2 release-1.2.2-steps release-ecos

record: views
	signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)

# Any target of the 943 ps part: make 943-TARGET builds TARGET with that
# part's sources, constraints, settings and folders.
943-%:
	$(BASE_MAKE) $*

# Sign-off of release 1.2.2 from a clean checkout: release 1.2's base layout
# from its own RTL (synthesis, layout to GDS and views, checked against the
# release's final DEF), the released metal changes on it in their order,
# sign-off of the last changed layout with the release bars, and the
# project's own checks.
RELEASE_WORK = build/eco/$(RELEASED_ECO)
RELEASE_RESULTS = $(RELEASE_WORK)/results/asap7/triangle_setup/base

signoff-1.2.2:
	$(BASE_MAKE) release-1.2.2-steps

release-ecos:
	@for eco in $(RELEASED_ECOS); do \
	    $(MAKE) --no-print-directory eco-layout ECO=$$eco || exit 1; \
	done

release-1.2.2-steps: views
	status=0; \
	$(MAKE) --no-print-directory base-check || status=1; \
	$(MAKE) --no-print-directory release-ecos || status=1; \
	$(MAKE) --no-print-directory -k eco-views eco-equivalence eco-base-layers eco-spares ECO=$(RELEASED_ECO) || status=1; \
	$(MAKE) --no-print-directory eco-signoff ECO=$(RELEASED_ECO) ECO_SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan clock-report clone-trial equivalence-clones base-layers-selftest || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(RELEASE_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory reset-xcheck NETLIST="$(RELEASE_WORK)/synth/triangle_setup.v $(RELEASE_RESULTS)/6_final.v" || status=1; \
	$(MAKE) --no-print-directory clone-record SIGNOFF_OUT=$(RELEASE_WORK)/signoff CLONE_RECORD_DEF=$(RELEASE_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory revision-flip REVISION_FLIP_NETLIST=$(RELEASE_RESULTS)/6_final.v REVISION_FLIP_RTL=$(RELEASE_SOURCE)/rtl \
	    REVISION_FLIP_REGISTERS="$(ECO_REGISTERS)" || status=1; \
	$(MAKE) --no-print-directory -k eco-paths $(if $(ECO_CLOCK_NETS),leaf-latency) ECO=$(RELEASED_ECO) || status=1; \
	exit $$status

record-1.2.2:
	$(BASE_MAKE) views
	$(MAKE) --no-print-directory base-check
	$(BASE_MAKE) release-ecos
	$(BASE_MAKE) eco-source eco-synth ECO=$(RELEASED_ECO)
	$(BASE_MAKE) eco-signoff ECO=$(RELEASED_ECO) ECO_SIGNOFF_ARGS=--record

# the base's final DEF must equal the one that run release-1.2 wrote
BASE_DEF_MD5 ?= deb976ec99067560d81b39bfcb6f1bf5
BASE_RESULTS = $(abspath build/base/flow)/results/asap7/triangle_setup/base

.PHONY: base-check

base-check:
	$(BASE_MAKE) final
	@sum=$$(md5sum < $(BASE_RESULTS)/6_final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(BASE_DEF_MD5)" ]; then echo "base: $(BASE_RESULTS)/6_final.def equals release 1.2's final DEF"; \
	else echo "base: $(BASE_RESULTS)/6_final.def is not release 1.2's final DEF ($$sum, expected $(BASE_DEF_MD5))"; exit 1; fi

# sign-off's DRC on other draws of windows than the run's own
DRC_SEEDS ?= 2 3
SIGNOFF_DRC_OUT ?= build/signoff-drc

.PHONY: drc-draws

drc-draws:
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_CORES) --only drc --seed $$seed \
	        --out $(SIGNOFF_DRC_OUT)/seed$$seed > $(SIGNOFF_DRC_OUT)-seed$$seed.log 2>&1 || status=1; \
	    echo "seed $$seed: $$(grep -h 'drc ' $(SIGNOFF_DRC_OUT)-seed$$seed.log | tail -1)"; \
	done; \
	exit $$status

# cloning record: the registers that the cloning stage considered, with their
# slack before and after cloning at placement and at sign-off, read with
# sign-off's slow-corner parasitics
CLONE_RECORD_WORK = $(FLOW_WORK)/clone-record
CLONE_RECORD_DEF ?= $(FLOW_RESULTS)/6_final.def
CLONE_RECORD_FILE ?= runs/clone_registers_1200.csv

.PHONY: clone-record

clone-record: $(CLONE_RECORD_DEF) scripts/clone_slack.tcl scripts/clone_record.py
	mkdir -p $(CLONE_RECORD_WORK) $(dir $(CLONE_RECORD_FILE))
	$(PYTHON) scripts/clone_record.py select $(FLOW_REPORTS)/clone_candidates.csv --output $(CLONE_RECORD_WORK)/registers.csv
	@SIGNOFF_MODE=func SLACK_DEF=$< SLACK_LEFS="$(LAYOUT_LEFS)" SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	SLACK_SDC=$(FLOW_SDC) SLACK_LIBS="$(CORNER_LIBS_slow)" SLACK_REGISTERS=$(CLONE_RECORD_WORK)/registers.csv \
	SLACK_OUT=$(CLONE_RECORD_WORK)/signoff_slack.csv $(OPENROAD) -exit -no_init scripts/clone_slack.tcl \
	    > $(CLONE_RECORD_WORK)/slack.log 2>&1 || { tail -3 $(CLONE_RECORD_WORK)/slack.log; exit 1; }
	@grep "^clone slack" $(CLONE_RECORD_WORK)/slack.log
	$(PYTHON) scripts/clone_record.py join $(FLOW_REPORTS)/clone_candidates.csv $(FLOW_REPORTS)/clone_registers.csv \
	    $(CLONE_RECORD_WORK)/signoff_slack.csv --output $(CLONE_RECORD_FILE)

check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def
	CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.def CHECK_PLACED=$(FLOW_RESULTS)/3_place.def \
	CHECK_CONFIG=flow/config.mk $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# clock tree figures at each corner, from the tree's DEF
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ASAP7_DIR)/lef/$(memory).lef)
MEMORY_LIBS = $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(ASAP7_DIR)/lib/NLDM/$(memory).lib)
CORNER_LIBS_slow = $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*)) $(MEMORY_LIBS)
# the flow and sign-off read the 211120 release of the FF SIMPLE library, not the later RVT one
CORNER_LIBS_fast = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*))) $(MEMORY_LIBS)
CLOCK_REPORTS = $(FLOW_REPORTS)/clock_slow.txt $(FLOW_REPORTS)/clock_fast.txt

clock-report: $(CLOCK_REPORTS)

$(FLOW_REPORTS)/clock_%.txt: $(FLOW_RESULTS)/4_cts.def scripts/clock_report.tcl
	@CLOCK_DEF=$< CLOCK_SDC=$(FLOW_SDC) CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_LIBS="$(CORNER_LIBS_$*)" \
	CLOCK_PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(ASAP7_DIR) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	$(OPENROAD) -exit -no_init scripts/clock_report.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }
	@grep "^$*" $@.log

# bump sites of the IR analysis on the M9 straps, for signoff/triangle_setup.common.toml
bump-sites: $(FLOW_RESULTS)/4_cts.def scripts/bump_sites.tcl
	@BUMP_DEF=$< BUMP_LEFS="$(LAYOUT_LEFS)" $(OPENROAD) -exit -no_init scripts/bump_sites.tcl > $(FLOW_WORK)/bump_sites.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/bump_sites.log; exit 1; }
	@grep "^#\|^sources" $(FLOW_WORK)/bump_sites.log

picture: $(FLOW_WORK)/layout.png

$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/3_place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

clean:
	rm -rf $(FLOW_WORK) $(SYNTH_DIR)

# own netlist checks: a shift through every scan chain, and no unknown
# control output after reset (NETLIST= names another netlist)
include tools/sim.mk
include power.mk

.PHONY: scan-shift reset-xcheck

scan-shift: $(SCAN_SHIFT_INPUTS)
	$(SCAN_SHIFT)

reset-xcheck: $(RESET_XCHECK_INPUTS)
	$(RESET_XCHECK)
include ci.mk
include port.mk
include tools/eco.mk
include eco_reports.mk
include base_layers.mk
include trial.mk

# Each REVISION bit with its pair of tie cells swapped, proved equal to the
# RTL with the value inverted: a change of metal can flip every bit.
REVISION_FLIP_NETLIST ?= $(FLOW_RESULTS)/6_final.v
REVISION_FLIP_RTL ?= rtl
# a metal change's netlist names its spare flip-flops as the equivalence proof
# does, and register clones fold back into their originals, whose equality
# make equivalence-place proves
REVISION_FLIP_REGISTERS ?=
REVISION_FLIP_WORK ?= build/revision-flip

# Where synthesis maps timing-driven, as the grade's does, the inverted RTL
# comes out as another netlist, whose steps do not guide the proof of this
# one, and the proof ran 45 minutes without an answer. The netlist's own
# synthesis (REVISION_FLIP_HINTS) then serves, each step with its ties
# swapped as in the netlist.
REVISION_FLIP_HINTS ?= $(SYNTH_DIR)
define flip_hints
	mkdir -p $(REVISION_FLIP_WORK)/synth/stages
	$(MAKE) --no-print-directory $(REVISION_FLIP_WORK)/synth/settings.txt SYNTH_DIR=$(REVISION_FLIP_WORK)/synth \
	    SYNTH_RTL="$(patsubst rtl/%,$(REVISION_FLIP_WORK)/rtl/%,$(RTL_FILES))"
	for stage in $(REVISION_FLIP_HINTS)/stages/*; do \
	    case $$stage in \
	        *.v) $(PYTHON) scripts/flip_revision.py $$stage --output $(REVISION_FLIP_WORK)/synth/stages/$$(basename $$stage) > /dev/null || exit 1 ;; \
	        *) cp $$stage $(REVISION_FLIP_WORK)/synth/stages/ ;; \
	    esac; \
	done
	$(PYTHON) scripts/flip_revision.py $(REVISION_FLIP_HINTS)/triangle_setup.v --output $(REVISION_FLIP_WORK)/synth/triangle_setup.v
endef

.PHONY: revision-flip

revision-flip: $(REVISION_FLIP_NETLIST) scripts/flip_revision.py $(if $(filter build/%,$(REVISION_FLIP_RTL)),$(BASE_STAMP))
	rm -rf $(REVISION_FLIP_WORK)
	mkdir -p $(REVISION_FLIP_WORK)/rtl
	cp $(REVISION_FLIP_RTL)/*.sv $(REVISION_FLIP_WORK)/rtl/
	sed -i 's/VALUE = {BASE, METAL};/VALUE = ~{BASE, METAL};/' $(REVISION_FLIP_WORK)/rtl/revision.sv
	grep -q 'VALUE = ~{BASE, METAL};' $(REVISION_FLIP_WORK)/rtl/revision.sv
	cp $< $(REVISION_FLIP_WORK)/netlist.v
	$(if $(REVISION_FLIP_REGISTERS),$(PYTHON) scripts/rename_instances.py $< $(REVISION_FLIP_REGISTERS) \
	    --output $(REVISION_FLIP_WORK)/netlist.v)
	if grep -q -E '^ *SDFH[^ ]* [^ ]*_clone[0-9]+ ' $(REVISION_FLIP_WORK)/netlist.v; then \
	    $(PYTHON) scripts/merge_clones.py $(REVISION_FLIP_WORK)/netlist.v --output $(REVISION_FLIP_WORK)/single.v \
	        && mv $(REVISION_FLIP_WORK)/single.v $(REVISION_FLIP_WORK)/netlist.v; \
	fi
	$(PYTHON) scripts/flip_revision.py $(REVISION_FLIP_WORK)/netlist.v --output $(abspath $(REVISION_FLIP_WORK))/flipped.v
	$(if $(REVISION_FLIP_HINTS),$(flip_hints))
	$(MAKE) --no-print-directory equivalence SYNTH_RTL="$(patsubst rtl/%,$(REVISION_FLIP_WORK)/rtl/%,$(RTL_FILES))" \
	    SYNTH_DIR=$(REVISION_FLIP_WORK)/synth EQUIVALENCE_NETLIST=$(abspath $(REVISION_FLIP_WORK))/flipped.v \
	    EQUIVALENCE_HOME=$(REVISION_FLIP_WORK)

# cell area without spares, hold cells and Vt mix of the final netlist
CELL_AREA_MAX_UM2 ?= 8300
HOLD_CELLS_MAX ?= 3000

.PHONY: cell-report

cell-report: $(FLOW_RESULTS)/6_final.v scripts/netlist_summary.py
	$(PYTHON) scripts/netlist_summary.py $< $(SYNTH_LIBS) --physical TAPCELL_ASAP7_75t_L --spare-prefix spare_ \
	    --max-area $(CELL_AREA_MAX_UM2) --hold-prefix hold --max-hold $(HOLD_CELLS_MAX) --max-slvt $(SLVT_MAX_PERCENT)

# spare cell groups of the final layout: count, mix, area, reach
SPARE_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: spare-report

spare-report: $(FLOW_RESULTS)/6_final.def scripts/spare_report.py
	$(PYTHON) scripts/spare_report.py --def $< --lef $(SPARE_LEFS) --boxes $(FLOW_REPORTS)/spare_groups.txt

# the README's picture, from the final layout
.PHONY: doc-picture

doc-picture: $(FLOW_RESULTS)/6_final.def scripts/layout_picture.tcl scripts/mark_spares.py spare-report
	PICTURE_DEF=$< PICTURE=$(FLOW_WORK)/final.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
	$(PYTHON) scripts/mark_spares.py $(FLOW_WORK)/final.png $(FLOW_REPORTS)/spare_groups.txt \
	    --die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<) --output $(FLOW_WORK)/final_spares.png
	convert $(FLOW_WORK)/final_spares.png -resize 640x -colors 64 doc/layout.png
