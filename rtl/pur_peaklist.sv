// Keeps the NPEAK highest peaks of each histogram in rank order.
module pur_peaklist
  import pur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cand_last,
  input  logic [7:0]              cand_word,
  input  logic [7:0]              cand_odd,
  input  logic [63:0]             cand_height,
  input  logic [7:0]              done_xid,
  input  logic                    done_arm_missing,
  input  logic                    done_pairs_dropped,
  input  logic                    list_take,
  output logic                    list_valid,
  output logic [NPEAK*PEAK_W-1:0] list_peaks,         // rank r at [20r+19:20r] = {z, t, height}
  output logic [7:0]              list_xid,
  output logic                    list_arm_missing,
  output logic                    list_pairs_dropped
);

  localparam int SLOTS = 8;

  // SORTED BATCH
  // Slots are in bin order, so a tie in height goes to the lower slot.
  logic [SLOTS-1:0][7:0] height;
  logic [SLOTS-1:0][2:0] rank;
  logic [SLOTS-1:0][7:0] sorted_height_next;
  logic [SLOTS-1:0][3:0] sorted_bin_next;
  logic [SLOTS-1:0][7:0] sorted_height;
  logic [SLOTS-1:0][3:0] sorted_bin;         // t[3:0]
  logic [7:0]            sorted_word;
  logic                  sorted_last;

  logic [SLOTS-1:0][SLOTS-1:0] ahead;      // [i][j]: slot i sorts before slot j

  assign height = cand_height;

  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    for (genvar j = 0; j < SLOTS; j++) begin : g_column
      if (i == j) begin : g_self
        assign ahead[i][j] = 1'b0;
      end else if (i < j) begin : g_earlier
        assign ahead[i][j] = height[i] >= height[j];
      end else begin : g_later
        assign ahead[i][j] = !ahead[j][i];
      end
    end
  end

  always_comb begin
    rank = '0;
    for (int j = 0; j < SLOTS; j++) begin
      for (int i = 0; i < SLOTS; i++) begin
        rank[j] = rank[j] + 3'(ahead[i][j]);
      end
    end
  end

  always_comb begin
    sorted_height_next = '0;
    sorted_bin_next = '0;
    for (int r = 0; r < SLOTS; r++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (rank[j] == 3'(r)) begin
          sorted_height_next[r] = sorted_height_next[r] | height[j];
          sorted_bin_next[r] = sorted_bin_next[r] | {3'(j), cand_odd[j]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_height <= '0;
      sorted_bin <= '0;
      sorted_word <= '0;
      sorted_last <= 1'b0;
    end else begin
      sorted_height <= sorted_height_next;
      sorted_bin <= sorted_bin_next;
      sorted_word <= cand_word;
      sorted_last <= cand_last;
    end
  end

  // MERGE LOOP
  // A list entry of height 0 is empty. List entries hold earlier bins than
  // the batch, so a candidate must be strictly higher to pass one.
  logic [NPEAK-1:0][PEAK_W-1:0] list;
  logic [NPEAK-1:0][PEAK_W-1:0] merged;
  logic [SLOTS-1:0][PEAK_W-1:0] batch;
  logic [NPEAK-1:0][SLOTS-1:0]  passed;      // candidate j is higher than entry i

  for (genvar j = 0; j < SLOTS; j++) begin : g_batch
    assign batch[j] = {sorted_word[7:2], sorted_word[1:0], sorted_bin[j], sorted_height[j]};
  end

  for (genvar i = 0; i < NPEAK; i++) begin : g_passed
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign passed[i][j] = sorted_height[j] > list[i][7:0];
    end
  end

  // Entry i moves down by the number of candidates that pass it, and
  // candidate j lands behind every entry that it does not pass. Exactly one
  // source lands on each position.
  for (genvar p = 0; p < NPEAK; p++) begin : g_position
    logic [SLOTS:0]   from_list;      // [k]: entry p-k lands here
    logic [SLOTS-1:0] from_batch;     // [j]: candidate j lands here

    for (genvar k = 0; k <= SLOTS; k++) begin : g_list
      if (k > p) begin : g_none
        assign from_list[k] = 1'b0;
      end else if (k == 0) begin : g_stay
        assign from_list[k] = !passed[p][0];
      end else if (k == SLOTS) begin : g_all
        assign from_list[k] = passed[p-k][SLOTS-1];
      end else begin : g_some
        assign from_list[k] = passed[p-k][k-1] && !passed[p-k][k];
      end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_batch
      if (j > p) begin : g_none
        assign from_batch[j] = 1'b0;
      end else if (j == p) begin : g_top
        assign from_batch[j] = passed[0][j];
      end else begin : g_behind
        assign from_batch[j] = passed[p-j][j] && !passed[p-j-1][j];
      end
    end

    always_comb begin
      merged[p] = '0;
      for (int k = 0; k <= SLOTS && k <= p; k++) begin
        merged[p] = merged[p] | ({PEAK_W{from_list[k]}} & list[p-k]);
      end
      for (int j = 0; j < SLOTS && j <= p; j++) begin
        merged[p] = merged[p] | ({PEAK_W{from_batch[j]}} & batch[j]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list <= '0;
    end else if (sorted_last) begin
      list <= '0;
    end else begin
      list <= merged;
    end
  end

  // HAND-OVER REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else if (sorted_last) begin
      list_valid <= 1'b1;
    end else if (list_take) begin
      list_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_peaks <= '0;
      list_xid <= '0;
      list_arm_missing <= 1'b0;
      list_pairs_dropped <= 1'b0;
    end else if (sorted_last) begin
      list_peaks <= merged;
      list_xid <= done_xid;
      list_arm_missing <= done_arm_missing;
      list_pairs_dropped <= done_pairs_dropped;
    end
  end

endmodule
