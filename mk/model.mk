# Murphi protocol models (rumur), run outside CI

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR         := rumur

.PHONY: model model-old

# generate and compile one verifier: source, name
define model_build
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering $(1) --output $(MODEL_DIR)/$(2).c
	$(CC) $(MODEL_CFLAGS) $(MODEL_DIR)/$(2).c -o $(MODEL_DIR)/$(2) -lpthread
endef

# run one verifier with the time limit; sets rc, prints states and seconds
define model_run
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; rc=$$?; \
	echo "$(1): $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | grep 'states,' | sed 's/^[[:space:]]*//') ($$(( $$(date +%s) - start )) s wall)"; \
	if [ $$rc -eq 124 ]; then echo "$(1): FAIL, no verdict within $(MODEL_SECONDS) s"; exit 1; fi
endef

# fixed rules: the verifier must finish with no error, deadlock or missed cover
MODELS := grant_order queue_grant

model: $(addprefix model-run-,$(MODELS))

model-run-%: proto/%.m
	$(call model_build,$<,$*)
	@$(call model_run,$*); \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "$*: FAIL"; grep -A2 'error trace for\|not hit' $(MODEL_DIR)/$*.log; exit 1; \
	fi; \
	echo "$*: PASS"

# pre-review rules and a short grant wait: each verifier must stop with its own error
# model, constant, value, expected error text
define model_old_case
model-old: model-old-$(1)-$(2)
.PHONY: model-old-$(1)-$(2)
model-old-$(1)-$(2): proto/$(1).m
	@mkdir -p $(MODEL_DIR)
	sed 's/^\(  $(2) *:\) [a-z0-9]*;/\1 $(3);/' $$< > $(MODEL_DIR)/$(1)-$(2).m
	@grep -q '^  $(2) *: $(3);' $(MODEL_DIR)/$(1)-$(2).m || { echo "$(1)-$(2): constant not found"; exit 1; }
	$$(call model_build,$(MODEL_DIR)/$(1)-$(2).m,$(1)-$(2))
	@$$(call model_run,$(1)-$(2)); \
	if [ $$$$rc -eq 0 ] || ! grep -q '$(4)' $(MODEL_DIR)/$(1)-$(2).log; then \
	  echo "$(1)-$(2): FAIL, expected error '$(4)'"; exit 1; \
	fi; \
	echo "$(1)-$(2): PASS, error seen: $(4)"
endef

$(eval $(call model_old_case,grant_order,OLD_MUL_HAZARD,true,token out of grant order))
$(eval $(call model_old_case,grant_order,OLD_MUL_PIPE,true,input buffer written while full))
$(eval $(call model_old_case,grant_order,OLD_MAC_HAZARD,true,R0 read before an earlier MAC wrote it))
$(eval $(call model_old_case,queue_grant,OLD_STEER_EOQ,true,reservations released when idle))
$(eval $(call model_old_case,queue_grant,OLD_OPEN_THRESHOLD,true,queue with data is not empty at close))
$(eval $(call model_old_case,queue_grant,OLD_CLOSED_HAS_DATA,true,grant to a subgraph whose input has no token))
$(eval $(call model_old_case,queue_grant,WAIT,5,grant to a subgraph whose input has no token))
