# SMOKE TEST
# make smoke SMOKE_RTL=DIR runs the same bench on another copy of the RTL, and
# SMOKE_BENCH=FILE another bench on the same RTL.
SMOKE_CASE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SMOKE_ROOT    := $(abspath $(SMOKE_CASE)/../../..)
SMOKE_BUILD   ?= $(SMOKE_ROOT)/build/vector_unit_tb
SMOKE_RTL     ?= $(SMOKE_CASE)/rtl
SMOKE_SEEDS   ?= 1 2 3 4 5 6
SMOKE_PERIOD  ?= 1.0
SMOKE_JOBS    ?= 4
SMOKE_BENCH   ?= $(SMOKE_CASE)/tb/vector_unit_tb.sv
SMOKE_SOURCES  = $(addprefix $(SMOKE_RTL)/,$(shell grep -v '^\s*\(#\|$$\)' $(SMOKE_RTL)/files.f)) \
                 $(wildcard $(SMOKE_CASE)/models/*.v) $(SMOKE_BENCH)

.PHONY: smoke
smoke:
	rm -rf $(SMOKE_BUILD)/obj
	mkdir -p $(SMOKE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(SMOKE_JOBS) -Wno-fatal -Wno-lint -Wno-style +define+LANE_BUFFER_ERRORS \
	  --top-module vector_unit_tb -Mdir $(SMOKE_BUILD)/obj -o vector_unit_tb $(SMOKE_SOURCES) \
	  > $(SMOKE_BUILD)/build.log 2>&1 || { tail -20 $(SMOKE_BUILD)/build.log; exit 1; }
	@for seed in $(SMOKE_SEEDS); do \
	  log=$(SMOKE_BUILD)/seed$$seed.log; \
	  timeout 60 $(SMOKE_BUILD)/obj/vector_unit_tb +seed=$$seed +period_ns=$(SMOKE_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "seed $$seed: FAIL"; grep -v '^- ' $$log | tail -5; exit 1; \
	  fi; \
	  echo "seed $$seed: $$(grep '^commands' $$log)"; \
	  grep '^lane buffer error' $$log | sed 's/^/  /'; \
	done

# FLOW
# Every stage keeps its database and a stamp of its inputs' content under
# build/, so each target resumes where the inputs last changed.
CASE_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(CASE_DIR)/../../..)
FLOW_DIR  := $(CASE_DIR)/flow
STAGES    := python3 $(REPO_DIR)/flow/orfs_stages.py
RTL_FILES := $(CASE_DIR)/rtl/files.f \
             $(addprefix $(CASE_DIR)/rtl/,$(shell grep -v '^\s*\(#\|$$\)' $(CASE_DIR)/rtl/files.f))

# The platform sets DONT_USE_CELLS after the design config is read, so its
# list is repeated here with the flops that have no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# A flat full-size block takes 15 to 19 GB in detailed routing, so branches
# that share a work folder route one at a time, with more cores each.
DRT_CORES ?= 12

# Every branch buffers the scan ports that its stitch used and ties the spare
# scan outputs low, once its chains are final.
SCAN_PORTS = $(REPO_DIR)/flow/scan_ports.sh 'scan_in\[*\]' 'scan_out\[*\]' BUFx2_ASAP7_75t_L TIELOx1_ASAP7_75t_L

FLOW_ARGS = --config $(FLOW_DIR)/config.mk --design vector_unit \
            --make-arg "DONT_USE_CELLS=$(DONT_USE)" \
            $(foreach file,$(RTL_FILES) $(FLOW_DIR)/vector_unit.sdc,--stage-input synth=$(file)) \
            $(foreach file,pins.tcl macros.tcl scan_ready.tcl dont_touch.txt, \
              --stage-input floorplan=$(FLOW_DIR)/$(file)) \
            --stage-input place_gp=$(FLOW_DIR)/protect_cells.tcl \
            $(foreach file,pre_cts.tcl post_cts.tcl true_clock_means.tcl vector_unit.sdc,--stage-input cts=$(FLOW_DIR)/$(file)) \
            --serial-stage detail_route --serial-stage repair \
            --stage-make-arg detail_route:NUM_CORES=$(DRT_CORES) \
            --after-stitch "$(SCAN_PORTS)" \
            $(foreach file,scan_ports.sh scan_ports.tcl,--stage-input detail_place=$(REPO_DIR)/flow/$(file))
FULL_CORES ?= 8
FULL      = --work $(REPO_DIR)/build/vector_unit --cores $(FULL_CORES) $(FLOW_ARGS)
REDUCED   = --work $(REPO_DIR)/build/vector_unit_reduced --cores 4 --make-arg LANES=2 $(FLOW_ARGS)

.PHONY: start start-reduced placed-timing placed-timing-reduced

start:
	$(STAGES) start $(FULL)

start-reduced:
	$(STAGES) start $(REDUCED)

# timing of the start with ideal clocks, which sets the clock period
placed-timing: start
	$(STAGES) run $(FULL) --script $(REPO_DIR)/flow/placed_timing.tcl

placed-timing-reduced: start-reduced
	$(STAGES) run $(REDUCED) --script $(REPO_DIR)/flow/placed_timing.tcl

# STOCK BASELINE BRANCH
# execute_dft_plan numbers its chains from 0 in each call, so each partition
# gets a pattern of its own: p0 takes scan_in[0] up, p1 scan_in[10] up.
STOCK_SCRIPTS = $(foreach file,stock_branch.sh stock_stitch.tcl stock_chains.py scan_spec_tcl.py \
                  liberty_test_cells.py,--stage-input stitch_gp=$(REPO_DIR)/flow/$(file))
STOCK_PORTS   = 'p0=scan_in[{}],scan_out[{}]' 'p1=scan_in[1{}],scan_out[1{}]'

.PHONY: stock stock-reduced branch picture

stock:
	$(STAGES) branch $(FULL) --name stock $(STOCK_SCRIPTS) $(if $(STOCK_UNTIL),--until $(STOCK_UNTIL)) \
	  --stage-input stitch_gp=$(CASE_DIR)/scan_full.toml \
	  --at-gp "$(REPO_DIR)/flow/stock_branch.sh $(CASE_DIR)/scan_full.toml $(STOCK_PORTS)"

stock-reduced:
	$(STAGES) branch $(REDUCED) --name stock $(STOCK_SCRIPTS) \
	  --stage-input stitch_gp=$(CASE_DIR)/scan_reduced.toml \
	  --at-gp "$(REPO_DIR)/flow/stock_branch.sh $(CASE_DIR)/scan_reduced.toml $(STOCK_PORTS)"

# ANY OTHER BRANCH
# make branch NAME=tool AT_GP='command' [AFTER_DP='command']. The commands
# read BRANCH_IN_ODB and write BRANCH_OUT_ODB, and find the branch's results
# in BRANCH_RESULTS and the ORFS make command in ORFS_MAKE.
branch:
	$(STAGES) branch $(FULL) --name $(NAME) --at-gp "$(AT_GP)" \
	  $(if $(AFTER_DP),--after-dp "$(AFTER_DP)")

# PLACEMENT PICTURE
# make picture ODB=path/to/db.odb PNG=out.png draws SRAMs, logic and the scan
# flops of each partition, small enough for a run record.
picture:
	DUMP_ODB=$(abspath $(ODB)) DUMP_TSV=$(abspath $(PNG)).tsv \
	  openroad -no_init -exit $(REPO_DIR)/flow/dump_placement.tcl > /dev/null
	python3 $(REPO_DIR)/flow/placement_png.py $(abspath $(PNG)).tsv $(CASE_DIR)/scan_full.toml \
	  $(abspath $(PNG)) --width 480
	rm -f $(abspath $(PNG)).tsv

# CI REDUCED
# The reduced start, a tool branch that stitches at global placement and
# restitches after detailed placement, then the judging tools on the
# restitched database. CI_WORK moves the whole run to another folder.
CI_WORK    ?= $(REPO_DIR)/build/vector_unit_reduced
CI_BRANCH  ?= tool
CI_BUDGET  ?= 60
CI_REDUCED  = --work $(CI_WORK) --cores 4 --make-arg LANES=2 $(FLOW_ARGS)
CI_RESULTS  = $(CI_WORK)/results/asap7/vector_unit/$(CI_BRANCH)
CI_JUDGE    = $(CI_WORK)/judge/$(CI_BRANCH)
CI_SPEC     = $(CASE_DIR)/scan_reduced.toml
CI_SCANDEF  = $(CI_RESULTS)/hodden_restitch/scan.def
CI_DB       = $(CI_RESULTS)/3_place.odb

# A change in the tool or its inputs reruns both passes.
# The stitch passes do not read the repair pass's code, so a change there
# reruns only the repair stage.
REPAIR_CODE  = $(wildcard $(REPO_DIR)/hodden/repair_hold*.py $(REPO_DIR)/hodden/tcl/repair_hold*.tcl)
HODDEN_CODE  = $(wildcard $(REPO_DIR)/hodden/*.py $(REPO_DIR)/hodden/tcl/*.tcl)
STITCH_CODE  = $(filter-out $(REPAIR_CODE),$(HODDEN_CODE))
CI_TOOL_FILES = $(STITCH_CODE) \
                $(REPO_DIR)/libraries/asap7.toml $(REPO_DIR)/flow/hodden_branch.sh \
                $(CI_SPEC) $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc
CI_TOOL_INPUTS = $(foreach file,$(CI_TOOL_FILES), \
                   --stage-input stitch_gp=$(file) --stage-input detail_place=$(file))
CI_PASS_ARGS   = $(CI_SPEC) $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc $(CI_BUDGET)

# fast corner, every Vt flavour, and the SRAMs
CI_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CI_LIBERTY = $(foreach vt,LVT RVT SLVT,$(addprefix $(CI_LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
               OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
               SEQ_$(vt)_FF_nldm_220123.lib)) \
             $(CI_LIB_DIR)/fakeram7_256x32.lib $(CI_LIB_DIR)/fakeram7_256x34.lib

# The shift test holds both resets released, as the tester does, and toggles
# every input that the test-mode SDC takes as held during shift, since its
# false path from them to the scan flops rests on SE selecting SI.
SHIFT_INPUTS = --hold core_rst_n=1 --hold half_rst_n=1 \
               $(foreach port,cmd_valid cmd_op[*] cmd_mask[*] cmd_addr[*] cmd_acc[*] cmd_data[*] \
                 cmd_tag[*] res_ready,--toggle '$(port)')

# $(call ci_judge,NAME,LAST_LINE,COMMAND) logs COMMAND to NAME.log. It passes
# on exit status 0 with LAST_LINE, when given, as the log's last line, so a
# report cut short fails too.
define ci_judge
	@begin=$$(date +%s); $(3) > $(CI_JUDGE)/$(1).log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); last=$$(tail -1 $(CI_JUDGE)/$(1).log); \
	  printf '%s\t%s\t%s\n' $(1) $$status $$seconds >> $(CI_JUDGE)/times.tsv; \
	  if [ $$status -ne 0 ] || { [ -n "$(2)" ] && [ "$$last" != "$(2)" ]; }; then \
	    tail -40 $(CI_JUDGE)/$(1).log; \
	    echo "ci-reduced: $(1) failed, status $$status, $$seconds s, log $(CI_JUDGE)/$(1).log"; \
	    exit 1; \
	  fi; \
	  echo "ci-reduced: $(1) passed in $$seconds s"
endef

.PHONY: ci-reduced

ci-reduced:
	$(STAGES) start $(CI_REDUCED)
	$(STAGES) branch $(CI_REDUCED) --name $(CI_BRANCH) --until detail_place $(CI_TOOL_INPUTS) \
	  --at-gp "$(REPO_DIR)/flow/hodden_branch.sh stitch $(CI_PASS_ARGS)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(CI_PASS_ARGS)"
	rm -rf $(CI_JUDGE)
	mkdir -p $(CI_JUDGE)
	$(call ci_judge,netlist,,env JUDGE_DB=$(CI_DB) JUDGE_VERILOG=$(CI_JUDGE)/3_place.v \
	  openroad -no_init -no_splash -exit $(REPO_DIR)/tests/tools/write_netlist.tcl \
	  && test -s $(CI_JUDGE)/3_place.v)
	$(call ci_judge,chaincheck,CHAINCHECK PASS,python3 $(REPO_DIR)/tools/chaincheck/chaincheck.py \
	  --db $(CI_DB) --liberty $(CI_LIBERTY) --sdc $(FLOW_DIR)/test_mode.sdc --spec $(CI_SPEC) \
	  --scandef $(CI_SCANDEF) --out $(CI_JUDGE)/chaincheck)
	$(call ci_judge,shifttest,SHIFT PASS,python3 $(REPO_DIR)/tools/shifttest/shifttest.py \
	  --netlist $(CI_JUDGE)/3_place.v --liberty $(CI_LIBERTY) --spec $(CI_SPEC) \
	  --scandef $(CI_SCANDEF) $(SHIFT_INPUTS) --out $(CI_JUDGE)/shifttest)
	$(call ci_judge,scanlength,SCANLENGTH DONE,python3 $(REPO_DIR)/tools/scanlength/scanlength.py \
	  --db $(CI_DB) --liberty $(CI_LIBERTY) --spec $(CI_SPEC) --out $(CI_JUDGE)/scanlength)
	@grep -h "Manhattan" $(CI_JUDGE)/scanlength.log
	@cat $(CI_WORK)/stamps/base/stage_times.tsv $(CI_WORK)/stamps/$(CI_BRANCH)/stage_times.tsv \
	  $(CI_JUDGE)/times.tsv

# STOCK SPECIFICATION BRANCH
# The tool on the chains that the stock branch built, with one partition for
# each stock partition, clock and edge. The specification is traced from the
# stock branch's global placement, so that branch must have passed it. It is
# not started from here, because it may be running at that moment.
# STOCKSPEC_REDUCED_WORK moves the reduced run, whose stock branch must then
# be in the same folder.
STOCKSPEC_REDUCED_WORK ?= $(REPO_DIR)/build/vector_unit_reduced
STOCKSPEC_REDUCED       = --work $(STOCKSPEC_REDUCED_WORK) --cores 4 --make-arg LANES=2 $(FLOW_ARGS)
STOCKSPEC_TOOL_FILES    = $(STITCH_CODE) \
                          $(REPO_DIR)/libraries/asap7.toml $(REPO_DIR)/flow/hodden_branch.sh \
                          $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc

# $(call stockspec_branch,WORK,STAGE_ARGS,BLOCK_SPEC,BUDGET[,repair])
# With a fifth argument the branch runs the shift-hold repair after routing.
# The start may be rebuilt after the specification is traced, so the stitch
# first compares its own start with the one that the stock branch began from.
define stockspec_branch
	python3 $(REPO_DIR)/flow/stock_spec_toml.py --spec $(3) --library $(REPO_DIR)/libraries/asap7.toml \
	  --stock $(1)/results/asap7/vector_unit/stock --stamp $(1)/stamps/stock/stitch_gp.json \
	  --out $(1)/results/asap7/vector_unit/stockspec/stockspec.toml
	$(STAGES) branch $(2) --name stockspec \
	  $(foreach file,$(STOCKSPEC_TOOL_FILES) $(1)/results/asap7/vector_unit/stockspec/stockspec.toml, \
	    --stage-input stitch_gp=$(file) --stage-input detail_place=$(file)) \
	  --at-gp "cmp -s $(1)/results/asap7/vector_unit/stock/3_3_place_gp.start.odb \$$BRANCH_IN_ODB \
	    || { echo 'stockspec: the stock branch began from another start, run it again' >&2; exit 1; }; \
	    $(REPO_DIR)/flow/hodden_branch.sh stitch $(1)/results/asap7/vector_unit/stockspec/stockspec.toml \
	    $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc $(4)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(1)/results/asap7/vector_unit/stockspec/stockspec.toml \
	    $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc $(4)" \
	  $(if $(5),$(REPAIR_INPUTS) --stage-input repair=$(1)/results/asap7/vector_unit/stockspec/stockspec.toml \
	    --after-route "$(REPAIR_HOLD) $(1)/results/asap7/vector_unit/stockspec/stockspec.toml \
	    $(FLOW_DIR)/test_mode.sdc")
endef

.PHONY: stockspec stockspec-reduced

stockspec:
	$(call stockspec_branch,$(REPO_DIR)/build/vector_unit,$(FULL),$(CASE_DIR)/scan_full.toml,300,repair)

stockspec-reduced:
	$(call stockspec_branch,$(STOCKSPEC_REDUCED_WORK),$(STOCKSPEC_REDUCED),$(CASE_DIR)/scan_reduced.toml,60)

# TOOL BRANCH
# hodden stitch at global placement and restitch after detailed placement,
# then the same stock steps as the stock branch, and hodden repair-hold on
# the routed and filled database before the final stage. The stock branch
# has no repair stage.
TOOL_FILES  = $(STITCH_CODE) \
              $(REPO_DIR)/libraries/asap7.toml $(REPO_DIR)/flow/hodden_branch.sh \
              $(CASE_DIR)/scan_full.toml $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc
TOOL_INPUTS = $(foreach file,$(TOOL_FILES),--stage-input stitch_gp=$(file) --stage-input detail_place=$(file))
TOOL_ARGS   = $(CASE_DIR)/scan_full.toml $(FLOW_DIR)/test_mode.sdc $(FLOW_DIR)/vector_unit.sdc 300

.PHONY: tool full

# REPAIR_INPUTS, the files that the shift-hold repair stage depends on
REPAIR_FILES  = $(HODDEN_CODE) $(REPO_DIR)/libraries/asap7.toml $(REPO_DIR)/flow/repair_hold_branch.sh \
                $(FLOW_DIR)/test_mode.sdc
REPAIR_INPUTS = $(foreach file,$(REPAIR_FILES),--stage-input repair=$(file))
# The ECO route and extraction take the threads of detailed routing.
REPAIR_HOLD   = HODDEN_THREADS=$(DRT_CORES) $(REPO_DIR)/flow/repair_hold_branch.sh

tool:
	$(STAGES) branch $(FULL) --name tool $(TOOL_INPUTS) $(REPAIR_INPUTS) \
	  --stage-input repair=$(CASE_DIR)/scan_full.toml \
	  --at-gp "$(REPO_DIR)/flow/hodden_branch.sh stitch $(TOOL_ARGS)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(TOOL_ARGS)" \
	  --after-route "$(REPAIR_HOLD) $(CASE_DIR)/scan_full.toml $(FLOW_DIR)/test_mode.sdc"

# EVERY FULL-SIZE RESULT
# The third branch needs the stock branch's stitch, so that comes first, and
# then the three branches run side by side, apart from detailed routing.
# Judging follows, each tool in a fresh process. A branch that fails leaves
# the others to be judged, and the target then fails.
full:
	$(STAGES) start $(FULL)
	$(MAKE) stock STOCK_UNTIL=stitch_gp
	branches=0; $(MAKE) -k -j 3 stock tool stockspec || branches=$$?; \
	judged=0; $(MAKE) -k judge-stock judge-tool judge-stockspec measure frozen-stock frozen-tool \
	  frozen-stockspec bars || judged=$$?; \
	test $$branches -eq 0 && test $$judged -eq 0

# JUDGING THE FULL-SIZE BRANCHES
# Each tool in a fresh process on the final database: sign-off (timing,
# layout and logic, in build/signoff/BRANCH), and for the two hodden branches
# the chain checker and the shift test on the final netlist.
JUDGE_LIBERTY  = $(CI_LIBERTY)
JUDGE_DIR      = $(REPO_DIR)/build/vector_unit/judge
FINAL          = $(REPO_DIR)/build/vector_unit/results/asap7/vector_unit
SPEC_tool      = $(CASE_DIR)/scan_full.toml
SPEC_stockspec = $(FINAL)/stockspec/stockspec.toml

.PHONY: judge-stock judge-tool judge-stockspec signoff-stock signoff-tool signoff-stockspec \
        chains-tool chains-stockspec measure frozen-stock frozen-tool frozen-stockspec bars

# make -k: the chain checker and the shift test run even where sign-off
# fails, and the target still fails if either part does.
judge-stock: signoff-stock
judge-tool judge-stockspec: judge-%:
	$(MAKE) -k signoff-$* chains-$*

signoff-stock signoff-tool signoff-stockspec: signoff-%:
	cd $(REPO_DIR) && signoff run signoff/vector_unit.toml -D branch=$* \
	  --only timing,layout,logic --out build/signoff/$*

# JUDGE_STAGE=3_place judges the restitched database before the tree instead.
JUDGE_STAGE ?= 6_final

chains-tool chains-stockspec: chains-%:
	test -f $(FINAL)/$*/$(JUDGE_STAGE).odb || { echo "chains: $* has no $(JUDGE_STAGE) database"; exit 1; }
	rm -rf $(JUDGE_DIR)/$*/$(JUDGE_STAGE)
	mkdir -p $(JUDGE_DIR)/$*/$(JUDGE_STAGE)
	env JUDGE_DB=$(FINAL)/$*/$(JUDGE_STAGE).odb JUDGE_VERILOG=$(JUDGE_DIR)/$*/$(JUDGE_STAGE)/netlist.v \
	  openroad -no_init -no_splash -exit $(REPO_DIR)/tests/tools/write_netlist.tcl
	test -s $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/netlist.v
	python3 $(REPO_DIR)/tools/chaincheck/chaincheck.py --db $(FINAL)/$*/$(JUDGE_STAGE).odb \
	  --liberty $(JUDGE_LIBERTY) --sdc $(FLOW_DIR)/test_mode.sdc --spec $(SPEC_$*) \
	  --scandef $(FINAL)/$*/hodden_restitch/scan.def --out $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck \
	  2>&1 | tee $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck.log)" = "CHAINCHECK PASS"
	python3 $(REPO_DIR)/tools/shifttest/shifttest.py --netlist $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/netlist.v \
	  --liberty $(JUDGE_LIBERTY) --spec $(SPEC_$*) \
	  --scandef $(FINAL)/$*/hodden_restitch/scan.def $(SHIFT_INPUTS) --out $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest \
	  2>&1 | tee $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest.log)" = "SHIFT PASS"

