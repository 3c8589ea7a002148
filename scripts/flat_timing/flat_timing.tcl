set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set unconstrained_limit 0    ;# the top's sign-off wants check_setup clean
set failures 0
file mkdir $out
set summary [open $out/summary.txt w]

proc note {line} {
    global summary
    puts $line
    puts $summary $line
}

proc fail {message} {
    global failures
    note "FLAT FAIL: $message"
    incr failures
}

proc finish {} {
    global failures summary
    if {$failures} {
        note "FLAT RESULT: $failures failures"
    } else {
        note "FLAT PASS"
    }
    close $summary
    exit [expr {$failures ? 1 : 0}]
}

# Every message of a step is matched against the few that are expected. Any other line fails
# the run, since a warning that no one reads may hide a net or a constraint that was dropped.
set expected {
    {^Warning( 198)?: \S+ line \d+, module (DECAP|FILLER|TAPCELL)\w* not found\. Creating black box for \S+\.$}
    {^Warning( 1010)?: No common period was found between clocks clk and hclk\.$}
}

proc step {name script {accepted {}}} {
    global expected
    lappend accepted {*}$expected
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$status} { append text "\n$result" }
    set unparsed 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        set known 0
        foreach pattern $accepted {
            if {[regexp $pattern $line]} { set known 1; break }
        }
        if {!$known} {
            if {$unparsed < 20} { fail "$name: unparsed line: $line" }
            incr unparsed
        }
    }
    if {$unparsed >= 20} { fail "$name: $unparsed unparsed lines in all" }
    if {$status} {
        fail "$name stopped"
        finish
    }
    return $text
}

# INPUTS
set inputs [dict create \
    top_netlist $::env(TOP_NETLIST) part_netlist $::env(PART_NETLIST) \
    top_spef $::env(TOP_SPEF) part_spef $::env(PART_SPEF) sdc $::env(FLAT_SDC)]
# Without the top's SPEF the run still times the design, so that a top that is not yet
# routed gets figures. They are estimates and the run fails.
set estimate 0
dict for {name file} $inputs {
    if {[file readable $file] && [file size $file] > 0} continue
    fail "missing $name: $file"
    if {$name eq "top_spef"} { set estimate 1 } else { finish }
}
if {$estimate} { note "FLAT ESTIMATE: top nets without parasitics, every figure below is an estimate" }
note "FLAT INPUT mode $mode corner $corner"
dict for {name file} $inputs {
    if {[file exists $file]} { note "FLAT INPUT $name $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]" }
}

# LIBERTY
# The clock gate's arc to GCLK holds only when "(ENA) + (!ENA * SE)", and OpenSTA passes no
# edge through it once SE is held at 1, which leaves every gated register untimed in shift
# mode. The session reads a copy of each sequential view without that condition on its timing
# arcs. Sign-off times these registers too.
proc ungated_copy {file folder} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    set copy $folder/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return [list $copy $count]
}

source flow/common/libraries.tcl
suppress_msg 1212
set role [dict get {SS slow FF fast} $corner]
file mkdir $out/liberty
set gate_arcs 0
step liberty {
    foreach file [concat [cell_libraries $corner] [macro_libraries]] {
        if {[string match *_SEQ_* $file]} {
            lassign [ungated_copy $file $out/liberty] file count
            incr gate_arcs $count
        }
        read_liberty $file
    }
}
note "FLAT FIGURE clock_gate_arcs_unconditioned $gate_arcs"
if {!$gate_arcs} { fail "no clock gate arc found to take the condition off" }

# NETLISTS
# The partition's module is linked under each of its instances. Fill, decap and tap cells
# have no timing view and become empty black boxes.
step link {
    read_verilog [dict get $inputs part_netlist]
    read_verilog [dict get $inputs top_netlist]
    link_design tmr_top
}
set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "tmr_part"} { lappend partitions [get_full_name $inst] }
}
set partitions [lsort $partitions]
note "FLAT FIGURE leaf_cells [sta::network_leaf_instance_count] partitions [llength $partitions]"
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "partition instances are {$partitions}, not u_part0 to u_part3"
}

# PARASITICS
# One extraction serves both corners in this kit. The partition's SPEF is read once under
# each instance, and only after the top's: a net that crosses the boundary then joins both
# parts, while the other order leaves it with no parasitics at all (OpenSTA 3.1).
step parasitics {
    if {!$estimate} { read_spef [dict get $inputs top_spef] }
    foreach inst $partitions {
        read_spef -path $inst [dict get $inputs part_spef]
    }
}

