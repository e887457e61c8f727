# Hand-off views of the final layout

source flow/settings.tcl
source flow/common.tcl
set corner [setting_from_env HANDOFF_CORNER ""]
set mode [setting_from_env HANDOFF_MODE func]
set views [setting_from_env HANDOFF_VIEWS {liberty spef}]
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff/signoff]
set source_db [setting_from_env HANDOFF_ODB $stage_dir/final.odb]
set sdc_file [setting_from_env HANDOFF_SDC constraints/$mode.sdc]
set work_dir [setting_from_env HANDOFF_WORK [file dirname $handoff_dir]/work/[file tail $handoff_dir]]

# Keep each session's own files apart, so that the layout's folder is only
# read and the views' folder holds only views.
set stage_dir $work_dir/${mode}_${corner}_[join $views _]
file mkdir $stage_dir $handoff_dir

# pick the corner's libraries
# The macros have a typical view only, which every corner reads.
switch -- $corner {
  ss { set corner_libs $slow_libs }
  tt { set corner_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  ff { set corner_libs $fast_libs }
  default { stage_fail "HANDOFF_CORNER is '$corner', not one of ss, tt and ff" }
}
foreach view $views {
  if {$view ni {liberty spef lef verilog sdc sdc_reread reference}} {
    stage_fail "unknown view '$view' in HANDOFF_VIEWS"
  }
}
foreach file [concat $corner_libs [list $source_db $sdc_file $extraction_rules]] {
  if {![file readable $file]} {
    stage_fail "$file cannot be read"
  }
}

# load one corner only
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the chip level.
set_thread_count $thread_count
define_corners $corner
foreach lib $corner_libs {
  read_liberty -corner $corner $lib
}
read_db $source_db
apply_layer_settings
stage_note "$source_db at corner $corner, mode $mode"

# extract with the kit's rules
# ASAP7 has one set of rules, so every corner gets the same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
set raw_spef $stage_dir/extracted.spef
write_spef $raw_spef

# mark the rule set in the SPEF header
set spef_file $raw_spef
if {"spef" in $views} {
  set spef_file $handoff_dir/${design_top}_$corner.spef
  set input [open $raw_spef]
  set output [open $spef_file w]
  gets $input first_line
  if {![string match {\*SPEF*} $first_line]} {
    stage_fail "$raw_spef does not begin with a SPEF header"
  }
  puts $output $first_line
  puts $output "// Corner $corner of $design_top, extracted with [file tail $extraction_rules]."
  puts $output "// ASAP7 has one rule set, so the ss, tt and ff files hold the same parasitics."
  fcopy $input $output
  close $input
  close $output
  file delete $raw_spef
  stage_note "wrote $spef_file"
}
read_spef -corner $corner $spef_file
if {$spef_file eq $raw_spef} {
  file delete $raw_spef
}

# read the mode's constraints behind the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Sum up slack by side and clock, in a form that two sessions can compare.
proc slack_summary {} {
  set text ""
  foreach side {max min} {
    with_output_to_variable report { report_worst_slack -$side -digits 3 }
    if {![regexp {(-?[0-9]+\.[0-9]+)} $report -> worst]} {
      stage_fail "no $side slack in '[string trim $report]'"
    }
    append text "$side all worst $worst\n"
    foreach group {clk hclk} {
      lassign [endpoint_slacks $::stage_dir/${side}_$group.rpt $side $::corner $group] worst total failing
      if {$worst eq ""} {
        stage_fail "no $side endpoints of $group"
      }
      append text [format "%s %s worst %.3f total %.3f failing %d\n" $side $group $worst $total $failing]
    }
  }
  return $text
}

# write the timing model
if {"liberty" in $views} {
  set model_name ${design_top}_$corner
  if {$mode ne "func"} {
    set model_name ${design_top}_${mode}_$corner
  }
  set liberty_file $handoff_dir/$model_name.lib
  write_timing_model -corner $corner -library_name $model_name -cell_name $design_top $liberty_file

  # mark the macros' share as an estimate
  set channel [open $liberty_file]
  set text [read $channel]
  close $channel
  set note "The minimum period and the longest clock tree path of clk count $bank_master and $regfile_master,\
    whose Liberty is typical only at every corner, so both are estimates."

  # name the mode of a shift view and its clock rate
  if {$mode eq "shift"} {
    set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
    set rates [lsort -unique [lmap clock [all_clocks] { format %.0f [expr {1e6 / [get_property $clock period]}] }]]
    if {[llength $rates] != 1} {
      stage_fail "the clocks of $sdc_file run at [join $rates {, }] MHz, not at one shift rate"
    }
    set note "Scan shift mode, with [join $clocks { and }] at $rates MHz and scan_en free. $note"
  }
  if {[regsub {\n  comment : "";\n} $text "\n  comment : \"$note\";\n" text] != 1} {
    stage_fail "no empty library comment in $liberty_file"
  }
  write_text $liberty_file [string trimright $text \n]
  stage_note "wrote $liberty_file from $sdc_file"
}

# write the abstract and the netlist
if {"lef" in $views} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
  stage_note "wrote $handoff_dir/$design_top.lef"
}
if {"verilog" in $views} {
  write_verilog -remove_cells [concat $filler_masters $tap_master] $handoff_dir/$design_top.v
  stage_note "wrote $handoff_dir/$design_top.v without power pins, fillers or taps"
}

