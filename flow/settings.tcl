# KIT
set design mariner_trr
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {L R SL}                             ;# first one carries flops and the clock tree
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set thread_count 7

proc kit_libs {corner} {
    set files {}
    foreach vt $::vt_list {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib.gz]
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    foreach master $::macro_masters { lappend files $::lib_dir/$master.lib }
    return $files
}

proc kit_lefs {} {
    set files [list $::tech_lef]
    foreach vt $::vt_list { lappend files $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach master $::macro_masters { lappend files $::platform/lef/$master.lef }
    return $files
}

# SYNTHESIS
set synth_corner SS
set synth_period 888                             ;# ps, the func clock
# Booth multipliers with the speed script placed at 53,951 cells and -39 ps in run P5; the area
# script, which maps with a delay target, gave 62,565 cells and -42 ps in run P4.
set abc_script abc_speed
# Flops without a scan twin, and cells the platform keeps out of mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
# Logic maps to LVT and RVT only, so SLVT comes from timing repair alone and the check counts it.
set synth_logic_dont_use {*_ASAP7_75t_SL}
set slvt_max_pct 28

# FLOORPLAN
set die_width 163.1                              ;# um, 1.4:1, fixed at RTL freeze
set die_height 116.5
set core_margin 2.16
set site asap7sc7p5t
set keepout_size 20.0
set keepout_center {0.40 0.55}                   ;# fraction of die width and height
set keepout_layers {M1 M2 M3 M4 M5}
set macro_halo 2.0
set line_buffer_pitch 18.4                       ;# 6 um of rows between neighbouring halos
set orientation {fakeregfile_128x64 MY fakeregfile_64x64 MY fakeram_256x64 MY}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 2.0
set pin_layers {horizontal M4 vertical M5}
set supply_pin_layer M9

# PLACEMENT
set place_density 0.60
set scan_chains 8
set port_buffer BUFx4_ASAP7_75t_R                ;# the specification's outside driver
set utilization_target 54.0                      ;# percent of the free core
set utilization_floor 40.0                       ;# placed design, before tree and hold buffers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25

# CTS
# The tree builder gives each gated group a tree of its own whose first levels take the root buffer,
# so the root buffer sets most of the tree's power. BUFx6f roots, BUFx4 leaves and no dummy loads gave
# the same worst clock-pin slew as release 1.1's BUFx12 tree at two thirds of its power (run C2).
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx6f_ASAP7_75t_L
set cts_leaf_buffer BUFx4_ASAP7_75t_L
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_target 55                         ;# ps at SS, about 46 ps at TT on placement estimates
set macro_clock_buffer BUFx12_ASAP7_75t_L           ;# drives the two 25 fF clock pins of one SRAM
set clock_wire_layer M5                          ;# 19 ohm/um against the platform's 51 for clock wires
set setup_margin 0                               ;# ps
set cts_hold_margin 0                            ;# ps, the margin is added on routed estimates
set hold_dont_use {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}   ;# hold buffers come from RVT
# The platform's dont-use pattern bars the RVT delay cells with every other xp cell. Hold repair takes
# them, because one HB4xp67 gives the delay of two or three BUFx2 (1,539 cells against 1,979, run C2).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set reserved_layers {M6 M7}                      ;# kept free over the keep-out for the top
# Run R1's placed design used at most 34% of M2 in the route estimate and overflowed nowhere, so
# every layer keeps the platform's 0.25.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# On routed wires only the worst tenth of the failing endpoints are repaired, which in run R1 took
# setup at SS from -44.3 to -1.4 ps at global route.
set route_repair_tns 10                          ;# percent of failing endpoints
# Hold before detailed routing keeps the sign-off margin of 5 ps plus the drift from the global-route
# estimate to the extracted design, 6.4 ps at the first percentile of endpoints in run F5, so that
# the routed ECO round is left with the few endpoints beyond it.
set hold_margin 12                               ;# ps
# Plain fillers only, because decap placed after routing can break spacing to the wires. Each Vt
# has its own implant layer, and a gap beside RVT cells takes RVT fill (DPL-0050 with LVT fill alone).
set filler_masters [concat {*}[lmap vt $vt_list { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# ROUTER
# Spacing at short edges on M1 to M3 (flow/short_edges.tcl): V1 pads inside the cells' M1 pins, and the
# grid's M3 via pads kept 25 nm from signal wires while routing.
set via_in_pin_layer M1
set via_pad_layer M3
set short_edge_spacing 0.025                     ;# um, rule S.2 of the kit's M1 to M3 rules

# ECO
set hold_buffer BUFx2_ASAP7_75t_R
# Hold is repaired again on the extracted parasitics, 2 ps above the block's sign-off margin for the
# change in extraction after the ECO route. In run E3 a repair of six buffers routed in 13 minutes.
set eco_hold_margin 7                            ;# ps
set hold_rounds 6                                ;# buffers added at most to one endpoint after repair
# Clock pins judged on the extracted wires before the repair (flow/eco.tcl, CLOCK PINS). The sign-off
# allows 60 ps of clock-pin slew at TT and port registers within 5% of the period (44.4 ps) of the mean
# arrival at every corner; the targets leave room for the change that the ECO route brings.
set eco_clock_slew_target 50                     ;# ps at SS
set port_skew_target 30                          ;# ps from the mean arrival, late at SS and early at FF
set clock_pin_buffer BUFx4_ASAP7_75t_L           ;# the tree's leaf buffer
set clock_pin_rounds 4                           ;# buffers added at most in front of one clock pin

# FINISH
set hold_signoff_margin 5                        ;# ps at FF in both modes, for the flat top's worse hold
set physical_cells {FILLER* TAPCELL*}            ;# left out of the final netlist
set cell_layouts [lmap vt $vt_list { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set gds_allow_empty {^fake}                      ;# the kit's SRAMs have no layout and stay black boxes
