# STRICT ANTENNA CHECK
# The kit's antenna deck with diffusion counted only where it joins a gate up to the metal being judged
# (scripts/antenna_strict.py), on each level's final GDS. The top's GDS holds the partitions, so its run covers
# them again. The check's bad input, three gates written by tests/cases/antenna_case.py, must fail on the two
# unprotected gates (A, and C whose diffusion joins only over Metal2) and pass the protected one (B).

.PHONY: antenna-strict antenna-strict-bad

ANTENNA_THREADS ?= 4
TPE_ANTENNA = cd $(TPE_ROOT) && python3 scripts/antenna_strict.py $(1) $(2) $(OUT)/$(3) --threads $(ANTENNA_THREADS) \
  --timeout 5400

antenna-strict:
	@status=0; \
	$(call TPE_ANTENNA,$(TPE_PART_RESULTS)/6_final.gds,tpe_partition,antenna-partition) || status=1; \
	$(call TPE_ANTENNA,$(TPE_TOP_RESULTS)/6_final.gds,tpe_top,antenna-top) || status=1; \
	test $$status -eq 0

antenna-strict-bad:
	@mkdir -p $(OUT)/antenna-case
	cd $(TPE_ROOT) && $(or $(PYTHON_EXE),python3) tests/cases/antenna_case.py $(OUT)/antenna-case/antenna_case.gds
	@out=$$($(call TPE_ANTENNA,$(OUT)/antenna-case/antenna_case.gds,antenna_case,antenna-case) 2>&1); status=$$?; \
	echo "$$out" | head -n 4; \
	test $$status -ne 0 || { echo "antenna-strict-bad: the unprotected gates passed"; exit 1; }; \
	echo "$$out" | grep -q "^  Ant.b_Metal1: 2$$" || { echo "antenna-strict-bad: not two Metal1 markers"; exit 1; }; \
	echo "$$out" | grep -q "(0.435,0;" || { echo "antenna-strict-bad: gate A not flagged"; exit 1; }; \
	echo "$$out" | grep -q "(0.435,40;" || { echo "antenna-strict-bad: gate C not flagged"; exit 1; }; \
	! echo "$$out" | grep -q "(0.435,20;" || { echo "antenna-strict-bad: the protected gate B was flagged"; exit 1; }; \
	echo "antenna-strict-bad: gates A and C failed, gate B passed, as expected"
