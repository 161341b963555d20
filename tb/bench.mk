# TESTBENCH

BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_FILES := $(shell cat tb/bench.f)
BENCH_RUNS := fft2048 fft_sizes fullscale fir32 fir_sizes switch malformed backpressure ratio reset_core reset_noc workload
BENCH_PERIOD_NS := 0.904

# The root clock gates instantiate the kit's ICG cell, whose model comes from the platform.
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench

$(BENCH_DIR)/dspc_tb: tb/bench.f $(BENCH_FILES)
	@test -f "$(BENCH_CELLS)" || { echo "bench: cell models not found at $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(SIM_BUILD) --top-module dspc_tb -f tb/bench.f $(BENCH_CELLS) \
	  -Mdir $(BENCH_DIR) -o dspc_tb > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run starts from the repository root with the core clock period last. Lines
# that start with "- " are the simulator's own closing notes, not the bench's.
bench: $(BENCH_DIR)/dspc_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/dspc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", ($$stop - $$start) / 1e9 }"); \
	  if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    printf '%-14s pass  %6s s\n' "$$run" "$$seconds"; \
	  else \
	    printf '%-14s FAIL  %6s s  %s\n' "$$run" "$$seconds" "$$last"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
