# Placement trials at another core clock period, each in a folder of its own.
# The delivered constraints are copied with the core period changed, and the
# current RTL, with any patches of the trial, is synthesized and placed by the
# delivered flow. Other make variables on the command line reach the flow too.
TRIAL ?= period-833
TRIAL_PERIOD_PS ?= 833
TRIAL_WORK ?= build/trial/$(TRIAL)
TRIAL_PATCHES ?=
TRIAL_SOURCE = $(TRIAL_WORK)/source
TRIAL_SDC = $(TRIAL_WORK)/constraints/triangle_setup.sdc
TRIAL_RTL = $(patsubst rtl/%,$(TRIAL_SOURCE)/rtl/%,$(RTL_FILES))
TRIAL_FLOW = $(TRIAL_WORK)/flow
TRIAL_RESULTS = $(abspath $(TRIAL_FLOW))/results/asap7/triangle_setup/base
TRIAL_REPORT = $(TRIAL_WORK)/report
TRIAL_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(TRIAL_WORK)/synth SYNTH_SDC=$(TRIAL_SDC) \
    SYNTH_RTL="$(TRIAL_RTL)" FLOW_WORK=$(TRIAL_FLOW)

# sign-off's workload activity at 943 ps, for the power estimate
TRIAL_ACTIVITY ?= $(ECO_WORK)/signoff/activity/activity.tcl
TRIAL_ACTIVITY_PERIOD_PS ?= 943
TRIAL_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L
POWER_LIBS_TT = $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*)) $(MEMORY_LIBS)

.PHONY: trial-source trial-place trial-cts trial-final trial-signoff trial-report trial-picture

# files are replaced only where their content changed, so that a trial
# starts again from the first stage whose inputs changed
trial-source:
	rm -rf $(TRIAL_SOURCE).new
	mkdir -p $(TRIAL_SOURCE).new $(TRIAL_SOURCE) $(dir $(TRIAL_SDC))
	cp -r rtl $(TRIAL_SOURCE).new/
	@for patch in $(TRIAL_PATCHES); do \
	    patch -p1 -d $(TRIAL_SOURCE).new --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "trial: $$patch does not apply to rtl/"; exit 1; }; \
	done
	rsync -rc --delete $(TRIAL_SOURCE).new/ $(TRIAL_SOURCE)/
	rm -rf $(TRIAL_SOURCE).new
	$(PYTHON) scripts/period_sdc.py constraints/triangle_setup.sdc $(TRIAL_PERIOD_PS) > $(TRIAL_SDC).new
	cmp -s $(TRIAL_SDC).new $(TRIAL_SDC) || mv $(TRIAL_SDC).new $(TRIAL_SDC)
	rm -f $(TRIAL_SDC).new

trial-place: trial-source
	$(TRIAL_MAKE) synth
	$(TRIAL_MAKE) place
	$(TRIAL_MAKE) $(TRIAL_RESULTS)/3_place.v

trial-cts: trial-place
	$(TRIAL_MAKE) cts
	$(TRIAL_MAKE) $(TRIAL_RESULTS)/4_cts.v

# routing and the final report with extracted parasitics, where a trial is
# taken that far
trial-final: trial-cts
	$(TRIAL_MAKE) final

# Sign-off's timing of a routed trial, from a configuration written for it:
# the specification's limits, the delivered settings with the trial's
# constraints, and a design description that names the trial's RTL and period
TRIAL_SIGNOFF_CHECKS ?= slack

trial-signoff:
	@test -s $(TRIAL_RESULTS)/6_final.def || { echo "trial: no routed layout in $(TRIAL_FLOW)"; exit 1; }
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	    d["clocks"][0]["period_ns"] = d["clocks"][0]["target_ns"] = int(sys.argv[2]) / 1000; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(TRIAL_SOURCE) $(TRIAL_PERIOD_PS) $(TRIAL_WORK)/design.json
	{ echo 'include = ["signoff/triangle_setup.limits.toml"]'; \
	  echo 'name = "triangle_setup"'; \
	  echo 'design = "$(TRIAL_WORK)/design.json"'; \
	  echo '[files]'; \
	  echo 'synth = "$(TRIAL_WORK)/synth/triangle_setup.v"'; \
	  echo 'def = "$(TRIAL_RESULTS)/6_final.def"'; \
	  echo 'gds = "$(TRIAL_RESULTS)/6_final.gds"'; \
	  cat signoff/triangle_setup.common.toml; \
	  for mode in func shift; do printf '[[mode]]\nname = "%s"\nsdc = ["%s"]\n' $$mode $(TRIAL_SDC); done; } > $(TRIAL_WORK)/signoff.toml
	grep -q '$(TRIAL_SDC)' $(TRIAL_WORK)/signoff.toml
	signoff run $(TRIAL_WORK)/signoff.toml -j $(SIGNOFF_CORES) --only $(TRIAL_SIGNOFF_CHECKS) --out $(TRIAL_WORK)/signoff

