# ECO 1 timing round

# The release's round frees every cell that it resizes, and in trial runs eco1b and eco1d the
# legalizer moved three and one of the release's cells after a resize. This round runs the
# release's round with each release cell held in its place: a resize stands where the larger
# cell fits, and is taken back where it would overlap a held cell.
set release_masters {}
set file [open $::env(ECO1_RELEASE_CELLS)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name master
  dict set release_masters $name $master
}
close $file
puts "eco1 round: [dict size $release_masters] cells of the release held in place"

rename detailed_placement release_detailed_placement
proc detailed_placement {args} {
  global release_masters
  set block [ord::get_db_block]

  # Collect the places of the held cells and the resized release cells
  set resized {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_masters $name]} continue
    if {[[$inst getMaster] getName] ne [dict get $release_masters $name]} {
      lappend resized $inst
    } else {
      lappend held $inst
    }
  }

  # Take back each resize that overlaps a held cell or a macro
  set taken_back 0
  foreach inst $resized {
    set box [$inst getBBox]
    set overlap 0
    foreach other $held {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
          [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set overlap 1
        break
      }
    }
    set name [$inst getName]
    if {$overlap} {
      puts "eco1 round: $name back to [dict get $release_masters $name], since [[$inst getMaster] getName] overlaps a held cell"
      replace_cell [sta::find_instance $name] [dict get $release_masters $name]
      incr taken_back
    } else {
      puts "eco1 round: $name resized in place to [[$inst getMaster] getName]"
    }
    lappend held $inst
  }

  # Legalize the new cells with every release cell locked
  set locked {}
  foreach inst $held {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  release_detailed_placement {*}$args
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco1 round: [llength $resized] release cells resized, $taken_back taken back"
}

source flow/eco.tcl
