# Cell delays of a synthesized netlist at the slow corner, for the reset take bench
set sta_preset_clear_arcs_enabled 1

foreach group {AO INVBUF OA SIMPLE SEQ} {
  set found [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
  if {[llength $found] != 1} {
    puts "reset-take FAIL no single $group LVT SS Liberty in $::env(LIB_DIR)"
    exit 1
  }
  read_liberty [lindex $found 0]
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design gemv_engine

# Clocks stay ideal, and every other input has the driver of the functional constraints
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk axi_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

write_sdf -divider . -digits 2 -no_timestamp -no_version $::env(SDF)

# Paths from the AXI reset pin, for the sweep window
report_checks -from [get_ports axi_rst_n] -unconstrained -path_delay min_max -group_path_count 40 -endpoint_path_count 1 -format end
