# Wire estimates against sign-off's extraction

proc fail {message} {
  puts "rc-compare: FAIL $message"
  exit 1
}

foreach name {RC_ODB RC_SDC RC_SPEF RC_LIBS RC_FILES RC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(RC_ODB) $::env(RC_SDC) $::env(RC_SPEF) $::env(RC_LIBS) $::env(RC_FILES)] {
  if {![file readable $path]} { fail "missing input $path" }
}
file mkdir $::env(RC_OUT)
set out $::env(RC_OUT)

# Read the routed database and its clocks
foreach lib $::env(RC_LIBS) { read_liberty $lib }
puts "rc-compare: reading $::env(RC_ODB)"
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc plain {name} { string map {\\ ""} $name }

# Measure each routed net by layer
set nets {}
set guided 0
set routed [dict create]
foreach layer $layers { dict set routed $layer 0.0 }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[llength [$net getGuides]] > 0} { incr guided }
  set length [dict create]
  foreach layer $layers { dict set length $layer 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && [dict exists $length $layer]} {
        set run [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict set length $layer [expr {[dict get $length $layer] + double($run) / $dbu}]
      }
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  set total 0.0
  set top Metal2
  foreach layer $layers {
    set total [expr {$total + [dict get $length $layer]}]
    if {[dict get $length $layer] > [dict get $length $top]} { set top $layer }
  }
  foreach layer $layers { dict set routed $layer [expr {[dict get $routed $layer] + [dict get $length $layer]}] }
  set kind signal
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} { set kind clock }
  dict set nets [plain [$net getName]] [list $kind $loads $total $top [expr {[dict get $length $top] / max($total, 1e-9)}]]
}
puts "rc-compare: [dict size $nets] routed nets, $guided with global route guides"
dict for {layer total} $routed {
  puts [format "rc-compare: routed length on %s %.3f m" $layer [expr {$total * 1e-6}]]
}
if {$guided == 0} { fail "no global route guides in $::env(RC_ODB)" }

# Read a SPEF into totals and Elmore delay to the worst sink
proc elmore {driver sinks caps edges} {
  set adjacent [dict create]
  foreach {a b r} $edges {
    dict lappend adjacent $a $b $r
    dict lappend adjacent $b $a $r
  }
  if {![dict exists $adjacent $driver]} { return 0.0 }
  set parent [dict create $driver {}]
  set resistance [dict create $driver 0.0]
  set order [list $driver]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach {next r} [dict get $adjacent $node] {
      if {[dict exists $parent $next]} continue
      dict set parent $next $node
      dict set resistance $next $r
      lappend order $next
    }
  }
  set down [dict create]
  foreach node [lreverse $order] {
    set c [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + ([dict exists $down $node] ? [dict get $down $node] : 0.0)}]
    dict set down $node $c
    set up [dict get $parent $node]
    if {$up ne ""} { dict set down $up [expr {([dict exists $down $up] ? [dict get $down $up] : 0.0) + $c}] }
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr {[dict get $delay [dict get $parent $node]] + [dict get $resistance $node] * [dict get $down $node]}]
  }
  set worst 0.0
  foreach sink $sinks {
    if {[dict exists $delay $sink]} { set worst [expr {max($worst, [dict get $delay $sink])}] }
  }
  return $worst
}

proc read_totals {path} {
  set units {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3}
  set cscale 1.0
  set rscale 1.0
  set names [dict create]
  set result [dict create]
  set section ""
  set source [open $path r]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      *C_UNIT { set cscale [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}] }
      *R_UNIT { set rscale [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}] }
      *NAME_MAP { set section map }
      *PORTS { set section ports }
      *D_NET {
        set key [lindex $words 1]
        set net $key
        if {[dict exists $names $net]} { set net [dict get $names $net] }
        set net [plain $net]
        set total [expr {[lindex $words 2] * $cscale}]
        set sum 0.0
        set driver ""
        set sinks {}
        set pins [dict create]
        set caps [dict create]
        set edges {}
        set section net
      }
      *CONN { set section conn }
      *CAP { set section cap }
      *RES { set section res }
      *END {
        dict set result $net [list $total $sum [elmore $driver $sinks $caps $edges]]
        set section ""
      }
      default {
        switch -- $section {
          map { dict set names [lindex $words 0] [lindex $words 1] }
          conn {
            set node [lindex $words 1]
            set direction [lindex $words 2]
            dict set pins $node 1
            if {([lindex $words 0] eq "*I" && $direction eq "O") || ([lindex $words 0] eq "*P" && $direction eq "I")} {
              set driver $node
            } else {
              lappend sinks $node
            }
          }
          cap {
            # Coupling lines name either net first: keep the end on this net.
            set node [lindex $words 1]
            if {[llength $words] == 4 && ![string match "$key:*" $node] && ![dict exists $pins $node]} {
              set node [lindex $words 2]
            }
            set value [expr {[lindex $words end] * $cscale}]
            dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
          }
          res {
            set r [expr {[lindex $words 3] * $rscale}]
            set sum [expr {$sum + $r}]
            lappend edges [lindex $words 1] [lindex $words 2] $r
          }
        }
      }
    }
  }
  close $source
  if {[dict size $result] == 0} { fail "no nets in $path" }
  return $result
}

