# Flow targets; the repository's Makefile includes this file

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
ACS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(ACS_DIR)/build/flow
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ACS_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(FLOW_VARIANT)

.PHONY: cells check-cells check-cells-case check-cell-list-case synth floorplan place cts route gds flow-clean report-place route-estimate clock-report spare-pins mode-timing eco picture unit-picture

cells: build/cells/allowed.txt

build/cells/allowed.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out build/cells

# The kept bad netlist must fail with off-list instances (exit 1), not with a read error
check-cells-case: cells
	$(PYTHON) scripts/check_cell_list.py tests/cases/off_list_netlist.v; test $$? -eq 1

# A removal set naming a cell that the kit lacks must stop the build of the views
check-cell-list-case:
	! $(PYTHON) scripts/cell_list.py --out build/cells/case --expect tests/cases/cell_list_expect_missing.txt

check-cells: cells
	$(PYTHON) scripts/check_cell_list.py $(FLOW_RESULTS)/1_2_yosys.v $(wildcard $(FLOW_RESULTS)/3_place.odb)

synth: cells
	$(ORFS) synth
	$(PYTHON) flow/unit_cells.py $(FLOW_RESULTS)/1_2_yosys.v > $(FLOW_WORK)/unit_cells_$(FLOW_VARIANT).txt
	$(PYTHON) scripts/check_cell_list.py $(FLOW_RESULTS)/1_2_yosys.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(FLOW_VARIANT) $(FLOW_WORK)/logs/ihp-sg13g2/acs_core/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(FLOW_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/acs_core/$(FLOW_VARIANT)

# Figures and picture of the placed database
report-place:
	$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_place \
		ACS_ODB=$(FLOW_RESULTS)/3_place.odb ACS_REPORT=$(FLOW_WORK)/place_$(FLOW_VARIANT).txt ACS_DEF=$(FLOW_WORK)/place_$(FLOW_VARIANT).def
	klayout -zz -r flow/picture.py -rd def=$(FLOW_WORK)/place_$(FLOW_VARIANT).def -rd png=$(FLOW_WORK)/place_$(FLOW_VARIANT).png

# Picture of the final database of a variant
picture:
	ACS_ODB=$(FLOW_RESULTS)/6_final.odb ACS_DEF=$(FLOW_WORK)/final_$(FLOW_VARIANT).def openroad -no_init -exit flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd def=$(FLOW_WORK)/final_$(FLOW_VARIANT).def -rd png=$(FLOW_WORK)/final_$(FLOW_VARIANT).png

# Floorplan picture by unit of a database, at run-record and README widths
unit-picture: ACS_ODB ?= $(FLOW_RESULTS)/6_final.odb
unit-picture: ACS_PNG ?= $(FLOW_WORK)/units_$(FLOW_VARIANT).png
unit-picture: ACS_PNG_SMALL ?= $(basename $(ACS_PNG))_small.png
unit-picture:
	mkdir -p $(dir $(ACS_PNG)) $(dir $(ACS_PNG_SMALL))
	ACS_ODB=$(ACS_ODB) ACS_BOXES=$(basename $(ACS_PNG)).txt openroad -no_init -exit flow/unit_boxes.tcl
	klayout -zz -r flow/unit_picture.py -rd boxes=$(basename $(ACS_PNG)).txt -rd png=$(ACS_PNG) -rd width=1600
	klayout -zz -r flow/unit_picture.py -rd boxes=$(basename $(ACS_PNG)).txt -rd png=$(ACS_PNG_SMALL) -rd width=800

# Global routing estimate of the placed database, without the clock tree
route-estimate:
	$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate \
		ACS_ODB=$(FLOW_RESULTS)/3_place.odb ACS_CONGESTION=$(FLOW_WORK)/congestion_$(FLOW_VARIANT).rpt

# Clock tree figures of a database at both corners, one corner a session
ACS_STAGE ?= 4_cts
ACS_SPEF ?=
clock-report:
	for corner in slow fast; do \
		spef=$(ACS_SPEF); test -z "$(ACS_SPEF_PREFIX)" || spef=$(ACS_SPEF_PREFIX)_$$corner.spef; \
		$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			ACS_CORNER=$$corner ACS_ODB=$(FLOW_RESULTS)/$(ACS_STAGE).odb ACS_SPEF=$$spef \
			ACS_REPORT=$(FLOW_WORK)/clock_$(FLOW_VARIANT)_$(ACS_STAGE)_$$corner.txt || exit 1; \
	done

# Free clock leaf, core reset and scan_en pins and chain flops near each spare flip-flop group, by
# default on the signed-off database; ACS_RUN names the run in the report's header
spare-pins: ACS_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(FLOW_VARIANT)_eco2/6_final.odb
spare-pins: ACS_CHAINS ?= $(FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt
spare-pins: ACS_REPORT ?= $(FLOW_WORK)/spare_pins_$(FLOW_VARIANT)_eco2.txt
spare-pins: ACS_RUN ?=
spare-pins:
	mkdir -p $(dir $(ACS_REPORT))
	ACS_ODB=$(ACS_ODB) ACS_CHAINS=$(ACS_CHAINS) ACS_REPORT=$(ACS_REPORT) ACS_RUN=$(ACS_RUN) \
		openroad -no_init -exit -threads 4 flow/spare_pins.tcl

# Slack in each sign-off mode at both corners, one mode and corner a session; with ACS_SPEF_PREFIX,
# each corner reads its own parasitics file
ACS_SPEF_PREFIX ?=
ACS_MODES ?= func shift
mode-timing:
	for mode in $(ACS_MODES); do for corner in slow fast; do \
		spef=$(ACS_SPEF); test -z "$(ACS_SPEF_PREFIX)" || spef=$(ACS_SPEF_PREFIX)_$$corner.spef; \
		$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=mode_timing_$${mode}_$$corner \
			ACS_MODE=$$mode ACS_CORNER=$$corner ACS_ODB=$(FLOW_RESULTS)/$(ACS_STAGE).odb ACS_SPEF=$$spef \
			ACS_REPORT=$(FLOW_WORK)/timing_$(FLOW_VARIANT)_$(ACS_STAGE)_$${mode}_$$corner.txt || exit 1; \
	done; done

# Worst setup path at the slow corner from one register (ACS_PATH_FROM, a cell name), function mode,
# on the corner file of ACS_SPEF_PREFIX
ACS_PATH_FROM ?=
path-from:
	$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=path_from ACS_MODE=func ACS_CORNER=slow \
		ACS_ODB=$(FLOW_RESULTS)/$(ACS_STAGE).odb ACS_SPEF=$(ACS_SPEF_PREFIX)_slow.spef ACS_PATH_FROM='$(ACS_PATH_FROM)' \
		ACS_REPORT=$(FLOW_WORK)/path_$(FLOW_VARIANT)_$(ACS_STAGE)
	test -s $(FLOW_WORK)/path_$(FLOW_VARIANT)_$(ACS_STAGE).from

# Parasitics of a routed stage at the three corners, extracted as sign-off extracts them
extract-corners:
	$(ORFS) run RUN_SCRIPT=$(ACS_DIR)/flow/extract_db.tcl RUN_LOG_NAME_STEM=extract_corners \
		ACS_ODB=$(FLOW_RESULTS)/$(ACS_STAGE).odb ACS_SPEF_PREFIX=$(FLOW_WORK)/spef_$(FLOW_VARIANT)_$(ACS_STAGE)

# Timing ECO on a routed variant, finished into a variant of its own: repair on the own extraction,
# the route of the touched nets, the wires that the router only wrote again brought back, fill and
# the extraction read back, then the flow's report and GDS steps
ECO_SOURCE ?= $(FLOW_VARIANT)
ECO_VARIANT ?= $(ECO_SOURCE)_eco
# The second round starts from the first round's routes, so its extraction holds no estimate. It
# repairs what the first round's route left, hold to 0.13 ns and the input ports' hold to 0.25 ns, and
# adds the diodes of its own list. After one round, sign-off read setup -0.095 ns at the slow corner on
# two drain_marks paths and hold 0.054 ns at the fast corner on scan inputs (run rel21a). The ECO
# reads the constraints before its parasitics, so its port budgets are off by up to 0.27 ns, and the
# port margin is set against that.
ECO2_SETTINGS := ACS_ECO_HOLD_MARGIN=0.13 ACS_ECO_PORT_HOLD_MARGIN=0.25 ACS_ECO_DIODES=$(ACS_DIR)/flow/eco2_diodes.txt
ECO_START = $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(ECO_SOURCE)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/acs_core/$(ECO_VARIANT)
ORFS_ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ACS_DIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES)
eco:
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(ACS_DIR)/flow/extract_db.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		ACS_ODB=$(ECO_START)/6_final.odb ACS_SPEF_PREFIX=$(ECO_RESULTS)/eco_source
	$(ORFS_ECO) run RUN_SCRIPT=$(ACS_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ACS_ECO_SOURCE=$(ECO_START)
	$(PYTHON) scripts/eco_wires.py $(ECO_START)/6_final.def $(ECO_RESULTS)/5_eco_routed.def \
		--touched $(ECO_REPORTS)/eco_nets.txt --restore $(ECO_REPORTS)/eco_restore.txt \
		--rerouted $(ECO_REPORTS)/eco_rerouted.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(ACS_DIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_5_eco_finish ACS_ECO_SOURCE=$(ECO_START)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds

# Core clock nets by gate group: stars from each driver before routing, wires after it
.PHONY: clock-picture
clock-picture: ACS_ODB ?= $(FLOW_RESULTS)/$(ACS_STAGE).odb
clock-picture: ACS_PNG ?= $(FLOW_WORK)/clock_$(FLOW_VARIANT).png
clock-picture:
	mkdir -p $(dir $(ACS_PNG))
	ACS_ODB=$(ACS_ODB) ACS_BOXES=$(basename $(ACS_PNG)).txt openroad -no_init -exit flow/clock_boxes.tcl
	klayout -zz -r flow/clock_picture.py -rd boxes=$(basename $(ACS_PNG)).txt -rd png=$(ACS_PNG) -rd width=1600

# Gate groups of a placed database for the clock plan (doc/spec.rst, section Clock tree)
.PHONY: clock-plan
clock-plan: ACS_ODB ?= $(FLOW_RESULTS)/3_place.odb
clock-plan:
	ACS_ODB=$(ACS_ODB) ACS_REPORT=$(FLOW_WORK)/clock_plan_$(FLOW_VARIANT).txt openroad -no_init -exit flow/clock_plan.tcl

# Tree stage alone on another variant's placed database, then the clock report, to judge a clock
# structure before routing: make clock-trial FLOW_VARIANT=NEW TRIAL_FROM=fd
TRIAL_FROM ?= fd
TRIAL_FILES := 1_synth.sdc 1_2_yosys.v 1_2_yosys.sdc 2_floorplan.sdc 3_place.odb 3_place.sdc clock_period.txt mem.json
.PHONY: clock-trial
clock-trial:
	$(MAKE) --no-print-directory flow-clean
	mkdir -p $(FLOW_RESULTS)
	cp $(addprefix $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(TRIAL_FROM)/,$(TRIAL_FILES)) $(FLOW_RESULTS)/
	cp $(FLOW_WORK)/scan_chains_$(TRIAL_FROM).txt $(FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt
	$(ORFS) do-cts
	$(MAKE) --no-print-directory clock-report ACS_STAGE=4_cts
