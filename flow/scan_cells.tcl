# Scan cells and ports

set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# First stages of the synchronizers stay plain flops
set ::sync_first_stage {\.stage1\$}

# The core-side net of a pad, found from the chip port
proc pad_core_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 910 "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} continue
    foreach pin {p2c c2p} {
      set core [$inst findITerm $pin]
      if {$core eq "NULL"} continue
      if {[$core getNet] eq "NULL"} {
        odb::dbITerm_connect $core [odb::dbNet_create $block "${port}_core"]
      }
      return [list [$core getNet] $core]
    }
  }
  utl::error FLW 911 "no pad on port $port"
}

# Spare cells of the floorplan, which stay out of the chains and out of every repair
set ::spare_pattern {spare.*}
