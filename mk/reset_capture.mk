# Link reset assertion into the read pointer: the structural check, with release 2.0's FIFO as its
# failing case; the repository's Makefile includes this file

RELEASE_2_0_COMMIT := ff11dc0ef4a94815bf6ac3a72c8e768c8a7709de
RELEASE_2_0_FIFO = $(1)/acs_async_fifo_2_0.sv

CI_STEPS += reset-capture reset-capture-case

.PHONY: reset-capture reset-capture-case

# $(1) folder; the file comes from git at run time, so the case needs the history of a full clone
define release_2_0_fifo
	mkdir -p $(1)
	git show $(RELEASE_2_0_COMMIT):rtl/acs_async_fifo.sv > $(call RELEASE_2_0_FIFO,$(1))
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
