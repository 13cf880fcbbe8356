# Stand-in reconnections on the released tops of both revisions, as for the bank.
set spare_tie_pattern *
swap_pins _19255_ A B
swap_pins _19267_ A B
move_loads_to_spare_tie {u_dupd.dupd_id[14]$_DFF_P__9786} H tiehi
