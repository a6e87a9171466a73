# ============================================================================
# flow.mk
# Physical flow targets, included by the top Makefile
# ============================================================================

FLOW_DESIGN ?= design.json
FLOW_BUILD  ?= build/flow
FLOW_CPUS   ?= 0-7
export FLOW_DESIGN FLOW_BUILD

FLOW_RUN    := flow/run_stage.sh
DRT_CPUS    ?= 0-11
FLOW_PIN    := taskset -c $(FLOW_CPUS)
OPENROAD    := $(FLOW_PIN) openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/settings/kit.tcl

# A stage hashes the settings of its own and every earlier stage
FLOW_STAGES := 1_synth 2_floorplan 3_pdn 4_scan 5_place 7_cts 8_global_route 9_detail_route 9_eco 10_final
flow_settings = $(foreach stage,$(wordlist 1,$(1),$(FLOW_STAGES)),flow/settings/$(stage).tcl)
FLOW_SDC    := constraints/flow.sdc constraints/common.sdc /opt/signoff/sdc.tcl
FLOW_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))")
FLOW_PLACED := $(FLOW_BUILD)/6_detail_place.odb
FLOW_FINAL  := $(FLOW_BUILD)/6_final.odb
FLOW_KIT    := $(FLOW_HOME)/platforms/asap7

.PHONY: synth floorplan pdn scan place cts groute droute eco final gds handoff \
        check-floorplan early flow-ci signoff

# ============================================================================
# Stages
# ============================================================================

synth:
	$(FLOW_RUN) 1_synth $(FLOW_BUILD)/1_synth.v \
	  flow/1_synth.tcl flow/settings.tcl flow/settings/kit.tcl $(call flow_settings,1) $(FLOW_DESIGN) $(FLOW_RTL) -- \
	  $(FLOW_PIN) yosys -c flow/1_synth.tcl

floorplan: synth
	$(FLOW_RUN) 2_floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  flow/2_floorplan.tcl $(FLOW_COMMON) $(call flow_settings,2) $(FLOW_BUILD)/1_synth.hash -- \
	  $(OPENROAD) flow/2_floorplan.tcl

pdn: floorplan
	$(FLOW_RUN) 3_pdn $(FLOW_BUILD)/3_pdn.odb \
	  flow/3_pdn.tcl $(FLOW_COMMON) $(call flow_settings,3) $(FLOW_BUILD)/2_floorplan.hash -- \
	  $(OPENROAD) flow/3_pdn.tcl

scan: pdn
	$(FLOW_RUN) 4_scan $(FLOW_BUILD)/4_scan.odb \
	  flow/4_scan.tcl $(FLOW_COMMON) $(call flow_settings,4) $(FLOW_BUILD)/3_pdn.hash -- \
	  $(OPENROAD) flow/4_scan.tcl

place: scan
	$(FLOW_RUN) 5_global_place $(FLOW_BUILD)/5_global_place.odb \
	  flow/5_global_place.tcl $(FLOW_COMMON) $(call flow_settings,5) $(FLOW_SDC) $(FLOW_BUILD)/4_scan.hash -- \
	  $(OPENROAD) flow/5_global_place.tcl
	$(FLOW_RUN) 6_detail_place $(FLOW_PLACED) \
	  flow/6_detail_place.tcl flow/static_ir.tcl $(FLOW_COMMON) $(call flow_settings,5) $(FLOW_SDC) $(FLOW_BUILD)/5_global_place.hash -- \
	  $(OPENROAD) flow/6_detail_place.tcl

cts: place
	$(FLOW_RUN) 7_cts $(FLOW_BUILD)/7_cts.odb \
	  flow/7_cts.tcl flow/7_cts_mirror.tcl flow/eco_route.tcl flow/clock_trunk.tcl $(FLOW_COMMON) $(call flow_settings,6) $(FLOW_SDC) $(FLOW_BUILD)/6_detail_place.hash -- \
	  $(OPENROAD) flow/7_cts.tcl

