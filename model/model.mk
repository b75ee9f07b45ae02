# Protocol models and reference model checks

MODEL_BUILD := build/model
MODEL_NAMES := are_messages are_link_restart are_egress_restart
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 2

# The egress restart model needs three threads and unpacked states to finish in five minutes
MODEL_RUMUR_FLAGS_are_egress_restart := --threads 3 --pack-state off

.PHONY: model model-test

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

model-test:
	python3 model/test_model.py

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(or $(MODEL_RUMUR_FLAGS_$*),$(MODEL_RUMUR_FLAGS)) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Stop a checker at five minutes, since a longer run means its model must be cut down
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.check
	timeout 300 $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'No error|error\(s\)|states, |cover ' $@
