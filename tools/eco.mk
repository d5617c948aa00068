# metal-only ECO: a change file applied to a routed layout, in a folder of its own
ECO ?= $(RELEASED_ECO)
# a change is made on release 1.2's base or on the layout of the change before it
ECO_ON = $(ECO_ON_$(ECO))
ECO_BASE ?= $(if $(ECO_ON),build/eco/$(ECO_ON),build/base/flow)
ECO_WORK ?= build/eco/$(ECO)
ECO_CHANGES ?= eco/$(ECO)/changes.txt
ECO_THREADS ?= 8
ECO_BASE_RESULTS = $(ECO_BASE)/results/asap7/triangle_setup/base
ECO_RESULTS = $(abspath $(ECO_WORK))/results/asap7/triangle_setup/base
ECO_REPORTS = $(abspath $(ECO_WORK))/reports/asap7/triangle_setup/base
ECO_LOGS = $(abspath $(ECO_WORK))/logs/asap7/triangle_setup/base
ECO_ROUTING_LAYERS := $(shell sed -n 's/^export \(M[AI][NX]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)

.PHONY: eco-layout

eco-layout:
	@test -n "$(ECO)" -a -n "$(ECO_WORK)" || { echo "eco: ECO=NAME names the change"; exit 1; }
	@test -f $(ECO_CHANGES) || { echo "eco: no $(ECO_CHANGES)"; exit 1; }
	rm -rf $(ECO_WORK)/base $(ECO_WORK)/results $(ECO_WORK)/reports $(ECO_WORK)/logs $(ECO_WORK)/objects
	mkdir -p $(ECO_WORK)/base $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.def $(ECO_BASE_RESULTS)/6_final.gds $(ECO_WORK)/base/
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# apply the changes and reroute the touched nets
	@ECO_DATABASE=$(ECO_WORK)/base/6_final.odb ECO_CHANGES=$(ECO_CHANGES) ECO_THREADS=$(ECO_THREADS) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) $(ECO_ROUTING_LAYERS) \
	$(LAYPNR) -exit -no_init flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -5 $(ECO_LOGS)/eco.log; exit 1; }
	@tail -1 $(ECO_LOGS)/eco.log | grep -q '^eco: done$$' || { tail -5 $(ECO_LOGS)/eco.log; exit 1; }
	@grep '^eco: [0-9]' $(ECO_LOGS)/eco.log

# DEF, netlist, parasitics and GDS as the flow's final stage makes them
	$(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_WORK)) NUM_CORES=$(ECO_THREADS) do-6_report do-gds > $(ECO_LOGS)/final.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/final.log; exit 1; }
	@for result in odb def v spef gds; do \
	    test -s $(ECO_RESULTS)/6_final.$$result || { echo "eco: no new 6_final.$$result"; exit 1; }; \
	done

# no net outside the change may have other wiring than in the base
	@$(PYTHON) scripts/compare_wiring.py $(ECO_WORK)/base/6_final.def $(ECO_RESULTS)/6_final.def \
	    --allowed $(ECO_REPORTS)/touched_nets.txt > $(ECO_REPORTS)/wiring.txt || { cat $(ECO_REPORTS)/wiring.txt; exit 1; }
	@tail -2 $(ECO_REPORTS)/wiring.txt

