# ============================================================================
# scan_chains.tcl
# Scan chains traced through the layout netlist
# ============================================================================

# Run as: tclsh tb/scan/scan_chains.tcl NETLIST STITCH_LOG RTL_FILES OUT_DIR
# Writes OUT_DIR/rlm_scan_chains.svh for the shift testbench and
# OUT_DIR/chains.rpt, and exits 1 on any FAIL line.

lassign $argv netlist_file stitch_log rtl_list out_dir
if {$out_dir eq ""} {
  puts stderr "usage: scan_chains.tcl NETLIST STITCH_LOG RTL_FILES OUT_DIR"
  exit 2
}

set chain_count 16
set failures 0

# Flop names without the escapes of the netlist and the stitch report
proc plain_name {name} {
  return [string map {"\\" ""} $name]
}

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set file [open $netlist_file]
set text [read $file]
close $file

set ports {}
foreach {all direction name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
  dict set ports $name $direction
}

set output_pins {X Y Q Q_N GCLK HI LO COUT SUM}

set instance_count 0
foreach statement [split $text ";"] {
  set statement [string trimleft $statement]
  if {![string match "sky130_fd_sc_hd__*" $statement]} {
    continue
  }
  set open [string first "(" $statement]
  regexp {^(\S+)\s+(\S+)} [string range $statement 0 [expr {$open - 1}]] all master name
  incr instance_count
  set cell($name) [regsub {^sky130_fd_sc_hd__(.*)_\d+$} $master {\1}]
  set pins [dict create]
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} \
      [string range $statement $open end]] {
    # An escaped name keeps its backslash, so a port bit never matches one
    set net [string trim $net]
    dict set pins $pin $net
    if {$pin in $output_pins} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) [list $name $pin]
    }
  }
  set connections($name) $pins
}
unset text

if {$instance_count == 0} {
  fail "no sky130_fd_sc_hd cell in $netlist_file"
  exit 1
}

proc kind_of {name} {
  set base $::cell($name)
  if {[regexp {^s(e)?df} $base]} {
    return scan_flop
  }
  if {[regexp {^e?df} $base]} {
    return flop
  }
  if {[regexp {^(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} $base]} {
    return buffer
  }
  if {[regexp {^(inv|clkinv|clkinvlp|bufinv)$} $base]} {
    return inverter
  }
  if {[regexp {^s?dlclkp$} $base]} {
    return clock_gate
  }
  if {$base eq "mux2"} {
    return mux
  }
  return logic
}

proc pin_net {name pin} {
  set pins $::connections($name)
  if {[dict exists $pins $pin]} {
    return [dict get $pins $pin]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Source of a net through buffers, inverters and clock gates: a port, a
# multiplexer or some other cell
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::ports $net]} {
      return [list port $net]
    }
    if {![info exists ::driver($net)]} {
      return [list none $net]
    }
    lassign $::driver($net) name pin
    switch [kind_of $name] {
      buffer - inverter {
        set net [pin_net $name A]
      }
      clock_gate {
        set net [pin_net $name CLK]
      }
      mux {
        return [list mux $name]
      }
      default {
        return [list cell $name]
      }
    }
  }
  return [list loop $net]
}

# The fabric clock mux passes fclk in operation and clk under test_mode
proc is_fabric_mux {name} {
  return [expr {[source_of [pin_net $name A0]] eq {port fclk}
    && [source_of [pin_net $name A1]] eq {port clk}
    && [source_of [pin_net $name S]] eq {port test_mode}}]
}

set scan_flops {}
set plain_flops {}
foreach name [array names cell] {
  switch [kind_of $name] {
    scan_flop {
      lappend scan_flops $name
    }
    flop {
      lappend plain_flops $name
    }
  }
}
set scan_flops [lsort $scan_flops]

