# ==============================================================
# Makefile  Altona-MRT build, checks and sign-off
# ==============================================================

.DEFAULT_GOAL := all

include flow/flow.mk
include tools/equiv.mk
include tools/xstate.mk
include tools/scan_shift.mk
include tools/bench.mk
include scripts/checks.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
LEVEL_CFGS  := signoff/mrt_chan.toml signoff/mrt_top.toml

.PHONY: all test ci ci-jobs ci-second ci-layout-checks model model-ref bench bench-mrt_top bench-mrt_chan \
        rtl-mrt_top mutants-mrt_top early early-mrt_chan early-mrt_top views views-readback signoff

all: flow-place

# ==============================================================
# Reference model and protocol models
# ==============================================================
model-ref:
	$(PYTHON) -m pytest -q tests/test_mrt_ref.py
	$(PYTHON) model/gen_cases.py --check

# Runs outside CI: about four minutes
model:
	bash model/run_models.sh

# ==============================================================
# Bench, coverage and mutants on the RTL
# ==============================================================
# The partition is tested where it stands in the top's bench, and its
# coverage and mutants are its own RTL's
SIGNOFF_JOBS ?= $(THREADS)
RTL_CHECKS   := lock,design,bench,coverage

bench-mrt_chan:
	$(SIGNOFF) run signoff/mrt_chan.toml --only $(RTL_CHECKS),mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mrt_chan.bench

# The mutant check converts the whole flattened design twice, for its
# proof and for its spread of mutants, as many at once as it has cores.
# At the top each conversion peaks at 24.4 GB, so two at once overran a
# 48 GB machine and one was stopped in every run. On one core the top's
# check took 76 minutes (r24), 38 of them in the mutants' bench runs, one
# after the other. It runs on three cores, and CI adds a swap file where
# the machine allows it, so that the two conversions can stand side by
# side.
MUTANTS_JOBS_TOP ?= 3
bench-mrt_top: rtl-mrt_top mutants-mrt_top

