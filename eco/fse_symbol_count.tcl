# ============================================================================
# fse_symbol_count.tcl : weight alphabet rule on spare gates
# ============================================================================

# The FSE error register also sets when F_APPLY gives a count other than 0
# to a symbol of 12 or above:
#
#     error D = old D | (apply_run & symbol_high & !count_zero)
#
# The three terms are existing nets of the weight decoder in release 1.3's
# routed top, named here by the function that each carries, and the four
# gates are spares of group 71, 8 um from the register. Each cell's master
# is checked before it is wired, and equivalence with the patched RTL is
# proved on the final netlist.
set eco_block [ord::get_db_block]
set eco_new_insts {}
set eco_new_nets {}
set eco_old_nets {}
set eco_touched_nets {}

# ---- existing nets
# state == F_APPLY, rst_n high and clear low
set apply_run   [eco_pin_net _110309_ Y AND2x2_ASAP7_75t_L]
# symbol >= 12
set symbol_high [eco_pin_net _096334_ Y INVx1_ASAP7_75t_R]
# count_value == 1, a count of 0
set count_zero  [eco_pin_net _101216_ Y AND5x1_ASAP7_75t_R]
# next state of the error register before the change
set error_next  [eco_pin_net _126528_ Y OAI21x1_ASAP7_75t_R]
foreach net [list $apply_run $symbol_high $count_zero $error_next] {
    lappend eco_touched_nets [$net getName]
}

# ---- new nets
foreach name {apply_high_n count_error error_d_n error_d} {
    set $name [odb::dbNet_create $eco_block ${prefix}$name]
    lappend eco_new_nets ${prefix}$name
}

# ---- spare gates
set gate [eco_spare spare_71_0 NAND2x1_ASAP7_75t_R]
[$gate findITerm A] connect $apply_run
[$gate findITerm B] connect $symbol_high
[$gate findITerm Y] connect $apply_high_n

set gate [eco_spare spare_71_3 NOR2x1_ASAP7_75t_R]
[$gate findITerm A] connect $apply_high_n
[$gate findITerm B] connect $count_zero
[$gate findITerm Y] connect $count_error

set gate [eco_spare spare_71_4 NOR2x1_ASAP7_75t_R]
[$gate findITerm A] connect $error_next
[$gate findITerm B] connect $count_error
[$gate findITerm Y] connect $error_d_n

set gate [eco_spare spare_71_6 INVx1_ASAP7_75t_R]
[$gate findITerm A] connect $error_d_n
[$gate findITerm Y] connect $error_d

# ---- changed pin
eco_move_pin {u_weight_dec.u_fse.error$_DFFE_PP_} D $error_d
