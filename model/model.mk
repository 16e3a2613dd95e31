# MODEL CHECKING

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODELS := frame_ownership round_scheduler

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || apt-get install -y rumur
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; tail -n 12 $(MODEL_BUILD)/$$name.log; \
	  test $$status -eq 0 || exit $$status; \
	done

# REFERENCE MODEL

model-test:
	python3 -m unittest -v model/test_fsr_model.py

model-vectors:
	python3 model/make_vectors.py --out tests/cases

.PHONY: model model-test model-vectors
