package smoke_pkg;

  typedef struct {
    longint     cycle;
    bit         cand;
    bit [5:0]   cand_slot;
    bit [127:0] cand_rec;
    bit         beg;
    bit [5:0]   beg_slot;
    bit [31:0]  beg_tmax;
    bit         fin;
    bit [5:0]   end_slot;
  } word_t;

  longint cycle;
  bit     stall [4];
  bit     free_valid [4];
  bit [5:0] free_slot [4];
  bit     perr [4];
  bit [3:0] perr_code [4];
  bit [5:0] perr_slot [4];
  word_t  words [4][$];

endpackage
