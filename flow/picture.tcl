# ============================================================================
# picture.tcl : layout picture of a finished level
# ============================================================================

set build_dir $::env(FLOW_BUILD)
source $build_dir/macros.tcl

foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $build_dir/final/$::env(FLOW_LEVEL).def

# cells and macros only
save_image -resolution 0.25 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/* false} \
    $build_dir/$::env(FLOW_LEVEL).png
