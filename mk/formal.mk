# Property proofs of the RTL; the repository's Makefile includes this file

FORMAL_TIMEOUT := 600
FORMAL_WORK := build/formal

FORMAL_TARGETS := packet-events requant-codes readout-pair integrator-pair pair-pass drain-read-idle drain-read-first \
	bank-keepout west-packet-reset lag-line-reset readout-reading-reset read-pending-reset read-word-reset read-high-stuck

# Each takes seconds
CI_STEPS += $(foreach target,$(FORMAL_TARGETS),$(target) $(target)-case)

.PHONY: formal-tools $(FORMAL_TARGETS) $(addsuffix -case,$(FORMAL_TARGETS))

formal-tools:
	@for tool in yosys sby yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "ERROR formal: missing tool $$tool"; exit 1; }; \
	done

# $(1) proof, $(2) folder, $(3) folder of the RTL, $(4) RTL files, $(5) other files in formal/. An
# undecided proof or a time-out leaves a nonzero code, which fails the proof and its case alike.
define formal_prove
	rm -rf $(2)
	mkdir -p $(2)
	cp $(addprefix $(3)/,$(4)) $(addprefix formal/,$(5)) formal/$(1).sv formal/$(1).sby $(2)/
	cd $(2) && timeout $(FORMAL_TIMEOUT) sby -f $(1).sby > $(1).log 2>&1; echo $$? > $(1).code
	@grep -h "summary: .*failed assertion\|summary: successful proof\|DONE" $(2)/$(1).log
endef

# $(1) proof, $(2) folder
define formal_pass
	@test "$$(cat $(2)/$(1).code)" = 0 || { echo "FAIL $@: SymbiYosys exit $$(cat $(2)/$(1).code)"; exit 1; }
	@echo "$@: PASS"
endef

# $(1) folder of an RTL copy, $(2) patch of a case
define formal_rtl
	rm -rf $(1)
	mkdir -p $(FORMAL_WORK)
	cp -r rtl $(1)
endef

define formal_case_rtl
	$(call formal_rtl,$(1))
	patch --quiet --no-backup-if-mismatch -p2 -d $(1) < $(2)
endef

# $(1) folder of the RTL, $(2) module, $(3) patch, $(4) suffix or nothing. The mutant is written next
# to the RTL that it is made from, as $(2)_mutant.sv or $(2)_$(4).sv.
define formal_mutant
	patch --quiet -o - $(1)/$(2).sv < $(3) > $(1)/$(2)_$(or $(4),mutant).sv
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

# The read-out's seed 7 mutant 96 beside the original (argument G of the mutant record)
READOUT_RTL := acs_pkg.sv acs_readout.sv acs_readout_mutant.sv

readout-pair: formal-tools
	$(call formal_rtl,$(FORMAL_WORK)/readout_pair_rtl)
	$(call formal_mutant,$(FORMAL_WORK)/readout_pair_rtl,acs_readout,formal/readout_mutant.patch)
	$(call formal_prove,readout_pair,$(FORMAL_WORK)/readout_pair,$(FORMAL_WORK)/readout_pair_rtl,$(READOUT_RTL))
	$(call formal_pass,readout_pair,$(FORMAL_WORK)/readout_pair)

# A read-out whose read enable stays set must fail with a counterexample
readout-pair-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/readout_pair_case_rtl,tests/cases/readout_enable_held.patch)
	$(call formal_mutant,$(FORMAL_WORK)/readout_pair_case_rtl,acs_readout,formal/readout_mutant.patch)
	$(call formal_prove,readout_pair,$(FORMAL_WORK)/readout_pair_case,$(FORMAL_WORK)/readout_pair_case_rtl,$(READOUT_RTL))
	$(call formal_counterexample,readout_pair,$(FORMAL_WORK)/readout_pair_case)

# A band's integrator uses the read pair only with its read enable (argument G of the mutant record)
INTEGRATOR_RTL := acs_pkg.sv acs_integrator.sv

integrator-pair: formal-tools
	$(call formal_prove,integrator_pair,$(FORMAL_WORK)/integrator_pair,rtl,$(INTEGRATOR_RTL),sram_free.v)
	$(call formal_pass,integrator_pair,$(FORMAL_WORK)/integrator_pair)

