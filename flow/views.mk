# ============================================================================
# views.mk    Hand-off views of both levels for chip integration
# ============================================================================

# The bank's Liberty and LEF come from the view session of flow.mk, and the
# libraries and the session wrapper from checks.mk.
ifndef view_session
$(error flow/views.mk needs flow/flow.mk included ahead of it)
endif
ifndef checks_session
$(error flow/views.mk needs flow/checks.mk included ahead of it)
endif

HANDOFF_OUT             ?= build/handoff
HANDOFF_SOURCE          ?= 6_final
HANDOFF_DIR_acl_bank    ?= build/acl_bank/results
HANDOFF_DIR_acl_top     ?= build/acl_top/results
HANDOFF_THREADS         ?= 2
HANDOFF_MODES           ?= func shift
HANDOFF_CORNERS          = slow typical fast

# The bank views that the top was built and signed off with
HANDOFF_BANK_VIEWS      ?= build/acl_bank/views

# Drivers whose net has a load and no parasitics that the read-back allows
HANDOFF_UNANNOTATED_acl_bank ?= 0
HANDOFF_UNANNOTATED_acl_top  ?= 0

# The kit's SRAMs have no layout, so their cells are empty in every GDS.
HANDOFF_EMPTY_CELLS     ?= fakeram.*

handoff_dir    = $(HANDOFF_OUT)/$(1)
handoff_input  = $(HANDOFF_DIR_$(1))/$(HANDOFF_SOURCE).$(2)
handoff_libs   = $(call checks_libs,$(call checks_tag,$(2)))$(if $(filter acl_top,$(1)), $(HANDOFF_BANK_VIEWS)/acl_bank_$(2).lib)
handoff_modes  = $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(1).$(mode).sdc)

.PHONY: views acl_bank-handoff acl_top-handoff

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# level
handoff_layout = $(call checks_session,$(call handoff_dir,$(1))/logs/layout,600, \
  env VIEW_DB=$(call handoff_input,$(1),odb) VIEW_DIR=$(call handoff_dir,$(1)) \
  VIEW_WRITE_LEF=$(if $(filter acl_top,$(1)),1,0) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/views_layout.tcl)

# level, mode, corner
handoff_sdc = $(call checks_session,$(call handoff_dir,$(1))/logs/sdc_$(2)_$(3),900, \
  env VIEW_DB=$(call handoff_input,$(1),odb) VIEW_SPEF=$(call handoff_input,$(1),spef) \
  VIEW_LIBS='$(call handoff_libs,$(1),$(3))' VIEW_SDC=constraints/$(1).$(2).sdc \
  VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_DIR=$(call handoff_dir,$(1)) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/views_sdc.tcl)

# corner
handoff_top_model = $(call checks_session,$(call handoff_dir,acl_top)/logs/model_$(1),1200, \
  env VIEW_DB=$(call handoff_input,acl_top,odb) VIEW_SPEF=$(call handoff_input,acl_top,spef) \
  VIEW_LIBS='$(call handoff_libs,acl_top,$(1))' VIEW_SDC=constraints/acl_top.flow.sdc \
  VIEW_CORNER=$(1) VIEW_DIR=$(call handoff_dir,acl_top) \
  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/views_model.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The LEF and Liberty against the database's ports and the netlist, the GDS
# against the outline, the modes against the sign-off configuration, and the
# netlist timed once in sta with its SPEF and the func constraints at SS.
# level, extra arguments of the GDS check
handoff_checks = \
  $(PYTHON) scripts/views_check.py lef --lef $(call handoff_dir,$(1))/$(1).lef \
    --ports $(call handoff_dir,$(1))/$(1).ports.txt && \
  $(PYTHON) scripts/views_check.py liberty --design $(1) --netlist $(call handoff_dir,$(1))/$(1).v \
    --ports $(call handoff_dir,$(1))/$(1).ports.txt \
    --lib $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).lib) && \
  $(PYTHON) scripts/views_check.py gds --gds $(call handoff_dir,$(1))/$(1).gds \
    --ports $(call handoff_dir,$(1))/$(1).ports.txt --allow-empty '$(HANDOFF_EMPTY_CELLS)' $(2) && \
  $(PYTHON) scripts/views_check.py modes --config signoff/$(1).toml --mode $(call handoff_modes,$(1)) && \
  $(call checks_session,$(call handoff_dir,$(1))/logs/readback,900, \
    env VIEW_DESIGN=$(1) VIEW_LIBS='$(call handoff_libs,$(1),slow)' \
    VIEW_NETLIST=$(call handoff_dir,$(1))/$(1).v VIEW_SPEF=$(call handoff_dir,$(1))/$(1).spef \
    VIEW_SDC=$(call handoff_dir,$(1))/$(1).func.slow.sdc VIEW_UNANNOTATED=$(HANDOFF_UNANNOTATED_$(1)) \
    VIEW_REPORT=$(call handoff_dir,$(1))/logs/readback.rpt VIEW_SUMMARY=$(call handoff_dir,$(1))/logs/readback.txt \
    sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/views_readback.tcl)

