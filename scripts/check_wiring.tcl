# ==============================================================================
# check_wiring.tcl
# Signal nets of the routed layout without wire
# ==============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# A named net is cut off for the bad-input run
if {[info exists ::env(LAYOUT_CUT_NET)]} {
  set cut [$block findNet $::env(LAYOUT_CUT_NET)]
  if {$cut eq "NULL"} {
    puts "FAIL net $::env(LAYOUT_CUT_NET) not found"
    exit 1
  }
  odb::dbWire_destroy [$cut getWire]
}

# Every signal net with two or more pins needs wire
set checked 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

puts "signal nets with two or more pins: $checked"
if {$checked == 0} {
  puts "FAIL no signal net found"
  exit 1
}
if {[llength $unrouted] > 0} {
  foreach name [lrange $unrouted 0 19] {
    puts "unrouted $name"
  }
  puts "FAIL [llength $unrouted] signal nets without wire"
  exit 1
}
puts "PASS every signal net is routed"
