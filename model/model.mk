MODEL_DIR ?= model
MODEL_BUILD ?= build/models
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

RUMUR_FLAGS = --deadlock-detection stuck --colour off

.PHONY: model model-msg model-pipe

model: model-msg model-pipe

$(MODEL_BUILD):
	mkdir -p $@

# variant source with one switch turned off
# $(1) model, $(2) run name, $(3) constant
define model_variant
$(MODEL_BUILD)/$(2).m: $(MODEL_DIR)/$(1).m | $(MODEL_BUILD)
	sed 's/^  $(3) : true;/  $(3) : false;/' $$< > $$@
	grep -q '^  $(3) : false;' $$@
endef

# a passing run must end with no error, a failing run must stop on its message
# counterexample runs use one thread, so the trace found first is the same every time
# $(1) run name, $(2) source, $(3) expected error or empty
define model_run
$(MODEL_BUILD)/$(1).log: $(2) | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(3),1,$(MODEL_THREADS)) --output $(MODEL_BUILD)/$(1).c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	if [ -z '$(3)' ]; then \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $$@.tmp 2>&1 || { tail -40 $$@.tmp; exit 1; }; \
	  grep -q 'No error found' $$@.tmp; \
	else \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $$@.tmp 2>&1 || status=$$$$?; \
	  [ $$$$status -eq 1 ] || { echo "$(1): exit $$$$status, expected a counterexample"; exit 1; }; \
	  grep -q '$(3)' $$@.tmp || { echo "$(1): other error than expected"; grep -v 'states explored' $$@.tmp | head -20; exit 1; }; \
	fi
	mv $$@.tmp $$@
	grep -v 'states explored' $$@ | grep -E 'fired in|error|^	[a-zA-Z]' | tail -3
endef

# message model
$(eval $(call model_variant,msg,msg_no_d2,USE_D2))
$(eval $(call model_variant,msg,msg_no_d4,USE_D4))
$(eval $(call model_variant,msg,msg_no_fabric_order,FABRIC_ORDER))
$(eval $(call model_variant,msg,msg_no_fill_rule,FILL_RULE))
$(eval $(call model_variant,msg,msg_strict_order,LOOKUPS_IN_ANY_ORDER))
$(eval $(call model_run,msg,$(MODEL_DIR)/msg.m,))
$(eval $(call model_run,msg_no_d2,$(MODEL_BUILD)/msg_no_d2.m,MISS while DDR5 holds an older version))
$(eval $(call model_run,msg_no_d4,$(MODEL_BUILD)/msg_no_d4.m,MISS while DDR5 holds an older version))
$(eval $(call model_run,msg_no_fabric_order,$(MODEL_BUILD)/msg_no_fabric_order.m,MISS while DDR5 holds an older version))
$(eval $(call model_run,msg_no_fill_rule,$(MODEL_BUILD)/msg_no_fill_rule.m,clean copies equal DDR5" failed))
$(eval $(call model_run,msg_strict_order,$(MODEL_BUILD)/msg_strict_order.m,completed out of order))

model-msg: $(addprefix $(MODEL_BUILD)/,msg.log msg_no_d2.log msg_no_d4.log msg_no_fabric_order.log msg_no_fill_rule.log msg_strict_order.log)

# pipeline model
$(eval $(call model_variant,pipe,pipe_no_d2,USE_D2))
$(eval $(call model_variant,pipe,pipe_no_d4,USE_D4))
$(eval $(call model_run,pipe,$(MODEL_DIR)/pipe.m,))
$(eval $(call model_run,pipe_no_d2,$(MODEL_BUILD)/pipe_no_d2.m,MISS while DDR5 holds an older version))
$(eval $(call model_run,pipe_no_d4,$(MODEL_BUILD)/pipe_no_d4.m,MISS while DDR5 holds an older version))

model-pipe: $(addprefix $(MODEL_BUILD)/,pipe.log pipe_no_d2.log pipe_no_d4.log)
