# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, taken from the signed-off databases without
# rerunning a flow stage, and checked against the layouts (doc/views.rst).

.PHONY: views views-write views-partition views-top views-check views-bad

VIEWS_RESULTS ?= $(TPE_WORK)/results/ihp-sg13g2
VIEWS_OUT ?= $(TPE_ROOT)/build/views
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 1800
VIEWS_LEVELS := tpe_partition tpe_top
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift capture bist

# Margins of the boundary check, derived in doc/views.rst.
VIEWS_BOUND_NS := 0.060
VIEWS_TOLERANCE_NS := 0.002

VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_CHECK = $(VIEWS_OUT)/check
VIEWS_CELL_slow := $(TPE_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_typ := $(TPE_PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELL_fast := $(TPE_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAM_slow := $(TPE_SRAM_SLOW_LIB)
VIEWS_SRAM_typ := $(TPE_SRAM_LIB)
VIEWS_SRAM_fast := $(TPE_SRAM_FAST_LIB)
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEWS_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

# Libraries of each level. The top reads the partition's setup view with -max and its hold view with -min.
VIEWS_LIBS_tpe_partition = $(VIEWS_CELL_$(1)) $(VIEWS_SRAM_$(1))
VIEWS_LIBS_tpe_top = $(VIEWS_CELL_$(1))
VIEWS_SETUP_LIBS_tpe_top = $(VIEWS_OUT)/tpe_partition/tpe_partition_$(1).lib
VIEWS_HOLD_LIBS_tpe_top = $(VIEWS_OUT)/tpe_partition/tpe_partition_$(1)_min.lib

# The libraries of every level and corner, set in the shell by a case on LEVEL-CORNER.
VIEWS_LIBS_ITEM = $(1)-$(2)) libs="$(call VIEWS_LIBS_$(1),$(2))"; setup_libs="$(call VIEWS_SETUP_LIBS_$(1),$(2))"; \
  hold_libs="$(call VIEWS_HOLD_LIBS_$(1),$(2))";;
VIEWS_LIBS_CASE = case $(1) in \
  $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_LIBS_ITEM,$(level),$(corner)))) \
  *) echo "FAIL: views: no libraries for $(1)"; exit 1;; esac

