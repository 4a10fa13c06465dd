# Structural trace of every scan chain, from scan_in through SI pins to scan_out
# Run as: SCAN_INPUT=FILE SCAN_OUT=DIR [SCAN_PLATFORM_TCL=FILE] openroad -no_splash -no_init -exit tests/scan/trace.tcl
source [file join [file dirname [info script]] design.tcl]
set input $::env(SCAN_INPUT)
set out $::env(SCAN_OUT)
file mkdir $out
set block [read_design $input]

set failures 0
proc fail {message} {
    incr ::failures
    puts "scan_trace: FAIL $message"
}

proc is_scan_flop {inst} {
    regexp {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]
}

# Unused spare flops
# A spare flop that holds its state through its own inverter, and drives and
# takes nothing else, is outside the function and outside the chains. Once a
# change uses it, it fails here like any other register that is not a scan
# flop.
proc is_unused_spare {inst} {
    if {![regexp {^spare_c[0-9]+_dff_[0-9]+$} [$inst getName]]} {
        return 0
    }
    set state [[$inst findITerm QN] getNet]
    set hold [[$inst findITerm D] getNet]
    if {$state eq "NULL" || $hold eq "NULL"} {
        return 0
    }
    if {[llength [$state getBTerms]] || [llength [$hold getBTerms]]} {
        return 0
    }
    set state_pins [$state getITerms]
    set hold_pins [$hold getITerms]
    if {[llength $state_pins] != 2 || [llength $hold_pins] != 2} {
        return 0
    }
    set loop ""
    foreach iterm $state_pins {
        if {[$iterm getInst] ne $inst} {
            set loop [$iterm getInst]
        }
    }
    if {$loop eq "" || ![regexp {^INVx} [[$loop getMaster] getName]]} {
        return 0
    }
    foreach iterm $hold_pins {
        if {[$iterm getInst] ne $inst && [$iterm getInst] ne $loop} {
            return 0
        }
    }
    return [expr {[[$loop findITerm A] getNet] eq $state && [[$loop findITerm Y] getNet] eq $hold}]
}

# Loads behind buffers and inverters
# Returns {pin ITERM inversions} for each cell input and {port BTERM
# inversions} for each output port reached from the net. With scan set, a
# lockup latch's D is passed through to its Q like a buffer, and the latch
# is noted in the lockups dictionary.
set lockups {}
proc sinks_of {net inversions {scan 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)[^_]*_ASAP7} $master -> kind]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                set parity [expr {$kind eq "INV" ? 1 - $inversions : $inversions}]
                lappend found {*}[sinks_of $output $parity $scan]
            }
        } elseif {$scan && [regexp {^DLLx[0-9]_ASAP7} $master] && [[$iterm getMTerm] getName] eq "D"} {
            dict set ::lockups [$inst getName] 1
            set output [[$inst findITerm Q] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[sinks_of $output $inversions $scan]
            }
        } else {
            lappend found [list pin $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# Chains
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count != 16} {
    fail "found $chain_count scan_in ports, expected 16"
}

set chains {}
set chain_of {}
set lengths {}
set listing [open $out/chains.txt w]
puts $listing "# chain position instance inversions_from_scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source "scan_in\[$chain\]"
    set inversions 0
    set flops {}
    while {$net ne "NULL"} {
        set scan_inputs {}
        set scan_outputs {}
        foreach sink [sinks_of $net $inversions 1] {
            lassign $sink kind object parity
            if {$kind eq "port"} {
                if {[string match {scan_out\[*\]} [$object getName]]} {
                    lappend scan_outputs [list $object $parity]
                }
            } elseif {[[$object getMTerm] getName] eq "SI" && [is_scan_flop [$object getInst]]} {
                lappend scan_inputs [list [$object getInst] $parity]
            }
        }
        set reached [concat $scan_inputs $scan_outputs]
        if {[llength $reached] > 1} {
            set names {}
            foreach item $reached {
                lappend names [[lindex $item 0] getName]
            }
            fail "chain $chain forks after $source into [join $names {, }]"
            break
        }
        if {[llength $scan_outputs] == 1} {
            lassign [lindex $scan_outputs 0] port inversions
            if {[$port getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$port getName]"
            }
            break
        }
        if {![llength $scan_inputs]} {
            fail "chain $chain is broken after $source: its net [$net getName] reaches no SI pin and no scan_out"
            break
        }
        lassign [lindex $scan_inputs 0] flop parity
        set name [$flop getName]

        # Only a net with two drivers can lead the trace back to a flop it
        # has passed, and the check also ends the walk there.
        if {[dict exists $chain_of $name]} {
            fail "chain $chain reaches $name, which is already on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $chain
        puts $listing "$chain [llength $flops] $name $parity"
        lappend flops $name

        # Each SDFH stage drives QN, so it inverts.
        set inversions [expr {1 - $parity}]
        set source $name
        set net [[$flop findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
        fail "chain $chain is broken after $source: no net on its output"
    }
    set length [llength $flops]
    lappend lengths $length
    dict set chains $chain [dict create length $length inversions $inversions \
        last [expr {$length ? [lindex $flops end] : ""}]]
}
close $listing

# Flops off every chain, and registers that are not scan flops
set scan_flops 0
set unused_spares 0
set unchained {}
set other_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_unused_spare $inst]} {
        incr unused_spares
    } elseif {[is_scan_flop $inst]} {
        incr scan_flops
        if {![dict exists $chain_of [$inst getName]]} {
            lappend unchained [$inst getName]
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![dict exists $lockups [$inst getName]]} {
        lappend other_registers "[$inst getName] ($master)"
    }
}
puts "scan_trace: $unused_spares unused spare flops, outside the chains"
if {[llength $unchained]} {
    fail "[llength $unchained] of $scan_flops scan flops are on no chain, for example [join [lrange $unchained 0 4] {, }]"
}
if {[llength $other_registers]} {
    fail "[llength $other_registers] registers are not scan flops, for example [join [lrange $other_registers 0 4] {, }]"
}

# Balance
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chain lengths run from $shortest to $longest flops, more than one apart"
    }
}

