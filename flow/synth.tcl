yosys -import

set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set slow_lib $::env(CELL_LIB_SLOW)

# Kit cells, SRAMs and hardened blocks as black boxes
read_liberty -lib $slow_lib
foreach lib [concat $::env(SRAM_LIBS) $::env(BLACKBOX_LIBS)] {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays of registers become flip-flops here, one word an index and named as
# the RTL names them (name[index][bit]). Left to synth, memory_share merges
# the words' write ports into one wide word and the index is lost, so that
# equivalence to the RTL can't pair them.
yosys proc
memory_collect
memory_map
opt_clean

# Generic synthesis
# Booth multipliers only where the level asks (SYNTH_BOOTH): at the top the
# LMS updater's 17 x 6 rows came out 5.1 ns deep with them, 2.3 ns without.
synth -top $top -flatten {*}[expr {$::env(SYNTH_BOOTH) ? {-booth} : {}}] -run :fine
synth -top $top -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flip-flops keep their RTL names, so that equivalence can match registers
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Flip-flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# Logic, without the buffering of ABC's stock scripts
setundef -zero
abc -liberty $slow_lib {*}$dont_use -D $::env(CLOCK_PERIOD_PS) \
  -script $::env(FLOW_DIR)/abc.script -constr $::env(FLOW_DIR)/abc.constr
splitnets
opt_clean -purge

# Ties and pass-through wires
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

check -assert -mapped
tee -o $report_dir/synth_check.txt check

# Cell counts and area
set stat_libs [list -liberty $slow_lib]
foreach lib [concat $::env(SRAM_LIBS) $::env(BLACKBOX_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $report_dir/synth_stat_nobuf.txt stat {*}$stat_libs t:sg13g2_buf_* %n
tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_libs t:sg13g2_buf_* %n

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