# A tool run with its log. A failure prints the log's FAIL and Error lines, or names the log.
VIEWS_RUN = timeout $(VIEWS_TIMEOUT) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { status=$$?; if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out"; \
       else grep -E "^(FAIL|Error)" $(VIEWS_LOGS)/$(1).log || echo "FAIL: $(1) exited with $$status"; fi; exit 1; }; \
  ! grep -m 5 -E "^(Warning|Error|\[ERROR|\[WARNING)" $(VIEWS_LOGS)/$(1).log || { echo "FAIL: $(1) warned, see its log"; exit 1; }; \
  { grep -h "^views_" $(VIEWS_LOGS)/$(1).log || true; }
VIEWS_OPENROAD = $(OPENROAD_EXE) -no_init -exit -threads $(VIEWS_THREADS) $(TPE_ROOT)/scripts/$(1).tcl
VIEWS_STA = $(STA_EXE) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(TPE_ROOT)/scripts/$(1).tcl

views:
	@status=0; \
	$(MAKE) --no-print-directory -k views-write || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	echo "make views: exit $$status"; \
	test $$status -eq 0

views-write: views-partition views-top
	cd $(TPE_ROOT) && $(PYTHON) scripts/views_manifest.py $(VIEWS_OUT) $(VIEWS_RESULTS) "$(VIEWS_LEVELS)"

# WRITING
# $(1) is the level. The partition's LEF and Liberty come from the flow (flow/scripts/abstract.tcl); the top's are
# written here, each corner in a session of its own.
define VIEWS_LEVEL_COMMON
	@for name in 6_final.odb 6_final.gds; do \
	  test -s $(VIEWS_RESULTS)/$(1)/base/$$name || { echo "FAIL: views: no $(VIEWS_RESULTS)/$(1)/base/$$name"; exit 1; }; \
	done
	@rm -rf $(VIEWS_OUT)/$(1) && mkdir -p $(VIEWS_OUT)/$(1) $(VIEWS_LOGS)
	cp $(VIEWS_RESULTS)/$(1)/base/6_final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	@cd $(TPE_ROOT) && export TPE_ROOT=$(TPE_ROOT) TPE_EXTRACT_ODB=$(VIEWS_RESULTS)/$(1)/base/6_final.odb \
	  TPE_EXTRACT_SPEF=$(VIEWS_OUT)/$(1)/$(1) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules; \
	$(call VIEWS_RUN,$(1)_spef,$(call VIEWS_OPENROAD,views_spef))
	@cd $(TPE_ROOT) && export VIEWS_ODB=$(VIEWS_RESULTS)/$(1)/base/6_final.odb VIEWS_OUT=$(VIEWS_OUT)/$(1) \
	  VIEWS_CDL=$(VIEWS_CDL); \
	$(call VIEWS_RUN,$(1)_netlist,$(call VIEWS_OPENROAD,views_netlist))
	@cd $(TPE_ROOT) && for mode in $(VIEWS_MODES); do \
	  export VIEWS_ODB=$(VIEWS_RESULTS)/$(1)/base/6_final.odb VIEWS_SDC=$(TPE_ROOT)/constraints/$(1).sdc \
	    VIEWS_MODE=$$mode VIEWS_OUT=$(VIEWS_OUT)/$(1) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	    $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call VIEWS_LIBS_$(1),$(corner))" \
	    VIEWS_SETUP_LIBS_$(corner)="$(call VIEWS_SETUP_LIBS_$(1),$(corner))" \
	    VIEWS_HOLD_LIBS_$(corner)="$(call VIEWS_HOLD_LIBS_$(1),$(corner))" \
	    VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef); \
	  $(call VIEWS_RUN,$(1)_sdc_$$mode,$(call VIEWS_OPENROAD,views_sdc)); \
	done
endef

# Each corner's hold view is its setup view with every clock-to-output table moved by the spread between the
# earliest and the latest path, timed on the layout at the zero output load that write_timing_model builds on.
define VIEWS_HOLD
	@mkdir -p $(VIEWS_OUT)/arcs
	@cd $(TPE_ROOT) && for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_LIBS_CASE,$(1)-$$corner); \
	  arcs=$(VIEWS_OUT)/arcs/$(1)_$${corner}_zero_load.tsv; \
	  ( export VIEWS_LEVEL=$(1) VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SETUP_LIBS="$$setup_libs" \
	      VIEWS_HOLD_LIBS="$$hold_libs" VIEWS_NETLIST=$(VIEWS_OUT)/$(1)/$(1).v \
	      VIEWS_SPEF=$(VIEWS_OUT)/$(1)/$(1)_$$corner.spef VIEWS_SDC=$(TPE_ROOT)/constraints/$(1).sdc \
	      VIEWS_TIMING_VIEW=$(if $(filter tpe_partition,$(1)),1,0) VIEWS_OUTPUT_LOAD=0 VIEWS_OUT=$$arcs; \
	    $(call VIEWS_RUN,$(1)_arcs_$${corner}_zero_load,$(call VIEWS_STA,views_arcs)) ) || exit 1; \
	  $(PYTHON) scripts/views_hold.py $(VIEWS_OUT)/$(1)/$(1)_$$corner.lib $$arcs \
	    $(VIEWS_OUT)/$(1)/$(1)_$${corner}_min.lib || exit 1; \
	done
endef

# The top's antenna data sums the gates and diffusion behind each pin from the cells' LEF and the partition's abstract.
VIEWS_ANNOTATE = cd $(TPE_ROOT) && export TPE_ROOT=$(TPE_ROOT) VIEWS_ODB=$(VIEWS_RESULTS)/$(1)/base/6_final.odb \
  VIEWS_LEF=$(VIEWS_OUT)/$(1)/$(1).lef VIEWS_CELL_LEFS="$(2)"; $(call VIEWS_RUN,$(1)_lef,$(call VIEWS_OPENROAD,views_lef))

views-partition:
	$(call VIEWS_LEVEL_COMMON,tpe_partition)
	cp $(VIEWS_RESULTS)/tpe_partition/base/tpe_partition.lef $(VIEWS_OUT)/tpe_partition/
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_RESULTS)/tpe_partition/base/tpe_partition_$(corner).lib) \
	  $(VIEWS_OUT)/tpe_partition/
	@$(call VIEWS_ANNOTATE,tpe_partition,$(TPE_CELL_LEFS))
	$(call VIEWS_HOLD,tpe_partition)

