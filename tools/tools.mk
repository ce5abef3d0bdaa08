# =============================================================================
# tools.mk : gatesyn, laypnr, eqcheck and poppy steps of the build
# =============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck

EQUIV_TOOL_FILES = tools/eqcheck.yaml tools/eqcheck_link.yaml tools/tools.mk

# Commands of these steps, for the Makefile's check of the machine
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)

ORFS_WORK     = $(BUILD)/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/hmc/base
ORFS_LOGS     = $(ORFS_WORK)/logs/ihp-sg13g2/hmc/base

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                HMC_BUILD=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
                HMC_CTS_ARGS='-max_skew $$(HMC_CTS_MAX_SKEW)'

LAYOUT_ENV    = HMC_SLOW_LIBS="$(SLOW_LIBS)" HMC_PLATFORM=$(PLATFORM_DIR) HMC_FLOW=$(CURDIR)/flow \
                HMC_SDC=$(FUNC_SDC) HMC_LEFS="$(LEFS)"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: do-synth
do-synth:
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  SYNTH_ECO_POINTS=$(ECO_POINTS) \
	  $(if $(SYNTH_LIKE),SYNTH_LIKE=$(SYNTH_LIKE)) \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|Warning" $(BUILD)/synth/synth.log || true
	$(PYTHON) scripts/cell_count.py $(BUILD)/synth/hmc.v $(SLOW_LIBS) > $(BUILD)/synth/cells.txt
	cat $(BUILD)/synth/cells.txt

# -----------------------------------------------------------------------------
# Layout, by the flow scripts with laypnr
# -----------------------------------------------------------------------------

.PHONY: do-floorplan do-place do-layout-checks
do-floorplan:
	rm -rf $(ORFS_WORK) $(BUILD)/floorplan
	$(ORFS) floorplan
	mkdir -p $(BUILD)/floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD)/floorplan/hmc.odb
	HMC_DB=$(BUILD)/floorplan/hmc.odb HMC_DEF=$(BUILD)/floorplan/hmc.def \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/export.tcl > $(BUILD)/floorplan/export.log 2>&1

# Earlier results count as current, or the flow would start again from
# synthesis on every call
do-place:
	rm -rf $(ORFS_RESULTS)/3_* $(BUILD)/place $(BUILD)/scan
	$(ORFS) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc \
	  -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc place
	mkdir -p $(BUILD)/place
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(BUILD)/place/global.odb
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/place/hmc.odb
	HMC_DB=$(BUILD)/place/global.odb HMC_DEF=$(BUILD)/place/global.def \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/export.tcl > $(BUILD)/place/export.log 2>&1
	HMC_DB=$(BUILD)/place/hmc.odb HMC_DEF=$(BUILD)/place/hmc.def HMC_NETLIST=$(BUILD)/place/hmc.v \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/export.tcl >> $(BUILD)/place/export.log 2>&1
	$(LAYOUT_ENV) HMC_DB=$(BUILD)/place/hmc.odb \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/timing.tcl > $(BUILD)/place/timing.txt 2>&1
	grep -E "^(wns|tns|worst)" $(BUILD)/place/timing.txt

# -----------------------------------------------------------------------------
# Clock tree, routing and the final layout
# -----------------------------------------------------------------------------

# The extraction engine of laypnr's commit e6c046fa reads 1.2% more wire
# capacitance than sign-off's extractor over revision B, the default engine
# 3.6%, which put the ECO's slow setup slack 0.11 ns under sign-off's.
EXTRACTION_SETUP = set_extraction_version e6c046fa

# Timing of a database in one mode at one corner, added to a report. The
# extracted wires are written beside the report.
# $(call timing,REPORT,DATABASE,WIRES,MODE,CORNER,LIBRARIES)
define timing
	$(LAYOUT_ENV) HMC_LIBS="$(6)" HMC_CORNER=$(5) HMC_SDC=constraints/$(4).sdc HMC_DB=$(2) \
	  HMC_WIRES=$(3) HMC_SPEF=$(dir $(1))hmc.spef HMC_TECH_LEF=$(firstword $(LEFS)) \
	  HMC_CAP_FACTORS="$(CAP_FACTORS)" HMC_EXTRACTION_SETUP="$(EXTRACTION_SETUP)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/report.tcl >> $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# Both modes at both corners, into PREFIX_func.txt and PREFIX_shift.txt
