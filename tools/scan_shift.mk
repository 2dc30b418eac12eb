# ==============================================================
# scan_shift.mk  scan shift simulation through every chain
# ==============================================================

SCAN_SHIFT_DIR       ?= $(BUILD)/scan_shift
SCAN_SHIFT_STAGE     ?= 6_final
SCAN_SHIFT_GENERATOR := tests/scan_shift/make_bench.py
SCAN_SHIFT_CELLS     := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_PERIOD    := 10
SCAN_SHIFT_THREADS   := 4
SCAN_SHIFT_WALL_S    := 1800

# Four states from an all-unknown start, so no initial-value or two-state
# option may be added here. The kit's models run without their specify
# blocks, and the netlist has no time scale of its own.
SCAN_SHIFT_OPTIONS = --top scan_shift_tb --seed 1 --threads $(SCAN_SHIFT_THREADS) \
                     --build-threads $(SCAN_SHIFT_THREADS) -nospecify --timescale 1ns/1ps

# ==============================================================
# Levels
# ==============================================================
# Pin that carries the shift clock, and the inputs that the level sees
# held in shift. Every other input is left unknown. A level may also name
# the netlists of its blocks and the models of its macros.
SCAN_SHIFT_LEVELS           := mrt_chan mrt_top

SCAN_SHIFT_CLOCK_mrt_chan   := clk_core
SCAN_SHIFT_HOLD_mrt_chan    := scan_mode=1 scan_en=1 div_run=0 rst_core_sync_n=0
SCAN_SHIFT_BLOCKS_mrt_chan  :=
SCAN_SHIFT_SOURCES_mrt_chan :=

# The top's chains run through the partitions' routed netlist, and its
# SRAMs are the project's models
SCAN_SHIFT_CLOCK_mrt_top    := clk_scan
SCAN_SHIFT_HOLD_mrt_top     := scan_mode=1 scan_en=1 clk_core=0
SCAN_SHIFT_BLOCKS_mrt_top   := $(BUILD)/mrt_chan/6_final.v
SCAN_SHIFT_SOURCES_mrt_top  := $(sort $(wildcard rtl/macros/*.sv))

# ==============================================================
# Rules of one level
# ==============================================================
# $(call scan_shift_rules,LEVEL)
# The netlist is written from the stage's database, and the chain file
# is the one that scan stitching wrote. Either can be given on the
# command line (SCAN_SHIFT_NETLIST_LEVEL, SCAN_SHIFT_CHAINS_LEVEL).
define scan_shift_rules

SCAN_SHIFT_NETLIST_$(1) ?= $(SCAN_SHIFT_DIR)/$(1)/$(SCAN_SHIFT_STAGE).v
SCAN_SHIFT_CHAINS_$(1)  ?= $(BUILD)/$(1)/scan_chains.tsv

$(SCAN_SHIFT_DIR)/$(1)/$(SCAN_SHIFT_STAGE).v: $(BUILD)/$(1)/$(SCAN_SHIFT_STAGE).odb flow/netlist.tcl $(FLOW_COMMON)
	@mkdir -p $(SCAN_SHIFT_DIR)/$(1)
	@echo "netlist of $(1) at $(SCAN_SHIFT_STAGE)"
	@$$($(1)_ENV) NETLIST_STAGE=$(SCAN_SHIFT_STAGE) NETLIST_OUT=$$@.new \
	NETLIST_COPY_OUT=$(SCAN_SHIFT_DIR)/$(1)/without_scan_out.v NETLIST_COPY_DROP="scan_out*" \
	$(PNR_RUN) flow/netlist.tcl > $(SCAN_SHIFT_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_SHIFT_DIR)/$(1)/netlist.log; exit 1; }
	@rm -f $(SCAN_SHIFT_DIR)/$(1)/without_scan_out.v
	@mv -f $$@.new $$@

# The bench is written again at every call, from the chain file. Only
# exit status 0 with the bench's PASS line passes, so a missing input, a
# crash or a time-out fails.
scan-shift-$(1): $$(SCAN_SHIFT_NETLIST_$(1)) $$(SCAN_SHIFT_BLOCKS_$(1))
	@rm -rf $(SCAN_SHIFT_DIR)/$(1)/bench
	@$(PYTHON) $(SCAN_SHIFT_GENERATOR) --top $(1) \
	  $$(foreach file,$$(SCAN_SHIFT_NETLIST_$(1)) $$(SCAN_SHIFT_BLOCKS_$(1)),--netlist $$(file)) \
	  $$(foreach file,$$(SCAN_SHIFT_SOURCES_$(1)),--source $$(file)) \
	  --chains $$(SCAN_SHIFT_CHAINS_$(1)) --clock $(SCAN_SHIFT_CLOCK_$(1)) --hold $(SCAN_SHIFT_HOLD_$(1)) \
	  --kit-verilog $(SCAN_SHIFT_CELLS) --period $(SCAN_SHIFT_PERIOD) --out $(SCAN_SHIFT_DIR)/$(1)/bench
	@echo "scan shift simulation of $(1)"
	@timeout $(SCAN_SHIFT_WALL_S) $(SIM_RUN) -f $(SCAN_SHIFT_DIR)/$(1)/bench/files.f $(SCAN_SHIFT_OPTIONS) \
	  --cache $(SCAN_SHIFT_DIR)/$(1)/cache > $(SCAN_SHIFT_DIR)/$(1)/scan_shift.log 2>&1; \
	status=$$$$?; \
	grep -E "^(chain|SCAN SHIFT)" $(SCAN_SHIFT_DIR)/$(1)/scan_shift.log || tail -20 $(SCAN_SHIFT_DIR)/$(1)/scan_shift.log; \
	test $$$$status -ne 124 || echo "scan shift simulation of $(1): time-out after $(SCAN_SHIFT_WALL_S) s"; \
	echo "scan shift simulation of $(1): exit $$$$status"; \
	test $$$$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/$(1)/scan_shift.log

.PHONY: scan-shift-$(1)
endef

$(foreach level,$(SCAN_SHIFT_LEVELS),$(eval $(call scan_shift_rules,$(level))))
