# ============================================================================
# acl_top.mk    ORFS run and checks of the top level
# ============================================================================

# The stage rules and the ORFS call come from flow.mk, which the Makefile
# includes first.
ifndef flow_level_rules
$(error flow/acl_top.mk needs flow/flow.mk included ahead of it)
endif

$(eval $(call flow_level_rules,acl_top))

# Repair drives the long top-level wires with buffers of x12 at most. A
# BUFx16f or BUFx24 draws its whole current from one spot of the rails.
$(addprefix acl_top-,$(FLOW_STAGES)): FLOW_DONT_USE += BUFx16f_ASAP7* BUFx24_ASAP7*

# ORFS keys each stage on the database of the stage before, not on the bank
# views. Once new views are in build/acl_bank/views, this removes the clock
# tree, routing and final stages, and acl_top-final runs them again on the
# placed top.
.PHONY: acl_top-clean-cts
acl_top-clean-cts:
	$(call flow_make,acl_top) clean_cts clean_route clean_finish

# The top to detailed routing on the views of the bank's flow result, for
# make signoff (acl_bank-views-flow in flow.mk)
.PHONY: acl_top-route-flow-views
acl_top-route-flow-views:
	$(MAKE) --no-print-directory acl_top-route BANK_VIEWS=$(CURDIR)/build/acl_bank/views_flow

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# Repairs slew, setup and hold on the extracted layout of a copy of the
# routed top in the variant eco (flow/acl_top/eco.tcl), routes the touched
# nets again, then fills, reports and streams it as ORFS does.
# TOP_ECO_SOURCE names the folder of the routed database and TOP_ECO_WORK the
# work folder, and the results of the variant are linked only in
# build/acl_top. The flow has no typical corner, so hold is repaired with
# 10 ps to spare at the slow and fast ones.
TOP_ECO_SOURCE       ?= $(call flow_results,acl_top)
TOP_ECO_WORK         ?= build/acl_top
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN  ?= 10
TOP_ECO_SLEW_MARGIN  ?= 20
# Run top_eco_5 left -0.8 ps of setup after slew repair, and a second pass
# on its result closed it (run top_eco_6).
TOP_ECO_PASSES       ?= 2
# Threshold swaps alone first, to 30 ps. On the ECO result of run
# signoff_run_3 (-6.1 ps at SS), swapping every LVT cell of the paths within
# 30 ps to SLVT gave +19.3 ps over the top, and +52 ps on the path that
# missed (u_key_pipe.op[5] to u_update.up_set_index[54]), read on the
# extracted wires in an openroad session.
TOP_ECO_SWAP_SETUP_MARGIN ?= 30

.PHONY: acl_top-eco
acl_top-eco: FLOW_DONT_USE += BUFx16f_ASAP7* BUFx24_ASAP7*
acl_top-eco:
	$(call eco_recipe,acl_top,$(TOP_ECO_SOURCE),$(TOP_ECO_WORK),$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_SLEW_MARGIN),$(TOP_ECO_PASSES),$(TOP_ECO_SWAP_SETUP_MARGIN))

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------

# The power sources of the top's sign-off configuration, and a copy for the
# flow's own drop analysis.
.PHONY: acl_top-bumps
acl_top-bumps:
	mkdir -p build/acl_top
	$(PYTHON) scripts/gen_bumps.py --toml build/acl_top/bumps.toml \
	  --vsrc build/acl_top/bumps

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Holds the placed top and its settings to the floorplan and scan targets.
# TOP_CHECK_DB names another database, and TOP_CHECK_STITCHED=0 skips the
# chain trace of a database from before stitching.
TOP_CHECK_DB       ?= build/acl_top/results/3_place.odb
TOP_CHECK_STITCHED ?= 1

.PHONY: acl_top-check-floorplan
acl_top-check-floorplan:
	CHECK_DB='$(TOP_CHECK_DB)' CHECK_STITCHED='$(TOP_CHECK_STITCHED)' \
	  CHECK_GEOMETRY=flow/acl_top/geometry.tcl CHECK_CONFIG=flow/acl_top/config.mk \
	  timeout -k 10 900 openroad -no_splash -no_init -exit scripts/check_top_floorplan.tcl

# Constraints, macros and supplies of a placed level, on the constraints that
# the flow repairs with.
BANK_FLOW_DB   ?= $(call flow_results,acl_bank)/3_3_place_gp.odb
BANK_FLOW_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
TOP_FLOW_DB    ?= $(call flow_results,acl_top)/3_3_place_gp.odb
TOP_FLOW_LIBS  ?= build/acl_bank/views/acl_bank_slow.lib

.PHONY: acl_bank-check-flow acl_top-check-flow
acl_bank-check-flow:
	CHECK_DB='$(BANK_FLOW_DB)' CHECK_SDC=constraints/acl_bank.flow.sdc \
	  CHECK_LIBS='$(BANK_FLOW_LIBS)' \
	  timeout -k 10 900 openroad -no_splash -no_init -exit scripts/check_flow.tcl

acl_top-check-flow:
	CHECK_DB='$(TOP_FLOW_DB)' CHECK_SDC=constraints/acl_top.flow.sdc \
	  CHECK_LIBS='$(TOP_FLOW_LIBS)' \
	  timeout -k 10 900 openroad -no_splash -no_init -exit scripts/check_flow.tcl

# Constraints and taps of the placed top against its sign-off limits
.PHONY: acl_top-early
acl_top-early:
	signoff run signoff/acl_top.toml --early build/acl_top/results/3_place.odb
