# Model checks of the PSN, exchange and R_Key rules

MODEL_BUILD := build/model
MODEL_THREADS := 4

# message model settings, with one thread where a finding must show the same trace every run
ONE_THREAD := --threads 1
LOSSY_LINK := -e 's/^  QP_COUNT : 2;/  QP_COUNT : 1;/' -e 's/^  LOSSY_QP_COUNT : 0;/  LOSSY_QP_COUNT : 1;/'
SHARED_RKEYS := -e 's/^  DISTINCT_RKEYS : true;/  DISTINCT_RKEYS : false;/'

# pipeline model settings
DEPTH_2 := -e 's/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 2;/'
DEPTH_6 := -e 's/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 6;/'
MERGE_HOLD := -e 's/^  HAZARD_HOLD : false;/  HAZARD_HOLD : true;/'
LOWEST_FREE_WAY := -e 's/^  SPARE_WAY_FIRST : true;/  SPARE_WAY_FIRST : false;/' -e 's/^  QUEUE_REACH : 1;/  QUEUE_REACH : 2;/'
RELEASE_3_1 := $(LOWEST_FREE_WAY) -e 's/^  PAUSE_FREE : true;/  PAUSE_FREE : false;/' \
  -e 's/^  PAUSE_THRESHOLD : 6;/  PAUSE_THRESHOLD : 3;/' -e 's/^  QUEUE_SIZE : 11;/  QUEUE_SIZE : 8;/'
RELEASE_3_0 := $(RELEASE_3_1) -e 's/^  PAUSE_THRESHOLD : 3;/  PAUSE_THRESHOLD : 2;/'
RELEASE_1_0 := $(RELEASE_3_0) -e 's/^  AGER_QUIET : true;/  AGER_QUIET : false;/'
QUEUE_REACH_1 := -e 's/^  QUEUE_REACH : 2;/  QUEUE_REACH : 1;/'
OPEN_EXCHANGES := -e 's/^  WAYS : 2;/  WAYS : 3;/' -e 's/^  CID_COUNT : 2;/  CID_COUNT : 3;/' -e 's/^  RKEY_COUNT : 2;/  RKEY_COUNT : 4;/' \
  -e 's/^  OPEN_AT_START : false;/  OPEN_AT_START : true;/' -e 's/^  OFFER_WRITES : true;/  OFFER_WRITES : false;/' -e 's/^  LONGEST_GAP : 6;/  LONGEST_GAP : 1;/'
AGER_PAIR := -e 's/^  AGER_BUDGET : 1;/  AGER_BUDGET : 2;/'
ONE_MAP_SET := -e 's/^  rkey_t : scalarset(RKEY_COUNT);/  rkey_t : 0..RKEY_COUNT - 1;/' -e 's/^  return rkey;/  return 0;/' -e 's/^  QUEUE_REACH : 1;/  QUEUE_REACH : 2;/'
THREE_DESCRIPTORS := -e 's/^  DESCRIPTOR_BUDGET : 4;/  DESCRIPTOR_BUDGET : 3;/'
NO_AGER := -e 's/^  AGER_BUDGET : 1;/  AGER_BUDGET : 0;/' -e '/cover "ager retired an exchange"/d'
NO_DEADLOCK := --deadlock-detection off

