# Stepping B0 in simulation: the patched copy of mk/b0.mk, run on the B0 RTL and netlist

B0_SIM_DIR     ?= $(B0_BUILD)/sim
B0_SIM_SRC     := $(B0_SRC)
B0_SIM_RUNS    ?= $(SIM_RUNS) keep_sticky
B0_SIM_NETLIST ?= $(B0_BUILD)/1_synth.v
B0_SIM_CELLS   := $(B0_SIM_DIR)/cells.v
B0_SIM_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
B0_SIM_GATES   := $(B0_SIM_DIR)/netlist
B0_SIM_RAM     := $(B0_SIM_DIR)/rtl/fakeram7_256x32.v

.PHONY: sim-b0 sim-b0-src sim-b0-netlist

# the patched copy and its cases, from mk/b0.mk
sim-b0-src: b0-src

# every run on the B0 RTL, with the A0 rules of mk/sim.mk applied to the patched copy
sim-b0: $(B0_SIM_SRC)/.done
	$(MAKE) --no-print-directory -C $(B0_SIM_SRC) -f $(CURDIR)/mk/sim.mk sim \
	  SIM_DIR=$(abspath $(B0_SIM_DIR))/rtl SIM_RUNS="$(B0_SIM_RUNS)" PYTHON=$(PYTHON)

# Combinational cells from the kit with their UDP tables and timing blocks removed and renamed to LVT, flops and
# clock gate from tb/asap7_seq_models.v.
$(B0_SIM_CELLS):
	mkdir -p $(@D)
	for group in AO INVBUF OA SIMPLE; do \
	  sed -e '/^primitive\>/,/^endprimitive\>/d' -e '/^\s*specify\>/,/^\s*endspecify\>/d' \
	      -e 's/_ASAP7_75t_R\>/_ASAP7_75t_L/g' $(B0_SIM_KIT)/asap7sc7p5t_$${group}_RVT_TT_201020.v; \
	done > $@.tmp
	@! grep -Eq '^\s*(primitive|specify|altos_[a-z_0-9]+ *\()' $@.tmp || { echo "cell models still use UDPs or timing blocks"; exit 1; }
	@test $$(grep -c '^module' $@.tmp) -gt 150 || { echo "too few cell models in $@.tmp"; exit 1; }
	mv $@.tmp $@

# the SRAM model of mk/sim.mk
$(B0_SIM_RAM):
	$(MAKE) --no-print-directory -f $(CURDIR)/mk/sim.mk $(abspath $@) SIM_DIR=$(abspath $(@D))

# every run on the B0 netlist, from a random start of every flop and memory
sim-b0-netlist: $(B0_SIM_SRC)/.done $(B0_SIM_NETLIST) $(B0_SIM_CELLS) $(B0_SIM_RAM) tb/asap7_seq_models.v
	@mkdir -p $(B0_SIM_GATES)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --top-module cgra_tile_tb -Mdir $(B0_SIM_GATES)/obj -o Vcgra_tile_tb \
	  $(B0_SIM_RAM) $(B0_SIM_CELLS) tb/asap7_seq_models.v $(B0_SIM_NETLIST) $(B0_SIM_SRC)/tb/cgra_tile_tb.sv \
	  > $(B0_SIM_GATES)/build.log 2>&1 || { tail -30 $(B0_SIM_GATES)/build.log; exit 1; }
	@failed=0; \
	for run in $(B0_SIM_RUNS); do \
	  log=$(abspath $(B0_SIM_GATES))/$$run.log; \
	  (cd $(B0_SIM_SRC) && $(abspath $(B0_SIM_GATES))/obj/Vcgra_tile_tb +verilator+rand+reset+2 +verilator+seed+1 \
	    +test=$$run +period_ns=$(SIM_PERIOD)) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-13s PASS\n' $$run; \
	  else \
	    printf '%-13s FAIL  %s\n' $$run "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ops' $$log | sed 's/^/              /'; \
	done; \
	exit $$failed
