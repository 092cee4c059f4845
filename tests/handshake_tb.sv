// Configuration crossings across resets and a stopped apb_pclk

`timescale 1ps/1ps

module handshake_tb;
  import rsu_pkg::*;

  localparam int BOUND_PS = 943;
  localparam int STEP_PS = 37;
  localparam int CTRL_CROSSING = 0;
  localparam int STATUS_CROSSING = 1;
  localparam int REPORTED_VIOLATIONS = 5;
  localparam bit RESETS [2] = '{1'b1, 1'b0};
  localparam int WIDTHS_PS [3] = '{300, 2000, 4000};

  // Rated clocks and a fast apb_pclk
  localparam string BASE_CLOCKS [2] = '{"rated", "fast-apb"};
  localparam int BASE_CLK_PS [2] = '{943, 1200};
  localparam int BASE_APB_PS [2] = '{5000, 700};

  // Further clock ratios, for one-sided resets
  localparam int RATIOS = 4;
  localparam int RATIO_CLK_PS [RATIOS] = '{943, 943, 943, 2000};
  localparam int RATIO_APB_PS [RATIOS] = '{700, 1400, 500, 700};
  localparam int RATIO_WIDTHS_PS [2] = '{300, 4000};

  // Overlapping resets: width of the first, offset and width of the second
  localparam int OVERLAPS = 6;
  localparam int OVERLAP_WIDTHS_PS [OVERLAPS] = '{300, 300, 4000, 4000, 4000, 4000};
  localparam int OVERLAP_OFFSETS_PS [OVERLAPS] = '{0, 150, 0, 1000, 3700, 1850};
  localparam int OVERLAP_SECOND_WIDTHS_PS [OVERLAPS] = '{300, 300, 4000, 4000, 4000, 300};

  // Resets while apb_pclk is stopped
  localparam int STOP_STEPS_PER_CYCLE = 8;
  localparam int STOPPED_CYCLES = 24;
  localparam int STOPPED_WIDTHS_PS [2] = '{300, 4000};
  localparam int HOLD_PS = 1000000;

  // Disturbances
  localparam int ONE_SIDE = 0;
  localparam int BOTH_RESETS = 1;
  localparam int STOPPED_PULSE = 2;
  localparam int STOPPED_HOLD = 3;

  typedef struct {
    int kind;
    bit core_reset;
    int width_ps;
    int second_offset_ps;
    int second_width_ps;
  } disturbance_t;

  // Clocks, with periods set by each case
  int clk_period = 943;
  int apb_period = 5000;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always begin
    #(clk_period - clk_period / 2) clk = 1'b1;
    #(clk_period / 2) clk = 1'b0;
  end

  // Hold apb_pclk low while a case stops it
  bit apb_stop = 1'b0;
  bit apb_stopped = 1'b0;

  always begin
    #(apb_period / 2) apb_pclk = 1'b1;
    #(apb_period - apb_period / 2) apb_pclk = 1'b0;
    if (apb_stop) begin
      apb_stopped = 1'b1;
      wait (!apb_stop);
      apb_stopped = 1'b0;
    end
  end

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

  // Counter inputs
  // The counters of u_apb_regs are driven by force at fixed rates, so that
  // every counter snapshot differs from the one before it without traffic.
  logic save_pulse = 1'b0;
  logic restore_pulse = 1'b0;
  logic memory_drop_pulse = 1'b0;
  logic fetch_drop_pulse = 1'b0;
  int pulse_cycle = 0;

  always @(negedge clk) begin
    pulse_cycle <= pulse_cycle + 1;
    save_pulse <= (pulse_cycle % 3) == 0;
    restore_pulse <= (pulse_cycle % 5) == 1;
    memory_drop_pulse <= (pulse_cycle % 7) == 2;
    fetch_drop_pulse <= (pulse_cycle % 11) == 3;
  end

  initial begin
    force dut.u_apb_regs.count_save = save_pulse;
    force dut.u_apb_regs.count_restore = restore_pulse;
    force dut.u_apb_regs.count_memory_drop = memory_drop_pulse;
    force dut.u_apb_regs.count_fetch_drop = fetch_drop_pulse;
  end

  // Case state
  string case_name;
  bit checking = 1'b0;
  int placement = 0;
  longint release_ps = 0;
  longint settled_ps = 0;
  longint progress_ps = 0;
  bit watching = 1'b0;
  bit recovered [2];
  longint recovered_ps [2];
  bit placement_violated = 1'b0;

  // Case figures
  int captures [2];
  int violations [2];
  int unknown_takes = 0;
  longint closest_gap [2];
  int violating_placements = 0;
  int reported = 0;

  // Totals
  int total_cases = 0;
  int total_placements = 0;
  int total_captures = 0;
  int total_violations = 0;
  int total_violating_placements = 0;
  int total_unknown_takes = 0;
  int empty_cases = 0;
  int unrecovered_placements = 0;
  int late_ctrl_writes = 0;
  string failed_cases [$];
  longint rated_ctrl_after_apb_reset_ps = 0;
  longint rated_ctrl_after_core_reset_ps = 0;

  // Held data and capture records
  longint change_ps [2] = '{0, 0};
  longint capture_ps [2] = '{-1, -1};
  bit capture_flagged [2];
  bit take_pending [2];
  logic [95:0] taken_value [2];
  bit taken_current [2];
  longint taken_ps [2];
  int request_rises [2] = '{0, 0};
  longint request_rise_ps [2];

  function automatic string crossing_name(int crossing);
    return crossing == CTRL_CROSSING ? "ctrl_held" : "status_held";
  endfunction

  function automatic void note_violation(int crossing, longint gap);
    violations[crossing]++;
    if (!placement_violated) begin
      placement_violated = 1'b1;
      violating_placements++;
    end
    if (reported < REPORTED_VIOLATIONS) begin
      reported++;
      $display("handshake: %s placement %0d: %s taken %0d ps after it changed, at %0d ps", case_name, placement,
               crossing_name(crossing), gap, $time);
    end
  endfunction

  function automatic void held_changed(int crossing);
    change_ps[crossing] = $time;
    if (checking && capture_ps[crossing] == $time) begin
      closest_gap[crossing] = 0;
      if (!capture_flagged[crossing]) begin
        capture_flagged[crossing] = 1'b1;
        note_violation(crossing, 0);
      end
    end
  endfunction

  function automatic void sample_take(int crossing, logic take, logic [95:0] held, bit current);
    longint gap;
    if (!checking || take === 1'b0) begin
      return;
    end
    if (take !== 1'b1) begin
      unknown_takes++;
      $display("handshake: %s placement %0d: take of %s is %b at %0d ps", case_name, placement, crossing_name(crossing),
               take, $time);
      return;
    end
    captures[crossing]++;
    capture_ps[crossing] = $time;
    capture_flagged[crossing] = 1'b0;
    gap = $time - change_ps[crossing];
    if (gap < closest_gap[crossing]) begin
      closest_gap[crossing] = gap;
    end
    if (gap < BOUND_PS) begin
      capture_flagged[crossing] = 1'b1;
      note_violation(crossing, gap);
    end
    take_pending[crossing] = 1'b1;
    taken_value[crossing] = held;
    taken_current[crossing] = current;
    taken_ps[crossing] = $time;
  endfunction

  // A capture counts as the crossing working again when it comes after the
  // reset, carries the current value, and the receiving register holds it.
  function automatic void check_taken(int crossing, logic [95:0] value);
    if (!take_pending[crossing]) begin
      return;
    end
    take_pending[crossing] = 1'b0;
    if (taken_ps[crossing] > (crossing == CTRL_CROSSING ? settled_ps : release_ps) && taken_current[crossing]
        && value === taken_value[crossing] && !recovered[crossing]) begin
      recovered[crossing] = 1'b1;
      recovered_ps[crossing] = taken_ps[crossing];
    end
  endfunction

  // Watch the held registers and the capture enables
  always @(dut.u_apb_regs.ctrl_held) held_changed(CTRL_CROSSING);
  always @(dut.u_apb_regs.status_held) held_changed(STATUS_CROSSING);

  always @(posedge clk) begin
    sample_take(CTRL_CROSSING, dut.u_apb_regs.ctrl_take, 96'(dut.u_apb_regs.ctrl_held),
                dut.u_apb_regs.ctrl_held === dut.u_apb_regs.ctrl);
  end

  always @(posedge apb_pclk) begin
    sample_take(STATUS_CROSSING, dut.u_apb_regs.status_take, dut.u_apb_regs.status_held,
                change_ps[STATUS_CROSSING] >= release_ps);
  end

  always @(negedge clk) begin
    check_taken(CTRL_CROSSING, 96'({dut.u_apb_regs.restore_enable, dut.u_apb_regs.save_enable}));
  end

  always @(negedge apb_pclk) begin
    check_taken(STATUS_CROSSING, dut.u_apb_regs.status);
  end

  always @(posedge dut.u_apb_regs.ctrl_request) begin
    request_rises[CTRL_CROSSING]++;
    request_rise_ps[CTRL_CROSSING] = $time;
  end

  always @(posedge dut.u_apb_regs.status_request) begin
    request_rises[STATUS_CROSSING]++;
    request_rise_ps[STATUS_CROSSING] = $time;
  end

  // Stop a case that makes no progress
  always @(posedge apb_pclk) begin
    if (watching && $time - progress_ps > 400 * longint'(apb_period + clk_period)) begin
      $display("handshake: %s placement %0d: no progress since %0d ps", case_name, placement, progress_ps);
      $display("HANDSHAKE FAIL: a handshake stalled");
      $error("handshake stalled");
      $finish;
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

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Write CTRL and wait for the core to take it
  task automatic write_ctrl(logic [1:0] value);
    int waited = 0;
    apb_write(REG_CTRL, {30'd0, value});
    while ({dut.u_apb_regs.restore_enable, dut.u_apb_regs.save_enable} !== value && waited < 100) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (waited >= 100) begin
      late_ctrl_writes++;
      $display("handshake: %s placement %0d: CTRL 0x%0h not taken by the core", case_name, placement, value);
    end
  endtask

  task automatic wait_request_rises(int crossing, int count);
    int target = request_rises[crossing] + count;
    wait (request_rises[crossing] >= target);
  endtask

  // Start a case from both resets, with the clocks at their new periods
  task automatic start_case(string name, int clk_ps, int apb_ps, int crossing, output int round_ps);
    longint previous;
    checking = 1'b0;
    watching = 1'b0;
    case_name = name;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(4 * (clk_period + apb_period));
    clk_period = clk_ps;
    apb_period = apb_ps;
    #(10 * (clk_ps + apb_ps));
    rst_n = 1'b1;
    #(3 * clk_ps + 101);
    apb_presetn = 1'b1;
    progress_ps = $time;
    watching = 1'b1;

    // Measure the longest round of the disturbed handshake
    wait_request_rises(crossing, 2);
    round_ps = 0;
    previous = request_rise_ps[crossing];
    repeat (8) begin
      wait_request_rises(crossing, 1);
      if (request_rise_ps[crossing] - previous > round_ps) begin
        round_ps = int'(request_rise_ps[crossing] - previous);
      end
      previous = request_rise_ps[crossing];
    end

    foreach (captures[i]) begin
      captures[i] = 0;
      violations[i] = 0;
      closest_gap[i] = 64'sh7fff_ffff_ffff;
      capture_flagged[i] = 1'b0;
      take_pending[i] = 1'b0;
    end
    unknown_takes = 0;
    violating_placements = 0;
    reported = 0;
    placement = 0;
    release_ps = 0;
    settled_ps = 0;
    checking = 1'b1;
  endtask

  function automatic string gap_text(longint gap);
    return gap == 64'sh7fff_ffff_ffff ? "none" : $sformatf("%0d ps", gap);
  endfunction

  // Pulse one reset
  task automatic pulse_reset(bit core_reset, int width_ps);
    if (core_reset) begin
      rst_n = 1'b0;
    end else begin
      apb_presetn = 1'b0;
    end
    #(width_ps);
    if (core_reset) begin
      rst_n = 1'b1;
    end else begin
      apb_presetn = 1'b1;
    end
  endtask

  // Mark the release after which both crossings must deliver again
  function automatic void mark_release();
    release_ps = $time;
    recovered[CTRL_CROSSING] = 1'b0;
    recovered[STATUS_CROSSING] = 1'b0;
  endfunction

  // Stop apb_pclk at its next falling edge, and start it again
  task automatic stop_apb_clock();
    apb_stop = 1'b1;
    wait (apb_stopped);
  endtask

  task automatic restart_apb_clock();
    mark_release();
    progress_ps = $time;
    apb_stop = 1'b0;
  endtask

  function automatic string reset_name(bit core_reset);
    return core_reset ? "rst_n" : "apb_presetn";
  endfunction

  function automatic string case_title(string clocks, disturbance_t disturbance, int crossing);
    string round = crossing == CTRL_CROSSING ? "CTRL" : "counter";
    case (disturbance.kind)
      BOTH_RESETS: begin
        return $sformatf("%s %s %0d ps with %s %0d ps %0d ps after it, %s round", clocks,
                         reset_name(disturbance.core_reset), disturbance.width_ps, reset_name(!disturbance.core_reset),
                         disturbance.second_width_ps, disturbance.second_offset_ps, round);
      end
      STOPPED_PULSE: begin
        return $sformatf("%s apb_pclk stopped, %s %0d ps, %s round", clocks, reset_name(disturbance.core_reset),
                         disturbance.width_ps, round);
      end
      STOPPED_HOLD: begin
        return $sformatf("%s apb_pclk stopped, apb_presetn held %0d ns, %s round", clocks, disturbance.width_ps / 1000,
                         round);
      end
      default: begin
        return $sformatf("%s %s %0d ps, %s round", clocks, reset_name(disturbance.core_reset), disturbance.width_ps,
                         round);
      end
    endcase
  endfunction

  // Sweep a disturbance across a whole round of one handshake
  // A one-sided or overlapping reset starts at each step from a rise of the
  // request. A stop of apb_pclk is requested at each step and takes effect at
  // the next falling edge, and the reset inside the stop sweeps the phase of clk.
  task automatic run_case(string clocks, int clk_ps, int apb_ps, disturbance_t disturbance, int crossing);
    int round_ps;
    int placements;
    int step_ps;
    int unrecovered = 0;
    int late_writes_before = late_ctrl_writes;
    int stops_ctrl_high = 0;
    int stops_status_high = 0;
    longint longest_ctrl_ps = 0;
    logic [1:0] ctrl_value = 2'd0;
    bit stopped = disturbance.kind == STOPPED_PULSE || disturbance.kind == STOPPED_HOLD;
    bit apb_reset = disturbance.kind == BOTH_RESETS || !disturbance.core_reset;
    bit one_side_apb = disturbance.kind == ONE_SIDE && !disturbance.core_reset;
    bit one_side_core = disturbance.kind == ONE_SIDE && disturbance.core_reset;
    string name = case_title(clocks, disturbance, crossing);

    start_case(name, clk_ps, apb_ps, crossing, round_ps);
    step_ps = stopped ? apb_ps / STOP_STEPS_PER_CYCLE : STEP_PS;
    placements = (round_ps + step_ps - 1) / step_ps;
    $display("handshake: %s: clk %0d ps, apb_pclk %0d ps, round up to %0d ps, %0d placements %0d ps apart", name,
             clk_ps, apb_ps, round_ps, placements, step_ps);
    if (disturbance.kind == STOPPED_PULSE) begin
      $write("handshake: %s: reset 3 clk edges into the stop plus steps of %0d ps, ", name, STEP_PS);
      $display("apb_pclk restarted %0d clk cycles after the release", STOPPED_CYCLES);
    end else if (disturbance.kind == STOPPED_HOLD) begin
      $write("handshake: %s: reset 3 clk edges into the stop plus steps of %0d ps, ", name, STEP_PS);
      $display("apb_pclk restarted 0 to %0d ps after the release in steps of %0d ps", 4 * clk_ps - 1, STEP_PS);
    end

    for (int k = 0; k < placements; k++) begin
      placement = k;
      placement_violated = 1'b0;
      progress_ps = $time;
      ctrl_value = (ctrl_value == 2'd2) ? 2'd0 : ctrl_value + 2'd1;

      // Change CTRL ahead of an APB reset, which returns it to 0x3
      if (apb_reset) begin
        write_ctrl(ctrl_value);
      end

      wait_request_rises(crossing, 1);
      settled_ps = 64'sh7fff_ffff_ffff;
      case (disturbance.kind)

        // Pulse the reset at this offset from a rise of the request
        // A CTRL write runs beside a core reset, so that a reload of ctrl_held
        // after the reset changes its value.
        ONE_SIDE: begin
          fork
            begin
              if (!apb_reset) begin
                apb_write(REG_CTRL, {30'd0, ctrl_value});
              end
            end
            begin
              #(k * step_ps);
              pulse_reset(disturbance.core_reset, disturbance.width_ps);
              mark_release();
            end
          join
        end

        // Pulse both resets, the second at its offset from the first
        BOTH_RESETS: begin
          #(k * step_ps);
          fork
            pulse_reset(disturbance.core_reset, disturbance.width_ps);
            begin
              #(disturbance.second_offset_ps);
              pulse_reset(!disturbance.core_reset, disturbance.second_width_ps);
            end
          join
          mark_release();
        end

        // Stop apb_pclk, reset while it is stopped, and start it again
        // After a core reset CTRL is written once the clock runs, so that a
        // reload of ctrl_held changes its value.
        default: begin
          #(k * step_ps);
          stop_apb_clock();
          stops_ctrl_high += dut.u_apb_regs.ctrl_request === 1'b1;
          stops_status_high += dut.u_apb_regs.status_request === 1'b1;
          repeat (3) @(posedge clk);
          #((k * STEP_PS) % clk_ps);
          pulse_reset(disturbance.core_reset, disturbance.width_ps);
          if (disturbance.kind == STOPPED_PULSE) begin
            repeat (STOPPED_CYCLES) @(posedge clk);
          end else begin
            #((k * STEP_PS) % (4 * clk_ps));
          end
          restart_apb_clock();
          if (!apb_reset) begin
            apb_write(REG_CTRL, {30'd0, ctrl_value});
          end
        end
      endcase
      settled_ps = $time;

      // See both crossings deliver their current values again
      while (!(recovered[CTRL_CROSSING] && recovered[STATUS_CROSSING])
             && $time - release_ps < 200 * longint'(apb_ps + clk_ps)) begin
        @(negedge apb_pclk);
      end
      if (!(recovered[CTRL_CROSSING] && recovered[STATUS_CROSSING])) begin
        unrecovered++;
        $display("handshake: %s placement %0d: %s not delivered again after the reset", name, k,
                 recovered[CTRL_CROSSING] ? "counter snapshot" : "CTRL");
      end else if ((one_side_apb || one_side_core) && recovered_ps[CTRL_CROSSING] - release_ps > longest_ctrl_ps) begin
        longest_ctrl_ps = recovered_ps[CTRL_CROSSING] - release_ps;
      end

      if ((k + 1) % 100 == 0) begin
        $display("handshake: %s: %0d of %0d placements, %0d violations so far", name, k + 1, placements,
                 violations[CTRL_CROSSING] + violations[STATUS_CROSSING]);
      end
    end
    wait_request_rises(crossing, 2);
    checking = 1'b0;
    watching = 1'b0;

    $write("handshake: %s: %0d placements, %0d captures (CTRL %0d, counters %0d), ", name, placements,
           captures[0] + captures[1], captures[0], captures[1]);
    $write("%0d violations in %0d placements, ", violations[0] + violations[1] + unknown_takes, violating_placements);
    $display("closest capture after a change %s (CTRL %s, counters %s), %0d not recovered",
             gap_text(closest_gap[0] < closest_gap[1] ? closest_gap[0] : closest_gap[1]),
             gap_text(closest_gap[0]), gap_text(closest_gap[1]), unrecovered);
    if (one_side_apb) begin
      $display("handshake: %s: longest from the rise of apb_presetn to the core taking CTRL: %0d ps, %0.2f cycles",
               name, longest_ctrl_ps, real'(longest_ctrl_ps) / apb_ps);
      if (clk_ps == 943 && apb_ps == 5000 && longest_ctrl_ps > rated_ctrl_after_apb_reset_ps) begin
        rated_ctrl_after_apb_reset_ps = longest_ctrl_ps;
      end
    end
    if (one_side_core) begin
      $display("handshake: %s: longest from the rise of rst_n to the core taking CTRL: %0d ps, %0.2f cycles",
               name, longest_ctrl_ps, real'(longest_ctrl_ps) / apb_ps);
      if (clk_ps == 943 && apb_ps == 5000 && longest_ctrl_ps > rated_ctrl_after_core_reset_ps) begin
        rated_ctrl_after_core_reset_ps = longest_ctrl_ps;
      end
    end
    if (stopped) begin
      $write("handshake: %s: apb_pclk stopped with ctrl_request high in %0d ", name, stops_ctrl_high);
      $display("and status_request high in %0d of %0d placements", stops_status_high, placements);
    end
    if (captures[0] == 0 || captures[1] == 0) begin
      empty_cases++;
      $display("handshake: %s: a crossing recorded no capture", name);
    end
    if (violations[0] + violations[1] + unknown_takes > 0 || unrecovered > 0 || captures[0] == 0 || captures[1] == 0
        || late_ctrl_writes > late_writes_before) begin
      failed_cases.push_back(name);
    end

    total_cases++;
    total_placements += placements;
    total_captures += captures[0] + captures[1];
    total_violations += violations[0] + violations[1];
    total_violating_placements += violating_placements;
    total_unknown_takes += unknown_takes;
    unrecovered_placements += unrecovered;
  endtask

  initial begin
    disturbance_t disturbance;
    string clocks;

    idle_inputs();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
`ifdef HANDSHAKE_FORCE_RESET_COPIES
    force dut.rst_n_apb_sync = 1'b1;
    force dut.apb_rst_n_core_sync = 1'b1;
    $display("handshake: the receiving halves' copies of the other side's reset are forced high");
