# Hold cells of each stage by the endpoint they serve, or hold slack before repair
source $::env(PLATFORM_TCL)

foreach name {HOLD_DB SDC_FILE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_cells: $name is not set"
    }
}
foreach name {HOLD_DB SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "hold_cells: $name $::env($name) cannot be read"
    }
}
set corner $::env(CORNER)
if {![info exists libs($corner)]} {
    error "hold_cells: no corner $corner in the platform"
}
set stages {}
if {[info exists ::env(HOLD_STAGES)]} {
    set stages $::env(HOLD_STAGES)
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    if {![file readable $::env(HOLD_SPEF)]} {
        error "hold_cells: HOLD_SPEF $::env(HOLD_SPEF) cannot be read"
    }
    read_spef $::env(HOLD_SPEF)
    set parasitics [file tail $::env(HOLD_SPEF)]
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
# The constraints come after the parasitics (flow/common.tcl, read_constraints).
read_sdc $::env(SDC_FILE)
puts "hold_cells: [file tail $::env(HOLD_DB)], $parasitics, [file tail $::env(SDC_FILE)], corner $corner"

set classes {
    coherent "coherent port inputs (coh_*)"
    stream "stream inputs (rx_*, tx_*)"
    register_port "register port inputs (cfg_*)"
    register "register to register"
    macro "macro pins"
    scan "SI pins"
    other "other"
    untimed "endpoints without a hold path"
}

# Endpoint classes
# A macro pin and an SI pin are classed by the pin, any other endpoint by the
# start of its worst hold path. Other covers clock gate enables, outputs and
# paths from scan_in, scan_en and clk_cfg_en.
proc path_class {path} {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
        return other
    }
    set cell [get_cells -of_objects $end]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return macro
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return scan
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        return other
    }
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} {
        set name [get_full_name $start]
        foreach {prefix class} {coh_ coherent rx_ stream tx_ stream cfg_ register_port} {
            if {[string match $prefix* $name]} {
                return $class
            }
        }
        return other
    }
    return register
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0 0.0 0.0 0.0]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Worst hold path to each of a list of endpoints, by endpoint name
proc worst_paths {endpoints} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -to $endpoints -endpoint_path_count 1 \
                      -group_path_count [expr {[llength $endpoints] + 1}]] {
        dict set paths [get_full_name [get_property $path endpoint]] $path
    }
    return $paths
}

# Before repair
# Without HOLD_STAGES the session classes the endpoints under the tree
# stage's margin, as that stage's repair saw them.
if {![llength $stages]} {
    source [file join [file dirname [info script]] layout_settings.tcl]
    set margin $hold_margin
    set paths [find_timing_paths -path_delay min -slack_max $margin -endpoint_path_count 1 -group_path_count 1000000]
    if {![llength $paths]} {
        error "hold_cells: no endpoint under $margin ps"
    }
    set slacks {}
    foreach path $paths {
        dict lappend slacks [path_class $path] [get_property $path slack]
    }
    puts [format "\nHold slack before repair, %d endpoints under %.1f ps" [llength $paths] $margin]
    puts [format "  %-36s %9s %9s %9s %9s" "ps" "under" "under 0" "worst" "mean"]
    foreach {class title} $classes {
        if {$class eq "untimed"} continue
        set values [expr {[dict exists $slacks $class] ? [dict get $slacks $class] : {}}]
        if {![llength $values]} {
            puts [format "  %-36s %9d %9s %9s %9s" $title 0 -- -- --]
            continue
        }
        set failing 0
        foreach value $values {
            if {$value < 0.0} {
                incr failing
            }
        }
        lassign [stats $values] count mean low high
        puts [format "  %-36s %9d %9d %9.2f %9.2f" $title $count $failing $low $mean]
    }
    exit
}

