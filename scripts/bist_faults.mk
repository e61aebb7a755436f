# SETTINGS
# The sources, kit models, final netlists and their overrides (GLS_RESULTS and the rest) are those of the reset and
# shift simulations.
ifndef GLS_NETLIST
include $(dir $(lastword $(MAKEFILE_LIST)))signoff_sim.mk
endif

BIST_FAULTS_OUT ?= $(GLS_OUT)/bist-faults
BIST_FAULTS_RTL_SECONDS ?= 300
BIST_FAULTS_NETLIST_SECONDS ?= 5400
BIST_FAULTS_BAD := $(BIST_FAULTS_OUT)/bad

.PHONY: bist-faults-rtl bist-faults-netlist bist-faults-netlist-partition bist-faults-netlist-top bist-faults-bad

# BIST_FAULTS: level, sources, folder, cell models, defines, time limit in seconds. Passes only on the closing
# BIST FAULTS PASS line.
BIST_FAULTS = mkdir -p $(3) && cd $(GLS_ROOT) && iverilog -g2012 -DFUNCTIONAL $(5) -Itb -o $(3)/sim.vvp \
  -s tpe_bist_fault_$(1)_tb tb/tpe_bist_fault_$(1)_tb.sv $(2) $(4) $(GLS_SRAM_VERILOG) > $(3)/build.log 2>&1 \
  || { grep -v "sorry: ifnone\|sorry: procedural continuous\|Timing checks are not supported\|timescale" $(3)/build.log \
  | head -20; echo "FAIL: bist faults of $(1) do not build"; exit 1; }; \
  start=$$(date +%s); timeout $(6) vvp -n $(3)/sim.vvp > $(3)/bist_faults.log 2>&1; status=$$?; \
  cat $(3)/bist_faults.log; echo "$(notdir $(3)): $$(($$(date +%s) - start)) s, exit $$status"; \
  test $$status -eq 0 && grep -q "^BIST FAULTS PASS" $(3)/bist_faults.log

# RTL
bist-faults-rtl:
	$(call BIST_FAULTS,partition,$(GLS_PART_RTL),$(BIST_FAULTS_OUT)/rtl-partition,$(GLS_CELL_VERILOG),,$(BIST_FAULTS_RTL_SECONDS))
	$(call BIST_FAULTS,top,$(GLS_TOP_RTL),$(BIST_FAULTS_OUT)/rtl-top,$(GLS_CELL_VERILOG),,$(BIST_FAULTS_RTL_SECONDS))

# FINAL NETLISTS
# The kit's flops get their clock-to-output delay here, as in the Icarus shift run, because the clock tree's
# buffers would otherwise race the data between flops on leaves of different depth.
bist-faults-netlist: bist-faults-netlist-partition bist-faults-netlist-top

bist-faults-netlist-partition: $(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	$(call BIST_FAULTS,partition,$(GLS_PART_NETLIST),$(BIST_FAULTS_OUT)/netlist-partition,$(GLS_CELL_VERILOG_CLOCKED),-DTPE_NETLIST,$(BIST_FAULTS_NETLIST_SECONDS))

bist-faults-netlist-top: $(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	@mkdir -p $(BIST_FAULTS_OUT)/netlist-top
	$(call GLS_NETLIST,$(GLS_TOP_ODB),$(BIST_FAULTS_OUT)/netlist-top/tpe_top.v)
	$(call BIST_FAULTS,top,$(BIST_FAULTS_OUT)/netlist-top/tpe_top.v $(GLS_PART_NETLIST),$(BIST_FAULTS_OUT)/netlist-top,$(GLS_CELL_VERILOG_CLOCKED),-DTPE_NETLIST,$(BIST_FAULTS_NETLIST_SECONDS))

# BAD INPUTS
# Each RTL copy must make the fault run fail, and for the reason given.
BIST_FAULTS_CASE = cd $(GLS_ROOT) && mkdir -p $(dir $(3)) && sed -f tests/cases/$(1) $(2) > $(3) \
  && ! cmp -s $(2) $(3) || { echo "FAIL: $(1) no longer applies to $(2)"; exit 1; }

bist-faults-bad:
	@$(call BIST_FAULTS_CASE,bist_abort_clears_finished.sed,rtl/tpe_mbist.v,$(BIST_FAULTS_BAD)/abort/tpe_mbist.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_FAULTS,partition,$(subst rtl/tpe_mbist.v,$(BIST_FAULTS_BAD)/abort/tpe_mbist.v,$(GLS_PART_RTL)),$(BIST_FAULTS_BAD)/abort,$(GLS_CELL_VERILOG),,$(BIST_FAULTS_RTL_SECONDS)),abort after a finished run: bist_done 1 bist_fail 0000,bist-faults-bad abort clears a finished run)
	@$(call BIST_FAULTS_CASE,bist_banks_swapped.sed,rtl/tpe_partition.v,$(BIST_FAULTS_BAD)/banks/tpe_partition.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_FAULTS,partition,$(subst rtl/tpe_partition.v,$(BIST_FAULTS_BAD)/banks/tpe_partition.v,$(GLS_PART_RTL)),$(BIST_FAULTS_BAD)/banks,$(GLS_CELL_VERILOG),,$(BIST_FAULTS_RTL_SECONDS)),SRAM 0.*bist_fail is 0010. expected 0001,bist-faults-bad banks 0 and 1 swapped)
	@$(call BIST_FAULTS_CASE,bist_partitions_swapped.sed,rtl/tpe_top.v,$(BIST_FAULTS_BAD)/partitions/tpe_top.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_FAULTS,top,$(subst rtl/tpe_top.v,$(BIST_FAULTS_BAD)/partitions/tpe_top.v,$(GLS_TOP_RTL)),$(BIST_FAULTS_BAD)/partitions,$(GLS_CELL_VERILOG),,$(BIST_FAULTS_RTL_SECONDS)),SRAM 8 .*BIST_STATUS reads 0x10000006. expected 0x01000006,bist-faults-bad partitions 2 and 3 swapped)

