# ============================================================================
# flow.mk    ORFS runs of the hardened levels into build/LEVEL
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_LEVELS ?= acl_bank
FLOW_CORES  ?= 8
FLOW_STAGES  = synth floorplan place cts grt route final

# The platform sets DONT_USE_CELLS itself, so the list is passed on the
# command line. DFFHQx4 has no scan twin, and the RVT library is read only for
# the port driver of the constraints.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# ORFS runs from the project root, so the constraints find their shared file.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  FLOW_VARIANT=$(or $(2),base) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ORFS writes every stage of a level here.
flow_results = build/$(1)/results/asap7/$(1)/base

# The main results also appear under build/LEVEL/results, with the netlist of
# synthesis as 1_synth.v, for the sign-off configurations.
FLOW_LINKS = 1_synth.v:1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
             5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds 6_final.v 6_final.def \
             6_final.spef

flow_link = cd build/$(1)/results && for entry in $(FLOW_LINKS); do \
  target=$${entry%%:*}; source=$${entry\#\#*:}; \
  if [ -e asap7/$(1)/$(or $(2),base)/$$source ]; then ln -sfn asap7/$(1)/$(or $(2),base)/$$source $$target; fi; \
  done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# LEVEL-synth, LEVEL-floorplan, LEVEL-place, LEVEL-cts, LEVEL-grt (global
# route alone), LEVEL-route and LEVEL-final run ORFS up to that stage, and
# LEVEL-clean removes the build.
define flow_stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(call flow_make,$(1)) $(if $(filter final,$(2)),finish,$(2))
	$$(call flow_link,$(1))
endef

define flow_level_rules
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rule,$(1),$(stage))))

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf build/$(1)/logs build/$(1)/objects build/$(1)/reports build/$(1)/results
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# ----------------------------------------------------------------------------
# ECO on the routed bank
# ----------------------------------------------------------------------------

# Centres the port registers' clock arrival on the mean, then repairs slew,
# setup and hold on the extracted layout of a copy of the routed bank in the
# variant eco (flow/acl_bank/eco.tcl), routes the touched
# nets again, then fills, reports and streams it as ORFS does. ECO_SOURCE
# names the folder of the routed database and ECO_WORK the work folder, and
# the results of the variant are linked only in build/acl_bank.
# The routed database carries the flow's constraints, which already give
# the SRAM clock pins 25 ps more hold uncertainty than sign-off.
ECO_SOURCE       ?= $(call flow_results,acl_bank)
ECO_WORK         ?= build/acl_bank
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 5
ECO_SLEW_MARGIN  ?= 20

# Passes at most: a pass that leaves a miss hands its result to the next
# (flow/common/eco.tcl). The bank's flow constraints give the SRAM clock
# pins 25 ps more hold uncertainty than sign-off, so its ECO result reads
# a few ps of hold short by the flow's figures (-8.0 ps at FF, run
# bank_eco_3) and passes sign-off: one pass.
ECO_PASSES       ?= 1

# level, folder of the routed database, work folder, the setup, hold and
# slew margins, the passes at most, then the setup margin of the threshold
# swaps ahead of the other repair moves (empty: no such round)
define eco_recipe
	test -s $(2)/5_route.odb
	rm -rf $(3)/results/asap7/$(1)/eco $(3)/logs/asap7/$(1)/eco $(3)/reports/asap7/$(1)/eco
	mkdir -p $(3)/results/asap7/$(1)/eco
	cp $(2)/5_route.odb $(2)/5_route.sdc $(3)/results/asap7/$(1)/eco/
	pass=1; stem=5_4_eco; while true; do \
	  $(call flow_make,$(1),eco) WORK_HOME=$(abspath $(3)) RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl \
	    RUN_LOG_NAME_STEM=$$stem ECO_PASS=$$pass ECO_PASSES=$(7) \
	    ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(5) ECO_SLEW_MARGIN=$(6) \
	    ECO_SWAP_SETUP_MARGIN='$(8)' run || exit 1; \
	  grep -q "^ECO: done" $(3)/logs/asap7/$(1)/eco/$$stem.log || exit 1; \
	  grep -q "^ECO: another pass" $(3)/logs/asap7/$(1)/eco/$$stem.log || break; \
	  pass=$$((pass + 1)); stem=5_4_eco_pass$$pass; \
	done
	$(call flow_make,$(1),eco) WORK_HOME=$(abspath $(3)) do-finish do-gds
	$(if $(filter build/$(1),$(3)),$(call flow_link,$(1),eco))