# Synchronizers
# The first stages are named by the RTL path of each reset_synchronizer.
# The flops that the reset pins reach are cross-checked against the names,
# so a renamed instance fails here instead of passing unchecked.
set synchronizers {u_core_reset_sync u_cfg_reset_sync}
set first_stages {}
foreach path $synchronizers {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$path.first_stage*" [$inst getName]] && [is_scan_flop $inst]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        fail "synchronizer $path has [llength $found] first-stage scan flops, expected one"
    }
    lappend first_stages {*}$found
}
foreach port {rst_core_n rst_cfg_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on reset port $port"
        continue
    }
    foreach sink [sinks_of [$bterm getNet] 0] {
        lassign $sink kind object
        if {$kind ne "pin" || ![is_scan_flop [$object getInst]]} continue
        if {[[$object getMTerm] getName] ne "D"} continue
        set name [[$object getInst] getName]
        if {$name ni $first_stages} {
            fail "$port reaches $name, which is not a named synchronizer first stage"
        }
    }
}
dict for {chain record} $chains {
    if {[dict get $record last] in $first_stages} {
        fail "chain $chain ends on synchronizer first stage [dict get $record last]"
    }
}

# Scan enable
# Every scan flop and clock gate must see scan_en without inversion, or
# shift mode leaves registers unclocked or capturing.
set enabled {}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    fail "no net on scan_en"
} else {
    foreach sink [sinks_of [$scan_enable getNet] 0] {
        lassign $sink kind object parity
        if {$kind eq "pin" && $parity == 0 && [[$object getMTerm] getName] eq "SE"} {
            dict set enabled [[$object getInst] getName] 1
        }
    }
}
set disabled {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $enabled [$inst getName]]} {
            lappend disabled [$inst getName]
        }
    }
}
if {[llength $disabled]} {
    fail "[llength $disabled] SE pins are not driven by scan_en, for example [join [lrange $disabled 0 4] {, }]"
}

# Chain table for the testbench
# One word a chain, the length shifted left by one with the parity of its
# inversions in bit 0.
set table [open $out/chain_table.hex w]
dict for {chain record} $chains {
    set length [dict get $record length]
    set inversions [dict get $record inversions]
    puts [format "scan_trace: chain %2d  %4d flops  %s inversions  last %s" $chain $length \
        [expr {$inversions ? "odd" : "even"}] [dict get $record last]]
    puts $table [format %08x [expr {($length << 1) | $inversions}]]
}
close $table

if {[file extension $input] eq ".odb"} {
    write_verilog $out/netlist.v
}

if {$failures} {
    puts "scan_trace: FAIL ($failures problems, $scan_flops scan flops)"
    exit 1
}
puts "scan_trace: PASS ($chain_count chains, $scan_flops scan flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
    [dict size $lockups] lockup latches)"
