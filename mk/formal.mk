# Property proofs of the RTL; the repository's Makefile includes this file

FORMAL_TIMEOUT := 600
FORMAL_WORK := build/formal

# Each takes seconds
CI_STEPS += packet-events packet-events-case requant-codes requant-codes-case

.PHONY: formal-tools packet-events packet-events-case requant-codes requant-codes-case

formal-tools:
	@for tool in yosys sby yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "ERROR formal: missing tool $$tool"; exit 1; }; \
	done

# $(1) proof, $(2) folder, $(3) folder of the RTL, $(4) RTL files. An undecided proof or a time-out
# leaves a nonzero code, which fails the proof and its case alike.
define formal_prove
	rm -rf $(2)
	mkdir -p $(2)
	cp $(addprefix $(3)/,$(4)) formal/$(1).sv formal/$(1).sby $(2)/
	cd $(2) && timeout $(FORMAL_TIMEOUT) sby -f $(1).sby > $(1).log 2>&1; echo $$? > $(1).code
	@grep -h "summary: .*failed assertion\|summary: successful proof\|DONE" $(2)/$(1).log
endef

# $(1) proof, $(2) folder
define formal_pass
	@test "$$(cat $(2)/$(1).code)" = 0 || { echo "FAIL $@: SymbiYosys exit $$(cat $(2)/$(1).code)"; exit 1; }
	@echo "$@: PASS"
endef

# $(1) folder of the patched RTL, $(2) patch
define formal_case_rtl
	rm -rf $(1)
	mkdir -p $(FORMAL_WORK)
	cp -r rtl $(1)
	patch --quiet --no-backup-if-mismatch -p2 -d $(1) < $(2)
endef

# $(1) proof, $(2) folder; the case must end in a counterexample to an assertion of the proof
define formal_counterexample
	test "$$(cat $(2)/$(1).code)" = 2
	grep "failed assertion $(1)\..* at $(1).sv:[0-9.-]* step [0-9]*" $(2)/$(1).log
endef

# A DISCARDED event never falls on a packet word, so a clear of the status counters never meets one
EVENTS_RTL := acs_pkg.sv acs_west_in.sv acs_sequencer.sv

packet-events: formal-tools
	$(call formal_prove,packet_events,$(FORMAL_WORK)/packet_events,rtl,$(EVENTS_RTL))
	$(call formal_pass,packet_events,$(FORMAL_WORK)/packet_events)

# A sequencer that counts DISCARDED one word early must fail with a counterexample
packet-events-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/packet_events_case_rtl,tests/cases/packet_events_discard_early.patch)
	$(call formal_prove,packet_events,$(FORMAL_WORK)/packet_events_case,$(FORMAL_WORK)/packet_events_case_rtl,$(EVENTS_RTL))
	$(call formal_counterexample,packet_events,$(FORMAL_WORK)/packet_events_case)

# The requantizer codes are +1, 0 and -1 only (argument E of the mutant record)
CODES_RTL := acs_pkg.sv acs_requant.sv

requant-codes: formal-tools
	$(call formal_prove,requant_codes,$(FORMAL_WORK)/requant_codes,rtl,$(CODES_RTL))
	$(call formal_pass,requant_codes,$(FORMAL_WORK)/requant_codes)

# A requantizer that can form 2'b10 must fail with a counterexample
requant-codes-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/requant_codes_case_rtl,tests/cases/requant_code_low_bit.patch)
	$(call formal_prove,requant_codes,$(FORMAL_WORK)/requant_codes_case,$(FORMAL_WORK)/requant_codes_case_rtl,$(CODES_RTL))
	$(call formal_counterexample,requant_codes,$(FORMAL_WORK)/requant_codes_case)
