# =============================================================================
# checks.mk  Project checks beside sign-off
# =============================================================================

CHECK_OPENROAD ?= timeout 1200 openroad -no_splash -threads 2

# Database for check-scan, check-vt and check-clock. Empty takes the latest
# stage built, final first.
DB ?=

# Fault groups for check-faults, empty for every group on the placed design
# and 'all' to add the clock tree
FAULTS ?=

.PHONY: check-latency check-reset-x check-floorplan check-scan check-vt check-clock check-faults check-scan-enable

check-latency:
	python3 scripts/check_latency.py

check-reset-x:
	python3 scripts/check_reset_x.py

# Reads build/mxu/floorplan/mxu.odb and build/mxu/place/mxu.odb as they stand
check-floorplan:
	$(CHECK_OPENROAD) -python -exit scripts/check_floorplan.py

check-scan:
	python3 scripts/check_scan_flush.py $(DB)

check-vt:
	$(CHECK_OPENROAD) -python -exit scripts/check_vt_share.py $(DB)

# Needs a database after CTS
check-clock:
	$(CHECK_OPENROAD) -python -exit scripts/check_clock_tree.py $(DB)

check-faults:
	bash scripts/run_faults.sh $(FAULTS)

# Scan enable at the mode change, on the final layout with the ECO's wires
check-scan-enable:
	status=0; \
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(CHECK_OPENROAD) -exit scripts/scan_enable_report.tcl || status=1; \
	done; \
	exit $$status

# Hold buffers by path class, clock gate and skew. DB and SPEF default to
# the final layout.
SPEF ?=

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p build/mxu/hold_buffers
	DB=$(DB) SPEF=$(SPEF) THREADS=4 $(CHECK_OPENROAD) -exit scripts/hold_buffers.tcl 2>&1 | tee build/mxu/hold_buffers/hold_buffers.log
