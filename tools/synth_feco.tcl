# Chitose-SDH revision synthesis

# The released script runs as it is, on the patched sources. The ECO cuts the
# fence table's cone at the gate in front of its inbound_open input, so that
# gate's output net must keep its name and its own logic. It is held just
# before mapping, once the design is linked.
set cut_nets $::env(FECO_CUT_NETS)

rename synthesize released_synthesize
proc synthesize {args} {
  set held [get_nets -quiet $::cut_nets]
  if {[llength $held] != [llength $::cut_nets]} {
    error "synth: cut nets $::cut_nets not all found, [llength $held] matched"
  }
  set_dont_touch $held
  puts "synth: cut nets held: $::cut_nets"
  released_synthesize {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
