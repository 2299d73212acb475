`timescale 1ns/1ps

// Directed test of register writes that meet a core reset. The first sweep writes a setting or COMMIT and
// lowers rst_core_n a chosen number of core cycles after reg_req rises, for a short or a long reset, then
// reads the register back once the core is out of reset. The second sweep lowers it 0 to 25 ns after the
// clk_reg edge at which reg_ack rose, for 0.5 to 12 ns. The interface specification, section Resets:
// no reg_ack rises at a clk_reg edge that sees the core in reset; a write acknowledged before the reset
// completes, and the reset then returns the register to its reset value; any other write waits and is
// performed after the reset, so it reads back. Every access's reg_ack must also fall at the first clk_reg
// edge that sees reg_req low.
module reg_reset_tb;

  localparam real REG_PERIOD_NS = 24.97;
  localparam int SWEEP_CYCLES = 300;
  localparam int LAST_DELAY = 20;          // core cycles from reg_req to the reset, 0 to this
  localparam int ACK_LIMIT = 200;          // clk_reg cycles to wait for reg_ack
  localparam int MAX_ERRORS = 20;

  real core_period_ns = 7.2727;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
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
  logic        vtx_ready;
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
  logic        res_valid;
  logic [39:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dundee_pur dut (.*);

  // CLOCKS
  // Asynchronous to each other, the register clock drifting against the core clock.
  initial begin
    if (!$value$plusargs("core_period=%f", core_period_ns))
      core_period_ns = 7.2727;
    forever #(core_period_ns / 2) clk_core = !clk_core;
  end
  initial begin
    #3.1;
    forever #(REG_PERIOD_NS / 2) clk_reg = !clk_reg;
  end

  // REGISTERS UNDER TEST
  // Address, the bits that the register keeps, and its reset value
  typedef struct {
    string       name;
    logic [5:0]  addr;
    logic [15:0] mask;
    logic [15:0] reset;
  } register_t;

  register_t settings[$];
  register_t commit_register;

  initial begin
    settings.push_back('{"OFFSET_A0", 6'h08, 16'h0FFF, 16'h0000});
    settings.push_back('{"OFFSET_A2", 6'h0A, 16'h0FFF, 16'h0000});
    settings.push_back('{"OFFSET_B1", 6'h0D, 16'h0FFF, 16'h0000});
    settings.push_back('{"OFFSET_B3", 6'h0F, 16'h0FFF, 16'h0000});
    settings.push_back('{"ZLO", 6'h10, 16'hFFFF, 16'hFF00});
    settings.push_back('{"ZSHIFT", 6'h11, 16'h000F, 16'h0003});
    settings.push_back('{"TLO", 6'h12, 16'h3FFF, 16'h0000});
    settings.push_back('{"TSHIFT", 6'h13, 16'h000F, 16'h0007});
    settings.push_back('{"THRESHOLD", 6'h14, 16'h00FF, 16'h0002});
    commit_register = '{"COMMIT", 6'h02, 16'h00FF, 16'h0000};
  end

  // THE RULE AT EVERY clk_reg EDGE
  // The core reset as each rising edge of clk_reg sees it, and reg_ack after that edge
  int errors = 0;
  logic reset_at_edge = 1'b0;
  logic ack_before = 1'b0;
  bit armed = 1'b0;
  int acks_in_reset = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // reg_req and reg_ack as each rising edge of clk_reg sees them
  logic req_at_edge = 1'b0;
  logic ack_at_edge = 1'b0;
  int late_falls = 0;

  always @(posedge clk_reg) begin
    reset_at_edge <= rst_core_n !== 1'b1;
    req_at_edge <= reg_req;
    ack_at_edge <= reg_ack;
  end

  always @(negedge clk_reg) begin
    if (armed && reg_ack === 1'b1 && ack_before !== 1'b1 && reset_at_edge) begin
      acks_in_reset++;
      fail($sformatf("reg_ack rose at a clk_reg edge that saw the core in reset (address %02h)", reg_addr));
    end
    // reg_ack falls at the first edge that sees reg_req low (interface specification, Register port)
    if (armed && ack_at_edge === 1'b1 && req_at_edge === 1'b0 && reg_ack === 1'b1) begin
      late_falls++;
      fail($sformatf("reg_ack still high after a clk_reg edge that saw reg_req low (address %02h)", reg_addr));
    end
    if (armed && $isunknown(reg_ack))
      fail("reg_ack unknown");
    ack_before = reg_ack;
  end

  // REGISTER-PORT MASTER
  // Drives at falling edges of clk_reg. The acknowledge's rise is timed against the core reset's fall.
  realtime ack_rise_time;

  task automatic access(input logic wr, input logic [5:0] addr, input logic [15:0] wdata,
                        output logic [15:0] rdata, output bit acknowledged);
    int waited = 0;
    @(negedge clk_reg);
    {reg_wr, reg_addr, reg_wdata} = {wr, addr, wdata};
    reg_req = 1'b1;
    acknowledged = 1'b0;
    while (waited < ACK_LIMIT) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        break;
      end
      waited++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (!acknowledged)
      fail($sformatf("no reg_ack for the access to %02h", addr));
    else
      while (reg_ack === 1'b1) @(negedge clk_reg);
  endtask

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // CORE RESET
  // Falls just after a core clock edge, DELAY core cycles after reg_req rose, and is held LENGTH cycles.
  realtime reset_fall_time;
  bit reset_done;

  task automatic core_reset_after_request(int delay, int length);
    reset_done = 1'b0;
    wait (reg_req === 1'b1);
    repeat (delay) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    repeat (length) @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // TRIALS
  int trials = 0;
  int waiting = 0;                        // writes whose reset fell before reg_ack rose
  int completed = 0;                      // writes acknowledged before the reset
  int lengths[] = '{2, 3, 5, 8, 120};

  task automatic trial(register_t register, int delay, int length, logic [15:0] value);
    logic [15:0] ignored;
    logic [15:0] seen;
    logic [15:0] wanted;
    bit acknowledged;
    bit acked_first;
    realtime write_ack;
    ack_rise_time = 0;
    fork
      core_reset_after_request(delay, length);
      access(1'b1, register.addr, value, ignored, acknowledged);
    join
    // the acknowledge rose before the reset fell, or rose in or after it
    write_ack = ack_rise_time;
    acked_first = acknowledged && write_ack > 0 && write_ack < reset_fall_time;
    wait (reset_done);
    repeat (12) @(posedge clk_core);
    access(1'b0, register.addr, 16'h0000, seen, acknowledged);
    wanted = acked_first ? register.reset : value & register.mask;
    if ($test$plusargs("verbose")) $display("trial %0d %s delay %0d length %0d ack %0.1f reset %0.1f first %0d read %04h want %04h", trials, register.name, delay, length, write_ack, reset_fall_time, acked_first, seen, wanted);
    trials++;
    if (acked_first)
      completed++;
    else
      waiting++;
    if (acknowledged && seen !== wanted)
      fail($sformatf("%s written %04h, reset %0d core cycles after the request for %0d cycles, %s: reads %04h, expected %04h",
                     register.name, value, delay, length,
                     acked_first ? "acknowledged before the reset" : "not acknowledged before the reset", seen, wanted));
    // The port returns to idle some clk_reg edges after reg_ack falls; the next request waits for that,
    // and a few more core cycles let the clk_reg phase drift from trial to trial.
    repeat (10) @(posedge clk_reg);
    repeat (1 + trials % 5) @(posedge clk_core);
  endtask

  // RESETS AFTER THE ACKNOWLEDGE
  // A write that reg_ack has acknowledged is performed once, before the reset, so the register must
  // read its reset value afterwards.
  localparam int STEPS_PER_NS = 2;
  localparam int LAST_START_STEP = 50;      // 0 to 25 ns after the reg_ack edge
  localparam int FIRST_LENGTH_STEP = 1;     // 0.5 to 12 ns
  localparam int LAST_LENGTH_STEP = 24;
  localparam int SETTLE_CYCLES = 16;        // core cycles from the release to the read

  register_t written[$];
  int after_ack_trials = 0;
  int not_reset = 0;

  task automatic reset_after_ack(realtime start, realtime length, ref bit write_done,
                                 output realtime ack_edge, output bit reset_given);
    reset_given = 1'b0;
    wait (reg_ack === 1'b1 || write_done);
    if (reg_ack !== 1'b1)
      return;
    ack_edge = $realtime;
    #(start);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    reset_given = 1'b1;
  endtask

  task automatic acknowledged_trial(register_t register, int start_step, int length_step, logic [15:0] value);
    logic [15:0] ignored;
    logic [15:0] seen;
    realtime start;
    realtime length;
    realtime ack_edge;
    bit acknowledged;
    bit write_done;
    bit reset_given;
    start = real'(start_step) / STEPS_PER_NS;
    length = real'(length_step) / STEPS_PER_NS;
    write_done = 1'b0;
    fork
      reset_after_ack(start, length, write_done, ack_edge, reset_given);
      begin
        access(1'b1, register.addr, value, ignored, acknowledged);
        write_done = 1'b1;
      end
    join
    if (!reset_given)
      return;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    access(1'b0, register.addr, 16'h0000, seen, acknowledged);
    if ($test$plusargs("verbose")) $display("after ack %0d %s start %0.1f length %0.1f ack %0.1f read %04h want %04h", after_ack_trials, register.name, start, length, ack_edge, seen, register.reset);
    after_ack_trials++;
    if (acknowledged && seen !== register.reset) begin
      not_reset++;
      fail($sformatf("%s written %04h and acknowledged, core reset %0.1f ns after the reg_ack edge for %0.1f ns: reads %04h, expected the reset value %04h",
                     register.name, value, start, length, seen, register.reset));
    end

    repeat (10) @(posedge clk_reg);
    repeat (1 + after_ack_trials % 5) @(posedge clk_core);
  endtask

  initial begin
    int pick = 0;
    logic [15:0] value;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge clk_core);
    armed = 1'b1;
    foreach (lengths[l]) begin
      for (int delay = 0; delay <= LAST_DELAY; delay++) begin
        // a setting, each in turn, then COMMIT, with a value that differs from the reset value
        value = 16'h5A5A ^ 16'(trials * 16'h1357);
        if ((value & settings[pick].mask) == settings[pick].reset)
          value = ~value;
        trial(settings[pick], delay, lengths[l], value);
        pick = (pick + 1) % settings.size();
        value = 16'h00A5 ^ 16'(trials * 16'h0031);
        if ((value & commit_register.mask) == commit_register.reset)
          value = value ^ 16'h0001;
        trial(commit_register, delay, lengths[l], value);
      end
    end

    // every setting plane, the other settings and COMMIT
    for (int plane = 0; plane < 4; plane++) begin
      written.push_back('{$sformatf("OFFSET_A%0d", plane), 6'h08 + 6'(plane), 16'h0FFF, 16'h0000});
      written.push_back('{$sformatf("OFFSET_B%0d", plane), 6'h0C + 6'(plane), 16'h0FFF, 16'h0000});
    end
    foreach (settings[index])
      if (settings[index].addr >= 6'h10)
        written.push_back(settings[index]);
    written.push_back(commit_register);

    foreach (written[index]) begin
      for (int start_step = 0; start_step <= LAST_START_STEP; start_step++) begin
        for (int length_step = FIRST_LENGTH_STEP; length_step <= LAST_LENGTH_STEP; length_step++) begin
          value = 16'hA5C3 ^ 16'(after_ack_trials * 16'h2D69);
          if ((value & written[index].mask) == written[index].reset)
            value = ~value;
          acknowledged_trial(written[index], start_step, length_step, value);
        end
      end
    end

    $display("REGRESET trials %0d: %0d acknowledged before the reset, %0d waiting for it; %0d resets after reg_ack, %0d not back at the reset value; %0d acknowledges in a reset, %0d late falls",
             trials, completed, waiting, after_ack_trials, not_reset, acks_in_reset, late_falls);
    if (errors == 0 && waiting > 0 && completed > 0 &&
        after_ack_trials == written.size() * (LAST_START_STEP + 1) * (LAST_LENGTH_STEP - FIRST_LENGTH_STEP + 1))
      $display("REGRESET PASS");
    else
      $display("REGRESET FAIL with %0d errors", errors);
    $finish;
  end

endmodule
