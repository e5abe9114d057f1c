# gemv_engine, scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester at 100 MHz with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# Mode
# Shift holds scan_en and test_mode high: every flop takes SI, every clock gate is open and the reset
# synchronizers follow their pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {r_data[*] r_valid r_last}]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 5 and the clk ports
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {w_data[*] w_valid w_last a_data[*] a_valid a_last r_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_outputs [get_ports {w_ready a_ready r_data[*] r_valid r_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 2500 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2500 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Scan chains 6 and 7 and the AXI4-Lite ports
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready scan_in[6] scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 2500 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 2500 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous. With test_mode high they pass the synchronizers and reach the reset
# registers directly, so we bound that wire at half a shift period and drop the hold check, which no outside
# source can honour.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
