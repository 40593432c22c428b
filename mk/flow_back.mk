# Physical flow of cgra_tile after placement: clock trees, routing, GDS, ECO and hand-off views
# The stamps, threads and OpenROAD command come from mk/flow.mk.

FLOW_BACK_LIB := flow/cgra_tile/setup_back.tcl flow/cgra_tile/back_stage.tcl flow/cgra_tile/clock_report.tcl flow/cgra_tile/clock_balance.tcl
FLOW_VIEWS    := $(FLOW_BUILD)/views
# Both clocks get a trunk with taps and trees under them (cts_05, cts_07), in place of the stock tree.
FLOW_CLOCK    := flow/cgra_tile/clock_trunk.tcl flow/cgra_tile/setup_trunk.tcl flow/cgra_tile/clock_split.tcl \
  flow/cgra_tile/scan_order.tcl flow/cgra_tile/clock_size.tcl

# The finish stage takes the routed database, the ECO's with FINISH_INPUT=5_eco, or the leakage
# recovery's with FINISH_INPUT=5_leakage; its stamp follows the stage that it takes.
FINISH_INPUT ?= 5_route
FINISH_STAGE := $(or $(if $(filter 5_eco,$(FINISH_INPUT)),eco),$(if $(filter 5_leakage,$(FINISH_INPUT)),leakage),route)

$(call flow_stamp,cts,$(FLOW_STAMPS)/place flow/cgra_tile/add_slvt.tcl $(FLOW_CLOCK) $(FLOW_BACK_LIB) $(FLOW_LIB) $(FLOW_SDC),$(FLOW_THREADS))
$(call flow_stamp,route_global,$(FLOW_STAMPS)/cts flow/cgra_tile/route.tcl)
$(call flow_stamp,route,$(FLOW_STAMPS)/route_global)
$(call flow_stamp,eco,$(FLOW_STAMPS)/route flow/cgra_tile/eco.tcl flow/cgra_tile/clock_rebalance.tcl)
$(call flow_stamp,clock_trim,$(FLOW_STAMPS)/eco flow/cgra_tile/clock_trim.tcl flow/cgra_tile/clock_rebalance.tcl)
$(call flow_stamp,leakage,$(FLOW_STAMPS)/clock_trim flow/cgra_tile/leakage.tcl constraints/cgra_tile.shift.sdc)
$(call flow_stamp,finish,$(FLOW_STAMPS)/$(FINISH_STAGE) flow/cgra_tile/finish.tcl flow/cgra_tile/stream.py flow/cgra_tile/picture.py,$(FINISH_INPUT))
$(call flow_stamp,views,$(FLOW_STAMPS)/finish flow/cgra_tile/views.tcl constraints/cgra_tile.shift.sdc)

.PHONY: cts route-global route eco leakage finish views

cts: $(FLOW_BUILD)/4_cts.odb
route-global: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
leakage: $(FLOW_BUILD)/5_leakage.odb
finish: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/6_final.png
views: $(FLOW_VIEWS)/.done

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_BUILD)/3_place.odb
	SLVT_INPUT=$(FLOW_BUILD)/3_place.odb SLVT_OUTPUT=$(FLOW_BUILD)/4_0_slvt.odb \
	  $(OPENROAD) flow/cgra_tile/add_slvt.tcl > $(FLOW_LOGS)/4_0_slvt.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_0_slvt.log; exit 1; }
	CTS_INPUT=$(FLOW_BUILD)/4_0_slvt.odb $(OPENROAD) flow/cgra_tile/clock_trunk.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_cts.log; exit 1; }
	cat $(FLOW_BUILD)/reports/4_cts_slack.rpt $(FLOW_BUILD)/reports/4_cts_run.rpt

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_STAMPS)/route_global | $(FLOW_BUILD)/4_cts.odb
	ROUTE_STEP=global $(OPENROAD) flow/cgra_tile/route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1; }
	cat $(FLOW_BUILD)/reports/5_1_grt_slack.rpt $(FLOW_BUILD)/reports/5_1_grt_run.rpt

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/route | $(FLOW_BUILD)/5_1_grt.odb
	ROUTE_STEP=detail $(OPENROAD) flow/cgra_tile/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_route.log; exit 1; }
	cat $(FLOW_BUILD)/reports/5_route_slack.rpt $(FLOW_BUILD)/reports/5_route_run.rpt

