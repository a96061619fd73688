# Checks, CI and the full sign-off run; the repository's Makefile includes this file

SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CASES := build/ci/cases

# CI places in its own work folder, so a landing never overwrites the working flow results
CI_FLOW_WORK := $(ACS_DIR)/build/ci/flow
CI_RESULTS := $(CI_FLOW_WORK)/results/ihp-sg13g2/acs_core/base
CI_LOGS := $(CI_FLOW_WORK)/logs/ihp-sg13g2/acs_core/base
CI_ODB := $(CI_RESULTS)/3_place.odb

# The signed-off database is the second timing ECO round's variant of the flow's
FIRST_ECO_VARIANT := $(FLOW_VARIANT)_eco
SIGNED_VARIANT := $(FLOW_VARIANT)_eco2
SIGNED_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/acs_core/$(SIGNED_VARIANT)
FINAL_ODB := $(SIGNED_RESULTS)/6_final.odb
FINAL_GDS := $(SIGNED_RESULTS)/6_final.gds
FINAL_NETLIST := $(SIGNED_RESULTS)/6_final.v
SCAN_CHAINS := $(FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt
SIGNOFF_SCRIPTS ?= build/signoff_scripts
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_RECORD ?= --record

.PHONY: ci ci-signoff ci-place ci-flow ci-flow-checks ci-signoff-early ci-check-placed ci-check-spares \
	check-placed-case timing-agree-case flow-checks-case reset-xcheck reset-xcheck-case scan-shift-case hold-buffers-case gds-off-list-case check-views-case \
	check-spares-case spare-pins-case \
	signoff signoff-gds signoff-run signoff-scan-shift signoff-off-list signoff-hold-buffers signoff-clock signoff-check-placed signoff-timing-agree \
	signoff-check-spares

# CI: sign-off of sources and bench beside the flow, then the cases and the placed checks
CI_STEPS ?= +ci-signoff check-cells-case check-cell-list-case check-placed-case timing-agree-case reset-xcheck-case scan-shift-case \
	hold-buffers-case gds-off-list-case check-views-case check-spares-case reset-xcheck ci-place ci-flow-checks ci-signoff-early ci-check-placed \
	ci-check-spares spare-pins-case flow-checks-case antenna-strict-case

ci:
	scripts/run_steps.sh build/ci/steps $(CI_STEPS)

ci-signoff:
	$(SIGNOFF) run signoff/acs_core.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci

# Flow through global placement, then its constraints, macros, supplies and floorplan targets
ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory -k ci-flow-checks ci-signoff-early ci-check-placed ci-check-spares

ci-place:
	$(MAKE) --no-print-directory place FLOW_WORK=$(CI_FLOW_WORK) NUM_CORES=8

ci-flow-checks:
	$(PYTHON) scripts/flow_checks.py $(CI_ODB) --logs $(CI_LOGS) --work build/ci/flow_checks

ci-signoff-early:
	$(SIGNOFF) run signoff/acs_core.toml --early $(CI_ODB) -j 3 --out build/signoff_early

# Chains are required once the flow stitches them during placement
CI_CHAINS := $(if $(shell grep -l scan_stitch flow/config.mk),--require-chains --chains $(CI_FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt)

ci-check-placed:
	$(PYTHON) scripts/check_placed.py $(CI_CHAINS) --floorplan-log $(CI_LOGS)/2_1_floorplan.log $(CI_ODB)

ci-check-spares: cells
	$(PYTHON) scripts/check_spares.py --chains $(CI_FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt $(CI_ODB)

# Bad inputs: each check must fail on its case with the expected message
check-placed-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/check_placed.py tests/cases/placed_pin_wrong_edge.def > $(CASES)/placed_def.log; test $$? -eq 1
	grep "core_clk on east edge, expected west" $(CASES)/placed_def.log
	$(PYTHON) scripts/check_placed.py --config tests/cases/placed_config_topmetal.mk tests/cases/placed_pin_wrong_edge.def > $(CASES)/placed_config.log; test $$? -eq 1
	grep "FAIL settings MAX_ROUTING_LAYER: TopMetal1" $(CASES)/placed_config.log
	$(PYTHON) scripts/check_placed.py --floorplan-log tests/cases/floorplan_utilization_high.log tests/cases/placed_pin_wrong_edge.def > $(CASES)/placed_floorplan.log; test $$? -eq 1
	grep "FAIL utilization at the floorplan: 58.0%" $(CASES)/placed_floorplan.log
	$(PYTHON) scripts/check_placed.py tests/cases/placed_east_outside.def > $(CASES)/placed_east.log; test $$? -eq 1
	grep "FAIL east region members: 1 members, 1 outside the region" $(CASES)/placed_east.log

# A flow endpoint 0.35 ns from sign-off's must fail the 2% agreement
timing-agree-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/timing_agree.py tests/cases/timing_agree_flow.txt tests/cases/timing_agree_signoff.tsv --period 7.518 --count 2 > $(CASES)/timing_agree.log; test $$? -eq 1
	grep "FAIL setup u_b/D: flow 0.200, sign-off 0.550 ns" $(CASES)/timing_agree.log

flow-checks-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/flow_checks.py $(CI_ODB) --sdc tests/cases/flow_unmatched.sdc --modes func --work $(CASES)/flow_checks > $(CASES)/flow_checks.log; test $$? -eq 1
	grep "STA-0366\] port 'west_smaple\*' not found" $(CASES)/flow_checks.log
	grep "FAIL func check_setup: .*unconstrained endpoints" $(CASES)/flow_checks.log
	grep "FAIL func check_setup: .*[0-9] unclocked register/latch pins" $(CASES)/flow_checks.log

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/ci/reset_xcheck

reset-xcheck-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/reset_xcheck.py --work $(CASES)/reset_xcheck --replace rtl/acs_count_out.sv=tests/cases/xcheck_count_out_unreset.sv > $(CASES)/reset_xcheck.log; test $$? -eq 1
	grep "control output unknown .*count_valid=x" $(CASES)/reset_xcheck.log

scan-shift-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_tiny.v tests/cases/scan_tiny_chains.rpt --top scan_tiny \
		--hold scan_en=1 --hold rst_n=1 --work $(CASES)/scan_good
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_tiny.v tests/cases/scan_tiny_swapped.rpt --top scan_tiny \
		--hold scan_en=1 --hold rst_n=1 --work $(CASES)/scan_swapped > $(CASES)/scan_swapped.log; test $$? -eq 1
	grep "SCAN_SHIFT FAIL pass 0 chain chain_1 position 1 u_front/stage\[0\]" $(CASES)/scan_swapped.log
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_tiny.v tests/cases/scan_tiny_chains.rpt --top scan_tiny \
		--hold scan_en=1 --hold rst_n=1 --q-delay-ns 0 --work $(CASES)/scan_race > $(CASES)/scan_race.log; test $$? -eq 1
	grep "SCAN_SHIFT FAIL pass .* chain chain_1 shift-out bit" $(CASES)/scan_race.log

hold-buffers-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/hold_buffers.py tests/cases/hold_repair_excess.log --spare-area 0 > $(CASES)/hold_buffers.log; test $$? -eq 1
	grep "FAIL 9000 hold buffers, .* cells with the spares" $(CASES)/hold_buffers.log
	grep "FAIL 9000 hold buffers, .* cells without the spares" $(CASES)/hold_buffers.log

# The placed database has no clock tree, so the spare pin report must stop instead of listing nothing
spare-pins-case:
	@mkdir -p $(CASES)
	rm -f $(CASES)/spare_pins.txt
	$(MAKE) --no-print-directory spare-pins ACS_ODB=$(CI_ODB) ACS_CHAINS=$(CI_FLOW_WORK)/scan_chains_$(FLOW_VARIANT).txt \
		ACS_REPORT=$(CASES)/spare_pins.txt > $(CASES)/spare_pins.log 2>&1; test $$? -ne 0
	grep "spare pins: no leaf net found" $(CASES)/spare_pins.log
	test ! -e $(CASES)/spare_pins.txt

# The DEFs and the netlist come from tests/cases/spares_case.py and hold the faults that their first lines
# list; the final one's GDS is made here
check-spares-case: cells
	@mkdir -p $(CASES)
	$(PYTHON) scripts/check_spares.py tests/cases/spares_bad.def --chains tests/cases/spares_chains.txt > $(CASES)/check_spares.log; test $$? -eq 1
	grep "FAIL inputs: .* 1 floating (first spare_c0r0_3/B (no net)), 1 on a supply net (first spare_c1r0_5/A (VSS))" $(CASES)/check_spares.log
	grep "FAIL flip-flops tied off: .* first spare_c0r1_10/CLK on clock_leaf" $(CASES)/check_spares.log
	grep "FAIL fixed: 1 spare and tie cells not FIRM or LOCKED, .* first spare_c0r0_0 PLACED" $(CASES)/check_spares.log
	grep "FAIL names: .* first spare_c1r0 does not follow" $(CASES)/check_spares.log
	grep "FAIL tie cells: .* first spare_c1r0_tie0_lo also drives u_near1/_1_/A, outside group c1r0's spares" $(CASES)/check_spares.log
	grep "FAIL group contents: .* first c0r1 lacks sg13g2_xor2_1 0 of 1" $(CASES)/check_spares.log
	grep "FAIL outputs: .* 1 drive a net, first spare_c1r1_9/Y drives spare_used" $(CASES)/check_spares.log
	grep "FAIL group reach: .* 1 farther than 150 um .* worst u_far/_1_ at 364.0 um" $(CASES)/check_spares.log
	grep "FAIL cells: .* sg13g2_buf_1 (1 placed)" $(CASES)/check_spares.log
	grep "FAIL flip-flops outside the chains: 1 in the chain list .* first spare_c0r0_11" $(CASES)/check_spares.log
	grep "FAIL spare count: 84 spare cells" $(CASES)/check_spares.log
	grep "FAIL supplies: 222 supply pins of spare and tie cells not on a supply net, first spare_c0r0_0/VDD" $(CASES)/check_spares.log
	grep "FAIL spare area: 1473 um2 (spares 1277, tie cells 196) is 4060.00% of the core's cell area 36 um2" $(CASES)/check_spares.log
	grep "FAIL reserve: 84 spare cells within 200 um of fence config (u_config), in 4 groups, 44 two-input AND or NAND" $(CASES)/check_spares.log
	$(KLAYOUT_PYTHON) tests/cases/spares_final_gds.py tests/cases/spares_final.def $(CASES)/spares_final.gds
	$(KLAYOUT_PYTHON) scripts/check_spares.py tests/cases/spares_final.def --placed tests/cases/spares_bad.def \
		--netlist tests/cases/spares_final.v --gds $(CASES)/spares_final.gds > $(CASES)/check_spares_survival.log; test $$? -eq 1
	grep "FAIL survival in the database: 112 spare and tie cells at placement: 1 missing, 1 of another master, 1 moved or turned" \
		$(CASES)/check_spares_survival.log
	grep "FAIL survival in the netlist: 112 spare and tie cells, 2 not in spares_final.v, 2 of another cell" $(CASES)/check_spares_survival.log
	grep "FAIL survival in the GDS: 112 spare and tie cells, 4 without a placement" $(CASES)/check_spares_survival.log

# The case is GDS2 text placing sg13g2_buf_1, which the cell list removes
gds-off-list-case: cells
	@mkdir -p $(CASES)
	$(KLAYOUT_PYTHON) scripts/gds_off_list.py tests/cases/off_list_layout.gds.txt > $(CASES)/gds_off_list.log; test $$? -eq 1
	grep "off-list sg13g2_buf_1" $(CASES)/gds_off_list.log

# The LEF lacks din[1], which every other view of the small block has
check-views-case:
	@mkdir -p $(CASES)
	$(PYTHON) scripts/check_views.py --die tests/cases/views_tiny.def --lef tests/cases/views_tiny_missing_pin.lef \
		--verilog tests/cases/views_tiny.v tests/cases/views_tiny_pg.v --liberty tests/cases/views_tiny.lib \
		--sdc tests/cases/views_tiny.sdc > $(CASES)/check_views.log; test $$? -eq 1
	grep "views_tiny.v: netlist has port din\[1\] (input), which the LEF lacks" $(CASES)/check_views.log
	grep "check_views: FAIL, 4 problems" $(CASES)/check_views.log

# One gate under a Metal2 plate 460 times its area, with a diffusion that only Metal3 joins: the
# kit's deck passes it, the stricter one must not
.PHONY: antenna-strict-case signoff-antenna-strict

antenna-strict-case:
	@mkdir -p $(CASES)/antenna_strict
	$(KLAYOUT_PYTHON) tests/cases/antenna_tiny.py $(CASES)/antenna_strict/antenna_tiny.gds
	$(PYTHON) scripts/antenna_strict.py $(CASES)/antenna_strict/antenna_tiny.gds --top antenna_tiny --threads 1 \
		--work $(CASES)/antenna_strict > $(CASES)/antenna_strict.log; test $$? -eq 1
	grep "antenna_strict: 1 violations of Ant.b_Metal2" $(CASES)/antenna_strict.log
	grep "antenna_strict: FAIL 6 violations in 31 rule categories" $(CASES)/antenna_strict.log

# Full sign-off from a clean flow: release 2.0 built beside release 1.2, whose final database is the
# start of the abstract's [frozen] items, then the sign-off run with the project's steps beside it
signoff:
	scripts/run_steps.sh build/signoff_steps signoff-builds signoff-both signoff-timing-agree

signoff-builds:
	scripts/run_steps.sh build/signoff_steps_builds +release-1-2 signoff-gds

signoff-both:
	scripts/run_steps.sh build/signoff_steps_both +signoff-run signoff-scan-shift reset-xcheck reset-capture fifo-reset-edge \
		signoff-off-list signoff-hold-buffers signoff-clock signoff-check-placed signoff-check-spares signoff-antenna-strict

# Synthesis to GDS, then two timing ECO rounds, each on the routed database before it with its own
# extraction
signoff-gds:
	$(MAKE) --no-print-directory flow-clean
	$(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(FIRST_ECO_VARIANT)
	$(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(SIGNED_VARIANT)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco ECO_SOURCE=$(FLOW_VARIANT) ECO_VARIANT=$(FIRST_ECO_VARIANT)
	$(MAKE) --no-print-directory eco ECO_SOURCE=$(FIRST_ECO_VARIANT) ECO_VARIANT=$(SIGNED_VARIANT) $(ECO2_SETTINGS)

# Release 1.2 from its own commit, built by its own make in a folder of its own. A folder that already
# holds that commit's final database is kept.
RELEASE_1_2_COMMIT := c0bfffbf4265abf0fc796b9a7da7e8b096d9cae6
RELEASE_1_2_DIR := build/release_1_2
RELEASE_1_2_ODB := $(RELEASE_1_2_DIR)/build/flow/results/ihp-sg13g2/acs_core/status_clear/6_final.odb
.PHONY: release-1-2
release-1-2:
	@if test -f $(RELEASE_1_2_ODB) && test "$$(cat $(RELEASE_1_2_DIR)/commit 2>/dev/null)" = $(RELEASE_1_2_COMMIT); then \
		echo "release-1-2: kept $(RELEASE_1_2_ODB)"; exit 0; fi; \
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR) && \
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR) && \
	$(MAKE) -C $(RELEASE_1_2_DIR) --no-print-directory signoff-gds NUM_CORES=8 && \
	$(MAKE) -C $(RELEASE_1_2_DIR) --no-print-directory eco-build NUM_CORES=8 && \
	test -f $(RELEASE_1_2_ODB) && echo $(RELEASE_1_2_COMMIT) > $(RELEASE_1_2_DIR)/commit && \
	sha1sum $(RELEASE_1_2_ODB)

signoff-run:
	$(SIGNOFF) run signoff/acs_core.toml -D variant=$(SIGNED_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD)

signoff-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) --chain-count 8 --work $(SIGNOFF_SCRIPTS)/scan_shift

# Both halves run, so that a netlist miss still shows what the layout holds
signoff-off-list: cells
	$(PYTHON) scripts/check_cell_list.py $(SIGNED_RESULTS)/1_2_yosys.v $(FINAL_NETLIST) $(FINAL_ODB); netlists=$$?; \
	$(KLAYOUT_PYTHON) scripts/gds_off_list.py $(FINAL_GDS); layout=$$?; \
	test $$netlists -eq 0 -a $$layout -eq 0

signoff-hold-buffers:
	$(PYTHON) scripts/hold_buffers.py $(FINAL_ODB)

# On the flow's extraction of each corner, since the ECO leaves the nets that it routed again without
# global routes, from which the report would otherwise estimate them
signoff-clock:
	$(MAKE) --no-print-directory extract-corners ACS_STAGE=6_final FLOW_VARIANT=$(SIGNED_VARIANT)
	$(MAKE) --no-print-directory clock-report ACS_STAGE=6_final FLOW_VARIANT=$(SIGNED_VARIANT) \
		ACS_SPEF_PREFIX=$(FLOW_WORK)/spef_$(SIGNED_VARIANT)_6_final

# The flow's corner extraction against sign-off on the 20 worst endpoints of the function mode, within
# 2% of the core clock's period
CORE_PERIOD := 7.518
AGREE_WORK := $(FLOW_WORK)/timing_$(SIGNED_VARIANT)_6_final_func
signoff-timing-agree:
	$(MAKE) --no-print-directory extract-corners ACS_STAGE=6_final FLOW_VARIANT=$(SIGNED_VARIANT)
	$(MAKE) --no-print-directory mode-timing ACS_STAGE=6_final FLOW_VARIANT=$(SIGNED_VARIANT) ACS_MODES=func \
		ACS_SPEF_PREFIX=$(FLOW_WORK)/spef_$(SIGNED_VARIANT)_6_final
	$(PYTHON) scripts/timing_agree.py $(AGREE_WORK)_slow.txt.endpoints $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv --period $(CORE_PERIOD); slow=$$?; \
	$(PYTHON) scripts/timing_agree.py $(AGREE_WORK)_fast.txt.endpoints $(SIGNOFF_OUT)/timing/func/fast_1p32V_m40C/sta.tsv --period $(CORE_PERIOD); fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# The kit's antenna deck with a diode counted only from the metal that joins it (about 10 minutes)
signoff-antenna-strict:
	$(PYTHON) scripts/antenna_strict.py $(FINAL_GDS) --work $(SIGNOFF_SCRIPTS)/antenna_strict --threads 4

signoff-check-placed:
	$(PYTHON) scripts/check_placed.py --require-chains --chains $(SCAN_CHAINS) \
		--floorplan-log $(FLOW_WORK)/logs/ihp-sg13g2/acs_core/$(FLOW_VARIANT)/2_1_floorplan.log $(FINAL_ODB)

# The signed variant is an ECO on the flow variant's routed database, so the spares are held to the
# flow variant's placement. The GDS is read with the klayout module.
signoff-check-spares: cells
	$(KLAYOUT_PYTHON) scripts/check_spares.py --chains $(SCAN_CHAINS) --placed $(FLOW_RESULTS)/3_place.odb \
		--netlist $(FINAL_NETLIST) --gds $(FINAL_GDS) $(FINAL_ODB)
