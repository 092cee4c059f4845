// Fetch-order tracker

module rsu_fetch_tracker
  import rsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_sync,
  input  logic                 scan_en,

  // Issue port
  input  logic                 issue_valid,
  output logic                 issue_ready,
  input  logic [SLOT_W-1:0]    issue_slot,
  output logic                 epoch_valid,
  output logic [EPOCH_W-1:0]   epoch,

  // Return port
  input  logic                 ret_valid,
  output logic                 ret_ready,
  input  logic [SLOT_W-1:0]    ret_slot,
  input  logic [EPOCH_W-1:0]   ret_epoch,
  output logic                 verdict_valid,
  output logic                 verdict_accept,

  // Save and restore updates
  input  logic                 cmd_upd_valid,
  input  logic [SLOT_W-1:0]    cmd_upd_slot,
  output logic                 drop_pulse
);

  localparam logic [SLOTS-1:0] SLOT_ZERO = {{(SLOTS-1){1'b0}}, 1'b1};

  logic                 local_rst_n;
  logic                 ready_q;
  logic                 tracker_busy;
  logic                 tracker_clk;

  logic                 issue_valid_q;
  logic [SLOTS-1:0]     issue_hot_q;
  logic                 ret_valid_q;
  logic [SLOTS-1:0]     ret_hot_q;
  logic [EPOCH_W-1:0]   ret_epoch_q;

  logic [SLOTS-1:0]     pending;
  logic [SLOTS-1:0]     epoch_low;
  logic [SLOTS-1:0]     epoch_high;

  logic [SLOTS-1:0]     command_hot;
  logic [SLOTS-1:0]     issue_set;
  logic [SLOTS-1:0]     return_clear;
  logic [SLOTS-1:0]     pending_next;
  logic [SLOTS-1:0]     epoch_low_next;
  logic [SLOTS-1:0]     epoch_high_next;
  logic                 table_update;

  logic                 return_pending;
  logic [EPOCH_W-1:0]   return_epoch_held;
  logic                 accept;
  logic [EPOCH_W-1:0]   issue_epoch;

  // Gate the whole tracker
  // The port valids enter the enable as they arrive, because the port registers
  // capture at the accepting edge and a registered copy would open the gate one
  // edge too late. Keep them on the last OR ahead of the gate.
  assign tracker_busy = ~rst_n_sync | ~local_rst_n | ~ready_q
                      | issue_valid_q | ret_valid_q | epoch_valid | verdict_valid | drop_pulse;

  rsu_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (issue_valid | ret_valid | cmd_upd_valid | tracker_busy),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // Delay the reset by one local register stage
  always_ff @(posedge tracker_clk) begin
    local_rst_n <= rst_n_sync;
  end

  // Take a transfer on both ports every cycle once the local reset has released
  always_ff @(posedge tracker_clk) begin
    if (!local_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign issue_ready = ready_q & rst_n_sync;
  assign ret_ready = ready_q & rst_n_sync;

  // Register the ports with the slot predecoded to one-hot
  always_ff @(posedge tracker_clk) begin
    if (!local_rst_n) begin
      issue_valid_q <= 1'b0;
      ret_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid & issue_ready;
      ret_valid_q <= ret_valid & ret_ready;
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (issue_valid) begin
      issue_hot_q <= SLOT_ZERO << issue_slot;
    end
  end

  always_ff @(posedge tracker_clk) begin
    if (ret_valid) begin
      ret_hot_q <= SLOT_ZERO << ret_slot;
      ret_epoch_q <= ret_epoch;
    end
  end

  // Select the returning slot's entry
  assign return_pending = |(ret_hot_q & pending);
  assign return_epoch_held[0] = |(ret_hot_q & epoch_low);
  assign return_epoch_held[1] = |(ret_hot_q & epoch_high);
  assign accept = return_pending & (return_epoch_held == ret_epoch_q);

  // Order one update: return, then save or restore, then issue
  assign command_hot = cmd_upd_valid ? (SLOT_ZERO << cmd_upd_slot) : '0;
  assign return_clear = (ret_valid_q & accept) ? ret_hot_q : '0;
  assign issue_set = issue_valid_q ? issue_hot_q : '0;
  assign epoch_low_next = epoch_low ^ command_hot;
  assign epoch_high_next = epoch_high ^ (command_hot & epoch_low);
  assign pending_next = issue_set | (pending & ~command_hot & ~return_clear);
  assign table_update = issue_valid_q | ret_valid_q | cmd_upd_valid;

  // Update the slot table
  always_ff @(posedge tracker_clk) begin
    if (!local_rst_n) begin
      pending <= '0;
      epoch_low <= '0;
      epoch_high <= '0;
    end else if (table_update) begin
      pending <= pending_next;
      epoch_low <= epoch_low_next;
      epoch_high <= epoch_high_next;
    end
  end

  // Give an issue the epoch after this update's save or restore
  assign issue_epoch[0] = |(issue_hot_q & epoch_low_next);
  assign issue_epoch[1] = |(issue_hot_q & epoch_high_next);

  // Register the epoch and the verdict
  // The valid flops take the synchronizer output itself, so that they fall at
  // the first edge of a reset as the interface requires.
  always_ff @(posedge tracker_clk) begin
    if (!rst_n_sync) begin
      epoch_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      epoch_valid <= issue_valid_q;
      verdict_valid <= ret_valid_q;
    end
  end

  // Hold the epoch and the verdict between responses
  always_ff @(posedge tracker_clk) begin
    if (!local_rst_n) begin
      epoch <= '0;
      verdict_accept <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      if (issue_valid_q) begin
        epoch <= issue_epoch;
      end
      if (ret_valid_q) begin
        verdict_accept <= accept;
      end
      drop_pulse <= ret_valid_q & ~accept;
    end
  end

endmodule
