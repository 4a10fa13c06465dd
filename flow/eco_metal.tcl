# Metal-only ECO on the spare cells of a routed database
# ECO_STEP is apply (the default), rehearsal or compare (flow/eco_metal.mk).
set corners SS
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] layout_settings.tcl]

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "apply"}]
if {$step ni {apply rehearsal compare}} {
    error "eco_metal: ECO_STEP is apply, rehearsal or compare, not $step"
}

# Every cell with its master, location, orientation, status and dont_touch
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
    return $cells
}

proc snapshot_differences {before after} {
    set differences {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $after $name] ne $cell} {
            lappend differences "$name was {$cell}, now {[dict get $after $name]}"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend differences "$name added"
        }
    }
    return $differences
}

proc refuse {message} {
    error "eco_metal: refused: $message"
}

if {$step eq "apply"} {
    # Change list
    # One edit a line, names as the database writes them, escapes included:
    #   create_net NET
    #   connect SPARE/PIN NET       a spare's input off its tie net, or its open output
    #   move_load INSTANCE/PIN NET  an existing cell's input onto another net
    # A # starts a comment.
    set cell_verbs {
        create_cell adds add_cell adds insert_buffer adds
        delete_cell removes remove_cell removes remove_buffer removes
        place moves place_cell moves move moves flip flips
        swap_master resizes resize resizes replace_cell resizes
    }
    set edits {}
    set handle [open $::env(ECO_CHANGES)]
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {![llength $words]} continue
        set verb [lindex $words 0]
        if {[dict exists $cell_verbs $verb]} {
            refuse "line $line_number: $verb [dict get $cell_verbs $verb] a cell; a metal-only change only connects spares and moves loads"
        }
        switch -- $verb {
            create_net { set count 1 }
            connect - move_load { set count 2 }
            default { refuse "line $line_number: unknown verb $verb (create_net, connect, move_load)" }
        }
        if {[llength $words] != $count + 1} {
            refuse "line $line_number: $verb takes $count names: [string trim $line]"
        }
        lappend edits [list $line_number {*}$words]
    }
    close $handle
    if {![llength $edits]} {
        refuse "$::env(ECO_CHANGES) holds no edit"
    }

    read_db $::env(ECO_IN)
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set before [cell_snapshot $block]
    set stop [expr {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "guard"}]

    # Pins and nets, before any edit
    # Spare kinds and their masters, in any threshold-voltage flavour
    set spare_masters {
        inv INVx2 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1 aoi22 AOI22x1 oai22 OAI22x1
        xnor2 XNOR2x1 nand3 NAND3x1 dff DFFHQNx1
    }
    set new_nets {}
    set named_pins {}
    foreach edit $edits {
        lassign $edit line_number verb name net_name
        if {$verb eq "create_net"} {
            if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
                refuse "line $line_number: net $name exists already"
            }
            dict set new_nets $name 1
            continue
        }
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$slash < 1 || $inst eq "NULL"} {
            refuse "line $line_number: no instance for pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            refuse "line $line_number: [$inst getName] has no pin [string range $name [expr {$slash + 1}] end]"
        }
        if {[dict exists $named_pins $name]} {
            refuse "line $line_number: pin $name is named a second time"
        }
        dict set named_pins $name 1
        set net [$block findNet $net_name]
        if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
            refuse "line $line_number: no net $net_name, and no create_net before this line"
        }
        if {$net ne "NULL" && [$net getSigType] ni {SIGNAL CLOCK}} {
            refuse "line $line_number: $net_name is a [$net getSigType] net"
        }
        set master [[$inst getMaster] getName]
        set spare [regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]
        if {$spare && (![dict exists $spare_masters $kind] ||
                       ![string match "[dict get $spare_masters $kind]_ASAP7_75t_*" $master])} {
            set spare 0
        }
        set current [$iterm getNet]
        if {$verb eq "connect"} {
            if {!$spare} {
                refuse "line $line_number: [$inst getName] ($master) is not a spare cell; connect takes a spare's pin, and move_load an existing cell's input"
            }
            if {$kind eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
                refuse "line $line_number: $name stays on its clock-tree leaf"
            }
            if {[$iterm isInputSignal]} {
                # A free spare flop's D is held by its own loop inverter.
                set tie "spare_c${cluster}_tie_lo"
                if {$kind eq "dff"} {
                    regexp {_(\d+)$} [$inst getName] -> number
                    set tie "spare_c${cluster}_dff_${number}_hold"
                }
                if {$current eq "NULL" || [$current getName] ne $tie} {
                    refuse "line $line_number: $name is not on $tie, so the spare is in use"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$current ne "NULL"} {
                    refuse "line $line_number: $name drives [$current getName] already"
                }
            } else {
                refuse "line $line_number: $name is not a signal pin"
            }
        } else {
            if {$spare} {
                refuse "line $line_number: $name is a spare's pin, which connect moves off its tie net"
            }
            set type [[$inst getMaster] getType]
            if {$type in {CORE_SPACER CORE_WELLTAP} || [string match "ENDCAP*" $type]} {
                refuse "line $line_number: [$inst getName] ($master) is fill or a tap"
            }
            if {![$iterm isInputSignal]} {
                refuse "line $line_number: $name is not an input; a new net on a driver's pin would change [$inst getName] ($master), and only a spare's open output takes one"
            }
        }
    }

    # Only the nets of the edit are routed again, so the router's incremental
    # session opens before the first edit.
    if {!$stop} {
        global_route -start_incremental
    }

    # Edits
    # Spares and their tie nets carry dont_touch, which stops a connect with
    # ODB-0369 on the instance and ODB-0373 on the net. It is lifted from the
    # pins' instances and nets for the edit and set back right after it.
    foreach name [dict keys $new_nets] {
        odb::dbNet_create $block $name
    }
    set touched_nets {}
    set held {}
    foreach edit $edits {
        lassign $edit line_number verb name net_name
        if {$verb eq "create_net"} continue
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$block findNet $net_name]
        set objects [list $inst $net]
        if {[$iterm getNet] ne "NULL"} {
            lappend objects [$iterm getNet]
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
        }
        dict set touched_nets $net_name $net
        foreach object $objects {
            if {[$object isDoNotTouch]} {
                dict set held $object 1
                $object setDoNotTouch 0
            }
        }
        $iterm connect $net
        puts "eco_metal: $name to $net_name"
    }
    foreach object [dict keys $held] {
        $object setDoNotTouch 1
    }
    puts "eco_metal: dont_touch lifted and set again on [dict size $held] cells and nets"

    # Guard after the edits
    set differences [snapshot_differences $before [cell_snapshot $block]]
    if {[llength $differences]} {
        refuse "[llength $differences] cells differ after the edits, first: [lindex $differences 0]"
    }
    foreach net [dict values $touched_nets] {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1} {
            refuse "net [$net getName] has $drivers drivers after the edits"
        }
        if {!$loads} {
            if {[dict exists $new_nets [$net getName]]} {
                refuse "new net [$net getName] drives nothing"
            }
            puts "eco_metal: net [$net getName] is left without loads"
        }
    }
    puts "eco_metal: guard passed, [llength $edits] edits, [dict size $before] cells unchanged, [dict size $touched_nets] nets to route again"

    if {$stop} {
        puts "eco_metal: stopped after the guard (ECO_STOP=guard), nothing written"
    } else {
        # Nets whose pins had no access point in an earlier round
        # (ECO_CLEAR_NETS, written below) are routed again as well.
        set nets $touched_nets
        set cleared_before 0
        if {[info exists ::env(ECO_CLEAR_NETS)] && [file exists $::env(ECO_CLEAR_NETS)]} {
            set handle [open $::env(ECO_CLEAR_NETS)]
            foreach name [split [string trim [read $handle]] "\n"] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco_metal: net $name of $::env(ECO_CLEAR_NETS) not found"
                }
                dict set nets $name $net
                incr cleared_before
            }
            close $handle
        }
        puts "eco_metal: $cleared_before nets named by an earlier round's DRT-1231"
        set destroyed 0
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco_metal: [dict size $nets] nets to route again, $destroyed of them wired and now cleared"
        global_route -end_incremental

        # Routing
        # No cell is added or moved here, so the buffer ECO's suspect for
        # DRT-1231 (a new cell against a neighbour's pin) cannot arise, and
        # pin_access on the placed database with spares found a point on
        # every pin, spare outputs included. Run layout-6 stopped on a pin
        # with no new cell near it, though, so the cause is not known to be
        # gone: a stopped round adds the named pins' nets to ECO_CLEAR_NETS
        # and ends the session, and the make rule starts again from the base,
        # as for the hold ECO (flow/eco.tcl).
        set eco_db $out/5_3_eco.odb
        set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter 12 -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {$failed} {
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
            if {$round >= $eco_route_rounds || [llength $pins] == 0 || ![info exists ::env(ECO_CLEAR_NETS)]} {
                error "eco_metal: routing round $round of $eco_route_rounds stopped: $message"
            }
            set names {}
            foreach {match pin} $pins {
                set slash [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} {
                    error "eco_metal: no instance for pin $pin named by DRT-1231"
                }
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
                if {$net eq "NULL"} {
                    error "eco_metal: pin $pin named by DRT-1231 has no net"
                }
                lappend names [$net getName]
            }
            set handle [open $::env(ECO_CLEAR_NETS) a]
            puts $handle [join [lsort -unique $names] "\n"]
            close $handle
            set handle [open $eco_db.retry w]
            puts $handle $round
            close $handle
            error "eco_metal: routing round $round stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins; their nets are added to $::env(ECO_CLEAR_NETS) for round [expr {$round + 1}]"
        }

        # The router ends without an error when markers remain after its last
        # iteration, so its report is counted here.
        set handle [open $out/5_3_eco_drc.rpt]
        set markers [regexp -all {violation type} [read $handle]]
        close $handle
        if {$markers} {
            error "eco_metal: $markers router markers left, see $out/5_3_eco_drc.rpt; nothing written"
        }
        write_db $eco_db
    }
} elseif {$step eq "compare"} {
    # Finished database against its base
    # The finishing script places fill where rows have room. A routed base
    # has none left, so every cell must be as in the base, fill and taps too.
    read_db $::env(ECO_IN)
    set base [cell_snapshot [ord::get_db_block]]
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $::env(ECO_FINAL)
    set differences [snapshot_differences $base [cell_snapshot [[$final_db getChip] getBlock]]]
    if {[llength $differences]} {
        error "eco_metal: [llength $differences] cells of $::env(ECO_FINAL) differ from the base, first: [lindex $differences 0]"
    }
    puts "eco_metal: all [dict size $base] cells of $::env(ECO_FINAL) as in the base"
} else {
    # Rehearsal list
    # One register-to-register net with setup slack to spare is taken through
    # a pair of free spare inverters in two clusters at least
    # $rehearsal_spacing um apart, so that the new wires cross other routing
    # and the function stays as it is.
    set rehearsal_slack 300.0
    set rehearsal_spacing 40.0
    read_db $::env(ECO_IN)
    source $rc_script
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        set ::clock_tree_built 1
        read_spef $::env(ECO_SPEF)
    } else {
        estimate_parasitics -placement
    }
    read_constraints $::env(SDC_FILE)
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Free spare inverters by cluster
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c(\d+)_inv_\d+$} [$inst getName] -> cluster]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [$input getName] ne "spare_c${cluster}_tie_lo" ||
            [[$inst findITerm Y] getNet] ne "NULL"} continue
        if {![dict exists $free $cluster]} {
            dict set free $cluster $inst
        }
    }
    if {[dict size $free] < 2} {
        error "eco_metal: [dict size $free] clusters with a free spare inverter, two needed"
    }
    puts "eco_metal: [dict size $free] clusters with a free spare inverter"

    # Nets into a flop's D pin alone, driven by a flop or by an inverter or
    # buffer right after one, outside the reset synchronizers. Scan flops
    # have QN only, so most registers reach the next through an inverter.
    set candidates {}
    foreach pin [get_pins */D] {
        set slack [get_property $pin slack_max]
        if {abs($slack) > 1e29 || $slack < $rehearsal_slack} continue
        set load [sta::sta_to_db_pin $pin]
        set net [$load getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        set start [$driver getInst]
        if {[regexp {^(INV|BUF)x} [[$start getMaster] getName]]} {
            set before [[$start findITerm A] getNet]
            set start {}
            if {$before ne "NULL"} {
                foreach iterm [$before getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set start [$iterm getInst]
                    }
                }
            }
            if {$start eq ""} continue
        }
        set flops 1
        foreach inst [list $start [$load getInst]] {
            if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] ||
                [string match "*sync*" [$inst getName]] || [string match "spare_*" [$inst getName]]} {
                set flops 0
            }
        }
        if {$flops} {
            lappend candidates [list $slack $driver $load $start]
        }
    }
    puts "eco_metal: [llength $candidates] register-to-register nets with $rehearsal_slack ps of setup slack or more"

    # The first inverter is the one nearest the driver, the second the one
    # nearest the load among those far enough from the first.
    proc distance {first second micron} {
        lassign $first x1 y1
        lassign $second x2 y2
        return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($micron)}]
    }
    set chosen {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack driver load start
        set from [$driver getAvgXY]
        set to [$load getAvgXY]
        set near {}
        dict for {cluster inst} $free {
            lappend near [list [distance [lrange $from 1 2] [$inst getLocation] $micron] $inst]
        }
        set first [lindex [lsort -real -index 0 $near] 0 1]
        set far {}
        dict for {cluster inst} $free {
            if {[distance [$first getLocation] [$inst getLocation] $micron] >= $rehearsal_spacing} {
                lappend far [list [distance [lrange $to 1 2] [$inst getLocation] $micron] $inst]
            }
        }
        if {![llength $far]} continue
        set second [lindex [lsort -real -index 0 $far] 0 1]
        set chosen [list $slack $driver $load $start $first $second]
        break
    }
    if {![llength $chosen]} {
        error "eco_metal: no register-to-register net and pair of spare inverters found"
    }
    lassign $chosen slack driver load start first second
    set net [[$driver getNet] getName]
    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set length [expr {[distance [lrange [$driver getAvgXY] 1 2] [$first getLocation] $micron] +
                      [distance [$first getLocation] [$second getLocation] $micron] +
                      [distance [$second getLocation] [lrange [$load getAvgXY] 1 2] $micron]}]

    set handle [open $::env(ECO_LIST) w]
    puts $handle "# Rehearsal: $net, from register [$start getName] to $load_pin, through two"
    puts $handle "# spare inverters [format %.0f [distance [$first getLocation] [$second getLocation] $micron]] um apart."
    puts $handle "# Setup slack at SS [format %.1f $slack] ps before the change, new wires about [format %.0f $length] um."
    puts $handle "# Written by make eco-metal-rehearsal on [file tail $::env(ECO_IN)]; the names hold on that database only."
    puts $handle "create_net rehearsal_inverted"
    puts $handle "create_net rehearsal_restored"
    puts $handle "connect [$first getName]/A $net"
    puts $handle "connect [$first getName]/Y rehearsal_inverted"
    puts $handle "connect [$second getName]/A rehearsal_inverted"
    puts $handle "connect [$second getName]/Y rehearsal_restored"
    puts $handle "move_load $load_pin rehearsal_restored"
    close $handle
    puts "eco_metal: $::env(ECO_LIST) takes $net through [$first getName] and [$second getName]"
}
