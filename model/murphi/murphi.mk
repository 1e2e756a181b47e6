MURPHI_DIR   := model/murphi
MURPHI_BUILD := $(BUILD)/model-murphi
MURPHI_CC    := cc -O2 -mcx16
MURPHI_LIMIT := 300

# each model must finish inside five minutes on four threads
define murphi_run
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads 4 --output $(MURPHI_BUILD)/$(1).c $(2)
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || { tail -40 $(MURPHI_BUILD)/$(1).log; exit 1; }
	grep -E "states,|No error found" $(MURPHI_BUILD)/$(1).log
endef

.PHONY: model model-faults
model:
	$(call murphi_run,messages,$(MURPHI_DIR)/messages.m)
	$(call murphi_run,tracker,$(MURPHI_DIR)/tracker.m)

# seeded faults: every variant must end in the error named beside it
MURPHI_FAULTS := \
  messages:FAULT:1:newest \
  messages:FAULT:2:another.address \
  messages:FAULT:3:older.frame \
  tracker:FAULT:1:outer.read.did.not.return \
  tracker:FAULT:2:inner.read.did.not.return \
  tracker:FAULT:3:out-of-range \
  tracker:PARTS:3:advance.stalled

model-faults:
	@mkdir -p $(MURPHI_BUILD)
	@for f in $(MURPHI_FAULTS); do \
	  IFS=: read -r name key value expect <<< "$$f"; \
	  variant=$(MURPHI_BUILD)/$$name-$$key-$$value; \
	  sed -e "s/^  $$key : [0-9]*;/  $$key : $$value;/" -e "s/^  DELAY : [0-9]*;/  DELAY : 2;/" \
	    $(MURPHI_DIR)/$$name.m > $$variant.m; \
	  rumur --threads 4 --output $$variant.c $$variant.m; \
	  $(MURPHI_CC) -o $$variant $$variant.c -lpthread; \
	  if timeout $(MURPHI_LIMIT) $$variant > $$variant.log 2>&1; then \
	    echo "$$name $$key=$$value: no error found"; exit 1; fi; \
	  grep -q "$$expect" $$variant.log || { echo "$$name $$key=$$value: wrong error"; tail -20 $$variant.log; exit 1; }; \
	  echo "$$name $$key=$$value: $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^\s*//')"; \
	done
