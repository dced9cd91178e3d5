# Protocol models, checked with rumur outside CI

BUILD := $(CURDIR)/../build/murphi
CHECK := python3 $(CURDIR)/check_model.py --build $(BUILD) --threads 4 --time-limit 300

FLIP := flip_messages.m
LOOKUP := lookup_pipeline.m

# configurations
TWO_REQUESTS := --set REQUEST_COUNT=2 --set CONTROLLER_HOLDS_WRITES=false
RESET := --set CORE_RESET=true --set CONTROLLER_HOLDS_WRITES=false
WIDE := --set GRANULE_COUNT=4 --set ENTRY_COUNT=3 --set QUEUE_SLOTS=6

# rules that the specification took from these models' findings
JOIN := --set PENDING_SNOOPS_JOIN_FLIP=true
DRAIN := --set LINK_DRAINS_BEFORE_RESET=true
WRITE_BACK := --set WRITE_BACK_BEHIND_COMMAND=true
FLIP_FIXES := $(JOIN) $(DRAIN) $(WRITE_BACK)
LOOKUP_FIXES := --set SNOOP_TAKES_OLDER_OUTCOME=true

.PHONY: model findings seeded all clean

# Each target runs every one of its checks, then fails if any failed.
model:
	@status=0; \
	$(CHECK) $(FLIP) --name flip_messages $(FLIP_FIXES) || status=1; \
	$(CHECK) $(FLIP) --name flip_messages_two_requests $(TWO_REQUESTS) $(FLIP_FIXES) || status=1; \
	$(CHECK) $(FLIP) --name flip_messages_reset $(RESET) $(FLIP_FIXES) || status=1; \
	$(CHECK) $(LOOKUP) --name lookup_pipeline $(LOOKUP_FIXES) || status=1; \
	$(CHECK) $(LOOKUP) --name lookup_pipeline_wide $(WIDE) $(LOOKUP_FIXES) || status=1; \
	exit $$status

# each finding alone: the rule it led to is left out, the others are kept
findings:
	@status=0; \
	$(CHECK) $(FLIP) --name finding_pending_snoop $(DRAIN) $(WRITE_BACK) \
	  --expect 'invariant "host owns no line of a device-bias granule" failed' || status=1; \
	$(CHECK) $(FLIP) --name finding_epoch_alias $(RESET) $(JOIN) $(WRITE_BACK) \
	  --expect 'old epoch' || status=1; \
	$(CHECK) $(FLIP) --name finding_write_back_order $(JOIN) $(DRAIN) \
	  --expect 'invariant "newest data of every line kept" failed' || status=1; \
	$(CHECK) $(LOOKUP) --name finding_snoop_behind_request \
	  --expect 'snoop missed the flip of its granule' || status=1; \
	exit $$status

# design rules taken out one at a time, each of which a check must catch
seeded:
	@status=0; \
	$(CHECK) $(FLIP) --name seeded_answer_ignores_recall $(FLIP_FIXES) \
	  --replace '    answer_ready[l] & forall r: recall_t do !(recall[r].busy & recall[r].line = l) end' '    answer_ready[l]' \
	  --expect 'host reads stale data after the answer' || status=1; \
	$(CHECK) $(FLIP) --name seeded_answer_passes_commands $(FLIP_FIXES) \
	  --replace '    out_push(OUT_ANSWER, l, false, 0, rereq);' '    answer_ready_set(l, rereq);' \
	  --expect 'memory command while the host holds the line' || status=1; \
	$(CHECK) $(FLIP) --name seeded_flip_ignores_snoops $(FLIP_FIXES) \
	  --replace '  forall l: line_t do !flip.snoop_wait[l] & !flip.extra_due[l] end' '  forall l: line_t do !flip.extra_due[l] end' \
	  --expect 'acknowledge without a flip' || status=1; \
	$(CHECK) $(FLIP) --name seeded_no_extra_request $(FLIP_FIXES) \
	  --replace '    flip.active & own_count < OWN_SLOTS & flip.extra_due[l]' '    false & flip.extra_due[l]' \
	  --expect 'deadlock' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_no_forwarding $(LOOKUP_FIXES) \
	  --replace '    stage[1].forwarded := older_request & stage[1].granule = stage[2].granule;' '    stage[1].forwarded := false;' \
	  --expect 'one live flip for each granule' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_entry_freed_early $(LOOKUP_FIXES) \
	  --replace '      if !(matched_now & match_now = e) then' '      if true then' \
	  --expect 'device-bias request held' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_no_bypass $(LOOKUP_FIXES) \
	  --replace '    read_word := word;' '    read_word := read_word;' \
	  --expect 'stale bias word at the decision stage' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_no_bubble $(LOOKUP_FIXES) \
	  --replace '  return stage[2].valid & stage[2].kind != OP_REQUEST;' '  return false;' \
	  --expect 'bias RAM read and written in one cycle' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_bias_write_needs_slot $(LOOKUP_FIXES) \
	  --replace '    !bubble() & tracker[e].state = FLIP_DONE' '    !bubble() & tracker[e].state = FLIP_DONE & queue_used() + operations_in_lookup() < QUEUE_SLOTS' \
	  --replace '  bubble() | !bias_write_due()' '  true' \
	  --expect 'deadlock' || status=1; \
	$(CHECK) $(LOOKUP) --name seeded_bias_write_not_rechecked $(LOOKUP_FIXES) \
	  --replace '  if tracker[e].snoop_wait then' '  if false then' \
	  --expect 'device bias written while a snoop of the flip waits' || status=1; \
	exit $$status

all: model findings seeded

clean:
	rm -rf $(BUILD)
