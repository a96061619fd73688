# Link reset assertion into the read pointer: the structural check and the FIFO simulation, each
# with release 2.0's FIFO as its failing case; the repository's Makefile includes this file

RELEASE_2_0_FIFO = $(1)/acs_async_fifo_2_0.sv

CI_STEPS += reset-capture reset-capture-case fifo-reset-edge fifo-reset-edge-case

.PHONY: reset-capture reset-capture-case fifo-reset-edge fifo-reset-edge-case

# $(1) folder; release 2.0's FIFO is the current file with that release's link read patched back in
define release_2_0_fifo
	mkdir -p $(1)
	patch --quiet -F0 -o - rtl/acs_async_fifo.sv < tests/cases/fifo_read_pointer_on_accept.patch > $(call RELEASE_2_0_FIFO,$(1))
endef

reset-capture:
	$(PYTHON) scripts/reset_capture.py --work build/ci/reset_capture

# Release 2.0's read pointer and its Gray copy take the accept that the link reset clears
reset-capture-case:
	$(call release_2_0_fifo,$(CASES)/reset_capture)
	$(PYTHON) scripts/reset_capture.py --work $(CASES)/reset_capture \
		--replace rtl/acs_async_fifo.sv=$(call RELEASE_2_0_FIFO,$(CASES)/reset_capture) > $(CASES)/reset_capture.log; test $$? -eq 1
	grep "FAIL u_fifo.read_pointer (5 bits, cleared by core_rst_n) reads u_fifo.output_valid, which link_rst_n clears" $(CASES)/reset_capture.log
	grep "FAIL u_fifo.read_gray (5 bits, cleared by core_rst_n) reads u_fifo.output_valid, which link_rst_n clears" $(CASES)/reset_capture.log

# $(1) folder, $(2) FIFO file, $(3) defines
FIFO_EDGE_CELLS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FIFO_EDGE_RTL := rtl/acs_pkg.sv rtl/acs_reset_sync.sv rtl/acs_sync.sv rtl/acs_clock_gate.sv

define fifo_edge_compile
	mkdir -p $(1)
	iverilog -g2012 -DFUNCTIONAL $(3) -s fifo_reset_edge_tb -o $(1)/fifo_reset_edge.vvp $(FIFO_EDGE_RTL) $(2) \
		$(FIFO_EDGE_CELLS)/sg13g2_udp.v $(FIFO_EDGE_CELLS)/sg13g2_stdcell.v tb/fifo_reset_edge_tb.sv > $(1)/compile.log 2>&1 \
		|| { grep -v "sorry: ifnone" $(1)/compile.log; exit 1; }
endef

# The flop that samples the cleared valid, at both values, with the reset on a reply and on a spectra word
fifo-reset-edge:
	$(call fifo_edge_compile,build/ci/fifo_reset_edge,rtl/acs_async_fifo.sv)
	for edge in reply spectra; do for capture in 0 1; do \
		log=build/ci/fifo_reset_edge/$${edge}_$${capture}.log; \
		vvp -n build/ci/fifo_reset_edge/fifo_reset_edge.vvp +capture=$$capture +edge=$$edge > $$log 2>&1; code=$$?; \
		grep "^FIFO_RESET_EDGE" $$log; \
		test $$code -eq 0 && grep -q "^FIFO_RESET_EDGE PASS" $$log || exit 1; \
	done; done

# Release 2.0's read pointer at the mixed values 15 and 0, where the step from 7 to 8 is taken in part
fifo-reset-edge-case:
	$(call release_2_0_fifo,$(CASES)/fifo_reset_edge)
	$(call fifo_edge_compile,$(CASES)/fifo_reset_edge,$(call RELEASE_2_0_FIFO,$(CASES)/fifo_reset_edge),-DDEPOSIT_READ_POINTER)
	vvp -n $(CASES)/fifo_reset_edge/fifo_reset_edge.vvp +capture=15 > $(CASES)/fifo_reset_edge_15.log 2>&1; test $$? -eq 1
	grep "FIFO_RESET_EDGE FAIL .* record_accepted pulses for .* records accepted on the port" $(CASES)/fifo_reset_edge_15.log
	vvp -n $(CASES)/fifo_reset_edge/fifo_reset_edge.vvp +capture=0 > $(CASES)/fifo_reset_edge_0.log 2>&1; test $$? -eq 1
	grep "FIFO_RESET_EDGE FAIL .* level overstates the fill in [0-9]* of [0-9]* core cycles" $(CASES)/fifo_reset_edge_0.log
	grep "FIFO_RESET_EDGE FAIL .* record_accepted pulses for .* records accepted on the port" $(CASES)/fifo_reset_edge_0.log