# Routed scan length of the three branches; a missing final database fails.
# The stock chains end on ports that scan_full.toml does not list, so the
# stock and stockspec branches are measured with the traced specification.
# MEASURE_BRANCHES picks some of the three.
MEASURE_RESULTS  = $(REPO_DIR)/build/vector_unit/results/asap7/vector_unit
MEASURE_BRANCHES ?= stock tool stockspec
measure:
	status=0; \
	for entry in stock:$(MEASURE_RESULTS)/stockspec/stockspec.toml tool:$(CASE_DIR)/scan_full.toml \
	             stockspec:$(MEASURE_RESULTS)/stockspec/stockspec.toml; do \
	  branch=$${entry%%:*}; spec=$${entry#*:}; db=$(MEASURE_RESULTS)/$$branch/6_final.odb; \
	  case " $(MEASURE_BRANCHES) " in *" $$branch "*) ;; *) continue ;; esac; \
	  test -f $$db || { echo "measure: $$branch has no final database"; status=1; continue; }; \
	  test -f $$spec || { echo "measure: $$spec is missing"; status=1; continue; }; \
	  python3 $(REPO_DIR)/tools/scanlength/scanlength.py --db $$db --liberty $(JUDGE_LIBERTY) \
	    --spec $$spec --expect-routed --out $(JUDGE_DIR)/$$branch/scanlength || status=1; \
	done; \
	exit $$status