# An integrator whose read bank follows the pending pair without a read must fail with a counterexample
integrator-pair-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/integrator_pair_case_rtl,tests/cases/integrator_bank_unheld.patch)
	$(call formal_prove,integrator_pair,$(FORMAL_WORK)/integrator_pair_case,$(FORMAL_WORK)/integrator_pair_case_rtl,$(INTEGRATOR_RTL),sram_free.v)
	$(call formal_counterexample,integrator_pair,$(FORMAL_WORK)/integrator_pair_case)

# At a pass of a pair no other pair is free (argument F of the mutant record)
PASS_RTL := acs_pkg.sv acs_sequencer.sv acs_readout.sv

pair-pass: formal-tools
	$(call formal_prove,pair_pass,$(FORMAL_WORK)/pair_pass,rtl,$(PASS_RTL))
	$(call formal_pass,pair_pass,$(FORMAL_WORK)/pair_pass)

# A sequencer that never drains a frame cut by a start tag must fail with a counterexample
pair-pass-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/pair_pass_case_rtl,tests/cases/pair_pass_cut_undrained.patch)
	$(call formal_prove,pair_pass,$(FORMAL_WORK)/pair_pass_case,$(FORMAL_WORK)/pair_pass_case_rtl,$(PASS_RTL))
	$(call formal_counterexample,pair_pass,$(FORMAL_WORK)/pair_pass_case)

# Drain reads that the original does not make reach no output of a band's integrator (default draw
# mutant 91 from a reset to the first drain, seed 3 mutant 105 in a first drained frame), given that
# the read-out keeps off a bank that a drain is using, which bank-keepout shows (argument B of the
# mutant record). $(1) name, $(2) mutant patch, $(3) case patch or nothing.
DRAIN_READ_RTL := acs_pkg.sv acs_integrator.sv acs_integrator_mutant.sv

define drain_read_prove
	$(if $(3),$(call formal_case_rtl,$(FORMAL_WORK)/$(1)_rtl,$(3)),$(call formal_rtl,$(FORMAL_WORK)/$(1)_rtl))
	$(call formal_mutant,$(FORMAL_WORK)/$(1)_rtl,acs_integrator,$(2))
	$(call formal_prove,drain_read,$(FORMAL_WORK)/$(1),$(FORMAL_WORK)/$(1)_rtl,$(DRAIN_READ_RTL),sram_free.v)
endef

drain-read-idle: formal-tools
	$(call drain_read_prove,drain_read_idle,formal/integrator_mutant_idle_read.patch)
	$(call formal_pass,drain_read,$(FORMAL_WORK)/drain_read_idle)

drain-read-first: formal-tools
	$(call drain_read_prove,drain_read_first,formal/integrator_mutant_first_read.patch)
	$(call formal_pass,drain_read,$(FORMAL_WORK)/drain_read_first)

# An integrator whose first drained frame adds the captured word must fail with a counterexample
drain-read-idle-case: formal-tools
	$(call drain_read_prove,drain_read_idle_case,formal/integrator_mutant_idle_read.patch,tests/cases/drain_first_adds_captured.patch)
	$(call formal_counterexample,drain_read,$(FORMAL_WORK)/drain_read_idle_case)

drain-read-first-case: formal-tools
	$(call drain_read_prove,drain_read_first_case,formal/integrator_mutant_first_read.patch,tests/cases/drain_first_adds_captured.patch)
	$(call formal_counterexample,drain_read,$(FORMAL_WORK)/drain_read_first_case)

# The read-out keeps off a bank of band 0 that its drain engine uses, which the two proofs above
# assume (argument B of the mutant record)
KEEPOUT_RTL := acs_pkg.sv acs_coeff_pkg.sv acs_sequencer.sv acs_readout.sv acs_fir.sv acs_requant.sv acs_correlator.sv \
	acs_integrator.sv acs_band.sv

bank-keepout: formal-tools
	$(call formal_prove,bank_keepout,$(FORMAL_WORK)/bank_keepout,rtl,$(KEEPOUT_RTL),sram_free.v clock_gate_model.sv)
	$(call formal_pass,bank_keepout,$(FORMAL_WORK)/bank_keepout)

