# ============================================================================
# Makefile    Model, bench, flow stages, sign-off and hand-off views
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk

SIGNOFF = signoff run signoff/rupa.toml
STAMP   = python3 scripts/stamp.py

.PHONY: test ci model vectors bench zero-start check early floorplan-check signoff views FORCE

test: ci

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
model:
	python3 -m model.selftest

vectors:
	python3 -m model.cases

# ----------------------------------------------------------------------------
# Bench outside sign-off (quick runs)
# ----------------------------------------------------------------------------
bench:
	RUPA_BENCH_DIR=$(RUPA_BUILD)/bench scripts/run_bench.sh

zero-start:
	scripts/zero_start.sh

# ----------------------------------------------------------------------------
# Stage inputs, stamped by content
# ----------------------------------------------------------------------------
RUPA_SYNTH_INPUTS     = $(wildcard rtl/*.sv) flow/config.mk flow/flow.mk flow/synth_names.tcl constraints/flow.sdc
RUPA_FLOORPLAN_INPUTS = flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/layer_rc.tcl
RUPA_PLACE_INPUTS     = flow/scan_stitch.tcl flow/place_repair.tcl flow/density_release.tcl constraints/func.sdc constraints/shift.sdc
RUPA_CTS_INPUTS       = flow/cts_macros.tcl flow/cts_repair.tcl
RUPA_GRT_INPUTS       = flow/grt_margins.tcl flow/grt_report.tcl
RUPA_ECO_INPUTS       = flow/eco.tcl

$(RUPA_BUILD)/synth.inputs: FORCE
	@$(STAMP) $@ $(RUPA_SYNTH_INPUTS)
$(RUPA_BUILD)/floorplan.inputs: FORCE
	@$(STAMP) $@ $(RUPA_FLOORPLAN_INPUTS)
$(RUPA_BUILD)/place.inputs: FORCE
	@$(STAMP) $@ $(RUPA_PLACE_INPUTS)
$(RUPA_BUILD)/cts.inputs: FORCE
	@$(STAMP) $@ $(RUPA_CTS_INPUTS)
$(RUPA_BUILD)/grt.inputs: FORCE
	@$(STAMP) $@ $(RUPA_GRT_INPUTS)
$(RUPA_BUILD)/eco.inputs: FORCE
	@$(STAMP) $@ $(RUPA_ECO_INPUTS)

$(RUPA_BUILD)/synth.v:       $(RUPA_BUILD)/synth.inputs
$(RUPA_BUILD)/floorplan.odb: $(RUPA_BUILD)/floorplan.inputs
$(RUPA_BUILD)/placed.odb:    $(RUPA_BUILD)/place.inputs
$(RUPA_BUILD)/cts.odb:       $(RUPA_BUILD)/cts.inputs
$(RUPA_BUILD)/grt.odb:       $(RUPA_BUILD)/grt.inputs
$(RUPA_BUILD)/eco.odb:       $(RUPA_BUILD)/eco.inputs

FORCE:

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/check

early: $(RUPA_BUILD)/placed.odb
	scripts/check_early.sh $(RUPA_BUILD)/placed.odb

floorplan-check: $(RUPA_BUILD)/placed.odb
	openroad -python -exit scripts/check_floorplan.py $(RUPA_BUILD)/placed.odb flow/config.mk

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS, the sign-off command and the own checks
# ----------------------------------------------------------------------------
signoff: $(RUPA_BUILD)/final.gds
	-$(SIGNOFF) --out build/signoff/rupa | tee build/signoff.log
	scripts/own_checks.sh $(RUPA_BUILD)
	tail -n 1 build/signoff.log | grep -q "^SIGNOFF PASS"

# ----------------------------------------------------------------------------
# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC
# ----------------------------------------------------------------------------
RUPA_VIEWS = build/views

views: $(RUPA_BUILD)/final.gds
	mkdir -p $(RUPA_VIEWS)
	RUPA_CORNER=SS RUPA_BUILD=$(RUPA_BUILD) RUPA_VIEWS=$(RUPA_VIEWS) RUPA_ROOT=$(CURDIR) openroad -exit flow/views.tcl
	RUPA_CORNER=FF RUPA_BUILD=$(RUPA_BUILD) RUPA_VIEWS=$(RUPA_VIEWS) RUPA_ROOT=$(CURDIR) openroad -exit flow/views.tcl
	cp $(RUPA_BUILD)/final.gds  $(RUPA_VIEWS)/rupa.gds
	cp $(RUPA_BUILD)/final.v    $(RUPA_VIEWS)/rupa.v
	cp $(RUPA_BUILD)/final.spef $(RUPA_VIEWS)/rupa.spef
	cp constraints/func.sdc     $(RUPA_VIEWS)/rupa_func.sdc
	cp constraints/shift.sdc    $(RUPA_VIEWS)/rupa_shift.sdc
