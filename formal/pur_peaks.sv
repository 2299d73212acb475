// Peak finder and peak list, as the top connects them.
module pur_peaks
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

  logic        cand_last;
  logic [7:0]  cand_word;
  logic [7:0]  cand_odd;
  logic [63:0] cand_height;
  logic [7:0]  done_xid;
  logic        done_arm_missing;
  logic        done_pairs_dropped;

  pur_peakfind u_peakfind (
    .clk                (clk),
    .rst_n              (rst_n),
    .ro_valid           (ro_valid),
    .ro_word            (ro_word),
    .ro_data0           (ro_data0),
    .ro_data1           (ro_data1),
    .ro_data2           (ro_data2),
    .ro_data3           (ro_data3),
    .ro_xid             (ro_xid),
    .ro_threshold       (ro_threshold),
    .ro_arm_missing     (ro_arm_missing),
    .ro_pairs_dropped   (ro_pairs_dropped),
    .cand_last          (cand_last),
    .cand_word          (cand_word),
    .cand_odd           (cand_odd),
    .cand_height        (cand_height),
    .done_xid           (done_xid),
    .done_arm_missing   (done_arm_missing),
    .done_pairs_dropped (done_pairs_dropped)
  );

  pur_peaklist u_peaklist (
    .clk                (clk),
    .rst_n              (rst_n),
    .cand_last          (cand_last),
    .cand_word          (cand_word),
    .cand_odd           (cand_odd),
    .cand_height        (cand_height),
    .done_xid           (done_xid),
    .done_arm_missing   (done_arm_missing),
    .done_pairs_dropped (done_pairs_dropped),
    .list_take          (list_take),
    .list_valid         (list_valid),
    .list_peaks         (list_peaks),
    .list_xid           (list_xid),
    .list_arm_missing   (list_arm_missing),
    .list_pairs_dropped (list_pairs_dropped)
  );

endmodule
