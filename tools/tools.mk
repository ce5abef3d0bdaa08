# =============================================================================
# tools.mk : gatesyn, laypnr, eqcheck and poppy steps of the build
# =============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck

EQUIV_TOOL_FILES = tools/eqcheck.yaml tools/tools.mk

ORFS_WORK     = $(BUILD)/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/hmc/base
ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
                HMC_BUILD=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)

LAYOUT_ENV    = HMC_SLOW_LIBS="$(SLOW_LIBS)" HMC_PLATFORM=$(PLATFORM_DIR) HMC_SDC=$(FUNC_SDC)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: do-synth
do-synth:
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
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

# $(call eq_job,FOLDER,EXTRA LINES)
define eq_job
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/eqcheck.yaml > $(1)/job.yaml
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
# off both sides.
do-equiv-place:
	rm -rf $(BUILD)/equiv/place
	mkdir -p $(BUILD)/equiv/place/in
	$(PYTHON) tools/drop_port.py scan_out $(BUILD)/place/hmc.v > $(BUILD)/equiv/place/in/hmc.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/place/in/stages
	$(GATESYN) ref --top hmc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(BUILD)/equiv/place/in/ref.v --findings $(BUILD)/equiv/place/in/ref.found $(RTL_FILES) \
	  > $(BUILD)/equiv/place/ref.log 2>&1
	$(call eq_job,$(BUILD)/equiv/place,'constants: {scan_en: 0}')
	cd "$$(realpath $(BUILD))/equiv/place" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; exit $$status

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
