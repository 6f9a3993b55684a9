`timescale 1ns/1ps

module tmc_gating_tb;

  parameter int HIDDEN = 6;

  localparam int ARRAY_LAST    = HIDDEN + 8;
  localparam int OUTPUT_FIRST  = 7;
  localparam int OUTPUT_LAST   = HIDDEN + 10;
  localparam int LATENCY       = HIDDEN + 10;
  localparam int SLOTS         = 144;
  localparam int OUTPUT_COLUMN = 8;

  // CLOCK AND INPUTS
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst_n;
  logic        scan_en;
  logic        pair_slot;
  logic        pair_first;
  logic        pair_valid;
  logic [47:0] pair_feature;
  logic [6:0]  pair_waddr;
  logic [18:0] pair_tag;
  logic        cfg_valid;
  logic        cfg_write;
  logic [4:0]  cfg_sel;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_wdata;

  // UNITS
  logic                row_slot;
  logic                row_first;
  logic                row_valid;
  logic [18:0]         row_tag;
  logic [6:0]          row_waddr;
  logic [7*HIDDEN-1:0] hidden;
  logic [15:0]         out_bias;
  logic                score_slot;
  logic                score_first;
  logic                score_valid;
  logic [18:0]         score_tag;
  logic [18:0]         score;
  logic                array_done;
  logic                output_done;
  logic [63:0]         array_rdata;
  logic [63:0]         output_rdata;

  tmc_mlp_array #(.HIDDEN(HIDDEN)) u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_slot    (pair_slot),
    .pair_first   (pair_first),
    .pair_valid   (pair_valid),
    .pair_feature (pair_feature),
    .pair_waddr   (pair_waddr),
    .pair_tag     (pair_tag),
    .row_slot     (row_slot),
    .row_first    (row_first),
    .row_valid    (row_valid),
    .row_tag      (row_tag),
    .row_waddr    (row_waddr),
    .hidden       (hidden),
    .out_bias     (out_bias),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_sel      (cfg_sel),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (array_done),
    .cfg_rdata    (array_rdata)
  );

  tmc_output_layer #(.HIDDEN(HIDDEN)) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .row_slot    (row_slot),
    .row_first   (row_first),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_waddr   (row_waddr),
    .hidden      (hidden),
    .out_bias    (out_bias),
    .score_slot  (score_slot),
    .score_first (score_first),
    .score_valid (score_valid),
    .score_tag   (score_tag),
    .score       (score),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (output_done),
    .cfg_rdata   (output_rdata)
  );

  // WEIGHTS AND THE NETWORK
  logic [63:0] shadow [OUTPUT_COLUMN+1][128];

  function automatic logic [18:0] network(input logic [47:0] feature, input logic [6:0] row);
    int sum;
    int acc;
    int h;

    sum = $signed({shadow[3][row][63:60], shadow[2][row][63:60], shadow[1][row][63:60], shadow[0][row][63:60]});
    for (int j = 0; j < HIDDEN; j++) begin
      acc = 16 * $signed(shadow[j][row][59:48]);
      for (int i = 0; i < 6; i++)
        acc += $signed(feature[8*i +: 8]) * $signed(shadow[j][row][8*i +: 8]);
      h = (acc <= 0) ? 0 : ((acc >>> 7) > 127 ? 127 : (acc >>> 7));
      sum += h * $signed(shadow[OUTPUT_COLUMN][row][8*j +: 8]);
    end
    return 19'(sum);
  endfunction

  // SLOTS IN FLIGHT
  typedef struct {
    bit          first;
    bit          valid;
    bit          parity;
    logic [17:0] tag;
    logic [18:0] score;
    logic [47:0] feature;
    logic [63:0] words [OUTPUT_COLUMN+1];
    int          cycle;
  } slot_t;

  slot_t queue [$];
  int    live_cycles [$];
  int    cycle;
  int    errors;
  int    checked_valid;
  int    checked_empty;
  int    unknown_empty;
  int    unknown_weights;
  int    gate_cycles;
  int    gate_open_cycles;
  int    config_accesses;
  int    resets;
  int    event_resets;
  int    shifts;
  bit    checking;
  bit    array_expected;
  bit    output_expected;
  bit    array_rose;
  bit    output_rose;
  bit    parity;
  int    pairs_file;
  bit    flush_pending;
  bit    release_pending;

  always @(posedge u_array.stage_gclk)
    array_rose = 1'b1;

  always @(posedge u_output.stage_gclk)
    output_rose = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  // Expected gate state for the next edge, from the valid pairs in flight and scan_en.
  task automatic expect_gates();
    array_expected  = scan_en;
    output_expected = scan_en;
    foreach (live_cycles[k]) begin
      int stage;
      stage = cycle - live_cycles[k];
      if (stage >= 0 && stage <= ARRAY_LAST - 1)
        array_expected = 1'b1;
      if (stage >= OUTPUT_FIRST && stage <= OUTPUT_LAST - 1)
        output_expected = 1'b1;
    end
    while (live_cycles.size() > 0 && cycle - live_cycles[0] > OUTPUT_LAST)
      void'(live_cycles.pop_front());
  endtask

  // Samples and compares at the falling edge, where the caller then drives the next inputs.
  task automatic sample();
    @(negedge clk);
    cycle++;
    if (!checking)
      return;

    gate_cycles++;
    if (array_rose)
      gate_open_cycles++;
    if (array_rose != array_expected)
      fail($sformatf("array gate %s, expected %s", array_rose ? "open" : "closed", array_expected ? "open" : "closed"));
    if (output_rose != output_expected)
      fail($sformatf("output gate %s, expected %s", output_rose ? "open" : "closed", output_expected ? "open" : "closed"));
    if ($isunknown({u_array.u_stage_gate.enable, u_output.u_stage_gate.enable}))
      fail("gate enable unknown");
    if ($isunknown(u_array.g_column[0].weights_q))
      unknown_weights++;

    if (!rst_n && score_slot !== 1'b0)
      fail("score slot after a reset edge");
    if ($isunknown(score_slot) || (score_slot && $isunknown({score_first, score_valid, score_tag[18]}))) begin
      fail("score strobes unknown");
    end else if (score_slot) begin
      if (queue.size() == 0) begin
        fail("score slot with no slot in flight");
      end else begin
        slot_t expected;
        expected = queue.pop_front();
        if (cycle - expected.cycle != LATENCY)
          fail($sformatf("slot of cycle %0d out after %0d cycles", expected.cycle, cycle - expected.cycle));
        if (score_first != expected.first || score_valid != expected.valid || score_tag[18] != expected.parity)
          fail($sformatf("slot of cycle %0d: first %b valid %b parity %b, expected %b %b %b", expected.cycle,
                         score_first, score_valid, score_tag[18], expected.first, expected.valid, expected.parity));
        if (expected.valid) begin
          checked_valid++;
          if ($isunknown({score, score_tag}) || score !== expected.score || score_tag[17:0] !== expected.tag)
            fail($sformatf("pair of cycle %0d: score %h tag %h, expected %h %h", expected.cycle, score,
                           score_tag[17:0], expected.score, expected.tag));
          if (pairs_file != 0) begin
            $fwrite(pairs_file, "%h %h", expected.feature, score);
            for (int c = 0; c < HIDDEN; c++)
              $fwrite(pairs_file, " %h", expected.words[c]);
            $fwrite(pairs_file, " %h", expected.words[OUTPUT_COLUMN]);
            $fwrite(pairs_file, "\n");
          end
        end else begin
          checked_empty++;
          if ($isunknown(score))
            unknown_empty++;
        end
      end
    end
    if (flush_pending) begin
      queue.delete();
      live_cycles.delete();
      flush_pending = 1'b0;
    end
    if (release_pending) begin
      rst_n = 1'b1;
      release_pending = 1'b0;
    end
  endtask

  task automatic arm();
    array_rose  = 1'b0;
    output_rose = 1'b0;
    expect_gates();
  endtask

  task automatic idle_inputs();
    pair_slot    = 1'b0;
    pair_first   = 1'b0;
    pair_valid   = 1'b0;
    pair_feature = 'x;
    pair_waddr   = 'x;
    pair_tag     = 'x;
    cfg_valid    = 1'b0;
    cfg_write    = 1'bx;
    cfg_sel      = 'x;
    cfg_addr     = 'x;
    cfg_wdata    = 'x;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      sample();
      idle_inputs();
      arm();
    end
  endtask

  task automatic drain();
    idle(LATENCY + 2);
    if (queue.size() != 0)
      fail($sformatf("%0d slots never came out", queue.size()));
    queue.delete();
  endtask

  // CORE RESET
  // Asserted with the inputs of this cycle, so the edge that clears the pipeline still sees the
  // unit gates as they were. The release comes with the caller's next inputs, so a start can
  // follow in the first cycle after the reset.
  task automatic core_reset(input int cycles);
    resets++;
    rst_n = 1'b0;
    flush_pending = 1'b1;
    arm();
    repeat (cycles - 1) begin
      sample();
      idle_inputs();
      arm();
    end
    release_pending = 1'b1;
  endtask

  // LOAD BUS
  task automatic load_bus(input bit write, input int column, input int row, input logic [63:0] data,
                          output logic [63:0] read);
    int wait_cycles;
    config_accesses++;
    sample();
    idle_inputs();
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_sel   = 5'(16 + column);
    cfg_addr  = 8'(row);
    cfg_wdata = data;
    arm();
    wait_cycles = 0;
    do begin
      sample();
      idle_inputs();
      arm();
      wait_cycles++;
    end while (!(array_done | output_done) && wait_cycles < 12);
    if (!(array_done | output_done))
      fail($sformatf("no done for column %0d row %0d", column, row));
    read = array_rdata | output_rdata;
    if (write) begin
      shadow[column][row] = data;
    end else if (read !== shadow[column][row]) begin
      fail($sformatf("column %0d row %0d read %h, expected %h", column, row, read, shadow[column][row]));
    end
  endtask

  function automatic int any_column();
    int column;
    column = $urandom_range(HIDDEN);
    return column == HIDDEN ? OUTPUT_COLUMN : column;
  endfunction

  task automatic load_traffic(input int count);
    logic [63:0] word;
    repeat (count) begin
      int column;
      int row;
      column = any_column();
      row    = $urandom_range(127);
      case ($urandom_range(2))
        0: load_bus(1'b0, column, row, 'x, word);
        1: load_bus(1'b1, column, row, {$urandom, $urandom}, word);
        default: begin
          // Read-modify-write of one half, as the bridge does
          load_bus(1'b0, column, row, 'x, word);
          if ($urandom_range(1))
            word[63:32] = $urandom;
          else
            word[31:0] = $urandom;
          load_bus(1'b1, column, row, word, word);
          load_bus(1'b0, column, row, 'x, word);
        end
      endcase
    end
  endtask

  // SHIFT
  // scan_en alone holds the unit gates open, with the pipeline idle and junk on the pair inputs.
  task automatic shift(input int cycles);
    shifts++;
    repeat (cycles) begin
      sample();
      idle_inputs();
      scan_en      = 1'b1;
      pair_feature = {$urandom, $urandom};
      pair_waddr   = $urandom;
      pair_tag     = $urandom;
      arm();
    end
    sample();
    idle_inputs();
    scan_en = 1'b0;
    arm();
  endtask

  // EVENT
  // Density is the percentage of valid slots, and junk puts unknown values on the empty slots.
  task automatic event_slots(input int slots, input int density, input int single, input bit junk,
                             input int reset_at, input int reset_cycles);
    parity = ~parity;
    for (int p = 0; p < slots; p++) begin
      bit valid;
      if (p == reset_at) begin
        event_resets++;
        core_reset(reset_cycles);
        return;
      end
      sample();
      idle_inputs();
      valid = (single >= 0) ? (p == single) : ($urandom_range(99) < density);
      pair_slot  = 1'b1;
      pair_first = (p == 0);
      pair_valid = valid;
      if (valid || !junk) begin
        pair_feature = {$urandom, $urandom};
        pair_waddr   = $urandom;
        pair_tag     = {parity, 18'($urandom)};
      end else begin
        pair_tag = {parity, 18'bx};
      end
      begin
        slot_t slot;
        slot.first   = (p == 0);
        slot.valid   = valid;
        slot.parity  = parity;
        slot.tag     = pair_tag[17:0];
        slot.score   = valid ? network(pair_feature, pair_waddr) : 'x;
        slot.feature = pair_feature;
        slot.cycle   = cycle;
        for (int c = 0; c <= OUTPUT_COLUMN; c++)
          slot.words[c] = valid ? shadow[c][pair_waddr] : 'x;
        queue.push_back(slot);
      end
      if (valid)
        live_cycles.push_back(cycle);
      arm();
    end
  endtask

  // SEQUENCE
  initial begin
    int          events;
    logic [63:0] word;
    string       pairs_name;

    if (!$value$plusargs("events=%d", events))
      events = 80;
    pairs_file = 0;
    if ($value$plusargs("pairs=%s", pairs_name))
      pairs_file = $fopen(pairs_name, "w");
    cycle           = 0;
    errors          = 0;
    checking        = 1'b0;
    parity          = 1'b0;
    flush_pending   = 1'b0;
    release_pending = 1'b0;
    scan_en         = 1'b0;
    rst_n           = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    arm();

    // First load: every word over the load bus, a few read back
    for (int column = 0; column <= OUTPUT_COLUMN; column++) begin
      if (column >= HIDDEN && column != OUTPUT_COLUMN)
        continue;
      for (int row = 0; row < 128; row++)
        load_bus(1'b1, column, row, {$urandom, $urandom}, word);
    end
    load_traffic(8);

    // First event after the power-on reset, one valid pair in the last slot
    event_slots(SLOTS, 0, SLOTS - 1, 1'b1, -1, 0);
    drain();
    shift(20);
    core_reset(2);
    idle(6);

    for (int e = 0; e < events; e++) begin
      int kind;
      int gap;
      kind = $urandom_range(9);
      case (kind)
        0: event_slots(SLOTS, 100, -1, 1'b0, -1, 0);
        1: event_slots(SLOTS, 0, -1, $urandom_range(1), -1, 0);
        2: event_slots(SLOTS, 0, $urandom_range(SLOTS - 1), 1'b1, -1, 0);
        3: event_slots($urandom_range(1, 12), 50, -1, 1'b1, -1, 0);
        4: begin
          // Reset with the unit gates open, then a start in the first cycle after it
          event_slots(SLOTS, 60, -1, 1'b1, $urandom_range(1, SLOTS - 1), $urandom_range(1, 5));
          event_slots(SLOTS, 30, -1, 1'b1, -1, 0);
        end
        default: event_slots(SLOTS, $urandom_range(1, 99), -1, $urandom_range(1), -1, 0);
      endcase

      gap = 6;
      if ($urandom_range(3) == 0)
        gap = $urandom_range(7, 40);
      idle(gap);

      if ($urandom_range(5) == 0) begin
        drain();
        load_traffic($urandom_range(1, 4));
      end
      if ($urandom_range(11) == 0) begin
        drain();
        shift($urandom_range(10, 40));
        if ($urandom_range(1))
          core_reset($urandom_range(1, 3));
      end
    end
    drain();

    $display("gating: HIDDEN %0d, %0d valid pairs and %0d empty slots checked, unit gates compared in %0d cycles (array open in %0d)",
             HIDDEN, checked_valid, checked_empty, gate_cycles, gate_open_cycles);
    $display("gating: %0d empty slots with an unknown score, weights of column 0 unknown in %0d cycles",
             unknown_empty, unknown_weights);
    $display("gating: %0d load bus accesses, %0d core resets (%0d inside an event), %0d shifts", config_accesses, resets,
             event_resets, shifts);
    if (pairs_file != 0)
      $fclose(pairs_file);
    if (errors == 0 && checked_valid > 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
