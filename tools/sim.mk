# netlist simulations of the scan shift and of unknown outputs after reset
DFT_WORK ?= build/dft
SIM_SEED ?= 1
SIM_TIME_LIMIT_S ?= 900
SIM_THREADS ?= 4

# The kit models only its RVT cells. LVT and SLVT cells have the same
# function, so the models are copied under their names for the run.
ASAP7_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_MODEL_FILES = $(addprefix $(ASAP7_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS = $(DFT_WORK)/cell_models.v

$(CELL_MODELS): $(ASAP7_MODEL_FILES)
	mkdir -p $(@D)
	for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^ || exit 1; done > $@.part
	mv $@.part $@

# netlists: the routed one once the layout has one, else one written from
# the placed and stitched database of the eight-multiplier layout
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_READY = $(wildcard $(FINAL_NETLIST) $(FINAL_NETLIST:.v=.odb))
PLACED_DATABASE ?= build/flow-m8/results/asap7/triangle_setup/base/3_place.odb
PLACED_NETLIST = $(DFT_WORK)/$(basename $(notdir $(PLACED_DATABASE))).v
SCAN_NETLIST = $(or $(NETLIST),$(if $(FINAL_READY),$(FINAL_NETLIST),$(PLACED_NETLIST)))
XCHECK_NETLISTS = $(or $(NETLIST),$(SYNTH_NETLIST) $(if $(FINAL_READY),$(FINAL_NETLIST)))

$(PLACED_NETLIST): $(PLACED_DATABASE) flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(LAYPNR) -exit -no_init flow/write_netlist.tcl > $@.log 2>&1 \
	    || { tail $@.log; rm -f $@; exit 1; }

# sim_verdict LOG, VERDICT: passes on exit 0 with the verdict's PASS line and no FAIL line
sim_verdict = if [ $$status -eq 124 ]; then echo "$(1): time-out after $(SIM_TIME_LIMIT_S) s"; false; \
    elif [ $$status -ne 0 ]; then tail -5 $(1); echo "$(1): the simulator exited with $$status"; false; \
    elif grep -q "^$(2) FAIL" $(1) || ! grep -qx "$(2) PASS" $(1); then echo "$(1): no $(2) PASS line"; false; fi

SCAN_MEMORY_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv
SCAN_SHIFT_INPUTS = $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_MEMORY_MODELS) tests/dft/scan_chains.py \
    tests/dft/scan_shift_tb.sv

define SCAN_SHIFT
	rm -rf $(DFT_WORK)/scan_shift
	mkdir -p $(DFT_WORK)/scan_shift
	@echo "scan chains of $(SCAN_NETLIST)"
	$(PYTHON) tests/dft/scan_chains.py $(SCAN_NETLIST) --models $(CELL_MODELS) $(SCAN_MEMORY_MODELS) \
	    --output $(DFT_WORK)/scan_shift/scan_chains.svh
	@log=$(DFT_WORK)/scan_shift/simulation.log; \
	timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top scan_shift_tb \
	    -I $(DFT_WORK)/scan_shift $(CELL_MODELS) $(SCAN_MEMORY_MODELS) $(SCAN_NETLIST) \
	    tests/dft/scan_shift_tb.sv > $$log 2>&1; \
	status=$$?; \
	grep "^chain .* wrong\|scan_out is\|SCAN SHIFT" $$log | grep -v ", 0 wrong$$"; \
	$(call sim_verdict,$$log,SCAN SHIFT)
endef

XCHECK_MEMORY_MODELS = tests/dft/xcheck_memories.sv
RESET_XCHECK_INPUTS = $(XCHECK_NETLISTS) $(CELL_MODELS) $(XCHECK_MEMORY_MODELS) tests/dft/reset_xcheck_tb.sv

define RESET_XCHECK
	rm -rf $(DFT_WORK)/reset_xcheck
	mkdir -p $(DFT_WORK)/reset_xcheck
	@failed=0; \
	for netlist in $(XCHECK_NETLISTS); do \
	    log=$(DFT_WORK)/reset_xcheck/$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).log; \
	    echo "reset xcheck of $$netlist"; \
	    timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top reset_xcheck_tb \
	        $(CELL_MODELS) $(XCHECK_MEMORY_MODELS) $$netlist tests/dft/reset_xcheck_tb.sv > $$log 2>&1; \
	    status=$$?; \
	    grep "^[a-z_]*: \|^rst_n rose\|XCHECK" $$log; \
	    { $(call sim_verdict,$$log,RESET XCHECK); } || failed=1; \
	done; \
	test $$failed -eq 0
endef

