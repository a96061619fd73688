# Hand-off views of the signed-off database; the repository's Makefile includes this file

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
		cp $(VIEWS_WORK)/extracted_$${pair#*:}.spef $(VIEWS_DIR)/acs_core_$${pair%:*}.spef || exit 1; \
	done

# One corner a session, because with several loaded the fast view gets the slow clock-to-output
views-liberty:
	mkdir -p $(VIEWS_WORK)/model_constraints
	cp constraints/*.sdc $(VIEWS_WORK)/model_constraints/
	sed -i '/^set_driving_cell/d' $(VIEWS_WORK)/model_constraints/boundary.sdc
	for pair in $(VIEWS_CORNERS); do corner=$${pair%:*}; \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$$corner \
			ACS_ODB=$(VIEWS_ODB) ACS_CORNER=$$corner ACS_SPEF=$(VIEWS_DIR)/acs_core_$$corner.spef \
			ACS_CONSTRAINTS=$(VIEWS_WORK)/model_constraints ACS_LIB=$(VIEWS_WORK)/acs_core_$$corner.lib || exit 1; \
		$(PYTHON) scripts/view_fixup.py liberty $(VIEWS_WORK)/acs_core_$$corner.lib --out $(VIEWS_DIR)/acs_core_$$corner.lib || exit 1; \
	done

views-sdc:
	for mode in func shift; do \
		$(ORFS_VIEWS) run RUN_SCRIPT=$(ACS_DIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode ACS_ODB=$(VIEWS_ODB) \
			ACS_MODE=$$mode ACS_SPEF=$(VIEWS_DIR)/acs_core_slow_1p08V_125C.spef ACS_SDC_OUT=$(VIEWS_DIR)/acs_core_$$mode.sdc || exit 1; \
	done

check-views:
	$(PYTHON) scripts/check_views.py --die $(VIEWS_ODB) --lef $(VIEWS_DIR)/acs_core.lef \
		--verilog $(VIEWS_DIR)/acs_core.v $(VIEWS_DIR)/acs_core_pg.v \
		--liberty $(foreach pair,$(VIEWS_CORNERS),$(VIEWS_DIR)/acs_core_$(firstword $(subst :, ,$(pair))).lib) \
		--sdc $(VIEWS_DIR)/acs_core_func.sdc $(VIEWS_DIR)/acs_core_shift.sdc

# Slow Liberty view in a wrapper against sign-off's flat port slack
VIEWS ?= build/views
SIGNOFF_FULL ?= build/signoff_full

.PHONY: view-timing

view-timing:
	$(PYTHON) scripts/view_timing.py $(VIEWS)/acs_core_slow_1p08V_125C.lib $(SIGNOFF_FULL)/timing/func/slow_1p08V_125C/sta.tsv \
		--work build/view_timing
