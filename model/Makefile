# ============================================================================
# Makefile            Gauja-PFE Murphi model runs
# ============================================================================

BUILD       := ../build/model
THREADS     := 4
LIMIT       := 300

RUMUR       := rumur
RUMUR_FLAGS := --colour off --deadlock-detection stuttering
CC          := cc
CFLAGS      := -O2 -mcx16

.PHONY: all messages lookup lookup_liveness faults clean

all: messages lookup lookup_liveness faults

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

# $(call verifier,RUN,MODEL,THREADS,NAME=VALUE ...) sets the named constants
# of MODEL and builds the verifier RUN. A constant that is not found stops
# the run, so a renamed constant cannot leave a run on the wrong settings.
define verifier
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for setting in $(4); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \)[0-9]*;/\1$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name *: $$value;" $(BUILD)/$(1).m || { echo "$(1): no constant $$name in $(2)"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --quiet --threads $(3) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# ----------------------------------------------------------------------------
# Checked runs
# ----------------------------------------------------------------------------

# $(call pass,RUN,MODEL,NAME=VALUE ...) must end with no error within LIMIT
define pass
	$(call verifier,$(1),$(2),$(THREADS),$(3))
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -n 60 $(BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@grep -q "No error found" $(BUILD)/$(1).log || { echo "$(1): no result in the log"; exit 1; }
	@echo "$(1): pass, $$(grep -h 'rules fired in' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

messages:
	$(call pass,messages,pfe_messages.m,)

lookup:
	$(call pass,lookup,pfe_lookup.m,FLUSH_RUN=1 LIVENESS_RUN=0)

lookup_liveness:
	$(call pass,lookup_liveness,pfe_lookup.m,FLUSH_RUN=0 LIVENESS_RUN=1)

# ----------------------------------------------------------------------------
# Injected faults
# ----------------------------------------------------------------------------

# $(call fault,RUN,MODEL,THREADS,NAME=VALUE ...,MESSAGE) must fail, and with
# MESSAGE. One thread keeps the search order, and so the first error, fixed.
define fault
	$(call verifier,$(1),$(2),$(3),$(4))
	@if timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; then echo "$(1): the fault was not found"; exit 1; fi
	@grep -qF -- "$(5)" $(BUILD)/$(1).log || { tail -n 60 $(BUILD)/$(1).log; echo "$(1): failed other than with: $(5)"; exit 1; }
	@echo "$(1): found, $(5)"
endef

faults:
	$(call fault,messages_fault1,pfe_messages.m,1,FAULT=1,return beat taken as data of another address)
	$(call fault,messages_fault2,pfe_messages.m,1,FAULT=2,dropped beat taken as data)
	$(call fault,messages_fault3,pfe_messages.m,1,FAULT=3,return credits are conserved)
	$(call fault,messages_fault4,pfe_messages.m,1,FAULT=4,no return beat waits while e_active is low)
	$(call fault,messages_fault5,pfe_messages.m,$(THREADS),FAULT=5,every accepted request is answered)
	$(call fault,lookup_fault1,pfe_lookup.m,1,FAULT=1 FLUSH_RUN=0,a line's count equals the copies that depend on it)
	$(call fault,lookup_fault2,pfe_lookup.m,1,FAULT=2 FLUSH_RUN=0,a read waiting for its copy holds a line of its own address)
	$(call fault,lookup_fault3,pfe_lookup.m,1,FAULT=3,copy reads data from before the flush)
	$(call fault,lookup_fault4,pfe_lookup.m,1,FAULT=4 FLUSH_RUN=0,copy out of order for its ID)
	$(call fault,lookup_fault5,pfe_lookup.m,1,FAULT=5 FLUSH_RUN=0,a stalled demand read waits on a read in flight or a pending copy)
	$(call fault,lookup_fault6,pfe_lookup.m,1,FAULT=6 FLUSH_RUN=0,one valid tag per address)

clean:
	rm -rf $(BUILD)
