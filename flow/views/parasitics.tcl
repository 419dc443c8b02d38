# Parasitics of the final database, extracted as sign-off extracts them

read_db $::env(VIEWS_ODB)

# Take each cut layer's resistance from the kit's technology LEF. The flow's RC settings
# replaced them in the database, and the extraction rules hold no via resistance
set lef [open $::env(VIEWS_TECH_LEF)]
set layer ""
set type ""
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} { set type "" }
  regexp {^\s+TYPE\s+(\S+)} $line -> type
  if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views: $layer $ohms ohm a cut"
  }
}
close $lef

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set nominal $::env(VIEWS_WORK)/nominal.spef
write_spef $nominal

# Write each corner's file with its capacitance scale in the header. The kit's rules are
# nominal, and sign-off spreads them by the kit's other rule sets, capacitance only
foreach {corner scale} $::env(VIEWS_CAP_SCALE) {
  set out $::env(VIEWS_DIR)/satuna_chip_$corner.spef
  puts "views: parasitics $out, capacitance times $scale"
  set from [open $nominal]
  set to [open $out w]
  while {[gets $from line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $to "*C_UNIT $scale PF"
      break
    }
    puts $to $line
  }
  if {[eof $from]} { error "views: no *C_UNIT 1 PF line in $nominal" }
  fcopy $from $to
  close $from
  close $to
}
file delete $nominal
