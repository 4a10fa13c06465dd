# Power in the bench workload on any stage's database, at TT in func mode
# Run with PLATFORM_TCL, POWER_DB, POWER_ACTIVITY and SDC_FILE set, and
# POWER_SPEF for a routed database (else placement parasitics).
#
# A tree is judged at the tree stage, long before sign-off simulates the
# netlist. POWER_ACTIVITY is sign-off's activity/activity.tcl of an earlier
# run on the same RTL: logic pins keep their synthesis names from run to run,
# so they take its activities by name. The clock network takes the clock's
# own activity ahead of the gates and, behind a gate, that gate's GCLK
# activity, looked up under the original gate's name for a copy (_cloneN),
# since the copies share their gate's enable. Left to propagation, pins
# behind a new buffer behind a gate took the ungated clock's activity.
#
# On run layout-13's final database with sign-off's TT parasitics this gives
# 14.89 mW outside the macros against sign-off's 14.92 mW.
source $::env(PLATFORM_TCL)
foreach lib [concat $libs(TT) $macro_libs] {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)

# Activities by name: only the file's assignments are read
if {![file readable $::env(POWER_ACTIVITY)]} {
    error "power_estimate: no activity file $::env(POWER_ACTIVITY)"
}
namespace eval ::so {}
set handle [open $::env(POWER_ACTIVITY)]
set assignments 0
while {[gets $handle line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr assignments
    }
}
close $handle
if {$assignments == 0} {
    error "power_estimate: no activity in $::env(POWER_ACTIVITY)"
}
set pins 0
set named 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr named
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set type [[[ord::get_db_block] findBTerm $name] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {![info exists ::so::activity($name)]} {
        error "power_estimate: no activity for port $name"
    }
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
}
puts [format "power_estimate: %d of %d pins take an activity by name (%.1f%%)" \
    $named $pins [expr {100.0 * $named / $pins}]]
# Half of the pins is far below any stage of this flow (about 96% at the
# tree stage); below it the file belongs to another netlist.
if {$named < $pins / 2} {
    error "power_estimate: the activity file does not match this database"
}

# Clock network from the clk_core port
proc plain {name} {
    string map {\\ {}} $name
}
set block [ord::get_db_block]
set clock_cells {}
set seen {}
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
    error "power_estimate: no clk_core port"
}
set todo [list [$clock_port getNet] $::so::activity(clk_core) 0]
set clock_pins 0
while {[llength $todo]} {
    lassign [lrange $todo 0 2] net activity gated
    set todo [lrange $todo 3 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "power_estimate: no pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        sta::set_power_pin_activity $pin {*}$activity
        incr clock_pins
        if {![$iterm isInputSignal]} continue
        set master [[$inst getMaster] getName]
        set next_activity $activity
        set next_gated $gated
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set original [regsub {_clone[0-9]+$} [plain [$inst getName]] {}]
            if {![info exists ::so::activity($original.GCLK)]} {
                error "power_estimate: no activity for gate $original"
            }
            set next_activity $::so::activity($original.GCLK)
            set next_gated 1
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            continue
        }
        dict set clock_cells [plain [$inst getName]] $next_gated
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet] $next_activity $next_gated
            }
        }
    }
}
puts "power_estimate: [dict size $clock_cells] clock cells, $clock_pins clock pins"

# Power by class
foreach class {clock flops hold other macros} {
    set sum($class) 0.0
}
foreach place {ahead gates behind} {
    set tree($place) 0.0
    set count($place) 0
}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[dict exists $clock_cells $name]} {
        set class clock
        if {[string match ICG* $cell]} {
            set place gates
        } else {
            set place [expr {[dict get $clock_cells $name] ? "behind" : "ahead"}]
        }
        set tree($place) [expr {$tree($place) + $power}]
        incr count($place)
    } elseif {[string match fakeram* $cell]} {
        set class macros
    } elseif {[regexp {^S?DFF|^SDF} $cell]} {
        set class flops
    } elseif {[string match hold* $name]} {
        set class hold
    } else {
        set class other
    }
    set sum($class) [expr {$sum($class) + $power}]
}
puts "power_estimate: [file tail $::env(POWER_DB)], mW at TT in func"
foreach {place title} {ahead "clock buffers ahead of the gates" gates "clock gates"
    behind "clock buffers behind a gate"} {
    puts [format "  %-36s %6d  %8.4f" $title $count($place) [expr {$tree($place) * 1e3}]]
}
foreach {class title} {clock "clock network" flops "flops" hold "hold cells (hold*)"
    other "other logic" macros "macros"} {
    puts [format "  %-36s %6s  %8.4f" $title "" [expr {$sum($class) * 1e3}]]
}
set outside [expr {($sum(clock) + $sum(flops) + $sum(hold) + $sum(other)) * 1e3}]
puts [format "  %-36s %6s  %8.4f" "outside the macros" "" $outside]