# build and check a setting that must pass: name, model, edits, checker options
define model_pass
	@echo "model $(1): building"
	@sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	@rumur --threads $(MODEL_THREADS) $(4) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	    && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): pass, $$(tail -n 1 $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; \
	  exit 1; \
	fi
endef

# build and check a setting that must fail: name, model, edits, checker options, error text
define model_fail
	@echo "model $(1): building"
	@sed -e '' $(3) model/$(2).m > $(MODEL_BUILD)/$(1).m
	@if cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model $(1): FAIL, the edits changed nothing"; \
	  exit 1; \
	fi
	@rumur --threads $(MODEL_THREADS) $(4) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "model $(1): FAIL, no counterexample found"; \
	  exit 1; \
	elif grep -qF '$(5)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): counterexample found ($(5)), $$(tail -n 1 $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "model $(1): FAIL, other error, see $(MODEL_BUILD)/$(1).log"; \
	  exit 1; \
	fi
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# message model with the decided rules
	$(call model_pass,messages_lossy,xcor_messages,$(LOSSY_LINK),)
	$(call model_pass,messages_shared,xcor_messages,,)
	$(call model_pass,messages_shared_rkey,xcor_messages,$(SHARED_RKEYS),)

# message model findings
	$(call model_fail,messages_completion_ahead,xcor_messages,$(LOSSY_LINK) -e 's/^  COMPLETION_IN_ORDER : true;/  COMPLETION_IN_ORDER : false;/',$(ONE_THREAD),record left before all of its bytes passed the tap)
	$(call model_fail,messages_own_entry,xcor_messages,-e 's/^  KEEP_OWN_ENTRY : true;/  KEEP_OWN_ENTRY : false;/',$(ONE_THREAD),record misses bytes that the tap saw)
	$(call model_fail,messages_reconnect_psn,xcor_messages,$(LOSSY_LINK) -e 's/^  RECONNECT_OUTSIDE_WINDOW : true;/  RECONNECT_OUTSIDE_WINDOW : false;/',$(ONE_THREAD),packet reached its receiver but the tap never accepted it)
	$(call model_fail,messages_first_packet,xcor_messages,$(LOSSY_LINK) -e 's/^  FIRST_PACKET_SEEN : true;/  FIRST_PACKET_SEEN : false;/',$(ONE_THREAD),packet reached its receiver but the tap never accepted it)
	$(call model_fail,messages_in_flight,xcor_messages,$(LOSSY_LINK) -e 's/^  IN_FLIGHT : 2;/  IN_FLIGHT : 3;/',$(ONE_THREAD),tap accepted one packet twice)

# a map tag without the R_Key must trip the data check
	$(call model_fail,messages_tag_without_rkey,xcor_messages,-e 's/^      if map_table\[w\].qp = q & map_table\[w\].rkey = rkey then/      if map_table[w].qp = q then/',$(ONE_THREAD),data credited to another)

# pipeline model with the ager of release 1.1 and the pause of release 3.1
	$(call model_pass,pipeline_depth_3,xcor_pipeline,$(RELEASE_3_1),$(NO_DEADLOCK))
	$(call model_pass,pipeline_depth_2_hold,xcor_pipeline,$(RELEASE_3_1) $(DEPTH_2) $(MERGE_HOLD),$(NO_DEADLOCK))
	$(call model_pass,pipeline_depth_6,xcor_pipeline,$(RELEASE_3_1) $(DEPTH_6),$(NO_DEADLOCK))
	$(call model_pass,pipeline_depth_6_ager_pair,xcor_pipeline,$(RELEASE_3_1) $(DEPTH_6) $(AGER_PAIR),$(NO_DEADLOCK))

# pipeline model with the spare way of release 3.3
	$(call model_pass,pipeline_release_3_3_depth_3,xcor_pipeline,,$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_3_3_depth_2_hold,xcor_pipeline,$(DEPTH_2) $(MERGE_HOLD),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_3_3_depth_6,xcor_pipeline,$(DEPTH_6),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_3_3_depth_6_ager_pair,xcor_pipeline,$(DEPTH_6) $(AGER_PAIR),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_3_3_one_set,xcor_pipeline,$(ONE_MAP_SET),$(NO_DEADLOCK))

# three open exchanges, cut to three descriptors or to no ager visit to stay within five minutes
	$(call model_pass,pipeline_release_3_3_open_exchanges_three,xcor_pipeline,$(OPEN_EXCHANGES) $(THREE_DESCRIPTORS),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_3_3_open_exchanges_no_ager,xcor_pipeline,$(OPEN_EXCHANGES) $(NO_AGER),$(NO_DEADLOCK))

# the queue of release 3.3 holds one free, and two where every R_Key shares a set
	$(call model_fail,pipeline_release_3_3_queue_reach,xcor_pipeline,-e 's/^  QUEUE_REACH : 1;/  QUEUE_REACH : 0;/',$(NO_DEADLOCK),the release queue holds at most QUEUE_REACH frees)
	$(call model_fail,pipeline_release_3_3_one_set_reach,xcor_pipeline,$(ONE_MAP_SET) $(QUEUE_REACH_1),$(NO_DEADLOCK),the release queue holds at most QUEUE_REACH frees)

# the pause check trips on the insert way of release 3.1 once three open exchanges fill a third entry
	$(call model_fail,pipeline_lowest_way_pause,xcor_pipeline,$(LOWEST_FREE_WAY) $(OPEN_EXCHANGES) -e 's/^  QUEUE_REACH : 2;/  QUEUE_REACH : 8;/' -e 's/^  PAUSE_THRESHOLD : 6;/  PAUSE_THRESHOLD : 3;/',$(NO_DEADLOCK),the merge never pauses on the release queue)

# a reference that ignores the named ways must differ
	$(call model_fail,pipeline_names_ignored,xcor_pipeline,-e 's/^          avoid := s.queue_ways;/          clear_ways(avoid);/',$(NO_DEADLOCK),map decision differs from the reference)

# pipeline model with the pause of releases 1.1 to 3.0
	$(call model_pass,pipeline_release_3_0_depth_3,xcor_pipeline,$(RELEASE_3_0),$(NO_DEADLOCK))

# pipeline model with the ager of release 1.0
	$(call model_pass,pipeline_release_1_0_depth_3,xcor_pipeline,$(RELEASE_1_0),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_1_0_depth_2_hold,xcor_pipeline,$(RELEASE_1_0) $(DEPTH_2) $(MERGE_HOLD),$(NO_DEADLOCK))
	$(call model_pass,pipeline_release_1_0_depth_6,xcor_pipeline,$(RELEASE_1_0) $(DEPTH_6),$(NO_DEADLOCK))
	$(call model_fail,pipeline_release_1_0_ager_pair,xcor_pipeline,$(RELEASE_1_0) $(AGER_PAIR),$(NO_DEADLOCK),the release queue never holds two frees of the ager)

# pipeline model findings
	$(call model_fail,pipeline_depth_2,xcor_pipeline,$(RELEASE_3_1) $(DEPTH_2),$(NO_DEADLOCK),differs from the reference)
	$(call model_fail,pipeline_depth_2_ager,xcor_pipeline,$(RELEASE_3_1) $(DEPTH_2) $(MERGE_HOLD) -e 's/^  AGER_GUARD : true;/  AGER_GUARD : false;/',$(NO_DEADLOCK),differs from the reference)
	$(call model_fail,pipeline_superseded_free,xcor_pipeline,$(RELEASE_3_1) -e 's/^  DROP_SUPERSEDED_FREE : true;/  DROP_SUPERSEDED_FREE : false;/',$(NO_DEADLOCK),differs from the reference)
	$(call model_fail,pipeline_kept_entry,xcor_pipeline,$(RELEASE_3_1) -e 's/^  KEPT_ENTRY_NEEDS_OWNER : true;/  KEPT_ENTRY_NEEDS_OWNER : false;/',$(NO_DEADLOCK),every open exchange keeps the map entry that it owns)
	$(call model_fail,pipeline_release_span,xcor_pipeline,$(RELEASE_3_1) -e 's/^  RELEASE_SPAN : 2;/  RELEASE_SPAN : 1;/',$(NO_DEADLOCK),differs from the reference)

# broken edits that each map and queue property must catch
	$(call model_fail,pipeline_free_kept,xcor_pipeline,$(RELEASE_3_1) -e 's/^    result.free := true;/    result.free := false;/',$(NO_DEADLOCK),no map entry stays valid after its exchange closed)
	$(call model_fail,pipeline_free_dropped,xcor_pipeline,$(RELEASE_3_1) -e 's/^    queue_pop := !(release_queue\[0\].live & blocked);/    queue_pop := true;/',$(NO_DEADLOCK),every decided free waits in the release queue until it reaches the map)
	$(call model_fail,pipeline_ager_back_to_back,xcor_pipeline,$(RELEASE_3_1) $(AGER_PAIR) -e 's/^    if release_count > 0 | stage\[6\].kind = Ager | stage\[7\].kind = Ager then/    if release_count > 0 | stage[7].kind = Ager then/',$(NO_DEADLOCK),the release queue never holds two frees of the ager)
	$(call model_fail,pipeline_pause_at_one,xcor_pipeline,$(RELEASE_3_1) -e 's/^  PAUSE_THRESHOLD : 3;/  PAUSE_THRESHOLD : 1;/',$(NO_DEADLOCK),merge paused longer than PAUSE_LIMIT clocks)

# the highest queue count at this size, one below it under each pause threshold
	$(call model_fail,pipeline_queue_reach,xcor_pipeline,$(RELEASE_3_1) $(QUEUE_REACH_1),$(NO_DEADLOCK),the release queue holds at most QUEUE_REACH frees)
	$(call model_fail,pipeline_release_3_0_queue_reach,xcor_pipeline,$(RELEASE_3_0) $(QUEUE_REACH_1),$(NO_DEADLOCK),the release queue holds at most QUEUE_REACH frees)

# three open exchanges fill a third entry, so the pause of release 3.1 is taken
	$(call model_fail,pipeline_open_exchanges_reach,xcor_pipeline,$(RELEASE_3_1) $(OPEN_EXCHANGES),$(NO_DEADLOCK),the release queue holds at most QUEUE_REACH frees)

# with the pause of release 3.0 the same setting holds the merge for two clocks
	$(call model_fail,pipeline_release_3_0_open_exchanges,xcor_pipeline,$(RELEASE_3_0) $(OPEN_EXCHANGES) -e 's/^  QUEUE_REACH : 2;/  QUEUE_REACH : 8;/',$(NO_DEADLOCK),merge paused longer than PAUSE_LIMIT clocks)

# the queue bound and the cancel limit stay far from binding at this size, so
# these edits pull each limit within reach instead of breaking the pause
	$(call model_fail,pipeline_bound_without_stages,xcor_pipeline,$(RELEASE_3_1) -e 's/^  release_count + inserts_behind_merge() <= PAUSE_THRESHOLD + INSERT_STAGES;/  release_count + inserts_behind_merge() <= PAUSE_THRESHOLD;/',$(NO_DEADLOCK),the release queue and the inserts behind the merge stay within the pause threshold and the insert stages)
	$(call model_fail,pipeline_cancel_at_head,xcor_pipeline,$(RELEASE_3_1) -e 's/^            if release_queue\[i\].live & i >= PAUSE_THRESHOLD + 4 then/            if release_queue[i].live \& i >= 0 then/',$(NO_DEADLOCK),an insert cancelled a free in the last entry that the pause lets fill)

# a replacement that frees the entry that it keeps lets an insert meet a free in its arrival clock
	$(call model_fail,pipeline_kept_entry_freed,xcor_pipeline,$(RELEASE_3_1) -e 's/^        if !s.map.owned | !same_location.own.* then/        if true then/',$(ONE_THREAD) $(NO_DEADLOCK),an insert cancelled the free that joined the queue in its own clock)
