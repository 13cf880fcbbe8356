// rays per bank: 64, or 32 for the derivative, set on the compile line
`ifndef RAYS_PER_BANK
`define RAYS_PER_BANK 64
`endif

package hitbuf_pkg;

  // sizing
  localparam int RAYS_PER_BANK = `RAYS_PER_BANK;
  localparam int BANKS = 4;
  localparam int PORTS = 4;
  localparam int CAND_SLOTS = 4;
  localparam int TAGS = 128;

  // widths
  localparam int HIT_W = 136;
  localparam int REC_W = 128;
  localparam int ID_W = 8;
  localparam int SLOT_W = 6;
  localparam int CSLOT_W = 2;
  localparam int T_W = 32;
  localparam int TAG_W = 8;
  localparam int AH_REQ_W = 144;
  localparam int LIMIT_W = 7;

  // register files of a bank: two words per ray, addressed by the slot's low bits
  localparam int SLOT_ADDR_W = $clog2(RAYS_PER_BANK);
  localparam int BANK_REGFILE_WORDS = 2 * RAYS_PER_BANK;

  // hit record fields, bit positions in the 136-bit record
  localparam int HIT_ID_MSB = 135;
  localparam int HIT_ID_LSB = 128;
  localparam int HIT_OPAQUE = 127;
  localparam int HIT_T_MSB = 126;
  localparam int HIT_T_LSB = 95;
  localparam int HIT_U_MSB = 94;
  localparam int HIT_U_LSB = 79;
  localparam int HIT_V_MSB = 78;
  localparam int HIT_V_LSB = 63;
  localparam int HIT_PRIM_MSB = 62;
  localparam int HIT_PRIM_LSB = 34;
  localparam int HIT_INST_MSB = 33;
  localparam int HIT_INST_LSB = 10;
  localparam int HIT_GEOM_MSB = 9;
  localparam int HIT_GEOM_LSB = 0;

  // ray ID: bank in the top two bits, slot below
  localparam int ID_BANK_MSB = 7;
  localparam int ID_BANK_LSB = 6;

  // any-hit response kinds
  localparam logic [1:0] KIND_IGNORE = 2'd0;
  localparam logic [1:0] KIND_ACCEPT = 2'd1;
  localparam logic [1:0] KIND_ACCEPT_END = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // protocol error codes, as captured in the ERROR register
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_CAND_T = 4'd1;
  localparam logic [3:0] ERR_CAND_SLOT = 4'd2;
  localparam logic [3:0] ERR_END_SLOT = 4'd3;
  localparam logic [3:0] ERR_RSP_STALE = 4'd4;
  localparam logic [3:0] ERR_RSP_KIND = 4'd5;

  // scan chains per level; the top's ports carry every level's chains
  localparam int SCAN_BANK = 4;
  localparam int SCAN_ANYHIT = 2;
  localparam int SCAN_TOP_CLK = 3;
  localparam int SCAN_TOP_REG = 1;
  localparam int SCAN_TOP_OWN = SCAN_TOP_CLK + SCAN_TOP_REG;
  localparam int SCAN_ALL = SCAN_TOP_OWN + BANKS * SCAN_BANK + SCAN_ANYHIT;

  // register map, word addresses on rp_addr
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_ID = 8'h03;
  localparam logic [7:0] REG_CNT_CAND = 8'h10;
  localparam logic [7:0] REG_CNT_COMMIT = 8'h11;
  localparam logic [7:0] REG_CNT_CULL = 8'h12;
  localparam logic [7:0] REG_CNT_AHREQ = 8'h13;
  localparam logic [7:0] REG_CNT_IGNORE = 8'h14;
  localparam logic [7:0] REG_CNT_ACCEPT = 8'h15;
  localparam logic [7:0] REG_CNT_ACCEPT_END = 8'h16;
  localparam logic [7:0] REG_CNT_RSP_ERROR = 8'h17;
  localparam logic [7:0] REG_CNT_RET = 8'h18;
  localparam logic [7:0] REG_CNT_PERR = 8'h19;

endpackage
