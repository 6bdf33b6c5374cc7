// Scan shift through every chain of a routed netlist

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and ON_PCLK, written from the chain reports
  `include "scan_chains.svh"

  localparam time PERIOD = 40ns;
  localparam int MARKER_BITS = 16;
  localparam int TAIL_BITS = 16;
  localparam int CLK_TP = 0;
  localparam int PCLK = 1;

  logic clk_tp = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  tpg_top dut (
    .clk_tp(clk_tp),
    .pclk(pclk),
    .rst_tp_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'h0),
    .apb_pprot(3'h0),
    .apb_pstrb(4'h0),
    .apb_pwdata(32'h0),
    .link_data('0),
    .link_frame(12'h0),
    .link_valid(12'h0),
    .apb_pready(),
    .apb_pslverr(),
    .apb_prdata(),
    .stream_data(),
    .stream_frame(),
    .stream_valid()
  );
`else
  tpg_tile dut (
    .clk_tp(clk_tp),
    .rst_tp_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_select(1'b0),
    .cfg_write(1'b0),
    .cfg_read(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .in_valid(1'b0),
    .in_depth(2'h0),
    .in_sample('0),
    .cfg_rdata(),
    .sum_valid(),
    .sum_prompt(),
    .sum_late(),
    .sum_deep(),
    .sum_hit()
  );
`endif

  // Pattern of each chain
  // A marker with the chain's index comes first, so that a chain crossed
  // with another of the same length is caught, then 0011 repeated.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {8'b1110_0101, 3'b000, chain[4:0]};
  endfunction

  function automatic logic pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] head;
    head = marker(chain);
    if (cycle < MARKER_BITS) return head[MARKER_BITS-1-cycle];
    return ((cycle - MARKER_BITS) % 4) >= 2;
  endfunction

  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int marker_seen [CHAINS];
  int moved [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];

  // Shift on one clock alone
  // A flop of the other clock inside a chain stays put, so the pattern breaks
  // there. The other clock's chains must hold still.
  task automatic shift(int clock);
    int cycles;
    logic [CHAINS-1:0] held;
    logic expected;

    cycles = 0;
    for (int c = 0; c < CHAINS; c++)
      if (ON_PCLK[c] == clock && LENGTH[c] + MARKER_BITS + TAIL_BITS > cycles)
        cycles = LENGTH[c] + MARKER_BITS + TAIL_BITS;

    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++)
        if (ON_PCLK[c] == clock) scan_in[c] = pattern(c, n);
      #(PERIOD / 4);

      if (n == 0) held = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_PCLK[c] != clock) begin
          if (scan_out[c] !== held[c]) moved[c]++;
          continue;
        end
        window[c] = {window[c][MARKER_BITS-2:0], scan_out[c]};
        if (marker_seen[c] < 0 && window[c] === marker(c)) marker_seen[c] = n - MARKER_BITS + 1;
        if (n < LENGTH[c]) continue;
        expected = pattern(c, n - LENGTH[c]);
        if (scan_out[c] !== expected) begin
          if (mismatches[c] == 0) first_mismatch[c] = n;
          mismatches[c]++;
        end
      end

      #(PERIOD / 4);
      if (clock == PCLK) pclk = 1'b1;
      else clk_tp = 1'b1;
      #(PERIOD / 2);
      pclk = 1'b0;
      clk_tp = 1'b0;
    end
    $display("SCAN shifted %0d cycles on %s", cycles, clock == PCLK ? "pclk" : "clk_tp");
  endtask

  initial begin
    int failed;

    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      marker_seen[c] = -1;
      moved[c] = 0;
      window[c] = 'x;
    end

    // pclk first, while the clk_tp flops still hold X
    #(PERIOD);
    if (ON_PCLK.or() != 0) shift(PCLK);
    shift(CLK_TP);

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && moved[c] == 0 && marker_seen[c] == LENGTH[c]) begin
        $display("SCAN chain %0d %s length %0d marker %0d PASS", c, ON_PCLK[c] ? "pclk" : "clk_tp",
                 LENGTH[c], marker_seen[c]);
      end else begin
        failed++;
        $display("SCAN chain %0d %s length %0d marker %0d mismatches %0d from cycle %0d moved %0d FAIL", c,
                 ON_PCLK[c] ? "pclk" : "clk_tp", LENGTH[c], marker_seen[c], mismatches[c], first_mismatch[c],
                 moved[c]);
      end
    end

    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
