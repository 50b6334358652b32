# FLOW
# Every stage keeps its database and a stamp of its inputs' content under
# build/, so each target resumes where the inputs last changed. The block's
# Makefile sets its own files and figures and then includes this file.
REPO_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAGES    := python3 $(REPO_DIR)/flow/orfs_stages.py
LIBRARY   := $(REPO_DIR)/libraries/asap7.toml

FULL_WORK    ?= $(REPO_DIR)/build/$(DESIGN)
REDUCED_WORK ?= $(REPO_DIR)/build/$(DESIGN)_reduced
results       = $(1)/results/asap7/$(DESIGN)

# The platform sets DONT_USE_CELLS after the design config is read, so its
# list is repeated here with the flops that have no scan twin.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# A flat full-size block takes 15 to 23 GB in detailed routing or in the
# shift-hold repair's route, so every full-size branch of every block and
# revision takes one lock in the build folder for those stages, and routes
# with more cores. Reduced blocks lock their own work folder only.
DRT_CORES ?= 12
FULL_LOCKS ?= $(REPO_DIR)/build/locks

# The last repair of max slew is the one after global routing, and routing
# then took one net of 117 loads from within the limit to 0.350 ns against
# 0.32 in a full-size branch of the vector unit, so the two repair_design
# steps of every branch fix slew with this margin (percent). The start is
# not repaired with it, so that it stays as recorded.
SLEW_MARGIN ?= 20

# Every branch buffers the scan ports that its stitch used and ties the spare
# scan outputs low, once its chains are final.
SCAN_PORT_CELLS ?= BUFx2_ASAP7_75t_L TIELOx1_ASAP7_75t_L
SCAN_PORTS = $(REPO_DIR)/flow/scan_ports.sh $(SCAN_PORT_PATTERNS) $(SCAN_PORT_CELLS)

FLOW_ARGS = --config $(FLOW_DIR)/config.mk --design $(DESIGN) \
            --make-arg "DONT_USE_CELLS=$(DONT_USE)" \
            $(foreach file,$(SYNTH_INPUTS),--stage-input synth=$(file)) \
            $(foreach file,$(FLOORPLAN_INPUTS),--stage-input floorplan=$(file)) \
            $(foreach file,$(PLACE_INPUTS),--stage-input place_gp=$(file)) \
            $(foreach file,$(CTS_INPUTS),--stage-input cts=$(file)) \
            --serial-stage detail_route --serial-stage repair \
            --stage-make-arg detail_route:NUM_CORES=$(DRT_CORES) \
            $(foreach stage,resize global_route,--stage-make-arg $(stage):SLEW_MARGIN=$(SLEW_MARGIN)) \
            --after-stitch "$(SCAN_PORTS)" \
            $(foreach file,scan_ports.sh scan_ports.tcl,--stage-input detail_place=$(REPO_DIR)/flow/$(file))
FULL_CORES    ?= 8
REDUCED_CORES ?= 4
# A netlist drop sets FULL_EXTRA (its revision's make arguments) and
# SEED_FROM (the earlier start, which seeds an incremental global placement).
FULL      = --work $(FULL_WORK) --cores $(FULL_CORES) --lock-dir $(FULL_LOCKS) $(FLOW_ARGS) $(FULL_EXTRA) \
            $(if $(SEED_FROM),--seed-from $(SEED_FROM))
REDUCED   = --work $(REDUCED_WORK) --cores $(REDUCED_CORES) $(addprefix --make-arg ,$(REDUCED_MAKE_ARGS)) $(FLOW_ARGS)
FINAL     = $(call results,$(FULL_WORK))