# $(call timings,PREFIX,DATABASE,WIRES)
define timings
	rm -f $(1)_func.txt $(1)_shift.txt
	$(call timing,$(1)_func.txt,$(2),$(3),func,slow,$(SLOW_LIBS))
	$(call timing,$(1)_func.txt,$(2),$(3),func,fast,$(FAST_LIBS))
	$(call timing,$(1)_shift.txt,$(2),$(3),shift,slow,$(SLOW_LIBS))
	$(call timing,$(1)_shift.txt,$(2),$(3),shift,fast,$(FAST_LIBS))
endef

# Each stage leaves its database, constraints, DEF, netlist, timing in both
# modes and a picture.
# $(call save_stage,STAGE,DATABASE,CONSTRAINTS,WIRES)
define save_stage
	mkdir -p $(BUILD)/$(1)
	cp $(ORFS_RESULTS)/$(2) $(BUILD)/$(1)/hmc.odb
	cp $(ORFS_RESULTS)/$(3) $(BUILD)/$(1)/hmc.sdc
	HMC_DB=$(BUILD)/$(1)/hmc.odb HMC_DEF=$(BUILD)/$(1)/hmc.def HMC_NETLIST=$(BUILD)/$(1)/hmc.v \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/export.tcl > $(BUILD)/$(1)/export.log 2>&1
	$(call timings,$(BUILD)/$(1)/timing,$(BUILD)/$(1)/hmc.odb,$(4))
	grep -E "^(corner|worst slack|tns)" $(BUILD)/$(1)/timing_func.txt
	$(call picture,$(1))
endef

# Each stage starts again from the database that the stage before saved
.PHONY: do-cts do-route do-final
do-cts:
	rm -rf $(ORFS_RESULTS)/4_* $(BUILD)/cts
	cp $(BUILD)/place/hmc.odb $(ORFS_RESULTS)/3_place.odb
	cp $(FUNC_SDC) $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	grep -E "CTS-0901|FLW-0963" $(ORFS_LOGS)/4_1_cts.log
	$(call save_stage,cts,4_cts.odb,4_cts.sdc,placement)

# The global route is timed before the detailed route starts
do-route:
	rm -rf $(ORFS_RESULTS)/5_* $(BUILD)/route
	cp $(BUILD)/cts/hmc.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD)/cts/hmc.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	mkdir -p $(BUILD)/route
	$(call timing,$(BUILD)/route/timing_global.txt,$(ORFS_RESULTS)/5_1_grt.odb,global,func,slow,$(SLOW_LIBS))
	$(call timing,$(BUILD)/route/timing_global.txt,$(ORFS_RESULTS)/5_1_grt.odb,global,func,fast,$(FAST_LIBS))
	grep -E "^(corner|worst slack|tns)" $(BUILD)/route/timing_global.txt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(call save_stage,route,5_2_route.odb,5_1_grt.sdc,extracted)

do-final:
	rm -rf $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_* $(BUILD)/final
	cp $(BUILD)/route/hmc.odb $(ORFS_RESULTS)/5_2_route.odb
	cp $(BUILD)/route/hmc.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(call save_stage,final,6_final.odb,6_final.sdc,extracted)
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final/hmc.def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final/hmc.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/hmc.gds

# Worst slack by start and end unit, of one check at one corner
# $(call path_groups,REPORT,DATABASE,WIRES,CHECK,CORNER,LIBRARIES)
# A timing script of the flow on a layout, its output to a log
# $(call layout_script,SCRIPT,LOG,SETTINGS)
define layout_script
	$(LAYOUT_ENV) $(3) $(LAYPNR) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1
endef

define path_groups
	$(LAYOUT_ENV) HMC_LIBS="$(6)" HMC_CORNER=$(5) HMC_CHECK=$(4) HMC_WIRES=$(3) HMC_DB=$(2) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/path_groups.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	sed -n '/^Worst/,$$p' $(1)
