# Own checks on the placed tile: floorplan and scan targets, scan shift simulation

FLOW_BUILD   ?= $(or $(BUILD),build)/flow
CHECKS_BUILD ?= $(or $(BUILD),build)/checks
CHECK_DB     ?= $(FLOW_BUILD)/3_1_gpl.odb
SCAN_DB      ?= $(FLOW_BUILD)/3_place.odb
SCAN_CHAINS  ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1

.PHONY: check-floorplan check-floorplan-bad scan-sim scan-sim-bad

# floorplan and scan targets
check-floorplan: $(CHECK_DB)
	mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN=$(FLOW_BUILD)/2_floorplan.odb CHECK_CHAINS=$(SCAN_CHAINS) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/floorplan.log; \
	  status=$$?; grep -v "^\[" $(CHECKS_BUILD)/floorplan.log; exit $$status

# $(call floorplan_bad,log name,placed database,floorplan database,settings,failing item,what is wrong)
define floorplan_bad
	if CHECK_DB=$(2) CHECK_FLOORPLAN=$(3) CHECK_SETTINGS=$(4) CHECK_CHAINS=$(SCAN_CHAINS) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_BUILD)/$(1).log; then \
	  echo "check_floorplan passed $(6)"; exit 1; fi
	grep "^FAIL $(5)" $(CHECKS_BUILD)/$(1).log
endef

# The check must fail on a macro turned R90, on settings that route signals up to M9, on a core
# 10% narrower, without the combinational spares, with no OR4x1 spare near the core centre, with
# spares taken into logic until fewer than 2% are unused, with too few left over for B0, and with
# two west pins moved onto M6 beside the supply straps.
check-floorplan-bad: $(CHECK_DB)
	mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/turned_macro.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_turn_macro.tcl > $(CHECKS_BUILD)/turned_macro_db.log
	$(call floorplan_bad,turned_macro,$(CHECKS_BUILD)/turned_macro.odb,$(FLOW_BUILD)/2_floorplan.odb,,macro_orientation,a macro turned R90)
	sed -e 's/^set route_layers .*/set route_layers {M2 M9}/' flow/cgra_tile/setup.tcl > $(CHECKS_BUILD)/setup_top_m9.tcl
	grep -q '^set route_layers {M2 M9}' $(CHECKS_BUILD)/setup_top_m9.tcl
	$(call floorplan_bad,top_m9,$(CHECK_DB),$(FLOW_BUILD)/2_floorplan.odb,$(CHECKS_BUILD)/setup_top_m9.tcl,routing_layers,signals routed up to M9)

	CHECK_FLOORPLAN=$(FLOW_BUILD)/2_floorplan.odb CHECK_BAD_DB=$(CHECKS_BUILD)/narrow_core.odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_narrow_core.tcl > $(CHECKS_BUILD)/narrow_core_db.log \
	  || { tail -3 $(CHECKS_BUILD)/narrow_core_db.log; exit 1; }
	grep "^floorplan_narrow_core:" $(CHECKS_BUILD)/narrow_core_db.log
	$(call floorplan_bad,narrow_core,$(CHECK_DB),$(CHECKS_BUILD)/narrow_core.odb,,utilization_start,a core 10% narrower)

	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/spares_removed.odb \
	  $(CHECK_OPENROAD) tests/cases/spares_removed.tcl > $(CHECKS_BUILD)/spares_removed_db.log \
	  || { tail -3 $(CHECKS_BUILD)/spares_removed_db.log; exit 1; }
	grep "^spares_removed:" $(CHECKS_BUILD)/spares_removed_db.log
	$(call floorplan_bad,spares_removed,$(CHECKS_BUILD)/spares_removed.odb,$(FLOW_BUILD)/2_floorplan.odb,,spare_share,only the spare flops)

	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/spares_hole.odb \
	  $(CHECK_OPENROAD) tests/cases/spares_hole.tcl > $(CHECKS_BUILD)/spares_hole_db.log \
	  || { tail -3 $(CHECKS_BUILD)/spares_hole_db.log; exit 1; }
	grep "^spares_hole:" $(CHECKS_BUILD)/spares_hole_db.log
	$(call floorplan_bad,spares_hole,$(CHECKS_BUILD)/spares_hole.odb,$(FLOW_BUILD)/2_floorplan.odb,,spare_reach .*OR4x1 [0-9.]* um,no OR4x1 spare near the core centre)

	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/spares_connected.odb \
	  $(CHECK_OPENROAD) tests/cases/spares_connected.tcl > $(CHECKS_BUILD)/spares_connected_db.log \
	  || { tail -3 $(CHECKS_BUILD)/spares_connected_db.log; exit 1; }
	grep "^spares_connected:" $(CHECKS_BUILD)/spares_connected_db.log
	$(call floorplan_bad,spares_connected,$(CHECKS_BUILD)/spares_connected.odb,$(FLOW_BUILD)/2_floorplan.odb,,spare_share_b0,spares in logic below 2%)
	unused=$$(sed -n 's/^spares_connected: .* leaves \([0-9]*\) unused$$/\1/p' $(CHECKS_BUILD)/spares_connected_db.log); \
	  grep "^FAIL spare_share  *$$unused unused spares" $(CHECKS_BUILD)/spares_connected.log

	SPARES_LEFT=15 CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/spares_short_b0.odb \
	  $(CHECK_OPENROAD) tests/cases/spares_connected.tcl > $(CHECKS_BUILD)/spares_short_b0_db.log \
	  || { tail -3 $(CHECKS_BUILD)/spares_short_b0_db.log; exit 1; }
	grep "^spares_connected:" $(CHECKS_BUILD)/spares_short_b0_db.log
	$(call floorplan_bad,spares_short_b0,$(CHECKS_BUILD)/spares_short_b0.odb,$(FLOW_BUILD)/2_floorplan.odb,,spare_share_b0 .*margin -15 spares,15 spares over 2% before B0)
	grep "^PASS spare_share  *[0-9]* unused spares.*margin 15 spares" $(CHECKS_BUILD)/spares_short_b0.log

	CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CHECKS_BUILD)/pins_on_straps.odb \
	  $(CHECK_OPENROAD) tests/cases/pins_on_straps.tcl > $(CHECKS_BUILD)/pins_on_straps_db.log \
	  || { tail -3 $(CHECKS_BUILD)/pins_on_straps_db.log; exit 1; }
	grep "^pins_on_straps:" $(CHECKS_BUILD)/pins_on_straps_db.log
	$(call floorplan_bad,pins_on_straps,$(CHECKS_BUILD)/pins_on_straps.odb,$(FLOW_BUILD)/2_floorplan.odb,,pins_off_straps .* 2 faults,two pins on or beside M6 straps)
	@echo "check-floorplan-bad: all eight bad inputs failed as expected"

