# allier_ecm synthesis

set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read libraries
# The first library sets the units (ps, fF), so the macros come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTH_RC_TCL)

# Restrict cells
# Flip-flops are held to the kinds that have a scan twin (DFFHQNx1 to x3 and SDFHx1 to x3).
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers and their polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules for the report by module
set_keep_hierarchy -all -across

# Read the design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesize
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write results
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_cell_usage > $out/cells_by_module.rpt
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_memories > $out/memories.rpt