# START RECORD
# The start's sha256 against the block's record. A new flow version may
# change the start, so a difference is printed and the run goes on.
START_RECORD ?= $(CASE_DIR)/start.sha256
START_CHECK  = differences=; \
  test -s $(START_RECORD) || differences=" $(START_RECORD) is missing;"; \
  test -s $(START_RECORD) && while read -r recorded file; do \
    present=missing; test -f $(FULL_WORK)/$$file && present=$$(sha256sum < $(FULL_WORK)/$$file | cut -c1-64); \
    test "$$present" = "$$recorded" || differences="$$differences $$file recorded $$recorded, present $$present;"; \
  done < $(START_RECORD); \
  if test -z "$$differences"; then echo "start matches the recorded sha256"; \
  else echo "start differs from the record:$$differences"; fi

.PHONY: start start-reduced placed-timing placed-timing-reduced

start:
	$(STAGES) start $(FULL); status=$$?; $(START_CHECK); exit $$status

start-reduced:
	$(STAGES) start $(REDUCED)

# timing of the start with ideal clocks, which sets the clock period
placed-timing: start
	$(STAGES) run $(FULL) --script $(REPO_DIR)/flow/placed_timing.tcl

placed-timing-reduced: start-reduced
	$(STAGES) run $(REDUCED) --script $(REPO_DIR)/flow/placed_timing.tcl

# STOCK BASELINE BRANCH
# execute_dft_plan numbers its chains from 0 in each call, so each partition
# gets a port pattern of its own (STOCK_PORTS).
STOCK_SCRIPTS = $(foreach file,stock_branch.sh stock_stitch.tcl stock_chains.py scan_spec_tcl.py \
                  liberty_test_cells.py,--stage-input stitch_gp=$(REPO_DIR)/flow/$(file))

.PHONY: stock stock-reduced branch picture

stock:
	$(STAGES) branch $(FULL) --name stock $(STOCK_SCRIPTS) $(if $(STOCK_UNTIL),--until $(STOCK_UNTIL)) \
	  --stage-input stitch_gp=$(FULL_SPEC) \
	  --at-gp "$(REPO_DIR)/flow/stock_branch.sh $(FULL_SPEC) $(STOCK_PORTS)"; \
	  status=$$?; $(START_CHECK); exit $$status

stock-reduced:
	$(STAGES) branch $(REDUCED) --name stock $(STOCK_SCRIPTS) \
	  --stage-input stitch_gp=$(REDUCED_SPEC) \
	  --at-gp "$(REPO_DIR)/flow/stock_branch.sh $(REDUCED_SPEC) $(STOCK_PORTS)"

# ANY OTHER BRANCH
# make branch NAME=tool AT_GP='command' [AFTER_DP='command']. The commands
# read BRANCH_IN_ODB and write BRANCH_OUT_ODB, and find the branch's results
# in BRANCH_RESULTS and the ORFS make command in ORFS_MAKE.
branch:
	$(STAGES) branch $(FULL) --name $(NAME) --at-gp "$(AT_GP)" \
	  $(if $(AFTER_DP),--after-dp "$(AFTER_DP)"); \
	  status=$$?; $(START_CHECK); exit $$status

# PLACEMENT PICTURE
# make picture ODB=path/to/db.odb PNG=out.png draws SRAMs, logic and the scan
# flops of each partition, small enough for a run record.
picture:
	DUMP_ODB=$(abspath $(ODB)) DUMP_TSV=$(abspath $(PNG)).tsv \
	  openroad -no_init -exit $(REPO_DIR)/flow/dump_placement.tcl > /dev/null
	python3 $(REPO_DIR)/flow/placement_png.py $(abspath $(PNG)).tsv $(FULL_SPEC) \
	  $(abspath $(PNG)) --width 480
	rm -f $(abspath $(PNG)).tsv

# LIBERTY FOR JUDGING
# $(call kit_liberty,CORNER): every Vt flavour at that corner, and the
# block's macros
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
                AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                SEQ_$(vt)_$(1)_nldm_220123.lib)) \
              $(addprefix $(KIT_LIB_DIR)/,$(MACRO_LIBERTY))
