include tools/tools.mk
include tools/flow.mk

OPENROAD ?= openroad
FLOW_RECORDS ?= runs

.PHONY: floorplan place cts route check-floorplan picture clean

floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/2_floorplan.def

# placement ends with register cloning and repair, whose database the clock tree starts from
place: floorplan
	$(FLOW_MAKE) place place_repair_timing
	cp -p $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/3_place.def $(FLOW_PLACE_REPORT)
	mkdir -p $(FLOW_RECORDS)
	cp $(FLOW_REPORTS)/clone_registers.csv $(FLOW_RECORDS)/clone_registers.csv

cts: place
	$(FLOW_MAKE) cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.def

route: cts
	$(FLOW_MAKE) route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_route.def

check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def
	CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.def CHECK_PLACED=$(FLOW_RESULTS)/3_place.def \
	CHECK_CONFIG=flow/config.mk $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

picture: $(FLOW_WORK)/layout.png

$(FLOW_WORK)/layout.png: $(FLOW_RESULTS)/3_place.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_picture.tcl

clean:
	rm -rf $(FLOW_WORK) $(SYNTH_DIR)
