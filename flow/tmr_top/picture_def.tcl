read_db $::env(STAGE_INPUT)

# The supply straps cover the whole die, so the picture's copy goes without them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $::env(PICTURE_DEF)
