# ============================================================================
# Makefile : moguer-huf build from RTL to layout
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
BUILD           := build
LEVELS          := huf_partition moguer_huf

include tools/tools.mk

# ============================================================================
# Cell views
# ============================================================================

VT_FLAVOURS     := RVT LVT SLVT
corner_libs      = $(foreach vt,$(VT_FLAVOURS), \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS       := $(strip $(call corner_libs,SS))
FAST_LIBS       := $(strip $(call corner_libs,FF))
TYPICAL_LIBS    := $(strip $(call corner_libs,TT))
CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Flops with a Q output have no scan twin, and scan flops and clock gates are
# placed only by the flow and the wrappers.
DONT_USE_CELLS  := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* \
                   DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* \
                   SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

CELL_GDS        := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON          ?= python3

export PLATFORM_DIR SLOW_LIBS FAST_LIBS TYPICAL_LIBS CELL_LEFS DONT_USE_CELLS

# ============================================================================
# Levels
# ============================================================================

huf_partition_BOXES     :=
huf_partition_BLOCKS    :=
moguer_huf_BOXES        := huf_partition
moguer_huf_BLOCKS       := huf_partition
moguer_huf_FLOORPLAN_FILES := signoff/moguer_huf.frame.def
moguer_huf_PLACE_FILES  := flow/spares.tcl
moguer_huf_CLOCK_FILES  := flow/scan_order.tcl

block_lefs = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/final/$(block).lef)
block_libs = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/final/$(block)_slow.lib)
block_gds  = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/final/$(block).gds)
block_fast = $(subst _slow.lib,_fast.lib,$(call block_libs,$(1)))
view_of    = $(shell sed -n 's/^$(2) *:= *//p' $(BUILD)/$(1)/macros.mk)

STAGE_FILES     := flow/common.tcl flow/scan.tcl

# $(call stamp,FILES,SETTINGS): the stamp is rewritten only when the hashes
# of its inputs or the settings change, so stages follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# $(call run_stage,LEVEL,STAGE[,SCRIPT])
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "layout: $(1) $(2)"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) \
	BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))" \
	$(call layout,$(or $(3),flow/$(1)/$(2).tcl),$(BUILD)/$(1)/logs/$(2).log)
endef

define level_rules

$(1)_RTL := $$(shell tclsh scripts/rtl_files.tcl rtl $(1) $$($(1)_BOXES))

# ---- macro views
$(BUILD)/$(1)/macros.stamp: FORCE
	$$(call stamp,scripts/kit_macros.tcl $$($(1)_RTL),$(PLATFORM_DIR))

$(BUILD)/$(1)/macros.mk: $(BUILD)/$(1)/macros.stamp
	@tclsh scripts/kit_macros.tcl $(PLATFORM_DIR) $(BUILD)/$(1) $$($(1)_RTL)

$(BUILD)/$(1)/macros.tcl: $(BUILD)/$(1)/macros.mk

# ---- synthesis
$(BUILD)/$(1)/synth/synth.stamp: FORCE $(BUILD)/$(1)/macros.mk
	$$(call stamp,$$($(1)_RTL) constraints/$(1).func.sdc $(TOOL_FILES) $(BUILD)/$(1)/macros.mk,$(SLOW_LIBS) $(DONT_USE_CELLS) $$($(1)_BOXES))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/synth.stamp
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_RTL="$$($(1)_RTL)" SYNTH_BLACKBOXES="$$($(1)_BOXES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$$(call view_of,$(1),MACRO_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $$(call view_of,$(1),MACRO_LEFS)" \
	$$(call synthesize,$(BUILD)/$(1)/synth)
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth/synth.log
	@cat $(BUILD)/$(1)/synth/synth_vt.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# ---- layout stages
