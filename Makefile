FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export THREADS

include tools/tools.mk

# models of the kit cells that the RTL instantiates: the clock gate and the revision ties
CELL_MODELS := $(sort $(wildcard tb/cells/*.v))

.PHONY: all unpack top clean-unpack FORCE
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

all: unpack top

# a stage runs again when the contents of its inputs change, not their dates: its .sha file holds the
# checksums of its inputs and is rewritten only when they differ
define inputs_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# speed grades
# GRADE=1200 builds the 1.2 GHz grade: the same modules as levels of their own (mcs_unpack_1200 and
# mcs_top_1200), each with its own settings, constraints, build folder and sign-off configuration, and
# with SLVT cells beside LVT and RVT in every step that reads the libraries
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_VT := $(if $(GRADE),L R SL)
LAYOUT_VT := $(or $(GRADE_VT),L R)

# partition
UNPACK := mcs_unpack
UNPACK_LEVEL := $(UNPACK)$(GRADE_SUFFIX)
UNPACK_BUILD ?= build/$(UNPACK_LEVEL)
UNPACK_RTL ?= $(sort $(wildcard rtl/unpack/*.v)) $(sort $(wildcard rtl/lib/*.v))
UNPACK_SDC := constraints/$(UNPACK_LEVEL).func.sdc constraints/$(UNPACK_LEVEL).shift.sdc
LEVEL_SETUP = $(if $(GRADE),flow/$(1)$(GRADE_SUFFIX)/setup.tcl)
# each stage is hashed with the hooks that it runs
CLOCK_HOOK_FILES = $(filter %_clock_tree.tcl,$(FLOW_HOOK_FILES))
ECO_HOOK_FILES = $(filter %/eco_timing.tcl %/eco_route.tcl,$(FLOW_HOOK_FILES))
ROUTE_HOOK_FILES = $(filter %/post_detailed_route.tcl,$(FLOW_HOOK_FILES))
UNPACK_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/spares.tcl flow/$(UNPACK)/setup.tcl \
    $(call LEVEL_SETUP,$(UNPACK)) $(UNPACK_SDC) $(CLOCK_HOOK_FILES)
UNPACK_NETLIST := $(UNPACK_BUILD)/synth/$(UNPACK).v
UNPACK_VIEWS := $(UNPACK_BUILD)/final
UNPACK_LAYOUT = BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) $(PNR) $(PNR_LOG) $(UNPACK_BUILD)/logs/$(1).log $(2) > /dev/null

.PHONY: unpack-synth unpack-floorplan unpack-place unpack-cts unpack-route unpack-views
.PHONY: unpack-check unpack-picture unpack-equiv unpack-shift unpack-record-paths

unpack: unpack-route unpack-views unpack-check
unpack-synth: $(UNPACK_NETLIST)
unpack-floorplan: $(UNPACK_BUILD)/floorplan.odb
unpack-place: $(UNPACK_BUILD)/place.odb
unpack-cts: $(UNPACK_BUILD)/cts.odb
unpack-route: $(UNPACK_BUILD)/route.odb
unpack-views: $(UNPACK_VIEWS)/$(UNPACK).lef $(UNPACK_VIEWS)/$(UNPACK).gds

$(UNPACK_BUILD)/synth.sha: FORCE
	$(call inputs_hash,$(UNPACK_RTL) $(SYNTH_SCRIPT) $(UNPACK_SDC),$(GRADE_VT))

$(UNPACK_NETLIST): $(UNPACK_BUILD)/synth.sha
	@mkdir -p $(UNPACK_BUILD)/logs
	$(if $(GRADE_VT),SYNTH_VT="$(GRADE_VT)") $(SYNTHESIZE) $(UNPACK) $(UNPACK_BUILD)/synth constraints/$(UNPACK_LEVEL).func.sdc $(UNPACK_RTL) \
	    > $(UNPACK_BUILD)/logs/synth.log 2>&1 || (tail -20 $(UNPACK_BUILD)/logs/synth.log; false)
	@awk '/^(cells|registers|area|worst slack) / && !seen[$$1]++' $(UNPACK_BUILD)/logs/synth.log

$(UNPACK_BUILD)/floorplan.sha: $(UNPACK_NETLIST) FORCE
	$(call inputs_hash,$(UNPACK_NETLIST) $(UNPACK_COMMON) flow/$(UNPACK)/floorplan.tcl)

$(UNPACK_BUILD)/floorplan.odb: $(UNPACK_BUILD)/floorplan.sha
	$(call UNPACK_LAYOUT,floorplan,flow/$(UNPACK)/floorplan.tcl)
	@cat $(UNPACK_BUILD)/reports/floorplan.summary

$(UNPACK_BUILD)/place.sha: $(UNPACK_BUILD)/floorplan.odb FORCE
	$(call inputs_hash,$(UNPACK_BUILD)/floorplan.odb $(UNPACK_COMMON) flow/common/place.tcl)

$(UNPACK_BUILD)/place.odb: $(UNPACK_BUILD)/place.sha
	$(call UNPACK_LAYOUT,place,flow/common/place.tcl)
	@cat $(UNPACK_BUILD)/reports/place.summary

$(UNPACK_BUILD)/cts.sha: $(UNPACK_BUILD)/place.odb FORCE
	$(call inputs_hash,$(UNPACK_BUILD)/place.odb $(UNPACK_COMMON) flow/common/clock.tcl flow/$(UNPACK)/clock.tcl)

$(UNPACK_BUILD)/cts.odb: $(UNPACK_BUILD)/cts.sha
	$(call UNPACK_LAYOUT,cts,flow/$(UNPACK)/clock.tcl)
	@cat $(UNPACK_BUILD)/reports/cts.summary

$(UNPACK_BUILD)/route.sha: $(UNPACK_BUILD)/cts.odb FORCE
	$(call inputs_hash,$(UNPACK_BUILD)/cts.odb $(UNPACK_COMMON) $(ROUTE_HOOK_FILES) flow/common/route.tcl flow/$(UNPACK)/eco.tcl)

$(UNPACK_BUILD)/route.odb: $(UNPACK_BUILD)/route.sha
	$(call UNPACK_LAYOUT,route,flow/common/route.tcl)
	@grep -h 'GRT-9010' $(UNPACK_BUILD)/logs/route.log | tail -1 >> $(UNPACK_BUILD)/reports/route.summary || true
	@cat $(UNPACK_BUILD)/reports/route.summary

$(UNPACK_BUILD)/views.sha: $(UNPACK_BUILD)/route.odb FORCE
	$(call inputs_hash,$(UNPACK_BUILD)/route.odb $(UNPACK_COMMON) flow/common/views.tcl)

$(UNPACK_VIEWS)/$(UNPACK).lef: $(UNPACK_BUILD)/views.sha
	for corner in FF TT SS; do \
	    CORNER=$$corner $(call UNPACK_LAYOUT,views_$$corner,flow/common/views.tcl) || exit 1; \
	done

$(UNPACK_VIEWS)/$(UNPACK).gds: $(UNPACK_VIEWS)/$(UNPACK).lef flow/common/gds.py
	MACROS="fakeram_256x128 fakeregfile_128x64" VTS="$(LAYOUT_VT)" klayout -zz -rd in_def=$(UNPACK_VIEWS)/$(UNPACK).def \
	    -rd design=$(UNPACK) -rd out=$@ -r flow/common/gds.py > $(UNPACK_BUILD)/logs/gds.log 2>&1

unpack-shift: $(UNPACK_BUILD)/route.odb
	MODE=shift $(call UNPACK_LAYOUT,route_shift,flow/common/mode.tcl)

# routed paths of the record of written lines and of the free pins, at SS and FF
unpack-record-paths: $(UNPACK_BUILD)/route.odb
	@mkdir -p $(UNPACK_BUILD)/reports
	for corner in SS FF; do \
	    CORNER=$$corner $(call UNPACK_LAYOUT,record_paths_$$corner,scripts/record_paths.tcl) || exit 1; \
	    grep -v -e '^\[INFO' -e '^read ' -e '^generated-by' $(UNPACK_BUILD)/logs/record_paths_$$corner.log > $(UNPACK_BUILD)/reports/record_paths_$$corner.rpt; \
	done

unpack-check: $(UNPACK_BUILD)/place.odb
	BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) STAGE=floorplan $(PNR) scripts/check_floorplan.tcl
	BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) STAGE=place $(PNR) scripts/check_floorplan.tcl

unpack-picture: doc/images/$(UNPACK_LEVEL)_placed.png

doc/images/$(UNPACK_LEVEL)_placed.png: $(UNPACK_BUILD)/place.odb
	@mkdir -p $(@D)
	BUILD_DIR=$(UNPACK_BUILD) BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/common/picture.tcl > $(UNPACK_BUILD)/logs/picture.log 2>&1

# the last netlist against the RTL, with scan_en at 0 and the stitched scan outputs left out
UNPACK_EQUIV_NETLIST ?= $(UNPACK_BUILD)/route.v
unpack-equiv: $(UNPACK_NETLIST)
	$(if $(GRADE_VT),EQUIV_VT="$(GRADE_VT)") $(EQUIVALENCE) $(UNPACK_BUILD) $(UNPACK_EQUIV_NETLIST) $(UNPACK) $(if $(findstring synth,$(UNPACK_EQUIV_NETLIST)),,scan_out)

clean-unpack:
	rm -rf $(UNPACK_BUILD)

# top level
ifneq ($(wildcard flow/mcs_top/top.mk),)
include flow/mcs_top/top.mk
else
top:
	@echo "flow/mcs_top/top.mk is missing, so the top level has no rules yet"
	@false
endif

include flow/common/pictures.mk

FORCE:

# flow gate before routing: unconstrained endpoints, unmatched constraints, illegal macros, open supplies
.PHONY: unpack-gate bench bench-seeds bench-head-blocking bench-held-run bench-monitor bench-boundary-started model signoff signoff-unpack signoff-top ci handoff
unpack-gate: $(UNPACK_BUILD)/place.odb
	BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) GATE_STAGE=place $(PNR) flow/common/gate.tcl

# testbench, every run of it, as the sign-off command builds it
BENCH_BUILD ?= build/bench-make
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("designs/mcs_top.json"))["bench"]["plusargs"]))')

bench:
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_SIM) -f tb/files.f $(CELL_MODELS) --top-module mcs_tb -Mdir $(BENCH_BUILD)/obj > $(BENCH_BUILD)/build.log 2>&1 \
	    || (tail -20 $(BENCH_BUILD)/build.log; false)
	@failed=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    $(BENCH_BUILD)/obj/Vmcs_tb $$args +period_ns=0.9375 > $(BENCH_BUILD)/$$run.log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	    echo "$$run: $$last $$(grep '^FIGURE' $(BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# workload at seeds 1 to 24; fails while any seed gives less than one primitive per window cycle
WORKLOAD_SEEDS ?= $(shell seq 1 24)

bench-seeds: bench
	@failed=0; for seed in $(WORKLOAD_SEEDS); do \
	    log=$(BENCH_BUILD)/workload_seed$$seed.log; \
	    $(BENCH_BUILD)/obj/Vmcs_tb +test=workload +seed=$$seed +period_ns=0.9375 > $$log 2>&1; \
	    rate=$$(sed -n 's/^FIGURE prim_rate_pct //p' $$log); \
	    echo "seed $$seed: $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1) prim_rate_pct $${rate:-missing}"; \
	    [ "$$rate" = 100 ] || failed=1; \
	done; exit $$failed

# an unfilled head for a busy partition with a resident reference behind it, at seeds 1 to 8; prints every
# window cycle without a primitive, and fails below one primitive per window cycle at any seed
HEAD_BLOCKING_SEEDS ?= $(shell seq 1 8)

bench-head-blocking: bench
	@failed=0; for seed in $(HEAD_BLOCKING_SEEDS); do \
	    log=$(BENCH_BUILD)/head_blocking_seed$$seed.log; \
	    $(BENCH_BUILD)/obj/Vmcs_tb +test=head_blocking +seed=$$seed +period_ns=0.9375 +verbose > $$log 2>&1; \
	    rate=$$(sed -n 's/^FIGURE prim_rate_pct //p' $$log); \
	    echo "head_blocking seed $$seed: $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1) prim_rate_pct $${rate:-missing}"; \
	    grep -E '^(head blocking:|window cycle)' $$log | sed 's/^/  /'; \
	    [ "$$rate" = 100 ] || failed=1; \
	done; exit $$failed

# every bench run with the partition pins bound in for the held-run check, which the sign-off's bench cannot
# hold because it may not reach inside the design; fails on a run that does not report its checked commands
HELD_RUN_BUILD ?= build/bench-held-run

bench-held-run:
	@mkdir -p $(HELD_RUN_BUILD)
	$(BENCH_SIM) -f tb/files.f $(CELL_MODELS) tests/monitor/partition_pins.sv --top-module mcs_tb \
	    -Mdir $(HELD_RUN_BUILD)/obj > $(HELD_RUN_BUILD)/build.log 2>&1 || (tail -20 $(HELD_RUN_BUILD)/build.log; false)
	@failed=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    $(HELD_RUN_BUILD)/obj/Vmcs_tb $$args +period_ns=0.9375 > $(HELD_RUN_BUILD)/$$run.log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(HELD_RUN_BUILD)/$$run.log | tail -1); \
	    held=$$(grep '^held commands checked' $(HELD_RUN_BUILD)/$$run.log); \
	    echo "$$run: $$last, $${held:-held-run check missing}"; \
	    [ "$$last" = "BENCH PASS" ] && [ -n "$$held" ] || failed=1; \
	done; exit $$failed

# a bench run with a monitor of the command registers bound in, a separate binary for reading a run by
# cycle: the registers, command queues, decoders and slots of partitions 0 and 1 from MONITOR_FROM to
# MONITOR_TO, and every command that a partition takes with +monitor_commands in MONITOR_ARGS
MONITOR_BUILD ?= build/bench-monitor
MONITOR_TEST ?= head_blocking
MONITOR_SEED ?= 1
MONITOR_FROM ?= 990
MONITOR_TO ?= 1020
MONITOR_ARGS ?=

bench-monitor:
	@mkdir -p $(MONITOR_BUILD)
	$(BENCH_SIM) -f tb/files.f $(CELL_MODELS) tests/monitor/dispatch_monitor.sv --top-module mcs_tb \
	    -Mdir $(MONITOR_BUILD)/obj > $(MONITOR_BUILD)/build.log 2>&1 || (tail -20 $(MONITOR_BUILD)/build.log; false)
	$(MONITOR_BUILD)/obj/Vmcs_tb +test=$(MONITOR_TEST) +seed=$(MONITOR_SEED) +period_ns=0.9375 +verbose \
	    +monitor_from=$(MONITOR_FROM) +monitor_to=$(MONITOR_TO) $(MONITOR_ARGS) > $(MONITOR_BUILD)/$(MONITOR_TEST).log 2>&1 || true
	@grep -E '^(MONITOR|COMMAND|window cycle|head blocking:|BENCH)' $(MONITOR_BUILD)/$(MONITOR_TEST).log
	@grep -q '^BENCH' $(MONITOR_BUILD)/$(MONITOR_TEST).log

# the residency run's phase of a decode in partition 1 that starts while the next cluster there is
# filled: the started command must reach the partition after that cluster's first beat, a cycle later
# in every round, which a filled head let into its register would break
bench-boundary-started:
	$(MAKE) --no-print-directory bench-monitor MONITOR_TEST=residency MONITOR_FROM=0 MONITOR_TO=0 \
	    MONITOR_ARGS=+monitor_commands > /dev/null
	python3 scripts/boundary_started.py $(MONITOR_BUILD)/residency.log

# model checking of the residency protocol, outside CI
include formal/model.mk

# the project's own checks of targets that the sign-off command does not measure
include scripts/checks.mk

# sign-off: the partition first, since the top reads its report
# SIGNOFF_ARGS takes --record after a change that moves the figures, or --release for the release run
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff: signoff-unpack signoff-top checks top-flat top-clock-report top-pin-check

signoff-unpack: unpack
	signoff run signoff/$(UNPACK_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: signoff-unpack top
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's drop analysis loads each partition copy with the power of the partition's sign-off run. A
# plain make, which reaches it without that run, runs the partition's sign-off first.
$(UNPACK_SIGNOFF_REPORT):
	$(MAKE) --no-print-directory signoff-unpack

# continuous integration: function, partition flow to placement with its gate, equivalence, early sign-off
ci:
	scripts/ci.sh
