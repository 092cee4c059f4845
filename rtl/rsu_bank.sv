// Slot bank

module rsu_bank
  import rsu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n_sync,
  input  logic                 scan_en,

  // Word port
  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic                 word_write,
  input  logic                 word_state,
  input  logic [ROW_W-1:0]     word_row,
  input  logic [WORD_W-1:0]    word_wdata,
  output logic                 word_rvalid,
  output logic [WORD_W-1:0]    word_rdata,

  // Push/pop port
  input  logic                 stk_valid,
  output logic                 stk_ready,
  input  logic [1:0]           stk_op,
  input  logic [ROW_W-1:0]     stk_row,
  input  logic [ENTRY_W-1:0]   stk_data,
  output logic                 stk_rvalid,
  output logic [1:0]           stk_rstatus,
  output logic [ENTRY_W-1:0]   stk_rdata,
  output logic [SPILL_W-1:0]   stk_rspill,

  // Save claimed at the command port's accepting edge, then requested by a pulse in the dispatch cycle
  input  logic                 save_claim,
  input  logic [ROW_W-1:0]     claim_row,
  input  logic                 save_req,
  output logic                 save_ack,
  output logic                 save_rvalid,
  output logic [WORD_W-1:0]    save_ray,
  output logic [WORD_W-1:0]    save_state,
  output logic [WORD_W-1:0]    save_stack,
  output logic [HEAD_W-1:0]    save_head,
  output logic [COUNT_W-1:0]   save_count,
  output logic [SPILL_W-1:0]   save_spill,

  // Restore write-back
  input  logic                 rest_req,
  input  logic [ROW_W-1:0]     rest_row,
  input  logic [WORD_W-1:0]    rest_ray,
  input  logic [WORD_W-1:0]    rest_state,
  input  logic [WORD_W-1:0]    rest_stack,
  input  logic [COUNT_W-1:0]   rest_count,
  input  logic [SPILL_W-1:0]   rest_spill,
  output logic                 rest_ack
);

  localparam int WAIT_W = 2;
  localparam logic [ROWS-1:0] ROW_ZERO = {{(ROWS-1){1'b0}}, 1'b1};

  logic                 local_rst_n;

  // Bank clock gate
  logic                 bank_busy;
  logic                 bank_clk;

  // Ring head, count and spill of every row
  logic [HEAD_W-1:0]    ring_head [ROWS];
  logic [COUNT_W-1:0]   ring_count [ROWS];
  logic [SPILL_W-1:0]   ring_spill [ROWS];

  // Saves claimed and not yet read
  logic [WAIT_W-1:0]    saves_open;
  logic [WAIT_W-1:0]    saves_open_next;

  // Claimed save, and dispatched save waiting for its read
  logic                 claim_fresh;
  logic                 save_wait;
  logic [ROW_W-1:0]     save_wait_row;
  logic                 save_hold;

  // Word port registers
  logic                 word_ready_q;
  logic                 word_accept;
  logic                 word_take;
  logic                 word_head_valid;
  logic                 word_head_write;
  logic                 word_head_state;
  logic [ROW_W-1:0]     word_head_row;
  logic [WORD_W-1:0]    word_head_data;
  logic [WAIT_W-1:0]    word_head_waits;
  logic                 word_skid_valid;
  logic                 word_skid_write;
  logic                 word_skid_state;
  logic [ROW_W-1:0]     word_skid_row;
  logic [WORD_W-1:0]    word_skid_data;
  logic [WAIT_W-1:0]    word_skid_waits;
  logic                 word_head_free;
  logic                 word_skid_valid_next;
  logic [WAIT_W-1:0]    word_head_waits_after;
  logic [WAIT_W-1:0]    word_skid_waits_after;

  // Push/pop port registers
  logic                 stk_ready_q;
  logic                 stk_accept;
  logic                 stk_take;
  logic                 stk_head_valid;
  logic [1:0]           stk_head_op;
  logic [ROW_W-1:0]     stk_head_row;
  logic [ROWS-1:0]      stk_head_hot;
  logic [ENTRY_W-1:0]   stk_head_data;
  logic [WAIT_W-1:0]    stk_head_waits;
  logic                 stk_skid_valid;
  logic [1:0]           stk_skid_op;
  logic [ROW_W-1:0]     stk_skid_row;
  logic [ENTRY_W-1:0]   stk_skid_data;
  logic [WAIT_W-1:0]    stk_skid_waits;
  logic                 stk_head_free;
  logic                 stk_skid_valid_next;
  logic [WAIT_W-1:0]    stk_head_waits_after;
  logic [WAIT_W-1:0]    stk_skid_waits_after;

  // Arbitration
  logic                 word_eligible;
  logic                 stk_eligible;
  logic                 word_before_save;
  logic                 stk_before_save;
  logic                 second_cycle;
  logic                 word_go;
  logic                 stk_go;
  logic                 stk_done;
  logic                 save_go;
  logic                 rest_go;

  // Push/pop outcome
  logic [HEAD_W-1:0]    head_now;
  logic [COUNT_W-1:0]   count_now;
  logic [SPILL_W-1:0]   spill_now;
  logic                 is_push;
  logic                 is_pop;
  logic                 is_clear;
  logic                 count_full;
  logic                 count_empty;
  logic                 spill_full;
  logic                 spill_empty;
  logic                 push_ok;
  logic                 push_evict;
  logic                 pop_ok;
  logic                 pop_empty;
  logic                 push_writes;
  logic                 needs_row;
  logic                 forward_hit;
  logic                 two_cycle;
  logic [1:0]           status;
  logic [SPILL_W-1:0]   spill_reply;
  logic [HEAD_W-1:0]    position;
  logic [RING_SIZE-1:0] position_hot;
  logic [RING_SIZE-1:0] pick_position;
  logic [ENTRY_W-1:0]   entry_pick;
  logic [HEAD_W-1:0]    head_after;
  logic [COUNT_W-1:0]   count_after;
  logic [SPILL_W-1:0]   spill_after;
  logic [WORD_W-1:0]    row_source;
  logic [WORD_W-1:0]    row_merged;
  logic [ENTRY_W-1:0]   entry_out;

  // Push decoded in the read cycle of a two-cycle request
  logic [RING_SIZE-1:0] read_position;
  logic                 read_push;

  // Forwarding register, with the push position of its row
  logic                 forward_valid;
  logic [ROW_W-1:0]     forward_row;
  logic [WORD_W-1:0]    forward_data;
  logic [RING_SIZE-1:0] forward_push_position;
  logic                 forward_push_blocked;
  logic [HEAD_W-1:0]    push_position_after;

  // Stack row merge and write
  logic [RING_SIZE-1:0] merge_position;
  logic                 merge_write;
  logic                 stack_read;
  logic                 stack_write;

  // Ring flop write port
  logic [ROWS-1:0]      ring_write_hot;
  logic [HEAD_W-1:0]    ring_write_head;
  logic [COUNT_W-1:0]   ring_write_count;
  logic [SPILL_W-1:0]   ring_write_spill;

  // Snapshot of one row's ring flops
  logic [ROW_W-1:0]     snap_row;
  logic                 snap_take;
  logic [HEAD_W-1:0]    snap_head;
  logic [COUNT_W-1:0]   snap_count;
  logic [SPILL_W-1:0]   snap_spill;

  // Macro ports
  logic                 stack_ce;
  logic                 stack_we;
  logic [ROW_W-1:0]     stack_addr;
  logic [WORD_W-1:0]    stack_wdata;
  logic [WORD_W-1:0]    stack_rdata;
  logic                 word_macro_we;
  logic [ROW_W-1:0]     word_macro_addr;
  logic                 ray_ce;
  logic [WORD_W-1:0]    ray_wdata;
  logic [WORD_W-1:0]    ray_rdata;
  logic                 state_ce;
  logic [WORD_W-1:0]    state_wdata;
  logic [WORD_W-1:0]    state_rdata;
  logic [WORD_W-1:0]    state_shown;

  // Word read pipeline
  logic                 word_read_busy;
  logic                 word_read_state;

  // Gate the whole bank but its macros
  // The port valids and the save claim enter the enable as they arrive, because
  // the port registers capture at the accepting edge and a registered copy would
  // open the gate one edge too late. Keep them on the last OR ahead of the gate.
  // The macros stay on the early clock branch and are stopped by their own enables.
  assign bank_busy = ~rst_n_sync | ~local_rst_n | ~word_ready_q | ~stk_ready_q
                   | word_head_valid | word_skid_valid | stk_head_valid | stk_skid_valid
                   | claim_fresh | save_wait | (saves_open != '0) | second_cycle
                   | word_read_busy | word_rvalid | stk_rvalid | save_rvalid;

  rsu_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (word_valid | stk_valid | save_claim | save_req | rest_req | bank_busy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Delay the reset by one local register stage
  always_ff @(posedge bank_clk) begin
    local_rst_n <= rst_n_sync;
  end

  assign word_ready = word_ready_q & rst_n_sync;
  assign stk_ready = stk_ready_q & rst_n_sync;
  assign word_accept = word_valid & word_ready;
  assign stk_accept = stk_valid & stk_ready;

  // Load the port data without the reset term
  // The valid flops still take the full accept. A load in the first edge of a
  // reset is dropped with its valid bit, and an enable without the synchronizer
  // output can become a fine clock gate.
  assign word_take = word_valid & word_ready_q;
  assign stk_take = stk_valid & stk_ready_q;

  // Count open saves
  assign saves_open_next = saves_open + WAIT_W'(save_claim) - WAIT_W'(save_ack);

  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      saves_open <= '0;
    end else begin
      saves_open <= saves_open_next;
    end
  end

  // Register the dispatched save and hold it until its read
  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      save_wait <= 1'b0;
    end else if (save_req) begin
      save_wait <= 1'b1;
    end else if (save_go) begin
      save_wait <= 1'b0;
    end
  end

  // Take the row at the claim
  // The front end accepts no other command until this save is dispatched, and
  // no save while a bank still owes a snapshot, so the row stays put until
  // the read.
  always_ff @(posedge bank_clk) begin
    if (save_claim) begin
      save_wait_row <= claim_row;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      claim_fresh <= 1'b0;
    end else begin
      claim_fresh <= save_claim;
    end
  end

  // Hold the bank for the save from the cycle after its claim
  // The cycle after the claim is held even if dispatch then waits, because the
  // bank cannot see dispatch in time. A waiting save releases the bank after that
  // cycle, so a restore of the same slot can still write back.
  assign save_hold = claim_fresh | save_wait;

  // Serve a request only after every save claimed at or before its own edge has been read, so that a
  // save's record holds exactly the transfers accepted before the save command's edge.
  assign word_eligible = word_head_valid & (word_head_waits == '0);
  assign stk_eligible = stk_head_valid & (stk_head_waits == '0);

  // Find older requests on the saved row
  // Only these, and an older head request in front of one, run while the bank
  // is held. Other requests and restore write-backs wait for the read, so that
  // the read is in cycle 2 or 3 and the record line meets the first-line limit.
  assign word_before_save = (word_head_valid & (word_head_waits == '0) & (word_head_row == save_wait_row))
                          | (word_skid_valid & (word_skid_waits == '0) & (word_skid_row == save_wait_row));
  assign stk_before_save = (stk_head_valid & (stk_head_waits == '0) & (stk_head_row == save_wait_row))
                         | (stk_skid_valid & (stk_skid_waits == '0) & (stk_skid_row == save_wait_row));

  // Arbitrate the macros and the ring flops
  assign save_go = save_wait & ~second_cycle & ~word_before_save & ~stk_before_save;
  assign rest_go = rest_req & ~second_cycle & ~save_hold;
  assign word_go = word_eligible & (save_hold ? word_before_save : ~rest_req);
  assign stk_go = stk_eligible & ~second_cycle & (save_hold ? stk_before_save : ~rest_req);
  assign stk_done = second_cycle | (stk_go & ~two_cycle);
  assign save_ack = save_go;
  assign rest_ack = rest_go;

  // Count down the saves each queued request still waits for
  // A request older than every open save stays at zero when a save is read ahead of it.
  assign word_head_waits_after = word_head_waits - WAIT_W'(save_ack & (word_head_waits != '0));
  assign word_skid_waits_after = word_skid_waits - WAIT_W'(save_ack & (word_skid_waits != '0));
  assign stk_head_waits_after = stk_head_waits - WAIT_W'(save_ack & (stk_head_waits != '0));
  assign stk_skid_waits_after = stk_skid_waits - WAIT_W'(save_ack & (stk_skid_waits != '0));

  // Word port head and skid registers
  assign word_head_free = ~word_head_valid | word_go;
  assign word_skid_valid_next = word_head_free ? (word_skid_valid & word_accept) : (word_skid_valid | word_accept);

  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      word_head_valid <= 1'b0;
      word_skid_valid <= 1'b0;
      word_ready_q <= 1'b0;
    end else begin
      if (word_head_free) begin
        word_head_valid <= word_skid_valid | word_accept;
      end
      word_skid_valid <= word_skid_valid_next;
      word_ready_q <= ~word_skid_valid_next;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (word_head_free & word_skid_valid) begin
      word_head_write <= word_skid_write;
      word_head_state <= word_skid_state;
      word_head_row <= word_skid_row;
      word_head_data <= word_skid_data;
      word_head_waits <= word_skid_waits_after;
    end else if (word_head_free & word_take) begin
      word_head_write <= word_write;
      word_head_state <= word_state;
      word_head_row <= word_row;
      word_head_data <= word_wdata;
      word_head_waits <= saves_open_next;
    end else if (save_ack) begin
      word_head_waits <= word_head_waits_after;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (word_take & ~(word_head_free & ~word_skid_valid)) begin
      word_skid_write <= word_write;
      word_skid_state <= word_state;
      word_skid_row <= word_row;
      word_skid_data <= word_wdata;
      word_skid_waits <= saves_open_next;
    end else if (save_ack) begin
      word_skid_waits <= word_skid_waits_after;
    end
  end

  // Push/pop port head and skid registers
  assign stk_head_free = ~stk_head_valid | stk_done;
  assign stk_skid_valid_next = stk_head_free ? (stk_skid_valid & stk_accept) : (stk_skid_valid | stk_accept);

  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      stk_head_valid <= 1'b0;
      stk_skid_valid <= 1'b0;
      stk_ready_q <= 1'b0;
    end else begin
      if (stk_head_free) begin
        stk_head_valid <= stk_skid_valid | stk_accept;
      end
      stk_skid_valid <= stk_skid_valid_next;
      stk_ready_q <= ~stk_skid_valid_next & (saves_open_next == '0);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stk_head_free & stk_skid_valid) begin
      stk_head_op <= stk_skid_op;
      stk_head_row <= stk_skid_row;
      stk_head_hot <= ROW_ZERO << stk_skid_row;
      stk_head_data <= stk_skid_data;
      stk_head_waits <= stk_skid_waits_after;
    end else if (stk_head_free & stk_take) begin
      stk_head_op <= stk_op;
      stk_head_row <= stk_row;
      stk_head_hot <= ROW_ZERO << stk_row;
      stk_head_data <= stk_data;
      stk_head_waits <= saves_open_next;
    end else if (save_ack) begin
      stk_head_waits <= stk_head_waits_after;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stk_take & ~(stk_head_free & ~stk_skid_valid)) begin
      stk_skid_op <= stk_op;
      stk_skid_row <= stk_row;
      stk_skid_data <= stk_data;
      stk_skid_waits <= saves_open_next;
    end else if (save_ack) begin
      stk_skid_waits <= stk_skid_waits_after;
    end
  end

  // Look up the head request's ring
  // The head row is kept one-hot as well, so that the 64-row select is an AND-OR
  // and the row number does not fan out to every select input.
  always_comb begin
    head_now = '0;
    count_now = '0;
    spill_now = '0;
    for (int row = 0; row < ROWS; row++) begin
      head_now = head_now | ({HEAD_W{stk_head_hot[row]}} & ring_head[row]);
      count_now = count_now | ({COUNT_W{stk_head_hot[row]}} & ring_count[row]);
      spill_now = spill_now | ({SPILL_W{stk_head_hot[row]}} & ring_spill[row]);
    end
  end

  // Decide the push/pop outcome from the ring flops alone
  assign is_push = stk_head_op == STK_PUSH;
  assign is_pop = stk_head_op == STK_POP;
  assign is_clear = stk_head_op == STK_CLEAR;
  assign count_full = count_now[COUNT_W-1];
  assign count_empty = count_now == '0;
  assign spill_full = spill_now == SPILL_W'(SPILL_MAX);
  assign spill_empty = spill_now == '0;
  assign push_ok = is_push & ~count_full;
  assign push_evict = is_push & count_full & ~spill_full;
  assign pop_ok = is_pop & ~count_empty;
  assign pop_empty = is_pop & count_empty & ~spill_empty;
  assign push_writes = push_ok | push_evict;
  assign needs_row = push_writes | pop_ok;

  always_comb begin
    if (push_evict) begin
      status = STK_EVICT;
    end else if (pop_empty) begin
      status = STK_EMPTY;
    end else if (push_ok | pop_ok | is_clear) begin
      status = STK_OK;
    end else begin
      status = STK_ERROR;
    end
  end

  assign spill_reply = pop_empty ? (spill_now - 1'b1) : ((is_push | is_pop) ? spill_now : '0);

  // Pick the ring position that the request touches
  always_comb begin
    if (push_ok) begin
      position = head_now + count_now[HEAD_W-1:0];
    end else if (pop_ok) begin
      position = head_now + count_now[HEAD_W-1:0] - 1'b1;
    end else begin
      position = head_now;
    end
  end

  // Compute the ring flops after the request
  always_comb begin
    head_after = head_now;
    count_after = count_now;
    spill_after = spill_now;
    if (is_clear) begin
      head_after = '0;
      count_after = '0;
      spill_after = '0;
    end else if (push_ok) begin
      count_after = count_now + 1'b1;
    end else if (push_evict) begin
      head_after = head_now + 1'b1;
      spill_after = spill_now + 1'b1;
    end else if (pop_ok) begin
      count_after = count_now - 1'b1;
    end else if (pop_empty) begin
      spill_after = spill_now - 1'b1;
    end
  end

  // Take the row from the forwarding register, else from the macro read in the cycle before
  assign forward_hit = forward_valid & (forward_row == stk_head_row);
  assign two_cycle = needs_row & ~forward_hit;
  assign row_source = second_cycle ? stack_rdata : forward_data;
  assign position_hot = RING_SIZE'(1) << position;

  // Decode a two-cycle request's position in its read cycle
  always_ff @(posedge bank_clk) begin
    if (stk_go & two_cycle) begin
      read_position <= position_hot;
      read_push <= push_writes;
    end
  end

  // Keep the forwarded row's push position and full state
  // They follow every change to that row's ring flops, so that a push that hits
  // the forwarding register merges and writes without the ring flop select.
  assign push_position_after = head_after + count_after[HEAD_W-1:0];

  always_ff @(posedge bank_clk) begin
    if (stk_done & (needs_row | forward_hit)) begin
      forward_push_position <= RING_SIZE'(1) << push_position_after;
      forward_push_blocked <= count_after[COUNT_W-1] & (spill_after == SPILL_W'(SPILL_MAX));
    end
  end

  // Merge the pushed entry from registered positions only
  assign merge_position = second_cycle ? read_position : forward_push_position;
  assign merge_write = second_cycle ? read_push : (forward_hit & is_push & ~forward_push_blocked);

  // Select ring positions with a loop of constant part-selects. One front end
  // read a part-select indexed by position times ENTRY_W as a constant zero.
  always_comb begin
    row_merged = row_source;
    for (int p = 0; p < RING_SIZE; p++) begin
      if (merge_write & merge_position[p]) begin
        row_merged[p*ENTRY_W +: ENTRY_W] = stk_head_data;
      end
    end
  end

  assign pick_position = second_cycle ? read_position : position_hot;

  always_comb begin
    entry_pick = '0;
    for (int p = 0; p < RING_SIZE; p++) begin
      if (pick_position[p]) begin
        entry_pick = row_source[p*ENTRY_W +: ENTRY_W];
      end
    end
  end

  assign entry_out = (pop_ok | push_evict) ? entry_pick : '0;

  // Hold the head for a second cycle after a macro read
  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      second_cycle <= 1'b0;
    end else begin
      second_cycle <= stk_go & two_cycle;
    end
  end

  // Register the push/pop response
  // The valid flop takes the synchronizer output itself, so that it falls at the
  // first edge of a reset as the interface requires.
  always_ff @(posedge bank_clk) begin
    if (!rst_n_sync) begin
      stk_rvalid <= 1'b0;
    end else begin
      stk_rvalid <= stk_done;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      stk_rstatus <= STK_OK;
      stk_rdata <= '0;
      stk_rspill <= '0;
    end else if (stk_done) begin
      stk_rstatus <= status;
      stk_rdata <= entry_out;
      stk_rspill <= spill_reply;
    end
  end

  // Keep the last stack row written or read by a push or pop
  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      forward_valid <= 1'b0;
    end else if (rest_go & (rest_row == forward_row)) begin
      forward_valid <= 1'b0;
    end else if (stk_done & needs_row) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (stk_done & needs_row) begin
      forward_row <= stk_head_row;
      forward_data <= row_merged;
    end
  end

  // Write the ring flops from a push/pop or a restore
  assign ring_write_hot = rest_go ? (ROW_ZERO << rest_row) : (stk_done ? stk_head_hot : '0);
  assign ring_write_head = rest_go ? '0 : head_after;
  assign ring_write_count = rest_go ? rest_count : count_after;
  assign ring_write_spill = rest_go ? rest_spill : spill_after;

  always_ff @(posedge bank_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!local_rst_n) begin
        ring_head[row] <= '0;
        ring_count[row] <= '0;
        ring_spill[row] <= '0;
      end else if (ring_write_hot[row]) begin
        ring_head[row] <= ring_write_head;
        ring_count[row] <= ring_write_count;
        ring_spill[row] <= ring_write_spill;
      end
    end
  end

  // Sample the ring flops of a save or a state word read
  assign snap_row = save_go ? save_wait_row : word_head_row;
  assign snap_take = save_go | (word_go & ~word_head_write & word_head_state);

  always_ff @(posedge bank_clk) begin
    if (snap_take) begin
      snap_head <= ring_head[snap_row];
      snap_count <= ring_count[snap_row];
      snap_spill <= ring_spill[snap_row];
    end
  end

  // Drive the stack macro
  // Every push or pop that misses the forwarding register reads the row, even
  // one that turns out not to need it, to keep the ring flop select off the
  // macro pins. The row read is then unused.
  assign stack_read = stk_go & ~forward_hit & (is_push | is_pop);
  assign stack_write = merge_write & (second_cycle | stk_go);
  assign stack_ce = save_go | rest_go | stack_read | stack_write;
  assign stack_we = rest_go | stack_write;
  assign stack_wdata = rest_go ? rest_stack : row_merged;

  always_comb begin
    if (save_go) begin
      stack_addr = save_wait_row;
    end else if (rest_go) begin
      stack_addr = rest_row;
    end else begin
      stack_addr = stk_head_row;
    end
  end

  // Drive the ray and state macros
  assign ray_ce = save_go | rest_go | (word_go & ~word_head_state);
  assign state_ce = save_go | rest_go | (word_go & word_head_state);
  assign word_macro_we = rest_go | (word_go & word_head_write);
  assign ray_wdata = rest_go ? rest_ray : word_head_data;
  assign state_wdata = rest_go ? rest_state : word_head_data;

  always_comb begin
    if (save_go) begin
      word_macro_addr = save_wait_row;
    end else if (rest_go) begin
      word_macro_addr = rest_row;
    end else begin
      word_macro_addr = word_head_row;
    end
  end

  rsu_sram_64x256 u_stack (
    .clk   (clk),
    .ce    (stack_ce),
    .we    (stack_we),
    .addr  (stack_addr),
    .wdata (stack_wdata),
    .rdata (stack_rdata)
  );

  rsu_sram_64x256 u_ray (
    .clk   (clk),
    .ce    (ray_ce),
    .we    (word_macro_we),
    .addr  (word_macro_addr),
    .wdata (ray_wdata),
    .rdata (ray_rdata)
  );

  rsu_sram_64x256 u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (word_macro_we),
    .addr  (word_macro_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // Show the sampled counters in the state word
  always_comb begin
    state_shown = state_rdata;
    state_shown[SW_SPILL_LSB +: SPILL_W] = snap_spill;
    state_shown[SW_HEAD_LSB +: HEAD_W] = snap_head;
    state_shown[SW_COUNT_LSB +: COUNT_W] = snap_count;
  end

  // Return word reads in order
  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      word_read_busy <= 1'b0;
    end else begin
      word_read_busy <= word_go & ~word_head_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n_sync) begin
      word_rvalid <= 1'b0;
    end else begin
      word_rvalid <= word_read_busy;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (word_go) begin
      word_read_state <= word_head_state;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (word_read_busy) begin
      word_rdata <= word_read_state ? state_shown : ray_rdata;
    end
  end

  // Hand the snapshot to the serializer straight from the macro outputs
  always_ff @(posedge bank_clk) begin
    if (!local_rst_n) begin
      save_rvalid <= 1'b0;
    end else begin
      save_rvalid <= save_go;
    end
  end

  assign save_ray = ray_rdata;
  assign save_stack = stack_rdata;
  assign save_state = state_shown;
  assign save_head = snap_head;
  assign save_count = snap_count;
  assign save_spill = snap_spill;

endmodule
