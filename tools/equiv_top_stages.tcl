# the top's synthesis once more, as the build runs it, with its inner stages kept as hints for the
# equivalence check of the top's netlist; the build keeps no stages of the top
rename synthesize synthesize_as_built
proc synthesize {args} {
    synthesize_as_built {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth_top.tcl
