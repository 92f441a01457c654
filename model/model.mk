# MURPHI MODELS

MODEL_OUT := build/model
MODEL_TIMEOUT ?= 300
MODEL_RUMUR := rumur --threads 4 --set-capacity 1073741824
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-faults

MODEL_RUNS := replay replay_steady replay_two replay_two_steady dest_pipe dest_pipe_stall

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.run)
	@for name in $(MODEL_RUNS); do echo "$$name: $$(grep -h ' states, ' $(MODEL_OUT)/$$name.log)"; done

# Each fault copy changes one constant and must fail on the named check.
MODEL_FAULTS := replay_full_window replay_offset replay_generation replay_retx_match \
	dest_pipe_direct dest_pipe_held_once dest_pipe_held_read dest_pipe_one_forward \
	dest_pipe_stall_two_forward dest_pipe_stall_wait_two

model-faults: $(MODEL_FAULTS:%=$(MODEL_OUT)/%.fault)

# CONSTANTS OF EACH COPY
# Every expression must change exactly one line of the model.

no_resets := -e 's/^  RESETS: true;/  RESETS: false;/'
two_destinations := -e 's/^  DESTS: 1;/  DESTS: 2;/' -e 's/^  SLOTS: 4;/  SLOTS: 3;/' \
	-e 's/^  W: 4; /  W: 2; /' -e 's/^  MOD: 16; /  MOD: 8;  /' \
	-e 's/^  HALF: 8; /  HALF: 4; /' -e 's/^  FR_THRESH: 2;/  FR_THRESH: 1;/'

replay_SED :=
replay_steady_SED := $(no_resets)
replay_two_SED := $(two_destinations)
replay_two_steady_SED := $(two_destinations) $(no_resets)
replay_full_window_SED := $(no_resets) -e 's/^  FULL_WINDOW_RULE: true;/  FULL_WINDOW_RULE: false;/'
replay_offset_SED := -e 's/^  OFFSET_COMPARE: true;/  OFFSET_COMPARE: false;/'
replay_generation_SED := -e 's/^  GENERATION_CHECK: true;/  GENERATION_CHECK: false;/'
replay_retx_match_SED := -e 's/^  RETX_MATCH: true;/  RETX_MATCH: false;/'
dest_pipe_SED :=
dest_pipe_direct_SED := -e 's/^  RING_WRITE: 2;/  RING_WRITE: 0;/'
dest_pipe_held_once_SED := -e 's/^  RING_WRITE: 2;/  RING_WRITE: 1;/'
dest_pipe_held_read_SED := $(dest_pipe_held_once_SED) -e 's/^  RING_WRITE_PORTS: 1;/  RING_WRITE_PORTS: 2;/'
dest_pipe_one_forward_SED := -e 's/^  FORWARD_DEPTH: 2;/  FORWARD_DEPTH: 1;/'
stall_scheme := -e 's/^  RING_WRITE: 2;/  RING_WRITE: 3;/' -e 's/^  LATE_WRITE: false;/  LATE_WRITE: true; /'
dest_pipe_stall_SED := $(stall_scheme) -e 's/^  FORWARD_DEPTH: 2;/  FORWARD_DEPTH: 3;/'
dest_pipe_stall_two_forward_SED := $(stall_scheme)
dest_pipe_stall_wait_two_SED := $(dest_pipe_stall_SED) -e 's/^  ACK_WAIT_LIMIT: 3;/  ACK_WAIT_LIMIT: 2;/'

# check expected to fail in each fault copy
replay_full_window_CHECK := deadlock
replay_offset_CHECK := a queued slot is never released
replay_generation_CHECK := acknowledgment beyond nxt
replay_retx_match_CHECK := payload differs from the stored store
dest_pipe_direct_CHECK := read of undefined value
dest_pipe_held_once_CHECK := two ring writes in one cycle
dest_pipe_held_read_CHECK := read of undefined value
dest_pipe_one_forward_CHECK := read of undefined value
dest_pipe_stall_two_forward_CHECK := read of undefined value
dest_pipe_stall_wait_two_CHECK := an acknowledgment waits at most the limit

# BUILD AND RUN

REPLAY_COPIES := replay replay_steady replay_two replay_two_steady \
	replay_full_window replay_offset replay_generation replay_retx_match
PIPE_COPIES := dest_pipe dest_pipe_direct dest_pipe_held_once dest_pipe_held_read \
	dest_pipe_one_forward dest_pipe_stall dest_pipe_stall_two_forward dest_pipe_stall_wait_two

$(REPLAY_COPIES:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/%.m: model/replay.m model/model.mk
	mkdir -p $(MODEL_OUT)
	sed -e '' $($*_SED) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(words $(filter -e,$($*_SED)))

$(PIPE_COPIES:%=$(MODEL_OUT)/%.m): $(MODEL_OUT)/%.m: model/dest_pipe.m model/model.mk
	mkdir -p $(MODEL_OUT)
	sed -e '' $($*_SED) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(words $(filter -e,$($*_SED)))

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits 0 only when every invariant, liveness property and
# cover holds. A time-out also fails.
$(MODEL_OUT)/%.run: $(MODEL_OUT)/%.bin
	rm -f $@
	/usr/bin/time -f '%e s elapsed' -o $(MODEL_OUT)/$*.time timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || \
		{ grep -v 'states explored' $(MODEL_OUT)/$*.log | tail -60; echo "model $* failed or ran past $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	echo "$*: $$(cat $(MODEL_OUT)/$*.time)"
	touch $@

$(MODEL_OUT)/%.fault: $(MODEL_OUT)/%.bin
	rm -f $@
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1
	grep -A2 'error trace for the error' $(MODEL_OUT)/$*.log | grep -q '$($*_CHECK)'
	grep -v 'states explored' $(MODEL_OUT)/$*.log | sed -n '/error trace for the error/,/End of the error trace/p' > $(MODEL_OUT)/$*.trace
	echo "$*: fails on $($*_CHECK) after $$(grep -c '^Rule' $(MODEL_OUT)/$*.trace) rules, trace in $(MODEL_OUT)/$*.trace"
	touch $@

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.bin
