// One histogram bank behind the core reset synchronizer, as the top connects it.
module pur_bank_synced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        update_valid,
  input  logic        update_copy,
  input  logic [7:0]  update_word,
  input  logic [11:0] update_increment,
  input  logic        swap,
  input  logic        swap_copy,
  output logic        ro_valid,
  output logic [7:0]  ro_word,
  output logic [31:0] ro_data
);

  logic core_rst_n;

  pur_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  pur_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid),
    .update_copy      (update_copy),
    .update_word      (update_word),
    .update_increment (update_increment),
    .swap             (swap),
    .swap_copy        (swap_copy),
    .ro_valid         (ro_valid),
    .ro_word          (ro_word),
    .ro_data          (ro_data)
  );

endmodule
