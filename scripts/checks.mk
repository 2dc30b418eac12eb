# ==============================================================
# checks.mk  the project's own checks of placed and routed levels
# ==============================================================

BUILD              ?= build
CHECK_DEF_mrt_chan ?= $(BUILD)/mrt_chan/5_dplace.def
CHECK_DEF_mrt_top  ?= $(BUILD)/mrt_top/5_dplace.def

# ==============================================================
# Floorplan and scan targets
# ==============================================================
check-floorplan-mrt_chan:
	python3 scripts/check_floorplan.py --level mrt_chan --build $(BUILD) --def $(CHECK_DEF_mrt_chan)

check-floorplan-mrt_top:
	python3 scripts/check_floorplan.py --level mrt_top --build $(BUILD) --def $(CHECK_DEF_mrt_top)

# ==============================================================
# SLVT share
# ==============================================================
check-vt-mrt_chan:
	python3 scripts/check_vt.py $(CHECK_DEF_mrt_chan)

# The top is judged alone and with each partition's own cells
check-vt-mrt_top:
	python3 scripts/check_vt.py $(CHECK_DEF_mrt_top) --block mrt_chan=$(CHECK_DEF_mrt_chan)

.PHONY: check-floorplan-mrt_chan check-floorplan-mrt_top check-vt-mrt_chan check-vt-mrt_top

# ==============================================================
# Routed inputs of the flat checks
# ==============================================================
# Each level's final netlist and the parasitics of each corner; the top
# reads the partition's file once for each instance
FINAL_DIR_mrt_top  ?= $(BUILD)/mrt_top
FINAL_DIR_mrt_chan ?= $(BUILD)/mrt_chan
CHECKS_OUT         ?= $(BUILD)/checks

FLAT_MODES          ?= func shift
FLAT_CORNERS        ?= slow fast
FLAT_BLOCK_mrt_top  := $(PARTITION)
FLAT_BLOCK_mrt_chan :=

SDC_mrt_top_func   ?= constraints/mrt_top.func.sdc
SDC_mrt_top_shift  ?= constraints/mrt_top.shift.sdc
SDC_mrt_chan_func  ?= constraints/mrt_chan.func.sdc
SDC_mrt_chan_shift ?= constraints/mrt_chan.shift.sdc

# In the functional mode each partition divides clk_core at its divider
# register; in shift its clock mux passes the test clock. The layout
# settings list the divider registers as clocked apart on purpose.
DIVIDED_func       := clk_ch
DIVIDED_shift      :=
DIVIDERS           := *divider_state*

# Ends that only set_max_delay bounds: the first stages of the reset
# synchronizers. Flat, the partitions' channel resets lose the top's
# bound, which ends at the partition's pin.
FLAT_BOUNDED_ENDS  := *_sync.stage\[0\]*

# Parasitics of both levels: the flow's extraction (flow), for quick
# runs, or the files that the sign-off runs of both levels extracted
# afresh (signoff), which make signoff reads. The sign-off run's report
# must be of the same final DEF.
FLAT_PARASITICS      ?= flow
SIGNOFF_DIR_mrt_top  ?= $(BUILD)/signoff/mrt_top
SIGNOFF_DIR_mrt_chan ?= $(BUILD)/signoff/mrt_chan
SIGNOFF_CORNER_slow  := SS
SIGNOFF_CORNER_fast  := FF

ifeq ($(filter flow signoff,$(FLAT_PARASITICS)),)
$(error FLAT_PARASITICS is flow or signoff, not '$(FLAT_PARASITICS)')
endif