endef

# Setup on the placement, and on the final layout setup at the slow corner
# and hold at the fast one, with the wires of its timing reports
.PHONY: do-path-groups do-path-groups-final
do-path-groups:
	$(call path_groups,$(BUILD)/place/path_groups.txt,$(BUILD)/place/hmc.odb,placement,setup,slow,$(SLOW_LIBS))

do-path-groups-final:
	@test -f $(BUILD)/final/hmc_slow.spef -a -f $(BUILD)/final/hmc_fast.spef || \
	  { echo "FAIL no extracted wires in $(BUILD)/final"; exit 1; }
	$(call path_groups,$(BUILD)/final/path_groups_setup.txt,$(BUILD)/final/hmc.odb,$(BUILD)/final/hmc_slow.spef,setup,slow,$(SLOW_LIBS))
	$(call path_groups,$(BUILD)/final/path_groups_hold.txt,$(BUILD)/final/hmc.odb,$(BUILD)/final/hmc_fast.spef,hold,fast,$(FAST_LIBS))

# Warnings of names that match nothing count as failures
do-layout-checks:
	$(LAYOUT_ENV) HMC_DB=$(BUILD)/place/hmc.odb \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/checks.tcl > $(BUILD)/place/checks.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|checks failed" $(BUILD)/place/checks.txt; \
	  if grep -E "STA-[0-9]+\].*(not found|does nothing)" $(BUILD)/place/checks.txt; then \
	    echo "FAIL constraints name objects that do not exist"; exit 1; fi; \
	  exit $$status

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level down.
comma := ,
space := $(empty) $(empty)

# eqcheck's run time varies widely with the thread count (revision A's
# routed netlist: 2 minutes on 3 threads, over 20 on 12), so it is pinned
EQUIV_CORES ?= 3

# $(call eq_job,FOLDER,EXTRA LINES[,TEMPLATE])
define eq_job
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(EQUIV_CORES)|' \
	  $(or $(3),tools/eqcheck.yaml) > $(1)/job.yaml
	printf '%s\n' $(2) >> $(1)/job.yaml
endef

.PHONY: do-equiv-synth do-equiv-place
do-equiv-synth:
	rm -rf $(BUILD)/equiv/synth
	mkdir -p $(BUILD)/equiv/synth/in
	cp $(BUILD)/synth/hmc.v $(BUILD)/equiv/synth/in/hmc.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/synth/in/stages
	$(GATESYN) ref --top hmc $(addprefix --lib ,$(SLOW_LIBS)) \
	  -o $(BUILD)/equiv/synth/in/ref.v --findings $(BUILD)/equiv/synth/in/ref.found $(RTL_FILES) \
	  > $(BUILD)/equiv/synth/ref.log 2>&1
	$(call eq_job,$(BUILD)/equiv/synth,)
	cd "$$(realpath $(BUILD))/equiv/synth" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status

# Scan is held off, and the scan outputs, which the RTL ties low, are taken
# off both sides. $(call eq_rtl,FOLDER,NETLIST,STAGES,RTL) proves NETLIST
# against the RTL, guided by the stages of its synthesis.
define eq_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	$(PYTHON) tools/drop_port.py scan_out $(2) > $(1)/in/hmc.v
	cp -r $(3) $(1)/in/stages
	$(GATESYN) ref --top hmc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.found $(4) > $(1)/ref.log 2>&1
	$(call eq_job,$(1),'constants: {scan_en: 0}')
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status
endef

# The clock tree stage rebuilds cones of logic (RSZ-9903), which the stages
# of synthesis no longer lead to, and the search without them takes up to
# an hour on hmc8. A routed netlist is therefore proved against an earlier
# netlist of its own build, under the same mode, constants and ports, after
# that netlist was proved against the RTL. The two jobs together prove the
# routed netlist against the RTL. $(call eq_link,FOLDER,EARLIER,NETLIST)
define eq_link
	rm -rf $(1)
	mkdir -p $(1)/in
	$(PYTHON) tools/drop_port.py scan_out $(2) > $(1)/in/earlier.v
	$(PYTHON) tools/drop_port.py scan_out $(3) > $(1)/in/hmc.v
	$(call eq_job,$(1),'constants: {scan_en: 0}',tools/eqcheck_link.yaml)
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status
endef