proc quantile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {int($fraction * ([llength $values] - 1) + 0.5)}]
}

# Bin the nets by class
proc bin_name {kind low high} {
  if {$high > 1e8} { return "$kind ${low}+ um" }
  return "$kind $low-$high um"
}

set class_order {all}
foreach kind {clock signal} {
  lappend class_order $kind
  if {$kind eq "signal"} { lappend class_order "signal fanout 1" "signal fanout 2-3" "signal fanout 4-8" }
  foreach {low high} {0 20 20 100 100 300 300 1000 1000 1e9} { lappend class_order [bin_name $kind $low $high] }
  foreach layer {Metal2 Metal3 Metal4 Metal5} { lappend class_order "$kind mostly $layer" }
}

proc classes {kind loads length top share} {
  set names [list all $kind]
  if {$kind eq "signal"} {
    if {$loads <= 1} {
      lappend names "signal fanout 1"
    } elseif {$loads <= 3} {
      lappend names "signal fanout 2-3"
    } else {
      lappend names "signal fanout 4-8"
    }
  }
  foreach {low high} {0 20 20 100 100 300 300 1000 1000 1e9} {
    if {$length >= $low && $length < $high} { lappend names [bin_name $kind $low $high] }
  }
  if {$length >= 100 && $share >= 0.6} { lappend names "$kind mostly $top" }
  return $names
}

proc report_ratios {label reference estimate} {
  global nets
  set ratios [dict create]
  set matched 0
  dict for {net data} $nets {
    if {![dict exists $reference $net] || ![dict exists $estimate $net]} continue
    lassign [dict get $reference $net] c_ref r_ref e_ref
    lassign [dict get $estimate $net] c_est r_est e_est
    if {$c_est <= 0 || $r_est <= 0} continue
    incr matched
    set delay [expr {$e_est > 0 ? $e_ref / $e_est : ""}]
    foreach class [classes {*}$data] {
      dict lappend ratios $class [list [expr {$c_ref / $c_est}] [expr {$r_ref / $r_est}] $delay]
    }
  }
  puts "rc-compare: $label, $matched nets matched, ratio sign-off / estimate, median \[10%-90%\]"
  puts [format "rc-compare: %-24s %6s  %-18s %-18s %-18s" class nets capacitance resistance elmore]
  foreach class $::class_order {
    if {![dict exists $ratios $class]} continue
    set rows [dict get $ratios $class]
    set text [format "rc-compare: %-24s %6d" $class [llength $rows]]
    foreach column {0 1 2} {
      set values {}
      foreach row $rows {
        if {[lindex $row $column] ne ""} { lappend values [lindex $row $column] }
      }
      if {[llength $values] == 0} {
        append text [format "  %-18s" -]
        continue
      }
      append text [format "  %5.2f \[%4.2f-%4.2f\]  " [quantile $values 0.5] [quantile $values 0.1] [quantile $values 0.9]]
    }
    puts $text
  }
  if {$matched < 0.95 * [dict size $nets]} { fail "$label: only $matched of [dict size $nets] nets matched" }
}

# Read sign-off's extraction
puts "rc-compare: reading $::env(RC_SPEF)"
set reference [read_totals $::env(RC_SPEF)]
puts "rc-compare: [dict size $reference] nets in sign-off's SPEF"

# Estimate with each parasitics file and compare
set index 0
foreach rc_file $::env(RC_FILES) {
  incr index
  puts "rc-compare: estimating with $rc_file"
  source $rc_file
  foreach mode {global_routing placement} {
    set spef [file join $out "estimate_${index}_$mode.spef"]
    estimate_parasitics -$mode -spef_file $spef
    if {![file exists $spef]} { fail "estimate_parasitics wrote no $spef" }
    report_ratios "[file tail $rc_file], -$mode" $reference [read_totals $spef]
  }
}
puts "rc-compare: PASS"
