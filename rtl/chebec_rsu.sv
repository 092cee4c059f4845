// Chebec-RSU top level

module chebec_rsu
  import rsu_pkg::*;
#(
  parameter int RESTORE_OUTSTANDING = 2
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

  // Restore contexts
  // A three-read ray holds its context for 21 cycles, from its dispatch to the
  // cycle in which a new command can take the freed context: the reads leave in
  // cycles 2 to 4, reach the pins two cycles later, return 12 cycles after that,
  // pass the return register, are written back and free the context, and the
  // next command needs two more cycles to be accepted and dispatched. The bank
  // grants the second cycle of a push or pop ahead of a write-back, so the stay
  // is sized at 22 cycles. One ray every 12 / N cycles then needs
  // ceil(22 N / 12) contexts, which is 4, 6 and 8 for N = 2, 3 and 4.
  localparam int RESTORE_CONTEXTS = (22 * RESTORE_OUTSTANDING + 11) / 12;

  // Request and return register stages of the read path
  localparam int READ_STAGES = 3;

  if (RESTORE_OUTSTANDING < 2 || RESTORE_OUTSTANDING > 4) begin : g_outstanding_check
    $error("RESTORE_OUTSTANDING must be 2 to 4");
  end

  // Resets
  // Every unit delays rst_n_sync by a register stage of its own. Only these
  // stages, the ready gates, the port valid flops and the clock gate enables take
  // rst_n_sync itself.
  logic                      rst_n_sync;
  logic                      apb_rst_n_sync;

  rsu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  rsu_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // Each reset in the other clock domain
  // The receiving half of each configuration handshake is held in reset with
  // the sending side, so that it captures nothing from a request raised before
  // that reset while the sender reloads its held data.
  logic                      rst_n_apb_sync;
  logic                      apb_rst_n_core_sync;

  rsu_reset_sync u_reset_apb_sync (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_apb_sync)
  );

  rsu_reset_sync u_apb_reset_core_sync (
    .clk       (clk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_core_sync)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Bank and traversal signals
  logic [BANKS-1:0]          word_valid;
  logic [BANKS-1:0]          word_ready;
  logic [BANKS-1:0]          word_write;
  logic [BANKS-1:0]          word_state;
  logic [ROW_W-1:0]          word_row [BANKS];
  logic [WORD_W-1:0]         word_wdata [BANKS];
  logic [BANKS-1:0]          word_rvalid;
  logic [WORD_W-1:0]         word_rdata [BANKS];
  logic [BANKS-1:0]          stk_valid;
  logic [BANKS-1:0]          stk_ready;
  logic [1:0]                stk_op [BANKS];
  logic [ROW_W-1:0]          stk_row [BANKS];
  logic [ENTRY_W-1:0]        stk_data [BANKS];
  logic [BANKS-1:0]          stk_rvalid;
  logic [1:0]                stk_rstatus [BANKS];
  logic [ENTRY_W-1:0]        stk_rdata [BANKS];
  logic [SPILL_W-1:0]        stk_rspill [BANKS];

  logic [BANKS-1:0]          save_claim;
  logic [ROW_W-1:0]          claim_row;
  logic [BANKS-1:0]          save_req;
  logic [BANKS-1:0]          save_ack;
  logic [BANKS-1:0]          save_rvalid;
  logic [WORD_W-1:0]         save_ray [BANKS];
  logic [WORD_W-1:0]         save_state [BANKS];
  logic [WORD_W-1:0]         save_stack [BANKS];
  logic [HEAD_W-1:0]         save_head [BANKS];
  logic [COUNT_W-1:0]        save_count [BANKS];
  logic [SPILL_W-1:0]        save_spill [BANKS];

  logic [BANKS-1:0]          rest_req;
  logic [ROW_W-1:0]          rest_row;
  logic [WORD_W-1:0]         rest_ray;
  logic [WORD_W-1:0]         rest_state;
  logic [WORD_W-1:0]         rest_stack;
  logic [COUNT_W-1:0]        rest_count;
  logic [SPILL_W-1:0]        rest_spill;
  logic [BANKS-1:0]          rest_ack;

  // Map the traversal ports onto bank arrays
  assign word_valid = {trv_b3_word_valid, trv_b2_word_valid, trv_b1_word_valid, trv_b0_word_valid};
  assign word_write = {trv_b3_word_write, trv_b2_word_write, trv_b1_word_write, trv_b0_word_write};
  assign word_state = {trv_b3_word_state, trv_b2_word_state, trv_b1_word_state, trv_b0_word_state};
  assign word_row = '{trv_b0_word_row, trv_b1_word_row, trv_b2_word_row, trv_b3_word_row};
  assign word_wdata = '{trv_b0_word_wdata, trv_b1_word_wdata, trv_b2_word_wdata, trv_b3_word_wdata};
  assign stk_valid = {trv_b3_stk_valid, trv_b2_stk_valid, trv_b1_stk_valid, trv_b0_stk_valid};
  assign stk_op = '{trv_b0_stk_op, trv_b1_stk_op, trv_b2_stk_op, trv_b3_stk_op};
  assign stk_row = '{trv_b0_stk_row, trv_b1_stk_row, trv_b2_stk_row, trv_b3_stk_row};
  assign stk_data = '{trv_b0_stk_data, trv_b1_stk_data, trv_b2_stk_data, trv_b3_stk_data};

  assign trv_b0_word_ready = word_ready[0];
  assign trv_b1_word_ready = word_ready[1];
  assign trv_b2_word_ready = word_ready[2];
  assign trv_b3_word_ready = word_ready[3];
  assign trv_b0_word_rvalid = word_rvalid[0];
  assign trv_b1_word_rvalid = word_rvalid[1];
  assign trv_b2_word_rvalid = word_rvalid[2];
  assign trv_b3_word_rvalid = word_rvalid[3];
  assign trv_b0_word_rdata = word_rdata[0];
  assign trv_b1_word_rdata = word_rdata[1];
  assign trv_b2_word_rdata = word_rdata[2];
  assign trv_b3_word_rdata = word_rdata[3];
  assign trv_b0_stk_ready = stk_ready[0];
  assign trv_b1_stk_ready = stk_ready[1];
  assign trv_b2_stk_ready = stk_ready[2];
  assign trv_b3_stk_ready = stk_ready[3];
  assign trv_b0_stk_rvalid = stk_rvalid[0];
  assign trv_b1_stk_rvalid = stk_rvalid[1];
  assign trv_b2_stk_rvalid = stk_rvalid[2];
  assign trv_b3_stk_rvalid = stk_rvalid[3];
  assign trv_b0_stk_rstatus = stk_rstatus[0];
  assign trv_b1_stk_rstatus = stk_rstatus[1];
  assign trv_b2_stk_rstatus = stk_rstatus[2];
  assign trv_b3_stk_rstatus = stk_rstatus[3];
  assign trv_b0_stk_rdata = stk_rdata[0];
  assign trv_b1_stk_rdata = stk_rdata[1];
  assign trv_b2_stk_rdata = stk_rdata[2];
  assign trv_b3_stk_rdata = stk_rdata[3];
  assign trv_b0_stk_rspill = stk_rspill[0];
  assign trv_b1_stk_rspill = stk_rspill[1];
  assign trv_b2_stk_rspill = stk_rspill[2];
  assign trv_b3_stk_rspill = stk_rspill[3];

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rsu_bank #(.BANK(b)) u_bank (
      .clk         (clk),
      .rst_n_sync  (rst_n_sync),
      .scan_en     (scan_en),
      .word_valid  (word_valid[b]),
      .word_ready  (word_ready[b]),
      .word_write  (word_write[b]),
      .word_state  (word_state[b]),
      .word_row    (word_row[b]),
      .word_wdata  (word_wdata[b]),
      .word_rvalid (word_rvalid[b]),
      .word_rdata  (word_rdata[b]),
      .stk_valid   (stk_valid[b]),
      .stk_ready   (stk_ready[b]),
      .stk_op      (stk_op[b]),
      .stk_row     (stk_row[b]),
      .stk_data    (stk_data[b]),
      .stk_rvalid  (stk_rvalid[b]),
      .stk_rstatus (stk_rstatus[b]),
      .stk_rdata   (stk_rdata[b]),
      .stk_rspill  (stk_rspill[b]),
      .save_claim  (save_claim[b]),
      .claim_row   (claim_row),
      .save_req    (save_req[b]),
      .save_ack    (save_ack[b]),
      .save_rvalid (save_rvalid[b]),
      .save_ray    (save_ray[b]),
      .save_state  (save_state[b]),
      .save_stack  (save_stack[b]),
      .save_head   (save_head[b]),
      .save_count  (save_count[b]),
      .save_spill  (save_spill[b]),
      .rest_req    (rest_req[b]),
      .rest_row    (rest_row),
      .rest_ray    (rest_ray),
      .rest_state  (rest_state),
      .rest_stack  (rest_stack),
      .rest_count  (rest_count),
      .rest_spill  (rest_spill),
      .rest_ack    (rest_ack[b])
    );
  end

  // Fetch-order tracker
  logic                      cmd_upd_valid;
  logic [SLOT_W-1:0]         cmd_upd_slot;
  logic                      fetch_drop;

  rsu_fetch_tracker u_fetch_tracker (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .issue_valid    (trv_fetch_issue_valid),
    .issue_ready    (trv_fetch_issue_ready),
    .issue_slot     (trv_fetch_issue_slot),
    .epoch_valid    (trv_fetch_epoch_valid),
    .epoch          (trv_fetch_epoch),
    .ret_valid      (trv_fetch_ret_valid),
    .ret_ready      (trv_fetch_ret_ready),
    .ret_slot       (trv_fetch_ret_slot),
    .ret_epoch      (trv_fetch_ret_epoch),
    .verdict_valid  (trv_fetch_verdict_valid),
    .verdict_accept (trv_fetch_verdict_accept),
    .cmd_upd_valid  (cmd_upd_valid),
    .cmd_upd_slot   (cmd_upd_slot),
    .drop_pulse     (fetch_drop)
  );

  // Coarse clock gates
  // Each gate is held open while the synchronizer output is low. The flops behind
  // it take their unit's local reset, one edge later, and still see at least one
  // reset edge through the open gate, however short the reset.
  logic                      save_active;
  logic                      restore_active;
  logic                      save_clk;
  logic                      restore_clk;
  logic                      request_clk;

  rsu_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_active | !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  rsu_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (restore_active | !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (restore_clk)
  );

  rsu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (save_active | restore_active | !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Command front end
  logic                      save_enable;
  logic                      restore_enable;
  logic                      dispatch_save;
  logic                      dispatch_restore;
  logic [SLOT_W-1:0]         dispatch_slot;
  logic [LINE_ADDR_W-1:0]    dispatch_record_addr;
  logic [WORD_ADDR_W-1:0]    dispatch_stack_base;
  logic [DEPTH_W-1:0]        dispatch_depth;
  logic                      save_done;
  logic [SLOT_W-1:0]         save_done_slot;
  logic [DEPTH_W-1:0]        save_done_depth;
  logic [RESTORE_CONTEXTS-1:0] context_valid;
  logic [SLOT_W-1:0]         context_slot [RESTORE_CONTEXTS];
  logic                      context_free;
  logic                      context_room_next;
  logic                      context_busy_next;
  logic                      restore_done;
  logic [SLOT_W-1:0]         restore_done_slot;

  rsu_cmd #(.CONTEXTS(RESTORE_CONTEXTS)) u_cmd (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_restore            (cmd_restore),
    .cmd_slot               (cmd_slot),
    .cmd_record_addr        (cmd_record_addr),
    .cmd_stack_base         (cmd_stack_base),
    .cmd_depth              (cmd_depth),
    .cmd_save_done_valid    (cmd_save_done_valid),
    .cmd_save_done_slot     (cmd_save_done_slot),
    .cmd_save_done_depth    (cmd_save_done_depth),
    .cmd_restore_done_valid (cmd_restore_done_valid),
    .cmd_restore_done_slot  (cmd_restore_done_slot),
    .save_enable            (save_enable),
    .restore_enable         (restore_enable),
    .save_claim             (save_claim),
    .claim_row              (claim_row),
    .save_req               (save_req),
    .save_ack               (save_ack),
    .dispatch_save          (dispatch_save),
    .dispatch_restore       (dispatch_restore),
    .dispatch_slot          (dispatch_slot),
    .dispatch_record_addr   (dispatch_record_addr),
    .dispatch_stack_base    (dispatch_stack_base),
    .dispatch_depth         (dispatch_depth),
    .cmd_upd_valid          (cmd_upd_valid),
    .cmd_upd_slot           (cmd_upd_slot),
    .save_done              (save_done),
    .save_done_slot         (save_done_slot),
    .save_done_depth        (save_done_depth),
    .context_valid          (context_valid),
    .context_slot           (context_slot),
    .context_free           (context_free),
    .context_room_next      (context_room_next),
    .context_busy_next      (context_busy_next),
    .restore_done           (restore_done),
    .restore_done_slot      (restore_done_slot),
    .save_active            (save_active),
    .restore_active         (restore_active)
  );

  // Save datapath
  logic                      snap_valid;
  logic [WORD_W-1:0]         snap_stack;
  logic [HEAD_W-1:0]         snap_head;
  logic [COUNT_W-1:0]        snap_count;
  logic [SPILL_W-1:0]        snap_spill;
  logic [WORD_ADDR_W-1:0]    snap_stack_base;
  logic [SLOT_W-1:0]         snap_slot;
  logic [DEPTH_W-1:0]        snap_depth;
  logic                      record_valid;
  logic [LINE_ADDR_W-1:0]    record_addr;
  logic [LINE_W-1:0]         record_line;
  logic                      record_last;
  logic [SLOT_W-1:0]         record_slot;
  logic [DEPTH_W-1:0]        record_depth;
  logic                      record_pop;
  logic                      beat_valid;
  logic [LINE_ADDR_W-1:0]    beat_addr;
  logic [LINE_W-1:0]         beat_data;
  logic [STRB_W-1:0]         beat_strb;
  logic                      beat_last;
  logic [SLOT_W-1:0]         beat_slot;
  logic [DEPTH_W-1:0]        beat_depth;
  logic                      beat_pop;

  rsu_serializer u_serializer (
    .clk                  (save_clk),
    .core_clk             (clk),
    .rst_n                (rst_n_sync),
    .dispatch_save        (dispatch_save),
    .dispatch_slot        (dispatch_slot),
    .dispatch_record_addr (dispatch_record_addr),
    .dispatch_stack_base  (dispatch_stack_base),
    .save_rvalid          (save_rvalid),
    .save_ray             (save_ray),
    .save_state           (save_state),
    .save_stack           (save_stack),
    .save_head            (save_head),
    .save_count           (save_count),
    .save_spill           (save_spill),
    .snap_valid           (snap_valid),
    .snap_stack           (snap_stack),
    .snap_head            (snap_head),
    .snap_count           (snap_count),
    .snap_spill           (snap_spill),
    .snap_stack_base      (snap_stack_base),
    .snap_slot            (snap_slot),
    .snap_depth           (snap_depth),
    .record_valid         (record_valid),
    .record_addr          (record_addr),
    .record_line          (record_line),
    .record_last          (record_last),
    .record_slot          (record_slot),
    .record_depth         (record_depth),
    .record_pop           (record_pop)
  );

  rsu_stack_merger u_stack_merger (
    .clk             (save_clk),
    .core_clk        (clk),
    .rst_n           (rst_n_sync),
    .snap_valid      (snap_valid),
    .snap_stack      (snap_stack),
    .snap_head       (snap_head),
    .snap_count      (snap_count),
    .snap_spill      (snap_spill),
    .snap_stack_base (snap_stack_base),
    .snap_slot       (snap_slot),
    .snap_depth      (snap_depth),
    .beat_valid      (beat_valid),
    .beat_addr       (beat_addr),
    .beat_data       (beat_data),
    .beat_strb       (beat_strb),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .beat_depth      (beat_depth),
    .beat_pop        (beat_pop)
  );

  // Restore datapath
  logic                      read_valid;
  logic [LINE_ADDR_W-1:0]    read_addr;
  logic [TAG_W-1:0]          read_tag;
  logic                      read_ready;
  logic                      read_sent;
  logic [TAG_W-1:0]          read_sent_tag;
  logic                      return_valid;
  logic [TAG_W-1:0]          return_tag;
  logic [LINE_W-1:0]         return_data;
  logic                      memory_drop;

  rsu_restore #(
    .OUTSTANDING     (RESTORE_OUTSTANDING),
    .CONTEXTS        (RESTORE_CONTEXTS),
    .REGISTER_STAGES (READ_STAGES)
  ) u_restore (
    .clk                  (restore_clk),
    .core_clk             (clk),
    .rst_n                (rst_n_sync),
    .dispatch_restore     (dispatch_restore),
    .dispatch_slot        (dispatch_slot),
    .dispatch_record_addr (dispatch_record_addr),
    .dispatch_stack_base  (dispatch_stack_base),
    .dispatch_depth       (dispatch_depth),
    .context_valid        (context_valid),
    .context_slot         (context_slot),
    .context_free         (context_free),
    .context_room_next    (context_room_next),
    .context_busy_next    (context_busy_next),
    .read_valid           (read_valid),
    .read_addr            (read_addr),
    .read_tag             (read_tag),
    .read_ready           (read_ready),
    .read_sent            (read_sent),
    .read_sent_tag        (read_sent_tag),
    .return_valid         (return_valid),
    .return_tag           (return_tag),
    .return_data          (return_data),
    .return_drop          (memory_drop),
    .rest_req             (rest_req),
    .rest_row             (rest_row),
    .rest_ray             (rest_ray),
    .rest_state           (rest_state),
    .rest_stack           (rest_stack),
    .rest_count           (rest_count),
    .rest_spill           (rest_spill),
    .rest_ack             (rest_ack),
    .restore_done         (restore_done),
    .restore_done_slot    (restore_done_slot)
  );

  // Memory ports
  rsu_mem_if u_mem_if (
    .clk             (clk),
    .request_clk     (request_clk),
    .rst_n           (rst_n_sync),
    .record_valid    (record_valid),
    .record_addr     (record_addr),
    .record_line     (record_line),
    .record_last     (record_last),
    .record_slot     (record_slot),
    .record_depth    (record_depth),
    .record_pop      (record_pop),
    .beat_valid      (beat_valid),
    .beat_addr       (beat_addr),
    .beat_data       (beat_data),
    .beat_strb       (beat_strb),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .beat_depth      (beat_depth),
    .beat_pop        (beat_pop),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_tag        (read_tag),
    .read_ready      (read_ready),
    .read_sent       (read_sent),
    .read_sent_tag   (read_sent_tag),
    .save_done       (save_done),
    .save_done_slot  (save_done_slot),
    .save_done_depth (save_done_depth),
    .return_valid    (return_valid),
    .return_tag      (return_tag),
    .return_data     (return_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_data    (mem_req_data),
    .mem_req_strb    (mem_req_strb),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_data    (mem_rsp_data)
  );

  // Configuration registers and counters
  rsu_apb_regs u_apb_regs (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .save_enable       (save_enable),
    .restore_enable    (restore_enable),
    .count_save        (cmd_save_done_valid),
    .count_restore     (cmd_restore_done_valid),
    .count_memory_drop (memory_drop),
    .count_fetch_drop  (fetch_drop),
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n_sync),
    .apb_rst_n_core    (apb_rst_n_core_sync),
    .rst_n_apb         (rst_n_apb_sync),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

endmodule
