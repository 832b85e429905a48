# Both corners of the repair stages once the clock tree is built, and the routing layers.
# A routed stage passes the SPEF of its extraction, which is read ahead of the constraints: the port budgets
# refer to the register nearest the mean clock arrival (at_mean_arrival in sign-off's sdc.tcl), chosen when
# the SDC is read, and sign-off reads its parasitics first. Read before any parasitics, the clean run of
# d02bed0 took u_trace_queue.trc_data[13], whose arrival on the routed wires stood 41 ps earlier than that
# of the register chosen on them, so every input path showed 41 ps of setup slack that sign-off did not
# find (trc_ready into u_trace_queue.count[3]: +42.0 ps in the flow, -1.5 ps at sign-off).
proc read_corners {{spef ""}} {
  define_corners SS FF
  foreach lib [concat $::env(LIBS_SS) [env_or EXTRA_LIB_FILES {}]] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::env(LIBS_FF) [env_or FAST_EXTRA_LIB_FILES {}]] {
    read_liberty -corner FF $lib
  }
  set_dont_use $::env(DONT_USE)
  set ::clock_tree_built 1
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_estimates
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