CI_LIBERTY   = $(call kit_liberty,FF)
SLOW_CORNER  = SS

# The shift test holds the block's SHIFT_HOLD pins, as the tester does, and
# toggles every input that the test-mode SDC takes as held during shift,
# since its false path from them to the scan flops rests on SE selecting SI.
SHIFT_ARGS = $(addprefix --hold ,$(SHIFT_HOLD)) --held-from-sdc $(TEST_SDC)

# CI REDUCED
# The reduced start, a tool branch that stitches at global placement and
# restitches after detailed placement, then the judging tools on the
# restitched database. CI_WORK moves the whole run to another folder.
CI_WORK    ?= $(REDUCED_WORK)
CI_BRANCH  ?= tool
CI_BUDGET  ?= $(REDUCED_BUDGET)
CI_REDUCED  = --work $(CI_WORK) --cores $(REDUCED_CORES) $(addprefix --make-arg ,$(REDUCED_MAKE_ARGS)) $(FLOW_ARGS)
CI_RESULTS  = $(call results,$(CI_WORK))/$(CI_BRANCH)
CI_JUDGE    = $(CI_WORK)/judge/$(CI_BRANCH)
CI_SPEC     = $(REDUCED_SPEC)
CI_SCANDEF  = $(CI_RESULTS)/hodden_restitch/scan.def
CI_DB       = $(CI_RESULTS)/3_place.odb