# $(call flat_spef,LEVEL,CORNER) and the run report that goes with it
flat_spef_flow      = $(FINAL_DIR_$(1))/6_final_$(2).spef
flat_spef_signoff   = $(SIGNOFF_DIR_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
flat_spef           = $(or $(SPEF_$(1)_$(2)),$(call flat_spef_$(FLAT_PARASITICS),$(1),$(2)))
flat_spef_report    = $(if $(filter signoff,$(FLAT_PARASITICS)),$(SIGNOFF_DIR_$(1))/report.json)

# $(call flat_env,LEVEL,MODE,CORNER)
flat_env = FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
  FLAT_TOP_NETLIST=$(FINAL_DIR_$(1))/6_final.v FLAT_PARASITICS=$(FLAT_PARASITICS) \
  FLAT_TOP_SPEF=$(call flat_spef,$(1),$(3)) FLAT_TOP_REPORT=$(call flat_spef_report,$(1)) \
  FLAT_TOP_DEF=$(FINAL_DIR_$(1))/6_final.def FLAT_TOP_FILL_SPEF=$(call flat_spef_flow,$(1),$(3)) \
  FLAT_LACKING=$(CHECKS_OUT)/lacking_parasitics_$(1)_$(3).txt \
  FLAT_SDC=$(SDC_$(1)_$(2)) FLAT_MACRO_LIBS="$(SRAM_LIBS)" \
  FLAT_BLOCK=$(FLAT_BLOCK_$(1)) FLAT_BLOCK_COUNT=8 \
  FLAT_BLOCK_NETLIST=$(FINAL_DIR_$(PARTITION))/6_final.v \
  FLAT_BLOCK_SPEF=$(call flat_spef,$(PARTITION),$(3)) FLAT_BLOCK_REPORT=$(call flat_spef_report,$(PARTITION)) \
  FLAT_BLOCK_DEF=$(FINAL_DIR_$(PARTITION))/6_final.def \
  FLAT_BLOCK_DIVIDED=$(DIVIDED_$(2)) FLAT_BLOCK_DIVIDER='$(DIVIDERS)' FLAT_BLOCK_MASTER=clk_core \
  FLAT_BOUNDED_ENDS='$(FLAT_BOUNDED_ENDS)'

# One session: the summary from the log, or its last lines where the
# script ended before it. $(call flat_run,SCRIPT,LEVEL,MODE,CORNER,ENV)
flat_log = $(CHECKS_OUT)/$(1)_$(2)_$(3)_$(4).log
flat_run = { $(call flat_env,$(2),$(3),$(4)) $(5) $(PNR_RUN) scripts/$(1).tcl > $(call flat_log,$(1),$(2),$(3),$(4)) 2>&1; \
  code=$$?; grep -q '^\(PASS\|FAIL\) ' $(call flat_log,$(1),$(2),$(3),$(4)) \
  && sed -n '/^\(flat timing\|clock arrivals\|west offsets\) of/,/^\(PASS\|FAIL\) /p; /^FAIL input/p' $(call flat_log,$(1),$(2),$(3),$(4)) \
  || { tail -5 $(call flat_log,$(1),$(2),$(3),$(4)); echo "FAIL $(1) $(2) $(3) $(4): the session ended with $$code"; }; \
  test $$code = 0; }

# ==============================================================
# Flat timing across the hierarchy
# ==============================================================
# Setup and hold of every mode at the slow and the fast corner, one
# session each, with the worst paths across each partition's boundary
check-flat-timing-%:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_run,flat_timing,$*,$(mode),$(corner),FLAT_REPORT=$(CHECKS_OUT)/flat_timing_$*_$(mode)_$(corner).txt) || status=1;)) \
	if [ $$status = 0 ]; then echo "PASS flat timing of $*"; else echo "FAIL flat timing of $*"; fi; \
	exit $$status

check-flat-timing: check-flat-timing-mrt_top

# Named paths through partition pins, flat, for the comparison with the
# top's view-based timing (a report, not a check), or with FLAT_PATHS_VIEW=1
# the same paths on the partition's timing view of that corner:
# make flat-paths FLAT_MODE=func FLAT_CORNER=slow FLAT_PATHS='max FROM PIN ...'
FLAT_MODE       ?= func
FLAT_CORNER     ?= slow
FLAT_PATHS_VIEW ?=
flat_paths_name  = $(if $(FLAT_PATHS_VIEW),view,flat)_paths_$(FLAT_MODE)_$(FLAT_CORNER)
flat_paths_view  = $(if $(FLAT_PATHS_VIEW),FLAT_BLOCK= \
  FLAT_MACRO_LIBS="$(SRAM_LIBS) $(VIEWS_DIR)/$(PARTITION)_$(FLAT_CORNER).lib")
