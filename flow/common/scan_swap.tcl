# every plain flop becomes its scan twin under the same name. SDFH has QN
# only, like DFFHQN, so the data path keeps its polarity; SE goes to scan_en
# and SI waits for the stitching after placement.
set twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
           DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops $swapped"

set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match {DFF*} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flops have no scan twin" }
