# Failing endpoints by path family, on an extracted layout with a mode's constraints
# Environment: LAYOUT (.odb), SDC, PARASITICS (placement before routing), and the kit's views from flow/kit.tcl. Setup is read at the slow
# corner and hold at the fast one, with the constraints' derates and uncertainty. Each endpoint counts
# once, in the family of its worst path; the table gives the count and worst slack of each family.

source flow/kit.tcl
read_db $::env(LAYOUT)
# A routed layout is extracted, with the clocks propagated through the tree, and the port budgets
# count from the mean clock arrival at the registers. Before the tree (PARASITICS=placement) the
# wires are estimated and the clock is ideal.
set placed [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(SDC)
if {!$placed} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# A pin's instance master, or "port"
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property [$pin instance] liberty_cell] name]
}

proc family {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return "ports"
  }
  if {[string match "u_flow.pipe_en*" $start_name]} {
    return "pipe_en to clock gates and macro enables"
  }
  if {[string match "fakeram*" $start_kind] || [string match "fakeram*" $end_kind]} {
    return "macro paths"
  }
  if {[string match "u_coef_store.u_coef_word.*" $start_name] && [string match "g_lane*" $end_name]} {
    return "coefficient register to the lanes"
  }
  if {[regexp {^u_classifier\.(u_[a-z0-9_]+)} $end_name -> stage]} {
    return "classifier, into $stage"
  }
  if {[string match "u_classifier.*" $start_name]} {
    return "classifier, out of it"
  }
  if {[string match "g_lane*.u_fixed.*" $end_name]} {
    return "fixed filter"
  }
  foreach stage {l1 l2 l3 l4} {
    if {[string match "g_lane*.u_lane.u_$stage.*" $end_name]} {
      return "lane [string toupper $stage]"
    }
  }
  if {[string match "*/ENA" $end_name] || [string match "*/SE" $end_name]} {
    return "other clock gate enables"
  }
  # Others by the endpoint's unit
  if {[string first "." $end_name] < 0} {
    return "other, into top-level registers"
  }
  regsub {\..*} $end_name "" unit
  return "other, into $unit"
}

set families {
  "classifier, into u_c1" "classifier, into u_c2" "classifier, into u_c3" "classifier, into u_class" "lane L1" "lane L2" "lane L3" "lane L4" "coefficient register to the lanes"
  "pipe_en to clock gates and macro enables" "other clock gate enables" "ports" "macro paths" "fixed filter"
}

# Setup endpoints for the spare check, when ENDPOINTS names a file: family, instance (or port) and slack
set endpoints ""
if {[info exists ::env(ENDPOINTS)]} {
  set endpoints [open $::env(ENDPOINTS) w]
}

# Every endpoint's worst path, so that families that pass show their least slack too
foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  array unset count
  array unset worst
  array unset worst_path
  array unset total
  set failing 0
  foreach path $paths {
    set name [family [$path startpoint] [$path endpoint]]
    set slack [expr {[$path slack] * 1e12}]
    if {$endpoints ne "" && $check eq "max"} {
      set owner [$path endpoint]
      if {![get_property $owner is_port]} {
        set owner [$owner instance]
      }
      puts $endpoints [format "%s\t%s\t%.1f" $name [get_full_name $owner] $slack]
    }
    incr total($name)
    if {![info exists count($name)]} {
      set count($name) 0
    }
    if {$slack < 0} {
      incr count($name)
      incr failing
    }
    if {![info exists worst($name)] || $slack < $worst($name)} {
      set worst($name) $slack
      set worst_path($name) "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
    }
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts "FAMILIES $kind at $corner: [llength $paths] endpoints, $failing failing"
  puts "FAMILY check | family | failing | endpoints | worst ps | worst path"
  set names $families
  foreach name [lsort [array names count]] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  foreach name $names {
    if {![info exists total($name)]} {
      puts [format "FAMILY %s | %s | 0 | 0 | - | -" $kind $name]
      continue
    }
    puts [format "FAMILY %s | %s | %d | %d | %.1f | %s" $kind $name $count($name) $total($name) $worst($name) $worst_path($name)]
  }
  puts "WORST $kind [format %.1f [worst_slack -$check]]"
}
if {$endpoints ne ""} {
  close $endpoints
}
