# the simulator's idle runs, and the router's power report of each run's
# activity, then the same report on sign-off's workload activity for comparison
POWER_THREADS ?= 2

# idle_power_report ACTIVITY_VARIABLE, FILE, FOLDER
idle_power_report = mkdir -p $(3); \
    POWER_LIBS="$(POWER_LIBS)" POWER_LEFS="$(IDLE_LEFS)" POWER_DEF=$(IDLE_DEF) POWER_SPEF=$(IDLE_SPEF) \
    $(1)=$(2) POWER_OUT=$(3) $(LAYPNR) -exit -no_init -threads $(POWER_THREADS) scripts/idle_power.tcl > $(3)/power.log 2>&1 \
    || { grep -v STA-1212 $(3)/power.log | tail -5; false; }

define IDLE_POWER
	rm -rf $(IDLE_WORK)
	mkdir -p $(IDLE_WORK)
	@\
	for seed in $(IDLE_SEEDS); do \
	    run=$(IDLE_WORK)/seed$$seed; mkdir -p $$run; \
	    timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim -nospecify --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	        --seed $(SIM_SEED) -initreg random:$$seed --top idle_tb \
	        $(CELL_MODELS) $(IDLE_MEMORY_MODELS) $(IDLE_NETLIST) tests/power/idle_tb.sv \
	        +window_start_ps=$(IDLE_WINDOW_START_PS) +window_ps=$(IDLE_WINDOW_PS) \
	        --activity $$run/idle.saif --activity-scope idle_tb.dut --activity-from $(IDLE_WINDOW_START_PS) \
	        > $$run/simulation.log 2>&1; \
	    status=$$?; \
	    grep "^window" $$run/simulation.log; \
	    $(call sim_verdict,$$run/simulation.log,IDLE POWER) || exit 1; \
	    $(call idle_power_report,POWER_SAIF,$$run/idle.saif,$$run) || exit 1; \
	    grep "^activity:\|FAIL" $$run/power.log; \
	done; \
	$(call idle_power_report,POWER_ACTIVITY,$(SIGNOFF_OUT)/activity/activity.tcl,$(IDLE_WORK)/workload) || exit 1; \
	$(PYTHON) tests/power/idle_summary.py --work $(IDLE_WORK) --seeds $(IDLE_SEEDS) \
	    --signoff-instances $(SIGNOFF_OUT)/power/instances.tsv
endef
