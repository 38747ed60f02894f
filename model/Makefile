# ============================================================================
# Makefile : build and run the Murphi protocol models
# ============================================================================

BUILD   := ../build/model
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300
MODELS  := occ_messages.m occ_bank_pipeline.m

# ---- Runs ----------------------------------------------------------------------
RUNS := messages pipeline credit32 credit96

messages.src  := occ_messages.m
messages.sed  := -e ''
messages.opts := --deadlock-detection stuck --bound 18

pipeline.src  := occ_bank_pipeline.m
pipeline.sed  := -e ''
pipeline.opts := --deadlock-detection stuttering

credit32.src  := occ_bank_pipeline.m
credit32.sed  := -e 's/^  CREDIT_RUN : 0;/  CREDIT_RUN : 1;/'
credit32.opts := --deadlock-detection stuttering

credit96.src  := occ_bank_pipeline.m
credit96.sed  := -e 's/^  CREDIT_RUN : 0;/  CREDIT_RUN : 1;/' -e 's/^  LOCK_DEPTH    : 32;/  LOCK_DEPTH    : 96;/'
credit96.opts := --deadlock-detection stuttering

# ---- Mutants -------------------------------------------------------------------
# Each breaks one rule and must make its run fail with the named message.
MUTANTS := install_when_held drop_mismatch double_increment ignore_wait early_release \
           literal_ticket lock_depth_14 early_status

install_when_held.run  := pipeline
install_when_held.sed  := -e 's/      if held_by_other(op.stripe, op.batch) then/      if false then/'
install_when_held.want := at most one batch holds a stripe

drop_mismatch.run      := pipeline
drop_mismatch.sed      := -e 's/        if op.seen != lookup.version then mismatch := true; end;//'
drop_mismatch.want     := commit on a stale read set

double_increment.run   := pipeline
double_increment.sed   := -e 's/                e.version := (e.version + 1) % VERSIONS;/                e.version := (e.version + 2) % VERSIONS;/'
double_increment.want  := lost or doubled increment

ignore_wait.run        := pipeline
ignore_wait.sed        := -e 's/        if l.stamped & (!l.wait | l.ticket = 0) then/        if l.stamped then/'
ignore_wait.want       := data older than its stamp

early_release.run      := pipeline
early_release.sed      := -e 's/    release_next := true;/    release_out := true;/'
early_release.want     := release counted before the stamp

literal_ticket.run     := pipeline
literal_ticket.sed     := -e 's/^  TICKET_AT_COMMIT : 1;/  TICKET_AT_COMMIT : 0;/'
literal_ticket.want    := release counted before the stamp

lock_depth_14.run      := credit32
lock_depth_14.sed      := -e 's/^  CREDIT_RUN : 0;/  CREDIT_RUN : 1;/' -e 's/^  LOCK_DEPTH    : 32;/  LOCK_DEPTH    : 14;/'
lock_depth_14.want     := deadlock

early_status.run       := messages
early_status.sed       := -e 's/ & batch\[next_status\].applied = BANKS$$//'
early_status.want      := applied within rule "decision"

.PHONY: all mutants clean
all: $(RUNS:%=$(BUILD)/%.pass)

$(BUILD)/%.pass: $(MODELS) Makefile
	@mkdir -p $(BUILD)
	sed $($*.sed) $($*.src) > $(BUILD)/$*.m
	$(RUMUR) --threads $(THREADS) $($*.opts) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A2 'error trace for' $(BUILD)/$*.log; tail -2 $(BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$*.log
	touch $@

mutants: $(MUTANTS:%=$(BUILD)/mutants/%.fail)

$(BUILD)/mutants/%.fail: $(MODELS) Makefile
	@mkdir -p $(BUILD)/mutants
	sed $($($*.run).sed) $($*.sed) $($($*.run).src) > $(BUILD)/mutants/$*.m
	! sed $($*.sed) $($($*.run).src) | cmp -s - $($($*.run).src)
	$(RUMUR) --threads $(THREADS) $($($*.run).opts) --output $(BUILD)/mutants/$*.c $(BUILD)/mutants/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/mutants/$* $(BUILD)/mutants/$*.c
	timeout $(LIMIT) $(BUILD)/mutants/$* > $(BUILD)/mutants/$*.log 2>&1 || true
	grep -A2 'error trace for' $(BUILD)/mutants/$*.log
	grep -q '$($*.want)' $(BUILD)/mutants/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
