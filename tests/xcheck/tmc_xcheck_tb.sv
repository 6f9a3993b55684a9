// Takes the level's top through its resets and a short run of events, and fails on any unknown value at its ports or in the state behind them.
`timescale 1ns / 1ps

`ifndef TMC_XCHECK_TOP
`define TMC_XCHECK_TOP tmc_top
`endif

module tmc_xcheck_tb;

  import tmc_xcheck_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_OFFSET_NS = 0.37;   // keeps the two clocks' edges apart
  localparam int  POWER_ON_HCLK = 6;       // both resets held from time 0
  localparam int  CORE_RESET_CYCLES = 5;
  localparam int  HCLK_RESET_CYCLES = 4;   // the shortest legal hresetn pulse
  localparam int  SETTLE_CYCLES = 300;     // core cycles after each release, beyond the 210-cycle latency
  localparam int  REPORTED = 5;            // findings printed per output
  localparam int  INTERVAL = 150;
  localparam int  FRAME_CYCLES = 18;
  localparam int  IDLE_CYCLES = 600;
  localparam int  CUT_CYCLES = 100;        // frame cycle at which a core reset cuts an event
  localparam int  AHB_TIMEOUT = 50;        // hclk cycles
  localparam int  FRAMES = 5;              // output frames of the traffic phase

  // REGISTER MAP
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] INFO        = 16'h0008;
  localparam logic [15:0] EVENTS      = 16'h0010;
  localparam logic [15:0] CORE_STATUS = 16'h0020;
  localparam logic [15:0] LOOKUP_BASE = 16'h2000;
  localparam logic [15:0] WEIGHT_BASE = 16'h4000;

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

  // DUT
  // The run script names the level's top, and for the RTL also the HIDDEN that
  // both the top and the inside view take. A netlist has its width built in.
`ifdef TMC_XCHECK_HIDDEN
  `TMC_XCHECK_TOP #(.HIDDEN(`TMC_XCHECK_HIDDEN)) dut (.*);
`else
  `TMC_XCHECK_TOP dut (.*);
`endif

  // INSIDE VIEW
  // Both runs check the ports and read the counters over AHB-Lite. The RTL run
  // also probes every register of u_winner (the stub state of both parities,
  // owned flags, update and result registers), of u_event_ctrl and of
  // u_cand_out by name. The netlist run probes every flop whose instance name
  // starts with u_winner. or u_event_ctrl.count, by the names that synthesis
  // keeps, under the same rules. Each view fills the lookup and weight SRAMs.
  logic state_checked;
  logic fill;
  int   columns;
  int   words;
  int   probes;
  int   findings;

`ifdef TMC_XCHECK_HIDDEN
  tmc_xcheck_inside #(.HIDDEN(`TMC_XCHECK_HIDDEN)) view (
