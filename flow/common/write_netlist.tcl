read_db $::env(STAGE_IN)

# taps and other cells with supply pins alone carry no logic
set supply_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $supply_only} continue
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {$signals eq ""} { lappend supply_only $name }
}
puts "left out of the netlist: $supply_only"

write_verilog -remove_cells $supply_only $::env(NETLIST_OUT)
