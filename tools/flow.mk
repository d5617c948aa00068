# layout: the stock flow with the router as its tool and the project's hooks
FLOW_WORK ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(SYNTH_SDC)
FLOW_CORES ?= 8
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/triangle_setup/base
FLOW_REPORTS = $(abspath $(FLOW_WORK))/reports/asap7/triangle_setup/base
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/triangle_setup/base

# The router's tree builder spends skew on timing unless a limit bounds it.
# 30 ps keeps the port registers within the sign-off window around the mean.
CTS_MAX_SKEW ?= 30

# The netlist and constraints come from synthesis, so the stock flow is told
# (-o) that its own synthesis results are current, or it would synthesize
# again. It then ignores their changes as well, so the copy below drops the
# database that was read from the old netlist.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
    OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(FLOW_CORES) \
    CTS_SKEW_ARGS="-max_skew $(CTS_MAX_SKEW)" \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# the router's databases are read by the router alone, so every stage is also written as DEF
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	DATABASE=$< DEF=$@ $(LAYPNR) -exit -no_init flow/write_def.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# timing and a trial global route of the placed design
FLOW_PLACE_REPORT = $(FLOW_LOGS)/3_place_report.log
# (the stock run target passes its log through tee, so its end is checked here)
$(FLOW_PLACE_REPORT): $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report > /dev/null
	grep -q '^place report: done' $@ || { tail $@; rm -f $@; exit 1; }

# netlists of layout stages, for equivalence and the simulations
$(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb flow/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(LAYPNR) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }

# equivalence of the placed netlist (scan stitched, registers cloned) with the
# RTL, in two jobs where it holds clones
equivalence-place: $(FLOW_RESULTS)/3_place.v
	if grep -q -E '^ *SDFH[^ ]* [^ ]*_clone[0-9]+ ' $<; then \
	    $(MAKE) --no-print-directory equivalence-clones CLONED_NETLIST=$< CLONE_EQUIVALENCE_HOME=$(FLOW_WORK)/place-equivalence; \
	else \
	    $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$< EQUIVALENCE_HOME=$(FLOW_WORK)/place-equivalence; \
	fi

# Hand-off views, one corner a session. The timing models are written from
# the constraints without set_driving_cell, which the model would otherwise
# count into every arc of the clock port.
VIEWS_DIR ?= build/views
VIEW_WORK = $(FLOW_WORK)/views
VIEW_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/write_views.tcl
VIEW_SESSION = VIEW_DATABASE=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef $(LAYPNR) -exit -no_init flow/write_views.tcl

$(VIEW_WORK)/undriven.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/triangle_setup_ss.lib $(VIEWS_DIR)/triangle_setup.lef &: $(VIEW_INPUTS) $(VIEW_WORK)/undriven.sdc
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	VIEW_LIBS="$(CORNER_LIBS_slow)" VIEW_SDC=$(VIEW_WORK)/undriven.sdc VIEW_LIBRARY=triangle_setup_ss \
	VIEW_LIBERTY=$(VIEWS_DIR)/triangle_setup_ss.lib VIEW_LEF=$(VIEWS_DIR)/triangle_setup.lef \
	$(VIEW_SESSION) > $(VIEW_WORK)/slow.log 2>&1 || { tail $(VIEW_WORK)/slow.log; exit 1; }
	grep -q '^views: done' $(VIEW_WORK)/slow.log

$(VIEWS_DIR)/triangle_setup_ff.lib: $(VIEW_INPUTS) $(VIEW_WORK)/undriven.sdc
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	VIEW_LIBS="$(CORNER_LIBS_fast)" VIEW_SDC=$(VIEW_WORK)/undriven.sdc VIEW_LIBRARY=triangle_setup_ff \
	VIEW_LIBERTY=$@ $(VIEW_SESSION) > $(VIEW_WORK)/fast.log 2>&1 || { tail $(VIEW_WORK)/fast.log; exit 1; }
	grep -q '^views: done' $(VIEW_WORK)/fast.log

$(VIEWS_DIR)/triangle_setup.sdc: $(VIEW_INPUTS) $(FLOW_SDC)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	VIEW_LIBS="$(CORNER_LIBS_slow)" VIEW_SDC=$(FLOW_SDC) VIEW_HANDOFF_SDC=$@ \
	$(VIEW_SESSION) > $(VIEW_WORK)/sdc.log 2>&1 || { tail $(VIEW_WORK)/sdc.log; exit 1; }
	grep -q '^views: done' $(VIEW_WORK)/sdc.log
