# A top whose clock net to one partition's clk pin is slow: every resistor of that net in the
# top's parasitics is scaled up, so every register of that partition copy gets its clock late.
# Reads SOURCE (a top's folder with final.v and final.spef) and INSTANCE (u_bank0), and writes
# final.v and the edited final.spef to RESULTS.
set source $::env(SOURCE)
set instance $::env(INSTANCE)
set results $::env(RESULTS)

# Thirty times the resistance delays the bank's registers by about 65 ps at SS and 60 ps at FF
# on the release's layouts: past the skew limit at SS, and past the hold slack of the top's
# paths into the bank at FF.
set factor 30.0

# the net on the instance's clk pin
set channel [open $source/final.v]
set netlist [read $channel]
close $channel
if {![regexp "\\s$instance \\((.*?)\\);" $netlist -> connections]} {
  error "$source/final.v: no instance $instance"
}
if {![regexp {\.clk\((\S+?)\)} $connections -> clock_net]} {
  error "$source/final.v: no clk pin on $instance"
}

# the net's index in the parasitics' name map
set channel [open $source/final.spef]
set lines [split [read $channel] \n]
close $channel
set index ""
foreach line $lines {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> number name] && $name eq $clock_net} {
    set index $number
    break
  }
}
if {$index eq ""} {
  error "$source/final.spef: no net $clock_net in the name map"
}

# scale the resistors of that net's section
set in_net 0
set in_resistors 0
set resistors 0
set before 0.0
set after 0.0
set edited {}
foreach line $lines {
  if {[regexp {^\*D_NET (\S+) } $line -> net]} {
    set in_net [expr {$net eq $index}]
    set in_resistors 0
  } elseif {$in_net && $line eq "*RES"} {
    set in_resistors 1
  } elseif {$in_net && $line eq "*END"} {
    set in_net 0
    set in_resistors 0
  } elseif {$in_resistors && [regexp {^([0-9]+) (\S+) (\S+) (\S+)$} $line -> number from to ohms]} {
    set scaled [format "%.4f" [expr {$ohms * $factor}]]
    set before [expr {$before + $ohms}]
    set after [expr {$after + $scaled}]
    incr resistors
    set line "$number $from $to $scaled"
  }
  lappend edited $line
}
if {$resistors == 0} {
  error "$source/final.spef: no resistor on $clock_net"
}

file mkdir $results
file copy -force $source/final.v $results/final.v
set channel [open $results/final.spef w]
puts -nonewline $channel [join $edited \n]
close $channel
puts [format "%s/clk net %s: %d resistors, %.1f ohm made %.1f ohm" $instance $clock_net $resistors $before $after]
