# ============================================================================
# eco.mk : functional change on the released top
# ============================================================================

# A functional change to the released top goes in by ECO. Its patches of
# eco/ go onto a copy of the RTL, and the copy is synthesized again. The
# change then goes into the released top's routed database, which the base
# flow above still builds unchanged, in one of two ways: the fan-in cones
# of the changed pins are copied in as new cells, or, for a metal-only
# change, a patch of eco/ rewires spare gates (ECO_SPARES). Each change
# names itself, its patches and its pins, and has its own sign-off
# configuration signoff/moguer_huf_NAME.toml.
#
# Release 1.4 flags an FSE weight description that counts a symbol above
# 11 (Design Specification, section 3.4) on four spare gates.
ECO_NAME        ?= eco2
ECO_ROOT        := $(BUILD)/$(ECO_NAME)
ECO_DIR         := $(ECO_ROOT)/moguer_huf
ECO_PATCHES     ?= eco/fse_symbol_count.patch
ECO_PINS        ?= u_weight_dec.u_fse.error$$_DFFE_PP_/D
ECO_SPARES      ?= eco/fse_symbol_count.tcl
ECO_REGISTERS   := DFF* SDF* ICG* DHL* DLL* fakeram* huf_partition
ECO_BASE_DB     := $(BUILD)/moguer_huf/6_final.odb
ECO_RTL_FILES   := $(wildcard rtl/*.sv)
ECO_RTL         := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(moguer_huf_RTL))
ECO_CONFIG      := signoff/moguer_huf_$(ECO_NAME).toml

# ============================================================================
# Patched RTL
# ============================================================================

$(ECO_DIR)/rtl.stamp: FORCE
	$(if $(strip $(ECO_PATCHES)),,$(error eco: ECO_PATCHES names no patch for $(ECO_NAME)))
	$(if $(strip $(ECO_PINS)),,$(error eco: ECO_PINS names no changed pin for $(ECO_NAME)))
	$(call stamp,$(ECO_RTL_FILES) $(ECO_PATCHES) design.json,$(ECO_BENCH_DATA) $(ECO_BENCH_RUN))

# The sign-off command reads the patched copy through a design file that
# names it in place of rtl/. The change's own bench run, on its cases in
# eco/, joins the locked bench's runs there.
ECO_BENCH_DATA  ?= eco/cases
ECO_BENCH_RUN   ?= +test=errors +cases=eco/cases

$(ECO_DIR)/design.json: $(ECO_DIR)/rtl.stamp
	@echo "eco: patched RTL in $(ECO_DIR)/rtl"
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)/rtl
	@cp $(ECO_RTL_FILES) $(ECO_DIR)/rtl/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	@sed 's#"rtl/#"$(ECO_DIR)/rtl/#' design.json > $@.new
	@grep -q '"$(ECO_DIR)/rtl/' $@.new || { echo "eco: FAIL, design.json names no rtl/ file"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	    b["data"] += sys.argv[2].split(); b["plusargs"] += [sys.argv[3]] if sys.argv[3] else []; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new '$(ECO_BENCH_DATA)' '$(ECO_BENCH_RUN)'
	@mv -f $@.new $@

eco-rtl: $(ECO_DIR)/design.json

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

$(ECO_DIR)/synth/synth.stamp: FORCE $(ECO_DIR)/design.json $(BUILD)/moguer_huf/macros.mk
	$(call stamp,$(ECO_RTL) constraints/moguer_huf.func.sdc $(TOOL_FILES) $(BUILD)/moguer_huf/macros.mk,$(SLOW_LIBS) $(DONT_USE_CELLS) $(moguer_huf_BOXES))

$(ECO_DIR)/synth/moguer_huf.v: $(ECO_DIR)/synth/synth.stamp
	@echo "synthesis: moguer_huf with $(ECO_PATCHES)"
	@SYNTH_TOP=moguer_huf SYNTH_OUT=$(ECO_DIR)/synth SYNTH_SDC=constraints/moguer_huf.func.sdc \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES="$(moguer_huf_BOXES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(call view_of,moguer_huf,MACRO_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $(call view_of,moguer_huf,MACRO_LEFS)" \
	$(call synthesize,$(ECO_DIR)/synth)
	@grep -h 'FLOW-040' $(ECO_DIR)/synth/synth.log
	@cat $(ECO_DIR)/synth/synth_vt.txt

eco-synth: $(ECO_DIR)/synth/moguer_huf.v

# ============================================================================
# Change on the routed top
# ============================================================================

# The level folder takes the base build's macro lists and scan chains, and
# the partition of the base build, which the change leaves as it is.
$(ECO_DIR)/level.stamp: FORCE $(ECO_BASE_DB)
	$(call stamp,$(BUILD)/moguer_huf/macros.mk $(BUILD)/moguer_huf/macros.tcl $(BUILD)/moguer_huf/scan_chains.txt,)

$(ECO_DIR)/macros.tcl: $(ECO_DIR)/level.stamp
	@cp -f $(BUILD)/moguer_huf/macros.mk $(BUILD)/moguer_huf/macros.tcl \
	    $(BUILD)/moguer_huf/scan_chains.txt $(ECO_DIR)/
	@ln -sfn ../huf_partition $(ECO_ROOT)/huf_partition

ECO_STAGE_FILES  = $(ECO_DIR)/synth/moguer_huf.v $(ECO_BASE_DB) $(ECO_DIR)/macros.tcl scripts/eco_cone.py \
                   flow/moguer_huf/eco.tcl $(STAGE_FILES) flow/moguer_huf/setup.tcl \
                   constraints/moguer_huf.func.sdc $(call block_lefs,moguer_huf) \
                   $(call block_libs,moguer_huf) $(call block_fast,moguer_huf) $(ECO_SPARES)

$(ECO_DIR)/6_final.stamp: FORCE $(ECO_DIR)/synth/moguer_huf.v $(ECO_DIR)/macros.tcl
	$(call stamp,$(ECO_STAGE_FILES),$(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE_CELLS) $(ECO_PINS) $(ECO_REGISTERS))

# The copied cones' patch is written from the new netlist; a metal-only
# patch is the project's own.
ECO_PATCH_TCL    = $(or $(ECO_SPARES),$(ECO_DIR)/eco_patch.tcl)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
ifeq ($(strip $(ECO_SPARES)),)
	@echo 'eco: fan-in cones of $(ECO_PINS)'
	@python3 scripts/eco_cone.py --netlist $(ECO_DIR)/synth/moguer_huf.v --top moguer_huf \
	    $(foreach pin,$(ECO_PINS),--endpoint '$(pin)') \
	    --lef $(CELL_LEFS) $(call view_of,moguer_huf,MACRO_LEFS) $(call block_lefs,moguer_huf) \
	    --stop $(foreach pattern,$(ECO_REGISTERS),'$(pattern)') --prefix $(ECO_NAME)_ \
	    --patch $(ECO_DIR)/eco_patch.tcl --report $(ECO_DIR)/reports/eco_cone.txt > /dev/null \
	    || { cat $(ECO_DIR)/reports/eco_cone.txt; exit 1; }
else
	@echo 'eco: spare gates by $(ECO_SPARES) for $(ECO_PINS)'
endif
	@echo "layout: moguer_huf $(ECO_NAME)"
	@FLOW_LEVEL=moguer_huf FLOW_BUILD=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DB) \
	ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_PREFIX=$(ECO_NAME)_ ECO_PINS='$(ECO_PINS)' \
	BLOCK_LEFS="$(call block_lefs,moguer_huf)" BLOCK_LIBS="$(call block_libs,moguer_huf)" \
	$(call layout,flow/moguer_huf/eco.tcl,$(ECO_DIR)/logs/eco.log)
	@test -s $(ECO_DIR)/reports/6_eco_change.txt
	@sed -n '/^cells added/p; /^spare cells used/p; /^cells swept/p; /^fill cells/p; /^nets rerouted/p' $(ECO_DIR)/reports/6_eco_change.txt

eco: $(ECO_DIR)/6_final.odb

# ============================================================================
# GDS and hand-off views of the changed top
# ============================================================================

$(ECO_DIR)/final/gds.stamp: FORCE $(ECO_DIR)/6_final.odb $(call block_gds,moguer_huf)
	$(call stamp,$(ECO_DIR)/final/moguer_huf.def scripts/gds_merge.py $(call block_gds,moguer_huf),$(CELL_GDS))

$(ECO_DIR)/final/moguer_huf.gds: $(ECO_DIR)/final/gds.stamp
	@echo "gds: $@"
	@$(PYTHON) scripts/gds_merge.py --def $(ECO_DIR)/final/moguer_huf.def --top moguer_huf \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(call view_of,moguer_huf,MACRO_LEFS) $(call block_lefs,moguer_huf) \
	    --gds $(CELL_GDS) $(call view_of,moguer_huf,MACRO_GDS) --blocks $(call block_gds,moguer_huf) \
	    --allow-empty 'fakeram.*' --out $@.new > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { cat $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv -f $@.new $@
	@tail -1 $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/final/views.stamp: FORCE $(ECO_DIR)/6_final.odb
	$(call stamp,$(ECO_DIR)/6_final.odb $(ECO_DIR)/final/moguer_huf.spef $(STAGE_FILES) flow/views.tcl constraints/moguer_huf.func.sdc $(call block_libs,moguer_huf),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

# One corner a session, as for the base top
$(ECO_DIR)/final/moguer_huf.lef: $(ECO_DIR)/final/views.stamp
	@$(foreach corner,slow typical fast, \
	    VIEW_CORNER=$(corner) VIEW_LIBS="$(call view_libs,$(corner))" \
	    $(MAKE) --no-print-directory view-stage LEVEL=moguer_huf CORNER=$(corner) BUILD=$(ECO_ROOT) &&) true

handoff-$(ECO_NAME): $(ECO_DIR)/final/moguer_huf.gds $(ECO_DIR)/final/moguer_huf.lef
	@cp -f constraints/moguer_huf.func.sdc constraints/moguer_huf.shift.sdc $(ECO_DIR)/final/
	@ls $(addprefix $(ECO_DIR)/final/moguer_huf,.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .func.sdc .shift.sdc)

# The base rule would rebuild the base flow's stages in the ECO's folder,
# so the picture is drawn here from the ECO's database alone.
picture-$(ECO_NAME): $(ECO_DIR)/6_final.odb
	@echo "picture: $(ECO_DIR)/moguer_huf.png"
	@FLOW_LEVEL=moguer_huf FLOW_BUILD=$(ECO_DIR) BLOCK_LEFS="$(call block_lefs,moguer_huf)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(ECO_DIR)/logs/picture.log 2>&1

# ============================================================================
# Own checks of the changed top
# ============================================================================

# The base's own checks run on the changed top's build, with the patched
# RTL where a check reads RTL. The lockstep check holds the aligner's gate
# open in its reference copy too, since the change removes the difference
# that the base keeps.
ECO_CHECK_MAKE   = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT) moguer_huf_RTL="$(ECO_RTL)"
ECO_OWN_CHECKS  := scan_shift xcheck equiv vt_share utilization release_final flat_timing \
                   idle_power view_check gating_lockstep gate_cone

eco-check-scan_shift:
	$(ECO_CHECK_MAKE) scan-shift-moguer_huf

eco-check-xcheck:
	@status=0; for view in rtl netlist; do \
	    python3 scripts/xcheck.py --build $(ECO_ROOT) --level moguer_huf --view $$view \
	        --rtl-dir $(ECO_DIR)/rtl || status=1; \
	done; exit $$status

eco-check-equiv:
	$(ECO_CHECK_MAKE) equiv-moguer_huf

eco-check-vt_share:
	$(ECO_CHECK_MAKE) vt-share-moguer_huf

eco-check-utilization:
	$(ECO_CHECK_MAKE) utilization-moguer_huf

eco-check-release_final:
	$(ECO_CHECK_MAKE) release-check-moguer_huf

eco-check-flat_timing:
	$(ECO_CHECK_MAKE) flat-timing

eco-check-idle_power:
	$(ECO_CHECK_MAKE) idle-power

eco-check-view_check:
	$(ECO_CHECK_MAKE) view-check-moguer_huf VIEW_REPORTS=$(ECO_ROOT)

eco-check-gating_lockstep:
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	    python3 scripts/gating_lockstep.py --build $(ECO_ROOT) --rtl-dir $(ECO_DIR)/rtl \
	        --open-aligner --seed $$seed || status=1; \
	done; \
	verdict=PASS; [ $$status = 0 ] || verdict=FAIL; \
	{ cat $(foreach seed,$(LOCKSTEP_SEEDS),$(ECO_DIR)/checks/gating_lockstep_seed$(seed).txt); \
	  echo "gating_lockstep: $$verdict"; } > $(ECO_DIR)/checks/gating_lockstep.txt; \
	exit $$status

eco-check-gate_cone:
	$(ECO_CHECK_MAKE) gate-cone GATE_CONE_RTL=$(ECO_DIR)/rtl GATE_CONE_WORK=$(ECO_DIR)/checks/gate_cone

# A miss passes only where signoff/pending lists its key, NAME_CHECK, with
# the figure of every failure in the check's reports.
ECO_CHECK_REPORTS_view_check = $(ECO_DIR)/checks/view_check.txt

eco-own-check-%:
	@scripts/pending_gate $(addprefix --report ,$(ECO_CHECK_REPORTS_$*)) $(ECO_NAME)_$* \
	    $(MAKE) --no-print-directory eco-check-$*

eco-own-checks:
	@$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) --output-sync=target \
	    $(addprefix eco-own-check-,$(ECO_OWN_CHECKS))

# ============================================================================
# Sign-off of the changed top
# ============================================================================

eco-bench-check: eco-synth
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	    --out $(SIGNOFF_OUT)/moguer_huf_$(ECO_NAME).function

eco-signoff: handoff-$(ECO_NAME)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)

.PHONY: eco-rtl eco-synth eco handoff-$(ECO_NAME) picture-$(ECO_NAME) eco-own-checks eco-bench-check eco-signoff
