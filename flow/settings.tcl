# Floorplan and placement settings

# Floorplan
set utilization 0.53
set aspect 1.4
set core_margin 2.16
# The outline was fixed at RTL freeze (run slots-1), and a later RTL change
# keeps it while its cells fill the core within a point of 53%.
set frozen_core {200.286 141.480}
set frozen_utilization_limit 0.54
set macro_halo 2.0
set north_band 40.0
set register_file_column 18.0
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16

# Placement
set place_density 0.62

# Spare cells
# Every cluster holds the base mix and its own tie cell. The extra mix goes
# where the tracker, the parser and correlator, the register file and the
# coherent port's credit counters sit. Sites are at most a pitch apart and
# every placed cell is within the site reach of one, which leaves 3 um of
# the 20 um aim for the cluster's own size and legalization.
set spare_base {
    INVx2_ASAP7_75t_R inv 2
    BUFx4_ASAP7_75t_R buf 1
    NAND2x1_ASAP7_75t_R nand2 2
    NOR2x1_ASAP7_75t_R nor2 2
    AOI22x1_ASAP7_75t_R aoi22 1
    OAI22x1_ASAP7_75t_R oai22 1
    XNOR2x1_ASAP7_75t_R xnor2 1
    NAND3x1_ASAP7_75t_R nand3 1
    DFFHQNx1_ASAP7_75t_R dff 1
}
set spare_extra {
    INVx2_ASAP7_75t_R inv 1
    NAND2x1_ASAP7_75t_R nand2 1
    NOR2x1_ASAP7_75t_R nor2 1
    AOI22x1_ASAP7_75t_R aoi22 1
    XNOR2x1_ASAP7_75t_R xnor2 1
    DFFHQNx1_ASAP7_75t_R dff 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_loop INVx1_ASAP7_75t_R
set spare_units {u_line_tracker.* u_response_parser.* u_register_file.* u_coherent_port.*credit*}
set spare_unit_share 0.1
set spare_pitch 24.0
set spare_site_reach 17.0
set spare_reach 20.0