rtl-mrt_top:
	$(SIGNOFF) run signoff/mrt_top.toml --only $(RTL_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mrt_top.bench

mutants-mrt_top:
	$(SIGNOFF) run signoff/mrt_top.toml --only mutants -j $(MUTANTS_JOBS_TOP) --out $(SIGNOFF_OUT)/mrt_top.mutants

bench: bench-mrt_top bench-mrt_chan

# ==============================================================
# Constraints and taps of each level before routing
# ==============================================================
early-mrt_chan: mrt_chan-stitch
	$(SIGNOFF) run signoff/mrt_chan.toml --early $(BUILD)/mrt_chan/$(CI_STAGE).def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/mrt_chan.early

early-mrt_top: mrt_top-synth $(VIEWS_ALL)
	$(SIGNOFF) run signoff/mrt_top.toml --early $(BUILD)/mrt_top/synth.v -D chan_views=$(VIEWS_DIR) -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/mrt_top.early

early: early-mrt_chan early-mrt_top

# ==============================================================
# Continuous integration
# ==============================================================
# The partition is taken through placement and scan stitching; its
# netlist is proved equal to the RTL, its chains are flushed, and the
# placed design is held to the floorplan and scan targets. The top is
# synthesized against the partition's placement views.
CI_STAGE   := 5_1_stitch

# Two lanes. The top's mutant check, the longest job, starts first and
# holds three cores throughout; the other jobs follow one another in the
# second lane on the rest of THREADS, the top's bench and coverage first.
CI_THREADS := $(shell expr $(THREADS) - $(MUTANTS_JOBS_TOP))

CI_FIRST   := mutants-mrt_top
CI_SECOND  := rtl-mrt_top model-ref latency-trace xstate equiv-mrt_chan scan-shift-mrt_chan \
              ci-layout-checks early-mrt_chan early-mrt_top
CI_LAST    := bench-mrt_chan

test: ci

ci:
	$(MAKE) -j 2 --keep-going --output-sync=target ci-jobs THREADS=$(CI_THREADS) \
	  PARTITION_VIEWS=placed EQUIV_STAGE=$(CI_STAGE) SCAN_SHIFT_STAGE=$(CI_STAGE) \
	  CHECK_DEF_mrt_chan=$(BUILD)/mrt_chan/$(CI_STAGE).def

ci-jobs: $(CI_FIRST) ci-second

# The partition's RTL checks come last, so that their simulator builds
# do not meet the top's at the start, and run even where a job before
# them failed
ci-second:
	$(MAKE) --keep-going $(CI_SECOND); status=$$?; $(MAKE) $(CI_LAST) && exit $$status

ci-layout-checks: mrt_chan-stitch
	$(MAKE) check-floorplan-mrt_chan check-vt-mrt_chan

# ==============================================================
# Full sign-off, outside CI
# ==============================================================
# Hand-off views of both levels: GDS, LEF, Liberty for each corner,
# netlist and SPEF; the SDC of each mode is in constraints/
views: mrt_chan-route mrt_chan-views mrt_top-route mrt_top-views
	$(MAKE) views-readback

# The abstracts and timing views are read back by the open place-and-route
# tool, and the GDS of each level by the layout viewer's module
views-readback:
	READBACK_LEFS="$(VIEWS_LEF) $(TOP_VIEWS_DIR)/mrt_top.lef" READBACK_CELLS="mrt_chan mrt_top" \
	READBACK_LIBS="$(VIEWS_LIB_SLOW) $(VIEWS_LIB_TYPICAL) $(VIEWS_LIB_FAST) $(filter %.lib,$(TOP_VIEWS))" \
	$(OPENROAD_RUN) flow/views_readback.tcl
	$(PYTHON) flow/views_readback.py $(BUILD)/mrt_chan/6_final.gds --top mrt_chan --def $(BUILD)/mrt_chan/6_final.def
	$(PYTHON) flow/views_readback.py $(BUILD)/mrt_top/6_final.gds --top mrt_top --def $(BUILD)/mrt_top/6_final.def

# The project's own checks read both levels' routed files and sign-off
# reports, and the flat checks the parasitics that the sign-off runs
# extracted. Every check runs, and the target fails if any of them failed.
ROUTED_CHECKS := check-flat-timing check-clocks check-west-offsets check-ir scan-shift-mrt_chan scan-shift-mrt_top xstate \
                 check-floorplan-mrt_chan check-floorplan-mrt_top check-vt-mrt_chan check-vt-mrt_top

# SIGNOFF_ARGS passes options to both levels' runs, such as --record and
# --release for a release run
SIGNOFF_ARGS ?=

signoff: views
	status=0; \
	$(SIGNOFF) run signoff/mrt_chan.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/mrt_chan || status=1; \
	$(SIGNOFF) run signoff/mrt_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/mrt_top || status=1; \
	$(MAKE) -k $(ROUTED_CHECKS) CHECK_DEF_mrt_chan=$(BUILD)/mrt_chan/6_final.def \
	  CHECK_DEF_mrt_top=$(BUILD)/mrt_top/6_final.def FLAT_PARASITICS=signoff \
	  SIGNOFF_DIR_mrt_chan=$(SIGNOFF_OUT)/mrt_chan SIGNOFF_DIR_mrt_top=$(SIGNOFF_OUT)/mrt_top || status=1; \
	exit $$status

# ==============================================================
# Pictures for the documents
# ==============================================================
# Written from the flow's routed picture, reduced for the README
doc/images/mrt_chan_routed.png: $(BUILD)/mrt_chan/mrt_chan_routed.png
	mkdir -p $(dir $@)
	convert $< -resize 480x480 -colors 64 $@

doc/images/mrt_top_routed.png: $(BUILD)/mrt_top/mrt_top_routed.png
	mkdir -p $(dir $@)
	convert $< -resize 160x640 -colors 64 $@

doc-pictures: doc/images/mrt_chan_routed.png doc/images/mrt_top_routed.png

# Floorplan with cell density, and the global route's overflow, of the
# routed top, for the run records
DIE_MAPS := $(BUILD)/mrt_top/mrt_top_floorplan.png $(BUILD)/mrt_top/mrt_top_congestion.png
$(DIE_MAPS) &: $(BUILD)/mrt_top/6_final.def $(BUILD)/mrt_top/reports/5_3_groute_congestion.rpt scripts/die_map.py
	$(PYTHON) scripts/die_map.py --def $(BUILD)/mrt_top/6_final.def --lef $(CELL_LEFS) $(MACRO_LEFS_mrt_top) \
	  --congestion $(BUILD)/mrt_top/reports/5_3_groute_congestion.rpt \
	  --out-floorplan $(BUILD)/mrt_top/mrt_top_floorplan.png --out-congestion $(BUILD)/mrt_top/mrt_top_congestion.png

die-maps: $(DIE_MAPS)

.PHONY: doc-pictures die-maps
