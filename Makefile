# ===========================================================================
# Makefile : Ozona-BPS build and flow entry points
# ===========================================================================

FLOW_HOME  ?= /opt/orfs/flow
WORK       ?= build/bps
RESULTS     = $(WORK)/results/asap7/bps/base
# Release 1.0's database repeats exactly only at this thread count
NUM_CORES  ?= 8

# The platform assigns DONT_USE_CELLS outright, so the full list goes here.
DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The 1.2 GHz grade runs the same targets with its own configuration,
# build folder and sign-off configuration (GRADE_VARS below).
FLOW_CONFIG    ?= flow/config.mk
SIGNOFF_CONFIG ?= signoff/bps.toml
ifdef BPS_FUNC_PERIOD
export BPS_FUNC_PERIOD
endif

ORFS        = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
              WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              $(ORFS_ARGS)

SDC_FILES   = constraints/bps.sdc constraints/bps_scan.sdc

.PHONY: synth floorplan place cts grt route finish ci-flow check-floorplan clean-flow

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

# Global route alone, to judge a change before detailed routing
grt: $(WORK)/bps_flow.sdc
	$(ORFS) $(RESULTS)/5_1_grt.odb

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
	  $(RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG)

clean-flow:
	rm -rf $(WORK)

# ---------------------------------------------------------------------------
# Sign-off subsets
# ---------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: ci signoff-ci early

# Releases 1.0 and 1.1 keep their bench runs in CI. The grade adds its
# mutants and coverage, and its flow through global placement.
signoff-ci:
	signoff run signoff/bps.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-ci

EARLY_OUT ?= build/signoff-early

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(EARLY_OUT)

ci:
	python3 model/test_model.py
	$(MAKE) signoff-ci
	$(MAKE) eco-ci
	$(MAKE) grade-ci
	$(MAKE) grade-ci-flow
	$(MAKE) grade-early

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# DB defaults to the latest stage database present. SPEF, SPEF_SLOW and
# SPEF_FAST are optional extracted parasitics.
CHECK_STAGES = 6_final 5_route 5_1_grt 4_cts 3_place
DB          ?= $(firstword $(wildcard $(CHECK_STAGES:%=$(RESULTS)/%.odb)))
CHECKS      ?= build/checks
# 15% of the 888 ps period, rounded down
STAGE_WINDOW ?= 133
CHECK_DB     = @test -n "$(DB)" || { echo "no stage database in $(RESULTS): give DB=path"; exit 2; }

.PHONY: slvt-share stage-slack register-fanout clock-tree

slvt-share:
	$(CHECK_DB)
	tclsh scripts/slvt_share.tcl --db $(DB)

stage-slack:
	$(CHECK_DB)
	tclsh scripts/stage_slack.tcl --db $(DB) --window $(STAGE_WINDOW) $(if $(SPEF),--spef $(SPEF))

register-fanout:
	$(CHECK_DB)
	tclsh scripts/register_fanout.tcl --db $(DB) --out $(CHECKS) $(if $(SPEF),--spef $(SPEF))

clock-tree:
	$(CHECK_DB)
	tclsh scripts/clock_tree.tcl --db $(DB) $(if $(SPEF_SLOW),--spef-slow $(SPEF_SLOW)) \
	  $(if $(SPEF_FAST),--spef-fast $(SPEF_FAST))

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

VERIF_JOBS ?= 4

.PHONY: bench mutants coverage reset-xcheck lanes-check model-check

bench:
	signoff run signoff/bps.toml --only lock,design,bench -j $(VERIF_JOBS) --out build/verif/bench

mutants:
	signoff run signoff/bps.toml --only mutants -j $(VERIF_JOBS) --out build/verif/mutants

coverage:
	signoff run signoff/bps.toml --only coverage -j $(VERIF_JOBS) --out build/verif/coverage

RESET_RTL  ?= rtl
RESET_CASE ?= tests/cases/egress
RESET_OUT  ?= build/reset_xcheck

reset-xcheck:
	scripts/reset_xcheck.sh --rtl $(RESET_RTL) --case $(RESET_CASE) --out $(RESET_OUT)

lanes-check:
	scripts/lanes_check.sh --out build/lanes_check

model-check:
	python3 model/test_model.py

# ---------------------------------------------------------------------------
# Restart from a saved stage
# ---------------------------------------------------------------------------

.PHONY: resume-cts resume-grt resume-route resume-finish