`else
  tmc_xcheck_inside view (
`endif
    .clk      (core_clk),
    .check    (state_checked),
    .fill     (fill),
    .columns  (columns),
    .words    (words),
    .probes   (probes),
    .findings (findings)
  );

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

  longint core_cycle;

  initial core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  // IDLE INPUTS
  // Functional mode, no stream words, and an AHB-Lite master that offers only
  // IDLE with HREADY high until the traffic phase.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    state_checked = 1'b0;
    fill = 1'b0;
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
  // windows stay open from then to the end, through every later reset. In the
  // traffic phase the candidate ports must be idle only from the second core
  // edge of a core reset to its release, and the AHB outputs only outside the
  // data phase of a transfer.
  int core_edges_in_reset;
  int hclk_edges_in_reset;
  int reset_edges;
  bit core_checked;
  bit ahb_checked;
  bit traffic;
  bit data_phase;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edges_in_reset < 2)
      core_edges_in_reset++;
    if (core_edges_in_reset >= 2)
      core_checked = 1'b1;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge hclk) begin
    if (!hresetn && hclk_edges_in_reset < 3)
      hclk_edges_in_reset++;
    if (hclk_edges_in_reset >= 3)
      ahb_checked = 1'b1;
  end

  // The master presents one transfer at a time, so a data phase ends at the
  // first edge that samples HREADY high.
  always @(posedge hclk) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (ahb_hsel && ahb_htrans[1] && ahb_hready)
      data_phase <= 1'b1;
    else if (ahb_hready)
      data_phase <= 1'b0;
  end

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their clock. cand_data must be
  // zero in every cycle in which cand_valid is low.
  typedef enum int {CAND_VALID, CAND_SOF, CAND_DATA, HREADYOUT, HRESP, HRDATA, OUTPUTS} output_e;

  string names [OUTPUTS] = '{"cand_valid", "cand_sof", "cand_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};
  int unknown [OUTPUTS];
  int wrong [OUTPUTS];
  int core_samples;
  int hclk_samples;
  int frames;
  int candidates;

  task automatic judge(output_e port, logic [47:0] value, logic [47:0] idle, bit quiet);
    if ($isunknown(value)) begin
      if (unknown[port] < REPORTED)
        $display("xcheck: %s unknown at %0.3f ns, core cycle %0d: %h", names[port], $realtime, core_cycle, value);
      unknown[port]++;
    end else if (quiet && value !== idle) begin
      if (wrong[port] < REPORTED)
        $display("xcheck: %s not idle at %0.3f ns: %h, expected %h", names[port], $realtime, value, idle);
      wrong[port]++;
    end
  endtask

  always @(negedge core_clk) begin
    bit quiet;
    if (core_checked) begin
      quiet = !traffic || reset_edges >= 2;
      judge(CAND_VALID, 48'(cand_valid), 48'd0, quiet);
      judge(CAND_SOF, 48'(cand_sof), 48'd0, quiet);
      judge(CAND_DATA, cand_data, 48'd0, quiet || cand_valid === 1'b0);
      core_samples++;
      if (traffic && cand_sof === 1'b1)
        frames++;
      if (traffic && cand_valid === 1'b1)
        candidates++;
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      judge(HREADYOUT, 48'(ahb_hreadyout), 48'd1, !data_phase);
      judge(HRESP, 48'(ahb_hresp), 48'd0, !data_phase);
      judge(HRDATA, 48'(ahb_hrdata), 48'd0, !data_phase);
      hclk_samples++;
    end
  end

  // TRAFFIC FINDINGS
  int mistakes;

  function automatic void complain(input string message);
    mistakes++;
    $display("xcheck: %s", message);
  endfunction

  // AHB-LITE MASTER
  // Single transfers, driven after a falling edge of hclk. HREADY follows
  // HREADYOUT through the data phase, as the only slave on the bus.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT) begin
      ahb_hready = ahb_hreadyout;
      @(negedge hclk);
      waits++;
    end
    ahb_hready = 1'b1;
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= AHB_TIMEOUT)
      complain($sformatf("AHB transfer at %h hangs", address));

    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      complain($sformatf("AHB write of %h to %h answered %b", data, address, error));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b0 || rdata !== want)
      complain($sformatf("read of %s at %h: %h with response %b, expected %h", what, address, rdata, error, want));
  endtask

  task automatic wait_run_in_core();
    logic [31:0] rdata;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb_transfer(1'b0, CORE_STATUS, '0, rdata, error);
      polls++;
    end while (rdata[0] !== 1'b1 && polls < 20);
    if (rdata[0] !== 1'b1)
      complain($sformatf("run never reached the core, CORE_STATUS reads %h", rdata));
  endtask

  task automatic expect_counters(input logic [15:0] events, input logic [15:0] sof_errors);
    ahb_expect(EVENTS, {16'd0, events}, "EVENTS");
    ahb_expect(EVENTS + 16'h4, '0, "OVERRUNS");
    ahb_expect(EVENTS + 16'h8, {16'd0, sof_errors}, "SOF_ERRORS");
    ahb_expect(EVENTS + 16'hC, '0, "STRAY");
  endtask

  // EVENTS
  // Tracks that have stubs stand 200 apart in phi, so a stub can fall in the
  // windows of two tracks and they compete for it. Tracks marked far are
  // moved by half the phi range and find no stub in their windows.
  typedef struct {
    logic [17:0] track_valid;
    logic [45:0] track [FRAME_CYCLES];
    logic [3:0]  station_sof;
    int          stubs [4];
    logic [31:0] stub [4][8];
  } event_t;

  function automatic event_t build_event(input int seed, input logic [17:0] valid, input logic [17:0] far,
                                         input logic [3:0] station_sof, input int stubs [4]);
    event_t e;
    int near [$];
    int target;
    logic [11:0] phi;
    logic [11:0] eta;
    e.track_valid = valid;
    e.station_sof = station_sof;
    e.stubs = stubs;
    for (int t = 0; t < FRAME_CYCLES; t++) begin
      phi = 12'(100 + 200 * t + (far[t] ? 2048 : 0));
      eta = 12'(40 * t - 300 + 8 * seed);
      e.track[t] = {3'((t + seed) % 8), 5'((7 * t + seed) % 32), eta, phi, 14'(850 * t - 7500 + 100 * seed)};
      if (valid[t] && !far[t])
        near.push_back(t);
    end
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 8; j++) begin
        e.stub[s][j] = '0;
        if (j < stubs[s] && near.size() != 0) begin
          target = near[(5 * j + 3 * s + seed) % near.size()];
          phi = e.track[target][25:14] + 12'(((67 * j + 29 * s + 13 * seed) % 301) - 150);
          eta = e.track[target][37:26] + 12'(((11 * j + 7 * s) % 81) - 40);
          e.stub[s][j] = {phi, eta, 8'(((23 * j + 41 * s + seed) % 200) - 100)};
        end
      end
    end
    return e;
  endfunction

  // Words are driven after the falling edge before the edge that samples them.
  task automatic send_event(input event_t e);
    logic [3:0]  sof;
    logic [3:0]  valid;
    logic [31:0] data [4];
    for (int f = 0; f < FRAME_CYCLES; f++) begin
      @(negedge core_clk);
      trk_sof = f == 0;
      trk_valid = e.track_valid[f];
      trk_data = e.track_valid[f] ? e.track[f] : '0;
      for (int s = 0; s < 4; s++) begin
        sof[s] = f == 0 && e.station_sof[s];
        valid[s] = f < e.stubs[s];
        data[s] = f < e.stubs[s] ? e.stub[s][f] : '0;
      end
      {stub0_sof, stub0_valid, stub0_data} = {sof[0], valid[0], data[0]};
      {stub1_sof, stub1_valid, stub1_data} = {sof[1], valid[1], data[1]};
      {stub2_sof, stub2_valid, stub2_data} = {sof[2], valid[2], data[2]};
      {stub3_sof, stub3_valid, stub3_data} = {sof[3], valid[3], data[3]};
    end
  endtask

  task automatic idle_streams(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      {trk_valid, trk_sof, trk_data} = '0;
      {stub0_valid, stub0_sof, stub0_data} = '0;
      {stub1_valid, stub1_sof, stub1_data} = '0;
      {stub2_valid, stub2_sof, stub2_data} = '0;
      {stub3_valid, stub3_sof, stub3_data} = '0;
    end
  endtask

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
    state_checked = 1'b1;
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

    traffic_phase();

    failed = 0;
    for (int port = 0; port < OUTPUTS; port++) begin
      $display("xcheck: %s %0d unknown, %0d not idle", names[port], unknown[port], wrong[port]);
      if (unknown[port] != 0 || wrong[port] != 0)
        failed++;
    end
    $display("xcheck: %0d core and %0d hclk samples", core_samples, hclk_samples);
    if (core_samples == 0 || hclk_samples == 0)
      failed++;
    $display("xcheck: %0d frames and %0d candidates in the traffic phase, %0d expected frames", frames, candidates, FRAMES);
    if (frames != FRAMES || candidates == 0)
      failed++;
    $display("xcheck: %0d register samples inside, %0d unknown", probes, findings);
    if (probes == 0 || findings != 0)
      failed++;
    if (mistakes != 0)
      failed++;
    if (failed != 0)
      $error("XCHECK FAIL: %0d findings", failed);
    else
      $display("XCHECK PASS");
    $finish;
  end

  // TRAFFIC PHASE
  // With known SRAM contents, the unknown values left come from empty slots
  // and from SRAM read data after a disabled cycle.
  task automatic traffic_phase();
    logic [31:0] info;
    logic error;
    event_t partial;
    event_t silent_station;
    event_t full;
    event_t missing_start;
    event_t cut;
    event_t after_reset;

    partial = build_event(1, 18'h0003F, 18'h00038, 4'hF, '{3, 4, 2, 1});
    silent_station = build_event(2, 18'h003FE, 18'h0, 4'hF, '{8, 5, 0, 2});
    full = build_event(3, 18'h3FFFF, 18'h0, 4'hF, '{8, 8, 8, 8});
    missing_start = build_event(4, 18'h0001F, 18'h00010, 4'h7, '{2, 2, 2, 0});
    cut = build_event(5, 18'h003FF, 18'h0, 4'hF, '{8, 8, 8, 8});
    after_reset = build_event(6, 18'h0003F, 18'h0, 4'hF, '{3, 3, 3, 3});

    // Known SRAM contents
    traffic = 1'b1;
    fill = 1'b1;
    #0.001 fill = 1'b0;
    ahb_transfer(1'b0, INFO, '0, info, error);
    if (error !== 1'b0 || info[7:0] !== 8'(columns))
      complain($sformatf("INFO reads %h, the inside view fills %0d hidden columns", info, columns));
    if (words != 8 * LOOKUP_WORDS + (columns + 1) * WEIGHT_WORDS)
      complain($sformatf("%0d SRAM words filled", words));
    ahb_expect(LOOKUP_BASE + 16'(3 << 10) + 16'(77 << 2), lookup_word(1, 1, 77), "lookup B of station 1");
    ahb_expect(LOOKUP_BASE + 16'(6 << 10) + 16'(200 << 2), lookup_word(3, 0, 200), "lookup A of station 3");
    ahb_expect(WEIGHT_BASE + 16'(3 << 3), 32'(weight_word(0, 3)), "weight column 0");
    ahb_expect(WEIGHT_BASE + 16'(5 << 10) + 16'(127 << 3) + 16'h4, 32'(weight_word(5, 127) >> 32), "weight column 5");
    ahb_expect(WEIGHT_BASE + 16'(OUTPUT_COLUMN << 10) + 16'(64 << 3), 32'(weight_word(OUTPUT_COLUMN, 64)), "output column");

    ahb_write(CTRL, 32'd1);
    wait_run_in_core();
    $display("xcheck: traffic phase, run set at %0.3f ns", $realtime);

    // Partial events back to back
    send_event(partial);
    idle_streams(INTERVAL - FRAME_CYCLES);
    send_event(silent_station);
    idle_streams(INTERVAL - FRAME_CYCLES);
    send_event(full);
    idle_streams(IDLE_CYCLES);

    // Isolated event after idle
    send_event(missing_start);
    idle_streams(SETTLE_CYCLES);
    expect_counters(16'd4, 16'd1);

    // Core reset in mid-event, then the first event after it in cycle 4
    send_event(cut);
    idle_streams(CUT_CYCLES - FRAME_CYCLES);
    #(0.1 * CORE_PERIOD_NS) core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    release_core();
    $display("xcheck: core reset in mid-event released at %0.3f ns", $realtime);
    @(posedge core_clk);
    repeat (2) @(negedge core_clk);
    send_event(after_reset);
    idle_streams(SETTLE_CYCLES);
    expect_counters(16'd1, 16'd0);
  endtask

endmodule
