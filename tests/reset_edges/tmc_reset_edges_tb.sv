module tmc_reset_edges_tb;

  timeunit 1ps;
  timeprecision 1ps;

`ifdef TMC_RESET_EDGES_H8
  localparam int HIDDEN = 8;
`else
  localparam int HIDDEN = 6;
`endif

  // CLOCK GRID (ps)
  localparam longint CORE_HALF = 500;
  localparam longint CORE_PERIOD = 1000;
  localparam longint HCLK_OFFSET = 1370;          // first hclk rise, off the core clock's grid
  localparam longint HCLK_HALF = 2000;
  localparam longint HCLK_PERIOD = 4000;
  localparam longint EDGE_MARGIN = 40;            // core_rst_n never moves this close to a clock edge

  // SWEEP
  localparam int FALLS = 48;
  localparam int KINDS = 4;
  localparam longint WIDTHS [5] = '{1000, 3000, 5700, 21300, 44900};
  localparam int AHB_TIMEOUT = 200;               // hclk cycles
  localparam longint WATCHDOG = 400_000_000;

  // REGISTER MAP
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] CORE_STATUS = 16'h0020;
  localparam logic [15:0] LOOKUP_BASE = 16'h2000;
  localparam logic [15:0] WEIGHT_BASE = 16'h4000;

  localparam int MACROS = 11 + HIDDEN;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;

  logic        trk_valid = 1'b0;
  logic        trk_sof = 1'b0;
  logic [45:0] trk_data = '0;
  logic        stub0_valid = 1'b0;
  logic        stub0_sof = 1'b0;
  logic [31:0] stub0_data = '0;
  logic        stub1_valid = 1'b0;
  logic        stub1_sof = 1'b0;
  logic [31:0] stub1_data = '0;
  logic        stub2_valid = 1'b0;
  logic        stub2_sof = 1'b0;
  logic [31:0] stub2_data = '0;
  logic        stub3_valid = 1'b0;
  logic        stub3_sof = 1'b0;
  logic [31:0] stub3_data = '0;

  logic        cand_valid;
  logic        cand_sof;
  logic [47:0] cand_data;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef TMC_RESET_EDGES_H8
  tmc_top_h8 dut (
`else
  tmc_top dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .trk_valid     (trk_valid),
    .trk_sof       (trk_sof),
    .trk_data      (trk_data),
    .stub0_valid   (stub0_valid),
    .stub0_sof     (stub0_sof),
    .stub0_data    (stub0_data),
    .stub1_valid   (stub1_valid),
    .stub1_sof     (stub1_sof),
    .stub1_data    (stub1_data),
    .stub2_valid   (stub2_valid),
    .stub2_sof     (stub2_sof),
    .stub2_data    (stub2_data),
    .stub3_valid   (stub3_valid),
    .stub3_sof     (stub3_sof),
    .stub3_data    (stub3_data),
    .cand_valid    (cand_valid),
    .cand_sof      (cand_sof),
    .cand_data     (cand_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  function automatic bit on_core_rise(input longint t);
    return t % CORE_PERIOD == CORE_HALF;
  endfunction

  function automatic bit on_hclk_rise(input longint t);
    return t >= HCLK_OFFSET && (t - HCLK_OFFSET) % HCLK_PERIOD == 0;
  endfunction

  function automatic bit on_hclk_fall(input longint t);
    return t >= HCLK_OFFSET && (t - HCLK_OFFSET) % HCLK_PERIOD == HCLK_HALF;
  endfunction

  // Distance to the nearest edge of either clock, rising or falling
  function automatic longint edge_distance(input longint t);
    longint core_gap;
    longint hclk_gap;
    core_gap = t % CORE_HALF;
    if (CORE_HALF - core_gap < core_gap)
      core_gap = CORE_HALF - core_gap;
    hclk_gap = (t + HCLK_PERIOD - HCLK_OFFSET) % HCLK_HALF;
    if (HCLK_HALF - hclk_gap < hclk_gap)
      hclk_gap = HCLK_HALF - hclk_gap;
    return core_gap < hclk_gap ? core_gap : hclk_gap;
  endfunction

  // ERRORS AND VERDICT
  int errors = 0;
  int findings [string];
  bit armed = 1'b0;
  longint last_fall = -1;
  longint last_rise = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f ns: %s", real'($time) / 1000.0, message);
  endfunction

  function automatic string pin_note(input longint t);
    if (t == last_fall)
      return " (at the core_rst_n fall)";
    if (t == last_rise)
      return " (at the core_rst_n rise)";
    return "";
  endfunction

  function automatic void off_edge(input string name, input logic value, input string clock, input longint t);
    if (!findings.exists(name))
      findings[name] = 0;
    findings[name]++;
    fail($sformatf("%s changed to %b at %0.3f ns, off %s rising edge%s", name, value, real'(t) / 1000.0, clock,
                   pin_note(t)));
  endfunction

  task automatic finish_run();
    $display("");
    foreach (findings[name])
      $display("- %s: %0d changes off its clock edge", name, findings[name]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // The edge model above must match the clocks
  always @(posedge core_clk)
    if (!on_core_rise($time))
      fail("core_clk rose off the bench's clock grid");

  always @(posedge hclk)
    if (!on_hclk_rise($time))
      fail("hclk rose off the bench's clock grid");

  // MONITORS
  // A monitor compares its signals 1 ps after they move with their values
  // before, so a zero-time glitch of a combinational block that is evaluated
  // again with the same result (seen in the four-state simulator) is not a
  // change. Nothing else happens within 1 ps of a clock edge or a pin change.
  localparam int HCLK_WATCHED = 10;
  localparam int NEXT_WATCHED = 5;

  logic [HCLK_WATCHED-1:0] hclk_view;
  logic [NEXT_WATCHED-1:0] next_view;
  string hclk_names [HCLK_WATCHED];
  string next_names [NEXT_WATCHED];

  // Functions of hclk flops and of the copy of the core reset alone
  assign hclk_view[0] = dut.u_ahb_slave.core_in_reset;
  assign hclk_view[1] = dut.u_ahb_slave.access_load;
  assign hclk_view[2] = dut.u_ahb_slave.access_start;
  assign hclk_view[3] = dut.u_ahb_slave.access_abort;
  assign hclk_view[4] = dut.u_cfg_bridge.access_idle;
  assign hclk_view[5] = dut.u_cfg_bridge.access_done;
  assign hclk_view[6] = dut.u_cfg_bridge.request;
  assign hclk_view[7] = dut.u_cfg_bridge.orphan;
  assign hclk_view[8] = ahb_hreadyout;
  assign hclk_view[9] = ahb_hresp;

  // The next-state signals also follow the AHB inputs, which the bench drives
  // at hclk falling edges, and the bridge's answer flops, which are core flops.
  // The core_rst_n pin never moves near any of these edges, so a change at its
  // own time is always caught.
  assign next_view[0] = dut.u_ahb_slave.ready_next;
  assign next_view[1] = dut.u_ahb_slave.resp_next;
  assign next_view[2] = dut.u_ahb_slave.pending_next;
  assign next_view[3] = dut.u_ahb_slave.issued_next;
  assign next_view[4] = dut.u_ahb_slave.capture_access;

  initial begin
    hclk_names = '{"u_ahb_slave.core_in_reset", "u_ahb_slave.access_load", "u_ahb_slave.access_start",
                   "u_ahb_slave.access_abort", "u_cfg_bridge.access_idle", "u_cfg_bridge.access_done",
                   "u_cfg_bridge.request", "u_cfg_bridge.orphan", "ahb_hreadyout", "ahb_hresp"};
    next_names = '{"u_ahb_slave.ready_next", "u_ahb_slave.resp_next", "u_ahb_slave.pending_next",
                   "u_ahb_slave.issued_next", "u_ahb_slave.capture_access"};
  end

  // SRAM pins, and the wrappers' we inputs before the reset block
  logic [MACROS-1:0] ce_pins;
  logic [MACROS-1:0] we_pins;
  logic [MACROS-1:0] write_strobes;
  string macro_names [MACROS];

  for (genvar b = 0; b < 2; b++) begin : g_track_pins
    assign ce_pins[b] = dut.u_track_ingest.g_bank[b].u_sram.u_macro.ce_in;
    assign we_pins[b] = dut.u_track_ingest.g_bank[b].u_sram.u_macro.we_in;
    assign write_strobes[b] = dut.u_track_ingest.g_bank[b].u_sram.we;
  end

  for (genvar s = 0; s < 4; s++) begin : g_lookup_pins
    assign ce_pins[2 + 2 * s] = dut.g_station[s].u_station.u_lut_a.u_macro.ce_in;
    assign we_pins[2 + 2 * s] = dut.g_station[s].u_station.u_lut_a.u_macro.we_in;
    assign write_strobes[2 + 2 * s] = dut.g_station[s].u_station.u_lut_a.we;
    assign ce_pins[3 + 2 * s] = dut.g_station[s].u_station.u_lut_b.u_macro.ce_in;
    assign we_pins[3 + 2 * s] = dut.g_station[s].u_station.u_lut_b.u_macro.we_in;
    assign write_strobes[3 + 2 * s] = dut.g_station[s].u_station.u_lut_b.we;
  end

  for (genvar j = 0; j < HIDDEN; j++) begin : g_column_pins
    assign ce_pins[10 + j] = dut.u_mlp_array.g_column[j].u_sram.u_macro.ce_in;
    assign we_pins[10 + j] = dut.u_mlp_array.g_column[j].u_sram.u_macro.we_in;
    assign write_strobes[10 + j] = dut.u_mlp_array.g_column[j].u_sram.we;
  end

  assign ce_pins[MACROS - 1] = dut.u_output_layer.u_sram.u_macro.ce_in;
  assign we_pins[MACROS - 1] = dut.u_output_layer.u_sram.u_macro.we_in;
  assign write_strobes[MACROS - 1] = dut.u_output_layer.u_sram.we;

  initial begin
    for (int b = 0; b < 2; b++)
      macro_names[b] = $sformatf("u_track_ingest.g_bank[%0d].u_sram.u_macro", b);
    for (int s = 0; s < 4; s++) begin
      macro_names[2 + 2 * s] = $sformatf("g_station[%0d].u_station.u_lut_a.u_macro", s);
      macro_names[3 + 2 * s] = $sformatf("g_station[%0d].u_station.u_lut_b.u_macro", s);
    end
    for (int j = 0; j < HIDDEN; j++)
      macro_names[10 + j] = $sformatf("u_mlp_array.g_column[%0d].u_sram.u_macro", j);
    macro_names[MACROS - 1] = "u_output_layer.u_sram.u_macro";
  end

  logic [HCLK_WATCHED-1:0] hclk_before;
  logic [NEXT_WATCHED-1:0] next_before;
  logic [MACROS-1:0]       ce_before;
  logic [MACROS-1:0]       we_before;

  always @(hclk_view) begin
    longint t;
    t = $time;
    #1;
    if (armed && !on_hclk_rise(t))
      for (int k = 0; k < HCLK_WATCHED; k++)
        if (hclk_view[k] !== hclk_before[k])
          off_edge(hclk_names[k], hclk_view[k], "an hclk", t);
    hclk_before = hclk_view;
  end

  always @(next_view) begin
    longint t;
    t = $time;
    #1;
    if (armed && !on_hclk_rise(t) && !on_hclk_fall(t) && !on_core_rise(t))
      for (int k = 0; k < NEXT_WATCHED; k++)
        if (next_view[k] !== next_before[k])
          off_edge(next_names[k], next_view[k], "an hclk", t);
    next_before = next_view;
  end

  always @(ce_pins or we_pins) begin
    longint t;
    t = $time;
    #1;
    if (armed && !on_core_rise(t))
      for (int k = 0; k < MACROS; k++) begin
        if (ce_pins[k] !== ce_before[k])
          off_edge({macro_names[k], ".ce_in"}, ce_pins[k], "a core_clk", t);
        if (we_pins[k] !== we_before[k])
          off_edge({macro_names[k], ".we_in"}, we_pins[k], "a core_clk", t);
      end
    ce_before = ce_pins;
    we_before = we_pins;
  end

  // EDGES OF THE HCLK COPY
  // Without delays the copy takes a fall at the second hclk edge after it, and
  // is released at the second edge after the rise or at the edge after it was
  // set, whichever is later (interface specification, section Clocks and resets).
  longint hclk_edges = 0;
  longint fall_edge = 0;
  longint rise_edge = 0;
  longint set_edge = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(negedge core_rst_n)
    fall_edge = hclk_edges;

  always @(posedge core_rst_n)
    rise_edge = hclk_edges;

  always @(posedge dut.u_ahb_slave.core_in_reset) begin
    set_edge = hclk_edges;
    if (armed && set_edge - fall_edge != 2)
      fail($sformatf("u_ahb_slave.core_in_reset set at hclk edge %0d after the fall of core_rst_n, expected 2",
                     set_edge - fall_edge));
  end

  always @(negedge dut.u_ahb_slave.core_in_reset) begin
    longint due;
    due = (rise_edge + 2 > set_edge + 1) ? rise_edge + 2 : set_edge + 1;
    if (armed && hclk_edges != due)
      fail($sformatf("u_ahb_slave.core_in_reset cleared at hclk edge %0d after the rise of core_rst_n, expected %0d",
                     hclk_edges - rise_edge, due - rise_edge));
  end

