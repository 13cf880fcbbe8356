# The partitions are frozen: every partition file that rev B's sign-off or the ECO reads has the
# content of the one that rev A used. Sign-off's report lists each input it read with its SHA-256;
# the ECO's stages list theirs in reports/inputs.sha256; the top's route stamp lists the views
# that rev A's layout was built with.
package require json

set partitions $::env(PARTITIONS)
set rev_a_report $::env(REVA_REPORT)
set rev_b_report $::env(REVB_REPORT)
set eco_manifest $::env(ECO_MANIFEST)
set rev_a_stamp $::env(REVA_STAMP)

proc report_inputs {file} {
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report inputs] || [dict size [dict get $report inputs]] == 0} {
    error "$file lists no inputs"
  }
  return [dict get $report inputs]
}

# lines of sha256sum: hash, two spaces, path
proc sum_lines {file} {
  set sums {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash path]} {
      error "$file: unparsed line: $line"
    }
    if {[dict exists $sums $path] && [dict get $sums $path] ne $hash} {
      error "$file: $path has two contents"
    }
    dict set sums $path $hash
  }
  close $channel
  return $sums
}

proc partition_of {path} {
  foreach partition $::partitions {
    if {[string match build/flow/$partition/* $path]} {
      return $partition
    }
  }
  return ""
}

set rev_a [report_inputs $rev_a_report]
set rev_b [report_inputs $rev_b_report]
set eco [sum_lines $eco_manifest]
set stamp [sum_lines $rev_a_stamp]

set differences {}

# rev B's sign-off against rev A's: LEF, GDS and Liberty of each partition
set signoff_files 0
foreach partition $partitions {
  foreach kind {lef gds lib} {
    set found 0
    dict for {path hash} $rev_b {
      if {[partition_of $path] ne $partition || [file extension $path] ne ".$kind"} {
        continue
      }
      incr found
      incr signoff_files
      if {![dict exists $rev_a $path]} {
        lappend differences "rev A's sign-off read no $path"
      } elseif {[dict get $rev_a $path] ne $hash} {
        lappend differences "$path differs between the sign-off runs"
      }
    }
    if {$found == 0} {
      lappend differences "rev B's sign-off read no $kind of $partition"
    }
  }
}

# the ECO's own reads: Liberty against rev A's layout, GDS against rev A's sign-off
set eco_files 0
dict for {path hash} $eco {
  set partition [partition_of $path]
  if {$partition eq ""} {
    continue
  }
  incr eco_files
  if {[file extension $path] eq ".gds"} {
    set reference $rev_a
    set source "rev A's sign-off"
  } else {
    set reference $stamp
    set source "rev A's layout"
  }
  if {![dict exists $reference $path]} {
    lappend differences "the ECO read $path, which $source did not"
  } elseif {[dict get $reference $path] ne $hash} {
    lappend differences "the ECO read another $path than $source"
  }
}
foreach partition $partitions {
  foreach kind {lib gds} {
    set found 0
    dict for {path hash} $eco {
      if {[partition_of $path] eq $partition && [file extension $path] eq ".$kind"} {
        incr found
      }
    }
    if {$found == 0} {
      lappend differences "the ECO lists no $kind of $partition"
    }
  }
}

if {[llength $differences] == 0} {
  puts "pass  partitions frozen: $signoff_files files of rev B's sign-off and $eco_files of the ECO equal rev A's ([join $partitions {, }]: LEF, GDS, Liberty)"
  exit 0
}
puts "MISS  partitions frozen: [join [lrange $differences 0 4] {; }]"
exit 1
