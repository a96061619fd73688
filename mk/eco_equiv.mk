# Proof that release 1.2 leaves every other request as release 1.1 had it; the Makefile includes this file

EQUIV_SOURCES := eco/status_clear/equiv
EQUIV_WORK := build/eco/status_clear_equiv
EQUIV_CASES := build/eco/status_clear_equiv_cases
EQUIV_RTL := acs_pkg.sv acs_clock_gate.sv acs_config.sv
EQUIV_TIMEOUT := 600

# Each takes seconds
CI_STEPS += eco-equiv eco-equiv-case eco-packet-events eco-packet-events-case

.PHONY: eco-equiv eco-equiv-tools eco-equiv-case

eco-equiv-tools:
	@for tool in yosys sby yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "ERROR eco-equiv: missing tool $$tool"; exit 1; }; \
	done

# Both releases of acs_config beside the miter in folder $(1), release 1.2 taken from $(2)
define equiv_stage
	rm -rf $(1)
	mkdir -p $(1)/release11 $(1)/release12
	cp $(addprefix rtl/,$(EQUIV_RTL)) $(1)/release11/
	cp $(addprefix $(2)/,$(EQUIV_RTL)) $(1)/release12/
	cp $(EQUIV_SOURCES)/*.sv $(EQUIV_SOURCES)/*.ys $(EQUIV_SOURCES)/*.sby $(EQUIV_SOURCES)/*.txt $(1)/
endef

# Task $(2) in folder $(1), leaving the SymbiYosys exit code in $(2).code and the unequal pairs in $(2).pairs
define equiv_prove
	cd $(1) && timeout $(EQUIV_TIMEOUT) sby -f status_clear.sby $(2) > $(2).log 2>&1; echo $$? > $(2).code
	$(PYTHON) $(EQUIV_SOURCES)/failed_pairs.py $(1)/status_clear_$(2) | tee $(1)/$(2).pairs
	@grep -h "DONE" $(1)/$(2).log
endef

# Only a clean pass counts: a counterexample, an undecided induction, a time-out or an error fails
define equiv_passed
	@test "$$(cat $(1)/$(2).code)" = 0 || { echo "FAIL eco-equiv $(2): SymbiYosys exit $$(cat $(1)/$(2).code), log $(1)/$(2).log"; exit 1; }
	@grep -q "^status PASS" $(1)/$(2).pairs || { echo "FAIL eco-equiv $(2): no PASS status"; exit 1; }
endef

# The proof covers acs_config alone, so every other file of the patched copy must be the frozen one
eco-equiv: eco-equiv-tools eco-patch
	@changed=$$(diff -rq rtl $(ECO_COPY)/rtl | sed 's/^Files rtl\/\([^ ]*\) and .*/\1/'); \
	test "$$changed" = "acs_config.sv" || { echo "ERROR eco-equiv: the patched copy differs from rtl/ in: $$changed"; exit 1; }
	$(call equiv_stage,$(EQUIV_WORK),$(ECO_COPY)/rtl)
	$(call equiv_prove,$(EQUIV_WORK),unchanged)
	$(call equiv_prove,$(EQUIV_WORK),setting)
	$(call equiv_passed,$(EQUIV_WORK),unchanged)
	$(call equiv_passed,$(EQUIV_WORK),setting)
	@echo "eco-equiv: PASS"

# Wrong releases that must fail with exit code 2, a counterexample, on the named pair. The ID at 0xF
# shows only in a queue entry behind its clock gate, so a proof that never fires the gated clocks
# would pass it.
eco-equiv-case: eco-equiv-tools eco-patch
	@mkdir -p $(EQUIV_CASES)
	for case in clear_on_write_9 id_at_0xf clear_restarts_rule; do \
		rm -rf $(EQUIV_CASES)/rtl_$$case; \
		cp -r $(ECO_COPY)/rtl $(EQUIV_CASES)/rtl_$$case; \
		patch --quiet --no-backup-if-mismatch -p2 -d $(EQUIV_CASES)/rtl_$$case < tests/cases/eco_equiv_$$case.patch || exit 1; \
	done
	$(call equiv_stage,$(EQUIV_CASES)/clear_on_write_9,$(EQUIV_CASES)/rtl_clear_on_write_9)
	$(call equiv_prove,$(EQUIV_CASES)/clear_on_write_9,unchanged)
	test "$$(cat $(EQUIV_CASES)/clear_on_write_9/unchanged.code)" = 2
	grep "unequal at step [0-9]*: u_config.dropped_count$$" $(EQUIV_CASES)/clear_on_write_9/unchanged.pairs
	$(call equiv_stage,$(EQUIV_CASES)/id_at_0xf,$(EQUIV_CASES)/rtl_id_at_0xf)
	$(call equiv_prove,$(EQUIV_CASES)/id_at_0xf,unchanged)
	test "$$(cat $(EQUIV_CASES)/id_at_0xf/unchanged.code)" = 2
	grep "unequal at step [0-9]*: u_config.g_queue\[[0-9]*\].stored$$" $(EQUIV_CASES)/id_at_0xf/unchanged.pairs
	$(call equiv_stage,$(EQUIV_CASES)/clear_restarts_rule,$(EQUIV_CASES)/rtl_clear_restarts_rule)
	$(call equiv_prove,$(EQUIV_CASES)/clear_restarts_rule,setting)
	test "$$(cat $(EQUIV_CASES)/clear_restarts_rule/setting.code)" = 2
	grep "unequal at step [0-9]*: u_config.since_write$$" $(EQUIV_CASES)/clear_restarts_rule/setting.pairs

# The review's check that a DISCARDED event never falls on a packet word, on the frozen west input and
# sequencer
EVENTS_WORK := build/eco/status_clear_events
EVENTS_RTL := acs_pkg.sv acs_west_in.sv acs_sequencer.sv

.PHONY: eco-packet-events eco-packet-events-case

# $(1) folder, $(2) folder of the RTL
define events_prove
	rm -rf $(1)
	mkdir -p $(1)
	cp $(addprefix $(2)/,$(EVENTS_RTL)) $(EQUIV_SOURCES)/packet_events.sv $(EQUIV_SOURCES)/packet_events.sby $(1)/
	cd $(1) && timeout $(EQUIV_TIMEOUT) sby -f packet_events.sby > packet_events.log 2>&1; echo $$? > packet_events.code
	@grep -h "summary: .*failed assertion\|DONE" $(1)/packet_events.log
endef

eco-packet-events: eco-equiv-tools
	$(call events_prove,$(EVENTS_WORK),rtl)
	@test "$$(cat $(EVENTS_WORK)/packet_events.code)" = 0 || { echo "FAIL eco-packet-events: SymbiYosys exit $$(cat $(EVENTS_WORK)/packet_events.code)"; exit 1; }
	@echo "eco-packet-events: PASS"

eco-packet-events-case: eco-equiv-tools
	rm -rf $(EVENTS_WORK)_case_rtl
	cp -r rtl $(EVENTS_WORK)_case_rtl
	patch --quiet --no-backup-if-mismatch -p2 -d $(EVENTS_WORK)_case_rtl < tests/cases/eco_events_discard_early.patch
	$(call events_prove,$(EVENTS_WORK)_case,$(EVENTS_WORK)_case_rtl)
	test "$$(cat $(EVENTS_WORK)_case/packet_events.code)" = 2
	grep "failed assertion packet_events\..* at packet_events.sv:[0-9.-]* step [0-9]*" $(EVENTS_WORK)_case/packet_events.log
