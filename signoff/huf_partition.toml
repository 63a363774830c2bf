# ============================================================================
# huf_partition.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/huf_partition.limits.toml"
design  = "designs/huf_partition.json"
patience = 2

[files]
synth = "build/huf_partition/synth/huf_partition.v"
def   = "build/huf_partition/final/huf_partition.def"
gds   = "build/huf_partition/final/huf_partition.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/huf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/huf_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets come from the top's floorplan, which registers every partition
# pin on both sides of the boundary and so gives each side half a cycle.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/huf_tb_pkg.sv", "tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
