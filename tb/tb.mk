# Testbench: Verilator build of l3_quadrant_tb and one run per test, as the sign-off bench runs them,
# with the slice dout monitor bound in

SIM_DIR := $(BUILD)/sim
SIM_TESTS := workload snoop_race castout_set castout_livelock castout_read snoop_storm core_reset cfg_reset registers \
             credits model_cases random1 random2
SIM_PERIOD := 1.0
SIM_DUT ?= rtl/l3_pkg.sv $(filter-out rtl/l3_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard model/sram/*.v)) $(sort $(wildcard model/cells/*.v))
SIM_BENCH := $(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/slice/*.sv))
SIM_BIN := $(SIM_DIR)/obj/Vl3_quadrant_tb

sim_plusargs = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1))

$(SIM_BIN): $(SIM_DUT) $(SIM_MODELS) $(SIM_BENCH)
	@test -f rtl/l3_quadrant.sv || test -n "$(filter-out rtl/%,$(SIM_DUT))" || \
	  { echo "sim: rtl/l3_quadrant.sv missing"; exit 1; }
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 --top-module l3_quadrant_tb --timescale 1ns/1ps -Wno-fatal \
	  -Mdir $(SIM_DIR)/obj -o Vl3_quadrant_tb $(SIM_DUT) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || \
	  { tail -30 $(SIM_DIR)/build.log; exit 1; }

.PHONY: sim
sim: $(SIM_BIN)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  $(MAKE) --no-print-directory sim-$$test || failed=1; \
	done; \
	exit $$failed

.PHONY: sim-%
sim-%: $(SIM_BIN)
	@start=$$(date +%s.%N); \
	$(SIM_BIN) $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -E '^%Error|Assertion failed|BENCH FAIL' $(SIM_DIR)/$*.log; then \
	  echo "PASS $* ($$seconds s)"; \
	else \
	  echo "FAIL $* ($$seconds s): $$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' $(SIM_DIR)/$*.log)"; \
	  exit 1; \
	fi
