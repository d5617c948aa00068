# tool commands
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3
comma := ,

# synthesis inputs
SYNTH_TOP ?= triangle_setup
# the RTL's default multiplier count, unless a trial overrides it
MULTIPLIERS ?= $(shell sed -n 's/^ *parameter int MULTIPLIERS = \([0-9]*\).*/\1/p' rtl/triangle_setup.sv)
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/triangle_setup_1200.sdc
# the grade's datapath closes only if synthesis counts the constraints' derate on its estimate
SYNTH_ESTIMATE_FIGURES ?= derate 0.10
SYNTH_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# slow corner libraries: LVT first, since the first gives the units; the memories last
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
SYNTH_MEMORY_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                     $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
                     $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_LIBS := $(call SYNTH_VT_LIBS,LVT) $(call SYNTH_VT_LIBS,RVT) $(call SYNTH_VT_LIBS,SLVT) $(SYNTH_MEMORY_LIBS)
SLVT_MAX_PERCENT ?= 35

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/summary.txt

# The settings are kept in a file that is rewritten only when they change,
# so that another constraint file, figure or source list synthesizes anew
# even where its files are older than the netlist.
SYNTH_SETTINGS = $(SYNTH_DIR)/settings.txt

.PHONY: synth-settings-current

synth-settings-current:

$(SYNTH_SETTINGS): synth-settings-current
	@mkdir -p $(@D)
	@printf '%s\n' "top $(SYNTH_TOP)" "sdc $(SYNTH_SDC)" "figures $(SYNTH_ESTIMATE_FIGURES)" \
	    "multipliers $(MULTIPLIERS)" "rtl $(SYNTH_RTL)" > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synthesis.tcl $(SYNTH_SETTINGS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/equivalence
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(SYNTH_TOP) at MULTIPLIERS=$(MULTIPLIERS) into $(SYNTH_DIR)"
	@SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_ESTIMATE_FIGURES="$(SYNTH_ESTIMATE_FIGURES)" $(GATESYN) tools/synthesis.tcl $(SYNTH_DIR) $(SYNTH_TOP) $(SYNTH_SDC) \
	    MULTIPLIERS=$(MULTIPLIERS) $(SYNTH_RTL) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synthesis.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synthesis.log

$(SYNTH_DIR)/summary.txt: $(SYNTH_NETLIST) scripts/netlist_summary.py
	@$(PYTHON) scripts/netlist_summary.py $< $(SYNTH_LIBS) --max-slvt $(SLVT_MAX_PERCENT) > $@.part
	@mv $@.part $@
	@cat $@

# Equivalence of the synthesized netlist with the RTL. The checker refuses linked
# paths and inputs in its own folder. An x of the reference matches any value
# only where the findings name values that the RTL leaves open.
# EQUIVALENCE_NETLIST may name a layout netlist instead; it then takes its own folder.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_HOME ?= $(SYNTH_DIR)
EQUIVALENCE_DIR = $(shell mkdir -p $(EQUIVALENCE_HOME) && cd $(EQUIVALENCE_HOME) && pwd -P)/equivalence
EQUIVALENCE_WALL_S ?= 5400
SCAN_OUTPUTS ?= scan_out

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "reference of $(SYNTH_TOP) from the RTL into $(EQUIVALENCE_DIR)/in"
	@$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G MULTIPLIERS=$(MULTIPLIERS) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIVALENCE_DIR)/in/ref.findings \
	    -o $(EQUIVALENCE_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/strip_outputs.py $(EQUIVALENCE_NETLIST) $(SCAN_OUTPUTS) > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(EQUIVALENCE_DIR)/in/ref.findings; then \
	    echo "the reference holds values that the RTL leaves open, which the netlist may fill freely:"; \
	    grep "^\(x\|undriven\|full_case\|parallel_case\) " $(EQUIVALENCE_DIR)/in/ref.findings; \
	    golden_x=dont_care; \
	else \
	    golden_x=free; \
	fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "equivalence exit $$status"; test $$status -eq 0

# Equivalence of a netlist that holds register clones. The checker pairs
# registers one to one, so the proof takes two jobs: the netlist with its
# clones folded back into their originals against the RTL, and then the
# cloned netlist as golden against the folded one. The second shows that
# the two agree when each clone powers up like its original, which holds
# from the first clock edge on, since a clone loads its original's D.
# flow.mk, which sets FLOW_WORK, is read later, and a prerequisite is expanded at once
CLONE_FLOW_WORK = $(or $(FLOW_WORK),build/flow)
CLONED_NETLIST ?= $(CLONE_FLOW_WORK)/clone-trial/cloned.v
CLONE_EQUIVALENCE_HOME ?= $(CLONE_FLOW_WORK)/clone-equivalence

.PHONY: equivalence-clones

equivalence-clones: $(CLONED_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(CLONE_EQUIVALENCE_HOME)
	mkdir -p $(CLONE_EQUIVALENCE_HOME)
	$(PYTHON) scripts/merge_clones.py $(CLONED_NETLIST) --output $(CLONE_EQUIVALENCE_HOME)/single.v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(CLONE_EQUIVALENCE_HOME)/single.v \
	    EQUIVALENCE_HOME=$(CLONE_EQUIVALENCE_HOME)
	@home=$$(cd $(CLONE_EQUIVALENCE_HOME) && pwd -P); job=$$home/copies; \
	mkdir -p $$job/in; \
	$(PYTHON) tools/strip_outputs.py $$home/single.v $(SCAN_OUTPUTS) > $$job/in/single.v; \
	$(PYTHON) tools/strip_outputs.py $(CLONED_NETLIST) $(SCAN_OUTPUTS) > $$job/in/cloned.v; \
	cp $$home/equivalence/in/ref.v.boxes $$job/in/boxes.v; \
	{ echo "input_paths:"; \
	  echo "  - ['in/cloned.v', 'in/boxes.v']"; \
	  echo "  - ['in/single.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$job/job.yaml; \
	cd $$job && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -3 run.log; echo "equivalence of the clones exit $$status"; test $$status -eq 0
