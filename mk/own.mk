# Own checks: four-state reset simulation of the netlist, SLVT share, clock skew and insertion delay

OWN_BUILD       ?= $(or $(BUILD),build)/own
OWN_FLOW        := $(or $(FLOW_BUILD),build/flow)
RESET_X_NETLIST ?= $(OWN_FLOW)/1_synth.v
RESET_X_CELLS   ?= $(or $(CHECKS_BUILD),build/checks)/cells
CHECK_VT_DB     ?=
RESET_X_PLACED  ?= $(OWN_FLOW)/3_place.odb
VT_BAD_SOURCE   ?= $(or $(CHECK_VT_DB),$(OWN_FLOW)/3_place.odb)
CHECK_CLOCK_DB   ?= $(OWN_FLOW)/6_final.odb
CHECK_CLOCK_SPEF ?=
CLOCK_BAD_DB     ?= $(OWN_FLOW)/3_place.odb
CHECK_ROUTES_DEF ?= $(OWN_FLOW)/6_final.def
CHECK_ROUTES_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
OWN_OPENROAD     = openroad -exit -no_init -no_splash -threads 1

.PHONY: reset-cones reset-cones-bad reset-x reset-x-bad reset-x-placed check-vt check-vt-bad check-clock check-clock-bad \
  check-clock-routes check-clock-routes-bad

