# ============================================================================
# synth.tcl: yosys synthesis to ASAP7 LVT cells
# ============================================================================

yosys -import

source $::env(FLOW_SETTINGS)
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set logic_libs {}
foreach group $lib_groups {
  set family [lindex [split $group _] 0]
  lappend logic_libs $lib_dir/asap7sc7p5t_${group}_SS_nldm_[dict get $lib_dates $family].lib.gz
}

foreach lib [concat $logic_libs [list $seq_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# Macros, the hardened tile among them, are seen through their timing models
foreach lib $macro_lib {
  read_liberty -overwrite -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Copies of one register made on purpose, such as reset fan-out, are kept,
# or synthesis merges them back into one flop. Patterns take the n: prefix,
# since a bare pattern selects modules.
yosys proc
foreach pattern $synth_keep_registers {
  setattr -set keep 1 t:\$dff $pattern %i
}

# Arrays become flops here, before synth can widen them. A widened array
# (the estimator's 16 pattern sums became 2 rows of 72 bits) gives its flops
# the names of other words, and register matching then pairs wrong bits.
memory -nowiden

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -noabc -run :fine
chformal -remove
delete t:\$print

opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# Flops are named after their register and bit inside each module, before
# flattening, so that placement scripts and equivalence checks find them.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Kept modules, the tile's engines, stay modules of their own, so that their
# cells keep the instance path for placement. The elaborator names each copy
# after its instance, so the modules are found by pattern and renamed.
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
flatten
foreach module $synth_keep_modules {
  foreach copy [tee -q -s result.string select -list-mod "$module\$*"] {
    regsub {^.*\.} $copy {} instance
    yosys rename $copy ${module}_$instance
    chtype -map $copy ${module}_$instance
  }
}
opt -fast
opt_clean -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
abc -D $clock_period_ps -script +[string map {" " ","} $abc_script] \
  {*}$lib_args {*}$dont_use -constr $constraints

opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set stat_libs [concat $lib_args -liberty $seq_lib]
foreach lib $macro_lib {
  lappend stat_libs -liberty $lib
}

tee -o $out_dir/reports/check.txt check
check -assert -mapped
tee -q -o $out_dir/reports/stat.json stat -json {*}$stat_libs
tee -o $out_dir/reports/stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