resume-cts:
	$(ORFS) do-cts

resume-grt:
	$(ORFS) do-5_1_grt

resume-route:
	$(ORFS) do-route

resume-finish:
	$(ORFS) do-finish

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Every view is rebuilt from the routed database, and then checked: the
# abstract's pins and obstructions, both netlists, each SDC read back at
# both corners, and each timing model against the block's own timing.
# They come from the ECO's results, and HANDOFF_RESULTS=folder takes the
# database and GDS of another run. Each corner's
# SPEF is its own extraction with the platform's only rule set.
HANDOFF         ?= build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_DB       = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS      = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_REPORTS  = $(HANDOFF)/reports
HANDOFF_VIEWS    = bps.gds bps.lef bps.v bps_lvs.v bps_slow.spef bps_fast.spef \
                   bps_func.sdc bps_shift.sdc bps_slow.lib bps_fast.lib \
                   bps_slow_early.lib bps_fast_early.lib
HANDOFF_ENV      = FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(HANDOFF_DB) HANDOFF=$(HANDOFF) \
                   HANDOFF_REPORTS=$(HANDOFF_REPORTS) \
                   HANDOFF_SPEF_SLOW=$(HANDOFF)/bps_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF)/bps_fast.spef
HANDOFF_OPENROAD  = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
HANDOFF_VIEW_RUN  = $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff.tcl
HANDOFF_CHECK_RUN = $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_check.tcl

.PHONY: handoff handoff-views handoff-checks handoff-tables

handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-checks

handoff-views:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS); do \
	  test -s $$input || { echo "handoff: $$input is missing or empty"; exit 2; }; \
	done
	rm -rf $(HANDOFF_VIEWS:%=$(HANDOFF)/%) $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_REPORTS)
	cp $(HANDOFF_GDS) $(HANDOFF)/bps.gds
	HANDOFF_VIEW=abstract    HANDOFF_OUT=$(HANDOFF)/bps.lef       $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=netlist     HANDOFF_OUT=$(HANDOFF)/bps.v         $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=lvs_netlist HANDOFF_OUT=$(HANDOFF)/bps_lvs.v     $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=parasitics  HANDOFF_OUT=$(HANDOFF)/bps_slow.spef HANDOFF_CORNER=SS $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=parasitics  HANDOFF_OUT=$(HANDOFF)/bps_fast.spef HANDOFF_CORNER=FF $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=constraints HANDOFF_OUT=$(HANDOFF)/bps_func.sdc  HANDOFF_MODE=func \
	  HANDOFF_REFERENCE=$(HANDOFF_REPORTS)/slack_func.txt $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=constraints HANDOFF_OUT=$(HANDOFF)/bps_shift.sdc HANDOFF_MODE=shift \
	  HANDOFF_REFERENCE=$(HANDOFF_REPORTS)/slack_shift.txt $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=model       HANDOFF_OUT=$(HANDOFF)/bps_slow.lib  HANDOFF_CORNER=SS \
	  HANDOFF_SPEF=$(HANDOFF)/bps_slow.spef HANDOFF_SDC=$(HANDOFF)/bps_func.sdc $(HANDOFF_VIEW_RUN)
	HANDOFF_VIEW=model       HANDOFF_OUT=$(HANDOFF)/bps_fast.lib  HANDOFF_CORNER=FF \
	  HANDOFF_SPEF=$(HANDOFF)/bps_fast.spef HANDOFF_SDC=$(HANDOFF)/bps_func.sdc $(HANDOFF_VIEW_RUN)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done

handoff-checks:
	HANDOFF_CHECK=abstract      $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=netlists      $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=constraints   HANDOFF_MODE=func \
	  HANDOFF_REFERENCE=$(HANDOFF_REPORTS)/slack_func.txt $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=constraints   HANDOFF_MODE=shift \
	  HANDOFF_REFERENCE=$(HANDOFF_REPORTS)/slack_shift.txt $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=model_block   HANDOFF_CORNER=SS $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=model_view    HANDOFF_CORNER=SS $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=model_block   HANDOFF_CORNER=FF $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=model_view    HANDOFF_CORNER=FF $(HANDOFF_CHECK_RUN)
	HANDOFF_CHECK=model_compare $(HANDOFF_CHECK_RUN)

