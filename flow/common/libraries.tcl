set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_flavors {L R SL}

# LIBERTY
# Standard cells come first, so that the session keeps their ps and fF units.
proc cell_libraries {corner} {
    global platform threshold_flavors
    set found {}
    foreach flavor $threshold_flavors {
        set vt ${flavor}VT
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend found $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
        lappend found $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $found
}

# The SRAM views are typical only, so both corners read the same file.
proc macro_libraries {} {
    global platform
    set found {}
    foreach macro $::env(MACROS) {
        lappend found $platform/lib/NLDM/$macro.lib
    }
    return $found
}

# The top's stages also read the partition's timing model of each corner.
proc read_libraries {} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach file [concat [cell_libraries $kit_corner] [macro_libraries]] {
            read_liberty -corner $corner $file
        }
    }
    if {[info exists ::env(PART_LIB_SLOW)]} {
        read_liberty -corner slow $::env(PART_LIB_SLOW)
        read_liberty -corner fast $::env(PART_LIB_FAST)
    }
}

# LEF
proc read_physical {} {
    global platform threshold_flavors
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $threshold_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    if {[info exists ::env(PART_LEF)]} {
        read_lef $::env(PART_LEF)
    }
}

# PARASITIC ESTIMATES
proc set_wire_estimates {} {
    global platform
    source $platform/setRC.tcl
    # The kit estimates clock wires at 51 ohm/um, while the M5 trunk that the tree uses has 19.
    set_wire_rc -clock -layer M5
}