.PHONY: do-equiv-final
do-equiv-place:
	$(call eq_rtl,$(BUILD)/equiv/place,$(BUILD)/place/hmc.v,$(BUILD)/synth/stages,$(RTL_FILES))

do-equiv-final: do-equiv-place
	$(call eq_link,$(BUILD)/equiv/final,$(BUILD)/place/hmc.v,$(BUILD)/final/hmc.v)

# -----------------------------------------------------------------------------
# Gate-level simulation
# -----------------------------------------------------------------------------

POPPY      ?= poppy

# The kit's cell models run from X without their specify blocks
POPPY_GATE  = $(POPPY) sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) -nospecify --seed $(SIM_SEED)

# A run passes only with exit status 0 and a closing line of no failures.
# $(call gate_sim,LOG,ARGUMENTS)
define gate_sim
$(POPPY_GATE) $(2) > $(1) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL)|^[0-9]+ passed" $(1); \
  if [ $$status -ne 0 ] || ! grep -qE "^[0-9]+ passed, 0 failed$$" $(1); then \
    grep -qE "^[0-9]+ passed" $(1) || tail -5 $(1); false; fi
endef

SCAN_PLUSARGS = $$(awk '$$1 == "chain" {printf "+length_%d=%d +clock_%d=%s ", $$2, $$4, $$2, $$3}' $(SCAN_CHAINS))

