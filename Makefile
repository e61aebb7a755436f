# Trajectory persistence engine: build, test and sign-off targets.

SHELL := /bin/bash
NUM_CORES ?= 8
TPE_THREADS ?= $(NUM_CORES)
SIGNOFF_CORES ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3
OUT := build/signoff

include flow/flow.mk

.PHONY: test model model-test function function-partition function-top early early-partition early-top \
  flow-top-synth check-floorplan-partition lint

# CI
# The two function runs go in the background beside the flow, whose own make must run alone.
test: model-test
	@mkdir -p $(OUT)
	$(MAKE) --no-print-directory function-partition > $(OUT)/test-function-partition.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory function-top > $(OUT)/test-function-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory flow-partition-ci early check-floorplan-partition check-floorplan-bad antenna-strict-bad \
	  views-bad grid-current-bad bist-faults-rtl bist-faults-bad bist-status-rtl bist-status-bad; flow=$$?; \
	wait $$partition; partition_status=$$?; wait $$top; top_status=$$?; \
	cat $(OUT)/test-function-partition.log $(OUT)/test-function-top.log; \
	echo "function-partition exit $$partition_status, function-top exit $$top_status, flow and checks exit $$flow"; \
	test $$flow -eq 0 -a $$partition_status -eq 0 -a $$top_status -eq 0

# MODELS
model:
	$(MAKE) -C model model

model-test:
	$(PYTHON) model/test_model.py

# FUNCTION
function: function-partition function-top

function-partition:
	$(SIGNOFF) run signoff/tpe_partition.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(OUT)/ci-partition-function

function-top:
	$(SIGNOFF) run signoff/tpe_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(OUT)/ci-top-function

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module tpe_top $$($(PYTHON) -c \
	  'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# EARLY CONSTRAINT CHECKS
early: early-partition early-top

early-partition: flow-partition-ci
	$(SIGNOFF) run signoff/tpe_partition.toml -j $(SIGNOFF_CORES) --early $(TPE_PART_RESULTS)/3_place.odb \
	  --out $(OUT)/ci-partition-early

# The early run needs only the top's netlist, not the database that reads the partition's views.
flow-top-synth: flow-top-files
	$(TPE_TOP_FLOW) $(TPE_TOP_RESULTS)/1_2_yosys.v

early-top: flow-top-synth
	$(SIGNOFF) run signoff/tpe_top.toml -j $(SIGNOFF_CORES) --early $(TPE_TOP_RESULTS)/1_2_yosys.v \
	  --out $(OUT)/ci-top-early

# FLOORPLAN RULES
check-floorplan-partition: flow-partition-ci
	$(call TPE_CHECK_FLOORPLAN,partition,flow/tpe_partition/config.mk,$(TPE_PART_RESULTS)/3_place.odb)

# SIGN-OFF
# Both levels from the committed files to GDS, the command on each level, then the project's own checks. Every step
# runs even when an earlier one fails, and the target fails if any did.
include scripts/signoff_timing.mk
include scripts/signoff_sim.mk
include scripts/bist_faults.mk
include scripts/antenna_strict.mk
include scripts/views.mk
include scripts/grid_current.mk
include scripts/shift_timed.mk

.PHONY: signoff signoff-checks signoff-partition signoff-top signoff-partition-shift signoff-top-shift signoff-scripts \
  signoff-after signoff-after-partition signoff-after-top

# Each level runs whole twice, once for each IR workload (func and shift, see the configurations' power
# section), the two side by side. The project's own checks run beside them, since they read only the flow's
# databases. SIGNOFF_FLAGS = --record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_SHIFT = -D suffix=-shift -D "workload=test=shift +period_ns=40" -D power_mode=shift \
  -D power_from=shift_from_ns -D power_to=shift_to_ns
SIGNOFF_PAIR = $(MAKE) --no-print-directory $(1) > $(OUT)/$(1).log 2>&1 & first=$$!; \
  $(MAKE) --no-print-directory $(2) > $(OUT)/$(2).log 2>&1 & second=$$!; \
  wait $$first || status=1; wait $$second || status=1; tail -n 3 $(OUT)/$(1).log $(OUT)/$(2).log

signoff:
	@status=0; \
	$(MAKE) --no-print-directory flow-partition-route || status=1; \
	$(MAKE) --no-print-directory flow-top-route || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "make signoff: exit $$status"; \
	test $$status -eq 0

# The sign-off runs and the own checks on the databases as built.
signoff-checks:
	@status=0; mkdir -p $(OUT); \
	$(MAKE) --no-print-directory signoff-scripts > $(OUT)/signoff-scripts.log 2>&1 & scripts=$$!; \
	$(call SIGNOFF_PAIR,signoff-partition,signoff-partition-shift); \
	$(MAKE) --no-print-directory signoff-after-partition > $(OUT)/signoff-after-partition.log 2>&1 & partition=$$!; \
	$(call SIGNOFF_PAIR,signoff-top,signoff-top-shift); \
	$(MAKE) --no-print-directory signoff-after > $(OUT)/signoff-after.log 2>&1 || status=1; \
	wait $$partition || status=1; \
	$(MAKE) --no-print-directory signoff-after-top > $(OUT)/signoff-after-top.log 2>&1 || status=1; \
	wait $$scripts || status=1; tail -n 20 $(OUT)/signoff-scripts.log; tail -n 30 $(OUT)/signoff-after-partition.log; \
	tail -n 40 $(OUT)/signoff-after.log; tail -n 30 $(OUT)/signoff-after-top.log; \
	echo "make signoff-checks: exit $$status"; \
	test $$status -eq 0

signoff-partition:
	$(SIGNOFF) run signoff/tpe_partition.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(OUT)/tpe_partition

signoff-partition-shift:
	$(SIGNOFF) run signoff/tpe_partition.toml $(SIGNOFF_SHIFT) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) \
	  --out $(OUT)/tpe_partition-shift

signoff-top:
	$(SIGNOFF) run signoff/tpe_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(OUT)/tpe_top

# The top's shift run reads the partition's shift run's report.
signoff-top-shift:
	$(SIGNOFF) run signoff/tpe_top.toml $(SIGNOFF_SHIFT) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(OUT)/tpe_top-shift

# The own checks that read the sign-off runs' own outputs (grid currents, extraction). The partition's timed shift
# runs start as soon as its sign-off runs end, beside the top's, and the pruning check needs no top SDF there. The top's
# chains follow them, because their SDF step writes the partition's SDF again.
signoff-after-partition:
	$(MAKE) --no-print-directory -k -j 4 shift-timed-partition shift-timed-bad shift-timed-prune-check \
	  shift-timed-prune-check-bad TIMED_CHAINS_INPUTS=sdf-partition

signoff-after:
	$(MAKE) --no-print-directory -k grid-current

signoff-after-top:
	$(MAKE) --no-print-directory -k shift-timed-top-chains shift-timed-top-bad

signoff-scripts:
	$(MAKE) --no-print-directory -k signoff-timing sim-signoff signoff-timing-bad antenna-strict antenna-strict-bad \
	  check-floorplan-routed bist-faults-netlist
