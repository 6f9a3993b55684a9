module tmc_cfg_bridge_miter (
  input logic        rst_n_next,
  input logic        hclk_rst_n_next,
  input logic        ctrl_run_next,
  input logic        load_next,
  input logic        start_next,
  input logic        abort_next,
  input logic        write_next,
  input logic [15:2] addr_next,
  input logic [31:0] wdata_next,
  input logic        in_flight_next,
  input logic [15:0] count_next,
  input logic [3:0]  latency_next,
  input logic [63:0] unit_rdata
);

  localparam int SETTLE_STEPS = 32;            // both resets held for four hclk cycles at power-up

  // CLOCKS
  // One step of the global clock is half a core cycle, and hclk has four times the core period. The phase
  // is free, so hclk rises either with a core rising edge or halfway between two.
  (* anyconst *) logic [2:0] phase;
  logic [2:0] count;
  logic [2:0] hclk_count;
  logic [7:0] age = '0;
  logic       clk;
  logic       hclk;

  always @($global_clock) begin
    count <= count + 3'd1;
    if (age != 8'hff)
      age <= age + 8'd1;
  end

  assign hclk_count = count + phase;
  assign clk = count[0];
  assign hclk = hclk_count[2];

  // INPUTS
  // Each domain's inputs change at the falling edge of its clock.
  logic        rst_n;
  logic        hclk_rst_n;
  logic        ctrl_run;
  logic        access_load;
  logic        access_start;
  logic        access_abort;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        in_flight;
  logic [15:0] count_events;

  always @(negedge hclk) begin
    hclk_rst_n <= hclk_rst_n_next;
    ctrl_run <= ctrl_run_next;
    access_load <= load_next;
    access_start <= start_next;
    access_abort <= abort_next;
    access_write <= write_next;
    access_addr <= addr_next;
    access_wdata <= wdata_next;
  end

  always @(negedge clk) begin
    rst_n <= rst_n_next;
    in_flight <= in_flight_next;
    count_events <= count_next;
  end

  // THE TWO BRIDGES
  logic        idle_rtl, done_rtl, error_rtl, run_rtl, busy_rtl, valid_rtl, bus_write_rtl;
  logic        idle_mutant, done_mutant, error_mutant, run_mutant, busy_mutant, valid_mutant, bus_write_mutant;
  logic [31:0] rdata_rtl, rdata_mutant;
  logic [4:0]  sel_rtl, sel_mutant;
  logic [7:0]  bus_addr_rtl, bus_addr_mutant;
  logic [63:0] bus_wdata_rtl, bus_wdata_mutant;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  tmc_cfg_bridge u_rtl (
    .scan_en (1'b0), .hclk (hclk), .hclk_rst_n (hclk_rst_n), .ctrl_run (ctrl_run),
    .access_load (access_load), .access_start (access_start), .access_abort (access_abort),
    .access_write (access_write), .access_addr (access_addr), .access_wdata (access_wdata),
    .access_idle (idle_rtl), .access_done (done_rtl), .access_error (error_rtl), .access_rdata (rdata_rtl),
    .clk (clk), .rst_n (rst_n), .run_core (run_rtl), .cfg_busy (busy_rtl), .in_flight (in_flight),
    .count_events (count_events), .count_overruns (~count_events), .count_sof_errors ({count_events[7:0], count_events[15:8]}),
    .count_stray (count_events ^ 16'h5a5a),
    .cfg_valid (valid_rtl), .cfg_write (bus_write_rtl), .cfg_sel (sel_rtl), .cfg_addr (bus_addr_rtl),
    .cfg_wdata (bus_wdata_rtl), .cfg_done (cfg_done), .cfg_rdata (cfg_rdata)
  );

  tmc_cfg_bridge_mutant u_mutant (
    .scan_en (1'b0), .hclk (hclk), .hclk_rst_n (hclk_rst_n), .ctrl_run (ctrl_run),
    .access_load (access_load), .access_start (access_start), .access_abort (access_abort),
    .access_write (access_write), .access_addr (access_addr), .access_wdata (access_wdata),
    .access_idle (idle_mutant), .access_done (done_mutant), .access_error (error_mutant), .access_rdata (rdata_mutant),
    .clk (clk), .rst_n (rst_n), .run_core (run_mutant), .cfg_busy (busy_mutant), .in_flight (in_flight),
    .count_events (count_events), .count_overruns (~count_events), .count_sof_errors ({count_events[7:0], count_events[15:8]}),
    .count_stray (count_events ^ 16'h5a5a),
    .cfg_valid (valid_mutant), .cfg_write (bus_write_mutant), .cfg_sel (sel_mutant), .cfg_addr (bus_addr_mutant),
    .cfg_wdata (bus_wdata_mutant), .cfg_done (cfg_done), .cfg_rdata (cfg_rdata)
  );

  // LOAD BUS UNITS
  // One request at a time, answered after 2 to 8 cycles, or at the design's own latency when
  // DESIGN_LATENCY is defined (2 for lookups, 3 for weights). A core reset clears them.
  logic       unit_busy;
  logic [3:0] unit_wait;

  always @(posedge clk) begin
    cfg_done <= 1'b0;
    cfg_rdata <= '0;
    if (!rst_n) begin
      unit_busy <= 1'b0;
    end else begin
      if (unit_busy && unit_wait == 4'd0) begin
        cfg_done <= 1'b1;
        cfg_rdata <= unit_rdata;
        unit_busy <= 1'b0;
      end else if (unit_busy) begin
        unit_wait <= unit_wait - 4'd1;
      end
      if (valid_rtl) begin
        unit_busy <= 1'b1;
`ifdef DESIGN_LATENCY
        unit_wait <= sel_rtl[4] ? 4'd1 : 4'd0;
`else
        unit_wait <= latency_next - 4'd2;
`endif
      end
    end
  end

  // HCLK SIDE PROTOCOL
  // As the AHB slave drives the bridge: a load only while the bridge is idle, a start only after a load,
  // an abort only while a request is up, and an internal reset of at least two hclk edges.
  logic       loaded;
  logic       raised;                          // request up and neither answered nor given up
  logic [1:0] reset_edges;

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      loaded <= 1'b0;
      raised <= 1'b0;
      if (reset_edges != 2'd3)
        reset_edges <= reset_edges + 2'd1;
    end else begin
      reset_edges <= 2'd0;
      if (access_start)
        loaded <= 1'b0;
      else if (access_load)
        loaded <= 1'b1;
      if (access_start)
        raised <= 1'b1;
      else if (done_rtl || access_abort)
        raised <= 1'b0;
    end
  end

  always @* begin
    if (age < SETTLE_STEPS) begin
      assume (!rst_n_next);
      assume (!hclk_rst_n_next);
      assume (!load_next && !start_next && !abort_next);
    end
    if (!hclk_rst_n && reset_edges < 2'd2)
      assume (!hclk_rst_n_next);
    assume (!load_next || (idle_rtl && hclk_rst_n && !access_load && !access_start && !loaded));
    assume (!start_next || (idle_rtl && hclk_rst_n && !access_start && (loaded || load_next || access_load)));
    assume (!abort_next || (raised && !done_rtl && hclk_rst_n && !access_abort));
    assume (latency_next >= 4'd2 && latency_next <= 4'd8);
  end

  // PORTS OF BOTH BRIDGES
  // Response and bus words are compared in the cycles that qualify them, because their registers have no
  // reset and start apart.
  always @* begin
    if (age >= SETTLE_STEPS) begin
      assert (idle_rtl == idle_mutant);
      assert (done_rtl == done_mutant);
      assert (!done_rtl || (error_rtl == error_mutant && rdata_rtl == rdata_mutant));
      assert (run_rtl == run_mutant);
      assert (busy_rtl == busy_mutant);
      assert (valid_rtl == valid_mutant);
      assert (!valid_rtl || (bus_write_rtl == bus_write_mutant && sel_rtl == sel_mutant &&
                             bus_addr_rtl == bus_addr_mutant && bus_wdata_rtl == bus_wdata_mutant));
    end
  end

endmodule
