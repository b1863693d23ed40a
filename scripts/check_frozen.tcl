# Frozen layout of an ECO round against the routed base
#
# TFM_FROZEN_START names the base database and TFM_FROZEN_FINAL the round's. Exits with 1 on any
# change or on anything that cannot be read.

set failures 0

proc result {ok label} {
  global failures
  if {$ok} {
    puts "PASS  $label"
  } else {
    puts "FAIL  $label"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL  $message"
  puts "FROZEN FAIL"
  exit 1
}

# Both databases
foreach side {start final} variable {TFM_FROZEN_START TFM_FROZEN_FINAL} {
  if {![info exists ::env($variable)]} {
    give_up "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    give_up "$side database $path does not exist"
  }
  set db($side) [odb::dbDatabase_create]
  if {[catch {odb::read_db $db($side) $path} message] || [$db($side) getChip] eq "NULL"} {
    give_up "$side database $path cannot be read"
  }
  set block($side) [[$db($side) getChip] getBlock]
  puts "$side  $path"
}
set dbu [$block(start) getDbUnitsPerMicron]
if {[$block(final) getDbUnitsPerMicron] != $dbu} {
  give_up "the databases have different units"
}

proc microns {args} {
  global dbu
  lmap value $args { expr {double($value) / $dbu} }
}

# SRAM placement
foreach side {start final} {
  set srams($side) [dict create]
  foreach inst [$block($side) getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      dict set srams($side) [$inst getName] \
        "$master at [microns {*}[$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}
if {[dict size $srams(start)] == 0} {
  give_up "no SRAM macro (RM_IHPSG13_*) in the start database"
}
dict for {name place} $srams(start) {
  if {![dict exists $srams(final) $name]} {
    result 0 "SRAM $name: $place, missing from the final database"
  } elseif {[dict get $srams(final) $name] ne $place} {
    result 0 "SRAM $name: was $place, is [dict get $srams(final) $name]"
  } else {
    result 1 "SRAM $name: $place"
  }
}
foreach name [dict keys $srams(final)] {
  if {![dict exists $srams(start) $name]} {
    result 0 "SRAM $name: not in the start database"
  }
}

# Supply grid
# A via is filed under its cut layer, so the via stacks from the rails show layer by layer
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return [[$via getTopLayer] getName]
}

set supply_nets {}
foreach net [$block(start) getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {$supply_nets eq {}} {
  give_up "no supply net in the start database"
}

# Straps over the SRAMs are picked by the base's macro outlines on both sides, so a moved SRAM
# shows only in its own line
set sram_boxes {}
foreach inst [$block(start) getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach side {start final} {
  foreach name $supply_nets {
    set net [$block($side) findNet $name]
    set over_srams($side,$name) {}
    set pins($side,$name) {}
    if {$net eq "NULL"} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [cut_layer $via]
          lappend shapes($side,$name,$layer) "[$via getName] at [microns {*}[$box getViaXY]]"
          continue
        }
        set layer [[$box getTechLayer] getName]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes($side,$name,$layer) "[microns {*}$corners]"
        if {$layer eq "Metal5"} {
          lassign $corners x1 y1 x2 y2
          foreach sram $sram_boxes {
            lassign $sram sx1 sy1 sx2 sy2
            if {$x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2} {
              lappend over_srams($side,$name) [microns {*}$corners]
              break
            }
          }
        }
      }
    }
    set port [$block($side) findBTerm $name]
    if {$port ne "NULL"} {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend pins($side,$name) "[[$box getTechLayer] getName] [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
  }
}

proc compare_shapes {label before after} {
  foreach shape $before {
    set previous($shape) 1
  }
  foreach shape $after {
    set present($shape) 1
  }
  set gone {}
  foreach shape $before {
    if {![info exists present($shape)]} {
      lappend gone $shape
    }
  }
  set new {}
  foreach shape $after {
    if {![info exists previous($shape)]} {
      lappend new $shape
    }
  }
  if {$gone eq {} && $new eq {}} {
    result 1 "$label: [llength $before] shapes unchanged"
  } else {
    set first [lindex [concat $gone $new] 0]
    result 0 "$label: [llength $gone] of [llength $before] shapes gone, [llength $new] new (first: $first)"
  }
}

set straps 0
foreach name $supply_nets {
  if {[array names shapes start,$name,*] eq {}} {
    give_up "supply net $name has no special wires in the start database"
  }
  set layers {}
  foreach layer [[$db(start) getTech] getLayers] {
    set layer [$layer getName]
    if {[array names shapes *,$name,$layer] ne {}} {
      lappend layers $layer
    }
  }
  if {[$block(final) findNet $name] eq "NULL"} {
    result 0 "grid $name: missing from the final database"
    continue
  }
  foreach layer $layers {
    foreach side {start final} {
      if {![info exists shapes($side,$name,$layer)]} {
        set shapes($side,$name,$layer) {}
      }
    }
    compare_shapes "grid $name $layer" $shapes(start,$name,$layer) $shapes(final,$name,$layer)
  }
  compare_shapes "grid $name Metal5 over SRAMs" $over_srams(start,$name) $over_srams(final,$name)
  compare_shapes "grid $name pins" $pins(start,$name) $pins(final,$name)
  incr straps [llength $over_srams(start,$name)]
}
if {$straps == 0} {
  give_up "no Metal5 strap over an SRAM in the start database"
}

# Instances added or moved
# Fillers, decaps, taps and antenna diodes are left out. They carry no logic, and every round
# removes and inserts the fill again and adds diodes in its antenna repair.
proc counted_instances {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] "[$inst getLocation] [$inst getOrient]"]
  }
  return $places
}

set before [counted_instances $block(start)]
set after [counted_instances $block(final)]
set added 0
set moved 0
set resized 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master place
  if {[lindex $entry 1] ne $place} {
    incr moved
  }
  if {[lindex $entry 0] ne $master} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set base_count [dict size $before]
set limit [expr {int(floor(0.03 * $base_count))}]
puts "note  instances: $removed removed and $resized resized, which the limit does not count"
result [expr {$added + $moved <= $limit}] \
  "instances: $added added and $moved moved of $base_count in the start, at most $limit (3%)"

# Verdict
if {$failures > 0} {
  puts "FROZEN FAIL: $failures failed"
  exit 1
}
puts "FROZEN PASS"
