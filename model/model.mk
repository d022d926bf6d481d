MODEL_BUILD := build/model
MODEL_THREADS := 3
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-perf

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
