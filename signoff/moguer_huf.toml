# ============================================================================
# moguer_huf.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/moguer_huf.limits.toml", "signoff/moguer_huf.bumps.toml"]
design   = "design.json"
patience = 4

related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/moguer_huf/synth/moguer_huf.v"
def   = "build/moguer_huf/final/moguer_huf.def"
gds   = "build/moguer_huf/final/moguer_huf.gds"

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
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "huf_partition"
lef  = "build/huf_partition/final/huf_partition.lef"
gds  = "build/huf_partition/final/huf_partition.gds"
lib  = { slow = "build/huf_partition/final/huf_partition_slow.lib", typical = "build/huf_partition/final/huf_partition_typical.lib", fast = "build/huf_partition/final/huf_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