# A change in the tool or its inputs reruns both passes.
# The stitch passes do not read the repair pass's code, so a change there
# reruns only the repair stage.
REPAIR_CODE  = $(wildcard $(REPO_DIR)/hodden/repair_hold*.py $(REPO_DIR)/hodden/tcl/repair_hold*.tcl)
HODDEN_CODE  = $(wildcard $(REPO_DIR)/hodden/*.py $(REPO_DIR)/hodden/tcl/*.tcl)
STITCH_CODE  = $(filter-out $(REPAIR_CODE),$(HODDEN_CODE))
CI_TOOL_FILES = $(STITCH_CODE) $(LIBRARY) $(REPO_DIR)/flow/hodden_branch.sh \
                $(CI_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC)
CI_TOOL_INPUTS = $(foreach file,$(CI_TOOL_FILES), \
                   --stage-input stitch_gp=$(file) --stage-input detail_place=$(file))
CI_PASS_ARGS   = $(CI_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC) $(CI_BUDGET)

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
	  --db $(CI_DB) --liberty $(CI_LIBERTY) --sdc $(TEST_SDC) --func-sdc $(FUNCTIONAL_SDC) \
	  --spec $(CI_SPEC) --scandef $(CI_SCANDEF) --out $(CI_JUDGE)/chaincheck)
	$(call ci_judge,shifttest,SHIFT PASS,python3 $(REPO_DIR)/tools/shifttest/shifttest.py \
	  --netlist $(CI_JUDGE)/3_place.v --liberty $(CI_LIBERTY) --spec $(CI_SPEC) \
	  --scandef $(CI_SCANDEF) $(SHIFT_ARGS) --out $(CI_JUDGE)/shifttest)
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
STOCKSPEC_REDUCED_WORK ?= $(REDUCED_WORK)
STOCKSPEC_REDUCED       = --work $(STOCKSPEC_REDUCED_WORK) --cores $(REDUCED_CORES) \
                          $(addprefix --make-arg ,$(REDUCED_MAKE_ARGS)) $(FLOW_ARGS)
STOCKSPEC_TOOL_FILES    = $(STITCH_CODE) $(LIBRARY) $(REPO_DIR)/flow/hodden_branch.sh \
                          $(TEST_SDC) $(FUNCTIONAL_SDC)

# $(call stockspec_branch,WORK,STAGE_ARGS,BLOCK_SPEC,BUDGET[,repair[,PREVIOUS]])
# With a fifth argument the branch runs the shift-hold repair after routing,
# and with a sixth both passes reuse the order of that earlier SCANDEF.
# The start may be rebuilt after the specification is traced, so the stitch
# first compares its own start with the one that the stock branch began from.
define stockspec_branch
	python3 $(REPO_DIR)/flow/stock_spec_toml.py --spec $(3) --library $(LIBRARY) \
	  --stock $(call results,$(1))/stock --stamp $(1)/stamps/stock/stitch_gp.json \
	  --out $(call results,$(1))/stockspec/stockspec.toml
	$(STAGES) branch $(2) --name stockspec \
	  $(foreach file,$(STOCKSPEC_TOOL_FILES) $(call results,$(1))/stockspec/stockspec.toml, \
	    --stage-input stitch_gp=$(file) --stage-input detail_place=$(file)) \
	  --at-gp "cmp -s $(call results,$(1))/stock/3_3_place_gp.start.odb \$$BRANCH_IN_ODB \
	    || { echo 'stockspec: the stock branch began from another start, run it again' >&2; exit 1; }; \
	    $(REPO_DIR)/flow/hodden_branch.sh stitch $(call results,$(1))/stockspec/stockspec.toml \
	    $(TEST_SDC) $(FUNCTIONAL_SDC) $(4) $(6)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(call results,$(1))/stockspec/stockspec.toml \
	    $(TEST_SDC) $(FUNCTIONAL_SDC) $(4) $(6)" \
	  $(if $(5),$(REPAIR_INPUTS) --stage-input repair=$(call results,$(1))/stockspec/stockspec.toml \
	    --after-route "$(REPAIR_HOLD) $(call results,$(1))/stockspec/stockspec.toml \
	    $(TEST_SDC)") \
	  $(if $(STOCKSPEC_UNTIL),--until $(STOCKSPEC_UNTIL)) \
	  $(if $(6),--stage-input stitch_gp=$(6) --stage-input detail_place=$(6)); \
	  status=$$?; $(if $(5),$(START_CHECK);) exit $$status
endef

.PHONY: stockspec stockspec-reduced

stockspec:
	$(call stockspec_branch,$(FULL_WORK),$(FULL),$(FULL_SPEC),$(FULL_BUDGET),repair,$(PREVIOUS_stockspec))

stockspec-reduced:
	$(call stockspec_branch,$(STOCKSPEC_REDUCED_WORK),$(STOCKSPEC_REDUCED),$(REDUCED_SPEC),$(REDUCED_BUDGET))

# TOOL BRANCH
# hodden stitch at global placement and restitch after detailed placement,
# then the same stock steps as the stock branch, and hodden repair-hold on
# the routed and filled database before the final stage. The stock branch
# has no repair stage.
TOOL_FILES  = $(STITCH_CODE) $(LIBRARY) $(REPO_DIR)/flow/hodden_branch.sh \
              $(FULL_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC)
TOOL_INPUTS = $(foreach file,$(TOOL_FILES) $(PREVIOUS_tool),--stage-input stitch_gp=$(file) --stage-input detail_place=$(file))
TOOL_ARGS   = $(FULL_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC) $(FULL_BUDGET) $(PREVIOUS_tool)

.PHONY: tool full

# REPAIR_INPUTS, the files that the shift-hold repair stage depends on
REPAIR_FILES  = $(HODDEN_CODE) $(LIBRARY) $(REPO_DIR)/flow/repair_hold_branch.sh $(TEST_SDC)
REPAIR_INPUTS = $(foreach file,$(REPAIR_FILES),--stage-input repair=$(file))
# The ECO route and extraction take the threads of detailed routing.
REPAIR_HOLD   = HODDEN_THREADS=$(DRT_CORES) $(REPO_DIR)/flow/repair_hold_branch.sh

tool:
	$(STAGES) branch $(FULL) --name tool $(TOOL_INPUTS) $(REPAIR_INPUTS) \
	  --stage-input repair=$(FULL_SPEC) \
	  --at-gp "$(REPO_DIR)/flow/hodden_branch.sh stitch $(TOOL_ARGS)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(TOOL_ARGS)" \
	  --after-route "$(REPAIR_HOLD) $(FULL_SPEC) $(TEST_SDC)" $(if $(TOOL_UNTIL),--until $(TOOL_UNTIL)); \
	  status=$$?; $(START_CHECK); exit $$status

# FRESH STITCH FOR COMPARISON
# After a netlist drop, a tool branch without the earlier order, carried to
# detailed placement, gives the reuse's wire cost beside the tool branch.
FRESH_FILES  = $(STITCH_CODE) $(LIBRARY) $(REPO_DIR)/flow/hodden_branch.sh $(FULL_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC)
FRESH_INPUTS = $(foreach file,$(FRESH_FILES),--stage-input stitch_gp=$(file) --stage-input detail_place=$(file))
FRESH_ARGS   = $(FULL_SPEC) $(TEST_SDC) $(FUNCTIONAL_SDC) $(FULL_BUDGET)

.PHONY: fresh fresh-length

fresh:
	$(STAGES) branch $(FULL) --name fresh --until detail_place $(FRESH_INPUTS) \
	  --at-gp "$(REPO_DIR)/flow/hodden_branch.sh stitch $(FRESH_ARGS)" \
	  --after-dp "$(REPO_DIR)/flow/hodden_branch.sh restitch $(FRESH_ARGS)"

# Manhattan scan estimate of the reusing and the fresh tool stitch, both
# restitched after detailed placement
fresh-length:
	status=0; for branch in tool fresh; do \
	  rm -rf $(JUDGE_DIR)/$$branch/scanlength_placed; \
	  test -f $(FINAL)/$$branch/3_place.odb || { echo "fresh-length: $$branch has no 3_place database"; status=1; continue; }; \
	  python3 $(REPO_DIR)/tools/scanlength/scanlength.py --db $(FINAL)/$$branch/3_place.odb --liberty $(JUDGE_LIBERTY) \
	    --spec $(FULL_SPEC) --out $(JUDGE_DIR)/$$branch/scanlength_placed || status=1; \
	done; exit $$status

# EVERY FULL-SIZE RESULT
# The third branch needs the stock branch's stitch, so that comes first, and
# then the three branches run side by side, apart from detailed routing.
# Judging follows, each tool in a fresh process. A branch that fails leaves
# the others to be judged, and the target then fails. It passes only when
# every branch is built, every judging step passes and make bars ends BARS MET.
full:
	$(STAGES) start $(FULL); status=$$?; $(START_CHECK); exit $$status
	$(MAKE) stock STOCK_UNTIL=stitch_gp
	branches=0; $(MAKE) -k -j 3 stock tool stockspec || branches=$$?; \
	judged=0; $(MAKE) -k judge-stock judge-tool judge-stockspec measure frozen-stock frozen-tool \
	  frozen-stockspec rule-spacing-tool rule-spacing-stockspec bars || judged=$$?; \
	echo "full: branches status $$branches, judging status $$judged"; \
	test $$branches -eq 0 && test $$judged -eq 0

# JUDGING THE FULL-SIZE BRANCHES
# Each tool in a fresh process on the final database: sign-off (timing,
# layout and logic, in SIGNOFF_DIR/BRANCH), the functional setup borrow
# report, and for the two hodden branches the chain checker and the shift
# test on the final netlist. Every output records the sha256 of what it read,
# and make bars refuses an output of another database.
JUDGE_LIBERTY  = $(CI_LIBERTY)
JUDGE_DIR      = $(FULL_WORK)/judge
SPEC_tool      = $(FULL_SPEC)
SPEC_stockspec = $(FINAL)/stockspec/stockspec.toml
STAMP          = python3 $(REPO_DIR)/tools/stamp/stamp.py
BORROW         = python3 $(REPO_DIR)/tools/borrow/borrow.py

.PHONY: judge-stock judge-tool judge-stockspec signoff-stock signoff-tool signoff-stockspec \
        borrow-stock borrow-tool borrow-stockspec chains-tool chains-stockspec measure \
        frozen-stock frozen-tool frozen-stockspec rule-spacing-tool rule-spacing-stockspec bars

# make -k: the later steps run even where sign-off fails, and the target
# still fails if any part does.
judge-stock judge-tool judge-stockspec: judge-%:
	$(MAKE) -k signoff-$* borrow-$* $(if $(SPEC_$*),chains-$*)

# The signoff configuration reads the final database and SIGNOFF_SYNTH. Their
# sha256 are taken before the run and must be the same after it. signoff
# empties its folder when it starts, so the stamp waits beside the judging
# outputs until the run is over.
SIGNOFF_DIR    ?= $(REPO_DIR)/build/signoff/$(DESIGN)
SIGNOFF_SYNTH  ?= $(FINAL)/base/1_2_yosys.v
SIGNOFF_INPUTS  = --input database=$(FINAL)/$*/6_final.odb $(if $(SIGNOFF_SYNTH),--input synth=$(SIGNOFF_SYNTH))

signoff-stock signoff-tool signoff-stockspec: signoff-%:
	test -f $(FINAL)/$*/6_final.odb || { echo "signoff: $* has no final database"; exit 1; }
	mkdir -p $(JUDGE_DIR)/$*
	rm -f $(SIGNOFF_DIR)/$*/inputs.json $(JUDGE_DIR)/$*/signoff.inputs.json $(JUDGE_DIR)/$*/signoff.status
	$(STAMP) write --out $(JUDGE_DIR)/$*/signoff.inputs.json $(SIGNOFF_INPUTS)
	cd $(REPO_DIR) && { signoff run $(SIGNOFF_CONFIG) -D branch=$* -D work=$(FULL_WORK:$(REPO_DIR)/build/%=%) $(SIGNOFF_VARS) \
	  --only timing,layout,logic --out $(SIGNOFF_DIR)/$*; echo $$? > $(JUDGE_DIR)/$*/signoff.status; } \
	  2>&1 | tee $(JUDGE_DIR)/$*/signoff.log
	$(STAMP) verify $(JUDGE_DIR)/$*/signoff.inputs.json $(SIGNOFF_INPUTS)
	@test -f $(SIGNOFF_DIR)/$*/.signoff && mv $(JUDGE_DIR)/$*/signoff.inputs.json $(SIGNOFF_DIR)/$*/inputs.json; \
	  status=$$(cat $(JUDGE_DIR)/$*/signoff.status); verdict=$$(tail -1 $(JUDGE_DIR)/$*/signoff.log); \
	  case "$$status:$$verdict" in \
	    "0:SIGNOFF PASS"*|"0:SIGNOFF OPEN"*|"0:SIGNOFF PARTIAL"*) echo "signoff-$*: $$verdict" ;; \
	    *) echo "signoff-$*: failed, exit status $$status, last line: $$verdict"; exit 1 ;; \
	  esac