# Cloning trial: the cloning stage again on the placed design, with the slack
# below which a register counts as missing timing raised until some are
# cloned, then a trace of the scan chains of its netlist. It passes only if
# registers were cloned and every flop, clones included, is on a chain.
CLONE_TRIAL_WORK = $(abspath $(FLOW_WORK))/clone-trial
CLONE_TRIAL_RESULTS = $(CLONE_TRIAL_WORK)/results/asap7/triangle_setup/base
CLONE_TRIAL_MARGIN ?= 60

.PHONY: clone-trial

clone-trial: $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.sdc $(CELL_MODELS)
	rm -rf $(CLONE_TRIAL_WORK)
	mkdir -p $(CLONE_TRIAL_RESULTS)
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.sdc $(CLONE_TRIAL_RESULTS)/
	$(FLOW_MAKE) WORK_HOME=$(CLONE_TRIAL_WORK) CLONE_SLACK_MARGIN=$(CLONE_TRIAL_MARGIN) \
	    do-3_6_place_repair_timing > $(CLONE_TRIAL_WORK)/cloning.log 2>&1 \
	    || { tail $(CLONE_TRIAL_WORK)/cloning.log; exit 1; }
	grep '^cloning:\|^scan:' $(CLONE_TRIAL_WORK)/cloning.log
	DATABASE=$(CLONE_TRIAL_RESULTS)/3_6_place_repair_timing.odb NETLIST=$(CLONE_TRIAL_WORK)/cloned.v \
	    $(LAYPNR) -exit -no_init flow/write_netlist.tcl > $(CLONE_TRIAL_WORK)/netlist.log 2>&1 \
	    || { tail $(CLONE_TRIAL_WORK)/netlist.log; exit 1; }
	cp $(CLONE_TRIAL_WORK)/reports/asap7/triangle_setup/base/clone_registers.csv $(CLONE_TRIAL_WORK)/
	@rows=$$(tail -n +2 $(CLONE_TRIAL_WORK)/clone_registers.csv | wc -l); \
	recorded=$$(tail -n +2 $(CLONE_TRIAL_WORK)/clone_registers.csv | awk -F, '{ total += $$3 } END { print total + 0 }'); \
	clones=$$(grep -c -E '^ *SDFH[^ ]* [^ ]*_clone[0-9]+ ' $(CLONE_TRIAL_WORK)/cloned.v); \
	echo "clone trial: $$rows registers cloned, $$recorded clones recorded, $$clones clone flops in the netlist"; \
	[ $$rows -gt 0 ] && [ $$clones -eq $$recorded ] || { echo "clone trial: FAIL"; exit 1; }
	$(PYTHON) tests/dft/scan_chains.py $(CLONE_TRIAL_WORK)/cloned.v --models $(CELL_MODELS) $(SCAN_MEMORY_MODELS) \
	    --output $(CLONE_TRIAL_WORK)/scan_chains.svh

# The top-level testbench at another multiplier count, from a copy of the
# bench whose top passes its own MULTIPLIERS to the engine. Sign-off runs
# the bench at the design's default only.
BENCH_MULTIPLIERS ?= 6
BENCH_RUNS ?= alignment workload
BENCH_WORK = build/bench-m$(BENCH_MULTIPLIERS)
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = tb/setup_reference_pkg.sv tb/triangle_source_pkg.sv

# the bench's defines, quoted for the shell, and the core period, which it takes last
BENCH_DEFINES = $(shell $(PYTHON) -c "import json, shlex; print(' '.join(shlex.quote('-D%s=%s' % item) for item in json.load(open('design.json'))['bench']['defines'].items()))")
BENCH_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-multipliers

