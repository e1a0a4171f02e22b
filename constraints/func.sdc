# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 869 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their cells take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28 */fakeram7_64x21}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# request and response ports
set request_in [get_ports {req?_valid req?_vmid* req?_vpn* req?_rid* req?_type* rsp?_ready}]
set request_out [get_ports {req?_ready rsp?_valid rsp?_rid* rsp?_ppn* rsp?_size* rsp?_perm* rsp?_status*}]
set_input_delay {*}$core -max 390 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 390 $request_out
set_output_delay {*}$core -min 0 $request_out

# axi read master and command port
set bus_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast cmd_valid cmd_op* cmd_tag* cmd_vmid* cmd_arg* cmd_ack_ready}]
set bus_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready cmd_ready cmd_ack_valid cmd_ack_tag*}]
set_input_delay {*}$core -max 435 $bus_in
set_input_delay {*}$core -min 0 $bus_in
set_output_delay {*}$core -max 435 $bus_out
set_output_delay {*}$core -min 0 $bus_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan, chain 31 on the ring clock
set scan_core_in [get_ports scan_en]
set scan_core_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 347.6 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 347.6 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[31]}]

# resets
set_input_delay {*}$core -max 434.5 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# clock crossings
# ring and core meet only through two-flop synchronisers with the data held
# while the request is up, so every crossing path is bounded to one period of
# the capturing clock and hold does not apply
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 869
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_rst_n also reaches a two-flop synchroniser in the core clock, which holds off
# the configuration load while the ring is in reset. Its bound counts from the end of
# the input's ring budget (5000 ps) and allows one core period after it
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk] 5869
