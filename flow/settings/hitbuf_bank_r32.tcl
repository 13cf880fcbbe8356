# 32-ray derivative: six 64-word register files; the release's bank settings hold otherwise

# outline: the release's sizing rule on the derivative's netlist, until its outline is frozen
unset bank_rows bank_sites
