BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

.PHONY: all events bank bugs mutants mutant_cases queue

all: events bank

# The message model runs twice: two-word events on a clean stream, and
# one-word events with one corrupted tag or skipped event.
events: $(BUILD)/events.m $(BUILD)/events_faults.m
	@$(call check,events,4 lanes with events of one or two words)
	@$(call check,events_faults,4 lanes with one tag fault)

# The bank model runs twice: with the drain reading on consecutive edges, as a bank of 8 is
# read, and with edges on which the drain leaves the read port to the queue, as a bank of 12 is
# read in two beats of three.
bank: $(BUILD)/bank.m $(BUILD)/bank_gaps.m
	@$(call check,bank,2 rows 2 slots queue of 2 forward depth 2)
	@$(call check,bank_gaps,the same with gaps in the drain)

$(BUILD)/events.m: events.m | $(BUILD)
	cp $< $@

$(BUILD)/events_faults.m: events.m | $(BUILD)
	sed -e 's/^\(  WORDS:\) *2;/\1 1;/' -e 's/^\(  FAULTS:\) *0;/\1 1;/' $< > $@
	grep -q '^  WORDS: 1;' $@ && grep -q '^  FAULTS: 1;' $@

$(BUILD)/bank.m: bank.m | $(BUILD)
	cp $< $@

$(BUILD)/bank_gaps.m: bank.m | $(BUILD)
	sed -e 's/^\(  DRAIN_GAPS:\) *0;/\1 1;/' $< > $@
	grep -q '^  DRAIN_GAPS: 1;' $@

$(BUILD):
	mkdir -p $@

# DELIBERATE BUGS
# Each bug switch must make a check fail in one of the model's runs, which shows that the checks
# can see that fault. Each run stops at its first error.
EVENTS_BUGS := $(shell sed -n 's/^  BUG_[A-Z_]*: *\([0-9]*\);.*/\1/p' events.m)
BANK_BUGS := $(shell sed -n 's/^  BUG_[A-Z_]*: *\([0-9]*\);.*/\1/p' bank.m)

bugs: | $(BUILD)
	@missed=; \
	for bug in $(EVENTS_BUGS); do \
	  caught=; \
	  for run in events events_faults; do \
	    if [ $$run = events ]; then sed -e "s/^  BUG: *0;/  BUG: $$bug;/" events.m; \
	    else sed -e "s/^  BUG: *0;/  BUG: $$bug;/" -e 's/^\(  WORDS:\) *2;/\1 1;/' -e 's/^\(  FAULTS:\) *0;/\1 1;/' events.m; fi \
	      > $(BUILD)/$${run}_bug$$bug.m; \
	    if ! $(MAKE) --no-print-directory -s run NAME=$${run}_bug$$bug > $(BUILD)/$${run}_bug$$bug.out 2>&1; then \
	      caught=$$run; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "events bug $$bug: caught in $$caught, $$(grep -o 'FAIL, .*' $(BUILD)/$${caught}_bug$$bug.out | head -n 1)"; \
	  else echo "events bug $$bug: MISSED"; missed="$$missed events:$$bug"; fi; \
	done; \
	for bug in $(BANK_BUGS); do \
	  sed -e "s/^  BUG: *0;/  BUG: $$bug;/" bank.m > $(BUILD)/bank_bug$$bug.m; \
	  if $(MAKE) --no-print-directory -s run NAME=bank_bug$$bug > $(BUILD)/bank_bug$$bug.out 2>&1; then \
	    echo "bank bug $$bug: MISSED"; missed="$$missed bank:$$bug"; \
	  else echo "bank bug $$bug: caught, $$(grep -o 'FAIL, .*' $(BUILD)/bank_bug$$bug.out | head -n 1)"; fi; \
	done; \
	[ -z "$$missed" ] || { echo "bugs: MISSED$$missed"; exit 1; }

run:
	@$(call check,$(NAME),bug run)

# MUTANT PROOFS
# Equivalence proofs of the sign-off mutants that no port sequence can expose. Each case in
# tests/cases named after a proof replaces its mutation and must give a counterexample.
MUTANT_PROOFS := lane_code bank_gate bank_active lane_gate

mutants: | $(BUILD)
	@for proof in $(MUTANT_PROOFS); do ./mutant_proofs.py $(BUILD)/mutants $$proof || exit 1; done

mutant_cases: | $(BUILD)
	@for proof in $(MUTANT_PROOFS); do \
	  for case in ../tests/cases/$${proof}_*.sed; do \
	    ./mutant_proofs.py $(BUILD)/mutants $$proof --case $$case || exit 1; \
	  done; \
	done

# QUEUE STRUCTURE
# The queue is proved to act at its ports as the queue of release 1.0, and a case that keeps an
# entry's old value on allocation must give a counterexample.
queue: | $(BUILD)
	@./queue_proof.py $(BUILD)/queue
	@./queue_proof.py $(BUILD)/queue --case ../tests/cases/queue_structure_keep_on_allocate.sed

# Generate, compile and run one verifier, then print one line. A time-out,
# an error or a violated property fails the target.
define check
cd $(BUILD) && \
$(RUMUR) $(RUMUR_FLAGS) --output $(1).c $(1).m > $(1).rumur.log 2>&1 || \
  { echo "$(1): FAIL, rumur could not translate the model (see $(BUILD)/$(1).rumur.log)"; exit 1; }; \
$(CC) $(CFLAGS) -o $(1) $(1).c -lpthread || { echo "$(1): FAIL, verifier did not compile"; exit 1; }; \
start=$$(date +%s); status=0; \
timeout $(TIME_LIMIT) ./$(1) > $(1).log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(1).log | tail -n 1); \
if [ $$status -eq 0 ] && grep -q 'No error found' $(1).log; then \
  echo "$(1): pass, $$states states in $$seconds s ($(2))"; \
elif [ $$status -eq 124 ]; then \
  echo "$(1): FAIL, over $(TIME_LIMIT) s (see $(BUILD)/$(1).log)"; exit 1; \
else \
  reason=$$(grep -m 1 'liveness property' $(1).log); \
  [ -n "$$reason" ] || reason=$$(grep -m 1 -A 2 'error trace for' $(1).log | tail -n 1); \
  echo "$(1): FAIL, $$(echo $$reason | sed 's/:$$//') (see $(BUILD)/$(1).log)"; exit 1; \
fi
endef
