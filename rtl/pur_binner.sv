// Pair binner: time difference and sum of each pair, window tests and bins.
module pur_binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_pipe,

  input  logic        settings_load,
  input  logic [15:0] zlo,
  input  logic [3:0]  zshift,
  input  logic [13:0] tlo,
  input  logic [3:0]  tshift,

  input  logic [3:0]  read_valid,
  input  logic [11:0] time_a,
  input  logic [47:0] time_b,          // B hit of pair p at [12p+11:12p]

  output logic [3:0]  pair_valid,
  output logic [3:0]  pair_in_window,
  output logic [23:0] pair_z,          // pair p at [6p+5:6p]
  output logic [23:0] pair_t
);

  localparam int PAIRS = 4;

  // Window settings of the crossing
  logic [15:0] crossing_zlo;
  logic [3:0]  crossing_zshift;
  logic [13:0] crossing_tlo;
  logic [3:0]  crossing_tshift;
  logic [15:0] z_above;                // dt - ZLO bits that put z past 63
  logic [13:0] t_above;

  // Distance from the lower window edges
  logic [3:0]  offset_valid;
  logic [PAIRS-1:0][16:0] z_offset;    // dt - ZLO, two's complement
  logic [PAIRS-1:0][14:0] t_offset;    // sum - TLO, two's complement

  logic [PAIRS-1:0][15:0] z_shifted;
  logic [PAIRS-1:0][13:0] t_shifted;
  logic [PAIRS-1:0]       z_inside;
  logic [PAIRS-1:0]       t_inside;

  // ==== SETTINGS ====

  always_ff @(posedge clk) begin
    if (settings_load) begin
      crossing_zlo <= zlo;
      crossing_zshift <= zshift;
      crossing_tlo <= tlo;
      crossing_tshift <= tshift;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      z_above[bit_index] = bit_index >= int'(crossing_zshift) + 6;
    end
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      t_above[bit_index] = bit_index >= int'(crossing_tshift) + 6;
    end
  end

  // ==== DIFFERENCE AND SUM ====

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= '0;
    end else begin
      offset_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int p = 0; p < PAIRS; p++) begin
      z_offset[p] <= {5'd0, time_a} - {5'd0, time_b[12*p +: 12]} - {crossing_zlo[15], crossing_zlo};
      t_offset[p] <= {3'd0, time_a} + {3'd0, time_b[12*p +: 12]} - {1'd0, crossing_tlo};
    end
  end

  // ==== WINDOWS AND BINS ====

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      z_shifted[p] = z_offset[p][15:0] >> crossing_zshift;
      t_shifted[p] = t_offset[p][13:0] >> crossing_tshift;
      z_inside[p] = !z_offset[p][16] && (z_offset[p][15:0] & z_above) == 16'd0;
      t_inside[p] = !t_offset[p][14] && (t_offset[p][13:0] & t_above) == 14'd0;
    end
  end

  always_ff @(posedge clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_in_window[p] <= z_inside[p] && t_inside[p];
      pair_z[6*p +: 6] <= z_shifted[p][5:0];
      pair_t[6*p +: 6] <= t_shifted[p][5:0];
    end
  end

endmodule