# STATUS CROSSINGS
# The top with done and the fail bits delayed against each other at the status synchronizers' inputs. Passes only on
# the closing BIST STATUS PASS line.
BIST_STATUS_OUT ?= $(GLS_OUT)/bist-status
BIST_STATUS_SECONDS ?= 600

.PHONY: bist-status-rtl bist-status-bad

# BIST_STATUS: sources, folder.
BIST_STATUS = mkdir -p $(2) && cd $(GLS_ROOT) && iverilog -g2012 -DFUNCTIONAL -Itb -o $(2)/sim.vvp \
  -s tpe_bist_status_top_tb tb/tpe_bist_status_top_tb.sv $(1) $(GLS_CELL_VERILOG) $(GLS_SRAM_VERILOG) > $(2)/build.log 2>&1 \
  || { grep -v "sorry: ifnone\|sorry: procedural continuous\|Timing checks are not supported\|timescale" $(2)/build.log \
  | head -20; echo "FAIL: bist status bench does not build"; exit 1; }; \
  start=$$(date +%s); timeout $(BIST_STATUS_SECONDS) vvp -n $(2)/sim.vvp > $(2)/bist_status.log 2>&1; status=$$?; \
  cat $(2)/bist_status.log; echo "$(notdir $(2)): $$(($$(date +%s) - start)) s, exit $$status"; \
  test $$status -eq 0 && grep -q "^BIST STATUS PASS" $(2)/bist_status.log

bist-status-rtl:
	$(call BIST_STATUS,$(GLS_TOP_RTL),$(BIST_STATUS_OUT)/rtl)

bist-status-bad:
	@$(call BIST_FAULTS_CASE,bist_status_no_gap.sed,rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/no-gap/tpe_cdc_bist.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_STATUS,$(subst rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/no-gap/tpe_cdc_bist.v,$(GLS_TOP_RTL)),$(BIST_STATUS_OUT)/bad/no-gap),reads 0x[0-9a-f]*: done 1 with fail bits,bist-status-bad flags and fail bits copied together)
	@$(call BIST_FAULTS_CASE,bist_status_fail_while_done.sed,rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fail-while-done/tpe_cdc_bist.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_STATUS,$(subst rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fail-while-done/tpe_cdc_bist.v,$(GLS_TOP_RTL)),$(BIST_STATUS_OUT)/bad/fail-while-done),fail bits became 0x[0-9a-f]* with done 0. [0-9.]* ns after done changed,bist-status-bad fail bits loaded at a start without the gap)
	@$(call BIST_FAULTS_CASE,bist_status_fail_reset.sed,rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fail-reset/tpe_cdc_bist.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_STATUS,$(subst rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fail-reset/tpe_cdc_bist.v,$(GLS_TOP_RTL)),$(BIST_STATUS_OUT)/bad/fail-reset),reads 0x2: done 1 with fail bits 0x0000 and fail 0. expected 0x[0-9a-f]* .core reset,bist-status-bad fail bits cleared by the core reset)
	@$(call BIST_FAULTS_CASE,bist_status_fresh_not_reset.sed,rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fresh/tpe_cdc_bist.v)
	@$(call GLS_EXPECT_FAIL,$(call BIST_STATUS,$(subst rtl/tpe_cdc_bist.v,$(BIST_STATUS_OUT)/bad/fresh/tpe_cdc_bist.v,$(GLS_TOP_RTL)),$(BIST_STATUS_OUT)/bad/fresh),after reset: BIST_STATUS 0xx,bist-status-bad first load after reset not set by the reset)
