source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, the fast model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach file [concat [cell_libraries $kit_corner] [macro_libraries]] {
    read_liberty $file
}
read_liberty $::env(PART_LIB)
read_db $::env(STAGE_INPUT)

# CONSTRAINTS
# The functional constraints give every input the port driver, both clocks included, and
# write_timing_model would count that driver into every arc. The views read a copy whose
# driving cell leaves out the clock ports.
set views $::env(VIEW_DIR)
file mkdir $views $::env(VIEW_WORK)
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$edits != 1} {
    error "expected one set_driving_cell on \[all_inputs\] in $::env(SDC), found $edits"
}
set view_sdc $::env(VIEW_WORK)/tmr_top_func_views_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

set clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(VIEW_SPEF)

# Check that no clock port kept a driver.
write_sdc -no_timestamp $::env(VIEW_WORK)/tmr_top_func_read_$corner.sdc
set file [open $::env(VIEW_WORK)/tmr_top_func_read_$corner.sdc]
foreach line [split [read $file] \n] {
    if {[string match set_driving_cell* $line] && [regexp {get_ports \{(clk|hclk)\}} $line]} {
        error "clock port still driven in the views' constraints: $line"
    }
}
close $file

# VIEWS
write_timing_model -library_name tmr_top_$corner $views/tmr_top_$corner.lib

# CLOCK TREE PATHS
# write_timing_model picks the earliest and the latest register clock pin by their latency
# with a partition's own tree added, but writes the chosen pin's latency without it. clk then
# got the latency to the partitions' clock pins, and at FF a minimum above its maximum. The
# latencies are measured here instead at every register clock pin, with the partition model's
# min_clock_tree_path or max_clock_tree_path added at its clock pin, and written over the
# model's own.

# {pin {min|max {rise|fall value}}} from a model written by write_timing_model, and its lines
# with the values in replace put in.
proc clock_tree_paths {lines {replace {}}} {
    set figures {}
    set edited {}
    set pin ""
    set side ""
    set edge ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set side ""
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            set side [expr {$type in {min_clock_tree_path max_clock_tree_path} ? [string range $type 0 2] : ""}]
        } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
        } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
            dict set figures $pin $side $edge $value
            if {[dict exists $replace $pin $side $edge]} {
                set line $head[format %.5f [dict get $replace $pin $side $edge]]$tail
            }
        }
        lappend edited $line
    }
    return [list $figures $edited]
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

set part_lines [read_lines $::env(PART_LIB)]
if {![regexp {^\s*cell \("?(\w+)"?\)} [lsearch -inline -regexp $part_lines {^\s*cell \(}] -> part_cell]} {
    error "no cell in $::env(PART_LIB)"
}
set part_trees [lindex [clock_tree_paths $part_lines] 0]

# write_timing_model leaves the derates out of its arcs, since the reader applies its own, so
# the latencies are measured without them too.
unset_timing_derate

# OpenSTA's own latencies with the partitions' trees, for the log. The report also finds the
# clock arrivals that are read below.
report_clock_latency -include_internal_latency

# Extremes by clock, source edge and side, each with its register clock pin
set measured {}
set partition_clocks {}
set sinks 0
foreach pin [all_registers -clock_pins] {
    set port [get_property $pin lib_pin_name]
    set inside {}
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $part_cell} {
        if {![dict exists $part_trees $port min] || ![dict exists $part_trees $port max]} {
            error "$part_cell/$port has no clock tree paths in $::env(PART_LIB)"
        }
        set inside [dict get $part_trees $port]
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
                if {$inside ne ""} {
                    set latency [expr {$latency + [dict get $inside $side $transition]}]
                    dict set partition_clocks $clock 1
                }
                set key [list $clock $edge $side]
                if {![dict exists $measured {*}$key]
                    || [tcl::mathfunc::$side $latency [lindex [dict get $measured {*}$key] 0]] == $latency} {
                    dict set measured {*}$key [list $latency [get_full_name $pin]]
                }
            }
            $paths finish
        }
    }
    incr sinks
}
puts "views: $sinks register clock pins, partition clock tree paths from $::env(PART_LIB)"

# WRITTEN OVER THE MODEL
set model $views/tmr_top_$corner.lib
set model_lines [read_lines $model]
if {[lsearch -regexp $model_lines {^\s*time_unit\s*:\s*"1ps";}] < 0} {
    error "$model is not in ps"
}
set written [lindex [clock_tree_paths $model_lines] 0]
set record [open $::env(VIEW_WORK)/tmr_top_clock_tree_$corner.txt w]
puts $record "port clock edge side written_ps measured_ps pin"
set replace {}
dict for {port figures} $written {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                lappend clocks [get_name $clock]
            }
        }
    }
    if {[llength $clocks] != 1} {
        error "$port in $model carries the clocks {$clocks}, expected one"
    }
    set clock [lindex $clocks 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            if {![dict exists $measured $clock $edge $side] || ![dict exists $figures $side $edge]} {
                error "no $side latency of the $edge edge of $clock at a register, or none in $model"
            }
            lassign [dict get $measured $clock $edge $side] latency sink
            set before [dict get $figures $side $edge]
            puts $record [format "%s %s %s %s %.3f %.3f %s" $port $clock $edge $side $before $latency $sink]
            puts [format "views: %s %s %s %.1f ps at %s, write_timing_model gave %.1f ps" $clock $edge $side $latency $sink $before]
            # A clock that reaches no partition has no tree hidden in a model, so both must agree.
            if {![dict exists $partition_clocks $clock] && abs($latency - $before) > 0.1} {
                error "$clock reaches no partition, yet its $edge $side latency of $latency ps differs from write_timing_model's $before ps"
            }
            if {abs($latency - $before) > 0.001} {
                dict set replace $port $side $edge $latency
            }
        }
    }
}
close $record

lassign [clock_tree_paths $model_lines $replace] - model_lines
dict for {port figures} $replace {
    dict for {side edges} $figures {
        dict for {edge latency} $edges {
            if {abs([dict get [lindex [clock_tree_paths $model_lines] 0] $port $side $edge] - $latency) > 0.001} {
                error "$port $side $edge was not written over in $model"
            }
        }
    }
}
set comment_line [lsearch -regexp $model_lines {^\s*comment\s*:}]
if {$comment_line < 0} {
    error "no library comment in $model"
}
set model_lines [lreplace $model_lines $comment_line $comment_line \
    "  comment                        : \"write_timing_model, with clock tree paths measured at every register clock pin (flow/tmr_top/views.tcl)\";"]
set file [open $model w]
puts -nonewline $file [join $model_lines \n]
close $file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tmr_top.lef
}
