# ============================================================================
# synth.tcl
# Yosys synthesis of one level
# ============================================================================

yosys -import

source flow/lib/common.tcl
source flow/lib/synth_lib.tcl
source flow/$::env(DESIGN)/setup.tcl
if {![info exists synth_map]} {
  set synth_map [env_or SYNTH_MAP delay]
}

set out_dir    [env_or SYNTH_OUT [env_or BUILD build]/$design_name]
set report_dir $out_dir/reports
set work_dir   $out_dir/synth_work
file mkdir $report_dir $work_dir

# ------------------------------------------------------------------ read
set base_libs [kit_libs SS $vt_base]
if {![info exists inner_macros]} {
  set inner_macros {}
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$base_libs \
  {*}[macro_libs [concat $macros $inner_macros]]

set slang_args [list --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $design_name]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_name
strip_box_parameters $blackboxes

# ------------------------------------------------------------------ generic
# The stock adder map (FAx1, HAxp5) and the early ABC pass are left out,
# because both were slower after placement on ASAP7 at this size.
synth_keep_units $units
# A level whose paths have room maps for area: ripple-free Brent-Kung
# adders from the generic library and ABC's default script.
set synth_args [list -top $design_name -flatten -noabc]
if {$synth_map eq "delay"} {
  lappend synth_args -extra-map $flow_home/platforms/common/lcu_kogge_stone.v
}
# A level that is compared with its RTL register by register keeps every
# register apart and in its RTL encoding. A merged, widened or recoded
# register has no partner in sign-off's RTL comparison, or one that rests
# on random cycles only.
if {![info exists synth_keep_registers]} {
  set synth_keep_registers 0
}
if {$synth_keep_registers} {
  lappend synth_args -nofsm
  synth {*}$synth_args -run :coarse
  yosys proc
  keep_registers
  synth {*}$synth_args -run coarse:
} else {
  synth {*}$synth_args
}
chformal -remove
delete t:\$print
opt -purge

# ------------------------------------------------------------------ flops
# Flops are named after their output bit ahead of mapping, so that
# equivalence can pair them with the RTL's registers.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [kit_seq_lib SS $vt_base] {*}[dont_use_args $synth_dont_use]
opt
setundef -zero

# ------------------------------------------------------------------ logic
# ABC's delay-driven map (the flow's area script) with the real period.
set constraints [open $work_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $min_buffer 0]"
puts $constraints "set_load 3.898"
close $constraints

# The ECO revision maps its patched top with the flow's speed script
# (SYNTH_ABC_SCRIPT=speed).  Only the changed registers' cones are copied
# from that netlist, and the area script chained the starved flags' OR
# behind the grant in seven gates.
set abc_script [env_or SYNTH_ABC_SCRIPT area]
if {$synth_map eq "delay"} {
  abc -script $flow_home/scripts/abc_$abc_script.script \
    {*}[liberty_args $base_libs] {*}[dont_use_args $synth_dont_use] \
    -constr $work_dir/abc.constr -D $clock_period
} else {
  abc {*}[liberty_args $base_libs] {*}[dont_use_args $synth_dont_use] \
    -constr $work_dir/abc.constr
}
opt_clean -purge

# ------------------------------------------------------------------ units
tee -q -o $report_dir/synth_units_stat.txt stat {*}[liberty_args $base_libs] -top $design_name
write_unit_counts $design_name $units $report_dir/synth_units.txt

# ------------------------------------------------------------------ netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}[liberty_args $base_libs]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
write_cell_counts [env_or SYNTH_LABEL $design_name] $report_dir/synth_stat.txt $report_dir/synth_counts.txt