.PHONY: do-scan-sim do-xcheck
do-scan-sim:
	@test -f "$(GATE_NETLIST)" || { echo "FAIL no netlist $(GATE_NETLIST)"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "FAIL no chains file $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(GATE_OUT)
	@echo "scan-sim: $(GATE_NETLIST), $(SCAN_CHAINS)"
	@$(call gate_sim,$(GATE_OUT)/scan.log,--top hmc_scan_tb $(CELL_MODELS) $(MACRO_MODELS) \
	  $(GATE_NETLIST) tests/scan/hmc_scan_tb.sv $(SCAN_PLUSARGS))

# The RTL and the netlist each run, and either failing fails the target
do-xcheck:
	@test -f "$(GATE_NETLIST)" || { echo "FAIL no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_OUT)
	@failed=0; \
	echo "xcheck: RTL"; \
	( $(call gate_sim,$(GATE_OUT)/xcheck_rtl.log,--top hmc_xcheck_tb $(CELL_MODELS) $(MACRO_MODELS) \
	  $(RTL_FILES) tests/xcheck/hmc_xcheck_tb.sv) ) || failed=1; \
	echo "xcheck: $(GATE_NETLIST)"; \
	( $(call gate_sim,$(GATE_OUT)/xcheck_netlist.log,--top hmc_xcheck_tb $(CELL_MODELS) $(MACRO_MODELS) \
	  $(GATE_NETLIST) tests/xcheck/hmc_xcheck_tb.sv) ) || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# Clock measurements
# -----------------------------------------------------------------------------

# $(call clock_check,DATABASE,CORNER,LIBRARIES)
define clock_check
	$(LAYOUT_ENV) HMC_LIBS="$(3)" HMC_CORNER=$(2) HMC_DB=$(1) HMC_WIRES=$(CLOCK_WIRES) \
	  HMC_SPEF=$(BUILD)/clocks.spef HMC_TECH_LEF=$(firstword $(LEFS)) HMC_CAP_FACTORS="$(CAP_FACTORS)" \
	  HMC_EXTRACTION_SETUP="$(EXTRACTION_SETUP)" \
	  $(LAYPNR) -threads $(NUM_CORES) -exit scripts/check_clocks.tcl > $(BUILD)/clocks_$(2).log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|corner)" $(BUILD)/clocks_$(2).log || tail -5 $(BUILD)/clocks_$(2).log; exit $$status
endef

CLOCK_DB    ?= $(BUILD)/final/hmc.odb
CLOCK_WIRES ?= extracted

.PHONY: do-check-clocks
do-check-clocks:
	$(call clock_check,$(CLOCK_DB),slow,$(SLOW_LIBS))
	$(call clock_check,$(CLOCK_DB),fast,$(FAST_LIBS))

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEW_ENV = HMC_DB=$(BUILD)/final/hmc.odb HMC_VIEWS=$(VIEWS) HMC_WORK=$(VIEWS)/work \
           HMC_PLATFORM=$(PLATFORM_DIR) HMC_FLOW=$(CURDIR)/flow HMC_TECH_LEF=$(firstword $(LEFS)) \
           HMC_EXTRACTION_SETUP="$(EXTRACTION_SETUP)" HMC_CORNERS="slow typ fast" HMC_CAP_FACTORS="$(CAP_FACTORS)" \
           HMC_LIBS_SLOW="$(SLOW_LIBS)" HMC_LIBS_TYP="$(TYP_LIBS)" HMC_LIBS_FAST="$(FAST_LIBS)"

# $(call view,LOG,STEP,SETTINGS)
define view
	@echo "views: $(1)"
	@$(VIEW_ENV) HMC_STEP=$(2) $(3) $(LAYPNR) -threads $(NUM_CORES) -exit flow/views.tcl \
	  > $(VIEWS)/work/$(1).log 2>&1 || { tail -20 $(VIEWS)/work/$(1).log; exit 1; }
endef

# Each timing model has a session of its own corner, so that no other
# corner's libraries or wires can reach it
.PHONY: do-views
do-views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	cp $(BUILD)/final/hmc.gds $(BUILD)/final/hmc.v $(VIEWS)/
	$(call view,abstract,abstract,)
	$(call view,func,constraints,HMC_MODE=func HMC_SDC=constraints/func.sdc)
	$(call view,shift,constraints,HMC_MODE=shift HMC_SDC=constraints/shift.sdc)
	$(call view,model_slow,model,HMC_CORNER=slow)
	$(call view,model_typ,model,HMC_CORNER=typ)
	$(call view,model_fast,model,HMC_CORNER=fast)
	@$(MAKE) --no-print-directory do-check-views

# A check that fails is noted and the others still run. A constraint that
# names nothing fails its check too.
# $(call view_check,LOG,CHECK,SETTINGS)
define view_check
	$(VIEW_ENV) HMC_CHECK=$(2) $(3) $(LAYPNR) -threads $(NUM_CORES) -exit scripts/check_views.tcl \
	  > $(VIEWS)/work/check_$(1).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|arc) " $(VIEWS)/work/check_$(1).log || tail -5 $(VIEWS)/work/check_$(1).log; \
	  if grep -E "STA-[0-9]+\].*(not found|does nothing)" $(VIEWS)/work/check_$(1).log; then \
	    printf "FAIL %-22s %s\n" $(1) "constraints name objects that do not exist"; status=1; fi; \
	  [ $$status -eq 0 ] || echo $(1) >> $(VIEWS)/work/failed
endef

.PHONY: do-check-views
do-check-views:
	@test -d $(VIEWS)/work || { echo "FAIL no views in $(VIEWS)"; exit 1; }
	@rm -f $(VIEWS)/work/failed
	@cmp -s $(BUILD)/final/hmc.gds $(VIEWS)/hmc.gds && cmp -s $(BUILD)/final/hmc.v $(VIEWS)/hmc.v \
	  && echo "PASS copies                 hmc.gds and hmc.v equal the final layout's" \
	  || { echo "FAIL copies                 hmc.gds or hmc.v differs from the final layout's"; echo copies >> $(VIEWS)/work/failed; }
	@$(PYTHON) scripts/check_gds.py $(VIEWS)/hmc.gds $(VIEWS)/hmc.lef || echo gds >> $(VIEWS)/work/failed
	@$(call view_check,abstract,abstract,)
	@$(call view_check,model_slow,model,HMC_CORNER=slow)
	@$(call view_check,model_typ,model,HMC_CORNER=typ)
	@$(call view_check,model_fast,model,HMC_CORNER=fast)
	@$(call view_check,compare,compare,)
	@$(call view_check,spef,spef,)
	@$(foreach mode,func shift,$(foreach corner,slow typ fast,$(call view_check,$(mode)_$(corner),sdc,HMC_MODE=$(mode) HMC_CORNER=$(corner)); ))
	@if [ -s $(VIEWS)/work/failed ]; then \
	  echo "views: checks failed in $$(paste -sd ' ' $(VIEWS)/work/failed)"; exit 1; fi
	@echo "views: every check passed"

