STA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
FLOW_HOME ?= /opt/orfs/flow
STA_EXE ?= sta
STA_OPENROAD ?= openroad
STA_TIMEOUT ?= 3600
STA_MODES := func shift capture bist
STA_RESULTS ?= $(STA_ROOT)/build/flow/results/ihp-sg13g2
STA_PARTITION_ODB ?= $(STA_RESULTS)/tpe_partition/base/6_final.odb
STA_TOP_ODB ?= $(STA_RESULTS)/tpe_top/base/6_final.odb
STA_PARTITION_VIEW ?= $(STA_RESULTS)/tpe_partition/base/tpe_partition_slow.lib
STA_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STA_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Development runs on a top that is not routed yet set this on make's command line. A value from the
# environment is ignored, and sign-off never sets it.
TPE_ALLOW_NO_TOP_SPEF := 0
STA_WORK ?= $(STA_ROOT)/build/sta/$(if $(filter 1,$(TPE_ALLOW_NO_TOP_SPEF)),development,final)
STA_TOP_SPEF = $(if $(filter 1,$(TPE_ALLOW_NO_TOP_SPEF)),$(STA_WORK)/top/estimate.spef,$(STA_WORK)/top/$(1).spef)

.PHONY: sta-extract sta-flat-runs flat-timing launch-separation hold-buffers signoff-timing timing-cts \
  signoff-timing-bad

