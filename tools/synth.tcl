# Chitose-SDH synthesis

# arguments, then NAME=VALUE for parameters of the top and -DNAME=VALUE for defines
lassign $argv top file_list out_dir sdc_file
set parameters {}
set defines {}
foreach word [lrange $argv 4 end] {
    if {[string match -D* $word]} {
        lappend defines [string range $word 2 end]
    } else {
        lappend parameters $word
    }
}
file mkdir $out_dir
set_thread_count 4

# platform: the installed one, or an updated copy
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# libraries: slow corner in three Vt, macros last
set lib_dir $platform_dir/lib/NLDM
set vt_libs {}
foreach vt {RVT LVT SLVT} {
    lappend vt_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
puts "synth: reading [llength $vt_libs] cell libraries and 2 macros"
read_liberty {*}$vt_libs
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib

# wires as the layout will see them
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef \
    $lef_dir/fakeregfile_64x64.lef
flow_source $platform_dir/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# estimate leaves the clock tree's delay out of port paths.
set_layout_estimate -figures {latency 0}

# The layout swaps every flop for SDFH, which has only QN and no asynchronous
# reset, so inferred flops must be DFFHQN. Scan flops and clock gates come from
# the RTL alone, and the x1p and xp sizes stay out as in the platform's flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*}

# An updated platform lists the cells that it bans, one a line with its
# reason, and synthesis never maps to them.
set banned_file $platform_dir/banned_cells.txt
if {[file exists $banned_file]} {
    set banned {}
    set channel [open $banned_file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} { lappend banned [lindex $line 0] }
    }
    close $channel
    puts "synth: [llength $banned] banned cells of $banned_file left out"
    set_dont_use -quiet $banned
}

# Each constant output gets its own tie cell, so that scan stitching can
# replace the one on a scan output.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers stay as written, for the register-by-register checks
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list_file
set rtl_options {}
foreach parameter $parameters { lappend rtl_options -parameter $parameter }
foreach define $defines { lappend rtl_options -define $define }
puts "synth: $top from [llength $files] files $parameters $defines"
read_rtl -top $top {*}$rtl_options {*}$files

# Unit borders are kept only in a scratch run that counts cells by unit.
set units {}
if {[info exists ::env(SYNTH_UNITS)]} {
    set units $::env(SYNTH_UNITS)
}
if {[llength $units]} {
    puts "synth: keeping the borders of $units"
    set_keep_hierarchy $units
}

# constraints
# A speed grade's SDC sources the block's from constraints/.
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# The wrappers' kit cells stay as instantiated, also a gate whose enable
# synthesis proves constant.
set kit_cells [get_cells -quiet {*.u_icg u_rst_sync.u_stage1 u_rst_sync.u_stage2}]
puts "synth: [llength $kit_cells] instantiated clock gates and reset flops kept"
set_dont_touch $kit_cells

# build
puts "synth: mapping"
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
if {[llength $units]} {
    report_cell_usage > $out_dir/units.rpt
}
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results

# Vt share of the standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0 macros 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts macros }
    }
}
set standard [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set vt_report [open $out_dir/vt.rpt w]
foreach vt {LVT RVT SLVT} {
    set share [expr {100.0 * [dict get $counts $vt] / max($standard, 1)}]
    puts $vt_report [format "%-6s %7d  %5.1f%%" $vt [dict get $counts $vt] $share]
}
puts $vt_report [format "%-6s %7d" macros [dict get $counts macros]]
close $vt_report
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($standard, 1)}]
puts [format "synth: %d standard cells, SLVT share %.1f%%" $standard $slvt_share]
if {$slvt_share > 32.0} {
    puts "synth: SLVT share above the 32% target"
}

# netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
