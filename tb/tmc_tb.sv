module tmc_tb;

  // REGISTER MAP
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] INFO        = 16'h0008;
  localparam logic [15:0] EVENTS      = 16'h0010;
  localparam logic [15:0] OVERRUNS    = 16'h0014;
  localparam logic [15:0] SOF_ERRORS  = 16'h0018;
  localparam logic [15:0] STRAY       = 16'h001C;
  localparam logic [15:0] CORE_STATUS = 16'h0020;
  localparam logic [15:0] STATION_MASK = 16'h0024;
  localparam logic [15:0] LOOKUP_BASE = 16'h2000;
  localparam logic [15:0] WEIGHT_BASE = 16'h4000;

  localparam logic [7:0] VERSION = 8'd2;

`ifdef TMC_HIDDEN
  localparam int HIDDEN_EXPECTED = `TMC_HIDDEN;
`else
  localparam int HIDDEN_EXPECTED = 6;
`endif

  // First cycle that accepts a start after core_rst_n is sampled high, counting that cycle as 1; the ports idle before it
  localparam int WAKE_CYCLE = 4;

  localparam int LATENCY = 193 + HIDDEN_EXPECTED;   // frame cycle 0 to the last cycle of the output frame
  localparam int FRAME_CYCLES = 18;
  localparam int STIM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int CFG_DEPTH = 4096;
  localparam int EVENT_DEPTH = 256;
  localparam int AHB_TIMEOUT = 400;             // hclk cycles
  localparam int TAGS = 4096;

  // AHB TRANSFER RESULTS
  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] OKAY    = 2'd1;
  localparam logic [1:0] ERROR   = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  // TRACK AND STUB PORTS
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

  // CANDIDATE PORTS
  logic        cand_valid;
  logic        cand_sof;
  logic [47:0] cand_data;

  // AHB-LITE PORTS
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

  // TEST PORTS
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef TMC_HIDDEN
  tmc_top #(.HIDDEN(`TMC_HIDDEN)) dut (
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

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "";
  real   core_period_ns = 1.0;
  real   hclk_offset_ns = 1.3;
  real   hclk_half_ns = 2.0;
  real   watchdog_ns = 120000.0;

  // CYCLE COUNTERS
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ERRORS AND VERDICT
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // CASE DATA
  logic [183:0] stim_lines [STIM_DEPTH];
  logic [48:0]  expect_lines [EXPECT_DEPTH];
  logic [47:0]  cfg_lines [CFG_DEPTH];
  logic [15:0]  counter_lines [4];
  logic [15:0]  pair_lines [EVENT_DEPTH];
  logic [15:0]  start_lines [EVENT_DEPTH];
  logic [15:0]  run_lines [EVENT_DEPTH];
  int stim_count = 0;
  int frame_count = 0;
  int cfg_count = 0;
  int run_change_count = 0;
  int case_hidden = 0;

  function automatic int count_until(input int depth, input logic [15:0] words [EVENT_DEPTH]);
    int n = 0;
    while (n < depth && words[n] !== 16'hffff && !$isunknown(words[n]))
      n++;
    return n;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string line;
    int file;
    int position;
    int events;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    // HIDDEN of the case, from the second line of cfg.hex
    file = $fopen({folder, "cfg.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no cfg.hex", name));
      finish_run();
    end
    void'($fgets(line, file));
    void'($fgets(line, file));
    $fclose(file);
    case_hidden = 0;
    for (position = 0; position + 6 <= line.len(); position++)
      if (line.substr(position, position + 5) == "HIDDEN")
        break;
    for (position = position + 6; position < line.len(); position++)
      if (line[position] >= "0" && line[position] <= "9")
        case_hidden = case_hidden * 10 + (line[position] - "0");
    if (case_hidden < 4 || case_hidden > 8)
      fail($sformatf("case %s: no HIDDEN on the second line of cfg.hex", name));

    // Sentinels mark where each file ended
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_lines[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_lines[i] = '1;
    for (int i = 0; i < CFG_DEPTH; i++)
      cfg_lines[i] = '1;
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      pair_lines[i] = 16'hffff;
      start_lines[i] = 16'hffff;
      run_lines[i] = 16'hffff;
    end
    for (int i = 0; i < 4; i++)
      counter_lines[i] = 16'hffff;

    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $readmemh({folder, "cfg.hex"}, cfg_lines);
    $readmemh({folder, "counters.hex"}, counter_lines);
    $readmemh({folder, "pairs.hex"}, pair_lines);
    $readmemh({folder, "starts.hex"}, start_lines);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim_lines[stim_count] !== '1)
      stim_count++;
    frame_count = 0;
    while (frame_count * FRAME_CYCLES < EXPECT_DEPTH && expect_lines[frame_count * FRAME_CYCLES] !== '1)
      frame_count++;
    cfg_count = 0;
    while (cfg_count < CFG_DEPTH && cfg_lines[cfg_count] !== '1)
      cfg_count++;
    events = count_until(EVENT_DEPTH, start_lines);

    if (stim_count == STIM_DEPTH || stim_count == 0)
      fail($sformatf("case %s: stim.hex is empty or has no end line", name));
    if (cfg_count == CFG_DEPTH)
      fail($sformatf("case %s: cfg.hex has no end line", name));
    if (events != frame_count)
      fail($sformatf("case %s: %0d starts but %0d expected frames", name, events, frame_count));
    if (count_until(EVENT_DEPTH, pair_lines) != frame_count)
      fail($sformatf("case %s: pairs.hex does not list every event", name));
    if (counter_lines[3] === 16'hffff)
      fail($sformatf("case %s: counters.hex is short", name));
    $display("case %s: HIDDEN %0d, %0d stimulus lines, %0d events, %0d configuration writes",
             name, case_hidden, stim_count, frame_count, cfg_count);
  endtask

  task automatic load_run_schedule();
    int file;
    file = $fopen({"tests/cases/", case_name, "/run.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no run.hex", case_name));
      finish_run();
    end
    $fclose(file);
    $readmemh({"tests/cases/", case_name, "/run.hex"}, run_lines);
    run_change_count = count_until(EVENT_DEPTH, run_lines);
    if (run_change_count < 6)
      fail($sformatf("case %s: run.hex has %0d changes, the test needs 6", case_name, run_change_count));
  endtask

  // STIMULUS
  int     stim_line_now = -1;
  real    stim_start_ns = 0.0;
  longint stim_base = 0;
  longint stim_end_cycle = 0;
  bit     stop_play = 1'b0;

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

  // Lines first to last - 1, one a core cycle, each driven at the falling edge before the edge that samples it
  task automatic play(input int first, input int last, input bit expect_frames);
    @(negedge core_clk);
    stim_base = core_cycle - first;
    stim_start_ns = $realtime;
    if (expect_frames)
      for (int i = 0; i < frame_count; i++)
        if (start_lines[i] >= first && start_lines[i] < last)
          push_frame(i, stim_base + start_lines[i]);
    for (int i = first; i < last && !stop_play; i++) begin
      if (i != first)
        @(negedge core_clk);
      stim_line_now = i;
      drive_line(stim_lines[i]);
    end
    @(negedge core_clk);
    drive_line('0);
    stim_line_now = -1;
    stim_end_cycle = core_cycle;
  endtask

  task automatic wait_line(input int line);
    while (stim_line_now < line)
      @(negedge core_clk);
  endtask

  // A start in each of count cycles after skip cycles, with every valid low: all of them are ignored while run is clear
  task automatic probe_starts(input int skip, input int count);
    logic [183:0] line;
    line = '0;
    line[182] = 1'b1;
    repeat (skip) @(negedge core_clk);
    repeat (count) begin
      @(negedge core_clk);
      drive_line(line);
    end
    @(negedge core_clk);
    drive_line('0);
  endtask

  // OUTPUT MONITOR
  typedef struct {
    int     frame;
    longint start;
  } expected_frame_t;

  expected_frame_t frame_queue[$];
  expected_frame_t current_frame;
  bit     monitor_on = 1'b0;
  bit     in_frame = 1'b0;
  int     frame_position = 0;
  int     frame_mismatches = 0;
  int     frames_checked = 0;
  int     reset_age = 0;
  longint latency_fixed = -1;
  longint latency_worst = 0;
  longint last_sof_cycle = -1;
  longint interval_worst = 0;
  real    last_frame_end_ns = 0.0;
  int     pairs_fewest = 1 << 30;

  function automatic void push_frame(input int frame, input longint start);
    expected_frame_t entry;
    entry.frame = frame;
    entry.start = start;
    frame_queue.push_back(entry);
  endfunction

  always @(negedge core_clk)
    if (monitor_on)
      check_output();

  function automatic void check_output();
    logic [48:0] got;
    logic [48:0] want;
    longint latency;

    // A core reset cuts every event in flight
    if (!core_rst_n) begin
      if (in_frame)
        $display("note: output frame cut by the core reset at position %0d", frame_position);
      in_frame = 1'b0;
      frame_queue.delete();
      last_sof_cycle = -1;
      reset_age++;
      if (reset_age >= 3 && (cand_valid !== 1'b0 || cand_sof !== 1'b0 || cand_data !== '0))
        fail("candidate port active during the core reset");
      return;
    end
    reset_age = 0;

    if ($isunknown({cand_valid, cand_sof, cand_data})) begin
      fail($sformatf("unknown candidate port: valid %b sof %b data %h", cand_valid, cand_sof, cand_data));
      return;
    end

    got = {cand_valid, cand_data};
    if (cand_sof) begin
      if (in_frame)
        fail($sformatf("cand_sof in cycle %0d of an output frame", frame_position));
      if (last_sof_cycle >= 0 && core_cycle - last_sof_cycle > interval_worst)
        interval_worst = core_cycle - last_sof_cycle;
      last_sof_cycle = core_cycle;
      if (frame_queue.size() == 0) begin
        fail("output frame that no accepted event explains");
        current_frame.frame = -1;
        current_frame.start = 0;
      end else
        current_frame = frame_queue.pop_front();
      in_frame = 1'b1;
      frame_position = 0;
      frame_mismatches = 0;
    end

    if (!in_frame) begin
      if (cand_valid !== 1'b0 || cand_data !== '0)
        fail($sformatf("candidate outside an output frame: valid %b data %h", cand_valid, cand_data));
      return;
    end

    if (current_frame.frame >= 0) begin
      want = expect_lines[current_frame.frame * FRAME_CYCLES + frame_position];
      if (got !== want) begin
        frame_mismatches++;
        if (frame_mismatches <= 3)
          fail($sformatf("event %0d, frame cycle %0d: got valid %b data %h, expected valid %b data %h",
                         current_frame.frame, frame_position, got[48], got[47:0], want[48], want[47:0]));
      end
    end
    frame_position++;
    if (frame_position < FRAME_CYCLES)
      return;

    in_frame = 1'b0;
    last_frame_end_ns = $realtime;
    if (current_frame.frame < 0)
      return;
    frames_checked++;
    latency = core_cycle - current_frame.start;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency_fixed < 0)
      latency_fixed = latency;
    if (latency != LATENCY)
      fail($sformatf("event %0d left %0d cycles after its start, the specification gives %0d", current_frame.frame, latency, LATENCY));
    if (int'(pair_lines[current_frame.frame]) < pairs_fewest)
      pairs_fewest = pair_lines[current_frame.frame];
  endfunction

  // Waits for every expected frame, then long enough for any frame that should not come
  task automatic drain_frames();
    int waited = 0;
    while ((frame_queue.size() != 0 || in_frame) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%0d expected output frames did not come", frame_queue.size() + int'(in_frame)));
    while (core_cycle < stim_end_cycle + 300)
      @(negedge core_clk);
  endtask

  // SRAM SHADOW
  logic [31:0] shadow [int];

  function automatic bit is_sram(input logic [15:0] addr);
    return addr >= LOOKUP_BASE && addr < 16'h6400;
  endfunction

  function automatic logic [15:0] lookup_address(input int sram, input int index);
    return LOOKUP_BASE | 16'(sram << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] weight_address(input int column, input int row, input int half);
    return WEIGHT_BASE | 16'(column << 10) | 16'(row << 3) | 16'(half << 2);
  endfunction

  // AHB-LITE MASTER
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [11:0] tag;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit           address_busy = 1'b0;
  bit           data_busy = 1'b0;
  bit           data_other = 1'b0;
  int           other_wait = 0;
  int           other_wait_max = 0;
  bit           drive_during_reset = 1'b0;
  logic [1:0]   ahb_status [TAGS];
  logic [31:0]  ahb_result [TAGS];
  int           ahb_next_tag = 0;
  logic [31:0]  junk = 32'h5a3c_96e1;
  int           data_waits = 0;
  int           reset_events = 0;
  int           reset_mark [TAGS];

  always @(negedge core_rst_n or negedge hresetn)
    reset_events++;

  function automatic bit is_local(input logic [15:0] addr);
    return addr == CTRL || addr == STATUS || addr == INFO;
  endfunction

  function automatic bit is_mapped_core(input logic write, input logic [15:0] addr);
    if (addr >= LOOKUP_BASE && addr < WEIGHT_BASE)
      return 1'b1;
    if (addr >= WEIGHT_BASE && addr < 16'h6400)
      return int'(addr[13:10]) < HIDDEN_EXPECTED || addr[13:10] == 4'd8;
    return addr == STATION_MASK || !write && addr >= EVENTS && addr <= CORE_STATUS;
  endfunction

  // Wait states of lone STATION_MASK transfers: read, write and refused write
  bit mask_measure = 1'b0;
  int mask_waits_fewest [3] = '{1000, 1000, 1000};
  int mask_waits_most [3] = '{0, 0, 0};
  int mask_waits_seen [3] = '{0, 0, 0};

  function automatic void record_mask_waits(input int kind, input int waits);
    if (waits < mask_waits_fewest[kind])
      mask_waits_fewest[kind] = waits;
    if (waits > mask_waits_most[kind])
      mask_waits_most[kind] = waits;
    mask_waits_seen[kind]++;
  endfunction

  // Wait states of a transfer that no reset touched
  function automatic void check_waits(input ahb_request_t request, input logic [1:0] status, input int waits);
    bit word;
    word = request.size == 3'd2 && request.addr[1:0] == 2'b00;
    if (mask_measure && word && request.addr == STATION_MASK)
      record_mask_waits(request.write ? (status == OKAY ? 1 : 2) : 0, waits);
    if (word && is_local(request.addr)) begin
      if (waits != (status == OKAY ? 0 : 1))
        fail($sformatf("%s of %h with %0d wait states", status_name(status), request.addr, waits));
    end else if (!word || !is_mapped_core(request.write, request.addr)) begin
      if (status != ERROR || waits != 1)
        fail($sformatf("refused transfer at %h, size %0d: %s after %0d wait states, expected ERROR after 1",
                       request.addr, request.size, status_name(status), waits));
    end else if (waits > 10 || status == OKAY && waits < 1 || status == ERROR && waits > 1 && waits < 4)
      fail($sformatf("core access at %h: %s after %0d wait states", request.addr, status_name(status), waits));
  endfunction

  function automatic int ahb_post(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input logic sel = 1'b1);
    ahb_request_t request;
    int tag;
    tag = ahb_next_tag;
    ahb_next_tag = (ahb_next_tag + 1) % TAGS;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    request.tag = 12'(tag);
    ahb_status[tag] = PENDING;
    ahb_result[tag] = '0;
    ahb_queue.push_back(request);
    return tag;
  endfunction

  // Everything happens at the falling edge: hreadyout and hrdata are then those that the next rising edge samples.
  always @(negedge hclk) begin : ahb_master
    logic ready;
    junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};

    if (!hresetn) begin
      if (data_busy && !data_other)
        ahb_status[data_phase.tag] = ABORTED;
      if (address_busy)
        ahb_status[address_phase.tag] = ABORTED;
      data_busy = 1'b0;
      address_busy = 1'b0;
      data_other = 1'b0;
      ahb_hready = 1'b1;
      ahb_hwdata = drive_during_reset ? 32'h1 : junk;
      ahb_hsel = drive_during_reset;
      ahb_htrans = drive_during_reset ? 2'b10 : 2'b00;
      ahb_hwrite = drive_during_reset;
      ahb_haddr = CTRL;
      ahb_hsize = 3'd2;
    end else begin
      // data phase
      if (data_busy && !data_other && data_phase.write)
        ahb_hwdata = data_phase.wdata;
      else
        ahb_hwdata = junk;
      if (!data_busy)
        ready = 1'b1;
      else if (data_other)
        ready = other_wait == 0;
      else
        ready = ahb_hreadyout;
      if (data_busy && data_other && !ready)
        other_wait--;
      if (data_busy && !ready)
        data_waits++;
      if (data_busy && ready) begin
        if (!data_other) begin
          ahb_status[data_phase.tag] = ahb_hresp ? ERROR : OKAY;
          ahb_result[data_phase.tag] = ahb_hrdata;
          if (reset_mark[data_phase.tag] == reset_events)
            check_waits(data_phase, ahb_status[data_phase.tag], data_waits);
        end
        data_busy = 1'b0;
      end

      // address phase: a presented transfer holds until it is taken
      if (!address_busy && ahb_queue.size() != 0) begin
        address_phase = ahb_queue.pop_front();
        address_busy = 1'b1;
      end
      if (address_busy) begin
        ahb_hsel = address_phase.sel;
        ahb_htrans = address_phase.trans;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
        ahb_haddr = address_phase.addr;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = junk[15:0];
      end
      ahb_hready = ready;

      if (ready && address_busy) begin
        address_busy = 1'b0;
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_busy = 1'b1;
          data_waits = 0;
          reset_mark[address_phase.tag] = reset_events;
          data_other = !address_phase.sel;
          other_wait = data_other && other_wait_max > 0 ? $urandom_range(other_wait_max, 0) : 0;
          if (data_other)
            ahb_status[address_phase.tag] = OKAY;
        end else
          ahb_status[address_phase.tag] = OKAY;
      end
    end
  end

  task automatic ahb_wait(input int tag, output logic [1:0] status, output logic [31:0] rdata);
    int waited = 0;
    while (ahb_status[tag] == PENDING) begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer %0d hangs: no answer after %0d hclk cycles", tag, AHB_TIMEOUT));
        finish_run();
      end
    end
    status = ahb_status[tag];
    rdata = ahb_result[tag];
  endtask

  function automatic string status_name(input logic [1:0] status);
    case (status)
      OKAY:    return "OKAY";
      ERROR:   return "ERROR";
      ABORTED: return "aborted";
      default: return "pending";
    endcase
  endfunction

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [1:0] status, output logic [31:0] rdata);
    int tag;
    tag = ahb_post(write, addr, wdata);
    ahb_wait(tag, status, rdata);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] status;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, status, rdata);
    if (status != want)
      fail($sformatf("AHB write of %h to %h: %s, expected %s", data, addr, status_name(status), status_name(want)));
    else if (status == OKAY && is_sram(addr))
      shadow[addr] = data;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] status;
    ahb_access(1'b0, addr, '0, status, data);
    if (status != want)
      fail($sformatf("AHB read of %h: %s, expected %s", addr, status_name(status), status_name(want)));
  endtask

  task automatic ahb_expect(input logic [15:0] addr, input logic [31:0] want, input string what = "");
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== want)
      fail($sformatf("read of %h%s: %h, expected %h", addr, what, data, want));
  endtask

  // A transfer that is in its data phase with the slave stalling
  task automatic wait_stalled();
    int waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (!(data_busy && !data_other && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) && waited < 50);
    if (waited >= 50)
      fail("the slave never stalled the core access that the test wanted to interrupt");
  endtask

  // CONFIGURATION AND RUN
  task automatic check_info();
    logic [31:0] info;
    ahb_read(INFO, info);
    if (info !== {VERSION, 8'd8, 8'd18, 8'(HIDDEN_EXPECTED)})
      fail($sformatf("INFO reads %h, expected %h", info, {VERSION, 8'd8, 8'd18, 8'(HIDDEN_EXPECTED)}));
    if (case_name != "" && info[7:0] != 8'(case_hidden))
      fail($sformatf("case %s is built for HIDDEN %0d but the design has HIDDEN %0d", case_name, case_hidden, info[7:0]));
  endtask

  // Posts every write of cfg.hex back to back, then collects the answers
  task automatic load_config(input bit with_run);
    int tags [$];
    logic [1:0] status;
    logic [31:0] rdata;
    logic [15:0] addr;
    for (int i = 0; i < cfg_count; i++) begin
      addr = cfg_lines[i][47:32];
      if (addr == CTRL && !with_run)
        continue;
      tags.push_back(ahb_post(1'b1, addr, cfg_lines[i][31:0]));
      if (is_sram(addr))
        shadow[addr] = cfg_lines[i][31:0];
    end
    foreach (tags[i]) begin
      ahb_wait(tags[i], status, rdata);
      if (status != OKAY)
        fail($sformatf("configuration write %0d: %s", i, status_name(status)));
    end
  endtask

  task automatic wait_core_status(input logic [1:0] mask, input logic [1:0] want, input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      ahb_read(CORE_STATUS, data);
      polls++;
    end while ((data[1:0] & mask) != want && polls < 200);
    if (polls >= 200)
      fail($sformatf("CORE_STATUS never showed %s (reads %h)", what, data));
  endtask

  task automatic set_run(input bit run);
    ahb_write(CTRL, {31'b0, run});
  endtask

  task automatic stop_and_settle();
    set_run(1'b0);
    wait_core_status(2'b11, 2'b00, "run clear and no event in flight");
  endtask

  task automatic check_counters(input string when = "");
    logic [31:0] data;
    string names [4] = '{"EVENTS", "OVERRUNS", "SOF_ERRORS", "STRAY"};
    for (int i = 0; i < 4; i++) begin
      ahb_read(EVENTS + 16'(4 * i), data);
      if (data !== {16'b0, counter_lines[i]})
        fail($sformatf("%s reads %0d%s, expected %0d", names[i], data, when, counter_lines[i]));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(input real low_ns);
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  // Asserted at any time, released just after a falling edge so that the next rising edge is the release edge
  task automatic hclk_reset_assert();
    hresetn = 1'b0;
  endtask

  task automatic hclk_reset_release();
    @(negedge hclk);
    #(hclk_half_ns / 4.0);
    hresetn = 1'b1;
  endtask

  // Idle ports after core_rst_n rises; the next falling edge after the return lies in cycle WAKE_CYCLE
  task automatic wait_core_wake();
    @(posedge core_clk);
    for (int cycle = 2; cycle < WAKE_CYCLE; cycle++)
      @(negedge core_clk);
  endtask

  // AHB-LITE PROTOCOL CHECKS
  bit ahb_armed = 1'b0;
  int hreset_low_edges = 0;
  bit data_phase_ours = 1'b0;
  bit data_phase_read = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_low_edges <= hreset_low_edges + 1;
      data_phase_ours <= 1'b0;
    end else begin
      hreset_low_edges <= 0;
      if (hreset_low_edges >= 3)
        ahb_armed <= 1'b1;
      if (ahb_hready) begin
        data_phase_ours <= ahb_hsel && ahb_htrans[1];
        data_phase_read <= !ahb_hwrite;
      end
    end
  end

  // No transfer in its data phase: zero-wait OKAY (IDLE, BUSY and unselected transfers included)
  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   !data_phase_ours |-> ahb_hreadyout && !ahb_hresp)
    else fail("AHB: wait state or ERROR with no transfer in its data phase");

  // ERROR takes two cycles, HREADYOUT low then high
  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else fail("AHB: ERROR not followed by its second cycle");

  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("AHB: ERROR without its first cycle");

  assert property (@(posedge hclk) disable iff (!ahb_armed)
                   hreset_low_edges >= 3 |-> ahb_hreadyout && !ahb_hresp && ahb_hrdata == '0)
    else fail("AHB: HREADYOUT low, ERROR or read data during hresetn");

  // Read data only in the last cycle of a read that ends with OKAY
  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   !(data_phase_ours && data_phase_read && ahb_hreadyout && !ahb_hresp) |-> ahb_hrdata == '0)
    else fail("AHB: HRDATA not zero outside the last cycle of a read");

  assert property (@(posedge hclk) disable iff (!ahb_armed)
                   !$isunknown({ahb_hreadyout, ahb_hresp}))
    else fail("AHB: unknown HREADYOUT or HRESP");

  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   data_phase_ours && data_phase_read && ahb_hreadyout && !ahb_hresp |-> !$isunknown(ahb_hrdata))
    else fail("AHB: unknown HRDATA at the end of a read");

  // The master's own rule: a waited transfer holds its address and control
  assert property (@(posedge hclk) disable iff (!ahb_armed || !hresetn)
                   ahb_hsel && ahb_htrans[1] && !ahb_hready |=> $stable({ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize}))
    else fail("AHB master: address phase changed during a wait state");

  // TRAFFIC RUNS
  task automatic start_traffic(input string name);
    load_case(name);
    check_info();
    load_config(1'b1);
    wait_core_status(2'b01, 2'b01, "run in the core");
  endtask

  task automatic run_case(input string name);
    start_traffic(name);
    play(0, stim_count, 1'b1);
    drain_frames();
    check_counters();
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d output frames checked", frames_checked, frame_count));
    $display("case %s: %0d frames checked, latency %0d cycles", name, frames_checked, latency_fixed);
  endtask

  // The edge case follows on its own SRAM contents, after a core reset that clears the counters
  task automatic test_random();
    string edges;
    int file;
    run_case(case_name == "" ? "random" : case_name);
    case (case_name)
      "random":  edges = "edges";
      "hidden4": edges = "edges4";
      "hidden8": edges = "edges8";
      default:   edges = "";
    endcase
    if (edges == "")
      return;
    file = $fopen({"tests/cases/", edges, "/stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no stim.hex", edges));
      return;
    end
    $fclose(file);
    stop_and_settle();
    core_reset_pulse(10.3);
    wait_status_clear();
    frames_checked = 0;
    run_case(edges);
  endtask

  // Counters saturate: every cycle has five stray words and four misaligned station starts
  task automatic test_errors();
    logic [183:0] line;
    logic [31:0] events;
    logic [31:0] overruns;
    run_case("errors");
    ahb_read(EVENTS, events);
    ahb_read(OVERRUNS, overruns);
    line = '0;
    line[183] = 1'b1;
    for (int station = 0; station < 4; station++) begin
      line[135 - 34 * station] = 1'b1;
      line[134 - 34 * station] = 1'b1;
    end
    @(negedge core_clk);
    repeat (16400) begin
      drive_line(line);
      line[181:136] = line[181:136] + 46'd1;
      @(negedge core_clk);
    end
    drive_line('0);
    repeat (20) @(negedge core_clk);
    ahb_expect(SOF_ERRORS, 32'hffff, " after 65,600 misaligned station starts");
    ahb_expect(STRAY, 32'hffff, " after 82,000 stray words");
    ahb_expect(EVENTS, events, " after stray words alone");
    ahb_expect(OVERRUNS, overruns, " after stray words alone");
  endtask

  // The traffic window, from the first stimulus line to the end of the last frame, bounds the activity for power
  task automatic test_workload();
    run_case(case_name == "" ? "workload" : case_name);
    $display("FIGURE event_interval_cycles %0d", interval_worst);
    $display("FIGURE pairs_per_event %0d", pairs_fewest);
    $display("FIGURE traffic_start_ns %0.1f", stim_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", last_frame_end_ns);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [1:0] status;
    logic [31:0] data;
    int tag;
    int reset_start;
    int reset_end;
    longint frames_before;
    logic [31:0] old_value;

    start_traffic("workload");
    if (frame_count < 6)
      fail("the workload case is too short for the core reset test");

    // Reset in the middle of event 2's output frame and of a core register read, and over event 4's start
    reset_end = start_lines[4] + 12;
    fork
      play(0, reset_end, 1'b1);
      begin
        while (frames_checked < 2 || !in_frame)
          @(negedge core_clk);
        tag = ahb_post(1'b0, EVENTS, '0);
        wait_stalled();
        #(0.37);
        frames_before = frames_checked;
        core_rst_n = 1'b0;
        reset_start = stim_line_now;
        ahb_wait(tag, status, data);
        if (status == OKAY && data > 32'd5)
          fail($sformatf("EVENTS read across the core reset: %0d", data));

        // During the reset: the hclk registers serve, the core gets ERROR
        ahb_expect(STATUS, 32'h1, " during the core reset");
        ahb_expect(CTRL, 32'h1, " during the core reset");
        ahb_read(EVENTS, data, ERROR);
        ahb_read(CORE_STATUS, data, ERROR);
        ahb_write(lookup_address(0, 0), 32'h1234_5678, ERROR);
        check_info();
        wait_line(reset_end - 1);
        stop_play = 1'b1;
        #(0.61);
        core_rst_n = 1'b1;
      end
    join
    stop_play = 1'b0;
    $display("core reset from stimulus line %0d to %0d, %0d frames checked before it", reset_start, reset_end, frames_before);
    if (latency_fixed < 0)
      fail("no frame came out before the core reset");

    // First cycle after the reset: a start at the ports, and a core register read at the third hclk edge
    fork
      begin
        wait_core_wake();
        frames_checked = 0;
        play(0, stim_count, 1'b1);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        ahb_access(1'b0, EVENTS, '0, status, data);
        if (status != OKAY)
          fail($sformatf("EVENTS read in the first cycle after the core reset: %s", status_name(status)));
        else if (data > 32'd1)
          fail($sformatf("EVENTS read in the first cycle after the core reset: %0d, counters not cleared", data));
        ahb_expect(STATUS, 32'h0, " after the core reset");
      end
    join
    drain_frames();
    check_counters(" after the core reset and a full replay");
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d frames checked after the core reset", frames_checked, frame_count));

    // A one-cycle core reset while event 2 is in the stations and event 1 is leaving
    frames_checked = 0;
    fork
      play(0, start_lines[3], 1'b1);
      begin
        wait_line(start_lines[2] + 40);
        #(0.43);
        core_reset_pulse(core_period_ns);
      end
    join
    wait_core_wake();
    play(0, start_lines[2], 1'b1);
    drain_frames();
    if (frames_checked != 3)
      fail($sformatf("%0d frames around a one-cycle core reset, expected event 0 before it and events 0 and 1 after it", frames_checked));
    ahb_expect(EVENTS, 32'd2, " after a one-cycle core reset and two events");

    // One-cycle core resets while the first track slot of an event is between the track bus and
    // the pair stream. The reset reaches the core for three edges, so a strobe bit that it did not
    // clear would come out after it as a stream of empty slots headed by a first slot.
    for (int cut = 6; cut <= 9; cut++) begin
      fork
        play(0, start_lines[0] + cut + 1, 1'b1);
        begin
          wait_line(start_lines[0] + cut);
          #(0.43);
          core_reset_pulse(core_period_ns);
        end
      join
      wait_core_wake();
      drain_frames();
    end

    // SRAM accesses cut by a core reset
    stop_and_settle();
    tag = ahb_post(1'b0, lookup_address(0, 0), '0);
    wait_stalled();
    #(0.23);
    core_reset_pulse(6.0);
    ahb_wait(tag, status, data);
    if (status == OKAY && data !== shadow[lookup_address(0, 0)])
      fail($sformatf("lookup read cut by a core reset: OKAY with %h, expected %h", data, shadow[lookup_address(0, 0)]));
    wait_status_clear();
    old_value = shadow[lookup_address(1, 0)];
    tag = ahb_post(1'b1, lookup_address(1, 0), ~old_value);
    wait_stalled();
    #(1.41);
    core_reset_pulse(13.0);
    ahb_wait(tag, status, data);
    wait_status_clear();
    ahb_read(lookup_address(1, 0), data);
    if (data !== old_value && data !== ~old_value)
      fail($sformatf("lookup write cut by a core reset: %h, neither old %h nor new %h", data, old_value, ~old_value));
    shadow[lookup_address(1, 0)] = data;

    // An SRAM read at the third hclk edge after the pin rises is served
    #(0.71);
    core_reset_pulse(5.0);
    @(posedge hclk);
    @(posedge hclk);
    ahb_access(1'b0, lookup_address(2, 0), '0, status, data);
    if (status != OKAY || data !== shadow[lookup_address(2, 0)])
      fail($sformatf("SRAM read in the first cycle after a core reset: %s %h, expected OKAY %h", status_name(status), data,
                     shadow[lookup_address(2, 0)]));

    // At the second edge the hclk side's copy of the core reset still holds
    #(2.17);
    core_reset_pulse(3.0);
    @(posedge hclk);
    ahb_read(EVENTS, data, ERROR);
    ahb_expect(STATUS, 32'h0, " after a short core reset");
    check_shadow("after the core resets");
    for (int i = 0; i < 4; i++)
      ahb_expect(EVENTS + 16'(4 * i), 32'h0, " after the last core reset");
  endtask

  // HCLK RESET
  task automatic hclk_reset_in_traffic(input int change, input bit write_first);
    logic [1:0] status;
    logic [31:0] data;
    int tag;
    int read_tag;

    // Run falls with the reset and comes back with the first transfer after it
    wait_line(run_lines[change] - 8);
    tag = ahb_post(1'b0, EVENTS, '0);
    wait_stalled();
    #(0.29);
    drive_during_reset = 1'b1;
    hclk_reset_assert();
    ahb_wait(tag, status, data);
    if (status != ABORTED)
      fail($sformatf("the read cut by hresetn ended with %s", status_name(status)));
    wait_line(run_lines[change + 1] - 12);
    drive_during_reset = 1'b0;
    hclk_reset_release();
    if (write_first) begin
      tag = ahb_post(1'b1, CTRL, 32'h1);
      read_tag = ahb_post(1'b0, CTRL, '0);
      ahb_wait(tag, status, data);
      if (status != OKAY)
        fail($sformatf("CTRL write in the first cycle after hresetn: %s", status_name(status)));
      ahb_wait(read_tag, status, data);
      if (status != OKAY || data !== 32'h1)
        fail($sformatf("CTRL read after the first write after hresetn: %s %h", status_name(status), data));
    end else begin
      tag = ahb_post(1'b0, CTRL, '0);
      ahb_wait(tag, status, data);
      if (status != OKAY || data !== 32'h0)
        fail($sformatf("CTRL read in the first cycle after hresetn: %s %h, expected OKAY 0", status_name(status), data));
      set_run(1'b1);
    end
  endtask

  task automatic run_window_by_ctrl(input int change, input bit weight_write);
    int run_tag;
    int write_tag;
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] addr;
    addr = weight_address(0, 0, change % 2);
    wait_line(run_lines[change] - 6);
    run_tag = ahb_post(1'b1, CTRL, 32'h0);
    if (weight_write)
      write_tag = ahb_post(1'b1, addr, ~shadow[addr]);
    ahb_wait(run_tag, status, data);
    if (status != OKAY)
      fail($sformatf("CTRL write clearing run: %s", status_name(status)));
    if (weight_write) begin
      ahb_wait(write_tag, status, data);
      if (status != ERROR)
        fail($sformatf("weight write right after clearing run with events in flight: %s", status_name(status)));
    end
    wait_line(run_lines[change] + 12);
    ahb_read(CORE_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("CORE_STATUS after run was cleared mid-event: %h, expected run 0 and an event in flight", data));
    wait_line(run_lines[change + 1] - 6);
    set_run(1'b1);
  endtask

  task automatic test_hclk_reset();
    logic [1:0] status;
    logic [31:0] data;
    int tag;
    int read_tag;
    logic [15:0] target;
    logic [15:0] other;
    logic [15:0] probe;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] events_before;
    int landed = 0;

    start_traffic("runctl");
    load_run_schedule();
    fork
      play(0, stim_count, 1'b1);
      begin
        run_window_by_ctrl(0, 1'b0);
        hclk_reset_in_traffic(2, 1'b0);
        hclk_reset_in_traffic(4, 1'b1);
      end
    join
    drain_frames();
    check_counters();
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d output frames checked", frames_checked, frame_count));

    // The acknowledge of a cut access never answers a later one
    stop_and_settle();
    for (int step = 0; step < 32; step++) begin
      target = weight_address(step % (HIDDEN_EXPECTED + 1) == HIDDEN_EXPECTED ? 8 : step % (HIDDEN_EXPECTED + 1), 0, step % 2);
      other = weight_address(step % (HIDDEN_EXPECTED + 1) == HIDDEN_EXPECTED ? 8 : step % (HIDDEN_EXPECTED + 1), 0, 1 - step % 2);
      probe = lookup_address(step % 8, 0);
      old_value = shadow[target];
      new_value = $urandom;
      tag = ahb_post(1'b1, target, new_value);
      wait_stalled();
      #(0.1 + 1.3 * step);
      hclk_reset_assert();
      ahb_wait(tag, status, data);
      repeat (4 + step % 3) @(posedge hclk);
      hclk_reset_release();

      // A write and a read in the first cycle after the reset
      tag = ahb_post(1'b1, lookup_address((step + 3) % 8, 1), 32'hc0de_0000 + step);
      read_tag = ahb_post(1'b0, probe, '0);
      ahb_wait(tag, status, data);
      if (status != OKAY)
        fail($sformatf("lookup write in the first cycle after hresetn: %s", status_name(status)));
      else
        shadow[lookup_address((step + 3) % 8, 1)] = 32'hc0de_0000 + step;
      ahb_wait(read_tag, status, data);
      if (status != OKAY || data !== shadow[probe])
        fail($sformatf("read after hresetn cut a weight write: %s %h, expected OKAY %h", status_name(status), data, shadow[probe]));

      ahb_read(target, data);
      if (data === new_value)
        landed++;
      else if (data !== old_value)
        fail($sformatf("weight half cut by hresetn: %h, neither the old %h nor the new %h", data, old_value, new_value));
      shadow[target] = data;
      ahb_expect(other, shadow[other], " (other half of a word whose write hresetn cut)");
      ahb_expect(lookup_address((step + 3) % 8, 1), 32'hc0de_0000 + step);
    end
    $display("32 weight writes cut by hresetn, %0d landed", landed);

    // A CTRL write whose data phase hresetn cuts never reaches the core
    ahb_read(EVENTS, events_before);
    for (int step = 0; step < 4; step++) begin
      // The bus is idle, so the write is taken at the next rising edge
      tag = ahb_post(1'b1, CTRL, 32'h1);
      @(negedge hclk);
      @(posedge hclk);
      #(0.3 + 0.9 * step);
      hclk_reset_assert();
      fork
        probe_starts(4, 40);
        begin
          repeat (5) @(posedge hclk);
          hclk_reset_release();
        end
      join
      repeat (260) @(negedge core_clk);
      ahb_expect(CTRL, 32'h0, " after hresetn cut a CTRL write");
      ahb_expect(CORE_STATUS, 32'h0, " after hresetn cut a CTRL write");
    end
    ahb_expect(EVENTS, events_before, " after starts offered while a cut CTRL write was pending");
    check_shadow("after the hclk resets");
  endtask

  // RUN CONTROL
  task automatic test_run_control();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] events_before;
    logic [31:0] events_after;
    int write_tag;
    int accepted = 0;
    int ignored = 0;
    logic [15:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;

    start_traffic("runctl");
    load_run_schedule();
    fork
      play(0, stim_count, 1'b1);
      begin
        // SRAM access while running with an event in flight
        wait_line(start_lines[1] + 30);
        ahb_read(EVENTS, data);
        if (data !== 32'd2)
          fail($sformatf("EVENTS in event 1: %0d, expected 2", data));
        ahb_write(lookup_address(1, 0), ~shadow[lookup_address(1, 0)], ERROR);
        ahb_read(weight_address(0, 0, 0), data, ERROR);
        ahb_expect(CORE_STATUS, 32'h3, " in mid-event");
        run_window_by_ctrl(0, 1'b1);
        run_window_by_ctrl(2, 1'b1);
        run_window_by_ctrl(4, 1'b0);
      end
    join
    drain_frames();
    check_counters();
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d output frames checked", frames_checked, frame_count));
    stop_and_settle();
    check_shadow("after the refused writes");

    // SRAM access while running with no event in flight
    set_run(1'b1);
    wait_core_status(2'b11, 2'b01, "run and no event in flight");
    ahb_write(lookup_address(2, 0), ~shadow[lookup_address(2, 0)], ERROR);
    ahb_read(weight_address(8, 0, 1), data, ERROR);

    // Run cleared and a weight write at once, around a start that may or may not slip in.
    // The word is the first weights of hidden column 0 for track slot 0 in station 0 of event 0.
    target = weight_address(0, {2'b00, stim_lines[0][173:169]}, 0);
    old_value = shadow[target];
    for (int offset = -36; offset <= 4; offset += 3) begin
      set_run(1'b1);
      wait_core_status(2'b11, 2'b01, "run and no event in flight");
      ahb_read(EVENTS, events_before);
      new_value = ~old_value ^ (32'h1 << (offset + 36));
      fork
        begin
          repeat (40) @(negedge core_clk);
          play(0, 30, 1'b0);
        end
        begin
          repeat (41 + offset) @(negedge core_clk);
          #(0.13);
          void'(ahb_post(1'b1, CTRL, 32'h0));
          write_tag = ahb_post(1'b1, target, new_value);
        end
      join
      ahb_wait(write_tag, status, data);
      ahb_read(EVENTS, events_after);
      if (events_after == events_before + 1) begin
        accepted++;
        push_frame(0, stim_base);
        if (status != ERROR)
          fail($sformatf("weight write during a start that slipped in: %s, expected ERROR", status_name(status)));
        drain_frames();
      end else if (events_after == events_before) begin
        ignored++;
        repeat (300) @(negedge core_clk);
        if (status == OKAY)
          shadow[target] = new_value;
      end else
        fail($sformatf("EVENTS went from %0d to %0d over one start", events_before, events_after));
      wait_core_status(2'b11, 2'b00, "run clear and no event in flight");
      ahb_expect(target, shadow[target], " after clearing run and writing at once");
      if (shadow[target] !== old_value)
        ahb_write(target, old_value);
    end
    $display("run cleared with a weight write at once: start accepted %0d times, ignored %0d times", accepted, ignored);
    if (accepted == 0 || ignored == 0)
      fail("the race between clearing run and a start did not give both outcomes");
  endtask

  // AHB-LITE AND CONFIGURATION SRAMS
  typedef struct {
    int          tag;
    logic [1:0]  status;
    bit          check_data;
    logic [31:0] data;
    logic [15:0] addr;
  } expected_answer_t;

  expected_answer_t answers[$];

  function automatic void post_expect(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                      input logic [1:0] status, input bit check_data, input logic [31:0] data,
                                      input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10, input logic sel = 1'b1);
    expected_answer_t answer;
    answer.tag = ahb_post(write, addr, wdata, size, trans, sel);
    answer.status = status;
    answer.check_data = check_data;
    answer.data = data;
    answer.addr = addr;
    answers.push_back(answer);
  endfunction

  task automatic collect_answers(input string what);
    logic [1:0] status;
    logic [31:0] data;
    int wrong = 0;
    foreach (answers[i]) begin
      ahb_wait(answers[i].tag, status, data);
      if (status != answers[i].status || answers[i].check_data && data !== answers[i].data) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s, transfer %0d at %h: %s %h, expected %s %h", what, i, answers[i].addr, status_name(status), data,
                         status_name(answers[i].status), answers[i].check_data ? answers[i].data : data));
      end
    end
    answers.delete();
  endtask

  // Reads every shadowed word, posted in batches so that the address phases overlap the bridge's stalls
  task automatic check_shadow(input string when);
    int checked = 0;
    foreach (shadow[addr]) begin
      post_expect(1'b0, 16'(addr), '0, OKAY, 1'b1, shadow[addr]);
      checked++;
      if (answers.size() == 64)
        collect_answers({"SRAM read-back ", when});
    end
    collect_answers({"SRAM read-back ", when});
    $display("%0d SRAM words read back %s", checked, when);
  endtask

  task automatic sized_transfer(input logic write, input logic [15:0] addr, input logic [2:0] size);
    post_expect(write, addr, 32'h7777_7777, ERROR, 1'b0, '0, size);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int columns [$];
    logic [15:0] addr;
    logic [15:0] bad [$];
    logic [15:0] touched [$];
    int hidden;

    ahb_read(INFO, data);
    hidden = data[7:0];
    check_info();
    ahb_expect(CTRL, 32'h0, " after reset");
    ahb_expect(STATUS, 32'h0);
    for (int i = 0; i < 5; i++)
      ahb_expect(EVENTS + 16'(4 * i), 32'h0, " after reset");

    // Registers
    ahb_write(CTRL, 32'hffff_ffff);
    ahb_expect(CTRL, 32'h1, " (unused bits)");
    wait_core_status(2'b01, 2'b01, "run in the core");
    ahb_write(lookup_address(0, 0), 32'h0, ERROR);
    ahb_read(lookup_address(0, 0), data, ERROR);
    ahb_write(weight_address(0, 0, 1), 32'h0, ERROR);
    post_expect(1'b1, CTRL, 32'h0, OKAY, 1'b0, '0);
    post_expect(1'b0, CTRL, '0, OKAY, 1'b1, 32'h0);
    post_expect(1'b1, CTRL, 32'h1, OKAY, 1'b0, '0);
    post_expect(1'b0, CTRL, '0, OKAY, 1'b1, 32'h1);
    post_expect(1'b1, CTRL, 32'h0, OKAY, 1'b0, '0);
    post_expect(1'b0, CTRL, '0, OKAY, 1'b1, 32'h0);
    collect_answers("CTRL read right behind its write");
    wait_core_status(2'b01, 2'b00, "run clear in the core");
    ahb_write(STATUS, 32'h1, ERROR);
    ahb_write(INFO, 32'h0, ERROR);
    for (int i = 0; i < 5; i++)
      ahb_write(EVENTS + 16'(4 * i), 32'hffff, ERROR);
    ahb_expect(INFO, {VERSION, 8'd8, 8'd18, 8'(hidden)}, " after a refused write");
    for (int i = 0; i < 5; i++)
      ahb_expect(EVENTS + 16'(4 * i), 32'h0, " after a refused write");

    // Every word of every configuration SRAM
    for (int column = 0; column < hidden; column++)
      columns.push_back(column);
    columns.push_back(8);
    for (int sram = 0; sram < 8; sram++)
      for (int index = 0; index < 256; index++) begin
        addr = lookup_address(sram, index);
        data = $urandom;
        post_expect(1'b1, addr, data, OKAY, 1'b0, '0);
        shadow[addr] = data;
        if (answers.size() == 64)
          collect_answers("SRAM load");
      end
    foreach (columns[c])
      for (int row = 0; row < 128; row++)
        for (int half = 0; half < 2; half++) begin
          addr = weight_address(columns[c], row, half);
          data = $urandom;
          post_expect(1'b1, addr, data, OKAY, 1'b0, '0);
          shadow[addr] = data;
          if (answers.size() == 64)
            collect_answers("SRAM load");
        end
    collect_answers("SRAM load");
    $display("%0d SRAM words written: 8 lookup SRAMs and %0d weight SRAMs", shadow.num(), columns.size());
    check_shadow("after the full load");

    // Half writes keep the other half
    for (int i = 0; i < 32; i++) begin
      int column = columns[i % columns.size()];
      int row = $urandom_range(127, 0);
      int half = i % 2;
      ahb_write(weight_address(column, row, half), $urandom);
      ahb_expect(weight_address(column, row, 1 - half), shadow[weight_address(column, row, 1 - half)], " (other half)");
      ahb_expect(weight_address(column, row, half), shadow[weight_address(column, row, half)]);
    end

    // Unmapped addresses, other sizes and unaligned addresses
    bad = '{16'h000c, 16'h0028, 16'h003c, 16'h0040, 16'h0100, 16'h1000, 16'h1ffc, 16'h6400, 16'h8000, 16'hfffc};
    for (int column = hidden; column < 8; column++)
      bad.push_back(weight_address(column, 5, 0));
    for (int column = 9; column < 16; column++)
      if (weight_address(column, 3, 1) < 16'h6400)
        bad.push_back(weight_address(column, 3, 1));
    foreach (bad[i]) begin
      post_expect(1'b1, bad[i], 32'hdead_beef, ERROR, 1'b0, '0);
      post_expect(1'b0, bad[i], '0, ERROR, 1'b0, '0);
    end
    collect_answers("unmapped address");
    for (int offset = 1; offset < 4; offset++) begin
      post_expect(1'b1, CTRL + 16'(offset), 32'h1, ERROR, 1'b0, '0);
      post_expect(1'b1, lookup_address(2, 7) + 16'(offset), 32'h0, ERROR, 1'b0, '0);
      post_expect(1'b1, weight_address(0, 9, 1) + 16'(offset), 32'h0, ERROR, 1'b0, '0);
      post_expect(1'b0, lookup_address(2, 7) + 16'(offset), '0, ERROR, 1'b0, '0);
      touched.push_back(lookup_address(2, 7));
      touched.push_back(weight_address(0, 9, 1));
    end
    collect_answers("unaligned address");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      foreach (columns[c]) begin
        sized_transfer(1'b1, weight_address(columns[c], 11, size % 2), 3'(size));
        sized_transfer(1'b0, weight_address(columns[c], 11, size % 2), 3'(size));
        touched.push_back(weight_address(columns[c], 11, size % 2));
      end
      sized_transfer(1'b1, CTRL, 3'(size));
      sized_transfer(1'b1, lookup_address(size, 9), 3'(size));
      sized_transfer(1'b0, STATUS, 3'(size));
      touched.push_back(lookup_address(size, 9));
    end
    collect_answers("transfer size");
    ahb_expect(CTRL, 32'h0, " after refused writes");

    // IDLE, unselected and back-to-back transfers, with wait states from another slave
    other_wait_max = 3;
    for (int i = 0; i < 240; i++) begin
      case ($urandom_range(7, 0))
        0: post_expect(1'b0, INFO, '0, OKAY, 1'b0, '0, 3'd2, 2'b00);
        1: post_expect(1'b1, CTRL, 32'h1, OKAY, 1'b0, '0, 3'd2, 2'b10, 1'b0);
        2: post_expect(1'b0, lookup_address(i % 8, i % 256), '0, OKAY, 1'b1, shadow[lookup_address(i % 8, i % 256)]);
        3: post_expect(1'b0, STATUS, '0, OKAY, 1'b1, 32'h0);
        4: begin
          addr = weight_address(columns[i % columns.size()], i % 128, i % 2);
          post_expect(1'b0, addr, '0, OKAY, 1'b1, shadow[addr]);
        end
        5: begin
          addr = lookup_address(i % 8, 255 - i % 128);
          post_expect(1'b1, addr, 32'h0bad_0000 + i, ERROR, 1'b0, '0, 3'd1);
          touched.push_back(addr);
        end
        6: begin
          addr = lookup_address(i % 8, i % 255);
          post_expect(1'b0, addr, '0, OKAY, 1'b1, shadow[addr]);
          post_expect(1'b0, addr + 16'd4, '0, OKAY, 1'b1, shadow[addr + 16'd4], 3'd2, 2'b11);
        end
        default: begin
          addr = weight_address(columns[i % columns.size()], i % 128, 0);
          post_expect(1'b0, addr, '0, OKAY, 1'b1, shadow[addr]);
          post_expect(1'b0, addr + 16'd4, '0, OKAY, 1'b0, '0, 3'd2, 2'b01);
          post_expect(1'b0, addr + 16'd4, '0, OKAY, 1'b1, shadow[addr + 16'd4], 3'd2, 2'b11);
        end
      endcase
      if (answers.size() >= 48)
        collect_answers("mixed transfers");
    end
    collect_answers("mixed transfers");
    other_wait_max = 0;
    ahb_expect(CTRL, 32'h0, " after transfers to another slave");

    // Nothing that was refused was written
    foreach (touched[i])
      post_expect(1'b0, touched[i], '0, OKAY, 1'b1, shadow[touched[i]]);
    collect_answers("read-back after refused transfers");

    // In test mode the reset pins act without their synchronizers; test_mode changes only under both resets
    ahb_write(CTRL, 32'h1);
    core_rst_n = 1'b0;
    hclk_reset_assert();
    repeat (5) @(posedge hclk);
    test_mode = 1'b1;
    #(0.37);
    core_rst_n = 1'b1;
    hclk_reset_release();
    repeat (3) @(posedge hclk);
    ahb_expect(CTRL, 32'h0, " after hresetn in test mode");
    ahb_expect(STATUS, 32'h0, " in test mode");
    for (int sram = 0; sram < 8; sram++)
      ahb_expect(lookup_address(sram, 100), shadow[lookup_address(sram, 100)], " in test mode");
    ahb_write(lookup_address(5, 100), 32'h7e57_0001);
    ahb_expect(lookup_address(5, 100), 32'h7e57_0001, " in test mode");
    core_rst_n = 1'b0;
    hclk_reset_assert();
    repeat (5) @(posedge hclk);
    test_mode = 1'b0;
    #(0.37);
    core_rst_n = 1'b1;
    hclk_reset_release();
    repeat (3) @(posedge hclk);
    ahb_expect(STATUS, 32'h0, " after test mode");
    ahb_expect(lookup_address(5, 100), 32'h7e57_0001, " after test mode");
  endtask

  // STATION MASK
  localparam int SEGMENT_DEPTH = 64;

  // Wait states of a lone STATION_MASK transfer in the interface specification: read, write and refused write
  localparam int MASK_WAITS_LOW [3] = '{4, 6, 7};
  localparam int MASK_WAITS_HIGH [3] = '{5, 7, 8};

  logic [95:0] segment_lines [SEGMENT_DEPTH];
  int segment_count = 0;

  task automatic load_segments();
    int file;
    file = $fopen({"tests/cases/", case_name, "/mask.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no mask.hex", case_name));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < SEGMENT_DEPTH; i++)
      segment_lines[i] = '1;
    $readmemh({"tests/cases/", case_name, "/mask.hex"}, segment_lines);
    segment_count = 0;
    while (segment_count < SEGMENT_DEPTH && segment_lines[segment_count] !== '1)
      segment_count++;
    if (segment_count < 2 || segment_lines[0][95:80] != 16'd0)
      fail($sformatf("case %s: mask.hex needs two segments or more, the first at line 0", case_name));
  endtask

  function automatic int segment_first(input int segment);
    return segment < segment_count ? int'(segment_lines[segment][95:80]) : stim_count;
  endfunction

  task automatic expect_mask(input logic [3:0] value, input string when);
    ahb_expect(STATION_MASK, {28'd0, value}, when);
  endtask

  task automatic check_segment_counters(input int segment, input string when);
    logic [31:0] data;
    string names [4] = '{"EVENTS", "OVERRUNS", "SOF_ERRORS", "STRAY"};
    logic [15:0] want;
    for (int i = 0; i < 4; i++) begin
      want = segment_lines[segment][63 - 16 * i -: 16];
      ahb_read(EVENTS + 16'(4 * i), data);
      if (data !== {16'b0, want})
        fail($sformatf("%s reads %0d %s, expected %0d", names[i], data, when, want));
    end
  endtask

  // An access alone on the bus, so that its wait states are those of the interface table. A read must return value.
  task automatic lone_mask_access(input logic write, input logic [31:0] value, input logic [1:0] want, input string when);
    logic [1:0] status;
    logic [31:0] data;
    repeat (7) @(posedge hclk);
    mask_measure = 1'b1;
    ahb_access(write, STATION_MASK, value, status, data);
    mask_measure = 1'b0;
    if (status != want)
      fail($sformatf("STATION_MASK %s of %h %s: %s, expected %s", write ? "write" : "read", value, when, status_name(status),
                     status_name(want)));
    else if (!write && data !== value)
      fail($sformatf("STATION_MASK reads %h %s, expected %h", data, when, value));
  endtask

  // One segment of the case under its own mask, with refused writes during its first and last events
  task automatic play_segment(input int segment);
    int first;
    int last;
    int last_start;
    logic [3:0] mask;
    first = segment_first(segment);
    last = segment_first(segment + 1);
    mask = segment_lines[segment][67:64];
    last_start = first;
    for (int i = 0; i < frame_count; i++)
      if (start_lines[i] >= first && start_lines[i] < last)
        last_start = start_lines[i];

    ahb_write(STATION_MASK, {28'hfff_fff0 ^ 28'(segment), mask});
    expect_mask(mask, $sformatf(" in segment %0d", segment));
    set_run(1'b1);
    wait_core_status(2'b01, 2'b01, "run in the core");
    fork
      play(first, last, 1'b1);
      begin
        wait_line(first + 30);
        ahb_write(STATION_MASK, {28'd0, ~mask}, ERROR);
        expect_mask(mask, " after a write refused while running");

        // Run clear in the core, the last event still in flight
        wait_line(last_start + 10);
        set_run(1'b0);
        wait_core_status(2'b11, 2'b10, "run clear with an event in flight");
        ahb_write(STATION_MASK, {28'd0, ~mask}, ERROR);
        ahb_expect(CORE_STATUS, 32'h2, " after the refused mask write");
        expect_mask(mask, " after a write refused in flight");
      end
    join
    drain_frames();
    wait_core_status(2'b11, 2'b00, "run clear and no event in flight");
    check_segment_counters(segment, $sformatf("after segment %0d (mask %h)", segment, mask));
    $display("segment %0d, mask %h: %0d frames checked so far", segment, mask, frames_checked);
  endtask

  task automatic test_station_mask();
    logic [31:0] data;
    logic [3:0] value;

    load_case("mask");
    load_segments();
    check_info();
    expect_mask(4'h0, " after reset");
    load_config(1'b0);
    expect_mask(4'h0, " after the configuration load");

    // Read back, unused bits and refused transfers
    ahb_write(STATION_MASK, 32'hffff_ffff);
    expect_mask(4'hf, " (unused bits)");
    ahb_write(STATION_MASK, 32'h5a5a_5a50);
    expect_mask(4'h0, " (unused bits)");
    post_expect(1'b1, STATION_MASK, 32'h3, ERROR, 1'b0, '0, 3'd0);
    post_expect(1'b1, STATION_MASK, 32'h3, ERROR, 1'b0, '0, 3'd1);
    post_expect(1'b1, STATION_MASK + 16'd1, 32'h3, ERROR, 1'b0, '0);
    post_expect(1'b0, STATION_MASK + 16'd2, '0, ERROR, 1'b0, '0);
    post_expect(1'b0, STATION_MASK, '0, OKAY, 1'b1, 32'h0);
    collect_answers("STATION_MASK with another size or alignment");

    // SRAM writes with the register's address bits 5:2 leave it alone
    ahb_write(STATION_MASK, 32'h6);
    ahb_write(lookup_address(3, 9), 32'h0000_0009);
    ahb_write(weight_address(0, 4, 1), 32'h0000_000b);
    ahb_expect(lookup_address(3, 9), 32'h0000_0009);
    ahb_expect(weight_address(0, 4, 1), 32'h0000_000b);
    expect_mask(4'h6, " after SRAM writes at offset 0x24");

    // Lone accesses, while the phase of the two clocks drifts
    for (int i = 0; i < 40; i++) begin
      value = 4'(i * 7 + 3);
      lone_mask_access(1'b1, {28'(i), value}, OKAY, "with run clear");
      lone_mask_access(1'b0, {28'd0, value}, OKAY, "after a write");
    end
    set_run(1'b1);
    wait_core_status(2'b11, 2'b01, "run and no event in flight");
    for (int i = 0; i < 40; i++) begin
      lone_mask_access(1'b1, 32'h0000_000f ^ 32'(i), ERROR, "while running");
      lone_mask_access(1'b0, {28'd0, value}, OKAY, "after a write refused while running");
    end
    stop_and_settle();
    for (int kind = 0; kind < 3; kind++) begin
      $display("STATION_MASK %s: %0d to %0d wait states over %0d transfers", kind == 0 ? "read" : kind == 1 ? "write" : "refused write",
               mask_waits_fewest[kind], mask_waits_most[kind], mask_waits_seen[kind]);
      if (mask_waits_fewest[kind] < MASK_WAITS_LOW[kind] || mask_waits_most[kind] > MASK_WAITS_HIGH[kind])
        fail($sformatf("STATION_MASK transfers of kind %0d take %0d to %0d wait states, the interface gives %0d or %0d", kind,
                       mask_waits_fewest[kind], mask_waits_most[kind], MASK_WAITS_LOW[kind], MASK_WAITS_HIGH[kind]));
    end

    // Every segment of the case
    for (int segment = 0; segment < segment_count; segment++)
      play_segment(segment);
    if (frames_checked != frame_count)
      fail($sformatf("%0d of %0d output frames checked", frames_checked, frame_count));

    // An hclk reset leaves the core register alone
    ahb_write(STATION_MASK, 32'h9);
    hclk_reset_assert();
    repeat (5) @(posedge hclk);
    hclk_reset_release();
    ahb_expect(CTRL, 32'h0, " after hresetn");
    expect_mask(4'h9, " after hresetn");

    // A core reset clears it, and every access to it is refused while the reset lasts
    ahb_write(STATION_MASK, 32'hf);
    #(0.41);
    core_rst_n = 1'b0;
    ahb_read(STATION_MASK, data, ERROR);
    ahb_write(STATION_MASK, 32'h0, ERROR);
    ahb_expect(STATUS, 32'h1, " during the core reset");
    #(0.73);
    core_rst_n = 1'b1;
    wait_status_clear();
    expect_mask(4'h0, " after a core reset");

    // The first segment again with no mask written: its frames and counters as before
    frames_checked = 0;
    set_run(1'b1);
    wait_core_status(2'b01, 2'b01, "run in the core");
    play(0, segment_first(1), 1'b1);
    drain_frames();
    stop_and_settle();
    check_segment_counters(0, "after the core reset and the first segment again");
    check_info();
  endtask

  // STATION MASK AT MODE CHANGES
  // Mask written with run clear, then run set if asked
  task automatic mask_from(input logic [3:0] value, input bit run);
    wait_core_status(2'b11, 2'b00, "run clear and no event in flight");
    ahb_write(STATION_MASK, {28'd0, value});
    if (run) begin
      set_run(1'b1);
      wait_core_status(2'b11, 2'b01, "run and no event in flight");
    end
  endtask

  // A mask write right behind a CTRL write sees the new run, because RUN reaches the core first
  task automatic mask_behind_ctrl();
    int run_tag;
    int mask_tag;
    int read_tag;
    logic [1:0] status;
    logic [31:0] data;
    logic [3:0] value;

    for (int i = 0; i < 12; i++) begin
      value = 4'(3 * i + 1);
      mask_from(~value, 1'b0);
      #(0.37 * i);
      run_tag = ahb_post(1'b1, CTRL, 32'h1);
      mask_tag = ahb_post(1'b1, STATION_MASK, {28'd0, value});
      ahb_wait(run_tag, status, data);
      ahb_wait(mask_tag, status, data);
      if (status != ERROR)
        fail($sformatf("STATION_MASK write right behind setting RUN: %s, expected ERROR", status_name(status)));
      expect_mask(~value, " after a write right behind setting RUN");

      wait_core_status(2'b11, 2'b01, "run and no event in flight");
      #(0.29 * i);
      run_tag = ahb_post(1'b1, CTRL, 32'h0);
      mask_tag = ahb_post(1'b1, STATION_MASK, {28'd0, value});
      read_tag = ahb_post(1'b0, STATION_MASK, '0);
      ahb_wait(run_tag, status, data);
      ahb_wait(mask_tag, status, data);
      if (status != OKAY)
        fail($sformatf("STATION_MASK write right behind clearing RUN, no event in flight: %s, expected OKAY", status_name(status)));
      ahb_wait(read_tag, status, data);
      if (status != OKAY || data !== {28'd0, value})
        fail($sformatf("STATION_MASK read right behind its write: %s %h, expected OKAY %h", status_name(status), data, value));
    end
  endtask

  // Run cleared and the mask written at once around a start, which is accepted at some offsets and ignored at others
  task automatic mask_around_start();
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] events_before;
    logic [31:0] events_after;
    int mask_tag;
    int accepted = 0;
    int ignored = 0;

    for (int offset = -36; offset <= 4; offset += 3) begin
      mask_from(4'h0, 1'b1);
      ahb_read(EVENTS, events_before);
      fork
        begin
          repeat (40) @(negedge core_clk);
          play(0, 30, 1'b0);
        end
        begin
          repeat (41 + offset) @(negedge core_clk);
          #(0.13);
          void'(ahb_post(1'b1, CTRL, 32'h0));
          mask_tag = ahb_post(1'b1, STATION_MASK, 32'hf);
        end
      join
      ahb_wait(mask_tag, status, data);
      ahb_read(EVENTS, events_after);
      if (events_after == events_before + 1) begin
        accepted++;
        push_frame(0, stim_base);
        if (status != ERROR)
          fail($sformatf("STATION_MASK write during a start that slipped in: %s, expected ERROR", status_name(status)));
        ahb_expect(CORE_STATUS, 32'h2, " in the event that slipped in");
        expect_mask(4'h0, " during the event that slipped in");
        drain_frames();
      end else if (events_after == events_before) begin
        ignored++;
        if (status != OKAY)
          fail($sformatf("STATION_MASK write with the start ignored: %s, expected OKAY", status_name(status)));
        expect_mask(4'hf, " after a write taken with the start ignored");
        repeat (300) @(negedge core_clk);
      end else
        fail($sformatf("EVENTS went from %0d to %0d over one start", events_before, events_after));
    end
    $display("run cleared with a mask write at once: start accepted %0d times, ignored %0d times", accepted, ignored);
    if (accepted == 0 || ignored == 0)
      fail("the race between clearing run and a start did not give both outcomes");
  endtask

  // One core cycle of reset swept across a mask write; with run set the new value must never appear
  task automatic mask_core_reset_sweep(input bit run);
    logic [1:0] status;
    logic [31:0] data;
    int tag;
    int outcomes [3] = '{0, 0, 0};

    for (int delay = 0; delay < 40; delay++) begin
      mask_from(4'h5, run);
      @(posedge hclk);
      tag = ahb_post(1'b1, STATION_MASK, 32'ha);
      @(posedge hclk);
      #(delay * 1.0 + 0.31);
      core_reset_pulse(core_period_ns);
      ahb_wait(tag, status, data);
      if (status == ABORTED || status == PENDING)
        fail($sformatf("mask write cut by a core reset %0d ns in: %s", delay, status_name(status)));
      wait_status_clear();
      ahb_read(STATION_MASK, data);
      if (data === 32'h0)
        outcomes[status == OKAY ? 0 : 1]++;
      else if (data === 32'ha && status == ERROR && !run)
        outcomes[2]++;
      else
        fail($sformatf("mask write %s, cut by a core reset %0d ns in with run %0d: mask reads %h", status_name(status), delay,
                       run, data));
      if (run)
        set_run(1'b0);
    end
    $display("mask writes cut by a core reset with run %0d: OKAY and cleared %0d, ERROR and cleared %0d, ERROR and landed %0d",
             run, outcomes[0], outcomes[1], outcomes[2]);

    // A mask write at the third hclk edge after the pin rises
    for (int step = 0; step < 8; step++) begin
      mask_from(4'h5, run);
      #(0.45 * step + 0.11);
      core_reset_pulse(13.0);
      @(posedge hclk);
      @(posedge hclk);
      ahb_write(STATION_MASK, 32'h6, run ? ERROR : OKAY);
      expect_mask(run ? 4'h0 : 4'h6, " after the first write behind a core reset");
      if (run)
        set_run(1'b0);
    end
  endtask

  // hresetn swept across a mask write; the core may finish a write it has taken, but never one refused for run
  task automatic mask_hclk_reset_sweep(input bit run);
    logic [1:0] status;
    logic [31:0] data;
    int tag;
    int landed = 0;

    for (int step = 0; step < 16; step++) begin
      mask_from(4'h3, run);
      tag = ahb_post(1'b1, STATION_MASK, 32'hc);
      wait_stalled();
      #(0.1 + 1.9 * step);
      hclk_reset_assert();
      ahb_wait(tag, status, data);
      repeat (4 + step % 3) @(posedge hclk);
      hclk_reset_release();
      tag = ahb_post(1'b0, STATION_MASK, '0);
      ahb_wait(tag, status, data);
      if (status != OKAY || !(data === 32'h3 || data === 32'hc && !run))
        fail($sformatf("mask read in the first cycle after hresetn cut a write with run %0d, step %0d: %s %h", run, step,
                       status_name(status), data));
      landed += data === 32'hc;
      ahb_expect(CTRL, 32'h0, " after hresetn");
    end
    $display("mask writes cut by hresetn with run %0d: %0d of 16 landed", run, landed);
  endtask

  // A weight half write cut by hresetn, then a mask write in the first cycle after the reset
  task automatic mask_behind_cut_weight_write();
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] target;
    logic [31:0] old_value;
    int tag;

    target = weight_address(8, 2, 1);
    ahb_write(target, 32'h1234_5678);
    for (int step = 0; step < 8; step++) begin
      ahb_read(target, old_value);
      tag = ahb_post(1'b1, target, ~old_value);
      wait_stalled();
      #(0.2 + 1.1 * step);
      hclk_reset_assert();
      ahb_wait(tag, status, data);
      repeat (4) @(posedge hclk);
      hclk_reset_release();
      ahb_write(STATION_MASK, {28'd0, 4'(step + 1)});
      expect_mask(4'(step + 1), " after a weight write cut by hresetn");
      ahb_read(target, data);
      if (data !== old_value && data !== ~old_value)
        fail($sformatf("weight half cut by hresetn: %h, neither %h nor %h", data, old_value, ~old_value));
    end
  endtask

  task automatic test_mask_review();
    load_case("mask");
    check_info();
    load_config(1'b0);
    mask_behind_ctrl();
    mask_around_start();
    mask_core_reset_sweep(1'b0);
    mask_core_reset_sweep(1'b1);
    mask_hclk_reset_sweep(1'b0);
    mask_hclk_reset_sweep(1'b1);
    mask_behind_cut_weight_write();
    mask_landing();
  endtask

  // A word with valid and start on every station in every cycle, run clear: each word is a stray and a
  // misaligned start, so both counters must move alike across each mask write, whichever value a word sees.
  bit landing_stream = 1'b0;

  task automatic mask_landing();
    logic [183:0] line;
    logic [31:0] stray [2];
    logic [31:0] sof_errors [2];
    logic [3:0] masks [9] = '{4'h0, 4'hf, 4'h0, 4'h1, 4'h3, 4'h7, 4'h6, 4'h4, 4'h0};
    int split = 0;

    line = '0;
    for (int station = 0; station < 4; station++) begin
      line[135 - 34 * station] = 1'b1;
      line[134 - 34 * station] = 1'b1;
    end
    ahb_write(STATION_MASK, 32'h0);
    for (int i = 1; i < 9; i++) begin
      ahb_read(STRAY, stray[0]);
      ahb_read(SOF_ERRORS, sof_errors[0]);
      landing_stream = 1'b1;
      fork
        begin
          while (landing_stream) begin
            @(negedge core_clk);
            drive_line(landing_stream ? line : '0);
          end
          drive_line('0);
        end
        begin
          repeat (5) @(posedge hclk);
          #(0.31 * i);
          ahb_write(STATION_MASK, {28'd0, masks[i]});
          repeat (5) @(posedge hclk);
          landing_stream = 1'b0;
        end
      join
      repeat (10) @(negedge core_clk);
      ahb_read(STRAY, stray[1]);
      ahb_read(SOF_ERRORS, sof_errors[1]);
      if (stray[1] - stray[0] != sof_errors[1] - sof_errors[0]) begin
        split++;
        fail($sformatf("mask write from %h to %h with words on every station: STRAY +%0d, SOF_ERRORS +%0d",
                       masks[i - 1], masks[i], stray[1] - stray[0], sof_errors[1] - sof_errors[0]));
      end
    end
    $display("%0d of 8 mask writes split a word between the old and the new value", split);
  endtask

  // BRIDGE HANDSHAKE AND SHORT CORE RESETS
  task automatic test_bridge_reset();
    logic [1:0] status;
    logic [31:0] data;
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int tag;
    int outcomes [4] = '{0, 0, 0, 0};

    for (int sram = 0; sram < 8; sram++)
      ahb_write(lookup_address(sram, 17), 32'h1111_0000 * (sram + 1));
    for (int column = 0; column < HIDDEN_EXPECTED; column++) begin
      ahb_write(weight_address(column, 17, 0), 32'h2222_0000 + column);
      ahb_write(weight_address(column, 17, 1), 32'h3333_0000 + column);
    end
    ahb_write(weight_address(8, 17, 0), 32'h4444_0000);
    ahb_write(weight_address(8, 17, 1), 32'h5555_0000);

    for (int kind = 0; kind < 4; kind++)
      for (int delay = 0; delay < 64; delay++) begin
        case (kind)
          0: addr = lookup_address(delay % 8, 17);
          1: addr = weight_address(delay % 2 ? 8 : delay % HIDDEN_EXPECTED, 17, delay % 4 / 2);
          2: addr = lookup_address(7 - delay % 8, 17);
          default: addr = EVENTS + 16'(4 * (delay % 5));
        endcase
        old_value = is_sram(addr) ? shadow[addr] : 32'h0;
        new_value = old_value + 32'h0001_0001 * (delay + 1);

        // One core cycle of reset, delay ns after the edge that takes the address phase
        @(posedge hclk);
        tag = ahb_post(kind < 2, addr, new_value);
        @(posedge hclk);
        #(delay * 1.0 + 0.31);
        core_reset_pulse(core_period_ns);
        ahb_wait(tag, status, data);
        outcomes[kind] += status == OKAY;
        if (status == ABORTED || status == PENDING)
          fail($sformatf("transfer cut by a core reset %0d ns in: %s", delay, status_name(status)));
        if (kind >= 2 && status == OKAY && data !== old_value)
          fail($sformatf("read of %h cut by a core reset %0d ns in: OKAY with %h, expected %h", addr, delay, data, old_value));

        // The bus works afterwards
        wait_status_clear();
        if (kind < 2) begin
          ahb_read(addr, data);
          if (data !== old_value && data !== new_value)
            fail($sformatf("write cut by a core reset %0d ns in: %h, neither old %h nor new %h", delay, data, old_value, new_value));
          shadow[addr] = data;
          if (kind == 1)
            ahb_expect(addr ^ 16'h4, shadow[addr ^ 16'h4], " (other half after a cut write)");
        end
        ahb_expect(lookup_address((delay + 5) % 8, 17), shadow[lookup_address((delay + 5) % 8, 17)], " after a short core reset");
      end
    $display("transfers cut by one-cycle core resets ending in OKAY: lookup write %0d, weight half write %0d, lookup read %0d, register read %0d of 64 each",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);

    // The first SRAM read after a core reset that cut an access: its address phase is at the third hclk
    // edge after the pin rises, when the hclk side's copy of the core reset has cleared, so it is served
    // with OKAY and its word, however late the answer to the cut access comes back from the core half.
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 24; step++) begin
        case (kind)
          0: addr = lookup_address(step % 8, 17);
          1: addr = weight_address(step % 2 ? 8 : step % HIDDEN_EXPECTED, 17, step % 4 / 2);
          default: addr = lookup_address(7 - step % 8, 17);
        endcase
        old_value = shadow[addr];
        new_value = old_value ^ (32'h0101_0101 * (step + 1));
        tag = ahb_post(kind < 2, addr, new_value);
        wait_stalled();
        #(0.5 * step + 0.13);
        core_reset_pulse(13.0);
        @(posedge hclk);
        @(posedge hclk);
        ahb_access(1'b0, lookup_address((step + 3) % 8, 17), '0, status, data);
        if (status != OKAY || data !== shadow[lookup_address((step + 3) % 8, 17)])
          fail($sformatf("SRAM read at the third hclk edge after a core reset that cut a %s %0d: %s %h, expected OKAY %h",
                         kind == 0 ? "lookup write" : kind == 1 ? "weight half write" : "lookup read", step,
                         status_name(status), data, shadow[lookup_address((step + 3) % 8, 17)]));
        ahb_wait(tag, status, data);
        if (status == ABORTED || status == PENDING)
          fail($sformatf("transfer cut by a 13 ns core reset, step %0d: %s", step, status_name(status)));
        if (kind < 2) begin
          ahb_read(addr, data);
          if (data !== old_value && data !== new_value)
            fail($sformatf("write cut by a 13 ns core reset, step %0d: %h, neither old %h nor new %h", step, data, old_value, new_value));
          shadow[addr] = data;
        end else if (status == OKAY && data !== old_value) begin
          fail($sformatf("read cut by a 13 ns core reset, step %0d: OKAY with %h, expected %h", step, data, old_value));
        end
      end
    check_shadow("after the short core resets");
  endtask

  task automatic wait_status_clear();
    logic [31:0] data;
    int polls = 0;
    do begin
      ahb_read(STATUS, data);
      polls++;
    end while (data[0] && polls < 20);
    if (data[0])
      fail("STATUS.CORE_RESET stays set after a one-cycle core reset");
  endtask

  // SEQUENCE
  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));

    // Each run puts hclk at its own phase and drift against the core clock
    case (test_name)
      "workload":     begin hclk_offset_ns = 1.30; hclk_half_ns = 2.000; end
      "random":       begin hclk_offset_ns = 0.45; hclk_half_ns = 2.001; end
      "errors":       begin hclk_offset_ns = 2.15; hclk_half_ns = 2.002; end
      "core_reset":   begin hclk_offset_ns = 1.85; hclk_half_ns = 2.001; end
      "hclk_reset":   begin hclk_offset_ns = 0.20; hclk_half_ns = 2.003; end
      "run_control":  begin hclk_offset_ns = 3.10; hclk_half_ns = 2.002; end
      "ahb":          begin hclk_offset_ns = 1.55; hclk_half_ns = 2.001; watchdog_ns = 600000.0; end
      "bridge_reset": begin hclk_offset_ns = 0.95; hclk_half_ns = 2.000; end
      "large":        begin hclk_offset_ns = 2.60; hclk_half_ns = 2.002; end
      "ties":         begin hclk_offset_ns = 3.45; hclk_half_ns = 2.001; end
      "station_mask": begin hclk_offset_ns = 2.35; hclk_half_ns = 2.003; end
      "mask_review":  begin hclk_offset_ns = 0.70; hclk_half_ns = 2.002; end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_offset_ns);
        forever #(hclk_half_ns) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog, test %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Power-up resets: core released between edges, hresetn after a falling edge of hclk
    #(20.3);
    core_rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    hclk_reset_release();
    repeat (12) @(posedge core_clk);
    monitor_on = 1'b1;
    repeat (4) @(posedge hclk);

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "errors":       test_errors();
      "large":        run_case("large");
      "ties":         run_case("ties");
      "core_reset":   test_core_reset();
      "hclk_reset":   test_hclk_reset();
      "run_control":  test_run_control();
      "ahb":          test_ahb();
      "bridge_reset": test_bridge_reset();
      "station_mask": test_station_mask();
      "mask_review":  test_mask_review();
      default: ;
    endcase

    if (latency_worst > 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    finish_run();
  end

endmodule
