CHECKS_BUILD ?= build/checks$(GRADE_SUFFIX)

FOUR_STATE_FILES = $(sort $(wildcard rtl/lib/*.v rtl/top/*.v rtl/unpack/*.v macros/*.v)) \
    $(CELL_MODELS) tests/cases/four_state_tb.v
MACRO_MODELS = macros/fakeram_256x128.v macros/fakeregfile_128x64.v
SCAN_SHIFT = SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" SIM_NETLIST="$(SIM_NETLIST)" PLATFORM_DIR=$(PLATFORM_DIR) \
    MACRO_MODELS="$(MACRO_MODELS)" scripts/scan_shift.sh $(CHECKS_BUILD)

.PHONY: checks check-four-state check-scan-shift check-scan-shift-unpack check-scan-shift-top check-design-stats
.PHONY: check-top-mutants check-handoff-faults check-survivor-logs

# a speed grade shares the RTL and the bench, so only the checks of its own layouts run for it
ifeq ($(GRADE),)
checks: check-four-state check-scan-shift check-design-stats check-top-mutants check-handoff-faults bench-held-run bench-boundary-started \
    check-held-run-netlists check-spares check-spare-faults
else
checks: check-scan-shift check-design-stats check-spares check-spare-faults
endif

check-four-state:
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" scripts/four_state.sh $(CHECKS_BUILD) $(FOUR_STATE_FILES)

check-scan-shift: check-scan-shift-unpack check-scan-shift-top

check-scan-shift-unpack:
	$(SCAN_SHIFT) mcs_unpack $(UNPACK_BUILD)/route.v

check-scan-shift-top:
	$(SCAN_SHIFT) mcs_top $(TOP_BUILD)/final/$(TOP).v $(UNPACK_BUILD)/route.v

check-design-stats:
	PNR="$(PNR)" scripts/design_stats.sh $(CHECKS_BUILD) $(UNPACK_BUILD)/floorplan.odb $(UNPACK_BUILD)/route.odb \
	    $(TOP_BUILD)/eco.odb

check-top-mutants:
	BENCH_SIM="$(BENCH_SIM)" scripts/top_mutants.sh tests/cases/top_mutations.txt $(CHECKS_BUILD)/top-mutants

# the hand-off checks on their bad inputs from tests/cases; needs no layout
check-handoff-faults:
	scripts/handoff_faults.sh $(CHECKS_BUILD)/handoff-faults

# after a sign-off run: every bench run with each surviving mutant of both levels' draws, compared with
# the design as written; SIGNOFF_DIR names the run's sign-off folder
SIGNOFF_DIR ?= build/signoff

check-survivor-logs:
	@failed=0; \
	scripts/survivor_logs.sh $(SIGNOFF_DIR)/$(UNPACK_LEVEL)/mutants designs/$(UNPACK_LEVEL).json || failed=1; \
	scripts/survivor_logs.sh $(SIGNOFF_DIR)/$(TOP_LEVEL)/mutants designs/$(TOP_LEVEL).json || failed=1; \
	exit $$failed

# the held-run check on the netlists: every bench run from two random starts and from all ones, with the
# partition pins bound into each copy of mcs_unpack, on the synthesized netlists and on the routed ones
HELD_RUN_NETLIST = BENCH_SIM="$(BENCH_SIM)" BENCH_NETLIST="$(BENCH_NETLIST)" BENCH_START="$(BENCH_START)" \
    BENCH_ONES="$(BENCH_ONES)" PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MODELS="$(MACRO_MODELS)" scripts/held_run_netlist.sh

.PHONY: check-held-run-netlists check-held-run-synth check-held-run-final

check-held-run-netlists: check-held-run-synth check-held-run-final

check-held-run-synth:
	$(HELD_RUN_NETLIST) $(CHECKS_BUILD)/held-run-synth $(TOP_BUILD)/synth/$(TOP).v $(UNPACK_BUILD)/synth/$(UNPACK).v

check-held-run-final:
	$(HELD_RUN_NETLIST) $(CHECKS_BUILD)/held-run-final $(TOP_BUILD)/final/$(TOP).v $(UNPACK_BUILD)/route.v

# spare groups and revision ties at every stage from placement on, the routed layouts of both levels
# included, and the same check once on a copy with a spare input left open and once on a copy with a
# revision tie removed
SPARE_CHECK_ENV = PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB_SS=$(TOP_PARTITION_LIB_SS) \
    PARTITION_LIB_FF=$(TOP_PARTITION_LIB_FF)
SPARE_STAGES_UNPACK ?= place cts route
SPARE_STAGES_TOP ?= place cts route eco

.PHONY: check-spares check-spare-faults

check-spares:
	@failed=0; \
	for stage in $(SPARE_STAGES_UNPACK); do \
	    echo "$(UNPACK) $$stage"; \
	    BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) STAGE=$$stage $(PNR) scripts/check_floorplan.tcl || failed=1; \
	done; \
	for stage in $(SPARE_STAGES_TOP); do \
	    echo "$(TOP) $$stage"; \
	    $(SPARE_CHECK_ENV) BLOCK=$(TOP) LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_BUILD) STAGE=$$stage $(PNR) scripts/check_floorplan.tcl || failed=1; \
	done; \
	exit $$failed

check-spare-faults:
	$(SPARE_CHECK_ENV) UNPACK_LEVEL=$(UNPACK_LEVEL) TOP_LEVEL=$(TOP_LEVEL) PNR="$(PNR)" scripts/spare_faults.sh $(CHECKS_BUILD)/spare-faults $(UNPACK_BUILD)/route.odb \
	    $(TOP_BUILD)/eco.odb
