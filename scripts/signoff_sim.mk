# SETTINGS
GLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GLS_OUT ?= $(GLS_ROOT)/build/gls
GLS_THREADS ?= 3
GLS_OPENROAD ?= openroad
GLS_YOSYS ?= yosys
GLS_PYTHON ?= python3

# FINAL DATABASES AND NETLISTS
# The top's netlist is written from its database, with the partition's netlist as tpe_partition.
GLS_RESULTS ?= $(GLS_ROOT)/build/flow/results/ihp-sg13g2
GLS_PART_ODB ?= $(GLS_RESULTS)/tpe_partition/base/6_final.odb
GLS_PART_NETLIST ?= $(GLS_RESULTS)/tpe_partition/base/6_final.v
GLS_TOP_ODB ?= $(GLS_RESULTS)/tpe_top/base/6_final.odb
GLS_TOP_CLOCKS = scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3

# KIT MODELS
# Verilator runs the netlists on cells built from the kit's Liberty, because it cannot run the
# sequential primitives of the kit's Verilog models. Icarus runs those models as they are.
GLS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLS_CELL_LIBERTY ?= $(GLS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GLS_CELL_MODELS := $(GLS_OUT)/cells/sg13g2_liberty.v $(GLS_ROOT)/tb/cells/sg13g2_slgcp_1.v
GLS_CELL_VERILOG := $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The Icarus shift run gives every flop and latch of the kit's models 100 ps from clock to output. With zero
# delay, a flop whose clock passes more buffers than its scan neighbour's takes the neighbour's new bit.
GLS_CELL_VERILOG_CLOCKED := $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v
GLS_SRAM_VERILOG := $(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GLS_TOP_RTL = $(shell cd $(GLS_ROOT) && $(GLS_PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GLS_PART_RTL = $(shell cd $(GLS_ROOT) && $(GLS_PYTHON) -c \
  'import json; print(" ".join(json.load(open("designs/tpe_partition.json"))["files"]))')

.PHONY: sim-signoff chains-partition chains-top shift-partition shift-top reset-rtl reset-netlist \
  sim-bad chains-bad shift-bad reset-bad

sim-signoff: chains-partition chains-top shift-partition shift-top reset-rtl reset-netlist sim-bad

# COMMANDS
# GLS_CHAINS: database, partition database (top only), shift clocks, chain map.
GLS_CHAINS = cd $(GLS_ROOT) && TPE_ODB=$(1) TPE_PARTITION_ODB=$(2) TPE_SHIFT_CLOCKS="$(3)" TPE_CHAIN_MAP=$(4) \
  timeout 900 $(GLS_OPENROAD) -no_init -exit scripts/check_chains.tcl

GLS_NETLIST = cd $(GLS_ROOT) && TPE_ODB=$(1) TPE_NETLIST=$(2) \
  timeout 900 $(GLS_OPENROAD) -no_init -exit scripts/shift_sim/write_netlist.tcl > $(2).log 2>&1 \
  || { cat $(2).log; echo "FAIL: no netlist written from $(1)"; exit 1; }

# GLS_SHIFT_BUILD: level, netlists, folder.
GLS_SHIFT_BUILD = cd $(GLS_ROOT) && verilator --binary --timing -j $(GLS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -DFUNCTIONAL -Itb --top-module tpe_shift_$(1)_tb --Mdir $(3)/obj tb/tpe_shift_$(1)_tb.sv \
  $(GLS_CELL_MODELS) $(GLS_SRAM_VERILOG) $(2) > $(3)/build.log 2>&1 \
  || { tail -20 $(3)/build.log; echo "FAIL: shift-$(1) does not build"; exit 1; }

# GLS_SHIFT_RUN: level, folder, chain map. Passes only on the closing SHIFT PASS line.
GLS_SHIFT_RUN = cd $(GLS_ROOT) && start=$$(date +%s); \
  timeout 3600 $(2)/obj/Vtpe_shift_$(1)_tb +map=$(3) > $(2)/shift.log 2>&1; status=$$?; \
  grep -v "^- " $(2)/shift.log; echo "shift-$(1): $$(($$(date +%s) - start)) s, exit $$status"; \
  test $$status -eq 0 && grep -q "^SHIFT PASS" $(2)/shift.log

# GLS_SHIFT_ICARUS: level, netlists, folder. The same bench on the kit's own cell models.
GLS_SHIFT_ICARUS = mkdir -p $(3)/icarus && cd $(GLS_ROOT) && iverilog -g2012 -DFUNCTIONAL -Itb -o $(3)/icarus/sim.vvp \
  -s tpe_shift_$(1)_tb tb/tpe_shift_$(1)_tb.sv $(2) $(GLS_CELL_VERILOG_CLOCKED) $(GLS_SRAM_VERILOG) > $(3)/icarus/build.log 2>&1 \
  || { grep -v "sorry: ifnone\|Timing checks are not supported\|timescale" $(3)/icarus/build.log | head -20; \
  echo "FAIL: shift-$(1) does not build in Icarus"; exit 1; }; \
  start=$$(date +%s); timeout 3600 vvp -n $(3)/icarus/sim.vvp +map=$(3)/chains.map > $(3)/icarus/shift.log 2>&1; status=$$?; \
  cat $(3)/icarus/shift.log; echo "shift-$(1) in Icarus: $$(($$(date +%s) - start)) s, exit $$status"; \
  test $$status -eq 0 && grep -q "^SHIFT PASS" $(3)/icarus/shift.log

# GLS_RESET: level, sources, folder, plusargs. Passes only on the closing RESET PASS line.
GLS_RESET = mkdir -p $(3) && cd $(GLS_ROOT) && iverilog -g2012 -DFUNCTIONAL -o $(3)/sim.vvp -s tpe_reset_$(1)_tb \
  tb/tpe_reset_$(1)_tb.sv $(2) $(GLS_CELL_VERILOG) $(GLS_SRAM_VERILOG) > $(3)/build.log 2>&1 \
  || { grep -v "sorry: ifnone\|Timing checks are not supported\|timescale" $(3)/build.log | head -20; \
  echo "FAIL: reset simulation of $(1) does not build"; exit 1; }; \
  start=$$(date +%s); timeout 3600 vvp -n $(3)/sim.vvp $(4) > $(3)/reset.log 2>&1; status=$$?; \
  cat $(3)/reset.log; echo "$(notdir $(3)): $$(($$(date +%s) - start)) s, exit $$status"; \
  test $$status -eq 0 && grep -q "^RESET PASS" $(3)/reset.log

# GLS_EXPECT_FAIL: command, text the failure must show, name.
GLS_EXPECT_FAIL = out=$$($(1) 2>&1); status=$$?; echo "$$out" | grep -E "FAIL" | head -4; \
  test $$status -ne 0 || { echo "$(3): passed, but must fail"; exit 1; }; \
  echo "$$out" | grep -q "$(2)" || { echo "$(3): failed for another reason"; exit 1; }; \
  echo "$(3): failed as expected"

$(GLS_OUT)/cells/sg13g2_liberty.v: $(GLS_CELL_LIBERTY)
	@mkdir -p $(dir $@)
	$(GLS_YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Every flop and latch output of the kit's models must carry the delay.
$(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v: $(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(GLS_ROOT)/tb/cells/sg13g2_clock_to_q.sed
	@mkdir -p $(dir $@)
	sed -E -f $(GLS_ROOT)/tb/cells/sg13g2_clock_to_q.sed $< > $@.tmp
	@! grep -qE "^\s*ihp_(dff|latch)[a-z0-9_]* \(int_fwire_IQ," $@.tmp || { echo "FAIL: a flop or latch of $< has no clock-to-output delay"; exit 1; }
	@grep -qE "#\(0\.1\) \(int_fwire_IQ," $@.tmp || { echo "FAIL: no clock-to-output delay added to $<"; exit 1; }
	mv $@.tmp $@

# CHAIN RULES
chains-partition:
	@mkdir -p $(GLS_OUT)/chains-partition
	$(call GLS_CHAINS,$(GLS_PART_ODB),,clk,$(GLS_OUT)/chains-partition/chains.map)

chains-top:
	@mkdir -p $(GLS_OUT)/chains-top
	$(call GLS_CHAINS,$(GLS_TOP_ODB),$(GLS_PART_ODB),$(GLS_TOP_CLOCKS),$(GLS_OUT)/chains-top/chains.map)

# SHIFT SIMULATION
# The chain map is taken whenever every chain could be followed, even where a chain rule fails, so
# that the simulation shows what the failure does.
shift-partition: $(GLS_OUT)/cells/sg13g2_liberty.v $(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v
	@mkdir -p $(GLS_OUT)/shift-partition
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	@rm -f $(GLS_OUT)/shift-partition/chains.map
	-$(call GLS_CHAINS,$(GLS_PART_ODB),,clk,$(GLS_OUT)/shift-partition/chains.map) > $(GLS_OUT)/shift-partition/chains.log 2>&1
	@test -s $(GLS_OUT)/shift-partition/chains.map || { cat $(GLS_OUT)/shift-partition/chains.log; echo "FAIL: no chain map"; exit 1; }
	$(call GLS_SHIFT_BUILD,partition,$(GLS_PART_NETLIST),$(GLS_OUT)/shift-partition)
	$(call GLS_SHIFT_RUN,partition,$(GLS_OUT)/shift-partition,$(GLS_OUT)/shift-partition/chains.map)
	$(call GLS_SHIFT_ICARUS,partition,$(GLS_PART_NETLIST),$(GLS_OUT)/shift-partition)

shift-top: $(GLS_OUT)/cells/sg13g2_liberty.v
	@mkdir -p $(GLS_OUT)/shift-top
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	@rm -f $(GLS_OUT)/shift-top/chains.map
	-$(call GLS_CHAINS,$(GLS_TOP_ODB),$(GLS_PART_ODB),$(GLS_TOP_CLOCKS),$(GLS_OUT)/shift-top/chains.map) \
	  > $(GLS_OUT)/shift-top/chains.log 2>&1
	@test -s $(GLS_OUT)/shift-top/chains.map || { cat $(GLS_OUT)/shift-top/chains.log; echo "FAIL: no chain map"; exit 1; }
	$(call GLS_NETLIST,$(GLS_TOP_ODB),$(GLS_OUT)/shift-top/tpe_top.v)
	$(call GLS_SHIFT_BUILD,top,$(GLS_OUT)/shift-top/tpe_top.v $(GLS_PART_NETLIST),$(GLS_OUT)/shift-top)
	$(call GLS_SHIFT_RUN,top,$(GLS_OUT)/shift-top,$(GLS_OUT)/shift-top/chains.map)

# RESET SIMULATION
reset-rtl:
	$(call GLS_RESET,partition,$(GLS_PART_RTL),$(GLS_OUT)/reset-rtl-partition,)
	$(call GLS_RESET,top,$(GLS_TOP_RTL),$(GLS_OUT)/reset-rtl-top,)

reset-netlist:
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	$(call GLS_RESET,partition,$(GLS_PART_NETLIST),$(GLS_OUT)/reset-netlist-partition,+netlist)
	@mkdir -p $(GLS_OUT)/reset-netlist-top
	$(call GLS_NETLIST,$(GLS_TOP_ODB),$(GLS_OUT)/reset-netlist-top/tpe_top.v)
	$(call GLS_RESET,top,$(GLS_OUT)/reset-netlist-top/tpe_top.v $(GLS_PART_NETLIST),$(GLS_OUT)/reset-netlist-top,+netlist)

# BAD INPUTS
# Each check must fail on these, and for the reason given.
sim-bad: chains-bad shift-bad reset-bad

chains-bad:
	@mkdir -p $(GLS_OUT)/bad
	cd $(GLS_ROOT) && TPE_ODB=$(GLS_PART_ODB) TPE_BAD_ODB=$(GLS_OUT)/bad/lockup_removed.odb \
	  timeout 900 $(GLS_OPENROAD) -no_init -exit tests/cases/chains_lockup_removed.tcl > $(GLS_OUT)/bad/lockup_removed.log 2>&1 \
	  || { cat $(GLS_OUT)/bad/lockup_removed.log; exit 1; }
	@$(call GLS_EXPECT_FAIL,$(call GLS_CHAINS,$(GLS_OUT)/bad/lockup_removed.odb,,clk,$(GLS_OUT)/bad/lockup_removed.map),chain 3: no lockup latch clocked like its last flop,chains-bad lockup)
	cd $(GLS_ROOT) && TPE_ODB=$(GLS_PART_ODB) TPE_BAD_ODB=$(GLS_OUT)/bad/lockup_extra_load.odb \
	  timeout 900 $(GLS_OPENROAD) -no_init -exit tests/cases/chains_lockup_extra_load.tcl > $(GLS_OUT)/bad/lockup_extra_load.log 2>&1 \
	  || { cat $(GLS_OUT)/bad/lockup_extra_load.log; exit 1; }
	@$(call GLS_EXPECT_FAIL,$(call GLS_CHAINS,$(GLS_OUT)/bad/lockup_extra_load.odb,,clk,$(GLS_OUT)/bad/lockup_extra_load.map),lockup latch scan_lockup_5_end also drives,chains-bad extra load)
	@$(call GLS_EXPECT_FAIL,$(call GLS_CHAINS,$(GLS_OUT)/bad/missing.odb,,clk,$(GLS_OUT)/bad/missing.map),cannot read,chains-bad missing)
	@$(call GLS_EXPECT_FAIL,$(call GLS_CHAINS,tests/cases/chains_not_a_database.txt,,clk,$(GLS_OUT)/bad/unparsed.map),cannot parse,chains-bad unparsable)

shift-bad: $(GLS_OUT)/cells/sg13g2_liberty.v $(GLS_OUT)/cells/sg13g2_stdcell_clock_to_q.v
	@mkdir -p $(GLS_OUT)/shift-bad
	@test -f $(GLS_PART_NETLIST) || { echo "FAIL: cannot read $(GLS_PART_NETLIST)"; exit 1; }
	cd $(GLS_ROOT) && sed -f tests/cases/shift_scan_data_tied.sed $(GLS_PART_NETLIST) > $(GLS_OUT)/shift-bad/tpe_partition.v
	@! cmp -s $(GLS_PART_NETLIST) $(GLS_OUT)/shift-bad/tpe_partition.v || { echo "FAIL: the case no longer applies"; exit 1; }
	$(call GLS_CHAINS,$(GLS_PART_ODB),,clk,$(GLS_OUT)/shift-bad/chains.map) > $(GLS_OUT)/shift-bad/chains.log 2>&1
	$(call GLS_SHIFT_BUILD,partition,$(GLS_OUT)/shift-bad/tpe_partition.v,$(GLS_OUT)/shift-bad)
	@$(call GLS_EXPECT_FAIL,$(call GLS_SHIFT_RUN,partition,$(GLS_OUT)/shift-bad,$(GLS_OUT)/shift-bad/chains.map),FAIL: chain [0-7]: [0-9]* mismatches,shift-bad tied scan data)
	@$(call GLS_EXPECT_FAIL,$(call GLS_SHIFT_ICARUS,partition,$(GLS_OUT)/shift-bad/tpe_partition.v,$(GLS_OUT)/shift-bad),FAIL: chain [0-7]: [0-9]* mismatches,shift-bad tied scan data in Icarus)
	@$(call GLS_EXPECT_FAIL,$(call GLS_SHIFT_RUN,partition,$(GLS_OUT)/shift-bad,tests/cases/shift_unparsed.map),unparsed line,shift-bad unparsed map)
	@$(call GLS_EXPECT_FAIL,$(call GLS_SHIFT_RUN,partition,$(GLS_OUT)/shift-bad,$(GLS_OUT)/shift-bad/missing.map),cannot read the chain map,shift-bad missing map)

reset-bad:
	@mkdir -p $(GLS_OUT)/reset-bad
	cd $(GLS_ROOT) && sed -f tests/cases/reset_bist_fail_unreset.sed rtl/tpe_mbist.v > $(GLS_OUT)/reset-bad/tpe_mbist.v
	@! cmp -s $(GLS_ROOT)/rtl/tpe_mbist.v $(GLS_OUT)/reset-bad/tpe_mbist.v || { echo "FAIL: the case no longer applies"; exit 1; }
	@$(call GLS_EXPECT_FAIL,$(call GLS_RESET,partition,$(subst rtl/tpe_mbist.v,$(GLS_OUT)/reset-bad/tpe_mbist.v,$(GLS_PART_RTL)),$(GLS_OUT)/reset-bad,),FAIL: bist_fail is,reset-bad unreset bist_fail)
