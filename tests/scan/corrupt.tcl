# Corrupted copies of a scan-stitched netlist for the self-test of the scan check
# Run as: SCAN_INPUT=FILE SCAN_CHAINS=chains.txt SCAN_CASE=NAME SCAN_COPY=FILE.v|FILE.odb openroad -no_splash -no_init -exit tests/scan/corrupt.tcl
source [file join [file dirname [info script]] design.tcl]
set block [read_design $::env(SCAN_INPUT)]

# Chain positions of the good netlist, as the trace listed them
set position_of {}
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line " "] chain position name
    dict set position_of $chain $position $name
}
close $handle

proc flop_at {chain position} {
    set name [dict get $::position_of $chain $position]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "corrupt: no instance $name"
    }
    return $inst
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

set case $::env(SCAN_CASE)
switch $case {
    si_swap {
        # Two SI pins exchanged between chains 0 and 1
        set first [[flop_at 0 10] findITerm SI]
        set second [[flop_at 1 500] findITerm SI]
        set first_net [$first getNet]
        set second_net [$second getNet]
        reconnect $first $second_net
        reconnect $second $first_net
        set changed "[[$first getInst] getName] and [[$second getInst] getName]"
    }
    si_tied {
        # One SI pin of chain 2 on a tie-low cell
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_selftest_tie]
        set tie_net [odb::dbNet_create $block scan_selftest_low]
        [$tie findITerm L] connect $tie_net
        set flop [flop_at 2 300]
        reconnect [$flop findITerm SI] $tie_net
        set changed [$flop getName]
    }
    sync_end {
        # The chain through the core reset synchronizer cut after its first
        # stage and taken straight to its scan_out
        set first ""
        dict for {chain positions} $position_of {
            dict for {position name} $positions {
                if {[string match u_core_reset_sync.first_stage* $name]} {
                    set first [$block findInst $name]
                    set first_chain $chain
                }
            }
        }
        if {$first eq ""} {
            error "corrupt: no core reset synchronizer on any chain"
        }
        set second ""
        foreach inst [$block getInsts] {
            if {[string match u_core_reset_sync.second_stage* [$inst getName]]} {
                set second $inst
            }
        }
        if {$second eq ""} {
            error "corrupt: no second stage of the core reset synchronizer"
        }
        reconnect [$second findITerm SI] [odb::dbNet_create $block scan_selftest_floating]
        set stage_net [[$first findITerm QN] getNet]
        set port [$block findBTerm "scan_out\[$first_chain\]"]
        $port disconnect
        $port connect $stage_net
        set changed "[$first getName] on chain $first_chain"
    }
    si_fork {
        # One SI pin of chain 4 moved onto an earlier flop's output
        set early [flop_at 4 100]
        set late [flop_at 4 200]
        reconnect [$late findITerm SI] [[$early findITerm QN] getNet]
        set changed "[$late getName] behind [$early getName]"
    }
    loop {
        # A later flop of chain 5 drives an earlier SI net as well, which
        # closes a loop that the trace can enter
        set early [flop_at 5 100]
        set late [flop_at 5 200]
        reconnect [$late findITerm QN] [[$early findITerm SI] getNet]
        set changed "[$late getName] back to [$early getName]"
    }
    sync_renamed {
        # The configuration reset synchronizer under a name the check does not know
        set first ""
        foreach inst [$block getInsts] {
            if {[string match u_cfg_reset_sync.first_stage* [$inst getName]]} {
                set first $inst
            }
        }
        if {$first eq ""} {
            error "corrupt: no first stage of the configuration reset synchronizer"
        }
        regsub {^u_cfg_reset_sync} [$first getName] u_cfg_reset_hold name
        $first rename $name
        set changed $name
    }
    se_tied {
        # The test enable of one clock gate tied low
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set gate $inst
                break
            }
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_selftest_tie]
        set tie_net [odb::dbNet_create $block scan_selftest_low]
        [$tie findITerm L] connect $tie_net
        reconnect [$gate findITerm SE] $tie_net
        set changed [$gate getName]
    }
    plain_flop {
        # A flop without scan added on the core clock
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] scan_selftest_plain]
        [$flop findITerm CLK] connect [[$block findBTerm clk_core] getNet]
        [$flop findITerm D] connect [[[flop_at 6 100] findITerm QN] getNet]
        [$flop findITerm QN] connect [odb::dbNet_create $block scan_selftest_plain_output]
        set changed [$flop getName]
    }
    spare_used {
        # A spare flop whose data pin is moved from its loop into the logic
        set flop [$block findInst spare_c00_dff_0]
        if {$flop eq "NULL"} {
            error "corrupt: no spare flop spare_c00_dff_0"
        }
        $flop setDoNotTouch 0
        [[$flop findITerm D] getNet] setDoNotTouch 0
        reconnect [$flop findITerm D] [[[flop_at 6 100] findITerm QN] getNet]
        set changed [$flop getName]
    }
    port_missing {
        # The last scan_in port removed. write_verilog would still declare
        # it from the bus, so this copy must be written as a database.
        set port [$block findBTerm "scan_in\[15\]"]
        set changed [$port getName]
        odb::dbBTerm_destroy $port
    }
    latch_high {
        # A latch that is open while the clock is high, put between two flops
        # of chain 7 where a lockup latch would go. Only a latch open while
        # the clock is low passes a bit on half a cycle later.
        set early [flop_at 7 300]
        set late [flop_at 7 301]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DHLx1_ASAP7_75t_R] scan_selftest_latch]
        set latched [odb::dbNet_create $block scan_selftest_latched]
        [$latch findITerm D] connect [[$early findITerm QN] getNet]
        [$latch findITerm CLK] connect [[$early findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        reconnect [$late findITerm SI] $latched
        set changed "[$early getName] to [$late getName]"
    }
    clock_cut {
        # One flop of chain 3 with its clock pin left floating, so the
        # structure stays intact and only the simulation can see it
        set flop [flop_at 3 400]
        set floating [odb::dbNet_create $block scan_selftest_floating]
        reconnect [$flop findITerm CLK] $floating
        set changed [$flop getName]
    }
    default {
        error "corrupt: unknown case $case"
    }
}
puts "corrupt: $case at $changed"
if {[file extension $::env(SCAN_COPY)] eq ".odb"} {
    write_db $::env(SCAN_COPY)
} else {
    write_verilog $::env(SCAN_COPY)
}
