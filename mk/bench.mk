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

# Bank partition sources, and the bucket counts that the architects accept
BANK_SOURCES  := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/sfe_bank.json"))["files"]))')
BANK_BUCKETS  := 32 64 128

# Cases inside sign-off runs that also run alone, and two_parks, which runs
# alone only
BENCH_ALONE   := bench-full-bank-hang bench-release-order bench-reset-reads bench-bucket-park bench-two-parks

.PHONY: $(BENCH_ALONE) bench-bank-buckets

# ============================================================================
# Build
# ============================================================================

# The clock gate wrapper instantiates the kit's ICG and NAND2 cells, which
# have no model of their own here, so the ICG is generated on the latch model
# of the scan shift simulation.
$(BENCH_OUT)/clock_gate_cell.sv: mk/bench.mk
	mkdir -p $(BENCH_OUT)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
	  '  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));' \
	  'endmodule' \
	  'module NAND2x1_ASAP7_75t_L (input A, input B, output Y);' \
	  '  assign Y = !(A && B);' \
	  'endmodule' > $@

$(BENCH_OUT)/obj/bench: $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_OUT)/clock_gate_cell.sv design.json
	rm -rf $(BENCH_OUT)/obj
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sfe_tb -Mdir $(BENCH_OUT)/obj -o bench \
	  $(BENCH_MODELS) $(BENCH_OUT)/clock_gate_cell.sv $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_OUT)/build.log; exit 1; }

# ============================================================================
# Cases alone
# ============================================================================

# The sign-off command takes at most twelve runs, so full_bank_hang ends
# test=full_bank, release_order runs inside test=ordering, reset_reads at
# the end of test=reset_core and bucket_park at the end of test=latency.
# Here each runs alone, and only a BENCH PASS line with no error passes.
# two_parks, two parks to the bank of a head-of-chain release, is a listed
# miss of the head wake's 11 cycles and fails (README, signoff/pending).
$(BENCH_ALONE): bench-%: $(BENCH_OUT)/obj/bench
	$(BENCH_OUT)/obj/bench +test=$(subst -,_,$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/$(subst -,_,$*).log 2>&1; \
	  status=$$?; \
	  grep -E '^(RUN|CASE|NOTE|ERROR|SIGNATURE|RESULT|BENCH)' $(BENCH_OUT)/$(subst -,_,$*).log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_OUT)/$(subst -,_,$*).log && \
	  ! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $(BENCH_OUT)/$(subst -,_,$*).log

# ============================================================================
# Bank at every bucket count
# ============================================================================

# The top is built at 64 buckets only, so the bank is built alone at each
# count, with a bench that drives its park and release buses.
$(BENCH_OUT)/bank_%/bench: $(BANK_SOURCES) $(BENCH_MODELS) $(BENCH_OUT)/clock_gate_cell.sv \
    tb/sfe_bank_buckets_tb.sv designs/sfe_bank.json
	rm -rf $(BENCH_OUT)/bank_$*
	mkdir -p $(BENCH_OUT)/bank_$*
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sfe_bank_buckets_tb -GBUCKETS=$* -Mdir $(BENCH_OUT)/bank_$* -o bench \
	  $(BENCH_MODELS) $(BENCH_OUT)/clock_gate_cell.sv $(BANK_SOURCES) tb/sfe_bank_buckets_tb.sv \
	  > $(BENCH_OUT)/bank_$*/build.log 2>&1 || { tail -n 20 $(BENCH_OUT)/bank_$*/build.log; exit 1; }

bench-bank-buckets: $(BANK_BUCKETS:%=$(BENCH_OUT)/bank_%/bench)
	status=0; \
	for buckets in $(BANK_BUCKETS); do \
	  log=$(BENCH_OUT)/bank_$$buckets/run.log; \
	  $(BENCH_OUT)/bank_$$buckets/bench +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  grep -E '^(RUN|CASE|NOTE|ERROR|RESULT|BENCH)' $$log; \
	  [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $$log || status=1; \
	done; \
	exit $$status
