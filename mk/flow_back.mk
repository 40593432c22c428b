# Physical flow of cgra_tile after placement: clock trees, routing, GDS, ECO and hand-off views
# The stamps, threads and OpenROAD command come from mk/flow.mk.

FLOW_BACK_LIB := flow/cgra_tile/setup_back.tcl flow/cgra_tile/back_stage.tcl flow/cgra_tile/clock_report.tcl flow/cgra_tile/clock_balance.tcl
FLOW_VIEWS    := $(FLOW_BUILD)/views

# The finish stage takes the routed database, or the ECO's with FINISH_INPUT=5_eco.
FINISH_INPUT ?= 5_route

$(call flow_stamp,cts,$(FLOW_STAMPS)/place flow/cgra_tile/add_slvt.tcl flow/cgra_tile/clock.tcl $(FLOW_BACK_LIB) $(FLOW_LIB) $(FLOW_SDC),$(FLOW_THREADS))
$(call flow_stamp,route_global,$(FLOW_STAMPS)/cts flow/cgra_tile/route.tcl)
$(call flow_stamp,route,$(FLOW_STAMPS)/route_global)
$(call flow_stamp,eco,$(FLOW_STAMPS)/route flow/cgra_tile/eco.tcl)
$(call flow_stamp,finish,$(FLOW_STAMPS)/route flow/cgra_tile/finish.tcl flow/cgra_tile/stream.py flow/cgra_tile/picture.py,$(FINISH_INPUT))
$(call flow_stamp,views,$(FLOW_STAMPS)/finish flow/cgra_tile/views.tcl constraints/cgra_tile.shift.sdc)

.PHONY: cts route-global route eco finish views

cts: $(FLOW_BUILD)/4_cts.odb
route-global: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/6_final.png
views: $(FLOW_VIEWS)/.done

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts | $(FLOW_BUILD)/3_place.odb
	SLVT_INPUT=$(FLOW_BUILD)/3_place.odb SLVT_OUTPUT=$(FLOW_BUILD)/4_0_slvt.odb \
	  $(OPENROAD) flow/cgra_tile/add_slvt.tcl > $(FLOW_LOGS)/4_0_slvt.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_0_slvt.log; exit 1; }
	CTS_INPUT=$(FLOW_BUILD)/4_0_slvt.odb $(OPENROAD) flow/cgra_tile/clock.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 \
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

$(FLOW_BUILD)/5_eco.odb: $(FLOW_STAMPS)/eco | $(FLOW_BUILD)/5_route.odb
	$(OPENROAD) flow/cgra_tile/eco.tcl > $(FLOW_LOGS)/5_eco.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_eco.log; exit 1; }
	cat $(FLOW_BUILD)/reports/5_eco_slack.rpt $(FLOW_BUILD)/reports/5_eco_run.rpt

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

# Hand-off views: GDS, netlist, abstract, Liberty and SPEF per corner, SDC per mode. Each corner's Liberty is
# written in a session of its own, so that no view takes another corner's delays.
$(FLOW_VIEWS)/.done: $(FLOW_STAMPS)/views | $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	rm -rf $(FLOW_VIEWS) && mkdir -p $(FLOW_VIEWS)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/cgra_tile/views.tcl > $(FLOW_LOGS)/6_views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/cgra_tile/views.tcl > $(FLOW_LOGS)/6_views_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_views_$$mode.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_VIEWS)/cgra_tile.gds
	cp $(FLOW_BUILD)/6_final.v $(FLOW_VIEWS)/cgra_tile.v
	ls -l $(FLOW_VIEWS)
	touch $@