# Copy the mode's constraints into one file that sources nothing. Only the
# arrival helper is sourced from outside constraints/, and its effect is
# written out instead: propagated clocks, and each budget's reference pin as
# this layout places it.
proc flatten_constraints {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set text ""
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[string match constraints/* $sourced]} {
        append text "# from $sourced\n" [flatten_constraints $sourced]
      } else {
        append text "set_propagated_clock \[all_clocks\]\n"
      }
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4} {
        stage_fail "at_mean_arrival $clock found no reference register"
      }
      set pin [get_full_name [lindex $words 3]]
      append text "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
    } else {
      append text $line \n
    }
  }
  return $text
}

# write the constraints of the mode
if {"sdc" in $views} {
  set flat_file $handoff_dir/${design_top}_$mode.sdc
  set text [flatten_constraints $sdc_file]
  foreach line [split $text \n] {
    if {![regexp {^\s*#} $line] && [regexp {^\s*source\s|mean_clock_arrival|at_mean_arrival} $line]} {
      stage_fail "left in the flattened constraints of $mode: $line"
    }
  }
  write_text $flat_file "# Generated from $sdc_file and the files it sources, at corner $corner\n[string trimright $text]"
  write_text $work_dir/${mode}_slack.txt [slack_summary]
  stage_note "wrote $flat_file"
}

# read the flattened copy back and compare its slack
if {"sdc_reread" in $views} {
  set expected_file $work_dir/${mode}_slack.txt
  if {![file readable $expected_file]} {
    stage_fail "no slack record $expected_file from the original constraints"
  }
  set expected [string trim [read [set channel [open $expected_file]]]]
  close $channel
  set found [string trim [slack_summary]]
  if {$found ne $expected} {
    puts "original constraints:\n$expected\nflattened copy:\n$found"
    stage_fail "$sdc_file does not time as the constraints that it was flattened from"
  }
  stage_note "$sdc_file times as the constraints that it was flattened from: [join [split $found \n] {, }]"
}

# Router figures for the arcs of the mode. Each port's budget is set to 0
# against one clock at a time, so that every figure counts from that clock's
# edge at the port, and only paths launched and captured by that clock are
# kept, because a crossing would move the launch edge. An input's figures are
# those of the model's arcs: data arrival less the capture clock's latency
# plus the register's check, with no clock uncertainty. They are the worst of
# the paths that the clock captures, so that a worse path into another
# clock or into an output does not hide them. A path from an input to an
# output is a combinational arc of the model, whose figure is the path's
# delay; its row names the input in place of a clock.
if {"reference" in $views} {
  set reference_file $work_dir/reference_$corner.tsv
  if {$mode ne "func"} {
    set reference_file $work_dir/reference_${mode}_$corner.tsv
  }
  set output [open $reference_file w]
  puts $output "# router figures of $design_top at corner $corner in mode $mode, from $source_db and $sdc_file"
  puts $output "corner\t$corner"
  puts $output "mode\t$mode"
  puts $output [join {port clock figure rise fall load} \t]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set rows 0

  # setup and hold of each input
  # The outputs' budgets are taken off first, so that no output ends the
  # paths that a clock captures.
  foreach clock [all_clocks] {
    unset_output_delay -clock $clock $outputs
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach {delay figure} {max setup min hold} {
        set values {}
        foreach transition {rise fall} {
          set value -
          foreach end [find_timing_paths -${transition}_from $port -to $clock -path_delay $delay \
                         -group_path_count 5 -endpoint_path_count 1] {
            if {![$end is_check] || [get_full_name [get_property $end endpoint_clock]] ne $clock_name
                || [get_full_name [get_property $end startpoint_clock]] ne $clock_name} {
              continue
            }
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set figure_value [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {$value eq "-" || $figure_value > $value} {
              set value $figure_value
            }
          }
          if {$value ne "-"} {
            set value [format %.3f $value]
          }
          lappend values $value
        }
        if {$values ne {- -}} {
          puts $output [join [list [get_full_name $port] $clock_name $figure {*}$values -] \t]
          incr rows
        }
      }
    }
  }

  # clock-to-output of each output at the constrained load
  # The inputs' budgets are taken off first, so that only registers launch
  # the paths to an output.
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      foreach delay {max min} {
        set values {}
        foreach transition {rise fall} {
          set value -
          foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay $delay -group_path_count 1 \
                         -endpoint_path_count 1] {
            set value [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]
          }
          lappend values $value
        }
        if {$values ne {- -}} {
          set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port $delay]]
                          + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port $delay]]}]
          puts $output [join [list [get_full_name $port] $clock_name $delay {*}$values [format %.4f $load]] \t]
          incr rows
        }
      }
    }
  }

  # delay of each path from an input to an output, both ports against the
  # last clock at 0
  set_input_delay 0 -clock $clock $inputs
  set combinational {}
  foreach delay {max min} {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from $inputs -${transition}_to $outputs -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count [llength $inputs] -unique_paths_to_endpoint] {
        set key [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
                   $delay]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {![dict exists $combinational $key $transition]
            || ($delay eq "max" ? $arrival > [dict get $combinational $key $transition]
                                : $arrival < [dict get $combinational $key $transition])} {
          dict set combinational $key $transition $arrival
        }
      }
    }
  }
  dict for {key figures} $combinational {
    lassign $key port related delay
    set values {}
    foreach transition {rise fall} {
      if {[dict exists $figures $transition]} {
        lappend values [format %.3f [dict get $figures $transition]]
      } else {
        lappend values -
      }
    }
    set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] $delay]]
                    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap [get_ports $port] $delay]]}]
    puts $output [join [list $port $related $delay {*}$values [format %.4f $load]] \t]
    incr rows
  }
  close $output
  if {$rows == 0} {
    stage_fail "no router figures for $reference_file"
  }
  stage_note "wrote $rows rows of router figures to $reference_file"
}
