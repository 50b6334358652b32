TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(TOOLS_DIR)/../..)

.PHONY: test chaincheck shifttest scanlength frozen bars rule-spacing tiny tiny-stock tiny-hodden \
        scale lsu-sync-last

test: chaincheck shifttest scanlength frozen bars rule-spacing tiny-hodden

chaincheck:
	python3 $(TOOLS_DIR)/test_chaincheck.py

shifttest:
	python3 $(TOOLS_DIR)/test_shifttest.py
	python3 $(TOOLS_DIR)/test_shift_inputs.py

scanlength:
	python3 $(TOOLS_DIR)/test_scanlength.py

frozen:
	python3 $(TOOLS_DIR)/test_frozen.py

bars:
	python3 $(TOOLS_DIR)/test_bars.py

# Edited copies of the tiny block routed by the stock flow, whose clock tree
# nets carry NDRs. The test routes the placement in its own work folder.
rule-spacing:
	$(MAKE) -C $(ROOT)/tests/cases/tiny place
	python3 $(TOOLS_DIR)/test_rule_spacing.py

# Stock stitches of the tiny block, routed; needs the tiny block placed.
tiny-stock:
	STOCK_MIXING=clock_mix STOCK_MAX_LENGTH=20 $(TOOLS_DIR)/stock_tiny.sh
	STOCK_MIXING=no_mix STOCK_MAX_LENGTH=45 $(TOOLS_DIR)/stock_tiny.sh

# The tiny block's reset is active high. The shift test holds it released and
# toggles the functional inputs on every shift cycle.
TINY_SHIFT_INPUTS = --hold rst=0 --toggle 'data_in[*]' --toggle data_valid

tiny:
	$(TOOLS_DIR)/judge_tiny.sh clock_mix $(TINY_SHIFT_INPUTS)
	$(TOOLS_DIR)/judge_tiny.sh no_mix $(TINY_SHIFT_INPUTS)

# The stitcher's own output on the tiny block, judged after stitching and
# after the flow's detailed placement
tiny-hodden:
	$(MAKE) -C $(ROOT)/tests/cases/tiny place
	$(TOOLS_DIR)/hodden_tiny.sh $(TINY_SHIFT_INPUTS)

# Run times at the vector unit's size, on a synthetic netlist
scale:
	$(TOOLS_DIR)/judge_scale.sh

# A synchronizer first stage moved to the end of a chain of the load-store
# unit's restitched database, which the chain checker must fail. It needs
# the full-size tool branch, so it is not part of test. LSU_TOOL moves the
# branch's results folder and LSU_WORK the work folder.
lsu-sync-last:
	$(TOOLS_DIR)/lsu_sync_last.sh
