# =============================================================================
# model.mk    Murphi models of the slot scheduler
# =============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model

# -----------------------------------------------------------------------------
# One verifier run
# -----------------------------------------------------------------------------

# verify NAME SOURCE EXPECTED EDIT: EDIT is a sed script applied to SOURCE.
# An empty EXPECTED means that no error may be found; otherwise the run must
# stop on exactly that error, which shows that the check can fail.
define MODEL_VERIFY
verify() { \
  name=$$1; source=$$2; expected=$$3; edit=$$4; \
  dir=$(MODEL_BUILD); \
  sed -e "$$edit" $$source > $$dir/$$name.m || return 1; \
  if cmp -s $$source $$dir/$$name.m && [ -n "$$edit" ]; then \
    echo "model $$name: FAIL (edit matched nothing)"; return 1; \
  fi; \
  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$dir/$$name.c $$dir/$$name.m || return 1; \
  $(MODEL_CC) -O2 -mcx16 -o $$dir/$$name $$dir/$$name.c -lpthread || return 1; \
  start=$$(date +%s); \
  code=0; \
  timeout $(MODEL_TIMEOUT) $$dir/$$name > $$dir/$$name.log 2>&1 || code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(grep -o '^[[:space:]]*[0-9]* states' $$dir/$$name.log | tail -1 | tr -dc 0-9); \
  if [ $$code -eq 124 ]; then \
    echo "model $$name: FAIL (no result within $(MODEL_TIMEOUT) s)"; return 1; \
  fi; \
  if [ -z "$$expected" ]; then \
    if grep -q 'No error found' $$dir/$$name.log; then \
      echo "model $$name: pass ($$states states, $$seconds s)"; return 0; \
    fi; \
    echo "model $$name: FAIL ($$(grep -A2 'error trace for' $$dir/$$name.log | tail -1 | sed 's/^[[:space:]]*//'))"; \
    return 1; \
  fi; \
  if grep -A2 'error trace for' $$dir/$$name.log | grep -qF "$$expected"; then \
    echo "model $$name: pass, rejected as expected ($$seconds s)"; return 0; \
  fi; \
  echo "model $$name: FAIL (expected error '$$expected' not reported)"; \
  return 1; \
}
endef

# -----------------------------------------------------------------------------
# Both models, then rule variants that each check must reject
# -----------------------------------------------------------------------------

MODEL_NO_BYPASS := s/SLIP_BYPASS *: true;/SLIP_BYPASS : false;/

model:
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_VERIFY); \
	status=0; \
	verify messages $(MODEL_DIR)/messages.m "" "" || status=1; \
	verify pipeline $(MODEL_DIR)/pipeline.m "" "" || status=1; \
	verify pipeline_no_bypass $(MODEL_DIR)/pipeline.m \
	  "first-half row computed from a slip older than the last commit" \
	  "$(MODEL_NO_BYPASS)" || status=1; \
	verify messages_no_guard $(MODEL_DIR)/messages.m \
	  "read of a link between the two writes of a pair" \
	  "s/PAIR_GUARD *: true;/PAIR_GUARD : false;/" || status=1; \
	verify messages_short_wait $(MODEL_DIR)/messages.m \
	  "load job not written within the load wait" \
	  "s/LOAD_WAIT *: 7;/LOAD_WAIT : 6;/" || status=1; \
	verify pipeline_late_decision $(MODEL_DIR)/pipeline.m \
	  "restart split a pair" \
	  "s/WRITE_LEAD *: 2;/WRITE_LEAD : 3;/" || status=1; \
	verify pipeline_counters_only $(MODEL_DIR)/pipeline.m \
	  "slip counted on a correct orbit marker" \
	  "s/COUNT_PENDING *: true;/COUNT_PENDING : false;/" || status=1; \
	exit $$status
