# Protocol model check

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODELS := protocol pipeline pipeline_two_way pipeline_order_slots

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_DIR)/%.m: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# Build the second pipeline size: two ways and one PTT entry, so that two
# allocations can meet in adjacent cycles
$(MODEL_DIR)/pipeline_two_way.m: model/murphi/pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  WAY_COUNT: 1;/  WAY_COUNT: 2;/' \
	    -e 's/^  PTT_ENTRIES: 2;/  PTT_ENTRIES: 1;/' \
	    -e 's/^  REQUEST_BUDGET: 3;/  REQUEST_BUDGET: 2;/' $< > $@
	grep -q "^  WAY_COUNT: 2;" $@
	grep -q "^  PTT_ENTRIES: 1;" $@
	grep -q "^  REQUEST_BUDGET: 2;" $@

# Build the third pipeline size: one tile, three lines in two sets and one
# order slot behind two PTT entries, so that a slot can be full while a PTT
# entry is free, and a miss or an M victim meets the full slot
$(MODEL_DIR)/pipeline_order_slots.m: model/murphi/pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  TILE_COUNT: 2;/  TILE_COUNT: 1;/' \
	    -e 's/^  LINE_COUNT: 2;/  LINE_COUNT: 3;/' \
	    -e 's/^  SET_COUNT: 1;/  SET_COUNT: 2;/' $< > $@
	grep -q "^  TILE_COUNT: 1;" $@
	grep -q "^  LINE_COUNT: 3;" $@
	grep -q "^  SET_COUNT: 2;" $@
	grep -q "^  ORDER_SLOTS: 1;" $@
	grep -q "^  PTT_ENTRIES: 2;" $@

# Generate the verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@echo "model: generating $* verifier"
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile the verifier
$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	@echo "model: compiling $* verifier"
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run the verifier. A time-out, an error or a missing verdict fails the target.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, ran past $(MODEL_SECONDS) s"; exit 1; \
	fi; \
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | grep "states" | sed "s/^[[:space:]]*/model: $* /"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A2 "error trace for\|violated" $(MODEL_DIR)/$*.log | head -4; \
	  echo "model: $* FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model: $* PASS in $$seconds s"; \
	echo "$$seconds" > $@

# Run each bad case of the models, which must stop with its own error
.PHONY: model-cases
model-cases: $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODELS)))
	python3 scripts/model_cases.py tests/cases/model_cases.json $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_SECONDS)
