module hitbuf
  import hitbuf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,

  // candidates from the four intersection pipes
  input  logic                     cand0_valid,
  output logic                     cand0_ready,
  input  logic [HIT_W-1:0]         cand0_hit,
  input  logic                     cand1_valid,
  output logic                     cand1_ready,
  input  logic [HIT_W-1:0]         cand1_hit,
  input  logic                     cand2_valid,
  output logic                     cand2_ready,
  input  logic [HIT_W-1:0]         cand2_hit,
  input  logic                     cand3_valid,
  output logic                     cand3_ready,
  input  logic [HIT_W-1:0]         cand3_hit,

  // ray begin and end
  input  logic                     ray_beg_valid,
  output logic                     ray_beg_ready,
  input  logic [T_W-1:0]           ray_beg_tmax,
  output logic [ID_W-1:0]          ray_beg_id,
  input  logic                     ray_end_valid,
  output logic                     ray_end_ready,
  input  logic [ID_W-1:0]          ray_end_id,

  // distance updates, one port per bank
  output logic                     dupd0_valid,
  output logic [ID_W-1:0]          dupd0_id,
  output logic [T_W-1:0]           dupd0_t,
  output logic                     dupd0_end,
  output logic                     dupd1_valid,
  output logic [ID_W-1:0]          dupd1_id,
  output logic [T_W-1:0]           dupd1_t,
  output logic                     dupd1_end,
  output logic                     dupd2_valid,
  output logic [ID_W-1:0]          dupd2_id,
  output logic [T_W-1:0]           dupd2_t,
  output logic                     dupd2_end,
  output logic                     dupd3_valid,
  output logic [ID_W-1:0]          dupd3_id,
  output logic [T_W-1:0]           dupd3_t,
  output logic                     dupd3_end,

  // any-hit bus to the shader
  output logic                     ah_req_valid,
  input  logic                     ah_req_ready,
  output logic [AH_REQ_W-1:0]      ah_req_data,
  input  logic                     ah_rsp_valid,
  output logic                     ah_rsp_ready,
  input  logic [TAG_W-1:0]         ah_rsp_tag,
  input  logic [1:0]               ah_rsp_kind,

  // return port to the shader register file
  output logic                     ret_valid,
  input  logic                     ret_ready,
  output logic [HIT_W-1:0]         ret_data,

  // register port on reg_clk, four-phase
  input  logic                     rp_req,
  input  logic                     rp_we,
  input  logic [7:0]               rp_addr,
  input  logic [31:0]              rp_wdata,
  output logic                     rp_ack,
  output logic [31:0]              rp_rdata,

  // scan: chains 0..2 top clk, 3 top reg_clk, 4..19 banks (4 each), 20..21 any-hit
  input  logic                     scan_en,
  input  logic [SCAN_ALL-1:0]      scan_in,
  output logic [SCAN_ALL-1:0]      scan_out
);
