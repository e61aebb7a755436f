# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tpe_top
export DESIGN_NICKNAME = tpe_top
TPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TPE_SDC_TOP ?= $(TPE_ROOT)/constraints/tpe_top.sdc
export TPE_FLOW_DIR = $(TPE_ROOT)/flow
export VERILOG_FILES = $(file <$(WORK_HOME)/tpe_top.files)
export SDC_FILE = $(TPE_SDC_TOP)
export TPE_SDC_FILE = $(TPE_SDC_TOP)

# LIBRARIES
# The partition enters as its abstract: LEF and one Liberty view a corner. A top run can point this at a
# copy of the views, so that a partition rerun beside it does not change them halfway.
export TPE_PARTITION_VIEWS ?= $(WORK_HOME)/results/ihp-sg13g2/tpe_partition/base
export ADDITIONAL_LEFS = $(TPE_PARTITION_VIEWS)/tpe_partition.lef
export ADDITIONAL_GDS = $(TPE_PARTITION_VIEWS)/6_final.gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_PARTITION_VIEWS)/tpe_partition_slow.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(TPE_PARTITION_VIEWS)/tpe_partition_typ.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TPE_PARTITION_VIEWS)/tpe_partition_fast.lib
# Synthesis reads the partition's RTL before it is made a black box, so it needs the SRAM's view too.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_BLACKBOXES = tpe_partition
export SYNTH_HIERARCHICAL = 0
# The SDC sets its period through a variable, which the platform's period scan misses.
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(TPE_FLOW_DIR)/scripts/synth_scan.tcl

# FLOORPLAN
# The margins are whole multiples of the routing pitches (0.48 um across, 0.42 um up), so the side pins of
# every partition and the south pins of the west column lie on the top's tracks. The columns stand 16 supply
# strap pitches apart (1,669.12 um), which the top's TopMetal1 straps need to continue both columns' pins, so
# the east column's south pins lie 0.16 um off the Metal2 tracks.
export TPE_CHANNEL = 40
export TPE_SPINE_MIN = 200
export TPE_SPINE_UTILIZATION = 0.45
export TPE_MARGIN_X = 40.32
export TPE_MARGIN_Y = 69.72
export TPE_CORE_INSET_X = 10.08
export TPE_CORE_INSET_Y = 7.56
export TPE_PART0_ORIENT = R0
export TPE_PART1_ORIENT = MX
export TPE_PART2_ORIENT = MX
export TPE_PART3_ORIENT = R0
export TPE_SCAN_CHAINS = 8
export TPE_SCAN_ENABLE = scan_en
export TPE_SCAN_EXCLUDE_CLOCKS = tck
export TPE_SCAN_NOT_LAST = sync
export TPE_PIN_PITCH_TRACKS = 2
export TPE_PIN_FILE = $(TPE_FLOW_DIR)/pins/tpe_top.pins
export PRE_FLOORPLAN_TCL = $(TPE_FLOW_DIR)/scripts/floorplan_top.tcl
export POST_FLOORPLAN_TCL = $(TPE_FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(TPE_FLOW_DIR)/scripts/partition_place.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(TPE_FLOW_DIR)/scripts/rows_top.tcl
# The chip drives the top's inputs across the die; each gets a diode fixed beside its pin (pin_diodes.tcl).
export TPE_PIN_DIODE_REACH = 30
export MAKE_TRACKS = $(TPE_FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(TPE_FLOW_DIR)/scripts/fastroute_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# POWER GRID
export PDN_TCL = $(TPE_FLOW_DIR)/scripts/pdn_top.tcl
export TPE_TOP_STRAP_WIDTH = 10.0
export TPE_TOP_STRAP_PITCH = 100
export TPE_TAPS = 5
export POST_PDN_TCL = $(TPE_FLOW_DIR)/scripts/pdn_top_post.tcl

# TIMING
# Every stage before the ECO times with the capacitance that sign-off extracts at each corner.
export LAYER_PARASITICS_FILE = $(TPE_FLOW_DIR)/scripts/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TPE_FLOW_DIR)/scripts/clock_muxes_top.tcl
export POST_GLOBAL_PLACE_TCL = $(TPE_FLOW_DIR)/scripts/scan_stitch_top.tcl
export PRE_RESIZE_TCL = $(TPE_FLOW_DIR)/scripts/sdc_after_scan.tcl
export PRE_DETAIL_PLACE_TCL = $(TPE_FLOW_DIR)/scripts/sdc_after_scan.tcl
export POST_DETAIL_PLACE_TCL = $(TPE_FLOW_DIR)/scripts/connect_supplies.tcl
export TPE_PORT_BUFFER = sg13g2_buf_4
export TNS_END_PERCENT = 100

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TPE_FLOW_DIR)/scripts/cts_top_pre.tcl
export POST_CTS_TCL = $(TPE_FLOW_DIR)/scripts/cts_top.tcl
export TPE_MAX_FANOUT = 8
export HOLD_SLACK_MARGIN = 0.08
# Sign-off extracts the slow corner with more capacitance than the flow estimates, so slew and capacitance
# are repaired with 20% to spare, as in the partition.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TPE_FLOW_DIR)/scripts/route_top_pre.tcl

# ECO
export TPE_ECO_SETUP_MARGIN = 0.05
export TPE_ANTENNA_MARGIN = 10
export TPE_ECO_CAP_MARGIN = 1
# Test-mode hold buffers stay off nets with less func setup slack than this, a dlygate4sd3 at the slow corner
# (0.60 ns) and the setup margin, since those passes do not time func (eco.tcl).
export TPE_ECO_GUARD_NS = 0.7
# Drives a partition output's net from beside the pin where a gate far off broke the antenna rule (eco.tcl).
export TPE_PARTITION_PIN_BUFFER = sg13g2_buf_2

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
