// Dundee-PUR pileup resolver, top level.
module dundee_pur
  import pur_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic        hita_sof,
  input  logic        hita_eof,
  input  logic [7:0]  hita_xid,
  input  logic [1:0]  hita_valid,
  input  logic [11:0] hita_time0,
  input  logic [11:0] hita_time1,
  input  logic [1:0]  hita_plane0,
  input  logic [1:0]  hita_plane1,

  input  logic        hitb_sof,
  input  logic        hitb_eof,
  input  logic [7:0]  hitb_xid,
  input  logic [1:0]  hitb_valid,
  input  logic [11:0] hitb_time0,
  input  logic [11:0] hitb_time1,
  input  logic [1:0]  hitb_plane0,
  input  logic [1:0]  hitb_plane1,

  input  logic        vtx_valid,
  output logic        vtx_ready,
  input  logic        vtx_last,
  input  logic [7:0]  vtx_xid,
  input  logic [3:0]  vtx_lane,
  input  logic [7:0]  vtx_z0,
  input  logic [7:0]  vtx_z1,
  input  logic [7:0]  vtx_z2,
  input  logic [7:0]  vtx_z3,
  input  logic [7:0]  vtx_t0,
  input  logic [7:0]  vtx_t1,
  input  logic [7:0]  vtx_t2,
  input  logic [7:0]  vtx_t3,

  output logic        res_valid,
  output logic [39:0] res_data,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_reg_n;

  // ACTIVE SETTINGS
  logic [47:0] offset_a;
  logic [47:0] offset_b;
  logic [15:0] zlo;
  logic [3:0]  zshift;
  logic [13:0] tlo;
  logic [3:0]  tshift;
  logic [7:0]  threshold;

  // INGRESS TO PAIR GENERATOR
  logic        beat_sof_a;
  logic [7:0]  beat_xid_a;
  logic        frame_done_a;
  logic        frame_error_a;
  logic [4:0]  hit_count_a;
  logic        take_a;
  logic        beat_sof_b;
  logic [7:0]  beat_xid_b;
  logic        frame_done_b;
  logic        frame_error_b;
  logic [4:0]  hit_count_b;
  logic        take_b;
  logic        crossing_new;
  logic        settings_load;

  // PAIR PIPELINE
  logic        clk_pipe;
  logic [3:0]  read_index_a;
  logic [1:0]  read_index_b;
  logic [3:0]  read_valid;
  logic [11:0] time_a;
  logic [47:0] time_b;
  logic [3:0]  pair_valid;
  logic [3:0]  pair_in_window;
  logic [23:0] pair_z;
  logic [23:0] pair_t;
  logic        fill_start;
  logic        fill_window;
  logic        fill_copy;
  logic        stall;
  logic [8:0]  fill_accounted;

  // BANK UPDATES AND READOUT
  logic [3:0]  update_valid;
  logic        update_copy;
  logic [31:0] update_word;
  logic [47:0] update_increment;
  logic        swap;
  logic        swap_copy;
  logic        ro_valid;
  logic [7:0]  ro_word;
  logic [31:0] ro_data0;
  logic [31:0] ro_data1;
  logic [31:0] ro_data2;
  logic [31:0] ro_data3;

  // CROSSING CONTEXT AND SLOT
  logic [7:0]  ro_xid;
  logic [7:0]  ro_threshold;
  logic        ro_arm_missing;
  logic        ro_pairs_dropped;
  logic        slot_start;
  logic [7:0]  slot_xid;
  logic        sweeping;

  // PEAK CANDIDATES AND LIST
  logic        cand_last;
  logic [7:0]  cand_word;
  logic [7:0]  cand_odd;
  logic [63:0] cand_height;
  logic [7:0]  done_xid;
  logic        done_arm_missing;
  logic        done_pairs_dropped;
  logic        list_take;
  logic        list_valid;
  logic [NPEAK*PEAK_W-1:0] list_peaks;
  logic [7:0]  list_xid;
  logic        list_arm_missing;
  logic        list_pairs_dropped;
  logic        rec_valid;
  logic [RECORD_W-1:0] rec_data;

  // COUNTER EVENTS
  logic        cnt_crossings;
  logic        cnt_frame_err_a;
  logic        cnt_frame_err_b;
  logic [1:0]  cnt_frames_discarded;
  logic [2:0]  cnt_pairs_out_of_window;
  logic [8:0]  cnt_pairs_dropped;
  logic        cnt_vtx_beats_discarded;
  logic        cnt_vtx_frames_missing;
  logic        cnt_records;

  // ==== RESET SYNCHRONIZERS ====

  pur_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  pur_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // The core reset as the register port's clk_reg side sees it: asserted with the pin, released on clk_reg
  pur_reset_sync u_reset_core_reg (
    .clk        (clk_reg),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_reg_n)
  );

  // ==== HIT INGRESS ====

  pur_ingress #(
    .READ_LANES (1)
  ) u_ingress_a (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_sof       (hita_sof),
    .hit_eof       (hita_eof),
    .hit_xid       (hita_xid),
    .hit_valid     (hita_valid),
    .hit_time0     (hita_time0),
    .hit_plane0    (hita_plane0),
    .hit_time1     (hita_time1),
    .hit_plane1    (hita_plane1),
    .settings_load (settings_load),
    .offset        (offset_a),
    .beat_sof      (beat_sof_a),
    .beat_xid      (beat_xid_a),
    .take          (take_a),
    .crossing_new  (crossing_new),
    .frame_done    (frame_done_a),
    .frame_error   (frame_error_a),
    .hit_count     (hit_count_a),
    .clk_pipe      (clk_pipe),
    .read_index    (read_index_a),
    .read_time     (time_a)
  );

  pur_ingress #(
    .READ_LANES (4)
  ) u_ingress_b (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_sof       (hitb_sof),
    .hit_eof       (hitb_eof),
    .hit_xid       (hitb_xid),
    .hit_valid     (hitb_valid),
    .hit_time0     (hitb_time0),
    .hit_plane0    (hitb_plane0),
    .hit_time1     (hitb_time1),
    .hit_plane1    (hitb_plane1),
    .settings_load (settings_load),
    .offset        (offset_b),
    .beat_sof      (beat_sof_b),
    .beat_xid      (beat_xid_b),
    .take          (take_b),
    .crossing_new  (crossing_new),
    .frame_done    (frame_done_b),
    .frame_error   (frame_error_b),
    .hit_count     (hit_count_b),
    .clk_pipe      (clk_pipe),
    .read_index    (read_index_b),
    .read_time     (time_b)
  );

  // ==== SLOT CONTROLLER AND PAIR PIPELINE ====

  pur_pairgen u_pairgen (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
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

  pur_binner u_binner (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clk_pipe       (clk_pipe),
    .settings_load  (settings_load),
    .zlo            (zlo),
    .zshift         (zshift),
    .tlo            (tlo),
    .tshift         (tshift),
    .read_valid     (read_valid),
    .time_a         (time_a),
    .time_b         (time_b),
    .pair_valid     (pair_valid),
    .pair_in_window (pair_in_window),
    .pair_z         (pair_z),
    .pair_t         (pair_t)
  );

  pur_router u_router (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .clk_pipe                (clk_pipe),
    .pair_valid              (pair_valid),
    .pair_in_window          (pair_in_window),
    .pair_z                  (pair_z),
    .pair_t                  (pair_t),
    .fill_start              (fill_start),
    .fill_window             (fill_window),
    .fill_copy               (fill_copy),
    .stall                   (stall),
    .fill_accounted          (fill_accounted),
    .update_valid            (update_valid),
    .update_copy             (update_copy),
    .update_word             (update_word),
    .update_increment        (update_increment),
    .cnt_pairs_out_of_window (cnt_pairs_out_of_window)
  );

  // ==== HISTOGRAM BANKS ====
  // The banks run in lockstep, so bank 0 alone gives the readout's valid and word index.

  pur_bank u_bank0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid[0]),
    .update_copy      (update_copy),
    .update_word      (update_word[7:0]),
    .update_increment (update_increment[11:0]),
    .swap             (swap),
    .swap_copy        (swap_copy),
    .ro_valid         (ro_valid),
    .ro_word          (ro_word),
    .ro_data          (ro_data0)
  );

  pur_bank u_bank1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid[1]),
    .update_copy      (update_copy),
    .update_word      (update_word[15:8]),
    .update_increment (update_increment[23:12]),
    .swap             (swap),
    .swap_copy        (swap_copy),
    .ro_valid         (),
    .ro_word          (),
    .ro_data          (ro_data1)
  );

  pur_bank u_bank2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid[2]),
    .update_copy      (update_copy),
    .update_word      (update_word[23:16]),
    .update_increment (update_increment[35:24]),
    .swap             (swap),
    .swap_copy        (swap_copy),
    .ro_valid         (),
    .ro_word          (),
    .ro_data          (ro_data2)
  );

  pur_bank u_bank3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .update_valid     (update_valid[3]),
    .update_copy      (update_copy),
    .update_word      (update_word[31:24]),
    .update_increment (update_increment[47:36]),
    .swap             (swap),
    .swap_copy        (swap_copy),
    .ro_valid         (),
    .ro_word          (),
    .ro_data          (ro_data3)
  );

  // ==== PEAKS ====

  pur_peakfind u_peakfind (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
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
    .clk                (clk_core),
    .rst_n              (core_rst_n),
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

  // ==== MATCHER AND RESULTS ====

  pur_matcher u_matcher (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .vtx_valid               (vtx_valid),
    .vtx_last                (vtx_last),
    .vtx_xid                 (vtx_xid),
    .vtx_lane                (vtx_lane),
    .vtx_z0                  (vtx_z0),
    .vtx_z1                  (vtx_z1),
    .vtx_z2                  (vtx_z2),
    .vtx_z3                  (vtx_z3),
    .vtx_t0                  (vtx_t0),
    .vtx_t1                  (vtx_t1),
    .vtx_t2                  (vtx_t2),
    .vtx_t3                  (vtx_t3),
    .vtx_ready               (vtx_ready),
    .list_valid              (list_valid),
    .list_peaks              (list_peaks),
    .list_xid                (list_xid),
    .list_arm_missing        (list_arm_missing),
    .list_pairs_dropped      (list_pairs_dropped),
    .list_take               (list_take),
    .rec_valid               (rec_valid),
    .rec_data                (rec_data),
    .cnt_vtx_beats_discarded (cnt_vtx_beats_discarded),
    .cnt_vtx_frames_missing  (cnt_vtx_frames_missing)
  );

  pur_resout u_resout (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .cnt_records (cnt_records)
  );

  // ==== REGISTERS ====

  pur_regs u_regs (
    .clk_core                (clk_core),
    .rst_core_n              (core_rst_n),
    .clk_reg                 (clk_reg),
    .rst_reg_n               (reg_rst_n),
    .rst_core_reg_n          (core_rst_reg_n),
    .scan_en                 (scan_en),
    .reg_req                 (reg_req),
    .reg_wr                  (reg_wr),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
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
    .offset_a                (offset_a),
    .offset_b                (offset_b),
    .zlo                     (zlo),
    .zshift                  (zshift),
    .tlo                     (tlo),
    .tshift                  (tshift),
    .threshold               (threshold)
  );

  // ==== SCAN ====
  // The chains are stitched into the placed netlist, so the RTL only ties their outputs.
  assign scan_out = '0;

endmodule