flat-paths:
	@mkdir -p $(CHECKS_OUT)
	@$(call flat_env,mrt_top,$(FLAT_MODE),$(FLAT_CORNER)) $(flat_paths_view) FLAT_PATHS='$(FLAT_PATHS)' \
	FLAT_REPORT=$(CHECKS_OUT)/$(flat_paths_name).txt \
	$(PNR_RUN) scripts/flat_paths.tcl > $(CHECKS_OUT)/$(flat_paths_name).log 2>&1 \
	|| { tail -20 $(CHECKS_OUT)/$(flat_paths_name).log; exit 1; }
	@tail -1 $(CHECKS_OUT)/$(flat_paths_name).log

# ==============================================================
# Insertion delay and skew
# ==============================================================
# Judged at the slow corner, reported at the fast one. The flat top is
# held to the caps from the clk_core port; the partition alone to the
# shares of the clock plan, from its clock pin.
CLOCK_DOMAINS_mrt_top    := clk_core=clk_core clk_ch=clk_ch* clk_mgmt=clk_mgmt
CLOCK_DOMAINS_mrt_chan   := clk_core=clk_core clk_ch=clk_ch
CLOCK_INSERTION_mrt_top  := clk_core=600 clk_ch=710
CLOCK_INSERTION_mrt_chan := clk_core=250 clk_ch=300
CLOCK_SPREAD_mrt_top     := 100
CLOCK_SPREAD_mrt_chan    :=
CLOCK_SKEW_LIMIT         := 100

clock_env = CLOCK_DOMAINS="$(CLOCK_DOMAINS_$(1))" CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_$(1))" \
  CLOCK_DIVIDERS='$(DIVIDERS)' CLOCK_MACROS="$(SRAM_NAMES)" \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SPREAD_DOMAIN=clk_ch CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_$(1)) \
  CLOCK_JUDGED=$(if $(filter slow,$(2)),1,0)

check-clocks-%:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  $(call flat_run,check_clocks,$*,func,$(corner),$(call clock_env,$*,$(corner))) || status=1;) \
	if [ $$status = 0 ]; then echo "PASS clock arrivals of $*"; else echo "FAIL clock arrivals of $*"; fi; \
	exit $$status

check-clocks: check-clocks-mrt_top

# ==============================================================
# West hold budgets against the top's tree
# ==============================================================
# The partition's minimum west budgets, as its constraints set them,
# against the top's launching and capturing registers at FF, flat, in
# both modes (shift budgets the west ports against clk_scan)
WEST_MODES     ?= func shift
WEST_CORNER    := fast
WEST_SDC_func  ?= $(SDC_mrt_chan_func)
WEST_SDC_shift ?= $(SDC_mrt_chan_shift)

check-west-offsets-%:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(foreach mode,$(WEST_MODES), \
	  $(call flat_run,west_offsets,$*,$(mode),$(WEST_CORNER),WEST_SDC=$(WEST_SDC_$(mode)) \
	    WEST_REPORT=$(CHECKS_OUT)/west_offsets_$*_$(mode)_$(WEST_CORNER).txt) || status=1;) \
	if [ $$status = 0 ]; then echo "PASS west offsets of $*"; else echo "FAIL west offsets of $*"; fi; \
	exit $$status

check-west-offsets: check-west-offsets-mrt_top

.PHONY: check-flat-timing check-clocks check-west-offsets flat-paths

# Clock slew at the clock pins of one level at TT, on the flow's
# extraction (a report, not a check): make clock-slew-mrt_top
SLEW_CORNER ?= typical
SLEW_LIMIT  ?= 60
clock-slew-%:
	@mkdir -p $(CHECKS_OUT)
	@$($*_ENV) SLEW_CORNER=$(SLEW_CORNER) SLEW_LIMIT=$(SLEW_LIMIT) $(PNR_RUN) scripts/clock_slew.tcl \
	  > $(CHECKS_OUT)/clock_slew_$*_$(SLEW_CORNER).log 2>&1 || { tail -20 $(CHECKS_OUT)/clock_slew_$*_$(SLEW_CORNER).log; exit 1; }
	@grep '^clock slew of' $(CHECKS_OUT)/clock_slew_$*_$(SLEW_CORNER).log

