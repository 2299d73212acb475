// Pair generator: slot controller for the crossings and sequencer of the pair groups.
module pur_pairgen (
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

  input  logic [7:0]  threshold,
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
  output logic [8:0]  cnt_pairs_dropped
);

  // Slot cycles at which the crossing's steps take place
  localparam logic [8:0] CYCLE_LOAD = 9'd2;
  localparam logic [8:0] CYCLE_SEQUENCE = 9'd15;
  localparam logic [8:0] CYCLE_WINDOW_FIRST = 9'd20;
  localparam logic [8:0] CYCLE_WINDOW_LAST = 9'd247;
  localparam logic [8:0] CYCLE_DROPPED = 9'd248;
  localparam logic [8:0] CYCLE_HOLD = 9'd249;
  localparam logic [8:0] CYCLE_END = 9'd255;

  // The sweep after reset runs as a slot without a crossing, started two cycles before slot cycle 0 so
  // that its hold zone covers the sofs of reset cycles 251 to 257.
  localparam logic [8:0] CYCLE_SWEEP = 9'h1FE;

  // Slot
  logic        slot_run;
  logic        slot_crossing;
  logic [8:0]  slot_cycle;             // slot cycle of the beats judged now
  logic        held;
  logic        idle;
  logic        hold_zone;
  logic        slot_end;
  logic        pending;
  logic [7:0]  pending_xid;
  logic        start_event;

  // Judgement of the sofs
  logic        create_a;
  logic        create_b;
  logic        create;
  logic [7:0]  create_xid;
  logic        awaited_a;
  logic        awaited_b;
  logic        beside_a;               // B's sof in the cycle in which A's opens a crossing
  logic        join_a;
  logic        join_b;
  logic        discard_a;
  logic        discard_b;

  // Arm window of the newest crossing
  logic        window_open;
  logic        window_for_b;
  logic [2:0]  window_age;
  logic [7:0]  window_xid;
  logic        miss_a;
  logic        miss_b;
  logic        good_a;
  logic        good_b;

  // Crossing in its fill slot
  logic [7:0]  fill_xid;
  logic [7:0]  fill_threshold;
  logic        fill_arm_missing;
  logic        fill_dropped;
  logic        pipe_on;
  logic [8:0]  pairs;
  logic [8:0]  dropped;

  // Sequencer
  logic        sequence_load;
  logic        sequence_active;
  logic [3:0]  sequence_i;
  logic [1:0]  sequence_k;
  logic [3:0]  last_i;
  logic [1:0]  last_k;
  logic [3:0]  last_lanes;
  logic [3:0]  lanes;

  // ==== JUDGEMENT ====

  assign idle = !slot_run;
  assign hold_zone = slot_run && slot_cycle >= CYCLE_HOLD && slot_cycle <= CYCLE_END;

  // Arm A wins when both sofs of a new crossing arrive together, and arm B is then judged against it.
  assign create_a = beat_sof_a && (idle || (hold_zone && !held));
  assign create_b = beat_sof_b && !beat_sof_a && (idle || (hold_zone && !held));
  assign create = create_a || create_b;
  assign create_xid = beat_sof_a ? beat_xid_a : beat_xid_b;

  // The other arm's first sof in its window is judged, and it joins when its xid matches.
  assign awaited_a = beat_sof_a && window_open && !window_for_b;
  assign awaited_b = beat_sof_b && window_open && window_for_b;
  assign join_a = awaited_a && beat_xid_a == window_xid;
  assign beside_a = create_a && beat_sof_b;
  assign join_b = (awaited_b && beat_xid_b == window_xid) || (beside_a && beat_xid_b == beat_xid_a);

  assign take_a = create_a || join_a;
  assign take_b = create_b || join_b;
  assign discard_a = beat_sof_a && !take_a;
  assign discard_b = beat_sof_b && !take_b;
  assign crossing_new = create;

  // The awaited arm is missing when its window ends without a sof or its sof has another xid.
  assign miss_a = window_open && !window_for_b && !join_a && (awaited_a || window_age == 3'd7);
  assign miss_b = !join_b && (awaited_b || beside_a || (window_open && window_for_b && window_age == 3'd7));

  // ==== SLOT ====

  assign slot_end = slot_run && slot_cycle == CYCLE_END;
  assign pending = held || (create && !idle);
  assign pending_xid = held ? window_xid : create_xid;
  assign start_event = (create && idle) || (slot_run && slot_crossing && slot_cycle == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      slot_run <= 1'b1;
      slot_crossing <= 1'b0;
      slot_cycle <= CYCLE_SWEEP;
      held <= 1'b0;
      fill_xid <= '0;
    end else begin
      if (create && idle) begin
        slot_run <= 1'b1;
        slot_crossing <= 1'b1;
        slot_cycle <= 9'd1;
        fill_xid <= create_xid;
      end else if (slot_end) begin
        sweeping <= 1'b0;
        slot_run <= pending;
        slot_crossing <= pending;
        slot_cycle <= 9'd0;
        fill_xid <= pending_xid;
      end else if (slot_run) begin
        slot_cycle <= slot_cycle + 9'd1;
      end
      if (slot_end) begin
        held <= 1'b0;
      end else if (create && !idle) begin
        held <= 1'b1;
      end
    end
  end

  // ==== ARM WINDOW ====

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_for_b <= 1'b0;
      window_age <= '0;
      window_xid <= '0;
      good_a <= 1'b0;
      good_b <= 1'b0;
    end else begin
      if (create) begin
        window_open <= !beside_a;
        window_for_b <= create_a;
        window_age <= 3'd1;
        window_xid <= create_xid;
      end else if (window_open) begin
        window_open <= !awaited_a && !awaited_b && window_age != 3'd7;
        window_age <= window_age + 3'd1;
      end
      good_a <= (good_a && !create) || frame_done_a;
      good_b <= (good_b && !create) || frame_done_b;
    end
  end

  // ==== CROSSING STEPS ====

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      settings_load <= 1'b0;
      fill_start <= 1'b0;
      pipe_on <= 1'b0;
      fill_window <= 1'b0;
      swap <= 1'b0;
      swap_copy <= 1'b0;
      fill_copy <= 1'b0;
    end else begin
      slot_start <= start_event;
      settings_load <= slot_crossing && slot_cycle == CYCLE_LOAD;
      fill_start <= sequence_load;
      pipe_on <= slot_crossing && slot_cycle >= CYCLE_SEQUENCE - 9'd1 && slot_cycle < CYCLE_WINDOW_LAST;
      fill_window <= slot_crossing && slot_cycle >= CYCLE_WINDOW_FIRST - 9'd1 && slot_cycle < CYCLE_WINDOW_LAST;
      swap <= slot_end && slot_crossing;
      if (slot_end && slot_crossing) begin
        swap_copy <= fill_copy;
        fill_copy <= !fill_copy;
      end
    end
  end

  assign slot_xid = fill_xid;

  // Crossing context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_threshold <= '0;
      fill_arm_missing <= 1'b0;
      fill_dropped <= 1'b0;
      ro_xid <= '0;
      ro_threshold <= '0;
      ro_arm_missing <= 1'b0;
      ro_pairs_dropped <= 1'b0;
    end else begin
      if (settings_load) begin
        fill_threshold <= threshold;
      end
      if (sequence_load) begin
        fill_arm_missing <= !good_a || !good_b;
      end
      if (slot_crossing && slot_cycle == CYCLE_DROPPED) begin
        fill_dropped <= dropped != 9'd0;
      end
      if (slot_end && slot_crossing) begin
        ro_xid <= fill_xid;
        ro_threshold <= fill_threshold;
        ro_arm_missing <= fill_arm_missing;
        ro_pairs_dropped <= fill_dropped;
      end
    end
  end

  // ==== SEQUENCER ====

  // Every frame of the crossing has ended by slot cycle 14, so the hit counts are final here.
  assign sequence_load = slot_crossing && slot_cycle == CYCLE_SEQUENCE;

  always_ff @(posedge clk) begin
    if (sequence_load) begin
      last_i <= 4'(hit_count_a - 5'd1);
      last_k <= 2'((hit_count_b - 5'd1) >> 2);
      pairs <= 9'(hit_count_a * hit_count_b);
      case (hit_count_b[1:0])
        2'd1: last_lanes <= 4'b0001;
        2'd2: last_lanes <= 4'b0011;
        2'd3: last_lanes <= 4'b0111;
        default: last_lanes <= 4'b1111;
      endcase
    end
  end

  // The router's stall stops the gated clock of the sequencer, the binner and the router's input.
  pur_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_on && !stall),
    .test_enable (scan_en),
    .clk_gated   (clk_pipe)
  );

  assign lanes = (sequence_k == last_k) ? last_lanes : 4'b1111;

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_i <= '0;
      sequence_k <= '0;
      read_valid <= '0;
    end else begin
      read_valid <= sequence_active ? lanes : 4'd0;
      if (sequence_load) begin
        sequence_active <= hit_count_a != 5'd0 && hit_count_b != 5'd0;
        sequence_i <= '0;
        sequence_k <= '0;
      end else if (sequence_active) begin
        if (sequence_k == last_k) begin
          sequence_k <= '0;
          sequence_i <= sequence_i + 4'd1;
          sequence_active <= sequence_i != last_i;
        end else begin
          sequence_k <= sequence_k + 2'd1;
        end
      end
    end
  end

  assign read_index_a = sequence_i;
  assign read_index_b = sequence_k;

  // ==== COUNTERS ====

  assign dropped = pairs - fill_accounted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_crossings <= 1'b0;
      cnt_frame_err_a <= 1'b0;
      cnt_frame_err_b <= 1'b0;
      cnt_frames_discarded <= '0;
      cnt_pairs_dropped <= '0;
    end else begin
      cnt_crossings <= start_event;
      cnt_frame_err_a <= frame_error_a || miss_a;
      cnt_frame_err_b <= frame_error_b || miss_b;
      cnt_frames_discarded <= {1'b0, discard_a} + {1'b0, discard_b};
      cnt_pairs_dropped <= (slot_crossing && slot_cycle == CYCLE_DROPPED) ? dropped : 9'd0;
    end
  end

endmodule
