# Layout settings

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and files
set design_top [setting_from_env TOP chitose_sdh]
set build_dir [setting_from_env BUILD build]
set netlist_file [setting_from_env PNR_NETLIST $build_dir/synth/$design_top.v]
set sdc_file [setting_from_env PNR_SDC constraints/func.sdc]
set stage_dir [setting_from_env PNR_DIR $build_dir/pnr]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set thread_count 4

# kit views, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs [lmap vt $vt_flavors { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set bank_master fakeram_256x128
set regfile_master fakeregfile_64x64
set macro_lefs [list $platform_dir/lef/$bank_master.lef $platform_dir/lef/$regfile_master.lef]
set slow_libs {}
foreach vt $vt_flavors {
  foreach pattern {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$bank_master.lib $platform_dir/lib/NLDM/$regfile_master.lib

# kit views, fast corner
# The macros have a typical view only, so both corners read that one.
set fast_libs {}
foreach vt $vt_flavors {
  foreach pattern {AO_%sVT_FF_nldm_211120.lib.gz INVBUF_%sVT_FF_nldm_220122.lib.gz
                   OA_%sVT_FF_nldm_211120.lib.gz SEQ_%sVT_FF_nldm_220123.lib
                   SIMPLE_%sVT_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
lappend fast_libs $platform_dir/lib/NLDM/$bank_master.lib $platform_dir/lib/NLDM/$regfile_master.lib
set shift_sdc_file [setting_from_env PNR_SHIFT_SDC constraints/shift.sdc]
set extraction_rules $platform_dir/rcx_patterns.rules
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# banned cells of an updated kit, one name a line with its reason
set banned_cells {}
if {[file exists $platform_dir/banned_cells.txt]} {
  set channel [open $platform_dir/banned_cells.txt]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend banned_cells [lindex $line 0]
    }
  }
  close $channel
  lappend dont_use_cells {*}$banned_cells
}
set asynchronous_inputs {rst_n}

# floorplan
# The outline was derived at RTL freeze from the synthesized cells at 53%
# starting utilization and 3:2, and is fixed since. The utilization is now
# checked against it.
set core_width 222.318
set core_height 149.040
set core_utilization 0.53
set utilization_band 0.015
set core_aspect 1.5
set core_margin 2.16
set site_name asap7sc7p5t
# Core height steps by eight rows (2.16 um), which is also a multiple of the
# M4 track pitch, so banks flush with the north edge keep their pins on track.
set row_group 8

# macros
set bank_channel 12.0
set bank_back_gap 1.08
set regfile_gap 1.08
set macro_halo 1.08

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# pins
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5

# ECO on the routed database
# The margins are kept in hand on the kit's extraction, which read the
# worst slew within 3% of sign-off's.
set eco_slew_margin 10
set eco_cap_margin 10

# The kit update ECO aims its setup repair higher than the layout flow,
# because its swaps and hold buffers land on paths that repair cannot
# rebuild, and because the flow read the ECO layout 3 ps more optimistic
# than sign-off did.
set eco_setup_margin 30

# routing
set signal_layers M1-M7
set clock_layers M4-M7

# power grid
set bump_pitch 50.0
set bump_size 16.0
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 12.5
set m7_offset [expr {$m7_pitch / 4}]
set m8_width 2.0
set m8_pitch 10.0
# M9 carries the current sideways from the bumps; the register files in the
# north-east corner stand 32 um from the nearest VSS bump. M8 is at its
# widest already.
set m9_width 4.0
set m9_pitch 10.0
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set regfile_m5_width 0.312
set regfile_m5_pitch 1.08
set regfile_m6_pitch 2.16
# The register files reach M8 only through the core's M7 straps, so each one
# must be crossed by an M7 strap of each rail, with this many vias up from its
# own M6 straps at least.
set regfile_m7_vias 8
# M7 straps of the register files' own, over and above the core's; 0 leaves
# them to the core's straps
set regfile_m7_pitch 0
# Cut pitches that keep the via arrays of the upper straps within the cut
# spacing rules (V6 and V7 at 0.078 um, V8 at 0.114 um).
set upper_cut_pitch 0.078
set top_cut_pitch 0.114

# scan
set scan_enable_port scan_en
set reset_port rst_n
set scan_hook_net scan_si_hook
set kept_register_patterns {*sync_stage1* *sync_stage2*}
# master of the synchronizer stages, or empty to keep synthesis's choice
set synchronizer_master ""
set chain_count 8
set scan_column_width 4.0
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_port_gate AND2x2_ASAP7_75t_R
# The chains' hold repair holds scan_en high ahead of the shift constraints,
# as the signed-off layout was built.
set scan_hold_enable_free 0

# placement
set place_density 0.50
# setup repair before the tree, on for a speed grade only
set place_setup_repair 0

# static drop after placement, at the slow corner's supply
# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis, so they get the values of the kit's extraction rules.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63
set bank_power_mw 4.0
set regfile_power_mw 1.5
set ir_limit_pct 3.0

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_sink_diameter 30

# timing repair after the tree
set setup_margin 10
set slew_margin 10
set cap_margin 10
set hold_margin 15

# routing
# M1 holds the cell pins and rails, so the router starts on M2.
set route_bottom_layer M2
set route_top_layer M7
set route_adjustment 0.25
set route_thread_count 8

# finish
# The kit update ECO finishes its own routed database the same way.
set finish_source [setting_from_env PNR_FINISH_FROM 12_route_eco]

# filler
# Each Vt has its own implant, so each gets its own filler.
set filler_masters [concat {*}[lmap vt $vt_flavors { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# FENCE_DEPTH 48 derivative
# Its outline comes from its own netlist on the updated kit, by the method of
# the frozen outline. Its chains' hold repair reads the shift constraints as
# sign-off does, with scan_en free.
set variant [setting_from_env VARIANT ""]
if {$variant eq "d48"} {
  set core_width 232.308
  set core_height 153.360
  # The M7 straps move 2.825 um west, which brings one of each rail across
  # the register files at the east edge of this outline.
  set m7_offset 0.3
  set scan_hold_enable_free 1
} elseif {$variant eq "1g2"} {
  # 1.2 GHz speed grade
  # Its outline comes from its own netlist at 833 ps on the updated kit, by
  # the same method (specification, section Speed grade outline). The macros
  # draw more power with the clock. The placed drop is already judged at 3% of
  # the setup corner's 0.63 V, 18.9 mV, which is the speed grade's limit.
  set core_width 226.206
  set core_height 151.200
  # The M7 straps move 3 um east, so that one strap of each rail crosses the
  # register files at the east edge, 0.78 um inside each of their sides.
  set m7_offset 6.125
  set scan_hold_enable_free 1
  set place_setup_repair 1
  set bank_power_mw 4.8
  set regfile_power_mw 1.8
  # The register files draw about 8.4 mW each at this clock, and their drop
  # passed the 18.9 mV limit on VSS (22.8 mV, against 13.8 mV at the cells
  # beside them), so each gets M7 straps of its own down to its M6 straps.
  set regfile_m7_pitch 2.4
  # That left 20.2 mV on VSS. Their current reaches the nearest VSS bump
  # column 34 um west on the M8 straps, which are at their widest (2.0 um), so
  # the straps come closer, 1.2 um apart, above the 1.0 um that wide M8 needs.
  set m8_pitch 6.4
  # At 833 ps an RVT synchronizer into clk settles in 709 ps, 30 time
  # constants of its first stage at SS (23.3 ps), which gives each one an MTBF
  # of about a year at a 125 MHz toggle rate. LVT stages resolve faster.
  set synchronizer_master DFFHQNx1_ASAP7_75t_L
} elseif {$variant ne ""} {
  error "unknown VARIANT $variant"
}
