source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test_mode is low outside scan tests, which keeps the group clock muxes on clk and pclk
set_case_analysis 0 [get_ports test_mode]
# scan enable is held low outside scan tests, which deselects every scan data pin
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk scan_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn fill_valid fill_kind* fill_addr* fill_data* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in*}]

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

# fill port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {fill_valid fill_kind* fill_addr* fill_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_kind* fill_addr* fill_data*}]
set_output_delay {*}$outside -max 400 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# result port
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 [get_ports {res_valid res_data* res_site* res_rhs*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data* res_site* res_rhs*}]

# apb port
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test ports
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay -clock clk 0 [get_ports scan_in*]
# scan_in reaches only scan data pins, which scan_en deselects in this mode, so it is bounded like an asynchronous input
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in*]
# no hold relation applies to an input that no register samples in this mode
set_false_path -hold -from [get_ports scan_in*]

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn are asynchronous and meet only the first stage of a reset synchronizer, so the wire is bounded and its hold check dropped
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation exists from an asynchronous reset pin to its synchronizer
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# configuration words reach clk under the config_sync handshake and the request passes a two-stage synchronizer, so one clk period bounds the skew among the copied bits
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# status words and the acknowledge reach pclk the same way, bounded by one clk period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
