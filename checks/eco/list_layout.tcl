# Lists one database's cells and clock nets, so that two databases can be compared in text.
# The router reads one database a session, so the start and the ECO's result are listed apart.
read_db $::env(LAYOUT)
set out $::env(LISTING)
file mkdir $out
set block [ord::get_db_block]

# cells with a signal pin: taps, fill and decaps have none
set cells [open $out/cells.tsv w]
set count 0
foreach inst [$block getInsts] {
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  puts $cells [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
  incr count
}
close $cells
if {$count == 0} {
  error "no cell with a signal pin in $::env(LAYOUT)"
}

# clock nets: their pins and every element of their routed wire
# The tree builder marks the nets that it builds, and the clock ports' nets, as clock nets.
proc wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set words {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        lappend words "path [[$decoder getLayer] getName] [$decoder getWireType]"
      } \
      $odb::dbWireDecoder_POINT {
        lappend words "point [$decoder getPoint]"
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend words "point [$decoder getPoint_ext]"
      } \
      $odb::dbWireDecoder_VIA {
        lappend words "via [[$decoder getVia] getName]"
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend words "via [[$decoder getTechVia] getName]"
      } \
      $odb::dbWireDecoder_RECT {
        lappend words "rect [$decoder getRect]"
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend words "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName] [$rule getWidth]"
      } \
      default {
        lappend words "element $opcode"
      }
  }
  return $words
}

set by_name {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set by_name [$net getName] $net
  }
}
set listing [open $out/clock_nets.txt w]
set clock_nets 0
set clock_ports 0
foreach name [lsort [dict keys $by_name]] {
  set net [dict get $by_name $name]
  incr clock_nets
  set pins {}
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
    incr clock_ports
  }
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $listing "net $name"
  foreach pin [lsort $pins] {
    puts $listing "  pin $pin"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $listing "  no wire"
  } else {
    foreach word [wire_text $wire] {
      puts $listing "  $word"
    }
  }
}
close $listing
if {$clock_nets == 0 || $clock_ports == 0} {
  error "$::env(LAYOUT) has $clock_nets clock nets and $clock_ports clock ports"
}
puts "listed $count cells and $clock_nets clock nets of $::env(LAYOUT)"
