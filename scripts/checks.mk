# =============================================================================
# checks.mk  Project checks beside sign-off
# =============================================================================

CHECK_OPENROAD ?= timeout 1200 openroad -no_splash -threads 2

.PHONY: check-latency check-reset-x check-floorplan check-faults

check-latency:
	python3 scripts/check_latency.py

check-reset-x:
	python3 scripts/check_reset_x.py

# Reads build/mxu/floorplan/mxu.odb and build/mxu/place/mxu.odb as they stand
check-floorplan:
	$(CHECK_OPENROAD) -python -exit scripts/check_floorplan.py

check-faults:
	bash scripts/run_faults.sh
