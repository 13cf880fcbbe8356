set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# liberty by corner
# Flops and clock gates come from the RVT sequential library alone, so they stay RVT.
# The macros' files come last because the first file sets the units. The 64-word register file
# serves the derivative's banks.
foreach corner {SS FF} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend libs $lib_dir/fakeregfile_128x64.lib
  lappend libs $lib_dir/fakeregfile_64x64.lib
  set corner_libs($corner) $libs
}
set slow_libs $corner_libs(SS)
set fast_libs $corner_libs(FF)

# lef
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeregfile_64x64.lef]

# cells kept out of the netlist
# Fractional drives are the platform's own bar. Every flop must have an SDFH twin for the scan
# swap, so DFFHQx4 (Q output), falling-edge, set-reset and scan flops and latches are barred in
# synthesis; the inferred clock gate is ICGx1 alone.
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFL* SDFL* DFFASR* DHL* DLL*}
set dont_use_synthesis [concat $dont_use_layout {SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]

# the layout tool's own commands, behind the project's procedures
source tools/layout_commands.tcl