$(BUILD)/$(1)/1_floorplan.stamp: FORCE $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/macros.tcl $$(call block_lefs,$(1))
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v $(STAGE_FILES) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$($(1)_FLOORPLAN_FILES) constraints/$(1).func.sdc $(BUILD)/$(1)/macros.tcl $$(call block_lefs,$(1)) $$(call block_libs,$(1)),$(SLOW_LIBS))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.stamp
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/2_pdn.stamp: FORCE $(BUILD)/$(1)/1_floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/1_floorplan.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl,)

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.stamp
	$$(call run_stage,$(1),pdn)

$(BUILD)/$(1)/3_place.stamp: FORCE $(BUILD)/$(1)/2_pdn.odb
	$$(call stamp,$(BUILD)/$(1)/2_pdn.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/$(1)/place.tcl $$($(1)_PLACE_FILES) constraints/$(1).func.sdc $$(call block_libs,$(1)),$(SLOW_LIBS) $(DONT_USE_CELLS))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$$(call run_stage,$(1),place)

$(BUILD)/$(1)/4_clock.stamp: FORCE $(BUILD)/$(1)/3_place.odb
	$$(call stamp,$(BUILD)/$(1)/3_place.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$($(1)_CLOCK_FILES) constraints/$(1).func.sdc $$(call block_libs,$(1)) $$(call block_fast,$(1)),$(SLOW_LIBS) $(FAST_LIBS) $(HOLD_REPAIR))

$(BUILD)/$(1)/4_clock.odb: $(BUILD)/$(1)/4_clock.stamp
	$$(call run_stage,$(1),clock)

$(BUILD)/$(1)/5_route.stamp: FORCE $(BUILD)/$(1)/4_clock.odb
	$$(call stamp,$(BUILD)/$(1)/4_clock.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc $$(call block_libs,$(1)) $$(call block_fast,$(1)),$(SLOW_LIBS) $(FAST_LIBS) $(HOLD_REPAIR))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.stamp
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/5_repair.stamp: FORCE $(BUILD)/$(1)/5_route.odb
	$$(call stamp,$(BUILD)/$(1)/5_route.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/repair.tcl tools/layout.tcl constraints/$(1).func.sdc $$(call block_libs,$(1)) $$(call block_fast,$(1)),$(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE_CELLS) $(HOLD_REPAIR))

$(BUILD)/$(1)/5_repair.odb: $(BUILD)/$(1)/5_repair.stamp
	$$(call run_stage,$(1),repair,flow/repair.tcl)

