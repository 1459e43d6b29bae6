# Layer range for given nets in an ECO, with the router's own per-net command (set_net_routing).
# The project's ECO scripts call eco_net_layers and name no router command of their own.

proc eco_net_layers {names bottom top} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco_net_layers: no net $name"
    }
    lappend nets $net
  }
  set_net_routing -layers $bottom-$top $nets
  puts "eco_net_layers: [llength $nets] nets kept to $bottom-$top"
}
