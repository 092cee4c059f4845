// Record line serializer

module rsu_serializer
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_clk,
  input  logic                      rst_n,

  // Save dispatch
  input  logic                      dispatch_save,
  input  logic [SLOT_W-1:0]         dispatch_slot,
  input  logic [LINE_ADDR_W-1:0]    dispatch_record_addr,
  input  logic [WORD_ADDR_W-1:0]    dispatch_stack_base,

  // Bank snapshots
  input  logic [BANKS-1:0]          save_rvalid,
  input  logic [WORD_W-1:0]         save_ray [BANKS],
  input  logic [WORD_W-1:0]         save_state [BANKS],
  input  logic [WORD_W-1:0]         save_stack [BANKS],
  input  logic [HEAD_W-1:0]         save_head [BANKS],
  input  logic [COUNT_W-1:0]        save_count [BANKS],
  input  logic [SPILL_W-1:0]        save_spill [BANKS],

  // Selected snapshot toward the stack merger
  output logic                      snap_valid,
  output logic [WORD_W-1:0]         snap_stack,
  output logic [HEAD_W-1:0]         snap_head,
  output logic [COUNT_W-1:0]        snap_count,
  output logic [SPILL_W-1:0]        snap_spill,
  output logic [WORD_ADDR_W-1:0]    snap_stack_base,
  output logic [SLOT_W-1:0]         snap_slot,
  output logic [DEPTH_W-1:0]        snap_depth,

  // Record line queue head
  output logic                      record_valid,
  output logic [LINE_ADDR_W-1:0]    record_addr,
  output logic [LINE_W-1:0]         record_line,
  output logic                      record_last,
  output logic [SLOT_W-1:0]         record_slot,
  output logic [DEPTH_W-1:0]        record_depth,
  input  logic                      record_pop
);

  // Queue depths: dispatched saves waiting for their snapshot, and record lines
  // of the saves in progress
  localparam int TICKETS = 2;
  localparam int RECORDS = 3;

  logic                      local_rst_n;

  logic [SLOT_W-1:0]         ticket_slot [TICKETS];
  logic [LINE_ADDR_W-1:0]    ticket_record_addr [TICKETS];
  logic [WORD_ADDR_W-1:0]    ticket_stack_base [TICKETS];
  logic                      ticket_write;
  logic                      ticket_read;

  logic                      snapshot;
  logic [WORD_W-1:0]         selected_ray;
  logic [WORD_W-1:0]         selected_state;
  logic [WORD_W-1:0]         record_state;

  logic [RECORDS-1:0]        entry_valid;
  logic [LINE_W-1:0]         entry_line [RECORDS];
  logic [LINE_ADDR_W-1:0]    entry_addr [RECORDS];
  logic                      entry_last [RECORDS];
  logic [SLOT_W-1:0]         entry_slot [RECORDS];
  logic [DEPTH_W-1:0]        entry_depth [RECORDS];
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;

  // Delay the reset by one local register stage on the ungated clock
  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  assign snapshot = |save_rvalid;

  // Queue the save's addresses until its snapshot
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      ticket_write <= 1'b0;
      ticket_read <= 1'b0;
    end else begin
      if (dispatch_save) begin
        ticket_write <= !ticket_write;
      end
      if (snapshot) begin
        ticket_read <= !ticket_read;
      end
    end
  end

  for (genvar i = 0; i < TICKETS; i++) begin : g_ticket
    always_ff @(posedge clk) begin
      if (dispatch_save && ticket_write == 1'(i)) begin
        ticket_slot[i] <= dispatch_slot;
        ticket_record_addr[i] <= dispatch_record_addr;
        ticket_stack_base[i] <= dispatch_stack_base;
      end
    end
  end

  // Select the bank that shows its snapshot
  // The command front end keeps one snapshot outstanding at a time, so an
  // AND-OR select is enough.
  always_comb begin
    selected_ray = '0;
    selected_state = '0;
    snap_stack = '0;
    snap_head = '0;
    snap_count = '0;
    snap_spill = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_ray = selected_ray | ({WORD_W{save_rvalid[b]}} & save_ray[b]);
      selected_state = selected_state | ({WORD_W{save_rvalid[b]}} & save_state[b]);
      snap_stack = snap_stack | ({WORD_W{save_rvalid[b]}} & save_stack[b]);
      snap_head = snap_head | ({HEAD_W{save_rvalid[b]}} & save_head[b]);
      snap_count = snap_count | ({COUNT_W{save_rvalid[b]}} & save_count[b]);
      snap_spill = snap_spill | ({SPILL_W{save_rvalid[b]}} & save_spill[b]);
    end
  end

  assign snap_valid = snapshot & (snap_count != '0);
  assign snap_stack_base = ticket_stack_base[ticket_read];
  assign snap_slot = ticket_slot[ticket_read];
  assign snap_depth = DEPTH_W'(snap_spill) + DEPTH_W'(snap_count);

  // Pack the record line with the ring head shown as 0
  always_comb begin
    record_state = selected_state;
    record_state[SW_HEAD_LSB +: HEAD_W] = '0;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_valid <= '0;
    end else begin
      if (snapshot) begin
        write_pointer <= (write_pointer == 2'(RECORDS - 1)) ? '0 : write_pointer + 2'd1;
      end
      if (record_pop) begin
        read_pointer <= (read_pointer == 2'(RECORDS - 1)) ? '0 : read_pointer + 2'd1;
      end
      for (int i = 0; i < RECORDS; i++) begin
        if (snapshot && write_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (record_pop && read_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    always_ff @(posedge clk) begin
      if (snapshot && write_pointer == 2'(i)) begin
        entry_line[i] <= {record_state, selected_ray};
        entry_addr[i] <= ticket_record_addr[ticket_read];
        entry_last[i] <= (snap_count == '0);
        entry_slot[i] <= ticket_slot[ticket_read];
        entry_depth[i] <= snap_depth;
      end
    end
  end

  // Queue head toward the request port
  // The select compares the pointer with each entry, so that the pointer value
  // past the last entry reads nothing instead of an undefined element.
  always_comb begin
    record_valid = 1'b0;
    record_line = '0;
    record_addr = '0;
    record_last = 1'b0;
    record_slot = '0;
    record_depth = '0;
    for (int i = 0; i < RECORDS; i++) begin
      if (read_pointer == 2'(i)) begin
        record_valid = entry_valid[i];
        record_line = entry_line[i];
        record_addr = entry_addr[i];
        record_last = entry_last[i];
        record_slot = entry_slot[i];
        record_depth = entry_depth[i];
      end
    end
  end

endmodule
