###############################################################################
# Makefile
# Murphi models of the release order
###############################################################################

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16
THREADS := 2
TIMEOUT := 900
BUILD   := ../build/model
EXTRA   :=

ordering_messages.deadlock := stuck
ordering_pipeline.deadlock := stuttering

.PHONY: model model-counterexamples model-full tools

# The pipeline model takes about 50 minutes on two threads.
model: TIMEOUT := 7200
model: tools
	$(call check,messages,ordering_messages,,)
	$(call check,pipeline,ordering_pipeline,,)

#------------------------------------------------------------------------------
# Counterexamples: each run must end in the error named last
#------------------------------------------------------------------------------

# One thread keeps the search order, so the traces are the same every run.
# The traces count T, which costs states but not the error. Runs that do not
# need the other clusters' entries leave them out, which only removes
# behaviours, so every trace found is one of the full model.
model-counterexamples: THREADS := 1
model-counterexamples: EXTRA := TRACE_TIME=1
model-counterexamples: tools
	$(call check,m_horizon_window,ordering_messages,HORIZON_IN_MERGER=1 PACKET_LIMIT=3 ORDER_CHECK=0,on-time packet flagged late)
	$(call check,m_horizon_order,ordering_messages,HORIZON_IN_MERGER=1 PACKET_LIMIT=3 WINDOW_CHECK=0,out of (time$(comma) cluster) order)
	$(call check,m_reference_window,ordering_messages,NO_ENTRY_FLAG=1 REFERENCE_RESET=1 PACKET_LIMIT=3 ORDER_CHECK=0,packet beyond the window not flagged)
	$(call check,m_reference_order,ordering_messages,NO_ENTRY_FLAG=1 REFERENCE_RESET=1 PACKET_LIMIT=3 WINDOW_CHECK=0,out of (time$(comma) cluster) order)
	$(call check,m_late_credit,ordering_messages,LATE_NO_CREDIT=1 PACKET_LIMIT=3,credit for a slice that holds all its credits)
	$(call check,m_late_credit_lost,ordering_messages,LATE_NO_CREDIT=1 PACKET_LIMIT=3 MESSAGE_CHECK=0,invariant "ownership" failed)
	$(call check,m_stopped_cluster,ordering_messages,NO_HORIZON_FLOOR=1,deadlock)
	$(call check,p_stale_read,ordering_pipeline,STALE_BUFFER_READ=1 OTHER_ENTRIES=0,refill reads a slot that holds no packet)
	$(call check,p_stale_read_lost,ordering_pipeline,STALE_BUFFER_READ=1 MESSAGE_CHECK=0 OTHER_ENTRIES=0,invariant "ownership" failed)
	$(call check,p_refill_bound,ordering_pipeline,QUEUED_TIME_BOUND=1 OTHER_ENTRIES=0,invariant "bound behind its packets" failed)
	$(call check,p_refill_order,ordering_pipeline,QUEUED_TIME_BOUND=1 BOUND_CHECK=0 OTHER_ENTRIES=0,out of (time$(comma) cluster) order)
	$(call check,p_straight_read,ordering_pipeline,STRAIGHT_PAST_READ=1 PACKET_LIMIT=4 OTHER_ENTRIES=0,packet for full head entries)
	$(call check,p_entry_bound,ordering_pipeline,ENTRY_PAST_HORIZON=1 OTHER_ENTRIES=0,invariant "bound behind its packets" failed)
	$(call check,p_entry_order,ordering_pipeline,ENTRY_PAST_HORIZON=1 BOUND_CHECK=0 OTHER_ENTRIES=0,out of (time$(comma) cluster) order)
	$(call check,p_entry_window,ordering_pipeline,ENTRY_PAST_HORIZON=1 BOUND_CHECK=0 ORDER_CHECK=0 OTHER_ENTRIES=0,on-time packet flagged late)
	$(call check,p_slice_advance,ordering_pipeline,SLICE_LATE_ADVANCE=1 OTHER_ENTRIES=0,invariant "ownership" failed)
	$(call check,p_slice_advance_twice,ordering_pipeline,SLICE_LATE_ADVANCE=1 OWNERSHIP_CHECK=0 MESSAGE_CHECK=0 OTHER_ENTRIES=0,packet released twice)
	$(call check,p_merger_advance_bound,ordering_pipeline,MERGER_LATE_ADVANCE=1 OTHER_ENTRIES=0,invariant "bound behind its packets" failed)
	$(call check,p_merger_advance_order,ordering_pipeline,MERGER_LATE_ADVANCE=1 BOUND_CHECK=0 OTHER_ENTRIES=0,out of (time$(comma) cluster) order)
	$(call check,p_bypass_credit,ordering_pipeline,BYPASS_NO_CREDIT=1 OTHER_ENTRIES=0,deadlock)
	$(call check,p_pop_hold,ordering_pipeline,POP_HOLD=1 WRITE_BUFFER_DEPTH=2,pop held by the write buffer)
	$(call check,p_in_flight,ordering_pipeline,IN_FLIGHT=1,push finds the write buffer full)

#------------------------------------------------------------------------------
# Larger sizes, about 30 minutes in all
#------------------------------------------------------------------------------

# The deeper age range leaves out the other clusters' entries, which would
# give it more states than the timeout allows. The write buffer checks count
# entries and do not depend on ages.

model-full: TIMEOUT := 3600
model-full: tools
	$(call check,messages_three,ordering_messages,PACKET_LIMIT=3,)
	$(call check,pipeline_age3,ordering_pipeline,AGE_LIMIT=3 AGE_FLOOR=4 OTHER_ENTRIES=0,)
	$(call check,p_late_last,ordering_pipeline,LATE_LAST=1 AGE_LIMIT=3 AGE_FLOOR=4 OTHER_ENTRIES=0,out of (time$(comma) cluster) order)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(BUILD)

#------------------------------------------------------------------------------
# One run: $(1) name, $(2) model, $(3) constants, $(4) expected error
#------------------------------------------------------------------------------

comma := ,

# The constants are set in a copy of the model. A setting that matches no
# constant stops the run, so that a misspelt name cannot pass unnoticed.
define check
	@sed -e '' $(foreach s,$(3) $(EXTRA),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *: *\)[0-9]*;/\1$(word 2,$(subst =, ,$(s)));/') $(2).m > $(BUILD)/$(1).m
	@for s in $(3) $(EXTRA); do \
	  grep -q "^  $${s%%=*} *: *$${s#*=};" $(BUILD)/$(1).m || { echo "$(1): no constant for $$s"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($(2).deadlock) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; rc=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	error=$$(sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$rc -eq 124 ]; then echo "$(1): FAIL, stopped after $(TIMEOUT) s"; exit 1; fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "$(1): PASS, $$summary"; \
	  else \
	    echo "$(1): FAIL, $$error"; exit 1; \
	  fi; \
	else \
	  if [ $$rc -ne 0 ] && printf '%s\n' "$$error" | grep -qF '$(4)'; then \
	    echo "$(1): error found as expected, $$error, $$summary"; \
	    sed -n '/error trace for the error/,/End of the error trace/p' $(BUILD)/$(1).log \
	      | grep -E '^(Startstate|Rule)' | sed -e 's/^Rule /  /' -e 's/ fired\.$$//'; \
	  else \
	    echo "$(1): FAIL, expected '$(4)', got '$$error'"; exit 1; \
	  fi; \
	fi
endef
