# power of a sign-off run by unit, by kind and clock against data, and an
# estimate of the idle power; SIGNOFF_OUT and FLOW_RESULTS may name another
# run's folders, which are only read
SIGNOFF_OUT ?= build/signoff/triangle_setup
POWER_WORK ?= build/power
POWER_RUN ?=
POWER_LIMITS ?= signoff/triangle_setup_1200.limits.toml
POWER_LIBS = $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*)) $(MEMORY_LIBS)

# median slew at the flip-flops' clock pins of run release-1.0 at TT (23.5 ps)
POWER_CLOCK_SLEW_PS ?= 24
POWER_CSV ?= $(POWER_WORK)/breakdown.csv

.PHONY: power-breakdown idle-power power-budget

# the budget of the grade: the 943 ps part's 57.0 mW at the same energy per
# cycle in the logic, with the memories' fixed 18.0 mW unscaled
POWER_BUDGET_MW ?= 62.2

power-budget:
	$(PYTHON) scripts/power_budget.py $(SIGNOFF_OUT)/report.json --max-mw $(POWER_BUDGET_MW)

power-breakdown:
	mkdir -p $(dir $(POWER_CSV))
	@$(PYTHON) scripts/power_breakdown.py --run "$(POWER_RUN)" \
	    --instances $(SIGNOFF_OUT)/power/instances.tsv --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	    --report $(SIGNOFF_OUT)/report.json --limits $(POWER_LIMITS) --netlist $(FLOW_RESULTS)/6_final.v \
	    --libs $(POWER_LIBS) --clock-slew-ps $(POWER_CLOCK_SLEW_PS) --csv $(POWER_CSV)

# Idle: both clocks running, resets released, no traffic. The window starts
# 1 us into the run, well past reset, and lasts 4000 clk and 943 ring_clk
# cycles. Each seed draws another start state for the registers without reset.
IDLE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
IDLE_DEF ?= $(FLOW_RESULTS)/6_final.def
IDLE_SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
IDLE_WINDOW_START_PS ?= 1000000
IDLE_WINDOW_PS ?= 3772000
IDLE_SEEDS ?= 1 2 3 4 5
IDLE_WORK = $(POWER_WORK)/idle
IDLE_MEMORY_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv
IDLE_LEFS = $(LAYOUT_LEFS)

include tools/power.mk

idle-power: $(CELL_MODELS) tests/power/idle_tb.sv tests/power/idle_summary.py scripts/idle_power.tcl
	$(IDLE_POWER)
