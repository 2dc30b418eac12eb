# ==============================================================
# equiv.mk  equivalence of the placed partition with its RTL
# ==============================================================

# Partition, and the last of its stages that CI builds
EQUIV_LEVEL     := $(PARTITION)
EQUIV_STAGE     ?= 4_gplace
EQUIV_DIR       ?= $(BUILD)/$(EQUIV_LEVEL)/equiv
EQUIV_INPUTS     = $(EQUIV_DIR)/in
EQUIV_TEMPLATE  := tools/equiv_job.yaml

EQUIV_THREADS   := 4
EQUIV_WALL_S    := 300
EQUIV_RSS_GB    := 8

# ==============================================================
# Partition settings
# ==============================================================
# Scan is held off, and the scan outputs, tied low in the RTL and the
# chain ends in the layout, are left out of both designs.
EQUIV_CLOCKS    := clk_core
EQUIV_CONSTANTS := scan_en: 0, scan_mode: 0
EQUIV_DROP      := scan_out

# Every threshold of the layout, since repair may use any of them
EQUIV_LIBS      := $(LIBS_SLOW)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY   := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# ==============================================================
# Candidate: netlist of the stage, and its copy without scan outputs
# ==============================================================
EQUIV_NETLIST   := $(EQUIV_STAGE).v

$(EQUIV_INPUTS)/$(EQUIV_NETLIST): $($(EQUIV_LEVEL)_DIR)/$(EQUIV_STAGE).odb flow/netlist.tcl $(FLOW_COMMON)
	@mkdir -p $(EQUIV_INPUTS)
	@echo "netlist of $(EQUIV_LEVEL) at $(EQUIV_STAGE)"
	@$($(EQUIV_LEVEL)_ENV) NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_OUT=$(EQUIV_DIR)/$(EQUIV_NETLIST) \
	NETLIST_COPY_OUT=$@ NETLIST_COPY_DROP="$(EQUIV_DROP)*" \
	$(PNR_RUN) flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# ==============================================================
# Reference: the RTL as word-level cells, nothing optimized
# ==============================================================
$(EQUIV_INPUTS)/ref.v: $(RTL_SOURCES) tools/equiv.mk
	@mkdir -p $(EQUIV_INPUTS)
	@echo "reference of $(EQUIV_LEVEL)"
	@$(SYNTH) ref --top $(EQUIV_LEVEL) --remove-port $(EQUIV_DROP) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_INPUTS)/ref.findings -o $@ $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# ==============================================================
# Job
# ==============================================================
# Written at every call, since it holds make variables. The synthesis
# stages guide the search. The tool refuses a path through a symbolic
# link, so the stages are given by their real path.
$(EQUIV_DIR)/job.yaml: $(EQUIV_TEMPLATE) $($(EQUIV_LEVEL)_DIR)/synth.v FORCE
	@mkdir -p $(EQUIV_DIR)
	@hints=$$(realpath -e $($(EQUIV_LEVEL)_DIR)/stages) || exit 1; \
	sed -e "s|@TOP@|$(EQUIV_LEVEL)|" \
	     -e "s|@NETLIST@|$(EQUIV_NETLIST)|" \
	     -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	     -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	     -e "s|@HINTS@|$$hints|" \
	     -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	     -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	     -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	     $(EQUIV_TEMPLATE) > $@
	@! grep -n "@[A-Z_]*@" $@

# ==============================================================
# Check
# ==============================================================
# The tool runs in the real folder of the job, with its inputs one
# folder below. Only exit 0 is a pass: 1 is a difference, 2 no answer
# (a time-out among them), 3 and above a refused input or a crash.
equiv-$(EQUIV_LEVEL): $(EQUIV_DIR)/job.yaml $(EQUIV_INPUTS)/$(EQUIV_NETLIST) $(EQUIV_INPUTS)/ref.v
	@echo "equivalence of $(EQUIV_LEVEL) at $(EQUIV_STAGE)"
	@rm -rf $(EQUIV_DIR)/out
	@mkdir -p $(EQUIV_DIR)/out
	@( cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) job.yaml > out/eqcheck.txt 2>&1 ); \
	status=$$?; \
	grep -h "Verdict:" $(EQUIV_DIR)/out/eqcheck.txt || tail -20 $(EQUIV_DIR)/out/eqcheck.txt; \
	echo "equivalence of $(EQUIV_LEVEL): exit $$status"; \
	test $$status -eq 0

.PHONY: equiv-$(EQUIV_LEVEL)