# timing at SS by class after placement and, where the tree is built, after it;
# cell area and threshold-voltage mix; power at TT against the release's placement
trial_timing = TIMING_DEF=$(1) TIMING_LEFS="$(LAYOUT_LEFS)" TIMING_LIBS="$(CORNER_LIBS_slow)" \
    TIMING_SDC=$(TRIAL_SDC) TIMING_STAGE=$(2) TIMING_OUT=$(TRIAL_REPORT)/$(2) PLATFORM_DIR=$(ASAP7_DIR) \
    $(OPENROAD) -exit -no_init scripts/trial_timing.tcl > $(TRIAL_REPORT)/$(2).log 2>&1 \
    || { tail -5 $(TRIAL_REPORT)/$(2).log; exit 1; }; \
    grep '^trial timing: done' $(TRIAL_REPORT)/$(2).log > /dev/null || { tail -5 $(TRIAL_REPORT)/$(2).log; exit 1; }

trial_power = POWER_DEF=$(1) POWER_LEFS="$(LAYOUT_LEFS)" POWER_LIBS="$(POWER_LIBS_TT)" POWER_SDC=$(2) \
    POWER_ACTIVITY=$(TRIAL_ACTIVITY) POWER_SCALE=$(3) POWER_OUT=$(4) PLATFORM_DIR=$(ASAP7_DIR) \
    $(OPENROAD) -exit -no_init scripts/trial_power.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }; \
    grep '^trial power: done' $(4).log > /dev/null || { tail -5 $(4).log; exit 1; }

trial-report:
	@test -s $(TRIAL_RESULTS)/3_place.def || { echo "trial: no placement in $(TRIAL_FLOW)"; exit 1; }
	@test -s $(TRIAL_ACTIVITY) || { echo "trial: no activity file $(TRIAL_ACTIVITY)"; exit 1; }
	rm -rf $(TRIAL_REPORT)
	mkdir -p $(TRIAL_REPORT)
	@$(call trial_timing,$(TRIAL_RESULTS)/3_place.def,place)
	@if [ -s $(TRIAL_RESULTS)/4_cts.def ]; then $(call trial_timing,$(TRIAL_RESULTS)/4_cts.def,cts); fi
	@if [ -s $(TRIAL_RESULTS)/6_final.spef ]; then \
	    TIMING_SPEF=$(TRIAL_RESULTS)/6_final.spef $(call trial_timing,$(TRIAL_RESULTS)/6_final.def,route); fi
	@$(PYTHON) scripts/netlist_summary.py $(TRIAL_RESULTS)/3_place.v $(SYNTH_LIBS) --max-slvt $(SLVT_MAX_PERCENT) --physical $(TRIAL_PHYSICAL_CELLS) \
	    > $(TRIAL_REPORT)/place_cells.txt || { cat $(TRIAL_REPORT)/place_cells.txt; exit 1; }
	@if [ -s $(TRIAL_RESULTS)/4_cts.v ]; then \
	    $(PYTHON) scripts/netlist_summary.py $(TRIAL_RESULTS)/4_cts.v $(SYNTH_LIBS) --max-slvt $(SLVT_MAX_PERCENT) --physical $(TRIAL_PHYSICAL_CELLS) \
	        > $(TRIAL_REPORT)/cts_cells.txt || { cat $(TRIAL_REPORT)/cts_cells.txt; exit 1; }; \
	fi
	@$(call trial_power,$(TRIAL_RESULTS)/3_place.def,$(TRIAL_SDC),$$(echo "$(TRIAL_ACTIVITY_PERIOD_PS) / $(TRIAL_PERIOD_PS)" | bc -l),$(TRIAL_REPORT)/power_trial)
	@$(call trial_power,$(BASE_RESULTS)/3_place.def,constraints/triangle_setup.sdc,1,$(TRIAL_REPORT)/power_release)
	$(PYTHON) scripts/trial_summary.py --report $(TRIAL_REPORT) --trial $(TRIAL) --period-ps $(TRIAL_PERIOD_PS) \
	    | tee $(TRIAL_REPORT)/summary.md

trial-picture:
	PICTURE_DEF=$(TRIAL_RESULTS)/4_cts.def PICTURE=$(TRIAL_REPORT)/placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init scripts/layout_picture.tcl > $(TRIAL_REPORT)/picture.log 2>&1 \
	    || { tail -5 $(TRIAL_REPORT)/picture.log; exit 1; }
	convert $(TRIAL_REPORT)/placed.png -resize 800x -colors 64 $(TRIAL_REPORT)/placed_small.png
