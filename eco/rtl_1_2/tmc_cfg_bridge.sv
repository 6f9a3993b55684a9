// Configuration bridge from the hclk slave to the core registers and the SRAM load bus.
module tmc_cfg_bridge (
  input  logic        scan_en,

  // hclk side
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        ctrl_run,
  input  logic        access_load,
  input  logic        access_start,
  input  logic        access_abort,
  input  logic        access_write,
  input  logic [15:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_idle,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        run_core,
  output logic        cfg_busy,
  input  logic        in_flight,
  input  logic [15:0] count_events,
  input  logic [15:0] count_overruns,
  input  logic [15:0] count_sof_errors,
  input  logic [15:0] count_stray,
  output logic [3:0]  station_mask,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [4:0]  cfg_sel,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata
);

  // HCLK HALF

  logic        request;                    // to the core, four-phase
  logic        orphan;                     // the slave gave up on this request
  logic        ack;
  logic        ack_synced;
  logic        request_synced;             // core view of request
  logic        echo_synced;                // core view of request, back in hclk
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        request_clk;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;

  // The handshake synchronizers have no reset, so each half sees the true level
  // of the other in its first cycle out of its own reset.
  tmc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_synced)
  );

  tmc_sync #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (request_synced),
    .q     (echo_synced)
  );

  // A new request waits until the core has seen the last one low and its
  // acknowledge has fallen. An hclk reset drops the request without waiting for
  // the acknowledge, and the core may still take or answer that request for a
  // few core cycles, so the acknowledge alone does not prove the core is done.
  assign access_idle = !request & !ack_synced & !echo_synced;
  assign access_done = request & ack_synced & !orphan;

  // Core flops, held while the acknowledge is high
  assign access_error = ack_error;
  assign access_rdata = ack_rdata;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
      orphan <= 1'b0;
    end else if (request & ack_synced) begin
      request <= 1'b0;
      orphan <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_abort) begin
      orphan <= 1'b1;
    end
  end

  // Address and data have no reset. An hclk reset then cannot clear them under
  // a raised request, and every request carries a real transfer.
  tmc_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= access_write;
    request_addr <= access_addr;
    request_wdata <= access_wdata;
  end

  // CORE HALF

  typedef enum logic [2:0] {
    ST_START,
    ST_IDLE,
    ST_DECODE,
    ST_READ,
    ST_WRITE,
    ST_ACK
  } state_t;

  state_t      state;
  logic        dropped;                    // request fell during this access
  logic        take_request;
  logic        issue;
  logic        finish;
  logic        finish_error;
  logic        answer;
  logic        load_response;
  logic [31:0] response_rdata;
  logic        response_error;

  tmc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  tmc_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_run),
    .q     (run_core)
  );

  // Captured request
  logic        capture_clk;
  logic        core_write;
  logic [15:2] core_addr;
  logic [31:0] core_wdata;
  logic        is_lookup;
  logic        is_weight;
  logic        is_sram;
  logic        weight_half;

  assign take_request = (state == ST_IDLE) & request_synced;

  tmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_write <= request_write;
    core_addr <= request_addr;
    core_wdata <= request_wdata;
  end

  assign is_lookup = (core_addr[15:13] == 3'b001);
  assign is_weight = (core_addr[15:14] == 2'b01);
  assign is_sram = is_lookup | is_weight;
  assign weight_half = core_addr[2];

  // Register read
  logic [31:0] register_rdata;

  always_comb begin
    case (core_addr[5:2])
      4'h4:    register_rdata = {16'd0, count_events};
      4'h5:    register_rdata = {16'd0, count_overruns};
      4'h6:    register_rdata = {16'd0, count_sof_errors};
      4'h7:    register_rdata = {16'd0, count_stray};
      4'h9:    register_rdata = {28'd0, station_mask};
      default: register_rdata = {30'd0, in_flight, run_core};
    endcase
  end

  // SRAM access is refused from the core's own run copy and in-flight state
  logic sram_refused;
  logic rmw_read;

  assign sram_refused = run_core | in_flight;
  assign rmw_read = (state == ST_READ) & cfg_done & is_weight & core_write;

  assign issue = ((state == ST_DECODE) & is_sram & !sram_refused) | rmw_read;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    response_rdata = '0;
    case (state)
      ST_DECODE: begin
        if (!is_sram) begin
          finish = 1'b1;
          finish_error = core_write & sram_refused;
          response_rdata = register_rdata;
        end else if (sram_refused) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      ST_READ: begin
        if (cfg_done & !(is_weight & core_write)) begin
          finish = 1'b1;
          response_rdata = (is_weight & weight_half) ? cfg_rdata[63:32] : cfg_rdata[31:0];
        end
      end
      ST_WRITE: begin
        finish = cfg_done;
      end
      default: begin
      end
    endcase
  end

  // An access whose request fell on the way (hclk reset) ends without an
  // acknowledge, and a request seen high after that fall is a new one.
  assign answer = finish & !dropped & request_synced;

  // After a core reset a request that is already up gets an error and nothing else
  assign load_response = answer | ((state == ST_START) & request_synced);
  assign response_error = (state == ST_START) | finish_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_START;
      ack <= 1'b0;
      dropped <= 1'b0;
      cfg_busy <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue;

      if (take_request)
        dropped <= 1'b0;
      else if (!request_synced)
        dropped <= 1'b1;

      if (issue)
        cfg_busy <= 1'b1;
      else if (finish)
        cfg_busy <= 1'b0;

      case (state)
        ST_START: begin
          ack <= request_synced;
          state <= request_synced ? ST_ACK : ST_IDLE;
        end
        ST_IDLE: begin
          if (request_synced)
            state <= ST_DECODE;
        end
        ST_DECODE: begin
          if (finish)
            state <= answer ? ST_ACK : ST_IDLE;
          else
            state <= (is_lookup & core_write) ? ST_WRITE : ST_READ;
          ack <= answer;
        end
        ST_READ: begin
          if (rmw_read)
            state <= ST_WRITE;
          else if (finish)
            state <= answer ? ST_ACK : ST_IDLE;
          ack <= answer;
        end
        ST_WRITE: begin
          if (finish)
            state <= answer ? ST_ACK : ST_IDLE;
          ack <= answer;
        end
        ST_ACK: begin
          if (!request_synced) begin
            ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_START;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // Response, read by the hclk side only while the acknowledge is high
  logic response_clk;

  tmc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_error <= response_error;
    ack_rdata <= response_rdata;
  end

  // STATION MASK
  // The one core register that takes writes (the slave refuses a write to any
  // other). A write is refused like an SRAM access, while run is set in the
  // core or an event is in flight, so the mask never changes inside an event.
  logic mask_write;

  assign mask_write = (state == ST_DECODE) & !is_sram & (core_addr[5:2] == 4'h9) & core_write & !sram_refused;

  always_ff @(posedge clk) begin
    if (!rst_n)
      station_mask <= '0;
    else if (mask_write)
      station_mask <= core_wdata[3:0];
  end

  // LOAD BUS

  logic bus_clk;

  tmc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // The second cycle of a read-modify-write merges the new half into the word just read
  always_ff @(posedge bus_clk) begin
    cfg_write <= core_write & (is_lookup | rmw_read);
    cfg_sel <= is_lookup ? {2'b00, core_addr[12:10]} : {1'b1, core_addr[13:10]};
    cfg_addr <= is_lookup ? core_addr[9:2] : {1'b0, core_addr[9:3]};
    if (rmw_read & weight_half)
      cfg_wdata <= {core_wdata, cfg_rdata[31:0]};
    else if (rmw_read)
      cfg_wdata <= {cfg_rdata[63:32], core_wdata};
    else
      cfg_wdata <= {32'd0, core_wdata};
  end

endmodule
