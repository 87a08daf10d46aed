// Crosstrees-CGRA shared definitions
package cgra_pkg;

  // Lane modes
  localparam logic [1:0] LANE_W32 = 2'd0;
  localparam logic [1:0] LANE_W16 = 2'd1;
  localparam logic [1:0] LANE_W8  = 2'd2;

  // Element operations
  localparam logic [3:0] OP_PASS  = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SUB   = 4'd2;
  localparam logic [3:0] OP_ADDS  = 4'd3;
  localparam logic [3:0] OP_SUBS  = 4'd4;
  localparam logic [3:0] OP_MIN   = 4'd5;
  localparam logic [3:0] OP_MAX   = 4'd6;
  localparam logic [3:0] OP_ABS   = 4'd7;
  localparam logic [3:0] OP_AND   = 4'd8;
  localparam logic [3:0] OP_OR    = 4'd9;
  localparam logic [3:0] OP_XOR   = 4'd10;
  localparam logic [3:0] OP_SHL   = 4'd11;
  localparam logic [3:0] OP_SHRA  = 4'd12;
  localparam logic [3:0] OP_MUL   = 4'd13;
  localparam logic [3:0] OP_CMUL  = 4'd14;
  localparam logic [3:0] OP_CMULC = 4'd15;

  // Accumulator control
  localparam logic [1:0] ACC_NONE = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_ADD  = 2'd2;
  localparam logic [1:0] ACC_SUB  = 2'd3;

  // Switchbox sources
  localparam logic [2:0] SRC_LINK_LO  = 3'd0;
  localparam logic [2:0] SRC_LINK_HI  = 3'd1;
  localparam logic [2:0] SRC_RF_OWN   = 3'd2;
  localparam logic [2:0] SRC_RF_OTHER = 3'd3;
  localparam logic [2:0] SRC_BANK0_LO = 3'd4;
  localparam logic [2:0] SRC_BANK0_HI = 3'd5;
  localparam logic [2:0] SRC_BANK1_LO = 3'd6;
  localparam logic [2:0] SRC_BANK1_HI = 3'd7;

  // Bank operations
  localparam logic [2:0] BANK_NONE        = 3'd0;
  localparam logic [2:0] BANK_READ        = 3'd1;
  localparam logic [2:0] BANK_READ_HOLD   = 3'd2;
  localparam logic [2:0] BANK_WRITE       = 3'd3;
  localparam logic [2:0] BANK_PACK0       = 3'd4;
  localparam logic [2:0] BANK_PACK1       = 3'd5;
  localparam logic [2:0] BANK_WRITE_PACK0 = 3'd6;
  localparam logic [2:0] BANK_WRITE_PACK1 = 3'd7;

  // Context word: element fields, relative to the element's first bit
  localparam int PE_FIELD_BITS = 27;
  localparam int F_OP     = 0;
  localparam int F_LANE   = 4;
  localparam int F_SRC_A  = 6;
  localparam int F_SRC_B  = 9;
  localparam int F_RF_RA  = 12;
  localparam int F_RF_RB  = 16;
  localparam int F_RF_WE  = 20;
  localparam int F_RF_WA  = 21;
  localparam int F_ACC    = 25;

  // Context word: row fields
  localparam int F_BANK0 = 54;
  localparam int F_BANK1 = 57;
  localparam int F_PERM  = 60;
  localparam int F_EMIT  = 63;

  // Context lead, in cycles, at the tile's input registers
  localparam int CTX_LEAD = 7;

  // Load and read-back targets
  localparam logic [1:0] TGT_BANK0 = 2'd0;
  localparam logic [1:0] TGT_BANK1 = 2'd1;
  localparam logic [1:0] TGT_CTX   = 2'd2;
  localparam logic [1:0] TGT_REGS  = 2'd3;

endpackage
