# ==============================================================================
# model.mk
# Murphi protocol models, checked with rumur
# ==============================================================================

MODEL_SOURCE = model/murphi
MODEL_BUILD  = build/murphi
MODEL_LIMIT  = 300
MODELS       = wde_messages wde_lane_pipeline

RUMUR       = rumur --threads 2 --deadlock-detection stuttering --colour off
MODEL_CC    = cc -std=c11 -O2 -mcx16

# Each case restores one earlier rule, and the model must then fail with the
# message given (an underscore stands for a space).
MODEL_CASES = \
  wde_messages:READY_WAITS_FOR_SKID:input_register_overrun \
  wde_messages:HOLD_BEHIND_WRITES:out_of_stream_order \
  wde_messages:PARSER_TAKES_CREDITS:overflow \
  wde_messages:STOPPED_LANE_DISCARDS:deadlock \
  wde_messages:STOPPED_LANE_IN_ORDER:value_beats_out_of_order \
  wde_messages:WRITE_WAITS_FOR_HOLDER:out_of_stream_order \
  wde_lane_pipeline:VALUE_BEFORE_WINDOW:deadlock \
  wde_lane_pipeline:POSITION_TAG:row_reads_the_wrong_value_table \
  wde_lane_pipeline:TABLE_WRITE_AFTER_READ:collides_with_a_table_write \
  wde_lane_pipeline:LIMIT_COMMIT_AFTER_INDEX:wrong_offsets \
  wde_lane_pipeline:JUMP_BEYOND_WINDOW:decoder_misaligned \
  wde_lane_pipeline:HOLD_BEHIND_LANE_COMMAND:deadlock \
  wde_lane_pipeline:ROWS_WAIT_FOR_QUEUED:wrong_limits

.PHONY: model model-counterexamples model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ---- Models with the specification's rules -----------------------------------

model: model-tool
	@for name in $(MODELS); do \
	  $(RUMUR) $(MODEL_SOURCE)/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log; \
	  status=$$?; \
	  grep -h 'states,' $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -eq 124 ]; then echo "$$name: time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -h -A2 'error trace for' $(MODEL_BUILD)/$$name.log; \
	    echo "$$name: FAILED, trace in $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# ---- Earlier rules, which must fail ------------------------------------------

model-counterexamples: model-tool
	@for case in $(MODEL_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr _ ' '); \
	  variant=$(MODEL_BUILD)/$$name-$$switch; \
	  sed "s/^\(  $$switch *:\) true;/\1 false;/" $(MODEL_SOURCE)/$$name.m > $$variant.m; \
	  grep -q "^  $$switch *: false;" $$variant.m || { echo "$$switch: no such switch"; exit 1; }; \
	  $(RUMUR) $$variant.m --output $$variant.c || exit 1; \
	  $(MODEL_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$variant > $$variant.log; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -A2 'error trace for' $$variant.log | grep -q "$$message"; then \
	    echo "$$name $$switch: fails as expected ($$message), trace in $$variant.log"; \
	  else \
	    echo "$$name $$switch: did not fail with '$$message' (exit $$status)"; exit 1; \
	  fi; \
	done