# -----------------------------------------------------------------------------
# Revision B ECO
# -----------------------------------------------------------------------------

# The changed database becomes the fill result of a flow variant of its own,
# from which the flow's final report and stream run as in revision A.
REVB_ORFS_RESULTS = $(REVB)/orfs/results/ihp-sg13g2/hmc/revb
REVB_ORFS         = $(ORFS) WORK_HOME=$(REVB)/orfs FLOW_VARIANT=revb

# Worst slack of each corner and check in a timing report, one line each
# $(call slacks,MODE,REPORT)
slacks = awk -v mode=$(1) '/^corner/ {corner = $$2; sub(":", "", corner)} /^worst slack/ {print mode, corner, $$3, $$4}' $(2)

.PHONY: do-eco do-eco-save
do-eco:
	@test -f $(BUILD)/final/hmc.odb || { echo "FAIL no revision A layout in $(BUILD)/final"; exit 1; }
	rm -rf $(REVB)/eco $(REVB)/final $(REVB)/orfs
	mkdir -p $(REVB)/eco $(REVB_ORFS_RESULTS)
	$(LAYOUT_ENV) HMC_LIBS="$(SLOW_LIBS)" HMC_DB=$(BUILD)/final/hmc.odb HMC_ECO=$(REVB)/eco \
	  HMC_ECO_DB=$(REVB_ORFS_RESULTS)/6_1_fill.odb HMC_ECO_MOST=$(ECO_MOST) \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/eco.tcl > $(REVB)/eco/eco.log 2>&1 || { tail -20 $(REVB)/eco/eco.log; exit 1; }
	grep -E "FLW-09(4[7-9]|5[0-8])|GRT-0012|DRT-0199" $(REVB)/eco/eco.log
	cp $(BUILD)/final/hmc.sdc $(REVB_ORFS_RESULTS)/6_1_fill.sdc
	cp $(BUILD)/final/hmc.sdc $(REVB_ORFS_RESULTS)/6_final.sdc
	$(REVB_ORFS) do-6_report
	$(REVB_ORFS) do-gds
	@$(MAKE) --no-print-directory BUILD=$(REVB) ORFS_RESULTS=$(REVB_ORFS_RESULTS) do-eco-save
	@{ printf "%-6s %-6s %-4s %9s %9s\n" mode corner path "before" "after"; \
	  for mode in func shift; do \
	    paste -d ' ' <($(call slacks,$$mode,$(BUILD)/final/timing_$$mode.txt)) \
	      <($(call slacks,$$mode,$(REVB)/final/timing_$$mode.txt) | cut -d ' ' -f 4) | \
	      awk '{printf "%-6s %-6s %-4s %9s %9s\n", $$1, $$2, $$3, $$4, $$5}'; \
	  done; } | tee $(REVB)/eco/timing.txt

# Saved like revision A's final stage, with BUILD set to REVB
do-eco-save:
	mkdir -p $(BUILD)/final
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final/hmc.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(BUILD)/final/hmc.sdc
	HMC_DB=$(BUILD)/final/hmc.odb HMC_DEF=$(BUILD)/final/hmc.def HMC_NETLIST=$(BUILD)/final/hmc.v \
	  $(LAYPNR) -threads $(NUM_CORES) -exit flow/export.tcl > $(BUILD)/final/export.log 2>&1
	$(call timings,$(BUILD)/final/timing,$(BUILD)/final/hmc.odb,extracted)
	grep -E "^(corner|worst slack|tns)" $(BUILD)/final/timing_func.txt
	$(call picture,final)
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final/hmc.def
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final/hmc.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/hmc.gds

