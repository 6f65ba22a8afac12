set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(SCAN_MAX_LENGTH)
set column_width [expr {20 * $dbu}]

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  global clock_port_of
  set start $net
  while {![info exists clock_port_of($net)]} {
    set port [$net get1stBTerm]
    if {$port ne "NULL"} {
      set clock_port_of($net) [$port getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 911 "clock net [$start getName] has no port behind it"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst getFirstInput]
    }
    set net [$input getNet]
  }
  set clock_port_of($start) $clock_port_of($net)
  return $clock_port_of($net)
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc bus_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# scan flops by clock
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set select [$inst findITerm SCE]
  if {$select eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  $select connect $scan_enable
  lappend flops([clock_root [[$inst findITerm CLK] getNet]]) $inst
}

# free chain ports: inputs that drive nothing, outputs tied off in the RTL
set free_in {}
set free_out {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[string match {scan_in*} $name] && ($net eq "NULL" || [$net getITermCount] == 0)} {
    lappend free_in $port
  }
  if {[string match {scan_out*} $name]} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [string match {*tie*} [[[$driver getInst] getMaster] getName]]} {
      lappend free_out $port
    }
  }
}
set free_in [lsort -command {apply {{a b} {expr {[bus_index [$a getName]] - [bus_index [$b getName]]}}}} $free_in]
set free_out [lsort -command {apply {{a b} {expr {[bus_index [$a getName]] - [bus_index [$b getName]]}}}} $free_out]

# chains per clock, in port order
if {[env_var_exists_and_non_empty SCAN_CHAINS]} {
  set domains $::env(SCAN_CHAINS)
} else {
  set domains [list [lindex [array names flops] 0] [llength $free_in]]
}
if {[llength [array names flops]] * 2 != [llength $domains]} {
  utl::error FLW 912 "scan flops on clocks [array names flops], chains given for $domains"
}

set next_port 0
foreach {clock count} $domains {
  set members $flops($clock)
  set length [expr {int(ceil(double([llength $members]) / $count))}]
  if {$length > $max_length} {
    utl::error FLW 913 "[llength $members] flops on $clock need chains of $length, more than $max_length"
  }

  # one horizontal stripe per chain, out along its lower half and back along its upper half,
  # in columns that alternate up and down
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {-1 1} {
      set columns [dict create]
      foreach inst $part {
        dict lappend columns [expr {[lindex [$inst getLocation] 0] / $column_width}] $inst
      }
      set keys [lsort -integer [dict keys $columns]]
      if {$direction < 0} {
        set keys [lreverse $keys]
      }
      set upward [expr {$direction > 0}]
      foreach key $keys {
        set column [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $columns $key]]
        if {!$upward} {
          set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
      }
    }

    # a chain must not end on a synchronizer's first stage
    set last [lindex $order end]
    if {[regexp {stage\\?\[0\\?\]$} [[[$last findITerm Q] getNet] getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    set scan_in [lindex $free_in $next_port]
    set scan_out [lindex $free_out $next_port]
    incr next_port
    if {$scan_in eq "" || $scan_out eq ""} {
      utl::error FLW 914 "not enough free scan ports for chain $chain of $clock"
    }

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $source
    }
    foreach inst $order {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $source
      set source [net_of [$inst findITerm Q]]
    }

    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match {*tie*} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[$tie_net getITermCount] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    utl::info FLW 915 "chain [$scan_in getName] to [$scan_out getName]: [llength $order] flops on $clock"
  }
}
