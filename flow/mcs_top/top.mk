TOP := mcs_top
TOP_BUILD ?= build/$(TOP)
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v))
TOP_SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/$(TOP)/setup.tcl $(TOP_SDC)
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

UNPACK_SIGNOFF_REPORT ?= build/signoff/$(UNPACK)/report.json
TOP_ENV = BLOCK=$(TOP) BUILD_DIR=$(TOP_BUILD) PARTITION_LEF=$(TOP_PARTITION_LEF) \
    PARTITION_LIB_SS=$(TOP_PARTITION_LIB_SS) PARTITION_LIB_FF=$(TOP_PARTITION_LIB_FF) \
    PARTITION_REPORT=$(UNPACK_SIGNOFF_REPORT)
TOP_LAYOUT = @mkdir -p $(TOP_BUILD)/logs; $(TOP_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/$(1).log $(2) > /dev/null

.PHONY: top-synth top-floorplan top-bumps top-place top-cts top-route top-eco top-final top-power top-picture clean-top
.PHONY: top-flat top-clock-report top-views handoff

top: top-final top-power
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-bumps: flow/$(TOP)/power_sources.toml
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final/$(TOP).gds
top-power: $(TOP_BUILD)/reports/power.summary
top-picture: doc/images/$(TOP)_placed.png

# budget views
$(TOP_BUDGET)/$(UNPACK)_%.lib: rtl/unpack/$(UNPACK).v flow/$(TOP)/budget_lib.tcl
	@mkdir -p $(@D)
	tclsh flow/$(TOP)/budget_lib.tcl $< $* $@

# The stand-in abstract reads the partition's floorplan as it stands and never builds it.
$(TOP_BUDGET)/$(UNPACK).lef: flow/$(TOP)/abstract.tcl
	@mkdir -p $(TOP_BUILD)/logs $(@D)
	@test -f $(UNPACK_BUILD)/floorplan.odb || (echo "no partition floorplan in $(UNPACK_BUILD)"; false)
	ABSTRACT=$@ PARTITION_FLOORPLAN=$(UNPACK_BUILD)/floorplan.odb $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/abstract.log \
	    flow/$(TOP)/abstract.tcl > /dev/null

# synthesis
$(TOP_BUILD)/synth.sha: $(TOP_BUDGET)/$(UNPACK)_SS.lib FORCE
	$(call inputs_hash,$(TOP_RTL) $(TOP_SYNTH_SCRIPT) $(TOP_SDC) $(TOP_BUDGET)/$(UNPACK)_SS.lib,$(TOP_RTL))

$(TOP_NETLIST): $(TOP_BUILD)/synth.sha
	@mkdir -p $(TOP_BUILD)/logs
	$(SYNTH_TCL) $(TOP_SYNTH_SCRIPT) $(TOP) $(TOP_BUILD)/synth constraints/$(TOP).func.sdc \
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

flow/$(TOP)/power_sources.toml: $(TOP_BUILD)/floorplan.odb flow/$(TOP)/bumps.tcl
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
	$(call inputs_hash,$(TOP_BUILD)/cts.odb $(TOP_PARTITION) $(TOP_COMMON) flow/$(TOP)/route.tcl)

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
	MEMORIES="fakeregfile_128x64 fakeram_256x128" PARTITION_LEF=$(TOP_PARTITION_LEF) \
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
$(TOP_BUILD)/reports/power.summary: $(TOP_BUILD)/eco.odb flow/$(TOP)/power_sources.toml \
    flow/$(TOP)/power.tcl $(UNPACK_SIGNOFF_REPORT)
	$(call TOP_LAYOUT,power,flow/$(TOP)/power.tcl)
	@cat $@

# both levels flat
# By default on each level's signed-off netlist and parasitics; any input can be pointed elsewhere,
# such as the flow's route.v and route.spef.
TOP_SIGNOFF ?= build/signoff/$(TOP)
UNPACK_SIGNOFF ?= build/signoff/$(UNPACK)
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
FLAT_PARTITION_NETLIST ?= $(UNPACK_SIGNOFF)/layout/final.v
FLAT_PARTITION_SPEF_SS ?= $(UNPACK_SIGNOFF)/parasitics/SS.spef
FLAT_PARTITION_SPEF_FF ?= $(UNPACK_SIGNOFF)/parasitics/FF.spef
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
    PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF_SS=$(FLAT_PARTITION_SPEF_SS) \
    PARTITION_SPEF_FF=$(FLAT_PARTITION_SPEF_FF) REPORT_DIR=$(TOP_BUILD)/flat

top-flat:
	@mkdir -p $(TOP_BUILD)/logs
	$(FLAT_ENV) MODE=func $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/flat_func.log scripts/flat_timing.tcl > /dev/null
	$(FLAT_ENV) MODE=shift $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/flat_shift.log scripts/flat_timing.tcl > /dev/null
	@cat $(TOP_BUILD)/flat/flat_timing.func.rpt $(TOP_BUILD)/flat/flat_timing.shift.rpt

top-clock-report:
	@mkdir -p $(TOP_BUILD)/logs
	$(FLAT_ENV) $(PNR) $(PNR_LOG) $(TOP_BUILD)/logs/clock_report.log scripts/clock_report.tcl > /dev/null
	@cat $(TOP_BUILD)/flat/clock_report.rpt

# hand-off
# The hand-off is taken from the last run as it stands. Only the top's timing views are written here, and
# a missing file stops the target. The extraction rules hold a single model, so the top's one SPEF stands
# for every corner, and the manifest names the sign-off extraction's files per corner.
HANDOFF ?= build/handoff
HANDOFF_TOP := $(addprefix $(TOP_BUILD)/final/$(TOP),.gds .lef .v .spef .views.sdc) $(TOP_LIBS) $(TOP_SDC) \
    constraints/$(TOP).pins $(TOP_BUILD)/flat/clock_report.rpt
HANDOFF_UNPACK := $(addprefix $(UNPACK_VIEWS)/$(UNPACK),.gds .lef .v .views.sdc) \
    $(foreach corner,$(TOP_CORNERS),$(UNPACK_VIEWS)/$(UNPACK)_$(corner).lib $(UNPACK_VIEWS)/$(UNPACK).$(corner).spef) \
    $(UNPACK_SDC)
HANDOFF_BUDGET := $(foreach corner,$(TOP_CORNERS),$(TOP_BUDGET)/$(UNPACK)_$(corner).lib)

handoff: $(TOP_LIBS)
	@missing=0; for file in $(HANDOFF_TOP) $(HANDOFF_UNPACK) $(HANDOFF_BUDGET) $(TOP_BUILD)/route.sha; do \
	    test -s $$file || { echo "missing $$file"; missing=1; }; \
	done; exit $$missing
	@for file in $(UNPACK_VIEWS)/$(UNPACK).lef $(UNPACK_VIEWS)/$(UNPACK)_SS.lib $(UNPACK_VIEWS)/$(UNPACK)_FF.lib; do \
	    grep -q "^$$(sha256sum < $$file | cut -c1-64) " $(TOP_BUILD)/route.sha \
	        || { echo "$$file is not the view that the top was routed with"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TOP) $(HANDOFF)/$(UNPACK)/budget
	cp -p $(HANDOFF_TOP) $(HANDOFF)/$(TOP)/
	cp -p $(HANDOFF_UNPACK) $(HANDOFF)/$(UNPACK)/
	cp -p $(HANDOFF_BUDGET) $(HANDOFF)/$(UNPACK)/budget/
	@{ echo "$(TOP) with four copies of $(UNPACK), clk_core at 1.0667 GHz, ASAP7"; \
	    echo "source $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	    echo "$(TOP)/$(TOP).spef is the top's one extraction. The kit's rules hold a single model, so it serves SS, TT and FF"; \
	    echo "sign-off extraction per corner: $(TOP_SIGNOFF)/parasitics/{SS,TT,FF}.spef"; \
	    echo "$(UNPACK)/budget holds the budget views that timed the partition in the top's synthesis"; \
	    test $(TOP_BUILD)/flat/clock_report.rpt -nt $(TOP_BUILD)/final/$(TOP).v \
	        || echo "$(TOP)/clock_report.rpt is older than the top's final netlist"; \
	    echo; \
	    cd $(HANDOFF) && find $(TOP) $(UNPACK) -type f | sort | xargs sha256sum; \
	} > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# picture
doc/images/$(TOP)_placed.png: $(TOP_BUILD)/place.odb flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) DEF=$(TOP_BUILD)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/$(TOP)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)
