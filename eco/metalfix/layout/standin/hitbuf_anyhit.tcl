# Stand-in reconnections on the released any-hit partition, as for the bank.
set spare_tie_pattern *
swap_pins _05974_ A B
swap_pins _05977_ A B
move_loads_to_spare_tie _09266_ H tiehi