# The per-stage slack table and the clone list, written as documents from
# the routed database and sign-off's slow-corner parasitics. RUN names the
# run in them, for example RUN=run09. Both are written, and the target fails
# if either check failed.
HANDOFF_TABLES_SPEF ?= $(SIGNOFF_SPEF)/SS.spef
STAGE_DOC           ?= doc/stage_slack.rst
CLONE_DOC           ?= doc/clone_list.rst

handoff-tables:
	@test -n "$(RUN)" || { echo "handoff-tables: give RUN=name of the run"; exit 2; }
	@status=0; \
	tclsh scripts/stage_slack.tcl --db $(HANDOFF_DB) --spef $(HANDOFF_TABLES_SPEF) --window $(STAGE_WINDOW) \
	  --document $(STAGE_DOC) --run $(RUN) || status=1; \
	tclsh scripts/register_fanout.tcl --db $(HANDOFF_DB) --spef $(HANDOFF_TABLES_SPEF) --out $(CHECKS) \
	  --document $(CLONE_DOC) --run $(RUN) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# Rebuilds from the RTL to GDS, repairs the routed database against the
# parasitics that sign-off extracts, runs the sign-off command on the
# repaired database, then the project's own checks of the targets that the
# command does not measure. Every step runs, and the target fails if any
# failed.
OWN_CHECKS = check-final slvt-share stage-slack register-fanout clock-tree scan-shift reset-xcheck

ECO_RESULTS      = $(WORK)/results/asap7/bps/eco
PRE_ECO         ?= build/signoff/pre-eco
ECO_PARASITICS   = $(PRE_ECO)/parasitics
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 2
# Sign-off holds the slew at clock pins to 60 ps at the typical corner.
ECO_CLOCK_SLEW   ?= 57
# Iterations of the incremental route before every wire is routed again
ECO_ROUTE_ITERATIONS ?= 16

.PHONY: signoff own-checks check-final eco-parasitics eco

# OWN_DB names the database of the own checks, release 1.0's by default.
OWN_DB ?= $(ECO_RESULTS)/6_final.odb

check-final:
	openroad -exit -no_init -threads $(NUM_CORES) -python scripts/check_floorplan.py \
	  $(OWN_DB) $(FLOW_CONFIG)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check DB=$(OWN_DB) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Sign-off's own extraction of the routed database, before the ECO. Its
# variant is set back to base so that it reads the flow's database.
eco-parasitics:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=base -j $(SIGNOFF_JOBS) \
	  --out $(PRE_ECO)

# The ECO writes 6_1_fill.odb of the variant eco, from which the flow's
# last steps write the final database, netlist and GDS. With nothing to
# repair, the routed database passes through unchanged.
eco: eco-parasitics
	@for input in $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
	    $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/TT.spef $(ECO_PARASITICS)/FF.spef; do \
	  test -s $$input || { echo "eco: $$input is missing or empty"; exit 2; }; \
	done
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DB=$(RESULTS)/6_final.odb \
	  ECO_SPEF_SLOW=$(ECO_PARASITICS)/SS.spef ECO_SPEF_TYP=$(ECO_PARASITICS)/TT.spef \
	  ECO_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The own checks read the parasitics that sign-off extracted.
SIGNOFF_OUT  ?= build/signoff/bps
SIGNOFF_SPEF  = $(SIGNOFF_OUT)/parasitics

# SIGNOFF_ARGS passes options to the sign-off run, such as --record or
# --release. Sign-off takes each of them only in a run of its own.
SIGNOFF_ARGS ?=

.PHONY: signoff-1.0 signoff-1.1

# Both releases: release 1.0 from the RTL, then release 1.1 from release
# 1.0's database and sign-off parasitics.
# The grade runs beside release 1.0 up to its global route. A detailed
# route of the whole die peaks near 26 GB, so the grade's starts only after
# release 1.1's ECO route has ended, while release 1.1's sign-off runs.
GRADE_LOG = build/signoff-grade