# A sequencer whose ended pair turns full at once must fail with a counterexample
bank-keepout-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/bank_keepout_case_rtl,tests/cases/pair_full_at_end.patch)
	$(call formal_prove,bank_keepout,$(FORMAL_WORK)/bank_keepout_case,$(FORMAL_WORK)/bank_keepout_case_rtl,$(KEEPOUT_RTL),sram_free.v clock_gate_model.sv)
	$(call formal_counterexample,bank_keepout,$(FORMAL_WORK)/bank_keepout_case)

# A register that loses its reset, in the two forms of a mutant that is never reset: held through a
# reset (_hold) or loaded at every edge (_follow). Each form starts from a free value and is proved
# against the original after a core reset of the specification's minimum length (arguments A, C and
# D of the mutant record). $(1) folder, $(2) proof, $(3) module, $(4) patch stem in formal/, $(5) RTL
# files, $(6) other files in formal/, $(7) case patch or nothing.
define reset_prove
	$(if $(7),$(call formal_case_rtl,$(FORMAL_WORK)/$(1)_rtl,$(7)),$(call formal_rtl,$(FORMAL_WORK)/$(1)_rtl))
	$(call formal_mutant,$(FORMAL_WORK)/$(1)_rtl,$(3),formal/$(4)_hold.patch,hold)
	$(call formal_mutant,$(FORMAL_WORK)/$(1)_rtl,$(3),formal/$(4)_follow.patch,follow)
	$(call formal_prove,$(2),$(FORMAL_WORK)/$(1),$(FORMAL_WORK)/$(1)_rtl,$(5) $(3)_hold.sv $(3)_follow.sv,reset_minimum.sv $(6))
endef

# The west input's packet flag (seed 3 mutant 12)
WEST_PACKET_RTL := acs_west_in.sv

west-packet-reset: formal-tools
	$(call reset_prove,west_packet_reset,west_packet_reset,acs_west_in,west_in_packet,$(WEST_PACKET_RTL))
	$(call formal_pass,west_packet_reset,$(FORMAL_WORK)/west_packet_reset)

# A west input whose packet flag is not masked by the valid flag must fail with a counterexample
west-packet-reset-case: formal-tools
	$(call reset_prove,west_packet_reset_case,west_packet_reset,acs_west_in,west_in_packet,$(WEST_PACKET_RTL),,tests/cases/west_packet_without_valid.patch)
	$(call formal_counterexample,west_packet_reset,$(FORMAL_WORK)/west_packet_reset_case)

# A band's lag line (seed 3 mutant 25)
LAG_LINE_RTL := acs_pkg.sv acs_requant.sv acs_correlator.sv

lag-line-reset: formal-tools
	$(call reset_prove,lag_line_reset,lag_line_reset,acs_correlator,correlator_lag,$(LAG_LINE_RTL),clock_gate_model.sv)
	$(call formal_pass,lag_line_reset,$(FORMAL_WORK)/lag_line_reset)

# A requantizer that sets product-valid without a full run must fail with a counterexample
lag-line-reset-case: formal-tools
	$(call reset_prove,lag_line_reset_case,lag_line_reset,acs_correlator,correlator_lag,$(LAG_LINE_RTL),clock_gate_model.sv,tests/cases/requant_product_without_run.patch)
	$(call formal_counterexample,lag_line_reset,$(FORMAL_WORK)/lag_line_reset_case)

# The read-out's pair flag (seed 3 mutant 31)
READING_RTL := acs_pkg.sv acs_sync.sv acs_sequencer.sv acs_readout.sv

readout-reading-reset: formal-tools
	$(call reset_prove,readout_reading_reset,readout_reading_reset,acs_readout,readout_reading,$(READING_RTL))
	$(call formal_pass,readout_reading_reset,$(FORMAL_WORK)/readout_reading_reset)

# A sequencer whose reset leaves a pair in read-out must fail with a counterexample
readout-reading-reset-case: formal-tools
	$(call reset_prove,readout_reading_reset_case,readout_reading_reset,acs_readout,readout_reading,$(READING_RTL),,tests/cases/sequencer_reset_pair_read.patch)
	$(call formal_counterexample,readout_reading_reset,$(FORMAL_WORK)/readout_reading_reset_case)

