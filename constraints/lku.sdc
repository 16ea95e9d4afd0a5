# ============================================================
# lku.sdc  Flow constraints of the top, scan controls free
# ============================================================

# ------------------------------------------------------------
# core_clk
# ------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set core_edge [at_mean_arrival core_clk]

# ------------------------------------------------------------
# Stream interfaces
# ------------------------------------------------------------
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_edge -max 450 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 400 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# ------------------------------------------------------------
# Scan and test controls
# ------------------------------------------------------------
# Scan ports carry data only in shift mode, and scan_en and test_mode hold still
# through each mode, so at core_clk they get nearly the whole cycle.
set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]
# scan_en and test_mode change only between modes: the test controller
# switches them with the shift clock (10 ns) or with the clock stopped, and
# sign-off holds them constant in each mode. The flow keeps them free so that
# the shift paths get hold repair; at core_clk their nets to the far tiles
# could not meet one period (-245 ps into u_tile_6/scan_en, top run 12) and
# took every setup repair round. Their wires are bounded by half a shift
# period instead.
# The mode constraints, which hold both constant, set scan_controls_held
# before they read this file, and then no path is left for the bound.
if { ![info exists scan_controls_held] } {
  set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_en test_mode}]
}
set_input_delay {*}$core_edge -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------
# Reset
# ------------------------------------------------------------
set_input_delay {*}$core_edge 0 [get_ports rst_n]

# rst_n is asynchronous to clk and enters through lku_reset_sync. The bound keeps its wire to the
# synchronizer's clear pins within one period, and a hold check against an asynchronous edge has no
# meaning. Every path on from the synchronizer starts at its flops and is timed as usual.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_pins {u_reset_sync.*/RESETN}]
set_false_path -hold -from [get_ports rst_n]
