# Stepping B0: the patched RTL, its synthesis, the metal-only ECO on A0's final database, its checks and views

B0_BUILD  ?= $(or $(BUILD),build)/b0
# A0's final database and GDS, from the main flow
B0_A0     ?= $(or $(FLOW_BUILD),build/flow)
B0_SRC    := $(B0_BUILD)/src
B0_LOGS   := $(B0_BUILD)/logs
B0_CHECKS := $(B0_BUILD)/checks
B0_VIEWS  := $(B0_BUILD)/views
# B0's sessions take the flow's thread count: the ECO's incremental route works every window of the strip,
# about 20 minutes a pass on 12 threads (route_07's ECO), three times that on 4.
B0_OPENROAD = openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
B0_RTL    := $(addprefix $(B0_SRC)/,$(shell sed -e 's/\#.*//' rtl/files.f))

B0_DRT_END_ITERATION ?=
B0_DETAIL_ROUTE      ?= 1

.PHONY: b0 b0-src b0-synth b0-design b0-patch b0-eco check-b0 check-b0-bad b0-own b0-clock b0-views b0-signoff b0-signoff-bench b0-clean

# Stepping B0 after A0 is final: the ECO, its checks and views, and the full sign-off in both modes.
# A0's final database and GDS are read from B0_A0 and never built here.
b0:
	@test -f $(B0_A0)/6_final.odb && test -f $(B0_A0)/6_final.gds \
	  || { echo "make b0: A0's final database and GDS are missing in $(B0_A0)"; exit 1; }
	$(MAKE) --no-print-directory b0-synth b0-eco
	$(MAKE) --no-print-directory check-b0
	$(MAKE) --no-print-directory check-b0-bad
	$(MAKE) --no-print-directory b0-own
	$(MAKE) --no-print-directory b0-views
	status=0; \
	$(MAKE) --no-print-directory b0-signoff || status=1; \
	$(MAKE) --no-print-directory b0-clock || status=1; \
	exit $$status

# patched copy
# The patch reaches the bench and the case generator too, so every folder that it names is copied. It must
# apply without fuzz. The patched generator then writes every case with the B0 model into the copy, which is
# the only place that B0's cases exist, and the A0 runs whose cases change are listed.
B0_COPY := $(sort rtl $(shell sed -n -e 's|^+++ b/\([^/]*\)/.*|\1|p' eco/b0.patch))

b0-src: $(B0_SRC)/.done

