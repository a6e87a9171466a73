# ============================================================================
# model.mk
# Murphi model check of the ordering rules
# ============================================================================

MODEL_DIR      := model/murphi
MODEL_BUILD    := build/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CFLAGS   := -O2 -mcx16 -pthread
MODELS         := sgw_message

# Decision mutants: name, constant, value, start of the failure. Each must
# fail, which shows that the decision is needed and that the check can fail.
MODEL_MUTANTS  := no_r4_hold,R4_HOLD,false,data:
MODEL_MUTANTS  += commit_unordered,COMMIT_ORDER,0,data:
MODEL_MUTANTS  += flush_per_record,FLUSH_EVERY_WRITE,false,deadlock
MODEL_MUTANTS  += no_release_flush,FLUSH_ON_RELEASE,false,flush:
MODEL_MUTANTS  += data_out_of_order,DATA_RECORD_ORDER,false,data:

.PHONY: model model-mutants

# ============================================================================
# Models
# ============================================================================

model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    $(MODEL_DIR)/$$name.m -o $(MODEL_BUILD)/$$name.c || { echo "model: $$name: rumur failed"; status=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c || { echo "model: $$name: compile failed"; status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$log); \
	  if [ $$rc -eq 124 ]; then echo "model: $$name: timed out after $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$rc -ne 0 ]; then echo "model: $$name: FAILED (exit $$rc), see $$log"; status=1; \
	  elif ! grep -q 'No error found' $$log || [ -z "$$states" ] || [ "$$states" -eq 0 ]; then \
	    echo "model: $$name: no result in $$log"; status=1; \
	  else echo "model: $$name: passed, $$states states, $$seconds s"; fi; \
	done; \
	exit $$status

# ============================================================================
# Decision mutants
# ============================================================================

model-mutants:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@status=0; \
	for entry in $(MODEL_MUTANTS); do \
	  IFS=, read -r name constant value expected <<< "$$entry"; \
	  source=$(MODEL_BUILD)/counterexamples/$$name.m; \
	  log=$(MODEL_BUILD)/counterexamples/$$name.log; \
	  sed -E "s/^([[:space:]]+$$constant[[:space:]]+:) [^;]*;/\1 $$value;/" $(MODEL_DIR)/sgw_message.m > $$source; \
	  if cmp -s $$source $(MODEL_DIR)/sgw_message.m; then echo "model: $$name: $$constant not found"; status=1; continue; fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $$source -o $${source%.m}.c >/dev/null \
	    && cc $(MODEL_CFLAGS) -o $${source%.m} $${source%.m}.c || { echo "model: $$name: build failed"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $${source%.m} > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -A2 'error trace for' $$log | grep -qF "$$expected"; then \
	    echo "model: $$name: fails as expected ($$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//'))"; \
	  else echo "model: $$name: did not fail as expected (exit $$rc), see $$log"; status=1; fi; \
	done; \
	exit $$status
