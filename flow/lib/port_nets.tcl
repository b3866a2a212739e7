# ============================================================================
# port_nets.tcl : each port's net under the port's name
# ============================================================================

# The flow gives a chain port's net a name of its own when it puts a buffer
# at the port, and the net behind that buffer keeps the port's name. A
# netlist then calls the port's net by the port's name and the other net by
# a name of the writer's, while SPEF and the database keep the old names,
# so sign-off read the port as unread and the buffer's input as undriven
# (run top-16), and parasitics written beside such a netlist miss the
# renamed nets. A net that bears a port's name without reaching the port is
# renamed first, then the port's net takes the name.
proc name_port_nets {stage} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set new_name "[regsub -all {[][]} $name _]_internal"
      $other rename $new_name
      puts "$stage: net $name renamed $new_name"
    }
    puts "$stage: net [$port_net getName] renamed $name"
    $port_net rename $name
  }
}
