// Reset synchronizer: asserted at once, released two edges after the pin.
module pur_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls the resets directly, so the pin bypasses both flops in test mode.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
