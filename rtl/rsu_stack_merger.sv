// Stack merger

module rsu_stack_merger
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_clk,
  input  logic                      rst_n,

  // Selected snapshot of a save with a non-empty ring
  input  logic                      snap_valid,
  input  logic [WORD_W-1:0]         snap_stack,
  input  logic [HEAD_W-1:0]         snap_head,
  input  logic [COUNT_W-1:0]        snap_count,
  input  logic [SPILL_W-1:0]        snap_spill,
  input  logic [WORD_ADDR_W-1:0]    snap_stack_base,
  input  logic [SLOT_W-1:0]         snap_slot,
  input  logic [DEPTH_W-1:0]        snap_depth,

  // Next write beat toward the request port
  output logic                      beat_valid,
  output logic [LINE_ADDR_W-1:0]    beat_addr,
  output logic [LINE_W-1:0]         beat_data,
  output logic [STRB_W-1:0]         beat_strb,
  output logic                      beat_last,
  output logic [SLOT_W-1:0]         beat_slot,
  output logic [DEPTH_W-1:0]        beat_depth,
  input  logic                      beat_pop
);

  localparam int ENTRIES = 3;
  localparam int LINE_WORDS = LINE_W / ENTRY_W;

  logic                      local_rst_n;

  logic [WORD_W-1:0]         rotated;
  logic [WORD_ADDR_W-1:0]    first_word;
  logic [4:0]                end_word;

  logic [ENTRIES-1:0]        entry_valid;
  logic [WORD_W-1:0]         entry_ring [ENTRIES];
  logic [3:0]                entry_offset [ENTRIES];
  logic [COUNT_W-1:0]        entry_count [ENTRIES];
  logic [LINE_ADDR_W-1:0]    entry_line [ENTRIES];
  logic                      entry_two [ENTRIES];
  logic [SLOT_W-1:0]         entry_slot [ENTRIES];
  logic [DEPTH_W-1:0]        entry_depth [ENTRIES];
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic                      second_beat;

  logic                      head_valid;
  logic [WORD_W-1:0]         head_ring;
  logic [3:0]                head_offset;
  logic [COUNT_W-1:0]        head_count;
  logic [LINE_ADDR_W-1:0]    head_line;
  logic                      head_two;
  logic [2*LINE_W-1:0]       window_data;
  logic [2*LINE_WORDS-1:0]   window_mask;
  logic [LINE_WORDS-1:0]     word_strobe;
  logic                      entry_done;

  // Delay the reset by one local register stage on the ungated clock
  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // Rotate the ring so that the oldest entry comes first
  always_comb begin
    for (int j = 0; j < RING_SIZE; j++) begin
      rotated[j*ENTRY_W +: ENTRY_W] = snap_stack[((32'(snap_head) + j) % RING_SIZE)*ENTRY_W +: ENTRY_W];
    end
  end

  // Place entry s at word stack base + s
  assign first_word = snap_stack_base + WORD_ADDR_W'(snap_spill);
  assign end_word = {1'b0, first_word[3:0]} + 5'(snap_count);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_beat <= 1'b0;
      entry_valid <= '0;
    end else begin
      if (snap_valid) begin
        write_pointer <= (write_pointer == 2'(ENTRIES - 1)) ? '0 : write_pointer + 2'd1;
      end
      if (entry_done) begin
        read_pointer <= (read_pointer == 2'(ENTRIES - 1)) ? '0 : read_pointer + 2'd1;
      end
      if (beat_pop) begin
        second_beat <= !entry_done;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (snap_valid && write_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (entry_done && read_pointer == 2'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (snap_valid && write_pointer == 2'(i)) begin
        entry_ring[i] <= rotated;
        entry_offset[i] <= first_word[3:0];
        entry_count[i] <= snap_count;
        entry_line[i] <= first_word[WORD_ADDR_W-1:4];
        entry_two[i] <= (end_word > 5'd16);
        entry_slot[i] <= snap_slot;
        entry_depth[i] <= snap_depth;
      end
    end
  end

  // Select the head entry
  // The select compares the pointer with each entry, so that the pointer value
  // past the last entry reads nothing instead of an undefined element.
  always_comb begin
    head_valid = 1'b0;
    head_ring = '0;
    head_offset = '0;
    head_count = '0;
    head_line = '0;
    head_two = 1'b0;
    beat_slot = '0;
    beat_depth = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == 2'(i)) begin
        head_valid = entry_valid[i];
        head_ring = entry_ring[i];
        head_offset = entry_offset[i];
        head_count = entry_count[i];
        head_line = entry_line[i];
        head_two = entry_two[i];
        beat_slot = entry_slot[i];
        beat_depth = entry_depth[i];
      end
    end
  end

  // Shift the head entry into a two-line window
  always_comb begin
    window_data = (2*LINE_W)'(head_ring) << (ENTRY_W * head_offset);
    window_mask = ((2*LINE_WORDS)'(1) << head_count) - 1'b1;
    window_mask = window_mask << head_offset;
  end

  // Show the first or second beat of the head entry
  assign word_strobe = second_beat ? window_mask[2*LINE_WORDS-1:LINE_WORDS] : window_mask[LINE_WORDS-1:0];

  always_comb begin
    for (int w = 0; w < LINE_WORDS; w++) begin
      beat_data[w*ENTRY_W +: ENTRY_W] = word_strobe[w] ? window_data[(second_beat ? LINE_W : 0) + w*ENTRY_W +: ENTRY_W] : '0;
      beat_strb[w*4 +: 4] = {4{word_strobe[w]}};
    end
  end

  assign beat_valid = head_valid;
  assign beat_addr = head_line + LINE_ADDR_W'(second_beat);
  assign beat_last = second_beat | !head_two;
  assign entry_done = beat_pop & beat_last;

endmodule