endef

.PHONY: acl_bank-eco
acl_bank-eco:
	$(call eco_recipe,acl_bank,$(ECO_SOURCE),$(ECO_WORK),$(ECO_SETUP_MARGIN),$(ECO_HOLD_MARGIN),$(ECO_SLEW_MARGIN),$(ECO_PASSES))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# Holds the placed bank and its settings to the floorplan and scan targets.
# CHECK_DB names another database, and CHECK_STITCHED=0 skips the chain
# trace of a database from before stitching.
CHECK_DB       ?= build/acl_bank/results/3_place.odb
CHECK_STITCHED ?= 1

.PHONY: acl_bank-check-floorplan
acl_bank-check-floorplan:
	CHECK_DB='$(CHECK_DB)' CHECK_STITCHED='$(CHECK_STITCHED)' \
	  CHECK_CONFIG=flow/acl_bank/config.mk CHECK_GEOMETRY=flow/acl_bank/geometry.tcl \
	  timeout -k 10 600 openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------

# LEF and Liberty of the bank for the top, from VIEW_SOURCE (3_place while
# the bank is open, 6_final once routed). Every corner is written in an
# openroad session of its own, and the LEF with the typical corner.
VIEW_SOURCE   ?= 3_place
VIEW_DIR      ?= build/acl_bank/views
VIEW_PLATFORM  = $(FLOW_HOME)/platforms/asap7
VIEW_LIB_DIR   = $(VIEW_PLATFORM)/lib/NLDM
VIEW_VTS       = LVT SLVT
VIEW_LEFS      = $(VIEW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(VIEW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(VIEW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(VIEW_PLATFORM)/lef/fakeram_256x128.lef \
                 $(VIEW_PLATFORM)/lef/fakeram7_128x64.lef
VIEW_DB       ?= build/acl_bank/results/$(VIEW_SOURCE).odb
VIEW_SPEF      = $(if $(filter 6_final,$(VIEW_SOURCE)),build/acl_bank/results/6_final.spef)

view_libs = $(foreach vt,$(VIEW_VTS), \
  $(VIEW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEW_LIB_DIR)/fakeram_256x128.lib $(VIEW_LIB_DIR)/fakeram7_128x64.lib

# corner, library tag, 1 to write the LEF as well
view_session = VIEW_DB=$(VIEW_DB) VIEW_SOURCE_NAME=$(VIEW_SOURCE) \
  VIEW_SDC=constraints/acl_bank.flow.sdc VIEW_CORNER=$(1) \
  VIEW_LIBS='$(strip $(call view_libs,$(2)))' VIEW_LEFS='$(strip $(VIEW_LEFS))' \
  VIEW_RC=$(VIEW_PLATFORM)/setRC.tcl VIEW_SPEF='$(VIEW_SPEF)' \
  VIEW_DIR=$(VIEW_DIR)/new VIEW_WRITE_LEF=$(3) \
  timeout -k 10 1200 openroad -no_splash -no_init -exit scripts/write_views.tcl \
  > $(VIEW_DIR)/new/write_$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/new/write_$(1).log; exit 1; }

# The views are written to a scratch folder and moved into place together,
# because the top's flow reads them as soon as they appear.
.PHONY: acl_bank-views
acl_bank-views:
	rm -rf $(VIEW_DIR)/new && mkdir -p $(VIEW_DIR)/new
	$(call view_session,slow,SS,0)
	$(call view_session,fast,FF,0)
	$(call view_session,typical,TT,1)
	for view in acl_bank.lef acl_bank_slow.lib acl_bank_fast.lib acl_bank_typical.lib; do \
	  test -s $(VIEW_DIR)/new/$$view || { echo "acl_bank-views: $$view is missing"; exit 1; }; \
	done
	echo "$(VIEW_SOURCE)" > $(VIEW_DIR)/new/source.txt
	{ echo "# Clock insertion delay of acl_bank, written by acl_bank-views (scripts/write_views.tcl)"; \
	  echo "# corner, source, then min mean max in ps at the registers and at the SRAM clock pins,"; \
	  echo "# and the worst clock-pin slew in ps"; \
	  cat $(VIEW_DIR)/new/acl_bank_slow.clock $(VIEW_DIR)/new/acl_bank_typical.clock \
	      $(VIEW_DIR)/new/acl_bank_fast.clock; } > $(VIEW_DIR)/new/acl_bank.insertion.txt
	mv -f $(VIEW_DIR)/new/write_*.log $(VIEW_DIR)/new/source.txt $(VIEW_DIR)/new/acl_bank.insertion.txt $(VIEW_DIR)/
	mv -f $(VIEW_DIR)/new/acl_bank.lef $(VIEW_DIR)/new/acl_bank_*.lib $(VIEW_DIR)/
	rm -f $(VIEW_DIR)/new/*.clock && rmdir $(VIEW_DIR)/new

# Views of the bank's flow result, before its ECO stage, in
# build/acl_bank/views_flow. make signoff starts the top's flow on them while
# the bank's ECO stage runs; the top's ECO stage, its sign-off and the checks
# read the views of the ECO result in build/acl_bank/views. The two LEFs are
# the same (pins, and obstructions over each occupied layer). The ECO's
# port clock step moves the bank's mean register clock arrival, which the
# top's tree balances against: 11.8 ps earlier at SS and 3.1 ps at FF from
# the flow result to the ECO result of run bank_eco_3, read from the two
# sets of views. The top's ECO stage repairs on the final views what that
# leaves.
.PHONY: acl_bank-views-flow acl_bank-eco-views
acl_bank-views-flow:
	$(MAKE) --no-print-directory acl_bank-views VIEW_SOURCE=6_final VIEW_DIR=build/acl_bank/views_flow \
	  VIEW_DB=$(call flow_results,acl_bank)/6_final.odb VIEW_SPEF=$(call flow_results,acl_bank)/6_final.spef

# The bank's ECO stage, then the views of its result
acl_bank-eco-views:
	$(MAKE) --no-print-directory acl_bank-eco
	$(MAKE) --no-print-directory acl_bank-views VIEW_SOURCE=6_final

# ----------------------------------------------------------------------------
# Pictures for the records
# ----------------------------------------------------------------------------

# The routing and drop pictures that the flow's final report draws, scaled
# to 1,000 pixels wide with ImageMagick into runs/.
PICTURE_BANK_VARIANT ?= eco
PICTURE_TOP_VARIANT  ?= eco

.PHONY: pictures
pictures:
	for level in acl_bank:$(PICTURE_BANK_VARIANT) acl_top:$(PICTURE_TOP_VARIANT); do \
	  name=$${level%%:*}; variant=$${level##*:}; \
	  reports=build/$$name/reports/asap7/$$name/$$variant; \
	  for view in routing:routed ir_drop:ir; do \
	    source=$$reports/final_$${view%%:*}.webp.png; \
	    test -s $$source || { echo "pictures: $$source is missing"; exit 1; }; \
	    convert $$source -resize 1000x runs/$${name}_$${view##*:}.png || exit 1; \
	  done; \
	done
