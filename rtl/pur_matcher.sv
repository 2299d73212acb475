// Matches the peaks of a crossing to its vertices and forms its records.
module pur_matcher
  import pur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    vtx_valid,
  input  logic                    vtx_last,
  input  logic [7:0]              vtx_xid,
  input  logic [3:0]              vtx_lane,
  input  logic [7:0]              vtx_z0,
  input  logic [7:0]              vtx_z1,
  input  logic [7:0]              vtx_z2,
  input  logic [7:0]              vtx_z3,
  input  logic [7:0]              vtx_t0,
  input  logic [7:0]              vtx_t1,
  input  logic [7:0]              vtx_t2,
  input  logic [7:0]              vtx_t3,
  output logic                    vtx_ready,
  input  logic                    list_valid,
  input  logic [NPEAK*PEAK_W-1:0] list_peaks,
  input  logic [7:0]              list_xid,
  input  logic                    list_arm_missing,
  input  logic                    list_pairs_dropped,
  output logic                    list_take,
  output logic                    rec_valid,
  output logic [RECORD_W-1:0]     rec_data,
  output logic                    cnt_vtx_beats_discarded,
  output logic                    cnt_vtx_frames_missing
);

  localparam int LANES = 4;
  localparam int BEAT_W = 77;           // last, xid, lane, z, t

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    SORT,
    MERGE,
    EMIT
  } state_t;

  state_t state;
  state_t state_next;
  logic   clk_gated;
  logic   gate_enable;

  // VERTEX EDGE REGISTERS
  logic                  edge_vtx_valid;
  logic                  edge_vtx_last;
  logic [7:0]            edge_vtx_xid;
  logic [3:0]            edge_vtx_lane;
  logic [LANES-1:0][7:0] edge_vtx_z;
  logic [LANES-1:0][7:0] edge_vtx_t;
  logic                  edge_vtx_ready;
  logic                  ready_seen;    // vtx_ready at the edge that loaded the edge registers
  logic                  ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_vtx_valid <= 1'b0;
      edge_vtx_last <= 1'b0;
      edge_vtx_xid <= '0;
      edge_vtx_lane <= '0;
      edge_vtx_z <= '0;
      edge_vtx_t <= '0;
      edge_vtx_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      edge_vtx_valid <= vtx_valid;
      edge_vtx_last <= vtx_last;
      edge_vtx_xid <= vtx_xid;
      edge_vtx_lane <= vtx_lane;
      edge_vtx_z <= {vtx_z3, vtx_z2, vtx_z1, vtx_z0};
      edge_vtx_t <= {vtx_t3, vtx_t2, vtx_t1, vtx_t0};
      edge_vtx_ready <= ready_next;
      ready_seen <= edge_vtx_ready;
    end
  end

  assign vtx_ready = edge_vtx_ready;

  // CLOCK GATE
  logic record_valid;

  assign gate_enable = state != IDLE || record_valid || list_valid;

  pur_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // CROSSING
  logic [NPEAK-1:0][PEAK_W-1:0] peaks;
  logic [7:0]                   crossing_xid;
  logic                         arm_missing;
  logic                         pairs_dropped;
  logic                         vtx_missing;
  logic [3:0]                   beat_count;
  logic                         load;

  assign load = state == IDLE && list_valid;
  assign list_take = load;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      peaks <= '0;
      crossing_xid <= '0;
      arm_missing <= 1'b0;
      pairs_dropped <= 1'b0;
    end else if (load) begin
      peaks <= list_peaks;
      crossing_xid <= list_xid;
      arm_missing <= list_arm_missing;
      pairs_dropped <= list_pairs_dropped;
    end
  end

  // BEAT SOURCE
  // A registered vtx_ready lets one more beat in after the frame closes, so
  // up to two beats of a newer crossing are held: the one that closed the
  // frame early and the one behind it. They are judged again, oldest first,
  // when the next list is loaded, and vtx_ready stays low until they are.
  logic [BEAT_W-1:0]      edge_beat;
  logic [1:0][BEAT_W-1:0] held;
  logic [1:0]             held_count;
  logic [1:0]             held_count_next;
  logic                   edge_taken;
  logic                   collecting;
  logic                   replay;
  logic [BEAT_W-1:0]      beat;
  logic                   beat_present;
  logic                   beat_last;
  logic [7:0]             beat_xid;
  logic [3:0]             beat_lane;
  logic [LANES-1:0][7:0]  beat_z;
  logic [LANES-1:0][7:0]  beat_t;

  assign edge_beat = {edge_vtx_last, edge_vtx_xid, edge_vtx_lane, edge_vtx_z, edge_vtx_t};
  assign edge_taken = edge_vtx_valid && ready_seen;
  assign collecting = state == COLLECT;
  assign beat = replay ? held[0] : edge_beat;
  assign beat_present = replay || edge_taken;
  assign {beat_last, beat_xid, beat_lane, beat_z, beat_t} = beat;

  // BEAT JUDGEMENT
  logic [7:0] xid_offset;
  logic       beat_same;
  logic       beat_older;
  logic       beat_newer;
  logic       accept;
  logic       discard;
  logic       frame_end;
  logic       close_missing;
  logic       push;
  logic       pop;

  assign xid_offset = beat_xid - crossing_xid;
  assign beat_same = xid_offset == 8'd0;
  assign beat_older = xid_offset[7];
  assign beat_newer = !beat_same && !beat_older;
  assign accept = collecting && beat_present && beat_same;
  assign discard = beat_present && (beat_older || (beat_same && !collecting));
  assign frame_end = accept && (beat_last || beat_count == 4'd15);
  assign close_missing = collecting && !frame_end && ((beat_present && beat_newer) || list_valid);
  assign push = edge_taken && !replay && beat_newer;
  assign pop = replay && !beat_newer;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (push) begin
      held[held_count[0]] <= edge_beat;
    end else if (pop) begin
      held[0] <= held[1];
    end
  end

  assign held_count_next = held_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      vtx_missing <= 1'b0;
    end else if (load) begin
      beat_count <= '0;
      vtx_missing <= 1'b0;
    end else begin
      if (accept) begin
        beat_count <= beat_count + 4'd1;
      end
      if (close_missing) begin
        vtx_missing <= 1'b1;
      end
    end
  end

  // CONTROL
  // The last beat's distances are sorted in SORT and merged in MERGE.
  logic emit_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (list_valid) begin
          state_next = COLLECT;
        end
      end
      COLLECT: begin
        if (frame_end || close_missing) begin
          state_next = SORT;
        end
      end
      SORT: begin
        state_next = MERGE;
      end
      MERGE: begin
        state_next = EMIT;
      end
      default: begin
        if (emit_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign ready_next = state_next == COLLECT && held_count_next == 2'd0;

  // The replay select is registered with the state, so that the distance
  // stage starts at a flip-flop and not at the state decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      held_count <= '0;
      replay <= 1'b0;
      cnt_vtx_beats_discarded <= 1'b0;
      cnt_vtx_frames_missing <= 1'b0;
    end else begin
      state <= state_next;
      held_count <= held_count_next;
      replay <= state_next == COLLECT && held_count_next != 2'd0;
      cnt_vtx_beats_discarded <= discard;
      cnt_vtx_frames_missing <= close_missing;
    end
  end

  // DISTANCE STAGE
  logic [NPEAK-1:0][LANES-1:0][7:0] distance;
  logic [3:0]                       distance_lane;
  logic [3:0]                       distance_beat;

  for (genvar p = 0; p < NPEAK; p++) begin : g_distance
    logic [7:0] centre_z;
    logic [7:0] centre_t;

    assign centre_z = {peaks[p][19:14], 2'b10};
    assign centre_t = {peaks[p][13:8], 2'b10};

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [7:0] offset_z;
      logic [7:0] offset_t;
      logic [8:0] sum;

      assign offset_z = beat_z[l] > centre_z ? beat_z[l] - centre_z : centre_z - beat_z[l];
      assign offset_t = beat_t[l] > centre_t ? beat_t[l] - centre_t : centre_t - beat_t[l];
      assign sum = {1'b0, offset_z} + {1'b0, offset_t};

      always_ff @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
          distance[p][l] <= '0;
        end else begin
          distance[p][l] <= sum[8] ? 8'hFF : sum[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      distance_lane <= '0;
      distance_beat <= '0;
    end else begin
      distance_lane <= beat_lane & {LANES{accept}};
      distance_beat <= beat_count;
    end
  end

  // LANE SORT
  // Valid lanes go first, so the best lane is valid when any lane is and
  // the next one when two are, for every peak alike.
  logic       sorted_best_valid;
  logic       sorted_next_valid;
  logic [3:0] sorted_beat;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      sorted_best_valid <= 1'b0;
      sorted_next_valid <= 1'b0;
      sorted_beat <= '0;
    end else begin
      sorted_best_valid <= distance_lane != 4'd0;
      sorted_next_valid <= (distance_lane & (distance_lane - 4'd1)) != 4'd0;
      sorted_beat <= distance_beat;
    end
  end

  // KEPT CANDIDATES
  // The first candidate of a peak is always its first free one, so the
  // greedy step compares the first candidates only.
  logic [NPEAK-1:0]      first_valid;
  logic [NPEAK-1:0][7:0] first_distance;
  logic [NPEAK-1:0][5:0] first_vertex;
  logic [NPEAK-1:0]      second_valid;
  logic [NPEAK-1:0][7:0] second_distance;
  logic [NPEAK-1:0][5:0] second_vertex;
  logic                  emitting;
  logic [5:0]            win_vertex;
  logic [NPEAK-1:0]      first_hit;
  logic [5:0]            record_vertex;

  assign emitting = state == EMIT;

  for (genvar p = 0; p < NPEAK; p++) begin : g_kept
    logic [LANES-1:0][LANES-1:0] ahead;         // [a][b]: lane a goes before lane b
    logic [LANES-1:0]            pick_best;
    logic [LANES-1:0]            pick_next;
    logic [7:0]                  pick_best_distance;
    logic [1:0]                  pick_best_lane;
    logic [7:0]                  pick_next_distance;
    logic [1:0]                  pick_next_lane;
    logic [7:0]                  best_distance;
    logic [1:0]                  best_lane;
    logic [7:0]                  next_distance;
    logic [1:0]                  next_lane;
    logic [5:0]                  best_vertex;
    logic [5:0]                  next_vertex;
    logic                        first_stays;
    logic                        second_stays;
    logic                        first_follows;
    logic                        new_first_valid;
    logic [7:0]                  new_first_distance;
    logic [5:0]                  new_first_vertex;
    logic                        new_second_valid;
    logic [7:0]                  new_second_distance;
    logic [5:0]                  new_second_vertex;
    logic                        second_lost;

    // Best two lanes of the beat, a tie to the lower lane
    for (genvar a = 0; a < LANES; a++) begin : g_row
      for (genvar b = 0; b < LANES; b++) begin : g_column
        if (a == b) begin : g_self
          assign ahead[a][b] = 1'b0;
        end else if (a < b) begin : g_lower
          assign ahead[a][b] = goes_before(distance_lane[a], distance[p][a], distance_lane[b], distance[p][b]);
        end else begin : g_higher
          assign ahead[a][b] = !ahead[b][a];
        end
      end
    end

    always_comb begin
      for (int b = 0; b < LANES; b++) begin
        logic [1:0] count;
        count = '0;
        for (int a = 0; a < LANES; a++) begin
          count = count + 2'(ahead[a][b]);
        end
        pick_best[b] = count == 2'd0;
        pick_next[b] = count == 2'd1;
      end
    end

    always_comb begin
      pick_best_distance = '0;
      pick_best_lane = '0;
      pick_next_distance = '0;
      pick_next_lane = '0;
      for (int l = 0; l < LANES; l++) begin
        pick_best_distance = pick_best_distance | ({8{pick_best[l]}} & distance[p][l]);
        pick_best_lane = pick_best_lane | ({2{pick_best[l]}} & 2'(l));
        pick_next_distance = pick_next_distance | ({8{pick_next[l]}} & distance[p][l]);
        pick_next_lane = pick_next_lane | ({2{pick_next[l]}} & 2'(l));
      end
    end

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        best_distance <= '0;
        best_lane <= '0;
        next_distance <= '0;
        next_lane <= '0;
      end else begin
        best_distance <= pick_best_distance;
        best_lane <= pick_best_lane;
        next_distance <= pick_next_distance;
        next_lane <= pick_next_lane;
      end
    end

    assign best_vertex = {sorted_beat, best_lane};
    assign next_vertex = {sorted_beat, next_lane};

    // Merge with the kept pair, whose vertices are earlier
    assign first_stays = goes_before(first_valid[p], first_distance[p], sorted_best_valid, best_distance);
    assign second_stays = goes_before(second_valid[p], second_distance[p], sorted_best_valid, best_distance);
    assign first_follows = goes_before(first_valid[p], first_distance[p], sorted_next_valid, next_distance);

    always_comb begin
      if (first_stays) begin
        new_first_valid = first_valid[p];
        new_first_distance = first_distance[p];
        new_first_vertex = first_vertex[p];
        if (second_stays) begin
          new_second_valid = second_valid[p];
          new_second_distance = second_distance[p];
          new_second_vertex = second_vertex[p];
        end else begin
          new_second_valid = sorted_best_valid;
          new_second_distance = best_distance;
          new_second_vertex = best_vertex;
        end
      end else begin
        new_first_valid = sorted_best_valid;
        new_first_distance = best_distance;
        new_first_vertex = best_vertex;
        if (first_follows) begin
          new_second_valid = first_valid[p];
          new_second_distance = first_distance[p];
          new_second_vertex = first_vertex[p];
        end else begin
          new_second_valid = sorted_next_valid;
          new_second_distance = next_distance;
          new_second_vertex = next_vertex;
        end
      end
    end

    // Exclusion update: a first candidate that names the winner's vertex
    // gives way to the second. A second that names it is dropped a cycle
    // later, from the record stage, which is in time because the two
    // candidates of a peak never name the same vertex. A peak that is done
    // or holds no candidate may take the update too, and so may every peak
    // after an unmatched record (vertex 0, no head left), which changes
    // nothing that is read again.
    assign second_lost = record_valid && second_vertex[p] == record_vertex;

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        first_valid[p] <= 1'b0;
        second_valid[p] <= 1'b0;
      end else if (load) begin
        first_valid[p] <= 1'b0;
        second_valid[p] <= 1'b0;
      end else if (emitting) begin
        if (first_hit[p]) begin
          first_valid[p] <= second_valid[p] && !second_lost;
          second_valid[p] <= 1'b0;
        end else if (second_lost) begin
          second_valid[p] <= 1'b0;
        end
      end else begin
        first_valid[p] <= new_first_valid;
        second_valid[p] <= new_second_valid;
      end
    end

    // Distances and vertices count only under their valid bits, so they
    // need no load of their own.
    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        first_distance[p] <= '0;
        first_vertex[p] <= '0;
        second_distance[p] <= '0;
        second_vertex[p] <= '0;
      end else if (emitting) begin
        if (first_hit[p]) begin
          first_distance[p] <= second_distance[p];
          first_vertex[p] <= second_vertex[p];
        end
      end else begin
        first_distance[p] <= new_first_distance;
        first_vertex[p] <= new_first_vertex;
        second_distance[p] <= new_second_distance;
        second_vertex[p] <= new_second_vertex;
      end
    end
  end

  // GREEDY STEP
  // Every head is compared with every other, and ties go to the better rank.
  // The first vertices are compared with each other beside the distances,
  // so the winner marks the peaks that share its vertex directly.
  logic [NPEAK-1:0]            done;
  logic [NPEAK-1:0]            head;
  logic                        any_head;
  logic [NPEAK-1:0][NPEAK-1:0] beats;       // [p][q]: head p wins against head q
  logic [NPEAK-1:0][NPEAK-1:0] shared;      // [p][q]: first candidates of p and q name one vertex
  logic [NPEAK-1:0]            win;

  assign head = ~done & first_valid;
  assign any_head = head != '0;

  for (genvar p = 0; p < NPEAK; p++) begin : g_head
    for (genvar q = 0; q < NPEAK; q++) begin : g_other
      if (p == q) begin : g_self
        assign beats[p][q] = 1'b1;
        assign shared[p][q] = 1'b1;
      end else if (p < q) begin : g_better
        assign beats[p][q] = first_distance[p] <= first_distance[q];
        assign shared[p][q] = first_vertex[p] == first_vertex[q];
      end else begin : g_worse
        assign beats[p][q] = !beats[q][p];
        assign shared[p][q] = shared[q][p];
      end
    end
    assign win[p] = head[p] && &(beats[p] | ~head);
    assign first_hit[p] = (win & shared[p]) != '0;
  end

  always_comb begin
    win_vertex = '0;
    for (int p = 0; p < NPEAK; p++) begin
      win_vertex = win_vertex | ({6{win[p]}} & first_vertex[p]);
    end
  end

  // RECORD CHOICE
  // Once no head is left, the unmatched peaks follow in rank order.
  logic [NPEAK-1:0] pending;
  logic [NPEAK-1:0] lowest;
  logic [NPEAK-1:0] chosen;
  logic             final_record;

  assign pending = ~done;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < NPEAK; p++) begin
      lowest[p] = pending[p] && !seen;
      seen = seen || pending[p];
    end
  end

  assign chosen = any_head ? win : lowest;

  // The record is the last when at most one peak is pending, whichever wins,
  // so the winner stays out of the state path.
  assign final_record = (pending & ~lowest) == '0;
  assign emit_last = emitting && final_record;

  // Slots past the end of the list start as done.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      done <= '1;
    end else if (load) begin
      done <= ~list_peak_valid(list_peaks);
    end else if (emitting) begin
      done <= done | chosen;
    end
  end

  // RECORD STAGE
  // The choice is registered and the record formed a cycle later, which
  // keeps the peak mux out of the greedy step. No chosen peak means an
  // empty crossing.
  logic [NPEAK-1:0]  record_chosen;
  logic              record_matched;
  logic              record_last;
  logic              record_empty;
  logic [PEAK_W-1:0] chosen_peak;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      record_chosen <= '0;
      record_matched <= 1'b0;
      record_vertex <= '0;
      record_last <= 1'b0;
    end else if (emitting) begin
      record_chosen <= chosen;
      record_matched <= any_head;
      record_vertex <= win_vertex;
      record_last <= final_record;
    end
  end

  assign record_empty = record_chosen == '0;

  always_comb begin
    chosen_peak = '0;
    for (int p = 0; p < NPEAK; p++) begin
      chosen_peak = chosen_peak | ({PEAK_W{record_chosen[p]}} & peaks[p]);
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (record_valid) begin
      rec_data <= {crossing_xid, record_last, record_empty, record_matched, chosen_peak, record_vertex, vtx_missing, pairs_dropped, arm_missing};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      record_valid <= emitting;
      rec_valid <= record_valid;
    end
  end

  // An empty candidate goes last, and a tie goes to the earlier vertex (a).
  function automatic logic goes_before(input logic a_valid, input logic [7:0] a_distance, input logic b_valid, input logic [7:0] b_distance);
    goes_before = a_valid ? !b_valid || a_distance <= b_distance : !b_valid;
  endfunction

  function automatic logic [NPEAK-1:0] list_peak_valid(input logic [NPEAK*PEAK_W-1:0] entries);
    for (int p = 0; p < NPEAK; p++) begin
      list_peak_valid[p] = entries[PEAK_W*p +: 8] != 8'd0;
    end
  endfunction

endmodule