# ==============================================================
# IR drop of both levels added
# ==============================================================
# From the sign-off command's reports of each level, which must be of
# the layouts named here. The top's analysis must take the SRAM powers
# of the specification (mW).
IR_DIR_mrt_chan ?= $(BUILD)/signoff/mrt_chan
IR_DIR_mrt_top  ?= $(BUILD)/signoff/mrt_top
IR_SRAM_MW      := fakeregfile_64x64=3 fakeregfile_128x64=3 fakeram7_128x64=2

check-ir:
	$(PYTHON) scripts/check_ir.py --partition $(IR_DIR_mrt_chan) --partition-def $(FINAL_DIR_mrt_chan)/6_final.def \
	  --top $(IR_DIR_mrt_top) --top-def $(FINAL_DIR_mrt_top)/6_final.def --sram-mw $(IR_SRAM_MW)

# The partition alone against its share of the limit
check-ir-mrt_chan:
	$(PYTHON) scripts/check_ir.py --partition $(IR_DIR_mrt_chan) --partition-def $(FINAL_DIR_mrt_chan)/6_final.def

.PHONY: check-ir check-ir-mrt_chan

# The flow's own estimate of a routed level's static drop, to judge a
# grid change before a sign-off run; it judges nothing
ir-estimate-%:
	@$($*_ENV) $(PNR_RUN) flow/ir_estimate.tcl > $($*_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -20 $($*_DIR)/logs/ir_estimate.log; exit 1; }
	@cat $($*_DIR)/reports/ir_estimate.txt

# ==============================================================
# Timing view arcs
# ==============================================================
# An aid that judges nothing: the view's arcs at the named pins against
# the partition's own paths, at the clock slew, input slew (ps) and
# output load (fF) that the top gives them
VIEW_ARCS_CORNER       ?= slow
VIEW_ARCS_PINS         ?= wd_data[241] rd_data[3] mc_clk
VIEW_ARCS_SLEWS        ?= 15.5 84.3 1.84
VIEW_ARCS_VIEW         ?= $(VIEWS_DIR)/$(PARTITION)_$(VIEW_ARCS_CORNER).lib
VIEW_ARCS_LIBS_slow    := $(LIBS_SLOW)
VIEW_ARCS_LIBS_typical := $(LIBS_TYPICAL)
VIEW_ARCS_LIBS_fast    := $(LIBS_FAST)
VIEW_ARCS_OUT          := $(CHECKS_OUT)/view_arcs_$(VIEW_ARCS_CORNER)

view-arcs:
	@mkdir -p $(VIEW_ARCS_OUT)
	@ARCS_DB=$(FINAL_DIR_$(PARTITION))/6_final.odb ARCS_SPEF=$(FINAL_DIR_$(PARTITION))/6_final_$(VIEW_ARCS_CORNER).spef \
	ARCS_LIBS="$(VIEW_ARCS_LIBS_$(VIEW_ARCS_CORNER))" ARCS_SDC=$(SDC_$(PARTITION)_func) ARCS_VIEW=$(VIEW_ARCS_VIEW) \
	ARCS_CLOCK=clk_core ARCS_PINS='$(VIEW_ARCS_PINS)' ARCS_CLOCK_SLEW=$(word 1,$(VIEW_ARCS_SLEWS)) \
	ARCS_INPUT_SLEW=$(word 2,$(VIEW_ARCS_SLEWS)) ARCS_LOAD=$(word 3,$(VIEW_ARCS_SLEWS)) ARCS_WORK=$(VIEW_ARCS_OUT) \
	$(PNR_RUN) scripts/view_arcs.tcl > $(VIEW_ARCS_OUT)/view_arcs.log 2>&1 || { tail -20 $(VIEW_ARCS_OUT)/view_arcs.log; exit 1; }
	@sed -n '/^view arcs/,$$p' $(VIEW_ARCS_OUT)/view_arcs.log

.PHONY: view-arcs

