# Model checking of the message protocol and the context pipelines

# Each model is translated to a C verifier, built and run. The verifier runs on
# two threads and must finish within five minutes, and a time-out fails like an
# error.
MODEL_DIR = model/murphi
MODEL_BUILD = build/model
MODEL_NAMES = message pipeline
MODEL_THREADS = 2
MODEL_TIME_LIMIT = 300
MODEL_CFLAGS = -std=gnu11 -O2 -mcx16
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*, log in $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { grep -A4 "error trace for\|violated" $(MODEL_BUILD)/$*.log; echo "model: $* FAILED"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model: $* gave no result"; exit 1; }
	@echo "model: $* passed, $$(grep 'rules fired in' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"

# Seeded faults
# Each fault is written into a copy of its model, which must then fail with the
# message given. A fault that no longer applies to the model fails as well.
MODEL_SEEDED = $(MODEL_BUILD)/seeded
comma := ,

# $(call model_seed,NAME,MODEL,SED SCRIPT,EXPECTED MESSAGE)
define model_seed
	@echo "model: seeding $(1) into $(2)"
	@mkdir -p $(MODEL_SEEDED)
	@sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_SEEDED)/$(1).m
	@! cmp -s $(MODEL_DIR)/$(2).m $(MODEL_SEEDED)/$(1).m || { echo "model: seed $(1) did not apply"; exit 1; }
	@rumur $(RUMUR_FLAGS) --output $(MODEL_SEEDED)/$(1).c $(MODEL_SEEDED)/$(1).m
	@$(CC) $(MODEL_CFLAGS) -o $(MODEL_SEEDED)/$(1) $(MODEL_SEEDED)/$(1).c -lpthread
	@! timeout $(MODEL_TIME_LIMIT) $(MODEL_SEEDED)/$(1) > $(MODEL_SEEDED)/$(1).log 2>&1 || \
	  { echo "model: seed $(1) was not caught"; exit 1; }
	@grep -q "$(4)" $(MODEL_SEEDED)/$(1).log || { echo "model: seed $(1) failed otherwise"; exit 1; }
	@echo "model: seed $(1) caught, $$(grep -c '^Rule' $(MODEL_SEEDED)/$(1).log) steps in $(MODEL_SEEDED)/$(1).log"
endef

# The reservation leak is seeded twice. The second copy drops the reservation
# invariant and checks the send pipeline alone with forced entry after one
# cycle, because a failing liveness proof of the whole model runs past the limit.
model-seeded:
	$(call model_seed,early_rts,message,s/phase\[m\] = RETRY & send\[m\].open$$/phase[m] = RETRY/,CTS for a send context that is not open)
	$(call model_seed,short_credit,message,s/    credit_total < sent_total()$$/    credit_total + 1 < sent_total()/,liveness property)
	$(call model_seed,no_empty_grant,message,/if cts\[m\].window = 0 then/$(comma)/else/s/grant\[m\].valid := true/grant[m].valid := false/,deadlock)
	$(call model_seed,no_receive_shadow,pipeline,/elsif receive_shadow.valid/$(comma)+1d,read data older than the pipeline)
	$(call model_seed,no_send_forward,pipeline,s/if send_stage5.valid & send_stage5.op.context = op.context then/if false then/,read data older than the pipeline)
	$(call model_seed,no_cancel,pipeline,/slot\[op.slot\].reserved := slot\[op.slot\].reserved - 1;/d,every reservation belongs to a CTS in flight)
	$(call model_seed,no_cancel_drain,pipeline,/slot\[op.slot\].reserved := slot\[op.slot\].reserved - 1;/d;/^invariant "every reservation/$(comma)/^$$/d;/^startstate "receive pipeline after reset"/$(comma)/^end;/d;s/WAIT_LIMIT : 8;/WAIT_LIMIT : 1;/,liveness property)
	$(call model_seed,early_release,pipeline,s/ & slot\[s\].reserved = 0 then/ then/,to a free slot)

.PHONY: model model-seeded $(addprefix model-,$(MODEL_NAMES))