# Each reset reaches every register through a synchronizer of its own domain: no register but the synchronizer
# first stages and the s_axis handshake register has a raw reset in its logic cone.
RESET_CONES_RTL := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(sort $(wildcard rtl/*.sv)))

reset-cones:
	mkdir -p $(OWN_BUILD)/reset_cones
	RESET_CONES_RTL="$(RESET_CONES_RTL)" RESET_CONES_JSON=$(OWN_BUILD)/reset_cones/netlist.json \
	  yosys -c scripts/reset_cones.tcl > $(OWN_BUILD)/reset_cones/yosys.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/reset_cones/yosys.log; exit 1; }
	python3 scripts/reset_cones.py $(OWN_BUILD)/reset_cones/netlist.json

# The check must fail on the RTL with tests/cases/reset_sync_async.sv, a synchronizer that asserts its output
# asynchronously, in place of rtl/reset_sync.sv.
reset-cones-bad:
	mkdir -p $(OWN_BUILD)/reset_cones_bad
	RESET_CONES_RTL="$(filter-out rtl/reset_sync.sv,$(RESET_CONES_RTL)) tests/cases/reset_sync_async.sv" \
	  RESET_CONES_JSON=$(OWN_BUILD)/reset_cones_bad/netlist.json \
	  yosys -c scripts/reset_cones.tcl > $(OWN_BUILD)/reset_cones_bad/yosys.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/reset_cones_bad/yosys.log; exit 1; }
	if python3 scripts/reset_cones.py $(OWN_BUILD)/reset_cones_bad/netlist.json > $(OWN_BUILD)/reset_cones_bad/check.log; then \
	  cat $(OWN_BUILD)/reset_cones_bad/check.log; echo "reset_cones passed an asynchronously asserted synchronizer"; exit 1; fi
	grep "^RESET-CONES FAIL [0-9]* registers" $(OWN_BUILD)/reset_cones_bad/check.log
	grep -q "^  u_rst_core_core.stage\[1\]$$" $(OWN_BUILD)/reset_cones_bad/check.log
	@echo "reset-cones-bad: the asynchronously asserted synchronizer failed as expected"

# no control output unknown after reset
reset-x: $(RESET_X_NETLIST) $(RESET_X_CELLS)/.done
	scripts/reset_x.sh $(RESET_X_NETLIST) $(OWN_BUILD)/reset_x $(RESET_X_CELLS)

# The check must fail when the D pin of the first flop of the clk_noc copy of rst_noc_n is left floating,
# which leaves the synchronized reset, and so s_axis_tready, unknown.
reset-x-bad: $(RESET_X_NETLIST) $(RESET_X_CELLS)/.done
	mkdir -p $(OWN_BUILD)/reset_x_bad
	sed -e '/u_rst_noc_noc\.stage\[0\]\$$_DFF/,/);/ s/\.D(rst_noc_n)/.D()/' \
	  $(RESET_X_NETLIST) > $(OWN_BUILD)/reset_x_bad/1_synth_floating_reset.v
	test "$$(diff $(RESET_X_NETLIST) $(OWN_BUILD)/reset_x_bad/1_synth_floating_reset.v | grep -c '^> .*\.D()')" = 1
	if scripts/reset_x.sh $(OWN_BUILD)/reset_x_bad/1_synth_floating_reset.v $(OWN_BUILD)/reset_x_bad $(RESET_X_CELLS); then \
	  echo "reset_x passed a floating synchronizer reset"; exit 1; fi
	grep -q "^RESET-X FAIL [0-9]* unknown samples" $(OWN_BUILD)/reset_x_bad/reset_x.log
	grep -q "^s_axis_tready .* unknown in [1-9][0-9]* samples after reset" $(OWN_BUILD)/reset_x_bad/reset_x.log
	@echo "reset-x-bad: the floating reset failed as expected"

# The same check on the scan-stitched netlist of the placed database. There scan_out is the last flop
# of each chain, not a tie cell as in the synthesized netlist.
reset-x-placed: $(RESET_X_PLACED) $(RESET_X_CELLS)/.done
	mkdir -p $(OWN_BUILD)/reset_x_placed
	SCAN_ODB=$(RESET_X_PLACED) SCAN_NETLIST=$(OWN_BUILD)/reset_x_placed/placed.v \
	  $(OWN_OPENROAD) scripts/scan_netlist.tcl > $(OWN_BUILD)/reset_x_placed/netlist.log 2>&1 \
	  || { tail $(OWN_BUILD)/reset_x_placed/netlist.log; exit 1; }
	scripts/reset_x.sh $(OWN_BUILD)/reset_x_placed/placed.v $(OWN_BUILD)/reset_x_placed $(RESET_X_CELLS)

# SLVT share of the standard cells
check-vt:
	mkdir -p $(OWN_BUILD)
	CHECK_VT_DB=$(CHECK_VT_DB) $(OWN_OPENROAD) scripts/check_vt.tcl > $(OWN_BUILD)/check_vt.log 2>&1; \
	  status=$$?; cat $(OWN_BUILD)/check_vt.log; exit $$status

# The check must fail on a copy with 40% of the cells swapped to SLVT.
check-vt-bad: $(VT_BAD_SOURCE)
	mkdir -p $(OWN_BUILD)
	rm -f $(OWN_BUILD)/vt_slvt.odb
	CHECK_VT_DB=$(VT_BAD_SOURCE) CHECK_VT_BAD_DB=$(OWN_BUILD)/vt_slvt.odb \
	  $(OWN_OPENROAD) tests/cases/vt_slvt_swap.tcl > $(OWN_BUILD)/vt_slvt_swap.log 2>&1 \
	  || { tail $(OWN_BUILD)/vt_slvt_swap.log; exit 1; }
	grep "^swapped" $(OWN_BUILD)/vt_slvt_swap.log
	if CHECK_VT_DB=$(OWN_BUILD)/vt_slvt.odb $(OWN_OPENROAD) scripts/check_vt.tcl > $(OWN_BUILD)/check_vt_bad.log 2>&1; then \
	  cat $(OWN_BUILD)/check_vt_bad.log; echo "check_vt passed 40% SLVT"; exit 1; fi
	cat $(OWN_BUILD)/check_vt_bad.log
	grep -q "^FAIL slvt_share" $(OWN_BUILD)/check_vt_bad.log
	@echo "check-vt-bad: 40% SLVT failed as expected"

# clk_core skew and insertion delay at SS, stream port registers about their mean at both corners
check-clock:
	mkdir -p $(OWN_BUILD)
	CHECK_CLOCK_DB=$(CHECK_CLOCK_DB) CHECK_CLOCK_SPEF="$(CHECK_CLOCK_SPEF)" \
	  $(OWN_OPENROAD) scripts/check_clock.tcl > $(OWN_BUILD)/check_clock.log 2>&1; \
	  status=$$?; grep -v -e "^\[" -e "^  " $(OWN_BUILD)/check_clock.log; exit $$status

# The check must fail on the placed database, whose clocks have no tree yet, rather than report the skew
# of the bare clock nets, and on its own database with clocks left ideal by an SDC of the clocks alone.
check-clock-bad: $(CLOCK_BAD_DB)
	mkdir -p $(OWN_BUILD)
	if CHECK_CLOCK_DB=$(CLOCK_BAD_DB) CHECK_CLOCK_SPEF= \
	  $(OWN_OPENROAD) scripts/check_clock.tcl > $(OWN_BUILD)/check_clock_placed.log 2>&1; then \
	  cat $(OWN_BUILD)/check_clock_placed.log; echo "check_clock passed a database without a clock tree"; exit 1; fi
	grep -v -e "^\[" -e "^  " $(OWN_BUILD)/check_clock_placed.log
	grep -q "^FAIL clock_tree_clk_core .* 0 buffers" $(OWN_BUILD)/check_clock_placed.log
	grep -q "^FAIL clock_skew  *not measured .*no clock tree" $(OWN_BUILD)/check_clock_placed.log
	! grep -q "^PASS \(clock_skew\|clock_insertion\|port_registers\)" $(OWN_BUILD)/check_clock_placed.log
	sed -n -e '/^create_clock/p' constraints/cgra_tile.func.sdc > $(OWN_BUILD)/clocks_ideal.sdc
	test "$$(grep -c '^create_clock' $(OWN_BUILD)/clocks_ideal.sdc)" = 2
	if CHECK_CLOCK_DB=$(CHECK_CLOCK_DB) CHECK_CLOCK_SPEF="$(CHECK_CLOCK_SPEF)" CHECK_CLOCK_SDC=$(OWN_BUILD)/clocks_ideal.sdc \
	  $(OWN_OPENROAD) scripts/check_clock.tcl > $(OWN_BUILD)/check_clock_ideal.log 2>&1; then \
	  cat $(OWN_BUILD)/check_clock_ideal.log; echo "check_clock passed ideal clocks"; exit 1; fi
	grep -v -e "^\[" -e "^  " $(OWN_BUILD)/check_clock_ideal.log
	grep -q "^FAIL propagated_clk_core" $(OWN_BUILD)/check_clock_ideal.log
	grep -q "^FAIL clock_skew  *not measured .*ideal" $(OWN_BUILD)/check_clock_ideal.log
	@echo "check-clock-bad: the placed database and ideal clocks failed as expected"

# No clock net of a routed DEF goes round a macro more than 20 um beyond the spanning tree of its pins
check-clock-routes:
	mkdir -p $(OWN_BUILD)
	python3 scripts/check_clock_routes.py --lef $(CHECK_ROUTES_LEF) $(CHECK_ROUTES_DEF) > $(OWN_BUILD)/check_clock_routes.log 2>&1; \
	  status=$$?; cat $(OWN_BUILD)/check_clock_routes.log; exit $$status

# The check must fail on tests/cases/clock_round_macro.def, whose net clk_round goes round the macro from its
# driver to its two loads while clk_over crosses it, and pass once clk_round is laid straight over the macro.
check-clock-routes-bad:
	mkdir -p $(OWN_BUILD)/clock_routes_bad
	if python3 scripts/check_clock_routes.py --lef $(CHECK_ROUTES_LEF) tests/cases/clock_round_macro.def \
	  > $(OWN_BUILD)/clock_routes_bad/round.log 2>&1; then \
	  cat $(OWN_BUILD)/clock_routes_bad/round.log; echo "check_clock_routes passed a clock net round a macro"; exit 1; fi
	cat $(OWN_BUILD)/clock_routes_bad/round.log
	grep -q "^FAIL clock_routes 1 clock nets go round a macro, worst 38.0 um .*(clk_round)" $(OWN_BUILD)/clock_routes_bad/round.log
	! grep -q "clk_over" $(OWN_BUILD)/clock_routes_bad/round.log
	sed -e 's/( \* 50000 )/( * 30000 )/' -e 's/NEW M4 ( 15000 50000 ) ( 32000 \* )/NEW M6 ( 15000 30000 ) ( 32000 * )/' \
	  -e 's/NEW M5 ( 32000 50000 ) ( \* 28000 )/NEW M5 ( 32000 31000 ) ( * 28000 )/' tests/cases/clock_round_macro.def \
	  > $(OWN_BUILD)/clock_routes_bad/straight.def
	test "$$(diff tests/cases/clock_round_macro.def $(OWN_BUILD)/clock_routes_bad/straight.def | grep -c '^>')" = 3
	python3 scripts/check_clock_routes.py --lef $(CHECK_ROUTES_LEF) $(OWN_BUILD)/clock_routes_bad/straight.def
	python3 scripts/check_clock_routes.py --lef $(CHECK_ROUTES_LEF) $(OWN_BUILD)/clock_routes_bad/straight.def | grep -q "^PASS clock_routes"
	@echo "check-clock-routes-bad: the net round the macro failed and the straight one passed, as expected"
