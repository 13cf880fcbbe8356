// models of the kit cells that the kept modules instantiate, read in place from the platform;
// they carry a timescale and the RTL none, which is no fault here
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-Wno-TIMESCALEMOD
