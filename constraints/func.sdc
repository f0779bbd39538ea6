# CLOCK
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds the scan enable low, which also closes the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The three macros have a typical view only, so they take twice the cell derate.
foreach master {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# REFERENCE INPUT AND OUTPUT STREAMS
set_input_delay {*}$outside -max 350 [get_ports {s_ref_tvalid s_ref_tlast s_ref_tuser s_ref_tdata[*] m_ref_tready}]
set_input_delay {*}$outside -min 0 [get_ports {s_ref_tvalid s_ref_tlast s_ref_tuser s_ref_tdata[*] m_ref_tready}]
set_output_delay {*}$outside -max 360 [get_ports {s_ref_tready m_ref_tvalid m_ref_tlast m_ref_tuser m_ref_tdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {s_ref_tready m_ref_tvalid m_ref_tlast m_ref_tuser m_ref_tdata[*]}]

# TRAJECTORY
set_input_delay {*}$outside -max 450 [get_ports {traj_valid traj_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {traj_valid traj_data[*]}]
set_output_delay {*}$outside -max 360 [get_ports traj_ready]
set_output_delay {*}$outside -min 0 [get_ports traj_ready]

# RESET AND SCAN
set_input_delay {*}$outside -max 350 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
