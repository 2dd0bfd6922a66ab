MODEL_BUILD ?= build/formal
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 4
MODEL_CC ?= gcc -std=gnu11 -O2 -mcx16
RUMUR ?= rumur

# each run: source model, constant edits, and the result expected from it
model.protocol_two_ways.source := residency_protocol
model.protocol_two_ways.expect := pass

model.protocol_three_ways.source := residency_protocol
model.protocol_three_ways.edits := WAYS=3
model.protocol_three_ways.expect := pass

model.protocol_malformed_image.source := residency_protocol
model.protocol_malformed_image.edits := MALFORMED=true
model.protocol_malformed_image.expect := pass

model.protocol_release_1_1_dispatch.source := residency_protocol
model.protocol_release_1_1_dispatch.edits := HELD_REGISTER=false
model.protocol_release_1_1_dispatch.expect := pass

model.pipeline.source := lookup_pipeline
model.pipeline.expect := pass

# the fixes taken out one at a time, each must reproduce its counterexample
model.protocol_no_quiet_time.source := residency_protocol
model.protocol_no_quiet_time.edits := QUIET_TIME=false
model.protocol_no_quiet_time.expect := invariant "written line holds data of its own cluster" failed

model.protocol_no_valid_flops.source := residency_protocol
model.protocol_no_valid_flops.edits := VALID_FLOPS=false
model.protocol_no_valid_flops.expect := invariant "resident run is allocated" failed

model.protocol_release_passes_header.source := residency_protocol
model.protocol_release_passes_header.edits := HEADER_BEFORE_RELEASE=false
model.protocol_release_passes_header.expect := header write to a free residency entry

model.protocol_lost_wake.source := residency_protocol
model.protocol_lost_wake.edits := WAYS=3 STICKY_WAKE=false
model.protocol_lost_wake.expect := liveness property "every accepted reference completes" violated

model.protocol_no_orphan_drop.source := residency_protocol
model.protocol_no_orphan_drop.edits := ORPHAN_DROP=false
model.protocol_no_orphan_drop.expect := fill beat for a free page

model.protocol_no_cancel.source := residency_protocol
model.protocol_no_cancel.edits := CANCEL=false
model.protocol_no_cancel.expect := fetch request for a free page

model.protocol_free_keeps_record.source := residency_protocol
model.protocol_free_keeps_record.edits := FREE_CLEARS_RECORD=false
model.protocol_free_keeps_record.expect := invariant "written line holds data of its own cluster" failed

model.protocol_copy_without_mark.source := residency_protocol
model.protocol_copy_without_mark.edits := COPY_NEEDS_MARK=false
model.protocol_copy_without_mark.expect := decode uses field widths of another cluster

model.protocol_outside_read_waits.source := residency_protocol
model.protocol_outside_read_waits.edits := MALFORMED=true OUTSIDE_READ_NO_WAIT=false
model.protocol_outside_read_waits.expect := liveness property "every accepted reference completes" violated

model.protocol_register_free_on_send.source := residency_protocol
model.protocol_register_free_on_send.edits := REGISTER_BUSY_ON_SEND=false
model.protocol_register_free_on_send.expect := head written over a held command

model.pipeline_no_squash.source := lookup_pipeline
model.pipeline_no_squash.edits := SQUASH=0
model.pipeline_no_squash.expect := younger reference misses ahead of the queue head

model.pipeline_squash_on_miss.source := lookup_pipeline
model.pipeline_squash_on_miss.edits := SQUASH=1
model.pipeline_squash_on_miss.expect := lookahead queue written out of tile-list order

model.pipeline_no_bypass.source := lookup_pipeline
model.pipeline_no_bypass.edits := BYPASS=false
model.pipeline_no_bypass.expect := update stage compares X read from a set written in the same cycle

model.pipeline_lost_wake.source := lookup_pipeline
model.pipeline_lost_wake.edits := STICKY_WAKE=false
model.pipeline_lost_wake.expect := liveness property "pipeline drains" violated

MODEL_RUNS := protocol_two_ways protocol_three_ways protocol_malformed_image \
  protocol_release_1_1_dispatch pipeline \
  protocol_no_quiet_time protocol_no_valid_flops protocol_release_passes_header protocol_lost_wake \
  protocol_no_orphan_drop protocol_no_cancel protocol_free_keeps_record protocol_copy_without_mark \
  protocol_outside_read_waits protocol_register_free_on_send \
  pipeline_no_squash pipeline_squash_on_miss pipeline_no_bypass pipeline_lost_wake

.PHONY: model $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

# a run that must fail uses one thread, so its counterexample is always the same shortest one
$(MODEL_RUNS:%=model-%): model-%: formal/residency_protocol.m formal/lookup_pipeline.m formal/model.mk
	@mkdir -p $(MODEL_BUILD)
	@cp formal/$(model.$*.source).m $(MODEL_BUILD)/$*.m
	@for edit in $(model.$*.edits); do \
	  name=$${edit%%=*}; value=$${edit#*=}; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name : $$value;" $(MODEL_BUILD)/$*.m || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	@threads=$(MODEL_THREADS); \
	case '$(model.$*.expect)' in pass|liveness*) ;; *) threads=1 ;; esac; \
	$(RUMUR) --quiet --deadlock-detection off --pack-state off --threads $$threads \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ '$(model.$*.expect)' = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: PASS, $$explored, $$seconds s"; \
	  else \
	    echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	elif [ $$status -ne 0 ] && grep -qF '$(model.$*.expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: counterexample found as expected, $$(grep -c '^Rule .* fired\.$$' $(MODEL_BUILD)/$*.log) steps, $$seconds s"; \
	else \
	  echo "model $*: FAIL, expected '$(model.$*.expect)', see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
