source flow/setup.tcl
read_db $results/place.odb

# taps have no logic
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results/place.v
