`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 40;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_SHIFTS = 4096;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        hita_sof = 1'b0;
  logic        hita_eof = 1'b0;
  logic [7:0]  hita_xid = '0;
  logic [1:0]  hita_valid = '0;
  logic [11:0] hita_time0 = '0;
  logic [11:0] hita_time1 = '0;
  logic [1:0]  hita_plane0 = '0;
  logic [1:0]  hita_plane1 = '0;
  logic        hitb_sof = 1'b0;
  logic        hitb_eof = 1'b0;
  logic [7:0]  hitb_xid = '0;
  logic [1:0]  hitb_valid = '0;
  logic [11:0] hitb_time0 = '0;
  logic [11:0] hitb_time1 = '0;
  logic [1:0]  hitb_plane0 = '0;
  logic [1:0]  hitb_plane1 = '0;
  logic        vtx_valid = 1'b0;
  wire         vtx_ready;
  logic        vtx_last = 1'b0;
  logic [7:0]  vtx_xid = '0;
  logic [3:0]  vtx_lane = '0;
  logic [7:0]  vtx_z0 = '0;
  logic [7:0]  vtx_z1 = '0;
  logic [7:0]  vtx_z2 = '0;
  logic [7:0]  vtx_z3 = '0;
  logic [7:0]  vtx_t0 = '0;
  logic [7:0]  vtx_t1 = '0;
  logic [7:0]  vtx_t2 = '0;
  logic [7:0]  vtx_t3 = '0;
  wire         res_valid;
  wire  [39:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  dundee_pur dut (.*);

  // SHIFT CLOCK
  // The tester drives both clock ports in phase. The second pass lets clk_core lag clk_reg by a quarter
  // period, as a clock tree may, which only the lockup latch at the end of the clk_reg part survives.
  int core_lag_ns = 0;

  initial begin
    #(PERIOD_NS / 2);
    forever begin
      clk_reg = 1'b1;
      if (core_lag_ns > 0) #(core_lag_ns);
      clk_core = 1'b1;
      #(PERIOD_NS / 2 - core_lag_ns);
      clk_reg = 1'b0;
      if (core_lag_ns > 0) #(core_lag_ns);
      clk_core = 1'b0;
      #(PERIOD_NS / 2 - core_lag_ns);
    end
  end

  // PATTERN
  // Every chain gets its own 31-bit LFSR sequence, so a bit that arrives one place early or late, or on
  // the wrong chain, shows as a mismatch.
  int length [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][MAX_SHIFTS];
  int errors;
  int checked;

  function automatic void make_patterns(int count, int seed);
    bit [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234567 * (chain + 1) + seed;
      for (int index = 0; index < count; index++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[chain][index] = state[0];
      end
    end
  endfunction

  // Inputs change and scan_out is strobed on the falling edge of clk_core. After rising edge k, a chain of
  // length L shows the bit that was applied ahead of edge k - L + 1.
  task automatic shift_pass(string name);
    int pass_errors;
    pass_errors = 0;
    for (int edge_index = 1; edge_index <= shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index - 1];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = edge_index - length[chain];
        if (source >= 0) begin
          checked++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            pass_errors++;
            if (pass_errors <= 10) begin
              $display("%s: chain %0d shift %0d: scan_out %b, expected bit %0d = %b", name, chain, edge_index,
                       scan_out[chain], source, pattern[chain][source]);
            end
          end
        end
      end
    end
    $display("%s: %0d bits wrong", name, pass_errors);
    errors += pass_errors;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), value) || value <= 0) begin
        $error("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = 2 * longest + EXTRA_BITS;
    if (shifts > MAX_SHIFTS) begin
      $error("SCAN FAIL chains of %0d flip-flops need %0d shifts, more than %0d", longest, shifts, MAX_SHIFTS);
      $finish;
    end
    errors = 0;
    checked = 0;

    // Reset through the test-mode bypass, released ahead of the first shift edge.
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // CLOCKS IN PHASE
    make_patterns(shifts, 31'h5a5a);
    shift_pass("in phase");

    // CORE CLOCK LATE
    core_lag_ns = PERIOD_NS / 4;
    make_patterns(shifts, 31'h0f0f0);
    @(negedge clk_core);
    shift_pass("clk_core late");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits through in each pass", chain, length[chain],
               shifts - length[chain] + 1);
    end
    if (errors) begin
      $error("SCAN FAIL %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("SCAN PASS %0d bits checked", checked);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 20000);
    $error("SCAN FAIL watchdog");
    $finish;
  end

endmodule
