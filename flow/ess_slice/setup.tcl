# PATHS
set design ess_slice
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc constraints/$design.func.sdc
file mkdir $build_dir/reports

source [file join [file dirname [info script]] .. lib flow.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]

# Setup is judged at SS and hold at FF, and power at TT. The RVT buffers are the port drivers of the
# constraints. The macros have one typical view, which serves every corner.
set corner_libs {}
foreach corner {SS FF TT} {
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib*] \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_*.lib*] \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_*.lib*] \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_*.lib*] \
            [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    lappend libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
    dict set corner_libs [string tolower $corner] $libs
}

# A view of one corner is written in a session with only that corner loaded.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_libs [dict filter $corner_libs key $::env(VIEW_CORNER)]
} else {
    set corner_libs [dict remove $corner_libs tt]
}

# RVT is loaded for the port drivers only, so repair stays on LVT and SLVT. Scan flops may be resized.
# The hold buffers (HB) are the only xp cells let through, because one of them takes the place of two to
# five BUFx2 on a hold path.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R}
set dont_use_exceptions {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

# FLOORPLAN
set utilization 0.46                 ;# (cells + macros) / core at RTL freeze, scan flops counted
set frozen_die {188.244 156.870}     ;# outline fixed at RTL freeze, um
set aspect 1.2                       ;# die width / height
set core_margin 2.16                 ;# eight rows
set site asap7sc7p5t
set lattice_master fakeram_256x128
set index_master fakeram_256x64
set lattice_channel 14.0             ;# between the faces of a lattice pair
set pair_gap 34.0                    ;# between the pairs, pass-through bus
set min_pair_gap 32.0
set macro_halo 2.0
set min_index_channel 8.0            ;# index macro pins to the back of u_lattice_0
set channel_mouth 6.0                ;# soft blockage below a channel
set bus_pin_pitch 0.096              ;# pass-through pins, M5 and M7 in turn
set bus_pin_layers {M5 M7}
set side_pin_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Width, spacing, pitch and offset of each layer's straps above the rails, in um. The M9 straps are the
# block's supply pins, where the chip's grid lands.
set grid_straps {
    M5 {0.12 0.072 5.4 0.300}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 4.856 10.8 2.7}
    M8 {1.6 3.8 10.8 1.9}
    M9 {1.6 3.8 10.8 4.0}
}

# ROUTING
# Against release-1.0's extraction, the global-route estimate was 4 to 10% low in capacitance on nets
# above 2 fF (record closure-skew-margin).
set signal_layers M2-M7
set route_cap_scale 1.08
# The pass-through inputs run about 200 um from the north pins to their flops, and one BUFx2 at the pin
# gave 355 ps of slew there after routing, where global route had read none over the limit.
set max_wire_length 120              ;# um, longest wire that repair leaves unbuffered
# In closure-wires-hold every load of more than 24 that global route estimated had its slew read up to
# 1.5 times higher from the extraction (net7220: 230 ps estimated, 347 ps extracted at 43 loads), against
# a median of 0.96 below 16 loads. Repair splits such nets, so the 20% slew margin covers the rest.
set max_fanout 24                    ;# loads a signal net may drive after repair
set clock_layers M4-M7

# PLACEMENT
# At 0.60 the placer left the east third of the core empty and packed the centre, where the column
# broadcast crosses the pass-through channel, beyond what detailed routing could clear.
set place_density 0.45
set fanout_placed_registers {}      ;# regular expressions of register names

# CLOCK TREE AND HOLD
set early_clock_cells {g_lane*u_gate_state.u_cell 1}   ;# pattern and levels up the tree
set late_clock_gates {}              ;# pattern and lag after the core registers' mean, ps
set clock_net_span 0                 ;# um from a clock buffer beyond which its loads get their own buffer, 0 for none
set clock_gate_copies {}             ;# pattern and um from the median of a gate's registers beyond which they get a copy of the gate
set register_tree_lag {}             ;# ps after the core registers' mean for the registers without a gate, empty to leave
set macro_clock_advance 70           ;# ps ahead of the core registers' mean at SS
set clock_insertion_limit {ss 450.0 ff 280.0}   ;# latest register, ps
set register_skew_limit {ss 120.0 ff 70.0}      ;# latest less earliest register of one clock, ps
# Extraction read one scan step's hold 13 ps below the global-route estimate (record closure-skew-margin).
set hold_margin 10                   ;# ps, above the 8 ps of uncertainty

# ROUTING
set route_adjustment 0.25
# Fill of every flavour, because filler_placement matches the implant of the cells beside each gap (the taps are RVT).
set fill_cells {}
foreach vt {L SL R} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

# SPEED GRADE
# A grade's settings file replaces the settings above where it differs.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
