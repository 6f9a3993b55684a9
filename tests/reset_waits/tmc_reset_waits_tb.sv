module tmc_reset_waits_tb;

  // REGISTER MAP
  localparam logic [15:0] STATUS       = 16'h0004;
  localparam logic [15:0] EVENTS       = 16'h0010;
  localparam logic [15:0] CORE_STATUS  = 16'h0020;
  localparam logic [15:0] STATION_MASK = 16'h0024;
  localparam logic [15:0] LOOKUP_BASE  = 16'h2000;
  localparam logic [15:0] WEIGHT_BASE  = 16'h4000;

  // ACCESS KINDS
  localparam int KINDS            = 8;
  localparam int COUNTER_READ     = 0;
  localparam int CORE_STATUS_READ = 1;
  localparam int MASK_READ        = 2;
  localparam int MASK_WRITE       = 3;
  localparam int LOOKUP_READ      = 4;
  localparam int LOOKUP_WRITE     = 5;
  localparam int WEIGHT_READ      = 6;
  localparam int WEIGHT_WRITE     = 7;

  // Where the reset falls in the cut access, sampled from the bridge
  localparam int STAGES          = 5;
  localparam int BEFORE_REQUEST  = 0;
  localparam int REQUEST_UP      = 1;
  localparam int IN_CORE         = 2;
  localparam int ANSWERED        = 3;
  localparam int AFTER_END       = 4;

  localparam int CORE_IDLE_STATE = 1;       // ST_IDLE of the bridge's core half
  localparam int AHB_TIMEOUT     = 200;     // hclk cycles of one transfer
  localparam int POLL_LIMIT      = 100;
  localparam int SETTLE_LIMIT    = 100;
  localparam int WAITS_MAX       = 31;      // histogram size

  // CLOCKS AND RESETS
  logic core_clk = 1'b1;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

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

  logic        cand_valid;
  logic        cand_sof;
  logic [47:0] cand_data;
  logic [15:0] scan_out;

  tmc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .trk_valid     (1'b0),
    .trk_sof       (1'b0),
    .trk_data      (46'd0),
    .stub0_valid   (1'b0),
    .stub0_sof     (1'b0),
    .stub0_data    (32'd0),
    .stub1_valid   (1'b0),
    .stub1_sof     (1'b0),
    .stub1_data    (32'd0),
    .stub2_valid   (1'b0),
    .stub2_sof     (1'b0),
    .stub2_data    (32'd0),
    .stub3_valid   (1'b0),
    .stub3_sof     (1'b0),
    .stub3_data    (32'd0),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // SWEEP SETTINGS
  real phase_ns = 0.3;                     // first hclk rising edge after a core rising edge
  real hclk_half_ns = 2.0;                 // above 2.0 the phase drifts from case to case
  real reset_skew_ns = 0.45;               // reset edges after the chosen whole core cycle
  int  cut_first = 0;
  int  cut_last = KINDS - 1;
  int  length_first = 1;
  int  length_last = 40;
  int  length_step = 1;
  int  offset_step = 1;
  int  gap_last = 2;
  bit  trace = 1'b0;                       // one line a case

  // A variable bound keeps Verilator from unrolling the loops around whole cases
  int kind_count = KINDS;

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      COUNTER_READ:     return "counter_read";
      CORE_STATUS_READ: return "core_status_read";
      MASK_READ:        return "mask_read";
      MASK_WRITE:       return "mask_write";
      LOOKUP_READ:      return "lookup_read";
      LOOKUP_WRITE:     return "lookup_write";
      WEIGHT_READ:      return "weight_read";
      default:          return "weight_write";
    endcase
  endfunction

  function automatic string outcome_name(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic string stage_name(input int stage);
    case (stage)
      BEFORE_REQUEST: return "before_request";
      REQUEST_UP:     return "request_up";
      IN_CORE:        return "in_core";
      ANSWERED:       return "answered";
      default:        return "after_end";
    endcase
  endfunction

  function automatic logic [15:0] lookup_address(input int sram, input int index);
    return LOOKUP_BASE | 16'(sram << 10) | 16'(index << 2);
  endfunction

  function automatic logic [15:0] weight_address(input int column, input int row, input int half);
    return WEIGHT_BASE | 16'(column << 10) | 16'(row << 3) | 16'(half << 2);
  endfunction

  // ADDRESSES
  // Cut accesses read and write one word of each SRAM kind, next accesses read other words, so a
  // next read always knows its data and a cut write is checked by a read of its own word.
  logic [15:0] cut_lookup;
  logic [15:0] cut_weight;
  logic [15:0] next_lookup_read;
  logic [15:0] next_lookup_write;
  logic [15:0] next_weight_read;
  logic [15:0] next_weight_write;

  initial begin
    cut_lookup = lookup_address(3, 33);
    cut_weight = weight_address(2, 33, 1);
    next_lookup_read = lookup_address(5, 77);
    next_lookup_write = lookup_address(6, 99);
    next_weight_read = weight_address(8, 77, 0);
    next_weight_write = weight_address(4, 99, 0);
  end

  function automatic logic [15:0] kind_address(input int kind, input bit cut);
    case (kind)
      COUNTER_READ:     return EVENTS;
      CORE_STATUS_READ: return CORE_STATUS;
      MASK_READ:        return STATION_MASK;
      MASK_WRITE:       return STATION_MASK;
      LOOKUP_READ:      return cut ? cut_lookup : next_lookup_read;
      LOOKUP_WRITE:     return cut ? cut_lookup : next_lookup_write;
      WEIGHT_READ:      return cut ? cut_weight : next_weight_read;
      default:          return cut ? cut_weight : next_weight_write;
    endcase
  endfunction

  function automatic bit kind_writes(input int kind);
    return kind == MASK_WRITE || kind == LOOKUP_WRITE || kind == WEIGHT_WRITE;
  endfunction

  // AHB-LITE MASTER
  // The master drives just after a falling edge of hclk, so the next rising edge samples what it drives.
  // A transfer starts with its address phase and returns at the falling edge in the last cycle of its
  // data phase, so a transfer started at once is taken at the edge that ends the last one.
  logic [31:0] junk = 32'h5a3c_96e1;
  real         transfer_end_ns = 0.0;      // rising edge that ends the last transfer

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = junk[15:0];
  endtask

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic error, output logic [31:0] rdata, output int waits);
    bit error_cycle;
    error_cycle = 1'b0;
    waits = 0;

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = addr;
    ahb_hready = 1'b1;
    @(negedge hclk);

    // data phase
    junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
    bus_idle();
    ahb_hwdata = write ? wdata : junk;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp === 1'bx)
        fail($sformatf("unknown HREADYOUT or HRESP in the data phase of %h", addr));
      if (error_cycle)
        fail($sformatf("first ERROR cycle of %h not followed by its second", addr));
      if (ahb_hrdata !== '0)
        fail($sformatf("HRDATA %h in a wait state of %h", ahb_hrdata, addr));
      error_cycle = ahb_hresp;
      waits++;
      ahb_hready = 1'b0;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("transfer at %h hangs: HREADYOUT low for %0d hclk cycles", addr, AHB_TIMEOUT));
        finish_sweep();
      end
      @(negedge hclk);
    end
    ahb_hready = 1'b1;
    error = ahb_hresp;
    rdata = ahb_hrdata;
    transfer_end_ns = $realtime + hclk_half_ns;
    if (error && !error_cycle)
      fail($sformatf("ERROR of %h without its first cycle", addr));
    if (!error && error_cycle)
      fail($sformatf("first ERROR cycle of %h ended with OKAY", addr));
    if ((error || write) && rdata !== '0)
      fail($sformatf("HRDATA %h at the end of %s of %h", rdata, error ? "an ERROR" : "a write", addr));
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic expect_okay(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic error;
    int waits;
    idle_cycles(1);
    transfer(write, addr, wdata, error, rdata, waits);
    if (error)
      fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", addr));
  endtask

  // Waits until the bridge has no request, acknowledge or echo left, so that the next access is a lone one
  task automatic settle();
    int cycles = 0;
    while (!(dut.u_cfg_bridge.access_idle && int'(dut.u_cfg_bridge.state) == CORE_IDLE_STATE)) begin
      @(negedge hclk);
      cycles++;
      if (cycles > SETTLE_LIMIT) begin
        fail("the bridge never became idle");
        finish_sweep();
      end
    end
    idle_cycles(2);
  endtask

  // MODEL
  logic [31:0] lookup_value;               // last value of the cut lookup word that a read showed
  logic [31:0] weight_value;
  logic [3:0]  mask_value;
  logic [31:0] next_lookup_value;
  logic [31:0] next_weight_value;
  logic [31:0] written_lookup;             // values of the next writes, read at the end
  logic [31:0] written_weight;
  logic [31:0] case_value = 32'h0;

  // Expected read data of a next access: the core reset has cleared the counters and the mask
  function automatic logic [31:0] next_read_value(input int kind);
    case (kind)
      LOOKUP_READ: return next_lookup_value;
      WEIGHT_READ: return next_weight_value;
      default:     return 32'h0;
    endcase
  endfunction

  // RESULTS
  int     lone_fewest [KINDS];
  int     lone_most [KINDS];
  int     behind_most [KINDS];
  int     cut_most [KINDS];
  int     cut_okay [KINDS][STAGES];
  int     cut_error [KINDS][STAGES];
  int     cut_count [KINDS][STAGES];
  int     cut_landed [KINDS][2];            // cut writes read back with their data, by outcome
  int     stage_most [KINDS][STAGES][KINDS];  // most waits of each next access, by the cut's stage
  int     next_histogram [KINDS][WAITS_MAX + 1];
  int     next_most [KINDS];
  string  next_most_case [KINDS];
  int     gap_most [KINDS][3];
  int     polls_most = 0;
  longint cases = 0;

  // CUT ACCESS AND RESET
  bit  reset_fell;
  real reset_fall_ns;
  int  reset_stage;
  bit  request_raised;                     // the cut access raised its request

  always @(posedge hclk)
    if (dut.u_cfg_bridge.request)
      request_raised <= 1'b1;

  task automatic reset_pulse(input real delay_ns, input int length);
    #(delay_ns);
    core_rst_n = 1'b0;
    reset_fell = 1'b1;
    reset_fall_ns = $realtime;
    if (dut.u_cfg_bridge.ack || request_raised && !dut.u_cfg_bridge.request)
      reset_stage = ANSWERED;
    else if (int'(dut.u_cfg_bridge.state) != CORE_IDLE_STATE)
      reset_stage = IN_CORE;
    else if (dut.u_cfg_bridge.request)
      reset_stage = REQUEST_UP;
    else
      reset_stage = BEFORE_REQUEST;
    #(1.0 * length);
    core_rst_n = 1'b1;
  endtask

  task automatic run_case(input int cut, input int length, input int offset, input int next, input int gap);
    logic        error;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] cut_wdata;
    logic [31:0] old_value;
    logic        cut_outcome;
    int          cut_waits;
    logic [15:0] addr;
    int          waits;
    int          polls;
    int          stage;
    logic [3:0]  mask_before;
    real         edge_ns;
    string       where;

    case_value = case_value + 32'h0001_0003;
    settle();
    edge_ns = $realtime + hclk_half_ns;
    where = $sformatf("cut=%s length=%0d offset=%0d phase=%0.3f gap=%0d", kind_name(cut), length, offset,
                      edge_ns - $floor(edge_ns), gap);
    mask_before = mask_value;

    // Cut access, with the reset offset core cycles into its data phase
    addr = kind_address(cut, 1'b1);
    cut_wdata = cut == MASK_WRITE ? {28'd0, case_value[3:0] | 4'h8} : case_value;
    reset_fell = 1'b0;
    request_raised = 1'b0;
    fork
      reset_pulse(hclk_half_ns + 1.0 * offset + reset_skew_ns, length);
    join_none
    transfer(kind_writes(cut), addr, cut_wdata, error, rdata, waits);
    if (!reset_fell) begin
      wait (reset_fell);
      @(negedge hclk);
    end
    stage = reset_fall_ns > transfer_end_ns ? AFTER_END : reset_stage;

    cut_count[cut][stage]++;
    if (error)
      cut_error[cut][stage]++;
    else
      cut_okay[cut][stage]++;
    if (waits > cut_most[cut])
      cut_most[cut] = waits;
    cut_outcome = error;
    cut_waits = waits;
    if (!error)
      case (cut)
        COUNTER_READ, CORE_STATUS_READ:
          if (rdata !== 32'h0)
            fail($sformatf("%s: OKAY with %h, expected 0", where, rdata));
        MASK_READ:
          if (rdata !== {28'd0, mask_before} && rdata !== 32'h0)
            fail($sformatf("%s: OKAY with %h, expected %h or the value after the reset, 0", where, rdata, mask_before));
        LOOKUP_READ:
          if (rdata !== lookup_value)
            fail($sformatf("%s: OKAY with %h, expected %h", where, rdata, lookup_value));
        WEIGHT_READ:
          if (rdata !== weight_value)
            fail($sformatf("%s: OKAY with %h, expected %h", where, rdata, weight_value));
        default: ;
      endcase

    // Poll STATUS until CORE_RESET reads 0, each read right behind the last transfer
    polls = 0;
    do begin
      transfer(1'b0, STATUS, '0, error, rdata, waits);
      polls++;
      if (error || waits != 0)
        fail($sformatf("%s: STATUS read ended with %s after %0d wait states", where, error ? "ERROR" : "OKAY", waits));
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS.CORE_RESET still set after %0d reads", where, POLL_LIMIT));
        finish_sweep();
      end
    end while (rdata[0] !== 1'b0);
    if (!core_rst_n)
      fail($sformatf("%s: STATUS.CORE_RESET reads 0 while core_rst_n is low", where));
    if (polls > polls_most)
      polls_most = polls;

    // The mask is cleared by the core reset
    mask_value = 4'h0;

    // Next access, its address phase gap cycles after the end of the STATUS read that showed 0.
    // With gap 0 the master takes the decision from HRDATA in the last cycle of that read.
    idle_cycles(gap);
    addr = kind_address(next, 1'b0);
    wdata = next == MASK_WRITE ? 32'h5 : case_value ^ 32'hffff_0000;
    transfer(kind_writes(next), addr, wdata, error, rdata, waits);
    if (error)
      fail($sformatf("next %s after %0d wait states, %s: ERROR", kind_name(next), waits, where));
    else if (next == MASK_READ && cut == MASK_WRITE && rdata === cut_wdata)
      ;
    else if (!kind_writes(next) && rdata !== next_read_value(next))
      fail($sformatf("next %s, %s: %h, expected %h", kind_name(next), where, rdata, next_read_value(next)));
    if (next == MASK_WRITE)
      mask_value = 4'h5;
    if (next == LOOKUP_WRITE)
      written_lookup = wdata;
    if (next == WEIGHT_WRITE)
      written_weight = wdata;

    if (stage != AFTER_END) begin
      next_histogram[next][waits > WAITS_MAX ? WAITS_MAX : waits]++;
      if (waits > next_most[next]) begin
        next_most[next] = waits;
        next_most_case[next] = where;
      end
      if (waits > gap_most[next][gap])
        gap_most[next][gap] = waits;
    end
    if (waits > stage_most[cut][stage][next])
      stage_most[cut][stage][next] = waits;
    if (trace)
      $display("CASE %s stage=%s cut_outcome=%s cut_waits=%0d polls=%0d next=%s next_waits=%0d", where, stage_name(stage),
               outcome_name(cut_outcome), cut_waits, polls, kind_name(next), waits);

    // A cut write lands whole or not at all. The core reset clears the mask, so a cut mask write
    // shows only if the core took it after its reset.
    if (cut == LOOKUP_WRITE || cut == WEIGHT_WRITE || cut == MASK_WRITE && next != MASK_WRITE) begin
      settle();
      expect_okay(1'b0, kind_address(cut, 1'b1), '0, rdata);
      case (cut)
        LOOKUP_WRITE: old_value = lookup_value;
        WEIGHT_WRITE: old_value = weight_value;
        default:      old_value = 32'h0;
      endcase
      if (rdata !== cut_wdata && rdata !== old_value)
        fail($sformatf("%s: cut write left %h, neither the old %h nor the new %h", where, rdata, old_value, cut_wdata));
      if (rdata === cut_wdata)
        cut_landed[cut][cut_outcome]++;
      if (cut == LOOKUP_WRITE)
        lookup_value = rdata;
      if (cut == WEIGHT_WRITE)
        weight_value = rdata;
      if (cut == MASK_WRITE)
        mask_value = rdata[3:0];
    end
    cases++;
  endtask

  // BASELINE
  // Lone accesses, and accesses in the cycle right behind a lone one, with no reset
  task automatic baseline();
    logic        error;
    logic [31:0] rdata;
    int          waits;
    int          repeats;
    repeats = hclk_half_ns == 2.0 ? 8 : 64;
    for (int kind = 0; kind < kind_count; kind++) begin
      lone_fewest[kind] = 1000;
      for (int repeat_index = 0; repeat_index < repeats; repeat_index++) begin
        settle();
        idle_cycles(repeat_index % 4);
        transfer(kind_writes(kind), kind_address(kind, 1'b0), 32'h0, error, rdata, waits);
        if (error)
          fail($sformatf("lone %s ended with ERROR", kind_name(kind)));
        if (waits < lone_fewest[kind])
          lone_fewest[kind] = waits;
        if (waits > lone_most[kind])
          lone_most[kind] = waits;
      end
    end
    for (int first = 0; first < kind_count * repeats / 8; first++)
      for (int second = 0; second < kind_count; second++) begin
        settle();
        transfer(kind_writes(first % KINDS), kind_address(first % KINDS, 1'b0), 32'h0, error, rdata, waits);
        transfer(kind_writes(second), kind_address(second, 1'b0), 32'h0, error, rdata, waits);
        if (error)
          fail($sformatf("%s behind %s ended with ERROR", kind_name(second), kind_name(first % KINDS)));
        if (waits > behind_most[second])
          behind_most[second] = waits;
      end
  endtask

  // REPORT
  task automatic finish_sweep();
    string phase_label;
    phase_label = hclk_half_ns == 2.0 ? $sformatf("%0.2f", phase_ns) : "drift";
    for (int kind = 0; kind < kind_count; kind++) begin
      $display("RESULT lone %s %s %0d %0d %0d", kind_name(kind), phase_label, lone_fewest[kind], lone_most[kind], behind_most[kind]);
      if (kind >= cut_first && kind <= cut_last) begin
        $display("RESULT cut %s %0d %0d %0d", kind_name(kind), cut_most[kind], cut_landed[kind][0], cut_landed[kind][1]);
        for (int stage = 0; stage < STAGES; stage++) begin
          $display("RESULT stage %s %s %0d %0d", kind_name(kind), stage_name(stage), cut_okay[kind][stage],
                   cut_error[kind][stage]);
          for (int next = 0; next < kind_count; next++)
            if (cut_count[kind][stage] != 0)
              $display("RESULT stage_next %s %s %s %0d", kind_name(kind), stage_name(stage), kind_name(next),
                       stage_most[kind][stage][next]);
        end
      end
      for (int waits = 0; waits <= WAITS_MAX; waits++)
        if (next_histogram[kind][waits] != 0)
          $display("RESULT next %s %0d %0d", kind_name(kind), waits, next_histogram[kind][waits]);
      if (next_most_case[kind] != "")
        $display("RESULT most %s %0d %s", kind_name(kind), next_most[kind], next_most_case[kind]);
      for (int gap = 0; gap <= gap_last; gap++)
        $display("RESULT gap %s %0d %0d", kind_name(kind), gap, gap_most[kind][gap]);
    end
    $display("RESULT cases %0d", cases);
    $display("RESULT polls %0d", polls_most);
    if (errors == 0)
      $display("SWEEP PASS");
    else
      $display("SWEEP FAIL: %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin : main
    logic [31:0] rdata;
    int          offsets;

    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("hclk_half_ns=%f", hclk_half_ns));
    void'($value$plusargs("reset_skew_ns=%f", reset_skew_ns));
    void'($value$plusargs("cut_first=%d", cut_first));
    void'($value$plusargs("cut_last=%d", cut_last));
    void'($value$plusargs("length_first=%d", length_first));
    void'($value$plusargs("length_last=%d", length_last));
    void'($value$plusargs("length_step=%d", length_step));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("gap_last=%d", gap_last));
    trace = $test$plusargs("trace");

    // Core rising edges at whole ns, hclk rising edges phase_ns later, both at their nominal rates
    fork
      forever #0.5 core_clk = ~core_clk;
      begin
        #(4.0 + phase_ns);
        forever begin
          hclk = 1'b1;
          #(hclk_half_ns);
          hclk = 1'b0;
          #(hclk_half_ns);
        end
      end
    join_none

    // Power-up resets, hresetn released just after a falling edge
    #20.3;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    #0.5;
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);

    // Known words
    lookup_value = 32'h3333_0303;
    weight_value = 32'h2222_0201;
    next_lookup_value = 32'h7777_0505;
    next_weight_value = 32'h7777_0800;
    mask_value = 4'h0;
    expect_okay(1'b1, cut_lookup, lookup_value, rdata);
    expect_okay(1'b1, cut_weight, weight_value, rdata);
    expect_okay(1'b1, next_lookup_read, next_lookup_value, rdata);
    expect_okay(1'b1, next_weight_read, next_weight_value, rdata);
    for (int kind = 0; kind < kind_count; kind++)
      next_most_case[kind] = "";

    baseline();
    mask_value = 4'h0;
    written_lookup = 32'h0;
    written_weight = 32'h0;
    expect_okay(1'b1, next_lookup_write, written_lookup, rdata);
    expect_okay(1'b1, next_weight_write, written_weight, rdata);

    // SWEEP
    // Offsets run over the whole data phase of the lone access of the cut kind at this phase.
    for (int cut = cut_first; cut <= cut_last; cut++) begin
      offsets = 4 * (lone_most[cut] + 1);
      for (int length = length_first; length <= length_last; length += length_step)
        for (int offset = 0; offset < offsets; offset += offset_step)
          for (int next = 0; next < kind_count; next++)
            for (int gap = 0; gap <= gap_last; gap++)
              run_case(cut, length, offset, next, gap);
    end

    // The next writes landed
    settle();
    expect_okay(1'b0, next_lookup_write, '0, rdata);
    if (rdata !== written_lookup)
      fail($sformatf("lookup word of the next writes reads %h, expected %h", rdata, written_lookup));
    expect_okay(1'b0, next_weight_write, '0, rdata);
    if (rdata !== written_weight)
      fail($sformatf("weight word of the next writes reads %h, expected %h", rdata, written_weight));

    finish_sweep();
  end

endmodule
