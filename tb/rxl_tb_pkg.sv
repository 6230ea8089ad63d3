// =============================================================================
// rxl_tb_pkg.sv: testbench constants, payloads and records
// =============================================================================

package rxl_tb_pkg;

  // ---------------------------------------------------------------------------
  // Classes and sizes
  // ---------------------------------------------------------------------------
  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;
  localparam int DAT = 3;

  localparam int MAX_QUEUES = 24;
  localparam int CHANNELS   = 32;
  localparam int MAX_ID     = 65536;
  localparam int FILE_IDS   = 16384;
  localparam int CASE_WORDS = 16384;

  localparam int CAPACITY [4] = '{512, 512, 512, 256};

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_CTRL     = 12'h004;
  localparam logic [11:0] A_STATUS   = 12'h008;
  localparam logic [11:0] A_ERROR    = 12'h00C;
  localparam logic [11:0] A_CREDITS  = 12'h010;
  localparam logic [11:0] A_MASK_REQ = 12'h020;
  localparam logic [11:0] A_MASK_SNP = 12'h024;
  localparam logic [11:0] A_LOAD     = 12'h028;
  localparam logic [11:0] A_IN       = 12'h040;
  localparam logic [11:0] A_OUT      = 12'h050;
  localparam logic [11:0] A_QMAP     = 12'h080;

  localparam logic [31:0] ID_VALUE   = 32'h5258_4C01;

  // ---------------------------------------------------------------------------
  // Message states
  // ---------------------------------------------------------------------------
  localparam byte ST_FREE     = 0;
  localparam byte ST_PENDING  = 1;
  localparam byte ST_ARRIVED  = 2;
  localparam byte ST_ACCEPTED = 3;
  localparam byte ST_DROPPED  = 4;
  localparam byte ST_LOST     = 5;

  // ---------------------------------------------------------------------------
  // Slot placement
  // ---------------------------------------------------------------------------
  localparam logic [1:0] POS_ANY   = 2'd0;
  localparam logic [1:0] POS_ALONE = 2'd1;
  localparam logic [1:0] POS_SLOT1 = 2'd2;
  localparam logic [1:0] POS_FIRST = 2'd3;

  typedef struct packed {
    logic [127:0] data;
    logic [23:0]  id;
    logic [7:0]   gap;
    logic [1:0]   pos;
    logic         nocredit;
    logic         credit;
    logic         arrival;
    logic [1:0]   cls;
    logic [4:0]   chan;
    logic [1:0]   chunk;
  } slot_t;

  typedef struct packed {
    logic [23:0]  id;
    logic [23:0]  inner;
    logic [1:0]   inner_at;
    logic [7:0]   gap;
    logic [1:0]   pos;
    logic [1:0]   mid_pos;
    logic [1:0]   last_pos;
    logic         drop;
    logic         raw;
    logic         raw_credit;
    logic [1:0]   chunk;
  } msg_t;

  // ---------------------------------------------------------------------------
  // Payloads
  // ---------------------------------------------------------------------------
  // Every slot carries its message id in bits [31:8], and the other bits are a
  // hash of the id, so that any bit that is lost or swapped shows.
  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x ^ 32'h9E37_79B9;
    h = (h ^ (h >> 16)) * 32'h85EB_CA6B;
    h = (h ^ (h >> 13)) * 32'hC2B2_AE35;
    return h ^ (h >> 16);
  endfunction

  function automatic logic [127:0] header_data(input int unsigned id,
                                               input logic [4:0] opcode,
                                               input logic [1:0] wait_field);
    logic [31:0] seed;
    seed = id * 8;
    return {mix32(seed + 3), mix32(seed + 2), mix32(seed + 1), id[23:0], ^id[23:0], wait_field, opcode};
  endfunction

  function automatic logic [127:0] chunk_data(input int unsigned id, input int chunk);
    logic [31:0] seed;
    logic [31:0] low;
    seed = id * 32 + chunk * 4 + 5;
    low  = mix32(seed);
    return {mix32(seed + 3), mix32(seed + 2), mix32(seed + 1), id[23:0], low[5:0], chunk[1:0]};
  endfunction

  function automatic string class_name(input int cls);
    case (cls)
      REQ:     return "Req";
      SNP:     return "Snp";
      RSP:     return "Rsp";
      default: return "Dat";
    endcase
  endfunction

endpackage
