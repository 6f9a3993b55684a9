// Holds every input of tmc_top idle through its resets and fails on any output that is unknown or not idle.
`timescale 1ns / 1ps

module tmc_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_OFFSET_NS = 0.37;   // keeps the two clocks' edges apart
  localparam int  POWER_ON_HCLK = 6;       // both resets held from time 0
  localparam int  CORE_RESET_CYCLES = 5;
  localparam int  HCLK_RESET_CYCLES = 4;   // the shortest legal hresetn pulse
  localparam int  SETTLE_CYCLES = 300;     // core cycles after each release, beyond the 210-cycle latency
  localparam int  REPORTED = 5;            // findings printed per output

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

  tmc_top dut (.*);

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // IDLE INPUTS
  // Functional mode, no stream words, and an AHB-Lite master that offers only
  // IDLE with HREADY high.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    {trk_valid, trk_sof, trk_data} = '0;
    {stub0_valid, stub0_sof, stub0_data} = '0;
    {stub1_valid, stub1_sof, stub1_data} = '0;
    {stub2_valid, stub2_sof, stub2_data} = '0;
    {stub3_valid, stub3_sof, stub3_data} = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
  end

  // CHECK WINDOWS
  // The candidate ports are idle from the second core edge after core_rst_n
  // falls, and the AHB outputs from the third hclk edge after hresetn falls,
  // when the hclk logic has taken its reset through the synchronizer. Both
  // windows stay open from then to the end, through every later reset.
  int core_edges_in_reset;
  int hclk_edges_in_reset;
  bit core_checked;
  bit ahb_checked;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges_in_reset < 2)
      core_edges_in_reset++;
    if (core_edges_in_reset >= 2)
      core_checked = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn && hclk_edges_in_reset < 3)
      hclk_edges_in_reset++;
    if (hclk_edges_in_reset >= 3)
      ahb_checked = 1'b1;
  end

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their clock.
  typedef enum int {CAND_VALID, CAND_SOF, CAND_DATA, HREADYOUT, HRESP, HRDATA, OUTPUTS} output_e;

  string names [OUTPUTS] = '{"cand_valid", "cand_sof", "cand_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};
  int unknown [OUTPUTS];
  int wrong [OUTPUTS];
  int core_samples;
  int hclk_samples;

  task automatic judge(output_e port, logic [47:0] value, logic [47:0] idle);
    if ($isunknown(value)) begin
      if (unknown[port] < REPORTED)
        $display("xcheck: %s unknown at %0.3f ns: %h", names[port], $realtime, value);
      unknown[port]++;
    end else if (value !== idle) begin
      if (wrong[port] < REPORTED)
        $display("xcheck: %s not idle at %0.3f ns: %h, expected %h", names[port], $realtime, value, idle);
      wrong[port]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      judge(CAND_VALID, 48'(cand_valid), 48'd0);
      judge(CAND_SOF, 48'(cand_sof), 48'd0);
      judge(CAND_DATA, cand_data, 48'd0);
      core_samples++;
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      judge(HREADYOUT, 48'(ahb_hreadyout), 48'd1);
      judge(HRESP, 48'(ahb_hresp), 48'd0);
      judge(HRDATA, 48'(ahb_hrdata), 48'd0);
      hclk_samples++;
    end
  end

  // RESET SEQUENCE
  // Power-on with both resets low from time 0, then a core reset alone and an
  // hclk reset alone. core_rst_n changes between core edges, and hresetn
  // changes after a falling edge of hclk, as an hclk input.
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_core();
    @(posedge core_clk);
    #(0.3 * CORE_PERIOD_NS) core_rst_n = 1'b1;
  endtask

  int failed;

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (POWER_ON_HCLK) @(posedge hclk);
    release_core();
    @(negedge hclk);
    hresetn = 1'b1;
    $display("xcheck: power-on reset released at %0.3f ns", $realtime);
    core_cycles(SETTLE_CYCLES);

    @(posedge core_clk);
    #(0.6 * CORE_PERIOD_NS) core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    release_core();
    $display("xcheck: core reset alone released at %0.3f ns", $realtime);
    core_cycles(SETTLE_CYCLES);

    @(negedge hclk);
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    $display("xcheck: hclk reset alone released at %0.3f ns", $realtime);
    core_cycles(SETTLE_CYCLES);

    failed = 0;
    for (int port = 0; port < OUTPUTS; port++) begin
      $display("xcheck: %s %0d unknown, %0d not idle", names[port], unknown[port], wrong[port]);
      if (unknown[port] != 0 || wrong[port] != 0)
        failed++;
    end
    $display("xcheck: %0d core and %0d hclk samples", core_samples, hclk_samples);
    if (core_samples == 0 || hclk_samples == 0)
      failed++;
    if (failed != 0)
      $error("XCHECK FAIL: %0d outputs", failed);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
