// Histogram bank: read-modify-write on the fill copy, readout and clear on the other.
module pur_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        update_valid,
  input  logic        update_copy,
  input  logic [7:0]  update_word,
  input  logic [11:0] update_increment,  // lane l at [3l+2:3l]

  input  logic        swap,
  input  logic        swap_copy,

  output logic        ro_valid,
  output logic [7:0]  ro_word,
  output logic [31:0] ro_data
);

  localparam int LANES = 4;

  // Fill pipeline: address at the macro, data in flight, data captured and sum written
  logic        in_valid;
  logic        in_copy;
  logic [7:0]  in_word;
  logic [11:0] in_increment;
  logic        wait_valid;
  logic        wait_copy;
  logic [7:0]  wait_word;
  logic [11:0] wait_increment;
  logic        modify_valid;
  logic        modify_copy;
  logic [7:0]  modify_word;
  logic [11:0] modify_increment;
  logic        wait_hit_last;
  logic        wait_hit_prior;
  logic        take_last;             // one-hot choice of the value to add to
  logic        take_prior;
  logic [1:0]  take_copy;

  // Sums written at the last two edges
  logic        last_valid;
  logic [7:0]  last_word;
  logic [31:0] last_data;
  logic [31:0] prior_data;

  logic [31:0] base;
  logic [31:0] sum;
  logic [LANES-1:0][8:0] lane_total;

  // Readout: address at the macro, clear one edge later, data captured
  logic        sweep;
  logic        ro_active;
  logic [7:0]  ro_count;
  logic        ro_copy;
  logic        ro_read;
  logic [1:0]  clear_enable;
  logic [7:0]  clear_word;
  logic        clear_valid;
  logic        clear_copy;
  logic        fetch_valid;
  logic [7:0]  fetch_word;
  logic        fetch_copy;

  // Macro ports, one entry per copy
  logic [1:0]  fill_read;
  logic [1:0]  fill_write;
  logic [1:0]  read_enable;
  logic [1:0][7:0]  read_addr;
  logic [1:0][31:0] read_data;
  logic [1:0]  write_enable;
  logic [1:0][7:0]  write_addr;
  logic [1:0][31:0] write_data;

  // ==== FILL ====

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      wait_valid <= 1'b0;
      modify_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      in_valid <= update_valid;
      wait_valid <= in_valid;
      modify_valid <= wait_valid;
      last_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_copy <= update_copy;
    in_word <= update_word;
    in_increment <= update_increment;
    wait_copy <= in_copy;
    wait_word <= in_word;
    wait_increment <= in_increment;
    modify_copy <= wait_copy;
    modify_word <= wait_word;
    modify_increment <= wait_increment;
    last_word <= modify_word;
    last_data <= sum;
    prior_data <= last_data;
  end

  // Forwarding compare
  // A read misses the writes of its own edge and the next one. Both are still held in the last and
  // prior registers when its data is captured, so the choice is made a cycle early and registered.
  assign wait_hit_last = modify_valid && modify_word == wait_word;
  assign wait_hit_prior = last_valid && last_word == wait_word;

  always_ff @(posedge clk) begin
    take_last <= wait_hit_last;
    take_prior <= !wait_hit_last && wait_hit_prior;
    take_copy[0] <= !wait_hit_last && !wait_hit_prior && !wait_copy;
    take_copy[1] <= !wait_hit_last && !wait_hit_prior && wait_copy;
  end

  // Saturating add
  always_comb begin
    base = ({32{take_last}} & last_data)
           | ({32{take_prior}} & prior_data)
           | ({32{take_copy[0]}} & read_data[0])
           | ({32{take_copy[1]}} & read_data[1]);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total[lane] = {1'b0, base[8*lane +: 8]} + {6'd0, modify_increment[3*lane +: 3]};
      sum[8*lane +: 8] = lane_total[lane][8] ? 8'hFF : lane_total[lane][7:0];
    end
  end

  // ==== READOUT AND SWEEP ====

  // After reset the counter runs once as the sweep, which clears both copies without a readout.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      ro_active <= 1'b1;
      ro_count <= '0;
      ro_copy <= 1'b0;
    end else if (swap) begin
      ro_active <= 1'b1;
      ro_count <= '0;
      ro_copy <= swap_copy;
    end else if (ro_active) begin
      ro_count <= ro_count + 8'd1;
      if (ro_count == 8'd255) begin
        sweep <= 1'b0;
        ro_active <= 1'b0;
      end
    end
  end

  assign ro_read = ro_active && !sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_enable <= '0;
      clear_valid <= 1'b0;
      fetch_valid <= 1'b0;
      ro_valid <= 1'b0;
      ro_word <= '0;
    end else begin
      clear_enable[0] <= sweep || (ro_read && !ro_copy);
      clear_enable[1] <= sweep || (ro_read && ro_copy);
      clear_valid <= ro_read;
      fetch_valid <= clear_valid;
      ro_valid <= fetch_valid;
      ro_word <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    clear_word <= ro_count;
    clear_copy <= ro_copy;
    fetch_word <= clear_word;
    fetch_copy <= clear_copy;
    ro_data <= read_data[fetch_copy];
  end

  // ==== COPIES ====

  // Every access carries its own copy tag, so the fill and the readout never meet on one macro.
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      fill_read[copy] = in_valid && in_copy == copy[0];
      fill_write[copy] = modify_valid && modify_copy == copy[0];
      read_enable[copy] = fill_read[copy] || (ro_read && ro_copy == copy[0]);
      read_addr[copy] = fill_read[copy] ? in_word : ro_count;
      write_enable[copy] = fill_write[copy] || clear_enable[copy];
      write_addr[copy] = fill_write[copy] ? modify_word : clear_word;
      write_data[copy] = fill_write[copy] ? sum : 32'd0;
    end
  end

  pur_sram_2p u_copy0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0])
  );

  pur_sram_2p u_copy1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1])
  );

  // ==== CHECKS ====

  // The case equality lets the unknown state before reset pass in a four-state simulation.
  always_ff @(posedge clk) begin
    assert ((fill_read[0] && ro_read && !ro_copy) !== 1'b1);
    assert ((fill_read[1] && ro_read && ro_copy) !== 1'b1);
    assert ((fill_write[0] && clear_enable[0]) !== 1'b1);
    assert ((fill_write[1] && clear_enable[1]) !== 1'b1);
  end

endmodule
