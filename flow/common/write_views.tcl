foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# the model would count a driving cell on the clock port into every arc
set sdc [open $::env(VIEW_SDC)]
set constraints [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell}]
close $sdc
set out [file tempfile copy view.sdc]
puts $out [join $constraints "\n"]
close $out

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_sdc $copy
file delete $copy
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
set design [[ord::get_db_block] getName]

# the mean clock arrival at the level's registers (its SRAMs left out), midway between early and
# late, from which its port budgets count. the top pads slice inputs that arrive too early for it
set clocks [open $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).clock w]
puts $clocks "# mean register clock arrival in ns at the $::env(VIEW_CORNER) corner, written by flow/common/write_views.tcl"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $clocks [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $clocks
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
