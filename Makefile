PYTHON ?= python3
PYTEST  = $(PYTHON) -m pytest -q -p no:cacheprovider --durations=10

.PHONY: ci test tiny-place tiny tiny-tcl tiny-integration tools reduced faults full

# Every test block whose Makefile includes flow/block.mk. REDUCED_BLOCKS and
# FULL_BLOCKS pick some of them.
BLOCKS := $(patsubst tests/cases/%/Makefile,%,$(shell grep -l '^include .*flow/block\.mk' tests/cases/*/Makefile))
REDUCED_BLOCKS ?= $(BLOCKS)
FULL_BLOCKS    ?= $(BLOCKS)

# $(call each_block,TARGET,BLOCKS) makes TARGET in every block, on past a
# failed one, and fails if any failed or none was found.
define each_block
	@test -n "$(strip $(2))" || { echo "$(1): no block includes flow/block.mk"; exit 1; }
	+@status=0; for block in $(2); do \
	  $(MAKE) -C tests/cases/$$block $(1) || { echo "$(1): $$block failed"; status=1; }; \
	done; exit $$status
endef

# Every target runs even when another one fails, so that one CI run shows
# every failure. tests/ci_schedule.sh runs them side by side, and the tiny
# block's tests and the judging tools once the tiny block is placed.

ci:
	@tests/ci_schedule.sh

# UNIT AND DEVELOPER TESTS
# The two folders hold test files of the same name, so pytest runs them apart.
test:
	mkdir -p build/test
	$(PYTEST) --basetemp=build/test/dev tests/dev
	$(PYTEST) --basetemp=build/test/unit tests/unit
	$(PYTEST) --basetemp=build/test/flow tests/flow

# TINY BLOCK
tiny-place:
	$(MAKE) -C tests/cases/tiny place

tiny: tiny-tcl tiny-integration

tiny-tcl: tiny-place
	$(MAKE) -C tests/cases/tiny tcl-test

tiny-integration: tiny-place
	$(PYTEST) --basetemp=build/test/integration tests/integration

# JUDGING TOOLS
# Their own tests, and the tiny block stitched by hodden and judged by them.
tools:
	$(MAKE) -C tests/tools test

# REDUCED BLOCKS
# The blocks run side by side, each in its own build folder.
reduced:
	@test -n "$(strip $(REDUCED_BLOCKS))" || { echo "reduced: no block includes flow/block.mk"; exit 1; }
	+$(MAKE) -k -j $(words $(REDUCED_BLOCKS)) $(addprefix reduced-,$(REDUCED_BLOCKS))

reduced-%:
	$(MAKE) -C tests/cases/$* ci-reduced

# PLANTED FAULTS
faults:
	$(PYTHON) tests/faults/run.py

# FULL-SIZE RUNS, OUTSIDE CI
# Each block's full run takes hours, so a release runs make full-BLOCK for
# one block at a time.
full:
	$(call each_block,full,$(FULL_BLOCKS))

full-%:
	$(MAKE) -C tests/cases/$* full
