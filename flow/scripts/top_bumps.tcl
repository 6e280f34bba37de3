# Top supply pins in a bump array, and the PLL's ground joined to the die's

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc boxes_on { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $layer } { lappend boxes $box }
    }
  }
  return $boxes
}

proc add_pin { block net x1 y1 x2 y2 layer } {
  set bterm [$block findBTerm [$net getName]]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

set pll [lindex [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] eq "core_pll" ? $inst : [continue] } }] 0]
set pll_box [$pll getBBox]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vddpll [$block findNet VDDPLL]

# Join each PLL ground strap to the first die ground strap on M8 above the ring
set pll_via ""
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] || [$box getBlockVia] eq "NULL" } { continue }
    set via [$box getBlockVia]
    if { [$via getBottomLayer] eq $m8 && [$via getTopLayer] eq $m9 } { set pll_via $via }
  }
}
if { $pll_via eq "" } { error "bumps: no M8 to M9 via on the PLL ground straps" }
foreach strap [boxes_on $vss $m9] {
  if { [$strap xMin] < [$pll_box xMin] || [$strap xMax] > [$pll_box xMax] || [$strap yMax] > [$pll_box yMax] } {
    continue
  }
  set x [expr { ([$strap xMin] + [$strap xMax]) / 2 }]
  set target ""
  foreach rail [boxes_on $vss $m8] {
    if { [$rail yMin] > [$pll_box yMax] && [$rail xMin] <= $x && [$rail xMax] >= $x } {
      if { $target eq "" || [$rail yMin] < [$target yMin] } { set target $rail }
    }
  }
  if { $target eq "" } { error "bumps: no ground strap on M8 above the PLL" }
  set swire [$strap getSWire]
  odb::dbSBox_create $swire $m9 [$strap xMin] [$strap yMax] [$strap xMax] [$target yMax] STRIPE
  odb::dbSBox_create $swire $pll_via $x [expr { ([$target yMin] + [$target yMax]) / 2 }] STRIPE
  puts [format "bumps: PLL ground strap at x %.3f joined at y %.3f" \
    [expr { double($x) / $dbu }] [expr { double([$target yMin] + [$target yMax]) / 2 / $dbu }]]
}

# Bumps every 43.2 um along the M9 straps, staggered from strap to strap
set pitch [expr { round(43.2 * $dbu) }]
set length [expr { round(16.0 * $dbu) }]
foreach net [list $vdd $vss] {
  set count 0
  set index 0
  foreach strap [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } [boxes_on $net $m9]] {
    if { [$strap xMin] >= [$pll_box xMin] && [$strap xMax] <= [$pll_box xMax] } { continue }
    set y [expr { [$strap yMin] + ($index % 2) * $pitch / 2 }]
    while { $y + $length <= [$strap yMax] } {
      add_pin $block $net [$strap xMin] $y [$strap xMax] [expr { $y + $length }] $m9
      incr count
      incr y $pitch
    }
    incr index
  }
  puts "bumps: [$net getName] $count pins on M9"
}

# Two dedicated bumps feed VDDPLL, one on each of its straps over the PLL
set count 0
foreach strap [boxes_on $vddpll $m9] {
  set middle [expr { ([$strap yMin] + [$strap yMax]) / 2 }]
  add_pin $block $vddpll [$strap xMin] [expr { $middle - $length / 2 }] [$strap xMax] [expr { $middle + $length / 2 }] $m9
  incr count
}
if { $count != 2 } { error "bumps: VDDPLL has $count straps over the PLL, not 2" }
puts "bumps: VDDPLL $count pins on M9"

# Two bumps feed the PLL's own ground straps, one on each, so that its ground
# current need not cross the ring to the die's grid first: with the joins
# above the ring alone, the PLL's ground rose 1.89% (own drop check, run R30)
set count 0
foreach strap [boxes_on $vss $m9] {
  if { [$strap xMin] < [$pll_box xMin] || [$strap xMax] > [$pll_box xMax] || [$strap yMax] > [$pll_box yMax] } {
    continue
  }
  set middle [expr { ([$strap yMin] + [$strap yMax]) / 2 }]
  add_pin $block $vss [$strap xMin] [expr { $middle - $length / 2 }] [$strap xMax] [expr { $middle + $length / 2 }] $m9
  incr count
}
if { $count != 2 } { error "bumps: VSS has $count straps over the PLL, not 2" }
puts "bumps: VSS $count pins on M9 over the PLL"

# Cut a supply net's shapes on the given layers out of a box, keeping the pieces
# of each strap on either side of it, and remove the vias inside it that land on them
proc cut_supply { net layers x1 y1 x2 y2 } {
  set cut 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } { continue }
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        if { [[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers } {
          odb::dbSBox_destroy $box
          incr cut
        }
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getName] ni $layers } { continue }
      set pieces {}
      if { [$box getDY] > [$box getDX] } {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] $y1] [list [$box xMin] $y2 [$box xMax] [$box yMax]]
      } else {
        lappend pieces [list [$box xMin] [$box yMin] $x1 [$box yMax]] [list $x2 [$box yMin] [$box xMax] [$box yMax]]
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cut
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if { $px2 > $px1 && $py2 > $py1 } { odb::dbSBox_create $swire $layer $px1 $py1 $px2 $py2 $shape }
      }
    }
  }
  return $cut
}

# Keep VDD off the PLL and its ring, and keep the M5 straps out of the way of the
# PLL's signal wires where they come down to the corridor above its pins
set ring [expr { round(8.0 * $dbu) }]
set ring_top [expr { round((ceil((double([$pll_box yMax] + $ring) / $dbu - 0.036) / 0.048) * 0.048 + 0.036) * $dbu) }]
set count [cut_supply $vdd {M1 M2 M3 M4 M5 M6 M7 M8 M9} [expr { [$pll_box xMin] - $ring }] \
  [expr { [$pll_box yMin] - $ring }] [expr { [$pll_box xMax] + $ring }] $ring_top]
puts "bumps: $count VDD shapes cut away from the PLL and its ring"
set pin_left [$pll_box xMax]
set pin_right [$pll_box xMin]
foreach mterm [[$pll getMaster] getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } { continue }
  set box [$mterm getBBox]
  set pin_left [expr { min($pin_left, [$pll_box xMin] + [$box xMin] - $dbu) }]
  set pin_right [expr { max($pin_right, [$pll_box xMin] + [$box xMax] + $dbu) }]
}
set count 0
foreach net [list $vdd $vss] {
  incr count [cut_supply $net {M5} $pin_left $ring_top $pin_right [expr { $ring_top + 5 * $dbu }]]
}
puts "bumps: $count M5 supply shapes cut above the PLL pin corridor"
