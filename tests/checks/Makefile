# Planted faults for the project's own checks: make -C tests/checks
ROOT := $(abspath ../..)
WORK ?= $(ROOT)/build/tests/checks
PYTHON ?= python3

# The placed design and its views. Relative paths are taken from the project root.
PLACED_DEF ?=
VIEWS ?= $(dir $(PLACED_DEF))../views
PLACED_FLOORPLAN ?= $(dir $(PLACED_DEF))floorplan.tcl
CHECK_TARGETS ?= flow/check_targets.py
from_root = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))

PLACED_ARGS = --def "$(call from_root,$(PLACED_DEF))" --views "$(call from_root,$(VIEWS))" \
	--floorplan "$(call from_root,$(PLACED_FLOORPLAN))" --check "$(call from_root,$(CHECK_TARGETS))" \
	--work "$(WORK)/placed" --jobs 2

.PHONY: all gaps placed placed-gaps views

all: views
	@$(PYTHON) run_cases.py

placed:
	@$(PYTHON) placed_faults.py $(PLACED_ARGS)

# Bad inputs that a check is known to pass. These targets fail until the checks are mended.
gaps:
	@$(PYTHON) run_cases.py --gaps

placed-gaps:
	@$(PYTHON) placed_faults.py --gaps $(PLACED_ARGS)

# The hand-off view check on a small block: the good set must pass, and each bad set must fail
# with the line in its .expected file.
VIEW_CASES = $(WORK)/views
CHECK_VIEWS = cd $(ROOT) && $(PYTHON) scripts/check_views.py --top tiny --corners ss_100C_1v60 ff_n40C_1v95 \
	--modes func shift --held func:scan_out --scan shift scan_in scan_out --supply-layer met5

views:
	@$(PYTHON) $(ROOT)/tests/cases/views/make_views.py $(VIEW_CASES)
	@($(CHECK_VIEWS) $(VIEW_CASES)/good) > $(VIEW_CASES)/good.log 2>&1 && grep -q "^PASS views" $(VIEW_CASES)/good.log \
		|| { echo "FAIL views/good: good run failed"; cat $(VIEW_CASES)/good.log; exit 1; }
	@echo "PASS views/good"
	@for expected in $(VIEW_CASES)/*.expected; do \
		case=$${expected%.expected}; name=views/$$(basename $$case); \
		if ($(CHECK_VIEWS) $$case) > $$case.log 2>&1; then echo "FAIL $$name: bad run passed"; exit 1; fi; \
		grep -E -f $$expected $$case.log > $$case.match \
			|| { echo "FAIL $$name: no line like $$(cat $$expected)"; cat $$case.log; exit 1; }; \
		echo "PASS $$name: $$(head -1 $$case.match)"; \
	done
