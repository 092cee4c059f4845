// Unit whose memory request valid is unknown after reset

module chebec_rsu
  import rsu_pkg::*;
#(
  parameter int RESTORE_OUTSTANDING = 4
) (
  // Core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // Scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // Traversal word ports, one per bank
  input  logic                      trv_b0_word_valid,
  output logic                      trv_b0_word_ready,
  input  logic                      trv_b0_word_write,
  input  logic                      trv_b0_word_state,
  input  logic [ROW_W-1:0]          trv_b0_word_row,
  input  logic [WORD_W-1:0]         trv_b0_word_wdata,
  output logic                      trv_b0_word_rvalid,
  output logic [WORD_W-1:0]         trv_b0_word_rdata,
  input  logic                      trv_b1_word_valid,
  output logic                      trv_b1_word_ready,
  input  logic                      trv_b1_word_write,
  input  logic                      trv_b1_word_state,
  input  logic [ROW_W-1:0]          trv_b1_word_row,
  input  logic [WORD_W-1:0]         trv_b1_word_wdata,
  output logic                      trv_b1_word_rvalid,
  output logic [WORD_W-1:0]         trv_b1_word_rdata,
  input  logic                      trv_b2_word_valid,
  output logic                      trv_b2_word_ready,
  input  logic                      trv_b2_word_write,
  input  logic                      trv_b2_word_state,
  input  logic [ROW_W-1:0]          trv_b2_word_row,
  input  logic [WORD_W-1:0]         trv_b2_word_wdata,
  output logic                      trv_b2_word_rvalid,
  output logic [WORD_W-1:0]         trv_b2_word_rdata,
  input  logic                      trv_b3_word_valid,
  output logic                      trv_b3_word_ready,
  input  logic                      trv_b3_word_write,
  input  logic                      trv_b3_word_state,
  input  logic [ROW_W-1:0]          trv_b3_word_row,
  input  logic [WORD_W-1:0]         trv_b3_word_wdata,
  output logic                      trv_b3_word_rvalid,
  output logic [WORD_W-1:0]         trv_b3_word_rdata,

  // Traversal push/pop ports, one per bank
  input  logic                      trv_b0_stk_valid,
  output logic                      trv_b0_stk_ready,
  input  logic [1:0]                trv_b0_stk_op,
  input  logic [ROW_W-1:0]          trv_b0_stk_row,
  input  logic [ENTRY_W-1:0]        trv_b0_stk_data,
  output logic                      trv_b0_stk_rvalid,
  output logic [1:0]                trv_b0_stk_rstatus,
  output logic [ENTRY_W-1:0]        trv_b0_stk_rdata,
  output logic [SPILL_W-1:0]        trv_b0_stk_rspill,
  input  logic                      trv_b1_stk_valid,
  output logic                      trv_b1_stk_ready,
  input  logic [1:0]                trv_b1_stk_op,
  input  logic [ROW_W-1:0]          trv_b1_stk_row,
  input  logic [ENTRY_W-1:0]        trv_b1_stk_data,
  output logic                      trv_b1_stk_rvalid,
  output logic [1:0]                trv_b1_stk_rstatus,
  output logic [ENTRY_W-1:0]        trv_b1_stk_rdata,
  output logic [SPILL_W-1:0]        trv_b1_stk_rspill,
  input  logic                      trv_b2_stk_valid,
  output logic                      trv_b2_stk_ready,
  input  logic [1:0]                trv_b2_stk_op,
  input  logic [ROW_W-1:0]          trv_b2_stk_row,
  input  logic [ENTRY_W-1:0]        trv_b2_stk_data,
  output logic                      trv_b2_stk_rvalid,
  output logic [1:0]                trv_b2_stk_rstatus,
  output logic [ENTRY_W-1:0]        trv_b2_stk_rdata,
  output logic [SPILL_W-1:0]        trv_b2_stk_rspill,
  input  logic                      trv_b3_stk_valid,
  output logic                      trv_b3_stk_ready,
  input  logic [1:0]                trv_b3_stk_op,
  input  logic [ROW_W-1:0]          trv_b3_stk_row,
  input  logic [ENTRY_W-1:0]        trv_b3_stk_data,
  output logic                      trv_b3_stk_rvalid,
  output logic [1:0]                trv_b3_stk_rstatus,
  output logic [ENTRY_W-1:0]        trv_b3_stk_rdata,
  output logic [SPILL_W-1:0]        trv_b3_stk_rspill,

  // Fetch-order tracker
  input  logic                      trv_fetch_issue_valid,
  output logic                      trv_fetch_issue_ready,
  input  logic [SLOT_W-1:0]         trv_fetch_issue_slot,
  output logic                      trv_fetch_epoch_valid,
  output logic [EPOCH_W-1:0]        trv_fetch_epoch,
  input  logic                      trv_fetch_ret_valid,
  output logic                      trv_fetch_ret_ready,
  input  logic [SLOT_W-1:0]         trv_fetch_ret_slot,
  input  logic [EPOCH_W-1:0]        trv_fetch_ret_epoch,
  output logic                      trv_fetch_verdict_valid,
  output logic                      trv_fetch_verdict_accept,

  // Save and restore commands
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

  // Memory request port toward the L1 crossbar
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
  input  logic [LINE_W-1:0]         mem_rsp_data,

  // Configuration
  input  logic                      apb_pclk,
  input  logic                      apb_presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  // Request valid from a register that no reset reaches
  logic request_valid_q;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      request_valid_q <= 1'b1;
    end
  end

  assign mem_req_valid = request_valid_q;
  assign scan_out = '0;
  assign trv_b0_word_ready = '0;
  assign trv_b0_word_rvalid = '0;
  assign trv_b0_word_rdata = '0;
  assign trv_b1_word_ready = '0;
  assign trv_b1_word_rvalid = '0;
  assign trv_b1_word_rdata = '0;
  assign trv_b2_word_ready = '0;
  assign trv_b2_word_rvalid = '0;
  assign trv_b2_word_rdata = '0;
  assign trv_b3_word_ready = '0;
  assign trv_b3_word_rvalid = '0;
  assign trv_b3_word_rdata = '0;
  assign trv_b0_stk_ready = '0;
  assign trv_b0_stk_rvalid = '0;
  assign trv_b0_stk_rstatus = '0;
  assign trv_b0_stk_rdata = '0;
  assign trv_b0_stk_rspill = '0;
  assign trv_b1_stk_ready = '0;
  assign trv_b1_stk_rvalid = '0;
  assign trv_b1_stk_rstatus = '0;
  assign trv_b1_stk_rdata = '0;
  assign trv_b1_stk_rspill = '0;
  assign trv_b2_stk_ready = '0;
  assign trv_b2_stk_rvalid = '0;
  assign trv_b2_stk_rstatus = '0;
  assign trv_b2_stk_rdata = '0;
  assign trv_b2_stk_rspill = '0;
  assign trv_b3_stk_ready = '0;
  assign trv_b3_stk_rvalid = '0;
  assign trv_b3_stk_rstatus = '0;
  assign trv_b3_stk_rdata = '0;
  assign trv_b3_stk_rspill = '0;
  assign trv_fetch_issue_ready = '0;
  assign trv_fetch_epoch_valid = '0;
  assign trv_fetch_epoch = '0;
  assign trv_fetch_ret_ready = '0;
  assign trv_fetch_verdict_valid = '0;
  assign trv_fetch_verdict_accept = '0;
  assign cmd_ready = '0;
  assign cmd_save_done_valid = '0;
  assign cmd_save_done_slot = '0;
  assign cmd_save_done_depth = '0;
  assign cmd_restore_done_valid = '0;
  assign cmd_restore_done_slot = '0;
  assign mem_req_write = '0;
  assign mem_req_addr = '0;
  assign mem_req_tag = '0;
  assign mem_req_data = '0;
  assign mem_req_strb = '0;
  assign mem_rsp_ready = '0;
  assign apb_prdata = '0;
  assign apb_pready = '0;
  assign apb_pslverr = '0;

endmodule