# Dont-touch flops and SRAM boundary registers of each final database against
# the start.
frozen-stock frozen-tool frozen-stockspec: frozen-%:
	mkdir -p $(JUDGE_DIR)/$*
	python3 $(REPO_DIR)/tools/frozen/frozen.py --start $(FINAL)/base/3_3_place_gp.odb \
	  --final $(FINAL)/$*/6_final.odb --liberty $(JUDGE_LIBERTY) --out $(JUDGE_DIR)/$*/frozen \
	  2>&1 | tee $(JUDGE_DIR)/$*/frozen.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/frozen.log)" = "FROZEN PASS"

# The bars that compare branches: scan length of stockspec against stock,
# and timing, DRC and area of the tool branch against stock. Then the release
# bars of the tool and stockspec branches: chain checker, shift test, logic
# equivalence, shift hold at FF and legal placement.
bars:
	python3 $(REPO_DIR)/tools/bars/bars.py \
	  --stock-length $(JUDGE_DIR)/stock/scanlength/scanlength.json \
	  --stockspec-length $(JUDGE_DIR)/stockspec/scanlength/scanlength.json \
	  --tool-length $(JUDGE_DIR)/tool/scanlength/scanlength.json \
	  --stock-signoff $(REPO_DIR)/build/signoff/stock/report.json \
	  --tool-signoff $(REPO_DIR)/build/signoff/tool/report.json \
	  --stockspec-signoff $(REPO_DIR)/build/signoff/stockspec/report.json \
	  --frozen-stock $(JUDGE_DIR)/stock/frozen/frozen.json --frozen-tool $(JUDGE_DIR)/tool/frozen/frozen.json \
	  --frozen-stockspec $(JUDGE_DIR)/stockspec/frozen/frozen.json \
	  --tool-chaincheck $(JUDGE_DIR)/tool/$(JUDGE_STAGE)/chaincheck/report.txt \
	  --stockspec-chaincheck $(JUDGE_DIR)/stockspec/$(JUDGE_STAGE)/chaincheck/report.txt \
	  --tool-shifttest $(JUDGE_DIR)/tool/$(JUDGE_STAGE)/shifttest.log \
	  --stockspec-shifttest $(JUDGE_DIR)/stockspec/$(JUDGE_STAGE)/shifttest.log