# The read-out word of band 2's integrator (seed 7 mutant 28)
READ_PENDING_RTL := acs_pkg.sv acs_sequencer.sv acs_readout.sv acs_integrator.sv

read-pending-reset: formal-tools
	$(call reset_prove,read_pending_reset,read_pending_reset,acs_integrator,integrator_pending,$(READ_PENDING_RTL),sram_free.v clock_gate_model.sv)
	$(call formal_pass,read_pending_reset,$(FORMAL_WORK)/read_pending_reset)

# An integrator whose capture registers load at every edge must fail with a counterexample
read-pending-reset-case: formal-tools
	$(call reset_prove,read_pending_reset_case,read_pending_reset,acs_integrator,integrator_pending,$(READ_PENDING_RTL),sram_free.v clock_gate_model.sv,tests/cases/integrator_capture_always.patch)
	$(call formal_counterexample,read_pending_reset,$(FORMAL_WORK)/read_pending_reset_case)

# The read-out word of band 3's integrator (seed 3 mutant 29)
READ_WORD_RTL := acs_pkg.sv acs_sequencer.sv acs_readout.sv acs_integrator.sv

read-word-reset: formal-tools
	$(call reset_prove,read_word_reset,read_word_reset,acs_integrator,integrator_word,$(READ_WORD_RTL),sram_free.v clock_gate_model.sv)
	$(call formal_pass,read_word_reset,$(FORMAL_WORK)/read_word_reset)

# A read-out whose word select resets to all ones must fail with a counterexample
read-word-reset-case: formal-tools
	$(call reset_prove,read_word_reset_case,read_word_reset,acs_integrator,integrator_word,$(READ_WORD_RTL),sram_free.v clock_gate_model.sv,tests/cases/readout_select_reset_high.patch)
	$(call formal_counterexample,read_word_reset,$(FORMAL_WORK)/read_word_reset_case)

# The high-half select of band 3's read word stuck at 1 (default draw mutant 107), from the reset on
read-high-stuck: formal-tools
	$(call formal_rtl,$(FORMAL_WORK)/read_high_stuck_rtl)
	$(call formal_mutant,$(FORMAL_WORK)/read_high_stuck_rtl,acs_integrator,formal/integrator_high_stuck.patch,stuck)
	$(call formal_prove,read_high_stuck,$(FORMAL_WORK)/read_high_stuck,$(FORMAL_WORK)/read_high_stuck_rtl,$(READ_WORD_RTL) acs_integrator_stuck.sv,reset_minimum.sv sram_free.v clock_gate_model.sv)
	$(call formal_pass,read_high_stuck,$(FORMAL_WORK)/read_high_stuck)

# A read-out whose word select resets to all ones must fail with a counterexample
read-high-stuck-case: formal-tools
	$(call formal_case_rtl,$(FORMAL_WORK)/read_high_stuck_case_rtl,tests/cases/readout_select_reset_high.patch)
	$(call formal_mutant,$(FORMAL_WORK)/read_high_stuck_case_rtl,acs_integrator,formal/integrator_high_stuck.patch,stuck)
	$(call formal_prove,read_high_stuck,$(FORMAL_WORK)/read_high_stuck_case,$(FORMAL_WORK)/read_high_stuck_case_rtl,$(READ_WORD_RTL) acs_integrator_stuck.sv,reset_minimum.sv sram_free.v clock_gate_model.sv)
	$(call formal_counterexample,read_high_stuck,$(FORMAL_WORK)/read_high_stuck_case)

# The FIFO's link reset synchronizer (default draw 12, seed 7 draw 10) does change the FIFO's writes,
# against argument A of the mutant record. This target is outside CI and passes on the
# counterexample.
LINK_UP_RTL := acs_pkg.sv acs_west_in.sv acs_config.sv acs_sequencer.sv acs_readout.sv acs_sync.sv

.PHONY: link-up-early

link-up-early: formal-tools
	$(call reset_prove,link_up_early,link_up_early,acs_sync,sync_stage,$(LINK_UP_RTL),clock_gate_model.sv link_up_group.sv)
	$(call formal_counterexample,link_up_early,$(FORMAL_WORK)/link_up_early)
