# Protocol model check, run by hand and kept out of CI

MODEL_DIR = build/model
MODELS ?= link_message link_training tx_pipeline
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS = -std=c11 -O2 -mcx16
RUMUR ?= rumur

# Switches of the models (constants that are false) to set true, each one
# taking a rule out, for example MODEL_BREAK=NO_NAK_IGNORE
MODEL_BREAK ?=

# link_training is the message model with no traffic and a lane of several
# frame times, long enough for the training loop that stale aligned frames
# can start
TRAINING_LANE_FRAMES ?= 8
model_source = models/$(if $(filter link_training,$(1)),link_message,$(1)).m
model_settings = $(if $(filter link_training,$(1)),-e 's/^\(  LANE_FRAMES :\) [0-9]*;/\1 $(TRAINING_LANE_FRAMES);/' -e 's/^\(  TRAFFIC :\) true;/\1 false;/')

# Every one of these must end in a counterexample
MODEL_VARIANTS = \
	link_message:STALE_ACK \
	link_message:NO_NAK_IGNORE \
	link_message:NO_CREDIT_ONLY \
	link_message:NO_RESTART \
	link_message:NO_TRAINING_TAIL \
	link_training:NO_EPOCH \
	link_training:LANE0_FLAGS \
	tx_pipeline:NO_FREEZE \
	tx_pipeline:READ_UNWRITTEN \
	tx_pipeline:READ_WAITING_T3 \
	tx_pipeline:DROP_STARTED_FRAME

model_switches = $(shell sed -n 's/^  \([A-Z0-9_]*\) : false;.*/\1/p' $(call model_source,$(1)))
model_breaks = $(filter $(call model_switches,$(1)),$(MODEL_BREAK))
model_log = $(MODEL_DIR)/$(1)$(foreach b,$(call model_breaks,$(1)),.$(b)).log

# Model source with its switches set, then rumur, the C compiler and the
# verifier under the time limit
define model_run
if sed -e '' $(call model_settings,$(1)) $(foreach b,$(call model_breaks,$(1)),-e 's/^\(  $(b) :\) false;/\1 true;/') \
		$(call model_source,$(1)) > $(MODEL_DIR)/$(1).m && \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
		--output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m && \
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread; then \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(call model_log,$(1)) 2>&1; \
	status=$$?; \
	echo "$(1)$(foreach b,$(call model_breaks,$(1)), $(b)): exit $$status after $$(( $$(date +%s) - start )) s, $(call model_log,$(1))"; \
	grep -h "states, .* rules fired" $(call model_log,$(1)); \
	if test $$status -eq 124; then echo "$(1) ran past $(MODEL_TIME_LIMIT) s and must be cut down"; fi; \
	test $$status -eq 0; \
else \
	echo "$(1): the verifier could not be built"; \
	false; \
fi
endef

.PHONY: model model-variants

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@for b in $(MODEL_BREAK); do \
		grep -q "^  $$b : false;" $(foreach m,$(MODELS),$(call model_source,$(m))) || { echo "model: no model has the switch $$b"; exit 1; }; \
	done
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	$(foreach m,$(MODELS),{ $(call model_run,$(m)); } || failed=1;) \
	test $$failed -eq 0

# Each variant must stop on a property, not on a time-out or a build error
model-variants:
	@failed=0; \
	for v in $(MODEL_VARIANTS); do \
		m=$${v%%:*}; \
		b=$${v#*:}; \
		log=$(MODEL_DIR)/$$m.$$b.log; \
		rm -f $$log; \
		if $(MAKE) --no-print-directory model MODELS=$$m MODEL_BREAK=$$b > /dev/null 2>&1; then \
			echo "NO COUNTEREXAMPLE: $$m with $$b"; \
			failed=1; \
		elif grep -q "error(s) found" $$log 2>/dev/null; then \
			echo "counterexample: $$m with $$b: $$(grep -m1 -i 'assertion failed\|invariant .* failed\|violated\|deadlock' $$log | sed -e 's/^[[:space:]]*//' -e 's/:[0-9.-]*: / /')"; \
		else \
			echo "NO COUNTEREXAMPLE: $$m with $$b did not finish, $$log"; \
			failed=1; \
		fi; \
	done; \
	test $$failed -eq 0
