// AHB-Lite slave and the hclk control registers of the correlator.
module tmc_ahb_slave #(
  parameter int HIDDEN = 6
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        hclk_rst_n,
  output logic        ctrl_run,

  output logic        access_load,
  output logic        access_start,
  output logic        access_abort,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [7:0] VERSION = 8'd2;          // 2 from release 1.2 (STATION_MASK)
  localparam logic [3:0] COLUMNS = 4'(HIDDEN);
  localparam logic [3:0] OUTPUT_COLUMN = 4'd8;

  // RESETS

  logic hresetn_synced;
  logic core_rst_n_hclk;                   // hclk copy of the core reset
  logic core_in_reset;

  tmc_sync #(
    .WIDTH (1)
  ) u_hresetn_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_synced)
  );

  // hresetn may fall at any time but rises on an hclk edge. Its fall acts only
  // through the synchronizer, so no flop sees it inside its setup window, and
  // its rise acts at once, so a transfer in the first cycle after it is served.
  assign hclk_rst_n = test_mode ? hresetn : (hresetn | hresetn_synced);

  tmc_reset_sync u_core_reset_copy (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_hclk)
  );

  assign core_in_reset = !core_rst_n_hclk;

  // ADDRESS DECODE

  logic transfer;
  logic word_access;
  logic hit_local;
  logic hit_counter;
  logic hit_mask;
  logic hit_lookup;
  logic hit_weight;
  logic hit_core;
  logic read_only;
  logic refused;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  assign hit_local = (ahb_haddr[15:4] == 12'h000) & (ahb_haddr[3:2] != 2'b11);
  assign hit_counter = (ahb_haddr[15:6] == 10'h000) & ((ahb_haddr[5:4] == 2'b01) | (ahb_haddr[5:2] == 4'b1000));
  assign hit_mask = (ahb_haddr[15:2] == 14'h0009);
  assign hit_lookup = (ahb_haddr[15:13] == 3'b001);
  assign hit_weight = (ahb_haddr[15:14] == 2'b01) & ((ahb_haddr[13:10] < COLUMNS) | (ahb_haddr[13:10] == OUTPUT_COLUMN));
  assign hit_core = hit_counter | hit_mask | hit_lookup | hit_weight;

  assign read_only = hit_counter | (hit_local & (ahb_haddr[3:2] != 2'b00));

  assign refused = !word_access
                 | !(hit_local | hit_core)
                 | (ahb_hwrite & read_only)
                 | (hit_core & core_in_reset);

  // LOCAL REGISTERS

  logic        run;
  logic [1:0]  run_aged;
  logic        ctrl_write;                 // data phase of a CTRL write
  logic        run_now;
  logic [31:0] local_rdata;

  // A read right behind a CTRL write takes the write data from the bus.
  assign run_now = ctrl_write ? ahb_hwdata[0] : run;

  always_comb begin
    case (ahb_haddr[3:2])
      2'b00:   local_rdata = {31'd0, run_now};
      2'b01:   local_rdata = {31'd0, core_in_reset};
      default: local_rdata = {VERSION, 8'd8, 8'd18, 8'(HIDDEN)};
    endcase
  end

  // RUN goes to the core two cycles late, like a core write, so that an hresetn
  // fall that cut the write's data phase clears it before the core sees it.
  assign ctrl_run = run_aged[1];

  // RESPONSE

  logic        core_pending;               // core access in its data phase
  logic        loaded;                     // address and data held in the bridge
  logic        settled;                    // one edge past the load
  logic        issued;                     // request raised
  logic        error_first;
  logic        ready_next;
  logic        resp_next;
  logic [31:0] rdata_next;
  logic        pending_next;
  logic        issued_next;
  logic        ctrl_write_next;
  logic        capture_access;

  assign error_first = ahb_hresp & !ahb_hreadyout;

  // A write is raised two edges after its data is loaded. An hresetn fall before
  // the load edge has by then reached the internal reset, which cancels the
  // write, so the core never gets data that a master in reset left on the bus.
  assign access_load = core_pending & !loaded & access_idle & !core_in_reset;
  assign access_start = core_pending & !issued & !core_in_reset & (access_write ? settled : access_load);
  assign access_abort = core_pending & issued & core_in_reset;
  assign access_wdata = ahb_hwdata;

  always_comb begin
    ready_next = 1'b1;
    resp_next = 1'b0;
    rdata_next = '0;
    pending_next = core_pending;
    issued_next = issued | access_start;
    ctrl_write_next = 1'b0;
    capture_access = 1'b0;

    if (error_first) begin
      resp_next = 1'b1;
    end else if (core_pending) begin
      if (core_in_reset) begin
        ready_next = 1'b0;
        resp_next = 1'b1;
        pending_next = 1'b0;
        issued_next = 1'b0;
      end else if (access_done) begin
        pending_next = 1'b0;
        issued_next = 1'b0;
        if (access_error) begin
          ready_next = 1'b0;
          resp_next = 1'b1;
        end else if (!access_write) begin
          rdata_next = access_rdata;
        end
      end else begin
        ready_next = 1'b0;
      end
    end else if (transfer) begin
      if (refused) begin
        ready_next = 1'b0;
        resp_next = 1'b1;
      end else if (hit_core) begin
        ready_next = 1'b0;
        pending_next = 1'b1;
        capture_access = 1'b1;
      end else if (ahb_hwrite) begin
        ctrl_write_next = 1'b1;
      end else begin
        rdata_next = local_rdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      core_pending <= 1'b0;
      loaded <= 1'b0;
      settled <= 1'b0;
      issued <= 1'b0;
      ctrl_write <= 1'b0;
      run <= 1'b0;
      run_aged <= 2'b00;
    end else begin
      ahb_hreadyout <= ready_next;
      ahb_hresp <= resp_next;
      ahb_hrdata <= rdata_next;
      core_pending <= pending_next;
      loaded <= pending_next & (loaded | access_load);
      settled <= pending_next & loaded;
      issued <= issued_next;
      ctrl_write <= ctrl_write_next;
      run <= run_now;
      run_aged <= {run_aged[0], run};
    end
  end

  // Held for the bridge until the transfer ends, so no reset is needed
  always_ff @(posedge hclk) begin
    if (capture_access) begin
      access_addr <= ahb_haddr[15:2];
      access_write <= ahb_hwrite;
    end
  end

endmodule
