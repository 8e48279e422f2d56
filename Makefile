# ===========================================================================
# Makefile : Ozona-BPS build and flow entry points
# ===========================================================================

FLOW_HOME  ?= /opt/orfs/flow
WORK       ?= build/bps
RESULTS     = $(WORK)/results/asap7/bps/base
NUM_CORES  ?= 4

# The platform assigns DONT_USE_CELLS outright, so the full list goes here.
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS        = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
              WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              $(ORFS_ARGS)

SDC_FILES   = constraints/bps.sdc constraints/bps_scan.sdc

.PHONY: synth floorplan place cts route finish ci-flow check-floorplan clean-flow

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

$(WORK)/bps_flow.sdc: $(SDC_FILES)
	mkdir -p $(WORK)
	cat $(SDC_FILES) > $@

synth: $(WORK)/bps_flow.sdc
	$(ORFS) synth

floorplan: $(WORK)/bps_flow.sdc
	$(ORFS) floorplan

place: $(WORK)/bps_flow.sdc
	$(ORFS) place

cts: $(WORK)/bps_flow.sdc
	$(ORFS) cts

route: $(WORK)/bps_flow.sdc
	$(ORFS) route

finish: $(WORK)/bps_flow.sdc
	$(ORFS) finish

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci-flow: $(WORK)/bps_flow.sdc
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan

check-floorplan:
	openroad -exit -no_init -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  $(RESULTS)/3_3_place_gp.odb flow/config.mk

clean-flow:
	rm -rf $(WORK)
