TOP := mcs_top
TOP_LEVEL := $(TOP)$(GRADE_SUFFIX)
TOP_BUILD ?= build/$(TOP_LEVEL)
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v))
TOP_SDC := constraints/$(TOP_LEVEL).func.sdc constraints/$(TOP_LEVEL).shift.sdc
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/spares.tcl flow/$(TOP)/revision.tcl flow/$(TOP)/setup.tcl \
    $(call LEVEL_SETUP,$(TOP)) $(TOP_SDC)
TOP_POWER_SOURCES := flow/$(TOP_LEVEL)/power_sources.toml
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_BUDGET := $(TOP_BUILD)/budget

# partition views
# Synthesis always times the partitions by their budget views. Layout takes the hardened partition's
# own views, or with TOP_VIEWS=budget an abstract of the partition's floorplan and the budget views,
# so that the top can be laid out before the partition is routed.
UNPACK_VIEWS ?= $(UNPACK_BUILD)/final
ifeq ($(TOP_VIEWS),budget)
TOP_PARTITION_LEF := $(TOP_BUDGET)/$(UNPACK).lef
TOP_PARTITION_LIB_SS := $(TOP_BUDGET)/$(UNPACK)_SS.lib
TOP_PARTITION_LIB_FF := $(TOP_BUDGET)/$(UNPACK)_FF.lib
else
TOP_PARTITION_LEF ?= $(UNPACK_VIEWS)/$(UNPACK).lef
TOP_PARTITION_LIB_SS ?= $(UNPACK_VIEWS)/$(UNPACK)_SS.lib
TOP_PARTITION_LIB_FF ?= $(UNPACK_VIEWS)/$(UNPACK)_FF.lib
endif
TOP_PARTITION := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB_SS) $(TOP_PARTITION_LIB_FF)

UNPACK_SIGNOFF_REPORT ?= build/signoff/$(UNPACK_LEVEL)/report.json
TOP_ENV = BLOCK=$(TOP) LEVEL=$(TOP_LEVEL) BUILD_DIR=$(TOP_BUILD) PARTITION_LEF=$(TOP_PARTITION_LEF) \
    PARTITION_LIB_SS=$(TOP_PARTITION_LIB_SS) PARTITION_LIB_FF=$(TOP_PARTITION_LIB_FF) \
    PARTITION_REPORT=$(UNPACK_SIGNOFF_REPORT)
TOP_LAYOUT = @mkdir -p $(TOP_BUILD)/logs; $(TOP_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/$(1).log $(2) > /dev/null

.PHONY: top-synth top-floorplan top-bumps top-place top-cts top-route top-eco top-final top-power top-picture clean-top
.PHONY: top-flat top-clock-report top-views handoff partition-budget top-pin-check doc-tables

top: top-final top-power
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-bumps: $(TOP_POWER_SOURCES)
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final/$(TOP).gds
top-power: $(TOP_BUILD)/reports/power.summary
top-picture: doc/images/$(TOP_LEVEL)_placed.png doc/images/$(TOP_LEVEL)_strip.png

# budget views
# The period and the top's share of each port path come from the partition's own constraints.
$(TOP_BUDGET)/$(UNPACK)_%.lib: rtl/unpack/$(UNPACK).v constraints/$(UNPACK_LEVEL).func.sdc flow/$(TOP)/budget_lib.tcl
	@mkdir -p $(@D)
	tclsh flow/$(TOP)/budget_lib.tcl $< constraints/$(UNPACK_LEVEL).func.sdc $* $@

# The stand-in abstract reads the partition's floorplan as it stands and never builds it.
$(TOP_BUDGET)/$(UNPACK).lef: flow/$(TOP)/abstract.tcl
	@mkdir -p $(TOP_BUILD)/logs $(@D)
	@test -f $(UNPACK_BUILD)/floorplan.odb || (echo "no partition floorplan in $(UNPACK_BUILD)"; false)
	ABSTRACT=$@ PARTITION_FLOORPLAN=$(UNPACK_BUILD)/floorplan.odb $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/abstract.log \
	    flow/$(TOP)/abstract.tcl > /dev/null

# synthesis
$(TOP_BUILD)/synth.sha: $(TOP_BUDGET)/$(UNPACK)_SS.lib FORCE
	$(call inputs_hash,$(TOP_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_SDC) $(TOP_BUDGET)/$(UNPACK)_SS.lib,$(TOP_RTL)$(if $(GRADE_VT), $(GRADE_VT)))

$(TOP_NETLIST): $(TOP_BUILD)/synth.sha
	@mkdir -p $(TOP_BUILD)/logs
	$(if $(GRADE_VT),SYNTH_VT="$(GRADE_VT)") $(SYNTH_TCL) $(TOP_SYNTH_SCRIPT) $(TOP) $(TOP_BUILD)/synth constraints/$(TOP_LEVEL).func.sdc \
	    $(TOP_BUDGET)/$(UNPACK)_SS.lib $(TOP_RTL) \
	    > $(TOP_BUILD)/logs/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/synth.log; false)
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/logs/synth.log

