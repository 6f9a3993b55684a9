// Shifts a flush pattern and then random data through every scan chain of the netlist.
`timescale 1ns / 1ps

`ifndef TMC_SCAN_TOP
`define TMC_SCAN_TOP tmc_top
`endif

module tmc_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;        // 100 MHz tester clock
  localparam int REPORTED = 5;             // mismatches printed per chain

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        trk_valid;
  logic        trk_sof;
  logic [45:0] trk_data;
  logic        stub0_valid;
  logic        stub0_sof;
  logic [31:0] stub0_data;
  logic        stub1_valid;
  logic        stub1_sof;
  logic [31:0] stub1_data;
  logic        stub2_valid;
  logic        stub2_sof;
  logic [31:0] stub2_data;
  logic        stub3_valid;
  logic        stub3_sof;
  logic [31:0] stub3_data;
  logic        cand_valid;
  logic        cand_sof;
  logic [47:0] cand_data;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [1:0]  ahb_htrans;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The run script names the netlist's own top module
  `TMC_SCAN_TOP dut (.*);

  // TESTER CLOCK
  // Both clock ports carry the tester clock in shift mode.
  logic tester_clock = 1'b0;

  always #(PERIOD_NS / 2.0) tester_clock = ~tester_clock;

  assign core_clk = tester_clock;
  assign hclk = tester_clock;

  // SHIFT MODE
  // The resets stay inactive, and every functional input stays low.
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    {trk_valid, trk_sof, trk_data} = '0;
    {stub0_valid, stub0_sof, stub0_data} = '0;
    {stub1_valid, stub1_sof, stub1_data} = '0;
    {stub2_valid, stub2_sof, stub2_data} = '0;
    {stub3_valid, stub3_sof, stub3_data} = '0;
    {ahb_hsel, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_htrans, ahb_hwdata} = '0;
    ahb_hready = 1'b1;
    scan_in = '0;
  end

  // CHAIN LENGTHS
  // Each flop of a chain inverts (SDFH has only QN), so scan_out shows scan_in
  // delayed by the chain's length and inverted when that length is odd.
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN FAIL: no +chain_length%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT AND COMPARE
  // Bits are driven after the falling edge and scan_out is sampled just before
  // it. A flush of 0011 fills every chain, random bits follow, and zeros push
  // the last of them out.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int flush_cycles;
  int random_cycles;
  int seed;
  int failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #(PERIOD_NS);
    flush_cycles = longest + 4;
    random_cycles = longest + 4;
    cycles = flush_cycles + random_cycles + longest;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < sent[chain].size()) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end

      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (cycle < flush_cycles)
          value = cycle[1];
        else if (cycle < flush_cycles + random_cycles)
          value = 1'($urandom);
        else
          value = 1'b0;
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < flush_cycles + random_cycles)
        failed++;
    end
    if (failed != 0)
      $error("SCAN FAIL: %0d chains", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
