# release 3.1: route the changed nets alone. A scratch session from the
# patched DEF: every net that the edit did not change becomes special, with
# its routed shapes kept as special wires, so that the router neither moves
# nor reroutes it and only steers around it; the changed nets keep their 3.0
# wiring and the router adds what is missing, on M2 to M5. The session writes
# a DEF whose changed nets the splice step takes into the patched DEF
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# a via shape's origin: its box less the via's own box corner
proc held_via_origin {shape via} {
  set box [$via getBBox]
  return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lassign [held_via_origin $shape $via] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set via [$shape getVia]
        lassign [held_via_origin $shape $via] x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "held nets $held, shapes $held_shapes; changed nets [dict size $changed]"

# the router routes a net with wire above its top layer anew, and the 3.0
# wiring of such a changed net is lost, on every layer
lassign [split $::env(ROUTE_LAYERS) -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above $name
      break
    }
  }
}
utl::report "changed nets with wire above $top_layer: [llength $above] [lsort $above]"

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(ROUTE_DRC) -verbose 1
write_def $::env(ROUTE_OUT)
