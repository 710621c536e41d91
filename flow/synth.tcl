yosys -import

set top        [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "ess_slice"}]
set output_dir $::env(BUILD_DIR)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $output_dir

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is offered to ABC for the lane's long paths.
set cell_libs {}
foreach vt {LVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# The xp and x1p cells are left out for pin access on M1, and scan flops and ICGs come from the flow.
# DFFHQx4 has no scan equivalent and no scan flop has an asynchronous reset, so every flop must map to DFFHQN.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*} {
    lappend dont_use -dont_use $pattern
}

# READ RTL
# The macro behaviour models under tb/ are never read, so the macros stay black boxes.
set sources [lsort [glob rtl/*.sv]]
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -noabc
setattr -set keep 1 t:ICGx1_ASAP7_75t_L t:fakeram_256x128 t:fakeram_256x64
opt -purge

# Flops take the name of the register they hold, so timing reports name their units.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# LOGIC
# No adder map, so ABC sees the carry logic as gates and can restructure it for delay.
# The speed grade synthesizes for its own period.
set period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 941}]
set constraint_file $output_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint

set abc_script "+strash;dch,-f;map,-B,0.9,-D,$period_ps;topo;stime,-c;buffer,-c;upsize,-c,-D,$period_ps;dnsize,-c,-D,$period_ps;stime,-c"
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $period_ps -constr $constraint_file -script $abc_script {*}$liberty_args {*}$dont_use

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# REPORTS
tee -o $output_dir/synth_check.txt check
check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $output_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
