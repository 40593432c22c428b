# Physical flow of cgra_tile: synthesis, floorplan with power grid, placement

FLOW_THREADS ?= 8
FLOW_BUILD   ?= $(or $(BUILD),build)/flow
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
export FLOW_THREADS FLOW_BUILD

# RTL list: rtl/files.f when it exists, else the package first and the rest by name
ifneq ($(wildcard rtl/files.f),)
FLOW_RTL := $(foreach file,$(shell sed -e 's/\#.*//' rtl/files.f),$(if $(wildcard $(file)),$(file),rtl/$(file)))
else
FLOW_RTL := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Until the constraints exist, a private SDC holds only the two clocks.
FLOW_SDC := $(or $(wildcard constraints/cgra_tile.func.sdc),$(FLOW_BUILD)/clocks.sdc)
export FLOW_SDC

# Optional hooks written with the scan and spare cell scripts
FLOW_HOOKS := $(wildcard flow/cgra_tile/scan_swap.tcl flow/cgra_tile/spares.tcl flow/cgra_tile/scan_stitch.tcl)

FLOW_LIB      := $(wildcard flow/lib/*.tcl) flow/cgra_tile/setup.tcl
FLOW_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1 | tail -1)

# Content stamps
# A stage's stamp holds a hash of its inputs' content, its settings and the
# stamp of the stage before it, and is rewritten only when the hash changes.
# Rules depend on stamps, so touching a file without changing it redoes nothing.
# The settings go through a file, since they may hold quotes that a shell command line would break on.
define flow_stamp
$(shell mkdir -p $(FLOW_STAMPS))$(file >$(FLOW_STAMPS)/$(1).settings,$(3))$(shell \
  new=$$(cat $(2) $(FLOW_STAMPS)/$(1).settings | sha256sum | cut -d' ' -f1); \
  [ "$$new" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ] || echo $$new > $(FLOW_STAMPS)/$(1))
endef

# Synthesis reads only its own section of the block settings.
FLOW_SYNTH_SETTINGS := $(shell sed -n '/^\# synthesis/,/^\# floorplan/p' flow/cgra_tile/setup.tcl)
$(call flow_stamp,synth,$(FLOW_RTL) flow/scripts/synth.tcl flow/scripts/clock_gate_map.v flow/lib/platform.tcl,$(FLOW_RTL) $(FLOW_SYNTH_SETTINGS) $(FLOW_VERSIONS))
$(call flow_stamp,floorplan,$(FLOW_STAMPS)/synth flow/cgra_tile/floorplan.tcl flow/cgra_tile/pins.tcl flow/cgra_tile/pdn.tcl $(FLOW_SDC) $(FLOW_LIB),$(FLOW_THREADS) $(FLOW_SDC))
$(call flow_stamp,place_global,$(FLOW_STAMPS)/floorplan flow/cgra_tile/place.tcl flow/cgra_tile/guides.tcl $(FLOW_HOOKS),$(FLOW_HOOKS))
$(call flow_stamp,place,$(FLOW_STAMPS)/place_global)
$(call flow_stamp,image,$(FLOW_STAMPS)/place flow/scripts/layout_image.tcl)
$(call flow_stamp,checks,$(FLOW_STAMPS)/place_global flow/cgra_tile/checks.tcl)

OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan place place-global flow-ci flow-ci-bad flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place-global: $(FLOW_BUILD)/3_1_gpl.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/3_place.png
flow-ci: $(FLOW_BUILD)/reports/3_1_checks.rpt

$(FLOW_BUILD)/clocks.sdc:
	mkdir -p $(@D)
	printf 'create_clock -name clk_core -period 1000 [get_ports clk_core]\ncreate_clock -name clk_noc -period 909.09 [get_ports clk_noc]\n' > $@

# Yosys runs single-threaded; FLOW_THREADS applies to the OpenROAD stages.
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth
	mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	RTL_FILES="$(FLOW_RTL)" yosys -c flow/scripts/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }
	tail -4 $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan | $(FLOW_BUILD)/1_synth.v $(FLOW_SDC)
	$(OPENROAD) flow/cgra_tile/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_STAMPS)/place_global | $(FLOW_BUILD)/2_floorplan.odb
	PLACE_STEP=global $(OPENROAD) flow/cgra_tile/place.tcl > $(FLOW_LOGS)/3_1_gpl.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_1_gpl.log; exit 1; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place | $(FLOW_BUILD)/3_1_gpl.odb
	PLACE_STEP=detail $(OPENROAD) flow/cgra_tile/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }
	cat $(FLOW_BUILD)/reports/3_place_summary.rpt

# The picture needs the GUI, which runs on a virtual display.
$(FLOW_BUILD)/reports/3_place.png: $(FLOW_STAMPS)/image | $(FLOW_BUILD)/3_place.odb
	xvfb-run -a -s "-screen 0 1600x1000x24" openroad -gui -no_init -no_settings -threads $(FLOW_THREADS) \
	  flow/scripts/layout_image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_place_image.log; exit 1; }

$(FLOW_BUILD)/reports/3_1_checks.rpt: $(FLOW_STAMPS)/checks | $(FLOW_BUILD)/3_1_gpl.odb
	$(OPENROAD) flow/cgra_tile/checks.tcl > $(FLOW_LOGS)/3_1_checks.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_1_checks.log; exit 1; }
	cat $@

# The checks must fail on a turned macro, an open supply pin, a constraint
# that matches nothing and outputs left without a delay.
FLOW_BAD := $(FLOW_BUILD)/checks_bad
flow-ci-bad: $(FLOW_BUILD)/3_1_gpl.odb
	mkdir -p $(FLOW_BAD)/reports
	CHECK_DB=$< CHECK_BAD_DB=$(FLOW_BAD)/3_1_gpl.odb $(OPENROAD) tests/cases/flow_checks_bad.tcl > $(FLOW_BAD)/make_bad.log 2>&1
	sed -e '/set_output_delay.*core_scan_outputs/d' $(FLOW_SDC) > $(FLOW_BAD)/bad.sdc
	echo 'set_max_delay 900 -from [get_cells {u_noc_rx.no_such_register*}] -to [get_clocks clk_core]' >> $(FLOW_BAD)/bad.sdc
	if FLOW_BUILD=$(FLOW_BAD) FLOW_SDC=$(FLOW_BAD)/bad.sdc $(OPENROAD) flow/cgra_tile/checks.tcl > $(FLOW_BAD)/checks.log 2>&1; then \
	  echo "flow checks passed a bad database"; exit 1; fi
	grep -q "^FAIL macro .*orientation R180" $(FLOW_BAD)/reports/3_1_checks.rpt
	grep -q "^FAIL supply pin .*/VDD not on VDD" $(FLOW_BAD)/reports/3_1_checks.rpt
	grep -q "^FAIL constraint matches nothing: get_cells u_noc_rx.no_such_register" $(FLOW_BAD)/reports/3_1_checks.rpt
	grep -q "^FAIL check_setup: .*unconstrained endpoints" $(FLOW_BAD)/reports/3_1_checks.rpt
	@echo "flow-ci-bad: every bad input failed as expected"

flow-clean:
	rm -rf $(FLOW_BUILD)
