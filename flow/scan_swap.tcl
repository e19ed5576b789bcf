# SCAN FLOP SWAP
# Every plain rising-edge flop becomes its scan twin of the same drive and threshold.
# The synchronizer and reset synchronizer flops stay plain, so they never join a chain.
# A swapped flop's SI is first tied to its own QN and SE goes to scan_en; the chains
# are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {_sync\.stage\\?\[} $name] || [regexp {_rst_sync\.chain\\?\[} $name]} {
    incr kept
    continue
  }

  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D] connect $data
  [$twin findITerm QN] connect $output
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"