# CONSTRAINTS
# The top's SDC is read as sign-off reads it, with the tree built and scan_en held in
# functional mode. The typical-only SRAM views of the partition get the same wider derate
# that the top's SDC gives its own.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set clock_tree_built 1

# Port budgets count from the mean clock arrival at the top's own registers, as in the
# top's sign-off, which sees the partition as a timing model and leaves the SRAMs out. The
# clock pins of the partitions' registers and of every SRAM are therefore held still while the
# SDC picks its reference pins, and released at once. A constant does that where
# set_disable_timing does not: a disabled clock pin still receives the clock.
set hidden {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_part* [get_full_name $pin]] || $cell in $::env(MACROS)} { lappend hidden $pin }
}
step constraints {
    set_case_analysis 0 $hidden
    read_sdc [dict get $inputs sdc]
    unset_case_analysis $hidden
    foreach macro $::env(MACROS) {
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
        set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
    note "FLAT FIGURE reference_pin [lindex [split $key ,] 0] $corner [lindex [split $key ,] 1]"
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load, as in sign-off: the
# clock tree's dummy loads and the SRAM read bits that nothing reads have none.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength $port]} {
        set net [get_nets -quiet $name]    ;# a port's net carries its name
    } else {
        return 1
    }
    if {![llength $net]} { return 0 }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_full_name $other] ne $name && [get_property $other direction] in {input bidirect}} { return 1 }
    }
    if {[llength $port]} { return 0 }
    return [llength [get_ports -quiet -of_objects $net]]
}

set text [step annotation { report_parasitic_annotation -report_unannotated } {.}]
set list [open $out/unannotated.txt w]
puts $list $text
close $list
set section ""
set unannotated 0
set unloaded 0
set partial 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section plain
        set listed(plain) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set listed(partial) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "plain"} {
        if {[loaded $name]} { incr unannotated } else { incr unloaded }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
        incr partial
    } elseif {[regexp {^  +\S+$} $line] && $section eq "partial"} {
        # a load without parasitics, listed under its driver
    } elseif {[string trim $line] ne ""} {
        fail "annotation: unparsed line: $line"
    }
}
if {![info exists listed(plain)] || ![info exists listed(partial)] ||
    $unannotated + $unloaded != $listed(plain) || $partial != $listed(partial)} {
    fail "annotation report not parsed"
    finish
}
note "FLAT FIGURE unannotated_drivers $unannotated partially_unannotated_drivers $partial unloaded_drivers_without_parasitics $unloaded limit $unannotated_limit"
if {$unannotated > $unannotated_limit || $partial > $unannotated_limit} {
    fail "$unannotated unannotated and $partial partially unannotated drivers, more than $unannotated_limit (list in $out/unannotated.txt)"
}

# CONSTRAINED ENDPOINTS
set text [step check_setup {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
} {.}]
set list [open $out/check_setup.txt w]
puts $list $text
close $list
set unconstrained 0
foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^Warning} $line]} {
        fail "check_setup: $line"
    }
}
note "FLAT FIGURE unconstrained_endpoints $unconstrained limit $unconstrained_limit"
if {$unconstrained > $unconstrained_limit} {
    fail "$unconstrained unconstrained endpoints, more than $unconstrained_limit (list in $out/check_setup.txt)"
}

# SLACK
# Setup and hold are both judged at both corners. Setup at SS and hold at FF are the
# figures that the records quote.
foreach {check side} {setup max hold min} {
    set wns [format %.1f [sta::worst_slack -$side]]
    set tns [format %.1f [sta::total_negative_slack -$side]]
    set violators [sta::endpoint_violation_count $side]
    note "FLAT FIGURE $mode $corner $check wns_ps $wns tns_ps $tns violating_endpoints $violators"
    if {$wns >= 0} continue
    fail "$check slack $wns ps in $mode at $corner, $violators violating endpoints, TNS $tns ps"

    # Violating endpoints by launch and capture clock, and whether they lie in a partition
    set groups [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
        set launch [get_property [get_property $path startpoint_clock] full_name]
        set capture [get_property [get_property $path endpoint_clock] full_name]
        set end [get_full_name [get_property $path endpoint]]
        set place [expr {[string match u_part* $end] ? "partition" : "top"}]
        set slack [get_property $path slack]
        set group "$launch to $capture, endpoint in the $place"
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] count worst
            dict set groups $group [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set groups $group [list 1 $slack]
        }
    }
    dict for {group figures} $groups {
        lassign $figures count worst
        note "FLAT VIOLATORS $mode $corner $check $group: $count, worst [format %.1f $worst] ps"
    }
}

# PATH REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt

# BUSES
# The buses carry the bus plan's names. Each partition pin belongs to one bus, and a pin that
# belongs to none fails the run, so that a new port is not left out of the table.
set partition_buses {
    {operation and release} {op_* rel_*}
    root                    {root_* purge_req init_done}
    result                  {res_*}
    {core reset}            {rst_n}
    scan                    {scan_*}
    clock                   {clk}
}
foreach pin [get_pins [lindex $partitions 0]/*] {
    set port [get_property $pin name]
    set known 0
    dict for {bus patterns} $partition_buses {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set known 1 }
        }
    }
    if {!$known} { fail "partition pin $port belongs to no bus" }
}

# The worst path of each search as {slack startpoint endpoint}, empty where none is found.
proc worst_path {side searches} {
    set worst {}
    foreach search $searches {
        foreach path [find_timing_paths {*}$search -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {[llength $worst] && $slack >= [lindex $worst 0]} continue
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set table [open $out/buses.csv w]
puts $table "bus,partition,check,slack_ps,startpoint,endpoint"
proc record {bus place check worst} {
    global table mode corner
    if {![llength $worst]} {
        puts $table "$bus,$place,$check,,,"
        return
    }
    lassign $worst slack start end
    set slack [format %.1f $slack]
    puts $table "$bus,$place,$check,$slack,$start,$end"
    if {$place eq "all"} { note "FLAT BUS $mode $corner $bus: $check $slack ps from $start to $end" }
}

file delete $out/buses.rpt
dict for {bus patterns} $partition_buses {
    if {$bus eq "clock"} continue
    set all_pins {}
    foreach inst $partitions {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins $inst/$pattern] }
        lappend all_pins {*}$pins
        foreach {check side} {setup max hold min} {
            record $bus $inst $check [worst_path $side [list [list -through $pins]]]
        }
    }
    foreach {check side} {setup max hold min} {
        record $bus all $check [worst_path $side [list [list -through $all_pins]]]
        report_checks -through $all_pins -path_delay $side -format full_clock_expanded -digits 1 >> $out/buses.rpt
    }
}

# The top's own legs, by the registers at either end. A leg with an empty end is searched
# from its start or to its end alone. Legs end at the registers' D pins, since every
# register is also a scan hop whose hold check at SI belongs to no bus.
set top_legs {
    command         {{u_intake/in_cmd* u_intake/in_valid*} {u_intake/c_cmd* u_intake/c_valid*}}
    {ready control} {{} {u_intake/ready_q*}}
    response        {{cres_*} {u_intake/rsp_*}}
    expiry          {{pres_*} {u_cookie/rd1_*}}
    {cookie write}  {{} {u_cookie/wr1_*}}
    release         {{u_fifo/rel_* rel_leg_*} {rel_*}}
    {ECC and FIFO status} {{u_cookie/ecc_* u_fifo/stored* u_fifo/read_pending*} {u_regs/*}}
    key             {{u_min_tree/g_key*} {u_intake/k_*}}
}
set top_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match u_part* $name]} { dict set top_registers $name $cell }
}
proc registers_matching {patterns} {
    global top_registers
    set found {}
    foreach pattern $patterns {
        lappend found {*}[dict values [dict filter $top_registers key $pattern]]
    }
    return $found
}
dict for {bus ends} $top_legs {
    set search {}
    foreach end $ends option {-from -to} {
        if {![llength $end]} continue
        set cells [registers_matching $end]
        if {![llength $cells]} {
            fail "$bus: no register matches $end"
            set search {}
            break
        }
        if {$option eq "-to"} {
            set cells [lmap pin [get_pins -of_objects $cells] {
                if {[get_property $pin name] ne "D"} continue
                set pin
            }]
        }
        lappend search $option $cells
    }
    if {![llength $search]} continue
    foreach {check side} {setup max hold min} {
        record $bus all $check [worst_path $side [list $search]]
    }
}

# The block's ports, from an input or to an output.
set port_buses {
    {command in}   {{cmd_valid cmd_data[*]} {cmd_ready}}
    {response out} {{} {rsp_valid rsp_data[*]}}
    {event taken}  {{evt_ready} {}}
    {event out}    {{} {evt_valid evt_data[*]}}
    AHB            {{ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} {ahb_hreadyout ahb_hrdata[*] ahb_hresp}}
}
dict for {bus ends} $port_buses {
    lassign $ends inputs outputs
    set searches {}
    if {[llength $inputs]} { lappend searches [list -from [get_ports $inputs]] }
    if {[llength $outputs]} { lappend searches [list -to [get_ports $outputs]] }
    foreach {check side} {setup max hold min} {
        record $bus all $check [worst_path $side $searches]
    }
}
close $table
finish
