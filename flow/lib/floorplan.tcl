# ----------------------------------------------------------------------------
# floorplan.tcl : sizing, macro and pin placement procedures
# ----------------------------------------------------------------------------

namespace eval floorplan {}

# ----------------------------------------------------------------------------
# Grid and sizes
# ----------------------------------------------------------------------------

proc floorplan::snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}]
}

proc floorplan::snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000.0) / 1000.0}]
}

proc floorplan::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc floorplan::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flops are counted as the scan flops that replace them after the floorplan
proc floorplan::scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_${suffix}
  }
  return $master_name
}

proc floorplan::standard_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} { set twin $master }
    set area [expr {$area + [um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  return $area
}

proc floorplan::masters_named {pattern} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} { lappend found $master }
    }
  }
  return $found
}

proc floorplan::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command floorplan::compare_names $found]
}

proc floorplan::compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc floorplan::master_size {master_name} {
  set master [lindex [masters_named $master_name] 0]
  if {$master eq ""} { error "floorplan: no master $master_name is loaded" }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Die and core are set through the flow's DIE_AREA and CORE_AREA
proc floorplan::set_areas {width height margin} {
  set ::env(DIE_AREA)  [list 0 0 $width $height]
  set ::env(CORE_AREA) [list $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]
  utl::info FLW 901 "die $width x $height um, core margin $margin um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports whose names match the patterns, in the order of the patterns and
# within one pattern by bus index (descending when msb_first)
proc floorplan::ports {patterns {msb_first 1}} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} { lappend matched $name }
    }
    if {![llength $matched]} { error "floorplan: no port matches $pattern" }
    lappend names {*}[lsort -command [list floorplan::compare_bits $msb_first] $matched]
  }
  return $names
}

proc floorplan::compare_bits {msb_first a b} {
  set bus_a $a
  set bus_b $b
  set bit_a -1
  set bit_b -1
  regexp {^(.*)\[([0-9]+)\]$} $a -> bus_a bit_a
  regexp {^(.*)\[([0-9]+)\]$} $b -> bus_b bit_b
  if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
  set order [expr {$bit_a < $bit_b ? -1 : ($bit_a > $bit_b ? 1 : 0)}]
  return [expr {$msb_first ? -$order : $order}]
}

# Spread pins evenly over [from, to] along one die edge, in list order.
# South and north run west to east, west and east run south to north.
proc floorplan::pin_row {side layer names from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set count [llength $names]
  if {!$count} return

  if {$side in {south north}} {
    set grid [$block findTrackGrid $tech_layer]
    set pitch [um [lindex [$grid getGridPatternX 0] 2]]
    set offset [um [lindex [$grid getGridPatternX 0] 0]]
  } else {
    set grid [$block findTrackGrid $tech_layer]
    set pitch [um [lindex [$grid getGridPatternY 0] 2]]
    set offset [um [lindex [$grid getGridPatternY 0] 0]]
  }
  set step [expr {($to - $from) / double($count)}]
  set tracks [expr {int(floor($step / $pitch))}]
  if {$tracks < 2} {
    error "floorplan: $count pins on $layer need [expr {2 * $pitch * $count}] um, $side edge gives [expr {$to - $from}]"
  }

  set width [um [$tech_layer getWidth]]
  set depth [expr {4 * $width}]
  set index 0
  foreach name $names {
    set along [expr {$offset + $pitch * round(($from + $step * ($index + 0.5) - $offset) / $pitch)}]
    switch $side {
      south { set location [list $along [expr {[um [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[um [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
      west  { set location [list [expr {[um [$die xMin]] + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {[um [$die xMax]] - $depth / 2}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc floorplan::place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Soft: global placement keeps the design's cells out, while repair and
# hold buffers may still land there
proc floorplan::keepout {x1 y1 x2 y2} {
  set blockage [create_blockage -region [list $x1 $y1 $x2 $y2] -soft]
  utl::info FLW 902 [format "soft keep-out (%.3f %.3f) (%.3f %.3f)" $x1 $y1 $x2 $y2]
  return $blockage
}

proc floorplan::check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
  }
  if {[llength $missing]} {
    error "floorplan: [llength $missing] ports have no pin: [lrange $missing 0 9]"
  }
}
