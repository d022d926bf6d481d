MODEL_BUILD := build/model
MODEL_THREADS := 3
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-perf model-bench

# A verifier that runs past five minutes fails, so that a model that has grown is cut down.
model: $(MODEL_BUILD)/drp_flow $(MODEL_BUILD)/drp_slice_pipe
	python3 model/drp_ref.py --selftest
	timeout 300 $(MODEL_BUILD)/drp_flow > $(MODEL_BUILD)/drp_flow.log 2>&1 || { tail -40 $(MODEL_BUILD)/drp_flow.log; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_BUILD)/drp_flow.log
	timeout 300 $(MODEL_BUILD)/drp_slice_pipe > $(MODEL_BUILD)/drp_slice_pipe.log 2>&1 || { tail -40 $(MODEL_BUILD)/drp_slice_pipe.log; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_BUILD)/drp_slice_pipe.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

model-perf:
	mkdir -p $(MODEL_BUILD)
	python3 model/perf.py --sweep --min-rate 7.0 | tee $(MODEL_BUILD)/perf_sweep.txt

# The bench's own workload run, built with a wrapper that writes the beats it
# accepts, so that the model runs on exactly those beats and is held to the
# figure that the same run prints.
MODEL_BENCH := $(MODEL_BUILD)/bench
design_list = $(shell python3 -c 'import json; design = json.load(open("designs/civet_drp.json")); print(" ".join($(1)))')
BENCH_SOURCES := $(call design_list,design["files"] + design["bench"]["files"])
BENCH_WORKLOAD := $(call design_list,[run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()])

model-bench:
	mkdir -p $(MODEL_BENCH)
	test -n "$(BENCH_WORKLOAD)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique -j $(MODEL_THREADS) -Irtl \
		--Mdir $(MODEL_BENCH)/obj --top-module bench_capture -o bench_capture \
		tb/unit/drp_switch_icg_model.sv $(BENCH_SOURCES) model/bench_capture.sv > $(MODEL_BENCH)/build.log 2>&1 \
		|| { tail -20 $(MODEL_BENCH)/build.log; exit 1; }
	$(MODEL_BENCH)/obj/bench_capture +verilator+seed+1 $(BENCH_WORKLOAD) +beats_out=$(MODEL_BENCH)/workload.hex \
		+period_ns=0.909 > $(MODEL_BENCH)/workload.log 2>&1
	grep -qx "BENCH PASS" $(MODEL_BENCH)/workload.log
	python3 model/perf.py --stream $(MODEL_BENCH)/workload.hex --bench $(MODEL_BENCH)/workload.log
