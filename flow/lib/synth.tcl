yosys -import

source flow/$::env(DESIGN)/setup.tcl
file mkdir $build_dir

# kit and macro views
foreach lib [concat [corner_libs SS RVT] $macro_libs] {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis
# the modules in synth_kept_modules are mapped on their own and flattened after mapping: flat, the SECDED
# decoders' xor trees kept ABC's equivalence sweep busy for over 40 minutes
foreach module $synth_kept_modules {
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $design -flatten -run :fine
opt -fast -full
memory_map
opt -full

# parallel-prefix carries: with the default ripple carry a 28-bit accumulate took 20 MAJ stages and set the
# longest path
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast

# clock gates
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
opt_clean

# register names
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# flip-flops and gates
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lindex [corner_libs SS RVT] end]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge
setundef -zero

set liberty_args {}
foreach lib [corner_libs SS RVT] {
  lappend liberty_args -liberty $lib
}
# the kept modules without the equivalence sweep, which ran for minutes on a single SECDED decoder
foreach module $synth_kept_modules {
  abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put" $module
}
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args

# netlist
foreach module $synth_kept_modules {
  setattr -mod -unset keep_hierarchy $module
}
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# a macro that synthesis removed would only show as a missing macro in the floorplan
set macro_count 0
foreach master $macro_masters {
  incr macro_count [llength [tee -q -s result.string select -list t:$master]]
}
if {$macro_count != $expected_macros} {
  error "found $macro_count macros, expected $expected_macros"
}

tee -o $build_dir/1_synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