# layout
$(TOP_BUILD)/floorplan.sha: $(TOP_NETLIST) $(TOP_PARTITION) FORCE
	$(call inputs_hash,$(TOP_NETLIST) $(TOP_PARTITION) $(TOP_COMMON) constraints/$(TOP).pins \
	    flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pdn.tcl)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call TOP_LAYOUT,floorplan,flow/$(TOP)/floorplan.tcl)
	@cat $(TOP_BUILD)/reports/floorplan.summary

$(TOP_POWER_SOURCES): $(TOP_BUILD)/floorplan.odb flow/$(TOP)/bumps.tcl
	$(call TOP_LAYOUT,bumps,flow/$(TOP)/bumps.tcl)

$(TOP_BUILD)/place.sha: $(TOP_BUILD)/floorplan.odb FORCE
	$(call inputs_hash,$(TOP_BUILD)/floorplan.odb $(TOP_PARTITION) $(TOP_COMMON) flow/$(TOP)/scan.tcl \
	    flow/$(TOP)/place.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha
	$(call TOP_LAYOUT,place,flow/$(TOP)/place.tcl)
	@cat $(TOP_BUILD)/reports/place.summary

$(TOP_BUILD)/cts.sha: $(TOP_BUILD)/place.odb FORCE
	$(call inputs_hash,$(TOP_BUILD)/place.odb $(TOP_PARTITION) $(TOP_COMMON) $(CLOCK_HOOK_FILES) \
	    flow/$(TOP)/clock.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha
	$(call TOP_LAYOUT,cts,flow/$(TOP)/clock.tcl)
	@cat $(TOP_BUILD)/reports/cts.summary

$(TOP_BUILD)/route.sha: $(TOP_BUILD)/cts.odb FORCE
	$(call inputs_hash,$(TOP_BUILD)/cts.odb $(TOP_PARTITION) $(TOP_COMMON) $(ROUTE_HOOK_FILES) flow/$(TOP)/route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha
	$(call TOP_LAYOUT,route,flow/$(TOP)/route.tcl)
	@cat $(TOP_BUILD)/reports/route.summary

# The last repairs of timing, limits and router markers run on the routed database, and every later
# step reads the database that they write.
$(TOP_BUILD)/eco.sha: $(TOP_BUILD)/route.odb FORCE
	$(call inputs_hash,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_PARTITION) $(TOP_COMMON) \
	    $(ECO_HOOK_FILES) flow/$(TOP)/eco.tcl)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha
	$(call TOP_LAYOUT,eco,flow/$(TOP)/eco.tcl)
	@cat $(TOP_BUILD)/reports/eco.summary
	@sed -n '1,3p;/^added/p;/^resized/p;/^removed/p' $(TOP_BUILD)/reports/eco.changes

# hand-off views
# The partition's GDS is merged in whole; the register files have no drawn layout and stay outlines.
TOP_PARTITION_GDS ?= $(UNPACK_VIEWS)/$(UNPACK).gds

$(TOP_BUILD)/final/$(TOP).def: $(TOP_BUILD)/eco.odb flow/$(TOP)/final.tcl
	$(call TOP_LAYOUT,final,flow/$(TOP)/final.tcl)

$(TOP_BUILD)/final/$(TOP).gds: $(TOP_BUILD)/final/$(TOP).def $(TOP_PARTITION_GDS) flow/$(TOP)/gds.py
	MEMORIES="fakeregfile_128x64 fakeram_256x128" VTS="$(LAYOUT_VT)" PARTITION_LEF=$(TOP_PARTITION_LEF) \
	    PARTITION_GDS=$(TOP_PARTITION_GDS) klayout -zz -rd in_def=$< -rd design=$(TOP) -rd out=$@ \
	    -r flow/$(TOP)/gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -5 $(TOP_BUILD)/logs/gds.log; false)

# timing views of the top
# Each corner is written in a session of its own from the final stage's netlist and parasitics. The
# views take those files as they stand, so writing them never starts the layout again.
TOP_PARTITION_LIB_TT ?= $(UNPACK_VIEWS)/$(UNPACK)_TT.lib
TOP_CORNERS := SS TT FF
TOP_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/final/$(TOP)_$(corner).lib)

