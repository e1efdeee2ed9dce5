set lib_dir $platform/lib/NLDM
set modes {func shift capture}

# cells
# setup.tcl reads the slow views of LVT and RVT alone, so SLVT for repair and the fast views of all three come in here
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_2*.lib.gz]
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# scenes
# the macros have a typical view only, which serves both corners
set macro_libraries {fakeram_256x128 fakeram_256x64}
set slow_libraries [concat [lmap library [get_libs *_SS_*] { get_name $library }] $macro_libraries]
set fast_libraries [concat [lmap library [get_libs *_FF_*] { get_name $library }] $macro_libraries]
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}

# constraints
# every scene exists before the first file is read, because the port budgets behind a built tree are measured in the scenes of their own mode
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_mode func

# wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells for repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICG*}

# hold repair with the delay cells
# HB1xp67 to HB4xp67 pad hold in less area than buffers, but they are freed for hold repair alone, because setup and slew repair would take them for weak buffers
proc repair_hold {margin} {
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold -hold_margin $margin
    set_dont_use {HB*xp67_ASAP7*}
}

# SLVT share of the cells and hold buffer share of the cell area, taps, fill and spares aside
proc report_cell_shares {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set spares 0
    set slvt 0
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "%s: %d cells, %.1f %% SLVT, hold buffers %.1f um2 or %.2f %% of %.0f um2, %d spare cells aside" $stage $cells \
        [expr {100.0 * $slvt / $cells}] $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area $spares]
}
