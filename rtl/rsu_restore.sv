// Restore unit

module rsu_restore
  import rsu_pkg::*;
#(
  parameter int OUTSTANDING = 4,
  parameter int CONTEXTS = 7,
  parameter int REGISTER_STAGES = 3
) (
  input  logic                      clk,
  input  logic                      core_clk,
  input  logic                      rst_n,

  // Restore dispatch
  input  logic                      dispatch_restore,
  input  logic [SLOT_W-1:0]         dispatch_slot,
  input  logic [LINE_ADDR_W-1:0]    dispatch_record_addr,
  input  logic [WORD_ADDR_W-1:0]    dispatch_stack_base,
  input  logic [DEPTH_W-1:0]        dispatch_depth,

  // Context status toward the command front end
  output logic [CONTEXTS-1:0]       context_valid,
  output logic [SLOT_W-1:0]         context_slot [CONTEXTS],
  output logic                      context_free,
  output logic                      context_room_next,
  output logic                      context_busy_next,

  // Read requests
  output logic                      read_valid,
  output logic [LINE_ADDR_W-1:0]    read_addr,
  output logic [TAG_W-1:0]          read_tag,
  input  logic                      read_ready,
  input  logic                      read_sent,
  input  logic [TAG_W-1:0]          read_sent_tag,

  // Read returns
  input  logic                      return_valid,
  input  logic [TAG_W-1:0]          return_tag,
  input  logic [LINE_W-1:0]         return_data,
  output logic                      return_drop,

  // Bank write-back
  output logic [BANKS-1:0]          rest_req,
  output logic [ROW_W-1:0]          rest_row,
  output logic [WORD_W-1:0]         rest_ray,
  output logic [WORD_W-1:0]         rest_state,
  output logic [WORD_W-1:0]         rest_stack,
  output logic [COUNT_W-1:0]        rest_count,
  output logic [SPILL_W-1:0]        rest_spill,
  input  logic [BANKS-1:0]          rest_ack,

  // Completion
  output logic                      restore_done,
  output logic [SLOT_W-1:0]         restore_done_slot
);

  // Line credits: three reads for each outstanding restore at the pins, plus one
  // for each request and return register stage of the unit's own.
  localparam int CREDITS = 3 * OUTSTANDING + REGISTER_STAGES;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int CONTEXT_W = TAG_W - 2;
  localparam int POINTER_W = $clog2(CONTEXTS);
  localparam int LINE_WORDS = LINE_W / ENTRY_W;

  // Tags are {context, line}; line 0 is the record, 1 and 2 the stack lines
  if (CONTEXTS > (1 << CONTEXT_W)) begin : g_tag_check
    $error("restore contexts do not fit the read tag");
  end

  logic                      local_rst_n;

  // Context state
  logic [LINE_ADDR_W-1:0]    context_record_addr [CONTEXTS];
  logic [LINE_ADDR_W-1:0]    context_stack_line [CONTEXTS];
  logic [LINE_ADDR_W-1:0]    context_stack_next [CONTEXTS];
  logic [3:0]                context_offset [CONTEXTS];
  logic [COUNT_W-1:0]        context_count [CONTEXTS];
  logic [SPILL_W-1:0]        context_spill [CONTEXTS];
  logic [2:0]                context_todo [CONTEXTS];
  logic [2:0]                context_wait [CONTEXTS];
  logic [2:0]                context_sent [CONTEXTS];
  logic [LINE_W-1:0]         context_record [CONTEXTS];
  logic [WORD_W-1:0]         context_stack [CONTEXTS];
  logic [CONTEXTS-1:0]       context_valid_next;

  // Dispatch decode
  logic [CONTEXTS-1:0]       allocate;
  logic [POINTER_W-1:0]      allocate_index;
  logic [COUNT_W-1:0]        ring_count;
  logic [DEPTH_W-1:0]        spill_depth;
  logic [DEPTH_W:0]          next_offset;
  logic [WORD_ADDR_W-1:0]    first_word;
  logic [LINE_ADDR_W-1:0]    next_line;
  logic [4:0]                end_word;
  logic [2:0]                reads_needed;

  // Issue order
  logic [POINTER_W-1:0]      order [CONTEXTS];
  logic [POINTER_W-1:0]      order_write;
  logic [POINTER_W-1:0]      order_read;
  logic [POINTER_W:0]        order_count;
  logic [POINTER_W-1:0]      head;
  logic [2:0]                head_todo;
  logic [LINE_ADDR_W-1:0]    head_record_addr;
  logic [LINE_ADDR_W-1:0]    head_stack_line;
  logic [LINE_ADDR_W-1:0]    head_stack_next;
  logic [2:0]                pick;
  logic                      issue;
  logic                      head_finished;

  // Credits
  logic [CREDIT_W-1:0]       credits;
  logic                      credit_ok;

  // Returns
  logic [CONTEXT_W-1:0]      return_context;
  logic [1:0]                return_line;
  logic                      return_match;
  logic [2:0]                return_mask;
  logic [3:0]                return_offset;
  logic [WORD_W-1:0]         return_rotated;
  logic [CONTEXTS-1:0]       completes_now;

  // Write-back
  logic                      writeback_valid;
  logic [POINTER_W-1:0]      writeback_context;
  logic [BANKS-1:0]          writeback_bank;
  logic                      writeback_ack;
  logic [CONTEXTS-1:0]       candidate;
  logic [POINTER_W-1:0]      candidate_index;
  logic [1:0]                candidate_bank;
  logic [CONTEXTS-1:0]       release_mask;
  logic [SLOT_W-1:0]         writeback_slot;
  logic [LINE_W-1:0]         writeback_record;
  logic [WORD_W-1:0]         writeback_stack;
  logic [COUNT_W-1:0]        writeback_count;
  logic [SPILL_W-1:0]        writeback_spill;

  // Delay the reset by one local register stage on the ungated clock
  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // Allocate the lowest free context
  always_comb begin
    allocate = '0;
    allocate_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!context_valid[i]) begin
        allocate = CONTEXTS'(1) << i;
        allocate_index = POINTER_W'(i);
      end
    end
  end

  assign context_free = !(&context_valid);

  // Find the ring and the stack lines of depth d
  // Both line addresses are formed here, so that no adder sits between the
  // issue order and the request queue. The second line starts 16 words on.
  assign ring_count = (dispatch_depth >= DEPTH_W'(RING_SIZE)) ? COUNT_W'(RING_SIZE) : COUNT_W'(dispatch_depth);
  assign spill_depth = dispatch_depth - DEPTH_W'(ring_count);
  assign next_offset = (DEPTH_W+1)'(spill_depth) + (DEPTH_W+1)'(LINE_WORDS);
  assign first_word = dispatch_stack_base + WORD_ADDR_W'(spill_depth);
  assign next_line = LINE_ADDR_W'((dispatch_stack_base + WORD_ADDR_W'(next_offset)) >> 4);
  assign end_word = {1'b0, first_word[3:0]} + 5'(ring_count);
  assign reads_needed = {(ring_count != '0) && (end_word > 5'd16), ring_count != '0, 1'b1};

  // Track contexts from dispatch to write-back
  assign release_mask = (writeback_ack ? (CONTEXTS'(1) << writeback_context) : '0);
  assign context_valid_next = (context_valid | (dispatch_restore ? allocate : '0)) & ~release_mask;
  assign context_room_next = !(&context_valid_next);
  assign context_busy_next = |context_valid_next;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      context_valid <= '0;
    end else begin
      context_valid <= context_valid_next;
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic load;
    logic issued_here;
    logic sent_here;
    logic returned_here;
    logic [2:0] issued_mask;
    logic [2:0] sent_mask;
    logic [2:0] returned_mask;

    assign load = dispatch_restore & allocate[i];
    assign issued_here = issue & (head == POINTER_W'(i));
    assign returned_here = return_match & (return_context == CONTEXT_W'(i));
    assign sent_here = read_sent & (read_sent_tag[TAG_W-1:2] == CONTEXT_W'(i));
    assign issued_mask = issued_here ? pick : '0;
    assign sent_mask = sent_here ? (3'(1) << read_sent_tag[1:0]) : '0;
    assign returned_mask = returned_here ? return_mask : '0;
    assign completes_now[i] = returned_here & (context_todo[i] == '0) & ((context_wait[i] & ~return_mask) == '0);

    always_ff @(posedge clk) begin
      if (load) begin
        context_slot[i] <= dispatch_slot;
        context_record_addr[i] <= dispatch_record_addr;
        context_stack_line[i] <= first_word[WORD_ADDR_W-1:4];
        context_stack_next[i] <= next_line;
        context_offset[i] <= first_word[3:0];
        context_count[i] <= ring_count;
        context_spill[i] <= SPILL_W'(spill_depth);
      end
    end

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        context_todo[i] <= '0;
        context_wait[i] <= '0;
        context_sent[i] <= '0;
      end else if (load) begin
        context_todo[i] <= reads_needed;
        context_wait[i] <= '0;
        context_sent[i] <= '0;
      end else begin
        context_todo[i] <= context_todo[i] & ~issued_mask;
        context_wait[i] <= (context_wait[i] | issued_mask) & ~returned_mask;
        context_sent[i] <= (context_sent[i] | sent_mask) & ~returned_mask;
      end
    end

    // Keep the record line
    always_ff @(posedge clk) begin
      if (returned_here && return_line == 2'd0) begin
        context_record[i] <= return_data;
      end
    end

    // Put entry d - c + j at ring position j
    for (genvar j = 0; j < RING_SIZE; j++) begin : g_position
      logic from_second;

      assign from_second = (5'(context_offset[i]) + 5'(j)) >= 5'd16;

      always_ff @(posedge clk) begin
        if (returned_here && return_line != 2'd0 && from_second == (return_line == 2'd2)) begin
          context_stack[i][j*ENTRY_W +: ENTRY_W] <= return_rotated[j*ENTRY_W +: ENTRY_W];
        end
      end
    end
  end

  // Issue the reads of one restore back to back, record line first
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (dispatch_restore) begin
        order_write <= (order_write == POINTER_W'(CONTEXTS - 1)) ? '0 : order_write + 1'b1;
      end
      if (head_finished) begin
        order_read <= (order_read == POINTER_W'(CONTEXTS - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + (POINTER_W+1)'(dispatch_restore) - (POINTER_W+1)'(head_finished);
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (dispatch_restore && order_write == POINTER_W'(i)) begin
        order[i] <= allocate_index;
      end
    end
  end

  // Select the head context
  // Each select compares its index with every context, so that an index past
  // the last context reads nothing instead of an undefined element.
  always_comb begin
    head = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (order_read == POINTER_W'(i)) begin
        head = order[i];
      end
    end
  end

  always_comb begin
    head_todo = '0;
    head_record_addr = '0;
    head_stack_line = '0;
    head_stack_next = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (head == POINTER_W'(i)) begin
        head_todo = context_todo[i];
        head_record_addr = context_record_addr[i];
        head_stack_line = context_stack_line[i];
        head_stack_next = context_stack_next[i];
      end
    end
  end

  assign pick = head_todo & ~(head_todo - 3'd1);
  assign credit_ok = (credits != '0) | return_match;
  assign read_valid = (order_count != '0) & credit_ok;
  assign issue = read_valid & read_ready;
  assign head_finished = issue & ((head_todo & ~pick) == '0);

  always_comb begin
    read_tag = {CONTEXT_W'(head), 2'd0};
    read_addr = head_record_addr;
    if (pick[1]) begin
      read_tag = {CONTEXT_W'(head), 2'd1};
      read_addr = head_stack_line;
    end else if (pick[2]) begin
      read_tag = {CONTEXT_W'(head), 2'd2};
      read_addr = head_stack_next;
    end
  end

  // Count line credits
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(return_match);
    end
  end

  // Match returns against outstanding reads
  // A read counts as outstanding only once the port has taken it, so that a
  // stray return with the tag of a read still queued in the unit is dropped.
  assign return_context = return_tag[TAG_W-1:2];
  assign return_line = return_tag[1:0];
  assign return_mask = 3'(1) << return_line;

  always_comb begin
    return_match = 1'b0;
    return_offset = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (return_context == CONTEXT_W'(i)) begin
        return_match = return_valid & context_valid[i] & (return_line != 2'd3) & |(context_sent[i] & return_mask);
        return_offset = context_offset[i];
      end
    end
  end

  assign return_drop = return_valid & !return_match;

  // Rotate the returned line by the first entry's word offset
  always_comb begin
    for (int w = 0; w < RING_SIZE; w++) begin
      return_rotated[w*ENTRY_W +: ENTRY_W] = return_data[((w + 32'(return_offset)) % LINE_WORDS)*ENTRY_W +: ENTRY_W];
    end
  end

  // Write back one complete restore at a time
  // A context whose last line returns in this cycle is taken at once, which
  // saves a cycle of context occupancy.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_candidate
    logic complete;

    assign complete = context_valid[i] & (context_todo[i] == '0) & (context_wait[i] == '0);
    assign candidate[i] = (complete | completes_now[i]) & !(writeback_valid & (writeback_context == POINTER_W'(i)));
  end

  always_comb begin
    candidate_index = '0;
    candidate_bank = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        candidate_index = POINTER_W'(i);
        candidate_bank = context_slot[i][1:0];
      end
    end
  end

  assign writeback_ack = writeback_valid & |(rest_ack & writeback_bank);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      writeback_valid <= 1'b0;
      writeback_bank <= '0;
    end else if (!writeback_valid || writeback_ack) begin
      writeback_valid <= |candidate;
      writeback_bank <= (|candidate) ? (BANKS'(1) << candidate_bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((!writeback_valid || writeback_ack) && |candidate) begin
      writeback_context <= candidate_index;
    end
  end

  // Select the context being written back
  always_comb begin
    writeback_slot = '0;
    writeback_record = '0;
    writeback_stack = '0;
    writeback_count = '0;
    writeback_spill = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (writeback_context == POINTER_W'(i)) begin
        writeback_slot = context_slot[i];
        writeback_record = context_record[i];
        writeback_stack = context_stack[i];
        writeback_count = context_count[i];
        writeback_spill = context_spill[i];
      end
    end
  end

  assign rest_req = writeback_bank;
  assign rest_row = writeback_slot[7:2];
  assign rest_ray = writeback_record[WORD_W-1:0];
  assign rest_stack = writeback_stack;
  assign rest_count = writeback_count;
  assign rest_spill = writeback_spill;

  // Show the normalized ring in the state word
  always_comb begin
    rest_state = writeback_record[LINE_W-1:WORD_W];
    rest_state[SW_SPILL_LSB +: SPILL_W] = writeback_spill;
    rest_state[SW_HEAD_LSB +: HEAD_W] = '0;
    rest_state[SW_COUNT_LSB +: COUNT_W] = writeback_count;
  end

  assign restore_done = writeback_ack;
  assign restore_done_slot = writeback_slot;

endmodule
