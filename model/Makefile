BUILD := ../build/model
THREADS := 2
TIME_LIMIT := 300
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := ba_messages queue_pipeline

.PHONY: all mutants clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# MODELS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states, ' $@ | tr -s ' \t' ' ')"

# MUTANTS
# Each mutant breaks one rule with a sed edit and must stop on the named
# check. One thread keeps the first error the same from run to run.
MUTANTS := stale_mark passed_bits live_limit expiry_start mark_back \
  agreement release_range acked_kept acked_kept_liveness merged_release \
  pop_race tail_race release_base window_ignored tail_cache expiry_owner \
  sequence owner_kept trigger_kept merged_release_table

stale_mark.model := ba_messages
stale_mark.edit := s@if queue\[t\]\.mark_valid & Dist(queue\[t\]\.mark, old) < passed then@if false then@
stale_mark.expect := sent exactly up to the mark

passed_bits.model := ba_messages
passed_bits.edit := s@queue\[t\]\.window\[(old + j) % WINDOW_BITS\] := false;@@
passed_bits.expect := window bits match acknowledgements

live_limit.model := ba_messages
live_limit.edit := s@WithinReleaseLimit(t, 0, queue\[t\]\.entry\[i\]\.seq)@AtOrBeforeMark(t, queue[t].entry[i].seq)@
live_limit.expect := release reached a frame that its block-ack did not report

expiry_start.model := ba_messages
expiry_start.edit := /^  rule "expiry"/,/^  end;/ s@^    HeadChanged(t);@@
expiry_start.expect := window start is the head

mark_back.model := ba_messages
mark_back.edit := s@if !retry then@if true then@
mark_back.expect := sent exactly up to the mark

agreement.model := ba_messages
agreement.edit := s@ & Dist(queue\[t\]\.entry\[i\]\.seq, queue\[t\]\.window_start) < AGREEMENT do@ do@
agreement.expect := window bit set for a frame not acknowledged

release_range.model := ba_messages
release_range.edit := s@while i < queue\[t\]\.count & WithinReleaseLimit(t, 0, queue\[t\]\.entry\[i\]\.seq) do@while i < queue[t].count do@
release_range.expect := release reached a frame never sent

acked_kept.model := ba_messages
acked_kept.edit := s@^        Free(t, i);@        i := i + 1;@
acked_kept.expect := deadlock

acked_kept_liveness.model := ba_messages
acked_kept_liveness.edit := s@^        Free(t, i);@        i := i + 1;@; s@^  STORE_SIZE: 3;@  STORE_SIZE: 2;@
acked_kept_liveness.flags := --deadlock-detection off
acked_kept_liveness.expect := liveness property

merged_release.model := ba_messages
merged_release.edit := s@queue\[t\]\.release_limit\[queue\[t\]\.releases\] := @queue[t].release_limit[0] := @; s@queue\[t\]\.releases := queue\[t\]\.releases + 1;@queue[t].releases := 1;@
merged_release.expect := every block-ack raises the retry counts once

pop_race.model := queue_pipeline
pop_race.edit := s@if !free_valid | free_head != enqueue\.read_cell then@if false then@
pop_race.expect := every cell held exactly once

tail_race.model := queue_pipeline
tail_race.edit := s@if !row\.mpdu_valid & queue\[q\]\.tail != x then@if false then@
tail_race.expect := every cell held exactly once

release_base.model := queue_pipeline
release_base.edit := s@Dist(release\.seq, release\.base) > Dist(release\.limit, release\.base)@Dist(release.seq, queue[q].window_start) > Dist(release.limit, queue[q].window_start)@
release_base.expect := release reached a frame never sent

window_ignored.model := queue_pipeline
window_ignored.edit := s@if queue\[q\]\.window\[walk\.current_seq\] then@if false then@
window_ignored.expect := acknowledged frame sent again

tail_cache.model := queue_pipeline
tail_cache.edit := s@row\.cell_valid := queue\[q\]\.tail_cell_valid;@row.cell_valid := false;@
tail_cache.expect := every cell held exactly once

expiry_owner.model := queue_pipeline
expiry_owner.edit := s@ & queue\[q\]\.owner = NOBODY & !queue\[q\]\.trigger_pending@ \& !queue[q].trigger_pending@
expiry_owner.expect := free by an engine that does not own the queue

sequence.model := queue_pipeline
sequence.edit := s@^  queue\[q\]\.next_seq := (queue\[q\]\.next_seq + 1) % SEQ_SPACE;@@
sequence.expect := invariant "order"

owner_kept.model := queue_pipeline
owner_kept.edit := /^procedure WalkEnds/,/^end;/ s@^    queue\[q\]\.owner := NOBODY;@@
owner_kept.expect := deadlock

trigger_kept.model := queue_pipeline
trigger_kept.edit := /^procedure WalkEnds/,/^end;/ s@^  queue\[q\]\.trigger_pending := false;@@
trigger_kept.expect := liveness property

merged_release_table.model := queue_pipeline
merged_release_table.edit := s@queue\[q\]\.release_limit\[queue\[q\]\.releases\] := @queue[q].release_limit[0] := @; s@queue\[q\]\.releases := queue\[q\]\.releases + 1;@queue[q].releases := 1;@
merged_release_table.expect := every block-ack raises the retry counts once

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.log)

.SECONDEXPANSION:
$(BUILD)/mutant_%.m: $$($$*.model).m | $(BUILD)
	sed -e '$($*.edit)' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_%.c: $(BUILD)/mutant_%.m
	$(RUMUR) --threads 1 $($*.flags) --output $@ $<

$(BUILD)/mutant_%.log: $(BUILD)/mutant_%.bin
	! timeout $(TIME_LIMIT) $< > $@.part 2>&1
	grep -q '$($*.expect)' $@.part || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	@echo "mutant $*: $($*.expect)"

clean:
	rm -rf $(BUILD)
