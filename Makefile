# Provins-CCE build

THREADS ?= 4
export THREADS

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL := /bin/bash
STAGE := bash flow/lib/stage.sh --key "$(TOOL_VERSIONS) threads $(THREADS)"
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

LEVELS := slice top
RTL := $(sort $(wildcard rtl/*.sv))
SETUP = flow/lib/setup.tcl flow/$(design)/setup.tcl
design = cce_$*

# Kit libraries as plain copies
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT SLVT,$(foreach corner,SS TT FF, \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_$(corner)_nldm_*.lib*))))
KIT = build/stamps/kit

SLICE_CORNERS := SS TT FF

.PHONY: all ci signoff gate kit synth eq floorplan place clock views pictures checks early clean
.PHONY: $(foreach stage,synth eq floorplan place clock eco picture check early,$(LEVELS:%=$(stage)-%))
.PHONY: abstract-slice route-slice finish-slice gds-slice route-top finish-top gds-top views-slice $(SLICE_CORNERS:%=views-slice-%) $(LEVELS:%=function-%)
.PHONY: reset-x reset-x-netlist scan-shift $(LEVELS:%=scan-netlist-%) final-checks $(foreach mode,func shift,$(LEVELS:%=final-checks-%-$(mode)))

all: eq clock views gds-slice pictures checks

ci: function-top function-slice place eq early checks pictures reset-x reset-x-netlist scan-shift final-checks eq-final flat-timing gate \
  eco eq-eco flat-timing-eco

# Full sign-off of every level from the committed files, slice first, with the own checks,
# then the same for the 1.35 GHz timing ECO
SIGNOFF_LEVELS := cce_slice cce_top cce_slice_eco cce_top_eco
OWN_CHECKS := eq eq-final checks reset-x reset-x-netlist scan-shift final-checks flat-timing gate eq-eco flat-timing-eco
signoff: gds-slice gds-top views-slice abstract-slice eco
	@status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || status=1; \
	done; \
	echo "signoff: own checks and sign-off runs ended with status $$status"; exit $$status

synth: $(LEVELS:%=synth-%)
eq: $(LEVELS:%=eq-%)
floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
clock: $(LEVELS:%=clock-%)
views: views-slice abstract-slice
pictures: $(LEVELS:%=picture-%)
checks: $(LEVELS:%=check-%) power-sources
early: $(LEVELS:%=early-%)

kit:
	@test -n "$(KIT_LIBS)" || { echo "kit: no ASAP7 libraries under $(KIT_LIB_DIR)" >&2; exit 1; }
	@$(STAGE) kit --in $(KIT_LIBS) --out build/kit/lib -- \
	  bash -c 'mkdir -p build/kit/lib && for lib in "$$@"; do name=$$(basename "$$lib" .gz); \
	    gzip -dcf "$$lib" > build/kit/lib/$$name; done' kit $(KIT_LIBS)

# Synthesis and equivalence
$(LEVELS:%=synth-%): synth-%: kit
	@$(STAGE) synth-$* \
	  --in $(RTL) constraints/$(design).func.sdc constraints/$(design).sdc $(SETUP) $(SYNTH_SCRIPTS) $(KIT) \
	  --out $(SYNTH_OUTPUTS) \
	  --log build/$(design)/logs/synth.log \
	  -- $(SYNTH_RUN) $(design)

$(LEVELS:%=eq-%): eq-%: synth-%
	@$(STAGE) eq-$* \
	  --in $(SYNTH_OUTPUTS) $(EQUIV_SCRIPTS) $(KIT) \
	  --out build/$(design)/eq/report.json \
	  --log build/$(design)/logs/eq.log \
	  -- $(EQUIV_RUN) $(design)

# Equivalence of the routed netlists
# The reference is written again from the RTL without scan_out, so the RTL and setup files are inputs too.
.PHONY: eq-final $(LEVELS:%=eq-final-%)
eq-final: $(LEVELS:%=eq-final-%)

$(LEVELS:%=eq-final-%): eq-final-%: synth-% finish-%
	@$(STAGE) eq-final-$* \
	  --in build/$(design)/final.v $(SYNTH_OUTPUTS) $(RTL) $(SETUP) $(EQUIV_SCRIPTS) $(KIT) \
	  --out build/$(design)/eq_final/report.json \
	  --log build/$(design)/logs/eq_final.log \
	  -- $(EQUIV_RUN) $(design) final

# Place and route
# The top reads the slice through its abstract and timing views.
PNR_INPUTS = constraints/$(design).*.sdc constraints/$(design).sdc $(wildcard flow/lib/*.tcl) $(wildcard flow/$(design)/*.tcl) $(KIT) $(PNR_HOOKS)
BLOCK_VIEWS_top := build/cce_slice/views build/cce_slice/reports/place_ir.rpt

floorplan-slice: synth-slice
floorplan-top: synth-top views-slice
$(LEVELS:%=floorplan-%): floorplan-%:
	@$(STAGE) floorplan-$* \
	  --in build/$(design)/synth/$(design).v $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/floorplan.odb build/$(design)/floorplan.def \
	  --log build/$(design)/logs/floorplan.log \
	  -- env LEVEL=$(design) $(PNR_RUN) flow/$(design)/floorplan.tcl

$(LEVELS:%=place-%): place-%: floorplan-%
	@$(STAGE) place-$* \
	  --in build/$(design)/floorplan.odb $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/place.odb build/$(design)/place.def \
	  --log build/$(design)/logs/place.log \
	  -- env LEVEL=$(design) $(PNR_RUN) flow/$(design)/place.tcl

$(LEVELS:%=clock-%): clock-%: place-%
	@$(STAGE) clock-$* \
	  --in build/$(design)/place.odb $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/cts.odb build/$(design)/cts.def \
	  --log build/$(design)/logs/clock.log \
	  -- env LEVEL=$(design) $(PNR_RUN) flow/$(design)/clock.tcl

# Routing, fill and stream
route-slice route-top: route-%: clock-%
	@$(STAGE) route-$* \
	  --in build/$(design)/cts.odb $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/route.odb build/$(design)/route.def \
	  --log build/$(design)/logs/route.log \
	  -- env LEVEL=$(design) $(PNR_RUN) flow/$(design)/route.tcl

finish-slice finish-top: finish-%: route-%
	@$(STAGE) finish-$* \
	  --in build/$(design)/route.odb $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out $(addprefix build/$(design)/final.,odb def v spef) \
	  --log build/$(design)/logs/finish.log \
	  -- env LEVEL=$(design) $(PNR_RUN) flow/$(design)/finish.tcl

gds-slice: gds-%: finish-%
	@$(STAGE) gds-$* \
	  --in build/$(design)/final.def flow/lib/gds.py \
	  --out build/$(design)/final.gds \
	  --log build/$(design)/logs/gds.log \
	  -- $(KLAYOUT) -zz -r flow/lib/gds.py -rd def=build/$(design)/final.def -rd out=build/$(design)/final.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty=fakeregfile_128x64

# The top streams the slice layout into its eight instances.
gds-top: finish-top gds-slice
	@$(STAGE) gds-top \
	  --in build/cce_top/final.def build/cce_slice/final.gds build/cce_slice/views/cce_slice.lef flow/lib/gds.py \
	  --out build/cce_top/final.gds \
	  --log build/cce_top/logs/gds.log \
	  -- $(KLAYOUT) -zz -r flow/lib/gds.py -rd def=build/cce_top/final.def -rd out=build/cce_top/final.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty=fakeregfile_128x64 \
	    -rd blocks=build/cce_slice/views/cce_slice.lef:build/cce_slice/final.gds

# An ECO runs on request, for example make eco-slice ECO=edits.tcl ECO_FROM=cts
ECO_FROM ?= cts
$(LEVELS:%=eco-%): eco-%: clock-%
	@test -n "$(ECO)" || { echo "eco-$*: name the edit script with ECO=FILE" >&2; exit 2; }
	@$(STAGE) eco-$* \
	  --in build/$(design)/$(ECO_FROM).odb $(ECO) $(PNR_INPUTS) $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/eco.odb build/$(design)/eco.def \
	  --log build/$(design)/logs/eco.log \
	  -- env LEVEL=$(design) ECO=$(ECO) ECO_FROM=$(ECO_FROM) $(PNR_RUN) flow/$(design)/eco.tcl

# Timing ECO at 1.35 GHz
# Each round starts from its level's routed database at 1.30 GHz, which the stages above
# rebuild as they were, and writes the raised level to build/LEVEL_eco. The top's round reads
# the slice's views after the slice's round.
.PHONY: eco eco-bench eco-round-slice eco-round-top eco-views-slice $(SLICE_CORNERS:%=eco-views-slice-%) eco-gds-slice eco-gds-top
eco: eco-bench eco-gds-slice eco-gds-top eco-views-slice

# Testbench of the raised levels: the frozen testbench with the patches in eco/ applied to a copy
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco-bench:
	@$(STAGE) eco-bench \
	  --in $(wildcard tb/*.sv) $(ECO_PATCHES) \
	  --out build/eco/tb/cce_tb.sv build/eco/tb/cce_tb_tracker.sv \
	  --log build/eco/logs/bench.log \
	  -- sh -c 'rm -rf build/eco/tb && mkdir -p build/eco && cp -r tb build/eco/tb && \
	    for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -d build/eco --no-backup-if-mismatch < $$patch || exit 1; done'

ECO_INPUTS = constraints/eco/$(design).func.sdc constraints/$(design).sdc flow/eco/round.tcl flow/eco/$(design).tcl \
  $(wildcard flow/lib/*.tcl) flow/$(design)/setup.tcl $(KIT) $(ECO_HOOKS)
ECO_VIEWS_top := $(SLICE_CORNERS:%=build/cce_slice_eco/views/cce_slice_%.lib)

eco-round-slice: finish-slice
eco-round-top: finish-top eco-views-slice
eco-round-slice eco-round-top: eco-round-%:
	@$(STAGE) eco-round-$* \
	  --in build/$(design)/final.odb $(ECO_INPUTS) $(ECO_VIEWS_$*) \
	  --out $(addprefix build/$(design)_eco/final.,odb def v spef) \
	  --log build/$(design)_eco/logs/eco.log \
	  -- env LEVEL=$(design) PNR_HOOKS=$(ECO_HOOKS) $(PNR_RUN) flow/eco/round.tcl

eco-views-slice: $(SLICE_CORNERS:%=eco-views-slice-%)
$(SLICE_CORNERS:%=eco-views-slice-%): eco-views-slice-%: eco-round-slice
	@$(STAGE) eco-views-slice-$* \
	  --in build/cce_slice_eco/final.odb build/cce_slice_eco/final.spef constraints/eco/cce_slice.func.sdc \
	    constraints/cce_slice.sdc flow/eco/views.tcl flow/eco/cce_slice.tcl $(wildcard flow/lib/*.tcl) \
	    flow/cce_slice/setup.tcl $(KIT) \
	  --out build/cce_slice_eco/views/cce_slice_$*.lib $(if $(filter SS,$*),build/cce_slice_eco/views/cce_slice.lef) \
	  --log build/cce_slice_eco/logs/views_$*.log \
	  -- env LEVEL=cce_slice CORNER=$* $(PNR_RUN) flow/eco/views.tcl

eco-gds-slice: eco-round-slice
	@$(STAGE) eco-gds-slice \
	  --in build/cce_slice_eco/final.def flow/lib/gds.py \
	  --out build/cce_slice_eco/final.gds \
	  --log build/cce_slice_eco/logs/gds.log \
	  -- $(KLAYOUT) -zz -r flow/lib/gds.py -rd def=build/cce_slice_eco/final.def -rd out=build/cce_slice_eco/final.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty=fakeregfile_128x64

eco-gds-top: eco-round-top eco-gds-slice
	@$(STAGE) eco-gds-top \
	  --in build/cce_top_eco/final.def build/cce_slice_eco/final.gds build/cce_slice_eco/views/cce_slice.lef flow/lib/gds.py \
	  --out build/cce_top_eco/final.gds \
	  --log build/cce_top_eco/logs/gds.log \
	  -- $(KLAYOUT) -zz -r flow/lib/gds.py -rd def=build/cce_top_eco/final.def -rd out=build/cce_top_eco/final.gds \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty=fakeregfile_128x64 \
	    -rd blocks=build/cce_slice_eco/views/cce_slice.lef:build/cce_slice_eco/final.gds

# Equivalence of each ECO netlist against the RTL, and flat timing of the raised top
.PHONY: eq-eco $(LEVELS:%=eq-eco-%) flat-timing-eco
eq-eco: $(LEVELS:%=eq-eco-%)
$(LEVELS:%=eq-eco-%): eq-eco-%: synth-% eco-round-%
	@$(STAGE) eq-eco-$* \
	  --in build/$(design)_eco/final.v $(SYNTH_OUTPUTS) $(RTL) $(SETUP) $(EQUIV_SCRIPTS) $(KIT) \
	  --out build/$(design)_eco/eq/report.json \
	  --log build/$(design)_eco/logs/eq.log \
	  -- $(EQUIV_RUN) $(design) eco

# One-page log of the ECO round's changes, with the full lists, committed under runs/eco
.PHONY: eco-log
eco-log: eco-round-slice eco-round-top
	python3 scripts/eco_log.py build runs/eco 1

flat-timing-eco: eco-round-slice eco-round-top
	FLAT_VARIANT=eco PNR_RUN="$(PNR_RUN)" python3 scripts/flat_timing.py . build/flat_eco

# Slice abstract and timing views, one session a corner
views-slice: $(SLICE_CORNERS:%=views-slice-%)
$(SLICE_CORNERS:%=views-slice-%): views-slice-%: finish-slice
	@$(STAGE) views-slice-$* \
	  --in build/cce_slice/final.odb build/cce_slice/final.spef constraints/cce_slice.func.sdc constraints/cce_slice.sdc \
	    $(wildcard flow/lib/*.tcl) $(wildcard flow/cce_slice/*.tcl) $(KIT) \
	  --out build/cce_slice/views/cce_slice_$*.lib $(if $(filter SS,$*),build/cce_slice/views/cce_slice.lef) \
	  --log build/cce_slice/logs/views_$*.log \
	  -- env LEVEL=cce_slice CORNER=$* $(PNR_RUN) flow/lib/views.tcl

# Slice abstract for the top's sign-off, with its supply pins split at the top's straps
abstract-slice: finish-slice
	@$(STAGE) abstract-slice \
	  --in build/cce_slice/final.odb flow/abstract/supply_pins.tcl flow/lib/setup.tcl flow/cce_slice/setup.tcl $(KIT) \
	  --out build/cce_slice/abstract/cce_slice.lef \
	  --log build/cce_slice/logs/abstract.log \
	  -- env LEVEL=cce_slice $(PNR_RUN) flow/abstract/supply_pins.tcl

# Pictures and floorplan checks
$(LEVELS:%=picture-%): picture-%: place-%
	@$(STAGE) picture-$* \
	  --in build/$(design)/place.def $(SETUP) scripts/picture.tcl $(BLOCK_VIEWS_$*) \
	  --out build/$(design)/reports/$(design).png \
	  --log build/$(design)/logs/picture.log \
	  -- env LEVEL=$(design) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl

# The top's sign-off configuration holds a copy of the bump list that its floorplan writes
.PHONY: power-sources
power-sources: floorplan-top
	cmp signoff/cce_top.power.toml build/cce_top/reports/power_sources.toml

$(LEVELS:%=check-%): check-%: place-%
	@$(STAGE) check-$* \
	  --in build/$(design)/place.odb $(SETUP) $(wildcard scripts/check_floorplan.*) \
	  --log build/$(design)/logs/check.log \
	  -- env LEVEL=$(design) $(PNR_RUN) scripts/check_floorplan.tcl

# Four-state reset runs, on the RTL and on the synthesized netlists with their inferred clock gates
reset-x:
	SIM_RUN="$(SIM_RUN)" bash tests/reset_x/run.sh . build/reset_x

reset-x-netlist: synth-slice synth-top
	SIM_RUN="$(SIM_RUN)" bash tests/reset_x/run.sh --netlist build/cce_slice/synth/cce_slice.v build/cce_top/synth/cce_top.v \
	  . build/reset_x_netlist

# Scan shift through every chain of the placed netlists, the top's with the slice's inside
$(LEVELS:%=scan-netlist-%): scan-netlist-%: place-%
	@$(STAGE) scan-netlist-$* \
	  --in build/$(design)/place.odb tests/scan_shift/netlist.tcl \
	  --out build/$(design)/scan/place.v \
	  --log build/$(design)/logs/scan_netlist.log \
	  -- env DB=build/$(design)/place.odb OUT=build/$(design)/scan/place.v $(PNR_RUN) tests/scan_shift/netlist.tcl

scan-shift: $(LEVELS:%=scan-netlist-%)
	SIM_RUN="$(SIM_RUN)" bash tests/scan_shift/run.sh slice build/cce_slice/scan/place.v "" build/scan_shift/slice
	SIM_RUN="$(SIM_RUN)" bash tests/scan_shift/run.sh top build/cce_top/scan/place.v build/cce_slice/scan/place.v build/scan_shift/top

# Routed-level checks of each mode
MODES := func shift
CHECK_INPUTS = flow/lib/final_checks.tcl flow/lib/report.tcl flow/lib/floorplan.tcl constraints/cce_$(1).*.sdc \
  constraints/cce_$(1).sdc flow/cce_$(1)/setup.tcl $(KIT)
define final_checks_rule
final-checks-$(1)-$(2): finish-$(1)
	@$$(STAGE) final-checks-$(1)-$(2) \
	  --in build/cce_$(1)/final.odb build/cce_$(1)/final.spef $(call CHECK_INPUTS,$(1)) $$(BLOCK_VIEWS_$(1)) \
	  --out build/cce_$(1)/reports/final_checks_$(2).rpt \
	  --log build/cce_$(1)/logs/final_checks_$(2).log \
	  -- env LEVEL=cce_$(1) MODE=$(2) $$(PNR_RUN) flow/lib/final_checks.tcl
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call final_checks_rule,$(level),$(mode)))))
final-checks: $(foreach mode,$(MODES),$(LEVELS:%=final-checks-%-$(mode)))

# Flat timing of the routed top with every slice's netlist and parasitics in place
# It rebuilds nothing, so run finish-top and finish-slice first.
FLAT_INPUTS := $(KIT) $(addprefix build/cce_top/final.,v spef) $(addprefix build/cce_slice/final.,v spef)

.PHONY: flat-timing
flat-timing:
	@missing="$(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS))"; \
	  test -z "$$missing" || { echo "flat-timing: missing $$missing, run make finish-top first" >&2; exit 1; }
	PNR_RUN="$(PNR_RUN)" python3 scripts/flat_timing.py . build/flat

# Flow gate: negative slack, router violations, unmatched constraints, unconstrained
# endpoints, unrouted nets or unconnected supplies that signoff/pending does not list
gate: final-checks
	python3 scripts/flow_gate.py

# Function checks of the sign-off command on the RTL and testbench
# The top's design holds the slice's RTL too, so its mutants and coverage span every module.
# Coverage runs from RTL freeze on.
FUNCTION_CHECKS_top ?= lock,design,bench,mutants,goals,coverage
FUNCTION_CHECKS_slice ?= lock,design,bench
$(LEVELS:%=function-%): function-%:
	$(SIGNOFF) run signoff/$(design).toml --only $(FUNCTION_CHECKS_$*) --out build/signoff/$(design).function

# Early sign-off of the constraints and taps on the placed database
early-top: views-slice abstract-slice
$(LEVELS:%=early-%): early-%: place-%
	@$(STAGE) early-$* \
	  --in build/$(design)/place.def constraints/$(design).*.sdc constraints/$(design).sdc \
	    $(wildcard signoff/$(design)*.toml) design.json designs/cce_slice.json \
	  --log build/$(design)/logs/early.log \
	  -- $(SIGNOFF) run signoff/$(design).toml --early build/$(design)/place.def --out build/signoff/$(design).early

clean:
	rm -rf build/kit build/stamps $(LEVELS:%=build/cce_%)
