# Reports of a metal change, from its sign-off run: the slack of each path
# that it made (eco/NAME/paths.txt) in every mode at both corners, and the
# change of clock arrival at the other sinks of each clock net that gained one.
ECO_SIGNOFF_RUN ?= $(ECO_WORK)/signoff
ECO_PATHS = eco/$(ECO)/paths.txt
ECO_REPORT_CORNERS ?= SS FF
BASE_TIMING_RUN ?= build/signoff/base-timing

.PHONY: eco-paths leaf-latency eco-picture

eco-paths:
	@test -f $(ECO_PATHS) || { echo "eco paths: no $(ECO_PATHS)"; exit 1; }
	@rm -f $(ECO_WORK)/paths.txt
	@for mode in func shift; do for corner in $(ECO_REPORT_CORNERS); do \
	    PATHS_RUN=$(ECO_SIGNOFF_RUN) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_LIST=$(ECO_PATHS) \
	    PATHS_OUT=$(ECO_WORK)/paths_$${mode}_$$corner.txt $(OPENROAD) -no_init -exit scripts/eco_paths.tcl \
	        < /dev/null > $(ECO_WORK)/paths_$${mode}_$$corner.log 2>&1 \
	        || { grep "FAIL" $(ECO_WORK)/paths_$${mode}_$$corner.log; tail -3 $(ECO_WORK)/paths_$${mode}_$$corner.log; exit 1; }; \
	    grep "^eco paths:" $(ECO_WORK)/paths_$${mode}_$$corner.log || exit 1; \
	    cat $(ECO_WORK)/paths_$${mode}_$$corner.txt >> $(ECO_WORK)/paths.txt; \
	done; done
	@awk '$$5 != "none" && $$5 < 0 {print "eco paths: FAIL " $$0; bad = 1} END {exit bad}' $(ECO_WORK)/paths.txt
	@echo "eco paths: every new path has positive slack ($(ECO_WORK)/paths.txt)"

# the clock nets that gained a sink, from the change file
ECO_CLOCK_NETS = $(shell sed -n 's/^connect [^ ]*\/CLK \([^ @]*\)$$/\1/p' $(ECO_CHANGES))

leaf-latency: $(BASE_TIMING_RUN)/timing/func/SS/sta.tcl
	@test -n "$(ECO_CLOCK_NETS)" || { echo "leaf latency: no clock net gains a sink in $(ECO_CHANGES)"; exit 1; }
	@for corner in $(ECO_REPORT_CORNERS); do \
	    for side in base changed; do \
	        run=$$([ $$side = base ] && echo $(BASE_TIMING_RUN) || echo $(ECO_SIGNOFF_RUN)); \
	        LATENCY_RUN=$$run LATENCY_MODE=func LATENCY_CORNER=$$corner LATENCY_NETS="$(ECO_CLOCK_NETS)" \
	        LATENCY_OUT=$(ECO_WORK)/latency_$${side}_$$corner.csv $(OPENROAD) -no_init -exit scripts/leaf_latency.tcl \
	            < /dev/null > $(ECO_WORK)/latency_$${side}_$$corner.log 2>&1 \
	            || { tail -3 $(ECO_WORK)/latency_$${side}_$$corner.log; exit 1; }; \
	    done; \
	    $(PYTHON) scripts/compare_latency.py $(ECO_WORK)/latency_base_$$corner.csv $(ECO_WORK)/latency_changed_$$corner.csv \
	        --corner $$corner || exit 1; \
	done

# the base layout timed as sign-off times it, for the comparison
$(BASE_TIMING_RUN)/timing/func/SS/sta.tcl: $(FLOW_RESULTS)/6_final.def $(BASE_STAMP)
	mkdir -p $(dir $(BASE_TIMING_RUN))
	signoff run signoff/triangle_setup.toml -j $(SIGNOFF_CORES) --only slack --out $(BASE_TIMING_RUN) > $(BASE_TIMING_RUN).log 2>&1 \
	    || { tail -5 $(BASE_TIMING_RUN).log; exit 1; }

# the change's region: spares taken and the touched nets' wiring (the
# southern half of the die, where this change lies)
ECO_PICTURE_WINDOW ?= 0 0 218.214 62

eco-picture: $(ECO_WORK)/spares_taken.csv scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --nets $(ECO_REPORTS)/touched_nets.txt \
	    --taken $< --lef $(filter %fakeram_256x128.lef %fakeram7_256x32.lef %fakeram7_64x256.lef,$(LAYOUT_LEFS)) \
	    --window $(ECO_PICTURE_WINDOW) --output $(ECO_WORK)/eco.png
