# Mutant copy synthesis with every register kept

set top $::env(MUTANT_TOP)
puts "mutants: synthesizing $top into $::env(MUTANT_NETLIST)"

set_thread_count $::env(MUTANT_THREADS)

# Read the slow corner, macros last
foreach lib $::env(MUTANT_LIBERTY) {
    read_liberty $lib
}

# Keep registers equal to others
# The stage's schedule copies load the same fields as its forward copies
# and would be joined, which leaves them no partner in a register by
# register proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the copy
set options {}
foreach parameter $::env(MUTANT_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$::env(MUTANT_SOURCES)
link_design $top

# Build and write the netlist
synthesize -period $::env(MUTANT_PERIOD_NS) -stages $::env(MUTANT_STAGES)
write_netlist $::env(MUTANT_NETLIST)