$(B0_SRC)/.done: eco/b0.patch $(wildcard $(addsuffix /*,$(B0_COPY)))
	rm -rf $(B0_SRC) && mkdir -p $(B0_SRC)
	cp -r $(B0_COPY) $(B0_SRC)/
	cd $(B0_SRC) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/b0.patch > patch.log 2>&1 \
	  || { cat $(B0_SRC)/patch.log; echo "eco/b0.patch does not apply cleanly"; exit 1; }
	cd $(B0_SRC) && $(or $(PYTHON),python3) model/gen_cases.py > cases.log 2>&1 || { cat $(B0_SRC)/cases.log; exit 1; }
	@changed=; for run in $(SIM_RUNS); do \
	  for file in program data status expect; do \
	    cmp -s tests/cases/$$run/$$file.hex $(B0_SRC)/tests/cases/$$run/$$file.hex || { changed="$$changed $$run"; break; }; \
	  done; \
	done; echo "A0 runs whose cases B0 changes:$${changed:- none}"
	touch $@

# Content stamp of the patched RTL, rewritten only when it changes, so that a change of the bench or the
# generator alone does not start the ECO again.
$(B0_BUILD)/rtl.sum: $(B0_SRC)/.done
	cat $(B0_RTL) | sha256sum > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A0's final database, by size and time, in a stamp written when the file is read. It is named in no
# prerequisite itself, so that these rules never start A0's own flow.
B0_A0_STAMP := $(B0_BUILD)/a0.stamp
$(shell mkdir -p $(B0_BUILD); \
  new="$$(stat -L -c '%s %Y' $(B0_A0)/6_final.odb 2>/dev/null || echo missing) $(abspath $(B0_A0))"; \
  [ "$$new" = "$$(cat $(B0_A0_STAMP) 2>/dev/null)" ] || echo "$$new" > $(B0_A0_STAMP))

# synthesis of the B0 RTL, as mk/flow.mk synthesizes A0
b0-synth: $(B0_BUILD)/1_synth.v

$(B0_BUILD)/1_synth.v: $(B0_BUILD)/rtl.sum flow/scripts/synth.tcl flow/scripts/clock_gate_map.v flow/lib/platform.tcl flow/cgra_tile/setup.tcl
	mkdir -p $(B0_LOGS) $(B0_BUILD)/reports
	FLOW_BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL)" yosys -c flow/scripts/synth.tcl > $(B0_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/1_synth.log; exit 1; }
	tail -4 $(B0_BUILD)/reports/synth_stat.txt

# The sign-off's design description with the sources and cases of this build folder
b0-design: $(B0_BUILD)/design_b0.json

$(B0_BUILD)/design_b0.json: design_b0.json $(B0_SRC)/.done
	mkdir -p $(@D)
	sed -e 's|build/b0/src/|$(abspath $(B0_SRC))/|g' $< > $@

# The patch: A0's netlist and spares, the B0 cones cut where A0 has the signal, mapped onto the spare
# types, each gate on the nearest free spare of its type that leaves the type within reach of all logic
b0-patch: $(B0_BUILD)/b0_edits.tcl

$(B0_BUILD)/b0_struct.v: $(B0_BUILD)/rtl.sum flow/cgra_tile/b0_struct.tcl flow/cgra_tile/setup.tcl
	mkdir -p $(B0_LOGS)
	B0_BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL)" yosys -c flow/cgra_tile/b0_struct.tcl > $(B0_LOGS)/b0_struct.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/b0_struct.log; exit 1; }

$(B0_BUILD)/a0_cells.txt: $(B0_A0_STAMP) flow/cgra_tile/b0_dump.tcl
	@test -f $(B0_A0)/6_final.odb || { echo "A0's final database $(B0_A0)/6_final.odb is missing"; exit 1; }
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
# When the router stops on a pin without an access point (DRT-1231), the ECO starts again with the nets that
# it named taken up as well, at most twice.
b0-eco: $(B0_BUILD)/6_final.gds

$(B0_BUILD)/6_final.odb: $(B0_BUILD)/b0_edits.tcl flow/cgra_tile/b0_eco.tcl
	rm -f $(B0_BUILD)/b0_access.txt $(B0_LOGS)/b0_eco*.log
	for attempt in 1 2 3; do \
	  log=$(B0_LOGS)/b0_eco_$$attempt.log; \
	  if B0_BUILD=$(B0_BUILD) B0_A0_DB=$(B0_A0)/6_final.odb B0_ACCESS=$(B0_BUILD)/b0_access.txt \
	    B0_DETAIL_ROUTE=$(B0_DETAIL_ROUTE) $(if $(B0_DRT_END_ITERATION),DRT_END_ITERATION=$(B0_DRT_END_ITERATION)) \
	    $(B0_OPENROAD) flow/cgra_tile/b0_eco.tcl > $$log 2>&1; then \
	    cp $$log $(B0_LOGS)/b0_eco.log; break; \
	  fi; \
	  tail -20 $$log; \
	  if [ $$attempt = 3 ] || ! grep -q '^\[ERROR DRT-1231\]' $$log; then exit 1; fi; \
	  grep '^\[ERROR DRT-1231\]' $$log >> $(B0_BUILD)/b0_access.txt; \
	  echo "b0-eco: pins without an access point, attempt $$((attempt + 1)) takes up their nets too"; \
	done
	cat $(B0_BUILD)/reports/b0_eco.rpt $(B0_BUILD)/reports/6_final_slack.rpt

$(B0_BUILD)/6_final.gds: $(B0_BUILD)/6_final.odb flow/cgra_tile/stream.py
	$(PYTHON_EXE) flow/cgra_tile/stream.py $(B0_BUILD)/6_final.def $@ > $(B0_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(B0_LOGS)/6_final_gds.log; exit 1; }
	tail -1 $(B0_LOGS)/6_final_gds.log

# own checks: spares used, cells unchanged, spares left, and the XOR of every layer below M1
check-b0: $(B0_BUILD)/6_final.gds
	mkdir -p $(B0_CHECKS)
	CHECK_A0_DB=$(B0_A0)/6_final.odb CHECK_B0_DB=$(B0_BUILD)/6_final.odb \
	  $(B0_OPENROAD) scripts/check_b0_gates.tcl > $(B0_CHECKS)/gates.log 2>&1; \
	  status=$$?; grep -v "^\[" $(B0_CHECKS)/gates.log; test $$status = 0
	$(PYTHON_EXE) scripts/xor_base.py $(B0_A0)/6_final.gds $(B0_BUILD)/6_final.gds > $(B0_CHECKS)/xor.log 2>&1; \
	  status=$$?; cat $(B0_CHECKS)/xor.log; test $$status = 0

# Both checks must fail on a B0 database with one cell moved by a site and one with a cell of another
# size, and the XOR on a B0 GDS with one cell moved by a site.
check-b0-bad: $(B0_BUILD)/6_final.gds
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

# A0's own checks on B0: the reset cones of B0's RTL, the four-state reset run on B0's synthesized netlist and
# on the netlist of its final database, and the scan shift through A0's nine chains on that netlist. The ECO
# reconnects spares only, so the chains are A0's (scan_chains.txt of A0's build). Outputs go to B0's own folders.
b0-own: $(B0_BUILD)/1_synth.v $(B0_BUILD)/6_final.gds
	$(MAKE) --no-print-directory -k reset-cones reset-x reset-x-placed scan-sim \
	  RESET_CONES_RTL="$(B0_RTL)" RESET_X_NETLIST=$(B0_BUILD)/1_synth.v RESET_X_PLACED=$(B0_BUILD)/6_final.odb \
	  SCAN_DB=$(B0_BUILD)/6_final.odb SCAN_CHAINS=$(B0_A0)/scan_chains.txt \
	  OWN_BUILD=$(B0_BUILD)/own CHECKS_BUILD=$(B0_CHECKS)

# Our own clock checks on B0's final database, SPEF and DEF. B0 keeps A0's tree, but the ECO's new wires couple
# onto clock nets whose spacing rule the route no longer holds, so the tree's delays are measured again. The
# check runs after the sign-off, so that a miss fails make b0 without stopping the sign-off.
b0-clock:
	CHECK_CLOCK_GIVEN_INSERTION=429.1 $(MAKE) --no-print-directory -k check-clock check-clock-routes CHECK_CLOCK_DB=$(B0_BUILD)/6_final.odb \
	  CHECK_CLOCK_SPEF=$(B0_BUILD)/6_final.spef CHECK_ROUTES_DEF=$(B0_BUILD)/6_final.def OWN_BUILD=$(B0_BUILD)/own

# Hand-off views of B0, the same files as A0's (mk/flow_back.mk), written by flow/cgra_tile/views.tcl from
# B0's final database and SPEF. Each corner's Liberty comes from a session of its own.
b0-views: $(B0_VIEWS)/.done

$(B0_VIEWS)/.done: $(B0_BUILD)/6_final.gds flow/cgra_tile/views.tcl constraints/cgra_tile.func.sdc constraints/cgra_tile.shift.sdc
	rm -rf $(B0_VIEWS) && mkdir -p $(B0_VIEWS)
	for corner in slow typical fast; do \
	  FLOW_BUILD=$(B0_BUILD) VIEW_CORNER=$$corner $(B0_OPENROAD) flow/cgra_tile/views.tcl > $(B0_LOGS)/6_views_$$corner.log 2>&1 \
	    || { tail -20 $(B0_LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  FLOW_BUILD=$(B0_BUILD) VIEW_CORNER=slow VIEW_MODE=$$mode $(B0_OPENROAD) flow/cgra_tile/views.tcl \
	    > $(B0_LOGS)/6_views_$$mode.log 2>&1 || { tail -20 $(B0_LOGS)/6_views_$$mode.log; exit 1; }; \
	done
	cp $(B0_BUILD)/6_final.gds $(B0_VIEWS)/cgra_tile.gds
	cp $(B0_BUILD)/6_final.v $(B0_VIEWS)/cgra_tile.v
	cp $(B0_BUILD)/6_final.spef $(B0_VIEWS)/cgra_tile.spef
	{ echo "cgra_tile stepping B0 hand-off views, generated by make b0-views (mk/b0.mk)"; \
	  echo "from $$(readlink -f $(B0_BUILD)/6_final.odb), the ECO of $$(readlink -f $(B0_A0)/6_final.odb)"; \
	  echo "flow $$(git describe --always --dirty), $$(date -u +%F)"; \
	  echo; \
	  cd $(B0_VIEWS) && for file in $(VIEW_FILES); do \
	    case $$file in \
	      *.gds) content="layout, cells and SRAM macros merged";; \
	      *.v) content="final netlist with scan chains, the B0 patch on spares and the spares left";; \
	      *.lef) content="abstract: pins, and obstructions on every layer";; \
	      *.spef) content="parasitics of the final layout, for every corner (ASAP7 has one set of extraction rules)";; \
	      *_ss.lib) content="timing model at SS, 0.63 V, 100 C";; \
	      *_tt.lib) content="timing model at TT, 0.70 V, 25 C";; \
	      *_ff.lib) content="timing model at FF, 0.77 V, 0 C";; \
	      *.func.sdc) content="functional mode constraints";; \
	      *.shift.sdc) content="scan shift mode constraints";; \
	    esac; \
	    printf '%-20s %11d  %s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) "$$content"; \
	  done; } > $(B0_VIEWS)/MANIFEST.txt
	cat $(B0_VIEWS)/MANIFEST.txt
	FLOW_BUILD=$(B0_BUILD) VIEW_MODE=check $(B0_OPENROAD) flow/cgra_tile/views.tcl > $(B0_LOGS)/6_views_check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|views check)' $(B0_LOGS)/6_views_check.log; \
	  [ $$status -eq 0 ] && grep -q '^views check: 0 failed' $(B0_LOGS)/6_views_check.log
	touch $@

# full sign-off of B0 on this build, both modes
B0_SIGNOFF_VARS = -D b0=$(B0_BUILD) -D a0=$(B0_A0) -D design=$(B0_BUILD)/design_b0.json

b0-signoff: $(B0_BUILD)/design_b0.json $(B0_BUILD)/1_synth.v $(B0_BUILD)/6_final.gds
	signoff run signoff/cgra_tile_b0.toml $(B0_SIGNOFF_VARS) -j 4 --out $(B0_BUILD)/signoff

# the B0 design description and bench alone
b0-signoff-bench: $(B0_BUILD)/design_b0.json
	signoff run signoff/cgra_tile_b0.toml $(B0_SIGNOFF_VARS) --only design,bench --out $(B0_BUILD)/signoff_bench

b0-clean:
	rm -rf $(B0_BUILD)
