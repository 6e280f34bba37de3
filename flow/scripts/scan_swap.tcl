# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Replace the instance, since the scan twin has two more pins
proc swap_for_scan { block inst scan } {
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan "${name}__scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && ![$pin isSpecial] } {
      [$twin findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

# Flops with an asynchronous set or reset have no scan twin and stay as they are
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {^DFF([HL])QNx([0-9])_} $name {SDF\1x\2_} twin] } {
    set scan [$db findMaster $twin]
    if { $scan eq "NULL" } { error "scan: no scan twin $twin for [$inst getName]" }
    swap_for_scan $block $inst $scan
    incr swapped
  } elseif { [string match DFF* $name] } {
    incr kept
  }
}

# Hold the scan enables at the port until the chains are stitched
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } { error "scan: no net scan_en" }
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] connect $scan_enable
  }
}
puts "scan: $swapped flops swapped for scan flops, $kept kept"
