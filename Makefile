# Furka-CHE build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/che.toml
ECO_CONFIG := signoff/che_eco.toml

.PHONY: all model-test cases bench mutants coverage function early check-floorplan \
	check-floorplan-selftest xcheck eco-xcheck unit-cells ci ci-flow ci-checks signoff clean

all: final views eco-views

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# testbench on the frozen RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# testbench, mutants and coverage on the RTL after the ECO
function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# four-state reset simulation
xcheck:
	scripts/xcheck.sh

eco-xcheck: eco-src
	CHE_RTL=$(CURDIR)/build/eco/src CHE_XCHECK_OUT=$(CURDIR)/build/eco/xcheck scripts/xcheck.sh

# cells and area of each unit, synthesized without flattening
unit-cells:
	mkdir -p build/unit_cells
	cd build/unit_cells && yosys -q -l yosys.log -c $(CURDIR)/scripts/unit_cells.tcl

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

early: placed
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: placed
	$(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --settings flow/config.mk

# the floorplan check must fail on a wrong target
check-floorplan-selftest: placed
	! $(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --settings flow/floorplan.toml \
		--settings tests/cases/floorplan/wrong_pin_side.toml --settings flow/config.mk \
		> build/check_floorplan_selftest.txt 2>&1
	grep -q "FAIL" build/check_floorplan_selftest.txt

# The flow through placement runs beside the function checks. Its stock stages run one at a time,
# and the checks of the placed design side by side; each part's output comes out in one piece.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-flow ci-checks
ci-flow:
	$(MAKE) --no-print-directory -j4 --output-sync=target place early check-floorplan check-floorplan-selftest
ci-checks: model-test bench function xcheck eco-xcheck own-checks-selftest

# Whole sign-off on the routed design, the project's own checks, and the hand-off views with the
# power report, read back as integration reads them; then the ECO's sign-off and own checks. Each
# runs whatever the others give, and the target fails if any failed. A release run gives
# SIGNOFF_FLAGS=--record, which writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final bumps xcheck eco-xcheck
	status=0; $(SIGNOFF) run $(CONFIG) -j $(CHE_NUM_CORES) --out build/signoff/che $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; \
		$(MAKE) --no-print-directory views power || status=1; \
		$(MAKE) --no-print-directory views-check || status=1; \
		$(MAKE) --no-print-directory eco-signoff || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/views build/checks
