# gemv_engine, functional mode (ps, fF)

# Clocks
# axi_clk is clk divided by two outside the block, with rising edges aligned, so both are timed as one
# synchronous family and the crossings are single-cycle clk paths.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Mode
# Scan and test mode are off in functional use. The flow sets scan_free to leave them open, so that shift
# paths get hold repair from the same constraints.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {r_data[*] r_valid r_last}]

source /opt/signoff/sdc.tcl

# Weight stream, from the adjacent DMA
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 364 [get_ports {w_data[*] w_valid w_last}]
set_input_delay {*}$outside -min 0 [get_ports {w_data[*] w_valid w_last}]
set_output_delay {*}$outside -max 364 [get_ports w_ready]
set_output_delay {*}$outside -min 0 [get_ports w_ready]

# Activation stream
set_input_delay {*}$outside -max 455 [get_ports {a_data[*] a_valid a_last}]
set_input_delay {*}$outside -min 0 [get_ports {a_data[*] a_valid a_last}]
set_output_delay {*}$outside -max 455 [get_ports a_ready]
set_output_delay {*}$outside -min 0 [get_ports a_ready]

# Result stream
set_input_delay {*}$outside -max 500 [get_ports r_ready]
set_input_delay {*}$outside -min 0 [get_ports r_ready]
set_output_delay {*}$outside -max 500 [get_ports {r_data[*] r_valid r_last}]
set_output_delay {*}$outside -min 0 [get_ports {r_data[*] r_valid r_last}]

# Scan chains 0 to 5, on clk
set_input_delay {*}$outside -max 455 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# AXI4-Lite
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 909 [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set_input_delay {*}$outside -min 0 [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set_output_delay {*}$outside -max 909 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*]}]

# Scan chains 6 and 7, on axi_clk
set_input_delay {*}$outside -max 909 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 909 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6] scan_out[7]}]

# Resets
# rst_n and axi_rst_n are asynchronous to both clocks. Each reaches only the clears of its two-stage synchronizer,
# and the synchronizer's output is registered once on its own clock before any logic reads it. We bound the
# wire to the synchronizer and on to that register at one clk period, and drop the hold check, which no
# outside source can honour.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