# The ECO's repair is saved, so that its route can start again from it: an incremental route can
# stop with DRT-1231 on a pin without an access point, and the nets named there are then rerouted too.
$(FLOW_BUILD)/5_2_eco_repair.odb: $(FLOW_STAMPS)/eco | $(FLOW_BUILD)/5_route.odb
	ECO_STEP=repair $(OPENROAD) flow/cgra_tile/eco.tcl > $(FLOW_LOGS)/5_2_eco_repair.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_2_eco_repair.log; exit 1; }
	grep '^eco:' $(FLOW_LOGS)/5_2_eco_repair.log; cat $(FLOW_BUILD)/reports/5_eco_repair_run.rpt

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_2_eco_repair.odb
	rm -f $(FLOW_BUILD)/eco_access.txt
	for attempt in 1 2 3; do \
	  log=$(FLOW_LOGS)/5_eco_$$attempt.log; \
	  if ECO_STEP=detail ECO_ACCESS=$(FLOW_BUILD)/eco_access.txt $(OPENROAD) flow/cgra_tile/eco.tcl > $$log 2>&1; then \
	    cp $$log $(FLOW_LOGS)/5_eco.log; break; \
	  fi; \
	  tail -20 $$log; \
	  if [ $$attempt = 3 ] || ! grep -q '^\[ERROR DRT-1231\]' $$log; then exit 1; fi; \
	  grep '^\[ERROR DRT-1231\]' $$log >> $(FLOW_BUILD)/eco_access.txt; \
	  echo "eco: pins without an access point, attempt $$((attempt + 1)) takes up their nets too"; \
	done
	cat $(FLOW_BUILD)/reports/5_eco_slack.rpt $(FLOW_BUILD)/reports/5_eco_run.rpt

# The clock balance once more on the ECO's extracted wires (clock_trim.tcl)
$(FLOW_BUILD)/5_4_clock.odb: $(FLOW_STAMPS)/clock_trim | $(FLOW_BUILD)/5_eco.odb
	$(OPENROAD) flow/cgra_tile/clock_trim.tcl > $(FLOW_LOGS)/5_4_clock.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_4_clock.log; exit 1; }
	grep -e '^clock trim:' -e '^clock rebalance:' $(FLOW_LOGS)/5_4_clock.log; cat $(FLOW_BUILD)/reports/5_4_clock_run.rpt

# Threshold swaps on that database and its extracted wires, judged in the functional mode, then the
# shift mode's timing on the result in a session of its own
$(FLOW_BUILD)/5_leakage.odb: $(FLOW_STAMPS)/leakage | $(FLOW_BUILD)/5_4_clock.odb
	$(OPENROAD) flow/cgra_tile/leakage.tcl > $(FLOW_LOGS)/5_leakage.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_leakage.log; rm -f $@; exit 1; }
	LEAKAGE_STEP=shift FLOW_SDC=constraints/cgra_tile.shift.sdc $(OPENROAD) flow/cgra_tile/leakage.tcl \
	  > $(FLOW_LOGS)/5_leakage_shift.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_leakage_shift.log; rm -f $@; exit 1; }
	grep -h '^leakage:' $(FLOW_LOGS)/5_leakage.log $(FLOW_LOGS)/5_leakage_shift.log
	cat $(FLOW_BUILD)/reports/5_leakage.rpt

# Final database, netlist and DEF, then the GDS by KLayout
$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/finish | $(FLOW_BUILD)/$(FINISH_INPUT).odb
	FINISH_INPUT=$(FLOW_BUILD)/$(FINISH_INPUT).odb $(OPENROAD) flow/cgra_tile/finish.tcl > $(FLOW_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_final.log; exit 1; }
	cat $(FLOW_BUILD)/reports/6_final_slack.rpt

$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/cgra_tile/stream.py $(FLOW_BUILD)/6_final.def $@ > $(FLOW_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }
	tail -3 $(FLOW_LOGS)/6_final_gds.log

# The picture of the routed block, drawn by KLayout from the DEF
$(FLOW_BUILD)/reports/6_final.png: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) flow/cgra_tile/picture.py $(FLOW_BUILD)/6_final.def $@ > $(FLOW_LOGS)/6_final_image.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_final_image.log; exit 1; }

# Hand-off views: GDS, netlist, abstract, SPEF, Liberty per corner and SDC per mode. Each corner's Liberty is
# written in a session of its own, so that no view takes another corner's delays.
VIEW_FILES := cgra_tile.gds cgra_tile.v cgra_tile.lef cgra_tile.spef cgra_tile_ss.lib cgra_tile_tt.lib cgra_tile_ff.lib \
  cgra_tile.func.sdc cgra_tile.shift.sdc

