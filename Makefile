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

.PHONY: all test ci model model-ref bench early views signoff

all: flow-place

# ==============================================================
# Reference model and protocol models
# ==============================================================
model-ref:
	$(PYTHON) -m pytest -q tests/test_mrt_ref.py
	$(PYTHON) model/gen_cases.py --check

# Runs outside CI: about two minutes
model:
	bash model/run_models.sh

# ==============================================================
# Bench, coverage and mutants on the RTL
# ==============================================================
bench:
	$(SIGNOFF) run signoff/mrt_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mrt_top.bench

# ==============================================================
# Constraints and taps of each level before routing
# ==============================================================
early: mrt_chan-stitch mrt_top-synth $(VIEWS_ALL)
	$(SIGNOFF) run signoff/mrt_chan.toml --early $(BUILD)/mrt_chan/$(CI_STAGE).def --out $(SIGNOFF_OUT)/mrt_chan.early
	$(SIGNOFF) run signoff/mrt_top.toml --early $(BUILD)/mrt_top/synth.v -D chan_views=$(VIEWS_DIR) --out $(SIGNOFF_OUT)/mrt_top.early

# ==============================================================
# Continuous integration
# ==============================================================
# The partition is taken through placement and scan stitching; its
# netlist is proved equal to the RTL, its chains are flushed, and the
# placed design is held to the floorplan and scan targets.
CI_STAGE := 5_1_stitch

test: ci

ci: model-ref bench latency-trace xstate
	$(MAKE) mrt_chan-stitch
	$(MAKE) equiv-mrt_chan EQUIV_STAGE=$(CI_STAGE)
	$(MAKE) scan-shift-mrt_chan SCAN_SHIFT_STAGE=$(CI_STAGE)
	$(MAKE) check-floorplan-mrt_chan check-vt-mrt_chan CHECK_DEF_mrt_chan=$(BUILD)/mrt_chan/$(CI_STAGE).def
	$(MAKE) early

# ==============================================================
# Full sign-off, outside CI
# ==============================================================
# Hand-off views of both levels: GDS, LEF, Liberty for each corner,
# netlist and SPEF; the SDC of each mode is in constraints/
views: mrt_chan-route mrt_chan-views mrt_top-route mrt_top-views

# The project's own checks read both levels' routed files and sign-off
# reports, and each runs even where another fails
# Every check runs, and the target fails if any of them failed
ROUTED_CHECKS := check-flat-timing check-clocks check-ir scan-shift-mrt_chan scan-shift-mrt_top xstate \
                 check-floorplan-mrt_chan check-vt-mrt_chan check-vt-mrt_top

signoff: views
	status=0; \
	$(SIGNOFF) run signoff/mrt_chan.toml --out $(SIGNOFF_OUT)/mrt_chan || status=1; \
	$(SIGNOFF) run signoff/mrt_top.toml --out $(SIGNOFF_OUT)/mrt_top || status=1; \
	$(MAKE) -k $(ROUTED_CHECKS) CHECK_DEF_mrt_chan=$(BUILD)/mrt_chan/6_final.def \
	  CHECK_DEF_mrt_top=$(BUILD)/mrt_top/6_final.def || status=1; \
	exit $$status

# ==============================================================
# Pictures for the documents
# ==============================================================
# Written from the flow's routed picture, reduced for the README
doc/images/mrt_chan_routed.png: $(BUILD)/mrt_chan/mrt_chan_routed.png
	mkdir -p $(dir $@)
	convert $< -resize 480x480 -colors 64 $@

doc-pictures: doc/images/mrt_chan_routed.png

.PHONY: doc-pictures