# Worst functional setup slack at endpoints that do not borrow, and the
# largest borrow, in sign-off's own session of the slow corner. The tool
# refuses a sign-off folder whose inputs.json names another database.
SIGNOFF_FUNC_MODE ?= func

borrow-stock borrow-tool borrow-stockspec: borrow-%:
	test -f $(FINAL)/$*/6_final.odb || { echo "borrow: $* has no final database"; exit 1; }
	rm -rf $(JUDGE_DIR)/$*/borrow
	mkdir -p $(JUDGE_DIR)/$*
	$(BORROW) --db $(FINAL)/$*/6_final.odb --signoff $(SIGNOFF_DIR)/$* --mode $(SIGNOFF_FUNC_MODE) \
	  --corner $(SLOW_CORNER) --out $(JUDGE_DIR)/$*/borrow 2>&1 | tee $(JUDGE_DIR)/$*/borrow.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/borrow.log)" = "BORROW DONE"

# JUDGE_STAGE=3_place judges the restitched database before the tree instead.
JUDGE_STAGE ?= 6_final
NETLIST      = $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/netlist.v

chains-tool chains-stockspec: chains-%:
	test -f $(FINAL)/$*/$(JUDGE_STAGE).odb || { echo "chains: $* has no $(JUDGE_STAGE) database"; exit 1; }
	rm -rf $(JUDGE_DIR)/$*/$(JUDGE_STAGE)
	mkdir -p $(JUDGE_DIR)/$*/$(JUDGE_STAGE)
	env JUDGE_DB=$(FINAL)/$*/$(JUDGE_STAGE).odb JUDGE_VERILOG=$(NETLIST) \
	  openroad -no_init -no_splash -exit $(REPO_DIR)/tests/tools/write_netlist.tcl
	test -s $(NETLIST)
	$(STAMP) write --out $(NETLIST).inputs.json --input database=$(FINAL)/$*/$(JUDGE_STAGE).odb \
	  --input netlist=$(NETLIST)
	python3 $(REPO_DIR)/tools/chaincheck/chaincheck.py --db $(FINAL)/$*/$(JUDGE_STAGE).odb \
	  --liberty $(JUDGE_LIBERTY) --sdc $(TEST_SDC) --func-sdc $(FUNCTIONAL_SDC) --spec $(SPEC_$*) \
	  --scandef $(FINAL)/$*/hodden_restitch/scan.def --out $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck \
	  2>&1 | tee $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/chaincheck.log)" = "CHAINCHECK PASS"
	python3 $(REPO_DIR)/tools/shifttest/shifttest.py --netlist $(NETLIST) \
	  --liberty $(JUDGE_LIBERTY) --spec $(SPEC_$*) \
	  --scandef $(FINAL)/$*/hodden_restitch/scan.def $(SHIFT_ARGS) --out $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest \
	  2>&1 | tee $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/$(JUDGE_STAGE)/shifttest.log)" = "SHIFT PASS"

