// Command front end

module rsu_cmd
  import rsu_pkg::*;
#(
  parameter int CONTEXTS = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Command port
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic                      cmd_restore,
  input  logic [SLOT_W-1:0]         cmd_slot,
  input  logic [LINE_ADDR_W-1:0]    cmd_record_addr,
  input  logic [WORD_ADDR_W-1:0]    cmd_stack_base,
  input  logic [DEPTH_W-1:0]        cmd_depth,
  output logic                      cmd_save_done_valid,
  output logic [SLOT_W-1:0]         cmd_save_done_slot,
  output logic [DEPTH_W-1:0]        cmd_save_done_depth,
  output logic                      cmd_restore_done_valid,
  output logic [SLOT_W-1:0]         cmd_restore_done_slot,

  // Core copy of CTRL
  input  logic                      save_enable,
  input  logic                      restore_enable,

  // Bank save claims in the accepting cycle, requests in the dispatch cycle
  output logic [BANKS-1:0]          save_claim,
  output logic [ROW_W-1:0]          claim_row,
  output logic [BANKS-1:0]          save_req,
  input  logic [BANKS-1:0]          save_ack,

  // Dispatch toward the datapath
  output logic                      dispatch_save,
  output logic                      dispatch_restore,
  output logic [SLOT_W-1:0]         dispatch_slot,
  output logic [LINE_ADDR_W-1:0]    dispatch_record_addr,
  output logic [WORD_ADDR_W-1:0]    dispatch_stack_base,
  output logic [DEPTH_W-1:0]        dispatch_depth,

  // Fetch-order tracker update
  output logic                      cmd_upd_valid,
  output logic [SLOT_W-1:0]         cmd_upd_slot,

  // Save completion from the request port
  input  logic                      save_done,
  input  logic [SLOT_W-1:0]         save_done_slot,
  input  logic [DEPTH_W-1:0]        save_done_depth,

  // Restore contexts
  input  logic [CONTEXTS-1:0]       context_valid,
  input  logic [SLOT_W-1:0]         context_slot [CONTEXTS],
  input  logic                      context_free,
  input  logic                      context_room_next,
  input  logic                      context_busy_next,
  input  logic                      restore_done,
  input  logic [SLOT_W-1:0]         restore_done_slot,

  // Coarse clock gate enables
  output logic                      save_active,
  output logic                      restore_active
);

  // Saves between dispatch and completion
  localparam int SAVE_SLOTS = 3;

  logic                      local_rst_n;
  logic                      cmd_ready_q;
  logic                      accept;

  logic                      port_valid;
  logic                      port_restore;
  logic [SLOT_W-1:0]         port_slot;
  logic [LINE_ADDR_W-1:0]    port_record_addr;
  logic [WORD_ADDR_W-1:0]    port_stack_base;
  logic [DEPTH_W-1:0]        port_depth;
  logic                      port_valid_next;
  logic [SLOT_W-1:0]         port_slot_next;
  logic                      port_restore_next;

  logic [SAVE_SLOTS-1:0]     save_table_valid;
  logic [SLOT_W-1:0]         save_table_slot [SAVE_SLOTS];
  logic [SAVE_SLOTS-1:0]     save_table_hit;
  logic [SAVE_SLOTS-1:0]     save_table_done;
  logic [SAVE_SLOTS-1:0]     save_table_alloc;
  logic [CONTEXTS-1:0]       context_hit;
  logic [1:0]                save_count;
  logic [1:0]                save_count_next;
  logic [1:0]                save_history;

  logic [BANKS-1:0]          save_pending;
  logic [BANKS-1:0]          save_pending_next;
  logic [1:0]                port_bank;

  logic                      slot_busy;
  logic                      kind_enabled;
  logic                      save_can_go;
  logic                      restore_can_go;
  logic                      dispatch;
  logic                      port_fresh;

  // Delay the reset by one local register stage
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Accept into the port register
  assign cmd_ready = cmd_ready_q & rst_n;
  assign accept = cmd_valid & cmd_ready;

  for (genvar b = 0; b < BANKS; b++) begin : g_claim
    assign save_claim[b] = accept & !cmd_restore & (cmd_slot[1:0] == b);
  end

  assign claim_row = cmd_slot[7:2];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      port_valid <= 1'b0;
    end else if (accept) begin
      port_valid <= 1'b1;
    end else if (dispatch) begin
      port_valid <= 1'b0;
    end
  end

  // Mark the first cycle of each accepted command
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      port_fresh <= 1'b0;
    end else begin
      port_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_restore <= cmd_restore;
      port_slot <= cmd_slot;
      port_record_addr <= cmd_record_addr;
      port_stack_base <= cmd_stack_base;
      port_depth <= cmd_depth;
    end
  end

  assign port_bank = port_slot[1:0];

  // Check the slot against saves and restores in progress
  // The check is made a cycle ahead on the slot that the port register will
  // hold, to keep it off the path from dispatch into the banks. An entry freed
  // at that edge still counts as busy for one cycle.
  assign port_slot_next = accept ? cmd_slot : port_slot;

  for (genvar i = 0; i < SAVE_SLOTS; i++) begin : g_save_hit
    assign save_table_hit[i] = save_table_valid[i] & (save_table_slot[i] == port_slot_next);
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context_hit
    assign context_hit[i] = context_valid[i] & (context_slot[i] == port_slot_next);
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= (|save_table_hit) | (|context_hit) | (dispatch & (port_slot == port_slot_next));
    end
  end

  // Dispatch in the cycle after acceptance
  assign kind_enabled = port_restore ? restore_enable : save_enable;
  assign save_can_go = (save_pending == '0) & (save_history == '0) & (save_count != 2'(SAVE_SLOTS));
  assign restore_can_go = context_free;
  assign dispatch = port_valid & kind_enabled & !slot_busy & (port_restore ? restore_can_go : save_can_go);
  assign dispatch_save = dispatch & !port_restore;
  assign dispatch_restore = dispatch & port_restore;

  assign dispatch_slot = port_slot;
  assign dispatch_record_addr = port_record_addr;
  assign dispatch_stack_base = port_stack_base;
  assign dispatch_depth = port_depth;

  // Update the tracker in the cycle after acceptance, even for a command that
  // then waits for CTRL or its slot, so the epoch order follows the port order
  assign cmd_upd_valid = port_fresh;
  assign cmd_upd_slot = port_slot;

  // Send each save to its bank, which registers it, and wait for the snapshot
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign save_req[b] = dispatch_save & (port_bank == b);

    assign save_pending_next[b] = save_req[b] | (save_pending[b] & !save_ack[b]);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        save_pending[b] <= 1'b0;
      end else begin
        save_pending[b] <= save_pending_next[b];
      end
    end
  end

  // Track saves in progress
  always_comb begin
    save_table_alloc = '0;
    for (int i = SAVE_SLOTS - 1; i >= 0; i--) begin
      if (!save_table_valid[i]) begin
        save_table_alloc = SAVE_SLOTS'(1) << i;
      end
    end
  end

  for (genvar i = 0; i < SAVE_SLOTS; i++) begin : g_save_table
    assign save_table_done[i] = save_done & save_table_valid[i] & (save_table_slot[i] == save_done_slot);

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        save_table_valid[i] <= 1'b0;
      end else if (dispatch_save & save_table_alloc[i]) begin
        save_table_valid[i] <= 1'b1;
      end else if (save_table_done[i]) begin
        save_table_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch_save & save_table_alloc[i]) begin
        save_table_slot[i] <= port_slot;
      end
    end
  end

  assign save_count_next = save_count + 2'(dispatch_save) - 2'(save_done);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      save_count <= '0;
      save_history <= '0;
    end else begin
      save_count <= save_count_next;
      save_history <= {save_history[0], dispatch_save};
    end
  end

  // Ready for any command in the next cycle
  // Saves are dispatched at least three cycles apart and only when no bank still
  // owes a snapshot, so that every record line finds the request port free and
  // the stack beats keep up. At most one bank shows a snapshot in a cycle.
  assign port_valid_next = accept | (port_valid & !dispatch);
  assign port_restore_next = accept ? cmd_restore : port_restore;

  // Open the port only after the local reset has released
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_ready_q <= 1'b0;
    end else begin
      cmd_ready_q <= !port_valid_next & !dispatch_save & (save_pending_next == '0) & (save_count_next != 2'(SAVE_SLOTS)) & context_room_next;
    end
  end

  // Set the activity flags one cycle ahead of the gated loads
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      save_active <= 1'b0;
      restore_active <= 1'b0;
    end else begin
      save_active <= (port_valid_next & !port_restore_next) | (save_count_next != '0);
      restore_active <= (port_valid_next & port_restore_next) | context_busy_next;
    end
  end

  // Completions
  // The valid flops take the synchronizer output itself, so that they fall at
  // the first edge of a reset as the interface requires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_save_done_valid <= 1'b0;
      cmd_restore_done_valid <= 1'b0;
    end else begin
      cmd_save_done_valid <= save_done;
      cmd_restore_done_valid <= restore_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_save_done_slot <= '0;
      cmd_save_done_depth <= '0;
    end else if (save_done) begin
      cmd_save_done_slot <= save_done_slot;
      cmd_save_done_depth <= save_done_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_restore_done_slot <= '0;
    end else if (restore_done) begin
      cmd_restore_done_slot <= restore_done_slot;
    end
  end

endmodule
