# ============================================================================
# config.mk    ORFS settings of the bank partition
# ============================================================================

BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BANK_ROOT := $(abspath $(BANK_FLOW)/../..)

export PLATFORM               = asap7
export DESIGN_NAME            = acl_bank
export DESIGN_NICKNAME        = acl_bank

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT, with SLVT for repair.
export ASAP7_USE_VT           = LVT SLVT

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The port driver of the constraints is an RVT buffer, so its library is read
# for timing while DONT_USE_CELLS keeps every RVT cell out of the netlist.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES         ?= $(BANK_ROOT)/rtl/common/acl_pkg.sv \
                                $(filter-out %/acl_pkg.sv,$(sort $(wildcard $(BANK_ROOT)/rtl/common/*.sv))) \
                                $(sort $(wildcard $(BANK_ROOT)/rtl/bank/*.sv))
export SDC_FILE               = $(BANK_ROOT)/constraints/acl_bank.flow.sdc
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA               = 0 0 380 135
export CORE_AREA              = 0.216 0.27 379.784 134.73
export IO_CONSTRAINTS         = $(BANK_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(BANK_FLOW)/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PDN_TCL                = $(BANK_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL     = $(BANK_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(BANK_FLOW)/../common/supply_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree step only builds the tree, with the clock wires estimated on M5
# and the SRAM clock pins taken off. Its closing hook hangs the SRAMs on the
# register tree, reads the constraints again with the tree in place, so port
# budgets follow the real clock arrival, and then repairs timing.
export PRE_CTS_TCL            = $(BANK_FLOW)/cts_plan.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BANK_FLOW)/cts_repair.tcl

# Leaf clusters of the free register tree stay within 30 um, which spreads
# its arrivals over 46 ps at SS instead of 74.
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 30

export BANK_SDC_FILE          = $(SDC_FILE)
# The flow's setup slack came out 12 ps better than sign-off's on the routed
# bank (run bank_signoff_2), and a margin of 15 ps met with 26 ps to spare
# (run bank_final_3).
export SETUP_SLACK_MARGIN     = 15

# Scan hops between the hold and capture registers of neighbouring chunks
# take their clocks from opposite halves of the tree, and routed clock wires
# longer than the estimate moved one such pair by 36 ps against the placement
# estimate. With a margin of 10 ps five hops missed by up to 2.0 ps at FF
# (run bank_final_3).
export HOLD_SLACK_MARGIN      = 20

# Placement buffers on long nets met the 320 ps slew limit on estimated
# wires and missed it by up to 100 ps once extracted (run bank_signoff_1).
# A margin of 30% left none over (run bank_final_3).
export SLEW_MARGIN            = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export PRE_GLOBAL_ROUTE_TCL   = $(BANK_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(BANK_FLOW)/../common/grt_repair.tcl

