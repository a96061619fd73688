# Release 1.2: synthesis of the patched copy and the ECO on release 1.1's routed database; the
# repository's Makefile includes this file

ECO_SYNTH_VARIANT := $(ECO_NAME)_synth
ECO_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))')

.PHONY: eco-synth

# The patched copy with the synthesis settings of the frozen design; its netlist is the reference of
# the equivalence check
eco-synth: eco-patch
	$(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(ECO_SYNTH_VARIANT)
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_SYNTH_VARIANT) ACS_FILES="$(ECO_FILES)"

ECO_FLOW_VARIANT := $(ECO_NAME)
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(ECO_FLOW_VARIANT)
ECO_FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(ECO_FLOW_VARIANT)
ECO_FLOW_START := $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(SIGNED_VARIANT)
ORFS_STATUS_CLEAR = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ACS_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: eco-flow

# The ECO on release 1.1's final database, then the flow's own report and GDS steps
eco-flow:
	@test -f $(ECO_FLOW_START)/6_final.odb || { echo "eco-flow: no release 1.1 database $(ECO_FLOW_START)/6_final.odb"; exit 1; }
	$(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(ECO_FLOW_VARIANT)
	mkdir -p $(ECO_FLOW_RESULTS)
	$(ORFS_STATUS_CLEAR) run RUN_SCRIPT=$(ACS_DIR)/flow/status_clear.tcl RUN_LOG_NAME_STEM=5_5_status_clear \
		ACS_ECO_SOURCE=$(ECO_FLOW_START)
	$(PYTHON) scripts/eco_wires.py $(ECO_FLOW_START)/6_final.def $(ECO_FLOW_RESULTS)/5_status_clear_routed.def \
		--touched $(ECO_FLOW_REPORTS)/status_clear_nets.txt --restore $(ECO_FLOW_REPORTS)/status_clear_restore.txt \
		--rerouted $(ECO_FLOW_REPORTS)/status_clear_rerouted.txt
	$(ORFS_STATUS_CLEAR) run RUN_SCRIPT=$(ACS_DIR)/flow/status_clear_finish.tcl RUN_LOG_NAME_STEM=5_6_status_clear_finish \
		ACS_ECO_SOURCE=$(ECO_FLOW_START)
	test -f $(ECO_FLOW_RESULTS)/6_1_fill.odb
	cp $(ECO_FLOW_START)/6_final.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_FLOW_START)/6_final.sdc $(ECO_FLOW_RESULTS)/6_final.sdc
	cp $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(ECO_SYNTH_VARIANT)/1_2_yosys.v $(ECO_FLOW_RESULTS)/1_2_yosys.v
	$(ORFS_STATUS_CLEAR) do-6_report do-gds

# Release 1.2 in make signoff: the patched copy, its synthesis and the ECO, its sign-off run and the
# project's steps on its database
ECO_SIGNOFF_OUT := build/signoff_$(ECO_NAME)
ECO_STEP_SETTINGS := SIGNED_VARIANT=$(ECO_FLOW_VARIANT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	SIGNOFF_SCRIPTS=build/signoff_scripts_$(ECO_NAME)

.PHONY: eco-build eco-signoff-run eco-steps eco-timing-agree eco-added-slack eco-added-slack-case

eco-build:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-flow

eco-signoff-run:
	$(SIGNOFF) run signoff/acs_core_$(ECO_NAME).toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_RECORD)

# The reset check simulates the patched RTL in place of the frozen unit
eco-steps:
	$(MAKE) --no-print-directory eco-step-list $(ECO_STEP_SETTINGS)

.PHONY: eco-step-list eco-reset-xcheck
eco-step-list:
	scripts/run_steps.sh build/signoff_steps_$(ECO_NAME) signoff-scan-shift eco-reset-xcheck signoff-off-list \
		signoff-hold-buffers signoff-clock signoff-check-placed signoff-antenna-strict eco-added-slack

eco-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/signoff_scripts_$(ECO_NAME)/reset_xcheck \
		--replace rtl/acs_config.sv=$(ECO_COPY)/rtl/acs_config.sv

eco-timing-agree:
	$(MAKE) --no-print-directory signoff-timing-agree $(ECO_STEP_SETTINGS)

# Every path through a cell that the ECO added has at least 1 ns of setup slack at the slow corner
ECO_ADDED_MIN_NS := 1.0
eco-added-slack:
	$(PYTHON) scripts/eco_slack.py $(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(ECO_FLOW_VARIANT)/status_clear_slack.txt \
		--cells $(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(ECO_FLOW_VARIANT)/status_clear_cells.txt --min $(ECO_ADDED_MIN_NS)

eco-added-slack-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/eco_slack.py tests/cases/eco_slack_low.txt --cells tests/cases/eco_slack_cells.txt \
		--min $(ECO_ADDED_MIN_NS) > $(CASES)/eco_slack.log; test $$? -eq 1
	grep "FAIL eco_sc_dropped_count_and_3: setup slack 0.640 ns, below 1.0" $(CASES)/eco_slack.log
	grep "FAIL eco_sc_id_bit_9: no slack in the report" $(CASES)/eco_slack.log

CI_STEPS += eco-added-slack-case

# The ECO's cells in red on the final database, with lines from each touched net's driver to its loads
.PHONY: eco-picture
eco-picture:
	ACS_ODB=$(ECO_FLOW_RESULTS)/6_final.odb ACS_BOXES=$(FLOW_WORK)/eco_$(ECO_NAME).txt ACS_ECO_PREFIX=eco_sc_ \
		ACS_NETS=$(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(ECO_FLOW_VARIANT)/status_clear_nets.txt \
		openroad -no_init -exit flow/eco_boxes.tcl
	klayout -zz -r flow/eco_picture.py -rd boxes=$(FLOW_WORK)/eco_$(ECO_NAME).txt -rd png=$(FLOW_WORK)/eco_$(ECO_NAME).png -rd width=1600
	klayout -zz -r flow/eco_picture.py -rd boxes=$(FLOW_WORK)/eco_$(ECO_NAME).txt -rd png=$(FLOW_WORK)/eco_$(ECO_NAME)_cells.png \
		-rd zoom=1 -rd width=1200
