// Event start acceptance, bank parity, events in flight and the error counters.
module tmc_event_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // port registers
  input  logic        trk_sof_q,
  input  logic [3:0]  stub_sof_q,
  input  logic        trk_stray,
  input  logic [3:0]  stub_stray,

  // bridge and candidate stage
  input  logic        run_core,
  input  logic        cfg_busy,
  input  logic        frame_done,
  output logic        in_flight,

  // to the ingest units
  output logic        ev_accept,              // the port registers hold frame cycle 0 of a new event
  output logic        ev_overrun,
  output logic        ev_bank,                // bank written in this cycle

  // counters
  output logic [15:0] count_events,
  output logic [15:0] count_overruns,
  output logic [15:0] count_sof_errors,
  output logic [15:0] count_stray
);

  localparam int INTERVAL = 150;

  // START ACCEPTANCE
  // age is the frame cycle of the port register word, counted from the last accepted
  // start. It rests at INTERVAL, which also covers the first start after reset.
  logic [7:0] age;
  logic       parity;                         // bank of the last accepted event
  logic       start;

  assign start      = trk_sof_q & run_core & ~cfg_busy;
  assign ev_accept  = start & (age == 8'(INTERVAL));
  assign ev_overrun = start & (age != 8'(INTERVAL));
  assign ev_bank    = parity ^ ev_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age    <= 8'(INTERVAL);
      parity <= 1'b1;
    end else if (ev_accept) begin
      age    <= 8'd1;
      parity <= ~parity;
    end else if (age != 8'(INTERVAL)) begin
      age <= age + 8'd1;
    end
  end

  // EVENTS IN FLIGHT
  // Counted from the accepted start to the end of its output frame, at most two.
  logic [1:0] flight_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flight_count <= '0;
    else if (ev_accept && !frame_done)
      flight_count <= flight_count + 2'd1;
    else if (frame_done && !ev_accept)
      flight_count <= flight_count - 2'd1;
  end

  assign in_flight = flight_count != '0;

  always_comb begin
    if (rst_n) begin
      assert (!(ev_accept && !frame_done && flight_count == 2'd2));
      assert (!(frame_done && !ev_accept && flight_count == 2'd0));
    end
  end

  // COUNTER INCREMENTS
  // Missing station starts with an accepted start, and station starts without a track start.
  logic [3:0] sof_error;
  logic       step_events;
  logic       step_overruns;
  logic [2:0] step_sof_errors;
  logic [2:0] step_stray;

  assign sof_error = (stub_sof_q & {4{~trk_sof_q}}) | (~stub_sof_q & {4{ev_accept}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_events     <= 1'b0;
      step_overruns   <= 1'b0;
      step_sof_errors <= '0;
      step_stray      <= '0;
    end else begin
      step_events     <= ev_accept;
      step_overruns   <= ev_overrun;
      step_sof_errors <= 3'(sof_error[0]) + 3'(sof_error[1]) + 3'(sof_error[2]) + 3'(sof_error[3]);
      step_stray      <= 3'(trk_stray) + 3'(stub_stray[0]) + 3'(stub_stray[1]) + 3'(stub_stray[2])
                         + 3'(stub_stray[3]);
    end
  end

  // SATURATING COUNTERS
  function automatic logic [15:0] saturate_add(logic [15:0] count, logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_events     <= '0;
      count_overruns   <= '0;
      count_sof_errors <= '0;
      count_stray      <= '0;
    end else begin
      count_events     <= saturate_add(count_events, 3'(step_events));
      count_overruns   <= saturate_add(count_overruns, 3'(step_overruns));
      count_sof_errors <= saturate_add(count_sof_errors, step_sof_errors);
      count_stray      <= saturate_add(count_stray, step_stray);
    end
  end

endmodule
