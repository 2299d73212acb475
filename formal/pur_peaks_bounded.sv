// Peak finder and peak list, fed only readout words with at most two bins of 128 or more.
module pur_peaks_bounded
  import pur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ro_valid,
  input  logic [7:0]              ro_word,
  input  logic [31:0]             ro_data0,
  input  logic [31:0]             ro_data1,
  input  logic [31:0]             ro_data2,
  input  logic [31:0]             ro_data3,
  input  logic [7:0]              ro_xid,
  input  logic [7:0]              ro_threshold,
  input  logic                    ro_arm_missing,
  input  logic                    ro_pairs_dropped,
  input  logic                    list_take,
  output logic                    list_valid,
  output logic [NPEAK*PEAK_W-1:0] list_peaks,
  output logic [7:0]              list_xid,
  output logic                    list_arm_missing,
  output logic                    list_pairs_dropped
);

  logic [127:0] word;
  logic [127:0] bounded;
  logic [4:0]   high;

  // BIN BOUND
  // A word with three or more high bins loses bit 7 of every bin. Every allowed word passes unchanged,
  // so the inputs cover exactly the words that keep the bound.
  always_comb begin
    word = {ro_data3, ro_data2, ro_data1, ro_data0};
    high = '0;
    for (int bin = 0; bin < 16; bin++) begin
      high = high + 5'(word[8*bin+7]);
    end
    bounded = word;
    if (high > 5'd2) begin
      for (int bin = 0; bin < 16; bin++) begin
        bounded[8*bin+7] = 1'b0;
      end
    end
  end

  pur_peaks u_peaks (
    .clk                (clk),
    .rst_n              (rst_n),
    .ro_valid           (ro_valid),
    .ro_word            (ro_word),
    .ro_data0           (bounded[31:0]),
    .ro_data1           (bounded[63:32]),
    .ro_data2           (bounded[95:64]),
    .ro_data3           (bounded[127:96]),
    .ro_xid             (ro_xid),
    .ro_threshold       (ro_threshold),
    .ro_arm_missing     (ro_arm_missing),
    .ro_pairs_dropped   (ro_pairs_dropped),
    .list_take          (list_take),
    .list_valid         (list_valid),
    .list_peaks         (list_peaks),
    .list_xid           (list_xid),
    .list_arm_missing   (list_arm_missing),
    .list_pairs_dropped (list_pairs_dropped)
  );

endmodule
