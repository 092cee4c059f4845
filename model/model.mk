# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur

# Check one configuration: name, model, edit of its constants, and the
# message of the expected failure, empty where the model must pass
define check_model
	@echo "model $(1): generating"
	@sed -e '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model $(1): /'; \
	if [ -z "$(4)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS"; \
	  else \
	    echo "model $(1): FAIL (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS, failed as expected with '$(4)'"; \
	  else \
	    echo "model $(1): FAIL, expected '$(4)' (exit $$status, see $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	$(call check_model,fetch_messages,fetch_messages,,)
	$(call check_model,fetch_messages_late_return,fetch_messages,s/BOUND_KEPT: true/BOUND_KEPT: false/,accept of a fetch from before a save)
	$(call check_model,fetch_messages_end_in_flight,fetch_messages,s/NO_END_IN_FLIGHT: true/NO_END_IN_FLIGHT: false/,accept for a slot with no running ray)
	$(call check_model,fetch_pipeline,fetch_pipeline,,)
	$(call check_model,fetch_pipeline_late_return,fetch_pipeline,s/BOUND_KEPT: true/BOUND_KEPT: false/,wrong accept)
