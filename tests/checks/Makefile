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

.PHONY: all gaps placed placed-gaps

all:
	@$(PYTHON) run_cases.py

placed:
	@$(PYTHON) placed_faults.py $(PLACED_ARGS)

# Bad inputs that a check is known to pass. These targets fail until the checks are mended.
gaps:
	@$(PYTHON) run_cases.py --gaps

placed-gaps:
	@$(PYTHON) placed_faults.py --gaps $(PLACED_ARGS)
