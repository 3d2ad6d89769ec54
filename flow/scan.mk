# ============================================================================
# scan.mk    Gate-level scan shift simulation of both levels
# ============================================================================

# Until the top is routed, SCAN_TOP_DB names a placed top database, such as
# build/acl_top/results/3_place.odb, whose netlist is simulated instead.
SCAN_LEVELS       ?= acl_bank acl_top
SCAN_BANK_NETLIST ?= build/acl_bank/results/6_final.v
SCAN_TOP_NETLIST  ?= build/acl_top/results/6_final.v
SCAN_TOP_DB       ?=

.PHONY: scan-shift
scan-shift:
	bash scripts/scan_shift.sh --levels '$(SCAN_LEVELS)' \
	  --bank-netlist $(SCAN_BANK_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	  $(if $(SCAN_TOP_DB),--top-db $(SCAN_TOP_DB))
