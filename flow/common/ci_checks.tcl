foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

puts "sdc begin"
read_sdc $::env(CHECK_SDC)
puts "sdc end"

set reports $::env(CHECK_DIR)
file mkdir $reports

check_setup -verbose > $reports/check_setup.rpt
puts "check_setup done"

if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
  puts "placement failed: $message"
} else {
  puts "placement legal"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message] || !$message} {
    puts "grid $net failed: $message"
  } else {
    puts "grid $net connected"
  }
}

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      incr floating
    }
  }
}
puts "supply pins: $floating unconnected"
puts "checks done"
