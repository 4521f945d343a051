# ==============================================================================
# pin_edge.tcl              Edge and position of a block pin shape
# ==============================================================================

# A shape that touches the die edge belongs to that edge, and any other is
# inside. The centre counts along the edge, from the west or the south end,
# in twice the database units.
proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {$edge in {west east}} {
    set centre [expr {[$box yMin] + [$box yMax]}]
  } else {
    set centre [expr {[$box xMin] + [$box xMax]}]
  }
  return [list $edge $centre]
}
