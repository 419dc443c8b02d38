# Routing layers of the signal nets

set odb $::env(LAYERS_ODB)
set top_layer $::env(LAYERS_TOP)
puts "signal-layers: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Count the wire segments and vias of each signal and clock net by layer
set counts {}
set above {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    dict incr counts [$layer getName]
    if {[$layer getRoutingLevel] > $top_level} { dict set above [$net getName] [$layer getName] }
  }
}
dict for {layer count} $counts { puts "FIGURE signal_shapes_$layer $count" }
puts "signal-layers: $routed routed signal and clock nets"

# Ports lie on the pads' bond pads, which are the kit's cells
set ports {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict incr ports [[$box getTechLayer] getName] }
  }
}
dict for {layer count} $ports { puts "signal-layers: $count port shapes on $layer (bond pads)" }

if {$routed == 0} {
  puts "signal-layers: FAIL no routed net in $odb"
  exit 1
}
if {[dict size $above]} {
  puts "signal-layers: FAIL [dict size $above] nets routed above $top_layer: [lrange [dict keys $above] 0 9]"
  exit 1
}
puts "signal-layers: PASS every routed signal and clock wire is on $top_layer or below"
