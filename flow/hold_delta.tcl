# Hold slack at FF per endpoint at one stage of a run, one session each, and
# the later-less-earlier difference by endpoint kind
# HOLD_DELTA_STEP tree: HOLD_DELTA_DB is the tree stage's database (4_cts.odb),
#   timed on placement parasitics with the clock wires on M5, as flow/hold.tcl
#   repairs it.
# HOLD_DELTA_STEP grt: HOLD_DELTA_DB is a database that global route wrote
#   (5_1_1_grt_setup.odb before its hold repair, 5_1_grt.odb after); it is
#   routed again on its guides' settings, as in flow/grt_hold.tcl, and timed on
#   global-route parasitics.
# HOLD_DELTA_STEP routed: HOLD_DELTA_DB is the routed database (5_route.odb)
#   and HOLD_DELTA_SPEF its extracted parasitics.
# Each writes HOLD_DELTA_OUT: one line per data pin of a register or macro,
# "pin<TAB>hold slack ps". HOLD_DELTA_STEP compare reads HOLD_DELTA_EARLY and
# HOLD_DELTA_LATE (named HOLD_DELTA_EARLY_NAME and HOLD_DELTA_LATE_NAME;
# HOLD_DELTA_GRT and HOLD_DELTA_ROUTED are the older names of global route
# against routed) and prints the differences of the pins whose early slack is
# under HOLD_DELTA_BELOW ps (default 40), which are the ones that a hold
# margin decides.
# The constraints are flow/eco_hold.sdc (functional, SI pins timed), without
# the extra uncertainty that flow/grt_hold.tcl adds at some clock pins.

set step $::env(HOLD_DELTA_STEP)
if {$step ni {tree grt routed compare}} {
    error "hold_delta: HOLD_DELTA_STEP is tree, grt, routed or compare, not $step"
}

proc read_table {file} {
    if {![file readable $file]} {
        error "hold_delta: $file cannot be read"
    }
    set handle [open $file]
    set table {}
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            close $handle
            error "hold_delta: $file line $line_number cannot be read: $line"
        }
        dict set table [lindex $fields 0] [lindex $fields 1]
    }
    close $handle
    if {[dict size $table] == 0} {
        error "hold_delta: $file has no pins"
    }
    return $table
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {int(floor($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

if {$step eq "compare"} {
    set below [expr {[info exists ::env(HOLD_DELTA_BELOW)] ? $::env(HOLD_DELTA_BELOW) : 40.0}]
    proc table_name {kind old default} {
        if {[info exists ::env(HOLD_DELTA_$kind)]} {
            return [list $::env(HOLD_DELTA_$kind) \
                [expr {[info exists ::env(HOLD_DELTA_${kind}_NAME)] ? $::env(HOLD_DELTA_${kind}_NAME) : [string tolower $kind]}]]
        }
        if {[info exists ::env(HOLD_DELTA_$old)]} {
            return [list $::env(HOLD_DELTA_$old) $default]
        }
        error "hold_delta: HOLD_DELTA_$kind is not set"
    }
    lassign [table_name EARLY GRT "global route"] early_file early_name
    lassign [table_name LATE ROUTED "routed"] late_file late_name
    set grt [read_table $early_file]
    set routed [read_table $late_file]
    if {[dict size $grt] != [dict size $routed]} {
        error "hold_delta: [dict size $grt] pins at $early_name against [dict size $routed] at $late_name"
    }
    set deltas {}
    dict for {pin slack} $grt {
        if {![dict exists $routed $pin]} {
            error "hold_delta: $pin is not in the table of $late_name"
        }
        if {$slack >= $below} continue
        if {[string match */SI $pin]} {
            set kind "SI pins"
        } elseif {[regexp {/(CLK|SE|RESET_B|SET_B)$} $pin]} {
            continue
        } elseif {[regexp {/(addr_in|w_mask_in|wd_in|we_in|ce_in)} $pin]} {
            set kind "macro pins"
        } else {
            set kind "register data pins"
        }
        dict lappend deltas $kind [expr {[dict get $routed $pin] - $slack}]
        dict lappend deltas "all" [expr {[dict get $routed $pin] - $slack}]
    }
    if {![dict exists $deltas all]} {
        error "hold_delta: no pin under $below ps at $early_name"
    }
    puts "hold_delta: $late_name less $early_name hold slack at FF, pins under $below ps at $early_name"
    puts [format "%-20s %7s %8s %8s %8s %8s" kind pins median "5%" "1%" worst]
    foreach kind {"register data pins" "SI pins" "macro pins" all} {
        if {![dict exists $deltas $kind]} {
            puts [format "%-20s %7d" $kind 0]
            continue
        }
        set values [dict get $deltas $kind]
        puts [format "%-20s %7d %8.2f %8.2f %8.2f %8.2f" $kind [llength $values] \
            [percentile $values 0.5] [percentile $values 0.05] [percentile $values 0.01] \
            [lindex [lsort -real $values] 0]]
    }
    exit 0
}

set corners FF
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]
read_db $::env(HOLD_DELTA_DB)
set ::clock_tree_built 1
if {$step eq "tree"} {
    source $rc_script
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$step eq "grt"} {
    source $rc_script
    set_routing_layers -signal $signal_layers -clock $clock_layers
    source [file join [file dirname [info script]] route_adjust.tcl]
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    if {![file readable $::env(HOLD_DELTA_SPEF)]} {
        error "hold_delta: $::env(HOLD_DELTA_SPEF) cannot be read"
    }
    read_spef $::env(HOLD_DELTA_SPEF)
}
read_constraints flow/eco_hold.sdc

set pins [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            lappend pins $pin
        }
    }
}
set handle [open $::env(HOLD_DELTA_OUT) w]
set count 0
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} continue
    puts $handle "[get_full_name $pin]\t$slack"
    incr count
}
close $handle
if {$count == 0} {
    error "hold_delta: no timed data pin"
}
puts "hold_delta: $step, $count timed data pins written to $::env(HOLD_DELTA_OUT)"
