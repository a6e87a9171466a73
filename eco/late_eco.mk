# ============================================================================
# late_eco.mk
# Late change as an ECO on the frozen routed database
# ============================================================================

# Included after flow/flow.mk and eco/eco.mk, whose stages and eco-rtl it uses.
ECO_BUILD       ?= build/eco
ECO_FROZEN      ?= build/flow
ECO_FROZEN_BUILT ?= 0
LATE_ECO_ROUTE  ?= 1
ECO_DESIGN      := eco/design.json

LATE_STAGE      := $(if $(filter 0,$(LATE_ECO_ROUTE)),late_eco_placed,9_eco)

.PHONY: late-frozen late-synth late-changes late-eco late-final late-gds late-check-placement \
        check-trigger-latency late-early

# ============================================================================
# Frozen design
# ============================================================================

# The frozen design is built by its own stages up to its ECO stage. A frozen
# folder made elsewhere (ECO_FROZEN_BUILT=1) is taken as it is.
late-frozen:
ifeq ($(ECO_FROZEN_BUILT),1)
	test -f $(ECO_FROZEN)/1_synth.v -a -f $(ECO_FROZEN)/9_eco.odb -a -f $(ECO_FROZEN)/9_eco.spef
else
	$(MAKE) --no-print-directory eco FLOW_BUILD=$(ECO_FROZEN)
endif

# ============================================================================
# Patched synthesis and change list
# ============================================================================

# The flow's own synthesis stage on the patched copy, so that register names
# follow the frozen netlist's.
late-synth: eco-rtl
	$(MAKE) --no-print-directory synth FLOW_DESIGN=$(ECO_DESIGN) FLOW_BUILD=$(ECO_BUILD)

# The late change is placed only as an ECO on the routed frozen database, so
# CI gives the early sign-off its synthesized netlist. No tap is judged there,
# and the scan ports reach no flop, since the chains exist only in the frozen
# database that the ECO changes.
late-early: late-synth
	signoff run $(ECO_CONFIG) --early $(ECO_BUILD)/1_synth.v

late-changes: late-frozen late-synth
	FLOW_BUILD=$(ECO_BUILD) ECO_FROZEN=$(ECO_FROZEN) $(FLOW_RUN) late_changes $(ECO_BUILD)/late_cones.json \
	  eco/late_changes.tcl flow/settings.tcl flow/settings/kit.tcl $(ECO_FROZEN)/1_synth.v $(ECO_BUILD)/1_synth.v -- \
	  $(FLOW_PIN) yosys -c eco/late_changes.tcl

# ============================================================================
# ECO stage, final stage and GDS
# ============================================================================

# With LATE_ECO_ROUTE=0 the stage stops after legalization and writes
# late_eco_placed.odb only, which no later stage reads.
late-eco: late-changes
	FLOW_BUILD=$(ECO_BUILD) ECO_FROZEN=$(ECO_FROZEN) LATE_ECO_ROUTE=$(LATE_ECO_ROUTE) \
	  $(FLOW_RUN) $(LATE_STAGE) $(ECO_BUILD)/$(LATE_STAGE).odb \
	  eco/late_eco.tcl flow/eco_route.tcl flow/extract.tcl $(FLOW_COMMON) $(call flow_settings,9) $(FLOW_SDC) \
	  $(ECO_FROZEN)/9_eco.odb $(ECO_FROZEN)/9_eco.spef $(ECO_BUILD)/late_changes.hash -- \
	  taskset -c $(DRT_CPUS) openroad -no_init -exit eco/late_eco.tcl

# The flow's final stage and GDS recipe on the ECO build. Their prerequisites
# in flow.mk are marked done (-o), so no frozen stage runs for the ECO build.
late-final: late-eco
	$(MAKE) --no-print-directory final -o eco FLOW_BUILD=$(ECO_BUILD)

late-gds: late-final
	$(MAKE) --no-print-directory gds -o final FLOW_BUILD=$(ECO_BUILD)

# ============================================================================
# Checks
# ============================================================================

late-check-placement:
	FROZEN_ODB=$(ECO_FROZEN)/9_eco.odb ECO_ODB=$(ECO_BUILD)/$(LATE_STAGE).odb \
	  $(OPENROAD) scripts/check_eco_placement.tcl

check-trigger-latency:
	bash scripts/check_trigger_latency.sh

# make signoff runs these after the late change's sign-off run
ECO_SIGNOFF_SCRIPTS := late-check-placement check-trigger-latency
