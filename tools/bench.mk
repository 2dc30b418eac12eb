# ==============================================================
# bench.mk  bench runs and latency trace in poppy
# ==============================================================

SIM_RUN       ?= poppy sim
BENCH_DIR     ?= $(BUILD)/bench
BENCH_DESIGN  := designs/mrt_top.json
BENCH_TRACE   := tb/mrt_tb_trace.sv
BENCH_THREADS := 4
BENCH_WALL_S  := 600

# Sources and runs as the top's design file lists them, behind the SRAM
# models. A run's plusargs are joined by commas here and split again below.
BENCH_FILES   := rtl/macros/*.sv $(shell $(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS    := $(shell $(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join(r.replace(' ', ',') for r in d['bench']['plusargs']))")
BENCH_OPTIONS  = --top mrt_tb --seed 1 --threads 1 --build-threads $(BENCH_THREADS) \
                 --cache $(BENCH_DIR)/cache +period_ns=1

.PHONY: bench-sim latency-trace

# ==============================================================
# Every bench run
# ==============================================================
# A run passes only with exit status 0 and BENCH PASS as its last line,
# so a crash, a time-out or a missing file fails it.
bench-sim:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  timeout $(BENCH_WALL_S) $(SIM_RUN) $(BENCH_FILES) $(BENCH_OPTIONS) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS"; then \
	    echo "$$plusargs: pass"; \
	  else \
	    echo "$$plusargs: FAIL, exit $$status, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ==============================================================
# Latency run with the stage trace
# ==============================================================
# The trace names registers inside the design, so it is bound in here and
# never in the sign-off command's runs. The run fails when the trace and
# the bench count different latencies.
latency-trace:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/latency_trace.log; \
	timeout $(BENCH_WALL_S) $(SIM_RUN) $(BENCH_FILES) $(BENCH_TRACE) $(BENCH_OPTIONS) \
	  +test=latency +trace > $$log 2>&1; \
	status=$$?; \
	grep -E "^(TRACE|FIGURE|stage trace|BENCH)" $$log; \
	echo "latency trace: exit $$status, log in $$log"; \
	test $$status -eq 0 && grep -q "^stage trace:" $$log && test "$$(tail -n 1 $$log)" = "BENCH PASS"