`endif
    $write("handshake: counter inputs of u_apb_regs forced, ");
    $display("a save every 3 clk cycles, a restore every 5 and drops every 7 and 11");
    $write("handshake: CTRL changed by an APB write at each placement, before an APB reset, beside a core reset, ");
    $display("and after a restart of apb_pclk that follows a core reset");

    foreach (recovered[i]) begin
      recovered[i] = 1'b0;
    end

    // Sweep each reset across both rounds, at the rated clocks and with apb_pclk faster
    for (int ratio = 0; ratio < 2; ratio++) begin
      foreach (RESETS[r]) begin
        foreach (WIDTHS_PS[w]) begin
          disturbance = '{ONE_SIDE, RESETS[r], WIDTHS_PS[w], 0, 0};
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance,
                   RESETS[r] ? STATUS_CROSSING : CTRL_CROSSING);
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance,
                   RESETS[r] ? CTRL_CROSSING : STATUS_CROSSING);
        end
      end
    end

    // Sweep a short and a long reset of each side at further clock ratios
    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      foreach (RESETS[r]) begin
        foreach (RATIO_WIDTHS_PS[w]) begin
          disturbance = '{ONE_SIDE, RESETS[r], RATIO_WIDTHS_PS[w], 0, 0};
          clocks = $sformatf("%0d/%0d", RATIO_CLK_PS[ratio], RATIO_APB_PS[ratio]);
          run_case(clocks, RATIO_CLK_PS[ratio], RATIO_APB_PS[ratio], disturbance, CTRL_CROSSING);
          run_case(clocks, RATIO_CLK_PS[ratio], RATIO_APB_PS[ratio], disturbance, STATUS_CROSSING);
        end
      end
    end

    // Sweep overlapping resets, each reset first, at the rated and fast clocks
    // Equal resets that start together are run once.
    for (int ratio = 0; ratio < 2; ratio++) begin
      for (int overlap = 0; overlap < OVERLAPS; overlap++) begin
        foreach (RESETS[r]) begin
          if (OVERLAP_OFFSETS_PS[overlap] == 0 && OVERLAP_WIDTHS_PS[overlap] == OVERLAP_SECOND_WIDTHS_PS[overlap]
              && !RESETS[r]) begin
            continue;
          end
          disturbance = '{BOTH_RESETS, RESETS[r], OVERLAP_WIDTHS_PS[overlap], OVERLAP_OFFSETS_PS[overlap],
                          OVERLAP_SECOND_WIDTHS_PS[overlap]};
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, CTRL_CROSSING);
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, STATUS_CROSSING);
        end
      end
    end

    // Stop apb_pclk at each point of both rounds, with a reset while it is stopped
    for (int ratio = 0; ratio < 2; ratio++) begin
      foreach (RESETS[r]) begin
        foreach (STOPPED_WIDTHS_PS[w]) begin
          disturbance = '{STOPPED_PULSE, RESETS[r], STOPPED_WIDTHS_PS[w], 0, 0};
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, CTRL_CROSSING);
          run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, STATUS_CROSSING);
        end
      end
      disturbance = '{STOPPED_HOLD, 1'b0, HOLD_PS, 0, 0};
      run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, CTRL_CROSSING);
      run_case(BASE_CLOCKS[ratio], BASE_CLK_PS[ratio], BASE_APB_PS[ratio], disturbance, STATUS_CROSSING);
    end

    $write("handshake: longest from the rise of apb_presetn to the core taking CTRL at the rated clocks: ");
    $display("%0d ps, %0.2f apb_pclk cycles", rated_ctrl_after_apb_reset_ps,
             real'(rated_ctrl_after_apb_reset_ps) / 5000.0);
    $write("handshake: longest from the rise of rst_n to the core taking CTRL at the rated clocks: ");
    $display("%0d ps, %0.2f apb_pclk cycles", rated_ctrl_after_core_reset_ps,
             real'(rated_ctrl_after_core_reset_ps) / 5000.0);
    if (total_violations == 0 && total_unknown_takes == 0 && empty_cases == 0 && unrecovered_placements == 0
        && late_ctrl_writes == 0) begin
      $display("HANDSHAKE PASS: %0d cases, %0d placements, %0d captures, none within %0d ps of a change", total_cases,
               total_placements, total_captures, BOUND_PS);
    end else begin
      foreach (failed_cases[i]) begin
        $display("handshake: failed case %s", failed_cases[i]);
      end
      $write("HANDSHAKE FAIL: %0d of %0d cases, %0d placements, ", failed_cases.size(), total_cases, total_placements);
      $write("%0d captures within %0d ps of a change in %0d placements, %0d unknown takes, ", total_violations,
             BOUND_PS, total_violating_placements, total_unknown_takes);
      $display("%0d cases without a capture, %0d placements not recovered, %0d CTRL writes not taken", empty_cases,
               unrecovered_placements, late_ctrl_writes);
      $error("configuration crossing captured changing data");
    end
    $finish;
  end

endmodule
