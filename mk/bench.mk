# ============================================================================
# bench.mk : testbench runs kept out of sign-off
# ============================================================================

BENCH_OUT     ?= $(BUILD)/bench
BENCH_THREADS := 4
BENCH_PERIOD  := 1.111

# Design and bench sources in the order that design.json lists them
BENCH_SOURCES := $(shell $(PYTHON_EXE) -c 'import json; design = json.load(open("design.json")); \
                   print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_MODELS  := sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv tools/scan_shift_clock_gate.sv

.PHONY: bench-full-bank-hang

# ============================================================================
# Build
# ============================================================================

# The clock gate wrapper instantiates the kit's ICG cell, which has no model
# of its own here, so the cell is generated on the latch model of the scan
# shift simulation.
$(BENCH_OUT)/obj/bench: $(BENCH_SOURCES) $(BENCH_MODELS) design.json
	rm -rf $(BENCH_OUT)/obj
	mkdir -p $(BENCH_OUT)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
	  '  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));' \
	  'endmodule' > $(BENCH_OUT)/clock_gate_cell.sv
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sfe_tb -Mdir $(BENCH_OUT)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_OUT)/clock_gate_cell.sv $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_OUT)/build.log; exit 1; }

# ============================================================================
# Full-bank hang
# ============================================================================

# The case also ends test=full_bank, since the sign-off command takes at most
# twelve runs. Here it runs alone, and only a BENCH PASS line with no error
# passes.
bench-full-bank-hang: $(BENCH_OUT)/obj/bench
	$(BENCH_OUT)/obj/bench +test=full_bank_hang +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/full_bank_hang.log 2>&1; \
	  status=$$?; \
	  grep -E '^(RUN|CASE|NOTE|ERROR|SIGNATURE|RESULT|BENCH)' $(BENCH_OUT)/full_bank_hang.log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_OUT)/full_bank_hang.log && \
	  ! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(BENCH_OUT)/full_bank_hang.log
