# STRICT ANTENNA CHECK
# The kit's antenna deck with diffusion counted only where it joins a gate up to the metal being judged
# (scripts/antenna_strict.py), on each level's final GDS, and on a probe of the partition that carries a 400 um top
# wire at every input pin (scripts/antenna_pin_wires.py), which shows an input whose gates the partition protects
# only above the top's wire. The top's GDS holds the partitions, so its run covers them again.
# The bad inputs are written by tests/cases/antenna_case.py: three gates, of which the check must flag the two
# unprotected ones (A, and C whose diffusion joins only over Metal2) and pass B; and a block with two input pins that
# passes alone, and with its pin wires must fail on the gate behind p1 (diffusion joined over Metal5) and pass p2.

.PHONY: antenna-strict antenna-strict-bad

ANTENNA_THREADS ?= 4
TPE_ANTENNA = cd $(TPE_ROOT) && python3 scripts/antenna_strict.py $(1) $(2) $(OUT)/$(3) --threads $(ANTENNA_THREADS) \
  --timeout 5400
TPE_PIN_WIRES = cd $(TPE_ROOT) && $(or $(PYTHON_EXE),python3) scripts/antenna_pin_wires.py $(1) $(2) $(3) $(4)

antenna-strict:
	@status=0; mkdir -p $(OUT)/antenna-partition-pins; \
	$(call TPE_ANTENNA,$(TPE_PART_RESULTS)/6_final.gds,tpe_partition,antenna-partition) || status=1; \
	{ $(call TPE_PIN_WIRES,$(TPE_PART_RESULTS)/6_final.gds,$(TPE_PART_RESULTS)/tpe_partition.lef,tpe_partition,$(OUT)/antenna-partition-pins/wired.gds) \
	  && $(call TPE_ANTENNA,$(OUT)/antenna-partition-pins/wired.gds,tpe_partition_wired,antenna-partition-pins); } || status=1; \
	$(call TPE_ANTENNA,$(TPE_TOP_RESULTS)/6_final.gds,tpe_top,antenna-top) || status=1; \
	test $$status -eq 0

antenna-strict-bad:
	@mkdir -p $(OUT)/antenna-case
	cd $(TPE_ROOT) && $(or $(PYTHON_EXE),python3) tests/cases/antenna_case.py $(OUT)/antenna-case
	@out=$$($(call TPE_ANTENNA,$(OUT)/antenna-case/antenna_case.gds,antenna_case,antenna-case/gates) 2>&1); status=$$?; \
	echo "$$out" | head -n 4; \
	test $$status -ne 0 || { echo "antenna-strict-bad: the unprotected gates passed"; exit 1; }; \
	echo "$$out" | grep -q "^  Ant.b_Metal1: 2$$" || { echo "antenna-strict-bad: not two Metal1 markers"; exit 1; }; \
	echo "$$out" | grep -q "(0.435,0;" || { echo "antenna-strict-bad: gate A not flagged"; exit 1; }; \
	echo "$$out" | grep -q "(0.435,40;" || { echo "antenna-strict-bad: gate C not flagged"; exit 1; }; \
	! echo "$$out" | grep -q "(0.435,20;" || { echo "antenna-strict-bad: the protected gate B was flagged"; exit 1; }; \
	echo "antenna-strict-bad: gates A and C failed, gate B passed, as expected"
	@$(call TPE_ANTENNA,$(OUT)/antenna-case/pin_case.gds,pin_case,antenna-case/pins-alone) \
	  || { echo "antenna-strict-bad: the pin block fails without its pin wires"; exit 1; }
	@$(call TPE_PIN_WIRES,$(OUT)/antenna-case/pin_case.gds,$(OUT)/antenna-case/pin_case.lef,pin_case,$(OUT)/antenna-case/pin_case_wired.gds)
	@out=$$($(call TPE_ANTENNA,$(OUT)/antenna-case/pin_case_wired.gds,pin_case_wired,antenna-case/pins-wired) 2>&1); \
	status=$$?; echo "$$out" | head -n 3; \
	test $$status -ne 0 || { echo "antenna-strict-bad: the gate behind p1 passed with its pin wire"; exit 1; }; \
	echo "$$out" | grep -q "(40.435,8;" || { echo "antenna-strict-bad: the gate behind p1 not flagged"; exit 1; }; \
	! echo "$$out" | grep -q "(40.435,28;" || { echo "antenna-strict-bad: the gate behind p2 was flagged"; exit 1; }; \
	echo "antenna-strict-bad: the pin block passed alone, and with pin wires failed on p1 and passed p2, as expected"
