# ==============================================================
# checks.mk  floorplan, scan and Vt checks of placed levels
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
