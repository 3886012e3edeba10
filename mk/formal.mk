# ============================================================================
# formal.mk : proofs for the bank mutants that no port test can kill
# ============================================================================

FORMAL         := $(BUILD)/formal
FORMAL_COPIES  := $(FORMAL)/copies
FORMAL_TIMEOUT ?= 1800
SBY            ?= sby

.PHONY: proofs proofs-selftest formal-copies \
        proof-check-live proof-reset-facts proof-reset-read proof-gate-facts proof-gate-open \
        bounded-gate-open selftest-check-live selftest-reset-read selftest-gate-facts \
        selftest-gate-open

# Registers that the gate miter compares only while their value is in use.
# The open gate lets them follow idle inputs, and the entry register also
# loads in every read.
ENTRY_STATE := u_walk.entry_value u_walk.entry_predicate u_walk.entry_size u_walk.entry_queue \
               u_walk.entry_tag u_walk.entry_next u_walk.entry_last
IDLE_STATE  := u_walk.release_address u_walk.release_value u_walk.release_sequence \
               u_walk.release_bucket u_walk.current u_walk.previous_valid u_free_map.free_entry_held \
               u_park_queue.beat_bucket_held u_park_queue.check_address u_park_queue.check_value \
               u_park_queue.check_predicate u_park_queue.check_size u_park_queue.check_stamp \
               u_park_queue.address u_park_queue.queue u_park_queue.predicate u_park_queue.size \
               u_park_queue.bucket

# A proof passes only on sby's PASS, and a self-test only on its FAIL, so a
# run that stops early, times out or is undecided fails either way.
# Arguments: sby file, task, expected status
run_sby = mkdir -p $(FORMAL); start=$$(date +%s); \
  (cd formal && FORMAL_COPIES=$(abspath $(FORMAL_COPIES)) timeout $(FORMAL_TIMEOUT) \
    $(SBY) -f -d $(abspath $(FORMAL))/$(1)_$(2) $(1).sby $(2)) > $(FORMAL)/$(1)_$(2).log 2>&1; \
  status=$$(head -c 4 $(FORMAL)/$(1)_$(2)/status 2>/dev/null || echo NONE); \
  grep 'summary\|DONE' $(FORMAL)/$(1)_$(2).log | tail -n 8; \
  echo "$(1) $(2): $$status after $$(( $$(date +%s) - start )) s"; \
  [ "$$status" = $(3) ]

# ============================================================================
# Copies and state lists
# ============================================================================

$(FORMAL_COPIES)/stamp: formal/make_copies.sh formal/bank_state.sh mk/formal.mk \
    $(wildcard rtl/sfe_bank*.sv) rtl/sfe_clock_gate.sv
	rm -rf $(FORMAL_COPIES)
	formal/make_copies.sh $(FORMAL_COPIES)
	formal/bank_state.sh $(FORMAL_COPIES)/gate_state.svh $(ENTRY_STATE) $(IDLE_STATE)
	touch $@

formal-copies: $(FORMAL_COPIES)/stamp

# ============================================================================
# Proofs
# ============================================================================

proof-check-live: $(FORMAL_COPIES)/stamp
	$(call run_sby,check_live,prove,PASS)

# Reset facts of the bank that the walk miter assumes
# The bucket table's tail priority of a walk over an append never decides
proof-tail-priority: $(FORMAL_COPIES)/stamp
	$(call run_sby,tail_priority,prove,PASS)

proof-reset-facts:
	$(call run_sby,reset_facts,prove,PASS)

proof-reset-read: $(FORMAL_COPIES)/stamp
	$(call run_sby,walk_miter,reset_read,PASS)

# Reachable states and gate holds of the gold bank, which the gate miter
# assumes
proof-gate-facts: $(FORMAL_COPIES)/stamp
	$(call run_sby,bank_facts,prove,PASS)

proof-gate-open: $(FORMAL_COPIES)/stamp proof-gate-facts
	$(call run_sby,bank_miter,gate_open,PASS)

# Ports and SRAM accesses of the gate miter for eight cycles from reset
bounded-gate-open: $(FORMAL_COPIES)/stamp
	$(call run_sby,bank_miter,gate_bounded,PASS)

proofs:
	tools/run_checks.sh $(FORMAL)/summary \
	  "check_live  | $(MAKE) --no-print-directory proof-check-live" \
	  "tail_prio   | $(MAKE) --no-print-directory proof-tail-priority" \
	  "reset_facts | $(MAKE) --no-print-directory proof-reset-facts" \
	  "reset_read  | $(MAKE) --no-print-directory proof-reset-read" \
	  "gate_open   | $(MAKE) --no-print-directory proof-gate-open"

# ============================================================================
# Self-tests
# ============================================================================

# The park queue copy takes releases to the bucket of a park under check
selftest-check-live: $(FORMAL_COPIES)/stamp
	$(call run_sby,check_live,selftest,FAIL)

# Appends may start on the bucket under walk, the link port ignores the
# walk's unlink, and a lone unlinked entry moves its bucket's tail
selftest-tail-priority: $(FORMAL_COPIES)/stamp
	$(call run_sby,tail_priority,selftest,FAIL)

# One-cycle reset pulses are allowed
selftest-reset-read: $(FORMAL_COPIES)/stamp
	$(call run_sby,walk_miter,reset_short,FAIL)

# Both bank copies leave rel_valid out of the gate enable
selftest-gate-open: $(FORMAL_COPIES)/stamp
	$(call run_sby,bank_miter,gate_selftest,FAIL)

# The same bank copy alone, whose gate holds drop an arriving release
selftest-gate-facts: $(FORMAL_COPIES)/stamp
	$(call run_sby,bank_facts,selftest,FAIL)

proofs-selftest:
	tools/run_checks.sh $(FORMAL)/selftest_summary \
	  "check_live | $(MAKE) --no-print-directory selftest-check-live" \
	  "tail_prio  | $(MAKE) --no-print-directory selftest-tail-priority" \
	  "reset_read | $(MAKE) --no-print-directory selftest-reset-read" \
	  "gate_facts | $(MAKE) --no-print-directory selftest-gate-facts" \
	  "gate_open  | $(MAKE) --no-print-directory selftest-gate-open"