# ==============================================================
# Hold buffers by the ends they serve
# ==============================================================
# A report, not a check: the top's hold buffers by group of ends and by
# the stage that added them, and with hold-groups-slack also by the mode
# and corner whose hold goes short without them, through the partition's
# timing view and flat
HOLD_DEF          ?= $(FINAL_DIR_mrt_top)/6_final.def
HOLD_LEFS         := $(CELL_LEFS) $(SRAM_LEFS) $(VIEWS_LEF)
HOLD_STAGES       ?= cts=$(FINAL_DIR_mrt_top)/5_2_cts.def groute=$(FINAL_DIR_mrt_top)/5_3_groute.def \
                     droute=$(FINAL_DIR_mrt_top)/5_4_droute.def
HOLD_VIEWS        ?= view flat
HOLD_PATHS_PER_END ?= 4
hold_paths_file    = $(CHECKS_OUT)/hold_paths_$(1)_$(2)_$(3).tsv
hold_paths_env     = $(call flat_env,mrt_top,$(2),$(3)) \
  $(if $(filter view,$(1)),FLAT_BLOCK= FLAT_MACRO_LIBS="$(SRAM_LIBS) $(VIEWS_DIR)/$(PARTITION)_$(3).lib") \
  HOLD_PATHS_PER_END=$(HOLD_PATHS_PER_END) HOLD_PATHS_REPORT=$(call hold_paths_file,$(1),$(2),$(3))
HOLD_SLACK_FILES   = $(foreach view,$(HOLD_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
                       $(call hold_paths_file,$(view),$(mode),$(corner)))))

hold-groups:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/hold_groups.py $(HOLD_DEF) --lef $(HOLD_LEFS) --stages $(HOLD_STAGES) \
	  --ends $(CHECKS_OUT)/hold_groups_ends.tsv

hold-groups-slack:
	@mkdir -p $(CHECKS_OUT)
	@$(foreach view,$(HOLD_VIEWS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(call hold_paths_env,$(view),$(mode),$(corner)) $(PNR_RUN) scripts/hold_paths.tcl \
	    > $(CHECKS_OUT)/hold_paths_$(view)_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/hold_paths_$(view)_$(mode)_$(corner).log; exit 1; }; \
	  grep '^hold paths of' $(CHECKS_OUT)/hold_paths_$(view)_$(mode)_$(corner).log;)))
	$(PYTHON) scripts/hold_groups.py $(HOLD_DEF) --lef $(HOLD_LEFS) --stages $(HOLD_STAGES) \
	  --ends $(CHECKS_OUT)/hold_groups_ends.tsv --slack $(HOLD_SLACK_FILES)

.PHONY: hold-groups hold-groups-slack

# ==============================================================
# Bad inputs
# ==============================================================
# Each check is run on an input that it must fail, on the routed
# partition, and passes here only when it fails for the stated reason.
# $(call expect_fail,NAME,COMMAND,PATTERN)
expect_fail = mkdir -p $(CHECKS_OUT); \
  if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then cat $(CHECKS_OUT)/$(1).log; echo "FAIL $(1): the check passed a bad input"; exit 1; fi; \
  if ! grep -q '$(3)' $(CHECKS_OUT)/$(1).log; then cat $(CHECKS_OUT)/$(1).log; echo "FAIL $(1): the check failed for another reason"; exit 1; fi; \
  grep '$(3)' $(CHECKS_OUT)/$(1).log; echo "PASS $(1): the check failed on the bad input"

# A setup margin of a whole core cycle
check-flat-timing-bad:
	@$(call expect_fail,$@,$(MAKE) --no-print-directory check-flat-timing-mrt_chan FLAT_MODES=func FLAT_CORNERS=slow \
	  SDC_mrt_chan_func=tests/cases/flat_timing_tight.sdc,^  setup .* FAIL$$)

# 100 ps of source latency on clk_core
check-clocks-bad:
	@$(call expect_fail,$@,$(MAKE) --no-print-directory check-clocks-mrt_chan FLAT_CORNERS=slow \
	  SDC_mrt_chan_func=tests/cases/clock_late_source.sdc,insertion .* FAIL$$)