# Input databases and their checksums, for tracing a view to its run
handoff_source = { echo "Inputs of the hand-off views of $(1), written by make $(1)-handoff"; \
  cd $(HANDOFF_DIR_$(1)) && sha256sum -b $(addprefix $(HANDOFF_SOURCE).,odb gds spef); } \
  > $(call handoff_dir,$(1))/source.txt

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

# The view session of flow.mk writes the Liberty of each corner and, with
# the typical one, the LEF, into the folder new.
acl_bank-handoff: VIEW_SOURCE = $(HANDOFF_SOURCE)
acl_bank-handoff: VIEW_DB     = $(call handoff_input,acl_bank,odb)
acl_bank-handoff: VIEW_SPEF   = $(call handoff_input,acl_bank,spef)
acl_bank-handoff: VIEW_DIR    = $(call handoff_dir,acl_bank)
acl_bank-handoff:
	for suffix in odb gds spef; do \
	  test -s $(call handoff_input,acl_bank,$$suffix) || { echo "acl_bank-handoff: $(call handoff_input,acl_bank,$$suffix) is missing"; exit 1; }; \
	done
	rm -rf $(call handoff_dir,acl_bank) && mkdir -p $(call handoff_dir,acl_bank)/new $(call handoff_dir,acl_bank)/logs
	$(call view_session,slow,SS,0)
	$(call view_session,fast,FF,0)
	$(call view_session,typical,TT,1)
	mv $(VIEW_DIR)/new/acl_bank.lef $(VIEW_DIR)/new/acl_bank_*.lib $(VIEW_DIR)/
	mv $(VIEW_DIR)/new/write_*.log $(VIEW_DIR)/logs/
	rm -rf $(VIEW_DIR)/new
	@$(call handoff_layout,acl_bank)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc,acl_bank,$(mode),$(corner)) || exit 1;))
	cp $(call handoff_input,acl_bank,gds) $(VIEW_DIR)/acl_bank.gds
	cp $(call handoff_input,acl_bank,spef) $(VIEW_DIR)/acl_bank.spef
	$(call handoff_source,acl_bank)
	@$(call handoff_checks,acl_bank,)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The flow's final GDS of the top already holds the banks' layout, merged
# from the bank GDS named in flow/acl_top/config.mk, and the check holds
# that cell to the bank's own GDS.
acl_top-handoff:
	for suffix in odb gds spef; do \
	  test -s $(call handoff_input,acl_top,$$suffix) || { echo "acl_top-handoff: $(call handoff_input,acl_top,$$suffix) is missing"; exit 1; }; \
	done
	rm -rf $(call handoff_dir,acl_top) && mkdir -p $(call handoff_dir,acl_top)/logs
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_model,$(corner)) || exit 1;)
	@$(call handoff_layout,acl_top)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc,acl_top,$(mode),$(corner)) || exit 1;))
	cp $(call handoff_input,acl_top,gds) $(call handoff_dir,acl_top)/acl_top.gds
	cp $(call handoff_input,acl_top,spef) $(call handoff_dir,acl_top)/acl_top.spef
	$(call handoff_source,acl_top)
	@$(call handoff_checks,acl_top,--block acl_bank --block-gds $(call handoff_input,acl_bank,gds) --block-count 8)

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------

# The top's views rest on the bank's abstract and timing views, so the
# bank's hand-off must equal the views that the top was built with.
views: acl_bank-handoff acl_top-handoff
	for view in acl_bank.lef acl_bank_slow.lib acl_bank_typical.lib acl_bank_fast.lib; do \
	  cmp -s $(call handoff_dir,acl_bank)/$$view $(HANDOFF_BANK_VIEWS)/$$view || \
	    { echo "views: $(call handoff_dir,acl_bank)/$$view differs from $(HANDOFF_BANK_VIEWS)/$$view, which the top was built with"; exit 1; }; \
	done
	echo "views: PASS, both levels in $(HANDOFF_OUT)"
