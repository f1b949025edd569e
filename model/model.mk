# ============================================================================
# model.mk
# Make rules for the Murphi models
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUN     := $(MODEL_DIR)/run_model.sh

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

MESSAGE_SCENARIOS  := SCENARIO_DEMAND SCENARIO_TWO_LINES SCENARIO_FAILOVER SCENARIO_RANGE
PIPELINE_SCENARIOS := SCENARIO_DEMAND SCENARIO_MAP SCENARIO_RANGE SCENARIO_OFFLINE

# ----------------------------------------------------------------------------
# Seeded bugs
# ----------------------------------------------------------------------------

# model:scenario:bug:failures it may give, joined by + with underscores for spaces
MODEL_BUGS := \
  messages:SCENARIO_DEMAND:BUG_MATCH_AT_ACCEPT:repair_landed_over_newer_data \
  messages:SCENARIO_DEMAND:BUG_NO_RESERVATION:return_port_blocked_by_a_full_repair_queue \
  messages:SCENARIO_DEMAND:BUG_NO_WRITE_HOLD:read_overtaken_by_a_later_write \
  messages:SCENARIO_DEMAND:BUG_REISSUE_PASSES_WRITE:returned_a_later_write \
  messages:SCENARIO_DEMAND:BUG_PATROL_WRONG_SOURCE:repair_wrote_a_worse_copy \
  messages:SCENARIO_FAILOVER:BUG_RETRY_IGNORES_FAILED:read_queued_to_a_copy_marked_failed \
  messages:SCENARIO_FAILOVER:BUG_STALE_RETRY_BIT:read_queued_to_a_copy_marked_failed \
  messages:SCENARIO_FAILOVER:BUG_OFFLINE_RETRY_BIT:read_queued_to_an_offline_channel \
  messages:SCENARIO_FAILOVER:BUG_PATROL_IN_FAILED:copies_of_a_mirrored_line_disagree \
  messages:SCENARIO_FAILOVER:BUG_RESILVER_NO_POISON:read_answered_ok_with_wrong_data \
  messages:SCENARIO_FAILOVER:BUG_OFFLINE_QUEUED:deadlock \
  messages:SCENARIO_FAILOVER:BUG_READ_BOTH_FAILED:read_queued_to_a_copy_marked_failed \
  messages:SCENARIO_TWO_LINES:BUG_EARLY_FAILED_CLEAR:read_answered_ok_with_wrong_data+copies_of_a_mirrored_line_disagree \
  messages:SCENARIO_RANGE:BUG_NO_FLUSH:repair_written_outside_every_range \
  messages:SCENARIO_RANGE:BUG_WINDOW_IN_HOLD_MATCH:read_overtaken_by_a_later_write \
  pipeline:SCENARIO_DEMAND:BUG_MATCH_AT_ACCEPT:repair_landed_over_newer_data \
  pipeline:SCENARIO_DEMAND:BUG_MATCH_MISSES_MOVE:repair_landed_over_newer_data \
  pipeline:SCENARIO_DEMAND:BUG_NO_RESERVATION:return_port_blocked_by_a_full_repair_queue \
  pipeline:SCENARIO_DEMAND:BUG_NO_WRITE_HOLD:read_overtaken_by_a_later_write \
  pipeline:SCENARIO_MAP:BUG_RETRY_BIT_AT_ISSUE:read_queued_to_a_copy_marked_failed \
  pipeline:SCENARIO_MAP:BUG_SAME_EDGE_RETRY:read_queued_to_a_copy_marked_failed \
  pipeline:SCENARIO_OFFLINE:BUG_OFFLINE_AT_ORDER:deadlock \
  pipeline:SCENARIO_OFFLINE:BUG_LOST_READ_DROPPED:deadlock \
  pipeline:SCENARIO_OFFLINE:BUG_OFFLINE_QUEUED:deadlock \
  pipeline:SCENARIO_OFFLINE:BUG_OFFLINE_RETURNS:unexpected_.*_return

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# model:scenario:bug:expected result
MODEL_SCENARIOS := \
  $(foreach scenario,$(MESSAGE_SCENARIOS),messages:$(scenario):BUG_NONE:pass) \
  $(foreach scenario,$(PIPELINE_SCENARIOS),pipeline:$(scenario):BUG_NONE:pass)

# The checkers compile one to a core, then run one at a time on the pinned threads.
define model_runs
	@printf '%s\n' $(1) | tr ':' ' ' | \
	  xargs -P $(MODEL_THREADS) -n 4 sh -c '$(MODEL_RUN) build "$$0" "$$1" "$$2" "$$3" $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIMEOUT)'
	@set -f; \
	status=0; \
	for run in $(1); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  $(MODEL_RUN) check $$1 $$2 $$3 $$4 $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIMEOUT) || status=1; \
	done; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-scenarios model-bugs

model: model-scenarios model-bugs

model-scenarios:
	$(call model_runs,$(MODEL_SCENARIOS))

# every seeded bug must be caught by the check named beside it
model-bugs:
	$(call model_runs,$(MODEL_BUGS))