# Revision B has no placed netlist of its own, so the ECO netlist is proved
# against the synthesis of the patched RTL (revb-synth), which is proved
# against the patched RTL with the stages of that synthesis
.PHONY: do-equiv-eco
do-equiv-eco:
	$(call eq_rtl,$(REVB)/equiv/synth,$(REVB)/synth/hmc.v,$(REVB)/synth/stages,$(REVB_RTL))
	$(call eq_link,$(REVB)/equiv/final,$(REVB)/synth/hmc.v,$(REVB)/final/hmc.v)

# -----------------------------------------------------------------------------
# Workload activity
# -----------------------------------------------------------------------------

# The testbench runs on the RTL without cell delays, with the kit's models
# for the instantiated clock gates, and dumps every signal, arrays included
POPPY_POWER = $(POPPY) sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) -nospecify --seed $(SIM_SEED) \
              -DFUNCTIONAL -DUNIT_DELAY=

# The run passes only with exit status 0 and the bench's pass line. The
# dump of a failed run is removed, so that no activity is written from it.
.PHONY: do-power-activity
do-power-activity:
	@test -n "$(RTL_FILES)" || { echo "FAIL no RTL files for $(LEVEL)"; exit 1; }
	@test -f $(POWER_TB)/hmc_tb.sv || { echo "FAIL no testbench in $(POWER_TB)"; exit 1; }
	rm -rf $(POWER_OUT)/workload.vcd $(POWER_WRITTEN)
	mkdir -p $(POWER_OUT)
	@echo "power-activity: $(LEVEL), $(POWER_PLUSARGS)"
	@$(POPPY_POWER) --top hmc_tb -I $(POWER_TB) $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) \
	  $(POWER_TB)/hmc_tb_pkg.sv $(POWER_TB)/hmc_tb.sv $(POWER_PLUSARGS) -vcd $(POWER_OUT)/workload.vcd +vcd_arrays \
	  > $(POWER_OUT)/sim.log 2>&1; status=$$?; \
	  grep -E "^(RUN|CHECK|BENCH)" $(POWER_OUT)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS$$" $(POWER_OUT)/sim.log; then \
	    tail -5 $(POWER_OUT)/sim.log; rm -f $(POWER_OUT)/workload.vcd; echo "FAIL workload run of $(LEVEL)"; exit 1; fi
	$(PYTHON) scripts/vcd_activity.py $(POWER_OUT)/workload.vcd --scope hmc_tb.dut --out $(POWER_WRITTEN)

# -----------------------------------------------------------------------------
# Row fill times
# -----------------------------------------------------------------------------

# The measuring bench on the level's RTL, one run a traffic mode. A mode
# counts only with exit status 0 and its closing line.
POPPY_MEASURE = $(POPPY) sim --threads 1 --build-threads $(NUM_CORES) -nospecify --seed $(SIM_SEED)

.PHONY: do-fill-times
do-fill-times:
	@test -n "$(RTL_FILES)" || { echo "FAIL no RTL files for $(LEVEL)"; exit 1; }
	@mkdir -p $(FILL_OUT)
	@failed=0; for mode in $(FILL_MODES); do \
	  $(POPPY_MEASURE) --top fill_tb $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tests/measure/fill_tb.sv \
	    +mode=$$mode +seed=$(SIM_SEED) +rounds=$(FILL_ROUNDS) > $(FILL_OUT)/mode$$mode.log 2>&1; status=$$?; \
	  line=$$(grep "^done:" $(FILL_OUT)/mode$$mode.log); \
	  if [ $$status -ne 0 ] || [ -z "$$line" ]; then tail -3 $(FILL_OUT)/mode$$mode.log; failed=1; \
	  else echo "mode $$mode: $${line#done: }"; fi; \
	done; [ $$failed -eq 0 ] || { echo "FAIL fill-times of $(LEVEL)"; exit 1; }
