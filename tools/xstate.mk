# ==============================================================
# xstate.mk  four-state reset and clock phase simulation
# ==============================================================

SIM_RUN        ?= poppy sim
XSTATE_DIR     ?= build/xstate
XSTATE_FILES   ?= tests/xstate/files.f
XSTATE_BENCH   := tests/xstate/xstate_tb.sv
XSTATE_LOG     ?= $(XSTATE_DIR)/xstate.log
XSTATE_OPTIONS := --top xstate_tb --seed 1 --threads 2 --build-threads 2 --cache $(XSTATE_DIR)/cache

# Four states from an all-unknown start, so no initial-value or two-state
# option may be added here. The run passes only with exit status 0 and the
# bench's PASS line, so a crash or a missing file is never a pass.
.PHONY: xstate
xstate:
	mkdir -p $(XSTATE_DIR)
	$(SIM_RUN) -f $(XSTATE_FILES) $(XSTATE_BENCH) $(XSTATE_OPTIONS) > $(XSTATE_LOG) 2>&1; \
	status=$$?; \
	cat $(XSTATE_LOG); \
	test $$status -eq 0 && grep -q '^XSTATE PASS' $(XSTATE_LOG)
