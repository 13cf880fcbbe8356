# The level's netlist comes first, then its partitions'. The reports' chains, taken in order,
# meet scan_in from bit 0 up.
lassign $argv level out_dir netlists reports clocks

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# modules, their cells and their ports
set modules {}
foreach netlist $netlists {
  set text [read_file $netlist]
  if {![regexp {(?n)^module\s+(\S+)} $text -> module]} {
    error "$netlist holds no module"
  }
  lappend modules $module
  set ports($module) {}
  foreach {- direction range name} [regexp -all -inline {(?n)^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    lappend ports($module) [list $direction [string trim $range] $name]
  }
  set masters($module) [regexp -all -inline {(?n)^\s*([A-Za-z]\w*)\s+\S+\s+\(} $text]
}

proc count_cells {module pattern} {
  global masters modules
  set count 0
  foreach {- master} $masters($module) {
    if {[string match $pattern $master]} {
      incr count
    } elseif {$master in $modules} {
      incr count [count_cells $master $pattern]
    }
  }
  return $count
}

set flops [count_cells $level SDFH*]
# register files of every size, 128 words in the release and 64 in the derivative's banks
set macros [count_cells $level fakeregfile_*]

# chain lengths, as stitched
set lengths {}
foreach report $reports {
  foreach {- length} [regexp -all -inline {(?n)^chain\s+\d+\s+\S+\s+(\d+) flops} [read_file $report]] {
    lappend lengths $length
  }
}

set scan_width 0
foreach port $ports($level) {
  lassign $port direction range name
  if {$name eq "scan_in"} {
    set scan_width [expr {$range eq "" ? 1 : [lindex [split [string trim $range {[]}] :] 0] + 1}]
  }
}
if {$scan_width != [llength $lengths]} {
  error "$level has $scan_width scan inputs, but the stitch reports list [llength $lengths] chains"
}

# level constants
set constants "localparam string LEVEL = \"$level\";\n"
append constants "localparam int CHAINS = [llength $lengths];\n"
append constants "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append constants "localparam int FLOPS = $flops;\n"
append constants "localparam int MACROS = $macros;\n"
write_file $out_dir/scan_flush_level.svh $constants

# the instance
# Clocks run together, each chain staying on one of them. Resets are held inactive so that
# only scan_en keeps the macros' enables low; every other input is held at 0.
set connections {}
foreach port $ports($level) {
  lassign $port direction range name
  if {$name in {scan_en scan_in scan_out} || $name in $clocks} {
    set signal [expr {$name in $clocks ? "clk" : $name}]
  } elseif {$direction eq "output"} {
    set signal ""
  } elseif {[string match *rst_n $name]} {
    set signal "'1"
  } else {
    set signal "'0"
  }
  lappend connections "  .$name\($signal\)"
}
write_file $out_dir/scan_flush_dut.svh "$level dut (\n[join $connections ",\n"]\n);\n"

# clock gates
# The kit's model covers ICGx1 alone; the tree builder sizes gates up, so each other size used
# gets a shell around it.
set gates {}
foreach module $modules {
  foreach {- master} $masters($module) {
    if {[string match ICG* $master] && $master ne "ICGx1_ASAP7_75t_R" && $master ni $gates} {
      lappend gates $master
    }
  }
}
set shells ""
foreach gate [lsort $gates] {
  append shells "module $gate (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
  append shells "  ICGx1_ASAP7_75t_R gate (.CLK, .ENA, .SE, .GCLK);\n"
  append shells "endmodule\n\n"
}
write_file $out_dir/clock_gates.sv $shells

puts "scan bench of $level: [llength $lengths] chains, $flops flops, $macros macros, [llength $gates] clock gate sizes besides ICGx1"
