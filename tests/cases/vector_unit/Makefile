# SMOKE TEST
# make smoke SMOKE_RTL=DIR runs the same bench on another copy of the RTL, and
# SMOKE_BENCH=FILE another bench on the same RTL. SMOKE_REVISION=2 runs the
# netlist drop, in a build folder of its own. Every seed runs twice, the
# second time in late_reset/ of the build folder with VECTOR_UNIT_LATE_RESET.
SMOKE_CASE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SMOKE_ROOT    := $(abspath $(SMOKE_CASE)/../../..)
SMOKE_REVISION ?= 1
SMOKE_BUILD   ?= $(SMOKE_ROOT)/build/vector_unit_tb$(if $(filter-out 1,$(SMOKE_REVISION)),_r$(SMOKE_REVISION))
SMOKE_RTL     ?= $(SMOKE_CASE)/rtl
SMOKE_SEEDS   ?= 1 2 3 4 5 6
SMOKE_PERIOD  ?= 1.0
SMOKE_JOBS    ?= 4
SMOKE_BENCH   ?= $(SMOKE_CASE)/tb/vector_unit_tb.sv
SMOKE_RTL_FILES = $(addprefix $(SMOKE_RTL)/,$(shell grep -v '^\s*\(#\|$$\)' $(SMOKE_RTL)/files.f))
SMOKE_SOURCES   = $(SMOKE_RTL_FILES) $(wildcard $(SMOKE_CASE)/models/*.v) $(SMOKE_BENCH)
SMOKE_FLAGS     = --binary --timing --timescale 1ns/1ps -j $(SMOKE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  +define+LANE_BUFFER_ERRORS $(if $(filter-out 1,$(SMOKE_REVISION)),+define+VECTOR_UNIT_REVISION=$(SMOKE_REVISION)) \
                  --top-module vector_unit_tb -o vector_unit_tb

# The late clear build is compiled without C++ optimization, which takes about
# a third off its build time, and a seed still runs in about a second.
SMOKE_LATE_FLAGS = +define+VECTOR_UNIT_LATE_RESET -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(call smoke_bench,FOLDER,LABEL,FLAGS) builds the bench in FOLDER with the
# extra Verilator FLAGS and runs every seed, LABEL after the seed number.
define smoke_bench
	rm -rf $(1)/obj
	mkdir -p $(1)
	verilator $(SMOKE_FLAGS) $(3) -Mdir $(1)/obj $(SMOKE_SOURCES) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@for seed in $(SMOKE_SEEDS); do \
	  log=$(1)/seed$$seed.log; \
	  timeout 60 $(1)/obj/vector_unit_tb +seed=$$seed +period_ns=$(SMOKE_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "seed $$seed$(2): FAIL"; grep -v '^- ' $$log | tail -5; exit 1; \
	  fi; \
	  echo "seed $$seed$(2): $$(grep '^commands' $$log)"; \
	  grep '^lane buffer error' $$log | sed 's/^/  /'; \
	done
endef

.PHONY: smoke
smoke:
	$(call smoke_bench,$(SMOKE_BUILD),,)
	@grep -q '^\s*`ifn\?def VECTOR_UNIT_LATE_RESET' $(SMOKE_RTL_FILES) || \
	  { echo "smoke: no VECTOR_UNIT_LATE_RESET in $(SMOKE_RTL), so the late clear cannot be run"; exit 1; }
	$(call smoke_bench,$(SMOKE_BUILD)/late_reset, (late clear),$(SMOKE_LATE_FLAGS))

# BLOCK
DESIGN    := vector_unit
CASE_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(CASE_DIR)/flow
RTL_FILES := $(CASE_DIR)/rtl/files.f \
             $(addprefix $(CASE_DIR)/rtl/,$(shell grep -v '^\s*\(#\|$$\)' $(CASE_DIR)/rtl/files.f))
FUNCTIONAL_SDC   = $(FLOW_DIR)/vector_unit.sdc
TEST_SDC         = $(FLOW_DIR)/test_mode.sdc

# STAGE INPUTS
SYNTH_INPUTS     = $(RTL_FILES) $(FUNCTIONAL_SDC)
FLOORPLAN_INPUTS = $(addprefix $(REPO_DIR)/flow/,scan_ready.tcl pin_plan.tcl) $(addprefix $(FLOW_DIR)/,pins.tcl macros.tcl dont_touch.txt)
PLACE_INPUTS     = $(FLOW_DIR)/protect_cells.tcl
CTS_INPUTS       = $(REPO_DIR)/flow/pre_cts.tcl $(addprefix $(FLOW_DIR)/,pre_cts.tcl post_cts.tcl true_clock_means.tcl) $(FUNCTIONAL_SDC)
REDUCED_MAKE_ARGS = LANES=2

# SCAN
FULL_SPEC          = $(CASE_DIR)/scan_full.toml
REDUCED_SPEC       = $(CASE_DIR)/scan_reduced.toml
SCAN_PORT_PATTERNS = 'scan_in\[*\]' 'scan_out\[*\]'
# p0 takes scan_in[0] up, p1 scan_in[10] up
STOCK_PORTS        = 'p0=scan_in[{}],scan_out[{}]' 'p1=scan_in[1{}],scan_out[1{}]'
FULL_BUDGET        = 300
REDUCED_BUDGET     = 60

# JUDGING
# The shift test holds both resets released, as the tester does.
SHIFT_HOLD       = core_rst_n=1 half_rst_n=1
MACRO_LIBERTY    = fakeram7_256x32.lib fakeram7_256x34.lib
SIGNOFF_CONFIG   = signoff/vector_unit.toml
SIGNOFF_DIR      = $(REPO_DIR)/build/signoff

FULL_CORES ?= 8
DRT_CORES  ?= 12

# NETLIST DROP
# REVISION=2 builds the drop in a work folder of its own, on revision 1's
# die (read off its floorplan), pin plan and SRAM placement. Its start is
# seeded from revision 1's start, and the tool and stock specification
# branches reuse the order of revision 1's branches, which is final at their
# restitch after detailed placement.
REVISION     ?= 1
REVISION_1    = $(abspath $(CASE_DIR)/../../..)/build/vector_unit
# revision 1's die and core (um), checked against its floorplan by make drop
DROP_DIE      = 0 0 148.54 148.54
DROP_CORE     = 2.052 2.16 146.502 146.34
ifeq ($(REVISION),2)
FULL_WORK    := $(REVISION_1)_drop
FULL_SPEC     = $(CASE_DIR)/scan_full_r2.toml
FLOORPLAN_INPUTS = $(addprefix $(REPO_DIR)/flow/,scan_ready.tcl pin_plan.tcl) $(addprefix $(FLOW_DIR)/,pins.tcl macros.tcl dont_touch_r2.txt)
FULL_EXTRA    = --make-arg "VERILOG_TOP_PARAMS=LANES 8 REVISION 2" \
                --make-arg "SCAN_DONT_TOUCH_FILE=$(FLOW_DIR)/dont_touch_r2.txt" \
                --make-arg CORE_UTILIZATION= \
                --make-arg "DIE_AREA=$(DROP_DIE)" --make-arg "CORE_AREA=$(DROP_CORE)"
SEED_FROM          = $(REVISION_1)/results/asap7/vector_unit/base/3_3_place_gp.odb
PREVIOUS_tool      = $(REVISION_1)/results/asap7/vector_unit/tool/hodden_restitch/scan.def
PREVIOUS_stockspec = $(REVISION_1)/results/asap7/vector_unit/stockspec/hodden_restitch/scan.def
START_RECORD       = $(CASE_DIR)/start_r2.sha256
SIGNOFF_DIR        = $(abspath $(CASE_DIR)/../../..)/build/signoff/vector_unit_drop
SIGNOFF_VARS       = -D netlist=vector_unit_drop -D design=design_r2.json -D revision=2
endif

include $(abspath $(CASE_DIR)/../../../flow/block.mk)

# Revision 1 up to its restitch, then every result of the drop: the three
# branches judged with make bars, and the fresh stitch for comparison.
.PHONY: drop drop-previous same-die

drop-previous:
	$(MAKE) start REVISION=1
	$(MAKE) same-die
	$(MAKE) stock REVISION=1 STOCK_UNTIL=stitch_gp
	$(MAKE) -k -j 2 tool stockspec REVISION=1 TOOL_UNTIL=detail_place STOCKSPEC_UNTIL=detail_place

drop: drop-previous
	status=0; $(MAKE) full REVISION=2 || status=$$?; \
	$(MAKE) fresh fresh-length REVISION=2 || status=1; \
	exit $$status

same-die:
	SAME_DIE_DB=$(REVISION_1)/results/asap7/vector_unit/base/2_floorplan.odb SAME_DIE_DIE="$(DROP_DIE)" \
	  SAME_DIE_CORE="$(DROP_CORE)" openroad -exit -no_init $(REPO_DIR)/flow/same_die.tcl
