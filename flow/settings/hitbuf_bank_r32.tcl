# 32-ray derivative: six 64-word register files; the release's bank settings hold otherwise

# outline, frozen once the trial placement and global route of the top and its trial power grid
# had passed: the release's sizing rule (flow/floorplan/hitbuf_bank.tcl) on the derivative's
# netlist of commit 6da394e, 1,666.2 um2 of cells and 1,404.5 um2 of register files at 52%, gave
# 143 rows by 2833 sites, 154.062 by 39.690 um, and the top 177.390 by 266.220 um.
set bank_rows 143
set bank_sites 2833
