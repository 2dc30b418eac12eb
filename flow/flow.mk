# ==============================================================
# flow.mk  synthesis and layout stages of both levels
# ==============================================================

include tools/tools.mk

BUILD        ?= build
RTL_DIR      ?= rtl
PYTHON       ?= python3

# ==============================================================
# Kit
# ==============================================================
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Cell libraries of one corner and threshold: $(call cell_libs,SS,LVT)
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz

# LVT first: flops and clock cells are LVT, logic RVT and LVT, SLVT only by repair
SYNTH_VTS    := LVT RVT
LAYOUT_VTS   := LVT RVT SLVT

LIBS_SLOW    := $(foreach vt,$(LAYOUT_VTS),$(call cell_libs,SS,$(vt)))
LIBS_TYPICAL := $(foreach vt,$(LAYOUT_VTS),$(call cell_libs,TT,$(vt)))
LIBS_FAST    := $(foreach vt,$(LAYOUT_VTS),$(call cell_libs,FF,$(vt)))

# SRAM macros have a typical view only; timing with it is an estimate
SRAM_NAMES   := fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64
SRAM_LIBS    := $(foreach m,$(SRAM_NAMES),$(LIB_DIR)/$(m).lib)
SRAM_LEFS    := $(foreach m,$(SRAM_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells barred from synthesis: fractional drives (congestion), scan and
# clock-gate cells (inserted later), flops without a scan twin, and
# RVT sequential cells (flops stay LVT).
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
                  DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R

# ==============================================================
# Levels
# ==============================================================
LEVELS       := mrt_chan mrt_top
PARTITION    := mrt_chan

RTL_PACKAGE  := $(RTL_DIR)/mrt_pkg.sv
RTL_SOURCES  := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/*.sv)))

SDC_mrt_chan := constraints/mrt_chan.func.sdc
SDC_mrt_top  := constraints/mrt_top.func.sdc

SHIFT_SDC_mrt_chan := constraints/mrt_chan.shift.sdc
SHIFT_SDC_mrt_top  := constraints/mrt_top.shift.sdc

BLACKBOXES_mrt_chan :=
BLACKBOXES_mrt_top  := $(PARTITION)

# Partition views that the top reads: from the routed partition, or from
# its placement (PARTITION_VIEWS=placed), which lets the top start before
# the partition is routed, with ideal clocks and estimated wires. CI takes
# the placed views, since it does not route the partition.
PARTITION_VIEWS   ?= $(if $(CI),placed,routed)
ifeq ($(PARTITION_VIEWS),placed)
VIEWS_DIR         := $(BUILD)/$(PARTITION)/views_placed
else
VIEWS_DIR         := $(BUILD)/$(PARTITION)/views
endif
VIEWS_LEF         := $(VIEWS_DIR)/$(PARTITION).lef
VIEWS_LIB_SLOW    := $(VIEWS_DIR)/$(PARTITION)_slow.lib
VIEWS_LIB_TYPICAL := $(VIEWS_DIR)/$(PARTITION)_typical.lib
VIEWS_LIB_FAST    := $(VIEWS_DIR)/$(PARTITION)_fast.lib
VIEWS_ALL         := $(VIEWS_LEF) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_TYPICAL) $(VIEWS_LIB_FAST)

# Microns per pixel of the placed pictures
PICTURE_RESOLUTION_mrt_chan := 0.08
PICTURE_RESOLUTION_mrt_top  := 0.4

# GDS through KLayout's Python module: the platform's layer map and the
# cells' layouts
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

MACRO_LIBS_mrt_chan :=
MACRO_LIBS_mrt_top  := $(SRAM_LIBS) $(VIEWS_LIB_SLOW)
# Every corner's views, which the timed stages read
MACRO_VIEWS_mrt_chan :=
MACRO_VIEWS_mrt_top  := $(SRAM_LIBS) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_TYPICAL) $(VIEWS_LIB_FAST)
MACRO_LEFS_mrt_chan :=
MACRO_LEFS_mrt_top  := $(SRAM_LEFS) $(VIEWS_LEF)

# ==============================================================
# Environment of every stage
# ==============================================================
export PLATFORM_DIR TECH_LEF THREADS PNR_HOOKS PYTHON
export CELL_LEFS_LIST    = $(CELL_LEFS)
export LIBS_SLOW_LIST    = $(LIBS_SLOW)
export LIBS_TYPICAL_LIST = $(LIBS_TYPICAL)
export LIBS_FAST_LIST    = $(LIBS_FAST)

# Stage scripts and settings shared by both levels
FLOW_SETUP   := flow/flow.mk tools/tools.mk
FLOW_COMMON  := flow/common.tcl $(PNR_HOOKS) $(FLOW_SETUP)
FLOW_PYTHON  := flow/floorplan.py flow/pins.py flow/macros.py flow/layout_facts.py

# ==============================================================
# Content stamps
# ==============================================================
# A stage is redone when the content of its inputs changes: the stamp
# holds their hashes and the tool versions, and is rewritten only when
# that text differs, so its date moves only then.
.DELETE_ON_ERROR:
FORCE:
.PHONY: FORCE

define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(TOOL_VERSIONS)"; echo "$(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# ==============================================================
# Stages of one level
# ==============================================================
# $(call level_rules,LEVEL)
define level_rules

$(1)_DIR := $(BUILD)/$(1)
$(1)_CFG := flow/$(1).cfg.tcl

# Synthesis
$$($(1)_DIR)/stamps/synth: $(RTL_SOURCES) $$(SDC_$(1)) $(SYNTH_SCRIPT) $$(MACRO_LIBS_$(1)) $(FLOW_SETUP) FORCE
	$$(stamp)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs $$($(1)_DIR)/stages
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$($(1)_DIR) \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(foreach vt,$(SYNTH_VTS),$(call cell_libs,SS,$(vt)))" \
	SYNTH_MACRO_LIBS="$$(MACRO_LIBS_$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	$$(SYNTH_RUN) > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area) " $$($(1)_DIR)/reports/synth_results.txt | paste -sd, | sed "s/^/synthesized $(1): /"

$(1)-synth: $$($(1)_DIR)/synth.v

# Layout stages, each from the database of the one before
$(1)_ENV = LEVEL=$(1) LEVEL_DIR=$$($(1)_DIR) LEVEL_CFG=$$($(1)_CFG) LEVEL_SDC=$$(SDC_$(1)) \
           MACRO_LEFS_LIST="$$(MACRO_LEFS_$(1))" MACRO_LIBS_LIST="$$(MACRO_LIBS_$(1))"

$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/synth.v $$(SDC_$(1)) $$($(1)_CFG) $(FLOW_COMMON) \
                               flow/floorplan.tcl $(FLOW_PYTHON) $$(MACRO_LEFS_$(1)) FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/1_floorplan.odb $$($(1)_CFG) $(FLOW_COMMON) flow/pdn.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/scan: $$($(1)_DIR)/2_pdn.odb $$($(1)_CFG) $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/gplace: $$($(1)_DIR)/3_scan.odb $$(SDC_$(1)) $$(MACRO_VIEWS_$(1)) $$($(1)_CFG) $(FLOW_COMMON) flow/gplace.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/dplace: $$($(1)_DIR)/4_gplace.odb $$(SDC_$(1)) $$(MACRO_VIEWS_$(1)) $$($(1)_CFG) $(FLOW_COMMON) flow/dplace.tcl FORCE
	$$(stamp)

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	@echo "floorplan of $(1)"
	@$$($(1)_ENV) $$(PNR_RUN) flow/floorplan.tcl > $$($(1)_DIR)/logs/1_floorplan.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/1_floorplan.log; exit 1; }
$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/stamps/pdn
	@echo "pdn of $(1)"
	@$$($(1)_ENV) $$(PNR_RUN) flow/pdn.tcl > $$($(1)_DIR)/logs/2_pdn.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/2_pdn.log; exit 1; }
$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/stamps/scan
	@echo "scan_swap of $(1)"
	@$$($(1)_ENV) $$(PNR_RUN) flow/scan_swap.tcl > $$($(1)_DIR)/logs/3_scan.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/3_scan.log; exit 1; }
$$($(1)_DIR)/4_gplace.odb: $$($(1)_DIR)/stamps/gplace
	@echo "gplace of $(1)"
	@$$($(1)_ENV) $$(PNR_RUN) flow/gplace.tcl > $$($(1)_DIR)/logs/4_gplace.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/4_gplace.log; exit 1; }
$$($(1)_DIR)/5_dplace.odb: $$($(1)_DIR)/stamps/dplace
	@echo "dplace of $(1)"
	@$$($(1)_ENV) $$(PNR_RUN) flow/dplace.tcl > $$($(1)_DIR)/logs/5_dplace.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_dplace.log; exit 1; }
	@grep -h "^placed " $$($(1)_DIR)/reports/5_dplace_summary.txt || true

$(1)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(1)-pdn:       $$($(1)_DIR)/2_pdn.odb
$(1)-scan:      $$($(1)_DIR)/3_scan.odb
$(1)-gplace:    $$($(1)_DIR)/4_gplace.odb
$(1)-dplace:    $$($(1)_DIR)/5_dplace.odb
$(1)-place:     $(1)-dplace

# Picture of the placed level
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_DIR)/5_dplace.odb flow/picture.tcl
	@echo "picture of $(1)"
	@PICTURE_DEF=$$($(1)_DIR)/5_dplace.def PICTURE_PNG=$$@ PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) \
	MACRO_LEFS_LIST="$$(MACRO_LEFS_$(1))" \
	$$(OPENROAD_RUN) flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture.log; exit 1; }
$(1)-picture: $$($(1)_DIR)/$(1)_placed.png

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gplace $(1)-dplace $(1)-place $(1)-picture
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ==============================================================
# Stages of a routed level
# ==============================================================
# Scan stitching by location, clock trees and repair, global and
# detailed route, a timing ECO on the extracted wires, fill and the final
# database. Every stage from the clock tree on times both modes at the
# slow and the fast corner.
ROUTED_LEVELS := $(PARTITION) mrt_top

# The top's chains go on through the partitions' chains, and its clock
# tree lands with the partitions' own insertion, so it reads both from
# the routed partition. Its GDS takes in the partition's, and the SRAMs,
# which the kit ships without layout, stay empty cells.
STITCH_SCRIPT_mrt_chan := flow/scan_stitch.tcl
STITCH_SCRIPT_mrt_top  := flow/top_stitch.tcl
CTS_SCRIPT_mrt_chan    := flow/cts.tcl
CTS_SCRIPT_mrt_top     := flow/top_cts.tcl

BLOCK_CHAINS := $(BUILD)/$(PARTITION)/scan_chains.tsv
BLOCK_CLOCKS := $(BUILD)/$(PARTITION)/reports/6_final_summary.txt
BLOCK_GDS    := $(BUILD)/$(PARTITION)/6_final.gds

BLOCK_INPUTS_mrt_chan  :=
BLOCK_INPUTS_mrt_top   := $(BLOCK_CHAINS) $(BLOCK_CLOCKS)
BLOCK_ENV_mrt_chan     :=
BLOCK_ENV_mrt_top      := BLOCK_CHAINS=$(BLOCK_CHAINS) BLOCK_CLOCKS=$(BLOCK_CLOCKS)
STREAM_INPUTS_mrt_chan :=
STREAM_INPUTS_mrt_top  := $(BLOCK_GDS)
STREAM_OPTIONS_mrt_chan :=
STREAM_OPTIONS_mrt_top := --blocks $(BLOCK_GDS) --allow-empty 'fake.*'

$(BLOCK_CHAINS): $(BUILD)/$(PARTITION)/5_1_stitch.odb ;
$(BLOCK_CLOCKS): $(BUILD)/$(PARTITION)/6_final.odb ;

# $(call routed_rules,LEVEL)
define routed_rules

$(1)_ROUTED_ENV = $$($(1)_ENV) LEVEL_SHIFT_SDC=$$(SHIFT_SDC_$(1)) $$(BLOCK_ENV_$(1))
$(1)_SDCS := $$(SDC_$(1)) $$(SHIFT_SDC_$(1))
$(1)_ROUTED_INPUTS := $$($(1)_SDCS) $$($(1)_CFG) $(FLOW_COMMON) $$(BLOCK_INPUTS_$(1)) $$(MACRO_VIEWS_$(1))

$$($(1)_DIR)/stamps/stitch: $$($(1)_DIR)/5_dplace.odb $$($(1)_ROUTED_INPUTS) $$(STITCH_SCRIPT_$(1)) FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/5_1_stitch.odb $$($(1)_ROUTED_INPUTS) $$(CTS_SCRIPT_$(1)) FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/groute: $$($(1)_DIR)/5_2_cts.odb $$($(1)_ROUTED_INPUTS) flow/groute.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/droute: $$($(1)_DIR)/5_3_groute.odb $$($(1)_ROUTED_INPUTS) flow/droute.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/5_4_droute.odb $$($(1)_ROUTED_INPUTS) flow/eco.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/5_5_eco.odb $$($(1)_ROUTED_INPUTS) flow/final.tcl FORCE
	$$(stamp)

$$($(1)_DIR)/5_1_stitch.odb: $$($(1)_DIR)/stamps/stitch
	@echo "scan stitch of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) $$(STITCH_SCRIPT_$(1)) > $$($(1)_DIR)/logs/5_1_stitch.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_1_stitch.log; exit 1; }
	@cat $$($(1)_DIR)/reports/5_1_stitch.txt
$$($(1)_DIR)/5_2_cts.odb: $$($(1)_DIR)/stamps/cts
	@echo "clock tree of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) $$(CTS_SCRIPT_$(1)) > $$($(1)_DIR)/logs/5_2_cts.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_2_cts.log; exit 1; }
	@cat $$($(1)_DIR)/reports/5_2_cts_summary.txt
$$($(1)_DIR)/5_3_groute.odb: $$($(1)_DIR)/stamps/groute
	@echo "global route of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) flow/groute.tcl > $$($(1)_DIR)/logs/5_3_groute.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_3_groute.log; exit 1; }
	@cat $$($(1)_DIR)/reports/5_3_groute_summary.txt
$$($(1)_DIR)/5_4_droute.odb: $$($(1)_DIR)/stamps/droute
	@echo "detailed route of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) flow/droute.tcl > $$($(1)_DIR)/logs/5_4_droute.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_4_droute.log; exit 1; }
	@cat $$($(1)_DIR)/reports/5_4_droute.txt $$($(1)_DIR)/reports/5_4_droute_summary.txt

# Last timing fixes on the routed database, from its extracted wires
$$($(1)_DIR)/5_5_eco.odb: $$($(1)_DIR)/stamps/eco
	@echo "timing ECO of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) flow/eco.tcl > $$($(1)_DIR)/logs/5_5_eco.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/5_5_eco.log; exit 1; }
	@cat $$($(1)_DIR)/reports/5_5_eco.txt $$($(1)_DIR)/reports/5_5_eco_summary.txt

# The final stage writes the database with its DEF, the netlist and the
# parasitics of each corner
$(1)_FINAL := $$(addprefix $$($(1)_DIR)/,6_final.odb 6_final.def 6_final.v \
                6_final_slow.spef 6_final_typical.spef 6_final_fast.spef)
$$($(1)_FINAL) &: $$($(1)_DIR)/stamps/final
	@echo "fill and final database of $(1)"
	@$$($(1)_ROUTED_ENV) $$(PNR_RUN) flow/final.tcl > $$($(1)_DIR)/logs/6_final.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/6_final.log; exit 1; }
	@cat $$($(1)_DIR)/reports/6_final.txt $$($(1)_DIR)/reports/6_final_summary.txt

# GDS streamed from the final DEF, with the cells as instances
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.def flow/stream.py $(FLOW_SETUP) $$(STREAM_INPUTS_$(1))
	@echo "GDS of $(1)"
	@$(PYTHON) flow/stream.py $$< $$@.new --top $(1) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$(MACRO_LEFS_$(1)) --cells $(CELL_GDS) $$(STREAM_OPTIONS_$(1)) \
	  > $$($(1)_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/6_final_gds.log; exit 1; }
	@mv -f $$@.new $$@
	@tail -1 $$($(1)_DIR)/logs/6_final_gds.log

# Picture of the routed level
$$($(1)_DIR)/$(1)_routed.png: $$($(1)_DIR)/6_final.def flow/picture.tcl
	@echo "routed picture of $(1)"
	@PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) \
	MACRO_LEFS_LIST="$$(MACRO_LEFS_$(1))" \
	$$(OPENROAD_RUN) flow/picture.tcl > $$($(1)_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/picture_routed.log; exit 1; }

$(1)-stitch: $$($(1)_DIR)/5_1_stitch.odb
$(1)-cts:    $$($(1)_DIR)/5_2_cts.odb
$(1)-groute: $$($(1)_DIR)/5_3_groute.odb
$(1)-droute: $$($(1)_DIR)/5_4_droute.odb
$(1)-eco:    $$($(1)_DIR)/5_5_eco.odb
$(1)-final:  $$($(1)_FINAL)
$(1)-gds:    $$($(1)_DIR)/6_final.gds
$(1)-route:  $(1)-final $(1)-gds $$($(1)_DIR)/$(1)_routed.png

.PHONY: $(1)-stitch $(1)-cts $(1)-groute $(1)-droute $(1)-eco $(1)-final $(1)-gds $(1)-route
endef

$(foreach level,$(ROUTED_LEVELS),$(eval $(call routed_rules,$(level))))

# ==============================================================
# Partition views for the top
# ==============================================================
# Each corner is written in a session of its own, from the constraints
# without driving cells: the routed views with that corner's parasitics,
# the placed ones with estimated wires and ideal clocks.
ifeq ($(PARTITION_VIEWS),placed)
VIEWS_FROM  := $(BUILD)/$(PARTITION)/5_dplace.odb
VIEWS_SPEF   =
else
VIEWS_FROM  := $(BUILD)/$(PARTITION)/6_final.odb
VIEWS_SPEF   = $(BUILD)/$(PARTITION)/6_final_$(1).spef
endif

# The top gives the paths through the controller port the clk_ch cycle,
# which holds while every register at that port is on clk_ch alone
PORT_CLOCKS := $(BUILD)/$(PARTITION)/reports/port_clocks.txt

$(PORT_CLOCKS): $(VIEWS_FROM) $(SDC_$(PARTITION)) flow/port_clocks.tcl
	@echo "port clocks of $(PARTITION)"
	@CHECK_DEF=$(VIEWS_FROM:.odb=.def) LEVEL_SDC=$(SDC_$(PARTITION)) CHECK_CLOCK=clk_ch \
	CHECK_OUTPUTS="mc_req_* mc_rsp_*" CHECK_INPUTS="mc_*" \
	$(OPENROAD_RUN) flow/port_clocks.tcl > $@ 2>&1 || { grep -A20 "^port clocks" $@; exit 1; }

$(BUILD)/$(PARTITION)/stamps/views_$(PARTITION_VIEWS): $(VIEWS_FROM) $(PORT_CLOCKS) $(SDC_$(PARTITION)) \
    $(foreach corner,slow typical fast,$(call VIEWS_SPEF,$(corner))) $(FLOW_COMMON) flow/views.tcl \
    flow/abstract.py $(mrt_chan_CFG) FORCE
	$(stamp)

$(VIEWS_ALL) &: $(BUILD)/$(PARTITION)/stamps/views_$(PARTITION_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	@echo "$(PARTITION_VIEWS) views of $(PARTITION)"
	@$(foreach corner,slow typical fast, \
	  $($(PARTITION)_ENV) VIEWS_CORNER=$(corner) VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SPEF=$(call VIEWS_SPEF,$(corner)) \
	  $(PNR_RUN) flow/views.tcl > $(BUILD)/$(PARTITION)/logs/views_$(PARTITION_VIEWS)_$(corner).log 2>&1 \
	  || { tail -20 $(BUILD)/$(PARTITION)/logs/views_$(PARTITION_VIEWS)_$(corner).log; exit 1; };)

$(PARTITION)-views: $(VIEWS_ALL)

# ==============================================================
# Hand-off views of the top
# ==============================================================
# Abstract and a timing view for each corner, each corner in a session
# of its own with that corner's parasitics; the netlist and the
# parasitics are the final stage's.
TOP_VIEWS_DIR := $(BUILD)/mrt_top/views
TOP_VIEWS     := $(TOP_VIEWS_DIR)/mrt_top.lef $(foreach corner,slow typical fast,$(TOP_VIEWS_DIR)/mrt_top_$(corner).lib)

$(BUILD)/mrt_top/stamps/views: $(mrt_top_FINAL) $(SDC_mrt_top) $(FLOW_COMMON) flow/views.tcl FORCE
	$(stamp)

$(TOP_VIEWS) &: $(BUILD)/mrt_top/stamps/views
	@mkdir -p $(TOP_VIEWS_DIR)
	@echo "views of mrt_top"
	@$(foreach corner,slow typical fast, \
	  $(mrt_top_ENV) VIEWS_CORNER=$(corner) VIEWS_FROM=$(BUILD)/mrt_top/6_final.odb VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  VIEWS_SPEF=$(BUILD)/mrt_top/6_final_$(corner).spef \
	  $(PNR_VIEWS_RUN) flow/views.tcl > $(BUILD)/mrt_top/logs/views_$(corner).log 2>&1 \
	  || { tail -20 $(BUILD)/mrt_top/logs/views_$(corner).log; exit 1; };)

mrt_top-views: $(TOP_VIEWS)

# ==============================================================
# Groups
# ==============================================================
flow-synth: $(foreach level,$(LEVELS),$(level)-synth)
flow-place: $(foreach level,$(LEVELS),$(level)-place)

.PHONY: flow-synth flow-place $(PARTITION)-views mrt_top-views
