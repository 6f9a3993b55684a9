module tmc_cfg_bridge_tb;

  // REGISTER MAP
  localparam logic [15:0] EVENTS      = 16'h0010;
  localparam logic [15:0] CORE_STATUS = 16'h0020;
  localparam logic [15:0] LOOKUP_BASE = 16'h2000;
  localparam logic [15:0] WEIGHT_BASE = 16'h4000;

  localparam int  TRANSFERS = 8192;
  localparam int  TIMEOUT = 400;               // hclk cycles for any wait of the hclk side
  localparam real SYNC_NS = 3.0;               // a request up this long before a core edge is seen at that edge
  localparam int  MIN_DR04_CASES = 40;
  localparam int  MIN_R21_CASES = 20;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hclk_rst_n = 1'b0;

  // HCLK SIDE
  logic        ctrl_run = 1'b0;
  logic        access_load = 1'b0;
  logic        access_start = 1'b0;
  logic        access_abort = 1'b0;
  logic        access_write = 1'b0;
  logic [15:2] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic        access_idle;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // CORE SIDE
  logic        run_core;
  logic        cfg_busy;
  logic        in_flight = 1'b0;
  logic [15:0] count_events = 16'h0000;
  logic [15:0] count_overruns = 16'h0000;
  logic [15:0] count_sof_errors = 16'h0000;
  logic [15:0] count_stray = 16'h0000;

  // LOAD BUS
  logic        cfg_valid;
  logic        cfg_write;
  logic [4:0]  cfg_sel;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done = 1'b0;
  logic [63:0] cfg_rdata = '0;

  tmc_cfg_bridge dut (
    .scan_en          (1'b0),
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_n),
    .ctrl_run         (ctrl_run),
    .access_load      (access_load),
    .access_start     (access_start),
    .access_abort     (access_abort),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_idle      (access_idle),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .run_core         (run_core),
    .cfg_busy         (cfg_busy),
    .in_flight        (in_flight),
    .count_events     (count_events),
    .count_overruns   (count_overruns),
    .count_sof_errors (count_sof_errors),
    .count_stray      (count_stray),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_sel          (cfg_sel),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata)
  );

  // RUN SETTINGS
  int  seed = 1;
  real hclk_offset_ns = 1.0;
  real hclk_half_ns = 2.0;
  real watchdog_ns = 3000000.0;
  int  hclk_reset_min = 2;                     // hclk edges, the shortest internal reset that the AHB slave gives
  bit  monitor_on = 1'b0;

  // RANDOM NUMBERS
  // The bench draws from its own generator, so that both simulators see the same sequence for a seed.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (range == 0) ? random_state : random_state % range;
  endfunction

  function automatic logic [31:0] fresh_word(input logic [31:0] old);
    logic [31:0] word;
    do
      word = draw(0);
    while (word == 32'd0 || word == old);
    return word;
  endfunction

  // ERRORS AND VERDICT
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // SRAM MODEL
  logic [31:0] lookup_word [8][256];
  logic [63:0] weight_word [16][128];
  int          latency [32];                   // cfg_valid to cfg_done, each unit fixed

  function automatic string direction(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit is_sram(input logic [15:0] addr);
    return addr[15:13] == 3'b001 || addr[15:14] == 2'b01;
  endfunction

  function automatic bit is_lookup(input logic [15:0] addr);
    return addr[15:13] == 3'b001;
  endfunction

  // A weight word is one 64-bit SRAM word, whichever half is addressed
  function automatic logic [15:0] word_key(input logic [15:0] addr);
    return is_lookup(addr) ? addr : {addr[15:3], 3'b000};
  endfunction

  function automatic logic [15:0] bus_key(input logic [4:0] sel, input logic [7:0] addr);
    if (sel[4])
      return WEIGHT_BASE | {2'b00, sel[3:0], addr[6:0], 3'b000};
    return LOOKUP_BASE | {3'b000, sel[2:0], addr, 2'b00};
  endfunction

  function automatic logic [31:0] sram_word(input logic [15:0] addr);
    if (is_lookup(addr))
      return lookup_word[addr[12:10]][addr[9:2]];
    return addr[2] ? weight_word[addr[13:10]][addr[9:3]][63:32] : weight_word[addr[13:10]][addr[9:3]][31:0];
  endfunction

  function automatic logic [31:0] register_word(input logic [15:0] addr);
    case (addr[5:2])
      4'h4:    return {16'd0, count_events};
      4'h5:    return {16'd0, count_overruns};
      4'h6:    return {16'd0, count_sof_errors};
      4'h7:    return {16'd0, count_stray};
      default: return {30'd0, in_flight, ctrl_run};
    endcase
  endfunction

  function automatic logic [15:0] lookup_address(input int sram, input int index);
    return LOOKUP_BASE | 16'(sram << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] weight_address(input int column, input int row, input int half);
    return WEIGHT_BASE | 16'(column << 10) | 16'(row << 3) | 16'(half << 2);
  endfunction

  // TRANSFERS
  // One entry for each transfer that the hclk side loads. A transfer stays live, and its SRAM word is not
  // used by another, until a later transfer is answered, because the core may finish it after a reset.
  logic        transfer_write [TRANSFERS];
  logic [15:0] transfer_addr [TRANSFERS];
  logic [31:0] transfer_data [TRANSFERS];
  bit          transfer_refused [TRANSFERS];
  bit          transfer_raised [TRANSFERS];
  realtime     transfer_rise [TRANSFERS];
  bit          transfer_open [TRANSFERS];     // request up, and the hclk side waits for its answer
  bit          transfer_dropped [TRANSFERS];  // ended by an hclk reset
  bit          transfer_cut_early [TRANSFERS];
  bit          transfer_must_error [TRANSFERS];
  int          next_transfer = 0;
  int          oldest_live = 0;
  int          current = -1;

  function automatic bit word_in_use(input logic [15:0] addr);
    for (int id = oldest_live; id < next_transfer; id++)
      if (is_sram(transfer_addr[id]) && word_key(transfer_addr[id]) == word_key(addr))
        return 1'b1;
    return 1'b0;
  endfunction

  // One draw a statement, because the order in which arguments are evaluated is not fixed
  function automatic logic [15:0] pick_address(input int kind);
    logic [15:0] addr;
    int tries = 0;
    int unit;
    int index;
    do begin
      unit = draw(8);
      index = draw(4) == 0 ? draw(256) : draw(16);
      case (kind)
        0, 1: addr = lookup_address(unit, index);
        2, 3: addr = weight_address(unit == 7 ? 8 : unit % 6, index % 128, index / 128 ^ unit % 2);
        default: addr = EVENTS + 16'(4 * (index % 5));
      endcase
      tries++;
    end while (is_sram(addr) && word_in_use(addr) && tries < 100);
    return addr;
  endfunction

  // Slow units, so that an access dropped by an hclk reset is still running when the next request rises
  function automatic logic [15:0] pick_slow_address(input int kind);
    logic [15:0] addr;
    int tries = 0;
    int unit;
    int index;
    do begin
      unit = draw(12);
      index = draw(32);
      if (kind < 2)
        addr = lookup_address(unit % 8, index % 16);
      else
        addr = weight_address(unit < 6 ? unit : 8, index % 16, index / 16);
      tries++;
    end while ((word_in_use(addr) || latency[is_lookup(addr) ? addr[12:10] : 16 + addr[13:10]] < 7) && tries < 200);
    return tries < 200 ? addr : pick_address(kind);
  endfunction

  // CORE RESET TRACKING
  bit      core_in_reset = 1'b1;
  realtime last_release_ns = -1000.0;
  realtime last_reset_edge_ns = -1000.0;

  // LOAD BUS RESPONDER
  // Each unit answers at its own fixed latency, writes the SRAM in the cycle of cfg_done and is
  // cleared by the core reset.
  longint      core_cycle = 0;
  bit          unit_busy = 1'b0;
  longint      unit_due = 0;
  int          unit_owner = -1;
  logic        unit_write;
  logic [4:0]  unit_sel;
  logic [7:0]  unit_addr;
  logic [63:0] unit_wdata;
  int          busy_idle_cycles = 0;
  int          dr04_cases = 0;
  int          r21_cases = 0;
  int          bus_writes = 0;
  int          bus_reads = 0;

  function automatic void take_bus_request();
    logic [15:0] key;
    int owner = -1;
    logic [15:0] addr;
    logic [63:0] merged;

    key = bus_key(cfg_sel, cfg_addr);
    for (int id = oldest_live; id < next_transfer; id++)
      if (is_sram(transfer_addr[id]) && word_key(transfer_addr[id]) == key)
        owner = id;
    if (owner < 0) begin
      fail($sformatf("load bus %s of %h (sel %0d, addr %0d) that no live transfer asked for",
                     direction(cfg_write), key, cfg_sel, cfg_addr));
    end else begin
      addr = transfer_addr[owner];
      if (!transfer_raised[owner])
        fail($sformatf("load bus access for the transfer to %h, whose request never rose", addr));
      if (transfer_refused[owner])
        fail($sformatf("SRAM access to %h reached the load bus while run or an event in flight was set", addr));
      if (transfer_rise[owner] < last_release_ns - SYNC_NS)
        fail($sformatf("the core half served the request of %h that it found raised when it left reset (risen %0.3f ns, reset left %0.3f ns)",
                       addr, transfer_rise[owner], last_release_ns));
      if (cfg_write) begin
        if (!transfer_write[owner]) begin
          fail($sformatf("load bus write for a read of %h", addr));
        end else if (is_lookup(addr)) begin
          if (cfg_wdata[31:0] !== transfer_data[owner])
            fail($sformatf("lookup write of %h carries %h, the transfer wrote %h", addr, cfg_wdata[31:0], transfer_data[owner]));
        end else begin
          merged = weight_word[addr[13:10]][addr[9:3]];
          if (addr[2])
            merged[63:32] = transfer_data[owner];
          else
            merged[31:0] = transfer_data[owner];
          if (cfg_wdata !== merged)
            fail($sformatf("weight write of %h carries %h, expected %h (new half and the other half as stored)",
                           addr, cfg_wdata, merged));
        end
      end
    end

    unit_busy = 1'b1;
    unit_due = core_cycle + latency[cfg_sel] - 1;
    unit_owner = owner;
    unit_write = cfg_write;
    unit_sel = cfg_sel;
    unit_addr = cfg_addr;
    unit_wdata = cfg_wdata;
  endfunction

  function automatic void finish_bus_request();
    bit last_step;

    if (unit_write) begin
      bus_writes++;
      if (unit_sel[4])
        weight_word[unit_sel[3:0]][unit_addr[6:0]] = unit_wdata;
      else
        lookup_word[unit_sel[2:0]][unit_addr] = unit_wdata[31:0];
    end else begin
      bus_reads++;
    end

    // The hazard of an hclk reset: an access that the reset dropped ends while a newer request is up
    last_step = unit_write || (unit_owner >= 0 && !transfer_write[unit_owner]);
    if (last_step && unit_owner >= 0 && transfer_dropped[unit_owner] && current > unit_owner &&
        transfer_open[current] && transfer_rise[current] < $realtime - 2.5)
      r21_cases++;
    unit_busy = 1'b0;
  endfunction

  always @(posedge clk) begin
    core_cycle++;

    if (monitor_on) begin
      if ($isunknown({cfg_valid, cfg_busy, run_core}))
        fail("cfg_valid, cfg_busy or run_core unknown");
      if ((cfg_valid || unit_busy || cfg_done) && !cfg_busy)
        fail("load bus in use while cfg_busy is low");
      busy_idle_cycles = (cfg_busy && !(cfg_valid || unit_busy || cfg_done)) ? busy_idle_cycles + 1 : 0;
      if (busy_idle_cycles == 3)
        fail("cfg_busy high for 3 cycles without a load bus access");
    end

    cfg_done <= 1'b0;
    cfg_rdata <= '0;
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        if (current >= 0 && transfer_open[current] && ($realtime < transfer_rise[current] + SYNC_NS || cfg_busy))
          transfer_cut_early[current] = 1'b1;
      end
      last_reset_edge_ns = $realtime;
      unit_busy = 1'b0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        last_release_ns = $realtime;
        if (current >= 0 && transfer_open[current]) begin
          if (transfer_cut_early[current] && transfer_rise[current] < last_release_ns - SYNC_NS)
            transfer_must_error[current] = 1'b1;
          transfer_cut_early[current] = 1'b0;
        end
      end

      if (unit_busy && core_cycle == unit_due) begin
        if (!unit_write)
          cfg_rdata <= unit_sel[4] ? weight_word[unit_sel[3:0]][unit_addr[6:0]] : {32'd0, lookup_word[unit_sel[2:0]][unit_addr]};
        cfg_done <= 1'b1;
        finish_bus_request();
      end

      if (cfg_valid === 1'b1) begin
        if (unit_busy)
          fail("load bus request while another is outstanding");
        take_bus_request();
      end
    end
  end

  // HCLK SIDE
  // Inputs change at the falling edge of hclk, and outputs are sampled there.
  int answered = 0;
  int answered_error = 0;

  // hclk rises first one half period after its offset, so it falls at the offset plus an even number
  function automatic bit at_hclk_fall();
    real edges;
    int  nearest;
    edges = ($realtime - hclk_offset_ns) / hclk_half_ns;
    nearest = $rtoi(edges + 0.5);
    return nearest % 2 == 0 && edges - nearest < 0.001 && nearest - edges < 0.001;
  endfunction

  task automatic finish_run();
    $display("transfers %0d, answered %0d (%0d ERROR), load bus reads %0d and writes %0d",
             next_transfer, answered, answered_error, bus_reads, bus_writes);
    $display("requests found raised by a core half leaving reset after a cut, answered: %0d (at least %0d)",
             dr04_cases, MIN_DR04_CASES);
    $display("accesses dropped by an hclk reset that ended under a newer request: %0d (at least %0d)",
             r21_cases, MIN_R21_CASES);
    if (errors == 0 && dr04_cases < MIN_DR04_CASES)
      fail("short cover of requests found raised after a core reset");
    if (errors == 0 && r21_cases < MIN_R21_CASES)
      fail("short cover of dropped accesses ending under a newer request");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, seed %0d", errors, seed);
    $finish;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while (access_idle !== 1'b1) begin
      @(negedge hclk);
      cycles++;
      if (cycles > TIMEOUT) begin
        fail($sformatf("the bridge is not idle %0d hclk cycles after the last transfer", TIMEOUT));
        finish_run();
      end
    end
  endtask

  task automatic check_answer(input int id);
    logic        error;
    logic [31:0] rdata;
    logic [31:0] want;
    bit          reset_seen;
    string       what;

    error = access_error;
    rdata = access_rdata;
    reset_seen = last_reset_edge_ns > transfer_rise[id] - SYNC_NS;
    what = $sformatf("%s of %h", direction(transfer_write[id]), transfer_addr[id]);
    transfer_open[id] = 1'b0;
    current = -1;
    oldest_live = id + 1;
    answered++;
    answered_error += error;

    if ($isunknown(error)) begin
      fail($sformatf("%s answered with an unknown error flag", what));
    end else if (transfer_must_error[id]) begin
      dr04_cases++;
      if (!error)
        fail($sformatf("%s answered OKAY, but its request was found raised when the core half left a reset that cut it (DR-04)", what));
    end else if (error) begin
      if (!transfer_refused[id] && !reset_seen)
        fail($sformatf("%s answered ERROR with no refusal and no core reset", what));
    end else begin
      if (transfer_refused[id])
        fail($sformatf("%s answered OKAY while run or an event in flight was set", what));
      else if (transfer_write[id] && sram_word(transfer_addr[id]) !== transfer_data[id])
        fail($sformatf("%s answered OKAY, but the word holds %h instead of %h", what, sram_word(transfer_addr[id]), transfer_data[id]));
      if (!transfer_write[id]) begin
        want = is_sram(transfer_addr[id]) ? sram_word(transfer_addr[id]) : register_word(transfer_addr[id]);
        if (rdata !== want)
          fail($sformatf("%s answered OKAY with %h, expected %h", what, rdata, want));
      end
    end
  endtask

  // One transfer from the first idle cycle. Callers draw every random value before they fork, so that
  // both simulators take them in the same order. The request rises start_gap cycles after the load. An abort
  // (abort_at) or an hclk reset of reset_cycles (reset_at) is placed that many cycles after the load.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] data, input int start_gap,
                          input int abort_at, input int reset_at, input int reset_cycles);
    int id;
    int cycle = 0;
    bit aborting = 1'b0;

    if (!at_hclk_fall())
      fail("transfer started away from a falling edge of hclk");
    wait_idle();
    id = next_transfer;
    next_transfer++;
    if (next_transfer == TRANSFERS) begin
      fail("transfer table full");
      finish_run();
    end
    transfer_write[id] = write;
    transfer_addr[id] = addr;
    transfer_data[id] = data;
    transfer_refused[id] = is_sram(addr) && (ctrl_run || in_flight);
    transfer_raised[id] = 1'b0;
    transfer_rise[id] = 0.0;
    transfer_open[id] = 1'b0;
    transfer_dropped[id] = 1'b0;
    transfer_cut_early[id] = 1'b0;
    transfer_must_error[id] = 1'b0;

    access_load = 1'b1;
    access_write = write;
    access_addr = addr[15:2];
    access_wdata = transfer_data[id];
    access_start = start_gap == 0;

    forever begin
      @(posedge hclk);
      if (access_start && hclk_rst_n) begin
        transfer_raised[id] = 1'b1;
        transfer_open[id] = 1'b1;
        transfer_rise[id] = $realtime;
        transfer_cut_early[id] = core_in_reset || !rst_n;
        current = id;
      end

      @(negedge hclk);
      access_load = 1'b0;
      access_start = 1'b0;
      access_abort = 1'b0;
      cycle++;
      if (monitor_on && $isunknown({access_idle, access_done}))
        fail("access_idle or access_done unknown");

      if (aborting)
        return;
      if (!hclk_rst_n) begin
        if (cycle >= reset_at + reset_cycles) begin
          hclk_rst_n = 1'b1;
          return;
        end
      end else if (transfer_open[id] && access_done) begin
        check_answer(id);
        return;
      end else if (cycle == reset_at) begin
        hclk_rst_n = 1'b0;
        transfer_dropped[id] = 1'b1;
        if (transfer_open[id]) begin
          transfer_open[id] = 1'b0;
          current = -1;
        end
      end else if (cycle == start_gap) begin
        access_start = 1'b1;
      end else if (cycle == abort_at && transfer_open[id]) begin
        access_abort = 1'b1;
        transfer_open[id] = 1'b0;
        current = -1;
        aborting = 1'b1;
      end
      if (cycle > TIMEOUT) begin
        fail($sformatf("%s of %h not answered after %0d hclk cycles", direction(write), addr, TIMEOUT));
        finish_run();
      end
    end
  endtask

  function automatic logic [31:0] write_data(input logic write, input logic [15:0] addr);
    return write ? fresh_word(sram_word(addr)) : 32'd0;
  endfunction

  task automatic plain_transfer(input int kind);
    logic [15:0] addr;
    addr = pick_address(kind);
    transfer(kind == 0 || kind == 2, addr, write_data(kind == 0 || kind == 2, addr), draw(3), -1, -1, 0);
  endtask

  // CORE RESETS
  // The core half's reset is synchronous, so a pulse is counted in core edges that sample it low.
  // Its fall is kept off the core edges, and it rises between two edges.
  task automatic step_off_core_edge();
    real phase;
    phase = $realtime - 0.5 - $floor($realtime - 0.5);
    if (phase < 0.05 || phase > 0.95)
      #(0.1);
  endtask

  task automatic core_reset_pulse(input int edges, input real release_ns);
    step_off_core_edge();
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(release_ns);
    rst_n = 1'b1;
  endtask

  function automatic int pick_reset_edges();
    case (draw(10))
      0, 1, 2, 3: return 1;
      4, 5:       return 2 + draw(3);
      6, 7, 8:    return 5 + draw(16);
      default:    return 21 + draw(40);
    endcase
  endfunction

  // RUN STATE
  task automatic set_run_state(input logic run, input logic flight);
    @(negedge clk);
    in_flight = flight;
    @(negedge hclk);
    ctrl_run = run;
    while (run_core !== run)
      @(negedge hclk);
    repeat (2) @(negedge hclk);
  endtask

  // TESTS
  task automatic test_ordinary(input int count);
    logic run;
    logic flight;

    for (int n = 0; n < count; n++) begin
      if (draw(16) == 0) begin
        run = draw(3) == 0;
        flight = draw(3) == 0;
        set_run_state(run, flight);
      end
      if (draw(8) == 0) begin
        @(negedge clk);
        count_events = draw(0);
        count_overruns = draw(0);
        count_sof_errors = draw(0);
        count_stray = draw(0);
        @(negedge hclk);
      end
      plain_transfer(draw(5));
      repeat (draw(3)) @(negedge hclk);
    end
    set_run_state(1'b0, 1'b0);
  endtask

  // A core reset from 24 ns before to 48 ns after the load of a transfer, while the hclk side
  // waits or gives up on the answer; then a transfer at the first idle cycle.
  task automatic test_core_reset(input int count);
    int  kind;
    int  gap;
    int  abort_at;
    int  lead_cycles;
    int  edges;
    real delay_ns;
    real release_ns;
    logic [15:0] addr;
    logic [31:0] data;

    for (int n = 0; n < count; n++) begin
      kind = draw(5);
      gap = draw(3);
      abort_at = draw(3) == 0 ? gap + 1 + draw(10) : -1;
      lead_cycles = draw(7);
      delay_ns = 0.001 * draw(48000);
      edges = pick_reset_edges();
      release_ns = 0.1 + 0.001 * draw(700);
      wait_idle();
      addr = pick_address(kind);
      data = write_data(kind == 0 || kind == 2, addr);
      fork
        begin
          #(delay_ns);
          core_reset_pulse(edges, release_ns);
        end
        begin
          repeat (lead_cycles) @(negedge hclk);
          transfer(kind == 0 || kind == 2, addr, data, gap, abort_at, -1, 0);
        end
      join
      @(negedge hclk);
      plain_transfer(draw(5));
    end
  endtask

  // An hclk reset of 2 to 6 cycles placed 1 to 12 cycles after the request rises, and the next transfer at
  // the first idle cycle after it, to another word. Most of them are short and early, on the slow units
  // and mostly half writes, because only then is the dropped access still running when the next request
  // reaches the core.
  task automatic test_hclk_reset(input int count);
    int kind;
    int gap;
    int reset_at;
    int reset_cycles;
    logic [15:0] addr;
    logic [31:0] data;

    for (int n = 0; n < count; n++) begin
      gap = draw(3);
      if (draw(4) == 0) begin
        kind = draw(5);
        addr = pick_address(kind);
        reset_at = gap + 1 + draw(12);
        reset_cycles = hclk_reset_min + draw(5);
      end else begin
        kind = draw(4) == 0 ? draw(4) : 2;
        addr = pick_slow_address(kind);
        reset_at = gap + 1 + draw(2);
        reset_cycles = hclk_reset_min + draw(2);
      end
      data = write_data(kind == 0 || kind == 2, addr);
      transfer(kind == 0 || kind == 2, addr, data, gap, -1, reset_at, reset_cycles);
      plain_transfer(draw(5));
    end
  endtask

  // Both resets, and aborts, at random places in one transfer
  task automatic test_mixed(input int count);
    int  kind;
    int  gap;
    int  abort_at;
    int  reset_at;
    int  reset_cycles;
    real delay_ns;
    real release_ns;
    int  edges;
    logic [15:0] addr;
    logic [31:0] data;

    for (int n = 0; n < count; n++) begin
      kind = draw(5);
      gap = draw(3);
      delay_ns = 0.001 * draw(60000);
      edges = pick_reset_edges();
      release_ns = 0.1 + 0.001 * draw(700);
      abort_at = draw(4) == 0 ? gap + 1 + draw(8) : -1;
      reset_at = draw(2) ? 1 + draw(14) : -1;
      reset_cycles = hclk_reset_min + draw(5);
      wait_idle();
      addr = draw(2) ? pick_slow_address(kind % 4) : pick_address(kind);
      data = write_data(is_sram(addr) && (kind == 0 || kind == 2), addr);
      fork
        begin
          #(delay_ns);
          core_reset_pulse(edges, release_ns);
        end
        transfer(is_sram(addr) && (kind == 0 || kind == 2), addr, data, gap, abort_at, reset_at, reset_cycles);
      join
      @(negedge hclk);
      plain_transfer(draw(5));
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("hclk_reset_min=%d", hclk_reset_min));
    random_state = random_state ^ (32'h9e37_79b9 * seed);
    void'(draw(0));

    hclk_offset_ns = 0.001 * draw(4000);
    hclk_half_ns = 2.0 + 0.001 * draw(4);
    for (int sram = 0; sram < 8; sram++)
      for (int index = 0; index < 256; index++)
        lookup_word[sram][index] = fresh_word(32'd0);
    for (int column = 0; column < 16; column++)
      for (int row = 0; row < 128; row++)
        weight_word[column][row] = {fresh_word(32'd0), fresh_word(32'd0)};

    // Unit latencies: the design's own for lookup 0 and weight column 0, the longest that the bus allows
    // for lookup 7 and the output column, any in between for the rest
    for (int sel = 0; sel < 32; sel++)
      latency[sel] = 2 + draw(7);
    latency[0] = 2;
    latency[16] = 3;
    latency[7] = 8;
    latency[24] = 8;
    $display("seed %0d: hclk offset %0.3f ns, half period %0.3f ns", seed, hclk_offset_ns, hclk_half_ns);

    fork
      forever #(0.5) clk = ~clk;
      begin
        #(hclk_offset_ns);
        forever #(hclk_half_ns) hclk = ~hclk;
      end
      begin
        #(watchdog_ns);
        $display("ERROR: watchdog, still running after %0.0f ns", watchdog_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Power-up resets
    repeat (8) @(posedge hclk);
    step_off_core_edge();
    rst_n = 1'b1;
    @(negedge hclk);
    hclk_rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    monitor_on = 1'b1;

    test_ordinary(300);
    test_core_reset(400);
    test_hclk_reset(500);
    test_mixed(300);
    test_ordinary(100);
    finish_run();
  end

endmodule
