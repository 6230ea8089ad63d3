// ============================================================================
// rxl_order.sv : fence issue counters per waiting pair and queue
// ============================================================================

module rxl_order
  import rxl_pkg::*;
#(
  parameter int QUEUES = 16,
  parameter int QW     = $clog2(QUEUES)
) (
  input  logic                        gclk,
  input  logic                        rst_n,

  input  logic [1:0]                  dec_vld,
  input  logic [1:0][1:0]             dec_cls,
  input  logic [1:0][QW-1:0]          dec_q,
  input  logic [1:0][1:0]             dec_wait,
  input  logic [1:0]                  dec_arrive,

  // named classes' messages of each queue from I1 until egress acceptance
  input  logic [QUEUES-1:0]           held_snp,
  input  logic [QUEUES-1:0]           held_rsp,
  input  logic [QUEUES-1:0]           held_dat,

  output logic [1:0][FENCE_W-1:0]     in_fence,
  output logic [1:0]                  in_mark
);

  logic [PAIRS-1:0][QUEUES-1:0][FENCE_W-1:0] issue;
  logic [PAIRS-1:0][QUEUES-1:0]              arrived;
  logic [3:1][QUEUES-1:0]                    held;

  // ==========================================================================
  // Slot matches per pair and queue
  // ==========================================================================
  logic [1:0]      waiter;
  logic [1:0][2:0] pair;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      waiter[s] = dec_vld[s] && dec_wait[s] != WAIT_NONE;
      pair[s]   = pair_of(dec_cls[s], dec_wait[s]);
    end
  end

  logic [PAIRS-1:0][QUEUES-1:0] wait0;
  logic [PAIRS-1:0][QUEUES-1:0] wait1;
  logic [PAIRS-1:0][QUEUES-1:0] arrive0;
  logic [PAIRS-1:0][QUEUES-1:0] arrive1;
  logic [PAIRS-1:0][QUEUES-1:0] pending;
  logic [PAIRS-1:0][QUEUES-1:0] mark0;
  logic [PAIRS-1:0][QUEUES-1:0] mark1;
  logic [PAIRS-1:0][QUEUES-1:0] arrived_mid;
  logic [PAIRS-1:0][QUEUES-1:0] arrived_next;

  // Named classes' reports of this cycle, indexed by class
  always_comb begin
    held[CLS_SNP] = held_snp;
    held[CLS_RSP] = held_rsp;
    held[CLS_DAT] = held_dat;
  end

  // Slot 0 is applied before slot 1. A slot never both waits and arrives for
  // one pair, so at most one of the two slots marks a given pair and queue,
  // and a marked count simply takes the fence number just issued. An arrival
  // whose messages have all left the named class asks for no mark, because
  // every mark before it is then done or completes before the waiter's head
  // is weighed.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        wait0[p][q]        = waiter[0] && pair[0] == p[2:0] && dec_q[0] == q[QW-1:0];
        wait1[p][q]        = waiter[1] && pair[1] == p[2:0] && dec_q[1] == q[QW-1:0];
        arrive0[p][q]      = dec_arrive[0] && dec_cls[0] == pair_named(p[2:0]) && dec_q[0] == q[QW-1:0];
        arrive1[p][q]      = dec_arrive[1] && dec_cls[1] == pair_named(p[2:0]) && dec_q[1] == q[QW-1:0];
        pending[p][q]      = arrived[p][q] && held[pair_named(p[2:0])][q];
        mark0[p][q]        = wait0[p][q] && pending[p][q];
        arrived_mid[p][q]  = (pending[p][q] && !wait0[p][q]) || arrive0[p][q];
        mark1[p][q]        = wait1[p][q] && arrived_mid[p][q];
        arrived_next[p][q] = (arrived_mid[p][q] && !wait1[p][q]) || arrive1[p][q];
      end
    end
  end

  // ==========================================================================
  // Fence numbers, registered with I1
  // ==========================================================================
  // The selected count and the slot's own mark are added after the select.
  // Slot 1 also takes slot 0's mark when both name one pair and queue.
  logic [1:0][FENCE_W-1:0] issue_selected;
  logic                    same_pair_queue;
  logic [1:0]              mark;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue_selected[s] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (pair[s] == p[2:0] && dec_q[s] == q[QW-1:0]) begin
            issue_selected[s] = issue_selected[s] | issue[p][q];
          end
        end
      end
    end
    same_pair_queue = pair[0] == pair[1] && dec_q[0] == dec_q[1];
    mark[0]         = |mark0;
    mark[1]         = |mark1;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_mark <= 2'b00;
    end else begin
      in_mark <= mark;
    end
  end

  logic [1:0][FENCE_W-1:0] fence;

  assign fence[0] = issue_selected[0] + {{(FENCE_W-1){1'b0}}, mark[0]};
  assign fence[1] = issue_selected[1] + {{(FENCE_W-1){1'b0}}, mark[1] || (mark[0] && same_pair_queue)};

  always_ff @(posedge gclk) begin
    in_fence <= fence;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue   <= '0;
      arrived <= '0;
    end else begin
      arrived <= arrived_next;
      for (int p = 0; p < PAIRS; p++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (mark0[p][q]) begin
            issue[p][q] <= fence[0];
          end else if (mark1[p][q]) begin
            issue[p][q] <= fence[1];
          end
        end
      end
    end
  end

endmodule
