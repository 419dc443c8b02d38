# Pixel clock arrival by sink and tree branch

source [file join [file dirname [info script]] .. flow corner_session.tcl]

proc fail {message} {
  puts "clock-spread: FAIL $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_count [expr {[info exists ::env(SPREAD_TOP)] ? $::env(SPREAD_TOP) : 20}]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# Clock input of a tree cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *gcp* $master]} { return [$inst findITerm CLK] }
  if {[string match sg13g2_mux2* $master]} { return [$inst findITerm A1] }
  return [$inst findITerm A]
}

# Drivers from a sink back to the pad, nearest the pad first, each with its wire to the next pin
proc path_to_pad {iterm} {
  set path {}
  set pin $iterm
  for {set step 0} {$step < 60} {incr step} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set wire [manhattan_um [center $driver] [center $pin]]
    set path [linsert $path 0 [list $inst $wire [llength [$net getITerms]] [$net getName]]]
    if {[[$inst getMaster] isPad]} { return $path }
    set pin [clock_input $inst]
    if {$pin eq "NULL"} { return "" }
  }
  return ""
}

# Rising-edge arrival at a pin, midway between early and late, in ns
proc rise_ns {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times pix_clk]} { return "" }
  return [expr {[lindex [dict values [dict get $times pix_clk]] 0] * 1e9}]
}

proc iterm_of {pin_name} {
  set pin [get_pins $pin_name]
  return [sta::sta_to_db_pin $pin]
}

