# Instance counts by master, from a flat Verilog netlist or an OpenROAD database
proc masters_of {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "cannot read $path"
    }
    set counts {}
    if {[file extension $path] eq ".odb"} {
        read_db $path
        foreach inst [[ord::get_db_block] getInsts] {
            dict incr counts [[$inst getMaster] getName]
        }
    } else {
        set handle [open $path]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
                if {$master ni {module input output inout wire reg assign}} {
                    dict incr counts $master
                }
            }
        }
        close $handle
    }
    if {![dict size $counts]} {
        error "no instances in $path"
    }
    return $counts
}