# Routed scan length of the three branches; a missing final database fails.
# The stock chains end on ports that the block's specification does not
# list, so the stock and stockspec branches are measured with the traced
# specification. MEASURE_BRANCHES picks some of the three.
MEASURE_BRANCHES ?= stock tool stockspec
measure:
	status=0; \
	for entry in stock:$(SPEC_stockspec) tool:$(SPEC_tool) stockspec:$(SPEC_stockspec); do \
	  branch=$${entry%%:*}; spec=$${entry#*:}; db=$(FINAL)/$$branch/6_final.odb; \
	  case " $(MEASURE_BRANCHES) " in *" $$branch "*) ;; *) continue ;; esac; \
	  rm -rf $(JUDGE_DIR)/$$branch/scanlength; \
	  test -f $$db || { echo "measure: $$branch has no final database"; status=1; continue; }; \
	  test -f $$spec || { echo "measure: $$spec is missing"; status=1; continue; }; \
	  python3 $(REPO_DIR)/tools/scanlength/scanlength.py --db $$db --liberty $(JUDGE_LIBERTY) \
	    --spec $$spec --expect-routed --out $(JUDGE_DIR)/$$branch/scanlength || status=1; \
	done; \
	exit $$status

# Wires that the shift-hold repair changed, against the clock nets' rule
# spacing. The rule nets come from the routed database before the repair.
rule-spacing-tool rule-spacing-stockspec: rule-spacing-%:
	test -f $(FINAL)/$*/5_route.unrepaired.odb || { echo "rule-spacing: $* has no unrepaired route"; exit 1; }
	test -f $(FINAL)/$*/6_final.odb || { echo "rule-spacing: $* has no final database"; exit 1; }
	rm -rf $(JUDGE_DIR)/$*/rule_spacing
	mkdir -p $(JUDGE_DIR)/$*
	python3 $(REPO_DIR)/tools/rule_spacing/rule_spacing.py --before $(FINAL)/$*/5_route.unrepaired.odb \
	  --after $(FINAL)/$*/6_final.odb --out $(JUDGE_DIR)/$*/rule_spacing 2>&1 | tee $(JUDGE_DIR)/$*/rule_spacing.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/rule_spacing.log)" = "RULE SPACING PASS"

