// Bin router: merges a group's pairs into word updates and issues one update a bank a cycle.
module pur_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_pipe,

  input  logic [3:0]  pair_valid,
  input  logic [3:0]  pair_in_window,
  input  logic [23:0] pair_z,           // pair p at [6p+5:6p]
  input  logic [23:0] pair_t,

  input  logic        fill_start,
  input  logic        fill_window,
  input  logic        fill_copy,
  output logic        stall,
  output logic [8:0]  fill_accounted,

  output logic [3:0]  update_valid,     // bank b at bit b
  output logic        update_copy,
  output logic [31:0] update_word,      // bank b at [8b+7:8b]
  output logic [47:0] update_increment, // bank b at [12b+11:12b]

  output logic [2:0]  cnt_pairs_out_of_window
);

  localparam int PAIRS = 4;
  localparam int BANKS = 4;
  localparam int LANES = 4;

  // Merge of the group at the binner's output
  logic [PAIRS-1:0]      binned;
  logic [PAIRS-1:0][9:0] key;
  logic [PAIRS-1:0][PAIRS-1:0] same;
  logic [PAIRS-1:0]      leader;
  logic [PAIRS-1:0][1:0] rank;
  logic [PAIRS-1:0][11:0] increment;
  logic [PAIRS-1:0][2:0] weight;
  logic [2:0]            rank_seen;
  logic [1:0]            last_rank;
  logic [PAIRS-1:0][2:0] settled;
  logic [2:0]            outside;

  // Group held for issue
  logic                  group_valid;
  logic [PAIRS-1:0]      group_leader;
  logic [PAIRS-1:0][1:0] group_bank;
  logic [PAIRS-1:0][7:0] group_word;
  logic [PAIRS-1:0][1:0] group_rank;
  logic [PAIRS-1:0][11:0] group_increment;
  logic [1:0]            group_last_rank;
  logic [PAIRS-1:0][2:0] group_settled;  // pairs settled in each issue cycle of the group
  logic [2:0]            group_outside;

  logic                  issue;
  logic [1:0]            step;
  logic [BANKS-1:0][PAIRS-1:0] pick;
  logic [BANKS-1:0][7:0] pick_word;
  logic [BANKS-1:0][11:0] pick_increment;

  // ==== MERGE ====

  // The leader of a word is its first pair in B hit order. Its lane increments count every pair of
  // that word, and its rank orders the leaders of one bank.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      binned[p] = pair_valid[p] && pair_in_window[p];
      key[p] = {pair_z[6*p +: 6], pair_t[6*p+2 +: 4]};
    end
    for (int p = 0; p < PAIRS; p++) begin
      for (int q = 0; q < PAIRS; q++) begin
        same[p][q] = binned[p] && binned[q] && key[p] == key[q];
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      leader[p] = binned[p];
      for (int q = 0; q < p; q++) begin
        if (same[p][q]) begin
          leader[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      rank[p] = 2'd0;
      for (int q = 0; q < p; q++) begin
        if (leader[q] && pair_t[6*q+2 +: 2] == pair_t[6*p+2 +: 2]) begin
          rank[p] = rank[p] + 2'd1;
        end
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      increment[p] = '0;
      weight[p] = '0;
      for (int r = p; r < PAIRS; r++) begin
        if (same[r][p]) begin
          weight[p] = weight[p] + 3'd1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (same[r][p] && pair_t[6*r +: 2] == lane[1:0]) begin
            increment[p][3*lane +: 3] = increment[p][3*lane +: 3] + 3'd1;
          end
        end
      end
    end
  end

  // Issue cycles of the group and the pairs that each of them settles
  always_comb begin
    rank_seen = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (leader[p]) begin
        rank_seen = rank_seen | {rank[p] == 2'd3, rank[p] >= 2'd2, rank[p] >= 2'd1};
      end
    end
    if (rank_seen[2]) begin
      last_rank = 2'd3;
    end else if (rank_seen[1]) begin
      last_rank = 2'd2;
    end else if (rank_seen[0]) begin
      last_rank = 2'd1;
    end else begin
      last_rank = 2'd0;
    end
    outside = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_valid[p] && !pair_in_window[p]) begin
        outside = outside + 3'd1;
      end
    end
    for (int m = 0; m < PAIRS; m++) begin
      settled[m] = (m == 0) ? outside : 3'd0;
      for (int p = 0; p < PAIRS; p++) begin
        if (leader[p] && rank[p] == m[1:0]) begin
          settled[m] = settled[m] + weight[p];
        end
      end
    end
  end

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |pair_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    group_leader <= leader;
    group_rank <= rank;
    group_increment <= increment;
    group_last_rank <= last_rank;
    group_settled <= settled;
    group_outside <= outside;
    for (int p = 0; p < PAIRS; p++) begin
      group_bank[p] <= pair_t[6*p+2 +: 2];
      group_word[p] <= {pair_z[6*p +: 6], pair_t[6*p+4 +: 2]};
    end
  end

  // ==== ISSUE ====

  // The group stays while a bank has updates left, and the pipeline behind it stops with it.
  assign issue = fill_window && group_valid;
  assign stall = issue && step != group_last_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (stall) begin
      step <= step + 2'd1;
    end else begin
      step <= '0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pick_word[b] = '0;
      pick_increment[b] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        pick[b][p] = group_leader[p] && group_bank[p] == b[1:0] && group_rank[p] == step;
        if (pick[b][p]) begin
          pick_word[b] = pick_word[b] | group_word[p];
          pick_increment[b] = pick_increment[b] | group_increment[p];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_copy <= 1'b0;
      fill_accounted <= '0;
      cnt_pairs_out_of_window <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        update_valid[b] <= issue && |pick[b];
      end
      update_copy <= fill_copy;
      if (fill_start) begin
        fill_accounted <= '0;
      end else if (issue) begin
        fill_accounted <= fill_accounted + {6'd0, group_settled[step]};
      end
      cnt_pairs_out_of_window <= (issue && step == 2'd0) ? group_outside : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      update_word[8*b +: 8] <= pick_word[b];
      update_increment[12*b +: 12] <= pick_increment[b];
    end
  end

endmodule
