# Synthesis
yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set lvt_libs {}
foreach lib $::env(LVT_LIBS) {
  lappend lvt_libs -liberty $lib
}

# Read kit cells and macros as black boxes
foreach lib [concat $::env(LVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL
plugin -i slang
read_slang -G COLUMNS=$::env(COLUMNS) --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep the register copies that the RTL marks with keep, which synthesis would otherwise merge
yosys proc
setattr -set keep 1 a:keep {%ci1:+[Q]} {t:$*dff*} %i

# Elaborate and flatten
synth -top $design -flatten -booth -run begin:fine

# Map memories and arithmetic
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops to cells with a scan twin
dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use
opt

# Check flop types
set others t:*DFF*
foreach cell [concat $::env(FLOP_CELLS) $::env(ASYNC_FLOP_CELL)] {
  lappend others t:$cell %d
}
select -assert-none {*}$others
select -assert-none t:$::env(ASYNC_FLOP_CELL) a:src=*$::env(ASYNC_FLOP_SOURCE)* %d

# Map logic for delay at the slow corner
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $::env(BUFFER_CELL) 0]"
puts $handle "set_load 3.898"
close $handle
abc -exe $::env(ABC_EXE) -D $::env(ABC_DELAY_PS) {*}$lvt_libs {*}$dont_use -constr $constraints
opt_clean -purge

# Tie constants and clean up
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
setundef -zero
splitnets
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check -assert

# Report cells and area
tee -o $reports/synth_stat.txt stat {*}$lvt_libs -liberty [lindex $::env(MACRO_LIBS) 0]
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
