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
set request_worst {}
set request_median {}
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
    set own_worst ""
    set own_median ""
    foreach line $lines {
        regexp {^FIGURE snoop_latency_cycles (\d+)$} $line -> latency
        regexp {^FIGURE request_own_cycles (\d+)$} $line -> own_worst
        regexp {^FIGURE request_own_median_cycles (\d+)$} $line -> own_median
        if {$run eq "test=workload"} {
            regexp {^FIGURE cycles_per_line ([0-9.]+)$} $line -> per_line
        }
    }
    if {$latency eq ""} {
        puts "rebank: FAIL run $run gives no snoop latency"
        incr failures
        continue
    }
    if {$own_worst eq "" || $own_median eq ""} {
        puts "rebank: FAIL run $run gives no request beat to own latency, worst and median"
        incr failures
        continue
    }
    dict set worst_latency $run $latency
    dict set request_worst $run $own_worst
    dict set request_median $run $own_median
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

# Request beat to own
# The bench sees no bank write, so the figure ends at the own, the first
# sign of the written request line at the ports.
set worst_run [lindex [lsort -integer -stride 2 -index 1 $request_worst] end-1]
set medians [lsort -integer [dict values $request_median]]
foreach run $runs {
    puts "rebank: request beat to own, run $run: worst [dict get $request_worst $run], median [dict get $request_median $run] cycles"
}
puts "rebank: request beat to own, worst over all runs: [dict get $request_worst $worst_run] cycles (run $worst_run)"
puts "rebank: request beat to own, median of the runs' medians: [lindex $medians [expr {$count / 2}]] cycles"
