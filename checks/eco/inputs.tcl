# The ECO's inputs are the frozen RTL and rev A's routed top. Any RTL or test change for the ECO
# would be a patch in the ECO's folder that make applies to a copy; make eco applies none, so a
# patch there is a miss.
set commit $::env(FROZEN_COMMIT)
set rtl_dir $::env(RTL_DIR)
set flow_dir $::env(REVA_FLOW)
set stages $::env(REVA_STAGES)
set start_stage $::env(ECO_START_STAGE)
set eco_manifest $::env(ECO_MANIFEST)
set eco_scripts $::env(ECO_SCRIPTS)

set problems {}

proc file_hash {path} {
  return [lindex [exec sha256sum $path] 0]
}

# lines of sha256sum: hash, two spaces, path
proc sum_lines {file} {
  set sums {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> hash path]} {
      error "$file: unparsed line: $line"
    }
    dict set sums $path $hash
  }
  close $channel
  return $sums
}

# the RTL as committed at the freeze, file by file
set frozen {}
foreach path [split [exec git ls-tree -r --name-only $commit -- $rtl_dir] \n] {
  dict set frozen $path [lindex [exec git show $commit:$path | sha256sum] 0]
}
if {[dict size $frozen] == 0} {
  error "commit $commit has no file under $rtl_dir"
}

# the working tree's RTL against it, untracked files too
set present [lsort [glob -nocomplain -directory $rtl_dir -type f *]]
foreach path $present {
  if {![dict exists $frozen $path]} {
    lappend problems "$path is not in commit $commit"
  } elseif {[file_hash $path] ne [dict get $frozen $path]} {
    lappend problems "$path differs from commit $commit"
  }
}
dict for {path hash} $frozen {
  if {$path ni $present} {
    lappend problems "$path of commit $commit is missing"
  }
}

# rev A's synthesis read that RTL, and each later stage the output of the one before
set synth_sums [sum_lines $flow_dir/stamps/synth]
set synth_rtl 0
dict for {path hash} $synth_sums {
  if {[string match $rtl_dir/* $path]} {
    incr synth_rtl
    if {![dict exists $frozen $path]} {
      lappend problems "rev A's synthesis read $path, which commit $commit lacks"
    } elseif {$hash ne [dict get $frozen $path]} {
      lappend problems "rev A's synthesis read another $path than commit $commit"
    }
  }
}
if {$synth_rtl != [dict size $frozen]} {
  lappend problems "rev A's synthesis read $synth_rtl RTL files, commit $commit has [dict size $frozen]"
}

set previous [lindex $stages 0]
foreach stage [lrange $stages 1 end] {
  set output [expr {$previous eq "synth" ? "$flow_dir/synth.v" : "$flow_dir/$previous.odb"}]
  set sums [sum_lines $flow_dir/stamps/$stage]
  if {![dict exists $sums $output]} {
    lappend problems "rev A's $stage stamp lists no $output"
  } elseif {[dict get $sums $output] ne [file_hash $output]} {
    lappend problems "$output is not the one that rev A's $stage read"
  }
  set previous $stage
}

# the ECO's first stage read rev A's routed database
set start_database $flow_dir/$start_stage.odb
set start_hash [file_hash $start_database]
set eco_sums [sum_lines $eco_manifest]
set eco_start [lsearch -inline [dict keys $eco_sums] */start.odb]
if {$eco_start eq ""} {
  lappend problems "$eco_manifest lists no start database"
} elseif {[dict get $eco_sums $eco_start] ne $start_hash} {
  lappend problems "the ECO started from another database than $start_database"
}

# RTL or test patches for the ECO
set patches [glob -nocomplain -directory $eco_scripts -type f *.patch *.diff]
if {[llength $patches] > 0} {
  lappend problems "$eco_scripts holds [llength $patches] patches ([join $patches {, }]), which make eco does not apply"
}

if {[llength $problems] == 0} {
  puts "pass  ECO inputs: $rtl_dir equals commit $commit ([dict size $frozen] files), which rev A's synthesis read;\
$start_database ([string range $start_hash 0 11]) leads back to it stage by stage and is the ECO's start;\
no RTL or test patch in $eco_scripts"
  exit 0
}
puts "MISS  ECO inputs: [join [lrange $problems 0 4] {; }]"
exit 1
