# Power grid: M1 and M2 rails, M5 straps, M8 and M9 mesh

# Supplies
source [file join [file dirname [info script]] supplies.tcl]
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break the V6 spacing rule in the stack from M5 to M8,
# and the M8 to M9 arrays break the GDS wire check. Both pitches are the
# ones that passed on this kit. A full array under the 1.6 um M8 strap left
# M6 pads 1.536 um tall, over the deck's 0.64 um limit on M6's vertical
# width (M6.W.2, 209 markers in run layout-2), and V7 cuts at the pads' ends
# without their enclosure (V7.M7.EN.1). Six rows of cuts give 0.444 um pads.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The banks have their supply pins on M4, under the M5 straps that cross
# them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS
