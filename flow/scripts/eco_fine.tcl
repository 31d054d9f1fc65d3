# Fine-grained netlist of the RTL, for the functional ECO plan
# Only steps that translate each statement on its own are run, and no optimization, so that a register
# whose logic the patch leaves alone keeps exactly the same gates ahead of it in both netlists.
yosys -import

foreach lib [concat $::env(LVT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
plugin -i slang
read_slang -G COLUMNS=$::env(COLUMNS) --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Elaborate, flatten and map to simple gates
yosys proc
flatten
memory -nomap
memory_map
techmap
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(FINE_NETLIST)
