// Memory interface against a mutated copy

module rsu_mem_if_miter
  import rsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      request_clk,
  input  logic                      rst_n,

  input  logic                      record_valid,
  input  logic [LINE_ADDR_W-1:0]    record_addr,
  input  logic [LINE_W-1:0]         record_line,
  input  logic                      record_last,
  input  logic [SLOT_W-1:0]         record_slot,
  input  logic [DEPTH_W-1:0]        record_depth,

  input  logic                      beat_valid,
  input  logic [LINE_ADDR_W-1:0]    beat_addr,
  input  logic [LINE_W-1:0]         beat_data,
  input  logic [STRB_W-1:0]         beat_strb,
  input  logic                      beat_last,
  input  logic [SLOT_W-1:0]         beat_slot,
  input  logic [DEPTH_W-1:0]        beat_depth,

  input  logic                      read_valid,
  input  logic [LINE_ADDR_W-1:0]    read_addr,
  input  logic [TAG_W-1:0]          read_tag,

  input  logic                      mem_req_ready,
  input  logic                      mem_rsp_valid,
  input  logic [TAG_W-1:0]          mem_rsp_tag,
  input  logic [LINE_W-1:0]         mem_rsp_data
);

  // Outputs of both copies
  logic                      golden_record_pop,       mutant_record_pop;
  logic                      golden_beat_pop,         mutant_beat_pop;
  logic                      golden_read_ready,       mutant_read_ready;
  logic                      golden_read_sent,        mutant_read_sent;
  logic [TAG_W-1:0]          golden_read_sent_tag,    mutant_read_sent_tag;
  logic                      golden_save_done,        mutant_save_done;
  logic [SLOT_W-1:0]         golden_save_done_slot,   mutant_save_done_slot;
  logic [DEPTH_W-1:0]        golden_save_done_depth,  mutant_save_done_depth;
  logic                      golden_return_valid,     mutant_return_valid;
  logic [TAG_W-1:0]          golden_return_tag,       mutant_return_tag;
  logic [LINE_W-1:0]         golden_return_data,      mutant_return_data;
  logic                      golden_mem_req_valid,    mutant_mem_req_valid;
  logic                      golden_mem_req_write,    mutant_mem_req_write;
  logic [LINE_ADDR_W-1:0]    golden_mem_req_addr,     mutant_mem_req_addr;
  logic [TAG_W-1:0]          golden_mem_req_tag,      mutant_mem_req_tag;
  logic [LINE_W-1:0]         golden_mem_req_data,     mutant_mem_req_data;
  logic [STRB_W-1:0]         golden_mem_req_strb,     mutant_mem_req_strb;
  logic                      golden_mem_rsp_ready,    mutant_mem_rsp_ready;

  // Copy as written
  rsu_mem_if golden (
    .record_pop      (golden_record_pop),
    .beat_pop        (golden_beat_pop),
    .read_ready      (golden_read_ready),
    .read_sent       (golden_read_sent),
    .read_sent_tag   (golden_read_sent_tag),
    .save_done       (golden_save_done),
    .save_done_slot  (golden_save_done_slot),
    .save_done_depth (golden_save_done_depth),
    .return_valid    (golden_return_valid),
    .return_tag      (golden_return_tag),
    .return_data     (golden_return_data),
    .mem_req_valid   (golden_mem_req_valid),
    .mem_req_write   (golden_mem_req_write),
    .mem_req_addr    (golden_mem_req_addr),
    .mem_req_tag     (golden_mem_req_tag),
    .mem_req_data    (golden_mem_req_data),
    .mem_req_strb    (golden_mem_req_strb),
    .mem_rsp_ready   (golden_mem_rsp_ready),
    .*
  );

  // Mutated copy, with the same inputs
  rsu_mem_if_mutant mutant (
    .record_pop      (mutant_record_pop),
    .beat_pop        (mutant_beat_pop),
    .read_ready      (mutant_read_ready),
    .read_sent       (mutant_read_sent),
    .read_sent_tag   (mutant_read_sent_tag),
    .save_done       (mutant_save_done),
    .save_done_slot  (mutant_save_done_slot),
    .save_done_depth (mutant_save_done_depth),
    .return_valid    (mutant_return_valid),
    .return_tag      (mutant_return_tag),
    .return_data     (mutant_return_data),
    .mem_req_valid   (mutant_mem_req_valid),
    .mem_req_write   (mutant_mem_req_write),
    .mem_req_addr    (mutant_mem_req_addr),
    .mem_req_tag     (mutant_mem_req_tag),
    .mem_req_data    (mutant_mem_req_data),
    .mem_req_strb    (mutant_mem_req_strb),
    .mem_rsp_ready   (mutant_mem_rsp_ready),
    .*
  );

  // The SystemVerilog reader has no $initstate, so the flag comes from a module
  // that Yosys's own reader takes in first.
  logic first;

  initial_step u_first (
    .first (first)
  );

  // Start both copies from one power-up state
  // Registers without a reset power up alike, because the two copies stand for
  // one chip. Registers with a reset are included, so the proof also covers
  // every sequence before the first reset.
  always_comb begin
    if (first) begin
      assume (golden.local_rst_n == mutant.local_rst_n);
      assume (golden.queue_valid == mutant.queue_valid);
      assume (golden.queue_addr[0] == mutant.queue_addr[0]);
      assume (golden.queue_addr[1] == mutant.queue_addr[1]);
      assume (golden.queue_tag[0] == mutant.queue_tag[0]);
      assume (golden.queue_tag[1] == mutant.queue_tag[1]);
      assume (golden.port_last == mutant.port_last);
      assume (golden.port_slot == mutant.port_slot);
      assume (golden.port_depth == mutant.port_depth);
      assume (golden.rsp_ready_q == mutant.rsp_ready_q);
      assume (golden.mem_req_valid == mutant.mem_req_valid);
      assume (golden.mem_req_write == mutant.mem_req_write);
      assume (golden.mem_req_addr == mutant.mem_req_addr);
      assume (golden.mem_req_tag == mutant.mem_req_tag);
      assume (golden.mem_req_data == mutant.mem_req_data);
      assume (golden.mem_req_strb == mutant.mem_req_strb);
      assume (golden.read_sent == mutant.read_sent);
      assume (golden.read_sent_tag == mutant.read_sent_tag);
      assume (golden.return_valid == mutant.return_valid);
      assume (golden.return_tag == mutant.return_tag);
      assume (golden.return_data == mutant.return_data);
    end
  end

  // Compare every output
  always_comb begin
    record_pop_equal: assert (golden_record_pop == mutant_record_pop);
    beat_pop_equal: assert (golden_beat_pop == mutant_beat_pop);
    read_ready_equal: assert (golden_read_ready == mutant_read_ready);
    read_sent_equal: assert (golden_read_sent == mutant_read_sent);
    read_sent_tag_equal: assert (golden_read_sent_tag == mutant_read_sent_tag);
    save_done_equal: assert (golden_save_done == mutant_save_done);
    save_done_slot_equal: assert (golden_save_done_slot == mutant_save_done_slot);
    save_done_depth_equal: assert (golden_save_done_depth == mutant_save_done_depth);
    return_valid_equal: assert (golden_return_valid == mutant_return_valid);
    return_tag_equal: assert (golden_return_tag == mutant_return_tag);
    return_data_equal: assert (golden_return_data == mutant_return_data);
    mem_req_valid_equal: assert (golden_mem_req_valid == mutant_mem_req_valid);
    mem_req_write_equal: assert (golden_mem_req_write == mutant_mem_req_write);
    mem_req_addr_equal: assert (golden_mem_req_addr == mutant_mem_req_addr);
    mem_req_tag_equal: assert (golden_mem_req_tag == mutant_mem_req_tag);
    mem_req_data_equal: assert (golden_mem_req_data == mutant_mem_req_data);
    mem_req_strb_equal: assert (golden_mem_req_strb == mutant_mem_req_strb);
    mem_rsp_ready_equal: assert (golden_mem_rsp_ready == mutant_mem_rsp_ready);
  end

  // Compare the queue and the registers behind the outputs
  always_comb begin
    queue_valid_equal: assert (golden.queue_valid == mutant.queue_valid);
    queue_entry0_equal: assert (golden.queue_addr[0] == mutant.queue_addr[0] && golden.queue_tag[0] == mutant.queue_tag[0]);
    queue_entry1_equal: assert (golden.queue_addr[1] == mutant.queue_addr[1] && golden.queue_tag[1] == mutant.queue_tag[1]);
    local_reset_equal: assert (golden.local_rst_n == mutant.local_rst_n);
    port_last_equal: assert (golden.port_last == mutant.port_last);
    response_ready_equal: assert (golden.rsp_ready_q == mutant.rsp_ready_q);
  end

endmodule