views-top: views-partition
	$(call VIEWS_LEVEL_COMMON,tpe_top)
	@cd $(TPE_ROOT) && for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_LIBS_CASE,tpe_top-$$corner); \
	  export VIEWS_ODB=$(VIEWS_RESULTS)/tpe_top/base/6_final.odb VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(TPE_ROOT)/constraints/tpe_top.sdc VIEWS_SPEF=$(VIEWS_OUT)/tpe_top/tpe_top_$$corner.spef \
	    VIEWS_OUT=$(VIEWS_OUT)/tpe_top VIEWS_LIBS="$$libs" VIEWS_SETUP_LIBS="$$setup_libs" VIEWS_HOLD_LIBS="$$hold_libs"; \
	  $(call VIEWS_RUN,tpe_top_liberty_$$corner,$(call VIEWS_OPENROAD,views_liberty)); \
	done
	$(call VIEWS_HOLD,tpe_top)
	@$(call VIEWS_ANNOTATE,tpe_top,$(firstword $(TPE_CELL_LEFS)) $(VIEWS_OUT)/tpe_partition/tpe_partition.lef)

# CHECK
# Every step runs even when an earlier one fails, and the target fails if any did.
views-check:
	@status=0; mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECK); cd $(TPE_ROOT); \
	for level in $(VIEWS_LEVELS); do \
	  ( export VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_OUT)/$$level/$$level.lef VIEWS_LEVEL=$$level; \
	    $(call VIEWS_RUN,$${level}_lef_read,$(call VIEWS_OPENROAD,views_lef_read)) ) || status=1; \
	  $(PYTHON) scripts/views_check.py lef $(VIEWS_OUT)/$$level/$$level.lef || status=1; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(call VIEWS_LIBS_CASE,$$level-$$corner); \
	    export VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_SETUP_LIBS="$$setup_libs" \
	      VIEWS_HOLD_LIBS="$$hold_libs" \
	      VIEWS_NETLIST=$(VIEWS_OUT)/$$level/$$level.v VIEWS_SPEF=$(VIEWS_OUT)/$$level/$${level}_$$corner.spef; \
	    for mode in $(VIEWS_MODES); do \
	      ( export VIEWS_SDC=$(VIEWS_OUT)/$$level/$${level}_$$mode.sdc; \
	        $(call VIEWS_RUN,$${level}_read_$${corner}_$$mode,$(call VIEWS_STA,views_read)) ) || status=1; \
	    done; \
	    layout=$(VIEWS_CHECK)/$${level}_$${corner}_layout.tsv; view=$(VIEWS_CHECK)/$${level}_$${corner}_view.tsv; \
	    rm -f $(VIEWS_CHECK)/$${level}_$$corner.txt; \
	    ( export VIEWS_SDC=$(TPE_ROOT)/constraints/$$level.sdc VIEWS_OUT=$$layout \
	        VIEWS_TIMING_VIEW=$$([ $$level = tpe_partition ] && echo 1 || echo 0); \
	      $(call VIEWS_RUN,$${level}_arcs_$${corner}_layout,$(call VIEWS_STA,views_arcs)) ) \
	    && ( export VIEWS_VIEW=$(VIEWS_OUT)/$$level/$${level}_$$corner.lib \
	        VIEWS_HOLD_VIEW=$(VIEWS_OUT)/$$level/$${level}_$${corner}_min.lib VIEWS_REFERENCE=$$layout VIEWS_OUT=$$view; \
	      $(call VIEWS_RUN,$${level}_arcs_$${corner}_view,$(call VIEWS_STA,views_arcs)) ) \
	    && $(PYTHON) scripts/views_check.py timing $$layout $$view --bound-ns $(VIEWS_BOUND_NS) \
	         --tolerance-ns $(VIEWS_TOLERANCE_NS) > $(VIEWS_CHECK)/$${level}_$$corner.txt || status=1; \
	    grep -c "^FAIL" $(VIEWS_CHECK)/$${level}_$$corner.txt 2>/dev/null | sed "s/^/$$level $$corner: faults /"; \
	    grep -h "^views_check" $(VIEWS_CHECK)/$${level}_$$corner.txt 2>/dev/null; \
	  done; \
	done; \
	echo "views-check: exit $$status"; \
	test $$status -eq 0

# BAD INPUTS
# A LEF whose pin hit_out has lost its antenna data must fail on that pin alone. The tiny block's setup view with a
# setup arc 50 ps short, and its hold view built from a shortest delay 50 ps too long, must each fail on that arc,
# where its true pair of views passes.
VIEWS_TINY = VIEWS_LEVEL=views_tiny VIEWS_CORNER=slow VIEWS_LIBS=$(VIEWS_CELL_slow) VIEWS_NETLIST=tests/cases/views_tiny.v
VIEWS_TINY_CHECK = $(PYTHON) scripts/views_check.py timing $(VIEWS_CHECK)/bad/layout.tsv $(VIEWS_CHECK)/bad/$(1).tsv \
  --bound-ns $(VIEWS_BOUND_NS) --tolerance-ns $(VIEWS_TOLERANCE_NS)

