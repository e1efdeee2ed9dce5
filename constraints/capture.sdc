source /opt/signoff/sdc.tcl

# capture clocks
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {0 5000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {0 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {0 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# capture mode: the group clock muxes pass the scan clocks, and scan_en stays a timed input
set_case_analysis 1 [get_ports test_mode]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk scan_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn fill_valid fill_kind* fill_addr* fill_data* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]

# loads
set_load 4 [get_ports {fill_ready res_valid res_data* res_site* res_rhs*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# all ports
# the four scan clocks rise together in capture, so every port counts from the first group's registers
set outside [at_mean_arrival scan_clk0]
set inputs [get_ports {rst_n presetn fill_valid fill_kind* fill_addr* fill_data* res_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_in*}]
set outputs [get_ports {fill_ready res_valid res_data* res_site* res_rhs* apb_prdata* apb_pready apb_pslverr scan_out*}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
