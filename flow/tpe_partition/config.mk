# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tpe_partition
export DESIGN_NICKNAME = tpe_partition
TPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TPE_SDC_PARTITION ?= $(TPE_ROOT)/constraints/tpe_partition.sdc
export TPE_FLOW_DIR = $(TPE_ROOT)/flow
export VERILOG_FILES = $(file <$(WORK_HOME)/tpe_partition.files)
export SDC_FILE = $(TPE_SDC_PARTITION)
export TPE_SDC_FILE = $(TPE_SDC_PARTITION)

# LIBRARIES
export TPE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export TPE_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(TPE_SRAM_DIR)/lef/$(TPE_SRAM).lef
export ADDITIONAL_GDS = $(TPE_SRAM_DIR)/gds/$(TPE_SRAM).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_SRAM_DIR)/lib/$(TPE_SRAM)_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TPE_SRAM_DIR)/lib/$(TPE_SRAM)_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TPE_SRAM_DIR)/lib/$(TPE_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# SYNTHESIS
# Flat synthesis keeps the dotted register names (u_mbist.bist_enable) that the SDC names.
export SYNTH_HIERARCHICAL = 0
# The SDC sets its period through a variable, which the platform's period scan misses.
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(TPE_FLOW_DIR)/scripts/synth_scan.tcl

# FLOORPLAN
# Outline at RTL freeze: a core of 3,458 sites by 293 rows (1,659.84 x 1,107.54 um) in a die of 1,680.00 x 1,122.66 um,
# derived in the plan. The SRAM strips are flush with the west and east core edges, 90.88 um apart.
export TPE_CORE_SITES = 3458
export TPE_CORE_ROWS = 293
export TPE_MARGIN_X = 10.08
export TPE_MARGIN_Y = 7.56
export TPE_MACRO_GAP_MIN = 40
export TPE_MACRO_HALO = 20 10
export TPE_NORTH_ORIENT = R0
export TPE_SOUTH_ORIENT = MX
export TPE_SCAN_CHAINS = 8
export TPE_SCAN_ENABLE = scan_en
export TPE_SCAN_NOT_LAST = sync
export TPE_PIN_PITCH_TRACKS = 2
export TPE_PIN_FILE = $(TPE_FLOW_DIR)/pins/tpe_partition.pins
export PRE_FLOORPLAN_TCL = $(TPE_FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TPE_FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(TPE_FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 20 10
export TAPCELL_TCL = $(TPE_FLOW_DIR)/scripts/rows.tcl
# A diode fixed beside each input pin at the floorplan joins the pin's net before global routing (pin_diodes.tcl).
export TPE_PIN_DIODE_REACH = 30
export MAKE_TRACKS = $(TPE_FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(TPE_FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# POWER GRID
export PDN_TCL = $(TPE_FLOW_DIR)/scripts/pdn_partition.tcl
export TPE_STRAP_PITCH = 100
export TPE_STRAP_WIDTH = 6.0
export TPE_CHANNEL = 40

# TIMING
# Every stage before the ECO times with the capacitance that sign-off extracts at each corner.
export LAYER_PARASITICS_FILE = $(TPE_FLOW_DIR)/scripts/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TPE_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TPE_FLOW_DIR)/scripts/connect_supplies.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# The library's fanout limit of 8 holds on the tree too. The tree builder takes the 38 clock gates
# for macros and would cluster them across the whole core, so their clusters are held to 100 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -macro_clustering_size 8 -macro_clustering_max_diameter 100
export PRE_CTS_TCL = $(TPE_FLOW_DIR)/scripts/sram_clock_detach.tcl
export POST_CTS_TCL = $(TPE_FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TPE_SRAM_CLOCK_BUFFER = sg13g2_buf_8
export TPE_SRAM_CLOCK_LEAD = 0.45
export TPE_MAX_FANOUT = 8
export HOLD_SLACK_MARGIN = 0.05
export TPE_PORT_BUFFER = sg13g2_buf_4
# Sign-off extracts the slow corner with 1.12 times the flow's capacitance, which took an SRAM data pin
# 5% over its 0.595 ns slew limit, so slew and capacitance are repaired with 20% to spare.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
# Diodes at the SRAM inputs whose nets span more than 50 um (the SRAM's LEF understates what its gates take; see
# sram_diodes.tcl): 12 um off the pin edge, and a pin whose net has a diode within 40 um keeps that one.
export PRE_GLOBAL_ROUTE_TCL = $(TPE_FLOW_DIR)/scripts/port_diodes.tcl
export TPE_SRAM_DIODE_SPAN = 50
export TPE_SRAM_DIODE_REACH = 40
export TPE_SRAM_DIODE_OFFSET = 12
# The ECO puts a diode beside each gate that an input pin drives, unless one of the net's diodes lies within 10 um.
export TPE_INPUT_GATE_DIODE_REACH = 10

# ECO
export TPE_ECO_SETUP_MARGIN = 0.05
export TPE_ANTENNA_MARGIN = 10
export TPE_ECO_CAP_MARGIN = 1
export TPE_SRAM_MAX_SLEW = 0.5952
export TPE_SRAM_PIN_BUFFER = sg13g2_buf_2

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