signoff:
	@status=0; mkdir -p $(GRADE_LOG); \
	( $(MAKE) grade-grt > $(GRADE_LOG)/grt.log 2>&1; echo $$? > $(GRADE_LOG)/grt.status ) & \
	$(MAKE) signoff-1.0 || status=1; \
	$(MAKE) eco-synth || status=1; \
	$(MAKE) flag-eco || status=1; \
	wait; \
	test "$$(cat $(GRADE_LOG)/grt.status)" = 0 || { echo "grade: global route failed"; status=1; }; \
	( $(MAKE) signoff-2.0 > $(GRADE_LOG)/signoff.log 2>&1; echo $$? > $(GRADE_LOG)/signoff.status ) & \
	$(MAKE) flag-signoff || status=1; \
	$(MAKE) flag-checks || status=1; \
	$(MAKE) handoff HANDOFF=build/handoff-1.1 HANDOFF_RESULTS=$(FLAG_RESULTS) || status=1; \
	wait; \
	tail -n 40 $(GRADE_LOG)/signoff.log; \
	test "$$(cat $(GRADE_LOG)/signoff.status)" = 0 || { echo "grade: sign-off failed"; status=1; }; \
	$(MAKE) grade-lef-check || status=1; \
	exit $$status

signoff-1.0: finish
	@status=0; \
	$(MAKE) eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks SPEF=$(SIGNOFF_SPEF)/SS.spef SPEF_SLOW=$(SIGNOFF_SPEF)/SS.spef \
	  SPEF_FAST=$(SIGNOFF_SPEF)/FF.spef || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

.PHONY: scan-shift

scan-shift:
	$(CHECK_DB)
	scripts/scan_shift.sh --db $(DB) --out $(CHECKS)/scan_shift

# ---------------------------------------------------------------------------
# Release 1.1: saturation flag, as a functional ECO
# ---------------------------------------------------------------------------

# Release 1.0's RTL, scripts and database stay as they are. The change is a
# patch applied to a copy of the sources, and a script that edits release
# 1.0's signed-off database into the variant flag.
ECO_SOURCE    = build/eco/source
ECO_PATCHES   = eco/rtl.patch eco/verification.patch
FLAG_WORK     = build/eco/synth
FLAG_SYNTH    = $(FLAG_WORK)/results/asap7/bps/base/1_2_yosys.v
FLAG_RESULTS  = $(WORK)/results/asap7/bps/flag
FLAG_SIGNOFF  = build/signoff/bps_eco
FLAG_SPEF     = $(FLAG_SIGNOFF)/parasitics

.PHONY: eco-source eco-synth flag-eco flag-signoff flag-checks eco-ci

# The ECO starts from release 1.0's signed-off database and the parasitics
# that release 1.0's sign-off extracted from it.
FLAG_START      ?= $(ECO_RESULTS)
FLAG_START_SPEF ?= $(SIGNOFF_SPEF)

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done

# The patched RTL synthesized with the frozen flow's settings. It is the
# reference of the equivalence check, and no cone of it enters the layout.
eco-synth: eco-source
	mkdir -p $(FLAG_WORK)
	cat $(SDC_FILES) > $(FLAG_WORK)/bps_flow.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLAG_WORK) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	  VERILOG_FILES='$(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))' synth

