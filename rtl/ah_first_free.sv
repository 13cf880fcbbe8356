module ah_first_free
  import hitbuf_pkg::*;
(
  input  logic [TAGS-1:0] free,
  output logic            found,
  output logic [TAGS-1:0] first
);

  localparam int GROUP = 8;
  localparam int GROUPS = TAGS / GROUP;

  // lowest free index as a one-hot word, searched in groups of eight so the
  // result needs no binary decode on its way back into the tag flops
  logic [GROUPS-1:0] group_free;
  logic [GROUPS-1:0] group_below;
  logic [TAGS-1:0]   local_below;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free[g * GROUP +: GROUP];
    end
  end

  // any free group below each group
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = seen;
      seen = seen | group_free[g];
    end
  end

  // any free index below each index within its group
  always_comb begin
    logic seen;
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        local_below[g * GROUP + i] = seen;
        seen = seen | free[g * GROUP + i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      first[i] = free[i] & ~local_below[i] & ~group_below[i / GROUP];
    end
  end

  assign found = |group_free;

endmodule
