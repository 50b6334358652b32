TINY_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(TINY_DIR)/../../..)
WORK      := $(ROOT)/build/tiny
RESULTS   := $(WORK)/results/asap7/tiny/base
LOGS      := $(WORK)/logs/asap7/tiny/base

# The platform sets DONT_USE_CELLS after the design config is read, so the
# flop without a scan twin is barred here on make's command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(TINY_DIR)/config.mk WORK_HOME=$(WORK) \
             DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=4

.PHONY: synth place route place-from-gp route-from-place repair-hold tcl-test clean

synth:
	mkdir -p $(WORK)
	time $(ORFS) synth

place:
	mkdir -p $(WORK)
	time $(ORFS) $(RESULTS)/3_3_place_gp.odb

route: place
	time $(ORFS) $(LOGS)/6_report.log

# The placement steps after global placement run by name, so that a
# 3_3_place_gp.odb written into WORK by another tool is kept as it is.
place-from-gp:
	time $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The clock tree, routing and final stage by name, after place-from-gp.
route-from-place:
	time $(ORFS) do-cts do-route do-finish

# Shift-hold repair on the stitched and routed block, judged by the timer
# in a fresh process. HOLD_WORK moves its work folder.
repair-hold: place
	HOLD_SOURCE=$(WORK) $(TINY_DIR)/repair_hold.sh

tcl-test: place route
	$(ROOT)/tests/tcl/run_tests.sh

clean:
	rm -rf $(WORK)
