# Model checks of the PSN, exchange and R_Key rules

MODEL_BUILD := build/model
MODEL_THREADS := 4

# message model settings, with one thread where a finding must show the same trace every run
ONE_THREAD := --threads 1
LOSSY_LINK := -e 's/^  QP_COUNT : 2;/  QP_COUNT : 1;/' -e 's/^  LOSSY_QP_COUNT : 0;/  LOSSY_QP_COUNT : 1;/'

# pipeline model settings
DEPTH_2 := -e 's/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 2;/'
DEPTH_6 := -e 's/^  FORWARD_DEPTH : 3;/  FORWARD_DEPTH : 6;/'
MERGE_HOLD := -e 's/^  HAZARD_HOLD : false;/  HAZARD_HOLD : true;/'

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

# message model findings
	$(call model_fail,messages_completion_ahead,xcor_messages,$(LOSSY_LINK) -e 's/^  COMPLETION_IN_ORDER : true;/  COMPLETION_IN_ORDER : false;/',$(ONE_THREAD),record left before all of its bytes passed the tap)
	$(call model_fail,messages_own_entry,xcor_messages,-e 's/^  KEEP_OWN_ENTRY : true;/  KEEP_OWN_ENTRY : false;/',$(ONE_THREAD),record misses bytes that the tap saw)
	$(call model_fail,messages_stale_owner,xcor_messages,-e 's/^  MARK_SHARED_ENTRY : true;/  MARK_SHARED_ENTRY : false;/',$(ONE_THREAD),data credited to another)
	$(call model_fail,messages_shared_rkey,xcor_messages,-e 's/^  DISTINCT_RKEYS : true;/  DISTINCT_RKEYS : false;/',$(ONE_THREAD),data credited to another)
	$(call model_fail,messages_reconnect_psn,xcor_messages,$(LOSSY_LINK) -e 's/^  RECONNECT_OUTSIDE_WINDOW : true;/  RECONNECT_OUTSIDE_WINDOW : false;/',$(ONE_THREAD),packet reached its receiver but the tap never accepted it)
	$(call model_fail,messages_first_packet,xcor_messages,$(LOSSY_LINK) -e 's/^  FIRST_PACKET_SEEN : true;/  FIRST_PACKET_SEEN : false;/',$(ONE_THREAD),packet reached its receiver but the tap never accepted it)
	$(call model_fail,messages_in_flight,xcor_messages,$(LOSSY_LINK) -e 's/^  IN_FLIGHT : 2;/  IN_FLIGHT : 3;/',$(ONE_THREAD),tap accepted one packet twice)

# pipeline model with the decided rules
	$(call model_pass,pipeline_depth_3,xcor_pipeline,,--deadlock-detection off)
	$(call model_pass,pipeline_depth_2_hold,xcor_pipeline,$(DEPTH_2) $(MERGE_HOLD),--deadlock-detection off)
	$(call model_pass,pipeline_depth_6,xcor_pipeline,$(DEPTH_6),--deadlock-detection off)

# pipeline model findings
	$(call model_fail,pipeline_depth_2,xcor_pipeline,$(DEPTH_2),--deadlock-detection off,differs from the reference)
	$(call model_fail,pipeline_depth_2_ager,xcor_pipeline,$(DEPTH_2) $(MERGE_HOLD) -e 's/^  AGER_GUARD : true;/  AGER_GUARD : false;/',--deadlock-detection off,differs from the reference)
	$(call model_fail,pipeline_superseded_free,xcor_pipeline,-e 's/^  DROP_SUPERSEDED_FREE : true;/  DROP_SUPERSEDED_FREE : false;/',--deadlock-detection off,differs from the reference)
	$(call model_fail,pipeline_depth_6_span,xcor_pipeline,$(DEPTH_6) -e 's/^  RELEASE_SPAN_FOLLOWS_DEPTH : true;/  RELEASE_SPAN_FOLLOWS_DEPTH : false;/',--deadlock-detection off,differs from the reference)
	$(call model_fail,pipeline_kept_entry,xcor_pipeline,-e 's/^  KEPT_ENTRY_NEEDS_OWNER : true;/  KEPT_ENTRY_NEEDS_OWNER : false;/',--deadlock-detection off,differs from the reference)
