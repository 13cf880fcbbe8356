# The register files have no layout; a partition's GDS comes from its own finish stage.
# The partitions' layouts come from the flow folder of the grade being built; the ECO, which
# reads no grade settings, takes the release's.
proc write_final_views {results platform_dir partitions {flow_dir build/flow}} {
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v
  write_spef $results/final.spef

  set gds_files [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
  foreach partition $partitions {
    lappend gds_files $flow_dir/$partition/final.gds
  }
  write_level_gds $platform_dir/KLayout/asap7.lyt $gds_files {fakeregfile_128x64} $partitions \
    $results/final.gds
}