# A failed or timed-out command prints its FAIL lines, or one of its own: $(1) names it, $(2) is its log.
STA_GUARD = { status=$$?; if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out"; \
  else grep -E "^(FAIL|Error)" $(2) || echo "FAIL: $(1) exited with $$status, see $(2)"; fi; exit 1; }

# NETLISTS AND PARASITICS
STA_EXTRACT = TPE_ODB=$(1) TPE_OUT=$(STA_WORK)/$(2) TPE_ALLOW_NO_TOP_SPEF=$(3) FLOW_HOME=$(FLOW_HOME) \
  timeout $(STA_TIMEOUT) $(STA_OPENROAD) -no_init -exit -threads 1 scripts/extract_level.tcl \
  > $(STA_WORK)/extract_$(2).log 2>&1 || $(call STA_GUARD,extract_level $(2),$(STA_WORK)/extract_$(2).log)

sta-extract:
	@mkdir -p $(STA_WORK)
	@cd $(STA_ROOT) && \
	( $(call STA_EXTRACT,$(STA_PARTITION_ODB),partition,0) ) & partition=$$!; \
	( $(call STA_EXTRACT,$(STA_TOP_ODB),top,$(TPE_ALLOW_NO_TOP_SPEF)) ) & top=$$!; \
	wait $$partition; partition_status=$$?; wait $$top; top_status=$$?; \
	test $$partition_status -eq 0 -a $$top_status -eq 0

# FLAT TIMING
# One session for each mode and corner. The two corners run side by side and record their status, so
# that the launch separation check still gets its tables when a mode fails.
STA_FLAT = TPE_MODE=$(2) TPE_CORNER=$(1) TPE_TOP_NETLIST=$(STA_WORK)/top/netlist.v \
  TPE_PARTITION_NETLIST=$(STA_WORK)/partition/netlist.v TPE_TOP_SPEF=$(call STA_TOP_SPEF,$(1)) \
  TPE_PARTITION_SPEF=$(STA_WORK)/partition/$(1).spef TPE_ALLOW_NO_TOP_SPEF=$(TPE_ALLOW_NO_TOP_SPEF) \
  TPE_OUT=$(STA_WORK)/flat FLOW_HOME=$(FLOW_HOME) \
  timeout $(STA_TIMEOUT) $(STA_EXE) -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl

sta-flat-runs: sta-extract
	@rm -rf $(STA_WORK)/flat && mkdir -p $(STA_WORK)/flat
	@cd $(STA_ROOT) && for corner in slow fast; do \
	  ( for mode in $(STA_MODES); do \
	      $(call STA_FLAT,$$corner,$$mode) > $(STA_WORK)/flat/$${corner}_$$mode.log 2>&1; \
	      echo $$? > $(STA_WORK)/flat/$${corner}_$$mode.status; \
	    done ) & \
	done; wait

flat-timing: sta-flat-runs
	@failed=0; for corner in slow fast; do for mode in $(STA_MODES); do \
	  name=$(STA_WORK)/flat/$${corner}_$$mode; status=$$(cat $$name.status); \
	  if [ "$$status" = 124 ]; then echo "FAIL: flat_timing $$corner $$mode timed out after $(STA_TIMEOUT) s"; failed=1; \
	  elif [ "$$status" != 0 ]; then grep -E "^(FAIL|Error)" $$name.log \
	    || echo "FAIL: flat_timing $$corner $$mode exited with $$status, see $$name.log"; failed=1; \
	  elif [ ! -s $$name.result ]; then echo "FAIL: flat_timing $$corner $$mode wrote no result"; failed=1; fi; \
	  grep -h WARNING $$name.log | sort -u; \
	done; done; \
	cat $(STA_WORK)/flat/*.result 2>/dev/null | tee $(STA_WORK)/flat/summary.txt; \
	test $$failed -eq 0 && echo "flat-timing: every mode and corner passed"

# LAUNCH SEPARATION
launch-separation: sta-flat-runs
	@cd $(STA_ROOT) && set -o pipefail && \
	TPE_ARRIVALS="$(STA_WORK)/flat/slow_shift.arrivals $(STA_WORK)/flat/fast_shift.arrivals" \
	  timeout $(STA_TIMEOUT) tclsh scripts/launch_separation.tcl | tee $(STA_WORK)/launch_separation.txt

# HOLD BUFFERS
STA_HOLD = TPE_ODB=$(1) TPE_LIBS="$(2)" FLOW_HOME=$(FLOW_HOME) \
  timeout $(STA_TIMEOUT) $(STA_OPENROAD) -no_init -exit -threads 1 scripts/hold_buffers.tcl \
  > $(STA_WORK)/hold_buffers_$(3).log 2>&1 || $(call STA_GUARD,hold_buffers $(3),$(STA_WORK)/hold_buffers_$(3).log)

hold-buffers:
	@mkdir -p $(STA_WORK)
	@cd $(STA_ROOT) && status=0; \
	( $(call STA_HOLD,$(STA_PARTITION_ODB),$(STA_CELL_LIB) $(STA_SRAM_LIB),partition) ) || status=1; \
	( $(call STA_HOLD,$(STA_TOP_ODB),$(STA_CELL_LIB) $(STA_PARTITION_VIEW),top) ) || status=1; \
	grep -h -E "^(hold_buffers|  )" $(STA_WORK)/hold_buffers_partition.log $(STA_WORK)/hold_buffers_top.log; \
	exit $$status

# SIGN-OFF
# Every check runs even when an earlier one fails.
signoff-timing:
	@$(MAKE) --no-print-directory -f $(STA_MAKEFILE) -k flat-timing launch-separation hold-buffers

# The top after its clock tree, with placement-estimated parasitics: figures for development only.
timing-cts:
	@$(MAKE) --no-print-directory -f $(STA_MAKEFILE) -k flat-timing launch-separation hold-buffers TPE_ALLOW_NO_TOP_SPEF=1 \
	  STA_TOP_ODB=$(STA_RESULTS)/tpe_top/base/4_cts.odb

# BAD INPUTS
# Each case must fail, and for its own reason. The tiny two-level netlist passes with its plain SDC and
# SPEF first, so that the failures come from the bad part alone.
STA_BAD = $(STA_ROOT)/build/sta/bad
STA_TINY = TPE_MODE=func TPE_CORNER=slow TPE_TOP_NETLIST=tests/cases/flat_tiny_top.v \
  TPE_PARTITION_NETLIST=tests/cases/flat_tiny_partition.v TPE_TOP_SPEF=tests/cases/$(2).spef \
  TPE_PARTITION_SPEF=tests/cases/$(3).spef TPE_SDC=tests/cases/$(1).sdc TPE_OUT=$(STA_BAD)/$(1)_$(2) \
  FLOW_HOME=$(FLOW_HOME) timeout $(4) $(STA_EXE) -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl
# $(1) names the case, $(2) is the pattern that the output must hold, then the command.
STA_EXPECT_FAIL = out=$$($(3) 2>&1); status=$$?; echo "$$out" | grep -E "^FAIL"; \
  test $$status -ne 0 || { echo "signoff-timing-bad: $(1) passed"; exit 1; }; \
  echo "$$out" | grep -q -E "$(2)" || { echo "signoff-timing-bad: $(1) failed for another reason"; exit 1; }

signoff-timing-bad:
	@mkdir -p $(STA_BAD)
	@cd $(STA_ROOT) && $(call STA_TINY,flat_tiny,flat_tiny_top,flat_tiny_partition,60) | grep "PASS$$" \
	  || { echo "signoff-timing-bad: the tiny netlist did not pass with its plain inputs"; exit 1; }
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,tight clock,slow func: setup WNS -,\
	  $(call STA_TINY,flat_tiny_tight,flat_tiny_top,flat_tiny_partition,60))
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,top SPEF without one net,1 unannotated nets,\
	  $(call STA_TINY,flat_tiny,flat_tiny_top_partial,flat_tiny_partition,60))
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,missing partition SPEF,cannot read tests/cases/missing.spef,\
	  $(call STA_TINY,flat_tiny,flat_tiny_top,missing,60))
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,stalled session,flat_timing tiny timed out,\
	  $(call STA_TINY,flat_tiny_hang,flat_tiny_top,flat_tiny_partition,5) > $(STA_BAD)/hang.log 2>&1 \
	  || $(call STA_GUARD,flat_timing tiny,$(STA_BAD)/hang.log))
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,launches 5.9 ns apart across the wrap,5.900 ns from scan_clk_part3 to the next scan_clk_top,\
	  TPE_ARRIVALS=tests/cases/launch_wrap_too_close.arrivals tclsh scripts/launch_separation.tcl)
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,a domain without registers,no register on scan_clk_part2,\
	  TPE_ARRIVALS=tests/cases/launch_missing_domain.arrivals tclsh scripts/launch_separation.tcl)
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,hold buffers over the limit,over 10%,\
	  TPE_ODB=tests/cases/hold_buffers_heavy.def TPE_LIBS=$(STA_CELL_LIB) FLOW_HOME=$(FLOW_HOME) \
	  timeout 60 $(STA_OPENROAD) -no_init -exit -threads 1 scripts/hold_buffers.tcl)
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,missing database,cannot read $(STA_BAD)/missing.odb,\
	  TPE_ODB=$(STA_BAD)/missing.odb TPE_LIBS=$(STA_CELL_LIB) FLOW_HOME=$(FLOW_HOME) \
	  timeout 60 $(STA_OPENROAD) -no_init -exit -threads 1 scripts/hold_buffers.tcl)
	@cd $(STA_ROOT) && $(call STA_EXPECT_FAIL,unrouted database,has no routed net,\
	  TPE_ODB=$(STA_RESULTS)/tpe_partition/base/3_place.odb TPE_OUT=$(STA_BAD)/unrouted TPE_ALLOW_NO_TOP_SPEF=0 \
	  FLOW_HOME=$(FLOW_HOME) timeout 600 $(STA_OPENROAD) -no_init -exit -threads 1 scripts/extract_level.tcl)
	@echo "signoff-timing-bad: every bad input failed for its own reason"
