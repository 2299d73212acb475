`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 7.2727;
  localparam real REG_PERIOD_NS = 24.97;
  localparam int SWEEP_CYCLES = 260;
  localparam int RECORD_WAIT_CYCLES = 1500;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        hita_sof = 1'b0;
  logic        hita_eof;
  logic [7:0]  hita_xid;
  logic [1:0]  hita_valid;
  logic [11:0] hita_time0;
  logic [11:0] hita_time1;
  logic [1:0]  hita_plane0;
  logic [1:0]  hita_plane1;
  logic        hitb_sof = 1'b0;
  logic        hitb_eof;
  logic [7:0]  hitb_xid;
  logic [1:0]  hitb_valid;
  logic [11:0] hitb_time0;
  logic [11:0] hitb_time1;
  logic [1:0]  hitb_plane0;
  logic [1:0]  hitb_plane1;
  logic        vtx_valid = 1'b0;
  logic        vtx_ready;
  logic        vtx_last;
  logic [7:0]  vtx_xid;
  logic [3:0]  vtx_lane;
  logic [7:0]  vtx_z0;
  logic [7:0]  vtx_z1;
  logic [7:0]  vtx_z2;
  logic [7:0]  vtx_z3;
  logic [7:0]  vtx_t0;
  logic [7:0]  vtx_t1;
  logic [7:0]  vtx_t2;
  logic [7:0]  vtx_t3;
  logic        res_valid;
  logic [39:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_wr;
  logic [5:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dundee_pur dut (.*);

  // CLOCKS
  // Asynchronous to each other, the register clock drifting against the core clock.
  initial forever #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2) clk_reg = !clk_reg;
  end

  // CONTROL OUTPUTS
  // Once a reset has acted, the handshake and test outputs must be known at every falling edge, and
  // the data outputs whenever their valid or acknowledge is high.
  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int records = 0;
  int reads = 0;

  task automatic check_outputs(string clock);
    if (!checking) return;
    checks++;
    if ($isunknown({vtx_ready, res_valid, reg_ack, scan_out})
        || (res_valid === 1'b1 && $isunknown(res_data)) || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("%0.1f ns at %s: vtx_ready %b res_valid %b reg_ack %b scan_out %b res_data %h reg_rdata %h", $realtime,
                 clock, vtx_ready, res_valid, reg_ack, scan_out, res_data, reg_rdata);
      end
    end
  endtask

  always @(negedge clk_core) check_outputs("clk_core");
  always @(negedge clk_reg) check_outputs("clk_reg");
  always @(posedge clk_core) begin
    if (res_valid === 1'b1) begin
      records++;
      $display("record %h at %0.1f ns", res_data, $realtime);
    end
  end

  // IDLE INPUTS
  // Every input that the interface ignores is driven unknown, so that nothing ignored can reach a
  // control output.
  task automatic idle_hits();
    {hita_sof, hitb_sof} = 2'b00;
    {hita_eof, hita_valid, hita_xid, hita_time0, hita_time1, hita_plane0, hita_plane1} = 'x;
    {hitb_eof, hitb_valid, hitb_xid, hitb_time0, hitb_time1, hitb_plane0, hitb_plane1} = 'x;
  endtask

  task automatic idle_vertex();
    vtx_valid = 1'b0;
    {vtx_last, vtx_xid, vtx_lane, vtx_z0, vtx_z1, vtx_z2, vtx_z3, vtx_t0, vtx_t1, vtx_t2, vtx_t3} = 'x;
  endtask

  task automatic idle_register();
    reg_req = 1'b0;
    {reg_wr, reg_addr, reg_wdata} = 'x;
  endtask

  // TRAFFIC
  // One crossing: two beats of two hits on each arm, close in time so that the pairs share a bin and make
  // a peak, then one vertex beat offered until it is taken.
  task automatic crossing(logic [7:0] xid, logic [11:0] base);
    @(negedge clk_core);
    {hita_sof, hita_eof, hita_xid, hita_valid} = {2'b10, xid, 2'b11};
    {hita_time0, hita_plane0, hita_time1, hita_plane1} = {base, 2'd0, base + 12'd1, 2'd1};
    {hitb_sof, hitb_eof, hitb_xid, hitb_valid} = {2'b10, xid, 2'b11};
    {hitb_time0, hitb_plane0, hitb_time1, hitb_plane1} = {base, 2'd0, base + 12'd2, 2'd2};
    @(negedge clk_core);
    {hita_sof, hita_eof, hita_valid} = {2'b01, 2'b11};
    {hita_time0, hita_plane0, hita_time1, hita_plane1} = {base + 12'd1, 2'd2, base, 2'd3};
    {hitb_sof, hitb_eof, hitb_valid} = {2'b01, 2'b11};
    {hitb_time0, hitb_plane0, hitb_time1, hitb_plane1} = {base + 12'd3, 2'd1, base + 12'd1, 2'd3};
    @(negedge clk_core);
    idle_hits();
  endtask

  task automatic vertex_frame(logic [7:0] xid);
    @(negedge clk_core);
    vtx_valid = 1'b1;
    {vtx_last, vtx_xid, vtx_lane} = {1'b1, xid, 4'b0011};
    {vtx_z0, vtx_t0, vtx_z1, vtx_t1} = {8'd126, 8'd62, 8'd40, 8'd20};
    {vtx_z2, vtx_t2, vtx_z3, vtx_t3} = '0;
    do @(posedge clk_core); while (vtx_ready !== 1'b1);
    @(negedge clk_core);
    idle_vertex();
  endtask

  task automatic register_access(logic write, logic [5:0] address, logic [15:0] data);
    int wait_cycles;
    @(negedge clk_reg);
    {reg_wr, reg_addr, reg_wdata} = {write, address, data};
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $error("XPROP FAIL no acknowledge at address %h", address);
    end
    reads++;
    idle_register();
    while (reg_ack !== 1'b0 && wait_cycles < 400) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
  endtask

  task automatic reset_both();
    {rst_core_n, rst_reg_n} = 2'b00;
    repeat (4) @(negedge clk_reg);
    checking = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  initial begin
    idle_hits();
    idle_vertex();
    idle_register();

    // Both resets fall from high ahead of the first clock edge, so every asynchronous reset sees an edge
    // and no assertion samples the unknown start.
    #1;
    reset_both();

    // REGISTERS AND TWO CROSSINGS
    fork
      begin
        register_access(1'b0, 6'h00, 16'h0000);
        register_access(1'b1, 6'h14, 16'h0001);
        register_access(1'b1, 6'h02, 16'h0002);
        register_access(1'b0, 6'h01, 16'h0000);
      end
      begin
        repeat (SWEEP_CYCLES) @(negedge clk_core);
        crossing(8'd1, 12'd1000);
        repeat (300) @(negedge clk_core);
        crossing(8'd2, 12'd1400);
      end
      begin
        repeat (SWEEP_CYCLES) @(negedge clk_core);
        vertex_frame(8'd1);
        vertex_frame(8'd2);
      end
    join
    repeat (RECORD_WAIT_CYCLES) @(negedge clk_core);

    // CORE RESET IN MID-TRAFFIC
    fork
      begin
        crossing(8'd3, 12'd1200);
        repeat (100) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (20) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      register_access(1'b0, 6'h20, 16'h0000);
    join
    repeat (50) @(negedge clk_core);
    register_access(1'b0, 6'h28, 16'h0000);

    if (records == 0) begin
      $error("XPROP FAIL no record left the block, so the traffic did not reach the outputs");
    end
    if (unknowns) begin
      $error("XPROP FAIL %0d of %0d samples with an unknown control output", unknowns, checks);
    end else begin
      $display("XPROP PASS %0d samples, %0d record cycles, %0d register accesses", checks, records, reads);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $error("XPROP FAIL watchdog");
    $finish;
  end

endmodule