`ifdef TMC_RESET_EDGES_LATE
  // LATE CONSUMERS
  // With +late=N one consumer of the copy of the core reset sees it one hclk
  // edge after the others: 1 the address decode (refused), 2 the load of the
  // bridge (access_load), 3 the request (access_start), 4 the cut of a pending
  // access (core_cut). Each force repeats the slave's own expression with the
  // late copy in place of core_in_reset, so it must follow any change there.
  logic core_in_reset_late = 1'b0;
  logic reset_seen_late;
  int late = 0;

  always @(posedge hclk)
    core_in_reset_late <= dut.u_ahb_slave.core_in_reset;

  assign reset_seen_late = core_in_reset_late | dut.u_ahb_slave.reset_met;

  initial begin
    void'($value$plusargs("late=%d", late));
    case (late)
      0: ;
      1: force dut.u_ahb_slave.refused = !dut.u_ahb_slave.word_access
                                       | !(dut.u_ahb_slave.hit_local | dut.u_ahb_slave.hit_core)
                                       | (ahb_hwrite & dut.u_ahb_slave.read_only)
                                       | (dut.u_ahb_slave.hit_core & core_in_reset_late);
      2: force dut.u_ahb_slave.access_load = dut.u_ahb_slave.core_pending & !dut.u_ahb_slave.loaded
                                           & dut.u_ahb_slave.access_idle & !reset_seen_late;
      3: force dut.u_ahb_slave.access_start = dut.u_ahb_slave.core_pending & !dut.u_ahb_slave.issued
                                            & !reset_seen_late
                                            & (dut.u_ahb_slave.access_write ? dut.u_ahb_slave.settled
                                                                            : dut.u_ahb_slave.access_load);
      4: force dut.u_ahb_slave.core_cut = dut.u_ahb_slave.core_pending & reset_seen_late
                                        & dut.u_ahb_slave.data_cycles[1];
      default: fail($sformatf("+late=%0d names no consumer", late));
    endcase
    if (late != 0)
      $display("late consumer %0d: sees the copy of the core reset one hclk edge after the others", late);
  end

`endif
  // COVERAGE AT THE FALLS
  int ce_high [MACROS];
  int we_high [MACROS];
  int falls_issued = 0;                           // a request raised to the core
  int falls_waiting = 0;                          // a core access in its data phase, no request yet
  int falls_address = 0;                          // a core access in its address phase
  int falls_event = 0;                            // an event in flight in the core

  task automatic sample_at_fall(output string note);
    int enables;
    string writes;
    enables = 0;
    writes = "";
    for (int k = 0; k < MACROS; k++) begin
      if (ce_pins[k] === 1'b1) begin
        ce_high[k]++;
        enables++;
      end
      if (we_pins[k] === 1'b1) begin
        we_high[k]++;
        writes = {writes, " ", macro_names[k]};
      end
    end
    note = $sformatf("%0d SRAM enables high%s%s", enables, writes == "" ? "" : ", writing:", writes);
    if (dut.u_ahb_slave.core_pending === 1'b1 && dut.u_ahb_slave.issued === 1'b1)
      falls_issued++;
    if (dut.u_ahb_slave.core_pending === 1'b1 && dut.u_ahb_slave.issued === 1'b0)
      falls_waiting++;
    if (ahb_hsel && ahb_htrans[1])
      falls_address++;
    if (dut.in_flight === 1'b1)
      falls_event++;
  endtask

  // CASE DATA
  string case_folder = "tests/cases/workload";
  logic [183:0] stim_lines [4096];
  logic [47:0]  cfg_lines [4096];
  logic [15:0]  start_lines [256];
  int event_lines = 0;

  task automatic load_case();
    void'($value$plusargs("case=%s", case_folder));
    for (int i = 0; i < 4096; i++) begin
      stim_lines[i] = '1;
      cfg_lines[i] = '1;
    end
    for (int i = 0; i < 256; i++)
      start_lines[i] = 16'hffff;
    $readmemh({case_folder, "/stim.hex"}, stim_lines);
    $readmemh({case_folder, "/cfg.hex"}, cfg_lines);
    $readmemh({case_folder, "/starts.hex"}, start_lines);
    if (start_lines[0] !== 16'h0000 || start_lines[2] === 16'hffff || $isunknown(start_lines[2])) begin
      fail($sformatf("%s: starts.hex does not give three events from line 0", case_folder));
      finish_run();
    end
    event_lines = start_lines[2];
    if (stim_lines[event_lines - 1] === '1 || cfg_lines[0] === '1) begin
      fail($sformatf("%s: stim.hex or cfg.hex is short", case_folder));
      finish_run();
    end
  endtask

  // TRACK AND STUB PORTS
  bit stop_play = 1'b0;

  task automatic drive_line(input logic [183:0] line);
    trk_valid   = line[183];
    trk_sof     = line[182];
    trk_data    = line[181:136];
    stub0_valid = line[135];
    stub0_sof   = line[134];
    stub0_data  = line[133:102];
    stub1_valid = line[101];
    stub1_sof   = line[100];
    stub1_data  = line[99:68];
    stub2_valid = line[67];
    stub2_sof   = line[66];
    stub2_data  = line[65:34];
    stub3_valid = line[33];
    stub3_sof   = line[32];
    stub3_data  = line[31:0];
  endtask

  // The first two events of the case, a line each falling core edge, until a core reset falls
  task automatic play_event();
    for (int i = 0; i < event_lines && !stop_play; i++) begin
      @(negedge core_clk);
      if (!stop_play)
        drive_line(stim_lines[i]);
    end
    @(negedge core_clk);
    drive_line('0);
  endtask

  // AHB-LITE MASTER
  // Inputs change at hclk falling edges only. hready stays high, because a
  // transfer is presented only after the last one has ended.
  event address_shown;
  event address_taken;

  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic error, output logic [31:0] rdata, output int waits);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ->address_shown;
    @(posedge hclk);
    ->address_taken;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (waits >= AHB_TIMEOUT) begin
        fail($sformatf("AHB %s of %h hangs: no answer after %0d hclk cycles", write ? "write" : "read", addr, waits));
        finish_run();
      end
      @(negedge hclk);
      waits++;
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic ahb_expect(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    logic error;
    logic [31:0] rdata;
    int waits;
    ahb_transfer(write, addr, wdata, error, rdata, waits);
    if (error)
      fail($sformatf("AHB %s of %h: ERROR, expected OKAY", write ? "write" : "read", addr));
  endtask

  task automatic wait_status(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] want);
    logic error;
    logic [31:0] rdata;
    int waits;
    for (int poll = 0; poll < 40; poll++) begin
      ahb_transfer(1'b0, addr, '0, error, rdata, waits);
      if (!error && (rdata & mask) == want)
        return;
    end
    fail($sformatf("read of %h never gave %h under mask %h", addr, want, mask));
  endtask

  function automatic logic [15:0] lookup_address(input int sram, input int index);
    return LOOKUP_BASE | 16'(sram << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] weight_address(input int column, input int row, input int half);
    return WEIGHT_BASE | 16'(column << 10) | 16'(row << 3) | 16'(half << 2);
  endfunction

  // CORE RESET PULSE
  // Moves the fall later in 37 ps steps until neither the fall nor the rise lies
  // within EDGE_MARGIN of an edge of either clock.
  function automatic longint clear_of_edges(input longint delay, input longint width);
    longint t;
    t = $time + delay;
    while (edge_distance(t) < EDGE_MARGIN || edge_distance(t + width) < EDGE_MARGIN)
      t += 37;
    return t - $time;
  endfunction

  task automatic reset_pulse(input int fall, input longint delay, input longint width, input string what);
    longint wait_time;
    string note;
    wait_time = clear_of_edges(delay, width);
    #(wait_time - 1);
    sample_at_fall(note);
    #1;
    last_fall = $time;
    core_rst_n = 1'b0;
    stop_play = 1'b1;
    $display("fall %0d at %0.3f ns, hclk phase %0.3f ns, core phase %0.3f ns, low %0.1f ns: %s, %s",
             fall, real'($time) / 1000.0, real'(($time - HCLK_OFFSET) % HCLK_PERIOD) / 1000.0,
             real'(($time + CORE_HALF) % CORE_PERIOD) / 1000.0, real'(width) / 1000.0, what, note);
    #(width);
    last_rise = $time;
    core_rst_n = 1'b1;
  endtask

  // TRIALS
  // Kind 0 and 1: an event in flight with a lookup read or write (refused in the
  // core while run is set). Kind 2: lookup or weight access with run clear, the
  // fall placed by the access's data phase. Kind 3: the same, the fall placed in
  // the core cycle in which an SRAM write strobe is up.
  task automatic trial(input int fall);
    int kind;
    int step;
    int data_cycle;
    int lead;
    longint phase;
    longint width;
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic error;
    logic [31:0] rdata;
    int waits;
    string what;
    string access;
    string condition;

    kind = fall % KINDS;
    step = fall / KINDS;
    data_cycle = step % 9 - 1;
    lead = (fall * 37) % 340;
    phase = 60 + (longint'(fall) * 1657) % 3880;
    width = WIDTHS[fall % 5];

    if (kind < 2) begin
      write = kind == 1;
      addr = lookup_address(step % 8, fall);
    end else if (step % 2 == 0) begin
      write = kind == 3 || (step / 2) % 3 != 2;
      addr = lookup_address((step / 2) % 8, fall);
    end else begin
      write = 1'b1;
      addr = weight_address(step % 4 == 1 ? 8 : (step / 4) % HIDDEN, fall, step % 3 == 0);
    end
    wdata = 32'h5a00_0000 | 32'(fall);

    ahb_expect(1'b1, CTRL, {31'd0, kind < 2});
    if (kind < 2)
      repeat (4) @(posedge hclk);
    else
      wait_status(CORE_STATUS, 32'h3, 32'h0);
    stop_play = 1'b0;

    access = "read";
    if (write)
      access = "write";
    condition = "run clear,";
    if (kind < 2)
      condition = "event and";
    what = $sformatf("%s %s %h", condition, access, addr);
    fork
      if (kind < 2)
        play_event();
      begin
        if (kind < 2)
          repeat (lead) @(negedge core_clk);
        fork
          ahb_transfer(write, addr, wdata, error, rdata, waits);
          begin
            if (kind == 3) begin
              wait (write_strobes != '0);
              reset_pulse(fall, 60 + (longint'(fall) * 379) % 880, width, {what, ", in the SRAM write cycle"});
            end else if (data_cycle < 0) begin
              @(address_shown);
              reset_pulse(fall, 60 + phase % 1800, width, {what, ", in its address phase"});
            end else begin
              @(address_taken);
              reset_pulse(fall, longint'(data_cycle) * HCLK_PERIOD + phase, width,
                          $sformatf("%s, in data cycle %0d", what, data_cycle + 1));
            end
          end
        join
      end
    join
    $display("        %s after %0d wait cycles", error ? "ERROR" : "OKAY", waits);

    // The copy of the core reset must clear, and the core must answer again
    repeat (2) @(posedge hclk);
    wait_status(STATUS, 32'h1, 32'h0);
    ahb_expect(1'b1, CTRL, 32'h0);
    wait_status(CORE_STATUS, 32'h3, 32'h0);
  endtask

  // MAIN
  int weight_writes;

  initial begin
    load_case();

    // Both resets, then the configuration of the case, then the sweep
    #(20_013);
    core_rst_n = 1'b1;
    @(negedge hclk);
    #(500);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    for (int i = 0; i < 4096 && cfg_lines[i] !== '1; i++)
      if (cfg_lines[i][47:32] != CTRL)
        ahb_expect(1'b1, cfg_lines[i][47:32], cfg_lines[i][31:0]);
    $display("configuration of %s loaded at %0.1f ns", case_folder, real'($time) / 1000.0);

    hclk_before = hclk_view;
    next_before = next_view;
    ce_before = ce_pins;
    we_before = we_pins;
    armed = 1'b1;
    for (int fall = 0; fall < FALLS; fall++)
      trial(fall);
    armed = 1'b0;

    // COVERAGE
    $display("");
    $display("falls: %0d with a request raised, %0d with a core access waiting to raise one, %0d in an address phase, %0d with an event in flight",
             falls_issued, falls_waiting, falls_address, falls_event);
    for (int k = 0; k < MACROS; k++) begin
      $display("%s: ce_in high at %0d falls, we_in at %0d", macro_names[k], ce_high[k], we_high[k]);
      if (ce_high[k] == 0)
        fail($sformatf("coverage: no fall met %s.ce_in high", macro_names[k]));
    end
    if (we_high[0] + we_high[1] == 0)
      fail("coverage: no fall met a track SRAM write");
    if (we_high[2] + we_high[3] + we_high[4] + we_high[5] + we_high[6] + we_high[7] + we_high[8] + we_high[9] == 0)
      fail("coverage: no fall met a lookup SRAM write");
    weight_writes = 0;
    for (int k = 10; k < MACROS; k++)
      weight_writes += we_high[k];
    if (weight_writes == 0)
      fail("coverage: no fall met a weight SRAM write");
    if (falls_issued == 0 || falls_waiting == 0 || falls_address == 0 || falls_event == 0)
      fail("coverage: the falls missed a request raised, a core access before its request, an address phase or an event");
    finish_run();
  end

endmodule
