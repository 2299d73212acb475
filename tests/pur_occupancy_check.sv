`timescale 1ns / 1ps

// Checks that the histogram bank skips a macro read only where the word holds zero, and that each copy's
// read capture is clocked only in the cycle after a read of its macro.
module pur_occupancy_check (
  input logic             clk,
  input logic             rst_n,

  input logic             ro_read,
  input logic             ro_copy,
  input logic [7:0]       ro_count,
  input logic             in_valid,
  input logic             in_copy,
  input logic [7:0]       in_word,

  input logic [1:0]       macro_read,      // port A enabled for a read
  input logic [1:0][7:0]  macro_read_addr,
  input logic [1:0]       macro_write,     // port B enabled for a write
  input logic [1:0][7:0]  macro_write_addr,
  input logic [1:0][31:0] macro_write_data,
  input logic [1:0][31:0] macro_write_mask,

  input logic             scan_en,
  input logic [1:0]       capture_clk      // each copy's gated read-capture clock
);

  localparam int MAX_REPORTS = 20;

  // SHADOW OF THE MACROS
  // Updated with nonblocking assignments at the macros' own edge, so a check at an edge sees exactly the
  // writes of earlier edges, as the macro model's read does. Words never written stay unknown, and an
  // unknown word counts as not zero.
  logic [31:0] shadow [2][256];

  always @(posedge clk)
    for (int copy = 0; copy < 2; copy++)
      if (macro_write[copy] === 1'b1)
        shadow[copy][macro_write_addr[copy]] <=
          (shadow[copy][macro_write_addr[copy]] & ~macro_write_mask[copy])
          | (macro_write_data[copy] & macro_write_mask[copy]);

  // The start state is arbitrary, so nothing is judged before the core reset has been asserted.
  bit armed = 1'b0;
  string bank;
  int readout_checked = 0;
  int readout_skipped = 0;
  int fill_checked = 0;
  int fill_skipped = 0;
  int errors = 0;
  int captures = 0;
  int capture_errors = 0;

  initial begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = path.len() - 1;
    while (cut > 0 && path.getc(cut) != ".")
      cut--;
    bank = path.substr(0, cut - 1);
  end

  always @(negedge rst_n)
    armed <= 1'b1;

  function automatic bit read_of(input bit copy, input logic [7:0] word);
    return macro_read[copy] === 1'b1 && macro_read_addr[copy] === word;
  endfunction

  task automatic report(input string kind, input bit copy, input logic [7:0] word);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %.3f ns %s: %s skipped the read of copy %0d word %0d, which holds %08h", $realtime,
               bank, kind, copy, word, shadow[copy][word]);
  endtask

  // READS DUE AT THIS EDGE
  // The readout's address cycle (ro_read) and the fill's in stage both end at the edge where the macro
  // takes its read, so a skip is judged against the shadow as that edge finds it.
  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (ro_read === 1'b1) begin
        readout_checked++;
        if (!read_of(ro_copy, ro_count)) begin
          readout_skipped++;
          if (shadow[ro_copy][ro_count] !== 32'd0)
            report("readout", ro_copy, ro_count);
        end
      end
      if (in_valid === 1'b1) begin
        fill_checked++;
        if (!read_of(in_copy, in_word)) begin
          fill_skipped++;
          if (shadow[in_copy][in_word] !== 32'd0)
            report("fill", in_copy, in_word);
        end
      end
    end
  end

  // READ CAPTURE CLOCK
  // The capture flops load the macro's output in the cycle after a read and hold it otherwise, so a
  // pulse of the gated clock with no read at the edge before it changes no value that a port shows,
  // only power. The read of that edge is kept by a nonblocking assignment, which a gated edge in the
  // same time step still finds unchanged. Scan shift clocks every flop and is not judged.
  logic [1:0] read_before = 2'b00;

  always @(posedge clk)
    read_before <= {macro_read[1] === 1'b1, macro_read[0] === 1'b1};

  for (genvar copy = 0; copy < 2; copy++) begin : g_capture
    always @(posedge capture_clk[copy]) begin
      if (armed && rst_n === 1'b1 && scan_en === 1'b0) begin
        captures++;
        if (read_before[copy] !== 1'b1) begin
          errors++;
          capture_errors++;
          if (errors <= MAX_REPORTS)
            $display("ERROR %.3f ns %s: the read capture of copy %0d was clocked with no read at the edge before",
                     $realtime, bank, copy);
        end
      end
    end
  end

  final begin
    $display("occupancy %s: readout %0d words, %0d reads skipped; fill %0d words, %0d reads skipped; %0d captures, %0d without a read; %0d errors",
             bank, readout_checked, readout_skipped, fill_checked, fill_skipped, captures, capture_errors, errors);
    if (!armed)
      $display("ERROR %s: the core reset was never asserted, so nothing was judged", bank);
  end

endmodule

bind pur_bank pur_occupancy_check u_occupancy_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .ro_read          (ro_read),
  .ro_copy          (ro_copy),
  .ro_count         (ro_count),
  .in_valid         (in_valid),
  .in_copy          (in_copy),
  .in_word          (in_word),
  .macro_read       ({u_copy1.u_ram.A_MEN && u_copy1.u_ram.A_REN, u_copy0.u_ram.A_MEN && u_copy0.u_ram.A_REN}),
  .macro_read_addr  ({u_copy1.u_ram.A_ADDR, u_copy0.u_ram.A_ADDR}),
  .macro_write      ({u_copy1.u_ram.B_MEN && u_copy1.u_ram.B_WEN, u_copy0.u_ram.B_MEN && u_copy0.u_ram.B_WEN}),
  .macro_write_addr ({u_copy1.u_ram.B_ADDR, u_copy0.u_ram.B_ADDR}),
  .macro_write_data ({u_copy1.u_ram.B_DIN, u_copy0.u_ram.B_DIN}),
  .macro_write_mask ({u_copy1.u_ram.B_BM, u_copy0.u_ram.B_BM}),
  .scan_en          (scan_en),
  .capture_clk      ({u_copy1.capture_clk, u_copy0.capture_clk})
);
