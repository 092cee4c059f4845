// Configuration registers

module rsu_apb_regs
  import rsu_pkg::*;
(
  // Core clock side
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      save_enable,
  output logic                      restore_enable,
  input  logic                      count_save,
  input  logic                      count_restore,
  input  logic                      count_memory_drop,
  input  logic                      count_fetch_drop,

  // APB side
  input  logic                      apb_pclk,
  input  logic                      apb_rst_n,
  input  logic                      apb_rst_n_core,
  input  logic                      rst_n_apb,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  localparam int STATUS_W = 96;

  logic                      local_rst_n;

  // Core counters
  logic [15:0]               memory_drops;
  logic [15:0]               fetch_drops;
  logic [31:0]               saves;
  logic [31:0]               restores;

  // CTRL crossing, APB to core
  logic [1:0]                ctrl;
  logic [1:0]                ctrl_held;
  logic                      ctrl_request;
  logic                      ctrl_request_synced;
  logic                      ctrl_ack;
  logic                      ctrl_ack_synced;
  logic                      ctrl_send_armed;
  logic                      ctrl_low_seen;
  logic                      ctrl_passed;
  logic                      ctrl_take_armed;
  logic                      ctrl_receive_rst_n;
  logic                      ctrl_take;

  // Counter crossing, core to APB
  logic [STATUS_W-1:0]       status_held;
  logic [STATUS_W-1:0]       status;
  logic                      status_request;
  logic                      status_request_synced;
  logic                      status_ack;
  logic                      status_ack_synced;
  logic                      status_send_armed;
  logic                      status_low_seen;
  logic                      status_passed;
  logic                      status_take_armed;
  logic                      status_receive_rst_n;
  logic                      status_take;

  // APB access
  logic                      pready_q;
  logic                      setup;
  logic                      wait_state;
  logic                      write_access;
  logic                      known_address;
  logic [31:0]               read_value;

  // Delay the core reset by one local register stage
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Count completions and drops
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      saves <= '0;
      restores <= '0;
      memory_drops <= '0;
      fetch_drops <= '0;
    end else begin
      if (count_save) begin
        saves <= saves + 1'b1;
      end
      if (count_restore) begin
        restores <= restores + 1'b1;
      end
      if (count_memory_drop && memory_drops != '1) begin
        memory_drops <= memory_drops + 1'b1;
      end
      if (count_fetch_drop && fetch_drops != '1) begin
        fetch_drops <= fetch_drops + 1'b1;
      end
    end
  end

  // Send CTRL from the APB side
  // After its own reset the sender runs one round with ctrl_held as it stood,
  // and loads it only from the second round on. The receiving half, which is
  // reset with this side, passes that round without taking it, so ctrl_held
  // stays still until nothing raised before the reset can still be taken. The
  // acknowledge synchronizer resets to busy, so that round starts only on an
  // idle acknowledge sampled after the reset and keeps both sides in step.
  rsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ctrl_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ctrl_ack),
    .q     (ctrl_ack_synced)
  );

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl_send_armed <= 1'b0;
      ctrl_request <= 1'b0;
    end else begin
      if (ctrl_request && ctrl_ack_synced) begin
        ctrl_request <= 1'b0;
        ctrl_send_armed <= 1'b1;
      end else if (!ctrl_request && !ctrl_ack_synced) begin
        ctrl_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!ctrl_request && !ctrl_ack_synced && ctrl_send_armed) begin
      ctrl_held <= ctrl;
    end
  end

  // Take CTRL on the core side
  // The receiving half is reset by the APB reset as well as its own, with its
  // request synchronizer and acknowledge at busy. After a reset it acknowledges
  // without taking until its synchronizer has shown the request low, then high
  // and low again, so it takes neither a request from before the reset nor the
  // sender's first round after it. The CTRL copy keeps its value through an APB
  // reset.
  assign ctrl_receive_rst_n = local_rst_n & apb_rst_n_core;
  assign ctrl_take = ctrl_request_synced & !ctrl_ack & ctrl_take_armed;

  rsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ctrl_request_sync (
    .clk   (clk),
    .rst_n (ctrl_receive_rst_n),
    .d     (ctrl_request),
    .q     (ctrl_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!ctrl_receive_rst_n) begin
      ctrl_low_seen <= 1'b0;
      ctrl_passed <= 1'b0;
      ctrl_take_armed <= 1'b0;
      ctrl_ack <= 1'b1;
    end else begin
      if (!ctrl_request_synced) begin
        ctrl_low_seen <= 1'b1;
      end
      if (ctrl_low_seen && ctrl_request_synced) begin
        ctrl_passed <= 1'b1;
      end
      if (ctrl_passed && !ctrl_request_synced) begin
        ctrl_take_armed <= 1'b1;
      end
      ctrl_ack <= ctrl_request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      save_enable <= 1'b1;
      restore_enable <= 1'b1;
    end else if (ctrl_take) begin
      save_enable <= ctrl_held[0];
      restore_enable <= ctrl_held[1];
    end
  end

  // Send the counters from the core side
  // As for CTRL, the first round after a core reset carries status_held as it
  // stood.
  rsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk   (clk),
    .rst_n (local_rst_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      status_send_armed <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (status_request && status_ack_synced) begin
        status_request <= 1'b0;
        status_send_armed <= 1'b1;
      end else if (!status_request && !status_ack_synced) begin
        status_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request && !status_ack_synced && status_send_armed) begin
      status_held <= {restores, saves, fetch_drops, memory_drops};
    end
  end

  // Take the counters on the APB side
  // The receiving half is reset by the core reset as well as its own and passes
  // one round after it, as on the core side. The snapshot keeps its value
  // through a core reset.
  assign status_receive_rst_n = apb_rst_n & rst_n_apb;
  assign status_take = status_request_synced & !status_ack & status_take_armed;

  rsu_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_status_request_sync (
    .clk   (apb_pclk),
    .rst_n (status_receive_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  always_ff @(posedge apb_pclk) begin
    if (!status_receive_rst_n) begin
      status_low_seen <= 1'b0;
      status_passed <= 1'b0;
      status_take_armed <= 1'b0;
      status_ack <= 1'b1;
    end else begin
      if (!status_request_synced) begin
        status_low_seen <= 1'b1;
      end
      if (status_low_seen && status_request_synced) begin
        status_passed <= 1'b1;
      end
      if (status_passed && !status_request_synced) begin
        status_take_armed <= 1'b1;
      end
      status_ack <= status_request_synced;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else if (status_take) begin
      status <= status_held;
    end
  end

  // Decode the APB address in the setup phase
  assign setup = apb_psel & !apb_penable;
  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;

  always_comb begin
    known_address = 1'b1;
    read_value = '0;
    case (apb_paddr)
      REG_ID: read_value = RSU_ID;
      REG_CTRL: read_value = {30'd0, ctrl};
      REG_DROPS: read_value = status[31:0];
      REG_SAVES: read_value = status[63:32];
      REG_RESTORES: read_value = status[95:64];
      default: known_address = 1'b0;
    endcase
  end

  // Load the response in the setup phase and in every wait state
  // The load comes ahead of the reset, because a setup phase may end at the
  // edge that releases the APB reset, and an access phase held by the reset
  // then completes at the next edge.
  assign wait_state = apb_psel & apb_penable & !apb_pready;

  always_ff @(posedge apb_pclk) begin
    if (setup || wait_state) begin
      apb_prdata <= apb_pwrite ? '0 : read_value;
      apb_pslverr <= !known_address;
    end else if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // Write CTRL in the access phase
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctrl <= 2'b11;
    end else if (write_access && apb_paddr == REG_CTRL) begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  // Zero wait states
  assign apb_pready = pready_q & apb_rst_n;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b1;
    end else begin
      pready_q <= 1'b1;
    end
  end

endmodule
