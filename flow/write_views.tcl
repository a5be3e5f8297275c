# Timing view of a hardened level at one corner, and its abstract LEF
# Only the corner's own libraries are loaded: with both, the fast view
# took the slow clock-to-output. The SDC is read with ::sdc_views set, so
# no driving cell from either library sits on the clock port.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(STAGE_ODB)
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Extracted wires of the final layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(LEVEL_DIR)/views_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef $spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max
report_worst_slack -min

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