top-views: $(TOP_LIBS)

$(TOP_BUILD)/final/$(TOP)_%.lib: $(TOP_BUILD)/final/$(TOP).spef $(TOP_PARTITION_LIB_SS) $(TOP_PARTITION_LIB_TT) \
    $(TOP_PARTITION_LIB_FF) flow/$(TOP)/views.tcl $(TOP_SDC)
	@mkdir -p $(TOP_BUILD)/logs
	CORNER=$* PARTITION_LIB=$(TOP_PARTITION_LIB_$*) $(TOP_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/views_$*.log \
	    flow/$(TOP)/views.tcl > /dev/null
	@test -s $@ || (echo "no timing view written for $*"; false)

# drop analysis
# Each partition copy is loaded with the power of the partition's own sign-off run, which must exist.
$(TOP_BUILD)/reports/power.summary: $(TOP_BUILD)/eco.odb $(TOP_POWER_SOURCES) \
    flow/$(TOP)/power.tcl $(UNPACK_SIGNOFF_REPORT)
	$(call TOP_LAYOUT,power,flow/$(TOP)/power.tcl)
	@cat $@

# both levels flat
# By default on each level's signed-off netlist and parasitics; any input can be pointed elsewhere,
# such as the flow's route.v and route.spef.
TOP_SIGNOFF ?= build/signoff/$(TOP_LEVEL)
UNPACK_SIGNOFF ?= build/signoff/$(UNPACK_LEVEL)
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_PARTITION_NETLIST ?= $(UNPACK_SIGNOFF)/layout/final.v
FLAT_PARTITION_SPEF_SS ?= $(UNPACK_SIGNOFF)/parasitics/SS.spef
FLAT_PARTITION_SPEF_FF ?= $(UNPACK_SIGNOFF)/parasitics/FF.spef
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
    PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF_SS=$(FLAT_PARTITION_SPEF_SS) \
    PARTITION_SPEF_FF=$(FLAT_PARTITION_SPEF_FF) REPORT_DIR=$(TOP_BUILD)/flat \
    TOP_SDC_FUNC=constraints/$(TOP_LEVEL).func.sdc TOP_SDC_SHIFT=constraints/$(TOP_LEVEL).shift.sdc

top-flat:
	@mkdir -p $(TOP_BUILD)/logs
	$(FLAT_ENV) MODE=func $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/flat_func.log scripts/flat_timing.tcl > /dev/null
	$(FLAT_ENV) MODE=shift $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/flat_shift.log scripts/flat_timing.tcl > /dev/null
	@cat $(TOP_BUILD)/flat/flat_timing.func.rpt $(TOP_BUILD)/flat/flat_timing.shift.rpt

# clock report
# Read from the views that are handed off, each level's final netlist and extraction, so that the
# report describes the layouts in the hand-off. The checksums of those inputs go beside it, and the
# hand-off compares them with the views that it copies.
CLOCK_TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP).v
CLOCK_TOP_SPEF ?= $(TOP_BUILD)/final/$(TOP).spef
CLOCK_PARTITION_NETLIST ?= $(UNPACK_VIEWS)/$(UNPACK).v
CLOCK_PARTITION_SPEF_SS ?= $(UNPACK_VIEWS)/$(UNPACK).SS.spef
CLOCK_PARTITION_SPEF_FF ?= $(UNPACK_VIEWS)/$(UNPACK).FF.spef
CLOCK_INPUTS = $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_PARTITION_NETLIST) $(CLOCK_PARTITION_SPEF_SS) \
    $(CLOCK_PARTITION_SPEF_FF)
