# =============================================================================
# Makefile  Implementation flow of the matrix engine
# =============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
THREADS    := 8
BUILD      := build/mxu
ORFS_WORK  := $(CURDIR)/build/orfs
OPENROAD   := openroad -no_init -exit -threads $(THREADS)
TIMED       = /usr/bin/time -f '%e s, %M kB' -o $(@D)/runtime.txt

export FLOW_HOME

# The platform sets its own list, so the flop without a scan twin is added
# on the command line.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS       := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
              NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL        := $(sort $(wildcard rtl/*.sv))
ECO_ROUTE  := flow/layers.tcl flow/eco_route.tcl flow/eco_route_scratch.tcl flow/eco_route_check.tcl scripts/def_patches.py
SDC        := flow/mxu_func.sdc flow/mxu_flow.sdc
SETUP      := flow/setup.tcl

.PHONY: synth scan_swap floorplan pdn place cts grt route eco swap final views flow FORCE

synth:     $(BUILD)/synth/mxu.v
scan_swap: $(BUILD)/scan_swap/mxu.odb
floorplan: $(BUILD)/floorplan/mxu.odb
pdn:       $(BUILD)/pdn/mxu.odb
place:     $(BUILD)/place/mxu.odb $(BUILD)/place/mxu_place.png
cts:       $(BUILD)/cts/mxu.odb
grt:       $(BUILD)/grt/mxu.odb
route:     $(BUILD)/route/mxu.odb
eco:       $(BUILD)/eco/mxu.odb
swap:      $(BUILD)/swap/mxu.odb
final:     $(BUILD)/final/mxu.odb
views:     $(addprefix $(BUILD)/views/,mxu.gds mxu.lef mxu_slow.lib mxu_fast.lib mxu.v mxu_physical.v mxu_slow.spef mxu_fast.spef mxu_func.sdc mxu_shift.sdc mxu_scan_chains.txt mxu_port_timing.csv rebuilt.txt)
flow:      place

# =============================================================================
# Input stamps
# =============================================================================

# Each stage is redone when the content of its inputs changes. A stamp holds
# the digest of the inputs and is rewritten only when that digest moves, so
# make's date check on the stamp follows the content.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha256:     $(RTL) flow/config.mk FORCE ; $(stamp)
$(BUILD)/scan_swap/inputs.sha256: $(BUILD)/synth/mxu.v flow/scan_swap.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/scan_swap/mxu.odb flow/floorplan.tcl flow/outline.tcl FORCE ; $(stamp)
$(BUILD)/pdn/inputs.sha256:       $(BUILD)/floorplan/mxu.odb flow/pdn.tcl FORCE ; $(stamp)
$(BUILD)/place/inputs.sha256:     $(BUILD)/pdn/mxu.odb flow/place.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/spares.tcl flow/scan_enable.tcl flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/cts/inputs.sha256:       $(BUILD)/place/mxu.odb flow/cts.tcl flow/clock_pins.tcl flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/grt/inputs.sha256:       $(BUILD)/cts/mxu.odb flow/grt.tcl flow/layers.tcl flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/route/inputs.sha256:     $(BUILD)/grt/mxu.odb flow/route.tcl flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/eco/inputs.sha256:       $(BUILD)/route/mxu.odb $(BUILD)/route/mxu.spef flow/eco.tcl flow/flavour.tcl $(ECO_ROUTE) flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/swap/inputs.sha256:      $(BUILD)/eco/mxu.odb $(BUILD)/eco/mxu.spef flow/swap.tcl flow/flavour.tcl flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/final/inputs.sha256:     $(BUILD)/swap/mxu.odb flow/final.tcl flow/clock_pins.tcl flow/layers.tcl $(SETUP) FORCE ; $(stamp)
$(BUILD)/views/inputs.sha256:     $(BUILD)/final/mxu.odb flow/views.tcl flow/mxu_func.sdc flow/mxu_shift.sdc FORCE ; $(stamp)

FORCE:

# =============================================================================
# Stages
# =============================================================================

$(BUILD)/synth/mxu.v: $(BUILD)/synth/inputs.sha256
	$(ORFS) clean_synth > /dev/null
	$(TIMED) $(ORFS) synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	cp $(ORFS_WORK)/results/asap7/mxu/base/1_2_yosys.v $@
	$(OPENROAD) flow/cells.tcl 2>&1 | tee $(BUILD)/synth/cells.log

$(BUILD)/%/mxu.odb: $(BUILD)/%/inputs.sha256
	@mkdir -p $(@D)/reports
	$(TIMED) $(OPENROAD) flow/$*.tcl 2>&1 | tee $(@D)/$*.log

# The picture needs the GUI's renderer, which runs offscreen here.
$(BUILD)/place/mxu_place.png: $(BUILD)/place/mxu.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) flow/image.tcl 2>&1 | tee $(@D)/image.log

# The final stage also streams the GDS, and the picture follows it.
$(BUILD)/final/mxu.gds: $(BUILD)/final/mxu.odb

$(BUILD)/final/mxu_final.png: $(BUILD)/final/mxu.odb flow/final_image.tcl flow/layers.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(THREADS) flow/final_image.tcl 2>&1 | tee $(@D)/image.log

# Hand-off views. Each corner and each mode has a session of its own, and
# the layout session writes the abstract, netlists and scan chains.
$(BUILD)/views/raw/mxu.lef: $(BUILD)/views/inputs.sha256
	VIEW=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/views_layout.log
$(addprefix $(BUILD)/views/,mxu.v mxu_physical.v raw/mxu_supply_pins.txt raw/mxu_scan_chains.txt): $(BUILD)/views/raw/mxu.lef

$(BUILD)/views/raw/mxu_%.lib: $(BUILD)/views/inputs.sha256
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/views_$*.log
$(BUILD)/views/mxu_slow.spef $(BUILD)/views/mxu_slow_flat.csv: $(BUILD)/views/raw/mxu_slow.lib
$(BUILD)/views/mxu_fast.spef $(BUILD)/views/mxu_fast_flat.csv: $(BUILD)/views/raw/mxu_fast.lib

$(BUILD)/views/raw/mxu_func.sdc $(BUILD)/views/raw/mxu_shift.sdc: $(BUILD)/views/raw/mxu_%.sdc: $(BUILD)/views/inputs.sha256 $(BUILD)/views/mxu_slow.spef $(BUILD)/views/mxu_fast.spef
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views/views_$*.log

$(BUILD)/views/mxu.gds: $(BUILD)/final/mxu.gds
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/mxu.lef: $(BUILD)/views/raw/mxu.lef $(BUILD)/views/raw/mxu_supply_pins.txt scripts/view_lef.py scripts/view_header.py
	python3 scripts/view_lef.py $< $(@D)/raw/mxu_supply_pins.txt $@

$(BUILD)/views/mxu_%.lib: $(BUILD)/views/raw/mxu_%.lib $(BUILD)/views/mxu.lef scripts/view_liberty.py scripts/view_header.py
	python3 scripts/view_liberty.py $< $(@D)/mxu.lef $@

$(BUILD)/views/mxu_%.sdc: $(BUILD)/views/raw/mxu_%.sdc scripts/view_header.py
	python3 scripts/view_header.py stamp $< $@

$(BUILD)/views/mxu_scan_chains.txt: $(BUILD)/views/raw/mxu_scan_chains.txt scripts/view_header.py
	python3 scripts/view_header.py stamp $< $@

# The port timing of each model must agree with the flat timing of its
# corner. A table outside is kept as .failed and the target fails.
$(BUILD)/views/mxu_port_timing.csv: $(addprefix $(BUILD)/views/,mxu_slow.lib mxu_fast.lib mxu_slow_flat.csv mxu_fast_flat.csv) scripts/compare_port_timing.py scripts/view_header.py
	python3 scripts/compare_port_timing.py --out $@ slow:$(@D)/mxu_slow.lib:$(@D)/mxu_slow_flat.csv fast:$(@D)/mxu_fast.lib:$(@D)/mxu_fast_flat.csv \
	  || (mv $@ $@.failed; false)

# Copies of the committed text views for sign-off's rebuilt check, which
# compares word for word: each takes the committed view's header line when
# only its commit differs.
COMMITTED_VIEWS := mxu.lef mxu_func.sdc mxu_shift.sdc mxu_scan_chains.txt mxu_port_timing.csv
$(BUILD)/views/rebuilt.txt: $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) $(wildcard $(addprefix views/,$(COMMITTED_VIEWS))) scripts/view_header.py
	python3 scripts/view_header.py rebuilt --committed views --built $(@D) --out $(@D)/rebuilt $(COMMITTED_VIEWS) | tee $@.new
	mv $@.new $@

# Register file report on the final layout, with its extracted wires
$(BUILD)/route/mxu.spef: $(BUILD)/route/mxu.odb
$(BUILD)/eco/mxu.spef: $(BUILD)/eco/mxu.odb
$(BUILD)/swap/mxu.spef: $(BUILD)/swap/mxu.odb

.PHONY: regfile
regfile: $(BUILD)/regfile/regfile.rpt

$(BUILD)/regfile/regfile.rpt: $(BUILD)/final/mxu.odb $(BUILD)/swap/mxu.spef flow/regfile_report.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/regfile_report.tcl 2>&1 | tee $(@D)/regfile.log

# Metal-only change on a copy of the final layout: spare cells rewired by
# the change file, base layers checked unchanged
ECO_PATCH ?= eco/cpl_tag_invert.tcl
.PHONY: eco-metal
eco-metal: $(BUILD)/eco_metal/check_base.log
$(BUILD)/eco_metal/inputs.sha256: $(BUILD)/final/mxu.odb flow/eco_metal.tcl $(ECO_PATCH) $(ECO_ROUTE) flow/backend.tcl $(SETUP) $(SDC) FORCE ; $(stamp)
$(BUILD)/eco_metal/mxu.odb: $(BUILD)/eco_metal/inputs.sha256
	@mkdir -p $(@D)/reports
	ECO_PATCH=$(ECO_PATCH) $(TIMED) $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(@D)/eco_metal.log
$(BUILD)/eco_metal/mxu.spef: $(BUILD)/eco_metal/mxu.odb
$(BUILD)/eco_metal/check_base.log: $(BUILD)/eco_metal/mxu.odb eco/check_base.tcl
	START_ODB=$(BUILD)/final/mxu.odb ECO_ODB=$< ECO_NETS=$(@D)/reports/changed_nets.txt \
	  $(OPENROAD) eco/check_base.tcl > $@.new 2>&1 || (cat $@.new; false)
	mv $@.new $@

$(BUILD)/eco_metal/mxu.gds: $(BUILD)/eco_metal/check_base.log eco/stream_gds.tcl
	ECO_DIR=$(@D) $(OPENROAD) eco/stream_gds.tcl 2>&1 | tee $(@D)/stream_gds.log

# Sign-off of the change: frozen items against the final layout, the
# testbench on the changed netlist, and the layout, timing and rule checks
# of the changed copy
.PHONY: signoff-eco-metal
signoff-eco-metal: $(BUILD)/eco_metal/mxu.gds
	signoff run signoff/mxu_eco.toml -j $(THREADS) -D layout=eco_metal --only frozen,gatesim,drc,lvs,routing,antenna,slack,electrical --out build/signoff/eco_metal

# =============================================================================
# Models, bench and checks
# =============================================================================

include model/murphi/model.mk
include scripts/checks.mk

SIGNOFF := signoff run signoff/mxu.toml -j $(THREADS)

.PHONY: bench bench-ci mutants coverage early ci prove-row-zero

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

# Equivalence of mutant survivor 111 (ZERO flag on OPA rows), about 6
# minutes, outside CI
prove-row-zero:
	bash tests/formal/row_zero/row_zero_proof.sh rtl $(CURDIR)/build/formal/row_zero

# Landing set: the bench with its mutants and, from RTL freeze, coverage
bench-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci

# Constraints and taps of the placed design in every mode and corner
early: $(BUILD)/place/mxu.odb
	$(SIGNOFF) --early $(BUILD)/place/mxu.odb --out build/signoff-early

ci:
	bash scripts/ci.sh

# The whole block from a clean checkout to GDS and views, then sign-off and
# the own checks, which run whether sign-off passes or not; the target fails
# when either does.
.PHONY: signoff
signoff: final views regfile $(BUILD)/final/mxu_final.png
	status=0; \
	$(SIGNOFF) --out build/signoff/mxu || status=1; \
	$(MAKE) check-floorplan check-latency check-reset-x || status=1; \
	$(MAKE) check-scan check-vt check-clock DB=$(BUILD)/final/mxu.odb || status=1; \
	$(MAKE) check-scan-enable || status=1; \
	exit $$status
