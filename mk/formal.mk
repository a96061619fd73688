# Property proofs of the RTL; the repository's Makefile includes this file

FORMAL_TIMEOUT := 600
EVENTS_WORK := build/formal/packet_events
EVENTS_RTL := acs_pkg.sv acs_west_in.sv acs_sequencer.sv

# Each takes seconds
CI_STEPS += packet-events packet-events-case

.PHONY: formal-tools packet-events packet-events-case

formal-tools:
	@for tool in yosys sby yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "ERROR formal: missing tool $$tool"; exit 1; }; \
	done

# A DISCARDED event never falls on a packet word, so a clear of the status counters never meets one.
# $(1) folder, $(2) folder of the RTL.
define events_prove
	rm -rf $(1)
	mkdir -p $(1)
	cp $(addprefix $(2)/,$(EVENTS_RTL)) formal/packet_events.sv formal/packet_events.sby $(1)/
	cd $(1) && timeout $(FORMAL_TIMEOUT) sby -f packet_events.sby > packet_events.log 2>&1; echo $$? > packet_events.code
	@grep -h "summary: .*failed assertion\|DONE" $(1)/packet_events.log
endef

packet-events: formal-tools
	$(call events_prove,$(EVENTS_WORK),rtl)
	@test "$$(cat $(EVENTS_WORK)/packet_events.code)" = 0 || { echo "FAIL packet-events: SymbiYosys exit $$(cat $(EVENTS_WORK)/packet_events.code)"; exit 1; }
	@echo "packet-events: PASS"

# A sequencer that counts DISCARDED one word early must fail with a counterexample
packet-events-case: formal-tools
	rm -rf $(EVENTS_WORK)_case_rtl
	cp -r rtl $(EVENTS_WORK)_case_rtl
	patch --quiet --no-backup-if-mismatch -p2 -d $(EVENTS_WORK)_case_rtl < tests/cases/packet_events_discard_early.patch
	$(call events_prove,$(EVENTS_WORK)_case,$(EVENTS_WORK)_case_rtl)
	test "$$(cat $(EVENTS_WORK)_case/packet_events.code)" = 2
	grep "failed assertion packet_events\..* at packet_events.sv:[0-9.-]* step [0-9]*" $(EVENTS_WORK)_case/packet_events.log
