# The design that DB names, which must hold a block.
proc open_checked_db {} {
    read_db $::env(DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$::env(DB) holds no design" }
    return $block
}

# What an instance counts as: a macro or hardened block, fill, a tap or end cap, or a cell.
proc cell_kind {master} {
    if {[$master isBlock]} { return block }
    if {[$master isFiller]} { return fill }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return tap }
    return cell
}
