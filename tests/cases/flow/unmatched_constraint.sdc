source constraints/hitbuf_bank.sdc

# a port that the bank does not have
set_false_path -from [get_ports no_such_port]
