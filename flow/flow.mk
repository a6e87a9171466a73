# ============================================================================
# flow.mk
# Physical flow targets, included by the top Makefile
# ============================================================================

FLOW_DESIGN ?= design.json
FLOW_BUILD  ?= build/flow
FLOW_CPUS   ?= 0-7
export FLOW_DESIGN FLOW_BUILD

FLOW_RUN    := flow/run_stage.sh
FLOW_PIN    := taskset -c $(FLOW_CPUS)
OPENROAD    := $(FLOW_PIN) openroad -no_init -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC    := constraints/flow.sdc constraints/common.sdc /opt/signoff/sdc.tcl
FLOW_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))")
FLOW_PLACED := $(FLOW_BUILD)/6_detail_place.odb

.PHONY: synth floorplan pdn scan place check-floorplan early flow-ci

# ============================================================================
# Stages
# ============================================================================

synth:
	$(FLOW_RUN) 1_synth $(FLOW_BUILD)/1_synth.v \
	  flow/1_synth.tcl flow/settings.tcl $(FLOW_DESIGN) $(FLOW_RTL) -- \
	  $(FLOW_PIN) yosys -c flow/1_synth.tcl

floorplan: synth
	$(FLOW_RUN) 2_floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  flow/2_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_synth.hash -- \
	  $(OPENROAD) flow/2_floorplan.tcl

pdn: floorplan
	$(FLOW_RUN) 3_pdn $(FLOW_BUILD)/3_pdn.odb \
	  flow/3_pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_floorplan.hash -- \
	  $(OPENROAD) flow/3_pdn.tcl

scan: pdn
	$(FLOW_RUN) 4_scan $(FLOW_BUILD)/4_scan.odb \
	  flow/4_scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_pdn.hash -- \
	  $(OPENROAD) flow/4_scan.tcl

place: scan
	$(FLOW_RUN) 5_global_place $(FLOW_BUILD)/5_global_place.odb \
	  flow/5_global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/4_scan.hash -- \
	  $(OPENROAD) flow/5_global_place.tcl
	$(FLOW_RUN) 6_detail_place $(FLOW_PLACED) \
	  flow/6_detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/5_global_place.hash -- \
	  $(OPENROAD) flow/6_detail_place.tcl

# ============================================================================
# Checks
# ============================================================================

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/pinhel_sgw.toml --early $(FLOW_PLACED)

flow-ci: check-floorplan early