# Instances of each stage's databases, read beside the timed one
# Each is read into a database of its own and dropped once its names are
# taken, so the timed design is left alone.
set names_of {}
proc instance_names {file} {
    global names_of
    if {[dict exists $names_of $file]} {
        return [dict get $names_of $file]
    }
    if {![file readable $file]} {
        error "hold_cells: $file cannot be read"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
    dict set names_of $file $names
    return $names
}

# Hold cells of each stage
# A hold cell is an instance of the later database that the earlier one
# lacks. Each must be a buffer or a delay cell, and only those still in the
# timed database can be classed.
set block [ord::get_db_block]
set stage_labels {}
set stage_cells {}
set hold_owner {}
puts ""
foreach stage $stages {
    lassign [split $stage :] label earlier later
    if {$later eq ""} {
        error "hold_cells: stage $stage is not label:earlier:later"
    }
    lappend stage_labels $label
    set before [instance_names $earlier]
    set after [instance_names $later]
    set added 0
    set named 0
    set kept {}
    set removed 0
    set masters {}
    dict for {name master} $after {
        if {[dict exists $before $name]} continue
        incr added
        dict incr masters $master
        if {![regexp {^(BUF|HB)} $master]} {
            error "hold_cells: $label added $name ($master), not a buffer or delay cell"
        }
        if {[string match hold* $name]} {
            incr named
        }
        if {[$block findInst $name] eq "NULL"} {
            incr removed
            continue
        }
        lappend kept $name
        dict set hold_owner $name $label
    }
    dict set stage_cells $label $kept
    puts [format "hold_cells: %s, %s to %s, %d added (%d named hold*), %d in %s, %d gone" \
        $label [file tail $earlier] [file tail $later] $added $named [llength $kept] \
        [file tail $::env(HOLD_DB)] $removed]
    dict for {master count} $masters {
        puts [format "hold_cells: %s, %6d %s" $label $count $master]
    }
}

# Endpoints that each hold cell serves
set served {}
set endpoints {}
dict for {name label} $hold_owner {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set reached [get_fanout -from $output -endpoints_only -flat]
    if {![llength $reached]} {
        error "hold_cells: hold cell $name reaches no endpoint"
    }
    set list {}
    foreach pin $reached {
        set key [get_full_name $pin]
        lappend list $key
        dict set endpoints $key $pin
    }
    dict set served $name $list
}
set paths [worst_paths [dict values $endpoints]]
puts "hold_cells: [dict size $hold_owner] hold cells serve [dict size $endpoints] endpoints, [dict size $paths] of them timed"

# Class of each endpoint, and the hold cells on its worst path
set endpoint_class {}
set endpoint_cells {}
dict for {key path} $paths {
    dict set endpoint_class $key [path_class $path]
    set cells {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $hold_owner $name]} {
            dict set cells $name 1
        }
    }
    dict set endpoint_cells $key [dict size $cells]
}

# A hold cell takes the class of the endpoint it serves with the least slack.
set counts {}
set mixed 0
dict for {name label} $hold_owner {
    set best ""
    set seen {}
    foreach key [dict get $served $name] {
        if {![dict exists $paths $key]} continue
        set slack [get_property [dict get $paths $key] slack]
        dict set seen [dict get $endpoint_class $key] 1
        if {$best eq "" || $slack < [lindex $best 1]} {
            set best [list $key $slack]
        }
    }
    set class [expr {$best eq "" ? "untimed" : [dict get $endpoint_class [lindex $best 0]]}]
    if {[dict size $seen] > 1} {
        incr mixed
    }
    dict incr counts $class,$label
    dict incr counts $class,total
}
dict for {name label} $hold_owner {
    set timed 0
    foreach key [dict get $served $name] {
        if {[dict exists $paths $key]} {
            set timed 1
        }
    }
    if {!$timed} {
        puts "hold_cells: $name ($label) serves only untimed endpoints: [dict get $served $name]"
    }
}

puts [format "\nHold cells by class, corner %s, %d of them serve endpoints of more than one class" $corner $mixed]
set header [format "  %-36s" class]
foreach label $stage_labels {
    append header [format " %12s" $label]
}
puts "$header [format %8s total]"
set column_totals {}
foreach {class title} $classes {
    set line [format "  %-36s" $title]
    foreach label [concat $stage_labels total] {
        set count [expr {[dict exists $counts $class,$label] ? [dict get $counts $class,$label] : 0}]
        append line [format [expr {$label eq "total" ? " %8d" : " %12d"}] $count]
        dict incr column_totals $label $count
    }
    puts $line
}
set line [format "  %-36s" total]
foreach label [concat $stage_labels total] {
    append line [format [expr {$label eq "total" ? " %8d" : " %12d"}] [dict get $column_totals $label]]
}
puts $line

# Hold cells on each worst path, and the slack left
# Cells per path are counted over the endpoints whose worst path has one at
# least, since a hold cell on a shared net also reaches endpoints that it
# does not serve.
set per_class {}
dict for {key class} $endpoint_class {
    dict lappend per_class $class [list [dict get $endpoint_cells $key] [get_property [dict get $paths $key] slack]]
}
puts [format "\nEndpoints served by hold cells, worst hold path of each, corner %s" $corner]
puts [format "  %-36s %9s %9s %9s %9s %9s" "" endpoints "with one" "cells" "max" "slack ps"]
foreach {class title} $classes {
    if {![dict exists $per_class $class]} {
        puts [format "  %-36s %9d" $title 0]
        continue
    }
    set cells {}
    set slacks {}
    foreach entry [dict get $per_class $class] {
        lassign $entry count slack
        if {$count > 0} {
            lappend cells $count
        }
        lappend slacks $slack
    }
    lassign [stats $cells] count mean low high
    lassign [stats $slacks] endpoints - worst -
    puts [format "  %-36s %9d %9d %9.2f %9d %9.2f" $title $endpoints $count $mean [expr {int($high)}] $worst]
}
