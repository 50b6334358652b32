PYTHON ?= python3
PYTEST  = $(PYTHON) -m pytest -q -p no:cacheprovider

.PHONY: ci test tiny tools reduced faults full

# Every target runs even when an earlier one fails, so that one CI run shows
# every failure. tests/ci_schedule.sh runs the tiny block and the judging
# tools beside the reduced vector unit, and the planted faults, which read the
# reduced start, last.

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
tiny:
	$(MAKE) -C tests/cases/tiny tcl-test
	$(PYTEST) --basetemp=build/test/integration tests/integration

# JUDGING TOOLS
# Their own tests, and the tiny block stitched by hodden and judged by them.
tools:
	$(MAKE) -C tests/tools test

# REDUCED VECTOR UNIT
reduced:
	$(MAKE) -C tests/cases/vector_unit ci-reduced

# PLANTED FAULTS
faults:
	$(PYTHON) tests/faults/run.py

# FULL-SIZE RUNS, OUTSIDE CI
full:
	$(MAKE) -C tests/cases/vector_unit full