bench-multipliers:
	rm -rf $(BENCH_WORK)
	mkdir -p $(BENCH_WORK)
	sed -e 's/^module triangle_setup_tb;/module triangle_setup_tb #(parameter int MULTIPLIERS = 8);/' \
	    -e 's/^  triangle_setup dut (/  triangle_setup #(.MULTIPLIERS(MULTIPLIERS)) dut (/' \
	    tb/triangle_setup_tb.sv > $(BENCH_WORK)/triangle_setup_tb.sv
	grep -q '^module triangle_setup_tb #(parameter int MULTIPLIERS' $(BENCH_WORK)/triangle_setup_tb.sv
	grep -q 'MULTIPLIERS(MULTIPLIERS)) dut' $(BENCH_WORK)/triangle_setup_tb.sv
	test -n "$(BENCH_PERIOD)"
	@for run in $(BENCH_RUNS); do \
	    log=$(BENCH_WORK)/$$run.log; \
	    timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	        --timescale 1ns/1ps --top triangle_setup_tb -G MULTIPLIERS=$(BENCH_MULTIPLIERS) $(BENCH_DEFINES) \
	        +test=$$run +period_ns=$(BENCH_PERIOD) \
	        tb/models/*.sv $(BENCH_RTL) $(BENCH_FILES) $(BENCH_WORK)/triangle_setup_tb.sv > $$log 2>&1; \
	    status=$$?; \
	    grep "^FIGURE\|^BENCH" $$log; \
	    $(call sim_verdict,$$log,BENCH) || exit 1; \
	done

# The grade's plane port against the 943 ps part's, cycle by cycle, on random
# traffic, pln_ready patterns and resets of each domain. PORT_LOCKSTEP_RTL
# names the port under test, so that faults and mutants run the same bench.
PORT_WORK ?= build/port
PORT_LOCKSTEP_RTL ?= rtl/plane_buffer.sv
PORT_LOCKSTEP_WORK ?= $(PORT_WORK)/lockstep
PORT_LOCKSTEP_SEEDS ?= 1 2 3
PORT_LOCKSTEP_CYCLES ?= 2000000
PORT_LOCKSTEP_FILES = rtl/schedule_pkg.sv rtl/clock_gate.sv rtl/sram_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    tb/models/fakeram7_64x256.sv

.PHONY: port-lockstep port-faults port-mutants

port-lockstep:
	rm -rf $(PORT_LOCKSTEP_WORK)
	tests/port/release_port.sh $(PORT_LOCKSTEP_WORK)
	@failed=0; \
	for seed in $(PORT_LOCKSTEP_SEEDS); do \
	    log=$(PORT_LOCKSTEP_WORK)/seed$$seed.log; \
	    timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $$seed \
	        --timescale 1ns/1ps --top port_lockstep_tb $(PORT_LOCKSTEP_FILES) $(PORT_LOCKSTEP_RTL) \
	        $(PORT_LOCKSTEP_WORK)/plane_buffer_release.sv tests/port/port_lockstep_tb.sv \
	        +seed=$$seed +cycles=$(PORT_LOCKSTEP_CYCLES) > $$log 2>&1; \
	    status=$$?; \
	    grep "^lockstep\|^mismatch" $$log; \
	    { $(call sim_verdict,$$log,LOCKSTEP); } || failed=1; \
	done; \
	test $$failed -eq 0

# Each planted fault must fail the lockstep by a mismatch or an unknown
# output, not by a build error or a time-out.
PORT_FAULTS = $(sort $(wildcard tests/port/faults/*.patch))

port-faults:
	rm -rf $(PORT_WORK)/faults
	@test -n "$(PORT_FAULTS)" || { echo "port-faults: no fault patches"; exit 1; }
	@missed=0; \
	for fault in $(PORT_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    work=$(PORT_WORK)/faults/$$name; \
	    mkdir -p $$work/rtl; \
	    cp rtl/plane_buffer.sv $$work/rtl/; \
	    patch -p1 -d $$work --no-backup-if-mismatch < $$fault > /dev/null || { echo "$$name: does not apply"; exit 1; }; \
	    ! cmp -s rtl/plane_buffer.sv $$work/rtl/plane_buffer.sv || { echo "$$name: changes nothing"; exit 1; }; \
	    $(MAKE) --no-print-directory port-lockstep PORT_LOCKSTEP_RTL=$$work/rtl/plane_buffer.sv \
	        PORT_LOCKSTEP_WORK=$$work/lockstep > $$work/lockstep.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "[1-9][0-9]* mismatches\|[1-9][0-9]* unknown" $$work/lockstep/seed*.log; then \
	        echo "$$name: caught, $$(grep -h '^lockstep: seed' $$work/lockstep/seed*.log | sed 's/^lockstep: //' | head -1)"; \
	    else \
	        echo "$$name: MISSED (see $$work/lockstep.log)"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "port faults: $$missed of $(words $(PORT_FAULTS)) missed"; \
	test $$missed -eq 0

# One mutant for each operator, condition, constant and register of the new
# port. A mutant that the lockstep misses passes only if the port proof
# (PORT_PROOF_TARGET, from port.mk) shows it equal at the pins.
port-mutants:
	rm -rf $(PORT_WORK)/mutants
	$(PYTHON) tests/port/port_mutants.py --out $(PORT_WORK)/mutants --csv $(PORT_WORK)/mutants.csv \
	    --lockstep "$(MAKE) --no-print-directory port-lockstep" \
	    --proof "$(if $(PORT_PROOF_TARGET),$(MAKE) --no-print-directory $(PORT_PROOF_TARGET))"
