# MURPHI MODELS
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
# A check that has no result after this many seconds fails.
MODEL_TIMEOUT ?= 300
MODEL_CHECK = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) model/check_model.sh
MESSAGES := model/dcp_messages.m
PIPELINE := model/dcp_pipeline.m
REPLAY_ALL := REPLAY_ON_LOCAL_REQUEST=true REPLAY_ON_REMOTE_READ=true REPLAY_ON_WRITEBACK=true REPLAY_ON_SNOOP=true
SAFETY := 'not the newest version|while the other socket (holds M|keeps a copy)|DRAM directory covers'

.PHONY: model model-variants

model:
	$(MODEL_CHECK) $(MESSAGES) messages pass
	$(MODEL_CHECK) $(MESSAGES) messages_two_tags pass TAG_COUNT=2 SNOOP_CREDITS=1
	$(MODEL_CHECK) $(PIPELINE) pipeline pass

# Each older or narrower rule either gives its counterexample or passes.
model-variants:
	$(MODEL_CHECK) $(MESSAGES) interface_as_written $(SAFETY) \
		STALE_BY_STATE=false MARK_ON_WRITEBACK=true $(REPLAY_ALL) REMOTE_QUEUE=false \
		REMOTE_TAG_RESERVED=false PARTNER_WAITS=false
	$(MODEL_CHECK) $(MESSAGES) partner_answers_at_once $(SAFETY) \
		PARTNER_WAITS=false
	$(MODEL_CHECK) $(MESSAGES) writeback_unmarked $(SAFETY) \
		STALE_BY_STATE=false MARK_ON_FORWARD=true PARTNER_WAITS_WRITEBACK=true
	$(MODEL_CHECK) $(MESSAGES) writeback_overtaken $(SAFETY) \
		STALE_BY_STATE=false MARK_ON_WRITEBACK=true MARK_ON_FORWARD=true
	$(MODEL_CHECK) $(MESSAGES) forward_unmarked $(SAFETY) \
		STALE_BY_STATE=false MARK_ON_WRITEBACK=true PARTNER_WAITS_WRITEBACK=true
	$(MODEL_CHECK) $(MESSAGES) marks_instead_of_stale pass \
		STALE_BY_STATE=false MARK_ON_WRITEBACK=true MARK_ON_FORWARD=true PARTNER_WAITS_WRITEBACK=true
	$(MODEL_CHECK) $(MESSAGES) stale_from_bits_only $(SAFETY) \
		STALE_FROM_LOOKUP=false
	$(MODEL_CHECK) $(MESSAGES) not_superseded $(SAFETY) \
		SUPERSEDE_UNPREDICTED=false
	$(MODEL_CHECK) $(MESSAGES) predicted_not_superseded $(SAFETY) \
		SUPERSEDE_PREDICTED=false
	$(MODEL_CHECK) $(MESSAGES) tag_freed_early 'directory bits (for a read tag|of one read)|released to another' \
		HOLD_TAG_FOR_BITS=false
	$(MODEL_CHECK) $(MESSAGES) directory_write_late $(SAFETY) \
		DRAM_WRITE_ORDER=false
	$(MODEL_CHECK) $(MESSAGES) queue_not_blocking pass \
		QUEUE_BLOCKS_PREDICTION=false
	$(MODEL_CHECK) $(MESSAGES) fill_over_queued_line pass \
		FILL_SKIPS_QUEUED_LINE=false
	$(MODEL_CHECK) $(MESSAGES) replay_on_meeting pass \
		$(REPLAY_ALL)
	$(MODEL_CHECK) $(MESSAGES) entry_freed_early 'response for a conflict-table entry|read completed twice' \
		FREE_AFTER_SNOOPS=false REPLAY_ON_REMOTE_READ=true LOCAL_REQUESTS=3 TAG_COUNT=4 REMOTE_REQUESTS=1
	$(MODEL_CHECK) $(MESSAGES) remote_in_order deadlock \
		REMOTE_QUEUE=false TAG_COUNT=2
	$(MODEL_CHECK) $(MESSAGES) no_remote_tag deadlock \
		REMOTE_TAG_RESERVED=false TAG_COUNT=2
	$(MODEL_CHECK) $(PIPELINE) no_bypass 'directory cache lost an update' \
		BYPASS=false
	$(MODEL_CHECK) $(PIPELINE) no_reservation 'overwritten' \
		RESERVE_IN_FLIGHT=false
	$(MODEL_CHECK) $(PIPELINE) requests_first 'response waits behind a request' \
		RESPONSES_FIRST=false
	$(MODEL_CHECK) $(PIPELINE) replay_reserved deadlock \
		REPLAY_FROM_TABLE=false REMOTE_REQUESTS=2
