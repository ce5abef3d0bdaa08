# =============================================================================
# Makefile : build, layout and check targets of hmc
# =============================================================================

SHELL        := /bin/bash
NUM_CORES    ?= 4
ROUTE_CORES  ?= $(NUM_CORES)
PYTHON       ?= python3
BUILD        := build/hmc
STAMPS       := $(BUILD)/stamps

RTL_FILES    ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
FUNC_SDC     := constraints/func.sdc

# Wire capacitance at the slow and fast corners against the typical
# extraction, the maximum and minimum RC that sign-off times with
CAP_FACTORS  := slow 1.12 fast 0.88

# Sign-off configuration, outline, macro places and pin segments of the level
LEVEL        ?= hmc
PLAN         ?= flow/plan_$(LEVEL).tcl
export HMC_PLAN := $(abspath $(PLAN))

# Synthesis keeps the connection points of a later metal change
ECO_POINTS   ?= 1

# Core clock period and the bound on crossings and asynchronous inputs, for
# a level that differs from hmc's 8.333 and 8.0 ns (constraints/func.sdc and
# constraints/hmc_common.sdc read them from the environment)
CLK_PERIOD   ?=
CROSSING_NS  ?=
export HMC_CLK_PERIOD  := $(CLK_PERIOD)
export HMC_CROSSING_NS := $(CROSSING_NS)
LEVEL_TIMING  = $(CLK_PERIOD) $(CROSSING_NS)

# Lead of the SRAM macros' clock over the registers' at the slow corner, for
# a level that needs other than flow/macro_clock.tcl's 0.50 ns
MACRO_LEAD   ?=
export HMC_MACRO_LEAD := $(MACRO_LEAD)

# Repair settings of the flow that a level may give on its make line
REPAIR_WORDS  = $(SKIP_PIN_SWAP) $(SETUP_SLACK_MARGIN)

