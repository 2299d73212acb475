// Hit ingress of one arm: pin registers, framing checks and the hit buffer.
module pur_ingress #(
  parameter int READ_LANES = 1,
  localparam int INDEX_WIDTH = (READ_LANES == 4) ? 2 : 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_sof,
  input  logic        hit_eof,
  input  logic [7:0]  hit_xid,
  input  logic [1:0]  hit_valid,
  input  logic [11:0] hit_time0,
  input  logic [1:0]  hit_plane0,
  input  logic [11:0] hit_time1,
  input  logic [1:0]  hit_plane1,

  input  logic        settings_load,
  input  logic [47:0] offset,           // plane p at [12p+11:12p]

  output logic        beat_sof,
  output logic [7:0]  beat_xid,
  input  logic        take,
  input  logic        crossing_new,
  output logic        frame_done,
  output logic        frame_error,
  output logic [4:0]  hit_count,

  input  logic        clk_pipe,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [12*READ_LANES-1:0] read_time  // lane j holds entry READ_LANES * read_index + j
);

  localparam int ENTRIES = 16;

  // Pin registers
  logic        edge_sof;
  logic        edge_eof;
  logic [7:0]  edge_xid;
  logic [1:0]  edge_valid;
  logic [11:0] edge_time0;
  logic [1:0]  edge_plane0;
  logic [11:0] edge_time1;
  logic [1:0]  edge_plane1;

  // Beat judged by the slot controller
  logic        beat_eof;
  logic [1:0]  beat_valid;
  logic [13:0] beat_hit0;              // plane, time
  logic [13:0] beat_hit1;

  // Frame state
  logic        writing;
  logic [2:0]  beats;                  // beats taken so far in the frame
  logic [4:0]  count;
  logic        start;
  logic        continuing;
  logic        store;
  logic        overrun;
  logic [4:0]  base;
  logic [3:0]  position0;
  logic [3:0]  position1;

  // Buffer
  logic [ENTRIES-1:0] write0;
  logic [ENTRIES-1:0] write1;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0][13:0] entry;
  logic [47:0] crossing_offset;
  logic [READ_LANES-1:0][13:0] picked;

  // ==== PINS ====

  // The two pin stages have no reset. They match the two flops of the reset synchronizer, so the sof of
  // the first cycle after reset reaches the slot controller and nothing sampled in reset is judged.
  always_ff @(posedge clk) begin
    edge_sof <= hit_sof;
    edge_eof <= hit_eof;
    edge_xid <= hit_xid;
    edge_valid <= hit_valid;
    edge_time0 <= hit_time0;
    edge_plane0 <= hit_plane0;
    edge_time1 <= hit_time1;
    edge_plane1 <= hit_plane1;
  end

  always_ff @(posedge clk) begin
    beat_sof <= edge_sof;
    beat_eof <= edge_eof;
    beat_xid <= edge_xid;
    beat_valid <= edge_valid;
    beat_hit0 <= {edge_plane0, edge_time0};
    beat_hit1 <= {edge_plane1, edge_time1};
  end

  // ==== FRAMING ====

  assign start = beat_sof && take;
  assign continuing = !beat_sof && writing;
  assign store = start || continuing;
  assign overrun = continuing && !beat_eof && beats == 3'd7;
  assign frame_done = store && beat_eof;
  assign frame_error = (beat_sof && writing) || overrun;

  assign base = start ? 5'd0 : count;
  assign position0 = base[3:0];
  assign position1 = base[3:0] + {3'd0, beat_valid[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      beats <= '0;
      count <= '0;
    end else begin
      writing <= store && !beat_eof && !overrun;
      if (start) begin
        beats <= 3'd1;
      end else if (continuing) begin
        beats <= beats + 3'd1;
      end
      if (overrun) begin
        count <= '0;
      end else if (store) begin
        count <= base + {4'd0, beat_valid[0]} + {4'd0, beat_valid[1]};
      end else if (crossing_new || frame_error) begin
        count <= '0;
      end
    end
  end

  assign hit_count = count;

  // ==== HIT BUFFER ====

  // Each entry has its own clock gate, which is cheaper than a hold multiplexer on its 14 flops.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign write0[e] = store && beat_valid[0] && position0 == e;
    assign write1[e] = store && beat_valid[1] && position1 == e;

    pur_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0[e] || write1[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk[e])
    );

    logic [13:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write0[e] ? beat_hit0 : beat_hit1;
    end

    assign entry[e] = stored;
  end

  // ==== READ PORT ====

  always_ff @(posedge clk) begin
    if (settings_load) begin
      crossing_offset <= offset;
    end
  end

  always_comb begin
    for (int lane = 0; lane < READ_LANES; lane++) begin
      picked[lane] = entry[READ_LANES * int'(read_index) + lane];
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int lane = 0; lane < READ_LANES; lane++) begin
      read_time[12*lane +: 12] <= picked[lane][11:0] + crossing_offset[12*picked[lane][13:12] +: 12];
    end
  end

endmodule