CLOCK_ENV = TOP_NETLIST=$(CLOCK_TOP_NETLIST) TOP_SPEF_SS=$(CLOCK_TOP_SPEF) TOP_SPEF_FF=$(CLOCK_TOP_SPEF) \
    PARTITION_NETLIST=$(CLOCK_PARTITION_NETLIST) PARTITION_SPEF_SS=$(CLOCK_PARTITION_SPEF_SS) \
    PARTITION_SPEF_FF=$(CLOCK_PARTITION_SPEF_FF) REPORT_DIR=$(TOP_BUILD)/flat \
    TOP_SDC_FUNC=constraints/$(TOP_LEVEL).func.sdc TOP_SDC_SHIFT=constraints/$(TOP_LEVEL).shift.sdc
CLOCK_REPORT := $(TOP_BUILD)/flat/clock_report

top-clock-report:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/flat
	@rm -f $(CLOCK_REPORT).rpt $(CLOCK_REPORT).figures $(CLOCK_REPORT).inputs
	$(CLOCK_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/clock_report.log scripts/clock_report.tcl > /dev/null
	@sha256sum $(CLOCK_INPUTS) > $(CLOCK_REPORT).inputs
	@cat $(CLOCK_REPORT).rpt
	tclsh scripts/clock_limits.tcl $(CLOCK_REPORT).figures

# partition budgets
# The port budgets of the partition, one SDC a mode with a line for each port bit, and the table that
# doc/integration.rst includes, all from the partition's own constraints read by the timer.
UNPACK_BUDGET := $(UNPACK_BUILD)/budget
UNPACK_BUDGET_FILES := $(UNPACK_BUDGET)/$(UNPACK).budget.func.sdc $(UNPACK_BUDGET)/$(UNPACK).budget.shift.sdc \
    $(UNPACK_BUDGET)/partition_budget.rst

partition-budget:
	@mkdir -p $(UNPACK_BUILD)/logs
	BLOCK=$(UNPACK) LEVEL=$(UNPACK_LEVEL) BUILD_DIR=$(UNPACK_BUILD) PARTITION_NETLIST=$(UNPACK_VIEWS)/$(UNPACK).v BUDGET_DIR=$(UNPACK_BUDGET) \
	    BUDGET_TABLE=$(UNPACK_BUDGET)/partition_budget.rst $(PNR) $(PNR_LOG) $(UNPACK_BUILD)/logs/budget.log \
	    scripts/partition_budget.tcl > /dev/null

# pin order
# The routed top against the pin-order file, edge, layer and order; the placed order with each pin's
# position is written beside the layout.
TOP_PIN_LAYERS := south:M5 west:M4

top-pin-check:
	tclsh scripts/check_pin_order.tcl constraints/$(TOP).pins $(TOP_BUILD)/final/$(TOP).def $(TOP_PIN_LAYERS) \
	    -placed $(TOP_BUILD)/final/$(TOP).pins.placed

# hand-off
# The hand-off is taken from the last run as it stands, after make signoff: only the top's timing
# views, the partition budgets and the pin check are made here, and a missing file stops the target.
# Each view is listed below as its place in the hand-off and the file it is copied from. The manifest
# holds every view's checksum and the checksums that the top's route, the clock report and both
# sign-off reports recorded of the same files, and the check fails on any view that differs from them.
# The extraction rules hold a single model, so the top's one SPEF serves SS, TT and FF.
HANDOFF ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_VIEWS := \
    $(foreach suffix,.gds .lef .v .spef .views.sdc _SS.lib _TT.lib _FF.lib .pins.placed, \
        $(TOP)/$(TOP)$(suffix):$(TOP_BUILD)/final/$(TOP)$(suffix)) \
    $(foreach mode,func shift,$(TOP)/$(TOP).$(mode).sdc:constraints/$(TOP_LEVEL).$(mode).sdc) \
    $(TOP)/$(TOP).pins:constraints/$(TOP).pins \
    $(TOP)/clock_report.rpt:$(CLOCK_REPORT).rpt \
    $(TOP)/clock_report.figures:$(CLOCK_REPORT).figures \
    $(foreach suffix,.gds .lef .v .views.sdc _SS.lib _TT.lib _FF.lib .SS.spef .TT.spef .FF.spef, \
        $(UNPACK)/$(UNPACK)$(suffix):$(UNPACK_VIEWS)/$(UNPACK)$(suffix)) \
    $(foreach mode,func shift,$(UNPACK)/$(UNPACK).$(mode).sdc:constraints/$(UNPACK_LEVEL).$(mode).sdc) \
    $(foreach file,$(UNPACK_BUDGET_FILES),$(UNPACK)/budget/$(notdir $(file)):$(file)) \
    $(foreach corner,$(TOP_CORNERS),$(UNPACK)/budget/$(UNPACK)_$(corner).lib:$(TOP_BUDGET)/$(UNPACK)_$(corner).lib)

HANDOFF_RECORDS := \
    routed:$(TOP_BUILD)/route.sha:$(UNPACK)/$(UNPACK).lef,$(UNPACK)/$(UNPACK)_SS.lib,$(UNPACK)/$(UNPACK)_FF.lib \
    clock:$(CLOCK_REPORT).inputs:$(TOP)/$(TOP).v,$(TOP)/$(TOP).spef,$(UNPACK)/$(UNPACK).v,$(UNPACK)/$(UNPACK).SS.spef,$(UNPACK)/$(UNPACK).FF.spef \
    signoff-$(TOP):$(TOP_SIGNOFF)/report.json:$(TOP)/$(TOP).gds,$(TOP)/$(TOP).func.sdc,$(TOP)/$(TOP).shift.sdc,$(UNPACK)/$(UNPACK).gds,$(UNPACK)/$(UNPACK).lef,$(UNPACK)/$(UNPACK)_SS.lib,$(UNPACK)/$(UNPACK)_TT.lib,$(UNPACK)/$(UNPACK)_FF.lib \
    signoff-$(UNPACK):$(UNPACK_SIGNOFF)/report.json:$(UNPACK)/$(UNPACK).gds,$(UNPACK)/$(UNPACK).func.sdc,$(UNPACK)/$(UNPACK).shift.sdc

handoff: $(TOP_LIBS) $(foreach corner,$(TOP_CORNERS),$(TOP_BUDGET)/$(UNPACK)_$(corner).lib) partition-budget top-pin-check
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	    test -s $${view#*:} || { echo "missing $${view#*:}"; missing=1; }; \
	done; exit $$missing
	tclsh scripts/clock_limits.tcl $(CLOCK_REPORT).figures
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF)/$$(dirname $${view%%:*}); \
	    cp -p $${view#*:} $(HANDOFF)/$${view%%:*}; \
	    echo "$${view%%:*} $${view#*:}"; \
	done > $(TOP_BUILD)/handoff.copies
	tclsh scripts/handoff_manifest.tcl $(HANDOFF) $(TOP_BUILD)/handoff.copies \
	    "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')" $(HANDOFF_RECORDS)
	tclsh scripts/check_handoff.tcl $(HANDOFF) -doc $(HANDOFF)/$(UNPACK)/budget/partition_budget.rst $(DOC_TABLES)/partition_budget.rst \
	    -budget $(HANDOFF)/$(UNPACK)/budget/$(UNPACK).budget.func.sdc $(HANDOFF)/$(UNPACK)/budget/$(UNPACK)_SS.lib

# integration tables
# The figures that the integration notes give, written from the reports of the run named in RUN, and
# the partition budget table from the hand-off: doc/generated/ for doc/integration.rst, and
# doc/generated_1200/ for the 1.2 GHz grade's notes, doc/integration_1200.rst.
RUN ?= the layout of run R20 (commit 82d37b0)
DOC_TABLES := doc/generated$(GRADE_SUFFIX)

doc-tables:
	tclsh scripts/integration_tables.tcl $(DOC_TABLES) "$(RUN)" top_report=$(TOP_SIGNOFF)/report.json \
	    partition_report=$(UNPACK_SIGNOFF)/report.json clock=$(HANDOFF)/$(TOP)/clock_report.figures \
	    scan_top=$(CHECKS_BUILD)/scan_$(TOP)/chains.txt scan_partition=$(CHECKS_BUILD)/scan_$(UNPACK)/chains.txt \
	    top_lef=$(HANDOFF)/$(TOP)/$(TOP).lef partition_lef=$(HANDOFF)/$(UNPACK)/$(UNPACK).lef \
	    top_limits=signoff/$(TOP_LEVEL).limits.toml partition_limits=signoff/$(UNPACK_LEVEL).limits.toml pending=tb/pending \
	    pins_placed=$(HANDOFF)/$(TOP)/$(TOP).pins.placed top_rtl=rtl/top/$(TOP).v \
	    top_def=$(TOP_BUILD)/final/$(TOP).def partition_def=$(UNPACK_VIEWS)/$(UNPACK).def \
	    $(foreach vt,R L SL,cell_lef=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	cp $(HANDOFF)/$(UNPACK)/budget/partition_budget.rst $(DOC_TABLES)/partition_budget.rst

# picture
doc/images/$(TOP_LEVEL)_placed.png: $(TOP_BUILD)/place.odb flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) DEF=$(TOP_BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# the strip with the command register regions, from the routed layout
doc/images/$(TOP_LEVEL)_strip.png: $(TOP_BUILD)/final/$(TOP).def flow/$(TOP)/strip_picture.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) DEF=$(TOP_BUILD)/final/$(TOP).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/$(TOP)/strip_picture.tcl > $(TOP_BUILD)/logs/strip_picture.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)

# each partition's command register against its command pins, and the routed paths through the
# registers at SS (setup) and FF (hold), one corner a session
COMMAND_STAGE ?= eco
.PHONY: top-command-registers top-command-paths
top-command-registers: $(TOP_BUILD)/$(COMMAND_STAGE).odb
	$(TOP_ENV) STAGE=$(COMMAND_STAGE) $(PNR) scripts/command_registers.tcl

top-command-paths: $(TOP_BUILD)/$(COMMAND_STAGE).odb
	@for corner in SS FF; do \
	    mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports; \
	    CORNER=$$corner STAGE=$(COMMAND_STAGE) $(TOP_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/command_paths_$$corner.log \
	        scripts/command_paths.tcl > /dev/null || exit 1; \
	    grep -v -e '^\[INFO' -e '^read ' -e '^generated-by' $(TOP_BUILD)/logs/command_paths_$$corner.log \
	        > $(TOP_BUILD)/reports/command_paths_$$corner.rpt; \
	    echo "$(TOP_BUILD)/reports/command_paths_$$corner.rpt"; \
	done