# Hold uncertainty at the macro clock pins in the flow's own repair, for a
# level that needs more than the constraints give (none for hmc)
MACRO_HOLD_UNCERTAINTY ?=
export HMC_MACRO_HOLD_UNCERTAINTY := $(MACRO_HOLD_UNCERTAINTY)
SDC_FILES    := $(wildcard constraints/*.sdc)

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist \
                RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
LEFS         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)

include tools/tools.mk

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage runs again only when the contents of its inputs, or the words
# given, differ from those recorded in its stamp; file dates do not count.
# $(call stage,NAME,INPUT FILES,WORDS,OUTPUT FILES)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory do-$(1) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

SYNTH_INPUTS     = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk scripts/cell_count.py
EQUIV_INPUTS     = $(RTL_FILES) $(EQUIV_TOOL_FILES)
FLOORPLAN_INPUTS = $(BUILD)/synth/hmc.v $(SDC_FILES) tools/tools.mk flow/config.mk flow/floorplan.tcl $(PLAN) \
                   flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/tracks.tcl flow/export.tcl
PLACE_INPUTS     = $(BUILD)/floorplan/hmc.odb tools/tools.mk flow/config.mk flow/pins.tcl $(PLAN) \
                   flow/place_post.tcl flow/spares.tcl flow/scan_stitch.tcl flow/supplies.tcl \
                   flow/timing.tcl
IMAGE_INPUTS     = $(BUILD)/place/hmc.def flow/image.tcl
REPORT_INPUTS    = $(SDC_FILES) tools/tools.mk flow/config.mk flow/export.tcl flow/report.tcl \
                   flow/extraction.tcl flow/arrival.tcl flow/image.tcl
CTS_INPUTS       = $(BUILD)/place/hmc.odb $(REPORT_INPUTS) flow/cts_pre.tcl flow/cts_post.tcl \
                   flow/macro_clock.tcl flow/macro_hold.tcl
ROUTE_INPUTS     = $(BUILD)/cts/hmc.odb $(BUILD)/cts/hmc.sdc $(REPORT_INPUTS) flow/grt_pre.tcl flow/macro_hold.tcl \
                   flow/drt_post.tcl flow/wire_pieces.tcl
FINAL_INPUTS     = $(BUILD)/route/hmc.odb $(BUILD)/route/hmc.sdc $(REPORT_INPUTS)

.PHONY: synth floorplan place cts route final equiv equiv-place image check-floorplan layout-checks ci-flow

# -----------------------------------------------------------------------------
# Synthesis and equivalence
# -----------------------------------------------------------------------------

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RTL_FILES) $(ECO_POINTS) $(LEVEL_TIMING),$(BUILD)/synth/hmc.v)

equiv: synth
	$(call stage,equiv-synth,$(BUILD)/synth/hmc.v $(EQUIV_INPUTS),$(RTL_FILES),$(BUILD)/equiv/synth/run.log)

equiv-place: place
	$(call stage,equiv-place,$(BUILD)/place/hmc.v $(EQUIV_INPUTS) tools/drop_port.py,$(RTL_FILES),$(BUILD)/equiv/place/run.log)

equiv-final: final
	$(call stage,equiv-final,$(BUILD)/place/hmc.v $(BUILD)/final/hmc.v $(EQUIV_INPUTS) tools/drop_port.py,$(RTL_FILES),$(BUILD)/equiv/final/run.log)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(LEVEL_TIMING),$(BUILD)/floorplan/hmc.def)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(LEVEL_TIMING),$(BUILD)/place/hmc.def $(BUILD)/scan/chains.txt)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(MACRO_HOLD_UNCERTAINTY) $(LEVEL_TIMING) $(MACRO_LEAD) $(REPAIR_WORDS),$(BUILD)/cts/hmc.def)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(MACRO_HOLD_UNCERTAINTY) $(LEVEL_TIMING) $(REPAIR_WORDS),$(BUILD)/route/hmc.def)

final: route
	$(call stage,final,$(FINAL_INPUTS),$(LEVEL_TIMING),$(BUILD)/final/hmc.def $(BUILD)/final/hmc.gds $(BUILD)/final/hmc.v)

image: place
	$(call stage,image,$(IMAGE_INPUTS),,$(BUILD)/place/hmc.png)

# $(call picture,STAGE)
define picture
	HMC_LEFS="$(LEFS)" HMC_DEF=$(BUILD)/$(1)/hmc.def HMC_IMAGE=$(BUILD)/$(1)/hmc.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -exit flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1
endef

.PHONY: do-image
do-image:
	$(call picture,place)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Clock skew, insertion delay and the macros' lead, on the final layout
check-clocks: final
	@$(MAKE) --no-print-directory do-check-clocks

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/hmc.def \
	  --global-def $(BUILD)/place/global.def --chains $(BUILD)/scan/chains.txt \
	  --config flow/config.mk --floorplan $(PLAN) --lef $(LEFS)

# Spare reach and share on the final layout
.PHONY: check-spares
check-spares: final
	$(PYTHON) scripts/check_floorplan.py --spares-only --def $(BUILD)/final/hmc.def --lef $(LEFS)

layout-checks: place
	@$(MAKE) --no-print-directory do-layout-checks

# -----------------------------------------------------------------------------
# Power estimate
# -----------------------------------------------------------------------------

# Activity of the workload run on the level's RTL, and the power of a
# placed or routed layout with it, at the typical corner in functional mode.
# STAGE=place (default) reads the placement with its wire estimates,
# STAGE=route the global route, STAGE=final the final layout with its
# typical extraction, and DB=PATH any database (WIRES=placement, global or
# extracted, SPEF=PATH for the last). ACTIVITY=PATH takes another activity
# file in place of the level's own. Neither target rebuilds a layout.
POWER_OUT      = $(BUILD)/power
POWER_WRITTEN  = $(POWER_OUT)/activity.tcl
POWER_ACTIVITY = $(or $(ACTIVITY),$(POWER_WRITTEN))
POWER_TB       = $(if $(wildcard $(BUILD)/src/tb/hmc_tb.sv),$(BUILD)/src/tb,tb)
POWER_CASES    = $(if $(filter hmc hmc_b,$(LEVEL)),tests/cases,tests/cases/hmc8)
POWER_PLUSARGS = +test=workload +cases=$(POWER_CASES) +period_ns=$(or $(CLK_PERIOD),8.333)
POWER_INPUTS   = $(RTL_FILES) $(POWER_TB)/hmc_tb_pkg.sv $(POWER_TB)/hmc_tb.sv $(MACRO_MODELS) \
                 $(wildcard $(POWER_CASES)/*.hex) tools/tools.mk scripts/vcd_activity.py

STAGE         ?= place
DB            ?=
WIRES         ?=
SPEF          ?=
POWER_DB       = $(or $(DB),$(if $(filter route,$(STAGE)),$(ORFS_RESULTS)/5_1_grt.odb,$(BUILD)/$(STAGE)/hmc.odb))
POWER_WIRES    = $(or $(WIRES),$(if $(DB),placement,$(if $(filter place,$(STAGE)),placement,$(if $(filter route,$(STAGE)),global,extracted))))
POWER_SPEF     = $(or $(SPEF),$(BUILD)/final/hmc.spef)
POWER_REPORT   = $(POWER_OUT)/estimate_$(if $(DB),$(subst /,_,$(basename $(DB))),$(STAGE))_$(POWER_WIRES).txt

.PHONY: power-activity power-estimate

power-activity: STAMPS = $(POWER_OUT)/stamps
power-activity:
	$(call stage,power-activity,$(POWER_INPUTS),$(POWER_PLUSARGS),$(POWER_WRITTEN))

power-estimate: $(if $(ACTIVITY),,power-activity)
	@test -f "$(POWER_DB)" || { echo "FAIL no database $(POWER_DB)"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@$(call layout_script,flow/power_estimate.tcl,$(POWER_REPORT),HMC_LIBS="$(TYP_LIBS)" HMC_DB=$(POWER_DB) \
	  HMC_WIRES=$(POWER_WIRES) HMC_SPEF=$(POWER_SPEF) HMC_ACTIVITY=$(POWER_ACTIVITY)); status=$$?; \
	  grep -E "^(estimate|activity|annotated|capped|flip-flop|  not|clock port|group|clock network|registers|combinational|macros|total)" \
	    $(POWER_REPORT); \
	  [ $$status -eq 0 ] || { grep -E "ERROR|Error" $(POWER_REPORT) || tail -5 $(POWER_REPORT); echo "FAIL power estimate of $(POWER_DB)"; exit 1; }

# The invariants that make the evaluator's output clock gate exact, proved
# by k-induction on the level's RTL from reset (tests/formal). Only a proof
# passes: a failed or undecided one fails.
PROOF_OUT  = $(BUILD)/formal
PROOF_RTL  = $(dir $(firstword $(filter %/hmc_evaluator.sv,$(RTL_FILES))))

.PHONY: output-proof
output-proof:
	@test -n "$(PROOF_RTL)" || { echo "FAIL no hmc_evaluator.sv among the RTL files"; exit 1; }
	@rm -rf $(PROOF_OUT) && mkdir -p $(PROOF_OUT)
	@sed -e 's|@RTL@|$(abspath $(PROOF_RTL))|' -e 's|@FORMAL@|$(abspath tests/formal)|' \
	  tests/formal/output_gate.sby > $(PROOF_OUT)/output_gate.sby
	@(cd $(PROOF_OUT) && timeout 600 sby -f output_gate.sby > output_gate.log 2>&1); \
	  grep -E "summary: (engine|successful|failed)|DONE" $(PROOF_OUT)/output_gate.log | sed 's/^SBY *[0-9:]* //'; \
	  grep -q "DONE (PASS" $(PROOF_OUT)/output_gate.log || { echo "FAIL output-proof of $(LEVEL)"; exit 1; }
	@echo "PASS output-proof of $(LEVEL)"

# Power by group, unit, macro and register, from the power check of a
# sign-off run (the level's whole sign-off unless POWER_RUN names another)
POWER_RUN ?= build/signoff/$(LEVEL)
BREAKDOWN_OUT = $(BUILD)/reports/power_$(notdir $(POWER_RUN)).txt

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/reports
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --netlist $(BUILD)/final/hmc.v > $(BREAKDOWN_OUT) || \
	  { tail -3 $(BREAKDOWN_OUT); exit 1; }
	@echo "power-breakdown: $(BREAKDOWN_OUT)"

# Longest row fills of the patch window on the level's RTL, with packets
# and shots at every II (tests/measure/fill_tb.sv): make fill-times, make
# revb-fill-times, make hmc8-fill-times. A measurement, not a check.
FILL_OUT    = $(BUILD)/reports/fill_times
FILL_MODES ?= 0 1 2 3 4 5 6 7 8 9
FILL_ROUNDS ?= 1500

# Modes plus 10 set REWRITE. Revision A allows rewrites only while no shots
# stream (datasheet 5.4), so its runs with REWRITE set are those without shots.
FILL_BUSY = 0 1 2 $(if $(filter hmc,$(LEVEL)),,10 11 12)
FILL_IDLE = 3 4 5 6 7 8 9 $(if $(filter hmc,$(LEVEL)),14 16,13 14 15 16 17 18 19)

.PHONY: fill-times revb-fill-times
fill-times:
	@$(MAKE) --no-print-directory FILL_MODES="$(FILL_BUSY)" FILL_ROUNDS=1500 do-fill-times
	@$(MAKE) --no-print-directory FILL_MODES="$(FILL_IDLE)" FILL_ROUNDS=400 FILL_OUT=$(FILL_OUT)/idle do-fill-times

revb-fill-times: revb-sources
	@$(MAKE) --no-print-directory LEVEL=hmc_b BUILD=$(REVB) RTL_FILES="$(REVB_RTL)" fill-times

# Refresher properties (tests/refresher/) under the traffic of mode 0 of the
# fill measurement, on the level's RTL. Any $error fails it.
.PHONY: window-props revb-window-props
window-props:
	@$(MAKE) --no-print-directory FILL_MODES=0 FILL_ROUNDS=600 FILL_OUT=$(BUILD)/reports/window_props \
	  RTL_FILES="$(RTL_FILES) tests/refresher/hmc_refresher_props.sv" do-fill-times
	@echo "PASS window-props of $(LEVEL)"

revb-window-props: revb-sources
	@$(MAKE) --no-print-directory LEVEL=hmc_b BUILD=$(REVB) RTL_FILES="$(REVB_RTL)" window-props

# Worst setup slack by start and end unit of the placement
.PHONY: path-groups path-groups-final
path-groups: place
	@$(MAKE) --no-print-directory do-path-groups

# Worst setup and hold slack by start and end unit of the final layout
path-groups-final: final
	@$(MAKE) --no-print-directory do-path-groups-final

# Reset assertion through the flip-flops' reset pins to the output ports,
# at the slow and the fast corner, one a session with the views' wires. It
# reads the final layout and its views as they are and never rebuilds them.
RESET_PORTS ?= shot_ready corr_valid sens_cap_ready sens_opt_ready
RESET_OUT    = $(BUILD)/reset

# A corner passes only with exit status 0 and its closing line of no failures
# $(call reset_arrival,CORNER,LIBRARIES)
define reset_arrival
	$(call layout_script,flow/reset_arrival.tcl,$(RESET_OUT)/reset_$(1).txt,HMC_LIBS="$(2)" HMC_CORNER=$(1) \
	  HMC_DB=$(BUILD)/final/hmc.odb HMC_SPEF=$(VIEWS)/hmc_$(1).spef HMC_RESET_PORTS="$(RESET_PORTS)"); status=$$?; \
	  grep -E "^(PASS|FAIL|corner)" $(RESET_OUT)/reset_$(1).txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^corner $(1): 0 of the checks failed" $(RESET_OUT)/reset_$(1).txt; then \
	    grep -q "^corner $(1): [0-9]* of the checks failed" $(RESET_OUT)/reset_$(1).txt || tail -5 $(RESET_OUT)/reset_$(1).txt; \
	    false; fi
endef

.PHONY: reset-arrival
reset-arrival:
	@test -f $(BUILD)/final/hmc.odb || { echo "FAIL no final layout in $(BUILD)/final"; exit 1; }
	@cmp -s $(BUILD)/final/hmc.v $(VIEWS)/hmc.v || { echo "FAIL no views of the final layout in $(VIEWS)"; exit 1; }
	@mkdir -p $(RESET_OUT)
	@echo "reset-arrival: $(LEVEL), $(BUILD)/final/hmc.odb"
	@$(call reset_arrival,slow,$(SLOW_LIBS))
	@$(call reset_arrival,fast,$(FAST_LIBS))

# Shift-mode hold and setup slack of each crossing group, at the slow and
# the fast corner with the views' wires, one a session. BEFORE=COMMIT times
# them under that commit's constraints with the crossings' hold cuts taken
# out. It reads the final layout and its views as they are.
BEFORE       ?=
CROSSING_OUT  = $(BUILD)/reports/crossing_hold$(if $(BEFORE),_before)
CROSSING_SDC  = $(if $(BEFORE),$(CROSSING_OUT)/constraints/shift.sdc,constraints/shift.sdc)

# A corner passes with exit status 0 and no negative slack in any group
# $(call crossing_hold,CORNER,LIBRARIES)
define crossing_hold
	$(call layout_script,flow/crossing_hold.tcl,$(CROSSING_OUT)/$(1).txt,HMC_LIBS="$(2)" HMC_CORNER=$(1) \
	  HMC_DB=$(BUILD)/final/hmc.odb HMC_SPEF=$(VIEWS)/hmc_$(1).spef HMC_SDC=$(CROSSING_SDC)); status=$$?; \
	  grep -E "^(corner|write_pointer|read_pointer|entries|clearing|FAIL|crossing-hold)" $(CROSSING_OUT)/$(1).txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^crossing-hold $(1): 0 of the groups failed" $(CROSSING_OUT)/$(1).txt; then \
	    grep -q "^crossing-hold $(1):" $(CROSSING_OUT)/$(1).txt || tail -5 $(CROSSING_OUT)/$(1).txt; false; fi
endef

.PHONY: crossing-hold
crossing-hold:
	@cmp -s $(BUILD)/final/hmc.v $(VIEWS)/hmc.v || { echo "FAIL no views of the final layout in $(VIEWS)"; exit 1; }
	@rm -rf $(CROSSING_OUT) && mkdir -p $(CROSSING_OUT)/constraints
	@if [ -n "$(BEFORE)" ]; then \
	  for file in shift.sdc hmc_common.sdc; do \
	    git show $(BEFORE):constraints/$$file > $(CROSSING_OUT)/constraints/$$file || exit 1; \
	  done; \
	  sed -i 's|^source constraints/hmc_common.sdc|source $(CROSSING_OUT)/constraints/hmc_common.sdc|' \
	    $(CROSSING_OUT)/constraints/shift.sdc; \
	  sed -i -E '/^ *set_false_path -hold -from \$$(write_gray|read_gray|entries|clearing) /d' \
	    $(CROSSING_OUT)/constraints/hmc_common.sdc; \
	fi
	@$(call crossing_hold,slow,$(SLOW_LIBS)); slow=$$?; \
	$(call crossing_hold,fast,$(FAST_LIBS)); fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ] && echo "PASS crossing-hold of $(LEVEL)" || \
	  { echo "FAIL crossing-hold of $(LEVEL)"; exit 1; }

# Setup slack at the SRAM pins by class, and the worst read and write
# paths, at the slow corner with the views' wires. FROM names another
# build's final layout to be timed under this level's constraints
# (make hmc8f-macro-pins FROM=build/hmc8). It never rebuilds a layout.
MACRO_PINS = $(BUILD)/reports/macro_pins$(if $(FROM),_$(notdir $(FROM))).txt

.PHONY: macro-pins
macro-pins:
	@test -f $(or $(FROM),$(BUILD))/views/hmc_slow.spef || { echo "FAIL no views in $(or $(FROM),$(BUILD))"; exit 1; }
	@mkdir -p $(BUILD)/reports
	$(call layout_script,flow/macro_pins.tcl,$(MACRO_PINS),HMC_LIBS="$(SLOW_LIBS)" \
	  HMC_DB=$(or $(FROM),$(BUILD))/final/hmc.odb HMC_SPEF=$(or $(FROM),$(BUILD))/views/hmc_slow.spef) || \
	  { tail -5 $(MACRO_PINS); exit 1; }
	@grep -E "^(lead|worst|pins|macro-pins)" $(MACRO_PINS)

# Another level's final layout timed under this level's constraints, with
# its setup and hold path groups: the starting picture of a speed grade
# (make hmc8f-retime FROM=build/hmc8). It reads FROM as it is.
FROM ?=
.PHONY: retime
retime:
	@test -f "$(FROM)/final/hmc.odb" || { echo "FAIL no final layout in FROM=$(FROM)"; exit 1; }
	rm -rf $(BUILD)/retime
	mkdir -p $(BUILD)/retime
	cp $(FROM)/final/hmc.odb $(BUILD)/retime/hmc.odb
	$(call timings,$(BUILD)/retime/timing,$(BUILD)/retime/hmc.odb,extracted)
	grep -E "^(corner|worst slack|tns)" $(BUILD)/retime/timing_func.txt
	$(call path_groups,$(BUILD)/retime/path_groups_setup.txt,$(BUILD)/retime/hmc.odb,$(BUILD)/retime/hmc_slow.spef,setup,slow,$(SLOW_LIBS))
	$(call path_groups,$(BUILD)/retime/path_groups_hold.txt,$(BUILD)/retime/hmc.odb,$(BUILD)/retime/hmc_fast.spef,hold,fast,$(FAST_LIBS))

# The sign-off's supply points, at both ends of each top strap of the grid
.PHONY: supplies
supplies: floorplan
	$(PYTHON) scripts/supply_points.py $(BUILD)/floorplan/hmc.def --title $(LEVEL)_supplies.toml \
	  > signoff/$(LEVEL)_supplies.toml

ci-flow: layout-checks
	@$(MAKE) --no-print-directory equiv-place

# -----------------------------------------------------------------------------
# Gate-level checks
# -----------------------------------------------------------------------------

# These read the netlist as it is and never rebuild the layout. The routed
# netlist is taken once it exists, the placed one before.
GATE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/hmc.v) $(BUILD)/place/hmc.v)
SCAN_CHAINS  ?= $(BUILD)/scan/chains.txt
GATE_OUT     ?= $(BUILD)/gate
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS := $(wildcard tests/models/*.sv)
SIM_SEED     ?= 1

.PHONY: scan-sim xcheck

scan-sim: do-scan-sim

xcheck: do-xcheck

# -----------------------------------------------------------------------------
# Reference model, generated files and the testbench
# -----------------------------------------------------------------------------

.PHONY: model-check schedule-check vectors-check vectors bench early ci

model-check:
	$(PYTHON) model/hmc_model.py check

schedule-check:
	$(PYTHON) model/hmc_schedule.py --compare rtl/hmc_schedule_pkg.sv

# Vector folders and the unit count that each is written for
VECTOR_SETS  := tests/cases:6 tests/cases/hmc8:8
VECTOR_CHECK := build/vectors

vectors:
	for set in $(VECTOR_SETS); do \
	  $(PYTHON) model/hmc_vectors.py --units $${set#*:} --out $${set%:*} || exit 1; \
	done

# The committed vectors must be what the generator writes now
vectors-check:
	rm -rf $(VECTOR_CHECK)
	for set in $(VECTOR_SETS); do \
	  folder=$${set%:*}; \
	  mkdir -p $(VECTOR_CHECK)/$$folder; \
	  $(PYTHON) model/hmc_vectors.py --units $${set#*:} --out $(VECTOR_CHECK)/$$folder > /dev/null || exit 1; \
	  for file in $(VECTOR_CHECK)/$$folder/*.hex; do \
	    tail -n +2 $$file | cmp -s - <(tail -n +2 $$folder/$$(basename $$file)) || \
	    { echo "stale vector file: $$folder/$$(basename $$file)"; exit 1; }; \
	  done; \
	done
	@echo "vectors: committed files match the generator"

bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	  --out build/signoff/$(LEVEL).bench

# The testbench alone, without coverage and mutants
.PHONY: bench-only
bench-only:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/$(LEVEL).bench-only

early: place
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/hmc.def --out build/signoff/$(LEVEL).early

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Commands that the build calls, the sign-off's bench simulator included
COMMANDS = signoff verilator openroad klayout patch sby yosys yosys-smtbmc yices-smt2 $(PYTHON) $(TOOL_COMMANDS)

.PHONY: check-commands
check-commands:
	@missing=0; \
	for command in $(COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] && echo "commands: $(words $(COMMANDS)) found"

# Lanes run side by side, the steps of each in turn. The testbench steps are
# long compiles, so each has a lane of its own. Coverage and mutants run on
# hmc's testbench here; hmc8's and hmc8f's are run by their whole sign-offs.
# hmc8f's bench runs hmc8's sources at the 7.407 ns clock, and hmc8c's is
# hmc8's, on the same sources. hmc8lp's bench runs on its own sources, and its
# coverage and mutants run in its whole sign-off, as hmc8's do, because the
# bench's compile alone takes about 14 minutes of the run.
CI_LANES = "bench" "hmc8-bench-only" "hmc8f-bench-only" "revb-bench" "hmc8lp-bench-only" \
           "vectors-check schedule-check model-check ci-flow early check-floorplan scan-sim xcheck \
            hmc8c-early hmc8c-check-floorplan window-props hmc8-window-props" \
           "hmc8-ci-flow hmc8-early hmc8-check-floorplan hmc8f-early" \
           "hmc8lp-tb-check hmc8lp-output-proof hmc8lp-ci-flow hmc8lp-early hmc8lp-check-floorplan"

# The patched sources are made once ahead of the lanes, which then find them
# unchanged
ci:
	@$(MAKE) --no-print-directory revb-sources hmc8-sources hmc8f-sources hmc8c-sources hmc8lp-sources
	$(PYTHON) scripts/ci_lanes.py --cores $(NUM_CORES) --logs build/ci $(CI_LANES)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views are written from the final layout as it is, and this target never
# rebuilds it. check-views reads back views that exist.
VIEWS        := $(BUILD)/views
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_FILES    = hmc.gds hmc.lef hmc.v hmc_func.sdc hmc_shift.sdc \
                $(foreach corner,slow typ fast,hmc_$(corner).lib hmc_$(corner).spef)
VIEW_INPUTS   = $(addprefix $(BUILD)/final/,hmc.odb hmc.gds hmc.v) $(SDC_FILES) tools/tools.mk \
                flow/views.tcl flow/extraction.tcl scripts/check_views.tcl scripts/check_gds.py

.PHONY: views check-views

views: final
	$(call stage,views,$(VIEW_INPUTS),$(CAP_FACTORS) $(LEVEL_TIMING),$(addprefix $(VIEWS)/,$(VIEW_FILES)))

check-views:
	@$(MAKE) --no-print-directory do-check-views

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off of each configuration's final layout, then the
# project's own checks and the hand-off views. Revision B is made from
# revision A's final layout by the ECO stage, and both keep release 1.0's
# layouts.
# SIGNOFF_FLAGS=--release makes each run a release run, which allows no
# open item
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-a signoff-b signoff-hmc8 signoff-hmc8f signoff-hmc8c views-b
signoff: signoff-a signoff-b signoff-hmc8 signoff-hmc8f signoff-hmc8c signoff-hmc8lp
	@$(MAKE) --no-print-directory check-release-layouts

signoff-a: final
	signoff run signoff/hmc.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES)
	@$(MAKE) --no-print-directory equiv-final scan-sim xcheck check-floorplan check-spares check-clocks model-check views \
	  reset-arrival crossing-hold window-props

signoff-b: final
	@$(MAKE) --no-print-directory eco revb-synth
	signoff run signoff/hmc_b.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES)
	@$(MAKE) --no-print-directory revb-checks views-b revb-reset-arrival revb-crossing-hold revb-window-props

# Every configuration keeps the layouts that run 025 signed off, DEF and GDS
RELEASE_LAYOUTS := runs/025_layouts.txt
RELEASE_LEVELS  := hmc hmc_b hmc8 hmc8f hmc8c hmc8lp

.PHONY: check-release-layouts
check-release-layouts:
	$(PYTHON) scripts/layout_digest.py --check $(RELEASE_LAYOUTS) \
	  $(foreach level,$(RELEASE_LEVELS),$(foreach kind,def gds,$(level)/final/hmc.$(kind)=build/$(level)/final/hmc.$(kind)))

# The derivative's checks read its final layout as it is
HMC8_CHECKS = equiv-final scan-sim xcheck check-floorplan check-spares check-clocks views reset-arrival \
              crossing-hold window-props

# The equivalence proof of hmc8's routed netlist runs beside the sign-off,
# which reads the same layout and writes nothing into it
signoff-hmc8:
	@$(MAKE) --no-print-directory hmc8-final
	@mkdir -p $(HMC8)
	$(MAKE) --no-print-directory hmc8-equiv-final > $(HMC8)/equiv-final.log 2>&1 & proof=$$!; \
	signoff run signoff/hmc8.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES); status=$$?; \
	wait $$proof; proved=$$?; grep -E "Verdict|FAIL" $(HMC8)/equiv-final.log; \
	[ $$status -eq 0 ] && [ $$proved -eq 0 ]
	@$(MAKE) --no-print-directory $(addprefix hmc8-,$(filter-out equiv-final,$(HMC8_CHECKS)))

# Revision B's reset arrival, on its final layout and views
.PHONY: revb-reset-arrival
revb-reset-arrival:
	@$(MAKE) --no-print-directory LEVEL=hmc_b PLAN=flow/plan_hmc.tcl BUILD=$(REVB) reset-arrival

# Revision B's shift-mode crossings, on its final layout and views
.PHONY: revb-crossing-hold
revb-crossing-hold:
	@$(MAKE) --no-print-directory LEVEL=hmc_b PLAN=flow/plan_hmc.tcl BUILD=$(REVB) crossing-hold

# Revision B's views come from its final layout alone
views-b:
	@test -f $(REVB)/final/hmc.odb || { echo "FAIL no revision B layout in $(REVB)/final"; exit 1; }
	@$(MAKE) --no-print-directory BUILD=$(REVB) do-views

# -----------------------------------------------------------------------------
# Revision B
# -----------------------------------------------------------------------------

# rtl/ and tb/ stay revision A's. Revision B's copies are patched under the
# build folder, and its design description points at them.
REVB         ?= build/hmc_b
REVB_SRC     := $(REVB)/src
REVB_PATCHES := $(sort $(wildcard eco/*.patch))

# The copies are replaced only where they change, so that a sign-off run
# that reads them can go on beside other targets
# $(call patched_sources,FOLDER,PATCHES)
# Each call patches a copy of its own, so that calls side by side (the CI
# lanes) do not meet.
define patched_sources
	@new=$(1).new.$$$$; rm -rf $$new && mkdir -p $$new && cp -r rtl tb $$new/ && \
	for patch in $(2); do \
	  patch -d $$new -p1 --no-backup-if-mismatch -s < $$patch || { echo "FAIL $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	if diff -r -q $(1) $$new > /dev/null 2>&1; then rm -rf $$new; else rm -rf $(1) && mv $$new $(1) && echo "sources: $(1) written"; fi
endef

# $(call design_description,FOLDER,ARGUMENTS)
define design_description
	@new=$(1)/design.json.new.$$$$; $(PYTHON) scripts/patched_design.py $(2) --out $$new || exit 1; \
	cmp -s $$new $(1)/design.json && rm $$new || mv $$new $(1)/design.json
endef

# Revision B's testbench on its patched RTL
.PHONY: revb-bench
revb-bench: revb-sources
	signoff run signoff/hmc_b.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/hmc_b.bench

.PHONY: revb-sources
revb-sources:
	$(call patched_sources,$(REVB_SRC),$(REVB_PATCHES))
	$(call design_description,$(REVB),--sources $(REVB_SRC))

# -----------------------------------------------------------------------------
# Revision B ECO
# -----------------------------------------------------------------------------

# The ECO starts from revision A's final layout as it is and never rebuilds
# it. Its stamps, lists, layout and checks are kept below REVB.
REVB_RTL      = $(wildcard $(REVB_SRC)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(REVB_SRC)/rtl/*.sv))
REVB_FINAL    = $(addprefix $(REVB)/final/,hmc.odb hmc.def hmc.v hmc.gds hmc.sdc)
ECO_LISTS     = $(REVB)/eco/eco1.txt $(REVB)/eco/eco2.txt
ECO_INPUTS    = $(addprefix $(BUILD)/final/,hmc.odb hmc.sdc timing_func.txt timing_shift.txt) \
                $(REPORT_INPUTS) flow/eco.tcl flow/grt_pre.tcl flow/macro_hold.tcl flow/drt_post.tcl \
                flow/wire_pieces.tcl
ECO_MOST      = 30

.PHONY: eco revb-synth equiv-eco eco-cells xor-base revb-checks

eco: STAMPS := $(REVB)/stamps
eco:
	$(call stage,eco,$(ECO_INPUTS),$(ECO_MOST),$(REVB_FINAL) $(ECO_LISTS))

# Synthesis of the patched RTL, for the sign-off's equivalence check and as
# the earlier netlist of equiv-eco. It
# builds the operators as revision A's synthesis did, because the checker
# left 18 product bits of a multiplier undecided between the routed netlist
# and a free synthesis, and proved them in 13 s against this one.
revb-synth: revb-sources
	@test -f $(BUILD)/synth/choices.txt || { echo "FAIL no choices of revision A's synthesis in $(BUILD)/synth"; exit 1; }
	@$(MAKE) --no-print-directory BUILD=$(REVB) RTL_FILES="$(REVB_RTL)" \
	  SYNTH_LIKE=$(abspath $(BUILD))/synth/choices.txt SYNTH_INPUTS="$(SYNTH_INPUTS) $(BUILD)/synth/choices.txt" synth

equiv-eco: STAMPS := $(REVB)/stamps
equiv-eco: eco revb-synth
	@test -n "$(REVB_RTL)" || { echo "FAIL no patched RTL in $(REVB_SRC), make revb-sources first"; exit 1; }
	$(call stage,equiv-eco,$(REVB)/final/hmc.v $(REVB)/synth/hmc.v $(REVB_RTL) $(EQUIV_TOOL_FILES) \
	  tools/drop_port.py,,$(REVB)/equiv/final/run.log)

eco-cells: eco
	$(PYTHON) scripts/eco_cells.py --before $(BUILD)/final/hmc.v --after $(REVB)/final/hmc.v \
	  --most $(ECO_MOST) $(ECO_LISTS)

xor-base: eco
	$(PYTHON) scripts/xor_base.py --threads $(NUM_CORES) \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(BUILD)/final/hmc.gds $(REVB)/final/hmc.gds

# The project's own checks on revision B. The chains are revision A's, since
# the ECO leaves them as they are.
REVB_CHECKS = revb-scan-sim revb-xcheck revb-check-clocks xor-base eco-cells equiv-eco

.PHONY: $(filter revb-%,$(REVB_CHECKS))
revb-scan-sim:
	@$(MAKE) --no-print-directory GATE_NETLIST=$(REVB)/final/hmc.v SCAN_CHAINS=$(BUILD)/scan/chains.txt \
	  GATE_OUT=$(REVB)/gate do-scan-sim

revb-xcheck:
	@$(MAKE) --no-print-directory GATE_NETLIST=$(REVB)/final/hmc.v GATE_OUT=$(REVB)/gate \
	  RTL_FILES="$(REVB_RTL)" do-xcheck

revb-check-clocks:
	@$(MAKE) --no-print-directory BUILD=$(REVB) CLOCK_DB=$(REVB)/final/hmc.odb do-check-clocks

revb-checks: eco
	@passed=0; failed=0; \
	for step in $(REVB_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Stricter antenna deck
# -----------------------------------------------------------------------------

# The kit's antenna deck passes a net whose driver only a higher metal
# joins. A run-time copy counts no diode area on such a net. It reads the
# GDS as it is and never rebuilds it.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# $(call antenna_strict,GDS,FOLDER,LABEL)
define antenna_strict
	@test -f $(1) || { echo "FAIL no GDS $(1)"; exit 1; }
	@mkdir -p $(2)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(2)/strict.drc
	rm -f $(2)/antenna.lyrdb
	klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd topcell=hmc \
	  -rd report=$(abspath $(2))/antenna.lyrdb > $(2)/antenna.log 2>&1 || { tail -5 $(2)/antenna.log; exit 1; }
	$(PYTHON) scripts/antenna_report.py $(2)/antenna.lyrdb --label $(3)
endef

.PHONY: antenna-strict revb-antenna-strict
antenna-strict:
	$(call antenna_strict,$(BUILD)/final/hmc.gds,$(BUILD)/antenna,$(LEVEL))

revb-antenna-strict:
	$(call antenna_strict,$(REVB)/final/hmc.gds,$(REVB)/antenna,hmc_b)

# -----------------------------------------------------------------------------
# Derivative hmc8
# -----------------------------------------------------------------------------

# Eight multiply-add units and revision B's function in the RTL. Its sources
# are revision A's with revision B's patches and those of hmc8/, applied to
# a copy under the build folder, so that they can be read and diffed as RTL.
HMC8         ?= build/hmc8
HMC8_SRC     := $(HMC8)/src
HMC8_PATCHES := $(REVB_PATCHES) $(sort $(wildcard hmc8/*.patch))
HMC8_RTL      = $(wildcard $(HMC8_SRC)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(HMC8_SRC)/rtl/*.sv))
HMC8_CASES   := tests/cases/hmc8
HMC8_RUNS    := hmc8/runs.txt

# The design description follows revision B's, with the vector runs reading
# the sets written for eight units
.PHONY: hmc8-sources
hmc8-sources:
	$(call patched_sources,$(HMC8_SRC),$(HMC8_PATCHES))
	$(call design_description,$(HMC8),--sources $(HMC8_SRC) --cases $(HMC8_CASES) --runs $(HMC8_RUNS))

# Any target of revision A's flow and checks, on the derivative: make
# hmc8-synth, hmc8-place, hmc8-early, hmc8-check-floorplan and so on
hmc8-%: hmc8-sources
	@$(MAKE) --no-print-directory LEVEL=hmc8 BUILD=$(HMC8) ECO_POINTS=0 MACRO_HOLD_UNCERTAINTY=0.15 \
	  RTL_FILES="$(HMC8_RTL)" $*

# -----------------------------------------------------------------------------
# Speed grade hmc8f
# -----------------------------------------------------------------------------

# hmc8 at 135 MHz in hmc8's outline, pins, macro places, grid and spare plan
# (specification section 15). Its sources are hmc8's with the patches of
# hmc8f/, if any, and clk runs at 7.407 ns in every bench run, gate
# simulation and power workload of its sign-off.
HMC8F         ?= build/hmc8f
HMC8F_SRC     := $(HMC8F)/src
HMC8F_PATCHES := $(HMC8_PATCHES) $(sort $(wildcard hmc8f/*.patch))
HMC8F_RTL      = $(wildcard $(HMC8F_SRC)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(HMC8F_SRC)/rtl/*.sv))
HMC8F_PERIOD  := 7.407
HMC8F_CROSSING:= 7.0

# Settings of the speed grade's flow, which apply to it alone
HMC8F_FLOW     = CLK_PERIOD=$(HMC8F_PERIOD) CROSSING_NS=$(HMC8F_CROSSING) MACRO_HOLD_UNCERTAINTY=0.15 \
                 MACRO_LEAD=0.75 $(HMC8F_REPAIR)

# The repairs after the tree and the global route rebuild cones of logic
# with their pin swaps, which the hints of synthesis then no longer lead
# the equivalence proof through. The speed grade's repairs swap no pins,
# and the repair aims at a setup margin for the extraction that follows.
HMC8F_REPAIR  ?= SKIP_PIN_SWAP=1 SETUP_SLACK_MARGIN=0.05

.PHONY: hmc8f-sources
hmc8f-sources:
	$(call patched_sources,$(HMC8F_SRC),$(HMC8F_PATCHES))
	$(call design_description,$(HMC8F),--sources $(HMC8F_SRC) --cases $(HMC8_CASES) --runs $(HMC8_RUNS) \
	  --period $(HMC8F_PERIOD))

# Any target of revision A's flow and checks, on the speed grade
hmc8f-%: hmc8f-sources
	@$(MAKE) --no-print-directory LEVEL=hmc8f PLAN=flow/plan_hmc8.tcl BUILD=$(HMC8F) ECO_POINTS=0 \
	  $(HMC8F_FLOW) RTL_FILES="$(HMC8F_RTL)" $*

# The speed grade's checks read its final layout as it is. The routed-netlist
# proof and the stricter antenna deck run beside the sign-off, which reads
# the same layout and writes nothing into it.
HMC8F_CHECKS = equiv-final antenna-strict scan-sim xcheck check-floorplan check-spares check-clocks views \
               reset-arrival macro-pins crossing-hold window-props
HMC8F_BESIDE = equiv-final antenna-strict

signoff-hmc8f:
	@$(MAKE) --no-print-directory hmc8f-final
	@mkdir -p $(HMC8F)
	$(MAKE) --no-print-directory hmc8f-equiv-final > $(HMC8F)/equiv-final.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory hmc8f-antenna-strict > $(HMC8F)/antenna-strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/hmc8f.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES); status=$$?; \
	wait $$proof; proved=$$?; grep -E "Verdict|FAIL" $(HMC8F)/equiv-final.log; \
	wait $$antenna; clean=$$?; grep -E "^(PASS|FAIL)" $(HMC8F)/antenna-strict.log; \
	[ $$status -eq 0 ] && [ $$proved -eq 0 ] && [ $$clean -eq 0 ]
	@$(MAKE) --no-print-directory $(addprefix hmc8f-,$(filter-out $(HMC8F_BESIDE),$(HMC8F_CHECKS)))

# -----------------------------------------------------------------------------
# Compact outline hmc8c
# -----------------------------------------------------------------------------

# hmc8 in a die of at most 90% of hmc8's (specification section 16), with
# its own outline, halos, macro places and pin segments in flow/plan_hmc8c.tcl.
# Its sources are hmc8's with the patches of hmc8c/, if any, and its bench
# runs are hmc8's.
HMC8C         ?= build/hmc8c
HMC8C_SRC     := $(HMC8C)/src
HMC8C_PATCHES := $(HMC8_PATCHES) $(sort $(wildcard hmc8c/*.patch))
HMC8C_RTL      = $(wildcard $(HMC8C_SRC)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(HMC8C_SRC)/rtl/*.sv))

# Settings of the compact outline's flow, which apply to it alone
HMC8C_FLOW    ?= MACRO_HOLD_UNCERTAINTY=0.15

.PHONY: hmc8c-sources
hmc8c-sources:
	$(call patched_sources,$(HMC8C_SRC),$(HMC8C_PATCHES))
	$(call design_description,$(HMC8C),--sources $(HMC8C_SRC) --cases $(HMC8_CASES) --runs $(HMC8_RUNS))

# Any target of revision A's flow and checks, on the compact outline
hmc8c-%: hmc8c-sources
	@$(MAKE) --no-print-directory LEVEL=hmc8c PLAN=flow/plan_hmc8c.tcl BUILD=$(HMC8C) ECO_POINTS=0 \
	  $(HMC8C_FLOW) RTL_FILES="$(HMC8C_RTL)" $*

# The compact outline's checks read its final layout as it is; the
# routed-netlist proof and the stricter antenna deck run beside the
# sign-off. The reset arrival and the SRAM pin report read the views' wires.
HMC8C_CHECKS = equiv-final antenna-strict scan-sim xcheck check-floorplan check-spares check-clocks views \
               reset-arrival macro-pins crossing-hold window-props
HMC8C_BESIDE = equiv-final antenna-strict

signoff-hmc8c:
	@$(MAKE) --no-print-directory hmc8c-final
	@mkdir -p $(HMC8C)
	$(MAKE) --no-print-directory hmc8c-equiv-final > $(HMC8C)/equiv-final.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory hmc8c-antenna-strict > $(HMC8C)/antenna-strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/hmc8c.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES); status=$$?; \
	wait $$proof; proved=$$?; grep -E "Verdict|FAIL" $(HMC8C)/equiv-final.log; \
	wait $$antenna; clean=$$?; grep -E "^(PASS|FAIL)" $(HMC8C)/antenna-strict.log; \
	[ $$status -eq 0 ] && [ $$proved -eq 0 ] && [ $$clean -eq 0 ]
	@$(MAKE) --no-print-directory $(addprefix hmc8c-,$(filter-out $(HMC8C_BESIDE),$(HMC8C_CHECKS)))

# -----------------------------------------------------------------------------
# Low-power grade hmc8lp
# -----------------------------------------------------------------------------

# hmc8 at no more than 90% of its power on the workload (specification
# section 17), in hmc8's outline, pins, macro places, grid and spare plan.
# Its sources are hmc8's with the patches of hmc8lp/, which change rtl/
# alone, and its bench runs are hmc8's.
HMC8LP         ?= build/hmc8lp
HMC8LP_SRC     := $(HMC8LP)/src
HMC8LP_PATCHES := $(HMC8_PATCHES) $(sort $(wildcard hmc8lp/*.patch))
HMC8LP_RTL      = $(wildcard $(HMC8LP_SRC)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(HMC8LP_SRC)/rtl/*.sv))

# Settings of the low-power grade's flow, which apply to it alone
HMC8LP_FLOW    ?= MACRO_HOLD_UNCERTAINTY=0.15

.PHONY: hmc8lp-sources hmc8lp-tb-check
hmc8lp-sources:
	$(call patched_sources,$(HMC8LP_SRC),$(HMC8LP_PATCHES))
	$(call design_description,$(HMC8LP),--sources $(HMC8LP_SRC) --cases $(HMC8_CASES) --runs $(HMC8_RUNS))

# The bench of the low-power grade is hmc8's, file for file
hmc8lp-tb-check: hmc8-sources hmc8lp-sources
	@diff -r $(HMC8_SRC)/tb $(HMC8LP_SRC)/tb > /dev/null || { echo "FAIL $(HMC8LP_SRC)/tb differs from $(HMC8_SRC)/tb"; exit 1; }
	@echo "PASS $(HMC8LP_SRC)/tb equals $(HMC8_SRC)/tb"

# Any target of revision A's flow and checks, on the low-power grade
hmc8lp-%: hmc8lp-sources
	@$(MAKE) --no-print-directory LEVEL=hmc8lp PLAN=flow/plan_hmc8.tcl BUILD=$(HMC8LP) ECO_POINTS=0 \
	  $(HMC8LP_FLOW) RTL_FILES="$(HMC8LP_RTL)" $*

# The low-power grade's checks read its final layout as it is; the
# routed-netlist proof and the stricter antenna deck run beside the
# sign-off. The reset arrival and the SRAM pin report read the views' wires.
HMC8LP_CHECKS = equiv-final antenna-strict output-proof scan-sim xcheck check-floorplan check-spares \
                check-clocks views reset-arrival macro-pins crossing-hold window-props
HMC8LP_BESIDE = equiv-final antenna-strict

.PHONY: signoff-hmc8lp
signoff-hmc8lp:
	@$(MAKE) --no-print-directory hmc8lp-final
	@mkdir -p $(HMC8LP)
	$(MAKE) --no-print-directory hmc8lp-equiv-final > $(HMC8LP)/equiv-final.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory hmc8lp-antenna-strict > $(HMC8LP)/antenna-strict.log 2>&1 & antenna=$$!; \
	signoff run signoff/hmc8lp.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES); status=$$?; \
	wait $$proof; proved=$$?; grep -E "Verdict|FAIL" $(HMC8LP)/equiv-final.log; \
	wait $$antenna; clean=$$?; grep -E "^(PASS|FAIL)" $(HMC8LP)/antenna-strict.log; \
	[ $$status -eq 0 ] && [ $$proved -eq 0 ] && [ $$clean -eq 0 ]
	@$(MAKE) --no-print-directory hmc8lp-tb-check $(addprefix hmc8lp-,$(filter-out $(HMC8LP_BESIDE),$(HMC8LP_CHECKS)))
