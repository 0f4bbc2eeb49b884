# SCAN FLOPS
# Each plain flop that has a scan twin of the same drive and threshold is replaced in place; the
# twin keeps the flop's name, so equivalence and the register checks still pair it with the RTL.
# SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "Scan swap: $swapped flops replaced, $left flops without a scan twin"

# SUPPLY
global_connect
