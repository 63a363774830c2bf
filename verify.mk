# ============================================================================
# verify.mk : model, bench, sign-off and flow gates for CI
# ============================================================================

SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_CORES   := 8
FUNCTION_CHECKS  := lock,design,bench,coverage,mutants
PARTITION_CHECKS := lock,design,bench,coverage

# ============================================================================
# Reference model
# ============================================================================

# The committed cases must be exactly what the generator writes.
model-check:
	python3 model/check_zstd.py
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases
	rm -rf $(BUILD)/eco_cases
	python3 model/gen_cases.py --set fse-symbols --out $(BUILD)/eco_cases
	diff -r $(BUILD)/eco_cases eco/cases

# ============================================================================
# Formal proofs
# ============================================================================

# Each proof reads the RTL of rtl/, so a copy of the project with a planted
# change proves or refutes that change.
FORMAL_PROOFS   := $(basename $(notdir $(wildcard tests/formal/*.sby)))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-%:
	sby -f -d $(BUILD)/formal/$* tests/formal/$*.sby

# Proofs of half an hour or more run outside CI, with make signoff.
LONG_PROOFS     := $(basename $(notdir $(wildcard tests/formal/long/*.sby)))

formal-long: $(addprefix formal-long-,$(LONG_PROOFS))

formal-long-%:
	sby -f -d $(BUILD)/formal/long/$* tests/formal/long/$*.sby

.PHONY: formal formal-long

# ============================================================================
# Function checks of the sign-off command
# ============================================================================

bench-check: bench-check-top bench-check-base bench-check-partition

# The released top is the ECO's, so its configuration takes the function
# checks, mutants included, and release 1.3's base top its bench alone.
bench-check-top: eco-bench-check

bench-check-base:
	signoff run signoff/moguer_huf.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/moguer_huf.function

bench-check-partition:
	signoff run signoff/huf_partition.toml -j $(SIGNOFF_CORES) --only $(PARTITION_CHECKS) \
	    --out $(SIGNOFF_OUT)/huf_partition.function

# ============================================================================
# Weight alphabet before and after the ECO
# ============================================================================

# The bench's errors test runs on the cases of eco/cases, whose tree
# descriptions count a symbol above 11 that no state decodes. The frozen RTL
# must fail it on the literal port in both passes of the test, exactly on
# the blocks of the generated alphabet.hex and with no other complaint than
# the ERROR register's for those blocks. The ECO's patched copy must pass.
FSE_SYMBOL_CASES   := eco/cases
FSE_SYMBOL_WORK    := $(BUILD)/fse_symbol_test
FSE_SYMBOL_SEED    := 1
FSE_SYMBOL_FROZEN  := rtl
FSE_SYMBOL_ECO      = $(ECO_DIR)/rtl
FSE_SYMBOL_ERRORS   = $(FSE_SYMBOL_CASES)/errors
FSE_SYMBOL_GATES   := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                          asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
FSE_SYMBOL_BENCH    = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')

# $(call fse_symbol_run,NAME,RTL_DIR): log, exit code and milliseconds of one run
define fse_symbol_run
	@{ echo +test=errors; echo +cases=$(FSE_SYMBOL_CASES); \
	   tclsh scripts/rtl_files.tcl $(2) moguer_huf | tr ' ' '\n'; \
	   printf '%s\n' $(FSE_SYMBOL_GATES) $(FSE_SYMBOL_BENCH); } > $(FSE_SYMBOL_WORK)/$(1).f
	@echo "fse-symbol-test: $(1) RTL from $(2)"
	@start=$$(date +%s%N); \
	$(call simulate,$(FSE_SYMBOL_WORK)/$(1).f,moguer_huf_tb,$(FSE_SYMBOL_SEED)) $(RTL_SIM_OPTIONS) \
	    > $(FSE_SYMBOL_WORK)/$(1).log 2>&1; \
	echo $$? > $(FSE_SYMBOL_WORK)/$(1).status; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(FSE_SYMBOL_WORK)/$(1).ms
endef

# A run counts only if the bench reached its verdict, so a crash, a compile
# error or a watchdog stop fails the check on either side.
fse-symbol-test: eco-rtl
	@rm -rf $(FSE_SYMBOL_WORK) && mkdir -p $(FSE_SYMBOL_WORK)
	$(call fse_symbol_run,frozen,$(FSE_SYMBOL_FROZEN))
	$(call fse_symbol_run,eco,$(FSE_SYMBOL_ECO))
	@cd $(FSE_SYMBOL_WORK) && verdict=PASS && { \
	    echo "errors test on $(FSE_SYMBOL_CASES), seed $(FSE_SYMBOL_SEED)"; \
	    echo; \
	    printf '%-8s %-32s %5s %8s  %-11s %s\n' run RTL exit seconds verdict "lit_error missed"; \
	    for run in frozen eco; do \
	        rtl=$(FSE_SYMBOL_FROZEN); [ $$run = eco ] && rtl=$(FSE_SYMBOL_ECO); \
	        bench=$$(grep -x 'BENCH PASS\|BENCH FAIL' $$run.log | tail -1); \
	        printf '%-8s %-32s %5s %8.1f  %-11s %s\n' $$run $$rtl $$(cat $$run.status) \
	            $$(awk '{ print $$1 / 1000 }' $$run.ms) "$${bench:-none}" \
	            $$(grep -c 'check: block .* error 0, expected .* error 1' $$run.log); \
	    done; \
	    echo; \
	    python3 $(CURDIR)/scripts/alphabet_misses.py frozen.log $(abspath $(FSE_SYMBOL_ERRORS)) > misses.txt 2>&1; \
	    misses=$$?; \
	    if [ "$$(cat frozen.status)" != 0 ] && grep -q '^test errors ran' frozen.log \
	       && grep -qx 'BENCH FAIL' frozen.log && [ $$misses = 0 ]; then \
	        echo "frozen: fails on the literal port on the listed blocks alone, as it must"; \
	    else \
	        echo "frozen: FAIL, no completed run that misses lit_error on the listed blocks alone"; verdict=FAIL; \
	    fi; \
	    sed 's/^/    /' misses.txt; \
	    if [ "$$(cat eco.status)" = 0 ] && grep -q '^test errors ran' eco.log && grep -qx 'BENCH PASS' eco.log \
	       && ! grep -qx 'BENCH FAIL' eco.log; then \
	        echo "eco: passes"; \
	    else \
	        echo "eco: FAIL, see $(FSE_SYMBOL_WORK)/eco.log"; verdict=FAIL; \
	        grep 'check: block\|descriptor [0-9]*:\|errors: ERROR' eco.log | head -4 | sed 's/^/    /'; \
	    fi; \
	    echo "fse_symbol_test: $$verdict"; \
	} > report.txt; \
	cat report.txt; \
	[ $$verdict = PASS ]

.PHONY: fse-symbol-test

# ============================================================================
# Layout at full size
# ============================================================================

# Both levels and the ECO of the top must reach their hand-off views. The
# gate below judges the last stage that each level reached and holds its
# views to be present.
flow-check:
	$(MAKE) -j 1 handoff-huf_partition
	$(MAKE) -j 1 handoff-moguer_huf
	$(MAKE) -j 1 handoff-$(ECO_NAME)
	$(MAKE) -j 1 check release-check pictures clock-report route-drc
	python3 scripts/flow_gate.py $(BUILD) huf_partition moguer_huf

clock-report: $(foreach level,$(LEVELS),clock-report-$(level))
route-drc: $(foreach level,$(LEVELS),route-drc-$(level))

# ============================================================================
# Scan shift through every chain of the final netlists
# ============================================================================

# A level's netlist and report folder can be pointed elsewhere, for a run
# before the final netlists exist and for the self-test.
scan_netlist     = $(or $(SCAN_NETLIST_$(1)),$(BUILD)/$(1)/final/$(1).v)
scan_checks      = $(or $(SCAN_CHECKS_$(1)),$(BUILD)/$(1)/checks)
scan_blocks      = $(foreach block,$($(1)_BLOCKS), \
                       --block $(block):$(call scan_netlist,$(block)):$(BUILD)/$(block)/scan_chains.txt)
SCAN_MEMORIES   := tb/huf_tb_pkg.sv tb/fakeram_256x64.sv tb/fakeram7_256x256.sv

define scan_shift_rule
scan-shift-$(1):
	python3 scripts/scan_shift.py --level $(1) \
	    --netlist $(call scan_netlist,$(1)) --chains $(BUILD)/$(1)/scan_chains.txt \
	    $(call scan_blocks,$(1)) \
	    --models $(PLATFORM_DIR)/verilog/stdcell $(addprefix --memory ,$(SCAN_MEMORIES)) \
	    --sim-options='$(NETLIST_SIM_OPTIONS)' \
	    --out $(call scan_checks,$(1)) \
	    --simulate '$(call simulate,$(call scan_checks,$(1))/scan_shift/files.f,scan_shift_tb,1)'

.PHONY: scan-shift-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

scan-shift-selftest:
	tests/selftest/scan_shift.sh

.PHONY: scan-shift scan-shift-selftest

# ============================================================================
# Four-state reset check
# ============================================================================

XCHECK_LEVELS   := huf_partition moguer_huf
XCHECK_VIEWS    := rtl netlist
XCHECK_SEED     := 1

# Every level and view runs, and any miss fails the target at the end.
xcheck:
	@status=0; \
	for level in $(XCHECK_LEVELS); do \
	    for view in $(XCHECK_VIEWS); do \
	        python3 scripts/xcheck.py --build $(BUILD) --level $$level --view $$view || status=1; \
	    done; \
	done; \
	exit $$status

xcheck-rtl xcheck-netlist: xcheck-%:
	@status=0; \
	for level in $(XCHECK_LEVELS); do \
	    python3 scripts/xcheck.py --build $(BUILD) --level $$level --view $* || status=1; \
	done; \
	exit $$status

# One bench run, called by scripts/xcheck.py with the list and top it wrote
xcheck-sim:
	$(call simulate,$(XCHECK_LIST),$(XCHECK_TOP),$(XCHECK_SEED))

xcheck-selftest:
	bash tests/selftest/xcheck.sh $(BUILD)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-sim xcheck-selftest

# ============================================================================
# Clock gates against gates held open
# ============================================================================

# The top as built and a copy with every clock gate forced open take the
# same stimulus, and any difference at a port in any cycle fails.
LOCKSTEP_SEEDS  := 1 2 3

# Every seed runs, and any miss fails the target at the end.
gating-lockstep:
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	    python3 scripts/gating_lockstep.py --build $(BUILD) --open-aligner --seed $$seed || status=1; \
	done; \
	verdict=PASS; [ $$status = 0 ] || verdict=FAIL; \
	{ cat $(foreach seed,$(LOCKSTEP_SEEDS),$(BUILD)/moguer_huf/checks/gating_lockstep_seed$(seed).txt); \
	  echo "gating_lockstep: $$verdict"; } > $(BUILD)/moguer_huf/checks/gating_lockstep.txt; \
	exit $$status

# One bench run, called by scripts/gating_lockstep.py with the list it wrote
gating-lockstep-sim:
	$(call simulate,$(LOCKSTEP_LIST),huf_gating_lockstep_tb,$(LOCKSTEP_SEED))

gating-lockstep-selftest:
	bash tests/selftest/gating_lockstep.sh $(BUILD)

.PHONY: gating-lockstep gating-lockstep-sim gating-lockstep-selftest

# ============================================================================
# Fan-out of the core gate's count of outstanding reads
# ============================================================================

# The count serves only the core gate's enable, so a change to it can move
# power and no output. The RTL's fan-out from the count must end in the
# enable's registers and the gate's enable pin.
GATE_CONE_RTL  := rtl
GATE_CONE_WORK := $(BUILD)/moguer_huf/checks/gate_cone

gate-cone:
	@mkdir -p $(GATE_CONE_WORK)
	python3 scripts/gate_cone.py --rtl $(GATE_CONE_RTL) --work $(GATE_CONE_WORK) \
	    --report $(GATE_CONE_WORK).txt --source u_fetch.reads_out_q \
	    --register core_en_q --register core_hold_q --pin u_core_gate.u_cell.ENA

gate-cone-selftest:
	bash tests/selftest/gate_cone.sh $(BUILD)

.PHONY: gate-cone gate-cone-selftest

# ============================================================================
# Layout checks of the final views
# ============================================================================

# Each check reads the final DEF, netlist or GDS of a level and writes its
# report to build/LEVEL/checks/. A missing file fails the check.
final_view      = $(BUILD)/$(1)/final/$(1).$(2)
checks_dir      = $(BUILD)/$(1)/checks
layout_lefs     = $(CELL_LEFS) $(call view_of,$(1),MACRO_LEFS) $(call block_lefs,$(1)) \
                  $(foreach block,$($(1)_BLOCKS),$(call view_of,$(block),MACRO_LEFS))

# The specification bounds utilization only at the start (62% in the
# partition, held by the floorplan check). After routing the partition is
# held to 80% and the top's own cells to 70% of the core that its blocks and
# macros leave free, as the floorplan check does after placement.
huf_partition_UTILIZATION := --max 80
moguer_huf_UTILIZATION    := --max-free-density 70

define layout_check_rules

vt-share-$(1):
	python3 scripts/vt_share.py --level $(1) \
	    --def $(call final_view,$(1),def) --netlist $(call final_view,$(1),v) \
	    --lef $$(call layout_lefs,$(1)) \
	    $(foreach block,$($(1)_BLOCKS),--block $(block)=$(call final_view,$(block),def)) \
	    --report $(call checks_dir,$(1))/vt_share.txt

utilization-$(1):
	python3 scripts/utilization.py --level $(1) --def $(call final_view,$(1),def) \
	    --lef $$(call layout_lefs,$(1)) --setup flow/$(1)/setup.tcl $($(1)_UTILIZATION) \
	    --report $(call checks_dir,$(1))/utilization.txt

release-check-$(1):
	scripts/release_check --report $(call checks_dir,$(1))/release_check.txt --top $(1) \
	    $$(foreach cell,$($(1)_BLOCKS) $$(call view_of,$(1),MACRO_NAMES),--require $$(cell)) \
	    $(call final_view,$(1),gds) $(call final_view,$(1),v) $(call final_view,$(1),def)

.PHONY: vt-share-$(1) utilization-$(1) release-check-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call layout_check_rules,$(level))))

vt-share: $(foreach level,$(LEVELS),vt-share-$(level))
utilization: $(foreach level,$(LEVELS),utilization-$(level))
release-check-final: $(foreach level,$(LEVELS),release-check-$(level))
layout-checks: vt-share utilization release-check-final

# ============================================================================
# Self-tests of the project's own checks
# ============================================================================

selftest: LAYOUT_THREADS := 1
selftest:
	IDLE_POWER_COMMAND='$(IDLE_POWER_COMMAND)' tests/selftest/run_all.sh

.PHONY: vt-share utilization release-check-final layout-checks selftest

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# scripts/flat_timing.py runs each mode and corner as a flat-timing-session
# of its own, and hands it the inputs in FLAT_* variables.
FLAT_MAKE       ?= $(MAKE)

flat-timing:
	python3 scripts/flat_timing.py --build $(BUILD) --make "$(FLAT_MAKE)" $(FLAT_ARGS)

flat-timing-session:
	@mkdir -p $(FLAT_REPORTS)
	@$(call layout,scripts/flat_timing.tcl,$(FLAT_REPORTS)/session.log)

# Bad inputs that the check must refuse
flat-timing-selftest:
	FLAT_MAKE="$(FLAT_MAKE)" bash tests/selftest/flat_timing.sh $(BUILD)

.PHONY: flat-timing flat-timing-session flat-timing-selftest

# ============================================================================
# Hand-off views against the level's own timing
# ============================================================================

# scripts/view_check.py compares each level's LEF with its final DEF and its
# Liberty views with port timing that view-check-session measures, one
# session a corner. The reports go under VIEW_REPORTS, so that a signed-off
# build can be read in place.
VIEW_REPORTS    ?= $(BUILD)
VIEW_MAKE       ?= $(MAKE)

define view_check_rule
view-check-$(1):
	python3 scripts/view_check.py --level $(1) --build $(BUILD) --out $(VIEW_REPORTS)/$(1)/checks \
	    --make "$(VIEW_MAKE)" $(VIEW_CHECK_OPTIONS)

.PHONY: view-check-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call view_check_rule,$(level))))

view-check: $(foreach level,$(LEVELS),view-check-$(level))

view-check-session: LAYOUT_THREADS := 2
view-check-session:
	@mkdir -p $(VIEW_SESSION_REPORTS)
	@$(call layout,scripts/view_timing.tcl,$(VIEW_SESSION_REPORTS)/session.log)

view-check-selftest:
	VIEW_MAKE="$(VIEW_MAKE)" bash tests/selftest/view_check.sh $(BUILD)

.PHONY: view-check view-check-session view-check-selftest

# ============================================================================
# Idle power
# ============================================================================

# The workload runs on the final netlists, once plainly for its windows and
# once for each window's net activity, the two side by side. Each level's
# standard cells are then powered over both windows, two power sessions on
# one thread each.
IDLE_POWER_THREADS := 3
IDLE_POWER_COMMAND  = $(call layout,scripts/idle_power.tcl,{log})
IDLE_POWER_OPTIONS ?=

idle-power: LAYOUT_THREADS := 1
idle-power:
	python3 scripts/idle_power.py --build $(BUILD) --threads $(IDLE_POWER_THREADS) \
	    --run '$(ACTIVITY_RUN)' --activity '$(ACTIVITY_OPTIONS)' \
	    --power-command '$(IDLE_POWER_COMMAND)' $(IDLE_POWER_OPTIONS)

# The same figures on the top's netlist of an earlier stage, with wires
# estimated from the placement, to judge a change before routing. The
# partition's final views stand in for it.
POWER_STAGE ?= 4_clock

stage-power: LAYOUT_THREADS := 1
stage-power:
	mkdir -p $(BUILD)/moguer_huf/logs
	FLOW_LEVEL=moguer_huf FLOW_BUILD=$(BUILD)/moguer_huf VIEW_STAGE=$(POWER_STAGE) \
	BLOCK_LEFS="$(call block_lefs,moguer_huf)" BLOCK_LIBS="$(call block_libs,moguer_huf)" \
	    $(call layout,scripts/stage_views.tcl,$(BUILD)/moguer_huf/logs/stage_views_$(POWER_STAGE).log)
	python3 scripts/idle_power.py --build $(BUILD) --threads $(IDLE_POWER_THREADS) \
	    --top-netlist $(BUILD)/moguer_huf/stage_views/moguer_huf_$(POWER_STAGE).v \
	    --top-spef $(BUILD)/moguer_huf/stage_views/moguer_huf_$(POWER_STAGE).spef \
	    --work $(BUILD)/idle_power_$(POWER_STAGE) --report $(BUILD)/moguer_huf/checks/idle_power_$(POWER_STAGE).txt \
	    --run '$(ACTIVITY_RUN)' --activity '$(ACTIVITY_OPTIONS)' \
	    --power-command '$(IDLE_POWER_COMMAND)' $(IDLE_POWER_OPTIONS)

# The top's power by unit and by clock, over the activity that the idle
# power check recorded, with the same netlist, parasitics and views.
POWER_BREAKDOWN_DIR ?= $(BUILD)/moguer_huf/power_breakdown
POWER_ACTIVITY      ?= $(BUILD)/moguer_huf/idle_power/power

power-breakdown: LAYOUT_THREADS := 4
power-breakdown:
	mkdir -p $(POWER_BREAKDOWN_DIR)
	POWER_LIBS="$(TYPICAL_LIBS) $(call view_of,moguer_huf,MACRO_LIBS) $(BUILD)/huf_partition/final/huf_partition_typical.lib" \
	POWER_NETLIST=$(BUILD)/moguer_huf/final/moguer_huf.v POWER_DESIGN=moguer_huf \
	POWER_SDC=constraints/moguer_huf.func.sdc POWER_SPEF=$(BUILD)/moguer_huf/final/moguer_huf.spef \
	POWER_RUNS="$(POWER_BREAKDOWN_DIR)/load $(POWER_ACTIVITY)/moguer_huf_load.saif idle_power_window/bench/dut \
	            $(POWER_BREAKDOWN_DIR)/idle $(POWER_ACTIVITY)/moguer_huf_idle.saif idle_power_window/bench/dut" \
	    $(call layout,scripts/power_breakdown.tcl,$(POWER_BREAKDOWN_DIR)/power_breakdown.log)
	cat $(POWER_BREAKDOWN_DIR)/load.breakdown.txt $(POWER_BREAKDOWN_DIR)/idle.breakdown.txt

idle-power-selftest: LAYOUT_THREADS := 1
idle-power-selftest:
	IDLE_POWER_COMMAND='$(IDLE_POWER_COMMAND)' BUILD=$(BUILD) \
	    bash tests/selftest/idle_power.sh $(IDLE_POWER_OPTIONS)

.PHONY: idle-power idle-power-selftest stage-power power-breakdown

# ============================================================================
# Cells by unit of the top
# ============================================================================

# The flat netlist names only its registers by unit, so the top is
# synthesized again with its modules kept. The logic is still optimised
# across their borders, and the report checks its totals against the flat
# synthesis of the same files.
UNIT_AREA_DIR    := $(BUILD)/moguer_huf/units
UNIT_AREA        := $(BUILD)/moguer_huf/reports/unit_area.txt
moguer_huf_UNITS := u_desc_queue u_scheduler u_fetch u_weight_dec u_table_build \
                    u_litbuf u_out_align u_regs

$(UNIT_AREA): $(moguer_huf_RTL) constraints/moguer_huf.func.sdc $(TOOL_FILES) tools/synth_units.tcl \
              $(BUILD)/moguer_huf/macros.mk $(BUILD)/moguer_huf/synth/moguer_huf.v
	@echo "synthesis: moguer_huf by unit"
	@mkdir -p $(UNIT_AREA_DIR) $(@D)
	@SYNTH_TOP=moguer_huf SYNTH_OUT=$(UNIT_AREA_DIR) SYNTH_SDC=constraints/moguer_huf.func.sdc \
	SYNTH_RTL="$(moguer_huf_RTL)" SYNTH_BLACKBOXES="$(moguer_huf_BOXES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(call view_of,moguer_huf,MACRO_LIBS)" \
	SYNTH_LEFS="$(CELL_LEFS) $(call view_of,moguer_huf,MACRO_LEFS)" \
	SYNTH_UNITS="$(moguer_huf_UNITS)" SYNTH_FLAT=$(BUILD)/moguer_huf/synth/synth_results.txt \
	SYNTH_REPORT=$@.new \
	$(call synthesize_units,$(UNIT_AREA_DIR)) || { tail -n 3 $(UNIT_AREA_DIR)/units.log; exit 1; }
	@mv -f $@.new $@
	@cat $@

unit-area: $(UNIT_AREA)

.PHONY: unit-area

# ============================================================================
# Hold census of the top
# ============================================================================

# Hold misses and hold buffers of a routed top by path class, at one corner
# and mode. The defaults read this build's final layout at the fast corner.
CENSUS_DB       ?= $(BUILD)/moguer_huf/6_final.odb
CENSUS_SPEF     ?= $(BUILD)/moguer_huf/final/moguer_huf.spef
CENSUS_CORNER   ?= fast
CENSUS_MODE     ?= func
CENSUS_MARGIN   ?= 20
CENSUS_REPORT   ?= $(BUILD)/moguer_huf/reports/hold_census_$(CENSUS_MODE)_$(CENSUS_CORNER).txt

hold-census:
	@mkdir -p $(dir $(CENSUS_REPORT))
	@FLOW_LEVEL=moguer_huf FLOW_BUILD=$(BUILD)/moguer_huf \
	BLOCK_LEFS="$(call block_lefs,moguer_huf)" BLOCK_LIBS="$(call block_libs,moguer_huf)" \
	CENSUS_DB=$(CENSUS_DB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_CORNER=$(CENSUS_CORNER) \
	CENSUS_MODE=$(CENSUS_MODE) CENSUS_MARGIN=$(CENSUS_MARGIN) CENSUS_REPORT=$(CENSUS_REPORT) \
	$(call layout,scripts/hold_census.tcl,$(basename $(CENSUS_REPORT)).log)
	@cat $(CENSUS_REPORT)

.PHONY: hold-census

# ============================================================================
# Spare gates of the top
# ============================================================================

# Spare groups of a placed or routed top, and the farthest register of the
# middle and north bands from a complete group. The default reads this
# build's final layout.
SPARE_DB        ?= $(BUILD)/moguer_huf/6_final.odb
SPARE_REPORT    ?= $(BUILD)/moguer_huf/reports/spare_check.txt

spare-check:
	@mkdir -p $(dir $(SPARE_REPORT)) && rm -f $(SPARE_REPORT)
	@status=0; \
	FLOW_LEVEL=moguer_huf FLOW_BUILD=$(BUILD)/moguer_huf SPARE_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_REPORT) \
	$(call layout,scripts/spare_check.tcl,$(basename $(SPARE_REPORT)).log) || status=1; \
	cat $(SPARE_REPORT) 2>/dev/null || tail -5 $(basename $(SPARE_REPORT)).log; \
	exit $$status

.PHONY: spare-check

# ============================================================================
# Own checks in CI
# ============================================================================

# A miss passes only where signoff/pending lists its key with the figure of
# every failure, which the gate reads from the check's reports.
# Each own check runs under its pending key; all of them run, side by side,
# and any failure fails the whole.
OWN_CHECKS      := scan_shift:scan-shift xcheck:xcheck equiv:equiv vt_share:vt-share \
                   utilization:utilization release_final:release-check-final \
                   flat_timing:flat-timing idle_power:idle-power view_check:view-check \
                   gating_lockstep:gating-lockstep gate_cone:gate-cone
OWN_CHECK_JOBS  := 4

# Reports by pending key
OWN_CHECK_REPORTS_view_check = $(foreach level,$(LEVELS),$(VIEW_REPORTS)/$(level)/checks/view_check.txt)

own-check-%:
	@scripts/pending_gate $(addprefix --report ,$(OWN_CHECK_REPORTS_$*)) $* $(MAKE) --no-print-directory \
	    $(patsubst $*:%,%,$(filter $*:%,$(OWN_CHECKS)))

own-checks:
	@$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) --output-sync=target \
	    $(foreach check,$(OWN_CHECKS),own-check-$(firstword $(subst :, ,$(check))))

.PHONY: own-checks clock-report route-drc

# ============================================================================
# Early sign-off of the placed layouts
# ============================================================================

early-check:
	signoff run signoff/huf_partition.toml -j $(SIGNOFF_CORES) \
	    --early $(BUILD)/huf_partition/3_place.def --out $(SIGNOFF_OUT)/huf_partition.early
	signoff run signoff/moguer_huf.toml -j $(SIGNOFF_CORES) \
	    --early $(BUILD)/moguer_huf/3_place.def --out $(SIGNOFF_OUT)/moguer_huf.early

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

# Both levels from RTL to their hand-off views, the partition's run before
# the top's, since the top takes the partition's power from that run, and
# then the own checks and the proofs too long for CI.
signoff:
	$(MAKE) handoff-huf_partition handoff-moguer_huf handoff-$(ECO_NAME)
	signoff run signoff/huf_partition.toml -j $(SIGNOFF_CORES)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
	$(MAKE) -k own-checks eco-own-checks
	$(MAKE) formal-long

.PHONY: signoff

# ============================================================================
# Everything that CI runs
# ============================================================================

# The function checks and the layout share no files, so they run side by
# side: the sign-off command's checks on 8 threads and each layout stage on
# 4. The checks of the built layouts follow, and then the self-tests, which
# spoil copies of the layouts and of the own checks' files.
ci:
	@$(MAKE) --no-print-directory macros
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-layout ci-model
	@$(MAKE) --no-print-directory -j 3 --output-sync=target own-checks eco-own-checks early-check
	@$(MAKE) --no-print-directory selftest

# The top's function checks (its mutants above all) are CI's longest step,
# so the partition's run once the layout has finished, beside them, on four
# threads.
ci-function: bench-check-top fse-symbol-test
ci-layout: flow-check
	@$(MAKE) --no-print-directory bench-check-partition bench-check-base SIGNOFF_CORES=4
ci-model: model-check formal

.PHONY: model-check bench-check bench-check-top bench-check-base bench-check-partition flow-check early-check ci ci-function ci-layout ci-model
