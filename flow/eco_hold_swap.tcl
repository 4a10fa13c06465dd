# Hold ECO by threshold-voltage swaps on the routed database, before any
# buffer is added (flow/eco.tcl)
#
# A swap keeps the cell's footprint and pins, so nothing is routed again. The
# hold ECO's buffers must be routed, and that routing stopped on DRT-1231 in
# every round of runs layout-5 and layout-6 (design review, case L9). In run
# layout-7, after the hold repair at FF on global-route parasitics, the routed
# layout had one endpoint under 0 ps at FF: the line-record bank's
# addr_in[3] at -9.90 ps, on a path of four SLVT cells and an SLVT register.
# Their RVT twins, tried on that layout in a session of our own, gave that
# endpoint more than 0.42 ps (the worst left) with setup at SS unchanged at
# +2.17 ps, and no cell was routed again.
#
# SWAP_STEP=find (FF): the data-path cells of every path whose hold slack is
#   under $swap_trigger ps, with an SLVT or LVT master that has an RVT twin,
#   are written to SWAP_LIST, worst path first.
# SWAP_STEP=swap (SS): each listed cell takes its RVT twin, and keeps it only
#   if the worst setup slack through the cell stays at $swap_setup_margin ps
#   or more; the database is written to SWAP_OUT.
# Both sessions read the routed database's extracted parasitics (SWAP_SPEF),
# which a swap leaves as they are.
set swap_trigger 4.0
set swap_setup_margin 5.0

set step $::env(SWAP_STEP)
if {$step eq "swap"} {
    set corners SS
} elseif {$step eq "find"} {
    set corners FF
} else {
    error "eco_hold_swap: SWAP_STEP is find or swap, not $step"
}
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

read_db $::env(SWAP_IN)
set ::clock_tree_built 1
source $rc_script
read_spef $::env(SWAP_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

if {$step eq "find"} {
    read_constraints flow/eco_hold.sdc
    puts "eco_hold_swap: find, hold at FF"
    report_worst_slack -min
} else {
    read_constraints $::env(SDC_FILE)
    puts "eco_hold_swap: swap, setup at SS before"
    report_worst_slack -max
    report_tns
}

# RVT twin of a master, or "" when it is RVT already or has none
proc rvt_twin {master} {
    global db
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
        return ""
    }
    set twin ${stem}R
    if {[$db findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

if {$step eq "find"} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $swap_trigger]
    set handle [open $::env(SWAP_LIST) w]
    set listed {}
    foreach path $paths {
        set slack [get_property $path slack]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # A port on the path has no cell.
            if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] != 1} continue
            set dinst [sta::sta_to_db_inst $inst]
            set name [$dinst getName]
            if {[dict exists $listed $name]} continue
            set master [get_property $inst ref_name]
            if {[rvt_twin $master] eq ""} continue
            # Data path only: a cell whose output is a clock net is skipped.
            set clock 0
            foreach iterm [$dinst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} continue
            dict set listed $name 1
            lappend cells $name
        }
        puts [format "eco_hold_swap: %.2f ps at %s, %d cells to try" $slack \
            [get_full_name [get_property $path endpoint]] [llength $cells]]
        foreach name $cells {
            puts $handle $name
        }
    }
    close $handle
    puts "eco_hold_swap: [llength $paths] paths under $swap_trigger ps, [dict size $listed] cells listed"
} elseif {$step eq "swap"} {
    set handle [open $::env(SWAP_LIST)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set kept 0
    set reverted 0
    foreach name $names {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_hold_swap: instance $name of $::env(SWAP_LIST) not found"
        }
        set old [[$inst getMaster] getName]
        set twin [rvt_twin $old]
        if {$twin eq ""} {
            error "eco_hold_swap: $name ($old) has no RVT twin"
        }
        $inst swapMaster [$db findMaster $twin]
        # Worst setup slack over the cell's pins after the swap
        set worst 1e9
        set sta_inst [sta::find_instance $name]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} {
            error "eco_hold_swap: the timer has no instance $name"
        }
        foreach pin [get_pins -of_objects $sta_inst] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst < $swap_setup_margin} {
            $inst swapMaster [$db findMaster $old]
            incr reverted
            puts [format "eco_hold_swap: %s stays %s (setup %.2f ps as %s)" $name $old $worst $twin]
        } else {
            incr kept
            puts [format "eco_hold_swap: %s %s to %s, setup %.2f ps" $name $old $twin $worst]
        }
    }
    puts "eco_hold_swap: $kept swaps kept, $reverted reverted"
    puts "eco_hold_swap: setup at SS after"
    report_worst_slack -max
    report_tns
    write_db $::env(SWAP_OUT)
}
