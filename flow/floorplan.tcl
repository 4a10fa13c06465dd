# Floorplan of the mailbox engine
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die is the block's outline, so it is the die that is 1.4 times as wide
# as tall, and the core lies inside it at the margin. The core height is a
# whole number of row pairs, because each pair shares its rails, and the
# width the fewest whole sites that hold the area. Of the heights near the
# estimate, the one whose die comes nearest 1.4 is taken.
set estimate [expr {round(sqrt($core_area / $aspect) / 0.54)}]
set best_error 1.0
for {set pairs [expr {$estimate - 3}]} {$pairs <= $estimate + 3} {incr pairs} {
    set height [expr {$pairs * 0.54}]
    set width [expr {ceil($core_area / $height / 0.054) * 0.054}]
    set error [expr {abs(($width + 2 * $core_margin) / ($height + 2 * $core_margin) - $aspect)}]
    if {$error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
puts [format "floorplan: core %.3f x %.3f um for %.0f%% utilization" $core_width $core_height [expr {100 * $utilization}]]

# Frozen outline
lassign $frozen_core core_width core_height
set frozen_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: frozen core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height [expr {100 * $frozen_utilization}]]
if {$frozen_utilization > $frozen_utilization_limit} {
    error [format "floorplan: the cells fill the frozen core to %.2f%%, over %.0f%%" \
        [expr {100 * $frozen_utilization}] [expr {100 * $frozen_utilization_limit}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_script

set handle [open $out/2_floorplan_area.rpt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# Macros
proc macros_of {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_bank {block name x y orientation} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.27) * 0.27}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

set line_buffer [macros_of $block fakeram_256x64 *line_buffer*]
set connection_table [macros_of $block fakeram_256x64 *connection*]
set line_table [macros_of $block fakeram7_256x32 *line*]
if {[llength $line_buffer] != 8 || [llength $connection_table] != 2 || [llength $line_table] != 1} {
    error "floorplan: expected 8 line buffer, 2 connection and 1 line record banks, found\
        [llength $line_buffer], [llength $connection_table] and [llength $line_table]"
}
set bank_master [[$block findInst [lindex $line_buffer 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Line buffer row
# Bank k sits under the pins of bits 64k to 64k+63. Each pair faces one pin
# channel, and neighbouring pairs stand back to back at twice the halo, so no
# row is left between them.
set slice [expr {$core_width / 8}]
set channel [expr {2 * $slice - 2 * $bank_width - 2 * $macro_halo}]
set row_bottom [expr {$core_top - $north_band - $bank_height}]
set bank_left {}
for {set pair 0} {$pair < 4} {incr pair} {
    set middle [expr {$core_left + (2 * $pair + 1) * $slice}]
    set left [expr {$middle - $channel / 2 - $bank_width}]
    set right [expr {$middle + $channel / 2}]
    place_bank $block [lindex $line_buffer [expr {2 * $pair}]] $left $row_bottom MY
    place_bank $block [lindex $line_buffer [expr {2 * $pair + 1}]] $right $row_bottom R0
    lappend bank_left $left $right
}

# Tables in the south-west corner
# The connection banks face one channel east of the register file column.
# The line record bank faces its own channel against the back of the high
# connection bank.
set table_channel [expr {$channel}]
set x [expr {$core_left + $register_file_column}]
place_bank $block [lindex $connection_table 0] $x $core_bottom MY
set x [expr {$x + $bank_width + $table_channel}]
place_bank $block [lindex $connection_table 1] $x $core_bottom R0
set x [expr {$x + $bank_width + $table_channel}]
place_bank $block [lindex $line_table 0] $x $core_bottom R0

# Pins
proc bits {block pattern first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        set name [string map [list * $bit] $pattern]
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: no port $name"
        }
        lappend names $name
    }
    return $names
}

proc ports_like {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Data by slice, over and under the bank that holds it
# A slice ends halfway across the gap to the next bank, whether that gap is
# a pin channel or the halos of two banks back to back. We keep each slice
# half a micron short of that middle, because the pin placer snaps pins to
# tracks and could otherwise put the last pin of a slice past it.
set slice_guard 0.5
for {set bank 0} {$bank < 8} {incr bank} {
    set left [lindex $bank_left $bank]
    set low $core_left
    if {$bank > 0} {
        set low [expr {([lindex $bank_left [expr {$bank - 1}]] + $bank_width + $left) / 2 + $slice_guard}]
    }
    set high $core_right
    if {$bank < 7} {
        set high [expr {($left + $bank_width + [lindex $bank_left [expr {$bank + 1}]]) / 2 - $slice_guard}]
    }
    set first [expr {64 * $bank}]
    set last [expr {$first + 63}]
    set north [concat [bits $block coh_rsp_data\[*\] $first $last] [bits $block coh_snprsp_data\[*\] $first $last]]
    set south [concat [bits $block rx_tdata\[*\] $first $last] [bits $block tx_tdata\[*\] $first $last] \
        [bits $block rx_tkeep\[*\] [expr {8 * $bank}] [expr {8 * $bank + 7}]] \
        [bits $block tx_tkeep\[*\] [expr {8 * $bank}] [expr {8 * $bank + 7}]]]
    set_io_pin_constraint -pin_names $north -region top:$low-$high
    set_io_pin_constraint -pin_names $south -region bottom:$low-$high
}

# Snoop and request channels over the tracker, stream control in the middle
set low [expr {$core_left + 0.3 * $core_width}]
set high [expr {$core_left + 0.7 * $core_width}]
set coherent_control {}
foreach name [ports_like $block coh_*] {
    if {![string match {*_data\[*} $name]} {
        lappend coherent_control $name
    }
}
set stream_control {}
foreach name [concat [ports_like $block rx_*] [ports_like $block tx_*]] {
    if {![string match {*_tdata\[*} $name] && ![string match {*_tkeep\[*} $name]} {
        lappend stream_control $name
    }
}
set_io_pin_constraint -pin_names $coherent_control -region top:$low-$high
set_io_pin_constraint -pin_names $stream_control -region bottom:$low-$high

# West edge
# AXI4-Lite next to the register file, clocks and resets above it, and each
# scan chain's ports at the height of the band that the chain covers.
set_io_pin_constraint -pin_names [ports_like $block cfg_*] \
    -region left:$core_bottom-[expr {$core_bottom + 0.45 * $core_height}]
set_io_pin_constraint -pin_names {clk_core clk_cfg_en rst_core_n rst_cfg_n scan_en} \
    -region left:[expr {$core_bottom + 0.45 * $core_height}]-[expr {$core_bottom + 0.55 * $core_height}]
set band [expr {$core_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set low [expr {$core_bottom + $chain * $band}]
    set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
        -region left:$low-[expr {$low + $band}]
}
place_pins -random -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Taps
# Rows are cut at the macro halo, so no cell can be placed inside it.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $out/2_floorplan.odb
