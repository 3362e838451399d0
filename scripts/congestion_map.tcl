#!/usr/bin/env tclsh
# ==============================================================================
# congestion_map.tcl
# Picture of global-route overflow over the macros
# ==============================================================================
# Usage: congestion_map.tcl REPORT DEF PICTURE

lassign $argv report_file def_file picture_file
if {$picture_file eq ""} {
  puts stderr "Usage: congestion_map.tcl REPORT DEF PICTURE"
  exit 1
}

# Die and SRAM macros from the DEF
set macro_sizes {
  sky130_sram_2kbyte_1rw1r_32x512_8 {683.1 416.54}
  sky130_sram_1kbyte_1rw1r_32x256_8 {479.78 397.5}
}
set input [open $def_file r]
set macros {}
set die_width 0
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> width height]} {
    set die_width  [expr {$width / 1000.0}]
    set die_height [expr {$height / 1000.0}]
  }
  if {[regexp {^\s*- \S+ (sky130_sram_\S+) \+ (?:FIXED|FIRM|PLACED) \( ([0-9]+) ([0-9]+) \)} $line -> master x y]} {
    lappend macros [list {*}[dict get $macro_sizes $master] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {[string match "NETS *" $line]} {
    break
  }
}
close $input
if {$die_width == 0 || [llength $macros] != 14} {
  puts stderr "FAIL die or 14 macros not found in $def_file"
  exit 1
}

# Overflow summed over layers in tiles of 10 um
set tile 10.0
set columns [expr {int($die_width / $tile) + 1}]
set rows    [expr {int($die_height / $tile) + 1}]
array set overflow {}
set input [open $report_file r]
set congestion ""
set markers 0
while {[gets $input line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> value]} {
    set congestion $value
  } elseif {$congestion ne "" && [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set column [expr {int(($x0 + $x1) / 2 / $tile)}]
    set row    [expr {int(($y0 + $y1) / 2 / $tile)}]
    set key $column,$row
    if {![info exists overflow($key)]} {
      set overflow($key) 0
    }
    incr overflow($key) $congestion
    set congestion ""
    incr markers
  }
}
close $input
if {$markers == 0} {
  puts stderr "FAIL no overflow marker read from $report_file"
  exit 1
}

# Colour scale up to the 98th percentile
set values [lsort -integer [lmap key [array names overflow] {set overflow($key)}]]
set scale [lindex $values [expr {int(0.98 * ([llength $values] - 1))}]]

proc inside_macro {macros x y} {
  foreach macro $macros {
    lassign $macro width height x0 y0
    if {$x >= $x0 && $x < $x0 + $width && $y >= $y0 && $y < $y0 + $height} {
      return 1
    }
  }
  return 0
}

# Rows of RGB pixels, north at the top
set raw ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  append raw [binary format c 0]
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    if {[info exists overflow($key)]} {
      set level [expr {min(1.0, $overflow($key) / double($scale))}]
      append raw [binary format ccc 255 [expr {int(220 * (1.0 - $level))}] 0]
    } elseif {[inside_macro $macros $x $y]} {
      append raw [binary format ccc 150 150 150]
    } else {
      append raw [binary format ccc 245 245 245]
    }
  }
}

# PNG with one compressed image chunk
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND ""]
set output [open $picture_file wb]
puts -nonewline $output $png
close $output
puts "$picture_file: $markers overflow markers, $columns x $rows tiles of $tile um, scale $scale tracks"
