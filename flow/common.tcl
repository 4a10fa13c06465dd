# Set-up common to every OpenROAD stage
source $::env(PLATFORM_TCL)
set design mailbox_engine
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Corners
# Placement works at the slow corner alone. The stages from the clock tree on
# set corners to {SS FF} first, so that hold is repaired where it binds.
if {![info exists corners]} {
    set corners SS
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Weak sizes are barred from repair, as in synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Constraints
# Every stage reads them afresh, and a name that matches nothing stops it.
# Once the tree is built, the port delays count from the register whose clock
# arrives nearest the mean (at_mean_arrival), chosen when the SDC is read, so
# a stage reads it only after its parasitics. Read before them on run
# layout-3's final layout, it chose another register than with them, and the
# flow's setup ECO read +1.80 ps at SS where sign-off, which reads the
# parasitics first, found -35.61 ps on the coherent port's inputs; a session
# that read the extracted parasitics first found -35.61 ps as well.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\] .* not found.*$} $log match]} {
        error "constraints: $match"
    }
}
