package vrf_top_pkg;

  // command op codes
  localparam logic [3:0] OP_READ       = 4'd0;
  localparam logic [3:0] OP_SLIDE_UP   = 4'd1;
  localparam logic [3:0] OP_SLIDE_DOWN = 4'd2;
  localparam logic [3:0] OP_GATHER     = 4'd3;
  localparam logic [3:0] OP_COMPRESS   = 4'd4;
  localparam logic [3:0] OP_LOAD       = 4'd5;
  localparam logic [3:0] OP_STORE      = 4'd6;

  // Store groups in flight or waiting at the store port. A read decided in
  // cycle X can only be counted free again in cycle X+7, so seven keep a store
  // at one group a cycle while store_ready stays high.
  localparam int STORE_DEPTH = 7;

  // permute-class commands that may wait behind the one in the slot
  localparam int WAITS = 3;

  // open source reads the sequencer reports to the hazard check
  localparam int SEQ_READS = 11 + 2 * WAITS;

  // crossbar window of a destination part
  localparam logic [1:0] WINDOW_NONE  = 2'd0;
  localparam logic [1:0] WINDOW_CUR   = 2'd1;
  localparam logic [1:0] WINDOW_PREV  = 2'd2;
  localparam logic [1:0] WINDOW_PREV2 = 2'd3;

  // what one sequencer cycle sent to the up bus and what its slot output needs
  typedef struct packed {
    logic       valid;
    logic [3:0] op;
    logic [4:0] group;
    logic [5:0] vd;
    logic [1:0] eew;
    logic [4:0] shift;
    logic [1:0] low_from;
    logic [1:0] high_from;
    logic       cur_pair;
    logic       data_arrive;
    logic       data_pair;
    logic       store_arrive;
    logic       store_pair;
    logic [3:0] mask_arrive;
    logic [3:0] mask_local;
    logic       mask_first;
    logic       mask_buffer;
    logic       buffer;
  } beat_t;

endpackage
