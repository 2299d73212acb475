// Register block with a monitor of its active threshold.
module pur_regs_threshold (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        slot_start,
  input  logic [7:0]  slot_xid,
  input  logic        sweeping,
  input  logic        cnt_crossings,
  input  logic        cnt_frame_err_a,
  input  logic        cnt_frame_err_b,
  input  logic [1:0]  cnt_frames_discarded,
  input  logic [2:0]  cnt_pairs_out_of_window,
  input  logic [8:0]  cnt_pairs_dropped,
  input  logic        cnt_vtx_beats_discarded,
  input  logic        cnt_vtx_frames_missing,
  input  logic        cnt_records,
  output logic        threshold_moved
);

  logic [7:0] threshold;
  logic [7:0] threshold_last;
  logic       start_last;

  pur_regs u_regs (
    .clk_core                (clk_core),
    .rst_core_n              (rst_n),
    .clk_reg                 (clk_reg),
    .rst_reg_n               (rst_reg_n),
    .scan_en                 (scan_en),
    .reg_req                 (reg_req),
    .reg_wr                  (reg_wr),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (),
    .reg_rdata               (),
    .slot_start              (slot_start),
    .slot_xid                (slot_xid),
    .sweeping                (sweeping),
    .cnt_crossings           (cnt_crossings),
    .cnt_frame_err_a         (cnt_frame_err_a),
    .cnt_frame_err_b         (cnt_frame_err_b),
    .cnt_frames_discarded    (cnt_frames_discarded),
    .cnt_pairs_out_of_window (cnt_pairs_out_of_window),
    .cnt_pairs_dropped       (cnt_pairs_dropped),
    .cnt_vtx_beats_discarded (cnt_vtx_beats_discarded),
    .cnt_vtx_frames_missing  (cnt_vtx_frames_missing),
    .cnt_records             (cnt_records),
    .offset_a                (),
    .offset_b                (),
    .zlo                     (),
    .zshift                  (),
    .tlo                     (),
    .tshift                  (),
    .threshold               (threshold)
  );

  // MONITOR
  // The threshold may move only at the edge that ends a slot_start cycle, as the pair generator's
  // proof takes it to.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      threshold_last <= 8'd2;
      start_last <= 1'b0;
    end else begin
      threshold_last <= threshold;
      start_last <= slot_start;
    end
  end

  assign threshold_moved = threshold != threshold_last && !start_last;

endmodule
