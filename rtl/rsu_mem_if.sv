// Memory interface

module rsu_mem_if
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      request_clk,
  input  logic                      rst_n,

  // Record lines
  input  logic                      record_valid,
  input  logic [LINE_ADDR_W-1:0]    record_addr,
  input  logic [LINE_W-1:0]         record_line,
  input  logic                      record_last,
  input  logic [SLOT_W-1:0]         record_slot,
  input  logic [DEPTH_W-1:0]        record_depth,
  output logic                      record_pop,

  // Stack beats
  input  logic                      beat_valid,
  input  logic [LINE_ADDR_W-1:0]    beat_addr,
  input  logic [LINE_W-1:0]         beat_data,
  input  logic [STRB_W-1:0]         beat_strb,
  input  logic                      beat_last,
  input  logic [SLOT_W-1:0]         beat_slot,
  input  logic [DEPTH_W-1:0]        beat_depth,
  output logic                      beat_pop,

  // Restore reads
  input  logic                      read_valid,
  input  logic [LINE_ADDR_W-1:0]    read_addr,
  input  logic [TAG_W-1:0]          read_tag,
  output logic                      read_ready,
  output logic                      read_sent,
  output logic [TAG_W-1:0]          read_sent_tag,

  // Save completion
  output logic                      save_done,
  output logic [SLOT_W-1:0]         save_done_slot,
  output logic [DEPTH_W-1:0]        save_done_depth,

  // Read returns toward the restore unit
  output logic                      return_valid,
  output logic [TAG_W-1:0]          return_tag,
  output logic [LINE_W-1:0]         return_data,

  // Memory request port
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic                      mem_req_write,
  output logic [LINE_ADDR_W-1:0]    mem_req_addr,
  output logic [TAG_W-1:0]          mem_req_tag,
  output logic [LINE_W-1:0]         mem_req_data,
  output logic [STRB_W-1:0]         mem_req_strb,

  // Memory read return
  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [TAG_W-1:0]          mem_rsp_tag,
  input  logic [LINE_W-1:0]         mem_rsp_data
);

  logic                      local_rst_n;

  logic [1:0]                queue_valid;
  logic [LINE_ADDR_W-1:0]    queue_addr [2];
  logic [TAG_W-1:0]          queue_tag [2];
  logic                      queue_pop;
  logic                      queue_push;

  logic                      port_load;
  logic                      port_last;
  logic [SLOT_W-1:0]         port_slot;
  logic [DEPTH_W-1:0]        port_depth;

  logic                      rsp_ready_q;

  // Delay the reset by one local register stage
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Read request queue
  // Two entries with a registered ready, so that the restore unit never waits on
  // the port's ready within a cycle.
  assign read_ready = !queue_valid[1];
  assign queue_push = read_valid & read_ready;

  always_ff @(posedge request_clk) begin
    if (!local_rst_n) begin
      queue_valid <= '0;
    end else begin
      case ({queue_push, queue_pop})
        2'b10: queue_valid <= {queue_valid[0], 1'b1};
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        2'b11: queue_valid <= 2'b01;
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge request_clk) begin
    if (queue_push && (!queue_valid[0] || queue_pop)) begin
      queue_addr[0] <= read_addr;
      queue_tag[0] <= read_tag;
    end else if (queue_pop) begin
      queue_addr[0] <= queue_addr[1];
      queue_tag[0] <= queue_tag[1];
    end
  end

  always_ff @(posedge request_clk) begin
    if (queue_push && queue_valid[0] && !queue_pop) begin
      queue_addr[1] <= read_addr;
      queue_tag[1] <= read_tag;
    end
  end

  // Pick record lines, then stack beats, then reads
  assign port_load = !mem_req_valid | mem_req_ready;
  assign record_pop = port_load & record_valid;
  assign beat_pop = port_load & !record_valid & beat_valid;
  assign queue_pop = port_load & !record_valid & !beat_valid & queue_valid[0];

  // The valid flop takes the synchronizer output itself, so that it falls at the
  // first edge of a reset as the interface requires.
  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
    end else if (port_load) begin
      mem_req_valid <= record_valid | beat_valid | queue_valid[0];
    end
  end

  always_ff @(posedge request_clk) begin
    if (!local_rst_n) begin
      port_last <= 1'b0;
    end else if (port_load) begin
      port_last <= record_valid ? record_last : beat_valid & beat_last;
    end
  end

  always_ff @(posedge request_clk) begin
    if (port_load) begin
      mem_req_write <= record_valid | beat_valid;
      mem_req_tag <= (record_valid | beat_valid) ? '0 : queue_tag[0];
      mem_req_strb <= record_valid ? '1 : (beat_valid ? beat_strb : '0);
    end
  end

  always_ff @(posedge request_clk) begin
    if (port_load && (record_valid || beat_valid || queue_valid[0])) begin
      mem_req_addr <= record_valid ? record_addr : (beat_valid ? beat_addr : queue_addr[0]);
    end
  end

  always_ff @(posedge request_clk) begin
    if (port_load && (record_valid || beat_valid)) begin
      mem_req_data <= record_valid ? record_line : beat_data;
      port_slot <= record_valid ? record_slot : beat_slot;
      port_depth <= record_valid ? record_depth : beat_depth;
    end
  end

  // Report a save when its last write is taken
  assign save_done = mem_req_valid & mem_req_ready & port_last;
  assign save_done_slot = port_slot;
  assign save_done_depth = port_depth;

  // Report each read taken at the port, one cycle later
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_sent <= 1'b0;
    end else begin
      read_sent <= mem_req_valid & mem_req_ready & !mem_req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_req_valid && mem_req_ready && !mem_req_write) begin
      read_sent_tag <= mem_req_tag;
    end
  end

  // Return port register
  assign mem_rsp_ready = rsp_ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rsp_ready_q <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
      return_valid <= mem_rsp_valid & mem_rsp_ready;
    end
  end

  // Load the return data on valid alone, so that the enable can become a fine clock
  // gate. return_valid still takes the full handshake.
  always_ff @(posedge clk) begin
    if (mem_rsp_valid) begin
      return_tag <= mem_rsp_tag;
      return_data <= mem_rsp_data;
    end
  end

endmodule
