# Clock gates cloned next to their registers
# Sourced by flow/cts.tcl ahead of the tree. Synthesis gives each enable one
# gate, and on run layout-11's placement the coherent port's slot gates drove
# 577 registers over 171 x 65 um from 78 um away, so each gate's own subtree
# spanned the die under the trunk that already did. Each gate with more than
# $gate_group_size registers or a spread over $gate_group_diameter is split:
# its registers are halved along the longer side until every group fits, and
# each group gets a copy of the gate at its centre, on the same clock, enable
# and test enable. The gate that drives the divided clock and the gates
# behind it keep their loads, because the constraints name the divider by its
# enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc load_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most $size loads within $diameter (dbu)
proc split_loads {loads size diameter} {
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $size && $width + $height <= $diameter} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $size $diameter] \
        [split_loads [lrange $sorted $half end] $size $diameter]
}

proc group_centre {group} {
    set x 0
    set y 0
    foreach load $group {
        lassign [lindex $load 1] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# Gates and their register loads
set diameter [expr {round($gate_group_diameter * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set loads {}
    set plain 1
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            set plain 0
            break
        }
        lappend loads [list $iterm [load_centre $iterm]]
    }
    if {$plain && [llength $loads] > 1} {
        lappend gates $inst $loads
    }
}
if {[llength $gates] == 0} {
    error "gate_split: no clock gate with register loads"
}

# Gate size by group
# The tree builder balances the free registers against the gates' own delay
# as it finds it. Copies left as ICGx1 drove 16 registers at 200 ps of slew,
# and once the gate step had made them stronger the free registers arrived
# 50 ps after the gated ones on a trial tree.
proc gate_master {template loads} {
    regexp {^ICG[^_]+(_ASAP7_75t_[A-Z]+)$} [$template getName] -> suffix
    set size [expr {$loads <= 4 ? 2 : ($loads <= 8 ? 3 : 4)}]
    set master [[ord::get_db] findMaster ICGx$size$suffix]
    if {$master eq "NULL"} {
        error "gate_split: no ICGx$size$suffix"
    }
    return $master
}

# Split
set clones 0
set split 0
foreach {gate loads} $gates {
    set groups [split_loads $loads $gate_group_size $diameter]
    if {[llength $groups] == 1} {
        $gate swapMaster [gate_master [$gate getMaster] [llength $loads]]
        continue
    }
    incr split
    set name [$gate getName]
    set inputs {}
    foreach pin {CLK ENA SE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        set master [gate_master [$gate getMaster] [llength $group]]
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $master
        } else {
            set copy [odb::dbInst_create $block $master ${name}_clone$index]
            foreach {pin net} $inputs {
                [$copy findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block ${name}_clone${index}_clock]
            [$copy findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
global_connect
puts "gate_split: $split of [expr {[llength $gates] / 2}] gates split, $clones copies added"
