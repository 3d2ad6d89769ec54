# ============================================================================
# checks.mk    Flat timing, layout and clock targets, IR drop
# ============================================================================

FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3
CHECKS_OUT        ?= build/checks
CHECKS_THREADS    ?= 2

# Before the top is routed, CHECKS_TOP_STAGE names an earlier database of it
# (3_place, 4_cts), whose parasitics are then estimated from placement.
# Before the clock tree, flat timing takes the clocks as ideal.
CHECKS_TOP_STAGE  ?= 6_final
CHECKS_TOP_DIR    ?= build/acl_top/results
CHECKS_BANK_DIR   ?= build/acl_bank/results
CHECKS_BANK_VIEWS ?= build/acl_bank/views

CHECKS_PLATFORM    = $(FLOW_HOME)/platforms/asap7
CHECKS_LIB_DIR     = $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_RC          = $(CHECKS_PLATFORM)/setRC.tcl
CHECKS_TOP_DB      = $(CHECKS_TOP_DIR)/$(CHECKS_TOP_STAGE).odb
CHECKS_PLACED      = $(filter-out 6_final,$(CHECKS_TOP_STAGE))
CHECKS_CLOCKS      = $(if $(filter 1_% 2_% 3_%,$(CHECKS_TOP_STAGE)),ideal,propagated)
CHECKS_TOP_SPEF    = $(if $(CHECKS_PLACED),,$(CHECKS_TOP_DIR)/6_final.spef)
CHECKS_RUN         = top $(CHECKS_TOP_STAGE) in $(CHECKS_TOP_DIR)$(if $(CHECKS_PLACED), with parasitics estimated from placement), \
                     bank 6_final in $(CHECKS_BANK_DIR)

