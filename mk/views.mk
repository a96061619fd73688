# Hand-off views of the signed-off database; the repository's Makefile includes this file

# Views of the signed-off database
VIEWS_VARIANT ?= $(SIGNED_VARIANT)
VIEWS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(VIEWS_VARIANT)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DIR := $(ACS_DIR)/build/views
VIEWS_WORK := $(ACS_DIR)/build/views_work
ORFS_VIEWS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ACS_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(VIEWS_VARIANT) NUM_CORES=$(NUM_CORES)
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_CELL_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

VIEWS_CORNERS = slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast

.PHONY: views views-gds views-lef views-netlist views-spef views-liberty views-sdc check-views

views: cells
	@test -f $(VIEWS_ODB) || { echo "views: no final database $(VIEWS_ODB)"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	scripts/run_steps.sh $(VIEWS_WORK)/steps views-gds views-lef views-netlist views-spef views-liberty views-sdc check-views

views-gds:
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/acs_core.gds

views-lef:
	$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef ACS_ODB=$(VIEWS_ODB) \
		ACS_LEF_BLOCKED=$(VIEWS_WORK)/blocked.lef ACS_LEF_EXACT=$(VIEWS_WORK)/exact.lef ACS_LEF_PORTS=$(VIEWS_WORK)/port_cells.txt
	$(PYTHON) scripts/view_fixup.py lef --blocked $(VIEWS_WORK)/blocked.lef --exact $(VIEWS_WORK)/exact.lef \
		--ports $(VIEWS_WORK)/port_cells.txt --out $(VIEWS_DIR)/acs_core.lef --cell-lef $(VIEWS_CELL_LEFS)

views-netlist:
	$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist ACS_ODB=$(VIEWS_ODB) \
		ACS_NETLIST=$(VIEWS_DIR)/acs_core.v ACS_NETLIST_PG=$(VIEWS_DIR)/acs_core_pg.v

views-spef:
	$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/extract_db.tcl RUN_LOG_NAME_STEM=views_spef ACS_ODB=$(VIEWS_ODB) \
		ACS_SPEF_PREFIX=$(VIEWS_WORK)/extracted
	for pair in $(VIEWS_CORNERS); do \
		$(PYTHON) scripts/view_fixup.py spef $(VIEWS_WORK)/extracted_$${pair#*:}.spef --out $(VIEWS_DIR)/acs_core_$${pair%:*}.spef || exit 1; \
	done

# Each corner is written in sessions of its own, because with several corners loaded the fast view
# gets the slow clock-to-output. A Liberty arc cannot carry a bound that leaves out the clock latency,
# so both copies of the constraints leave out the reset bound and the crossing bounds, and those
# ports are timed against the clocks. Only the model's copy drops the outside driver, which
# write_timing_model would count into every arc.
VIEWS_DRIVER := $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) .*/\1/p' constraints/boundary.sdc)

views-liberty:
	test -n "$(VIEWS_DRIVER)"
	for copy in boundary_constraints model_constraints; do \
		rm -rf $(VIEWS_WORK)/$$copy && mkdir -p $(VIEWS_WORK)/$$copy && cp constraints/*.sdc $(VIEWS_WORK)/$$copy/ || exit 1; \
		sed -i '/^source .*\/sdc\.tcl$$/d' $(VIEWS_WORK)/$$copy/boundary.sdc || exit 1; \
		sed -i '/^set_max_delay .*-from \$$reset_ports$$/d' $(VIEWS_WORK)/$$copy/resets.sdc || exit 1; \
		echo "# Crossing bounds left out of the views' constraints" > $(VIEWS_WORK)/$$copy/crossings.sdc; \
	done
	sed -i '/^set_driving_cell/d' $(VIEWS_WORK)/model_constraints/boundary.sdc
	! grep -q "set_max_delay\|source /" $(VIEWS_WORK)/model_constraints/resets.sdc $(VIEWS_WORK)/model_constraints/boundary.sdc
	for pair in $(VIEWS_CORNERS); do corner=$${pair%:*}; \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_boundary.tcl RUN_LOG_NAME_STEM=views_boundary_$$corner \
			ACS_ODB=$(VIEWS_ODB) ACS_CORNER=$$corner ACS_SPEF=$(VIEWS_WORK)/extracted_$${pair#*:}.spef \
			ACS_CONSTRAINTS=$(VIEWS_WORK)/boundary_constraints ACS_BOUNDARY=$(VIEWS_WORK)/boundary_$$corner.tsv || exit 1; \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$corner \
			ACS_ODB=$(VIEWS_ODB) ACS_CORNER=$$corner ACS_SPEF=$(VIEWS_WORK)/extracted_$${pair#*:}.spef \
			ACS_CONSTRAINTS=$(VIEWS_WORK)/model_constraints ACS_NOMINAL=$(VIEWS_WORK)/nominal_$$corner.tsv \
			ACS_LIB=$(VIEWS_WORK)/acs_core_$$corner.lib || exit 1; \
		ACS_FLOW=$(ACS_DIR)/flow ACS_CORNER=$$corner ACS_CELL_LIB=build/cells/sg13g2_stdcell_$$corner.lib \
			ACS_LIB=$(VIEWS_WORK)/acs_core_$$corner.lib ACS_DRIVER=$(VIEWS_DRIVER) ACS_DRIVERS=$(VIEWS_WORK)/drivers_$$corner.tsv \
			sta -no_splash -exit flow/views_drivers.tcl > $(VIEWS_WORK)/views_drivers_$$corner.log 2>&1 || exit 1; \
		for side in late early; do \
			$(PYTHON) scripts/view_fixup.py liberty $(VIEWS_WORK)/acs_core_$$corner.lib --side $$side \
				--boundary $(VIEWS_WORK)/boundary_$$corner.tsv --nominal $(VIEWS_WORK)/nominal_$$corner.tsv \
				--drivers $(VIEWS_WORK)/drivers_$$corner.tsv \
				--out $(VIEWS_DIR)/acs_core_$$corner$$([ $$side = early ] && echo _early).lib || exit 1; \
		done; \
	done

views-sdc:
	for mode in func shift; do \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode ACS_ODB=$(VIEWS_ODB) \
			ACS_MODE=$$mode ACS_SPEF=$(VIEWS_WORK)/extracted_slow.spef ACS_SDC_OUT=$(VIEWS_DIR)/acs_core_$$mode.sdc || exit 1; \
	done

check-views:
	$(PYTHON) scripts/check_views.py --die $(VIEWS_ODB) --lef $(VIEWS_DIR)/acs_core.lef \
		--verilog $(VIEWS_DIR)/acs_core.v $(VIEWS_DIR)/acs_core_pg.v \
		--liberty $(foreach pair,$(VIEWS_CORNERS),$(foreach side,. _early.,$(VIEWS_DIR)/acs_core_$(firstword $(subst :, ,$(pair)))$(side)lib)) \
		--sdc $(VIEWS_DIR)/acs_core_func.sdc $(VIEWS_DIR)/acs_core_shift.sdc

# Slow and fast views in a wrapper against flat timing of the block in the same wrapper
VIEW_TIMING_CORNERS = slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C
view_timing_libs = "$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(2).lib"

.PHONY: view-timing view-timing-tiny

view-timing:
	$(PYTHON) scripts/view_timing.py --views $(VIEWS_DIR) --netlist $(VIEWS_DIR)/acs_core.v --work build/view_timing \
		$(foreach pair,$(VIEW_TIMING_CORNERS),--corner $(firstword $(subst :, ,$(pair))) \
			$(call view_timing_libs,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))

# The small block's views have the hold arc of west_valid 50 ps short of its flat timing, and a
# check without the early view must stop
VIEW_TIMING_TINY = tests/cases/view_timing_tiny

view-timing-tiny:
	mkdir -p $(CASES)
	$(PYTHON) scripts/view_timing.py --views $(VIEW_TIMING_TINY) --netlist $(VIEW_TIMING_TINY)/acs_core.v \
		--corner slow_1p08V_125C $(call view_timing_libs,slow_1p08V_125C,slow_1p08V_125C) \
		--work $(CASES)/view_timing_tiny > $(CASES)/view_timing_tiny.log; test $$? -eq 1
	grep "FAIL slow_1p08V_125C hold west_valid core_clk: view 0.031, flat -0.019, optimistic by 0.050 ns" $(CASES)/view_timing_tiny.log
	grep "view_timing: FAIL, 8 checks at 1 corner, 1 beyond" $(CASES)/view_timing_tiny.log
	rm -rf $(CASES)/view_timing_no_early
	mkdir -p $(CASES)/view_timing_no_early
	cp $(VIEW_TIMING_TINY)/acs_core_slow_1p08V_125C.lib $(VIEW_TIMING_TINY)/acs_core_slow_1p08V_125C.spef $(CASES)/view_timing_no_early/
	$(PYTHON) scripts/view_timing.py --views $(CASES)/view_timing_no_early --netlist $(VIEW_TIMING_TINY)/acs_core.v \
		--corner slow_1p08V_125C $(call view_timing_libs,slow_1p08V_125C,slow_1p08V_125C) \
		--work $(CASES)/view_timing_no_early > $(CASES)/view_timing_no_early.log; test $$? -eq 2
	grep "ERROR cannot read $(CASES)/view_timing_no_early/acs_core_slow_1p08V_125C_early.lib" $(CASES)/view_timing_no_early.log

CI_STEPS += view-timing-tiny
