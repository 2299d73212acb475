// Result register at the south edge.
module pur_resout
  import pur_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rec_valid,
  input  logic [RECORD_W-1:0] rec_data,
  output logic                res_valid,
  output logic [RECORD_W-1:0] res_data,
  output logic                cnt_records
);

  logic                edge_res_valid;
  logic [RECORD_W-1:0] edge_res_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_res_valid <= 1'b0;
      edge_res_data <= '0;
    end else begin
      edge_res_valid <= rec_valid;
      edge_res_data <= rec_data;
    end
  end

  assign res_valid = edge_res_valid;
  assign res_data = edge_res_data;
  assign cnt_records = edge_res_valid;

endmodule
