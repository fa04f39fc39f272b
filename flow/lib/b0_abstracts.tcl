# ----------------------------------------------------------------------------
# b0_abstracts.tcl : a level's B0 database on the B0 partitions' abstracts
# ----------------------------------------------------------------------------

# A level with partitions is routed in B0 on the abstracts that its A0
# database holds, and only its last database, before the final stage, is
# put on the B0 partitions' abstracts, which sign-off's macros check asks
# for. A round that started from the A0 database read again on the B0
# abstracts did not settle: the top's detailed route kept 7 violations from
# its 30th to its 43rd iteration in run r17 and 6 from its 33rd to its 53rd
# in run r18, where the same round on the A0 abstracts routed clean (run
# r17). The swap is sound only where a B0 abstract obstructs no more than
# A0's and has the same pins, since the routes were made against A0's: the
# partitions' B0 stages route inside their A0 extent (b0_extent.tcl), and
# this script checks both and fails where either does not hold.
#
# OpenDB keeps a master's obstructions once read (dbBox_destroy leaves
# them), so the database is written as DEF and read again on the revision's
# LEFs, which the level's configuration names (ADDITIONAL_LEFS, under
# VIEWS). Two runs: FLOW_B0_PHASE def writes FLOW_DEF from FLOW_ODB,
# FLOW_B0_PHASE db reads the LEFs and FLOW_DEF and writes FLOW_OUT_ODB.

# The boxes of a master's obstructions or of one of its pins, as
# {layer xmin ymin xmax ymax} in database units
proc b0_abstract_boxes {boxes} {
  set list {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $list]
}

# Errors where a master of the new database obstructs a place that its
# namesake in the old one leaves free, or where their pins differ
proc b0_abstract_compare {new_db old_db} {
  set old_masters [dict create]
  foreach lib [$old_db getLibs] {
    foreach master [$lib getMasters] {
      dict set old_masters [$master getName] $master
    }
  }
  set checked 0
  foreach lib [$new_db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "BLOCK"} continue
      set name [$master getName]
      if {![dict exists $old_masters $name]} {
        utl::error FLW 953 "b0 abstracts: $name is not in the database before"
      }
      set old [dict get $old_masters $name]
      set outside {}
      set old_boxes [b0_abstract_boxes [$old getObstructions]]
      foreach box [b0_abstract_boxes [$master getObstructions]] {
        lassign $box layer x0 y0 x1 y1
        set inside 0
        foreach other $old_boxes {
          lassign $other other_layer a0 b0 a1 b1
          if {$other_layer eq $layer && $x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            set inside 1
            break
          }
        }
        if {!$inside} { lappend outside $box }
      }
      if {[llength $outside]} {
        utl::error FLW 949 "b0 abstracts: $name obstructs outside its earlier abstract: [lrange $outside 0 4]"
      }
      foreach mterm [$master getMTerms] {
        set other [$old findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
          utl::error FLW 958 "b0 abstracts: $name pin [$mterm getName] is not in the earlier abstract"
        }
        set boxes {}
        foreach term [list $mterm $other] {
          set list {}
          foreach mpin [$term getMPins] {
            lappend list {*}[b0_abstract_boxes [$mpin getGeometry]]
          }
          lappend boxes [lsort $list]
        }
        if {[lindex $boxes 0] ne [lindex $boxes 1]} {
          utl::error FLW 957 "b0 abstracts: $name pin [$mterm getName] has other shapes than in the earlier abstract"
        }
      }
      if {[llength [$master getMTerms]] != [llength [$old getMTerms]]} {
        utl::error FLW 956 "b0 abstracts: $name has [llength [$master getMTerms]] pins, [llength [$old getMTerms]] before"
      }
      incr checked
      utl::info FLW 955 "b0 abstracts: $name: [llength [$master getObstructions]] obstructions inside the earlier abstract's, [llength [$master getMTerms]] pins the same"
    }
  }
  if {!$checked} {
    utl::error FLW 954 "b0 abstracts: no partition's abstract read"
  }
}

switch -- $::env(FLOW_B0_PHASE) {
  def {
    read_db $::env(FLOW_ODB)
    write_def $::env(FLOW_DEF)
  }
  db {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $::env(FLOW_DEF)
    set block [ord::get_db_block]
    # The database before, to compare the read design with it
    set a0_db [odb::dbDatabase_create]
    odb::read_db $a0_db $::env(FLOW_ODB)
    set a0_block [[$a0_db getChip] getBlock]
    foreach {what count} [list instances [llength [$block getInsts]] nets [llength [$block getNets]] \
                            pins [llength [$block getBTerms]]] {
      set a0_count [llength [$a0_block [dict get {instances getInsts nets getNets pins getBTerms} $what]]]
      if {$count != $a0_count} {
        utl::error FLW 979 "b0 abstracts: $count $what read from DEF, $a0_count in the database before"
      }
    }
    set moved 0
    set rerouted 0
    foreach inst [$a0_block getInsts] {
      set other [$block findInst [$inst getName]]
      if {$other eq "NULL" || [$other getLocation] ne [$inst getLocation] || [$other getOrient] ne [$inst getOrient]
          || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        incr moved
      }
    }
    foreach net [$a0_block getNets] {
      set other [$block findNet [$net getName]]
      set a [$net getWire]
      set b [expr {$other eq "NULL" ? "NULL" : [$other getWire]}]
      set la [expr {$a eq "NULL" ? 0 : [$a length]}]
      set lb [expr {$b eq "NULL" ? 0 : [$b length]}]
      if {$la != $lb} { incr rerouted }
    }
    if {$moved || $rerouted} {
      utl::error FLW 977 "b0 abstracts: $moved instances and $rerouted nets' wires differ from the database before"
    }
    b0_abstract_compare [ord::get_db] $a0_db
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] ne "BLOCK"} continue
        set boxes [lmap box [$master getObstructions] {
          format "%s %.3f" [[$box getTechLayer] getName] [expr {[$box yMax] / double([$block getDbUnitsPerMicron])}]
        }]
        utl::info FLW 976 "b0 abstracts: [$master getName] obstructions [lsort -unique $boxes]"
      }
    }
    write_db $::env(FLOW_OUT_ODB)
  }
  default {
    utl::error FLW 975 "b0 abstracts: FLOW_B0_PHASE is '$::env(FLOW_B0_PHASE)', not def or db"
  }
}
