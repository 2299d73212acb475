// Register port, settings and event counters.
module pur_regs
  import pur_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_reg_n,       // the core reset, released on clk_reg
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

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

  output logic [47:0] offset_a,
  output logic [47:0] offset_b,
  output logic [15:0] zlo,
  output logic [3:0]  zshift,
  output logic [13:0] tlo,
  output logic [3:0]  tshift,
  output logic [7:0]  threshold
);

  // ADDRESSES
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_COMMIT = 6'h02;
  localparam logic [5:0] ADDR_OFFSET_A = 6'h08;
  localparam logic [5:0] ADDR_OFFSET_B = 6'h0C;
  localparam logic [5:0] ADDR_ZLO = 6'h10;
  localparam logic [5:0] ADDR_ZSHIFT = 6'h11;
  localparam logic [5:0] ADDR_TLO = 6'h12;
  localparam logic [5:0] ADDR_TSHIFT = 6'h13;
  localparam logic [5:0] ADDR_THRESHOLD = 6'h14;
  localparam logic [5:0] ADDR_COUNTERS = 6'h20;

  localparam logic [7:0] BLOCK_CODE = 8'hD5;
  localparam int PLANES = 4;

  // COUNTER INDICES
  localparam int CNT_CROSSINGS = 0;
  localparam int CNT_FRAME_ERR_A = 1;
  localparam int CNT_FRAME_ERR_B = 2;
  localparam int CNT_FRAMES_DISCARDED = 3;
  localparam int CNT_PAIRS_OUT_OF_WINDOW = 4;
  localparam int CNT_PAIRS_DROPPED = 5;
  localparam int CNT_VTX_BEATS_DISCARDED = 6;
  localparam int CNT_VTX_FRAMES_MISSING = 7;
  localparam int CNT_RECORDS = 8;
  localparam int COUNTERS = 9;

  // SETTINGS RESET VALUES
  localparam logic [15:0] ZLO_RESET = 16'hFF00;
  localparam logic [3:0] ZSHIFT_RESET = 4'd3;
  localparam logic [13:0] TLO_RESET = 14'd0;
  localparam logic [3:0] TSHIFT_RESET = 4'd7;
  localparam logic [7:0] THRESHOLD_RESET = 8'd2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE,
    PORT_WAKE,
    PORT_SETTLE
  } port_state_t;

  port_state_t port_state;
  logic        request_level;        // to the core, through u_request_sync
  logic        ack_rst_n;
  logic        ack_seen;
  logic        ack_low;
  logic        edge_enable;
  logic        clk_edge;
  logic        hold_wr;              // held for the core, no reset
  logic [5:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        edge_ack;
  logic [15:0] edge_rdata;

  logic        request_seen;
  logic        core_ack;             // to the port, through u_ack_sync
  logic [15:0] core_rdata;           // held for the port, no reset
  logic        access;
  logic        write;
  logic [15:0] read_value;

  logic [PLANES-1:0][11:0] shadow_offset_a;
  logic [PLANES-1:0][11:0] shadow_offset_b;
  logic [15:0] shadow_zlo;
  logic [3:0]  shadow_zshift;
  logic [13:0] shadow_tlo;
  logic [3:0]  shadow_tshift;
  logic [7:0]  shadow_threshold;

  logic [PLANES-1:0][11:0] next_offset_a;
  logic [PLANES-1:0][11:0] next_offset_b;
  logic [15:0] next_zlo;
  logic [3:0]  next_zshift;
  logic [13:0] next_tlo;
  logic [3:0]  next_tshift;
  logic [7:0]  next_threshold;

  logic [PLANES-1:0][11:0] active_offset_a;
  logic [PLANES-1:0][11:0] active_offset_b;
  logic [15:0] active_zlo;
  logic [3:0]  active_zshift;
  logic [13:0] active_tlo;
  logic [3:0]  active_tshift;
  logic [7:0]  active_threshold;

  logic [7:0]  commit_xid;
  logic        commit_pending;
  logic        commit_applied;
  logic [7:0]  status_xid;
  logic [7:0]  commit_distance;
  logic        commit_write;
  logic        apply;

  logic        settings_enable;
  logic        clk_settings;

  logic [COUNTERS-1:0][8:0]  increment;
  logic [COUNTERS-1:0][15:0] count;

  // ==== REGISTER CLOCK ====

  // A core reset clears the acknowledge synchronizer at once, so that an acknowledge raised before the
  // reset never reaches the port, and releases it on clk_reg, after which it sees only an acknowledge
  // of an access performed after the reset. That cleared acknowledge changes at any moment, so each use
  // of it has one element of its own to sample it: the latch of u_edge_gate for the request level, reg_ack
  // and reg_rdata, and ack_low for the return to idle. Every other flip-flop of the port follows reg_ack.
  assign ack_rst_n = rst_reg_n && rst_core_reg_n;

  pur_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (ack_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Reset leaves the port in PORT_WAKE and PORT_SETTLE until ack_low holds a sampled value, so that an
  // access which the core took before the reset is seen to finish before a new one is taken.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      port_state <= PORT_WAKE;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (edge_ack) begin
            port_state <= PORT_RELEASE;
          end
        end
        PORT_RELEASE: begin
          if (!edge_ack && ack_low) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_WAKE: begin
          port_state <= PORT_SETTLE;
        end
        default: begin                   // PORT_SETTLE and unused codes
          port_state <= PORT_RELEASE;
        end
      endcase
    end
  end

  // The core's acknowledge seen low, from the second edge after the reset's release
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ack_low <= 1'b0;
    end else begin
      ack_low <= !ack_seen && port_state != PORT_WAKE && port_state != PORT_SETTLE;
    end
  end

  // The request level, reg_ack and reg_rdata change only at an edge of their gated clock. The request
  // rises when the port takes reg_req. It falls with the rise of reg_ack and the read data, at the edge
  // that sees the acknowledge, so that a core reset after reg_ack finds no request to perform again.
  // reg_ack falls at the first edge that sees reg_req low.
  assign edge_enable = (port_state == PORT_IDLE && reg_req) ||
                       (port_state == PORT_REQUEST && !edge_ack && ack_seen) || (edge_ack && !reg_req);

  pur_clock_gate u_edge_gate (
    .clk         (clk_reg),
    .enable      (edge_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_edge)
  );

  always_ff @(posedge clk_edge or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      edge_ack <= 1'b0;
      edge_rdata <= '0;
    end else if (port_state == PORT_IDLE) begin
      request_level <= 1'b1;
    end else begin
      request_level <= 1'b0;
      edge_ack <= !edge_ack;
      if (!edge_ack) begin
        edge_rdata <= core_rdata;
      end
    end
  end

  // Request holding registers
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req) begin
      hold_wr <= reg_wr;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  assign reg_ack = edge_ack;
  assign reg_rdata = edge_rdata;

  // ==== CORE CLOCK ====

  pur_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // The access is performed in the single cycle in which the request is seen and not yet acknowledged.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  assign access = request_seen && !core_ack;
  assign write = access && hold_wr;

  // Read data holding register
  always_ff @(posedge clk_core) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (hold_addr)
      ADDR_ID: read_value = {BLOCK_CODE, 8'(NPEAK)};
      ADDR_STATUS: read_value = {status_xid, 5'd0, commit_pending, commit_applied, sweeping};
      ADDR_COMMIT: read_value = {8'd0, commit_xid};
      ADDR_ZLO: read_value = shadow_zlo;
      ADDR_ZSHIFT: read_value = {12'd0, shadow_zshift};
      ADDR_TLO: read_value = {2'd0, shadow_tlo};
      ADDR_TSHIFT: read_value = {12'd0, shadow_tshift};
      ADDR_THRESHOLD: read_value = {8'd0, shadow_threshold};
      default: begin
        for (int plane = 0; plane < PLANES; plane++) begin
          if (hold_addr == ADDR_OFFSET_A + 6'(plane)) begin
            read_value = {4'd0, shadow_offset_a[plane]};
          end
          if (hold_addr == ADDR_OFFSET_B + 6'(plane)) begin
            read_value = {4'd0, shadow_offset_b[plane]};
          end
        end
        for (int index = 0; index < COUNTERS; index++) begin
          if (hold_addr == ADDR_COUNTERS + 6'(index)) begin
            read_value = count[index];
          end
        end
      end
    endcase
  end

  // SHADOW SET WRITES
  always_comb begin
    next_offset_a = shadow_offset_a;
    next_offset_b = shadow_offset_b;
    next_zlo = shadow_zlo;
    next_zshift = shadow_zshift;
    next_tlo = shadow_tlo;
    next_tshift = shadow_tshift;
    next_threshold = shadow_threshold;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (write && hold_addr == ADDR_OFFSET_A + 6'(plane)) begin
        next_offset_a[plane] = hold_wdata[11:0];
      end
      if (write && hold_addr == ADDR_OFFSET_B + 6'(plane)) begin
        next_offset_b[plane] = hold_wdata[11:0];
      end
    end
    if (write && hold_addr == ADDR_ZLO) begin
      next_zlo = hold_wdata;
    end
    if (write && hold_addr == ADDR_ZSHIFT) begin
      next_zshift = hold_wdata[3:0];
    end
    if (write && hold_addr == ADDR_TLO) begin
      next_tlo = hold_wdata[13:0];
    end
    if (write && hold_addr == ADDR_TSHIFT) begin
      next_tshift = hold_wdata[3:0];
    end
    if (write && hold_addr == ADDR_THRESHOLD) begin
      next_threshold = hold_wdata[7:0];
    end
  end

  // COMMIT
  // A commit is judged at a slot start on the crossing number held before that cycle, so a COMMIT write in
  // the same cycle waits for the next slot start. A settings write in the applying cycle is part of the set.
  assign commit_distance = slot_xid - commit_xid;
  assign apply = slot_start && commit_pending && commit_distance < 8'd128;
  assign commit_write = write && hold_addr == ADDR_COMMIT;

  // SETTINGS CLOCK GATE
  // The gate also opens while the core is in reset. A reset that is low from the first instant makes no
  // edge, and the gated flip-flops would then keep their start values in simulation.
  assign settings_enable = write || apply || !rst_core_n;

  pur_clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_settings)
  );

  // Shadow set
  always_ff @(posedge clk_settings or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_offset_a <= '0;
      shadow_offset_b <= '0;
      shadow_zlo <= ZLO_RESET;
      shadow_zshift <= ZSHIFT_RESET;
      shadow_tlo <= TLO_RESET;
      shadow_tshift <= TSHIFT_RESET;
      shadow_threshold <= THRESHOLD_RESET;
    end else begin
      shadow_offset_a <= next_offset_a;
      shadow_offset_b <= next_offset_b;
      shadow_zlo <= next_zlo;
      shadow_zshift <= next_zshift;
      shadow_tlo <= next_tlo;
      shadow_tshift <= next_tshift;
      shadow_threshold <= next_threshold;
    end
  end

  // Active set
  always_ff @(posedge clk_settings or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active_offset_a <= '0;
      active_offset_b <= '0;
      active_zlo <= ZLO_RESET;
      active_zshift <= ZSHIFT_RESET;
      active_tlo <= TLO_RESET;
      active_tshift <= TSHIFT_RESET;
      active_threshold <= THRESHOLD_RESET;
    end else if (apply) begin
      active_offset_a <= next_offset_a;
      active_offset_b <= next_offset_b;
      active_zlo <= next_zlo;
      active_zshift <= next_zshift;
      active_tlo <= next_tlo;
      active_tshift <= next_tshift;
      active_threshold <= next_threshold;
    end
  end

  // Commit state
  always_ff @(posedge clk_settings or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_xid <= '0;
      commit_pending <= 1'b0;
      commit_applied <= 1'b0;
      status_xid <= '0;
    end else begin
      if (commit_write) begin
        commit_xid <= hold_wdata[7:0];
        commit_pending <= 1'b1;
      end else if (apply) begin
        commit_pending <= 1'b0;
      end
      if (apply) begin
        commit_applied <= 1'b1;
        status_xid <= slot_xid;
      end
    end
  end

  assign offset_a = active_offset_a;
  assign offset_b = active_offset_b;
  assign zlo = active_zlo;
  assign zshift = active_zshift;
  assign tlo = active_tlo;
  assign tshift = active_tshift;
  assign threshold = active_threshold;

  // COUNTERS
  assign increment[CNT_CROSSINGS] = 9'(cnt_crossings);
  assign increment[CNT_FRAME_ERR_A] = 9'(cnt_frame_err_a);
  assign increment[CNT_FRAME_ERR_B] = 9'(cnt_frame_err_b);
  assign increment[CNT_FRAMES_DISCARDED] = 9'(cnt_frames_discarded);
  assign increment[CNT_PAIRS_OUT_OF_WINDOW] = 9'(cnt_pairs_out_of_window);
  assign increment[CNT_PAIRS_DROPPED] = cnt_pairs_dropped;
  assign increment[CNT_VTX_BEATS_DISCARDED] = 9'(cnt_vtx_beats_discarded);
  assign increment[CNT_VTX_FRAMES_MISSING] = 9'(cnt_vtx_frames_missing);
  assign increment[CNT_RECORDS] = 9'(cnt_records);

  // A clear keeps the increment of its own cycle, so no event is lost.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [16:0] total;
    logic        clear;

    assign total = {1'b0, count[index]} + 17'(increment[index]);
    assign clear = write && hold_addr == ADDR_COUNTERS + 6'(index);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count[index] <= '0;
      end else if (clear) begin
        count[index] <= 16'(increment[index]);
      end else if (total[16]) begin
        count[index] <= '1;
      end else begin
        count[index] <= total[15:0];
      end
    end
  end

endmodule