# Register arrivals at their active edge
puts "clock-spread: measuring pix_clk arrivals"
lassign [::clock_arrival::measure pix_clk] name pins means
if {[dict size $pins] == 0} { fail "no pix_clk register arrivals" }
set pad_pin [[$block findInst pad_pix_clk] findITerm p2c]
set pad_xy [center $pad_pin]
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    dict lappend sram_nets [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Sink records: name arrival edge kind depth wire straight leaf loads sram special path
set sinks {}
proc add_sink {name arrival edge kind} {
  set iterm [iterm_of $name]
  set path [path_to_pad $iterm]
  if {$path eq ""} { fail "no path from $name back to the pix_clk pad" }
  set wire 0.0
  set special {}
  foreach hop $path {
    set wire [expr {$wire + [lindex $hop 1]}]
    set master [[[lindex $hop 0] getMaster] getName]
    if {[regexp {sg13g2_(inv|slgcp|lgcp|mux2|dlygate)} $master -> cell]} { lappend special $cell }
  }
  set leaf [lindex $path end]
  set leaf_net [lindex $leaf 3]
  set sram [expr {[dict exists $::sram_nets $leaf_net] ? [llength [dict get $::sram_nets $leaf_net]] : 0}]
  lappend ::sinks [list $name $arrival $edge $kind [expr {[llength $path] - 1}] $wire \
    [manhattan_um $::pad_xy [center $iterm]] [[lindex $leaf 0] getName] [expr {[lindex $leaf 2] - 1}] \
    $sram [lsort -unique $special] $path]
}
dict for {pin corners} $pins {
  set vertex [lindex [$pin vertices] 0]
  add_sink [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e9}] \
    [::clock_arrival::active_edge $vertex] register
}
dict for {net names} $sram_nets {
  foreach name $names {
    set time [rise_ns $name]
    if {$time ne ""} { add_sink $name $time rise sram }
  }
}
set registers [lsearch -all -inline -index 3 $sinks register]
set sorted [lsort -real -index 1 $registers]
set count [llength $sorted]
set low [lindex $sorted 0 1]
set high [lindex $sorted end 1]
set total 0.0
foreach sink $sorted { set total [expr {$total + [lindex $sink 1]}] }
set mean [expr {$total / $count}]
puts [format "clock-spread: %d registers, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $count $low $high $mean [expr {$high - $low}]]
foreach fraction {0.01 0.05 0.5 0.95 0.99} {
  puts [format "clock-spread:   %2.0f%% below %.3f ns" [expr {$fraction * 100}] [lindex $sorted [expr {int($fraction * ($count - 1))}] 1]]
}

# Histogram in 50 ps bins
puts "clock-spread: histogram of register arrivals"
set bins {}
foreach sink $sorted { dict incr bins [expr {int(floor([lindex $sink 1] / 0.05))}] }
dict for {bin number} $bins {
  puts [format "clock-spread:   %.2f-%.2f %5d %s" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] $number \
    [string repeat # [expr {int(ceil($number / 20.0))}]]]
}

# Summary of a group of sinks
proc group_line {label group} {
  if {[llength $group] == 0} { return }
  set times [lsort -real [lmap sink $group { lindex $sink 1 }]]
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  puts [format "clock-spread:   %-44s %5d  %.3f  %.3f  %.3f" $label [llength $times] [lindex $times 0] \
    [expr {$sum / [llength $times]}] [lindex $times end]]
}

puts "clock-spread: groups (count, min, mean, max in ns)"
foreach edge {rise fall} { group_line "active edge $edge" [lsearch -all -inline -index 2 $registers $edge] }
foreach special {{} inv slgcp mux2} {
  set group {}
  foreach sink $registers {
    if {($special eq "" && [llength [lindex $sink 10]] == 0) || ($special ne "" && $special in [lindex $sink 10])} { lappend group $sink }
  }
  group_line "path through [expr {$special eq "" ? "buffers only" : $special}]" $group
}
group_line "leaf shared with an SRAM clock pin" [lmap sink $registers { expr {[lindex $sink 9] > 0 ? $sink : [continue]} }]
group_line "SRAM clock pins" [lsearch -all -inline -index 3 $sinks sram]
set depths [lsort -integer -unique [lmap sink $registers { lindex $sink 4 }]]
foreach depth $depths { group_line "$depth cells from the pad" [lsearch -all -inline -index 4 $registers $depth] }
foreach loads {1 2 3 4 5 6 7 8} { group_line "leaf with $loads loads" [lsearch -all -inline -index 8 $registers $loads] }
foreach range {{0 1000} {1000 1500} {1500 2000} {2000 2500} {2500 3000} {3000 9000}} {
  lassign $range from to
  set group [lmap sink $registers { expr {[lindex $sink 6] >= $from && [lindex $sink 6] < $to ? $sink : [continue]} }]
  group_line "$from to $to um from the pad" $group
}
foreach range {{0 2500} {2500 3000} {3000 3500} {3500 4000} {4000 5000} {5000 9000}} {
  lassign $range from to
  set group [lmap sink $registers { expr {[lindex $sink 5] >= $from && [lindex $sink 5] < $to ? $sink : [continue]} }]
  group_line "$from to $to um of tree wire" $group
}

# Trunk: the cells that every register shares, and the branches below it
set trunk {}
set first [lindex $registers 0 11]
for {set level 0} {$level < [llength $first]} {incr level} {
  set inst [lindex $first $level 0]
  set shared 1
  foreach sink $registers {
    if {[lindex $sink 11 $level 0] ne $inst} { set shared 0; break }
  }
  if {!$shared} break
  lappend trunk [lindex $first $level]
}
puts "clock-spread: trunk shared by every register"
foreach hop $trunk {
  lassign $hop inst wire fanout net
  lassign [center $inst] x y
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set out_name "[$inst getName]/[[$output getMTerm] getName]"
  puts [format "clock-spread:   %-44s %-20s at (%7.1f, %6.1f) um, %6.0f um wire in, output %s ns" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $wire [rise_ns $out_name]]
}

# Branch groups below the trunk, two and four levels down
foreach extra {1 3 5} {
  set level [expr {[llength $trunk] + $extra - 1}]
  set branches {}
  foreach sink $registers {
    if {$level >= [llength [lindex $sink 11]] - 1} continue
    dict lappend branches [[lindex $sink 11 $level 0] getName] $sink
  }
  puts "clock-spread: branches $extra below the trunk (buffer, location, count, min, mean, max)"
  set rows {}
  dict for {buffer group} $branches {
    set times [lmap sink $group { lindex $sink 1 }]
    set sum 0.0
    foreach time $times { set sum [expr {$sum + $time}] }
    lappend rows [list $buffer [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  set rows [lsort -real -index 3 $rows]
  if {[llength $rows] > 16} { set rows [concat [lrange $rows 0 7] [list ...] [lrange $rows end-7 end]] }
  foreach row $rows {
    if {$row eq "..."} { puts "clock-spread:   ..."; continue }
    lassign $row buffer number low_time mean_time high_time
    lassign [center [$block findInst $buffer]] x y
    puts [format "clock-spread:   %-40s (%7.1f, %6.1f) %5d  %.3f  %.3f  %.3f" $buffer [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $number $low_time $mean_time $high_time]
  }
}

# Worst sinks each way, with their paths
proc show_sink {sink} {
  lassign $sink name arrival edge kind depth wire straight leaf loads sram special path
  puts [format "clock-spread:   %.3f %s %s, %d cells, %.0f um of wire, %.0f um from the pad, leaf %s with %d loads%s%s" \
    $arrival $edge $name $depth $wire $straight $leaf $loads [expr {$sram ? ", $sram SRAM pins" : ""}] \
    [expr {[llength $special] ? ", through [join $special ,]" : ""}]]
  set hops {}
  foreach hop [lrange $path 1 end] {
    lassign $hop inst hop_wire
    regsub {^sg13g2_} [[$inst getMaster] getName] {} master
    lappend hops [format "%s %.0f" $master $hop_wire]
  }
  puts "clock-spread:     pad [format %.0f [lindex $path 0 1]] > [join $hops { > }] > sink"
}

# Stage delays along a path: the cell and the wire to the next pin
proc show_stages {sink} {
  lassign $sink name arrival
  set path [lindex $sink 11]
  set previous 0.0
  foreach hop $path next [lrange $path 1 end] {
    lassign $hop inst wire fanout net_name
    set net [$::block findNet $net_name]
    set output [$net getFirstOutput]
    set out_time [rise_ns "[$inst getName]/[[$output getMTerm] getName]"]
    if {$next eq ""} {
      set in_name $name
    } else {
      set in_name "[[lindex $next 0] getName]/[[[clock_input [lindex $next 0]] getMTerm] getName]"
    }
    set in_time [rise_ns $in_name]
    if {$out_time eq "" || $in_time eq ""} {
      puts "clock-spread:       [$inst getName] net $net_name: no arrival"
      continue
    }
    puts [format "clock-spread:       %-48s out %.3f, net %s: %.0f um straight, %d pins, next pin %.3f (wire %.3f)" \
      [$inst getName] $out_time $net_name $wire $fanout $in_time [expr {$in_time - $out_time}]]
  }
}

puts "clock-spread: latest $top_count registers"
foreach sink [lrange [lreverse $sorted] 0 [expr {$top_count - 1}]] { show_sink $sink }
puts "clock-spread: earliest $top_count registers"
foreach sink [lrange $sorted 0 [expr {$top_count - 1}]] { show_sink $sink }
puts "clock-spread: stages of the latest and the earliest register"
show_stages [lindex $sorted end]
show_stages [lindex $sorted [expr {int(0.5 * ($count - 1))}]]
show_stages [lindex $sorted 0]
puts "clock-spread: SRAM clock pins"
foreach sink [lsort -real -index 1 [lsearch -all -inline -index 3 $sinks sram]] { show_sink $sink }

# Per-sink table for plotting
if {[info exists ::env(SPREAD_CSV)]} {
  set out [open $::env(SPREAD_CSV) w]
  puts $out "sink,arrival_ns,edge,kind,cells,wire_um,pad_distance_um,leaf,leaf_loads,leaf_srams,through"
  foreach sink $sinks {
    lassign $sink name arrival edge kind depth wire straight leaf loads sram special
    puts $out [format "%s,%.4f,%s,%s,%d,%.1f,%.1f,%s,%d,%d,%s" $name $arrival $edge $kind $depth $wire $straight $leaf $loads $sram [join $special +]]
  }
  close $out
  puts "clock-spread: wrote $::env(SPREAD_CSV)"
}
puts "clock-spread: done"
