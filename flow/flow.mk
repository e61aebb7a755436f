# Physical flow targets, meant to be included by the top-level Makefile.

TPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TPE_WORK ?= $(TPE_ROOT)/build/flow
TPE_RTL_DIR ?= $(TPE_ROOT)/rtl
TPE_SDC_PARTITION ?= $(TPE_ROOT)/constraints/tpe_partition.sdc
TPE_SDC_TOP ?= $(TPE_ROOT)/constraints/tpe_top.sdc
TPE_THREADS ?= 8
# The views come from the routed database once it exists, and from the placed one before.
TPE_ABSTRACT_SOURCE ?= $(if $(wildcard $(TPE_WORK)/results/ihp-sg13g2/tpe_partition/base/6_final.odb),6_final,3_place)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
YOSYS_EXE ?= yosys

TPE_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TPE_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
TPE_SRAM_FAST_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
TPE_SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TPE_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
TPE_PART_RESULTS := $(TPE_WORK)/results/ihp-sg13g2/tpe_partition/base
TPE_TOP_RESULTS := $(TPE_WORK)/results/ihp-sg13g2/tpe_top/base

# NUM_CORES is pinned so that runs repeat exactly.
TPE_ORFS = cd $(TPE_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TPE_WORK) NUM_CORES=$(TPE_THREADS) TPE_ROOT=$(TPE_ROOT) \
  TPE_SDC_PARTITION=$(TPE_SDC_PARTITION) TPE_SDC_TOP=$(TPE_SDC_TOP)
TPE_PARTITION_FLOW = $(TPE_ORFS) DESIGN_CONFIG=$(TPE_ROOT)/flow/tpe_partition/config.mk
TPE_TOP_FLOW = $(TPE_ORFS) DESIGN_CONFIG=$(TPE_ROOT)/flow/tpe_top/config.mk

TPE_RTL_FILES = cd $(TPE_ROOT) && TPE_RTL_DIR=$(TPE_RTL_DIR) TPE_TOP=$(1) TPE_BLACKBOXES="$(2)" TPE_FILES_OUT=$(3) \
  TPE_LIBS="$(TPE_PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(TPE_SRAM_LIB)" \
  $(YOSYS_EXE) -q -c $(TPE_ROOT)/flow/scripts/rtl_files.tcl

.PHONY: flow-partition-files flow-top-files flow-partition-synth flow-partition-place flow-partition-abstract \
  flow-top-place flow-top-cts flow-top-grt flow-partition-ci flow-ir check-floorplan check-floorplan-bad flow-partition-cts flow-partition-grt \
  flow-partition-detail-route flow-partition-eco flow-partition-final flow-partition-views flow-partition-route \
  flow-partition-picture flow-partition-timing-views flow-top-detail-route flow-top-eco flow-top-final flow-top-route \
  flow-top-picture check-floorplan-routed

# FILE LISTS
flow-partition-files:
	@test -f $(TPE_SDC_PARTITION) || { echo "Missing $(TPE_SDC_PARTITION)"; exit 1; }
	@mkdir -p $(TPE_WORK)
	$(call TPE_RTL_FILES,tpe_partition,,$(TPE_WORK)/tpe_partition.files)

flow-top-files:
	@test -f $(TPE_SDC_TOP) || { echo "Missing $(TPE_SDC_TOP)"; exit 1; }
	@mkdir -p $(TPE_WORK)
	$(call TPE_RTL_FILES,tpe_top,,$(TPE_WORK)/tpe_top.files)

# PARTITION
flow-partition-synth: flow-partition-files
	$(TPE_PARTITION_FLOW) synth

flow-partition-place: flow-partition-files
	$(TPE_PARTITION_FLOW) place

flow-partition-cts: flow-partition-files
	$(TPE_PARTITION_FLOW) cts

flow-partition-grt: flow-partition-files
	$(TPE_PARTITION_FLOW) grt

flow-partition-detail-route: flow-partition-files
	$(TPE_PARTITION_FLOW) route