# scan shift simulation of the placed netlist (Icarus, the kit's cell models)
$(CHECKS_BUILD)/cells/.done: scripts/scan_models.tcl
	rm -rf $(@D)
	tclsh scripts/scan_models.tcl $(@D)
	touch $@

define scan_sim
	SCAN_ODB=$(SCAN_DB) SCAN_NETLIST=$(CHECKS_BUILD)/$(1).v SCAN_CHAINS=$(SCAN_CHAINS) SCAN_EDIT=$(2) \
	  $(CHECK_OPENROAD) scripts/scan_netlist.tcl > $(CHECKS_BUILD)/$(1)_netlist.log
	iverilog -g2012 -o $(CHECKS_BUILD)/$(1).vvp -s scan_shift_tb tests/scan_shift_tb.sv \
	  $(CHECKS_BUILD)/$(1).v $(CHECKS_BUILD)/cells/*.v 2> $(CHECKS_BUILD)/$(1)_compile.log \
	  || { tail $(CHECKS_BUILD)/$(1)_compile.log; exit 1; }
	vvp -n $(CHECKS_BUILD)/$(1).vvp $$(awk '/^chain/ {printf "+length%s=%s +inverted%s=%s ", $$2, $$4, $$2, $$5}' $(SCAN_CHAINS)) \
	  > $(CHECKS_BUILD)/$(1).log 2>&1 || true
endef

scan-sim: $(SCAN_DB) $(CHECKS_BUILD)/cells/.done
	$(call scan_sim,scan_shift,)
	grep -v " cycle " $(CHECKS_BUILD)/scan_shift.log
	grep -q "^SCAN PASS" $(CHECKS_BUILD)/scan_shift.log

# The simulation must fail with one link of chain 3 cut.
scan-sim-bad: $(SCAN_DB) $(CHECKS_BUILD)/cells/.done
	$(call scan_sim,scan_shift_cut,tests/cases/scan_cut_link.tcl)
	grep -v " cycle " $(CHECKS_BUILD)/scan_shift_cut.log
	! grep -q "^SCAN PASS" $(CHECKS_BUILD)/scan_shift_cut.log
	grep -q "^SCAN FAIL chain 3" $(CHECKS_BUILD)/scan_shift_cut.log
	@echo "scan-sim-bad: the cut chain failed as expected"
