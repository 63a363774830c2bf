# ============================================================================
# equiv.mk : eqcheck proofs of the final netlists
# ============================================================================

EQUIV_THREADS   := 4
EQUIV_WALL_S    := 1800
EQUIV_MEMORY_GB := 8
EQUIV_OUT       ?= $(BUILD)

huf_partition_EQUIV_NETLIST ?= $(BUILD)/huf_partition/final/huf_partition.v
moguer_huf_EQUIV_NETLIST    ?= $(BUILD)/moguer_huf/final/moguer_huf.v
huf_partition_EQUIV_CLOCKS  := clk
moguer_huf_EQUIV_CLOCKS     := clk reg_clk

# Array bits are named as synthesis names them at each level.
huf_partition_EQUIV_NAMES   := verilog
moguer_huf_EQUIV_NAMES      := slang

# ============================================================================
# One proof a level
# ============================================================================

# The partition is a black box at the top, compared at its pins, and each
# macro is compared at its pins at either level.
define equiv_rules
equiv-$(1):
	@echo "equivalence: $(1)"
	@mkdir -p $(EQUIV_OUT)/$(1)/checks
	@python3 tools/equiv_job.py --top $(1) \
	    --netlist $$($(1)_EQUIV_NETLIST) \
	    --stages $(BUILD)/$(1)/synth/stages \
	    --rtl $$($(1)_RTL) \
	    --blackbox $$($(1)_BOXES) \
	    --libs $(SLOW_LIBS) $$(call view_of,$(1),MACRO_LIBS) \
	    --clocks $$($(1)_EQUIV_CLOCKS) \
	    --names $$($(1)_EQUIV_NAMES) \
	    --work $(EQUIV_OUT)/$(1)/equiv \
	    --report $(EQUIV_OUT)/$(1)/checks/equiv.txt \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_MEMORY_GB)

.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

.PHONY: equiv
