// Pair generator with the active threshold of the register block.
module pur_pairgen_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_sof_a,
  input  logic [7:0]  beat_xid_a,
  input  logic        frame_done_a,
  input  logic        frame_error_a,
  input  logic [4:0]  hit_count_a,
  output logic        take_a,
  input  logic        beat_sof_b,
  input  logic [7:0]  beat_xid_b,
  input  logic        frame_done_b,
  input  logic        frame_error_b,
  input  logic [4:0]  hit_count_b,
  output logic        take_b,
  output logic        crossing_new,
  output logic        clk_pipe,
  output logic [3:0]  read_index_a,
  output logic [1:0]  read_index_b,
  output logic [3:0]  read_valid,
  output logic        fill_start,
  output logic        fill_window,
  output logic        fill_copy,
  input  logic        stall,
  input  logic [8:0]  fill_accounted,
  output logic        swap,
  output logic        swap_copy,
  output logic        settings_load,
  output logic        slot_start,
  output logic [7:0]  slot_xid,
  output logic        sweeping,
  output logic [7:0]  ro_xid,
  output logic [7:0]  ro_threshold,
  output logic        ro_arm_missing,
  output logic        ro_pairs_dropped,
  output logic        cnt_crossings,
  output logic        cnt_frame_err_a,
  output logic        cnt_frame_err_b,
  output logic [1:0]  cnt_frames_discarded,
  output logic [8:0]  cnt_pairs_dropped,
  input  logic        apply,
  input  logic [7:0]  next_threshold
);

  logic [7:0] threshold;

  // ACTIVE THRESHOLD
  // The register block loads its active set only when a commit applies, and a commit applies only in a
  // slot_start cycle. Which commits apply and what they hold is left free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 8'd2;
    end else if (slot_start && apply) begin
      threshold <= next_threshold;
    end
  end

  pur_pairgen u_pairgen (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .beat_sof_a           (beat_sof_a),
    .beat_xid_a           (beat_xid_a),
    .frame_done_a         (frame_done_a),
    .frame_error_a        (frame_error_a),
    .hit_count_a          (hit_count_a),
    .take_a               (take_a),
    .beat_sof_b           (beat_sof_b),
    .beat_xid_b           (beat_xid_b),
    .frame_done_b         (frame_done_b),
    .frame_error_b        (frame_error_b),
    .hit_count_b          (hit_count_b),
    .take_b               (take_b),
    .crossing_new         (crossing_new),
    .clk_pipe             (clk_pipe),
    .read_index_a         (read_index_a),
    .read_index_b         (read_index_b),
    .read_valid           (read_valid),
    .fill_start           (fill_start),
    .fill_window          (fill_window),
    .fill_copy            (fill_copy),
    .stall                (stall),
    .fill_accounted       (fill_accounted),
    .swap                 (swap),
    .swap_copy            (swap_copy),
    .threshold            (threshold),
    .settings_load        (settings_load),
    .slot_start           (slot_start),
    .slot_xid             (slot_xid),
    .sweeping             (sweeping),
    .ro_xid               (ro_xid),
    .ro_threshold         (ro_threshold),
    .ro_arm_missing       (ro_arm_missing),
    .ro_pairs_dropped     (ro_pairs_dropped),
    .cnt_crossings        (cnt_crossings),
    .cnt_frame_err_a      (cnt_frame_err_a),
    .cnt_frame_err_b      (cnt_frame_err_b),
    .cnt_frames_discarded (cnt_frames_discarded),
    .cnt_pairs_dropped    (cnt_pairs_dropped)
  );

endmodule
