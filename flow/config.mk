# ORFS settings of acs_core

export DESIGN_NAME = acs_core
export DESIGN_NICKNAME = acs_core
export PLATFORM = ihp-sg13g2

ACS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export ACS_FLOW := $(ACS_ROOT)/flow
ACS_CELLS := $(ACS_ROOT)/build/cells
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist

# Kit views, read in place
export TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The stream step merges GDS_FILES only, so the SRAM's layout is named there too
export GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds

# Restricted cell list, built by scripts/cell_list.py
export CORNERS = slow fast
export SLOW_LIB_FILES = $(ACS_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(ACS_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(ACS_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export DONT_USE_CELLS = $(shell grep -v '^\#' $(ACS_CELLS)/dont_use.txt 2>/dev/null)

# Sources and constraints
ACS_FILES ?= $(shell cd $(ACS_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(ACS_ROOT)/,$(ACS_FILES))
export ACS_CONSTRAINTS = $(ACS_ROOT)/constraints
export SDC_FILE = $(ACS_CONSTRAINTS)/acs_core.sdc
export ACS_SDC = $(SDC_FILE)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1
# The platform names buf_1, which the cell list removes
override export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# Floorplan: the die is sized from the synthesized netlist in flow/floorplan.tcl
export ACS_UTILIZATION = 0.52
export ACS_ASPECT = 1.6
export ACS_CORE_MARGIN = 10.08
# The outline fixed at the RTL freeze (run freeze); empty sizes the die from the netlist again
export ACS_DIE_SIZE = 1949.76 1218.42
export ACS_MIN_CHANNEL = 150
export ACS_EAST_STRIP = 240
# Fences: on or off, the east units and the configuration by name, their growth to routing and the density they
# are held to
export ACS_FENCES = 1
export ACS_EAST_UNITS = ^(u_readout|u_fifo|u_count_out|u_link_[a-z_]*sync)[./]
export ACS_CONFIG_UNITS = ^u_config[./]
export ACS_CONFIG_WIDTH = 400
export ACS_FENCE_GROWTH = 1.15
export ACS_FENCE_DENSITY = 0.55
# New cells this close to a fence (um) that serve only its members join it before legalization
export ACS_FENCE_ADOPT_DISTANCE = 20
export ACS_MACRO_HALO = 10
export PRE_FLOORPLAN_TCL = $(ACS_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(ACS_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(ACS_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(ACS_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(ACS_FLOW)/pdn.tcl
export PRE_TAPCELL_TCL = $(ACS_FLOW)/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement, with the scan chains stitched after the first global placement
export PLACE_DENSITY = 0.60
# In routability mode global placement inflated the fences' middle cells and left each fence a
# diamond with an empty middle and crowded edges (run fa); without it they fill evenly (run fd)
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ACS_FLOW)/halos_off.tcl
export PRE_GLOBAL_PLACE_TCL = $(ACS_FLOW)/halos_off.tcl
export POST_GLOBAL_PLACE_TCL = $(ACS_FLOW)/halos_on.tcl
export PRE_DETAIL_PLACE_TCL = $(ACS_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(ACS_FLOW)/detail_place_post.tcl
# The placement improver swaps cells across the east region's edge (DPL-0008 on 24 cells)
export ENABLE_DPO = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ACS_FLOW)/scan_stitch.tcl
export ACS_SCAN_CHAINS = $(WORK_HOME)/scan_chains_$(FLOW_VARIANT).txt
export PRE_IO_PLACEMENT_TCL = $(ACS_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Clock tree. The gate cells are placed among their registers, with a driver and leaf buffers below
# each, and the tree step builds one tree above them (flow/clock_gates.tcl, the specification's
# section Clock tree); -clk_nets keeps the tree step off the nets below the gates.
export ACS_CLOCK_TREE = gated
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 250 \
	-sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -clk_nets {core_clk link_clk}
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ACS_FLOW)/sram_clock_detach.tcl
export POST_CTS_TCL = $(ACS_FLOW)/post_cts.tcl
# A clock leaf buffer further than this from the middle of its registers moves back to them (um)
export ACS_CLOCK_LEAF_DISTANCE = 60

# Antenna margin (percent) of the ECO's last repair round, and the ECO's limit (pF) on the SRAM
# outputs' load, 75% of the macro's 64 fF
export ACS_ANTENNA_MARGIN = 30
export ACS_ECO_MACRO_CAP = 0.048

# Gate pins that get a diode from the ECO, one instance and pin a line
export ACS_ECO_DIODES ?= $(ACS_FLOW)/eco_diodes.txt

# The SRAMs take their clock this far ahead of the registers that talk to them, at the slow corner, so
# that A_DIN keeps its hold time. With the gated tree, a tap on the root buffer's net gives 0.82 to
# 0.92 ns (trial cg3), so its target is 0.85 ns.
export ACS_SRAM_CLOCK_LEAD = 0.85
# Hold is repaired to 0.1 ns: sign-off read an A_DIN hold path 0.16 ns worse than the flow did
# (release 1.1 trial run, the SRAM clock branch's long tap net)
export HOLD_SLACK_MARGIN = 0.10
# The ECO repairs hold to 0.16 ns on its extraction. With 0.1 ns, the route of the touched and clock
# nets that follows left 0.039 ns at the fast corner, SRAM inputs and shadow registers first (run
# rel20c), against release 1.2's 0.093 ns.
export ACS_ECO_HOLD_MARGIN = 0.16
export ACS_ECO_HOLD_SETUP_MARGIN = 0.25
# Hold margin of input ports in the ECO, 0 to leave them to repair_timing
export ACS_ECO_PORT_HOLD_MARGIN ?= 0
# Placement and routing estimates read slow paths about 0.1 ns apart from sign-off's extraction
export SETUP_SLACK_MARGIN = 0.10
# The ECO's extraction, scaled by corner as sign-off's is, read the worst slow path 0.09 ns more
# pessimistic than sign-off on f2_eco (older cell views in sign-off), so this covers the gap both ways
export ACS_ECO_SETUP_MARGIN = 0.10

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(ACS_FLOW)/global_route_setup.tcl
# Long read-data nets from the integrators to the read-out came out of detailed routing a third
# slower than the global route estimated, so repair at global route keeps that margin
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The clock pins are placed again ahead of detailed routing, which moves nothing once the pin step
# has placed them inside the die
export PRE_DETAIL_ROUTE_TCL = $(ACS_FLOW)/detail_route_setup.tcl
# Extraction rules that sign-off uses, the same as the platform's RCX_RULES
export ACS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS ?= 0