views-bad:
	@mkdir -p $(VIEWS_CHECK)/bad $(VIEWS_LOGS) && cd $(TPE_ROOT) && \
	out=$$($(PYTHON) scripts/views_check.py lef tests/cases/views_no_antenna.lef); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "views-bad: the LEF without antenna data passed"; exit 1; }; \
	echo "$$out" | grep -q "^FAIL: .*pin hit_out lacks" || { echo "views-bad: pin hit_out not reported"; exit 1; }; \
	! echo "$$out" | grep -q "pin hit_in lacks" || { echo "views-bad: the complete pin hit_in was reported"; exit 1; }

	@cd $(TPE_ROOT) && export VIEWS_CELL_LIB=$(VIEWS_CELL_slow) VIEWS_CASES=tests/cases VIEWS_CASE_OUT=$(VIEWS_CHECK)/bad; \
	$(call VIEWS_RUN,bad_view,$(STA_EXE) -no_init -no_splash -exit tests/cases/views_tiny_view.tcl)

	@cd $(TPE_ROOT) && export $(VIEWS_TINY) VIEWS_SPEF=tests/cases/views_tiny.spef VIEWS_SDC=tests/cases/views_tiny.sdc; \
	( export VIEWS_OUT=$(VIEWS_CHECK)/bad/layout.tsv; $(call VIEWS_RUN,bad_layout,$(call VIEWS_STA,views_arcs)) ) || exit 1; \
	( export VIEWS_OUTPUT_LOAD=0 VIEWS_OUT=$(VIEWS_CHECK)/bad/zero_load.tsv; \
	  $(call VIEWS_RUN,bad_zero_load,$(call VIEWS_STA,views_arcs)) ) || exit 1
	@cd $(TPE_ROOT) && bad=$(VIEWS_CHECK)/bad; \
	awk -F '\t' -v OFS='\t' '$$1 == "output" && $$2 == "hit_out" && $$3 == "rise" && $$6 == "min" \
	  { $$7 = sprintf("%.5f", $$7 + 0.050) } { print }' $$bad/zero_load.tsv > $$bad/zero_load_late.tsv; \
	$(PYTHON) scripts/views_hold.py $$bad/views_tiny.lib $$bad/zero_load.tsv $$bad/views_tiny_min.lib && \
	$(PYTHON) scripts/views_hold.py $$bad/views_tiny.lib $$bad/zero_load_late.tsv $$bad/views_tiny_min_optimistic.lib

	@cd $(TPE_ROOT) && export $(VIEWS_TINY) VIEWS_REFERENCE=$(VIEWS_CHECK)/bad/layout.tsv; \
	for pair in true:views_tiny:views_tiny_min setup:views_tiny_optimistic:views_tiny_min \
	    hold:views_tiny:views_tiny_min_optimistic; do \
	  IFS=: read name setup hold <<< "$$pair"; \
	  ( export VIEWS_VIEW=$(VIEWS_CHECK)/bad/$$setup.lib VIEWS_HOLD_VIEW=$(VIEWS_CHECK)/bad/$$hold.lib \
	      VIEWS_OUT=$(VIEWS_CHECK)/bad/$$name.tsv; $(call VIEWS_RUN,bad_$$name,$(call VIEWS_STA,views_arcs)) ) || exit 1; \
	done; \
	$(call VIEWS_TINY_CHECK,true) || { echo "views-bad: the tiny block's true views failed"; exit 1; }; \
	out=$$($(call VIEWS_TINY_CHECK,setup)); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "views-bad: the optimistic setup arc passed"; exit 1; }; \
	echo "$$out" | grep -q "^FAIL: .*setup of hit_in rise to core_clk rise: optimistic by 50.0 ps" \
	  || { echo "views-bad: the setup view failed for another reason"; exit 1; }; \
	out=$$($(call VIEWS_TINY_CHECK,hold)); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "views-bad: the optimistic hold view passed"; exit 1; }; \
	echo "$$out" | grep -Eq "^FAIL: .*core_clk rise to hit_out rise, min delay: optimistic by (49|50|51)\.[0-9] ps" \
	  || { echo "views-bad: the hold view failed for another reason"; exit 1; }; \
	echo "views-bad: the stripped pin and both optimistic arcs failed, the true views passed, as expected"
