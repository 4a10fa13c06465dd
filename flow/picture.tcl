# Geometry of a placed database for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_DUMP) w]

proc box {kind bbox name} {
    global out dbu
    puts $out [format "%s %.3f %.3f %.3f %.3f %s" $kind \
        [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] \
        [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}] $name]
}

box die [$block getDieArea] -

# Cells, taps and macros
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    # Fill carries no logic, and its 290,000 cells made the picture take
    # over half an hour to draw.
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        box macro_[$inst getOrient] [$inst getBBox] [$inst getName]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAP* [$master getName]]} {
        box tap [$inst getBBox] -
    } else {
        box cell [$inst getBBox] [$inst getName]
    }
}

# Signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        box pin [$bpin getBBox] [$bterm getName]
    }
}
close $out
