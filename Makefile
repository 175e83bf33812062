# Neap-TSI build and sign-off

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF_CONFIG := signoff/neap_tsi.toml
ECO_CONFIG := signoff/neap_tsi_eco.toml
FLOW_SDC := constraints/neap_tsi_func.sdc
export FLOW_THREADS := $(THREADS)

.PHONY: help ci check-tools xcheck views signoff-top own-checks bench mutants coverage prove refmodel early floorplan-check signoff clean

help:
	@echo "make ci               what CI runs: lock, design, bench, mutants, proofs, flow to placement, early sign-off, floorplan check"
	@echo "make bench            the testbench on the RTL through signoff (design, bench)"
	@echo "make prove            the SBY proofs"
	@echo "make xcheck           four-state simulation: no control output unknown after reset"
	@echo "make refmodel         regenerate the reference model's case files and compare them"
	@echo "make synth floorplan pdn place   flow stages (build/flow)"
	@echo "make early            signoff --early on the placed database"
	@echo "make floorplan-check  floorplan and scan targets on the placed database"
	@echo "make signoff          every level (frozen, force-AIS, metal-only) from a clean checkout to GDS, then the full sign-off"

include flow/flow.mk
include eco/eco.mk
include eco/meco/meco.mk
include scripts/eco_changes.mk
include scripts/pad_list.mk
include scripts/power_report.mk

check-tools:
	@for tool in signoff openroad yosys verilator iverilog sby python3 klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(THREADS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

refmodel:
	python3 model/tsi_model.py --check

# Formal proofs; sby exits non-zero on a failed or undecided task
prove:
	@mkdir -p build/formal
	cd formal && for proof in *.sby; do \
	  sby -f --prefix ../build/formal/$${proof%.sby} $$proof || exit 1; \
	done

# Early sign-off on the placed database
early: $(FLOW_OUT)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_place.odb --out build/signoff/early

# Four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck

floorplan-check: $(FLOW_OUT)/4_place.odb
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

CI_STEPS := bench mutants refmodel prove xcheck place early floorplan-check scan-sim

# Each step runs even after a failure, and the last line counts them.
ci: check-tools
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*

# Hand-off views of the three levels
include flow/handoff.mk

# Full sign-off: the chip from a clean build to GDS, the command, then the
# project's own checks on the final database
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff-top: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/neap_tsi || status=1; \
	$(MAKE) --no-print-directory own-checks REPORT_DB=$(FLOW_OUT)/6_final.odb || status=1; \
	exit $$status

# The project's own checks on the final database: scan shift on the final
# netlist, four-state reset, floorplan and scan targets, clock tree table
# and the egress window at each corner
own-checks:
	scripts/scan_shift_sim --netlist $(FLOW_OUT)/6_final.v --chains $(FLOW_OUT)/reports/scan_chains.txt \
	  --work build/own/scan_sim --threads $(THREADS)
	scripts/xcheck
	CHECK_DB=$(REPORT_DB) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory clock-report egress-window REPORT_DB=$(REPORT_DB)

# Once the frozen chip is built, the three levels are signed off side by
# side (make -o keeps the frozen database and GDS as they are), except in a
# record run, whose three runs would write one runs/signoff.csv.
SIGNOFF_LEVEL_JOBS = $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,3)
FROZEN_OLD = -o $(FLOW_OUT)/6_final.odb -o $(FLOW_OUT)/6_final.gds

signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds || status=1; \
	test $$status -eq 0 && { $(MAKE) --no-print-directory -k -j $(SIGNOFF_LEVEL_JOBS) --output-sync=target \
	  $(FROZEN_OLD) signoff-top eco-signoff meco-signoff || status=1; }; \
	$(MAKE) --no-print-directory $(FROZEN_OLD) views || status=1; \
	$(MAKE) --no-print-directory pad-list eco-changes final-picture || status=1; \
	exit $$status
