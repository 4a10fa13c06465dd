# Reads a database, or a Verilog netlist linked against the platform's LEF views
proc read_design {input} {
    if {![file readable $input] || [file size $input] == 0} {
        error "cannot read $input"
    }
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        source $::env(SCAN_PLATFORM_TCL)
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $input
        link_design mailbox_engine
    }
    return [ord::get_db_block]
}