# The change's RTL and bench: copies of the base's with the patches of the
# change that it is made on and its own applied, and a design description
# that names them, with the REVISION of the change's own RTL for the bench. For the last released change they must come out equal to
# the 943 ps part's sources.
ECO_SOURCE = $(ECO_WORK)/source
ECO_PATCHES = $(foreach eco,$(ECO_ON) $(ECO),$(sort $(wildcard eco/$(eco)/*.patch)))
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_SIGNOFF_ARGS ?=

.PHONY: eco eco-source eco-synth eco-equivalence eco-views eco-base-layers eco-spares eco-signoff

eco-source: $(BASE_STAMP) $(RELEASE_STAMP)
	@test -n "$(ECO)" || { echo "eco: ECO=NAME names the change"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(BASE_SOURCE)/rtl $(BASE_SOURCE)/tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if [ "$(ECO)" = "$(RELEASED_ECO)" ]; then \
	    diff -r $(ECO_SOURCE)/rtl $(RELEASE_SOURCE)/rtl && diff -r $(ECO_SOURCE)/tb $(RELEASE_SOURCE)/tb \
	        || { echo "eco: the base with the patches of $(ECO_ON) $(ECO) is not the 943 ps part's sources"; exit 1; }; \
	    echo "eco: the base with the patches of $(ECO_ON) $(ECO) equals the 943 ps part's sources"; \
	fi
	@revision=$$(sed -n "s/^ *parameter logic \[7:0\] \(BASE\|METAL\) = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\),\{0,1\}$$/\2/p" \
	    $(ECO_SOURCE)/rtl/revision.sv | tr -d '\n'); \
	test $${#revision} -eq 4 || { echo "eco: no BASE and METAL in $(ECO_SOURCE)/rtl/revision.sv"; exit 1; }; \
	echo "eco: the bench expects REVISION 0x$$revision"; \
	$(PYTHON) scripts/part_design.py design.json --source $(ECO_SOURCE) --period-ns $(RELEASE_PERIOD_NS) --sdc $(RELEASE_SDC) \
	    --revision "16'h$$revision" --output $(ECO_WORK)/design.json

# the changed RTL, synthesized for the equivalence hints and for sign-off's equiv
eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_WORK)/synth SYNTH_RTL="$(ECO_RTL)" \
	    SYNTH_SDC=constraints/triangle_setup.sdc SYNTH_ESTIMATE_FIGURES=

# A spare flip-flop keeps its place name, so where eco/NAME/registers.txt
# maps spares to the registers that they implement, the proof reads a copy
# of the netlist with those names (scripts/rename_instances.py).
ECO_REGISTERS = $(wildcard $(foreach eco,$(ECO_ON) $(ECO),eco/$(eco)/registers.txt))
ECO_PROVED_NETLIST = $(if $(ECO_REGISTERS),$(abspath $(ECO_WORK))/renamed.v,$(ECO_RESULTS)/6_final.v)

eco-equivalence: eco-synth
	$(if $(ECO_REGISTERS),$(PYTHON) scripts/rename_instances.py $(ECO_RESULTS)/6_final.v $(ECO_REGISTERS) --output $(ECO_PROVED_NETLIST))
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_WORK)/synth SYNTH_RTL="$(ECO_RTL)" \
	    SYNTH_SDC=constraints/triangle_setup.sdc SYNTH_ESTIMATE_FIGURES= \
	    EQUIVALENCE_NETLIST=$(ECO_PROVED_NETLIST) EQUIVALENCE_HOME=$(ECO_WORK)/equivalence

eco-views:
	$(MAKE) --no-print-directory $(patsubst $(VIEWS_DIR)/%,$(ECO_WORK)/views/%,$(VIEWS)) check-views \
	    FLOW_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_WORK)/views VIEW_WORK=$(ECO_WORK)/view-work

# every change keeps release 1.2's base layers, whatever layout it starts from
ECO_BASE_LAYERS_GDS ?= build/base/flow/results/asap7/triangle_setup/base/6_final.gds

eco-base-layers:
	$(MAKE) --no-print-directory check-base-layers BASE_GDS=$(ECO_BASE_LAYERS_GDS) ECO_GDS=$(ECO_RESULTS)/6_final.gds

eco-spares:
	$(PYTHON) scripts/spare_report.py --def $(ECO_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	    --taken $(ECO_WORK)/spares_taken.csv --left $(ECO_WORK)/spares_left.csv

eco-signoff:
	signoff run signoff/triangle_setup_eco.toml -D eco=$(ECO_WORK) -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) --out $(ECO_WORK)/signoff

# the whole stage: each step runs even if one before failed, and the target
# fails if any did
eco:
	$(MAKE) --no-print-directory eco-layout
	status=0; \
	$(MAKE) --no-print-directory -k eco-views eco-equivalence eco-base-layers eco-spares || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Sign-off's DRC on further draws of windows, and the windows that the
# change's rerouted nets cross, each of which some draw must have checked
ECO_DRC_SEEDS ?= 2 4 8 11 25 42 44

.PHONY: eco-drc-draws

eco-drc-draws:
	mkdir -p $(ECO_WORK)/drc
	@status=0; \
	for seed in $(ECO_DRC_SEEDS); do \
	    signoff run signoff/triangle_setup_eco.toml -D eco=$(ECO_WORK) -j $(SIGNOFF_CORES) --only drc --seed $$seed \
	        --out $(ECO_WORK)/drc/seed$$seed > $(ECO_WORK)/drc/seed$$seed.log 2>&1 || status=1; \
	    echo "seed $$seed: $$(grep -h 'drc ' $(ECO_WORK)/drc/seed$$seed.log | tail -1)"; \
	done; \
	grep '^touched .* wiring statements' $(ECO_REPORTS)/wiring.txt | grep -v ' 0 after' \
	    | sed 's/^touched \([^:]*\):.*/\1/' > $(ECO_WORK)/drc/rerouted_nets.txt; \
	$(PYTHON) scripts/drc_windows.py --def $(ECO_RESULTS)/6_final.def --nets $(ECO_WORK)/drc/rerouted_nets.txt \
	    --drc $(ECO_WORK)/signoff/drc $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_WORK)/drc/seed$(seed)/drc) || status=1; \
	exit $$status
