# Run-time ASAP7 platform for the revised SRAM release, built from the installed kit
# Usage: tclsh flow/setup.tcl OUT_DIR

set kit $::env(FLOW_HOME)/platforms/asap7
set out [file normalize [lindex $argv 0]]
set flavors {R L SL}
set corners {SS TT FF}

file delete -force $out
file mkdir $out/lef $out/lib $out/verilog

# Macro list
# The revised release withdraws the 256x128 single-port macro. We drop its
# views here, so that any instance of it fails to link.
set macros {}
foreach lef [lsort [glob $kit/lef/fakeram*.lef]] {
    set name [file rootname [file tail $lef]]
    if {[string match *256x128* $name]} continue
    lappend macros $name
}

set macro_lefs {}
set macro_libs {}
set macro_models {}
foreach name $macros {
    file copy $kit/lef/$name.lef $out/lef/
    lappend macro_lefs $out/lef/$name.lef

    file copy $kit/lib/NLDM/$name.lib $out/lib/
    lappend macro_libs $out/lib/$name.lib

    foreach model [glob -nocomplain $kit/verilog/$name.v $kit/verilog/$name.sv] {
        file copy $model $out/verilog/
        lappend macro_models $out/verilog/[file tail $model]
    }
}

set handle [open $out/macros.txt w]
puts $handle [join $macros \n]
close $handle

# Technology and cell views
file copy $kit/lef/asap7_tech_1x_201209.lef $out/lef/
set cell_lefs {}
foreach flavor $flavors {
    file copy $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef $out/lef/
    lappend cell_lefs $out/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Liberty, unzipped
# The kit splits each flavor and corner over five files, and only SEQ comes
# unzipped.
foreach corner $corners {
    set libs($corner) {}
    foreach flavor $flavors {
        foreach source [list \
                $kit/lib/NLDM/asap7sc7p5t_AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
                $kit/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
                $kit/lib/NLDM/asap7sc7p5t_OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
                $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz \
                $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib] {
            set target $out/lib/[file tail [file rootname $source]]
            if {[file extension $source] eq ".gz"} {
                exec gzip -dc $source > $target
            } else {
                set target $out/lib/[file tail $source]
                file copy $source $target
            }
            lappend libs($corner) $target
        }
    }
}

# Parasitics
# M8 and M9 carry only the grid and have no resistance in the kit's RC
# settings, which stops the grid analysis (PSM-0021). Sign-off takes 0.01.
file copy $kit/setRC.tcl $out/rc.tcl
set handle [open $out/rc.tcl a]
puts $handle "set_layer_rc -layer M8 -resistance 0.01"
puts $handle "set_layer_rc -layer M9 -resistance 0.01"
close $handle
file copy $kit/openRoad/make_tracks.tcl $out/tracks.tcl
file copy $kit/rcx_patterns.rules $out/rcx_patterns.rules

# Layout technology for the GDS
# The kit's .lyt names its LEF from the flow's folder. The copy names every
# LEF by its full path, or the DEF's vias and cells would be lost with only a
# warning.
set handle [open $kit/KLayout/asap7.lyt]
set lyt [read $handle]
close $handle
set lef_list {}
foreach lef [concat [list $out/lef/asap7_tech_1x_201209.lef] $cell_lefs $macro_lefs] {
    append lef_list "<lef-files>$lef</lef-files>"
}
if {![regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_list lyt]} {
    error "setup: no lef-files entry in the kit's asap7.lyt"
}
set handle [open $out/asap7.lyt w]
puts -nonewline $handle $lyt
close $handle
set gds_files {}
foreach flavor $flavors {
    lappend gds_files $kit/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# Settings read by every stage
set handle [open $out/platform.tcl w]
puts $handle "set platform_dir $out"
puts $handle "set macros [list $macros]"
puts $handle "set tech_lef $out/lef/asap7_tech_1x_201209.lef"
puts $handle "set cell_lefs [list $cell_lefs]"
puts $handle "set macro_lefs [list $macro_lefs]"
puts $handle "set macro_libs [list $macro_libs]"
puts $handle "set macro_models [list $macro_models]"
foreach corner $corners {
    puts $handle "set libs($corner) [list $libs($corner)]"
}
puts $handle "set rc_script $out/rc.tcl"
puts $handle "set tracks_script $out/tracks.tcl"
puts $handle "set rcx_rules $out/rcx_patterns.rules"
puts $handle "set lyt $out/asap7.lyt"
puts $handle "set gds_files [list $gds_files]"
close $handle

puts "platform: [llength $macros] macros, [llength $libs(SS)] Liberty files a corner, in $out"
