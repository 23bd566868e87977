# The routed design takes on a netlist with an RTL change's cones copied in. The layout
# tool keeps every cell and wire that still serves and puts new cells near their loads,
# on no legal site yet. It returns the number of nets whose pins changed.
proc take_cones {netlist} {
  return [update_netlist $netlist]
}