# Dont-touch flops and SRAM boundary registers of each final database against
# the start.
frozen-stock frozen-tool frozen-stockspec: frozen-%:
	rm -rf $(JUDGE_DIR)/$*/frozen
	mkdir -p $(JUDGE_DIR)/$*
	python3 $(REPO_DIR)/tools/frozen/frozen.py --start $(FINAL)/base/3_3_place_gp.odb \
	  --final $(FINAL)/$*/6_final.odb --liberty $(JUDGE_LIBERTY) --out $(JUDGE_DIR)/$*/frozen \
	  2>&1 | tee $(JUDGE_DIR)/$*/frozen.log
	test "$$(tail -1 $(JUDGE_DIR)/$*/frozen.log)" = "FROZEN PASS"

# The bars that compare branches: scan length of stockspec against stock,
# and timing, borrow, electrical, DRC and area of the tool branch against
# stock. Then the release bars of the tool and stockspec branches: chain
# checker, shift test, logic equivalence, shift hold at FF and legal
# placement. Each output is judged only if it was made from that branch's
# final database.
bars:
	@$(START_CHECK)
	mkdir -p $(JUDGE_DIR)
	python3 $(REPO_DIR)/tools/bars/bars.py \
	  $(foreach branch,stock tool stockspec,--final $(branch)=$(FINAL)/$(branch)/6_final.odb) \
	  --stock-length $(JUDGE_DIR)/stock/scanlength/scanlength.json \
	  --stockspec-length $(JUDGE_DIR)/stockspec/scanlength/scanlength.json \
	  --tool-length $(JUDGE_DIR)/tool/scanlength/scanlength.json \
	  --stock-signoff $(SIGNOFF_DIR)/stock/report.json \
	  --tool-signoff $(SIGNOFF_DIR)/tool/report.json \
	  --stockspec-signoff $(SIGNOFF_DIR)/stockspec/report.json \
	  --stock-borrow $(JUDGE_DIR)/stock/borrow/borrow.json \
	  --tool-borrow $(JUDGE_DIR)/tool/borrow/borrow.json \
	  --stockspec-borrow $(JUDGE_DIR)/stockspec/borrow/borrow.json \
	  --frozen-stock $(JUDGE_DIR)/stock/frozen/frozen.json --frozen-tool $(JUDGE_DIR)/tool/frozen/frozen.json \
	  --frozen-stockspec $(JUDGE_DIR)/stockspec/frozen/frozen.json \
	  --tool-chaincheck $(JUDGE_DIR)/tool/$(JUDGE_STAGE)/chaincheck/report.txt \
	  --stockspec-chaincheck $(JUDGE_DIR)/stockspec/$(JUDGE_STAGE)/chaincheck/report.txt \
	  --tool-shifttest $(JUDGE_DIR)/tool/$(JUDGE_STAGE)/shifttest.log \
	  --stockspec-shifttest $(JUDGE_DIR)/stockspec/$(JUDGE_STAGE)/shifttest.log \
	  --tool-rule-spacing $(JUDGE_DIR)/tool/rule_spacing/rule_spacing.json \
	  --stockspec-rule-spacing $(JUDGE_DIR)/stockspec/rule_spacing/rule_spacing.json \
	  2>&1 | tee $(JUDGE_DIR)/bars.log
	test "$$(tail -1 $(JUDGE_DIR)/bars.log)" = "BARS MET"