# The views check must fail on a TT model that repeats the SS delays, a pin moved off its edge, a pin on
# another layer, a clock pin away from mid-west, a supply without M9, a renamed pin and SDC helpers left in place.
VIEWS_BAD := $(FLOW_BUILD)/views_bad
.PHONY: views-check-bad
views-check-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(FLOW_VIEWS)/cgra_tile_ss.lib $(FLOW_VIEWS)/cgra_tile_ff.lib $(FLOW_VIEWS)/cgra_tile.shift.sdc $(VIEWS_BAD)
	sed -e 's/cgra_tile_ss/cgra_tile_tt/; s/nom_voltage .*/nom_voltage : 0.7;/; s/nom_temperature .*/nom_temperature : 25.0;/' \
	  $(FLOW_VIEWS)/cgra_tile_ss.lib > $(VIEWS_BAD)/cgra_tile_tt.lib
	sed -e '/PIN scan_en$$/,/END scan_en/s/RECT  0 \([0-9.]*\) 0\./RECT  10 \1 10./' \
	  -e '/PIN m_axis_tvalid$$/,/END m_axis_tvalid/s/LAYER M[0-9]/LAYER M3/' \
	  -e '/PIN clk_core$$/,/END clk_core/s/RECT  0 [0-9.]* \([0-9.]*\) [0-9.]*/RECT  0 2.016 \1 2.04/' \
	  -e '/PIN VSS$$/,/END VSS/s/LAYER M9/LAYER M7/' \
	  -e 's/ scan_out\[8\]$$/ scan_out[9]/' $(FLOW_VIEWS)/cgra_tile.lef > $(VIEWS_BAD)/cgra_tile.lef
	{ cat $(FLOW_VIEWS)/cgra_tile.func.sdc; echo 'set outside {-clock clk_noc}'; \
	  echo 'set_input_delay {*}$$outside 0 [get_ports scan_en]'; \
	  echo 'set_load [expr {2 * 2.5}] [get_ports m_axis_tvalid]'; } > $(VIEWS_BAD)/cgra_tile.func.sdc
	if VIEW_MODE=check VIEW_DIR=$(VIEWS_BAD) $(OPENROAD) flow/cgra_tile/views.tcl > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "views check passed bad views"; exit 1; fi
	grep -q '^FAIL clock_to_output falls from SS to TT to FF' $(VIEWS_BAD)/check.log
	grep -q '^FAIL hold falls from SS to TT to FF' $(VIEWS_BAD)/check.log
	grep -q '^FAIL .* pins on their edges, 1 elsewhere {scan_en (no edge, expected west)}' $(VIEWS_BAD)/check.log
	grep -q '^FAIL signal pins on .*M3 1' $(VIEWS_BAD)/check.log
	grep -q '^FAIL cgra_tile.func.sdc command .* is not a plain constraint: set outside' $(VIEWS_BAD)/check.log
	grep -q '^FAIL cgra_tile.func.sdc command .* is not a plain constraint: set_input_delay' $(VIEWS_BAD)/check.log
	grep -q '^FAIL cgra_tile.func.sdc command .* is not a plain constraint: set_load \[expr' $(VIEWS_BAD)/check.log
	grep -q '^FAIL clock pin clk_core at y = 2.016 um' $(VIEWS_BAD)/check.log
	grep -q '^FAIL supply pin VSS has shapes on M9' $(VIEWS_BAD)/check.log
	grep -q '^FAIL .* pins in the abstract .* 1 missing, 1 extra' $(VIEWS_BAD)/check.log
	@echo "views-check-bad: every bad view failed as expected"

$(FLOW_VIEWS)/.done: $(FLOW_STAMPS)/views | $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	rm -rf $(FLOW_VIEWS) && mkdir -p $(FLOW_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/cgra_tile/views.tcl > $(FLOW_LOGS)/6_views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/cgra_tile/views.tcl > $(FLOW_LOGS)/6_views_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_views_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_VIEWS)/cgra_tile.gds
	cp $(FLOW_BUILD)/6_final.v $(FLOW_VIEWS)/cgra_tile.v
	cp $(FLOW_BUILD)/6_final.spef $(FLOW_VIEWS)/cgra_tile.spef
	{ echo "cgra_tile hand-off views, generated by make views (mk/flow_back.mk)"; \
	  echo "from $$(readlink -f $(FLOW_BUILD)/6_final.odb), flow $$(git describe --always --dirty), $$(date -u +%F)"; \
	  echo; \
	  cd $(FLOW_VIEWS) && for file in $(VIEW_FILES); do \
	    case $$file in \
	      *.gds) content="layout, cells and SRAM macros merged";; \
	      *.v) content="final netlist with scan chains and spare cells";; \
	      *.lef) content="abstract: pins, and obstructions on every layer";; \
	      *.spef) content="parasitics of the final layout, for every corner (ASAP7 has one set of extraction rules)";; \
	      *_ss.lib) content="timing model at SS, 0.63 V, 100 C";; \
	      *_tt.lib) content="timing model at TT, 0.70 V, 25 C";; \
	      *_ff.lib) content="timing model at FF, 0.77 V, 0 C";; \
	      *.func.sdc) content="functional mode constraints";; \
	      *.shift.sdc) content="scan shift mode constraints";; \
	    esac; \
	    printf '%-20s %11d  %s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) "$$content"; \
	  done; } > $(FLOW_VIEWS)/MANIFEST.txt
	cat $(FLOW_VIEWS)/MANIFEST.txt
	VIEW_MODE=check $(OPENROAD) flow/cgra_tile/views.tcl > $(FLOW_LOGS)/6_views_check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|views check)' $(FLOW_LOGS)/6_views_check.log; \
	  [ $$status -eq 0 ] && grep -q '^views check: 0 failed' $(FLOW_LOGS)/6_views_check.log
	touch $@
