# ============================================================================
# rename_modules.tcl
# Netlist copy with every module name suffixed
# ============================================================================

# Run as: tclsh tb/portcheck/rename_modules.tcl NETLIST COPY SUFFIX
# Both netlists of the port check hold modules of the same names, so each
# copy gets its own suffix before they are read together. Cells and macros
# are not modules of the netlist and keep their names.

lassign $argv netlist copy suffix

if {$suffix eq ""} {
  puts stderr "rename_modules: no suffix given"
  exit 1
}

set file [open $netlist]
set text [read $file]
close $file

# ----------------------------------------------------------------------------
# Module names
# ----------------------------------------------------------------------------

set names {}
foreach {all name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)\M} $text] {
  lappend names $name
}
if {[llength $names] != [regexp -all -line {^\s*module\s} $text]} {
  puts stderr "rename_modules: a module name in $netlist is not a plain identifier"
  exit 1
}
if {"rlm_top" ni $names} {
  puts stderr "rename_modules: no module rlm_top in $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Declarations and instances
# ----------------------------------------------------------------------------

# An instance line starts with its module name, followed by the instance
# name, which may be escaped.
set instances 0
foreach name $names {
  set declaration [format {^(\s*module\s+)%s\M} $name]
  set declared [regsub -all -line $declaration $text "\\1$name$suffix" text]
  if {$declared != 1} {
    puts stderr "rename_modules: module $name is declared $declared times"
    exit 1
  }
  set instance [format {^(\s*)%s(\s+[\\A-Za-z_])} $name]
  incr instances [regsub -all -line $instance $text "\\1$name$suffix\\2" text]
}

# Every module but the top must still be in use, under its new name only
foreach name $names {
  if {$name ne "rlm_top" && ![regexp -line [format {^\s*%s%s\s} $name $suffix] $text]} {
    puts stderr "rename_modules: no instance of $name left"
    exit 1
  }
  if {[regexp -line [format {^\s*%s\s+[\\A-Za-z_]} $name] $text]} {
    puts stderr "rename_modules: an instance of $name kept its name"
    exit 1
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "rename_modules: [llength $names] modules and $instances instances renamed to *$suffix in $copy"
