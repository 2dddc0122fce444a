// ------------------------------------------------------------------
// schedule_merger.sv    Periodic and bulk merge of both hosts
// ------------------------------------------------------------------

module schedule_merger
  import naxos_pkg::*;
#(
  parameter int EP_CONTEXTS = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // transaction queues, [host][ring]
  input  logic [1:0][1:0]                   head_valid,
  input  descriptor_t [1:0][1:0]            head,
  output logic [1:0][1:0]                   head_take,
  output logic [1:0]                        requeue_valid,
  output descriptor_t [1:0]                 requeue,
  input  logic [1:0]                        requeue_ready,
  output logic [1:0]                        done_valid,
  output descriptor_t                       done,
  output logic [2:0]                        done_status,
  output logic [10:0]                       done_length,

  // endpoint tables
  input  logic [1:0][EP_CONTEXTS-1:0][1:0]  context_transactions,
  input  logic [1:0][EP_CONTEXTS-1:0][2:0]  context_intervals,

  // host microframe timers
  input  logic [1:0][13:0]                  host_uframe,
  input  logic [1:0][13:0]                  host_phase,
  input  logic [1:0]                        host_locked,
  input  logic [1:0]                        group_open,

  // usb_host
  output logic                              fifo_write,
  output downstream_entry_t                 fifo_entry,
  output logic [7:0]                        fifo_deadline,
  input  logic                              fifo_full,
  input  logic [2:0]                        fifo_count,
  input  logic                              completion_valid,
  input  downstream_entry_t                 completion_entry,
  input  logic [2:0]                        completion_status,
  input  logic [10:0]                       completion_length,
  input  logic [13:0]                       down_uframe,
  input  logic [13:0]                       down_phase,
  output logic                              periodic_backlog,

  // host reset sequence
  input  logic [1:0]                        host_flush,

  // loop measurement
  output logic [4:0]                        loop_max,
  input  logic                              loop_clear
);

  localparam int BULK     = 0;
  localparam int PERIODIC = 1;

  // ------------------------------------------------------------------
  // Deadline conversion
  // ------------------------------------------------------------------
  // A host deadline D leaves rel = D - host_uframe - (down_phase < host_phase)
  // downstream microframes after the current one. The last term flips
  // when the two phases drift across each other, which moves the offset
  // by one microframe. All four timer values are sampled in one cycle
  // and carried together, so the offset stays coherent.

  logic [7:0]       down_sample;
  logic [13:0]      down_phase_sample;
  logic [7:0]       down_stage;
  logic [1:0][7:0]  relative_base;
  logic [1:0][7:0]  offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_sample       <= '0;
      down_phase_sample <= '0;
      down_stage        <= '0;
    end else begin
      down_sample       <= down_uframe[7:0];
      down_phase_sample <= down_phase;
      down_stage        <= down_sample;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_offset
    logic [7:0]  host_sample;
    logic [13:0] host_phase_sample;
    logic        locked_sample;
    logic        behind;
    logic [7:0]  host_stage;
    logic        locked_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        host_sample       <= '0;
        host_phase_sample <= '0;
        locked_sample     <= 1'b0;
        behind            <= 1'b0;
        host_stage        <= '0;
        locked_stage      <= 1'b0;
        relative_base[h]  <= '0;
        offset[h]         <= '0;
      end else begin
        host_sample       <= host_uframe[h][7:0];
        host_phase_sample <= host_phase[h];
        locked_sample     <= host_locked[h];

        behind       <= (down_phase_sample < host_phase_sample);
        host_stage   <= host_sample;
        locked_stage <= locked_sample;

        if (locked_stage) begin
          relative_base[h] <= ~host_stage + {7'd0, ~behind};
          offset[h]        <= down_stage + ~host_stage + {7'd0, ~behind};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Transactions per endpoint and microframe
  // ------------------------------------------------------------------

  logic [1:0][EP_CONTEXTS-1:0][1:0] uses;
  logic [1:0][EP_CONTEXTS-1:0][2:0] queued;
  logic [13:0]                      uframe_seen;
  logic                             uframe_change;
  logic [1:0]                       limit_ok_next;

  assign uframe_change = (down_uframe != uframe_seen);

  // The conversion pipeline needs four cycles after a downstream
  // microframe starts before remaining counts from it, so no periodic
  // head is selected or expired meanwhile.
  logic [2:0] settle;
  logic       converting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], uframe_change};
    end
  end

  assign converting = uframe_change | (settle != '0);

  // Parallel select of the head's context, an AND-OR tree
  descriptor_t [1:0] periodic_head;

  for (genvar h = 0; h < 2; h++) begin : g_limit
    logic       context_hit;
    logic [1:0] uses_selected;
    logic [1:0] limit_selected;

    assign periodic_head[h] = head[h][PERIODIC];

    always_comb begin
      context_hit    = 1'b0;
      uses_selected  = '0;
      limit_selected = '0;
      for (int c = 0; c < EP_CONTEXTS; c++) begin
        if (periodic_head[h].context_index == 6'(c)) begin
          context_hit    = 1'b1;
          uses_selected  = uses_selected | uses[h][c];
          limit_selected = limit_selected | context_transactions[h][c];
        end
      end
      if (!context_hit) begin
        limit_ok_next[h] = 1'b1;
      end else if (limit_selected == 2'd0) begin
        limit_ok_next[h] = (uses_selected == 2'd0);
      end else begin
        limit_ok_next[h] = (uses_selected < limit_selected);
      end
    end
  end

  // ------------------------------------------------------------------
  // Candidate stage
  // ------------------------------------------------------------------

  logic [1:0][7:0] remaining;
  logic [1:0][7:0] down_deadline;
  logic [1:0]      limit_ok;
  logic [1:0]      isochronous_out;

  // An isochronous OUT head waits while its host's group for the
  // microframe is still arriving, so that usb_host sees its whole group.
  for (genvar h = 0; h < 2; h++) begin : g_group
    assign isochronous_out[h] = periodic_head[h].spare[1] & (periodic_head[h].kind == KIND_OUT);
  end

  for (genvar h = 0; h < 2; h++) begin : g_candidate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining[h]     <= '0;
        down_deadline[h] <= '0;
        limit_ok[h]      <= 1'b0;
      end else begin
        remaining[h]     <= periodic_head[h].deadline + relative_base[h];
        down_deadline[h] <= periodic_head[h].deadline + offset[h];
        limit_ok[h]      <= limit_ok_next[h] & ~(group_open[h] & isochronous_out[h]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Selection
  // ------------------------------------------------------------------
  // A head is masked for two cycles after its take: the take itself and
  // the cycle in which the candidate stage still holds the old head. A
  // head that has just become valid waits one cycle for the same reason.

  logic [1:0][1:0] take_delay;
  logic [1:0][1:0] valid_delay;
  logic [1:0]      bulk_live;
  logic [1:0]      periodic_live;
  logic [1:0]      expire_candidate;
  logic [1:0]      periodic_candidate;
  logic [1:0]      periodic_ready;
  logic [1:0]      bulk_ready;
  logic [3:0]      level;
  logic            periodic_room;
  logic            bulk_room;
  logic            forward;
  logic            requeue_event;

  logic            periodic_turn;
  logic            bulk_turn;

  logic            expire_pick;
  logic            expire_host;
  logic            write_pick;
  logic            write_host;
  logic            write_ring;
  logic            tie;
  logic            abandon;

  assign level         = {1'b0, fifo_count} + {3'd0, fifo_write};
  assign periodic_room = (level < 4'd4) & ~fifo_full;
  assign bulk_room     = (level < 4'd2);
  // A bulk or control fetch that the device NAKs completes, so that its
  // buffer goes back and the endpoint waits for the host's next IN.
  assign requeue_event = completion_valid & (completion_status == STATUS_NAK)
                         & ~((completion_entry.descriptor.kind == KIND_IN) & ~completion_entry.descriptor.periodic
                             & ~completion_entry.descriptor.spare[0]);
  assign forward       = completion_valid & ~requeue_event;

  // Isochronous OUT group claim
  // When a host's group is released, usb_host can send a packet as MDATA
  // only if the next one is already in the FIFO. So the group's packets
  // take every free entry until the last has been written, ahead of the
  // other host's periodic heads and of bulk, and no other head fills the
  // FIFO between them. A head that cannot go in this microframe keeps
  // its claim but withholds nothing until it can, seen a cycle late to
  // keep the test off the selection path. The claim ends at a
  // head of the host that is not an isochronous OUT, or when the host's
  // periodic ring stays empty for CLAIM_WAIT cycles. The head that ends
  // it is not selected in that cycle, while the other host's heads are
  // still withheld, so that it then goes by its deadline against them.
  localparam logic [3:0] CLAIM_WAIT = 4'd15;

  logic [1:0]      group_seen;
  logic [1:0]      claim;
  logic [1:0]      claim_taken;
  logic [1:0][3:0] claim_timer;
  logic [1:0]      claim_settled;
  logic [1:0]      claim_end;
  logic [1:0]      claim_blocked;
  logic [1:0]      claim_blocked_q;
  logic [1:0]      claim_live;
  logic [1:0]      claim_owner;
  logic            claim_active;

  assign claim_live   = claim & ~claim_blocked_q;
  assign claim_active = claim_live != 2'b00;
  assign claim_owner  = claim_live[0] ? 2'b01 : claim_live;

  for (genvar h = 0; h < 2; h++) begin : g_claim
    logic released;
    logic waiting;

    assign released         = group_seen[h] & ~group_open[h];
    assign claim_settled[h] = periodic_live[h] & ~head_take[h][PERIODIC] & ~take_delay[h][PERIODIC];
    assign waiting          = claim_settled[h] & isochronous_out[h];
    assign claim_blocked[h] = claim_settled[h] & ~converting & (remaining[h][7] | ~limit_ok[h]);
    assign claim_end[h]     = host_flush[h] | (claim_timer[h] == '0)
                              | (claim_settled[h] & ~isochronous_out[h] & claim_taken[h]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_seen[h]      <= 1'b0;
        claim_blocked_q[h] <= 1'b0;
        claim[h]           <= 1'b0;
        claim_taken[h]     <= 1'b0;
        claim_timer[h]     <= '0;
      end else begin
        group_seen[h]      <= group_open[h] & ~host_flush[h];
        claim_blocked_q[h] <= claim_blocked[h];
        if (released && !host_flush[h]) begin
          claim[h]       <= 1'b1;
          claim_taken[h] <= 1'b0;
          claim_timer[h] <= CLAIM_WAIT;
        end else if (claim[h]) begin
          if (claim_end[h]) begin
            claim[h] <= 1'b0;
          end
          if (head_take[h][PERIODIC] && isochronous_out[h]) begin
            claim_taken[h] <= 1'b1;
          end
          if (head_take[h][PERIODIC] || waiting) begin
            claim_timer[h] <= CLAIM_WAIT;
          end else if (claim_timer[h] != '0) begin
            claim_timer[h] <= claim_timer[h] - 4'd1;
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_ready
    logic withheld;
    logic ending;

    assign withheld              = claim_active & ~claim_owner[h];
    assign ending                = claim[h] & claim_taken[h] & ~isochronous_out[h];
    assign bulk_live[h]          = head_valid[h][BULK] & valid_delay[h][BULK] & ~host_flush[h];
    assign periodic_live[h]      = head_valid[h][PERIODIC] & valid_delay[h][PERIODIC] & ~host_flush[h];
    assign expire_candidate[h]   = periodic_live[h] & ~head_take[h][PERIODIC] & ~take_delay[h][PERIODIC]
                                   & remaining[h][7] & ~converting;
    assign periodic_candidate[h] = periodic_live[h] & ~remaining[h][7] & limit_ok[h] & ~converting;
    assign periodic_ready[h]     = periodic_candidate[h] & ~head_take[h][PERIODIC] & ~take_delay[h][PERIODIC]
                                   & ~withheld & ~ending;
    assign bulk_ready[h]         = bulk_live[h] & ~head_take[h][BULK] & ~take_delay[h][BULK] & ~claim_active;
  end

  always_comb begin
    expire_pick = ~forward & (expire_candidate != 2'b00);
    expire_host = ~expire_candidate[0];

    tie        = (remaining[0] == remaining[1]);
    write_pick = 1'b0;
    write_host = 1'b0;
    write_ring = 1'(BULK);
    if (periodic_room && periodic_ready != 2'b00) begin
      write_pick = 1'b1;
      write_ring = 1'(PERIODIC);
      if (periodic_ready == 2'b11) begin
        write_host = tie ? periodic_turn : (remaining[1] < remaining[0]);
      end else begin
        write_host = periodic_ready[1];
      end
    end else if (bulk_room && bulk_ready != 2'b00) begin
      write_pick = 1'b1;
      if (bulk_ready == 2'b11) begin
        write_host = bulk_turn;
      end else begin
        write_host = bulk_ready[1];
      end
    end

    // Nothing that the FIFO level allows is selectable, even unmasked
    abandon = ~(periodic_room & (periodic_candidate != 2'b00))
              & ~(bulk_room & (bulk_live != 2'b00));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_delay    <= '0;
      valid_delay   <= '0;
      fifo_write    <= 1'b0;
      periodic_turn <= 1'b0;
      bulk_turn     <= 1'b0;
    end else begin
      take_delay  <= head_take;
      valid_delay <= head_valid;
      fifo_write  <= write_pick;
      if (write_pick && write_ring == 1'(BULK)) begin
        bulk_turn <= ~write_host;
      end
      if (write_pick && write_ring == 1'(PERIODIC) && periodic_ready == 2'b11 && tie) begin
        periodic_turn <= ~periodic_turn;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_take
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_take[h] <= '0;
      end else begin
        head_take[h][BULK]     <= write_pick & (write_host == 1'(h)) & (write_ring == 1'(BULK));
        head_take[h][PERIODIC] <= (write_pick & (write_host == 1'(h)) & (write_ring == 1'(PERIODIC)))
                                  | (expire_pick & (expire_host == 1'(h)));
      end
    end
  end

  descriptor_t selected;

  always_comb begin
    case ({write_host, write_ring})
      2'b00:   selected = head[0][0];
      2'b01:   selected = head[0][1];
      2'b10:   selected = head[1][0];
      default: selected = head[1][1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_pick) begin
      fifo_entry.host       <= write_host;
      fifo_entry.descriptor <= selected;
      fifo_deadline         <= write_host ? down_deadline[1] : down_deadline[0];
    end
  end

  // Endpoint use counts
  // An entry selected late in a microframe can wait in the FIFO past the
  // next SOF, so each microframe starts its count with the entries of
  // the endpoint that are still queued. This keeps the limit true on
  // the bus, not only at selection.
  logic fifo_idle;

  assign fifo_idle = (fifo_count == 3'd0) & ~fifo_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uframe_seen <= '0;
    end else begin
      uframe_seen <= down_uframe;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_uses
    for (genvar c = 0; c < EP_CONTEXTS; c++) begin : g_context
      logic       counted;
      logic       finished;
      logic       lapsed;
      logic [2:0] queued_next;

      assign counted  = write_pick & (write_ring == 1'(PERIODIC)) & (write_host == 1'(h))
                        & (periodic_head[h].context_index == 6'(c));
      assign finished = completion_valid & (completion_entry.host == 1'(h))
                        & completion_entry.descriptor.periodic
                        & (completion_entry.descriptor.context_index == 6'(c));
      assign lapsed   = finished & (completion_status == STATUS_EXPIRED);

      always_comb begin
        queued_next = queued[h][c];
        if (fifo_idle || host_flush[h]) begin
          queued_next = {2'b00, counted};
        end else if (counted && !finished && queued[h][c] != 3'd7) begin
          queued_next = queued[h][c] + 3'd1;
        end else if (finished && !counted && queued[h][c] != 3'd0) begin
          queued_next = queued[h][c] - 3'd1;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queued[h][c] <= '0;
          uses[h][c]   <= '0;
        end else begin
          queued[h][c] <= queued_next;
          // an entry that expired unsent gives its transaction back
          if (uframe_change) begin
            uses[h][c] <= (queued_next > 3'd3) ? 2'd3 : queued_next[1:0];
          end else if (counted && !lapsed) begin
            uses[h][c] <= uses[h][c] + {1'b0, uses[h][c] != 2'd3};
          end else if (lapsed && !counted && uses[h][c] != 2'd0) begin
            uses[h][c] <= uses[h][c] - 2'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Completions and requeue
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= '0;
      if (forward) begin
        done_valid[completion_entry.host] <= 1'b1;
      end else if (expire_pick) begin
        done_valid[expire_host] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      done        <= completion_entry.descriptor;
      done_status <= completion_status;
      done_length <= completion_length;
    end else if (expire_pick) begin
      done        <= expire_host ? periodic_head[1] : periodic_head[0];
      done_status <= STATUS_EXPIRED;
      done_length <= '0;
    end
  end

  // A periodic (interrupt) retry is due again one interval and one
  // microframe of slack after the NAK.
  for (genvar h = 0; h < 2; h++) begin : g_requeue
    logic        returned;
    logic [2:0]  interval;
    logic [7:0]  span;
    descriptor_t retry;

    assign returned = requeue_event & (completion_entry.host == 1'(h));

    always_comb begin
      interval = '0;
      for (int c = 0; c < EP_CONTEXTS; c++) begin
        if (completion_entry.descriptor.context_index == 6'(c)) begin
          interval = interval | context_intervals[h][c];
        end
      end
    end

    assign span = (interval == 3'd7) ? 8'd127 : (8'd1 << interval) + 8'd1;

    always_comb begin
      retry = completion_entry.descriptor;
      if (completion_entry.descriptor.periodic) begin
        retry.deadline = host_uframe[h][7:0] + span;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        requeue_valid[h] <= 1'b0;
      end else if (host_flush[h]) begin
        requeue_valid[h] <= 1'b0;
      end else if (returned) begin
        requeue_valid[h] <= 1'b1;
      end else if (requeue_ready[h]) begin
        requeue_valid[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (returned) begin
        requeue[h] <= retry;
      end
    end
  end

  // ------------------------------------------------------------------
  // Periodic backlog
  // ------------------------------------------------------------------

  logic slack_used;
  logic backlog_seen;

  assign slack_used = expire_pick
                      | (completion_valid & (completion_status == STATUS_EXPIRED))
                      | (write_pick & (write_ring == 1'(PERIODIC)) & (remaining[write_host] == 8'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_seen     <= 1'b0;
      periodic_backlog <= 1'b0;
    end else if (uframe_change) begin
      periodic_backlog <= backlog_seen | slack_used;
      backlog_seen     <= 1'b0;
    end else begin
      backlog_seen <= backlog_seen | slack_used;
    end
  end

  // ------------------------------------------------------------------
  // Loop measurement
  // ------------------------------------------------------------------

  // A write picked in the cycle of the completion was chosen without it,
  // so the measurement runs on to the next write. A bulk NAK comes back
  // as its own retry, so its measurement waits for it even while no head
  // is staged, and is dropped only when the FIFO level or a host reset
  // holds it. A periodic retry may wait for the next microframe, so it is
  // measured only when another head is ready.
  logic       loop_running;
  logic       loop_retry;
  logic       loop_host;
  logic       bulk_retry;
  logic [4:0] loop_count;
  logic       early_pick;
  logic       loop_end;
  logic       loop_start;
  logic       loop_blocked;

  assign bulk_retry   = requeue_event & ~completion_entry.descriptor.periodic;
  assign loop_end     = fifo_write & ~early_pick;
  assign loop_start   = completion_valid & (bulk_retry | ~abandon);
  assign loop_blocked = (loop_retry ? (host_flush[loop_host] | ~bulk_room) : abandon) | (claim_active & ~write_pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_running  <= 1'b0;
      loop_retry    <= 1'b0;
      loop_host     <= 1'b0;
      loop_count    <= '0;
      loop_max      <= '0;
      early_pick    <= 1'b0;
    end else begin
      early_pick <= completion_valid & write_pick;
      if (!loop_running || loop_end) begin
        loop_running  <= loop_start;
        loop_retry    <= bulk_retry;
        loop_host     <= completion_entry.host;
        loop_count    <= 5'd1;
      end else if (loop_blocked) begin
        loop_running <= 1'b0;
      end else if (loop_count != '1) begin
        loop_count <= loop_count + 5'd1;
      end

      if (loop_clear) begin
        loop_max <= '0;
      end else if (loop_running && loop_end && loop_count > loop_max) begin
        loop_max <= loop_count;
      end
    end
  end

endmodule
