// Stub port of one station and its ping-pong stub banks.
module tmc_stub_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stub port
  input  logic         stub_valid,
  input  logic         stub_sof,
  input  logic [31:0]  stub_data,

  // event control
  output logic         stub_sof_q,            // station start at the port register
  output logic         stub_stray,            // valid word dropped in this cycle
  input  logic         ev_accept,
  input  logic         ev_overrun,
  input  logic         ev_bank,

  // bank read by the station, selected per slot
  input  logic [7:0]   read_bank,
  output logic [7:0]   bank_valid,
  output logic [255:0] bank_words             // stub slot j in [32j+31:32j]
);

  localparam int STUBS = 8;

  // PORT REGISTERS
  logic        valid_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      stub_sof_q <= 1'b0;
    end else begin
      valid_q    <= stub_valid;
      stub_sof_q <= stub_sof;
    end
  end

  always_ff @(posedge clk)
    data_q <= stub_data;

  // WRITE WINDOW
  // The window opens only when the station start comes with the accepted track start.
  logic       window_open;                    // slots 1 to 7
  logic [2:0] window_slot;
  logic       take;
  logic [2:0] write_slot;

  assign take       = valid_q & ((ev_accept & stub_sof_q) | (window_open & ~ev_overrun));
  assign write_slot = ev_accept ? 3'd0 : window_slot;
  assign stub_stray = valid_q & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_slot <= '0;
    end else if (ev_accept) begin
      window_open <= stub_sof_q;
      window_slot <= 3'd1;
    end else if (window_open) begin
      window_open <= ~ev_overrun & (window_slot != 3'(STUBS - 1));
      window_slot <= window_slot + 3'd1;
    end
  end

  // VALID BITS
  // An accepted start clears its bank, so a station without a start contributes nothing.
  logic [1:0][STUBS-1:0] slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < STUBS; j++) begin
          if (take && ev_bank == b[0] && write_slot == j[2:0])
            slot_valid[b][j] <= 1'b1;
          else if (ev_accept && ev_bank == b[0])
            slot_valid[b][j] <= 1'b0;
        end
      end
    end
  end

  // STUB BANKS
  logic [1:0][STUBS-1:0][31:0] slot_word;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < STUBS; j++) begin : g_slot
      logic        slot_clk;
      logic [31:0] word;

      tmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (take && ev_bank == b && write_slot == j),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        word <= data_q;

      assign slot_word[b][j] = word;
    end
  end

  // READ
  for (genvar j = 0; j < STUBS; j++) begin : g_read
    assign bank_valid[j]            = slot_valid[read_bank[j]][j];
    assign bank_words[32*j +: 32] = slot_word[read_bank[j]][j];
  end

endmodule
