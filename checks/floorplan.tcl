# Floorplan, keep-outs, macro orientation, pin sides, routing layers and scan chains against the plan
# Run as: FLOW_SETTINGS=flow/settings.tcl FLOORPLAN_ODB=2_floorplan.odb PLACED_ODB=3_1_place_gp.odb \
#         openroad -no_splash -no_init -exit checks/floorplan.tcl
# Seen to fail on a floorplan at 60% utilization, and on copies of a placed
# database with line buffer bank 1 mirrored to MY, with cfg_wdata[3] moved
# to the north edge, with chain 1 joined into chain 0, and with a signal wire
# on M8. Run layout-3's floorplan fails it on its die aspect of 1.388.

set plan_utilization 53.0
set plan_aspect 1.4
set plan_aspect_tolerance 0.005
set plan_die_area 29850
set plan_halo 2.0
set plan_north_band 40.0
set plan_top_layer 7
set plan_chains 16
set plan_edges {coh_* top rx_* bottom tx_* bottom cfg_* left clk_* left rst_* left scan_* left}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "floorplan: $message"
}

proc open_database {path} {
    if {![file readable $path]} {
        error "floorplan: cannot read $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    if {$block eq "NULL"} {
        error "floorplan: no design in $path"
    }
    return $block
}

proc microns {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        return 99
    }
    return $number
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc is_physical {inst} {
    regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

# Input pins of the given name reached from a net through buffers and inverters
# A chain passes a lockup latch, which is open while its clock is low, from
# D to Q.
proc is_lockup {inst iterm} {
    expr {[string match DLL*_ASAP7* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"}
}

proc pins_reached {net pin_name} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] || [is_lockup $inst $iterm]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[pins_reached $output $pin_name]
            }
        } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
            lappend found $iterm
        }
    }
    return $found
}

proc ports_reached {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend found {*}[ports_reached [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

proc driving_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            return ""
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Flow settings
source $::env(FLOW_SETTINGS)
if {abs($utilization * 100 - $plan_utilization) > 0.01} {
    fail "settings: utilization $utilization, plan [expr {$plan_utilization / 100}]"
}
if {abs($aspect - $plan_aspect) > 0.001} {
    fail "settings: aspect $aspect, plan $plan_aspect"
}
if {$macro_halo < $plan_halo} {
    fail "settings: macro halo $macro_halo um, plan $plan_halo um"
}
if {abs($north_band - $plan_north_band) > 10} {
    fail "settings: north band $north_band um, plan about $plan_north_band um"
}
foreach layers [list $signal_layers $clock_layers] {
    if {[layer_number [lindex [split $layers -] end]] > $plan_top_layer} {
        fail "settings: routing layers $layers reach above M$plan_top_layer"
    }
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
    if {[layer_number $layer] > $plan_top_layer} {
        fail "settings: pin layer $layer is above M$plan_top_layer"
    }
}
if {$scan_chains != $plan_chains} {
    fail "settings: $scan_chains scan chains, plan $plan_chains"
}

# Floorplan
# Synthesized cells and macros over the core, taps aside
set block [open_database $::env(FLOORPLAN_ODB)]
set core [$block getCoreArea]
set core_width [microns $block [$core dx]]
set core_height [microns $block [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set master [$inst getMaster]
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set floorplan_utilization [expr {100 * $used / ($core_width * $core_height)}]
puts [format "floorplan: core %.1f x %.1f um, utilization %.2f%%, aspect %.3f" \
    $core_width $core_height $floorplan_utilization [expr {$core_width / $core_height}]]
if {abs($floorplan_utilization - $plan_utilization) > 1.0} {
    fail [format "utilization %.2f%% at the floorplan, plan %.0f%%" $floorplan_utilization $plan_utilization]
}
set die [$block getDieArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2, aspect %.4f" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {abs($die_width / $die_height - $plan_aspect) > $plan_aspect_tolerance} {
    fail [format "die aspect %.4f, plan %.1f" [expr {$die_width / $die_height}] $plan_aspect]
}
if {$die_width * $die_height > $plan_die_area} {
    fail [format "die area %.0f um2, plan at most %.0f um2" [expr {$die_width * $die_height}] $plan_die_area]
}

# Placed design
set block [open_database $::env(PLACED_ODB)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($plan_halo * $dbu)}]

# Macros
# Banks stand upright with their pins on the west edge (R0) or, mirrored, on
# the east edge (MY). Every 256x64 bank faces another across a pin channel
# with rows in it, and the line record bank looks into a channel of its own.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 11} {
    fail "[llength $macros] macros, plan 11"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro $name is $orient, plan R0 or MY"
        continue
    }
    set looking [expr {$orient eq "R0" ? -1 : 1}]
    set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set gap [expr {$looking < 0 ? $pin_edge - [$core xMin] : [$core xMax] - $pin_edge}]
    set facing NULL
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
        set distance [expr {$looking < 0 ? $pin_edge - [$near xMax] : [$near xMin] - $pin_edge}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set facing $other
        }
    }
    if {$gap <= 2 * $halo} {
        fail [format "macro %s has %.2f um in front of its pins, plan more than twice the halo" $name [microns $block $gap]]
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set faces_back [expr {$facing ne "NULL" && [$facing getOrient] eq ($orient eq "R0" ? "MY" : "R0")}]
        if {!$faces_back} {
            fail "macro $name does not face another bank across its pin channel"
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
}

# Line buffer row
set row {}
foreach inst $macros {
    if {[string match *line_buffer* [$inst getName]]} {
        lappend row [list [[$inst getBBox] xMin] $inst]
    }
}
set row [lsort -integer -index 0 $row]
set banks {}
foreach entry $row {
    lappend banks [lindex $entry 1]
}
if {[llength $banks] != 8} {
    fail "[llength $banks] line buffer banks, plan 8"
} else {
    set top [[[lindex $banks 0] getBBox] yMax]
    for {set bank 0} {$bank < 8} {incr bank} {
        set inst [lindex $banks $bank]
        if {[[$inst getBBox] yMax] != $top} {
            fail "line buffer bank [$inst getName] is out of the row"
        }
        if {[$inst getOrient] ne [expr {$bank % 2 ? "R0" : "MY"}]} {
            fail "line buffer bank [$inst getName] is [$inst getOrient] at position $bank from the west"
        }
    }
    set band [microns $block [expr {[$core yMax] - $top}]]
    if {abs($band - $north_band) > 1.0} {
        fail [format "line buffer row sits %.1f um under the core top, settings %.1f um" $band $north_band]
    }
}

# Keep-outs
# No row may reach into a macro halo. Once cells are legal, none may either.
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            fail "row [$row getName] reaches into the halo of [$inst getName]"
        }
    }
}
set legal 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
        break
    }
    if {([[$inst getBBox] xMin] - [$core xMin]) % $site_width} {
        set legal 0
    }
}
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
                fail "cell [$inst getName] lies in the halo of [$macro getName]"
            }
        }
    }
} else {
    puts "floorplan: cells are not legalized yet, so only rows are held to the halos"
}

