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

# Libraries that each level is timed with: the partition with its SRAMs, the top with the partition's own view.
VIEWS_LIBS_tpe_partition = $(VIEWS_CELL_$(1)) $(VIEWS_SRAM_$(1))
VIEWS_LIBS_tpe_top = $(VIEWS_CELL_$(1)) $(VIEWS_OUT)/tpe_partition/tpe_partition_$(1).lib

# A tool run with its log. A failure prints the log's FAIL and Error lines, or names the log.
VIEWS_RUN = timeout $(VIEWS_TIMEOUT) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { status=$$?; if [ $$status -eq 124 ]; then echo "FAIL: $(1) timed out"; \
       else grep -E "^(FAIL|Error)" $(VIEWS_LOGS)/$(1).log || echo "FAIL: $(1) exited with $$status"; fi; exit 1; }; \
  ! grep -E "^(Warning|Error|\[ERROR|\[WARNING)" $(VIEWS_LOGS)/$(1).log || { echo "FAIL: $(1) warned, see its log"; exit 1; }; \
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
	    VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/$(1)/$(1)_$(corner).spef); \
	  $(call VIEWS_RUN,$(1)_sdc_$$mode,$(call VIEWS_OPENROAD,views_sdc)); \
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

views-top: views-partition
	$(call VIEWS_LEVEL_COMMON,tpe_top)
	@cd $(TPE_ROOT) && for corner in $(VIEWS_CORNERS); do \
	  export VIEWS_ODB=$(VIEWS_RESULTS)/tpe_top/base/6_final.odb VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(TPE_ROOT)/constraints/tpe_top.sdc VIEWS_SPEF=$(VIEWS_OUT)/tpe_top/tpe_top_$$corner.spef \
	    VIEWS_OUT=$(VIEWS_OUT)/tpe_top; \
	  case $$corner in \
	    slow) export VIEWS_LIBS="$(call VIEWS_LIBS_tpe_top,slow)";; \
	    typ) export VIEWS_LIBS="$(call VIEWS_LIBS_tpe_top,typ)";; \
	    fast) export VIEWS_LIBS="$(call VIEWS_LIBS_tpe_top,fast)";; \
	  esac; \
	  $(call VIEWS_RUN,tpe_top_liberty_$$corner,$(call VIEWS_OPENROAD,views_liberty)); \
	done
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
	    case $$level-$$corner in \
	      tpe_partition-slow) libs="$(call VIEWS_LIBS_tpe_partition,slow)";; \
	      tpe_partition-typ) libs="$(call VIEWS_LIBS_tpe_partition,typ)";; \
	      tpe_partition-fast) libs="$(call VIEWS_LIBS_tpe_partition,fast)";; \
	      tpe_top-slow) libs="$(call VIEWS_LIBS_tpe_top,slow)";; \
	      tpe_top-typ) libs="$(call VIEWS_LIBS_tpe_top,typ)";; \
	      tpe_top-fast) libs="$(call VIEWS_LIBS_tpe_top,fast)";; \
	    esac; \
	    export VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" \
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
	    && ( export VIEWS_VIEW=$(VIEWS_OUT)/$$level/$${level}_$$corner.lib VIEWS_REFERENCE=$$layout VIEWS_OUT=$$view; \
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
# A LEF whose pin hit_out has lost its antenna data must fail on that pin alone, and the tiny block's view with
# a setup arc 50 ps short must fail on that arc, where its true view passes.
views-bad:
	@mkdir -p $(VIEWS_CHECK)/bad $(VIEWS_LOGS) && cd $(TPE_ROOT) && \
	out=$$($(PYTHON) scripts/views_check.py lef tests/cases/views_no_antenna.lef); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "views-bad: the LEF without antenna data passed"; exit 1; }; \
	echo "$$out" | grep -q "^FAIL: .*pin hit_out lacks" || { echo "views-bad: pin hit_out not reported"; exit 1; }; \
	! echo "$$out" | grep -q "pin hit_in lacks" || { echo "views-bad: the complete pin hit_in was reported"; exit 1; }
	@cd $(TPE_ROOT) && export VIEWS_CELL_LIB=$(VIEWS_CELL_slow) VIEWS_CASES=tests/cases VIEWS_CASE_OUT=$(VIEWS_CHECK)/bad; \
	$(call VIEWS_RUN,bad_view,$(STA_EXE) -no_init -no_splash -exit tests/cases/views_tiny_view.tcl)
	@cd $(TPE_ROOT) && export VIEWS_LEVEL=views_tiny VIEWS_CORNER=slow VIEWS_LIBS=$(VIEWS_CELL_slow) \
	  VIEWS_NETLIST=tests/cases/views_tiny.v; \
	( export VIEWS_SPEF=tests/cases/views_tiny.spef VIEWS_SDC=tests/cases/views_tiny.sdc \
	    VIEWS_OUT=$(VIEWS_CHECK)/bad/layout.tsv; $(call VIEWS_RUN,bad_layout,$(call VIEWS_STA,views_arcs)) ) || exit 1; \
	for view in views_tiny views_tiny_optimistic; do \
	  ( export VIEWS_VIEW=$(VIEWS_CHECK)/bad/$$view.lib VIEWS_REFERENCE=$(VIEWS_CHECK)/bad/layout.tsv \
	      VIEWS_OUT=$(VIEWS_CHECK)/bad/$$view.tsv; $(call VIEWS_RUN,bad_$$view,$(call VIEWS_STA,views_arcs)) ) || exit 1; \
	done; \
	$(PYTHON) scripts/views_check.py timing $(VIEWS_CHECK)/bad/layout.tsv $(VIEWS_CHECK)/bad/views_tiny.tsv \
	  --bound-ns $(VIEWS_BOUND_NS) --tolerance-ns $(VIEWS_TOLERANCE_NS) \
	  || { echo "views-bad: the tiny block's true view failed"; exit 1; }; \
	out=$$($(PYTHON) scripts/views_check.py timing $(VIEWS_CHECK)/bad/layout.tsv $(VIEWS_CHECK)/bad/views_tiny_optimistic.tsv \
	  --bound-ns $(VIEWS_BOUND_NS) --tolerance-ns $(VIEWS_TOLERANCE_NS)); status=$$?; echo "$$out"; \
	test $$status -ne 0 || { echo "views-bad: the optimistic setup arc passed"; exit 1; }; \
	echo "$$out" | grep -q "^FAIL: .*setup of hit_in rise to core_clk rise: optimistic by 50.0 ps" \
	  || { echo "views-bad: failed for another reason"; exit 1; }; \
	echo "views-bad: the stripped pin and the optimistic arc failed, the true view passed, as expected"
