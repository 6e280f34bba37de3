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
