MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODELS := mmu_messages mmu_fill_pipeline

# the message model ends in a quiescent state, the cycle model has a free-running clock
MODEL_DEADLOCK_mmu_messages := stuck
MODEL_DEADLOCK_mmu_fill_pipeline := off

.PHONY: model model-tools

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m mk/model.mk | model-tools
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or a missing verdict fails like an error found
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) ./$< > $@.part 2>&1; \
	status=$$?; \
	tail -n 4 $@.part; \
	if [ $$status -ne 0 ]; then echo "model $*: failed with status $$status, see $@.part"; exit 1; fi; \
	grep -q "No error found" $@.part || { echo "model $*: no verdict in $@.part"; exit 1; }
	mv $@.part $@

# the message model with the stage-2 kill of the s2kill revision, patched from the base model
.PHONY: model-s2kill
MODEL_DEADLOCK_mmu_messages_s2kill := stuck

model-s2kill: $(MODEL_DIR)/mmu_messages_s2kill.log

$(MODEL_DIR)/mmu_messages_s2kill.m: model/mmu_messages.m model/mmu_messages_s2kill.patch
	mkdir -p $(MODEL_DIR)
	patch -s -o - model/mmu_messages.m < model/mmu_messages_s2kill.patch > $@

$(MODEL_DIR)/mmu_messages_s2kill.c: $(MODEL_DIR)/mmu_messages_s2kill.m mk/model.mk | model-tools
	rumur --threads $(MODEL_THREADS) --pack-state off \
	  --deadlock-detection $(MODEL_DEADLOCK_mmu_messages_s2kill) --output $@ $<

# keep the including makefile's default goal
.DEFAULT_GOAL := $(MODEL_GOAL)
