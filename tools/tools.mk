# ==============================================================
# tools.mk  the team's tools and their options
# ==============================================================

# Thread count, pinned so that runs repeat
THREADS ?= 8

# ==============================================================
# Synthesis
# ==============================================================
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# ==============================================================
# Place and route
# ==============================================================
PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | head -1)
PNR_HOOKS     := tools/pnr_hooks.tcl
# --no-guess stops at a constraint that names nothing and at anything
# else dropped or guessed. Unconstrained endpoints are left to the flow's
# own check, which passes forwarded clocks and bounded synchronizer stages.
# The partition's scan outputs have no arc in its timing view until the
# chains are stitched. Its div_run and rst_core_sync_n come from equal top
# registers, which its timing view can only time one by one. From the
# clock tree on, each mode is timed in a scene for each corner, and the
# constraints of a mode hold in all of its scenes. The fast corner's RVT
# XOR2x2 and XNOR2x2 carry one unconditional arc more than the slow
# corner, whose conditional arcs time them in both. In shift the scan
# enable also opens the clock gates, so where the register that its input
# delay refers to is a gated one, the timer cuts that loop at the
# reference. The SRAMs have one typical view, which the top reads once
# for each corner. In shift the top holds each partition's div_run at 0,
# which stops its divider while the partition's clock mux takes its
# registers past it; the view, written in functional mode, cannot follow
# that inside.
PNR_ALLOW     := STA-9764,STA-9716:scan_out,STA-3792,STA-1556,STA-1122,STA-7710,STA-1140,STA-3793
PNR_RUN        = $(PNR) -no_splash -no_init -threads $(THREADS) --no-guess --allow $(PNR_ALLOW) -exit

# The top's timing view cannot carry the multicycles through the
# partitions' controller pins, and says that it may be too tight there;
# a model that is tighter than the design is safe to time against
PNR_VIEWS_RUN  = $(PNR) -no_splash -no_init -threads $(THREADS) --no-guess --allow $(PNR_ALLOW),LPN-0006 -exit

# Pictures and the port clock check run in OpenROAD itself, from DEF
OPENROAD      := openroad
OPENROAD_RUN   = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit

# ==============================================================
# Simulation and equivalence
# ==============================================================
SIM           := poppy
SIM_RUN        = $(SIM) sim
EQUIV         := eqcheck
EQUIV_RUN      = $(EQUIV) --config

# ==============================================================
# Tool versions that a stage depends on
# ==============================================================
TOOL_VERSIONS  = $(SYNTH_VERSION) $(PNR_VERSION)
