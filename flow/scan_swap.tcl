# Scan flop swap

source flow/settings.tcl
source flow/common.tcl
load_stage 2_grid
set block [ord::get_db_block]
set database [ord::get_db]

# find the scan enable and make the scan-in hook
# Every scan-in pin waits on one tie-low net until the chains are stitched
# by location after global placement. The net is dont_touch, so that repair
# does not buffer a net that is about to disappear, and stitching has to
# clear that flag before it moves the pins.
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  stage_fail "port $scan_enable_port is missing or unconnected"
}
set enable_net [$enable_port getNet]
set reset_net [[$block findBTerm $reset_port] getNet]
set tie_vt [lindex $vt_flavors 0]
set tie_master [$database findMaster TIELOx1_ASAP7_75t_$tie_vt]
set hook_net [odb::dbNet_create $block $scan_hook_net]
set hook_cell [odb::dbInst_create $block $tie_master ${scan_hook_net}_tie]
[$hook_cell findITerm L] connect $hook_net

# swap every plain flop for its scan twin
# Synchronizer stages stay plain so that no chain passes through them. The
# reset synchronizer's flops are known by their set or reset on rst_n.
set swapped {}
set kept {}
set foreign {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {![$master isSequential]} {
    continue
  }
  set is_synchronizer [is_synchronizer_stage $name]
  if {[string match DFFASRHQN* $master_name]} {
    foreach pin {SETN RESETN} {
      if {[[$inst findITerm $pin] getNet] eq $reset_net} {
        set is_synchronizer 1
      }
    }
  }
  if {$is_synchronizer} {
    if {$synchronizer_master ne "" && [string match DFFHQN* $master_name]} {
      $inst swapMaster [$database findMaster $synchronizer_master]
      set master_name $synchronizer_master
    }
    lappend kept "$name $master_name"
    continue
  }
  if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {![string match ICG* $master_name] && ![$master isBlock]} {
      lappend foreign "$name $master_name"
    }
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $hook_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}
if {[llength $foreign]} {
  puts [join [lrange $foreign 0 20] \n]
  stage_fail "[llength $foreign] registers have no scan twin"
}
global_connect
set_dont_touch [get_nets $scan_hook_net]

# report the swap
set report [open $stage_dir/scan_swap.rpt w]
set total 0
dict for {pair count} $swapped {
  puts $report "swapped $count $pair"
  stage_note "swapped $count $pair"
  incr total $count
}
foreach entry [lsort $kept] {
  puts $report "kept $entry"
  stage_note "kept $entry"
}
close $report
stage_note "$total flops swapped, [llength $kept] kept plain, report in $stage_dir/scan_swap.rpt"

# check and save
check_constraints
check_supplies
check_grid
save_stage 3_swap
stage_note "scan swap done"
