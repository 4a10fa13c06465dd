# Read paths of the eight line-buffer banks at SS on the final layout (OpenROAD)
source $::env(PLATFORM_TCL)
set database $::env(REBANK_DB)
foreach lib [concat $libs(SS) $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1

# As sign-off reads them: parasitics first, then the functional constraints
read_spef $::env(REBANK_SPEF)
read_sdc constraints/func.sdc

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_line_buffer\.u_bank(\d+)\.u_macro$} $name -> index]} {
        dict set banks $index $name
    }
}
if {[dict size $banks] != 8} {
    puts "rebank: FAIL found [dict size $banks] line-buffer banks, expected 8"
    exit 1
}

# Worst setup path from each bank's clock pin
# The figures are read from the path report, because the path objects that
# find_timing_paths returns crashed this OpenROAD when their points were read.
foreach index [lsort -integer [dict keys $banks]] {
    set name [dict get $banks $index]
    utl::teeStringBegin
    report_checks -from [get_pins $name/clk] -path_delay max -format full -digits 1
    set report [utl::teeStringEnd]

    set figures {}
    set networks {}
    foreach line [split $report "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[string match "*$name/clk (*" $line]} {
            dict set figures clock [lindex $words 1]
        } elseif {[string match "*$name/rd_out*" $line] && ![dict exists $figures output]} {
            dict set figures output [lindex $words 1]
        } elseif {[string match "*data arrival time*" $line] && ![dict exists $figures arrival]} {
            dict set figures arrival [lindex $words 0]
        } elseif {[string match "*clock network delay*" $line]} {
            lappend networks [lindex $words 0]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            dict set figures slack $slack
        } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            dict set figures endpoint $endpoint
        }
    }
    if {[dict size $figures] != 5 || [llength $networks] != 2} {
        puts "rebank: FAIL bank $index: the path report did not give every figure ([dict keys $figures])"
        exit 1
    }
    dict with figures {
        puts [format "rebank: bank %d clock %.1f clock-to-output %.1f wire-and-logic %.1f capture-clock %.1f slack %.1f endpoint %s" \
            $index $clock [expr {$output - $clock}] [expr {$arrival - $output}] [lindex $networks 1] $slack $endpoint]
    }
}
