// Control outputs after reset, four-state

`timescale 1ns/1ps

`define XPROP_CHECK(signal) \
  if ($isunknown(signal)) begin \
    unknown_count++; \
    if (unknown_count <= 20) $display("xprop: %s is %b in %s at %0t", `"signal`", signal, phase, $time); \
  end

module xprop_tb;
  import rsu_pkg::*;

  // Clocks at their functional periods
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.4715 clk = ~clk;
  always #2.5 apb_pclk = ~apb_pclk;

  logic rst_n;
  logic apb_presetn;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic trv_b0_word_valid, trv_b0_word_ready, trv_b0_word_write, trv_b0_word_state, trv_b0_word_rvalid;
  logic trv_b1_word_valid, trv_b1_word_ready, trv_b1_word_write, trv_b1_word_state, trv_b1_word_rvalid;
  logic trv_b2_word_valid, trv_b2_word_ready, trv_b2_word_write, trv_b2_word_state, trv_b2_word_rvalid;
  logic trv_b3_word_valid, trv_b3_word_ready, trv_b3_word_write, trv_b3_word_state, trv_b3_word_rvalid;
  logic [ROW_W-1:0] trv_b0_word_row, trv_b1_word_row, trv_b2_word_row, trv_b3_word_row;
  logic [WORD_W-1:0] trv_b0_word_wdata, trv_b1_word_wdata, trv_b2_word_wdata, trv_b3_word_wdata;
  logic [WORD_W-1:0] trv_b0_word_rdata, trv_b1_word_rdata, trv_b2_word_rdata, trv_b3_word_rdata;

  logic trv_b0_stk_valid, trv_b0_stk_ready, trv_b0_stk_rvalid;
  logic trv_b1_stk_valid, trv_b1_stk_ready, trv_b1_stk_rvalid;
  logic trv_b2_stk_valid, trv_b2_stk_ready, trv_b2_stk_rvalid;
  logic trv_b3_stk_valid, trv_b3_stk_ready, trv_b3_stk_rvalid;
  logic [1:0] trv_b0_stk_op, trv_b1_stk_op, trv_b2_stk_op, trv_b3_stk_op;
  logic [ROW_W-1:0] trv_b0_stk_row, trv_b1_stk_row, trv_b2_stk_row, trv_b3_stk_row;
  logic [ENTRY_W-1:0] trv_b0_stk_data, trv_b1_stk_data, trv_b2_stk_data, trv_b3_stk_data;
  logic [1:0] trv_b0_stk_rstatus, trv_b1_stk_rstatus, trv_b2_stk_rstatus, trv_b3_stk_rstatus;
  logic [ENTRY_W-1:0] trv_b0_stk_rdata, trv_b1_stk_rdata, trv_b2_stk_rdata, trv_b3_stk_rdata;
  logic [SPILL_W-1:0] trv_b0_stk_rspill, trv_b1_stk_rspill, trv_b2_stk_rspill, trv_b3_stk_rspill;

  logic trv_fetch_issue_valid, trv_fetch_issue_ready, trv_fetch_epoch_valid;
  logic [SLOT_W-1:0] trv_fetch_issue_slot;
  logic [EPOCH_W-1:0] trv_fetch_epoch;
  logic trv_fetch_ret_valid, trv_fetch_ret_ready, trv_fetch_verdict_valid, trv_fetch_verdict_accept;
  logic [SLOT_W-1:0] trv_fetch_ret_slot;
  logic [EPOCH_W-1:0] trv_fetch_ret_epoch;

  logic cmd_valid, cmd_ready, cmd_restore;
  logic [SLOT_W-1:0] cmd_slot;
  logic [LINE_ADDR_W-1:0] cmd_record_addr;
  logic [WORD_ADDR_W-1:0] cmd_stack_base;
  logic [DEPTH_W-1:0] cmd_depth;
  logic cmd_save_done_valid, cmd_restore_done_valid;
  logic [SLOT_W-1:0] cmd_save_done_slot, cmd_restore_done_slot;
  logic [DEPTH_W-1:0] cmd_save_done_depth;

  logic mem_req_valid, mem_req_ready, mem_req_write;
  logic [LINE_ADDR_W-1:0] mem_req_addr;
  logic [TAG_W-1:0] mem_req_tag;
  logic [LINE_W-1:0] mem_req_data;
  logic [STRB_W-1:0] mem_req_strb;
  logic mem_rsp_valid, mem_rsp_ready;
  logic [TAG_W-1:0] mem_rsp_tag;
  logic [LINE_W-1:0] mem_rsp_data;

  logic apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;
  logic apb_pready, apb_pslverr;

  chebec_rsu dut (.*);

  // Control outputs
  int unknown_count = 0;
  string phase = "power-up";
  logic checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      `XPROP_CHECK(trv_b0_word_ready)
      `XPROP_CHECK(trv_b1_word_ready)
      `XPROP_CHECK(trv_b2_word_ready)
      `XPROP_CHECK(trv_b3_word_ready)
      `XPROP_CHECK(trv_b0_word_rvalid)
      `XPROP_CHECK(trv_b1_word_rvalid)
      `XPROP_CHECK(trv_b2_word_rvalid)
      `XPROP_CHECK(trv_b3_word_rvalid)
      `XPROP_CHECK(trv_b0_stk_ready)
      `XPROP_CHECK(trv_b1_stk_ready)
      `XPROP_CHECK(trv_b2_stk_ready)
      `XPROP_CHECK(trv_b3_stk_ready)
      `XPROP_CHECK(trv_b0_stk_rvalid)
      `XPROP_CHECK(trv_b1_stk_rvalid)
      `XPROP_CHECK(trv_b2_stk_rvalid)
      `XPROP_CHECK(trv_b3_stk_rvalid)
      `XPROP_CHECK(trv_fetch_issue_ready)
      `XPROP_CHECK(trv_fetch_epoch_valid)
      `XPROP_CHECK(trv_fetch_ret_ready)
      `XPROP_CHECK(trv_fetch_verdict_valid)
      `XPROP_CHECK(cmd_ready)
      `XPROP_CHECK(cmd_save_done_valid)
      `XPROP_CHECK(cmd_restore_done_valid)
      `XPROP_CHECK(mem_req_valid)
      `XPROP_CHECK(mem_rsp_ready)
      `XPROP_CHECK(apb_pready)
      `XPROP_CHECK(apb_pslverr)
    end
  end

  // Memory: accept every request, return each read 12 cycles later with zero data
  logic [TAG_W-1:0] read_tags[$];
  int read_due[$];
  int cycle = 0;

  int request_count = 0;
  int save_done_count = 0;
  int restore_done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1) request_count++;
    if (cmd_save_done_valid === 1'b1) save_done_count++;
    if (cmd_restore_done_valid === 1'b1) restore_done_count++;
  end

  always @(negedge clk) begin
    mem_rsp_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      read_tags.delete();
      read_due.delete();
    end
    if (mem_req_valid === 1'b1 && mem_req_ready && mem_req_write === 1'b0) begin
      read_tags.push_back(mem_req_tag);
      read_due.push_back(cycle + 12);
    end
    if (read_due.size() > 0 && read_due[0] <= cycle && mem_rsp_ready === 1'b1) begin
      mem_rsp_valid <= 1'b1;
      mem_rsp_tag <= read_tags.pop_front();
      void'(read_due.pop_front());
    end
  end

  task automatic idle_inputs();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    {trv_b0_word_valid, trv_b1_word_valid, trv_b2_word_valid, trv_b3_word_valid} = '0;
    {trv_b0_word_write, trv_b1_word_write, trv_b2_word_write, trv_b3_word_write} = '0;
    {trv_b0_word_state, trv_b1_word_state, trv_b2_word_state, trv_b3_word_state} = '0;
    {trv_b0_word_row, trv_b1_word_row, trv_b2_word_row, trv_b3_word_row} = '0;
    {trv_b0_word_wdata, trv_b1_word_wdata, trv_b2_word_wdata, trv_b3_word_wdata} = '0;
    {trv_b0_stk_valid, trv_b1_stk_valid, trv_b2_stk_valid, trv_b3_stk_valid} = '0;
    {trv_b0_stk_op, trv_b1_stk_op, trv_b2_stk_op, trv_b3_stk_op} = '0;
    {trv_b0_stk_row, trv_b1_stk_row, trv_b2_stk_row, trv_b3_stk_row} = '0;
    {trv_b0_stk_data, trv_b1_stk_data, trv_b2_stk_data, trv_b3_stk_data} = '0;
    trv_fetch_issue_valid = 1'b0;
    trv_fetch_issue_slot = '0;
    trv_fetch_ret_valid = 1'b0;
    trv_fetch_ret_slot = '0;
    trv_fetch_ret_epoch = '0;
    cmd_valid = 1'b0;
    cmd_restore = 1'b0;
    cmd_slot = '0;
    cmd_record_addr = '0;
    cmd_stack_base = '0;
    cmd_depth = '0;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 50) begin
      @(negedge apb_pclk);
      waited++;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waited >= 50) begin
      unknown_count++;
      $display("xprop: APB access to 0x%03h got no pready", address);
    end
  endtask

  task automatic command(logic restore, logic [SLOT_W-1:0] slot, logic [DEPTH_W-1:0] depth);
    int waited = 0;
    cmd_valid = 1'b1;
    cmd_restore = restore;
    cmd_slot = slot;
    cmd_record_addr = LINE_ADDR_W'(slot) << 2;
    cmd_stack_base = WORD_ADDR_W'(slot) << 8;
    cmd_depth = depth;
    while (cmd_ready !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    if (waited >= 200) begin
      unknown_count++;
      $display("xprop: %s of slot %0d was not accepted", restore ? "restore" : "save", slot);
    end else begin
      $display("xprop: %s of slot %0d accepted", restore ? "restore" : "save", slot);
    end
  endtask

  task automatic traversal_accesses();
    @(negedge clk);
    {trv_b0_word_valid, trv_b1_word_valid, trv_b2_word_valid, trv_b3_word_valid} = '1;
    trv_b0_stk_valid = 1'b1;
    trv_b0_stk_op = 2'd2;
    trv_fetch_issue_valid = 1'b1;
    trv_fetch_issue_slot = 8'd9;
    @(negedge clk);
    {trv_b0_word_valid, trv_b1_word_valid, trv_b2_word_valid, trv_b3_word_valid} = '0;
    trv_b0_stk_valid = 1'b0;
    trv_fetch_issue_valid = 1'b0;
    wait_clk(4);
    trv_fetch_ret_valid = 1'b1;
    trv_fetch_ret_slot = 8'd9;
    @(negedge clk);
    trv_fetch_ret_valid = 1'b0;
  endtask

  initial begin
    idle_inputs();

    // Hold both resets from power-up
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    $display("xprop: both resets asserted");
    wait_clk(8);
    phase = "reset";
    checking = 1'b1;
    wait_clk(16);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    phase = "idle after reset";
    $display("xprop: both resets released");
    wait_clk(100);

    // Exercise every gated subtree once
    phase = "traffic";
    $display("xprop: APB, traversal, save and restore traffic");
    apb_access(1'b1, REG_CTRL, 32'h3);
    apb_access(1'b0, REG_ID, 32'h0);
    apb_access(1'b0, 12'hffc, 32'h0);
    traversal_accesses();
    command(1'b0, 8'd5, '0);
    command(1'b1, 8'd6, 9'd3);
    wait_clk(120);

    // Reset each domain alone
    phase = "core reset alone";
    $display("xprop: core reset alone");
    command(1'b0, 8'd7, '0);
    rst_n = 1'b0;
    wait_clk(10);
    rst_n = 1'b1;
    phase = "after core reset";
    wait_clk(60);
    phase = "APB reset alone";
    $display("xprop: APB reset alone");
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    phase = "after APB reset";
    wait_clk(100);
    apb_access(1'b0, REG_SAVES, 32'h0);
    wait_clk(20);

    $display("xprop: %0d memory requests, %0d saves and %0d restores completed", request_count, save_done_count,
             restore_done_count);
    if (unknown_count == 0) begin
      $display("XPROP PASS: no control output unknown from reset on");
    end else begin
      $display("XPROP FAIL: %0d unknown control output samples or missing handshakes", unknown_count);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