# Nets of the release that the change joins are found by simulation of the
# release netlist, then the script edits, repairs and routes.
flag-eco:
	@for input in $(FLAG_START)/6_final.odb $(FLAG_START)/6_final.v $(FLAG_START)/6_final.sdc \
	    $(FLAG_START_SPEF)/SS.spef $(FLAG_START_SPEF)/FF.spef; do \
	  test -s $$input || { echo "flag-eco: $$input is missing or empty"; exit 2; }; \
	done
	rm -rf $(FLAG_RESULTS)
	mkdir -p $(FLAG_RESULTS)
	python3 eco/find_nets.py --netlist $(FLAG_START)/6_final.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(FLAG_RESULTS)/release_nets.tcl
	cp $(FLAG_START)/6_final.sdc $(FLAG_RESULTS)/6_1_fill.sdc
	cp $(FLAG_START)/6_final.sdc $(FLAG_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=flag run RUN_SCRIPT=eco/flag.tcl RUN_LOG_NAME_STEM=6_0_flag \
	  FLAG_START_DB=$(abspath $(FLAG_START)/6_final.odb) FLAG_NETS=$(abspath $(FLAG_RESULTS)/release_nets.tcl) \
	  FLAG_SPEF_SLOW=$(abspath $(FLAG_START_SPEF)/SS.spef) FLAG_SPEF_FAST=$(abspath $(FLAG_START_SPEF)/FF.spef) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
	$(ORFS) FLOW_VARIANT=flag do-6_report do-gds

signoff-1.1:
	@status=0; \
	$(MAKE) eco-synth || status=1; \
	$(MAKE) flag-eco || status=1; \
	$(MAKE) flag-signoff || status=1; \
	$(MAKE) flag-checks || status=1; \
	exit $$status

flag-signoff:
	signoff run signoff/bps_flag.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(FLAG_SIGNOFF)

# The own checks on release 1.1's database, with its sign-off parasitics;
# the four-state reset check runs on the patched RTL.
flag-checks:
	$(MAKE) own-checks OWN_DB=$(FLAG_RESULTS)/6_final.odb CHECKS=build/checks-flag \
	  SPEF=$(FLAG_SPEF)/SS.spef SPEF_SLOW=$(FLAG_SPEF)/SS.spef SPEF_FAST=$(FLAG_SPEF)/FF.spef \
	  RESET_RTL=$(ECO_SOURCE)/rtl RESET_CASE=$(ECO_SOURCE)/tests/cases/egress \
	  RESET_OUT=build/reset_xcheck-flag

# Release 1.1's bench on the patched copy
eco-ci: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py
	signoff run signoff/bps_flag.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff-ci-flag

# ---------------------------------------------------------------------------
# Release 2.0: the 1.2 GHz grade
# ---------------------------------------------------------------------------

# A full implementation at 833 ps of release 1.1's function: the release
# 1.0 RTL with release 1.1's patches and the grade's own RTL patch, built by
# the same targets with the grade's configuration, build folder and
# sign-off configuration. It runs beside release 1.0 in make signoff, so
# its thread count stays at most 7.
GRADE_SOURCE   = build/grade/source
GRADE_PATCHES  = $(ECO_PATCHES) grade/rtl.patch grade/accumulator.patch grade/ingress.patch
GRADE_WORK     = build/grade
GRADE_RESULTS  = $(GRADE_WORK)/results/asap7/bps/base
GRADE_ECO      = $(GRADE_WORK)/results/asap7/bps/eco
GRADE_SIGNOFF  = build/signoff/bps_1200
GRADE_CORES   ?= 7
GRADE_VARS     = WORK=$(GRADE_WORK) FLOW_CONFIG=grade/config.mk NUM_CORES=$(GRADE_CORES) \
                 SIGNOFF_CONFIG=signoff/bps_1200.toml SIGNOFF_OUT=$(GRADE_SIGNOFF) \
                 PRE_ECO=build/signoff/grade-pre-eco EARLY_OUT=build/signoff-early-grade \
                 CHECKS=build/checks-grade BPS_FUNC_PERIOD=833 STAGE_WINDOW=124 \
                 RESET_RTL=$(GRADE_SOURCE)/rtl RESET_CASE=$(GRADE_SOURCE)/tests/cases/egress \
                 RESET_OUT=build/reset_xcheck-grade \
                 STAGE_DOC=doc/stage_slack_1200.rst CLONE_DOC=doc/clone_list_1200.rst

.PHONY: grade-source grade-synth grade-reset-copy grade-pin-table grade-placed-timing \
        grade-ci grade-verify grade-lef-check signoff-2.0

# The patched copy is laid in a scratch folder and synchronized by content,
# so that an unchanged file keeps its date and the flow keeps its stages.
grade-source:
	$(MAKE) eco-source ECO_SOURCE=$(GRADE_SOURCE).new ECO_PATCHES='$(GRADE_PATCHES)'
	mkdir -p $(GRADE_SOURCE)
	rsync -rc --delete $(GRADE_SOURCE).new/ $(GRADE_SOURCE)/
	rm -rf $(GRADE_SOURCE).new

# Synthesis merges registers with equal inputs unless they are kept, so the
# netlist must still hold the egress's own reset register beside reset_q.
GRADE_SYNTH = $(GRADE_RESULTS)/1_2_yosys.v

grade-synth: grade-source
	$(MAKE) synth $(GRADE_VARS)
	$(MAKE) grade-reset-copy

grade-reset-copy:
	@for register in reset_q egress_reset_q; do \
	  grep -qE "^ +[A-Za-z0-9_]+ .$${register}[$$]_DFF" $(GRADE_SYNTH) || \
	    { echo "grade-synth: no register $$register in $(GRADE_SYNTH)"; exit 1; }; \
	done; echo "grade-synth: both reset registers present"

# Flow stages, restarts, the ECO stage and the own checks, with the grade's
# settings. For example make grade-place, grade-resume-route, grade-eco.
GRADE_STAGES = floorplan place cts grt route finish ci-flow
GRADE_TARGETS = resume-cts resume-grt resume-route resume-finish early check-floorplan eco eco-parasitics \
                own-checks slvt-share stage-slack register-fanout clock-tree scan-shift reset-xcheck \
                handoff handoff-tables

$(GRADE_STAGES:%=grade-%): grade-%: grade-synth
	$(MAKE) $* $(GRADE_VARS)

$(GRADE_TARGETS:%=grade-%): grade-%:
	$(MAKE) $* $(GRADE_VARS)

.PHONY: $(GRADE_STAGES:%=grade-%) $(GRADE_TARGETS:%=grade-%)

# Slack by unit, register group and port, and by search stage, of the
# grade's placed database
grade-placed-timing:
	BPS_FUNC_PERIOD=833 tclsh scripts/placed_timing.tcl --db $(GRADE_RESULTS)/3_place.odb
	BPS_FUNC_PERIOD=833 tclsh scripts/stage_slack.tcl --db $(GRADE_RESULTS)/3_place.odb --window 124

# The grade's pin shapes come from release 1.1's routed database
PIN_TABLE_DB ?= $(FLAG_RESULTS)/6_final.odb

grade-pin-table:
	openroad -exit -no_init -python scripts/pin_table.py $(PIN_TABLE_DB) grade/pin_table.tcl

# ---------------------------------------------------------------------------
# Release 2.0: verification
# ---------------------------------------------------------------------------

# The locked bench reads its cases from release 1.1's patched copy, so that
# copy is made as well as the grade's.
grade-ci: grade-source eco-source
	python3 $(GRADE_SOURCE)/model/test_model.py
	signoff run signoff/bps_1200.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff-ci-grade

# Gate-level runs on the synthesis and the final netlist, and the
# four-state reset check on the grade's RTL
grade-verify: grade-source eco-source
	@status=0; \
	$(MAKE) grade-reset-xcheck || status=1; \
	$(MAKE) grade-reset-copy || status=1; \
	signoff run signoff/bps_1200.toml --only gatesim -j $(SIGNOFF_JOBS) --out build/signoff-gatesim-grade || status=1; \
	exit $$status

# The grade's abstract against release 1.1's. Outline, pins, pin order and
# supply pins must be equal; obstructions may differ.
GRADE_LEF   ?= build/handoff-grade/bps.lef
RELEASE_LEF ?= build/handoff-1.1/bps.lef

grade-lef-check:
	python3 scripts/compare_lef.py $(RELEASE_LEF) $(GRADE_LEF)

# The grade from its global route: detailed route, the ECO stage on the
# routed database, sign-off and the own checks, and the hand-off views
signoff-2.0:
	@status=0; \
	$(MAKE) grade-finish || status=1; \
	$(MAKE) grade-eco || status=1; \
	signoff run signoff/bps_1200.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF) || status=1; \
	$(MAKE) grade-own-checks SPEF=$(GRADE_SIGNOFF)/parasitics/SS.spef \
	  SPEF_SLOW=$(GRADE_SIGNOFF)/parasitics/SS.spef SPEF_FAST=$(GRADE_SIGNOFF)/parasitics/FF.spef || status=1; \
	$(MAKE) grade-handoff HANDOFF=build/handoff-grade || status=1; \
	$(MAKE) grade-proof || status=1; \
	exit $$status

# Each changed module of the grade against release 1.1's, cycle by cycle
# from reset, by k-induction. Both copies read the grade's package, so it
# must equal release 1.1's.
PROOF_RUN     = build/proof-run
PROOF_MODULES = ingress accumulator

.PHONY: grade-proof

grade-proof: grade-source eco-source
	cmp $(ECO_SOURCE)/rtl/bps_pkg.sv $(GRADE_SOURCE)/rtl/bps_pkg.sv
	rm -rf $(PROOF_RUN)
	mkdir -p $(PROOF_RUN)
	@status=0; \
	for module in $(PROOF_MODULES); do \
	  RELEASE_RTL=$(ECO_SOURCE)/rtl GRADE_RTL=$(GRADE_SOURCE)/rtl \
	    sby -f -d $(PROOF_RUN)/$$module grade/proof/$$module.sby > $(PROOF_RUN)/$$module.log 2>&1; \
	  if grep -q '^PASS ' $(PROOF_RUN)/$$module/status 2>/dev/null; then \
	    echo "grade-proof: $$module PASS"; \
	  else \
	    echo "grade-proof: $$module did not pass, see $(PROOF_RUN)/$$module.log"; status=1; \
	  fi; \
	done; exit $$status
