// ------------------------------------------------------------------
// endpoint_table.sv    Endpoint contexts of one host
// ------------------------------------------------------------------

module endpoint_table
  import naxos_pkg::*;
#(
  parameter int EP_CONTEXTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  // lookup from usb_device
  input  logic        lookup_valid,
  input  logic [6:0]  lookup_address,
  input  logic [3:0]  lookup_endpoint,
  input  logic        lookup_direction,
  input  logic        lookup_setup,
  input  logic        lookup_ping,
  output logic        lookup_done,
  output logic        lookup_hit,
  output logic [5:0]  lookup_context,
  output logic [1:0]  lookup_type,
  output logic        lookup_halted,
  output logic        lookup_toggle,
  output logic        lookup_ready,
  output logic [3:0]  lookup_buffer,
  output logic [10:0] lookup_length,
  output logic        lookup_space,
  output logic [3:0]  lookup_space_buffer,
  output logic [10:0] lookup_max_packet,
  output logic [1:0]  lookup_sequence,
  output logic        lookup_status,
  output logic        lookup_more,

  // transaction results from usb_device
  input  logic        event_valid,
  input  logic [2:0]  event_kind,
  input  logic [5:0]  event_context,
  input  logic [10:0] event_length,
  input  logic [63:0] event_setup,
  input  logic        sof_pulse,
  input  logic [13:0] host_uframe,

  // payload buffer map in the queue
  input  logic        free_single_valid,
  input  logic [3:0]  free_single,
  input  logic        free_pair_valid,
  input  logic [3:0]  free_pair,
  input  logic        free_fetch_valid,
  output logic        allocate_valid,
  output logic [3:0]  allocate_buffer,
  output logic        allocate_pair,
  output logic [15:0] release_mask,

  // descriptors to the queue
  output logic        enqueue_valid,
  output descriptor_t enqueue,
  input  logic        enqueue_ready,

  // final completions from the queue
  input  logic        complete_valid,
  input  descriptor_t complete,
  input  logic [2:0]  complete_status,
  input  logic [10:0] complete_length,

  // register file
  input  logic        config_request,
  input  logic        config_write,
  input  logic [5:0]  config_index,
  input  logic        config_word,
  input  logic [31:0] config_wdata,
  output logic        config_done,
  output logic [31:0] config_rdata,

  // status
  output logic        context_miss,
  output logic        periodic_refused,
  output logic [1:0]  setup_select,

  // transactions per microframe and interval, to the merger
  output logic [EP_CONTEXTS-1:0][1:0] context_transactions,
  output logic [EP_CONTEXTS-1:0][2:0] context_intervals,

  // a context flushed with a descriptor still downstream
  output logic                        discarding,

  // control transfers on shared devices, to and from the other host
  output logic [SETUP_SLOTS-1:0]      control_active,
  output logic [SETUP_SLOTS-1:0]      control_request,
  output logic [SETUP_SLOTS-1:0][6:0] control_device,
  input  logic [SETUP_SLOTS-1:0]      foreign_busy,
  input  logic [SETUP_SLOTS-1:0][6:0] foreign_device,

  // toggle-resetting requests on shared devices, to and from the other host
  output logic                        sweep_notice_valid,
  output logic [1:0]                  sweep_notice_kind,
  output logic [6:0]                  sweep_notice_device,
  output logic [7:0]                  sweep_notice_target,
  input  logic                        foreign_sweep_valid,
  input  logic [1:0]                  foreign_sweep_kind,
  input  logic [6:0]                  foreign_sweep_device,
  input  logic [7:0]                  foreign_sweep_target,

  // toggle sweeps and the device-side toggle, to the downstream host
  output logic [SETUP_SLOTS-1:0]      toggle_effect,
  output logic                        sweep_done,
  output logic                        foreign_sweeping,
  input  logic [5:0]                  toggle_context,
  output logic                        toggle_follow,
  output logic                        toggle_value
);

  localparam int N          = EP_CONTEXTS;
  localparam int INDEX_BITS = (N > 32) ? 6 : ((N > 16) ? 5 : 4);

  localparam logic [1:0] TYPE_CTRL = 2'd0;
  localparam logic [1:0] TYPE_ISO  = 2'd1;
  localparam logic [1:0] TYPE_BLK  = 2'd2;

  localparam logic [2:0] EVENT_OUT        = 3'd0;
  localparam logic [2:0] EVENT_SETUP      = 3'd1;
  localparam logic [2:0] EVENT_IN_ACK     = 3'd2;
  localparam logic [2:0] EVENT_ISO_SENT   = 3'd3;
  localparam logic [2:0] EVENT_IN_NAK     = 3'd4;
  localparam logic [2:0] EVENT_OUT_REPEAT = 3'd5;
  localparam logic [2:0] EVENT_STATUS     = 3'd6;

  localparam logic [1:0] EFFECT_NONE      = 2'd0;
  localparam logic [1:0] EFFECT_HALT      = 2'd1;
  localparam logic [1:0] EFFECT_CONFIG    = 2'd2;
  localparam logic [1:0] EFFECT_INTERFACE = 2'd3;

  // 40 us at 480 Mbit/s in byte times
  localparam logic [13:0] PERIODIC_BUDGET   = 14'd2400;
  localparam logic [13:0] PERIODIC_OVERHEAD = 14'd50;

  typedef struct packed {
    // configuration, word 0 and max packet size
    logic        valid;
    logic        direction;
    logic [1:0]  kind_type;
    logic [6:0]  address;
    logic [3:0]  endpoint;
    logic [6:0]  device_address;
    logic [3:0]  device_endpoint;
    logic [2:0]  interval;
    logic [1:0]  per_frame;
    logic [10:0] max_packet;
    logic        wide;
    logic [7:0]  interface_number;
    // toggles and halt
    logic        host_toggle;
    logic        device_toggle;
    logic        halted;
    logic        ping_next;
    // buffers
    logic        reserved_valid;
    logic [3:0]  reserved_buffer;
    logic        slot_held;
    logic        slot_in;
    logic [3:0]  slot_buffer;
    logic [10:0] slot_length;
    logic        confirm_pending;
    // descriptor requests and the outstanding one
    logic        confirm_request;
    logic        fetch_request;
    logic        setup_request;
    logic        outstanding;
    logic        outstanding_buffer;
    logic [2:0]  outstanding_more;
    logic        discard;
    // control stage
    logic        stage_started;
    logic        stage_in;
    logic        status_request;
    logic        status_done;
  } context_t;

  function automatic logic [15:0] buffer_mask(input logic [3:0] buffer, input logic pair);
    logic [15:0] mask;
    mask         = '0;
    mask[buffer] = 1'b1;
    if (pair) begin
      mask[{buffer[3:1], 1'b1}] = 1'b1;
    end
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Context registers
  // ------------------------------------------------------------------
  // All contexts are written through one port by the update engine
  // below; only the lookup compare and the request flags are parallel.

  context_t [N-1:0] contexts;
  logic             write_enable;
  logic [INDEX_BITS-1:0] write_index;
  context_t         write_data;

  for (genvar c = 0; c < N; c++) begin : g_context
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        contexts[c]           <= '0;
        contexts[c].kind_type <= TYPE_BLK;
      end else if (write_enable && write_index == INDEX_BITS'(c)) begin
        contexts[c] <= write_data;

        // only a control context has a status stage, so synthesis drops
        // these bits elsewhere
        if (c >= SETUP_SLOTS) begin
          contexts[c].status_request <= 1'b0;
          contexts[c].status_done    <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Lookup compare
  // ------------------------------------------------------------------

  logic [N-1:0] match;
  logic [N-1:0] match_q;
  logic         match_valid;
  logic         match_direction;
  logic         match_setup;
  logic         match_ping;
  logic [INDEX_BITS-1:0] match_index;

  for (genvar c = 0; c < N; c++) begin : g_match
    assign match[c] = contexts[c].valid & (contexts[c].address == lookup_address)
                    & (contexts[c].endpoint == lookup_endpoint)
                    & (lookup_setup ? (contexts[c].kind_type == TYPE_CTRL)
                                    : ((contexts[c].kind_type == TYPE_CTRL) | (contexts[c].direction == lookup_direction)));
  end

  always_comb begin
    match_index = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (match_q[c]) begin
        match_index = INDEX_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_q     <= '0;
    end else begin
      match_valid <= lookup_valid;
      match_q     <= lookup_valid ? match : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      match_direction <= lookup_direction;
      match_setup     <= lookup_setup;
      match_ping      <= lookup_ping;
    end
  end

  // ------------------------------------------------------------------
  // Isochronous IN stream state
  // ------------------------------------------------------------------
  // A stream starts with the first token of an isochronous IN context
  // and fetches per_frame packets for every following interval. Its
  // packets sit in pool buffers, tagged in the packet table below with
  // the low two bits of the interval number that they serve.

  localparam int POOL = IN_FETCH_BUFFER;

  logic [N-1:0] stream_in;
  logic [N-1:0] stream_active;
  logic [N-1:0] stream_seen;
  logic [1:0]   stream_remaining [N];
  logic [1:0]   stream_sequence  [N];
  logic [1:0]   stream_count     [N];
  logic [N-1:0] stream_start;
  logic [N-1:0] stream_turn;
  logic [N-1:0] stream_stop;
  logic [8:0]   stream_uframe;
  logic         uframe_tick;
  logic         stream_ready;
  logic [3:0]   stream_buffer;
  logic [10:0]  stream_length;
  logic [1:0]   slot_age [N];

  // the other host's sweeps and control transfers
  logic       foreign_block;

  // control transfers that are over or cut short
  logic [SETUP_SLOTS-1:0] transfer_over;
  logic [SETUP_SLOTS-1:0] close_request;
  logic [N-1:0]           close_bits;
  logic [N-1:0]           stage_open;
  logic                   status_hidden;

  typedef enum logic [1:0] {
    PACKET_FREE,
    PACKET_FETCH,
    PACKET_READY,
    PACKET_SENDING
  } packet_e;

  packet_e               packet_state      [POOL];
  logic [INDEX_BITS-1:0] packet_context    [POOL];
  logic [1:0]            packet_order      [POOL];
  logic [10:0]           packet_length     [POOL];
  logic [1:0]            packet_window     [POOL];
  logic [POOL-1:0]       packet_pair;
  logic [POOL-1:0]       packet_cancel;
  logic [POOL-1:0]       packet_hit;
  logic [15:0]           packet_release;

  for (genvar c = 0; c < N; c++) begin : g_stream_type
    assign stream_in[c]    = (contexts[c].kind_type == TYPE_ISO) & contexts[c].direction;
    assign stream_count[c] = (contexts[c].per_frame == 2'd0) ? 2'd1 : contexts[c].per_frame;
  end

  // ------------------------------------------------------------------
  // Request flags
  // ------------------------------------------------------------------

  logic         setup_busy;
  logic [N-1:0] setup_blocked;
  logic [N-1:0] want;
  logic [N-1:0] discard_bits;
  logic [N-1:0] pool_room_bits;
  logic         general_single;
  logic         general_pair;
  logic         general_two;
  logic         iso_single_valid;
  logic [3:0]   iso_single;
  logic         iso_pair_valid;
  logic [3:0]   iso_pair;

  assign discarding = |discard_bits;

  // An isochronous OUT context may have a descriptor downstream for every
  // packet that it holds.
  for (genvar c = 0; c < N; c++) begin : g_want
    logic fetch_room;
    logic pool_room;
    logic iso_out;

    assign discard_bits[c] = contexts[c].discard;

    assign iso_out    = (contexts[c].kind_type == TYPE_ISO) & ~contexts[c].direction;
    assign pool_room  = stream_in[c] ? (contexts[c].wide ? iso_pair_valid : iso_single_valid)
                                     : (contexts[c].wide ? (free_pair_valid & general_pair)
                                                         : (free_single_valid & general_single));
    assign fetch_room = free_fetch_valid | pool_room;
    assign pool_room_bits[c] = pool_room;
    assign want[c] = contexts[c].valid & (~contexts[c].outstanding | iso_out) & ~contexts[c].discard
                   & (stage_open[c] | contexts[c].setup_request)
                   & ((stream_in[c] & stream_active[c] & (stream_remaining[c] != 2'd0) & pool_room)
                      | (contexts[c].setup_request & ~setup_busy & ~setup_blocked[c])
                      | (~contexts[c].setup_request & contexts[c].status_request & ~contexts[c].halted)
                      | (~contexts[c].setup_request & contexts[c].slot_held & ~contexts[c].slot_in)
                      | (~contexts[c].setup_request & contexts[c].confirm_request)
                      | (~contexts[c].setup_request & contexts[c].fetch_request & ~contexts[c].slot_held
                         & ~contexts[c].halted & fetch_room));
  end

  // ------------------------------------------------------------------
  // Pending work
  // ------------------------------------------------------------------
  // Device events and completions are spaced by whole USB transactions,
  // so one holding register each is enough.

  logic        lookup_pending;
  logic        lookup_pending_hit;
  logic [INDEX_BITS-1:0] lookup_pending_index;
  logic        lookup_pending_direction;
  logic        lookup_pending_setup;
  logic        lookup_pending_ping;

  logic        event_pending;
  logic [2:0]  event_hold_kind;
  logic [INDEX_BITS-1:0] event_hold_index;
  logic [10:0] event_hold_length;
  logic [63:0] event_hold_setup;

  logic        complete_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t complete_hold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  complete_hold_status;
  logic        complete_hold_nyet;
  logic [10:0] complete_hold_length;

  // ------------------------------------------------------------------
  // Update engine
  // ------------------------------------------------------------------
  // One read-modify-write takes two cycles: the context is read into
  // the working copy, then the new value is computed and written back.

  typedef enum logic [2:0] {
    OP_LOOKUP,
    OP_COMPLETE,
    OP_EVENT,
    OP_SWEEP,
    OP_CONFIG_READ,
    OP_CONFIG_WRITE,
    OP_PICK,
    OP_EVICT
  } op_e;

  logic        engine_write;
  op_e         op;
  logic [INDEX_BITS-1:0] op_index;
  context_t    working;

  logic        sweep_active;
  logic [INDEX_BITS-1:0] sweep_index;
  logic [1:0]  sweep_control;
  logic [1:0]  sweep_kind;
  logic [7:0]  sweep_target;
  logic [6:0]  sweep_address;
  logic        sweep_foreign;

  logic        config_read_request;
  logic        config_write_request;
  logic [INDEX_BITS-1:0] config_slot;

  logic [INDEX_BITS-1:0] pick_index;
  logic        pick_request;
  logic [N-1:0] want_q;

  // The request flags are registered to keep the pick off the read
  // path; a stale pick finds its context busy and writes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      want_q <= '0;
    end else begin
      want_q <= want | close_bits;
    end
  end

  always_comb begin
    pick_index = '0;
    for (int c = N - 1; c >= 0; c--) begin
      if (want_q[c]) begin
        pick_index = INDEX_BITS'(c);
      end
    end
  end

  assign pick_request = (want_q != '0) & ~enqueue_valid;

  // eviction of a copy in the reserved buffer
  logic                  evict_wanted;
  logic [INDEX_BITS-1:0] evict_index;
  logic                  copy_sent;
  logic [N-1:0]          copy_bits;
  logic [N-1:0]          blocked_bits;
  logic [INDEX_BITS-1:0] copy_index;

  // operation select, in priority order
  logic                  start;
  op_e                   start_op;
  logic [INDEX_BITS-1:0] start_index;

  always_comb begin
    start       = ~engine_write;
    start_op    = OP_PICK;
    start_index = pick_index;
    if (lookup_pending) begin
      start_op    = OP_LOOKUP;
      start_index = lookup_pending_index;
    end else if (complete_pending) begin
      start_op    = OP_COMPLETE;
      start_index = complete_hold.context_index[INDEX_BITS-1:0];
    end else if (event_pending) begin
      start_op    = OP_EVENT;
      start_index = event_hold_index;
    end else if (sweep_active) begin
      start_op    = OP_SWEEP;
      start_index = sweep_index;
    end else if (config_read_request) begin
      start_op    = OP_CONFIG_READ;
      start_index = config_slot;
    end else if (config_write_request) begin
      start_op    = OP_CONFIG_WRITE;
      start_index = config_slot;
    end else if (evict_wanted) begin
      start_op    = OP_EVICT;
      start_index = evict_index;
    end else if (!pick_request) begin
      start = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_write <= 1'b0;
      op           <= OP_PICK;
      op_index     <= '0;
    end else begin
      engine_write <= start;
      if (start) begin
        op       <= start_op;
        op_index <= start_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      working <= contexts[start_index];
    end
  end

  // ------------------------------------------------------------------
  // Eviction of an unacknowledged copy
  // ------------------------------------------------------------------
  // A fetch that finds the pool and the reserved buffer taken evicts a
  // copy that waits there for its host. A copy just given to the host is
  // kept until the host's next token, since its ACK may still come.

  for (genvar c = 0; c < N; c++) begin : g_copy
    assign copy_bits[c]    = contexts[c].slot_held & contexts[c].slot_in & ~contexts[c].confirm_pending
                           & (contexts[c].slot_buffer[3:1] == 3'd7) & (contexts[c].kind_type != TYPE_CTRL);
    assign blocked_bits[c] = contexts[c].valid & ~contexts[c].outstanding & ~contexts[c].discard
                           & ~contexts[c].setup_request & contexts[c].fetch_request & ~contexts[c].slot_held
                           & ~contexts[c].halted & ~free_fetch_valid & ~pool_room_bits[c];
  end

  always_comb begin
    copy_index = '0;
    for (int c = 0; c < N; c++) begin
      if (copy_bits[c]) begin
        copy_index = copy_index | INDEX_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_wanted <= 1'b0;
      evict_index  <= '0;
    end else begin
      evict_wanted <= (copy_bits != '0) & (blocked_bits != '0) & ~copy_sent
                    & ~(start & (start_op == OP_EVICT)) & ~(engine_write & (op == OP_EVICT));
      evict_index  <= copy_index;
    end
  end

  // ------------------------------------------------------------------
  // SETUP decode
  // ------------------------------------------------------------------

  logic [1:0]  setup_effect;
  logic [7:0]  request_type;
  logic [7:0]  request_code;
  logic [15:0] request_value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] request_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] request_length;

  assign request_type   = event_hold_setup[7:0];
  assign request_code   = event_hold_setup[15:8];
  assign request_value  = event_hold_setup[31:16];
  assign request_index  = event_hold_setup[47:32];
  assign request_length = event_hold_setup[63:48];

  always_comb begin
    setup_effect = EFFECT_NONE;
    if (request_type == 8'h02 && request_code == 8'h01 && request_value == 16'h0000) begin
      setup_effect = EFFECT_HALT;
    end else if (request_type == 8'h00 && request_code == 8'h09) begin
      setup_effect = EFFECT_CONFIG;
    end else if (request_type == 8'h01 && request_code == 8'h0B) begin
      setup_effect = EFFECT_INTERFACE;
    end
  end

  logic [3:0][1:0] effect;
  logic [7:0]      effect_target [SETUP_SLOTS];

  // ------------------------------------------------------------------
  // Register file access state
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    CONFIG_IDLE,
    CONFIG_READ,
    CONFIG_COST,
    CONFIG_CHECK,
    CONFIG_WRITE,
    CONFIG_ANSWER,
    CONFIG_RELEASE
  } config_e;

  config_e     config_state;
  logic        config_is_write;
  logic        config_is_word1;
  // bit 31 of a word is reserved, and the answer shows only some of
  // the dynamic fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] config_value;
  context_t    config_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] periodic_load;
  logic [9:0]  periodic_buffers;
  logic [13:0] cost_old;
  logic [13:0] cost_new;
  logic        config_refuse;

  // ------------------------------------------------------------------
  // Engine compute
  // ------------------------------------------------------------------

  context_t    next;
  logic        write_back;
  logic [15:0] release_next;
  logic        allocate_next;
  logic [3:0]  allocate_buffer_next;
  logic        allocate_pair_next;
  logic        enqueue_next;
  descriptor_t descriptor_next;
  logic        sweep_start;
  logic        setup_done;
  logic        pick_setup_next;
  logic        config_read_done;
  logic        config_write_done;
  logic        stream_issue;
  logic        stream_clear;

  // working copy views
  logic        ready;
  logic        can_reserve;
  logic        status_in;
  logic        status_out;
  logic        fetch_room;
  logic        periodic;
  logic        reserve_possible;
  logic [3:0]  reserve_buffer;
  logic        fetched;
  logic        fetched_reserved;
  logic        stage_done;
  logic        copy_held;
  logic        complete_has_buffer;
  logic        complete_pair;
  logic        slot_pair;
  logic        affected;
  logic        use_fetch_buffer;
  logic [3:0]  fetch_buffer;
  logic        working_stream;
  logic        stream_complete;
  logic        working_iso;
  logic        working_iso_out;
  logic [2:0]  outstanding_count;
  logic [2:0]  iso_limit;
  logic        more_possible;
  logic        status_complete;
  logic        config_busy;
  logic        config_wide;
  logic        working_control;
  logic        working_open;
  logic        working_close;

  assign periodic         = working.kind_type[0];
  // Stages of a control transfer go downstream only while it holds the
  // device.
  assign working_control  = (op_index[INDEX_BITS-1:2] == '0) & (working.kind_type == TYPE_CTRL);
  assign working_open     = ~working_control | (control_active[op_index[1:0]] & ~transfer_over[op_index[1:0]]);
  assign working_close    = working_control & working.valid & close_request[op_index[1:0]];
  assign ready            = working.slot_held & working.slot_in & ~working.confirm_pending
                          & ~(status_hidden & (sweep_control == op_index[1:0])
                              & (op_index[INDEX_BITS-1:2] == '0));
  // The slot holds one stored packet, so a packet waiting there blocks
  // the next reservation. An isochronous OUT context holds twice its
  // transactions a microframe, so that packets carried into the next
  // downstream microframe leave room for the next host microframe's.
  assign working_iso       = working.kind_type == TYPE_ISO;
  assign working_iso_out   = working_iso & ~working.direction;
  assign outstanding_count = {2'b00, working.outstanding} + working.outstanding_more;
  assign iso_limit         = (working.per_frame == 2'd3) ? 3'd6
                           : (working.per_frame == 2'd2) ? 3'd4 : 3'd2;
  assign can_reserve       = ~working.reserved_valid & ~working.halted & ~working.slot_held
                           & (working_iso_out ? (outstanding_count < iso_limit)
                                              : (~working.wide | ~working.outstanding_buffer));
  assign status_in        = (working.kind_type == TYPE_CTRL) & working.stage_started & ~working.stage_in;
  assign status_out       = (working.kind_type == TYPE_CTRL) & working.stage_started & working.stage_in;
  assign reserve_possible = working_iso ? (working.wide ? iso_pair_valid : iso_single_valid)
                                        : (working.wide ? (free_pair_valid & general_pair)
                                                        : (free_single_valid & general_single));
  assign reserve_buffer   = working_iso ? (working.wide ? iso_pair : iso_single)
                                        : (working.wide ? free_pair : free_single);
  assign fetch_room       = free_fetch_valid | reserve_possible;
  // The IN fetch buffer serves any bulk or interrupt fetch that finds
  // the pool full; data in it needs a confirming IN downstream before
  // it is given to the host.
  assign use_fetch_buffer = free_fetch_valid & ~reserve_possible;
  assign fetch_buffer     = use_fetch_buffer ? 4'd14 : reserve_buffer;
  assign working_stream   = (working.kind_type == TYPE_ISO) & working.direction;
  assign stream_complete  = (complete_hold.kind == KIND_IN) & complete_hold.spare[1];
  assign slot_pair        = (working.slot_buffer[3:1] == 3'd7) | working.wide;
  assign complete_pair    = (complete_hold.buffer[3:1] == 3'd7) | working.wide;
  assign complete_has_buffer = (((complete_hold.kind == KIND_OUT) | (complete_hold.kind == KIND_PING))
                                & working.outstanding_buffer)
                             | ((complete_hold.kind == KIND_IN) & ~complete_hold.spare[0]);
  // the status OUT of a control read is the only OUT without a buffer
  assign status_complete  = ((complete_hold.kind == KIND_OUT) | (complete_hold.kind == KIND_PING))
                          & ~working.outstanding_buffer;
  // One more buffer after this OUT: the packet leaves the slot at once
  // only when no descriptor of the context is downstream.
  assign more_possible    = ~working.outstanding & ~working.wide
                          & (working.reserved_valid ? (free_single_valid & general_single)
                                                    : general_two);
  // A word 1 write may not move a context that holds buffers across
  // 512 bytes, because its buffers are given back as pairs or singles by
  // the size that it has when they return.
  assign config_wide      = config_value[10] | (config_value[9] & (config_value[8:0] != '0));
  assign config_busy      = config_is_word1
                          ? ((working.reserved_valid | working.slot_held | working.outstanding_buffer)
                             & (config_wide != working.wide))
                          : (working.valid & (working.reserved_valid | working.slot_held | working.outstanding));
  assign fetched          = ~working.discard & (complete_hold.kind == KIND_IN) & ~complete_hold.spare[0]
                          & (complete_hold_status == STATUS_ACK);
  assign fetched_reserved = fetched & (complete_hold.buffer[3:1] == 3'd7);
  assign stage_done       = (fetched & ~fetched_reserved)
                          | (~working.discard & complete_hold.spare[0] & (complete_hold_status == STATUS_ACK));
  assign copy_held        = working.slot_held & working.slot_in & (working.slot_buffer[3:1] == 3'd7)
                          & ~working.confirm_pending & (working.kind_type != TYPE_CTRL);
  // Sweeps of both hosts match the downstream device and endpoint of the
  // request, because one host-side address can route to several devices.
  assign affected         = working.valid & (working.kind_type != TYPE_CTRL)
                          & (working.device_address == sweep_address)
                          & ((sweep_kind == EFFECT_CONFIG)
                             | ((sweep_kind == EFFECT_INTERFACE) & (working.interface_number == sweep_target))
                             | ((sweep_kind == EFFECT_HALT)
                                & (working.device_endpoint == sweep_target[3:0])
                                & (working.direction == sweep_target[7])));

  // flush: give back the reserved and slot buffers, drop the requests,
  // and let the outstanding descriptor's completion be ignored
  function automatic context_t flushed(input context_t value);
    context_t result;
    result                 = value;
    result.reserved_valid  = 1'b0;
    result.slot_held       = 1'b0;
    result.confirm_pending = 1'b0;
    result.confirm_request = 1'b0;
    result.fetch_request   = 1'b0;
    result.status_request  = 1'b0;
    result.status_done     = 1'b0;
    result.discard         = value.outstanding;
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] flush_mask(input context_t value);
    return (value.reserved_valid ? buffer_mask(value.reserved_buffer, value.wide) : 16'h0000)
         | (value.slot_held ? buffer_mask(value.slot_buffer, (value.slot_buffer[3:1] == 3'd7) | value.wide) : 16'h0000);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0] deadline;
  logic [7:0] interval_mask;

  // A stream packet is due at the start of the next interval, which is
  // aligned to a multiple of the interval in host microframes.
  assign interval_mask = (8'd1 << working.interval) - 8'd1;

  // A fetch is due one interval and one microframe of slack ahead, and a
  // stored isochronous OUT packet two microframes after its arrival. An
  // interrupt OUT packet in the slot waits only for its endpoint's retry
  // at the next interval, so it is due two microframes after it is
  // queued. The longest interval (128 microframes) is cut to the 127 that
  // the 8-bit deadline can express ahead of the current microframe.
  logic [7:0] fetch_span;

  assign fetch_span = (working.interval == 3'd7) ? 8'd127 : (8'd1 << working.interval) + 8'd1;

  always_comb begin
    deadline = host_uframe[7:0];
    if (working_stream) begin
      deadline = (stream_uframe[7:0] | interval_mask) + 8'd1;
    end else if (periodic) begin
      deadline = host_uframe[7:0] + 8'd2;
      if (working.slot_held && !working.slot_in && working_iso) begin
        deadline = host_uframe[7:0] + 8'd2 - {6'd0, slot_age[op_index]};
      end else if (working.fetch_request && !working.confirm_request) begin
        deadline = host_uframe[7:0] + fetch_span;
      end
    end
  end

  always_comb begin
    next                 = working;
    write_back           = engine_write;
    release_next         = '0;
    allocate_next        = 1'b0;
    allocate_buffer_next = reserve_buffer;
    allocate_pair_next   = working.wide;
    enqueue_next         = 1'b0;
    descriptor_next      = '0;
    sweep_start          = 1'b0;
    setup_done           = 1'b0;
    pick_setup_next      = 1'b0;
    config_read_done     = 1'b0;
    config_write_done    = 1'b0;
    stream_issue         = 1'b0;
    stream_clear         = 1'b0;

    case (op)
      // lookup: an OUT or PING reserves a buffer for the data
      OP_LOOKUP: begin
        write_back = engine_write & lookup_pending_hit;
        if (lookup_pending_hit && !lookup_pending_setup && (!lookup_pending_direction || lookup_pending_ping)
            && !status_out && can_reserve && reserve_possible) begin
          allocate_next        = 1'b1;
          next.reserved_valid  = 1'b1;
          next.reserved_buffer = reserve_buffer;
        end
      end

      // downstream completion; a stream packet goes to the packet table
      OP_COMPLETE: begin
        write_back              = engine_write & ~stream_complete;
        if (working.outstanding_more != 3'd0) begin
          next.outstanding_more = working.outstanding_more - 3'd1;
        end else begin
          next.outstanding        = 1'b0;
          next.outstanding_buffer = 1'b0;
          next.discard            = 1'b0;
        end
        setup_done              = complete_hold.kind == KIND_SETUP;
        if (complete_has_buffer && !fetched && !stream_complete) begin
          release_next = buffer_mask(complete_hold.buffer, complete_pair);
        end
        if (!working.discard && !stream_complete) begin
          if (complete_hold.kind == KIND_OUT || complete_hold.kind == KIND_PING) begin
            next.ping_next = complete_hold_nyet;
          end
          if (status_complete) begin
            next.status_request = 1'b0;
            next.status_done    = complete_hold_status == STATUS_ACK;
          end
          if (complete_hold_status == STATUS_ACK && working.kind_type != TYPE_ISO
                       && complete_hold.kind != KIND_SETUP && !fetched_reserved) begin
            next.device_toggle = ~complete_hold.device_toggle;
          end
          // A copy in the reserved buffer goes to the host first and is
          // confirmed after the host's ACK, except for control data, which
          // is confirmed at once because the status stage waits for it.
          if (fetched) begin
            next.slot_held       = 1'b1;
            next.slot_in         = 1'b1;
            next.slot_buffer     = complete_hold.buffer;
            next.slot_length     = complete_hold_length;
            next.confirm_pending = fetched_reserved & (working.kind_type == TYPE_CTRL);
            next.confirm_request = fetched_reserved & (working.kind_type == TYPE_CTRL);
          end else if (complete_hold.spare[0]) begin
            if (complete_hold_status == STATUS_ACK && working.kind_type == TYPE_CTRL) begin
              next.confirm_pending = 1'b0;
            end else begin
              next.slot_held       = 1'b0;
              next.confirm_pending = 1'b0;
              release_next         = buffer_mask(working.slot_buffer, slot_pair);
            end
          end
          if (stage_done && op_index[INDEX_BITS-1:2] == '0 && effect[op_index[1:0]] != EFFECT_NONE) begin
            sweep_start = 1'b1;
          end
          // STALL, or three strikes on a transfer with handshakes
          if (complete_hold_status == STATUS_STALL
              || (complete_hold_status == STATUS_ERROR && working.kind_type != TYPE_ISO)) begin
            next         = flushed(next);
            next.halted  = 1'b1;
            release_next = release_next | flush_mask(working);
          end
        end
      end

      // host-side transaction result
      OP_EVENT: begin
        case (event_hold_kind)
          // a reservation dropped by a flush meanwhile stores nothing
          EVENT_OUT: begin
            write_back          = engine_write & working.reserved_valid;
            next.reserved_valid = 1'b0;
            next.slot_held      = 1'b1;
            next.slot_in        = 1'b0;
            next.slot_buffer    = working.reserved_buffer;
            next.slot_length    = event_hold_length;
            if (working.kind_type != TYPE_ISO) begin
              next.host_toggle = ~working.host_toggle;
            end
            if (!working.stage_started) begin
              next.stage_started = 1'b1;
              next.stage_in      = 1'b0;
            end
          end
          EVENT_SETUP: begin
            // a new SETUP ends whatever the control pipe was doing
            next                = flushed(working);
            release_next        = flush_mask(working);
            next.setup_request  = 1'b1;
            next.stage_started  = 1'b0;
            next.host_toggle    = 1'b1;
            next.device_toggle  = 1'b1;
            next.halted         = 1'b0;
          end
          EVENT_IN_ACK: begin
            next.host_toggle = ~working.host_toggle;
            if (copy_held) begin
              next.confirm_pending = 1'b1;
              next.confirm_request = 1'b1;
            end else begin
              next.slot_held = 1'b0;
              if (working.slot_held) begin
                release_next = buffer_mask(working.slot_buffer, slot_pair);
              end
            end
          end
          EVENT_ISO_SENT: begin
            write_back = 1'b0;
          end
          // a retry is discarded and gives back the buffer that its token took
          EVENT_OUT_REPEAT: begin
            write_back          = engine_write & working.reserved_valid;
            next.reserved_valid = 1'b0;
            if (working.reserved_valid) begin
              release_next = buffer_mask(working.reserved_buffer, working.wide);
            end
          end
          // the host's first status OUT starts the downstream one
          EVENT_STATUS: begin
            write_back          = engine_write & status_out & ~working.status_done & ~working.halted;
            next.status_request = 1'b1;
          end
          // A NAK that finds the context halted, holding data or with a
          // descriptor downstream asks for nothing more, so that a
          // struck-out transfer leaves no fetch behind.
          EVENT_IN_NAK: begin
            write_back = engine_write & ~working.halted;
            if (!working.outstanding && !working.slot_held) begin
              next.fetch_request = 1'b1;
            end
            if (!working.stage_started) begin
              next.stage_started = 1'b1;
              next.stage_in      = 1'b1;
            end
          end
          default: begin
            write_back = 1'b0;
          end
        endcase
      end

      // SETUP effect, one context a turn
      // The other host's contexts keep their data and host-side toggle.
      OP_SWEEP: begin
        write_back   = engine_write & affected;
        stream_clear = affected & ~sweep_foreign;
        if (affected && sweep_foreign) begin
          next.device_toggle = 1'b0;
        end else if (affected) begin
          next               = flushed(working);
          release_next       = flush_mask(working);
          next.host_toggle   = 1'b0;
          next.device_toggle = 1'b0;
          next.halted        = 1'b0;
        end
      end

      OP_CONFIG_READ: begin
        write_back       = 1'b0;
        config_read_done = engine_write;
      end

      OP_CONFIG_WRITE: begin
        config_write_done = engine_write;
        stream_clear      = 1'b1;
        if (config_busy) begin
          // a refused write leaves the context exactly as it was
          write_back   = 1'b0;
          stream_clear = 1'b0;
        end else if (config_is_word1) begin
          next.max_packet    = config_value[10:0];
          next.wide          = config_wide;
          next.host_toggle   = config_value[11];
          next.device_toggle = config_value[12];
          next.halted        = config_value[13];
          next.interface_number = config_value[24:17];
          if (config_refuse) begin
            next         = flushed(next);
            release_next = flush_mask(working);
            next.valid   = 1'b0;
          end
        end else begin
          next.valid           = config_value[0] & ~config_refuse;
          next.direction       = config_value[1];
          next.kind_type       = config_value[3:2];
          next.address         = config_value[10:4];
          next.endpoint        = config_value[14:11];
          next.device_address  = config_value[21:15];
          next.device_endpoint = config_value[25:22];
          next.interval        = config_value[28:26];
          next.per_frame       = config_value[30:29];
          if (!config_value[0] || config_refuse) begin
            next         = flushed(next);
            release_next = flush_mask(working);
            next.valid   = 1'b0;
          end
        end
      end

      // the device keeps the evicted packet and its toggle
      OP_EVICT: begin
        write_back = engine_write & copy_held & ~copy_sent;
        if (copy_held && !copy_sent) begin
          next.slot_held = 1'b0;
          release_next   = buffer_mask(working.slot_buffer, slot_pair);
        end
      end

      // next descriptor of the context
      default: begin
        descriptor_next.context_index   = 6'(op_index);
        descriptor_next.periodic        = periodic;
        descriptor_next.device_address  = working.device_address;
        descriptor_next.device_endpoint = working.device_endpoint;
        descriptor_next.deadline        = deadline;
        descriptor_next.spare           = {working.kind_type == TYPE_ISO, 1'b0};
        write_back                      = 1'b0;
        if (working_close) begin
          write_back   = engine_write;
          next         = flushed(working);
          next.halted  = 1'b1;
          release_next = flush_mask(working);
        end else if (working.valid && (!working.outstanding || working_iso_out) && !working.discard
                     && (working_open || working.setup_request)) begin
          if (working_stream) begin
            if (stream_active[op_index] && stream_remaining[op_index] != 2'd0 && reserve_possible) begin
              enqueue_next                  = 1'b1;
              stream_issue                  = 1'b1;
              allocate_next                 = 1'b1;
              descriptor_next.kind          = KIND_IN;
              descriptor_next.length        = working.max_packet;
              descriptor_next.buffer        = reserve_buffer;
              descriptor_next.device_toggle = 1'b0;
            end
          end else if (working.setup_request) begin
            if (!setup_busy && !foreign_block) begin
              enqueue_next                   = 1'b1;
              pick_setup_next                = 1'b1;
              write_back                     = engine_write;
              next.setup_request             = 1'b0;
              next.outstanding               = 1'b1;
              descriptor_next.kind           = KIND_SETUP;
              descriptor_next.length         = 11'd8;
              descriptor_next.buffer         = 4'hF;
              descriptor_next.device_toggle  = 1'b0;
            end
          end else if (working.status_request && !working.halted) begin
            enqueue_next                  = 1'b1;
            write_back                    = engine_write;
            next.outstanding              = 1'b1;
            descriptor_next.kind          = KIND_OUT;
            descriptor_next.length        = 11'd0;
            descriptor_next.buffer        = 4'd0;
            descriptor_next.device_toggle = 1'b1;
          end else if (working.slot_held && !working.slot_in) begin
            enqueue_next                  = 1'b1;
            write_back                    = engine_write;
            next.slot_held                = 1'b0;
            next.outstanding              = 1'b1;
            next.outstanding_buffer       = 1'b1;
            if (working.outstanding) begin
              next.outstanding_more = working.outstanding_more + 3'd1;
            end
            descriptor_next.kind          = KIND_OUT;
            if (working.ping_next) begin
              descriptor_next.kind = KIND_PING;
            end
            descriptor_next.length        = working.slot_length;
            descriptor_next.buffer        = working.slot_buffer;
            descriptor_next.device_toggle = working.device_toggle | status_out;
            // an isochronous OUT has no strikes and carries its
            // transactions a microframe there for its data PID
            if (working_iso_out) begin
              descriptor_next.strikes = working.per_frame;
            end
          end else if (working.confirm_request) begin
            enqueue_next                  = 1'b1;
            write_back                    = engine_write;
            next.confirm_request          = 1'b0;
            next.outstanding              = 1'b1;
            descriptor_next.kind          = KIND_IN;
            descriptor_next.length        = working.max_packet;
            descriptor_next.buffer        = working.slot_buffer;
            descriptor_next.device_toggle = working.device_toggle | status_in;
            descriptor_next.spare[0]      = 1'b1;
          end else if (working.fetch_request && !working.slot_held && !working.halted && fetch_room) begin
            enqueue_next                  = 1'b1;
            write_back                    = engine_write;
            allocate_next                 = 1'b1;
            allocate_buffer_next          = fetch_buffer;
            allocate_pair_next            = use_fetch_buffer | working.wide;
            next.fetch_request            = 1'b0;
            next.outstanding              = 1'b1;
            next.outstanding_buffer       = 1'b1;
            descriptor_next.kind          = KIND_IN;
            descriptor_next.length        = working.max_packet;
            descriptor_next.buffer        = fetch_buffer;
            descriptor_next.device_toggle = working.device_toggle | status_in;
          end
        end
      end
    endcase
  end

  assign write_enable    = write_back;
  assign write_index     = op_index;
  assign write_data      = next;
  assign allocate_valid  = engine_write & allocate_next;
  assign allocate_buffer = allocate_buffer_next;
  assign allocate_pair   = allocate_pair_next;
  assign release_mask    = (engine_write ? release_next : '0) | packet_release;

  // ------------------------------------------------------------------
  // Periodic reserve
  // ------------------------------------------------------------------
  // The top of the pool is left to isochronous packets and fetches: as
  // many buffers as the valid isochronous contexts keep back, rounded up
  // to whole pairs and at most twelve. Bulk, control and interrupt data
  // take only buffers below it, and the queue hands out the lowest free
  // buffer. The flags follow the queue's buffer map one cycle late,
  // which is in time because engine turns that allocate are two cycles
  // apart.

  logic [POOL-1:0] pool_used;
  // buffers 14 and 15 are outside the pool
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]     allocate_map;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POOL-1:0] allocate_mask;
  logic [POOL-1:0] general_area;
  logic [POOL-1:0] general_free;
  logic [3:0]      reserve_size;
  logic            pair_free;
  logic [POOL-1:0] reserve_growth;
  logic [POOL-1:0] iso_held;

  function automatic logic [3:0] reserve_of(input logic [9:0] buffers);
    return (buffers > 10'(POOL - 2)) ? 4'(POOL - 2) : buffers[3:0] + {3'b000, buffers[0]};
  endfunction

  assign allocate_map  = allocate_valid ? buffer_mask(allocate_buffer, allocate_pair) : '0;
  assign allocate_mask = allocate_map[POOL-1:0];
  assign reserve_size  = reserve_of(periodic_buffers);
  assign general_free  = ~pool_used & general_area;

  always_comb begin
    pair_free = 1'b0;
    for (int k = 0; k < POOL / 2; k++) begin
      pair_free = pair_free | (general_free[2*k] & general_free[2*k+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_used      <= '0;
      iso_held       <= '0;
      general_area   <= '1;
      general_single <= 1'b1;
      general_pair   <= 1'b1;
      general_two    <= 1'b1;
    end else begin
      pool_used      <= (pool_used & ~release_mask[POOL-1:0]) | allocate_mask;
      iso_held       <= (iso_held & ~release_mask[POOL-1:0]) | (working_iso ? allocate_mask : '0);
      general_area   <= ({POOL{1'b1}} >> reserve_size) & ~reserve_growth;
      general_single <= general_free != '0;
      general_pair   <= pair_free;
      general_two    <= (general_free & (general_free - 1'b1)) != '0;
    end
  end

  // Isochronous choice, from the top of the pool down. A single goes
  // first beside a reserved buffer in use, so that singles leave whole
  // pairs to the streams of packets over 512 bytes.
  logic [POOL-1:0] pool_free;
  logic [POOL-1:0] half_free;
  logic            single_found;
  logic [3:0]      single_index;
  logic            pair_found;
  logic [3:0]      pair_index;

  assign pool_free = ~pool_used;

  for (genvar k = 0; k < POOL / 2; k++) begin : g_half
    assign half_free[2*k]   = pool_free[2*k] & ~pool_free[2*k+1] & ~general_area[2*k];
    assign half_free[2*k+1] = pool_free[2*k+1] & ~pool_free[2*k] & ~general_area[2*k+1];
  end

  always_comb begin
    single_found = 1'b0;
    single_index = '0;
    for (int b = 0; b < POOL; b++) begin
      if (pool_free[b]) begin
        single_found = 1'b1;
        single_index = 4'(b);
      end
    end
    for (int b = 0; b < POOL; b++) begin
      if (half_free[b]) begin
        single_index = 4'(b);
      end
    end
  end

  always_comb begin
    pair_found = 1'b0;
    pair_index = '0;
    for (int k = 0; k < POOL / 2; k++) begin
      if (pool_free[2*k] && pool_free[2*k+1]) begin
        pair_found = 1'b1;
        pair_index = 4'(2 * k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_single_valid <= 1'b1;
      iso_single       <= 4'(POOL - 1);
      iso_pair_valid   <= 1'b1;
      iso_pair         <= 4'(POOL - 2);
    end else begin
      iso_single_valid <= single_found;
      iso_single       <= single_index;
      iso_pair_valid   <= pair_found;
      iso_pair         <= pair_index;
    end
  end

  // ------------------------------------------------------------------
  // Pending work registers
  // ------------------------------------------------------------------

  logic op_done;

  assign op_done = engine_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_pending   <= 1'b0;
      event_pending    <= 1'b0;
      complete_pending <= 1'b0;
    end else begin
      if (match_valid) begin
        lookup_pending <= 1'b1;
      end else if (start && start_op == OP_LOOKUP) begin
        lookup_pending <= 1'b0;
      end

      if (event_valid) begin
        event_pending <= 1'b1;
      end else if (start && start_op == OP_EVENT) begin
        event_pending <= 1'b0;
      end

      if (complete_valid) begin
        complete_pending <= 1'b1;
      end else if (start && start_op == OP_COMPLETE) begin
        complete_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      lookup_pending_hit       <= match_q != '0;
      lookup_pending_index     <= match_index;
      lookup_pending_direction <= match_direction;
      lookup_pending_setup     <= match_setup;
      lookup_pending_ping      <= match_ping;
    end
    if (event_valid) begin
      event_hold_kind   <= event_kind;
      event_hold_index  <= event_context[INDEX_BITS-1:0];
      event_hold_length <= event_length;
      event_hold_setup  <= event_setup;
    end
    if (complete_valid) begin
      complete_hold        <= complete;
      complete_hold_status <= (complete_status == STATUS_NYET) ? STATUS_ACK : complete_status;
      complete_hold_nyet   <= complete_status == STATUS_NYET;
      complete_hold_length <= complete_length;
    end
  end

  // ------------------------------------------------------------------
  // Lookup result
  // ------------------------------------------------------------------

  logic lookup_finish;

  assign lookup_finish = op_done & (op == OP_LOOKUP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done  <= 1'b0;
      lookup_hit   <= 1'b0;
      context_miss <= 1'b0;
      copy_sent    <= 1'b0;
    end else begin
      lookup_done  <= lookup_finish;
      lookup_hit   <= lookup_finish & lookup_pending_hit;
      context_miss <= lookup_finish & ~lookup_pending_hit;
      if (lookup_finish) begin
        copy_sent <= lookup_pending_hit & lookup_pending_direction & ~working.halted & copy_held & ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_finish) begin
      lookup_context      <= 6'(op_index);
      lookup_type         <= working.kind_type;
      lookup_halted       <= working.halted;
      lookup_toggle       <= (lookup_pending_direction ? status_in : status_out) | working.host_toggle;
      lookup_ready        <= working_stream ? stream_ready : ready;
      lookup_buffer       <= working_stream ? stream_buffer : working.slot_buffer;
      lookup_length       <= working_stream ? stream_length : working.slot_length;
      lookup_space        <= (status_out ? working.status_done : next.reserved_valid) & ~working.halted;
      lookup_space_buffer <= next.reserved_buffer;
      lookup_status       <= status_out;
      lookup_more         <= more_possible;
      lookup_max_packet   <= working.max_packet;
      lookup_sequence     <= (working.per_frame > stream_sequence[op_index] + 2'd1)
                             ? working.per_frame - 2'd1 - stream_sequence[op_index] : 2'd0;
    end
  end

  // ------------------------------------------------------------------
  // Descriptor to the queue
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      setup_busy    <= 1'b0;
      setup_select  <= 2'd0;
    end else begin
      if (enqueue_valid && enqueue_ready) begin
        enqueue_valid <= 1'b0;
      end else if (op_done && enqueue_next) begin
        enqueue_valid <= 1'b1;
      end

      if (op_done && pick_setup_next) begin
        setup_busy   <= 1'b1;
        setup_select <= op_index[1:0];
      end else if (op_done && op == OP_COMPLETE && setup_done) begin
        setup_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_done && enqueue_next) begin
      enqueue <= descriptor_next;
    end
  end

  // ------------------------------------------------------------------
  // Isochronous IN streams
  // ------------------------------------------------------------------
  // Every host microframe restarts the PID sequence. At the first
  // microframe of an interval, a stream that saw a token in the interval
  // before fetches for the next one, and a stream that saw none stops.

  logic       stream_sent;
  logic       stream_flush;
  logic [2:0] uframe_zeros;

  assign uframe_tick  = host_uframe[8:0] != stream_uframe;
  assign stream_sent  = op_done & (op == OP_EVENT) & (event_hold_kind == EVENT_ISO_SENT);
  assign stream_flush = op_done & stream_clear;

  // An interval of 2^n microframes starts where the microframe number
  // has at least n trailing zeros.
  always_comb begin
    uframe_zeros = 3'd7;
    for (int b = 6; b >= 0; b--) begin
      if (host_uframe[b]) begin
        uframe_zeros = 3'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_uframe <= '0;
    end else begin
      stream_uframe <= host_uframe[8:0];
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_stream
    logic here;
    logic window_start;

    assign here         = op_index == INDEX_BITS'(c);
    assign window_start = uframe_zeros >= contexts[c].interval;

    assign stream_start[c] = stream_sent & here & ~stream_active[c];
    assign stream_turn[c]  = uframe_tick & stream_active[c] & window_start & stream_seen[c];
    assign stream_stop[c]  = (uframe_tick & stream_active[c] & window_start & ~stream_seen[c])
                           | (stream_flush & here);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_active[c]    <= 1'b0;
        stream_seen[c]      <= 1'b0;
        stream_remaining[c] <= 2'd0;
        stream_sequence[c]  <= 2'd0;
      end else begin
        if (uframe_tick) begin
          stream_sequence[c] <= 2'd0;
        end else if (stream_sent && here) begin
          stream_sequence[c] <= stream_sequence[c] + 2'd1;
        end

        if (stream_stop[c]) begin
          stream_active[c]    <= 1'b0;
          stream_seen[c]      <= 1'b0;
          stream_remaining[c] <= 2'd0;
        end else if (stream_turn[c]) begin
          stream_seen[c]      <= stream_sent & here;
          stream_remaining[c] <= stream_count[c];
        end else if (stream_start[c]) begin
          stream_active[c]    <= 1'b1;
          stream_seen[c]      <= 1'b1;
          stream_remaining[c] <= stream_count[c];
        end else begin
          if (stream_sent && here) begin
            stream_seen[c] <= 1'b1;
          end
          if (op_done && stream_issue && here) begin
            stream_remaining[c] <= stream_remaining[c] - 2'd1;
          end
        end
      end
    end
  end

  // Host microframes since the arrival of the stored OUT packet, so that
  // a packet that waits in the slot keeps the deadline of its arrival
  logic arrival;

  assign arrival = op_done & (op == OP_EVENT) & (event_hold_kind == EVENT_OUT);

  for (genvar c = 0; c < N; c++) begin : g_slot_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_age[c] <= 2'd0;
      end else if (arrival && op_index == INDEX_BITS'(c)) begin
        slot_age[c] <= 2'd0;
      end else if (uframe_tick && slot_age[c] != 2'd3) begin
        slot_age[c] <= slot_age[c] + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Stream packet table
  // ------------------------------------------------------------------
  // One entry per pool buffer. A packet of more than 512 bytes takes an
  // aligned pair and is kept in the entry of its even buffer. A packet
  // is given to the host only in the interval that it serves. Packets
  // left over from earlier intervals are found by a scan that visits one
  // entry a cycle, far faster than an interval ends.

  logic [1:0]            window_now;
  logic                  stream_take;
  logic                  sending_end;
  logic [POOL-1:0]       packet_give_back;
  logic [3:0]            scan_index;
  logic [INDEX_BITS-1:0] scan_context;
  logic [1:0]            scan_now;
  logic                  scan_stale;

  assign window_now  = 2'(stream_uframe >> working.interval);
  assign stream_take = lookup_finish & lookup_pending_hit & lookup_pending_direction & working_stream
                     & ~working.halted;
  assign sending_end = op_done & ((op == OP_LOOKUP) | ((op == OP_EVENT) & (event_hold_kind == EVENT_ISO_SENT)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= '0;
    end else if (scan_index == 4'(POOL - 1)) begin
      scan_index <= '0;
    end else begin
      scan_index <= scan_index + 4'd1;
    end
  end

  assign scan_context = packet_context[scan_index];
  assign scan_now     = 2'(stream_uframe >> contexts[scan_context].interval);
  assign scan_stale   = (packet_window[scan_index] != scan_now) & (packet_window[scan_index] != scan_now + 2'd1);

  for (genvar e = 0; e < POOL; e++) begin : g_packet
    logic drop;
    logic create;
    logic finish;
    logic take;

    assign packet_hit[e] = (packet_state[e] == PACKET_READY) & (packet_context[e] == op_index)
                         & (packet_window[e] == window_now)
                         & (packet_order[e] == stream_sequence[op_index]);

    assign drop   = (stream_flush & (packet_context[e] == op_index))
                  | ((scan_index == 4'(e)) & scan_stale);
    assign create = op_done & stream_issue & (reserve_buffer == 4'(e));
    assign finish = op_done & (op == OP_COMPLETE) & stream_complete & (complete_hold.buffer == 4'(e));
    assign take   = stream_take & packet_hit[e];

    always_comb begin
      case (packet_state[e])
        PACKET_FETCH:   packet_give_back[e] = finish & (packet_cancel[e] | (complete_hold_status != STATUS_ACK));
        PACKET_READY:   packet_give_back[e] = drop & ~take;
        PACKET_SENDING: packet_give_back[e] = sending_end;
        default:        packet_give_back[e] = 1'b0;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_state[e]  <= PACKET_FREE;
        packet_cancel[e] <= 1'b0;
      end else begin
        case (packet_state[e])
          PACKET_FREE: begin
            if (create) begin
              packet_state[e]  <= PACKET_FETCH;
              packet_cancel[e] <= 1'b0;
            end
          end
          PACKET_FETCH: begin
            if (finish && packet_give_back[e]) begin
              packet_state[e] <= PACKET_FREE;
            end else if (finish) begin
              packet_state[e] <= PACKET_READY;
            end else if (stream_flush && packet_context[e] == op_index) begin
              packet_cancel[e] <= 1'b1;
            end
          end
          PACKET_READY: begin
            if (take) begin
              packet_state[e] <= PACKET_SENDING;
            end else if (drop) begin
              packet_state[e] <= PACKET_FREE;
            end
          end
          default: begin
            if (sending_end) begin
              packet_state[e] <= PACKET_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (create) begin
        packet_context[e] <= op_index;
        packet_order[e]   <= stream_count[op_index] - stream_remaining[op_index];
        packet_window[e]  <= window_now + 2'd1;
        packet_pair[e]    <= working.wide;
      end
      if (finish) begin
        packet_length[e] <= complete_hold_length;
      end
    end
  end

  always_comb begin
    packet_release = '0;
    stream_ready   = 1'b0;
    stream_buffer  = '0;
    stream_length  = '0;
    for (int e = 0; e < POOL; e++) begin
      if (packet_give_back[e]) begin
        packet_release = packet_release | buffer_mask(4'(e), packet_pair[e]);
      end
      if (packet_hit[e]) begin
        stream_ready  = 1'b1;
        stream_buffer = 4'(e);
        stream_length = packet_length[e];
      end
    end
  end

  // ------------------------------------------------------------------
  // SETUP effects and the flush sweep
  // ------------------------------------------------------------------
  // The three requests have no data stage, so their status stage is
  // the control context's IN. When that IN is ACKed downstream, every
  // context is visited once; the status data stays hidden from the
  // host until the sweep ends.

  for (genvar s = 0; s < SETUP_SLOTS; s++) begin : g_effect
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        effect[s]        <= EFFECT_NONE;
        effect_target[s] <= '0;
      end else if (op_done && op == OP_EVENT && event_hold_kind == EVENT_SETUP && op_index == INDEX_BITS'(s)) begin
        effect[s]        <= setup_effect;
        effect_target[s] <= request_index[7:0];
      end else if (op_done && sweep_start && op_index == INDEX_BITS'(s)) begin
        effect[s] <= EFFECT_NONE;
      end
    end
  end

  // A request that resets toggles in a device reaches the other host's
  // contexts on that device too. Its notice leaves when the status stage
  // succeeds, with wIndex as the target, whether or not this host has a
  // context of the named endpoint. Sweeps run one at a time and to their
  // end, the own host's first and then the other host's notices in their
  // order of arrival.
  localparam int NOTICES = SETUP_SLOTS;

  logic                       own_pending;
  logic [1:0]                 own_kind;
  logic [7:0]                 own_target;
  logic [6:0]                 own_device;
  logic                       own_launch;
  logic                       foreign_launch;
  logic                       sweep_finish;
  logic [NOTICES-1:0][1:0]    notice_kind;
  logic [NOTICES-1:0][6:0]    notice_device;
  logic [NOTICES-1:0][7:0]    notice_target;
  logic [$clog2(NOTICES)-1:0] notice_head;
  logic [$clog2(NOTICES)-1:0] notice_tail;
  logic [$clog2(NOTICES):0]   notice_count;

  assign own_launch     = ~sweep_active & own_pending;
  assign foreign_launch = ~sweep_active & ~own_pending & (notice_count != '0);
  assign sweep_finish   = op_done & (op == OP_SWEEP) & (sweep_index == INDEX_BITS'(N - 1));

  // own request, its status data hidden until its sweep ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_pending   <= 1'b0;
      own_kind      <= EFFECT_NONE;
      own_target    <= '0;
      own_device    <= '0;
      sweep_control <= 2'd0;
      status_hidden <= 1'b0;
    end else if (op_done && sweep_start) begin
      own_pending   <= 1'b1;
      own_kind      <= effect[op_index[1:0]];
      own_target    <= effect_target[op_index[1:0]];
      own_device    <= working.device_address;
      sweep_control <= op_index[1:0];
      status_hidden <= 1'b1;
    end else begin
      if (own_launch) begin
        own_pending <= 1'b0;
      end
      if (sweep_finish && !sweep_foreign) begin
        status_hidden <= 1'b0;
      end
    end
  end

  // notices of the other host, one entry for each of its SETUP slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_kind   <= '0;
      notice_device <= '0;
      notice_target <= '0;
      notice_head   <= '0;
      notice_tail   <= '0;
      notice_count  <= '0;
    end else begin
      if (foreign_sweep_valid) begin
        notice_kind[notice_tail]   <= foreign_sweep_kind;
        notice_device[notice_tail] <= foreign_sweep_device;
        notice_target[notice_tail] <= foreign_sweep_target;
        notice_tail                <= notice_tail + 1'b1;
      end
      if (foreign_launch) begin
        notice_head <= notice_head + 1'b1;
      end
      notice_count <= notice_count + {{$clog2(NOTICES){1'b0}}, foreign_sweep_valid}
                                   - {{$clog2(NOTICES){1'b0}}, foreign_launch};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active   <= 1'b0;
      sweep_foreign  <= 1'b0;
      sweep_index    <= '0;
      sweep_kind     <= EFFECT_NONE;
      sweep_target   <= '0;
      sweep_address  <= '0;
    end else if (own_launch) begin
      sweep_active   <= 1'b1;
      sweep_foreign  <= 1'b0;
      sweep_index    <= '0;
      sweep_kind     <= own_kind;
      sweep_target   <= own_target;
      sweep_address  <= own_device;
    end else if (foreign_launch) begin
      sweep_active   <= 1'b1;
      sweep_foreign  <= 1'b1;
      sweep_index    <= '0;
      sweep_kind     <= notice_kind[notice_head];
      sweep_target   <= notice_target[notice_head];
      sweep_address  <= notice_device[notice_head];
    end else if (op_done && op == OP_SWEEP) begin
      if (sweep_finish) begin
        sweep_active <= 1'b0;
      end else begin
        sweep_index <= sweep_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_notice_valid  <= 1'b0;
      sweep_notice_kind   <= EFFECT_NONE;
      sweep_notice_device <= '0;
      sweep_notice_target <= '0;
    end else begin
      sweep_notice_valid  <= op_done & sweep_start;
      sweep_notice_kind   <= effect[op_index[1:0]];
      sweep_notice_device <= working.device_address;
      sweep_notice_target <= effect_target[op_index[1:0]];
    end
  end

  // The downstream host starts nothing from a notice's status stage
  // until its sweep here has passed, so the queue holds one notice in
  // normal operation.
  assert property (@(posedge clk)
    !(foreign_sweep_valid && !foreign_launch && int'(notice_count) == NOTICES));

  // ------------------------------------------------------------------
  // Toggle sweeps seen downstream
  // ------------------------------------------------------------------
  // The downstream host starts no transaction from the status handshake
  // of a toggle-resetting request until this host's sweep has ended and
  // the other host's sweep of its notice has passed. A bulk or interrupt
  // descriptor then goes with the device-side toggle that its context
  // holds at the token, not the one it was queued with. A flushed
  // context keeps the descriptor's own toggle.

  logic [INDEX_BITS-1:0] toggle_index;

  assign toggle_index = toggle_context[INDEX_BITS-1:0];

  for (genvar s = 0; s < SETUP_SLOTS; s++) begin : g_toggle_effect
    assign toggle_effect[s] = effect[s] != EFFECT_NONE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done       <= 1'b0;
      foreign_sweeping <= 1'b0;
      toggle_follow    <= 1'b0;
      toggle_value     <= 1'b0;
    end else begin
      sweep_done       <= op_done
                        & (((op == OP_SWEEP) & ~sweep_foreign & (sweep_index == INDEX_BITS'(N - 1)))
                           | ((op == OP_COMPLETE) & (working.kind_type == TYPE_CTRL) & working.discard
                              & (complete_hold.kind == KIND_IN)));
      foreign_sweeping <= foreign_sweep_valid | (notice_count != '0) | (sweep_active & sweep_foreign);
      toggle_follow    <= (toggle_context < 6'(N)) & contexts[toggle_index].valid
                        & contexts[toggle_index].kind_type[1] & ~contexts[toggle_index].discard;
      toggle_value     <= contexts[toggle_index].device_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Control transfers on shared devices
  // ------------------------------------------------------------------
  // One control transfer at a time runs on a downstream device's
  // endpoint 0. A SETUP waits while a transfer of the other host to that
  // device is in progress. Host B's SETUP also waits for a pending SETUP
  // of host A, so that two SETUPs that meet go one after the other. A
  // transfer ends when its status stage completes downstream, when it
  // halts, when its host sends a new SETUP, when a write of its context
  // is taken, or after 127 host microframes without a completion or a
  // token of its host on that context.

  localparam logic [6:0] TRANSFER_IDLE_LIMIT = 7'd127;

  logic [SETUP_SLOTS-1:0]      foreign_busy_q;
  logic [SETUP_SLOTS-1:0][6:0] foreign_device_q;
  logic [SETUP_SLOTS-1:0]      status_is_in;
  logic [SETUP_SLOTS-1:0][6:0] transfer_idle;
  logic                        setup_event;

  assign setup_event = op_done & (op == OP_EVENT) & (event_hold_kind == EVENT_SETUP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreign_busy_q   <= '0;
      foreign_device_q <= '0;
    end else begin
      foreign_busy_q   <= foreign_busy;
      foreign_device_q <= foreign_device;
    end
  end

  always_comb begin
    foreign_block = 1'b0;
    for (int s = 0; s < SETUP_SLOTS; s++) begin
      if (foreign_busy_q[s] && foreign_device_q[s] == working.device_address) begin
        foreign_block = 1'b1;
      end
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_blocked
    if (c < SETUP_SLOTS) begin : g_slot
      always_comb begin
        setup_blocked[c] = 1'b0;
        for (int s = 0; s < SETUP_SLOTS; s++) begin
          if (foreign_busy_q[s] && foreign_device_q[s] == contexts[c].device_address) begin
            setup_blocked[c] = 1'b1;
          end
        end
      end
    end else begin : g_other
      always_comb begin
        setup_blocked[c] = 1'b0;
      end
    end
  end

  // An ended transfer keeps the device until its last descriptor has
  // completed. One cut short by the idle limit or a taken context write
  // is also flushed and halted, so that its host gets STALL until its
  // next SETUP.
  for (genvar s = 0; s < SETUP_SLOTS; s++) begin : g_transfer
    logic here;
    logic status_seen;
    logic written;
    logic idle_end;
    logic ended;

    assign here        = op_index == INDEX_BITS'(s);
    assign status_seen = status_is_in[s] ? ((complete_hold.kind == KIND_IN) & stage_done)
                                         : (((complete_hold.kind == KIND_OUT) | (complete_hold.kind == KIND_PING))
                                            & (complete_hold_status == STATUS_ACK));
    assign written     = op_done & here & (op == OP_CONFIG_WRITE) & ~config_busy;
    assign idle_end    = transfer_idle[s] == TRANSFER_IDLE_LIMIT;
    assign ended       = (setup_event & here) | written | idle_end
                       | (op_done & here & (op == OP_COMPLETE) & ~working.discard
                          & (status_seen | (complete_hold_status == STATUS_STALL)
                             | (complete_hold_status == STATUS_ERROR)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_active[s]  <= 1'b0;
        control_request[s] <= 1'b0;
        control_device[s]  <= '0;
        status_is_in[s]    <= 1'b1;
        transfer_idle[s]   <= '0;
        transfer_over[s]   <= 1'b0;
        close_request[s]   <= 1'b0;
      end else begin
        control_request[s] <= (setup_event & here) | (contexts[s].valid & contexts[s].setup_request);
        control_device[s]  <= contexts[s].device_address;

        // the status stage is IN unless the data stage is
        if (setup_event && here) begin
          status_is_in[s] <= (request_length == 16'd0) | ~request_type[7];
        end

        if (op_done && pick_setup_next && here) begin
          control_active[s] <= 1'b1;
          transfer_over[s]  <= 1'b0;
          transfer_idle[s]  <= '0;
        end else if (transfer_over[s] && !contexts[s].outstanding) begin
          control_active[s] <= 1'b0;
          transfer_over[s]  <= 1'b0;
        end else if (ended) begin
          transfer_over[s] <= control_active[s];
        end else if (op_done && here && (op == OP_LOOKUP || op == OP_COMPLETE)) begin
          transfer_idle[s] <= '0;
        end else if (uframe_tick && control_active[s]) begin
          transfer_idle[s] <= transfer_idle[s] + 7'd1;
        end

        if (setup_event && here) begin
          close_request[s] <= 1'b0;
        end else if ((written || idle_end) && control_active[s] && !transfer_over[s]) begin
          close_request[s] <= 1'b1;
        end else if (op_done && op == OP_PICK && here) begin
          close_request[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_stage_open
    if (c < SETUP_SLOTS) begin : g_slot
      assign stage_open[c] = (contexts[c].kind_type != TYPE_CTRL) | (control_active[c] & ~transfer_over[c]);
      assign close_bits[c] = close_request[c];
    end else begin : g_other
      assign stage_open[c] = 1'b1;
      assign close_bits[c] = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Register file access
  // ------------------------------------------------------------------
  // The context is read once for the answer and the load check, and
  // written with a second engine turn so that no transaction update
  // between the two is lost.

  // A transaction is charged its max packet size plus 50 bytes at
  // 480 Mb/s, in byte times.
  function automatic logic [13:0] periodic_cost(input logic        is_valid,
                                                input logic        is_periodic,
                                                input logic [1:0]  count,
                                                input logic [10:0] packet);
    logic [13:0] one;
    logic [13:0] total;
    one   = {3'b000, packet} + PERIODIC_OVERHEAD;
    total = one;
    if (count >= 2'd2) begin
      total = total + one;
    end
    if (count == 2'd3) begin
      total = total + one;
    end
    return (is_valid && is_periodic) ? total : 14'd0;
  endfunction

  // Buffers that an isochronous context keeps back from the pool: an OUT
  // context its cap, and an IN stream the two intervals that it holds,
  // both two microframes of packets.
  function automatic logic [3:0] periodic_need(input logic       is_valid,
                                               input logic [1:0] kind,
                                               input logic [1:0] count,
                                               input logic       is_wide);
    logic [3:0] packets;
    logic [3:0] need;
    packets = (count == 2'd0) ? 4'd1 : {2'b00, count};
    need     = (packets << is_wide) << 1;
    return (is_valid && kind == TYPE_ISO) ? need : 4'd0;
  endfunction

  logic        new_valid;
  logic        new_periodic;
  logic [1:0]  new_count;
  logic [10:0] new_packet;
  logic [1:0]  new_kind;
  logic        new_wide;
  logic        control_misplaced;
  logic [3:0]  need_old;
  logic [3:0]  need_new;
  logic [9:0]  buffers_new;

  assign new_valid    = config_is_word1 ? config_copy.valid : config_value[0];
  assign new_periodic = config_is_word1 ? config_copy.kind_type[0] : config_value[2];
  assign new_count    = config_is_word1 ? config_copy.per_frame : config_value[30:29];
  assign new_packet   = config_is_word1 ? config_value[10:0] : config_copy.max_packet;
  assign new_kind     = config_is_word1 ? config_copy.kind_type : config_value[3:2];
  assign new_wide     = config_is_word1 ? config_wide
                                        : config_copy.wide;

  // only contexts 0 to 3 own a SETUP slot
  assign control_misplaced = ~config_is_word1 & config_value[0] & (config_value[3:2] == TYPE_CTRL)
                           & (config_slot >= INDEX_BITS'(SETUP_SLOTS));

  assign config_read_request  = config_state == CONFIG_READ;
  assign config_write_request = config_state == CONFIG_WRITE;
  assign buffers_new          = periodic_buffers - {6'd0, need_old} + {6'd0, need_new};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_state     <= CONFIG_IDLE;
      config_done      <= 1'b0;
      periodic_refused <= 1'b0;
      periodic_load    <= '0;
      periodic_buffers <= '0;
      config_slot      <= '0;
      config_is_write  <= 1'b0;
      config_is_word1  <= 1'b0;
      config_refuse    <= 1'b0;
      reserve_growth   <= '0;
    end else begin
      config_done      <= 1'b0;
      periodic_refused <= 1'b0;
      case (config_state)
        CONFIG_IDLE: begin
          if (config_request) begin
            config_state    <= CONFIG_READ;
            config_slot     <= (config_index < 6'(N)) ? config_index[INDEX_BITS-1:0] : INDEX_BITS'(N - 1);
            config_is_write <= config_write & (config_index < 6'(N));
            config_is_word1 <= config_word;
          end
        end
        CONFIG_READ: begin
          if (config_read_done && config_is_write) begin
            config_state <= CONFIG_COST;
          end else if (config_read_done) begin
            config_state <= CONFIG_ANSWER;
          end
        end
        CONFIG_COST: begin
          config_state <= CONFIG_CHECK;
        end
        CONFIG_CHECK: begin
          config_state   <= CONFIG_WRITE;
          config_refuse  <= control_misplaced
                          | (new_valid & new_periodic & (periodic_load - cost_old + cost_new > PERIODIC_BUDGET));
          reserve_growth <= ({POOL{1'b1}} >> reserve_size) & ~({POOL{1'b1}} >> reserve_of(buffers_new));
        end
        // A raise of the reserve closes the added buffers to other traffic
        // here. An allocation that read the flags before may still take one,
        // so the test runs every cycle until the write is applied.
        CONFIG_WRITE: begin
          if ((pool_used & ~iso_held & reserve_growth) != '0) begin
            config_refuse <= 1'b1;
          end
          if (config_write_done) begin
            config_state   <= CONFIG_ANSWER;
            reserve_growth <= '0;
            if (config_busy) begin
              periodic_refused <= 1'b1;
            end else if (config_refuse) begin
              periodic_load    <= periodic_load - cost_old;
              periodic_buffers <= periodic_buffers - {6'd0, need_old};
              periodic_refused <= 1'b1;
            end else begin
              periodic_load    <= periodic_load - cost_old + cost_new;
              periodic_buffers <= buffers_new;
            end
          end
        end
        CONFIG_ANSWER: begin
          config_state <= CONFIG_RELEASE;
          config_done  <= 1'b1;
        end
        default: begin
          config_refuse <= 1'b0;
          if (!config_request) begin
            config_state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (config_state == CONFIG_IDLE) begin
      config_value <= config_wdata;
    end
    if (config_read_done) begin
      config_copy <= working;
    end
    if (config_write_done) begin
      config_copy <= next;
    end
    if (config_state == CONFIG_COST) begin
      cost_old <= periodic_cost(config_copy.valid, config_copy.kind_type[0], config_copy.per_frame,
                                config_copy.max_packet);
      cost_new <= periodic_cost(new_valid, new_periodic, new_count, new_packet);
      need_old <= periodic_need(config_copy.valid, config_copy.kind_type, config_copy.per_frame,
                                config_copy.wide);
      need_new <= periodic_need(new_valid, new_kind, new_count, new_wide);
    end
  end

  // Buffers held, saturating at 3 for an isochronous OUT context with
  // more than one packet of over 512 bytes
  logic [3:0] held_units;
  logic [4:0] held_buffers;
  logic [1:0] held_field;

  assign held_units   = {3'b000, config_copy.reserved_valid} + {3'b000, config_copy.slot_held}
                      + {3'b000, config_copy.outstanding_buffer} + {1'b0, config_copy.outstanding_more};
  assign held_buffers = {1'b0, held_units} << config_copy.wide;
  assign held_field   = (held_buffers > 5'd3) ? 2'd3 : held_buffers[1:0];

  always_comb begin
    if (config_is_word1) begin
      config_rdata = {7'd0, config_copy.interface_number,
                      config_copy.slot_held & config_copy.slot_in & ~config_copy.confirm_pending,
                      held_field, config_copy.halted, config_copy.device_toggle,
                      config_copy.host_toggle, config_copy.max_packet};
    end else begin
      config_rdata = {1'b0, config_copy.per_frame, config_copy.interval, config_copy.device_endpoint,
                      config_copy.device_address, config_copy.endpoint, config_copy.address,
                      config_copy.kind_type, config_copy.direction, config_copy.valid};
    end
  end

  // Context numbers above EP_CONTEXTS never occur.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{host_uframe[13:8], event_context, sof_pulse};
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    assert (EP_CONTEXTS >= 16 && EP_CONTEXTS <= 48);
  end

  // Per-endpoint microframe limit and interval
  for (genvar c = 0; c < N; c++) begin : g_transactions
    assign context_transactions[c] = contexts[c].per_frame;
    assign context_intervals[c]    = contexts[c].interval;
  end

endmodule