$(BUILD)/$(1)/6_final.stamp: FORCE $(BUILD)/$(1)/5_repair.odb
	$$(call stamp,$(BUILD)/$(1)/5_repair.odb $(STAGE_FILES) flow/$(1)/setup.tcl flow/final.tcl constraints/$(1).func.sdc $$(call block_libs,$(1)) $$(call block_fast,$(1)),$(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.stamp
	$$(call run_stage,$(1),final,flow/final.tcl)

floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
pdn-$(1):       $(BUILD)/$(1)/2_pdn.odb
place-$(1):     $(BUILD)/$(1)/3_place.odb
clock-$(1):     $(BUILD)/$(1)/4_clock.odb
route-$(1):     $(BUILD)/$(1)/5_route.odb
repair-$(1):    $(BUILD)/$(1)/5_repair.odb
final-$(1):     $(BUILD)/$(1)/6_final.odb

# ---- GDS
$(BUILD)/$(1)/final/gds.stamp: FORCE $(BUILD)/$(1)/6_final.odb $$(call block_gds,$(1))
	$$(call stamp,$(BUILD)/$(1)/final/$(1).def scripts/gds_merge.py $$(call block_gds,$(1)),$(CELL_GDS))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.stamp
	@echo "gds: $$@"
	@$(PYTHON) scripts/gds_merge.py --def $(BUILD)/$(1)/final/$(1).def --top $(1) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $$(call view_of,$(1),MACRO_LEFS) $$(call block_lefs,$(1)) \
	    --gds $(CELL_GDS) $$(call view_of,$(1),MACRO_GDS) --blocks $$(call block_gds,$(1)) \
	    --allow-empty 'fakeram.*' --out $$@.new > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { cat $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@mv -f $$@.new $$@
	@tail -1 $(BUILD)/$(1)/logs/gds.log

gds-$(1): $(BUILD)/$(1)/final/$(1).gds

# ---- abstract and timing views, one corner a session
$(BUILD)/$(1)/final/views.stamp: FORCE $(BUILD)/$(1)/6_final.odb
	$$(call stamp,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final/$(1).spef $(STAGE_FILES) flow/views.tcl constraints/$(1).func.sdc $$(call block_libs,$(1)),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(BUILD)/$(1)/final/$(1).lef: $(BUILD)/$(1)/final/views.stamp
	@$$(foreach corner,slow typical fast, \
	    VIEW_CORNER=$$(corner) VIEW_LIBS="$$(call view_libs,$$(corner))" \
	    $$(MAKE) --no-print-directory view-stage LEVEL=$(1) CORNER=$$(corner) &&) true

$(BUILD)/$(1)/final/$(1)_slow.lib: $(BUILD)/$(1)/final/$(1).lef

views-$(1): $(BUILD)/$(1)/final/$(1).lef

# ---- hand-off views
handoff-$(1): gds-$(1) views-$(1)
	@cp -f constraints/$(1).func.sdc constraints/$(1).shift.sdc $(BUILD)/$(1)/final/
	@ls $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).lef \
	    $(BUILD)/$(1)/final/$(1)_slow.lib $(BUILD)/$(1)/final/$(1)_typical.lib \
	    $(BUILD)/$(1)/final/$(1)_fast.lib $(BUILD)/$(1)/final/$(1).v \
	    $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/final/$(1).func.sdc \
	    $(BUILD)/$(1)/final/$(1).shift.sdc

# ---- checks and picture
check-$(1): $(BUILD)/$(1)/1_floorplan.odb $(BUILD)/$(1)/3_place.odb
	@status=0; for stage in 1_floorplan 3_place; do \
	    FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) CHECK_STAGE=$$$$stage \
	    $$(call layout,scripts/check_floorplan.tcl,$(BUILD)/$(1)/logs/check_$$$$stage.log) || status=1; \
	    grep -h '^pass\|^FAIL\|^check_floorplan\|ERROR' $(BUILD)/$(1)/logs/check_$$$$stage.log; \
	done; exit $$$$status

route-drc-$(1): $(BUILD)/$(1)/6_final.odb
	$$(call run_stage,$(1),route_drc,scripts/route_drc.tcl)

clock-report-$(1): $(BUILD)/$(1)/6_final.odb
	$$(call run_stage,$(1),clock_report,scripts/clock_report.tcl)

picture-$(1): $(BUILD)/$(1)/6_final.odb
	@echo "picture: $(BUILD)/$(1)/$(1).png"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) BLOCK_LEFS="$$(call block_lefs,$(1))" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) clock-$(1) route-$(1) repair-$(1) final-$(1) route-drc-$(1) gds-$(1) views-$(1) handoff-$(1) check-$(1) picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Views
# ============================================================================

view_libs        = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# One corner in one session: with several loaded, the fast view gets the
# slow clock-to-output, which hides hold misses at the top.
view-stage:
	$(call run_stage,$(LEVEL),views_$(CORNER),flow/views.tcl)

views: $(foreach level,$(LEVELS),views-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# ============================================================================
# Groups
# ============================================================================

macros: $(foreach level,$(LEVELS),$(BUILD)/$(level)/macros.mk)
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check: $(foreach level,$(LEVELS),check-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))

# The top's drop is fed at an assumed bump array, whose feed points follow
# the M9 straps of the final layout.
bumps: $(BUILD)/moguer_huf/6_final.odb
	$(PYTHON) scripts/bump_sources.py $(BUILD)/moguer_huf/final/moguer_huf.def \
	    --out signoff/moguer_huf.bumps.toml

release-check: synth
	scripts/release_check

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

.PHONY: macros synth place check pictures views gds handoff view-stage bumps release-check clean FORCE
include tools/equiv.mk
include tools/units.mk
include verify.mk
include eco.mk
include release.mk
