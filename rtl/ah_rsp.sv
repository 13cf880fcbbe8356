module ah_rsp
  import hitbuf_pkg::*;
#(
  parameter int ENTRY_W = 42
) (
  input  logic               clk,
  input  logic               rst_n,

  // shader side
  input  logic               ah_rsp_valid,
  output logic               ah_rsp_ready,
  input  logic [TAG_W-1:0]   ah_rsp_tag,
  input  logic [1:0]         ah_rsp_kind,

  // tag check and table entry
  output logic               check_valid,
  output logic [TAG_W-1:0]   check_tag,
  input  logic               check_hit,
  input  logic [ENTRY_W-1:0] entry,

  // to the banks
  output logic [BANKS-1:0]   ahs_valid,
  output logic [SLOT_W-1:0]  ahs_slot [BANKS],
  output logic [CSLOT_W-1:0] ahs_cslot [BANKS],
  output logic [1:0]         ahs_kind [BANKS],
  output logic [T_W-1:0]     ahs_t [BANKS],

  // events
  output logic               ev_ignore,
  output logic               ev_accept,
  output logic               ev_accept_end,
  output logic               ev_rsp_error,
  output logic               ev_stale,
  output logic [TAG_W-1:0]   err_tag
);

  // ready is low only in reset
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign ah_rsp_ready = ready;

  // input registers
  // taken_ready keeps the ready that the response met, so a response
  // presented in the first cycle after reset is not taken
  logic             in_valid;
  logic             taken_ready;
  logic [TAG_W-1:0] in_tag;
  logic [1:0]       in_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      taken_ready <= 1'b0;
    end else begin
      in_valid <= ah_rsp_valid;
      taken_ready <= ready;
    end
  end

  always_ff @(posedge clk) begin
    in_tag <= ah_rsp_tag;
    in_kind <= ah_rsp_kind;
  end

  // check stage
  logic stale;
  logic rsp_error;

  // kind decode, kept for metal fixes
  logic       is_ignore;
  logic       is_accept;
  logic       is_accept_end;
  logic       is_error;
  logic [1:0] bank_kind;

  ah_kind_decode u_kind_decode (
    .kind          (in_kind),
    .is_ignore     (is_ignore),
    .is_accept     (is_accept),
    .is_accept_end (is_accept_end),
    .is_error      (is_error),
    .bank_kind     (bank_kind)
  );

  assign check_valid = in_valid & taken_ready;
  assign check_tag = in_tag;
  assign stale = check_valid & ~check_hit;
  assign rsp_error = check_hit & is_error;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ignore <= 1'b0;
      ev_accept <= 1'b0;
      ev_accept_end <= 1'b0;
      ev_rsp_error <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      ev_ignore <= check_hit & is_ignore;
      ev_accept <= check_hit & is_accept;
      ev_accept_end <= check_hit & is_accept_end;
      ev_rsp_error <= rsp_error;
      ev_stale <= stale;
    end
  end

  always_ff @(posedge clk) begin
    if (stale || rsp_error) begin
      err_tag <= in_tag;
    end
  end

  // table read stage
  // kind 3 on a valid tag goes to the bank as an ignore (the decode's bank
  // kind), so its candidate slot frees
  logic       read_valid;
  logic [1:0] read_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= check_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (check_hit) begin
      read_kind <= bank_kind;
    end
  end

  // entry fields: {bank, slot, candidate slot, t}
  logic [1:0]         entry_bank;
  logic [SLOT_W-1:0]  entry_slot;
  logic [CSLOT_W-1:0] entry_cslot;
  logic [T_W-1:0]     entry_t;

  assign {entry_bank, entry_slot, entry_cslot, entry_t} = entry;

  // response registers, one set per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_send
    logic load;

    assign load = read_valid & (entry_bank == 2'(b));

    ah_send u_send (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (load),
      .slot      (entry_slot),
      .cslot     (entry_cslot),
      .kind      (read_kind),
      .t         (entry_t),
      .ahs_valid (ahs_valid[b]),
      .ahs_slot  (ahs_slot[b]),
      .ahs_cslot (ahs_cslot[b]),
      .ahs_kind  (ahs_kind[b]),
      .ahs_t     (ahs_t[b])
    );
  end

endmodule