# Pins
# Every signal pin on its edge, on M7 or below. Data bits 64k to 64k+63, and
# their byte enables, sit nearer to line buffer bank k than to any other bank.
set bank_spans {}
foreach inst $banks {
    lappend bank_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $plan_top_layer} {
                fail "port $name is on [[$box getTechLayer] getName]"
            }
        }
    }
    set box [$bterm getBBox]
    set edge ""
    if {[$box yMax] >= [$die yMax]} {
        set edge top
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge left
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
    }
    set expected ""
    foreach {pattern side} $plan_edges {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    if {$expected eq "" || $edge ne $expected} {
        fail "port $name is on the '$edge' edge, plan '$expected'"
        incr misplaced
    }
    set bank -1
    if {[regexp {^(coh_rsp_data|coh_snprsp_data|rx_tdata|tx_tdata)\[([0-9]+)\]$} $name -> bus bit]} {
        set bank [expr {$bit / 64}]
    } elseif {[regexp {^(rx_tkeep|tx_tkeep)\[([0-9]+)\]$} $name -> bus bit]} {
        set bank [expr {$bit / 8}]
    }
    if {$bank >= 0 && [llength $bank_spans] == 8} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set nearest -1
        set best ""
        for {set index 0} {$index < 8} {incr index} {
            lassign [lindex $bank_spans $index] low high
            set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        if {$nearest != $bank} {
            fail "port $name is nearest to line buffer bank $nearest, plan bank $bank"
        }
    }
}

# Routing layers
# Signal wires, once there are any, stay on M7 and below.
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [layer_number [$layer getName]] > $plan_top_layer} {
            fail "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
puts "floorplan: $routed routed signal nets"

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through scan inputs alone.
# Lengths differ by one flop at most, every scan flop is on exactly one chain
# with its test enable on scan_en, and no chain ends on a synchronizer's
# first stage.
set first_stages {}
foreach port {rst_core_n rst_cfg_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $port is missing"
        continue
    }
    foreach iterm [pins_reached [$bterm getNet] D] {
        lappend first_stages [[$iterm getInst] getName]
    }
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
        set next [pins_reached $net SI]
        set ports {}
        foreach port [ports_reached $net] {
            lappend ports [$port getName]
        }
        if {[llength $next] == 0} {
            set scan_ports [lsearch -all -inline $ports scan_out*]
            if {$scan_ports ne [list "scan_out\[$chain\]"]} {
                fail "chain $chain ends at {$scan_ports} after $length flops, plan scan_out\[$chain\]"
            }
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain forks after $length flops"
            break
        }
        set inst [[lindex $next 0] getInst]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
            fail "flop $name is on chains [dict get $on_chain $name] and $chain"
            break
        }
        dict set on_chain $name $chain
        if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            fail "flop $name takes its scan enable from elsewhere than scan_en"
        }
        incr length
        set last $name
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at $name, whose QN is open"
            break
        }
    }
    if {$last in $first_stages} {
        fail "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    }
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "floorplan: [llength $lengths] chains of $shortest to $longest flops, $scan_flops scan flops"
    if {$longest - $shortest > 1} {
        fail "chains run from $shortest to $longest flops, plan within one"
    }
}

if {[llength $failures]} {
    error "floorplan: FAIL, [llength $failures] findings"
}
puts "floorplan: PASS"
