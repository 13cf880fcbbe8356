# Runs one rule's script, so that a rule that cannot run still prints its MISS line.
lassign $argv rule script
if {[catch {source $script} message]} {
  puts "MISS  $rule: could not run: [lindex [split $message \n] 0]"
  exit 1
}
