# ==============================================================================
# flow.mk    Implementation stages from synthesis to GDS
# ==============================================================================

RUPA_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RUPA_BUILD ?= $(RUPA_ROOT)/build/rupa
FLOW_HOME  ?= /opt/orfs/flow

# Thread count is fixed, so that run times and results compare between runs.
# Twelve of the machine's fifteen cores: detailed route at eight threads took
# 2.2 hours, and a full run with sign-off did not fit a working window.
override NUM_CORES := 12

# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
# DFFHQx4 has no scan twin, so flip-flops are mapped to DFFHQN and swapped to SDFH.
RUPA_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. SLVT enters where repair swaps it onto a
# failing path, which keeps its share under the cap of 32% of cells.
RUPA_SYNTH_DONT_USE = $(RUPA_DONT_USE) *_ASAP7_75t_SL

# The landing checks place without the timing- and routability-driven
# iterations, which take most of the placement time. Their database serves the
# structural checks only, and its timing is never quoted.
RUPA_CI ?= 0
ifeq ($(RUPA_CI),1)
RUPA_CI_SETTINGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1
endif

RUPA_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(RUPA_ROOT)/flow/config.mk \
            RUPA_ROOT=$(RUPA_ROOT) \
            WORK_HOME=$(RUPA_BUILD)/orfs \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS='$(RUPA_DONT_USE)' \
            RUPA_CI=$(RUPA_CI) \
            $(RUPA_CI_SETTINGS)

RUPA_RESULTS = $(RUPA_BUILD)/orfs/results/asap7/rupa/base

# Each stage after synthesis starts from the database saved by the one before it.
# The do- targets skip ORFS's own dependency checks, which would synthesise again
# whenever a source is touched.
RUPA_STAGE   = /usr/bin/time -f '%e s  %M kB' -a -o $(RUPA_BUILD)/times.txt

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-eco-buffer flow-final flow-gds flow-clean

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(RUPA_BUILD)/synth.v:
	@mkdir -p $(RUPA_BUILD)
	@echo synth >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) DONT_USE_CELLS='$(RUPA_SYNTH_DONT_USE)' synth
	cp $(RUPA_RESULTS)/1_2_yosys.v $@
	cp $(RUPA_RESULTS)/1_synth.odb $(RUPA_BUILD)/synth.odb

$(RUPA_BUILD)/floorplan.odb: $(RUPA_BUILD)/synth.v
	@echo floorplan >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-floorplan
	cp $(RUPA_RESULTS)/2_floorplan.odb $@
	cp $(RUPA_RESULTS)/2_floorplan.sdc $(RUPA_BUILD)/floorplan.sdc

$(RUPA_BUILD)/placed.odb: $(RUPA_BUILD)/floorplan.odb
	@echo place >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-place
	cp $(RUPA_RESULTS)/3_place.odb $@
	cp $(RUPA_RESULTS)/3_place.sdc $(RUPA_BUILD)/placed.sdc

$(RUPA_BUILD)/cts.odb: $(RUPA_BUILD)/placed.odb
	@echo cts >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-cts
	cp $(RUPA_RESULTS)/4_cts.odb $@
	cp $(RUPA_RESULTS)/4_cts.sdc $(RUPA_BUILD)/cts.sdc

$(RUPA_BUILD)/grt.odb: $(RUPA_BUILD)/cts.odb
	@echo grt >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-5_1_grt
	cp $(RUPA_RESULTS)/5_1_grt.odb $@
	cp $(RUPA_RESULTS)/5_1_grt.sdc $(RUPA_BUILD)/grt.sdc

# Detailed route with antenna repair, then filler cells
$(RUPA_BUILD)/route.odb: $(RUPA_BUILD)/grt.odb
	@echo route >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RUPA_RESULTS)/5_route.odb $@
	cp $(RUPA_RESULTS)/5_route.sdc $(RUPA_BUILD)/route.sdc

# Hold, setup and slew repair on the routed database without new wires
# (flow/eco.tcl): cells are swapped only between threshold-voltage flavours of
# one footprint, whose pins and outlines are the same, so every route stays
# valid. What the swaps leave under the hold target goes to the buffer stage
# below, which needs the router and most of the machine's memory (r34: 41.6 GB).
$(RUPA_BUILD)/eco.odb: $(RUPA_BUILD)/route.odb
	@echo eco >> $(RUPA_BUILD)/times.txt
	rm -f $(RUPA_RESULTS)/5_route_eco.odb
	$(RUPA_STAGE) $(RUPA_ORFS) run RUN_SCRIPT=$(RUPA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RUPA_RESULTS)/5_route_eco.odb $@

# Hold buffers where the swaps left a hold path under the target, and routing
# of the changed nets only (flow/eco_buffer.tcl). With no such path the
# database is written unchanged and the router is not run.
$(RUPA_BUILD)/eco_buffer.odb: $(RUPA_BUILD)/eco.odb
	@echo eco_buffer >> $(RUPA_BUILD)/times.txt
	rm -f $(RUPA_RESULTS)/5_route_eco_buffer.odb
	$(RUPA_STAGE) $(RUPA_ORFS) run RUN_SCRIPT=$(RUPA_ROOT)/flow/eco_buffer.tcl RUN_LOG_NAME_STEM=5_5_eco_buffer
	cp $(RUPA_RESULTS)/5_route_eco_buffer.odb $@

# The kit has no metal fill rules, so the fill stage copies the routed database.
# The project's final script writes the database, DEF, netlist and parasitics
# (flow/final.tcl says why the flow's own report is not used).
$(RUPA_BUILD)/final.odb: $(RUPA_BUILD)/eco_buffer.odb
	@echo final >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	cd $(RUPA_BUILD) && RUPA_RESULTS=$(RUPA_RESULTS) RUPA_FINAL_INPUT=$(RUPA_BUILD)/eco_buffer.odb FLOW_HOME=$(FLOW_HOME) \
	  $(RUPA_STAGE) openroad -exit -no_init -threads $(NUM_CORES) $(RUPA_ROOT)/flow/final.tcl
	cp $(RUPA_RESULTS)/6_final.odb $@
	cp $(RUPA_RESULTS)/6_final.sdc $(RUPA_BUILD)/final.sdc
	cp $(RUPA_RESULTS)/6_final.v $(RUPA_BUILD)/final.v
	cp $(RUPA_RESULTS)/6_final.spef $(RUPA_BUILD)/final.spef

# GDS streamed from the final DEF after the last database edit
$(RUPA_BUILD)/final.gds: $(RUPA_BUILD)/final.odb
	@echo gds >> $(RUPA_BUILD)/times.txt
	$(RUPA_STAGE) $(RUPA_ORFS) do-gds
	cp $(RUPA_RESULTS)/6_final.gds $@

flow-synth:     $(RUPA_BUILD)/synth.v
flow-floorplan: $(RUPA_BUILD)/floorplan.odb
flow-place:     $(RUPA_BUILD)/placed.odb
flow-cts:       $(RUPA_BUILD)/cts.odb
flow-grt:       $(RUPA_BUILD)/grt.odb
flow-route:     $(RUPA_BUILD)/route.odb
flow-eco:       $(RUPA_BUILD)/eco.odb
flow-eco-buffer: $(RUPA_BUILD)/eco_buffer.odb
flow-final:     $(RUPA_BUILD)/final.odb
flow-gds:       $(RUPA_BUILD)/final.gds

flow-clean:
	rm -rf $(RUPA_BUILD)
