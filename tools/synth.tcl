# Synthesis of one level, driven by the SYNTH_* variables of tools.mk

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# Libraries
# The first file sets the units, so the slow standard cells come ahead of
# the macros.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Register mapping
# Sign-off pairs registers by name with the RTL, so none is merged, dropped
# for being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/checks.txt
report_self_check > $out/self_check.txt
write_netlist $out/synth.v
