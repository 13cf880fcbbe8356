# tclsh checks/kept/break_netlist.tcl NETLIST OUT CASE CELL [PIN NET_OF_PIN]
# Writes a netlist with one fault at a kept cell, for the cases of the kept-cell check:
#   remove    the cell is taken out
#   unread    the cell's output goes to a net that nothing reads, as when synthesis takes a
#             tie's constant to its loads or merges a decode into its fan-out
#   reconnect the cell's PIN moves to the net of NET_OF_PIN (CELL/PIN form)

lassign $argv netlist out case cell pin other
set file [open $netlist r]
set text [read $file]
close $file

# the cell's statement, from its type to its semicolon
set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $cell]
if {![regexp -indices "\\n\\s*\[A-Za-z0-9_\]+\\s+\\\\$escaped\\s+\\(\[^;\]*;" $text range]} {
  puts "no cell $cell in $netlist"
  exit 1
}
set statement [string range $text {*}$range]

proc pin_net {statement pin} {
  if {![regexp "\\.$pin\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> net]} {
    puts "no pin $pin on the cell"
    exit 1
  }
  return $net
}

switch $case {
  remove {
    set statement "\n"
  }
  unread {
    set output [lindex [regexp -inline {\.(Y|H|L)\(} $statement] 1]
    regsub "\\.$output\\(\[^()\]*\\)" $statement ".$output\(kept_case_unread\)" statement
  }
  reconnect {
    lassign [split $other /] other_cell other_pin
    set other_escaped [string map {. \\. [ \\[ ] \\] $ \\$} $other_cell]
    if {![regexp "\\\\$other_escaped\\s+\\(\[^;\]*;" $text other_statement]} {
      puts "no cell $other_cell in $netlist"
      exit 1
    }
    set net [pin_net $other_statement $other_pin]
    pin_net $statement $pin
    regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement
  }
  default {
    puts "unknown case $case"
    exit 1
  }
}

set file [open $out w]
puts -nonewline $file [string replace $text {*}$range $statement]
close $file
