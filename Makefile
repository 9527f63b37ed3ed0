# ============================================================================
# Makefile    Model, bench, flow stages, sign-off and hand-off views
# ============================================================================

SHELL := /bin/bash

include flow/flow.mk

SIGNOFF = signoff run signoff/rupa.toml
STAMP   = python3 scripts/stamp.py

.PHONY: test ci model vectors bench zero-start check early floorplan-check signoff record views FORCE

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
RUPA_FLOORPLAN_INPUTS = flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/layer_rc.tcl flow/rows.tcl
RUPA_PLACE_INPUTS     = flow/scan_stitch.tcl flow/fanout.tcl flow/port_buffers.tcl flow/place_repair.tcl flow/density_release.tcl constraints/func.sdc
RUPA_CTS_INPUTS       = flow/cts_macros.tcl flow/cts_repair.tcl
RUPA_GRT_INPUTS       = flow/grt_prepare.tcl flow/grt_margins.tcl flow/grt_report.tcl
RUPA_ECO_INPUTS       = flow/eco.tcl flow/eco_extract.tcl
RUPA_ECO_BUFFER_INPUTS = flow/eco_buffer.tcl flow/eco_timing.tcl flow/eco_extract.tcl
RUPA_FINAL_INPUTS     = flow/final.tcl
RUPA_GDS_INPUTS       = flow/config.mk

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
$(RUPA_BUILD)/eco_buffer.inputs: FORCE
	@$(STAMP) $@ $(RUPA_ECO_BUFFER_INPUTS)
$(RUPA_BUILD)/final.inputs: FORCE
	@$(STAMP) $@ $(RUPA_FINAL_INPUTS)
$(RUPA_BUILD)/gds.inputs: FORCE
	@$(STAMP) $@ $(RUPA_GDS_INPUTS)

$(RUPA_BUILD)/synth.v:       $(RUPA_BUILD)/synth.inputs
$(RUPA_BUILD)/floorplan.odb: $(RUPA_BUILD)/floorplan.inputs
$(RUPA_BUILD)/placed.odb:    $(RUPA_BUILD)/place.inputs
$(RUPA_BUILD)/cts.odb:       $(RUPA_BUILD)/cts.inputs
$(RUPA_BUILD)/grt.odb:       $(RUPA_BUILD)/grt.inputs
$(RUPA_BUILD)/eco.odb:       $(RUPA_BUILD)/eco.inputs
$(RUPA_BUILD)/eco_buffer.odb: $(RUPA_BUILD)/eco_buffer.inputs
$(RUPA_BUILD)/final.odb:     $(RUPA_BUILD)/final.inputs
$(RUPA_BUILD)/final.gds:     $(RUPA_BUILD)/gds.inputs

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
# The release bars apply: an open item fails the run, and the main figures
# must lie within 2% of the committed record, runs/signoff.csv. After a change
# that moves them, `make record` writes the record in a run of its own.
signoff: $(RUPA_BUILD)/final.gds
	-$(SIGNOFF) --release -j 10 --out build/signoff/rupa | tee build/signoff.log
	scripts/own_checks.sh $(RUPA_BUILD)
	tail -n 1 build/signoff.log | grep -q "^SIGNOFF PASS"

record: $(RUPA_BUILD)/final.gds
	$(SIGNOFF) --record -j 10 --out build/signoff/rupa | tee build/signoff.log

# ----------------------------------------------------------------------------
# Hand-off views: GDS, abstract LEF, Liberty, netlist, SPEF and SDC
# ----------------------------------------------------------------------------
RUPA_VIEWS      = build/views
RUPA_VIEWS_WORK = build/views_work
RUPA_SIGNOFF    = build/signoff/rupa
RUPA_VIEWS_RUN  = RUPA_BUILD=$(RUPA_BUILD) RUPA_VIEWS=$(RUPA_VIEWS) RUPA_VIEWS_WORK=$(RUPA_VIEWS_WORK) \
                  RUPA_PARASITICS=$(RUPA_SIGNOFF)/parasitics RUPA_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
                  openroad -no_splash -threads 2 -exit flow/views.tcl

# The SPEF files are sign-off's own extraction, so sign-off must have run.
views: $(RUPA_BUILD)/final.gds
	@for corner in SS TT FF; do \
	  test -s $(RUPA_SIGNOFF)/parasitics/$$corner.spef || \
	    { echo "views: no $(RUPA_SIGNOFF)/parasitics/$$corner.spef, run the sign-off first"; exit 1; }; \
	done
	rm -rf $(RUPA_VIEWS) $(RUPA_VIEWS_WORK)
	mkdir -p $(RUPA_VIEWS) $(RUPA_VIEWS_WORK)
	RUPA_CORNER=SS $(RUPA_VIEWS_RUN) > $(RUPA_VIEWS_WORK)/views_ss.log 2>&1
	RUPA_CORNER=FF $(RUPA_VIEWS_RUN) > $(RUPA_VIEWS_WORK)/views_ff.log 2>&1
	RUPA_CORNER=TT $(RUPA_VIEWS_RUN) > $(RUPA_VIEWS_WORK)/views_tt.log 2>&1
	python3 scripts/lef_outline.py $(RUPA_VIEWS_WORK)/rupa.abstract.lef flow/config.mk $(RUPA_VIEWS)/rupa.lef
	cat $(RUPA_VIEWS_WORK)/sram_blackboxes.v $(RUPA_BUILD)/final.v > $(RUPA_VIEWS)/rupa.v
	cp $(RUPA_BUILD)/final.gds $(RUPA_VIEWS)/rupa.gds
	cp $(RUPA_SIGNOFF)/parasitics/SS.spef $(RUPA_VIEWS)/rupa_ss.spef
	cp $(RUPA_SIGNOFF)/parasitics/FF.spef $(RUPA_VIEWS)/rupa_ff.spef
	set -o pipefail; python3 scripts/check_views.py --views $(RUPA_VIEWS) --work $(RUPA_VIEWS_WORK) \
	  --build $(RUPA_BUILD) --signoff $(RUPA_SIGNOFF) --flow-home $(FLOW_HOME) | tee $(RUPA_VIEWS_WORK)/check.log
