// ============================================================================
// rxl_pkg.sv : receive buffer constants and helpers
// ============================================================================

package rxl_pkg;

  // ---------------------------------------------------------------- classes
  localparam logic [1:0] CLS_REQ = 2'd0;
  localparam logic [1:0] CLS_SNP = 2'd1;
  localparam logic [1:0] CLS_RSP = 2'd2;
  localparam logic [1:0] CLS_DAT = 2'd3;

  // ---------------------------------------------------------------- wait codes
  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_SNP  = 2'd1;
  localparam logic [1:0] WAIT_RSP  = 2'd2;
  localparam logic [1:0] WAIT_DAT  = 2'd3;

  // ---------------------------------------------------------------- fences
  localparam int FENCE_W = 11;
  localparam int PAIRS   = 5;

  localparam logic [2:0] PAIR_REQ_SNP = 3'd0;
  localparam logic [2:0] PAIR_REQ_RSP = 3'd1;
  localparam logic [2:0] PAIR_REQ_DAT = 3'd2;
  localparam logic [2:0] PAIR_SNP_RSP = 3'd3;
  localparam logic [2:0] PAIR_SNP_DAT = 3'd4;

  // ---------------------------------------------------------------- error bits
  localparam int ERR_OVF   = 0;
  localparam int ERR_FRAME = 4;
  localparam int ERR_SAT   = 8;
  localparam int ERR_QMAP  = 12;
  localparam int ERR_W     = 13;

  // ---------------------------------------------------------------- register file
  localparam logic [31:0] ID_VALUE = 32'h5258_4C01;

  // Entries of each class, also the reset value of LINK_CREDITS
  function automatic logic [9:0] capacity(input logic [1:0] cls);
    logic [9:0] entries;
    if (cls == CLS_DAT) begin
      entries = 10'd256;
    end else begin
      entries = 10'd512;
    end
    return entries;
  endfunction

  // Pair of a waiting class and the class it names; wait must be legal for cls
  function automatic logic [2:0] pair_of(input logic [1:0] cls, input logic [1:0] wait_cls);
    logic [2:0] pair;
    if (cls == CLS_SNP) begin
      pair = (wait_cls == WAIT_RSP) ? PAIR_SNP_RSP : PAIR_SNP_DAT;
    end else begin
      pair = {1'b0, wait_cls} - 3'd1;
    end
    return pair;
  endfunction

  function automatic logic [1:0] pair_named(input logic [2:0] pair);
    logic [1:0] named;
    case (pair)
      PAIR_REQ_SNP: named = CLS_SNP;
      PAIR_REQ_RSP: named = CLS_RSP;
      PAIR_SNP_RSP: named = CLS_RSP;
      default:      named = CLS_DAT;
    endcase
    return named;
  endfunction

  function automatic logic [1:0] pair_waiter(input logic [2:0] pair);
    logic [1:0] waiter;
    if (pair >= PAIR_SNP_RSP) begin
      waiter = CLS_SNP;
    end else begin
      waiter = CLS_REQ;
    end
    return waiter;
  endfunction

endpackage
