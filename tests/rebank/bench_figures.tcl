# Latency and rate figures of the bench runs (tclsh)
# Usage: tclsh tests/rebank/bench_figures.tcl BENCH_FOLDER DESIGN_JSON
lassign $argv folder design_json
set failures 0

# Runs expected
# One run for each plusargs entry of the bench, named as sign-off names it.
set handle [open $design_json]
set text [read $handle]
close $handle
if {![regexp {"plusargs":\s*\[([^\]]*)\]} $text -> list]} {
    puts "rebank: no plusargs list in $design_json"
    exit 1
}
set runs {}
foreach {- entry} [regexp -all -inline {"([^"]*)"} $list] {
    set words {}
    foreach word $entry {
        lappend words [string range $word 1 end]
    }
    lappend runs [join $words ,]
}

set worst_latency {}
set per_line ""
foreach run $runs {
    set log $folder/run.$run.log
    if {![file readable $log]} {
        puts "rebank: FAIL no log for run $run ($log)"
        incr failures
        continue
    }
    set handle [open $log]
    set lines [split [string trimright [read $handle]] "\n"]
    close $handle
    # Verilator's own report follows the bench's last line.
    if {"BENCH PASS" ni $lines || [lsearch -glob $lines "BENCH FAIL*"] >= 0} {
        puts "rebank: FAIL run $run did not pass"
        incr failures
        continue
    }
    set latency ""
    foreach line $lines {
        regexp {^FIGURE snoop_latency_cycles (\d+)$} $line -> latency
        if {$run eq "test=workload"} {
            regexp {^FIGURE cycles_per_line ([0-9.]+)$} $line -> per_line
        }
    }
    if {$latency eq ""} {
        puts "rebank: FAIL run $run gives no snoop latency"
        incr failures
        continue
    }
    dict set worst_latency $run $latency
}
if {$per_line eq ""} {
    puts "rebank: FAIL the workload run gives no cycles per line"
    incr failures
}
if {$failures} {
    exit 1
}

# Figures
# The bench prints the worst snoop latency of each run, and no distribution.
set values [lsort -integer [dict values $worst_latency]]
set count [llength $values]
puts "rebank: bench runs [llength $runs], all passed"
puts "rebank: snoop to data response, worst of each run: [join $values " "]"
puts "rebank: snoop to data response, worst over all runs: [lindex $values end] cycles (bound 6)"
puts "rebank: snoop to data response, median of the runs' worst: [lindex $values [expr {$count / 2}]] cycles"
puts "rebank: sustained rate, workload run: $per_line cycles per line (goal 4.0)"

# The request beat to the written request line is not among the figures
# that the bench prints, so it is reported as missing rather than derived.
puts "rebank: request beat to written request line: not printed by the bench"
