# Stepping B0: the patched RTL, its synthesis, the metal-only ECO on A0's final database and its checks

B0_BUILD  ?= $(or $(BUILD),build)/b0
# A0's final database and GDS, from the main flow
B0_A0     ?= $(or $(FLOW_BUILD),build/flow)
B0_SRC    := $(B0_BUILD)/src
B0_LOGS   := $(B0_BUILD)/logs
B0_CHECKS := $(B0_BUILD)/checks
B0_OPENROAD = openroad -exit -no_init -no_splash -threads 4
B0_RTL    := $(addprefix $(B0_SRC)/,$(shell sed -e 's/\#.*//' rtl/files.f))

B0_DRT_END_ITERATION ?=
B0_DETAIL_ROUTE      ?= 1

.PHONY: b0-src b0-synth b0-design b0-patch b0-eco check-b0 check-b0-bad b0-signoff b0-clean

# patched copy
# The patch also reaches the bench, its cases and the model, so every folder that it names is copied.
B0_COPY := $(sort rtl $(shell sed -n -e 's|^+++ b/\([^/]*\)/.*|\1|p' eco/b0.patch))

b0-src: $(B0_SRC)/.done

$(B0_SRC)/.done: eco/b0.patch $(wildcard $(addsuffix /*,$(B0_COPY)))
	rm -rf $(B0_SRC) && mkdir -p $(B0_SRC)
	cp -r $(B0_COPY) $(B0_SRC)/
	cd $(B0_SRC) && patch -p1 --forward --batch < $(CURDIR)/eco/b0.patch
	touch $@

# synthesis of the B0 RTL, as mk/flow.mk synthesizes A0
b0-synth: $(B0_BUILD)/1_synth.v

$(B0_BUILD)/1_synth.v: $(B0_SRC)/.done flow/scripts/synth.tcl flow/scripts/clock_gate_map.v flow/lib/platform.tcl flow/cgra_tile/setup.tcl
	mkdir -p $(B0_LOGS) $(B0_BUILD)/reports
	FLOW_BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL)" yosys -c flow/scripts/synth.tcl > $(B0_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/1_synth.log; exit 1; }
	tail -4 $(B0_BUILD)/reports/synth_stat.txt

# The sign-off's design description with the sources of this build folder
b0-design: $(B0_BUILD)/design_b0.json

$(B0_BUILD)/design_b0.json: design_b0.json
	mkdir -p $(@D)
	sed -e 's|"build/b0/src/|"$(abspath $(B0_SRC))/|' $< > $@

# The patch: A0's netlist and spares, the B0 cones cut where A0 has the signal, mapped onto the spare
# types, each gate on the nearest free spare of its type
b0-patch: $(B0_BUILD)/b0_edits.tcl

$(B0_BUILD)/b0_struct.v: $(B0_SRC)/.done flow/cgra_tile/b0_struct.tcl flow/cgra_tile/setup.tcl
	mkdir -p $(B0_LOGS)
	B0_BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL)" yosys -c flow/cgra_tile/b0_struct.tcl > $(B0_LOGS)/b0_struct.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/b0_struct.log; exit 1; }

# A0's database is named in no prerequisite, so that these rules never start A0's own flow.
$(B0_BUILD)/a0_cells.txt: flow/cgra_tile/b0_dump.tcl
	test -f $(B0_A0)/6_final.odb
	mkdir -p $(B0_LOGS)
	B0_BUILD=$(B0_BUILD) B0_A0_DB=$(B0_A0)/6_final.odb $(B0_OPENROAD) flow/cgra_tile/b0_dump.tcl > $(B0_LOGS)/b0_dump.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/b0_dump.log; exit 1; }
	tail -1 $(B0_LOGS)/b0_dump.log

$(B0_BUILD)/b0_edits.tcl: $(B0_BUILD)/a0_cells.txt $(B0_BUILD)/b0_struct.v flow/cgra_tile/b0_cones.py flow/cgra_tile/b0_map.tcl
	$(PYTHON_EXE) flow/cgra_tile/b0_cones.py cones $(B0_BUILD)/a0.v $(B0_BUILD)/b0_struct.v $(B0_BUILD)/a0_cells.txt $(B0_BUILD) \
	  > $(B0_LOGS)/b0_cones.log 2>&1 || { tail -20 $(B0_LOGS)/b0_cones.log; exit 1; }
	B0_BUILD=$(B0_BUILD) yosys -c flow/cgra_tile/b0_map.tcl > $(B0_LOGS)/b0_map.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/b0_map.log; exit 1; }
	$(PYTHON_EXE) flow/cgra_tile/b0_cones.py assign $(B0_BUILD) >> $(B0_LOGS)/b0_cones.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/b0_cones.log; exit 1; }
	grep -h "^b0_\(cones\|map\):" $(B0_LOGS)/b0_cones.log $(B0_LOGS)/b0_map.log | grep -v " at "

# The ECO on A0's final database, written as B0's final database, DEF, netlist and SPEF, then the GDS.
# B0_DRT_END_ITERATION=N stops the router early on a development database that still holds violations, and
# B0_DETAIL_ROUTE=0 skips it, for the checks that need no wires.
b0-eco: $(B0_BUILD)/6_final.gds

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/b0_edits.tcl flow/cgra_tile/b0_eco.tcl
	B0_BUILD=$(B0_BUILD) B0_A0_DB=$(B0_A0)/6_final.odb FLOW_THREADS=4 B0_DETAIL_ROUTE=$(B0_DETAIL_ROUTE) \
	  $(if $(B0_DRT_END_ITERATION),DRT_END_ITERATION=$(B0_DRT_END_ITERATION)) \
	  $(B0_OPENROAD) flow/cgra_tile/b0_eco.tcl > $(B0_LOGS)/b0_eco.log 2>&1 || { tail -20 $(B0_LOGS)/b0_eco.log; exit 1; }
	cat $(B0_BUILD)/reports/b0_eco.rpt $(B0_BUILD)/reports/6_final_slack.rpt

$(B0_BUILD)/6_final.gds: $(B0_BUILD)/6_final.odb flow/cgra_tile/stream.py
	$(PYTHON_EXE) flow/cgra_tile/stream.py $(B0_BUILD)/6_final.def $@ > $(B0_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(B0_LOGS)/6_final_gds.log

# own checks: spares used, cells unchanged, spares left, and the XOR of every layer below M1
check-b0:
	mkdir -p $(B0_CHECKS)
	CHECK_A0_DB=$(B0_A0)/6_final.odb CHECK_B0_DB=$(B0_BUILD)/6_final.odb \
	  $(B0_OPENROAD) scripts/check_b0_gates.tcl > $(B0_CHECKS)/gates.log 2>&1; \
	  status=$$?; grep -v "^\[" $(B0_CHECKS)/gates.log; test $$status = 0
	$(PYTHON_EXE) scripts/xor_base.py $(B0_A0)/6_final.gds $(B0_BUILD)/6_final.gds > $(B0_CHECKS)/xor.log 2>&1; \
	  status=$$?; cat $(B0_CHECKS)/xor.log; test $$status = 0

# Both checks must fail on a B0 database with one cell moved by a site and one with a cell of another
# size, and the XOR on a B0 GDS with one cell moved by a site.
check-b0-bad:
	mkdir -p $(B0_CHECKS)
	for fault in moved swapped; do \
	  CHECK_DB=$(B0_BUILD)/6_final.odb CHECK_BAD_DB=$(B0_CHECKS)/$$fault.odb CHECK_FAULT=$$fault \
	    $(B0_OPENROAD) tests/cases/b0_bad_cell.tcl > $(B0_CHECKS)/$${fault}_db.log 2>&1 \
	    || { tail -5 $(B0_CHECKS)/$${fault}_db.log; exit 1; }; \
	  grep "^b0_bad_cell:" $(B0_CHECKS)/$${fault}_db.log; \
	  if CHECK_A0_DB=$(B0_A0)/6_final.odb CHECK_B0_DB=$(B0_CHECKS)/$$fault.odb \
	    $(B0_OPENROAD) scripts/check_b0_gates.tcl > $(B0_CHECKS)/gates_$$fault.log 2>&1; then \
	    echo "check_b0_gates passed a $$fault cell"; exit 1; fi; \
	  grep "^FAIL cells_$$fault" $(B0_CHECKS)/gates_$$fault.log || exit 1; \
	done
	$(PYTHON_EXE) tests/cases/b0_bad_cell_gds.py $(B0_BUILD)/6_final.gds $(B0_CHECKS)/moved.gds
	if $(PYTHON_EXE) scripts/xor_base.py $(B0_A0)/6_final.gds $(B0_CHECKS)/moved.gds > $(B0_CHECKS)/xor_moved.log 2>&1; then \
	  echo "xor_base passed a moved cell"; exit 1; fi
	grep "^FAIL xor" $(B0_CHECKS)/xor_moved.log
	grep -q "^XOR FAIL" $(B0_CHECKS)/xor_moved.log
	@echo "check-b0-bad: the moved and swapped cells failed as expected"

# full sign-off of B0 on this build
b0-signoff: $(B0_BUILD)/design_b0.json
	signoff run signoff/cgra_tile_b0.toml -D b0=$(B0_BUILD) -D a0=$(B0_A0) -D design=$(B0_BUILD)/design_b0.json \
	  -j 4 --out $(B0_BUILD)/signoff

b0-clean:
	rm -rf $(B0_BUILD)
