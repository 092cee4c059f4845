// Reset synchronizer

module rsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_reset;
  logic held_reset;

  // Assert asynchronously and release on the second edge
  // The flops hold the reset state active high, so that the kit flop's inverted
  // output gives the active-low reset without an inverter before the bypass.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_reset <= 1'b1;
      held_reset <= 1'b1;
    end else begin
      meta_reset <= 1'b0;
      held_reset <= meta_reset;
    end
  end

  // Pass the pin straight through in scan mode
  // The kit has no 2:1 mux cell. Since the held reset is set whenever rst_n_in
  // is low, its inverse OR (scan_mode AND rst_n_in) selects as the mux would, and
  // the one instantiated cell keeps synthesis from merging the bypass into other
  // gates.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B  (!held_reset),
    .Y  (rst_n_out)
  );

endmodule
