# cgra_tile: simulation, models, physical flow, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP          ?= cgra_tile
BUILD        ?= build
SIGNOFF_CFG  ?= signoff/cgra_tile.toml
FLOW_THREADS ?= 8
export FLOW_THREADS

-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/flow_back.mk
-include mk/own.mk
-include mk/b0.mk
-include mk/b0_sim.mk

.PHONY: help ci ci-sources ci-layout signoff signoff-early signoff-bench

# The CI test: sources, bench, mutants and coverage by sign-off, the reset cones
# of the RTL, the flow to global placement with its own checks, early sign-off
# on the placed database, and the floorplan and scan targets (also seen to fail
# on bad inputs), and the check of clock routes round macros on its bad case.
ci:
	$(MAKE) -j 2 -Otarget ci-sources ci-layout
	@echo "ci: 2 passed, 0 failed"

ci-sources:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) reset-cones
	$(MAKE) reset-cones-bad
	$(MAKE) flow-ci
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-clock-routes-bad

help:
	@echo "make ci          the CI test: sign-off of lock, design, bench, mutants and coverage, flow to global placement, early sign-off, floorplan checks"
	@echo "make sim         every testbench run on the RTL"
	@echo "make model       the Murphi protocol models (outside CI)"
	@echo "make place       synthesis, floorplan, power grid and placement"
	@echo "make signoff     A0 from a clean checkout to GDS, ECO and views, its sign-off and own checks, then B0 (make b0)"

# The whole build from a clean checkout to GDS and views, the full sign-off in
# both modes, and our own scripts for the targets that signoff does not measure.
# A failing sign-off or check does not stop the ones after it, and the target fails if any of them failed.
# The checks take the final database of the leakage recovery after the ECO (FINISH_INPUT=5_leakage), or
# make would write it again from the route stage's; the scan shift and the four-state reset run take its
# netlist too (their own default is the placed database).
signoff:
	$(MAKE) place
	$(MAKE) leakage
	$(MAKE) finish views FINISH_INPUT=5_leakage
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(FLOW_THREADS) || status=1; \
	$(MAKE) -k check-floorplan check-vt reset-cones reset-x reset-x-placed scan-sim check-clock check-clock-routes \
	  check-clock-routes-bad FINISH_INPUT=5_leakage CHECK_DB=$(FLOW_BUILD)/6_final.odb \
	  SCAN_DB=$(FLOW_BUILD)/6_final.odb RESET_X_PLACED=$(FLOW_BUILD)/6_final.odb \
	  CHECK_VT_DB=$(FLOW_BUILD)/6_final.odb CHECK_CLOCK_DB=$(FLOW_BUILD)/6_final.odb \
	  CHECK_CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef CHECK_ROUTES_DEF=$(FLOW_BUILD)/6_final.def || status=1; \
	$(MAKE) b0 || status=1; \
	exit $$status

# sign-off of the sources alone
signoff-bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out $(BUILD)/signoff/bench

# constraints and taps on the placed database
signoff-early: $(BUILD)/flow/3_1_gpl.odb
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/flow/3_1_gpl.odb --out $(BUILD)/signoff/early
