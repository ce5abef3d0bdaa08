# =============================================================================
# config.mk : OpenROAD-flow-scripts settings of hmc
# =============================================================================

HMC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HMC_BUILD ?= $(HMC_ROOT)/build/hmc
SRAM_KIT   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      = RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME         = hmc
export DESIGN_NICKNAME     = hmc
export PLATFORM            = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(HMC_BUILD)/synth/hmc.v
export SDC_FILE            = $(HMC_ROOT)/constraints/func.sdc

# Own names, which the flow leaves alone in every stage
export HMC_FLOW            = $(HMC_ROOT)/flow
export HMC_SDC             = $(SDC_FILE)
export HMC_SCAN_CHAINS     = $(HMC_BUILD)/scan/chains.txt
export HMC_PLAN           ?= $(HMC_FLOW)/plan_hmc.tcl

export ADDITIONAL_LEFS     = $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)
export ADDITIONAL_GDS      = $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

export SLOW_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES           = $(SLOW_LIB_FILES)
export CORNERS             = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline comes from the level's plan file, HMC_PLAN
export PRE_FLOORPLAN_TCL   = $(HMC_FLOW)/floorplan.tcl
export MAKE_TRACKS         = $(HMC_FLOW)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(HMC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HMC_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export TAPCELL_TCL         = $(HMC_FLOW)/rows.tcl
export PDN_TCL             = $(HMC_FLOW)/pdn.tcl

# Synthesis buffers go, and repair builds its own
export REMOVE_ABC_BUFFERS  = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(HMC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(HMC_FLOW)/place_post.tcl
export POST_RESIZE_TCL       = $(HMC_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(HMC_FLOW)/supplies.tcl

# Timing-driven placement does not run with the scan flip-flops of this kit
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The netlist holds sg13g2_slgcp_1 clock gates, which the platform bars, so
# its list is replaced without them
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Liberty's fanout limit of 8 binds the clock tree too. CTS_ARGS replaces
# the flow's own arguments, so they are repeated there, and HMC_CTS_ARGS
# from tools/tools.mk gives the skew bound to the tree builder.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300
export HMC_CTS_MAX_SKEW       = 0.15
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) $(HMC_CTS_ARGS)

# The macro clock pins leave the register tree and get an early branch
export PRE_CTS_TCL            = $(HMC_FLOW)/cts_pre.tcl

# Port budgets follow the built tree, so the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HMC_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 0.1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(HMC_FLOW)/grt_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(HMC_FLOW)/drt_post.tcl

# -----------------------------------------------------------------------------
# Fill and stream
# -----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_LAYER_MAP          = $(PLATFORM_DIR)/sg13g2.map
