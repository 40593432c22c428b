# Verilator build and runs of the top-level testbench

SIM_DIR     ?= build/sim
SIM_JOBS    ?= 4
SIM_PERIOD  ?= 1
SIM_RUNS    ?= workload config stream scheduler switch multiply bank_full odd_count core_reset noc_reset backpressure
SIM_RTL     := rtl/cgra_pkg.sv $(filter-out rtl/cgra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_TB      := tb/cgra_tile_tb.sv
SIM_RAM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
SIM_RAM     := $(SIM_DIR)/fakeram7_256x32.v
SIM_BIN     := $(SIM_DIR)/obj/Vcgra_tile_tb
PYTHON      ?= python3

.PHONY: sim sim-one cases

# The kit model ORs a write into the old word and drives rd_out to X when ce_in is low. The copy overwrites
# the word and holds rd_out, which is what the macro does. It stays under build/ and is never committed.
$(SIM_RAM): $(SIM_RAM_KIT)
	@mkdir -p $(SIM_DIR)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	    -e "s/rd_out <= 'x;/rd_out <= rd_out;/" $< > $@.tmp
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp || { echo "fakeram write fix not applied"; exit 1; }
	@grep -q 'rd_out <= rd_out;' $@.tmp || { echo "fakeram read-hold fix not applied"; exit 1; }
	@! grep -q "| (mem\[addr_in\])" $@.tmp || { echo "fakeram still ORs writes"; exit 1; }
	mv $@.tmp $@

$(SIM_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_RAM)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module cgra_tile_tb -Mdir $(SIM_DIR)/obj -o Vcgra_tile_tb \
	  $(SIM_RAM) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

# every run; a run passes only when its last line is BENCH PASS
sim: $(SIM_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$run.log | grep -v '^ *$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-13s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-13s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $(SIM_DIR)/$$run.log | sed 's/^/              /'; \
	done; \
	exit $$failed

sim-one: $(SIM_BIN)
	@test -n "$(RUN)" || { echo "usage: make sim-one RUN=name"; exit 1; }
	$(SIM_BIN) +test=$(RUN) +period_ns=$(SIM_PERIOD) 2>&1 | tee $(SIM_DIR)/$(RUN).log
	@grep -v '^- ' $(SIM_DIR)/$(RUN).log | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS'

# the committed cases must be exactly what the generator writes
cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; exit 1; }
