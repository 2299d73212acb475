// Finds the 3x3 local maxima of the histogram readout stream.
module pur_peakfind (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ro_valid,
  input  logic [7:0]  ro_word,
  input  logic [31:0] ro_data0,
  input  logic [31:0] ro_data1,
  input  logic [31:0] ro_data2,
  input  logic [31:0] ro_data3,
  input  logic [7:0]  ro_xid,
  input  logic [7:0]  ro_threshold,
  input  logic        ro_arm_missing,
  input  logic        ro_pairs_dropped,
  output logic        cand_last,          // judged word is the histogram's last
  output logic [7:0]  cand_word,          // index of the judged word
  output logic [7:0]  cand_odd,           // slot k holds bin 2k+1, else bin 2k
  output logic [63:0] cand_height,        // slot k at [8k+7:8k], 0 when empty
  output logic [7:0]  done_xid,
  output logic        done_arm_missing,
  output logic        done_pairs_dropped
);

  // The banks deliver a histogram's words on consecutive cycles, so every
  // neighbour of a word sits at a fixed depth of the window. A word is judged
  // at depth 5, once the bin after its match in the next row has arrived.
  // Each pair of neighbours shares one comparator, taken at depth 0 and
  // folded into the flags of the older word at its own depth.
  localparam int DEPTH = 6;

  // STREAM WINDOW
  logic [DEPTH-1:0][15:0][7:0] window;
  logic [DEPTH-1:0]            window_valid;
  logic [DEPTH-1:0][7:0]       window_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      window_valid <= '0;
      window_word <= '0;
    end else begin
      window[0] <= {ro_data3, ro_data2, ro_data1, ro_data0};
      window_valid[0] <= ro_valid;
      window_word[0] <= ro_word;
      window[DEPTH-1:1] <= window[DEPTH-2:0];
      window_valid[DEPTH-1:1] <= window_valid[DEPTH-2:0];
      window_word[DEPTH-1:1] <= window_word[DEPTH-2:0];
    end
  end

  // CROSSING CONTEXT
  logic [7:0] threshold;
  logic [7:0] xid;
  logic       arm_missing;
  logic       pairs_dropped;
  logic       first_word;
  logic       last_word;

  assign first_word = ro_valid && ro_word == 8'd0;
  assign last_word = window_valid[0] && window_word[0] == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      xid <= '0;
      arm_missing <= 1'b0;
      pairs_dropped <= 1'b0;
    end else if (first_word) begin
      threshold <= ro_threshold;
      xid <= ro_xid;
      arm_missing <= ro_arm_missing;
      pairs_dropped <= ro_pairs_dropped;
    end
  end

  // Kept apart because the next histogram may start while this one is judged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_xid <= '0;
      done_arm_missing <= 1'b0;
      done_pairs_dropped <= 1'b0;
    end else if (last_word) begin
      done_xid <= xid;
      done_arm_missing <= arm_missing;
      done_pairs_dropped <= pairs_dropped;
    end
  end

  // WORD POSITIONS
  logic top_row0;
  logic first_segment0;
  logic last_segment0;
  logic last_segment1;
  logic first_segment3;
  logic bottom_row3;
  logic bottom_row4;
  logic last_segment5;
  logic bottom_row5;

  assign top_row0 = window_word[0][7:2] == 6'd0;
  assign first_segment0 = window_word[0][1:0] == 2'd0;
  assign last_segment0 = window_word[0][1:0] == 2'd3;
  assign last_segment1 = window_word[1][1:0] == 2'd3;
  assign first_segment3 = window_word[3][1:0] == 2'd0;
  assign bottom_row3 = window_word[3][7:2] == 6'd63;
  assign bottom_row4 = window_word[4][7:2] == 6'd63;
  assign last_segment5 = window_word[5][1:0] == 2'd3;
  assign bottom_row5 = window_word[5][7:2] == 6'd63;

  // NEIGHBOUR COMPARISONS
  logic [15:0][7:0] newest;
  logic [15:0][7:0] above;
  logic [15:0][7:0] left_of;
  logic [15:0][7:0] above_left;
  logic [15:0][7:0] above_right;
  logic [15:0]      over_left;
  logic [15:0]      over_above;
  logic [15:0]      over_above_left;
  logic [15:0]      over_above_right;
  logic [15:0]      over_threshold;

  assign newest = window[0];
  assign above = window[4];

  for (genvar i = 0; i < 16; i++) begin : g_compare
    if (i == 0) begin : g_first
      assign left_of[i] = window[1][15];
      assign above_left[i] = window[5][15];
    end else begin : g_inner_left
      assign left_of[i] = newest[i-1];
      assign above_left[i] = above[i-1];
    end

    if (i == 15) begin : g_last
      assign above_right[i] = window[3][0];
    end else begin : g_inner_right
      assign above_right[i] = above[i+1];
    end

    assign over_left[i] = newest[i] > left_of[i];
    assign over_above[i] = newest[i] > above[i];
    assign over_above_left[i] = newest[i] > above_left[i];
    assign over_above_right[i] = newest[i] > above_right[i];
    assign over_threshold[i] = newest[i] > threshold;
  end

  // PEAK FLAGS
  // Neighbours outside the histogram are 0, so their tests pass for any bin
  // above the threshold and are masked by position here.
  logic [15:0] early;
  logic [15:0] below_ok;
  logic [15:0] flags1;
  logic [15:0] flags2;
  logic [15:0] flags3;
  logic [15:0] flags4;
  logic [15:0] flags5;
  logic [15:0] peak;

  for (genvar i = 0; i < 16; i++) begin : g_flags
    logic left_ok;
    logic up_ok;
    logic up_left_ok;
    logic up_right_ok;
    logic right_ok;
    logic below_left_ok;
    logic below_right_ok;

    if (i == 0) begin : g_first
      assign left_ok = over_left[i] || first_segment0;
      assign up_left_ok = over_above_left[i] || top_row0 || first_segment0;
      assign below_left_ok = 1'b1;
    end else begin : g_inner_left
      assign left_ok = over_left[i];
      assign up_left_ok = over_above_left[i] || top_row0;
      assign below_left_ok = !over_above_right[i-1];
    end

    if (i == 15) begin : g_last
      assign up_right_ok = over_above_right[i] || top_row0 || last_segment0;
      assign right_ok = 1'b1;
      assign below_right_ok = 1'b1;
    end else begin : g_inner_right
      assign up_right_ok = over_above_right[i] || top_row0;
      assign right_ok = !over_left[i+1];
      assign below_right_ok = !over_above_left[i+1];
    end

    assign up_ok = over_above[i] || top_row0;
    assign early[i] = window_valid[0] && over_threshold[i] && left_ok && up_ok && up_left_ok && up_right_ok && right_ok;
    assign below_ok[i] = bottom_row4 || (!over_above[i] && below_left_ok && below_right_ok);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags1 <= '0;
      flags2 <= '0;
      flags3 <= '0;
      flags4 <= '0;
      flags5 <= '0;
    end else begin
      flags1 <= early;
      flags2 <= {flags1[15] && (last_segment1 || !over_left[0]), flags1[14:0]};
      flags3 <= flags2;
      flags4 <= {flags3[15:1], flags3[0] && (first_segment3 || bottom_row3 || !over_above_right[15])};
      flags5 <= flags4 & below_ok;
    end
  end

  assign peak = {flags5[15] && (last_segment5 || bottom_row5 || !over_above_left[0]), flags5[14:0]};

  // CANDIDATES
  // No two peaks touch, so each pair of bins holds at most one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_last <= 1'b0;
      cand_word <= '0;
      cand_odd <= '0;
      cand_height <= '0;
    end else begin
      cand_last <= window_valid[5] && window_word[5] == 8'd255;
      cand_word <= window_word[5];
      for (int k = 0; k < 8; k++) begin
        cand_odd[k] <= peak[2*k+1];
        cand_height[8*k +: 8] <= ({8{peak[2*k]}} & window[5][2*k]) | ({8{peak[2*k+1]}} & window[5][2*k+1]);
      end
    end
  end

endmodule
