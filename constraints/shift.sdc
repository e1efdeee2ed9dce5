source /opt/signoff/sdc.tcl

# shift clocks
# the four groups shift a quarter period apart to spread the shift current on the package supply
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# shift mode: the group clock muxes pass the scan clocks
set_case_analysis 1 [get_ports test_mode]
# scan enable is held high for the whole shift, so every register loads its scan data pin
set_case_analysis 1 [get_ports scan_en]
# the scan flops load SI while scan_en is high, so the checks on their D pins do not apply in this mode
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
# scan_en also holds the test enable of every register clock gate high, so the gates pass the clock whatever their enable, and the enable checks do not apply in this mode
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk scan_clk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn fill_valid fill_kind* fill_addr* fill_data* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in*]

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

# group references
# each group's reference register is found once and serves all of the group's ports, because a search retimes the design and reads every register's clock arrival
set scan_reference {}
foreach g {0 1 2 3} {
    dict set scan_reference $g [at_mean_arrival scan_clk$g]
}

# chain ports
foreach g {0 1 2 3} {
    set outside [dict get $scan_reference $g]
    set chains [lmap c {0 1 2 3 4 5} { expr {6 * $g + $c} }]
    set inputs [get_ports [lmap c $chains { string cat scan_in\[ $c \] }]]
    set outputs [get_ports [lmap c $chains { string cat scan_out\[ $c \] }]]
    set_input_delay {*}$outside -max 5000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 5000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# functional ports
# a port is timed against the scan clock of the nearest registers behind it, because the groups shift at different times
set group {}
foreach g {0 1 2 3} {
    foreach cell [all_registers -clock scan_clk$g -cells] { dict set group [get_full_name $cell] $g }
}
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc nearest_group {port} {
    global group registers
    set toward [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set away [expr {$toward eq "input" ? "output" : "input"}]
    set front [get_nets [get_full_name $port]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[dict exists $group $name]} { return [dict get $group $name] }
                if {[dict exists $registers $name]} continue
                foreach other [get_pins -quiet -of_objects $cell -filter "direction == $away"] {
                    lappend next {*}[get_nets -quiet -of_objects $other]
                }
            }
        }
        set front $next
    }
    return 0
}

foreach port [get_ports {rst_n presetn fill_valid fill_kind* fill_addr* fill_data* res_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] {
    set outside [dict get $scan_reference [nearest_group $port]]
    set_input_delay {*}$outside -max 5000 $port
    set_input_delay {*}$outside -min 0 $port
}
foreach port [get_ports {fill_ready res_valid res_data* res_site* res_rhs* apb_prdata* apb_pready apb_pslverr}] {
    set outside [dict get $scan_reference [nearest_group $port]]
    set_output_delay {*}$outside -max 5000 $port
    set_output_delay {*}$outside -min 0 $port
}
