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

# Open every inferred clock gate in test mode. Synthesis ties their test
# enables low; the gate in clock_reset has its own from the RTL.
set test_mode [$block findNet test_mode]
if { $test_mode eq "NULL" } { error "scan: no net test_mode" }
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } { lappend gates $inst }
}
set tied 0
set ties {}
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq "NULL" } { error "scan: clock gate [$inst getName] has no test enable net" }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } { continue }
  $test_enable disconnect
  $test_enable connect $test_mode
  incr tied
  if { [lsearch -exact $ties $net] < 0 } { lappend ties $net }
}

# Remove the tie cells left without a load
foreach net $ties {
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
puts "scan: [llength $gates] clock gates, $tied test enables tied to test_mode"
