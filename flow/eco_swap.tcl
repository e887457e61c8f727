# Kit update ECO: banned cells

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 0_signoff
set report_dir $stage_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set database [ord::get_db]
if {![llength $banned_cells]} {
  stage_fail "the kit in $platform_dir lists no banned cells"
}

# time the signed-off routes on the updated kit
time_routes eco_swap_before

# open the edit
set snapshot [placement_snapshot]
remove_fillers
global_route -start_incremental

# swap SLVT sequential cells for their LVT twins
# The two flavours share every pin shape, so their wires stay as routed.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $banned_cells || ![string match *_ASAP7_75t_SL $master_name]
      || ![[$inst getMaster] isSequential]} {
    continue
  }
  set twin [$database findMaster [regsub {_SL$} $master_name _L]]
  if {$twin eq "NULL" || [lsearch -exact $banned_cells [$twin getName]] >= 0} {
    stage_fail "no allowed twin for $master_name"
  }
  $inst swapMaster $twin
  incr swapped
}
stage_note "$swapped SLVT sequential cells swapped to LVT"

# remap four-input AOI and OAI cells
# Each becomes its non-inverting AO or OA cell of the same flavour and an
# inverter, on the same nets. The kit has no other four-input inverting
# cell outside the ban.
proc remap_inverting {inst} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(AOI|OAI)(\d+)x[0-9p]+_ASAP7_75t_(R|L|SL)$} $master_name -> kind groups vt]} {
    stage_fail "no remap for [$inst getName] ($master_name)"
  }
  set gate_master [$database findMaster [string range $kind 0 1]${groups}x2_ASAP7_75t_$vt]
  set inverter_master [$database findMaster INVx2_ASAP7_75t_$vt]
  if {$gate_master eq "NULL" || $inverter_master eq "NULL"} {
    stage_fail "no AO or OA cell and inverter for $master_name"
  }
  set name [$inst getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getOrigin] x y
  odb::dbInst_destroy $inst

  set gate [odb::dbInst_create $block $gate_master ${name}_eco_gate]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_eco_inv]
  set middle [odb::dbNet_create $block ${name}_eco_net]
  foreach {pin net} $inputs {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm ${pin}1]
    }
    if {$iterm eq "NULL" || $net eq "NULL"} {
      stage_fail "pin $pin of $name has no place on [$gate_master getName]"
    }
    $iterm connect $net
  }
  [$gate findITerm Y] connect $middle
  [$inverter findITerm A] connect $middle
  [$inverter findITerm Y] connect $output
  foreach cell [list $gate $inverter] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

set remapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    remap_inverting $inst
    incr remapped
  }
}
stage_note "$remapped four-input AOI and OAI cells remapped"

# check that no banned cell is left
set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  stage_fail "[llength $left] banned instances left: [lrange $left 0 9]"
}

# legalize and route the edit
global_connect
legalize_edit $snapshot
check_placement -verbose
set changed [changed_instances $snapshot $report_dir/eco_swap_changes.rpt]
stage_note "[llength $changed] instances added, swapped or moved and $removed_instances removed"

# route the nets of added and moved cells
# A swapped flop or clock gate that stayed in place keeps its wires.
set moved {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $snapshot $name]} {
    if {[lrange [dict get $snapshot $name] 1 end] eq [list {*}[$inst getOrigin] [$inst getOrient]]} {
      continue
    }
  }
  lappend moved $inst
}
reroute_instances $moved eco_swap

# time the new routes
time_routes eco_swap_after
save_stage 1_eco_swap
