# Stand-in reconnections on the released bank, to prove the stages before the base with spare
# cells exists: two AND gates trade their input nets, and a tie's loads move to the nearest other
# tie of the same value. Each keeps the function.
set spare_tie_pattern *
swap_pins _17240_ A B
swap_pins _17242_ A B
move_loads_to_spare_tie _28506_ H tiehi