# The ECO reads the routed database and writes the one that the final report reads (6_1_fill), in
# place of the unused density fill. It always runs, and writes the database unchanged when nothing is left
# to fix. A run that ends without writing both files fails, whatever the tool's exit status.
# Two more passes repair hold in capture and shift, as at the top: the reset synchronizer's removal check
# against rst_n held +0.006 ns in capture at the fast corner in run 022.
flow-partition-eco: flow-partition-detail-route
	rm -f $(TPE_PART_RESULTS)/6_1_fill.odb $(TPE_PART_RESULTS)/6_1_fill.sdc
	$(TPE_PARTITION_FLOW) run RUN_SCRIPT=$(TPE_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(TPE_PART_RESULTS)/6_1_fill.odb -a -f $(TPE_PART_RESULTS)/6_1_fill.sdc \
	  || { echo "flow-partition-eco: no ECO database written"; exit 1; }
	for mode in capture shift; do \
	  export TPE_ECO_MODE=$$mode && $(TPE_PARTITION_FLOW) run RUN_SCRIPT=$(TPE_ROOT)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_$$mode || exit 1; \
	done

flow-partition-final: flow-partition-eco
	$(TPE_PARTITION_FLOW) finish

flow-partition-views: flow-partition-final
	$(call TPE_VIEWS,6_final)

flow-partition-route: flow-partition-views

flow-partition-picture: flow-partition-final
	cd $(TPE_ROOT) && $(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(TPE_PART_RESULTS)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp runs/tpe_partition.png 900

# Each corner's view is written in a session of its own. With several corners loaded, the fast view
# gets the slow clock-to-output, which hides hold misses at the top.
TPE_VIEW = cd $(TPE_ROOT) && TPE_CORNER=$(1) TPE_LIBS="$(2)" TPE_ODB=$(TPE_PART_RESULTS)/$(3).odb \
  TPE_CELL_LEFS="$(TPE_CELL_LEFS)" \
  TPE_SDC=$(TPE_SDC_PARTITION) TPE_OUT=$(TPE_PART_RESULTS) FLOW_HOME=$(FLOW_HOME) \
  timeout 1800 $(OPENROAD_EXE) -no_init -exit -threads $(TPE_THREADS) $(TPE_ROOT)/flow/scripts/abstract.tcl
TPE_VIEWS = $(call TPE_VIEW,slow,$(TPE_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_SRAM_SLOW_LIB),$(1)) && \
  $(call TPE_VIEW,typ,$(TPE_PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(TPE_SRAM_LIB),$(1)) && \
  $(call TPE_VIEW,fast,$(TPE_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(TPE_SRAM_FAST_LIB),$(1))

flow-partition-abstract: flow-partition-place
	$(call TPE_VIEWS,$(TPE_ABSTRACT_SOURCE))

# The views alone, from the routed database as it stands, with no step of the partition's flow rerun.
flow-partition-timing-views:
	@test -f $(TPE_PART_RESULTS)/6_final.odb || { echo "flow-partition-timing-views: no $(TPE_PART_RESULTS)/6_final.odb"; exit 1; }
	$(call TPE_VIEWS,6_final)
	@for corner in slow typ fast; do \
	  grep -q "^library (tpe_partition_$$corner)" $(TPE_PART_RESULTS)/tpe_partition_$$corner.lib \
	    || { echo "flow-partition-timing-views: $$corner view lacks its own library name"; exit 1; }; \
	done

# TOP
# The top reads the routed partition's views. They are made with the partition only when they are missing,
# so a top run never reruns a step of the partition.
TPE_PART_VIEW := $(TPE_PART_RESULTS)/tpe_partition_fast.lib
TPE_TOP_LOGS := $(TPE_WORK)/logs/ihp-sg13g2/tpe_top/base

$(TPE_PART_VIEW):
	$(MAKE) --no-print-directory flow-partition-route

flow-top-place: $(TPE_PART_VIEW) flow-top-files
	$(TPE_TOP_FLOW) place

flow-top-cts: flow-top-place
	$(TPE_TOP_FLOW) cts

# A spine region that wraps a gcell's capacity shows as a negative reduction in the router's resource table.
# The check fails on such a row, and on a log without the table.
TPE_GRT_CHECK = awk '/Routing resources analysis/ { rows_seen = 1 } \
  rows_seen && /^Metal[0-9]+ +(Horizontal|Vertical)/ { rows++; if ($$NF ~ /^-/) wrapped = wrapped " " $$1 } \
  END { if (!rows) { print "$(1): no routing resources table"; exit 1 } \
        if (wrapped != "") { print "$(1): capacity above the tracks on" wrapped; exit 1 } \
        print "$(1): " rows " layer rows, no capacity above the tracks" }' $(1)

flow-top-grt: flow-top-cts
	$(TPE_TOP_FLOW) grt
	@$(call TPE_GRT_CHECK,$(TPE_TOP_LOGS)/5_1_grt.log)

flow-top-detail-route: flow-top-grt
	$(TPE_TOP_FLOW) route

# As for the partition, the ECO writes the database that the final report reads, and a run that ends without
# both files fails. Two more passes repair hold in capture and shift, which the flow's func timing misses.
flow-top-eco: flow-top-detail-route
	rm -f $(TPE_TOP_RESULTS)/6_1_fill.odb $(TPE_TOP_RESULTS)/6_1_fill.sdc
	$(TPE_TOP_FLOW) run RUN_SCRIPT=$(TPE_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@test -f $(TPE_TOP_RESULTS)/6_1_fill.odb -a -f $(TPE_TOP_RESULTS)/6_1_fill.sdc \
	  || { echo "flow-top-eco: no ECO database written"; exit 1; }
	for mode in capture shift; do \
	  export TPE_ECO_MODE=$$mode && $(TPE_TOP_FLOW) run RUN_SCRIPT=$(TPE_ROOT)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_$$mode || exit 1; \
	done

# The kit has one calibrated extraction model, so the final report's SPEF serves every corner, as the
# sign-off's own extraction does.
flow-top-final: flow-top-eco
	$(TPE_TOP_FLOW) finish
	@for name in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -s $(TPE_TOP_RESULTS)/$$name || { echo "flow-top-final: no $$name"; exit 1; }; \
	done

flow-top-route: flow-top-final

flow-top-picture: flow-top-final
	cd $(TPE_ROOT) && $(or $(PYTHON_EXE),python3) scripts/layout_picture.py $(TPE_TOP_RESULTS)/6_final.gds \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp runs/tpe_top.png 900

# CI
flow-partition-ci: flow-partition-files
	$(TPE_PARTITION_FLOW) place
	cd $(TPE_ROOT) && TPE_LOG_DIR=$(TPE_WORK)/logs/ihp-sg13g2/tpe_partition/base \
	  TPE_ODB=$(TPE_PART_RESULTS)/3_place.odb TPE_SDC=$(TPE_PART_RESULTS)/3_place.sdc \
	  TPE_LIBS="$(TPE_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_SRAM_SLOW_LIB)" \
	  timeout 1200 $(OPENROAD_EXE) -no_init -exit -threads $(TPE_THREADS) $(TPE_ROOT)/flow/scripts/ci_checks.tcl

# FLOORPLAN RULES
TPE_CHECK_FLOORPLAN = cd $(TPE_ROOT) && TPE_LEVEL=$(1) TPE_CONFIG=$(2) TPE_ODB=$(3) TPE_STAGE=$(or $(4),placed) \
  timeout 600 $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

check-floorplan:
	$(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_PART_RESULTS)/3_place.odb)
	$(call TPE_CHECK_FLOORPLAN,top,flow/tpe_top/config.mk,$(TPE_TOP_RESULTS)/3_place.odb)

# The rule check must reject a configuration with the north strip mirrored, a missing database,
# a database whose chains are not stitched yet and a core grown by 100 rows at the routed band.
check-floorplan-bad: flow-partition-ci
	@out=$$($(call TPE_CHECK_FLOORPLAN,partition,tests/cases/floorplan_bad_orientation.mk,$(TPE_PART_RESULTS)/3_place.odb) 2>&1); \
	status=$$?; echo "$$out" | grep -E "^(FAIL|check_floorplan)"; \
	test $$status -ne 0 || { echo "check-floorplan-bad: the mirrored north strip passed"; exit 1; }; \
	echo "$$out" | grep -q "TPE_NORTH_ORIENT is MX, the rule is R0" || { echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@out=$$($(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_WORK)/missing.odb) 2>&1); \
	status=$$?; echo "$$out" | grep -E "^FAIL"; \
	test $$status -ne 0 || { echo "check-floorplan-bad: a missing database passed"; exit 1; }; \
	echo "$$out" | grep -q "cannot read" || { echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@out=$$($(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_PART_RESULTS)/2_floorplan.odb) 2>&1); \
	status=$$?; echo "$$out" | grep -E "^FAIL: chains"; \
	test $$status -ne 0 || { echo "check-floorplan-bad: an unstitched database passed"; exit 1; }; \
	echo "$$out" | grep -q "chains not stitched" || { echo "check-floorplan-bad: unstitched chains not reported"; exit 1; }
	@cd $(TPE_ROOT) && TPE_ODB=$(TPE_PART_RESULTS)/3_place.odb TPE_OUT=$(TPE_WORK)/floorplan_core_grown.odb \
	  timeout 300 $(OPENROAD_EXE) -no_init -exit tests/cases/floorplan_core_grown.tcl > /dev/null
	@out=$$($(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_WORK)/floorplan_core_grown.odb,routed) 2>&1); \
	status=$$?; echo "$$out" | grep -E "^FAIL: utilization"; \
	test $$status -ne 0 || { echo "check-floorplan-bad: a core grown by 100 rows passed"; exit 1; }; \
	echo "$$out" | grep -q "utilization .* is outside 50.5% to 53.5%" || { echo "check-floorplan-bad: the grown core's utilization not reported"; exit 1; }
	@echo "check-floorplan-bad: all four bad inputs failed as expected"

# The partition's routed utilization, cells and SRAMs over the core, must lie in the outline's band.
check-floorplan-routed:
	$(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_PART_RESULTS)/6_final.odb,routed)

# IR ESTIMATE
# A first static estimate at a flat activity. The top's partitions draw the partition estimate's power,
# spread along their TopMetal1 pins. The top is taken after its clock tree once that exists.
TPE_IR = cd $(TPE_ROOT) && TPE_LEVEL=$(1) TPE_ODB=$(2) TPE_SDC=$(3) TPE_LIBS="$(4)" TPE_OUT=$(5) FLOW_HOME=$(FLOW_HOME) \
  timeout 1800 $(OPENROAD_EXE) -no_init -exit -threads $(TPE_THREADS) $(TPE_ROOT)/flow/scripts/ir_estimate.tcl
TPE_TOP_IR_SOURCE ?= $(if $(wildcard $(TPE_TOP_RESULTS)/4_cts.odb),4_cts,3_place)
TPE_IR_TOP = cd $(TPE_ROOT) && TPE_ODB=$(TPE_TOP_RESULTS)/$(TPE_TOP_IR_SOURCE).odb \
  TPE_SDC=$(TPE_TOP_RESULTS)/$(TPE_TOP_IR_SOURCE).sdc \
  TPE_LIBS="$(TPE_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_PART_RESULTS)/tpe_partition_slow.lib" \
  TPE_OUT=$(TPE_WORK)/ir/tpe_top FLOW_HOME=$(FLOW_HOME) \
  timeout 1800 $(OPENROAD_EXE) -no_init -exit -threads $(TPE_THREADS) $(TPE_ROOT)/flow/scripts/ir_top.tcl

flow-ir:
	$(call TPE_IR,partition,$(TPE_PART_RESULTS)/3_place.odb,$(TPE_PART_RESULTS)/3_place.sdc,\
	  $(TPE_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(TPE_SRAM_SLOW_LIB),$(TPE_WORK)/ir/tpe_partition)
	power=$$(sed -n 's/.*power \([0-9.]*\) mW.*/\1/p' $(TPE_WORK)/ir/tpe_partition/ir_estimate.txt); \
	test -n "$$power" || { echo "No partition power in the estimate"; exit 1; }; \
	export TPE_PARTITION_MW=$$power; $(TPE_IR_TOP)
