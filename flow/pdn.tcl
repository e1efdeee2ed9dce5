source flow/setup.tcl
read_db $results/pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M7 straps are centred on tracks so that their edges fall between signal tracks. M8 and M9 carry each rail every 10 um, 2.5 um either side of the bump rows and columns, so that every 16 um bump pad lies over two stripes of its own rail.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.88 -offset 0.144
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 9.54
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 9.54
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the vias above M6 get wider cut pitches, because pdngen's default arrays break the via spacing rules of the kit there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# each macro's M4 supply rails are joined by M5 straps over it, which meet the core's M6 straps
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -halo {0.54 1.08 0.54 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# supply check
# M8 and M9 carry no resistance in the kit's technology file, so they get the extraction rules' values before the grid is checked
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/pdn.odb
write_def $results/pdn.def