groute: cts
	$(FLOW_RUN) 8_global_route $(FLOW_BUILD)/8_global_route.odb \
	  flow/8_global_route.tcl flow/eco_route.tcl $(FLOW_COMMON) $(call flow_settings,7) $(FLOW_SDC) $(FLOW_BUILD)/7_cts.hash -- \
	  $(OPENROAD) flow/8_global_route.tcl

droute: groute
	$(FLOW_RUN) 9_detail_route $(FLOW_BUILD)/9_detail_route.odb \
	  flow/9_detail_route.tcl $(FLOW_COMMON) $(call flow_settings,8) $(FLOW_SDC) $(FLOW_BUILD)/8_global_route.hash -- \
	  taskset -c $(DRT_CPUS) openroad -no_init -exit flow/9_detail_route.tcl

eco: droute
	$(FLOW_RUN) 9_eco $(FLOW_BUILD)/9_eco.odb \
	  flow/9_eco.tcl flow/extract.tcl flow/eco_route.tcl flow/slew_repair.tcl $(FLOW_COMMON) $(call flow_settings,9) $(FLOW_SDC) $(FLOW_BUILD)/9_detail_route.hash -- \
	  taskset -c $(DRT_CPUS) openroad -no_init -exit flow/9_eco.tcl

final: eco
	$(FLOW_RUN) 10_final $(FLOW_FINAL) \
	  flow/10_final.tcl flow/extract.tcl flow/vt_repair.tcl flow/slew_repair.tcl flow/clock_trunk.tcl flow/check_electrical.tcl $(FLOW_COMMON) $(call flow_settings,10) $(FLOW_SDC) $(FLOW_BUILD)/9_eco.hash -- \
	  $(OPENROAD) flow/10_final.tcl

# ============================================================================
# GDS and hand-off views
# ============================================================================

# The layer map is the kit's, inside its KLayout technology. The technology
# names its LEFs relative to the DEF's folder, so a copy for the build folder
# is written first; with wrong paths the GDS loses its vias with a warning only.
FLOW_LEFS := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(FLOW_KIT)/lef/$(macro).lef)
FLOW_GDS  := $(foreach vt,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit's SRAM macros have an abstract and no layout.
gds: final
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_KIT)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_.*|fakeram_.*' $(FLOW_RUN) 10_gds $(FLOW_BUILD)/6_final.gds \
	  $(FLOW_BUILD)/10_final.hash $(FLOW_BUILD)/klayout.lyt -- \
	  $(FLOW_PIN) klayout -zz -rd design_name=pinhel_sgw -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_GDS)" -rd seal_file= -rd out_file=$(FLOW_BUILD)/6_final.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# Views for chip integration, timing reports and IR of a final database
include flow/handoff.mk

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# CI judges the placed database. Global placement stitches the scan chains,
# so only from there on do the scan ports reach the flops, and only placed
# cells give the tap rule more than the rows to judge.
early: place
	signoff run $(CONFIG) --early $(FLOW_PLACED)

flow-ci: early check-floorplan

# ============================================================================
# Sign-off from a clean build
# ============================================================================

# The project's own sign-off scripts, as make targets
SIGNOFF_SCRIPTS ?=

# Stages are redone when their inputs' content changes, so from a clean
# checkout every stage runs. Both levels are signed off: the frozen design,
# then the late change on its routed database. Every script runs even when a
# sign-off command fails, so that one run lists all that is open. Each run
# records its main figures in runs/signoff.csv, which is committed.
ECO_CONFIG ?= signoff/pinhel_sgw_eco.toml

# A full sign-off run's faults check compiles one simulator a core beside
# the command's own process (10 to 15 GB). On all 15 cores it ran out
# of the machine's 47 GB even alone (R16, late change), so the runs take
# SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) gds handoff FLOW_BUILD=build/flow
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/full || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do $(MAKE) $$script || status=1; done; \
	$(MAKE) late-gds && $(MAKE) handoff FLOW_BUILD=build/eco || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco || status=1; \
	for script in $(ECO_SIGNOFF_SCRIPTS); do $(MAKE) $$script || status=1; done; \
	exit $$status
