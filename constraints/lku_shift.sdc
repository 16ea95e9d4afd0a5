# ============================================================
# lku_shift.sdc  Scan shift mode of the top, shift_clk
# ============================================================

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Shift mode holds scan_en and test_mode high, so every clock gate is open and every flop shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------
# shift_clk
# ------------------------------------------------------------
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# ------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The histogram SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival shift_clk]

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
set_input_delay {*}$shift_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------
# Stream interfaces
# ------------------------------------------------------------
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$shift_edge -max 450 $stream_inputs
set_input_delay {*}$shift_edge -min 0 $stream_inputs
set_output_delay {*}$shift_edge -max 400 $stream_outputs
set_output_delay {*}$shift_edge -min 0 $stream_outputs

# ------------------------------------------------------------
# Reset
# ------------------------------------------------------------
set_input_delay {*}$shift_edge 0 [get_ports rst_n]

# rst_n is asynchronous to clk and enters through lku_reset_sync. The bound keeps its wire to the
# synchronizer's clear pins within one core period, and a hold check against an asynchronous edge has
# no meaning. Every path on from the synchronizer starts at its flops and is timed as usual.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_pins {u_reset_sync.*/RESETN}]
set_false_path -hold -from [get_ports rst_n]
