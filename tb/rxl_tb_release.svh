// =============================================================================
// rxl_tb_release.svh: older heads against the release bound
// =============================================================================

  // ===========================================================================
  // Cases and settings
  // ===========================================================================
  // How the older head comes to wait
  localparam int HOLD_NAMED = 0;
  localparam int HOLD_READY = 1;
  localparam int HOLD_JOIN  = 2;

  // Slots of the stream
  localparam int SLOTS_TURN   = 0;
  localparam int SLOTS_FIRST  = 1;
  localparam int SLOTS_SECOND = 2;
  localparam int SLOTS_SHARED = 3;

  localparam int HELD_CYCLES    = 10;
  localparam int EGRESS_HEADERS = 4;
  localparam int STREAM_HEADERS = 2000;
  localparam int TAIL_CYCLES    = 2048;
  localparam int STREAM_OPCODE  = 3;
  localparam int JOIN_AFTER     = 64;

  // Stream cases. The older head sits on queue qo and the stream alternates
  // between qa and qb. Release 1.2's RTL held the older head for the whole
  // stream in half of the queue arrangements, set by the order of qo, qa and
  // qb around the round robin, and the table keeps cases of both halves.
  // Shift is the cycles from ready's rise to the stream behind a full egress,
  // and the offset of the joined flit half for an older head that joins.
  localparam int STREAM_CASES = 15;
  localparam int STREAM_TABLE [STREAM_CASES][8] = '{
    //  class  hold         qo  qa  qb  slots         follower  shift
    '{  REQ,   HOLD_NAMED,  0,  1,  2,  SLOTS_TURN,   0,        0  },
    '{  REQ,   HOLD_NAMED,  0,  2,  1,  SLOTS_TURN,   0,        0  },
    '{  REQ,   HOLD_NAMED,  0,  2,  1,  SLOTS_TURN,   1,        0  },
    '{  REQ,   HOLD_NAMED,  6,  7,  3,  SLOTS_FIRST,  0,        0  },
    '{  REQ,   HOLD_NAMED,  3,  5,  6,  SLOTS_SECOND, 0,        0  },
    '{  REQ,   HOLD_NAMED,  2,  4,  0,  SLOTS_SHARED, 0,        0  },
    '{  SNP,   HOLD_NAMED,  0,  1,  2,  SLOTS_TURN,   0,        0  },
    '{  SNP,   HOLD_NAMED,  4,  1,  6,  SLOTS_TURN,   1,        0  },
    '{  SNP,   HOLD_JOIN,   7,  6,  5,  SLOTS_TURN,   0,        0  },
    '{  RSP,   HOLD_JOIN,   0,  2,  1,  SLOTS_TURN,   0,        0  },
    '{  RSP,   HOLD_JOIN,   0,  1,  2,  SLOTS_TURN,   0,        0  },
    '{  RSP,   HOLD_JOIN,   1,  2,  3,  SLOTS_TURN,   1,        1  },
    '{  RSP,   HOLD_JOIN,   3,  4,  7,  SLOTS_FIRST,  0,        1  },
    '{  RSP,   HOLD_JOIN,   0,  2,  1,  SLOTS_SECOND, 0,        0  },
    '{  RSP,   HOLD_READY,  0,  1,  2,  SLOTS_TURN,   0,        0  }
  };

  // Burst cases: Req waiter on qo, pairs into qc and qd, then a stream on qa and qb
  localparam int BURST_CASES = 3;
  localparam int BURST_TABLE [BURST_CASES][5] = '{
    //  qo  qa  qb  qc  qd
    '{  0,  1,  2,  3,  4  },
    '{  0,  2,  1,  3,  4  },
    '{  0,  1,  2,  1,  2  }
  };

  // ===========================================================================
  // Messages of a case
  // ===========================================================================
  int release_ids [$];
  int release_ahead [$];
  int release_older [$];
  int release_tail [4 * MAX_QUEUES];
  int release_from [4];
  int release_pairs_end;

  function automatic int release_bound(input int c);
    return adv[c] + queues * (2 * queues + 40) + 8;
  endfunction

  function automatic int pair_bound(input int c);
    return adv[c] / 2 + 2 * queues + 24;
  endfunction

  function automatic int release_opcode(input int c);
    for (int op = 0; op < 32; op++) begin
      if (l_mask[c][op]) begin
        return op;
      end
    end
    fail($sformatf("no %s opcode is enabled in its order mask", class_name(c)));
    return 0;
  endfunction

  function automatic int release_send(input int c, input int q, input int k, input int opcode,
                                      input int wait_field, input logic [1:0] pos);
    int id;
    id = send(c, chan_of_queue(q, k), opcode, wait_field, 0, pos);
    release_ids.push_back(id);
    release_ahead.push_back(release_tail[c * MAX_QUEUES + q]);
    release_tail[c * MAX_QUEUES + q] = id;
    return id;
  endfunction

  // A message is counted from the latest of its capture, the transfer of its
  // predecessor in its queue, the transfer of the message that it waits on,
  // and the edge from which its class's ready stays high.
  function automatic int release_start(input int k);
    int id;
    int from;
    id   = release_ids[k];
    from = m_arrive[id];
    if (m_dep[id] >= 0 && m_accept[m_dep[id]] > from) begin
      from = m_accept[m_dep[id]];
    end
    if (release_ahead[k] >= 0 && m_accept[release_ahead[k]] > from) begin
      from = m_accept[release_ahead[k]];
    end
    if (release_from[m_cls[id]] > from) begin
      from = release_from[m_cls[id]];
    end
    return from;
  endfunction

  function automatic int release_wait(input int k);
    return m_accept[release_ids[k]] - release_start(k);
  endfunction

  // A Req whose count starts while the pairs still arrive takes the tighter
  // bound of a pair burst.
  function automatic int release_limit(input int k);
    int c;
    c = m_cls[release_ids[k]];
    if (c == REQ && release_start(k) <= release_pairs_end) begin
      return pair_bound(c);
    end
    return release_bound(c);
  endfunction

  // the message sent last is one of the older heads
  function automatic void release_older_last();
    release_older.push_back(release_ids.size() - 1);
  endfunction

  function automatic void release_largest(output int worst, output int worst_id);
    worst    = 0;
    worst_id = -1;
    for (int k = 0; k < release_ids.size(); k++) begin
      if (release_wait(k) > worst) begin
        worst    = release_wait(k);
        worst_id = release_ids[k];
      end
    end
  endfunction

  // Every message of the case is held to the bound of its class.
  function automatic void release_judge(input string what);
    for (int k = 0; k < release_ids.size(); k++) begin
      int id;
      int cycles;
      id     = release_ids[k];
      cycles = release_wait(k);
      if (cycles > release_limit(k)) begin
        fail($sformatf("%s: %s id %0d on queue %0d waits %0d cycles, above the release bound of %0d",
                       what, class_name(m_cls[id]), id, m_queue[id], cycles, release_limit(k)));
      end
    end
  endfunction

  // ===========================================================================
  // Restart
  // ===========================================================================
  // An lclk reset puts the grant pointers, rings and free maps at known
  // values, so that each case meets the arbiter in the same state.
  task automatic release_restart();
    wait_quiet(20000, "before a release case");
    fabric(0, 100, 1'b0);
    lclk_reset(4, 1'b0);
    wait_load_done();
    fabric(128, 100);
    credits_home(1500);
    idle(20);
    release_ids.delete();
    release_ahead.delete();
    release_older.delete();
    for (int k = 0; k < 4 * MAX_QUEUES; k++) begin
      release_tail[k] = -1;
    end
    for (int c = 0; c < 4; c++) begin
      release_from[c] = cyc;
    end
    release_pairs_end = -1;
  endtask

  task automatic release_ready(input int c);
    fab_ready[c]    = 100;
    release_from[c] = cyc + 1;
  endtask

  // ===========================================================================
  // Older head passed over by a stream of young heads
  // ===========================================================================
  function automatic string slots_name(input int slots);
    case (slots)
      SLOTS_TURN:   return "slots in turn";
      SLOTS_FIRST:  return "slot 0";
      SLOTS_SECOND: return "slot 1";
      default:      return "slots in turn beside another class";
    endcase
  endfunction

  function automatic string hold_name(input int hold);
    case (hold)
      HOLD_NAMED: return "waits on a held message";
      HOLD_READY: return "behind a full egress";
      default:    return "joins the stream";
    endcase
  endfunction

  // Header i of the stream goes to queue qa or qb in turn. Beside another class
  // it shares its flit half with a header of that class on the same queue.
  function automatic void stream_push(input int c, input int qa, input int qb, input int slots,
                                      input int first, input int count);
    int other;
    other = (c == SNP) ? REQ : SNP;
    for (int i = first; i < count; i++) begin
      int q;
      q = (i % 2 == 0) ? qa : qb;
      case (slots)
        SLOTS_TURN: begin
          void'(release_send(c, q, i, STREAM_OPCODE, 0, (i % 2 == 0) ? POS_ALONE : POS_SLOT1));
        end
        SLOTS_FIRST: begin
          void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_ALONE));
        end
        SLOTS_SECOND: begin
          void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_SLOT1));
        end
        default: begin
          if (i % 2 == 0) begin
            void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_FIRST));
            void'(release_send(other, q, i, STREAM_OPCODE, 0, POS_ANY));
          end else begin
            void'(release_send(other, q, i, STREAM_OPCODE, 0, POS_FIRST));
            void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_ANY));
          end
        end
      endcase
    end
  endfunction

  // Stream header i with a header of queue qo in the other slot
  function automatic void stream_join(input int c, input int qo, input int qa, input int qb, input int slots,
                                      input int i);
    int  q;
    bit  stream_first;
    q            = (i % 2 == 0) ? qa : qb;
    stream_first = (slots == SLOTS_FIRST) || (slots != SLOTS_SECOND && i % 2 == 0);
    if (stream_first) begin
      void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_FIRST));
      void'(release_send(c, qo, i, STREAM_OPCODE, 0, POS_ANY));
      release_older_last();
    end else begin
      void'(release_send(c, qo, i, STREAM_OPCODE, 0, POS_FIRST));
      release_older_last();
      void'(release_send(c, q, i, STREAM_OPCODE, 0, POS_ANY));
    end
  endfunction

  task automatic stream_case(input int c, input int hold, input int qo, input int qa, input int qb,
                             input int slots, input bit second, input int shift, input int count,
                             output int older_wait);
    int    named;
    int    id;
    string follower;
    string what;
    follower = "";
    if (second) begin
      follower = " with a follower";
    end
    what = $sformatf("%s %s on queue %0d%s, %0d headers into queues %0d and %0d, %s", class_name(c),
                     hold_name(hold), qo, follower, count, qa, qb, slots_name(slots));
    release_restart();

    // older head on queue qo
    if (hold == HOLD_NAMED) begin
      named = (c == REQ) ? SNP : RSP;
      fab_ready[named] = 0;
      id = release_send(named, qo, 0, 0, 0, POS_ALONE);
      wait_shown(named, id, 200, what);
      void'(release_send(c, qo, 1, release_opcode(c), named, POS_ALONE));
      release_older_last();
      if (second) begin
        void'(release_send(c, qo, 2, STREAM_OPCODE, 0, POS_ALONE));
        release_older_last();
      end
      stream_push(c, qa, qb, slots, 0, count);
      idle(HELD_CYCLES);
      release_ready(named);

    // Four headers fill the class's egress buffer with ready low, so the
    // older head stays queued until ready rises.
    end else if (hold == HOLD_READY) begin
      fab_ready[c] = 0;
      for (int i = 0; i <= EGRESS_HEADERS + int'(second); i++) begin
        void'(release_send(c, qo, i, STREAM_OPCODE, 0, POS_ALONE));
        if (i >= EGRESS_HEADERS) begin
          release_older_last();
        end
      end
      wait_sent(200, what);
      idle(20);
      if (shift >= 0) begin
        release_ready(c);
        idle(shift);
        stream_push(c, qa, qb, slots, 0, count);
      end else begin
        stream_push(c, qa, qb, slots, 0, count);
        idle(-shift);
        release_ready(c);
      end

    // The older head shares a flit half of the running stream, and one grant
    // in two goes to the stream's header, a young head like itself. From
    // the next cycle the loser is an older head.
    end else begin
      stream_push(c, qa, qb, slots, 0, JOIN_AFTER + shift);
      for (int i = JOIN_AFTER + shift; i <= JOIN_AFTER + shift + int'(second); i++) begin
        stream_join(c, qo, qa, qb, slots, i);
      end
      stream_push(c, qa, qb, slots, JOIN_AFTER + shift + 1 + int'(second), count);
    end

    wait_sent(4 * count + 2000, what);
    wait_quiet(20000, what);

    older_wait = 0;
    foreach (release_older[i]) begin
      int cycles;
      cycles = release_wait(release_older[i]);
      $display("tb: release: %s: older head id %0d waits %0d cycles, bound %0d", what,
               release_ids[release_older[i]], cycles, release_bound(c));
      if (cycles > older_wait) begin
        older_wait = cycles;
      end
    end
    release_judge(what);
  endtask

  task automatic test_release_stream();
    int largest;
    largest = 0;
    for (int i = 0; i < STREAM_CASES; i++) begin
      int cycles;
      stream_case(STREAM_TABLE[i][0], STREAM_TABLE[i][1], STREAM_TABLE[i][2], STREAM_TABLE[i][3],
                  STREAM_TABLE[i][4], STREAM_TABLE[i][5], STREAM_TABLE[i][6] != 0, STREAM_TABLE[i][7],
                  STREAM_HEADERS, cycles);
      if (cycles > largest) begin
        largest = cycles;
      end
    end
    $display("tb: release: largest older head wait behind a stream %0d cycles over %0d cases", largest,
             STREAM_CASES);
  endtask

  // ===========================================================================
  // Older heads behind a same-class pair burst
  // ===========================================================================
  // The burst lasts while the partner holds two Req credits at the half. The
  // test acts a quarter period after the edge, once the monitor has counted
  // the credits returned there.
  task automatic burst_case(input int qo, input int qa, input int qb, input int qc, input int qd);
    int    id;
    int    shown;
    int    pairs;
    int    sent;
    int    waiter_wait;
    int    older_worst;
    int    worst;
    int    worst_id;
    string what;
    what = $sformatf("Req waiter on queue %0d, pairs into queues %0d and %0d, then single headers into queues %0d and %0d",
                     qo, qc, qd, qa, qb);
    release_restart();

    fab_ready[SNP] = 0;
    id = release_send(SNP, qo, 0, 0, 0, POS_ALONE);
    wait_shown(SNP, id, 200, what);
    shown = cyc;
    void'(release_send(REQ, qo, 1, release_opcode(REQ), SNP, POS_ALONE));
    release_older_last();

    // pairs, slot order swapped every half
    pairs = 0;
    forever begin
      @(posedge lclk);
      #(lclk_period / 4.0);
      if (cyc - shown == HELD_CYCLES) begin
        release_ready(SNP);
      end
      if (!partner_idle() || held[REQ] < 2) begin
        break;
      end
      void'(release_send(REQ, (pairs % 2 == 0) ? qc : qd, pairs, STREAM_OPCODE, 0, POS_FIRST));
      release_older_last();
      void'(release_send(REQ, (pairs % 2 == 0) ? qd : qc, pairs, STREAM_OPCODE, 0, POS_ANY));
      release_older_last();
      release_pairs_end = cyc + 1;
      pairs++;
      if (pairs > 2 * adv[REQ]) begin
        fail($sformatf("%s: the pair burst outlasts the partner's credits", what));
        return;
      end
    end
    if (fab_ready[SNP] == 0) begin
      fail($sformatf("%s: the pair burst ends before the Snp is released", what));
      return;
    end

    // one header a cycle as credits allow
    sent = 0;
    for (int t = 0; t < TAIL_CYCLES; t++) begin
      if (partner_idle()) begin
        void'(release_send(REQ, (sent % 2 == 0) ? qa : qb, sent, STREAM_OPCODE, 0,
                           (sent % 2 == 0) ? POS_ALONE : POS_SLOT1));
        sent++;
      end
      @(posedge lclk);
      #(lclk_period / 4.0);
    end
    wait_quiet(20000, what);

    waiter_wait = release_wait(release_older[0]);
    older_worst = 0;
    foreach (release_older[i]) begin
      if (release_wait(release_older[i]) > older_worst) begin
        older_worst = release_wait(release_older[i]);
      end
    end
    release_largest(worst, worst_id);
    $display("tb: release: %s: %0d halves of pairs, %0d headers in the %0d cycles after them", what, pairs, sent,
             TAIL_CYCLES);
    $display("tb: release: %s: waiter id %0d waits %0d cycles, older heads up to %0d, largest wait %0d (id %0d), bounds %0d in the pairs and %0d",
             what, release_ids[release_older[0]], waiter_wait, older_worst, worst, worst_id, pair_bound(REQ),
             release_bound(REQ));
    release_judge(what);
  endtask

  task automatic test_release_burst();
    for (int i = 0; i < BURST_CASES; i++) begin
      burst_case(BURST_TABLE[i][0], BURST_TABLE[i][1], BURST_TABLE[i][2], BURST_TABLE[i][3], BURST_TABLE[i][4]);
    end
  endtask
