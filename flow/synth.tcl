# Yosys synthesis of the mailbox engine at the slow corner
# Run as: yosys -c flow/synth.tcl, with PLATFORM_TCL, RTL_FILES and OUT_DIR set

yosys -import
source $::env(PLATFORM_TCL)
set top mailbox_engine
set out $::env(OUT_DIR)
set period 1176

# Cells and macros
# Synthesis maps to RVT only. Faster flavors are left to timing repair,
# which keeps the SLVT share in view.
set cell_libs [lsearch -all -inline $libs(SS) *_RVT_*]
set seq_lib [lsearch -inline $cell_libs *SEQ_RVT*]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Weak sizes are barred as in the kit's own flow. DFFHQx4 has no scan twin,
# and flops with an asynchronous set or reset have no scan flop at all, so
# both stay out of the netlist.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* TIE*}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Elaboration
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) {
        lappend parameters -G $assignment
    }
}
read_slang -j $::env(THREADS) --top $top {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# The design is mapped flat. The units meet on wide buses and short control
# paths, and flat mapping lets ABC work across them. Cell names keep the
# instance path of their unit.
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flip-flops
# Each flop takes the name of the net it drives before mapping, so that
# equivalence can pair registers by name.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic
# The load is four inputs of the smallest buffer, as in the kit's own flow.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean

# Constants and feedthroughs
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Netlist and cell count
check -assert
set area_args $liberty_args
foreach lib $macro_libs {
    lappend area_args -liberty $lib
}
tee -o $out/1_synth_cells.rpt stat {*}$area_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
