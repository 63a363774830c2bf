# ============================================================================
# moguer_huf_eco2.toml : sign-off of the top after its metal-only ECO
# ============================================================================

# Release 1.3's top with the FSE weight alphabet rule on four spare gates
# (eco/fse_symbol_count.patch and eco/fse_symbol_count.tcl), made on release
# 1.3's routed database. The limits are the top's. The design is the patched
# copy of the RTL that make eco-rtl writes, and files.synth its synthesis.
include  = ["signoff/moguer_huf.limits.toml", "signoff/moguer_huf.bumps.toml"]
design   = "build/eco2/moguer_huf/design.json"
patience = 4

related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/eco2/moguer_huf/synth/moguer_huf.v"
def   = "build/eco2/moguer_huf/final/moguer_huf.def"
gds   = "build/eco2/moguer_huf/final/moguer_huf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/moguer_huf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moguer_huf.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports carry data only in shift mode, so in function mode they get the
# token delay of a tenth of a cycle that the constraints give them.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0952]
output_ns = [0.0, 0.0952]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/huf_tb_pkg.sv", "tb/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/huf_tb_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "huf_partition"
lef  = "build/huf_partition/final/huf_partition.lef"
gds  = "build/huf_partition/final/huf_partition.gds"
lib  = { slow = "build/huf_partition/final/huf_partition_slow.lib", typical = "build/huf_partition/final/huf_partition_typical.lib", fast = "build/huf_partition/final/huf_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Clock gating bench
# ----------------------------------------------------------------------------

# Descriptors, halts, attribute writes, resets and error blocks around the
# core gate closing, checked at the ports against the cycles with the gates
# held open.
[[extra_bench]]
top       = "moguer_huf_gating_tb"
files     = ["tb/huf_tb_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram7_256x256.sv",
             "tb/huf_tb_axi_mem.sv", "tb/huf_tb_lit_check.sv", "tb/huf_tb_clock_check.sv",
             "tests/gating/moguer_huf_gating_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gaps", "+test=control", "+test=resets", "+test=errors"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock"]
reason = "every read is one aligned 32-byte INCR beat, so the low address bits, length, size, burst and lock are fixed by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access answers OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[7]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
          "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
          "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
          "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
          "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
          "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit there: the register map's reserved bits read as zero and ignore writes"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rid[2]"]
reason = "lane j of partition p reads with ID {0, p, j}, and with four lanes j[2] is always zero, so responses are steered by the other ID bits"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Release 1.3's final top, as the base flow rebuilds it byte for byte. The
# change rewires spare gates alone, so every cell stays in its place, fill
# included, and the clock tree is untouched.
[frozen]
start = "build/moguer_huf/final/moguer_huf.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Release 1.3's goals stand: area, throughput and workload power no worse
# than release 1.3's bars.
[[goal]]
figure = "cell_area_um2"
max    = 15090

[[goal]]
figure = "bench_literals_per_kcycle"
min    = 9582

[[goal]]
figure = "bench_tiny_literals_per_kcycle"
min    = 1116

[[goal]]
figure = "power_mw"
max    = 485.32

# ----------------------------------------------------------------------------
# Faults of the design review's findings
# ----------------------------------------------------------------------------

# Each patch plants the failing case of one finding of the Design Review in
# a copy, and the run that covers the finding must fail on it. The patch
# goes onto rtl/, so the patched copy is made again from it.
[[fault]]
name  = "early_stream_done"
patch = "tests/faults/early_stream_done.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=workload"

[[fault]]
name  = "build_after_drain"
patch = "tests/faults/build_after_drain.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=workload"

[[fault]]
name  = "gate_enable_behind_gate"
patch = "tests/faults/gate_enable_behind_gate.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=reset_both"

[[fault]]
name  = "regen_over_limit"
patch = "tests/faults/regen_over_limit.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=reject"

# On the patched RTL the backpressure run's draws no longer leave a lane
# with reads out when it goes idle, so the change's own errors run, whose
# lanes stop early six rounds in a row, covers the finding.
[[fault]]
name  = "idle_with_reads_out"
patch = "tests/faults/idle_with_reads_out.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=errors,cases=cases"

[[fault]]
name  = "ready_behind_reset"
patch = "tests/faults/ready_behind_reset.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=reset_clk"

[[fault]]
name  = "slow_builder"
patch = "tests/faults/slow_builder.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=tiny"

[[fault]]
name  = "no_start_rule"
patch = "tests/faults/no_start_rule.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=order"

[[fault]]
name  = "start_rule_never_cleared"
patch = "tests/faults/start_rule_never_cleared.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=order"

[[fault]]
name  = "entry_bits_on_last"
patch = "tests/faults/entry_bits_on_last.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=small"

[[fault]]
name  = "empty_stream_not_counted"
patch = "tests/faults/empty_stream_not_counted.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=small"

[[fault]]
name  = "treeless_on_invalid_set"
patch = "tests/faults/treeless_on_invalid_set.patch"
build = "make --no-print-directory eco-rtl"
fails = "bench:run/test=errors"
