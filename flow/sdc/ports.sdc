# Port budgets by interface, counted from the mean clock arrival at the port registers

set clock_ports {core_clk axi_clk jtag_tck}
set reset_ports {core_rst_n axi_rst_n jtag_trst_n}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports [concat $clock_ports $reset_ports]]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set tck [at_mean_arrival jtag_tck]

# Sample stream, west
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_channel* smp_data*}]
set_input_delay {*}$core -max 3.5 [get_ports {smp_valid smp_channel* smp_data*}]

# Raw capture bus, west in and east out
set_input_delay {*}$core -min 0.0 [get_ports {raw_in_valid raw_in_data*}]
set_input_delay {*}$core -max 3.9 [get_ports {raw_in_valid raw_in_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {raw_out_valid raw_out_data*}]
set_output_delay {*}$core -max 3.9 [get_ports {raw_out_valid raw_out_data*}]

# DMA streams, east
set dma_inputs [get_ports {evt_ready job_valid job_data* job_last res_ready}]
set dma_outputs [get_ports {evt_valid evt_data* job_ready res_valid res_data* res_last}]
set_input_delay {*}$core -min 0.0 $dma_inputs
set_input_delay {*}$core -max 4.35 $dma_inputs
set_output_delay {*}$core -min 0.0 $dma_outputs
set_output_delay {*}$core -max 4.35 $dma_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_input_delay {*}$axi -max 9.5 $axi_inputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
set_output_delay {*}$axi -max 9.5 $axi_outputs

# TAP, north. TDO changes on the falling edge of TCK and is taken on the next falling edge outside.
# In test mode the TAP's falling-edge stages take the rising edge, and so does TDO.
set_input_delay {*}$tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck -max 25.0 [get_ports {jtag_tms jtag_tdi}]
set tdo_edge [expr {$sdc_mode in {shift capture} ? {} : {-clock_fall}}]
set_output_delay {*}$tck {*}$tdo_edge -min 0.0 [get_ports jtag_tdo]
set_output_delay {*}$tck {*}$tdo_edge -max 25.0 [get_ports jtag_tdo]

# Scan pins, north, against the core clock that shifts the chains
set_input_delay {*}$core -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 16.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core -max 16.0 [get_ports scan_out*]