# The partition's sign-off extraction cut off inside a net, halfway
FLAT_CUT_SPEF := $(CHECKS_OUT)/flat_parasitics_cut.spef
check-flat-parasitics-bad:
	@mkdir -p $(CHECKS_OUT)
	@spef=$(call flat_spef_signoff,mrt_chan,slow); \
	awk -v half=$$(( $$(wc -l < $$spef) / 2 )) '{ print } NR > half && /^\*CONN/ { exit }' $$spef > $(FLAT_CUT_SPEF)
	@$(call expect_fail,$@,$(MAKE) --no-print-directory check-flat-timing-mrt_chan FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PARASITICS=signoff SPEF_mrt_chan_slow=$(FLAT_CUT_SPEF),^FAIL input: .* ends inside a net)

# An input budget of 30 ps, more than any top register's clock to
# output; this case needs the routed top as well
check-west-offsets-bad:
	@$(call expect_fail,$@,$(MAKE) --no-print-directory check-west-offsets-mrt_top WEST_MODES=func \
	  WEST_SDC_func=tests/cases/west_hold_tight.sdc,^  u_chan_[0-7] .* input .* 30 .* FAIL$$)

# A top whose drop at one partition's pins uses up the whole limit
check-ir-bad:
	@$(call expect_fail,$@,$(PYTHON) scripts/check_ir.py --partition $(IR_DIR_mrt_chan) \
	  --partition-def $(FINAL_DIR_mrt_chan)/6_final.def --top tests/cases/ir_top_bad --sram-mw $(IR_SRAM_MW),u_chan_5 .* FAIL$$)

# A top whose ir check did not end and left no figures
check-ir-unended-bad:
	@$(call expect_fail,$@,$(PYTHON) scripts/check_ir.py --partition $(IR_DIR_mrt_chan) \
	  --partition-def $(FINAL_DIR_mrt_chan)/6_final.def --top tests/cases/ir_top_unended --sram-mw $(IR_SRAM_MW),ir check did not end)

# A partition cut in the west pin band, added to the routed partition's
# abstract with the pin settings of the flow
check-abstract-bad:
	@$(call expect_fail,$@,$(PYTHON) flow/abstract.py $(FINAL_DIR_mrt_chan)/views/mrt_chan.full.lef \
	  $(CHECKS_OUT)/abstract_bad.lef --setback 0.8 --layers M1 M2 M3 M4 M5 M6 \
	  --cuts tests/cases/abstract_cut_in_band.txt,shape in the pin band: V5)

# An SRAM moved onto its neighbour, and a cell on an SRAM with another
# in an SRAM's keep-out, in a top of the partition column and one SRAM
# column
check-floorplan-sram-bad:
	@$(call expect_fail,$@,python3 scripts/check_floorplan.py --level mrt_top --build $(BUILD) \
	  --def tests/cases/floorplan_sram_on_sram.def,^FAIL  macros apart  *1 overlapping pairs)

check-floorplan-cell-bad:
	@$(call expect_fail,$@,python3 scripts/check_floorplan.py --level mrt_top --build $(BUILD) \
	  --def tests/cases/floorplan_cell_on_sram.def,^FAIL  cells clear of macros .*stray_inverter on .*stray_buffer in the keep-out)

# clk_scan meeting the root and management clock muxes with no buffer
check-floorplan-clock-bad:
	@$(call expect_fail,$@,python3 scripts/check_floorplan.py --level mrt_top --build $(BUILD) \
	  --def tests/cases/floorplan_clock_port_bare.def,^FAIL  clock port buffers .*clk_scan meets 2 cells)

check-bad-inputs: check-flat-timing-bad check-clocks-bad check-flat-parasitics-bad check-ir-bad \
                  check-ir-unended-bad check-abstract-bad check-floorplan-sram-bad check-floorplan-cell-bad \
                  check-floorplan-clock-bad check-west-offsets-bad

.PHONY: check-flat-timing-bad check-clocks-bad check-flat-parasitics-bad check-ir-bad check-ir-unended-bad check-abstract-bad \
        check-floorplan-sram-bad check-floorplan-cell-bad check-floorplan-clock-bad check-west-offsets-bad check-bad-inputs