set fabric_muxes {}
foreach name $scan_flops {
  set clock_pin [expr {[pin_net $name CLK] ne "" ? "CLK" : "CLK_N"}]
  set edge($name) [expr {$clock_pin eq "CLK" ? "rise" : "fall"}]
  set root [source_of [pin_net $name $clock_pin]]
  if {$root eq {port clk}} {
    set domain($name) core
  } elseif {[lindex $root 0] eq "mux" && [is_fabric_mux [lindex $root 1]]} {
    set domain($name) fabric
    if {[lindex $root 1] ni $fabric_muxes} {
      lappend fabric_muxes [lindex $root 1]
    }
  } else {
    set domain($name) unknown
    fail "clock of $name comes from $root, neither clk nor the fabric clock mux"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# Instance names of the synchronizer modules, read from the RTL
set sync_names {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "-*" $line]} {
    continue
  }
  set source [open $line]
  set rtl [read $source]
  close $source
  foreach {all instance} [regexp -all -inline \
      {\m(?:rlm_synchronizer|rlm_reset_synchronizer)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $rtl] {
    lappend sync_names $instance
  }
}
close $list_file

set first_stages {}
foreach name $scan_flops {
  foreach instance $sync_names {
    if {[regexp "(^\\\\|/)${instance}/stage1(\\\[\\d+\\\])?(\\\$|\$)" $name]} {
      lappend first_stages $name
    }
  }
}
if {[llength $sync_names] == 0} {
  fail "no synchronizer instance found in the RTL of $rtl_list"
}
if {[llength $first_stages] < [llength $sync_names]} {
  fail "[llength $first_stages] first-stage flops found for [llength $sync_names]\
    synchronizers ($sync_names)"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net through buffers and inverters, with the
# number of inversions on the way
proc scan_targets {net parity {depth 0}} {
  set found {}
  if {[regexp {^scan_out\[(\d+)\]$} $net all bit] && [dict exists $::ports scan_out]} {
    lappend found [list port $bit $parity]
  }
  if {$depth > 32 || ![info exists ::loads($net)]} {
    return $found
  }
  foreach load $::loads($net) {
    lassign $load name pin
    switch [kind_of $name] {
      scan_flop {
        if {$pin eq "SCD"} {
          lappend found [list flop $name $parity]
        }
      }
      buffer {
        if {$pin eq "A"} {
          lappend found {*}[scan_targets [pin_net $name X] $parity [expr {$depth + 1}]]
        }
      }
      inverter {
        if {$pin eq "A"} {
          lappend found {*}[scan_targets [pin_net $name Y] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

array set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops {}
  set from "scan_in\[$chain\]"
  set targets [scan_targets $from 0]
  set parity 0
  while {1} {
    if {[llength $targets] != 1} {
      fail "chain $chain: [llength $targets] scan inputs follow $from ([lrange $targets 0 3])"
      break
    }
    lassign [lindex $targets 0] kind name parity
    if {$kind eq "port"} {
      if {$name != $chain} {
        fail "chain $chain: leaves on scan_out\[$name\]"
      }
      if {$parity} {
        fail "chain $chain: inverted between scan_in\[$chain\] and scan_out\[$chain\]"
      }
      break
    }
    if {[info exists on_chain($name)]} {
      fail "chain $chain: returns to $name, which is on chain $on_chain($name)"
      break
    }
    set on_chain($name) $chain
    lappend flops [list $name $parity]
    set from [pin_net $name Q]
    set targets [scan_targets $from $parity]
  }
  lappend chains $flops
}

# ----------------------------------------------------------------------------
# Chain rules
# ----------------------------------------------------------------------------

set unchained {}
foreach name $scan_flops {
  if {![info exists on_chain($name)]} {
    lappend unchained $name
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, such as\
    [join [lmap name [lrange $unchained 0 2] {plain_name $name}] {, }]"
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops have no scan input, such as\
    [join [lmap name [lrange [lsort $plain_flops] 0 2] {plain_name $name}] {, }]"
}

set fabric_total 0
foreach name $scan_flops {
  if {$domain($name) eq "fabric"} {
    incr fabric_total
  }
}
if {$fabric_total == 0} {
  fail "no flop is clocked through the fabric clock mux, so the domains cannot be told apart"
}

set lengths {}
set leads {}
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set length [llength $flops]
  lappend lengths $length
  if {$length == 0} {
    lappend leads 0
    fail "chain $chain: no flop"
    continue
  }

  set domains {}
  set inversions 0
  set previous_parity 0
  set falling 0
  set rising_seen 0
  foreach item $flops {
    lassign $item name parity
    dict incr domains $domain($name)
    if {$parity != $previous_parity} {
      incr inversions
    }
    set previous_parity $parity
    if {$edge($name) eq "fall"} {
      incr falling
      if {$rising_seen} {
        fail "chain $chain: falling-edge flop $name follows a rising-edge flop and loses a bit"
      }
    } else {
      set rising_seen 1
    }
  }
  if {[dict size $domains] > 1} {
    fail "chain $chain: mixes clock domains ($domains)"
  }

  # Falling-edge flops at the head take their bit half a cycle early
  lappend leads [expr {$falling > 0 ? 1 : 0}]

  set last [lindex $flops end 0]
  if {$last in $first_stages} {
    fail "chain $chain: ends on the synchronizer first stage $last"
  }
  lappend table [list $chain $length [dict keys $domains] $falling $inversions [lindex $flops 0 0] $last]
}

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

set reported [dict create]
if {[file exists $stitch_log]} {
  set log [open $stitch_log]
  foreach line [split [read $log] "\n"] {
    if {[regexp {^\s*chain\s+(\d+)\s+(\d+) flops\s+\S+ um\s+ends on (\S+)} $line all chain length last]} {
      dict set reported $chain [list $length [plain_name $last]]
    }
  }
  close $log
}
if {[dict size $reported] != $chain_count} {
  fail "the stitch report in '$stitch_log' lists [dict size $reported] chains, not $chain_count"
} else {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $reported $chain] length last
    set flops [lindex $chains $chain]
    if {$length != [llength $flops]} {
      fail "chain $chain: [llength $flops] flops in the netlist, $length in the stitch report"
    } elseif {$last ne [plain_name [lindex $flops end 0]]} {
      fail "chain $chain: ends on [plain_name [lindex $flops end 0]], the stitch report says $last"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $out_dir
set report [open [file join $out_dir chains.rpt] w]
set header [format "%-5s  %6s  %-6s  %4s  %4s  %s" chain flops domain fall inv "last flop"]
puts $header
puts $report $header
foreach row $table {
  lassign $row chain length domains falling inversions first last
  set line [format "%5d  %6d  %-6s  %4d  %4d  %s" $chain $length [join $domains ,] $falling \
    $inversions [plain_name $last]]
  puts $line
  puts $report $line
}
set summary "[llength $scan_flops] scan flops ([expr {[llength $scan_flops] - $fabric_total}] core,\
  $fabric_total fabric), [llength $unchained] on no chain, [llength $first_stages] synchronizer\
  first stages, $instance_count cells"
puts $summary
puts $report $summary
foreach name $first_stages {
  puts $report "first stage [plain_name $name]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach item [lindex $chains $chain] {
    puts $report [format "flop %2d %6d %d %s" $chain [incr position] [lindex $item 1] \
      [plain_name [lindex $item 0]]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------

# A flop is reached from the testbench by its instance name, escaped as in
# the netlist
proc instance_path {name} {
  if {[string index $name 0] eq "\\"} {
    return "dut.$name .Q"
  }
  return "dut.$name.Q"
}

set max_length [tcl::mathfunc::max 1 {*}$lengths]
set include [open [file join $out_dir rlm_scan_chains.svh] w]
puts $include "// Written by tb/scan/scan_chains.tcl from $netlist_file"
puts $include ""
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int MAX_LENGTH  = $max_length;"
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $include "localparam int CHAIN_LEAD   \[CHAIN_COUNT\] = '{[join $leads {, }]};"
puts $include ""
puts $include "task automatic check_flops();"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach item [lindex $chains $chain] {
    lassign $item name parity
    puts $include "  check_flop($chain, [incr position], $parity, [instance_path $name]);"
  }
}
puts $include "endtask"
close $include

if {$failures > 0} {
  puts "scan chains: $failures FAIL lines"
  exit 1
}
puts "scan chains: PASS"
