# ============================================================================
# config.mk    ORFS settings of the top level
# ============================================================================

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export PLATFORM               = asap7
export DESIGN_NAME            = acl_top
export DESIGN_NICKNAME        = acl_top

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so flops and clock buffers are LVT, with SLVT for repair.
export ASAP7_USE_VT           = LVT SLVT

# The banks are read as the abstract of the hardened partition, with one
# Liberty view a corner.
BANK_VIEWS                   ?= $(TOP_ROOT)/build/acl_bank/views
export ADDITIONAL_LEFS        = $(BANK_VIEWS)/acl_bank.lef
export ADDITIONAL_GDS         = $(TOP_ROOT)/build/acl_bank/results/6_final.gds
export ADDITIONAL_LIBS        = $(BANK_VIEWS)/acl_bank_slow.lib

# The port driver of the constraints is an RVT buffer, so its library is read
# for timing while DONT_USE_CELLS keeps every RVT cell out of the netlist.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/acl_bank_slow.lib \
                                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/acl_bank_fast.lib \
                                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The bank is not read as RTL. Its Liberty view makes it a black box, and
# slang would otherwise elaborate the whole bank to resolve its names.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES         ?= $(TOP_ROOT)/rtl/common/acl_pkg.sv \
                                $(TOP_ROOT)/rtl/top/acl_top_pkg.sv \
                                $(TOP_ROOT)/rtl/common/acl_clock_gate.sv \
                                $(TOP_ROOT)/rtl/common/acl_sync.sv \
                                $(filter-out %/acl_top_pkg.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)))
export SDC_FILE               = $(TOP_ROOT)/constraints/acl_top.flow.sdc
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Kept as levels, or synthesis merges the equal registers of the two halves.
export SYNTH_KEEP_MODULES     = acl_half_broadcast$$acl_top.u_broadcast_west \
                                acl_half_broadcast$$acl_top.u_broadcast_east

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four banks on a 34 um spine, with 10 um channels.
export DIE_AREA               = 0 0 1580 308
export CORE_AREA              = 0 0.27 1580 307.53
export IO_CONSTRAINTS         = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL     = $(TOP_FLOW)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/place_plan.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/../common/supply_connect.tcl

# Global placement can leave a key register flop over a north bank, where
# the key pins pull it. Its nearest free row is then in the spine, up to
# 65 um away, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 100}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The tree step only builds the register tree, with the clock wires
# estimated on M5 and the bank clock pins taken off. Its closing hook hangs
# each bank on the tap that balances its flops against the top's, reads the
# constraints again with the tree in place, so port budgets follow the real
# clock arrival, and then repairs timing.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_plan.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export BANK_INSERTION         = $(BANK_VIEWS)/acl_bank.insertion.txt

export TOP_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only power.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# The long wires along the spine landed on M2 and M4, at two to four times
# the resistance of M6, and the tree's setup miss of 47 ps grew to 243 ps
# at global route. Layer assignment by resistance for the critical nets
# read 42 ps on the same database.
export ENABLE_RESISTANCE_AWARE = 1

# The scan inputs get their port buffers ahead of global routing. Every
# repair of slew keeps 20% under the limit, to leave room for the timing
# repair that rebuffers after it at global route. Two nets that this repair
# stretched still end over the limit (run top_grt_1).
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/port_buffers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/../common/grt_repair.tcl
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW)/layer_rc.tcl