# LVT and SLVT cells, the RVT buffer that drives the ports in the
# constraints, and the SRAMs, for one library tag (SS, TT or FF)
checks_libs = $(strip $(foreach vt,LVT SLVT, \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/fakeram_256x128.lib $(CHECKS_LIB_DIR)/fakeram7_128x64.lib)

checks_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Runs one openroad or sta session: log name, timeout in seconds, command.
# The session's summary is printed, or the end of its log if it wrote none.
checks_session = rm -f $(1).txt; \
  if timeout -k 10 $(2) $(3) > $(1).log 2>&1; then if [ -f $(1).txt ]; then cat $(1).txt; else tail -1 $(1).log; fi; \
  else status=$$?; if [ -s $(1).txt ]; then cat $(1).txt; else tail -5 $(1).log; fi; \
  echo "$(notdir $(1)) failed (exit $$status), log in $(1).log"; false; fi

.PHONY: flat-timing check-targets ir-top ir-sum

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Both levels' netlists linked, with the bank's SPEF read for each copy, at
# SS and FF in both modes, one corner a session. The four sessions run side
# by side, each on CHECKS_THREADS threads; every session runs, and the
# target fails if any of them found a negative slack or stopped.
FLAT_OUT          = $(CHECKS_OUT)/flat
FLAT_TOP_NETLIST  = $(if $(CHECKS_PLACED),$(FLAT_OUT)/placed/acl_top.v,$(CHECKS_TOP_DIR)/6_final.v)
FLAT_TOP_SPEF     = $(if $(CHECKS_PLACED),$(FLAT_OUT)/placed/acl_top.spef,$(CHECKS_TOP_SPEF))

# Each level's own sign-off run of the same databases, whose timing the flat
# paths are set against
FLAT_TOP_SIGNOFF  ?= build/signoff/acl_top
FLAT_BANK_SIGNOFF ?= build/signoff/acl_bank

flat_session = $(call checks_session,$(FLAT_OUT)/$(1)_$(2),1800, \
  env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(CHECKS_CLOCKS) FLAT_RUN='$(strip $(CHECKS_RUN))' \
  FLAT_REPORT_DIR=$(FLAT_OUT) FLAT_LIBS='$(call checks_libs,$(call checks_tag,$(2)))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BANK_NETLIST=$(CHECKS_BANK_DIR)/6_final.v FLAT_BANK_SPEF=$(CHECKS_BANK_DIR)/6_final.spef \
  FLAT_TOP_DB=$(CHECKS_TOP_DB) FLAT_BANK_DB=$(CHECKS_BANK_DIR)/6_final.odb \
  FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_BANK_SIGNOFF=$(FLAT_BANK_SIGNOFF) \
  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl)

flat-timing:
	mkdir -p $(FLAT_OUT)/placed
	@$(if $(CHECKS_PLACED),$(call checks_session,$(FLAT_OUT)/placed/export,600, \
	  env FLAT_EXPORT_DB=$(CHECKS_TOP_DB) FLAT_EXPORT_DIR=$(FLAT_OUT)/placed FLAT_RC=$(CHECKS_RC) \
	  FLAT_LIBS='$(call checks_libs,SS) $(CHECKS_BANK_VIEWS)/acl_bank_slow.lib' \
	  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl))
	@failed=""; pids=""; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  ( $(call flat_session,$(mode),$(corner)) ) > $(FLAT_OUT)/$(mode)_$(corner).summary 2>&1 & \
	  pids="$$pids $$!:$(mode)_$(corner)";)) \
	for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	  cat $(FLAT_OUT)/$${entry#*:}.summary; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat-timing: PASS"

# ----------------------------------------------------------------------------
# Layout and clock targets
# ----------------------------------------------------------------------------

# Utilization, channels and SLVT share of each level, then the clock tree
# of each level at every mode and corner.
TARGETS_OUT = $(CHECKS_OUT)/targets

targets_layout = $(call checks_session,$(TARGETS_OUT)/layout_$(1),600, \
  env TARGETS_STEP=layout TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_RUN='$(strip $(CHECKS_RUN))' \
  TARGETS_REPORT_DIR=$(TARGETS_OUT) TARGETS_GEOMETRY=flow/acl_top/geometry.tcl \
  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl)

# level, database, SPEF or nothing, mode, corner
targets_clock = $(call checks_session,$(TARGETS_OUT)/clock_$(1)_$(4)_$(5),900, \
  env TARGETS_STEP=clock TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_SPEF='$(3)' \
  TARGETS_MODE=$(4) TARGETS_CORNER=$(5) TARGETS_RUN='$(strip $(CHECKS_RUN))' \
  TARGETS_REPORT_DIR=$(TARGETS_OUT) TARGETS_RC=$(CHECKS_RC) \
  TARGETS_INSERTION=$(CHECKS_BANK_VIEWS)/acl_bank.insertion.txt \
  TARGETS_LIBS='$(call checks_libs,$(call checks_tag,$(5)))$(if $(filter acl_top,$(1)), $(CHECKS_BANK_VIEWS)/acl_bank_$(5).lib)' \
  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/check_targets.tcl)

check-targets:
	mkdir -p $(TARGETS_OUT)
	@failed=""; \
	$(call targets_layout,acl_bank,$(CHECKS_BANK_DIR)/6_final.odb) || failed="$$failed layout/acl_bank"; \
	$(call targets_layout,acl_top,$(CHECKS_TOP_DB)) || failed="$$failed layout/acl_top"; \
	$(foreach mode,func shift,$(foreach corner,slow typical fast, \
	  $(call targets_clock,acl_bank,$(CHECKS_BANK_DIR)/6_final.odb,$(CHECKS_BANK_DIR)/6_final.spef,$(mode),$(corner)) \
	    || failed="$$failed clock/acl_bank/$(mode)/$(corner)"; \
	  $(call targets_clock,acl_top,$(CHECKS_TOP_DB),$(CHECKS_TOP_SPEF),$(mode),$(corner)) \
	    || failed="$$failed clock/acl_top/$(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "check-targets: FAIL in$$failed"; exit 1; fi; \
	echo "check-targets: PASS"

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------

# The top's drop from the bumps to the bank pins, each bank drawing its
# current along its M6 straps as the bank's own drop analysis has it, at the
# power of the top's sign-off run. The signoff ir check draws a whole bank
# at one node, so this figure stands in for the top's.
IR_TOP_DB      ?= $(CHECKS_TOP_DB)
IR_TOP_POWER   ?= build/signoff/acl_top/power/instances.tsv
IR_TOP_BANK_IR ?= build/signoff/acl_bank/ir
IR_TOP_BUMPS   ?= signoff/acl_top.bumps.toml
IR_TOP_OUT     ?= $(CHECKS_OUT)/ir_top
IR_TOP_VOLTS   ?= 0.7

ir_top_session = $(call checks_session,$(IR_TOP_OUT)/$(1),1800, \
  env IR_TOP_NET=$(1) IR_TOP_DB=$(IR_TOP_DB) IR_TOP_POWER=$(IR_TOP_POWER) IR_TOP_BANK_IR=$(IR_TOP_BANK_IR) \
  IR_TOP_BUMPS=$(IR_TOP_BUMPS) IR_TOP_OUT=$(IR_TOP_OUT) IR_TOP_VOLTS=$(IR_TOP_VOLTS) \
  openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit scripts/ir_top.tcl)

ir-top:
	mkdir -p $(IR_TOP_OUT)
	rm -f $(IR_TOP_OUT)/result.json $(IR_TOP_OUT)/*.voltage.csv
	@$(call ir_top_session,VDD)
	@$(call ir_top_session,VSS)
	$(PYTHON) scripts/ir_top.py --out $(IR_TOP_OUT) --db $(IR_TOP_DB) --power $(IR_TOP_POWER) \
	  --bank-ir $(IR_TOP_BANK_IR) --bumps $(IR_TOP_BUMPS) --volts $(IR_TOP_VOLTS) --limit 1.6

# The bank's drop from its signoff report and the top's from make ir-top,
# scaled to 1.25 times peak power and added per rail.
IR_BANK_REPORT ?= build/signoff/acl_bank/report.json
IR_TOP_RESULT  ?= $(IR_TOP_OUT)/result.json

ir-sum:
	$(PYTHON) scripts/ir_sum.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_RESULT) --config signoff/acl_top.toml
