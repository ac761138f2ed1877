# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import
set block_dir $::env(BLOCK_DIR)
set out_dir   $::env(OUT_DIR)
source flow/lib/platform.tcl
source $block_dir/setup.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $out_dir/lib
unpack_liberty $lib_dir [list $synth_corner] $vt_list
set libs [liberty_files $lib_dir $synth_corner $vt_list]
set seq_lib [lsearch -inline -glob $libs *_SEQ_RVT_*]

set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
foreach {name value} $rtl_params {
  chparam -set $name $value $design_name
}
hierarchy -check -top $design_name

# Units stay whole modules until mapping is done, so that every cell,
# combinational ones included, carries its unit's path (u_fq/...) after the
# final flatten and placement can find it by name.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 "*$module*"
}
scratchpad -set flatten.separator /

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_name -flatten -noabc -run :fine
synth -top $design_name -noabc -run fine:check
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

# No adder map: ABC maps the carry chains from gates, which is faster at SS
# than the kit's full and half adder cells.
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint "set_load 3.898"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period

# Name the mapped cells first, since flatten adds the instance path only to
# named objects
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
